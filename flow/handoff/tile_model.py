#!/usr/bin/env python3
"""Write the measured setup and hold of each input pin into the tile's timing model.

write_timing_model leaves the timing derates out of the setup and hold constraints of input
pins (see flow/handoff/input_checks.tcl, which measures them with the derates set). Each
scalar rise_constraint and fall_constraint of a pin's setup_rising and hold_rising arcs is
replaced by a table over the data pin's transition, from the measured table. Every such arc
must have a measured row, and every measured row must find its arc, or the script stops
without writing.

The output pins keep the capacitance that write_timing_model gives them, the tile's own net
behind each pin: the delay and transition tables are indexed by the whole net's load, so a
timer must add it (setting it to zero made tile 1's mesh_eb hop 58 ps optimistic at SS).

usage: tile_model.py MODEL.lib CHECKS.tsv OUT.lib
"""
import re
import sys

TEMPLATE = "pia_input_slew"


def main(model_path, checks_path, out_path):
    with open(checks_path) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:3] != ["pin", "check", "data"] or len(header) < 4:
            sys.exit(f"{checks_path}: unexpected header {header}")
        slews = header[3:]
        measured = {}
        for number, line in enumerate(f, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{checks_path}:{number}: {len(fields)} fields, expected {len(header)}")
            pin, check, data = fields[:3]
            if check not in ("setup", "hold") or data not in ("rise", "fall"):
                sys.exit(f"{checks_path}:{number}: unexpected check {check} {data}")
            measured[(pin, check, data)] = [float(v) for v in fields[3:]]
    if not measured:
        sys.exit(f"{checks_path}: no rows")

    lines = open(model_path).read().split("\n")
    used = set()
    missing = []
    out = []
    pin = None
    check = None
    i = 0
    while i < len(lines):
        line = lines[i]
        found = re.match(r'\s*pin\("([^"]+)"\) \{', line)
        if found:
            pin = found.group(1)
            check = None
        found = re.match(r"\s*timing_type : (\w+);", line)
        if found:
            check = {"setup_rising": "setup", "hold_rising": "hold"}.get(found.group(1))
        found = re.match(r"(\s*)(rise|fall)_constraint\(scalar\) \{$", line)
        if found and check:
            indent, data = found.groups()
            if not (re.match(r'\s*values\("[^"]*"\);$', lines[i + 1]) and lines[i + 2].strip() == "}"):
                sys.exit(f"{model_path}:{i + 1}: unexpected constraint group")
            key = (pin, check, data)
            if key not in measured:
                missing.append(key)
            else:
                used.add(key)
                values = ", ".join(f"{v:.5f}" for v in measured[key])
                out += [f"{indent}{data}_constraint({TEMPLATE}) {{",
                        f'{indent}  index_1("{", ".join(slews)}");',
                        f'{indent}  values("{values}");',
                        f"{indent}}}"]
                i += 3
                continue
        out.append(line)
        i += 1
    text = "\n".join(out)
    unused = sorted(set(measured) - used)
    if missing:
        sys.exit(f"{model_path}: {len(missing)} constraints without a measurement, first {missing[0]}")
    if unused:
        sys.exit(f"{checks_path}: {len(unused)} measurements without an arc in the model, first {unused[0]}")
    template = (f"  lu_table_template({TEMPLATE}) {{\n"
                f"    variable_1 : constrained_pin_transition;\n"
                f"    index_1(\"{', '.join(slews)}\");\n"
                f"  }}\n")
    first_template = text.find("  lu_table_template(")
    if first_template < 0:
        sys.exit(f"{model_path}: no lu_table_template to put the new one beside")
    text = text[:first_template] + template + text[first_template:]
    with open(out_path, "w") as f:
        f.write(text)
    print(f"tile_model: {len(used)} constraints of {len({k[0] for k in used})} pins written "
          f"as tables over {len(slews)} slews into {out_path}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    main(*sys.argv[1:])
