Mirandela-PRE specification
===========================

Mirandela-PRE is the PDU routing engine of the zonal gateway SoC. It takes
container frames from the SoC's Ethernet switch on a 128-bit AXI4-Stream at
625 MHz, looks up every PDU that a frame contains, and appends the PDU, or
signals cut out of it, to one of 24 open containers. Full or expired
containers go back to the switch as frames on a second 128-bit stream. The
fabric's 576-bit NoC link passes through the block on two pipeline stages and
shares only clk_core with the engine.

The block is one flat level, ``mirandela_pre``, in ASAP7 at a 1.0 GHz core
clock. What the block shows at its ports and registers, with the outcome of
every collision, is in ``interface.rst``. This document gives the structure,
the pipeline and the reasons for the numbers.

Size
----

The number of open containers moves the size most, because each slot keeps a
tail row, a fill count, a timer, a block list and a frame record in flops.
Trial synthesis with 32 slots gave 63,083 cells (16,384 registers) and 73,097
placed instances including 5,233 taps, well above the planned 48,000. With
24 slots, the lowest count accepted, synthesis gives 54,319 cells, so the
design is built with ``CONTAINERS = 24``. Per-cycle throughput does not depend
on the count. The placed count at 24 slots is given with the RTL freeze
below.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Job
   * - Ingress crossing FIFO
     - ``u_ingress_fifo``
     - clk_sw to clk_core, 64 beats, data in two 64x64 two-clock macros,
       six side bits an entry in flops
   * - Ingress unpacker
     - ``u_unpacker``
     - frame and PDU boundaries, realigns each PDU to byte 0, one PDU beat
       per cycle, hash, copies of multi-destination PDUs
   * - Route lookup
     - ``u_lookup``
     - two ways of 256 entries in two 256x64 SRAMs, one lookup per cycle
   * - Signal packer
     - ``u_packer``
     - rule store (256x64 SRAM), bit extractor, byte-shift network
   * - Container manager
     - ``u_containers``
     - space reservation, tail rows, two row-interleaved 256x128 banks,
       block allocation, flush scheduler, drain
   * - Egress packer
     - ``u_egress``
     - container header, frame assembly, status frames
   * - Egress crossing FIFO
     - ``u_egress_fifo``
     - clk_core to clk_sw, as the ingress FIFO, and the egress port stage
   * - Configuration
     - ``u_config``
     - command decode, counters, status frames
   * - NoC feedthrough
     - ``u_link``
     - 576 bits west to east and 16 credit bits east to west, two stages
   * - Clock controllers
     - ``u_occ_core``, ``u_occ_sw``
     - shift clock mux and capture pulse gate at the root of each domain

Frames
------

A beat carries 16 bytes. Byte 0 is ``tdata[7:0]``. ``tkeep`` is all ones on
every beat but the last, where it is contiguous from byte 0. Multi-byte fields
are little-endian, so the 32-bit word of a header has its bits 7:0 in the
first byte.

Ingress frame
~~~~~~~~~~~~~

An ingress frame starts with a 4-byte container header, followed by PDUs
packed back to back at any byte position. A PDU is a 4-byte header and 0 to
255 payload bytes.

.. list-table::
   :header-rows: 1

   * - Header
     - Bits
     - Field
   * - container header
     - 23:0
     - container ID (0xFFFFFF marks a configuration frame)
   * -
     - 25:24
     - source bus (0 CAN-FD, 1 CAN XL, 2 LIN, 3 Ethernet)
   * -
     - 31:26
     - reserved, ignored
   * - PDU header
     - 23:0
     - PDU ID
   * -
     - 31:24
     - payload length in bytes

The switch sends contiguous ``tkeep``, never zero. The block takes 16 bytes
from every beat but the last, and from the last beat the bytes up to its
highest set ``tkeep`` bit.

A frame shorter than 4 bytes, or a PDU header cut by ``tlast`` (one to three
bytes left in the frame), is discarded and counted as malformed. A PDU whose
payload is cut by ``tlast`` is completed with zero bytes up to its declared
length and counted as padded, so the container that receives it stays
parseable.

Egress frame
~~~~~~~~~~~~

An egress frame is one retired container: a 4-byte header built from the
slot's register at retirement (bits 23:0 container ID, 25:24 bus, 31:26 zero),
followed by the container's bytes, which are whole PDUs back to back. A
container holds at most 256 bytes of PDUs, so a frame has 8 to 260 bytes
(1 to 17 beats). ``m_axis_tuser[0]`` is 1 only on the closing beat of a frame
that a core reset cut short (see Resets).

