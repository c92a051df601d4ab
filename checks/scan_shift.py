#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys

ALTERNATING = 100
RANDOM = 100
PERIOD_NS = 10.0


def fail(message):
    print(f"scan_shift: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = []
    header = re.compile(r"chain (\d+) (\S+) (\S+) flops (\d+) inverting (yes|no)$")
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            line = line.strip()
            if not line.startswith("chain "):
                continue
            match = header.match(line)
            if not match:
                fail(f"{path}:{number}: can't parse chain header: {line}")
            chains.append({
                "index": int(match.group(1)),
                "scan_in": match.group(2),
                "scan_out": match.group(3),
                "length": int(match.group(4)),
                "inverting": match.group(5) == "yes",
            })
    if not chains:
        fail(f"{path}: no chain headers")
    for chain in chains:
        if chain["length"] < 1:
            fail(f"{path}: chain {chain['index']} has no flops")
        if chain["inverting"] != (chain["length"] % 2 == 1):
            fail(f"{path}: chain {chain['index']} of {chain['length']} QN flops is listed as "
                 f"{'inverting' if chain['inverting'] else 'not inverting'}")
    return chains


def top_ports(netlist, top):
    with open(netlist) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        fail(f"{netlist}: no ports on {top}")
    return ports


# the kit ships models of its RVT cells only, and the LVT and SLVT cells behave alike
def cell_models(model_dir, output):
    primitives = []
    modules = []
    for name in sorted(os.listdir(model_dir)):
        if not name.endswith(".v"):
            continue
        with open(os.path.join(model_dir, name)) as source:
            text = source.read()
        primitives += re.findall(r"^primitive\b.*?^endprimitive", text, re.M | re.S)
        modules += re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
    if not modules:
        fail(f"no cell models in {model_dir}")
    seen = set()
    with open(output, "w") as models:
        for primitive in primitives:
            name = re.match(r"primitive\s+(\w+)", primitive).group(1)
            if name not in seen:
                seen.add(name)
                models.write(primitive + "\n\n")
        for module in modules:
            name = re.match(r"module\s+(\w+)", module).group(1)
            if name in seen:
                continue
            seen.add(name)
            for flavour in ("R", "L", "SL"):
                models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", module, count=1) + "\n\n")
    return len(modules)


def used_masters(netlists):
    masters = {}
    instance = re.compile(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s+(?:\\\S+|\w+)\s*\(\s*(\S)", re.M)
    for netlist in netlists:
        with open(netlist) as source:
            for master, first in instance.findall(source.read()):
                masters.setdefault(master, set()).add(first == ")")
    return masters


# Verilator can't take the kit's sequential UDPs, so Yosys rebuilds the cells from the SS
# Liberty files. Yosys skips the clock gates, because their state is a statetable, so they
# are written here from that table. The latch is open while CLK is low and holds ENA | SE.
def liberty_models(library_dir, netlists, output):
    masters = used_masters(netlists)
    if not masters:
        fail("no kit cells in the netlists")
    flavours = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
    libraries = []
    for flavour in sorted({master.rsplit("_", 1)[1] for master in masters}):
        found = [os.path.join(library_dir, name) for name in sorted(os.listdir(library_dir))
                 if re.match(rf"asap7sc7p5t_[A-Z]+_{flavours[flavour]}_SS_nldm_\d+\.lib(\.gz)?$", name)]
        if not found:
            fail(f"no SS Liberty files of {flavours[flavour]} cells in {library_dir}")
        libraries += found

    script = os.path.join(os.path.dirname(output), "liberty_models.ys")
    library_models = os.path.join(os.path.dirname(output), "liberty_cells.v")
    with open(script, "w") as commands:
        for library in libraries:
            commands.write(f"read_liberty -ignore_miss_func {library}\n")
        commands.write(f"write_verilog -noattr {library_models}\n")
    log = os.path.join(os.path.dirname(output), "liberty_models.log")
    with open(log, "w") as messages:
        result = subprocess.run(["yosys", "-q", "-s", script], stdout=messages, stderr=messages)
    if result.returncode != 0:
        fail(f"yosys failed, see {log}")
    with open(library_models) as source:
        text = source.read()
    modules = {}
    for module in re.findall(r"^module\s+\w+\b.*?^endmodule", text, re.M | re.S):
        modules[re.match(r"module\s+(\w+)", module).group(1)] = module

    with open(output, "w") as models:
        for master in sorted(masters):
            if master.startswith("ICG"):
                models.write(f"module {master} (GCLK, ENA, SE, CLK);\n"
                             "  output GCLK;\n"
                             "  input ENA, SE, CLK;\n"
                             "  reg IQ;\n"
                             "  always @* if (!CLK) IQ = ENA | SE;\n"
                             "  assign GCLK = CLK & IQ;\n"
                             "endmodule\n\n")
            elif master in modules:
                models.write(modules[master] + "\n\n")
            elif masters[master] == {True}:
                models.write(f"module {master};\nendmodule\n\n")
            else:
                fail(f"no Liberty function for {master}")
    return len(masters)


def port_bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--extra", nargs="*", default=[], help="models of macros in the netlist")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--jobs", type=int, default=4, help="Verilator compile jobs and simulation threads")
    arguments = parser.parse_args()

    tools = {"icarus": ("iverilog", "vvp"), "verilator": ("verilator", "yosys", "make")}[arguments.simulator]
    for tool in tools:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    for path in [arguments.netlist, arguments.chains] + arguments.extra:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    model_dir = os.path.join(platform, "verilog/stdcell" if arguments.simulator == "icarus" else "lib/NLDM")
    if not os.path.isdir(model_dir):
        fail(f"{model_dir} not found")

    chains = read_chains(arguments.chains)
    ports = top_ports(arguments.netlist, arguments.top)
    for name in (arguments.clock, arguments.scan_enable):
        if ports.get(name, ("",))[0] != "input":
            fail(f"{arguments.top} has no input {name}")
    for chain in chains:
        for key, direction in (("scan_in", "input"), ("scan_out", "output")):
            base, bit = port_bit(chain[key])
            if ports.get(base, ("",))[0] != direction:
                fail(f"chain {chain['index']}: {arguments.top} has no {direction} {chain[key]}")

    os.makedirs(arguments.out, exist_ok=True)
    models = os.path.join(arguments.out, "cells.v")
    if arguments.simulator == "icarus":
        count = cell_models(model_dir, models)
    else:
        count = liberty_models(model_dir, [arguments.netlist] + arguments.extra, models)

    # alternating bits, then random ones, then random fill that stays in the chains
    generator = random.Random(arguments.seed)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + ALTERNATING + RANDOM
    streams = []
    for chain in chains:
        bits = [(i + chain["index"]) % 2 for i in range(ALTERNATING)]
        bits += [generator.randint(0, 1) for _ in range(cycles - ALTERNATING)]
        streams.append(bits)
    stimulus = os.path.join(arguments.out, "stimulus.mem")
    with open(stimulus, "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(streams[c][cycle]) for c in reversed(range(len(chains)))) + "\n")

    # every other input is held at 0
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    driven = {arguments.clock, arguments.scan_enable}
    for chain in chains:
        driven.add(port_bit(chain["scan_in"])[0])
    for name, (direction, width) in ports.items():
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
        connections.append(f".{name}({name})")
        if direction == "input" and name not in driven:
            lines.append(f"  initial {name} = 0;")
    lines += [
        f"  reg [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer samples;",
        f"  {arguments.top} dut ({', '.join(connections)});",
        "  initial begin",
        f"    $readmemb(\"{stimulus}\", stimulus);",
        f"    samples = $fopen(\"{os.path.join(arguments.out, 'samples.txt')}\", \"w\");",
        f"    {arguments.clock} = 0;",
        f"    {arguments.scan_enable} = 1;",
    ]
    for chain in chains:
        lines.append(f"    {chain['scan_in']} = 0;")
    half = PERIOD_NS / 2
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for position, chain in enumerate(chains):
        lines.append(f"      {chain['scan_in']} = stimulus[cycle][{position}];")
    lines.append(f"      #{half - 1};")
    outputs = ", ".join(chain["scan_out"] for chain in reversed(chains))
    lines += [
        f"      $fdisplay(samples, \"%b\", {{{outputs}}});",
        f"      #1 {arguments.clock} = 1;",
        f"      #{half} {arguments.clock} = 0;",
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    with open(bench, "w") as source:
        source.write("\n".join(lines) + "\n")

    # simulation
    sources = [bench, arguments.netlist, models] + arguments.extra
    compile_log = os.path.join(arguments.out, "compile.log")
    if arguments.simulator == "icarus":
        program = os.path.join(arguments.out, "sim.vvp")
        compiler = ["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb"] + sources
        simulations = [["vvp", "-n", program]]
    else:
        build = os.path.join(arguments.out, "obj_dir")
        compiler = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
                    "--Mdir", build, "-o", "scan_shift_sim", "-j", str(arguments.jobs),
                    "--threads", str(arguments.jobs), "--timescale", "1ns/1ps",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style"] + sources
        program = os.path.join(build, "scan_shift_sim")
        simulations = [[program, f"+verilator+rand+reset+{value}"] for value in (0, 1)]
    samples_path = os.path.join(arguments.out, "samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)
    with open(compile_log, "w") as log:
        result = subprocess.run(compiler, stdout=log, stderr=log)
    if result.returncode != 0:
        fail(f"{compiler[0]} failed, see {compile_log}")
    run_log = os.path.join(arguments.out, "run.log")
    runs = []
    with open(run_log, "w") as log:
        for index, simulation in enumerate(simulations):
            result = subprocess.run(simulation, stdout=log, stderr=log)
            if result.returncode != 0:
                fail(f"{os.path.basename(simulation[0])} exited with {result.returncode}, see {run_log}")
            if not os.path.isfile(samples_path):
                fail(f"no {samples_path}")
            if len(simulations) > 1:
                with open(samples_path) as source:
                    runs.append(source.read().splitlines())
                os.replace(samples_path, os.path.join(arguments.out, f"samples_{index}.txt"))

    # Verilator has two states, so every flop starts at 0 in one run and at 1 in the other.
    # A bit on which the runs differ is written as x, as Icarus shows it.
    if runs:
        if len(set(map(len, runs))) != 1:
            fail("the runs wrote different numbers of samples")
        with open(samples_path, "w") as merged:
            for lines in zip(*runs):
                if len(set(map(len, lines))) != 1:
                    fail("the runs wrote samples of different widths")
                merged.write("".join(bits[0] if len(set(bits)) == 1 else "x" for bits in zip(*lines)) + "\n")

    # each output against its input delayed by the chain's length
    with open(samples_path) as source:
        samples = [line.strip() for line in source if line.strip()]
    if len(samples) != cycles:
        fail(f"{len(samples)} samples for {cycles} cycles")
    if any(len(sample) != len(chains) for sample in samples):
        fail(f"samples of other than {len(chains)} bits")
    failures = 0
    for position, chain in enumerate(chains):
        length = chain["length"]
        errors = []
        for cycle in range(length, cycles):
            seen = samples[cycle][len(chains) - 1 - position]
            expected = str(streams[position][cycle - length] ^ chain["inverting"])
            if seen != expected:
                errors.append(cycle)
        compared = cycles - length
        print(f"scan_shift: chain {chain['index']} {chain['scan_in']} -> {chain['scan_out']}: "
              f"{length} flops, {'inverting' if chain['inverting'] else 'not inverting'}, "
              f"{compared} bits compared, {len(errors)} wrong")
        if errors:
            failures += 1
            print(f"scan_shift: chain {chain['index']} first wrong bit at cycle {errors[0]}, "
                  f"saw {samples[errors[0]][len(chains) - 1 - position]}", file=sys.stderr)
    print(f"scan_shift: {count} kit cell models, {cycles} shift cycles at {PERIOD_NS:g} ns")
    if failures:
        fail(f"{failures} of {len(chains)} chains do not shift")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
