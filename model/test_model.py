import contextlib
import io
import re
import struct
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

from .__main__ import main
from .casefile import load_case
from .engine import (
    HEADER,
    PAYLOAD,
    STATUS_DROP_BUFFER,
    STATUS_DROP_HEADER,
    STATUS_SPLIT,
    STATUS_WHOLE_HEADER,
    STATUS_WHOLE_PAYLOAD,
    Completion,
    Packet,
    TableWrite,
    run,
    split_point,
)
from .entry import MODE_FIXED, MODE_INNER_L4, MODE_L2, MODE_L3, MODE_L4, MODE_NONE, Entry
from .parser import parse
from .source import DescriptorSource
from .trace import SeenCompletion, SeenLine, check

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


# PACKET PIECES
def ethernet(ethertype, tags=()):
    return bytes(12) + b"".join(struct.pack(">HH", tpid, 1) for tpid in tags) + struct.pack(">H", ethertype)


def ipv4(protocol, ihl=5, fragment=0, version=4):
    header = bytearray(4 * ihl if ihl >= 5 else 20)
    header[0] = version << 4 | ihl
    header[6:8] = struct.pack(">H", fragment)
    header[9] = protocol
    return bytes(header)


def ipv6(next_header):
    header = bytearray(40)
    header[0] = 0x60
    header[6] = next_header
    return bytes(header)


def tcp(data_offset=5):
    header = bytearray(max(4 * data_offset, 20))
    header[12] = data_offset << 4
    return bytes(header)


def udp(port=5000):
    return bytes(2) + struct.pack(">H", port) + bytes(4)


VXLAN = bytes([8]) + bytes(7)
IPV4 = 0x0800
IPV6 = 0x86DD


def source(offset=0, buffer_drop=(), header_drop=()):
    return DescriptorSource.from_json({
        "buffers": {str(queue): {"base": 0x100000 + queue * 0x10000, "size": 0x4000, "offset": offset}
                    for queue in range(8)},
        "headers": {str(queue): {"base": 0x1000 + queue * 0x1000} for queue in range(8)},
        "buffer_drop": list(buffer_drop),
        "header_drop": list(header_drop),
    })


class EntryTest(unittest.TestCase):
    def test_field_positions(self):
        entry = Entry(mode=5, tph_en=1, fixed_offset=0xAB, threshold=0xCD, hdr_stash=0xEF,
                      pay_stash=0x2345, steer=0x67, reserved=0x3FFF)
        self.assertEqual(entry.word(), 0xFFFD9E345EFCDABD)
        self.assertEqual(Entry.from_word(entry.word()), entry)

    def test_modes_six_and_seven_act_as_none(self):
        self.assertEqual(Entry(mode=6).split_mode(), MODE_NONE)
        self.assertEqual(Entry(mode=7).split_mode(), MODE_NONE)

    def test_field_too_wide(self):
        with self.assertRaises(ValueError):
            Entry(threshold=256)


