Fourth pass at four bins: the routed ECO in three steps
=======================================================

The fourth pass keeps the third pass's synthesis, floorplan, placement,
clock tree, global route and detailed route (stage keys unchanged up to
route e565251462e4c878) and redoes the routed ECO and everything after it.
It answers the misses of release 1.0 (record Release 1.0):

- hold -9.4 ps at FF on two scan paths (``u_ram_p1_h1.read_data[27]`` QN to
  ``u_ram_p2_h1.read_data[13]`` SI);
- 99 data pins over the slew limit at SS, worst 456 ps;
- clock slew 75.3 ps at TT on six reg_clk pins of the register port;
- the hand-off's model check: clock-to-output up to 13.4 ps (SS) and
  18.8 ps (FF) early on outputs whose buffer stands away from its pin;
- the own clock report's skew, 90.2 ps at SS against 80 ps.

Causes, read on the release database
------------------------------------

Each was read with OpenSTA on the databases of the third pass's ECO round,
before (``5_4_eco_input``) and after (``5_4_eco``) its whole new route, each
with its own extracted parasitics.

Hold. The failing path has no delay cell. Before the round it met hold by
26.6 ps at FF; after it, the capture flop's clock came 11.8 ps later and its
data net changed (15.8 fF and 18.3 ps of wire before, 9.6 fF and 3.0 ps
after), so it missed by 9.4 ps. The round's hold repair had seen it above
its 10 ps margin on its own estimates; the whole new route then moved every
wire. The capture flop hangs on trunk tap ``clock_tap_40``, whose arrival
at SS rose from 290.5 to 303.7 ps: five trunk taps (17, 19, 40, 41, 44)
came 12 to 14 ps later after the new route, the other 66 within -3 to
+4 ps (mean +2.8 ps)::

   clock_tap_40 290.46 303.68 13.2
   clock_tap_41 294.48 308.06 13.6
   clock_tap_44 286.38 298.56 12.2
   clock_tap_17 292.68 305.62 12.9
   clock_tap_19 284.71 297.29 12.6

reg_clk slew. The round's split of the far sinks of
``clknet_4_5_0_reg_clk`` had moved one sink only: the sinks were named
from the database, whose names keep escaped brackets and so match no pin,
and only ``u_reg_reset_sync.stage2`` (no brackets) moved. The six register
port flops stayed on the leaf net, 60 um from its BUFx12::

   reg_clk_split_016338  A  clknet_4_5_0_reg_clk  (6 flops, clkload3, the split buffer)
   reg_clk_split_016338  Y  reg_clk_split_0_net16337  (u_reg_reset_sync.stage2 only)

Data slew. The worst pins are the inputs of placement's wire buffers at
the end of 45 to 60 um nets from read-capture flops in the pin channels
(``wire12225/A``: ``u_ram_p9_h0.read_data[50]`` at x 23.5 um, the buffer at
x 69.3 um). repair_design judges a net on its placement estimate, which
for these nets reads under the limit.

Model check. The output buffers stand where placement put them, beside
their registers: ``reg_rdata[3]``'s buffer is 147 um from its pin, and the
43 ps of wire behind it is outside the Liberty model's arc.

Changes
-------

- ``flow/route_eco.tcl`` (the whole-route round) moves each output port's
  buffer that stands more than ``OUTPUT_BUFFER_REACH_UM`` (5 um) from its
  pin to the core's edge next to the pin, before the extraction and the
  repair, so the round's repair buffers the longer net ahead of it. The
  whole new route that follows is what lets the moved buffers route (the
  incremental form of the third pass stalled with them).
- The reg_clk split takes the sinks as the timer's pin objects and stops if
  the new net does not drive every far sink.
- A mending round, ``flow/route_mend.tcl``, between the whole route and the
  threshold swaps: on the routed database and its extracted parasitics,
  slew repair, hold repair at the flow's 10 ps margin at both corners, delay
  cells for any endpoint left, legal placement with every other cell
  locked, then new global and detailed routes for the changed nets alone,
  with every other wire kept. The global router listens from before the
  repair, so it knows each net that repair makes.
- The shared procedures of both rounds are in ``flow/eco_procs.tcl``; each
  of the three steps has its own stamp.

Whole-route round (run eco-fourth)
----------------------------------

587 output buffers moved, 1,174 nets estimated from placement, the reg_clk
split took all 7 far sinks (BUFx12 at 24.9, 167.1 um). Global route: 0
overflow, 745,692 um. Detailed route at 14 threads, 70 minutes, peak 30.9
GB, 0 markers after seven passes (20,730, 3,016, 1,919, 61, 16, 16, 0).
The round's report (``5_4_eco.txt``), both sides on extracted parasitics::

   item before after
   slow_setup_wns_ps -145.2 -99.8
   fast_hold_wns_ps -7.6 -5.2
   fast_hold_tns_ps -89.9 -15.3
   max_slew_violations 367 166
   hold_area_pct 2.78 3.13
   cells_added - 406
   cells_moved - 603
   output_buffers_moved - 587
   nets_changed - 2025
   drc_violations - 0

Mending round, first form (run mend-fourth-a)
---------------------------------------------

