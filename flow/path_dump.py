# nextpnr-ecp5 post-route script: the worst register paths inside each clock, with routed delays
import json
import os

# Cell delays of speed grade 8 in ns, the slowest corner, typed in from the
# Project Trellis timing database (SLOGICB, SCCU2C, DP16KD). Routing delays come
# from the routed design itself.
CLOCK_TO_Q = 0.395
LUT = 0.180
OFX = 0.306
CARRY_IN_TO_SUM = 0.293
CARRY_IN_TO_OUT = 0.056     # once per slice, charged at its first half
INPUT_TO_CARRY_OUT = 0.355
EBR_CLOCK_TO_OUT = 4.263
SETUP = {"DI": 0.0, "M": 0.0, "CE": 0.0, "LSR": 0.287}
EBR_SETUP = {"AD": 0.202, "DI": 0.179, "CE": 0.256, "WE": 0.129, "CS": 0.027, "OC": 0.188, "RS": 0.444}
PATHS_PER_CLOCK = int(os.environ.get("DSO_PATHS_PER_CLOCK", "40"))


def port_net(cell, name):
    for port, info in cell.ports:
        if port == name:
            return info.net
    return None


def param_of(cell, name, default):
    try:
        return str(cell.params[name])
    except (KeyError, IndexError):
        return default


def location(cell):
    try:
        loc = ctx.getBelLocation(cell.bel)
        return [loc.x, loc.y]
    except Exception:
        return None


route_cache = {}


def route_delay(net, cell_name, port):
    if net.name not in route_cache:
        delays = {}
        for user in net.users:
            if user.cell is not None:
                delays[(user.cell.name, str(user.port))] = ctx.getNetinfoRouteDelay(net, user) / 1000.0
        route_cache[net.name] = delays
    return route_cache[net.name].get((cell_name, port), 0.0)


def arc_delay(cell, in_port, out_port):
    if param_of(cell, "MODE", "LOGIC") == "CCU2":
        if in_port == "FCI":
            if out_port == "FCO":
                return 0.0 if cell.name.endswith("COMB1") else CARRY_IN_TO_OUT
            return CARRY_IN_TO_SUM
        return INPUT_TO_CARRY_OUT if out_port == "FCO" else LUT
    return OFX if out_port.startswith("OFX") else LUT


def comb_inputs(cell):
    # Read side only: the write ports of distributed RAM are not followed
    for port, info in cell.ports:
        if info.net is None or not str(info.type).endswith("PORT_IN"):
            continue
        if port in ("A", "B", "C", "D", "FCI", "M", "FXA", "FXB"):
            yield port, info.net


# Arrival at a net's driver output: {launch clock: (delay, previous net, via cell, via port, launch cell)}
arrivals = {}


def source_of(net):
    driver = net.driver.cell
    if driver is None:
        return {}
    port = str(net.driver.port)
    if driver.type == "TRELLIS_FF" and port == "Q":
        clock = port_net(driver, "CLK")
        return {clock.name: (CLOCK_TO_Q, None, driver.name, port, driver.name)} if clock is not None else {}
    if driver.type == "DP16KD" and port.startswith("DO"):
        clock = port_net(driver, "CLKA" if port.startswith("DOA") else "CLKB")
        return {clock.name: (EBR_CLOCK_TO_OUT, None, driver.name, port, driver.name)} if clock is not None else {}
    return None


def arrival(start):
    # Depth-first without recursion, because carry chains run hundreds of cells deep
    stack = [(start, False)]
    while stack:
        net, expanded = stack.pop()
        if net.name in arrivals:
            continue
        fixed = source_of(net)
        if fixed is not None:
            arrivals[net.name] = fixed
            continue
        driver = net.driver.cell
        if driver.type != "TRELLIS_COMB":
            arrivals[net.name] = {}
            continue
        inputs = list(comb_inputs(driver))
        if not expanded:
            arrivals_pending = [n for _, n in inputs if n.name not in arrivals]
            if arrivals_pending:
                stack.append((net, True))
                stack.extend((n, False) for n in arrivals_pending)
                continue
        out_port = str(net.driver.port)
        result = {}
        for port, source in inputs:
            for clock, entry in arrivals.get(source.name, {}).items():
                total = entry[0] + route_delay(source, driver.name, port) + arc_delay(driver, port, out_port)
                if clock not in result or result[clock][0] < total:
                    result[clock] = (total, source, driver.name, port, entry[4])
        arrivals[net.name] = result
    return arrivals[start.name]


def trace(net, clock):
    # Steps from the launching register to the net, latest first
    steps = []
    while net is not None:
        delay, previous, cell_name, port, _ = arrivals[net.name][clock]
        steps.append({"cell": cell_name, "pin": port, "at": round(delay, 3),
                      "loc": location(ctx.cells[cell_name])})
        net = previous
    return list(reversed(steps))


def endpoints():
    for name, cell in ctx.cells:
        if cell.type == "TRELLIS_FF":
            clock = port_net(cell, "CLK")
            for pin, setup in SETUP.items():
                net = port_net(cell, pin)
                if clock is not None and net is not None:
                    yield name, cell, pin, net, clock, setup
        elif cell.type == "DP16KD":
            for port, info in cell.ports:
                if info.net is None or not str(info.type).endswith("PORT_IN") or port.startswith("CLK"):
                    continue
                side = "A" if port.rstrip("0123456789").endswith("A") else "B"
                clock = port_net(cell, "CLK" + side)
                if clock is not None:
                    yield name, cell, port, info.net, clock, EBR_SETUP.get(port[:2], 0.0)


worst = {}
for name, cell, pin, net, clock, setup in endpoints():
    entry = arrival(net).get(clock.name)
    if entry is None:
        continue
    total = entry[0] + route_delay(net, name, pin) + setup
    known = worst.setdefault(clock.name, {})
    if name not in known or known[name][0] < total:
        known[name] = (total, pin, net, setup)

found = {}
for clock, cells in worst.items():
    ranked = sorted(cells.items(), key=lambda item: -item[1][0])[:PATHS_PER_CLOCK]
    found[clock] = []
    for name, (total, pin, net, setup) in ranked:
        steps = trace(net, clock)
        steps.append({"cell": name, "pin": pin, "at": round(total - setup, 3), "loc": location(ctx.cells[name])})
        found[clock].append({"delay_ns": round(total, 3), "setup_ns": setup, "launch": steps[0]["cell"],
                             "capture": name, "pin": pin, "logic_levels": len(steps) - 2, "steps": steps})

path = os.environ.get("DSO_PATHS", "paths.json")
with open(path, "w") as out:
    json.dump(found, out, indent=0)
print(f"path_dump: worst {PATHS_PER_CLOCK} register paths of {len(found)} clocks written to {path}")
