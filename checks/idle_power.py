#!/usr/bin/env python3
import argparse
import glob
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

CHECKS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(CHECKS)
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
PHYSICAL = re.compile(r"^\s*(FILLER|FILLERxp5|TAPCELL|DECAPx\d+)_ASAP7_75t_\w+\s+\S+\s*\(\);\s*$", re.M)


def fail(message):
    stop_children()
    print(f"CHECK idle_power FAIL {message}")
    sys.exit(1)


# Each step runs in its own process group, so that a time-out, here or in
# checks/run.sh, also stops the compilers and simulations that it started.
children = []


def stop_children(signal_number=None, frame=None):
    for process in children:
        if process.poll() is None:
            os.killpg(process.pid, signal.SIGKILL)
    if signal_number is not None:
        fail(f"stopped by signal {signal_number}")


def launch(command, log, **options):
    children.append(subprocess.Popen(command, stdout=open(log, "w"), stderr=subprocess.STDOUT,
                                     start_new_session=True, **options))
    return children[-1]


def finish(process, timeout, what):
    try:
        return process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout:.0f} s")


def run(command, log, timeout, **options):
    return finish(launch(command, log, **options), timeout, f"{os.path.basename(command[0])} (see {log})")


def write_netlist(odb, path):
    environment = dict(os.environ, EOS_ODB=odb, EOS_NETLIST=path)
    status = run(["openroad", "-no_init", "-exit", os.path.join(CHECKS, "write_netlist.tcl")],
                 path + ".log", 1200, env=environment)
    if status or not os.path.isfile(path):
        fail(f"no netlist written from {odb}")


# Fill, tap and decap cells have no function and no model. Beside the RTL
# lanes the netlist's module takes another name.
def simulation_copy(netlist, directory, rename=None):
    path = os.path.join(directory, "sim." + os.path.basename(netlist))
    text, count = PHYSICAL.subn("", open(netlist).read())
    if rename:
        text, renamed = re.subn(rf"^module {rename[0]} \(", f"module {rename[1]} (", text, flags=re.M)
        if renamed != 1:
            fail(f"no module {rename[0]} in {netlist}")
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
            # at the top every module comes from the netlists
            if level == "top" and "/rtl/" in name and not name.endswith("_pkg.sv"):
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


# Flops and latches as processes with nonblocking updates
STATE = {
    "altos_dff": "always @(posedge {2}) state <= {3};",
    "altos_dff_sr_0": "always @(posedge {2} or posedge {4} or posedge {5})"
                      " if ({5}) state <= 1'b0; else if ({4}) state <= 1'b1; else state <= {3};",
    "altos_latch": "always_latch if ({2}) state = {3};",
}


# The kit's flops are primitives behind an output buffer of 10 ps, which
# keeps the buffered clock tree free of races in an event simulator. Under
# Verilator each such delay is a coroutine per flop, so the flops are
# rewritten as nonblocking processes, which leave the clock tree equally
# free of races at zero delay. Each flop starts at Q low, as the RTL's
# registers do, so that registers without a reset agree with the RTL lane.
def lean_cells(path):
    def primitive(match):
        name, pins = match.group(1), [pin.strip() for pin in match.group(2).split(",")]
        if name.endswith("_err"):
            return ""
        if name not in STATE:
            fail(f"no model for the primitive {name} in {path}")
        initial = "1'b1" if pins[0].endswith("IQN") else "1'b0"
        return f"reg state = {initial};\n\t{STATE[name].format(*pins)}\n\tassign {pins[0]} = state;"

    def lean(match):
        body = re.sub(r"^\s*reg notifier;\n", "", match.group(0), flags=re.M)
        body = re.sub(r"\b(altos_\w+)\s*\(([^;]*)\);", primitive, body)
        return re.sub(r"\bbuf #[\d.]+ \(", "buf (", body)

    text = re.sub(r"^module\s+\w+.*?^endmodule", lean, open(path).read(), flags=re.S | re.M)
    text = re.sub(r"^primitive\s+\w+.*?^endprimitive\n*", "", text, flags=re.S | re.M)
    with open(path, "w") as out:
        out.write(text)


