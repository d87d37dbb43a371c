#!/usr/bin/env python3
import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][\w$]*)\s*;")


class ScanError(Exception):
    pass


def fail(message):
    raise ScanError(message)


# NETLISTS
def read_netlist(path):
    modules = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = {"ports": [], "cells": {}}
                modules[match.group(1)] = module
                continue
            if module is None:
                continue
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                module["ports"].append((direction, name, width))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "assign", "wire", "input", "output"):
                module["cells"][match.group(2).lstrip("\\")] = match.group(1)
    return modules


# REFERENCE ORDER
def read_report(path):
    chains = {}
    inverted = set()
    with open(path) as report:
        for number, line in enumerate(report, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) == 4:
                start, end, length = fields[1], fields[2], int(fields[3])
                chains.setdefault(start, {"flops": []})
                chains[start]["end"] = end
                chains[start]["length"] = length
            elif fields[0] == "invert" and len(fields) == 3:
                inverted.add((fields[1], int(fields[2])))
            elif len(fields) == 4 and fields[1].isdigit():
                flops = chains.setdefault(fields[0], {"flops": []})["flops"]
                if int(fields[1]) != len(flops) + 1:
                    fail(f"{path}:{number}: position {fields[1]} out of order")
                flops.append((fields[2], fields[3]))
            else:
                fail(f"{path}:{number}: cannot parse '{line.strip()}'")
    for start, chain in chains.items():
        if "end" not in chain:
            fail(f"{path}: chain from {start} has no chain line")
        if chain["length"] != len(chain["flops"]):
            fail(f"{path}: chain from {start} lists {len(chain['flops'])} flops, its chain line {chain['length']}")
        chain["inverted"] = {position for name, position in inverted if name == start}
    if not chains:
        fail(f"{path}: no chains")
    return chains


def port_bit(name):
    match = re.fullmatch(r"([A-Za-z_]\w*)(?:\[(\d+)\])?", name)
    if not match:
        return None
    return match.group(1), int(match.group(2) or 0)


# Each top-level chain is followed from its scan input through the top's stretches and the
# partitions' chains. A flop is kept with its hierarchical path and the parity of the inverters
# ahead of it, other than the flops' own.
def assemble_chains(top, modules, reports):
    top_chains = reports[top]
    instances = {}
    for instance, cell in modules[top]["cells"].items():
        if cell in reports and cell != top:
            instances[instance] = cell
    assembled = []
    used = set()
    for start in sorted(top_chains, key=lambda name: port_bit(name) or (name, 0)):
        if "/" in start:
            continue
        flops = []
        parity = 0
        level, prefix, name = top, [], start
        visited = set()
        while True:
            key = (level, tuple(prefix), name)
            if key in visited:
                fail(f"chain from {start} loops at {name}")
            if key in used:
                fail(f"chain from {start} reaches {'/'.join(prefix + [name])}, which another chain takes")
            visited.add(key)
            used.add(key)
            chain = reports[level].get(name)
            if chain is None:
                fail(f"chain from {start}: the {level} report has no chain from {name}")
            for position, (flop, cell) in enumerate(chain["flops"], 1):
                if position in chain["inverted"]:
                    parity ^= 1
                flops.append((prefix + [flop], cell, parity))
            if len(chain["flops"]) + 1 in chain["inverted"]:
                parity ^= 1
            end = chain["end"]
            if level != top:
                # Back out to the top, at the partition's scan output.
                name = f"{prefix[0]}/{end}"
                level, prefix = top, []
                continue
            if "/" not in end:
                break
            instance, pin = end.split("/", 1)
            if instance not in instances:
                fail(f"chain from {start} enters {instance}, which is not a partition in the {top} netlist")
            level, prefix, name = instances[instance], [instance], pin
        assembled.append({"start": start, "end": end, "flops": flops, "parity": parity})
    expected = {(top, (), name) for name in top_chains}
    for instance, cell in instances.items():
        expected |= {(cell, (instance,), name) for name in reports[cell]}
    for level, prefix, name in sorted(expected - used):
        fail(f"no top-level chain passes the chain from {'/'.join(list(prefix) + [name])}")
    return assembled


