#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from collections import defaultdict

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))


class CannotRun(Exception):
    pass


# liberty views

def flow_setting(design, name):
    config = design.get('flow', {}).get('config')
    if not config:
        return None
    for path in sorted(glob.glob(os.path.join(REPO, os.path.dirname(config), '*.mk'))):
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*(?:export\s+)?' + name + r'\s*[:?]?=\s*(.*)', line)
                if match:
                    return match.group(1).strip()
    return None


def liberty_files(design, flow_home):
    platform = design.get('platform')
    macros = design.get('macros', [])
    root = os.path.join(flow_home, 'platforms', str(platform))
    patterns = []
    if platform == 'asap7':
        # the flow's slow corner, every threshold voltage that synthesis may use
        for vt in (flow_setting(design, 'ASAP7_USE_VT') or 'RVT').split():
            for group in ('AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE'):
                patterns.append(f'lib/NLDM/asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*')
        patterns += [f'lib/NLDM/{macro}.lib' for macro in macros]
    elif platform == 'ihp-sg13g2':
        patterns.append('lib/sg13g2_stdcell_slow_1p08V_125C.lib')
        patterns += [f'lib/{macro}_slow_1p08V_125C.lib' for macro in macros]
    else:
        raise CannotRun(f'no Liberty views known for platform {platform}')
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(os.path.join(root, pattern)))
        if not found:
            raise CannotRun(f'no Liberty file {os.path.join(root, pattern)}')
        files += found
    return files


TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|/\*.*?\*/|\\\r?\n|\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


