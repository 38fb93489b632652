#!/usr/bin/env python3
"""Compare the ECO top's hand-off views with the released top's."""

import argparse
import hashlib
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
DELAY_TABLES = ("cell_rise", "cell_fall")
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
TRANSITION_TABLES = ("rise_transition", "fall_transition")
CHANGE_BINS = (0.1, 1.0, 5.0)
LISTED_ARCS = 10


class ViewError(Exception):
    pass


def progress(text):
    print(f"compare_views: {text}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing")
    with open(path, encoding="utf-8", errors="strict") as handle:
        return handle.read()


# LEF

LEF_PIN_ATTRIBUTES = {"DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR",
                      "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY"}
LEF_MACRO_ATTRIBUTES = {"CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "FIXEDMASK"}
LEF_TOP_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}


def lef_lines(text, path):
    """Split LEF text into statements, one list of words each."""
    statements = []
    pending = []
    pending_line = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        if not pending and words[0] in ("END", "PORT", "OBS", "MACRO", "PIN", "UNITS") and ";" not in words:
            statements.append((number, words))
            continue
        if pending_line is None:
            pending_line = number
        for word in words:
            if word == ";":
                statements.append((pending_line, pending))
                pending, pending_line = [], None
            else:
                pending.append(word)
    if pending:
        raise ViewError(f"{path}: statement at line {pending_line} is not closed: {' '.join(pending)}")
    return statements


def number(word, path, line):
    try:
        return float(word)
    except ValueError:
        raise ViewError(f"{path}: line {line}: '{word}' is not a number") from None


def read_geometry(statements, index, path, end_word):
    """Read LAYER, RECT and POLYGON statements up to END; return shapes and the next index."""
    shapes = []
    layer = None
    while index < len(statements):
        line, words = statements[index]
        key = words[0]
        if words == ["END"]:
            return shapes, index + 1
        if key == "LAYER":
            layer = words[1]
        elif key in ("RECT", "POLYGON"):
            if layer is None:
                raise ViewError(f"{path}: line {line}: {key} before any LAYER")
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            points = tuple(round(number(v, path, line), 4) for v in values)
            if key == "RECT" and len(points) != 4 or key == "POLYGON" and (len(points) < 6 or len(points) % 2):
                raise ViewError(f"{path}: line {line}: {key} with {len(points)} coordinates")
            shapes.append((layer, key, points))
        elif key in ("WIDTH", "CLASS"):
            pass
        else:
            raise ViewError(f"{path}: line {line}: unexpected '{' '.join(words)}' in {end_word}")
        index += 1
    raise ViewError(f"{path}: {end_word} not closed")


def read_lef(path):
    statements = lef_lines(read_text(path), path)
    macros = {}
    index = 0
    while index < len(statements):
        line, words = statements[index]
        key = words[0]
        if key in LEF_TOP_STATEMENTS:
            index += 1
        elif key == "UNITS":
            index += 1
            while index < len(statements) and statements[index][1] != ["END", "UNITS"]:
                index += 1
            index += 1
        elif key == "END" and words == ["END", "LIBRARY"]:
            index += 1
        elif key == "MACRO" and len(words) == 2:
            index = read_macro(statements, index + 1, words[1], macros, path)
        else:
            raise ViewError(f"{path}: line {line}: unexpected '{' '.join(words)}'")
    if not macros:
        raise ViewError(f"{path}: no MACRO")
    return macros


def read_macro(statements, index, name, macros, path):
    macro = {"attributes": {}, "size": None, "pins": {}, "obs": []}
    while index < len(statements):
        line, words = statements[index]
        key = words[0]
        if key == "END" and words[1:] == [name]:
            if macro["size"] is None:
                raise ViewError(f"{path}: MACRO {name} has no SIZE")
            macros[name] = macro
            return index + 1
        if key == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise ViewError(f"{path}: line {line}: SIZE not read")
            macro["size"] = (number(words[1], path, line), number(words[3], path, line))
            index += 1
        elif key in LEF_MACRO_ATTRIBUTES:
            macro["attributes"][" ".join(words[:2]) if key == "PROPERTY" else key] = " ".join(words[1:])
            index += 1
        elif key == "PIN" and len(words) == 2:
            index = read_pin(statements, index + 1, words[1], macro, path)
        elif key == "OBS":
            shapes, index = read_geometry(statements, index + 1, path, "OBS")
            macro["obs"].extend(shapes)
        else:
            raise ViewError(f"{path}: line {line}: unexpected '{' '.join(words)}' in MACRO {name}")
    raise ViewError(f"{path}: MACRO {name} not closed")


