Segment manager and readout
===========================

The segment manager owns the SDRAM outside the controller's refresh and
arbitration. It cuts the 64 MiB into a ring of equal slots, hands a free slot
to the drain for every accepted trigger, and hands finished segments to the
readout engine while the host reads them. It runs in the 125 MHz system
domain. The host side of the same rules (datagrams, sequence numbers and
replay) is in the host protocol specification.

Slots and segments
------------------

A segment is a header of at most 8 KiB followed by the four channel records,
written by the drain into one slot. The slot stride is the header size plus
four records, rounded up to 2 KiB (one SDRAM row), so every 256-byte burst
stays within a row. At full depth a record is 64 KiB, the stride is 264 KiB
and the 64 MiB hold 248 slots. Shorter records give more slots, up to the 512
entries of the slot table. The ``SLOT_COUNT`` register can lower the number of
slots in use to 2, which the testbench uses to make slots collide quickly.

A segment is named by its slot and a 32-bit generation. The generation of a
slot grows by one each time the slot is allocated for a record, so a name
stays unique until the same slot has been allocated 2^32 times. A slot that
is freed unwritten (by SEG_CLEAR, or with a dropped record) is taken again
with the next generation. Generations restart at zero after a reset of the
system domain, so names from before the reset are meaningless, and the
session epoch tells the host so. A slot is in exactly one of four states.

.. list-table::
   :header-rows: 1

   * - State
     - Owner
     - Entered when
     - Left when
   * - free
     - manager
     - reset, a clear, release by the host, a dropped record
     - allocation
   * - written
     - drain
     - allocation (generation + 1)
     - the drain has written the last word and the header, the record is
       dropped, a clear
   * - ready
     - manager
     - the drain completes, a lease times out
     - a read takes a lease, a release, an overwrite
   * - leased
     - readout and host
     - a read of the segment is accepted
     - release by the host, lease timeout

LIST reports ready and leased segments only. A slot being written is never
listed, and a read that names it is refused as stale, because its new
generation is not known outside the manager until the drain completes.

Allocation and overwrite
------------------------

When the drain has finished a segment, the manager picks the slot for the
next one before the trigger is re-armed. It takes the free slot with the
lowest index. If no slot is free, the ``OVERWRITE`` register decides:

.. list-table::
   :header-rows: 1

   * - ``OVERWRITE``
     - No slot free
   * - 0 (stop)
     - The trigger stays disarmed until a release or a lease timeout frees a
       slot. Triggers in that time are not recorded.
   * - 1 (overwrite)
     - The oldest ready slot is taken, oldest by a 32-bit segment number that
       the manager stores per slot. A leased slot is never a candidate. If
       every slot is leased or being written, the trigger stays disarmed as in
       stop mode.

The victim search reads the whole table, one slot a clock, in a single
operation after the drain completion. It takes ``SLOTS_USED`` plus eight
clocks, at most 4.2 µs with 512 slots and 2.0 µs with 248, and the trigger is
re-armed after it. That is under 0.5 % of a full-depth drain.

A free slot is taken (written, generation + 1) at allocation. An overwrite
victim is only chosen then. It stays ready, listed and readable until the
next record freezes, when the drain asks for it and the search runs again.
The drain then takes the lowest free slot or the oldest ready slot of that
moment, which differs from the chosen one if a release freed a slot or a
read leased the victim in the meantime. If every slot is leased or being
written by then, the drain holds the frozen rings until a lease ends.

If ``OVERWRITE`` is cleared after a victim was chosen, the trigger stays
armed. A record that then freezes with no slot free waits, with
``SEG_STATUS`` bits 1 and 2 set, until a release frees a slot (or
``OVERWRITE`` is set again), and is then drained there.

In stop mode a failed search is repeated after the next release, lease
timeout, completion, clear or change of ``OVERWRITE``, and ``SEG_STATUS`` bit 2
is set meanwhile.

Leases
------

A read request takes a lease on its segment. The lease keeps the slot out of
overwrite and release until the host releases it or until the lease times out.
Several reads of one segment (a full read and later re-requests of lost
frames) share one lease, which counts the bursts that name it.

