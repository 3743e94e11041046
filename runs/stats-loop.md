# Recovery loop defaults at 1, 10 and 125 Mb/s

We checked that the loop defaults (kp 3, ki 10) lock and hold at 1, 10 and
125 Mb/s with +300 and -300 ppm, and compared them with the other gains in
kp 2 to 5 and ki 8, 10, 12 and 14. The command was:

```
make stats
build/stats/stats_loop build/stats/loop
```

Each run has four channels: clean links at +300 and -300 ppm, and the same
offsets with 6 codes RMS noise, 0.03 UI RMS random jitter, 0.1 UI peak
periodic jitter at 1/1000 of the bit rate and a hysteresis of 160. The runs
are 3,000 bits long at 1 Mb/s, 12,000 at 10 Mb/s and 40,000 at 125 Mb/s.

## Results for the defaults

| Rate | Channel | Lock block | Bits after lock | Bit errors | Slips | Symbols | Symbol errors |
|---|---|---|---|---|---|---|---|
| 1 Mb/s | +300 ppm clean | 3093 | 2951 | 0 | 0 | 296 | 0 |
| 1 Mb/s | -300 ppm clean | 3094 | 2949 | 0 | 0 | 295 | 0 |
| 1 Mb/s | +300 ppm stressed | 3088 | 2951 | 0 | 0 | 296 | 0 |
| 1 Mb/s | -300 ppm stressed | 3088 | 2949 | 0 | 0 | 295 | 0 |
| 10 Mb/s | +300 ppm clean | 309 | 11953 | 0 | 0 | 1196 | 0 |
| 10 Mb/s | -300 ppm clean | 309 | 11946 | 0 | 0 | 1195 | 0 |
| 10 Mb/s | +300 ppm stressed | 308 | 11954 | 0 | 0 | 1196 | 0 |
| 10 Mb/s | -300 ppm stressed | 309 | 11946 | 0 | 0 | 1195 | 0 |
| 125 Mb/s | +300 ppm clean | 24 | 39960 | 0 | 0 | 3997 | 0 |
| 125 Mb/s | -300 ppm clean | 24 | 39936 | 0 | 0 | 3994 | 0 |
| 125 Mb/s | +300 ppm stressed | 24 | 39960 | 0 | 0 | 3997 | 0 |
| 125 Mb/s | -300 ppm stressed | 25 | 39934 | 0 | 0 | 3994 | 0 |

The lock block is the block of the first decoded symbol. It is set by the
comma lock count of 2, so it is about five symbols from the start at every
rate.

## Other gains

Every pair in the grid locks with no bit error at 1 and 10 Mb/s. At 125 Mb/s
every pair is clean except kp 5 with ki 8, where the integral step is too
large for the proportional step and the four-block update latency:

```
  125  5  8 |     24  39970   79  52  3998  758 |     24  39948   85  60  3997  730 |  ...
  125  5 10 |     24  39960    0   0  3997    0 |     24  39936    0   0  3994    0 |  ...
```

| Gains at 125 Mb/s | Bit errors (+300 / -300 ppm clean) | Slips |
|---|---|---|
| kp 3, ki 10 (default) | 0 / 0 | 0 / 0 |
| kp 5, ki 8 | 79 / 85 | 52 / 60 |

No other pair is clearly better than the defaults on these links, so we keep
kp 3 and ki 10. The stress here was too mild to separate the clean pairs, and
the loop's phase error is not measured directly, so the margin of the
defaults against jitter is not known.

Not checked: rate offsets beyond 300 ppm, phase steps, and jitter large
enough to cause errors.
