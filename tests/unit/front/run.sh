#!/bin/bash
set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
BUILD=${BUILD:-$ROOT/build/front/unit}
JOBS=${JOBS:-2}
mkdir -p "$BUILD"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The kit models only the regular cells, so the SLVT clock gate is taken
# from the RVT model under its SLVT name, without its timescale.
CELLS="$BUILD/seq_slvt.v"
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/`timescale/d' "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$CELLS"
CELL_LIB="$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib"

RTL="rtl/hse_pkg.sv rtl/clock_gate.sv rtl/beat_pipe.sv rtl/parser_eth.sv rtl/parser_ip.sv rtl/parser_l4.sv rtl/hdr_parser.sv \
     rtl/policy_queue.sv rtl/ram_table_256x64.sv models/fakeram_256x64.v rtl/policy.sv"
TB="tests/unit/front/front_tb_pkg.sv"
SIM_FLAGS="--binary --timing -j $JOBS -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN"
failed=0

# LINT AND PARSE
for top in beat_pipe hdr_parser policy; do
  verilator --lint-only -Wall -Wno-SPECIFYIGN tests/unit/front/lint.vlt $RTL "$CELLS" --top-module $top
  yosys -q -p "read_liberty -lib $CELL_LIB; read_slang $RTL --top $top; hierarchy -check -top $top"
  echo "lint and parse: $top clean"
done

# PARSER CASES AT THREE WINDOW SIZES
for window in 96 128 192; do
  dir="$BUILD/parser_$window"
  verilator $SIM_FLAGS -GWINDOW=$window --top-module parser_tb -Mdir "$dir" $RTL "$CELLS" $TB tests/unit/front/parser_tb.sv > "$dir.build.log" 2>&1
  if ! "$dir/Vparser_tb" > "$dir.log" 2>&1; then
    failed=1
  fi
  grep -E "^parser_tb|^MISMATCH|^PASS|^FAIL" "$dir.log" | head -8
done

# POLICY WITH RESPONSES AFTER 1 AND 8 CYCLES
for delay in 1 8; do
  dir="$BUILD/policy_$delay"
  verilator $SIM_FLAGS -GRSP_DELAY=$delay --top-module policy_tb -Mdir "$dir" $RTL "$CELLS" $TB tests/unit/front/policy_tb.sv > "$dir.build.log" 2>&1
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
