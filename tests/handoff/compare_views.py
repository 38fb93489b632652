#!/usr/bin/env python3
"""Hand-off views of one level against an earlier release's"""

import argparse
import difflib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CHANGE_BINS = (0.1, 1.0, 5.0)
LISTED_ARCS = 10
CAPACITANCE_KEYS = ("capacitance", "rise_capacitance", "fall_capacitance")
LIMIT_KEYS = ("max_capacitance", "max_transition")
CLOCK_ARCS = ("min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path")
TEST_PORTS = ("scan_", "test_")
EDGE_TOLERANCE = 0.001

# Exit codes
PINS_DIFFER = 1
NOT_READ = 2


class ViewError(Exception):
    pass


def progress(text):
    print(f"compare_views: {text}", flush=True)


def read_text(path):
    if not os.path.exists(path):
        raise ViewError(f"{path}: missing")
    if not os.path.isfile(path):
        raise ViewError(f"{path}: not a file")
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path}: unreadable ({error})") from None
    if not text.strip():
        raise ViewError(f"{path}: empty")
    return text


def number(word, where):
    try:
        return float(word)
    except ValueError:
        raise ViewError(f"{where}: '{word}' is not a number") from None


# LEF abstract

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
LEF_MACRO_KEYS = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "FIXEDMASK", "SOURCE"}
LEF_PIN_KEYS = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                "GROUNDSENSITIVITY", "PROPERTY"}
LEF_OPEN_WORDS = ("END", "PORT", "OBS", "MACRO", "PIN", "UNITS")


def lef_statements(text, path):
    """(line, words) for each statement, with block openers and END lines taken whole."""
    statements = []
    pending = []
    pending_line = None
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        if not pending and words[0] in LEF_OPEN_WORDS and ";" not in words:
            statements.append((line_number, words))
            continue
        if pending_line is None:
            pending_line = line_number
        for word in words:
            if word == ";":
                statements.append((pending_line, pending))
                pending, pending_line = [], None
            else:
                pending.append(word)
    if pending:
        raise ViewError(f"{path}: line {pending_line}: statement not closed: {' '.join(pending)}")
    return statements


def read_geometry(statements, index, path, block):
    """Shapes (layer, kind, coordinates) of a PORT or OBS block, and the index after its END."""
    shapes = []
    layer = None
    while index < len(statements):
        line, words = statements[index]
        key = words[0]
        if words == ["END"]:
            return shapes, index + 1
        if key == "LAYER" and len(words) >= 2:
            layer = " ".join(words[1:])
        elif key in ("RECT", "POLYGON"):
            if layer is None:
                raise ViewError(f"{path}: line {line}: {key} before any LAYER")
            values = words[1:]
            mask = ""
            if values and values[0] == "MASK":
                mask = f" MASK {values[1]}"
                values = values[2:]
            points = tuple(round(number(value, f"{path}: line {line}"), 4) for value in values)
            if key == "RECT" and len(points) != 4 or key == "POLYGON" and (len(points) < 6 or len(points) % 2):
                raise ViewError(f"{path}: line {line}: {key} with {len(points)} coordinates")
            shapes.append((layer, key + mask, points))
        elif key == "CLASS" and len(words) == 2:
            shapes.append(("", "CLASS", (words[1],)))
        else:
            raise ViewError(f"{path}: line {line}: unparsed statement '{' '.join(words)}' in {block}")
        index += 1
    raise ViewError(f"{path}: {block} not closed")


def read_pin(statements, index, name, macro, path):
    pin = {"attributes": {}, "shapes": []}
    while index < len(statements):
        line, words = statements[index]
        key = words[0]
        if words == ["END", name]:
            if name in macro["pins"]:
                raise ViewError(f"{path}: line {line}: pin {name} given twice")
            pin["shapes"].sort()
            macro["pins"][name] = pin
            return index + 1
        if (key in LEF_PIN_KEYS or key.startswith("ANTENNA")) and len(words) >= 2:
            attribute = " ".join(words[:2]) if key == "PROPERTY" or key.startswith("ANTENNA") else key
            pin["attributes"][attribute] = " ".join(words[1:])
            index += 1
        elif words == ["PORT"]:
            shapes, index = read_geometry(statements, index + 1, path, f"PIN {name}")
            pin["shapes"].extend(shapes)
        else:
            raise ViewError(f"{path}: line {line}: unparsed statement '{' '.join(words)}' in PIN {name}")
    raise ViewError(f"{path}: PIN {name} not closed")


def read_macro(statements, index, name, path):
    macro = {"attributes": {}, "size": None, "pins": {}, "obs": []}
    while index < len(statements):
        line, words = statements[index]
        key = words[0]
        if words == ["END", name]:
            if macro["size"] is None:
                raise ViewError(f"{path}: MACRO {name} has no SIZE")
            return macro, index + 1
        if key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise ViewError(f"{path}: line {line}: unparsed statement '{' '.join(words)}'")
            macro["size"] = (number(words[1], f"{path}: line {line}"), number(words[3], f"{path}: line {line}"))
            index += 1
        elif key in LEF_MACRO_KEYS and len(words) >= 2:
            attribute = " ".join(words[:2]) if key == "PROPERTY" else key
            macro["attributes"][attribute] = " ".join(words[1:])
            index += 1
        elif key == "PIN" and len(words) == 2:
            index = read_pin(statements, index + 1, words[1], macro, path)
        elif words == ["OBS"]:
            shapes, index = read_geometry(statements, index + 1, path, "OBS")
            macro["obs"].extend(shapes)
        else:
            raise ViewError(f"{path}: line {line}: unparsed statement '{' '.join(words)}' in MACRO {name}")
    raise ViewError(f"{path}: MACRO {name} not closed")


