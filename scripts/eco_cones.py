#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : register cones of a new netlist as layout changes
# ============================================================================
"""Compare the next state of every register of the changed modules in a new
synthesized netlist with that in the routed layout's netlist, and write the
gates that the layout lacks as a change script for the layout session.

Nets are compared by simulation: every register output, input port, macro
output and clock gate output gets the same random word in both netlists,
and the cells' Liberty functions give each net a signature. A register
whose next state (enable and data together) keeps its signature is left
alone. The copied cones stop at nets whose signature the layout already
has. Equal signatures are taken as equal functions here, and the
equivalence check of the result proves them."""

import argparse
import collections
import hashlib
import re
import sys

WIDTH = 2048
MASK = (1 << WIDTH) - 1
BANDS = 0
SPARSE_MASK = 0
DENSE_MASK = 0

# ----------------------------------------------------------------------------
# Liberty pins and functions
# ----------------------------------------------------------------------------
def read_library(paths):
    cells = collections.defaultdict(dict)
    for path in paths:
        text = open(path).read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text)]
        for index, (start, cell) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            pins = list(re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body))
            for number, pin in enumerate(pins):
                stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
                block = body[pin.end():stop]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', block)
                if not direction:
                    continue
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', block)
                cells[cell].setdefault(pin.group(2), (direction.group(1), function.group(1) if function else None))
    return cells


def compile_function(text):
    expression = text.replace('!', '~').replace('*', '&').replace('+', '|')
    if re.fullmatch(r'[01]', expression.strip()):
        expression = 'MASK' if expression.strip() == '1' else '0'
    return compile('(' + expression + ') & MASK', text, 'eval')


# ----------------------------------------------------------------------------
# Gate-level Verilog
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){}\[\]:;,.=]")


def net_name(token):
    """Netlist token to the layout database's name."""
    if token.startswith('\\'):
        return re.sub(r'([\[\]])', r'\\\1', token[1:])
    return token


class Netlist:
    def __init__(self, path):
        self.ports = {}          # name -> direction, one entry a bit
        self.cells = {}          # instance -> (master, {pin: [nets, msb first]})
        self.wire_widths = {}
        self.aliases = {}
        text = re.sub(r'/\*.*?\*/', ' ', open(path).read(), flags=re.S)
        text = re.sub(r'(?m)//.*$', ' ', text)
        tokens = TOKEN.findall(text)
        self.parse(tokens)

    def parse(self, tokens):
        position = 0
        count = len(tokens)
        while position < count:
            token = tokens[position]
            if token in ('input', 'output', 'wire', 'inout'):
                position = self.declaration(tokens, position)
            elif token == 'module':
                while tokens[position] != ';':
                    position += 1
                position += 1
            elif token == 'endmodule':
                position += 1
            elif token == 'assign':
                if tokens[position + 2] != '=' or tokens[position + 4] != ';':
                    raise SystemExit(f'eco_cones: only plain assignments are read, at {tokens[position + 1]}')
                self.aliases[tokens[position + 1]] = self.single(tokens[position + 3])
                position += 5
            else:
                position = self.instance(tokens, position)

    def declaration(self, tokens, position):
        kind = tokens[position]
        position += 1
        low = high = None
        if tokens[position] == '[':
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
        while tokens[position] != ';':
            if tokens[position] != ',':
                name = tokens[position]
                if kind in ('input', 'output', 'inout'):
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(low, high), max(low, high) + 1):
                            self.ports[f'{name}[{bit}]'] = kind
                elif high is not None:
                    self.wire_widths[name] = (high, low)
            position += 1
        return position + 1

    def expression(self, tokens, position):
        """Nets of a pin expression, msb first, and the position after it."""
        nets = []
        if tokens[position] == '{':
            position += 1
            while tokens[position] != '}':
                if tokens[position] != ',':
                    nets.append(self.single(tokens[position]))
                position += 1
            return nets, position + 1
        if tokens[position] == ')':
            return nets, position
        nets.append(self.single(tokens[position]))
        return nets, position + 1

    def single(self, token):
        if "'" in token:
            value = token.split("'")[1][1:]
            if value not in ('0', '1'):
                raise SystemExit(f'eco_cones: constant {token} is not a single bit')
            return "1'b" + value
        return token

    def instance(self, tokens, position):
        master, name = tokens[position], tokens[position + 1]
        if tokens[position + 2] != '(':
            raise SystemExit(f'eco_cones: cannot read the instance at {master} {name}')
        position += 3
        pins = {}
        while tokens[position] != ')':
            if tokens[position] == '.':
                pin = tokens[position + 1]
                nets, position = self.expression(tokens, position + 3)
                pins[pin] = nets
                position += 1
            else:
                position += 1
        if tokens[position + 1] != ';':
            raise SystemExit(f'eco_cones: no end of instance {name}')
        self.cells[name] = (master, pins)
        return position + 2


# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------
def is_flop(master):
    return re.match(r'sg13g2_s?df', master) is not None


def is_clock_gate(master):
    return re.match(r'sg13g2_s?lgcp', master) is not None


def is_buffer(master):
    return re.match(r'sg13g2_(buf|dlygate)', master) is not None


def set_words(width, bands):
    global WIDTH, MASK, BANDS, SPARSE_MASK, DENSE_MASK, SHARED_MASK
    WIDTH = width
    MASK = (1 << width) - 1
    BANDS = bands
    SPARSE_MASK = DENSE_MASK = SHARED_MASK = 0
    if not bands:
        return
    band = width // bands
    for index in range(bands):
        if index % 4 == 1:
            SPARSE_MASK |= ((1 << band) - 1) << (index * band)
        elif index % 4 == 2:
            DENSE_MASK |= ((1 << band) - 1) << (index * band)
        elif index % 4 == 3:
            SHARED_MASK |= ((1 << band) - 1) << (index * band)


# Uniform words almost never make two buses equal, so a cone that matters
# only then (wr_period == ext_snap in the extractor's wait, for example)
# looks unchanged. With bands, the bits of a bus are mostly 0 in a quarter
# of the bands and mostly 1 in another, and in a third quarter bit i of
# every bus takes one word of its own, so that buses are equal there with
# any value. Single registers and ports stay uniform, also those of a
# generate loop (g_context[1].valid).
SHARED_MASK = 0


