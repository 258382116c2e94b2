#!/bin/bash
# What-if supply drops of release 1.1's round-four database fed at the south pins alone, with the
# grid layers' resistance scaled as a grid with more metal would scale it.
# Usage: run.sh BUILD OUT (BUILD: the build folder of a make signoff run, OUT: a new folder)
set -euo pipefail
build=$1
out=$2
project=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$out"

variant() {
  local name=$1
  shift
  mkdir -p "$out/$name"
  IR_DB=$build/flow/results/asap7/dbf/eco4/6_final.odb \
  IR_POWER=$build/signoff/dbf/power/instances.tsv \
  IR_FEED=south IR_OUT=$out/$name PLATFORM_DIR=$build/flow/platform/asap7 IR_LAYER_SCALE="$*" \
    openroad -exit -no_init -threads 2 "$project/flow/ir_feed.tcl" > "$out/$name.log" 2>&1
}

cd "$project"
variant base &
variant m5 M5=0.5 &
variant m6 M6=0.5 &
variant m7 M7=0.5 &
wait
variant m567 M5=0.5 M6=0.5 M7=0.5 &
variant solid M5=0.46 M6=0.5 M7=0.5 V5=0.5 V6=0.5 &
variant m567x3 M5=0.33 M6=0.33 M7=0.33 &
variant m567x3v M5=0.33 M6=0.33 M7=0.33 V5=0.33 V6=0.33 &
wait
variant bad M9=0.5 || true
grep -H "worst\|FAIL" "$out"/*.log
