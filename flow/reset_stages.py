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


def free_slices(x, y):
    for letter in "ABCD":
        site = f"X{x}/Y{y}/SLICE{letter}"
        if site in slices and all(ctx.checkBelAvail(f"{site}.{bel}") for bel in ("FF0", "FF1", "K0", "K1")):
            yield f"{site}.FF0"


# Free slices by distance from (tx, ty). The four slices of a tile share their clock
# and set or reset selection, so a free slice may still refuse the flop.
def nearest_free(tx, ty):
    for reach in range(REACH + 1):
        for dx in range(-reach, reach + 1):
            for dy in sorted({reach - abs(dx), abs(dx) - reach}):
                yield from free_slices(tx + dx, ty + dy)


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

# The middle of the loads' bounding box, which bounds the longest route
for name in stages:
    cell = ctx.cells[name]
    loads = []
    for user in cell.ports["Q"].net.users:
        loc = ctx.getBelLocation(user.cell.bel)
        loads.append((loc.x, loc.y))
    if not loads:
        raise RuntimeError(f"reset_stages: {name} has no load")
    tx = (min(x for x, _ in loads) + max(x for x, _ in loads)) // 2
    ty = (min(y for _, y in loads) + max(y for _, y in loads)) // 2
    old = ctx.getBelLocation(cell.bel)
    home = cell.bel
    ctx.unbindBel(home)
    for site in nearest_free(tx, ty):
        ctx.bindBel(site, cell, STRENGTH_USER)
        if ctx.isBelLocationValid(site, False):
            break
        ctx.unbindBel(site)
    else:
        ctx.bindBel(home, cell, STRENGTH_USER)
        raise RuntimeError(f"reset_stages: no slice within {REACH} tiles of ({tx}, {ty}) takes {name}")
    new = ctx.getBelLocation(cell.bel)
    before = max(abs(x - old.x) + abs(y - old.y) for x, y in loads)
    after = max(abs(x - new.x) + abs(y - new.y) for x, y in loads)
    print(f"reset_stages: {name}, {len(loads)} loads, moved from ({old.x}, {old.y}) to ({new.x}, {new.y}), "
          f"farthest load {before} tiles before and {after} after")
