Mended RTL to GDS and sign-off
==============================

Run 32 takes run 31's global-route database (the RTL of ``be562d3``, flow of
``e103277``, 57.17% after the buffer area step) through the committed
flow's ``make route``, ``make extract``, ``make vt`` and ``make finish``,
then sign-off's groups side by side, each with its own ``--out``, and the
project's checks on sign-off's SPEF.

Detailed routing
----------------

13 threads, 2 h 37 min for the step (08:37 to 11:14), peak 47.8 GB resident
with about 20 GB in swap::

   [INFO DRT-0199]   Number of violations = 84616.     iteration 0, 37.5 min
   [INFO DRT-0199]   Number of violations = 346.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 22:20:53, elapsed time = 02:25:10, memory = 40322.56 (MB), peak = 47764.23 (MB)

Threshold swap
--------------

``make extract`` 2.3 minutes, ``make vt`` 27 minutes, ``make finish`` 15
minutes. The routed layout read -59.3 ps of setup (142 endpoints) and
-14.6 ps of hold in func on the flow's extraction, against -0.62 ps and
-5.78 ps estimated at global routing::

   vt func    before       worst setup -59.3 ps, hold -14.6 ps; endpoints setup 142 hold 28, pins over slew 132 capacitance 1
   vt func    after hold   worst setup -28.1 ps, hold -8.4 ps; endpoints setup 26 hold 25, pins over slew 46 capacitance 1
   vt func swaps: setup 1238 trial 43 slew 42 hold 7
   vt shift   after hold   worst setup 395.0 ps, hold -5.5 ps; endpoints setup 0 hold 24, pins over slew 46 capacitance 1

So the single-route flow does not close what routing adds: the swap alone
leaves about 25 ps of setup and 5 to 8 ps of hold. An ECO stage after the
swap (hold and slew buffers, sizing of the setup ends) is the next step.

Sign-off
--------

Groups run side by side on the final layout (``signoff run --only``, each
with its own ``--out``, 2 or 3 jobs each):

.. list-table::
   :header-rows: 1

   * - groups
     - result
   * - parasitics, corners
     - pass (38 minutes)
   * - slack
     - fail: setup -24.8 ps at SS in func and capture (23 endpoints, TNS
       -0.254 ns, ``u_line_buffer.head_select[90]`` to
       ``head_select[42]``); hold -8.4 ps at SS in func (2 endpoints,
       ``u_policy.tbl_rdata[30]`` to ``u_cfg_regs.table_lo_q[30]``), -2.6 ps
       in shift, -5.5 ps at FF in every mode (23 endpoints into line-buffer
       SRAM data inputs)
   * - electrical
     - fail: 46 pins over the slew limit at SS (2 at TT; run 28: 190),
       worst 0.424 ns against 0.32 ns; one pin over the capacitance limit
       (``_216429_/Y``, 24.7 to 25.3 fF against 23.04); 10 scan ports meet
       logic with no buffer between (run 28: 18)
   * - routing
     - pass (44 minutes, 2 jobs)
   * - size, structure, equiv, gatesim, crossings, placement, macros, grid,
       power, ir, drc, lvs
     - pass (77 minutes, 3 jobs)
   * - rtl
     - open: 4 of 49,868 registers differ from the RTL in the random cycles
       (``u_cfg_regs.s_axil_awready``, ``s_axil_bvalid``, ``s_axil_wready``,
       ``tbl_req``; run 28: 9,999); ports, outputs, clocks, resets and all
       2,362 macro inputs proved equal
   * - clocks, constrained, sdc, exceptions, goals
     - not ended after 2 h 30 min; stopped at landing
   * - lock, design, bench, coverage, mutants, rebuilt, record
     - not run on this layout (the function groups ran at ``be562d3``,
       whose RTL and bench this layout is of)

Project checks on sign-off's SPEF:

- ``make check-cells``: utilization 57.17% against 56% (cells and taps
  30,263 um², macros 9,502 um², core 69,561 um²), fail; SLVT 10.18%.
- ``make check-final``: 11 of 12 rules, utilization fails.
- ``make check-scan``: 16 chains shift in 3,328 cycles, pass.
- ``make check-clock``: core_clk insertion 481.7 ps in func and 490.5 ps in
  capture at SS against 350 ps, core with cfg skew 88.8 ps at SS against 80
  ps (fail); rx_clk 303.2 ps and 64.6 ps (pass). Run 27 read 429.4 ps and
  102.0 ps.
- ``make handoff`` (18 minutes) and ``make check-model``: all six timing
  models agree with flat timing of the layout (largest difference under
  0.01 ps).

Utilization by kind of cell
---------------------------

``make area-kinds`` on run 31's databases (um² and share of the core):

.. list-table::
   :header-rows: 1

   * - kind
     - placement
     - tree stage
     - global-route repair
     - after the area step
   * - clock gates
     - 287.8
     - 1,021.9
     - 1,021.9
     - 1,021.9
   * - clock tree cells
     - 0
     - 301.4
     - 301.4
     - 301.4
   * - hold cells
     - 0
     - 542.4
     - 613.0
     - 613.0
   * - repair buffers (fanout tree, load slew, wire, rebuffer)
     - 1,747.2
     - 1,854.1
     - 2,102.0
     - 1,493.1
   * - total
     - 38,333.0 (55.11%)
     - 40,050.4 (57.58%)
     - 40,373.4 (58.04%)
     - 39,764.8 (57.17%)

Flops (17,918 um²), logic (8,494 to 8,530 um²), macros (9,502 um²), taps
and port buffers barely move. The tree stage's split clock-gate copies
(1,039 gates become 3,338 ICGx4, one for each group of at most 16
registers) add 734 um² and its hold cells 542 um²; together they are more
than the 1.17 points of the miss. These are the places for the next
attempt; the buffer area step (one attempt) cannot reach 56% alone.
