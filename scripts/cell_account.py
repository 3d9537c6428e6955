#!/usr/bin/env python3
import argparse
import collections
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

STAGES = [('3_place', 'placement'), ('4_cts', 'clock tree'), ('5_route', 'routing'),
          ('5_eco', 'timing ECO'), ('6_final', 'fill')]
HOLD_CORNERS = ['SS', 'FF']
LOGS = ['3_place.log', '4_cts.log', '5_route.log', '5_eco.log', '6_final.log']
PHYSICAL = {'CORE_WELLTAP', 'CORE_SPACER'}
DESIGN_REPAIR = re.compile(r'^(load_slew|wire|max_cap|fanout|max_length)\d')
PLACEMENT_REPAIR = re.compile(r'^(rebuffer|load_slew|wire|max_cap|fanout|max_length)\d')
HOLD_REPAIR = re.compile(r'^hold\d')
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
CLOCK_GATE = re.compile(r'^ICG')


def fail(message):
    print(f'FAIL cell account: {message}')
    sys.exit(1)


def need(*paths):
    for path in paths:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            fail(f'{path} not found')


def plain(name):
    return name.replace('\\', '').strip()


def saif_name(name):
    return re.sub(r'([\[\]])', r'\\\1', plain(name))


# netlists

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^(){}]*?)\s*\)')
KEYWORDS = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}


def read_netlist(path, with_pins=False):
    text = Path(path).read_text()
    instances = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {}
        if with_pins:
            for connection in CONNECTION.finditer(body):
                pin, expression = connection.groups()
                if expression.startswith('{'):
                    bits = [plain(bit) for bit in expression[1:-1].split(',')]
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit
                elif expression:
                    pins[pin] = plain(expression)
        instances[plain(name)] = (cell, pins)
    return instances


# dumps of the place-and-route tool

Cell = collections.namedtuple('Cell', 'name master area kind dont_touch x y')


def read_cells(path):
    cells = {}
    for line in open(path):
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 7:
            fail(f'unparsed line in {path}: {line.strip()}')
        name, master, area, kind, dont_touch, x, y = fields
        cells[plain(name)] = Cell(name, master, float(area), kind, dont_touch == '1', float(x), float(y))
    if not cells:
        fail(f'{path} lists no instance')
    return cells


class Nets:
    def __init__(self, path):
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.ports = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.original = {}
        for line in open(path):
            fields = line.rstrip('\n').split('\t')
            net, kind = plain(fields[0]), fields[1]
            if kind in ('POWER', 'GROUND'):
                continue
            for entry in fields[2:]:
                owner, direction = entry.rsplit(':', 1)
                if owner.startswith('port:'):
                    port = plain(owner[5:])
                    self.ports[net].append((port, direction))
                    if direction == 'I':
                        self.driver[net] = ('port', port)
                    continue
                inst, pin = owner.rsplit('/', 1)
                inst = plain(inst)
                self.original[(inst, pin)] = owner
                if direction == 'O':
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append((pin, net))


def is_sequential(master):
    return re.match(r'^(SDF|DFF|DHL|DLL|ASYNC)', master) is not None


# activity of each net, given to every pin on it

def write_pin_saif(arguments):
    need(arguments.netlist, arguments.saif)
    text = Path(arguments.saif).read_text()
    header = re.search(r'\(TIMESCALE[^)]*\)\s*\(DURATION\s+\d+\)', text)
    if not header:
        fail(f'{arguments.saif} has no timescale and duration')
    records = {}
    for name, figures in re.findall(r'^\((\S+)\s+(\(T0.*\))\)\s*$', text, re.M):
        records[plain(name)] = figures
    if not records:
        fail(f'{arguments.saif} has no net activity')

    instances = read_netlist(arguments.netlist, with_pins=True)
    given = 0
    with open(arguments.output, 'w') as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        saif.write(header.group(0) + '\n(INSTANCE saumur_xbar_tb\n(INSTANCE dut\n(NET\n')
        for name, figures in records.items():
            saif.write(f'({saif_name(name)} {figures})\n')
        saif.write(')\n')
        for name, (cell, pins) in instances.items():
            entries = [(pin, records[net]) for pin, net in pins.items() if net in records]
            if not entries:
                continue
            saif.write(f'(INSTANCE {saif_name(name)}\n(NET\n')
            for pin, figures in entries:
                saif.write(f'({saif_name(pin)} {figures})\n')
            saif.write('))\n')
            given += len(entries)
        saif.write(')\n)\n)\n')
    pin_count = sum(len(pins) for cell, pins in instances.values())
    print(f'cell account: activity of {len(records)} nets given to {given} of {pin_count} instance pins')
    if given < 0.95 * pin_count:
        fail(f'the workload gives activity to only {given} of {pin_count} pins')


