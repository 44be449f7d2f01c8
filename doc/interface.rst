=========
Interface
=========

iquitos-cri fetches recorded camera lines from host memory over an AXI4 read port and plays
them on sixteen 16-bit video ports, each line at its recorded time rescaled to the ECU's
frame clock. The host sets it up through a 32-bit register port. Four frame-sync inputs from
the ECU pace the four stream groups. Stream s = 4g + i is stream i of group g.

This document states what is seen at the ports of the top (``iquitos_cri``) and of the
hardened partition (``stream_group``), so that both can be verified from it. The internal
structure is given in the specification.

Cycle numbering
===============

Cycle 0 is the first rising edge of ``clk`` at which ``rst_n`` is sampled high after a reset.
A signal "in cycle X" is the value sampled at rising edge X. All cycle figures below count
``clk`` cycles.

Top-level ports
===============

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, also the reset of the AXI port
   * - ``axi_arvalid``
     - out
     - 1
     - ``clk``
     - Read address valid
   * - ``axi_arready``
     - in
     - 1
     - ``clk``
     - Read address ready
   * - ``axi_araddr``
     - out
     - 40
     - ``clk``
     - Burst address, 512-byte aligned
   * - ``axi_arid``
     - out
     - 5
     - ``clk``
     - Reorder slot of the burst
   * - ``axi_arlen``
     - out
     - 8
     - ``clk``
     - Always 15 (16 beats)
   * - ``axi_arsize``
     - out
     - 3
     - ``clk``
     - Always 5 (32 bytes)
   * - ``axi_arburst``
     - out
     - 2
     - ``clk``
     - Always 1 (INCR)
   * - ``axi_rvalid``
     - in
     - 1
     - ``clk``
     - Read data valid
   * - ``axi_rready``
     - out
     - 1
     - ``clk``
     - Read data ready
   * - ``axi_rdata``
     - in
     - 256
     - ``clk``
     - Read data beat
   * - ``axi_rid``
     - in
     - 5
     - ``clk``
     - Slot of the beat
   * - ``axi_rresp``
     - in
     - 2
     - ``clk``
     - Response, bit 1 set is an error
   * - ``axi_rlast``
     - in
     - 1
     - ``clk``
     - Last beat of a burst
   * - ``vid_valid``
     - out
     - 16
     - ``clk``
     - Bit s is high for every word of a line of stream s
   * - ``vid_data``
     - out
     - 256
     - ``clk``
     - Stream s on bits 16s+15 to 16s
   * - ``vid_sol``
     - out
     - 16
     - ``clk``
     - First word of a line
   * - ``vid_eol``
     - out
     - 16
     - ``clk``
     - Last word of a line
   * - ``vid_sof``
     - out
     - 16
     - ``clk``
     - First word of the first line of a frame
   * - ``reg_clk``
     - in
     - 1
     -
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - Register port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - Request level
   * - ``reg_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - Byte address, bits 1 and 0 ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``ecu_fsync``
     - in
     - 4
     - async
     - Frame sync of ECU g, rising edge starts a frame
   * - ``test_mode``
     - in
     - 1
     - static
     - Reset bypass and clock-gate test enable
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable
   * - ``scan_in``
     - in
     - 20
     - ``clk``
     - Chains 4g to 4g+3 go to group g, chains 16 to 18 are the top's on ``clk``, 19 on ``reg_clk``
   * - ``scan_out``
     - out
     - 20
     - ``clk``
     - Chain outputs, numbered as ``scan_in``

Every functional input goes straight into a register and every functional output is driven
from a register. The video outputs are driven by the output registers of the groups and pass
the top without another register.

