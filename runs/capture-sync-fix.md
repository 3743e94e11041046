# SYNC step below tap 0

The top-level case `sync_powerup` failed on both of its directed power-ups.
The channel with a SYNC skew of 1.65 ns came out one sample off the other
three:

    ch3: SYNC step 71 launch 111 margin 40, raw latency 105 offset 23, retrains 0, latency 250600 ps
    ch3: sample latency 250600 ps (125.30 samples), index = ADC sample + -10459
    FAIL 146.493 us: ch3 latency 250600 ps differs from 252600 ps (channel 0 after the first power-up)

## Cause

On the top-level board the trigger clock rises 0.6 ns after a sample instant,
so SYNC at tap 0 reaches the ADC 0.6 ns plus its skew after a sample instant.
The step therefore lies at `(1.4 ns - skew) / 25 ps`. That gives 42, 24 and 7
taps for 0.35, 0.8 and 1.25 ns, which is what the other channels reported. The
steps move down as the skew grows, so for 1.65 ns the step lies at -10 taps
and cannot be seen. The sweep found only the next one at 71, one sample period
later, and launching half a bit after it latches SYNC one sample late. The ADC
model latches SYNC correctly.

Two things in the capture unit let this through. The search only took steps
that lay inside the sweep, so any skew above 1.4 ns on this board picked the
wrong sample edge, whatever the nominal phase. The reset value of
`SYNC_NOMINAL` (40 taps) was also the value for the unit testbench, which
launches on a sample instant. The board step for the nominal 1 ns skew is at
16 taps, and 40 is 24 taps from it, more than the 12 taps that a skew spread
of +-0.7 ns allows. The old rule in the specification (within 1 ns) was too
loose to catch it.

## Fix

Every step seen at tap `t` is now also a candidate for the step at `t - 2h`,
and the candidate nearest the nominal phase is taken. For an earlier candidate
SYNC is launched at `t - h`, which is the same point as half a bit after the
unseen step. The margin is measured to the nearest step seen, and bit 7 of
`SYNC_RESULT` tells which case was used. `SYNC_NOMINAL` resets to 16 taps,
derived from the board timing, and the specification now requires the nominal
phase to be within `h - w` taps of the expected step. The unit testbench
writes 40, its own value, and has six directed power-ups at skews of 0.3, 1.65
and 1.7 ns, on its own clock phase and with the trigger edge 0.6 ns after a
sample instant. It also checks every reported margin against the real distance
from the launch to the nearest sample edge.

## Results

| Check | Before | After |
|---|---|---|
| `check-tb-sync_powerup` | FAIL, ch3 and then ch0 at -1 sample | PASS, one latency (252600 ps) on all channels, all three power-ups |
| 1.65 ns channel | step 71, launch 111 | step 71 taken one period earlier, launch 31, margin 40 |
| `check-unit-capture` with the new cases | FAIL, 532 errors, index + 113 at 1.65 and 1.7 ns | PASS, index + 114 in all 31 power-ups and 5 retrains |
| new search with nominal 40 on the 0.6 ns board | | FAIL, index + 113 at 1.65 and 1.7 ns |
| copy that reports 2 taps too much margin | | FAIL on every power-up (`SYNC launch 975 ps from a sample edge, margin reported 42 taps`) |
| `tb-all` (24 cases) | | 24 PASS |
| `check-lint-capture`, `check-synth-capture`, `check-lint` | | pass |
| `adc_capture` synthesis (LUT4, FF, CCU2C) | 1810, 1537, 318 | 1861, 1555, 362 |

The run with the new search but the old nominal phase shows that both changes
are needed. The second power-up of `sync_powerup` gives

    ch0: SYNC step 71 launch 31 margin 40, raw latency 104 offset 24, retrains 0, latency 252600 ps

## Not checked

The out-of-context timing of `capture_align` was not rerun. The unit met
150.9 MHz against 83 MHz before, and the change adds two 9-bit compares to the
sweep. The value 16 holds only for the board timing of the top-level
testbench. The real board has to be calibrated, including the routed delay of
the SYNC launch flop, and the top-level testbench relies on the reset value
because it never writes `SYNC_NOMINAL`.