# hold chains of the final layout

class Layout:
    def __init__(self, work):
        need(work / '6_final.cells', work / '6_final.nets')
        self.cells = read_cells(work / '6_final.cells')
        self.nets = Nets(work / '6_final.nets')
        self.hold = {name for name in self.cells if HOLD_REPAIR.match(name)}

    def chain_start(self, inst):
        seen = set()
        while inst in self.hold and inst not in seen:
            seen.add(inst)
            inputs = self.nets.inputs[inst]
            if len(inputs) != 1 or inputs[0][1] not in self.nets.driver:
                return None, None
            inst, pin = self.nets.driver[inputs[0][1]]
        return inst, pin

    def chain_ends(self, inst):
        ends = []
        stack = [inst]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for net in self.nets.outputs[current]:
                for load in self.nets.loads[net]:
                    if load[0] in self.hold:
                        stack.append(load[0])
                    else:
                        ends.append(load)
                ends.extend(('port', port) for port, direction in self.nets.ports[net] if direction == 'O')
        return ends

    def end_kind(self, end):
        inst, pin = end
        cell = self.cells.get(inst)
        if inst == 'port':
            return 'output port'
        if cell is None:
            return 'logic'
        if cell.kind == 'BLOCK':
            return 'macro input'
        if is_sequential(cell.master):
            return {'SI': 'scan input', 'D': 'register data'}.get(pin, 'register other')
        if CLOCK_GATE.match(cell.master):
            return 'clock gate enable'
        return 'logic'

    def clock_leaf(self, inst):
        nets = [net for pin, net in self.nets.inputs[inst] if pin == 'CLK']
        return self.nets.driver.get(nets[0], (None,))[0] if nets else None

    def clock_gate(self, inst):
        nets = [net for pin, net in self.nets.inputs[inst] if pin == 'CLK']
        driver = self.nets.driver.get(nets[0], (None,))[0] if nets else None
        while driver and driver != 'port':
            cell = self.cells.get(driver)
            if cell is None or CLOCK_GATE.match(cell.master) or not self.nets.inputs[driver]:
                return driver
            driver = self.nets.driver.get(self.nets.inputs[driver][0][1], (None,))[0]
        return 'none'

    def start_kinds(self, net, memo):
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in memo:
                continue
            inst, pin = self.nets.driver.get(current, (None, None))
            cell = self.cells.get(inst)
            if inst is None:
                memo[current] = frozenset({'constant'})
            elif inst == 'port':
                memo[current] = frozenset({'port'})
            elif cell is None or cell.kind == 'BLOCK':
                memo[current] = frozenset({'macro'})
            elif is_sequential(cell.master) or CLOCK_GATE.match(cell.master):
                memo[current] = frozenset({'register'})
            elif cell.kind.startswith('CORE_TIE'):
                memo[current] = frozenset({'constant'})
            elif not expanded:
                stack.append((current, True))
                stack.extend((input_net, False) for pin, input_net in self.nets.inputs[inst]
                             if input_net not in memo)
            else:
                kinds = frozenset()
                for pin, input_net in self.nets.inputs[inst]:
                    kinds |= memo.get(input_net, frozenset({'constant'}))
                memo[current] = kinds or frozenset({'constant'})
        return memo[net]


def write_pin_list(arguments):
    work = Path(arguments.work)
    layout = Layout(work)
    names = []
    seen = set()

    def add(inst, pin):
        key = layout.nets.original.get((inst, pin))
        if key and key not in seen:
            seen.add(key)
            names.append(key)

    for inst in sorted(layout.hold):
        for net in layout.nets.outputs[inst]:
            add(inst, layout.nets.driver[net][1])
        for pin, net in layout.nets.inputs[inst]:
            add(inst, pin)
        start = layout.chain_start(inst)
        if start[0] and start[0] != 'port':
            add(*start)
        for end in layout.chain_ends(inst):
            if end[0] != 'port':
                add(*end)
    for inst, cell in layout.cells.items():
        if cell.kind == 'BLOCK':
            add(inst, 'clk')
        elif is_sequential(cell.master):
            add(inst, 'CLK')
    Path(arguments.output).write_text('\n'.join(names) + '\n')
    print(f'cell account: {len(names)} pins listed for hold')


# the account

def read_synthesis(path):
    return {name: cell for name, (cell, pins) in read_netlist(path).items()}


