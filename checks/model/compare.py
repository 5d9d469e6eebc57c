#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Tolerance between a model's figure and the flat layout's.
LIMIT_PS = 2.0
LIMIT_SHARE = 0.02

GROUPS = ["s_axis_", "wr_req_", "cpl_", "desc_hdr_req_", "desc_hdr_rsp_", "desc_req_", "desc_rsp_",
          "s_axil_", "scan_"]

PORT_ONLY = {"create_clock", "set_clock_uncertainty", "set_input_delay", "set_output_delay",
             "set_driving_cell", "set_load", "set_case_analysis", "set_false_path", "set_max_delay",
             "set_min_delay", "set_multicycle_path", "set_input_transition"}


def read_commands(path):
    commands = []
    pending = ""
    for line in Path(path).read_text().splitlines():
        if line.startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        text = (pending + line).strip()
        pending = ""
        if text:
            commands.append(text)
    return commands


def ports_of(text, option=None):
    if option:
        found = re.search(option + r" (\[list .*?\]\]|\[get_ports \{[^}]*\}\])", text)
        if not found:
            return []
        text = found.group(1)
    names = []
    for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text):
        names += group.split()
    return names


def port_constraints(commands):
    """Clocks, and each port's delays and exceptions, from the flat session's SDC."""
    clocks = {}
    uncertainty = {}
    delays = {}
    max_delay = {}
    constant = set()
    false_max = set()
    false_min = set()
    for text in commands:
        word = text.split()[0]
        if word == "create_clock":
            name = re.search(r"-name (\S+)", text).group(1)
            clocks[name] = float(re.search(r"-period (\S+)", text).group(1))
        elif word == "set_clock_uncertainty":
            side, value, clock = re.search(r"-(setup|hold) (\S+) (\S+)", text).groups()
            uncertainty[(clock, side)] = float(value)
        elif word in ("set_input_delay", "set_output_delay"):
            value = float(text.split()[1])
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", text)
            sides = [side for side in ("max", "min") if f" -{side} " in text] or ["max", "min"]
            for port in ports_of(text):
                for side in sides:
                    delays[(port, side)] = (value, clock.group(1) if clock else None)
        elif word == "set_max_delay":
            value = float(text.split()[-1])
            for port in ports_of(text, "-from") + ports_of(text, "-to"):
                max_delay[port] = value
        elif word == "set_case_analysis":
            constant.update(ports_of(text))
        elif word == "set_false_path":
            ports = ports_of(text, "-from") + ports_of(text, "-to")
            if " -hold" not in text:
                false_max.update(ports)
            if " -setup" not in text:
                false_min.update(ports)
    return clocks, uncertainty, delays, max_delay, constant, false_max, false_min


def prepare(arguments):
    """Writes the wrapper netlist and its port constraints."""
    commands = read_commands(arguments.sdc)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    kept = []
    for text in commands:
        word = text.split()[0]
        if word not in PORT_ONLY:
            continue
        if re.search(r"get_(cells|pins|nets|lib_cells|lib_pins)", text):
            continue
        kept.append(text)
    (out / "wrapper.sdc").write_text("\n".join(kept) + "\n")

    buses = {}
    for line in Path(arguments.ports).read_text().splitlines():
        name, direction = line.split()[:2]
        base, index = (re.fullmatch(r"(.*)\[(\d+)\]", name).groups()
                       if name.endswith("]") else (name, None))
        entry = buses.setdefault(base, [direction, []])
        if index is not None:
            entry[1].append(int(index))
    for clock in re.findall(r"create_clock .*\[get_ports \{(\S+)\}\]", "\n".join(kept)):
        buses.setdefault(clock, ["input", []])
    declarations = []
    connections = []
    for base, (direction, indices) in buses.items():
        width = f"[{max(indices)}:{min(indices)}] " if indices else ""
        declarations.append(f"  {direction} {width}{base};")
        connections.append(f"    .{base}({base})")
    (out / "wrapper.v").write_text(
        "module kithara_hse_wrapper (\n  " + ",\n  ".join(buses) + "\n);\n"
        + "\n".join(declarations) + "\n\n  kithara_hse u_block (\n" + ",\n".join(connections)
        + "\n  );\nendmodule\n")


