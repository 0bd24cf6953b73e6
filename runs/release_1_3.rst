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
(commits 08493e2 and 5ab6c82), and a routed timing ECO stage follows
the wire ECO (commit ad9bc40). Both are described with the runs that called
for them.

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
   * - final stage and net names
     - 515 s and 3 s
     - e496c1a7f6403ec7, 9abb04957a79766d

From the start of synthesis to the net names the clone took 16,337 s of
wall time (4.5 h), which includes the stopped first form of the mending
round and the timing ECO's first run.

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

The second run's database is the release database. A repair that reads the
extracted parasitics after each change, or a further round of the timing ECO
on its own result, is the next step; neither was run.


Sign-off run and release run
----------------------------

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

The pending list was empty when the runs started; the setup miss now stands
in it. Figures of the sign-off run (``runs/signoff.csv`` holds those that it
records):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (5f97981)
     - Release 1.3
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

Not run: a sign-off run after the setup miss was put on the pending list,
and the repair that reads the extracted parasitics again after each
change.