Stream group ports
==================

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - As at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Four scan chains
   * - ``dist_valid``
     - in
     - 1
     - Distribution word valid
   * - ``dist_kind``
     - in
     - 1
     - 0 line-record word, 1 start-time pair
   * - ``dist_stream``
     - in
     - 2
     - Stream within the group
   * - ``dist_error``
     - in
     - 1
     - Error response of the beat that carried the word
   * - ``dist_data``
     - in
     - 64
     - Word
   * - ``cred_valid``
     - out
     - 1
     - One credit returned
   * - ``cred_kind``
     - out
     - 1
     - 0 one line segment, 1 one start-time pair word
   * - ``cred_stream``
     - out
     - 2
     - Stream of the credit
   * - ``cfg_select``
     - in
     - 1
     - Settings access to this group (one-cycle pulse)
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 8
     - Settings byte address
   * - ``cfg_wdata``
     - in
     - 32
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - Access done (one-cycle pulse)
   * - ``cfg_rdata``
     - out
     - 8
     - Read byte, valid with ``cfg_ack``
   * - ``servo_frame``
     - in
     - 1
     - Frame strobe (one-cycle pulse)
   * - ``vid_valid``, ``vid_sol``, ``vid_eol``, ``vid_sof``
     - out
     - 4
     - As at the top, bit i for stream i
   * - ``vid_data``
     - out
     - 64
     - Stream i on bits 16i+15 to 16i

All group ports except ``scan_*``, ``test_mode`` and ``scan_en`` are in the ``clk`` domain.
The group has no asynchronous input.

Resets
======

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a two-stage
synchronizer in their own clock. The synchronized core reset passes two more register stages
and is then the reset of the top's core logic and the ``rst_n`` of every group, so all core
logic leaves reset in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum low time
     - What the length covers
   * - ``rst_n``
     - 40 ns
     - The core synchronizer (2 ``clk`` cycles), the reset pipeline (2 cycles) and the
       core-reset status synchronizer in the ``reg_clk`` domain (2 stages, 3 ``reg_clk``
       periods with an arbitrary phase)
   * - ``reg_rst_n``
     - 30 ns
     - Its synchronizer (2 ``reg_clk`` cycles) and the 3 ``clk`` cycles that the core half
       of the register bridge needs to see the request level fall
   * - group ``rst_n``
     - 1 ``clk`` cycle
     - Every group register with a reset is reset synchronously from the port

Core reset alone
----------------

All core state is lost: fetch state, the reorder buffer, credits, the groups, the servo and
every register behind the register port, which return to their reset values. Outputs keep
their last values for at most two cycles after ``rst_n`` falls and reach their reset values
after the third rising edge of ``clk``. In reset ``axi_arvalid`` and ``axi_rready`` are 0 and
every ``vid_valid`` is 0. The core logic runs from cycle 4.

The host fabric is reset by the same ``rst_n``, as the single AXI reset requires. No burst
is outstanding after a core reset, and the block's behaviour is undefined if a beat arrives
for a burst that was issued before the reset.

The ``reg_clk`` half of the register bridge is not reset by ``rst_n``. A register request
made while the core is in reset is not acknowledged until the core has left reset. It is then
performed on the reset state, so a write lands in the reset registers and a read returns reset
values. A request that was in progress when ``rst_n`` fell completes in the same way after the
reset, and may also have been performed before it.

Register reset alone
--------------------

The ``reg_clk`` half of the bridge returns to idle and ``reg_ack`` falls. A request in
progress may or may not have been performed, and the host repeats it. The core is not
affected and keeps playing. A request raised in the first ``reg_clk`` cycle after
``reg_rst_n`` rises is held until the synchronizer releases and is then performed normally.

Both resets
-----------

When both are asserted, each for at least its minimum time and with any overlap, the block
ends in the state of a core reset with the bridge idle. The register port accepts its first
request once both resets have ended and the core has left reset.

Group reset
-----------

A group samples ``rst_n`` at every rising edge. After an edge that samples it low,
``cfg_ack``, ``cred_valid`` and every ``vid_valid`` are 0, and the ``dist_*``, ``cfg_*``
and ``servo_frame`` inputs are ignored. A distribution word, settings access or strobe in the
first cycle that samples ``rst_n`` high is accepted. In the chip the group reset is the core
reset and is never shorter than it.

Register port
=============

The register port is a four-phase handshake in the ``reg_clk`` domain. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The block performs the
access and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The host lowers
``reg_req`` and the block then lowers ``reg_ack``. The host keeps the request fields stable
from the rise of ``reg_req`` until it has seen ``reg_ack`` high, and raises the next request
only after it has seen ``reg_ack`` low.