def read_liberty_text(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt', errors='replace') as handle:
        return handle.read()


def cell_body(text, name):
    match = re.search(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{', text)
    if not match:
        return None
    depth = 0
    for token in TOKEN.finditer(text, match.end() - 1):
        value = token.group(0)
        if value == '{':
            depth += 1
        elif value == '}':
            depth -= 1
            if depth == 0:
                return text[match.end():token.start()]
    raise CannotRun(f'unbalanced Liberty cell {name}')


def parse_group(tokens, position):
    # returns (attributes, groups, position after the closing brace)
    attributes = {}
    groups = []
    while position < len(tokens):
        token = tokens[position]
        if token == '}':
            return attributes, groups, position + 1
        if token in (';', '\n'):
            position += 1
            continue
        name = token
        position += 1
        while position < len(tokens) and tokens[position] == '\n':
            position += 1
        if position < len(tokens) and tokens[position] == ':':
            value = []
            position += 1
            # a simple attribute may end at the line end without a semicolon
            while position < len(tokens) and tokens[position] not in (';', '\n', '}'):
                value.append(tokens[position])
                position += 1
            attributes[name] = ' '.join(v.strip('"') for v in value)
            if position < len(tokens) and tokens[position] == ';':
                position += 1
            continue
        if position < len(tokens) and tokens[position] == '(':
            arguments = []
            position += 1
            while tokens[position] != ')':
                if tokens[position] not in (',', '\n'):
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position] == '\n':
                position += 1
            if position < len(tokens) and tokens[position] == '{':
                inner_attributes, inner_groups, position = parse_group(tokens, position + 1)
                groups.append((name, arguments, inner_attributes, inner_groups))
            continue
        raise CannotRun(f'unparsed Liberty text near {name!r}')
    return attributes, groups, position


def expression_pins(expression, pins):
    return sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', expression or '')) & set(pins))


def liberty_role(name, body):
    tokens = [t for t in (m.group(0) for m in TOKEN.finditer(body))
              if not t.startswith('/*') and not t.startswith('\\')]
    attributes, groups, _ = parse_group(tokens, 0)
    pins = {}
    for group, arguments, pin_attributes, inner in groups:
        if group in ('pin', 'bus') and arguments:
            port = re.sub(r'\[.*', '', arguments[0])
            if port not in pins:
                pins[port] = pin_attributes
    inputs = [p for p, a in pins.items() if a.get('direction') == 'input']
    outputs = [p for p, a in pins.items() if a.get('direction') == 'output']
    kinds = {g[0]: g for g in groups}
    if 'clock_gating_integrated_cell' in attributes:
        role = {
            'kind': 'gate',
            'clock': [p for p in inputs if pins[p].get('clock_gate_clock_pin') == 'true'],
            'enable': [p for p in inputs if pins[p].get('clock_gate_enable_pin') == 'true'
                       or pins[p].get('clock_gate_test_pin') == 'true'],
        }
        if len(role['clock']) != 1 or not role['enable']:
            raise CannotRun(f'clock gate {name} without clock or enable pin roles')
        return role
    for sequential in ('ff', 'latch', 'ff_bank', 'latch_bank'):
        if sequential in kinds:
            group_attributes = kinds[sequential][2]
            clock = group_attributes.get('clocked_on') or group_attributes.get('enable')
            asynchronous = expression_pins(group_attributes.get('clear'), inputs) \
                + expression_pins(group_attributes.get('preset'), inputs)
            role = {
                'kind': 'latch' if sequential.startswith('latch') else 'reg',
                'clock': expression_pins(clock, inputs),
                'async': sorted(set(asynchronous)),
            }
            if not role['clock']:
                raise CannotRun(f'sequential cell {name} without a clock pin')
            return role
    clocks = [p for p in inputs if pins[p].get('clock') == 'true']
    if 'memory' in kinds or clocks:
        if not clocks:
            raise CannotRun(f'macro {name} without a clock pin')
        return {'kind': 'macro', 'clock': clocks, 'async': []}
    if outputs and all(pins[p].get('function') for p in outputs) and 'statetable' not in kinds:
        return {'kind': 'comb'}
    raise CannotRun(f'kit cell {name} is of no known kind')


def kit_roles(types, files):
    roles = {}
    wanted = set(types)
    for path in files:
        if not wanted:
            break
        text = read_liberty_text(path)
        for name in sorted(wanted):
            body = cell_body(text, name)
            if body is not None:
                roles[name] = liberty_role(name, body)
                wanted.discard(name)
    if wanted:
        raise CannotRun('no Liberty view of ' + ', '.join(sorted(wanted)))
    return roles


# elaboration

def elaborate(design, work, flow_home, log):
    files = [os.path.join(REPO, f) for f in design['files']]
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun(f'no RTL file {path}')
    libraries = liberty_files(design, flow_home)
    options = ['--ignore-assertions', '--top', design['top']]
    options += [f'-I{os.path.join(REPO, d)}' for d in design.get('inc', [])]
    options += [f'-D{d}' for d in design.get('defines', [])]
    netlist = os.path.join(work, 'netlist.json')
    drivers = os.path.join(work, 'drivers.txt')
    script = os.path.join(work, 'elaborate.ys')
    with open(script, 'w') as handle:
        handle.write('read_liberty -lib ' + ' '.join(libraries) + '\n')
        handle.write('read_slang ' + ' '.join(options + files) + '\n')
        handle.write(f'hierarchy -check -top {design["top"]}\n')
        handle.write('proc\nflatten\nopt_dff -nodffe -nosdff\nmemory_map\nopt_clean\n')
        # register names survive only until the flip-flops are split into bits
        handle.write(f'tee -q -o {drivers} select -list t:$*ff* t:$*dlatch* t:$sr\n')
        handle.write('techmap\nopt_clean\n')
        handle.write(f'write_json {netlist}\n')
    yosys = os.environ.get('YOSYS', 'yosys')
    if not shutil.which(yosys):
        raise CannotRun(f'{yosys} not found')
    environment = dict(os.environ, TMPDIR=os.environ.get('TMPDIR', '/tmp'))
    result = subprocess.run([yosys, '-q', '-l', log, '-s', script], cwd=REPO,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            env=environment)
    if result.returncode != 0:
        tail = [line for line in open(log, errors='replace').read().splitlines() if line.strip()][-8:]
        raise CannotRun('yosys failed:\n  ' + '\n  '.join(tail))
    with open(drivers) as handle:
        names = set()
        for line in handle:
            cell = line.strip().split('/', 1)[-1]
            if cell.startswith('$driver$'):
                names.add(cell[len('$driver$'):])
    with open(netlist) as handle:
        data = json.load(handle)
    return data, libraries, names


# netlist model

COMBINATIONAL = {'$_BUF_', '$_NOT_', '$_AND_', '$_NAND_', '$_OR_', '$_NOR_', '$_XOR_', '$_XNOR_',
                 '$_ANDNOT_', '$_ORNOT_', '$_MUX_', '$_NMUX_', '$_AOI3_', '$_OAI3_', '$_AOI4_',
                 '$_OAI4_', '$_MUX4_', '$_MUX8_', '$_MUX16_'}
IGNORED = {'$scopeinfo'}


def internal_role(kind):
    if kind in COMBINATIONAL:
        return {'kind': 'comb'}
    if re.fullmatch(r'\$_DFF_[NP]_|\$_DFFE_[NP][NP]_', kind):
        return {'kind': 'reg', 'clock': ['C'], 'async': []}
    if re.fullmatch(r'\$_DFF_[NP][NP][01]_|\$_DFFE_[NP][NP][01][NP]_', kind):
        return {'kind': 'reg', 'clock': ['C'], 'async': ['R']}
    if re.fullmatch(r'\$_DFFSRE?_[NP]{3,4}_', kind):
        return {'kind': 'reg', 'clock': ['C'], 'async': ['S', 'R']}
    if re.fullmatch(r'\$_S?DFFC?E?_[NP][NP][01][NP]?_', kind):
        return {'kind': 'reg', 'clock': ['C'], 'async': []}
    if re.fullmatch(r'\$_ALDFFE?_[NP][NP][NP]?_', kind):
        return {'kind': 'reg', 'clock': ['C'], 'async': ['L']}
    if re.fullmatch(r'\$_DLATCH_[NP]_', kind):
        return {'kind': 'latch', 'clock': ['E'], 'async': []}
    if re.fullmatch(r'\$_DLATCH_[NP][NP][01]_', kind):
        return {'kind': 'latch', 'clock': ['E'], 'async': ['R']}
    if re.fullmatch(r'\$_DLATCHSR_[NP][NP][NP]_', kind):
        return {'kind': 'latch', 'clock': ['E'], 'async': ['S', 'R']}
    return None


class Cell:
    __slots__ = ('name', 'type', 'kind', 'connections', 'directions', 'clock', 'asynchronous',
                 'label', 'reset_nets')

    def __init__(self, name, kind, role, connections, directions):
        self.name = name
        self.type = kind
        self.kind = role['kind']
        self.connections = connections
        self.directions = directions
        self.clock = role.get('clock', [])
        self.asynchronous = role.get('async', [])
        self.label = name
        self.reset_nets = set()

    def bits(self, direction):
        for port, bits in self.connections.items():
            if self.directions.get(port) == direction:
                for bit in bits:
                    if isinstance(bit, int):
                        yield port, bit


class Netlist:
    def __init__(self, data, design, libraries, driver_names):
        top = design['top']
        if top not in data.get('modules', {}):
            raise CannotRun(f'no module {top} in the netlist')
        module = data['modules'][top]
        self.clock_ports = {c['port'] for c in design.get('clocks', [])}
        self.port_bits = {}
        for name, port in module['ports'].items():
            for index, bit in enumerate(port['bits']):
                if isinstance(bit, int):
                    self.port_bits[bit] = (name, index, len(port['bits']), port['direction'])

        # names of nets
        self.names = defaultdict(list)
        for name, net in module['netnames'].items():
            if net.get('hide_name'):
                continue
            width = len(net['bits'])
            offset = net.get('offset', 0)
            for index, bit in enumerate(net['bits']):
                if isinstance(bit, int):
                    number = offset + (width - 1 - index if net.get('upto') else index)
                    self.names[bit].append((name, number if width > 1 else None))

        # cells and their roles
        kit_types = set()
        for cell in module['cells'].values():
            kind = cell['type']
            if not kind.startswith('$'):
                kit_types.add(kind)
        roles = kit_roles(kit_types, libraries) if kit_types else {}
        self.cells = []
        self.driver = {}
        self.loads = defaultdict(list)
        unknown = set()
        for name, cell in module['cells'].items():
            kind = cell['type']
            if kind in IGNORED:
                continue
            role = roles.get(kind) if not kind.startswith('$') else internal_role(kind)
            if role is None:
                unknown.add(kind)
                continue
            directions = cell.get('port_directions', {})
            if set(directions) != set(cell['connections']):
                raise CannotRun(f'cell {name} of {kind} has ports without a direction')
            item = Cell(name, kind, role, cell['connections'], directions)
            self.cells.append(item)
            for port, bit in item.bits('output'):
                if bit in self.driver:
                    raise CannotRun(f'net {self.net_name(bit)} has two drivers')
                self.driver[bit] = (item, port)
            for port, bit in item.bits('input'):
                self.loads[bit].append((item, port))
            if item.kind in ('reg', 'latch', 'macro'):
                item.label = self.register_label(item, driver_names)
        if unknown:
            raise CannotRun('cells of unknown kind: ' + ', '.join(sorted(unknown)))
        for port in module['ports'].values():
            if port['direction'] not in ('input', 'output'):
                raise CannotRun('inout ports are not handled')
            for bit in port['bits']:
                if isinstance(bit, int) and port['direction'] == 'input':
                    self.driver[bit] = (None, None)
        self.root_memo = {}

    def net_name(self, bit, prefer_deep=False):
        if isinstance(bit, str):
            return f"1'b{bit}"
        if bit in self.port_bits:
            name, index, width, _ = self.port_bits[bit]
            return name if width == 1 else f'{name}[{index}]'
        candidates = self.names.get(bit)
        if not candidates:
            return f'net{bit}'
        order = (lambda c: (-c[0].count('.'), c[0])) if prefer_deep else (lambda c: (c[0].count('.'), c[0]))
        name, index = sorted(candidates, key=order)[0]
        return name if index is None else f'{name}[{index}]'

    def register_label(self, cell, driver_names):
        if cell.type.startswith('$'):
            output = cell.connections.get('Q', [None])[0]
            candidates = self.names.get(output, []) if isinstance(output, int) else []
            for name, index in sorted(candidates, key=lambda c: (-c[0].count('.'), c[0])):
                if name in driver_names:
                    return name if index is None else f'{name}[{index}]'
            if candidates:
                return self.net_name(output, prefer_deep=True)
            return cell.name
        return cell.name

    # bit helpers

    def pin_bits(self, cell, ports):
        return [b for p in ports for b in cell.connections.get(p, []) if isinstance(b, int)]

    def base(self, bit):
        # through buffers and inverters, so that both polarities of a reset are one net
        seen = set()
        while bit not in seen:
            seen.add(bit)
            cell, _ = self.driver.get(bit, (None, None))
            if cell is None or cell.kind != 'comb':
                break
            inputs = [b for _, b in cell.bits('input')]
            constants = [b for p, bits in cell.connections.items() if cell.directions.get(p) == 'input'
                         for b in bits if not isinstance(b, int)]
            if len(inputs) != 1 or constants:
                break
            bit = inputs[0]
        return bit

    def root(self, bit):
        # clock root: a port, a register output, or a mux of two roots
        if bit in self.root_memo:
            return self.root_memo[bit]
        self.root_memo[bit] = ('loop', self.net_name(bit))
        cell, port = self.driver.get(bit, (None, None))
        if bit not in self.driver:
            result = ('undriven', self.net_name(bit))
        elif cell is None:
            result = ('port', self.net_name(bit))
        elif cell.kind in ('reg', 'latch', 'macro'):
            result = ('register', cell.label)
        elif cell.kind == 'gate':
            result = self.root(self.pin_bits(cell, cell.clock)[0]) if self.pin_bits(cell, cell.clock) \
                else ('constant', cell.name)
        else:
            inputs = [b for _, b in cell.bits('input')]
            if len(inputs) == 1:
                result = self.root(inputs[0])
            else:
                roots = {self.root(b) for b in inputs}
                clocks = {r for r in roots if r[0] in ('register', 'mux', 'loop')
                          or (r[0] == 'port' and r[1] in self.clock_ports)}
                if len(clocks) == 1:
                    result = clocks.pop()
                else:
                    result = ('mux', self.net_name(bit))
        self.root_memo[bit] = result
        return result

    def clock_of(self, cell):
        roots = sorted({self.root(b) for b in self.pin_bits(cell, cell.clock)})
        if not roots:
            return ('constant', 'none')
        if len(roots) == 1:
            return roots[0]
        return ('several', '+'.join(r[1] for r in roots))


# the check

def fan_in(netlist, reset):
    sources = set()
    seen = {reset}
    stack = [reset]
    while stack:
        bit = stack.pop()
        cell, _ = netlist.driver.get(bit, (None, None))
        if bit not in netlist.driver:
            sources.add(('undriven', netlist.net_name(bit)))
        elif cell is None:
            sources.add(('port', netlist.net_name(bit)))
        elif cell.kind == 'comb':
            for _, source in cell.bits('input'):
                if source not in seen:
                    seen.add(source)
                    stack.append(source)
        else:
            sources.add(('cell', cell))
    return sources, seen


def launch(netlist, reset, clear_nets, sources):
    asynchronous = []
    clocks = set()
    for source in sources:
        if source[0] != 'cell':
            asynchronous.append(f'{source[0]} {source[1]}')
            continue
        cell = source[1]
        other = {n for n in clear_nets.get(cell, set()) if n != reset}
        if other:
            asynchronous.append(f'{cell.label} (cleared by {", ".join(sorted(netlist.net_name(n) for n in other))})')
        elif cell.kind == 'gate':
            asynchronous.append(f'clock gate {cell.name}')
        else:
            clocks.add(netlist.clock_of(cell))
    if asynchronous:
        return None, 'asynchronously from ' + '; '.join(sorted(asynchronous)[:4]) \
            + (f' and {len(asynchronous) - 4} more' if len(asynchronous) > 4 else '')
    if len(clocks) == 1:
        clock = next(iter(clocks))
        return clock, f'synchronously to {clock[1]}'
    if not clocks:
        return None, 'from no register or port'
    return None, 'from registers of several clocks ' + ', '.join(sorted(c[1] for c in clocks))


def gated_registers(netlist, gate):
    reached = set()
    stack = [b for _, b in gate.bits('output')]
    seen = set(stack)
    while stack:
        bit = stack.pop()
        for cell, port in netlist.loads.get(bit, []):
            if cell.kind == 'comb' or (cell.kind == 'gate' and port in cell.clock):
                for _, out in cell.bits('output'):
                    if out not in seen:
                        seen.add(out)
                        stack.append(out)
            elif port in cell.clock:
                reached.add(cell)
    return reached


def collapse(name):
    return re.sub(r'\[\d+\]', '[*]', re.sub(r'\[\d+\]$', '', name))


def glob_pattern(pattern):
    return re.compile(''.join('.*' if c == '*' else '.' if c == '?' else re.escape(c) for c in pattern) + r'\Z')


def read_exceptions(path):
    exceptions = []
    if not path or not os.path.isfile(path):
        return exceptions
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                raise CannotRun(f'{path}:{number}: a line needs a reset pattern, a receiver pattern and a reason')
            exceptions.append({'line': number, 'reset': fields[0], 'receiver': fields[1], 'reason': fields[2],
                               'reset_match': glob_pattern(fields[0]), 'receiver_match': glob_pattern(fields[1]),
                               'used': 0})
    return exceptions


def check(netlist, exceptions, stream):
    registers = [c for c in netlist.cells if c.kind in ('reg', 'latch')]
    clear_nets = {}
    cleared = defaultdict(set)
    for cell in registers:
        nets = set()
        for bit in netlist.pin_bits(cell, cell.asynchronous):
            nets.add(netlist.base(bit))
        cell.reset_nets = nets
        if nets:
            clear_nets[cell] = nets
            for net in nets:
                cleared[net].add(cell)

    # A reset implies another when its assertion reaches the other's pin without a clock edge, through
    # logic or through the clear of a register that launches the other. Polarity is not checked.
    fan_ins = {reset: fan_in(netlist, reset) for reset in cleared}
    implied = {reset: {reset} for reset in cleared}
    changed = True
    while changed:
        changed = False
        for reset in cleared:
            for other in cleared:
                if other in implied[reset]:
                    continue
                sources, cone = fan_ins[other]
                if any(net in cone for net in implied[reset]) or any(
                        source[0] == 'cell' and clear_nets.get(source[1], set()) & implied[reset]
                        for source in sources):
                    implied[reset].add(other)
                    changed = True

    gate_fanout = {}
    violations = {}
    waived = defaultdict(int)
    totals = defaultdict(int)
    reset_lines = []
    for reset in sorted(cleared, key=netlist.net_name):
        members = cleared[reset]
        clock, how = launch(netlist, reset, clear_nets, fan_ins[reset][0])
        held = implied[reset]
        reset_name = netlist.net_name(reset)
        reset_lines.append(f'reset {reset_name}: clears {len(members)} bits, asserts {how}')

        groups = defaultdict(list)
        for cell in members:
            groups[collapse(cell.label)].append(cell)
        for group, cells in sorted(groups.items()):
            stack = [b for c in cells for _, b in c.bits('output')]
            seen = set(stack)
            receivers = set()
            while stack:
                bit = stack.pop()
                for cell, port in netlist.loads.get(bit, []):
                    if cell.kind == 'comb':
                        for _, out in cell.bits('output'):
                            if out not in seen:
                                seen.add(out)
                                stack.append(out)
                    elif port in cell.clock or port in cell.asynchronous:
                        continue
                    else:
                        receivers.add(cell)
            for receiver in receivers:
                totals['receivers'] += 1
                if receiver.reset_nets & held:
                    totals['cleared'] += 1
                    continue
                if receiver.kind == 'gate':
                    if receiver not in gate_fanout:
                        gate_fanout[receiver] = gated_registers(netlist, receiver)
                    fanout = gate_fanout[receiver]
                    if fanout and all(c.reset_nets & held for c in fanout):
                        totals['cleared'] += 1
                        continue
                receiver_clock = netlist.clock_of(receiver)
                if clock is not None and receiver_clock == clock:
                    totals['same clock'] += 1
                    continue
                name = collapse(receiver.label)
                exception = next((e for e in exceptions if e['reset_match'].match(reset_name)
                                  and e['receiver_match'].match(receiver.label)), None)
                if exception:
                    exception['used'] += 1
                    waived[(exception['line'], reset_name, group, name)] += 1
                    totals['waived'] += 1
                    continue
                key = (reset_name, group, name, receiver_clock[1])
                violations[key] = violations.get(key, 0) + 1
                totals['violating'] += 1

    for line in reset_lines:
        print(line, file=stream)
    for (reset_name, group, name, clock), count in sorted(violations.items()):
        print(f'violation reset {reset_name} cleared {group} receiver {name} clock {clock}'
              + f' ({count} bits)', file=stream)
    for (line, reset_name, group, name), count in sorted(waived.items()):
        print(f'waived (line {line}) reset {reset_name} cleared {group} receiver {name}', file=stream)
    errors = 0
    for exception in exceptions:
        if not exception['used']:
            errors += 1
            print(f'error: exception line {exception["line"]} ({exception["reset"]} {exception["receiver"]})'
                  ' matches no receiver', file=stream)
    return violations, totals, errors, len(cleared), len(registers)


def main():
    parser = argparse.ArgumentParser(description='reset-domain crossing check')
    parser.add_argument('design', help='design description, such as blocks/memctl/design.json')
    parser.add_argument('--exceptions', help='exception file (default tests/rdc/<block><revision>.waive)')
    parser.add_argument('--work', help='folder for the netlist and log (default build/rdc/<name>)')
    arguments = parser.parse_args()

    path = os.path.abspath(arguments.design)
    stem = os.path.splitext(os.path.basename(path))[0]
    block = os.path.basename(os.path.dirname(path))
    name = block + stem[len('design'):] if stem.startswith('design') else stem
    exceptions_path = arguments.exceptions or os.path.join(REPO, 'tests', 'rdc', name + '.waive')
    work = os.path.abspath(arguments.work or os.path.join(REPO, 'build', 'rdc', name))
    started = time.time()
    try:
        flow_home = os.environ.get('FLOW_HOME')
        with open(path) as handle:
            design = json.load(handle)
        if design.get('platform') and not flow_home:
            raise CannotRun('FLOW_HOME is not set')
        os.makedirs(work, exist_ok=True)
        exceptions = read_exceptions(exceptions_path)
        data, libraries, driver_names = elaborate(design, work, flow_home, os.path.join(work, 'yosys.log'))
        elaborated = time.time()
        netlist = Netlist(data, design, libraries, driver_names)
        del data
        violations, totals, errors, resets, registers = check(netlist, exceptions, sys.stdout)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        print(f'rdc {name}: cannot run: {error}')
        return 2
    finished = time.time()
    print(f'rdc {name}: {registers} register bits, {resets} reset nets, {totals["receivers"]} pairs of'
          f' cleared register and receiver: {totals["cleared"]} held by the same reset,'
          f' {totals["same clock"]} on the clock of a synchronous reset, {totals["waived"]} waived,'
          f' {totals["violating"]} in {len(violations)} violations; {errors} errors'
          f' ({elaborated - started:.0f} s elaboration, {finished - elaborated:.0f} s check)')
    return 1 if violations or errors else 0


if __name__ == '__main__':
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 2)
