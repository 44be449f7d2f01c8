=============
Specification
=============

iquitos-cri is a sixteen-stream, time-accurate camera replay injector for a
hardware-in-the-loop serializer chip. It fetches recorded line records from host memory over
a 256-bit AXI4 read port, puts them back in request order, and hands them to four identical
stream groups. Each group buffers the lines of four streams and releases every line at its
recorded time, rescaled to the ECU's frame clock, on a 16-bit video port. A drift servo per
ECU trims the frame start and the fractional line period against the ECU's frame sync.

The design is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C) with 5% OCV. What
is seen at the ports and registers is given in the Interface document, and the sizes of the
floorplan are derived in the Floorplan document.

Levels and units
================

.. list-table::
   :header-rows: 1
   :widths: 14 18 26 14 28

   * - Level
     - Module
     - Instances
     - Planned cells
     - SRAMs
   * - partition
     - ``stream_group``
     - ``u_group0`` to ``u_group3``
     - 24,900 each
     - 8 x 256x128, 2 x 256x64
   * - top
     - ``iquitos_cri``
     - one
     - 37,400 of its own
     - 2 x 256x256

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 40

   * - Level
     - Unit
     - Planned cells
     - Function
   * - group
     - ``ingress_assembler``
     - 1,500
     - Packs line-record words pairwise into 128-bit words, passes start-time pairs on
   * - group
     - ``buffer_manager``
     - 5,000
     - Segment free lists, per-stream segment chains, readers with three reads in flight,
       record parsing, credits
   * - group
     - ``start_time_store``
     - 2,800
     - Two 256x64 banks, 128 pair words a stream, three pair words held a stream, a flag
       bit for every 16 pair words
   * - group
     - ``read_crossbar``
     - 3,000
     - Eight bank outputs to four streams' FIFO inputs, each stream's two banks to one
       register, with each read's tag and each word's padded size as a header
   * - group
     - ``staging_fifo`` x 8
     - 8,000
     - A first-word FIFO of ``STAGING_DEPTH`` x 128 bits (depth 4) and a body FIFO of
       ``BODY_DEPTH`` x 135 bits (depth 2) a stream
   * - group
     - ``pixel_formatter`` x 4
     - 1,500
     - Word formation, fill, line marks, the 4-cycle release pipeline
   * - group
     - ``release_timer`` x 4
     - 3,200
     - Frame counter, trim accumulator, release, drop and error timing
   * - group
     - ``group_csr``
     - 1,500
     - Settings bus slave, shadow registers, counters
   * - group
     - clock gates, scan, tree and repair
     - 1,500
     -
   * - group
     - hold delay cells
     - 1,300
     - One on each of the 1,252 SRAM inputs
   * - top
     - ``axi_read_master``, ``fetch_scheduler``
     - 4,000
     - Burst issue, ring slots and resize, credit accounting, outstanding bursts per
       stream
   * - top
     - ``reorder_buffer``
     - 2,000
     - 32 slots in two 256x256 banks, per-group order
   * - top
     - ``timestamp_rescaler``
     - 2,500
     - Frame base, 32 x 32 multiply
   * - top
     - ``distributor``
     - 3,000
     - Two-beat buffer per group, distribution bus pipeline
   * - top
     - ``drift_servo``
     - 2,500
     - Four loops, strobes, trim writes
   * - top
     - ``reg_bridge``, ``csr``
     - 3,000
     - Register port crossing, register map, settings bus master
   * - top
     - hold cells, tree and repair
     - 1,000
     - One hold cell on each of the 532 SRAM inputs

The budgets add up to about 29,000 cells a group and 18,000 at the top, so the first
synthesis is expected to set ``STAGING_DEPTH`` below 4. Two budgets are likely to be low. The
register map holds about 4,100 bits of settings at the top and about 1,100 bits of settings,
shadow copies and counters in each group, so ``csr`` and ``group_csr`` are estimated at
about three times and one and a half times their budgets. These are estimates from the
register maps, and the first synthesis gives the figures.

