import argparse
import csv
import json
import os
import re
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_liberty import evaluate, liberty_files, parse, read_liberty  # noqa: E402

SLICE_COUNT = 8
MACRO_CELLS = ('fakeregfile_128x64', 'fakeregfile_64x64')

# logical bits that the slice's registers hold, as
# (register, first bit, last bit, field, field bit at the first bit, array whose words they hold)
CARRIERS = [
    ('u_input.main_data', 0, 10, 'source', 0, None),
    ('u_input.main_data', 35, 41, 'entropy', 0, None),
    ('u_window.w1_source', 0, 10, 'source', 0, None),
    ('u_window.w3_source', 0, 10, 'source', 0, None),
    ('u_window.w3_entropy', 0, 6, 'entropy', 0, None),
    ('u_window.w2_row', 0, 103, 'bitmap', 0, 'bitmap store'),
    ('u_window.w2_row', 104, 127, 'base', 0, 'bitmap store'),
    ('u_window.w3_row', 0, 103, 'bitmap', 0, 'bitmap store'),
    ('u_window.w3_row', 104, 127, 'base', 0, 'bitmap store'),
    ('u_lag.u_table_a.stage1_entropy', 0, 6, 'entropy', 0, None),
    ('u_lag.u_table_a.stage3_entropy', 0, 6, 'entropy', 0, None),
    ('u_lag.u_table_a.stage2_word', 0, 63, 'word', 0, 'path table A'),
    ('u_lag.u_table_a.stage3_word', 0, 63, 'word', 0, 'path table A'),
    ('u_picker.request_entropy', 0, 6, 'entropy', 0, None),
    ('u_picker.u_table_b.stage1_entropy', 0, 6, 'entropy', 0, None),
    ('u_picker.u_table_b.stage3_entropy', 0, 6, 'entropy', 0, None),
    ('u_picker.u_table_b.stage2_word', 0, 63, 'word', 0, 'path table B'),
    ('u_picker.u_table_b.stage3_word', 0, 63, 'word', 0, 'path table B'),
]

# functional operation, with the table clear over and the slice out of reset
CONDITIONS = {
    'register:u_control.clear_active': False,
    'register:slice_rst_n': True,
    'port:scan_en': False,
}

# layout from the specification, as array key: (instance, cell, words, bits, row index, bank select, word)
EXPECTED = {
    ('bitmap store', 0, 0): ('u_window.u_bitmap_0_0.u_macro', 'fakeregfile_128x64', 128, 64,
                             'source[9:3]', 'source[10]=0', 'bitmap[63:0]'),
    ('bitmap store', 0, 1): ('u_window.u_bitmap_0_1.u_macro', 'fakeregfile_128x64', 128, 64,
                             'source[9:3]', 'source[10]=0', '{base[23:0], bitmap[103:64]}'),
    ('bitmap store', 1, 0): ('u_window.u_bitmap_1_0.u_macro', 'fakeregfile_128x64', 128, 64,
                             'source[9:3]', 'source[10]=1', 'bitmap[63:0]'),
    ('bitmap store', 1, 1): ('u_window.u_bitmap_1_1.u_macro', 'fakeregfile_128x64', 128, 64,
                             'source[9:3]', 'source[10]=1', '{base[23:0], bitmap[103:64]}'),
    ('path table A', None, None): ('u_lag.u_table_a.u_table.u_macro', 'fakeregfile_64x64', 64, 64,
                                   'entropy[6:1]', '', '{entry[31:0] if entropy[0]=1, entry[31:0] if entropy[0]=0}'),
    ('path table B', None, None): ('u_picker.u_table_b.u_table.u_macro', 'fakeregfile_64x64', 64, 64,
                                   'entropy[6:1]', '', '{entry[31:0] if entropy[0]=1, entry[31:0] if entropy[0]=0}'),
}

MAX_INPUTS = 20
MAX_CELLS = 4000
MAX_LISTED = 8


class Fault(Exception):
    pass


class CannotRun(Exception):
    pass


