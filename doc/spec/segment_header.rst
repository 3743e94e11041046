Segment header
==============

Every segment starts with a header, followed by the four channel records of
``LENGTH`` samples each, channel 0 first, one byte per raw code in sample
order. The header is written by the drain when the rings have frozen, and is
at most 8 KiB, so a full-depth segment is at most 264 KiB. All fields are
little-endian. Offsets are in bytes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Width
     - Field
     - Meaning
   * - 0
     - 4
     - magic
     - ``0x4B534547`` ("KSEG")
   * - 4
     - 2
     - version
     - 1
   * - 6
     - 2
     - header_bytes
     - length of this header, a multiple of 16, at most 8,192
   * - 8
     - 4
     - slot
     - slot of the segment
   * - 12
     - 4
     - generation
     - generation of the slot when it was written
   * - 16
     - 8
     - trigger_index
     - sample index of the trigger time
   * - 24
     - 1
     - trigger_frac
     - fraction of the trigger time, 1/256 sample
   * - 25
     - 1
     - source
     - channel 0 to 3, or 4 for a forced trigger
   * - 26
     - 1
     - mode
     - trigger mode of the source channel
   * - 27
     - 1
     - pattern_length
     - number of matched symbols that follow (pattern B's length in sequence mode, 0 for edge, level and forced)
   * - 28
     - 4
     - pre
     - pre-trigger samples of the record
   * - 32
     - 4
     - length
     - samples per channel record
   * - 36
     - 4
     - sequence_distance
     - A-to-B distance in samples of a sequence trigger (mode 7), 0 for every other mode
   * - 40
     - 8
     - record_start
     - sample index of the first sample, ``trigger_index - pre``
   * - 48
     - 32
     - matched
     - up to 16 matched symbols, 2 bytes each: ``{code_err, disp_err, K, data}`` in bits 10:0, first transmitted first
   * - 80
     - 4 x 16
     - channel_status
     - one 16-byte entry per channel (below)
   * - 144
     - 4
     - event_count
     - entries of the event list inside the record window that follow
   * - 148
     - 4
     - symbol_count
     - symbol record entries that follow the events, over all channels
   * - 152
     - 8
     - reserved
     - 0
   * - 160
     - 16 x event_count
     - events
     - event list entries, as read from EVENT_HEAD (index, then ``{channel, kind, field}``, then value)
   * - after the events
     - 16 x symbol_count
     - symbols
     - symbol record entries: channel, code, ``{code_err, disp_err, K, data}``, start time (short time)

Each channel status entry holds these fields.

.. list-table::
   :header-rows: 1

   * - Offset
     - Width
     - Field
     - Meaning
   * - 0
     - 1
     - flags
     - bit 0 every sample valid, bit 1 the channel retrained during the record, bit 2 loop acquired at the trigger, bit 3 aligner locked at the trigger
   * - 1
     - 3
     - reserved
     - 0
   * - 4
     - 4
     - invalid_samples
     - samples of the record that were invalid
   * - 8
     - 8
     - first_invalid
     - sample index of the first invalid sample of the record, or all ones

The header holds the events and symbols that fit into 8 KiB. The event list
part takes at most 256 entries and the symbol part the rest, newest first, so
the header never grows beyond 8 KiB whatever the traffic.

In a symbol entry, bytes 1, 6, 7 and 12 to 15 are zero. A record of a channel
with no invalid sample has flags bit 0 set, ``invalid_samples`` 0 and
``first_invalid`` all ones. Records follow each other with no gap, so record
``c`` starts at byte ``header_bytes + c x length`` and need not be aligned.

The segment unit's bring-up testbench (``tb/unit/seg``) builds the expected
header and records of each drained segment on its own and compares the slot
with it byte by byte.
