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


def leaf_word(key):
    return int.from_bytes(hashlib.shake_256(key.encode()).digest(WIDTH // 8), 'little')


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

    def virtual_net(kind, nets):
        name = f'eco$virtual${len(virtual)}'
        values = [new.value(net) for net in nets]
        if kind == 'or':
            value = 0
            for item in values:
                value |= item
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
            if new_gate is not None:
                raise SystemExit(f'eco_cones: added register {key} is behind a clock gate')
            added.append((key, new_name))
            endpoints.append((key, 'D', data))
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
    # them, under their synthesized names
    added_outputs = {}
    for key, new_name in added:
        q_net = new.netlist.cells[new_name][1]['Q'][0]
        added_outputs['pin {' + key + '} Q'] = 'added {' + net_name(q_net) + '}'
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
            out.write(f'patch_register {{{key}}} {master} {{{net_name(pins["Q"][0])}}} {references[pins["RESET_B"][0]]}\n')
        for instance, pin, net in endpoints:
            reference = references[net]
            if reference.startswith('new'):
                out.write(f'patch_endpoint {{{instance}}} {pin} port {outputs[net]}\n')
            else:
                out.write(f'patch_endpoint {{{instance}}} {pin} {reference}\n')

    with open(options.summary, 'w') as summary:
        summary.write(f'registers_changed  {len(changed)}\n')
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
