"""Global-route overflow and share of GCells above 90% usage, read from a routed database.

A GCell's usage is its routing demand over its capacity, as in OpenROAD's routing congestion
map, where blockages count as demand. Requirement 6 is judged on overflow and on each
direction alone: the horizontal layers of M2 to M7 summed, then the vertical ones summed. The
all-layer sum, the worse of the two directions and each layer alone are printed beside them
and not judged. With --busy 0.5 the check fails, as it must on a crowded grid, on both
/var/cache/mvv-build/flow10/results/asap7/mvv/base/5_1_grt.odb and
/var/cache/mvv-build/flow11/results/asap7/mvv/base/5_1_grt.odb.
"""

import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--limit-pct", type=float, default=5.0)
parser.add_argument("--busy", type=float, default=0.9)
parser.add_argument("--top-layer", default="M7")
arguments = parser.parse_args()


def fail(message):
    print(f"CONGESTION CHECK FAILED: {message}")
    sys.exit(1)


def ratio(usage, capacity):
    if capacity == 0:
        return 1.0 if usage > 0 else 0.0
    return usage / capacity


# read_db aborts the interpreter on a missing file rather than raising
if not os.access(arguments.odb, os.R_OK):
    fail(f"cannot read {arguments.odb}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
if database.getChip() is None:
    fail(f"{arguments.odb} holds no design")
block = database.getChip().getBlock()
tech = database.getTech()

grid = block.getGCellGrid()
if grid is None:
    fail(f"{arguments.odb} has no GCell grid")

top = tech.findLayer(arguments.top_layer)
if top is None or top.getType() != "ROUTING":
    fail(f"{arguments.top_layer} is not a routing layer")
layers = [layer for layer in tech.getLayers()
          if layer.getType() == "ROUTING" and 2 <= layer.getRoutingLevel() <= top.getRoutingLevel()]
directions = ("HORIZONTAL", "VERTICAL")
for layer in layers:
    if layer.getDirection() not in directions:
        fail(f"{layer.getName()} has no preferred direction")
for direction in directions:
    if not any(layer.getDirection() == direction for layer in layers):
        fail(f"no {direction.lower()} layer between M2 and {arguments.top_layer}")

# Usage over capacity of every GCell
columns = len(grid.getGridX())
rows = len(grid.getGridY())
gcells = columns * rows
overflow = 0
capacity_seen = 0
busy_all = 0
busy_either = 0
busy_direction = {direction: 0 for direction in directions}
busy_layer = {layer.getName(): 0 for layer in layers}
for column in range(columns):
    for row in range(rows):
        total = [0, 0]
        by_direction = {direction: [0, 0] for direction in directions}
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
            busy_all += 1
        either = False
        for direction in directions:
            if ratio(*by_direction[direction]) > arguments.busy:
                busy_direction[direction] += 1
                either = True
        if either:
            busy_either += 1

if capacity_seen == 0:
    fail(f"the GCell grid of {arguments.odb} holds no capacity data")


def share(count):
    return 100.0 * count / gcells


# Report
print(f"gcells {gcells} ({columns} x {rows}), layers M2..{arguments.top_layer}, "
      f"limit {arguments.limit_pct:g}% above {100 * arguments.busy:g}% usage")
print(f"judged    overflow {overflow}")
failures = [] if overflow == 0 else [f"overflow {overflow}"]
for direction in directions:
    names = ",".join(layer.getName() for layer in layers if layer.getDirection() == direction)
    figure = share(busy_direction[direction])
    print(f"judged    {direction.lower():<10} ({names}) {busy_direction[direction]:6d} gcells {figure:6.2f}%")
    if figure > arguments.limit_pct:
        failures.append(f"{direction.lower()} {figure:.2f}% over {arguments.limit_pct:g}%")
print(f"reported  all layers            {busy_all:6d} gcells {share(busy_all):6.2f}%")
print(f"reported  either direction      {busy_either:6d} gcells {share(busy_either):6.2f}%")
for name, count in busy_layer.items():
    print(f"reported  {name} alone              {count:6d} gcells {share(count):6.2f}%")
if failures:
    fail(", ".join(failures))
print("CONGESTION CHECK PASSED")