def log_figures(flow, synthesis_log):
    texts = {name: (flow / name).read_text() for name in LOGS}
    figures = {}
    match = re.search(r'^cells (\d+)$', Path(synthesis_log).read_text(), re.M)
    if not match:
        fail(f'{synthesis_log} gives no cell count')
    figures['synthesis cells'] = int(match.group(1))
    match = re.search(r'^final: (\d+) cells', texts['6_final.log'], re.M)
    if not match:
        fail(f'{flow}/6_final.log gives no cell count')
    figures['final cells'] = int(match.group(1))
    match = re.search(r'^clock: (\d+) ports given a buffer', texts['4_cts.log'], re.M)
    figures['port buffers'] = int(match.group(1)) if match else None
    figures['hold buffers'] = sum(int(count) for name in LOGS
                                  for count in re.findall(r'Inserted (\d+) hold buffers', texts[name]))
    figures['clock buffers'] = sum(int(count) for count in re.findall(r'Created (\d+) clock buffers', texts['4_cts.log']))
    figures['placement repair'] = sum(int(count) for count in re.findall(r'Inserted (\d+) buffers in', texts['3_place.log']))
    figures['routing repair'] = sum(int(count) for count in re.findall(r'Inserted (\d+) buffers in', texts['5_route.log']))
    ahead = re.findall(r'^clock: macros ([\d.]+) to ([\d.]+) ps ahead of the register mean at SS$', texts['4_cts.log'], re.M)
    figures['macros ahead at SS'] = tuple(float(value) for value in ahead[-1]) if ahead else None
    figures['eco kept'] = 'routed database kept' in texts['5_eco.log']
    return figures


def blocks_of(layout):
    return [name for name, cell in layout.cells.items() if cell.kind == 'BLOCK']


def read_power(work):
    entries = json.loads((work / '6_final.power.json').read_text())
    power = {plain(entry['name']): float(entry['total']) for entry in entries}
    log = (work / '6_final.power.log').read_text()
    match = re.search(r'^Total\s+\S+\s+\S+\s+\S+\s+([\d.eE+-]+)', log, re.M)
    if not match:
        fail(f'{work}/6_final.power.log gives no total power')
    reported = float(match.group(1))
    summed = sum(power.values())
    if abs(summed - reported) > 0.01 * reported:
        fail(f'instance power adds to {summed * 1e3:.1f} mW, the report gives {reported * 1e3:.1f} mW')
    return power, summed


def read_signoff_power(path, limits, layout):
    # The sign-off adds a fixed figure to each macro of a kind, besides the timer's own.
    need(path, limits)
    power = {}
    with open(path) as table:
        header = table.readline().rstrip('\n').split('\t')
        if 'instance' not in header or 'total_w' not in header:
            fail(f'{path} has no instance and total_w columns')
        for line in table:
            fields = line.rstrip('\n').split('\t')
            power[plain(fields[header.index('instance')])] = float(fields[header.index('total_w')])
    added = tomllib.loads(Path(limits).read_text()).get('power', {}).get('macro_mw', {})
    extra = sum(added.get(cell.master, 0.0) * 1e-3 for cell in layout.cells.values() if cell.kind == 'BLOCK')
    return power, sum(power.values()), extra


def read_hold(path):
    figures = {}
    for line in open(path):
        name, arrival, slack = line.rstrip('\n').split('\t')
        inst, pin = name.rsplit('/', 1)
        figures[(plain(inst), pin)] = (None if arrival == '-' else float(arrival),
                                       None if slack == '-' else float(slack))
    return figures


def clock_ports(sdc):
    return set(re.findall(r'create_clock\b.*\[get_ports\s+\{?(\w+)\}?\]', Path(sdc).read_text()))


def clock_network(layout, ports):
    # buffers, inverters and clock gates reached from the clock ports, with the root of each
    root = {}
    order = []
    sinks = collections.defaultdict(set)
    queue = collections.deque()
    for net, entries in layout.nets.ports.items():
        for port, direction in entries:
            if port in ports and direction == 'I':
                queue.append((net, port, None))
    while queue:
        net, port, parent = queue.popleft()
        for inst, pin in layout.nets.loads[net]:
            cell = layout.cells.get(inst)
            if cell is None:
                continue
            if cell.kind == 'BLOCK':
                sinks[parent].add('macro')
            elif is_sequential(cell.master):
                sinks[parent].add('register')
            elif (BUFFER.match(cell.master) or INVERTER.match(cell.master)
                  or (CLOCK_GATE.match(cell.master) and pin == 'CLK')) and inst not in root:
                root[inst] = port
                order.append((inst, parent))
                queue.extend((output, port, inst) for output in layout.nets.outputs[inst])
    for inst, parent in reversed(order):
        sinks[parent] |= sinks[inst]
    return root, sinks


