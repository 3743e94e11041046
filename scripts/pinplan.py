#!/usr/bin/env python3
"""Pin plan of the acquisition image: derive it from the Trellis database, check it, tabulate it, compare the table."""

import argparse
import difflib
import json
import os
import re
import shutil
import sys
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
LPF = REPO / "constraints" / "dso.lpf"
INTERFACE_DOC = REPO / "doc" / "interface.rst"
DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "2.5", 6: "2.5", 7: "2.5", 8: "3.3"}
IO_VCCIO = {"LVCMOS33": "3.3", "LVCMOS25": "2.5", "LVDS": "2.5"}
# Both ADCs of a side share the side's 64-pin bank, on its two PCLK pairs, so
# that their edge clocks are ECLK0 and ECLK1 of one bank and reach CLKDIV0 and
# CLKDIV1 of the side. ADCs in banks 7 and 6 would both need edge clock 0.
ADC_BANKS = [6, 6, 3, 3]
LVDS_TERMINATION = "100"

# Clock inputs, the pin function each must sit on and the frequency in MHz
CLOCK_PORTS = {
    "osc_clk": (r"^U[LR]C_GPLL1T_IN$", "50"),
    "sample_ref_clk": (r"^LLC_GPLL0T_IN$", "125"),
    "rgmii_rxc": (r"^LRC_GPLL0T_IN$", "125"),
}
for _n, _b in enumerate(ADC_BANKS):
    CLOCK_PORTS[f"adc{_n}_dco"] = (rf"^PCLKT{_b}_[01]$", "250")

# Internal clock nets and their frequencies in MHz
CLOCK_NETS = {
    "clk_ctrl": "50",
    "clk_sys": "125",
    "clk_sys_90": "125",
    "clk_sdram": "125",
    "clk_trig": "62.5",
    "clk_eth_rx": "125",
    "u_jtag.jtck": "25",
}

# Port rules: name pattern, allowed banks, I/O standard
RULES = [
    (r"adc(?P<n>\d)_d\[\d\]", None, "LVDS"),
    (r"adc(?P<n>\d)_dco", None, "LVDS"),
    (r"adc(?P<n>\d)_(csb|sclk|sdio|sync)", None, "LVCMOS25"),
    (r"sample_ref_clk", {6}, "LVDS"),
    (r"osc_clk", {0, 1}, "LVCMOS33"),
    (r"rgmii_rxc", {3}, "LVCMOS25"),
    (r"(rgmii_(txc|tx_ctl|txd\[\d\]|rx_ctl|rxd\[\d\])|phy_(mdc|mdio|rst_n|int_n))", {4}, "LVCMOS25"),
    (r"sdram_.*", {0, 1}, "LVCMOS33"),
    (r"led\[\d\]", {0, 1}, "LVCMOS33"),
    (r"flash_(cs_n|mosi|miso|wp_n|hold_n)", {8}, "LVCMOS33"),
]

FLASH_FUNCTIONS = {
    "flash_cs_n": "SN/CSN",
    "flash_mosi": "D0/MOSI/IO0",
    "flash_miso": "D1/MISO/IO1",
    "flash_wp_n": "D2/IO2",
    "flash_hold_n": "D3/IO3",
}


class Failure(Exception):
    pass


def database_dir():
    env = os.environ.get("TRELLIS_DB")
    candidates = [Path(env)] if env else []
    tool = shutil.which("ecppack")
    if tool:
        candidates.append(Path(tool).resolve().parent.parent / "share" / "trellis" / "database")
    for path in candidates:
        if (path / "ECP5" / DEVICE / "iodb.json").is_file():
            return path
    raise Failure("Trellis database not found (set TRELLIS_DB)")


