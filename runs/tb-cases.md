# Top-level testbench against the model

We built the top-level testbench once and ran every case from the same binary:

```
make tb-build
make tb-all TB_PARALLEL=7
make check-tb-bad
```

A clean build takes 25 to 28 s on 8 jobs (Verilator 2 s, C++ about 25 s at
`-O2`). The simulation runs at 6 to 10 us of simulated time per second, and
training alone takes 145 us of it, because lane training needs 33 us and the
SYNC sweep 72 us. A case needs 20 to 60 s, depending on its length and on the
machine's load, and all 24 take 2 min 3 s to 2 min 25 s with 7 in parallel.
Their wall times add up to 14 to 18 min, so one after the other they need
about 14 min.

## Results

The last full run, on the tree as it stood at the end:

| Case | Result | Simulated | Wall | Records compared |
|---|---|---|---|---|
| clean_125m | pass | 242 us | 27 s | 75,545 |
| rate_1m | pass | 297 us | 41 s | 3,972 |
| noise_jitter | pass | 242 us | 37 s | 77,862 |
| ppm_plus300 | pass | 265 us | 40 s | 61,992 |
| ppm_minus300 | pass | 265 us | 36 s | 61,960 |
| code_errors | pass | 227 us | 23 s | 52,635 |
| disparity_errors | pass | 225 us | 25 s | 55,396 |
| stop_1us | pass | 384 us | 51 s | 172,677 |
| stop_long | pass | 413 us | 52 s | 192,311 |
| settings_change | pass | 268 us | 39 s | 104,238 |
| sys_reset | pass | 226 us | 31 s | 61,787 |
| eth_reset | pass | 226 us | 27 s | 61,787 |
| trig_reset | pass | 373 us | 47 s | 101,855 |
| pll_unlock | pass | 373 us | 54 s | 101,848 |
| ref_glitch | pass | 232 us | 35 s | 67,065 |
| index_2p24 | pass | 241 us | 27 s | 75,499 |
| index_2p32 | pass | 241 us | 32 s | 75,499 |
| index_2p64 | pass | 241 us | 33 s | 75,499 |
| tap_sets | pass | 195 us | 24 s | 29,008 |
| full_depth | pass | 394 us | 46 s | 206,212 |
| sync_powerup | fail | 448 us | 59 s | |
| level_holdoff | pass | 343 us | 52 s | 234,640 |
| forced | pass | 169 us | 20 s | 1 |
| same_clock | pass | 190 us | 27 s | 18,761 |

Every record that was read back matched the samples that entered the chain,
and the valid bits of its words matched the valid flags of the blocks,
including the full-depth record (65,536 samples from index 69878, which starts
at sample 6 of its word). Every valid block at the chain input matched its ADC
at the trained latency, through the clock stops, the trigger-domain reset and
the PLL loss. The stop cases saw 14,477 invalid samples in the stopped
channel's record, one retrain on that channel and none on the others.

The resets gave the outcome that the interface specification states:

```
sys reset alone: during err e0000002, first clock after ok 5344524d, 1 us after ok 5344524d
trig reset alone: during err e0000002, first clock after ok 00000200, 1 us after ok 00000200
eth reset alone: during ok 00000005, first clock after ok 00000001, 1 us after ok 00000001
```

## Causes and fixes

**SYNC skew near the top of the range (open).** sync_powerup sets the four
SYNC skews to 350, 800, 1250 and 1650 ps and then in the reverse order. The
channel with 1650 ps reports its SYNC step at tap 71 and launches at tap 111,
and it ends one sample earlier than the others (index = ADC sample - 10459
instead of - 10458) on both power-ups. The other three steps (taps 7, 24 and
42) grow by about 18 taps per 450 ps, so tap 58 would be expected for 1650 ps.
The skew lies inside the 1 ns +-0.7 ns that the capture unit's own testbench
draws from, and the capture specification promises one latency there, so
either the step search in the capture alignment or the ADC model's SYNC latch
is wrong. The same fault made the wrong channel win tap_sets on some earlier
power-up seeds.

