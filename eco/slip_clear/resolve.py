#!/usr/bin/env python3
"""Finds the nets and pins of the PHASE_SLIP clear and the ID revision in release 1.2's routed
DEF, by register and port names and by the functions of the nets, picks the spare clusters,
and writes the edits for the layout stage."""

import argparse
import json
import re
import sys

import numpy as np

VECTORS = 1 << 16
BUFFER_DISTANCE = 300.0


# layout

def read_def(path):
    text = open(path).read()
    units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
    comp_text = text[text.index('\nCOMPONENTS '):text.index('\nEND COMPONENTS')]
    components = {}
    for m in re.finditer(r'^\s*- (\S+) (\S+)(.*?);', comp_text, re.M | re.S):
        name, master, rest = m.groups()
        place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', rest)
        position = (int(place.group(1)) / units, int(place.group(2)) / units) if place else None
        components[name] = (master, position)
    net_text = text[text.index('\nNETS '):text.index('\nEND NETS')]
    nets = {}
    for m in re.finditer(r'^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)', net_text, re.M):
        name, pins = m.groups()
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', pins)
    return components, nets


def def_name(name):
    """A netlist name as the layout writes it: an escaped name's brackets take a backslash."""
    if name.startswith('\\'):
        return name[1:].replace('[', '\\[').replace(']', '\\]')
    return name


def verilog_name(name):
    if re.match(r'^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$', name):
        return name
    return '\\' + name.replace('\\[', '[').replace('\\]', ']') + ' '


def read_verilog(path):
    text = open(path).read()
    components = {}
    nets = {}
    for kind, width, names in re.findall(r'^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);', text, re.M):
        for port in names.split(','):
            port = port.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(':'))
                bits = [f'{port}[{bit}]' for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits = [port]
            for bit in bits:
                nets.setdefault(bit, []).append(('PIN', bit))
    for m in re.finditer(r'^\s*(sky130_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);', text, re.M | re.S):
        master, name, body = m.groups()
        inst = def_name(name.strip() if not name.startswith('\\') else name[:-1])
        components[inst] = (master, None)
        for pin, net in re.findall(r'\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)', body):
            net = def_name(net[:-1]) if net.startswith('\\') else net
            nets.setdefault(net, []).append((inst, pin))
    return text, components, nets


def patch_verilog(text, edits, components):
    """The edits applied to the netlist text: pins moved between nets, new wires declared, and
    the spares' old output wires, left without pins, removed."""
    def instance_span(name):
        head = re.search(r'^\s*\w+\s+%s\s*\(' % re.escape(verilog_name(name).rstrip()), text, re.M)
        if not head:
            sys.exit(f'no instance {name} in the netlist')
        return head.start(), text.index(');', head.end()) + 2

    dropped = set()
    for edit in edits:
        if edit[0] in ('connect', 'move'):
            name, pin, net = edit[1], edit[2], edit[-1]
            start, end = instance_span(name)
            block = text[start:end]
            old = re.search(r'\.%s\(\s*(\\\S+ |[^()\s]+)\s*\)' % pin, block)
            if not old:
                sys.exit(f'{name} has no pin {pin} in the netlist')
            old_net = old.group(1)
            dropped.add(def_name(old_net[:-1]) if old_net.startswith('\\') else old_net)
            block = block[:old.start()] + f'.{pin}({verilog_name(net)})' + block[old.end():]
            text = text[:start] + block + text[end:]
    declarations = ''.join(f'  wire {verilog_name(edit[1])};\n' for edit in edits if edit[0] == 'create')
    module_end = text.index(');', text.index('module ')) + 3
    text = text[:module_end] + declarations + text[module_end:]
    for net in sorted(dropped):
        form = verilog_name(net)
        if len(re.findall(re.escape(form.rstrip()) + r'(?![\w\[])', text)) == 1:
            text = re.sub(r'^\s*wire %s;\n' % re.escape(form), '', text, flags=re.M)
    return text


# cell functions

def read_liberty(path):
    text = open(path).read()
    functions = {}
    directions = {}
    for block in re.split(r'\n\s*cell\s*\(', text)[1:]:
        cell = re.match(r'\s*"?([\w]+)"?', block).group(1)
        for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', block):
            body = block[pin.end():pin.end() + 4000]
            direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)
            directions.setdefault(cell, {})[pin.group(1)] = direction.group(1) if direction else None
            function = re.match(r'[^{}]*?function\s*:\s*"([^"]*)"', body)
            if function and direction and direction.group(1) == 'output':
                functions.setdefault(cell, {})[pin.group(1)] = function.group(1)
    return functions, directions


