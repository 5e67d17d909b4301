# -----------------------------------------------------------------------------
# clip_obstructions.py : macro LEF with upper obstructions cut to its outline
# -----------------------------------------------------------------------------

# The abstract writer bloats every obstruction 23 nm beyond the outline,
# which shuts in the 37 nm pins on M3 at the tile's north edge. Only M1 and
# M2, whose rails do reach past the outline, keep the bloat.

import re
import sys

source, target, *layers = sys.argv[1:]
text = open(source).read()

size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
if not size:
    sys.exit(f"clip_obstructions: {source} has no SIZE")
width, height = float(size.group(1)), float(size.group(2))

start = text.find("\n  OBS")
end = text.find("\n  END", start + 1)
if start < 0 or end < 0:
    sys.exit(f"clip_obstructions: {source} has no OBS section")


def clip(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    x0, x1 = max(x0, 0.0), min(x1, width)
    y0, y1 = max(y0, 0.0), min(y1, height)
    return f"{match.group(1)}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;"


parts = re.split(r"(\n\s*LAYER\s+\S+\s*;)", text[start:end])
section = parts[0]
for header, body in zip(parts[1::2], parts[2::2]):
    layer = header.split()[1]
    if layer in layers:
        body = re.sub(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", clip, body)
    section += header + body
open(target, "w").write(text[:start] + section + text[end:])
