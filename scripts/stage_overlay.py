#!/usr/bin/env python3
"""Carry a register-level change of the RTL into the intermediate netlists of a synthesis run.

The equivalence check of a netlist against the RTL takes the synthesis run's intermediate
netlists as guidance, and checks every step it takes. After a metal-only ECO, the netlist and
the RTL both carry a change that those netlists lack. This script writes a copy of each of them
with the change, so that the guidance fits both ends again; the check still proves every step.

Each rule names one register bit of the RTL and gives its new next state as an expression of
'@' (the bit's next state before the change) and of other signals in braces, ports or RTL names:

    u_apb_regs.read_data[1] = (@ | {apb_psel})

In each netlist, the register that holds the bit is found by its RTL name, or by the net that
an 'assign NAME = NET;' in any of the netlists gives that name. Its next state is written out
from D and any enable or synchronous reset, the rule's expression goes onto D, and the enable
and reset are tied inactive. Write binary operators in pairs, (a & b) | c as ((a & b) | c).
The run stops on a register that is found twice or not at all, on a register kind or signal it
cannot read, and on an unreadable rule.

Usage: stage_overlay.py --rules RULES --out DIR NETLIST...  (each NETLIST is written to DIR)
"""
import argparse
import re
import sys

IDENT = r'(?:\\\S+ |[A-Za-z_$][\w$]*)'
REG_LINE = re.compile(r'^(\s*)\\\$(\w+)\s+#\((.*?)\)\s+(' + IDENT + r'|\S+)\s*\((.*)\);\s*$')
PIN = re.compile(r'\.(\w+)\(((?:[^()]|\([^()]*\))*)\)')
TARGET = re.compile(r'([\w.\[\]]+?)(?:\[(\d+)\])?')
# register kinds whose next state the script writes out
HANDLED = ('dff', 'adff', 'dffe', 'adffe', 'sdff', 'sdffe', 'sdffce')
# register kinds that it refuses, rather than pass over
REGISTERS = HANDLED + ('aldff', 'aldffe', 'dffsr', 'dffsre', 'dlatch', 'adlatch', 'dlatchsr')


def fail(msg):
    sys.exit(f'stage_overlay: {msg}')


def plain(name):
    return re.fullmatch(r'[A-Za-z_][\w$]*', name) is not None


def spelled(name):
    """A name as a netlist writes it: escaped names end in a space."""
    return name if plain(name) else '\\' + name + ' '


def tidy(value):
    value = value.strip()
    return value + ' ' if value.startswith('\\') and not value.endswith(']') else value


def bit_of(value, bit):
    return f'{tidy(value)}[{bit}]'


def mux(sel, one, zero):
    return f'((({sel}) & {one}) | (~({sel}) & {zero}))'


def read_rules(path):
    rules = []
    for number, line in enumerate(open(path), 1):
        line = line.split('#', 1)[0].strip()
        if not line:
            continue
        if '=' not in line:
            fail(f'{path}:{number}: no "=" in the rule')
        target, expr = [part.strip() for part in line.split('=', 1)]
        m = TARGET.fullmatch(target)
        if not m or '@' not in expr:
            fail(f'{path}:{number}: rule unread')
        rules.append((m.group(1), int(m.group(2)) if m.group(2) else None, expr))
    if not rules:
        fail(f'{path}: no rule')
    return rules


def assigned_nets(texts, wanted):
    """RTL name -> the net that a netlist assigns to it, for the names that the rules use."""
    names = {}
    for text in texts:
        for m in re.finditer(r'^\s*assign (' + IDENT + r')\s*=\s*(' + IDENT + r')\s*;', text, re.M):
            name, net = m.group(1).strip().lstrip('\\'), m.group(2).strip()
            if name in wanted:
                if names.get(name, net) != net:
                    fail(f'{name} is assigned {names[name]} and {net}')
                names[name] = net
    return names


def declared(text):
    found = set()
    for m in re.finditer(r'^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(' + IDENT + r')\s*;', text, re.M):
        found.add(m.group(1).strip().lstrip('\\'))
    return found


def signal(name, decl, nets, label):
    """A signal of a rule as this netlist spells it: the assigned net if it is declared, else
    the RTL name."""
    m = TARGET.fullmatch(name)
    if not m:
        fail(f'signal {name} unread')
    base, bit = m.group(1), m.group(2)
    if base in nets and nets[base] in decl:
        spelling = nets[base]
    elif base in decl:
        spelling = spelled(base)
    else:
        fail(f'{label}: signal {name} is not declared')
    return spelling if bit is None else bit_of(spelling, bit)


def constant_bit(value, bit):
    m = re.fullmatch(r"(\d+)'([hbd])([0-9a-fA-F_]+)", value.strip())
    if not m:
        fail(f'constant {value} unread')
    number = int(m.group(3).replace('_', ''), {'h': 16, 'b': 2, 'd': 10}[m.group(2)])
    return (number >> bit) & 1


