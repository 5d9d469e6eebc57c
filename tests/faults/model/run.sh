#!/usr/bin/env bash
set -u

results=${RESULTS:-build/kithara_hse/results/asap7/kithara_hse/base}
spef_dir=${SPEF_DIR:-build/signoff/kithara_hse/parasitics}
out=${OUT:-build/kithara_hse/faults/model}
mode=${MODE:-func}
threads=${THREADS:-2}
here=$(dirname "$0")
mkdir -p "$out/bad"

# A model written with the clock port's driving cell counted in.
cp flow/views.tcl "$out/views_bad.tcl"
if ! patch --quiet "$out/views_bad.tcl" < "$here/clock_driver_counted.patch"; then
  echo "FAIL: the fault patch does not apply to flow/views.tcl"
  exit 1
fi
ODB=$results/6_final.odb VIEW=timing LIBS="$SLOW_LIBS" SPEF="$spef_dir/SS.spef" MODE=$mode CORNER=slow \
  OUT="$out/bad" openroad -exit -no_splash -threads "$threads" "$out/views_bad.tcl" > "$out/bad.log" 2>&1
if [[ $(tail -n 1 "$out/bad.log") != PASS* ]]; then
  echo "FAIL: the bad model was not written ($out/bad.log)"
  exit 1
fi

# The hand-off's own model and the bad one, each against the flat layout.
# FLAT may name an earlier check-model output, whose flat slacks are reused.
MODES=$mode CORNERS=slow OUT="$out/good" checks/model/run.sh > "$out/good.log" 2>&1
if MODELS="$out/bad" OUT="$out/check" MODES=$mode CORNERS=slow checks/model/run.sh > "$out/check.log" 2>&1; then
  echo "MISSED clock_driver_counted: the check passed ($out/check.log)"
  exit 1
fi

# The fault must put figures past the limit that the hand-off's model keeps
# within it, so that a check failing for another reason does not count.
good=$out/good/${mode}_slow/figures.txt
bad=$out/check/${mode}_slow/figures.txt
if [[ ! -s $good || ! -s $bad ]]; then
  echo "FAIL: no figures to compare ($good, $bad)"
  exit 1
fi
newly=$(awk 'function over(d, l) { return (d < 0 ? -d : d) > l }
  NR == FNR { if (FNR > 1) passed[$1 " " $2] = !over($5, $6); next }
  FNR > 1 && passed[$1 " " $2] && over($5, $6) { count++ }
  END { print count + 0 }' "$good" "$bad")
if [[ $newly -eq 0 ]]; then
  echo "MISSED clock_driver_counted: no figure within the limit for the hand-off's model fails for the bad one"
  exit 1
fi
echo "caught clock_driver_counted: $newly figures within the limit for the hand-off's model are past it for the bad one"
grep -m 1 '^FAIL' "$out/check.log"

# An abstract with a pin off its edge and a layer left unobstructed.
ODB=$results/6_final.odb VIEW=abstract LIBS="$SLOW_LIBS" OUT="$out/abstract" \
  openroad -exit -no_splash -threads "$threads" "$here/abstract_pin_moved.tcl" > "$out/abstract.log" 2>&1
if [[ $(tail -n 1 "$out/abstract.log") != FAIL* ]]; then
  echo "MISSED abstract_pin_moved: the abstract check passed ($out/abstract.log)"
  exit 1
fi
echo "caught abstract_pin_moved: $(tail -n 1 "$out/abstract.log")"
echo "PASS: every model and abstract fault was caught"
