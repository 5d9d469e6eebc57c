Scan chains reordered along the clock tree
==========================================

Run 21 put 15,617 hold cells (1,593 um²) into the tree stage's functional
repair, about twice the room that the 56% utilization ceiling leaves. Most of
the misses were scan inputs between chain neighbours on different branches of
the tree. The chains are stitched in global placement, before the tree
exists, so only 9,428 of the 47,567 neighbour pairs shared a leaf driver.

Run 23 is run 22's flow with this reorder, on run 20's placement. We
added a reorder at the end of the tree stage's post hook, after the trees
are built and balanced and before repair. Each chain keeps its flops, ports,
lockup latches and order of domains. Within a run of one domain the flops are
taken leaf by leaf, leaves in the order in which the stitched chain first
reached them, and inside a leaf always the nearest flop next. The leaf of a
lockup latch goes last ahead of it. The chain list is written again in the
stitch's format.

Cause and fix
-------------

The tree stage reported on run 22 (same flow, no reorder)::

   [INFO RSZ-0046] Found 16357 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15616 hold buffers.
   worst slack min -0.77

and with the reorder, on the same placement and tree::

   scan restitch: 40743 of 47567 flop pairs share a leaf (9428 before), 43210 scan inputs moved, 30 buffers removed
   scan restitch: chain wire 211128 um (72924 um before), 23.1 s
   [INFO RSZ-0046] Found 5305 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4832 hold buffers.
   worst slack min 4.03

A first version kept the stitch's order inside each leaf. That order crosses
a leaf once for every band of the stitch's serpentine, and the chain wire
came to 297 mm against 73 mm. Taking the nearest flop inside a leaf brought
it to 211 mm with the same leaf sharing.

The shift simulation then found chain 13 one flop short with the other
parity. Repair in placement had named two functional nets after the
``scan_out[12]`` and ``scan_out[13]`` ports. When the ports moved to the new
last flops, those nets kept the names, and the netlist writer drove each port
twice. The reorder now renames such a net.

Results
-------

Run 20's placement, tree stage only. Hold endpoints are counted on the
database of the tree step, with slack below the 5 ps margin.

.. list-table::
   :header-rows: 1

   * - figure
     - run 22
     - reordered
   * - neighbour pairs on one leaf
     - 9,428
     - 40,743
   * - chain wire (Manhattan between cells)
     - 72.9 mm
     - 211.1 mm
   * - slew repair buffers
     - 390 in 128 nets
     - 447 in 154 nets
   * - hold endpoints, scan inputs
     - 12,842
     - 1,838
   * - hold endpoints, other data inputs
     - 3,519
     - 3,471
   * - RSZ-0046 hold endpoints (``func``)
     - 16,357
     - 5,305
   * - hold cells, ``func`` (RSZ-0032)
     - 15,616, 1,592.4 um²
     - 4,832, 491.7 um²
   * - worst hold slack after ``func`` repair
     - -0.77 ps
     - 4.03 ps
   * - worst setup slack after ``func`` repair (one endpoint)
     - -8.70 ps
     - -7.82 ps
   * - hold endpoints and cells, ``shift``
     - 44 and 181
     - 42 and 177
   * - worst hold slack after ``shift`` repair
     - 0.24 ps
     - 0.92 ps
   * - utilization of ``4_cts.odb``
     - 57.6% (fail)
     - 56.0% (pass, 29,440 um² of cells)

The floorplan check passes all 12 rules on the reordered ``4_cts.odb``,
with 16 chains of 2,974 to 2,975 flops, 2 lockup latches, and the chain list
matching the database. The shift simulation passes (16 chains, 3,231 cycles)
on this run's ``4_1_cts.odb`` and on the first run's ``4_cts.odb`` with its
two port nets renamed by hand. Run on this run's ``4_cts.odb`` as well,
after repair, it passes::

   PASS scan shift: 16 chains, 3231 cycles

The floorplan check with the final-layout rule reads 56.0% there (29,440
um² of cells and taps, 9,502 um² of macros), inside 55% to 56%.

Open points
-----------

- The table is from the second of two runs. The first, with a version that
  moved every scan input whose net changed and did not rename the port nets,
  gave the same hold and setup figures (450 slew buffers in 156 nets). Its
  netlist drove ``scan_out[12]`` and ``scan_out[13]`` twice, which the shift
  simulation caught on chain 13.
- Both runs miss setup by about 8 ps on one endpoint after the functional
  repair. In the reordered run it is a ``cfg_clk`` to ``core_clk`` path from
  ``u_cfg_regs.tbl_req`` into ``u_rx_fifo.walk_select[0]``, whose scan
  neighbour is beside it. Run 22's path was not read.
- 56.0% is the ceiling itself. Routing repair and the ECO will add cells.
- The chain wire triples. Routing congestion was not measured.
- After the tree stage the chain list describes the reordered chains, so the
  floorplan check on ``3_3_place_gp.odb`` in the same build folder fails its
  chain list rule.
- The reorder follows repair buffers on scan nets but not inverters.

Global routing
--------------

Run 23 went on into global routing with the flow of ``640a241`` to see what
the longer chains cost. The router left no overflow::

    Total          9300846       2900080           31.18%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2040617 um

That is 138,535 um (7.3%) more wire and 2.4 points more of the resources
than run 21 (1,902,082 um, 28.77%), most of it on M2 to M4 (43.1%, 41.4%
and 40.7% against 40.2%, 39.1% and 36.8%). Pin access took 1,282 s and the
routing 671 s on 8 threads. The run was stopped in the repair that follows
routing, so no database of global routing was written and no setup or hold
figure at global route exists for it.
