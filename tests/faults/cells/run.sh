#!/usr/bin/env bash
set -u
out=${OUT:-build/kithara_hse/faults/cells}
mkdir -p "$out"
missed=0

expect_failure() {
  local name=$1
  shift
  if env "$@" openroad -exit -no_splash checks/cells/check.tcl > "$out/$name.log" 2>&1; then
    echo "MISSED $name: the check passed"
    missed=1
  else
    echo "caught $name: $(tail -n 1 "$out/$name.log")"
  fi
}

# SLVT twins everywhere
FAULT_ODB=$out/slvt.odb openroad -exit -no_splash tests/faults/cells/slvt_swap.tcl > "$out/slvt_write.log" 2>&1 || missed=1
expect_failure slvt_swap ODB="$out/slvt.odb"
rm -f "$out/slvt.odb"

# Utilization ceiling below the measured figure
expect_failure utilization ODB="$ODB" UTILIZATION_LIMIT_PCT=10

# Database that cannot be read
expect_failure unreadable ODB="$out/missing.odb"

if [[ $missed -ne 0 ]]; then
  echo "FAIL: a cells fault went unseen"
  exit 1
fi
echo "PASS: every cells fault was caught"
