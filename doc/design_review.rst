Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it and recomputing its budgets. Rows 1 to 15
are the findings of that review. Rows 16 to 19 are faults found later in the
same way, row 20 is the review of the one architecture change since, rows
21 and 22 came out of the derivations in the specification, row 23 came out
of the first synthesis, rows 24 and 25 are faults that the testbench found,
rows 26 and 27 came out of placement and the first clock tree, row 28
came out of the mutant runs, and rows 30 to 42 came out of the review of
the structural clock tree and the smaller outline, and rows 43 to 47 are
faults reproduced in simulation and timing after the layout. Every fix
is in the specification or the interface note. Runs named ``+test=NAME`` are
testbench runs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - Header addresses came with the buffer, before the header length was
       known. The next header of a queue could never be placed right after
       the last one, so no line was shared, and each completion waited for
       the timeout.
     - serious
     - A header space request leaves the split stage with the header length,
       and the descriptor source advances each queue's header ring pointer by
       it.
     - ``+test=combiner`` (back-to-back headers of one queue, one write per
       line)
   * - 2
     - Completions were released in global order. One packet of a quiet queue
       held every queue until the timeout, and with 24 records and a
       1,000-cycle timeout the block fell to 0.024 packets per cycle. A
       timeout of 0, or a timer that stopped during a stall, deadlocked.
     - serious
     - Release in order within each queue only, with each line naming its
       earliest packet. 64 records. The timer runs during stalls, and the
       timeout has a minimum of 8.
     - ``+test=combiner`` (quiet queue beside a streaming one),
       ``+test=registers`` (timeout at its floor)
   * - 3
     - One line per cycle cannot carry one split packet per cycle. A one-beat
       packet split at L4 makes 1.84 lines, 1.36 lines per cycle even at the
       MAC's beat rate, and the plan's 1.33 lines per beat was wrong.
     - serious
     - The rate is stated in lines, with a third goal of 0.995 on
       ``bench_lines_per_cycle``. Packets below the threshold still reach one
       per cycle. The specification states the limit for split small packets.
     - ``+test=lines``, ``+test=backpressure``
   * - 4
     - The latency budget counted beat 0 only. A split at 104 took 15 cycles,
       one at 66 into an aligned buffer or at 128 took 16, and a 192-byte
       window 17.
     - serious
     - Window gate, funnel taps chosen by the split point's beat, and a shift
       amount per candidate ahead of the split stage. 13 cycles for any split
       point in the window, with the fixed offset limited to the window.
     - latency harness ``checks/latency/run.sh`` on
       ``tests/cases/latency_points.json`` (13, 13 and 12 cycles at split
       points 54, 104 and 128)
   * - 5
     - At the MAC's rate a third of beat pairs leave the FIFO two cycles
       apart, so beat 1 sat two taps behind beat 0 and the parser and funnel
       read an empty tap.
     - serious
     - The window gate reads the window beats back to back, and each funnel
       lane keeps the previous valid beat in its own register.
     - ``+test=workload``, ``+test=parser``, ``+test=beats`` (``rx_clk`` at
       1.28 and 0.8 ns). Other clock ratios are not covered yet.
   * - 6
     - ``core_rst_n`` alone in mid-packet flushed the FIFO while rx went on
       writing, so the packet's tail became a new packet.
     - serious
     - ``rx_ingress`` discards up to the next ``tlast`` after a FIFO reset
       that it did not share (refined in row 18).
     - ``+test=reset_core``
   * - 7
     - ``core_rst_n`` alone with buffer requests in flight let the descriptor
       source answer them after the reset, so new packets got old buffers.
       ``cfg_rst_n`` alone lost the B response of an accepted write.
     - serious
     - Integration rules make the descriptor source share ``core_rst_n`` and
       the AXI4-Lite master share ``cfg_rst_n``.
     - ``+test=reset_core``, ``+test=reset_cfg``, with the partners reset
       alongside and an access in the first cycle after
   * - 8
     - With asynchronous assertion a registered ready stayed high at the edge
       where the reset first acted, so a transfer counted as done while the
       logic reset.
     - serious
     - Synchronous assertion and deassertion. Every ready and valid is
       cleared combinationally from the synchronizer's last stage.
     - assertion in ``+test=reset_rx``, ``+test=reset_core``,
       ``+test=reset_cfg``, ``+test=reset_all`` (reset start swept over a
       beat's crossing)
   * - 9
     - In ``shift`` only ``scan_clk`` existed, so the controllers' own flops
       had a clock pin that was neither clocked nor constant.
     - serious
     - The functional clocks are created in every mode and kept off the
       domain trees by case analysis on the controllers' select pins.
     - ``signoff run --early``, timing in all three modes
   * - 10
     - Metadata for 128 lines (about 10,000 flops and a 128-to-1 mux) was
       missing from the cell count, and 258 x 161 um gave 51%, not 56%.
     - serious
     - Addresses are kept per segment in 32 records. Every unit was recounted
       and the outline derived from the count, to be recomputed from the
       first synthesis.
     - first synthesis cell count, utilization script on the placed design
   * - 11
     - The controller's functional path (80 to 105 ps in LVT at SS) plus an
       LVT tree to the far corner (about 300 ps) exceeded the 350 ps
       insertion budget.
     - serious
     - SLVT controllers and clock buffers, one AND-OR level on the
       functional path, LVT flops, and a trial tree before RTL freeze.
     - insertion-delay script on the trial tree and the final layout, both
       corners
   * - 12
     - Gray pointers bounded by the rx period (1.28 ns) while the read
       pointer steps every 0.941 ns, so two pointer bits could land a core
       cycle apart.
     - minor
     - ``set_max_delay`` of 0.941 ns on every pointer bit in both
       directions.
     - sign-off ``sdc`` and ``constrained`` checks, ``+test=beats``,
       ``+test=packets``, ``+test=lines`` (``rx_clk`` faster than
       ``core_clk``)
   * - 13
     - Buffer requests sent from the FIFO output left about eight
       outstanding, so a 16-cycle response capped 64-byte traffic near 0.5
       packets per cycle.
     - minor
     - Superseded by row 20, which sends requests ahead of the read. The
       specification states that one packet per cycle needs responses
       within ten cycles.
     - ``+test=backpressure`` (buffer responses at 8 and 16 cycles)
   * - 14
     - 1,882 ps less 940 ps in and 940 ps out leaves nothing for a path from
       an AXI4-Lite input to an output.
     - minor
     - Every ``s_axil_`` output comes from a flop.
     - sign-off timing in ``func``
   * - 15
     - A ``set_max_delay`` on FIFO data paths matches nothing, because the
       macro has no arc from write to read, and an unmatched exception
       fails.
     - minor
     - Exceptions name only the pointers, the reset synchronizer inputs and
       the sideband flops.
     - sign-off ``exceptions`` check in CI (``--early``)
   * - 16
     - A completion was released before all its lines existed. A later packet
       of a queue whose header still waited for its header space response
       had no line naming it yet, and a long packet's line count returned to
       zero between two payload lines.
     - serious
     - Release also needs the last payload byte assigned to a counted line,
       and the last header byte merged into a line that names the packet or
       an older pending packet of its queue.
     - ``+test=combiner`` (headers waiting 30 to 40 cycles for header
       space), ``+test=beats`` (packets up to 1,500 bytes), and the release
       rule checked in every run
   * - 17
     - Header beats had nowhere to wait while their header space response
       was outstanding, and the pipeline after the FIFO cannot stall.
     - serious
     - A header queue in the realigner's header lane, with ``hdr_credit``
       holding the next first read while the beats still in flight could
       not find room (19 beats and the credit's reserve as rows 43 and 44
       give them). Counted in the size.
     - ``+test=combiner`` (header space responses of 30 to 40 cycles),
       ``+test=backpressure``, ``+test=packets``
   * - 18
     - The discard rule of row 6 dropped a good packet when the reset fell
       between packets, and accepted a tail when the MAC went on after an rx
       reset in mid-packet.
     - serious
     - Discard only if the last accepted beat lacked ``tlast``. An
       integration rule makes the MAC share ``rx_rst_n`` and restart at a
       packet's first beat.
     - ``+test=reset_core`` (reset between packets and in mid-packet),
       ``+test=reset_rx``
   * - 19
     - AXI4-Lite accepted a table command while the core domain was in
       reset. ``policy`` never acknowledged it, so the write response hung or
       reported a write that never happened.
     - serious
     - SLVERR when the core domain is in reset at the request or before its
       end, and the entry is then unknown.
     - ``+test=reset_core`` (table command during the reset and in the
       first cfg cycle after)
   * - 20
     - Architecture change, the policy lookahead. In the old plan the table
       read and buffer request ran in cycles 2 to 6 beside the parser, so a
       buffer response later than that stalled the whole pipeline, or the
       block lost one packet per cycle. The table is now read and the buffer
       requested while the packet waits in the FIFO, before its first read.
     - serious
     - The risk is that a FIFO reset flushes records whose buffers were already
       requested. They go down the pipeline as pseudo-beats and return their
       buffers in completions with status 5. A table write is now seen by
       packets looked up after it, which the interface note bounds by port
       events.
     - ``+test=backpressure``, ``+test=reset_rx``, ``+test=registers``
   * - 21
     - With 8 records, each living from the take to the first read (the
       response latency plus two cycles), an 8-cycle buffer response gives
       0.8 packets per cycle, not one.
     - minor
     - ``policy`` holds 16 records (2 x ``OUTSTANDING_REQUESTS``). One
       packet per cycle holds up to 10 cycles, 0.941 at 11 and 0.889 at 12.
     - ``+test=backpressure`` at 8 cycles, the policy unit test at 10 to 12
       cycles
   * - 22
     - ``GATE_BEATS`` as window / 64 + 1 is 2 for a 96-byte window, but a
       split at 96 into a buffer at offset 0 needs bytes of beat 2 for its
       first line.
     - minor
     - ``GATE_BEATS`` is ``WINDOW_BEATS`` + 1, which is the same for windows
       that are multiples of 64.
     - latency harness at the chosen window of 128. A 96-byte window is not
       covered yet, since ``tests/cases/parse_window_96.json`` feeds only the
       reference model.
   * - 23
     - The plan's 50,000 cells cannot hold 64 completion records of 128
       bits, a 16-beat header queue and two 512-bit funnels.
     - serious
     - Planned size corrected at first synthesis, enables replaced by clock
       gates.
     - first synthesis run record in ``runs/``
   * - 24
     - The combiner closes a line early when fewer than three slots are
       free. It keeps spare slots for incoming pieces, so with eight or more
       queues open it closes a line before the ninth queue arrives, where
       the interface note closes a line on eviction only when a new queue
       needs a slot.
     - minor
     - Fixed: ten line slots, at most eight lines open, eviction only for a
       ninth queue, the two spare slots holding closed lines only.
     - ``+test=combiner`` (also checks that eviction closes the lines
       opened earliest)
   * - 25
     - After an rx reset, a truncated packet can report a header length with
       header address 0, and its header space response can then go to a
       later packet of another queue.
     - serious
     - Fixed: ``policy`` sends no header space request for a packet that a
       FIFO reset has already cut at the split stage, and reports header
       length 0 for it.
     - ``+test=reset_all``
   * - 26
     - The core reset and a few select registers drive thousands of loads,
       which placement repair strings along chains of up to 43 buffers, so
       placed core timing misses by 0.9 ns while synthesis is within 72 ps.
     - serious
     - Partly fixed: every unit has its own registered reset copy and every
       port valid and ready comes straight from a flop. The select and
       control fan-out of the realigner, line buffer, combiner and
       completion tracker is still open.
     - placement run 8 in ``runs/``
   * - 27
     - The clock tree builder balances each clock alone and leaves gated
       and free branches apart, so the cfg_clk tree came out 300 ps ahead
       of the core tree, and insertion and skew exceed 350 ps and 80 ps.
     - serious
     - Partly fixed: the cfg_clk root is delayed to the core tree's mean
       latency. Insertion and skew are still open.
     - clock tree runs 7a and 8a in ``runs/``
   * - 28
     - Mutants in six places survive every run, and we found no legal stimulus
       that shows any of them at a port. The completion tracker's held fields
       are an OR over the held record's select, which is one-hot, because a
       grant is the first ready record or, with none ready, the one record
       that waits on the record granted last. So a second input of the OR is 0
       whenever one is selected. The request queue of policy never fills,
       because each of the 16 records of a packet that needs a buffer holds
       exactly one request, in the queue, in its output stage, at the
       descriptor source or answered, so the queue holds at most 15 entries
       and its full guard never acts. The realigner's line below the buffer
       start, taken when the buffer offset is below the split's line offset,
       is only the address of the first beat's main line, and that line then
       carries no byte, since the first payload byte lands at 64 plus the
       buffer offset and the lane holds no bytes of an earlier packet. This
       holds even when the start beat is late. The truncated-header status
       needs a header beat missing from taps 8 and 7 in the record's cycle.
       The window gate reads the header beats back to back, and a FIFO reset
       puts its abort beat right behind the last beat read, where policy sees
       it a cycle earlier and marks the record aborted, so the realigner never
       queues its header. Two more sit in the line buffer and act only on a
       nearly full bank 1. Its full flag needs 64 rows. The line credit keeps
       13 rows, plus the lines of the beats in the taps, free in the fuller
       bank, and at most 8 lines come from beats read before a fall of the
       credit takes effect (two reads in flight, one more start and its two
       further window beats), so no bank fills. With the write port held for
       400 to 1,500 cycles, probes outside the bench saw bank 0 reach 53 to 57
       rows and bank 1 41 to 45. The mutated room test is the one for
       ``fits[3]``, used only for a header line stored beside a payload line
       while tap 1 holds a last beat, and only in the cycle after a read of
       bank 1. It stores that header line a few cycles early, which changes
       only the order of write requests unless bank 1 later overflows.
     - minor
     - None, since each is redundant logic kept for clarity, and the RTL is
       not changed to remove a mutant. The bound of the request queue is
       proved by induction on policy (``tests/cases/formal/run.sh``), with the
       descriptor rule of the interface note and the FIFO's rule that a first
       read needs ``start_allow``. Without the descriptor rule the same check
       fails. The same script states the tracker's one-hot select with its
       invariants, assuming that a split record always finds its record free,
       as the completion credit intends. Its induction was still undecided
       after 40 minutes, and a property-directed run of the same check
       (``abc pdr``) after two hours, so it is no proof. The five mutants other than the
       request queue's therefore rest on the reasoning above. The read-bank
       hint is caught by the held-port phase of
       ``+test=backpressure``, which requires the port to take a line in every
       cycle while lines wait.
     - mutant runs of ``signoff`` (``signoff/pending``),
       ``tests/cases/formal/run.sh``, ``+test=backpressure``
   * - 29
     - From a random power-up state the synthesised netlist offered a
       completion and a write request in its first two core cycles, before
       the core domain had entered reset, and the bench judged them. The
       clock controllers' select flops have no reset, so a domain can first
       enter reset up to two edges later than the specification's third
       edge.
     - minor
     - The specification states that outputs are undefined until a domain
       first enters reset, and the bench judges each domain's ports from
       its fifth edge with reset low. A port that misbehaves in the first
       two edges of the very first reset is therefore not caught from every
       start (``tests/cases/cpl_valid_in_first_reset.patch`` fails the bench
       from the all-zero start only). Later resets are judged from their
       third edge.
     - gate-level runs of ``signoff`` (gatesim, synthesised netlist)
   * - 30
     - The smaller outline leaves 1,566 um² for every cell added after
       placement (0.56 x 69,561 um² less 9,502 um² of macros and the
       27,887 um² placed), but run 19 added 2,853 um² by the end of
       functional hold repair (tree 1,024, 17,142 hold cells 1,750) and
       run 16's shift repair another 300. The structural tree as planned
       states no area budget.
     - serious
     - Open. The tree and gate copies get at most about 650 um² and all
       hold repair, shift and post-route included, about 840 um². Hold
       repair is run on the trial tree before the tree is adopted.
     - ``make check-cells`` on the tree stage's last database and on the
       final layout, with the added area listed by class in the run record
   * - 31
     - The clock pin slew limit at TT (60 ps) is missed only behind clock
       gate copies. On run 19's tree, with estimated wires, 315 of 47,620
       register clock pins are over it (worst 83.2 ps), 221 of them behind
       the FIFO sideband gates, because copies are split by count only and
       16 registers can spread over 70 um.
     - serious
     - Open. Gate copies get a span limit like the free leaves. Fewer
       registers per copy would cost area against row 30.
     - sign-off ``clocks`` (clock pin slew) on the routed layout, and the
       TT slew read on the trial tree
   * - 32
     - The rx tree was planned as shallow because its flops lie near the
       pin. On run 19 they reach 157.7 um from ``occ_rx``, 1,847 of 3,277
       beyond 100 um (the FIFO sideband registers), and rx insertion in
       capture is 302.8 ps.
     - serious
     - Open. The rx tree gets a stage budget of its own, in capture.
     - ``checks/clock/run.sh``, rx in func and capture at SS and FF
   * - 33
     - The core insertion budget covers about 240 um beyond the core's
       centre where the far corners are 271 um away. The root goes to the
       centre of the top drivers rather than of the core, and trunk nets
       may span 400 um. Run 19's longest tree path is 473.6 um for a
       farthest register at 351.6 um, 13 cells deep. The margin is 51 ps
       at SS on estimated wires.
     - serious
     - Open. No tree net spans more than 150 um without a repeater, and
       the budget is redone for the path through the real root.
     - ``checks/clock/run.sh`` in capture at SS on the new outline, with
       the latest register's tree path length
   * - 34
     - The trunk on M6 and M7 with a non-default rule is set nowhere in
       the flow, and clock wires are estimated at M5. ASAP7 allows only
       the widths 0.032, 0.16, 0.288, 0.416 and 0.544 um on M6 and M7, so
       a double-width rule is illegal. A clock layer range applies to
       every clock net, leaves included.
     - serious
     - Open. The rule is 0.16 um wide, or single width with double
       spacing, and it is applied to the feed, root and trunk nets only.
     - layer use of the clock nets after global routing, DRC after
       detailed routing, ``checks/clock/run.sh`` on extracted parasitics
   * - 35
     - The cfg_clk tree reaches the core latency through a chain of
       buffers, which shrinks at FF while the core tree's wire delay does
       not, since ASAP7 has one RC set. The two trees share no path, so
       the 5% derates act on both whole trees (about 30 ps) on every path
       between the two clocks. Run 12 gave 121.4 ps at SS and 82.6 ps at
       FF between core and cfg registers.
     - serious
     - Open. The pad is checked at FF, and hold between the two clocks is
       counted in row 30.
     - ``checks/clock/run.sh`` at FF on extracted parasitics, and hold
       slack at FF on the table write paths from cfg_clk
   * - 36
     - In shift, ``scan_clk`` reaches the three controllers on one
       unbuffered net of about 370 um from the south pin. No stage repairs
       it, because the tree builder leaves it out and every slew repair
       runs in func, where ``scan_clk`` is held at 0. On run 19, with
       estimated wires at SS, its slew is 770.7 ps at ``occ_rx`` and
       679.4 ps at the north controllers, against Liberty's 320 ps. The
       core tree also passes the scan gate and cfg does not, while the cfg
       pad is set in func. In shift on the same tree, core and cfg
       registers spread over 103.0 ps, and core lands 61 to 205 ps after
       rx, so run 19's shift hold started at -171.9 ps.
     - serious
     - In progress. The tree stage now feeds ``scan_clk`` through chains of
       BUFx12f from a buffer beside the pin, at most 70 um apart, with core
       and cfg sharing the last one; on run 20's placement the slew at the
       controllers fell to 11 ps with the feed arriving 143 ps (north) and
       176 ps (rx) after the pin, estimated at SS. No run has built a tree
       behind it yet.
     - sign-off ``electrical`` in shift, ``checks/clock/run.sh`` in shift
       at SS and FF, and the shift hold cell count
   * - 37
     - Registers on port paths must sit within 5% of the period of the
       mean arrival at every corner (47.1 ps on core_clk), which a 60 ps
       skew target does not ensure. Run 12 missed it with 61.2 ps on 13 of
       1,429 core port registers.
     - minor
     - Open. The trim balance takes the port registers first.
     - sign-off ``clocks`` (port skew) at SS and FF
   * - 38
     - Leaf buffers of free registers are sized to match the gate copies
       at SS in func only. Gate and buffer delays scale differently with
       corner and load, so the gap between chain neighbours that run 19's
       hold cells paid for can return at FF.
     - minor
     - Open.
     - arrival difference of every scan-linked pair at SS and FF on the
       trial tree, before hold repair
   * - 39
     - The outline's own rule needs a core of 69,617 um², but
       333.72 x 208.44 um is 69,561 um² (56.05%). Its basis, run 12, is
       not the frozen RTL and had no hold repair, and the 3% allowance
       (859 um²) stands against the 2,853 um² of row 30. The utilization
       check has no floor.
     - minor
     - Open for the basis. The utilization check on the final layout now
       holds it between 55% and 56% (``make check-final``; run 12's final
       layout fails it at 52.3%), so tree and hold cells must come down to
       the allowance or the miss shows.
     - ``make check-cells``
   * - 40
     - The specification fixes the outline at RTL freeze and records
       there a die of 75,373 um², but the locked die-area goal of
       72,000 um² fails that outline, and the new outline is smaller.
     - serious
     - Closed in the documents. The RTL freeze section gives the new
       outline and the reason it replaces the one fixed at freeze; the
       goal is judged on the final layout.
     - ``signoff run --only lock,goals`` (``die_area_um2``)
   * - 41
     - In the new outline the ``cfg_clk`` pin on M5 (x 170.108 to
       170.140 um) overlaps the x span of a VDD strap on M5 that ends
       2.2 um inside the die edge, so the pin cannot leave straight down
       on M5.
     - minor
     - Open. The clock pins are placed between straps.
     - DRC after detailed routing near the pin
   * - 42
     - Macro clock pins are in no insertion or skew check, yet FIFO write
       data (-94.3 ps at FF in run 15) and a line-buffer write enable
       (run 17's worst hold) are timed against them.
     - minor
     - Open. The clock check lists macro clock arrivals against their
       domain's window, with a fault case.
     - ``checks/clock/run.sh``
   * - 43
     - With header space responses 1 to 20 cycles late and one- and
       two-beat headers at the MAC's full rate, 13 header beats could still
       arrive after ``hdr_credit`` sampled a queue with 12 free, so a header
       found no room, completed with status 4 and leaked its granted space.
     - serious
     - The credit loads the count that the queue will hold in the next
       cycle, which leaves 12 beats in flight, exactly the reserve. An
       assertion in ``realigner`` checks that a header always finds room.
     - ``+test=backpressure,header_room``
   * - 44
     - The header queue kept only 4 beats beyond its reserve, so header
       space responses 2 cycles late already lowered the rate to 0.63
       packets per cycle.
     - serious
     - The queue holds 19 beats, 7 beyond the reserve for headers that wait
       on their space responses, for one packet per cycle up to 4 cycles of
       response latency. A second credit term counts the beats in the taps,
       so that the credit does not stay low after a burst while the line
       buffer runs dry.
     - ``+test=packets,header_rate``
   * - 45
     - A header line opened by a packet that asked for no hint took its
       ``wr_req_st`` from that packet when a later packet of the line
       brought the first hint.
     - minor
     - A merge that brings a line's first hint loads the line's steering
       tag.
     - ``+test=combiner,shared_steer``
   * - 46
     - A packet whose buffer response was a drop completed with status 5,
       and ``CNT_DROP_BUFFER`` did not count it, when an rx FIFO reset cut
       or flushed it.
     - minor
     - A buffer drop wins over the abort in the split record, and every
       drop is counted.
     - ``+test=reset_rx,reset_drop``
   * - 47
     - The fall of ``scan_en`` before the capture pulses was timed in no
       mode, since every mode held it by case analysis.
     - serious
     - Capture leaves ``scan_en`` free and bounds its fall to every scan
       flop and clock-gate test enable to 1,882 ps, two core periods
       (specification, Constraints and exceptions).
     - sign-off's capture timing
