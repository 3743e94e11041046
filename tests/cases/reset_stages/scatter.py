# Pre-route script of the reset stage check: each stage moved to a free slice at the far edge, as the placer
# left them by the synchronizer
import re

slices = set()
for bel in ctx.getBels():
    name = str(bel)
    if name.startswith("X120/") and name.endswith("SLICEA.FF0"):
        slices.add(name[:-len(".FF0")])

moved = 0
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_FF" or not re.match(r"^rst_eth_stage", name):
        continue
    for site in sorted(slices):
        if all(ctx.checkBelAvail(f"{site}.{bel}") for bel in ("FF0", "FF1", "K0", "K1")):
            ctx.unbindBel(cell.bel)
            ctx.bindBel(f"{site}.FF0", cell, STRENGTH_USER)
            moved += 1
            break
print(f"scatter: {moved} stages moved to column 120")
