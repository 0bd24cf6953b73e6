============================
Amla-RRE integration notes
============================

Amla-RRE reaches chip integration as one flat hard block, ``amla_rre``, with
a die of 260.010 x 173.340 um. It holds twenty plane RAMs
(``fakeram_256x64``) in a north and a south row, one reference RAM
(``fakeregfile_64x64``) at the east end of the band between them, and about
55,000 standard cells. The ingest port enters on the west edge, the decoder
port leaves on the east edge, the program-data bus crosses from north to
south at the west end, and the register port, the offset port, the clocks
and the resets sit on the north and south edges. ``core_clk`` runs at
1.06 GHz (943 ps) and the register port's ``reg_clk`` at 200 MHz.

What the ports do, and what the neighbours must keep to, is given in the
Amla-RRE interface. The outline, the floorplan and the clock tree are
derived in the Amla-RRE specification, section Floorplan.


Delivered views
===============

``make handoff`` writes the views from the final routed database into
``build/handoff`` and then runs the checks below. ``make signoff`` runs it
after the sign-off command and the project's own checks. Every file name
begins with ``amla_rre``. Modes are ``func`` and ``shift``, and corners
``ss`` and ``ff``.

.. list-table::
   :header-rows: 1
   :widths: 30 48 22

   * - File
     - Contents
     - Written by
   * - ``amla_rre.gds``
     - Layout of the routed block. The kit has no layout for the reference
       RAM, so its cell is empty and is filled at chip assembly.
     - Copy of the flow's final GDS
   * - ``amla_rre.lef``
     - Abstract, with the pins, the supply pins and the obstructions
       described under Pins and layers
     - ``flow/handoff/layout.tcl``
   * - ``amla_rre_pins.csv``
     - Pin table, one row per pin shape
     - ``flow/handoff/layout.tcl``
   * - ``amla_rre_pin_order.cfg``
     - The pin order from which the flow placed the pins
     - Copy of ``flow/pin_order.cfg``
   * - ``amla_rre.v``
     - Netlist without supplies. Cells without signal pins (taps, fillers
       and decaps) are left out.
     - ``flow/handoff/layout.tcl``
   * - ``amla_rre_pg.v``
     - Netlist with supplies and every cell, for LVS
     - ``flow/handoff/layout.tcl``
   * - ``amla_rre.spef``
     - Parasitics of the routed block, with the net names of the netlists
     - ``flow/handoff/spef_names.py``
   * - ``amla_rre_ss.lib``, ``amla_rre_ff.lib``
     - Timing models of the ``func`` mode, libraries ``amla_rre_ss`` and
       ``amla_rre_ff``, cell ``amla_rre``
     - ``flow/handoff/timing_model.tcl``
   * - ``amla_rre_<mode>_<corner>.sdc``
     - Stand-alone constraints, four files
     - ``flow/handoff/timing.tcl``
   * - ``amla_rre_clock_<mode>_<corner>.csv``
     - Clock arrival tables, four files
     - ``flow/handoff/arrival_table.py``

The timing models are written with propagated clocks and the routed
parasitics, but without the outside drivers, the port loads, the port delays
and the on-chip-variation derates, because the chip's own constraints give
those. They cover the ``func`` mode only. Scan shift at chip level is timed
with the netlist, the SPEF and the ``shift`` constraints.

The stand-alone SDC files are the project's constraints as OpenSTA read them
on the routed block, written out by ``write_sdc`` with every object and
number spelled out (ps and fF). They source no helper. The port budgets in
them are written against one port register near the mean clock arrival
(``-reference_pin``), which can differ between corners, so there is one file
for each mode and corner.

The flat views need the kit's Liberty of the corner and the two RAM views
that the flow derives into ``build/flow/views``. Those RAM views are not
copied into ``build/handoff``.


Checks of the views
===================

