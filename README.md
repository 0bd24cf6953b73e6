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

![Routed amla_rre, release 1.3](runs/final_release_1_3.png)

(The routed database of release 1.3, from the rebuild in record
`runs/release_1_3.rst` at commit 6c1dee0, drawn by `make final-picture`: plane
RAMs in grey in the north and south rows with their halos, the reference RAM
at the east end of the central band, standard cells (blue), flops (orange),
buffers (green), the `core_clk` trunk's routed wires (purple: root, center,
six branches and the taps) and the pins (red). Power wires are not drawn.)

The design is described in [doc/specification.rst](doc/specification.rst),
its ports and registers in [doc/interface.rst](doc/interface.rst), what chip
integration receives and must provide in
[doc/integration.rst](doc/integration.rst), and the review of its
architecture in [doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.3 is the signed-off release. It is the RTL of commit 2cc614d at
`NUM_BINS` = 4, laid out anew from an empty build folder in a fresh clone,
with the flow of commit 6c1dee0 (record `runs/release_1_3.rst`). Its RTL
keeps `ingest_ready` high through a job that goes past its 2,560th beat
after a plane-order error, and lets the next job start a few cycles after
the last read while the decoder still holds the job's tail (STATUS bit 1
stays high until the last decoder beat is taken). The whole sign-off run
and the release run of its database both ended with **SIGNOFF PASS** (28
and 29 checks pass, the rest not applicable), with the pending list empty.
Every own check, the floorplan rules and every hand-off check pass on that
database.
The table below is from those runs, the own checks and `make handoff` on
that database.

Release 1.1 (commit 14711ea) was the signed-off release before; its own
clock report's skew at SS was open (81.1 ps against 80 ps). Release 1.2
(commit 4368c68) was never signed off, and neither database is rebuilt any
more.

The die is 260.010 x 173.340 um (45,070 um2, 3:2) around the frozen core of
253.476 x 169.020 um, with the core's origin at (3.240, 2.160) um. The flow
after detailed route has eight stamped steps: a routed ECO round (output
buffers moved to their pins, repair, a whole new route), a mending round
(slew, setup and hold repair on the extracted parasitics, new routes for
its changed nets alone), a routed clock ECO (threshold changes of clock
cells that trim the skew, every wire kept), threshold swaps that aim at 5
ps of setup at SS, the two passes of the routed wire ECO, which route again
the wires that break the kit's spacing and V1 corner rules where the router
does not see them, a routed timing ECO for the last setup and slew misses
on the extracted parasitics (input buffers moved to their pins, repair,
new routes for the changed nets alone), and a routed threshold ECO that
gives cells on the last paths under 5 ps of setup at SS a faster
threshold, chosen on the extracted parasitics with every wire kept.

| target | limit | measured | run |
|---|---|---|---|
| die area, die ratio | 45,071 um2, 3:2 | 45,070.1 um2, 260.010 x 173.340 um | release 1.3 (6c1dee0), sign-off run |
| utilization of the core | 52% | 52.30% (own check, placed database), 53.9% with the ECO's cells (sign-off) | same |
| floorplan, pin and scan rules | all met | all met, 16 chains | same, placed database |
| setup, SS | 0 ps or better | +5.2 ps; TT +113.2 ps, FF +172.2 ps, `shift` +493.2 ps at SS; flow's timer +5.0 ps | same, sign-off run |
| hold, FF | 0 ps or better | +10.0 ps (TT +16.4 ps, SS +25.9 ps) | same |
| clock insertion / skew, SS, own clock report | 350 ps / 80 ps | 326.1 ps / 55.2 ps, both modes | same database, own checks |
| clock skew, FF, with RAM points | 80 ps | 50.5 ps | same |
| clock skew, sign-off's figure | 80 ps | 51.6 ps | same, sign-off run |
| port register skew | 47 ps | 25.7 ps | same |
| clock-pin slew, TT | 60 ps | 42.1 ps | same |
| data slew, SS | 320 ps | pass, no pin over | same |
| DRC | no class beyond a stock block's | pass, 0 markers judged | same |
| routing | clean | pass, 0 router violations | same |
| LVS, parasitics | clean | pass | same |
| IR drop, VDD at SS | 3% | 2.12% (13.4 mV) | same |
| power, sign-off workload | - | 117.1 mW (estimates for the RAMs) | same |
| hold buffers | under 10% of cell area | 3.55% | same database, own checks |
| SLVT share | 35% | 8.68% | same |
| job length, no backpressure | 3,000 cycles | 2,917 cycles | same, sign-off run |
| last sense beat to offset update | 16 cycles | 15 cycles | same |
| bench runs, RTL and gate-level, reset | all pass | pass (9 runs) | same |
| scan shift through all chains (own check) | pass | pass, 16 chains of 256 bits | same database, own checks |
| mutants, all modules / control logic | 85% / 70% | 100% / 90% | same, sign-off run |
| coverage, lines / branches | 90% / 90% | 100% / 100% | same |
| equivalence, RTL match, structure, crossings | pass | pass | same |
| hand-off model check, SS / FF | 5 ps or 2% | pass: all 1,698 timed port figures within; worst clock-to-output 4.6 / 5.2 ps early (`program_out[1]`); LEF and SDC checks pass | same database, `make handoff` |

