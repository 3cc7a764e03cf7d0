#!/usr/bin/env python3
"""Gate-level simulations of the placed netlists."""

import argparse
import glob
import os
import re
import resource
import shlex
import subprocess
import sys
import threading
import time

SLICES = 8
SCAN_MAX_LENGTH = 300
MBIST_MAX_CYCLES = 20000
SCAN_FLOP = re.compile(r"^\s*SDF\w+\s", re.M)
CHAIN_LINE = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops")
CONTROL_OUTPUTS = ["op_in_ready", "el_out_valid", "el_out_operand", "el_out_format", "el_out_last",
                   "el_out_ref", "acc_in_ready", "acc_out_valid", "acc_out_last", "reg_ack"]


def say(text):
    print(text, flush=True)


def fail(text):
    say(f"FAIL: {text}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        return handle.read()


# Cell models
def used_cells(texts):
    cells = set()
    for text in texts:
        for statement in text.split(";"):
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", statement)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                cells.add(match.group(1))
    return cells


def kit_modules(kit_files):
    modules = {}
    for path in kit_files:
        text = read(path)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.group(1), match.group(3) or "", match.group(4)
            directions = []
            for declaration in re.finditer(r"\b(input|output)\s+([^;]+);", body):
                names = [word.strip() for word in declaration.group(2).split(",")]
                directions.append((declaration.group(1), names))
            modules[name] = ([word.strip() for word in ports.split(",") if word.strip()], directions)
    return modules


def write_cell_models(kit_dir, netlists, defined, path):
    """Write the kit's cells in every threshold voltage that the netlists use.

    The kit's simulation models exist for the regular threshold only. A low or
    super-low threshold cell has the same function, so it is written as a shell
    around its regular twin.
    """
    kit_files = sorted(glob.glob(os.path.join(kit_dir, "asap7sc7p5t_*.v"))) + [os.path.join(kit_dir, "empty.v")]
    modules = kit_modules(kit_files)
    lines = [f"// Shells around the regular-threshold cell models, written by {os.path.basename(__file__)}", ""]
    missing = []
    for cell in sorted(used_cells(read(netlist) for netlist in netlists)):
        if cell in modules or cell in defined:
            continue
        twin = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
        if twin == cell or twin not in modules:
            missing.append(cell)
            continue
        ports, directions = modules[twin]
        lines.append(f"module {cell} ({', '.join(ports)});")
        for direction, names in directions:
            lines.append(f"  {direction} {', '.join(names)};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {twin} regular ({connections});")
        lines.append("endmodule")
        lines.append("")
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return kit_files


def write_file_list(path, files):
    for name in files:
        if not os.path.isfile(name):
            fail(f"{name} not found")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")


# Simulation run
def simulate(args, work, name, top, files, plusargs, watch):
    files_path = os.path.join(work, f"{name}.f")
    write_file_list(files_path, files)
    command = args.sim.replace("{files}", files_path).replace("{top}", top)
    command = shlex.split(command) + plusargs
    log_path = os.path.join(work, f"{name}.log")
    say(f"{name}: simulating {top}, log in {log_path}")
    start = time.time()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

        # stop a run that hangs, with or without output
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if watch.search(line):
                text = line.rstrip()
                say(text if text.startswith(f"{name}:") else f"{name}: {text}")
        status = process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    elapsed = time.time() - start
    memory = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss / 1024 / 1024
    say(f"{name}: simulator exit {status} after {elapsed:.0f} s, peak memory {memory:.1f} GB")
    if timed_out:
        fail(f"{name}: stopped after {args.timeout} s")
    return status, lines


def design_files(args, work, level, benches):
    netlists = [args.slice_netlist] + ([args.top_netlist] if level == "top" else [])
    defined = {"opstage_slice", "fakeram7_128x64", "fakeram7_64x256"}
    shells = os.path.join(work, "cell_shells.v")
    kit_files = write_cell_models(args.kit, netlists, defined, shells)
    # Benches come first, because the kit's files set a coarser time precision for every file after them
    return benches + kit_files + [shells] + netlists + args.models


# Scan shift
def chain_lengths(log_path, count):
    lengths = {}
    for line in read(log_path).splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            lengths[int(match.group(1))] = int(match.group(3))
    if sorted(lengths) != list(range(count)):
        fail(f"{log_path} lists chains {sorted(lengths)[:5]}..., expected 0 to {count - 1}")
    return [lengths[index] for index in range(count)]


def move_scan_input(source, target):
    """Copy a netlist with one scan input moved back by one flop."""
    text = read(source)
    statements = text.split(";")
    flops = {}
    for index, statement in enumerate(statements):
        if re.match(r"\s*SDF\w+\s", statement):
            pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", statement))
            flops[index] = pins
    by_output = {pins["QN"]: index for index, pins in flops.items()}
    for index, pins in flops.items():
        previous = by_output.get(pins["SI"])
        if previous is not None:
            name = re.match(r"\s*\S+\s+(\S+)", statements[index]).group(1)
            skipped = re.match(r"\s*\S+\s+(\S+)", statements[previous]).group(1)
            statements[index] = statements[index].replace(f".SI({pins['SI']})", f".SI({flops[previous]['SI']})")
            with open(target, "w") as handle:
                handle.write(";".join(statements))
            say(f"scan: bad copy {target}: scan input of {name} moved past {skipped}")
            return
    fail(f"{source}: no flop whose scan input comes straight from another flop")


def run_scan(args):
    work = os.path.join(args.work, f"scan_{args.level}{'_bad' if args.bad else ''}")
    os.makedirs(work, exist_ok=True)
    if args.bad:
        bad = os.path.join(work, "slice_bad.v")
        move_scan_input(args.slice_netlist, bad)
        args.slice_netlist = bad

    # expected lengths from the placement logs
    slice_lengths = chain_lengths(args.slice_log, args.slice_chains)
    if args.level == "slice":
        expected = slice_lengths
        top_bench = "scan_slice_tb"
    else:
        expected = chain_lengths(args.top_log, args.top_chains) + slice_lengths * SLICES
        top_bench = "scan_top_tb"
    chains_path = os.path.join(work, "chains.txt")
    with open(chains_path, "w") as handle:
        handle.write("\n".join(str(length) for length in expected) + "\n")
    say(f"scan: {len(expected)} chains expected, {min(expected)} to {max(expected)} flops")

    files = design_files(args, work, args.level, ["tb/scan_shift_check.sv", f"tb/{top_bench}.sv"])
    watch = re.compile(r"^(scan: cycle|SCAN|scan: \d+ of)")
    status, lines = simulate(args, work, "scan", top_bench, files, [f"+chains={chains_path}"], watch)

    # measured lengths from the bench
    measured = {}
    for line in lines:
        match = re.match(r"scan chain (\d+): length (-?\d+) measured", line)
        if match:
            measured[int(match.group(1))] = int(match.group(2))
    errors = [line for line in lines if line.startswith("SCAN ERROR")]
    if len(measured) != len(expected):
        fail(f"scan: the bench reported {len(measured)} of {len(expected)} chains")

    # every scan flop on exactly one chain
    slice_flops = len(SCAN_FLOP.findall(read(args.slice_netlist)))
    if args.level == "slice":
        groups = [("slice", range(args.slice_chains), slice_flops)]
    else:
        top_flops = len(SCAN_FLOP.findall(read(args.top_netlist)))
        groups = [("top", range(args.top_chains), top_flops),
                  ("slices", range(args.top_chains, args.top_chains + SLICES * args.slice_chains),
                   SLICES * slice_flops)]
    problems = []
    for label, indices, flops in groups:
        total = sum(max(measured[index], 0) for index in indices)
        lengths = [measured[index] for index in indices]
        say(f"scan: {label} chains {len(lengths)}, {min(lengths)} to {max(lengths)} flops measured, "
            f"{total} in all against {flops} scan flops in the netlist")
        counts = {}
        for length in lengths:
            counts[length] = counts.get(length, 0) + 1
        say(f"scan: {label} lengths measured: " + ", ".join(f"{length} x{count}" for length, count in sorted(counts.items())))
        if max(lengths) > SCAN_MAX_LENGTH:
            problems.append(f"{label} chain of {max(lengths)} flops, limit {SCAN_MAX_LENGTH}")
        if total != flops:
            problems.append(f"{label} chains hold {total} flops, the netlist {flops}")
    if status != 0:
        problems.append(f"simulator exit {status}")
    if "SCAN PASS" not in lines:
        problems.append(f"{len(errors)} chains wrong" if errors else "no SCAN PASS from the bench")
    if problems:
        fail(f"scan {args.level}: " + "; ".join(problems))
    say(f"PASS: scan {args.level}: {len(expected)} chains shift with their expected lengths and inversion")


# Reset X check
def force_unknown(source, target, port):
    """Copy the top netlist with one output driven to X."""
    text = read(source)
    pin = f".Y({port}))"
    if text.count(pin) != 1:
        fail(f"{source}: {port} is not driven by exactly one cell output")
    text = text.replace(pin, f".Y({port}_cut))")
    text = text.replace("\nendmodule", f"\n wire {port}_cut;\n assign {port} = 1'bx;\nendmodule", 1)
    with open(target, "w") as handle:
        handle.write(text)
    say(f"xcheck: bad copy {target}: {port} driven to X")


def run_xcheck(args):
    work = os.path.join(args.work, f"xcheck{'_bad' if args.bad else ''}")
    os.makedirs(work, exist_ok=True)
    if args.bad:
        bad = os.path.join(work, "top_bad.v")
        force_unknown(args.top_netlist, bad, args.bad)
        args.top_netlist = bad
    files = design_files(args, work, "top", ["tb/reset_x_tb.sv"])
    watch = re.compile(r"^(xcheck|XCHECK)")
    status, lines = simulate(args, work, "xcheck", "reset_x_tb", files, [], watch)
    checked = {}
    for line in lines:
        match = re.match(r"xcheck: after reset (\w+) unknown in (\d+) of (\d+) cycles", line)
        if match:
            checked[match.group(1)] = int(match.group(2))
    unknown = [port for port in CONTROL_OUTPUTS if checked.get(port, 1) > 0]
    problems = []
    if status != 0:
        problems.append(f"simulator exit {status}")
    if sorted(checked) != sorted(CONTROL_OUTPUTS):
        problems.append(f"{len(checked)} of {len(CONTROL_OUTPUTS)} control outputs reported")
    if unknown:
        problems.append(f"unknown after reset: {', '.join(unknown)}")
    if any(line.startswith("XCHECK ERROR") for line in lines):
        problems.append("a port open during reset")
    if problems or "XCHECK PASS" not in lines:
        fail("xcheck: " + ("; ".join(problems) if problems else "no XCHECK PASS from the bench"))
    say(f"PASS: xcheck: no control output unknown after reset ({', '.join(CONTROL_OUTPUTS)})")


# MBIST
def run_mbist(args):
    work = os.path.join(args.work, f"mbist{'_bad' if args.bad else ''}")
    os.makedirs(work, exist_ok=True)
    files = design_files(args, work, "top", ["tb/opstage_tb.sv"])
    watch = re.compile(r"^(\[bist\]|FIGURE|BENCH|ERROR)|stuck at")
    runs = [] if args.bad else [("mbist_clean", [], None)]
    if args.fault:
        slice_index, macro, address, bit = (int(value) for value in args.fault.split(","))
        instance = f"u_slice{slice_index}.{macro_path(macro)}"
        expected_macro = int(args.bad) if args.bad else macro
        if args.bad and expected_macro == macro:
            fail("--bad must name a macro other than the faulty one")
        plusargs = [f"+sram_fault={instance}", f"+fault_slice={slice_index}", f"+fault_macro={expected_macro}",
                    f"+sram_fault_addr={address}", f"+sram_fault_bit={bit}"]
        runs.append(("mbist_fault", plusargs, (slice_index, macro, address, bit, instance)))
    if not runs:
        fail("--bad needs --fault")
    for name, plusargs, fault in runs:
        status, lines = simulate(args, work, name, "opstage_tb", files, ["+test=bist"] + plusargs, watch)
        cycles = [int(line.split()[2]) for line in lines if line.startswith("FIGURE mbist_cycles")]
        problems = []
        if status != 0:
            problems.append(f"simulator exit {status}")
        if "BENCH PASS" not in lines:
            problems.append("no BENCH PASS")
        if len(cycles) != 1 or not 0 < cycles[0] <= MBIST_MAX_CYCLES:
            problems.append(f"march cycles {cycles}, limit {MBIST_MAX_CYCLES}")
        for line in lines:
            match = re.search(r"first op_in beat taken at cycle (\d+), command at (\d+)", line)
            if match:
                say(f"{name}: first operand beat taken {int(match.group(1)) - int(match.group(2))} cycles "
                    f"after the command")
        if fault:
            slice_index, macro, address, bit, instance = fault
            planted = [line for line in lines if f"bit {bit} of word {address} stuck at 1" in line]
            if len(planted) != 1 or f"dut.{instance}:" not in planted[0]:
                problems.append(f"fault planted {len(planted)} times, expected once in dut.{instance}")
            if args.bad:
                pattern = f"BIST_RESULT slice {slice_index} macro {macro}: {0x100 | address:08x}, expected 00000000"
                if any(pattern in line for line in lines):
                    say(f"{name}: planted fault read back from slice {slice_index} macro {macro}: "
                        f"fail 1, address {address}")
        if problems:
            fail(f"{name}: " + "; ".join(problems))
        say(f"{name}: march {cycles[0]} cycles, all 96 results as expected")
    say("PASS: mbist on the netlist" + (" with and without a planted fault" if args.fault else ""))


def macro_path(macro):
    if macro < 8:
        return f"u_element_banks.g_macro[{macro}].u_bank.u_macro"
    if macro < 10:
        return f"u_scale_store.g_bank[{macro - 8}].u_bank.u_macro"
    return f"u_accum.u_buffer{macro - 10}.u_macro"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["scan", "xcheck", "mbist"])
    parser.add_argument("--level", choices=["slice", "top"], default="top")
    parser.add_argument("--sim", required=True, help="simulator command with {files} and {top}")
    parser.add_argument("--kit", required=True, help="folder of the kit's cell simulation models")
    parser.add_argument("--models", nargs="+", default=[], help="macro models")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-log")
    parser.add_argument("--top-log")
    parser.add_argument("--work", required=True)
    parser.add_argument("--slice-chains", type=int, required=True, help="scan chains a slice stitches")
    parser.add_argument("--top-chains", type=int, required=True, help="scan chains the top stitches")
    parser.add_argument("--fault", help="slice,macro,address,bit of a stuck-at-1 fault for a second MBIST run")
    parser.add_argument("--bad", nargs="?", const="yes", help="run on a broken copy of a netlist")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    if args.check != "scan" or args.level == "top":
        if not args.top_netlist:
            fail("--top-netlist is needed")
    {"scan": run_scan, "xcheck": run_xcheck, "mbist": run_mbist}[args.check](args)


if __name__ == "__main__":
    main()
