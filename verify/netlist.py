import re
from collections import defaultdict

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<punct>[()\[\]{},;:.=#])
  | (?P<space>\s+)
""", re.VERBOSE | re.DOTALL)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.signal_types = {}
        self.kind = 'logic'
        self.data_in = None
        self.clock = None
        self.clock_pin = None

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'output']

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == 'input']

    def scan_pin(self, kind):
        for pin, signal in self.signal_types.items():
            if signal == kind and pin in self.pins:
                return pin
        return None

    # input pin and inversion of a buffer-like cell
    def pass_through(self):
        if self.kind != 'logic' or len(self.outputs()) != 1:
            return None
        function = re.sub(r'[\s()]', '', self.functions.get(self.outputs()[0], ''))
        inverted = function.startswith('!') or function.endswith("'")
        function = function.strip("!'")
        if function in self.inputs():
            return function, inverted
        return None


def evaluate(function, values):
    expression = re.sub(r"([A-Za-z_]\w*)'", r'!\1', function)
    expression = expression.replace('!', ' not ').replace('*', ' and ').replace('&', ' and ')
    expression = expression.replace('+', ' or ').replace('|', ' or ').replace('^', ' != ')
    expression = re.sub(r'(?<![\w.])([01])(?![\w.])', lambda match: ' True ' if match.group(1) == '1' else ' False ',
                        expression)
    return bool(eval(expression, {'__builtins__': {}}, {name: bool(value) for name, value in values.items()}))


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        pin = None
        with open(path, errors='replace') as handle:
            text = re.sub(r'/\*.*?\*/', '', handle.read(), flags=re.DOTALL)
        for line in text.splitlines():
            opens = line.count('{')
            group = GROUP.match(line)
            if group:
                kind = group.group(1)
                argument = group.group(2).strip().strip('"')
                stack.append(kind)
                opens -= 1
                if kind == 'cell' and len(stack) == 2:
                    cell = Cell(argument)
                    cells[argument] = cell
                elif kind in ('pin', 'bus') and cell is not None:
                    pin = argument
                elif kind in ('ff', 'latch', 'statetable') and cell is not None and 'test_cell' not in stack:
                    if cell.kind == 'logic':
                        cell.kind = kind
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None:
                    key, value = attribute.group(1), attribute.group(2).strip()
                    inside_pin = stack and stack[-1] in ('pin', 'bus') and 'test_cell' not in stack
                    if key == 'direction' and inside_pin:
                        cell.pins[pin] = value
                    elif key == 'function' and inside_pin:
                        cell.functions[pin] = value
                    elif key == 'signal_type' and 'test_cell' in stack:
                        cell.signal_types[pin] = value
                    elif key == 'data_in' and stack and stack[-1] == 'latch':
                        cell.data_in = value
                    elif key in ('clocked_on', 'enable') and stack and stack[-1] in ('ff', 'latch') \
                            and 'test_cell' not in stack:
                        cell.clock = value
                    elif key == 'clock_gate_clock_pin' and inside_pin:
                        cell.clock_pin = pin
                    elif key == 'clock_gating_integrated_cell':
                        cell.kind = 'clock_gate'
            stack += ['other'] * opens
            for _ in range(line.count('}')):
                if stack and stack.pop() == 'cell':
                    cell = None
    return cells


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ('space', 'comment', 'attribute'):
            continue
        yield kind, match.group(kind)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f'{name}[{index}]' for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self):
        item = self.items[self.position][1]
        self.position += 1
        return item

    def expect(self, value):
        item = self.take()
        if item != value:
            raise ValueError(f'expected {value!r}, found {item!r} at token {self.position}')

    def identifier(self):
        item = self.take()
        return item[1:] if item.startswith('\\') else item

    def range(self):
        self.expect('[')
        msb = int(self.take())
        if self.peek() == ':':
            self.take()
            lsb = int(self.take())
        else:
            lsb = msb
        self.expect(']')
        return msb, lsb

    # bit names, most significant first
    def expression(self, module):
        if self.peek() == '{':
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == '}':
                    return bits
        item = self.take()
        if re.match(r"\d*'", item):
            width, value = re.match(r"(\d*)'[sS]?([bBhHdD].*)", item).groups()
            base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
            number = int(value[1:].replace('_', ''), base)
            width = int(width) if width else 32
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)]
        if item.startswith('\\'):
            return [item[1:]]
        if self.peek() == '[':
            msb, lsb = self.range()
            step = -1 if msb >= lsb else 1
            return [f'{item}[{index}]' for index in range(msb, lsb + step, step)]
        return module.bits(item)

    def declaration(self, module, kind):
        declared = None
        if self.peek() == '[':
            declared = self.range()
        while True:
            name = self.identifier()
            if declared:
                module.ranges[name] = declared
            if kind in ('input', 'output', 'inout'):
                module.directions[name] = kind
            if self.take() == ';':
                return

    def module(self):
        module = Module(self.identifier())
        if self.peek() == '(':
            self.take()
            while self.peek() != ')':
                item = self.take()
                if item not in (',',):
                    module.ports.append(item[1:] if item.startswith('\\') else item)
            self.take()
        self.expect(';')
        while True:
            item = self.peek()
            if item == 'endmodule':
                self.take()
                return module
            if item in ('input', 'output', 'inout', 'wire', 'tri', 'supply0', 'supply1'):
                self.take()
                self.declaration(module, item)
            elif item == 'assign':
                self.take()
                target = self.expression(module)
                self.expect('=')
                source = self.expression(module)
                self.expect(';')
                module.assigns.append((target, source))
            else:
                cell = self.identifier()
                if self.peek() == '#':
                    raise ValueError(f'parameterized instance of {cell} is not supported')
                name = self.identifier()
                self.expect('(')
                connections = {}
                while self.peek() != ')':
                    if self.peek() == ',':
                        self.take()
                        continue
                    self.expect('.')
                    pin = self.identifier()
                    self.expect('(')
                    connections[pin] = [] if self.peek() == ')' else self.expression(module)
                    self.expect(')')
                self.take()
                self.expect(';')
                module.instances.append((cell, name, connections))

    def modules(self):
        found = {}
        while self.peek() is not None:
            item = self.take()
            if item == 'module':
                module = self.module()
                found[module.name] = module
        return found


def read_verilog(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            modules.update(Parser(handle.read()).modules())
    return modules


# flat view of a netlist: leaf instances and bit nets
class Design:

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.top = modules[top]
        self.instances = {}
        self.parent = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.pins = {}
        self.unknown = set()
        self.flatten(modules, self.top, '', {})
        for name in self.top.ports:
            for bit in self.top.bits(name):
                net = self.find(bit)
                if self.top.directions.get(name) == 'input':
                    self.drivers[net].append(('port', bit))
                else:
                    self.loads[net].append(('port', bit))
        for instance, (cell, connections) in self.instances.items():
            library = cells.get(cell)
            for pin, nets in connections.items():
                for offset, net in enumerate(nets):
                    pin_bit = pin if len(nets) == 1 else f'{pin}[{len(nets) - 1 - offset}]'
                    net = self.find(net)
                    self.pins[(instance, pin_bit)] = net
                    direction = library.pins.get(pin) if library else None
                    if direction == 'output':
                        self.drivers[net].append((instance, pin_bit))
                    else:
                        self.loads[net].append((instance, pin_bit))

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net in self.parent and self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first.startswith("1'b"):
            first, second = second, first
        self.parent[first] = second

    def flatten(self, modules, module, prefix, mapping):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return mapping.get(bit, prefix + bit)

        for target, source in module.assigns:
            for left, right in zip(target, source):
                self.join(net(left), net(right))
        for cell, name, connections in module.instances:
            if cell in modules:
                child = modules[cell]
                child_mapping = {}
                for pin, bits in connections.items():
                    for port_bit, bit in zip(child.bits(pin), bits):
                        child_mapping[port_bit] = net(bit)
                self.flatten(modules, child, f'{prefix}{name}/', child_mapping)
            else:
                if cell not in self.cells:
                    self.unknown.add(cell)
                self.instances[prefix + name] = (cell, {pin: [net(bit) for bit in bits]
                                                        for pin, bits in connections.items()})

    def cell(self, instance):
        return self.cells.get(self.instances[instance][0])

    def net(self, instance, pin):
        return self.pins.get((instance, pin))
