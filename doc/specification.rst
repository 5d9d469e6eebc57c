Kithara-HSE specification
=========================

Kithara-HSE is the receive header-split and stash engine of one 400G NIC
port. It takes packets from the MAC, finds their headers, and writes each
packet to host memory in two parts. The header part goes to a per-queue header
ring, packed with the headers before it into shared 64-byte lines, and the
payload part goes to a buffer from the descriptor source, placed at that
buffer's offset within its line. A 128-bit completion tells the host where
both parts went, and it is released only after every line that carries the
packet's bytes has left the block.

The block is ``kithara_hse``, closed flat on ASAP7 at 1.0625 GHz (SS,
0.63 V, 100 C). What is seen at its ports and registers is given in
*Kithara-HSE interface*, called the interface note below, and the signals
between units with their cycles in *Unit interfaces*. This note covers how the
block is built and why. How the NIC top level places, clocks, resets, tests
and times the block is given in *Kithara-HSE integration notes*.

Function
--------

A packet passes the units in this order:

- ``rx_ingress`` registers each MAC beat, turns ``tkeep`` into a byte count
  and writes the beat with its sideband into ``rx_fifo``.
- ``rx_fifo`` carries the beats from ``rx_clk`` to ``core_clk``. Its read
  side announces each new packet to ``policy`` ahead of the read (the policy
  lookahead below), and reads a packet's first beat only when its policy
  record is complete and its first window beats are present.
- ``beat_pipe`` holds the last nine beats read. Its taps are the parser's
  window and the funnels' inputs, so no beat is copied.
- ``hdr_parser`` finds the ends of L2, L3, L4 and the VXLAN inner L4 in six
  stages.
- ``policy`` meets the parser results in the split stage and picks the split
  point, the payload shift amount and the stash lengths. It sends the header
  space request from there.
- ``realigner`` shifts the header lane to the header address's line offset
  and the payload lane to the payload buffer's offset, each through a
  two-stage byte funnel.
- ``wr_combiner`` packs header bytes of one queue into open lines and closes
  them when full, when the next header does not continue, on a timeout, or
  on eviction.
- ``line_buffer`` holds formed lines in macros until the write-request port
  takes them.
- ``cpl_tracker`` keeps a record per packet and releases completions in order
  within each queue once the packet's lines have left.
- ``cfg_regs`` is the AXI4-Lite register file with indirect access to the
  policy table.

The split rules, the parser rules and the completion fields are in the
interface note. The Python reference model in ``model/`` implements them at
transaction level and is the testbench's reference for memory contents,
write-request bytes and completions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``rx_clk``
     - 1.280 ns (781.25 MHz)
     - MAC, asynchronous to all others
     - ``rx_ingress`` and the FIFO write side, through ``occ_rx``
   * - ``core_clk``
     - 0.941176 ns (1.0625 GHz)
     - host-interface PLL
     - every core unit and the FIFO read side, through ``occ_core``
   * - ``cfg_clk``
     - 1.882353 ns (531.25 MHz)
     - same PLL, rising edges on every second ``core_clk`` rising edge
     - ``cfg_regs``, through ``cfg_clock_ctrl``
   * - ``scan_clk``
     - 10 ns (100 MHz)
     - tester, shift only
     - every scan flop, through the three controllers

The figures in this note and in the interface note hold at these periods.
``core_clk`` and ``cfg_clk`` are timed together as synchronous clocks, so
the table handshake and the counters cross between them without
synchronizers. ``rx_clk`` meets ``core_clk`` only in ``rx_fifo`` and in the
reset handshake, through Gray pointers and two-flop synchronizers.

