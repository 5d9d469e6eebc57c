#!/bin/bash
# Proofs behind the design review's mutant row, each with a run on a bad
# input that must fail. Usage: tests/cases/formal/run.sh [work folder]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/formal}
mkdir -p "$work"

# READ AND FLATTEN
# The table macros are cut to free outputs, and the kit's clock gate is read
# as a black box whose flops gate_to_enable.py turns into enabled flops.
flatten() {
  local name=$1 top=$2 defines=$3
  shift 3
  yosys -q -l "$work/$name.yosys.log" -p "read_slang $defines --top $top \
    --blackboxed-module fakeram_256x64 --blackboxed-module ICGx2_ASAP7_75t_SL $*; \
    hierarchy -top $top; proc; flatten; opt_clean; write_json $work/${name}_gated.json"
  python3 "$here/gate_to_enable.py" "$work/${name}_gated.json" "$work/$name.json"
}

queue_files="$here/icg_cell.sv $root/rtl/hse_pkg.sv $root/models/fakeram_256x64.v
  $root/rtl/ram_table_256x64.sv $root/rtl/policy_queue.sv $root/rtl/clock_gate.sv
  $root/rtl/policy.sv $here/request_queue.sv"
flatten request_queue request_queue_check "" $queue_files
flatten request_queue_without_source_rule request_queue_check -DWITHOUT_SOURCE_RULE $queue_files

select_files="$here/icg_cell.sv $root/rtl/hse_pkg.sv $root/rtl/clock_gate.sv
  $root/rtl/cpl_tracker.sv $here/completion_select.sv"
flatten completion_select completion_select_check "" $select_files
flatten completion_select_without_reset_rule completion_select_check -DWITHOUT_RESET_RULE $select_files

# PROOFS AND BAD INPUTS
# A bad-input task is expected to fail, and sby counts that as a pass. The
# request queue runs on z3, about ten minutes on one core. The tracker adds
# nothing 64 bits wide, so it runs on Yices. Its induction has not closed
# within the 40-minute limit, so that task ends undecided and the script
# fails. The pdr task, which the script does not run, was undecided after
# its two hours as well.
cp "$here/request_queue.sby" "$here/completion_select.sby" "$work/"
cd "$work"
status=0
sby -f request_queue.sby prove without_source_rule || status=1
sby -f completion_select.sby prove without_reset_rule || status=1
exit $status
