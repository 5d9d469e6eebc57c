Clock trees built by script
===========================

Run 21 took run 20's placement (core 333.72 x 208.44 um) through the tree
stage with the domain trees built by the stage's own script instead of
TritonCTS, then through the functional and shift repair of the tree stage.
All figures are at placement, with clock wires estimated at M5 resistance
and the 5% late derate. Insertion and skew come from the project's clock
check (``checks/clock/run.sh``) on parasitics written by
``estimate_parasitics -placement``, used for both corners.

Cause
-----

Run 19's tree put eleven cells between the ``core_clk`` pin and its latest
flop: the controller's AO211 driving 97 um to a root buffer, six binary
levels of BUFx8 and BUFx12 at about 35 ps each, a leaf buffer, and a clock
gate copy that TritonCTS had taken as one more sink of that leaf::

    u_occ_core.u_clock_out/Y (AO211x2_ASAP7_75t_SL)      slew 102.8    67.4
    clkbuf_0_core_tree_clk/Y (BUFx12_ASAP7_75t_SL)                    127.5
    clkbuf_4_2_0_core_tree_clk/Y (BUFx8_ASAP7_75t_SL)                 303.4
    clkbuf_leaf_548_core_tree_clk/Y (BUFx12_ASAP7_75t_SL)             395.4
    u_realigner.gen_beat_slot[3].u_gate.u_icg_split27/GCLK (ICGx4)    458.7
    u_realigner.gen_beat_slot[3].slot_data[159]/CLK        slew  76.6 469.2

In ``capture`` the same path was 503.6 ps, because the pre-CTS hook had put
the controller's pulse gate behind the buffer meant for the controller's own
flops (26 ps). The branch balance then added 1,486 buffers to bring early
branches up to the latest arrival, which took 28 minutes.

Fix
---

- The post-CTS hook builds every domain tree. Each flop, gated or free, and
  each macro clock pin passes one leaf driver (gate copy, BUFx6f or BUFx4),
  then buffer levels placed at the centres of groups formed by halving
  (16 leaf drivers within 50 um under a BUFx16f, then BUFx24 levels of 8
  within 100 um, 4 within 160 um and 2), and one BUFx24 beside the
  controller.
- TritonCTS builds only the controllers' own register nets, without its clock
  net repair. With the repair on, it buffered the unbuilt ``core_tree_clk``
  net as well, and the first attempt of this run was stopped.
- Clock gates are split into copies of at most 16 registers within 50 um,
  every gate included, and every gate is an ICGx4. On run 19's placement a
  30 um span made 4,035 more copies against 1,707 without a span limit. On
  this placement 50 um makes 2,143.
- The controllers' pulse and scan gates stay on the clock port.
- After the balance, the ``cfg_clk`` tree is delayed at its head to at least
  the mean ``core_clk`` arrival.

Trials
------

Trees built in scratch from the same placement, ``capture`` at SS, before
any balance:

.. list-table::
   :header-rows: 1

   * - trial
     - levels above the leaf drivers
     - core earliest / latest (ps)
     - rx latest (ps)
   * - inverters INVx11 and INVx13
     - 6, head and one repeater
     - 324.4 / 408.4
     - 306.5
   * - BUFx16f and BUFx24
     - 6, head and one repeater
     - 345.7 / 404.6
     - 304.9
   * - same, gate copies as ICGx5
     - 6, head and one repeater
     - 345.9 / 404.2
     - 304.2
   * - BUFx24, fanout 24 and 12
     - 4, head only
     - 318.3 / 398.9
     - 274.8
   * - BUFx24, fanout 24, 12 and 4
     - 5, head only
     - 319.9 / 407.4
     - 274.8

The second tree with clock wires at M6 resistance came to 388.1 ps against
404.6 ps. The flow takes the second structure without the repeater, whose
slews stay lowest (91 ps at the worst register pin against 130 ps with a
fanout of 24).

Results
-------

