#!/usr/bin/env python3
# Scan shift simulation of the final netlists

import argparse
import gzip
import json
import os
import random
import re
import select
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
FLOW_HOME = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
WORK = os.path.join(ROOT, 'build', 'scan_shift')

LIBERTY_FILES = [
    'asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz', 'asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz',
    'asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz', 'asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz',
    'asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz', 'asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz',
    'asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib', 'asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib',
    'asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz', 'asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz',
]
MACRO_MODELS = {
    'fakeregfile_128x64': 'rtl/mem/fakeregfile_128x64.sv',
    'fakeregfile_64x64': 'rtl/mem/fakeregfile_64x64.sv',
}

# The levels: chains, clocks and resets at their ports, and the partitions they instantiate
LEVELS = {
    'aca_tile': {'chains': 4, 'clocks': ['core_clk'], 'resets': ['core_rst_n'], 'blocks': []},
    'aca_frontend': {'chains': 4, 'clocks': ['core_clk'], 'resets': ['core_rst_n'], 'blocks': []},
    'aca_top': {'chains': 5, 'clocks': ['core_clk', 'apb_pclk'], 'resets': ['core_rst_n', 'apb_presetn'],
                'blocks': ['aca_tile', 'aca_frontend']},
}

RESET_CYCLES = 8
SETTLE_CYCLES = 4


class CheckError(Exception):
    """A check that cannot run or that fails as a whole"""


def say(message):
    print(f'scan_shift: {message}', flush=True)


# ----------------------------------------------------------------------------------------------
# Cell models from Liberty

ICG_MODEL = '''
// Integrated clock gate: the enable (ENA | SE) is latched while CLK is low, GCLK = CLK & latch
module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg IQ;
  always @(CLK or ENA or SE)
    if (!CLK) IQ = ENA | SE;
  assign GCLK = CLK & IQ;
endmodule
'''


def open_text(path):
    if path.endswith('.gz'):
        return gzip.open(path, 'rt', errors='replace')
    return open(path, errors='replace')


def strip_quotes(value):
    value = value.strip()
    if len(value) >= 2 and value[0] == '"' and value[-1] == '"':
        return value[1:-1]
    return value


def parse_liberty(path, cells):
    """Collect each cell's pins (direction, function), ff, latch and statetable groups"""
    header = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
    attribute = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;')
    stack = []
    cell = None
    with open_text(path) as stream:
        for line in stream:
            stripped = line.lstrip()
            if not stripped or stripped[0] == '"':
                continue
            if '{' not in line and '}' not in line:
                if cell is None or ':' not in line:
                    continue
                match = attribute.match(line)
                if not match:
                    continue
                name, value = match.group(1), strip_quotes(match.group(2))
                top = stack[-1]
                if top[0] == 'pin' and len(stack) >= 2 and stack[-2][0] == 'cell':
                    if name in ('direction', 'function', 'state_function'):
                        cell['pins'][top[1]][name] = value
                elif top[0] in ('ff', 'latch') and stack[-2][0] == 'cell':
                    cell[top[0]][name] = value
                continue
            text = re.sub(r'"[^"]*"', '""', line)
            opens = text.count('{')
            closes = text.count('}')
            match = header.match(line)
            if match and opens:
                kind, args = match.group(1), match.group(2).strip()
                if kind == 'cell' and len(stack) == 1:
                    cell = {'name': strip_quotes(args), 'pins': {}, 'ff': None, 'latch': None,
                            'statetable': None, 'file': os.path.basename(path)}
                    cells[cell['name']] = cell
                elif cell is not None and len(stack) == 2:
                    if kind == 'pin':
                        cell['pins'][strip_quotes(args)] = {}
                    elif kind in ('ff', 'latch'):
                        cell[kind] = {'vars': [strip_quotes(a) for a in args.split(',')]}
                    elif kind == 'statetable':
                        cell['statetable'] = args
                stack.append((kind, strip_quotes(args)))
                opens -= 1
            for _ in range(opens):
                stack.append(('', ''))
            for _ in range(closes):
                if stack:
                    kind = stack.pop()[0]
                    if kind == 'cell' and len(stack) == 1:
                        cell = None


def liberty_expression(text):
    """Translate a Liberty function to a Verilog expression"""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if not tokens and text.strip():
        raise CheckError(f'cannot read the Liberty function "{text}"')
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in ('+', '|'):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else '(' + ' | '.join(terms) + ')'

    def parse_xor():
        terms = [parse_and()]
        while peek() == '^':
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else '(' + ' ^ '.join(terms) + ')'

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ('+', '|', '^', ')'):
            if peek() in ('*', '&'):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else '(' + ' & '.join(terms) + ')'

    def parse_unary():
        token = peek()
        if token == '!':
            take()
            result = '~' + parse_unary()
        elif token == '(':
            take()
            result = parse_or()
            if peek() != ')':
                raise CheckError(f'unbalanced Liberty function "{text}"')
            take()
        elif token is None or token in "*&+|^)'":
            raise CheckError(f'cannot read the Liberty function "{text}"')
        else:
            take()
            result = "1'b1" if token == '1' else "1'b0" if token == '0' else token
        while peek() == "'":
            take()
            result = '~' + result
        return result

    result = parse_or()
    if position != len(tokens):
        raise CheckError(f'cannot read the Liberty function "{text}"')
    return result


