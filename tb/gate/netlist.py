import re

MODULE_RE = re.compile(r"\bmodule\s+(\\\S+|\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", re.S)
DECLARATION_RE = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|reg|logic)\b)?\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]*);")
ANSI_RE = re.compile(r"\b(input|output|inout)\b\s*(?:(?:wire|reg|logic)\b)?\s*(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*(\\\S+|\w+)")
INSTANCE_RE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((\s*\..*?)\)\s*;", re.S | re.M)
PIN_RE = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "logic", "always", "if", "else"}


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Port:
    def __init__(self, name, direction, msb=None, lsb=None):
        self.name = name
        self.direction = direction
        self.msb = msb
        self.lsb = lsb

    def bits(self):
        if self.msb is None:
            return [self.name]
        step = 1 if self.lsb >= self.msb else -1
        return [f"{self.name}[{index}]" for index in range(self.msb, self.lsb + step, step)]

    @property
    def width(self):
        return 1 if self.msb is None else abs(self.msb - self.lsb) + 1


def read_ports(text):
    """Port directions of every module in a Verilog text, by module name."""
    modules = {}
    for match in MODULE_RE.finditer(strip_comments(text)):
        name, header, body = clean(match.group(1)), match.group(2), match.group(3)
        ports = {}
        for found in ANSI_RE.finditer(header):
            direction, bus, msb, lsb, port = found.groups()
            port = clean(port)
            ports[port] = Port(port, direction, int(msb) if bus else None, int(lsb) if bus else None)
        for found in DECLARATION_RE.finditer(body):
            direction, bus, msb, lsb, names = found.groups()
            for port in names.split(","):
                port = clean(port)
                if port:
                    ports[port] = Port(port, direction, int(msb) if bus else None, int(lsb) if bus else None)
        modules[name] = ports
    return modules


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    """One flat module: ports, instances and the driver and loads of each net."""

    def __init__(self, path, libraries):
        with open(path) as handle:
            text = strip_comments(handle.read())
        match = MODULE_RE.search(text)
        if not match:
            raise ValueError(f"{path}: no module")
        if MODULE_RE.search(text, match.end()):
            raise ValueError(f"{path}: more than one module, expected a flat netlist")
        self.top = clean(match.group(1))
        self.ports = read_ports(match.group(0))[self.top]
        self.libraries = libraries
        self.instances = {}
        self.driver = {}
        self.loads = {}
        body = match.group(3)
        for found in INSTANCE_RE.finditer(body):
            cell, name, connections = clean(found.group(1)), clean(found.group(2)), found.group(3)
            if cell in KEYWORDS:
                continue
            directions = libraries.get(cell)
            if directions is None:
                raise ValueError(f"{path}: no model of cell {cell} ({name})")
            pins = {}
            for pin, net in PIN_RE.findall(connections):
                port = directions.get(pin)
                if net.startswith("{"):
                    items = [clean(item) for item in net.strip("{}").split(",")]
                    bits = port.bits() if port else []
                    if len(bits) != len(items):
                        raise ValueError(f"{path}: {name}.{pin} has {len(items)} bits, cell {cell} {len(bits)}")
                    pins.update(zip(bits, items))
                elif port is not None and port.msb is not None and net.strip():
                    bus = self.ports.get(clean(net))
                    if bus is None or bus.width != port.width:
                        raise ValueError(f"{path}: {name}.{pin} is a bus on net {net}")
                    pins.update(zip(port.bits(), bus.bits()))
                else:
                    pins[pin] = clean(net)
            instance = Instance(cell, name, pins)
            self.instances[name] = instance
            for pin, net in pins.items():
                if not net:
                    continue
                port = directions.get(pin) or directions.get(re.sub(r"\[\d+\]$", "", pin))
                if port is None:
                    raise ValueError(f"{path}: cell {cell} has no pin {pin}")
                if port.direction == "output":
                    if net in self.driver:
                        raise ValueError(f"{path}: net {net} has several drivers")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for port in self.ports.values():
            if port.direction == "input":
                for bit in port.bits():
                    self.driver[bit] = (None, bit)

    def cells(self, pattern):
        expression = re.compile(pattern)
        return [instance for instance in self.instances.values() if expression.match(instance.cell)]


def load_libraries(paths):
    libraries = {}
    for path in paths:
        with open(path) as handle:
            libraries.update(read_ports(handle.read()))
    return libraries