def port_side(layout, name):
    # the port of a buffer, also where hold repair put delay cells between the two
    for nets, step in ((layout.nets.outputs[name], 'out'), ([net for pin, net in layout.nets.inputs[name]], 'in')):
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, direction in layout.nets.ports[net]:
                return 'inputs' if direction == 'I' else 'outputs'
            if step == 'out':
                stack.extend(output for inst, pin in layout.nets.loads[net] if inst in layout.hold
                             for output in layout.nets.outputs[inst])
            else:
                inst = layout.nets.driver.get(net, (None,))[0]
                if inst in layout.hold:
                    stack.extend(input_net for pin, input_net in layout.nets.inputs[inst])
    return ''


def stage_of(name, stages):
    for stage, label, cells in stages:
        if name in cells:
            return stage, label
    return None, None


def classify(arguments):
    flow = Path(arguments.flow)
    work = Path(arguments.work)
    need(arguments.synth, arguments.sdc, flow / 'scan_chains.txt', *(flow / name for name in LOGS),
         work / '6_final.power.json', work / '6_final.power.log', *(work / f'6_final.hold_{corner}' for corner in HOLD_CORNERS))
    stages = []
    for stage, label in STAGES:
        path = work / f'{stage}.cells'
        if stage == '5_eco' and not path.exists():
            continue
        need(path)
        stages.append((stage, label, read_cells(path)))
    synthesis_log = Path(arguments.synth).parent / 'synth.log'
    need(synthesis_log)
    figures = log_figures(flow, synthesis_log)
    synthesis = read_synthesis(arguments.synth)
    layout = Layout(work)
    final = layout.cells
    blocks = {cell.master for cell in final.values() if cell.kind == 'BLOCK'}
    synthesis_cells = {name: master for name, master in synthesis.items() if master not in blocks}
    standard = {name: cell for name, cell in final.items() if cell.kind not in PHYSICAL and cell.kind != 'BLOCK'}
    lockups = {plain(line.split()[3]) for line in open(flow / 'scan_chains.txt')
               if len(line.split()) == 4 and line.split()[2] == 'lockup'}
    roots, clock_sinks = clock_network(layout, clock_ports(arguments.sdc))
    port_nets = {net for net, entries in layout.nets.ports.items() if entries}

    # one class for every standard cell of the final layout
    classes = {}
    for name, cell in standard.items():
        stage, label = stage_of(name, stages)
        if name in synthesis_cells:
            before = synthesis_cells[name]
            if before == cell.master:
                kind = 'synthesis, unchanged'
            elif before.startswith('DFFHQN') and cell.master.startswith('SDFH'):
                kind = 'synthesis, swapped for a scan flop'
            else:
                kind = 'synthesis, resized'
        elif name in roots:
            tree = 'macros' if clock_sinks[name] == {'macro'} else roots[name]
            shape = 'inverters' if INVERTER.match(cell.master) else 'buffers'
            kind = f'clock tree {shape}, {tree}'
        elif BUFFER.match(cell.master) and cell.dont_touch and (name.endswith('_port_buf') or port_side(layout, name)):
            kind = f'port buffers, {port_side(layout, name)}'
        elif HOLD_REPAIR.match(name):
            ends = {layout.end_kind(end) for end in layout.chain_ends(name)}
            kind = 'hold repair, macro inputs' if 'macro input' in ends else 'hold repair, elsewhere'
        elif name in lockups:
            kind = 'scan lockup latches'
        elif cell.kind.startswith('CORE_TIE'):
            kind = 'tie cells'
        elif stage == '3_place':
            kind = ('placement repair, repair_design' if DESIGN_REPAIR.match(name)
                    else 'placement repair, in global placement')
        elif stage in ('4_cts', '5_route', '5_eco'):
            kind = f'{"design" if DESIGN_REPAIR.match(name) else "setup"} repair, {label} stage'
        else:
            kind = 'other'
        classes[name] = kind
    return dict(flow=flow, work=work, stages=stages, figures=figures, synthesis_cells=synthesis_cells,
                layout=layout, standard=standard, classes=classes, roots=roots)


def register_group(name):
    return re.split(r'[\[$]', name, maxsplit=1)[0]


