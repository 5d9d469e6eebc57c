#!/usr/bin/env bash
set -euo pipefail
flow=$(dirname "$0")
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

ODB=$1 BOXES=$work/boxes.txt openroad -exit -no_splash "$flow/picture.tcl"

# Qt draws text only with a platform, and the offscreen one needs no display.
QT_QPA_PLATFORM=offscreen BOXES=$work/boxes.txt PNG=$work/layout.png klayout -z -nc -rx -r "$flow/picture.py"
mv "$work/layout.png" "$2"