def read_lef(path, level):
    statements = lef_statements(read_text(path), path)
    macros = {}
    units = None
    index = 0
    while index < len(statements):
        line, words = statements[index]
        key = words[0]
        if key in LEF_HEADER and len(words) == 2:
            index += 1
        elif words == ["UNITS"]:
            index += 1
            while index < len(statements) and statements[index][1] != ["END", "UNITS"]:
                line, words = statements[index]
                if len(words) != 3 or words[0] != "DATABASE" or words[1] != "MICRONS":
                    raise ViewError(f"{path}: line {line}: unparsed statement '{' '.join(words)}' in UNITS")
                units = number(words[2], f"{path}: line {line}")
                index += 1
            if index == len(statements):
                raise ViewError(f"{path}: UNITS not closed")
            index += 1
        elif words == ["END", "LIBRARY"]:
            index += 1
        elif key == "MACRO" and len(words) == 2:
            if words[1] in macros:
                raise ViewError(f"{path}: line {line}: MACRO {words[1]} given twice")
            macros[words[1]], index = read_macro(statements, index + 1, words[1], path)
        else:
            raise ViewError(f"{path}: line {line}: unparsed statement '{' '.join(words)}'")
    if list(macros) != [level]:
        raise ViewError(f"{path}: holds MACRO {' '.join(macros) or 'none'}, where {level} alone was expected")
    macro = macros[level]
    macro["units"] = units
    return macro


def is_supply(pin):
    return pin["attributes"].get("USE") in ("POWER", "GROUND")


def pin_layers(pin):
    return " ".join(sorted({shape[0] for shape in pin["shapes"] if shape[0]}))


def pin_box(pin):
    xs = [value for shape in pin["shapes"] for value in shape[2][0::2] if shape[1] != "CLASS"]
    ys = [value for shape in pin["shapes"] for value in shape[2][1::2] if shape[1] != "CLASS"]
    return min(xs), min(ys), max(xs), max(ys)


def edge_orders(macro):
    """Signal pins on each edge, west and east from north to south, north and south from west to east."""
    width, height = macro["size"]
    placed = {"west": [], "north": [], "east": [], "south": [], "inside": []}
    for name, pin in macro["pins"].items():
        if is_supply(pin):
            continue
        if not pin["shapes"]:
            placed["inside"].append((0.0, name))
            continue
        x0, y0, x1, y1 = pin_box(pin)
        gaps = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
        edge = min(gaps, key=gaps.get)
        if gaps[edge] > EDGE_TOLERANCE:
            placed["inside"].append((0.0, name))
        elif edge in ("west", "east"):
            placed[edge].append((-(y0 + y1) / 2, name))
        else:
            placed[edge].append(((x0 + x1) / 2, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in placed.items()}


def format_shape(shape):
    layer, kind, points = shape
    return f"{layer} {kind} " + " ".join(f"{value:g}" for value in points)


def order_differences(edge, old, new):
    """One line for each run of positions along one edge that hold other pins."""
    lines = []
    length = max(len(old), len(new))
    index = 0
    while index < length:
        if index < len(old) and index < len(new) and old[index] == new[index]:
            index += 1
            continue
        end = index
        while end < length and not (end < len(old) and end < len(new) and old[end] == new[end]):
            end += 1
        where = f"{edge} positions {index + 1} to {end}" if end > index + 1 else f"{edge} position {index + 1}"
        lines.append(f"{where}: {' '.join(old[index:end]) or 'none'} now {' '.join(new[index:end]) or 'none'}")
        index = end
    return lines


def compare_lef(previous_path, current_path, level, out):
    """Compare the abstracts; return True where every pin and the pin order are identical."""
    previous = read_lef(previous_path, level)
    current = read_lef(current_path, level)
    out.append(f"Abstract {level}.lef")

    # Size and macro attributes
    old_size, new_size = previous["size"], current["size"]
    if old_size == new_size:
        out.append(f"  size            {new_size[0]:g} x {new_size[1]:g} um, identical")
    else:
        out.append(f"  size            {old_size[0]:g} x {old_size[1]:g} um now {new_size[0]:g} x {new_size[1]:g} um,"
                   " DIFFERS")
    if previous["units"] != current["units"]:
        out.append(f"  units           {previous['units']} now {current['units']} database units a micron, DIFFERS")
    for key in sorted(set(previous["attributes"]) | set(current["attributes"])):
        old, new = previous["attributes"].get(key), current["attributes"].get(key)
        if old != new:
            out.append(f"  {key:15s} {old or 'none'} now {new or 'none'}, DIFFERS")

    # Pins
    pin_lines = []
    old_pins, new_pins = previous["pins"], current["pins"]
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins:
            pin_lines.append(f"pin {name} only in the previous view")
            continue
        if name not in old_pins:
            pin_lines.append(f"pin {name} only in the current view")
            continue
        old, new = old_pins[name], new_pins[name]
        for key in sorted(set(old["attributes"]) | set(new["attributes"])):
            if old["attributes"].get(key) != new["attributes"].get(key):
                pin_lines.append(f"pin {name} {key.lower()} {old['attributes'].get(key, 'none')} "
                                 f"now {new['attributes'].get(key, 'none')}")
        if pin_layers(old) != pin_layers(new):
            pin_lines.append(f"pin {name} layers {pin_layers(old)} now {pin_layers(new)}")
        if old["shapes"] != new["shapes"]:
            removed = [shape for shape in old["shapes"] if shape not in new["shapes"]]
            added = [shape for shape in new["shapes"] if shape not in old["shapes"]]
            pin_lines.append(f"pin {name} shapes differ ({len(old['shapes'])} and {len(new['shapes'])})")
            pin_lines.extend(f"  previous only: {format_shape(shape)}" for shape in removed)
            pin_lines.extend(f"  current only:  {format_shape(shape)}" for shape in added)
    supplies = sum(is_supply(pin) for pin in new_pins.values())
    shapes = sum(len(pin["shapes"]) for pin in new_pins.values())
    layers = sorted({shape[0] for pin in new_pins.values() for shape in pin["shapes"] if shape[0]})
    out.append(f"  pins            {len(old_pins)} previous, {len(new_pins)} current ({supplies} supply), "
               f"{shapes} shapes on {' '.join(layers)}")
    if pin_lines:
        count = len({line.split()[1] for line in pin_lines if line.startswith("pin ")})
        out.append(f"  pin attributes  name, direction, use, layer and shapes: DIFFER on {count} "
                   + ("pin" if count == 1 else "pins"))
        out.extend(f"    {line}" for line in pin_lines)
    else:
        out.append("  pin attributes  name, direction, use, layer and shapes: identical")

    # Pin order along each edge
    old_orders, new_orders = edge_orders(previous), edge_orders(current)
    order_lines = []
    counts = []
    for edge in ("west", "north", "east", "south", "inside"):
        old, new = old_orders[edge], new_orders[edge]
        if old or new:
            counts.append(f"{edge} {len(new)}" if len(old) == len(new) else f"{edge} {len(old)} now {len(new)}")
        if edge == "inside":
            order_lines.extend(f"pin {name} touches no edge in the current view" for name in new)
            order_lines.extend(f"pin {name} touches no edge in the previous view" for name in old)
        else:
            order_lines.extend(order_differences(edge, old, new))
    out.append(f"  pins by edge    {', '.join(counts)}")
    if order_lines:
        out.append(f"  pin order       DIFFERS in {len(order_lines)} "
                   + ("place" if len(order_lines) == 1 else "places"))
        out.extend(f"    {line}" for line in order_lines)
    else:
        out.append("  pin order       identical along every edge")

    # Obstructions
    old_obs, new_obs = sorted(previous["obs"]), sorted(current["obs"])
    obs_layers = sorted({shape[0] for shape in new_obs})
    out.append(f"  obstructions    {len(old_obs)} previous, {len(new_obs)} current, on {' '.join(obs_layers)}")
    if old_obs == new_obs:
        out.append("  obstructions    identical")
    else:
        out.append("  obstructions    DIFFER")
        out.extend(f"    previous only: {format_shape(shape)}" for shape in old_obs if shape not in new_obs)
        out.extend(f"    current only:  {format_shape(shape)}" for shape in new_obs if shape not in old_obs)
    out.append("")
    return not pin_lines and not order_lines


# Liberty timing views

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)