```
ch0: SYNC step 42 launch 82 margin 40, raw latency 104 offset 24, retrains 0, latency 252600 ps
ch3: SYNC step 71 launch 111 margin 40, raw latency 105 offset 23, retrains 0, latency 250600 ps
FAIL 146.493 us: ch3 latency 250600 ps differs from 252600 ps (channel 0 after the first power-up)
```

**Qualifier, one event per block (fixed).** Earlier in the session the
qualifier passed only the first qualified event of a block and counted one
match per block, so edge mode failed on the match count (`RTL [1], model [3]`
in noise_jitter). The RTL now passes up to four events per block with their
held flags, and the testbench compares all of them.

**Event list entries lost (fixed).** An apply that changes the offset, gain or
taps makes one block invalid, and its INVALID and VALID entries were raised in
two neighbouring clocks while the apply's SET entries held the list. The
second one was counted as lost although the list was not full (settings_change
and tap_sets). The register path has since been changed, and both cases pass.

**Testbench wiring (ours).** While the trigger core still connected the ring
and the combiner by their old port lists, we ran with a locally rewired copy.
That copy left the combiner's new `decision_offset` input open, and the runs
showed early releases and a wrong held flag that the real tree does not have.
The testbench now builds with `-Werror-PINMISSING`, so an instance with an
open port stops the build instead of simulating.

## Bad input

`check-tb-bad` links the same Verilated model against a model whose edge
interpolation rounds to nearest, and passes because clean_125m then fails on
the edges:

```
FAIL 155.169 us: ch0 edges differs at block 8248: RTL [... fall raw 231 corr 231 time 0101c119] ..., model [... fall raw 232 corr 232 time 0101c118] ...
```

A first choice, the filter rounding moved from 2^9 to 2^8, was not caught by
clean_125m, because with the reset taps every filter sum is a multiple of 2^14
and the rounding constant never matters.

## Not checked then

The symbol record, the segment path over SDRAM and Ethernet, and a reset of
the control domain alone. The ring's valid bits were read by hierarchical
name, because the trigger core left its `rd_valid` output open.

# System units at the top level

The bench now drives the RGMII, SDRAM, flash and MDIO pins with models of its
own (`tb/models/`), and its host speaks the host protocol. With the real
drain the bench no longer forces the ring address; it watches the drain's
own reads and compares every word with the model, and it reads each segment
back over UDP and compares every sample and the header with the model's ring
content and records. Chain cases clear `SEG_CONTROL` bit 0 and arm the
trigger themselves as before.

`make tb-all TB_PARALLEL=9` on commit 3aacf0b, wall time per case:

| Case | s | Case | s | Case | s |
|---|---|---|---|---|---|
| clean_125m | 32.3 | net_eth_reset | 64.8 | proto_release_in_use | 37.6 |
| code_errors | 28.9 | net_frames | 46.4 | proto_replay_window | 50.4 |
| disparity_errors | 28.6 | net_link_drop | 46.5 | proto_sequence_gap | 27.5 |
| eth_reset | 31.0 | net_ppm_minus100 | 71.1 | rate_1m | 30.5 |
| flash_regions | 121.7 | net_ppm_plus100 | 71.3 | ref_glitch | 33.4 |
| forced | 27.9 | net_readout | 37.1 | same_clock | 26.4 |
| full_depth | 81.4 | net_registers | 4.9 | sdram_refresh | 111.8 |
| index_2p24 | 30.8 | net_sys_reset | 72.2 | settings_change | 32.8 |
| index_2p32 | 31.7 | noise_jitter | 28.1 | stop_1us | 71.9 |
| index_2p64 | 30.0 | period_range | 18.4 | stop_long | 70.1 |
| level_holdoff | 39.1 | pll_unlock | 43.7 | stuck_high | 31.2 |
| mdio_access | 11.3 | ppm_minus300 | 28.1 | sync_powerup | 78.6 |
| proto_delayed_command | 27.9 | ppm_plus300 | 29.1 | sys_reset | 59.5 |
| proto_naive_release | 34.0 | proto_orphan_lease | 44.4 | tap_sets | 28.7 |
| proto_overwrite_rerequest | 45.5 | proto_overwrite_spares_leased | 32.1 | trig_reset | 60.9 |
| trig_reset_settings | 64.7 | | | | |

