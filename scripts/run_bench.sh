#!/bin/bash
set -uo pipefail

# usage: run_bench.sh WORK DESIGN RTL_FILES [RUN...], each RUN being plusargs joined by commas
work=$1
design=$2
rtl_files=$3
shift 3

fail() {
  echo "FAIL bench: $*"
  exit 1
}

# inputs and tools
[ -n "${SIM_RTL:-}" ] || fail "SIM_RTL names no simulator"
command -v ${SIM_RTL%% *} > /dev/null || fail "simulator ${SIM_RTL%% *} not found"
for file in "$design" "$rtl_files" sim/fakeram7_64x256.sv; do
  [ -s "$file" ] || fail "$file not found"
done
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cell_dir"
rm -rf "$work"
mkdir -p "$work"

# The kit models only the RVT cells, so the clock gate's LVT cell comes from a renamed copy.
sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v > "$work/cells_lvt.v"

# runs and files
python3 - "$design" > "$work/runs.txt" <<'EOF' || fail "no bench in $design"
import json, sys
for plusargs in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(",".join(plusargs.split()))
EOF
for run in "$@"; do
  echo "$run" >> "$work/runs.txt"
done
python3 - "$design" > "$work/bench_files.txt" <<'EOF' || fail "no bench files in $design"
import json, sys
print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))
EOF
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") || fail "no bench top in $design"
{
  realpath $(cat "$rtl_files")
  realpath sim/fakeram7_64x256.sv "$work/cells_lvt.v"
  realpath $(cat "$work/bench_files.txt")
} > "$work/files.f" || fail "a file of $rtl_files or of the bench is missing"

# one log a run
failed=0
total=0
while read -r run; do
  name=$(echo "$run" | sed 's/+//g')
  start=$(date +%s%N)
  $SIM_RTL "$work/files.f" --top "$top" ${run//,/ } > "$work/$name.log" 2>&1
  status=$?
  time_ms=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + time_ms ))
  verdict=PASS
  if [ $status -ne 0 ] || [ "$(tail -n 1 "$work/$name.log")" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$work/$name.log"; then
    verdict=FAIL
    failed=$(( failed + 1 ))
  fi
  printf '%-48s %s %6.1f s\n' "$name" $verdict "$(echo "$time_ms / 1000" | bc -l)"
  if [ $verdict = FAIL ]; then
    grep -m 3 -E '^ERROR|[Ee]rror:' "$work/$name.log"
  fi
done < "$work/runs.txt"

grep -H '^FIGURE' "$work"/*.log | grep -v 'FIGURE cycles' | sed "s|^$work/||; s|\.log:FIGURE||"
printf 'all runs %.1f s\n' "$(echo "$total / 1000" | bc -l)"
[ $failed -eq 0 ] || fail "$failed runs failed, logs in $work"
echo "PASS bench"