Each on-chip clock controller (``occ_rx``, ``occ_core``) has a functional
branch that is a plain mux path, a pulse branch with one ICG opened by a
small counter, and a glitch-free switch to ``scan_clk``. After ``scan_en``
falls in capture, the controller synchronizes it into its own domain and
opens the pulse gate for exactly two functional cycles, one launch and one
capture pulse. The switch back to ``scan_clk`` waits for the gate to close.
``cfg_clock_ctrl`` is the same switch without a pulse branch. The
controllers' own flops are not scanned.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - domain trees carry
   * - ``func``
     - 0
     - 0
     - ``rx_clk``, ``core_clk``, ``cfg_clk`` (``scan_clk`` held at 0)
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` to every scan flop
   * - ``capture``
     - 1
     - 0
     - ``rx_clk`` and ``core_clk`` pulses at their functional periods, with
       ``cfg_clk`` stopped so that cfg flops hold their shifted values

The three functional clocks are created in every mode, because the
controllers' own flops run on them in every mode. Case analysis on the
controllers' select pins keeps a clock off the domain trees where it is not
selected.

Resets
------

``rx_rst_n``, ``core_rst_n`` and ``cfg_rst_n`` are active low. Each is
synchronized into its own domain with synchronous assertion and deassertion,
because ASAP7 scan flops have no asynchronous reset, and so every clock must
run while its reset is asserted. The synchronizer is followed by one
register per unit, so that every unit has its own copy of the reset and no
reset net spans the block. All units of a domain take their copy from the
same stage and leave reset in the same cycle. Every ready and valid output
comes straight from a flop, which clears one cycle ahead of the unit's copy,
so no port completes a transfer in a cycle in which the logic behind it is
in reset. In ``scan_mode`` the synchronized resets and their copies follow
the reset ports directly, so that they can be controlled.

A domain is in reset from the third rising edge at which its reset port is
sampled low to the third at which it is sampled high. A transfer can
therefore still complete at the third edge after the port falls, and the
first transfer after a release completes at the fifth edge at which the
port is sampled high, for example an AXI4-Lite write offered in the first
cycle after ``cfg_rst_n`` rises. Each is one edge later than with the
synchronizer alone.

The outputs of a domain are undefined from power-up until it first enters
reset. That first entry can come up to two edges later than stated above,
because a clock controller may pass its functional clock only from the third
edge after power-up.

What each reset does alone:

- ``rx_rst_n`` resets ``rx_ingress`` and, through the FIFO reset handshake,
  the whole FIFO. The core side ends a packet that it had partly read with a
  pseudo-beat that carries ``abort``, and the packet completes with status 5
  (truncated), or 3 after a buffer drop. Each record that ``policy`` holds
  for a packet that was never read goes down the pipeline as one pseudo-beat
  and completes with status 5, so that its buffer returns to the host, or
  with status 3 if its buffer response was a drop. Responses to buffer requests
  already sent are still taken. The core domain, its counters and the table
  are untouched.
- ``core_rst_n`` resets every core unit, the counters and the whole FIFO.
  The table macros keep their contents. Every packet in the block is lost
  without a completion, which is safe only because the descriptor source
  shares this reset. After the FIFO reset, ``rx_ingress`` discards beats up
  to the next ``tlast`` if, and only if, the last beat that it accepted
  lacked ``tlast``. A packet whose last beat was already taken is therefore
  not followed by a false discard, and a tail is never taken as a packet
  start.
- ``cfg_rst_n`` returns the registers to their reset values. The core then
  uses the reset ``FLUSH_TIMEOUT``. Table contents and counters are kept, and
  traffic goes on. A table command in flight either completes in full or has
  no effect, and ``cfg_regs`` starts no new command until ``policy`` has
  dropped ``tbl_ack`` from the old one.

Each side of the FIFO carries its reset to the other side through a
synchronizer, and both pointers are held until both sides have seen it. While
the FIFO is in reset ``s_axis_tready`` is low.

Minimum reset lengths, with every clock running:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - what it must clear
   * - ``rx_rst_n``
     - 16 ``rx_clk`` cycles (20.5 ns)
     - the rx synchronizer, the crossing into ``core_clk`` and the
       acknowledgement back into ``rx_clk``
   * - ``core_rst_n``
     - 16 ``rx_clk`` cycles (20.5 ns, about 22 ``core_clk`` cycles)
     - the core synchronizer and the same FIFO round trip, which is counted
       in the slower clock
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles (16 ``core_clk`` cycles)
     - the cfg synchronizer, the AXI4-Lite state and the four-phase table
       handshake with ``policy``

The FIFO round trip is the three stages of the resetting domain (its
synchronizer and the unit copy), the request flop, two or three stages of
the other clock and two or three stages back. The rx view of the FIFO reset
is one more flop, so that ``s_axis_tready`` can be a flop. From a
``core_rst_n`` edge to the core side seeing the cleared write pointer this
is at most 11.7 ns, or 9.2 ``rx_clk`` cycles at the required periods, and
the ``rx_rst_n`` case is shorter. The 16 cycles leave room for that, so the
FIFO handshake is complete while the reset is still asserted, whatever the
phase between the clocks. The synchronous units clear in the first cycle of
reset, so no pipeline has to drain. ``s_axis_tready`` returns within 16
``rx_clk`` cycles after the last reset that holds the FIFO is released
(at most 8.5 at the required periods).

Integration rules:

- The MAC shares ``rx_rst_n`` and restarts with a packet's first beat.
- The descriptor source shares ``core_rst_n``, so that no response to a
  request issued before the reset arrives after it.
- The AXI4-Lite master shares ``cfg_rst_n``, so that no B or R response is
  lost with the register file.
- Every clock runs during its reset. ``cfg_clk`` comes from the same PLL as
  ``core_clk`` with aligned rising edges.
- In functional use ``scan_mode`` and ``scan_en`` are 0 and ``scan_clk`` is
  held at 0.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 14 7 39 8 8 8 8 8

   * - unit
     - clock
     - job
     - cells (est.)
     - flops
     - cells
     - buffers
     - area (um²)
   * - ``rx_ingress``
     - rx
     - register the beat, ``tkeep`` to a 6-bit byte count, write the FIFO,
       ``s_axis_tready``, discard after a FIFO reset that rx did not share
     - 1.5k
     - 1,228
     - 2,636
     - 138
     - 488
   * - ``rx_fifo``
     - rx / core
     - 64 beats in eight 64x64 two-clock macros, 64 x 30-bit sideband in
       flops, Gray pointers, reset handshake, lookahead walker, window gate
     - 4.5k
     - 2,252
     - 5,439
     - 264
     - 990
   * - ``beat_pipe``
     - core
     - nine beat registers, data and sideband
     - 5.5k
     - 4,176
     - 4,785
     - 5
     - 1,246
   * - ``hdr_parser``
     - core
     - six stages over the window
     - 8k
     - 201
     - 1,880
     - 116
     - 234
   * - ``policy``
     - core
     - table lookup, 16 lookahead records, descriptor requests,
       split point, shift amounts, table commands
     - 4.5k
     - 3,529
     - 7,167
     - 289
     - 1,393
   * - ``realigner``
     - core
     - header and payload funnels with previous-beat registers, 19-beat
       header queue
     - 13.7k
     - 13,432
     - 41,783
     - 2,410
     - 6,682
   * - ``wr_combiner``
     - core
     - ten line slots with at most eight lines open, one-cycle byte-valid
       merge, timeout flush
     - 9k
     - 6,490
     - 14,012
     - 612
     - 2,737
   * - ``line_buffer``
     - core
     - 128 lines in four 64x256 macros, 32 segment records, egress skid,
       bypass when empty
     - 6k
     - 6,328
     - 29,638
     - 2,411
     - 4,192
   * - ``cpl_tracker``
     - core
     - 64 compact completion records, release in order within each queue
     - 6k
     - 9,666
     - 29,013
     - 1,795
     - 4,942
   * - ``cfg_regs``
     - cfg
     - AXI4-Lite slave, registers, indirect table access, counters
     - 1.5k
     - 269
     - 1,313
     - 103
     - 180
   * - controllers and synchronizers
     - mixed
     - ``occ_rx``, ``occ_core``, ``cfg_clock_ctrl``, reset synchronizers
     - 0.2k
     - 37
     - 121
     - 41
     - 18

The estimate column is our count before the first synthesis, 62,000 cells
against the plan's 54,000, after we added the header queue and more policy
records with the split-stage registers. The other figures are those of the
synthesized netlist of the frozen RTL (commit ``65b5666``, run 13), which
also holds the 14 macros. They are counted before the scan swap, so every
flop is still a plain flop, and the buffers are those that ABC left, which
the floorplan step removes. Area is the standard-cell area from the kit's
cell sizes. ``flow/unit_sizes.tcl`` prints the table from the synthesis
database::

   make unit-sizes

Flattening keeps the hierarchical names of registers, macros and most
wires, but not of the gates that ABC makes. The script counts such a gate
in the unit of the net it drives, or else in the unit that most of its
loads belong to, so logic between two units is counted with the registers
that it feeds. In this netlist 55,873 cells were assigned by their own
name or that of their output net, 81,124 by their loads and 804 by their
drivers.

``HDR_WINDOW_BYTES`` sets the parser's byte-extraction muxes and was to be
chosen after the first synthesis, between 96 and 192, to bring the total
nearest 50,000. If the count stayed far off with the window at a bound, the
planned size was to be corrected, with no logic padded or cut.

The first synthesis settled this. The window moves the parser by only about
400 cells, and the back end (realigner, completion tracker, line buffer and
combiner) holds most of the cells, so ``HDR_WINDOW_BYTES`` is kept at 128 and
the planned size of about 50,000 cells is replaced by the synthesized one:

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flops
     - buffers
     - standard-cell area (um²)
   * - first synthesis (run 2)
     - 241,837
     - 43,361
     - 22,942
     - 30,551
   * - frozen RTL, synthesis (run 13)
     - 137,787
     - 47,608
     - 8,184
     - 23,103
   * - frozen RTL, placed with scan flops and setup repair (run 14)
     - 141,930, and 9,322 taps
     - 47,604
     - 11,815
     - 27,628, and 272 of taps
   * - RTL of ``be562d3``, synthesis (run 31)
     - 140,555
     - 49,166
     - 8,448
     - 23,703

The placed figures come from the same script on run 14's placement
(``3_place.odb``). Storage that is loaded rarely sits behind 1,026 clock
gates in place of enables.

The main rules of each unit that the ports do not show:

- ``rx_fifo`` issues a packet's first read only when its first
  ``GATE_BEATS`` beats, or its last beat, are in the FIFO, and then reads
  those beats back to back. ``GATE_BEATS`` is ``WINDOW_BEATS`` + 1, so the
  parser's window beats and the first payload line's beats are adjacent in
  ``beat_pipe``. Later beats may come with gaps, and each funnel lane pairs a
  beat with the previous valid beat held in its own register.
- The core pipeline never stalls after the FIFO read. All back-pressure acts
  on the read itself, through registered credits from the line buffer, the
  header queue and the completion records, each computed for the worst case
  already in flight.
- ``wr_combiner`` starts a line's timer when the line is opened, and a later
  merge does not restart it. The timer runs while the write-request port
  stalls. ``FLUSH_TIMEOUT`` has a minimum of 8, so a line always closes.
  When a ninth queue needs a slot, the line opened earliest is closed.
  Two of the ten slots only hold closed lines until the line buffer takes
  them, so that eight lines can stay open while a header that crosses a
  line end still finds a slot.
- A line names the earliest packet whose bytes it carries. ``cpl_tracker``
  counts, for each record, the lines that name it and have not left the
  port. A record is released when that count is zero, its last payload byte
  has been assigned to a counted line, its last header byte has been merged
  into a line that names it or an older pending packet of its queue, and no
  older record of its queue is pending. The two byte conditions keep a record
  from being released while its line count is zero only because its lines
  do not exist yet.
- The header space response is consumed by the realigner's header lane in
  request order. Header beats wait for it in the 19-beat header queue, and
  ``hdr_credit`` holds the next packet's first read while the queue cannot
  take that packet's header beats. The credit register loads the count that
  the queue will hold in the next cycle, and from that cycle on at most 12
  header beats can still arrive. They come from the 11 FIFO reads from nine
  cycles before it up to the last first read that the credit admits, one
  beat each, and from that packet's second header beat. The credit is high
  when that count leaves 12 beats free for them, or when it leaves one beat
  free for every beat in taps 1 to 7 of ``beat_pipe`` and 5 more for the
  reads that the taps do not show yet. The second term lets the credit rise
  again once a burst of reads has passed the taps, without waiting for the
  queue to take the burst's header beats. Beyond the 12 beats in flight the
  queue holds 7 for headers that wait on their space responses.

Policy lookahead
----------------

``rx_fifo`` walks its sideband flops ahead of the read pointer. For each
packet whose first beat has been written, it presents the queue and length to
``policy``. When ``policy`` takes the announcement, it reads the queue's table
entry, applies the small-packet rule, and sends the buffer request if the
packet will use a payload buffer. It keeps up to 16 records
(2 x ``OUTSTANDING_REQUESTS``) in arrival order. The packet's first beat is read only when its record
is complete, and the oldest record then enters the pipeline beside beat 0.

The table is therefore read and the buffer request sent while the packet
waits in the FIFO, ahead of its first read. This replaces the plan's table
read and buffer request in cycles 2 to 6, in which a late buffer response
stalled the whole pipeline. With the lookahead, a late response delays only
the first read of its packet, and packets already read go on.

A table write and a lookup of the same queue meet at the take. A table
command takes one table cycle from the lookahead, and a write that completes
before the take is seen by the packet. A FIFO reset by ``rx_rst_n`` alone
flushes records whose buffers were already requested. Those come back in
completions with status 5, so that no buffer is lost, or with status 3 where
the buffer response was a drop.

Rate
----

Every unit takes one beat (64 bytes) and one packet per core cycle,
sustained. The MAC delivers at most 781.25 / 1062.5 = 0.735 beats per core
cycle, so the core side has margin on beats. The write-request port carries
one line per cycle, and it bounds any traffic that makes more than one line
per beat or per packet. The block then holds ``s_axis_tready`` low and loses
nothing.

Rates are averages over many packets. After a stall of the write-request
port, lines resume at once, but completions can pause for longer than the
stall did.

.. list-table::
   :header-rows: 1

   * - traffic
     - lines
     - bound
   * - packets whole to payload at line offset 0
     - one per beat
     - one beat per cycle
   * - 64-byte packets below the threshold, packed into header lines
     - one per packet
     - one packet per cycle
   * - one-beat packets split at L4 (54-byte header, 10-byte payload) into
       unaligned buffers
     - 1 + 54/64 = 1.84 per packet
     - 1 / 1.84 = 0.54 packets per cycle
   * - the same at the MAC's full beat rate
     - 0.735 x 1.84 = 1.36 per cycle
     - the port, at one line per cycle

A split packet makes ``ceil((a + p) / 64)`` payload lines for a payload of
``p`` bytes at buffer offset ``a``, plus its share of header lines. Split
small packets therefore cannot reach one packet per cycle, and the
requirement's "one packet per core cycle" holds for the units and for
packets below the threshold.

One packet per cycle holds while buffer responses return within ten
cycles. At one packet per cycle the number of live records equals a
record's life in cycles, which runs from the take to the first read, so the
rate falls once that life exceeds the records. ``policy`` holds 16 records
(2 x ``OUTSTANDING_REQUESTS``), and at most 8 buffer requests are unanswered
when responses return within 8 cycles. A response's latency is counted from
its request's transfer edge to its own, 1 being the next cycle. The policy
unit test measures:

.. list-table::
   :header-rows: 1

   * - buffer response latency (cycles)
     - packets per cycle
   * - up to 10
     - 1
   * - 11
     - 0.941
   * - 12
     - 0.889

One packet per cycle also holds while header space responses return within
four cycles. Their latency is counted from the edge at which the request
transfers to the edge at which the response does, so 1 is the next cycle. A
one-beat header waits in the header queue for three cycles more than that
latency, and the 7 beats that the queue keeps beyond its reserve for beats in
flight cover that wait at one packet per cycle. Later responses lower the
rate through ``hdr_credit``. The fall is gradual, because the credit's
second term counts only the beats that are in the taps and a gap in the
reads leaves room for one more. We measured in simulation, with 64-byte
packets below the threshold, every ready high and a header ring that is not
line-aligned (a line-aligned ring gives up to 0.031 more):

.. list-table::
   :header-rows: 1

   * - header space response latency (cycles)
     - packets per cycle
   * - up to 4
     - 1
   * - 5
     - 0.918
   * - 6
     - 0.865
   * - 8
     - 0.796
   * - 12
     - 0.682

The rate stays above the MAC's 0.735 one-beat packets per cycle up to 9
cycles (0.763) and is 0.732 at 10 cycles, from where ``s_axis_tready`` is
held low at times.

Latency
-------

Cycle 0 is the cycle in which the FIFO read of a split packet's first beat is
issued. Seen at the ports, when the packet waits whole in the FIFO for its
buffer response, cycle 0 begins at the edge at which that response
transfers. "Uncontended" means that every ready is high and every response
arrives in the cycle after its request is taken.

.. list-table::
   :header-rows: 1

   * - cycles
     - step
   * - before 0
     - table read, threshold test, buffer request and response (lookahead)
   * - 0 to 1
     - FIFO macro read, beat 0 valid at the macro output in cycle 1 (beats 1
       and 2 follow in cycles 1 and 2)
   * - 2 to 7
     - parser stages 1 to 6, stage ``s`` from tap ``s`` (beat 0) and tap
       ``s - 1`` (beat 1)
   * - 8
     - split stage, which registers the split point, the selected shift
       amount and the funnel taps, and sends the header space request
   * - 9 to 10
     - payload funnel shifter
   * - 11
     - payload line formed
   * - 12
     - egress register (line buffer bypassed)
   * - 13
     - ``wr_req_valid`` high

The first payload write request comes 13 cycles after the first read, against
a limit of 15. The split stage takes the funnel's first beat pair from the
taps that hold the split point's beat (tap 8 for beat 0, 7 for beat 1, 6 for
beat 2 in cycle 9), so a split point in beat 1 or 2 also gives 13 cycles, and
the bound for beats 1 and 2 is 13 as well. A split point can lie in beat 2
only at exactly 128 (with a 128-byte window), where the first payload line
needs no byte of beat 3. The shift amount for each candidate split point is
computed as soon as that candidate is known, so the split stage only selects
one and registers it as one-hot selects per shifter level. Any stage added
later must be taken from elsewhere, since the margin is 2 cycles.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - clocks
     - notes
   * - FIFO data
     - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - write ``rx_clk``, read ``core_clk``
     - 64 bits of the beat each, write mask tied high
   * - line buffer
     - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - ``core_clk``
     - two banks of 64 lines, each bank two macros side by side for 512 bits
   * - policy table
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - ``core_clk``
     - queue bit 8 selects the macro

Every macro sits behind its own wrapper. The kit ships no usable simulation
model for these three, so the project writes behavioural models from the
Liberty pins, with one cycle of read latency. Their Liberty is a typical-only
view, so they carry the 10% derate, and any figure that depends on them is an
estimate. For IR analysis they count 1.5 mW, 3 mW and 2 mW each, 28 mW in
all.

Floorplan
---------

The outline follows from the cell area at 56% utilization and an aspect ratio
of 1.6:1, wider than tall. Utilization here means standard cells and taps
(without fill and decap) plus macros over the core area, measured by the
project's script on the final layout.

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - frozen RTL
   * - flops
     - 27,700 scan flops at 0.3645 um²
     - 47,608 at synthesis (run 13)
   * - other cells
     - 26,300 at 0.09 um²
     - 90,179 at synthesis (run 13)
   * - standard-cell area
     - 12,500 um²
     - 23,103 um² at synthesis, 28,625 um² of cells and taps on run 12's
       final layout
   * - with tree, hold and repair cells
     - 15,000 um² (20%)
     - 29,484 um² (3% of the final layout's cell area)
   * - with macros
     - 24,500 um² (9,500 um² of macros)
     - 38,986 um² (9,502 um² of macros)
   * - core area at 56%
     - 43,700 um²
     - 69,617 um²
   * - core outline at 1.6:1
     - 264 x 165 um
     - 333.72 x 208.44 um (69,561 um²)
   * - die
     - not set
     - 338.04 x 212.76 um (71,921 um²)

We take the cell area from a final layout rather than from synthesis,
because repair in placement and after the tree adds cells that synthesis
does not show, and the scan swap enlarges every flop. Run 12 gives the only
final layout so far. It has the RTL of ``0a261e6``, whose netlist was 2,062
cells smaller than the frozen one, and its cells, taps and macros filled
52.26% of the 72,956 um² core that was fixed at freeze. Its tree has since
been mended, and it had no hold repair, so we add 3% of the cell area for
tree and hold cells.

The core lies on the site grid (0.054 um sites, 0.27 um rows) inside a
2.16 um margin, and the specification limits the die to 72,000 um². The
outline in the table is the largest 1.6:1 one on that grid whose die stays
within the limit, 6,180 sites by 772 rows (1.601:1). It is 57 um² short of
the 56% core, so tree and hold cells can take 827 um² (2.9% of run 12's
cell area) before the final layout passes 56%. Run 19 held 30,752 um² of
standard cells and taps after the tree and its repairs, which is 57.9% of
the new core, so tree and hold cells must shrink from what run 19 used. The
project's utilization check holds the final layout between 55% and 56%.

Data flows from west to east in a middle band that is kept free of macros,
because the FIFO output bus and the combiner-to-egress bus are each 512 bits
wide. Every fakeram has its pins on one edge on M4 and blocks M1 to M4, so
each macro faces its pins toward the logic that it exchanges with, none is
rotated by 90 degrees, and signals cross over macros on M5 and above.

- In the west, the eight FIFO macros in two columns of four (112 um tall), with a
  pin channel of at least 10 um in front of each column. ``rx_ingress`` sits
  between the west pins and the FIFO write pins.
- In the middle, ``beat_pipe`` and ``hdr_parser`` come first, then ``policy`` with the two
  table macros on the north edge above it, near the descriptor pins.
- In the east, ``realigner``, ``wr_combiner``, and the four line-buffer macros as
  two pairs against the north and south edges with pin channels, leaving the
  middle band for the line bus. Egress and completion registers lie along the
  east edge.
- Macros stand against the core edge or at least 14 um from it, so that no
  short rows lose their taps. Soft blockages keep logic out of macro
  channels.

Pins by edge:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``s_axis_*``, ``rx_clk``, ``rx_rst_n``
     - 604
     - M4, M6
   * - east
     - ``wr_req_*``, ``cpl_*``
     - 775
     - M4, M6
   * - north
     - ``desc_*``, ``s_axil_*``, ``core_clk``, ``cfg_clk``, ``core_rst_n``,
       ``cfg_rst_n``
     - 296
     - M5, M7
   * - south
     - ``scan_*``
     - 35
     - M5, M7

At one pin per fourth track (0.192 um on M4, 0.256 um on M6) an east or west
edge carries 9.1 pins per um, so the 775 east pins need 85 um and the 604
west pins 66 um, centred on the middle band of the 208.44 um edge. Each
clock pin sits at the middle of its edge. Signal routing uses M1 to M7. The
power grid uses M1 and M2 rails, M5 and M6 straps over cells and macros, and
M8 and M9 straps for the supply only, with feed points at a 40 um bump pitch
given to signoff as ``power.sources``. The IR limit is 3% of the supply on
each rail.

Clock trees and scan
--------------------

Each controller is placed by script next to its clock pin and is built of
SLVT cells. Its functional path is one AND-OR gate (``AO211x2`` in ``occ_rx``
and ``occ_core``, ``AO22x2`` in ``cfg_clock_ctrl``), and in ``capture`` the
pulse gate (``ICGx2``) comes before it. The controllers' own flops sit behind
one buffer on their clock port, while the pulse and scan gates take the port
directly.

The domain trees are built by the tree stage's own script rather than by the
CTS tool. Every flop of a domain, gated or free, and every macro clock pin
reaches its controller through the same number of cells:

- a leaf driver, which is the register's clock gate copy (an ``ICGx4`` for
  at most 16 registers within a 50 um half-perimeter), a ``BUFx6f`` for each
  group of at most 16 free registers within 50 um (``BUFx4`` for 8 or fewer),
  or a ``BUFx4`` beside the macro clock pin;
- buffer levels with each buffer at the centre of its group: at most 16 leaf
  drivers within 50 um under a ``BUFx16f``, then ``BUFx24`` levels of at most
  8 within 100 um, 4 within 160 um and 2, up to a single root;
- one ``BUFx24`` beside the controller, which drives the wire to the root and
  keeps the AND-OR gate's load small.

Groups are formed by halving at the median of the longer side. After the tree
is built, every branch whose flops all arrive more than 40 ps before the
latest flop of its group (``rx_clk`` alone, ``core_clk`` with ``cfg_clk``) is
delayed by a chain of ``BUFx2`` ahead of its driver, and the ``cfg_clk`` tree
is delayed at its head to at least the mean ``core_clk`` arrival. Without that
last step the skew of ``core_clk`` with ``cfg_clk`` reached 93.6 ps in
``shift`` at FF. Clock nets are estimated at M5 resistance in the tree stage,
and no layer range or non-default rule is set for them.

The latest ``core_clk`` flop in ``capture`` at SS, with the 5% late derate and
estimated wires, on the placement of the 333.72 x 208.44 um core. Each cell's
own load is given, and each delay includes the wire ahead of the cell.

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - delay (ps)
     - arrival (ps)
   * - clock pin to the controller
     -
     - 9.7
     - 9.7
   * - pulse gate (``capture`` only)
     - ``ICGx2``
     - 16.3
     - 26.0
   * - controller output
     - ``AO211x2``
     - 25.2
     - 51.2
   * - head buffer beside the controller (101 um to the root)
     - ``BUFx24``
     - 26.3
     - 77.5
   * - root (2 loads, 141 um)
     - ``BUFx24``
     - 53.3
     - 130.8
   * - four levels (2, 2, 4 and 8 loads, 72 to 100 um each)
     - ``BUFx24``
     - 164.2
     - 295.0
   * - lowest level (16 loads, 33 um)
     - ``BUFx16f``
     - 41.3
     - 336.3
   * - clock gate copy (16 flops, 46 um)
     - ``ICGx4``
     - 53.4
     - 389.7
   * - flop clock pin
     -
     - 4.8
     - 394.5

The far corners lie about 375 um from the ``core_clk`` pin at the middle of
the north edge. The latest flop is 45 ps over the 350 ps budget in
``capture`` and 36 ps over it in ``func``. Trial trees with one or two
levels fewer or one more, and one built of inverters, landed between 399 and
408 ps in ``capture`` before balancing, because much of each upper level's
delay is wire at M5 resistance (with M6 resistance the same tree came out
17 ps earlier). The ``rx_clk`` tree reaches its latest flop at 294 ps in
``capture``. The clock trees and gate copies hold
about 4,450 SLVT cells, and the block about 13,500 of its 154,600 cells,
against the 28% ceiling.

These are estimates on M5 wires. On the routed layout of run 24, with the
parasitics that sign-off extracts, the core tree reaches its latest flop at
431.4 ps in ``func`` and 439.7 ps in ``capture`` at SS, and the core with
cfg skew is 102.9 ps at SS and 84.7 ps at FF, so the tree misses both its
insertion and its skew target there. The ``rx_clk`` tree stays at 270.2 ps
with 40.1 ps of skew. Each gate copy takes its test enable from the
scan-enable net of its gate, which is one leaf of the scan-enable fanout
tree, so one leaf can carry up to 222 loads. The tree stage therefore puts
a buffer tree of at most 24 loads per buffer on every such net before its
slew repair. On run 24's tree database that took 277 buffers on 95 nets.

There are 16 scan chains, balanced within 5%. A chain that changes clock
domain does so through a lockup latch. No chain ends on a synchronizer's
first stage. ASAP7's scan flop has only QN, so chains invert. Clock gates are
ICGs with their test enable on ``scan_en``.

The chains are stitched in global placement, along a serpentine over each
domain, and are reordered in the tree stage once the trees are built and
balanced, ahead of repair. Stitched by location alone, most chain neighbours
hang from different leaves of the tree. The 5% derates then act on the 150 to
175 ps of clock path that the two branches do not share, and the scan inputs
made up most of the hold misses that repair had to fix. The reorder keeps
every chain's flops, its ports, its lockup latches and its order of domains.
Within each run of one domain it takes the flops leaf by leaf, where a leaf
is the net of one clock gate copy or leaf buffer:

- leaves follow in the order in which the stitched chain first reached them;
- inside a leaf each step goes to the nearest flop not yet taken;
- the leaf of a lockup latch comes last in the run ahead of it, so the latch
  shares its clock with the flop that launches into it;
- a chain that would end on a synchronizer's first stage ends instead on
  the nearest flop before it that is not one.

The chain list is written again in the same format. From the tree stage on it
describes the reordered chains, so the chain list rule of the floorplan check
holds on the tree stage's databases and later ones, not on the placement's.

We measured the reorder on run 20's placement with the same tree, against
run 22, which is the same flow without it. Wires are estimated from
placement.

.. list-table::
   :header-rows: 1

   * - tree stage
     - stitched in placement
     - reordered
   * - chain neighbours on one leaf (of 47,567)
     - 9,428
     - 40,743
   * - chain wire, Manhattan between cells
     - 72.9 mm
     - 211.1 mm
   * - hold endpoints before repair, scan inputs and others (slack below 5 ps)
     - 12,842 and 3,519
     - 1,838 and 3,471
   * - hold cells in ``func`` repair
     - 15,616 (1,592 um²)
     - 4,832 (492 um²)
   * - worst hold slack after ``func`` repair
     - -0.77 ps
     - 4.03 ps
   * - worst setup slack after ``func`` repair
     - -8.70 ps
     - -7.82 ps
   * - hold cells in ``shift`` repair
     - 181
     - 177
   * - utilization after the tree stage
     - 57.6%
     - 56.0%

The chain wire triples, because a leaf spans up to 50 um and a chain now
covers its leaves one after the other, where the stitch passed through each
of them in narrow bands. The added wire loads the flops' QN nets, and slew
repair inserted 447 buffers against 390. Both runs miss setup on one
endpoint after repair. The data inputs keep their hold misses and now take
most of the hold cells. At 56.0% the tree stage reaches the utilization
ceiling, which leaves no room for repair after routing.

Repair after global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stage's post hook repairs slew and capacitance on global-route
parasitics first, then setup on the worst 10% of the endpoints and hold to
the 5 ps margin, each bounded to 1,000 passes, since an unbounded hold
repair stalled in run 21. Detailed routing adds load that the estimates
miss (run 24: 2,670 pins over the slew limit once routed, after a repair
without margin), so slew is repaired to 15% inside its limit
(``GRT_SLEW_MARGIN``). The case analysis on ``scan_mode``, ``scan_en`` and
``scan_in`` is lifted for that repair, because the resizer passes over nets
held constant and left the nets behind ``scan_mode`` over the limit in run
28. Hold cells go back to their own size after it, since the repair takes
them for weak drivers inside the margin (an HB4 sized up to BUFx2 in front
of a line-buffer RAM broke hold by 44 ps at FF).

The scan data and mode inputs get a ``BUFx4_ASAP7_75t_L`` at their pins in
placement, before the first repair, because ``buffer_ports`` passes over
inputs held by case analysis.

We win the area back on the buffers that repair in placement inserted before
any route existed. 8,215 of them are BUFx6f. Taken in order of setup slack,
most first, each goes down to BUFx2, or to BUFx4f where its output then has
less than 30 ps of setup slack or a slew over 150 ps, and back to BUFx6f if
that too fails. The step stops at 55.8%. A buffer judged within its batch
can lose its slack to a later batch and to the new routes of the changed
nets, so at the end every downsized buffer whose output misses either bound
goes back to BUFx6f, until none does. In run 24 the step took 4,921 buffers
down, 2,955 to BUFx2 and 1,966 to BUFx4f, and left setup at -6.11 ps (TNS
-0.015 ns).

Detailed routing and extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is routed once. A detailed route of the whole block takes about
3 h 20 min on 14 threads and peaks near 48 GB resident with swap (runs 24
and 27), so the flow has no repair stage after it that would route again:
what routing adds to setup, slew and hold is left to the threshold swap,
which changes no wire. Every route that kept some wires and rerouted others
(runs 25, 26 and 29) stopped on DRT-1231, a pin without an access point,
and neither full route did.

``make extract`` writes the routed layout's parasitics for the threshold
swap in a session that writes no database, because ``extract_parasitics``
drops the router's patch wires from the database that it reads.

Threshold swap
~~~~~~~~~~~~~~

The low and super-low threshold flavours of a cell have the same size and
pin shapes; the kit's abstracts differ only in the threshold layers of the
obstructions. Swapping one for the other keeps every wire, patch and via
of the routed database, so the last setup, slew and hold misses that a
flavour mends are mended after detailed routing without any routing
(``make vt``, ``flow/vt_swap.tcl``). The stage runs one session a mode
(func, capture, shift), each on the database of the one before, with both
corners loaded and the extraction of the same wires. The
constraints are read as sign-off reads them: clocks propagated, port delays
from the mean clock arrival, on-chip variation with the derates, and
clock-gating, recovery and removal checks. It never extracts, since the
database is written.

- Setup (func and capture): every low-threshold logic cell or repair buffer
  on a path within 20 ps of setup slack (``VT_SETUP_MARGIN``) takes its
  super-low twin unless the hold slack through it is under 18 ps, in up to
  six passes; a pass's swaps on paths that then fall under the 3 ps hold
  margin (``VT_HOLD_MARGIN``) go back. The ends still within the margin
  get cell-by-cell trials, hold cells and the launching and capturing
  flops included, each kept where the end's setup slack rises, the hold
  slack through the cell stays above 3 ps and the end's own hold slack does
  not fall under it.
- Slew (func): the driver of each pin over the limit takes its super-low
  twin, whose drive is stronger. A net driven by a port, or by a cell
  already super-low, stays over the limit.
- Hold (each mode): each cell on a path that misses hold, and its capturing
  register, is tried in its other flavour and kept where the end's hold
  slack rises, setup through it stays within the margin and hold through
  it does not fall under the margin.

Clock gates, latches and the clock tree keep their cells; registers change
only in the trials. Every swap is written to
``vt_swaps.txt`` in the ECO folder.

Finishing
~~~~~~~~~

The threshold swap's database takes the place of the flow's fill step.
The flow's final report writes the database, the DEF and the netlist, and
the GDS is streamed from the DEF. The router ends some wires on a short
tail whose last point has no extension (``( 200640 * ) ( 200637 * 0 )``).
The database gives the point before the tail its half width of extension,
while the stream reads the path as one polyline and stops at the tail, so
the GDS lost 6 nm of 45 wires in run 26 and lvs failed. Between the report
and the stream, each such tail point moves to half a width past the point
before it (``flow/def_wire_ends.py``), which the database reads as the same
shape and the stream then draws in full.

Constraints and exceptions
--------------------------

One SDC per mode, built from shared files arranged by clock and interface,
in ps. Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``), and the SDC is sourced again after the tree is
built. Every port is driven by ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF.

Every exception in the constraints is listed below with its reason, which
the SDC repeats beside the command. A maximum delay always carries
``-ignore_clock_latency`` and comes with ``set_false_path -hold`` on the same
paths. Bounds are in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - exception
     - modes
     - reason
   * - case analysis on ``scan_mode`` (0, 1, 1), and on ``scan_en`` (0, 1)
       outside capture
     - ``func``, ``shift``, ``capture``
     - they select the mode. In capture ``scan_en`` stays free, so that its
       fall is timed.
   * - case analysis 0 on ``scan_clk``
     - ``func``, ``capture``
     - the tester holds ``scan_clk`` low outside shift
   * - case analysis 0 on ``scan_in``
     - ``func``, ``capture``
     - the inputs are tied low outside test, and in capture the tester holds
       them while ``scan_en`` low keeps them unread
   * - case analysis 0 on pin C (pulse branch) of ``u_clock_out`` in
       ``occ_rx`` and ``occ_core``
     - ``func``, ``shift``
     - the pulse gate opens only in capture, because its enable needs
       ``scan_mode`` high and ``scan_en`` low
   * - case analysis 0 on pin A2 (functional select) of ``u_clock_out`` in
       the three controllers
     - ``shift``, ``capture``
     - ``scan_mode`` has been high for longer than each controller's select
       synchronizer takes, so every functional select has fallen. In capture
       the cfg switch then passes no clock, and the register file keeps its
       shifted state.
   * - maximum delay 941 from ``rx_clk`` to the first stages of the core
       synchronizers (Gray write pointer, rx side of the FIFO reset
       handshake), and from ``core_clk`` to those of the rx synchronizers
       (Gray read pointer, core side of the handshake)
     - all
     - the clocks are asynchronous. One core period, the shorter of the two,
       keeps any two bits of a Gray pointer from landing a core cycle apart.
   * - maximum delay 941 from the FIFO sideband flops (``u_rx_fifo.side_*``)
       to ``core_clk``
     - all
     - the core side reads an entry, by the read pointer or by the lookahead
       walker, only after the write pointer that covers it has crossed, at
       least three core cycles after the write
   * - maximum delay 941 from the lockup latches (``scan_lockup_*``) to
       ``core_clk``
     - ``func``, ``capture``
     - the latch where a chain passes from ``rx_clk`` to ``core_clk``
       reaches only the scan input of the next register, which ``scan_en``
       low deselects. A bound stands in place of a false path, because every
       path between unrelated clocks must keep one.
   * - false path to ``scan_out``
     - ``func``, ``capture``
     - the tester reads the chain ends in shift only. The ports keep their
       200 ps budgets.
   * - maximum delay 1280, 941 and 1882 from ``rx_rst_n``, ``core_rst_n``
       and ``cfg_rst_n``
     - ``func``
     - each port is asynchronous and feeds only the first stage of its
       domain's synchronizer, so one period of that domain bounds it
   * - maximum delay 4000 from the three reset ports
     - ``capture``
     - in test mode each reset port drives its domain past the synchronizer.
       The tester holds the resets steady from the last shift cycle to the
       end of the capture pulses, so the 4 ns that shift gives every port
       bounds them.
   * - maximum delay 1882 from ``scan_en``
     - ``capture``
     - the fall must reach every scan flop's SE pin and every clock gate's
       test enable before the launch pulse. Each controller takes it
       through its two-flop synchronizer and one more flop, loads its pulse
       count at the third edge of its clock and passes the launch pulse at
       the fourth, so the launch comes at least three periods after the
       fall reaches the synchronizer (2,824 ps on ``core_clk``, 3,840 ps on
       ``rx_clk``). The controller sits at its clock pin, so the domain tree
       delays the launch further. Two core periods leave the third as
       margin. The tester keeps ``scan_en`` low for 20 ns, past both capture
       pulses, so there is no hold check.
   * - maximum delay 941 from ``core_clk`` to ``u_occ_core.u_scan_gate/ENA``
       and 1280 from ``rx_clk`` to ``u_occ_rx.u_scan_gate/ENA``
     - ``shift``
     - the scan gate opens only once the pulse gate has closed, a level from
       the functional domain that the gate's own latch samples on
       ``scan_clk``. One functional period bounds it.

Nothing lies between ``core_clk`` and ``cfg_clk``, which are timed as
synchronous. The FIFO macros have no arc from write to read, so no exception
names them. The constraints hold no multicycle path, disabled arc or clock
group, and no multicycle or false path lies inside one clock unless this note
proves it or the testbench asserts it.

Sizes and margins
-----------------

Port budgets, counted from the mean clock arrival at the port registers:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
     - left inside, after setup uncertainty
   * - ``wr_req_*`` outputs
     - ``core_clk``
     - 420 ps
     - 491 ps
   * - ``desc_*``, ``cpl_*`` outputs
     - ``core_clk``
     - 380 ps
     - 531 ps
   * - ``wr_req_ready`` input
     - ``core_clk``
     - 420 ps
     - 491 ps, less the flop's setup
   * - ``desc_*``, ``cpl_ready`` inputs
     - ``core_clk``
     - 380 ps
     - 531 ps, less setup
   * - ``s_axis_*`` inputs and ``s_axis_tready``
     - ``rx_clk``
     - 510 ps
     - 735 ps
   * - ``s_axil_*``
     - ``cfg_clk``
     - 940 ps
     - 892 ps

The inputs of the write-request, descriptor and completion ports are the
project's own figures, and every budget's minimum is 0 ps. In ``shift``
every port is timed against ``scan_clk`` with 4.0 ns in and out. 491 ps
leaves no time for a 512-bit stall fan-out, so each ready input drives one
register stage only (a skid buffer at every valid/ready boundary). An
AXI4-Lite path from an input to an output would have 1,882 - 940 - 940 - 50
= -48 ps, so every ``s_axil_`` output comes straight from a flop. Registers
on port paths must sit within 5% of the period of the mean clock arrival
(47.1 ps on ``core_clk``, sign-off's port-skew rule), and the skew
within each domain, ``core_clk`` to ``cfg_clk`` included, is at most 80 ps.

Verification
------------

The self-checking testbench is written from the interface note. It compares
host memory, every write request's bytes and every completion against the
reference model, and checks that a completion follows every byte of its
packet and that completions of one queue keep their order. The model's
``--format bench`` output gives the stimulus and expected results of a case
file as plain records, and ``--check`` reads a trace of port transfers and
reports every rule it breaks. The bench generates its own cases. The case
files in ``tests/cases`` feed the reference model and the latency harness.
The bench has twelve runs, named after their plusargs. Sign-off allows
twelve, so four directed tests run after another test in the same
simulation (``+test=A,B``), with the seed of the first:

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``+test=workload``
     - mixed traffic on twelve queues of every mode at the required clock
       periods with random gaps, ready, drops and register traffic, for
       power activity. It prints no rate figure.
   * - ``+test=beats``, ``+test=packets``, ``+test=lines``
     - saturating runs with ``rx_clk`` at 0.8 ns, faster than ``core_clk``,
       and every ready high. Each prints its figure and fails below the goal
       of 0.995. ``beats`` sends packets of up to 1,500 bytes, and ``lines``
       checks that ``s_axis_tready`` holds the MAC back.
   * - ``+test=backpressure``
     - random ready on every port with responses of up to 20 cycles and
       drops, then completions held behind an open header line so that
       later packets take the high completion records, while the write
       port stalls for 6 cycles whenever it has just run dry, then buffer
       responses fixed at 8 and 16 cycles, printing packets per cycle and
       requiring one per cycle at 8, and last the write port held for 500
       cycles under long and split packets until the line credit holds the
       MAC back, after which the port must take a line in every cycle up to
       the MAC's last beat
   * - ``+test=reset_rx``
     - rx resets in mid-packet and at a random point, with the MAC
       restarting at a new packet, checking the truncated status
   * - ``+test=reset_core``
     - core resets in traffic and in mid-packet, a table command and status
       reads during the reset (SLVERR), a table command in the first cfg
       cycle after it, and a table entry kept across the resets
   * - ``+test=reset_cfg``
     - cfg resets in the middle of a write, a read in the first cycle after,
       and the table kept and still writable
   * - ``+test=reset_all``
     - all three resets together at random points, then all together, rx
       alone and core alone with the start swept over the crossing of a
       beat from ``rx_clk`` to ``core_clk``
   * - ``+test=registers``
     - reset values, byte strobes, the ``FLUSH_TIMEOUT`` floor, table
       commands on both table macros, table writes during lookups of the
       same queue, and a lone header's completion at timeouts of 8 and 300
   * - ``+test=parser``
     - every split mode, fixed offsets on either side of the window,
       thresholds on either side of the packet length, header stacks, bad
       fields, runts and cut headers, headers beyond the window, and drops
       of either kind over every mode
   * - ``+test=combiner``
     - back-to-back headers of one queue packed one write per line, a quiet
       queue holding a header line while another streams, eviction with 8
       and 12 queues open, and headers waiting for header space responses of
       30 to 40 cycles
   * - ``+test=packets,header_rate``
     - after ``packets``, 64-byte packets below the threshold with the write
       port held until the FIFO is full, then header space responses a fixed
       L cycles late: completions per cycle over 180 completions, printed for
       L = 1 to 5 and required to reach 0.995 up to ``+header_latency``
       (4, as the Rate section states)
   * - ``+test=backpressure,header_room``
     - after ``backpressure``, 1,000 packets of 1 to 64 or 128 bytes whole to
       the header buffer at the MAC's full rate with header space responses
       1 to 20 cycles late and never a drop: every packet must complete with
       status 1, and ``CNT_DROP_HEADER`` must not move
   * - ``+test=reset_rx,reset_drop``
     - after ``reset_rx``, buffer drops that an rx reset ends, with the
       response held across the reset for a packet whole in the FIFO and for
       one still arriving, and the reset swept over a long packet's first
       reads: status 3, ``CNT_DROP_BUFFER`` one higher, and ``CNT_PACKETS``
       only for a packet with a beat read
   * - ``+test=combiner,shared_steer``
     - after ``combiner``, a table write between two packets of one header
       line: the line carries ``wr_req_tph`` 1 and the ``wr_req_st`` of the
       earliest packet that asks for a hint

The bench runs ``rx_clk`` at 1.28 ns and 0.8 ns only. FIFO traffic at other
clock ratios is not covered yet.

Every run asserts that no handshake completes while its domain is in reset.
The latency harness ``checks/latency/run.sh`` measures, with internal probes
and uncontended, the packets of ``tests/cases/latency_points.json``:

.. list-table::
   :header-rows: 1

   * - split point
     - cycles to the first payload write request
   * - 54
     - 13
   * - 104
     - 13
   * - 128
     - 12

The project's own scripts also cover the clock-controller simulation,
scan shift through every chain, a four-state Icarus run after reset, skew,
insertion delay, SLVT share, utilization, and the pin and floorplan rules.

RTL freeze
----------

The RTL is frozen at commit ``65b5666``. The outline is a core of
333.72 x 208.44 um inside a die of 338.04 x 212.76 um, as derived under
Floorplan. It replaces the one fixed at freeze, a core of
341.604 x 213.57 um (72,956 um²) inside a die of 345.924 x 217.89 um (75,373 um²), because run 12's final
layout filled only 52.26% of that core, below the required 56%. The
testbench, coverage and mutants run in CI from the freeze on. A later RTL
change needs a reason from a report, a review finding or a failing test, and
its commit message and run record name that reason. Placed core timing still
misses its target (see the README), so such changes are expected on the
paths that the run records list.

The RTL of ``be562d3`` changes the frozen RTL for four faults that
simulation reproduced (design review, rows 43 to 46), each with a bench
test that fails on the frozen RTL. Its header-beat queue adds 667 um² at
synthesis on the same outline (run 31).

Decisions
---------

Where the plan was silent, we decided as follows. The interface note carries
the port-visible ones.

- In the parser, IPv4 needs version 4 and IHL of at least 5, and its protocol is
  ignored when the fragment offset is not 0. IPv6 needs version 6, and its
  extension headers are not followed. TCP needs a data offset of at least 5.
  A third VLAN tag ends the parse after L2. VXLAN flags are not checked, and
  only the outer UDP port is tested.
- ``beyond`` is set only for a packet longer than the window, since a header
  cut off by a shorter packet's end is not a window limit. A checked field
  inside the window is read even when its header runs past it, so a bad
  field there gives no flag. The flag is reported for every packet, whatever
  its mode.
- Only the four ends of L2, L3, L4 and inner L4 are split candidates, as the
  parser's outputs fix, so mode inner L4 falls back to the outer L4 end.
- A header response with ``drop`` leaves the payload written in full, because
  the payload lane does not wait for it. The completion carries the buffer
  tag, header length 0 and header address 0.
- A packet whose split point equals its length keeps its buffer, writes no
  payload line and completes with status 0.
- A timeout flush that meets a merge into the same line wins, and the header
  opens a new line. The timer starts when a line opens, and eviction takes the
  line opened earliest. A shared line takes its steering tag from its earliest
  packet that asks for a hint.
- ``TABLE_CMD`` with both bits set acts as a write, and with neither bit
  answers OKAY at once. ``FLUSH_TIMEOUT`` is limited after the byte merge.
- ``policy`` holds 16 records (2 x ``OUTSTANDING_REQUESTS``) and
  ``GATE_BEATS`` is ``WINDOW_BEATS`` + 1, as derived above.
- A completion is offered no earlier than the cycle after the transfer of its
  packet's last write request.
- ``CNT_PACKETS`` counts first beats read, so it does not count records that
  an rx reset completes without a read.
