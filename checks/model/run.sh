#!/usr/bin/env bash
set -u

results=${RESULTS:-build/kithara_hse/results/asap7/kithara_hse/base}
odb=${ODB:-$results/6_final.odb}
spef_dir=${SPEF_DIR:-build/signoff/kithara_hse/parasitics}
models=${MODELS:-build/kithara_hse/handoff}
out=${OUT:-build/kithara_hse/checks/model}
modes=${MODES:-func shift capture}
corners=${CORNERS:-slow fast}
threads=${THREADS:-2}
here=$(dirname "$0")

# Sign-off names the extracted corners after their Liberty corners.
declare -A spef_names=([slow]=SS [fast]=FF)
failed=()

# PORTS THAT NO PATH REACHES
untimed=${FLAT:-$out}/untimed_ports.txt
if [[ ! -f $untimed ]]; then
  untimed=$out/untimed_ports.txt
  mkdir -p "$out"
  ODB=$odb OUT="$out" openroad -exit -no_splash "$here/ports.tcl" > "$out/ports.log" 2>&1
  if [[ $(tail -n 1 "$out/ports.log") != PASS* ]]; then
    echo "FAIL: the layout's ports could not be read ($out/ports.log)"
    exit 1
  fi
fi

for corner in $corners; do
  libs_name=${corner^^}_LIBS
  libs=${!libs_name:-}
  for mode in $modes; do
    label=${mode}_$corner
    work=$out/$label
    mkdir -p "$work"
    model=$models/kithara_hse_${label}.lib
    if [[ -z $libs || ! -f $model ]]; then
      echo "FAIL: $label: no libraries or no model at $model"
      failed+=("$label")
      continue
    fi

    # FLAT TIMING OF THE LAYOUT
    # FLAT may name an earlier run's output, whose slacks are reused.
    flat=${FLAT:-$out}/$label
    if [[ ! -s $flat/flat_slacks.txt ]]; then
      flat=$work
      ODB=$odb LIBS="$libs" SPEF="$spef_dir/${spef_names[$corner]}.spef" MODE=$mode OUT="$work" \
        openroad -exit -no_splash -threads "$threads" "$here/flat.tcl" > "$work/flat.log" 2>&1
      if [[ $(tail -n 1 "$work/flat.log") != PASS* ]]; then
        echo "FAIL: $label: flat timing did not finish ($work/flat.log)"
        failed+=("$label")
        continue
      fi
    fi

    # THE MODEL IN ITS WRAPPER
    python3 "$here/compare.py" prepare --sdc "$flat/flat.sdc" --ports "$flat/flat_slacks.txt" \
      --out "$work" || { failed+=("$label"); continue; }
    LIBS="$libs" MODEL="$model" WRAPPER="$work" OUT="$work" \
      sta -no_splash -exit -threads "$threads" "$here/wrapper.tcl" > "$work/wrapper.log" 2>&1
    if [[ $(tail -n 1 "$work/wrapper.log") != PASS* ]]; then
      echo "FAIL: $label: the model could not be timed ($work/wrapper.log)"
      failed+=("$label")
      continue
    fi

    python3 "$here/compare.py" compare --sdc "$flat/flat.sdc" --flat "$flat/flat_slacks.txt" \
      --model "$work/model_slacks.txt" --untimed "$untimed" --out "$work/figures.txt" --label "$label" \
      || failed+=("$label")
  done
done

if [[ ${#failed[@]} -ne 0 ]]; then
  echo "FAIL: timing models ${failed[*]}"
  exit 1
fi
echo "PASS: timing models agree with the flat layout"
