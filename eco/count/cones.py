# ==========================================================================
# cones.py
# Changed registers and their fan-in cones, for the layout ECO
# ==========================================================================
"""Usage: cones.py OLD.v NEW.v PLATFORM_DIR OUT_DIR

Compares two synthesized netlists of drawknife and writes, for the layout
ECO, the cells of the new netlist that feed its new and changed registers
(OUT_DIR/cones.tcl) and a record of the comparison (OUT_DIR/cones.rpt).
"""

import collections
import glob
import gzip
import os
import random
import re
import sys

CELL_LEFS = ['asap7sc7p5t_28_L_1x_220121a.lef', 'asap7sc7p5t_28_R_1x_220121a.lef',
             'asap7sc7p5t_28_SL_1x_220121a.lef', 'fakeram7_64x256.lef', 'fakeram7_64x28.lef']
SEQUENTIAL = ('DFF', 'SDF', 'DLL', 'DHL', 'ICG', 'fakeram')
REPEATERS = ('BUF',)
PREFIX = 'count_eco_'

# Random words: three draws, one even, one sparse and one dense, so that
# wide AND and OR terms (address decoders) are reached too.
WORD_BITS = 4096
DRAWS = ('even', 'sparse', 'dense')


# --------------------------------------------------------------------------
# Cell views
# --------------------------------------------------------------------------

def pin_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def cell_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        for line in opener(path, 'rt'):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                functions.setdefault(cell, {})
                continue
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and cell and pin:
                expression = match.group(1).replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
                functions[cell][pin] = compile(expression.strip(), f'{cell}/{pin}', 'eval')
    return functions


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(\s*$')
CONNECTION = re.compile(r'\.(\w+)\((.*)\)\s*,?\s*$')
PORT = re.compile(r'^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;')


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith('\\') else name


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}
        self.ports = {}
        self.directions = directions
        current = None
        for line in open(path):
            if current is None:
                match = PORT.match(line)
                if match:
                    kind, _, high, low, name = match.groups()
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(int(low), int(high) + 1):
                            self.ports[f'{name}[{bit}]'] = kind
                    continue
                match = INSTANCE.match(line)
                if match:
                    current = (match.group(1), plain(match.group(2)), {})
                continue
            if line.strip().startswith(');'):
                self.cells[current[1]] = (current[0], current[2])
                current = None
                continue
            match = CONNECTION.search(line)
            if match:
                pin, expression = match.groups()
                expression = expression.strip()
                if expression.startswith('{'):
                    bits = [item.strip() for item in expression[1:-1].split(',')]
                    for index, bit in enumerate(bits):
                        current[2][f'{pin}[{len(bits) - 1 - index}]'] = plain(bit)
                else:
                    current[2][pin] = plain(expression)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, kind in self.ports.items():
            if kind == 'input':
                self.driver[port] = (None, port)

    def is_output(self, master, pin):
        known = self.directions[master]
        direction = known.get(pin, known.get(pin.split('[')[0]))
        if direction is None:
            raise SystemExit(f'cones.py: {master} has no pin {pin}')
        return direction == 'OUTPUT'

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}

    def is_sequential(self, name):
        return self.cells[name][0].startswith(SEQUENTIAL)

    def is_register(self, name):
        return self.cells[name][0].startswith(('DFF', 'SDF'))


# --------------------------------------------------------------------------
# Changed registers by random simulation
# --------------------------------------------------------------------------