A write of a top register takes effect before ``reg_ack`` rises. Writes of CTRL, FILL and
ERRTIME are forwarded to the group, and ``reg_ack`` rises only after the group has
acknowledged the forwarded write. Reads of FILL, ERRTIME and the counters are answered from
the group with four settings-bus reads of one byte each, and a read of GSTATUS with one, so
their acknowledge comes later than that of a top register. Writes to unmapped addresses and to read-only registers are ignored, and reads of
unmapped addresses return 0.

Register map
============

All registers are 32 bits wide. Reset values are 0 except ID. Fields not listed read 0 and
ignore writes.

Global registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x1C0C_0100
   * - 0x004
     - STATUS
     - RO
     - [0] core out of reset. It reads 1 whenever a read completes, because the port does
       not answer while the core is in reset.
   * - 0x010 + 4g
     - FRAME_LEN[g]
     - RW
     - [31:0] programmed frame length of ECU g in ``clk`` cycles
   * - 0x020 + 4g
     - BLANK[g]
     - RW
     - [31:0] delay in cycles from the synchronized frame sync of ECU g to the strobe of
       group g. Values below 32 act as 32, which leaves time for the servo's four trim writes
       to reach the group before the strobe.
   * - 0x030 + 4g
     - SERVO_CTRL[g]
     - RW
     - [0] loop enable, [6:4] gain shift K
   * - 0x040 + 4g
     - PERIOD[g]
     - RO
     - [31:0] last measured frame-sync period in cycles
   * - 0x050 + 4g
     - DRIFT[g]
     - RO
     - [31:0] filtered drift d, signed cycles per frame

Stream registers
----------------

The registers of stream s (0 to 15) start at 0x100 + 0x40 s.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - RW
     - [0] enable, [1] byte_swap, [2] restart (write 1 to request, reads 1 while the
       restart is held)
   * - 0x04
     - TS_BASE_LO
     - RW
     - [31:9] timestamp ring address bits 31 to 9
   * - 0x08
     - TS_BASE_HI
     - RW
     - [7:0] timestamp ring address bits 39 to 32
   * - 0x0C
     - TS_SIZE
     - RW
     - [15:0] ring size in 512-byte bursts, 0 means 65,536
   * - 0x10
     - TS_PROD
     - RW
     - [15:0] host write index in bursts, free-running modulo 65,536
   * - 0x14
     - LN_BASE_LO
     - RW
     - [31:9] line ring address bits 31 to 9
   * - 0x18
     - LN_BASE_HI
     - RW
     - [7:0] line ring address bits 39 to 32
   * - 0x1C
     - LN_SIZE
     - RW
     - [15:0] as TS_SIZE
   * - 0x20
     - LN_PROD
     - RW
     - [15:0] as TS_PROD
   * - 0x24
     - CONS
     - RO
     - [15:0] timestamp ring read index, [31:16] line ring read index, in bursts issued,
       modulo 65,536. A burst counts from the cycle in which its address is first presented,
       before ``axi_arready``.
   * - 0x28
     - RATE
     - RW
     - [31:0] rescale rate, unsigned 16.16 ``clk`` cycles per recording tick
   * - 0x2C
     - INV_LINES
     - RW
     - [15:0] reciprocal of the lines per frame, unsigned 0.16
   * - 0x30
     - FILL
     - RW
     - Forwarded to the group's FILL
   * - 0x34
     - ERRTIME
     - RW
     - Forwarded to the group's ERRTIME
   * - 0x38
     - GSTATUS
     - RO
     - [3:0] the group's STATUS of the stream, [8] fetch stopped by an error, [9] restart
       held

CTRL.enable and CTRL.byte_swap are forwarded to the group's CTRL on every write of CTRL.
Reads of FILL and ERRTIME return the group's pending copy, which holds the value last
written, with FILL bits [31:28] reading 0.

Counters
--------

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 54

   * - Address
     - Name
     - Access
     - Fields
   * - 0x500 + 0x10 s
     - UNDERRUNS[s]
     - RO
     - The group's UNDERRUNS of stream s
   * - 0x504 + 0x10 s
     - DROPS[s]
     - RO
     - The group's DROPS of stream s
   * - 0x508 + 0x10 s
     - LATES[s]
     - RO
     - The group's LATES of stream s

