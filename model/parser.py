from dataclasses import dataclass

WINDOW_MIN = 96
WINDOW_MAX = 192

# FIELD VALUES
TPIDS = (0x8100, 0x88A8)
ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
PROTOCOL_TCP = 6
PROTOCOL_UDP = 17
VXLAN_PORT = 4789
MAX_VLAN_TAGS = 2

# HEADER SIZES
ETHERNET_BYTES = 14
VLAN_BYTES = 4
IPV6_BYTES = 40
UDP_BYTES = 8
VXLAN_BYTES = 8


class _Stop(Exception):
    def __init__(self, beyond):
        super().__init__()
        self.beyond = beyond


@dataclass(frozen=True)
class ParseResult:
    l2_end: int | None = None
    l3_end: int | None = None
    l4_end: int | None = None
    in_l4_end: int | None = None
    beyond: bool = False

    def ends(self):
        return (self.l2_end, self.l3_end, self.l4_end, self.in_l4_end)


class _Reader:
    def __init__(self, data, window):
        self.data = data
        self.limit = min(len(data), window)
        self.long = len(data) > window

    def reach(self, end):
        # Running out of room is blamed on the window only when the packet goes on past it.
        if end > self.limit:
            raise _Stop(beyond=self.long)

    def field(self, offset):
        if offset >= self.limit:
            raise _Stop(beyond=self.long)
        return self.byte(offset)

    def byte(self, offset):
        assert offset < self.limit, "parser read outside the window or the packet"
        return self.data[offset]

    def word(self, offset):
        return (self.byte(offset) << 8) | self.byte(offset + 1)


def _ethernet(reader, start):
    end = start + ETHERNET_BYTES
    reader.reach(end)
    ethertype = reader.word(end - 2)
    tags = 0
    while ethertype in TPIDS and tags < MAX_VLAN_TAGS:
        end += VLAN_BYTES
        reader.reach(end)
        ethertype = reader.word(end - 2)
        tags += 1
    return end, ethertype


def _network(reader, start, ethertype):
    if ethertype == ETHERTYPE_IPV4:
        first = reader.field(start)
        ihl = first & 0x0F
        if first >> 4 != 4 or ihl < 5:
            raise _Stop(beyond=False)
        end = start + 4 * ihl
        reader.reach(end)
        protocol = reader.byte(start + 9)
        fragment_offset = reader.word(start + 6) & 0x1FFF
        if fragment_offset != 0:
            protocol = None
        return end, protocol
    if ethertype == ETHERTYPE_IPV6:
        if reader.field(start) >> 4 != 6:
            raise _Stop(beyond=False)
        reader.reach(start + IPV6_BYTES)
        return start + IPV6_BYTES, reader.byte(start + 6)
    raise _Stop(beyond=False)


def _transport(reader, start, protocol):
    if protocol == PROTOCOL_TCP:
        data_offset = reader.field(start + 12) >> 4
        if data_offset < 5:
            raise _Stop(beyond=False)
        end = start + 4 * data_offset
        reader.reach(end)
        return end, None
    if protocol == PROTOCOL_UDP:
        reader.reach(start + UDP_BYTES)
        return start + UDP_BYTES, reader.word(start + 2)
    raise _Stop(beyond=False)


def parse(data, window=128):
    """Header ends of one packet, as the parser reports them for the split stage."""
    if not WINDOW_MIN <= window <= WINDOW_MAX:
        raise ValueError(f"window {window} outside {WINDOW_MIN} to {WINDOW_MAX}")
    reader = _Reader(bytes(data), window)
    ends = []
    try:
        l2_end, ethertype = _ethernet(reader, 0)
        ends.append(l2_end)
        l3_end, protocol = _network(reader, l2_end, ethertype)
        ends.append(l3_end)
        l4_end, udp_port = _transport(reader, l3_end, protocol)
        ends.append(l4_end)

        # One VXLAN level, then the inner headers by the same rules
        if udp_port != VXLAN_PORT:
            raise _Stop(beyond=False)
        vxlan_end = l4_end + VXLAN_BYTES
        reader.reach(vxlan_end)
        inner_l2_end, inner_ethertype = _ethernet(reader, vxlan_end)
        inner_l3_end, inner_protocol = _network(reader, inner_l2_end, inner_ethertype)
        inner_l4_end, _ = _transport(reader, inner_l3_end, inner_protocol)
        ends.append(inner_l4_end)
        beyond = False
    except _Stop as stop:
        beyond = stop.beyond
    ends += [None] * (4 - len(ends))
    return ParseResult(*ends, beyond=beyond)
