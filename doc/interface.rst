Kithara-HSE interface
=====================

This note gives what can be seen at the ports of ``kithara_hse`` and in its
registers. The testbench and the reference model (``python3 -m model``) are
written from it. Everything below holds in functional mode (``scan_mode`` and
``scan_en`` low, ``scan_clk`` held low).

Ports
-----

MAC stream, west edge, ``rx_clk``:

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``s_axis_tdata``
     - in
     - 512
     - beat data, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 64
     - byte valid, one bit per byte
   * - ``s_axis_tuser``
     - in
     - 23
     - ``{length[13:0], queue[8:0]}``
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of a packet
   * - ``s_axis_tvalid``
     - in
     - 1
     - a beat is offered
   * - ``s_axis_tready``
     - out
     - 1
     - the beat is taken

Write requests and completions, east edge, ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``wr_req_valid``
     - out
     - 1
     - a line is offered
   * - ``wr_req_ready``
     - in
     - 1
     - the host takes it
   * - ``wr_req_addr[63:6]``
     - out
     - 58
     - line address
   * - ``wr_req_data``
     - out
     - 512
     - line data, byte 0 in bits 7:0
   * - ``wr_req_be``
     - out
     - 64
     - byte enables, one bit per byte of ``wr_req_data``
   * - ``wr_req_tph``
     - out
     - 1
     - steering hint present
   * - ``wr_req_st``
     - out
     - 8
     - steering tag
   * - ``cpl_valid``
     - out
     - 1
     - a completion is offered
   * - ``cpl_ready``
     - in
     - 1
     - the host takes it
   * - ``cpl_data``
     - out
     - 128
     - completion, fields below

Descriptor port, north edge, ``core_clk``:

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``desc_req_valid``, ``desc_req_ready``
     - out, in
     - 1, 1
     - buffer request handshake
   * - ``desc_req_queue``
     - out
     - 9
     - queue that needs a payload buffer
   * - ``desc_rsp_valid``, ``desc_rsp_ready``
     - in, out
     - 1, 1
     - buffer response handshake
   * - ``desc_rsp_addr``
     - in
     - 64
     - byte address of the payload buffer
   * - ``desc_rsp_tag``
     - in
     - 16
     - buffer tag, returned in the completion
   * - ``desc_rsp_drop``
     - in
     - 1
     - no buffer, drop the packet
   * - ``desc_hdr_req_valid``, ``desc_hdr_req_ready``
     - out, in
     - 1, 1
     - header space request handshake
   * - ``desc_hdr_req_queue``
     - out
     - 9
     - queue of the header
   * - ``desc_hdr_req_len``
     - out
     - 14
     - bytes that go to the header buffer
   * - ``desc_hdr_rsp_valid``, ``desc_hdr_rsp_ready``
     - in, out
     - 1, 1
     - header space response handshake
   * - ``desc_hdr_rsp_addr``
     - in
     - 64
     - byte address of the header space
   * - ``desc_hdr_rsp_drop``
     - in
     - 1
     - header ring full, drop the packet

Register port, north edge, ``cfg_clk``. AXI4-Lite with 12-bit addresses,
32-bit data and no ``prot`` signals:

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - ports
     - dir
     - widths
   * - ``s_axil_awaddr``, ``s_axil_awvalid``
     - in
     - 12, 1
   * - ``s_axil_awready``
     - out
     - 1
   * - ``s_axil_wdata``, ``s_axil_wstrb``, ``s_axil_wvalid``
     - in
     - 32, 4, 1
   * - ``s_axil_wready``
     - out
     - 1
   * - ``s_axil_bresp``, ``s_axil_bvalid``
     - out
     - 2, 1
   * - ``s_axil_bready``
     - in
     - 1
   * - ``s_axil_araddr``, ``s_axil_arvalid``
     - in
     - 12, 1
   * - ``s_axil_arready``
     - out
     - 1
   * - ``s_axil_rdata``, ``s_axil_rresp``, ``s_axil_rvalid``
     - out
     - 32, 2, 1
   * - ``s_axil_rready``
     - in
     - 1

Clocks, resets and test:

