from collections import defaultdict
from dataclasses import dataclass

from .engine import HEADER, LINE_BYTES, Completion


@dataclass(frozen=True)
class SeenLine:
    cycle: int
    addr: int
    be: int
    tph: int
    st: int
    data: bytes


@dataclass(frozen=True)
class SeenCompletion:
    cycle: int
    word: int


def read_trace(path):
    """Handshakes seen at the write-request and completion ports.

    One record per line: ``line CYCLE ADDR BE TPH ST DATA`` or ``cpl CYCLE DATA``,
    numbers in hex except the cycle and tph, bus words printed most significant
    byte first.
    """
    lines = []
    completions = []
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "line" and len(fields) == 7:
                data = bytes(reversed(bytes.fromhex(fields[6].rjust(2 * LINE_BYTES, "0"))))
                cycle, addr, be, tph, st = int(fields[1]), int(fields[2], 16), int(fields[3], 16), int(fields[4]), int(fields[5], 16)
                lines.append(SeenLine(cycle, addr, be, tph, st, data))
            elif fields[0] == "cpl" and len(fields) == 3:
                completions.append(SeenCompletion(int(fields[1]), int(fields[2], 16)))
            else:
                raise ValueError(f"{path}:{number}: cannot read {text.strip()!r}")
    return lines, completions


def check(result, lines, completions):
    """Errors found in a trace against the expected result; an empty list passes."""
    errors = []
    memory = result.memory
    written = {}
    last_cycle = defaultdict(lambda: -1)

    # WRITE REQUESTS
    for line in lines:
        where = f"line {line.addr:#x} in cycle {line.cycle}"
        if line.be == 0:
            errors.append(f"{where} has no byte enabled")
            continue
        owners = []
        for offset in range(LINE_BYTES):
            if not (line.be >> offset) & 1:
                continue
            addr = line.addr * LINE_BYTES + offset
            host = memory.get(addr)
            if host is None:
                errors.append(f"{where} writes byte {addr:#x}, which no packet owns")
                continue
            if addr in written:
                errors.append(f"{where} writes byte {addr:#x} again (first in cycle {written[addr]})")
            written[addr] = line.cycle
            if line.data[offset] != host.value:
                errors.append(f"{where} byte {addr:#x} is {line.data[offset]:#04x}, expected {host.value:#04x}")
            owners.append(host)
            last_cycle[host.packet] = max(last_cycle[host.packet], line.cycle)
        if not owners:
            continue

        parts = {host.part for host in owners}
        if len(parts) > 1:
            errors.append(f"{where} mixes header and payload bytes")
        elif HEADER in parts and len({host.queue for host in owners}) > 1:
            errors.append(f"{where} carries header bytes of more than one queue")
        elif HEADER not in parts and len({host.packet for host in owners}) > 1:
            errors.append(f"{where} carries payload bytes of more than one packet")

        stashing = [host for host in owners if host.stash]
        tph = int(bool(stashing))
        st = min(stashing, key=lambda host: host.packet).steer if stashing else 0
        if (line.tph, line.st) != (tph, st):
            errors.append(f"{where} has tph {line.tph} st {line.st}, expected tph {tph} st {st}")

    missing = sorted(set(memory) - set(written))
    if missing:
        errors.append(f"{len(missing)} host bytes never written, first {missing[0]:#x}")

    # COMPLETIONS, IN ORDER WITHIN EACH QUEUE
    expected = defaultdict(list)
    for completion in result.completions:
        expected[completion.queue].append(completion)
    seen = defaultdict(list)
    for completion in sorted(completions, key=lambda item: item.cycle):
        seen[Completion.from_word(completion.word).queue].append(completion)

    for queue in sorted(set(expected) | set(seen)):
        if len(seen[queue]) != len(expected[queue]):
            errors.append(f"queue {queue}: {len(seen[queue])} completions, expected {len(expected[queue])}")
        for want, got in zip(expected[queue], seen[queue]):
            if got.word != want.word():
                errors.append(
                    f"queue {queue}: completion in cycle {got.cycle} is {got.word:032x},"
                    f" expected {want.word():032x} for packet {want.packet}"
                )
            elif got.cycle <= last_cycle[want.packet]:
                errors.append(
                    f"packet {want.packet}: completion in cycle {got.cycle} is not after its last line"
                    f" in cycle {last_cycle[want.packet]}"
                )
    return errors
