# Amla-RRE

Amla-RRE is the neighbor-aware read-retry engine of an SSD controller. It takes
one retry read of a TLC wordline (three hard pages of the neighbor wordline and
seven senses of the target page, 32,768 cells), counts for each class of
neighbor interference where cells flip between senses, finds the threshold
valley of each class to 1/16 of a sense step, and sends the LDPC decoder a
hard bit and a two-bit reliability for every cell. It also tracks the valley
of each die in a reference RAM, so the flash sequencer can center the next
retry on it. The block is one flat ASAP7 level, `amla_rre`, with 20 plane RAMs
(`fakeram_256x64`), one reference RAM (`fakeregfile_64x64`) and about 55,000
standard cells at 1.06 GHz (943 ps).

![Routed amla_rre, release 1.0](runs/final_release_1_0.png)

(The flow's final-report picture of the release database, scaled down with ImageMagick.)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), what chip
integration receives and must provide in
[doc/integration.rst](doc/integration.rst), and the review of its
architecture in [doc/design_review.rst](doc/design_review.rst).

## Status

**The block is not signed off.** Release 1.0 went out from the best routed
database, commit bfb0050 (release notes in
[doc/release_notes.rst](doc/release_notes.rst)); the figures below come from
the `make signoff` run on a clean checkout of that commit (record
`runs/release_1_0.rst`), whose sign-off verdict was SIGNOFF OPEN (25 checks pass; slack, clocks and electrical open), and the
release run (`signoff run --release`) ended with SIGNOFF FAIL on the same three.

The RTL is frozen at `NUM_BINS` = 4 (RTL of commit df63e0c). The die is
260.010 x 173.340 um (45,070 um2, 3:2) around the frozen core of 253.476 x
169.020 um, with the core's origin at (3.240, 2.160) um. The third pass
(record `runs/third_pass_bins4.rst`) kept the second pass's placement, tree
and global route and redid the detailed route (trunk at three times the
minimum width on M6 and M7) and the routed ECO (one round of design, setup
and hold repair followed by a whole new route, then threshold swaps that
keep every wire).

Closed since the second pass: the 393 open nets that its ECO left (routing,
LVS and parasitics pass), the 12 trunk width markers, setup. Open, each in
`signoff/pending`: hold at FF (-9.4 ps on two scan paths), clock slew on six
reg_clk pins (75 ps at TT against 60 ps), data slew on 99 pins at SS (456 ps
against 320 ps, wire buffers after the capture flops), the own clock report's
skew (90.2 ps against 80 ps at SS), and the hand-off's model check
(clock-to-output early on outputs whose buffer stands away from its pin: 15 port figures at SS, 87 at FF).

| target | limit | measured | run |
|---|---|---|---|
| die area, die ratio | 45,071 um2, 3:2 | 45,070.1 um2, 260.010 x 173.340 um | release 1.0 sign-off run |
| utilization of the core | 52% | 52.55% (own check), 54.0% with the ECO's cells (sign-off) | same |
| floorplan, pin and scan rules | all met | all met, 16 chains of 117 to 509 flops | run place-second (flow of 35c9cf7) |
| setup, SS | 0 ps or better | +0.3 ps | release 1.0 sign-off run |
| hold, FF | 0 ps or better | **-9.4 ps on 2 endpoints** (open) | same |
| clock insertion / skew, SS, own clock report | 350 ps / 80 ps | 349.9 ps / **90.2 ps** (open) | same, flow's final report |
| clock skew, FF, with RAM points | 80 ps | 61.7 ps | same |
| port register skew | 47 ps | 35.7 ps | same |
| clock-pin slew, TT | 60 ps | **75.3 ps on 6 reg_clk pins** (open) | same |
| data slew, SS | 320 ps | **456 ps, 99 pins** (open) | same |
| DRC, LVS, routing, parasitics | clean | pass (0 markers, 0 open nets) | same |
| IR drop, VDD at SS | 3% | 2.13% (13.4 mV) | same |
| hold buffers | under 10% of cell area | 3.15% | same, own check |
| SLVT share | 35% | 7.32% | same, own check |
| job length, no backpressure | 3,000 cycles | 2,917 cycles | same |
| last sense beat to offset update | 16 cycles | 15 cycles | same |
| bench runs, RTL and gate-level, scan shift, reset | all pass | pass | same |
| mutants, all modules / control logic | 85% / 70% | 100% / 90% | same |
| coverage, lines / branches | 90% / 90% | 100% / 100% | same |
| equivalence, RTL match, structure, crossings | pass | pass | same |
| hand-off model check, SS / FF | 5 ps or 2% | **15 / 87 of 1,700 port figures miss**, clock-to-output up to 13.4 / 18.8 ps early (open); LEF and SDC checks pass | release 1.0 `make handoff` |

All timing and power figures that touch the RAMs rest on typical-only
views and are estimates.

What limits the open items, and what was tried (each attempt is in the run
records):

- Hold: repair at the tree stage, delay cells for the endpoints left at
  global route, and the ECO round's hold repair (329 delay cells, +10.0 ps
  on placement estimates) all met it; the whole new route that the round
  needs then moved every net, and two scan paths came out 9.4 ps short. A
  second round with new routes for its few changed nets alone is the next
  step; routing only the changed nets stalled once already (1,545 markers).
