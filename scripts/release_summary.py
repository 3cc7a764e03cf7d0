#!/usr/bin/env python3
"""Release summary."""

import argparse
import os
import re
import sys


def read_lines(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return [line.rstrip("\n") for line in handle]


def first(lines, pattern):
    for line in lines:
        match = re.search(pattern, line)
        if match:
            return match
    return None


def last(lines, pattern):
    return first(reversed(lines), pattern)


# Figures of each kind of step, from its log
def layout_figure(lines, args):
    built = last(lines, r"^gds: (\S+) written")
    slack = {}
    for corner in ("slow", "fast"):
        match = last(lines, rf"^route: extracted {corner} worst setup slack (\S+) ps, total (\S+) ps, worst hold slack (\S+) ps")
        if match:
            slack[corner] = match
    if not built or len(slack) != 2:
        return None
    return (f"{built.group(1)} written; extracted setup WNS {slack['slow'].group(1)} ps at SS, "
            f"hold WNS {slack['fast'].group(3)} ps at FF")


def signoff_figure(lines, args):
    match = last(lines, r"^(SIGNOFF \w+ .*)")
    if not match:
        return None
    text = re.sub(r"; not applicable: .*", "", match.group(1))
    return text if len(text) <= 150 else text[:147] + "..."


def flat_figure(lines, args):
    summary = read_lines(args.flat_summary)
    if summary is None:
        return None
    worst = {}
    for line in summary:
        match = re.match(r"flat_(\w+?)_(setup|hold)_wns_ps (\S+)", line)
        if match:
            try:
                value = float(match.group(3))
            except ValueError:
                continue
            check = match.group(2)
            if check not in worst or value < worst[check][0]:
                worst[check] = (value, match.group(1))
    failed = last(lines, r"flat-timing: (\d+) checks failed: (.*)")
    text = ", ".join(f"{check} WNS {value:+.1f} ps ({session})" for check, (value, session) in sorted(worst.items(), reverse=True))
    text = text or "no session figures"
    if failed:
        names = failed.group(2) if len(failed.group(2)) <= 100 else failed.group(2)[:97] + "..."
        text += f"; {failed.group(1)} checks failed: {names}"
    return text


def scan_figure(lines, args):
    levels = [f"{match.group(1)} {match.group(2)} chains" for line in lines
              for match in [re.match(r"PASS: scan (\w+): (\d+) chains", line)] if match]
    return " and ".join(levels) + " shift with their lengths" if levels else None


def xcheck_figure(lines, args):
    match = last(lines, r"^PASS: xcheck: (.*)")
    return match.group(1) if match else None


def mbist_figure(lines, args):
    clean = last(lines, r"mbist_clean: march (\d+) cycles, all 96 results as expected")
    fault = last(lines, r"expected at slice (\d+) macro (\d+) address (\d+)")
    faulted = last(lines, r"mbist_fault: march (\d+) cycles, all 96 results as expected")
    if not clean:
        return None
    text = f"one command, march {int(clean.group(1)):,} cycles against {args.mbist_cycles:,}, 96 of 96 macros pass"
    if fault and faulted:
        text += (f"; with a planted fault, slice {fault.group(1)} macro {fault.group(2)} fails at address "
                 f"{fault.group(3)} and the other 95 pass")
    return text


def layout_check_figure(lines, args):
    levels = [match.group(0).replace("check_layout: ", "") for line in lines
              for match in [re.match(r"check_layout: \w+: \d+ passed, \d+ failed", line)] if match]
    return "; ".join(levels) if levels else None


FIGURES = {
    "layout-slice": layout_figure,
    "layout-top": layout_figure,
    "signoff-slice": signoff_figure,
    "signoff-top": signoff_figure,
    "flat-timing": flat_figure,
    "scan-sim": scan_figure,
    "xcheck": xcheck_figure,
    "mbist-gate": mbist_figure,
    "check-layout": layout_check_figure,
}


def fallback(lines):
    """The first line that says why a step failed, else its last line."""
    for pattern in (r"^FAIL", r"\bFAIL\b", r"[Ee]rror", r"No rule to make target"):
        match = first(lines, pattern)
        if match:
            return match.string.strip()
    for line in reversed(lines):
        if line.strip():
            return line.strip()
    return "no output"


def pending_keys(path):
    keys = set()
    for line in read_lines(path) or []:
        words = line.split()
        if words and not line.startswith("#") and ":" not in words[0]:
            keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the steps' logs and status files")
    parser.add_argument("--steps", nargs="+", required=True)
    parser.add_argument("--name", default="signoff")
    parser.add_argument("--flat-summary", required=True)
    parser.add_argument("--mbist-cycles", type=int, required=True)
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    pending = pending_keys(args.pending)
    rows = []
    failed = []
    for step in args.steps:
        name = step.removeprefix("release-")
        lines = read_lines(os.path.join(args.dir, f"{step}.log"))
        status = read_lines(os.path.join(args.dir, f"{step}.status"))
        if lines is None or not status or not status[0].split()[0].isdigit():
            rows.append(("FAIL", name, "did not run"))
            failed.append(name)
            continue
        code, seconds = (status[0].split() + ["?"])[:2]
        passed = code == "0"
        figure = FIGURES.get(name, lambda lines, args: None)(lines, args)
        if figure is None:
            figure = fallback(lines)
        if not passed:
            failed.append(name)
            if name in pending:
                figure += " (open in signoff/pending)"
        rows.append(("PASS" if passed else "FAIL", name, f"{figure} [{seconds} s]"))

    width = max(len(name) for _, name, _ in rows)
    lines = [f"{verdict}  {name:<{width}}  {figure}" for verdict, name, figure in rows]
    passed = len(rows) - len(failed)
    if failed:
        lines.append(f"FAIL: {args.name}, {passed} of {len(rows)} steps passed, failed: {' '.join(failed)}")
    else:
        lines.append(f"PASS: {args.name}, {passed} of {len(rows)} steps passed")
    with open(os.path.join(args.dir, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{args.name}: summary in {os.path.join(args.dir, 'summary.txt')}")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