class Simulator:
    def __init__(self, functions):
        self.functions = functions
        self.random = random.Random(1)
        self.stops = {}
        self.mask = (1 << WORD_BITS) - 1

    def stop_value(self, key, draw):
        if (key, draw) not in self.stops:
            words = [self.random.getrandbits(WORD_BITS) for _ in range(3)]
            self.stops[(key, draw)] = {'even': words[0],
                                       'sparse': words[0] & words[1] & words[2],
                                       'dense': words[0] | words[1] | words[2]}[draw]
        return self.stops[(key, draw)]

    def values(self, netlist, draw):
        """Value of a net, with registers, macros and inputs as free stops."""
        known = {}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in known:
                    stack.pop()
                    continue
                driver = netlist.driver.get(current)
                if driver is None:
                    known[current] = 0
                elif driver[0] is None:
                    known[current] = self.stop_value(('port', driver[1]), draw)
                elif netlist.is_sequential(driver[0]):
                    known[current] = self.stop_value(driver, draw)
                else:
                    inputs = netlist.inputs(driver[0])
                    waiting = [net for net in inputs.values() if net not in known]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    master = netlist.cells[driver[0]][0]
                    scope = {pin: known[net] for pin, net in inputs.items()}
                    known[current] = eval(self.functions[master][driver[1]], {}, scope) & self.mask
                stack.pop()
            return known[net]
        return value


def compare_points(netlist):
    points = {}
    for name in netlist.cells:
        if netlist.is_sequential(name):
            for pin, net in netlist.inputs(name).items():
                if pin != 'CLK':
                    points[(name, pin)] = net
    for port, kind in netlist.ports.items():
        if kind == 'output':
            points[('port', port)] = port
    return points


# --------------------------------------------------------------------------
# Cones
# --------------------------------------------------------------------------

def function_group(register):
    match = re.match(r'g_lane\[(\d)\]\.u_lane\.u_accumulator\.(count|result_count)\[', register)
    if match:
        return f'lane {match.group(1)} ' + ('running count' if match.group(2) == 'count' else 'captured count')
    if register.startswith('u_merge.entry_count'):
        return 'merge entry count'
    if register.startswith('u_merge.res_data'):
        return 'result word count field'
    if register.startswith('u_apb_regs.prdata'):
        return 'APB ID read'
    return 'other'