Attempt 1 is the structure above with ICGx2 left on gates of 8 registers or
fewer and no ``cfg_clk`` step. Attempt 3 is the flow of this record. Clock
check on each attempt's tree stage database (``4_1_cts``), in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - attempt 1 core min / max
     - attempt 1 cfg min / max
     - attempt 1 core with cfg skew
     - attempt 3 core min / max
     - attempt 3 cfg min / max
     - attempt 3 core with cfg skew
   * - func, SS
     - 342.8 / 388.5
     - 317.6 / 327.4
     - 71.0
     - 335.5 / 386.4
     - 363.9 / 373.8
     - 50.9
   * - capture, SS
     - 350.8 / 396.6
     - not clocked
     - 45.8
     - 343.5 / 394.5
     - not clocked
     - 50.9
   * - shift, SS
     - 587.7 / 633.4
     - 550.0 / 559.8
     - 83.5 (fails)
     - 580.4 / 631.3
     - 596.3 / 606.2
     - 50.9
   * - func, FF
     - 239.7 / 274.1
     - 198.4 / 205.1
     - 75.7
     - 232.7 / 270.6
     - 226.3 / 233.0
     - 44.2
   * - shift, FF
     - 449.4 / 483.8
     - 390.2 / 396.9
     - 93.6 (fails)
     - 442.4 / 480.3
     - 418.1 / 424.8
     - 62.1
   * - capture, FF
     - 243.8 / 278.3
     - not clocked
     - 34.4
     - 236.8 / 274.7
     - not clocked
     - 37.9

rx on attempt 3: 235.6 / 286.7 in ``func`` at SS, 243.0 / 294.1 in ``capture`` at SS,
skew 51.1 ps. On attempt 1 it was 238.0 / 286.9 and 245.4 / 294.3, skew 48.9 ps.

Against the flow of run 19 on the same placement (``capture``, SS):

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 flow
     - attempt 1
     - attempt 3
   * - core latest / spread (ps)
     - 507.2 / 94.7
     - 396.6 / 45.8
     - 394.5 / 50.9
   * - rx latest / spread (ps)
     - 296.4 / 40.2
     - 294.3 / 48.9
     - 294.1 / 51.1
   * - balance buffers
     - 1,559
     - 195
     - 221
   * - worst clock pin slew at SS (ps)
     - 119.0
     - 91.0
     - 76.8
   * - clock pins over 60 ps at SS
     - 11,563
     - 7,680
     - 4,809

Cell area of the tree on attempt 3, from the database: 3,169 clock gates (all
ICGx4) 970.2 um², 708 leaf and macro buffers 100.6 um², 338 level and head
buffers 115.3 um², 221 balance buffers 16.1 um².

Repair of attempt 1 in the tree stage:

- Setup before repair -96.35 ps on 347 endpoints, after +0.18 ps.
- ``[INFO RSZ-0046] Found 16315 endpoints with hold violations.``,
  ``[INFO RSZ-0032] Inserted 10983 hold buffers.``, worst hold after
  legalization -5.93 ps, setup -0.28 ps.
- Shift hold: 202 endpoints, worst -101.19 ps, 323 hold buffers, ending at
  +0.07 ps.
- The database then holds 16,026 cells named as hold buffers (1,633.7 um²),
  against 17,142 HB cells (1,750 um²) after run 19's functional repair.

Repair of attempt 3 in the tree stage: setup before repair -93.10 ps on 344
endpoints, after +1.01 ps. ``[INFO RSZ-0046] Found 16357 endpoints with hold
violations.``, the worst -54.21 ps, and ``[INFO RSZ-0032] Inserted 15617 hold
buffers.``; after legalization setup 0.00 ps and hold -0.77 ps. Counted in
the databases after the functional repair, attempt 3 holds 15,617 hold buffers
(1,592.6 um²) and attempt 1 15,703 (1,600.7 um²), so the RSZ-0032 line of attempt 1
counts fewer than it inserts. attempt 3's shift step found 176 endpoints, the
worst -100.80 ps, and inserted 300 hold buffers, ending at +0.97 ps.

Hold
----

Hold cells fell by only 9% against run 19 (17,142 HB cells, 1,750 um², after
its functional repair). Scan inputs make up most of them. Two scan-input
paths at FF on attempt 1's tree before repair, each between chain neighbours on
different branches::

    launch  ...level0_168/Y (BUFx16f)  193.5  u_icg_split24/GCLK (ICGx4, 8 loads)  210.3
    capture ...level0_157/Y (BUFx16f)  224.7  u_byte_gate.u_icg/GCLK (ICGx2, 8 loads) 251.4
    clock reconvergence pessimism  -21.7   library hold time  6.0   slack  5.9

    launch  ...level4_1/Y  102.6  ...  u_icg_split21/GCLK (ICGx4)  222.7
    capture ...level4_0/Y  118.7  ...  u_icg_split22/GCLK (ICGx4)  258.7
    clock reconvergence pessimism  -11.5   library hold time  7.4   slack -11.7

