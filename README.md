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

Release 1.2 (RTL of df63e0c) was rebuilt from an empty build folder in a
fresh clone, every stage from committed files (record
`runs/release_1_2.rst`). **It is not signed off.** It closes the own clock
report's skew (71.7 ps at SS, 63.2 ps at FF, both modes) and puts setup at
SS above zero on both timers. The rebuild of commit 1d9bb27 failed sign-off
on one DRC marker and four M6 spacing violations that the detailed router
did not report. A routed wire ECO (commit 5f97981) removed all five, and
the whole sign-off run and the release run of its database ended with
SIGNOFF FAIL on two items only: the DRC check's pending row for the marker,
which had nothing left under it and is removed, and one new M6 spacing
violation, a 2 nm router patch 71 nm from a trunk wire (72 nm asked), which
stands in `signoff/pending`. A second pass
of the wire ECO (commit 4368c68) routed that net again and left no site by
its own lists; the sign-off command has not yet run on its database. The
table below is from the sign-off run and the own checks of the wire ECO's database (commit
5f97981).

The RTL is frozen at `NUM_BINS` = 4 (RTL of commit df63e0c). The die is
260.010 x 173.340 um (45,070 um2, 3:2) around the frozen core of 253.476 x
169.020 um, with the core's origin at (3.240, 2.160) um. The flow after
detailed route has six stamped steps: a routed ECO round (output buffers
moved to their pins, repair, a whole new route), a mending round (slew and
hold repair on the extracted parasitics, new routes for its changed nets
alone), a routed clock ECO (threshold changes of clock cells that trim the
skew, every wire kept), threshold swaps that aim at 5 ps of setup at SS,
and the two passes of the routed wire ECO, which route again the wires
that break the kit's spacing and V1 corner rules where the router does not
see them.

| target | limit | measured | run |
|---|---|---|---|
| die area, die ratio | 45,071 um2, 3:2 | 45,070.1 um2, 260.010 x 173.340 um | release 1.2, wire ECO (5f97981), sign-off run |
| utilization of the core | 52% | 52.55% (own check), 54.1% with the ECO's cells (sign-off) | same |
| floorplan, pin and scan rules | all met | all met, 16 chains | rebuild of 1d9bb27, placed database (unchanged since) |
| setup, SS | 0 ps or better | +4.12 ps (TT +105.4 ps, FF +153.1 ps); flow's timer +5.2 ps | 5f97981, sign-off run |
| hold, FF | 0 ps or better | +7.4 ps (TT +11.8 ps, SS +20.9 ps) | same |
| clock insertion / skew, SS, own clock report | 350 ps / 80 ps | 336.9 ps / 71.7 ps, both modes | same database, own checks |
| clock skew, FF, with RAM points | 80 ps | 63.2 ps | same |
| clock skew, sign-off's figure | 80 ps | 62.6 ps | 5f97981, sign-off run |
| port register skew | 47 ps | 38.3 ps | same |
| clock-pin slew, TT | 60 ps | 50.9 ps | same |
| data slew, SS | 320 ps | pass, no pin over | same |
| DRC | no class beyond a stock block's | pass, 0 markers judged | same |
| routing | clean | **1 M6 spacing violation** (open; the second pass's own lists read 0, sign-off not yet run) | same |
| LVS, parasitics | clean | pass | same |
| IR drop, VDD at SS | 3% | 2.17% (13.6 mV) | same |
| power, sign-off workload | - | 117.3 mW (estimates for the RAMs) | same |
| hold buffers | under 10% of cell area | 3.29% | same database, own checks |
| SLVT share | 35% | 7.50% | same |
| job length, no backpressure | 3,000 cycles | 2,917 cycles | 5f97981, sign-off run |
| last sense beat to offset update | 16 cycles | 15 cycles | same |
| bench runs, RTL and gate-level, reset | all pass | pass | same |
| scan shift through all chains (own check) | pass | pass, 16 chains of 256 bits | same database, own checks |
| mutants, all modules / control logic | 85% / 70% | 100% / 90% | 5f97981, sign-off run |
| coverage, lines / branches | 90% / 90% | 100% / 100% | same |
| equivalence, RTL match, structure, crossings | pass | pass | same |
| hand-off model check, SS / FF | 5 ps or 2% | pass: all 1,698 timed port figures within; worst clock-to-output 5.8 / 5.6 ps early (`program_out`); LEF and SDC checks pass | same database, `make handoff` |

All timing and power figures that touch the RAMs rest on typical-only
views and are estimates.

Open (in `signoff/pending`): routing, one M6 spacing violation between
`clock_branch_0_net` and `u_plane_array.u_ram_p8_h1.macro_data[34]` at
(25.632, 7.808) um on the wire ECO's database. The router moved that net
while it routed the listed ones, and the wire ECO's own list read wire
segments only, not the router's patches. The second pass lists patches and
via pads too (it finds exactly this site on that database), routes the net
again and fails unless nothing is left. Its run on the wire ECO's
database left no site by either list and no router violation, with timing
unchanged on the flow's timer (record `runs/release_1_2.rst`, section
Second pass of the wire ECO). The sign-off command, the own checks and the
hand-off have not run on its database yet, so the item stays open.