class ParserTest(unittest.TestCase):
    def ends(self, packet, window=128):
        result = parse(packet, window)
        return result.ends(), result.beyond

    def test_ipv4_tcp(self):
        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(10)
        self.assertEqual(self.ends(packet), ((14, 34, 54, None), False))

    def test_two_tags_and_a_third(self):
        self.assertEqual(self.ends(ethernet(IPV4, (0x88A8, 0x8100)) + ipv4(17) + udp() + bytes(4)),
                         ((22, 42, 50, None), False))
        self.assertEqual(self.ends(ethernet(IPV4, (0x88A8, 0x8100, 0x8100)) + ipv4(6) + tcp()),
                         ((22, None, None, None), False))

    def test_ipv4_options_and_tcp_options(self):
        self.assertEqual(self.ends(ethernet(IPV4) + ipv4(6, ihl=7) + tcp(8)), ((14, 42, 74, None), False))

    def test_ipv4_bad_fields(self):
        self.assertEqual(self.ends(ethernet(IPV4) + ipv4(6, version=6) + tcp())[0], (14, None, None, None))
        self.assertEqual(self.ends(ethernet(IPV4) + ipv4(6, ihl=4) + tcp())[0], (14, None, None, None))
        self.assertEqual(self.ends(ethernet(IPV4) + ipv4(6, fragment=0x0001) + tcp())[0], (14, 34, None, None))
        self.assertEqual(self.ends(ethernet(IPV4) + ipv4(6, fragment=0x2000) + tcp())[0], (14, 34, 54, None))
        self.assertEqual(self.ends(ethernet(IPV4) + ipv4(6) + tcp(4))[0], (14, 34, None, None))

    def test_ipv6(self):
        self.assertEqual(self.ends(ethernet(IPV6) + ipv6(6) + tcp()), ((14, 54, 74, None), False))
        self.assertEqual(self.ends(ethernet(IPV6) + ipv6(17) + udp()), ((14, 54, 62, None), False))
        self.assertEqual(self.ends(ethernet(IPV6) + ipv6(0) + bytes(8) + tcp())[0], (14, 54, None, None))

    def test_vxlan(self):
        inner = ethernet(IPV4) + ipv4(6) + tcp()
        packet = ethernet(IPV4) + ipv4(17) + udp(4789) + VXLAN + inner
        self.assertEqual(self.ends(packet), ((14, 34, 42, 104), False))
        other_port = ethernet(IPV4) + ipv4(17) + udp(4790) + VXLAN + inner
        self.assertEqual(self.ends(other_port), ((14, 34, 42, None), False))

    def test_inner_header_beyond_window(self):
        inner = ethernet(IPV6) + ipv6(6) + tcp()
        packet = ethernet(IPV6) + ipv6(17) + udp(4789) + VXLAN + inner
        self.assertEqual(self.ends(packet), ((14, 54, 62, None), True))
        self.assertEqual(self.ends(packet, window=192), ((14, 54, 62, 144), False))

    def test_outer_header_beyond_window(self):
        packet = ethernet(IPV4) + ipv4(6, ihl=15) + tcp(15) + bytes(100)
        self.assertEqual(self.ends(packet), ((14, 74, None, None), True))

    def test_beyond_needs_a_packet_longer_than_the_window(self):
        packet = ethernet(IPV4) + ipv4(6, ihl=15) + tcp(15)
        self.assertEqual(self.ends(packet[:100]), ((14, 74, None, None), False))
        self.assertEqual(self.ends(packet[:129]), ((14, 74, None, None), True))

    def test_field_read_when_inside_the_window(self):
        outer = ethernet(IPV4) + ipv4(17, ihl=15) + udp(4789) + VXLAN + ethernet(IPV4, (0x88A8, 0x8100))
        self.assertEqual(len(outer), 112)
        self.assertEqual(self.ends(outer + ipv4(6) + bytes(40)), ((14, 74, 82, None), True))
        self.assertEqual(self.ends(outer + ipv4(6, version=5) + bytes(40)), ((14, 74, 82, None), False))
        tunnel = ethernet(IPV6) + ipv6(17) + udp(4789) + VXLAN + ethernet(IPV4) + ipv4(6, ihl=8)
        self.assertEqual(len(tunnel), 116)
        self.assertEqual(self.ends(tunnel + tcp(4) + bytes(40)), ((14, 54, 62, None), True))

    def test_header_cut_by_packet_end(self):
        full = ethernet(IPV4) + ipv4(6) + tcp(15)
        self.assertEqual(self.ends(full[:40]), ((14, 34, None, None), False))
        self.assertEqual(self.ends(full[:60]), ((14, 34, None, None), False))
        self.assertEqual(self.ends(full[:13]), ((None, None, None, None), False))

    def test_window_96(self):
        self.assertEqual(self.ends(ethernet(IPV4) + ipv4(6) + tcp(15), 96), ((14, 34, 94, None), False))
        self.assertEqual(self.ends(ethernet(IPV4) + ipv4(6, ihl=6) + tcp(15), 96), ((14, 38, None, None), True))

    def test_window_range(self):
        with self.assertRaises(ValueError):
            parse(bytes(64), window=64)


