#!/bin/bash
# deliberate test bug: swaps the first two pins of the north edge in a pin list, so that
# the pin order check must fail at the first of them.
set -euo pipefail
pins=${1:-build/rev_b/views/saumur_xbar_pins.csv}
[ -s "$pins" ] || { echo "swapped_pins: $pins not found"; exit 1; }
first=$(grep -n -m 1 ',north,' "$pins" | cut -d: -f1 || true)
[ -n "$first" ] || { echo "swapped_pins: no pin on the north edge"; exit 1; }
second=$((first + 1))
sed -i -e "${first}{h;d}" -e "${second}G" "$pins"
