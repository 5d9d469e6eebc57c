Record flags and valid copies
=============================

Run 13 placed the RTL of commit ``65b5666`` with the flow of commit
``9b332b1`` (placement settings unchanged since run 11). The RTL changes cut
the worst paths that run 11 showed (:doc:`11_registered_paths`):

- policy registers three record flags (payload expected, header expected,
  start wrap) with the record, so the realigner and the completion tracker
  no longer compare lengths from policy's record in their first stage;
- the realigner keeps register copies of its lane state and sends the line
  buffer 19 registered copies of each payload valid, one per select group;
- the line buffer keeps its head select in three copies and its other
  selects per 32 bits;
- rx_fifo and policy take their walkers off the unit reset copy;
- the combiner reduces the slot match to one late select, and the
  completion tracker forms ``hold_open`` from a bound.

Synthesis gave 137,801 cells (47,608 flops), 2,062 more than run 11.
Placement repair inserted 7,827 buffers in 1,579 nets after the 2,268 tree
buffers on three nets. Global placement reported 48.9% utilization. The 16
chains hold 2,974 to 2,975 flops with 2 lockup latches.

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
   * - 11
     - -435.9
     - -317
     - -435.9
     - -301
     - met
     - +11.2
   * - 13
     - -343.2
     - -62.4
     - -343.2
     - -62.4
     - met
     - +11.0

rx_clk (+336.7 ps) and cfg_clk (+271.3 ps) are met in func. Worst slack by
unit (func, from the 12 worst endpoints under each unit):

.. list-table::
   :header-rows: 1

   * - unit
     - run 11 (ps)
     - run 13 (ps)
     - worst path in run 13
   * - realigner
     - -375.9
     - -343.2
     - ``response_read`` to ``desc_hdr_rsp_ready``, 15 levels, the read
       pointer driving 36 loads
   * - line_buffer
     - -435.9
     - -281.2
     - to ``fits[1]``
   * - wr_combiner
     - -263.5
     - -201.2
     - to ``output_select``
   * - cpl_tracker
     - -209.7
     - -159.5
     - to ``alloc_record``
   * - policy
     - -285.6
     - +54.5
     - met
   * - rx_fifo
     - -350.3
     - +446.7
     - met

The total negative slack fell by a factor of five, and the two reset-copy
paths are gone. The worst path moved to the realigner's descriptor
response side, which reads its response buffer through a pointer of 36
loads and 15 levels of select logic. The line-buffer bank-fit flags, the
combiner's eviction pick and the tracker's allocation are next. The target
of -47 ps is not met.

What was not checked
--------------------

- Only placement was run. No tree, routing or extracted timing exists for
  this RTL; run 12 routed the RTL of ``0a261e6``.
- The per-unit figures come from a script outside the repository that
  reports the worst endpoints under each unit's name; they are not part of
  ``make timing``.
