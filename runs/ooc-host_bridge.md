# Out-of-context timing and area: host_bridge

`host_bridge` is the register bridge of the host protocol: the receiver with
the session and sequence rules, the command store, the executor, the stored
replies and their sender on `clk_sys`, and the bus master with the epoch
counter on `clk_ctrl` (`bridge_master`). Both domains are placed in one run,
so the control-domain part is timed in the same runs as the rest.

Command: `flow/ooc/bridge.sh` (`make ooc-bridge`), which maps the unit with
`synth_ecp5 -nowidelut` and runs, for every seed,

    nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --json host_bridge.json \
      --pre-pack clocks.py --placer static --seed <seed>

`clocks.py` sets 166.7 MHz on `clk_sys` (a third above 125 MHz) and 66.7 MHz
on `clk_ctrl` (a third above 50 MHz). nextpnr fails a run on a setup or hold
violation, and no run of the final version failed.

## Result

Routed figures of the current netlist, from `SEEDS="1 2" flow/ooc/bridge.sh`.

| Seed | Fmax `clk_sys` (MHz) | Fmax `clk_ctrl` (MHz) | `clk_ctrl` to `clk_sys` (ns) | `clk_sys` to `clk_ctrl` (ns) |
|---|---|---|---|---|
| 1 | 180.44 | 280.58 | 1.36 | 3.37 |
| 2 | 182.95 | 279.72 | 1.13 | 3.34 |

Every crossing path stays within the 7 ns bound of the release check rule
(Clocks, resets and floorplan). The crossings are the request and response
words of the bus master's four-phase handshake and its two synchronized
levels. On both seeds the worst `clk_sys` path runs from an executor state
flag into the reset of a register behind it, mostly routing:

    Info:   clk-to-q  0.40  0.40 Source u_exec.is_reg_write_TRELLIS_FF_Q.Q
    Info:      setup  0.29  5.54 Source u_exec.body_addr_TRELLIS_FF_Q_8.LSR
    Info: 1.58 ns logic, 3.96 ns routing

## Area

The requirements give the Ethernet MAC, framing and register bridge 3,000
LUTs and 6 EBRs together. The bridge was reworked for area without a change
of ports or of the protocol. LUT4 equivalents count a CCU2C as 2 and a
DPR16X4 as 4, as the area report of the whole design does.

| Mapping (`check-synth-bridge`) | Before | After |
|---|---|---|
| LUT4 logic | 1,554 | 1,291 |
| LUT4 in carry (198 and 117 CCU2C) | 396 | 234 |
| LUT4 as RAM (77 and 65 DPR16X4) | 308 | 260 |
| LUT4 equivalents | 2,258 | 1,785 |
| FF | 2,403 | 2,037 |
| EBR | 2 | 2 |
| TRELLIS_COMB after packing | 2,526 | 1,993 |
| `clk_sys` seed 1 / 2 (MHz) | 183.15 / 180.28 | 178.76 / 183.05 |

The "before" column is the netlist of the commit that added the bridge,
placed again here with the same command and seeds, and it gave the same Fmax
as its first record.

* The sequence rules compared every datagram with `sent`, a 32-bit copy of
  the last answered command, and with the stored entry's 32-bit sequence
  number. Commands are taken and answered in order, so the unanswered ones
  are the last few behind `last`, and an answered command within 3 of `last`
  has its reply in its entry. Both rules now use only how far back the
  command lies (at most 8) against a 3-bit count of unanswered commands. The
  32-bit `sent` register and subtractor, the sequence numbers of the entries
  and their compare are gone.
* The host address (96 bits) was held five times: with the datagram, in the
  command record, in the executor, and twice in the sender for the executed
  reply and the answer, with a multiplexer between the last two. The records
  now keep the host addresses in eight slots of one distributed RAM, taken in
  turn, with slot 8 for the answer. The executor reads its slot once when it
  dispatches, and the sender reads the slot of the reply it starts into the
  register that the transmitter sees.
* The receiver built each short answer as five 32-bit words and the sender
  copied them. The receiver now gives the status and the sender takes the
  opcode, epoch, sequence number and expected number from the header, which
  holds still until the next datagram, and builds the words as it sends.
* The executor wrote the fetched command body through an index decoder and
  now shifts it in. The LIST buffer keeps each entry without its zero byte.
  Compares of counters with constants became masks and equalities, because
  Yosys maps every `<` to a carry chain.

In the whole design the bridge shares the row "Ethernet MAC, framing,
register bridge" of the area report with the Ethernet unit. With both
reworked, the row fell from 5,584 to 4,280 LUT4 and from 5,725 to 4,756 FF in
two syntheses of one tree (Out-of-context timing and area: eth_unit, Area).

The bring-up testbench now sends the commands behind a long erase from two
hosts in turn and checks that every reply goes to the host of its own
datagram, and it refuses FLASH_READ of 257 bytes and of none. Three planted
faults in the host slots (the executor's slot not advancing, every host
written to slot 8, slots taken two at a time) and a FLASH_READ length check
without its test for zero each fail it, and the bridge as committed before
the rework passes it. The top-level cases of the host protocol (`proto_*`)
and the network (`net_*`) passed with the reworked bridge, except
`net_ppm_minus100`, which fails on the SDRAM model's power-up rule with either
version of the bridge.

## Sender address

A second pass took one carry chain out of the sender. Its store address ran
as a 9-bit counter beside the 7-bit word index, and the two always stepped
together from the entry's first word, so the low seven address bits were the
word index. The address is now the entry and the word index, and the entry
steps only where the index wraps, which no reply reaches (the longest, LIST
of 60 entries, is 125 words). Every reply is unchanged.

