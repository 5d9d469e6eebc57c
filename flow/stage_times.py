#!/usr/bin/env python3
"""Print elapsed time and peak memory of each flow step from its log."""
import re
import sys
from pathlib import Path

LINE = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):([\d.]+)\[h:\]min:sec\..*Peak memory: (\d+)KB")


def seconds(hours, minutes, rest):
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(rest)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: stage_times.py LOG_FOLDER")
    folder = Path(sys.argv[1])
    logs = sorted(folder.glob("*.log"))
    if not logs:
        sys.exit(f"no logs in {folder}")
    total = 0.0
    missing = []
    print(f"{'step':32} {'elapsed':>10} {'peak GB':>8}")
    for log in logs:
        found = [LINE.search(line) for line in log.read_text(errors="replace").splitlines()]
        found = [match for match in found if match]
        if not found:
            missing.append(log.stem)
            continue
        elapsed = sum(seconds(*match.groups()[:3]) for match in found)
        peak = max(int(match.group(4)) for match in found) / 1024 / 1024
        total += elapsed
        print(f"{log.stem:32} {elapsed / 60:9.1f}m {peak:8.1f}")
    print(f"{'total':32} {total / 60:9.1f}m")
    for name in missing:
        print(f"{name}: no time line (the step stopped or is still running)")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