In the first, an ICGx2 with 8 registers was 10 ps slower than an ICGx4 copy
with 8, so every gate is an ICGx4 in attempt 3. In the second, two neighbours in one
chain sit on either side of the root's split, so nothing but the root is
common and the 5% derates act on 150 to 175 ps of each path. Chains stitched
in the order of the clock tree's leaves would avoid most such pairs. At 0 ps
margin 6,562 of 47,568 scan inputs missed hold on attempt 1's tree, and 12,803 at
5 ps.

Open
----

- ``core_clk`` insertion is 386.4 ps in ``func`` and 394.5 ps in ``capture``
  at SS on attempt 3, over the 350 ps limit, so the clock check ends with
  ``FAIL: clock trees in func/slow capture/slow``. rx insertion, every skew
  and every FF figure pass.
- Hold cells did not fall with the skew. Chains stitched in the order of the
  tree's leaves are the next step, in the placement stage.
- The ``scan_clk`` net reaches the three controllers unbuffered, and the
  ``shift`` arrivals at SS lie about 245 ps above ``func``, most of it on that
  net.
- Clock pin slew at TT on attempt 1, ``func``, estimated wires: 14 of 48,060 core
  clock pins over 60 ps (worst 63.2 ps at
  ``u_wr_combiner.gen_slot[9].gen_byte[45].byte_data[0]``, behind an ICGx2
  with 8 registers, which attempt 3 makes an ICGx4), none of 3,646 rx pins (worst
  56.1 ps) and none of cfg. TT was not read on attempt 3.
- Routing, extraction and sign-off were not run on these trees, and no layer
  range or non-default rule is set for clock nets.
- The clock check counts flops only. Macro clock pins of rx arrived at 276.4
  to 300.3 ps on attempt 1 (``capture``, SS), within the rx flop window plus 10 ps.

Run 22: scan clock feed
-----------------------

``scan_clk`` reached the three controllers on one unbuffered net from its
south pin (design review, row 36). Run 22 is run 21's flow with the feed of
``flow/scan_clock.tcl`` added to the tree stage (``fed618b``), on the same
placement::

    scan clock feed: 2 chains from (167.4, 0.1)

Clock check on the tree stage's database, SS, estimated wires:

.. list-table::
   :header-rows: 1

   * - mode
     - run 21 core min / max (ps)
     - run 22 core min / max (ps)
     - run 22 rx min / max (ps)
     - run 22 core with cfg skew (ps)
   * - func
     - 335.5 / 386.4
     - 335.6 / 386.5
     - 235.6 / 286.7
     - 50.9
   * - capture
     - 343.5 / 394.5
     - 343.6 / 394.6
     - 243.0 / 294.1
     - 50.9
   * - shift
     - 580.4 / 631.3
     - 475.5 / 526.5
     - 409.3 / 460.4
     - 50.9

The feed took 105 ps off every shift arrival and left the functional trees
as they were. Its repair matched run 21's: ``[INFO RSZ-0046] Found 16357
endpoints with hold violations.``, ``[INFO RSZ-0032] Inserted 15616 hold
buffers.``, hold -0.77 ps after legalization. Shift hold repair found 44 endpoints
(176 in run 21), the worst -87.88 ps, and ended at +0.24 ps with 181 hold
buffers (300 in run 21). The project's clock check
holds insertion to 350 ps at the ``rx_clk`` and ``core_clk`` pins, so in
shift, where the trees start at the ``scan_clk`` pin, it judges skew only.
The FF corner of run 22 was not read.

Global routing
--------------

Run 21 went on through global routing with the flow of ``2aa6abb``.
Pin access took 1,370 s on 8 threads. The router left no overflow::

    Total          9300851       2675731           28.77%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1902082 um

Repair on the global routes found 234 setup endpoints and left one at
-15.6 ps (``u_cpl_tracker.alloc_record[1]``). Hold repair found 2,174
endpoints and took them from -26.1 ps (TNS -2.80 ns) to -14.6 ps (TNS
-0.137 ns) in about 900 passes, then inserted cells for another 1,200
passes with neither figure moving, on scan inputs of the combiner's byte
lanes (``u_wr_combiner.gen_slot[9].gen_byte[56].byte_data[3]/SI``). The run
was stopped there, so no database of global routing was written and no
detailed routing or memory trial followed.