def placement_trees(account):
    work = account['work']
    cells = read_cells(work / '3_place.cells')
    nets = Nets(work / '3_place.nets')
    synthesis_cells = account['synthesis_cells']
    repair = {name for name, cell in cells.items() if name not in synthesis_cells and cell.kind == 'CORE'
              and PLACEMENT_REPAIR.match(name)}
    trees = collections.defaultdict(lambda: {'cells': 0, 'sinks': [], 'driver': ''})
    for name in sorted(repair):
        inst = name
        root_net = None
        seen = set()
        while inst in repair and inst not in seen:
            seen.add(inst)
            inputs = nets.inputs[inst]
            if len(inputs) != 1 or inputs[0][1] not in nets.driver:
                break
            root_net = inputs[0][1]
            inst = nets.driver[root_net][0]
        tree = trees[root_net]
        tree['cells'] += 1
        tree['root'] = nets.driver.get(root_net, ('?', '?'))
        for net in nets.outputs[name] + ([root_net] if tree['cells'] == 1 else []):
            tree['sinks'].extend(load for load in nets.loads[net] if load[0] not in repair)

    # the registers that each tree serves, one level of logic down at most
    for tree in trees.values():
        inst, pin = tree['root']
        tree['driver'] = f'port {pin}' if inst == 'port' else f'{inst} ({cells[inst].master})' if inst in cells else inst
        tree['places'] = [(cells[inst].x, cells[inst].y) for inst, pin in tree['sinks'] + [tree['root']] if inst in cells]
        groups = collections.Counter()
        for inst, pin in tree['sinks']:
            if inst in cells and is_sequential(cells[inst].master):
                groups[register_group(inst)] += 1
            else:
                for net in nets.outputs[inst]:
                    groups.update(register_group(load) for load, load_pin in nets.loads[net]
                                  if load in cells and is_sequential(cells[load].master))
        tree['serves'] = groups.most_common(1)[0][0] if groups else ''
    return len(repair), trees


def hold_analysis(account):
    layout = account['layout']
    timing = {corner: read_hold(account['work'] / f'6_final.hold_{corner}') for corner in HOLD_CORNERS}
    classes = account['classes']
    memo = {}
    cells = {}
    for name in layout.hold:
        if name not in classes:
            continue
        start = layout.chain_start(name)
        if start[0] is None:
            kinds = frozenset({'unknown'})
        elif start[0] == 'port':
            kinds = frozenset({'port'})
        elif classes.get(start[0]) == 'port buffers, inputs':
            kinds = frozenset({'port'})
        else:
            start_net = [net for net in layout.nets.outputs[start[0]] if layout.nets.driver[net] == start][0]
            kinds = layout.start_kinds(start_net, memo)
        # The slack without the chain is the end's slack less the delay from the chain's driver to the
        # end, which also counts the wire that would stay, so it errs on the short side.
        ends = layout.chain_ends(name)
        without = {}
        for corner, figures in timing.items():
            start_arrival = figures.get(start, (None, None))[0]
            margins = []
            for end in ends:
                arrival, slack = figures.get(end, (None, None))
                if None not in (arrival, slack, start_arrival):
                    margins.append(slack - (arrival - start_arrival))
            if margins:
                without[corner] = min(margins)
        gates = {layout.clock_gate(end[0]) for end in ends if end[1] == 'SI'}
        crossing = bool(gates) and start[0] in layout.cells and gates != {layout.clock_gate(start[0])}
        cells[name] = dict(kinds=kinds, ends={layout.end_kind(end) for end in ends}, without=without,
                           stage=stage_of(name, account['stages'])[1], crossing=crossing)
    return cells, timing


def macros_ahead(account, figures):
    layout = account['layout']
    registers = []
    macros = []
    for inst, cell in layout.cells.items():
        arrival = figures.get((inst, 'clk' if cell.kind == 'BLOCK' else 'CLK'), (None,))[0]
        if arrival is None:
            continue
        if cell.kind == 'BLOCK':
            macros.append(arrival)
        elif is_sequential(cell.master):
            net = [net for pin, net in layout.nets.inputs[inst] if pin == 'CLK'][0]
            driver = layout.nets.driver.get(net, (None,))[0]
            if account['roots'].get(driver) == 'clk':
                registers.append(arrival)
    mean = statistics.fmean(registers)
    return mean, [mean - arrival for arrival in macros]