# Groups and attributes read at each level of a cell; anything else fails.
CELL_ATTRIBUTES = {"area", "is_macro_cell", "timing_model_type", "dont_use", "dont_touch", "interface_timing"}
CELL_GROUPS = {"pg_pin", "pin", "bus"}
PG_PIN_ATTRIBUTES = {"pg_type", "voltage_name", "direction"}
BUS_ATTRIBUTES = {"bus_type", "direction", "capacitance"}
PIN_ATTRIBUTES = {"direction", "clock", "function", "same_signal"} | set(CAPACITANCE_KEYS) | set(LIMIT_KEYS)
PIN_COMPLEX = {"rise_capacitance_range", "fall_capacitance_range"}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}
TABLE_COMPLEX = {"values", "index_1", "index_2", "index_3"}
LIBRARY_GROUPS = {"lu_table_template", "type", "cell"}
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1000.0}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def check(self, path, attributes, complex_names, groups, where):
        """Fail on any attribute or group that the comparison does not read."""
        for name in self.attributes:
            if name not in attributes:
                raise ViewError(f"{path}: unparsed attribute '{name}' in {where}")
        for name in self.complex:
            if name not in complex_names:
                raise ViewError(f"{path}: unparsed statement '{name}' in {where}")
        for group in self.groups:
            if group.kind not in groups:
                raise ViewError(f"{path}: unparsed group '{group.kind}' in {where}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        tokens.append(token)
    if position != len(text):
        raise ViewError(f"{path}: unreadable text at line {text.count(chr(10), 0, position) + 1}")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def where():
        return tokens[position] if position < len(tokens) else "end of file"

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            raise ViewError(f"{path}: expected '{token}', found '{where()}' at token {position}")
        position += 1

    def parse_args():
        nonlocal position
        expect("(")
        args = []
        while position < len(tokens) and tokens[position] != ")":
            if tokens[position] in "{};":
                raise ViewError(f"{path}: argument list not closed at token {position}")
            if tokens[position] != ",":
                args.append(unquote(tokens[position]))
            position += 1
        expect(")")
        return args

    def parse_body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position:position + 1] == [":"]:
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    if tokens[position] in "{}":
                        raise ViewError(f"{path}: attribute {name} not closed at token {position}")
                    value.append(unquote(tokens[position]))
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            elif tokens[position:position + 1] == ["("]:
                args = parse_args()
                if tokens[position:position + 1] == ["{"]:
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    expect(";")
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ViewError(f"{path}: unparsed statement '{name}' followed by '{where()}' at token {position}")

    if tokens[:1] != ["library"]:
        raise ViewError(f"{path}: no library group")
    position = 1
    library = Group("library", parse_args())
    expect("{")
    parse_body(library)
    expect("}")
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group at token {position}")
    return library