| Mapping (`check-synth-bridge`) and `flow/ooc/bridge.sh` | Before | After |
|---|---|---|
| LUT4 logic | 1,291 | 1,291 |
| CCU2C | 117 | 112 |
| LUT4 as RAM (65 DPR16X4) | 260 | 260 |
| LUT4 equivalents | 1,785 | 1,775 |
| FF | 2,037 | 2,030 |
| EBR | 2 | 2 |
| TRELLIS_COMB after packing | 1,993 | 1,979 |
| `clk_sys` seed 1 / 2 (MHz) | 178.76 / 183.05 | 180.44 / 182.95 |

Both columns come from `SEEDS="1 2" flow/ooc/bridge.sh`, the "before" column
on the netlist of the first area pass, which gave its own record's figures
again (seed 3 of that netlist gave 171.09 MHz). A sender whose entry is not
taken from the reply fails the bring-up testbench at once. The same top-level
cases as in the Ethernet unit's record (Out-of-context timing and area:
eth_unit, Checksum and length adders) passed with both units of this pass.
The distributed RAM stays: the host slots are read in the clock of their
address by the executor and the sender, and the LIST buffer's head feeds the
store in the clock it is chosen, so neither moves to block RAM without a
clock more in those paths. That was not tried.

## From the first version

The first version that passed the bring-up testbench reached 95 MHz on
`clk_sys`. It decided a datagram in the clock after its last byte: the header
checks, the two 32-bit sequence distances, the look-up of the stored entry
and the choice and build of the answer all lay in one clock.

    Info:   clk-to-q  0.40  0.40 Source sequence_field_TRELLIS_FF_Q_2.Q
    Info:    routing  1.10  1.50 Net sequence_field[0] (73,39) -> (78,38)
    ...
    ERROR: Max frequency for clock  'clk_sys': 96.96 MHz (FAIL at 166.72 MHz)

The checks now run as register stages on every clock, and the receiver
decides in four clocks after the last byte (check, classify, prepare the
answer, post it). The header and the first body bytes shift in under flags
kept one byte ahead, and `cmd_ready` comes from registers only, because the
accepted byte enables most of the receiver. The stall of a command that finds
no free store entry needs the header check before the first body byte, so the
receiver holds `cmd_ready` low for two clocks there. Both EBRs got a second
read register, because their 4.3 ns clock-to-out left no time for logic
behind them. The executor's bus transfers returned to a state held in a
register, which kept synthesis from recoding the state machine. They now
return through a code of their own, and Yosys recodes the executor's state
one-hot like the other state registers. The error code of the golden-region
guard is compared in the control domain, so the crossing carries one stable
bit instead of a compare.

| Version | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|
| first | 96.96 | 94.38 | 95.18 | 1,684 | 201 | 2,248 |
| timing met | 183.15 | 180.28 | 181.52 | 1,554 | 198 | 2,403 |
| area | 178.76 | 183.05 | 171.09 | 1,291 | 117 | 2,037 |
| sender address (final) | 180.44 | 182.95 | not run | 1,291 | 112 | 2,030 |

Not run: place and route of the whole device with the bridge, which waits for
the top-level integration, seed 3 and others on the final netlist, and any
hold analysis beyond what nextpnr reports.

## Carry chains rewritten (commit 0ace1a2)

Since commit 0ace1a2 every out-of-context flow rewrites the carry chains with `flow/carry_chains.py` before place and route, as `flow/synth.sh` does for the whole device, so the logic cell counts no longer hold the feed cells that nextpnr adds to each chain. `make ooc-bridge` ran on commit 0ace1a2 with otherwise unchanged options. The first figure of each pair comes from the flow of commit 8c0889e (without the rewrite) and the second from commit 0ace1a2, both on the same RTL.

| host_bridge | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| `clk_ctrl` Fmax (MHz, target 66.7) | 275.9 / 274.6 | 259.0 / 284.4 | 223.1 / 269.1 |
| `clk_sys` Fmax (MHz, target 166.7) | 177.9 / 193.5 | 178.3 / 192.2 | 191.5 / 189.2 |
| Logic cells (TRELLIS_COMB) | 1,914 / 1,858 | | |
| Flip-flops | 1,968 / 1,968 | | |

The 18 chains of the unit lost 56 feed cells, and `clk_sys` gained on two of three seeds. Every clock meets its target.

## Commit 0c3ce49

`flow/ooc/bridge.sh` with seeds 1 and 2 on commit 0c3ce49, which holds the flash length in
registers, the one-hot answer word select, the receiver's reset flop, the split header test
and the executor's bus flops at both ends: `clk_sys` 174.03 and 190.04 MHz after routing,
`clk_ctrl` 262.40 and 276.47 MHz, 1,854 logic cells. On commit 6534845 (the first three of
these changes) the three seeds gave 193.05, 195.08 and 192.98 MHz, against 177.62, 186.99 and
188.22 MHz on commit 9520e26.

## Commit f73a4a4

`make ooc-bridge` on commit f73a4a4, whose receiver takes the header's byte, shift and
clear from registers, decodes the opcode once ahead of the length checks, gives the answer
sender and the executor copies of the header fields and takes the end of OPEN's epoch step
from a local register. After routing, three seeds, with the release run on the machine:

| host_bridge | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| `clk_sys` Fmax (MHz, target 166.7) | 185.87 | 190.37 | 183.49 |
| `clk_ctrl` Fmax (MHz, target 66.7) | 274.35 | 245.28 | 264.41 |
| Logic cells (TRELLIS_COMB) | 1,886 | | |

Every clock meets its target on every seed, against 174.03 and 190.04 MHz on commit
0c3ce49.
