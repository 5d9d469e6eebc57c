#!/usr/bin/env bash
# Writes the layout picture of the README from one stage's database:
# picture.sh ODB PNG
set -euo pipefail
odb=$1
png=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# The supply grid hides the cells at this size, so its nets are left out.
echo "read_db $odb; write_def $work/full.def" | openroad -exit -no_splash >/dev/null
awk '/^SPECIALNETS/{skip=1} !skip{print} /^END SPECIALNETS/{skip=0}' "$work/full.def" > "$work/cells.def"
DEF=$work/cells.def PNG=$png klayout -zz -r "$(dirname "$0")/picture.py"
test -s "$png"
