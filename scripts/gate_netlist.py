import gzip
import re

LIBERTY_CELL = re.compile(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_PIN = re.compile(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)')
LIBERTY_STATE = re.compile(r'\s*(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)')
LIBERTY_ATTRIBUTE = re.compile(r'\s*(direction|function|next_state|clocked_on|data_in|enable)\s*:\s*"?([^";]*)"?\s*;')


class NetlistError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.state = None

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get('direction') == 'input']

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get('direction') == 'output']

    def output_value(self, pin, values):
        values = dict(values)
        if self.state:
            kind, state, state_inverse = self.state['kind'], *self.state['names']
            if kind == 'ff':
                stored = evaluate(self.state['next_state'], values)
            else:
                stored = evaluate(self.state['data_in'], values)
            values[state] = stored
            values[state_inverse] = not stored
        return evaluate(self.pins[pin]['function'], values)

    # 0 for a buffer, 1 for an inverter, None for any other cell
    def wire_polarity(self):
        if self.state or len(self.inputs()) != 1 or len(self.outputs()) != 1:
            return None
        source, target = self.inputs()[0], self.outputs()[0]
        if 'function' not in self.pins[target]:
            return None
        low = self.output_value(target, {source: False})
        high = self.output_value(target, {source: True})
        if (low, high) == (False, True):
            return 0
        if (low, high) == (True, False):
            return 1
        return None


def open_text(path):
    return gzip.open(path, 'rt') if path.endswith('.gz') else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as file:
            for line in file:
                match = LIBERTY_CELL.match(line)
                if match:
                    cell = cells.setdefault(match[1], Cell(match[1]))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = LIBERTY_PIN.match(line)
                if match:
                    pin = cell.pins.setdefault(match[1], {})
                    continue
                match = LIBERTY_STATE.match(line)
                if match:
                    cell.state = {'kind': match[1], 'names': (match[2], match[3])}
                    pin = None
                    continue
                match = LIBERTY_ATTRIBUTE.match(line)
                if not match:
                    continue
                key, value = match[1], match[2].strip()
                if key in ('direction', 'function'):
                    if pin is not None:
                        pin[key] = value
                elif cell.state is not None:
                    cell.state[key] = value
    return cells


def evaluate(expression, values):
    tokens = re.findall(r"[A-Za-z_]\w*|[!'()*&+|^]|\b[01]\b", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == '!':
            value = not unary()
        elif token == '(':
            value = disjunction()
            if take() != ')':
                raise NetlistError(f'unbalanced function "{expression}"')
        elif token in ('0', '1'):
            value = token == '1'
        elif token in values:
            value = bool(values[token])
        else:
            raise NetlistError(f'no value for {token} in "{expression}"')
        while peek() == "'":
            take()
            value = not value
        return value

    def exclusive():
        value = unary()
        while peek() == '^':
            take()
            value = value != unary()
        return value

    def conjunction():
        value = exclusive()
        while peek() is not None and peek() not in ('+', '|', ')', '^'):
            if peek() in ('*', '&'):
                take()
            value = exclusive() and value
        return value

    def disjunction():
        value = conjunction()
        while peek() in ('+', '|'):
            take()
            value = conjunction() or value
        return value

    result = disjunction()
    if peek() is not None:
        raise NetlistError(f'cannot read function "{expression}"')
    return result


VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = {}

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f'{port}[{index}]' for index in range(msb, lsb + step, step)]


