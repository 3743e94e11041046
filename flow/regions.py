# nextpnr-ecp5 pre-pack script: edge clock sites of the capture units and the floorplan regions
import os
import re
from collections import Counter

ADC_BANKS = [6, 6, 3, 3]

# Two ADCs share the CLKDIVF pair of their side, and CLKDIVn takes only ECLKn
# of either bank, so the second ADC of each bank runs on edge clock 1.
ECLK_INDEX = [0, 1, 0, 1]

# Floorplan
EBR_ROWS = [22, 46, 70, 82]
MULT_ROWS = [10, 34, 58]
UPPER_LAST_ROW = 33
LOWER_FIRST_ROW = 47
CENTRE_FIRST_COL = 50
CENTRE_LAST_COL = 76
SDRAM_LAST_ROW = 24
ETH_FIRST_ROW = 71

# Resources of each channel's chain and ring as synthesized: 32 ring EBRs, two
# for the ring's valid state, three for the correction table and two for the
# symbol record, the filter's multipliers, and the chain's logic
CHANNEL_NEED = {"DP16KD": 39, "MULT18X18D": 16, "TRELLIS_COMB": 13000}
NEED = {f"chan{n}": CHANNEL_NEED for n in range(4)}
NEED["sdram"] = {"DP16KD": 4, "TRELLIS_COMB": 2000}
NEED["eth"] = {"DP16KD": 6, "TRELLIS_COMB": 3000}
MARGIN = 1.1

UNIT_PATTERNS = {
    "sdram": [r"^u_sdram\."],
    "eth": [r"^u_eth\."],
}
for _n in range(4):
    # The capture units stay free, so the placer keeps them at their pins
    UNIT_PATTERNS[f"chan{_n}"] = [rf"^u_trig\.g_chan\[{_n}\]\.", rf"^u_trig\.g_ring\[{_n}\]\."]

FABRIC_TYPES = {"LUT4", "TRELLIS_FF", "CCU2C", "DP16KD", "MULT18X18D", "ALU54B",
                "TRELLIS_DPR16X4", "PFUMX", "L6MUX21"}


def bels_of(kind):
    found = []
    for bel in ctx.getBels():
        if str(ctx.getBelType(bel)) == kind:
            found.append(bel)
    return found


def check_rows():
    rows = {kind: sorted({ctx.getBelLocation(b).y for b in bels_of(kind)})
            for kind in ("DP16KD", "MULT18X18D")}
    if rows["DP16KD"] != EBR_ROWS or rows["MULT18X18D"] != MULT_ROWS:
        raise RuntimeError(f"regions: device rows {rows} differ from the floorplan")


def middle_split(mult_xs, left):
    side = sorted(x for x in mult_xs if (x <= 62) == left)
    return side[len(side) // 2]


def region_of(kind, x, y, split_left, split_right):
    if CENTRE_FIRST_COL <= x <= CENTRE_LAST_COL:
        if y <= SDRAM_LAST_ROW:
            return "sdram"
        if y >= ETH_FIRST_ROW:
            return "eth"
    if x == 63:
        return None
    left = x < 63
    upper, lower = ("chan0", "chan1") if left else ("chan2", "chan3")
    if y <= UPPER_LAST_ROW:
        return upper
    if y >= LOWER_FIRST_ROW:
        return lower
    # Middle band: its EBR row goes to the upper channel, which loses part of
    # row 22 to the SDRAM box. The multiplier row and the logic are split in x.
    if kind == "DP16KD":
        return upper
    outer = x < split_left if left else x > split_right
    return upper if outer else lower


def build_regions():
    mult_34 = [ctx.getBelLocation(b).x for b in bels_of("MULT18X18D")
               if ctx.getBelLocation(b).y == MULT_ROWS[1]]
    split_left = middle_split(mult_34, True)
    split_right = middle_split(mult_34, False)
    created = set()
    count = Counter()
    for bel in ctx.getBels():
        kind = str(ctx.getBelType(bel))
        loc = ctx.getBelLocation(bel)
        name = region_of(kind, loc.x, loc.y, split_left, split_right)
        if name is None:
            continue
        if name not in created:
            ctx.createRectangularRegion(name, loc.x, loc.y, loc.x, loc.y)
            created.add(name)
        ctx.addBelToRegion(name, bel)
        count[(name, kind)] += 1
    for name in sorted(created):
        print(f"regions: {name}: {count[(name, 'DP16KD')]} EBR, {count[(name, 'MULT18X18D')]} "
              f"multipliers, {count[(name, 'TRELLIS_COMB')]} LUTs")
        for kind, need in NEED[name].items():
            if count[(name, kind)] < need * MARGIN:
                raise RuntimeError(f"regions: {name} has {count[(name, kind)]} {kind}, "
                                   f"needs {need} and a tenth more")
    print(f"regions: middle multiplier row split at x < {split_left} and x > {split_right}")


def constrain_cells():
    placed = Counter()
    for name, cell in ctx.cells:
        if str(cell.type) not in FABRIC_TYPES or "syn_useioff" in cell.attrs:
            continue
        for region, patterns in UNIT_PATTERNS.items():
            if any(re.match(p, name) for p in patterns):
                ctx.constrainCellToRegion(name, region)
                placed[region] += 1
                break
    for region in sorted(UNIT_PATTERNS):
        print(f"regions: {placed[region]} cells constrained to {region}")


def place_edge_clocks():
    for name, cell in ctx.cells:
        m = re.match(r"^u_adc(\d)\.", name)
        if not m:
            continue
        n = int(m[1])
        side = 0 if ADC_BANKS[n] in (6, 7) else 126
        if str(cell.type) == "ECLKSYNCB":
            row = 46 if ADC_BANKS[n] in (7, 2) else 47
            cell.setAttr("BEL", f"X{side}/Y{row}/ECLKSYNC{ECLK_INDEX[n]}_BK{ADC_BANKS[n]}")
        elif str(cell.type) == "CLKDIVF":
            cell.setAttr("BEL", f"X{side}/Y46/CLKDIV{ECLK_INDEX[n]}")


# DSO_REGIONS=0 keeps the edge clock sites and leaves the placer free
check_rows()
place_edge_clocks()
if os.environ.get("DSO_REGIONS", "1") != "0":
    build_regions()
    constrain_cells()