.. list-table::
   :header-rows: 1
   :widths: 25 8 8 59

   * - port
     - dir
     - width
     - meaning
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1, 1
     - MAC clock (781.25 MHz) and its reset, west edge
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - core clock (1.0625 GHz) and its reset, north edge
   * - ``cfg_clk``, ``cfg_rst_n``
     - in
     - 1, 1
     - register clock (531.25 MHz, rising edges on every second
       ``core_clk`` rising edge) and its reset, north edge
   * - ``scan_clk``
     - in
     - 1
     - tester clock for shift, south edge
   * - ``scan_mode``, ``scan_en``
     - in
     - 1, 1
     - test mode and shift enable, south edge
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - scan chain ends, south edge

Resets are active low and may be asserted and released at any time. Each is
synchronized inside the block. Every clock must run while its reset is
asserted.

Handshakes
----------

Every channel transfers on a rising edge of its clock where valid and ready
are both high. The rules are those of AXI, and they bind the block and its
partners alike:

- A valid never depends on the ready of its own channel.
- Once valid is high, it stays high and its payload stays unchanged until the
  transfer. The only exception is a reset of the domain that drives it.
- Ready may rise and fall freely. Every valid and ready output of the block
  comes straight from a flop, so none of them depends on an input in the
  same cycle.
- No transfer completes in a cycle in which the block's side of the channel is
  in reset.

Packets in
----------

``s_axis_tuser`` is ``{length[13:0], queue[8:0]}`` and is sampled on the
first beat of a packet. ``s_axis_tkeep`` is contiguous from bit 0 and all
ones except on the last beat. ``length`` equals the number of bytes that the
packet's beats carry (1 to 16383). Byte 0 of a beat is ``tdata[7:0]``. The
block relies on these rules and does not check them.

``s_axis_tready`` is low once the block holds 66 beats (64 in the input FIFO
and 2 in ``rx_ingress``) and while the FIFO is in reset. A beat that is taken
is never lost, except by a reset (see Resets). The block never drops a packet
for lack of internal room, so back-pressure on the write-request port reaches
the MAC as a low ``s_axis_tready``.

Policy table entry (64 bits, one per queue)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``mode``
     - 0 none, 1 L2, 2 L3, 3 L4, 4 inner L4, 5 fixed offset. Values 6 and
       7 act as 0.
   * - 3
     - ``tph_en``
     - lines within a stash length carry ``wr_req_tph`` = 1 and ``st``
   * - 11:4
     - ``fixed_offset``
     - split point in bytes for mode 5, limited to ``HDR_WINDOW_BYTES``
   * - 19:12
     - ``threshold``
     - a packet with ``length`` < ``threshold`` and ``length`` <=
       ``HDR_WINDOW_BYTES`` goes whole to the header buffer
   * - 27:20
     - ``hdr_stash``
     - header stash length in bytes
   * - 41:28
     - ``pay_stash``
     - payload stash length in bytes
   * - 49:42
     - ``steer``
     - steering tag
   * - 63:50
     - reserved
     - stored, no effect

The table contents are not reset. Software must write the entry of every
queue before that queue receives a packet. A packet uses the entry as it
stood when the block looked its queue up (see Ordering).

Split point
-----------

The parser finds the ends of L2 (Ethernet with up to two VLAN tags, TPID
0x8100 or 0x88A8), L3 (IPv4 with options by IHL, IPv6 base header of 40
bytes), L4 (TCP by data offset, UDP 8 bytes) and, for UDP destination port
4789, the VXLAN header (8 bytes) followed by inner L2, L3 and L4 by the same
rules. A header counts as found only if it ends within the window and within
the packet. Modes L2, L3, L4 and inner L4 split at that header's end, or at
the last header end found before it if it was not found. With nothing found,
or mode none, the split point is 0. Mode fixed splits at
``min(fixed_offset, HDR_WINDOW_BYTES, length)``.

The window is the first ``HDR_WINDOW_BYTES`` bytes of the packet (128, kept
after the first synthesis because it barely moves the cell count).
Offsets count from byte 0 of the packet, and multi-byte fields are big
endian. The parser works through the headers in order and stops at the
first one that it cannot use:

#. L2 starts at 0 and is 14 bytes long, with its Ethernet type in its last
   two bytes. While that type is 0x8100 or 0x88A8 and fewer than two tags
   have been counted, the header grows by 4 bytes and the type is read again
   from its new last two bytes. A third tag is not skipped, so its TPID is
   taken as an unknown type.
#. Type 0x0800 is IPv4. It needs version 4 and an IHL of at least 5, and
   is 4 x IHL bytes long. Its protocol is used only when the fragment offset
   (the low 13 bits of bytes 6 and 7) is 0.
#. Type 0x86DD is IPv6. It needs version 6, is 40 bytes long, and its next
   header field is the protocol. Extension headers are not followed.
#. Protocol 6 is TCP, 4 x data offset bytes long, with a data offset of at
   least 5. Protocol 17 is UDP, 8 bytes long.
#. A UDP destination port of 4789 on the outer header is followed by the
   8-byte VXLAN header, whose fields are not checked, and by inner L2, L3 and
   L4 under rules 1 to 4. A tunnel inside the inner headers is not followed.

Any other type or protocol, or a field outside the rules above, ends the
parse with nothing flagged. The limit of a packet is the smaller of
``length`` and ``HDR_WINDOW_BYTES``, and a header is found only if it ends at
or before the limit. The field that a rule checks (the first byte of IPv4 or
IPv6, the TCP data offset) is read only if it lies before the limit. When a
recognised header is not found because its checked field or its end lies past
the limit, the parse stops, and the parser flags ``beyond`` if ``length`` is
greater than ``HDR_WINDOW_BYTES``. Only the four ends of L2, L3, L4 and inner L4 are split candidates.
A packet in mode inner L4 whose inner L4 is not found therefore falls back to
the outer L4 end. The parser runs for every packet, and its ``beyond`` flag
goes into the completion whatever the mode.

.. list-table::
   :header-rows: 1

   * - case
     - header buffer
     - payload buffer
     - completion status
   * - ``length`` < ``threshold`` and ``length`` <= window
     - whole packet
     - none (no buffer request)
     - 1 whole to header
   * - split point 0
     - none (no header request)
     - whole packet
     - 2 whole to payload
   * - otherwise
     - bytes 0 to split point - 1
     - the rest (possibly empty)
     - 0 split
   * - buffer response ``drop``
     - none
     - none
     - 3 dropped, no buffer
   * - header response ``drop``
     - none
     - as above (may already be written)
     - 4 dropped, no header space
   * - FIFO reset in mid-packet
     - what was written
     - what was written
     - 5 truncated

The small-packet rule comes first, because it is applied before the packet
is parsed. A split point equal to ``length`` leaves the payload empty, and the
packet still takes its buffer and completes with status 0. A header response
with ``drop`` arrives after the payload lane has started, so the block writes
the payload part in full and the host discards it on status 4.

Descriptors
-----------

The block asks for a payload buffer for every packet that does not go whole
to the header buffer:

- The buffer request carries the queue only. It is sent after the queue's
  table entry has been read and before the packet's first beat is read from
  the FIFO, so it always comes before any header request, write request or
  completion of that packet. The buffer must hold the longest packet that the
  queue can receive, since the split point is not known yet.
- Buffer requests leave in packet order, up to 16 (2 x
  ``OUTSTANDING_REQUESTS``, one per policy record) ahead of their responses.
  At most 8 are unanswered when responses return within 8 cycles.
- The header space request is sent from the split stage with the number of
  bytes that go to the header buffer (1 to ``HDR_WINDOW_BYTES``). It is sent
  only for packets that are split or go whole to the header buffer (the cases
  of status 0 and 1), and after the packet's buffer response. Header requests
  leave in packet order.
- The descriptor source keeps each queue's header ring pointer and advances
  it by the requested length, so consecutive headers of one queue are
  contiguous and can share lines. A dropped header request must not advance
  the pointer.
- Each channel answers its requests in order, one response per request, in
  any cycle after the request's transfer. A response without an outstanding
  request is a protocol error with an undefined outcome.
