==========================
Amla-RRE release notes
==========================

Release 1.3
===========

Release 1.3 of ``amla_rre`` is the RTL of commit 2cc614d at ``NUM_BINS`` =
4 and the routed database of the flow of commit 6c1dee0, built from an
empty build folder in a fresh clone (record Release 1.3 in ``runs/``). The
pins, the outline, the RAM placement and the hand-off's contents are those
of release 1.2.

Two faults of ``ingest_ready`` are mended:

- When a job's 2,560th beat carried a plane-order error, ``ingest_ready``
  fell for one cycle, although the job went on to the beat with
  ``ingest_last``. It now stays high from the job's first beat to the beat
  that ends it.
- The next job's first beat waited until the decoder had taken the last
  beat of the job before. It is now taken a few cycles after the output
  pass has issued its last read, while the decoder may still hold the
  tail. ``STATUS`` bit 1 stays high until a job's last decoder beat is
  taken, so it may now cover two jobs at once.

Neither changes the data, the offset updates or the write-backs. The job
time without backpressure (2,917 cycles on the bench, 3,000 allowed) and the
offset latency (15 cycles, 16 allowed) are unchanged.

The detailed route holds the trunk's neighbours to the kit's spacing table
(the wire ECO still found four sites and routed them again), the mending
round also repairs setup on the extracted parasitics, a routed timing ECO
follows the wire ECO, and a routed threshold ECO ends the flow: it gives
cells on the last paths under 5 ps of setup at SS a faster threshold,
chosen on the extracted parasitics, with every wire kept (seven cells in
this release). ECO 1 is not part of this release.

**Release 1.3 is signed off.** The whole sign-off run and the release run
of its database (flow of commit 6c1dee0) both ended with SIGNOFF PASS, with
nothing pending. The own checks, the floorplan rules
and the hand-off checks pass on the same database. It replaces release 1.1 as the
signed-off release.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Limit
     - Release 1.2 (5f97981)
     - Release 1.3
   * - Setup at SS, sign-off
     - 0 ps
     - +4.12 ps
     - +5.18 ps
   * - Hold at FF, sign-off
     - 0 ps
     - +7.4 ps
     - +10.0 ps
   * - Clock skew at SS, own clock report
     - 80 ps
     - 71.7 ps
     - 55.2 ps
   * - Clock insertion at SS
     - 350 ps
     - 336.9 ps
     - 326.1 ps
   * - Routing, DRC
     - clean
     - 1 M6 spacing violation
     - clean
   * - IR drop, VDD at SS
     - 3%
     - 2.17%
     - 2.12%

The hand-off's views are written again from the release 1.3 database. The
model check passes at both corners (every one of 1,698 timed port figures
within 5 ps or 2%; the largest difference is clock-to-output on
``program_out[1]``, the model 4.6 ps early at SS and 5.2 ps at FF).

Release 1.2
===========

Release 1.2 of ``amla_rre`` is the RTL of commit df63e0c at ``NUM_BINS`` =
4 and the routed database of the flow of commit 4368c68, rebuilt from an
empty build folder in a fresh clone (record Release 1.2 in ``runs/``).
Against release 1.1 it changes the tree stage's sizing (gate-level cells
sized as well as leaves), adds a routed clock ECO that trims the skew by
threshold changes of clock cells with every wire kept, gives the threshold
swaps a setup target of 5 ps at SS, lets the swaps speed up the driver of
a net over the slew limit, and adds a routed wire ECO in two passes that
routes again the wires next to the clock trunk, and the V1 cuts next to a
clock gate's own cuts, that break the kit's rules where the detailed router
does not see them. The pins, the outline, the RAM placement and the
hand-off's contents are unchanged.

**Release 1.2 is not signed off.** The rebuild of commit 1d9bb27 failed
sign-off on one DRC marker and four M6 spacing violations beside the clock
trunk. The first pass of the wire ECO (commit 5f97981) removed them; its
database passed every check of the whole sign-off run and the release run
but one new M6 spacing violation (a 2 nm router patch 71 nm from a trunk
wire, 72 nm asked), which stands in ``signoff/pending``. The second pass
(commit 4368c68) routed that net again and left no site by its own lists;
the sign-off command has not run on its database. Release 1.1 stays the signed-off release.