The planned cells of each level in the first table are the counts of the final layouts of run
R11, without taps, fill and decap: 24,917 cells a group and 37,397 at the top, 137,065 for the
whole chip against the first estimate of about 121,000 (26,000 a group and 17,000 at the top).
After placement, before the clock tree and the repairs, the counts are 23,901 and 35,573
(131,177 in all). The top's own logic is about twice its budget because it holds 11,307 registers
(ring settings, start-time rescaling and the distributor's two-beat buffers), while a group
lies about 4% under its budget. The unit budgets are those of the first plan, except that
of the start-time store, which is the count of the unit synthesized alone (2,824 cells, 830 of
them flops, at an 833 ps clock).

``STAGING_DEPTH`` and ``BODY_DEPTH`` are the sizing parameters of the two staging FIFOs.
They stand in the package ``iquitos_pkg``, because a hardened block is instantiated without
parameter overrides. The first-word FIFO must be 4 deep to keep one-word lines back to back
(Reader), so the range of 2 to 6 that the statement of work gives no longer holds without an
effect on throughput.

Data flow
=========

Fetch
-----

Each stream has a timestamp ring and a line ring in host memory. The fetch scheduler keeps,
for every stream, a count of free start-time words and of free line-buffer segments in its
group, and issues a burst only when the destination space is already reserved. Read data can
therefore always leave the reorder buffer. Among the streams that can issue, the one with the
most free segment credits goes first (the emptiest buffer has the closest deadline), and a
stream's timestamp burst goes before its line burst.

The AXI master issues INCR bursts of 16 beats of 32 bytes at 512-byte aligned addresses.
ARID is the reorder slot. A slot is reserved at issue and freed when its 16 beats have been
read out of the reorder buffer. The scheduler counts the outstanding bursts of every stream
until their last word has left the distributor, so that a restart can be held until they
have all gone to the group.

Each ring has a 16-bit read index, counted from the core reset or the last restart, and a
slot, which steps by one at every issue and wraps at the ring's SIZE (0 stands for 65,536).
A burst is read from BASE + slot x 512. A SIZE written with a new value moves the slot to the
read index modulo that size. One 18-bit subtractor, shared by the 32 rings, finds it by
restoring division one index bit a cycle, and the ring's stream issues nothing in the 18
cycles that this takes. Writing the SIZE in force leaves the slot as it is, so the slot goes
on around the ring across the wrap of the read index. One ring is resized at a time. That is
enough, because each register write crosses both clocks by handshake and so takes longer than
18 cycles.

Reorder buffer
--------------

The reorder buffer holds 32 slots of 16 beats in two single-port 256x256 banks, interleaved by
beat parity (beat b of slot n is at bank b[0], row 8n + b/2), so the beats of a burst
alternate banks. Each beat keeps its error bit.

Issue order is kept within each group only. Each group has a two-beat buffer in the
distributor, and every cycle the read port takes the oldest complete beat (the next beat in
issue order for that group, already written) of a group whose buffer has room. Groups with an
empty buffer go first, then the others in round-robin order. A returning beat is written in
the cycle after it is accepted, and the read port never picks a beat in the bank that is being
written in that cycle. A write therefore never waits, no holding register is needed, and
``axi_rready`` stays high out of reset.

The read port has three stalls of its own. A group whose head burst has just been read out
waits one cycle while the next head is looked up. A timestamp beat is not picked while the
rescaler is busy. A line beat is not picked seven cycles after a timestamp beat, because the
rescaler's output and that line beat would reach the distributor in the same cycle.

Rescaler and distributor
------------------------

Timestamp beats pass through the rescaler, which keeps each stream's frame base and turns
each recorded timestamp into a 32-bit start time with a pipelined 32 x 32 multiply by the
stream's 16.16 rate. It takes one entry a cycle, so a timestamp beat takes 4 cycles.
Timestamp beats are a small share of the traffic (8 bytes a line). Two consecutive start times of one stream form
one pair word.

The distributor splits every beat into 64-bit words and sends them on the group's
distribution bus, one word a cycle, tagged with kind, stream and error. A line burst is 64
words and fills exactly one segment.

Stream group
------------

The ingress assembler writes start-time pairs to the start-time store and packs line-record
words pairwise into 128-bit line-buffer words. Stream s owns banks 2s and 2s + 1, which face
each other across one pin channel of the SRAM row. They hold its 16 segments of 32 words of
128 bits, as many as its segment credits allow, so a stream never lacks a free segment and no
two streams ever read one bank. Segment n is in bank n / 8 at rows 32 (n mod 8) to
32 (n mod 8) + 31, and stream s has segments 16s to 16s + 15. The buffer manager allocates one
segment at the first word of every line burst from the stream's free list, the first free one
in the order 16s, 16s + 8, 16s + 1, 16s + 9 and so on, so that the stream's segments alternate
between its two banks while the list is full. A burst that ends without an error is appended
to the stream's chain (16 deep) with its last word, and a burst with an error is discarded with
its segment.

Reader
~~~~~~

For each stream, a reader in the buffer manager reads the stream's chain through the read
crossbar into two staging FIFOs, one for the first word of each record and one for body words,
so that the first words of the next lines wait at a FIFO head before their release. It parses
each record header (length, format, line number), reads the words of the records it pushes and
never reads padding. A reader issues at most one read a cycle, to its own banks, in any cycle in
which the ingress does not write the bank of the word, because the distribution bus cannot
stall.

The reader reads anywhere along its stream's chain. The chain is kept in registers as a list
of segments in order from its head, followed by the segment being written, so that a read
finds its bank and row from its place alone. Header reads, and the passing of late records and
copies, therefore go on along the whole chain while the line in play's body words are read at
the pace of its slots. The reader's places (the next header read, the oldest header read out,
the headers waiting for room and the next body word of each record queued for body reads) are
counted in words along the chain, modulo 2048, so that the place after a record of the longest
length never wraps, and the window's start, the head segment, is a count of freed segments, so
a free moves the window alone. The head segment is freed and its credit returned once all of
these places have passed its last word.

