#!/usr/bin/env bash
# Four-state simulation with Poppy
set -euo pipefail

kind=$1
top=$2
shift 2

# Compile and run in one call, on at most four threads
options=(--top "$top" --seed "${SEED:-1}" --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" --timescale 1ns/1ps)

# Add the design's defines, given as NAME=VALUE words
for define in ${DEFINES:-}; do
  options+=(-D "$define")
done

# Turn off the cell models' path delays and timing checks for netlists
case $kind in
  rtl) ;;
  netlist) options+=(-nospecify -notimingchecks) ;;
  *) echo "simulate.sh: the kind is rtl or netlist, not $kind" >&2; exit 2 ;;
esac

echo "simulate.sh: poppy sim $kind, top $top, $# files, defines: ${DEFINES:-none}"
exec poppy sim "${options[@]}" "$@"
