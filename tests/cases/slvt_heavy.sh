#!/bin/bash
# deliberate test bug: gives every other LVT standard cell of the placed DEF its SLVT twin,
# which puts the SLVT share near half. The design figures check must then fail.
set -euo pipefail
def=${1:-build/flow/3_place.def}
[ -s "$def" ] || { echo "slvt_heavy: $def not found"; exit 1; }
perl -pi -e 'if (/^\s*- \S+ \w+_ASAP7_75t_L\s/) { s/_ASAP7_75t_L(\s)/_ASAP7_75t_SL$1/ if $n++ % 2 == 0 } END { die "no LVT cell found\n" unless $n }' "$def"