What release 1.2 closes, on the sign-off run and own checks of the first
wire ECO pass's database (5f97981):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Limit
     - Release 1.1
     - Release 1.2
   * - Clock skew at SS, own clock report (flops and RAM points)
     - 80 ps
     - 81.1 ps
     - 71.7 ps
   * - Clock skew at FF, same
     - 80 ps
     - 65.1 ps
     - 63.2 ps
   * - Clock insertion at SS
     - 350 ps
     - 339.0 ps
     - 336.9 ps
   * - Setup at SS, sign-off / flow's timer
     - 0 ps
     - +0.06 / -0.2 ps
     - +4.12 / +5.2 ps
   * - Hold at FF, sign-off
     - 0 ps
     - +7.3 ps
     - +7.4 ps

The hand-off's contents are those of release 1.1; every view is written
again from the release 1.2 database. Its checks on the first wire ECO
pass's database: the LEF check and the SDC check pass, and the model check
passes at both corners (every one of 1,698 timed port figures within 5 ps
or 2%; the largest difference is clock-to-output on ``program_out``, the
model 5.8 ps early at SS and 5.6 ps at FF).

Release 1.1
===========

Release 1.1 of ``amla_rre`` is commit 14711ea: the RTL of commit df63e0c at
``NUM_BINS`` = 4, the flow of that commit and the routed database that it
builds. Against release 1.0 it changes only the routed ECO (record Fourth
pass at four bins): the output port buffers stand next to their pins, the
far ``reg_clk`` sinks of the register port have a buffer of their own, and
a mending round repairs slew and hold on the extracted parasitics with new
routes for its changed nets alone. The sign-off command signs it
off: the whole sign-off run ended with SIGNOFF PASS (28 checks pass) and
the release run with SIGNOFF PASS (29 checks pass) (record Release 1.1 in
``runs/``). One of the project's own checks fails, the clock report's skew
at SS (below).

The hand-off has the same contents as in release 1.0 (below). Its checks on
this release: the LEF check and the SDC check pass, and the model check
now passes at both corners (every one of 1,698 timed port figures within
5 ps or 2%; the largest difference is clock-to-output on
``program_out[11]``, the model 5.2 ps early at SS and 5.9 ps at FF).

Open item
---------

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Item
     - Limit
     - Release 1.1
   * - Clock skew at SS (own clock report)
     - 80 ps
     - 81.1 ps over flops and RAM internal points, set by the four flops
       behind ``clock_match_39`` (257.9 ps; the next group at 262.7 ps, the
       latest flop at 339.0 ps). Insertion 339.0 ps against 350 ps.
       Sign-off's own skew figure is 73.1 ps.
   * - RAM views
     - \-
     - Typical only: every figure through the RAMs, and the power and IR
       figures, are estimates

Setup at SS passes by 0.06 ps. Closed since release 1.0: hold at FF (-9.4
to +7.3 ps), data slew at SS (99 pins over to none), ``reg_clk`` clock-pin
slew at TT (75.3 to 46.3 ps), the model check (15 and 87 port figures
outside the tolerance to none).

Release 1.0
===========

Release 1.0 of ``amla_rre`` is commit bfb0050: the RTL of commit df63e0c
at ``NUM_BINS`` = 4, the flow of that commit and the routed database that
it builds. It goes out from the best routed database of the project. **The
block is not signed off**: the sign-off command's release run ended with
SIGNOFF FAIL (26 checks pass; slack, clocks and electrical fail), and the whole sign-off run with SIGNOFF OPEN (25 checks pass; the same three open, each on the pending list)
(record Release 1.0 in ``runs/``), and the own clock-report check fails. Every open item is listed below with
its figure.

Contents of the hand-off
------------------------