- A buffer response with ``drop`` discards the packet. It sends no header
  request, writes nothing, completes with status 3 and counts in
  ``CNT_DROP_BUFFER``. A header response with ``drop`` completes the packet
  with status 4 and counts in ``CNT_DROP_HEADER``. Address and tag of a drop
  response are ignored.

A late buffer response delays the first read of its own packet and of the
packets behind it. It never stalls beats already in the pipeline.

Write requests
--------------

``wr_req_addr`` is the line address (byte address bits 63:6). ``wr_req_be``
has one bit per byte of ``wr_req_data`` (byte 0 in bits 7:0). A payload
line carries bytes of one packet only. A header line carries header bytes of
one queue, from one or more packets whose header spaces are contiguous.
``wr_req_tph`` is 1, and ``wr_req_st`` is the entry's steering tag, when
``tph_en`` is set and the line holds a byte whose offset within its part
(header or payload) is below that part's stash length. Otherwise both are 0.

Further rules:

- ``wr_req_be`` is never 0. Bytes whose enable is 0 carry no meaning.
- Every byte that the block puts in host memory for a packet is carried by
  exactly one write request. The header part goes to the header space from
  its first byte, and the payload part to the payload buffer from its first
  byte.
- The block writes no byte outside the header space and payload buffer of the
  packet that the byte belongs to.
- A header line shared by packets whose entries differ takes ``wr_req_st``
  from the earliest of its packets that asks for a hint. A packet asks for a
  hint in a line when its entry has ``tph_en`` set and the line holds one of
  its header bytes below its ``hdr_stash``. The packets of one line have the
  same entry unless the table was written between them.
- A header line is merged while further headers of its queue continue in it.
  It is written when it is full, when the next header of its queue does not
  continue in it, when ``FLUSH_TIMEOUT`` core cycles have passed since it
  was opened, or when its slot is needed for another queue. In the last case
  the line that was opened earliest is written. Therefore the number of
  header lines depends on timing, and only the bytes are fixed.
- A new ``FLUSH_TIMEOUT`` applies at once to lines already open. When the
  header's beats are already waiting and ``wr_req_ready`` is high, a line
  that the timeout closes is transferred ``FLUSH_TIMEOUT`` + 6 cycles after
  the transfer of the header response that opened it.

Completions (128 bits)
----------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:0
     - buffer tag from the buffer response (0 when no buffer was used)
   * - 24:16
     - queue
   * - 38:25
     - packet length
   * - 46:39
     - header length (bytes written to the header buffer)
   * - 49:47
     - status (see the split point table)
   * - 50
     - a header ended beyond the window
   * - 63:51
     - 0
   * - 127:64
     - header address from the header space response (0 when none)

A completion is released only after every write request that carries a byte
of its packet has completed its handshake, and after every earlier
completion of the same queue. Completions of different queues may pass each
other.

The fields by status:

.. list-table::
   :header-rows: 1

   * - status
     - tag
     - header length
     - header address
   * - 0 split
     - buffer tag
     - split point
     - from the header response
   * - 1 whole to header
     - 0
     - packet length
     - from the header response
   * - 2 whole to payload
     - buffer tag
     - 0
     - 0
   * - 3 dropped, no buffer
     - 0
     - 0
     - 0
   * - 4 dropped, no header space
     - buffer tag of a split packet, 0 below the threshold
     - 0
     - 0
   * - 5 truncated
     - buffer tag if a buffer was taken, else 0
     - requested length if a header request was sent and not refused, else 0
     - from the header response unless it was a drop, else 0

The packet length is always the ``length`` from ``tuser``. Bit 50 of a
status 5 completion has no meaning. A packet whose buffer response was a drop
completes with status 3 even when a FIFO reset ends it. Its bit 50 is then 0
if none of its beats was read, and has no meaning if the reset cut its
window.

A packet that a FIFO reset cuts can send its header request only if its
window was read whole, and the request then carries that window's split
point. If its header response is a drop, it completes with status 4 or 5 and
counts in ``CNT_DROP_HEADER``.