def load_pins():
    iodb = json.loads((database_dir() / "ECP5" / DEVICE / "iodb.json").read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
    pins = {}
    for name, site in iodb["packages"][PACKAGE].items():
        m = meta[(site["row"], site["col"], site["pio"])]
        pins[name] = {
            "name": name,
            "row": site["row"],
            "col": site["col"],
            "pio": site["pio"],
            "bank": m["bank"],
            "function": m.get("function", ""),
        }
    return pins


def partner(pins, pin):
    """Complement pin of a true pin (A->B, C->D) at the same site, if bonded."""
    other = {"A": "B", "C": "D"}.get(pin["pio"])
    for candidate in pins.values():
        if (candidate["row"], candidate["col"], candidate["pio"]) == (pin["row"], pin["col"], other):
            return candidate
    return None


# ---------------------------------------------------------------------------
# Derivation

def derive(pins):
    plan = {}   # port -> (pin, io type, extra attributes)
    used = set()

    def take(port, pin, io, extra=""):
        if pin["name"] in used:
            raise Failure(f"derivation put {port} on {pin['name']}, which is taken")
        used.add(pin["name"])
        if io == "LVDS":
            used.add(partner(pins, pin)["name"])
        plan[port] = (pin, io, extra)

    def by_function(regex):
        found = [p for p in pins.values() if re.match(regex, p["function"])]
        if len(found) != 1:
            raise Failure(f"function {regex} matches {len(found)} pins")
        return found[0]

    def plain(p):
        return not p["function"] and p["name"] not in used

    lvds_in = f"DIFFRESISTOR={LVDS_TERMINATION}"

    # ADCs: data clock on PCLKT<bank>_<n mod 2>, lanes and control nearest to it
    for n, bank in enumerate(ADC_BANKS):
        dco = by_function(rf"^PCLKT{bank}_{n % 2}$")
        take(f"adc{n}_dco", dco, "LVDS", lvds_in)
        pairs = []
        for p in pins.values():
            if p["bank"] == bank and p["pio"] in "AC" and plain(p):
                q = partner(pins, p)
                if q and plain(q):
                    pairs.append(p)
        pairs.sort(key=lambda p: (abs(p["row"] - dco["row"]), p["row"], p["pio"]))
        for lane, p in enumerate(pairs[:8]):
            take(f"adc{n}_d[{lane}]", p, "LVDS", lvds_in)
        singles = [p for p in pins.values() if p["bank"] == bank and plain(p)]
        singles.sort(key=lambda p: (abs(p["row"] - dco["row"]), p["row"], p["pio"]))
        for signal, p in zip(["sync", "sclk", "csb", "sdio"], singles):
            extra = "PULLMODE=UP" if signal == "sdio" else "PULLMODE=NONE"
            take(f"adc{n}_{signal}", p, "LVCMOS25", extra)

    # Reference clocks on PLL inputs
    take("sample_ref_clk", by_function(r"^LLC_GPLL0T_IN$"), "LVDS", lvds_in)
    take("osc_clk", by_function(r"^ULC_GPLL1T_IN$"), "LVCMOS33", "PULLMODE=NONE")
    take("rgmii_rxc", by_function(r"^LRC_GPLL0T_IN$"), "LVCMOS25", "PULLMODE=NONE")

    # SDRAM on the top banks, nearest the centre column first
    top = [p for p in pins.values() if p["bank"] in (0, 1) and plain(p)]
    centre = max(p["col"] for p in pins.values()) / 2
    top.sort(key=lambda p: (abs(p["col"] - centre), p["col"], p["pio"]))
    sdram = ["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"]
    sdram += [f"sdram_ba[{i}]" for i in range(2)] + [f"sdram_a[{i}]" for i in range(13)]
    for byte in range(4):
        sdram += [f"sdram_dqm[{byte}]"] + [f"sdram_dq[{8 * byte + i}]" for i in range(8)]
    fast = "SLEWRATE=FAST DRIVE=8 PULLMODE=NONE"
    for port, p in zip(sdram, top):
        take(port, p, "LVCMOS33", fast)
    leds = [p for p in top if p["bank"] == 0 and p["name"] not in used]
    leds.sort(key=lambda p: (p["col"], p["pio"]))
    for i, p in enumerate(leds[:4]):
        take(f"led[{i}]", p, "LVCMOS33", "DRIVE=8 PULLMODE=NONE")

    # PHY on bank 4, receive side nearest the receive clock in the corner
    bottom = [p for p in pins.values() if p["bank"] == 4 and plain(p)]
    bottom.sort(key=lambda p: (-p["col"], p["pio"]))
    phy = ["rgmii_rx_ctl"] + [f"rgmii_rxd[{i}]" for i in range(4)]
    phy += ["rgmii_txc", "rgmii_tx_ctl"] + [f"rgmii_txd[{i}]" for i in range(4)]
    phy += ["phy_mdc", "phy_mdio", "phy_rst_n", "phy_int_n"]
    for port, p in zip(phy, bottom):
        if port.startswith("rgmii_t"):
            extra = "SLEWRATE=FAST PULLMODE=NONE"
        elif port in ("phy_mdio", "phy_int_n"):
            extra = "PULLMODE=UP"
        else:
            extra = "PULLMODE=NONE"
        take(port, p, "LVCMOS25", extra)

    # Configuration flash on its dual-purpose pins
    for port, function in FLASH_FUNCTIONS.items():
        extra = "PULLMODE=UP" if port != "flash_mosi" else "PULLMODE=NONE"
        take(port, by_function("^" + re.escape(function) + "$"), "LVCMOS33", extra)
    return plan


def port_sort_key(port):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", port)]


def write_lpf(plan, path):
    groups = [
        ("Control clock and system PLL reference (50 MHz oscillator)", ["osc_clk"]),
        ("Trigger PLL reference (125 MHz sample reference)", ["sample_ref_clk"]),
    ]
    for n, bank in enumerate(ADC_BANKS):
        groups.append((f"ADC {n}, bank {bank}, data clock 250 MHz DDR", [f"adc{n}_"]))
    groups += [
        ("Ethernet receive (RGMII, PHY receive clock 125 MHz)", ["rgmii_rx"]),
        ("Ethernet transmit (RGMII on the system clock)", ["rgmii_tx"]),
        ("PHY management", ["phy_"]),
        ("SDRAM (system clock)", ["sdram_"]),
        ("Configuration flash (control clock, USRMCLK)", ["flash_"]),
        ("Status LEDs", ["led["]),
    ]
    lines = [
        "# Pin and clock constraints of dso_top on the LFE5U-85F-8 CABGA756.",
        "# Generated by scripts/pinplan.py derive from the Trellis database; checked by make check-pins.",
        "",
        "# Bank supplies",
    ]
    for bank, volts in sorted(BANK_VCCIO.items()):
        lines.append(f"BANK {bank} VCCIO {volts} V;")
    lines += ["", "# Internal clocks"]
    for net, mhz in CLOCK_NETS.items():
        lines.append(f'FREQUENCY NET "{net}" {mhz} MHZ;')
    done = set()
    for title, prefixes in groups:
        ports = sorted((p for p in plan if p not in done and any(p.startswith(x) for x in prefixes)),
                       key=port_sort_key)
        lines += ["", f"# {title}"]
        for port in ports:
            if port in CLOCK_PORTS:
                lines.append(f'FREQUENCY PORT "{port}" {CLOCK_PORTS[port][1]} MHZ;')
        for port in ports:
            pin, io, extra = plan[port]
            lines.append(f'LOCATE COMP "{port}" SITE "{pin["name"]}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={io}{" " + extra if extra else ""};')
            done.add(port)
    missing = set(plan) - done
    if missing:
        raise Failure(f"ports without an LPF group: {sorted(missing)}")
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------------------
# Check

def parse_lpf(path):
    locate, iobuf, freq_port, freq_net = {}, {}, {}, {}
    text = re.sub(r"#[^\n]*", "", path.read_text())
    for statement in text.split(";"):
        s = " ".join(statement.split())
        if not s:
            continue
        if m := re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', s):
            locate[m[1]] = m[2]
        elif m := re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)*)', s):
            iobuf[m[1]] = dict(kv.split("=") for kv in m[2].split())
        elif m := re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ', s):
            freq_port[m[1]] = m[2]
        elif m := re.fullmatch(r'FREQUENCY NET "([^"]+)" ([\d.]+) MHZ', s):
            freq_net[m[1]] = m[2]
        elif re.fullmatch(r"BANK \d+ VCCIO [\d.]+ V", s):
            pass
        else:
            raise Failure(f"{path.name}: unparsed statement: {s}")
    return locate, iobuf, freq_port, freq_net