``make handoff`` builds the views from the final database into
``build/handoff``. They are not committed: the commit above rebuilds them.
The Amla-RRE integration notes describe each file, its checks and what
integration must provide.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Contents
   * - ``amla_rre.gds``
     - Layout of the routed block (the reference RAM's cell is empty)
   * - ``amla_rre.lef``
     - Abstract: every signal pin on its layer and side, VDD and VSS on M8
       and M9, obstructions over M1 to M7 and around the straps
   * - ``amla_rre_ss.lib``, ``amla_rre_ff.lib``
     - Liberty timing models at SS and FF, each written in a session of its
       own from constraints without the driving cell
   * - ``amla_rre.v``, ``amla_rre_pg.v``
     - Final netlist without and with supply pins
   * - ``amla_rre.spef``
     - Parasitics of the routed block
   * - ``amla_rre_func_ss.sdc`` and the other three of ``func``/``shift`` at
       ``ss``/``ff``
     - Stand-alone constraints with every number written out
   * - ``amla_rre_pin_order.cfg``, ``amla_rre_pins.csv``
     - The pin order and a table of every pin with its side, layer and
       position
   * - ``amla_rre_clock_func_ss.csv`` and the other three modes and corners
     - Clock arrivals at SS and FF in both modes: each RAM internal clock
       point, each clock-gate group, each port register group and the other
       flops, earliest, latest and mean from the clock pin

Checks of the hand-off on this release
--------------------------------------

``make handoff`` built every view above in the release's clean clone. Its
checks:

- LEF check: passes (1,228 pins, 1,266 shapes as in the database; VDD and
  VSS on M8 and M9; M1 to M7 closed over the block; M8 and M9 free of
  obstructions).
- SDC check: passes for ``func`` and ``shift`` at SS and FF (each
  stand-alone SDC reads cleanly and gives the project constraints' worst
  setup and hold slack).
- Model check: **fails** at both corners on clock-to-output, 15 of 1,700
  port figures at SS and 87 at FF outside 5 ps or 2%, the model early by up
  to 13.4 ps (SS) and 18.8 ps (FF). The model leaves out the wire from an
  output's last cell to its pin. On these ports integration must use the
  flat views (netlist, SPEF, stand-alone SDC) or add the miss that
  ``build/handoff_work/model_check_ss.csv`` and ``model_check_ff.csv`` give
  for the port.

Open items
----------

Each stands in ``signoff/pending`` and in the README's targets table; the
figures are from the release's ``make signoff`` run.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Item
     - Limit
     - Release 1.0
   * - Hold at FF (sign-off slack)
     - 0 ps or better
     - -9.4 ps on 2 endpoints, scan paths between plane RAM capture flops
       (``u_ram_p1_h1.read_data[27]`` to ``u_ram_p2_h1.read_data[13]`` SI)
   * - Clock-pin slew at TT (sign-off clocks)
     - 60 ps
     - 75.3 ps on 6 ``reg_clk`` pins of the register port
   * - Data slew at SS (sign-off electrical)
     - 320 ps
     - 456 ps, 99 pins, on wire buffers after the read-capture flops (8 pins
       at TT, 3 at FF)
   * - Clock skew at SS (own clock report)
     - 80 ps
     - 90.2 ps over flops and RAM internal points; insertion 349.9 ps
       against 350 ps
   * - Timing model clock-to-output (own model check)
     - 5 ps or 2%
     - Misses: 15 of 1,700 port figures at SS (``reg_rdata`` and three ``program_out`` bits, the model up to 13.4 ps early) and 87 at FF (``reg_rdata``, ``program_out``, ``offset_center``, up to 18.8 ps early); setup and hold at the inputs match
   * - RAM views
     - \-
     - Typical only: every figure through the RAMs, and the power and IR
       figures, are estimates

Everything else that the sign-off command judges passes on this release:
function (bench, gate-level simulation, mutants, coverage, equivalence, RTL
match, structure, crossings), placement, macros, supply grid, routing, DRC,
LVS, parasitics, setup at every corner, port register skew, power and IR
drop (2.13% of VDD at SS against 3%).
