# nextpnr-ecp5 post-route script: the clock crossings, then the worst paths inside each clock
for script in ("flow/crossing_dump.py", "flow/path_dump.py"):
    with open(script) as source:
        exec(compile(source.read(), script, "exec"))