def top_ports(netlist):
    module = json.loads(Path(netlist).read_text())["modules"]["dso_top"]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1 and "offset" not in port:
            ports[name] = port["direction"]
        else:
            offset = port.get("offset", 0)
            for i in range(width):
                ports[f"{name}[{offset + i}]"] = port["direction"]
    return ports


def check(pins, lpf, netlist):
    errors = []
    locate, iobuf, freq_port, freq_net = parse_lpf(lpf)
    ports = top_ports(netlist)

    for name in sorted(set(locate) | set(iobuf) | set(freq_port)):
        if name not in ports:
            errors.append(f"{name}: constrained in the LPF but not a port of dso_top")

    owner = {}
    for port in sorted(ports, key=port_sort_key):
        rule = [r for r in RULES if re.fullmatch(r[0], port)]
        if len(rule) != 1:
            errors.append(f"{port}: matches {len(rule)} pin rules")
            continue
        pattern, banks, io_rule = rule[0]
        m = re.fullmatch(pattern, port)
        if banks is None:
            banks = {ADC_BANKS[int(m["n"])]}
        site = locate.get(port)
        attrs = iobuf.get(port, {})
        io = attrs.get("IO_TYPE")
        if site is None:
            errors.append(f"{port}: no LOCATE")
            continue
        if io is None:
            errors.append(f"{port}: no IO_TYPE")
        pin = pins.get(site)
        if pin is None:
            errors.append(f"{port}: site {site} is not a user pin of {PACKAGE}")
            continue
        if pin["bank"] not in banks:
            errors.append(f"{port}: {site} is in bank {pin['bank']}, must be in bank {sorted(banks)}")
        if io is not None and io != io_rule:
            errors.append(f"{port}: IO_TYPE {io}, must be {io_rule}")
        if io is not None and IO_VCCIO.get(io) != BANK_VCCIO[pin["bank"]]:
            errors.append(f"{port}: {io} needs VCCIO {IO_VCCIO.get(io)} V, bank {pin['bank']} is at "
                          f"{BANK_VCCIO[pin['bank']]} V")
        for taken in [site] + ([partner(pins, pin)["name"]] if io == "LVDS" and partner(pins, pin) else []):
            if taken in owner:
                errors.append(f"{port}: pin {taken} already used by {owner[taken]}")
            owner[taken] = port
        if io == "LVDS":
            if pin["pio"] not in "AC" or partner(pins, pin) is None:
                errors.append(f"{port}: {site} is not the true pin of a differential pair")
            if ports[port] == "input" and attrs.get("DIFFRESISTOR") != LVDS_TERMINATION:
                errors.append(f"{port}: LVDS input without DIFFRESISTOR={LVDS_TERMINATION}")
        if port in CLOCK_PORTS:
            function, mhz = CLOCK_PORTS[port]
            if not re.match(function, pin["function"]):
                errors.append(f"{port}: {site} ({pin['function'] or 'general'}) is not a {function} "
                              "clock input")
            if freq_port.get(port) != mhz:
                errors.append(f"{port}: FREQUENCY {freq_port.get(port)} MHz, must be {mhz} MHz")
        if port in FLASH_FUNCTIONS and pin["function"] != FLASH_FUNCTIONS[port]:
            errors.append(f"{port}: {site} is not the {FLASH_FUNCTIONS[port]} pin")
        if "DRIVE" in attrs and io != "LVCMOS33":
            errors.append(f"{port}: DRIVE is only supported on 3.3 V pins")
        if pin["function"].startswith("VREF"):
            errors.append(f"{port}: {site} is a VREF pin")

    for net, mhz in CLOCK_NETS.items():
        if freq_net.get(net) != mhz:
            errors.append(f"net {net}: FREQUENCY {freq_net.get(net)} MHz, must be {mhz} MHz")
    if set(freq_net) - set(CLOCK_NETS):
        errors.append(f"unexpected clock nets: {sorted(set(freq_net) - set(CLOCK_NETS))}")
    return errors, ports, locate, iobuf


