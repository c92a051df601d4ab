#!/usr/bin/env python3
"""Copy a DEF for streaming, with the wire ends that KLayout would draw short taken out.

usage: def_wire_ends.py IN.def OUT.def

The router can end a wire with a stub of a few nanometres beyond an interior point, in
line with it and with an extension of its own ("( 409830 * ) ( 409833 * 0 )"). OpenDB
draws each segment with its own ends, so the interior point keeps its half-width
extension past the stub. KLayout draws the path with the stub's end extension only, so
the GDS lacked up to 9 nm of M2 that the database holds, and sign-off's lvs found the
wire missing. A stub whose end lies within the smallest half-width (9 nm) of an interior
point of default extension is covered by that point's extension, so it is left out of
the copy. An interior point with an extension of its own keeps its stub.
"""
import re
import sys

HALF_WIDTH = 9
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def tokens(text):
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        found = POINT.match(text, position)
        if found:
            yield found.group(0), found.groups()
            position = found.end()
            continue
        end = position
        while end < len(text) and not text[end].isspace():
            end += 1
        yield text[position:end], None
        position = end


def covered(items):
    """True if the statement's last point is a stub inside the previous point's extension."""
    if len(items) < 3 or items[-1][0] != "point" or items[-2][0] != "point":
        return False
    end, inner = items[-1], items[-2]
    if end[3] is None or inner[3] is not None:
        return False
    if items[-3][0] == "point":
        start = items[-3]
    elif items[-3][0] == "via" and len(items) >= 4 and items[-4][0] == "point":
        start = items[-4]
    else:
        return False
    along_x = start[2] == inner[2] == end[2] and start[1] != inner[1]
    along_y = start[1] == inner[1] == end[1] and start[2] != inner[2]
    if not (along_x or along_y):
        return False
    stub = abs(end[1] - inner[1]) + abs(end[2] - inner[2])
    return stub + end[3] <= HALF_WIDTH


def main(source, target):
    text = open(source).read()
    head = re.search(r"^NETS \d+ ;$", text, re.M)
    tail = re.search(r"^END NETS$", text, re.M)
    if not head or not tail or tail.start() < head.end():
        sys.exit(f"{source}: no NETS section")
    body = text[head.end():tail.start()]

    out = []
    items = []
    last = None
    dropped = []

    def close():
        nonlocal items
        if covered(items):
            item = items.pop()
            dropped.append((item[1], item[2]))
        out.extend(item[-1] for item in items)
        items = []

    for raw, point in tokens(body):
        if raw in ("NEW", ";") or raw.startswith("+") or raw == "-":
            close()
            out.append(("\n" if raw in ("NEW", "-") else " ") + raw)
            continue
        if point is not None:
            if point[0] == "*" and last is None:
                sys.exit(f"{source}: a point refers to no earlier point: {raw}")
            x = last[0] if point[0] == "*" else int(point[0])
            y = last[1] if point[1] == "*" else int(point[1])
            extension = None if point[2] is None else int(point[2])
            last = (x, y)
            items.append(("point", x, y, extension, " " + raw))
        elif re.match(r"^VIA\w*$", raw) and items:
            items.append(("via", " " + raw))
        else:
            items.append(("other", " " + raw))
    close()

    with open(target, "w") as f:
        f.write(text[:head.end()])
        f.write("".join(out))
        f.write("\n")
        f.write(text[tail.start():])
    for x, y in dropped:
        print(f"def_wire_ends: stub end at ({x / 1000:.3f}, {y / 1000:.3f}) um left out")
    print(f"def_wire_ends: {len(dropped)} stub ends left out, written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(*sys.argv[1:])