def to_python(expression):
    tokens = re.findall(r'\w+|[!&|^()\']', expression)
    out = []
    previous = None
    for token in tokens:
        operand_end = previous is not None and (re.match(r'\w', previous) or previous in (')', "'"))
        operand_start = re.match(r'\w', token) or token in ('(', '!')
        if operand_end and operand_start:
            out.append('&')
        if token == "'":
            out[-1] = '(~%s)' % out[-1]
        else:
            out.append({'!': '~'}.get(token, token))
        previous = token
    return ' '.join(out)


class Logic:
    """Random-vector values of nets, with registers, macros and ports as free inputs. The
    address word apb_paddr[11:2] is drawn as zero in a quarter of the vectors, so that
    decodes of register 0x000 are seen often enough to be told apart."""

    def __init__(self, components, nets, functions):
        self.components = components
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                master = components[inst][0] if inst in components else None
                if master in functions and pin in functions[master]:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        self.pins = {}
        for net, pins in nets.items():
            for inst, pin in pins:
                self.pins.setdefault(inst, {})[pin] = net
        self.rng = np.random.default_rng(12)
        self.word_zero = self.rng.random(VECTORS) < 0.25
        self.values = {}
        self.leaves = {}
        self.overrides = {}

    def free(self, net):
        if net in self.leaves:
            return self.leaves[net]
        match = re.match(r'apb_paddr\\?\[(\d+)\\?\]$', net)
        value = self.rng.integers(0, 2, VECTORS).astype(bool)
        if match and int(match.group(1)) >= 2:
            value &= ~self.word_zero
        self.leaves[net] = value
        return value

    def value(self, net):
        if net in self.overrides:
            return self.overrides[net]
        if net in self.values:
            return self.values[net]
        driver = self.driver.get(net)
        sequential = driver is None or not re.match(
            r'sky130_fd_sc_hd__(?!s?df|edf|dl|sdl|conb)', self.components[driver[0]][0])
        if sequential:
            if driver is not None and self.components[driver[0]][0] == 'sky130_fd_sc_hd__conb_1':
                value = np.full(VECTORS, driver[1] == 'HI')
            else:
                value = self.free(net)
        else:
            inst, pin = driver
            master = self.components[inst][0]
            expression = to_python(self.functions[master][pin])
            inputs = {name: self.value(self.pins[inst][name])
                      for name in set(re.findall(r'[A-Za-z_]\w*', expression))}
            value = eval(expression, {}, inputs)
        self.values[net] = value
        return value

    def value_with(self, net, overrides):
        """Value of a net with some nets forced, the cache left as it was."""
        saved = self.values
        self.values = {}
        self.overrides = overrides
        value = self.value(net)
        self.values = saved
        self.overrides = {}
        return value

    def gate(self, inst, replaced):
        """Output of a gate with some of its input nets replaced by given values."""
        master = self.components[inst][0]
        out_pin = next(iter(self.functions[master]))
        expression = to_python(self.functions[master][out_pin])
        inputs = {}
        for name in set(re.findall(r'[A-Za-z_]\w*', expression)):
            inputs[name] = replaced.get(name, self.value(self.pins[inst][name]))
        return eval(expression, {}, inputs)

    def cone(self, net, limit=3000):
        seen = []
        stack = [net]
        while stack and len(seen) < limit:
            current = stack.pop()
            if current in seen:
                continue
            seen.append(current)
            driver = self.driver.get(current)
            if driver is None:
                continue
            master = self.components[driver[0]][0]
            if not re.match(r'sky130_fd_sc_hd__(?!s?df|edf|dl|sdl|conb)', master):
                continue
            for pin, input_net in self.pins[driver[0]].items():
                if input_net != current and pin in directions_of(master):
                    stack.append(input_net)
        return seen


DIRECTIONS = {}


def directions_of(master):
    return {pin for pin, direction in DIRECTIONS.get(master, {}).items() if direction == 'input'}


def register(nets, components, logic, name):
    """The flop that drives the net named after a register, and its D pin's net."""
    drivers = [(inst, pin) for inst, pin in nets.get(name, []) if pin == 'Q']
    if len(drivers) != 1:
        sys.exit(f'register {name}: {len(drivers)} drivers')
    flop = drivers[0][0]
    return flop, logic.pins[flop]['D']


def port_net(nets, port):
    found = [net for net, pins in nets.items() if ('PIN', port) in pins]
    if len(found) != 1:
        sys.exit(f'port {port}: {len(found)} nets')
    return found[0]


