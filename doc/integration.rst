Kithara-HSE integration notes
=============================

The NIC die carries two instances of ``kithara_hse``, one behind each 400G
MAC port. Each instance is a hard block with its pins on all four edges, one
supply pair on M9, and a timing model for each of its three modes. These
notes give what the top level needs to place, clock, reset, test and time
the two instances. What is seen at the ports is given in *Kithara-HSE
interface*, and how the block is built in *Kithara-HSE specification*.

The block is not signed off. The views listed here are written by
``make handoff`` from run 28, the frozen RTL of ``65b5666`` on the present
outline after two rounds of the ECO stage, with run 27's route finished
with its patch wires and a threshold swap of 908 cells that changed no
wire. It meets setup and hold in every mode and corner in sign-off's full
run, its GDS passes lvs and drc, and sign-off's routing check finds no
violation; it misses the slew limit on 190 pins
and the clock insertion and skew targets (see Misses below). The RTL has
changed since that layout (header-queue credit, shared-line steering tag,
status of a buffer drop across an rx reset) and the capture constraints
now bound the fall of ``scan_en``; the ports and their timing budgets are
unchanged, but the views do not yet describe that RTL. Every figure below
names the run that it comes from, and the final layout will replace them
all.

.. list-table::
   :header-rows: 1

   * - view
     - files
   * - layout
     - ``kithara_hse.gds`` (the three fakeram views have no layout and stay
       empty cells)
   * - abstract
     - ``kithara_hse.lef``
   * - netlist
     - ``kithara_hse.v``, without tap and filler cells
   * - parasitics
     - ``kithara_hse_slow.spef``, ``kithara_hse_fast.spef``
   * - timing models
     - ``kithara_hse_MODE_CORNER.lib`` for ``func``, ``shift`` and
       ``capture`` at ``slow`` and ``fast``
   * - constraints
     - ``kithara_hse_MODE.sdc`` for each mode

Placement
---------

The data flow fixes the pin edges. The MAC stream enters on the west, write
requests and completions leave on the east, and the descriptor and register
ports sit on the north. The test port is on the south edge. Each clock pin is
at the middle of its edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pin layers
   * - west
     - ``s_axis_*``, ``rx_clk``, ``rx_rst_n``
     - M4, M6
   * - east
     - ``wr_req_*``, ``cpl_*``
     - M4, M6
   * - north
     - ``desc_*``, ``s_axil_*``, ``core_clk``, ``cfg_clk``, ``core_rst_n``,
       ``cfg_rst_n``
     - M5, M7
   * - south
     - ``scan_*``
     - M5, M7

Only R0 keeps the edge rules of the specification:

.. list-table::
   :header-rows: 1

   * - orientation
     - MAC port
     - write requests, completions
     - descriptors, AXI4-Lite
     - edge rules
   * - R0
     - west
     - east
     - north
     - kept
   * - MX (flipped north to south)
     - west
     - east
     - south
     - broken
   * - MY (flipped east to west)
     - east
     - west
     - north
     - broken
   * - R180
     - east
     - west
     - south
     - broken
   * - R90, R270 and their flips
     - north or south
     - south or north
     - east or west
     - broken

A quarter turn also lays the M4 and M6 pins on edges along which those
layers run, and turns the fakeram macros and the M8 and M9 supply straps.
The abstract declares no symmetry. We therefore place both instances in R0,
one above the other, so that both MAC ports face the west of the die and
both host ports the east. The channel between them then takes the lower
instance's descriptor and register buses on its north edge and the upper
instance's 35 test pins on its south edge.

The abstract blocks M1 to M9 over the whole outline, so no top-level wire
crosses an instance. The current floorplan gives a die of 338.04 x 212.76 um
(*Kithara-HSE specification*, Floorplan), while run 12's abstract is still
345.924 x 217.89 um. The final layout's LEF gives the outline to plan with.
Each instance's origin must also sit on the bump grid given in Supply and IR
drop below.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source at the top level
     - in test mode
   * - ``rx_clk``
     - 1.280 ns (781.25 MHz)
     - the instance's own MAC, asynchronous to every other clock, including
       the other instance's ``rx_clk``
     - must run, because capture pulses are cut from it
   * - ``core_clk``
     - 0.941176 ns (1.0625 GHz)
     - host-interface PLL, one output for both instances
     - must run, because capture pulses are cut from it
   * - ``cfg_clk``
     - 1.882353 ns (531.25 MHz)
     - the same PLL, rising edges on every second ``core_clk`` rising edge
     - must run while ``scan_mode`` changes, and is stopped inside the
       block in capture
   * - ``scan_clk``
     - 10 ns or longer (100 MHz at most)
     - tester
     - shift only, held at 0 in every other mode

