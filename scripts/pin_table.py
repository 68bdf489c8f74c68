#!/usr/bin/env python3
"""Pin table of a block abstract (LEF) or a top-level layout (DEF)

Writes a table of the outline and every pin, or with --check compares a
layout against a committed table and lists every pin that differs.
"""
import argparse
import re
import sys

GENERATOR = "scripts/pin_table.py"


class ParseError(Exception):
    pass


def microns(text, units):
    return round(float(text) * units)


def edge_of(box, outline):
    x1, y1, x2, y2 = box
    width, height = outline
    edges = [name for name, touches in (("W", x1 <= 0), ("E", x2 >= width), ("S", y1 <= 0), ("N", y2 >= height))
             if touches]
    return edges[0] if len(edges) == 1 else "-"


def along_edge(edge, box):
    return (box[1] + box[3]) if edge in "WE" else (box[0] + box[2])


def read_lef(path):
    units = 1000
    outline = None
    pins = []
    pin = None
    layer = None
    skip_until = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            if skip_until:
                if line == skip_until:
                    skip_until = None
                continue
            if pin is not None:
                if keyword == "DIRECTION":
                    pin["direction"] = words[1]
                elif keyword == "USE":
                    pin["use"] = words[1]
                elif keyword in ("PORT", "SHAPE"):
                    pass
                elif keyword == "LAYER":
                    layer = words[1]
                elif keyword == "RECT":
                    if layer is None or len(words) != 5:
                        raise ParseError(f"{path}:{number}: rectangle without a layer or with {len(words) - 1} values")
                    pin["shapes"].append((layer, tuple(microns(value, units) for value in words[1:])))
                elif line == "END":
                    layer = None
                elif keyword == "END" and words[1:] == [pin["name"]]:
                    if not pin["shapes"]:
                        raise ParseError(f"{path}:{number}: pin {pin['name']} has no shape")
                    pins.append(pin)
                    pin = None
                else:
                    raise ParseError(f"{path}:{number}: unexpected line in pin {pin['name']}: {line}")
                continue
            if keyword == "UNITS":
                continue
            if keyword == "DATABASE":
                units = int(words[2])
            elif keyword == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise ParseError(f"{path}:{number}: cannot read the size: {line}")
                outline = (microns(words[1], units), microns(words[3], units))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": "-", "use": "-", "shapes": []}
            elif keyword == "OBS":
                skip_until = "END"
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MACRO", "FOREIGN", "CLASS", "ORIGIN",
                             "SYMMETRY", "SITE", "END"):
                pass
            else:
                raise ParseError(f"{path}:{number}: unexpected line: {line}")
    if pin is not None or skip_until:
        raise ParseError(f"{path}: ends inside a pin or an obstruction")
    if outline is None:
        raise ParseError(f"{path}: no SIZE")
    if not pins:
        raise ParseError(f"{path}: no pins")
    return units, outline, pins


DEF_PIN = re.compile(r"^- (\S+) \+ NET (\S+)(.*);$")


def read_def(path):
    units = None
    outline = None
    pins = []
    expected = None
    statement = None
    in_pins = False
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    points = [tuple(int(value) for value in pair.split())
                              for pair in re.findall(r"\(\s*(-?\d+\s+-?\d+)\s*\)", line)]
                    if len(points) != 2 or points[0] != (0, 0):
                        raise ParseError(f"{path}:{number}: die area is not a rectangle from the origin: {line}")
                    outline = points[1]
                elif line.startswith("PINS "):
                    expected = int(line.split()[1])
                    in_pins = True
                continue
            if line == "END PINS":
                break
            if not line:
                continue
            statement = line if line.startswith("- ") else (statement + " " + line if statement else None)
            if statement is None:
                raise ParseError(f"{path}:{number}: unexpected line in PINS: {line}")
            if statement.endswith(";"):
                pins.append(read_def_pin(path, number, statement))
                statement = None
    if units is None or outline is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    if expected is None or not in_pins:
        raise ParseError(f"{path}: no PINS section")
    if statement is not None or len(pins) != expected:
        raise ParseError(f"{path}: {len(pins)} pins read, the PINS section declares {expected}")
    return units, outline, pins


def read_def_pin(path, number, statement):
    found = DEF_PIN.match(statement)
    if not found:
        raise ParseError(f"{path}:{number}: cannot read the pin: {statement}")
    pin = {"name": found.group(1), "net": found.group(2), "direction": "-", "use": "-", "shapes": []}
    parts = [part.strip() for part in found.group(3).split("+") if part.strip()]
    layer = None
    for part in parts:
        words = part.replace("(", " ").replace(")", " ").split()
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0] == "PORT":
            pass
        elif words[0] == "LAYER" and len(words) == 6:
            layer = (words[1], tuple(int(value) for value in words[2:]))
        elif words[0] in ("PLACED", "FIXED", "COVER") and len(words) == 4 and layer:
            x, y = int(words[1]), int(words[2])
            x1, y1, x2, y2 = layer[1]
            pin["shapes"].append((layer[0], (x + x1, y + y1, x + x2, y + y2)))
            pin["placement"] = f"{words[0]} {x} {y} {words[3]}"
            layer = None
        else:
            raise ParseError(f"{path}:{number}: unexpected part of pin {pin['name']}: {part}")
    if not pin["shapes"] or layer is not None:
        raise ParseError(f"{path}:{number}: pin {pin['name']} has no placed shape")
    return pin