def rst_table(pins, ports, locate, iobuf):
    rows = [("Port", "Direction", "Pin", "Bank", "I/O standard", "Pin function")]
    for port in sorted(ports, key=port_sort_key):
        pin = pins[locate[port]]
        io = iobuf[port]["IO_TYPE"]
        if io == "LVDS":
            site = f"{pin['name']}/{partner(pins, pin)['name']}"
        else:
            site = pin["name"]
        rows.append((port, ports[port], site, str(pin["bank"]), io, pin["function"] or "-"))
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


TABLE_BEGIN = ".. BEGIN PIN TABLE (generated by scripts/pinplan.py table)"
TABLE_END = ".. END PIN TABLE"


def split_doc(path):
    text = path.read_text()
    if text.count(TABLE_BEGIN) != 1 or text.count(TABLE_END) != 1:
        raise Failure(f"{path.name}: pin table markers missing or repeated")
    head, rest = text.split(TABLE_BEGIN, 1)
    table, tail = rest.split(TABLE_END, 1)
    return head, table, tail


def table_text(table):
    return "\n\n" + "\n".join(table) + "\n\n"


def update_doc(table, path):
    head, _, tail = split_doc(path)
    path.write_text(head + TABLE_BEGIN + table_text(table) + TABLE_END + tail)