Every clock is created on its own port, with no generated clock inside.
``core_clk`` and ``cfg_clk`` are timed as synchronous clocks, so the top
level must deliver their rising edges aligned at the two pins, and skew
between the pins adds to the block's own. Every clock must run while its
reset is asserted. The clock controllers take ``scan_mode`` and ``scan_en``
through synchronizers on the functional clocks, so ``rx_clk``, ``core_clk``
and ``cfg_clk`` must also run whenever those change.

Clock insertion delay
---------------------

The port budgets count from the mean clock arrival at the block's registers,
so the top level should take that mean as the insertion delay of each clock
pin when it balances its own tree against the block. Our current figures
come from run 12 with extracted wires, in ``func`` and for ``scan_clk`` in
``shift``: the mean as the sign-off clock check computes it, and the
earliest and latest flop clock pins from ``make check-clock``.

.. list-table::
   :header-rows: 1

   * - clock
     - mean, SS
     - mean, TT
     - mean, FF
     - flops, SS
     - flops, FF
   * - ``rx_clk``
     - 232.6 ps
     - 174.7 ps
     - 143.9 ps
     - 195.7 to 297.3 ps
     - 119.1 to 191.0 ps
   * - ``core_clk``
     - 396.0 ps
     - 300.2 ps
     - 248.5 ps
     - 347.0 to 468.4 ps
     - 217.5 to 300.1 ps
   * - ``cfg_clk``
     - 375.8 ps
     - 282.8 ps
     - 230.8 ps
     - 395.8 to 419.7 ps
     - 242.3 to 260.1 ps
   * - ``scan_clk`` (``shift``)
     - 510.9 ps
     - 401.2 ps
     - 343.9 ps
     - 333.1 to 601.5 ps
     - 231.6 to 409.3 ps

