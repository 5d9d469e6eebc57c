Mended RTL through global routing
=================================

Run 31 takes the RTL of ``be562d3`` (the header-beat credit with its
19-beat queue, the shared line's steering tag, the buffer drop across an
rx reset, and the line buffer's bank guess) through the flow of
``e103277`` from synthesis to the router's input, on 12 threads. The
capture constraints are those of ``51f831a``.

Synthesis and placement
-----------------------

Synthesis gave 140,555 cells, 49,166 flops and 23,703 um² of standard
cells (``make unit-sizes``), against 137,147 cells for ``2fc1373`` (run 30).
Global placement stood at 52.6% (27,072 um² of cells), against 51.5% in
run 30, and the floorplan and scan check passed its 12 rules on it (16
chains of 3,071 to 3,072 flops). ``signoff run --early`` on that database
passed lock, placement, exceptions, constrained and sdc with the new
capture bound. The placement step buffered the same 17 inputs as in run 30,
and placement repair inserted 8,463 buffers in 1,747 nets.

Tree stage
----------

The functional repair after the tree ended at -13.0 ps setup on one path
from ``wr_req_ready`` (420 ps of input budget) into the line buffer's
single-write bank register, which the new bank guess lengthens, and 1,463
hold buffers took hold to +5.0 ps; legalization then left -29.5 ps setup
and -30.6 ps hold (TNS -0.17 ns). The shift hold repair added 378 hold
buffers and ended at +0.17 ps.

Global routing
--------------

No overflow (32.08% of resources, 2,093,116 um)::

   [INFO RSZ-0034] Found ... slew violations.
   [INFO RSZ-0038] Inserted 1583 buffers in 813 nets.
   [INFO RSZ-0094] Found 356 endpoints with setup violations.
       final | ... |    0.293 |    -5761.4 |        0.0 |      0 | u_wr_combiner.output_select\[23\]$_DFF_P_/D
   [INFO RSZ-0046] Found 775 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 202 hold buffers.
   worst slack max -0.38
   worst slack min -5.78

Setup repair met the ``wr_req_ready`` path. Hold repair reached +5.01 ps and
legalization of its buffers then left -5.78 ps, as in the tree stage.

The buffer area step could not reach its 55.8% target: only 9,853 of the
10,480 BUFx6f repair buffers had 60 ps of setup slack to give::

   grt area: 58.04% before
   grt area: 9842 buffers down, 57.07%
   grt area: round 1, 873 buffers back to BUFx6f, 57.17%
   grt area: round 2, 4 buffers back to BUFx6f, 57.17%
   tns max -0.97
   worst slack max -0.62
   worst slack min -5.78

.. list-table::
   :header-rows: 1

   * - figure
     - run 30 (RTL of ``2fc1373``)
     - run 31 (RTL of ``be562d3``)
   * - cells at synthesis
     - 137,147
     - 140,555
   * - utilization at global placement
     - 51.5%
     - 52.6%
   * - utilization after the global-route repair
     - 56.53%
     - 58.04%
   * - utilization after the area step
     - 55.90%
     - 57.17%
   * - setup, estimated, after the area step
     - -1.14 ps
     - -0.62 ps
   * - hold, estimated, after the area step
     - +3.39 ps
     - -5.78 ps

The present RTL therefore misses the 56% ceiling by 1.17 points at global
routing. Against ``2fc1373`` it adds 667 um² of cell area at synthesis
(32,983 against 32,316 um², of which the 19-beat queue and its first credit
term 644 um²) and 749 um² at global placement; the repairs that follow add
the rest.

Time
----

On 12 threads with the machine nearly to itself: synthesis 6.7 minutes,
floorplan 1.3, global placement 4.0, placement repair and detailed
placement 6.1, the tree stage 25.5, the global-route stage 61.5 and the area
step 5.2, 110 minutes in all (``make stage-times``).

Detailed routing
----------------

A detailed route of this database was started on 13 threads to measure
its first iterations against run 24's, and was stopped before it could
end, since it could not have been followed by the extraction, threshold
swap and finishing in the time left. Pin access took 8 min 20 s (about 12
minutes in run 24)::

   [INFO DRT-0199]   Number of violations = 84616.
   [INFO DRT-0267] cpu time = 06:52:03, elapsed time = 00:43:10, memory = 44370.97 (MB), peak = 47733.62 (MB)
   Total wire length = 1748931 um.

.. list-table::
   :header-rows: 1

   * - figure
     - run 24
     - run 31
   * - violations after iteration 0
     - 82,817
     - 84,616
   * - iteration 0
     - 54.5 min, 13 threads
     - 43.2 min, 13 threads
   * - resident memory at peak in iteration 0
     - 48.4 GB
     - 47.7 GB, with 20 GB in swap
   * - iteration 1
     - 13,174 violations after 66.4 min
     - 45,756 violations at 60%, after 31.3 min, when it was stopped

The router starts from about as many violations as in run 24, so the
whole route likely takes as many iterations, about 2 h 30 min on this
machine (not shown), and it again holds the machine's memory with 20 GB in
swap.
