#!/usr/bin/env python3
"""Give each signal pin of a block abstract the wire of its own net that runs on along it.

The place-and-route tool writes a routed block's abstract with the pins as drawn at the edge
and every routed wire as an obstruction, the pins' own wires too. Where the block's wire runs
on past the pin's inner end on the same track (as it does to reach its via), the parent's
router sees that piece as another net's metal: a parent wire that joins the pin then forms a
line end against it, and the router's check reports an end-of-line keep-out at the inner end
of nearly every pin. Such a piece overlaps the pin, so it is the pin's net. This script
moves every obstruction that overlaps a signal pin on the same layer and track, with the
pin's width, into the pin, which then reaches as far into the block as that metal does.
Any other obstruction that overlaps a signal pin stops the script, since it would be a short.

Usage: abstract_pins.py RAW.lef OUT.lef
"""

import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")
PIN = re.compile(r"^\s*PIN\s+(\S+)\s*$")
USE = re.compile(r"^\s*USE\s+(\S+)\s*;\s*$")


class LefError(Exception):
    pass


def box(match):
    return tuple(float(match.group(index)) for index in range(2, 6))


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def collinear(pin, piece):
    """Same track and width: equal y span (along x) or equal x span (along y)."""
    same_y = abs(pin[1] - piece[1]) < 5e-4 and abs(pin[3] - piece[3]) < 5e-4
    same_x = abs(pin[0] - piece[0]) < 5e-4 and abs(pin[2] - piece[2]) < 5e-4
    return same_y or same_x


def text(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 3:
        raise LefError("usage: abstract_pins.py RAW.lef OUT.lef")
    lines = open(sys.argv[1]).read().split("\n")

    # Find the signal pins' rectangles and the obstruction's rectangles, by line
    pins = []          # (line index, layer, box, pin name)
    obstructions = []  # (line index, layer, box)
    state = None
    layer = None
    pin = None
    use = None
    pending = []
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if PIN.match(line):
            state, pin, use, pending = "pin", PIN.match(line).group(1), None, []
        elif words[0] == "OBS":
            state = "obs"
        elif state == "pin" and words[:2] == ["END", pin]:
            if use is None:
                raise LefError(f"pin {pin} has no USE")
            if use == "SIGNAL":
                pins.extend(pending)
            state = None
        elif state == "obs" and words[0] == "END":
            state = None
        elif state in ("pin", "obs") and LAYER.match(line):
            layer = LAYER.match(line).group(1)
        elif state == "pin" and USE.match(line):
            use = USE.match(line).group(1)
        elif state in ("pin", "obs") and words[0] == "RECT":
            match = RECT.match(line)
            if not match:
                raise LefError(f"line {index + 1}: unread RECT: {line.strip()}")
            if state == "pin":
                pending.append((index, layer, box(match), pin))
            else:
                obstructions.append((index, layer, box(match)))
        elif words[0] in ("POLYGON", "VIA") and state in ("pin", "obs"):
            raise LefError(f"line {index + 1}: {words[0]} is not read by this script")
    if not pins or not obstructions:
        raise LefError("no signal pin or no obstruction found")

    # Index the obstruction by layer and by a coarse grid for the overlap search
    grid = {}
    step = 2.0
    for entry in obstructions:
        _, layer, rect = entry
        for gx in range(int(rect[0] // step), int(rect[2] // step) + 1):
            for gy in range(int(rect[1] // step), int(rect[3] // step) + 1):
                grid.setdefault((layer, gx, gy), []).append(entry)

    moved = {}       # obstruction line index -> pin line index
    extended = {}    # pin line index -> merged box
    for index, layer, rect, name in pins:
        seen = set()
        merged = list(rect)
        for gx in range(int(rect[0] // step), int(rect[2] // step) + 1):
            for gy in range(int(rect[1] // step), int(rect[3] // step) + 1):
                for entry in grid.get((layer, gx, gy), []):
                    if entry[0] in seen or not overlap(rect, entry[2]):
                        continue
                    seen.add(entry[0])
                    if not collinear(rect, entry[2]):
                        raise LefError(f"pin {name}: obstruction {entry[2]} on {layer} overlaps it off its track")
                    if entry[0] in moved:
                        raise LefError(f"pin {name}: obstruction {entry[2]} on {layer} overlaps two pins")
                    moved[entry[0]] = index
                    piece = entry[2]
                    merged = [min(merged[0], piece[0]), min(merged[1], piece[1]),
                              max(merged[2], piece[2]), max(merged[3], piece[3])]
        if seen:
            extended[index] = merged

    # Write the pins' merged rectangles and drop the moved obstructions
    out = []
    for index, line in enumerate(lines):
        if index in moved:
            continue
        if index in extended:
            indent = RECT.match(line).group(1)
            line = indent + "RECT  " + " ".join(text(value) for value in extended[index]) + " ;"
        out.append(line)
    header = "# signal pins joined with their own wires by scripts/abstract_pins.py"
    open(sys.argv[2], "w").write(header + "\n" + "\n".join(out))
    print(f"abstract_pins: {len(pins)} signal pin shapes, {len(extended)} extended along "
          f"{len(moved)} obstruction pieces of their own nets")


if __name__ == "__main__":
    try:
        main()
    except (LefError, OSError) as error:
        sys.exit(f"abstract_pins: {error}")
