Third pass at four bins: routing and the routed ECO
===================================================

The third pass keeps the second pass's synthesis, floorplan, placement,
clock tree and global route (stage keys unchanged) and redoes the detailed
route, the routed ECO and everything after them. It answers the second
pass's sign-off run (record Second whole sign-off run), whose misses were:

- 393 signal nets open after the routed setup ECO (routing, LVS and
  parasitics checks);
- hold -21.9 ps at FF on 48 endpoints of the program-data bus's first
  stage;
- 12 width markers (M6.W.3, M7.W.3) on the trunk's double-width wires;
- 273 data pins over the slew limit at SS, worst 445 ps on placement wire
  buffers after the capture flops;
- clock slew 69.1 ps at TT on 7 reg_clk pins of the register port;
- in the hand-off trial, clock-to-output of the Liberty model up to 68 ps
  early on outputs whose buffer stands far from its pin.

Cause of the opens
------------------

The setup ECO of the second pass swapped threshold voltages with the global
router listening (a swap without it crashes the router's callback), and then
ended the router's incremental mode. That routed the nets of each swapped
cell again and dropped their detailed wires, and nothing routed them after.
A count of signal nets with two or more pins and no wires, on the databases
of that run::

   5_3_fillcell: 0 signal nets without wire
   5_route: 382 signal nets without wire: _000316_ _000457_ _001044_ ...

The same count also explains the hold miss: ``hold13686/A`` on
``program_in[162]`` had lost its wire, and so its delay. On the filled
database before the ECO, with its extracted parasitics, hold at FF was
-9.7 ps (``u_ram_p1_h0`` ``ce_in``, then the program-data bus at -6.8 ps),
setup at SS -151.5 ps, and 277 pins were over the slew limit.

Detailed route with the trunk at three widths on M6 and M7
----------------------------------------------------------

The sign-off deck's M6.W.3 and M7.W.3 rules forbid a width that is an even
multiple of the minimum: the trunk rule's double width (64 nm) broke them at
the end edges of six short trunk pieces. ``flow/detail_route_prepare.tcl``
now sets the trunk rule to three times the minimum width (96 nm) on M6 and
M7, an odd multiple, keeps M5 at its own width (second pass) and the doubled
spacing on all three. Only the detailed route and the stages after it ran
again (route key e565251462e4c878), at 14 threads::

   detail_route_prepare: clock_trunk width on M6 set to 96 nm
   detail_route_prepare: clock_trunk width on M7 set to 96 nm
   [INFO DRT-0199]   Number of violations = 20802.
   [INFO DRT-0199]   Number of violations = 2878.
   [INFO DRT-0199]   Number of violations = 1843.
   [INFO DRT-0199]   Number of violations = 47.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:00:09 ... Peak memory: 29417312KB.

Seven passes, no violation left, 624,000 um of wire.

Routed ECO, first form: new routes for the changed nets only (stopped)
----------------------------------------------------------------------

``flow/route_eco.tcl`` was rewritten as one round of repair on the
extracted parasitics of the routed block, in the order of the kit notes'
ECO round: read the filled database, extract it in a session of its own,
estimate from placement and then read the SPEF (so that a net that repair
changes is estimated from placement), remove the fillers, make the changes,
legalize them with every other cell locked, drop the wires of every net
whose pins changed or moved, end the global router's incremental mode, run
the detailed router, put the fillers back. Threshold swaps for setup are
left to a second session (below), since they keep every wire. The changes
of this round:

- every output port's buffer that stood more than 10 um from its pin moved
  to the core's edge next to the pin (436 buffers), against the Liberty
  model's early clock-to-output;
- on the reg_clk leaf net ``clknet_4_5_0_reg_clk`` (eight sinks spread 65
  um from their BUFx12), the seven far sinks got a BUFx12 of their own;
- repair_design (69 nets over the slew limit: 75 buffers, 32 cells
  resized), repair_timing -setup (97 cells resized, 87 of them threshold
  swaps, 6 buffers, 8 pin swaps, 1 clone; SS setup estimated at +0.2 ps)
  and repair_timing -hold at the flow's 10 ps margin (325 delay cells; FF
  hold estimated at +10.0 ps).

Three starts of this form failed before it ran through, each on a tool
trap, all in lab runs on the second pass's filled database:

- a threshold swap with the global router loaded but not listening
  crashed in the router's callback (``grt::GlobalRouter::addDirtyNet``);
