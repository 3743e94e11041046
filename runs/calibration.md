# Board calibration of the correction table on generated segments

We made the correction tables with `calib` from segment files of a generated
random-phase link, as a host would from records read over Ethernet, and
measured the trigger time error on fresh links with them loaded. The
commands were:

```
make calib-run
build/calib/linkseg tests/cases/calib/board.case build/calib/run/board
build/calib/calib --set threshold=2040 --histogram build/calib/run/histogram.txt \
  -o build/calib/run/channels.writes build/calib/run/board-*.seg
build/calib/calib --set threshold=2040 --pool -o build/calib/run/pooled.writes build/calib/run/board-*.seg
build/calib/calib_check measure build/calib/run/channels.writes tests/cases/calib/fresh.case build/calib/run/channels
build/calib/calib_check measure build/calib/run/pooled.writes tests/cases/calib/fresh.case build/calib/run/pooled
build/calib/calib_check measure build/calib/run/channels.writes tests/cases/calib/fresh_noise.case \
  build/calib/run/channels-noise
```

The board link is 131,072 blocks of clean 125 Mb/s random data on all four
channels at +97, -53, +151 and -211 ppm, through the generator's 200 MHz
Gaussian front end with a swing of 200 codes around 127.5, cut into 16
full-depth segments of 65,536 samples. The filter is the identity and the
threshold is 2040 (Q12.4). Each channel's table was built from its own
80,000 edges of each polarity, and the pooled table from all 320,298. The
fresh link has other data, phases and rate offsets (-131, +71, -187 and
+113 ppm, 60,000 blocks), so no table is judged on the data it was built
from. The error is measured by `stats_timing`'s own code, which `calib_check`
takes in unchanged. The run was made on the model library of commit 651e310.

## Results

| Figure on the fresh link | Identity table | Tables per channel | Pooled table |
|---|---|---|---|
| Edges matched | 293,528 | 293,528 | 293,528 |
| Mean error (sample) | +0.00190 | -0.00069 | -0.00071 |
| RMS about zero (sample) | 0.0829 | 0.0029 | 0.0025 |
| Largest error (sample) | 0.121 | 0.0138 | 0.0099 |
| Max \|INL\| rising / falling (LSB) | 29.9 / 29.9 | 1.69 / 2.21 | 2.69 / 2.71 |
| Worst channel RMS (sample) | | 0.0036 (channel 1) | 0.0025 |

With 1 code RMS of noise on the fresh link (`fresh_noise.case`) the tables
per channel give 0.0073 sample RMS against 0.0831 with the identity table.
The target of 1/16 sample RMS is met in every case.

Lines from `build/calib/run/channels.txt`:

```
calibrated tables
  both     n  293528  mean -0.00069  rms 0.00289  sigma 0.00281  max 0.0138 sample
  channel 0  n   73579  mean -0.00062  rms 0.00279  max 0.0099 sample
  channel 1  n   73519  mean -0.00228  rms 0.00360  max 0.0138 sample
  channel 2  n   73164  mean -0.00012  rms 0.00255  max 0.0098 sample
  channel 3  n   73266  mean +0.00029  rms 0.00248  max 0.0098 sample
target 1/16 sample rms: identity missed (0.0829), calibrated met (0.0029)
```

To choose the smallest number of edges that `calib` accepts, we built the
tables per channel from the first 1, 2, 4, 8 and 16 segments of the same
files (with `--min-edges 0`) and measured each on the fresh link:

| Segments | Edges per polarity and channel | RMS, all channels | Worst channel |
|---|---|---|---|
| 1 | 5,000 | 0.0160 | 0.0263 (channel 1) |
| 2 | 10,000 | 0.0051 | 0.0062 (channel 2) |
| 4 | 20,000 | 0.0036 | 0.0044 (channel 0) |
| 8 | 40,000 | 0.0029 | 0.0034 (channel 1) |
| 16 | 80,000 | 0.0029 | 0.0036 (channel 1) |

## Discussion

Calibrated from segments, the trigger time error is the same as that of the
statistics run, which builds its table from the whole link in memory
(0.0024 sample RMS in `runs/stats-timing.md`). The pooled table does slightly
better here because the four channels share one front-end model, so it has
four times the edges for the same nonlinearity. A board's channels differ, so
`calib` makes one table per channel unless told to pool.

Beyond about 40,000 edges the error stops falling, and channel 1 keeps a
bias of -0.0023 sample. Its link is only 53 ppm off the sample clock, so the
16 consecutive segments sweep the phase 55.6 times, and the unfinished last
sweep weights part of the phase range about 1 % more. Segments taken at
random times of a free-running link do not share one sweep, so this bias
belongs to the stand-in more than to a board. With a single segment the
sweep covers channel 1 only 3.5 times, which is why one segment gives 0.026
sample. We set the least to 10,000 edges of each polarity, two full-depth
segments at 125 Mb/s, where the worst channel stays ten times below the
target.

## Check

`make check-calib` makes one full-depth segment from each of
`tests/cases/calib/check_a.case` to `check_c.case` (the third with 1 code RMS
of noise), builds the tables per channel and pooled, and compares them and
the histogram with `stats_timing`'s code on the same cases. Every histogram
bin and table entry matched, in 4 s. The planted faults inside the check were
caught:

```
channel 1: bank 1, 307 of 512 entries differ from stats_timing
tables FAIL
calib: build/calib/check/magic/check_c-000.seg: no segment magic
```

Planted in the tool once and removed again, these made the check fail: a
half-down rounding of the table entries (242 to 267 entries differ per
channel) and the records of channels 0 and 1 read in each other's place (444
or 445 histogram bins differ). Leaving out the first block of each record was
not caught, because no check segment has an edge in its first block.

We then added `check_d.case`, whose links start with D21.5 and D10.2 and
1.1 to 2.4 samples into the record, so that every channel has an edge in the
first block. The check now builds a copy of `calib` that starts its block
loop at 1 and expects it to fail. With the four cases every bin and entry
still matched (check-calib in 6 s), and the copy missed one edge per channel:

```
build/calib/check/check_d-000.seg: 8192 blocks from 0, edges 10096 10064 10119 10095   (copy)
build/calib/check/check_d-000.seg: 8192 blocks from 0, edges 10097 10065 10120 10096   (tool)
channel 0: 1 of 512 histogram bins differ from stats_timing
tables FAIL
```

Not checked: segments read from a board, filter taps other than the identity,
other bit rates and thresholds, and records with an invalid stretch (`calib`
stops a channel's record at its first invalid sample, which we ran once by
hand on a case with a clock stop, but no check covers it).
