# nextpnr-ecp5 post-route script: the clock crossings, the worst paths inside each clock, the PLL inputs
for script in ("flow/crossing_dump.py", "flow/path_dump.py", "flow/clock_dump.py"):
    with open(script) as source:
        exec(compile(source.read(), script, "exec"))