def compare_doc(table, path):
    """Differences between the committed pin table and a fresh one, as unified diff lines."""
    _, committed, _ = split_doc(path)
    return list(difflib.unified_diff(committed.splitlines(), table_text(table).splitlines(),
                                     f"{path.name} (committed)", "regenerated", lineterm="", n=1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["derive", "check", "table", "compare"])
    parser.add_argument("--lpf", type=Path, default=LPF)
    parser.add_argument("--netlist", help="Yosys JSON holding dso_top (check, table, compare)")
    parser.add_argument("--doc", type=Path, default=INTERFACE_DOC, help="document holding the pin table")
    args = parser.parse_args()
    try:
        pins = load_pins()
        if args.action == "derive":
            write_lpf(derive(pins), args.lpf)
            print(f"wrote {args.lpf}")
            return 0
        if not args.netlist:
            raise Failure("--netlist is required")
        errors, ports, locate, iobuf = check(pins, args.lpf, args.netlist)
        for e in errors:
            print("pin check:", e)
        if errors:
            print(f"pin check: FAILED, {len(errors)} errors over {len(ports)} port bits")
            return 1
        print(f"pin check: passed, {len(ports)} port bits placed and typed")
        if args.action == "table":
            update_doc(rst_table(pins, ports, locate, iobuf), args.doc)
            print(f"updated the pin table in {args.doc.name}")
        if args.action == "compare":
            diff = compare_doc(rst_table(pins, ports, locate, iobuf), args.doc)
            for line in diff:
                print(line)
            if diff:
                print(f"pin table: FAILED, {args.doc.name} differs from the table of {args.lpf.name}; "
                      "make pin-table rewrites it")
                return 1
            print(f"pin table: {args.doc.name} matches {args.lpf.name}")
        return 0
    except (Failure, OSError, KeyError, ValueError) as e:
        print(f"pin check: cannot run: {e}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
