# Out-of-context timing and area: eth_unit

The Ethernet unit has three clocks: the receiver on `clk_eth_rx`, the parser,
transmitter and read side of the receive FIFO on `clk_sys`, and the register
slave on `clk_ctrl`. Each was timed a third above its clock.

Command: `make ooc-eth` (seeds 1 and 2, `ETH_SEEDS` for others), which maps
the unit with `synth_ecp5 -nowidelut` (the same run as `check-synth-eth`) and
then runs, for every seed,

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context \
      --json eth_unit.json --pre-pack clocks.py --placer heap --seed <seed> --timing-allow-fail

with 165 MHz on `clk_sys` and `clk_eth_rx` and 66.7 MHz on `clk_ctrl`. The
static placer was tried first and never separated the two FIFO EBRs: its RAM
overlap stayed at 50 % for more than 11,000 iterations (over 12 minutes)
while the wire length grew, and it was stopped. HeAP places the unit in well
under a minute.

## Result

Routed figures of the current netlist, from `make ooc-eth` (seeds 1 and 2).

| Seed | `clk_sys` (MHz) | `clk_eth_rx` (MHz) | `clk_ctrl` (MHz) |
|---|---|---|---|
| 1 | 174.19 | 201.13 | 257.40 |
| 2 | 177.21 | 201.13 | 249.63 |

Every clock meets its aim on both seeds. On seed 1 the worst `clk_sys` path
is the EBR output into the fabric register behind it, 4.26 ns of EBR
clock-to-output and about 1.5 ns of routing:

    Info:   clk-to-q  4.26  4.26 Source u_rx_fifo.storage_high.0.0.DOB8
    Info:      setup  0.00  5.74 Source u_rx_fifo.held_high_data_TRELLIS_FF_Q_8.M
    Info: 4.26 ns logic, 1.48 ns routing

On seed 2 it is the transmitter's header table read into `header_next`
(5.64 ns, 4.35 ns of it routing).

There is no logic on it, so only placement can shorten it, and it is the path
to watch in the whole device. The EBR's own output register would remove it,
but Yosys does not infer that register, and instantiating `DP16KD` would need
a simulation model that the repository does not have. On `clk_eth_rx` the
worst paths run from the applied MAC address or the byte count into the
address and type checks (4.8 to 5.0 ns). Routed cross-clock paths are between
0.95 and 1.69 ns on both seeds, inside the 7 ns bound of the release check
rule. Hold time was not analysed.

## Area

The requirements give the Ethernet MAC, framing and register bridge 3,000
LUTs and 6 EBRs together. The unit was reworked for area without a change
of ports or of what it does on the wire. LUT4 equivalents count a CCU2C as
2 and a DPR16X4 as 4, as the area report of the whole design does.

| Mapping (`check-synth-eth`) | Before | After |
|---|---|---|
| LUT4 logic | 2,312 | 1,992 |
| LUT4 in carry (523 and 257 CCU2C) | 1,046 | 514 |
| LUT4 as RAM (3 DPR16X4) | 12 | 12 |
| LUT4 equivalents | 3,370 | 2,518 |
| FF | 3,346 | 2,743 |
| EBR | 2 | 2 |
| TRELLIS_COMB after packing | 3,630 | 2,642 |
| `clk_sys` seed 1 / 2 (MHz) | 172.89 / 172.62 | 169.64 / 170.18 |
| `clk_eth_rx` seed 1 / 2 (MHz) | 188.32 / 188.50 | 201.65 / 207.21 |

The "before" column is the netlist of the commit that added the unit, placed
again here with the same command and seeds, and it gave the same Fmax as its
first record. By part, with cells counted by their hierarchical name after
flattening (logic that ABC merges across a boundary counts on one side only):

| Part | LUT4 equivalents before | after | FF before | after |
|---|---|---|---|---|
| transmitter `u_tx` | 1,292 | 786 | 1,011 | 499 |
| parser `u_parser` | 925 | 678 | 725 | 632 |
| register slave `u_regs` | 460 | 430 | 1,157 | 1,157 |
| receiver `u_rx` | 342 | 309 | 222 | 224 |
| receive FIFO `u_rx_fifo` | 232 | 241 | 231 | 231 |
| unit level | 119 | 74 | 0 | 0 |

Where the area went, and what replaced it:

* The transmitter built the whole 58-byte header into a shift register
  during the preamble and shifted it out, so every header bit had a flop and
  a load multiplexer on top of the latched fields. It now reads the header a
  byte a clock from a 64-entry table of the latched fields, indexed by the
  byte position. An ARP reply and the ICMP bytes of an echo reply reach the
  same table through a small map of positions, so the table has one layout.
  The IPv4 checksum is summed one 16-bit word a clock during the preamble
  with the carry added back in each step, instead of a four-stage adder tree.
  The IPv4 total and UDP lengths follow from the body length in the same
  clocks, instead of being added and chosen for each kind of frame.
