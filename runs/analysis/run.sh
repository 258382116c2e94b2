#!/bin/sh
# Makes the figures of runs/hold-clock-analysis.rst again: six timing sessions, two at a time, then the summaries.
# Usage, from anywhere: runs/analysis/run.sh [OUT_DIR] (default build/analysis)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=${1:-build/analysis}
mkdir -p "$out"
export ANALYSIS_OUT="$out"
openroad -no_splash -no_init -threads 3 -exit runs/analysis/hold_stages.tcl > "$out/hold_stages.log" 2>&1

session() {
  mode=$1 corner=$2
  scripts="hold_chains.tcl clock_spread.tcl"
  [ "$mode $corner" = "func slow" ] && scripts="$scripts setup_path.tcl setup_whatif.tcl"
  ANALYSIS_MODE=$mode ANALYSIS_CORNER=$corner ANALYSIS_LIBS="$(runs/analysis/libs.sh $corner)" ANALYSIS_SCRIPTS="$scripts" \
    /usr/bin/time -v openroad -no_splash -no_init -threads 3 -exit runs/analysis/session.tcl \
    > "$out/session_${mode}_$corner.log" 2>&1
  grep -q "^session: $mode $corner done" "$out/session_${mode}_$corner.log"
}
# Two sessions at a time
for pair in "func slow:func fast" "func typical:shift slow" "shift typical:shift fast"; do
  first=${pair%%:*} second=${pair#*:}
  session $first & a=$!
  session $second & b=$!
  wait $a; wait $b
done
python3 runs/analysis/hold_summary.py "$out"
python3 runs/analysis/clock_summary.py "$out"
