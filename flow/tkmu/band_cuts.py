# -----------------------------------------------------------------------------
# band_cuts.py : routed wires across each band at every tile channel
# -----------------------------------------------------------------------------

# python3 band_cuts.py FINAL.DEF REPORT
# Counts, at the middle of every channel between tiles, the signal nets
# whose horizontal wires cross the north band and the south band, by
# layer, against the tracks that the band's height gives each layer.

import collections
import re
import sys

HORIZONTAL_PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}

text = open(sys.argv[1]).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
die_height = int(die.group(4)) / units

tiles = []
for match in re.finditer(r"-\s+\S+\s+tkmu_tile\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
    tiles.append((int(match.group(1)) / units, int(match.group(2)) / units))
tiles.sort()
if len(tiles) < 2:
    sys.exit("band_cuts: fewer than two tiles in the DEF")
macro = re.search(r"MACRO tkmu_tile.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
tile_width = 28.836 if macro is None else float(macro.group(1))
tile_height = 97.2 if macro is None else float(macro.group(2))
tile_y0 = tiles[0][1]
tile_y1 = tile_y0 + tile_height
cuts = [(left[0] + tile_width + right[0]) / 2 for left, right in zip(tiles, tiles[1:])]
bands = {"south": (0.0, tile_y0), "north": (tile_y1, die_height)}

nets_section = text[text.index("\nNETS"):text.index("END NETS")]
crossing = collections.defaultdict(set)
for net_text in nets_section.split(";\n"):
    name = re.match(r"\s*-\s+(\S+)", net_text)
    if not name:
        continue
    for route in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(?:\d+\s+)?((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+-?\d+)?\s*\)\s*)+)", net_text):
        layer = route.group(1)
        if layer not in HORIZONTAL_PITCH:
            continue
        points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", route.group(2))
        previous = None
        for x, y in points:
            x = previous[0] if x == "*" else int(x) / units
            y = previous[1] if y == "*" else int(y) / units
            if previous is not None and previous[1] == y:
                low, high = sorted((previous[0], x))
                for index, cut in enumerate(cuts):
                    if low < cut < high:
                        for band, (bottom, top) in bands.items():
                            if bottom <= y <= top:
                                crossing[(band, index, layer)].add(name.group(1))
            previous = (x, y)

lines = ["band   cut  x_um     " + "  ".join(f"{layer:>11}" for layer in HORIZONTAL_PITCH) + "        nets"]
for band, (bottom, top) in bands.items():
    tracks = {layer: int((top - bottom) / pitch) for layer, pitch in HORIZONTAL_PITCH.items()}
    for index, cut in enumerate(cuts):
        counts = [len(crossing[(band, index, layer)]) for layer in HORIZONTAL_PITCH]
        nets = set().union(*(crossing[(band, index, layer)] for layer in HORIZONTAL_PITCH))
        cells = "  ".join(f"{count:>5}/{tracks[layer]:<5}" for count, layer in zip(counts, HORIZONTAL_PITCH))
        lines.append(f"{band:<6} {index:>3}  {cut:7.2f}  {cells}  {len(nets):>10}")
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
