Outline for 56%
===============

Run 20 took the frozen RTL (``65b5666``) through the flow again with the
outline derived for 56% utilization (specification, Floorplan): core
333.72 x 208.44 um, die 338.04 x 212.76 um (71,921 um², within the
72,000 um² goal). The synthesized netlist of run 13 was reused. The tree
stage was still the one of run 19, so that the outline alone changed.

Cause
-----

The outline fixed at freeze gave 52.26% on run 12's final layout, below the
56% that the requirements set, and its die of 75,373 um² fails the locked
die-area goal. The same scripts place macros, channels, pins and the grid
relative to the core, so only ``flow/floorplan.mk`` changed. The bump
sources for sign-off's IR check are now written from the floorplan by
``flow/power_sources.py``; they came out unchanged in number, and moved by
0.8 um onto the strap centre lines, where before they sat on the straps'
right edges.

Placement
---------

``make check-floorplan`` on the global placement: 12 of 12 rules pass,
51.6% utilization, 16 chains of 2,974 to 2,975 flops, 2 lockup latches.
Placement took 20.8 minutes from synthesis (``make stage-times``).

``make timing STAGE=3_place``, SS, ideal clocks:

.. list-table::
   :header-rows: 1

   * - run
     - core
     - func core_clk WNS (ps)
     - TNS (ns)
     - rx_clk (ps)
     - cfg_clk (ps)
     - hold (ps)
   * - 14
     - 341.604 x 213.57 um
     - -5.95
     - -0.053
     - +337.9
     - +270.8
     - +11.05
   * - 20
     - 333.72 x 208.44 um
     - -44.9
     - -0.090
     - +325.5
     - +260.7
     - +11.14

The worst placed paths moved into the line buffer (``newest_next`` from the
combiner's output select, 24 cells), still inside the 47 ps target.

Tree stage with the old tree
----------------------------

The tree of run 19 on this placement::

    clock balance u_occ_rx.u_clock_out/Y: latest 262.0 ps, spread 85.7 ps, 11 buffers added
    clock balance u_occ_core.u_clock_out/Y,u_cfg_clock_ctrl.u_clock_out/Y: latest 478.8 ps, spread 346.5 ps, 1548 buffers added

Setup repair took the tree from -48.5 ps to +0.37 ps (278 resizes, 43
buffers). Hold repair found 17,302 endpoints and inserted 16,762 hold cells
(+4.4% area) and left -2.77 ps on a scan input of the realigner. Shift hold
repair went from -195.5 ps to +0.28 ps with 448 buffers.

Utilization on the new core, standard cells and taps plus macros:

.. list-table::
   :header-rows: 1

   * - database
     - cell area (um²)
     - utilization
   * - placed (``3_place``)
     - 27,925
     - 53.8%
   * - tree built (``4_1_cts``)
     - 28,964
     - 55.3%
   * - after functional repair (``4_2_cts_repair``)
     - 30,745
     - 57.9%

The old tree and its hold cells alone take the layout past 56%. Run 21
replaces the tree.

Global routing reported no overflow (28.69% of resources, 1,898,391 um,
166,541 nets). Its timing repair was stopped while it worked on a hold miss
of -8.1 ps at a line-buffer macro input, to free the cores for run 21, so
no routed timing is recorded for this run.

Not checked
-----------

The first early sign-off run on this placement failed its exceptions check
with five exceptions matching no path; it ran while the constraint files
were being rewritten (comments only) under it, and the line numbers it
names belong to two different versions of ``constraints/capture.sdc``. A
second run on the committed constraints (``95edbd8``), with three cores
shared with other work, passed every check it makes: lock, placement,
exceptions (3 of 3), constrained (26 of 26) and sdc (32 of 32), in
19.6 minutes.
