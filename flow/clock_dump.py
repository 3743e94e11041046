# nextpnr-ecp5 post-route script: routed delays into each PLL's reference and feedback inputs
import json
import os

plls = {}
for name, cell in ctx.cells:
    if cell.type != "EHXPLLL":
        continue
    inputs = {}
    for port, info in cell.ports:
        if port not in ("CLKI", "CLKFB") or info.net is None:
            continue
        net = info.net
        for user in net.users:
            if user.cell is not None and user.cell.name == name and str(user.port) == port:
                driver = net.driver.cell.name if net.driver.cell is not None else None
                inputs[port] = {"net": net.name, "from": driver,
                                "delay": ctx.getNetinfoRouteDelay(net, user) / 1000.0}
    plls[name] = inputs

path = os.environ.get("DSO_CLOCKS", "clocks.json")
with open(path, "w") as out:
    json.dump({"plls": plls}, out, indent=1)
