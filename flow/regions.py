# nextpnr-ecp5 pre-pack script: edge clock sites of the capture units and the channel floorplan
import os
import re

ADC_BANKS = [6, 6, 3, 3]

# Two ADCs share the CLKDIVF pair of their side, and CLKDIVn takes only ECLKn
# of either bank, so the second ADC of each bank runs on edge clock 1.
ECLK_INDEX = [0, 1, 0, 1]

# Floorplan
# Each channel's chain and ring get one quadrant. The quadrants meet at the
# centre column and between the EBR rows at 46 and 70. The nextpnr legaliser
# cannot pull a cell back into a region once the spreader has moved it out,
# so region constraints fail at this fill. Instead each channel's block RAMs
# and multipliers are fixed in its quadrant, and the placer gathers the
# channel's logic around them. The capture units and the trigger core stay
# free, so the placer keeps the capture units at their pins.
EBR_ROWS = [22, 46, 70, 82]
MULT_ROWS = [10, 34, 58]
CENTRE_COL = 63
UPPER_LAST_ROW = 46
QUADRANTS = {
    "chan0": ("left", "upper"),
    "chan1": ("left", "lower"),
    "chan2": ("right", "upper"),
    "chan3": ("right", "lower"),
}

# Hard blocks of one channel: 36 ring EBRs (32 for the samples, two for
# their valid state and two for the delay line), three for the correction table, two for the symbol
# record and the filter's 16 multipliers. A different count means that synthesis lost or duplicated part
# of a channel, so the script stops.
CHANNEL_BLOCKS = {"DP16KD": 41, "MULT18X18D": 16}

UNIT_PATTERNS = {}
for _n in range(4):
    UNIT_PATTERNS[f"chan{_n}"] = [rf"^u_trig\.g_chan\[{_n}\]\.", rf"^u_trig\.g_ring\[{_n}\]\."]


# Block sites fixed by this script, by cell
FIXED = {}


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
        raise RuntimeError(f"floorplan: device rows {rows} differ from the floorplan")


def channel_of(name):
    for channel, patterns in UNIT_PATTERNS.items():
        if any(re.match(p, name) for p in patterns):
            return channel
    return None


def quadrant_sites(kind):
    # Sites of one kind in each quadrant, nearest to the quadrant's centre first
    locations = []
    for bel in bels_of(kind):
        loc = ctx.getBelLocation(bel)
        locations.append((loc.x, loc.y, str(bel)))
    last_x = max(x for x, _, _ in locations)
    last_y = max(y for _, y, _ in locations)
    sites = {}
    for channel, (side, half) in QUADRANTS.items():
        x0, x1 = (0, CENTRE_COL - 1) if side == "left" else (CENTRE_COL + 1, last_x)
        y0, y1 = (0, UPPER_LAST_ROW) if half == "upper" else (UPPER_LAST_ROW + 1, last_y)
        inside = [(x, y, bel) for x, y, bel in locations if x0 <= x <= x1 and y0 <= y <= y1]
        centre_x = (x0 + x1) / 2

        # Take the rows of the quadrant in turn, each from its middle outwards, so
        # that a channel's blocks sit on all its rows and its logic gathers between
        # them. Filling the row nearest the centre first crowded channel 0's logic
        # around one row (congestion maps of the third round).
        rows = {}
        for x, y, bel in inside:
            rows.setdefault(y, []).append((abs(x - centre_x), bel))
        ordered = [sorted(row) for _, row in sorted(rows.items())]
        sites[channel] = []
        for rank in range(max(len(row) for row in ordered)):
            for row in ordered:
                if rank < len(row):
                    sites[channel].append(row[rank][1])
    return sites


def anchor_channels():
    for kind in ("DP16KD", "MULT18X18D"):
        sites = quadrant_sites(kind)
        cells = {channel: [] for channel in QUADRANTS}
        for name, cell in ctx.cells:
            if str(cell.type) == kind:
                channel = channel_of(name)
                if channel:
                    cells[channel].append(name)
        for channel, members in cells.items():
            if len(members) != CHANNEL_BLOCKS[kind]:
                raise RuntimeError(f"floorplan: {channel} has {len(members)} {kind} cells, "
                                   f"expected {CHANNEL_BLOCKS[kind]}")
        for channel in QUADRANTS:
            # Chain memories nearest the centre, the ring around them
            members = sorted(cells[channel], key=lambda name: (".g_ring[" in name, name))
            if len(members) > len(sites[channel]):
                raise RuntimeError(f"floorplan: {channel} has {len(members)} {kind} cells "
                                   f"for {len(sites[channel])} sites")
            for name, bel in zip(members, sites[channel]):
                ctx.cells[name].setAttr("BEL", bel)
                FIXED[name] = bel
            print(f"floorplan: {len(members)} {kind} of {channel} fixed in its quadrant "
                  f"({len(sites[channel])} sites)")


# System units. The system clock spans the die: the SDRAM controller sits at its
# pins on the top edge, the drain reads the rings around the centre, and the
# Ethernet unit and the bridge sit at the RGMII and MDIO pins at the lower
# right. Left free, the placer spread the drain from row 15 to row 69 and put
# the Ethernet unit halfway up the right edge (run r25). So the segment unit's
# block RAMs are fixed on the free sites nearest the centre, above its middle
# row, towards the SDRAM, and the Ethernet unit's and the bridge's on those
# nearest the PHY pins. The SDRAM controller has no block RAM and stays at its
# I/O registers. The buses between the groups are registered at the segment
# unit's boundary. Fixing the whole segment unit at the top edge instead made
# the congestion worse (fifth round). DSO_SYSTEM_ANCHORS names the groups to fix
# ("segment,ethernet" by default, "none" for none).
SYSTEM_GROUPS = [
    ("segment", [r"^u_seg\."], (63, 40)),
    ("ethernet", [r"^u_eth\.", r"^u_bridge\."], (116, 95)),
    ("flash", [r"^u_flash\."], (11, 95)),
]


def anchor_system(wanted):
    for kind in ("DP16KD", "MULT18X18D"):
        taken = set(FIXED.values())
        free = []
        for bel in bels_of(kind):
            if str(bel) not in taken:
                loc = ctx.getBelLocation(bel)
                free.append((loc.x, loc.y, str(bel)))
        for group, patterns, (tx, ty) in SYSTEM_GROUPS:
            if group not in wanted:
                continue
            members = []
            for name, cell in ctx.cells:
                if str(cell.type) == kind and name not in FIXED and any(re.match(p, name) for p in patterns):
                    members.append(name)
            members.sort()
            if len(members) > len(free):
                raise RuntimeError(f"floorplan: {len(members)} {kind} of {group} for {len(free)} free sites")
            free.sort(key=lambda site: (site[0] - tx) ** 2 + (site[1] - ty) ** 2)
            for name, (_, _, bel) in zip(members, free):
                ctx.cells[name].setAttr("BEL", bel)
                FIXED[name] = bel
            free = free[len(members):]
            print(f"floorplan: {len(members)} {kind} of the {group} group fixed around ({tx}, {ty})")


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


# DSO_REGIONS=0 leaves the placer free of the channel anchors
check_rows()
place_edge_clocks()
if os.environ.get("DSO_REGIONS", "1") != "0":
    anchor_channels()
    anchor_system(os.environ.get("DSO_SYSTEM_ANCHORS", "segment,ethernet").split(","))
