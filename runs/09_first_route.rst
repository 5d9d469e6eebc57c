First routing attempt on the run-8 placement
============================================

Run 9 took the run-8 placement (RTL of commit 7cf7c61) through the clock
tree and global routing, to see what routing and sign-off would meet
before the timing work was done. Setup and hold repair were left out
(``CTS_SETUP_REPAIR=0 CTS_HOLD_REPAIR=0``, and ``SKIP_INCREMENTAL_REPAIR=1``
at global routing), since with the core clock missed by 0.9 ns they run
for hours on the same paths. The database is therefore not a candidate
for sign-off, and no GDS came out of it.

Clock tree
----------

The tree was built with the hooks of run 8a: 300 delay buffers from the
tree builder and 25 at the cfg_clk root (mean latency 534.6 ps against
519.8 ps on core_clk). Setup at SS with estimated wires after the tree:
WNS -954.2 ps, TNS -2,484 ns.

Global routing
--------------

Global routing on M2 to M7 ended with no overflow on any layer, 141,495
nets and 1,825,961 um of wire, and antenna repair found no violation:

::

   Layer   Resource   Demand    Usage (%)   Overflow
   M2      1541600    557872    36.19%      0
   M3      2275938    811265    35.65%      0
   M4      1748016    597143    34.16%      0
   M5      1784380    289260    16.21%      0
   M6      1224616    298405    24.37%      0
   M7      1240274     77340     6.24%      0
   Total   9814824   2631285    26.81%      0

Pin access took 26 minutes on 8 threads (3 CPU hours) and global routing
9 to 10 minutes. The first attempt was stopped when the stock flow started
its timing repair after global routing.

Detailed routing
----------------

Detailed routing on 8 threads was stopped by the machine's out-of-memory
killer after 45 minutes, 40% through its first iteration with 18,381
violations counted so far. Its memory rose to 38.6 GB within 18 minutes
and peaked at 45.7 GB on a 47 GB machine. A second attempt on 4 threads
from the global-routing database spent 35 minutes in pin access again and
reached 10% of its first iteration after another 45 minutes, at 37.2 GB,
so the memory does not come from the threads. It was stopped to leave the
memory to the next placement run.

What this run leaves open
-------------------------

- Detailed routing of the flat block needs close to the machine's memory
  at any thread count and about two hours for its first iteration, so it
  must run alone. Where the memory goes (the 18,381 first-iteration
  violations, the pin access of 2,257 macro access points, or the
  7 million V1 shapes) has not been found.
- No GDS, no extracted timing and no full sign-off run came out of it.
- Setup and hold were not repaired, so no timing figure here is a sign-off
  figure.
