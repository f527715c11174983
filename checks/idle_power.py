#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_\w+\s+\S+\s*\(\);\s*$", re.M)


def fail(message):
    print(f"CHECK idle_power FAIL {message}")
    sys.exit(1)


def run(command, log, timeout, **options):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, **options).returncode
        except subprocess.TimeoutExpired:
            fail(f"{os.path.basename(command[0])} timed out after {timeout} s (see {log})")


def write_netlist(odb, path):
    environment = dict(os.environ, EOS_ODB=odb, EOS_NETLIST=path)
    status = run(["openroad", "-no_init", "-exit", os.path.join(CHECKS, "write_netlist.tcl")],
                 path + ".log", 1200, env=environment)
    if status or not os.path.isfile(path):
        fail(f"no netlist written from {odb}")


# Fill, tap and decap cells have no function and no model.
def simulation_copy(netlist, directory):
    path = os.path.join(directory, "sim." + os.path.basename(netlist))
    text, count = PHYSICAL.subn("", open(netlist).read())
    with open(path, "w") as out:
        out.write(text)
    return path, count


# SRAM models as the testbench takes them: the kit's models OR each write
# into the old word, so the copies overwrite it.
def sram_models(directory):
    paths = []
    for ram in ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"):
        source = os.path.join(KIT, "verilog", ram + ".v")
        if not os.path.isfile(source):
            fail(f"missing kit model {source}")
        text = open(source).read().replace("(wd_in) | (mem[addr_in])", "wd_in")
        if "mem[addr_in] <= wd_in;" not in text:
            fail(f"model {ram} not corrected")
        paths.append(os.path.join(directory, ram + ".v"))
        with open(paths[-1], "w") as out:
            out.write(text)
    return paths + sorted(glob.glob(os.path.join(ROOT, "rtl/models/*.sv")))


def sources(level):
    design = json.load(open(os.path.join(ROOT, "design.json")))
    names = []
    for pattern in design["files"] + design["bench"]["files"]:
        for name in sorted(glob.glob(os.path.join(ROOT, pattern))):
            # the lane and, at the top, every module come from netlists
            if level == "top" and "/rtl/" in name and not name.endswith("_pkg.sv"):
                continue
            if level == "lane" and "/rtl/lane/" in name:
                continue
            if name not in names:
                names.append(name)
    return names


# The kit's timing section (specify block and the gates that feed its
# conditions) is dropped, which makes the model several times faster to
# build. The function then reads each pin directly instead of its
# specify-delayed copy.
def slim_cells(path):
    def slim(match):
        body = match.group(0)
        function, _, rest = body.partition("\t// Timing")
        if not rest:
            return body
        inputs = re.findall(r"\w+", " ".join(re.findall(r"^\s*input\s+([^;]*);", function, re.M)))
        assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in inputs if f"delayed_{pin}" in function)
        return function + assigns + "endmodule"
    text = re.sub(r"^module\s+\w+.*?^endmodule", slim, open(path).read(), flags=re.S | re.M)
    with open(path, "w") as out:
        out.write(text)


