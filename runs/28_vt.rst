Run 27's route finished with its patch wires, and a threshold swap
===================================================================

Run 28 takes run 27's routed database as the router left it, before the
ECO stage's fill and extraction, and finishes it; a new stage after the ECO
stage mends setup, slew and hold by swapping cells between their low and
super-low threshold flavours, which needs no routing. Flow of ``fb7aedf``::

   make eco ECO_ROUTED=.../r27/.../eco/round1_routed.odb ECO_ROUNDS=1
   make vt        # VT_SETUP_MARGIN=20, VT_HOLD_MARGIN=3
   make finish

on 8 threads, in a build folder that holds run 27's stages up to the route.

The ECO stage, taken up at the fill
-----------------------------------

The stage read the routed database, took the router's violation count from
the report beside it, placed the fill, wrote its result before any
extraction and extracted it for its own report::

   eco round 1: taken up from .../r27/.../eco/round1_routed.odb after its detailed route
   eco round 1: 0 router violations in .../r27/.../eco/round1_drc.rpt
   [INFO DPL-0001] Placed 224494 filler instances.
   Elapsed time: 8:57.97[h:]min:sec. ... Peak memory: 4750884KB.

Threshold swap
--------------

The low and super-low flavours of each cell have the same size and the same
pin shapes in the kit's abstracts (they differ only in the threshold layers
of the obstructions), so a swap keeps every wire. The stage times each
mode in its own session with both corners and the ECO stage's extraction,
and reads the constraints as sign-off does. Its first reading of func at
SS agrees with the ECO stage's own extraction of run 27 (-9.1 ps on 18
endpoints); sign-off read -10.0 ps on the same wires.

Two earlier tries of the stage on run 27's final database were stopped and
their causes fixed before this run. The first read the SDC without
``clock_tree_built``, so clocks were ideal and the port delays did not
count from the clock arrival: it read -2.2 ps where sign-off reads -10.0.
The second (``422296a``) left -2.0 ps on one path from
``u_policy.rec_valid`` to ``u_cpl_tracker.alloc_record[1]`` whose logic was
already super-low, behind a low-threshold flop; the trials now take the
launching and capturing flops too (``fb7aedf``)::

   vt func    before       worst setup -9.1 ps, hold 3.2 ps; endpoints setup 18 hold 0, pins over slew 313 capacitance 0
   vt func setup pass 1: 1129 cells on paths within 20 ps, 808 swapped
   vt func setup pass 2: 149 cells on paths within 20 ps, 30 swapped
   vt func setup pass 3: 146 cells on paths within 20 ps, 23 swapped
   vt func setup pass 4: 127 cells on paths within 20 ps, 17 swapped
   vt func setup pass 5: 84 cells on paths within 20 ps, 3 swapped
   vt func setup pass 6: 72 cells on paths within 20 ps, 0 swapped
   vt func setup trial: u_policy.rec_valid$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SL, u_cpl_tracker.alloc_record[1]$_SDFFE_PP0P_/D -1.952660 to 18.844259 ps
   vt func setup trial: hold20073 HB4xp67_ASAP7_75t_L to SL, u_line_buffer.line_sent_record[4]$_DFFE_PP_/D 11.559309 to 32.886692 ps
   vt func setup trials: 5 ends within 20 ps, 6 swaps kept
   vt func    after setup  worst setup 13.7 ps, hold 3.2 ps; endpoints setup 0 hold 0, pins over slew 314 capacitance 0
   vt func slew pass 1: 314 pins over the limit on 25 driving cells, 19 swapped
   vt func slew pass 2: 190 pins over the limit on 16 driving cells, 0 swapped
   vt capture after setup  worst setup 20.0 ps, hold 3.2 ps; endpoints setup 0 hold 0, pins over slew 190 capacitance 0
   vt shift   before       worst setup 391.8 ps, hold -0.6 ps; endpoints setup 0 hold 1, pins over slew 190 capacitance 0
   vt shift hold: u_rx_fifo.u_sync_rx_answer.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L to SL, u_rx_fifo.u_sync_rx_answer.stage1$_DFF_P_/D -0.611233 to 0.629163 ps
   vt shift   after hold   worst setup 391.8 ps, hold 0.6 ps; endpoints setup 0 hold 0, pins over slew 190 capacitance 0

