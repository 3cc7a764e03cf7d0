#!/usr/bin/env python3
"""Floorplan and scan check of a placed level."""

import argparse
import os
import re
import sys

# Floorplan targets of the specification
UTILIZATION = 62.0
UTILIZATION_TOLERANCE = 4.0
PIN_CHANNEL_UM = 7.0
SLICE_CHANNEL_MAX_UM = 12.0
CHAIN_MAX = 300
TOP_LAYER = {"opstage_slice": "M6", "opstage": "M7"}
MIDDLE_TOLERANCE = 0.1

PIN_SIDES = {
    "opstage_slice": [
        ("west", ["op_*", "sc_*", "q_*"]),
        ("east", ["el_*", "acc_*"]),
        ("north", ["clk", "rst_n", "scan_*", "bist_*"]),
    ],
    "opstage": [
        ("west", ["op_in_*", "acc_out_*", "clk"]),
        ("east", ["el_out_*", "acc_in_*"]),
        ("north", ["rst_n", "reg_*", "scan_*"]),
    ],
}

MIDDLE_PINS = {
    "opstage_slice": ["op_valid", "op_hold_a", "op_hold_b", "q_valid", "q_hold",
                      "el_valid", "el_hold", "acc_valid", "acc_hold"],
    "opstage": ["op_in_valid", "op_in_ready", "acc_out_valid", "acc_out_ready",
                "el_out_valid", "el_out_ready", "acc_in_valid", "acc_in_ready", "clk"],
}

# Macro orientation by its pin edge: the SRAMs have every pin on their west edge in R0
PINS_EAST = "FN"
PINS_WEST = "N"