The lease table has 4 entries in registers, each holding the slot,
generation, burst count and a timer. Four are needed because a host that
keeps the link busy holds three segments at once (one received but not yet
released, one on the wire and one queued), and a read that releases a
segment can find that release refused while a re-request of the released
segment is still queued (see the findings below). With three entries the new
read would be refused with ``NO_LEASE``.

The lease timer restarts when a read of the segment is accepted and when its
last burst ends, and it runs only while no burst names the segment. When it
reaches ``LEASE_TIMEOUT`` (in milliseconds, 1000 after reset) the lease ends
and the slot goes back to ready. The data are kept, so a restarted host finds
the segment with LIST and reads it again. A host that dies therefore holds
slots for at most one timeout. A ``LEASE_TIMEOUT`` lowered below the time
that a lease has already run ends that lease as soon as the new value
reaches the system domain.

Manager operations
------------------

The table is kept in block RAM: one 512 x 36 EBR for state and generation,
one for the segment numbers and one for the segment sizes in units of 8
bytes. The generation EBR has a second read port for the readout engine's
generation check. Every change is one read-modify-write operation of a few
clocks: the word is read, registered once more after the EBR, checked,
and written back. The checks of a command are registered before the manager
acts on them, so no decision follows a table read or a lease lookup in the
same clock. The 32-bit generation compare takes two clocks, one for the
halves and one to combine them, so a release, a read and a lease timeout
wait a clock longer before they decide. A READ and an allocation also need
the slot's SDRAM address (slot times stride), which is formed by shift and
add, one stride bit a clock, alongside the table read. The manager runs one operation at a time and does not start the
next until the write of the previous one is done, so no operation sees a
stale table entry and there is no bypass. The operations are rare (a few
thousand per second against 125 million clocks), so we gain nothing from
pipelining them. The idle manager registers its choice among the requests
and acts on it in the next clock, and it lets one clock pass after every
grant, so each choice sees the result of the one before. Requests are granted
in this fixed order of priority:

1. drain completion (written to ready),
2. allocation for the next segment,
3. the command in progress from the register bridge,
4. the end of a burst (the head leaves the queue, which lowers its lease's
   burst count by one),
5. lease timeout.

A clear goes before all of them, but it is only requested once the drain is
idle and the queue is empty. A LIST reads its slots like the victim search,
one a clock in one operation, and hands every ready or leased slot to the
bridge as an entry in the clock it is read, ahead of the response.

A lease timeout is a request raised by the timer. When it is granted, the
manager checks again that the lease still has no burst and that its timer has
not restarted, and drops the request otherwise. One counter runs through the
125,000 clocks of a millisecond for all four leases. A lease notes the
counter's value when its timer restarts and counts a millisecond each time
the counter comes back to that value, so a timeout is exact to a clock. The
125,000 clocks are the parameter ``MS_CYCLES`` of ``dso_top``, which a
testbench may shorten.

Commands
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Command
     - Accepted when
     - Effect
     - Otherwise
   * - READ (slot, generation, offset, length)
     - slot ready or leased with that generation, queue not full, a lease
       free or already held for the segment
     - lease taken or shared, burst queued
     - ``STALE``, ``BUSY`` (queue full), ``NO_LEASE``, ``RANGE``
   * - RELEASE (slot, generation)
     - slot ready or leased with that generation, no burst names it
     - lease ended, slot free
     - ``STALE``, ``IN_USE``
   * - READ with release
     - the release part first, then the read part
     - both as above
     - each part has its own status

A release may name a ready segment that was never read, which lets the host
discard segments from a list. A release never acts on a name whose generation
differs from the slot's current one.

A READ is checked in this order, and the first check that fails gives the
status: the name (``STALE``), the range (``RANGE``), the queue (``BUSY``) and
the leases (``NO_LEASE``). A range must have a length above zero, offset and
length must be multiples of 8, and it must end within the segment, whose size
is ``header_bytes + 4 x length`` rounded up to 8 bytes. The drain pads the
last burst with zeros, so those up to 4 bytes read as zeros. A READ is also
refused with ``BUSY`` while a clear is pending and while the Ethernet domain
is in reset or its dropped bursts are still leaving the queue. A READ whose
release name is its own name releases the segment first, so its read part is
refused as ``STALE``.