A stream has up to three reads in flight, and issues a fourth in the cycle in which the
oldest returns. The read takes three cycles: the bank address register, the macro, and the
stream's capture register in the pin channel, which takes one of its two banks' outputs. Each
read carries a tag through these stages, which marks a header, or gives a body word's record
number (modulo 8) and its index in its record (modulo 16). Words return in issue order. The
capture register also takes the padded size that the word's length and format give, so that
a header's size is at hand as it returns.

Header reads go out one a cycle and without room in the FIFOs. The first goes where a header is
known to lie. While headers are out, the next goes one stride on, the padded size of the last
header judged (under 32 words), where the next header lies if the record before it has that
size. A header is judged as it returns, before any push, against the expected line and against
the header before it.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Returning header
     - Outcome
   * - Behind the expected line
     - Late. Counted in LATES at once and passed.
   * - Not ahead of the header before it, pushed or waiting
     - Passed at once, and counted in LATES, one a cycle, once the line of that header is due.
       They wait because the words beyond the last record published look like such headers.
       The count holds more records than a chain can.
   * - Any other, with room and none waiting
     - Pushed as the first word of record n (modulo 8), and its body words queued for reading.
   * - Any other, without room or behind a waiting one
     - Waits, by its place, to be read again. The reader goes on behind it.
   * - Any other, behind eight waiting ones
     - Read again, with the header reads behind it, once the first-word FIFO may have room.

A header finds room when the first-word FIFO is below ``STAGING_DEPTH`` or pops in that cycle,
and, for a record with body words, when the body queue has a free place. Up to eight headers
wait in order, so that the reader passes late records while the FIFO is full of short lines
that wait for their release. The waiting headers are read again in order, one a cycle, before
further header reads, while the FIFO level and the reads again in flight stay below
``STAGING_DEPTH``, or reach it when the formatter may end the first word in play within four
slots (``pop_soon``, from registers). Each is judged again as it returns. When the first finds
no room, the reads again behind it are ignored and all are read again later, so that first
words enter the FIFO in order. When the record of a returning header is of another size than
the stride, the header reads behind it are dropped as they return, and the next header read
goes out in the same cycle, at the record's end. A stream thus judges one header a cycle while
the records are of one size, and the header after a record of another size three cycles
after that record's header.

The body queue holds up to two pushed records, in order, with the place, index and count of
their words still to read. Body words are read before further headers, while the body FIFO
will have room for them, that is while its level and the body reads in flight together are
below ``BODY_DEPTH``. A header that returns behind a body read of an earlier record keeps its
place, because first words and body words wait in FIFOs of their own. Words of the playing
record whose slots have passed are skipped unread, and the words of a record that is no longer
live (played, cut, or popped at the FIFO head as late) are dropped from the queue.

The first-word FIFO is four words deep so that, with one-word lines back to back, the headers
that it holds cover the three-cycle read of the next one. At depth 3 partition case
``mixed_short_lines`` fails.

Segment being written
~~~~~~~~~~~~~~~~~~~~~

A reader does not wait for a line burst to be chained. The buffer manager keeps, from a line
burst's first word to its last, that a line burst is being written and its stream, both
cleared by the group reset. A stream's chain holds every chained segment that has not been
freed, the one being read included. When the stream is not in error and the line burst being
written belongs to it, the segment allocated to that burst follows the stream's chain, and the
reader reads word w of it only
while w is below the count of 128-bit words whose write had been issued one cycle earlier, and
in no cycle in which the ingress writes, because both are in one bank. The count is registered
so that the ingress counter stays off the reader's paths. A write is thus issued at least two
cycles before a read of its word, and both pass the same bank register, so the write reaches
the bank first. The reader may skip words of that segment (padding, the rest of an abandoned or
late record, and words whose slots have passed) whether they are written yet or not, because
skipped words are never read.