def table_values(table, path, where):
    if len(table.complex.get("values", [])) != 1:
        raise ViewError(f"{path}: {where}: a table needs exactly one values statement")
    values = []
    for row in table.complex["values"][0]:
        for item in row.split(","):
            item = item.strip()
            if item:
                try:
                    values.append(float(item))
                except ValueError:
                    raise ViewError(f"{path}: {where}: '{item}' is not a number") from None
    return values


def table_axes(table, templates, scales, path, where):
    """Variables and axes of one table, the axes in ps and fF."""
    name = table.args[0] if table.args else "scalar"
    if name == "scalar":
        return (), ()
    if name not in templates:
        raise ViewError(f"{path}: {where}: template {name} not defined")
    template = templates[name]
    variables, axes = [], []
    for index in (1, 2, 3):
        key = f"index_{index}"
        words = table.complex[key][0] if key in table.complex else template["axes"].get(key)
        if words is None:
            break
        variable = template["variables"].get(f"variable_{index}", "")
        scale = scales[0] if "transition" in variable else scales[1] if "capacitance" in variable else None
        if scale is None:
            raise ViewError(f"{path}: {where}: template variable '{variable}' not read")
        items = [item for word in words for item in word.split(",") if item.strip()]
        values = [number(item, f"{path}: {where}") * scale for item in items]
        if not values or values != sorted(values):
            raise ViewError(f"{path}: {where}: {key} is not an increasing list")
        variables.append(variable)
        axes.append(tuple(values))
    return tuple(variables), tuple(axes)


def interpolate(axes, values, point):
    """Table value at a point, linear between breakpoints and beyond the last ones."""
    if not axes:
        return values[0]
    axis, rest = axes[0], axes[1:]
    stride = 1
    for other in rest:
        stride *= len(other)
    if len(axis) == 1:
        return interpolate(rest, values[:stride], point[1:])
    low = 0
    while low < len(axis) - 2 and point[0] > axis[low + 1]:
        low += 1
    a0, a1 = axis[low], axis[low + 1]
    v0 = interpolate(rest, values[low * stride:(low + 1) * stride], point[1:])
    v1 = interpolate(rest, values[(low + 1) * stride:(low + 2) * stride], point[1:])
    return v0 + (v1 - v0) * (point[0] - a0) / (a1 - a0)


def grid(axes):
    points = [()]
    for axis in axes:
        points = [point + (value,) for point in points for value in axis]
    return points


def library_units(library, path):
    time_unit = library.attributes.get("time_unit", "").replace(" ", "").lower()
    if time_unit not in TIME_UNITS:
        raise ViewError(f"{path}: time_unit '{time_unit}' not read")
    load = library.complex.get("capacitive_load_unit")
    if not load or len(load[0]) != 2 or load[0][1].lower() not in CAPACITANCE_UNITS:
        raise ViewError(f"{path}: capacitive_load_unit not read")
    load_scale = number(load[0][0], f"{path}: capacitive_load_unit") * CAPACITANCE_UNITS[load[0][1].lower()]
    return TIME_UNITS[time_unit], load_scale


def read_liberty(path, level):
    """Area, pins and arcs of the one cell, times in ps and loads in fF."""
    library = parse_liberty(path)
    # Take any library attribute, since the report lists each one that changed
    library.check(path, library.attributes, library.complex, LIBRARY_GROUPS, "library")
    time_scale, load_scale = library_units(library, path)
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.args[0]] = {
            "variables": {key: value for key, value in template.attributes.items() if key.startswith("variable_")},
            "axes": {key: value[0] for key, value in template.complex.items() if key.startswith("index_")}}
    cells = library.children("cell")
    if [cell.args for cell in cells] != [[level]]:
        raise ViewError(f"{path}: holds cells {[cell.args for cell in cells]}, where {level} alone was expected")
    cell = cells[0]
    cell.check(path, CELL_ATTRIBUTES, set(), CELL_GROUPS, f"cell {level}")
    if "area" not in cell.attributes:
        raise ViewError(f"{path}: cell {level} without area")
    pins = {}
    arcs = {}

    def read_pin(pin):
        name = pin.args[0]
        pin.check(path, PIN_ATTRIBUTES, PIN_COMPLEX, {"timing"}, f"pin {name}")
        if name in pins:
            raise ViewError(f"{path}: pin {name} given twice")
        if "direction" not in pin.attributes:
            raise ViewError(f"{path}: pin {name} without direction")
        record = {"direction": pin.attributes["direction"], "clock": pin.attributes.get("clock") == "true",
                  "same_signal": pin.attributes.get("same_signal"), "function": pin.attributes.get("function")}
        for key in CAPACITANCE_KEYS + ("max_capacitance",):
            if key in pin.attributes:
                record[key] = number(pin.attributes[key], f"{path}: pin {name} {key}") * load_scale
        if "max_transition" in pin.attributes:
            where = f"{path}: pin {name} max_transition"
            record["max_transition"] = number(pin.attributes["max_transition"], where) * time_scale
        pins[name] = record
        for timing in pin.children("timing"):
            timing.check(path, TIMING_ATTRIBUTES, set(), set(DELAY_TABLES + CONSTRAINT_TABLES + TRANSITION_TABLES),
                         f"pin {name} timing")
            kind = timing.attributes.get("timing_type", "combinational")
            if "sdf_cond" in timing.attributes:
                kind += " early"
            key = (name, timing.attributes.get("related_pin", ""), kind, timing.attributes.get("timing_sense", ""))
            if key in arcs:
                raise ViewError(f"{path}: arc {' '.join(key)} given twice")
            tables = {}
            for table in timing.groups:
                where = f"pin {name} {kind} {table.kind}"
                table.check(path, set(), TABLE_COMPLEX, set(), where)
                variables, axes = table_axes(table, templates, (time_scale, load_scale), path, where)
                values = [value * time_scale for value in table_values(table, path, where)]
                if len(values) != len(grid(axes)):
                    raise ViewError(f"{path}: {where}: {len(values)} values for {len(grid(axes))} breakpoints")
                tables[table.kind] = (variables, axes, values)
            if not tables:
                raise ViewError(f"{path}: arc {' '.join(key)} without tables")
            arcs[key] = tables

    for group in cell.groups:
        if group.kind == "pin":
            read_pin(group)
        elif group.kind == "bus":
            group.check(path, BUS_ATTRIBUTES, set(), {"pin"}, f"bus {group.args[0]}")
            for pin in group.children("pin"):
                read_pin(pin)
        else:
            group.check(path, PG_PIN_ATTRIBUTES, set(), set(), f"pg_pin {group.args[0]}")
    if not pins or not arcs:
        raise ViewError(f"{path}: no pins or no timing arcs")
    header = {key: value for key, value in library.attributes.items() if key not in ("comment", "date", "revision")}
    header.update({key: str(value) for key, value in library.complex.items()})
    return {"area": number(cell.attributes["area"], f"{path}: area"), "pins": pins, "arcs": arcs, "header": header}


