#!/usr/bin/env python3
# Slice port budgets at the top

import argparse
import os
import sys

CORNER_NAMES = {"slow": "SS", "fast": "FF", "typical": "TT"}

DEFINITION = """\
Each slice port is measured on the top's side against the slice's own budget, the
set_input_delay or set_output_delay of the slice's constraints in the same mode. Both count
from the clock arrival at the slice's reference register, the one that the constraints pick
nearest the mean arrival of the slice's registers: its late arrival for setup and its early
arrival for hold, as the timer applies a reference pin. With the views that register sits its
latency in the slice's own timing behind the slice's clock pin. Flat, it is the register itself,
and a pin's figure is taken at the slice's first load of an input or its driver of an output.

  input, setup   late arrival at the pin - late reference arrival            <= input delay max
  input, hold    early arrival at the pin - early reference arrival          >= input delay min
  output, setup  period + late reference arrival - setup uncertainty
                 - the top's setup required time at the pin                  <= output delay max
  output, hold   early reference arrival + hold uncertainty
                 - the top's hold required time at the pin                   >= output delay min

The period and uncertainty are the slice's. A margin is the budget less the figure for setup and
the figure less the budget for hold, so a negative margin is a miss. A port that the constraints
hold constant must be held at the same value by the top; an output that the top leaves without
a load needs nothing. A budgeted port that the top cannot time is a failure.
"""