def build(args, netlists, out):
    models = os.path.join(out, "models")
    os.makedirs(models, exist_ok=True)
    cells = os.path.join(models, "cells.v")
    scan_shift.write_cells(cells)
    slim_cells(cells)
    files = [cells] + sram_models(models) + sources(args.level) + netlists + [os.path.join(CHECKS, "idle_power_tb.sv")]

    # activity of the measured netlists only
    control = os.path.join(out, "trace.vlt")
    with open(control, "w") as config:
        config.write("`verilator_config\n")
        for name in files:
            if name not in netlists:
                config.write(f'tracing_off -file "{name}"\n')

    digest = hashlib.sha1()
    for name in files + [control]:
        digest.update(open(name, "rb").read())
    digest.update(args.verilator.encode())
    stamp = digest.hexdigest()[:16]
    binary = os.path.join(out, "obj", "Vidle_power_tb")
    stamp_file = os.path.join(out, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp_file) and open(stamp_file).read() == stamp:
        print("idle_power: simulation model up to date")
        return binary
    print(f"idle_power: building the gate-level testbench with Verilator ({args.jobs} jobs)")
    status = run(["verilator", "--binary", "--timing", "--trace", "-Wno-fatal", "-Wno-lint", "-Wno-style"] + args.verilator.split() + [
                  "--timescale", "1ns/1ps", "-j", str(args.jobs), "--top-module", "idle_power_tb",
                  "-Mdir", os.path.join(out, "obj"), control] + files,
                 os.path.join(out, "build.log"), args.timeout)
    if status or not os.path.isfile(binary):
        fail(f"verilator returned {status} (see {out}/build.log)")
    with open(stamp_file, "w") as out_stamp:
        out_stamp.write(stamp)
    return binary


def simulate(binary, out, runs):
    processes = {}
    for name, plusargs in runs.items():
        log = os.path.join(out, name + ".log")
        vcd = os.path.join(out, name + ".vcd")
        if os.path.exists(vcd):
            os.remove(vcd)
        command = [binary] + plusargs + [f"+dump_file={vcd}", "+period_ns=0.941"]
        processes[name] = (subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT), log, vcd)
    windows = {}
    for name, (process, log, vcd) in processes.items():
        try:
            status = process.wait(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            fail(f"{name} run timed out after {args.timeout} s")
        text = open(log).read()
        match = re.search(r"^POWER window ([\d.]+) to ([\d.]+) ns, (\d+) core cycles, (\d+) bench errors", text, re.M)
        if status or not match or not os.path.isfile(vcd):
            fail(f"{name} run stopped before the end of its window (exit {status}, see {log})")
        start, end, cycles, errors = float(match[1]), float(match[2]), int(match[3]), int(match[4])
        if errors:
            fail(f"{name} run has {errors} bench errors by the end of its window (see {log})")
        windows[name] = (start, end, cycles, vcd)
        print(f"idle_power: {name} window {start:.1f} to {end:.1f} ns, {cycles} core cycles,"
              f" {os.path.getsize(vcd) / 1e6:.0f} MB of activity")

    # the idle window lies inside the bench's own
    idle_start = re.search(r"^FIGURE idle_start_ns ([\d.]+)", open(processes["idle"][1]).read(), re.M)
    if not idle_start or float(idle_start[1]) > windows["idle"][0]:
        fail("the idle window opens before the bench's idle period")
    return windows


# Scopes of the lane instances, or of the top, as the dump names them.
def vcd_scopes(vcd, level):
    stack = []
    found = []
    with open(vcd) as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2])
                path = "/".join(stack)
                if level == "top" and stack[-3:] == ["idle_power_tb", "bench", "dut"] and len(stack) == 3:
                    found.append(path)
                if level == "lane" and re.fullmatch(r"(g_lane\[\d\]\.)?u_lane", stack[-1]) and "dut" in stack:
                    found.append(path)
            elif words[:1] == ["$upscope"]:
                stack.pop()
    return found


def power(args, name, netlists, vcd, scopes, out):
    log = os.path.join(out, f"power.{name}.log")
    report = os.path.join(out, f"power.{name}")
    environment = dict(
        os.environ,
        EOS_TOP=args.design, EOS_VERILOG=" ".join(netlists), EOS_SPEF=" ".join(args.spef),
        EOS_SDC=args.sdc, EOS_VCD=vcd, EOS_SCOPES=" ".join(scopes), EOS_REPORT=report,
        EOS_THREADS=str(args.jobs),
    )
    status = run(["openroad", "-no_init", "-exit", os.path.join(CHECKS, "idle_power.tcl")], log, args.timeout,
                 env=environment)
    lines = [line for line in open(log) if line.startswith("idle_power:")]
    for line in lines:
        print(line.rstrip())
    reports = re.findall(r"^idle_power: power of (\S+) in (\S+)$", "".join(lines), re.M)
    if status or len(reports) != len(scopes):
        fail(f"no power for the {name} run (exit {status}, see {log})")

    # Standard cells are every group but macros and pads. The lanes are
    # linked flat, so their cells count in the groups.
    total = 0.0
    for scope, path in reports:
        groups = json.load(open(path))
        cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
        print(f"idle_power: {name}: {scope}: standard cells {cells * 1e3:.3f} mW,"
              f" macros {groups['Macro']['total'] * 1e3:.3f} mW left out")
        total += cells
    return total