def table_rows(outline, pins):
    """One row a shape, with each signal pin's edge and its place along that edge"""
    sides = {}
    for pin in pins:
        edges = {edge_of(box, outline) for _, box in pin["shapes"]}
        pin["edge"] = edges.pop() if len(edges) == 1 and pin["use"] not in ("POWER", "GROUND") else "-"
        if pin["edge"] != "-":
            box = pin["shapes"][0][1]
            sides.setdefault(pin["edge"], []).append((along_edge(pin["edge"], box), pin["name"], pin))
    for edge, members in sides.items():
        for index, (_, _, pin) in enumerate(sorted(members)):
            pin["index"] = index
    rows = []
    for pin in pins:
        for layer, box in pin["shapes"]:
            fields = [pin["name"], pin.get("net", "-"), pin["direction"], pin["use"], pin["edge"],
                      str(pin.get("index", "-")), layer, *map(str, box), pin.get("placement", "-")]
            rows.append(fields)
    return rows


def read(path):
    if path.endswith(".lef"):
        return read_lef(path)
    if path.endswith(".def"):
        return read_def(path)
    raise ParseError(f"{path}: neither a LEF nor a DEF file")


def write_table(args):
    units, outline, pins = read(args.layout)
    rows = table_rows(outline, pins)
    with open(args.table, "w") as handle:
        handle.write(f"# Generated by {GENERATOR} from {args.source}; regenerate, never edit\n")
        handle.write("# pin net direction use edge place_along_edge layer x1 y1 x2 y2 placement (database units)\n")
        handle.write(f"units {units}\n")
        handle.write(f"outline {outline[0]} {outline[1]}\n")
        for row in rows:
            handle.write("pin " + " ".join(row) + "\n")
    print(f"pin_table: {len(pins)} pins, {len(rows)} shapes, outline {outline[0]} x {outline[1]} written to {args.table}")


def read_table(path):
    units = outline = None
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
            elif words[0] == "outline" and len(words) == 3:
                outline = (int(words[1]), int(words[2]))
            elif words[0] == "pin" and len(words) >= 13:
                rows.append(words[1:12] + [" ".join(words[12:])])
            else:
                raise ParseError(f"{path}:{number}: unexpected line: {line.strip()}")
    if units is None or outline is None or not rows:
        raise ParseError(f"{path}: no units, outline or pins")
    return units, outline, rows


def by_pin(rows):
    grouped = {}
    for row in rows:
        grouped.setdefault(row[0], []).append(row[1:5] + row[6:])
    return grouped


def edge_sequences(rows):
    sides = {}
    for row in rows:
        if row[4] != "-":
            sides.setdefault(row[4], {})[row[0]] = int(row[5])
    return {edge: [name for name, _ in sorted(members.items(), key=lambda item: item[1])]
            for edge, members in sides.items()}


def check_table(args):
    units, outline, reference_rows = read_table(args.table)
    new_units, new_outline, pins = read(args.layout)
    new_rows = table_rows(new_outline, pins)
    problems = []
    if new_units != units:
        problems.append(f"units {new_units}, table {units}")
    if new_outline != outline:
        problems.append(f"outline {new_outline[0]} x {new_outline[1]}, table {outline[0]} x {outline[1]}")

    reference = by_pin(reference_rows)
    current = by_pin(new_rows)
    differing = []
    for name in sorted(reference.keys() - current.keys()):
        differing.append(name)
        problems.append(f"pin {name} missing")
    for name in sorted(current.keys() - reference.keys()):
        differing.append(name)
        problems.append(f"pin {name} not in the table")
    for name in sorted(reference.keys() & current.keys()):
        if reference[name] != current[name]:
            differing.append(name)
            problems.append(f"pin {name}: {' | '.join(' '.join(shape) for shape in current[name])}; "
                            f"table {' | '.join(' '.join(shape) for shape in reference[name])}")

    # Order of the entries, and of the pins along each edge, over the pins both hold
    common = reference.keys() & current.keys()
    reference_order = [name for name in dict.fromkeys(row[0] for row in reference_rows) if name in common]
    current_order = [name for name in dict.fromkeys(row[0] for row in new_rows) if name in common]
    if reference_order != current_order:
        first = next(index for index, pair in enumerate(zip(reference_order, current_order)) if pair[0] != pair[1])
        problems.append(f"entry order differs from entry {first}: {current_order[first]}, table {reference_order[first]}")
    reference_edges = edge_sequences(reference_rows)
    current_edges = edge_sequences(new_rows)
    for edge in sorted(reference_edges.keys() | current_edges.keys()):
        before = [name for name in reference_edges.get(edge, []) if name in common]
        after = [name for name in current_edges.get(edge, []) if name in common]
        if before != after:
            moved = [name for name, other in zip(after, before) if name != other]
            problems.append(f"order along edge {edge} differs at {len(moved)} places, first {moved[:4]}")

    print(f"pin_table: {args.layout} against {args.table}: {len(current)} pins, table {len(reference)}")
    for problem in problems:
        print(f"pin_table: {problem}")
    if problems:
        if differing:
            print(f"pin_table: FAIL {len(differing)} pins differ: {' '.join(differing[:20])}")
        else:
            print(f"pin_table: FAIL {len(problems)} differences in the outline or the order, none in a pin's own fields")
        return 1
    print("pin_table: PASS outline, pins, layers, shapes and order equal the table")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="LEF of a block or DEF of a top level")
    parser.add_argument("table", help="pin table to write, or to compare with --check")
    parser.add_argument("--check", action="store_true", help="compare the layout with the table")
    parser.add_argument("--source", default="", help="release and run of the layout, for the table's header")
    args = parser.parse_args()
    try:
        if args.check:
            return check_table(args)
        if not args.source:
            raise ParseError("a table needs --source")
        write_table(args)
        return 0
    except (OSError, ParseError, ValueError, IndexError) as error:
        print(f"pin_table: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