def read_fields(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def read_reference(path):
    reference = {"ports": {}, "complete": False}
    for fields in read_fields(path):
        key = fields[0]
        if key in ("mode", "corner", "reference"):
            reference[key] = fields[1]
        elif key == "period":
            reference["period"] = float(fields[1])
        elif key == "uncertainty":
            reference[f"uncertainty_{fields[1]}"] = float(fields[2])
        elif key == "reference_latency":
            reference["latency"] = (float(fields[2]), float(fields[4]))
        elif key == "port":
            name, direction, kind = fields[1:4]
            entry = {"direction": direction, "kind": kind}
            if kind == "constant":
                entry["value"] = fields[4]
            elif kind in ("input", "output"):
                entry["max"] = float(fields[5])
                entry["min"] = float(fields[7])
            elif kind != "none":
                raise ValueError(f"{path}: port line not understood: {' '.join(fields)}")
            reference["ports"][name] = entry
        elif key == "complete":
            reference["complete"] = int(fields[1]) == len(reference["ports"])
        else:
            raise ValueError(f"{path}: line not understood: {' '.join(fields)}")
    return reference


def read_figures(path):
    figures = {"pins": {}, "slices": {}, "complete": False}
    for fields in read_fields(path):
        key = fields[0]
        if key == "session":
            figures["session"] = fields[1:4]
        elif key in ("period", "reference"):
            figures[key] = fields[1]
        elif key == "slice":
            figures["slices"][fields[1]] = (float(fields[4]), float(fields[6]))
        elif key == "pin":
            slice_name, port, direction, status = fields[1:5]
            entry = {"direction": direction, "status": status}
            if status == "setup":
                entry["setup"] = float(fields[5])
                entry["setup_budget"] = float(fields[6])
                entry["hold"] = float(fields[8])
                entry["hold_budget"] = float(fields[9])
            elif status in ("constant", "drivers"):
                entry["value"] = fields[5]
            elif status not in ("unbudgeted", "varies", "untimed", "unloaded"):
                raise ValueError(f"{path}: pin line not understood: {' '.join(fields)}")
            figures["pins"][(slice_name, port)] = entry
        elif key == "complete":
            figures["complete"] = True
        else:
            raise ValueError(f"{path}: line not understood: {' '.join(fields)}")
    return figures


def group_of(port, direction):
    stem = port.split("[")[0]
    name = stem if stem == "rst_n" else stem.split("_")[0] + "_*"
    return f"{name} {'in' if direction == 'input' else 'out'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--source", choices=["views", "flat"], required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    slices = [f"u_slice{index}" for index in range(8)]
    failures = []
    worst = {}
    notes = {}
    problems = {}
    budgeted = {}
    sessions = []

    def fail(text):
        failures.append(text)

    def note(slice_name, group, text, mode):
        notes.setdefault((slice_name, group), {}).setdefault(text, set()).add(mode)

    # Gather the ports of a slice and group that fail for one reason, to report them once
    def problem(slice_name, group, text, port, session):
        entry = problems.setdefault((slice_name, group, text), {"ports": [], "sessions": []})
        if port not in entry["ports"]:
            entry["ports"].append(port)
        if session and session not in entry["sessions"]:
            entry["sessions"].append(session)

    def keep(key, margin, figure, budget, port, session):
        if key not in worst or margin < worst[key][0]:
            worst[key] = (margin, figure, budget, port, session)

    # Read every session and keep the worst margin of each slice, group and check
    for mode in args.modes:
        for corner in args.corners:
            session = f"{mode} {CORNER_NAMES.get(corner, corner)}"
            reference_path = os.path.join(args.dir, f"reference_{mode}_{corner}.txt")
            figures_path = os.path.join(args.dir, f"{args.source}_{mode}_{corner}.txt")
            missing = [path for path in (reference_path, figures_path) if not os.path.isfile(path)]
            if missing:
                fail(f"{session}: no {' or '.join(missing)}, the session did not run to its end")
                continue
            try:
                reference = read_reference(reference_path)
                figures = read_figures(figures_path)
            except (ValueError, IndexError) as error:
                fail(f"{session}: {error}")
                continue
            if not reference["complete"] or not figures["complete"]:
                fail(f"{session}: {reference_path if not reference['complete'] else figures_path} is incomplete")
                continue
            if figures.get("session") != [args.source, mode, corner]:
                fail(f"{session}: {figures_path} holds session {figures.get('session')}")
                continue
            sessions.append(session)
            missing_slices = [name for name in slices if name not in figures["slices"]]
            if missing_slices:
                fail(f"{session}: no reference arrival for {' '.join(missing_slices)}")
                continue
            early = [figures["slices"][name][0] for name in slices]
            late = [figures["slices"][name][1] for name in slices]
            print(f"slice-budgets: {args.source} {session}, reference register {reference['reference']} "
                  f"at {min(early):.1f} to {max(early):.1f} ps early and {min(late):.1f} to {max(late):.1f} ps late")
            for slice_name in slices:
                for port, budget in reference["ports"].items():
                    group = group_of(port, budget["direction"])
                    pin = figures["pins"].get((slice_name, port))
                    if pin is None:
                        problem(slice_name, group, f"not in {os.path.basename(figures_path)}", port, session)
                        continue
                    status = pin["status"]
                    seen = budgeted.get((slice_name, port, group), False)
                    budgeted[(slice_name, port, group)] = seen or budget["kind"] != "none"
                    if status == "setup":
                        keep((slice_name, group, "setup"), pin["setup_budget"] - pin["setup"],
                             pin["setup"], pin["setup_budget"], port, session)
                        keep((slice_name, group, "hold"), pin["hold"] - pin["hold_budget"],
                             pin["hold"], pin["hold_budget"], port, session)
                    elif status == "constant":
                        if budget["kind"] == "constant" and budget["value"] != pin["value"]:
                            problem(slice_name, group, f"held at {pin['value']} by the top and at "
                                    f"{budget['value']} by the slice", port, session)
                        else:
                            note(slice_name, group, f"{port.split('[')[0]} held at {pin['value']}", mode)
                    elif status == "unloaded":
                        note(slice_name, group, f"{port.split('[')[0]} unloaded", mode)
                    elif status == "unbudgeted":
                        note(slice_name, group, f"{port.split('[')[0]} unbudgeted", mode)
                    elif status == "varies":
                        problem(slice_name, group, "held constant by the slice but not by the top", port, session)
                    elif status == "untimed":
                        problem(slice_name, group, "budgeted but not timed by the top", port, session)
                    else:
                        problem(slice_name, group, "driven by several cells in the slice", port, session)

    for (slice_name, port, group), seen in sorted(budgeted.items()):
        if not seen:
            problem(slice_name, group, "without a budget or a constant in any mode read", port, None)

    # One line for each slice and port group
    groups = sorted({key[1] for key in worst} | {key[1] for key in notes} | {key[1] for key in problems})
    lines = [f"{'slice':9} {'group':10} {'setup ps':>9} {'port':18} {'session':9} {'budget':>6} {'margin':>7}"
             f"   {'hold ps':>7} {'port':18} {'session':9} {'budget':>6} {'margin':>7}  verdict"]
    counts = {"ok": 0, "MISS": 0, "FAIL": 0}
    for slice_name in slices:
        for group in groups:
            text = f"{slice_name:9} {group:10}"
            verdict = "ok"
            for check, width, gap in (("setup", 9, "   "), ("hold", 7, "")):
                entry = worst.get((slice_name, group, check))
                if entry is None:
                    text += f" {'-':>{width}} {'':18} {'':9} {'':>6} {'':>7}{gap}"
                    continue
                margin, figure, budget, port, session = entry
                if margin < 0:
                    verdict = "MISS"
                text += f" {figure:{width}.1f} {port:18} {session:9} {budget:6.0f} {margin:+7.1f}{gap}"
            remarks = []
            for (problem_slice, problem_group, reason), entry in sorted(problems.items()):
                if (problem_slice, problem_group) == (slice_name, group):
                    verdict = "FAIL"
                    ports = entry["ports"]
                    where = f" in {', '.join(entry['sessions'])}" if entry["sessions"] else ""
                    remarks.append(f"{len(ports)} {'port' if len(ports) == 1 else 'ports'} {reason}{where} "
                                   f"({ports[0]}{', ...' if len(ports) > 1 else ''})")
            for remark, modes in sorted(notes.get((slice_name, group), {}).items()):
                shown = [mode for mode in args.modes if mode in modes]
                remarks.append(remark + ("" if len(shown) == len(args.modes) else f" in {' '.join(shown)}"))
            counts[verdict] += 1
            lines.append(f"{text}  {'; '.join([verdict] + remarks)}")

    for line in lines:
        print(f"slice-budgets: {line}")
    print(f"slice-budgets: {counts['ok']} lines ok, {counts['MISS']} miss a budget, {counts['FAIL']} hold ports that fail")
    if counts["MISS"]:
        failures.append(f"{counts['MISS']} slice and group lines miss their budget")
    if counts["FAIL"]:
        failures.append(f"{counts['FAIL']} slice and group lines hold ports that are not timed or not held as the slice holds them")
    if not sessions:
        failures.append("no session was read")

    verdict = "FAIL" if failures else "PASS"
    with open(args.report, "w") as handle:
        handle.write(f"Slice port budgets at the top, {args.source}, sessions: {', '.join(sessions) or 'none'}\n\n")
        handle.write(DEFINITION + "\n")
        handle.write("\n".join(lines) + "\n\n")
        for text in failures:
            handle.write(f"FAIL {text}\n")
        handle.write(f"{verdict}: slice-budgets {args.source}\n")
    for text in failures:
        print(f"slice-budgets: FAIL {text}")
    print(f"{verdict}: slice-budgets {args.source}, report in {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
