import os
import sys
from collections import Counter, defaultdict

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_image import write_png  # noqa: E402

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
SCALE = 2  # pixels a gcell
GAP = 4  # pixels between layers


def colour(ratio):
    """White when empty, through yellow at 70% to red at full and black above."""
    if ratio > 1.0:
        return (0, 0, 0)
    if ratio < 0.7:
        shade = int(255 * (1 - ratio / 0.7 * 0.6))
        return (255, 255, shade)
    fall = int(255 * (1 - (ratio - 0.7) / 0.3))
    return (255, fall, 0)


def read_guides(path):
    guides = []
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 5 and fields[4] in LAYERS:
                guides.append((fields[4], *map(int, fields[:4])))
    return guides


def main(odb_path, guide_path, png_path, report_path):
    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()
    guides = read_guides(guide_path)
    gcell = Counter(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in guides).most_common(1)[0][0]
    columns = die.dx() // gcell + 1
    rows = die.dy() // gcell + 1

    # DEMAND
    # A net's guide covering a gcell uses one track of that layer across it.
    demand = {layer: defaultdict(int) for layer in LAYERS}
    for layer, x0, y0, x1, y1 in guides:
        for column in range(x0 // gcell, (x1 - 1) // gcell + 1):
            for row in range(y0 // gcell, (y1 - 1) // gcell + 1):
                demand[layer][(column, row)] += 1

    # CAPACITY
    # The bare track count across a gcell. Straps and SRAM obstructions are not
    # taken off, so the global router's own overflow figures are the verdict.
    capacity = {}
    for layer in LAYERS:
        pitch = tech.findLayer(layer).getPitch()
        capacity[layer] = max(1, gcell // pitch)

    width = columns * SCALE
    height = (rows * SCALE + GAP) * len(LAYERS)
    pixels = bytearray(b"\x80" * (width * height * 3))
    with open(report_path, "w") as report:
        for index, layer in enumerate(LAYERS):
            top = index * (rows * SCALE + GAP)
            ratios = []
            for column in range(columns):
                for row in range(rows):
                    ratio = demand[layer][(column, row)] / capacity[layer]
                    ratios.append(ratio)
                    rgb = bytes(colour(ratio))
                    for dy in range(SCALE):
                        y = top + (rows - 1 - row) * SCALE + dy
                        start = (y * width + column * SCALE) * 3
                        pixels[start:start + SCALE * 3] = rgb * SCALE
            ratios.sort()
            report.write(f"{layer}  {capacity[layer]:3d} tracks a gcell  demand over tracks: "
                         f"median {ratios[len(ratios) // 2]:.2f}  99th {ratios[int(len(ratios) * 0.99)]:.2f}  "
                         f"max {ratios[-1]:.2f}  gcells over 0.9: {sum(r > 0.9 for r in ratios)}\n")
    write_png(png_path, width, height, pixels)


if __name__ == "__main__":
    main(*sys.argv[1:5])
