Unit interfaces
===============

This note fixes the signals between the units of ``kithara_hse`` and the
cycle in which each one is valid. Widths and encodings come from
``rtl/hse_pkg.sv``. Cycle 0 is the core cycle in which the FIFO read of a
packet's first beat is issued.

Flow control
------------

The core pipeline from the FIFO read to the line formation never stalls.
Every beat that is read moves one tap per cycle, with bubbles where nothing
was read. All back-pressure acts on the FIFO read alone:

- a packet's first beat is read only when its policy record is complete
  (table entry read, and the buffer response received where one was asked
  for), when the window gate is open (``GATE_BEATS`` beats or the last beat
  are in the FIFO), and when the downstream units grant credit;
- any later beat is read as soon as it is in the FIFO and the credits hold.

The credits are registered signals, each computed for the worst case of
what may already be in flight between the read and the unit that counts.

Policy lookahead
----------------

``rx_fifo`` walks the sideband flops ahead of its read pointer. For each
packet whose first beat has been written, it presents the packet's queue and
length to ``policy`` before the packet is read. ``policy`` reads the table,
sends the buffer request when the packet will use a payload buffer, and keeps
up to 16 records (2 x ``OUTSTANDING_REQUESTS``) in arrival order. When the FIFO reads
the packet's first beat, the oldest record enters the pipeline beside beat 0.

rx_ingress to rx_fifo (``rx_clk``)
----------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``push``
     - to fifo
     - write one beat this cycle
   * - ``push_data[511:0]``
     - to fifo
     - beat data, byte 0 in bits 7:0
   * - ``push_side[29:0]``
     - to fifo
     - ``{last, nbytes[5:0], len[13:0], queue[8:0]}``; ``nbytes`` is the
       byte count of the beat modulo 64 (0 means 64); ``len`` and ``queue``
       are the packet's ``tuser`` held from its first beat
   * - ``full``
     - to ingress
     - registered; no push in a cycle where it is high
   * - ``fifo_reset_rx``
     - to ingress
     - registered; the FIFO is in reset (rx view) and ``s_axis_tready`` is
       low
   * - ``fifo_reset_rx_next``
     - to ingress
     - the value ``fifo_reset_rx`` takes at the next edge, from which
       ``s_axis_tready`` is registered
   * - ``discard``
     - internal to ingress
     - set when a FIFO reset that rx did not share ends while the last
       accepted beat lacked ``tlast``; cleared by the next ``tlast``

rx_fifo to policy (``core_clk``)
--------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``ahead_valid``
     - to policy
     - a packet start at or beyond the read pointer has been written and not
       yet announced
   * - ``ahead_queue[8:0]``, ``ahead_len[13:0]``
     - to policy
     - its ``tuser`` fields
   * - ``ahead_take``
     - to fifo
     - policy has taken the announcement (the walker moves on)
   * - ``start_allow``
     - to fifo
     - registered; the next packet's first beat may be read this cycle
   * - ``start_taken``
     - to policy
     - the first beat of a packet is read this cycle (cycle 0)
   * - ``beat_allow``
     - to fifo
     - registered ``line_credit`` from the back end; gates the read of
       every beat with index ``GATE_BEATS`` or more. Beats 0 to
       ``GATE_BEATS - 1`` are read back to back once beat 0 is read, so the
       credit margin must cover them

rx_fifo to beat_pipe (``core_clk``)
-----------------------------------

Outputs valid in cycle 1 for a read issued in cycle 0. ``rd_data`` comes
straight from the macros; the other fields from flops.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``rd_valid``
     - a beat arrives
   * - ``rd_first``, ``rd_last``
     - first and last beat of its packet
   * - ``rd_nbytes[5:0]``
     - byte count modulo 64 (0 means 64)
   * - ``rd_data[511:0]``
     - beat data
   * - ``rd_abort``
     - one cycle; the FIFO was reset while a packet was partly read, so
       the pipeline ends that packet with status ``STATUS_TRUNCATED``
   * - ``fifo_in_reset``
     - the core side of the FIFO is held in reset. After ``core_rst_n`` it
       rises one cycle after the unit's copy of the reset, while ``policy``
       is already in reset, and it falls with the handshake as before

