ECO stage taken up at the detailed route
========================================

Run 26 continues run 25 (its record, *ECO stage on the routed layout*)
from the placed database that its ECO stage wrote before the detailed
route, with the stage of ``cecda37``
(``make eco ECO_RESUME=.../eco/round1_placed.odb ECO_ROUNDS=1``, 14
threads). The repair, its legalization and its figures are run 25's.

Why run 25 lost nets
--------------------

Run 25's route ended with no violation, and the stage then stopped on its
routed-net check with 210 nets open (``ODB-0232``). The new check of the
stage counts the signal nets of two pins or more that have neither wires
nor guides. Run 25's placed database, written after the global router's
incremental mode had closed and before any detailed route, already held
251 of them::

   eco round 1: 251 nets without wires or guides in the placed database

Every one of them is a net that the repair made: the output net of a slew,
setup or hold buffer, such as ``net19423`` from a ``BUFx3`` to a flop's D
pin and an ``OA21x2`` input 47 um away. The repair runs before the
incremental mode opens, so the router takes each such net in as known and
unrouted. Marking a net by connecting one of its pins again makes the
router route it again only where a pin has left its gcell, which a cell
that legalization did not move across a gcell boundary never does. Marking
the 251 nets a second and third time left all 251 open, and the stage
stopped before the detailed route, as it now must::

   eco round 1 resumed: 251 nets without wires or guides after global route
   Error: eco.tcl, 502 eco round 1 resumed: nets without wires or guides: net19755 net19750 ...

In run 25, 41 of them ended up routed and 210 did not.

Fix
---

Inside the incremental mode the stage now makes each such net again under
its own name (the old net is renamed, its pins move to a new net, and the
old one is destroyed), and the router routes it as a new net. On run 25's
placed database that left none open::

   eco round 1 resumed: 0 nets without wires or guides after global route

The stage also writes the routed database before its checks, so that a
check that stops the stage no longer loses the route.

Route
-----

The cell of run 25's DRT-1231 moved again by 2.05 um before the first
route. The router then stopped at the same point of its first iteration on
another scan-enable pin::

   [ERROR DRT-1231] Pin u_realigner.pay_main_data\[288\]$_DFF_P_/SE does not have access point
   eco: u_realigner.pay_main_data\[288\]$_DFF_P_ moved by -4.644 um

and the route after that move went through. Each such stop costs about 25
minutes: 11 minutes of pin access and the first part of the iteration.

The route did not converge. Its first three iterations left more
violations than run 25's (94,895, 22,694 and 19,488 against 85,785,
13,308 and 10,558), and from the fifth iteration to the twentieth each
iteration took 12 seconds or less and left the count where it was::

   [INFO DRT-0195] Start 4th optimization iteration.
   [INFO DRT-0199]   Number of violations = 9269.
   [INFO DRT-0195] Start 20th optimization iteration.
   [INFO DRT-0199]   Number of violations = 9253.

The 9,253 violations are spread over the whole block (no 20 um square holds
more than 424 of them); most are shorts and end-of-line keep-out on M2 to
M5::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    189      0     66      0      4      0      2      0
   EOL                  0    122      0    134      0     91      0     24      0      5      0      0
   Metal Spacing       11    178      0    266      0     87      0     18      0      7      0      0
   Short                0   1279     59   1624      4    939      2    363      0    343      0      9
   eolKeepOut           0   1341      0    902      0    848      0    291      0     45      0      0

They involve 5,937 nets. Of the 4,523 of those found by name in the placed
database, 3,236 had kept their wires from run 24 and 1,287 had lost them,
against 95% of all signal nets that kept theirs. The router loads a net
with wires as already routed, and in its incremental rip-up mode leaves
such nets out of its workers, so wires that were never routed again are a
likely cause; this is not shown. Every net was routed in the end
(``design_is_routed`` passed), so the renewal of the 251 nets worked.

The stage wrote its database with the violations, since it only reported
them. It now stops on any violation the router leaves, after writing the
routed database, and it takes the wires off every signal net before the
detailed route, so that every net is routed again from its guides
(``9e26365``). That costs nothing extra, since the route of a round is a
full route either way. No run has tried it yet.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 25
     - run 26
   * - nets without wires or guides before the route
     - 251 (not checked then)
     - 0 after the renewal
   * - DRT-1231 stops
     - 1
     - 1 more, on another flop
   * - violations after iterations 0 to 3
     - 85,785 / 13,308 / 10,558 / 327
     - 94,895 / 22,694 / 19,488 / 9,577
   * - violations at the end
     - 0 after 6 iterations
     - 9,253 after 21
   * - open nets after the route
     - 210
     - 0
   * - setup at SS, the stage's own extraction
     - -27.6 ps, 62 endpoints, TNS -0.39 ns
     - -18.9 ps, 46 endpoints, TNS -0.31 ns
   * - hold, the stage's own extraction
     - met
     - met
   * - pins over the slew limit at SS
     - 1,851
     - 1,890
   * - stage time, peak memory
     - 4 h 0 min, 48.7 GB resident
     - 3 h 43 min, 48.8 GB resident and up to 27.2 GB in swap

Finishing and hand-off
----------------------

The flow's final report step wrote the final database, DEF and netlist from
the ECO database, and the GDS was merged from them while the report's own
extraction went on (the steps of ``make finish``, with the GDS step started
as soon as the DEF existed). ``make handoff`` then wrote every hand-off view
from sign-off's extraction of this layout, two views at a time, in 36
minutes. The committed LEF and six timing models are these views.