All 46 pass. `net_ppm_minus100` failed before commit d908425 changed the
SDRAM power-up wait: the oscillator 100 ppm fast made the
controller's 25,000 clocks 199.98 us, and the SDRAM model reported the first
command inside the 200 us wait. The wait is now 25,100 clocks.

While the units were built, the cases found two faults of the segment unit,
both fixed before commit 9bb32ca: the next slot was claimed at allocation,
so in overwrite mode with two slots segment A was already stale (three
protocol cases failed), and after a refused READ the readout engine sent a
queued burst's first frame twice.

`check-tb-net` runs the partner's frame checks on a clean frame and six
frames with a planted fault, and `check-tb-seg-bad` plants one wrong sample in
the readout of `net_readout` and passes only if exactly that sample fails.

## Not checked

The header's matched-symbol field and channel status bits 1 to 3, the IPv4
identification count, a change of MAC, IP address or port, a change of
FRAME_PAYLOAD during a burst, the PHY interrupt path, the flash writer's time
limits, lease timeouts in real time (a lease millisecond lasts 100 us in the
bench), and a reset of the control domain alone. The bench applies the
+-100 ppm offset to the oscillator, because the PLL model cannot follow a
receive clock a fraction of a picosecond off 8 ns.

# Header status, network changes, PHY interrupt, flash limits and lease timing

Six cases close the gaps listed above, and every segment that a case checks
now has its matched symbols and channel status bits 1 to 3 compared with the
model. The matched symbols are the reference's symbols of the source channel
that end at the trigger time, as many as the source's PAT_LENGTH. The loop
acquired and aligner locked flags follow the reference's first bit and first
symbol of each run, taken at the trigger's release block. The retrained flag
follows the RETRAIN entries of the event list, because the model has no
capture side. A flag whose deciding change lies within 64 blocks of its
boundary fails the case, so the check never guesses at pipeline delays.

Every IPv4 frame from the image, in every case, is now checked for an
identification one above the last, or 1 after an Ethernet or system reset.
A case that changes the image's address accepts frames from the old address
until the first frame from the new one.

The PHY interrupt and the flash limits need two new commands of the wrapper:
an event raised in the PHY model, and a hold of the flash model's busy bit
with a read and a cut of the writer's limit counter by hierarchical name,
as the PHY reset sequence is cut short in `mdio_access`. The cut keeps the
case within a second of wall time per limit, but it means the bench checks
the loaded limit (500,000 or 200,000,000 control clocks) and what follows
its expiry, not the 10 ms or 4 s of counting.

`make tb-all TB_PARALLEL=3` on commit c65ac5d ran all 52 cases in 11 min
54 s, and all passed. The new ones:

| Case | Simulated | Wall | What it showed |
|---|---|---|---|
| header_status | 923.7 us | 70.2 s | flags 0x0D, 0x0E, 0x05, 0x01 as the model gives them; 2 matched symbols of source 1 |
| net_ip_id | 268.7 us | 21.9 s | identifications 1 to 6, then 1 after the Ethernet reset and 1 after the system reset |
| net_address_change | 850.4 us | 81.1 s | one data frame of each burst before each write, the rest across the change; 1 drop at the old MAC, 3 parser drops at the old IP address, port and ARP |
| mdio_interrupt | 156.0 us | 13.4 s | MDIO_STATUS bit 2 and PHY_IRQ bit 0 as expected at all nine checks, a disabled event and a write of 0 changing nothing |
| flash_limits | 946.2 us | 77.0 s | limits of 500,000 and 200,000,000 clocks, BUS_ERROR 41.9 to 51.1 us after a cut to 2,000 clocks |
| lease_timeout | 754.4 us | 72.7 s | lease ended 200.429 us after the end of the last frame, for 2 ms of 100 us |

The reply to an address write came from the old address in each case, and
the flash writer sent nothing after the status poll that found its limit
passed:

```
  434.201 us  mac changed with 1 data frames of the burst before the write
  640.673 us  ARP reply from 020a0b0c0d0e
  543.873 us  flash program: limit of 500000 clocks, answered BUS_ERROR 51.131 us after the cut to 2000 clocks, 39 transfers
  722.853 us  flash before: limit of 200000000 clocks, answered BUS_ERROR 41.947 us after the cut to 2000 clocks, 36 transfers
```

