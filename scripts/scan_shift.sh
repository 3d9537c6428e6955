#!/bin/bash
set -uo pipefail

netlist=${1:-build/flow/3_place.v}
chain_list=${2:-build/flow/scan_chains.txt}
work=${3:-build/checks/scan_shift}

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

# inputs and tools
[ -n "${SIM_GATE:-}" ] || fail "SIM_GATE names no simulator"
command -v ${SIM_GATE%% *} > /dev/null || fail "simulator ${SIM_GATE%% *} not found"
command -v python3 > /dev/null || fail "python3 not found"
for file in "$netlist" "$chain_list" sim/fakeram7_64x256.sv tests/cases/scan_shift_tb.sv; do
  [ -s "$file" ] || fail "$file not found"
done
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v > /dev/null 2>&1 || fail "no cell models in $cell_dir"
rm -rf "$work"
mkdir -p "$work/cells"

# The kit models only the RVT cells, so each threshold voltage in the netlist gets a renamed copy.
vts=$(grep -oE '_ASAP7_75t_(L|R|SL)\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//')
[ -n "$vts" ] || fail "no ASAP7 cells in $netlist"
for vt in $vts; do
  for model in "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir"/empty.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$work/cells/$(basename "$model" .v)_$vt.v"
  done
done

# chain lengths from the stitching list, inversions traced in the netlist
python3 - "$netlist" "$chain_list" "$work/chains.txt" > "$work/trace.log" 2>&1 <<'EOF'
import re
import sys

netlist, chain_list, figures_path = sys.argv[1:4]
text = open(netlist).read()
name_pattern = r'(?:\\\S+|[A-Za-z_][\w$]*)'

driver = {}
for match in re.finditer(r'^\s*(\w+_ASAP7_75t_\w+)\s+(' + name_pattern + r')\s*\((.*?)\)\s*;', text, re.M | re.S):
    cell, name, body = match.groups()
    pins = {pin.group(1): pin.group(2).lstrip('\\').strip()
            for pin in re.finditer(r'\.(\w+)\s*\(\s*([^(){}]*?)\s*\)', body)}
    for output in ('Y', 'QN', 'Q'):
        if output in pins:
            driver[pins[output]] = (cell, name.lstrip('\\').strip(), pins)
alias = {match.group(1).lstrip('\\').strip(): match.group(2).lstrip('\\').strip()
         for match in re.finditer(r'^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;', text, re.M)}

listed = {}
for line in open(chain_list):
    fields = line.split(None, 3)
    if len(fields) != 4 or not fields[0].isdigit():
        sys.exit(f'unparsed line in {chain_list}: {line.strip()}')
    entry = listed.setdefault(int(fields[0]), {'flops': [], 'clocks': set(), 'lockups': []})
    if fields[2] == 'lockup':
        entry['lockups'].append(fields[3].strip())
    else:
        entry['flops'].append(fields[3].strip())
        entry['clocks'].add(fields[2])
if sorted(listed) != list(range(16)):
    sys.exit(f'{chain_list} lists chains {sorted(listed)}, 0 to 15 expected')

differing = []
with open(figures_path, 'w') as figures:
    for chain in range(16):
        entry = listed[chain]
        net = alias.get(f'scan_out[{chain}]', f'scan_out[{chain}]')
        stages = []
        lockups = []
        inversions = 0
        # follow drivers back to the input port, through the port buffer if there is one
        while net in driver or not net.startswith('scan_in['):
            if net not in driver or len(stages) > 100000:
                sys.exit(f'chain {chain}: no cell drives net {net}')
            cell, name, pins = driver[net]
            if cell.startswith('SDFH'):
                stages.append(name)
                inversions += 1
                net = pins.get('SI')
            elif re.match(r'(INV|CKINV)', cell):
                inversions += 1
                net = pins.get('A')
            elif re.match(r'(BUF|HB)', cell):
                net = pins.get('A')
            elif re.match(r'(DHL|DLL)', cell):
                lockups.append(name)
                net = pins.get('D')
            else:
                sys.exit(f'chain {chain}: {cell} {name} on the path')
        net = alias.get(net, net)
        stages.reverse()
        lockups.reverse()
        same = stages == entry['flops'] and lockups == entry['lockups'] and net == f'scan_in[{chain}]'
        if not same:
            differing.append(chain)
        print(f'chain {chain} on {" and ".join(sorted(entry["clocks"]))}: {len(entry["flops"])} flops listed, '
              f'{len(stages)} traced from {net}, {len(lockups)} lockup latches, {inversions} inversions, '
              f'{"as listed" if same else "not as listed"}')
        figures.write(f'{chain} {len(entry["flops"])} {inversions}\n')
if differing:
    print(f'traced chains not as listed: {differing}')
    sys.exit(3)
EOF
trace_status=$?
cat "$work/trace.log"
[ $trace_status -eq 0 ] || [ $trace_status -eq 3 ] || fail "netlist not traced"

# shift through every chain
{
  ls "$work"/cells/*.v
  realpath sim/fakeram7_64x256.sv "$netlist" tests/cases/scan_shift_tb.sv
} > "$work/files.f"
start=$(date +%s)
$SIM_GATE "$work/files.f" +chains="$(realpath "$work/chains.txt")" > "$work/sim.log" 2>&1
sim_status=$?
echo "simulation: exit $sim_status after $(( $(date +%s) - start )) s"
grep -E '^chain [0-9]+: (length|after)' "$work/sim.log"

if [ $sim_status -ne 0 ] || ! grep -q '^PASS scan shift' "$work/sim.log"; then
  grep -E 'FAIL|rror' "$work/sim.log" | head -n 5
  fail "see $work/sim.log"
fi
[ $trace_status -eq 0 ] || fail "chains in the netlist differ from $chain_list"
grep '^PASS scan shift' "$work/sim.log"