- with the router listening from the start, repair_design stopped with
  EST-0104 (inconsistent parasitics state), since the buffers had been
  moved between the estimate and the repair; the moves now come first;
- a net whose wires were dropped came out of the SPEF with no wire
  capacitance (the extractor writes nothing for it and the reader leaves
  it bare), so each such net is estimated again from placement once the
  SPEF is read (``est::estimate_parasitic_net``).

On the third pass's filled database, 1,732 nets were routed again. The
first detailed route stopped in its first pass on DRT-1231 (pin
``u_formatter.out_word[247]/SE`` without an access point, on a net that was
not changed); that net lost its wires and the router ran again. Its first
pass ended with 6,923 markers, and passes 1 to 64 all ended with 1,545::

   [INFO DRT-0199]   Number of violations = 6923.
   [INFO DRT-0199]   Number of violations = 1545.
   ...
   [INFO DRT-0195] Start 64th optimization iteration.
   [INFO DRT-0199]   Number of violations = 1545.

1,086 shorts (482 on M3, 203 on M5, 191 on M2), 310 end-of-line keep-out
markers, 67 spacing and 39 cut markers, spread over the die and densest at
the edges. 120 of them involve an output port's net, and nine are shorts
between an output net (``program_out[64]``, ``reg_rdata[5]`` and others) and
a plane RAM on M4. A lab run of the same form on the first pass
(966 nets, no buffer moved) had stalled the same way, at about 350 markers.
The router cannot clear markers against wires that it keeps, and the
moved output buffers, squeezed between the pin channels' capture flops and
the RAMs, made it worse. The run took an hour. Two changes followed:

- the output buffers stay where placement put them (the Liberty model's
  clock-to-output stands as a miss, see the hand-off below);
- after the changed nets' global routes, every wire is dropped and the
  whole block is routed again from the global routes, like the route stage.

Routed ECO, second form: new global routes for the changed nets, whole detailed route (failed)
------------------------------------------------------------------------------------------------

The same round, with every wire dropped after the changed nets' global
routes and the whole block routed again, reached 0 markers after seven
passes (21,123 to 2,961, 1,730, 42, 10, 10 and 0), but 100 nets were left
without wires::

   route_eco: 100 nets without wires estimated from placement
   Error: route_eco.tcl, 357 route_eco: nets are left unrouted

Each was a net that repair had made (``net16340`` after a repair buffer,
``net16390`` after ``hold16391`` and so on), with no global route: the
global router's incremental mode, started after repair, knew none of them.

Routed ECO, third form: whole global and detailed route (run eco-third)
----------------------------------------------------------------------

The round now drops every wire after legalization and runs the global-route
stage's pin access and global route (0 overflow, 732,349 um) and then the
detailed router with the route stage's settings, at 14 threads. Seven
passes, 0 markers (21,021 to 2,850, 1,875, 54, 6, 6 and 0), 625,250 um of
wire. The round's report (``5_4_eco.txt``), both sides from extracted
parasitics::

   item before after
   slow_setup_wns_ps -145.7 -78.2
   slow_setup_tns_ps -2967.0 -1185.2
   fast_hold_wns_ps -7.2 -9.4
   fast_hold_tns_ps -78.9 -9.4
   max_slew_violations 283 99
   hold_area_pct 2.78 3.15
   cells_added - 381
   cells_resized - 16
   vt_swaps - 67
   reg_clk_leaf_nets_split - 1
   nets_changed - 802
   drc_violations - 0

Before routing, on placement estimates for the changed nets, setup read
+0.2 ps and hold +10.0 ps with no endpoint left for a delay cell of its
own. The whole new route moved every net, so setup fell back to -78 ps and
one hold endpoint came out at -9.4 ps (``u_ram_p2_h1.read_data[13]`` SI, a
scan path). The slew count fell from 283 to 99 pins (all corners).

Threshold swaps after the round (``flow/route_swap.tcl``,
``flow/swap_apply.tcl``)::

   route_swap: 90 threshold swaps listed, 2 resized cells left out
   swap_apply: 90 cells swapped, every signal net keeps its wires
   slow setup wns 0.1 tns 0.0
   fast hold wns -9.4 tns -9.4

In a lab run on the route stage's database without the round, the same
swap pass listed 172 swaps and left setup at +0.2 ps and hold at -7.2 ps
(78.9 ps in all at FF).
