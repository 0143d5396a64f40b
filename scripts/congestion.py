"""Global-route overflow and share of GCells above 90% usage, read from a routed database.

A GCell's usage is its routing demand over its capacity summed over M2 to M7, as in
OpenROAD's routing congestion map with all layers shown. The worse of the horizontal and
vertical layers, and each layer alone, are printed beside it. With --busy 0.5 on run05's
5_1_grt.odb the check fails, as it must on a crowded grid.
"""

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--limit-pct", type=float, default=5.0)
parser.add_argument("--busy", type=float, default=0.9)
parser.add_argument("--top-layer", default="M7")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()

grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"CONGESTION CHECK FAILED: {arguments.odb} has no GCell grid")

columns = len(grid.getGridX())
rows = len(grid.getGridY())
top_level = tech.findLayer(arguments.top_layer).getRoutingLevel()
layers = [layer for layer in tech.getLayers()
          if layer.getType() == "ROUTING" and 2 <= layer.getRoutingLevel() <= top_level]


def ratio(usage, capacity):
    if capacity == 0:
        return 1.0 if usage > 0 else 0.0
    return usage / capacity


gcells = columns * rows
overflow = 0
busy = 0
busy_direction = 0
busy_layer = {layer.getName(): 0 for layer in layers}
capacity_seen = 0
for column in range(columns):
    for row in range(rows):
        total = [0, 0]
        by_direction = {"HORIZONTAL": [0, 0], "VERTICAL": [0, 0]}
        for layer in layers:
            capacity = grid.getCapacity(layer, column, row)
            usage = grid.getUsage(layer, column, row)
            capacity_seen += capacity
            overflow += max(0, usage - capacity)
            total[0] += usage
            total[1] += capacity
            by_direction[layer.getDirection()][0] += usage
            by_direction[layer.getDirection()][1] += capacity
            if ratio(usage, capacity) > arguments.busy:
                busy_layer[layer.getName()] += 1
        if ratio(*total) > arguments.busy:
            busy += 1
        if max(ratio(*pair) for pair in by_direction.values()) > arguments.busy:
            busy_direction += 1

if capacity_seen == 0:
    sys.exit(f"CONGESTION CHECK FAILED: the GCell grid of {arguments.odb} holds no capacity data")

share = 100.0 * busy / gcells
print(f"gcells {gcells} ({columns} x {rows}), layers M2..{arguments.top_layer}")
print(f"overflow {overflow}")
print(f"gcells above {100 * arguments.busy:.0f}% usage: {busy} ({share:.2f}%)")
print(f"  in the worse direction: {100.0 * busy_direction / gcells:.2f}%")
for name, count in busy_layer.items():
    print(f"  on {name} alone: {100.0 * count / gcells:.2f}%")
if overflow > 0 or share > arguments.limit_pct:
    print("CONGESTION CHECK FAILED")
    sys.exit(1)
print("CONGESTION CHECK PASSED")