beat_pipe taps
--------------

Taps are numbered 1 to 9. Tap 1 registers the FIFO output, so beat 0 of a
packet read in cycle 0 sits in tap ``k`` during cycle ``k + 1``. Each tap
holds ``valid``, ``first``, ``last``, ``nbytes[5:0]``, ``abort``,
``index[1:0]`` (beat number in the packet, saturating at 3), and
``data[511:0]``. ``beat_pipe`` exports them as packed arrays indexed by tap
number: ``tap_valid[9:1]``, ``tap_first[9:1]``, ``tap_last[9:1]``,
``tap_abort[9:1]``, ``logic [9:1][5:0] tap_nbytes``,
``logic [9:1][1:0] tap_index`` and ``logic [9:1][511:0] tap_data``. Because of the window gate, beats 0 to ``GATE_BEATS - 1``
are read back to back, so during cycle 9 beat ``j`` sits in tap ``8 - j``.
Later beats may have gaps.

Parser stage ``s`` (1 to 6) works in cycle ``s + 1`` from tap ``s`` (beat 0)
and tap ``s - 1`` (beat 1), and from offsets that stage ``s - 1``
registered. Its results are registered at the end of cycle 7:

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``l2_end[7:0]``, ``l3_end[7:0]``, ``l4_end[7:0]``,
       ``in_l4_end[7:0]``
     - byte offset just past each header, from the start of the packet
   * - ``l2_ok``, ``l3_ok``, ``l4_ok``, ``in_l4_ok``
     - the header was recognised and ends within the window and the packet
   * - ``beyond``
     - some recognised header ends beyond the window

The policy record and the parser results meet in the split stage, cycle 8.

Header line events (wr_combiner to cpl_tracker)
-----------------------------------------------

``wr_combiner`` reports ``hdr_open_valid``, ``hdr_open_record[5:0]`` and
``hdr_open_count[1:0]`` when a header piece opens lines, and
``hdr_merged_valid`` and ``hdr_merged_record[5:0]`` when a packet's last
header piece is merged. ``cpl_tracker`` registers them and takes each event
one cycle after it happens.

Split record (policy to the back end)
-------------------------------------

Registered at the end of cycle 8 and valid for one cycle in cycle 9, when
beat 0 of the packet is in tap 8, beat 1 in tap 7 and beat 2 in tap 6.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - ``rec_valid``
     - one record per packet, in packet order
   * - ``rec_queue[8:0]``, ``rec_len[13:0]``
     - queue and packet length
   * - ``rec_kind[1:0]``
     - 0 split, 1 whole packet to the header buffer, 2 whole packet to the
       payload buffer, 3 dropped (no buffer)
   * - ``rec_hdr_len[7:0]``
     - bytes that go to the header buffer (split point, or ``len`` for
       kind 1, 0 otherwise, and 0 for a packet already cut by a FIFO reset
       at the split stage)
   * - ``rec_pay_addr[63:0]``, ``rec_tag[15:0]``
     - payload buffer from the buffer response (kinds 0 and 2)
   * - ``rec_pay_shift_sel[5:0]``
     - payload shift amount, one bit per shifter level (32, 16, 8, 4, 2,
       1 bytes); amount = (``rec_pay_addr`` mod 64 - split point mod 64)
       mod 64, rightward in address terms (source byte ``b`` lands at line
       byte ``(b + amount) mod 64``)
   * - ``rec_pay_beat[1:0]``
     - beat that holds the first payload byte (split point div 64)
   * - ``rec_hdr_stash[7:0]``, ``rec_pay_stash[13:0]``
     - stash lengths in bytes from the table entry
   * - ``rec_steer[7:0]``, ``rec_tph_en``
     - steering tag and its enable from the table entry
   * - ``rec_beyond``
     - the parser flagged a header beyond the window
   * - ``rec_abort``
     - the packet was ended by a FIFO reset
   * - ``rec_pay_expected``
     - payload lines follow: not ``rec_abort``, and kind 2, or kind 0 with
       ``rec_len`` > ``rec_hdr_len``
   * - ``rec_hdr_expected``
     - header bytes follow: not ``rec_abort``, kind 0 or 1, and
       ``rec_hdr_len`` > 0
   * - ``rec_start_wrap``
     - ``rec_pay_addr`` mod 64 < ``rec_hdr_len`` mod 64, and kind is not 2

