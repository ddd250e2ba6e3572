# Flat gate-level netlist and the Liberty pins of its cells

import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBdDhHoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class NetlistError(Exception):
    pass


def liberty_pins(paths):
    """Direction and function of every pin, by cell, from Liberty files"""
    cells = {}
    pins = None
    current = None
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pins = cells.setdefault(match.group(1), {})
                    current = None
                    continue
                match = re.match(r'\s*(pin|bus|pg_pin)\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match and pins is not None:
                    # Bit pins inside a bus group keep the bus as the pin.
                    if match.group(1) == "pg_pin":
                        current = None
                    elif "[" not in match.group(2):
                        current = pins.setdefault(match.group(2), {})
                    continue
                if current is None:
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match:
                    current.setdefault("direction", match.group(1))
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match:
                    current.setdefault("function", match.group(1))
    return cells


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"(^|\s)//[^\n]*", r"\1", text)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    """One flat module: ports by bit, instances with their pin nets, assigns"""

    def __init__(self, path):
        with open(path) as handle:
            text = strip_comments(handle.read())
        self.module = None
        self.ports = {}
        self.instances = {}
        self.cells = {}
        self.assigns = []
        statement = []
        for token in tokens(text):
            if token == ("symbol", ";"):
                self._statement(statement)
                statement = []
            else:
                statement.append(token)
        if self.module is None:
            raise NetlistError(f"{path}: no module found")

    @staticmethod
    def _net(items, position):
        """A net reference at position: name, name[bit] or constant"""
        kind, value = items[position]
        if kind == "constant":
            return value, position + 1
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in a connection")
        if position + 3 < len(items) and items[position + 1] == ("symbol", "[") and items[position + 3] == ("symbol", "]"):
            return f"{value}[{items[position + 2][1]}]", position + 4
        return value, position + 1

    def _statement(self, items):
        if not items:
            return
        kind, word = items[0]
        if word == "module":
            if self.module is not None:
                raise NetlistError(f"second module {items[1][1]}: the netlist must be flat")
            self.module = items[1][1]
        elif word in ("input", "output", "inout"):
            self._ports(word, items[1:])
        elif word in ("wire", "endmodule"):
            if word == "endmodule" and len(items) > 1:
                self._statement(items[1:])
        elif word == "assign":
            lhs, position = self._net(items, 1)
            rhs, position = self._net(items, position + 1)
            self.assigns.append((lhs, rhs))
        elif kind == "name":
            self._instance(items)
        else:
            raise NetlistError(f"cannot read statement starting with {word!r}")

    def _ports(self, direction, items):
        bits = None
        if items[0] == ("symbol", "["):
            high, low = int(items[1][1]), int(items[3][1])
            bits = range(min(high, low), max(high, low) + 1)
            items = items[5:]
        for kind, name in items:
            if kind != "name":
                continue
            if bits is None:
                self.ports[name] = direction
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = direction

    def _instance(self, items):
        cell = items[0][1]
        name = items[1][1]
        position = 2
        if items[position] == ("symbol", "#"):
            raise NetlistError(f"{name}: parameters on a cell instance")
        if items[position] != ("symbol", "("):
            raise NetlistError(f"{name}: no connection list")
        position += 1
        pins = {}
        while items[position] != ("symbol", ")"):
            if items[position] == ("symbol", ","):
                position += 1
                continue
            if items[position] != ("symbol", "."):
                raise NetlistError(f"{name}: connections must be by name")
            pin = items[position + 1][1]
            position += 3
            if items[position] == ("symbol", "{"):
                nets = []
                position += 1
                while items[position] != ("symbol", "}"):
                    if items[position] == ("symbol", ","):
                        position += 1
                        continue
                    net, position = self._net(items, position)
                    nets.append(net)
                position += 1
                for index, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - index}]"] = net
            elif items[position] == ("symbol", ")"):
                pass
            else:
                net, position = self._net(items, position)
                pins[pin] = net
            if items[position] != ("symbol", ")"):
                raise NetlistError(f"{name}: cannot read the connection of pin {pin}")
            position += 1
        self.instances[name] = pins
        self.cells[name] = cell


