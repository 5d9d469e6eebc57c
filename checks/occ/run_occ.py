#!/usr/bin/env python3

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "edge" / "occ"

# Functional periods in ps, and the scan period
PERIOD = {"occ_rx": 1280.0, "occ_core": 941.176, "cfg_clock_ctrl": 1882.353}
SCAN_PERIOD = 10000.0
MIN_PHASE = 0.45
PULSED = ("occ_rx", "occ_core")
TOLERANCE = 1.0

KIT_MODELS = ["asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
              "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
RTL = ["sync_bit.sv", "occ_rx.sv", "occ_core.sv", "cfg_clock_ctrl.sv"]


def kit_models(flow_home):
    """The kit has behavioural models for the regular cells only, so the SLVT
    names used in the RTL are made by renaming them in the build folder."""
    folder = BUILD / "cells"
    folder.mkdir(parents=True, exist_ok=True)
    paths = []
    for name in KIT_MODELS:
        text = (flow_home / "platforms/asap7/verilog/stdcell" / name).read_text()
        path = folder / name.replace("RVT", "SLVT")
        path.write_text(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_SL", text))
        paths.append(path)
    return paths


def rtl_files(patch):
    if patch is None:
        return [ROOT / "rtl" / name for name in RTL]
    copy = BUILD / "rtl"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy)
    subprocess.run(["patch", "-s", "-p1", "-d", str(BUILD), "-i", str(patch.resolve())], check=True)
    return [copy / name for name in RTL]


def simulate(files, seed):
    binary = BUILD / "occ_tb.vvp"
    build = subprocess.run(["iverilog", "-g2012", "-o", str(binary), str(ROOT / "checks/occ/occ_tb.sv"),
                            *map(str, files)], capture_output=True, text=True)
    if build.returncode:
        sys.exit(build.stdout + build.stderr)
    run = subprocess.run(["vvp", "-n", str(binary), f"+seed={seed}"], check=True,
                         capture_output=True, text=True)
    (BUILD / f"occ_tb_{seed}.log").write_text(run.stdout)
    return run.stdout


def parse(log):
    """Signal changes from the point where the testbench declares the
    controllers settled, with the level that each signal had there."""
    changes = {}
    ready = end = None
    for line in log.splitlines():
        if line.startswith("EVENT"):
            _, time, name, value = line.split()
            changes.setdefault(name, []).append((float(time), value))
        elif line.startswith("READY"):
            ready = float(line.split()[1])
        elif line.startswith("END"):
            end = float(line.split()[1])
    if ready is None or end is None:
        sys.exit("the simulation did not run to its end")
    events = {}
    for name, values in changes.items():
        before = [value for time, value in values if time <= ready]
        events[name] = [(ready, before[-1] if before else "0")] + [(t, v) for t, v in values if t > ready]
    return events, end


def intervals(changes, level, end):
    """Intervals in which a control signal holds the given level."""
    spans = []
    start = None
    for time, value in changes:
        if value == level and start is None:
            start = time
        elif value != level and start is not None:
            spans.append((start, time))
            start = None
    if start is not None:
        spans.append((start, end))
    return spans


def phases(starts, ends):
    """Each start paired with the first end after it."""
    pairs = []
    for start in starts:
        end = next((t for t in ends if t > start), None)
        if end is not None:
            pairs.append((start, end))
    return pairs


def clip(spans, within):
    """The parts of spans that start inside one of the within spans, cut at its end."""
    result = []
    for low, high in spans:
        for outer_low, outer_high in within:
            if outer_low <= low < outer_high:
                result.append((low, min(high, outer_high)))
    return result


def inside(time, spans):
    return any(low <= time < high for low, high in spans)


def check(name, changes, events, end):
    period = PERIOD[name]
    problems = []
    if any(value not in "01" for _, value in changes):
        problems.append("clock is unknown at some time")
    test_spans = intervals(events["scan_mode"], "1", end)
    captures = clip(intervals(events["scan_en"], "0", end), test_spans)
    shifts = clip(intervals(events["scan_en"], "1", end), test_spans)

    # The first entry is the level at the start and not an edge
    rises = [time for time, value in changes[1:] if value == "1"]
    falls = [time for time, value in changes[1:] if value == "0"]

    # Every phase, the scan_mode changes included
    shortest_high = min((fall - rise for rise, fall in phases(rises, falls)), default=float("inf"))
    shortest_low = min((rise - fall for fall, rise in phases(falls, rises)), default=float("inf"))
    if shortest_high < MIN_PHASE * period:
        problems.append(f"high phase of {shortest_high:.1f} ps, below {MIN_PHASE * period:.1f} ps")
    if shortest_low < MIN_PHASE * period:
        problems.append(f"low phase of {shortest_low:.1f} ps, below {MIN_PHASE * period:.1f} ps")

    # Pulses in each capture window
    counts = []
    spacings = []
    for low, high in captures:
        inner = [t for t in rises if low <= t < high]
        counts.append(len(inner))
        expected = 2 if name in PULSED else 0
        if len(inner) != expected:
            problems.append(f"{len(inner)} pulses in the capture at {low:.0f} ps, expected {expected}")
        if len(inner) == 2:
            spacing = inner[1] - inner[0]
            spacings.append(spacing)
            if abs(spacing - period) > TOLERANCE:
                problems.append(f"pulses {spacing:.1f} ps apart at {low:.0f} ps, period is {period:.1f} ps")

    # Shift pulses follow scan_clk one for one
    shift_rises = [t for t in rises if inside(t, shifts)]
    scan_rises = [t for t, value in events["scan_clk"][1:] if value == "1" and inside(t, shifts)]
    if len(shift_rises) != len(scan_rises):
        problems.append(f"{len(shift_rises)} shift pulses for {len(scan_rises)} scan_clk pulses")
    for rise in shift_rises:
        fall = next((t for t in falls if t > rise), None)
        if fall is not None and fall - rise < MIN_PHASE * SCAN_PERIOD:
            problems.append(f"scan pulse of {fall - rise:.1f} ps at {rise:.0f} ps")

    summary = (f"{name}: captures {len(captures)}, pulses per capture {counts}, "
               f"spacing {[round(s, 1) for s in spacings]} ps, shift pulses {len(shift_rises)}, "
               f"shortest high {shortest_high:.1f} ps, shortest low {shortest_low:.1f} ps")
    return summary, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", type=pathlib.Path, help="apply this patch to a copy of rtl/ first")
    parser.add_argument("--seeds", type=int, default=4)
    args = parser.parse_args()

    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    BUILD.mkdir(parents=True, exist_ok=True)
    files = rtl_files(args.patch) + kit_models(flow_home)

    failed = False
    for seed in range(1, args.seeds + 1):
        events, end = parse(simulate(files, seed))
        for name in PERIOD:
            summary, problems = check(name, events.get(name, []), events, end)
            print(f"seed {seed} {summary}")
            for problem in problems:
                print(f"seed {seed} {name}: FAIL {problem}")
            failed |= bool(problems)
    print("OCC CHECK FAIL" if failed else "OCC CHECK PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
