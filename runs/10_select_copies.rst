Select copies, buffer trees and split clock gates
=================================================

Run 10 placed the RTL of commit efa8e1e, in which the wide selects are
held in copies per 64 data bits, with the flow of commit 8c109df, which
builds buffer trees on nets of over 200 loads before placement repair. It
then built a clock tree with the controllers held at their pins, every
clock gate of more than 16 registers split into local copies, one tree
per controller output and a balancing pass after it.

Synthesis gave 133,790 cells (46,905 flops), against 128,382 in run 8.
Placement repair inserted 8,213 buffers in 1,553 nets, after 2,268 tree
buffers on the three nets that still had over 200 loads (scan enable and
two resets).

Placed timing
-------------

``make timing STAGE=3_place`` at SS, ideal clocks:

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk WNS (ps)
     - core_clk TNS (ns)
     - rx_clk, cfg_clk
     - hold (ps)
   * - func, run 8
     - -913.6
     - -2,050
     - met
     - +10.9
   * - func, run 10
     - -996.5
     - -639
     - met
     - +10.8
   * - capture, run 10
     - -996.5
     - -546
     - met
     - +10.8
   * - shift, run 10
     - met
     - 0
     - met
     - +29.8

TNS fell to a third and the realigner's worst path from -913.6 to
-331.8 ps, but the worst path got longer. By unit: wr_combiner -996.5 ps
(1,028 failing endpoints), cpl_tracker -616.1 (752), line_buffer -460.8
(1,526), realigner -331.8 (794), rx_fifo -108.3 (66), policy -91.3 (10).

The combiner's line increment was written as a prefix AND, and ABC mapped
it back into a ripple of 16 OR gates, each driving 12 to 23 loads:

::

   u_realigner.hdr_piece_line[2]$_DFF_P_/QN     142.0
   _142027_/Y (OR4x1) ... _142048_/Y (OR3x1)    16 stages, 1788.7
   u_wr_combiner.gen_slot[7].slot_line[57]/D    1878.7
   slack (VIOLATED)                             -996.5

Unit synthesis with ideal wires had shown that path at +173 ps. Of the
line buffer's failing endpoints, 1,469 started at the realigner's reset
copy, which gated its payload valid outputs combinationally ahead of about
500 loads. Logic that ABC may restructure inside a register stage is not
held by the way it is written, so the fixes that followed (run 11) cut
such paths with registers: the line plus one comes registered from the
realigner, the header-room flags and the completion eligibility are
registered a cycle ahead, counters count in bytes with registered
all-ones flags, and the unit outputs clear on ``rst_next`` instead of
being gated by ``rst``.

Clock tree
----------

The hooks held the three controllers at their pins, split 364 clock gates
into 1,697 more copies of at most 16 registers, and built one tree on each
controller output (``-clk_nets``) without the tree builder's balancing.
The balancing pass then padded early branches and, in three passes, early
registers one by one. It added 3,200 BUFx2 and took 50 minutes, and the
padding raised the latest core arrival from 484.6 to 757.7 ps. The
project's clock check (``checks/clock/run.sh``, wires estimated) on the
balanced database:

.. list-table::
   :header-rows: 1

   * - corner, mode
     - rx insertion (ps)
     - rx skew (ps)
     - core insertion (ps)
     - core with cfg skew (ps)
   * - SS, func (run 8a)
     - 628
     - 280
     - 694
     - 234
   * - SS, func
     - 332.5
     - 85.9
     - 757.7
     - 187.3
   * - SS, capture
     - 337.5
     - 85.9
     - 761.9
     - 187.3
   * - FF, func
     - 205.8
     - 54.1
     - 462.2
     - 109.9

rx_clk now meets its insertion limit at both corners and its skew limit at
FF. The balancing pass is cut down to one pass over branches only. A
trial of that form on the run-8 placement read 470 ps of core insertion
and 95 ps of skew at SS, with a tracing script rather than the project's
check. Hold repair was not run on this tree.

Not checked
-----------

No routing, and no hold repair or setup repair after the tree. The clock
figures rest on estimated wires.