Status frames use container ID 0xFFFFFE and bus 0. Each read command gives one
status frame of exactly one beat: the 4-byte status header, a 4-byte reply
header (the command's ID field with the opcode changed to 3, length 8) and the
64-bit word read.

Tables
------

Route table
~~~~~~~~~~~

The route table has two ways (way 0 in ``u_lookup/u_way0``, way 1 in
``u_lookup/u_way1``) of 256 entries. The set index of a PDU is::

  index = id[7:0] ^ id[15:8] ^ id[23:16] ^ {bus, bus, bus, bus}

where ``bus`` is the frame's 2-bit source bus. Both ways are read at that
index. An entry hits when it is valid and its tag (bus and ID) matches. Way 0
wins when both hit. A PDU that hits nothing is dropped and counted as a miss.
Software computes the index and writes entries by way and index.

.. list-table:: Route entry (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 2:1
     - source bus (tag)
   * - 26:3
     - PDU ID (tag)
   * - 28:27
     - route type: 0 drop, 1 PDU, 2 signal, 3 drop
   * - 30:29
     - number of destinations minus 1 (PDU route)
   * - 35:31, 40:36, 45:41, 50:46
     - destination containers 0 to 3 (PDU route)
   * - 58:51
     - first rule (signal route)
   * - 63:59
     - reserved, stored and read back

A core reset clears both ways to zero. The clear takes 256 cycles after the
reset ends, and the engine reads nothing from the ingress FIFO until it is
done.

Rule store
~~~~~~~~~~

A signal route runs rules from its first rule through consecutive addresses
(wrapping from 255 to 0) up to and including the first rule whose last bit is
set, or 256 rules at most. The rule store is not cleared by reset.

.. list-table:: Rule (64 bits)
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - source bit offset into the payload
   * - 16:11
     - signal length minus 1 (1 to 64 bits)
   * - 21:17
     - destination container
   * - 45:22
     - output ID
   * - 46
     - last rule of the route
   * - 63:47
     - reserved, stored and read back

The payload is read as a little-endian bit string, so bit ``8*k + j`` is bit
``j`` of payload byte ``k``. A rule extracts bits ``offset`` to
``offset + length - 1`` and appends them to its destination container as a
signal PDU: a PDU header with the rule's output ID and a payload length of
``ceil(length/8)`` bytes, then the value, little-endian, with unused high bits
zero. A signal PDU is therefore 5 to 12 bytes long.

A rule that reaches past the PDU's declared payload (``offset + length`` over
``8 * payload length``) appends nothing and is counted as skipped, and the
route goes on with the next rule. So does a rule whose offset is lower than
the highest offset of the rules before it in the same route, skipped or not,
because the extractor's window only moves forward. Bits of a padded PDU beyond the cut read as zero.

Container registers
~~~~~~~~~~~~~~~~~~~

Each container slot ``c`` (0 to CONTAINERS-1) has one 64-bit register.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Reset value
   * - 23:0
     - egress container ID
     - ``c``
   * - 25:24
     - egress bus
     - 0
   * - 47:32
     - timeout in units of 16 core cycles, 0 for none
     - 0
   * - 31:26, 63:48
     - reserved, read as zero
     - 0

Counters
~~~~~~~~

Eight 32-bit counters wrap at 2^32 and are cleared by a core reset.

.. list-table::
   :header-rows: 1

   * - Index
     - Counts
   * - 0
     - PDUs that hit no route entry (miss)
   * - 1
     - PDUs on a drop route
   * - 2
     - PDUs with 253 to 255 payload bytes on a PDU route, dropped because no
       container can hold them
   * - 3
     - PDUs padded after a cut by ``tlast`` or by a reset
   * - 4
     - rules skipped (past the payload, or out of order)
   * - 5
     - containers retired (egress frames queued)
   * - 6
     - containers abandoned by a reset of the switch domain
   * - 7
     - malformed frames and commands

A PDU counts once in each of counters 0 to 3 that applies (a padded PDU also
in counter 0, 1 or 2), however many destinations it has. A copy or a
rule whose destination is CONTAINERS or more (the 5-bit fields can name 32
slots, and 24 exist) is dropped: the copy counts as malformed, the rule as
skipped. Such a rule still raises the highest offset of its route.
Counters 5 and 6 do not follow the stream, so a read returns their value when
the read leaves the pipeline.

Configuration commands
----------------------

A frame with container ID 0xFFFFFF is a configuration frame. Its PDUs are
commands, and they never reach a container. The PDU ID field of a command
holds the opcode in bits 23:20, the table in bits 19:16 and the index in bits
7:0. Bits 15:8 must be zero.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Length
     - Action
   * - 1 (write)
     - 8
     - writes the payload word to the table entry
   * - 2 (read)
     - 0
     - returns the entry in a status frame
   * - 4 (read and clear)
     - 0
     - counters only: returns the count in a status frame, and the counter
       starts again from zero

Tables: 0 route way 0, 1 route way 1, 2 rule store, 3 container registers,
4 counters (not writable, index 0 to 7, the count in bits 31:0 and zero above;
a read and clear restarts one).
Any other opcode, table, length, non-zero bits 15:8, a write to the counters,
a read and clear of any table but the counters, a counter index of 8 or more,
or a container index of CONTAINERS or more is ignored and counted as
malformed, and gives no status frame. Its payload is
skipped by its declared length. A command whose payload is cut by ``tlast`` is
discarded and counted as malformed.

Commands take effect in stream order: a command acts after every PDU ahead of
it in the ingress stream has passed the stage that owns the table, and before
every PDU behind it reaches that stage. Read data is taken at that stage, and a
counter read returns the count once every item ahead of it has left the
pipeline. Status frames leave in command order.

Read and clear
~~~~~~~~~~~~~~

Software that polls the counters can clear them in service with opcode 4,
which came with ECO 1 (release 1.1). It is a counter read in every respect
but one: in the cycle in which the command's reply reaches ``u_config`` and
the count is taken for the status frame, the counter restarts. An event of
that counter in the same cycle is the first event of the new count, so the
counter reads 1 afterwards. No event is lost or counted twice, and the
interface description gives the sum rule that verification checks.

The read point is the same as for a read. Counters 0 to 4 and 7 follow the
stream. Their events are counted in ``u_lookup`` (cycle 6) and ``u_packer``,
which every item ahead of the command has passed before the command reaches
``u_config``, and the unpacker sends nothing behind a counter read or a read
and clear until its reply has reached ``u_config``. The item directly ahead
of the command is therefore always in the returned count, and the item
directly behind it always in the new count. No other timing can occur.
Counters 5 and 6 count retirements and abandonments, which do not follow the
stream. For counter 6, an event in the cycle before the clear is in the
returned count, and an event in the cycle of the clear or after it is in the
new count. Counter 5 never counts in the cycle of a clear, because
``count_retired`` and the reply both come from the stage 9 registers of one
item, and a command never retires a container. A retirement that passes
stage 9 ahead of the command is in the returned count, one behind it in the
new count.

Two read and clear commands of one counter back to back are served one after
the other, since the second waits in the unpacker for the first's reply. The
second returns the events between the two clears. A read between two read
and clear commands returns the count since the first and clears nothing.

Opcode 3 is the reply opcode of status frames, and inside a configuration
frame it stays malformed. A status frame sent back into the engine carries
container ID 0xFFFFFE, so it is a data frame: its reply header is looked up as
a PDU like any other, and it never acts as a command. Opcode 4 never appears
on the egress stream: the reply to a read and clear carries opcode 3 like any
other reply, and the two are told apart only by command order, as every
status frame is. A read
and clear with a cut header (``tlast`` within its four header bytes) is
malformed like any cut command and clears nothing. It has no payload to cut.

A status frame that a reset drops takes its count with it, and no handshake
from the switch side tells the engine. A core reset clears every counter and
drops every status frame whose beat is not yet offered on ``m_axis``, and a
command still in the engine gives no frame. A switch reset alone has three
outcomes for a read and clear. A command still in the ingress FIFO is dropped
with the FIFO, so nothing is cleared and no frame comes. A status frame still
queued in ``u_config`` survives. A status beat that ``u_egress`` has taken and
the switch has not yet accepted (in ``u_egress``'s output register, in the
egress FIFO, in its port queue or offered on ``m_axis``) is dropped, and the
count it returned is lost although the counter was cleared. The first and
the last cannot be told apart at the ports.

Pipeline
--------

The core pipeline is counted in clk_core cycles from the ingress FIFO read.
Stalls hold every stage at once, and items never overtake each other.

.. list-table:: PDU route, uncontended
   :header-rows: 1

   * - Cycle
     - Stage
     - Unit
   * - 0
     - FIFO read address and enable to the macros
     - ``u_unpacker``
   * - 1
     - FIFO data and side bits registered
     - ``u_unpacker``
   * - 2
     - header parse, realignment shift
     - ``u_unpacker``
   * - 3
     - realigned beat registered, hash
     - ``u_unpacker``
   * - 4
     - both ways read
     - ``u_lookup``
   * - 5
     - way data registered
     - ``u_lookup``
   * - 6
     - tag compare, way select, route registered
     - ``u_lookup``
   * - 7
     - space reservation
     - ``u_containers``
   * - 8
     - byte shift to the reserved offset
     - ``u_packer``
   * - 9
     - tail merge with forwarding
     - ``u_containers``
   * - 10
     - bank write
     - ``u_containers``

A PDU route thus takes 11 cycles, counted 0 to 10, from the FIFO read of its
first beat to the write of its first completed row, within the 12 allowed.
Data beats follow their header beat one per cycle.

The table assumes that the PDU's first 16 bytes lie in one FIFO beat. When
they span two beats, as for a PDU of more than 12 bytes at the start of a
frame, the realignment at cycle 2 waits one cycle for the second beat and the
route takes 12 cycles. Both figures are uncontended: no item is ahead, and the
FIFO hands over one beat per core cycle. At the 1.6 ns switch clock the
second beat of a frame crosses one or two core cycles after the first, so the
first PDU of a frame that spans two beats shows 12 or 13 cycles from its first
read, the extra cycle being spent waiting for the switch. The 12-cycle limit
applies to PDU routes. A signal route's first signal PDU reaches the
reservation 11 cycles after its first read (cycle 10), and its first row is
written 14 cycles after it.

A signal route reads its rules at cycles 7 and 8, extracts at cycle 9 and
joins the reservation at cycle 10, three cycles later than a PDU route. To
keep stream order, a PDU route behind a signal route waits until the route's
last signal PDU has passed the reservation stage. This costs at most three
cycles at each change from a signal route to a PDU route. Consecutive signal
routes run at one rule per cycle with no gap between them: the next route's
first rule is read in the cycle that the last rule of the route ahead leaves
the rule store, provided the next route's first beat has arrived by then. A
route with no more rules than beats can still show one bubble.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All are on clk_core and use valid and ready. Resets are active-high and
synchronous: ``core_reset`` (``rst_core_n`` in the clk_core domain) and
``sw_reset_core`` (``rst_sw_n`` in the clk_core domain) from the top.

Route stream, ``u_lookup`` to ``u_packer``, one item per cycle:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - route_valid, route_ready
     - 1
     - handshake
   * - route_kind
     - 2
     - 0 PDU copy beat, 1 signal route beat, 2 command
   * - route_first, route_last
     - 1
     - first and last beat of a PDU (both set on a command)
   * - route_data
     - 128
     - realigned beat (byte 0 is the PDU header's first byte on the first
       beat), or for a command the write word or the read data in bits 63:0
   * - route_bytes
     - 5
     - valid bytes in the beat, 1 to 16
   * - route_length
     - 9
     - whole PDU length with header, 4 to 259
   * - route_container
     - 5
     - destination of this copy (PDU route)
   * - route_rule
     - 8
     - first rule (signal route)
   * - route_command
     - 24
     - the command's ID field (command)

Route table commands act in ``u_lookup``. Read commands of every table travel
to the end of the pipeline with their data, and ``u_containers`` hands each to
``u_config`` (``reply_valid``, ``reply_command[23:0]``, ``reply_data[63:0]``),
which fills in counter reads and builds the status frame. ``u_config`` offers
status beats to ``u_egress`` on ``status_valid``, ``status_ready`` and
``status_data[127:0]``. ``u_unpacker`` sends a read command only while
``u_config`` has room for its reply, so the reply port needs no ready.

Drain stream, ``u_containers`` to ``u_egress``: ``drain_valid``,
``drain_ready``, ``drain_data[127:0]`` (one bank row), ``drain_first`` with
``drain_header[31:0]``, ``drain_last`` with ``drain_bytes[4:0]`` (bytes used in
the last row, 1 to 16). Egress beats, ``u_egress`` to ``u_egress_fifo``:
``egress_valid``, ``egress_ready``, ``egress_data[127:0]``,
``egress_bytes[4:0]`` (1 to 16), ``egress_first``, ``egress_last``.

Counter events are one-cycle pulses into ``u_config``: ``count_miss``,
``count_drop``, ``count_oversize``, ``count_padded``, ``count_malformed``
(``u_lookup``), ``count_skipped`` (``u_packer``), ``count_retired``,
``count_abandoned`` (``u_containers``). Padding and malformed frames are found
by the unpacker, but they travel to cycle 6 as marker items and are counted
there, so an item that a replay discards and reads again counts once. The
configuration unit is the module ``config_unit``, because ``config`` is a
SystemVerilog keyword.

After a counter read, the unpacker sends nothing more until that read's reply
has reached ``u_config``, so every count that follows the stream is exact.

Multi-destination PDUs
----------------------

A PDU route with several destinations appends one copy to each destination in
the order of the entry, and the copies follow each other directly. The first
copy goes to destination 0 on the first pass. When the first pass's last beat
leaves the lookup, the unpacker discards every younger item in cycles 0 to 6,
rewinds the FIFO read to the PDU's first beat, and reads the PDU again once
for each further destination. The copies carry the destination list that the
first pass found and are not looked up again, so a command behind the PDU can
never change them. After the last copy the unpacker goes on with the bytes
after the PDU.

A switch reset empties the FIFO, so a copy that the unpacker has not read by
then cannot be read again. Every item that a reset finds in cycles 2 to 6 is
marked stale where it stands, and so is every item parsed from the beats read
before it, so the mark holds however long a stall keeps the item and however
many resets follow. When the first pass's report is stale, the unpacker does
not replay, and the lookup makes every copy itself from the header, length
and destination list of the first pass: the 4-byte header and then zero bytes
to the PDU's length, one beat per cycle, while the items behind wait in
cycles 4 to 6. When the reset comes during the copies, the unpacker finishes
the copy that it is reading from the beats it holds, padded where they end,
and then sends a fill item that names the first copy it left out, and the
lookup makes that copy and the rest in the same way. A copy whose header the
beats held cut short is left to the fill item as well, and is not counted as
malformed. Either way the items behind the PDU are kept and follow its last
copy, and the PDU counts once in counter 3 however many of its copies were
padded.

The FIFO's read pointer, as the write side sees it, stays at the first beat of
the oldest PDU in cycles 0 to 6 until its copies have started, so rewound
beats are never overwritten.

The unpacker sends a command only when no PDU is in cycles 0 to 6, because a
discarded command would otherwise run twice (a read would give two status
frames). A command therefore costs up to seven cycles of bubble.

Containers
----------

Space reservation
~~~~~~~~~~~~~~~~~

Each slot has a fill count ``f`` (0 to 256 bytes). At cycle 7 the first beat
of an item for slot ``c`` of whole length ``L`` (4 to 256 bytes) reads
``f``, and in the same cycle:

- if ``f + L`` is 256 or less, the item is placed at offset ``f`` and ``f``
  becomes ``f + L``;
- otherwise slot ``c`` is retired and reopened, the item is placed at offset 0
  and ``f`` becomes ``L``.

The new ``f`` is bypassed to the next cycle, so items for one slot in
consecutive cycles each get their own offset. This read, fit test, retire or
reopen and write back is one of the two one-cycle loops of the design. The
other beats of an item take the offset of its first beat plus 16 per beat.

Tail rows
~~~~~~~~~

A container's bytes are stored in rows of 16 bytes. Each slot keeps its
unfinished row (the tail) in flops, so a beat merges into the tail and writes
at most one completed row to the banks, and never reads them. The byte-shift
network rotates each beat to its offset within the row at cycle 8. At cycle 9
the bytes for the tail's row are merged into it; if they complete it, the
completed row is written to its bank at cycle 10 and the rest of the beat
starts the new tail. When two beats for one slot follow each other, the merge
takes the previous cycle's result by forwarding.

Row storage
~~~~~~~~~~~

Bank 0 holds even rows and bank 1 odd rows, 256 rows each, so 512 rows in all.
The rows are allocated in blocks of four consecutive rows (two in each bank),
128 blocks, from one free list that all slots share. Row ``k`` of a container
(byte offsets ``16k`` to ``16k+15``) lies in block ``blocks[k/4]`` at global
row ``4*block + k%4``, which is in bank ``k%2`` at address
``2*block + (k%4)/2``. A block is taken from the free list when the first row
of it is written, and returns to it when the drain has read its last row. A
slot that reopens thus fills any free block while its old rows wait for the
drain. When the free list is empty, the write stalls the pipeline until a
drain frees a block. Bank writes win over drain reads on a bank conflict.

Retirement and the flush scheduler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot retires only at a PDU boundary, in one of three ways:

- misfit: the reservation finds that the next item does not fit;
- full: its fill is 253 or more, so no PDU can fit;
- expiry: its timer has reached 16 times its timeout (timeout not 0).

The timer counts core cycles from the first append after the slot opened,
whatever the timeout, 0 included. It stops at 16 x 65,535 cycles, which is
the largest timeout, so every timeout can still expire. The timer is compared
with the timeout in every cycle, and a timeout write acts in the cycle after
the command passes the merge stage (cycle 9). A timeout changed while the
container is open is therefore measured against the time already run. Take a
slot with a timeout of 100 (1,600 cycles) whose first append was 600 cycles
before a new value is written:

.. list-table::
   :header-rows: 1

   * - Value written
     - Outcome
   * - 10
     - due at once, since its 160 cycles have passed
   * - 50
     - due 800 cycles after the first append
   * - 150
     - due after 2,400 cycles, not after 1,600
   * - 100 again
     - due after 1,600 cycles, because a write never restarts the timer
   * - 0
     - never due, so only a misfit or fullness retires the slot

A timeout raised from 0 works the same way, because the timer ran while the
timeout was 0.

The flush scheduler picks one full or expired slot per cycle by round robin.
Its pick, grant and request clear take one cycle, which is the second
one-cycle loop. It passes over a slot that has an item in cycles 7 to 10 and a
slot whose previous frame is still waiting for its drain or draining. A
retirement by expiry or fullness takes one cycle of bank-write slot, and stalls
the pipeline for that cycle.

The expired flag is registered one cycle after the timer reaches the limit,
or two cycles after a write that brings the limit below the time run has
passed cycle 9. When nothing holds the scheduler back (nothing of the above,
no other slot flagged and no stall), the slot is picked in the next cycle, and
its retirement is counted three cycles after the pick. Otherwise the slot
waits, and only the earliest retirement time is fixed. While it waits, a write
that raises the timeout or sets 0 clears the flag again and the slot stays
open.

A pick is never taken back. A write that raises the timeout or sets 0
therefore saves the container only when it passes cycle 9 before the cycle in
which the timer reaches the old limit. Likewise a flag that stands for a
single cycle is enough, so a timeout lowered below the time run and set to 0
by the next command still retires a slot that nothing holds back.

On retirement the slot's fill, block list and register (container ID and bus)
are taken as the frame's record, the slot reopens empty, and the old tail row
goes to its bank like any completed row. The record enters the drain queue
only once that last row has been written. For a misfit this is at cycle 10 of
the item that caused it, before that item's first row is written, so the
drain never waits for a row that sits behind another stalled item. A slot has
at most one frame waiting or draining. A misfit on a slot whose previous frame
is still waiting stalls the pipeline until its drain ends.

Drain and egress
~~~~~~~~~~~~~~~~

Retired frames drain in retirement order, one row per cycle at most, in row
order. ``u_egress`` prefixes the 4-byte header, so egress beat ``i`` holds
frame bytes ``16i`` to ``16i+15`` of the header and rows together. A status
frame waiting at a frame boundary goes before the next container frame.

Throughput
----------

The pipeline moves one realigned PDU beat per core cycle on PDU routes, and
runs one rule per core cycle on signal routes, for traffic that the row
storage can absorb. A full or expired container costs one stall cycle when it
retires, and a write that finds no free block waits for a drain. The ingress stream carries at
most one beat of 16 bytes per clk_sw cycle, 80 Gb/s, which is 10 bytes per
core cycle. Two bounds sit below that for some traffic.

The lookup takes one PDU per cycle, and a PDU of ``L`` bytes with header
takes ``ceil(L/16)`` cycles. It keeps up with 10 bytes per cycle when
``L / ceil(L/16)`` is 10 or more, which fails for ``L`` under 10 and for ``L``
of 17 to 19. A stream made only of such PDUs is held below 80 Gb/s.

The egress stream also runs at 80 Gb/s, and each container adds a 4-byte
header and a part-filled last beat. With PDUs of ``L`` bytes, a container
holds ``n = floor(256/L)`` of them and takes ``ceil((4 + nL)/16)`` egress
beats. Ingress frames of ``F`` bytes take ``ceil(F/16)`` beats for ``F - 4``
bytes of PDUs. Ingress holds 80 Gb/s only when the egress beats per PDU byte
are no more than the ingress ones. For 68-byte PDUs in 1,500-byte frames that
is 95.3 egress beats for 94 ingress beats, so ingress is held near 79 Gb/s.

The traffic for which 80 Gb/s holds, and which the workload run sends, is
256-byte ingress frames, each with four PDUs of 63 bytes (59 payload bytes),
PDU routes spread round robin over all containers. Four PDUs fill 252 bytes of
a container, which leaves as a 256-byte frame, so egress and ingress both
need 16 beats per four PDUs. Because all slots draw on one pool of rows, a slot that
retires fills free blocks while its old frame drains.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
   * - clk_core
     - 1.0 ns
     - SoC PLL A through ``u_occ_core``, also the link stages
   * - clk_sw
     - 1.6 ns
     - switch PLL through ``u_occ_sw``, asynchronous to clk_core
   * - clk_shift
     - 10 ns
     - test controller, asynchronous to both

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocks at the registers
   * - func
     - 0
     - 0
     - clk_core, clk_sw
   * - shift
     - 1
     - 1
     - clk_shift in both domains
   * - capture
     - 1
     - free
     - clk_core or clk_sw, one domain at a time

Each controller has a select latch, a clock gate and a clock mux at the root
of its domain. The latch is open only while clk_shift is low and passes
``test_mode & scan_en`` to the mux select, so the mux changes only while
clk_shift is low and the gate is closed, and no extra or short pulse reaches
the registers. In functional mode the gate is open. In test mode the gate is
closed except for exactly two pulses of the functional clock: when the
controller's ``test_capture_*`` input is high, the gate opens for two cycles,
four cycles after it sees the latched select fall through its two-flop
synchronizer. Functional and capture clocks take the same cells, so their
insertion delays match.

The 350 ps insertion budget is split as 55 ps for the controller and 270 ps
for the tree at SS with the late derate, which leaves 25 ps. The controller's
gate and mux are SLVT cells, and the tree uses SLVT clock buffers routed on
M5 to M7. Flops stay LVT. The select latch and the select inverter are
written as SLVT cells too, but they sit on the select path and not on the
clock path, so timing repair may give them another threshold voltage.

Paths between clk_core and clk_sw cross only in the two FIFOs (Gray pointers
through two-flop synchronizers, and read data behind them). No generated clock
is created: each mode resolves the controllers by case analysis.

Resets
------

``rst_core_n`` and ``rst_sw_n`` are asynchronous, active low, and each must be
held low for at least 16 ns (16 clk_core cycles, 10 clk_sw cycles). Each is
sampled into both domains by a two-flop synchronizer, and functional
registers reset synchronously. The length covers the two-flop sampling in the
slower domain with margin, and every pipeline register is cleared in the first
cycle of the synchronized reset.

A reset of either domain empties both FIFOs, because each side also takes the
other's reset. While either reset is active, ``s_axis_tready`` is low, and
``m_axis_tvalid`` is low except for a beat already offered (below).

The writing side of each FIFO resets its pointers only once the reading side
is in reset, one switch cycle later on the ingress side and three core cycles
later on the egress side, so the reader never follows the Gray code back to
zero. A reset may therefore arrive in any cycle of a beat's crossing, from the
write through both synchronizer stages to the read. The beat is either read
before the reset reaches the reading side or dropped with the FIFO.

``rst_sw_n`` alone is the switch port's own reset, so the switch starts new
frames on both streams after it. The whole egress path is emptied:
``u_egress``'s output register, the 64-beat egress FIFO and the port stage
(the port register and its two-entry queue), 68 beats in all, the beat on
``m_axis`` included. The unpacker uses up the beats that it has already read
from the ingress FIFO (up to four, in its prefetch queue) and ends the frame
after the last of them, as a ``tlast`` there would. A PDU cut there is
padded and counted (counter 3), a cut PDU header or command is discarded and
counted as malformed (counter 7), and nothing more is read until a
start-of-frame beat.

The container manager counts the frames in transit, from the drain queue pop
to the write of the frame's last beat into the egress FIFO
(``egress_frame_done``). There are at most four: the frame that the drain
has taken and is reading, up to two in the two-row read buffer and one in
``u_egress``. A switch reset abandons each of them and counts it once in
counter 6, one per cycle, and the blocks of the frame being read return to
the free list. A frame whose last beat has entered the egress FIFO is
dropped with the FIFO and not counted. Frames still in the drain queue and
open containers are kept and leave after the reset.

``rst_core_n`` alone clears the route table, invalidates every container and
drops every queued frame, and clears the counters. The rule store keeps its
contents. On the switch side, a beat already offered on ``m_axis`` with
``m_axis_tready`` low is held unchanged until it is accepted, as AXI4-Stream
requires. If the frame on ``m_axis`` is still open after the held beat, if
any (a beat of it accepted or held, none with ``tlast``), one closing beat
follows (``tdata`` zero, ``tkeep`` 0x0001, ``tlast`` 1, ``tuser[0]`` 1). A
switch reset drops a closing beat that has not been accepted. An ingress
frame cut by the reset is dropped up to and including its ``tlast``: those
beats are accepted and discarded once the reset has ended.

A reset acts at the ports within three clk_sw cycles of its assertion
(two-flop synchronizer and output register), and the closing beat after
``rst_core_n`` follows the release of the reset.

When both resets overlap, each side behaves as for its own reset, and the
ports open after the later release. ``s_axis_tready`` rises within 8 clk_sw
cycles of the later release (the route table clear does not hold the ingress
FIFO's write side), and a beat offered in the first cycle that
``s_axis_tready`` is high is accepted.

In test mode (``test_mode`` high) both resets must be held inactive, because
scan and capture own every register. The link flops are on the scan chains, so
the neighbours must ignore ``noc_e_data`` and ``noc_w_credit`` while
``test_mode`` is high. The first capture pulse comes on the eighth or ninth
functional clock edge after ``scan_en`` falls, so ``scan_en`` must stay low
for at least 12 cycles of the captured domain's clock.

NoC link
--------

``noc_e_data`` is ``noc_w_data`` two clk_core cycles later, and
``noc_w_credit`` is ``noc_e_credit`` two cycles later. No link flop has a
reset, because the fabric's neighbours are not reset with the engine: a reset
of the engine never drops a flit or a credit.

Scan
----

Sixteen chains are stitched after global placement, each within one domain
and balanced within 10% inside it. In release 2.2, chains 0 to 14 hold the
clk_core flops and chain 15 the clk_sw flops. The chains are ordered by
clock gate: the registers behind one gate follow each other and a chain
visits each gate's cluster once, because a shift path between two gates'
branches misses hold far more often than one inside a branch. Registers on
the ungated tree are grouped by 10.8 um tile, and the floorplan document
gives the order in full. The clock controllers' flops and the first stage of every
synchronizer are left off the chains, and no chain ends on a synchronizer's
first stage. SDFH has only QN, so the chain description lists the inversion
at each cell.

Floorplan and power
-------------------

The outline is 1.6 wide to 1 high, sized for 48% utilization, with the
stream ports on the north edge, the link on the west and east edges low down,
and clocks, resets and test ports in the south centre. The link's stage
flops sit in a 32.4 um band along the south edge, west and east, so its wires
stay clear of the byte-shift network between the rule store and the banks.
The two banks stand side by side at the east end above the band, facing one
pin channel. Signals route on M2 to M7, clocks on M5 to M7, and M8 and M9
carry only the power mesh. The grid has M1 and M2 rails, M5 and M6 straps
every 5.4 um for each net, M7 straps every 10.8 um, an M8/M9 mesh every
5.4 um fed at the block's M9 pins, and M5 straps every 2 um over every macro.
The static drop must stay within 2% per rail with 4.0 mW per 256x128 macro,
2.5 mW per 256x64 and 1.5 mW per two-clock macro. ``floorplan.rst`` derives
the sizes, budgets and margins.

RTL freeze
----------

The RTL is frozen at the commit that last changed ``rtl/`` (the reset of the
egress port's ``tlast`` and ``tuser``), with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - container count
     - 24
     - trial synthesis (see Size)
   * - synthesized cells
     - 54,239, with 14,067 registers
     - synthesis of netlist ``00e915d9``
   * - placed instances after placement
     - 64,918, with 4,914 taps
     - placement of run 005
   * - cell area at SDFH size, macros
     - 8,868.8 um2, 5,852.0 um2
     - floorplan of run 005
   * - core at 48% utilization
     - 222.912 x 137.700 um (30,695 um2), 47.96%
     - floorplan of run 005
   * - die at 1.6 to 1
     - 227.232 x 142.020 um (32,271 um2)
     - floorplan of run 005

The outline stays fixed from here on. A later RTL change goes through the
review table and, once the design is handed over, an ECO.