The first version of `header_status` armed right after channel 1's retrain
and failed on its own aim (flags 0x0D for channel 1). The trigger waits
after an arm until `pre` samples have been written, so with 32,000 of them
the record cannot start before the arm. The case now arms 100 us into the
retrain, whose RETRAIN entry came 11,224 samples after the record start.

The lease window was first 10 us before to 2 us after the frame end, on the
guess that the manager ends a burst when its last frame is taken. The
readout engine ends it when the last payload byte has gone out, so the
window is now 1 us before to 2 us after. Run again on commit a527512 with
that window, the lease ended 200.229 us after the frame end, and the planted
check failed as before.

## Planted expectations

Each new kind of check is run once more with a wrong expectation planted by
`--plant`, in CI:

| Check | Plant | Failure seen |
|---|---|---|
| check-tb-header-bad | a matched symbol, channel 3's acquired flag | `matched symbol 0 is 1bc, expected 1bd`, `ch3 flags bits 1 to 7 is 0, expected 4` |
| check-tb-ip-id-bad | the third identification one higher | `IPv4 frame 3 from the image has identification 3, expected 4` |
| check-tb-address-bad | the reply port of the address writes, the old payload for the next burst | `reply to the write of 4003 came from ... 50000, expected ... 50001`, a data frame of 2048 bytes where 1024 were expected |
| check-tb-irq-bad | PHY_IRQ bit 0 inverted | `MDIO_STATUS 00000006 and PHY_IRQ 00000001, expected the interrupt asserted and PHY_IRQ 0` |
| check-tb-flash-limit-bad | one clock more in the limits | `time limit loaded with 500000 control clocks, expected 500001 (10 ms)` |
| check-tb-lease-bad | the lease end 20 us later | `lease ended more than 1.0 us before its timeout` |

## Unit benches

`tb_eth` now resets the system domain without the control domain, with the
Ethernet reset that follows it at the top, and expects the reset addresses,
port and payload, cleared counters, no answer at the old address and an ARP
reply from the reset one. It also offers a reply and an echo request at once
behind a data frame, resets the Ethernet domain with an echo request on
offer and with an echo reply on the wire, and watches two rules of the
internal echo stream by hierarchical name: the parser offers echo data only
from the transmitter's take to the reply's last byte, and the transmitter
holds a stream flag only in a frame of that kind. The parser's echo sending
flag left set and the transmitter's echo flag set ahead of a reply are each
masked at the unit's ports by the other side's own flag, so only these
monitors can see them. We planted both, and a few neighbours, in copies of
the RTL:

| Fault | Before | After |
|---|---|---|
| `ctrl_clear` without `sys_in_reset` (eth_regs) | passed | fails, MAC_ADDR_HIGH after a system reset |
| echo sending flag never cleared after the last byte (eth_parser) | passed | fails, echo data outside an echo reply |
| echo sending flag not cleared by the reset (eth_parser) | passed | fails, the same |
| echo offer not cleared by the reset (eth_parser) | passed | fails, a frame of 38 bytes after the reset |
| `stream_echo <= echo_valid` or `!arp_valid && echo_valid` (eth_tx) | passed | fails, stream flags 110 in a reply frame |
| `stream_reply` yielding to an echo on offer (eth_tx) | passed | fails, the reply ends with a bad FCS |

`check-unit-eth-faults` keeps three of them in CI: the system clear, the
echo sending flag after the last byte, and `!arp_valid && echo_valid`.

`check-calib` has a fourth case whose first block holds an edge on every
channel, and a copy of the calibration tool that skips the first block now
fails it (`runs/calibration.md`).

## Whole test

`make test CHECK_JOBS=3` on commit 4e01eec, on a machine shared with other
runs: 140 checks passed, none failed, in 33 min 21 s. The 13 new checks
took 877 s of check time together, the longest `check-unit-eth-faults`
(198 s, three builds of `tb_eth`) and the planted runs of `flash_limits` and
`lease_timeout` (110 and 113 s).

## Not checked

The 10 ms and 4 s of counting themselves, an interrupt already asserted
when the control reset ends (the PHY model releases `phy_int_n` in reset),
the wrap of the IPv4 identification, a reset of the control domain alone,
and a change of the MAC address by the debug master while a burst runs.