class SplitTest(unittest.TestCase):
    def setUp(self):
        self.tunnel = parse(ethernet(IPV4) + ipv4(17) + udp(4789) + VXLAN + ethernet(IPV4) + ipv4(6) + tcp())

    def test_modes(self):
        expected = {MODE_NONE: 0, MODE_L2: 14, MODE_L3: 34, MODE_L4: 42, MODE_INNER_L4: 104, 6: 0, 7: 0}
        for mode, split in expected.items():
            self.assertEqual(split_point(Entry(mode=mode), self.tunnel, 300, 128), split, f"mode {mode}")

    def test_fallback_to_last_header_found(self):
        plain = parse(ethernet(IPV4) + ipv4(6) + tcp())
        self.assertEqual(split_point(Entry(mode=MODE_INNER_L4), plain, 300, 128), 54)
        arp = parse(ethernet(0x0806) + bytes(46))
        self.assertEqual(split_point(Entry(mode=MODE_L4), arp, 60, 128), 14)

    def test_fixed_offset_limits(self):
        self.assertEqual(split_point(Entry(mode=MODE_FIXED, fixed_offset=100), self.tunnel, 300, 128), 100)
        self.assertEqual(split_point(Entry(mode=MODE_FIXED, fixed_offset=200), self.tunnel, 300, 128), 128)
        self.assertEqual(split_point(Entry(mode=MODE_FIXED, fixed_offset=100), self.tunnel, 80, 128), 80)


