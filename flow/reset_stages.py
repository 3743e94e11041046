# nextpnr-ecp5 pre-route script: each Ethernet reset stage moved to a free slice amid its loads
import re

# Fixed on flop sites before packing, these flops stopped nextpnr-ecp5 0.11 in its
# first refinement on 'slot == nullptr' (arch.h:585). A flop whose data come from a
# LUT keeps the LUT's slice route when it is moved after placement, and its data
# input cannot be routed, so only flops fed by a flop are moved.
STAGE = re.compile(r"^rst_eth_stage")
STAGES = 3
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


stages = []
for name, cell in ctx.cells:
    if str(cell.type) == "TRELLIS_FF" and STAGE.match(name):
        stages.append(name)
if len(stages) != STAGES:
    raise RuntimeError(f"reset_stages: {len(stages)} flops match {STAGE.pattern}, expected {STAGES}")

# The middle of the loads' bounding box, which bounds the longest route
for name in sorted(stages):
    cell = ctx.cells[name]
    data = None
    for port in ("M", "DI"):
        try:
            data = cell.ports[port].net
        except KeyError:
            continue
        if data is not None:
            break
    if data is None or data.driver.cell is None or str(data.driver.cell.type) != "TRELLIS_FF":
        raise RuntimeError(f"reset_stages: {name} is not fed by a flop")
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