def distance(a, b):
    if a is None or b is None:
        return 0.0
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--verilog', help='a netlist without a layout, patched with the clusters of --same-as')
    parser.add_argument('--same-as', help='the plan of the layout, whose clusters the netlist patch uses')
    parser.add_argument('--patched', help='the patched netlist')
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--plan', required=True)
    args = parser.parse_args()

    if args.verilog:
        verilog_text, components, nets = read_verilog(args.verilog)
        fixed = json.load(open(args.same_as))['clusters']
    else:
        components, nets = read_def(args.def_file)
        fixed = None
    functions, directions = read_liberty(args.liberty)
    DIRECTIONS.update(directions)
    logic = Logic(components, nets, functions)

    def position_of_net(net):
        driver = logic.driver.get(net)
        if driver is None:
            sys.exit(f'net {net} has no gate driver')
        return components[driver[0]][1] or (0.0, 0.0)

    # reference signals from ports and registers
    address = [logic.value(port_net(nets, f'apb_paddr[{bit}]')) for bit in range(2, 12)]
    word_zero = ~np.logical_or.reduce(address)
    psel = logic.value(port_net(nets, 'apb_psel'))
    penable = logic.value(port_net(nets, 'apb_penable'))
    pwrite = logic.value(port_net(nets, 'apb_pwrite'))
    read_setup = psel & ~penable & ~pwrite
    id_read = word_zero & read_setup
    if not id_read.any() or id_read.all():
        sys.exit('the random vectors do not reach the ID read')

    slip_flop, slip_next = register(nets, components, logic, 'u_clock_reset.phase_slip')
    clear_net = 'u_apb_regs.cfg_clear'
    recent_net = 'u_clock_reset.mem_recent'
    for net in (clear_net, recent_net):
        if net not in nets:
            sys.exit(f'no net {net}')
    slip_clear = logic.value(clear_net) & logic.value(recent_net)
    slip_q = logic.value('u_clock_reset.phase_slip')

    bit_flops = [register(nets, components, logic, f'u_apb_regs.read_data\\[{bit}\\]') for bit in (0, 1)]

    # the word decode and its complement, nearest the read data flops
    candidates = set()
    for _, next_net in bit_flops:
        candidates.update(logic.cone(next_net))
    decode = sorted(net for net in candidates if net in logic.driver and np.array_equal(logic.value(net), word_zero))
    decode_n = sorted(net for net in candidates if net in logic.driver and np.array_equal(logic.value(net), ~word_zero))
    if not decode or not decode_n:
        sys.exit(f'no decode of word 0 in the read path ({len(decode)} true, {len(decode_n)} inverted)')

    # each change replaces one input net of the gate that drives a D pin; the pin is the one
    # whose replacement gives the new next state
    def find_input(next_net, replacement, expected, what):
        gate = logic.driver[next_net][0]
        master = components[gate][0]
        found = []
        for pin in sorted(directions_of(master)):
            net = logic.pins[gate].get(pin)
            if net is None:
                continue
            output = logic.gate(gate, {pin: replacement(logic.value(net))})
            if np.array_equal(output, expected):
                found.append((pin, net))
        if len(found) != 1:
            sys.exit(f'{what}: {len(found)} inputs of {gate} ({master}) give the new next state')
        return gate, found[0][0], found[0][1]

    slip_expected = logic.value_with(slip_next, {'u_clock_reset.phase_slip': slip_q & ~slip_clear})
    slip_gate, slip_pin, slip_hold = find_input(slip_next, lambda value: value & ~slip_clear, slip_expected,
                                                'PHASE_SLIP hold')
    if not np.array_equal(logic.value(slip_hold), slip_q):
        sys.exit(f'{slip_hold} at {slip_gate}/{slip_pin} is not phase_slip')

    old_bit0 = logic.value(bit_flops[0][1])
    old_bit1 = logic.value(bit_flops[1][1])
    bit0_gate, bit0_pin, bit0_net = find_input(bit_flops[0][1], lambda value: value | word_zero,
                                               old_bit0 & ~id_read, 'read data bit 0')
    bit1_gate, bit1_pin, bit1_net = find_input(bit_flops[1][1], lambda value: value | word_zero,
                                               old_bit1 | id_read, 'read data bit 1')
    if not (old_bit0[id_read].all() and not old_bit1[id_read].any()):
        sys.exit('the ID read does not give bits 1:0 = 01 in release 1.2')

    # clusters
    clusters = {}
    for name, (master, position) in components.items():
        match = re.match(r'spare_grid\.cluster\\\[(\d+)\\\]\.(\w+)$', name)
        if match:
            clusters.setdefault(int(match.group(1)), {})[match.group(2)] = (name, master, position)

    def tie_net(index, pin):
        tie = clusters[index]['tie'][0]
        return logic.pins[tie][pin]

    def unused(index, roles):
        for role in roles:
            inst = clusters[index][role][0]
            low = tie_net(index, 'LO')
            for pin in directions_of(clusters[index][role][1]):
                if logic.pins[inst].get(pin) not in (low, tie_net(index, 'HI')):
                    return False
            outputs = [net for pin, net in logic.pins[inst].items() if pin not in directions_of(clusters[index][role][1])]
            if any(logic.loads.get(net) for net in outputs):
                return False
        return True

    def nearest(points, roles, taken, group):
        if fixed is not None:
            return fixed[group], 0.0
        best = None
        for index in sorted(clusters):
            if not unused(index, roles) or any(role in taken.get(index, ()) for role in roles):
                continue
            centre = clusters[index][roles[0]][2]
            cost = sum(distance(centre, point) for point in points)
            if best is None or cost < best[0]:
                best = (cost, index)
        if best is None:
            sys.exit(f'no free cluster with {roles}')
        return best[1], best[0]

    taken = {}
    cells = []
    edits = []
    notes = []

    slip_points = [position_of_net(slip_hold), components[slip_gate][1], components[register(
        nets, components, logic, recent_net)[0]][1]]
    slip_cluster, slip_cost = nearest(slip_points, ['nand2', 'mux2'], taken, 'slip')
    taken.setdefault(slip_cluster, set()).update({'nand2', 'mux2'})
    notes.append(f'cluster {slip_cluster} for the PHASE_SLIP clear: ' + ('as in the layout' if fixed else
                 f'the least wire, {slip_cost:.0f} um of pin-to-cluster distance to the phase_slip feedback driver, '
                 f'its gate {slip_gate} and mem_recent'))

    id_decode = min(decode, key=lambda net: (distance(position_of_net(net), components[bit1_gate][1]), net))
    id_decode_n = min(decode_n, key=lambda net: (distance(position_of_net(net), components[bit0_gate][1]), net))
    id_points = [position_of_net(bit0_net), components[bit0_gate][1], position_of_net(id_decode_n),
                 position_of_net(bit1_net), components[bit1_gate][1], position_of_net(id_decode)]
    id_cluster, id_cost = nearest(id_points, ['inv', 'nand2', 'mux2'], taken, 'id')
    taken.setdefault(id_cluster, set()).update({'inv', 'nand2', 'mux2'})
    notes.append(f'cluster {id_cluster} for the ID revision: ' + ('as in the layout' if fixed else
                 f'the least wire, {id_cost:.0f} um to the read data gates and the word 0 decodes {id_decode} and '
                 f'{id_decode_n}'))

    clear_flop = register(nets, components, logic, clear_net)[0]
    clear_source = clear_net
    clear_span = distance(components[clear_flop][1], clusters[slip_cluster]['nand2'][2])
    if (fixed is None and clear_span > BUFFER_DISTANCE) or (fixed is not None and 'buffer' in fixed):
        buffer_cluster, _ = nearest([components[clear_flop][1]], ['buffer'], taken, 'buffer')
        taken.setdefault(buffer_cluster, set()).add('buffer')
        buffer = clusters[buffer_cluster]['buffer'][0]
        clear_source = 'eco_slip_clear_request'
        cells.append(dict(cluster=buffer_cluster, role='buffer', cell=buffer, function='cfg_clear repeater',
                          inputs={'A': clear_net}, output={'X': clear_source}))
        notes.append(f'cluster {buffer_cluster} buffers cfg_clear: ' + ('as in the layout' if fixed else
                     f'its register {clear_flop} is {clear_span:.0f} um from cluster {slip_cluster}, over the '
                     f'{BUFFER_DISTANCE:.0f} um that one sdfrtp_1 output drives within the slew margin'))

    # PHASE_SLIP: the hold input takes phase_slip and not (cfg_clear and mem_recent). The mux2's
    # buffered output drives the wire back to the gate, which a21oi_2 left at 1.35 ns of slew at ss.
    cluster = clusters[slip_cluster]
    cells.append(dict(cluster=slip_cluster, role='nand2', cell=cluster['nand2'][0],
                      function='not (cfg_clear and mem_recent)',
                      inputs={'A': clear_source, 'B': recent_net}, output={'Y': 'eco_slip_clear_keep'}))
    cells.append(dict(cluster=slip_cluster, role='mux2', cell=cluster['mux2'][0],
                      function='phase_slip and not (cfg_clear and mem_recent)',
                      inputs={'A0': tie_net(slip_cluster, 'LO'), 'A1': slip_hold, 'S': 'eco_slip_clear_keep'},
                      output={'X': 'eco_slip_clear_hold'}))
    rewired = [(slip_gate, slip_pin, slip_hold, 'eco_slip_clear_hold')]

    # ID bit 0: its load input (low for a read of 1) is raised at word 0
    cluster = clusters[id_cluster]
    cells.append(dict(cluster=id_cluster, role='inv', cell=cluster['inv'][0], function='read data bit 0 loads 1',
                      inputs={'A': bit0_net}, output={'Y': 'eco_id_bit0_load'}))
    cells.append(dict(cluster=id_cluster, role='nand2', cell=cluster['nand2'][0],
                      function='bit 0 load input, or word 0', inputs={'A': 'eco_id_bit0_load', 'B': id_decode_n},
                      output={'Y': 'eco_id_bit0'}))
    rewired.append((bit0_gate, bit0_pin, bit0_net, 'eco_id_bit0'))

    # ID bit 1: its read value is raised at word 0
    cells.append(dict(cluster=id_cluster, role='mux2', cell=cluster['mux2'][0], function='bit 1 read value, or word 0',
                      inputs={'A0': bit1_net, 'A1': tie_net(id_cluster, 'HI'), 'S': id_decode},
                      output={'X': 'eco_id_bit1'}))
    rewired.append((bit1_gate, bit1_pin, bit1_net, 'eco_id_bit1'))

    # the new next states, from the gates as they will be wired
    def new_values():
        values = {}
        for cell in cells:
            master = components[cell['cell']][0]
            out_pin, out_net = next(iter(cell['output'].items()))
            expression = to_python(functions[master][out_pin])
            inputs = {pin: values.get(net, logic.value(net)) for pin, net in cell['inputs'].items()}
            values[out_net] = eval(expression, {}, inputs)
        return values

    values = new_values()
    for gate, pin, old_net, new_net, expected, what in (
            (slip_gate, slip_pin, slip_hold, 'eco_slip_clear_hold',
             slip_expected, 'phase_slip'),
            (bit0_gate, bit0_pin, bit0_net, 'eco_id_bit0', old_bit0 & ~id_read, 'read_data[0]'),
            (bit1_gate, bit1_pin, bit1_net, 'eco_id_bit1', old_bit1 | id_read, 'read_data[1]')):
        if not np.array_equal(logic.gate(gate, {pin: values[new_net]}), expected):
            sys.exit(f'the new logic of {what} does not give its next state')

    # edits for the layout stage, by name
    for cell in cells:
        edits.append(('check', cell['cell'], components[cell['cell']][0]))
    new_nets = sorted({net for cell in cells for net in cell['output'].values()})
    for net in new_nets:
        edits.append(('create', net))
    for cell in cells:
        for pin, net in list(cell['inputs'].items()) + list(cell['output'].items()):
            edits.append(('connect', cell['cell'], pin, net))
    for gate, pin, old_net, new_net in rewired:
        edits.append(('move', gate, pin, old_net, new_net))
    with open(args.edits, 'w') as out:
        for edit in edits:
            out.write(' '.join(edit) + '\n')

    groups = {'slip': slip_cluster, 'id': id_cluster}
    groups.update({'buffer': cell['cluster'] for cell in cells if cell['role'] == 'buffer'})
    if args.verilog:
        with open(args.patched, 'w') as out:
            out.write(patch_verilog(verilog_text, edits, components))
    plan = dict(cells=cells, clusters=groups, rewired=[dict(gate=g, pin=p, old=o, new=n) for g, p, o, n in rewired],
                notes=notes, decode=dict(word_zero=decode, word_zero_n=decode_n),
                registers=dict(phase_slip=slip_flop, read_data=[f for f, _ in bit_flops], cfg_clear=clear_flop))
    json.dump(plan, open(args.plan, 'w'), indent=2)
    for note in notes:
        print(note)
    for cell in cells:
        print(f"{cell['cell']}: {cell['function']}; " + ', '.join(f'{p} {n}' for p, n in cell['inputs'].items()) +
              ' -> ' + ', '.join(f'{p} {n}' for p, n in cell['output'].items()))
    for gate, pin, old_net, new_net in rewired:
        print(f'{gate}/{pin}: {old_net} -> {new_net}')


if __name__ == '__main__':
    main()