The segment is appended to the chain in the cycle in which its last 128-bit word is written,
and the reader goes on at its offset. From then on every word of it is written or has its write
issued, so the count no longer limits the reader. A segment is freed only from the cycle after
it is appended, so a reader that reaches the end of the segment being written waits for the
last word. A word can therefore be read from the second cycle after its 128-bit pair is
complete, whatever its position in the burst.

A flush frees the stream's chained segments, one a cycle from the next cycle on, the one
appended in the flush's own cycle included, and never the segment being written. The reader
frees nothing in the flush's own cycle, so each chained segment is freed once, also when a
restart reaches a stream that is not in error. A line burst with an error puts its stream into
error in the cycle after the bad word, so the reader stops at once. The flush in that cycle
clears the reader and the staging FIFOs, and the reads in flight are dropped when their words
return. The segment being written is freed, and its credit returned, once, at the burst's last
word.

Staging FIFOs and formatter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each stream has a first-word FIFO of ``STAGING_DEPTH`` (4) words of 128 bits and a body FIFO of
``BODY_DEPTH`` (2) words, each body word with its record number and index. A word leaves a FIFO
only by a pop or a flush. Records are numbered as their first words are pushed, so the record at
the first-word head is the count of pushed records less the FIFO level. The live record is the
one playing, else the one at the first-word head, else the next to be pushed.

In the first slot of a line the pixel formatter plays the record at the first-word head if its
line number is the line's, and otherwise sends a fill line of the default length. The first
word stays at the head until its last slot. Each later slot takes its word from the body FIFO
head if that is the live record's word of that index, and sends fill otherwise. Body words of
records before the live one, or behind the word in play, are popped as they reach the head.
While the formatter consumes nothing, it pops a first word that it has taken and records that
have fallen behind the expected line, and counts such a record in LATES.

Start times and release
~~~~~~~~~~~~~~~~~~~~~~~

Start-time bank b holds streams 2b and 2b + 1, 128 pair words each, so every write is a whole
word. The start-time store holds up to three pair words of each stream in registers, each
loaded from the bank output, and a freed head pair word moves the others down. A read of a
pair word takes three cycles, and a stream reads while it has five start times or fewer held
or in flight after the cycle's pop. After two write cycles in a row the next read's start times
come five cycles after the first write, so the five cover a stream that takes one start time
every cycle, and such a stream reads in every other cycle. The write goes first
in each bank. Between the two readers of a bank, a stream that took a start time in each of
the last two cycles goes first, and otherwise the two alternate.

The release timer keeps a frame counter, started 256 cycles after the group's frame strobe,
and a 16.16 accumulator that adds the stream's line-period trim once a line. A line is
released when the counter reaches its start time plus the accumulated trim. On release the
pixel formatter takes words from the FIFO head and drives one 16-bit word a cycle until the
line ends. The first word leaves 4 cycles after release on every line, within the required 7,
because the FIFO already holds it and bank conflicts and the crossbar stay outside the
release path.

At a strobe the timer discards the old frame's start times up to the next flagged one, one a
cycle. For a long backlog the store keeps a flag bit for each of a stream's eight groups of 16
pair words. The bit restarts with the group's first word on every lap and is set, one cycle
after the bank write, when a start time written to the group carries the frame flag. While the
timer discards, a group that begins at the read pointer, has been written whole and has its
bit clear is passed over unread in one cycle, once the stream holds no start time and has no
read out and no write pending. The store returns the group's 16 credits, and the timer adds 32
to the expected line and to DROPS in that cycle.

Drift servo
-----------

The servo runs one loop per ECU. Loop g measures the period of ``ecu_fsync[g]`` in core
cycles, compares it with the programmed frame length, filters the error with a gain shift,
and writes a line-period trim to each of group g's four streams, scaled by each stream's own
reciprocal line count. It also makes the group's frame strobe, a programmed number of cycles
after the synchronized frame sync. The trims reach the group as settings writes, so only the
strobe needs a wire of its own.

Exceptions
----------

Video never stalls. A line without its record, or one that runs out of data, is sent on time
with fill. A record that comes after its line has been released is discarded. An error
response stops the stream's fetching, and the group flushes the stream and sends timed fill
lines until the host restarts it. Each frame starts only at its strobe, and lines not released
by the next strobe are dropped. Per-stream settings are shadowed and take effect at the next
frame start. The Interface document gives each of these rules exactly.

