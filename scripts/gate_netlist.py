"""Flat gate netlist and cell functions, shared by the power scripts"""
import glob
import gzip
import os
import re

KIT_LIBERTY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.capacitance = {}
        self.clock_pins = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w]+)\"?\s*\)", stripped)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", stripped)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"(ff|latch)\s*\(", stripped):
                    cell.sequential = True
                    continue
                if pin is None:
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", stripped)
                if match:
                    cell.direction[pin] = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"(.*)\"", stripped)
                if match:
                    cell.function[pin] = match.group(1)
                    continue
                match = re.match(r"capacitance\s*:\s*([\d.eE+-]+)", stripped)
                if match:
                    cell.capacitance[pin] = float(match.group(1))
                    continue
                if re.match(r"clock\s*:\s*true", stripped):
                    cell.clock_pins.add(pin)
    return cells


def kit_liberty(corner="TT", extra=()):
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(KIT_LIBERTY, f"asap7sc7p5t_*_{vt}_{corner}_nldm_*.lib*")))
    paths = [path for path in paths if "FAKE" not in path and "SRAM" not in path]
    return read_liberty(paths + list(extra))


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def _split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        parts = re.findall(r"\\\S+|[^,\s{}]+", text[1:-1])
        return [part.strip() for part in parts]
    return [text] if text else []


def read_netlist(path, top):
    """Instances of module top: name -> Instance, pins a dict of pin -> net (or list for buses)"""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        raise ValueError(f"{path}: no module {top}")
    end = text.index("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    ports = {}
    statement = re.compile(r"\s*([\w]+)\s+(\\\S+|[\w\[\]\.$]+)\s*\((.*)\)\s*$", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|(?:\\\S+\s*)|(?:[^()\s]*))\s*\)", re.S)
    for raw in body.split(";"):
        raw = raw.strip()
        if not raw:
            continue
        keyword = raw.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            for name in re.findall(r"\\\S+|[\w$]+", re.sub(r"\[\d+:\d+\]", "", raw[len(keyword):])):
                ports[name.lstrip("\\")] = keyword
            continue
        if keyword in ("wire", "assign", "reg"):
            continue
        match = statement.match(raw)
        if not match:
            continue
        cell, name, connections = match.groups()
        pins = {}
        for pin, expression in pin_pattern.findall(connections):
            nets = [net.lstrip("\\").strip() for net in _split_nets(expression)]
            pins[pin] = nets[0] if len(nets) == 1 else nets
        name = name.lstrip("\\")
        instances[name] = Instance(name, cell, pins)
    return instances, ports


class Graph:
    """Drivers and loads of every net"""

    def __init__(self, instances, cells):
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for instance in instances.values():
            cell = cells.get(instance.cell)
            for pin, nets in instance.pins.items():
                for net in (nets if isinstance(nets, list) else [nets]):
                    if not net:
                        continue
                    direction = cell.direction.get(pin) if cell else None
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))


def base_cell(name):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", name)


def is_buffer(cell):
    if cell is None or cell.sequential:
        return False
    outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
    return len(outputs) == 1 and cell.function.get(outputs[0], "").replace(" ", "") in ("A", "(A)")


def is_inverter(cell):
    if cell is None or cell.sequential:
        return False
    outputs = [pin for pin, direction in cell.direction.items() if direction == "output"]
    return len(outputs) == 1 and cell.function.get(outputs[0], "").replace(" ", "") in ("!A", "(!A)")


_compiled_masks = {}


def evaluate_masks(function, values, full):
    """Liberty function over bit masks, one bit a row of a truth table"""
    code = _compiled_masks.get(function)
    if code is None:
        expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"v['{match.group(1)}']", expression)
        code = _compiled_masks[function] = compile(expression, function, "eval")
    return eval(code, {}, {"v": values}) & full
