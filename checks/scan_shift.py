#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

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
                if line and chains:
                    chains[-1]["members"].append(line)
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
                "members": [],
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


def module_ports(netlist, module):
    with open(netlist) as source:
        text = source.read()
    start = re.search(rf"^module\s+{re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"{netlist}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    order = [name.strip() for name in body[:body.find(");")].split(",")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports or sorted(order) != sorted(ports):
        fail(f"{netlist}: can't read the ports of {module}")
    return order, ports


def port_bit(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def check_ports(ports, module, chains, clock, scan_enable):
    for name in (clock, scan_enable):
        if ports.get(name, ("",))[0] != "input":
            fail(f"{module} has no input {name}")
    for chain in chains:
        for key, direction in (("scan_in", "input"), ("scan_out", "output")):
            base, bit = port_bit(chain[key])
            found, width = ports.get(base, ("", ""))
            bounds = [int(value) for value in re.findall(r"\d+", width)]
            if bit is None:
                present = not bounds
            else:
                present = bool(bounds) and min(bounds) <= bit <= max(bounds)
            if found != direction or not present:
                fail(f"chain {chain['index']}: {module} has no {direction} {chain[key]}")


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


# A chain that ends in a lockup latch changes scan_out while the clock is low, as the
# netlist does. With scan_en at 0 the chains go to x, because capture is not modelled.
def write_stand_in(module, order, ports, chains, clock, scan_enable, output):
    lines = [f"module {module} ({', '.join(order)});"]
    for name in order:
        direction, width = ports[name]
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        register = f"chain_{index}"
        if length == 1:
            shifted = chain["scan_in"]
        else:
            shifted = f"{{{register}[{length - 2}:0], {chain['scan_in']}}}"
        last = f"{register}[{length - 1}]"
        lines += [
            "",
            f"  reg [{length - 1}:0] {register};",
            f"  always @(posedge {clock})",
            f"    {register} <= {scan_enable} === 1'b1 ? {shifted} : {{{length}{{1'bx}}}};",
        ]
        if any(member.startswith("scan_lockup_") for member in chain["members"]):
            lines += [
                f"  reg lockup_{index};",
                "  always @*",
                f"    if (!{clock})",
                f"      lockup_{index} = {last};",
            ]
            last = f"lockup_{index}"
        lines.append(f"  assign {chain['scan_out']} = {'~' if chain['inverting'] else ''}{last};")
    lines.append("endmodule")
    with open(output, "w") as source:
        source.write("\n".join(lines) + "\n")


def write_bench(top, ports, chains, clock, scan_enable, cycles, stimulus, output):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    driven = {clock, scan_enable}
    for chain in chains:
        driven.add(port_bit(chain["scan_in"])[0])

    # every other input is held at 0
    for name, (direction, width) in ports.items():
        lines.append(f"  {'reg' if direction == 'input' else 'wire'} {width} {name};")
        connections.append(f".{name}({name})")
        if direction == "input" and name not in driven:
            lines.append(f"  initial {name} = 0;")
    lines += [
        f"  reg [{len(chains) - 1}:0] stimulus [0:{cycles - 1}];",
        "  reg [8*1024-1:0] samples_name;",
        "  integer cycle;",
        "  integer samples;",
        f"  {top} dut ({', '.join(connections)});",
        "  initial begin",
        "    if (!$value$plusargs(\"samples=%s\", samples_name))",
        "      $fatal(1, \"no +samples= given\");",
        f"    $readmemb(\"{stimulus}\", stimulus);",
        "    samples = $fopen(samples_name, \"w\");",
        f"    {clock} = 0;",
        f"    {scan_enable} = 1;",
    ]
    for chain in chains:
        lines.append(f"    {chain['scan_in']} = 0;")
    half = PERIOD_NS / 2
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for position, chain in enumerate(chains):
        lines.append(f"      {chain['scan_in']} = stimulus[cycle][{position}];")
    outputs = ", ".join(chain["scan_out"] for chain in reversed(chains))
    lines += [
        f"      #{half - 1};",
        f"      $fdisplay(samples, \"%b\", {{{outputs}}});",
        f"      #1 {clock} = 1;",
        f"      #{half} {clock} = 0;",
        "    end",
        "    $fclose(samples);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(output, "w") as source:
        source.write("\n".join(lines) + "\n")


def simulate(name, sources, out):
    program = os.path.join(out, f"{name}.vvp")
    samples_path = os.path.join(out, f"{name}_samples.txt")
    if os.path.exists(samples_path):
        os.remove(samples_path)

    compile_log = os.path.join(out, f"{name}_compile.log")
    started = time.monotonic()
    with open(compile_log, "w") as log:
        result = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb"] + sources,
                                stdout=log, stderr=log)
    if result.returncode != 0:
        fail(f"iverilog failed, see {compile_log}")
    compiled = time.monotonic()

    run_log = os.path.join(out, f"{name}_run.log")
    with open(run_log, "w") as log:
        result = subprocess.run(["vvp", "-n", program, f"+samples={samples_path}"], stdout=log, stderr=log)
    if result.returncode != 0:
        fail(f"vvp exited with {result.returncode}, see {run_log}")
    if not os.path.isfile(samples_path):
        fail(f"no {samples_path}")
    print(f"scan_shift: {name}: compile {compiled - started:.0f} s, simulation {time.monotonic() - compiled:.0f} s")
    with open(samples_path) as source:
        return [line.strip() for line in source if line.strip()]


def first_line(command):
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = result.stdout.strip().splitlines()
    if result.returncode != 0 or not lines:
        fail(f"{' '.join(command)} gave no version")
    return lines[0]


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--extra", nargs="*", default=[], help="models of macros in the netlist")
    parser.add_argument("--stand-in", default="pia_tile", help="module simulated as its chains alone")
    parser.add_argument("--stand-in-netlist", help="netlist that gives the stand-in its ports")
    parser.add_argument("--stand-in-chains", help="chain listing of the stand-in")
    parser.add_argument("--cross-check", action="store_true",
                        help="also shift a stand-in of the top itself and compare it with the netlist")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    print(f"scan_shift: iverilog: {first_line(['iverilog', '-V'])}")
    print(f"scan_shift: vvp: {first_line(['vvp', '-V'])}")
    replacing = arguments.stand_in_netlist or arguments.stand_in_chains
    if replacing and not (arguments.stand_in_netlist and arguments.stand_in_chains):
        fail("--stand-in-netlist and --stand-in-chains go together")
    if replacing and arguments.cross_check:
        fail("--cross-check shifts the top alone")
    inputs = [arguments.netlist, arguments.chains] + arguments.extra
    if replacing:
        inputs += [arguments.stand_in_netlist, arguments.stand_in_chains]
    for path in inputs:
        if not os.path.isfile(path):
            fail(f"{path} not found")
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    model_dir = os.path.join(platform, "verilog/stdcell")
    if not os.path.isdir(model_dir):
        fail(f"{model_dir} not found")

    print(f"scan_shift: netlist {arguments.netlist}, chains {arguments.chains}")
    chains = read_chains(arguments.chains)
    order, ports = module_ports(arguments.netlist, arguments.top)
    check_ports(ports, arguments.top, chains, arguments.clock, arguments.scan_enable)
    os.makedirs(arguments.out, exist_ok=True)
    models = os.path.join(arguments.out, "cells.v")
    count = cell_models(model_dir, models)
    sources = [arguments.netlist, models] + arguments.extra
    for path in arguments.extra:
        print(f"scan_shift: model {path}")

    # each instance of the stand-in is replaced by its chains
    if replacing:
        with open(arguments.netlist) as source:
            text = source.read()
        if re.search(rf"^\s*module\s+{re.escape(arguments.stand_in)}\b", text, re.M):
            fail(f"{arguments.netlist} holds a module {arguments.stand_in} of its own")
        instances = len(re.findall(rf"^\s*{re.escape(arguments.stand_in)}\s+\S+\s*\(", text, re.M))
        if instances == 0:
            fail(f"{arguments.netlist} has no instance of {arguments.stand_in}")
        stand_in_chains = read_chains(arguments.stand_in_chains)
        stand_in_order, stand_in_ports = module_ports(arguments.stand_in_netlist, arguments.stand_in)
        check_ports(stand_in_ports, arguments.stand_in, stand_in_chains, arguments.clock, arguments.scan_enable)
        stand_in = os.path.join(arguments.out, f"{arguments.stand_in}_stand_in.v")
        write_stand_in(arguments.stand_in, stand_in_order, stand_in_ports, stand_in_chains,
                       arguments.clock, arguments.scan_enable, stand_in)
        sources.append(stand_in)
        lengths = ", ".join(str(chain["length"]) for chain in stand_in_chains)
        print(f"scan_shift: {instances} instances of {arguments.stand_in} simulated as chains of {lengths} flops "
              f"from {arguments.stand_in_chains}, ports from {arguments.stand_in_netlist}")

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
    bench = os.path.join(arguments.out, "scan_shift_tb.v")
    write_bench(arguments.top, ports, chains, arguments.clock, arguments.scan_enable, cycles, stimulus, bench)

    samples = simulate("netlist", [bench] + sources, arguments.out)
    if len(samples) != cycles:
        fail(f"{len(samples)} samples for {cycles} cycles")
    if any(len(sample) != len(chains) for sample in samples):
        fail(f"samples of other than {len(chains)} bits")

    # each output against its input delayed by the chain's length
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

    # the same bench on a stand-in of the top, every sample compared, the first cycles' x included
    if arguments.cross_check:
        stand_in = os.path.join(arguments.out, f"{arguments.top}_stand_in.v")
        write_stand_in(arguments.top, order, ports, chains, arguments.clock, arguments.scan_enable, stand_in)
        stand_in_samples = simulate("stand_in", [bench, stand_in], arguments.out)
        differ = [cycle for cycle, (seen, expected) in enumerate(zip(stand_in_samples, samples)) if seen != expected]
        print(f"scan_shift: stand-in against netlist: {len(stand_in_samples)} and {len(samples)} samples "
              f"of {len(chains)} bits, {len(differ)} differ")
        if differ:
            print(f"scan_shift: first difference at cycle {differ[0]}, stand-in {stand_in_samples[differ[0]]}, "
                  f"netlist {samples[differ[0]]}", file=sys.stderr)
        if len(stand_in_samples) != len(samples) or differ:
            fail("the stand-in does not shift as the netlist does")

    print(f"scan_shift: {count} kit cell models, {cycles} shift cycles at {PERIOD_NS:g} ns")
    if failures:
        fail(f"{failures} of {len(chains)} chains do not shift")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