Readout engine
--------------

The readout queue holds two read requests. The entry at the head is the burst
on the wire. The engine sends the requested range as data frames of the
programmed payload (1,024 to 8,192 bytes, the last frame shorter). Before the
first SDRAM read of every frame it compares the slot's generation with the
request. The lease makes a mismatch impossible, but if one is seen the frame
is sent as an error frame with no payload and the burst ends. The engine
fetches the first frame of the next burst while the last frame of the current
one is on the wire, so bursts follow each other with no more than the usual
inter-frame gap.

The engine takes ``FRAME_PAYLOAD`` at the start of each burst, kept within
1,024 to 8,192 and rounded down to 8 bytes like the register itself, so a
value still crossing after a reset never gives an empty frame. It fetches
each frame on its own. A frame that ends inside a 256-byte SDRAM burst
leaves that burst to be read again for the next frame, so the generation
check of a frame comes before any of its data is read and an error frame
never leaves part of a frame in the FIFO. With frames of a
multiple of 256 bytes from an offset that is a multiple of 256, as in a full
read at 8,192 bytes, nothing is read twice. Otherwise at most one burst per
frame is, which costs 3 % more SDRAM reads at 8,192 bytes and 25 % at 1,024.

An error frame has payload 0 and both flag bits (last and error) set. A burst
ends when the transmitter has taken the last byte of its last frame, or its
error frame. The manager then removes the head of the queue and restarts the
lease timer.

A full-depth segment of 264 KiB is 33 frames of 8,192 bytes. On the wire each
frame costs its payload plus 82 bytes of overhead, 8,274 bytes or 66.2 µs at
1 Gb/s, so one segment takes 2.184 ms
against the 2.273 ms that 440 segments per second allow. That 89 µs margin is
smaller than a host round trip, which is why the host must keep a second read
queued.

Registers at the unit's boundary
--------------------------------

The segment unit sits near the centre of the die, between the rings, while
the SDRAM controller sits at its pins on the top edge and the Ethernet unit
and the register bridge at the PHY pins at the lower right. Each bus to those
units is registered once at the segment unit's boundary, so that no path
crosses the die and then runs through logic. A stream with a ready passes a
two-entry slice, whose ready to the sender is a flop, so the far ready only
steers the slice.

.. list-table::
   :header-rows: 1

   * - Bus
     - Register
     - Added latency
   * - SDRAM requests and addresses of the drain and the readout engine
     - one stage
     - 1 clock
   * - SDRAM ``rd_data_valid``, ``rd_data``, ``rd_done`` into the readout engine
     - one stage
     - 1 clock
   * - readout bytes to the transmitter (``ro_data``, ``ro_data_valid``, ``ro_data_ready``)
     - slice
     - 1 clock
   * - bridge commands into the manager (``seg_cmd``)
     - slice
     - 1 clock
   * - list entries and responses to the bridge
     - one stage
     - 1 clock

The byte slice takes a byte only while ``owed``, the count of bytes of taken
frames that are not yet handed out, is above zero, so it never holds a byte
of a frame that the transmitter has not taken. A burst ends when its last
byte has left the readout engine, which may be two bytes before the
transmitter has sent it, and this changes nothing for the manager. A client
drops its SDRAM request in the clock after its grant, so the controller still
sees it for two clocks, while no slot is open. The write data keep their
timing, because the drain sends them from its queue of registers (SDRAM
controller and segment drain, records). The list entries and the response
pass the same stage, so the entries still come ahead of the response. Each
stage adds one clock to a command, which takes tens of clocks in the
manager, to a burst of 72 clocks, and to the first byte of a frame, which
the transmitter needs some 60 clocks after it takes the frame, so no rate of
the budget changes.