Registers (AXI4-Lite, 12-bit byte addresses)
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x48534531
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - live
     - bit 0 core domain in reset, bit 1 table command pending
   * - 0x008
     - ``FLUSH_TIMEOUT``
     - RW
     - 256
     - bits 15:0, combiner timeout in core cycles. A value below 8 is
       stored as 8.
   * - 0x010
     - ``TABLE_INDEX``
     - RW
     - 0
     - bits 8:0, queue for the next table command
   * - 0x014
     - ``TABLE_DATA_LO``
     - RW
     - 0
     - entry bits 31:0
   * - 0x018
     - ``TABLE_DATA_HI``
     - RW
     - 0
     - entry bits 63:32
   * - 0x01C
     - ``TABLE_CMD``
     - WO
     - none
     - Bit 0 writes ``TABLE_DATA`` to the entry, and bit 1 reads the entry
       into ``TABLE_DATA``. The write response follows the table access. It
       is SLVERR, with the entry unknown, when the core domain is in reset at
       a ``cfg_clk`` edge from the one after the later of the AW and W
       transfers to the one at which ``bvalid`` rises. Reads as 0.
   * - 0x020
     - ``CNT_PACKETS``
     - RO
     - 0
     - packets read from the FIFO, dropped ones included
   * - 0x024
     - ``CNT_DROP_BUFFER``
     - RO
     - 0
     - packets dropped for lack of a buffer
   * - 0x028
     - ``CNT_DROP_HEADER``
     - RO
     - 0
     - packets whose header space request was refused
   * - 0x02C
     - ``CNT_COMPLETIONS``
     - RO
     - 0
     - completions sent
   * - 0x030
     - ``CNT_LINES``
     - RO
     - 0
     - write requests sent

Counters wrap and are reset by ``core_rst_n`` only. Other addresses read as
0 and ignore writes, with OKAY. ``wstrb`` selects bytes of RW registers;
``TABLE_CMD`` acts when ``wstrb[0]`` is set. One write and one read are
handled at a time, and AW and W may arrive in either order. Every ``s_axil_``
output comes from a flop.

Further rules:

- Address bits 1:0 are ignored. Bits of a register that the table does not
  name read as 0 and ignore writes.
- ``FLUSH_TIMEOUT`` is limited to 8 after the ``wstrb`` bytes are merged, so
  a write of one byte can raise the stored value to 8.
- ``TABLE_CMD`` with both bits set acts as a write. With neither bit set it
  does nothing and answers OKAY as a plain register write does.
- A read command that ends with SLVERR leaves ``TABLE_DATA_LO`` and
  ``TABLE_DATA_HI`` unknown.
- A new write is accepted only after the B transfer of the previous one, and
  a new read only after the R transfer of the previous one. Reads and writes
  run independently of each other.
- Every response is OKAY except the SLVERR of ``TABLE_CMD`` above.
- ``CNT_PACKETS`` does not count the records that a FIFO reset completes
  without reading a beat, while ``CNT_COMPLETIONS`` does.

Ordering
--------