Throughput and latency
======================

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Path
     - Need
     - Provision
   * - AXI read data
     - Up to 256 bits a cycle (sixteen RAW16 streams with short blanking)
     - One beat a cycle, 32 bursts outstanding
   * - Reorder buffer
     - One write and one read a cycle
     - Two banks by beat parity, reads kept out of the bank being written, a two-beat
       buffer per group
   * - Distribution bus
     - 64 bits a cycle a group
     - One word a cycle, credits cover the round trip
   * - Line buffer
     - 0.5 writes of 128 bits a cycle a group, and for short or skipped records up to one
       read a cycle a stream
     - Eight single-port banks, two owned by each stream, one read a cycle a stream and one
       header judged a cycle a stream
   * - Video port
     - 16 bits every cycle inside a line
     - Staging FIFO filled ahead of release

Sixteen RAW16 streams with lines of 1,920 words need 121 beats of line record and a quarter
beat of timestamp a line each, 1,940 beats for all sixteen. At one beat a cycle the line
period must then be at least 1,940 cycles, a horizontal blanking of 20 cycles (1%). The
read port loses a cycle only when no ready group has its next beat outside the bank being
written, or to one of its stalls, and at 95% of one beat a cycle the blanking rises to 122
cycles (6%). The workload run measures the rate that is reached.

Each group's bus carries exactly the peak rate of four RAW16 streams, so the same blanking
also covers the header and padding words on the bus.

The 32 reorder slots set the host latency that one beat a cycle allows. A slot is reserved at
issue and stays reserved until its 16 beats have been read out of the reorder buffer, and a
group's bus takes a beat every four cycles, behind that group's earlier bursts. At one beat a
cycle a slot must come free every 16 cycles, so each slot is held for 32 x 16 = 512 cycles.
That time holds the host latency L (from the accepted address to the burst's first beat),
about 10 cycles of issue, return and release registers, the wait of its beats on the read
data channel behind bursts issued just before it, the 64 cycles in which its own beats are
read, and its wait behind the earlier bursts of its group.

The last wait is the largest. When the streams' free segment credits are equal, the scheduler
takes the streams in turn, so the four streams of a group issue one after another and the
group's bursts come back as a run of four, 16 cycles apart, which its bus reads in 256 cycles.
The later bursts of a run wait 48, 96 and 144 cycles, 72 on average over the run. At one beat
a cycle a slot is therefore held for L plus about 160 cycles, and one beat a cycle is
sustained with a host latency of up to about 350 cycles. Beyond it the rate is 512 beats over
the time a slot is held, which grows a little less than the latency because the waits shrink
as the buses begin to idle. A longer latency does not affect correctness.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Host latency L (cycles)
     - Up to 350
     - 400
     - 500
   * - Time a slot is held (cycles)
     - 512
     - About 557
     - About 635
   * - Beats a cycle
     - 1
     - About 0.92
     - About 0.81

Sixteen segments a stream hold 8 KiB, which is 4,096 RAW16 words, or about 4,000 cycles of
play, so the fetch lead covers the latency several times over.

Release to first word is 4 cycles on every line, against the required 7 and with a spread of
0. The testbench measures the four figures of the sustained workload.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Figure
     - Definition and limit
   * - ``line_rate_pct``
     - For the worst stream, words taken from line records (fill not counted) over the cycles
       from each line's first word to its last, in percent. At least 100.
   * - ``underrun_lines``
     - Lines with any fill word. Exactly 0.
   * - ``release_latency_cycles``
     - Largest time from release to the first record word. At most 7.
   * - ``release_latency_spread_cycles``
     - Largest minus smallest of that time over all lines. Exactly 0.

A start-time bank takes one access a cycle, the write first, and a pair word holds two start
times, so a bank with nothing written to it gives each of its two streams a start time every
cycle. The rescaler passes one timestamp beat, two pair words, in four cycles, so a start-time
burst from the top spreads its 32 pair words over about 64 cycles and leaves its bank free for
reads in every other cycle. During such a burst the bank gives its two streams one start time a
cycle between them, so one-word lines back to back on both streams of the bank are then released
late. A burst whose pair words reach the partition in consecutive cycles, which the top never
sends, holds its bank for 32 cycles, and a stream of that bank that releases one-word lines back
to back waits up to about 28 cycles, once the six start times held in its registers are used.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 26 24 8 18 24

   * - Instances
     - Macro
     - Count
     - Size (um)
     - Use
   * - ``u_group*/u_line_bank*``
     - ``fakeram_256x128``
     - 32
     - 16.72 x 84.0
     - Line buffer
   * - ``u_group*/u_start_bank*``
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - Start times
   * - ``u_reorder_buffer/u_rob_bank*``
     - ``fakeram7_256x256``
     - 2
     - 33.25 x 84.0
     - Reorder buffer

Every macro stands behind a wrapper (``sram_256x128``, ``sram_256x64``, ``sram_256x256``).
All pins are on the west edge on M4, and the macros block M1 to M4. Read data is valid in the
cycle after an access.

Only a typical Liberty view exists for the macros, so sign-off derates them by 10%. Clock to
output is 218 ps before derating (240 ps after) with 50 ps of setup and 50 ps of hold (55 ps
after). All timing and power figures that involve a macro rest on this typical-only model and
are estimates. The read path from a line bank to its stream's capture register, through the
two-way mux in the pair's pin channel, has about 700 ps left at 1.0 GHz (about 530 ps at
1.2 GHz) after the derated clock to output, setup and uncertainty.

