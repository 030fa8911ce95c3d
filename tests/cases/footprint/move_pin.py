#!/usr/bin/env python3
"""Copy of an abstract with one pin moved, for the footprint check's failing case"""

import re
import sys

source, pin, offset, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
text = open(source).read()
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not block:
    sys.exit(f"move_pin: {source} has no pin {pin}")


# Move every rectangle of the pin up by the offset
def move(found):
    x0, y0, x1, y1 = (float(value) for value in found.group(1).split())
    return f"RECT  {x0:g} {y0 + offset:g} {x1:g} {y1 + offset:g} ;"


moved = re.sub(r"RECT\s+([-\d.\s]+?)\s*;", move, block.group(0))
open(out, "w").write(text[:block.start()] + moved + text[block.end():])
print(f"move_pin: {pin} moved by {offset:g} um into {out}")