class Connectivity:
    """Nets joined through assigns, with the driver of each net"""

    def __init__(self, netlist, library, strict=True):
        self.netlist = netlist
        self.library = library
        self.parent = {}
        for lhs, rhs in netlist.assigns:
            self._join(lhs, rhs)
        self.drivers = {}
        self.conflicts = []
        for port, direction in netlist.ports.items():
            if direction == "input":
                self._drive(port, ("port", port))
        for name, pins in netlist.instances.items():
            cell = netlist.cells[name]
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self._drive(net, (name, pin))
        if self.conflicts and strict:
            more = f", and {len(self.conflicts) - 8} more" if len(self.conflicts) > 8 else ""
            raise NetlistError("\n".join(self.conflicts[:8]) + more)

    def _root(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def _join(self, first, second):
        first, second = self._root(first), self._root(second)
        if first != second:
            self.parent[first] = second

    def _drive(self, net, driver):
        if "'" in net:
            return
        root = self._root(net)
        if root in self.drivers:
            also = f" (joined to {root} by an assign)" if root != net else ""
            self.conflicts.append(f"net {net}{also} has two drivers: {self.describe(self.drivers[root])} and {self.describe(driver)}")
        else:
            self.drivers[root] = driver

    def pin(self, cell, pin):
        """Liberty data of a pin, a bus bit taking its bus's data"""
        pins = self.library.get(cell)
        if pins is None:
            raise NetlistError(f"no Liberty data for cell {cell}")
        return pins.get(pin) or pins.get(pin.split("[")[0]) or {}

    def direction(self, cell, pin):
        return self.pin(cell, pin).get("direction")

    def driver(self, net):
        if "'" in net:
            return ("constant", net)
        return self.drivers.get(self._root(net))

    def describe(self, driver):
        if driver is None:
            return "no driver"
        name, pin = driver
        if name in ("port", "constant"):
            return f"{name} {pin}"
        return f"{self.netlist.cells[name]} {name} pin {pin}"

    def single_input(self, name):
        """Input pin and inversion of a buffer or inverter, else None"""
        cell = self.netlist.cells[name]
        inputs = [pin for pin in self.library[cell] if self.direction(cell, pin) == "input"]
        outputs = [pin for pin in self.library[cell] if self.direction(cell, pin) == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.pin(cell, outputs[0]).get("function", "").replace(" ", "")
        while function.startswith("(") and function.endswith(")"):
            function = function[1:-1]
        if function == inputs[0]:
            return inputs[0], False
        if function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return inputs[0], True
        return None

    def is_scan_flop(self, name):
        pins = self.library.get(self.netlist.cells[name], {})
        return "SCD" in pins and "SCE" in pins and any(pin.get("function") in ("IQ", "IQ_N") for pin in pins.values())

    def source(self, net):
        """Follows a net back through buffers and inverters: the driver
        reached, the nets passed and whether the path inverts"""
        inverted = False
        passed = [net]
        while True:
            driver = self.driver(net)
            if driver is None or driver[0] in ("port", "constant"):
                return driver, passed, inverted
            name, pin = driver
            through = self.single_input(name)
            if through is None:
                return driver, passed, inverted
            net = self.netlist.instances[name].get(through[0])
            if net is None:
                return (name, through[0] + " (unconnected)"), passed, inverted
            inverted ^= through[1]
            passed.append(net)
            if len(passed) > 1000:
                raise NetlistError(f"buffer loop behind net {passed[0]}")


def written_name(name):
    """A name as Verilog writes it, escaped where it must be"""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def _instance_span(text, instance):
    # A simple name may be written escaped as well.
    forms = {written_name(instance), "\\" + instance + " "}
    header = re.compile(r"(^|\s)(" + "|".join(re.escape(form) for form in forms) + r")\s*\(", re.M)
    matches = list(header.finditer(text))
    if len(matches) != 1:
        raise NetlistError(f"instance {instance} found {len(matches)} times in the netlist text")
    start = matches[0].end()
    end = text.find(");", start)
    if end < 0:
        raise NetlistError(f"instance {instance} has no end")
    return start, end


def _pin_pattern(pin):
    return re.compile(r"\." + re.escape(pin) + r"\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def connection(text, instance, pin):
    """The net text on one pin of an instance, as written"""
    start, end = _instance_span(text, instance)
    matches = list(_pin_pattern(pin).finditer(text, start, end))
    if len(matches) != 1:
        raise NetlistError(f"pin {pin} of {instance} found {len(matches)} times")
    return matches[0].group(1)


def reconnect(text, instance, changes):
    """The netlist text with pins of one instance moved to other nets"""
    start, end = _instance_span(text, instance)
    block = text[start:end]
    for pin, net in changes.items():
        block, count = _pin_pattern(pin).subn(lambda match: f".{pin}({net})", block)
        if count != 1:
            raise NetlistError(f"pin {pin} of {instance} found {count} times")
    return text[:start] + block + text[end:]
