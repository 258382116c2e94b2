#!/bin/sh
# Histogram load after a cut line, every case four at a time; run from the repository root.
# Writes build/hist-after-cut and prints the RESULT lines of results.txt.
set -e
work=build/hist-after-cut
here=runs/hist-after-cut
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
mkdir -p $work/logs
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module hist_tb \
  -Mdir $work/obj $files tb/models/fakeram_256x128.v tb/models/fakeram7_128x64.v \
  $here/icg_model.sv $here/hist_tb.sv > $work/compile.log 2>&1
for line in 0 1 2 3 5 6 7 8 11 14 15; do
  for beats in 0 1 2 3 100 300 510 511; do
    if [ "$line" -eq 0 ] && [ "$beats" -eq 0 ]; then
      continue
    fi
    echo "$line $beats"
  done
done | xargs -P 4 -n 2 sh -c "$work/obj/Vhist_tb +line=\$0 +beats=\$1 > $work/logs/line\$0_beats\$1.log 2>&1"
grep -h RESULT $work/logs/*.log | sort -k3,3n -k5,5n
