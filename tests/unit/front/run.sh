#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-$ROOT/build/front/unit}
JOBS=${JOBS:-2}
mkdir -p "$BUILD"

RTL="rtl/hse_pkg.sv rtl/beat_pipe.sv rtl/parser_eth.sv rtl/parser_ip.sv rtl/parser_l4.sv rtl/hdr_parser.sv \
     rtl/policy_queue.sv rtl/ram_table_256x64.sv models/fakeram_256x64.v rtl/policy.sv"
TB="tests/unit/front/front_tb_pkg.sv"
SIM_FLAGS="--binary --timing -j $JOBS -Wno-fatal -Wno-lint -Wno-style"
failed=0

# LINT AND PARSE
for top in beat_pipe hdr_parser policy; do
  verilator --lint-only -Wall tests/unit/front/lint.vlt $RTL --top-module $top
  yosys -q -p "read_slang $RTL --top $top; hierarchy -check -top $top"
  echo "lint and parse: $top clean"
done

# PARSER CASES AT THREE WINDOW SIZES
for window in 96 128 192; do
  dir="$BUILD/parser_$window"
  verilator $SIM_FLAGS -GWINDOW=$window --top-module parser_tb -Mdir "$dir" $RTL $TB tests/unit/front/parser_tb.sv > "$dir.build.log" 2>&1
  if ! "$dir/Vparser_tb" > "$dir.log" 2>&1; then
    failed=1
  fi
  grep -E "^parser_tb|^MISMATCH|^PASS|^FAIL" "$dir.log" | head -8
done

# POLICY WITH RESPONSES AFTER 1 AND 8 CYCLES
for delay in 1 8; do
  dir="$BUILD/policy_$delay"
  verilator $SIM_FLAGS -GRSP_DELAY=$delay --top-module policy_tb -Mdir "$dir" $RTL $TB tests/unit/front/policy_tb.sv > "$dir.build.log" 2>&1
  if ! "$dir/Vpolicy_tb" > "$dir.log" 2>&1; then
    failed=1
  fi
  grep -E "^rate|^policy_tb|^ERROR|^PASS|^FAIL" "$dir.log" | head -8
done

if [ $failed -ne 0 ]; then
  echo "front unit tests: FAIL"
  exit 1
fi
echo "front unit tests: PASS"