Hold delay
----------

At the fast corner a bank register's clock to output is about 40 ps (DFFHQNx1), against
55 ps of derated hold plus 8 ps of hold uncertainty at the macro, so every SRAM input is
about 23 ps short before clock skew. One HB1xp67 gives only 15 to 20 ps at that corner, and
one HB4xp67 gives about 40 ps. One HB4xp67 per input is budgeted, which leaves about 17 ps for
skew between the bank register and the macro.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - SRAM inputs
     - Per macro
     - Macros
     - Inputs
   * - 256x128 (address 8, data 128, enable, write)
     - 138
     - 8 a group
     - 1,104
   * - 256x64
     - 74
     - 2 a group
     - 148
   * - Group total
     -
     -
     - 1,252
   * - 256x256
     - 266
     - 2 at the top
     - 532

That is about 128 um² a group and 54 um² at the top, placed in the pin channels. The
platform's settings bar the HB cells, and the flow frees them.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Clock
     - Functional
     - Scan shift
     - Reaches
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - All core logic of both levels
   * - ``reg_clk``
     - 100 MHz
     - 100 MHz
     - The front half of the register bridge only

The two clocks are asynchronous. Setup uncertainty is 30 ps and hold uncertainty 8 ps. The
crossings are the register bridge (request level through ``sync_2ff``, address and data held
stable, acknowledge level back through ``sync_2ff``), the core reset status into ``reg_clk``,
and the four ``ecu_fsync`` inputs, whose first stages sit at the east edge.

The tree targets are 100 ps of skew and 595 ps of insertion delay, measured flat across both
levels, with the registers of port paths near the mean arrival. Their budget is derived in
the Floorplan document. Every clock gate is an instance of the ``clock_gate`` wrapper
(ICGx1 cells) and takes its level's test enable.

Resets
======

Both resets are active low and asserted asynchronously. Only the ``reset_sync`` stages take
the raw resets, and every other register has a synchronous reset or none, because ASAP7 has no
scan flop with an asynchronous reset. The synchronized core reset passes two more register
stages and is then the reset of the top's core logic and, through the group port ``rst_n``,
of every group. All core logic therefore leaves reset in the same cycle.

``rst_n`` is also the reset of the AXI port, so the host fabric is reset with the core and no
burst is outstanding after a core reset. The minimum lengths, and what each reset does alone
and together, are given in the Interface document.

The register half of the bridge sees the core reset only through the core reset status, a
``reset_sync`` of ``rst_n`` in ``reg_clk`` that falls at once with ``rst_n``. From release
1.1 the register half holds its request level only while that status is high. A level that
is high, or about to be raised, when the status falls is lowered at the next ``reg_clk`` edge,
and the port returns to idle. The request is raised again from idle once the status is high
and the acknowledge level is seen low, so a transfer in progress at a core reset is performed
after it. A transfer whose ``reg_ack`` has already risen holds no request level and ends as
usual, with ``reg_ack`` falling after ``reg_req``. The core half samples the request level
through a synchronizer without reset, and the level is low more than 3 ``clk`` cycles before
the core leaves reset, so the core never takes a level that was raised before or during a
core reset. In release 1.0 the level could stay high through a core reset, and when a
register reset fell in the last few nanoseconds of the core reset the core performed a write
that the host had dropped.

A register reset lowers the request level while the core may still be performing the
access. A forwarded access waits for the settings bus, so its end is not bounded by the
register reset's minimum length. From release 1.1 the core half marks an access whose request level
falls before the access ends, and raises no acknowledge for it. A request raised after the
register reset is captured once the marked access has ended and is acknowledged with its own
answer. In release 1.0 the late acknowledge of the dropped access could answer the first
request after the register reset.