* The parser added the IPv4 header, the pseudo header and the ICMP or UDP
  bytes in three wide sums and folded them in four more adders. It now keeps
  two 17-bit ones' complement sums with the end-around carry, the UDP sum
  starting from the protocol and taking the pseudo-header addresses and the
  UDP length, and it tests for 0xFFFF without folding. The words are added a
  clock after their byte, because the byte comes late from the FIFO's read
  buffer.
* Byte ranges such as "offset 13 to 32" were compares, which Yosys maps to a
  carry chain of about nine CCU2C each. They are now masks over the low six
  bits of the offset, a few LUTs each, in the parser, the receiver, the
  transmitter and the FIFO's full flag. The end of the IPv4 packet is found
  by an equality with the last offset, which also tells that the packet lies
  within the frame.
* The destination of an ARP or echo reply came on two sets of ports, so the
  transmitter chose among four destinations. The parser now collects the
  sender's MAC and IPv4 address as the bytes pass (the source of an IPv4
  frame, the sender of an ARP request) and offers one peer address for
  either reply. An echo request therefore waits at the FIFO head while an ARP
  reply waits for the transmitter. Both replies leave in the same order as
  before, because the transmitter sends the ARP reply first in any case.
* The second pass of a datagram or echo request ends by an equality of a
  send offset with the packet end, instead of a 16-bit down counter loaded by
  a subtraction.

The register slave is almost unchanged. Its counters are 32 bits as the
specification requires, and a counter costs 16 CCU2C and almost no LUTs. The
read multiplexer of fifteen words (about 130 LUTs) and the snapshot and
mirror registers (512 flops) remain. Moving the mirrors into distributed RAM
needs a word multiplexer on the copy side that costs as much as the read
multiplexer it replaces, unless the counters themselves move into RAM behind
one shared adder. That was not tried. A shared adder for the three receive
counters in flops was tried and took 36 more LUT4 equivalents than three
counters, so it was dropped.

In the whole design the unit and the register bridge share one row of the
area report. `flow/synth.sh` and `flow/area.py` were run twice on one tree,
once with both units as committed before the rework and once as they are
now, the rest of the design the same:

| "Ethernet MAC, framing, register bridge" | Before | After |
|---|---|---|
| LUT4 logic | 3,862 | 3,298 |
| LUT4 in carry | 1,442 | 734 |
| LUT4 as RAM | 280 | 248 |
| LUT4 total | 5,584 | 4,280 |
| FF | 5,725 | 4,756 |
| EBR | 4 | 4 |
| whole design, LUT4 total | 65,860 | 64,613 |

The row still exceeds the requirements' 3,000 LUTs by 1,280. Its EBRs are the
receive FIFO's two and the bridge's two.

The bring-up testbench gained cases for what the rework touched and the old
cases did not reach: a ping with a bad IPv4 header checksum, one with a bad
ICMP checksum, one whose IPv4 total length runs two bytes past the frame,
one of total length 24, and a frame one byte over 1,518. Each was seen to
fail against a parser or receiver with that check removed, and the unit as
committed before the rework passes them all. The top-level testbench cases of
the network and the host protocol (`net_*`, `proto_*`, `eth_reset`,
`sys_reset`, `flash_regions`) were run with both reworked units for 1,500 µs
each. All passed except `net_ppm_minus100`, which breaks the SDRAM model's
power-up rule (the first command comes 20 ns before the 200 µs wait has
passed) and fails the same way with both units as committed before.

## Checksum and length adders

A second pass removed carry chains that did the same sum twice, with every
frame on the wire unchanged. In the whole design every chain costs one or two
CCU2C beyond its own bits, so a short chain removed saves more than its bits.

* The echo reply's checksum was the incremental update ~(~HC + 0xF7FF)
  with the end-around carry added in a second adder. Worked out, it is
  HC + 0x0800 plus one where HC is 0xF7FF or more, which is one adder with a
  carry in. The two forms were compared for all 65,536 values of HC.
* The transmitter added the body length to a constant for the IPv4 total
  length and then subtracted 20 for the UDP length. One adder now gives
  both, the total length on even preamble clocks and the UDP length on odd
  ones. The checksum reads the total length from the second preamble clock,
  as before.

