#!/usr/bin/env bash
set -u
out=${OUT:-build/kithara_hse/faults/clock}
mkdir -p "$out"
missed=0

expect_failure() {
  local name=$1
  shift
  if env MODE=func CORNER=slow OUT="$out/work" "$@" \
      openroad -exit -no_splash -threads "${THREADS:-4}" checks/clock/tree.tcl > "$out/$name.log" 2>&1; then
    echo "MISSED $name: the check passed"
    missed=1
  else
    echo "caught $name: $(tail -n 1 "$out/$name.log")"
  fi
}

# Weak leaf buffer in the rx_clk tree
FAULT_ODB=$out/weak_leaf.odb openroad -exit -no_splash tests/faults/clock/weak_leaf.tcl > "$out/weak_leaf_write.log" 2>&1 || missed=1
expect_failure weak_leaf ODB="$out/weak_leaf.odb"
rm -f "$out/weak_leaf.odb"

# Limits below the measured figures
expect_failure limits CLOCK_INSERTION_PS=1 CLOCK_SKEW_PS=1

# Parasitics that cannot be read
expect_failure unreadable SPEF="$out/missing.spef"

if [[ $missed -ne 0 ]]; then
  echo "FAIL: a clock fault went unseen"
  exit 1
fi
echo "PASS: every clock fault was caught"