def build(args, netlists, out):
    models = os.path.join(out, "models")
    os.makedirs(models, exist_ok=True)
    cells = os.path.join(models, "cells.v")
    scan_shift.write_cells(cells)
    slim_cells(cells)
    lean_cells(cells)
    files = [cells] + sram_models(models) + sources(args.level) + netlists + [os.path.join(CHECKS, "idle_power_tb.sv")]

    # Tracing is kept for the measured netlists and for the files that
    # instantiate them, since an instance declared where tracing is off
    # takes its whole subtree out of the dump.
    chain = [os.path.join(CHECKS, "idle_power_tb.sv")]
    if args.level == "top":
        design = json.load(open(os.path.join(ROOT, "design.json")))
        chain += [name for name in files if name.endswith(".sv")
                  and re.search(rf"^module\s+{design['bench']['top']}\b", open(name).read(), re.M)]
    control = os.path.join(out, "trace.vlt")
    with open(control, "w") as config:
        config.write("`verilator_config\n")
        for name in files:
            if name not in netlists and name not in chain:
                config.write(f'tracing_off -file "{name}"\n')

    digest = hashlib.sha1()
    for name in files + [control]:
        digest.update(open(name, "rb").read())
    defines = ["+define+EOS_SHADOW"] if args.level == "lane" else []
    digest.update(" ".join(defines + args.verilator.split()).encode())
    stamp = digest.hexdigest()[:16]
    binary = os.path.join(out, "obj", "Vidle_power_tb")
    stamp_file = os.path.join(out, "stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp_file) and open(stamp_file).read() == stamp:
        print("idle_power: simulation model up to date")
        return binary
    print(f"idle_power: building the gate-level testbench with Verilator ({args.jobs} jobs)")
    started = time.monotonic()
    status = run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "-fno-dfg", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"] + defines + args.verilator.split() + [
                  "--timescale", "1ns/1ps", "-j", str(args.jobs), "--top-module", "idle_power_tb",
                  "-Mdir", os.path.join(out, "obj"), control] + files,
                 os.path.join(out, "build.log"), args.timeout)
    if status or not os.path.isfile(binary):
        fail(f"verilator returned {status} (see {out}/build.log)")
    with open(stamp_file, "w") as out_stamp:
        out_stamp.write(stamp)
    print(f"idle_power: built in {time.monotonic() - started:.0f} s")
    return binary


# Runs go at most args.jobs at a time, each a simulation on one thread.
def simulate(binary, out, runs):
    started = time.monotonic()
    waiting = list(runs.items())
    running = {}
    windows = {}
    while waiting or running:
        while waiting and len(running) < args.jobs:
            name, plusargs = waiting.pop(0)
            log = os.path.join(out, name + ".log")
            vcd = os.path.join(out, name + ".vcd")
            if os.path.exists(vcd):
                os.remove(vcd)
            command = [binary] + plusargs + [f"+dump_file={vcd}", "+period_ns=0.941"]
            running[name] = (launch(command, log), log, vcd)
        finished = [name for name, (process, _, _) in running.items() if process.poll() is not None]
        if not finished:
            if time.monotonic() - started > args.timeout:
                fail(f"the runs {', '.join(running)} timed out after {args.timeout} s")
            time.sleep(1)
            continue
        name = finished[0]
        process, log, vcd = running.pop(name)
        status = process.returncode
        text = open(log).read()
        match = re.search(r"^POWER window ([\d.]+) to ([\d.]+) ns, (\d+) core cycles, (\d+) bench errors", text, re.M)
        if status or not match or not os.path.isfile(vcd):
            fail(f"{name} run stopped before the end of its window (exit {status}, see {log})")
        window_start, window_end, cycles, errors = float(match[1]), float(match[2]), int(match[3]), int(match[4])
        if errors:
            fail(f"{name} run has {errors} bench errors by the end of its window (see {log})")
        if args.level == "lane":
            shadow = re.search(r"^SHADOW lane (\d+): (\d+) mismatches in (\d+) judged core cycles", text, re.M)
            if not shadow or int(shadow[2]) or not int(shadow[3]):
                fail(f"{name} run: the netlist's outputs differ from the RTL lane's"
                     f" ({shadow[0] if shadow else 'no comparison'}, see {log})")
        windows[name] = (window_start, window_end, cycles, vcd)
        print(f"idle_power: {name} window {window_start:.3f} to {window_end:.3f} ns, {cycles} core cycles,"
              f" {os.path.getsize(vcd) / 1e6:.0f} MB of activity, {shadow[0] + ', ' if args.level == 'lane' else ''}"
              f"run ended after {time.monotonic() - started:.0f} s")

    # the idle window lies inside the bench's own
    for name in windows:
        if name.startswith("idle"):
            idle_start = re.search(r"^FIGURE idle_start_ns ([\d.]+)", open(os.path.join(out, name + ".log")).read(), re.M)
            if not idle_start or float(idle_start[1]) > windows[name][0]:
                fail(f"the {name} window opens before the bench's idle period")
    return windows