# CELL MODELS
def write_cell_models(work_dir, platform_dir, corner, needed):
    lib_dir = Path(platform_dir) / "lib" / "NLDM"
    liberty_files = []
    for flavor in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            matches = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_2*.lib*"))
            if not matches:
                fail(f"no {group} {flavor} {corner} Liberty file in {lib_dir}")
            liberty_files.append(matches[-1])
    script = work_dir / "cells.ys"
    models = work_dir / "cells.v"
    # The integrated clock gates have a state table only, which read_liberty cannot model, so
    # they are skipped here and come from their own model.
    commands = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}" for path in liberty_files]
    commands.append(f"write_verilog -noattr {models}")
    script.write_text("\n".join(commands) + "\n")
    run(["yosys", "-q", "-l", str(work_dir / "cells.log"), "-s", str(script)], "cell models", 600)
    generated = {MODULE.match(line).group(1) for line in models.read_text().splitlines() if MODULE.match(line)}
    own_models = sorted((REPOSITORY / "sim").glob("*.sv"))
    own = {MODULE.match(line).group(1) for path in own_models for line in path.read_text().splitlines()
           if MODULE.match(line)}
    if generated & own:
        fail(f"cells modelled twice: {' '.join(sorted(generated & own))}")

    # Fill, tap and decap cells have no logic and get empty modules.
    physical = work_dir / "physical_cells.v"
    missing = []
    with open(physical, "w") as stubs:
        for cell in sorted(needed - generated - own):
            if PHYSICAL_ONLY.match(cell):
                stubs.write(f"module {cell} ();\nendmodule\n\n")
            else:
                missing.append(cell)
    if missing:
        fail(f"no model for {len(missing)} cells: {' '.join(missing[:10])}")
    return [models, physical] + own_models


def run(command, step, timeout):
    # The tool runs in its own process group, so that a time-out also stops its compilers.
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   start_new_session=True)
    except FileNotFoundError:
        fail(f"{step}: {command[0]} is not installed")
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        fail(f"{step}: no result within {timeout} s")
    if process.returncode != 0:
        tail = "\n".join(output.splitlines()[-20:])
        fail(f"{step}: {command[0]} exited with {process.returncode}\n{tail}")
    return output