def leaf_word(key):
    digest = hashlib.shake_256(key.encode())
    bits = re.findall(r'\\?\[(\d+)\\?\](?=\$|\})', key)
    if not BANDS or not bits:
        return int.from_bytes(digest.digest(WIDTH // 8), 'little')
    size = WIDTH // 8
    stream = digest.digest(size * 6)
    words = [int.from_bytes(stream[index * size:(index + 1) * size], 'little') for index in range(6)]
    sparse = dense = words[0]
    for word in words[1:]:
        sparse &= word
        dense |= word
    shared = int.from_bytes(hashlib.shake_256(f'bit {bits[-1]}'.encode()).digest(size), 'little')
    uniform = MASK & ~SPARSE_MASK & ~DENSE_MASK & ~SHARED_MASK
    return (words[0] & uniform) | (sparse & SPARSE_MASK) | (dense & DENSE_MASK) | (shared & SHARED_MASK)


class Graph:
    """Drivers, loads and signatures of one netlist."""

    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.functions = {}
        for name, (master, pins) in netlist.cells.items():
            pin_views = library.get(master)
            if pin_views is None:
                raise SystemExit(f'eco_cones: no Liberty view of {master}')
            for pin, nets in pins.items():
                if pin not in pin_views:
                    raise SystemExit(f'eco_cones: no pin {master}/{pin} in Liberty')
                direction, _ = pin_views[pin]
                for index, net in enumerate(nets):
                    bit = f'{pin}[{len(nets) - 1 - index}]' if len(nets) > 1 else pin
                    if direction == 'output':
                        if net in self.driver:
                            raise SystemExit(f'eco_cones: net {net} has two drivers')
                        self.driver[net] = (name, bit)
                    else:
                        self.loads[net].append((name, bit))
        self.memo = {}

    def leaf(self, net):
        """Reference of a net that ends a cone, or None for logic."""
        if net.startswith("1'b"):
            return 'const ' + net[-1]
        if self.netlist.ports.get(net) == 'input':
            return 'port {' + net + '}'
        if net not in self.driver:
            raise SystemExit(f'eco_cones: net {net} has no driver')
        name, pin = self.driver[net]
        master = self.netlist.cells[name][0]
        if master.startswith('sg13g2_tie'):
            return 'const ' + ('1' if 'hi' in master else '0')
        function = self.library[master].get(pin, (None, None))[1]
        if is_flop(master) or is_clock_gate(master) or function is None:
            return 'pin {' + net_name(name) + '} ' + pin
        return None

    def inputs(self, name):
        master, pins = self.netlist.cells[name]
        views = self.library[master]
        return [(pin, nets[0]) for pin, nets in sorted(pins.items())
                if views[pin][0] == 'input' and nets]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.library[master][pin][1])
        return self.functions[key]

    def value(self, net):
        """Signature of a net, by an explicit stack to spare deep cones."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf.startswith('const'):
                    self.memo[current] = MASK if leaf.endswith('1') else 0
                else:
                    self.memo[current] = leaf_word(leaf)
                stack.pop()
                continue
            name, pin = self.driver[current]
            pending = [n for _, n in self.inputs(name) if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            master = self.netlist.cells[name][0]
            values = {input_pin: self.memo[input_net] for input_pin, input_net in self.inputs(name)}
            values['MASK'] = MASK
            self.memo[current] = eval(self.function(master, pin), {}, values)
        return self.memo[net]


# ----------------------------------------------------------------------------
# Registers and their gates
# ----------------------------------------------------------------------------
def gate_of(graph, name):
    """Clock gate of a register, through clock buffers, or None."""
    net = graph.netlist.cells[name][1]['CLK'][0]
    while net in graph.driver:
        driver, _ = graph.driver[net]
        master = graph.netlist.cells[driver][0]
        if is_clock_gate(master):
            return driver
        if not is_buffer(master):
            return None
        net = graph.netlist.cells[driver][1]['A'][0]
    return None


def enable_net(graph, gate):
    return None if gate is None else graph.netlist.cells[gate][1]['GATE'][0]


def next_state(graph, name, gate):
    """Signature of a register's next state: its data when enabled, else Q."""
    pins = graph.netlist.cells[name][1]
    data = graph.value(pins['D'][0])
    if gate is None:
        return data
    enable = graph.value(enable_net(graph, gate))
    return (enable & data) | (~enable & MASK & graph.value(pins['Q'][0]))


def registers(graph):
    return {net_name(name): name for name, (master, _) in graph.netlist.cells.items() if is_flop(master)}



# ----------------------------------------------------------------------------
# Rectification ahead of the registers
# ----------------------------------------------------------------------------
# A change that reaches the registers through logic that the layout keeps
# (a select, a priority mux) is cheaper where it enters that logic. Each
# endpoint's target is the value that its pin must take. A point ahead of
# it is an input pin of a layout gate, or a whole net with every load,
# whose value can be replaced so that every register and gate pin that it
# reaches takes its target, and every other one keeps its old value. The
# replacement is a net of the new cones, or its complement, that matches
# wherever the point matters. Points with the cheapest replacement are
# taken, then all of them are checked together, and any endpoint that no
# point serves stays at its register.
RECTIFY_DEPTH = 24
RECTIFY_CONE = 3000
RECTIFY_POOL = 20000
RECTIFY_COMBINED = 2000
RECTIFY_COMBINED_COST = 2


def observed(graph, name):
    master = graph.netlist.cells[name][0]
    return is_flop(master) or is_clock_gate(master) or graph.library[master] is None or \
        not any(direction == 'output' and function for direction, function in graph.library[master].values())


def outputs_of(graph, name):
    master, pins = graph.netlist.cells[name]
    return [nets[0] for pin, nets in pins.items() if nets and graph.library[master][pin][0] == 'output']


def forward_cone(graph, start_nets, start_cell):
    """Nets that a point drives through logic, and the pins where that
    logic ends, or None for a cone too large."""
    nets = set(start_nets)
    if start_cell is not None:
        nets.update(outputs_of(graph, start_cell))
    ends = set()
    queue = list(nets)
    while queue:
        net = queue.pop()
        if graph.netlist.ports.get(net) == 'output':
            ends.add(('port', net))
        for cell, pin in graph.loads.get(net, []):
            if observed(graph, cell):
                ends.add((cell, pin))
                continue
            for output in outputs_of(graph, cell):
                if output not in nets:
                    nets.add(output)
                    queue.append(output)
                    if len(nets) > RECTIFY_CONE:
                        return None, None
    return nets, ends


def cone_values(graph, cone, net_overrides, pin_overrides):
    """Values of the cone's nets with some nets and gate pins replaced."""
    values = dict(net_overrides)

    def value(net):
        if net in values:
            return values[net]
        if net not in cone:
            return graph.value(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in cone:
                values[current] = graph.value(current)
                stack.pop()
                continue
            cell, pin = graph.driver[current]
            inputs = graph.inputs(cell)
            pending = [n for input_pin, n in inputs if (cell, input_pin) not in pin_overrides and n not in values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            operands = {input_pin: pin_overrides.get((cell, input_pin), values.get(n)) for input_pin, n in inputs}
            operands['MASK'] = MASK
            values[current] = eval(graph.function(graph.netlist.cells[cell][0], pin), {}, operands)
        return values[net]
    return value


def rectify(old, new, endpoints, layout_values, make, report):
    cells = {net_name(name): name for name in old.netlist.cells}
    targets = {}
    for instance, pin, net in endpoints:
        name = cells.get(instance)
        if name is None or pin not in ('D', 'GATE'):
            continue
        targets[(name, pin)] = (instance, new.value(net))
    if not targets:
        return endpoints

    # Candidate points, backwards from each target through layout logic
    points = {}
    for (name, pin), _ in targets.items():
        frontier = [(old.netlist.cells[name][1][pin][0], 0)]
        seen = set()
        while frontier:
            net, depth = frontier.pop()
            if net in seen or depth >= RECTIFY_DEPTH or net not in old.driver or old.leaf(net) is not None:
                continue
            seen.add(net)
            cell, _ = old.driver[net]
            for input_pin, input_net in old.inputs(cell):
                points.setdefault(('pin', cell, input_pin), depth + 1)
                if old.leaf(input_net) is None:
                    points.setdefault(('net', input_net), depth + 1)
                frontier.append((input_net, depth + 1))

    # Replacements: nets of the new cones, cheapest first
    pool = []
    cost = {}

    def patch_cost(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in cost:
                stack.pop()
                continue
            value = new.value(current)
            if value in layout_values or value in (0, MASK) or new.leaf(current) is not None:
                cost[current] = 0
                stack.pop()
                continue
            inputs = [n for _, n in new.inputs(new.driver[current][0])]
            pending = [n for n in inputs if n not in cost]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            cost[current] = 1 + sum(cost[n] for n in inputs)
        return cost[net]

    # Logic levels from the registers, so that of two equal replacements the
    # one that settles earlier is taken. A net that the layout has counts
    # with the least level of the layout nets that carry it.
    def levels(graph, nets, known):
        level = {}
        for net in nets:
            stack = [net]
            while stack:
                current = stack[-1]
                if current in level:
                    stack.pop()
                    continue
                value = graph.value(current)
                if value in known:
                    level[current] = known[value]
                    stack.pop()
                    continue
                if graph.leaf(current) is not None or current not in graph.driver:
                    level[current] = 0
                    stack.pop()
                    continue
                inputs = [n for _, n in graph.inputs(graph.driver[current][0]) if not n.startswith("1'b")]
                pending = [n for n in inputs if n not in level]
                if pending:
                    stack.extend(pending)
                    continue
                stack.pop()
                level[current] = 1 + max((level[n] for n in inputs), default=0)
        return level

    layout_level = {}
    for net, net_level in levels(old, [n for n in old.driver if not n.startswith("1'b")], {}).items():
        value = old.value(net)
        if net_level < layout_level.get(value, net_level + 1):
            layout_level[value] = net_level

    seen = set()
    queue = [net for _, _, net in endpoints if net in new.driver or net in new.netlist.ports]
    while queue and len(pool) < RECTIFY_POOL:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        pool.append(net)
        if net in new.driver and new.leaf(net) is None:
            queue.extend(n for _, n in new.inputs(new.driver[net][0]))
    new_level = levels(new, pool, layout_level)
    pool.sort(key=lambda net: (patch_cost(net), new_level[net], net))

    def fits(value, must_one, must_zero):
        return value & must_zero == 0 and ~value & must_one == 0

    # A replacement is a net of the new cones or its complement, else one
    # gate of a cheap net and another input of the point's gate, which
    # serves a select that the layout keeps (entry & ~cut | cut_status).
    combined = [net for net in pool if cost[net] <= RECTIFY_COMBINED_COST][:RECTIFY_COMBINED]

    def replacement(must_one, must_zero, others):
        best = None
        for net in pool:
            if best is not None and (cost[net], new_level[net]) >= best[1:]:
                break
            if fits(new.value(net), must_one, must_zero):
                best = (('net', net), cost[net], new_level[net])
            elif fits(new.value(net) ^ MASK, must_one, must_zero):
                best = (('not', net), cost[net] + 1, new_level[net] + 1)
        if best is not None and best[1] <= 1:
            return best[:2]
        for other in others:
            other_value = old.value(other)
            for other_invert in (False, True):
                side = other_value ^ (MASK if other_invert else 0)
                for net in combined:
                    if best is not None and cost[net] + 1 >= best[1]:
                        break
                    value = new.value(net)
                    for invert in (False, True):
                        operand = value ^ (MASK if invert else 0)
                        for kind in ('and', 'or'):
                            if fits(operand & side if kind == 'and' else operand | side, must_one, must_zero):
                                return ('gate', kind, net, invert, other, other_invert), cost[net] + 1
        return None if best is None else best[:2]

    def expected(end):
        if end in targets:
            return targets[end][1]
        if end[0] == 'port':
            return old.value(end[1])
        return old.value(old.netlist.cells[end[0]][1][end[1]][0])

    def end_value(value, end):
        return value(end[1]) if end[0] == 'port' else value(old.netlist.cells[end[0]][1][end[1]][0])

    # Each point with its replacement and the targets that it serves, with
    # other points (base) already replaced
    cones = {}
    local_nets = {}
    for point in points:
        if point[0] == 'net':
            cones[point] = forward_cone(old, [point[1]], None)
            local_nets[point] = []
            continue
        cones[point] = forward_cone(old, [], point[1])
        others = [net for pin, net in old.inputs(point[1]) if pin != point[2] and not net.startswith("1'b")]
        local = [(old.netlist.cells[point[1]][1][point[2]][0], 0)]
        while local:
            net, level = local.pop()
            if net.startswith("1'b") or net in others or len(others) >= 12:
                continue
            others.append(net)
            if level < 3 and net in old.driver and old.leaf(net) is None:
                local.extend((n, level + 1) for _, n in old.inputs(old.driver[net][0]))
        local_nets[point] = others

    def overrides(point, value, net_values, pin_values):
        nets, pins = dict(net_values), dict(pin_values)
        if point[0] == 'net':
            nets[point[1]] = value
        else:
            pins[(point[1], point[2])] = value
        return nets, pins

    def try_point(point, depth, base_nets={}, base_pins={}, base_cone=frozenset()):
        cone, ends = cones[point]
        if cone is None or not any(end in targets for end in ends):
            return None
        cone = cone | base_cone
        low = cone_values(old, cone, *overrides(point, 0, base_nets, base_pins))
        high = cone_values(old, cone, *overrides(point, MASK, base_nets, base_pins))
        must_one = must_zero = 0
        for end in ends:
            target = expected(end)
            low_miss = end_value(low, end) ^ target
            high_miss = end_value(high, end) ^ target
            if low_miss & high_miss:
                return None
            must_one |= low_miss
            must_zero |= high_miss
        if must_one & must_zero:
            return None
        choice = replacement(must_one, must_zero, local_nets[point])
        if choice is None:
            return None
        loads = list(old.loads[point[1]]) if point[0] == 'net' else [(point[1], point[2])]
        served = sorted(end for end in ends if end in targets)
        return (choice[1], -len(served), -depth, point, loads, choice[0], served, cone)

    found = [item for item in (try_point(point, depth) for point, depth in points.items()) if item is not None]

    # Cheapest points first, each taken while it serves a target still open
    found.sort(key=lambda item: (item[0] / -item[1], item[1], item[2], str(item[3])))
    def select(items, wanted):
        picked = []
        left = set(wanted)
        for item in sorted(items, key=lambda item: (item[0] / -item[1], item[1], item[2], str(item[3]))):
            if left & set(item[6]) and set(item[6]) <= left:
                picked.append(item)
                left -= set(item[6])
        return picked, left

    chosen, open_targets = select(found, targets)

    def choice_value(choice):
        if choice[0] == 'net':
            return new.value(choice[1])
        if choice[0] == 'not':
            return new.value(choice[1]) ^ MASK
        _, kind, net, invert, other, other_invert = choice
        operand = new.value(net) ^ (MASK if invert else 0)
        side = old.value(other) ^ (MASK if other_invert else 0)
        return operand & side if kind == 'and' else operand | side

    # All points together
    net_overrides = {}
    pin_overrides = {}
    cone = set()
    for _, _, _, point, _, choice, _, point_cone in chosen:
        value = choice_value(choice)
        if point[0] == 'net':
            net_overrides[point[1]] = value
        else:
            pin_overrides[(point[1], point[2])] = value
        cone |= point_cone
    together = cone_values(old, cone, net_overrides, pin_overrides)
    ends = set()
    for item in chosen:
        ends |= forward_cone(old, [item[3][1]] if item[3][0] == 'net' else [], item[3][1] if item[3][0] == 'pin' else None)[1]
    failed = [end for end in ends if end_value(together, end) != expected(end)]
    if failed:
        report.append(f'rectify_failed     {len(failed)} pins, endpoints kept at the registers')
        return endpoints

    served = set()
    result = []
    for _, _, _, point, loads, choice, targets_served, _ in chosen:
        served |= set(targets_served)
        net = make(choice)
        for cell, pin in loads:
            result.append((net_name(cell), pin, net))
        report.append(f'rectified  {point[0]} {net_name(point[1])}{"/" + point[2] if point[0] == "pin" else ""} '
                      f'for {len(targets_served)} endpoints, {len(loads)} loads')
    for instance, pin, net in endpoints:
        name = cells.get(instance)
        if name is not None and (name, pin) in served:
            continue
        result.append((instance, pin, net))
    report.append(f'rectify_points     {len(chosen)}')
    report.append(f'rectify_kept       {len(open_targets)}')
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest='step', required=True)
    cones_step = steps.add_parser('cones', help='changed registers and the patch module')
    cones_step.add_argument('--layout', required=True, help='netlist of the routed layout')
    cones_step.add_argument('--synth', required=True, help='synthesized netlist of the new RTL')
    cones_step.add_argument('--scope', action='append', required=True,
                            help='instance path of a changed module; registers elsewhere are kept')
    cones_step.add_argument('--patch', required=True, help='patch module to write')
    cones_step.add_argument('--patch-top', default='eco_patch')
    cones_step.add_argument('--width', type=int, default=2048, help='random patterns in each signature')
    cones_step.add_argument('--bands', type=int, default=0, help='bands of sparse and dense bus bits, 0 for none')
    cones_step.add_argument('--rectify', action='store_true', help='change the layout logic ahead of the registers')
    changes_step = steps.add_parser('changes', help='change script from the synthesized patch')
    changes_step.add_argument('--patch-netlist', required=True)
    changes_step.add_argument('--resolved', required=True, help='nets of the patch ports')
    changes_step.add_argument('--prefix', default='eco_')
    for step in (cones_step, changes_step):
        step.add_argument('--lib', action='append', required=True)
        step.add_argument('--out', required=True)
        step.add_argument('--summary', required=True)
    options = parser.parse_args()
    if options.step == 'changes':
        return changes(options)

    set_words(options.width, options.bands)
    library = read_library(options.lib)
    old = Graph(Netlist(options.layout), library)
    new = Graph(Netlist(options.synth), library)

    old_registers = registers(old)
    new_registers = registers(new)
    in_scope = lambda key: any(key.startswith(scope + '.') for scope in options.scope)
    gone = sorted(key for key in old_registers if in_scope(key) and key not in new_registers)
    if gone:
        raise SystemExit(f'eco_cones: registers gone from the new netlist: {gone[:5]}')

    # Registers whose next state changes, and the gates that they need.
    # Synthesis of the new RTL may group the clock gates otherwise, or free a
    # register from its gate. A layout gate then takes the OR of the new
    # enables of the registers that it serves (a constant 1 where one of them
    # is free), and each register whose own new enable differs from that
    # takes a hold mux on its data. The clock tree stays as it is.
    endpoints = []
    added = []
    changed = []
    virtual = {}
    old_served = collections.defaultdict(list)
    for key, old_name in old_registers.items():
        gate = gate_of(old, old_name)
        if gate is not None:
            old_served[net_name(gate)].append(key)

    def virtual_net(kind, nets, layout_value=None):
        name = f'eco$virtual${len(virtual)}'
        values = [new.value(net) for net in nets]
        if kind == 'layout':
            value = layout_value
        elif kind == 'or':
            value = 0
            for item in values:
                value |= item
        elif kind == 'and':
            value = MASK
            for item in values:
                value &= item
        elif kind == 'not':
            value = values[0] ^ MASK
        else:
            enable, data, hold = values
            value = (enable & data) | (~enable & MASK & hold)
        virtual[name] = (kind, nets)
        new.memo[name] = value
        return name

    def new_enable(key):
        gate = gate_of(new, new_registers[key])
        return "1'b1" if gate is None else enable_net(new, gate)

    def new_data(key):
        """Data that gives the register its new next state under an enable
        that holds its new one."""
        pins = new.netlist.cells[new_registers[key]][1]
        gate = gate_of(new, new_registers[key])
        if gate is None:
            return pins['D'][0]
        return virtual_net('mux', [enable_net(new, gate), pins['D'][0], pins['Q'][0]])

    def set_data(key, data):
        if new.value(data) != old.value(old.netlist.cells[old_registers[key]][1]['D'][0]):
            endpoints.append((key, 'D', data))

    touched_gates = set()
    for key, new_name in sorted(new_registers.items()):
        if not in_scope(key):
            continue
        new_gate = gate_of(new, new_name)
        data = new.netlist.cells[new_name][1]['D'][0]
        if key not in old_registers:
            # An added register goes on the free clock, so the enable of its
            # synthesized gate becomes a hold mux ahead of D.
            added.append((key, new_name))
            endpoints.append((key, 'D', data if new_gate is None else new_data(key)))
            continue
        old_name = old_registers[key]
        old_gate = gate_of(old, old_name)
        if next_state(new, new_name, new_gate) == next_state(old, old_name, old_gate):
            continue
        changed.append(key)
        if old_gate is None:
            set_data(key, new_data(key))
        else:
            touched_gates.add(net_name(old_gate))

    for gate_key in sorted(touched_gates):
        served = old_served[gate_key]
        outside = [key for key in served if not in_scope(key) or key not in new_registers]
        if outside:
            raise SystemExit(f'eco_cones: gate {gate_key} also serves {outside[0]}, outside the changed modules')
        old_gate = next(name for name in old.netlist.cells if net_name(name) == gate_key)
        enables = sorted({new_enable(key) for key in served}, key=lambda net: new.value(net))
        by_value = {}
        for net in enables:
            by_value.setdefault(new.value(net), net)
        enables = list(by_value.values())
        if len(enables) == 1:
            enable = enables[0]
        elif MASK in by_value:
            enable = "1'b1"
        else:
            enable = virtual_net('or', enables)
        enable_value = new.value(enable)
        if enable_value != old.value(enable_net(old, old_gate)):
            endpoints.append((gate_key, 'GATE', enable))
        for key in served:
            if key not in changed and enable_value == old.value(enable_net(old, old_gate)):
                continue
            if new.value(new_enable(key)) == enable_value:
                set_data(key, new.netlist.cells[new_registers[key]][1]['D'][0])
            else:
                set_data(key, new_data(key))

    report = []
    if options.rectify:
        layout_values = {old.value(net) for net in set(old.driver) | set(old.loads) if not net.startswith("1'b")}

        def make(choice):
            if choice[0] == 'net':
                return choice[1]
            if choice[0] == 'not':
                return virtual_net('not', [choice[1]])
            _, kind, net, invert, other, other_invert = choice
            operand = virtual_net('not', [net]) if invert else net
            side = virtual_net('layout', [], old.value(other))
            if other_invert:
                side = virtual_net('not', [side])
            return virtual_net(kind, [operand, side])

        endpoints = rectify(old, new, endpoints, layout_values, make, report)

    # Signatures that the layout has, kept only for those that the new
    # cones need
    wanted = {}
    resets = [new.netlist.cells[new_name][1]['RESET_B'][0] for _, new_name in added]
    stack = [net for _, _, net in endpoints] + resets
    while stack:
        net = stack.pop()
        if net in wanted:
            continue
        wanted[net] = new.value(net)
        if net in virtual:
            stack.extend(virtual[net][1])
        elif new.leaf(net) is None:
            stack.extend(input_net for _, input_net in new.inputs(new.driver[net][0]))
    needed = set(wanted.values())
    layout_nets = collections.defaultdict(list)
    for net in set(old.driver) | set(old.loads):
        if net.startswith("1'b"):
            continue
        value = old.value(net)
        if value in needed and value not in (0, MASK):
            layout_nets[value].append(net)

    # Gates to copy, down to nets that the layout already has
    order = []
    virtual_order = []
    copied = set()
    references = {}
    stack = [net for _, _, net in endpoints] + resets
    while stack:
        net = stack.pop()
        if net in references:
            continue
        value = wanted[net]
        leaf = None if net in virtual else new.leaf(net)
        if value == 0 or value == MASK:
            references[net] = 'const ' + ('1' if value else '0')
        elif value in layout_nets:
            references[net] = 'layout {' + ' '.join('{' + net_name(n) + '}' for n in sorted(layout_nets[value])) + '}'
        elif leaf is not None:
            references[net] = leaf
        else:
            references[net] = f'new {net}'
            if net in virtual:
                virtual_order.append(net)
                stack.extend(virtual[net][1])
                continue
            name = new.driver[net][0]
            if name not in copied:
                copied.add(name)
                order.append(name)
            stack.extend(input_net for _, input_net in new.inputs(name))

    # Outputs of added registers exist only once the layout session has made
    # them, under their synthesized names. A name that the layout already
    # has, as one that an earlier ECO left can, is replaced by the
    # register's own.
    layout_nets = {net_name(net) for _, pins in old.netlist.cells.values() for nets in pins.values() for net in nets}
    added_q = {}
    for key, new_name in added:
        name = net_name(new.netlist.cells[new_name][1]['Q'][0])
        if name in layout_nets:
            name = re.sub(r'\$_[A-Z0-9_]+_$', '', key) + '_q'
            if name in layout_nets:
                raise SystemExit(f'eco_cones: no free name for the output of added register {key}')
        added_q[key] = name
    added_outputs = {}
    for key, new_name in added:
        added_outputs['pin {' + key + '} Q'] = 'added {' + added_q[key] + '}'
    for net, reference in references.items():
        references[net] = added_outputs.get(reference, reference)

    # Patch module: the copied cones as plain logic, whose inputs are the
    # nets that the layout has and whose outputs feed the endpoints
    inputs = {}
    outputs = {}
    wires = {}

    def operand(net):
        reference = references[net]
        if reference.startswith('const'):
            return "1'b" + reference[-1]
        if reference.startswith('new'):
            return wires.setdefault(net, f'w{len(wires)}')
        return inputs.setdefault(reference, f'p_in_{len(inputs)}')

    assigns = []
    for name in reversed(order):
        master, pins = new.netlist.cells[name]
        for pin, (direction, function) in sorted(library[master].items()):
            if direction != 'output' or pin not in pins:
                continue
            expression = function
            for input_pin, input_net in sorted(new.inputs(name), key=lambda item: -len(item[0])):
                expression = re.sub(r'\b' + input_pin + r'\b', '@' + operand(input_net) + '@', expression)
            expression = expression.replace('@', '').replace('!', '~').replace('*', '&').replace('+', '|')
            assigns.append((operand(pins[pin][0]), expression))
    for net in virtual_order:
        kind, nets = virtual[net]
        if kind == 'or':
            expression = ' | '.join(operand(item) for item in nets)
        elif kind == 'and':
            expression = ' & '.join(operand(item) for item in nets)
        elif kind == 'not':
            expression = '~' + operand(nets[0])
        else:
            enable, data, hold = (operand(item) for item in nets)
            expression = f'({enable} & {data}) | (~{enable} & {hold})'
        assigns.append((operand(net), expression))
    for _, _, net in endpoints:
        if references[net].startswith('new'):
            outputs.setdefault(net, f'p_out_{len(outputs)}')
    ports = list(inputs.values()) + list(outputs.values())
    with open(options.patch, 'w') as out:
        out.write('// generated by scripts/eco_cones.py from ' + options.synth + '\n')
        out.write(f'module {options.patch_top} (\n    ' + ',\n    '.join(ports) + '\n);\n')
        for port in inputs.values():
            out.write(f'    input  wire {port};\n')
        for port in outputs.values():
            out.write(f'    output wire {port};\n')
        for wire in wires.values():
            out.write(f'    wire        {wire};\n')
        for target, expression in assigns:
            out.write(f'    assign {target} = {expression};\n')
        for net, port in outputs.items():
            out.write(f'    assign {port} = {operand(net)};\n')
        out.write('endmodule\n')

    # Ports of the patch, the endpoints and the added registers, in the
    # terms that the layout session resolves
    with open(options.out, 'w') as out:
        out.write('# generated by scripts/eco_cones.py from ' + options.synth + '\n')
        for reference, port in inputs.items():
            out.write(f'patch_input {port} {reference}\n')
        for net, port in outputs.items():
            out.write(f'patch_output {port}\n')
        for key, new_name in added:
            master, pins = new.netlist.cells[new_name]
            out.write(f'patch_register {{{key}}} {master} {{{added_q[key]}}} {references[pins["RESET_B"][0]]}\n')
        for instance, pin, net in endpoints:
            reference = references[net]
            if reference.startswith('new'):
                out.write(f'patch_endpoint {{{instance}}} {pin} port {outputs[net]}\n')
            else:
                out.write(f'patch_endpoint {{{instance}}} {pin} {reference}\n')

    with open(options.summary, 'w') as summary:
        summary.write(f'registers_changed  {len(changed)}\n')
        for line in report:
            summary.write(line + '\n')
        summary.write(f'data_changed       {sum(1 for e in endpoints if e[1] == "D")}\n')
        summary.write(f'gates_changed      {sum(1 for e in endpoints if e[1] == "GATE")}\n')
        summary.write(f'hold_muxes         {sum(1 for kind, _ in virtual.values() if kind == "mux")}\n')
        summary.write(f'registers_added    {len(added)}\n')
        summary.write(f'cells_in_cones     {len(order)}\n')
        summary.write(f'patch_inputs       {len(inputs)}\n')
        summary.write(f'patch_outputs      {len(outputs)}\n')
        for instance, pin, _ in endpoints:
            summary.write(f'endpoint  {instance}/{pin}\n')
        for key, new_name in added:
            summary.write(f'added     {key} {new.netlist.cells[new_name][0]}\n')
    return 0


# ----------------------------------------------------------------------------
# Change script from the synthesized patch
# ----------------------------------------------------------------------------
def changes(options):
    """Cells of the synthesized patch, joined to the nets that the layout
    session resolved for its ports."""
    library = read_library(options.lib)
    patch = Netlist(options.patch_netlist)
    resolved = {}
    registers_lines = []
    endpoint_lines = []
    for line in open(options.resolved):
        fields = line.split(None, 1)
        if not fields:
            continue
        if fields[0] == 'register':
            registers_lines.append(line.strip())
        elif fields[0] == 'endpoint':
            endpoint_lines.append(line.strip())
        else:
            resolved[fields[0]] = fields[1].strip()

    nets = {}

    def reference(net):
        if net.startswith("1'b"):
            return 'const ' + net[-1]
        if net in patch.ports:
            if patch.ports[net] == 'input':
                return resolved[net]
            return nets.setdefault(net, f'new {options.prefix}net{len(nets)}')
        return nets.setdefault(net, f'new {options.prefix}net{len(nets)}')

    for alias, target in patch.aliases.items():
        if patch.ports.get(alias) == 'output' and patch.ports.get(target) == 'input':
            raise SystemExit(f'eco_cones: patch output {alias} is its input {target}')

    counts = collections.Counter()
    with open(options.out, 'w') as out:
        out.write('# generated by scripts/eco_cones.py from ' + options.patch_netlist + '\n')
        for line in registers_lines:
            out.write('eco_' + line + '\n')
        for index, (name, (master, pins)) in enumerate(sorted(patch.cells.items())):
            if master not in library:
                raise SystemExit(f'eco_cones: no Liberty view of {master} in the patch')
            counts[master] += 1
            out.write(f'eco_cell {options.prefix}{index} {master}\n')
            for pin, pin_nets in sorted(pins.items()):
                net = patch.aliases.get(pin_nets[0], pin_nets[0])
                out.write(f'eco_connect {options.prefix}{index} {pin} {reference(net)}\n')
        for line in endpoint_lines:
            fields = line.split()
            kind = fields[3]
            if kind == 'port':
                port = fields[4]
                target = patch.aliases.get(port, port)
                out.write(f'eco_endpoint {fields[1]} {fields[2]} {reference(target)}\n')
            else:
                out.write(f'eco_endpoint {" ".join(fields[1:])}\n')
    with open(options.summary, 'a') as summary:
        summary.write(f'patch_cells        {sum(counts.values())}\n')
        for master, count in sorted(counts.items()):
            summary.write(f'patch     {master} {count}\n')
    return 0


if __name__ == '__main__':
    sys.exit(main())
