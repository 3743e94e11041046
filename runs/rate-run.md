# Full-rate readout run

`make rate-run` runs `tests/cases/rate/full_rate.tb` in the top-level
Verilator bench: twenty full-depth four-channel records (LENGTH 65,536, PRE
32,768) read back to back over UDP, with 8,192-byte frames, eight slots in
stop mode so that the drains follow the readout, two reads queued and a host
turnaround of 100 us. The trigger re-arms after every segment
(`SEG_CONTROL` bit 0) on a clean 125 Mb/s link, so it fires as fast as the
drain and readout allow. Every sample of every record is compared with the
model, as in the CI cases.

## Working tree of commit cf1a6f4 with the system units (first run)

The system units and the bench were not committed yet; the RTL was that of
the units as their unit benches stood then, before the integration commit
9bb32ca.

    44802.129 us  full rate: 20 records in 43.673 ms, 457.9 records/s over Ethernet (target 440), SDRAM 284.7 MB/s written and read (about 230 expected)
    44802.333 us  SDRAM: 5715 refreshes, longest gap 1046 clocks, 228312 write and 169084 read commands, READ_WAIT_MAX 81
    summary: 44803.2 us simulated in 3048.2 s, 2798877 trigger clocks, 38364700 records compared, 27 triggers
    PASS tests/cases/rate/full_rate.tb

| Quantity | Result | Target |
|---|---|---|
| Records per second over Ethernet | 457.9 | 440 |
| SDRAM writes plus reads | 284.7 MB/s | about 230 MB/s |
| Longest refresh gap | 1,046 clocks | 1,048 (975 plus one burst) |
| `READ_WAIT_MAX` | 81 clocks | at most 82 |
| Transmit underruns | 0 | 0 |

The link rate, not the SDRAM, limits the records per second: 33 frames of
8,274 bytes on the wire per segment give 458 per second at 1 Gb/s, which the
run reaches. The SDRAM figure is above the 230 MB/s of the requirements
because the 43.7 ms window holds 27 drains against 20 reads; at a steady
457.9 records per second, 270,336 bytes written and read per record give
247.6 MB/s. The 284.7 MB/s was not cross-checked against the burst counts.

## Commit 3aacf0b (rerun)

The same case on the tree with every unit wired into the top level, after
the area work and the longer SDRAM power-up wait:

    44802.185 us  full rate: 20 records in 43.673 ms, 457.9 records/s over Ethernet (target 440), SDRAM 284.7 MB/s written and read (about 230 expected)
    44802.393 us  SDRAM: 5715 refreshes, longest gap 1046 clocks, 228312 write and 169085 read commands, READ_WAIT_MAX 81
    summary: 44803.2 us simulated in 4179.7 s, 2798881 trigger clocks, 38364757 records compared, 27 triggers
    PASS tests/cases/rate/full_rate.tb

The figures are those of the first run. Every record read over UDP was
compared with the model; 26 of the 27 records were not also compared through
the drain's ring reads, because the next freeze came before the bench had
read them.

## Commit b3a325e (rerun)

The same case after the segment unit change of commit e6f6a19, which ends a
manager burst one clock later, and the drain's earlier item decode of
commit e1cdcee:

    44802.321 us  full rate: 20 records in 43.673 ms, 457.9 records/s over Ethernet (target 440), SDRAM 284.7 MB/s written and read (about 230 expected)
    44802.533 us  SDRAM: 5715 refreshes, longest gap 1045 clocks, 228312 write and 169085 read commands, READ_WAIT_MAX 82
    summary: 44803.4 us simulated in 2401.6 s, 2798889 trigger clocks, 38364868 records compared, 27 triggers
    PASS tests/cases/rate/full_rate.tb

The rate and the refresh gap are unchanged. `READ_WAIT_MAX` rose from 81 to
82 clocks, which is the limit and still meets it, so the later burst end
leaves no clock of margin on the read wait. `TX_UNDERRUNS` read 0 at the end
of the run.

## Commit 8c0889e (rerun, figures cross-checked)

The same case on the tree whose bench also prints the command counts of the
rate window. The RTL is that of commit dca7afe (segment manager search in
registered steps):

    44802.457 us  full rate: 20 records in 43.673 ms, 457.9 records/s over Ethernet (target 440), SDRAM 284.7 MB/s written and read (about 230 expected)
    44802.457 us  full rate: window of 43.673 ms holds 219856 write and 168704 read commands, 26.0 and 20.0 full-depth records of 8,448
    44802.673 us  SDRAM: 5715 refreshes, longest gap 1046 clocks, 228312 write and 169085 read commands, READ_WAIT_MAX 81
    summary: 44803.5 us simulated in 4801.5 s, 2798898 trigger clocks, 38364992 records compared, 27 triggers
    PASS tests/cases/rate/full_rate.tb

The SDRAM figure follows from the counted commands. Every write and read
command moves one burst of 32 bytes, so the window's 219,856 writes and
168,704 reads move 388,560 x 32 = 12,433,920 bytes in 43.673 ms, which is
284.7 MB/s. A full-depth record of four channels and its header take 8,448
bursts, so the window holds 26.0 records written and 20.0 read. The figure
is above the 247.6 MB/s of a steady 457.9 records/s only because the drains
run ahead of readout at the start of the window: six more records were
written than read.

`READ_WAIT_MAX` read 81 clocks, against the arbiter's bound of 82 (one drain
burst, one refresh and the decision clock). The product's need is looser.
Readout keeps one burst on the SDRAM at a time, so a wait of W clocks still
delivers 256 bytes every W + 73 clocks against the link's 1 byte a clock, and
the readout FIFO never falls while W stays at or below 183 clocks (SDRAM
controller and drain, arbiter). The run's figure has 102 clocks of margin
against that need; the bound of 82 is a check of the arbiter, which a long
run reaches or comes within a clock of.

| Quantity | Result | Target |
|---|---|---|
| Records per second over Ethernet | 457.9 | 440 |
| SDRAM writes plus reads | 284.7 MB/s (388,560 bursts of 32 bytes in 43.673 ms) | about 230 MB/s |
| Longest refresh gap | 1,046 clocks | 1,048 |
| `READ_WAIT_MAX` | 81 clocks | at most 82 (arbiter), at most 183 (readout FIFO) |
| Transmit underruns | 0 | 0 |

## Segment check during the full-rate step

From commit 58fa5de the full-rate step checks every segment it reads in the
SDRAM copy while the segment is leased (Verification, Segments). The run on
commit 8f48302 with that bench and the symbol record fix gave the same rate
and window and passed in 4,918 s:

    44803.513 us  full rate: 20 records in 43.673 ms, 457.9 records/s over Ethernet (target 440), SDRAM 284.7 MB/s written and read (about 230 expected)
    44803.513 us  full rate: 1 of 20 segments checked in the SDRAM while leased, 19 not checked because the testbench no longer keeps their samples
    44803.713 us  SDRAM: 5715 refreshes, longest gap 1043 clocks, 228312 write and 169084 read commands, READ_WAIT_MAX 81
    PASS tests/cases/rate/full_rate.tb

Only the first segment was checked (262,144 samples, no difference). In stop
mode with eight slots the drains run ahead of readout, so every later segment
is read more than 3.2 ms after its trigger, and the testbench keeps the
samples that entered the chains for no longer than that. The header and
symbols of those 19 segments are therefore checked nowhere in this run.
`sdram_refresh`, with records of 4,096 samples, checked all four of its
segments.