def write_account(arguments):
    account = classify(arguments)
    power, total_power = read_power(account['work'])
    standard = account['standard']
    classes = account['classes']
    figures = account['figures']
    layout = account['layout']
    lines = []

    def say(text=''):
        lines.append(text)

    signoff = {}
    if arguments.signoff_power:
        signoff, signoff_sum, signoff_extra = read_signoff_power(arguments.signoff_power, arguments.limits, layout)
        signoff_total = signoff_sum + signoff_extra

    # totals must agree
    synthesis_count = len(account['synthesis_cells'])
    kept = sum(1 for kind in classes.values() if kind.startswith('synthesis'))
    added = len(classes) - kept
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, kind in classes.items():
        rows[kind][0] += 1
        rows[kind][1] += standard[name].area
        rows[kind][2] += power.get(name, 0.0)
        rows[kind][3] += signoff.get(name, 0.0)
    order = sorted(rows, key=lambda kind: (kind.startswith('synthesis'), -rows[kind][0]))
    classified = sum(values[0] for values in rows.values())
    problems = []
    if classified != figures['final cells']:
        problems.append(f'the classes hold {classified} cells, the final stage counted {figures["final cells"]}')
    if len(standard) != figures['final cells']:
        problems.append(f'the final database holds {len(standard)} standard cells, its log {figures["final cells"]}')
    if synthesis_count + len(blocks_of(layout)) != figures['synthesis cells']:
        problems.append(f'the synthesis netlist holds {synthesis_count} standard cells and '
                        f'{len(blocks_of(layout))} macros, its log {figures["synthesis cells"]} cells')
    if signoff:
        missing = sum(1 for name in standard if name not in signoff)
        if missing:
            problems.append(f'{missing} cells of the final layout have no sign-off power')
    say(f'cells of the final layout by class (power at TT on the workload, {total_power * 1e3:.1f} mW in all)')
    heading = f'{"class":48s} {"cells":>8s} {"area um2":>10s} {"power mW":>9s} {"share":>7s}'
    if signoff:
        heading += f' {"sign-off mW":>12s} {"share":>7s}'
    say(heading)

    def row(label, count, area, watts, signoff_watts):
        line = f'{label:48s} {count:8d} {area:10.1f} {watts * 1e3:9.2f} {100 * watts / total_power:6.1f}%'
        if signoff:
            line += f' {signoff_watts * 1e3:12.2f} {100 * signoff_watts / signoff_total:6.1f}%'
        return line

    for kind in order:
        say(row(kind, *rows[kind]))
    added_rows = [rows[kind] for kind in rows if not kind.startswith('synthesis')]
    say(row('added after synthesis', added, *[sum(values) for values in list(zip(*added_rows))[1:]]))
    say(f'{"kept from synthesis":48s} {kept:8d}')
    say(row('standard cells of the final layout', len(standard), *[sum(values) for values in list(zip(*rows.values()))[1:]]))
    if signoff:
        say(f'sign-off power: {signoff_sum * 1e3:.1f} mW by instance and {signoff_extra * 1e3:.1f} mW added to the macros '
            f'by the limits, {signoff_total * 1e3:.1f} mW in all')
    removed = [master for name, master in account['synthesis_cells'].items() if name not in classes]
    removed_buffers = sum(1 for master in removed if BUFFER.match(master) or INVERTER.match(master))
    say(f'synthesis: {synthesis_count} standard cells, {len(removed)} taken out or rebuilt later '
        f'({removed_buffers} buffers and inverters), {kept} kept; added {added}; '
        f'final {len(standard)} (log {figures["final cells"]})')

    # cells outside the count
    say()
    outside = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, cell in layout.cells.items():
        if cell.kind in PHYSICAL or cell.kind == 'BLOCK':
            key = {'CORE_WELLTAP': 'taps', 'CORE_SPACER': 'fill and decap', 'BLOCK': 'macros'}[cell.kind]
            outside[key][0] += 1
            outside[key][1] += cell.area
            outside[key][2] += power.get(name, 0.0)
    for key, (count, area, watts) in outside.items():
        say(f'{key + " (not in the count)":48s} {count:8d} {area:10.1f} {watts * 1e3:9.2f} {100 * watts / total_power:6.1f}%')

    # logs beside the database
    say()
    say('beside the logs')
    count = sum(1 for kind in classes.values() if kind.startswith('port buffers'))
    say(f'  port buffers {count}, of them named *_port_buf {sum(1 for name, kind in classes.items() if kind.startswith("port buffers") and name.endswith("_port_buf"))}; the clock stage buffered {figures["port buffers"]} ports')
    apart = sum(1 for name, kind in classes.items() if kind.startswith('port buffers')
                and not any(layout.nets.ports[net] for net in layout.nets.outputs[name]
                            + [net for pin, net in layout.nets.inputs[name]]))
    say(f'  port buffers with a hold cell between them and their port {apart}')
    count = sum(1 for kind in classes.values() if kind.startswith('hold repair'))
    say(f'  hold cells {count}; the repairs inserted {figures["hold buffers"]}')
    count = sum(1 for kind in classes.values() if kind.startswith('clock tree'))
    say(f'  clock tree cells {count}; the tree builder created {figures["clock buffers"]}')
    placed = sum(1 for name in account['stages'][0][2] if DESIGN_REPAIR.match(name))
    say(f'  repair_design cells in the placed database {placed}; its log inserted {figures["placement repair"]}')
    routed = sum(1 for kind in classes.values() if kind == 'design repair, routing stage')
    say(f'  design repair cells of the routing stage {routed}; its log inserted {figures["routing repair"]}')
    say(f'  timing ECO stage {"kept the routed database" if figures["eco kept"] else "changed the routed database"}')

    # placement repair by the net it buffers
    repair_count, trees = placement_trees(account)
    say()
    say(f'placement repair: {repair_count} cells after placement, on {len(trees)} nets')
    buckets = collections.Counter()
    for net, tree in trees.items():
        sinks = len(tree['sinks'])
        xs = [x for x, y in tree['places']] or [0.0]
        ys = [y for x, y in tree['places']] or [0.0]
        span = max(xs) - min(xs) + max(ys) - min(ys)
        if sinks >= 64:
            bucket = 'nets of 64 sinks or more'
        elif sinks >= 16:
            bucket = 'nets of 16 to 63 sinks'
        elif span >= 100:
            bucket = 'nets of fewer than 16 sinks spanning 100 um or more'
        else:
            bucket = 'nets of fewer than 16 sinks spanning less than 100 um'
        buckets[bucket] += tree['cells']
    for bucket, cells in buckets.most_common():
        say(f'  {bucket}: {cells} cells')
    say('  nets with most cells (net, driver, cells, sinks, registers served):')
    for net, tree in sorted(trees.items(), key=lambda item: -item[1]['cells'])[:8]:
        say(f'    {net}  {tree["driver"]}  {tree["cells"]}  {len(tree["sinks"])}  {tree["serves"]}')

    # hold cells
    hold, timing = hold_analysis(account)
    say()
    say(f'hold cells, timed at SS and FF on the extracted layout: {len(hold)}')
    pairs = collections.Counter()
    for name, entry in hold.items():
        kinds = entry['kinds']
        start = ('registers' if kinds <= {'register', 'macro'} else
                 'input ports' if kinds == {'port'} else
                 'input ports and registers' if 'port' in kinds else ' and '.join(sorted(kinds)))
        pairs[(' and '.join(sorted(entry['ends'])), start)] += 1
    say('  by what they feed and where the path starts:')
    for (end, start), count in pairs.most_common():
        say(f'    {end}, from {start}: {count}')
    register_paths = sum(count for (end, start), count in pairs.items() if start == 'registers')
    say(f'  on register-to-register paths: {register_paths}')
    scan = [entry for entry in hold.values() if 'scan input' in entry['ends']]
    crossing = sum(1 for entry in scan if entry['crossing'])
    say(f'  at scan inputs: {len(scan)}, of them {crossing} between flops under different clock gates')
    held = {end[0] for name, entry in hold.items() if 'scan input' in entry['ends']
            for end in layout.chain_ends(name) if end[1] == 'SI'}
    links = 0
    crossing_links = 0
    leaf_links = 0
    held_leaf_links = 0
    previous = None
    for line in open(account['flow'] / 'scan_chains.txt'):
        chain, position, clock, name = line.split(None, 3)
        name = plain(name)
        if clock == 'lockup' or name not in layout.cells:
            previous = None
            continue
        if previous and previous[0] == chain:
            links += 1
            crossing_links += layout.clock_gate(previous[1]) != layout.clock_gate(name)
            if layout.clock_leaf(previous[1]) == layout.clock_leaf(name):
                leaf_links += 1
                held_leaf_links += name in held
        previous = (chain, name)
    say(f'  scan chain links between flops under different clock gates: {crossing_links} of {links}')
    say(f'  scan chain links between flops of one leaf buffer: {leaf_links}, with a hold cell {held_leaf_links}')
    by_stage = collections.Counter(entry['stage'] for entry in hold.values())
    say('  by the stage that put them in: ' + ', '.join(f'{stage} {count}' for stage, count in by_stage.most_common()))
    say('  hold slack that their ends would have without the delay chain, at the worse of SS and FF:')
    say(f'    {"":14s} {"cells":>6s} {"timed":>6s} {">= 5 ps":>8s} {"0 to 5":>7s} {"-5 to 0":>8s} {"< -5 ps":>8s}')
    for group in ('macro inputs', 'elsewhere'):
        names = [name for name in hold if classes[name] == f'hold repair, {group}']
        worst = [min(hold[name]['without'].values()) for name in names
                 if len(hold[name]['without']) == len(HOLD_CORNERS)]
        buckets = [sum(1 for value in worst if value >= 5), sum(1 for value in worst if 0 <= value < 5),
                   sum(1 for value in worst if -5 <= value < 0), sum(1 for value in worst if value < -5)]
        say(f'    {group:14s} {len(names):6d} {len(worst):6d} ' + ' '.join(f'{count:8d}' for count in buckets))
    short = [name for name in hold if len(hold[name]['without']) == len(HOLD_CORNERS)
             and min(hold[name]['without'].values()) < 0]
    at_ss = sum(1 for name in short if hold[name]['without']['SS'] < hold[name]['without']['FF'])
    say(f'    of the {len(short)} short without the chain, {at_ss} are shorter at SS and {len(short) - at_ss} at FF')

    # macro inputs and how far ahead the macros are clocked
    ahead = {corner: macros_ahead(account, timing[corner]) for corner in HOLD_CORNERS}
    behind = 0
    macro_inputs = 0
    for inst, cell in layout.cells.items():
        if cell.kind != 'BLOCK':
            continue
        for pin, net in layout.nets.inputs[inst]:
            macro_inputs += 1
            if layout.nets.driver.get(net, (None,))[0] in layout.hold:
                behind += 1
    say()
    say(f'macro inputs behind a hold cell: {behind} of {macro_inputs} (clock pins included)')
    for corner, (mean, values) in ahead.items():
        say(f'macros clocked at {corner} {min(values):.1f} to {max(values):.1f} ps ahead of the clk register mean '
            f'({mean:.1f} ps), {statistics.fmean(values):.1f} on average')
    logged = figures['macros ahead at SS']
    say(f'macros clocked at SS {logged[0]:.1f} to {logged[1]:.1f} ps ahead by the clock stage log')
    scale = statistics.fmean(ahead['FF'][1]) / statistics.fmean(ahead['SS'][1])
    macro_names = [name for name in hold if classes[name] == 'hold repair, macro inputs'
                   and len(hold[name]['without']) == len(HOLD_CORNERS)]
    say(f'macro hold cells no longer needed with the macros clocked further ahead (at FF {scale:.2f} times as far as at SS):')
    steps = [5.0, 10.0, 15.0, 20.0, 30.0]
    planned = 60.0 - (logged[0] + logged[1]) / 2
    for step in sorted(steps + [planned]):
        spared = sum(1 for name in macro_names
                     if hold[name]['without']['SS'] >= -step and hold[name]['without']['FF'] >= -step * scale)
        note = ' (60 ps by the clock stage measure)' if step == planned else ''
        say(f'  {step:5.1f} ps at SS, {step * scale:5.1f} ps at FF: {spared} of {len(macro_names)}{note}')

    say()
    if problems:
        for problem in problems:
            say(f'FAIL cell account: {problem}')
    else:
        say(f'PASS cell account: {kept} kept and {added} added make the {len(standard)} cells of the final layout')
    text = '\n'.join(lines) + '\n'
    print(text, end='')
    (account['work'] / 'account.txt').write_text(text)
    with open(account['work'] / 'cells.tsv', 'w') as table:
        for name, kind in sorted(classes.items()):
            cell = standard[name]
            table.write(f'{name}\t{cell.master}\t{kind}\t{cell.area:.5f}\t{power.get(name, 0.0):.4e}\n')
    if problems:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    saif = commands.add_parser('saif')
    saif.add_argument('netlist')
    saif.add_argument('saif')
    saif.add_argument('output')
    pins = commands.add_parser('pins')
    pins.add_argument('work')
    pins.add_argument('output')
    table = commands.add_parser('table')
    table.add_argument('flow')
    table.add_argument('synth')
    table.add_argument('sdc')
    table.add_argument('work')
    table.add_argument('--signoff-power', default='')
    table.add_argument('--limits', default='signoff/saumur_xbar.limits.toml')
    arguments = parser.parse_args()
    if arguments.command == 'saif':
        write_pin_saif(arguments)
    elif arguments.command == 'pins':
        write_pin_list(arguments)
    else:
        write_account(arguments)


if __name__ == '__main__':
    main()
