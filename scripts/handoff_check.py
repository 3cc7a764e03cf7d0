#!/usr/bin/env python3
"""Checks of the hand-off folders."""

import argparse
import hashlib
import os
import re
import sys


def say(text):
    print(text, flush=True)


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Copies and the slice views
def run_copies(args):
    failures = 0
    pairs = []
    with open(args.sources) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise CheckError(f"{args.sources} line {number} not understood: {line.strip()}")
            pairs.append(fields)
    if not pairs:
        raise CheckError(f"{args.sources} lists no files")

    # Read the checksums that the top's stages recorded for their inputs
    recorded = {}
    for stamp in args.stamps:
        with open(stamp) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2:
                    recorded.setdefault(fields[1], set()).add((fields[0], stamp))

    folder = os.path.dirname(args.sources)
    for target, source in pairs:
        path = os.path.join(folder, target)
        if not os.path.isfile(path) or not os.path.isfile(source):
            say(f"copies: FAIL {target}: {'copy' if not os.path.isfile(path) else 'source ' + source} missing")
            failures += 1
            continue
        digest = sha256(path)
        if digest != sha256(source):
            say(f"copies: FAIL {target} differs from {source}")
            failures += 1
            continue
        say(f"copies: {target} equals {source} ({digest[:12]})")
        if source in recorded:
            stamps = sorted(stamp for _, stamp in recorded[source])
            wrong = sorted(stamp for value, stamp in recorded[source] if value != digest)
            if wrong:
                say(f"copies: FAIL {target} is not the file that {', '.join(wrong)} recorded")
                failures += 1
            else:
                say(f"copies: {target} is the file that {', '.join(stamps)} recorded")

    # Every view the top was built with must be in the hand-off
    sources = {source for _, source in pairs}
    for view in args.views:
        if view not in sources:
            say(f"copies: FAIL {view} is not in {args.sources}")
            failures += 1
        elif view not in recorded:
            say(f"copies: FAIL no stamp of {' '.join(args.stamps)} records {view}")
            failures += 1
    return failures


# LEF and DEF
def read_lef_pins(path):
    pins = {}
    size = None
    macro = None
    pin = None
    use = None
    layer = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, use, layer, in_port = words[1], "SIGNAL", None, False
                pins[pin] = {"use": use, "shapes": []}
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin and words[0] == "PORT":
                in_port = True
            elif pin and in_port and words[0] == "LAYER":
                layer = words[1]
            elif pin and in_port and words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                pins[pin]["shapes"].append((layer, box))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1:
                in_port = False
    if macro is None or size is None:
        raise CheckError(f"{path}: no macro with a size")
    return macro, size, pins


def read_def_pins(path):
    units = None
    die = None
    pins = {}
    with open(path) as handle:
        text = None
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("PINS"):
                text = []
            elif text is not None:
                if line.startswith("END PINS"):
                    break
                text.append(line)
    if units is None or die is None or text is None:
        raise CheckError(f"{path}: no units, die area or pins")

    # Each pin: name, use, ports of layer shapes and placement
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes = []
        layer_boxes = []
        for match in re.finditer(r"\+ (?:PORT|LAYER (\S+)(?: \+ \S+ \S+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                                 r"|(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+))", entry):
            if match.group(1):
                layer_boxes.append((match.group(1), [float(match.group(index)) for index in range(2, 6)]))
            elif match.group(6):
                x, y, orient = float(match.group(6)), float(match.group(7)), match.group(8)
                for layer, (x0, y0, x1, y1) in layer_boxes:
                    corners = [place(px, py, orient) for px, py in ((x0, y0), (x1, y1))]
                    xs = [x + cx for cx, _ in corners]
                    ys = [y + cy for _, cy in corners]
                    box = (min(xs) - die[0], min(ys) - die[1], max(xs) - die[0], max(ys) - die[1])
                    shapes.append((layer, tuple(value / units for value in box)))
                layer_boxes = []
        pins[name] = {"use": use, "shapes": shapes}
    size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    return size, pins