Closed by release 1.2's flow: the own clock report's skew (81.1 to 71.7 ps
at SS; three threshold changes of clock cells by the routed clock ECO, on a
tree whose gate-level cells are now sized too), setup at SS with a margin
on both timers (the swaps aim at 5 ps), the DRC marker and the four M6
spacing violations of the rebuild.

ECO 1, a cell that flips more than once goes to the decoder with rel = 1
(release 1.3), is built as patches in `eco/eco1/` that `make` applies to a
copy of the repository, with its own sign-off configuration
(`signoff/amla_rre_eco1.toml`) and a layout stage on the routed release
database (`eco/eco1/layout.tcl`). The patched bench passes on the patched
RTL (`make eco1-function`), and the frozen bench fails on the patched RTL
and on a trial ECO netlist at multi-flip cells only (`make
eco1-bench-demo`, `make eco1-netlist-demo`). The layout stage has run on
a trial copy up to placement and repair (128 OR gates, 108 inverters, 24
buffers, setup +4.0 ps on estimated parasitics), not yet through its route
on the release database; ECO 1 has no sign-off run yet.

`make ci` runs the function checks beside the flow through global
placement. The floorplan, pin and scan rules are held there to the global
placement made legal without the placement stage's repair, and `make
signoff` holds the flow's placed database to the same rules. A clean clone of commit fe7cab2 with an empty build folder and an empty
HOME, with nothing else running on the 15-core machine, passed `.ci/run`
in 1,459 s (24.3 minutes), over the aim of 20. The flow's chain sets that
time: synthesis 4.8 minutes, floorplan 4.2, global placement 9.3, the
early sign-off run 2.4 and the global-placement check 2.9; the function
checks (bench, coverage and mutants, 7.9 minutes) run beside it (record
`runs/release_1_2.rst`, section `make ci`). Since commit 5cd6951 that
branch also runs ECO 1's model tests and bench after the release's; in a
clean clone with an empty HOME they took 6.0 minutes on a loaded machine.
A clean clone of commit 4d46780 with an empty build folder and an empty
HOME passed `.ci/run` in 1,717 s, with a 14-thread detailed route running
beside it; it has not been timed on an idle machine since. The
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
| `make wire-eco`, `make patch-eco`, `make timing-eco` | the two passes of the routed wire ECO and the routed timing ECO, through the stages before them |
| `make handoff` | the hand-off views in `build/handoff`: GDS, LEF, Liberty at SS and FF, netlists, SPEF, stand-alone SDC, pin table and clock arrival tables, with their checks |
| `make own-checks` | the project's own checks: scan shift through all 16 chains, four-state reset, hold-buffer area, SLVT share and clock insertion and skew on the final database, utilization on the placed one |
| `make global-place-check` | constraints of both modes (unmatched objects, unconstrained endpoints), macro legality and supply connections on the global-placement database |
| `make own-checks-demo` | each own check and the global-placement check, made to fail on a bad input |
| `make cases` | regenerate `tests/cases/` from the model |

`build/` holds every result. It can be a link to a cache folder, and every
stage is redone when the content of its inputs changes.
