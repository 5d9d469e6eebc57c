#!/usr/bin/env bash
set -u

results=${RESULTS:-build/kithara_hse/results/asap7/kithara_hse/base}
export ODB=${ODB:-$results/6_final.odb}
spef_dir=${SPEF_DIR:-build/signoff/kithara_hse/parasitics}
out=${OUT:-build/kithara_hse/handoff}
modes=${MODES:-func shift capture}
corners=${CORNERS:-slow fast}
threads=${THREADS:-4}
# Timing views run side by side, each in a session of its own.
jobs=${JOBS:-3}

mkdir -p "$out/work"
# Sign-off names the extracted corners after their Liberty corners.
declare -A spef_names=([slow]=SS [fast]=FF)
failed=()

view() {
  local log=$1
  shift
  env "$@" openroad -exit -no_splash -threads "$threads" flow/views.tcl > "$out/work/$log.log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$out/work/$log.log")
  echo "$log: $verdict"
  if [[ $status -ne 0 || $verdict != PASS* ]]; then
    failed+=("$log")
  fi
}

# ABSTRACT, NETLIST AND LAYOUT
view abstract VIEW=abstract LIBS="$SLOW_LIBS" OUT="$out"
if cp "$results/6_final.gds" "$out/kithara_hse.gds"; then
  echo "gds: copied from 6_final.gds"
else
  failed+=(gds)
fi

# PARASITICS, TIMING MODELS AND CONSTRAINTS
# Each timing view writes its verdict to a file of its own, since a view run
# in the background cannot add to this shell's list of failures.
timing_view() {
  local log=$1
  shift
  local failed=()
  view "$log" "$@"
  if [[ ${#failed[@]} -ne 0 ]]; then
    echo FAIL > "$out/work/$log.verdict"
  else
    echo PASS > "$out/work/$log.verdict"
  fi
}
views=()
for corner in $corners; do
  libs_name=${corner^^}_LIBS
  if cp "$spef_dir/${spef_names[$corner]}.spef" "$out/kithara_hse_$corner.spef"; then
    echo "spef $corner: copied from $spef_dir"
  else
    failed+=("spef_$corner")
  fi
  for mode in $modes; do
    write_sdc=0
    [[ $corner == slow ]] && write_sdc=1
    while [[ $(jobs -rp | wc -l) -ge $jobs ]]; do
      wait -n
    done
    rm -f "$out/work/${mode}_$corner.verdict"
    views+=("${mode}_$corner")
    timing_view "${mode}_$corner" VIEW=timing LIBS="${!libs_name:-}" SPEF="$spef_dir/${spef_names[$corner]}.spef" \
      MODE="$mode" CORNER="$corner" OUT="$out" WRITE_SDC=$write_sdc &
  done
done
wait
for log in "${views[@]}"; do
  if [[ $(cat "$out/work/$log.verdict" 2>/dev/null) != PASS ]]; then
    failed+=("$log")
  fi
done

if [[ ${#failed[@]} -ne 0 ]]; then
  echo "FAIL: hand-off views ${failed[*]}"
  exit 1
fi
echo "PASS: hand-off views in $out"
