Trigger registers and the event list
====================================

The trigger system and the four channels are set from the register bus in
the 50 MHz control domain. Register addresses are word addresses of the
16-bit bus. A write to a channel field goes into a register file in the
control domain and marks the field as written. Nothing reaches the chain
until the host writes the channel's apply bit. The apply then sends every
field written since the last apply, in field order, through one ordered
command FIFO to the trigger domain, followed by an apply marker. The trigger
domain takes the marker at a block start ``s``, tags that block, and writes
one SET entry per field into the event list with the index ``8s``. The apply
write is acknowledged once the marker is in the FIFO.

Commands take effect in the order in which they were acknowledged. After an
apply marker the trigger domain holds further commands for 34 trigger
clocks, until the tagged block has left the qualifier, so a correction-table
write or a second apply never changes settings that a stage has not copied
yet.

The gain is folded into the taps in the control domain during the apply
(see Correction and filter in the trigger chain section). The folded taps
travel as two internal fields (``0x50`` and ``0x51``) that are not written to
the event list, because the list already holds the gain and tap registers.

Channel registers
-----------------

Channel ``c`` occupies ``0x1000 + 0x400 c``. The offset of a setting equals
its identifier in the event list.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Width
     - Meaning
   * - 0x01
     - OFFSET
     - RW
     - 8
     - offset code subtracted from the raw code
   * - 0x02
     - GAIN
     - RW
     - 16
     - unsigned, 14 fraction bits
   * - 0x03, 0x04
     - TAP0, TAP1
     - RW
     - 16
     - centre and side taps, signed, 14 fraction bits
   * - 0x05
     - THRESHOLD
     - RW
     - 16
     - signed Q12.4
   * - 0x06
     - HYSTERESIS
     - RW
     - 16
     - unsigned Q12.4
   * - 0x07
     - CORR_BANK
     - RW
     - 1
     - correction table bank in use
   * - 0x08
     - PERIOD
     - RW
     - 32
     - nominal bit period, 2^-20 sample
   * - 0x09, 0x0A
     - KP, KI
     - RW
     - 4, 5
     - loop gains as right shifts
   * - 0x0B
     - INVERT
     - RW
     - 1
     - invert the sliced bits
   * - 0x0C
     - LOCK_COUNT
     - RW
     - 4
     - commas at one alignment before lock (1 to 15)
   * - 0x0D
     - MODE
     - RW
     - 3
     - 0 off, 1 pattern, 2 code error, 3 disparity error, 4 any error, 5 edge, 6 level
   * - 0x0E
     - EDGE_POL
     - RW
     - 2
     - bit 0 rising, bit 1 falling
   * - 0x0F
     - LEVEL_TIME
     - RW
     - 20
     - level mode time in samples
   * - 0x10
     - LEVEL_POL
     - RW
     - 1
     - level mode polarity, 1 for high
   * - 0x11
     - HOLDOFF
     - RW
     - 24
     - holdoff in samples
   * - 0x12
     - PAT_LENGTH
     - RW
     - 5
     - pattern length, 1 to 16
   * - 0x20 to 0x2F
     - PAT_VALUE
     - RW
     - 9
     - pattern entry ``{K, data}``, entry 0 first transmitted
   * - 0x30 to 0x3F
     - PAT_MASK
     - RW
     - 9
     - compare mask of each entry
   * - 0x40
     - CONTROL
     - W
     - 1
     - bit 0 applies the written fields
   * - 0x41
     - STATUS
     - R
     - 4
     - bit 0 fields written but not applied, bit 1 valid, bit 2 loop acquired, bit 3 aligner locked
   * - 0x42
     - APPLIED_BANK
     - R
     - 1
     - correction bank as of the last apply
   * - 0x48
     - TABLE_ADDR
     - RW
     - 10
     - ``{bank, polarity, raw}``
   * - 0x49
     - TABLE_DATA
     - W
     - 8
     - writes the entry and increments TABLE_ADDR
   * - 0x50
     - EDGE_OVERFLOW
     - R
     - 32
     - edges dropped beyond three per block
   * - 0x51
     - MATCHES
     - R
     - 32
     - qualified events
   * - 0x52
     - DROPPED
     - R
     - 32
     - qualified events not held because the slot was taken
   * - 0x53, 0x54
     - CODE_ERRORS, DISP_ERRORS
     - R
     - 32
     - decoded symbols with each error
   * - 0x55
     - LOOP_PERIOD
     - R
     - 32
     - the loop's current period

A write of TABLE_DATA to the bank in use is refused with a bus error. Counter
reads take a snapshot of all counters of the trigger domain through a
request and acknowledge handshake, so the bus stalls for a few clocks. A
field offset that is not listed answers with a bus error.

System registers
----------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0100
     - TRIG_CONTROL
     - W
     - bit 0 arms, bit 1 forces a trigger
   * - 0x0101
     - TRIG_STATUS
     - R
     - bit 1 armed, bit 2 a trigger was accepted since reset, bit 3 event list overflow
   * - 0x0102
     - PRE
     - RW
     - pre-trigger samples, 0 to 65,536
   * - 0x0103
     - LENGTH
     - RW
     - record length in samples, 1 to 65,536
   * - 0x0104
     - SOURCES
     - RW
     - enabled source channels
   * - 0x0108 to 0x010A
     - TRIGGER
     - R
     - last accepted trigger: index low, index high, ``{frac, source, mode}``
   * - 0x0110
     - EVENT_STATUS
     - R
     - bit 0 an entry is available, bit 1 overflow
   * - 0x0111 to 0x0114
     - EVENT_HEAD
     - R
     - oldest entry: index low, index high, ``{channel, kind, field}``, value
   * - 0x0115
     - EVENT_POP
     - W
     - removes the oldest entry

PRE, LENGTH and SOURCES reach the trigger domain at once and are recorded as
SET entries of channel 4. The combiner uses the values present when it arms.
An arm while armed and a force while not armed are ignored and not recorded.

Event list
----------

Every change that reaches a trigger chain, and every state change of the
trigger system, is written to the event list with the sample index at which
it took effect. The host reads the list, the segment header carries the
entries of its record, and the bit-exact model takes the same list as input.

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - Channel
     - Field
     - Value
   * - SET
     - 1
     - 0 to 3, or 4 for PRE, LENGTH, SOURCES
     - setting identifier
     - register value
   * - INVALID
     - 2
     - channel
     - 0
     - 0
   * - VALID
     - 3
     - channel
     - 0
     - 0
   * - ARM
     - 4
     - 4
     - 0
     - 0
   * - FORCE
     - 5
     - 4
     - 0
     - 0
   * - TRIGGER
     - 6
     - source (4 for forced)
     - fraction
     - ``mode << 4 | source``, index is the trigger index
   * - RETRAIN
     - 7
     - channel
     - 0
     - 0
   * - DROP
     - 8
     - 4
     - 0
     - entries lost since the last DROP

INVALID and VALID follow the valid flag of the blocks that enter the chain,
which includes the block that an apply of the offset, gain or taps makes
invalid. Entries are written in the order in which they arise, which is not
strictly the order of their indices, so a reader sorts them. The list holds
512 entries. When it is full, entries are lost, counted, and reported by a
DROP entry once there is room.