# The measured scope as the dump names it: the lane's netlist beside the
# RTL lanes, or the top's netlist.
def vcd_scope(vcd, level):
    wanted = "idle_power_tb/shadow" if level == "lane" else "idle_power_tb/bench/dut"
    stack = []
    with open(vcd) as dump:
        for line in dump:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if words[:1] == ["$scope"]:
                stack.append(words[2])
                if "/".join(stack) == wanted:
                    return wanted
            elif words[:1] == ["$upscope"]:
                stack.pop()
    fail(f"no scope {wanted} in {vcd}")


UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
HIGH = ord("1")
UNSET = ord("?")


# The dump holds the nets, and read_vcd annotates only pins that a dump
# names, so each net's toggle rate and duty over the window are written
# out here for idle_power.tcl to put on every pin of the net.
def activity(vcd, scope, start_ns, end_ns, path):
    scalars = {}
    vectors = {}
    nets = {}
    stack = []
    size = 0
    tick_ns = None
    dump = open(vcd)
    words = []
    for line in dump:
        words += line.split()
        if not words or words[-1] != "$end":
            continue
        if words[0] == "$timescale":
            match = re.fullmatch(r"(\d+)\s*([a-z]+)", " ".join(words[1:-1]))
            tick_ns = int(match[1]) * UNITS[match[2]]
        elif words[0] == "$scope":
            stack.append(words[2])
        elif words[0] == "$upscope":
            stack.pop()
        elif words[0] == "$var" and "/".join(stack + [""]).startswith(scope + "/"):
            width, code = int(words[2]), words[3]
            name = "/".join(stack[scope.count("/") + 1:] + [words[4]])
            if code not in scalars and code not in vectors:
                if width == 1:
                    scalars[code] = size
                else:
                    vectors[code] = (size, width)
                size += width
            if width == 1:
                nets[name] = scalars[code]
            else:
                left, right = map(int, re.fullmatch(r"\[(\d+):(\d+)\]", words[5]).groups())
                step = 1 if right > left else -1
                for offset, bit in enumerate(range(left, right + step, step)):
                    nets[f"{name}[{bit}]"] = vectors[code][0] + offset
        elif words[0] == "$enddefinitions":
            break
        words = []
    if tick_ns is None or not size:
        fail(f"no timescale or no nets under {scope} in {vcd}")

    # Each bit counts from its value at the window start. The simulation
    # has two states, so x and z do not occur.
    value = bytearray([UNSET] * size)
    since = [0] * size
    high = [0] * size
    toggles = [0] * size
    start = round(start_ns / tick_ns)
    end = round(end_ns / tick_ns)
    first = now = None
    for line in dump:
        head = line[0]
        if head == "#":
            now = int(line[1:])
            if now > end:
                break
            if first is None:
                first = now
                if abs(first - start) > 1:
                    fail(f"{vcd} opens at {first * tick_ns:.3f} ns, the window at {start_ns:.3f} ns")
            continue
        if head == "b":
            bits, code = line[1:].split()
            if code not in vectors:
                continue
            base, width = vectors[code]
            changes = zip(range(base, base + width), bits.rjust(width, "0").encode())
        elif head == "0" or head == "1":
            index = scalars.get(line[1:-1])
            if index is None:
                continue
            changes = ((index, ord(head)),)
        else:
            continue
        for index, new in changes:
            old = value[index]
            if new == old:
                continue
            if old == HIGH:
                high[index] += now - since[index]
            if old != UNSET:
                toggles[index] += 1
            value[index] = new
            since[index] = now
    dump.close()
    if now is None or UNSET in value:
        fail(f"{vcd} has no values for some nets in its window")
    for index in range(size):
        if value[index] == HIGH:
            high[index] += end - since[index]

    seconds = (end - start) * tick_ns * 1e-9
    with open(path, "w") as out:
        for name, index in sorted(nets.items()):
            out.write(f"{name} {toggles[index] / seconds:.6g} {high[index] / (end - start):.6g}\n")
    return path


