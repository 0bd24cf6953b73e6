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

![Routed amla_rre, release 1.2](runs/final_release_1_2.png)

(The routed database of release 1.2, from the rebuild of commit 1d9bb27 in
record `runs/release_1_2.rst`, drawn by `make final-picture`: plane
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

Release 1.1, commit 14711ea, stays the signed-off release: its whole
sign-off run and its release run ended with SIGNOFF PASS (record
`runs/release_1_1.rst`), with the own clock report's skew at SS open (81.1
ps against 80 ps).

Release 1.2, the flow of commit 1d9bb27 (RTL of df63e0c), was rebuilt from
an empty build folder in a fresh clone, every stage from committed files
(record `runs/release_1_2.rst`). **It is not signed off**: its whole
sign-off run and its release run ended with SIGNOFF FAIL, each on the same
two layout items, one DRC marker (V1.S.2) and four M6 spacing violations
between trunk nets and signal nets, which the detailed router did not
report. Every other sign-off check passes, and the two items stand in
`signoff/pending`. It closes the own clock report's skew (71.8 ps at SS,
61.4 ps at FF, both modes) and puts setup at SS above zero on both timers
(+4.81 ps at sign-off, +5.2 ps on the flow's). The table below is from
that rebuild's sign-off run and own checks, on commit 1d9bb27's databases
(own checks re-run with the clock gate models of c772fe2).

The RTL is frozen at `NUM_BINS` = 4 (RTL of commit df63e0c). The die is
260.010 x 173.340 um (45,070 um2, 3:2) around the frozen core of 253.476 x
169.020 um, with the core's origin at (3.240, 2.160) um. The flow after
detailed route has four stamped steps: a routed ECO round (output buffers
moved to their pins, repair, a whole new route), a mending round (slew and
hold repair on the extracted parasitics, new routes for its changed nets
alone), a routed clock ECO (threshold changes of clock cells that trim the
skew on the extracted parasitics, every wire kept) and threshold swaps that
aim at 5 ps of setup at SS and speed up the driver of any net over the
slew limit (every wire kept).

| target | limit | measured | run |
|---|---|---|---|
| die area, die ratio | 45,071 um2, 3:2 | 45,070.1 um2, 260.010 x 173.340 um | release 1.2 rebuild, sign-off run |
| utilization of the core | 52% | 52.55% (own check), 54.1% with the ECO's cells (sign-off) | same |
| floorplan, pin and scan rules | all met | all met, 16 chains | same, on the placed database |
| setup, SS | 0 ps or better | +4.81 ps (TT +105.2 ps, FF +152.4 ps); flow's final report +5.2 ps | same |
| hold, FF | 0 ps or better | +6.6 ps (TT +11.6 ps, SS +20.9 ps) | same |
| clock insertion / skew, SS, own clock report | 350 ps / 80 ps | 336.9 ps / 71.8 ps, both modes | same, own checks |
| clock skew, FF, with RAM points | 80 ps | 61.4 ps | same |
| clock skew, sign-off's figure | 80 ps | 62.6 ps | same |
| port register skew | 47 ps | 38.3 ps | same |
| clock-pin slew, TT | 60 ps | 50.9 ps | same |
| data slew, SS | 320 ps | pass, no pin over | same |
| DRC | no class beyond a stock block's | **1 marker, V1.S.2** (open) | same |
| routing | clean | **4 M6 spacing violations** (open) | same |
| LVS, parasitics | clean | pass | same |
| IR drop, VDD at SS | 3% | 2.17% (13.7 mV) | same |
| power, sign-off workload | - | 117.3 mW (estimates for the RAMs) | same |
| hold buffers | under 10% of cell area | 3.29% | same, own check |
| SLVT share | 35% | 7.50% | same, own check |
| job length, no backpressure | 3,000 cycles | 2,917 cycles | same |
| last sense beat to offset update | 16 cycles | 15 cycles | same |
| bench runs, RTL and gate-level, reset | all pass | pass | same |
| scan shift through all chains (own check) | pass | pass, 16 chains of 256 bits (re-run with the models of c772fe2) | same databases, own checks re-run |
| mutants, all modules / control logic | 85% / 70% | 100% / 90% | same |
| coverage, lines / branches | 90% / 90% | 100% / 100% | same |
| equivalence, RTL match, structure, crossings | pass | pass | same |
| hand-off model check, SS / FF | 5 ps or 2% | pass: all 1,698 timed port figures within; worst clock-to-output 5.8 / 5.6 ps early (`program_out[0]`); LEF and SDC checks pass | same, `make handoff` |

All timing and power figures that touch the RAMs rest on typical-only
views and are estimates.

Open (each in `signoff/pending`, figures from the release 1.2 rebuild):

- DRC, V1.S.2: one marker at (24.51, 157.51) um, where the M2 end of
  `clock_tap_24_net` meets a cell pin's access.
- Routing, M6 spacing: four violations between the trunk nets
  `clock_branch_0_net` and `clock_branch_5_net` and four signal nets.

Both are to be mended by a routed ECO step that reroutes the nets at those
points; that step has not been built yet. The routers' own checks read 0 markers after each
of the three detailed routes.

Closed by release 1.2's flow: the own clock report's skew (81.1 to 71.8 ps
at SS; three threshold changes of clock cells by the routed clock ECO, on a
tree whose gate-level cells are now sized too), and setup at SS with a
margin on both timers (the swaps aim at 5 ps).

`make ci` runs the function checks beside the flow through global
placement. The floorplan, pin and scan rules are held there to the global
placement made legal without the placement stage's repair, and `make
signoff` holds the flow's placed database to the same rules. A clean clone of commit fe7cab2 with an empty build folder and an empty
HOME, with nothing else running on the 15-core machine, passed `.ci/run`
in 1,459 s (24.3 minutes), over the aim of 20. The flow's chain sets that
time: synthesis 4.8 minutes, floorplan 4.2, global placement 9.3, the
early sign-off run 2.4 and the global-placement check 2.9; the function
checks (bench, coverage and mutants, 7.9 minutes) run beside it (record
`runs/release_1_2.rst`, section `make ci`). The
global-placement check leaves out, in `shift`, 5,888 endpoints behind clock
gates held open by `scan_en` and 2,183 scan data inputs, which OpenSTA does
not time there. Sign-off's own `constrained` check covers both modes on the
routed block.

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
| `make ci` | the test command: model tests, case files up to date, then signoff lock, design, bench, mutants and coverage beside the flow through global placement, `signoff run --early` on the global-placement database, the floorplan and scan rules on that placement made legal, and `make global-place-check` |
| `make function` | signoff lock, design, bench, mutants and coverage on the RTL |
| `make place` | synthesis, floorplan and placement under `build/flow/` |
| `make flow-keys` | the content key of each flow stage |
| `make final-picture` | the routed block with its RAMs, cells and clock trunk, as in the picture above |
| `make signoff` | the whole flow, the whole sign-off run (which records its figures in `runs/signoff.csv`), then `make own-checks`, the floorplan rules on the placed database and `make handoff`, and fails if any fails |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty at SS and FF, netlists, SPEF, stand-alone SDC, pin table and clock arrival tables, with their checks |
| `make own-checks` | the project's own checks: scan shift through all 16 chains, four-state reset, hold-buffer area, SLVT share and clock insertion and skew on the final database, utilization on the placed one |
| `make global-place-check` | constraints of both modes (unmatched objects, unconstrained endpoints), macro legality and supply connections on the global-placement database |
| `make own-checks-demo` | each own check and the global-placement check, made to fail on a bad input |
| `make cases` | regenerate `tests/cases/` from the model |

`build/` holds every result. It can be a link to a cache folder, and every
stage is redone when the content of its inputs changes.