def worst(arc, kind):
    """Worst delay and worst constraint of one arc, or None."""
    delays = [value for name in DELAY_TABLES if name in arc for value in arc[name][2]]
    constraints = [value for name in CONSTRAINT_TABLES if name in arc for value in arc[name][2]]
    early = kind.endswith(" early") or kind.startswith("min_clock_tree_path")
    delay = (min(delays) if early else max(delays)) if delays else None
    constraint = max(constraints) if constraints else None
    return delay, constraint


def largest_entry_changes(old, new):
    """Largest change of a delay or constraint and of a transition at the previous view's breakpoints.

    The current table is interpolated where its breakpoints moved. Both are None where the arcs hold
    different tables or tables over different variables.
    """
    largest = {"timing": 0.0, "transition": 0.0}
    interpolated = False
    if set(old) != set(new):
        return None, None, False
    for name in old:
        (old_variables, old_axes, old_values), (new_variables, new_axes, new_values) = old[name], new[name]
        if old_variables != new_variables:
            return None, None, False
        if old_axes == new_axes:
            changes = [b - a for a, b in zip(old_values, new_values)]
        else:
            interpolated = True
            changes = [interpolate(new_axes, new_values, point) - value
                       for point, value in zip(grid(old_axes), old_values)]
        kind = "transition" if name in TRANSITION_TABLES else "timing"
        for change in changes:
            if abs(change) > abs(largest[kind]):
                largest[kind] = change
    return largest["timing"], largest["transition"], interpolated


def signed(value):
    return f"{value:+.2f}"


def port_group(pin):
    name = pin.split("[", 1)[0]
    for prefix in ("tx_", "obs_", "coef_", "apb_", "scan_", "wr_", "rd_", "xb_", "cfg_", "acc_"):
        if name.startswith(prefix):
            return prefix.rstrip("_")
    return name


def is_functional(key, pins):
    """An arc of a data port: neither a test port nor a clock pin, at either end."""
    pin, related = key[0], key[1]
    if pin.startswith(TEST_PORTS) or related.startswith(TEST_PORTS):
        return False
    if pins.get(pin, {}).get("clock") or key[2].split()[0] in CLOCK_ARCS:
        return False
    return True


def describe_arc(row):
    key = row["key"]
    if row["entry"] is None:
        entry = "tables not comparable"
    else:
        entry = f"{signed(row['entry'])} ps at the previous breakpoints"
    return f"{key[0]} from {key[1]} {key[2]}: {entry}, worst value {signed(row['change'])} ps"


def pin_value(value):
    if value is None:
        return "none"
    return str(value).lower() if isinstance(value, bool) else value


def compare_pins(previous, current, out):
    """Pin names, directions, aliases, loads and limits; return the count of pins whose load changed."""
    old_pins, new_pins = previous["pins"], current["pins"]
    notes = []
    limits = []
    loads = []
    for name in sorted(set(old_pins) | set(new_pins)):
        if name not in new_pins or name not in old_pins:
            notes.append(f"pin {name} only in the {'previous' if name in old_pins else 'current'} view")
            continue
        old, new = old_pins[name], new_pins[name]
        for key in ("direction", "clock", "same_signal", "function"):
            if old[key] != new[key]:
                notes.append(f"pin {name} {key} {pin_value(old[key])} now {pin_value(new[key])}")
        for key in CAPACITANCE_KEYS + LIMIT_KEYS:
            if key in old and key in new:
                if key in LIMIT_KEYS and abs(new[key] - old[key]) > 1e-6:
                    limits.append(f"pin {name} {key} {old[key]:g} now {new[key]:g}")
            elif key in old or key in new:
                limits.append(f"pin {name} {key} only in the {'previous' if key in old else 'current'} view")
        changes = [new[key] - old[key] for key in CAPACITANCE_KEYS if key in old and key in new]
        if changes and max(abs(change) for change in changes) > 1e-6:
            loads.append((max(changes, key=abs), name, old.get("capacitance"), new.get("capacitance")))

    directions = {}
    for pin in new_pins.values():
        directions[pin["direction"]] = directions.get(pin["direction"], 0) + 1
    summary = ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items()))
    out.append(f"  pins            {len(old_pins)} previous, {len(new_pins)} current ({summary})")
    out.append("  pin names       names, directions, clocks and aliases "
               + ("identical" if not notes else f"DIFFER in {len(notes)}"))
    out.extend(f"    {note}" for note in notes)
    out.append("  limits          " + ("max_capacitance and max_transition identical" if not limits
                                     else f"DIFFER in {len(limits)}"))
    out.extend(f"    {note}" for note in limits)
    if not loads:
        out.append("  capacitance     identical on every pin")
        return 0
    loads.sort(key=lambda load: (-abs(load[0]), load[1]))
    differ = "pin differs" if len(loads) == 1 else "pins differ"
    out.append(f"  capacitance     {len(loads)} {differ}; largest change of the pin, rise or fall value, largest first")
    out.append(f"    {'pin':20s} {'previous fF':>12s} {'current fF':>12s} {'change fF':>10s}")
    for change, name, old, new in loads:
        old_text = f"{old:.4f}" if old is not None else "-"
        new_text = f"{new:.4f}" if new is not None else "-"
        out.append(f"    {name:20s} {old_text:>12s} {new_text:>12s} {change:+10.4f}")
    return len(loads)


