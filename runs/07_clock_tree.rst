Placement of the trial RTL and the first clock trees
====================================================

Run 7 took the RTL of commit 215c79a (about 124,000 cells, before the fixes
of the reset distribution, the combiner and the line buffer) from global
placement through placement repair and detailed placement, and then
through three attempts at the clock tree stage. It decided the reset
distribution, the cfg_clk tree latency and the hanging of the SRAM clocks.

Placement
---------

Placement repair inserted 9,074 buffers in 1,342 nets and took 7 minutes
on 8 threads. Timing at SS with ideal clocks and placement wires
(``make timing STAGE=3_place``):

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk WNS (ps)
     - core_clk TNS (ns)
     - rx_clk WNS (ps)
     - cfg_clk WNS (ps)
   * - func
     - -960.7
     - -2,524
     - +220.7
     - +403.7
   * - capture
     - -943.5
     - -2,081
     - met
     - met
   * - shift
     - met
     - 0
     - met
     - met

Failing core endpoints by unit: line_buffer 4,933, realigner 1,903,
cpl_tracker 900, wr_combiner 657, policy 35, rx_fifo 24. Most of the worst
paths started at the core reset synchronizer's last flop and ran through
chains of up to ten load-slew buffers that placement repair strings along a
net of thousands of pins:

::

   u_core_reset.stage2$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)        60.7
   _111557_/Y (AO21x2_ASAP7_75t_SL)                             99.6
   wire7500/Y (BUFx16f_ASAP7_75t_L)                            141.3
   load_slew7498/Y ... load_slew7488/Y (8 buffers)             465.0
   ...
   u_line_buffer.order_count[7]$_SDFF_PP0_/D                  1849.3
   slack (VIOLATED)                                           -960.7

The RTL now gives every unit its own registered copy of its domain's reset
(commit 3ecbffc), so that no reset net spans the block. At synthesis that
took the worst core path from -161.5 ps to -72.0 ps, and no failing unit's
worst path starts at a reset flop any more.

Clock tree
----------

The tree uses SLVT BUFx12, BUFx8 and BUFx4 with clock wires estimated on
M5, and the SRAM clock pins are taken off the net before the tree is built.

Attempt 1 repaired setup after the tree. WNS went from -1,038.8 ps to
-472.6 ps in 510 iterations and 20 minutes, at about 1 ps an iteration on
the same paths, so we stopped it. Setup repair at this stage is now
switched by ``CTS_SETUP_REPAIR`` and left off while the RTL misses the
period.

Attempt 2 repaired hold only. It found 19,674 endpoints, and after 3,800
iterations and 6,374 buffers (1.2% of the area) the worst was still
-333.8 ps at ``u_policy.l1_write``, a table write from the cfg_clk domain.
The tree builder balances each clock alone, and the cfg_clk tree of 289
sinks came out about 300 ps ahead of the core tree, while the two clocks
are timed as related. The clock tree hook now adds SLVT buffers at the
cfg_clk root up to the core tree's mean latency:

::

   cfg_clk tree: 26 delay buffers, mean latency 547.7 ps against core_clk 535.0 ps

Attempt 3 still found 19,559 hold endpoints, the worst at -313.5 ps on
the write data of an rx FIFO slice. At the fast corner that path read:

::

   clkbuf_3_0_0_rx_tree_clk_regs/Y (BUFx8_ASAP7_75t_SL)   13  132.0 fF   343.9
   u_rx_fifo.g_slice[0].u_ram.u_macro/wclk             slew 276.8   466.5
   slack (VIOLATED)                                                -261.8

The macro's clock pin had been hung on the net of its nearest register,
which in the small rx tree was an upper net with 13 loads spread over the
west side, so the macro got 122.6 ps of wire after it. The hook now hangs
each SRAM clock pin on the leaf whose buffer is nearest to the pin. The
remaining hold misses at the fast corner were small (worst -37.4 ps, an
AXI4-Lite input against the cfg_clk reference pin), so most of the 19,559
endpoints were within the 20 ps margin.

Open
----

- The core tree's mean insertion delay was 535 ps at SS against the
  specification's 350 ps. The tree is 5 to 6 levels deep behind 890 clock
  gates and the controller.
- Setup after the tree was -1,039 ps on this RTL. The next run uses the
  RTL of commit 3ecbffc with the scan chains stitched and the controllers
  placed.
- Hold repair was not run to its end in any attempt.
