#!/bin/sh
# Latency from a split packet's first FIFO read to its first payload write
# request, uncontended. Usage: checks/latency/run.sh [limit], from the
# project's root. The limit is 15 core cycles unless given.
set -e
LIMIT=${1:-15}
OUT=build/bench/latency
mkdir -p $OUT/cells

# packets of the case file, as bytes for $readmemh
python3 - tests/cases/latency_points.json $OUT/points.memh <<'PY'
import json, sys
case = json.load(open(sys.argv[1]))
keys = ["mode", "tph_en", "fixed_offset", "threshold", "hdr_stash", "pay_stash", "steer"]
shifts = [0, 3, 4, 12, 20, 28, 42]
image = [len(case["events"])] + [0] * 15
for event in case["events"]:
    fields = case["table"][str(event["queue"])]
    entry = sum(int(fields[key]) << shift for key, shift in zip(keys, shifts))
    data = bytes.fromhex(event["data"])
    image += [event["queue"] >> 8, event["queue"] & 255, len(data) >> 8, len(data) & 255]
    image += [(entry >> (8 * i)) & 255 for i in range(8)] + [0] * 4
    image += list(data)
open(sys.argv[2], "w").write("\n".join(f"{value:02x}" for value in image) + "\n")
PY

# kit cells that the clock controllers instantiate, under their SLVT names
for group in AO SEQ; do
  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_${group}_RVT_TT_*.v \
    > $OUT/cells/$group.v
done

RTL=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -j 2 --Mdir $OUT/obj --top-module latency_tb -o latency \
  $RTL models/*.v $OUT/cells/AO.v $OUT/cells/SEQ.v \
  tb/kithara_tb_pkg.sv tb/scoreboard.sv tb/mac_driver.sv tb/desc_source.sv tb/host_memory.sv tb/cpl_checker.sv \
  tb/axil_master.sv checks/latency/latency_tb.sv > $OUT/build.log 2>&1 || { tail -20 $OUT/build.log; exit 1; }

$OUT/obj/latency +limit=$LIMIT | tee $OUT/run.log | grep -v '^- '
grep -q '^LATENCY PASS' $OUT/run.log
