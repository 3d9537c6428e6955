#!/bin/bash
# deliberate test bug: ties the scan enable of one scan flip-flop low in the final netlist,
# so that this flip-flop captures its data input while the others shift. The scan shift
# simulation must then fail.
set -euo pipefail
netlist=${1:-build/flow/6_final.v}
[ -s "$netlist" ] || { echo "stuck_scan_enable: $netlist not found"; exit 1; }
perl -0pi -e 's/(SDFHx\w+_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.SE\()\s*[^()\s]+\s*\)/${1}1'"'"'b0)/ or die "no scan flip-flop found\n"' "$netlist"
grep -q "\.SE(1'b0)" "$netlist"
