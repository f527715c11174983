#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
FLAVOURS = ("R", "L", "SL")


def fail(message):
    print(f"CHECK scan_shift FAIL {message}")
    sys.exit(1)


# Cell models for every Vt flavour. The kit ships RVT models only, and the
# other flavours have the same function and pins, so they are copies under
# the other suffix. Each primitive is kept once, because the kit's files
# repeat them. Flop and latch outputs get 10 ps of delay, because the kit's
# models have none and a zero-delay clock tree would let a flop see its
# neighbour's new value on the same edge.
def write_cells(path):
    blocks = {}
    for name in sorted(os.listdir(KIT)):
        if not name.endswith(".v") or name == "dff.v":
            continue
        text = open(os.path.join(KIT, name)).read()
        for match in re.finditer(r"^(module|primitive)\s+(\w+).*?^end\1\b", text, re.S | re.M):
            blocks.setdefault(match.group(2), (match.group(1), match.group(0)))
    if not any(name.startswith("SDFH") for name in blocks):
        fail(f"no scan flop model in {KIT}")
    with open(path, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        for name, (kind, body) in blocks.items():
            if kind == "primitive":
                out.write(body + "\n\n")
                continue
            body = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", body)
            for flavour in FLAVOURS:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body) + "\n\n")


def write_netlist(odb, path):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_netlist.tcl")
    environment = dict(os.environ, EOS_ODB=odb, EOS_NETLIST=path)
    result = subprocess.run(
        ["openroad", "-no_init", "-exit", script], env=environment,
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
    )
    if result.returncode or not os.path.isfile(path):
        print(result.stdout[-2000:])
        fail(f"no netlist written from {odb}")


# Macro models without their specify blocks, which Icarus cannot read.
def copy_model(source, directory):
    path = os.path.join(directory, os.path.basename(source))
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", open(source).read(), flags=re.S | re.M)
    with open(path, "w") as out:
        out.write(text)
    return path


def top_ports(netlists, top):
    for path in netlists:
        text = open(path).read()
        match = re.search(rf"^module\s+{re.escape(top)}\b.*?^endmodule", text, re.S | re.M)
        if match:
            ports = []
            for direction, msb, lsb, name in re.findall(
                r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", match.group(0), re.M
            ):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                ports.append((direction, name, width))
            return ports
    fail(f"module {top} not found in {' '.join(netlists)}")


# Scan flops below the top, each hardened block counted once per instance.
def scan_flops(netlists, top):
    modules = {}
    for path in netlists:
        text = open(path).read()
        for match in re.finditer(r"^module\s+([\w$]+).*?^endmodule", text, re.S | re.M):
            cells = re.findall(r"^\s*([\w$]+)\s+(?:\\\S+|[\w$]+)\s*\(", match.group(0), re.M)
            modules[match.group(1)] = [cell for cell in cells if cell != "module"]
    def count(module):
        return sum(1 if cell.startswith("SDFH") else count(cell) if cell in modules else 0 for cell in modules[module])
    return count(top)


