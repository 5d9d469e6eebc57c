Registered line increment, eligibility and header room
======================================================

Run 11 placed the RTL of commit 0a261e6, in which the paths that run 10
showed are cut by registers (see :doc:`10_select_copies`), with the flow
of commit 8c109df. Synthesis gave 135,739 cells (47,261 flops); placement
repair inserted 8,072 buffers in 1,458 nets after the same 2,268 tree
buffers on three nets.

Placed timing
-------------

``make timing STAGE=3_place`` at SS, ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - func core_clk WNS (ps)
     - func TNS (ns)
     - capture WNS (ps)
     - capture TNS (ns)
     - shift
     - hold (ps)
   * - 8
     - -913.6
     - -2,050
     - -913.6
     - not read
     - met
     - +10.9
   * - 10
     - -996.5
     - -639
     - -996.5
     - -546
     - met
     - +10.8
   * - 11
     - -435.9
     - -317
     - -435.9
     - -301
     - met
     - +11.2

rx_clk and cfg_clk are met in every mode. Worst slack and failing
endpoints by unit in run 11 (func):

.. list-table::
   :header-rows: 1

   * - unit
     - run 10 (ps)
     - run 11 (ps)
     - failing
     - worst path in run 11
   * - line_buffer
     - -460.8
     - -435.9
     - 1,111
     - u_realigner.pay_tail_valid to head_select[52]
   * - realigner
     - -331.8
     - -375.9
     - 688
     - u_policy.rec_hdr_len[1] to s1_data[353]
   * - rx_fifo
     - -108.3
     - -350.3
     - 83
     - u_core_reset.copy[2] to walk_ptr[6]
   * - policy
     - -91.3
     - -285.6
     - 29
     - u_core_reset.copy[2] to start_allow_q
   * - wr_combiner
     - -996.5
     - -263.5
     - 436
     - u_realigner.hdr_piece_line[54] to output_select[11]
   * - cpl_tracker
     - -616.1
     - -209.7
     - 284
     - used[53] to hold_open[0]

The combiner and the completion tracker gained 730 and 400 ps. The worst
path now is the realigner's payload valid into the line buffer's head
select: two load-slew chains of four and nine buffers on nets of 100 to
200 loads, below the 200-load threshold of the buffer trees, take 350 ps
of its 1,318 ps. The rx_fifo and policy paths, which grew, start at the
core reset copy; their paths were not read in detail for this record.

Clock tree
----------

The tree hooks of commit 3b3cf02 split 364 clock gates into 1,694 more
copies and the single balancing pass added 27 buffers on rx_clk and 1,291
on core_clk and cfg_clk. The project's clock check on the balanced
database (``checks/clock/run.sh``, wires estimated, no hold repair):

.. list-table::
   :header-rows: 1

   * - corner, mode
     - rx insertion (ps)
     - rx skew (ps)
     - core insertion (ps)
     - core with cfg skew (ps)
   * - SS, func, run 10
     - 332.5
     - 85.9
     - 757.7
     - 187.3
   * - SS, func
     - 305.1
     - 87.8
     - 482.0
     - 103.0
   * - SS, capture
     - 309.3
     - 87.8
     - 486.5
     - 103.0
   * - FF, func
     - 189.4
     - 57.4
     - 302.7
     - 68.2
   * - FF, shift
     - not limited
     - 57.4
     - not limited
     - 78.0

Every limit holds at FF. At SS core insertion and both skews miss. Hold
repair, setup repair after the tree and routing were not run.

Next
----

- Trees on nets from about 64 loads up. Trees from 25 loads up made the
  line buffer and combiner worse in the trial on the run-8 placement,
  where those nets fed a few critical loads; that needs a new trial.
- Per-group copies of the realigner's payload valids into the line
  buffer, and of policy's record fields into the realigner and tracker.
- The rx_fifo and policy paths from the core reset copy.
