#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/back/unit}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
ram_model=${RAM_MODEL:-"$root/rtl/ram_line_64x256.sv $root/models/fakeram7_64x256.v"}
mkdir -p "$build"

# The kit models only the regular cells, so the SLVT clock gate is taken
# from the RVT model under its SLVT name, without its timescale.
sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' -e '/`timescale/d' "$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" > "$build/seq_slvt.v"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tb_back -Mdir "$build/obj" \
  "$root/rtl/hse_pkg.sv" $ram_model "$root/rtl/clock_gate.sv" "$build/seq_slvt.v" \
  "$root/rtl/realigner.sv" "$root/rtl/wr_combiner.sv" "$root/rtl/line_buffer.sv" "$root/rtl/cpl_tracker.sv" \
  "$here/tb_back.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
status=0
for run in ${TESTS:-shift beats merge timeout release pressure pressure:2 pressure:3 reset reset:2 reset:3 choke records records:2 starve rate_lines rate_packets rate_packed rate_beats}; do
  test=${run%%:*}
  seed=${run#*:}
  [ "$seed" = "$run" ] && seed=1
  "$build/obj/Vtb_back" +test=$test +verilator+seed+$seed > "$build/$test.log" 2>&1 || true
  grep -E "^(latency|merge|timeout|release|starve|rate|reset)" "$build/$test.log" || true
  if grep -q "^PASS" "$build/$test.log"; then
    echo "PASS $run"
  else
    grep -m 10 -E "ERROR|FAIL|Error" "$build/$test.log" || true
    echo "FAIL $run"
    status=1
  fi
done
exit $status