def bus_bit(name):
    match = re.fullmatch(r'(.+)\[(\d+)\]', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def register_name(inst_name):
    return inst_name.split('$')[0].replace('\\', '')


def carrier(register):
    base, index = bus_bit(register)
    if index is None:
        return None
    for name, first, last, field, field_first, array in CARRIERS:
        if name == base and first <= index <= last:
            return field, index - first + field_first, array, index
    return None


def bit_range(bits):
    return f'{max(bits)}:{min(bits)}' if len(bits) > 1 else f'{bits[0]}'


def field_range(field, bits):
    return f'{field}[{bit_range(bits)}]'


# cells from Liberty

class Library:
    def __init__(self, directories):
        paths = liberty_files(directories)
        if not paths:
            raise CannotRun('no Liberty files in ' + ' '.join(directories))
        self.cells = read_liberty(paths)
        self.trees = {}
        self.polarities = {}

    def cell(self, name):
        return self.cells.get(name)

    def tree(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.trees:
            self.trees[key] = parse(cell.functions[pin])
        return self.trees[key]

    # whether a flop output gives its register's value (0) or its inverse (1), with the scan enable low
    def flop_polarity(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.polarities:
            polarity = None
            if 'D' in cell.directions and 'next_state' in cell.state and pin in cell.functions:
                inputs = {name: False for name, direction in cell.directions.items() if direction == 'input'}
                names = cell.state_names
                outputs = []
                for value in (False, True):
                    inputs['D'] = value
                    state = evaluate(parse(cell.state['next_state']), inputs)
                    states = {names[0]: state}
                    if len(names) > 1:
                        states[names[1]] = not state
                    outputs.append(evaluate(parse(cell.functions[pin]), states))
                polarity = {(False, True): 0, (True, False): 1}.get(tuple(outputs))
            self.polarities[key] = polarity
        return self.polarities[key]


# cones of logic in the database

class Cone:
    """combinational fan-in of one net, evaluated over all values of its sources at once"""

    def __init__(self, library, net, conditions):
        self.library = library
        self.conditions = conditions
        self.sources = {}
        self.order = []
        self.netlist = {}
        self.cells = 0
        self.constants = []
        self.walk(net)
        if len(self.order) > MAX_INPUTS:
            raise Fault(f'cone of {net.getName()} has {len(self.order)} sources, more than {MAX_INPUTS}')
        self.width = 1 << len(self.order)
        self.full = (1 << self.width) - 1
        self.patterns = {}
        for position, name in enumerate(self.order):
            block = 1 << position
            pattern = ((1 << block) - 1) << block
            span = 2 * block
            while span < self.width:
                pattern |= pattern << span
                span *= 2
            self.patterns[name] = pattern
        self.values = {}
        self.root = self.value(net)

    def add_source(self, name, description):
        if name not in self.sources:
            self.sources[name] = description
            if name not in self.conditions:
                self.order.append(name)

    def walk(self, net):
        if net.getName() in self.netlist:
            return
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() in ('INPUT', 'INOUT')]
        if len(drivers) + len(ports) != 1:
            what = 'no driver' if not drivers and not ports else 'several drivers'
            raise Fault(f'net {net.getName()} has {what}')
        if ports:
            name = 'port:' + ports[0].getName()
            self.netlist[net.getName()] = ('source', name, 0)
            self.add_source(name, {'kind': 'port', 'instance': ports[0].getName()})
            return
        iterm = drivers[0]
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        cell = self.library.cell(inst.getMaster().getName())
        if cell is not None and cell.state_kind in ('ff', 'latch'):
            polarity = self.library.flop_polarity(cell, pin)
            if polarity is None:
                raise Fault(f'cannot tell the register value at {inst.getName()}/{pin} ({cell.name})')
            register = register_name(inst.getName())
            name = 'register:' + register
            self.netlist[net.getName()] = ('source', name, polarity)
            self.add_source(name, {'kind': 'register', 'instance': inst.getName()})
            return
        if cell is not None and cell.state_kind is None and pin in cell.functions:
            self.cells += 1
            if self.cells > MAX_CELLS:
                raise Fault(f'cone of {net.getName()} runs past {MAX_CELLS} cells')
            inputs = {}
            for other in inst.getITerms():
                if other.isInputSignal() and other.getNet() is not None:
                    inputs[other.getMTerm().getName()] = other.getNet()
            tree = self.library.tree(cell, pin)
            needed = set(re.findall(r'[A-Za-z_]\w*', cell.functions[pin]))
            missing = sorted(needed - set(inputs))
            if missing:
                raise Fault(f'{inst.getName()} ({cell.name}) has no net on {", ".join(missing)}')
            self.netlist[net.getName()] = ('cell', tree, {name: inputs[name].getName() for name in needed})
            if not needed:
                self.constants.append(inst.getName())
            for name in needed:
                self.walk(inputs[name])
            return
        name = f'output:{inst.getName()}/{pin}'
        self.netlist[net.getName()] = ('source', name, 0)
        self.add_source(name, {'kind': 'output', 'instance': inst.getName(), 'pin': pin})

    def value(self, net):
        key = net if isinstance(net, str) else net.getName()
        if key in self.values:
            return self.values[key]
        entry = self.netlist[key]
        if entry[0] == 'source':
            _, name, polarity = entry
            if name in self.conditions:
                result = self.full if self.conditions[name] else 0
            else:
                result = self.patterns[name]
            if polarity:
                result ^= self.full
        else:
            _, tree, pins = entry
            result = self.apply(tree, pins)
        self.values[key] = result
        return result

    def apply(self, tree, pins):
        kind = tree[0]
        if kind == 'constant':
            return self.full if tree[1] else 0
        if kind == 'name':
            return self.value(pins[tree[1]])
        if kind == 'not':
            return self.apply(tree[1], pins) ^ self.full
        left = self.apply(tree[1], pins)
        right = self.apply(tree[2], pins)
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right

    def support(self):
        found = []
        for position, name in enumerate(self.order):
            low = self.patterns[name] ^ self.full
            if ((self.root >> (1 << position)) ^ self.root) & low:
                found.append(name)
        return found

    def restrict(self, assignment):
        mask = self.full
        for name, value in assignment.items():
            mask &= self.patterns[name] if value else self.patterns[name] ^ self.full
        return mask

    def instance(self, name):
        return self.sources[name]['instance']


def logical(source):
    if not source.startswith('register:'):
        return None
    return carrier(source[len('register:'):])


def describe(source):
    return source.split(':', 1)[1]


# pins of one macro

def input_trace(library, macro, pin, net):
    if net is None:
        raise Fault(f'{macro}/{pin} is not connected')
    try:
        cone = Cone(library, net, CONDITIONS)
    except Fault as fault:
        raise Fault(f'{macro}/{pin} cannot be traced: {fault}') from None
    return cone


def trace_bit(library, macro, pin, net):
    cone = input_trace(library, macro, pin, net)
    support = cone.support()
    if len(support) != 1:
        names = ', '.join(describe(name) for name in support) or 'a constant'
        raise Fault(f'{macro}/{pin} does not follow one register in operation (it depends on {names})')
    source = support[0]
    pattern = cone.patterns[source]
    if cone.root not in (pattern, pattern ^ cone.full):
        raise Fault(f'{macro}/{pin} depends on {describe(source)} but does not pass it through')
    held = logical(source)
    if held is None:
        raise Fault(f'{macro}/{pin} traces to {describe(source)}, which holds no logical bit')
    return {
        'field': held[0], 'bit': held[1], 'array': held[2], 'register_bit': held[3],
        'traced_to': cone.instance(source), 'inverted': cone.root != pattern,
    }


def trace_mask(library, macro, pin, net):
    cone = input_trace(library, macro, pin, net)
    support = cone.support()
    if not support:
        if cone.root != cone.full:
            raise Fault(f'{macro}/{pin} is tied low, so the bit is never written')
        return {'select': None, 'traced_to': ' '.join(cone.constants), 'inverted': False}
    if len(support) == 1:
        source = support[0]
        pattern = cone.patterns[source]
        held = logical(source)
        if held is not None and cone.root in (pattern, pattern ^ cone.full):
            return {'select': (held[0], held[1], int(cone.root == pattern)), 'traced_to': cone.instance(source),
                    'inverted': False}
    names = ', '.join(describe(name) for name in support)
    raise Fault(f'{macro}/{pin} is not a plain select in operation (it depends on {names})')


# an enable selects a bank when one logical bit at one value holds it low
def trace_enable(library, macro, pin, net):
    cone = input_trace(library, macro, pin, net)
    if cone.root == 0:
        raise Fault(f'{macro}/{pin} is never asserted in operation')
    selects = []
    for source in cone.support():
        held = logical(source)
        if held is None:
            continue
        pattern = cone.patterns[source]
        if cone.root & (pattern ^ cone.full) == 0:
            selects.append((held[0], held[1], 1, cone.instance(source)))
        elif cone.root & pattern == 0:
            selects.append((held[0], held[1], 0, cone.instance(source)))
        else:
            raise Fault(f'{macro}/{pin} depends on {describe(source)} without being held low by it')
    if len(selects) > 1:
        raise Fault(f'{macro}/{pin} is selected by several bits: ' + ', '.join(select[3] for select in selects))
    return selects[0] if selects else None


def trace_clock(library, macro, pin, net):
    if net is None:
        raise Fault(f'{macro}/{pin} is not connected')
    for _ in range(64):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise Fault(f'{macro}/{pin} cannot be traced: net {net.getName()} has no single driver')
        inst = drivers[0].getInst()
        cell = library.cell(inst.getMaster().getName())
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        names = {iterm.getMTerm().getName(): iterm for iterm in inputs}
        if cell is not None and 'ENA' in names and 'CLK' in names:
            return inst.getName(), trace_enable(library, macro, f'{pin} gate {inst.getName()}/ENA',
                                                names['ENA'].getNet())
        if cell is None or cell.state_kind is not None or len(inputs) != 1:
            raise Fault(f'{macro}/{pin} reaches {inst.getName()} ({inst.getMaster().getName()}) before a clock gate')
        net = inputs[0].getNet()
    raise Fault(f'{macro}/{pin} passes more than 64 cells before a clock gate')


# a read data pin is followed forward to the registers that capture it
def trace_read(library, macro, pin, net):
    if net is None:
        raise Fault(f'{macro}/{pin} is not connected')
    captures = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if len(seen) > MAX_CELLS:
            raise Fault(f'{macro}/{pin} fans out past {MAX_CELLS} nets')
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            cell = library.cell(inst.getMaster().getName())
            if cell is None:
                continue
            if cell.state_kind in ('ff', 'latch'):
                if iterm.getMTerm().getName() == 'D':
                    captures.append(inst)
                continue
            for other in inst.getITerms():
                if other.isOutputSignal() and other.getNet() is not None:
                    pending.append(other.getNet())
    results = {}
    for inst in captures:
        held = carrier(register_name(inst.getName()))
        if held is None:
            continue
        try:
            cone = Cone(library, inst.findITerm('D').getNet(), CONDITIONS)
        except Fault as fault:
            raise Fault(f'{macro}/{pin} reaches {inst.getName()}, whose data input cannot be traced: {fault}') from None
        name = f'output:{macro}/{pin}'
        if name not in cone.patterns:
            continue
        pattern = cone.patterns[name]
        selectors = [source for source in cone.support() if not source.startswith('output:')]
        passes = []
        for values in range(1 << len(selectors)):
            assignment = {source: bool(values >> index & 1) for index, source in enumerate(selectors)}
            mask = cone.restrict(assignment)
            if (cone.root ^ pattern) & mask == 0:
                passes.append((assignment, False))
            elif (cone.root ^ pattern ^ cone.full) & mask == 0:
                passes.append((assignment, True))
        if not passes:
            continue
        select = None
        for source in selectors:
            chosen = {assignment[source] for assignment, _ in passes}
            source_held = logical(source)
            if len(chosen) == 1 and source_held is not None:
                select = (source_held[0], source_held[1], int(chosen.pop()), cone.instance(source))
        results[(held[0], held[1])] = {
            'field': held[0], 'bit': held[1], 'array': held[2], 'register_bit': held[3],
            'traced_to': inst.getName(), 'inverted': passes[0][1], 'select': select,
        }
    if not results:
        raise Fault(f'{macro}/{pin} reaches no register that holds a logical bit')
    if len(results) > 1:
        raise Fault(f'{macro}/{pin} reaches several logical bits: ' +
                    ', '.join(f'{field}[{bit}]' for field, bit in sorted(results)))
    return next(iter(results.values()))


def macro_pins(inst):
    pins = {}
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        base, index = bus_bit(name)
        pins.setdefault(base, {})[index] = iterm
    return pins


def select_text(select):
    return f'{select[0]}[{select[1]}]={select[2]}' if select else ''


def index_text(bits):
    fields = {bit['field'] for bit in bits}
    numbers = [bit['bit'] for bit in bits]
    if len(fields) != 1 or numbers != list(range(numbers[0], numbers[0] + len(numbers))):
        return ', '.join(f'{bit["field"]}[{bit["bit"]}]' for bit in reversed(bits))
    return field_range(fields.pop(), numbers)


def map_macro(library, inst):
    name = inst.getName()
    pins = macro_pins(inst)
    for bus in ('raddr_in', 'waddr_in', 'rdata_out', 'wdata_in', 'wmask_in'):
        if bus not in pins or None in pins[bus] or sorted(pins[bus]) != list(range(len(pins[bus]))):
            raise Fault(f'{name} ({inst.getMaster().getName()}) has no {bus} bus of the kit macros')
    for single in ('ren_in', 'wen_in', 'rclk', 'wclk'):
        if single not in pins or None not in pins[single]:
            raise Fault(f'{name} ({inst.getMaster().getName()}) has no {single} pin')
    address_width = len(pins['raddr_in'])
    data_width = len(pins['wdata_in'])
    if len(pins['waddr_in']) != address_width or len(pins['rdata_out']) != data_width \
            or len(pins['wmask_in']) != data_width:
        raise Fault(f'{name} ({inst.getMaster().getName()}) has ports of unequal widths')

    faults = []
    rows = []

    def attempt(work, *arguments):
        try:
            return work(*arguments)
        except Fault as fault:
            faults.append(str(fault))
            return None

    read_address = [attempt(trace_bit, library, name, f'raddr_in[{i}]', pins['raddr_in'][i].getNet())
                    for i in range(address_width)]
    write_address = [attempt(trace_bit, library, name, f'waddr_in[{i}]', pins['waddr_in'][i].getNet())
                     for i in range(address_width)]
    write_data = [attempt(trace_bit, library, name, f'wdata_in[{i}]', pins['wdata_in'][i].getNet())
                  for i in range(data_width)]
    write_mask = [attempt(trace_mask, library, name, f'wmask_in[{i}]', pins['wmask_in'][i].getNet())
                  for i in range(data_width)]
    read_data = [attempt(trace_read, library, name, f'rdata_out[{i}]', pins['rdata_out'][i].getNet())
                 for i in range(data_width)]
    read_enable = attempt(trace_enable, library, name, 'ren_in', pins['ren_in'][None].getNet())
    write_enable = attempt(trace_enable, library, name, 'wen_in', pins['wen_in'][None].getNet())
    read_clock = attempt(trace_clock, library, name, 'rclk', pins['rclk'][None].getNet())
    write_clock = attempt(trace_clock, library, name, 'wclk', pins['wclk'][None].getNet())
    if faults:
        raise Fault('\n'.join(faults))

    # address
    for index, (read, write) in enumerate(zip(read_address, write_address)):
        if (read['field'], read['bit']) != (write['field'], write['bit']):
            faults.append(f'{name}: raddr_in[{index}] takes {read["field"]}[{read["bit"]}] '
                          f'but waddr_in[{index}] takes {write["field"]}[{write["bit"]}]')
    row_index = index_text(read_address)

    # bank select, which the read data select, both enables and both clock gates must agree on
    bank = select_text(read_enable[:3]) if read_enable else ''
    checks = [('wen_in', write_enable), ('rclk gate', read_clock[1]), ('wclk gate', write_clock[1])]
    checks += [(f'rdata_out[{i}] select', bit['select']) for i, bit in enumerate(read_data)]
    for what, select in checks:
        if (select_text(select[:3]) if select else '') != bank:
            faults.append(f'{name}: {what} selects on "{select_text(select[:3]) if select else "nothing"}" '
                          f'but ren_in on "{bank or "nothing"}"')

    # data
    arrays = {bit['array'] for bit in write_data + read_data}
    if len(arrays) != 1 or None in arrays:
        faults.append(f'{name}: data bits hold words of {", ".join(sorted(str(a) for a in arrays))}')
    for index, (write, read) in enumerate(zip(write_data, read_data)):
        if (write['field'], write['bit']) != (read['field'], read['bit']):
            faults.append(f'{name}: wdata_in[{index}] takes {write["field"]}[{write["bit"]}] '
                          f'but rdata_out[{index}] gives {read["field"]}[{read["bit"]}]')
    if faults:
        raise Fault('\n'.join(faults))
    array = arrays.pop()

    # words of a table are two entries, each written under its own half of the mask
    names = [(bit['field'], bit['bit'], '') for bit in write_data]
    selects = {tuple(mask['select']) if mask['select'] else None for mask in write_mask}
    if selects != {None}:
        if None in selects or len({select[:2] for select in selects}) != 1:
            raise Fault(f'{name}: wmask_in is neither tied high nor split by one bit')
        for select in selects:
            bits = [index for index, mask in enumerate(write_mask) if tuple(mask['select']) == select]
            low = min(write_data[index]['bit'] for index in bits)
            for index in bits:
                names[index] = ('entry', write_data[index]['bit'] - low, ' if ' + select_text(select))

    # runs of consecutive bits of one field
    layout = []
    start = 0
    while start < data_width:
        end = start
        while end + 1 < data_width and names[end + 1][0::2] == names[start][0::2] \
                and names[end + 1][1] == names[end][1] + 1:
            end += 1
        field, _, suffix = names[start]
        layout.append({'logical': field_range(field, [names[index][1] for index in range(start, end + 1)]) + suffix,
                       'bits': bit_range(list(range(start, end + 1)))})
        start = end + 1
    layout.reverse()
    word = layout[0]['logical'] if len(layout) == 1 else '{' + ', '.join(part['logical'] for part in layout) + '}'

    half = None
    if read_enable:
        half = min(bit['register_bit'] for bit in write_data) // data_width
    key = (array, read_enable[2] if read_enable else None, half)

    # pin table
    def row(pin, kind, bit, text):
        rows.append({'pin': pin, 'kind': kind, 'logical': text, 'traced_to': bit['traced_to'],
                     'inverted': bit.get('inverted', False)})

    for index, bit in enumerate(read_address):
        row(f'raddr_in[{index}]', 'read address', bit, f'{bit["field"]}[{bit["bit"]}]')
    for index, bit in enumerate(write_address):
        row(f'waddr_in[{index}]', 'write address', bit, f'{bit["field"]}[{bit["bit"]}]')
    for index, bit in enumerate(write_data):
        row(f'wdata_in[{index}]', 'write data', bit, f'{names[index][0]}[{names[index][1]}]{names[index][2]}')
    for index, bit in enumerate(read_data):
        row(f'rdata_out[{index}]', 'read data', bit, f'{names[index][0]}[{names[index][1]}]{names[index][2]}')
    for index, mask in enumerate(write_mask):
        row(f'wmask_in[{index}]', 'write mask', mask, select_text(mask['select']) or '1')
    for pin, kind, select in (('ren_in', 'read enable', read_enable), ('wen_in', 'write enable', write_enable)):
        rows.append({'pin': pin, 'kind': kind, 'logical': select_text(select[:3]) if select else 'no bank select',
                     'traced_to': select[3] if select else '', 'inverted': False})
    for pin, kind, clock in (('rclk', 'read clock', read_clock), ('wclk', 'write clock', write_clock)):
        rows.append({'pin': pin, 'kind': kind, 'logical': 'gated by ' + kind.split()[0] + ' enable',
                     'traced_to': clock[0], 'inverted': False})

    return {
        'key': key,
        'array': array,
        'bank': key[1],
        'half': key[2],
        'instance': name,
        'cell': inst.getMaster().getName(),
        'words': 1 << address_width,
        'bits': data_width,
        'row_index': row_index,
        'bank_select': bank,
        'word': word,
        'layout': layout,
        'read_clock_gate': read_clock[0],
        'write_clock_gate': write_clock[0],
        'pins': rows,
    }


# top and slice databases

def read_database(path):
    try:
        import odb
    except ImportError:
        raise CannotRun('odb is missing, so the script must run under openroad -python') from None
    if not os.path.isfile(path):
        raise CannotRun(f'cannot read {path}')
    database = odb.dbDatabase.create()
    try:
        odb.read_db(database, path)
    except Exception as error:
        raise CannotRun(f'cannot read {path}: {error}') from None
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise CannotRun(f'{path} holds no design')
    return database, chip.getBlock()


def slice_instances(path, slice_name, faults):
    database, block = read_database(path)
    separator = block.getHierarchyDelimiter() or '/'
    slices = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == slice_name:
            slices.append(inst.getName())
        elif master.isBlock():
            faults.append(f'macro {inst.getName()} ({master.getName()}) of {block.getName()} is in no slice, '
                          'so no array accounts for it')
    slices.sort(key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r'(\d+)', name)])
    if len(slices) != SLICE_COUNT:
        faults.append(f'{block.getName()} holds {len(slices)} instances of {slice_name}, not {SLICE_COUNT}')
    top = block.getName()
    database.destroy(database)
    return top, separator, slices