BUFFER_MASTERS = re.compile(r"^(BUF|INV|HB|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class Check:
    def __init__(self, level, pending):
        self.level = level
        self.pending = pending
        self.listed = set()
        self.failures = 0
        self.passes = 0

    def result(self, ok, name, detail):
        key = f"check_layout/{self.level}/{name.replace(' ', '_')}"
        listed = key in self.pending
        if listed:
            self.listed.add(key)
        word = "pass" if ok else ("FAIL (pending)" if listed else "FAIL")
        print(f"check_layout: {word} {name}: {detail}", flush=True)
        if ok and listed:
            print(f"check_layout: FAIL {key} is pending but passes: remove the row", flush=True)
            self.failures += 1
        elif ok or listed:
            self.passes += 1
        else:
            self.failures += 1

    def stale(self):
        """Rows of this level that name no check."""
        prefix = f"check_layout/{self.level}/"
        for key in sorted(self.pending):
            if key.startswith(prefix) and key not in self.listed:
                print(f"check_layout: FAIL pending row {key} names no check", flush=True)
                self.failures += 1


def read_pending(path):
    keys = set()
    if path and os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    return keys


def glob_match(name, pattern):
    regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
    return re.match(regex, name) is not None


def unescape(name):
    return name.replace("\\", "")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#") or "=" not in line:
                continue
            key, value = line.split("=", 1)
            settings[key.strip()] = os.path.expandvars(value.strip())
    return settings


def read_lefs(paths):
    """Size and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def read_def(path):
    """Die, components, pins, nets, blockages and routed layers of a DEF."""
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "wire_layers": set()}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+(\.\d+)?$", word)]
                    design["die"] = numbers[:4]
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                    section = words[0]
                    entry = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            entry.extend(words)
            if entry[-1] != ";":
                continue
            add_entry(design, section, entry)
            entry = []
    return design


def add_entry(design, section, words):
    if section == "COMPONENTS" and words[0] == "-":
        name, master = unescape(words[1]), words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]), float(words[index + 3]), words[index + 5])
        design["components"][name] = {"master": master, "place": place}
    elif section == "PINS" and words[0] == "-":
        pin = {"name": unescape(words[1]), "layers": set(), "place": None, "use": "SIGNAL", "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["place"] = (float(words[index + 2]), float(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"][pin["name"]] = pin
    elif section == "NETS" and words[0] == "-":
        net = unescape(words[1])
        members = []
        index = 2
        while index < len(words) and words[index] == "(":
            members.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        design["nets"][net] = members
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                design["wire_layers"].add(words[position + 1])
    elif section == "BLOCKAGES" and "PLACEMENT" in words:
        numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
        design["blockages"].append(numbers[:4])


def outline(component, masters, dbu):
    """Box of a placed component in um."""
    width, height = masters[component["master"]]["size"]
    x, y, orient = component["place"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def check_utilization(check, design, masters, dbu, die):
    core = (die[2] - die[0]) * (die[3] - die[1]) / (dbu * dbu)
    used = 0.0
    for component in design["components"].values():
        if component["place"] is None or component["master"] not in masters:
            continue
        width, height = masters[component["master"]]["size"]
        used += width * height
    percent = 100.0 * used / core
    ok = abs(percent - UTILIZATION) <= UTILIZATION_TOLERANCE
    check.result(ok, "utilization", f"{percent:.1f}% of the core, target {UTILIZATION:.0f}% +-{UTILIZATION_TOLERANCE:.0f}")


def check_floorplan_setting(check, floorplan_script):
    with open(floorplan_script) as handle:
        found = re.search(r"set utilization\s+([0-9.]+)", handle.read())
    value = float(found.group(1)) * 100 if found else None
    ok = value is not None and abs(value - UTILIZATION) < 0.05
    check.result(ok, "utilization setting", f"{floorplan_script} sizes the slice for {value}%")


def check_macros(check, design, masters, dbu, die, settings):
    level = design["name"]
    macros = {name: component for name, component in design["components"].items()
              if component["master"].startswith("fakeram7_") or component["master"] == "opstage_slice"}
    boxes = {name: outline(component, masters, dbu) for name, component in macros.items()}
    die_box = tuple(value / dbu for value in die)

    # Inside the die, no overlap
    for name, box in boxes.items():
        inside = box[0] >= die_box[0] - 1e-6 and box[1] >= die_box[1] - 1e-6 and \
            box[2] <= die_box[2] + 1e-6 and box[3] <= die_box[3] + 1e-6
        if not inside:
            check.result(False, "macro inside die", f"{name} at {box}")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    check.result(not overlaps, "macro overlaps", f"{len(overlaps)} overlapping pairs {overlaps[:3]}")

    # No cell on a macro or in a placement blockage
    keepouts = list(boxes.values()) + [tuple(value / dbu for value in box) for box in design["blockages"]]
    intruders = []
    for name, component in design["components"].items():
        if name in macros or component["place"] is None or component["master"] not in masters:
            continue
        box = outline(component, masters, dbu)
        if any(overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    check.result(not intruders, "macro keep-outs", f"{len(intruders)} cells inside macros or blockages {intruders[:3]}")

    if level == "opstage_slice":
        expected = {}
        for key, orient in (("A_BANK_PATTERN", PINS_EAST), ("B_BANK_PATTERN", PINS_WEST),
                            ("SCALE_BANK_PATTERN", PINS_WEST), ("BUFFER_PATTERN", PINS_EAST)):
            pattern = settings.get(key)
            if pattern is None:
                check.result(False, "macro orientation", f"setting {key} missing")
                continue
            for name in macros:
                if re.search(pattern, name):
                    expected[name] = orient
        missing = sorted(set(macros) - set(expected))
        wrong = sorted(name for name, orient in expected.items() if macros[name]["place"][2] != orient)
        check.result(not missing and not wrong and len(macros) == 12, "macro orientation",
                     f"{len(macros)} macros, {len(wrong)} turned wrong {wrong[:3]}, {len(missing)} unmatched {missing[:3]}")

        # Keep a logic channel in front of every pin edge
        narrow = []
        for name, box in boxes.items():
            facing_east = macros[name]["place"][2] == PINS_EAST
            gap = (die_box[2] - box[2]) if facing_east else (box[0] - die_box[0])
            for other, other_box in boxes.items():
                if other == name or min(box[3], other_box[3]) - max(box[1], other_box[1]) <= 1e-6:
                    continue
                if facing_east and other_box[0] >= box[2] - 1e-6:
                    gap = min(gap, other_box[0] - box[2])
                if not facing_east and other_box[2] <= box[0] + 1e-6:
                    gap = min(gap, box[0] - other_box[2])
            if gap < PIN_CHANNEL_UM - 1e-6:
                narrow.append(f"{name} {gap:.2f} um")
        check.result(not narrow, "pin channels", f"{len(narrow)} macro pin edges with less than {PIN_CHANNEL_UM} um {narrow[:3]}")
    else:
        wrong = sorted(name for name, component in macros.items()
                       if component["master"] == "opstage_slice" and component["place"][2] != "N")
        slices = sorted((box for name, box in boxes.items() if macros[name]["master"] == "opstage_slice"),
                        key=lambda box: -box[1])
        check.result(len(slices) == 8 and not wrong, "slice orientation", f"{len(slices)} slices, {len(wrong)} not R0 {wrong[:3]}")
        channels = [upper_box[1] - lower_box[3] for upper_box, lower_box in zip(slices, slices[1:])]
        wide = [round(width, 2) for width in channels if width > SLICE_CHANNEL_MAX_UM + 1e-6 or width < 0]
        check.result(not wide, "slice channels", f"channels {[round(width, 2) for width in channels]} um, at most {SLICE_CHANNEL_MAX_UM}")


def edge_of(pin, die_box):
    x, y = pin["place"]
    distances = {"west": x - die_box[0], "east": die_box[2] - x, "south": y - die_box[1], "north": die_box[3] - y}
    return min(distances, key=distances.get)


def check_pins(check, design, dbu, die):
    level = design["name"]
    die_box = tuple(value / dbu for value in die)
    misplaced = []
    unsorted = []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        pin["um"] = (pin["place"][0] / dbu, pin["place"][1] / dbu)
        base = name.split("[")[0]
        side = next((side for side, patterns in PIN_SIDES[level]
                     if any(glob_match(base, pattern) for pattern in patterns)), None)
        if side is None:
            unsorted.append(name)
            continue
        actual = edge_of({"place": pin["um"]}, die_box)
        if actual != side:
            misplaced.append(f"{name} on {actual}, not {side}")
    check.result(not misplaced and not unsorted, "pin sides",
                 f"{len(misplaced)} misplaced {misplaced[:3]}, {len(unsorted)} without a side {unsorted[:3]}")

    far = []
    for name in MIDDLE_PINS[level]:
        pin = design["pins"].get(name)
        if pin is None or "um" not in pin:
            far.append(f"{name} missing")
            continue
        middle = (die_box[1] + die_box[3]) / 2
        if abs(pin["um"][1] - middle) > MIDDLE_TOLERANCE * (die_box[3] - die_box[1]):
            far.append(f"{name} at y {pin['um'][1]:.1f}")
    check.result(not far, "handshake pins at edge middle", f"{len(far)} away from the middle {far[:3]}")


def check_layers(check, design, settings):
    level = design["name"]
    target = TOP_LAYER[level]
    setting = settings.get("TOP_LAYER")
    check.result(setting == target, "routing layer setting", f"TOP_LAYER {setting}, target M1-{target}")
    limit = int(target[1:])
    high = set()
    for pin in design["pins"].values():
        if pin["use"] not in ("POWER", "GROUND"):
            high |= {layer for layer in pin["layers"] if layer.startswith("M") and int(layer[1:]) > limit}
    high |= {layer for layer in design["wire_layers"] if re.match(r"^M\d+$", layer) and int(layer[1:]) > limit}
    check.result(not high, "signal layers", f"signal pins and wires above {target}: {sorted(high)}")


def check_chains(check, design, masters, settings):
    level = design["name"]
    components = design["components"]
    setting = int(settings.get("SCAN_MAX_LENGTH", "0"))
    check.result(0 < setting <= CHAIN_MAX, "chain length setting", f"SCAN_MAX_LENGTH {setting}, at most {CHAIN_MAX}")

    # Index each pin's net and each net's driver
    net_of = {}
    driver = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver[net] = ("PIN", pin)
                continue
            master = components.get(inst, {}).get("master")
            if master in masters and masters[master]["pins"].get(pin) == "OUTPUT":
                driver[net] = (inst, pin)

    # Walk each scan input back through buffers to a flop or a port
    def source(inst, pin):
        for _ in range(64):
            net = net_of.get((inst, pin))
            if net is None or net not in driver:
                return None
            inst, pin = driver[net]
            if inst == "PIN":
                return ("PIN", pin)
            master = components[inst]["master"]
            if SCAN_FLOP.match(master):
                return (inst, pin)
            if not BUFFER_MASTERS.match(master):
                return None
            pin = "A"
        return None

    flops = [name for name, component in components.items() if SCAN_FLOP.match(component["master"])]
    plain = [name for name, component in components.items()
             if re.match(r"^(DFF|DHL|DLL)", component["master"])]
    check.result(not plain, "every flop a scan flop", f"{len(flops)} scan flops, {len(plain)} plain {plain[:3]}")

    following = {}
    heads = []
    broken = []
    for flop in flops:
        previous = source(flop, "SI")
        if previous is None:
            broken.append(flop)
        elif previous[0] == "PIN":
            heads.append(flop)
        else:
            following.setdefault(previous[0], []).append(flop)
    lengths = []
    forks = [name for name, nexts in following.items() if len(nexts) > 1]
    seen = set()
    for head in heads:
        length = 0
        flop = head
        while flop is not None and flop not in seen:
            seen.add(flop)
            length += 1
            nexts = following.get(flop, [])
            flop = nexts[0] if nexts else None
        lengths.append(length)
    unchained = len(flops) - len(seen)
    longest = max(lengths) if lengths else 0
    ok = bool(flops) and not broken and not forks and unchained == 0 and longest <= min(setting, CHAIN_MAX)
    check.result(ok, "scan chains",
                 f"{len(lengths)} chains, longest {longest} flops (at most {CHAIN_MAX}), "
                 f"{unchained} flops off a chain, {len(broken)} scan inputs without a source {broken[:3]}, {len(forks)} forks")
    chains = int(settings.get("SCAN_CHAINS", "0"))
    check.result(0 < len(lengths) <= chains, "chain count", f"{len(lengths)} chains on {chains} scan ports")

    if level == "opstage":
        # Slice chains pass straight through: after the top's own chains, slice s has a block of ports
        slice_chains = sum(1 for pin in masters.get("opstage_slice", {}).get("pins", {}) if pin.startswith("scan_in["))
        wrong = []
        slices = sorted((name for name, component in components.items() if component["master"] == "opstage_slice"),
                        key=lambda name: int(re.search(r"\d+", name).group()))
        for index, name in enumerate(slices):
            for chain in range(slice_chains):
                port = f"scan_in[{chains + slice_chains * index + chain}]"
                found = source_pin(net_of, driver, components, name, f"scan_in[{chain}]")
                if found != port:
                    wrong.append(f"{name}/scan_in[{chain}] from {found}, not {port}")
        check.result(len(slices) == 8 and slice_chains > 0 and not wrong, "slice chain ports",
                     f"{slice_chains} chains a slice after the top's {chains}, {len(wrong)} slice scan inputs not fed by their port {wrong[:3]}")


def source_pin(net_of, driver, components, inst, pin):
    for _ in range(64):
        net = net_of.get((inst, pin))
        if net is None or net not in driver:
            return None
        inst, pin = driver[net]
        if inst == "PIN":
            return pin
        if not BUFFER_MASTERS.match(components[inst]["master"]):
            return None
        pin = "A"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of one level")
    parser.add_argument("--settings", required=True, help="the flow's settings of that level, KEY=VALUE a line")
    parser.add_argument("--floorplan", default="flow/floorplan.tcl", help="floorplan script that sizes the slice")
    parser.add_argument("--pending", default="", help="pending list whose check_layout rows excuse a miss")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = [settings.get("TECH_LEF", "")] + settings.get("CELL_LEFS", "").split() + settings.get("BLOCK_LEFS", "").split()
    lefs = [path for path in lefs if path]
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or not lefs:
        print(f"check_layout: FAIL LEF files missing: {missing or 'none named'}")
        return 1

    if not os.path.exists(args.def_file):
        print(f"check_layout: FAIL no placed design at {args.def_file}")
        return 1
    print(f"check_layout: reading {args.def_file}", flush=True)
    masters = read_lefs(lefs)
    design = read_def(args.def_file)
    level = design.get("name")
    if level not in TOP_LAYER:
        print(f"check_layout: FAIL unknown design {level}")
        return 1
    check = Check(level, read_pending(args.pending))
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    check.result(not unknown, "masters", f"{len(unknown)} masters without a LEF {unknown[:3]}")
    dbu = design["dbu"]
    die = design["die"]

    if level == "opstage_slice":
        check_floorplan_setting(check, args.floorplan)
        check_utilization(check, design, masters, dbu, die)
    check_macros(check, design, masters, dbu, die, settings)
    check_pins(check, design, dbu, die)
    check_layers(check, design, settings)
    check_chains(check, design, masters, settings)
    check.stale()

    print(f"check_layout: {level}: {check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