def compare_liberty(corner, previous_path, current_path, level, out):
    """Compare one corner's timing views; return its figures for the summary."""
    previous = read_liberty(previous_path, level)
    current = read_liberty(current_path, level)
    out.append(f"Timing view {level}_{corner}.lib")
    out.append(f"  cell area       {previous['area']:.3f} um2 previous, {current['area']:.3f} um2 current "
               f"({current['area'] - previous['area']:+.3f})")
    for key in sorted(set(previous["header"]) | set(current["header"])):
        if previous["header"].get(key) != current["header"].get(key):
            out.append(f"  library         {key} {previous['header'].get(key, 'none')} "
                       f"now {current['header'].get(key, 'none')}")
    loads = compare_pins(previous, current, out)

    # Arcs in one view only
    only_previous = sorted(set(previous["arcs"]) - set(current["arcs"]))
    only_current = sorted(set(current["arcs"]) - set(previous["arcs"]))
    out.append(f"  timing arcs     {len(previous['arcs'])} previous, {len(current['arcs'])} current, "
               f"{len(previous['arcs']) - len(only_previous)} in both")
    out.extend(f"    only previous: {key[0]} from {key[1]} {key[2]}" for key in only_previous)
    out.extend(f"    only current:  {key[0]} from {key[1]} {key[2]}" for key in only_current)

    # Change of each arc in both
    rows = []
    for key in sorted(set(previous["arcs"]) & set(current["arcs"])):
        old, new = previous["arcs"][key], current["arcs"][key]
        old_delay, old_constraint = worst(old, key[2])
        new_delay, new_constraint = worst(new, key[2])
        entry, transition, interpolated = largest_entry_changes(old, new)
        changes = [b - a for a, b in ((old_delay, new_delay), (old_constraint, new_constraint))
                   if a is not None and b is not None]
        change = max(changes, key=abs) if changes else 0.0
        rows.append({"key": key, "change": change, "entry": entry, "transition": transition,
                     "interpolated": interpolated,
                     "size": abs(entry) if entry is not None else abs(change),
                     "delay": (old_delay, new_delay), "constraint": (old_constraint, new_constraint)})
    if not rows:
        raise ViewError(f"{current_path}: no timing arc in common with {previous_path}")
    bins = [0, 0, 0, 0]
    for row in rows:
        bins[sum(row["size"] > limit for limit in CHANGE_BINS)] += 1
    out.append(f"  arcs changed    {bins[0]} by at most {CHANGE_BINS[0]} ps, {bins[1]} up to {CHANGE_BINS[1]} ps, "
               f"{bins[2]} up to {CHANGE_BINS[2]} ps, {bins[3]} more")
    out.append(f"  breakpoints     {sum(row['interpolated'] for row in rows)} arcs moved theirs and were "
               f"interpolated, {sum(row['entry'] is None for row in rows)} not comparable")

    # Largest change by port group and kind of arc
    groups = {}
    for row in rows:
        slot = groups.setdefault(port_group(row["key"][0]), {})
        kind = row["key"][2]
        if kind not in slot or row["size"] > slot[kind]["size"]:
            slot[kind] = row
    out.append("  largest change by port group and kind of arc (ps)")
    for group in sorted(groups):
        items = [f"{kind} {signed(row['entry'] if row['entry'] is not None else row['change'])} ({row['key'][0]})"
                 for kind, row in sorted(groups[group].items())]
        out.append(f"    {group:8s} " + ", ".join(items))

    # Largest changes
    rows.sort(key=lambda row: (-row["size"], row["key"]))
    functional = [row for row in rows if is_functional(row["key"], current["pins"])]
    out.append("  largest changes (ps). A change is the largest one of a delay or constraint at the previous")
    out.append("  view's breakpoints, with the current table interpolated where its breakpoints moved, and the")
    out.append("  transition change is found the same way. The worst delay is the largest, or the smallest for")
    out.append("  early arcs, and the worst constraint the largest.")
    out.append(f"    {'pin':16s} {'from':6s} {'kind':20s} {'worst delay':>18s} {'worst constraint':>18s} "
               f"{'change':>8s} {'slew':>8s}")
    for row in rows[:LISTED_ARCS]:
        key = row["key"]
        delay = "{:.2f} to {:.2f}".format(*row["delay"]) if row["delay"][0] is not None else "-"
        constraint = "{:.2f} to {:.2f}".format(*row["constraint"]) if row["constraint"][0] is not None else "-"
        entry = signed(row["entry"]) if row["entry"] is not None else "n/a"
        transition = signed(row["transition"]) if row["transition"] is not None else "n/a"
        out.append(f"    {key[0]:16s} {key[1]:6s} {key[2]:20s} {delay:>18s} {constraint:>18s} "
                   f"{entry:>8s} {transition:>8s}")
    slews = [row for row in rows if row["transition"] is not None]
    slew = max(slews, key=lambda row: abs(row["transition"])) if slews else None
    out.append(f"  largest arc             {describe_arc(rows[0])}")
    out.append("  largest functional arc  " + (describe_arc(functional[0]) if functional else "none in both views"))
    if slew:
        out.append(f"  largest slew change     {slew['key'][0]} from {slew['key'][1]} {slew['key'][2]}: "
                   f"{signed(slew['transition'])} ps at the previous breakpoints")
    out.append("")
    return {"area": (previous["area"], current["area"]), "pins": (len(previous["pins"]), len(current["pins"])),
            "loads": loads, "arcs": (len(previous["arcs"]), len(current["arcs"])),
            "largest": rows[0], "functional": functional[0] if functional else None, "slew": slew}