A counter is read as four byte reads from the group, lowest byte first, with no snapshot. A
counter that changes during the read can return bytes of two values, so software reads it
twice when that matters. Counters saturate at 0xFFFF_FFFF and are cleared only by the core
reset.

Group settings map
==================

The registers of stream i of a group start at ``cfg_addr`` 0x40 i. A write sets the whole
32-bit register at ``cfg_addr[7:2]``, and ``cfg_addr[1:0]`` is ignored. A read returns the
byte selected by ``cfg_addr[1:0]``. Reset values are 0.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - RW
     - [0] enable, [1] byte_swap, [2] restart (write 1, reads 0)
   * - 0x04
     - FILL
     - RW
     - [15:0] fill word, [27:16] default line length in words (0 is sent as 1)
   * - 0x08
     - TRIM
     - RW
     - [31:0] line-period trim, signed 16.16 cycles per line
   * - 0x0C
     - ERRTIME
     - RW
     - [15:0] fill line period in cycles while in error, [31:16] lines per frame while in
       error
   * - 0x10
     - STATUS
     - RO
     - [0] error, [1] running, [2] waiting for a strobe, [3] enabled
   * - 0x14
     - UNDERRUNS
     - RO
     - [31:0] lines that sent at least one fill word, saturating
   * - 0x18
     - DROPS
     - RO
     - [31:0] lines dropped or cut at a strobe, saturating
   * - 0x1C
     - LATES
     - RO
     - [31:0] records discarded as late, saturating

CTRL.byte_swap, FILL, TRIM and ERRTIME are shadowed. A write goes to a pending copy, reads
return the pending copy, and the working copy takes the pending value at the stream's next
frame start. CTRL.enable and CTRL.restart act at once. FILL bits [31:28] are ignored and read 0,
at the group and at the top.

STATUS.running is 1 while a strobe has started the stream's present frame and more lines of
that frame may still be released. STATUS.waiting is 1 while the stream is enabled and will
release nothing before the next strobe. The two are never 1 together, and both are 0 while
the stream is disabled.

Host memory formats
===================

Each stream has a timestamp ring and a line ring in host memory. Each ring is a whole number
of 512-byte bursts and is aligned to 512 bytes. Burst n of a ring, counted from the core reset
or the last restart without the read index's wrap at 65,536, is read from
BASE + (n mod SIZE) x 512. The block goes on around the ring when the read index wraps, so for
a SIZE that does not divide 65,536 the bursts after the wrap are not read at the read index
mod SIZE. All fields are little-endian.

A SIZE written with a new value while the stream is disabled or a restart is held applies
from the next burst on. The block finds that burst's slot from the read index, so after the
read index has wrapped at 65,536 since the core reset or the last restart, the next burst is
read from BASE + (read index mod SIZE) x 512, which differs from the rule above for a SIZE
that does not divide 65,536. A restart after the write gives the rule back. Writing the SIZE
in force changes nothing.

Timestamp ring
--------------

The ring holds one 64-bit entry per line, 64 entries a burst.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [47:0]
     - Recorded timestamp in recording ticks
   * - [62:48]
     - Ignored
   * - [63]
     - Frame start. The entry is the first line of a frame.

The rescaler keeps a frame base for every stream, which is 0 after reset and restart and is
set to the timestamp of every flagged entry. For each entry in order it forms

* delta = (timestamp - base) mod 2^48, held to at most 2^32 - 1,
* start = (delta x RATE) >> 16, held to at most 2^31 - 1,

and the start-time word {flag, start[30:0]}. RATE is taken when the entry is processed.

Line ring
---------

A line record starts on a 32-byte boundary and holds a 64-bit header, the payload and zero
padding up to the next 32-byte boundary. Records may cross burst boundaries.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Header bits
     - Field
   * - [15:0]
     - Length in 16-bit video words. Only bits [11:0] are used, and 0 is sent as 1.
   * - [19:16]
     - Format: 0 RAW16, 1 RAW8, 2 YUV422, other values RAW16
   * - [20]
     - Frame start, informational only
   * - [31:21]
     - Zero
   * - [47:32]
     - Line number
   * - [63:48]
     - Zero

In RAW16 and YUV422 records, word j is the two bytes at record offsets 8 + 2j (low byte)
and 9 + 2j. In RAW8 records, pixel j is the byte at offset 8 + j. A RAW16 record of length L
takes 8 + 2L bytes before padding and a RAW8 record 8 + L.