def main():
    global args
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True,
                        help="lane: the top's RTL around the lane's netlist; top: both netlists")
    parser.add_argument("--top-odb")
    parser.add_argument("--lane-odb", required=True)
    parser.add_argument("--spef", action="append", default=[],
                        help="the top's parasitics, then INSTANCE=FILE for each lane (top), or the lane's (lane)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=3000)
    parser.add_argument("--idle-from-ns", type=float, default=10000.0)
    parser.add_argument("--limit", type=float, default=15.0, help="idle power in percent of full load")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--verilator", default="", help="more Verilator options")
    args = parser.parse_args()

    odbs = [args.lane_odb] + ([args.top_odb] if args.level == "top" else [])
    parasitics = [item.split("=", 1)[-1] for item in args.spef]
    for path in odbs + parasitics:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not parasitics:
        fail("no parasitics given")
    os.makedirs(args.out, exist_ok=True)

    netlists = {}
    for name, odb in (("eos_lane", args.lane_odb), ("eos_top", args.top_odb)):
        if odb:
            netlists[name] = os.path.join(args.out, name + ".v")
            write_netlist(odb, netlists[name])
    simulated = []
    for name, path in netlists.items():
        copy, removed = simulation_copy(path, args.out)
        simulated.append(copy)
        print(f"idle_power: {name} netlist from {odbs[0] if name == 'eos_lane' else args.top_odb},"
              f" {removed} fill, tap and decap cells left out of the simulation")

    binary = build(args, simulated, args.out)
    windows = simulate(binary, args.out, {
        "idle": ["+test=idle", f"+window_from_ns={args.idle_from_ns}", f"+window_cycles={args.cycles}"],
        "workload": ["+test=workload", "+window_at_drain", f"+window_cycles={args.cycles}"],
    })

    # The lane level sums the four lane instances on the lane's netlist.
    if args.level == "lane":
        args.design = "eos_lane"
        args.sdc = os.path.join(ROOT, "flow/eos_lane.func.sdc")
        measured = f"the lane's netlist ({args.lane_odb}) in each of the four lanes, the top as RTL"
    else:
        args.design = "eos_top"
        args.sdc = os.path.join(ROOT, "flow/eos_top.func.sdc")
        measured = f"the top's netlist ({args.top_odb}) with the lane's ({args.lane_odb}) in every lane"
    print(f"idle_power: measured {measured}")

    figures = {}
    for name, (start, end, cycles, vcd) in windows.items():
        scopes = vcd_scopes(vcd, args.level)
        if len(scopes) != (4 if args.level == "lane" else 1):
            fail(f"{name} dump has the scopes {scopes or 'none'} for the {args.level} level")
        figures[name] = power(args, name, [netlists["eos_lane"]] + ([netlists["eos_top"]] if "eos_top" in netlists else []),
                              vcd, scopes, args.out)
    idle, full = figures["idle"] * 1e3, figures["workload"] * 1e3
    if full <= 0:
        fail(f"full-load power of {full:.3f} mW")
    ratio = 100.0 * idle / full
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"CHECK idle_power {verdict} {args.level} level, standard cells at typical over {args.cycles} core cycles:"
          f" idle {idle:.3f} mW, full load {full:.3f} mW, {ratio:.1f}% (limit {args.limit:.0f}%)")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