Where two requests meet
-----------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - The drain and a read on one slot
     - A read names an older generation of a slot being written and is
       refused as ``STALE``. A leased slot is never given to the drain.
   * - Overwrite and a re-request
     - While the lease lasts the slot cannot be overwritten and the
       re-request is served. After a lease timeout the slot can be
       overwritten, and the re-request is then refused as ``STALE``. A frame
       of another trigger is never returned.
   * - Release with a stale name of a leased slot
     - Refused as ``STALE``. The lease of the current generation is not
       touched.
   * - Release of a segment with a burst queued or on the wire
     - Refused as ``IN_USE``. The host releases it again later.
   * - Two reads of one segment
     - They share the lease, and their bursts are sent in queue order.
   * - A read of the chosen overwrite victim before the next freeze
     - The read leases it, and the drain takes the next oldest ready slot
       when the record freezes.
   * - A READ that names itself for release
     - The release goes first and frees the slot, so the read is refused as
       ``STALE``.
   * - Drain completion, a release and a lease timeout on one slot in
       neighbouring clocks
     - They are served one after another in the priority order above, each
       on the table that the previous one wrote.
   * - A host restart
     - Its leases run until they time out. Commands of the old session are
       refused (host protocol specification).

Model check
-----------

The rules above were model-checked with rumur in two models, ``make model``.
The messages model of the segment manager (``murphi/segments.m``) has the
slot table, allocation in both modes, leases with timeout, the readout queue,
data frames that are lost, duplicated and delayed, host re-requests,
read-with-release, separate releases and host restarts. It checks these
properties:

* ownership: a written slot belongs to the drain alone, every queued burst
  names a leased slot of its own generation, and the lease count stays
  within the table;
* data: every frame carries the data of the generation that it names;
* no refusal of a segment that the host holds and has not released, unless
  its lease timed out;
* no ``NO_LEASE`` unless a lease is still held by a host that has restarted;
* progress: from every state the drain can start again and the host can
  finish all its reads.

The commands model of the host protocol is described in the host protocol
specification. All runs finish without error and reach every cover point.
Sizes, with four threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``segments_two_slots``
     - 2 slots, 2 leases, host holds 1 plus 1, 2 commands outstanding
     - 1,766,935
     - 12,645,851
     - 39 s
   * - ``segments_three_slots``
     - 3 slots, 2 leases, host holds 1 plus 1, 1 command outstanding
     - 3,476,530
     - 27,387,514
     - 117 s
   * - ``commands``
     - 2 commands unanswered, 2 stored replies, 2 commands taken, FIFO of 1,
       3 commands per session
     - 2,712,904
     - 25,453,301
     - 83 s (two threads)

Every segment has two frames and the queue two entries. "Holds 1 plus 1"
means that the host keeps one segment and may add one more with a read that
releases it, which is the pipeline at its smallest. The model leaves out the
following, to stay under five minutes:

* Commands reach the manager in order and exactly once, and replies are not
  lost. The commands model shows that the bridge gives exactly this.
* A list reply is taken at once. A listed name can still go stale while the
  host keeps it.
* At most one data frame is in flight, so frames are not reordered among
  themselves. The host files frames by name and offset, so their order does
  not matter to it.
* The overwrite victim is any ready slot, which covers the oldest-first rule.
* The generation counts modulo 2, and a generation is reused only when no
  name with it is left anywhere. This stands for the 32-bit count.
* Time is not modelled. A lease can time out whenever no burst names it.

The manager does one operation at a time without a pipeline, so no
cycle-by-cycle model of a pipeline is needed.

Findings of the protocol check
------------------------------

.. list-table::
   :header-rows: 1

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A read request releases the previous segment in the queue. The host
       reads A and then B, the last frame of A is lost, and the re-request of
       that frame is refused as stale because reading B released A.
     - high
     - The read request names the segment to release, which the host has
       received completely. A release of a segment with a burst queued or on
       the wire is refused with ``IN_USE``.
     - ``check-murphi-bad`` (``bad_naive_release``), case
       ``naive_release_rerequest``
   * - The host re-requests a frame of A, then receives the original frame
       late and sends a read of B that releases A. The release is refused
       because the re-request is still queued, and B finds no free lease.
     - medium
     - Four leases, one more than the three segments of the pipeline.
     - ``check-murphi-bad`` (``bad_one_lease_short``), case
       ``refused_release_lease``
   * - A host restarts while its read is in flight. The read is executed
       before the new session opens and takes a lease that nobody holds, so
       the new host can meet ``NO_LEASE``.
     - low
     - Accepted. The lease ends at its timeout, and the new host can release
       it by the name that LIST reports.
     - ``segments_three_slots``, case ``restart_orphan_lease``
