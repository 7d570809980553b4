#!/usr/bin/env python3
"""Drop short zero-extension stubs from a routed DEF, in place.

The router ends some wires with a point a few nm past the last one, with an
extension of 0, e.g. '( 200640 * ) ( 200637 * 0 )'. The database draws the
segment before it with its usual half-width extension and the stub inside
that, while KLayout's DEF reader joins both into one path that ends at the
stub with no extension. The GDS then lacks the last 6 nm of the wire, and
sign-off's LVS reports the database's wire end missing from it (13 such
ends on the clean build's timing round). A stub shorter than the half width
of the layer's narrowest wire, after a point with the usual extension, lies
inside the segment before it; where it also ends its statement, so that no
via stands on it, it is dropped and the wire keeps its extension in both
readings.

Usage: def_stubs.py FILE.def
"""
import re
import sys

HALF_WIDTH = 9  # database units (nm): half of ASAP7's 18 nm M2 to M3 wire
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(\s+-?\d+)?\s*\)")


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    path = sys.argv[1]
    with open(path) as file:
        lines = file.readlines()
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"def_stubs: {path} has no NETS section")
    dropped = 0
    last = None  # last point of the current routing statement, as (x, y)
    run = 0  # points on the present layer up to the last, a via counting as one
    extended = True  # whether the last point keeps the default extension
    for number in range(start + 1, end):
        line = lines[number]
        # a net, its routing and each NEW start a statement
        if re.match(r"\s*(- |\+ ROUTED |NEW )", line):
            last = None
            run = 0
        pieces = []
        position = 0
        for match in POINT.finditer(line):
            x, y, extension = match.groups()
            x = last[0] if x == "*" and last else x
            y = last[1] if y == "*" and last else y
            if x == "*" or y == "*":
                sys.exit(f"def_stubs: line {number + 1}: a point with '*' opens a statement")
            x, y = int(x), int(y)
            between = line[position:match.start()]
            if re.search(r"\bVIA|\bvia", between) or re.search(r"\S", between) and last is not None:
                run = 1
            # Only a stub that ends a segment lies inside that segment, and
            # only one that ends its statement carries no via.
            rest = line[match.end():].strip()
            following = lines[number + 1].lstrip() if number + 1 < len(lines) else ""
            ends = rest == ";" or rest == "" and re.match(r"(NEW |- |END )", following)
            stub = (extension is not None and int(extension) == 0 and run >= 2 and ends and extended
                    and not re.search(r"\S", between) and abs(x - last[0]) + abs(y - last[1]) < HALF_WIDTH)
            if stub:
                pieces.append(between.rstrip(" ") + " ")
                dropped += 1
            else:
                pieces.append(line[position:match.end()])
                last = (x, y)
                extended = extension is None
                run += 1
            position = match.end()
        pieces.append(line[position:])
        lines[number] = "".join(pieces)
    with open(path, "w") as file:
        file.writelines(lines)
    print(f"def_stubs: {dropped} zero-extension stubs dropped from {path}")


if __name__ == "__main__":
    main()