def read_slacks(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        name, direction, setup, hold = line.split()
        slacks[name] = (direction, None if setup == "none" else float(setup),
                        None if hold == "none" else float(hold))
    return slacks


def group_of(name):
    for prefix in GROUPS:
        if name.startswith(prefix):
            return prefix + "*"
    return name


def compare(arguments):
    clocks, uncertainty, delays, max_delay, constant, false_max, false_min = \
        port_constraints(read_commands(arguments.sdc))
    flat = read_slacks(arguments.flat)
    model = read_slacks(arguments.model)
    untimed = dict(line.split() for line in Path(arguments.untimed).read_text().splitlines())
    # A clock that times no port of the flat layout is stopped in this mode
    # (cfg_clk in capture), and its ports have no figure.
    live_clocks = set()
    for (name, side), (delay, clock) in delays.items():
        if name in flat and name not in untimed and flat[name][1 if side == "max" else 2] is not None:
            live_clocks.add(clock)
    rows = []
    faults = []
    excused = []
    for name in sorted(set(flat) | set(model)):
        if name not in model or name not in flat:
            faults.append(f"{name}: only in the {'flat layout' if name in flat else 'model'}")
            continue
        direction, flat_setup, flat_hold = flat[name]
        _, model_setup, model_hold = model[name]
        if name in constant:
            excused.append(name)
            continue
        # The timer gives an unread input the negated budget as its slack.
        if untimed.get(name) == "unread":
            flat_setup = flat_hold = None
        for side, kind, flat_slack, model_slack in (
                ("max", "setup" if direction == "input" else "clock_to_output_max", flat_setup, model_setup),
                ("min", "hold" if direction == "input" else "clock_to_output_min", flat_hold, model_hold)):
            if flat_slack is None and model_slack is None:
                clock = delays.get((name, side), (0.0, None))[1]
                if (name in untimed or name in (false_max if side == "max" else false_min)
                        or clock not in live_clocks):
                    excused.append(name)
                else:
                    faults.append(f"{name} {kind}: no figure in either")
                continue
            if flat_slack is None or model_slack is None:
                faults.append(f"{name} {kind}: no figure in the {'flat layout' if flat_slack is None else 'model'}")
                continue
            delay, clock = delays.get((name, side), (0.0, None))
            side_name = "setup" if side == "max" else "hold"
            margin = uncertainty.get((clock, side_name), 0.0)
            # Figures against the clock's edge at its port: the slack at
            # the port less what the budget and the period leave.
            if side == "max":
                period = max_delay.get(name, clocks.get(clock, 0.0))
                flat_figure = period - margin - delay - flat_slack
                model_figure = period - margin - delay - model_slack
            elif direction == "input":
                flat_figure = delay - margin - flat_slack
                model_figure = delay - margin - model_slack
            else:
                flat_figure = flat_slack + margin - delay
                model_figure = model_slack + margin - delay
            difference = model_figure - flat_figure
            limit = max(LIMIT_PS, LIMIT_SHARE * abs(flat_figure))
            rows.append((group_of(name) + (" in" if direction == "input" else " out"), kind, name,
                         model_figure, flat_figure, difference, limit))

    out = Path(arguments.out)
    with open(out, "w") as table:
        table.write(f"{'port':<28} {'figure':<20} {'model ps':>10} {'flat ps':>10} {'diff ps':>9} {'limit':>7}\n")
        for group, kind, name, model_figure, flat_figure, difference, limit in rows:
            table.write(f"{name:<28} {kind:<20} {model_figure:10.2f} {flat_figure:10.2f} "
                        f"{difference:9.2f} {limit:7.2f}\n")

    worst = {}
    for row in rows:
        key = (row[0], row[1])
        if key not in worst or abs(row[5]) > abs(worst[key][5]):
            worst[key] = row
    print(f"{arguments.label}: worst difference of each port group (every port in {out})")
    print(f"  {'port group':<20} {'figure':<20} {'port':<24} {'model ps':>9} {'flat ps':>9} {'diff ps':>8}")
    for key in sorted(worst):
        group, kind, name, model_figure, flat_figure, difference, limit = worst[key]
        mark = "  over" if abs(difference) > limit else ""
        print(f"  {group:<20} {kind:<20} {name:<24} {model_figure:9.2f} {flat_figure:9.2f} {difference:8.2f}{mark}")
    over = [row for row in rows if abs(row[5]) > row[6]]
    if over:
        counts = {}
        for row in over:
            counts[row[1]] = counts.get(row[1], 0) + 1
        faults.append("past the limit: " + ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())))
    largest = max(rows, key=lambda row: abs(row[5]), default=None)
    if excused:
        print(f"  untimed in both (case analysis, false paths, stopped clocks, unread inputs, tied outputs): "
              f"{len(set(excused))} ports")
    for fault in faults:
        print(f"  {fault}")
    if largest is None:
        faults.append("no figure was compared")
    summary = (f"{len(rows)} figures, largest difference {largest[5]:+.2f} ps at {largest[2]} {largest[1]}"
               if largest else "no figures")
    if faults:
        print(f"FAIL: {arguments.label}: {summary}, {len(over)} past the limit")
        return 1
    print(f"PASS: {arguments.label}: {summary}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--sdc", required=True)
    step.add_argument("--ports", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("compare")
    step.add_argument("--sdc", required=True)
    step.add_argument("--flat", required=True)
    step.add_argument("--model", required=True)
    step.add_argument("--untimed", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--label", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