Project checks on the final database:

- ``make check-final``: the floorplan and scan check's 12 rules pass.
- ``make check-cells``: 55.90% utilization (29,382 um² of cells and taps,
  9,502 um² of macros, core 69,561 um²) and 9.03% SLVT cells (13,797).
- ``make check-scan``: the shift simulation of the final netlist passes on
  16 chains in 3,231 cycles.
- ``make check-clock`` at SS: ``rx_clk`` 270.4 ps insertion with 39.8 ps
  of skew; ``core_clk`` 430.9 ps in ``func`` and 439.2 ps in ``capture``,
  with 102.5 ps of core and cfg skew, against 350 and 80 ps.
- ``make check-model``: each of the six models against flat timing of this
  layout in its mode and corner, every figure within 0.01 ps (largest
  +0.01 ps, cfg_rst_n setup in shift at FF).
- ``make check-clock`` at FF in func: ``core_clk`` 312.2 ps with 83.8 ps
  of core and cfg skew, ``rx_clk`` 185.6 ps with 33.0 ps.

Sign-off groups
---------------

The sign-off groups ran side by side with ``--only`` from the checks and
constraints of ``cecda37``, since a whole run with ``--record`` would not
have ended in the time left (run 12's timing audits alone took three
hours). Results when this was written:

- pass: placement (4 of 4), grid (7 of 7), macros (15 of 15), size (2 of 2).
- structure (7 of 8), equiv (6 of 7) and crossings (9 of 10) fail only on
  the pending rows of run 12's 48 registers without a clock, under which
  nothing fails now; the rows are removed. Equivalence compared the final
  netlist with scan_en and scan_mode at 0.
- lvs fails one item (6 of 7): 45 wires, vias or pins of the database are
  missing from the GDS, for example on M2 at (190.374, 4.743) um. The cause
  has not been looked for; run 12's GDS passed.
- Timing reports of the slack group: setup -18.9 ps at SS in func and
  capture, +138.2 ps at TT in func and +137.4 ps in capture, +201.7 ps at
  FF in func, +391.7 ps in shift
  at SS; hold +16.0 ps at SS, +10.6 ps at TT and +2.5 ps at FF in func, and
  +16.0 ps in shift and capture at SS, -0.4 ps in shift at FF on one endpoint
  (``u_rx_fifo.u_sync_core_request.q`` to
  ``u_rx_fifo.u_sync_rx_answer.stage1``). 1,890 pins over the slew limit at SS
  in func, 1,272 of them test-enable inputs of split clock-gate copies.
- gatesim passes 23 of 24 items: the final netlist fails the reset_all test
  from every start (59 errors from cycle 7173, a completion for queue 503
  with no packet pending). rtl passes 4 of 6: in its random cycles 9,999 of
  47,098 registers and 32 of 2,362 macro inputs differ from the RTL, with
  849 RTL registers and 624 netlist registers left without a partner. Run
  12's like figure was put down to its 48 registers without a clock, which
  this netlist does not have; neither cause has been looked for.
- routing, drc, the timing audits, power and ir had not ended when this
  was written, and were stopped.

Findings after the run
----------------------

The 45 shapes that lvs found missing are wire ends. The router ends some
wires on a short tail whose last point has an extension of 0::

    NEW M3 ... VIA23 ( 200640 * ) ( 200637 * 0 )

The database makes a shape of each segment, so the segment that ends at
200640 keeps half a width (9 nm on M2 and M3) of extension there, while the
GDS stream reads the path as one polyline and stops it at 200637. Where no
other wire covers the 6 nm between, lvs reports a database shape missing
from the GDS. The final DEF has 45 path ends of this kind, as many as lvs
reported, and the first point that lvs names (M2 at 190.374, 4.743 um) is
the middle of such a 6 nm piece. The finishing step now moves each such tail point to
half a width past the point before it (``flow/def_wire_ends.py``, ``e21793d``),
which leaves the database's shape as it was and makes the GDS draw it too.
On run 26's layout, streamed again from the rewritten DEF, ``signoff run
--only lvs`` passes all its items (483 s).

The reset_all failure of the final netlist comes from the bench. All 59
errors fall in the last 69 core cycles, inside the scan reset check that
follows the test, which sets ``scan_mode`` and ``scan_en`` and lets six
``scan_clk`` edges pass. The final netlist's chains shift in that time, so
the port monitors see the shifted contents and ``s_axis_tready`` takes its
scan input rather than its reset. The RTL has no chains and passes.

The rtl check's list of unproved points shows that synthesis regroups
unpacked two-dimensional arrays. The completion tracker's ``lines``
(64 entries of 9 bits) comes out as 16 words of 36 bits, named
``lines[0..15][0..35]``, so RTL register ``lines[10][0]`` is paired with
another bit of the same name. Of the 849 RTL registers without a partner,
637 belong to such arrays (``lines``, the combiner's ``age``, ``earlier``,
``next`` and ``state``, the line buffer's ``read_row`` and ``write_row``, the
tracker's ``status``). That the regrouping causes most of the differences is
likely, not shown.

Open
----

- A clean route of the ECO round: the stage now takes every wire off
  before routing (``9e26365``), not yet run.
- The last 19 ps of setup, the 1,890 slew pins (most on scan-enable nets
  that the new tree stage buffers), the core tree's insertion and skew.
- The final netlist's reset_all failure (a bench fix) and the rtl check's
  register differences (synthesis to keep the RTL's array shapes).
