from dataclasses import dataclass, field

from .entry import MODE_FIXED, MODE_NONE, Entry
from .parser import ParseResult, parse

LINE_BYTES = 64
MAX_LENGTH = 16383
QUEUES = 512

# COMPLETION STATUS
STATUS_SPLIT = 0
STATUS_WHOLE_HEADER = 1
STATUS_WHOLE_PAYLOAD = 2
STATUS_DROP_BUFFER = 3
STATUS_DROP_HEADER = 4
STATUS_TRUNCATED = 5

STATUS_NAMES = {
    STATUS_SPLIT: "split",
    STATUS_WHOLE_HEADER: "whole to header",
    STATUS_WHOLE_PAYLOAD: "whole to payload",
    STATUS_DROP_BUFFER: "dropped, no buffer",
    STATUS_DROP_HEADER: "dropped, no header space",
    STATUS_TRUNCATED: "truncated",
}

HEADER = "header"
PAYLOAD = "payload"


@dataclass(frozen=True)
class Packet:
    queue: int
    data: bytes
    note: str = ""

    def __post_init__(self):
        if not 0 <= self.queue < QUEUES:
            raise ValueError(f"queue {self.queue} outside 0 to {QUEUES - 1}")
        if not 1 <= len(self.data) <= MAX_LENGTH:
            raise ValueError(f"packet length {len(self.data)} outside 1 to {MAX_LENGTH}")


@dataclass(frozen=True)
class TableWrite:
    queue: int
    entry: Entry


@dataclass(frozen=True)
class Completion:
    packet: int
    queue: int
    length: int
    tag: int
    hdr_len: int
    status: int
    beyond: bool
    hdr_addr: int

    def word(self):
        return (
            self.tag
            | self.queue << 16
            | self.length << 25
            | self.hdr_len << 39
            | self.status << 47
            | int(self.beyond) << 50
            | self.hdr_addr << 64
        )

    @classmethod
    def from_word(cls, word, packet=-1):
        return cls(
            packet=packet,
            tag=word & 0xFFFF,
            queue=(word >> 16) & 0x1FF,
            length=(word >> 25) & 0x3FFF,
            hdr_len=(word >> 39) & 0xFF,
            status=(word >> 47) & 0x7,
            beyond=bool((word >> 50) & 1),
            hdr_addr=(word >> 64) & ((1 << 64) - 1),
        )


@dataclass(frozen=True)
class HostByte:
    value: int
    packet: int
    queue: int
    part: str
    stash: bool
    steer: int


@dataclass
class Line:
    addr: int                    # line address, byte address bits 63:6
    part: str
    queue: int
    bytes: dict = field(default_factory=dict)   # offset in line -> HostByte

    @property
    def be(self):
        return sum(1 << offset for offset in self.bytes)

    @property
    def data(self):
        return bytes(self.bytes[offset].value if offset in self.bytes else 0 for offset in range(LINE_BYTES))

    @property
    def packets(self):
        return tuple(sorted({host.packet for host in self.bytes.values()}))

    @property
    def tph(self):
        return int(any(host.stash for host in self.bytes.values()))

    @property
    def st(self):
        # The tag comes from the earliest packet of the line that asks for stashing.
        stashing = [host for host in self.bytes.values() if host.stash]
        return min(stashing, key=lambda host: host.packet).steer if stashing else 0


@dataclass
class PacketPlan:
    index: int
    queue: int
    length: int
    entry: Entry
    parsed: ParseResult
    status: int
    split: int = 0
    buffer: object = None
    header: object = None
    hdr_len: int = 0


@dataclass
class Result:
    window: int
    plans: list
    completions: list
    lines: list
    memory: dict
    buffer_requests: list
    header_requests: list
    buffer_responses: list
    header_responses: list

    def counters(self):
        return {
            "packets": len(self.plans),
            "drop_buffer": sum(plan.status == STATUS_DROP_BUFFER for plan in self.plans),
            "drop_header": sum(plan.status == STATUS_DROP_HEADER for plan in self.plans),
            "completions": len(self.completions),
            "lines_packed": len(self.lines),
        }


def split_point(entry, parsed, length, window):
    mode = entry.split_mode()
    if mode == MODE_FIXED:
        return min(entry.fixed_offset, window, length)
    if mode == MODE_NONE:
        return 0

    # The deepest header found up to the one the mode names
    found = [end for end in parsed.ends()[:mode] if end is not None]
    return found[-1] if found else 0


def is_small(entry, length, window):
    return length < entry.threshold and length <= window


def _place(memory, addr, data, packet, queue, part, entry, stash_length):
    for offset, value in enumerate(data):
        if addr + offset in memory:
            other = memory[addr + offset]
            raise ValueError(
                f"host byte {addr + offset:#x} of packet {packet} was already written by packet {other.packet}"
            )
        stash = bool(entry.tph_en) and offset < stash_length
        memory[addr + offset] = HostByte(value, packet, queue, part, stash, entry.steer)


