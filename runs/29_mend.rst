Mend stage on run 28's layout, stopped in its route
=====================================================

Run 29 takes run 28's database after the threshold swap and tries the new
mend stage on it: a buffer at each data input that meets logic, slew repair
with the scan ports free of case analysis, and a new route of only the nets
that the repair changed, every other wire kept. No attempt finished its
route, so run 29 has no routed database and run 28 stays the layout of
record. Flow of ``ab9d49f`` for the fourth attempt and ``0428f84`` for the
fifth::

   make mend MEND_FROM=.../r28/.../5_5_vt.odb NUM_CORES=12

in a build folder that holds run 28's stages, with the ECO stage's
extraction of run 28 (the swap changed no wire).

Cause
-----

The ECO stage repairs with the functional constraints, which hold
``scan_mode``, ``scan_en`` and ``scan_in`` by case analysis. The timer
still counts slew on those nets (190 pins over the limit with the case
analysis on or off, the same count as sign-off's), but the repair left
them, most of them behind ``scan_mode`` (its synchronizers and a super-low
inverter with 27 loads at 0.99 ns). That the resizer passes over nets held
constant is likely, not shown. The 16 scan data inputs and ``scan_mode``
also meet their first cells with no buffer between.

Repair
------

With the case analysis lifted the repair reached every one of them::

   eco before mend      endpoints setup 104 hold 0, pins over slew 190 capacitance 1 fanout 0
   mend: 17 port buffers
   [INFO RSZ-0034] Found 637 slew violations.
   [INFO RSZ-0039] Resized 75 instances.
   [INFO RSZ-0038] Inserted 998 buffers in 568 nets.
   eco slew repair      slow setup wns       0.0 tns         0.0  hold wns      -2.7 tns        -2.7 ps
   eco slew repair      fast setup wns       0.0 tns         0.0  hold wns     -44.3 tns      -473.7 ps
   eco slew repair      endpoints setup 0 hold 54, pins over slew 0 capacitance 0 fanout 0

The 637 count holds every pin within the 15% slew margin. The legalizer
moved the 1,090 new and resized cells by 16.7 um at most, with the other
cells locked. These timing figures are of a reading with the scan ports
free, which no mode makes (the 104 setup ends before the repair are such
paths). The 54 hold ends at FF after it are real in the functional mode:
a session that makes the same repair on run 28's database and puts the
case analysis back reads the same -44.3 ps, into a line-buffer RAM behind
``hold15293``, an HB4 hold cell that the repair had sized up to BUFx2 for
its slew inside the margin. With the repair's two sized-up hold cells put
back, the worst hold end is -22.4 ps at FF (line-buffer
``record_size`` and ``record_key`` registers) and -1.0 ps on ``rx_clk``.
Held as dont-touch instead, the hold cells stopped the repair
(RSZ-3006, a buffer wanted in front of a dont-touch load). The stage now
puts hold cells back to their own size after the repair and repairs hold
in the functional mode before the route (``flow/mend.tcl`` after
``e765cc6``). The same session with both steps reads, on estimated wires
for the changed nets::

   restored 2
   [INFO RSZ-0046] Found 139 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   after hold repair: hold fast 5.0 ps, hold slow 15.6 ps, setup slow 20.0 ps, 0 pins over slew

The fourth attempt (``ab9d49f``) made the same repair and hold steps in
the stage, with the same figures; its timing summary after them, with the
case analysis back on the scan ports::

   mend: 2 hold cells back to their own size
   [INFO RSZ-0046] Found 139 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 40 hold buffers.
   eco repair           slow setup wns       0.0 tns         0.0  hold wns       0.0 tns         0.0 ps
   eco repair           fast setup wns       0.0 tns         0.0  hold wns       0.0 tns         0.0 ps
   eco repair           endpoints setup 0 hold 0, pins over slew 0 capacitance 0 fanout 0
   mend: 1153 cells added or resized
   mend: 1886 nets to route again (0 listed), 806 wires destroyed

(The summary prints 0.0 for a met slack.) These are on the ECO stage's
extraction for kept wires and estimates for the changed nets.

Route
-----

Five attempts, none finished:

.. list-table::
   :header-rows: 1

   * - attempt
     - nets routed again
     - route
     - why it stopped
   * - 1 (``e4c6668``)
     - none
     - none
     - the stage stopped on ``read_parasitics``: the split of the ECO
       stage's procs into ``flow/route_edit.tcl`` had left them out
       (``a7061be``)
   * - 2 (``a7061be``, 6 threads)
     - 15,191 (165 listed), 14,174 wires taken off
     - pin access 33 min; first iteration at 60% after 60 min with 26,139
       violations, 45.1 GB resident and the rest in swap
     - too many nets, and the memory was shared with a sign-off run
   * - 3 (``e765cc6``, 12 threads)
     - 1,766, 751 wires taken off
     - pin access 19 min; first iteration at 50% after 42 min with 7,622
       violations, 42.2 to 45.8 GB resident with up to 23 GB in swap
     - stopped to free the machine, since its remaining iterations, the
       threshold swap and finishing would have taken another two hours or
       more
   * - 4 (``ab9d49f``, 12 threads, the machine to itself)
     - 1,886 (40 hold buffers more), 806 wires taken off
     - pin access 19 min; 13,945 violations after the first iteration
       (1 h 23 min), 885 after the second (1 h 32 min); peak 47.8 GB
       resident with up to 28 GB in swap, 628% of 12 threads busy
     - the router stopped in its third iteration on ``DRT-1231`` (a pin
       without an access point) after 3 h 40 min of the stage; its
       database was not written
   * - 5 (``0428f84``, 12 threads, the machine to itself)
     - 1,891 (the flop of the fourth attempt moved first), 811 wires taken
       off
     - pin access 18 min; 14,025 violations after the first iteration
       (1 h 14 min), 927 after the second (1 h 19 min); peak 47.2 GB
       resident with up to 29 GB in swap
     - the router stopped at the start of its third iteration on
       ``DRT-1231`` on another flop after 3 h 17 min of the stage; the
       stage moved that flop and began the route again, which was stopped
       in its pin access, since it could not have ended, with the
       threshold swap and finishing, inside the working session

The second attempt routed again every net of each cell whose connections
changed, which for 568 split nets took the other nets of every load cell
too; the third takes only nets whose pins changed, moved or changed cell.
Its 165 listed nets came from the routing check's reports of run 28,
whose markers the check itself drops as tile-edge markers (run 28's
record), so the list was withdrawn.

The router keeps the other 154,000 nets' wires, but it still visits every
worker of the die in its first iteration and holds the whole design: its
footprint is that of a full route (47.6 GB resident in run 27's), whatever
the number of nets or threads. Its first iteration runs at about 10% in 5
to 15 minutes once it swaps. Run 26's route with kept wires stalled at
9,253 violations. The fourth attempt did not stall: it went from 13,945 to
885 violations in its second iteration, a steeper fall than the full
routes of runs 24 and 27 made in theirs (82,817 to 13,174, 87,291 to
13,422). Whether it moved kept wires or only the new ones was not looked
at.

Fourth attempt: DRT-1231
------------------------

::

   [INFO DRT-0199]   Number of violations = 885.
   [INFO DRT-0267] cpu time = 09:27:29, elapsed time = 01:31:38, memory = 37828.47 (MB), peak = 47798.55 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_beat_pipe.tap_data\[2926\]$_DFF_P_/D does not have access point
   Error: mend.tcl, 185 DRT-1231
   Elapsed time: 3:40:24[h:]min:sec. CPU time: user 73054.68 sys 10078.03 (628%). Peak memory: 48945720KB.

The ECO stage met the same error twice (runs 25 and 26), each time on a
flop's pin, and went through after the flop had moved a few microns. The mend stage had no such step. Since
``987d493`` it moves the cells of the pins that ``flow/mend_moves.txt``
lists (this flop's pin) at least 2 um aside before its route, with their
nets routed again, and a route that stops on DRT-1231 is taken up again,
twice at most, after the cells named have moved, as in the ECO stage.
Both use the ECO stage's procedures, now in ``flow/route_edit.tcl``.

A short run of the stage of ``987d493`` on the same database, stopped once
its detailed route had begun pin access, went through the repair with the
same figures, the move and the global route::

   mend: 1153 cells added or resized
   eco: u_beat_pipe.tap_data\[2926\]$_DFF_P_ moved by -10.53 um
   mend: 1 cells moved for pin access
   mend: 1891 nets to route again (0 listed), 811 wires destroyed
   eco mend: 1080 nets without wires or guides after global route
   eco mend: 0 nets without wires or guides after global route
   [INFO DRT-0165] Start pin access.

The nearest free place in the flop's row was 10.5 um away; its five nets
are routed again. The full route has not run again, since it would not
have ended, with the threshold swap and finishing after it, within the
working session.

Fifth attempt: DRT-1231 again
-----------------------------

The flop of the fourth attempt moved first, and the route went through
the same first two iterations at the same pace, then stopped at the same
point on another flop's D pin::

   eco: u_beat_pipe.tap_data\[2926\]$_DFF_P_ moved by -10.53 um
   mend: 1891 nets to route again (0 listed), 811 wires destroyed
   [INFO DRT-0199]   Number of violations = 14025.
   [INFO DRT-0267] cpu time = 07:50:49, elapsed time = 01:13:32, memory = 38256.60 (MB), peak = 47195.06 (MB)
   [INFO DRT-0199]   Number of violations = 927.
   [INFO DRT-0267] cpu time = 08:46:36, elapsed time = 01:18:32, memory = 37530.83 (MB), peak = 47195.06 (MB)
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_wr_combiner.gen_slot\[1\].gen_byte\[51\].byte_data\[3\]$_DFF_P_/D does not have access point
   eco: u_wr_combiner.gen_slot\[1\].gen_byte\[51\].byte_data\[3\]$_DFF_P_ moved by 5.832 um
   mend: DRT-1231 on 1 pins (u_wr_combiner.gen_slot\[1\].gen_byte\[51\].byte_data\[3\]$_DFF_P_/D), routing again

The retry works as written, but it costs a whole new route. The second
flop is now listed in ``flow/mend_moves.txt`` as well. All four stops of
this kind so far, two in the ECO stage (runs 25 and 26, on scan-enable
pins in the first iteration) and two here (on D pins at the start of the
third iteration), fell on ``SDFHx1_ASAP7_75t_L`` scan flops. Neither flop
of this stage was a cell that its repair had added, sized or legalized. The full routes of runs 24 and
27 met none. Why the router finds no access point for these pins in a
later iteration, after pin access had given them one, was not found; the
stop cannot be foreseen from the stage's logs, which name no such pin
before it.

The two full routes (runs 24 and 27) met no such stop, and each of the
four routes that kept wires (runs 25 and 26 in the ECO stage, attempts 4
and 5 here) met one, so the stage now takes every signal wire off after
its global route, as the ECO stage does since run 27, and routes the whole
block from the guides (``85ae843``). A full route costs about as much as
this one: run 27's took 3 h 20 min on 14 threads for all its iterations,
and the first two iterations here took 2 h 32 min on 12. A short run of
the stage of ``85ae843`` on the same database, stopped at the start of pin
access, moved both flops and left no net without guides::

   mend: 2 cells moved for pin access
   mend: 1896 nets to route again (0 listed), 816 wires destroyed
   eco mend: 0 nets without wires or guides after global route
   mend: wires of 154963 more nets destroyed, 0 nets without guides
   [INFO DRT-0165] Start pin access.

Whether the full route also meets DRT-1231 is not known until it runs.

Open
----

- The mend route needs the machine to itself for about four hours (the
  repair and pin access about 45 minutes, then a full route of about
  3 h 20 min, as in run 27), before the threshold swap (30 minutes) and
  finishing (21 minutes), so it has to start at the beginning of a working
  session.
- Hold and setup after the route: the stage's hold step has run, but no
  route has finished after it.
- Another pin may stop the route on DRT-1231, as the fifth attempt showed;
  each stop costs a new route, so one session holds one route, and a stop
  leaves the session without a mended layout.
- Whether the mended nets stay under the slew limit on routed wires.