# Mode constraints

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_clock_groups", "set_propagated_clock", "set_case_analysis", "set_timing_derate", "set_driving_cell",
    "set_load", "set_input_delay", "set_output_delay", "set_input_transition", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_disable_timing", "set_dont_touch", "set_units", "group_path", "set", "if", "source", "foreach",
}


def tcl_commands(text, path, first_line=1):
    """(line, text) of each command, with braces, brackets and quotes kept whole."""
    commands = []
    depth = 0
    quoted = False
    start = None
    line = first_line
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if start is None:
            if char in " \t;":
                index += 1
                continue
            if char == "\n":
                line += 1
                index += 1
                continue
            if char == "#":
                end = text.find("\n", index)
                index = len(text) if end < 0 else end
                continue
            start = line
        if char == "\\" and text[index + 1:index + 2] == "\n":
            current.append(" ")
            line += 1
            index += 2
            continue
        if char == "\n":
            line += 1
        if char == '"' and depth == 0:
            quoted = not quoted
        elif char in "{[" and not quoted:
            depth += 1
        elif char in "}]" and not quoted:
            depth -= 1
            if depth < 0:
                raise ViewError(f"{path}: line {line}: '{char}' closes nothing")
        if depth == 0 and not quoted and char in "\n;":
            commands.append((start, "".join(current).strip()))
            current, start = [], None
        else:
            current.append(char)
        index += 1
    if depth or quoted:
        raise ViewError(f"{path}: line {start}: command not closed")
    if start is not None:
        commands.append((start, "".join(current).strip()))
    return commands


def tcl_words(command):
    words = []
    depth = 0
    current = ""
    for char in command:
        if char in " \t\n" and depth == 0:
            if current:
                words.append(current)
            current = ""
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        current += char
    if current:
        words.append(current)
    return words


def block_bodies(words, path, line):
    """The braced bodies of an if or foreach command."""
    if words[0] == "foreach":
        bodies = words[3:] if len(words) == 4 else None
    elif words[0] == "if":
        bodies = [words[2]] if len(words) > 2 else None
        index = 3
        while bodies and index < len(words):
            if words[index] == "elseif" and index + 2 < len(words):
                bodies.append(words[index + 2])
                index += 3
            elif words[index] == "else" and index + 1 == len(words) - 1:
                bodies.append(words[index + 1])
                index += 2
            else:
                bodies = None
    else:
        return []
    if not bodies or not all(body.startswith("{") and body.endswith("}") for body in bodies):
        raise ViewError(f"{path}: line {line}: unparsed statement '{' '.join(words)[:60]}'")
    return bodies


def sdc_statements(text, path, first_line=1):
    """Each command in a normal form, with the bodies of if and foreach read as commands too."""
    statements = []
    for line, command in tcl_commands(text, path, first_line):
        words = tcl_words(command)
        name = words[0]
        if name not in SDC_COMMANDS:
            raise ViewError(f"{path}: line {line}: unparsed statement '{command[:60]}'")
        statements.append(" ".join(words))
        for body in block_bodies(words, path, line):
            statements.extend(sdc_statements(body[1:-1], path, line))
    return statements


def compare_sdc(previous_path, current_path, level, out):
    """Compare both modes' constraints; return the modes that differ."""
    out.append("Mode constraints")
    changed = []
    for mode in MODES:
        old_path = os.path.join(previous_path, f"{level}_{mode}.sdc")
        new_path = os.path.join(current_path, f"{level}_{mode}.sdc")
        old_text, new_text = read_text(old_path), read_text(new_path)
        old, new = sdc_statements(old_text, old_path), sdc_statements(new_text, new_path)
        name = f"{level}_{mode}.sdc"
        if old_text == new_text:
            out.append(f"  {name:20s} identical, {len(new)} commands")
            continue
        if old == new:
            out.append(f"  {name:20s} same {len(new)} commands, comments or spacing differ")
            continue
        changed.append(mode)
        difference = list(difflib.ndiff(old, new))
        removed = [line for line in difference if line.startswith("- ")]
        added = [line for line in difference if line.startswith("+ ")]
        out.append(f"  {name:20s} DIFFERS: {len(old)} commands previous, {len(new)} current, "
                   f"{len(removed)} removed, {len(added)} added")
        out.extend(f"    previous only: {line[2:]}" for line in removed)
        out.extend(f"    current only:  {line[2:]}" for line in added)
    out.append("")
    return changed


# Scan chains

CHAIN_HEADER = re.compile(r"# chain (\d+) clock (\S+) length (\d+) from (\S+) to (\S+)")


