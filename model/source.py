from dataclasses import dataclass, field


@dataclass(frozen=True)
class BufferResponse:
    addr: int
    tag: int
    drop: bool


@dataclass(frozen=True)
class HeaderResponse:
    addr: int
    drop: bool


@dataclass
class _BufferRing:
    base: int
    size: int
    count: int
    offsets: tuple
    taken: int = 0


@dataclass
class _HeaderRing:
    base: int
    size: int
    pointer: int = 0


def _number(value):
    return int(value, 0) if isinstance(value, str) else int(value)


@dataclass
class DescriptorSource:
    """The host side of the descriptor port, as the testbench plays it.

    Buffers of a queue come from a ring of equal slots, each used at a byte
    offset taken in turn from the queue's offset list. Header space comes from a
    byte ring per queue whose pointer moves by the requested length; a header
    that would pass the ring's end starts again at its base. Dropped requests
    take nothing from either ring.
    """

    buffer_rings: dict
    header_rings: dict
    buffer_drops: frozenset = frozenset()
    header_drops: frozenset = frozenset()
    first_tag: int = 1
    buffer_log: list = field(default_factory=list)
    header_log: list = field(default_factory=list)

    @classmethod
    def from_json(cls, value):
        buffer_rings = {}
        for queue, ring in value.get("buffers", {}).items():
            offsets = ring.get("offset", 0)
            offsets = tuple(offsets) if isinstance(offsets, list) else (offsets,)
            buffer_rings[int(queue)] = _BufferRing(
                base=_number(ring["base"]),
                size=_number(ring.get("size", 16384)),
                count=_number(ring.get("count", 64)),
                offsets=tuple(_number(offset) for offset in offsets),
            )
        header_rings = {}
        for queue, ring in value.get("headers", {}).items():
            header_rings[int(queue)] = _HeaderRing(
                base=_number(ring["base"]),
                size=_number(ring.get("size", 4096)),
            )
        return cls(
            buffer_rings=buffer_rings,
            header_rings=header_rings,
            buffer_drops=frozenset(value.get("buffer_drop", [])),
            header_drops=frozenset(value.get("header_drop", [])),
            first_tag=_number(value.get("first_tag", 1)),
        )

    def buffer(self, queue):
        index = len(self.buffer_log)
        if index in self.buffer_drops:
            response = BufferResponse(addr=0, tag=0, drop=True)
        else:
            if queue not in self.buffer_rings:
                raise ValueError(f"no buffer ring for queue {queue}")
            ring = self.buffer_rings[queue]
            slot = ring.taken % ring.count
            offset = ring.offsets[ring.taken % len(ring.offsets)]
            ring.taken += 1
            tag = (self.first_tag + index) & 0xFFFF
            response = BufferResponse(addr=ring.base + slot * ring.size + offset, tag=tag, drop=False)
        self.buffer_log.append((queue, response))
        return response

    def header(self, queue, length):
        index = len(self.header_log)
        if index in self.header_drops:
            response = HeaderResponse(addr=0, drop=True)
        else:
            if queue not in self.header_rings:
                raise ValueError(f"no header ring for queue {queue}")
            ring = self.header_rings[queue]
            if ring.pointer + length > ring.size:
                ring.pointer = 0
            response = HeaderResponse(addr=ring.base + ring.pointer, drop=False)
            ring.pointer += length
        self.header_log.append((queue, length, response))
        return response