def place(x, y, orient):
    turns = {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
             "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}
    if orient not in turns:
        raise CheckError(f"pin orientation {orient} not understood")
    return turns[orient]


def inside(inner, outer, slack=5e-4):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def same_track(a, b, slack=5e-4):
    return (abs(a[0] - b[0]) < slack and abs(a[2] - b[2]) < slack) or \
           (abs(a[1] - b[1]) < slack and abs(a[3] - b[3]) < slack)


def run_pins(args):
    macro, lef_size, lef_pins = read_lef_pins(args.lef)
    def_size, def_pins = read_def_pins(args.def_file)
    failures = 0
    say(f"pins: {args.lef} (macro {macro}) against {args.def_file}")
    if any(abs(a - b) > 5e-4 for a, b in zip(lef_size, def_size)):
        say(f"pins: FAIL size {lef_size[0]:g} x {lef_size[1]:g} um, the die is {def_size[0]:g} x {def_size[1]:g} um")
        failures += 1
    else:
        say(f"pins: size {lef_size[0]:g} x {lef_size[1]:g} um, as the die")

    signals = {name: pin for name, pin in def_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_signals = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    problems = []
    for name, pin in sorted(signals.items()):
        if name not in lef_pins:
            problems.append(f"{name} missing from the LEF")
            continue
        shapes = lef_pins[name]["shapes"]
        if not pin["shapes"]:
            problems.append(f"{name} has no placed shape in the DEF")
            continue
        layers = {layer for layer, _ in pin["shapes"]}
        stray = sorted({layer for layer, _ in shapes} - layers)
        if stray:
            problems.append(f"{name} on {', '.join(stray)} in the LEF, on {', '.join(sorted(layers))} in the DEF")
            continue
        for layer, box in pin["shapes"]:
            covering = [lef_box for lef_layer, lef_box in shapes if lef_layer == layer and inside(box, lef_box)]
            if not any(same_track(box, lef_box) for lef_box in covering):
                found = [f"{lef_layer} {' '.join(f'{value:g}' for value in lef_box)}" for lef_layer, lef_box in shapes]
                problems.append(f"{name} DEF shape {layer} {' '.join(f'{value:g}' for value in box)} "
                                f"not inside a LEF shape on its track ({'; '.join(found) or 'no shape'})")
                break
    extra = sorted(lef_signals - set(signals))
    for name in extra:
        problems.append(f"{name} in the LEF but not a pin of the DEF")
    for problem in problems[:args.show]:
        say(f"pins: FAIL {problem}")
    if len(problems) > args.show:
        say(f"pins: ... {len(problems) - args.show} more")
    failures += len(problems)
    say(f"pins: {len(signals)} signal pins in the DEF, {len(lef_signals)} in the LEF, {len(problems)} wrong")
    return failures


# Liberty
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            stack.pop()
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            end = index + 2
            while end < count and tokens[end] != ";" and tokens[end] != "}":
                end += 1
            stack[-1].attributes[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
        elif following == "(":
            end = index + 2
            values = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    values.append(tokens[end].strip('"'))
                end += 1
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(name, values)
                stack[-1].children.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attributes.setdefault(name, values)
                index = end
        else:
            raise CheckError(f"{path}: unexpected '{name}' near token {index}")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} libraries")
    return libraries[0]


def numbers(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0], {}) if group.args else {}
        self.variables = [template.get("variable_1"), template.get("variable_2")]
        self.indices = []
        for axis in ("index_1", "index_2"):
            values = group.attributes.get(axis) or template.get(axis)
            if values is not None:
                self.indices.append(numbers(values))
        rows = group.attributes.get("values", [])
        self.values = [numbers([row]) for row in rows]
        if len(self.indices) == 1 and len(self.values) == 1:
            self.values = [[value] for value in self.values[0]]
        if len(self.indices) == 0 and len(self.values) == 1 and len(self.values[0]) == 1:
            self.variables = []

    def lookup(self, point):
        """Linear interpolation at {variable: value}; outside the table is an error."""
        if not self.variables:
            return self.values[0][0]
        position = []
        for axis, variable in enumerate(self.variables[:len(self.indices)]):
            if variable not in point:
                raise CheckError(f"no value given for {variable}")
            index = self.indices[axis]
            value = point[variable]
            if value < index[0] - 1e-9 or value > index[-1] + 1e-9:
                raise CheckError(f"{variable} {value:g} outside {index[0]:g} to {index[-1]:g}")
            low = max(i for i in range(len(index)) if index[i] <= value + 1e-9)
            high = min(low + 1, len(index) - 1)
            weight = 0.0 if high == low else (value - index[low]) / (index[high] - index[low])
            position.append((low, high, weight))
        if len(position) == 1:
            low, high, weight = position[0]
            return self.values[low][0] * (1 - weight) + self.values[high][0] * weight
        (r0, r1, rw), (c0, c1, cw) = position
        top = self.values[r0][c0] * (1 - cw) + self.values[r0][c1] * cw
        bottom = self.values[r1][c0] * (1 - cw) + self.values[r1][c1] * cw
        return top * (1 - rw) + bottom * rw


def liberty_arcs(path):
    """{(pin, clock): {"kind": input|output, "rise": Table, "fall": Table}} of the cell's setup and late output arcs."""
    library = parse_liberty(path)
    templates = {}
    for template in library.find("lu_table_template"):
        templates[template.args[0]] = template.attributes
    cells = library.find("cell")
    if len(cells) != 1:
        raise CheckError(f"{path}: {len(cells)} cells")
    pins = list(cells[0].find("pin"))
    for bus in cells[0].find("bus"):
        pins.extend(bus.find("pin"))
    arcs = {}
    for pin in pins:
        name = pin.args[0]
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            clock = timing.attributes.get("related_pin")
            # The early delays stand in the groups with an sdf_cond, the late ones in those without
            if kind == "setup_rising":
                tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
                direction = "input"
            elif kind == "rising_edge" and "sdf_cond" not in timing.attributes:
                tables = {"rise": "cell_rise", "fall": "cell_fall"}
                direction = "output"
            else:
                continue
            entry = {"kind": direction}
            for edge, table in tables.items():
                found = timing.find(table)
                if found:
                    entry[edge] = Table(found[0], templates)
            arcs[(name, clock)] = entry
    return arcs


def bus_stem(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def output_load(arc, wanted):
    """A load on the grid of the rise table, and of the fall table where they share one."""
    grids = [set(arc[edge].indices[1]) for edge in ("rise", "fall")
             if edge in arc and arc[edge].variables[1:2] == ["total_output_net_capacitance"]]
    if not grids:
        return None
    shared = set.intersection(*grids) or grids[0]
    return min(shared, key=lambda load: abs(load - wanted))


def run_sample(args):
    arcs = liberty_arcs(args.lib)
    groups = {}
    for (pin, clock), arc in arcs.items():
        groups.setdefault((bus_stem(pin), clock, arc["kind"]), []).append(pin)
    lines = []
    for (stem, clock, kind), pins in sorted(groups.items()):
        pins.sort(key=bit)
        chosen = sorted({pins[0], pins[len(pins) // 2], pins[-1]}, key=bit)
        for pin in chosen:
            if kind == "input":
                lines.extend(f"input {pin} {clock} {edge}" for edge in ("rise", "fall"))
            else:
                load = output_load(arcs[(pin, clock)], args.load)
                if load is None:
                    raise CheckError(f"{args.lib}: {pin} has no load axis")
                lines.extend(f"output {pin} {clock} {edge} {load:g}" for edge in ("rise", "fall"))
    with open(args.requests, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    say(f"sample: {len(lines)} arcs of {len(groups)} port groups from {args.lib}")
    return 0


def run_liberty(args):
    arcs = liberty_arcs(args.lib)
    failures = 0
    compared = 0
    skipped = []
    worst = 0.0
    with open(args.results) as handle:
        results = [line.split() for line in handle if line.strip()]
    if not results or results[-1] != ["complete"]:
        raise CheckError(f"{args.results} is not complete")
    for fields in results[:-1]:
        if len(fields) < 5:
            raise CheckError(f"{args.results}: line not understood: {' '.join(fields)}")
        kind, pin, clock, edge = fields[:4]
        label = f"{kind} {pin} {edge} on {clock}"
        if fields[4] == "exception":
            skipped.append(f"{pin} {edge} on {clock}")
            continue
        if fields[4] == "none":
            say(f"liberty: FAIL {label}: the level's timing found no path")
            failures += 1
            continue
        arc = arcs.get((pin, clock))
        if arc is None or arc["kind"] != kind or edge not in arc:
            say(f"liberty: FAIL {label}: no such arc in {args.lib}")
            failures += 1
            continue
        table = arc[edge]
        if kind == "input":
            measured = float(fields[4])
            view = table.lookup({"related_pin_transition": 0.0, "constrained_pin_transition": 0.0})
        else:
            load, measured = float(fields[4]), float(fields[5])
            view = table.lookup({"input_net_transition": 0.0, "total_output_net_capacitance": load})
        difference = view - measured
        allowed = max(args.tolerance_ps, args.tolerance_pct / 100.0 * abs(measured))
        passed = abs(difference) <= allowed
        worst = max(worst, abs(difference))
        compared += 1
        text = f"{label}: view {view:.2f} ps, level {measured:.2f} ps, difference {difference:+.2f} ps"
        if not passed:
            failures += 1
            say(f"liberty: FAIL {text} (allowed {allowed:.2f} ps)")
        elif args.verbose:
            say(f"liberty: {text}")
    if skipped:
        say(f"liberty: not compared, since set_max_delay bounds their worst paths: {', '.join(skipped)}")
    if compared == 0:
        say("liberty: FAIL no arc compared")
        failures += 1
    say(f"liberty: {compared} arcs compared, {len(skipped)} not compared, {failures} outside "
        f"{args.tolerance_ps:g} ps or {args.tolerance_pct:g}%, largest difference {worst:.2f} ps")
    return failures


# SDC reading
def run_sdc(args):
    failures = 0
    with open(args.log) as handle:
        lines = [line.rstrip("\n") for line in handle]
    try:
        start = lines.index(f"sdc: reading {args.sdc}")
    except ValueError:
        raise CheckError(f"{args.log}: the session did not reach the constraints")
    if f"sdc: read {args.sdc}" not in lines[start:]:
        say(f"sdc: FAIL {args.sdc} was not read to its end")
        failures += 1
    complaints = [line for line in lines[start:] if re.search(r"warning|error", line, re.I)]
    for line in complaints[:10]:
        say(f"sdc: FAIL {line}")
    failures += len(complaints)

    # The file must hold the mode: scan_en and scan_mode high in shift, low otherwise
    with open(args.sdc) as handle:
        text = handle.read()
    level = "1" if args.mode == "shift" else "0"
    for port in ("scan_en", "scan_mode"):
        if not re.search(rf"^set_case_analysis {level} \[get_ports {{{port}}}\]", text, re.M):
            say(f"sdc: FAIL {args.sdc} does not hold {port} at {level}, as {args.mode} mode does")
            failures += 1
    say(f"sdc: {args.sdc} ({args.mode}) read with {len(complaints)} warnings or errors")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    copies = commands.add_parser("copies", help="each copy against its build file, and against the checksums that stage stamps recorded")
    copies.add_argument("--sources", required=True, help="file of 'copy source' lines, in the hand-off folder")
    copies.add_argument("--stamps", nargs="*", default=[], help="stage stamps whose recorded inputs the copies must equal")
    copies.add_argument("--views", nargs="*", default=[], help="build files that the stamps must record and the copies hold")

    pins = commands.add_parser("pins", help="the LEF abstract's signal pins against the routed DEF")
    pins.add_argument("--lef", required=True)
    pins.add_argument("--def", dest="def_file", required=True)
    pins.add_argument("--show", type=int, default=20)

    sample = commands.add_parser("sample", help="the ports of a Liberty view to time, a few of each port group")
    sample.add_argument("--lib", required=True)
    sample.add_argument("--requests", required=True)
    sample.add_argument("--load", type=float, default=5.0, help="output load to aim at, fF")

    liberty = commands.add_parser("liberty", help="a Liberty view's setup and clock-to-output arcs against the level's own timing")
    liberty.add_argument("--lib", required=True)
    liberty.add_argument("--results", required=True)
    liberty.add_argument("--tolerance-ps", type=float, required=True)
    liberty.add_argument("--tolerance-pct", type=float, required=True)
    liberty.add_argument("--verbose", action="store_true")

    sdc = commands.add_parser("sdc", help="the log of a session that read a hand-off SDC against the final netlist")
    sdc.add_argument("--log", required=True)
    sdc.add_argument("--sdc", required=True)
    sdc.add_argument("--mode", required=True)

    args = parser.parse_args()
    run = {"copies": run_copies, "pins": run_pins, "sample": run_sample,
           "liberty": run_liberty, "sdc": run_sdc}[args.command]
    try:
        failures = run(args)
    except (CheckError, OSError, ValueError) as error:
        say(f"{args.command}: FAIL {error}")
        return 1
    say(f"{'FAIL' if failures else 'PASS'}: handoff {args.command}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