``make handoff`` runs the three checks after the views are written, each
one even when one before it has failed. Its last line is ``handoff: PASS``
or ``handoff: FAIL`` with the failing checks. ``make handoff-check-demo``
gives each check a bad input and passes only when every check fails on it.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Check
     - Passes when
     - Bad input in the demo
   * - LEF
     - The abstract, read into a fresh session, has the same pins and pin
       shapes as the database's pin table, row by row. VDD and VSS have pins
       on M8 and on M9. Every routing layer below M8 is closed over the whole
       block, and no obstruction on M8 or M9 covers a pin.
     - The abstract without ``scan_en``
   * - Model
     - At each corner, every data port's setup and hold (inputs) and
       clock-to-output (outputs) from the model, timed in a top of its own,
       lie within 5 ps or 2% of the flat block's figure, whichever is
       larger. A port figure missing on either side fails.
     - The FF model against the SS block
   * - SDC
     - Each stand-alone SDC reads into OpenSTA with the netlist and SPEF
       without a single message, and gives the same worst setup and hold
       slack as the project's constraints on the routed database.
     - An SDC that names a port the block lacks

Both sides of the model check are timed without derates, and the outputs
carry the 10 fF load of the project's constraints. The reset inputs have
their hold check cut by the constraints, so they show as cut on both sides.

Accuracy of the timing models
-----------------------------

On the release 1.3 database (record Release 1.3) the model check passes at
both corners: every port figure is within the tolerance, the largest
difference being clock-to-output on ``program_out[1]``, the model 4.6 ps
early at SS (flat 492.5 ps, 2% = 9.9 ps) and 5.2 ps early at FF (flat
297.9 ps, 2% = 6.0 ps). Setup and hold at the inputs agree within 0.5 ps.
On release 1.2 the largest was ``program_out[0]``, 5.8 ps early at SS and
5.6 ps at FF, and on release 1.1 ``program_out[11]``, 5.2 ps early at SS and
5.9 ps at FF.

The model leaves out the wire between an output's last cell and its pin.
The routed ECO therefore puts each output port's buffer next to its pin, so
that wire is short and the longer wire lies ahead of the buffer, inside the
model. In release 1.0 the buffers stood beside their registers (up to 147
um from the pin) and the model was up to 13.4 ps (SS) and 18.8 ps (FF)
early on ``reg_rdata``, ``program_out`` and ``offset_center``. The check
lists every port in ``build/handoff_work/model_check_ss.csv`` and
``model_check_ff.csv``.


Pins and layers
===============

The block has 1,226 signal pins and the two supplies. North and south pins
are on M5, east and west pins on M4, each 0.024 um wide and 0.192 um deep,
on free tracks clear of the supply straps (``flow/pins.tcl``). Bus bits are
placed in index order, and on the east and west edges lane 0 is at the north
end, beside the half-0 RAMs.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 32 8

   * - Edge
     - Layer
     - Ports
     - Span along the edge
     - Pins
   * - North
     - M5
     - ``reg_clk``, ``reg_rst_n``, register port, ``program_in``
     - 2 to 70 um from the west end
     - 349
   * - South
     - M5
     - ``program_out``
     - 2 to 70 um from the west end
     - 272
   * - South
     - M5
     - ``core_clk``
     - 111.8 um from the west end
     - 1
   * - South
     - M5
     - ``core_rst_n``
     - 52% of the edge from the west end
     - 1
   * - South
     - M5
     - Offset port
     - 24 to 2 um from the east end
     - 24
   * - West
     - M4
     - ``scan_en``, ``scan_in``
     - 46 to 52 um from the north end
     - 17
   * - West
     - M4
     - Ingest port, ``ingest_ready``
     - 52 um from the north end to 52 um from the south end
     - 145
   * - East
     - M4
     - Decoder port, ``decoder_ready``
     - 4 um from the north end to 12 um from the south end
     - 401
   * - East
     - M4
     - ``scan_out``
     - 10 to 2 um from the south end
     - 16