def identifier(token):
    return token[1:] if token.startswith('\\') else token


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = VERILOG_TOKEN.findall(text)
    modules = {}
    position = 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f'{path}: expected "{value}" near "{" ".join(tokens[position:position + 8])}"')
        position += 1

    def statement_end():
        nonlocal position
        while tokens[position] != ';':
            position += 1
        position += 1

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == '{':
            position += 1
            bits = []
            while True:
                bits += expression(module)
                if tokens[position] == ',':
                    position += 1
                    continue
                expect('}')
                return bits
        if token == ')':
            return []
        position += 1
        if "'" in token:
            width, digits = token.split("'")
            value = int(digits[1:].replace('_', ''), 2 if digits[0] in 'bB' else 16 if digits[0] in 'hH' else 10)
            count = int(width) if width else 1
            return [f"1'b{(value >> bit) & 1}" for bit in range(count - 1, -1, -1)]
        name = identifier(token)
        if tokens[position] == '[':
            index = tokens[position + 1]
            if tokens[position + 2] == ':':
                msb, lsb = int(index), int(tokens[position + 3])
                position += 5
                step = -1 if msb >= lsb else 1
                return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
            position += 3
            return [f'{name}[{index}]']
        if name in module.ranges:
            return module.port_bits(name)
        return [name]

    while position < len(tokens):
        if tokens[position] != 'module':
            position += 1
            continue
        module = Module(identifier(tokens[position + 1]))
        modules[module.name] = module
        position += 2
        if tokens[position] == '(':
            position += 1
            while tokens[position] != ')':
                if tokens[position] != ',':
                    module.ports.append(identifier(tokens[position]))
                position += 1
            position += 1
        expect(';')
        while tokens[position] != 'endmodule':
            keyword = tokens[position]
            if keyword in ('input', 'output', 'inout', 'wire'):
                position += 1
                bus = None
                if tokens[position] == '[':
                    bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = identifier(tokens[position])
                    position += 1
                    if bus:
                        module.ranges[name] = bus
                    if keyword != 'wire':
                        module.directions[name] = keyword
                    if tokens[position] == ',':
                        position += 1
                        continue
                    break
                expect(';')
            elif keyword == 'assign':
                position += 1
                targets = expression(module)
                expect('=')
                sources = expression(module)
                expect(';')
                if len(targets) != len(sources):
                    raise NetlistError(f'{path}: assignment of {len(sources)} bits to {len(targets)}')
                module.assigns.update(zip(targets, sources))
            else:
                cell = identifier(keyword)
                position += 1
                if tokens[position] == '#':
                    raise NetlistError(f'{path}: parameterized instance of {cell}')
                name = identifier(tokens[position])
                position += 1
                expect('(')
                pins = {}
                while tokens[position] != ')':
                    if tokens[position] == ',':
                        position += 1
                        continue
                    expect('.')
                    pin = identifier(tokens[position])
                    position += 1
                    expect('(')
                    pins[pin] = expression(module)
                    expect(')')
                position += 1
                expect(';')
                module.instances[name] = Instance(cell, name, pins)
        position += 1
    return modules


# the driver of every bit net of one module
class Connectivity:
    def __init__(self, module, cells):
        self.module = module
        self.cells = cells
        self.drivers = {}
        for port in module.ports:
            if module.directions.get(port) == 'input':
                for bit in module.port_bits(port):
                    self.drivers[bit] = ('port', bit)
        for target, source in module.assigns.items():
            self.drivers[target] = ('assign', source)
        for instance in module.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin in cell.outputs():
                for bit in instance.pins.get(pin, []):
                    self.drivers[bit] = ('instance', instance.name, pin)

    # back through buffers, inverters and assignments to the first other driver
    def trace(self, net):
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return ('loop', net), inversions
            seen.add(net)
            if net.startswith("1'b"):
                return ('constant', net), inversions
            driver = self.drivers.get(net)
            if driver is None:
                return ('undriven', net), inversions
            if driver[0] == 'port':
                return driver, inversions
            if driver[0] == 'assign':
                net = driver[1]
                continue
            instance = self.module.instances[driver[1]]
            polarity = self.cells[instance.cell].wire_polarity()
            if polarity is None:
                return driver, inversions
            inversions += polarity
            net = instance.pins[self.cells[instance.cell].inputs()[0]][0]


def written_name(name):
    return name if re.fullmatch(r'[A-Za-z_][\w$]*', name) else '\\' + name + ' '


# text span of one pin's connection in an instance statement
def pin_connection(text, instance, pin):
    match = re.search(r'\s' + re.escape(written_name(instance)) + r'\s*\(', text)
    if not match:
        raise NetlistError(f'no instance {instance}')
    end = text.index(';', match.start())
    connection = re.compile(r'\.' + pin + r'\s*\(([^()]*)\)').search(text, match.end(), end)
    if not connection:
        raise NetlistError(f'no pin {pin} on {instance}')
    return connection.start(1), connection.end(1)


def reconnect(text, instance, pin, net):
    start, end = pin_connection(text, instance, pin)
    return text[:start] + net + text[end:], text[start:end].strip()
