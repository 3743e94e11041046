#!/usr/bin/env python3
"""Routed crossing check: every register path between two clocks, by structure, against the release rule.

Reads the paths that flow/crossing_dump.py wrote after routing and the clock
constraints of the nextpnr report. A gray pointer, a handshake bus and a
synchronizer input must arrive within min(T_launch, T_capture) - t_setup -
t_uncertainty. A handshake bus is a word held still by a request and
acknowledge or a toggle and read only after the synchronized flag, and a
setting read only after a synchronized command counts as one. Only a reset
is listed without a bound: it is asserted asynchronously and released
through its synchronizer. A path that no rule names fails the check, because
an unlisted crossing is a design error until it is classified, and so does a
synchronizer input that passes a LUT on its way from the launch register.
"""

import argparse
import json
import re
import sys
from collections import defaultdict

SETUP = 0.5
UNCERTAINTY = 0.5

# Structures, in the order they are tried: name, bounded, pattern on the
# capture register, capture pins, pattern on the launch register. Yosys names
# a register after its output net, and the nets of a path are often renamed,
# so the registers decide. A handshake bus also names its launch register,
# because its capture registers take other inputs in their own domain.
WORD_PINS = ("M", "DI", "CE", "LSR")

RULES = [
    # Reset synchronizer output, one of its copies or an Ethernet reset stage
    # into an asynchronous clear, or a soft reset request into a synchronizer's
    # set. Synthesis may name the trigger reset flop after the top-level net, a
    # stage after its unit's reset port, and a soft reset flop after the reset
    # block's input.
    ("asynchronous reset", False, r"", ("LSR",),
     r"(\.rst|^rst_trig|\.g_bit\[\d\]\.copy|^u_(eth|seg|bridge)\.rst_eth_tx|soft_(sys|trig|eth))_TRELLIS_FF"),
    # Requests into the reset synchronizers
    ("reset request", False, r"^u_reset\.", ("M", "DI"), r""),

    # async_fifo pointers
    ("gray pointer", True, r"_gray_sync1_", ("M", "DI"), r""),
    # Elastic buffer write pointer
    ("gray pointer", True, r"^u_adc\d\.u_fifo\.write_pointer_meta_gray_TRELLIS_FF", ("M",), r""),
    # Receive FIFO published and head pointers
    ("gray pointer", True, r"^u_eth\.u_rx_fifo\.(publish|head)_sync1_TRELLIS_FF", ("M",), r""),

    # sync_bit, first flop
    ("synchronizer", True, r"\.meta_TRELLIS_FF", ("M", "DI"), r""),
    # Trigger record toggle, first of three flops
    ("synchronizer", True, r"^u_trig\.u_regs\.trigger_toggle_sync_TRELLIS_FF", ("M",), r""),
    # JTAG request toggle and done toggle, first flop
    ("synchronizer", True, r"^u_jtag\.(request_sync|done_sync)_TRELLIS_FF", ("M",), r""),

    # Training settings, read after the train and release toggles
    ("handshake bus", True,
     r"^u_adc\d\.u_(lanes\.pick_(tap|centred)|align\.(best_distance|error_code|launch_tap|retrain_pending|state))_TRELLIS_FF",
     WORD_PINS, r"^u_adc\d\.u_ctrl\.(half_bit_taps|nominal_tap|target_latency|band_margin|release_retrain)_TRELLIS_FF"),
    # Training errors, read after the done toggles
    ("handshake bus", True, r"^u_adc\d\.u_ctrl\.(lane_error|pattern_error|align_error|state)_TRELLIS_FF",
     WORD_PINS, r"^u_adc\d\.u_(lanes\.train_error_cdc|align\.error_code)_TRELLIS_FF"),
    # Trigger record behind its toggle
    ("handshake bus", True, r"^u_trig\.u_regs\.trig_rec\[\d\]_TRELLIS_FF",
     WORD_PINS, r"^u_trig\.u_combiner\.trigger_(index|frac|source|mode)_TRELLIS_FF"),
    # Counter select and snapshot. Synthesis can move the select's word decode
    # into a flop of its own in the control domain (snap_word).
    ("handshake bus", True, r"^u_trig\.u_counters\.snap_value_TRELLIS_FF",
     WORD_PINS, r"^u_trig\.(u_regs\.snap_select|u_counters\.snap_word)_TRELLIS_FF"),
    ("handshake bus", True, r"^u_trig\.u_regs\.reply_data_TRELLIS_FF",
     WORD_PINS, r"^u_trig\.u_counters\.snap_value_TRELLIS_FF"),
    # Segment record, copied once the rings are seen frozen
    ("handshake bus", True,
     r"^u_seg\.u_drain\.(trigger_(index|frac|source|mode)|pre|length|pattern_length|matched|flags|distance"
     r"|symbol_(next|wrapped)|event_(next|wrapped))_TRELLIS_FF",
     WORD_PINS, r"^u_trig\.(u_combiner|u_record|u_event_copy|g_chan\[\d\]\.u_chain\.u_record)\."),
    # SDRAM settings apply word
    ("handshake bus", True,
     r"^u_seg\.u_regs\.(rearm_enable|overwrite|lease_timeout|clear_req|clear_slot_count|clear_length|wait_clear)_TRELLIS_FF",
     WORD_PINS, r"^u_seg\.u_regs\.apply_word_TRELLIS_FF"),
    # SDRAM snapshot address, copied into the system clock before its decode
    ("handshake bus", True, r"^u_seg\.u_regs\.snap_addr_sys_TRELLIS_FF",
     WORD_PINS, r"^u_seg\.u_regs\.snap_addr_TRELLIS_FF"),
    ("handshake bus", True, r"^u_seg\.u_regs\.bus_rsp_TRELLIS_FF",
     WORD_PINS, r"^u_seg\.u_regs\.snap_data_TRELLIS_FF"),
    # Network settings offered to the system and receive sides
    ("handshake bus", True, r"^u_eth\.u_regs\.(sys_mac|sys_ip|sys_port|frame_payload|rx_mac)_TRELLIS_FF",
     WORD_PINS, r"^u_eth\.u_regs\.offer_(mac|ip|port|payload|rx_mac)_TRELLIS_FF"),
    # Network counter snapshots
    ("handshake bus", True, r"^u_eth\.u_regs\.mirror_(sys|rx)_TRELLIS_FF",
     WORD_PINS, r"^u_eth\.u_regs\.snap_(sys|rx)_TRELLIS_FF"),
    # Bridge request word and response word
    ("handshake bus", True,
     r"^u_bridge\.u_master\.(bridge_req|epoch|master_state|ack|result_(data|err|golden))_TRELLIS_FF",
     WORD_PINS, r"^u_bridge\.u_master\.hold_(epoch|read|addr|wdata)_TRELLIS_FF"),
    ("handshake bus", True, r"^u_bridge\.u_master\.done_(data|err|golden)_TRELLIS_FF",
     WORD_PINS, r"^u_bridge\.u_master\.result_(data|err|golden)_TRELLIS_FF"),
    # JTAG request word and result word
    ("handshake bus", True, r"^u_jtag\.bus_req_TRELLIS_FF",
     WORD_PINS, r"^u_jtag\.request_(read|addr|wdata)_TRELLIS_FF"),
    ("handshake bus", True, r"^u_jtag\.status_(ack|err|data)_TRELLIS_FF",
     WORD_PINS, r"^u_jtag\.result_(ack|err|data)_TRELLIS_FF"),
]


