ECO stage on the routed layout
==============================

Run 25 takes run 24's routed database (flow of ``6b4c8a2``) through the ECO
stage (``flow/eco.tcl``, ``make eco``) of ``1e2300b``. Run 24's sign-off
extraction (SS and FF SPEF) gives the repair its parasitics. The run used
``ECO_ROUNDS=1`` and 14 threads.

First attempts
--------------

With the global router's incremental mode opened before the repair, as in
the stage's first version, setup repair stopped after 40 passes::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: eco.tcl, 304 GRT-0703

The repair estimates changed nets from placement, so no global route is
made for a net that it creates. When a later move removed a buffer again,
the router joined the two nets' routes at the buffer's pins and found none
on the new one. Estimating changed nets from global routes instead stopped
at once, on a net whose guides from run 24's routing do not reach every
pin::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew4632/Y' and net 'net4631' at grid (162165, 199215): found route to 1 pins, expected 8

The stage now opens the incremental mode after the repair, before the new
and resized cells are legalized, and marks each touched net for the router
by connecting one of its pins again. Both attempts ran side by side on 7
threads each from the same database.

Repair
------

The repair, on sign-off's parasitics with changed nets estimated from
placement, took the routed database from -60.5 ps setup at 272 endpoints
and 2,670 pins over the slew limit to an estimated +0.45 ps setup and
+5.01 ps hold::

   eco before round 1   slow setup wns     -60.5 tns     -3962.7  hold wns       0.0 tns         0.0 ps
   eco before round 1   fast setup wns       0.0 tns         0.0  hold wns     -10.2 tns      -117.6 ps
   eco before round 1   endpoints setup 272 hold 48, pins over slew 2670 capacitance 0 fanout 0
   [INFO RSZ-0038] Inserted 309 buffers in 229 nets.
       0* | ... |  -52.788 |    -6294.3 |    -2925.7 |    202 | u_line_buffer.gen_bank\[0\].stage_data\[122\]$_DFF_P_/D
    final | ... |    0.451 |    -5281.4 |        0.0 |      0 | u_line_buffer.single_held\[1\]$_DFF_P_/D
   [INFO RSZ-0046] Found 413 endpoints with hold violations.
        0 | ... | -36.901 | -159.975 | u_line_buffer.gen_bank[1].gen_half[0].u_ram.u_macro/wd_in[52]
    final | ... |   5.014 |   0.000 | u_realigner.gen_beat_slot[6].slot_data[241]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 254 hold buffers.

Legalizing the 588 new and 64 resized cells, with every other cell locked,
moved them 500 um in all and 18.8 um at most. 7,090 nets were touched and
6,369 of them lost their wires.

Incremental routing
-------------------

The stage was written on the understanding that the router keeps the
wires of untouched nets and routes only the 7,090 touched nets. Its log
shows otherwise (below): the router read the guides of every net, assigned
tracks to 1.42 million wires and routed the whole block in its first
iteration. The first route stopped at 10% of its first iteration::

   [ERROR DRT-1231] Pin u_cpl_tracker.gen_record\[6\].record_addr\[61\]$_DFF_P_/SE does not have access point

The same pin failed in both trials and again after its nets lost their
wires, since the router looks for a pin's access points inside the box of
the worker that holds the pin, whatever the wires around it. The stage now
moves such a cell at least 2 um along its row to the nearest gap before its
nets are routed again. The flop moved by 2.05 um and the second route
passed it.

The route is as long as a full one. The router read 1,916,759 guides and
assigned tracks to the whole block::

   [INFO DRT-0184] Done with 788861 vertical wires in 12 frboxes and 631895 horizontal wires in 8 frboxes.

The first iteration took 43 minutes on 14 threads and left 85,785
violations, against 82,817 and 54 minutes for the whole layout in run 24,
with the same mix of kinds (on M2: 19,293 end-of-line keep-out, 15,071
recheck and 8,039 shorts, against 18,681, 14,770 and 7,740 in run 24). Memory peaked at 47.6 GB resident, with up to 25 GB
more in the swap file.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 24, routed
     - run 25, after the repair
   * - setup WNS at SS
     - -60.5 ps (272 endpoints)
     - +0.45 ps, estimated for changed nets
   * - setup TNS at SS
     - -3.96 ns
     - 0
   * - hold WNS at FF
     - -10.2 ps (48 endpoints)
     - +5.01 ps, estimated for changed nets
   * - pins over the slew limit at SS
     - 2,670
     - 229 nets repaired with 309 buffers
   * - cells added
     -
     - 309 slew, 25 setup and 254 hold buffers; 64 resized, 5 removed
   * - nets touched and routed again
     -
     - 7,090
   * - first routing iteration
     - 54 min, 82,817 violations (13 threads)
     - 43 min, 85,785 violations (14 threads)
   * - second routing iteration
     - 66 min, 13,174 violations
     - 13,308 violations
   * - third routing iteration
     - 41 min, 10,043 violations
     - 10,558 violations
   * - routing iterations to no violation
     - 8 (82,817 / 13,174 / 10,043 / 341 / 20 / 6 / 6 / 0)
     - 6 (85,785 / 13,308 / 10,558 / 327 / 9 / 0)
   * - after the route, the stage's own extraction
     - 
     - setup -27.6 ps at SS (62 endpoints, TNS -0.39 ns), hold met, 1,851 pins over slew

The route ended with no violation after 4 h of the stage, but the stage
then stopped on its routed-net check (``eco: unrouted nets``, ODB-0232 on
nets such as ``net20129``) and wrote no database. Its own extraction gave
setup -27.6 ps at SS on 62 endpoints and 1,851 pins over the slew limit,
so one round does not close the layout.

Open
----

- The nets left without wires are explained by run 26 (its record,
  *ECO stage taken up at the detailed route*): 251 nets that the repair made had no guides in the
  placed database, since the global router did not route them again.
- The stage ran with one round. A second round, on the stage's own
  extraction of its routed result, is the default.
