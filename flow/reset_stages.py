# nextpnr-ecp5 pre-route script: each Ethernet reset stage moved to a free slice amid its loads
import os
import re

# Fixed on flop sites before packing, the reset copies stopped nextpnr-ecp5 0.11 in its
# first refinement on 'slot == nullptr' (arch.h:585), so each copy feeds a stage flop,
# which is moved here. A flop whose data come from a LUT keeps the LUT's slice route
# when it is moved, and its data input cannot be routed, so a copy may feed flops only.
# A copy's stage is the one flop of the copy's clock that it feeds. Synthesis merges the
# synchronizer's own output into one copy, which then also feeds the clock status's
# synchronizer in the control clock.
COPY = re.compile(os.environ.get("DSO_RESET_COPIES", r"^u_reset\.eth_tx_sync\.g_copy\.g_bit\[\d+\]\.copy"))
COPIES = 3
REACH = 40

slices = set()
for bel in ctx.getBels():
    name = str(bel)
    if name.endswith(".FF0") and "/SLICE" in name:
        slices.add(name[:-len(".FF0")])


# The four slices of a tile share their clock and set or reset selection, so a free
# slice may still refuse the flop
def free_slices(x, y):
    for letter in "ABCD":
        site = f"X{x}/Y{y}/SLICE{letter}"
        if site in slices and all(ctx.checkBelAvail(f"{site}.{bel}") for bel in ("FF0", "FF1", "K0", "K1")):
            yield f"{site}.FF0"


copies = []
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_FF" and COPY.match(name):
        copies.append(name)
if len(copies) != COPIES:
    raise RuntimeError(f"reset_stages: {len(copies)} flops match {COPY.pattern}, expected {COPIES}")

stages = []
for name in sorted(copies):
    copy = ctx.cells[name]
    clock = str(copy.ports["CLK"].net.name)
    fed = []
    for user in copy.ports["Q"].net.users:
        if str(user.cell.type) != "TRELLIS_FF" or str(user.port) not in ("M", "DI"):
            raise RuntimeError(f"reset_stages: {name} feeds {user.cell.name}.{user.port}, not a flop's data")
        if str(user.cell.ports["CLK"].net.name) == clock:
            fed.append(user.cell.name)
    if len(fed) != 1:
        raise RuntimeError(f"reset_stages: {name} feeds {len(fed)} flops of its own clock, expected one stage")
    stages.append(fed[0])

# The point that bounds the longest Manhattan distance to the loads is the middle of
# their bounding box in the rotated coordinates x + y and x - y. The free slices of the
# first ring around it that takes the flop and of two rings more are compared, and the
# flop stays where the placer put it if none of them brings its farthest load nearer.
def farthest(loads, x, y):
    return max(abs(x - lx) + abs(y - ly) for lx, ly in loads)


for name in stages:
    cell = ctx.cells[name]
    loads = []
    for user in cell.ports["Q"].net.users:
        loc = ctx.getBelLocation(user.cell.bel)
        loads.append((loc.x, loc.y))
    if not loads:
        raise RuntimeError(f"reset_stages: {name} has no load")
    sums = [x + y for x, y in loads]
    differences = [x - y for x, y in loads]
    u = (min(sums) + max(sums)) / 2
    v = (min(differences) + max(differences)) / 2
    tx, ty = round((u + v) / 2), round((u - v) / 2)

    home = cell.bel
    old = ctx.getBelLocation(home)
    best = (farthest(loads, old.x, old.y), str(home))
    ctx.unbindBel(home)
    last_ring = REACH
    for reach in range(REACH + 1):
        if reach > last_ring:
            break
        for dx in range(-reach, reach + 1):
            for dy in sorted({reach - abs(dx), abs(dx) - reach}):
                for site in free_slices(tx + dx, ty + dy):
                    ctx.bindBel(site, cell, STRENGTH_USER)
                    valid = ctx.isBelLocationValid(site, False)
                    ctx.unbindBel(site)
                    if valid:
                        last_ring = min(last_ring, reach + 2)
                        distance = farthest(loads, tx + dx, ty + dy)
                        if distance < best[0]:
                            best = (distance, site)
    ctx.bindBel(best[1], cell, STRENGTH_USER)
    if not ctx.isBelLocationValid(best[1], False):
        raise RuntimeError(f"reset_stages: {name} is not valid at {best[1]}")
    new = ctx.getBelLocation(cell.bel)
    print(f"reset_stages: {name}, {len(loads)} loads, moved from ({old.x}, {old.y}) to ({new.x}, {new.y}), "
          f"farthest load {farthest(loads, old.x, old.y)} tiles before and {best[0]} after")