def clock_name(net):
    return re.sub(r"^\$glbnet\$|\$TRELLIS_IO_IN$", "", net)


def bus_name(cell):
    name = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
    return re.sub(r"\[\d+\]", "", name)


def classify(path):
    # Only the reset rule takes an asynchronous clear, so a word wired to one stays unlisted
    asynchronous = path["pin"] == "LSR" and path.get("reset_mode") == "ASYNC"
    for name, bounded, capture, pins, launch in RULES:
        if not re.search(capture, path["capture"]) or path["pin"] not in pins:
            continue
        if not re.search(launch, path["launch"]):
            continue
        if (name == "asynchronous reset") != asynchronous:
            continue
        return name, bounded
    return None, False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("crossings", help="paths written by flow/crossing_dump.py")
    parser.add_argument("report", help="nextpnr --report JSON of the same run")
    parser.add_argument("--setup", type=float, default=SETUP)
    args = parser.parse_args()

    try:
        paths = json.load(open(args.crossings))
        fmax = json.load(open(args.report)).get("fmax", {})
    except (OSError, ValueError) as error:
        print(f"crossings: {error}, check not run")
        sys.exit(1)
    periods = {clock_name(clock): 1000.0 / entry["constraint"] for clock, entry in fmax.items()}
    if not paths or not periods:
        print("crossings: no paths or no clock constraints, check not run")
        sys.exit(1)

    groups = defaultdict(list)
    failures = 0
    through_logic = []
    for path in paths:
        launch, capture = clock_name(path["launch_clock"]), clock_name(path["capture_clock"])
        structure, bounded = classify(path)
        if launch not in periods or capture not in periods:
            structure, bounded = f"unconstrained clock ({launch} or {capture})", False
            failures += 1
        elif structure is None:
            structure = "unlisted"
            failures += 1
        elif structure == "synchronizer" and path["logic_levels"] > 0:
            # A LUT can glitch for the skew between its inputs, and the synchronizer takes the glitch as an edge
            structure, bounded = "synchronizer through logic", False
            failures += 1
            through_logic.append(path)
        groups[(launch, capture, structure, bounded, bus_name(path["capture"]))].append(path)

    print("| Launch clock | Capture clock | Structure | Capture register | Bits | Worst (ns) | Bound (ns) | Margin (ns) |")
    print("|---|---|---|---|---|---|---|---|")
    for (launch, capture, structure, bounded, bus), members in sorted(groups.items()):
        worst = max(members, key=lambda p: p["delay_ns"])
        bound_text, margin_text = "-", "-"
        if bounded:
            bound = min(periods[launch], periods[capture]) - args.setup - UNCERTAINTY
            margin = bound - worst["delay_ns"]
            bound_text, margin_text = f"{bound:.2f}", f"{margin:.2f}"
            if margin < 0:
                failures += 1
                margin_text += " MISS"
        print(f"| {launch} | {capture} | {structure} | {bus} | {len(members)} | {worst['delay_ns']:.2f} "
              f"| {bound_text} | {margin_text} |")

    if through_logic:
        print()
    for path in through_logic:
        print(f"crossings: FAIL synchronizer through logic: {path['launch']} to {path['capture']}.{path['pin']} "
              f"through {path['logic_levels']} LUT level(s), nets {', '.join(path['nets'])}")

    bounded_count = sum(len(m) for (_, _, _, b, _), m in groups.items() if b)
    print(f"\ncrossings: {len(paths)} paths in {len(groups)} groups, {bounded_count} bounded, {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
