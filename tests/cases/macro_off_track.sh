#!/bin/bash
# deliberate test bug: moves one queue macro up by 24 nm in the placed DEF, half an M4 track
# pitch, so that its pins leave the M4 track phase. The floorplan check must then fail.
set -euo pipefail
def=${1:-build/flow/3_place.def}
[ -s "$def" ] || { echo "macro_off_track: $def not found"; exit 1; }
perl -pi -e 's/^(\s*- u_req_queue_0\.u_sram_odd\.u_macro fakeram7_64x256 \+ (?:FIXED|PLACED) \( \d+ )(\d+)/$1 . ($2 + 24)/e and $n++; END { die "macro not found\n" unless $n }' "$def"
