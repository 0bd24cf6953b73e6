Release 1.1
===========

Release 1.1 is commit 14711ea (flow of 99164f3, pending list of 14711ea),
built and judged from a clean clone of ``main`` with ``build/`` linked to
the project's cache folder, so every flow stage was taken from the cache by
its content key (the fourth pass's stages, record Fourth pass at four
bins) and none ran again. Two runs went side by side in that clone:

- ``make signoff``: the whole sign-off run with ``--record``, then
  ``make own-checks``, the floorplan rules on the placed database, then
  ``make handoff``;
- ``signoff run signoff/amla_rre.toml --release --out build/signoff/release``.

Verdicts
--------

``make signoff``, sign-off run::

   SIGNOFF PASS amla_rre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run (2,345 s wall, beside the other)::

   SIGNOFF PASS amla_rre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the sign-off command passes: slack (36 of 36 items, setup
and hold at SS, TT and FF in both modes), clocks (16 of 16, clock-pin slew
and port register skew), electrical (13 of 13), DRC, LVS, routing,
parasitics, IR, power, function, structure, equivalence and the rest. The
not-applicable ones: no frozen block, no antenna rules in the kit, no
rebuilt view, no hardened macro level, no fault list; the record step
wrote 15 figures to ``runs/signoff.csv``.

A first pair of runs on commit 99164f3 (the same databases) ended with
SIGNOFF FAIL on slack, clocks and electrical, each only because a pending
row no longer matched a failing item::

   fail pending/hold/*: nothing fails under the pending row amla_rre:slack:hold/*: remove the row
   fail pending/slew/*: nothing fails under the pending row amla_rre:electrical:slew/*: remove the row
   fail pending/slew/*: nothing fails under the pending row amla_rre:clocks:slew/*: remove the row

Those rows were removed (commit 14711ea) and both runs were made again.

Own checks and hand-off (same clone)
------------------------------------

``make own-checks``::

   scan-sim: PASS 16 chains shift 256 bits each
   reset-sim: PASS
   hold-buffers: PASS 3.20% of standard-cell area, limit under 10%
   slvt-share: PASS 7.38% of cells in SLVT, limit 35%
   utilization: PASS 52.55% of a 253.5 x 169.0 um core, target 52%
   clock-report: FAIL SS func core_clk: insertion 339.0 ps (limit 350), skew 81.1 ps (limit 80) over 7631 flops and 22 RAM internal points
   clock-report: FAIL SS shift core_clk: insertion 339.0 ps (limit 350), skew 81.1 ps (limit 80) over 7631 flops and 22 RAM internal points

The floorplan rules on the placed database: ``check_floorplan: all rules
met``. ``make handoff`` (its views were built by the first clone's run of
the same databases, so this run found them current and ran the checks)::

   lef-check: PASS 1228 pins (1266 shapes) as in the database, closed on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
   model-check: PASS ss model: 1698 port figures within 5 ps or 2%
   model-check: PASS ff model: 1698 port figures within 5 ps or 2%
   sdc-check: PASS amla_rre_func_ss.sdc: read cleanly, worst setup 0.05 ps (project SDC 0.05), hold 22.19 ps (project SDC 22.19)
   sdc-check: PASS amla_rre_func_ff.sdc: read cleanly, worst setup 132.79 ps (project SDC 132.79), hold 10.00 ps (project SDC 10.00)
   sdc-check: PASS amla_rre_shift_ss.sdc: read cleanly, worst setup 396.55 ps (project SDC 396.55), hold 22.19 ps (project SDC 22.19)
   sdc-check: PASS amla_rre_shift_ff.sdc: read cleanly, worst setup 629.21 ps (project SDC 629.21), hold 8.46 ps (project SDC 8.46)
   handoff: PASS views in build/handoff

``make signoff`` exited with status 2 (2,960 s wall), from the own clock
report alone. The model check's largest difference is clock-to-output on
``program_out[11]``: the model 5.2 ps early at SS (flat 544.1 ps) and 5.9
ps early at FF (flat 323.0 ps), within 2% of each; 2 of the 1,700 figures
are the reset inputs' hold checks, which the constraints cut on both
sides.

Figures of the sign-off run
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup, SS / TT / FF
     - +0.3 ps / - / -
     - +0.06 ps / +103.0 ps / +151.4 ps
   * - Hold, FF / TT / SS
     - -9.4 ps, 2 endpoints
     - +7.3 ps / +16.2 ps / +22.2 ps
   * - Data pins over the slew limit
     - 99 at SS, worst 456 ps
     - none
   * - Clock-pin slew, TT
     - 75.3 ps (6 reg_clk pins over 60 ps)
     - 46.3 ps
   * - Clock skew (sign-off's figure)
     - -
     - 73.1 ps
   * - Port register skew
     - 35.7 ps
     - 38.1 ps
   * - Clock skew, own clock report, SS
     - 90.2 ps (insertion 349.9 ps)
     - 81.1 ps (insertion 339.0 ps)
   * - IR drop, VDD at SS
     - 2.13% (13.4 mV)
     - 2.14% (13.5 mV)
   * - DRC markers, open nets
     - 0, 0
     - 0, 0
   * - Placed cells / utilization
     - 63,614 / 54.0%
     - 63,767 / 54.1%
   * - Wire length
     - 625,250 um
     - 635,694 um
   * - Power, workload
     - 117.1 mW
     - 117.3 mW

The README's picture ``final_release_1_1.png`` is the flow's final-report
image of this database (``final_all``), scaled with ImageMagick's
``convert -resize 640x440 -colors 64``.