The pin table has one row per pin shape, with the columns ``pin``,
``direction``, ``use`` (signal, clock, power or ground), ``side`` (N, E, S,
W, or area for a supply strap inside the die), ``layer``, ``x_um`` and
``y_um`` (the shape's center), ``width_um`` and ``height_um``. Rows run
north, east, south, west and then area, and along each edge by position,
from the west end of the north and south edges and from the north end of the
east and west edges.

VDD and VSS have their pins on the core grid's M8 and M9 straps. On both
layers the straps come in VDD and VSS pairs, 1.6 um wide with 0.8 um between
them, every 21.6 um (``flow/pdn.tcl``). M8 runs east to west and M9 north to
south. The chip's grid joins the block at these pins.

The block routes its signals on M2 to M7 and leaves M1 to the cells. The
abstract closes M1 to M7 over the whole block, so the chip must not route
over it on those layers. M8 and M9 are open to the chip. There the block
holds only its own supply straps, which are pins or, for the few shapes that
are not part of a pin, obstructions. The chip can route between the straps,
which leaves about 17.6 um of every 21.6 um free on each layer.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 18 20

   * - Clock
     - Pin
     - Period, ``func``
     - Period, ``shift``
     - Drives
   * - ``core_clk``
     - South edge, foot of the third pin channel, about 111.8 um from the
       west end
     - 943 ps
     - 10 ns
     - Everything except the register port
   * - ``reg_clk``
     - North edge, west end
     - 5.0 ns
     - 10 ns
     - The register port's own registers

The two clocks are asynchronous. Inside the block every path between them
belongs to the register port's handshake, which has its own synchronizers,
and is bounded at one core period with its hold check cut. The stand-alone
SDCs carry these bounds. The middle of the south edge lies over a RAM, so
``core_clk`` enters at the foot of the channel nearest it, where the root
buffer of the tree stands within 2 um of the pin.

Every figure assumes that each input, the clocks included, is driven by a
``BUFx2_ASAP7_75t_R`` with 10 fF on the port, and that each output drives
10 fF (``constraints/func.sdc``, section Drivers and loads). The chip's
driver on ``core_clk`` must give a slew at the pin no worse than that
buffer's.

Insertion counts from the clock pin without the outside driver's own delay.
The wire from the pin counts. OpenSTA puts the driver's delay on the port's
wire, so the project's clock report takes the earliest arrival at the port
net's loads off every figure, and the arrival tables take off the arrival at
the port itself. The root buffer stands within 2 um of the pin, so the two
differ by under 0.1 ps. A RAM counts at its internal clock point, which is
its clock pin plus the memory team's internal delay (45 ps for a plane RAM,
30 ps for the reference RAM). The specification's limits are 350 ps of
insertion and 80 ps of skew across flops and RAM internal clock points, at SS
in every mode.

Clock arrival tables
--------------------

There is one table for each mode and corner. Its first line states the
insertion definition, and every row gives a group of sinks with its number
of sinks and the earliest, latest and mean insertion in ps. The figures are
late arrivals with the derates of the constraints and the routed parasitics.
The chip's clock tree balances its own flops against the port register
groups, since the port budgets count from them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Kind
     - Group
   * - all
     - Every sink of one clock
   * - RAM internal clock point
     - One row per clock pin of each RAM, at its internal point
   * - port register group
     - The registers of one port group (``ingest``, ``decoder``,
       ``offset``, ``program_bus_first``, ``program_bus_second``,
       ``register_port``)
   * - clock gate group
     - The flops behind one clock gate
   * - other flops
     - Flops behind no clock gate that register no port

A flop that is both gated and a port register appears in both groups. In
``shift`` the tables hold ``scan_en`` at the scan flops' SE pins rather than
at the port, because OpenSTA passes no clock through a kit clock gate whose
test enable is held high. The tree is the same in both modes.

