#!/usr/bin/env python3
import csv
import sys


def read_pins(path):
    try:
        with open(path, newline="") as handle:
            lines = [line for line in handle if not line.startswith("#")]
    except OSError as error:
        sys.exit(f"FAIL pin order: {error}")
    rows = list(csv.DictReader(lines))
    if not rows:
        sys.exit(f"FAIL pin order: no pins in {path}")
    return [(row["pin"], row["direction"], row["edge"]) for row in rows]


base_path, other_path = sys.argv[1:3]
base = read_pins(base_path)
other = read_pins(other_path)

# first difference in edge, direction or place in the order
for index, (base_pin, other_pin) in enumerate(zip(base, other)):
    if base_pin != other_pin:
        print(f"FAIL pin order: position {index + 1} is {','.join(base_pin)} in {base_path}"
              f" and {','.join(other_pin)} in {other_path}")
        sys.exit(1)

if len(base) != len(other):
    shorter = base_path if len(base) < len(other) else other_path
    print(f"FAIL pin order: {len(base)} pins in {base_path} and {len(other)} in {other_path},"
          f" {shorter} ends first")
    sys.exit(1)

edges = {}
for _, _, edge in base:
    edges[edge] = edges.get(edge, 0) + 1
counts = ", ".join(f"{edge} {count}" for edge, count in edges.items())
print(f"PASS pin order: {len(base)} pins in the same order and on the same edges ({counts})")