def read_pin(statements, index, name, macro, path):
    pin = {"attributes": {}, "shapes": []}
    while index < len(statements):
        line, words = statements[index]
        key = words[0]
        if key == "END" and words[1:] == [name]:
            if name in macro["pins"]:
                raise ViewError(f"{path}: pin {name} given twice")
            pin["shapes"].sort()
            macro["pins"][name] = pin
            return index + 1
        if key in LEF_PIN_ATTRIBUTES or key.startswith("ANTENNA"):
            pin["attributes"][" ".join(words[:2]) if key == "PROPERTY" else key] = " ".join(words[1:])
            index += 1
        elif key == "PORT":
            shapes, index = read_geometry(statements, index + 1, path, "PORT")
            pin["shapes"].extend(shapes)
        else:
            raise ViewError(f"{path}: line {line}: unexpected '{' '.join(words)}' in PIN {name}")
    raise ViewError(f"{path}: PIN {name} not closed")


def compare_lef(released_path, eco_path, out):
    released = read_lef(released_path)
    eco = read_lef(eco_path)
    differences = []
    for name in sorted(set(released) | set(eco)):
        if name not in eco or name not in released:
            differences.append(f"macro {name} only in the {'released' if name in released else 'ECO'} view")
            continue
        old, new = released[name], eco[name]
        if old["size"] != new["size"]:
            differences.append(f"{name} size {old['size'][0]:g} x {old['size'][1]:g} "
                               f"now {new['size'][0]:g} x {new['size'][1]:g}")
        if old["attributes"] != new["attributes"]:
            differences.append(f"{name} attributes {old['attributes']} now {new['attributes']}")
        for pin in sorted(set(old["pins"]) | set(new["pins"])):
            if pin not in new["pins"] or pin not in old["pins"]:
                differences.append(f"pin {pin} only in the {'released' if pin in old['pins'] else 'ECO'} view")
                continue
            old_pin, new_pin = old["pins"][pin], new["pins"][pin]
            if old_pin["attributes"] != new_pin["attributes"]:
                differences.append(f"pin {pin} attributes {old_pin['attributes']} now {new_pin['attributes']}")
            if old_pin["shapes"] != new_pin["shapes"]:
                differences.append(f"pin {pin} shapes differ ({len(old_pin['shapes'])} and {len(new_pin['shapes'])})")
        if sorted(old["obs"]) != sorted(new["obs"]):
            differences.append(f"{name} obstructions differ ({len(old['obs'])} and {len(new['obs'])} shapes)")

    macro = eco[sorted(eco)[0]]
    pins = macro["pins"]
    layers = sorted({shape[0] for pin in pins.values() for shape in pin["shapes"]})
    shape_count = sum(len(pin["shapes"]) for pin in pins.values())
    obs_layers = sorted({shape[0] for shape in macro["obs"]})
    out.append("LEF imd3cal.lef")
    out.append(f"  size            {macro['size'][0]:g} x {macro['size'][1]:g} um")
    out.append(f"  pins            {len(pins)}, {shape_count} shapes on {' '.join(layers)}")
    out.append(f"  obstructions    {len(macro['obs'])} shapes on {' '.join(obs_layers)}")
    if differences:
        out.append(f"  result          DIFFERS in {len(differences)} items")
        out.extend(f"    {text}" for text in differences)
    else:
        out.append("  result          identical: size, every pin's direction, use, layer and shapes, obstructions")
    out.append("")


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    pos = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != pos:
            raise ViewError(f"{path}: unreadable text at offset {pos}")
        pos = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        tokens.append(token)
    if pos != len(text):
        raise ViewError(f"{path}: unreadable text at offset {pos}")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "end of file"
            raise ViewError(f"{path}: expected '{token}', found '{found}' at token {position}")
        position += 1

    def parse_args():
        nonlocal position
        expect("(")
        args = []
        while position < len(tokens) and tokens[position] != ")":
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
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] != ";":
                    if tokens[position] in "{}":
                        raise ViewError(f"{path}: attribute {name} not closed")
                    value.append(unquote(tokens[position]))
                    position += 1
                expect(";")
                group.attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                args = parse_args()
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex.setdefault(name, []).append(args)
            else:
                raise ViewError(f"{path}: '{name}' followed by '{tokens[position]}'")

    if not tokens or tokens[0] != "library":
        raise ViewError(f"{path}: no library group")
    position = 1
    library = Group("library", parse_args())
    expect("{")
    parse_body(library)
    expect("}")
    if position != len(tokens):
        raise ViewError(f"{path}: text after the library group")
    return library