# TESTBENCH
def escaped(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def write_testbench(path, top, ports, chains, cycles, clocks, pattern_file, result_file):
    chain_of_bit = {}
    for index, chain in enumerate(chains):
        chain_of_bit[port_bit(chain["start"])] = index
    flops = [flop for chain in chains for flop in chain["flops"]]
    lines = [
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {len(chains)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int FLOPS = {len(flops)};",
        "",
        "  logic shift_clk = 1'b0;",
        "  logic [CHAINS-1:0] chain_in;",
        "  logic [CHAINS-1:0] pattern [0:CYCLES-1];",
        "  logic [FLOPS-1:0] held;",
        "",
    ]
    connections = []
    outputs = {}
    for direction, name, width in ports:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] {name}_port;")
            connections.append(f"    .{name}({name}_port)")
            outputs[name] = width
            continue
        if name in clocks:
            value = "shift_clk"
        elif name == "scan_en":
            value = "1'b1"
        elif re.search(r"rst_n$", name):
            value = f"{{{width}{{1'b1}}}}"
        else:
            bits = []
            for bit in range(width - 1, -1, -1):
                index = chain_of_bit.get((name, bit))
                bits.append(f"chain_in[{index}]" if index is not None else "1'b0")
            if any(bit != "1'b0" for bit in bits):
                value = "{" + ", ".join(bits) + "}"
            else:
                value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    chain_out = []
    for chain in chains:
        name, bit = port_bit(chain["end"])
        if name not in outputs:
            fail(f"chain from {chain['start']} ends at {chain['end']}, not an output of {top}")
        chain_out.append(f"{name}_port[{bit}]")
    lines += [
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  wire [CHAINS-1:0] chain_out = {" + ", ".join(reversed(chain_out)) + "};",
        "",
        "  // HELD BITS",
    ]
    for index, (path_parts, cell, parity) in enumerate(flops):
        reference = ".".join(["dut"] + [escaped(part) for part in path_parts])
        lines.append(f"  assign held[{index}] = {reference}.QN;")
    lines += [
        "",
        "  // SHIFT",
        "  initial begin",
        "    int result;",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        f"    result = $fopen(\"{result_file}\", \"w\");",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      chain_in = pattern[cycle];",
        "      #5 shift_clk = 1'b1;",
        "      #5 shift_clk = 1'b0;",
        "      $fdisplay(result, \"out %b\", chain_out);",
        "    end",
        "    $fdisplay(result, \"held %b\", held);",
        "    $fdisplay(result, \"done\");",
        "    $fclose(result);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


# SIMULATION
# Icarus keeps four states, so a scan output that two cells drive shows as unknown.
def simulate(args, work_dir, sources, testbench):
    binary = work_dir / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + [str(s) for s in sources]
        + [str(testbench)], "compile", args.timeout)
    return run(["vvp", "-n", str(binary)], "simulation", args.timeout)


# CHECKS
def check(chains, pattern, results, cycles):
    outputs = [line.split()[1] for line in results if line.startswith("out ")]
    held_lines = [line.split()[1] for line in results if line.startswith("held ")]
    if len(outputs) != cycles or len(held_lines) != 1 or "done" not in results:
        fail(f"simulation result incomplete: {len(outputs)} of {cycles} cycles")
    held = held_lines[0][::-1]
    failures = 0
    base = 0
    for index, chain in enumerate(chains):
        length = len(chain["flops"])
        label = f"{chain['start']} -> {chain['end']} ({length} flops)"
        problems = []
        if length == 0:
            problems.append("no flops")
        else:
            # (a) scan output against the pattern, delayed by the chain length
            polarity = (length & 1) ^ chain["parity"]
            wrong_cycles = []
            for cycle in range(length - 1, cycles):
                bit = outputs[cycle][-1 - index]
                expected = pattern[cycle + 1 - length][index] ^ polarity
                if bit != str(expected):
                    wrong_cycles.append(cycle)
            if wrong_cycles:
                problems.append(f"scan_out wrong in {len(wrong_cycles)} of {cycles - length + 1} cycles, "
                                f"first after edge {wrong_cycles[0] + 1}")
            # (b) every flop against its position in the reference order
            wrong_flops = []
            for position, (path_parts, cell, parity) in enumerate(chain["flops"], 1):
                bit = held[base + position - 1]
                expected = pattern[cycles - position][index] ^ (position & 1) ^ parity
                if bit != str(expected):
                    wrong_flops.append((position, ".".join(path_parts), bit))
            if wrong_flops:
                position, name, bit = wrong_flops[0]
                problems.append(f"{len(wrong_flops)} flops hold the wrong bit, first at position {position} "
                                f"({name} holds {bit})")
        base += length
        if problems:
            failures += 1
            print(f"FAIL {label}: {'; '.join(problems)}")
        else:
            print(f"PASS {label}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="sopris_rf")
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--reports", nargs="+", required=True, help="LEVEL=PATH")
    parser.add_argument("--work-dir", required=True)
    parser.add_argument("--platform-dir", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    start_time = time.time()
    work_dir = Path(args.work_dir)
    work_dir.mkdir(parents=True, exist_ok=True)
    try:
        modules = {}
        for path in args.netlists:
            if not Path(path).is_file():
                fail(f"netlist {path} not found")
            modules.update(read_netlist(path))
        if args.top not in modules:
            fail(f"module {args.top} is in none of the netlists")
        reports = {}
        for entry in args.reports:
            level, _, path = entry.partition("=")
            if not Path(path).is_file():
                fail(f"report {path} not found")
            reports[level] = read_report(path)
            if level not in modules:
                fail(f"report {path} is for {level}, which no netlist defines")

        # REFERENCE AGAINST NETLIST
        for level, chains in reports.items():
            listed = {}
            for chain in chains.values():
                for flop, cell in chain["flops"]:
                    listed[flop] = cell
            cells = modules[level]["cells"]
            scan_cells = {name for name, cell in cells.items() if cell.startswith("SDF")}
            absent = sorted(set(listed) - scan_cells)
            unlisted = sorted(scan_cells - set(listed))
            if absent:
                fail(f"{len(absent)} flops of the {level} report are not scan flops of its netlist, first {absent[0]}")
            if unlisted:
                fail(f"{len(unlisted)} scan flops of the {level} netlist are in no chain of its report, first {unlisted[0]}")
        chains = assemble_chains(args.top, modules, reports)
        flop_count = sum(len(chain["flops"]) for chain in chains)
        print(f"{len(chains)} chains, {flop_count} scan flops, longest {max(len(c['flops']) for c in chains)}")

        # PATTERN
        cycles = max(len(chain["flops"]) for chain in chains) + args.extra_cycles
        generator = random.Random(args.seed)
        pattern = [[generator.getrandbits(1) for _ in chains] for _ in range(cycles)]
        pattern_file = work_dir / "pattern.mem"
        pattern_file.write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in pattern))

        # BUILD AND RUN
        needed = set()
        for module in modules.values():
            needed.update(cell for cell in module["cells"].values() if cell not in modules)
        models = write_cell_models(work_dir, args.platform_dir, args.corner, needed)
        testbench = work_dir / "scan_shift_tb.sv"
        result_file = work_dir / "scan_shift.out"
        if result_file.exists():
            result_file.unlink()
        write_testbench(testbench, args.top, modules[args.top]["ports"], chains, cycles, args.clocks,
                        pattern_file.resolve(), result_file.resolve())
        sources = models + [Path(path) for path in args.netlists]
        simulate(args, work_dir, sources, testbench)
        if not result_file.is_file():
            fail("simulation wrote no result")
        results = result_file.read_text().splitlines()
        failures = check(chains, pattern, results, cycles)
    except ScanError as error:
        print(f"FAIL {error}")
        print("SCAN SHIFT FAIL")
        return 1
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("SCAN SHIFT FAIL")
        return 1
    print(f"{cycles} shift cycles, {time.time() - start_time:.0f} s in Icarus")
    if failures:
        print(f"SCAN SHIFT FAIL: {failures} of {len(chains)} chains")
        return 1
    print("SCAN SHIFT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
