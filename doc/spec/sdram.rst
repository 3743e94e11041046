SDRAM controller and segment drain
==================================

The SDRAM holds the segments between trigger and readout. One controller in
the 125 MHz system domain serves two clients, the segment drain, which writes
each frozen record into its slot, and the readout engine, which reads the
bursts that the host asks for. Every transfer is a burst of 256 bytes within
one SDRAM row, and an arbiter gives readout at least 125 MB/s whenever a
readout is queued. The slots, leases and readout queue belong to the segment
manager (Segment manager and readout), which uses the address map below.

SDRAM part
----------

The part is *assumed* to be one 512 Mb x32 SDR SDRAM of the 143 MHz class,
run at 125 MHz with CAS latency 3. The figures that the controller depends on
are these, all *assumed*:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Clocks at 8 ns
   * - organization
     - 4 banks, 8K rows, 512 columns of 32 bits
     - \-
   * - ``tRCD``, ``tRP``
     - 18 ns
     - 3
   * - ``tRAS`` (min)
     - 42 ns
     - 6
   * - ``tWR``
     - 12 ns
     - 2
   * - ``tRFC``
     - 66 ns
     - 9
   * - refresh
     - 8,192 rows in 64 ms
     - one command every 975
   * - power-up wait
     - 200 µs
     - 25,100

A row holds 2 KiB, so the part has 32,768 rows and 64 MiB. A byte address
``A[25:0]`` maps to bank ``A[25:24]``, row ``A[23:11]`` and column ``A[10:2]``,
and byte ``A[1:0]`` travels on ``DQ[8*A[1:0]+7 : 8*A[1:0]]``, so the memory is
little-endian like the segment header. A slot starts on a row boundary, and
a 256-byte burst at a multiple of 256 never leaves its row.

Initialization and commands
---------------------------

After the system reset ends, the controller holds ``CKE`` high with NOP for
25,100 clocks, precharges all banks, issues 8 auto-refresh commands and
loads the mode register with burst length 8, sequential order, CAS latency 3
and programmed write bursts. Eight refreshes cover the parts that ask for
more than two. Then it sets ``SEG_STATUS`` bit 0 and takes requests. The
wait is 100 clocks longer than 200 µs at 125 MHz, because the system clock
comes from the oscillator and is up to 100 ppm fast (*assumed*), which made
25,000 clocks 20 ns short of 200 µs in the testbench case with the
oscillator 100 ppm fast.

A burst is an activate, eight read or write commands 8 clocks apart at
columns ``c``, ``c + 8``, ..., ``c + 56``, and a precharge of that bank. Every
burst closes its row, so a burst never depends on the one before it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Write burst
     - Read burst
   * - 0
     - ACTIVATE
     - ACTIVATE
   * - 3 to 59
     - WRITE every 8 clocks, data from clock 3 to 66
     - READ every 8 clocks, data from clock 6 to 69
   * - 67 / 68
     - PRECHARGE at 68 (after ``tWR``)
     - PRECHARGE at 67
   * - next ACTIVATE
     - 71 or later
     - 70 or later

We budget every burst as 73 clocks, 64 of data and 9 of activate,
precharge, write recovery and bus turnaround. The spare clocks cover the
write data enable, which leaves a fabric register and is raised one clock
before the first write data (Clocks, resets and floorplan, interface timing).
A burst must never hold the SDRAM longer than 73 clocks.

The controller holds the SDRAM for 72 clocks per burst, from its activate to
the next command, which is one clock more than a write needs and two more
than a read. The arbiter decides in the last of these clocks and the grant
follows one clock later, so a burst costs a waiting client the 73 clocks of
the budget. DQM is high until the mode register is loaded and low after that,
and no column command uses auto precharge.

A command leaves the controller's output register one clock after the step
that makes it. A READ at those outputs reaches ``dq_in`` five clocks later:
one clock in the output register of the pins, CAS latency 3 on an SDRAM clock
that reaches the part at most 7.6 ns after ``clk_sys``, and the input register,
whose capturing edge comes two clocks after the ``clk_sys`` edge that launched
the SDRAM edge driving the data (Clocks, resets and floorplan, interface
timing). The controller registers the word once more before ``rd_data``.

The clients see these clocks, counted from the clock of the grant:

.. list-table::
   :header-rows: 1

   * - Signal
     - Write burst
     - Read burst
   * - ``wr_grant``, ``rd_grant``
     - 0
     - 0
   * - ACTIVATE at the controller's outputs
     - 1
     - 1
   * - ``wr_data_en``
     - 2 to 65
     - \-
   * - ``wr_data`` taken
     - 3 to 66
     - \-
   * - ``rd_data_valid``
     - \-
     - 10 to 73
   * - ``wr_done``, ``rd_done``
     - 71
     - 74
   * - next grant
     - 72 or later
     - 72 or later

A client may keep its request high in the clock of the grant, with the
address of its next burst. The segment unit registers the requests and
addresses, and ``rd_data_valid``, ``rd_data`` and ``rd_done``, once at its
boundary (Segment manager and readout, registers at the unit's boundary), so
each reaches the other side one clock later than listed here, and the
readout engine waits one clock longer than ``read_wait`` reports.

Refresh
^^^^^^^

A free-running counter raises a refresh request every 975 clocks (7.8 µs).
The request waits for the burst in progress to end, then goes ahead of any
waiting burst. An AUTO REFRESH with all banks closed takes 9 clocks. The
counter does not restart at the command, so a late refresh never moves the
next one, and 64 ms holds 8,205 requests for the 8,192 rows. A refresh is at
most 73 clocks late, far inside the eight intervals that the part lets a
refresh be postponed. The counter starts when the initialization ends.
``refresh_pulse`` marks every AUTO REFRESH, the eight of the initialization
included.

Arbiter
-------

The two clients request one burst at a time. When a burst ends, the arbiter
picks the next one in this order:

1. a pending refresh;
2. if both clients wait, the one that did not have the last burst;
3. the client that waits.

So while readout and the drain both wait, they alternate burst by burst, and
readout is never behind more than one drain burst and one refresh (82
clocks). ``READ_WAIT_MAX`` records the longest wait, and it must never exceed
82 clocks. Readout asks for a burst only when its frame buffer has room for
256 bytes (Ethernet MAC and register bridge, readout frames), so its demand follows the
link and never exceeds 123.8 MB/s. The drain takes every burst that readout
does not.

The wait that ``read_wait`` reports runs from the first clock of ``rd_req``
to the grant. A request that readout raises while its own burst is still on
the SDRAM starts to count in that burst's last clock, because the time behind
its own burst is not the arbiter's doing. With the clock of the decision, the
longest wait is 1 + 72 + 9 = 82 clocks.

The bound of 82 clocks is reached whenever readout asks in the clock of a
decision that grants the drain while a refresh falls due, so a long run
reaches it exactly, and ``READ_WAIT_MAX`` above 82 means that the arbiter
is wrong. What the product needs is looser. Readout keeps one burst on
the SDRAM at a time, so within a frame it delivers 256 bytes every W + 73
clocks for a wait of W clocks, and the link takes 1 byte a clock. The
readout FIFO never falls while W stays at or below 256 - 73 = 183 clocks,
so the arbiter's bound leaves 101 clocks of margin, and the 2,048 bytes of
a frame's start level cover any single longer wait.

Budget
^^^^^^

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - peak rate
     - 125 MHz x 4 bytes
     - 500 MB/s
   * - burst efficiency
     - 64 / 73
     - 87.7 %
   * - refresh share
     - 9 / 975
     - 0.9 %
   * - usable rate
     - 500 x 0.877 x 0.991
     - 434 MB/s, budgeted as 430
   * - readout share, both waiting
     - half the bursts
     - 217 MB/s, at least the 125 MB/s reserved
   * - drains, readout at the link rate
     - 430 - 125
     - 305 MB/s
   * - full-depth segment
     - 8 KiB header plus 4 x 64 KiB
     - 270,336 bytes, 1,056 bursts
   * - drain of a full-depth segment
     - 270,336 bytes at 305 MB/s
     - 0.89 ms (0.62 ms with no readout)
   * - pre-trigger refill
     - 65,536 samples at 500 MS/s
     - 131 µs at most
   * - full-depth triggers while reading
     - 1 / (0.89 ms + 0.131 ms)
     - about 1,000 per second
   * - SDRAM load at 440 records/s
     - 440 x 270,336 bytes written and read
     - 238 MB/s, 55 % of the usable rate

Above the readout rate the slots fill and the policy of the ``OVERWRITE``
register applies.

Segment drain
-------------

The drain waits until all four rings are frozen and a slot has been
allocated, writes the header and the four channel records into the slot, and
reports completion to the segment manager. The manager then allocates the
next slot, and the drain re-arms the trigger (below).

Trigger-domain inputs
^^^^^^^^^^^^^^^^^^^^^

Every input is written in the trigger domain and stays static while the rings
are frozen, so the drain reads it with no further handshake once
``ring_frozen[3:0]`` has passed its two-flop synchronizer with all four bits
high. Reads are issued only in that state.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``ring_rd_en[c]``, ``ring_rd_addr[c]``
     - 1, 13
     - ring read of channel ``c``, word address = sample index / 8 mod 8,192
   * - ``ring_rd_data[c]``
     - 64
     - the eight samples of the word, sample ``s`` in bits ``8s+7 : 8s``, two
       clocks after ``rd_en``
   * - ``ring_rd_valid[c]``
     - 2
     - valid state of the blocks that wrote sample 0 and sample 7, with the data
   * - ``sym_rd_en[c]``, ``sym_rd_addr[c]``
     - 1, 9
     - symbol record read
   * - ``sym_rd_data[c]``
     - 72
     - ``{disp_err, code_err, K, data, code, start}`` in bits 52:0, two clocks
       after ``rd_en``
   * - ``sym_next[c]``, ``sym_wrapped[c]``
     - 9, 1
     - next write address of the symbol record and whether it has wrapped
   * - ``evt_rd_en``, ``evt_rd_addr``
     - 1, 8
     - event copy read
   * - ``evt_rd_data``
     - 112
     - one ``event_rec_t``, two clocks after ``rd_en``
   * - ``evt_next``, ``evt_wrapped``
     - 8, 1
     - next write address of the event copy and whether it has wrapped
   * - ``seg_trigger``
     - 64 + 8 + 3 + 3
     - trigger index, fraction, source (4 forced) and mode of the accepted
       trigger
   * - ``seg_pre``, ``seg_length``
     - 17, 17
     - PRE and LENGTH used by the combiner for this record
   * - ``seg_matched``
     - 5 + 16 x 11
     - pattern length and matched symbols ``{code_err, disp_err, K, data}``
   * - ``seg_flags[c]``
     - 3
     - retrained during the record, loop acquired and aligner locked at the
       trigger

The event copy is a ring of 256 entries in a dual-clock EBR beside the event
list. It restarts at every arm and stops when the rings freeze. Because the
rings are written through a delay of at least ``L`` samples, every event with
an index inside the record has been written before the freeze.

The symbol record also restarts at every arm, with the next symbol that the
decoder puts out after the arm, whatever its sample index, so its oldest
symbols can end before the arm block. It stops at the freeze, so its newest
symbols can end after the record end.

Header
^^^^^^

The drain builds the header of Segment header in this order: the fixed part
of 160 bytes, then the events, then the symbols. ``record_start`` is
``trigger_index - pre``, and ``slot`` and ``generation`` come from the
allocation.

* Events are the entries of the event copy whose index lies in
  ``[record_start, record_start + length)``, in the order they were written.
  Each is written as the four little-endian words that EVENT_HEAD returns.
* The remaining room is ``R = 502 - event_count`` entries, and each channel
  gets ``floor(R / 4)`` of it. Channel 0 comes first, and each channel gives
  its newest symbols first, up to its share or until its record runs out
  (``sym_next`` entries, or 512 when wrapped). Room that a channel leaves is
  not passed on.
* A symbol entry holds the channel in byte 0, the 10-bit code in bytes 2 and
  3, ``{code_err, disp_err, K, data}`` in bytes 4 and 5 and the start time in
  bytes 8 to 11. The other bytes are zero.
* ``header_bytes = 160 + 16 x (event_count + symbol_count)``, at most 8,192.

For example, with 12 events in the window, 490 entries are left and each
channel gives up to 122 symbols.

The drain reads the event copy twice, once to count the entries in the
window, which the fixed part needs, and once to write them. It keeps the
addresses of the entries in the window in a 256 x 8 EBR between the two.

The per-channel status comes from the ring reads below and from
``seg_flags``. It is known only once every record has been read, so the drain
writes the whole stream with the status fields as they stand, then builds the
first 256 bytes again and writes that burst a second time. A segment therefore
takes one burst more than its size, and ``DRAIN_BURSTS`` counts it.

Records
^^^^^^^

Record ``c`` starts at byte ``header_bytes + c x length`` of the slot and
holds sample ``record_start + k`` of channel ``c`` in byte ``k``. The record
need not start on a ring word, so the drain reads words
``(record_start + k) / 8`` and shifts the bytes into one stream with the
header. The stream is cut into 256-byte bursts from the slot start, and the
last burst is padded with zeros. Two 256-byte buffers in one EBR let
the drain fill one burst while the controller writes the other. A ring read
gives 8 bytes a clock against the 4 that the SDRAM takes, so the buffers
never run dry in a burst.

The words of a full buffer pass through a queue of four registers on their
way out, so ``wr_data_en``, which comes from the controller beside the SDRAM
pins, only loads ``wr_data`` from the queue and steps its read pointer. The
queue is refilled from the buffer as the registered takes free its entries,
and a buffer is freed one clock after its last word was taken. The queue
starts to fill when the buffer is full, which is before the request, so it
holds three words by the first data enable and keeps up with an enable in
every clock.

A sample is valid when the valid bit of its word is set, taken from
``ring_rd_valid[1]`` in the first word of the record and from
``ring_rd_valid[0]`` in every other word. In a full-depth record whose first
and last words share an address, this takes each sample from the block that
wrote it. The drain counts the invalid samples and keeps the index of the
first one for the channel's status entry.

A record that does not fit the slot (``8,192 + 4 x length`` bytes more than
the slot stride) is not written. The drain counts it in ``DROPPED``, the slot goes back
to free, and the trigger is re-armed.

Re-arm
^^^^^^

Two signals go back to the trigger domain through two-flop synchronizers:

* ``drain_ready`` is high while the rings have been drained and a slot is
  allocated for the next segment. The trigger domain ignores an arm, from
  the host or from the drain, while it is low, and also in the other cases
  of the arm rule (Trigger registers and the event list, system registers),
  and does not record it.
* ``rearm`` toggles once per completed segment when ``SEG_CONTROL`` bit 0 is
  set. The trigger domain treats a toggle as an arm, with its ARM event.
  The toggle has no reset, so a reset of the system domain never shows as a
  re-arm.

The toggle comes 16 clocks after ``drain_ready`` rises, so the trigger domain,
whose two synchronizers are alike, sees ``drain_ready`` first. A dropped
record re-arms like a completed one. ``drain_ready`` falls in the clock after
the drain sees all four rings frozen, before it copies anything.

When the SDRAM is initialized, the manager allocates the first slot and
``drain_ready`` rises. After a segment, the drain raises it again after the
completion and the next allocation, and
then waits for ``ring_frozen`` to fall before it looks for the next freeze,
so it never drains one freeze twice. With bit 0 clear, the host arms again
with TRIG_CONTROL.

Registers
---------

The slave answers within the bus timeout. System-domain values are copied to
the control domain by a request and acknowledge snapshot, which stalls a read
for about ten control clocks. Counters are 32 bits, wrap, and are cleared by
a reset of the system domain only.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x3000
     - SEG_ID
     - R
     - 0x5344524D
     - unit identity
   * - 0x3001
     - SEG_STATUS
     - R
     - 0
     - bit 0 SDRAM initialized, bit 1 drain busy, bit 2 disarmed for want of
       a slot, bit 3 clear pending, bit 4 ``drain_ready``
   * - 0x3002
     - SEG_CONTROL
     - RW
     - 1
     - bit 0 re-arm after every segment
   * - 0x3003
     - SEG_CLEAR
     - W
     - \-
     - bit 0 takes the layout from LENGTH and SLOT_COUNT and frees every slot
   * - 0x3004
     - SLOT_COUNT
     - RW
     - 512
     - slots to use, 2 to 512, taken at the next clear
   * - 0x3005
     - SLOTS_USED
     - R
     - 248
     - slots in use
   * - 0x3006
     - SLOT_STRIDE
     - R
     - 132
     - slot stride in 2 KiB rows
   * - 0x3007
     - OVERWRITE
     - RW
     - 0
     - 0 stop, 1 overwrite the oldest ready slot
   * - 0x3008
     - LEASE_TIMEOUT
     - RW
     - 1000
     - lease timeout in ms, 1 to 65,535
   * - 0x3010
     - SEGMENTS
     - R
     - 0
     - segments completed (the next segment number)
   * - 0x3011
     - OVERWRITES
     - R
     - 0
     - ready slots taken in overwrite mode
   * - 0x3012
     - LEASE_TIMEOUTS
     - R
     - 0
     - leases ended by their timer
   * - 0x3013
     - DROPPED
     - R
     - 0
     - records that did not fit their slot
   * - 0x3014
     - DRAIN_BURSTS
     - R
     - 0
     - bursts written
   * - 0x3015
     - READ_BURSTS
     - R
     - 0
     - bursts read
   * - 0x3016
     - READ_WAIT_MAX
     - RW
     - 0
     - longest wait of a readout burst in clocks, a write clears it
   * - 0x3017
     - REFRESHES
     - R
     - 0
     - refresh commands issued

Writes of SLOT_COUNT and LEASE_TIMEOUT outside their range are clamped, and
the register reads back the value in use. SEG_CLEAR reads as 0, and
READ_WAIT_MAX is cleared by a write of any value. A write of a read-only
register is answered with ``err`` and ``0xE0000005``, and an access to an
address outside the table with ``0xE0000004``. ``SEG_STATUS`` bit 3 also
covers a clear that is still crossing to the system domain. The stride is
``ceil((8,192 + 4 x LENGTH) / 2,048)`` rows and ``SLOTS_USED`` is
``min(SLOT_COUNT, 512, floor(32,768 / stride))``, at least 2. After reset
LENGTH is 65,536, which gives 132 rows and 248 slots.

A clear waits until the drain is idle and no burst is queued or on the wire.
Until then READ is refused with ``BUSY`` and the drain does not start. A
segment that froze before the clear is drained and then freed with the rest.
Generations are kept, so every name from before the clear is stale.

Resets and crossings
--------------------

The controller, drain and manager reset with ``rst_sys``. The pins then show
``CKE`` low and ``CS#`` high, and the SDRAM contents are lost, because refresh
stops and the slot table is cleared. The controller's sequencer takes the reset
through a register of its own beside the pick logic, so it enters and leaves
the reset one clock after the rest of the domain. The pin registers take
``rst_sys`` directly, so they go idle in the first clock of the reset and
show NOP with ``CKE`` high one clock longer than the wait above. The trigger domain keeps running, and a
frozen ring waits for the drain, which takes it once the SDRAM is
initialized. So a trigger accepted before the reset is still recorded. That
holds when the trigger domain is reset too (a control reset or ``SOFT_RESET``
= 3), because a frozen record waits for the next arm, and a record that the
drain had already written but not yet re-armed is written again into the
cleared memory.
Generations start again at zero, so a name from before the reset means
nothing afterwards. The host learns of the reset from ``SESSION`` and lists
the segments again. The bus slave is not ready during the reset.

The settings live in the control domain and survive the reset. When it ends,
the control side applies ``SEG_CONTROL``, ``OVERWRITE`` and ``LEASE_TIMEOUT``
again and requests a clear, so the layout follows ``LENGTH`` and
``SLOT_COUNT`` as they stand rather than the values after reset.

The drain copies the trigger, flag and pointer inputs into its own registers
when it sees the freeze. The trigger domain must write the rings, the symbol
records and the event copy only after an arm, also after its own reset, and
an arm waits for ``drain_ready``. A reset of the trigger domain during a drain
therefore changes nothing that the drain reads, and the segment is completed
as it froze. An Ethernet reset ends the readout bursts (Ethernet MAC and
register bridge, resets) and leaves the drain alone.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
     - Structure
   * - trigger
     - system
     - rings, symbol records, event copy
     - dual-clock EBR, read only while ``ring_frozen`` is seen high
   * - trigger
     - system
     - ``ring_frozen``, and the static inputs behind it
     - two-flop synchronizer, words static while frozen
   * - system
     - trigger
     - ``drain_ready``, ``rearm`` toggle
     - two-flop synchronizer
   * - control
     - system
     - SEG_CONTROL, SLOT_COUNT, OVERWRITE, LEASE_TIMEOUT, SEG_CLEAR
     - quasi-static words with an apply handshake
   * - system
     - control
     - status and counters
     - request and acknowledge snapshot

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Readout and the drain both wait
     - They alternate burst by burst.
   * - Refresh is due during a burst
     - The burst completes, and the refresh goes before the next burst.
   * - The host arms between an acceptance and the end of its drain
     - The arm is ignored and not recorded, and the record is drained. Until
       the drain has taken the record the arm rule ignores it, and after that
       ``drain_ready`` is low.
   * - A trigger in stop mode with no free slot
     - None is accepted, because the trigger stays disarmed until a slot is
       free.
   * - The drain and readout on one slot
     - Never, because the manager does not give a leased slot to the drain and
       refuses reads of a slot being written.
   * - SEG_CLEAR during a drain or a burst
     - The clear waits for both to end.
