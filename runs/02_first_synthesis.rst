First synthesis of the full RTL
===============================

The first complete RTL was synthesized flat at the SS corner with LVT and
SLVT cells, ``-noabc``, no adder map and ABC mapping for 941 ps. It came out
at 4.5 times the planned cell count:

::

   241837 3.98E+04 cells
   Chip area for module '\kithara_hse': 39831.226640
     of which used for sequential elements: 12644.067600 (31.74%)

Of these, 22,942 are buffers that ABC left and the floorplan removes, and
43,361 are flops. A hierarchical run of the same RTL a few minutes later
(248,028 cells in all) shows where the cells are:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
     - plan: cells
     - plan: flops
   * - ``realigner``
     - 82,699
     - 12,804
     - 9,915
     - 9k
     - 3,400
   * - ``cpl_tracker``
     - 54,360
     - 8,938
     - 6,788
     - 6k
     - 4,400
   * - ``line_buffer``
     - 37,166
     - 4,940
     - 4,301
     - 6k
     - 4,700
   * - ``wr_combiner``
     - 30,926
     - 5,014
     - 3,885
     - 9k
     - 5,400
   * - ``policy`` (with its queues)
     - 14,476
     - 3,504
     - 1,932
     - 3k
     - 1,000
   * - ``beat_pipe``
     - 9,469
     - 4,718
     - 1,586
     - 5.5k
     - 4,900
   * - ``rx_fifo``
     - 9,184
     - 2,202
     - 1,311
     - 4.5k
     - 2,000
   * - ``rx_ingress``
     - 5,348
     - 1,227
     - 746
     - 1.5k
     - 620
   * - ``hdr_parser`` (with its stages)
     - 2,595
     - 289
     - 333
     - 8k
     - 600
   * - ``cfg_regs``
     - 1,612
     - 273
     - 200
     - 1.5k
     - 600

The parser, whose window is the planned sizing parameter, is the smallest
unit, so ``HDR_WINDOW_BYTES`` cannot bring the total near 50,000. The
realigner, completion tracker, line buffer and write combiner hold 83% of
the cells.

Second synthesis
----------------

While the floorplan was being tried, the realigner, line buffer and
completion tracker were reworked. We copied the RTL as it stood (the commit
that added those units, with their edits in the working tree) and used that
copy for every run since:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - ABC buffers
     - flops
     - cell area (um2)
     - SLVT cells
     - Yosys time
   * - first
     - 241,837
     - 22,942
     - 43,361
     - 30,551
     - 10.2%
     - 12:55
   * - second
     - 157,922
     - 11,013
     - 43,480
     - 23,748
     - 10.2%
     - 9:29

Less the buffers the second netlist has 146,909 cells, just inside the
1.5 times 100,000 that the size check allows, and still three times the
plan.

Timing at synthesis
-------------------

On the second netlist, in functional mode at SS with ideal wires, four
units fail and the rest pass with margin:

::

   unit                 slack  failing  cells  worst path
   u_cpl_tracker       -607.0      298     58  u_cpl_tracker.hold_index[0] -> u_cpl_tracker.waiting[49]
   u_line_buffer      -1203.7     3151     60  u_wr_combiner.output_pointer[0] -> u_line_buffer.newest_next[57]
   u_realigner        -1078.6      730     43  u_policy.rec_len[0] -> u_realigner.lane_line[57]
   u_wr_combiner      -1204.3      251     66  u_wr_combiner.victim_q[1] -> u_wr_combiner.victim_q[1]
   u_policy              29.3        0     20  u_policy.packet_read -> u_policy.cnt_packets[31]
   u_hdr_parser         310.5        0     20  u_hdr_parser.s2_l3_end[5] -> u_hdr_parser.s3_over

The cells column counts the cells on the worst path. A path of 40 to 66
cells cannot meet 941 ps at SS whatever the placement, so these four need
more pipeline stages or less logic between registers.

Outline
-------

The outline follows the plan's rule: cell area after the scan swap, plus
20% for tree, hold and repair buffers, plus the macros, at 56%.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells after scan swap (um2)
     - core area (um2)
     - core (um)
   * - plan
     - 12,400
     - 43,500
     - 264 x 165
   * - first
     - 32,039
     - 85,641
     - 370.116 x 231.39
   * - second
     - 26,118
     - 72,956
     - 341.604 x 213.57

The flow now uses the second outline. It is fixed only at RTL freeze.

Floorplan repair
----------------

With the first netlist the floorplan step spent over 15 minutes in its
timing repair on ideal wires (worst slack -1,103 ps at
``u_wr_combiner.victim_q[0]``) and was stopped. The step now removes the
ABC buffers instead (``REMOVE_ABC_BUFFERS``), and repair is left to the
placement stages.

Not checked
-----------

The hierarchical breakdown comes from a netlist a few minutes newer than
the first flat one, so the two totals differ by 6,191 cells. The 20% margin
for buffers is the plan's estimate and has not yet been measured on this
design.
