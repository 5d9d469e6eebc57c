Repairs moved ahead of the one route
====================================

A detailed route of the whole block takes over three hours and peaks near
48 GB with swap (runs 24 and 27). The ECO and mend stages each routed the
whole block again after their repairs, so a run from synthesis took about
13 hours and no layout could be made by one run within a working session.
Run 30 takes the RTL of ``2fc1373`` through the flow twice from one
synthesis and global placement, on 8 and 6 threads side by side: once with
the flow of ``2fc1373`` through the tree stage, and once through global
routing with the mend stage's repairs moved ahead of the route (flow of
``e103277``).

Changes
-------

- Placement: every data input that meets logic with no buffer gets a
  ``BUFx4_ASAP7_75t_L`` at its pin, with the case analysis on ``scan_mode``
  and ``scan_in`` lifted for the placement repair (``flow/port_buffers.tcl``).
- Global-route repair: slew to 15% inside its limit (``GRT_SLEW_MARGIN``),
  with the scan ports free of case analysis for that repair, and hold cells
  put back to their own size after it.
- Buffer area step: every downsized buffer whose output then misses its
  bounds goes back to BUFx6f, until none does (below).

Placement and tree
------------------

The placement step buffered 17 inputs, the same 17 that the mend stage
had buffered on run 28::

   port buffers: 17 inputs buffered

Placement repair then found 1,564 slew and 651 capacitance violations
(1,555 and 651 without the change) and inserted 7,805 buffers (7,788). The
tree stage's functional repair ended at -8.55 ps setup and -1.84 ps hold
with 5,105 hold buffers, against -9.06 ps, +3.28 ps and 3,168 hold buffers
with the flow of ``2fc1373``; the two netlists differ from the placement
repair on, and the global-route repair takes hold back over its margin.

The tree-stage database of ``2fc1373``'s flow served to judge the new bound
on the fall of ``scan_en`` in capture (SS, propagated clocks, clock wires
at M5): the worst of 50,581 ends arrives at 628.5 ps against 1,882 ps,
slack +1,207.1 ps; the enable tree's largest net has 24 loads and 244.8 ps
of slew.

Global routing
--------------

The route left no overflow (31.22% of resources, 2,036,788 um). The slew
repair with its margin inserted 1,491 buffers in 751 nets and resized 162
cells (+0.6% area), in 20 minutes of the stage::

   [INFO RSZ-0034] Found 837 slew violations.
   [INFO RSZ-0038] Inserted 1491 buffers in 751 nets.
   grt repair: 6 hold cells back to their own size
   [INFO RSZ-0094] Found 291 endpoints with setup violations.
       final | ... |    0.023 |    -5721.0 |        0.0 |      0 | u_wr_combiner.output_select\[51\]$_DFF_P_/D
   [INFO RSZ-0046] Found 599 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 538 hold buffers.
   worst slack max -0.90
   worst slack min 4.58

The layout stood at 56.53% after the repair. The buffer area step took
7,972 of 8,773 BUFx6f repair buffers down and reached 55.82%, but its own
timing at the end read -102.76 ps (TNS -2.75 ns), on a core-to-cfg path
through three buffers that the step had taken to BUFx2 and that each had
passed its batch's check::

   u_core_reset.copy[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   load_slew7577/Y (BUFx2_ASAP7_75t_L)    59.5
   wire7572/Y (BUFx2_ASAP7_75t_L)         59.1
   wire7571/Y (BUFx2_ASAP7_75t_L)         62.8
   ...
   u_cfg_regs.table_lo_q[2]$_SDFFE_PP0P_/D   -102.76 ps

A batch is judged once, before the later batch and before the changed
nets are routed again, so a buffer can lose its slack after its check.
The step now checks every downsized buffer again at the end and puts those
that miss back to BUFx6f, round after round. On the same database::

   grt area: 7972 buffers down, 55.82%
   grt area: round 1, 763 buffers back to BUFx6f, 55.90%
   grt area: round 2, 4 buffers back to BUFx6f, 55.90%
   worst slack max -1.14
   worst slack min 3.39

.. list-table::
   :header-rows: 1

   * - figure
     - area step as before
     - with the final check
   * - setup WNS, func, SS (estimated)
     - -102.76 ps
     - -1.14 ps
   * - setup TNS
     - -2.75 ns
     - -1.58 ps
   * - hold, worst
     - +3.68 ps
     - +3.39 ps
   * - utilization
     - 55.82%
     - 55.90%

Time
----

On 6 threads beside another run: synthesis 5.4 minutes, floorplan 1.4,
global placement 2.7, placement repair and detailed placement 6.3, the
tree stage 25.6, the global-route stage with its repair 66.3 and the area
step 4.2 (12 with the final check, run apart on 4 threads), so about two
hours from synthesis to the router's input (``make stage-times``). The slew repair with its margin took 20 minutes of
the global-route stage, where run 24's repair without margin had taken
30 minutes in all.

Not run
-------

The detailed route, the extraction, the threshold swap and finishing. How
much setup, hold and slew routing adds to this repair, and whether the
threshold swap alone takes it up, is therefore not known.
