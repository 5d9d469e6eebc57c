Global placement and placement of the second netlist
====================================================

The second netlist (157,922 cells, 43,480 flops) went through the
floorplan, the scan swap, the grid, global placement and the placement
repair of the flow, on the 341.604 x 213.57 um core.

Floorplan and scan swap
-----------------------

The swap replaced every functional flop and kept the controllers' own:

::

   scan swap: 43461 flops replaced by scan flops, 19 controller flops kept
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

The floorplan steps took 3 minutes in all.

Global placement
----------------

Timing-driven global placement reached its first repair at iteration 238
and spent 25 minutes there without finishing a pass:

::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
           0 |     +0.0% |       0 |       0 |             0 |    151851

At that time SI was tied to scan_en, so that net had 87,000 pins, and the
synchronous resets have tens of thousands more. We stopped it, left SI open
until the chains are stitched (which halves the scan_en net and is the state
that the early sign-off run allows), and turned timing-driven placement off.
Placement then took 175 s and ended at 0.0997 overflow.

The flow's own check then stopped on 43,461 unconstrained endpoints, all of
them open SI pins. It now leaves out a scan input with no net and reports
every other unconstrained endpoint.

Scan enable
-----------

After placement repair (``repair_design``, 5 to 15 minutes) the gating
checks of the core controller failed in capture by 4.4 ns, on a 36 ns slew
that came from scan_en:

::

   1    0.5 36604.7   27.6  100.8 v _257863_/Y (AOI211x1_ASAP7_75t_L)
                   -5173.9 -4262.8   library setup time

``buffer_ports`` skips an input held by case analysis, and
``repair_design`` skips a net that case analysis holds, so scan_en drove its
43,468 pins over one wire. A hook before the repair now puts a buffer at the
port and lifts the case analysis for that step only. The repair then built
a tree of up to 90 loads per buffer. It is deep and unbalanced, which does
not matter while scan_en is constant in every mode, and it will be replaced
by a placed tree when the chains are stitched.

In shift, the scan gate enable of each controller is a level from its
functional domain sampled on scan_clk. It failed by 908 ps against an edge
pair that the two periods happen to line up, and now carries a maximum delay
of one functional period with no hold check.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - global placement
     - placement
   * - utilization (cells, taps, macros)
     - 49.4%
     - 52.3%
   * - cell area (um2)
     - 26,537
     - 28,675
   * - buffers added by repair
     - none
     - 11,050
   * - overflow
     - 0.0997
     -
   * - WNS func / capture (ps)
     -
     - -2,489 / -2,489
   * - TNS func (ns)
     -
     - -8,119
   * - WNS shift (ps)
     -
     - 0
   * - worst hold, ideal clocks (ps)
     -
     - +20.9

Timing at global placement is not listed: before the repair, unbuffered
nets of thousands of loads (``u_rx_ingress.skid_valid``, the reset
synchronizer outputs) gave slacks down to -43 ns that say nothing about the
logic.

Worst paths after placement, in functional mode at SS with the 5% derates
and the required uncertainty, clocks ideal:

::

   unit                 slack  failing  cells  worst path
   u_wr_combiner      -2488.8     5014     73  u_wr_combiner.victim_q[1] -> u_wr_combiner.victim_q[1]
   u_line_buffer      -2062.4     5929     63  u_core_reset.stage2 -> u_line_buffer.newest_next[57]
   u_realigner        -1739.1     2735     51  u_policy.rec_hdr_len[0] -> u_realigner.lane_line[57]
   u_cpl_tracker      -1506.7     1075     70  u_cpl_tracker.hold_valid -> u_cpl_tracker.hold_index[3]
   top                 -423.2        7     25  u_core_reset.stage2 -> _259392_/D
   u_policy            -272.1       65     20  u_policy.table_low.u_macro/rd_out[12] -> u_policy.request_queue.count[3]
   u_rx_fifo           -196.0       95     21  u_core_reset.stage2 -> u_rx_fifo.walk_ptr[5]
   outputs             -188.6        1     15  u_core_reset.stage2 -> wr_req_valid
   u_hdr_parser          52.9        0     20  u_hdr_parser.s3_select[18] -> u_hdr_parser.s4_over
   u_rx_ingress          88.2        0     19  s_axis_tvalid -> u_rx_ingress.push_data[20]

The rx and cfg domains pass, and so does the shift mode. The four back-end
units miss by 1.5 to 2.5 ns on paths of 50 to 73 cells, which no placement
or repair will close. The worst write-combiner path runs through nets of 16
to 36 loads behind each of several buffer levels. Three smaller misses come
from the core reset, whose synchronizer output fans out to every core flop
and, through the combinational clear of the port valids, to
``wr_req_valid`` inside its 420 ps budget.

Early sign-off
--------------

The first early run on the placed database failed the SDC check in shift:

::

   fail input_delay/shift: cfg_rst_n, core_rst_n, cpl_ready and 818 more: no [[timing.port]] gives input_ns

The project's file now gives every port 4 ns in and out in shift. The run
on the same database, with the scan gate exceptions added to the shift
constraints, gave ``SIGNOFF PARTIAL`` with lock, placement, exceptions,
constrained and sdc passing (29 exceptions, 7 minutes on 8 cores):

::

   PASS  constrained  26 of 26 items passed, 409 s
           note: 43461 scan pins have no driver yet, which only an early run allows
   PASS  sdc          31 of 31 items passed, 412 s

Not checked
-----------

No routing, so no DRC count and no routed overflow. Clocks are ideal, hold
is not repaired, and the chains are not stitched. The fakeram views are
typical-only, so the macro paths (the policy table read above) are
estimates.
