========================
Amla-RRE design review
========================

Before design work started, the architecture was checked against the
specification's requirements by working concrete cases through it: area and
pin counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault
that could be shown with a failing case is one row below, together with the
fix now in the Amla-RRE specification or the Amla-RRE interface, and the test
or run that covers it. Rows R1 to R8 came from that review. Rows R9 to R12
were found afterwards by reading the architecture. Rows R13 to R17 came from
a later review of the floorplan and the clock tree, and their fix is given as
built, where it differs from the architecture. Rows R18 on were found by
reading the tree scripts before their first routed run. A later change to
the architecture is reviewed the same way and adds rows here.

The bench runs named in the table are the testbench's ``+test=`` runs. The
status column gives the result of the covering test and the commit it was
run on. "Planned" means that the covering test or run does not exist yet.
"Fixed in the scripts" means that the fix is committed but no run has shown
it yet, and "Open" that the fault still stands.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 22 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - The bin table is written during job N. Job N's last read is issued
       near cycle 2,828 and job N+1's first beat is taken one cycle later,
       loading the new snapshot. Beats 253 to 255 of job N are then
       classified and compared with job N+1's table, and tagged with its die
       and error flag. With the decoder stalled, job N+1's histogram and
       valley search also need the classifier and valleys that job N's tail
       still uses.
     - High
     - The next job's first beat is taken only after the last beat has left
       the classifier and the valley compare. The die, error flag and beat
       index travel with each beat.
     - Bench runs workload and backpressure: back-to-back jobs with a table
       change and a die change between them, with and without the decoder
       stalled at the tail. Bench run tail_stall: the decoder holds job N's
       last beat for 1,000 cycles, job N+1's settings are written after job
       N's last read, and job N+1 starts during the stall.
     - Passes (commit 3c12c3c)
   * - R2
     - The reference word gave each of 8 bins 6 bits for a valley at 1/16
       step. A valley at +2.5 steps (code +40) wraps in a signed 6-bit field
       to -1.5 steps, so the tracked valley lands on the other side of the
       center.
     - High
     - Each tracked valley is an offset from the tracked center at 1/8 step,
       saturated to -4 to +3.875 steps. The rounding of the blend and the
       saturation are fixed in the specification, section Valley search.
     - Bench run valley: minima in interval 0 and in interval 5, and a bin
       driven past saturation.
     - Passes (commit af7a324)
   * - R3
     - An erased neighbor wordline puts all 32,768 cells in one bin. The
       other bins count no flips, every interval ties and the parabola is
       0/0, yet every bin was blended into the reference. A minimum in an
       end interval had only one neighbor for the parabola.
     - High
     - A bin is valid only when its flips reach ``MIN_FLIPS``. An invalid bin
       keeps its tracked valley, is left out of the center and is used by
       the formatter. Ties go to the lowest interval, end-interval minima
       are not refined and are flagged. With ties taken at the lowest
       interval an interior minimum always has a positive denominator, so
       the all-tie case ends at interval 0 and no zero-denominator path is
       built.
     - Bench run valley: all cells in one bin, ties, and the minimum at each
       end interval.
     - Passes (commit af7a324)
   * - R4
     - The core raises its acknowledge and a core reset arrives 0.3 ns
       later. A synchronous reset would clear the acknowledge and read data
       one cycle later, and the register side, if it caught the pulse, would
       complete the read with zeroed data. A register-port reset would clear
       the held address and data while the core still sees the request, and
       the core could serve a mix of old and cleared bits.
     - High
     - The handshake's holding registers change only under the protocol,
       never by their own domain's reset in mid-transfer. The core's
       acknowledge falls only when its synchronized request falls, and the
       register side loads address and data only when a request starts.
     - Bench runs reset_core, reset_reg and reset_both: each reset alone and
       together, at each phase of a register read and write, at the minimum
       length, from a random start, and with an access in the first cycle
       after the reset ends.
     - Passes (commit af7a324)
   * - R5
     - ``core_rst_n`` falls just after an edge while ``ingest_valid`` and
       ``ingest_ready`` are high. The ready flop stays high to the next edge,
       so the sender counts a beat that the reset then drops. Registers
       behind a closed clock gate also miss their synchronous reset.
     - Low
     - Every valid and ready output passes one AND gate with its domain's
       reset, so no transfer is taken once the logic is in reset. The reset
       opens every clock gate.
     - Bench run reset_core: the reset at each phase of an ingest beat and
       of an output beat. The four-state reset simulation, with the clock
       gates closed.
     - Passes (commit af7a324)
   * - R6
     - With the architecture's own area, the outline at 52% is 239.5 x 159.6
       um. A macro-free column of 23 um at the west end plus two rows of five
       facing pairs with 10 um channels needs 240.2 um before halos, and
       fewer bins after the first synthesis would shrink the outline further.
     - High
     - Both RAM rows start at the west core edge, and only the west end of
       the central band is free of macros. Channel widths and halos are set
       from the frozen outline.
     - The floorplan rules script, which compares the row width with the
       core. The placed run at the frozen outline.
     - Passes (floorplan rules in CI from commit 45e4d46, outline frozen at
       253.5 x 169.0 um)
   * - R7
     - A clock tree that leads the RAM clock pins by 45 ps at SS leads by
       only about 25 ps at FF. With BUFx2 as the only hold cell, each of the
       1,622 RAM inputs needs three or four buffers, and scan shift adds
       about 0.3 a flop, for 9 to 11% of cell area against the limit of 10%.
     - Medium
     - The HB delay cells are allowed for hold repair. The RAM clock lead is
       sized at FF so that a RAM input needs about one HB4, with skew across
       flops and RAM internal points within 80 ps at both corners. Clock
       buffers are LVT to meet the 350 ps insertion limit.
     - The hold-buffer area script and the clock arrival script, on every
       run from the clock tree on, at SS and FF.
     - Open. Hold buffers pass at 4.86% of cell area, but skew across flops
       and RAM internal points is 114 ps at SS and hold misses by 16 ps at
       FF (routed run of commit e17c724)
   * - R8
     - Two jobs on die 5 in a row. If job N+1 was sensed before job N's
       update reached the sequencer, the engine applies it against the new
       center and the tracked center overshoots the valley. The ingest port
       carries no field that says at which center a job was sensed.
     - Medium
     - The interface states the contract: at most one retry per die
       outstanding, and each job sensed at the center last sent for its die,
       or at 0 after a core reset.
     - Bench run workload: back-to-back jobs on one die, with the bench's
       sequencer applying each update before the next job.
     - Passes (commit af7a324)
   * - R9
     - With the valley at the sensed center, a cell reading 0000111 and one
       reading 1110000 both have three ones, so a position taken from the
       count of ones puts them in the same place. They flip in intervals 3
       and 2, on opposite sides of the valley, because flip directions
       alternate between read levels. One of them is always placed on the
       wrong side.
     - High
     - The formatter uses the lowest flip interval and takes the hard bit
       from the lowest or highest sense according to the side of the valley
       (specification, section Merge formatter).
     - Bench runs valley and workload, with cells that flip in both
       directions, checked against the model beat by beat.
     - Passes (commit af7a324)
   * - R10
     - Framing by count alone never realigns. After a sender resumes in the
       middle of a codeword, or after one lost or extra beat, every later
       job starts at the wrong beat and is errored.
     - High
     - ``ingest_last`` marks the codeword's final beat. After a plane-order
       error the following beats are dropped up to the next ``ingest_last``,
       where the job ends (specification, section Ingest framing and
       errors).
     - Bench run malformed: short and long codewords, a wrong plane and a
       resumed partial codeword, each followed by a good job. Bench run
       reset_core.
     - Passes (commit af7a324)
   * - R11
     - A reset that asserts asynchronously reaches the synchronous reset
       inputs and the port gates at any point in the cycle, on untimed
       paths. Part of the block can enter reset a cycle before the rest, and
       a port gate can cut a valid or ready signal just before a
       neighbour's capturing edge.
     - Medium
     - Each domain's reset is asserted and released synchronously through
       three flops, and the port gates are driven from that registered
       reset, so every reset path is timed (specification, section Resets).
     - Bench runs reset_core, reset_reg and reset_both, at the minimum
       reset length and from a random start. The placed run, which times the
       reset nets.
     - Passes (commit af7a324)
   * - R12
     - Firmware writes die 5's reference word after a retry on die 5 was
       sensed at the old center but before that job reaches the engine. The
       engine measures the job against the new center and moves the tracked
       center away from the valley.
     - Medium
     - No fix in the engine, which cannot see at which center a job was
       sensed. The interface states the firmware contract: a die's word is
       written only while the die has no retry outstanding, and the
       sequencer is given the same center.
     - Bench runs registers and valley: reference words written through
       the register port before a die's jobs, with the stimulus sensed at
       the written center. The failing case itself cannot be seen at the
       block's ports.
     - Passes (commit af7a324)
   * - R13
     - Gated and ungated clusters hung at the same depth differ by the
       gate's own delay, 49 ps at SS and 25 ps at FF for an LVT ICG.
       Formatter paths from gated to ungated flops, already 36 ps short,
       then launch 45 ps late, and the ungated bus stages sit about 22 ps
       off the port-register mean before any variation, against 47 ps. A
       RAM lead on top would use all 80 ps of skew before wire and OCV.
     - High
     - Every path passes one cell at the gate level, an ICGx5 for a gated
       group and a BUFx5 for an ungated cluster. The BUFx5's delay tables
       match the ICGx5's within 2 ps at SS and FF at equal load. The RAM lead
       of about 35 ps at SS was not built. The plane RAM pins hang
       on the taps, which gave no lead at the tree stage, so hold at the
       RAM inputs is left to the HB cells (specification, section Clock
       tree).
     - The clock report (``flow/clock_report.tcl``) and the own clock-report
       check, at SS and FF in both modes, with the arrival of every
       gate-level group and RAM internal point, at the tree stage and after
       global route. Sign-off's clocks group (port_skew).
     - Tree stage and global route met skew at both corners (runs
       cts-designed and grt-designed). Routed release 1.2 database (record
       Release 1.2, run release-1.2): sign-off's port_skew passes (38.3 ps); the
       own clock report passes at SS and FF in both modes: 71.8 ps at SS, 61.4 ps at FF with the RAM points (81.1 ps at SS in release 1.1). The
       RAM lead was not built (specification, section Clock tree).
       Passes
   * - R14
     - The insertion estimate took 25 ps for the root, 35 ps a trunk level
       and 25 ps a leaf level. With the first pass's measured 43 ps for a
       BUFx16f and about 40 ps a level with its wire, the path comes to 308
       ps, 323 ps with the derate, and one more level for the 60 ps slew bar
       reaches 365 ps. The BUFx2 driver that the limits give every port also
       puts 55 ps into every arrival that STA reports.
     - Medium
     - The trunk has three levels (center, six branches and the taps) of
       BUFx24 and BUFx16f, on M5 to M7 wires at twice the spacing (three
       times the minimum width on M6 and M7, the layer's own on M5).
       Insertion counts from the pin with the port's drive arc removed. The
       clock report takes the earliest arrival at the port net's loads off
       every figure and prints the figures with the driver too. The estimate
       is replaced by the tree-stage figures of run L8 (record Designed
       clock tree), 275 to 361 ps at SS.
     - The clock report and the own clock-report check at the tree stage
       and after global route, printing insertion with and without the
       port's driver.
     - Global route: 342 ps at SS from the pin (run grt-designed). Routed
       release 1.2 database: 336.9 ps at SS, within the 350 ps limit
       (record Release 1.2, run release-1.2; 339.0 ps in release 1.1)
   * - R15
     - The static drop at the reference RAM was 3.23% (20.3 mV against 18.9
       mV), and its grid was left as it was. It draws about 4.3 uW per um2
       against 2.6 for a plane RAM, and nothing fed it more strongly.
     - Medium
     - The reference RAM has its own macro grid. M5 straps at a 2.0 um
       pitch, four pairs across its 8.36 um width, tap every M4 supply
       stripe and join the M6 straps. No core M7 strap crosses the RAM, so
       M7 straps at a 4.0 um pitch over it join M6 to M8. The core grid's
       pins are on M8 and M9.
     - Sign-off's ir check at SS, with the memory team's power estimates.
     - Passes: 2.14% (13.5 mV) on the release database (record Release
       1.1)
   * - R16
     - The middle of the south edge (die x 130 um) lies over the sixth south
       RAM, which is flush with the core edge. The root buffer cannot stand
       at the pin, and the outside driver feeds about 45 um of wire, about
       15 ps on every sink.
     - Low
     - ``core_clk`` enters at the foot of the third south pin channel, at
       die x 111.8 um, and the root buffer stands at that channel's foot.
       ``core_rst_n`` stays at the middle of the edge.
     - The floorplan rules script (pin side and position). The clock
       report, in which the wire from the pin to the root is under 0.1 ps.
     - Floorplan rules pass (run
       place-second, flow of 35c9cf7)
   * - R17
     - Around the frozen core, the x margins of a 3:2 die add up to 121
       sites. An even split of 3.267 um is 60.5 sites, and the floorplan
       would round the core one site narrower than frozen.
     - Low
     - The core's origin is at x 3.240 um (60 sites), with 3.294 um on the
       east side. The die is 260.010 x 173.340 um (45,070 um2).
     - The floorplan rules script (die ratio within one site, core on the
       site and row grid, margins, frozen core size).
     - Floorplan rules pass (run
       place-second, flow of 35c9cf7)
   * - R18
     - The trunk split its loads by count alone, with no regard to delay.
       In the first lab tree (record Designed clock tree) two taps on one
       branch differed by 86 ps.
     - High
     - Each tap reaches at most 30 um, and six branches drive the taps. In
       the lab runs the flop skew at SS fell from 207 ps (L6) to 86 ps
       (L8). On the routed database, a clock ECO (``flow/route_clock.tcl``)
       moves the extreme groups by threshold changes of their tap,
       gate-level cell or leaf. On release 1.1 the branches still differed
       by about 25 ps at the taps' inputs (run lab-groups-1.1).
     - The clock report and the own clock-report check at the tree stage,
       after global route and on the routed database (skew limit 80 ps).
     - Passes on the routed release 1.2 database: 85.0 ps at SS after the
       mending round, 71.8 ps after the routed clock ECO (record Release
       1.2, own clock report at SS and FF in both modes). The trunk's
       inequality between branches is trimmed, not removed
   * - R19
     - A RAM's internal delay is fixed, while the gate and leaf delays that
       put its pin ahead of the flops shrink from about 75 ps at SS to 37
       ps at FF. A lead at SS becomes a lag at FF, and hold at the RAM
       inputs gets worse.
     - Medium
     - None in the tree. Hold at the RAM inputs is met by the HB delay
       cells.
     - Sign-off's slack check (hold at FF). The own hold-buffer check
       (limit 10% of cell area).
     - Open in the tree. On the release database hold is met at every
       endpoint at FF (+7.3 ps), the RAM inputs included. Hold cells take
       3.20% of the cell area (record Release 1.1)
   * - R20
     - A plane RAM clock pin (25 fF) counts as one load, like a 2 fF gate
       pin, when the taps are formed. A tap that takes RAM pins runs late,
       together with every flop below it.
     - Medium
     - None in the tree. On release 1.1 the taps that drive a plane RAM
       pin (25.6 to 31.2 fF) took 44 to 46 ps against 32 to 34 ps for the
       lightly loaded taps, and their groups were among the latest (run
       lab-groups-1.1). The routed clock ECO trims such groups.
     - The clock report, with the arrival of every gate-level group and RAM
       internal point.
     - Open in the tree. On the release 1.2 database the skew passes
       (71.8 ps at SS after the routed clock ECO, record Release 1.2); the
       taps' loads there were not analysed
   * - R21
     - Leaf sizing aims at the mean of all ``core_clk`` flops, and nothing
       holds the port registers near that mean.
     - Medium
     - None yet.
     - Sign-off's clocks group (port_skew).
     - Open
   * - R22
     - The scan simulation had no model of ICGx5, so the scan-shift check
       could not run on a netlist with the tree's gates.
     - Medium
     - A simulation model of ICGx5 was added.
     - The own scan-shift check through all 16 chains.
     - Fixed in the scripts (commit 8582f41)
   * - R23
     - Leaf sizing moves each leaf buffer one size a round against the
       global mean, so a leaf can overshoot and swing back.
     - Low
     - A cell that has moved one way never moves back, the gate-level
       cells are sized too, and sizing stops after four rounds (commit
       46e8b82). In run cts-balance the rounds resized 111, 105, 42 and 21
       gate-level cells and 220, 193, 365 and 406 leaves: nothing swings
       back, but the leaves have not settled by the fourth round.
     - The clock report, with the arrival of every gate-level group.
     - Fixed in the scripts (commit 46e8b82); tree-stage skew at SS 70.4
       ps against 72.6 ps before (run cts-balance)
   * - R24
     - The cells that the tree and the repair after it add had no supply
       connection.
     - High
     - The supplies are connected after the tree and again after repair.
     - Sign-off's grid and lvs checks.
     - Fixed in the scripts (commit 8582f41)
   * - R25
     - One read flag drives the capture gates of both halves of a plane, so
       it can only be moved into one of the two channels, and the other
       gate's enable crosses the band.
     - Low
     - None yet.
     - Sign-off's slack check (setup and gating on the capture enables).
     - Open
   * - R26
     - The clones spread each gate's enable across the die, and the enable
       nets were not repaired until global route.
     - Medium
     - The flow runs design repair on the placed tree, before hold and
       setup repair.
     - Sign-off's electrical and slack checks.
     - Fixed in the scripts (commit 8582f41)
   * - R27
     - A group's original clock gate goes to the first part of the group,
       not to the part nearest its enable driver.
     - Low
     - None yet.
     - Sign-off's slack check (gating).
     - Open
   * - R28
     - A small part that is merged into its nearest neighbor can leave a
       gate-level cell with more than five leaf buffers.
     - Low
     - No change to the merging. The gate-level cell is now sized by its
       flops' arrival at the tree stage (commit 46e8b82), so a heavily
       loaded one takes a stronger cell, and the routed clock ECO trims any
       group still at an extreme.
     - The clock report, with the arrival of every gate-level group.
       Sign-off's electrical check.
     - Open for the leaf count; the skew that it fed passes on the release
       1.2 database (71.8 ps at SS, record Release 1.2)
   * - R29
     - The tree stage estimated clock wires with a different model from the
       preparation for global route, so the tree was sized and repaired
       against wires that it did not get.
     - Medium
     - Both estimate clock wires with M6's resistance and capacitance.
     - The clock report at the tree stage and after global route.
     - Fixed in the scripts (commit 8582f41)
   * - R30
     - The constraints were read with the tree before leaf sizing, so the
       mean clock arrival that the port budgets count from moved after
       they were read.
     - Medium
     - The constraints are read again after leaf sizing.
     - Sign-off's clocks group (port_skew).
     - Fixed in the scripts (commit 8582f41)
   * - R31
     - The trunk's non-default rule doubles the minimum spacing (64 nm on M6
       and M7) while its wires there are three times the minimum width, and
       the kit's spacing table asks 72 nm beside such a wire. The detailed
       router holds neighbours to the rule, and it does not count the V1
       cuts drawn inside a clock gate's CLK pin.
     - Medium
     - A routed wire ECO after the threshold swaps, in two passes, lists
       every such site on the whole block (wire segments, via pads and the
       router's patches) and routes those nets again with blockages over
       the offending tracks and cuts. The detailed route stage still builds
       the trunk with the doubled spacing.
     - Sign-off's routing and drc checks; the stage's own lists, which must
       be empty after each pass.
     - The first pass removed the rebuild's five items; one new M6 item is
       open on its database, and the second pass routed it again with no
       site left by its own lists (record Release 1.2); sign-off has not
       run on the second pass's database

The review also checked the following and found them to hold: the port widths
(144, 400, 42, 33 and 24 bits), the 16-bit counters with all 32,768 cells
flipping in one interval, single-port RAM use in every phase, the 64-cycle
clear for 64 dies, power-up RAM contents never being read in a well-formed
job, pin counts against the edge tracks, routing at the output funnel and at
the bus crossing, all port budgets from the mean clock arrival, the RAM read
with about 600 ps left, the job length, and the offset latency of about 13 to
15 cycles against the limit of 16.