def _plan_packet(index, packet, entry, source, window, result):
    length = len(packet.data)
    parsed = parse(packet.data, window)
    plan = PacketPlan(index, packet.queue, length, entry, parsed, STATUS_SPLIT)

    # Buffer request from the lookahead, for every packet not sent whole to the header buffer
    if is_small(entry, length, window):
        plan.status = STATUS_WHOLE_HEADER
        plan.hdr_len = length
    else:
        result.buffer_requests.append(packet.queue)
        plan.buffer = source.buffer(packet.queue)
        result.buffer_responses.append(plan.buffer)
        if plan.buffer.drop:
            plan.status = STATUS_DROP_BUFFER
            return plan
        plan.split = split_point(entry, parsed, length, window)
        plan.status = STATUS_SPLIT if plan.split else STATUS_WHOLE_PAYLOAD
        plan.hdr_len = plan.split

    # Header space request from the split stage
    if plan.hdr_len:
        result.header_requests.append((packet.queue, plan.hdr_len))
        plan.header = source.header(packet.queue, plan.hdr_len)
        result.header_responses.append(plan.header)
        if plan.header.drop:
            plan.status = STATUS_DROP_HEADER
    return plan


def _write_packet(plan, packet, memory):
    entry = plan.entry
    if plan.status == STATUS_DROP_BUFFER:
        return
    if plan.hdr_len and not plan.header.drop:
        header = packet.data[: plan.hdr_len]
        _place(memory, plan.header.addr, header, plan.index, plan.queue, HEADER, entry, entry.hdr_stash)

    # The payload lane does not wait for the header response, so a header drop
    # still leaves the payload written in full.
    if plan.buffer is not None and not plan.buffer.drop:
        payload = packet.data[plan.split:]
        _place(memory, plan.buffer.addr, payload, plan.index, plan.queue, PAYLOAD, entry, entry.pay_stash)


def _completion(plan):
    tag = plan.buffer.tag if plan.buffer is not None and not plan.buffer.drop else 0
    header_written = plan.header is not None and not plan.header.drop
    return Completion(
        packet=plan.index,
        queue=plan.queue,
        length=plan.length,
        tag=tag,
        hdr_len=plan.hdr_len if header_written else 0,
        status=plan.status,
        beyond=plan.parsed.beyond,
        hdr_addr=plan.header.addr if header_written else 0,
    )


def _packed_lines(plans, memory):
    """Write requests with perfect header packing: no line closed by the timeout or by eviction."""
    lines = []
    payload_lines = {}
    header_lines = {}
    chain_end = {}
    chain_number = {}

    for plan in plans:
        if plan.status == STATUS_DROP_BUFFER:
            continue
        if plan.hdr_len and not plan.header.drop:
            start = plan.header.addr
            if chain_end.get(plan.queue) != start:
                chain_number[plan.queue] = chain_number.get(plan.queue, -1) + 1
            chain_end[plan.queue] = start + plan.hdr_len
            for addr in range(start, start + plan.hdr_len):
                key = (plan.queue, chain_number[plan.queue], addr // LINE_BYTES)
                if key not in header_lines:
                    header_lines[key] = Line(addr // LINE_BYTES, HEADER, plan.queue)
                    lines.append(header_lines[key])
                header_lines[key].bytes[addr % LINE_BYTES] = memory[addr]
        if plan.buffer is not None and not plan.buffer.drop:
            start = plan.buffer.addr
            for addr in range(start, start + plan.length - plan.split):
                key = (plan.index, addr // LINE_BYTES)
                if key not in payload_lines:
                    payload_lines[key] = Line(addr // LINE_BYTES, PAYLOAD, plan.queue)
                    lines.append(payload_lines[key])
                payload_lines[key].bytes[addr % LINE_BYTES] = memory[addr]
    return lines


def run(events, table, source, window=128):
    """Expected host traffic for a stream of packets and table writes, in arrival order."""
    table = dict(table)
    result = Result(window, [], [], [], {}, [], [], [], [])
    packets = []
    for event in events:
        if isinstance(event, TableWrite):
            table[event.queue] = event.entry
            continue
        if event.queue not in table:
            raise ValueError(f"packet {len(packets)} uses queue {event.queue}, whose entry was never written")
        index = len(packets)
        packets.append(event)
        plan = _plan_packet(index, event, table[event.queue], source, window, result)
        result.plans.append(plan)
        _write_packet(plan, event, result.memory)
        result.completions.append(_completion(plan))
    result.lines = _packed_lines(result.plans, result.memory)
    return result