Line numbers
------------

Start-time entries of a stream are counted from 0 after the core reset and after each
restart. Disabling and enabling a stream does not restart the count. Entry k belongs to the
record whose line number is k mod 65,536. The group compares a record with the expected line
e by d = (line number - e) mod 65,536, at the latest when the record reaches the head of the
stream's data. It may compare it earlier, as Late records describes.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - d
     - Outcome
   * - 0
     - The record is played for line e.
   * - 1 to 32,767
     - The record is ahead. Line e has no record and is sent as fill, and the record waits.
   * - 32,768 to 65,535
     - The record is late. It is discarded and counted in LATES.

The expected line becomes e + 1 when line e is released or dropped.

AXI4 read port
==============

Every burst is an INCR burst of 16 beats of 32 bytes at a 512-byte aligned address, so no
burst crosses a 4 KB boundary. ``axi_arid`` is the burst's reorder slot (0 to 31). At most
32 bursts are outstanding, at most one address is issued per cycle, and the block holds
``axi_arvalid`` and the address fields until ``axi_arready``. A slot is reserved at issue,
so read data always has room.

Beats of different IDs may return in any order and may interleave. Beats of one ID return in
order. A beat with ``axi_rresp[1]`` = 1 (SLVERR or DECERR) is an error response, and OKAY and
EXOKAY are treated alike. ``axi_rlast`` must be high on the 16th beat of a burst and low on
the others, and a beat on which it disagrees is treated as an error response.

``axi_rready`` is low in reset and high at all other times, because a slot is reserved at
issue and a returning beat is always written in the cycle after it is accepted.

A stream fetches while it is enabled, has no error and no held restart, and its ring holds
data (PROD differs from the read index). A timestamp burst is issued only with 32 free
start-time credits and a line burst with one free segment credit. Among the streams that can
issue, the one with the most free segment credits goes first, ties in round-robin order, and
that stream's timestamp burst goes before its line burst. The AXI signals that the port does
not have (cache, protection, lock, QoS, region) are tied by the integrator.

Distribution bus
================

The top sends one 64-bit word per cycle at most to each group, and the group accepts one
word every cycle. There is no back-pressure, because the top sends only what the group's
credits have reserved.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``dist_kind``
     - Word
   * - 0
     - Line-record word. Bytes 8m to 8m+7 of a beat are word m, sent in order m = 0 to 3.
   * - 1
     - Start-time pair. Bits [31:0] are the start-time word of the earlier line and [63:32]
       of the next line of the same stream.

Words come in bursts. A line burst is 64 words and fills exactly one line segment, and a
start-time burst is 32 pair words. Within one group, bursts arrive whole and in the order in
which they were issued, and a burst is never interleaved with another burst to the same
group. Bursts to different groups are independent. ``dist_error`` is set on every word of a
beat that had an error response.

Credit return
=============

A group returns at most one credit per cycle. A line-segment credit is returned when a
segment has been read out or discarded, and a start-time credit when a pair word has been
used or discarded. Per stream the top starts with 16 segment credits and 128 start-time
credits, and its counts never exceed these values. Discarded data (late records, dropped
lines, error flush, restart) returns its credits too, so once a stream is flushed and
nothing of it is in flight, its counts return to 16 and 128. The order of credits between
streams and kinds is free.

Settings bus
============