Test
====

Full scan uses four chains in each group and four at the top (three on ``clk``, one on
``reg_clk``), twenty in all. The chains are stitched by location after the first placement, and
once the clock tree is built the flops between each chain's first and last flop are ordered
again by clock leaf, so that nearly every link joins two flops of one leaf and needs no hold
cell. No chain ends on the first stage of a synchronizer. In functional mode ``scan_en`` and
``test_mode`` are 0, and in scan shift both are 1 with both clocks at 100 MHz. ``test_mode``
makes each reset synchronizer pass its pin straight through, and ``scan_en`` or ``test_mode``
enables every clock gate. Each level computes this test enable once and feeds all its gates.

Protocol models
===============

The fetch, reorder and credit protocol is model-checked in Murphi at the smallest size at
which its requests collide: two groups, two streams, two IDs (reorder slots) and two line
segments. ``model/murphi/run.sh`` generates, compiles and runs every configuration and exits
non-zero on any violation, on a time-out or when a tool is missing. It also runs copies with a
planted fault, and fails when one of them passes or is caught by another property than its own.

Message model
-------------

The message model (``fetch_messages.m``) has the scheduler with its credits and outstanding
burst counts, the AXI return path with any interleaving of IDs and beats of one ID in order,
an error response on any beat, the reorder buffer's per-group read-out, the distribution bus,
and in the group the segment free list, the per-stream chains, the start-time store, a reader
that plays or discards segments at any time, the credit return and the restart. A beat that
arrives where a state does not expect it is an error. It is run in two configurations:
one stream and one segment in each of two groups, and two streams sharing two segments in one
group.

The constant ``RELEASE`` selects the stream group of release 1.0 or 1.1, and both
configurations are run for each. In release 1.1 every line burst allocates its segment at its
first word. The segment is appended to the chain at the last word, or freed there if a word of
the burst failed or its stream was already in error. A reader whose chain is empty and whose
stream is not in error takes the segment being written as its head. It reads a word only below
the count of words written, may skip words whether they are written or not, and waits at the
end of the segment until it is appended. A flush frees the chained segments, clears the reader
and leaves the segment being written to its burst.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - Every used segment is in exactly its owner's chain, or from release 1.1 is the segment
       being written for its owner and in no chain. The segment of a burst being written
       without an error belongs to that burst's stream. A chain holds only its own
       segments, the free list is never empty when a line burst needs a segment, and every
       issued slot is in exactly one group's issue queue.
   * - Reading
     - No word is read before it is written, and a reader that is part of the way into a
       segment still has it as its head (release 1.1).
   * - Data
     - Every beat reaches its own group and stream. The bursts of a stream arrive in ring
       order with none lost or repeated, and no word issued before a restart enters the
       stream after it.
   * - Order
     - Bursts reach a group in issue order, whole and never interleaved with another burst of
       that group.
   * - Credits
     - No segment is freed twice. No credit count exceeds its start value, and for every
       stream the credits at the top, the bursts in flight, the segments (the one being
       written included) and start times held and the credits on their way back always add up
       to the start value.
   * - Progress
     - No state is stuck, and from every state the credits of every stream can return to full
       with fetching resumed.

Pipeline model
--------------

The pipeline model (``reorder_pipeline.m``) takes one step per clock cycle. It holds two
slots of four beats in two banks by beat parity, the group issue queues, a two-beat
distributor buffer per group drained one beat every two cycles (the scaled rate of four
groups at four cycles a beat), the rescaler's busy cycle after a timestamp beat and the
one-cycle head lookup after a burst is read out. Each cycle a beat may return for any slot
and a burst may be issued to any free slot. The read port picks any ready group whose next
beat is not in the bank being written. A second configuration adds the per-bank holding
register that the second review proposed and lets a read take the written bank when no other
read is possible. The model checks that no bank is accessed twice in a cycle, that no reorder
position is written twice before it is read, that every read returns the beat of its own slot,
group and burst, that each bus sends its beats in issue order, that a holding register is
never overwritten, and that the pipeline can always drain.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - Configuration
     - States
     - Seconds
     - Result
   * - Messages, two groups
     - 2,476,752
     - 67
     - No violation
   * - Messages, one group
     - 2,427,936
     - 65
     - No violation
   * - Pipeline
     - 63,584
     - 4
     - No violation
   * - Pipeline with holding registers
     - 70,104
     - 5
     - No violation
   * - Messages, two groups, release 1.1
     - 3,954,768
     - 143
     - No violation
   * - Messages, one group, release 1.1
     - 3,466,656
     - 130
     - No violation