The last three fields repeat tests on the other fields. They are formed at
the split stage on every candidate split point, so that a unit that reads
them in its first stage starts from a flop. ``realigner`` takes all three
and ``cpl_tracker`` takes the two ``_expected`` flags, and neither repeats
the length or offset compares. ``realigner`` does not take ``rec_len`` or
``rec_abort``.

The header space request for a packet with ``rec_hdr_len`` > 0 and kind 0 or
1 leaves ``policy`` on ``desc_hdr_req_*`` from the split stage. Its response
is consumed by the back end (``realigner`` header lane), in request order.

Credits (back end to policy, registered)
----------------------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``line_credit``
     - the line buffer can take every line that the pipeline may still
       produce from beats already read, plus one more packet of the worst
       case
   * - ``hdr_credit``
     - the 19-beat header-beat queue, at the count that it will hold in the
       next cycle, has room for the 12 header beats that can still arrive,
       or for every beat in taps 1 to 7 and 5 more, and the 24-entry packet
       queue, at the registered count, has room for the 12 records that can
       still arrive, or for one record per beat in taps 1 to 8 and 4 more
   * - ``cpl_credit``
     - ``cpl_tracker`` has a free record for one more packet

Register file to policy and the back end
----------------------------------------

``cfg_clk`` and ``core_clk`` are synchronous, so these paths are timed and
carry no synchronizer. A table command is a four-phase handshake:
``cfg_regs`` raises ``tbl_req`` with the command held steady, ``policy``
makes the access and raises ``tbl_ack`` (with ``tbl_rdata`` valid),
``cfg_regs`` drops ``tbl_req`` and ``policy`` then drops ``tbl_ack``. A core
reset clears ``tbl_ack``; ``cfg_regs`` sees ``core_in_reset`` while a command
is pending, drops ``tbl_req`` and answers SLVERR.

.. list-table::
   :header-rows: 1

   * - signal
     - dir
     - meaning
   * - ``tbl_req``, ``tbl_write``, ``tbl_index[8:0]``, ``tbl_wdata[63:0]``
     - cfg to core
     - table command (request level, write or read, queue, entry)
   * - ``tbl_ack``, ``tbl_rdata[63:0]``
     - core to cfg
     - acknowledge level and read data
   * - ``flush_timeout[15:0]``
     - cfg to core
     - combiner timeout in core cycles, never below ``TIMEOUT_MIN``
   * - ``core_in_reset``
     - core to cfg
     - the core domain's synchronized reset is active
   * - ``cnt_packets``, ``cnt_drop_buffer``, ``cnt_drop_header``,
       ``cnt_completions``, ``cnt_lines`` (32 bits each)
     - core to cfg
     - event counters, reset by ``core_rst_n`` alone

Resets
------

Each domain's reset synchronizer is followed by one register per unit, and
each unit takes its own copy as ``rst`` (active high, synchronous), so that
no reset net spans more than one unit. The copies are kept apart in
synthesis. The synchronizer's last stage is also given out as ``rst_next``,
which is ``rst`` one cycle ahead. A unit that owns a port clears the flops
of its ready and valid outputs on ``rst`` or ``rst_next``, so that each of
these outputs comes straight from a flop and is low in every cycle in which
the unit is in reset.

.. list-table::
   :header-rows: 1

   * - domain
     - copies of ``rst``
     - ``rst_next`` used by
   * - ``rx_clk``
     - ``rx_ingress``, ``rx_fifo``
     - ``rx_ingress`` (``s_axis_tready``), ``rx_fifo`` (``fifo_reset_rx``)
   * - ``core_clk``
     - ``rx_fifo``, ``beat_pipe``, ``policy``, ``realigner``,
       ``wr_combiner``, ``line_buffer``, two for ``cpl_tracker``, and
       ``core_in_reset`` of ``cfg_regs``
     - ``policy`` (``desc_rsp_ready``, and ``desc_req_valid`` and
       ``desc_hdr_req_valid`` in its two ``policy_queue`` stages, and the
       internal ``start_allow``, flush permission, ``rec_valid`` and the
       flop that gates ``ahead_take``),
       ``realigner`` (``desc_hdr_rsp_ready``), ``line_buffer``
       (``wr_req_valid``), ``cpl_tracker`` (``cpl_valid``)
   * - ``cfg_clk``
     - ``cfg_regs``
     - ``cfg_regs`` (``s_axil_*`` ready and valid)