``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` are shared by the four groups, and each group
has its own ``cfg_select``, ``cfg_ack`` and ``cfg_rdata``. An access is a one-cycle
``cfg_select`` pulse with the other fields valid in the same cycle. The group answers with a
one-cycle ``cfg_ack`` exactly two cycles later, also for a write, with ``cfg_rdata`` valid
in the ack cycle. ``cfg_rdata`` is undefined in other cycles. The top has at most one access
to a group in flight, so the next ``cfg_select`` to the same group comes three cycles after
the previous one at the earliest.

The settings bus carries the host's forwarded writes (CTRL, FILL, ERRTIME), the reads of
STATUS and the counters, and the servo's TRIM writes. The host has no address for a group's
TRIM, so the servo is its only writer.

Frame sync, servo and strobe
============================

Frame sync
----------

Edge E of a rise of ``ecu_fsync[g]`` is the first rising edge of ``clk`` that samples it
high. The input must be high and low for at least 3 ``clk`` cycles each to be seen. The strobe
``servo_frame`` of group g is high at the group port in cycle E + 3 + max(BLANK[g], 32). A
rise during the delay restarts it, so only the last of two close rises makes a strobe. The
strobe is made whether or not the servo loop is enabled.

Servo
-----

Each loop measures P_n = E_n - E_(n-1), the distance between successive rises, held to at
most 2^32 - 1. The first rise after reset or after the loop is enabled only starts the
measurement. At every later rise with the loop enabled the servo computes

* e = P_n - FRAME_LEN[g], held to -2^23 to 2^23,
* d_n = d_(n-1) + ((e - d_(n-1)) >>> K), with an arithmetic shift,
* TRIM_i = d_n x INV_LINES[4g + i], a 16.16 value held to the signed 32-bit range.

d is 0 while the loop is disabled. At every rise the servo writes the four TRIM registers of
group g, with the values above when a new d was computed and with 0 when the loop is
disabled. The first rise after reset or after the loop is enabled computes no d, and its
writes are 0. PERIOD and DRIFT show the last P_n and d_n, and PERIOD holds its value while the
loop is disabled. The TRIM computed at the rise E_n reaches the group before the strobe of the
same rise and applies to the frame that this strobe starts.

Video output
============

Words
-----

While stream s sends a line, ``vid_valid[s]`` is high for every word, and it is low between
lines. ``vid_sol`` marks the first word, ``vid_eol`` the last, and ``vid_sof`` the first word
of a frame's first line, in the same cycle as ``vid_sol``. A one-word line has ``vid_sol``
and ``vid_eol`` together. ``vid_sol``, ``vid_eol`` and ``vid_sof`` are 0 whenever
``vid_valid`` is 0, and ``vid_data`` is undefined then.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Format
     - Word j
     - With byte_swap
   * - RAW16, YUV422
     - {byte 9 + 2j, byte 8 + 2j}
     - {byte 8 + 2j, byte 9 + 2j}
   * - RAW8
     - {pixel j, 8'h00}
     - Unchanged
   * - Fill
     - FILL[15:0]
     - Unchanged

Release
-------

A strobe in cycle S starts a frame. The stream's frame counter C is -256 in cycle S and 0 in
cycle S + 256. Line k of the frame has the start time start_k from its start-time word and an
accumulated trim acc_k, with acc_0 = 0 and acc_(k+1) = acc_k + TRIM. The accumulator is
signed, with 32 integer and 16 fraction bits, which cannot overflow in a frame of up to
65,536 lines. A negative trim shortens the line period, and a line's offset
start_k + floor(acc_k) is held at 0 from below. Line k is released in cycle

   r_k = max(S + 256 + max(0, start_k + floor(acc_k)), r_(k-1) + L_(k-1))

where L is the number of words that a line sends. ``vid_sol`` of the line is in cycle
r_k + 4, whether its first word is a record word or fill, and word j of the line is in cycle
r_k + 4 + j. Lines of one stream never overlap, and a line whose release time has passed
follows the previous line with no idle cycle. A frame's first line with start time 0 and no
earlier line therefore has ``vid_sof`` in cycle E + BLANK + 263 (BLANK of at least 32).

A stream releases a line only when it has the line's start time. A stream that has released
every line it holds a start time for waits, and a line whose start time reaches the group
after its release time is released as soon as it can be. The exact cycle is not specified in
that case. A start time that carries the frame flag belongs to the next frame, so the stream
waits for the next strobe.

Streams 2b and 2b + 1 share start-time bank b, which gives the two streams together one pair
word (two start times) in each cycle in which no pair word is written to it. A start time that is
in the group therefore reaches its stream, and its line is released, after the release time
only where the two streams take more than that: one-word lines of both streams of a bank that
follow one another at once while pair words are written to the bank, or one-word lines of one
stream while the pair words of a burst reach the group in consecutive cycles, which the top
never sends.

At a strobe an enabled stream discards its unreleased start times up to the next flagged one,
and counts each in DROPS. It goes on discarding start times that arrive later until the
flagged one comes. That start time is line 0 of the frame this strobe started, and it is
released at once if its time has passed.

Record words
------------

A line's record is played if its header entered the group at least 64 cycles before the
line's release. A header that enters after the release cycle is late. In between, either
outcome may occur. Likewise a record word j is sent if it entered the group at least 64
cycles before its cycle r_k + 4 + j and is replaced by fill if it enters after that cycle.
The group writes distribution words 2i and 2i + 1 of a line burst together, so a record word
counts as entered when the later of the two has entered. Words of a record that come after their line
has ended are discarded and their segments freed. The bench's cases keep clear of these
windows.

The rules of Release, of this section and of Late records hold wherever the line buffer can
give the words in time: each stream reads one 128-bit word a cycle (the header word of each
record and every further word of a played record), a bank that a line burst is writing gives
one read in two, and the header after a record whose size differs from that of the record
before it is read three cycles after that record's header.

Underrun
--------

A line is filled in two cases, and either counts once in UNDERRUNS.

* When the line's record is missing at release, or the record at the head is ahead, the
  line is sent on time as a fill line of the default length (FILL[27:16]).
* When record words are missing during a line, each missing word is replaced by the fill
  word in its own position. Later record words keep their positions.

Late records
------------

A record with a line number behind the expected line is discarded and counted once in LATES,
at the latest when it reaches the head of the stream's data, and its segments and credits are
returned. This includes the record of a line that was already sent as fill and the records of
dropped lines. A dropped line whose record reaches the group is therefore counted in DROPS
and in LATES.

The group may compare a record with e while the line before it still waits for its release,
so the outcome for a record exactly 32,768 lines ahead is free, and it may discard and count a
record whose line number is not ahead of the record before it as soon as it reads it.

Early, late and missing frame sync
----------------------------------

A strobe that comes while the old frame still has lines to release ends that frame. Its
unreleased lines are dropped as described under Release, and the line being sent is cut. For
a strobe in cycle S:

* A line whose last word is in cycle S + 2 or earlier ends normally.
* A line whose first word is in cycle S + 2 or earlier and which has words after S + 2 is
  cut. The word in cycle S + 2 carries ``vid_eol`` and is the line's last, the rest is
  discarded, and the line counts once in DROPS. The group registers ``servo_frame`` at its
  port, and the word of cycle S + 1 is already loaded at the edge that first sees the strobe,
  so S + 2 is the first word that the strobe can mark.
* A line released but with its first word after S + 2 sends nothing and counts once in
  DROPS. Its record counts in LATES, as a dropped line's does.
* The old frame releases no line in cycle S or later.

The 256 cycles before C = 0 give the group time to discard the old frame's data and to
pre-load line 0 of the new frame, so the new frame's first line keeps the 4-cycle latency.

A late strobe finds the stream waiting after its last line, and the frame starts normally. A
missing frame sync makes no strobe, and the stream waits. The next period measurement spans
the gap, and e is held to its range.

Errors and restart
------------------

An error response on any beat of stream s, in either ring, puts the stream into error.

* The top stops issuing bursts for the stream (GSTATUS[8]).
* The group flushes the stream's line data and start times, returns their credits, discards
  every later word for the stream and returns its credits, and sets STATUS.error. Whether a
  late record whose words are cut by the error counts in LATES is free.
* The line being sent finishes with fill. Its record words form a prefix and fill the rest,
  and where the split falls depends on when the error reached the group. The line counts in
  UNDERRUNS if it sent any fill word.
* From the next strobe on, every frame holds ERRTIME[31:16] fill lines of the default length.
  Fill line k is released at C = k x ERRTIME[15:0], with the overlap rule of Release.
  Fill lines sent in error are not counted in UNDERRUNS, and the strobe rules apply to them,
  so unreleased or cut fill lines count in DROPS.

To restart, the host reprograms the rings and writes CTRL with restart set (GSTATUS[9] and
CTRL[2] read 1). The top holds the restart until every burst of the stream that was
outstanding has returned and its last word has left on the distribution bus. It then writes
the group's CTRL.restart, sets both ring read indices to 0, clears GSTATUS[8] and GSTATUS[9],
and resumes fetching. At the group, every distribution word of the stream from before the
restart therefore arrives before the restart write, and the restart write arrives before the
first word of a burst issued after it, because that burst needs more cycles to come back
through the AXI port and the reorder buffer than the write needs to reach the group. A restart write while a restart is held has no
further effect.

On CTRL.restart the group flushes the stream's line data and start times and returns their
credits, whether or not it is in error. It clears STATUS.error, sets the expected line to 0,
releases nothing more in the present frame, and waits for the next strobe. The line being sent
finishes with fill from the flush on, and counts in UNDERRUNS if it sent a fill word, unless it
is a fill line of an error frame. Fill lines of an error frame that the restart leaves
unreleased are not counted in DROPS.

A line released in the cycles in which the error or the restart reaches the group, other than
a fill line of an error frame, may be sent as a fill line of the default length, counted in
UNDERRUNS.

Enable
------

CTRL.enable acts at once. Clearing it stops fetching. The group finishes the line being
sent, releases nothing further, ignores strobes and keeps its data. When the stream is
enabled again, the next strobe starts a frame by the rules of Release. Fill lines of an error
frame that the disable left unreleased count in DROPS at that strobe. A stream disabled while
it discards start times after a strobe stops discarding, and the first strobe after it is
enabled again discards up to the flagged start time. A clean start is a write of enable and
restart together.

Shadowed settings
-----------------

The working copies of CTRL.byte_swap, FILL, TRIM and ERRTIME take their pending values in
the strobe cycle at the group. A settings write whose ``cfg_select`` is before the strobe
cycle applies to the frame that this strobe starts, and one in the strobe cycle or later
applies to the next frame. At the top, a forwarded write whose ``reg_ack`` is seen high
before the strobe cycle applies to that frame, and one whose ``reg_req`` rises after the
strobe cycle applies to the next frame. A line that is being sent keeps the settings it
started with.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Host write and servo TRIM write to one group register
     - Cannot occur, because the host has no address for TRIM. Forwarded host writes and
       TRIM writes to one group are served one at a time on the settings bus in free order,
       and they address different registers.
   * - Host write of INV_LINES, FRAME_LEN or SERVO_CTRL while a loop updates
     - The update uses the old or the new value. The next update uses the new one.
   * - Restart while bursts of the stream are outstanding
     - Held until every outstanding burst has returned and been sent to the group, as in
       Errors and restart.
   * - Error response while a restart is held
     - The stream enters error at the group, and the held restart then clears it.
   * - Strobe during a line
     - The line is cut in the cycle after the strobe, as in Early, late and missing frame
       sync.
   * - Strobe in the cycle of a release
     - The strobe wins, and the line is dropped.
   * - Two rises of one frame sync within BLANK
     - The delay restarts at the second rise, and one strobe results.
   * - Returning beat and a read in one reorder bank
     - Cannot occur. The read port never takes the bank that a returning beat writes in the
       same cycle, and picks another group or waits. No beat is lost or reordered within its
       group, and ``axi_rready`` stays high.
   * - A write and a read in one line-buffer bank
     - The write goes first, because the distribution bus cannot stall. Only the stream that
       owns the bank reads it, so two reads never meet there. Video timing is unaffected,
       because the staging FIFO is filled ahead of release.
   * - Two credits due in one cycle
     - One is returned and the other follows. Their order is free.
   * - Settings written mid-frame
     - Applied at the next frame start, as in Shadowed settings.
   * - Ring base or size written while the stream fetches
     - A burst may use the old or the new value. Change them only while the stream is
       disabled or a restart is held.
   * - PROD written while the scheduler issues
     - A burst made available by the write is issued in a later cycle. The order is free.
   * - Core reset during a register transfer
     - Completed on the reset state after the core leaves reset, as in Core reset alone.
   * - Register reset during a register transfer
     - The transfer may or may not be performed, and the host repeats it.
   * - Core reset with bursts outstanding
     - The host fabric is reset too. Nothing outstanding survives on either side.

Test mode
=========

In functional mode ``test_mode`` and ``scan_en`` are 0. In scan shift both are 1 and both
clocks run at 100 MHz. ``test_mode`` makes each reset synchronizer pass its pin straight
through, and ``scan_en`` or ``test_mode`` enables every clock gate. The twenty chains are
independent, and a chain's length is given by the flow's scan report.