def cell_model(cell):
    """Verilog model of one Liberty cell, or None when the cell has no logic (fill, tap, decap)"""
    name = cell['name']
    pins = {pin: attrs for pin, attrs in cell['pins'].items()
            if attrs.get('direction') in ('input', 'output', 'inout')}
    inputs = [pin for pin, attrs in pins.items() if attrs['direction'] == 'input']
    outputs = [pin for pin, attrs in pins.items() if attrs['direction'] != 'input']
    if cell['statetable'] is not None:
        if name.startswith('ICG') and set(inputs) == {'CLK', 'ENA', 'SE'} and outputs == ['GCLK']:
            return ICG_MODEL.format(name=name)
        return f'// {name}: state table not modeled\n'
    if not pins:
        return None
    lines = [f'module {name} ({", ".join(outputs + inputs)});']
    if inputs:
        lines.append(f'  input {", ".join(inputs)};')
    lines.append(f'  output {", ".join(outputs)};')
    for kind in ('ff', 'latch'):
        group = cell[kind]
        if group is None:
            continue
        state, state_bar = (group['vars'] + [''])[:2]
        if state in pins or state_bar in pins:
            raise CheckError(f'{name}: state variable shares a pin name')
        lines.append(f'  reg {state};')
        if state_bar:
            lines.append(f'  wire {state_bar} = ~{state};')
        if kind == 'ff':
            lines.append(f'  wire {state}_clk = {liberty_expression(group["clocked_on"])};')
            lines.append(f'  wire {state}_next = {liberty_expression(group["next_state"])};')
            events = [f'posedge {state}_clk']
            body = f'{state} <= `SCAN_SHIFT_DELAY {state}_next;'
            if 'clear' in group or 'preset' in group:
                clear = liberty_expression(group.get('clear', '0'))
                preset = liberty_expression(group.get('preset', '0'))
                both = {'L': "1'b0", 'H': "1'b1", 'N': state, 'T': f'~{state}',
                        'X': "1'bx"}[group.get('clear_preset_var1', 'L')]
                lines.append(f'  wire {state}_clear = {clear};')
                lines.append(f'  wire {state}_preset = {preset};')
                events += [f'posedge {state}_clear', f'posedge {state}_preset']
                body = (f'if ({state}_clear && {state}_preset) {state} <= `SCAN_SHIFT_DELAY {both};\n'
                        f'    else if ({state}_clear) {state} <= `SCAN_SHIFT_DELAY 1\'b0;\n'
                        f'    else if ({state}_preset) {state} <= `SCAN_SHIFT_DELAY 1\'b1;\n'
                        f'    else {body}')
            lines.append(f'  always @({" or ".join(events)})')
            lines.append(f'    {body}')
        else:
            if 'clear' in group or 'preset' in group:
                raise CheckError(f'{name}: latch with clear or preset not modeled')
            lines.append(f'  always @*')
            lines.append(f'    if ({liberty_expression(group["enable"])}) '
                         f'{state} = {liberty_expression(group["data_in"])};')
    for pin in outputs:
        function = pins[pin].get('function')
        if function is None:
            return f'// {name}: output {pin} has no function\n'
        lines.append(f'  assign {pin} = {liberty_expression(function)};')
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def cell_library():
    """Parse the kit's Liberty files once; return the cells and the path of the generated models"""
    folder = os.path.join(WORK, 'models')
    os.makedirs(folder, exist_ok=True)
    paths = [os.path.join(FLOW_HOME, 'platforms', 'asap7', 'lib', 'NLDM', name) for name in LIBERTY_FILES]
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f'Liberty file {path} is missing')
    key = json.dumps([[path, os.path.getsize(path), os.path.getmtime(path)] for path in paths]
                     + [os.path.getmtime(os.path.abspath(__file__))])
    cache = os.path.join(folder, 'cells.json')
    models = os.path.join(folder, 'asap7_cells.v')
    if os.path.isfile(cache) and os.path.isfile(models):
        with open(cache) as stream:
            data = json.load(stream)
        if data.get('key') == key:
            return data['cells'], models
    say('reading the ASAP7 Liberty files for cell models')
    cells = {}
    for path in paths:
        parse_liberty(path, cells)
    summary = {}
    with open(models + '.new', 'w') as stream:
        stream.write('// ASAP7 cell models for the scan shift simulation, generated by scripts/scan_shift.py\n'
                     '// from the TT Liberty files; ICG* from the model in the script\n'
                     '`timescale 1ns/1ps\n'
                     '`ifdef SCAN_SHIFT_UNIT_DELAY\n`define SCAN_SHIFT_DELAY #1\n'
                     '`else\n`define SCAN_SHIFT_DELAY\n`endif\n')
        for name in sorted(cells):
            cell = cells[name]
            model = cell_model(cell)
            modeled = model is not None and not model.startswith('//')
            if model is not None:
                stream.write(model)
            pins = {pin: attrs.get('direction') for pin, attrs in cell['pins'].items()
                    if attrs.get('direction') in ('input', 'output', 'inout')}
            summary[name] = {'pins': pins, 'modeled': modeled,
                             'functions': {pin: attrs['function'] for pin, attrs in cell['pins'].items()
                                           if 'function' in attrs and pins.get(pin) == 'output'},
                             'sequential': cell['ff'] is not None or cell['latch'] is not None
                             or cell['statetable'] is not None}
    os.replace(models + '.new', models)
    with open(cache, 'w') as stream:
        json.dump({'key': key, 'cells': summary}, stream)
    say(f'{len(summary)} cells modeled in {os.path.relpath(models, ROOT)}')
    return summary, models


# ----------------------------------------------------------------------------------------------
# Structural netlist