| Mapping (`check-synth-eth`) and `make ooc-eth` | Before | After |
|---|---|---|
| LUT4 logic | 1,992 | 1,972 |
| CCU2C | 257 | 241 |
| LUT4 as RAM (3 DPR16X4) | 12 | 12 |
| LUT4 equivalents | 2,518 | 2,466 |
| FF | 2,743 | 2,741 |
| EBR | 2 | 2 |
| TRELLIS_COMB after packing | 2,642 | 2,582 |
| `clk_sys` seed 1 / 2 (MHz) | 169.64 / 170.18 | 174.19 / 177.21 |
| `clk_eth_rx` seed 1 / 2 (MHz) | 201.65 / 207.21 | 201.13 / 201.13 |

Both columns come from `make ooc-eth` on seeds 1 and 2, the "before" column on
the netlist of the first area pass, which gave the figures of its own record
again. The bring-up testbench gained four pings whose request checksums
(0xF7FE, 0xF7FF, 0xFC00 and 0xFFFE) steer the update to both sides of the
wrap, and it checks the reply's checksum field exactly. A parser without the
carry in fails three of them, and the parser of the first area pass passes
all four. The top-level cases of the network and the host protocol (`net_*`,
`proto_replay_window`, `proto_sequence_gap`, `proto_delayed_command`,
`flash_regions`) and the link partner's self-test passed with both units of
this pass, for 1,500 µs each.

In the whole design the unit shares a row of the area report with the
register bridge. `make area` was run on one tree twice, with both units as
before this pass and with both as now (the bridge's own change is in its
record), the rest of the design the same:

| "Ethernet MAC, framing, register bridge" | Before | After |
|---|---|---|
| LUT4 logic | 3,337 | 3,266 |
| LUT4 in carry | 742 | 706 |
| LUT4 as RAM | 248 | 248 |
| LUT4 total | 4,327 | 4,220 |
| FF | 4,756 | 4,747 |
| whole design, LUT4 total | 62,108 | 62,096 |

The whole design fell by 12 only. Rows of untouched units moved by up to
1,700 LUT4 between the two runs (logic that ABC merges across a boundary is
counted on one side) and the carry of other rows by up to 68, so the whole
design figure is within the noise of the mapping, and the row and the
out-of-context figures above are the measure of this pass.

Not done: moving the transmitter's echo body length (the request's total
length less 24) into the shared adder, which would need the checksum to read
the total length later, and the register slave's 32-bit counters, which
remain three chains.

## How the unit got there

The first version read the FIFO EBRs straight into the parser's sums and put
the receiver's verdict behind the FIFO's combinational full flag.

| Version | `clk_sys` seed 1 / 2 (MHz) | `clk_eth_rx` seed 1 / 2 (MHz) |
|---|---|---|
| first | 108.65 / 111.10 | 167.45 / 151.79 |
| FIFO read through registers, full flag registered | 161.29 / 161.94 | 179.66 / 192.98 |
| field checks registered before the decision | 155.84 / 162.81 | 198.77 / 186.81 |
| field checks in two clocks, byte ranges set a byte ahead | 152.84 / 152.16 | 183.45 / 187.09 |
| address and length compares apart, release a clock after the last byte | 170.33 / 166.39 | 198.61 / 180.21 |
| echo checksum in two clocks | 156.18 / 171.70 | 179.05 / 180.34 |
| fetch not gated by the seek | 164.23 / 169.58 | 200.24 / 183.96 |
| seeks and releases registered in the parser | 174.03 / 163.32 | 197.47 / 192.27 |
| system-side settings kept through an Ethernet reset | 169.61 / 172.59 | 189.54 / 176.37 |
| forms that Icarus reads, receiver without a separate preamble state | 179.12 / 164.93 | 204.33 / 199.64 |
| body byte registered apart in the transmitter | 172.89 / 172.62 | 188.32 / 188.50 |
| header table, serial checksums, narrow sums | 155.71 / 155.52 | 184.33 / 204.83 |
| sums a clock after their byte | 157.65 / 155.91 | 187.69 / 183.28 |
| end of header and last byte as flags set a clock ahead | 166.11 / 168.41 | 184.77 / 177.97 |
| header read a byte ahead, shared peer address, masks in the parser | 168.80 / 168.18 | 195.35 / 192.34 |
| masks elsewhere, second pass counted on the parser's offset | 156.13 / 150.56 | 174.34 / 177.87 |
| second pass on its own counter | 168.01 / 171.73 | 204.92 / 212.72 |
| the same with its statements reordered (final) | 169.64 / 170.18 | 201.65 / 207.21 |

The first worst path ran from the EBR output (4.26 ns) through the 2:1
selection of the two EBRs and the parser's byte selection into the 26-bit
ICMP and UDP sum, 9.2 ns. The FIFO now keeps one EBR per half, each followed
by a fabric register, and fetches up to four bytes ahead into a buffer, so
the parser reads registers. On the receive side the full flag is registered
and calls the FIFO full a little early, and the verdict waits one more
clock for the last write. The later steps of the first version each took the
worst path of the run before. From the third step on, the same netlist
moves by up to 10 MHz from seed to seed, so single steps are within
placement noise.

