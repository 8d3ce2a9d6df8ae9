#!/usr/bin/env python3
import argparse
import json
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

TOP = "larache_rx"
CHAINS = 8
# the bench's load memory holds this many shifts
MOST_SHIFTS = 4096
COPIES = {"low": "1'b0", "high": "1'b1"}
# the bench's inputs at the capture edge, every other input low
CAPTURE_INPUTS = {"scan_mode": 1, "scan_en": 0, "rst_n": 1, "presetn": 1}
# random loaded states judged by prediction for each seed, of which the best is simulated
CANDIDATES = 1024
# pins of the kit's 1rw1r SRAM macros: each read port with its select, write enable and address
READ_PORTS = {"dout0": ("csb0", "web0", "addr0"), "dout1": ("csb1", None, "addr1")}
WRITE_PINS = ("csb0", "web0", "wmask0", "addr0", "din0")
# frames of a directed load, counted back one shift at a time from the loaded state (frame 0)
WRITE_FRAME = 2
# The read is asked for in the last two frames, so that the written word is read whether the
# macro samples its pins before or after the chain flops change at the same shift edge.
READ_FRAMES = (1, 0)
# targets tried for each directed gate and seed, and the free bits of one step enumerated in full
DIRECTED_TRIES = 256
ENUMERATED_BITS = 10
KIT_PREFIX = "sky130_fd_sc_hd__"
CLOCK_GATE = re.compile(r"^sdlclkp_\d+$")
BUFFER = re.compile(r"^(buf|bufbuf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s|lpflow_clkbufkapwr)_\d+$")
INVERTER = re.compile(r"^(inv|bufinv|clkinv|clkinvlp|lpflow_clkinvkapwr)_\d+$")
FLOP = re.compile(r"^(s|se|e)?df[a-z]+_\d+$")
SUPPLY_PINS = {"VPWR", "VGND", "VPB", "VNB"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
NET = rf"(?:{IDENTIFIER}(?:\s*\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ_]+)"
DECLARATION = re.compile(rf"^(input|output|inout|wire)\s+(\[\d+:\d+\]\s*)?({IDENTIFIER}(?:\s*,\s*{IDENTIFIER})*)$")
ASSIGN = re.compile(rf"^assign\s+({NET})\s*=\s*({NET})$")
INSTANCE = re.compile(rf"^({IDENTIFIER})\s+({IDENTIFIER})\s*\((.*)\)$", re.S)
CONNECTION = re.compile(rf"\s*\.(\w+)\s*\(\s*({NET}|\{{\s*{NET}(?:\s*,\s*{NET})*\s*\}})?\s*\)\s*(?:,|$)")
CONSTANT = re.compile(r"^\d+'[bhd]")


class CheckError(Exception):
    pass


def plain(name):
    name = re.sub(r"\s+", "", name)
    return name[1:] if name.startswith("\\") else name


def read_directions(paths):
    outputs = defaultdict(set)
    inputs = defaultdict(set)
    for path in paths:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", path.read_text(errors="replace"), flags=re.S)
        for cell, body in re.findall(r"\bmodule\s+(\S+)\s*\(.*?\);(.*?)\bendmodule\b", text, re.S):
            for direction, names in re.findall(r"\b(input|output|inout)\b\s*(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);",
                                               body):
                for name in names.split(","):
                    (outputs if direction == "output" else inputs)[cell].add(name.strip())
    return outputs, inputs


class Netlist:
    def __init__(self, path, outputs, inputs):
        self.path = path
        if not path.is_file() or path.stat().st_size == 0:
            raise CheckError(f"no netlist {path}")
        self.text = path.read_text()
        modules = re.findall(r"^\s*module\s+(\S+)", self.text, re.M)
        if modules != [TOP]:
            raise CheckError(f"{path} holds modules {' '.join(modules) or 'none'}, not the flat {TOP}")
        header = re.search(rf"^\s*module\s+{TOP}\s*\([^;]*\);", self.text, re.M)
        if header is None:
            raise CheckError(f"{path}: unparsed module header")
        self.header = header.span()
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.drivers = {}
        self.loads = defaultdict(list)

        position = header.end()
        tail = position
        line = self.text.count("\n", 0, position) + 1
        for match in re.finditer(r"[^;]*;", self.text[position:]):
            chunk = match.group(0)
            start = line + chunk.count("\n", 0, len(chunk) - len(chunk.lstrip()))
            line += chunk.count("\n")
            statement = re.sub(r"//[^\n]*", "", chunk[:-1]).strip()
            self._statement(statement, (position + match.start(), position + match.end()), start, outputs, inputs)
            tail = position + match.end()
        if self.text[tail:].strip() != "endmodule":
            raise CheckError(f"{path}: unparsed text after the last statement: {self.text[tail:].strip()[:80]}")
        if not self.cells:
            raise CheckError(f"no cell instances in {path}")

    def _statement(self, statement, span, line, outputs, inputs):
        declaration = DECLARATION.match(statement)
        if declaration:
            for name in declaration.group(3).split(","):
                if declaration.group(1) != "wire":
                    self.ports[plain(name)] = declaration.group(1)
            return
        assign = ASSIGN.match(statement)
        if assign:
            self._drive(plain(assign.group(1)), ("assign", plain(assign.group(2))), line)
            return
        instance = INSTANCE.match(statement)
        if not instance or instance.group(1) in ("module", "endmodule", "assign"):
            raise CheckError(f"{self.path}:{line}: unparsed line: {statement[:100]}")
        cell, name = instance.group(1), plain(instance.group(2))
        if cell not in outputs and cell not in inputs:
            raise CheckError(f"{self.path}:{line}: cell {cell} has no model")
        connections = instance.group(3).strip()
        pins = {}
        position = 0
        for connection in CONNECTION.finditer(connections):
            if connection.start() != position:
                break
            position = connection.end()
            text = connection.group(2) or ""
            nets = [plain(net) for net in text.strip("{}").split(",")] if text.strip() else []
            pins[connection.group(1)] = nets
        if position != len(connections):
            raise CheckError(f"{self.path}:{line}: unparsed connections of {name}: {connections[position:position + 80]}")
        self.cells[name] = cell
        self.pins[name] = pins
        self.spans[name] = span
        for pin, nets in pins.items():
            if pin not in outputs[cell] and pin not in inputs[cell]:
                raise CheckError(f"{self.path}:{line}: {name} connects pin {pin}, which {cell} does not have")
            for net in nets:
                if pin in outputs[cell]:
                    self._drive(net, (name, pin), line)
                elif not CONSTANT.match(net):
                    self.loads[net].append((name, pin))

    def _drive(self, net, driver, line):
        if net in self.drivers:
            raise CheckError(f"{self.path}:{line}: net {net} has a second driver")
        self.drivers[net] = driver

    def kit_name(self, instance):
        cell = self.cells[instance]
        return cell[len(KIT_PREFIX):] if cell.startswith(KIT_PREFIX) else ""

    def passes(self, instance):
        # buffers and inverters pass a signal on from their one input, an inverter with its complement
        name = self.kit_name(instance)
        if BUFFER.match(name):
            return "buffer"
        if INVERTER.match(name):
            return "inverter"
        return None

    def single_input(self, instance):
        nets = [nets for pin, nets in self.pins[instance].items() if pin not in SUPPLY_PINS and pin not in ("X", "Y")]
        if len(nets) != 1 or len(nets[0]) != 1:
            raise CheckError(f"{self.path}: {instance} does not have one input")
        return nets[0][0]

    def output_net(self, instance):
        nets = [net for pin in ("X", "Y") for net in self.pins[instance].get(pin, [])]
        return nets[0] if len(nets) == 1 else None

    def source(self, net):
        # the port or cell pin behind a net through buffers and inverters, and whether it arrives inverted
        inverted = False
        seen = set()
        while net not in seen:
            seen.add(net)
            if CONSTANT.match(net):
                return net, inverted
            driver = self.drivers.get(net)
            if driver is None:
                port = net.split("[")[0]
                return (net if self.ports.get(port) == "input" else f"undriven {net}"), inverted
            instance, pin = driver
            if instance == "assign":
                net = pin
                continue
            kind = self.passes(instance)
            if kind is None:
                return f"{instance}.{pin}", inverted
            inverted ^= kind == "inverter"
            net = self.single_input(instance)
        raise CheckError(f"{self.path}: net {net} is on a loop of buffers")

    def clock_sinks(self, gate):
        flops = []
        others = []
        nets = list(self.pins[gate].get("GCLK", []))
        seen = set(nets)
        while nets:
            net = nets.pop()
            for instance, pin in self.loads.get(net, []):
                output = self.output_net(instance) if self.passes(instance) else None
                if output is not None:
                    if output not in seen:
                        seen.add(output)
                        nets.append(output)
                elif FLOP.match(self.kit_name(instance)) and pin in ("CLK", "CLK_N"):
                    flops.append(instance)
                else:
                    others.append(f"{instance}.{pin}")
        return sorted(flops), sorted(others)


def read_functions(path, cells):
    if not path.is_file():
        raise CheckError(f"no Liberty {path}")
    text = path.read_text(errors="replace")
    starts = [(match.group(1), match.start()) for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
    functions = {}
    for index, (cell, start) in enumerate(starts):
        if cell not in cells:
            continue
        block = text[start:starts[index + 1][1] if index + 1 < len(starts) else len(text)]
        entry = {"outputs": {}, "state": None}
        pins = list(re.finditer(r"\b(pg_pin|pin)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block))
        for position, pin in enumerate(pins):
            if pin.group(1) != "pin":
                continue
            body = block[pin.end():pins[position + 1].start() if position + 1 < len(pins) else len(block)]
            function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", body)
            if re.search(r"\bdirection\s*:\s*\"?output", body) and function:
                entry["outputs"][pin.group(2)] = compile_function(function.group(1), cell)
        flop = re.search(r"\bff\s*\(\s*\"IQ\"\s*,\s*\"IQ_N\"\s*\)\s*\{([^}]*)\}", block)
        if flop:
            group = dict(re.findall(r"(\w+)\s*:\s*\"([^\"]*)\"", flop.group(1)))
            entry["state"] = {key: compile_function(group[key], cell) for key in ("next_state", "clear", "preset")
                              if key in group}
        functions[cell] = entry
    return functions


def compile_function(expression, cell):
    # a Liberty function as Python text over three-valued pins
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!&*|+^()']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ""

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1] if position <= len(tokens) else ""

    def either():
        term = exclusive()
        while peek() in ("|", "+"):
            take()
            term = f"_or({term}, {exclusive()})"
        return term

    def exclusive():
        term = both()
        while peek() == "^":
            take()
            term = f"_xor({term}, {both()})"
        return term

    def both():
        term = unary()
        while peek() in ("&", "*", "!", "(", "0", "1") or peek()[:1].isalpha():
            if peek() in ("&", "*"):
                take()
            term = f"_and({term}, {unary()})"
        return term

    def unary():
        if peek() == "!":
            take()
            return f"_not({unary()})"
        term = primary()
        while peek() == "'":
            take()
            term = f"_not({term})"
        return term

    def primary():
        token = take()
        if token == "(":
            term = either()
            if take() != ")":
                raise CheckError(f"unparsed function {expression} of {cell}")
            return term
        if token in ("0", "1"):
            return f"_constant({token})"
        if token[:1].isalpha():
            return f"pins[{token!r}]"
        raise CheckError(f"unparsed function {expression} of {cell}")

    code = either()
    if position != len(tokens):
        raise CheckError(f"unparsed function {expression} of {cell}")
    return sorted({token for token in tokens if token[:1].isalpha()}), code


# Candidate states are judged before simulation by each flop's next state, many loaded states at
# once. Bit j of each integer belongs to state j, and each net is a value with a mask of its known
# bits. The prediction only chooses the pattern, and the simulation judges it.
class Prediction:

    def __init__(self, netlist, functions, width, constants):
        self.netlist = netlist
        self.functions = functions
        mask = (1 << width) - 1
        self.mask = mask
        self.unknown = (0, 0)
        self.scope = {
            "_not": lambda a: (~a[0] & mask, a[1]),
            "_and": lambda a, b: (a[0] & b[0], (a[1] & b[1]) | (a[1] & ~a[0]) | (b[1] & ~b[0])),
            "_or": lambda a, b: (a[0] | b[0], (a[1] & b[1]) | (a[1] & a[0]) | (b[1] & b[0])),
            "_xor": lambda a, b: (a[0] ^ b[0], a[1] & b[1]),
            "_constant": lambda bit: (mask if bit else 0, mask),
        }
        self.constants = {port: (mask if bit else 0, mask) for port, bit in constants.items()}
        self.compiled = {}
        self.rules = {}

    def compile(self, code):
        if code not in self.compiled:
            self.compiled[code] = eval(f"lambda pins: {code}", self.scope)
        return self.compiled[code]

    def rule(self, net):
        # SRAM outputs, latches and flops off the chains are unknown
        if net in ("1'b0", "1'b1"):
            return ("fixed", self.scope["_constant"](net.endswith("1")))
        driver = self.netlist.drivers.get(net)
        if CONSTANT.match(net) or driver is None:
            return ("fixed", self.constants.get(net.split("[")[0], self.unknown))
        instance, pin = driver
        if instance == "assign":
            return ("cell", "pins['A']", {"A": pin})
        entry = self.functions.get(self.netlist.cells[instance])
        if entry is None or pin not in entry["outputs"]:
            return ("fixed", self.unknown)
        names, code = entry["outputs"][pin]
        if entry["state"] is not None:
            if code in ("pins['IQ']", "pins['IQ_N']"):
                return ("state", instance, code == "pins['IQ_N']")
            return ("fixed", self.unknown)
        nets = {name: self.netlist.pins[instance].get(name, [None])[0] for name in names}
        if None in nets.values():
            return ("fixed", self.unknown)
        return ("cell", code, nets)

    def value(self, target, states, values):
        stack = [target]
        expanded = set()
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            if net not in self.rules:
                self.rules[net] = self.rule(net)
            rule = self.rules[net]
            if rule[0] == "fixed":
                values[net] = rule[1]
            elif rule[0] == "state":
                state = states.get(rule[1], self.unknown)
                values[net] = self.scope["_not"](state) if rule[2] else state
            else:
                waiting = [item for item in rule[2].values() if item not in values]
                if waiting and net not in expanded:
                    expanded.add(net)
                    stack.extend(waiting)
                    continue
                # an input still open here lies on a loop
                values[net] = self.unknown if waiting else \
                    self.compile(rule[1])({name: values[item] for name, item in rule[2].items()})
            stack.pop()
        return values[target]

    def next_state(self, flop, states, values):
        entry = self.functions.get(self.netlist.cells[flop])
        if entry is None or entry["state"] is None or "next_state" not in entry["state"]:
            return self.unknown
        current = states.get(flop, self.unknown)
        results = {}
        for key, (names, code) in entry["state"].items():
            pins = {}
            for name in names:
                if name in ("IQ", "IQ_N"):
                    pins[name] = current if name == "IQ" else self.scope["_not"](current)
                elif self.netlist.pins[flop].get(name):
                    pins[name] = self.value(self.netlist.pins[flop][name][0], states, values)
                else:
                    pins[name] = self.unknown
            results[key] = self.compile(code)(pins)
        value, known = results["next_state"]
        for key, forced in (("clear", 0), ("preset", self.mask)):
            if key in results:
                active, active_known = results[key]
                on = active & active_known
                known = (known & active_known & ~active) | on
                value = (value & ~on) | (forced & on)
        return value, known

    def told_apart(self, gates, states):
        values = {}
        told = {}
        for gate in gates:
            bits = 0
            for flop, _, _ in gate["scanned"]:
                value, known = self.next_state(flop, states, values)
                bits |= known & (value ^ states[flop][0])
            told[gate["name"]] = bits
        return told


def candidate_states(lengths, seed, width, directed=()):
    draw = random.Random(seed)
    candidates = [[draw.getrandbits(width) for _ in range(length)] for length in lengths]
    for load in directed:
        for chain, position, bit in load["bits"]:
            candidates[chain][position] = (1 << width) - 1 if bit else 0
    return candidates


# The SRAMs are clocked at every shift, since their gates keep scan_mode as the test enable, and
# hold unknown words until the load writes them. A gate whose flops take only read data is told
# apart when the load's last shifts write a known word and read it back, so the loaded bits behind
# that write, the read and the capture path are chosen, not drawn. In frame j each flop holds the
# loaded bit of the flop j places further down its chain.
class DirectedLoad:

    def __init__(self, netlist, prediction, chains, seed):
        self.netlist = netlist
        self.prediction = prediction
        self.mask = prediction.mask
        self.width = prediction.mask.bit_length()
        self.lanes = min(ENUMERATED_BITS, self.width.bit_length() - 1)
        self.lengths = [chain["length"] for chain in chains]
        self.longest = max(self.lengths)
        self.positions = {flop: (chain["index"], position) for chain in chains
                          for position, flop in enumerate(chain["flops"])}
        self.draw = random.Random(seed)
        self.behind = {}
        self.patterns = [sum(1 << lane for lane in range(1 << self.lanes) if lane >> index & 1)
                         for index in range(self.lanes)]

    def rule(self, net):
        if net not in self.prediction.rules:
            self.prediction.rules[net] = self.prediction.rule(net)
        return self.prediction.rules[net]

    def flops_behind(self, net):
        if net not in self.behind:
            flops = set()
            seen = set()
            stack = [net]
            while stack:
                item = stack.pop()
                if item in seen:
                    continue
                seen.add(item)
                rule = self.rule(item)
                if rule[0] == "state":
                    flops.add(rule[1])
                elif rule[0] == "cell":
                    stack.extend(rule[2].values())
            self.behind[net] = flops
        return self.behind[net]

    def is_sram(self, instance):
        pins = self.netlist.pins[instance]
        return all(pin in pins for pin in WRITE_PINS) and all(pin in pins for port in READ_PORTS
                                                              for pin in (port, *READ_PORTS[port]) if pin)

    def state_nets(self, flop):
        entry = self.prediction.functions.get(self.netlist.cells[flop])
        if entry is None or entry["state"] is None:
            return []
        names = {name for names, _ in entry["state"].values() for name in names} - {"IQ", "IQ_N"}
        return [self.netlist.pins[flop][name][0] for name in sorted(names) if self.netlist.pins[flop].get(name)]

    def reads(self, flop):
        # SRAM read data bits in the cone of the flop's next state
        found = set()
        seen = set()
        stack = self.state_nets(flop)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            rule = self.rule(net)
            if rule[0] == "cell":
                stack.extend(rule[2].values())
            elif rule[0] == "fixed" and net in self.netlist.drivers:
                instance, pin = self.netlist.drivers[net]
                if pin in READ_PORTS and instance != "assign" and self.is_sram(instance):
                    found.add((instance, pin, self.netlist.pins[instance][pin].index(net)))
        return sorted(found)

    def bits(self, flops, frame):
        # the loaded bits that the flops hold in the frame
        found = set()
        for flop in flops:
            if flop in self.positions:
                chain, position = self.positions[flop]
                if position + frame < self.lengths[chain] and self.longest - frame - position > 0:
                    found.add((chain, position + frame))
        return found

    def frame_states(self, flops, frame, assignment):
        states = {}
        for flop in flops:
            if flop not in self.positions:
                continue
            chain, position = self.positions[flop]
            if self.longest - frame - position <= 0:
                continue
            # a chain shorter than the longest shifts in zeros first
            states[flop] = assignment.get((chain, position + frame), self.prediction.unknown) \
                if position + frame < self.lengths[chain] else (0, self.mask)
        return states

    def value(self, net, frame, assignment):
        return self.prediction.value(net, self.frame_states(self.flops_behind(net), frame, assignment), {})

    def equals(self, net, frame, bit):
        def test(assignment):
            value, known = self.value(net, frame, assignment)
            return known & (value if bit else ~value)
        return self.bits(self.flops_behind(net), frame), test

    def alike(self, first, first_frame, second, second_frame):
        def test(assignment):
            one, one_known = self.value(first, first_frame, assignment)
            other, other_known = self.value(second, second_frame, assignment)
            return one_known & other_known & ~(one ^ other)
        bits = self.bits(self.flops_behind(first), first_frame) | self.bits(self.flops_behind(second), second_frame)
        return bits, test

    def captures(self, flop, read):
        # the flop takes the read data bit, whatever its value
        flops = {flop}.union(*(self.flops_behind(net) for net in self.state_nets(flop)))

        def test(assignment):
            states = self.frame_states(flops, 0, assignment)
            low, low_known = self.prediction.next_state(flop, states, {read: (0, self.mask)})
            high, high_known = self.prediction.next_state(flop, states, {read: (self.mask, self.mask)})
            return low_known & ~low & high_known & high
        return self.bits(flops, 0), test

    def differs(self, data, frame, flop):
        loaded = self.positions[flop]

        def test(assignment):
            value, known = self.value(data, frame, assignment)
            return known & (value ^ assignment[loaded][0])
        return self.bits(self.flops_behind(data), frame) | {loaded}, test

    def constants(self, fixed):
        return {bit: (self.mask if value else 0, self.mask) for bit, value in fixed.items()}

    def choose(self, fixed, free, test):
        # every value of the free bits at once, or random ones where they are too many
        free = sorted(free)
        if len(free) <= self.lanes:
            count = 1 << len(free)
            values = self.patterns[:len(free)]
        else:
            count = self.width
            values = [self.draw.getrandbits(count) for _ in free]
        assignment = self.constants(fixed)
        assignment.update({bit: (value, self.mask) for bit, value in zip(free, values)})
        passed = test(assignment) & ((1 << count) - 1)
        if not passed:
            return False
        lane = self.draw.choice([lane for lane in range(count) if passed >> lane & 1])
        fixed.update({bit: value >> lane & 1 for bit, value in zip(free, values)})
        return True

    def satisfy(self, fixed, taken, met, bits, test):
        if not self.choose(fixed, bits - fixed.keys(), test):
            # choose again the bits that earlier steps fixed, keeping those steps met
            shared = (bits & fixed.keys()) - taken.keys()
            earlier = [check for check_bits, check in met if check_bits & shared]
            kept = {bit: value for bit, value in fixed.items() if bit not in shared}

            def joint(assignment):
                passed = test(assignment)
                for check in earlier:
                    passed &= check(assignment)
                return passed
            if not shared or not self.choose(kept, bits - kept.keys(), joint):
                return False
            fixed.clear()
            fixed.update(kept)
        met.append((bits, test))
        return True

    def requirements(self, flop, macro, port, index):
        pins = self.netlist.pins[macro]
        select, write, address = READ_PORTS[port]
        data = pins["din0"]
        if len(pins[port]) != len(data) or len(pins[address]) != len(pins["addr0"]):
            return
        byte = (len(data) - 1 - index) * len(pins["wmask0"]) // len(data)
        yield self.captures(flop, pins[port][index])
        for frame in READ_FRAMES:
            yield self.equals(pins[select][0], frame, 0)
            if write:
                yield self.equals(pins[write][0], frame, 1)
        yield self.equals(pins["csb0"][0], WRITE_FRAME, 0)
        yield self.equals(pins["web0"][0], WRITE_FRAME, 0)
        yield self.equals(pins["wmask0"][len(pins["wmask0"]) - 1 - byte], WRITE_FRAME, 1)
        for frame in READ_FRAMES:
            for read_address, write_address in zip(pins[address], pins["addr0"]):
                yield self.alike(read_address, frame, write_address, WRITE_FRAME)
        yield self.differs(data[index], WRITE_FRAME, flop)

    def solve(self, gate, taken):
        targets = [(flop, read) for flop, _, _ in gate["scanned"] for read in self.reads(flop)]
        self.draw.shuffle(targets)
        for tries, (flop, (macro, port, index)) in enumerate(targets[:DIRECTED_TRIES], 1):
            fixed = dict(taken)
            met = []
            if not all(self.satisfy(fixed, taken, met, *requirement)
                       for requirement in self.requirements(flop, macro, port, index)):
                continue
            assignment = self.constants(fixed)
            address = "".join(str(self.value(net, WRITE_FRAME, assignment)[0] & 1)
                              for net in self.netlist.pins[macro]["addr0"])
            written = self.value(self.netlist.pins[macro]["din0"][index], WRITE_FRAME, assignment)[0] & 1
            width = len(self.netlist.pins[macro][port])
            return {"gate": gate["name"], "flop": flop, "read": f"{macro}.{port}[{width - 1 - index}]",
                    "address": int(address, 2), "written": written, "tries": tries,
                    "bits": sorted([*bit, value] for bit, value in fixed.items() if bit not in taken)}
        return None


def fail(message):
    print(f"capture check: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path, netlist=None):
    if not path.is_file():
        raise CheckError(f"no chain list {path}")
    try:
        chains = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not a chain list: {error}")
    if not isinstance(chains, list) or len(chains) != CHAINS:
        raise CheckError(f"{path} does not hold {CHAINS} chains")
    for position, chain in enumerate(chains):
        if chain.get("index") != position or chain.get("length") != len(chain.get("flops", [])) or not chain["flops"]:
            raise CheckError(f"chain {position} in {path} is malformed")
        if chain["length"] > MOST_SHIFTS:
            raise CheckError(f"chain {position} holds {chain['length']} flops, more than the bench's {MOST_SHIFTS}")
    if netlist is None:
        return chains

    # each link of the list must be a link of the netlist, or the unloaded bits name the wrong flops
    for chain in chains:
        index = chain["index"]
        expected = f"scan_in[{index}]"
        for position, flop in enumerate(chain["flops"]):
            if flop not in netlist.cells or not FLOP.match(netlist.kit_name(flop)) or "SCD" not in netlist.pins[flop]:
                raise CheckError(f"chain {index} position {position}: {flop} is not a scan flop of {netlist.path}")
            source, inverted = netlist.source(netlist.pins[flop]["SCD"][0])
            if source != expected or inverted:
                raise CheckError(f"chain {index} position {position}: {flop} shifts from {source}"
                                 f"{' inverted' if inverted else ''}, the list gives {expected}")
            expected = f"{flop}.Q"
        source, inverted = netlist.source(f"scan_out[{index}]")
        if source != expected or inverted:
            raise CheckError(f"chain {index}: scan_out[{index}] is driven from {source}, the list gives {expected}")
    return chains


def find_gates(netlist, named):
    gates = []
    others = defaultdict(int)
    for instance in sorted(netlist.cells):
        if not CLOCK_GATE.match(netlist.kit_name(instance)):
            continue
        if len(netlist.pins[instance].get("SCE", [])) != 1:
            raise CheckError(f"clock gate {instance} has no SCE connection")
        source, inverted = netlist.source(netlist.pins[instance]["SCE"][0])
        enable = f"{'inverted ' if inverted else ''}{source}"
        if (named is None and enable == "scan_en") or (named is not None and instance in named):
            gates.append((instance, enable))
        elif named is None:
            others[enable] += 1
    if named is not None:
        missing = sorted(set(named) - {instance for instance, _ in gates})
        if missing:
            raise CheckError(f"{' '.join(missing)} named in the gate list are not clock gates of {netlist.path}")
    return gates, dict(others)


def model_files(arguments):
    models = [arguments.cells / "sky130_fd_sc_hd.v"] + sorted(arguments.models.glob("*.v"))
    if len(models) == 1:
        raise CheckError(f"no SRAM models in {arguments.models}")
    for model in models:
        if not model.is_file():
            raise CheckError(f"no cell models {model}")
    return models


def read_gate_list(path):
    if not path.is_file():
        raise CheckError(f"no gate list {path}")
    names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
    if not names:
        raise CheckError(f"{path} names no gate")
    return names


def scan_enable_gates(arguments, named=None):
    outputs, inputs = read_directions(model_files(arguments))
    netlist = Netlist(arguments.netlist, outputs, inputs)
    found, others = find_gates(netlist, named)
    if not found:
        raise CheckError(f"no clock gate takes scan_en as its test enable in {arguments.netlist} "
                         f"(test enables: {', '.join(f'{count} on {source}' for source, count in others.items()) or 'none'})")
    return netlist, found, others


def list_gates(arguments):
    _, found, _ = scan_enable_gates(arguments)
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(f"{instance}\n" for instance, _ in found))
    print(f"capture check: {len(found)} clock gates take scan_en as their test enable in {arguments.netlist}")


def prepare(arguments):
    sources = [arguments.cells / "primitives.v"] + model_files(arguments)
    for source in sources[:1] + [arguments.bench]:
        if not source.is_file():
            raise CheckError(f"no source {source}")
    named = read_gate_list(arguments.gates) if arguments.gates else None
    netlist, found, others = scan_enable_gates(arguments, named)
    chains = read_chains(arguments.chains, netlist)

    positions = {flop: (chain["index"], position) for chain in chains for position, flop in enumerate(chain["flops"])}
    gates = []
    for instance, enable in found:
        flops, others_sinks = netlist.clock_sinks(instance)
        gates.append({"instance": instance, "name": instance.removesuffix(".u_cell"), "test_enable": enable,
                      "flops": flops, "scanned": [[flop, *positions[flop]] for flop in flops if flop in positions],
                      "other_sinks": others_sinks})
    arguments.out.mkdir(parents=True, exist_ok=True)

    # predicted gates told apart by each candidate state of each seed
    functions = read_functions(arguments.liberty, set(netlist.cells.values()))
    constants = {port: CAPTURE_INPUTS.get(port, 0) for port, direction in netlist.ports.items() if direction == "input"}
    prediction = Prediction(netlist, functions, CANDIDATES, constants)
    lengths = [chain["length"] for chain in chains]
    predictions = {}
    directed = {}
    for seed in arguments.seeds:
        candidates = candidate_states(lengths, seed, CANDIDATES)
        states = {flop: (candidates[chain["index"]][position], prediction.mask)
                  for chain in chains for position, flop in enumerate(chain["flops"])}
        told = prediction.told_apart(gates, states)

        # directed loads for the gates that no drawn state tells apart
        loads = []
        solver = DirectedLoad(netlist, prediction, chains, seed)
        for gate in gates:
            if told[gate["name"]] == 0:
                taken = {(chain, position): bit for load in loads for chain, position, bit in load["bits"]}
                load = solver.solve(gate, taken)
                if load:
                    loads.append(load)
        if loads:
            candidates = candidate_states(lengths, seed, CANDIDATES, loads)
            states = {flop: (candidates[chain["index"]][position], prediction.mask)
                      for chain in chains for position, flop in enumerate(chain["flops"])}
            told = prediction.told_apart(gates, states)
            told.update({load["gate"]: prediction.mask for load in loads})
        predictions[str(seed)] = {name: f"{bits:x}" for name, bits in told.items()}
        directed[str(seed)] = loads

    # Each flop's next state after one capture pulse depends only on the loaded state, so tying
    # every gate's enable at once tells each gate apart exactly as tying it alone would.
    tied = {instance for instance, _ in found}
    for copy, value in COPIES.items():
        pieces = [netlist.text[:netlist.header[0]],
                  netlist.text[netlist.header[0]:netlist.header[1]].replace(TOP, f"{TOP}_enable_{copy}", 1)]
        position = netlist.header[1]
        for instance in sorted(tied, key=lambda name: netlist.spans[name][0]):
            start, end = netlist.spans[instance]
            statement, count = re.subn(r"\.GATE\(\s*[^()]*?\s*\)", f".GATE({value})", netlist.text[start:end])
            if count != 1:
                raise CheckError(f"{instance} has {count} GATE connections")
            pieces += [netlist.text[position:start], statement]
            position = end
        pieces.append(netlist.text[position:])
        (arguments.out / f"{TOP}_enable_{copy}.v").write_text("".join(pieces))

    lines = ["+define+FUNCTIONAL", "+define+UNIT_DELAY="] + [str(source.resolve()) for source in sources]
    lines += [str((arguments.out / f"{TOP}_enable_{copy}.v").resolve()) for copy in COPIES]
    lines.append(str(arguments.bench.resolve()))
    (arguments.out / "files.f").write_text("\n".join(lines) + "\n")
    (arguments.out / "lengths.hex").write_text("".join(f"{chain['length']:x}\n" for chain in chains))
    (arguments.out / "gates.txt").write_text("".join(f"{instance}\n" for instance, _ in found))
    (arguments.out / "gates.json").write_text(json.dumps(
        {"netlist": str(arguments.netlist), "chains": str(arguments.chains),
         "lengths": lengths, "other_test_enables": others, "gates": gates,
         "chain_flops": [chain["flops"] for chain in chains], "candidates": CANDIDATES,
         "predictions": predictions, "directed": directed}, indent=1))
    print(f"capture check: {len(gates)} clock gates take {'the listed' if named else 'scan_en as their'} test enable"
          f"{'s' if named else ''} in {arguments.netlist}, "
          f"{sum(len(gate['flops']) for gate in gates)} flops behind them; other gates: "
          f"{', '.join(f'{count} on {source}' for source, count in others.items()) or 'none'}")


def pattern_folders(folder):
    folders = []
    for path in folder.glob("pattern_*"):
        match = re.fullmatch(r"pattern_(\d+)", path.name)
        if not match or not path.is_dir():
            raise CheckError(f"{path} is not a pattern folder")
        folders.append((int(match.group(1)), path))
    return [path for _, path in sorted(folders)]


def read_unload(path, lengths):
    log = path / "capture.log"
    if not log.is_file():
        raise CheckError(f"pattern {path.name} has no simulation log {log}")
    text = log.read_text(errors="replace")
    if not re.search(r"^CAPTURE PATTERN END$", text, re.M):
        raise CheckError(f"the simulation of {path.name} did not finish, see {log}")
    loaded = re.search(r"^capture load (\S+)$", text, re.M)
    if not loaded or Path(loaded.group(1)).resolve() != (path / "load.hex").resolve():
        raise CheckError(f"{log} is not the run of {path / 'load.hex'}")
    unload = {}
    for line in re.findall(r"^unload.*$", text, re.M):
        match = re.fullmatch(r"unload (low|high) (\d+) ([01xz]*)", line)
        if not match or int(match.group(2)) >= CHAINS:
            raise CheckError(f"{log}: unparsed line: {line[:100]}")
        key = (match.group(1), int(match.group(2)))
        if key in unload or len(match.group(3)) != lengths[key[1]]:
            raise CheckError(f"{log}: chain {key[1]} of the enable-{key[0]} copy unloads {len(match.group(3))} bits"
                             f"{' twice' if key in unload else ''}, not {lengths[key[1]]}")
        # the first bit out is the chain's last flop
        unload[key] = match.group(3)[::-1]
    for copy in COPIES:
        for chain in range(CHAINS):
            if (copy, chain) not in unload:
                raise CheckError(f"{log}: no unload of chain {chain} in the enable-{copy} copy")
    return json.loads((path / "state.json").read_text()), unload


def judge(folder):
    record = json.loads((folder / "gates.json").read_text())
    lengths = record["lengths"]
    gates = record["gates"]
    behind = {flop for gate in gates for flop, _, _ in gate["scanned"]}
    verdicts = {}
    faults = []
    unknown = 0
    runs = []
    for path in pattern_folders(folder):
        chosen, unload = read_unload(path, lengths)
        state = chosen["bits"]
        seed = int(path.name.split("_")[1])
        waiting = len(gates) - len(verdicts)
        unknown += sum(bits.count("x") + bits.count("z") for bits in unload.values())
        for gate in gates:
            if gate["name"] in verdicts:
                continue
            telling = []
            for flop, chain, position in gate["scanned"]:
                low, high = unload[("low", chain)][position], unload[("high", chain)][position]
                if low in "01" and high in "01" and low != high:
                    telling.append((flop, state[chain][position], low, high))
            held = [entry for entry in telling if entry[1] == entry[2]]
            if telling and not held:
                faults.append(f"gate {gate['name']}: with pattern {seed} its flops differ, but none held its loaded "
                              f"bit with the enable at 0")
            elif held:
                verdicts[gate["name"]] = (seed, held[0], len(telling))

        # flops behind no tested gate see the same clock in both copies
        for chain in range(CHAINS):
            low, high = unload[("low", chain)], unload[("high", chain)]
            for position in range(lengths[chain]):
                if low[position] != high[position] and low[position] in "01" and high[position] in "01":
                    flop = record["chain_flops"][chain][position]
                    if flop not in behind:
                        faults.append(f"flop {flop}, behind no tested gate, unloads {low[position]} and "
                                      f"{high[position]} with pattern {seed}")
        runs.append((seed, chosen["candidate"], chosen["predicted"], waiting, waiting - (len(gates) - len(verdicts)),
                     chosen.get("directed", [])))
    return record, runs, verdicts, faults, unknown


def pattern(arguments):
    record, runs, verdicts, faults, _ = judge(arguments.dir)
    if faults:
        print(f"capture check: no further pattern after {len(faults)} faults")
        return
    if arguments.seed in [run[0] for run in runs]:
        raise CheckError(f"pattern {arguments.seed} was already run in {arguments.dir}")
    waiting = [gate["name"] for gate in record["gates"] if gate["name"] not in verdicts]
    if not waiting:
        print(f"capture check: every gate is told apart after {len(runs)} patterns")
        return
    predicted = record["predictions"].get(str(arguments.seed))
    if predicted is None:
        raise CheckError(f"seed {arguments.seed} has no prediction in {arguments.dir / 'gates.json'}")

    # the candidate predicted to tell apart the most gates still waiting
    width = record["candidates"]
    counts = [0] * width
    for name in waiting:
        bits = int(predicted[name], 16)
        while bits:
            lowest = bits & -bits
            counts[lowest.bit_length() - 1] += 1
            bits ^= lowest
    best = max(range(width), key=lambda candidate: (counts[candidate], -candidate))
    lengths = record["lengths"]
    loads = record["directed"][str(arguments.seed)]
    candidates = candidate_states(lengths, arguments.seed, width, loads)
    state = ["".join(str(bits >> best & 1) for bits in chain) for chain in candidates]

    # shifted in last flop first
    shifts = max(lengths)
    lines = []
    for shift in range(shifts):
        position = shifts - 1 - shift
        word = sum(1 << chain for chain in range(CHAINS) if position < lengths[chain] and state[chain][position] == "1")
        lines.append(f"{word:02x}\n")
    path = arguments.dir / f"pattern_{arguments.seed}"
    path.mkdir()
    (path / "load.hex").write_text("".join(lines))
    # every load of the seed stays in, as predicted, but only those for waiting gates are reported
    directed = [{key: value for key, value in load.items() if key != "bits"} for load in loads
                if load["gate"] in waiting]
    (path / "state.json").write_text(json.dumps({"candidate": best, "predicted": counts[best], "bits": state,
                                                 "directed": directed}))
    print(f"capture check: pattern {arguments.seed} for {len(waiting)} gates not yet told apart, candidate {best} "
          f"of {width} predicted to tell apart {counts[best]}"
          f"{f', directed at {len(directed)} gate' + 's' * (len(directed) > 1) if directed else ''}")


def report(arguments):
    record, runs, verdicts, faults, unknown = judge(arguments.dir)
    if not runs:
        faults.append("no pattern was simulated")
    seeds = [run[0] for run in runs]
    gates = record["gates"]
    lines = [f"capture check of {record['netlist']}", f"chains {record['chains']}, lengths "
             f"{' '.join(map(str, record['lengths']))}", f"patterns {' '.join(map(str, seeds)) or 'none'}, "
             f"{unknown} unknown bits unloaded", ""]
    lines.append(f"{'pattern':>7} {'candidate':>9} {'waiting':>7} {'predicted':>9} {'told':>4}")
    lines += [f"{seed:>7} {candidate:>9} {waiting:>7} {predicted:>9} {told:>4}"
              for seed, candidate, predicted, waiting, told, _ in runs]
    lines.append("")
    shifts = max(record["lengths"])
    for seed, _, _, _, _, loads in runs:
        for load in loads:
            lines.append(f"pattern {seed} is directed at {load['gate']}: {load['read']} reads address "
                         f"{load['address']} at shift {shifts + 1 - max(READ_FRAMES)} of {shifts}, written with "
                         f"{load['written']} at shift {shifts + 1 - WRITE_FRAME}, and {load['flop']} is loaded with "
                         f"{1 - load['written']}")
    if any(run[5] for run in runs):
        lines.append("")
    lines.append(f"{'gate':<36} {'test enable':<11} {'flops':>5} {'scanned':>7} {'pattern':>7} {'told':>4}  "
                 f"{'flop':<44} {'loaded':>6} {'enable 0':>8} {'enable 1':>8}")
    for gate in gates:
        verdict = verdicts.get(gate["name"])
        if verdict:
            seed, (flop, loaded, low, high), telling = verdict
            tail = f"{seed:>7} {telling:>4}  {flop:<44} {loaded:>6} {low:>8} {high:>8}"
        else:
            tail = f"{'-':>7} {0:>4}  {'-':<44} {'-':>6} {'-':>8} {'-':>8}"
            faults.append(f"gate {gate['name']} is told apart by no pattern ({len(gate['scanned'])} scanned flops, "
                          f"patterns {' '.join(map(str, seeds))})")
        lines.append(f"{gate['name']:<36} {gate['test_enable']:<11} {len(gate['flops']):>5} "
                     f"{len(gate['scanned']):>7} {tail}")
        if gate["other_sinks"]:
            lines.append(f"  also clocks {len(gate['other_sinks'])} other pins: {' '.join(gate['other_sinks'][:4])}")
    lines += ["", f"{len(verdicts)} of {len(gates)} gates told apart"]
    lines += [f"FAULT {fault}" for fault in faults]
    lines.append("CAPTURE CHECK FAIL" if faults else "CAPTURE CHECK PASS")
    (arguments.dir / "capture.rpt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


def main():
    parser = argparse.ArgumentParser(description="Capture check of the scan_en clock gates of a netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="find the gates and their flops, write the two tied copies")
    setup.add_argument("--netlist", type=Path, required=True)
    setup.add_argument("--chains", type=Path, required=True)
    setup.add_argument("--cells", type=Path, required=True, help="the kit's cell models")
    setup.add_argument("--models", type=Path, required=True, help="SRAM models")
    setup.add_argument("--bench", type=Path, required=True)
    setup.add_argument("--liberty", type=Path, required=True, help="the kit's Liberty, for the cell functions")
    setup.add_argument("--seeds", type=int, nargs="+", required=True)
    setup.add_argument("--gates", type=Path, help="test these gates instead of those on scan_en")
    setup.add_argument("--out", type=Path, required=True)
    listing = commands.add_parser("gates", help="list the gates that take scan_en as their test enable")
    listing.add_argument("--netlist", type=Path, required=True)
    listing.add_argument("--cells", type=Path, required=True, help="the kit's cell models")
    listing.add_argument("--models", type=Path, required=True, help="SRAM models")
    listing.add_argument("--out", type=Path, required=True)
    step = commands.add_parser("pattern", help="write the next pattern while a gate is not yet told apart")
    step.add_argument("--dir", type=Path, required=True)
    step.add_argument("--seed", type=int, required=True)
    result = commands.add_parser("report", help="judge every pattern run")
    result.add_argument("--dir", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        {"prepare": prepare, "gates": list_gates, "pattern": pattern, "report": report}[arguments.command](arguments)
    except (CheckError, OSError, ValueError) as error:
        fail(str(error))


if __name__ == "__main__":
    main()
