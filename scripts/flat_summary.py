#!/usr/bin/env python3
# Flat timing summary

import argparse
import math
import os
import re
import sys


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            parts = line.split(None, 1)
            if len(parts) != 2:
                raise ValueError(f"{path} line {number} not understood: {line}")
            figures[parts[0]] = parts[1]
    return figures


def number(text):
    try:
        value = float(text)
    except (TypeError, ValueError):
        return None
    return value if math.isfinite(value) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--sessions", nargs="+", required=True)
    parser.add_argument("--margin-session", default="func_slow")
    parser.add_argument("--levels", nargs="*", default=["slice", "top"])
    parser.add_argument("--slices", type=int, default=8)
    parser.add_argument("--macro-margin", type=float, required=True)
    parser.add_argument("--slvt-limit", type=float, required=True)
    parser.add_argument("--top-spef", default="")
    parser.add_argument("--join-log", default="")
    args = parser.parse_args()

    lines = []
    failures = []

    def report(name, value, rule=None, passed=True):
        text = f"{name} {value}"
        if rule is not None:
            text += f"  ({rule}: {'ok' if passed else 'FAIL'})"
            if not passed:
                failures.append(name)
        lines.append(text)
        print(f"flat-timing: {text}")

    def judge(figures, name, rule, test):
        if name not in figures:
            report(name, "missing", rule, False)
            return None
        value = number(figures[name])
        if value is None:
            report(name, figures[name], rule, False)
            return None
        report(name, figures[name], rule, test(value))
        return value

    def show(figures, name):
        report(name, figures.get(name, "missing"))

    # Read one figures file, or fail its name when it is missing or unreadable
    def load(path, name, rule):
        if not os.path.isfile(path):
            report(name, "no figures", rule, False)
            return None
        try:
            return read_figures(path)
        except ValueError as error:
            report(name, str(error), "figures must parse", False)
            return None

    # Inputs
    for path in args.inputs:
        present = os.path.isfile(path)
        report(f"input {path}", "present" if present else "missing", "must exist", present)

    # Slice side of the boundary nets
    annotated = args.top_spef != ""
    if annotated and args.join_log:
        found = None
        if os.path.isfile(args.join_log):
            with open(args.join_log) as handle:
                for line in handle:
                    found = re.match(r"spef_join: (\d+) top nets joined, (\d+) of (\d+) instance pins", line) or found
        if found:
            report("spef_join_top_nets", found.group(1))
            report("spef_join_instance_pins", f"{found.group(2)} of {found.group(3)}")
        else:
            report("spef_join", "no result in " + args.join_log, "join must finish", False)

    # Timing sessions
    for session in args.sessions:
        figures = load(os.path.join(args.dir, session, "figures.txt"), f"flat_{session}", "session must finish")
        if figures is None:
            continue
        prefix = f"flat_{session}_"
        if figures.get(prefix + "complete") != "1":
            report(prefix + "complete", "no", "session must finish", False)
        show(figures, prefix + "leaf_instances")
        show(figures, prefix + "top_spef")
        for check in ("setup", "hold"):
            judge(figures, prefix + f"{check}_wns_ps", "at least 0", lambda value: value >= 0)
            judge(figures, prefix + f"{check}_tns_ps", "0", lambda value: value >= 0)
            judge(figures, prefix + f"{check}_violations", "0", lambda value: value == 0)
            for level in ("top", "slice"):
                show(figures, prefix + f"{check}_{level}_wns_ps")
                show(figures, prefix + f"{check}_{level}_violations")
        if annotated:
            judge(figures, prefix + "unannotated_loaded_drivers", "0", lambda value: value == 0)
            judge(figures, prefix + "partially_unannotated_drivers", "0", lambda value: value == 0)
        else:
            show(figures, prefix + "unannotated_loaded_drivers")
            show(figures, prefix + "partially_unannotated_drivers")
            report(prefix + "annotation", "not judged, the top was read without parasitics (development run)")
        show(figures, prefix + "unannotated_drivers")
        # Port budgets count from the top register nearest the top registers' mean clock arrival
        for clock in ("clk", "reg_clk"):
            name = prefix + f"budget_{clock}"
            judge(figures, name + "_top_registers", "more than 0", lambda value: value > 0)
            for figure in ("top_mean_ps", "reference_pin", "reference_ps", "all_registers_pin", "all_registers_ps"):
                show(figures, name + "_" + figure)
        if session == args.margin_session:
            for pin_class in ("addr_in", "wd_in", "we_in", "ce_in"):
                name = prefix + f"macro_{pin_class}"
                judge(figures, name + "_pins", "more than 0", lambda value: value > 0)
                judge(figures, name + "_unconstrained", "0", lambda value: value == 0)
                judge(figures, name + "_worst_setup_ps", f"at least {args.macro_margin:g}",
                      lambda value: value >= args.macro_margin)
                show(figures, name + "_worst_pin")
        # A register that its clock edge does not reach is not timed in this mode
        show(figures, prefix + "clock_gates")
        show(figures, prefix + "clock_gates_held_open")
        show(figures, prefix + "clock_gates_held_closed")
        totals = [0, 0]
        for level in ("top", "slice", "sram"):
            name = prefix + f"register_clock_pins_{level}"
            pins = number(figures.get(name))
            timed = number(figures.get(name + "_timed"))
            if pins is None or timed is None:
                report(name, "missing", "all timed, more than 0", False)
                totals = None
                continue
            report(name, f"{timed:.0f} of {pins:.0f} timed", "all timed, more than 0", 0 < pins == timed)
            if totals is not None:
                totals = [totals[0] + timed, totals[1] + pins]
        if totals is not None:
            report(prefix + "register_clock_pins", f"{totals[0]:.0f} of {totals[1]:.0f} timed")
        for level in ("top", "slice", "sram"):
            for figure in ("arrival_mean_ps", "arrival_min_ps", "arrival_max_ps", "skew_ps"):
                show(figures, prefix + f"clock_{level}_{figure}")
        show(figures, prefix + "runtime_s")

    # Layout of each level
    cells = {}
    slvt = {}
    for level in args.levels:
        figures = load(os.path.join(args.dir, f"layout_{level}.txt"), f"layout_{level}", "layout figures must exist")
        if figures is None:
            continue
        prefix = f"layout_{level}_"
        show(figures, prefix + "def")
        cells[level] = judge(figures, prefix + "cells", "more than 0", lambda value: value > 0)
        slvt[level] = number(figures.get(prefix + "slvt_cells"))
        show(figures, prefix + "utilization_pct")
        show(figures, prefix + "utilization_outside_macros_pct")
        for vt in ("lvt", "rvt"):
            show(figures, prefix + f"{vt}_share_pct")
        judge(figures, prefix + "slvt_share_pct", f"at most {args.slvt_limit:g}",
              lambda value: value <= args.slvt_limit)

    # SLVT share of the whole unit
    whole = {"slice", "top"} <= set(args.levels)
    if whole and all(cells.get(level) and slvt.get(level) is not None for level in ("slice", "top")):
        total = args.slices * cells["slice"] + cells["top"]
        share = 100.0 * (args.slices * slvt["slice"] + slvt["top"]) / total
        report("layout_flat_slvt_share_pct", f"{share:.2f}", f"at most {args.slvt_limit:g}",
               share <= args.slvt_limit)
    elif whole:
        report("layout_flat_slvt_share_pct", "missing", f"at most {args.slvt_limit:g}", False)

    verdict = "FAIL: flat-timing" if failures else "PASS: flat-timing"
    if failures:
        print(f"flat-timing: {len(failures)} checks failed: {' '.join(failures[:20])}")
    lines.append(verdict)
    os.makedirs(os.path.dirname(args.summary) or ".", exist_ok=True)
    with open(args.summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(verdict)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
