#!/usr/bin/env python3
"""Drop the short zero-extension tails that the router leaves at a wire's end.

A route such as '( 334020 * ) ( 334017 * 0 )' ends in a 3 nm segment without
extension. KLayout joins it to the segment before and takes its zero
extension for the whole end, so the GDS loses the end cap that the database
has. A tail no longer than the smallest half width (9 nm) lies inside the
previous point's default cap, so dropping it leaves the geometry unchanged.

A tail that is a route statement of its own, such as
'NEW M2 ( 204630 100557 ) ( 204633 * 0 )', is kept: dropping it would leave a
single point, which KLayout does not draw, and the GDS lost that wire
(sign-off's gds/wires on the top of commit ace7ec0).
"""

import re
import sys

HALF_WIDTH = 9
POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
# the keyword that starts a route statement, its layer and any width or style
START = re.compile(r"(?:\bNEW|\bROUTED|\bFIXED|\bCOVER|\bNOSHIELD)\s+\S+(?:\s+\d+)?(?:\s+\+\s+\S+(?:\s+\S+)?)*\s*$")
TAIL = re.compile(POINT + r"(\s+)\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s+0\s*\)(?=\s*(?:;|\+|NEW\s))")


def shorten(match):
    x1, y1, gap, x2, y2 = match.groups()
    moved = [(a, b) for a, b in ((x1, x2), (y1, y2)) if b != "*"]
    if len(moved) != 1 or moved[0][0] == "*" or abs(int(moved[0][0]) - int(moved[0][1])) > HALF_WIDTH:
        return match.group(0)
    if START.search(match.string, max(0, match.start() - 80), match.start()):
        shorten.kept += 1
        return match.group(0)
    shorten.count += 1
    return match.group(0)[:match.start(3) - match.start(0)]


shorten.count = 0
shorten.kept = 0


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = TAIL.sub(shorten, text[start:end])
    with open(target, "w") as out:
        out.write(text[:start] + nets + text[end:])
    print(f"def_tails: {shorten.count} tails of at most {HALF_WIDTH} nm dropped, "
          f"{shorten.kept} that are route statements of their own kept")


if __name__ == "__main__":
    main()
