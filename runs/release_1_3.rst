Release 1.3
===========

Release 1.3 mends two faults of ``ingest_ready`` in the RTL of release 1.2
and lays the block out again from an empty build folder. No limit,
uncertainty, derate, budget or hold margin was changed.

RTL faults and their mends
--------------------------

The first fault was a lost cycle. When the 2,560th beat of a job carried a
plane-order error, ``ingest_ready`` fell for one cycle although the job went
on to its ``ingest_last``. ``rre_ingest`` decides the ready register at the
edge that takes the 2,560th beat, and it took every such beat as the end of
the job; the plane check of that beat is made a cycle later on the port
register. The job-full term now also asks that the incoming beat is of the
last plane (``ingest_plane`` against 9).

The second was a held-back job. The next job's first beat waited until the
decoder had taken the last beat of the job before, because the sequencer's
release asked for the formatter's read credits to be back (``drained``). A
decoder stall on a job's tail therefore held back the next job's ingest,
offset update and write-back. The release now waits for the last read to
settle (three cycles, by which that read's beat has left the classifier and
the valley compare) and for the offset update. The stalled beats wait in the
formatter's credited buffer. ``STATUS`` bit 1 is the job's busy flag or any
beat still owed to the decoder, so it stays high until the last decoder
beat is taken.

Two bench checks came with the mends (commit 3c12c3c). Every run now fails
if ``ingest_ready`` is low while a beat of a started job waits, up to the
beat that ends the job, and the malformed case has a job whose beat 2,559 is
in plane 3, followed by four beats. The new run ``tail_stall`` holds the
first job's beat 255 at the decoder for 1,000 cycles and asks that
``ingest_ready`` rises within 4 cycles of the edge that takes beat 254, that
the second job (new bin table, new die) starts during the stall, and that
``STATUS`` reads 2 before and after that start. On the RTL of b1021f5::

   BENCH FAIL t=43824.982ns cycle=46474 ingest_ready low inside job 16 (die 30) with its beat 2560 offered
   BENCH FAIL t=3757.855ns cycle=3985 ingest_ready rose 1003 cycles after beat 254 of job 0 was taken, expected 4 at most while beat 255 waits
   BENCH FAIL t=3758.798ns cycle=3986 the first beat of job 1 waited until the decoder took beat 255 of job 0

Each check failed only on its own fault when the mends were applied one at
a time. On the mended RTL ``make function`` passed (bench 13 of 13, lines
and branches 100%, mutants 30 of 30 and 18 of 20 in control logic). The job
time without backpressure stays 2,917 cycles and the offset latency 15
cycles.

Flow changes
------------

The detailed route stage now raises the clock trunk rule's spacing to the
kit's spacing table (72 nm beside the 96 nm trunk wire on M6 and M7, commit
e71ae38), since the whole block is routed anew. The router still left four
trunk neighbours at 64 nm and one V1 cut beside a clock gate's pin cut, so
the routed wire ECO stays in the flow (section Rebuild).

The mending round gained a setup repair at SS on the extracted parasitics
(commits 08493e2 and 5ab6c82), a routed timing ECO stage follows
the wire ECO (commit ad9bc40), and a routed threshold ECO stage follows the
timing ECO (commit 6c1dee0). Each is described with the runs that called
for it.

Rebuild
-------

The rebuild ran in a fresh clone with an empty build folder, at the flow's
pinned thread counts (8, and 14 for the routed stages). Wall times:

.. list-table::
   :header-rows: 1

   * - Stage (make target)
     - Wall time
     - Stage key
   * - synthesis
     - 151 s
     - 587bb04abe806f1b
   * - floorplan
     - 129 s
     - 6c9e5447f647842a
   * - global placement
     - 309 s
     - 4de5946aeeb6371c
   * - placement (repair, detailed placement)
     - 1,348 s
     - b1186569797ea279
   * - tree stage
     - 563 s
     - c59b07cf2ae36f4e
   * - global route
     - 612 s
     - 5303b593444b327b
   * - detailed route and fill
     - 2,337 s
     - 00b7d4780949ed86
   * - routed ECO round (whole new route)
     - 2,796 s
     - 682c8b94a1cda275
   * - mending round, with setup repair
     - 1,629 s
     - 08c598f1ef383d0b
   * - routed clock ECO
     - 71 s
     - 9f695e7169ecc913
   * - threshold swaps
     - 158 s
     - d0e55f7faa496abb
   * - routed wire ECO, first pass
     - 1,310 s
     - 3a38c8072535fedf
   * - routed wire ECO, second pass
     - 180 s
     - 6dd3045d09de5aab
   * - routed timing ECO (second run)
     - 1,641 s
     - b35d1dc5089e6cfc
   * - routed threshold ECO
     - about 100 s
     - ba6a7e4a597fbaeb
   * - final stage and net names
     - 434 s and 2 s
     - 1f28f4d0ecfd34c8, f07413b8d66d23e6

From the start of synthesis to the net names of the timing ECO's database
the clone took 16,337 s of wall time (4.5 h), which includes the stopped
first form of the mending round and the timing ECO's first run. The
threshold ECO, the final stage and the net names ran later in the same
build folder, at commit 6c1dee0, on the timing ECO's database as it was
(its stage key and every earlier one unchanged). The final stage and net
names of that database (keys e496c1a7f6403ec7 and 9abb04957a79766d, 515 s
and 3 s) are replaced.

Placement, tree and global route
--------------------------------

Synthesis gave 55,648 cells (7,753 flops, SLVT 14.6%). The placed database
missed setup at SS by 54.1 ps on ideal clocks (formatter lookup to output
register), against -0.2 ps in the record Second pass at four bins: the
RTL change is small, but flat synthesis maps the whole block again. The tree
stage's repair reached -11.4 ps (TNS -18.6 ps) with hold at FF +7.4 ps,
and the tree came out with 55.1 ps of skew over the flops at SS (insertion
290.1 to 345.2 ps). Global route had no overflow (20.5% of the routing
resources used) and read -149.7 ps on its estimates.

Routed steps
------------

