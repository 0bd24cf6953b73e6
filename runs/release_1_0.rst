Release 1.0
===========

Release 1.0 is commit bfb0050 (flow of 31a05fd, pending list of bfb0050),
built and judged from a clean clone of ``main`` with ``build/`` linked to
the project's cache folder, so every flow stage was taken from the cache by
its content key and none ran again. Two runs went side by side in that
clone:

- ``make signoff``: the whole sign-off run with ``--record``, then
  ``make own-checks``, then ``make handoff``;
- ``signoff run signoff/amla_rre.toml --release --out build/signoff/release``.

Verdicts
--------

``make signoff``, sign-off run::

   SIGNOFF OPEN amla_rre (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Release run (1,995 s wall, beside the other)::

   SIGNOFF FAIL amla_rre (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every failing item of the release run is a row of ``signoff/pending``; the
release bars allow no open item. The block is not signed off.

Open items, as the runs gave them::

   OPEN  slack  hold/func/FF: -0.009356 ns (at least 0), u_plane_array.u_ram_p1_h1.read_data[27]$_DFF_P_/QN to u_plane_array.u_ram_p2_h1.read_data[13]$_DFF_P_/SI; 2 of 17189 endpoints miss
   OPEN  clocks slew/func/TT: 75.327 ps (at most 60), u_register_port.wdata_port[15]$_DFF_P_/CLK; 6 of 7753 pins over
   OPEN  electrical slew/func/SS: 99 pins over; worst wire12225/A 0.4561 ns (at most 0.32)

The same items fail in ``shift``; electrical also has 8 pins over at TT and
3 at FF.

Own checks (``make own-checks``, same clone)::

   scan-sim: PASS 16 chains shift 256 bits each
   reset-sim: PASS
   hold-buffers: PASS 3.15% of standard-cell area, limit under 10%
   slvt-share: PASS 7.32% of cells in SLVT, limit 35%
   utilization: PASS 52.55% of a 253.5 x 169.0 um core, target 52%
   clock-report: FAIL SS func core_clk: insertion 349.9 ps (limit 350), skew 90.2 ps (limit 80) over 7631 flops and 22 RAM internal points

Figures of the sign-off run
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Second pass (record Second whole sign-off run)
     - Release 1.0
   * - Open signal nets
     - 393
     - 0 (routing, LVS, parasitics pass)
   * - DRC markers
     - 12 (M6.W.3, M7.W.3)
     - 0
   * - Setup, SS
     - +0.5 ps
     - +0.3 ps
   * - Hold, FF
     - -21.9 ps, 48 endpoints
     - -9.4 ps, 2 endpoints
   * - Data pins over the slew limit, SS
     - 273, worst 445 ps
     - 99, worst 456 ps
   * - reg_clk pins over 60 ps, TT
     - 7, worst 69.1 ps
     - 6, worst 75.3 ps
   * - Clock skew, own clock report, SS
     - 80.3 ps
     - 90.2 ps (insertion 349.9 ps)
   * - Port register skew
     - pass
     - pass (35.7 ps)
   * - IR drop, VDD
     - 2.13%
     - 2.13% (13.4 mV)
   * - Placed cells / utilization
     - 63,234 / 53.9%
     - 63,614 / 54.0%
   * - Power, workload
     - 117.0 mW
     - 117.1 mW

Hand-off (``make handoff`` in the same clone)
---------------------------------------------

Every view was written into ``build/handoff``. The checks::

   lef-check: PASS 1228 pins (1266 shapes) as in the database, closed on LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP
   model-check: FAIL ss model: 15 of 1700 port figures outside 5 ps or 2% or untimed
   model-check: FAIL ff model: 87 of 1700 port figures outside 5 ps or 2% or untimed
   sdc-check: PASS amla_rre_func_ss.sdc: read cleanly, worst setup 0.32 ps (project SDC 0.32), hold 9.15 ps (project SDC 9.15)
   sdc-check: PASS amla_rre_func_ff.sdc: read cleanly, worst setup 156.46 ps (project SDC 156.46), hold -9.36 ps (project SDC -9.36)
   sdc-check: PASS amla_rre_shift_ss.sdc: read cleanly, worst setup 394.00 ps (project SDC 394.00), hold 13.09 ps (project SDC 13.09)
   sdc-check: PASS amla_rre_shift_ff.sdc: read cleanly, worst setup 626.53 ps (project SDC 626.53), hold 0.77 ps (project SDC 0.77)
   handoff: FAIL handoff-model-check

``make signoff`` therefore exited with status 2 (sign-off OPEN, own clock
report and model check failing). The model's misses are all clock-to-output
(SS: ``reg_rdata`` 12 bits up to 13.4 ps, ``program_out`` 3; FF:
``reg_rdata`` 32, ``program_out`` 46, ``offset_center`` 9, up to 18.8 ps);
setup and hold at the inputs match. On the first pass's database the misses
were 46 ports at SS (68 ps) and 62 at FF (44 ps).

The README's picture ``final_release_1_0.png`` is the flow's final-report
image of this database (``final_all``), scaled with ImageMagick's
``convert -resize 640x -colors 64``.