def table_values(table, path, where):
    rows = table.complex.get("values")
    if not rows:
        raise ViewError(f"{path}: {where}: table without values")
    values = []
    for row in rows[0]:
        for item in row.split(","):
            item = item.strip()
            if item:
                try:
                    values.append(float(item))
                except ValueError:
                    raise ViewError(f"{path}: {where}: '{item}' is not a number") from None
    return values


def table_axes(table, templates):
    axes = []
    for key in ("index_1", "index_2", "index_3"):
        if key in table.complex:
            axes.append(tuple(table.complex[key][0]))
        elif table.args and table.args[0] in templates and key in templates[table.args[0]]:
            axes.append(templates[table.args[0]][key])
    return tuple(axes)


def read_liberty(path):
    library = parse_liberty(path)
    templates = {}
    for template in library.children("lu_table_template"):
        templates[template.args[0]] = {key: tuple(value[0]) for key, value in template.complex.items()
                                       if key.startswith("index_")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, where one was expected")
    cell = cells[0]
    if "area" not in cell.attributes:
        raise ViewError(f"{path}: cell without area")
    pins = {}
    arcs = {}

    def read_pin(pin):
        name = pin.args[0]
        if "direction" not in pin.attributes:
            raise ViewError(f"{path}: pin {name} without direction")
        pins[name] = {key: pin.attributes[key] for key in ("direction", "capacitance", "rise_capacitance",
                                                          "fall_capacitance", "max_capacitance", "max_transition")
                      if key in pin.attributes}
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if "sdf_cond" in timing.attributes:
                kind += " early"
            key = (name, timing.attributes.get("related_pin", ""), kind, timing.attributes.get("timing_sense", ""))
            if key in arcs:
                raise ViewError(f"{path}: arc {key} given twice")
            tables = {}
            for table in timing.groups:
                if table.kind in DELAY_TABLES + CONSTRAINT_TABLES + TRANSITION_TABLES:
                    where = f"pin {name} {kind} {table.kind}"
                    tables[table.kind] = (table_axes(table, templates), table_values(table, path, where))
            if not tables:
                raise ViewError(f"{path}: arc {key} without tables")
            arcs[key] = tables

    for pin in cell.children("pin"):
        read_pin(pin)
    for bus in cell.children("bus") + cell.children("bundle"):
        for pin in bus.children("pin"):
            read_pin(pin)
    if not pins or not arcs:
        raise ViewError(f"{path}: no pins or no timing arcs")
    return {"area": float(cell.attributes["area"]), "pins": pins, "arcs": arcs}


def worst(arc, kind):
    """Worst delay and worst constraint of one arc, or None."""
    delays = [v for name in DELAY_TABLES if name in arc for v in arc[name][1]]
    constraints = [v for name in CONSTRAINT_TABLES if name in arc for v in arc[name][1]]
    early = kind.endswith(" early") or kind.startswith("min_clock_tree_path")
    delay = (min(delays) if early else max(delays)) if delays else None
    constraint = max(constraints) if constraints else None
    return delay, constraint


def largest_entry_change(old, new):
    """Largest change of any table entry, or None where the axes differ."""
    largest = 0.0
    for name in set(old) | set(new):
        if name not in old or name not in new:
            return None
        (old_axes, old_values), (new_axes, new_values) = old[name], new[name]
        if old_axes != new_axes or len(old_values) != len(new_values):
            return None
        for a, b in zip(old_values, new_values):
            if abs(b - a) > abs(largest):
                largest = b - a
    return largest


def signed(value):
    return f"{value:+.2f}"


def compare_liberty(corner, released_path, eco_path, out):
    released = read_liberty(released_path)
    eco = read_liberty(eco_path)
    out.append(f"Liberty imd3cal_{corner}.lib")
    out.append(f"  cell area       {released['area']:.3f} um2 released, {eco['area']:.3f} um2 ECO "
               f"({eco['area'] - released['area']:+.3f})")

    # Pins and their loads
    pin_notes = []
    for name in sorted(set(released["pins"]) | set(eco["pins"])):
        if name not in eco["pins"] or name not in released["pins"]:
            pin_notes.append(f"pin {name} only in the {'released' if name in released['pins'] else 'ECO'} view")
            continue
        old, new = released["pins"][name], eco["pins"][name]
        if old.get("direction") != new.get("direction"):
            pin_notes.append(f"pin {name} direction {old.get('direction')} now {new.get('direction')}")
        for key in ("capacitance", "rise_capacitance", "fall_capacitance", "max_capacitance", "max_transition"):
            if key in old or key in new:
                if key not in old or key not in new:
                    pin_notes.append(f"pin {name} {key} only in one view")
                elif abs(float(new[key]) - float(old[key])) > 1e-6:
                    pin_notes.append(f"pin {name} {key} {float(old[key]):g} now {float(new[key]):g}")
    directions = {}
    for pin in eco["pins"].values():
        directions[pin["direction"]] = directions.get(pin["direction"], 0) + 1
    summary = ", ".join(f"{count} {direction}" for direction, count in sorted(directions.items()))
    out.append(f"  pins            {len(eco['pins'])} ({summary}); direction, capacitance and limits: "
               + ("identical" if not pin_notes else f"{len(pin_notes)} differences"))
    out.extend(f"    {note}" for note in pin_notes[:20])
    if len(pin_notes) > 20:
        out.append(f"    and {len(pin_notes) - 20} more")

    # Timing arcs
    only_released = sorted(set(released["arcs"]) - set(eco["arcs"]))
    only_eco = sorted(set(eco["arcs"]) - set(released["arcs"]))
    rows = []
    for key in sorted(set(released["arcs"]) & set(eco["arcs"])):
        old, new = released["arcs"][key], eco["arcs"][key]
        old_delay, old_constraint = worst(old, key[2])
        new_delay, new_constraint = worst(new, key[2])
        entry = largest_entry_change(old, new)
        changes = [b - a for a, b in ((old_delay, new_delay), (old_constraint, new_constraint))
                   if a is not None and b is not None]
        change = max(changes, key=abs) if changes else 0.0
        size = max(abs(change), abs(entry) if entry is not None else 0.0)
        rows.append({"key": key, "size": size, "change": change, "entry": entry, "delay": (old_delay, new_delay),
                     "constraint": (old_constraint, new_constraint)})
    if not rows:
        raise ViewError(f"{eco_path}: no timing arc in common with {released_path}")
    out.append(f"  timing arcs     {len(rows)} in both, {len(only_released)} only released, {len(only_eco)} only ECO")
    for key in only_released:
        out.append(f"    only released: {key[0]} from {key[1]} {key[2]}")
    for key in only_eco:
        out.append(f"    only ECO: {key[0]} from {key[1]} {key[2]}")

    # Arcs by size of change
    bins = [0, 0, 0, 0]
    for row in rows:
        bins[sum(row["size"] > limit for limit in CHANGE_BINS)] += 1
    out.append(f"  arcs changed    {bins[0]} by at most {CHANGE_BINS[0]} ps, {bins[1]} up to {CHANGE_BINS[1]} ps, "
               f"{bins[2]} up to {CHANGE_BINS[2]} ps, {bins[3]} more; {sum(r['entry'] is None for r in rows)} "
               "with new table axes")

    # Largest change of a worst value by port group and kind of arc
    groups = {}
    for row in rows:
        slot = groups.setdefault(port_group(row["key"][0]), {})
        kind = row["key"][2]
        if kind not in slot or abs(row["change"]) > abs(slot[kind]["change"]):
            slot[kind] = row
    out.append("  largest change of a worst value by port group and kind of arc (ps)")
    for group in sorted(groups):
        items = [f"{kind} {signed(row['change'])} ({row['key'][0]})" for kind, row in sorted(groups[group].items())]
        out.append(f"    {group:8s} " + ", ".join(items))

    # Largest changes, worst values in ps
    rows.sort(key=lambda row: (-row["size"], row["key"]))
    out.append("  largest changes (ps; worst delay is the largest, or the smallest for early arcs and the")
    out.append("  early clock tree; worst constraint the largest; entry is the largest change of one table entry)")
    out.append(f"    {'pin':14s} {'from':5s} {'kind':20s} {'worst delay':>17s} {'worst constraint':>17s} "
               f"{'change':>7s} {'entry':>7s}")
    for row in rows[:LISTED_ARCS]:
        key = row["key"]
        delay = "{:.2f} > {:.2f}".format(*row["delay"]) if row["delay"][0] is not None else "-"
        constraint = "{:.2f} > {:.2f}".format(*row["constraint"]) if row["constraint"][0] is not None else "-"
        entry = signed(row["entry"]) if row["entry"] is not None else "axes"
        out.append(f"    {key[0]:14s} {key[1]:5s} {key[2]:20s} {delay:>17s} {constraint:>17s} "
                   f"{signed(row['change']):>7s} {entry:>7s}")
    out.append("")
    return rows[0]


def port_group(pin):
    name = pin.split("[", 1)[0]
    for prefix in ("tx_", "obs_", "coef_", "apb_", "scan_"):
        if name.startswith(prefix):
            return prefix.rstrip("_")
    return name


# Files compared by content

def checksum(path):
    if not os.path.isfile(path):
        raise ViewError(f"{path}: missing")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def compare_files(pairs, out):
    out.append("Files by checksum (sha256, first 12 digits)")
    for label, released_path, eco_path in pairs:
        progress(f"checksum {label}")
        old, new = checksum(released_path), checksum(eco_path)
        verdict = "identical" if old == new else "changed"
        out.append(f"  {label:24s} {old} {new}  {verdict}")
    out.append("")


def bank_records(path):
    """Checksums of the bank's views that a views stamp recorded."""
    records = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]) and "/cal_bank/" in words[1]:
            records[words[1]] = words[0]
    if not records:
        raise ViewError(f"{path}: no checksum of the bank's views")
    return records


