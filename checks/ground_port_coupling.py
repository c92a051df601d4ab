#!/usr/bin/env python3
"""Copy a block's SPEF with every coupling capacitor that touches a port node grounded.

usage: ground_port_coupling.py IN.spef OUT.spef

OpenSTA drops a coupling capacitor at a port node when the SPEF is read into a level above
with read_spef -path, so a tile's output nets lost up to 14 fF in flat timing. Timing
without crosstalk grounds coupling capacitors anyway, so each one that touches a port is
written as a ground capacitor on the net's own node.
"""
import sys


def main(source, target):
    nets = grounded = 0
    net = None
    section = None
    own = set()
    with open(source) as lines, open(target, "w") as out:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if fields and fields[0] == "*D_NET":
                if len(fields) != 3:
                    sys.exit(f"{source}:{number}: unexpected net line: {line.strip()}")
                net, section, own = fields[1], None, set()
                nets += 1
            elif fields and fields[0] in ("*CONN", "*CAP", "*RES", "*END"):
                section = fields[0]
            elif section == "*CONN" and fields and fields[0] in ("*P", "*I"):
                own.add(fields[1])
            elif section == "*CAP" and fields:
                if len(fields) == 4:
                    ends = fields[1:3]
                    if any(":" not in end for end in ends):
                        mine = [end for end in ends if end in own or end.startswith(net + ":")]
                        if len(mine) != 1:
                            sys.exit(f"{source}:{number}: coupling capacitor not on net {net}: {line.strip()}")
                        line = f"{fields[0]} {mine[0]} {fields[3]}\n"
                        grounded += 1
                elif len(fields) != 3:
                    sys.exit(f"{source}:{number}: unexpected capacitor line: {line.strip()}")
            out.write(line)
    if nets == 0:
        sys.exit(f"{source}: no *D_NET")
    print(f"ground_port_coupling: {grounded} coupling capacitors at ports grounded over {nets} nets, written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
