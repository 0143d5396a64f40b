"""Global-route overflow and share of GCells above 90% usage, read from a routed database."""

import argparse
import sys

import odb
import openroad

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--limit-pct", type=float, default=5.0)
parser.add_argument("--busy", type=float, default=0.9)
parser.add_argument("--top-layer", default="M7")
arguments = parser.parse_args()

design = openroad.Design(openroad.Tech())
design.readDb(arguments.odb)
block = design.getBlock()
tech = block.getTech()

grid = block.getGCellGrid()
if grid is None:
    sys.exit(f"CONGESTION CHECK FAILED: {arguments.odb} has no GCell grid")

columns = len(grid.getGridX())
rows = len(grid.getGridY())
routing_layers = [layer for layer in tech.getLayers()
                  if layer.getType() == "ROUTING" and 2 <= layer.getRoutingLevel()
                  <= tech.findLayer(arguments.top_layer).getRoutingLevel()]

# A GCell counts as busy when any of its layers is above the share
gcells = 0
busy = 0
overflow = 0
capacity_seen = 0
for column in range(columns):
    for row in range(rows):
        gcells += 1
        worst = 0.0
        for layer in routing_layers:
            capacity = grid.getCapacity(layer, column, row)
            usage = grid.getUsage(layer, column, row)
            capacity_seen += capacity
            if usage > capacity:
                overflow += usage - capacity
            if capacity > 0:
                worst = max(worst, usage / capacity)
        if worst > arguments.busy:
            busy += 1

if capacity_seen == 0:
    sys.exit(f"CONGESTION CHECK FAILED: the GCell grid of {arguments.odb} holds no capacity data")

share = 100.0 * busy / gcells
print(f"gcells {gcells} ({columns} x {rows}), layers M2..{arguments.top_layer}")
print(f"overflow {overflow}")
print(f"gcells above {100 * arguments.busy:.0f}% usage: {busy} ({share:.2f}%)")
if overflow > 0 or share > arguments.limit_pct:
    print("CONGESTION CHECK FAILED")
    sys.exit(1)
print("CONGESTION CHECK PASSED")