Run 28, the frozen RTL after two ECO rounds and the threshold swap (whose
clock tree is run 27's, cell for cell), gives on extracted wires in
``func`` (``make check-clock``, earliest to latest flop clock pin):
``rx_clk`` 230.7 to 270.6 ps at SS and 152.9 to 185.7 ps at FF,
``core_clk`` 327.4 to 429.4 ps and 227.4 to 311.2 ps, ``cfg_clk`` 377.5 to
395.2 ps and 231.9 to 244.2 ps. The core tree misses its targets there
(see Misses), so these figures will move with the tree.

Run 19 has the mended tree of the current flow, after setup and hold repair,
with wires estimated from placement. Measured as sign-off measures it, at
SS in ``func`` and midway between early and late arrival, its mean is
242.7 ps for ``rx_clk``, 428.9 ps for ``core_clk`` and 381.8 ps for
``cfg_clk``, and its latest register clock pins are at 269.7, 466.1 and
390.6 ps on the same measure. These are estimates, and the figures to use
at the top level will come from the final layout.

The ``scan_clk`` figures will move, because ``scan_clk`` still reaches the
three controllers on one unbuffered net (*Design review*, row 36).

The Liberty models carry a minimum and maximum clock tree path for each clock
pin. In run 12's models the minimum is below 1 ps, because the controllers'
own registers hang on the clock ports there. Use the mean above until models
from a later tree are out.

Resets
------

Each reset is active low, may be asserted and released at any time, and is
synchronized inside the block with synchronous assertion and deassertion.
The minimum lengths hold with every clock running.

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - shared at the top level with
   * - ``rx_rst_n``
     - ``rx_clk``
     - 16 ``rx_clk`` cycles (20.5 ns)
     - the MAC
   * - ``core_rst_n``
     - ``core_clk``
     - 16 ``rx_clk`` cycles (20.5 ns, about 22 ``core_clk`` cycles)
     - the descriptor source
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - the AXI4-Lite master

The sharing is a rule of the design, not a convenience:

- The MAC shares ``rx_rst_n`` and restarts with a packet's first beat.
- The descriptor source shares ``core_rst_n``, so that no response to a
  request issued before the reset arrives after it.
- The AXI4-Lite master shares ``cfg_rst_n``, so that no B or R response is
  lost with the register file.

The two instances can share ``core_rst_n`` or ``cfg_rst_n`` only where their
descriptor sources or register masters are reset together with them.

In ``scan_mode`` each reset port drives its domain past the synchronizer. The
tester must hold the resets steady from the last shift cycle to the end of
the capture pulses, as the capture constraints assume.

Port budgets
------------

The budgets are the external delays that the top level may use, counted from
the mean clock arrival at the block's registers. Every minimum is 0 ps. Each
port is timed with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input
     - output
   * - MAC stream
     - ``s_axis_*``
     - ``rx_clk``
     - 510 ps
     - 510 ps
   * - write requests
     - ``wr_req_*``
     - ``core_clk``
     - 420 ps (own)
     - 420 ps
   * - completions, descriptors
     - ``cpl_*``, ``desc_*``
     - ``core_clk``
     - 380 ps (own)
     - 380 ps
   * - AXI4-Lite
     - ``s_axil_*``
     - ``cfg_clk``
     - 940 ps
     - 940 ps
   * - reset ports, ``capture`` only
     - ``rx_rst_n``, ``core_rst_n``, ``cfg_rst_n``
     - their own
     - 200 ps (own)
     -
   * - chain ends, ``func`` and ``capture``
     - ``scan_out``
     - ``rx_clk`` (``scan_out[0]``), ``core_clk``
     -
     - 200 ps (own), not timed
   * - every port, ``shift``
     - all
     - ``scan_clk``
     - 4.0 ns (own)
     - 4.0 ns (own)

The figures marked own are the project's choice, since the specification
budgets only the outputs of the write-request, descriptor and completion
ports. Their inputs take the output budget of the same port. The reset ports
have no budget in ``func``, where they are asynchronous. Every valid and
ready output and every ``s_axil_`` output comes straight from a flop, and
every ready input drives one register stage only.

Supply and IR drop
------------------

The block has one supply pair, VDD and VSS, with no power domains or
switches. Its supply pins are M9 straps, 1.6 um wide and 8 um apart for each
rail, over the whole height: VSS from x = 6.4 um and VDD from x = 10.4 um
(run 12's abstract, and run 19's floorplan). M8 and M9 carry the supply only.

The block's IR analysis feeds it from bumps at a 40 um pitch for each rail, VDD
centred at (20 + 40i, 20 + 40j) um and VSS at (40 + 40i, 40 + 40j) um from
the block's origin, each 16 um pad feeding the three M9 straps of its rail
beneath it. Each instance's origin must therefore sit on the die's 40 um
bump grid, which for two instances stacked in R0 means a vertical pitch that
is a multiple of 40 um (240 um for either outline above). Any other bump
map needs the IR analysis run again with it.

The static drop in the block is limited to 3% of the supply on each rail
(21 mV of the typical 0.7 V at which sign-off analyses it), from the bumps
above to the cells, at the workload's power in ``func``. Drops add through
the hierarchy, so the top level's own drop, from the package through the
bumps to the block's M9 straps, must fit in what the die's budget leaves
after these 3%. On run 28's layout the workload's activity on the final
netlist gives a worst drop of 15.8 mV on VDD and 16.3 mV on VSS (2.26% and
2.33%), so the top level keeps at least 0.67% of the supply for its own
part above each instance.

Macro power
-----------

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - count
     - for IR
     - Liberty leakage
     - Liberty clock pin energy
     - Liberty power at its clocks
   * - ``fakeregfile_64x64``
     - FIFO
     - 8
     - 1.5 mW
     - 128.9 uW
     - 1.345 pJ per edge, ``rclk`` and ``wclk``
     - 5.09 mW
   * - ``fakeram7_64x256``
     - line buffer
     - 4
     - 3 mW
     - 128.9 uW
     - 1.345 pJ per edge
     - 2.99 mW
   * - ``fakeram_256x64``
     - policy table
     - 2
     - 2 mW
     - 128.9 uW
     - 1.345 pJ per edge
     - 2.99 mW

The IR figures are the specification's and are what sign-off adds for each
macro, 28 mW for the 14 macros of an instance. The Liberty columns come from
the kit's macro views, which are typical only (TT, 0.7 V, 25 C) and give the
same leakage and clock energy for all three sizes. The last column is the
timer's power report from those views alone, with ``rclk`` and ``clk`` on
``core_clk`` and ``wclk`` on ``rx_clk`` toggling every cycle and no activity
on the data pins, 58.7 mW for an instance. The macro clocks are not gated,
so the clock energy is spent in every cycle. All these are estimates.

Scan
----

There are 16 chains, one per ``scan_in`` and ``scan_out`` bit. Each chain is
one stretch of a placement-ordered list of the scan flops, with the domains
in the order rx, core, cfg, and a lockup latch where a chain changes domain.
ASAP7's scan flop has only an inverted output, so a chain of odd length
inverts. The chains of runs 13 to 19:

.. list-table::
   :header-rows: 1

   * - chain
     - domains, scan_in to scan_out
     - scan flops
     - inverts
   * - 0
     - ``rx_clk``
     - 2,974
     - no
   * - 1
     - ``rx_clk``, lockup latch ``scan_lockup_1``, ``core_clk``
     - 2,974
     - no
   * - 2 to 14
     - ``core_clk``
     - 2,974 each
     - no
   * - 15
     - ``core_clk``, lockup latch ``scan_lockup_15``, ``cfg_clk``
     - 2,975
     - yes

The flow writes the chain list, each element in order, beside the final
database as ``scan_chains.txt``. ``make handoff`` does not copy it yet, and
a pattern generator needs it. Run 12's chains differ (2,952 to 2,953 flops),
and four of them (1, 13, 14 and 15) are broken there by the 48 registers
without a clock, so the scan shift simulation shifts 12 of its 16 chains
correctly.

Shift runs with ``scan_mode`` and ``scan_en`` at 1 and every chain on
``scan_clk``, so a load takes 2,975 cycles, 29.75 us at 100 MHz. The
controllers' own flops are not scanned.

Capture goes through the clock controllers:

#. With ``rx_clk``, ``core_clk`` and ``cfg_clk`` running at their periods and
   ``scan_clk`` low, raise ``scan_mode`` and wait at least 10 ns. Each
   controller takes ``scan_mode`` through a synchronizer on its own clock and
   switches its select on a falling edge, which takes up to four
   ``cfg_clk`` cycles.
#. Raise ``scan_en`` with ``scan_clk`` low, and shift.
#. Stop ``scan_clk`` low and drop ``scan_en``. ``occ_rx`` and ``occ_core``
   each take the fall through a two-flop synchronizer and then open their
   pulse gate for exactly two functional cycles, one launch and one capture
   pulse. ``cfg_clock_ctrl`` passes no clock, so the cfg registers keep their
   shifted state.
#. Keep ``scan_en`` low for at least 20 ns, then raise it with ``scan_clk``
   low and shift out. The scan gate opens only once the pulse gate has
   closed.
#. To leave test mode, drop ``scan_mode`` with ``scan_clk`` low and wait
   10 ns before dropping ``scan_en``.

The clock-controller simulation (``checks/occ/run_occ.py``, four seeds with
six captures each) runs this sequence with a random phase at every change
and gives exactly two pulses per capture at the functional period. There
the launch pulse rose 2.8 to 3.7 ns after ``scan_en`` fell for ``core_clk``
and 3.9 to 5.1 ns for ``rx_clk``, at least three functional periods after
the fall, and the second pulse had ended by 5.2 ns and 7.0 ns, well inside
the 20 ns. The capture constraints bound the fall of ``scan_en`` to every
scan flop and clock-gate test enable to 1,882 ps, two core periods. The two domains
pulse independently, because their clocks are asynchronous. Paths between
``rx_clk`` and ``core_clk`` are therefore not tested at speed, and the
registers that capture across the FIFO crossing should be masked in every
pattern.

Timing models
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``, ``scan_en``
     - clocks at the domain registers
     - models
     - constraints
   * - ``func``
     - 0, 0
     - ``rx_clk``, ``core_clk``, ``cfg_clk``
     - ``kithara_hse_func_slow.lib``, ``kithara_hse_func_fast.lib``
     - ``kithara_hse_func.sdc``
   * - ``shift``
     - 1, 1
     - ``scan_clk`` (the functional clocks reach only the controllers)
     - ``kithara_hse_shift_slow.lib``, ``kithara_hse_shift_fast.lib``
     - ``kithara_hse_shift.sdc``
   * - ``capture``
     - 1, 0
     - ``rx_clk`` and ``core_clk`` pulses, ``cfg_clk`` stopped
     - ``kithara_hse_capture_slow.lib``, ``kithara_hse_capture_fast.lib``
     - ``kithara_hse_capture.sdc``

Time setup at SS with the slow model and hold at both corners, SS with the
slow model and FF with the fast one. Slow is SS at 0.63 V and 100 C, fast is
FF at 0.77 V and 0 C, and there is no typical model. Each model holds only
with its mode's values on ``scan_mode`` and ``scan_en``, and in ``func`` and
``capture`` with ``scan_clk`` and ``scan_in`` at 0, as the block's
constraints set them.

Each model was written with propagated clocks on the extracted wires of its
corner. The writer sets the block's derates aside, so the arcs are nominal
and the top level applies its own derates to them.

The models assume the specification's port driver (``BUFx4_ASAP7_75t_L``)
and load (5 fF). They are written with that driver on every input, and each
check arc then loses the share of the driver's delay that the top level
adds again from the pin's capacitance. What the wire behind a pin shields
from the driver stays in the arc (18 ps on ``scan_in[15]`` at SS). With a
weaker driver the arcs are no longer exact: with ``BUFx2`` and 10 fF, flat
timing of run 24's layout differed from its models by up to 8 ps in
``func`` and 15 ps in ``shift`` at SS. Drive the block's inputs with
``BUFx4`` or stronger.

Three corrections are made to what the model writer produces. A reset
port's setup arc keeps the register's clock latency that the writer takes
off, because the block bounds the reset inputs with a maximum delay that
ignores clock latency. Each clock-to-output arc is set to the latest
arrival measured at the 5 fF load through the wire to the port, keeping
the written table's slope for other loads, and has a twin for the earliest
arrival, marked with an always-true ``sdf_cond``, so that the top level
takes the earlier arc for hold. A reader that merges parallel arcs with
equal conditions would lose the twin; OpenSTA keeps it. ``cfg_rst_n`` has
no arc in ``capture``, where ``cfg_clk`` is stopped.

The SDC of each mode is written at the slow corner and holds the block's own
constraints and exceptions, each with its reason in the specification's
Constraints and exceptions section.

Misses
------

The release carries these misses. Each open sign-off item is also listed in
the project's pending list.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
   * - views
     - written from run 28, which meets setup and hold but misses the slew
       and clock targets below
     - 28
   * - final netlist function
     - the gate-level bench passes every test on the final netlist;
       random cycles show 9,999 registers whose next states differ from
       the RTL, because synthesis regrouped two-dimensional arrays so that
       registers of one name are other bits; synthesis keeps the arrays'
       shapes since, not yet in a layout
     - 28
   * - setup and hold, routed
     - met in every mode and corner: setup +18.6 ps in ``func`` and
       +16.3 ps in ``capture`` at SS; hold +15.6 ps at SS in ``func``, and
       thin at FF: +2.1 ps in ``func``, +0.5 ps in ``capture``, +0.6 ps in
       ``shift``. Hold inside a block can read a few ps worse in flat timing
       of the top than alone, so the top level keeps its own hold margin at
       these endpoints
     - 28
   * - slew and capacitance
     - 190 pins over the slew limit at SS on 16 nets (the ``scan_mode`` and
       ``scan_in[15]`` ports, an inverter with 27 loads, a fanout-tree
       level, weak drivers of long wires); 18 scan ports meet logic with no
       buffer between, so the driver that the top level puts on them sees
       the block's wire; none over capacitance
     - 28
   * - clock pin slew at TT
     - 139.2 ps against 60 ps (2,640 pins); not yet judged on the frozen RTL
     - 12
   * - port skew
     - 61.2 ps against 47.1 ps at SS for 13 of 1,429 ``core_clk`` port
       registers; not yet judged on the frozen RTL
     - 12
   * - clock insertion
     - ``core_clk`` 429.4 ps in ``func`` and 437.8 ps in ``capture`` at SS
       against 350 ps (``rx_clk`` 270.6 ps is met)
     - 28
   * - clock skew
     - ``core_clk`` with ``cfg_clk`` 102.0 ps at SS and 83.8 ps at FF
       against 80 ps (``rx_clk`` 40.0 ps is met)
     - 28
   * - capture budgets of ``cfg_rst_n`` and ``scan_out[15]``
     - not counted from the mean clock arrival in run 12's constraints,
       mended since
     - 12
   * - router memory
     - 63.7 GB with swap (48.4 GB resident) on 13 threads, and 47.6 GB
       resident with 31.5 GB in swap for the ECO route on 14 threads,
       against the 48 GB machine
     - 24, 27
   * - power and static IR drop
     - met: worst drop 15.8 mV on VDD and 16.3 mV on VSS at TT (2.26% and
       2.33% of 0.7 V) with the workload's activity; sign-off's power
       figure for run 27 is 139.8 mW, and the cells of run 28 draw 0.02 mW
       more in its power group's instance table
     - 28
   * - throughput goals in the sign-off run
     - not judged in that run. The testbench gives 1.000 for each.
     - 12
   * - sign-off record
     - no run recorded, ``make signoff`` not yet run end to end
     -
   * - mutants
     - 24 of 30 caught against a bar of 26 (control 17 of 20 passes)
     - frozen RTL
   * - size against the plan
     - 137,801 cells at synthesis and 141,930 placed, against a planned
       50,000
     - 13, 14
   * - first reset after power-up
     - the testbench judges a domain from its first entry into reset, which
       can come two edges after the specification's third edge
       (*Design review*, row 29)
     -
   * - FIFO clock ratios
     - the testbench runs ``rx_clk`` at 1.28 ns and 0.8 ns only
     -