The first area version missed 165 MHz on both seeds. Its worst path ran from
the FIFO's read buffer through the new choice of the UDP-length operand into
the ICMP and UDP sum. With the words registered, the next worst paths ran
from the header position through the end-of-header compare into the
transmitter's state, and from the parser's state through the stream ready
and the 16-bit last-byte compare into the seek pointer. Both became flags set
a clock ahead. Counting the second pass on the parser's own offset put the
transmitter's ready into the offset's next value (150.56 MHz on seed 2), so
that pass has its own counter. Reordering statements without a change of
logic moved the mapping by 10 LUT4, because ABC is sensitive to the order of
the netlist, so the figures above belong to the final netlist only. The
bring-up testbench and the four-state run passed after every step.

Not run: place and route with the rest of the design, hold analysis, the
static placer on the final netlist, and seeds other than 1 and 2 on the
final netlist.

## Receive FIFO pointers and the transmitter's body handshake

Whole-device placements of the seventh round (`runs/pnr-full.md`) put the
receive FIFO's gray-to-binary conversion, a chain of 12 LUTs after the
pointer synchronizer, at 8.7 to 8.9 ns of the 8 ns system clock. The
conversion is now two registered steps of at most 3 LUTs (commit 702d871),
so a frame becomes visible one clock later. On that netlist `make ooc-eth`
gave 138.24 and 166.06 MHz: the worst path ran from the FIFO's
`buffer_count` through the parser's state, the echo valid and the
transmitter's choice of body valid into `u_tx.position`, 7.23 ns over six
LUTs on seed 1. It was the worst path on 9 of 20 seeds before either change.

The FIFO's data-available flag is now a flop set from the next count, the
parser keeps its two sending states as flops, and the transmitter keeps one
flag per stream, set when it takes the frame. The body valid is then two
LUTs from flops and the handshake keeps its timing: a trace of every clock
of the unit bench (49,588 clocks) is identical to the old RTL, and the
full-rate run gives the same log.

| `clk_sys`, MHz (target 165) | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|
| With the FIFO change only | 138.24 | 166.06 | 159.57 | 167.48 | 160.51 |
| Handshake from flops | 171.82 | 165.29 | 175.78 | 176.83 | 165.32 |

Over seeds 1 to 20, 19 pass (12 before). Seeds 2 and 5 are limited by the
route from the FIFO's block RAM output to its register. Paths of 5 to 6 LUTs
remain in the header table read and the parser's byte-range flags; none was
the failing path. `tb_eth`, its four-state run, its planted fault, the 46
top-level cases and the full-rate run (457.9 records/s, `READ_WAIT_MAX` 81
of 82, no underrun) pass. The equivalence of the new handshake is shown by
simulation only.

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-eth` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| eth_unit | seed 1 | seed 2 |
|---|---|---|
| `clk_eth_rx` Fmax (MHz, target 165.0) | 194.8 / 193.8 | 203.8 / 204.3 |
| `clk_ctrl` Fmax (MHz, target 66.7) | 262.9 / 257.0 | 268.3 / 259.9 |
| `clk_sys` Fmax (MHz, target 165.0) | 171.8 / 173.3 | 165.3 / 172.5 |
| Logic cells (TRELLIS_COMB) | 2,591 / 2,507 | |
| Flip-flops | 2,773 / 2,773 | |

The 27 chains lost 84 logic cells (3.2 %), and the system clock gained 1.5 and 7.2 MHz. Every clock meets its aim on both seeds. Changes to the Ethernet RTL after commit 8c0889e are not in these figures.

With the receive overflow flag set and cleared through its data input
(commit 8959da7, `make ooc-eth` on commit d86bc79), the unit packs to 2,501
logic cells and gave 200.0 and 209.8 MHz on the receive clock, 174.9 and
173.6 MHz on the system clock and 262.3 and 259.7 MHz on the control clock
(seeds 1 and 2). The change is meant for the whole-device placement, where
the flag had been placed far from the receiver, and out of context it costs
nothing.

## Readout stream slice (commit 74678cf)

`make ooc-eth` on commit 74678cf, which passes the readout stream through a two-byte
slice whose ready is a flop: `clk_sys` 173.52 MHz on seed 1 and 168.07 MHz on seed 2
after routing, `clk_eth_rx` 204.16 and 192.86 MHz, `clk_ctrl` 277.16 and 266.81 MHz,
2,534 logic cells and 2,856 flip-flops on seed 1. Every clock meets its aim on both
seeds. Out of context the readout is outside the unit, so the slice's purpose, the
distance to the readout engine, shows only on the whole device.