TOKEN = re.compile(r"""\s*(?:
    (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=\#])
  )""", re.X)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # port names in order
        self.directions = {}       # port name -> input/output/inout
        self.ranges = {}           # vector name -> (msb, lsb)
        self.instances = []        # dicts: cell, name, pins {pin: [bits]}, spans {pin: (start, end)}, span
        self.assigns = []          # (lhs bits, rhs bits)

    def port_bits(self, port):
        if port in self.ranges:
            msb, lsb = self.ranges[port]
            step = -1 if msb >= lsb else 1
            return [f'{port}[{i}]' for i in range(msb, lsb + step, step)]
        return [port]


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', lambda m: ' ' * len(m.group(0)), text, flags=re.S)
    text = re.sub(r'//[^\n]*', lambda m: ' ' * len(m.group(0)), text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == '':
                break
            line = text.count('\n', 0, position) + 1
            raise CheckError(f'unexpected text at line {line}: {text[position:position + 40]!r}')
        kind = match.lastgroup
        tokens.append((kind, match.group(kind), match.start(kind), match.end(kind)))
        position = match.end()
    return tokens


def parse_netlist(path):
    """Parse a structural Verilog netlist into modules"""
    if not os.path.isfile(path):
        raise CheckError(f'netlist {path} is missing')
    with open(path, errors='replace') as stream:
        text = stream.read()
    tokens = tokenize(text)
    modules = {}
    index = 0

    def error(message):
        line = text.count('\n', 0, tokens[min(index, len(tokens) - 1)][2]) + 1
        raise CheckError(f'{path}:{line}: {message}')

    def peek(offset=0):
        return tokens[index + offset][1] if index + offset < len(tokens) else None

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            error('unexpected end of file')
        token = tokens[index]
        if expected is not None and token[1] != expected:
            error(f'expected "{expected}", found "{token[1]}"')
        index += 1
        return token

    def identifier():
        kind, value, _, _ = take()
        if kind == 'escaped':
            return value
        if kind != 'name':
            error(f'expected a name, found "{value}"')
        return value

    def number():
        kind, value, _, _ = take()
        if kind != 'number' or "'" in value:
            error(f'expected a number, found "{value}"')
        return int(value)

    def constant_bits(value):
        value = value.replace(' ', '')
        width_text, rest = value.split("'")
        width = int(width_text)
        base = rest.lstrip('sS')[0].lower()
        digits = rest.lstrip('sS')[1:].replace('_', '')
        if base == 'b':
            bits = digits
        elif base == 'h':
            bits = ''.join('xxxx' if d in 'xX' else 'zzzz' if d in 'zZ?' else format(int(d, 16), '04b')
                           for d in digits)
        elif base == 'o':
            bits = ''.join(format(int(d, 8), '03b') for d in digits)
        else:
            bits = format(int(digits), 'b')
        bits = bits.rjust(width, '0')[-width:]
        return [f"1'b{b.lower()}" for b in bits]

    def expression(module):
        """Bits of an expression, most significant first"""
        kind, value, _, _ = tokens[index]
        if value == '{':
            take('{')
            bits = []
            while True:
                bits += expression(module)
                if peek() == ',':
                    take(',')
                    continue
                take('}')
                return bits
        if kind == 'number':
            take()
            if "'" not in value:
                return constant_bits(f"32'd{value}")
            return constant_bits(value)
        name = identifier()
        if peek() == '[':
            take('[')
            msb = number()
            if peek() == ':':
                take(':')
                lsb = number()
                take(']')
                step = -1 if msb >= lsb else 1
                return [f'{name}[{i}]' for i in range(msb, lsb + step, step)]
            take(']')
            return [f'{name}[{msb}]']
        return module.port_bits(name)

    while index < len(tokens):
        if peek() != 'module':
            error(f'expected "module", found "{peek()}"')
        take('module')
        module = Module(identifier())
        if module.name in modules:
            error(f'module {module.name} is defined twice')
        modules[module.name] = module
        if peek() == '(':
            take('(')
            while peek() != ')':
                module.ports.append(identifier())
                if peek() == ',':
                    take(',')
                elif peek() != ')':
                    error(f'expected "," or ")" in the port list, found "{peek()}"')
            take(')')
        take(';')
        while True:
            word = peek()
            if word is None:
                error(f'module {module.name} has no endmodule')
            if word == 'endmodule':
                take()
                break
            if word in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                take()
                if peek() == 'wire':
                    take()
                vector = None
                if peek() == '[':
                    take('[')
                    msb = number()
                    take(':')
                    lsb = number()
                    take(']')
                    vector = (msb, lsb)
                while True:
                    name = identifier()
                    if vector is not None:
                        module.ranges[name] = vector
                    if word in ('input', 'output', 'inout'):
                        module.directions[name] = word
                    if peek() == ',':
                        take(',')
                        continue
                    take(';')
                    break
                continue
            if word == 'assign':
                take()
                left = expression(module)
                take('=')
                right = expression(module)
                take(';')
                if len(left) != len(right):
                    error(f'assign of {len(right)} bits to {len(left)} bits')
                module.assigns.append((left, right))
                continue
            # An instance
            start = tokens[index][2]
            cell = identifier()
            if peek() == '#':
                error('parameterized instances are not expected in a final netlist')
            name = identifier()
            take('(')
            pins = {}
            spans = {}
            while peek() != ')':
                take('.')
                pin = identifier()
                take('(')
                expr_start = tokens[index][2]
                if peek() == ')':
                    bits = []
                    expr_end = expr_start
                else:
                    bits = expression(module)
                    expr_end = tokens[index - 1][3]
                take(')')
                if pin in pins:
                    error(f'pin {pin} of {name} is connected twice')
                pins[pin] = bits
                spans[pin] = (expr_start, expr_end)
                if peek() == ',':
                    take(',')
                elif peek() != ')':
                    error(f'expected "," or ")" after pin {pin} of {name}, found "{peek()}"')
            take(')')
            end = take(';')[3]
            module.instances.append({'cell': cell, 'name': name, 'pins': pins, 'spans': spans,
                                     'span': (start, end)})
    if not modules:
        raise CheckError(f'{path}: no module found')
    return modules, text


# ----------------------------------------------------------------------------------------------
# Chain tracing

class Design:
    """Connectivity of one module: nets (bits, merged through assigns), drivers and loads"""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks       # block module name -> its traced Level
        parent = {}

        def find(bit):
            root = bit
            while parent.get(root, root) != root:
                root = parent[root]
            while parent.get(bit, bit) != root:
                parent[bit], bit = root, parent[bit]
            return root

        for left, right in module.assigns:
            for a, b in zip(left, right):
                if b.startswith("1'b"):
                    continue
                ra, rb = find(a), find(b)
                if ra != rb:
                    # keep a constant or a port bit as the representative
                    if self.is_port_bit(rb):
                        parent[ra] = rb
                    else:
                        parent[rb] = ra
        self.find = find
        self.drivers = {}
        self.loads = {}
        self.ports_on = {}         # net -> port bits (with direction)
        for port in module.ports:
            direction = module.directions.get(port)
            if direction is None:
                raise CheckError(f'{module.name}: port {port} has no direction')
            for bit in module.port_bits(port):
                net = find(bit)
                self.ports_on.setdefault(net, []).append((bit, direction))
                if direction == 'input':
                    self.drivers.setdefault(net, []).append(('port', bit))
        for left, right in module.assigns:
            for a, b in zip(left, right):
                if a.startswith("1'b"):
                    raise CheckError(f'{module.name}: assign to a constant')
                if b.startswith("1'b"):
                    self.drivers.setdefault(find(a), []).append(('constant', b))
        self.instances = {}
        for inst in module.instances:
            self.instances[inst['name']] = inst
            directions = self.pin_directions(inst)
            for pin, bits in inst['pins'].items():
                direction = directions.get(pin)
                if direction is None:
                    raise CheckError(f'{module.name}: {inst["cell"]} {inst["name"]} has no pin {pin}')
                if inst['cell'] in blocks:
                    port_bits = blocks[inst['cell']].module.port_bits(pin)
                elif inst['cell'] in MACRO_MODELS:
                    port_bits = macro_module(inst['cell']).port_bits(pin)
                else:
                    port_bits = [pin]
                if bits and len(bits) != len(port_bits):
                    raise CheckError(f'{module.name}: {inst["name"]}.{pin} connects {len(bits)} bits, '
                                     f'the port has {len(port_bits)}')
                for port_bit, bit in zip(port_bits, bits):
                    net = find(bit)
                    if direction == 'output':
                        self.drivers.setdefault(net, []).append((inst['name'], port_bit))
                    else:
                        self.loads.setdefault(net, []).append((inst['name'], port_bit))

    def is_port_bit(self, bit):
        name = bit.split('[')[0] if not bit.startswith('\\') else bit
        return name in self.module.directions

    def pin_directions(self, inst):
        cell = inst['cell']
        if cell in self.blocks:
            module = self.blocks[cell].module
            return {port: module.directions[port] for port in module.ports}
        if cell in MACRO_MODELS:
            module = macro_module(cell)
            return {port: module.directions[port] for port in module.ports}
        if cell not in self.cells:
            raise CheckError(f'{self.module.name}: cell {cell} ({inst["name"]}) is in no Liberty file')
        return self.cells[cell]['pins']

    def pin_net(self, inst, pin):
        bits = inst['pins'].get(pin)
        if not bits:
            return None
        return self.find(bits[0])

    def transparent(self, inst):
        """Parity of a one-input, one-output buffer or inverter, else None"""
        cell = self.cells.get(inst['cell'])
        if cell is None or cell['sequential']:
            return None
        inputs = [p for p, d in cell['pins'].items() if d == 'input']
        outputs = [p for p, d in cell['pins'].items() if d == 'output']
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = cell['functions'].get(outputs[0], '').replace(' ', '')
        pin = inputs[0]
        if function in (pin, f'({pin})'):
            return 0, pin, outputs[0]
        if function in (f'!{pin}', f'(!{pin})', f'!({pin})', f"{pin}'"):
            return 1, pin, outputs[0]
        return None

    def driver_check(self, net, errors, where):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            names = ', '.join(f'{a}.{b}' if a not in ('port', 'constant') else f'{a} {b}'
                              for a, b in drivers) or 'nothing'
            errors.append(f'{where}: net {net} has {len(drivers)} drivers ({names})')


class Level:
    """A traced module: its chains and its scan flops"""

    def __init__(self, name, module, cells, blocks):
        self.name = name
        self.module = module
        self.design = Design(module, cells, blocks)
        self.chains = []
        self.flops = [inst['name'] for inst in module.instances
                      if inst['cell'] in cells and 'SI' in cells[inst['cell']]['pins']
                      and cells[inst['cell']]['sequential']]
        self.other_sequential = [inst['name'] for inst in module.instances
                                 if inst['cell'] in cells and cells[inst['cell']]['sequential']
                                 and 'SI' not in cells[inst['cell']]['pins']
                                 and not inst['cell'].startswith('ICG')]

    def total_flops(self):
        count = len(self.flops)
        for inst in self.module.instances:
            if inst['cell'] in self.design.blocks:
                count += self.design.blocks[inst['cell']].total_flops()
        return count


def clock_domain(design, inst, cache):
    """Follow a flop's CLK back through buffers, inverters and clock gates to a port"""
    return source_port(design, design.pin_net(inst, 'CLK'), cache)


def source_port(design, net, cache):
    """Follow a net back through buffers, inverters and clock gates (CLK to GCLK) to an input port"""
    seen = set()
    while net is not None and net not in seen:
        if net in cache:
            return cache[net]
        seen.add(net)
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            break
        source, pin = drivers[0]
        if source == 'port':
            for item in seen:
                cache[item] = pin
            return pin
        if source == 'constant':
            break
        driver = design.instances[source]
        transparent = design.transparent(driver)
        if transparent is not None:
            net = design.pin_net(driver, transparent[1])
        elif driver['cell'].startswith('ICG'):
            net = design.pin_net(driver, 'CLK')
        else:
            break
    for item in seen:
        cache[item] = None
    return None


def follow(design, net, errors, where):
    """From a net, through buffers and inverters, to the next chain element.
    Returns a list of (kind, item, parity) with kind 'si' (instance), 'out' (port bit) or
    'block' (instance, port bit)."""
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        net, parity = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        design.driver_check(net, errors, where)
        for bit, direction in design.ports_on.get(net, []):
            if direction == 'output' and re.match(r'^scan_out\[\d+\]$', bit):
                found.append(('out', bit, parity))
        for name, pin in design.loads.get(net, []):
            inst = design.instances[name]
            if inst['cell'] in design.blocks:
                if re.match(r'^scan_in\[\d+\]$', pin):
                    found.append(('block', (name, pin), parity))
                continue
            cell = design.cells.get(inst['cell'])
            if cell is None:
                continue
            if pin == 'SI' and cell['sequential']:
                found.append(('si', name, parity))
                continue
            transparent = design.transparent(inst)
            if transparent is not None:
                out_net = design.pin_net(inst, transparent[2])
                if out_net is not None:
                    queue.append((out_net, parity ^ transparent[0]))
    return found


def trace_level(level):
    """Trace every chain of a level; each chain gets length, parity, domain and errors"""
    design = level.design
    module = level.module
    count = LEVELS[level.name]['chains'] if level.name in LEVELS else len(module.port_bits('scan_in'))
    if 'scan_in' not in module.directions or 'scan_out' not in module.directions:
        raise CheckError(f'{module.name} has no scan_in or scan_out port')
    widths = (len(module.port_bits('scan_in')), len(module.port_bits('scan_out')))
    if widths != (count, count):
        raise CheckError(f'{module.name}: scan_in and scan_out have {widths[0]} and {widths[1]} bits, '
                         f'expected {count}')
    on_chain = {}
    domain_cache = {}
    enable_cache = {}
    chains = []
    for chain in range(count):
        errors = []
        where = f'{module.name} chain {chain}'
        net = design.find(f'scan_in[{chain}]')
        if design.ports_on.get(net) is None:
            errors.append(f'{where}: scan_in[{chain}] is not connected')
        length = 0
        parity = 0
        own = 0
        domains = set()
        path = []
        end = None
        while True:
            found = follow(design, net, errors, where)
            if not found:
                errors.append(f'{where}: the chain ends at net {net} after {length} flops, '
                              f'without reaching a scan_out')
                break
            if len(found) > 1:
                items = ', '.join(f'{k} {i}' for k, i, _ in found[:4])
                errors.append(f'{where}: net {net} forks to {len(found)} chain elements ({items})')
                break
            kind, item, hop = found[0]
            parity ^= hop
            if kind == 'out':
                end = item
                if item != f'scan_out[{chain}]':
                    errors.append(f'{where}: the chain from scan_in[{chain}] ends at {item}')
                break
            if kind == 'si':
                inst = design.instances[item]
                if item in on_chain:
                    errors.append(f'{where}: flop {item} is reached twice (already on chain {on_chain[item]})')
                    break
                on_chain[item] = chain
                length += 1
                own += 1
                parity ^= 1
                path.append(item)
                domain = clock_domain(design, inst, domain_cache)
                domains.add(domain or 'unknown')
                enable = source_port(design, design.pin_net(inst, 'SE'), enable_cache)
                if enable != 'scan_en':
                    errors.append(f'{where}: the scan enable of flop {item} comes from {enable or "no port"}, '
                                  f'not from scan_en')
                net = design.pin_net(inst, 'QN')
                if net is None:
                    errors.append(f'{where}: flop {item} has no QN connection')
                    break
                continue
            # a partition instance
            name, pin = item
            inst = design.instances[name]
            block = design.blocks[inst['cell']]
            sub_index = int(re.match(r'^scan_in\[(\d+)\]$', pin).group(1))
            sub = block.chains[sub_index]
            if sub['errors']:
                errors.append(f'{where}: through {name} ({inst["cell"]} chain {sub_index}, which fails)')
            if sub['end'] is None:
                break
            length += sub['length']
            parity ^= sub['parity']
            domains.update(sub['domains'])
            path.append(f'{name}:{sub_index}')
            if (name, sub_index) in on_chain:
                errors.append(f'{where}: chain {sub_index} of {name} is entered twice')
            on_chain[(name, sub_index)] = chain
            port_bits = block.module.port_bits('scan_out')
            position = port_bits.index(sub['end'])
            bits = inst['pins'].get('scan_out')
            if not bits:
                errors.append(f'{where}: {name}.scan_out is not connected')
                break
            net = design.find(bits[position])
        if len(domains) > 1:
            errors.append(f'{where}: the chain crosses clock domains ({", ".join(sorted(domains))})')
        chains.append({'chain': chain, 'length': length, 'own': own, 'parity': parity, 'end': end,
                       'domains': sorted(domains), 'errors': errors, 'path': path})
    orphans = [name for name in level.flops if name not in on_chain]
    level.chains = chains
    level.orphans = orphans
    level.on_chain = on_chain
    return chains


MACRO_CACHE = {}


def macro_module(cell):
    """The ports of an SRAM macro, read from the project's model"""
    if cell not in MACRO_CACHE:
        path = os.path.join(ROOT, MACRO_MODELS[cell])
        if not os.path.isfile(path):
            raise CheckError(f'macro model {path} is missing')
        with open(path) as stream:
            text = stream.read()
        module = Module(cell)
        for direction, msb, lsb, name in re.findall(
                r'\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)', text):
            module.ports.append(name)
            module.directions[name] = direction
            if msb:
                module.ranges[name] = (int(msb), int(lsb))
        if not module.ports:
            raise CheckError(f'no ports found in {path}')
        MACRO_CACHE[cell] = module
    return MACRO_CACHE[cell]


# ----------------------------------------------------------------------------------------------
# Stitch log (information only)

def stitch_counts(level_name):
    path = os.path.join(ROOT, 'build', level_name, 'logs', '3_2_place.log')
    counts = {}
    if os.path.isfile(path):
        with open(path, errors='replace') as stream:
            for line in stream:
                match = re.match(r'stitch: scan_out\[(\d+)\] gets (\d+) flops', line)
                if match:
                    counts[int(match.group(1))] = int(match.group(2))
    return counts


# ----------------------------------------------------------------------------------------------
# Bench and simulation

def write_bench(folder, module, config, cycles, chains):
    lines = ['// Scan shift bench, generated by scripts/scan_shift.py', '`timescale 1ns/1ps',
             'module scan_shift_tb;']
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        width = ''
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f'[{msb}:{lsb}] '
        if direction == 'input':
            lines.append(f'  reg {width}{port} = 0;')
        else:
            lines.append(f'  wire {width}{port};')
        connections.append(f'.{port}({port})')
    clocks = config['clocks']
    resets = config['resets']
    for name in clocks + resets + ['scan_en', 'scan_mode', 'scan_in', 'scan_out']:
        if name not in module.directions:
            raise CheckError(f'{module.name} has no port {name}')
    lines += [
        f'  reg [{chains - 1}:0] pattern [0:{cycles - 1}];',
        '  integer file, cycle;',
        f'  {module.name} dut ({", ".join(connections)});',
        '  initial begin',
        '    $readmemb("pattern.mem", pattern);',
        '    file = $fopen("scan_out.txt", "w");',
        '    scan_mode = 1;',
        '    scan_en = 1;',
        *[f'    {reset} = 0;' for reset in resets],
        f'    $display("scan_shift: reset for {RESET_CYCLES} cycles with scan_mode and scan_en at 1");',
        f'    repeat ({RESET_CYCLES}) begin',
        f'      #5 {" ".join(f"{c} = 1;" for c in clocks)}',
        f'      #5 {" ".join(f"{c} = 0;" for c in clocks)}',
        '    end',
        *[f'    {reset} = 1;' for reset in resets],
        f'    repeat ({SETTLE_CYCLES}) begin',
        f'      #5 {" ".join(f"{c} = 1;" for c in clocks)}',
        f'      #5 {" ".join(f"{c} = 0;" for c in clocks)}',
        '    end',
        f'    $display("scan_shift: shifting {cycles} cycles into {chains} chains");',
        f'    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin',
        '      #2 $fdisplay(file, "%b", scan_out);',
        '      scan_in = pattern[cycle];',
        f'      if (cycle % 1000 == 0 && cycle > 0) begin',
        f'        $display("scan_shift: cycle %0d of {cycles}", cycle);',
        '        $fflush;',
        '      end',
        f'      #3 {" ".join(f"{c} = 1;" for c in clocks)}',
        f'      #5 {" ".join(f"{c} = 0;" for c in clocks)}',
        '    end',
        '    #2 $fdisplay(file, "%b", scan_out);',
        '    $fclose(file);',
        '    $display("scan_shift: bench done");',
        '    $finish;',
        '  end',
        'endmodule',
    ]
    path = os.path.join(folder, 'scan_shift_tb.sv')
    with open(path, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    return path


def run(command, cwd, log_path, timeout, label):
    """Run a command in its own process group, echo its progress lines, kill it on timeout"""
    start = time.time()
    with open(log_path, 'w') as log:
        log.write('$ ' + ' '.join(command) + '\n')
        log.flush()
        try:
            process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            raise CheckError(f'{label} cannot start: {error}')
        descriptor = process.stdout.fileno()
        pending = b''
        last_note = start
        try:
            while True:
                remaining = timeout - (time.time() - start)
                if remaining <= 0:
                    os.killpg(process.pid, signal.SIGKILL)
                    process.wait()
                    raise CheckError(f'{label} timed out after {timeout} s (log {os.path.relpath(log_path, ROOT)})')
                ready, _, _ = select.select([descriptor], [], [], min(remaining, 10))
                if ready:
                    chunk = os.read(descriptor, 65536)
                    if not chunk:
                        break
                    pending += chunk
                    *lines, pending = pending.split(b'\n')
                    for raw in lines:
                        line = raw.decode(errors='replace')
                        log.write(line + '\n')
                        if line.startswith('scan_shift:'):
                            say(f'  [{time.time() - start:6.1f} s] {line[len("scan_shift:"):].strip()}')
                            last_note = time.time()
                if time.time() - last_note >= 60:
                    say(f'  [{time.time() - start:6.1f} s] {label} running')
                    last_note = time.time()
            if pending:
                log.write(pending.decode(errors='replace') + '\n')
            code = process.wait()
        except BaseException:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            raise
    elapsed = time.time() - start
    if code != 0:
        with open(log_path, errors='replace') as stream:
            tail = stream.readlines()[-15:]
        raise CheckError(f'{label} failed with exit code {code} (log {os.path.relpath(log_path, ROOT)}):\n'
                         + ''.join('    ' + line for line in tail))
    return elapsed


def simulate(folder, sources, bench, simulator, timeout, threads):
    """Compile and run; returns (compile seconds, run seconds)"""
    if simulator == 'verilator':
        if shutil.which('verilator') is None:
            raise CheckError('verilator is not installed')
        command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                   '-Wno-MULTIDRIVEN', '-Wno-UNOPTFLAT', '-Wno-LATCH', '-Wno-COMBDLY', '-Wno-TIMESCALEMOD',
                   '--timescale', '1ns/1ps', '--top-module', 'scan_shift_tb', '--Mdir', 'obj', '-o', 'sim',
                   '--build-jobs', str(threads), '-CFLAGS', os.environ.get('SCAN_SHIFT_CFLAGS', '-O0'), bench] + sources
        compile_time = run(command, folder, os.path.join(folder, 'compile.log'), timeout, 'Verilator build')
        try:
            run_time = run([os.path.join(folder, 'obj', 'sim')], folder, os.path.join(folder, 'sim.log'),
                           timeout, 'simulation')
        finally:
            if not os.environ.get('SCAN_SHIFT_KEEP_BUILD'):
                shutil.rmtree(os.path.join(folder, 'obj'), ignore_errors=True)
    else:
        if shutil.which('iverilog') is None:
            raise CheckError('iverilog is not installed')
        command = ['iverilog', '-g2012', '-DSCAN_SHIFT_UNIT_DELAY', '-s', 'scan_shift_tb', '-o', 'sim.vvp'] \
            + sources + [bench]
        compile_time = run(command, folder, os.path.join(folder, 'compile.log'), timeout, 'Icarus compile')
        run_time = run(['vvp', '-n', 'sim.vvp'], folder, os.path.join(folder, 'sim.log'), timeout, 'simulation')
    with open(os.path.join(folder, 'sim.log'), errors='replace') as stream:
        if 'scan_shift: bench done' not in stream.read():
            raise CheckError('the simulation ended before the bench finished')
    return compile_time, run_time


def measure(out_bits, patterns, own, window):
    """Find the delay and polarity after which the pattern of chain `own` appears at this output.
    Returns (delay, inverted, source chain) or None."""
    samples = len(out_bits)
    candidates = [own] + [c for c in range(len(patterns)) if c != own]
    for source in candidates:
        pattern = patterns[source]
        for delay in range(0, samples - window + 1):
            first = out_bits[delay]
            if first not in '01':
                continue
            inverted = first != pattern[0]
            ok = True
            for m in range(delay, min(samples, delay + len(pattern))):
                bit = out_bits[m]
                if bit not in '01' or (bit != pattern[m - delay]) != inverted:
                    ok = False
                    break
            if ok:
                return delay, inverted, source
    return None


# ----------------------------------------------------------------------------------------------
# One level

def load_level(level_name, netlist, block_netlists, cells):
    """Parse and trace a level, with its partitions first"""
    config = LEVELS[level_name]
    blocks = {}
    for block in config['blocks']:
        path = block_netlists.get(block)
        say(f'{level_name}: reading partition netlist {os.path.relpath(path, ROOT)}')
        modules, _ = parse_netlist(path)
        if block not in modules:
            raise CheckError(f'{path} defines no module {block}')
        level = Level(block, modules[block], cells, {})
        trace_level(level)
        blocks[block] = level
    say(f'{level_name}: reading {os.path.relpath(netlist, ROOT)}')
    modules, text = parse_netlist(netlist)
    if level_name not in modules:
        raise CheckError(f'{netlist} defines no module {level_name}')
    level = Level(level_name, modules[level_name], cells, blocks)
    trace_level(level)
    level.text = text
    return level


def check_level(level_name, netlist, block_netlists, simulator, margin, seed, timeout, threads, folder):
    """Run the whole check of one level; returns (rows, problems, times)"""
    problems = []
    rows = []
    times = {}
    start = time.time()
    config = LEVELS[level_name]
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    required = [block_netlists.get(block) or f'(no netlist given for {block})' for block in config['blocks']]
    missing = [path for path in required + [netlist] if not os.path.isfile(path)]
    if missing:
        message = 'missing: ' + ', '.join(os.path.relpath(p, ROOT) if os.path.isabs(p) else p for p in missing)
        problems.append(f'{level_name}: {message}')
        return [{'level': level_name, 'chain': '-', 'result': 'FAIL', 'note': message}], problems, times
    try:
        cells, models = cell_library()
        level = load_level(level_name, netlist, block_netlists, cells)
    except CheckError as error:
        problems.append(f'{level_name}: {error}')
        return [{'level': level_name, 'chain': '-', 'result': 'FAIL', 'note': str(error).splitlines()[0]}], \
            problems, times
    times['parse'] = time.time() - start

    # Structure
    module = level.module
    used = set()
    for lvl in [level] + list(level.design.blocks.values()):
        used.update(inst['cell'] for inst in lvl.module.instances)
    for cell in sorted(used):
        if cell in level.design.blocks or cell in MACRO_MODELS:
            continue
        if cell not in cells or not cells[cell]['modeled']:
            problems.append(f'{level_name}: cell {cell} has no model')
    for lvl in list(level.design.blocks.values()) + [level]:
        say(f'{lvl.name}: {len(lvl.module.instances)} instances, {len(lvl.flops)} scan flops, '
            f'{len(lvl.other_sequential)} other flops ({", ".join(sorted(set(lvl.design.instances[n]["cell"] for n in lvl.other_sequential))) or "none"})')
        if lvl.orphans:
            problems.append(f'{lvl.name}: {len(lvl.orphans)} scan flops are on no chain, such as '
                            f'{", ".join(lvl.orphans[:3])}')
        for chain in lvl.chains:
            for error in chain['errors']:
                problems.append(error)
    counts = stitch_counts(level_name)
    total = level.total_flops()
    longest = max([c['length'] for c in level.chains] + [0])
    if any(c['errors'] for c in level.chains):
        longest = max(longest, total)
    cycles = 2 * longest + margin
    say(f'{level_name}: traced chain lengths {", ".join(str(c["length"]) for c in level.chains)}; '
        f'{total} scan flops in all; {cycles} shift cycles')

    # Simulation
    chains = config['chains']
    generator = random.Random(seed)
    patterns = [''.join(generator.choice('01') for _ in range(cycles)) for _ in range(chains)]
    with open(os.path.join(folder, 'pattern.mem'), 'w') as stream:
        for m in range(cycles):
            stream.write(''.join(patterns[c][m] for c in reversed(range(chains))) + '\n')
    bench = write_bench(folder, module, config, cycles, chains)
    sources = [models] + [os.path.join(ROOT, path) for cell, path in MACRO_MODELS.items() if cell in used]
    sources += [block_netlists[block] for block in config['blocks']] + [netlist]
    measured = {}
    simulated = False
    try:
        say(f'{level_name}: simulating with {simulator}')
        compile_time, run_time = simulate(folder, sources, bench, simulator, timeout, threads)
        times['compile'] = compile_time
        times['run'] = run_time
        with open(os.path.join(folder, 'scan_out.txt')) as stream:
            lines = [line.strip() for line in stream if line.strip()]
        if len(lines) != cycles + 1 or any(len(line) != chains for line in lines):
            raise CheckError(f'the bench wrote {len(lines)} samples, expected {cycles + 1} of {chains} bits')
        simulated = True
        for chain in range(chains):
            stream_bits = ''.join(line[chains - 1 - chain] for line in lines[:cycles + 1])
            # sample m is taken after m clock edges; pattern bit m enters before edge m + 1
            measured[chain] = measure(stream_bits, patterns, chain, margin)
    except CheckError as error:
        problems.append(f'{level_name}: {error}')

    # Table rows
    for chain in level.chains:
        index = chain['chain']
        row = {'level': level_name, 'chain': index, 'domain': ','.join(chain['domains']) or '-',
               'traced': chain['length'] if chain['end'] is not None else None,
               'own': chain['own'], 'parity': chain['parity'], 'stitched': counts.get(index)}
        notes = []
        ok = not chain['errors']
        if chain['errors']:
            notes.append('trace: ' + chain['errors'][0].split(': ', 1)[-1])
        if not simulated:
            ok = False
            row['measured'] = None
            notes.append('not simulated')
        else:
            result = measured.get(index)
            if result is None:
                ok = False
                row['measured'] = None
                notes.append('the pattern does not come out')
            else:
                delay, inverted, source = result
                row['measured'] = delay
                row['measured_inverted'] = inverted
                if source != index:
                    ok = False
                    notes.append(f'scan_out[{index}] carries the pattern of scan_in[{source}]')
                if chain['end'] is not None and delay != chain['length']:
                    ok = False
                    notes.append(f'{delay} clocks measured, {chain["length"]} flops traced')
                if chain['end'] is not None and inverted != bool(chain['parity']):
                    ok = False
                    notes.append('polarity differs from the trace')
                window = cycles + 1 - delay
                if window < delay + margin:
                    ok = False
                    notes.append(f'only {window} bits compared')
        own = chain['own']
        if counts and index in counts and counts[index] != own:
            notes.append(f'note: the stitch log has {counts[index]} own flops, the netlist {own}')
        row['result'] = 'PASS' if ok else 'FAIL'
        row['note'] = '; '.join(notes)
        rows.append(row)
    for lvl in list(level.design.blocks.values()) + [level]:
        if lvl.orphans:
            rows.append({'level': lvl.name, 'chain': 'none', 'own': len(lvl.orphans), 'result': 'FAIL',
                         'note': f'{len(lvl.orphans)} scan flops are on no chain, such as {lvl.orphans[0]}'})
    if not rows:
        problems.append(f'{level_name}: no chain traced')
    elif any(row['result'] != 'PASS' for row in rows) and not problems:
        problems.append(f'{level_name}: chain mismatch')
    times['total'] = time.time() - start
    return rows, problems, times


def polarity_text(inverted):
    if inverted is None:
        return '-'
    return 'inverted' if inverted else 'true'


def print_table(rows):
    header = ['level', 'chain', 'domain', 'flops traced', 'own', 'stitch log', 'measured', 'polarity traced',
              'polarity measured', 'result']
    table = []
    for row in rows:
        traced = row.get('traced')
        table.append([
            row['level'], str(row['chain']), row.get('domain', '-'),
            '-' if traced is None else str(traced),
            str(row.get('own', '-')),
            '-' if row.get('stitched') is None else str(row['stitched']),
            '-' if row.get('measured') is None else str(row['measured']),
            polarity_text(bool(row['parity'])) if 'parity' in row and traced is not None else '-',
            polarity_text(row.get('measured_inverted')) if row.get('measured') is not None else '-',
            row['result'],
        ])
    widths = [max([len(header[i])] + [len(r[i]) for r in table]) for i in range(len(header))]
    print('  '.join(h.ljust(w) for h, w in zip(header, widths)))
    print('  '.join('-' * w for w in widths))
    for row, cells in zip(rows, table):
        print('  '.join(c.ljust(w) for c, w in zip(cells, widths)))
        if row.get('note'):
            print(f'    {row["note"]}')
    sys.stdout.flush()


def default_blocks(args):
    blocks = {}
    for block in ('aca_tile', 'aca_frontend'):
        blocks[block] = os.path.join(ROOT, 'build', block, '6_final.v')
    for item in args.block or []:
        if '=' not in item:
            raise SystemExit(f'--block takes NAME=PATH, not {item}')
        name, path = item.split('=', 1)
        blocks[name] = os.path.abspath(path)
    return blocks


# ----------------------------------------------------------------------------------------------
# Self-test: mutants of the tile netlist that the check must fail

def edit_text(text, edits):
    """Apply (start, end, replacement) edits"""
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


def make_mutants(netlist, cells, folder):
    """Write mutants of a tile netlist; returns a list of (name, path, description, expectation)"""
    modules, text = parse_netlist(netlist)
    level = Level('aca_tile', modules['aca_tile'], cells, {})
    trace_level(level)
    design = level.design
    for chain in level.chains:
        if chain['errors'] or len(chain['path']) < 10:
            raise CheckError(f'the self-test needs a netlist whose chains trace cleanly: {chain["errors"][:1]}')
    mutants = []

    def si_span(name):
        return design.instances[name]['spans']['SI']

    def si_text(name):
        start, end = si_span(name)
        return text[start:end]

    # 1. A cut link: the middle flop of chain 1 gets its SI tied low
    chain1 = level.chains[1]['path']
    victim = chain1[len(chain1) // 2]
    start, end = si_span(victim)
    mutants.append(('cut', edit_text(text, [(start, end, "1'b0")]),
                    f'chain 1 cut: SI of {victim} (flop {len(chain1) // 2 + 1} of {len(chain1)}) tied to 0',
                    {1: 'the pattern does not come out'}))

    # 2. Two flops swapped between chains 0 and 2, at different places, so that both chains change
    chain0 = level.chains[0]['path']
    chain2 = level.chains[2]['path']
    i, j = len(chain0) // 3, 2 * len(chain2) // 3
    x_next, y_next = chain0[i + 1], chain2[j + 1]
    x_start, x_end = si_span(x_next)
    y_start, y_end = si_span(y_next)
    mutants.append(('swap', edit_text(text, [(x_start, x_end, si_text(y_next)), (y_start, y_end, si_text(x_next))]),
                    f'chains 0 and 2 crossed: {x_next} (chain 0, flop {i + 2}) and {y_next} '
                    f'(chain 2, flop {j + 2}) exchange their scan inputs',
                    {0: 'carries the pattern of scan_in[2]', 2: 'carries the pattern of scan_in[0]'}))

    # 3. One flop bypassed: its successor on chain 3 takes its scan input, so the chain is one shorter
    chain3 = level.chains[3]['path']
    k = len(chain3) // 2
    skipped, following = chain3[k], chain3[k + 1]
    start, end = si_span(following)
    mutants.append(('skip', edit_text(text, [(start, end, si_text(skipped))]),
                    f'chain 3 skips {skipped}: {following} takes its scan input',
                    {'none': 'scan flops are on no chain'}))

    written = []
    for name, mutant_text, description, expected in mutants:
        path = os.path.join(folder, f'aca_tile_{name}.v')
        with open(path, 'w') as stream:
            stream.write(mutant_text)
        written.append((name, path, description, expected))
    return written


def self_test(args):
    netlist = os.path.abspath(args.netlist or os.path.join(ROOT, 'build', 'aca_tile', '6_final.v'))
    folder = os.path.join(WORK, 'self_test')
    os.makedirs(folder, exist_ok=True)
    say(f'self-test: mutants of {os.path.relpath(netlist, ROOT)}')
    ok = True
    try:
        cells, _ = cell_library()
        mutants = make_mutants(netlist, cells, folder)
    except CheckError as error:
        say(f'self-test: FAIL: {error}')
        return 1
    summary = []
    names = args.mutants.split(',') if args.mutants else None
    if not args.skip_baseline:
        say('self-test: baseline (unchanged netlist)')
        rows, problems, _ = check_level('aca_tile', netlist, {}, args.simulator, args.margin, args.seed,
                                        args.timeout, args.threads, os.path.join(folder, 'baseline'))
        print_table(rows)
        passed = not problems
        summary.append(('baseline', 'unchanged netlist', 'PASS' if passed else 'FAIL',
                        'passes as it should' if passed else 'fails: ' + problems[0]))
        ok &= passed
    for name, path, description, expected in mutants:
        if names and name not in names:
            continue
        say(f'self-test: mutant {name}: {description}')
        rows, problems, _ = check_level('aca_tile', path, {}, args.simulator, args.margin, args.seed,
                                        args.timeout, args.threads, os.path.join(folder, name))
        print_table(rows)
        failed = {row['chain']: row for row in rows if row['result'] != 'PASS'}
        # each mutant must fail on the expected chain, for the expected reason (for cut and swap, the
        # simulated stream itself)
        caught = bool(problems) and all(chain in failed and reason in failed[chain].get('note', '')
                                        for chain, reason in expected.items())
        details = '; '.join(f'chain {chain}: {failed[chain].get("note", "")}' for chain in failed)
        summary.append((name, description, 'caught' if caught else 'MISSED', details or 'no failing chain'))
        ok &= caught
    print()
    print('self-test results')
    for name, description, result, note in summary:
        print(f'  {name:9s} {result:7s} {description}')
        print(f'            {note}')
    say('self-test: ' + ('PASS: every mutant was caught' if ok else 'FAIL'))
    return 0 if ok else 1


# ----------------------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Scan shift simulation of the final netlists')
    parser.add_argument('levels', nargs='*', help='aca_tile, aca_frontend, aca_top (default: all three)')
    parser.add_argument('--netlist', help='netlist of the level (one level only); default build/LEVEL/6_final.v')
    parser.add_argument('--block', action='append',
                        help='NAME=PATH: a partition netlist for the top (default build/NAME/6_final.v)')
    parser.add_argument('--simulator', choices=['verilator', 'icarus'], default='verilator')
    parser.add_argument('--margin', type=int, default=64, help='extra bits beyond the longest chain')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=1800, help='seconds for each compile and each run')
    parser.add_argument('--threads', type=int, default=2, help='build jobs (at most 2 here)')
    parser.add_argument('--tag', help='name of the work folder under build/scan_shift (default: the level)')
    parser.add_argument('--self-test', action='store_true',
                        help='write mutants of the tile netlist and require that each one fails')
    parser.add_argument('--mutants', help='self-test: comma-separated subset of cut,swap,skip')
    parser.add_argument('--skip-baseline', action='store_true', help='self-test: do not run the unchanged netlist')
    args = parser.parse_args()
    if args.margin < 32:
        parser.error('--margin must be at least 32 bits')
    if args.self_test:
        return self_test(args)
    levels = args.levels or list(LEVELS)
    for level in levels:
        if level not in LEVELS:
            parser.error(f'unknown level {level}')
    if args.netlist and len(levels) != 1:
        parser.error('--netlist needs exactly one level')
    blocks = default_blocks(args)
    all_rows = []
    all_problems = []
    timings = []
    for level in levels:
        netlist = os.path.abspath(args.netlist) if args.netlist else os.path.join(ROOT, 'build', level, '6_final.v')
        folder = os.path.join(WORK, args.tag or level)
        say(f'{level}: netlist {os.path.relpath(netlist, ROOT)}')
        rows, problems, times = check_level(level, netlist, blocks, args.simulator, args.margin, args.seed,
                                            args.timeout, args.threads, folder)
        all_rows += rows
        all_problems += problems
        timings.append((level, times))
        if times:
            say(f'{level}: ' + ', '.join(f'{k} {v:.1f} s' for k, v in times.items()))
    print()
    print_table(all_rows)
    with open(os.path.join(WORK, 'last_result.json'), 'w') as stream:
        json.dump({'rows': all_rows, 'problems': all_problems,
                   'times': {level: times for level, times in timings}}, stream, indent=1)
    if all_problems:
        print()
        for problem in all_problems[:40]:
            print(f'FAIL {problem}')
        if len(all_problems) > 40:
            print(f'... and {len(all_problems) - 40} more')
        say(f'FAIL ({len(all_problems)} problems; {sum(r["result"] != "PASS" for r in all_rows)} of '
            f'{len(all_rows)} table rows fail)')
        return 1
    say(f'PASS ({len(all_rows)} chains)')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except CheckError as error:
        say(f'FAIL: {error}')
        sys.exit(1)
    except KeyboardInterrupt:
        say('FAIL: interrupted')
        sys.exit(1)
