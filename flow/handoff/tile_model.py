#!/usr/bin/env python3
"""Join the measured input checks, output arcs and clock shift into the tile's timing model.

usage: tile_model.py MODEL.lib CHECKS.tsv OUT.lib

CHECKS.tsv is the input_checks table of flow/handoff/input_checks.tcl. The output_arcs and
clock_shift tables of flow/handoff/output_arcs.tcl are taken from beside it, by name, and
must be newer than MODEL.lib. Every arc must find its measured rows and every row its arc,
or the script stops without writing.

OUT.lib holds the late clock-to-output arcs and OUT_min.lib, written beside it, the early
ones. A Liberty cell keeps one timing group per pin pair and type (OpenSTA drops the
second), so a timer reads OUT.lib for max delays and OUT_min.lib for min delays
(read_liberty -max and -min). The input checks are the same in both.
"""
import os
import re
import sys

CHECK_TEMPLATE = "pia_check_slews"
DELAY_TEMPLATE = "pia_output_delay"
TRANSITION_TEMPLATE = "pia_output_transition"


def read_table(path, keys, heading):
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:keys] != heading or len(header) <= keys:
            sys.exit(f"{path}: unexpected header {header}")
        rows = {}
        for number, line in enumerate(f, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                rows[tuple(fields[:keys])] = [float(v) for v in fields[keys:]]
            except ValueError:
                sys.exit(f"{path}:{number}: unreadable value")
    if not rows:
        sys.exit(f"{path}: no rows")
    return [float(v) for v in header[keys:]], rows


def numbers(values):
    return ", ".join(f"{v:.5f}" for v in values)


def table(indent, group, template, index_1, rows, index_2=None):
    lines = [f"{indent}{group}({template}) {{", f'{indent}  index_1("{numbers(index_1)}");']
    if index_2 is not None:
        lines.append(f'{indent}  index_2("{numbers(index_2)}");')
    lines.append(f"{indent}  values(" + ", ".join(f'"{numbers(row)}"' for row in rows) + ");")
    return lines + [f"{indent}}}"]


def rewrite(lines, model_path, measured, delay):
    checks, shifts, arcs, edges, clock_slews, data_slews, loads = measured
    side = {"max": "late", "min": "early"}[delay]
    used_checks = set()
    used_arcs = set()
    missing = []
    out = []
    pin = None
    direction = None
    check = None
    i = 0
    while i < len(lines):
        line = lines[i]
        found = re.match(r'\s*(pin|bus)\("([^"]+)"\) \{', line)
        if found:
            pin = found.group(2) if found.group(1) == "pin" else None
            direction = None
            check = None
        found = re.match(r"\s*direction : (\w+);", line)
        if found:
            direction = found.group(1)

        # the output tables hold the pin's own net, so no capacitance is left for a timer to add
        found = re.match(r"(\s*)capacitance : [\d.]+;$", line)
        if found and pin and direction == "output":
            out.append(f"{found.group(1)}capacitance : 0.0000;")
            i += 1
            continue

        # clock-to-output arcs
        found = re.match(r"(\s*)timing\(\) \{$", line)
        if found and pin and direction == "output":
            indent = found.group(1)
            end = i + 1
            depth = 1
            while depth:
                depth += lines[end].count("{") - lines[end].count("}")
                end += 1
            body = "\n".join(lines[i:end])
            kind = re.search(r"timing_type : (rising_edge|falling_edge);", body)
            if not kind or 'related_pin : "core_clk";' not in body:
                sys.exit(f"{model_path}:{i + 1}: unexpected arc of output {pin}")
            edge = "rise" if kind.group(1) == "rising_edge" else "fall"
            if edges.get(pin) != edge:
                sys.exit(f"{model_path}:{i + 1}: {pin} has a {kind.group(1)} arc, measured {edges.get(pin)}")
            used_arcs.add(pin)
            out += [f"{indent}timing() {{",
                    f'{indent}  related_pin : "core_clk";',
                    f"{indent}  timing_type : {kind.group(1)};"]
            for quantity in ("cell_rise", "rise_transition", "cell_fall", "fall_transition"):
                values = arcs[(pin, edge, delay, quantity)]
                if quantity.startswith("cell_"):
                    rows = [[v + shift for v in values] for shift in shifts[("nominal", side, edge)]]
                    out += table(indent + "  ", quantity, DELAY_TEMPLATE, clock_slews, rows, loads)
                else:
                    out += table(indent + "  ", quantity, TRANSITION_TEMPLATE, loads, [values])
            out.append(f"{indent}}}")
            i = end
            continue

        # input setup and hold, with the capture clock moved by the slew at core_clk
        found = re.match(r"\s*timing_type : (\w+);", line)
        if found:
            check = {"setup_rising": "setup", "hold_rising": "hold"}.get(found.group(1))
        found = re.match(r"(\s*)(rise|fall)_constraint\(scalar\) \{$", line)
        if found and check:
            indent, data = found.groups()
            if not (re.match(r'\s*values\("[^"]*"\);$', lines[i + 1]) and lines[i + 2].strip() == "}"):
                sys.exit(f"{model_path}:{i + 1}: unexpected constraint group")
            key = (pin, check, data)
            if key not in checks:
                missing.append(key)
            else:
                used_checks.add(key)
                if check == "setup":
                    rows = [[v - shift for v in checks[key]] for shift in shifts[("derated", "early", "rise")]]
                else:
                    rows = [[v + shift for v in checks[key]] for shift in shifts[("derated", "late", "rise")]]
                out += table(indent, f"{data}_constraint", CHECK_TEMPLATE, clock_slews, rows, data_slews)
                i += 3
                continue
        out.append(line)
        i += 1
    if missing:
        sys.exit(f"{model_path}: {len(missing)} constraints without a measurement, first {missing[0]}")
    return out, used_checks, used_arcs


def main(model_path, checks_path, out_path):
    suffix = "_input_checks.tsv"
    if not checks_path.endswith(suffix) or not out_path.endswith(".lib"):
        sys.exit(f"expected CHECKS ending in {suffix} and OUT ending in .lib")
    arcs_path = checks_path[:-len(suffix)] + "_output_arcs.tsv"
    shift_path = checks_path[:-len(suffix)] + "_clock_shift.tsv"
    for path in (checks_path, arcs_path, shift_path):
        if not os.path.exists(path):
            sys.exit(f"{path}: not found")
        if os.path.getmtime(path) < os.path.getmtime(model_path):
            sys.exit(f"{path}: older than {model_path}")

    data_slews, checks = read_table(checks_path, 3, ["pin", "check", "data"])
    for pin, check, data in checks:
        if check not in ("setup", "hold") or data not in ("rise", "fall"):
            sys.exit(f"{checks_path}: unexpected check {check} {data}")
    clock_slews, shifts = read_table(shift_path, 3, ["derates", "side", "edge"])
    for derates in ("derated", "nominal"):
        for side in ("late", "early"):
            for edge in ("rise", "fall"):
                if len(shifts.get((derates, side, edge), [])) != len(clock_slews):
                    sys.exit(f"{shift_path}: no {derates} {side} {edge} row")
    loads, arcs = read_table(arcs_path, 4, ["pin", "edge", "delay", "quantity"])
    edges = {pin: edge for pin, edge, delay, quantity in arcs}
    for pin, edge in edges.items():
        for delay in ("max", "min"):
            for quantity in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                if (pin, edge, delay, quantity) not in arcs:
                    sys.exit(f"{arcs_path}: {pin} has no {delay} {quantity}")
    measured = (checks, shifts, arcs, edges, clock_slews, data_slews, loads)

    lines = open(model_path).read().split("\n")
    found = re.match(r"library \((\w+)\) \{$", lines[0])
    if not found:
        sys.exit(f"{model_path}:1: no library group")
    name = found.group(1)
    templates = [f"  lu_table_template({CHECK_TEMPLATE}) {{",
                 "    variable_1 : related_pin_transition;",
                 "    variable_2 : constrained_pin_transition;",
                 f'    index_1("{numbers(clock_slews)}");',
                 f'    index_2("{numbers(data_slews)}");',
                 "  }",
                 f"  lu_table_template({DELAY_TEMPLATE}) {{",
                 "    variable_1 : input_net_transition;",
                 "    variable_2 : total_output_net_capacitance;",
                 f'    index_1("{numbers(clock_slews)}");',
                 f'    index_2("{numbers(loads)}");',
                 "  }",
                 f"  lu_table_template({TRANSITION_TEMPLATE}) {{",
                 "    variable_1 : total_output_net_capacitance;",
                 f'    index_1("{numbers(loads)}");',
                 "  }"]
    first_template = next((k for k, line in enumerate(lines) if line.startswith("  lu_table_template(")), None)
    if first_template is None:
        sys.exit(f"{model_path}: no lu_table_template to put the new ones beside")
    lines = lines[:first_template] + templates + lines[first_template:]

    texts = []
    for delay, path, library in (("max", out_path, name), ("min", out_path[:-4] + "_min.lib", name + "_min")):
        out, used_checks, used_arcs = rewrite(lines, model_path, measured, delay)
        out[0] = f"library ({library}) {{"
        unused = sorted(set(checks) - used_checks)
        if unused:
            sys.exit(f"{checks_path}: {len(unused)} measurements without an arc in the model, first {unused[0]}")
        unused = sorted(set(edges) - used_arcs)
        if unused:
            sys.exit(f"{arcs_path}: {len(unused)} output pins without an arc in the model, first {unused[0]}")
        texts.append((path, "\n".join(out)))
    for path, text in texts:
        with open(path, "w") as f:
            f.write(text)
    print(f"tile_model: {len(used_checks)} input constraints of {len({k[0] for k in used_checks})} pins "
          f"over {len(clock_slews)} clock and {len(data_slews)} data slews, and the clock-to-output arcs "
          f"of {len(used_arcs)} pins over {len(clock_slews)} clock slews and {len(loads)} loads, "
          f"written into {texts[0][0]} (late) and {texts[1][0]} (early)")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