The times are for four threads, and about two thirds of each is the progress check. Altered
copies of the release 1.0 models were seen to fail. A restart hold released when the last beat
leaves the reorder buffer fails the message model, as does a restart that resumes fetching
before the group has taken it, and a read port that may take a bank whose holding register is
full fails the pipeline model.

The release 1.1 faults are kept in the message model under the constant ``FAULT`` and run on
two groups and one thread. ``run.sh`` expects the property below to be the first that each
violates, and each is caught within 2,400 states.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - Fault
     - Change
     - Property violated
   * - 1
     - A flush also frees its stream's segment being written.
     - No segment freed twice, at the burst's last word
   * - 2
     - A reader reads the word whose write is issued in the same cycle.
     - No word read before it is written
   * - 3
     - A reader frees the segment being written when it reaches its end, before the append.
     - Ownership
   * - 4
     - A burst with an error frees its segment at its end without returning the credit.
     - Segment credits conserved
   * - 5
     - A flush leaves the reader part of the way into its segment.
     - Reader inside its head segment

Findings and decisions
----------------------

The models led to these rules.

* A burst stays outstanding for the restart hold until its last word has left on the
  distribution bus. Released when its last beat leaves the reorder buffer, the error beat of
  a timestamp burst can still be in the distributor when the restart is sent, and it then
  puts the restarted stream back into error.
* The group must take the restart before the first word of a burst issued after it. The top
  resumes fetching in the cycle in which it issues the restart write, which reaches the group
  within three cycles, while a new burst needs at least ten cycles to come back through the
  AXI port, the reorder buffer and the distributor. The untimed message model makes the top
  wait for the group's acknowledge instead, which gives the same order.
* Every burst returns its credits exactly once, whether it is played or discarded. In the
  model a discarded burst returns them at its first word, and a burst that is being received
  when its stream is flushed returns them with the flush, after which the rest of it is
  discarded without another credit. When the credit is returned does not change the outcome,
  only that it is returned once.
* Sixteen segment credits per stream never run the free list of 64 empty, and in the model
  the two streams of one group with one credit each never met an empty free list.
* The holding registers are not needed. With reads kept out of the bank being written, no
  write ever waits and both configurations pass. The cost is a lost read cycle when every
  ready group waits on the bank being written, which the workload run measures.
* The model takes the group's actions one at a time, so in release 1.1 an append, a free and
  a flush that fall in one cycle are checked in every order. A free needs a chained
  segment and so always follows its append. A flush and an append of one stream never meet.
  A flush follows either a failed word of the stream's own burst, which is then not
  appended, or a restart, which comes only after an error, when every burst of the stream is
  discarded. The rule that a flush includes the segment appended in its cycle is therefore
  not exercised by the model. The group takes the flush count from the chain count after
  the cycle's append, which matches the order in which the model meets them.
* A line burst of a stream that is already in error still allocates a segment at its first
  word and frees it with its credit at its last, as the group does. The release 1.0 model
  returns that credit at the first word instead.

Limits of the models
--------------------

The models leave out these parts, which the testbench covers instead:

* bursts of 2 beats (messages) and 4 beats (pipeline) instead of 16, and credits counted in
  bursts instead of start-time words,
* ring contents and producer indices, since the rings always hold data in the model,
* the scheduler's priority order, since any order is allowed, which includes it,
* timing in the message model, and the sustained rate in the pipeline model, which the
  workload run measures,
* the rule that keeps a line beat seven cycles away from a timestamp beat,
* more than one error response in a run, a restart without an error, and resets,
* in release 1.1, word-level reading of a chained segment, which is read out and freed in
  one step, and the cycle between a failed word and its flush.

RTL freeze
==========

The RTL is frozen at commit ``ad8a958``, the last change that a failing test called for (a
late record right behind a playing record, run ``late_record``). ``STAGING_DEPTH`` was 3 then
and is 4 since the reader's mend (run M15), and the body FIFO (``BODY_DEPTH`` 2) came with the
split of header and body reads (run M16). From
here on an RTL change needs a reason from a sign-off report, a review or a failing test, and
the change and its reason are recorded in ``runs/``.

The outline is fixed with the RTL. The partition is 205 x 114 um (23,370 um²), sized so that
its standard cells start at 53% of the core left after the SRAMs and their halos, and the die
is 1,010 x 146 um (147,460 um², an aspect ratio of 6.9:1), built up from four partitions, two
12 um channels, the 160 um top region and the 28 um routing band as the Floorplan document
derives.
