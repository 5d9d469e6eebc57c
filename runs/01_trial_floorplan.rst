Trial floorplan on the early RTL
================================

Before the top level existed, we took the units that were written (MAC
ingress, input FIFO, beat pipe, reset synchronizers and clock controllers)
through the flow inside a top with the final port list and the fourteen
macros, the missing units replaced by a few registers. The netlist had
29,130 cells and was thrown away afterwards. The run fixed four things in
the flow scripts.

Power grid
----------

The first grid went from M6 straps straight to M8. pdngen refused it:

::

   [WARNING PDN-0178] Remaining channel (2.1600, 2.1510) - (266.2200, 167.1390) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run horizontally, so they never cross and no via can join
them. A stack from M6 to M9 was accepted, but it lands an M7 and M8 pad at
every crossing and would block far more of M7 than straps do. We added
narrow M7 straps (0.544 um, one pair per 10.8 um, about a tenth of the M7
tracks) between M6 and M8, with the cut pitches that the deck needs from M6
to M7 and from M8 to M9.

Line-buffer channel
-------------------

With each line-buffer pair facing one 14 um channel, routability-driven
global placement stalled near 0.5 overflow and then diverged:

::

   [INFO GPL-0043] Average top 0.5% routing congestion: 4.3052
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, ...

The pair brings 1,042 pins into that channel, against roughly 900 vertical
tracks on M3, M5 and M7 across 14 um. The shared channel is now 28 um wide.
Routability-driven placement stays off until routing is tried on the full
design.

Macro snapping
--------------

``place_macro`` snaps each macro so that its pins sit on M4 tracks. The
FIFO macros are 28 um tall, which is not a whole number of 48 nm tracks,
so two stacked macros overlapped (MPL-0041). The rows of the FIFO columns
are now 28.08 um apart (585 tracks). For the same reason a macro placed
flush with the north core edge ended 18 nm beyond it, so macros on that
edge now stand one track below it.

Scan swap
---------

The first scan swap ran as a hook inside the floorplan step. Replacing a
flop deletes the instance that the crossing exceptions name, and the timer
drops it from them. The constraints written at the end of the step then
held exceptions with an empty endpoint list:

::

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {rx_clk}] 940.9999

That is a bound on every path from rx_clk. The swap is now a step of its
own between the floorplan and macro placement, with no constraints loaded,
and the next step reads the constraints again by name.

Not checked
-----------

Nothing of this run was timed, and no DRC was run on its grid. The cut
pitches above the M6 straps come from the flow notes and have not yet been
through the deck.