def write_bench(path, top, ports, cycles, pattern_file, output_file):
    names = {name: (direction, width) for direction, name, width in ports}
    for needed in ("scan_in", "scan_out", "scan_en"):
        if needed not in names:
            fail(f"{top} has no {needed} port")
    chains = names["scan_in"][1]
    if names["scan_out"][1] != chains:
        fail(f"scan_in has {chains} bits and scan_out {names['scan_out'][1]}")

    # At a level with a scan_clk port the clock muxes must pass it, so the
    # functional clocks stay low. A lane takes the muxed clocks on its own
    # clock ports.
    if "scan_clk" in names:
        clocks = ["scan_clk"]
    else:
        clocks = [name for name, (direction, _) in names.items() if direction == "input" and name.endswith("clk")]
    if not clocks:
        fail(f"{top} has no clock port")

    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    for name, (direction, width) in names.items():
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines.append(f"  reg [{chains - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer file;")
    lines.append("")
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {top} dut (", connections, "  );", ""]
    lines.append("  initial begin")
    for name, (direction, width) in names.items():
        if direction != "input" or name == "scan_in":
            continue
        if name in ("scan_mode", "scan_en") or "rst_n" in name:
            value = f"{{{width}{{1'b1}}}}"
        else:
            value = f"{width}'d0"
        lines.append(f"    {name} = {value};")
    lines += [
        f'    $readmemb("{pattern_file}", pattern);',
        f'    file = $fopen("{output_file}", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #1;",
    ]
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    # scan_out is read late in the cycle, as a tester strobes it before
    # the next rising edge, so that a lock-up latch, which passes the last
    # flop's value on the falling edge, adds no sample.
    lines.append("      #4;")
    lines += [
        '      $fdisplay(file, "%b", scan_out);',
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return chains, clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--odb", action="append", default=[], help="databases, the level's own first")
    parser.add_argument("--netlist", action="append", default=[], help="netlists written already")
    parser.add_argument("--model", action="append", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--limit", type=int, default=400, help="longest chain allowed")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in args.odb + args.netlist + args.model:
        if not os.path.isfile(path):
            fail(f"missing {path}")
    os.makedirs(args.out, exist_ok=True)
    netlists = []
    for odb in args.odb:
        netlists.append(os.path.join(args.out, os.path.basename(odb).replace(".odb", "") + f".{len(netlists)}.v"))
        write_netlist(odb, netlists[-1])
    netlists += args.netlist
    if not netlists:
        fail("no netlist given")
    models = [copy_model(model, args.out) for model in args.model]
    cells = os.path.join(args.out, "cells.v")
    bench = os.path.join(args.out, "scan_tb.v")
    pattern_file = os.path.join(args.out, "pattern.mem")
    output_file = os.path.join(args.out, "scan_out.txt")
    program = os.path.join(args.out, "scan_tb.vvp")
    for stale in (output_file, program):
        if os.path.exists(stale):
            os.remove(stale)

    write_cells(cells)
    ports = top_ports(netlists, args.top)
    chains, clocks = write_bench(bench, args.top, ports, args.cycles, pattern_file, output_file)

    # one random stream per chain, so that swapped or merged chains show
    generator = random.Random(1)
    pattern = [[generator.randrange(2) for _ in range(chains)] for _ in range(args.cycles)]
    with open(pattern_file, "w") as out:
        for row in pattern:
            out.write("".join(str(bit) for bit in reversed(row)) + "\n")

    print(f"scan_shift: {args.top}, {chains} chains, {args.cycles} shift cycles on {' '.join(clocks)}")
    try:
        # the kit's edge-sensitive ifnone paths draw one line each
        compile = subprocess.run(
            ["iverilog", "-g2012", "-o", program, "-s", "scan_tb", bench, cells] + models + netlists,
            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.timeout,
        )
        for line in compile.stdout.splitlines():
            if "ifnone with an edge-sensitive path" not in line:
                print(line)
        if compile.returncode:
            fail(f"iverilog returned {compile.returncode}")
        subprocess.run(["vvp", "-n", program], check=True, timeout=args.timeout, stdout=subprocess.DEVNULL)
    except subprocess.CalledProcessError as error:
        fail(f"simulation stopped: {' '.join(error.cmd[:2])} returned {error.returncode}")
    except subprocess.TimeoutExpired as error:
        fail(f"simulation timed out after {error.timeout} s")
    if not os.path.isfile(output_file):
        fail("simulation wrote no scan_out trace")
    rows = [line.strip() for line in open(output_file) if line.strip()]
    if len(rows) != args.cycles or any(len(row) != chains for row in rows):
        fail(f"scan_out trace has {len(rows)} rows, {args.cycles} expected")

    # A chain of L flops shows unknown values for L - 1 samples, then the
    # pattern delayed by L - 1 samples and inverted when L is odd.
    lengths = []
    failures = []
    for chain in range(chains):
        stream = [row[chains - 1 - chain] for row in rows]
        delay = 0
        while delay < len(stream) and stream[delay] not in "01":
            delay += 1
        length = delay + 1
        compared = args.cycles - delay
        if compared < 64:
            failures.append(f"chain {chain}: no pattern at scan_out within {args.cycles} cycles")
            continue
        inversion = length % 2
        wrong = [
            k for k in range(delay, args.cycles)
            if stream[k] != str(pattern[k - delay][chain] ^ inversion)
        ]
        if wrong:
            failures.append(
                f"chain {chain}: {len(wrong)} of {compared} bits wrong for a length of {length},"
                f" first at shift {wrong[0]}"
            )
            continue
        if length > args.limit:
            failures.append(f"chain {chain}: {length} flops, more than {args.limit}")
        lengths.append(length)
        print(f"chain {chain}: {length} flops, {'inverted' if inversion else 'not inverted'}, {compared} bits checked")

    flops = scan_flops(netlists, args.top)
    for line in failures:
        print(line)
    if failures:
        fail(f"{len(failures)} of {chains} chains broken")
    if sum(lengths) != flops:
        fail(f"chains hold {sum(lengths)} of the {flops} scan flops in the netlist")
    print(
        f"CHECK scan_shift PASS {chains} chains, {sum(lengths)} of {flops} scan flops,"
        f" lengths {min(lengths)} to {max(lengths)}"
    )


if __name__ == "__main__":
    main()