def read_chains(path):
    """{chain: clock, header length, flops counted, ends} from a chain list."""
    chains = {}
    counted = {}
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            header = CHAIN_HEADER.fullmatch(line.strip())
            if header:
                chain = int(header.group(1))
                if chain in chains:
                    raise ViewError(f"{path}: line {line_number}: chain {chain} given twice")
                chains[chain] = {"clock": header.group(2), "length": int(header.group(3)),
                                 "ends": (header.group(4), header.group(5))}
            elif line.startswith("# chain"):
                raise ViewError(f"{path}: line {line_number}: unparsed chain header '{line}'")
            continue
        words = line.split()
        if len(words) != 3 or not words[0].isdigit() or not words[1].isdigit():
            raise ViewError(f"{path}: line {line_number}: unparsed statement '{line[:60]}'")
        chain, order = int(words[0]), int(words[1])
        if chain not in chains:
            raise ViewError(f"{path}: line {line_number}: chain {chain} has no header")
        if order != counted.get(chain, 0):
            raise ViewError(f"{path}: line {line_number}: chain {chain} order {order} out of sequence")
        counted[chain] = order + 1
    if not chains:
        raise ViewError(f"{path}: no chain")
    for chain, record in chains.items():
        record["flops"] = counted.get(chain, 0)
        if record["flops"] != record["length"]:
            raise ViewError(f"{path}: chain {chain} lists {record['flops']} flops, its header {record['length']}")
    return chains


def compare_chains(previous_path, current_path, out):
    previous = read_chains(previous_path)
    current = read_chains(current_path)
    out.append("Scan chains (flops in this level's own list)")
    out.append(f"    {'chain':>5s} {'clock':6s} {'previous':>8s} {'current':>8s} {'change':>7s}")
    rows = []
    for chain in sorted(set(previous) | set(current)):
        old, new = previous.get(chain), current.get(chain)
        clock = (new or old)["clock"]
        old_count = str(old["flops"]) if old else "none"
        new_count = str(new["flops"]) if new else "none"
        change = f"{new['flops'] - old['flops']:+d}" if old and new else "-"
        out.append(f"    {chain:5d} {clock:6s} {old_count:>8s} {new_count:>8s} {change:>7s}")
        if old and new and old["clock"] != new["clock"]:
            out.append(f"      clock {old['clock']} now {new['clock']}")
        if old and new and old["ends"] != new["ends"]:
            out.append(f"      ends {' to '.join(old['ends'])} now {' to '.join(new['ends'])}")
        rows.append((chain, old["flops"] if old else None, new["flops"] if new else None))
    old_total = sum(record["flops"] for record in previous.values())
    new_total = sum(record["flops"] for record in current.values())
    out.append(f"    {'all':>5s} {'':6s} {old_total:8d} {new_total:8d} {new_total - old_total:+7d}")
    out.append("")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("cal_bank", "imd3cal"))
    parser.add_argument("--previous", required=True, help="earlier release's views folder")
    parser.add_argument("--current", required=True, help="views folder of the release to compare")
    parser.add_argument("--previous-chains", required=True)
    parser.add_argument("--current-chains", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    level = args.level

    # Leave no earlier report behind a failed read
    if os.path.exists(args.report):
        os.remove(args.report)

    out = [f"Hand-off views of {level}", "",
           f"previous views   {os.path.abspath(args.previous)}",
           f"current views    {os.path.abspath(args.current)}",
           f"previous chains  {os.path.abspath(args.previous_chains)}",
           f"current chains   {os.path.abspath(args.current_chains)}", ""]
    try:
        progress(f"{level}: abstract")
        pins_identical = compare_lef(os.path.join(args.previous, f"{level}.lef"),
                                     os.path.join(args.current, f"{level}.lef"), level, out)
        corners = {}
        for corner in CORNERS:
            progress(f"{level}: timing view {corner}")
            corners[corner] = compare_liberty(corner, os.path.join(args.previous, f"{level}_{corner}.lib"),
                                              os.path.join(args.current, f"{level}_{corner}.lib"), level, out)
        progress(f"{level}: mode constraints")
        changed_modes = compare_sdc(args.previous, args.current, level, out)
        progress(f"{level}: scan chains")
        chains = compare_chains(args.previous_chains, args.current_chains, out)
    except ViewError as error:
        print(f"compare_views: FAIL {level}: {error}", file=sys.stderr, flush=True)
        print(f"compare_views: {level}: no report written", flush=True)
        return NOT_READ

    # Summary
    summary = ["Summary",
               "  pins and pin order  " + ("identical" if pins_identical else "DIFFER")]
    for corner in CORNERS:
        figures = corners[corner]
        summary.append(f"  {corner} area {figures['area'][0]:.3f} now {figures['area'][1]:.3f} um2, "
                       f"pins {figures['pins'][0]} now {figures['pins'][1]}, {figures['loads']} loads changed, "
                       f"arcs {figures['arcs'][0]} now {figures['arcs'][1]}")
        summary.append(f"     largest arc             {describe_arc(figures['largest'])}")
        if figures["functional"]:
            summary.append(f"     largest functional arc  {describe_arc(figures['functional'])}")
        if figures["slew"]:
            row = figures["slew"]
            summary.append(f"     largest slew change     {row['key'][0]} from {row['key'][1]} {row['key'][2]}: "
                           f"{signed(row['transition'])} ps")
    summary.append("  mode constraints    " + (f"DIFFER in {' '.join(changed_modes)}" if changed_modes
                                             else "same commands in both modes"))
    lengths = ", ".join(f"{chain}: {old if old is not None else 'none'} now {new if new is not None else 'none'}"
                        for chain, old, new in chains)
    summary.append(f"  chain flops         {lengths}")
    out.extend(summary)
    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(out) + "\n")
    for line in summary:
        print(f"compare_views: {level}: {line}")
    progress(f"{level}: report in {args.report}")
    if not pins_identical:
        print(f"compare_views: FAIL {level}: pins or pin order differ", flush=True)
        return PINS_DIFFER
    progress(f"{level}: PASS (pins and pin order identical)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