All timing and power figures that touch the RAMs rest on typical-only
views and are estimates.

Nothing is open in `signoff/pending`. Closed by release 1.3: both RTL
faults, with a bench test for each (commit 3c12c3c) that fails on the RTL
of release 1.2; the own clock report's skew (55.2 ps at SS, 50.5 ps at FF);
the trunk spacing and V1 sites of the wire ECO (0 left by both lists, and
the sign-off routing and DRC checks pass); the input port slew (an input
buffer 138 um from its pin, moved next to it by the timing ECO); and setup
at SS. The timing ECO's repair estimates the nets of each cell that it
changes from placement, and left -2.45 ps once extracted; the threshold
ECO after it changed seven cells on the extracted parasitics (one OA211x2
on that path, two valley capture flops, four more OA211x2) and reached
+5.0 ps on the flow's timer, +5.18 ps at sign-off (record
`runs/release_1_3.rst`, section Routed threshold ECO).

Weaknesses that stay: the ECO round and the mending round each lose setup
between their repair's estimates and the extracted routes (150 ps and 48
ps in this rebuild), which the later steps win back; the final stage's own
report reads hold at FF 2.2 ps lower (+7.8 ps, on input ports' paths) than
sign-off does, for a cause not looked into; and `flow/route_timing.tcl`
repeats the mending round's detailed-route retry loop.

The RTL's mutant check passes (30 of 30, and 18 of 20 in control logic).
Two control mutants survive (release 1.2 also had 18 of 20), and no bench
run reaches them: `rre_registers.sv` line 80 (`~rst & (state == IDLE)`
stuck at 1) changes the access fields only if a request falls and rises
again within the few cycles of a reference access, which the register
port's reset length rules out, and `rre_reference.sv` line 108 (the reset
of `engine_read_q` lost) changes nothing once a core reset lasts two
cycles, while the interface asks four.

ECO 1 (a cell that flips more than once goes to the decoder with rel = 1)
was planned as an ECO on the release 1.2 database. Its patches, design
file, sign-off configuration (`signoff/amla_rre_eco1.toml`) and layout
stage stay in `eco/` outside the build and CI; they run at commit b1021f5
(`make eco1-function`, `make eco1-bench-demo`, `make eco1-netlist-demo`
there), where its layout stage had not yet run through its route.

`make ci` runs the function checks beside the flow through global
placement. The floorplan, pin and scan rules are held there to the global
placement made legal without the placement stage's repair, and `make
signoff` holds the flow's placed database to the same rules. A clean clone
of commit d3286a9 with an empty build folder and an empty HOME passed
`.ci/run` in 1,082 s (18.0 minutes) at nice 19, its first six minutes
beside the hand-off run, within the aim of 20 minutes (commit a722560 took
789 s on the idle machine); later commits change documents only. The global-placement check leaves out, in `shift`, 5,888 endpoints
behind clock gates held open by `scan_en` and 2,183 scan data inputs,
which OpenSTA does not time there. Sign-off's own `constrained` check
covers both modes on the routed block.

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
| `eco/` | ECO 1 on the release 1.2 database: patches, design file, layout script and make targets, outside the build (they run at commit b1021f5) |

## Tools

The project needs the installed OpenROAD-flow-scripts (`$FLOW_HOME`) with the
ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3
with pytest, and the `signoff` command, which is the project's sign-off: a
design is signed off only when `signoff run signoff/amla_rre.toml` ends with
SIGNOFF PASS.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, case files up to date, then signoff lock, design, bench, mutants and coverage, beside the flow through global placement, `signoff run --early` on the global-placement database, the floorplan and scan rules on that placement made legal, and `make global-place-check` |
| `make function` | signoff lock, design, bench, mutants and coverage on the RTL |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make flow-keys` | the content key of each flow stage |
| `make final-picture` | the routed block with its RAMs, cells and clock trunk, as in the picture above |
| `make signoff` | the whole flow, the whole sign-off run (which records its figures in `runs/signoff.csv`), then `make own-checks`, the floorplan rules on the placed database and `make handoff`, and fails if any fails |
| `make wire-eco`, `make patch-eco`, `make timing-eco`, `make vt-eco` | the two passes of the routed wire ECO, the routed timing ECO and the routed threshold ECO, through the stages before them |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty at SS and FF, netlists, SPEF, stand-alone SDC, pin table and clock arrival tables, with their checks |
| `make own-checks` | the project's own checks: scan shift through all 16 chains, four-state reset, hold-buffer area, SLVT share and clock insertion and skew on the final database, utilization on the placed one |
| `make global-place-check` | constraints of both modes (unmatched objects, unconstrained endpoints), macro legality and supply connections on the global-placement database |
| `make own-checks-demo` | each own check and the global-placement check, made to fail on a bad input |
| `make cases` | regenerate `tests/cases/` from the model |

`build/` holds every result. It can be a link to a cache folder, and every
stage is redone when the content of its inputs changes.
