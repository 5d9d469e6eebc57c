ECO round from run 26's routed layout
=====================================

Run 27 starts a new ECO round from the routed database that run 26's stage
wrote (9,253 routing violations, every net routed) and from that stage's own
extraction, with the stage of ``9b5b9e9``::

   make eco ECO_FROM=.../r26/.../eco/round1_routed.odb \
       SPEF_SS=.../r26/.../eco/final.spef SPEF_FF=.../r26/.../eco/final.spef ECO_ROUNDS=1

on 14 threads. Two changes of the stage are tried for the first time: every
signal net loses its wires before the detailed route and is routed again
from its guides (``9e26365``), and the scan-enable nets that feed clock-gate
test enables get the tree stage's buffer trees ahead of the slew repair
(``9b5b9e9``).

Repair
------

The round started from run 26's figures and took setup at SS to +0.13 ps
on the repair's own estimate::

   eco before round 1   slow setup wns     -18.9 tns      -314.6  hold wns       0.0 tns         0.0 ps
   eco before round 1   endpoints setup 46 hold 0, pins over slew 1890 capacitance 0 fanout 0
   enable trees: 277 buffers on 95 nets
   [INFO RSZ-0038] Inserted 51 buffers in 35 nets.
   [INFO RSZ-0051] Resized 24 instances: 4 up, 0 up match, 0 down, 20 VT
   [INFO RSZ-0032] Inserted 72 hold buffers.

The enable trees are the same 277 buffers on 95 nets that the tree stage's
step gives on run 24's tree database. Legalization moved 431 cells, at most
19.2 um, with no failure. 10,171 nets were touched, 130 of them made again
inside the router's incremental mode, and none was left without guides.

Route
-----

With every wire taken off, the route converged as run 24's full route did,
with no access-point stop::

   violations after each iteration
   run 24 (full route)   82,817 / 13,174 / 10,043 / 341 / 20 / 6 / 6 / 0
   run 26 (ECO, wires kept)  94,895 / 22,694 / 19,488 / 9,577 / 9,269 / ... / 9,253
   run 27 (ECO, wires off)   87,291 / 13,422 / 9,914 / 306 / 10 / 2 / 2 / 0

This supports run 26's reading that the kept wires held that route: nets
with wires are loaded as routed and the incremental rip-up leaves them out.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 26
     - run 27
   * - routing violations
     - 9,253 after 21 iterations
     - 0 after 8
   * - wire length, vias
     - 1,691,879 um
     - 1,698,528 um, 2,095,013 vias
   * - setup at SS, the stage's own extraction
     - -18.9 ps, 46 endpoints, TNS -0.31 ns
     - -9.1 ps, 18 endpoints, TNS -0.08 ns
   * - hold, the stage's own extraction
     - met
     - met
   * - pins over the slew limit at SS
     - 1,890
     - 313
   * - cells added, resized, removed by the round
     - 714, 80, 5 (run 25's repair)
     - 406, 25, 1
   * - stage time
     - 3 h 43 min
     - 3 h 59 min (route 3 h 20 min)
   * - peak memory
     - 48.8 GB resident, up to 27.2 GB in swap
     - 47.6 GB resident, up to 31.5 GB in swap

The repair estimated +0.13 ps of setup; the extracted route gives -9.1 ps.
Nets that the repair made are estimated from placement, and the route of
every net changed, so a round's estimate is worth about 10 ps here.

Finishing and sign-off groups
-----------------------------

The final report wrote the database, DEF and netlist, and the GDS was
streamed from the DEF after the wire-end rewrite, which moved 43 path ends.
The sign-off groups ran with ``--only`` from the checks of ``10ec2c6``,
side by side with the project's checks and the hand-off views. Results
when this was written:

- pass: lvs (7 of 7, first time since run 12), grid, placement, macros,
  size, structure, equiv, crossings, gatesim, power and ir. Gatesim runs
  every test on the synthesised and the final netlist with the bench of
  ``10ec2c6``, whose scan reset check judges the reset after the capture
  pulses; run 26's reset_all failure is gone. The static drop with
  the workload's activity is 15.8 mV on VDD and 16.3 mV on VSS at TT (2.26%
  and 2.33%).
- rtl passes 4 of 6, with the same 9,999 registers and 32 macro inputs as
  run 26; the netlist still has the regrouped arrays of the old synthesis.
- Timing reports (sign-off's extraction): setup -12.4 ps at SS in capture and -10.0 ps in func,
  worst from the ``wr_req_ready`` input to
  ``u_line_buffer.line_sent_record[4]``, next -9.1 ps from
  ``u_realigner.pay_main_held[0]`` to ``u_cpl_tracker.lines[2][26]``;
  +473.5 ps at TT, +595.7 ps at FF, +792.6 ps in shift at SS. Hold +15.6 ps
  at SS, +17.4 ps at TT and +11.8 ps at FF in func, +12.5 ps in capture at
  FF, +15.6 ps in capture at SS and +30.2 ps in shift at SS; -0.6 ps in
  shift at FF on the one endpoint that missed in run 26
  (``u_rx_fifo.u_sync_core_request.q`` to
  ``u_rx_fifo.u_sync_rx_answer.stage1``).
- 314 pins over the slew limit in shift at SS (62 at TT, 57 at FF). By net
  they are a level of BUFx2 fanout-tree cells with 17 loads each (8 nets),
  a realigner flop's output with 31 loads, an inverter with 28, the
  ``scan_mode`` port with 16 loads and the controllers' ``scan_mode``
  synchronizers. The round's slew repair found only 35 nets over the limit
  on its estimates; why it left these is not known yet.

Sign-off's routing group passes 4 of 22 items. It finds 25,074 rule
violations in the layout, where the router reported none::

   fail rules/Corner_Spacing/M2: 2238
   fail rules/Corner_Spacing/M3: 15519
   fail rules/Corner_Spacing/M4: 6657
   fail rules/Corner_Spacing/M5: 592
   note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The ECO stage placed the fill, extracted the layout for its own timing
report and then wrote its database, so the router's patch wires were gone
from it. The stage now writes each round's result before any extraction
and copies the last one to its output (not yet run). The GDS and views of
run 27 come from the database without patches.

Project checks on the final database with sign-off's SPEF: ``make
check-final`` 12 of 12 rules, ``make check-cells`` 55.98% utilization and
9.01% SLVT, ``make check-scan`` 16 chains in 3,231 cycles, ``make
check-clock`` core insertion 429.4 ps in func and 437.8 ps in capture at
SS, core with cfg skew 102.0 ps at SS and 83.8 ps at FF, rx 270.6 ps and
40.0 ps.

Open
----

- The patch wires: finish again from the round's routed database with
  fill placed and no extraction before the write, and judge routing again.
- Setup by 10 ps at SS and the 313 slew pins: a third round with a setup
  margin and a slew margin in the repair, and buffer trees for the scan
  control nets; each round is another full route.
- The core tree's insertion and skew.