``cpl_tracker`` takes ``rst`` for records 0 to 31 and its shared logic, and
``rst_upper`` for records 32 to 63, because one copy would drive the reset
flops of all 64 records. Both copies switch in the same cycle.

A valid flop is cleared on ``rst`` or ``rst_next``. The header response
ready of ``realigner`` comes from a flop that is loaded with
``!rst_next && (rst || response_count_next != 2)``. It is low in every cycle
of the reset and, because the response queue is empty after it, high in the
first cycle after it. In ``line_buffer`` the count of lines still on their
way (``visible_later``) and the sent-line flag clear on ``rst_next`` as
well, so that the reset only clears registers there and enters no
arithmetic.

FIFO reset in the core pipeline
-------------------------------

When the FIFO is reset (by ``rx_rst_n`` or ``core_rst_n``), a packet whose
beats were partly read is ended by one pseudo-beat in tap 1 with
``abort`` = 1 and ``last`` = 1 and no bytes. With ``rx_rst_n`` alone, each
record that ``policy`` still holds for a packet that was never read goes
through the pipeline as one pseudo-beat with ``first``, ``last`` and
``abort`` set, so that its buffer comes back to the host in a completion with
status ``STATUS_TRUNCATED``. Buffer responses to requests already sent are
still taken and attached to those records.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - wrapper
     - macro
     - ports
   * - ``ram_fifo_64x64``
     - ``fakeregfile_64x64``
     - ``wclk, wen, waddr[5:0], wdata[63:0], rclk, ren, raddr[5:0],
       rdata[63:0]`` (write mask tied high)
   * - ``ram_line_64x256``
     - ``fakeram7_64x256``
     - ``clk, ce, we, addr[5:0], wdata[255:0], rdata[255:0]``
   * - ``ram_table_256x64``
     - ``fakeram_256x64``
     - ``clk, ce, we, addr[7:0], wdata[63:0], rdata[63:0]``
   * - ``sync_bit``
     - two flops
     - ``clk, d, q``
   * - ``reset_sync``
     - two flops, one copy flop per unit and a test bypass
     - ``clk, rst_n_in, scan_mode, rst_next, rst[COPIES-1:0]`` (active
       high, synchronous; every output equals ``!rst_n_in`` when
       ``scan_mode`` is 1)
   * - ``clock_gate``
     - ASAP7 ICG
     - ``clk, en, test_en, gclk``

Storage that is loaded rarely sits behind 890 clock gates, each a
``clock_gate`` wrapper with ``test_en`` on ``scan_en``. The units
``rx_ingress``, ``rx_fifo``, ``policy``, ``policy_queue``, ``realigner``,
``wr_combiner``, ``line_buffer`` and ``cpl_tracker`` have a ``scan_en``
input for this.

Every macro reads with one cycle of latency: ``rdata`` changes only at the
clock edge that ends a read cycle (``ce`` and not ``we``, or ``ren``), and
holds otherwise. A write cycle leaves ``rdata`` unchanged.

Ownership of ports
------------------

.. list-table::
   :header-rows: 1

   * - ports
     - unit
   * - ``s_axis_*``
     - ``rx_ingress``
   * - ``desc_req_*``, ``desc_rsp_*``, ``desc_hdr_req_*``
     - ``policy``
   * - ``desc_hdr_rsp_*``
     - ``realigner`` (header lane)
   * - ``wr_req_*``
     - ``line_buffer`` (egress)
   * - ``cpl_*``
     - ``cpl_tracker``
   * - ``s_axil_*``
     - ``cfg_regs``
   * - ``scan_*``, clocks and resets
     - ``kithara_hse``
