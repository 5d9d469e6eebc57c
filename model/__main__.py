import argparse
import sys

from .casefile import load_case
from .report import as_bench, as_json, as_text
from .trace import check, read_trace


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model",
        description="Expected completions, write requests and host memory for a case file.",
    )
    parser.add_argument("case", help="case file, for example tests/cases/parse_vlan.json")
    parser.add_argument("--format", choices=("text", "json", "bench"), default="text")
    parser.add_argument("--check", metavar="TRACE", help="check a trace of port handshakes against the case")
    arguments = parser.parse_args(argv)

    case = load_case(arguments.case)
    result = case.run()

    if arguments.check:
        lines, completions = read_trace(arguments.check)
        errors = check(result, lines, completions)
        for error in errors:
            print(error)
        print(
            f"{arguments.check}: {len(lines)} lines ({len(result.lines)} with perfect packing),"
            f" {len(completions)} completions, {len(errors)} errors"
        )
        return 1 if errors else 0

    if arguments.format == "json":
        sys.stdout.write(as_json(case, result) + "\n")
    elif arguments.format == "bench":
        sys.stdout.write(as_bench(case, result, arguments.case))
    else:
        sys.stdout.write(as_text(case, result))
    return 0


if __name__ == "__main__":
    sys.exit(main())
