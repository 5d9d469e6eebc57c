Kithara-HSE interface
=====================

Draft: the facts below are fixed; the text around them is to be completed.

Packets in
----------

``s_axis_tuser`` is ``{length[13:0], queue[8:0]}`` and is sampled on the
first beat of a packet. ``s_axis_tkeep`` is contiguous from bit 0 and all
ones except on the last beat. ``length`` equals the number of bytes that the
packet's beats carry (1 to 16383). Byte 0 of a beat is ``tdata[7:0]``.

Policy table entry (64 bits, one per queue)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``mode``
     - 0 none, 1 L2, 2 L3, 3 L4, 4 inner L4, 5 fixed offset; 6 and 7 act as 0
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

Write requests
--------------

``wr_req_addr`` is the line address (byte address bits 63:6). ``wr_req_be``
has one bit per byte of ``wr_req_data`` (byte 0 in bits 7:0). A payload
line carries bytes of one packet only. A header line carries header bytes of
one queue, from one or more packets whose header spaces are contiguous.
``wr_req_tph`` is 1, and ``wr_req_st`` is the entry's steering tag, when
``tph_en`` is set and the line holds a byte whose offset within its part
(header or payload) is below that part's stash length; otherwise both are 0.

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
     - 
     - bit 0 core domain in reset, bit 1 table command pending
   * - 0x008
     - ``FLUSH_TIMEOUT``
     - RW
     - 256
     - bits 15:0, combiner timeout in core cycles; a value below 8 is
       stored as 8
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
     - 
     - bit 0 writes ``TABLE_DATA`` to the entry, bit 1 reads the entry into
       ``TABLE_DATA``; the write response follows the table access, and is
       SLVERR, with the entry unknown, when the core domain is in reset at
       the request or before its end; reads as 0
   * - 0x020
     - ``CNT_PACKETS``
     - RO
     - 0
     - packets read from the FIFO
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
handled at a time; AW and W may arrive in either order. Every ``s_axil_``
output comes from a flop.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - alone it does
   * - ``rx_rst_n``
     - 16 ``rx_clk`` cycles
     - resets ``rx_ingress`` and, through the handshake, the whole FIFO; a
       packet in progress on the core side ends with status 5
   * - ``core_rst_n``
     - 16 ``rx_clk`` cycles (the slower clock that the FIFO handshake must
       clear)
     - resets every core unit, the counters and the whole FIFO; table
       contents are kept; ``rx_ingress`` discards up to the next ``tlast``
       only if the last beat it accepted lacked ``tlast``
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - resets the register file; table contents and counters are kept

Integration rules: the MAC shares ``rx_rst_n`` and restarts with a packet's
first beat; the descriptor source shares ``core_rst_n``; the AXI4-Lite
master shares ``cfg_rst_n``. While a domain is in reset every valid and ready
output of its ports is low.