Where two requests can meet on one address or resource, the outcome is as
follows. Where it says the order is free, the testbench must accept either.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests that meet
     - outcome
   * - table write and a packet of the same queue
     - The block reads the entry when it takes the packet's announcement
       from the FIFO, before the packet is read. A write whose B transfer
       precedes the transfer of the packet's first beat on ``s_axis`` is
       seen. A write whose W transfer follows the packet's buffer request (or,
       below the threshold, its header request) is not seen. In between the
       packet sees the old or the new entry, never a mix of the two.
   * - two table commands
     - Serialized by the one-write rule. A read command returns the entry as
       the last completed write left it.
   * - two headers in one line
     - One write request if the later header arrives while the line is open,
       else two write requests to the same line address with disjoint
       ``wr_req_be``. Both are correct, and the bytes are the same.
   * - timeout flush and a merge into the same line in one cycle
     - The flush wins. The line is written with the bytes that it held, and
       the arriving header opens a new line at the same line address.
   * - a completion and its last line
     - ``cpl_valid`` for the packet rises no earlier than the cycle after the
       transfer of the last write request that carries one of its bytes.
   * - write requests of different packets
     - The order is free, and so is the order of a packet's header lines
       against its payload lines. The only rule is that a completion follows
       the lines of its packet.
   * - a header drop and payload lines already written
     - The payload part is written in full, and the status 4 completion
       follows those lines.
   * - a register read and a write of the same register
     - The order is free. The read returns the old or the new value.
   * - a counter read while the counter moves
     - The value of the counter in one cycle between the AR and R transfers.
       ``CNT_COMPLETIONS`` and ``CNT_LINES`` hold a transfer from the second
       core cycle after its edge. A packet that ``CNT_PACKETS``,
       ``CNT_DROP_BUFFER`` or ``CNT_DROP_HEADER`` counts is in it before its
       completion is offered.
   * - a table command during a core reset
     - SLVERR when the core domain is in reset in the window given for
       ``TABLE_CMD``. The entry (or, for a read, ``TABLE_DATA``) is then
       unknown.
   * - ``cfg_rst_n`` during a table command
     - The entry is either unchanged or written in full. A new command starts
       only after the policy side has finished the old one.
   * - a reset and a transfer in flight
     - A transfer that was offered but not taken when a domain's reset acts
       is withdrawn without a transfer. The partner shares the reset (see
       Integration rules), so it withdraws its side too.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone it does
   * - ``rx_rst_n``
     - 16 ``rx_clk`` cycles
     - Resets ``rx_ingress`` and, through the handshake, the whole FIFO. A
       packet in progress on the core side ends with status 5.
   * - ``core_rst_n``
     - 16 ``rx_clk`` cycles (the slower clock that the FIFO handshake must
       clear)
     - Resets every core unit, the counters and the whole FIFO. Table
       contents and registers are kept, and the core goes on with the
       register's ``FLUSH_TIMEOUT``. ``rx_ingress`` discards up to the next
       ``tlast`` only if the last beat it accepted lacked ``tlast``.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - Resets the register file. Table contents and counters are kept.

Integration rules:

- The MAC shares ``rx_rst_n`` and restarts with a packet's first beat.
- The descriptor source shares ``core_rst_n``.
- The AXI4-Lite master shares ``cfg_rst_n``.

While a domain is in reset every valid and ready output of its ports is low.
A domain is in reset from the third rising edge of its clock at which its
reset port is sampled low to the third at which it is sampled high.

The outputs during and after each reset alone:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - outputs held low
     - what else is seen
   * - ``rx_rst_n``
     - ``s_axis_tready``, from the cycle the reset acts until the FIFO has
       left reset on both sides
     - A packet that the core side had partly read completes with status 5,
       or as given under Completions after a drop.
       Every packet whose table entry was read but whose first beat was not
       completes with status 5 (or 3 after a buffer drop), with no bytes
       written. Responses to buffer requests already sent are still taken.
       Packets that had not been looked up are lost without a completion.
   * - ``core_rst_n``
     - ``wr_req_valid``, ``cpl_valid``, ``desc_req_valid``,
       ``desc_rsp_ready``, ``desc_hdr_req_valid``, ``desc_hdr_rsp_ready``;
       and ``s_axis_tready`` until the FIFO has left reset
     - Every packet in the block is lost without a completion. ``STATUS``
       bit 0 reads 1, counters read 0, ``TABLE_CMD`` answers SLVERR. Beats
       of a packet whose head was lost are discarded up to its ``tlast``.
   * - ``cfg_rst_n``
     - ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
       ``s_axil_arready``, ``s_axil_rvalid``
     - Registers return to their reset values, and the core uses the reset
       ``FLUSH_TIMEOUT`` of 256. ``TABLE_DATA`` reads 0 after the reset, also
       when a read command was cut. Traffic goes on.

``s_axis_tready`` rises within 16 ``rx_clk`` cycles after the last of the
resets that hold the FIFO is released, if the FIFO has room. A transfer that
a partner offers in the first cycle after its reset is released is held
until the block is ready and is then handled like any other. Memory contents
for a status 5 packet are partly written. Every byte written holds its
correct value at its correct address, inside the space granted for it, and
which bytes were written is not specified.

In ``scan_mode`` the synchronized resets follow the reset ports directly.
