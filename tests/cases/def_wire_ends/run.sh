#!/usr/bin/env bash
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
# Tails rewritten and left
cp "$here/input.def" "$work/case.def"
python3 "$here/../../../flow/def_wire_ends.py" "$work/case.def"
if ! diff "$here/expected.def" "$work/case.def"; then
  echo "def_wire_ends: FAIL, the cases differ from expected.def"
  exit 1
fi
# Unknown path element
cp "$here/bad.def" "$work/bad.def"
if python3 "$here/../../../flow/def_wire_ends.py" "$work/bad.def"; then
  echo "def_wire_ends: FAIL, an unknown path element was let through"
  exit 1
fi
if ! cmp -s "$here/bad.def" "$work/bad.def"; then
  echo "def_wire_ends: FAIL, the DEF changed although the script stopped"
  exit 1
fi
echo "def_wire_ends: PASS"
