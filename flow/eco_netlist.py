import re
import sys

# The layout merges a new netlist by function and pairs registers by name, so the synthesized netlist is
# first given the scan of the layout: its chains, its lockup latch and the scan_out drivers. Without that,
# every scan flop would count as changed.
synth_path, chain_path, layout_path, out_path, rename_path = sys.argv[1:6]

instance_pattern = re.compile(r'^([ \t]*)(\w+)(\s+)(\\\S+ |\w+)(\s*\()(.*?)(\);)', re.M | re.S)
pin_pattern = re.compile(r'\.(\w+)\(([^()]*)\)')
plain_flop = re.compile(r'DFFHQNx([123])_ASAP7_75t_(\w+)$')


def plain(name):
    return name.strip().lstrip('\\')


# Synthesis names a register by its RTL name and the kind of flop it inferred, and the kind can change
# where no logic of the register did, so registers pair by the RTL name alone. A layout register whose
# name differs is renamed in the layout before the merge, and the netlist keeps the synthesized name,
# which the equivalence hints of the synthesis also use.
def register_key(name):
    return re.sub(r'\$_\w+_$', '', name)


# chains of the layout, in shift order
chains = {}
for line in open(chain_path):
    fields = line.split(None, 3)
    chains.setdefault(int(fields[0]), []).append((fields[2], fields[3].strip()))
layout_names = {register_key(name): name for entries in chains.values() for clock, name in entries}

# flops that the layout keeps out of the chains, the synchronizer stages
unchained = {register_key(plain(match.group(4)))
             for match in instance_pattern.finditer(open(layout_path).read()) if plain_flop.match(match.group(2))}

# flops of the synthesized netlist, and the layout registers to rename
text = open(synth_path).read()
flops = {}
renamed = {}
for match in instance_pattern.finditer(text):
    cell, name, body = match.group(2), plain(match.group(4)), match.group(6)
    if plain_flop.match(cell):
        layout_name = layout_names.get(register_key(name), name)
        if layout_name != name:
            renamed[layout_name] = name
        flops[name] = dict(pin_pattern.findall(body))
with open(rename_path, 'w') as out:
    for layout_name, name in sorted(renamed.items()):
        out.write(f'{layout_name} {name}\n')
chains = {chain: [(clock, renamed.get(name, name)) for clock, name in entries] for chain, entries in chains.items()}

# serial input of each chained flop, and the last flop of each chain
scan_input = {}
chain_ends = {}
lockup = None
missing = []
for chain, entries in sorted(chains.items()):
    previous = f'scan_in[{chain}]'
    last = None
    for clock, name in entries:
        if clock == 'lockup':
            lockup = (name, previous, flops[last]['CLK'])
            previous = f'{name}_q'
            continue
        if name not in flops:
            missing.append(name)
            continue
        scan_input[name] = previous
        previous = flops[name]['QN']
        last = name
    chain_ends[chain] = previous
if missing:
    sys.exit(f'eco netlist: {len(missing)} chained flops are not in {synth_path}, such as {missing[0]}')

# New flops become scan flops with their serial input on their own output. The layout stitches them into
# the chains once they have a place.
new_flops = {name for name in flops if name not in scan_input and register_key(name) not in unchained}


def rewrite(match):
    indent, cell, gap, raw_name, opening, body, closing = match.groups()
    name = plain(raw_name)
    if name in scan_input or name in new_flops:
        drive = plain_flop.match(cell)
        cell = f'SDFHx{drive.group(1)}_ASAP7_75t_{drive.group(2)}'
        serial = scan_input.get(name, flops[name]['QN'])
        body = body.rstrip() + f',\n    .SE(scan_en),\n    .SI({serial})\n  '
    else:
        port = re.search(r'\.Y\(scan_out\[(\d+)\]\)', body)
        if port:
            body = re.sub(r'\.A\([^()]*\)', f'.A({chain_ends[int(port.group(1))]})', body)
    return indent + cell + gap + raw_name + opening + body + closing


result = instance_pattern.sub(rewrite, text)
if lockup:
    name, data, clock = lockup
    result = result.replace('\n  wire ', f'\n  wire {name}_q;\n  wire ', 1)
    latch = f'  DLLx1_ASAP7_75t_L {name} (\n    .D({data}),\n    .CLK({clock}),\n    .Q({name}_q)\n  );\n'
    result = re.sub(r'\nendmodule\s*$', '\n' + latch + 'endmodule\n', result)
with open(out_path, 'w') as out:
    out.write(result)
print(f'eco netlist: {len(scan_input)} flops on {len(chains)} chains, {len(new_flops)} new scan flops, '
      f'{len(flops) - len(scan_input) - len(new_flops)} left plain, {len(renamed)} layout registers to rename')
