Placement with scan chains and a clock tree on the fixed RTL
============================================================

Run 8 took the RTL of commit 7cf7c61 (reset copies for every unit, the
combiner's ten slots, the rx-reset fix) through the whole flow up to the
hold repair of the clock tree stage, with the chains stitched and the
clock controllers placed in the global placement hook.

Synthesis and global placement
------------------------------

Synthesis gave 128,382 cells with ABC's buffers and 45,005 flops, in
8 minutes. The global placement hook printed:

::

   u_occ_rx: 13 cells beside rx_clk, 10 made SLVT
   u_occ_core: 13 cells beside core_clk, 10 made SLVT
   u_cfg_clock_ctrl: 4 cells beside cfg_clk, 3 made SLVT
   scan stitch: 45005 flops in 16 chains of 2812 to 2813, 2 lockup latches, 7.0 s

The floorplan and scan check passed all 12 rules on the placed database,
utilization 47.2% (cells 24,955 um2, macros 9,502 um2). The early sign-off
run on it first failed its sdc check in capture mode, on the reset inputs
and the last scan output, which had port delays of 0 and no budget of
their own. With 200 ps budgets in the SDC and the sign-off configuration
it passed: placement, exceptions, constrained (26 items) and sdc
(32 items).

Placement
---------

``make timing`` on ``3_place.odb``, SS, ideal clocks, placement wires:

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk WNS (ps)
     - core_clk TNS (ns)
     - rx_clk WNS (ps)
     - cfg_clk WNS (ps)
   * - func
     - -913.6
     - -2,050
     - +443.1
     - +286.1
   * - capture
     - -913.6
     - -2,022
     - +443.1
     - +838.7
   * - shift
     - met
     - 0
     - +549.9
     - +838.7

Failing core endpoints by unit: line_buffer 3,272, realigner 2,198,
wr_combiner 909, cpl_tracker 488, rx_fifo 23, policy 11, top 7. The reset
copies took the reset out of the worst paths (the output wr_req_valid is
at -1.2 ps). The worst path is a shift select of the realigner's funnel
that placement repair drives through 43 load-slew buffers in a row:

::

   u_realigner.s1_shift[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     79.6
   wire6225/Y ... wire6138/Y (43 buffers, 8 to 11 loads each)  1336.2
   _157862_/Y (NAND2x1_ASAP7_75t_L)                            1738.2
   u_realigner.pay_main_last[5]$_DFF_P_/D                      1796.1
   slack (VIOLATED)                                            -913.6

At synthesis with ideal wires the same RTL is within 72 ps, so at this
size the placed figure is set by the fan-out of a few select and control
registers, not by logic depth. A scratch run that set a fan-out limit of 24
before placement repair inserted 6,373 buffers instead of 9,074 but gave
-1,541 ps, so it was dropped. The placement-stage target of the
specification (-47 ps) is not met.

Clock tree
----------

The hook hung each SRAM clock pin on its nearest leaf (12 to 28 um of
wire) and added 25 delay buffers at the cfg_clk root:

::

   cfg_clk tree: 25 delay buffers, mean latency 534.6 ps against core_clk 519.8 ps
   [INFO RSZ-0046] Found 53174 endpoints with hold violations.

The chains add about 45,000 scan-input hold checks. Hold repair ran for
5,460 iterations and 7,938 buffers (1.5% of the area) and left the worst
at -235.9 ps on the write data of an rx FIFO slice, so we stopped it.

The clock-tree check (``checks/clock``) on the database saved before hold
repair, with parasitics estimated from placement, read in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - rx insertion
     - core insertion
     - rx skew
     - core and cfg skew
   * - func, SS
     - 628.2
     - 694.1
     - 280.3
     - 234.1
   * - capture, SS
     - 675.0
     - 776.8
     - 280.3
     - 234.1
   * - func, FF
     - 421.7
     - 445.5
     - 202.1
     - 151.0

Both exceed the specification's 350 ps and 80 ps. The rx tree's own skew
also explains the macro hold miss that repair could not close. The cells
check on the same database read 14.05% SLVT cells and 51.29% utilization.

Open
----

- Placed core_clk setup: -913.6 ps against -47 ps.
- The tree: insertion and skew over their limits in both fast domains; the
  builder leaves the gated and free branches 200 to 280 ps apart.
- Hold repair was not run to its end; routing was not started.
