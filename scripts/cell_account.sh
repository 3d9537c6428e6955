#!/bin/bash
set -uo pipefail

flow=${1:-build/flow}
synth=${2:-build/synth/saumur_xbar.v}
work=${3:-build/cell_account}
sdc=sdc/saumur_xbar_func.sdc

fail() {
  echo "FAIL cell account: $*"
  exit 1
}

# inputs and tools
[ -n "${PNR:-}" ] || fail "PNR names no place-and-route tool"
[ -n "${SIM_ACTIVITY:-}" ] || fail "SIM_ACTIVITY names no simulator"
for tool in "${PNR%% *}" "${SIM_ACTIVITY%% *}" python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$synth" "$sdc" sim/fakeram7_64x256.sv tb/files.f \
    "$flow"/{3_place,4_cts,5_route,5_eco,6_final}.{odb,log} \
    "$flow"/6_final.v "$flow"/6_final.spef "$flow"/scan_chains.txt "$(dirname "$synth")"/synth.log \
    ${ACCOUNT_SIGNOFF_POWER:-}; do
  [ -s "$file" ] || fail "$file not found"
done
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cell_dir"
rm -rf "$work"
mkdir -p "$work/activity/cells"

# workload activity on the final netlist
# The kit models only the RVT cells, so each threshold voltage in the netlist gets a renamed copy.
vts=$(grep -oE '_ASAP7_75t_(L|R|SL)\b' "$flow/6_final.v" | sort -u | sed 's/_ASAP7_75t_//')
for vt in $vts; do
  for model in "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/activity/cells/$(basename "$model" .v)_$vt.v"
  done
done
{
  ls "$work"/activity/cells/*.v
  realpath sim/fakeram7_64x256.sv "$flow/6_final.v" $(cat tb/files.f)
} > "$work/activity/files.f"
$SIM_ACTIVITY "$work/activity/workload.saif" -f "$work/activity/files.f" +test=workload > "$work/activity/sim.log" 2>&1
status=$?
grep -q '^BENCH PASS' "$work/activity/sim.log" && [ $status -eq 0 ] || fail "workload run on the final netlist, see $work/activity/sim.log"
python3 scripts/cell_account.py saif "$flow/6_final.v" "$work/activity/workload.saif" "$work/activity/pins.saif" || exit 1

# one session of the router for each database
dump() {
  local stage=$1 mode=$2 log=$work/$1.$3.log
  shift 3
  env "$@" ACCOUNT_DB="$flow/$stage.odb" ACCOUNT_OUT="$work/$stage" ACCOUNT_MODE=$mode \
    $PNR -exit -no_init scripts/cell_account.tcl > "$log" 2>&1 || fail "$stage $mode, see $log"
  grep '^cell account:' "$log"
}
dump 3_place nets nets
dump 4_cts cells cells
dump 5_route cells cells
# The timing ECO stage copies the routed database when hold needs no repair.
if cmp -s "$flow/5_route.odb" "$flow/5_eco.odb"; then
  echo "cell account: 5_eco.odb is the routed database, not read again"
else
  dump 5_eco cells cells
fi
dump 6_final power power ACCOUNT_SPEF="$flow/6_final.spef" ACCOUNT_SAIF="$work/activity/pins.saif"
python3 scripts/cell_account.py pins "$work" "$work/hold_pins.txt" || exit 1
for corner in SS FF; do
  dump 6_final hold hold_$corner ACCOUNT_CORNER=$corner ACCOUNT_SPEF="$flow/6_final.spef" ACCOUNT_PINS="$work/hold_pins.txt"
done

# the account, with the power of a sign-off run of the same layout beside it when one is given
python3 scripts/cell_account.py table "$flow" "$synth" "$sdc" "$work" \
  ${ACCOUNT_SIGNOFF_POWER:+--signoff-power "$ACCOUNT_SIGNOFF_POWER"}