.. list-table::
   :header-rows: 1

   * - Step (flow's timer, ps)
     - Setup SS
     - Hold FF
     - Other
   * - detailed route (``5_4_eco_slack_before.txt``)
     - -164.9
     - -19.6
     - 0 markers after 7 iterations (38.6 minutes, 29 GB)
   * - ECO round (``5_4_eco.txt``)
     - -164.9 to -150.0
     - -19.6 to +2.2
     - 599 cells added, 556 output buffers moved, 2,291 nets routed
       again, 0 markers; slew pins 371 to 181
   * - mending round, first form (08493e2)
     - stopped
     - -
     - setup repair on the extracted parasitics went from -150.0 to -7.9
       ps on its own timer in 100 iterations, then stopped with
       ``[ERROR GRT-0703] No segment was found in the routing that
       connects to the pin position``
   * - mending round (``5_4_mend.txt``, 5ab6c82)
     - -150.0 to -43.6
     - -1.1 to +9.8
     - setup repair +5.0 ps on its timer (112 cells: 11 sized up, 101
       threshold changes, 1 buffer), 124 hold buffers, 30 slew buffers,
       477 nets routed again, 0 markers; slew pins 181 to 7
   * - routed clock ECO (``5_4_clock.txt``)
     - -43.6
     - +9.8
     - no change: skew 55.2 ps at SS and 50.5 ps at FF with the RAM points,
       under the 72 ps target; insertion at SS 326.1 ps
   * - threshold swaps (``5_5_swap.txt``)
     - -43.6 to -9.5
     - +9.8
     - 127 swaps, 3 for slew; endpoints under 0 ps 23 to 2; SLVT 8.44% to
       8.64%; one slew pin left (``input450/A``, 320.48 ps)
   * - routed wire ECO (``5_6_wire.txt``)
     - -9.5
     - +9.7
     - 4 spacing sites (M6, 64 nm beside the trunk) and 1 V1 site, 4 nets
       routed again, 0 sites left
   * - routed wire ECO, second pass (``5_7_patch.txt``)
     - -9.5
     - +9.7
     - 0 sites, nothing routed
   * - routed timing ECO, first run (ad9bc40, setup margin 5 ps)
     - -9.5 to -0.5
     - +9.7 to +10.0
     - ``input450`` moved to its pin (slew pins 1 to 0); setup repair +5.05
       ps on its timer with one threshold change; 2 hold buffers; 6 nets
       routed again, 0 markers, 0 wire sites
   * - routed timing ECO (``5_8_timing.txt``, 58d6db3, margin 12 ps)
     - -9.5 to -2.5
     - +9.7 to +10.0
     - ``input450`` moved (slew pins 1 to 0); setup repair +12.2 ps on its
       timer (37 cells: 12 resized, 25 threshold changes, 1 buffer); 6 hold
       buffers; 45 nets routed again, 0 markers, 0 wire sites

Two causes set the misses. First, the ECO round's repair meets setup on
its estimates, and the whole new route read 150 ps worse on the extracted
parasitics, on one lane of the formatter::

   u_bin_classifier.lane_bin[16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)   26.2 fF  291.2 ps slew  152.9 ps
   place7965/Y (BUFx6f_ASAP7_75t_L)  ->  _092012_/A1   86 um of wire, 40.3 ps
   u_formatter.out_word[15]$_DFFE_PP_/D                              -150.0 ps slack

The mending round did not repair setup at all until this release, so its
setup repair (sizing, threshold changes and buffers on the extracted
parasitics) was added. Its own timer ended at +5.0 ps, and the route of its
477 changed nets gave back 48 ps. Second, after the swaps two valley
endpoints stayed at -9.5 ps behind the fanout tree of
``u_valley.stage_valid[3]`` (a BUFx12f at the end of a long wire, 107.6 ps),
and the input buffer of ``program_in[243]`` stood 138 um from its pin, so
the port's own wire took its input 0.48 ps over the 320 ps limit. The
routed timing ECO was added for these.

The timing ECO mended the slew pin but not setup. In both runs the repair
met its margin on its own timer and the extracted result fell short: the
repair estimates the nets of each cell that it changes from placement,
which read lighter than their routed wires, so even a threshold change with
every wire kept gains less than the repair counts. The first run left
``u_valley.g_pair[1].curvature[18]`` at -0.5 ps. The second, at a 12 ps
margin, changed more cells and routed 45 nets again, left that endpoint at
-0.5 ps again and moved another to -2.5 ps::

   u_formatter.out_word[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1213.03 1215.48   -2.45 (VIOLATED)
   u_valley.g_pair[1].curvature[18]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1191.47 1192.00   -0.53 (VIOLATED)

The second run's database is the input of the routed threshold ECO.

Routed threshold ECO
--------------------

Both misses were on paths where a faster threshold of a cell already on
the path was enough: out_word[36]'s path ran through RVT cells behind an
``INVx1_ASAP7_75t_R`` with 220 ps of slew at its output, whose load, an
``OA211x2_ASAP7_75t_R``, took 126.8 ps; curvature[18]'s path was SLVT
throughout but for its capture flop, an ``SDFHx2_ASAP7_75t_R`` with 29.6
ps of setup time. The threshold swaps before the wire ECO had not reached
that flop, and the timing ECO's repair misjudges its own changes (above).

The new stage (``flow/route_vt.tcl``, ``make vt-eco``, commit 6c1dee0)
loads the timing ECO's database with its extracted parasitics and no
router or repair, so every slack it reads is on the extracted wires. Each
step takes the worst setup endpoint at SS under 5 ps and tries, for each
cell on its worst path, launch and capture flops included, the same cell
at the next faster threshold and the same width; it keeps the try that
gains most, provided the worst setup at SS does not fall, hold at FF and
SS stays at or above its floor (10 ps, or the value before the stage) and
no slew or capacitance limit is newly broken. The list is applied by
``flow/swap_apply.tcl`` with every wire kept, so the timing ECO's SPEF
stands for the result. Its report, ``5_9_vt.txt``::

   setup_margin_ps 5
   hold_floor_ps 10
   threshold_changes 7
   steps 8
   item before after
   setup_endpoints_under_margin 7 0
   hold_wns_fast_ps 10.0 10.0
   hold_wns_slow_ps 25.9 25.9
   max_slew_violations 0 0
   max_capacitance_violations 0 0
   setup_endpoints_below_zero_after 0
   endpoints_left:
   changes:
   _063928_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L endpoint u_formatter.out_word[36]$_DFFE_PP_/D -2.45 to 14.92 ps, hold 10.0 (FF) 25.9 (SS)
   u_valley.g_pair\[1\].curvature\[18\]$_DFF_P_ SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_L endpoint u_valley.g_pair[1].curvature[18]$_DFF_P_/D -0.53 to 1.97 ps, hold 10.0 (FF) 25.9 (SS)
   u_valley.g_pair\[1\].curvature\[17\]$_DFF_P_ SDFHx2_ASAP7_75t_R SDFHx2_ASAP7_75t_L endpoint u_valley.g_pair[1].curvature[17]$_DFF_P_/D 1.36 to 7.80 ps, hold 10.0 (FF) 25.9 (SS)
   u_valley.g_pair\[1\].curvature\[18\]$_DFF_P_ SDFHx2_ASAP7_75t_L SDFHx2_ASAP7_75t_SL endpoint u_valley.g_pair[1].curvature[18]$_DFF_P_/D 2.02 to 5.18 ps, hold 10.0 (FF) 25.9 (SS)
   _090082_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L endpoint u_formatter.out_word[345]$_DFFE_PP_/D 3.25 to 23.34 ps, hold 10.0 (FF) 25.9 (SS)
   _090015_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L endpoint u_formatter.out_word[357]$_DFFE_PP_/D 3.47 to 23.52 ps, hold 10.0 (FF) 25.9 (SS)
   _090040_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L endpoint u_formatter.out_word[352]$_DFFE_PP_/D 3.75 to 23.80 ps, hold 10.0 (FF) 25.9 (SS)
   _089987_ OA211x2_ASAP7_75t_R OA211x2_ASAP7_75t_L endpoint u_formatter.out_word[361]$_DFFE_PP_/D 4.46 to 24.38 ps, hold 10.0 (FF) 25.9 (SS)

Seven cells changed in eight steps; setup at SS went from -2.45 to +5.0
ps on the flow's timer (endpoints under 5 ps: 7 to 0), hold stayed +10.0
ps at FF and +25.9 ps at SS, and no slew or capacitance limit was broken
before or after. The final stage's own report gives setup +5.2 ps at SS
and hold +7.8 ps at FF, the latter on input ports' paths
(``program_in[192]`` to its first-stage flop) that the stage did not
touch and that sign-off reads at +10.0 ps or more; the cause of that
difference was not looked into.

A first form of the stage read the worst path's points after another
timing query had freed the path, and the session stopped with a
segmentation fault in its second step; the stage now reads each path whole
before any other query.


First sign-off run and release run, on the timing ECO's database
------------------------------------------------------------------

The clone ran at commit ca26178 from the timing ECO on; every earlier stage
kept its key from the commits named above, so a build of ca26178 gives the
same stages. The whole sign-off run (``--record``, 1,527 s) and the release
run (1,601 s) ran side by side on the net-named database, with the own
checks (613 s), the floorplan rules and ``make handoff`` (1,099 s) beside
them. Both runs ended::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.002455 ns (at least 0), u_bin_classifier.lane_bin[37]$_DFF_P_/QN to u_formatter.out_word[36]$_DFFE_PP_/D; 2 of 17206 endpoints miss, by 0.002987 ns in all
   SIGNOFF FAIL amla_rre (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL amla_rre (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list was empty when the runs started; the setup miss then
stood in it (commit 93511c8) until the threshold ECO below. Figures of the sign-off run (``runs/signoff.csv`` holds those that it
records):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (5f97981)
     - Release 1.3, timing ECO's database
   * - Setup SS / TT / FF (``func``)
     - +4.12 / +105.4 / +153.1 ps
     - -2.45 / +111.3 / +170.3 ps
   * - Hold FF / TT / SS
     - +7.4 / +11.8 / +20.9 ps
     - +10.0 / +16.4 / +25.9 ps
   * - Clock skew (sign-off) / port register skew
     - 62.6 / 38.3 ps
     - 51.6 / 25.7 ps
   * - Clock-pin slew, TT
     - 50.9 ps
     - 42.1 ps
   * - IR drop, VDD at SS
     - 2.17% (13.6 mV)
     - 2.12% (13.4 mV)
   * - Power, sign-off workload
     - 117.3 mW
     - 117.1 mW
   * - Placed cells / utilization
     - 63,841 / 54.1%
     - 63,067 / 53.9%
   * - Wire length
     - 637,378 um
     - 620,071 um
   * - DRC / router violations
     - 0 judged / 1 M6 item
     - 0 judged / 0

Own checks (``make own-checks``): scan shift through 16 chains of 256
bits, four-state reset, hold buffers 3.55% of the cell area, SLVT 8.68% of
cells, utilization 52.30% of the core on the placed database, and the own
clock report in both modes (``core_clk`` at SS: insertion 326.1 ps, skew
55.2 ps; at FF: 198.5 ps and 50.5 ps with the RAM points) all pass. The
floorplan rules on the placed database: ``check_floorplan: all rules met``.
``make handoff``: the LEF check, the SDC check (worst setup in the
stand-alone SDC -2.45 ps at SS, as in the project's) and the model check
pass; the largest model difference is clock-to-output on
``program_out[1]``, 4.6 ps early at SS and 5.2 ps at FF.

Not run then: a sign-off run after the setup miss was put on the pending
list.

Sign-off run and release run of the release database
----------------------------------------------------

The release database is the threshold ECO's (commit 6c1dee0 in the same
clone). With the pending list emptied (commit d3286a9), the whole sign-off
run (``make signoff``, ``--record``, about 1,720 s) and the release run
(``--release``, 1,741 s) ran side by side on the net-named database, and
both ended::

   PASS  slack        36 of 36 items passed
   SIGNOFF PASS amla_rre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS amla_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Timing ECO's database
     - Release database
   * - Setup SS / TT / FF (``func``)
     - -2.45 / +111.3 / +170.3 ps
     - +5.18 / +113.2 / +172.2 ps
   * - Setup SS (``shift``)
     - +493.2 ps
     - +493.2 ps
   * - Hold FF / TT / SS
     - +10.0 / +16.4 / +25.9 ps
     - +10.0 / +16.4 / +25.9 ps
   * - Clock skew (sign-off) / port register skew
     - 51.6 / 25.7 ps
     - 51.6 / 25.7 ps
   * - Clock-pin slew, TT
     - 42.1 ps
     - 42.1 ps
   * - IR drop, VDD at SS
     - 2.12% (13.4 mV)
     - 2.12% (13.4 mV)
   * - Power, sign-off workload
     - 117.1 mW
     - 117.1 mW
   * - Placed cells / utilization / wire length
     - 63,067 / 53.9% / 620,071 um
     - 63,067 / 53.9% / 620,071 um
   * - DRC / router violations
     - 0 judged / 0
     - 0 judged / 0

After the sign-off run, ``make signoff`` ran the own checks, the floorplan
rules and ``make handoff`` on the same database, and all passed: scan shift
through 16 chains of 256 bits, four-state reset, hold buffers 3.55% of the
cell area, SLVT 8.68% of cells (5,477 of 63,067), utilization 52.30% on the
placed database, the own clock report in both modes (``core_clk`` at SS:
insertion 326.1 ps, skew 55.2 ps; at FF: 198.5 ps and 50.5 ps with the RAM
points), ``check_floorplan: all rules met``, the LEF check, the SDC check
(worst setup in the stand-alone SDC +5.18 ps at SS, as in the project's)
and the model check (the largest difference is clock-to-output on
``program_out``, 4.6 ps early at SS and 5.2 ps at FF, as before the
threshold ECO).