908 swaps were kept (881 setup, 6 setup trials and 19 slew in func, 1 setup
in capture, 1 hold in shift; 4 hold trials went back), most of them BUFx6f
repair buffers (139), AO21x1 (102) and AND2x2 (81). The shift miss of runs
26 and 27 is the FIFO reset handshake's first synchronizer stage: with the
capturing flop super-low, its hold requirement falls by more than its
clock-to-output, and the end goes from -0.6 ps to +0.6 ps. The sessions
took 6 to 13 minutes each (30 in all) and peaked at 5.1 GB.

Of the 314 slew pins, the drivers' swap took 124 under the limit; 190 stay,
on 16 nets whose driver is a port (``scan_mode``, ``scan_in[15]``), already
super-low (the inverter with 27 loads over 146 by 93 um, at 0.99 ns), or
too weak even so. These need buffers, and so a route.

Finishing
---------

``make finish`` wrote the final database, DEF and netlist and streamed the
GDS in 21 minutes. With the patch wires kept, the wire-end rewrite found no
zero-extension tail to rewrite (run 27, without patches: 43)::

   def_wire_ends: 0 of 4151622 routed paths end on a zero-extension tail that the GDS stream would draw short; rewritten

Sign-off
--------

One full ``signoff run signoff/kithara_hse.toml --record`` on the final
layout, from the checks of ``fb7aedf`` with 8 jobs, beside ``make
handoff``, ``make check-model`` and the project's checks on its SPEFs.
Groups in the order they ended (seconds from the start)::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 82 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  design       14 of 14 items passed, 132 s
   PASS  bench        18 of 18 items passed, 226 s
   PASS  placement    4 of 4 items passed, 254 s
   PASS  grid         7 of 7 items passed, 376 s
   PASS  coverage     3 of 3 items passed, 417 s
   PASS  equiv        6 of 6 items passed, 840 s
   PASS  lvs          7 of 7 items passed, 1120 s
   PASS  crossings    9 of 9 items passed, 1880 s
   PASS  gatesim      24 of 24 items passed, 2713 s
   PASS  power        5 of 5 items passed, 3160 s
   OPEN  rtl          4 of 6 items passed, 3397 s
   PASS  drc          3 of 3 items passed, 3551 s
   OPEN  mutants      1 of 2 items passed, 3667 s
   PASS  ir           2 of 2 items passed, 4088 s
   PASS  macros       15 of 15 items passed, 4636 s
   OPEN  electrical   9 of 19 items passed, 4871 s
   PASS  parasitics   3 of 3 items passed, 4876 s
   FAIL  slack        54 of 55 items passed, 4894 s
           fail pending/*: nothing fails under the pending row kithara_hse:slack:*: remove the row
   PASS  corners      14 of 14 items passed, 4894 s

The slack group fails only on its pending row: every setup and hold item
passes, and the row is removed. Worst slack in sign-off's reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func
     - +18.6 ps
     - +138.8 ps
     - +202.9 ps
     - +15.6 ps
     - +11.1 ps
     - +2.1 ps
   * - capture
     - +16.3 ps
     - +137.9 ps
     - +201.3 ps
     - +15.6 ps
     - +11.1 ps
     - +0.5 ps
   * - shift
     - +391.8 ps
     - +400.3 ps
     - +409.6 ps
     - +15.6 ps
     - +11.1 ps
     - +0.6 ps

Run 27 read -10.0 ps and -12.4 ps of setup at SS in func and capture, and
+11.8 ps and +12.5 ps of hold at FF: the super-low cells took 27 to 29 ps
of setup at SS and up to 12 ps of hold at FF. The swap stage guarded hold
on its own two-corner reading, which is more pessimistic than sign-off's
(3.2 ps against 11.8 ps in func before the swap), and the thin figures at
FF are still met.

- electrical: 190 pins over the slew limit at SS in every mode (58 at TT,
  54 at FF), worst ``_187172_/A2`` at 0.99 ns against 0.32 ns, and 18
  ports meet logic with no buffer between (``scan_in[0..15]`` and
  ``scan_mode`` among them).
- mutants: 23 of 30 (76.7%, the bar is 85%), control 17 of 20. With the
  bench of ``10ec2c6`` one survivor is new against the 24 of 30 of
  ``42cf1c1``: ``rtl/cpl_tracker.sv:478``, ``added == 3'd0`` stuck at 1 in
  ``lines_zero_next`` (mutant 26), which marks a record's lines as all
  sent when its last line leaves in the cycle that a new one is added. No
  better test has been written for it yet. Made by hand in every record at
  once, the same change fails 8 of the 12 tests on the scoreboard's check
  that a completion never precedes a byte of its packet, so the survivor is
  likely the comparator of one record that the bench seldom allocates (not
  shown). A directed phase of single packets with the header response
  latency swept from 1 to 20 cycles did not catch the hand-made change in
  its own packets, since one packet at a time uses only record 0, and was
  not kept. A test needs to hold the low records pending first.
- rtl: the same 9,999 registers and 32 macro inputs as runs 26 and 27 (the
  old synthesis).
- drc: 3 of 3 items, the deck on 150 of the die's 748 windows.
- power: the instance table of the group sums to 111.77 mW for the cells
  (run 27: 111.75 mW); the run's figures are written at its end.
- rebuilt failed in the full run, since the views were still being written
  (no file at ``handoff/kithara_hse.lef`` at 0 s); with run 28's views
  committed, ``signoff run --only rebuilt`` passes 7 of 7 items, and its
  pending row is removed.

The routing group checked its first strip of the die by the router's own
rule check and found 21 violations where the router had reported none::

   4 violation type: Corner Spacing
  12 violation type: Lef58EolKeepOut
   2 violation type: Lef58SpacingEndOfLine
   3 violation type: Metal Spacing

on M2 for ``u_rx_ingress.skid_clk_split4``, ``_068641_`` and
``fanout_tree_797_net2999``, and on M4 for ``clock_core_level0_81_net``.
The other strips, the shift audit (the func and capture audits took about
65 minutes each), the clocks, constrained, sdc, exceptions, goals and
record groups had not ended after about 3 h 25 min, and the run was
stopped at landing without a verdict line; the record file was not
written.

The routing group then ran alone (``signoff run --only routing``, 4 jobs,
53 minutes) and passed every item::

   rules      0 violations
   opens      0 of 155783 signal nets open
   shorts     0 shorts
   inside     0 signal nets have a wire or pin wholly outside the die

The check tiles the die twice. Its first tiling's reports hold 418
markers on 165 nets (all M2 to M5 end-of-line, spacing and corner rules),
the second's 115, and it keeps none: a bare ``drt::check_drc`` reports
false markers at its tiles' edges, which the check leaves out. The 21 of
the stopped run were such markers. A bare check of the database itself
over a 20 by 70 um box reported the same two M2 markers, although the
database holds the M2 segment between the two via pads that the markers
span. The routing pending row is removed.

A second full run with ``--record`` (8 jobs) was stopped after 2 h 1 min,
when the mend stage of run 29 needed the memory: lock, rebuilt, size,
design, structure, bench, placement, coverage, grid, equiv, crossings,
gatesim, drc, parasitics, corners, slack (54 of 54), lvs and power passed,
rtl, mutants and electrical were open as above, and the routing, ir,
macros, clocks, constrained, sdc, exceptions, goals and record groups had
not ended.

Project checks on sign-off's SPEF: ``make check-final`` 12 of 12 rules,
``make check-cells`` 55.98% utilization and 9.61% SLVT (14,723 cells),
``make check-scan`` 16 chains in 3,231 cycles, ``make check-clock`` the same
tree figures as run 27 (core insertion 429.4 ps in func and 437.8 ps in
capture at SS, core with cfg skew 102.0 ps at SS and 83.8 ps at FF; rx
270.6 ps and 40.0 ps), since the swap leaves every clock cell as it was.
``make check-model``: all six models within 0.01 ps of flat timing (3,090
to 3,356 figures each). ``make handoff`` took 33 minutes beside the
sign-off run.

Open
----

- 190 slew pins and 18 unbuffered scan ports: buffers, and so a new route
  of the nets they change (run 29).
- Mutant 26 needs a better test.
- The core tree's insertion and skew.