def main():
    old_path, new_path, platform, out_dir = sys.argv[1:5]
    directions = pin_directions([os.path.join(platform, 'lef', lef) for lef in CELL_LEFS])
    functions = cell_functions(glob.glob(os.path.join(platform, 'lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*')))
    old = Netlist(old_path, directions)
    new = Netlist(new_path, directions)

    old_registers = {name for name in old.cells if old.is_register(name)}
    new_registers = sorted(name for name in new.cells if new.is_register(name) and name not in old_registers)
    lost = sorted(name for name in old_registers if name not in new.cells)

    # Changed next state: compare every register, gate and macro input and
    # every output of both netlists on shared random stop values.
    simulator = Simulator(functions)
    old_points, new_points = compare_points(old), compare_points(new)
    shared = sorted(set(old_points) & set(new_points))
    differing = set()
    for draw in DRAWS:
        old_value, new_value = simulator.values(old, draw), simulator.values(new, draw)
        for point in shared:
            if old_value(old_points[point]) != new_value(new_points[point]):
                differing.add(point)
    unexpected = sorted(point for point in differing if point[0] == 'port' or point[1] != 'D'
                        or not new.is_register(point[0]))
    if unexpected:
        raise SystemExit(f'cones.py: changes outside register data inputs, such as {unexpected[0]}')
    changed = sorted(point[0] for point in differing)
    targets = new_registers + changed

    # Fan-in cones of the targets' data inputs; synthesis buffers are
    # dropped, since the layout buffers its own nets.
    def through_repeaters(net):
        while True:
            driver = new.driver.get(net)
            if driver is None or driver[0] is None or not new.cells[driver[0]][0].startswith(REPEATERS):
                return net
            net = new.inputs(driver[0])['A']

    cone = {}
    boundary = {}
    groups = collections.defaultdict(set)
    for target in targets:
        group = function_group(target)
        stack = [through_repeaters(new.cells[target][1]['D'])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = new.driver.get(net)
            if driver is None:
                raise SystemExit(f'cones.py: {net} has no driver')
            name, pin = driver
            if name is None:
                boundary[net] = ('port', pin)
                continue
            if new.is_sequential(name):
                if name in new_registers:
                    continue
                if name not in old.cells:
                    raise SystemExit(f'cones.py: {name} stops a cone but is not in the old netlist')
                boundary[net] = ('register', name, pin)
                continue
            cone[name] = new.cells[name]
            groups[name].add(group)
            for input_net in new.inputs(name).values():
                stack.append(through_repeaters(input_net))

    # Names of the copies; boundary nets keep their keys for the layout.
    def net_name(net):
        net = through_repeaters(net)
        if net in boundary:
            kind = boundary[net]
            return f'{kind[0]}:{kind[1]}' + (f':{kind[2]}' if kind[0] == 'register' else '')
        return PREFIX + re.sub(r'\W', '_', net.strip('_'))

    def tcl(text):
        return '{' + text + '}'

    clocks = {}
    gates = {}
    for register in new_registers:
        clock = new.cells[register][1]['CLK']
        driver = new.driver[clock]
        if driver[0] is None:
            clocks[register] = f'port {driver[1]}'
        else:
            peers = sorted(name for name, pin in new.loads[clock]
                           if pin == 'CLK' and name in old.cells and old.is_register(name))
            clocks[register] = f'gate {tcl(driver[0])}'
            gates[driver[0]] = peers

    os.makedirs(out_dir, exist_ok=True)
    with open(os.path.join(out_dir, 'cones.tcl'), 'w') as out:
        out.write('# Generated by eco/count/cones.py from the two synthesized netlists\n\n')
        out.write('set count_flops {\n')
        for register in new_registers:
            master, pins = new.cells[register]
            out.write(f'    {{{tcl(register)} {master} {tcl(net_name(pins["D"]))} '
                      f'{tcl(net_name(pins["QN"]))} {{{clocks[register]}}} {tcl(function_group(register))}}}\n')
        out.write('}\n\n# Registers of the old netlist on the same clock gate\nset count_gates {\n')
        for gate, peers in sorted(gates.items()):
            out.write(f'    {tcl(gate)} {{{" ".join(tcl(peer) for peer in peers)}}}\n')
        out.write('}\n\nset count_cells {\n')
        for name in sorted(cone):
            master, pins = cone[name]
            connections = ' '.join(f'{pin} {tcl(net_name(net))}' for pin, net in sorted(pins.items()))
            group = ', '.join(sorted(groups[name]))
            out.write(f'    {{{tcl(PREFIX + name.strip("_"))} {master} {{{connections}}} {tcl(group)}}}\n')
        out.write('}\n\nset count_reconnect {\n')
        for register in changed:
            out.write(f'    {{{tcl(register)} D {tcl(net_name(new.cells[register][1]["D"]))} '
                      f'{tcl(function_group(register))}}}\n')
        out.write('}\n')

    with open(os.path.join(out_dir, 'cones.rpt'), 'w') as out:
        out.write(f'old netlist: {len(old.cells)} cells, {len(old_registers)} registers\n')
        out.write(f'new netlist: {len(new.cells)} cells, {len(old_registers) - len(lost) + len(new_registers)} registers\n')
        out.write(f'compare points: {len(shared)} shared, {WORD_BITS} random values in each of {len(DRAWS)} draws\n')
        out.write(f'new registers: {len(new_registers)}\n')
        out.write(f'registers gone: {len(lost)}\n')
        out.write(f'changed registers: {len(changed)}\n')
        for register in changed:
            out.write(f'  changed {register}\n')
        out.write(f'cone cells copied: {len(cone)}\n')
        for master, count in collections.Counter(master for master, _ in cone.values()).most_common():
            out.write(f'  {master:28s} {count}\n')
        out.write(f'cone inputs from the old netlist: {len(boundary)}\n')
        for net in sorted(boundary, key=lambda key: boundary[key]):
            out.write('  ' + ' '.join(boundary[net]) + '\n')
    if lost:
        raise SystemExit(f'cones.py: {len(lost)} registers of the old netlist are gone, such as {lost[0]}')


if __name__ == '__main__':
    main()