def build_map(arguments):
    faults = []
    library = Library(arguments.liberty)

    database, block = read_database(arguments.slice)
    slice_name = block.getName()
    top, separator, slices = slice_instances(arguments.top, slice_name, faults)

    macros = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            macros.append(inst)
    macros.sort(key=lambda inst: inst.getName())

    arrays = {}
    for inst in macros:
        if inst.getMaster().getName() not in MACRO_CELLS:
            faults.append(f'macro {inst.getName()} is a {inst.getMaster().getName()}, which is not a shape of '
                          'the bitmap store or the path tables')
            continue
        try:
            found = map_macro(library, inst)
        except Fault as fault:
            lines = str(fault).split('\n')
            faults.extend(lines[:MAX_LISTED])
            if len(lines) > MAX_LISTED:
                faults.append(f'{inst.getName()}: {len(lines) - MAX_LISTED} more pins like these')
            faults.append(f'macro {inst.getName()} is unaccounted for')
            continue
        if found['key'] in arrays:
            faults.append(f'{inst.getName()} and {arrays[found["key"]]["instance"]} both hold '
                          f'{array_label(found["key"])}')
            continue
        arrays[found['key']] = found

    # check against the specification
    for key, expected in EXPECTED.items():
        found = arrays.get(key)
        if found is None:
            faults.append(f'{array_label(key)} is missing (expected in {expected[0]})')
            continue
        derived = (found['instance'], found['cell'], found['words'], found['bits'], found['row_index'],
                   found['bank_select'], found['word'])
        for label, want, have in zip(('instance', 'cell', 'words', 'bits', 'row index', 'bank select', 'word'),
                                     expected, derived):
            if want != have:
                faults.append(f'{array_label(key)}: {label} is {have or "none"} in the netlist, '
                              f'{want or "none"} in the specification')
    for key, found in arrays.items():
        if key not in EXPECTED:
            faults.append(f'{found["instance"]} holds {array_label(key)}, which the specification does not have')

    return {
        'top': top,
        'slice': slice_name,
        'separator': separator,
        'slices': slices,
        'arrays': [arrays[key] for key in EXPECTED if key in arrays],
        'macros': len(macros),
    }, faults


