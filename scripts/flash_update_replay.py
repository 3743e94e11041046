#!/usr/bin/env python3
"""Replay a field update of the shipped region, stopped after every sector erase and page program.

The update is that of the flash specification (field update): erase the whole shipped region from
the sector that holds the preamble up, program every page of the new region except the preamble
page, read back and compare, then program the preamble page. The flash is modelled as the SPI
flash model of the testbench has it: 64 KiB sectors erased to 0xFF and 256-byte pages whose
program only clears bits. After every erase and program, which is where a power cut or reset can
leave the part, the region must either hold a complete image, the old or the new one, or hold no
bitstream preamble at all, so that the device boots the golden image.
"""
import argparse
import sys

REGION_BYTES = 0x400000
SECTOR_BYTES = 0x10000
PAGE_BYTES = 256
PREAMBLE = bytes.fromhex("ffffbdb3")
GOLDEN_START = 0x400000


def preamble_page(region):
    where = region.find(PREAMBLE)
    if where < 0:
        raise SystemExit("FAIL the new region holds no bitstream preamble")
    return where, where // PAGE_BYTES


def data_pages(region):
    return [page for page in range(len(region) // PAGE_BYTES)
            if region[page * PAGE_BYTES:(page + 1) * PAGE_BYTES].count(0xFF) != PAGE_BYTES]


def procedure(name, new):
    """Commands of an update as (kind, address); reads are the host's compare."""
    sectors = range(len(new) // SECTOR_BYTES)
    _, first = preamble_page(new)
    pages = data_pages(new)
    rest = [page for page in pages if page != first]

    # Release procedure, and the planted bad ones
    if name == "release":
        erases, programs, last = list(sectors), rest, [first]
    elif name == "preamble-first":
        erases, programs, last = list(sectors), [first] + rest, []
    elif name == "erase-from-top":
        erases, programs, last = list(reversed(sectors)), rest, [first]
    else:
        raise SystemExit(f"unknown procedure {name}")

    steps = [("erase", sector * SECTOR_BYTES) for sector in erases]
    steps += [("program", page * PAGE_BYTES) for page in programs]
    steps += [("read", page * PAGE_BYTES) for page in pages if page not in last]
    for page in last:
        steps += [("program", page * PAGE_BYTES), ("read", page * PAGE_BYTES)]
    return steps


class Flash:
    """The region with running counts, so that every stop is checked without a scan of 4 MiB."""

    def __init__(self, old, new):
        self.data = bytearray(old)
        self.old = old
        self.new = new
        pages = len(old) // PAGE_BYTES
        self.differs_old = [False] * pages
        self.differs_new = [self.page(p) != new[p * PAGE_BYTES:(p + 1) * PAGE_BYTES] for p in range(pages)]
        self.count_old = 0
        self.count_new = sum(self.differs_new)
        self.preambles = self.data.count(PREAMBLE)

    def page(self, page):
        return bytes(self.data[page * PAGE_BYTES:(page + 1) * PAGE_BYTES])

    def preambles_near(self, start, end):
        low, high = max(0, start - len(PREAMBLE) + 1), min(len(self.data), end + len(PREAMBLE) - 1)
        return self.data[low:high].count(PREAMBLE)

    def change(self, start, values):
        end = start + len(values)
        self.preambles -= self.preambles_near(start, end)
        self.data[start:end] = values
        self.preambles += self.preambles_near(start, end)
        for page in range(start // PAGE_BYTES, end // PAGE_BYTES):
            now = self.page(page)
            span = slice(page * PAGE_BYTES, (page + 1) * PAGE_BYTES)
            for flags, image, attribute in ((self.differs_old, self.old, "count_old"),
                                            (self.differs_new, self.new, "count_new")):
                differs = now != image[span]
                if differs != flags[page]:
                    flags[page] = differs
                    setattr(self, attribute, getattr(self, attribute) + (1 if differs else -1))

    def erase(self, address):
        start = address & ~(SECTOR_BYTES - 1)
        self.change(start, b"\xff" * SECTOR_BYTES)

    def program(self, address, values):
        start = address & ~(PAGE_BYTES - 1)
        self.change(start, bytes(a & b for a, b in zip(self.data[start:start + PAGE_BYTES], values)))

    def state(self):
        if self.count_new == 0:
            return "new image"
        if self.count_old == 0:
            return "old image"
        return "no preamble" if self.preambles == 0 else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("new", help="flash file with the new shipped image, from ecpmulti")
    parser.add_argument("--old", required=True, help="flash file whose image is in the shipped region before the update")
    parser.add_argument("--old-at", type=lambda text: int(text, 0), default=0,
                        help="address of the old image's region in its file (0x400000 takes the golden image)")
    parser.add_argument("--procedure", default="release", help="release, or a planted bad one: preamble-first, erase-from-top")
    args = parser.parse_args()

    with open(args.new, "rb") as handle:
        new = handle.read()[:REGION_BYTES]
    with open(args.old, "rb") as handle:
        old = handle.read()[args.old_at:args.old_at + REGION_BYTES]
    if len(new) != REGION_BYTES or len(old) != REGION_BYTES:
        raise SystemExit("FAIL a flash file is shorter than the shipped region")
    if old.find(PREAMBLE) < 0:
        raise SystemExit("FAIL the old region holds no bitstream preamble")

    where, first = preamble_page(new)
    pages = data_pages(new)
    end = len(new.rstrip(b"\xff"))
    print(f"flash_update_replay: new image: preamble at {where:#08x} (page {first}), {len(pages)} pages hold data, "
          f"image ends at {end:#08x}")

    steps = procedure(args.procedure, new)
    flash = Flash(old, new)
    failures = 0
    states = {}
    for number, (kind, address) in enumerate(steps, 1):
        if address >= GOLDEN_START:
            print(f"FAIL step {number}: {kind} at {address:#08x} inside the golden region")
            failures += 1
            continue
        if kind == "read":
            page = address // PAGE_BYTES
            if flash.page(page) != new[address:address + PAGE_BYTES]:
                print(f"FAIL step {number}: read-back of page {address:#08x} differs from the new image")
                failures += 1
            continue
        if kind == "erase":
            flash.erase(address)
        else:
            flash.program(address, new[address:address + PAGE_BYTES])

        # A stop here leaves the region as it is now
        state = flash.state()
        states[state] = states.get(state, 0) + 1
        if state is None:
            failures += 1
            if failures <= 8:
                print(f"FAIL stop after the {kind} of {address:#08x} (step {number} of {len(steps)}): the region holds "
                      f"{flash.preambles} preamble(s) and is neither the old nor the new image "
                      f"({flash.count_old} and {flash.count_new} pages differ)")
    if flash.state() != "new image":
        print(f"FAIL after the update the region is not the new image ({flash.count_new} pages differ)")
        failures += 1

    counts = {kind: sum(1 for k, _ in steps if k == kind) for kind in ("erase", "program", "read")}
    stops = sum(states.values())
    print(f"flash_update_replay: procedure {args.procedure}: {counts['erase']} sector erases, {counts['program']} page "
          f"programs, {counts['read']} page reads")
    print(f"flash_update_replay: {stops} stops: " + ", ".join(f"{count} {state or 'with a preamble and no complete image'}"
                                                      for state, count in states.items()))
    if failures:
        print(f"FAIL flash_update_replay: {failures} failures with procedure {args.procedure}")
        return 1
    print(f"PASS flash_update_replay: procedure {args.procedure}, every stop holds a complete image or no preamble")
    return 0


if __name__ == "__main__":
    sys.exit(main())