def next_state(kind, params, pins, bit, width):
    """The register bit's next state before the change, from D, its enable and its reset."""
    def pick(net):
        return bit_of(net, bit) if width > 1 else tidy(net)
    d, q = pick(pins['D']), pick(pins['Q'])
    value = None
    if kind in ('dffe', 'adffe', 'sdffe', 'sdffce'):
        enable = pins['EN'] if params['EN_POLARITY'].endswith('1') else f'~{pins["EN"]}'
    if kind in ('sdff', 'sdffe', 'sdffce'):
        reset = pins['SRST'] if params['SRST_POLARITY'].endswith('1') else f'~{pins["SRST"]}'
        value = f"1'b{constant_bit(params['SRST_VALUE'], bit)}"
    if kind in ('dff', 'adff'):
        return d
    if kind in ('dffe', 'adffe'):
        return mux(enable, d, q)
    if kind == 'sdff':
        return mux(reset, value, d)
    if kind == 'sdffe':
        return mux(reset, value, mux(enable, d, q))
    return mux(enable, mux(reset, value, d), q)


def find_register(lines, names, bit):
    hits = []
    for i, line in enumerate(lines):
        if '.Q(' not in line:
            continue
        m = REG_LINE.match(line)
        if not m or m.group(2) not in REGISTERS:
            continue
        pins = {p: v for p, v in PIN.findall(m.group(5))}
        q = pins.get('Q', '').strip()
        for name in names:
            if q == name:
                hits.append((i, m, pins, 'whole'))
            elif q in (f'{name}[{bit or 0}]', f'{name} [{bit or 0}]'):
                hits.append((i, m, pins, 'bit'))
    return hits


def patch(text, rules, nets, label):
    decl = declared(text)
    lines = text.split('\n')
    wires, assigns = [], []
    for k, (reg, bit, expr) in enumerate(rules):
        names = [spelled(reg).strip()] + ([nets[reg]] if reg in nets else [])
        hits = find_register(lines, names, bit)
        what = reg if bit is None else f'{reg}[{bit}]'
        if len(hits) != 1:
            fail(f'{label}: register {what}: {len(hits)} found, 1 expected')
        i, m, pins, shape = hits[0]
        kind, params = m.group(2), dict(re.findall(r'\.(\w+)\(([^()]*)\)', m.group(3)))
        if kind not in HANDLED:
            fail(f'{label}: register {what} is of a kind the script does not handle (${kind})')
        width = int(re.sub(r"^\d+'d", '', params['WIDTH']))
        if shape == 'bit' and width != 1:
            fail(f'{label}: register {what}: a one-bit register was expected')
        index = (bit or 0) if shape == 'whole' else 0
        if shape == 'whole' and width > 1 and bit is None:
            fail(f'{label}: register {reg} is {width} bits wide: name the bit')
        body = re.sub(r'\{([^}]+)\}', lambda s: signal(s.group(1), decl, nets, label), expr)
        net = f'stage_overlay_{k}'
        if width > 1:
            wires.append(f'  wire [{width - 1}:0] {net};\n')
            for b in range(width):
                old = next_state(kind, params, pins, b, width)
                assigns.append(f'  assign {net}[{b}] = {body.replace("@", old) if b == index else old};\n')
        else:
            wires.append(f'  wire {net};\n')
            assigns.append(f'  assign {net} = {body.replace("@", next_state(kind, params, pins, 0, 1))};\n')
        pinlist = m.group(5)
        pinlist = re.sub(r'\.D\(((?:[^()]|\([^()]*\))*)\)', f'.D({net})', pinlist, count=1)
        if 'EN' in pins:
            tie = "1'h1" if params['EN_POLARITY'].endswith('1') else "1'h0"
            pinlist = re.sub(r'\.EN\(((?:[^()]|\([^()]*\))*)\)', f'.EN({tie})', pinlist, count=1)
        if 'SRST' in pins:
            tie = "1'h0" if params['SRST_POLARITY'].endswith('1') else "1'h1"
            pinlist = re.sub(r'\.SRST\(((?:[^()]|\([^()]*\))*)\)', f'.SRST({tie})', pinlist, count=1)
        lines[i] = f'{m.group(1)}\\${kind}  #({m.group(3)}) {m.group(4)} ({pinlist});'
    text = '\n'.join(lines)
    start = re.search(r'^module\s', text, re.M)
    head = text.find(');', start.end()) + 2
    end = text.rfind('endmodule')
    return text[:head] + '\n' + ''.join(wires) + text[head:end] + ''.join(assigns) + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n\n')[0])
    parser.add_argument('--rules', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('netlists', nargs='+')
    args = parser.parse_args()
    rules = read_rules(args.rules)
    texts = {}
    for path in args.netlists:
        try:
            texts[path] = open(path).read()
        except OSError as error:
            fail(f'{path}: {error.strerror}')
        if len(re.findall(r'^module\s', texts[path], re.M)) != 1:
            fail(f'{path}: one module expected')
    wanted = {reg for reg, _, _ in rules}
    for _, _, expr in rules:
        wanted |= {TARGET.fullmatch(name).group(1) for name in re.findall(r'\{([^}]+)\}', expr)}
    nets = assigned_nets(texts.values(), wanted)
    for path, text in texts.items():
        name = path.rsplit('/', 1)[-1]
        with open(f'{args.out}/{name}', 'w') as out:
            out.write(patch(text, rules, nets, name))
        print(f'stage_overlay: {name}: {len(rules)} register bits changed')


main()