def array_label(key):
    array, bank, half = key
    if bank is None:
        return array
    return f'{array} bank {bank} half {half}'


# outputs

def write_outputs(folder, arguments, result):
    os.makedirs(folder, exist_ok=True)
    separator = result['separator']
    entries = []
    pin_rows = []
    for slice_instance in result['slices']:
        for array in result['arrays']:
            path = f'{slice_instance}{separator}{array["instance"]}'
            entry = {key: array[key] for key in ('array', 'bank', 'half', 'cell', 'words', 'bits', 'row_index',
                                                 'bank_select', 'word', 'layout')}
            entry['slice'] = slice_instance
            entry['macro'] = path
            entry['verilog_path'] = f'{slice_instance}.\\{array["instance"]} '
            entry['read_clock_gate'] = f'{slice_instance}{separator}{array["read_clock_gate"]}'
            entry['write_clock_gate'] = f'{slice_instance}{separator}{array["write_clock_gate"]}'
            entry['pins'] = []
            for pin in array['pins']:
                traced = ' '.join(f'{slice_instance}{separator}{name}' for name in pin['traced_to'].split())
                entry['pins'].append(dict(pin, traced_to=traced))
                pin_rows.append([slice_instance, array['array'], '' if array['bank'] is None else array['bank'],
                                 '' if array['half'] is None else array['half'], path, pin['pin'], pin['kind'],
                                 pin['logical'], traced, 'yes' if pin['inverted'] else 'no'])
            entries.append(entry)

    document = {
        'top': result['top'],
        'slice_cell': result['slice'],
        'hierarchy_separator': separator,
        'top_database': os.path.abspath(arguments.top),
        'slice_database': os.path.abspath(arguments.slice),
        'slices': result['slices'],
        'arrays': entries,
    }
    with open(os.path.join(folder, 'array_map.json'), 'w') as handle:
        json.dump(document, handle, indent=1)
        handle.write('\n')

    with open(os.path.join(folder, 'array_map.csv'), 'w', newline='') as handle:
        writer = csv.writer(handle)
        writer.writerow(['slice', 'array', 'bank', 'half', 'macro', 'pin', 'kind', 'logical', 'traced_to',
                         'inverted'])
        writer.writerows(pin_rows)

    table = [('array', 'bank', 'half', 'macro in the slice', 'cell', 'row', 'bank select', 'macro bits',
              'logical bits')]
    for array in result['arrays']:
        for index, part in enumerate(array['layout']):
            first = index == 0
            table.append((
                array['array'] if first else '',
                '' if array['bank'] is None or not first else str(array['bank']),
                '' if array['half'] is None or not first else str(array['half']),
                f'``{array["instance"]}``' if first else '',
                array['cell'] if first else '',
                array['row_index'] if first else '',
                array['bank_select'] if first else '',
                part['bits'],
                part['logical'],
            ))
    text = [
        'Array map',
        '=========',
        '',
        f'Top ``{result["top"]}`` from ``{arguments.top}``, slice ``{result["slice"]}`` from ``{arguments.slice}``.',
        f'Every slice instance ({", ".join(result["slices"])}) holds the macros below, '
        f'named from the top as ``u_slice_N{separator}<macro in the slice>``.',
        '',
    ]
    text += rst_table(table)
    inverted = sum(1 for array in result['arrays'] for pin in array['pins'] if pin['inverted'])
    text += ['', f'{inverted} pins carry their logical bit inverted.', '']
    with open(os.path.join(folder, 'array_map.rst'), 'w') as handle:
        handle.write('\n'.join(text))
    return text


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append('  '.join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(prog='array_map')
    parser.add_argument('--slice', required=True, help='final slice database')
    parser.add_argument('--top', required=True, help='final top database')
    parser.add_argument('--liberty', action='append', required=True, help='folder of the standard cell Liberty')
    parser.add_argument('--output', required=True, help='folder for the map')
    arguments = parser.parse_args()

    start = time.time()
    result, faults = build_map(arguments)
    if faults:
        for fault in faults:
            print(f'array_map: FAIL {fault}')
        print(f'array_map: {len(faults)} finding{"s" if len(faults) > 1 else ""}, no map written')
        return 1
    text = write_outputs(arguments.output, arguments, result)
    print('\n'.join(text))
    count = len(result['slices']) * len(result['arrays'])
    print(f'array_map: {count} arrays in {len(result["slices"])} slices, every one of the {result["macros"]} '
          f'macros of {result["slice"]} traced, in {time.time() - start:.0f} s')
    print(f'array_map: wrote {arguments.output}')
    return 0


# openroad -python turns every exit into status 1, so the status is set with os._exit
if __name__ == '__main__':
    try:
        status = main()
    except CannotRun as error:
        print(f'array_map: cannot run: {error}', file=sys.stderr)
        status = 2
    except Exception:
        traceback.print_exc()
        print('array_map: cannot run', file=sys.stderr)
        status = 2
    except SystemExit as exit:
        status = exit.code if isinstance(exit.code, int) else 2
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(status)