Slew repair (46 nets, 35 buffers, 7 cells resized) and hold repair (58
delay cells), 192 nets routed again. The detailed router kept every other
wire and cleared its markers in four passes (981, 31, 29, 0)::

   item before after
   slow_setup_wns_ps -99.8 -100.1
   fast_hold_wns_ps -5.5 10.0
   fast_hold_tns_ps -16.4 0.0
   max_slew_violations 166 20
   nets_changed - 192
   drc_violations - 0

The swap pass then listed 133 threshold swaps: setup +0.1 ps at SS, hold
+7.2 ps at FF. 20 pins stayed over the slew limit, up to 455 ps, each on a
net from a read-capture flop (or a placement buffer) to a load 48 to 97 um
away, which repair_design had left alone since its estimate read under the
limit. A lab run of this form at one thread on the third pass's round (181
nets to route) was stopped a tenth of the way into its first pass, with no
marker yet, to free the cores for this round.

Mending round, second form (run mend-fourth)
--------------------------------------------

Before any repair, the round now notes each net with a pin over the slew
limit on the extracted parasitics (the timer's list of violators: 46
nets). Each noted net that repair_design leaves as it was gets buffers
(``SLEW_MEND_BUFFER``, BUFx6f) evenly spaced on the way from its driver to
its loads beyond ``SLEW_MEND_REACH_UM`` (15 um), one for each
``SLEW_MEND_SPAN_UM`` (30 um) of the distance::

   route_mend: 46 nets over the slew limit on extracted parasitics
   route_mend: _006164_, 1 far loads 48 um away, 1 buffers
   route_mend: net11683, 1 far loads 97 um away, 3 buffers
   ...
   route_mend: 35 buffers on 46 noted nets; not buffered here: 0

Then hold repair (58 delay cells) and new routes for 243 nets; the
detailed router cleared its markers in six passes (1,232, 42, 30, 1, 1,
0). The round's report::

   item before after
   slow_setup_wns_ps -99.8 -100.1
   slow_hold_wns_ps 12.3 22.2
   fast_hold_wns_ps -5.5 10.0
   fast_hold_tns_ps -16.4 0.0
   max_slew_violations 166 0
   hold_area_pct 3.13 3.20
   cells_added - 128
   slew_buffers - 35
   nets_changed - 243
   drc_violations - 0

Threshold swaps (``flow/route_swap.tcl``, ``flow/swap_apply.tcl``)::

   route_swap: 132 threshold swaps listed, 2 resized cells left out
   swap_apply: 132 cells swapped, every signal net keeps its wires
   slow setup wns 0.1 tns 0.0
   fast hold wns 7.3 tns 0.0

The make stage key of the mending round was empty for this run: its
config section's name held a comma, which split make's call. The section
was renamed (commit 99164f3); the key covers the section's lines and the
script, which are those that ran, so the stamps of this run were renamed
to the keys that make now computes (mend cee5ae27f7d7c869, eco
125981454487cba7, final 500fe3395ecb5405, named 623ee0bf97213c58).

Final stage and sign-off
------------------------

The flow's final report on this database (routed parasitics)::

   slow setup wns -0.2 tns -0.4
   slow hold wns 22.2 tns 0.0
   fast setup wns 150.2 tns 0.0
   fast hold wns 8.2 tns 0.0
   core_clk slow with 22 RAM internal points insertion 257.9 to 339.0 skew 81.1
   core_clk fast with 22 RAM internal points insertion 143.0 to 208.0 skew 65.1

The -0.2 ps is an input port path (``decoder_ready`` to
``u_formatter.out_word[270]``); sign-off's timer read setup at SS at
+0.06 ps on the same database. Sign-off on a clean checkout is in record
Release 1.1. A first whole run (clean clone of 99164f3) passed every
check's items but failed slack, clocks and electrical on their pending
rows alone (``nothing fails under the pending row ...: remove the row``);
the rows were removed (commit 14711ea) and the runs of record Release 1.1
were made on that commit.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Fourth pass (release 1.1)
   * - Setup, SS (sign-off)
     - +0.3 ps
     - +0.06 ps
   * - Hold, FF (sign-off)
     - -9.4 ps, 2 endpoints
     - +7.3 ps
   * - Data pins over 320 ps, SS
     - 99, worst 456 ps
     - 0
   * - Clock-pin slew, TT
     - 75.3 ps (6 reg_clk pins over 60 ps)
     - 46.3 ps
   * - Model check, SS / FF
     - 15 / 87 of 1,700 figures outside
     - 0 / 0
   * - Own clock report skew, SS
     - 90.2 ps
     - 81.1 ps
   * - Hold cells, share of cell area
     - 3.15%
     - 3.20%

The skew that remains
---------------------

The own clock report's skew at SS, 81.1 ps against 80 ps, is the one miss
left. The earliest group, the four flops behind the matched buffer
``clock_match_39``, arrives at 257.9 ps; without it the earliest flop is at
262.7 ps and the skew would be 76.3 ps. The latest flops (``clock_gate_clone_13``,
339.0 ps) hang on trunk taps whose wires each whole new route lengthens.
Three attempts at the tree are recorded: the tree builder's own structure
(four runs, record Clock tree at four bins), the designed trunk with matched
gate-level cells (record Designed clock tree, 73 ps at the tree stage and
69 ps at global route), and the trunk at three times the minimum width on
M6 and M7 (third pass, 90.2 ps after the ECO round's whole new route). Not
tried: the RAM lead of the plan (review R13), a slower matched buffer for
the earliest cluster, and keeping the trunk's wires through the ECO round's
new route.