def compare_bank(released_stamp, eco_stamp, out):
    released = bank_records(released_stamp)
    eco = bank_records(eco_stamp)
    out.append("Bank views read by both view sets (checksums in their stamps)")
    for name in sorted(set(released) | set(eco)):
        if name not in released or name not in eco:
            verdict = "read by one set only"
        else:
            verdict = "identical" if released[name] == eco[name] else "changed"
        out.append(f"  {name:40s} {verdict}")
    out.append("")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--released", required=True, help="released top's build folder")
    parser.add_argument("--eco", required=True, help="ECO top's build folder")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    released_views = os.path.join(args.released, "views")
    eco_views = os.path.join(args.eco, "views")
    out = [f"View comparison: ECO top {args.eco} against released top {args.released}", ""]
    try:
        progress("LEF")
        compare_lef(os.path.join(released_views, "imd3cal.lef"), os.path.join(eco_views, "imd3cal.lef"), out)
        largest = {}
        for corner in CORNERS:
            progress(f"Liberty {corner}")
            largest[corner] = compare_liberty(corner, os.path.join(released_views, f"imd3cal_{corner}.lib"),
                                              os.path.join(eco_views, f"imd3cal_{corner}.lib"), out)
        pairs = [(name, os.path.join(args.released, name), os.path.join(args.eco, name))
                 for name in ("final.gds", "final.def", "final.v", "final.spef")]
        view_files = [f"imd3cal_{corner}.spef" for corner in CORNERS] + ["imd3cal_func.sdc", "imd3cal_shift.sdc"]
        pairs += [(f"views/{name}", os.path.join(released_views, name), os.path.join(eco_views, name))
                  for name in view_files]
        compare_files(pairs, out)
        compare_bank(os.path.join(args.released, "views.sum"), os.path.join(eco_views, "views.sum"), out)
    except ViewError as error:
        print(f"compare_views: FAIL {error}", file=sys.stderr)
        return 1

    out.append("Largest arc change per corner")
    for corner in CORNERS:
        row = largest[corner]
        entry = f", largest entry {signed(row['entry'])} ps" if row["entry"] is not None else ""
        out.append(f"  {corner}  {row['key'][0]} from {row['key'][1]} {row['key'][2]}: worst value "
                   f"{signed(row['change'])} ps{entry}")
    with open(args.report, "w", encoding="utf-8") as handle:
        handle.write("\n".join(out) + "\n")
    print("\n".join(out))
    progress(f"report in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