class EngineTest(unittest.TestCase):
    def test_two_headers_share_a_line(self):
        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(range(10))
        result = run([Packet(1, packet), Packet(1, packet)], {1: Entry(mode=MODE_L4)}, source())
        headers = [line for line in result.lines if line.part == HEADER]
        self.assertEqual([(line.addr, line.be, line.packets) for line in headers],
                         [(0x2000 // 64, (1 << 64) - 1, (0, 1)), (0x2000 // 64 + 1, (1 << 44) - 1, (1,))])
        payloads = [line for line in result.lines if line.part == PAYLOAD]
        self.assertEqual([(line.addr, line.be) for line in payloads],
                         [(0x110000 // 64, 0x3FF), (0x114000 // 64, 0x3FF)])
        self.assertEqual(result.header_requests, [(1, 54), (1, 54)])
        self.assertEqual(result.buffer_requests, [1, 1])

    def test_completion_fields(self):
        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(10)
        result = run([Packet(1, packet)], {1: Entry(mode=MODE_L4)}, source())
        word = result.completions[0].word()
        # tag 1, queue 1, length 64, header 54, status 0, beyond 0, header address 0x2000
        self.assertEqual(word, 0x2000 << 64 | 54 << 39 | 64 << 25 | 1 << 16 | 1)
        self.assertEqual(Completion.from_word(word, packet=0), result.completions[0])

    def test_completion_status_and_beyond(self):
        packet = ethernet(IPV4) + ipv4(6, ihl=15) + tcp(15) + bytes(100)
        result = run([Packet(1, packet), Packet(1, packet)], {1: Entry(mode=MODE_L4)}, source(buffer_drop=[1]))
        split, dropped = (completion.word() for completion in result.completions)
        self.assertEqual(split, 0x2000 << 64 | 1 << 50 | STATUS_SPLIT << 47 | 74 << 39 | 234 << 25 | 1 << 16 | 1)
        self.assertEqual(dropped, 1 << 50 | STATUS_DROP_BUFFER << 47 | 234 << 25 | 1 << 16)

    def test_threshold_edges(self):
        table = {1: Entry(mode=MODE_NONE, threshold=65), 2: Entry(mode=MODE_NONE, threshold=255)}
        packets = [Packet(1, bytes(64)), Packet(1, bytes(65)), Packet(2, bytes(128)), Packet(2, bytes(129))]
        result = run(packets, table, source())
        self.assertEqual([plan.status for plan in result.plans],
                         [STATUS_WHOLE_HEADER, STATUS_WHOLE_PAYLOAD, STATUS_WHOLE_HEADER, STATUS_WHOLE_PAYLOAD])
        self.assertEqual(result.buffer_requests, [1, 2])
        self.assertEqual(result.header_requests, [(1, 64), (2, 128)])

    def test_drops(self):
        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(range(100))
        table = {1: Entry(mode=MODE_L4, threshold=60)}
        stream = [Packet(1, packet), Packet(1, packet), Packet(1, packet[:56])]
        result = run(stream, table, source(buffer_drop=[0], header_drop=[0, 1]))
        statuses = [completion.status for completion in result.completions]
        self.assertEqual(statuses, [STATUS_DROP_BUFFER, STATUS_DROP_HEADER, STATUS_DROP_HEADER])
        dropped, no_header, small = result.completions
        self.assertEqual((dropped.tag, dropped.hdr_len, dropped.hdr_addr), (0, 0, 0))
        self.assertEqual((no_header.tag, no_header.hdr_len, no_header.hdr_addr), (2, 0, 0))
        self.assertEqual(small.tag, 0)
        self.assertEqual(result.header_requests, [(1, 54), (1, 56)])

        # Only the payload of the second packet reaches memory.
        self.assertEqual({host.part for host in result.memory.values()}, {PAYLOAD})
        self.assertEqual(len(result.memory), 100)

    def test_stash_and_steering_tag(self):
        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(200)
        entry = Entry(mode=MODE_L4, tph_en=1, hdr_stash=10, pay_stash=65, steer=9)
        result = run([Packet(1, packet)], {1: entry}, source(offset=63))
        payloads = [(line.be, line.tph, line.st) for line in result.lines if line.part == PAYLOAD]
        # Payload offsets 0, 1 to 64, 65 to 128, 129 to 192 and 193 to 199 against a stash length of 65
        full = (1 << 64) - 1
        self.assertEqual(payloads, [(1 << 63, 1, 9), (full, 1, 9), (full, 0, 0), (full, 0, 0), ((1 << 7) - 1, 0, 0)])

    def test_steering_tag_of_a_shared_line(self):
        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(10)
        stream = [Packet(1, packet), TableWrite(1, Entry(mode=MODE_L4, tph_en=1, hdr_stash=64, steer=7)),
                  Packet(1, packet)]
        result = run(stream, {1: Entry(mode=MODE_L4, tph_en=0, steer=3)}, source())
        first = result.lines[0]
        self.assertEqual((first.packets, first.tph, first.st), ((0, 1), 1, 7))

    def test_table_write_seen_by_next_packet(self):
        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(10)
        stream = [Packet(1, packet), TableWrite(1, Entry(mode=MODE_L2)), Packet(1, packet)]
        result = run(stream, {1: Entry(mode=MODE_L4)}, source())
        self.assertEqual([plan.split for plan in result.plans], [54, 14])

    def test_gap_in_header_ring_starts_a_new_line(self):
        class GappedSource:
            def __init__(self):
                self.inner = source()

            def buffer(self, queue):
                return self.inner.buffer(queue)

            def header(self, queue, length):
                self.inner.header_rings[queue].pointer += 2
                return self.inner.header(queue, length)

        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(10)
        result = run([Packet(1, packet), Packet(1, packet)], {1: Entry(mode=MODE_L4)}, GappedSource())
        headers = [(line.addr, line.packets) for line in result.lines if line.part == HEADER]
        self.assertEqual(headers, [(0x80, (0,)), (0x80, (1,)), (0x81, (1,))])


class BadInputTest(unittest.TestCase):
    def test_queue_without_entry(self):
        with self.assertRaises(ValueError):
            run([Packet(4, bytes(64))], {1: Entry()}, source())

    def test_overlapping_host_spaces(self):
        ring = DescriptorSource.from_json({"buffers": {"1": {"base": 0x1000, "size": 16, "count": 4}}})
        with self.assertRaises(ValueError):
            run([Packet(1, bytes(64)), Packet(1, bytes(64))], {1: Entry()}, ring)

    def test_packet_length(self):
        with self.assertRaises(ValueError):
            Packet(1, b"")
        with self.assertRaises(ValueError):
            Packet(1, bytes(16384))

    def test_queue_range(self):
        with self.assertRaises(ValueError):
            Packet(512, bytes(64))


class TraceTest(unittest.TestCase):
    def setUp(self):
        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(range(100))
        table = {1: Entry(mode=MODE_L4), 2: Entry(mode=MODE_L4, tph_en=1, hdr_stash=64, steer=5)}
        self.result = run([Packet(1, packet), Packet(2, packet), Packet(1, packet)], table, source(offset=7))
        self.lines = [SeenLine(cycle, line.addr, line.be, line.tph, line.st, line.data)
                      for cycle, line in enumerate(self.result.lines)]
        end = len(self.lines)
        self.completions = [SeenCompletion(end + index, completion.word())
                            for index, completion in enumerate(self.result.completions)]

    def test_good_trace(self):
        self.assertEqual(check(self.result, self.lines, self.completions), [])

    def test_line_split_by_timeout_is_legal(self):
        shared = next(line for line in self.lines if bin(line.be).count("1") == 64 and line.addr == 0x2000 // 64)
        low = (1 << 54) - 1
        first = SeenLine(shared.cycle, shared.addr, shared.be & low, shared.tph, shared.st, shared.data)
        second = SeenLine(shared.cycle, shared.addr, shared.be & ~low, shared.tph, shared.st, shared.data)
        lines = [line for line in self.lines if line is not shared] + [first, second]
        self.assertEqual(check(self.result, lines, self.completions), [])

    def test_completion_before_its_last_line(self):
        last_line = max(line.cycle for line, model in zip(self.lines, self.result.lines) if 1 in model.packets)
        completions = list(self.completions)
        completions[1] = SeenCompletion(last_line, completions[1].word)
        errors = check(self.result, self.lines, completions)
        self.assertTrue(any("not after its last line" in error for error in errors), errors)

    def test_completions_of_one_queue_swapped(self):
        completions = list(self.completions)
        completions[0], completions[2] = (SeenCompletion(completions[0].cycle, completions[2].word),
                                          SeenCompletion(completions[2].cycle, completions[0].word))
        self.assertNotEqual(check(self.result, self.lines, completions), [])

    def test_completions_of_two_queues_may_pass(self):
        completions = list(self.completions)
        completions[0], completions[1] = (SeenCompletion(completions[1].cycle, completions[0].word),
                                          SeenCompletion(completions[0].cycle, completions[1].word))
        self.assertEqual(check(self.result, self.lines, completions), [])

    def test_wrong_byte_repeat_and_missing_line(self):
        line = self.lines[1]
        data = bytearray(line.data)
        data[10] ^= 0xFF
        lines = list(self.lines)
        lines[1] = SeenLine(line.cycle, line.addr, line.be, line.tph, line.st, bytes(data))
        self.assertNotEqual(check(self.result, lines, self.completions), [])
        self.assertNotEqual(check(self.result, self.lines + [self.lines[0]], self.completions), [])
        self.assertNotEqual(check(self.result, self.lines[1:], self.completions), [])

    def test_header_line_of_two_queues(self):
        packet = ethernet(IPV4) + ipv4(6) + tcp() + bytes(10)
        adjacent = DescriptorSource.from_json({
            "buffers": {"1": {"base": 0x100000}, "2": {"base": 0x200000}},
            "headers": {"1": {"base": 0x1000}, "2": {"base": 0x1000 + 54}},
        })
        table = {1: Entry(mode=MODE_L4), 2: Entry(mode=MODE_L4)}
        result = run([Packet(1, packet), Packet(2, packet)], table, adjacent)
        shared = [line for line in result.lines if line.addr == 0x1000 // 64]
        self.assertEqual([line.packets for line in shared], [(0,), (1,)])
        lines = [SeenLine(0, line.addr, line.be, line.tph, line.st, line.data)
                 for line in result.lines if line not in shared]
        merged = shared[0].be | shared[1].be
        data = bytes(shared[0].data[offset] if (shared[0].be >> offset) & 1 else shared[1].data[offset]
                     for offset in range(64))
        lines.append(SeenLine(0, shared[0].addr, merged, 0, 0, data))
        completions = [SeenCompletion(10 + index, completion.word())
                       for index, completion in enumerate(result.completions)]
        errors = check(result, lines, completions)
        self.assertTrue(any("more than one queue" in error for error in errors), errors)

    def test_wrong_steering(self):
        lines = [SeenLine(line.cycle, line.addr, line.be, 1 - line.tph, line.st, line.data) for line in self.lines]
        self.assertNotEqual(check(self.result, lines, self.completions), [])


class CaseFileTest(unittest.TestCase):
    def test_cases_are_up_to_date(self):
        done = subprocess.run([sys.executable, str(CASES / "gen_cases.py"), "--check"], capture_output=True, text=True)
        self.assertEqual(done.returncode, 0, done.stdout)

    def test_notes_agree_with_split_points(self):
        checked = 0
        for path in sorted(CASES.glob("*.json")):
            case = load_case(path)
            result = case.run()
            packets = [event for event in case.events if isinstance(event, Packet)]
            for packet, plan in zip(packets, result.plans):
                found = re.search(r"split at (?:\S*[A-Za-z]\S* )*(\d+)", packet.note)
                if found:
                    self.assertEqual(plan.split, int(found.group(1)), f"{path.name}: {packet.note}")
                    checked += 1
                if "beyond" in packet.note:
                    self.assertEqual(plan.parsed.beyond, "beyond stays 0" not in packet.note, packet.note)
        self.assertGreater(checked, 20)

    def test_command_line_check(self):
        path = CASES / "drops.json"
        result = load_case(path).run()
        trace = [f"line {cycle} {line.addr:x} {line.be:x} {line.tph} {line.st:x} {bytes(reversed(line.data)).hex()}"
                 for cycle, line in enumerate(result.lines)]
        words = [completion.word() for completion in result.completions]
        cycles = range(len(trace), len(trace) + len(words))
        swapped = words[:-2] + [words[-1], words[-2]]
        completions = [f"cpl {cycle} {word:x}" for cycle, word in zip(cycles, words)]
        reordered = [f"cpl {cycle} {word:x}" for cycle, word in zip(cycles, swapped)]
        scratch = Path(tempfile.mkdtemp())
        good = scratch / "good.trace"
        good.write_text("\n".join(trace + completions) + "\n")
        bad = scratch / "bad.trace"
        bad.write_text("\n".join(trace + reordered) + "\n")
        with contextlib.redirect_stdout(io.StringIO()):
            self.assertEqual(main([str(path), "--check", str(good)]), 0)
            self.assertEqual(main([str(path), "--check", str(bad)]), 1)

    def test_every_case_runs(self):
        for path in sorted(CASES.glob("*.json")):
            done = subprocess.run([sys.executable, "-m", "model", "--format", "bench", str(path)], cwd=ROOT,
                                  capture_output=True, text=True)
            self.assertEqual(done.returncode, 0, f"{path.name}: {done.stderr}")
            kinds = {line.split()[0] for line in done.stdout.splitlines() if line}
            self.assertTrue({"beat", "cpl", "mem", "line"} <= kinds, path.name)


if __name__ == "__main__":
    unittest.main()