- Data slew: the long nets from the read-capture flops in the pin channels
  to the funnel. Repair at placement, at the tree stage and in the ECO round
  (283 to 99 pins) have not closed it; the round's new route lengthened some
  of them again.
- reg_clk slew: the tool's leaf cluster spreads 65 um. Splitting its far
  sinks onto a buffer of their own (ECO round) left the worst pins at 75 ps.
- Clock skew: 73 ps at the tree stage, 69 at global route, 80.3 routed in
  the second pass, 90.2 now; the three-times-wider trunk and the new route
  moved the latest flops later. The RAM lead of the plan (review R13) was
  not built.
- Model clock-to-output (own check of `make handoff`; LEF and SDC checks
  pass): the model leaves out the wire from an output's last cell to its
  pin. The scan ports were buffered apart (misses fell from 46 / 62 ports
  and 68 / 44 ps on the first pass to 15 / 87 figures and 13.4 / 18.8 ps
  now), and moving 436 output buffers to their pins in the ECO round made
  the detailed router stall, so they stand where placement put them. Placing
  them at their pins in placement is the next step.

`make ci` runs the function checks beside the flow through placement. A
clean-clone trial of commit 30cdbac (empty HOME) passed in 52 minutes at low
priority beside a detailed route, against an aim of 20 minutes; CI on later
commits passed in 49 minutes (2,918 s). The flow through placement is the
long part, because repair at placement takes 20 minutes for the long nets
from the capture flops in the channels to the funnel. The global-placement
check leaves out, in `shift`, 5,888 endpoints behind clock gates held open
by `scan_en` and 2,183 scan data inputs, which OpenSTA does not time there.
Sign-off's own `constrained` check covers both modes on the routed block.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the project's simulation models of the two RAMs (`rtl/models/`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its tests, and the generator of the bench cases |
| `tests/cases/` | stimulus and expected results written by the model (generated, do not edit) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts configuration and the project's hooks (floorplan, macro rows, pins, power grid, scan) |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | the project's own checks: scan shift, reset, hold buffers, SLVT, utilization, clock tree, and the global-placement check |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | the table of flow runs and a record of each run that decided something |

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the `signoff` command, which is the project's sign-off: a
design is signed off only when `signoff run signoff/amla_rre.toml` ends with
SIGNOFF PASS.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, case files up to date, then signoff lock, design, bench, mutants and coverage beside the flow through placement, `signoff run --early` on the global-placement database, the floorplan and scan rules, and `make global-place-check` |
| `make function` | signoff lock, design, bench, mutants and coverage on the RTL |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make signoff` | the whole flow, the whole sign-off run (which records its figures in `runs/signoff.csv`), then `make own-checks` and `make handoff`, and fails if any fails |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty at SS and FF, netlists, SPEF, stand-alone SDC, pin table and clock arrival tables, with their checks |
| `make own-checks` | the project's own checks: scan shift through all 16 chains, four-state reset, hold-buffer area, SLVT share and clock insertion and skew on the final database, utilization on the placed one |
| `make global-place-check` | constraints of both modes (unmatched objects, unconstrained endpoints), macro legality and supply connections on the global-placement database |
| `make own-checks-demo` | each own check and the global-placement check, made to fail on a bad input |
| `make cases` | regenerate `tests/cases/` from the model |

`build/` holds every result. It can be a link to a cache folder, and every
stage is redone when the content of its inputs changes.
