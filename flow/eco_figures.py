import hashlib
import re
import sys

# Fill, decap and tap cells have no signal pins and are left out of the cell figures, as sign-off counts.
physical = re.compile(r'(FILLER|DECAP|TAPCELL)')


def section(text, name):
    match = re.search(rf'^{name} \d+ ;\n(.*?)^END {name}', text, re.M | re.S)
    return match.group(1) if match else ''


def read_def(path):
    text = open(path).read()
    cells = {}
    for entry in section(text, 'COMPONENTS').split(';'):
        match = re.match(r'\s*- (\S+) (\S+)(.*)', entry, re.S)
        if not match or physical.match(match.group(2)):
            continue
        name, master, rest = match.groups()
        place = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)', rest)
        cells[name] = (master, place.groups() if place else None)
    wires = {}
    for entry in re.split(r'\n\s*- ', '\n' + section(text, 'NETS')):
        name = entry.split(None, 1)[0] if entry.strip() else ''
        routing = re.search(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD) (.*)', entry, re.S)
        if name and routing:
            wires[name] = hashlib.sha1(routing.group(1).encode()).hexdigest()
    return cells, wires


(start_cells, start_wires), (end_cells, end_wires) = (read_def(path) for path in sys.argv[1:3])
kept = start_cells.keys() & end_cells.keys()
moved = sum(start_cells[name][1] != end_cells[name][1] for name in kept)
print(f'cells_start {len(start_cells)}')
print(f'cells_added {len(end_cells.keys() - start_cells.keys())}')
print(f'cells_removed {len(start_cells.keys() - end_cells.keys())}')
print(f'cells_resized {sum(start_cells[name][0] != end_cells[name][0] for name in kept)}')
print(f'cells_moved {moved} ({100.0 * moved / len(start_cells):.2f}% of the start)')
print(f'nets_rerouted {sum(start_wires.get(net) != end_wires.get(net) for net in start_wires.keys() | end_wires.keys())}')
