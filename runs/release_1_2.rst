Release 1.2
===========

Release 1.2 closes the own clock report's skew at SS, gives the threshold
swaps a setup target of their own, and was rebuilt from an empty build
folder. The RTL is that of commit df63e0c, as in release 1.1. No limit,
uncertainty, derate, budget or hold margin was changed. **It is not signed
off.** The rebuild of commit 1d9bb27 failed sign-off on one DRC marker and
four M6 spacing violations (section Sign-off run and release run). A routed
wire ECO (commit 5f97981, section Routed wire ECO) removed all five, and the
sign-off runs of its database passed every check but one new M6 spacing
violation, which a second pass of the wire ECO routes again (section Second
pass of the wire ECO). The second pass left no site by its own lists;
sign-off has not yet run on its database.

Where the skew came from (release 1.1 database)
-----------------------------------------------

Run ``lab-groups-1.1`` timed the release 1.1 database (``6_final.odb``
with its SPEF, ``func`` mode, SS late arrivals, the outside driver's delay
taken off as in the own clock report) and followed each clock leaf up to
the root. The five earliest and five latest gate-level groups of the own
clock report, with the cells above them (arrival at the cell's output, its
own delay, the pin capacitance it drives):

.. list-table::
   :header-rows: 1
   :widths: 22 8 16 18 18 18

   * - Group (flops)
     - Branch
     - Tap: out (cell), load
     - Gate level: out (cell), load
     - Leaves
     - Flops (ps)
   * - ``clock_match_39`` (4)
     - 1
     - tap_13: 215.5 (32.2), 2 loads, 2.7 fF
     - BUFx5: 240.0 (24.1), 1.2 fF
     - 2 x BUFx3, 1 and 3 flops
     - 257.9 to 260.9
   * - ``u_plane_writer.u_curr_gate`` (9)
     - 1
     - tap_11: 211.1 (33.8), 4 loads, 6.8 fF
     - ICGx5: 242.2 (29.1), 1.8 fF
     - 3 x BUFx3, 1 to 5 flops
     - 262.7 to 271.5
   * - ``clock_match_10`` (21)
     - 1
     - tap_11, as above
     - BUFx5: 241.8 (28.5), 1.8 fF
     - 3 x BUFx3, 3 to 12 flops
     - 265.6 to 274.2
   * - ``u_plane_writer.u_curr_q_gate`` (15)
     - 1
     - tap_11, as above
     - ICGx5: 245.2 (31.7), 2.4 fF
     - 4 x BUFx3, 1 to 6 flops
     - 266.9 to 279.2
   * - ``clock_gate_clone_90`` (38)
     - 1
     - tap_18: 210.7 (33.4), 4 loads, 8.3 fF
     - ICGx5: 244.6 (32.3), 3.0 fF
     - 5 x BUFx3, 1 to 12 flops
     - 267.1 to 290.3
   * - ``clock_match_16`` (60)
     - 2
     - tap_26: 251.2 (45.5), 2 loads, 25.6 fF
     - BUFx5: 299.5 (47.4), 11.3 fF
     - 5 x BUFx12f, 12 flops each
     - 329.0 to 331.0
   * - ``clock_gate_clone_159`` (24)
     - 5
     - tap_57: 252.8 (43.9), 8 loads, 16.5 fF
     - ICGx5: 302.9 (46.4), 11.3 fF
     - 5 x BUFx12f, 3 to 6 flops
     - 330.7 to 334.4
   * - ``clock_gate_clone_24`` (15)
     - 3
     - tap_41: 247.7 (45.1), 4 loads, 31.2 fF
     - ICGx5: 306.2 (50.2), 11.3 fF
     - 5 x BUFx12f, 1 to 5 flops
     - 333.3 to 337.3
   * - ``clock_gate_clone_26`` (28)
     - 5
     - tap_39: 250.9 (44.9), 2 loads, 27.1 fF
     - ICGx5: 301.3 (49.5), 11.3 fF
     - 5 x BUFx12f, 2 to 12 flops
     - 330.8 to 337.8
   * - ``clock_gate_clone_13`` (24)
     - 5
     - tap_57, as above
     - ICGx5: 304.9 (48.2), 11.3 fF
     - 5 x BUFx12f, 3 to 6 flops
     - 334.0 to 339.0

Three causes, each visible in the table:

- The branches are not equal. Branch 1 starts 7 ps ahead of branches 2, 3
  and 5 (120.3 ps at its input against 125.8 to 127.7) and reaches its taps
  over shorter wires: its taps' inputs arrive at 177 to 183 ps, those of
  the late groups at 203 to 209 ps.
- A tap that drives a plane RAM clock pin (about 25 fF, counted as one load
  when the taps are formed; review row R20) is slow: taps 26, 39 and 41 take
  44 to 46 ps against 32 to 34 ps for the lightly loaded taps of branch 1.
- Leaf sizing alone could move neither end. The early groups' leaves were
  already at BUFx3, the weakest step, each with one to three flops, behind
  gate-level cells that drive 1 to 3 fF and take 24 to 32 ps. The late
  groups' leaves were already at BUFx12f, the strongest, and five of them
  load their gate-level cell with 11.3 fF, which then takes 46 to 50 ps:
  each leaf made stronger made its gate slower (review row R23; the tree
  stage's rounds resized 602, 668 and 352 leaves).

Tree stage: gate-level sizing (commit 46e8b82)
----------------------------------------------

``flow/clock_balance.tcl`` now sizes the gate-level cells as well: in each
of up to four rounds, on placement parasitics at SS, a gate-level cell whose
flops' mean lies more than 10 ps from the mean of all ``core_clk`` flops
takes the next weaker or stronger cell of its kind (ICGx3 to ICGx8DC,
matched buffers BUFx3 to BUFx10), and the leaves of the groups whose
gate-level cell kept its size take the next leaf size as before, with a
tolerance of 5 ps. The leaf ladder reaches down to BUFx2, and a cell that
has moved one way never moves back.

Lab run ``cts-balance`` ran the tree stage of the new script on the placed
database of release 1.1 (same content key as the rebuild's placement below):

.. list-table::
   :header-rows: 1

   * - Tree stage, SS, before repair
     - Release 1.1
     - cts-balance
   * - flop insertion (ps)
     - 276.6 to 349.1
     - 273.3 to 343.7
   * - flop skew (ps)
     - 72.6
     - 70.4
   * - skew with RAM internal points, FF (ps)
     - 56.9
     - 59.7
   * - setup / hold after repair, SS / FF (ps)
     - -41.4 / +10.0
     - -34.6 / +9.9
   * - hold cells after repair
     - 2,406
     - 2,391

The rounds resized 111, 105, 42 and 21 gate-level cells and 220, 193, 365
and 406 leaves: no cell swings back, but the leaves still move in the last
round, so four rounds are not a settled state. The branches' inequality and
the RAM pins' load at the taps (R20) are not changed by this script.

Routed clock ECO (``flow/route_clock.tcl``)
-------------------------------------------

A new stage between the mending round and the threshold swaps. On the
mending round's database and its extracted parasitics at SS and FF, it
takes the flop that sets the earliest or the latest arrival at SS and tries
the clock cells above it (leaf, gate-level cell, tap) at the other two
thresholds, in the timer only. A try is kept if it lowers the SS skew (or
moves its flop inward where several groups share the extreme), keeps the FF
skew within 72 ps, the insertion under 345 ps, setup at SS no worse, and
hold at SS and FF at or above 10 ps, the margin that the flow repairs hold
to. It stops at 72 ps at both corners. A threshold change keeps the cell's
footprint and pins, so nothing is legalized or routed again: the list is
applied on the routed database with every wire kept, as the threshold swaps
are.

Two lab runs on the release 1.1 mending database (``5_4_mend.odb``):

.. list-table::
   :header-rows: 1

   * - Run
     - Hold floor
     - Changes
     - Skew SS / FF (ps)
     - Insertion SS (ps)
     - Hold FF (ps)
   * - ``clock-eco-lab-a``
     - 3 ps
     - 3: tap_13 and tap_11 to RVT, clock_gate_clone_13 to SLVT
     - 81.1 to 70.8 / 65.1 to 63.4
     - 339.0 to 337.8
     - 10.0 to 5.3
   * - ``clock-eco-lab-b``
     - 10 ps
     - 5: clock_match_39 and tap_11 to RVT; clock_leaf_256,
       clock_gate_clone_26 and clock_gate_clone_24 to SLVT
     - 81.1 to 71.2 / 65.1 to 63.4
     - 339.0 to 336.4
     - 10.0 to 10.0

Run a's first change, tap_13 to RVT, delayed every flop under that tap by
11.7 ps and took 4.7 ps of hold at FF from a path into one of them. Since no
step after this one repairs hold, the floor is the flow's own hold margin
(run b). Each run took about 4 minutes.

Setup target of the threshold swaps
-----------------------------------

The swaps aimed at zero slack. Sign-off read +0.06 ps on release 1.1 and the
flow's final report -0.2 ps on the same database (an input path from
``decoder_ready``). They now aim at 5 ps on the flow's timer at SS
(``SWAP_SETUP_MARGIN_PS``). In the first lab run (``swap-lab-a``, on
clock-eco-lab-b's database) the repair reached +5.0 ps, but two of its
changes were footprint matches of another width, which the stage undoes
(they would need new wires), and setup came out at -4.0 ps. The stage now
keeps such cells from a second pass, which finds threshold swaps elsewhere
(``swap-lab-b``):

.. list-table::
   :header-rows: 1

   * - swap-lab-b, SS, flow's timer
     - Before
     - After
   * - setup endpoints below 0 ps
     - 103
     - 0
   * - from 0 to 2 ps
     - 15
     - 0
   * - from 2 to 5 ps
     - 35
     - 0
   * - from 5 to 10 ps
     - 58
     - 40
   * - worst setup (ps)
     - -100.1
     - +5.0
   * - worst hold, FF (ps)
     - 10.0
     - 5.3
   * - cells in SLVT
     - 7.18%
     - 7.39%
   * - leakage at SS (mW)
     - 3.300
     - 3.310

138 threshold swaps (release 1.1: 132 at a target of zero). The cost of the
target is 0.2 points of SLVT share, 10 uW of leakage at SS and 2 ps of hold
at FF (release 1.1's swaps left 7.3 ps).

The rebuild from an empty build folder
--------------------------------------

A fresh clone of ``main`` (commit 20f83e4 at first), with ``build/`` linked
to a new, empty cache folder and an empty ``HOME``, ran the flow one make
target at a time, so that the clone could take the later commits between
stages: synthesis, floorplan, global placement and placement at 20f83e4
(whose stages those commits do not change), then the tree stage, global
route and detailed route at f50ba85, then ``make signoff`` at f50ba85 and,
after the first sign-off run failed (below), ``make signoff`` at 1d9bb27,
which ran the threshold swaps and every stage after them again. Every stage
ran from committed files in that clone; none came from another cache.
Thread counts are the flow's pinned ones (8, and 14 for the three detailed
routes).

Wall time by stage (from the stage stamps). Synthesis to placement and part
of the tree stage ran beside the lab runs of this record, which slowed them;
the rest ran alone, except the release run beside the sign-off run:

.. list-table::
   :header-rows: 1

   * - Stage (make target)
     - Wall time
     - Stage key
   * - synthesis
     - 234 s
     - d8c67707665d379b
   * - floorplan
     - 204 s
     - bb7b30c0afbb9a15
   * - global placement
     - 479 s
     - 8d0b7719fe72575f
   * - placement (repair, detailed placement)
     - 1,746 s
     - 1eeb35ae852a1674
   * - tree stage
     - 790 s
     - 72070ec75ffa7216
   * - global route
     - 1,061 s
     - 5eb9ebdace5fc5c2
   * - detailed route and fill
     - 4,131 s
     - 4b0df9b41b0c6497
   * - routed ECO round (whole new route)
     - 4,960 s
     - 4dadaf8f04e9556b
   * - mending round
     - 2,656 s
     - e247e9ba57b35abb
   * - routed clock ECO
     - 97 s
     - 392e64a02f946e30
   * - threshold swaps (first form, f50ba85)
     - 189 s
     - cf5bc1baea6cf665
   * - threshold swaps (1d9bb27)
     - 209 s
     - 97de7b56221d4fa3
   * - final stage and net names
     - 602 s and 3 s
     - 6fe2b5ef547200c3, 13e67e0aa0b2d34f
   * - sign-off run, own checks, floorplan rules, hand-off
     - 3,586 s (sign-off run 2,217 s); own checks again 404 s
     - -
   * - threshold swaps again (output renamed to 5_5_swap.odb; byte for byte the earlier database)
     - 288 s
     - e279624048091278
   * - routed wire ECO, first pass (5f97981)
     - 3,146 s
     - 745949f08ab89b46
   * - final stage and net names (5f97981)
     - 760 s
     - 3c9a1bf162a27483, 01273e739088af1f
   * - sign-off run and release run side by side; own checks
     - 2,521 s and 2,464 s; 437 s
     - -
   * - routed wire ECO, second pass (4368c68)
     - 3,183 s
     - 0e22da12c231573d

The flow through detailed route took 8,645 s (2.4 h); the three routed ECO
steps and the swaps 7,900 s (2.2 h).

Repeatability. The clone's synthesis netlist and its floorplan, global
placement, placement-repair and placed databases (``1_2_yosys.v``,
``2_floorplan.odb``, ``3_3_place_gp.odb``, ``3_4_place_resized.odb``,
``3_place.odb``) are byte for byte those of the cache that release 1.1 was
built from, under the same stage keys, and its tree-stage database
(``4_cts.odb``) is byte for byte that of lab run cts-balance, which ran the
same commit's tree stage in another folder on the cache's placement. The
flow repeats exactly at its pinned thread counts; no figure below differs
from release 1.1 for any reason other than the changed scripts.

Flow figures
------------

.. list-table::
   :header-rows: 1

   * - Step (flow's timer, ps)
     - Setup SS
     - Hold FF
     - Other
   * - ECO round (``5_4_eco.txt``)
     - -195.8 to -73.8
     - -16.8 to +0.2
     - 491 cells added, 586 output buffers moved, 2,242 nets routed again,
       0 markers; slew pins 325 to 169
   * - mending round (``5_4_mend.txt``)
     - -73.8 to -74.2
     - +0.9 to +6.8
     - 131 cells added (28 slew buffers), 240 nets routed again, 0
       markers; slew pins 169 to 12
   * - routed clock ECO (``5_4_clock.txt``)
     - -74.2 to -74.2
     - +6.7 to +6.7
     - 3 changes: ``clock_match_39`` (BUFx3) and ``clock_leaf_173`` to
       RVT, ``clock_gate_clone_13`` (ICGx8DC) to SLVT; skew at SS 85.0 to
       71.8, at FF 62.8 to 61.4 (with the RAM points); insertion at SS
       341.5 to 336.9
   * - threshold swaps (``5_5_swap.txt``)
     - -74.2 to +5.2
     - +6.7 to +6.7
     - 173 swaps, one of them the slew driver; setup endpoints under 5 ps
       173 to 0, from 5 to 10 ps 59 to 67; SLVT 7.23% to 7.50%; leakage at
       SS 3.300 to 3.310 mW; slew pins 12 to 0
   * - final report (``final_slack.txt``, ``final_clock.txt``)
     - +5.2
     - +4.1
     - core_clk at SS: insertion 265.1 to 336.9, skew 71.8 (flops alone and
       with the RAM points); at FF: 144.2 to 191.6, skew 47.4 over flops,
       61.4 with the RAM points; hold cells 3.29% of the cell area

The tree came out with 85.0 ps of skew at SS after the mending round,
against 81.1 ps before the clock ECO in release 1.1's lineage: the same
group (``clock_match_39``, now on BUFx3 after the gate-level sizing) was
still the earliest. The clock ECO reached its 72 ps target in three steps.
Hold at FF stood at 6.7 ps after the mending round, under the flow's 10 ps
margin, so the clock ECO's floor held it there.

First sign-off run (f50ba85)
----------------------------

The first ``make signoff`` in the clone stopped in its sign-off run with
one failing group, electrical::

   fail slew/func/SS: 12 pins over; worst _095937_/A 0.3357 ns (at most 0.32), _095933_/A 0.3357 ns (at most 0.32)
   fail slew/shift/SS: 12 pins over; worst _095937_/A 0.3357 ns (at most 0.32), _095933_/A 0.3357 ns (at most 0.32)

All 12 pins are on one net: the read-capture flop
``u_plane_array.u_ram_p3_h1.read_data[50]`` (SDFHx1, LVT) drives 11 loads.
The net was within the limit when the mending round listed the nets over
it, and over the limit after that round's repairs and new routes; the round
buffers only the nets that it listed before repair. Sixteen other groups had passed by then (slack 36 of 36, lvs,
equiv, crossings and the rest); the run and the release run beside it were
stopped. The threshold swap stage now gives the driver of each net over
the limit the next faster threshold of its footprint (commit 1d9bb27): the
flop went to SLVT, and the swap stage's check found no pin over the limit.

The comment above that step in ``flow/route_swap.tcl`` says that repair had
changed the net's pins; the net was in fact within the limit before the
mending round, as written here. The comment is left as built, since any
change to the file changes the swap stage's key and every key after it.

Sign-off run and release run (1d9bb27)
--------------------------------------

``make signoff`` at 1d9bb27, sign-off run (2,217 s; the release run ran
beside it)::

   SIGNOFF FAIL amla_rre (not signed off): 26 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run, ``signoff run signoff/amla_rre.toml --release``::

   SIGNOFF FAIL amla_rre (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults

Both fail on the same two layout items; every other check passes, slack
(36 of 36), clocks (16 of 16), electrical (13 of 13), LVS, IR, power,
equivalence, the bench, gate-level simulation and mutants among them:

- drc, ``rule/V1.S.2``: one marker at (24.51, 157.51) um, two V1 vias
  corner to corner. The M2 end of ``clock_tap_24_net`` ends there at a cell
  pin's access. The deck ran on 98 of the die's 486 windows.
- routing, ``rules/Metal_Spacing/M6``: four M6 spacing violations, each
  between a trunk net and a signal net: ``clock_branch_0_net`` with
  ``_006282_`` (24.732, 7.680 um) and ``net16823`` (65.183, 34.080 um),
  ``clock_branch_5_net`` with ``net16834`` (156.889, 132.992 um) and
  ``net9204`` (154.260, 132.992 um).

The detailed router reported 0 violations after each of its three runs
(detailed route, ECO round, mending round), so neither came from a step
that reported a marker. Release 1.1's databases passed both checks. Both
items stand in ``signoff/pending``; a routed ECO step that reroutes the
nets at those points is the planned mend; it has not been built yet.

Routed wire ECO (``flow/route_wire.tcl``)
-----------------------------------------

Cause of the two layout items. Sign-off's routing check reads the wires
without their non-default rules, so a trunk wire counts as a plain 96 nm
wire, and the kit's M6 spacing table asks 72 nm beside any wire wider than
33 nm. The trunk rule doubles the minimum spacing (64 nm on M6 and M7), and
the detailed router held the trunk's neighbours to that rule alone: all
four sites are signal wires on the track next to a trunk wire, 64 nm
away. The DRC marker is a router V1 cut that lands on the M1 of a clock
gate's CLK pin (``ICGx5p33DC``) 18 nm, corner to corner, from a V1 cut drawn
inside the same pin. The router does not count the cell's own cuts, and the
deck's V1 corner rules ask 23 to 30 nm. A search of the whole block
(``flow/wire_sites.py``, which also found the four spacing sites exactly as
sign-off listed them) found two more such cuts, on ``clock_tap_7_net``
(20.6 nm) and ``clock_tap_54_net`` (25.5 nm), in windows that the deck had
not drawn.

Fix. A new stamped stage after the threshold swaps (``make wire-eco``,
stage key 745949f08ab89b46) lists the sites on the whole block, raises the
trunk rule's spacing to the table's 72 nm, blocks the offending cut and the
tracks on both sides of the trunk wire over each site, removes the listed
nets' wires and routes them again with every other wire kept, then lists
the sites again and fails unless none is left. Two earlier forms of the
step did not converge and were stopped:

.. list-table::
   :header-rows: 1

   * - Form
     - What it did
     - Result
   * - raised trunk spacing, V1 blockage over each of the 3 cuts
     - 7 nets routed again
     - no V1 site left; 3 of the 4 signal wires came back 64 nm from the
       trunk on the same track
   * - blockage on each wire's own track, a second route for what is left
     - 7 nets, then 1
     - ``net16823`` moved to the track on the trunk wire's other side, 64 nm
       away; the second route in the same session put it there again,
       across its new blockage (the router reads blockages once a session)
   * - every blockage before one route, both sides of the trunk (as built)
     - 7 nets routed again, 11 blockages
     - 0 sites left, 0 router violations

The stage took 3,146 s, nearly all of it in the one detailed route (pin
access 8 minutes, the router's first pass 19 minutes, peak 31 GB). Timing
on the extracted database did not move on the flow's timer
(``5_6_wire.txt``)::

   slow setup wns 5.2 tns 0.0
   slow hold wns 20.9 tns 0.0
   fast setup wns 152.5 tns 0.0
   fast hold wns 6.7 tns 0.0

The raise of the trunk rule's spacing also sets the rule's spacing on the
layers that the trunk does not use to the kit's minimum (the stage's report
lists M1 to M4, M8, M9 and Pad next to M6 and M7). The detailed route stage
still builds the trunk with the doubled spacing; the wire ECO stage mends
what that leaves.

Sign-off of the wire ECO's database (5f97981)
---------------------------------------------

The final stage and the net names ran again on the wire ECO's database
(760 s), and the whole sign-off run and the release run ran side by side
(2,521 s and 2,464 s)::

   SIGNOFF FAIL amla_rre (not signed off): 26 passed; failed: drc; open: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL amla_rre (not signed off): 27 passed; failed: routing, drc; not applicable: frozen, antenna, rebuilt, levels, faults

- drc: no marker in the judged rules (``drc_violations`` 0). The check
  fails only because the pending row for V1.S.2 had nothing left under it
  ("remove the row"); the row is removed.
- routing: one M6 spacing violation, ``clock_branch_0_net`` and
  ``u_plane_array.u_ram_p8_h1.macro_data[34]`` at (25.632, 7.808) um. The
  four listed sites are gone. The router moved this net while it routed
  the listed ones, and a 2 nm patch on one of its via pads (``RECT ( -25
  -16 -23 16 )`` in the DEF) stands 71 nm from the end of a trunk wire,
  where the table asks 72 nm. The stage's own list reads wire segments
  only, so it passed.

Every other check passes in both runs. Against the rebuild of 1d9bb27,
setup at SS reads +4.12 ps (+4.81 before), hold at FF +7.4 ps (+6.6),
sign-off's clock skew 62.6 ps and its port skew 38.3 ps (both as before),
IR drop 2.17%, wire length 637,378 um (+2 um). The seven nets routed again,
three of them clock tap nets, moved the SS setup figure by 0.7 ps.

``make own-checks`` on the same database (437 s)::

   scan-sim: PASS 16 chains shift 256 bits each, netlist build/checks/scan/netlist.v from build/flow/results/asap7/amla_rre/bins4/6_final.odb
   reset-sim: PASS
   hold-buffers: PASS 3.29% of standard-cell area, limit under 10%
   slvt-share: PASS 7.50% of cells in SLVT, limit 35%
   utilization: PASS 52.55% of a 253.5 x 169.0 um core, target 52%
   clock-report: PASS insertion and skew within 350 and 80 ps at SS and FF in func.sdc shift.sdc
   own-checks: PASS

The clock report reads 336.9 ps insertion and 71.7 ps skew at SS, 207.4
ps and 63.2 ps at FF (both modes, flops and RAM points); ``reg_clk`` is
unchanged. ``make handoff``, with the database's files named on the
command line (1,172 s)::

   lef-check: PASS 1228 pins (1266 shapes) as in the database, closed on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
   model-check: PASS ss model: 1698 port figures within 5 ps or 2%
   model-check: PASS ff model: 1698 port figures within 5 ps or 2%
   sdc-check: PASS amla_rre_func_ss.sdc: read cleanly, worst setup 5.16 ps (project SDC 5.16), hold 17.14 ps (project SDC 17.14)
   sdc-check: PASS amla_rre_func_ff.sdc: read cleanly, worst setup 155.22 ps (project SDC 155.22), hold 4.54 ps (project SDC 4.54)
   sdc-check: PASS amla_rre_shift_ss.sdc: read cleanly, worst setup 388.44 ps (project SDC 388.44), hold 20.92 ps (project SDC 20.92)
   sdc-check: PASS amla_rre_shift_ff.sdc: read cleanly, worst setup 621.86 ps (project SDC 621.86), hold 8.54 ps (project SDC 8.54)
   handoff: PASS views in build/handoff

The floorplan rules were not run again: the placed database is that of the
rebuild, which met them.

Second pass of the wire ECO
---------------------------

``flow/route_patch.tcl`` (stamp ``ecopatch``) reads the first pass's
database and lists every metal beside a trunk wire, via pads and the
router's patches included (``flow/patch_sites.py``, which reads the
patches from a DEF written in the session). On the first pass's final
database it lists exactly the one site that sign-off found::

   spacing u_plane_array.u_ram_p8_h1.macro_data\[34\] M6 25.667 7.808 25.669 7.840 clock_branch_0_net 71.0

It then blocks the site, routes that net again in one route, and fails
unless both lists are empty on the result. Its run (3,183 s, stage key
0e22da12c231573d; report ``5_7_patch.txt``)::

   patch_sites: 1723 trunk wires on M2, M3, M4, M5, M6, M7, 1684763 wire and pad pieces, 107446 patches of other nets; 1 spacing sites
   route_patch: 1 nets to route again: {u_plane_array.u_ram_p8_h1.macro_data\[34\]}
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   patch_sites: 1723 trunk wires on M2, M3, M4, M5, M6, M7, 1684757 wire and pad pieces, 107445 patches of other nets; 0 spacing sites
   wire_sites: 1723 trunk wires on M1, M2, M3, M4, M5, M6, M7, M8, M9, Pad, 31209 V1 cuts in cell pins; 0 spacing sites, 0 via sites

Timing on the flow's timer did not move (setup +5.2 ps at SS, hold +6.7
ps at FF, extracted).

The two passes repeat each other's site handling and the detailed-route
retry loop of the mending round, and ECO 1's layout script repeats that
loop too. A shared file would change the keys of the routed ECO stages
(their shared procedures are in ``flow/eco_procs.tcl``), so the merge waits
for the next whole rebuild. The final stage and the net names then ran on its
database (600 s, keys 9cbee28dc4ab4fed and faa96ce4d3b7efe6); the
sign-off command, the own checks and the hand-off have not run on it.

Own checks and hand-off
-----------------------

``make own-checks`` in the same run::

   scan-sim: FAIL iverilog stopped with exit code 67, see build/checks/scan/compile.log:
   reset-sim: PASS
   hold-buffers: PASS 3.29% of standard-cell area, limit under 10%
   slvt-share: PASS 7.50% of cells in SLVT, limit 35%
   utilization: PASS 52.55% of a 253.5 x 169.0 um core, target 52%
   clock-report: PASS insertion and skew within 350 and 80 ps at SS and FF in func.sdc shift.sdc

The scan-shift check could not compile the netlist: the tree's gate-level
sizing had chosen ICGx5p33DC, ICGx6p67DC and ICGx8DC gates and the clock
ECO an SLVT one, and the project's clock gate models covered only three
kit gates. Commit c772fe2 adds a model for every ICG size and threshold;
``make own-checks`` was then run again in the clone on the same
databases (404 s)::

   scan-sim: PASS 16 chains shift 256 bits each, netlist build/checks/scan/netlist.v from build/flow/results/asap7/amla_rre/bins4/6_final.odb
   reset-sim: PASS
   hold-buffers: PASS 3.29% of standard-cell area, limit under 10%
   slvt-share: PASS 7.50% of cells in SLVT, limit 35%
   utilization: PASS 52.55% of a 253.5 x 169.0 um core, target 52%
   clock-report: PASS insertion and skew within 350 and 80 ps at SS and FF in func.sdc shift.sdc
   own-checks: PASS

The clock report, at SS and FF in both modes:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion (ps)
     - Skew (ps)
   * - core_clk SS (func and shift)
     - 336.9
     - 71.8 over 7,631 flops and 22 RAM internal points
   * - core_clk FF (func and shift)
     - 205.6
     - 61.4 over the same (47.4 over the flops alone)
   * - reg_clk SS
     - 182.1
     - 48.7 over 122 flops
   * - reg_clk FF
     - 93.5
     - 28.4

The floorplan rules on the placed database: ``check_floorplan: all rules
met``. ``make handoff``::

   lef-check: PASS 1228 pins (1266 shapes) as in the database, closed on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
   model-check: PASS ss model: 1698 port figures within 5 ps or 2%
   model-check: PASS ff model: 1698 port figures within 5 ps or 2%
   sdc-check: PASS amla_rre_func_ss.sdc: read cleanly, worst setup 5.16 ps (project SDC 5.16), hold 17.14 ps (project SDC 17.14)
   sdc-check: PASS amla_rre_func_ff.sdc: read cleanly, worst setup 155.22 ps (project SDC 155.22), hold 4.54 ps (project SDC 4.54)
   sdc-check: PASS amla_rre_shift_ss.sdc: read cleanly, worst setup 388.41 ps (project SDC 388.41), hold 20.92 ps (project SDC 20.92)
   sdc-check: PASS amla_rre_shift_ff.sdc: read cleanly, worst setup 621.86 ps (project SDC 621.86), hold 10.28 ps (project SDC 10.28)
   handoff: PASS views in build/handoff

The model check's largest difference is clock-to-output on
``program_out[0]``: the model 5.8 ps early at SS (flat 562.1 ps) and 5.6
ps early at FF (flat 316.4 ps), within 2% of each. The SDC check's hold
figures are the project constraints' own (4.54 ps at FF in ``func`` on the
flow's timer; sign-off read +6.6 ps).

``make signoff`` at 1d9bb27 ended with status 2 (4,400 s wall from the
threshold swaps on, the sign-off run 2,217 s of it): from the sign-off run's
FAIL and the scan-shift check.

Comparison with release 1.1
---------------------------

Sign-off figures of the two databases (release 1.1 from its sign-off run,
release 1.2 from this one):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup, SS / TT / FF (ps)
     - +0.06 / +103.0 / +151.4
     - +4.81 / +105.2 / +152.4
   * - Hold, FF / TT / SS (ps)
     - +7.3 / +16.2 / +22.2
     - +6.6 / +11.6 / +20.9
   * - Clock skew, own clock report, SS / FF (ps)
     - 81.1 / 65.1
     - 71.8 / 61.4
   * - Insertion, own clock report, SS (ps)
     - 339.0
     - 336.9
   * - Clock skew, sign-off's figure (ps)
     - 73.1
     - 62.6
   * - Port register skew (ps)
     - 38.1
     - 38.3
   * - Clock-pin slew, TT (ps)
     - 46.3
     - 50.9
   * - IR drop, VDD at SS
     - 2.14% (13.5 mV)
     - 2.17% (13.7 mV)
   * - Placed cells / cell area / utilization
     - 63,767 / 8,705.8 um2 / 54.1%
     - 63,841 / 8,716.6 um2 / 54.1%
   * - Wire length / vias
     - 635,694 um / 678,087
     - 637,376 um / 679,036
   * - Routing violations (sign-off), DRC markers judged
     - 0, 0
     - 4, 1
   * - Power / leakage / clock power (mW)
     - 117.3 / 3.40 / 3.89
     - 117.3 / 3.40 / 3.77
   * - SLVT share, hold-cell area
     - 7.38%, 3.20%
     - 7.50%, 3.29%

Every difference comes from the changed scripts: synthesis and placement
are byte for byte those of release 1.1, and from the tree stage on the tree
sizing (46e8b82), the clock ECO, the swap target (f50ba85) and the slew
swap (1d9bb27) change the database. Setup at SS is now positive on both
timers (+4.81 ps at sign-off, +5.2 ps on the flow's), hold at FF lost 0.7
ps, and the skew fell by 9.3 ps at SS. No stage key missed an input: each
stage that ran again did so because a file that its key covers changed,
and each stage before the tree stage kept its key and its bytes.

``make ci``
-----------

A clean clone of commit fe7cab2 (``make ci`` is the same at every later
commit of this release), a build folder of its own that started empty, an
empty ``HOME``, and nothing else running on the machine: ``.ci/run``
passed in 1,459 s (24.3 minutes), against an aim of 20 minutes. Its steps,
from the stamps and reports of that clone:

.. list-table::
   :header-rows: 1

   * - Step
     - Ends at
     - Takes
   * - model tests, case files, RAM views
     - 39 s
     - 39 s
   * - synthesis
     - 327 s
     - 288 s
   * - floorplan
     - 577 s
     - 250 s
   * - global placement with the scan chains
     - 1,133 s
     - 556 s
   * - early sign-off run on the global placement
     - 1,278 s
     - 145 s
   * - global placement made legal, floorplan rules
     - 1,286 s
     - 8 s
   * - global-placement check
     - 1,459 s
     - 173 s
   * - beside them: lock, design, bench, coverage, mutants
     - 512 s
     - 473 s

The flow's chain through global placement (18.3 minutes) sets the time;
global placement (9.3 minutes) and synthesis (4.8) are most of it.
