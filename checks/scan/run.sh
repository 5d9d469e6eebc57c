#!/bin/bash
# Usage: checks/scan/run.sh NETLIST CHAINS [WORK]
# NETLIST is a Verilog netlist or an OpenROAD database, CHAINS the chain list
# that flow/scan_stitch.tcl wrote with it.
set -u
here=$(cd "$(dirname "$0")" && pwd)

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: $0 NETLIST CHAINS [WORK]"
netlist=$(realpath "$1")
chains=$(realpath "$2")
work=${3:-$(mktemp -d /tmp/scan_shift.XXXXXX)}
mkdir -p "$work" || fail "no work folder $work"
work=$(realpath "$work")
[ -f "$netlist" ] || fail "no netlist $1"
[ -f "$chains" ] || fail "no chain list $2"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
jobs=${JOBS:-4}

# NETLIST
if [[ $netlist == *.odb ]]; then
  cat > "$work/write_netlist.tcl" <<EOF
read_db $netlist
write_verilog $work/netlist.v
EOF
  openroad -exit -no_splash "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist (see $work/write_netlist.log)"
  netlist=$work/netlist.v
fi

# CHAIN LIST
# Header lines give index, ports, flop count and parity. The count is checked
# against the flop lines that follow, and the ports against the index.
awk '
  BEGIN { count = 0; longest = 0 }
  function close_chain() {
    if (index_ != "" && flops != length_)
      error = error sprintf("chain %s lists %d flops under a length of %d; ", index_, flops, length_)
  }
  $1 == "chain" {
    close_chain()
    index_ = $2; length_ = $5; flops = 0
    if ($3 != "scan_in[" count "]" || $4 != "scan_out[" count "]" || index_ != count)
      error = error sprintf("chain %s out of order or on ports %s %s; ", index_, $3, $4)
    lengths[count] = $5; parities[count] = $6
    if ($5 > longest) longest = $5
    count++
    next
  }
  $1 == "flop" { flops++; next }
  $1 == "lockup" { next }
  NF { error = error sprintf("line %d not understood; ", NR) }
  END {
    close_chain()
    if (count != 16)
      error = error sprintf("%d chains listed, 16 scan ports; ", count)
    if (error != "") { print error > "/dev/stderr"; exit 1 }
    printf "localparam int CHAINS = %d;\n", count
    printf "localparam int MAX_LENGTH = %d;\n", longest
    printf "localparam int LENGTH [CHAINS] = %s", "'\''{"
    for (i = 0; i < count; i++) printf "%s%d", (i ? ", " : ""), lengths[i]
    printf "};\nlocalparam bit PARITY [CHAINS] = %s", "'\''{"
    for (i = 0; i < count; i++) printf "%s%d", (i ? ", " : ""), parities[i]
    printf "};\n"
  }' "$chains" > "$work/chains.svh" 2> "$work/chains.err" ||
  fail "chain list: $(cat "$work/chains.err")"

# CELL MODELS
# Behavioural models come from the kit's Liberty. read_liberty skips the
# clock gates, which are described by a statetable, so each gate used gets
# the model in clock_gate.v. Macros are empty shells, since shift never
# reads them, and physical cells are empty modules.
cells=()
for group in AO INVBUF OA SEQ SIMPLE; do
  for vt in LVT SLVT; do
    file=$(ls "$libraries"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib* 2>/dev/null | head -1)
    [ -n "$file" ] || fail "no $group $vt Liberty in $libraries"
    cells+=("$file")
  done
done
yosys -q -p "read_liberty -ignore_miss_func ${cells[*]}; write_verilog -noattr $work/cells.v" \
  > "$work/cells.log" 2>&1 || fail "yosys could not read the cell Liberty (see $work/cells.log)"

used=$(awk '$1 ~ /^[A-Za-z_][A-Za-z0-9_]*$/ && $2 != "" && $1 !~ /^(module|input|output|inout|wire|assign|endmodule)$/ {print $1}' \
  "$netlist" | sort -u)
: > "$work/extra.v"
macros=()
for master in $used; do
  grep -q "^module $master(" "$work/cells.v" && continue
  if [[ $master == TAPCELL* || $master == FILLER* || $master == DECAP* ]]; then
    echo "module $master; endmodule" >> "$work/extra.v"
  elif [[ $master == ICG* ]]; then
    sed "s/CLOCK_GATE_CELL/$master/" "$here/clock_gate.v" >> "$work/extra.v"
  elif [ -f "$libraries/$master.lib" ]; then
    macros+=("$libraries/$master.lib")
  elif [ "$master" != kithara_hse ]; then
    fail "no model for $master"
  fi
done
if [ ${#macros[@]} -gt 0 ]; then
  yosys -q -p "read_liberty -lib ${macros[*]}; write_verilog -noattr -blackboxes $work/macros.v" \
    > "$work/macros.log" 2>&1 || fail "yosys could not read the macro Liberty (see $work/macros.log)"
  sed 's/^(\* *blackbox *\*)//' "$work/macros.v" >> "$work/extra.v"
fi

# BUILD AND RUN
start=$(date +%s)
verilator --binary --timing -j "$jobs" --top-module shift_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-PINMISSING \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -I"$work" \
  "$here/shift_tb.sv" "$netlist" "$work/cells.v" "$work/extra.v" \
  > "$work/build.log" 2>&1 || fail "verilator build failed (see $work/build.log)"
built=$(date +%s)
"$work/obj/Vshift_tb" > "$work/shift.log" 2>&1
status=$?
finished=$(date +%s)
cat "$work/shift.log"
echo "build $((built - start)) s, shift $((finished - built)) s, work folder $work"
[ $status -eq 0 ] || fail "simulation exit status $status"
grep -q "^PASS scan shift" "$work/shift.log" || fail "no PASS line from the simulation"
