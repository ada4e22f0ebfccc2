"""Global-route usage by layer over square bins, from a database's routing guides.

Run as: openroad -python -exit scripts/route_usage.py -- DB [BIN_UM] [X0 Y0 X1 Y1]

A guide that spans n routing cells along its layer's direction stands for a wire across n - 1 cell
edges, as the global router counts it. That length is spread over the bins it crosses and set
against the layer's raw track count in a bin, with no adjustment and no blockage taken off, so
that runs can be compared with each other. A layer's map and its highest bin are printed.
"""

import collections
import sys

import odb

if "--" not in sys.argv or len(sys.argv) - sys.argv.index("--") not in (2, 3, 7):
    sys.exit("usage: openroad -python -exit scripts/route_usage.py -- DB [BIN_UM] [X0 Y0 X1 Y1]")
args = sys.argv[sys.argv.index("--") + 1:]
bin_um = float(args[1]) if len(args) > 1 else 10.0
window = [float(value) for value in args[2:6]] if len(args) > 2 else None

db = odb.dbDatabase.create()
odb.read_db(db, args[0])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

pitches = {}
for grid in block.getTrackGrids():
    layer = grid.getTechLayer()
    horizontal = layer.getDirection() == "HORIZONTAL"
    coordinates = grid.getGridY() if horizontal else grid.getGridX()
    if len(coordinates) > 1:
        span = (coordinates[-1] - coordinates[0]) / dbu
        pitches[layer.getName()] = (span / (len(coordinates) - 1), horizontal)

grid = block.getGCellGrid()
cells = grid.getGridX() if grid else []
if len(cells) < 2:
    sys.exit(f"route usage: {args[0]} has no routing cell grid")
cell_um = (cells[1] - cells[0]) / dbu

usage = collections.defaultdict(collections.Counter)
guides = 0
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in pitches:
            continue
        guides += 1
        box = guide.getBox()
        x0, y0, x1, y1 = (value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        horizontal = pitches[layer][1]
        length = (x1 - x0) if horizontal else (y1 - y0)
        wire = length - cell_um
        if wire < cell_um / 2:
            continue
        steps = max(1, int(length / (bin_um / 20)))
        for step in range(steps):
            fraction = (step + 0.5) / steps
            x = x0 + (x1 - x0) * fraction if horizontal else (x0 + x1) / 2
            y = (y0 + y1) / 2 if horizontal else y0 + (y1 - y0) * fraction
            usage[layer][(int(x // bin_um), int(y // bin_um))] += wire / steps
if guides == 0:
    sys.exit(f"route usage: {args[0]} holds no routing guides")

die = block.getDieArea()
columns = range(int(die.xMax() / dbu // bin_um) + 1)
rows = range(int(die.yMax() / dbu // bin_um), -1, -1)
if window:
    columns = [i for i in columns if window[0] <= i * bin_um < window[2]]
    rows = [j for j in rows if window[1] <= j * bin_um < window[3]]
for layer in sorted(usage, key=lambda name: int(name[1:])):
    pitch = pitches[layer][0]
    capacity = bin_um / pitch * bin_um
    percent = {key: 100 * value / capacity for key, value in usage[layer].items()}
    inside = {key: value for key, value in percent.items() if key[0] in columns and key[1] in rows}
    top = max(inside.items(), key=lambda item: item[1], default=((0, 0), 0.0))
    print(f"{layer}: highest {top[1]:.0f}% of raw tracks in the {bin_um:g} um bin at "
          f"({top[0][0] * bin_um:g}, {top[0][1] * bin_um:g})")
    for j in rows:
        print(f"{j * bin_um:6.0f} " + "".join(f"{min(999, percent.get((i, j), 0)):4.0f}" for i in columns))