# Nets of a netlist as STA counts them, one per wire or port bit
def net_count(netlist):
    count = 0
    for left, right, names in re.findall(r"^\s*(?:wire|input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                         open(netlist).read(), re.M):
        bits = abs(int(left) - int(right)) + 1 if left else 1
        count += bits * len(names.split(","))
    return count


# One openroad session per test, the sessions side by side when the jobs
# allow, since each spends most of its time on one thread.
def power(args, sessions, netlists, expected, out):
    started = time.monotonic()
    running = {}
    for name, (scopes, tables) in sessions.items():
        environment = dict(
            os.environ,
            EOS_TOP=args.design, EOS_VERILOG=" ".join(netlists), EOS_SPEF=" ".join(args.spef),
            EOS_SDC=args.sdc, EOS_SCOPES=" ".join(scopes), EOS_ACTIVITY=" ".join(tables),
            EOS_REPORT=os.path.join(out, f"power.{name}"), EOS_THREADS=str(max(1, args.jobs // len(sessions))),
        )
        log = os.path.join(out, f"power.{name}.log")
        running[name] = (launch(["openroad", "-no_init", "-exit", os.path.join(CHECKS, "idle_power.tcl")], log,
                                env=environment), log)
        if len(running) >= args.jobs:
            finish(running[name][0], args.timeout, f"openroad (see {log})")

    figures = {}
    for name, (process, log) in running.items():
        status = finish(process, max(1, args.timeout - (time.monotonic() - started)), f"openroad (see {log})")
        scopes = sessions[name][0]
        lines = [line for line in open(log) if line.startswith("idle_power:")]
        for line in lines:
            print(line.rstrip())
        text = "".join(lines)
        reports = re.findall(r"^idle_power: power of (\S+) in (\S+)$", text, re.M)
        if status or len(reports) != len(scopes):
            fail(f"no power for the {name} runs (exit {status}, see {log})")

        # every net of the design, each scope on its own
        for scope in scopes:
            match = re.search(rf"^idle_power: {re.escape(scope)}: (\d+) of (\d+) nets", text, re.M)
            if not match or int(match[1]) != expected or int(match[2]) != expected:
                fail(f"{name}, {scope}: {match[0] if match else 'no annotation count'}, expected {expected} nets")

        # Standard cells are every group but macros and pads. At the top the
        # lanes are linked flat, so their cells count in the groups.
        total = 0.0
        for scope, path in reports:
            groups = json.load(open(path))
            missing = [group for group in ("Sequential", "Combinational", "Clock", "Macro")
                       if "total" not in groups.get(group, {})]
            if missing:
                fail(f"{path} has no {', '.join(missing)} group")
            cells = sum(groups[group]["total"] for group in ("Sequential", "Combinational", "Clock"))
            print(f"idle_power: {name}: {scope}: standard cells {cells * 1e3:.3f} mW,"
                  f" macros {groups['Macro']['total'] * 1e3:.3f} mW left out")
            total += cells
        figures[name] = total
    print(f"idle_power: power in {time.monotonic() - started:.0f} s")
    return figures


def main():
    global args
    signal.signal(signal.SIGTERM, stop_children)
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=("lane", "top"), required=True,
                        help="lane: the lane's netlist beside each RTL lane of the top's RTL; top: both netlists")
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
        copy, removed = simulation_copy(path, args.out, ("eos_lane", "eos_lane_netlist") if args.level == "lane" else None)
        simulated.append(copy)
        print(f"idle_power: {name} netlist from {odbs[0] if name == 'eos_lane' else args.top_odb},"
              f" {removed} fill, tap and decap cells left out of the simulation")

    # The lane level runs each test once per lane, with the netlist beside
    # that lane.
    tests = {
        "idle": ["+test=idle", f"+window_from_ns={args.idle_from_ns}", f"+window_cycles={args.cycles}"],
        "workload": ["+test=workload", "+window_at_drain", f"+window_cycles={args.cycles}"],
    }
    lanes = range(4) if args.level == "lane" else [None]
    runs = {}
    for test, plusargs in tests.items():
        for lane in lanes:
            runs[test if lane is None else f"{test}.{lane}"] = plusargs + ([] if lane is None else [f"+shadow_lane={lane}"])
    binary = build(args, simulated, args.out)
    windows = simulate(binary, args.out, runs)

    if args.level == "lane":
        args.design = "eos_lane"
        args.sdc = os.path.join(ROOT, "flow/eos_lane.func.sdc")
        measured = f"the lane's netlist ({args.lane_odb}) beside each of the four RTL lanes, the top as RTL"
    else:
        args.design = "eos_top"
        args.sdc = os.path.join(ROOT, "flow/eos_top.func.sdc")
        measured = f"the top's netlist ({args.top_odb}) with the lane's ({args.lane_odb}) in every lane"
    print(f"idle_power: measured {measured}")

    # At the top every lane instance holds its own copy of the lane's nets.
    expected = net_count(netlists["eos_lane"])
    if args.level == "top":
        expected = net_count(netlists["eos_top"]) + len(args.spef[1:]) * expected

    # one power session per test, with an activity table for each run
    sessions = {}
    for name, (window_start, window_end, cycles, vcd) in windows.items():
        started = time.monotonic()
        scope = vcd_scope(vcd, args.level)
        scopes, tables = sessions.setdefault(name.split(".")[0], ([], []))
        tables.append(activity(vcd, scope, window_start, window_end, os.path.join(args.out, name + ".activity")))
        scopes.append(f"g_lane[{name.split('.')[1]}].u_lane" if args.level == "lane" else scope)
        print(f"idle_power: {name} activity read in {time.monotonic() - started:.0f} s")
    figures = power(args, sessions, [netlists["eos_lane"]] + ([netlists["eos_top"]] if "eos_top" in netlists else []),
                    expected, args.out)
    idle, full = figures["idle"] * 1e3, figures["workload"] * 1e3
    if full <= 0:
        fail(f"full-load power of {full:.3f} mW")
    ratio = 100.0 * idle / full
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"CHECK idle_power {verdict} {args.level} level, standard cells at typical over {args.cycles} core cycles:"
          f" idle {idle:.3f} mW, full load {full:.3f} mW, {ratio:.1f}% (limit {args.limit:g}%),"
          f" all {expected} nets annotated in each of {len(windows)} runs")
    sys.exit(verdict != "PASS")


if __name__ == "__main__":
    main()