On the release database (release 1.3, record Release 1.3, flow's final
report, routed parasitics, late arrivals with the constraints' derates) the
clock figures are as follows. The arrival tables of the hand-off give every
group.

.. list-table::
   :header-rows: 1
   :widths: 14 10 40 36

   * - Clock
     - Corner
     - Insertion at the flops (ps)
     - Skew (ps)
   * - ``core_clk``
     - SS
     - 270.9 to 326.1, mean 299.1
     - 55.2 over flops and RAM internal points (limit 80)
   * - ``core_clk``
     - FF
     - 148.0 to 182.5, mean 165.3
     - 34.4 over flops, 50.5 with the RAM internal points
   * - ``reg_clk``
     - SS
     - 120.3 to 134.7, mean 125.4
     - 14.4
   * - ``reg_clk``
     - FF
     - 57.3 to 69.2, mean 61.7
     - 11.8

The routed clock ECO made no threshold change in release 1.3, since the
skew was already under its target.

The routed ECO gives ``reg_clk`` sinks that see too much slew a leaf
buffer of their own. In release 1.3 no leaf net needed one.


Port timing
===========

The budget of each port group is the delay outside the block, given in the
Amla-RRE interface, section Ports, and derived in the Amla-RRE specification,
section Budgets. It counts from the clock edge at the mean arrival of the
port registers, not from the clock pin. A handshake signal that runs against
its group takes its group's budget. For example, the ingest inputs have
425 ps outside the block. If the chip's clock reaches the flash channel's
sending flop 30 ps after the mean arrival at the block's ingest registers,
the channel has 395 ps from its own clock to the pins.

The scan ports have no budget of their own in ``func``. There ``scan_in``
takes the ingest budget and ``scan_out`` the decoder budget. In ``shift``
each has 2.0 ns of the 10 ns period.

Program-data bus
----------------

``program_in`` enters on the north edge and ``program_out`` leaves on the
south edge, both in the west 70 um. The bus passes two flops on ``core_clk``
with nothing between them, has no reset and passes data in every cycle,
during a core reset too. Inside the block it has 400 ps from the pins into
the first stage and 515 ps from the second stage to the pins. Its owner
budgets the two cycles of latency. In ``shift`` the bus flops are part of the
scan chains like any other.


Resets
======

``core_rst_n`` and ``reg_rst_n`` are active low and may be asserted and
released at any time and in any order, asynchronously to the clocks. Both
clocks must run while either reset is asserted. ``core_rst_n`` must stay low
for at least 4 ``core_clk`` cycles and ``reg_rst_n`` for at least 8
``reg_clk`` cycles. After release each takes three edges of its own clock
through its synchronizer, and the core reset is followed by the 64-cycle
reference clear before ``ingest_ready`` rises. The Amla-RRE interface,
section Integration notes, gives the details.

Each reset pin drives only the first flop of its synchronizer. The
constraints bound that path at one core period from the pin and cut its
hold check, so the chip's reset tree needs no balancing against the block's
clocks.


Scan
====

The block has 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``.
Chains 0 to 14 shift on ``core_clk`` and chain 15 on ``reg_clk`` with the
register port's flops, so no chain mixes clocks. The chains hold 117 to 509
flops each. In ``shift``, ``scan_en`` is held at 1 and both clocks run at
100 MHz. The reset synchronizer flops are outside the chains.

Every stage inverts, because the kit's scan flop (SDFH) has only a QN
output. A value shifted along a chain is inverted at every flop, so the test
patterns must take each flop's position in its chain into account. The flow
lists each chain's flops in order from ``scan_in`` in ``scan_chains.txt``
beside the routed database. That listing is not part of the hand-off.


Supplies
========

The block has one supply pair, VDD and VSS, with pins on M8 and M9. The
static drop must stay within 3% per rail at SS (18.9 mV at 0.63 V), and
``amla_rre`` is one flat level, so the whole limit belongs to it. The drop
is counted from the block's own supply pins, so any drop in the chip's grid
up to those pins comes on top. The share that the block uses on the release
database is given in the README, section Status.

The sign-off IR check takes the power of the testbench's sustained workload
at SS. For each RAM it counts the power in the RAM's Liberty view plus the
memory team's estimate of 1.8 mW for a plane RAM and 1.0 mW for the
reference RAM.


Estimates and open items
========================

Both RAMs have only a typical view. The RAM views that the flow uses are the
kit's ``fakeram_256x64`` and ``fakeregfile_64x64`` views with the memory
team's internal clock delay added to clock-to-output and hold and taken from
setup. The kit's view of ``fakeregfile_64x64`` has the wrong ports, so the
project writes that one from the LEF's pins. The same views serve SS and FF,
with a 10% derate in the constraints. Every figure that rests on them is an
estimate. That covers the RAM read and write paths, the RAM internal clock
points in the arrival tables and the model arcs through the RAMs. The power
and IR figures use the memory team's power estimate and are estimates too.

Release 1.3 (record Release 1.3) is signed off by the sign-off command
(SIGNOFF PASS in the whole sign-off run and in the release run), with
nothing pending. It is laid out anew for two RTL mends of ``ingest_ready``,
and its pins, outline and RAM placement are those of release 1.1; every
view is written again from its database. Release 1.1, signed off before it,
had the own clock report's skew at SS open (81.1 ps against 80 ps); release
1.3 meets it (55.2 ps at SS). The targets table in the README, section
Status, gives the measured figure against every limit.
