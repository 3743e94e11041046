# nextpnr-ecp5 pre-route script: the placed location of every cell, so that a route that does not finish can still be analysed
import json
import os

placed = {}
for name, cell in ctx.cells:
    if cell.bel is not None:
        loc = ctx.getBelLocation(cell.bel)
        placed[name] = [loc.x, loc.y, str(cell.type)]

path = os.environ.get("DSO_PLACEMENT", "placement.json")
with open(path, "w") as out:
    json.dump(placed, out)
print(f"placement_dump: {len(placed)} cells written to {path}")

# Connections of the packed netlist, for an estimate of the worst paths
# before routing (flow/place_paths.py). nextpnr reports paths only after a
# finished route.
nets = {}
for name, net in ctx.nets:
    users = []
    for user in net.users:
        users.append([user.cell.name, str(user.port)])
    driver = [net.driver.cell.name, str(net.driver.port)] if net.driver.cell is not None else [None, None]
    nets[name] = [driver, users]

with open(path.replace(".json", "") + "_nets.json", "w") as out:
    json.dump(nets, out)
print(f"placement_dump: {len(nets)} nets written")
