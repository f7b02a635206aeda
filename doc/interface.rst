Mirandela-PRE interface
=======================

The block meets the SoC at four places: the ingress stream from the Ethernet
switch, the egress stream back to it, the NoC link that passes straight
through, and the clock, reset and test pins. The switch sends container
frames in, and the block sends retired containers and status frames out.
Software sees the engine only through configuration frames on the same
ingress stream, which write and read the route table, the rule store, the
container registers and the counters.

This document covers what can be observed at the ports and through those
tables, and it is what the testbench checks. How the engine produces it is in
the specification.

Ports
-----

Budgets are the external delay on the far side of the port, counted from the
mean clock arrival at the block's registers. The minimum external delay is 0
on every port. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget (ps)
   * - ``s_axis_tdata``
     - in
     - 128
     - clk_sw
     - north, west half
     - 640
   * - ``s_axis_tkeep``
     - in
     - 16
     - clk_sw
     - north, west half
     - 640
   * - ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - 1
     - clk_sw
     - north, west half
     - 640
   * - ``s_axis_tready``
     - out
     - 1
     - clk_sw
     - north, west half
     - 640
   * - ``m_axis_tdata``
     - out
     - 128
     - clk_sw
     - north, east half
     - 640
   * - ``m_axis_tkeep``
     - out
     - 16
     - clk_sw
     - north, east half
     - 640
   * - ``m_axis_tlast``, ``m_axis_tuser[0]``, ``m_axis_tvalid``
     - out
     - 1
     - clk_sw
     - north, east half
     - 640
   * - ``m_axis_tready``
     - in
     - 1
     - clk_sw
     - north, east half
     - 640
   * - ``noc_w_data``
     - in
     - 576
     - clk_core
     - west, lower part
     - 550
   * - ``noc_w_credit``
     - out
     - 16
     - clk_core
     - west, lower part
     - 550
   * - ``noc_e_data``
     - out
     - 576
     - clk_core
     - east, lower part
     - 450
   * - ``noc_e_credit``
     - in
     - 16
     - clk_core
     - east, lower part
     - 450
   * - ``clk_core``, ``clk_sw``, ``clk_shift``
     - in
     - 1
     - (clock)
     - south, centre
     -
   * - ``rst_core_n``, ``rst_sw_n``
     - in
     - 1
     - asynchronous
     - south
     -
   * - ``test_mode``, ``test_capture_core``, ``test_capture_sw``, ``scan_en``
     - in
     - 1
     - clk_shift
     - south
     - 4,000
   * - ``scan_in``
     - in
     - 16
     - clk_shift
     - south
     - 4,000
   * - ``scan_out``
     - out
     - 16
     - clk_shift
     - south
     - 4,000

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - clk_core
     - 1.0 ns
     - asynchronous to the other two
   * - clk_sw
     - 1.6 ns
     - asynchronous to the other two
   * - clk_shift
     - 10 ns
     - asynchronous to the other two

The stream and link budgets apply in all three modes, and the test budgets
in shift and capture. In shift mode the stream and link ports are timed
against clk_shift, because the neighbours' scan cells shift on the same
clock.

Streams
-------

Both streams are AXI4-Stream on clk_sw with 16-byte beats. Byte 0 of a beat is
``tdata[7:0]``. ``tkeep`` is all ones on every beat but the last, where it is
contiguous from byte 0 (a last beat of 5 bytes has ``tkeep`` 0x001F).
Multi-byte fields are little-endian.

A beat is transferred in a cycle with ``tvalid`` and ``tready`` both high.
The block holds ``s_axis_tready`` low while its ingress FIFO (64 beats) is
full and while a reset is active. Once ``m_axis_tvalid`` is high, the beat is held
unchanged until it is accepted, in every case but a switch reset.

Ingress frames
~~~~~~~~~~~~~~

An ingress frame is a 4-byte container header and then PDUs packed back to
back at any byte position. A PDU is a 4-byte header and 0 to 255 payload
bytes.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - container header
     - 23:0
     - container ID (0xFFFFFF marks a configuration frame)
   * -
     - 25:24
     - source bus: 0 CAN-FD, 1 CAN XL, 2 LIN, 3 Ethernet
   * -
     - 31:26
     - reserved, ignored
   * - PDU header
     - 23:0
     - PDU ID
   * -
     - 31:24
     - payload length in bytes

As an example, a CAN-FD frame for container 0x000010 with PDU 0x000123 (three
payload bytes AA BB CC) and PDU 0x000456 (nine payload bytes) is 24 bytes, so
two beats, the second with ``tkeep`` 0x00FF::

  beat 0: 10 00 00 00  23 01 00 03  AA BB CC  56 04 00 09  p0
  beat 1: p1 p2 p3 p4 p5 p6 p7 p8

Apart from the configuration marker, the engine uses only the source bus of
the container header, in the route lookup. Frames that break the format are
handled as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
     - Counter
   * - frame shorter than 4 bytes
     - discarded
     - 7
   * - ``tlast`` with one to three bytes of a PDU header left
     - those bytes are discarded, PDUs before them stand
     - 7
   * - ``tlast`` inside a PDU's payload
     - the PDU is completed with zero bytes to its declared length and routed
     - 3
   * - frame of exactly 4 bytes
     - nothing happens
     - none

Egress frames
~~~~~~~~~~~~~

Each egress frame is one retired container: a 4-byte header, then the
container's PDUs back to back in the order they were appended. The header
holds the slot's egress container ID in bits 23:0 and its egress bus in bits
25:24, taken from the slot's register at retirement, and zero in bits 31:26.
A container holds at most 256 bytes, so a frame has 8 to 260 bytes (1 to 17
beats). ``m_axis_tuser[0]`` is 0 on every beat except the closing beat that
follows a core reset (see Resets).

Frames leave in retirement order. A PDU's bytes never span two frames.

Status frames
~~~~~~~~~~~~~

Each read command produces exactly one status frame of one beat, with
``tkeep`` 0xFFFF and ``tlast`` 1.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Content
   * - 3:0
     - status header: container ID 0xFFFFFE, bus 0 (FE FF FF 00)
   * - 7:4
     - reply header: the command's ID field with the opcode set to 3, length 8
   * - 15:8
     - the 64-bit word read

Status frames leave in command order. They are placed between container
frames and never inside one.

Retirement
----------

A container slot is retired, and its frame queued, only between two PDUs and
in one of three ways:

- Misfit. A PDU or signal PDU of ``L`` bytes (header included) arrives while
  the fill ``f`` is such that ``f + L`` is over 256. The slot is retired and
  the item starts the new container at offset 0.
- Full. The fill is 253 or more, so no PDU can fit.
- Expiry. The slot's timeout is not 0, and 16 times the timeout in core
  cycles have passed since the first append after the slot opened. A timeout
  of 62 retires the slot 992 ns after its first append at the earliest. The
  first append is the reservation (cycle 7) of the slot's first item, on the
  10th core clock edge (9.0 to 10.0 ns) after its first beat is accepted on
  ``s_axis`` when nothing is ahead of it and the PDU ends in that beat, on the
  11th or 12th edge (10.6 to 11.6 ns) when it runs into the next beat, sent
  in the next switch cycle, and three edges later for a signal PDU.

The scheduler retires one full or expired slot per core cycle, so the expiry
time is a lower bound on the retirement. A slot whose previous frame has not finished draining is not
retired again until it has, and a misfit on such a slot stalls the engine
until then. No frame is ever empty. When no other slot is due, no PDU for the
slot is in the engine, its previous frame has left and the engine does not
stall, the slot retires within three core cycles of its expiry. With
``m_axis_tready`` high, the testbench then expects the frame's last beat
within 60 ns of the expiry (a two-beat frame took about 20 ns, and each
further beat adds a switch cycle).

The timer runs from the first append whatever the timeout, 0 included, and a
timeout written while the container is open applies at once against the time
already run:

- Lowered to a time already passed, the slot retires right away.
- Lowered or raised to a time still ahead, it retires at the new time and not
  at the old one.
- Written again with the same value, nothing changes (the timer does not
  restart).
- Set to 0, only a misfit or fullness retires the slot.
- Raised from 0, the time since the first append counts in full.

A write comes too late when it reaches the container stage in the core cycle
of the old expiry or after it, and the slot then retires under the old value,
since a retirement once started is never taken back. For the same reason a
timeout lowered below the time run and set to 0 by the next command still
retires the slot.

Each retirement counts once in counter 5.

Route table
-----------

The table has two ways of 256 entries (tables 0 and 1). A PDU from source bus
``bus`` with ID ``id`` reads both ways at::

  index = id[7:0] ^ id[15:8] ^ id[23:16] ^ {bus, bus, bus, bus}

An entry hits when it is valid and its bus and ID match. Way 0 wins when both
hit. Software computes the index itself. For PDU 0x000123 on CAN XL (bus 1)
the index is 0x23 ^ 0x01 ^ 0x00 ^ 0x55 = 0x77.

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

.. list-table:: What a PDU's lookup gives
   :header-rows: 1

   * - Lookup
     - Result
     - Counter
   * - no hit
     - dropped
     - 0
   * - drop route (type 0 or 3)
     - dropped
     - 1
   * - PDU route, payload of 253 to 255 bytes
     - dropped, no container can hold it
     - 2
   * - PDU route
     - one whole copy to each destination, in the entry's order
     - none
   * - signal route
     - the route's rules run on the payload
     - 4 for each skipped rule

A PDU counts once in each of counters 0 to 3 that applies (a padded PDU also
in counter 0, 1 or 2), however many destinations it has. An entry may name
one container more than once, and that container then gets two copies back
to back.

A core reset clears both ways to zero. For 256 core cycles after the reset
ends the engine reads nothing from the ingress FIFO, although
``s_axis_tready`` may already be high.

The entry that routes PDU 0x000123 on bus 1 to containers 5 and 9 is
0x0000_0092_A800_091B.

Rule store
----------

The rule store is table 2, with 256 rules. A signal route runs rules from its
first rule at consecutive addresses, wrapping from 255 to 0, up to and
including the first rule with its last bit set, and 256 rules at most. The
rule store keeps its contents through both resets and holds unknown values
after power-up.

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

The payload is a little-endian bit string, so bit ``8*k + j`` is bit ``j`` of
payload byte ``k``. A rule appends to its destination a signal PDU: a header
with the rule's output ID and a length of ``ceil(length/8)`` bytes, then the
value, little-endian, with unused high bits zero. A signal PDU is 5 to 12
bytes long.

A rule appends nothing, counts once in counter 4, and the route goes on with
the next rule, in three cases:

- ``offset + length`` is over 8 times the declared payload length.
- Its offset is lower than the highest offset of the rules before it in the
  same route, skipped or not.
- Its destination is 24 or more.

Bits of a padded PDU beyond the cut read as zero.

For example, the rule 0x0000_402A_F34E_480C (offset 12, 10 bits, container 7,
output ID 0x00ABCD, last) applied to the payload AA BB CC DD gives the value
0x0CB and appends the 6-byte signal PDU ``CD AB 00 02 CB 00`` to container 7.

Container registers
-------------------

Table 3 holds one 64-bit register per slot ``c``, for ``c`` from 0 to
CONTAINERS-1 (0 to 23 as built).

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
     - reserved, read as zero, written values ignored
     - 0

A core reset sets every register to its reset value and empties every slot.

Counters
--------

Table 4 holds eight 32-bit counters. They wrap at 2^32, are cleared by a core
reset and cannot be written, and a read and clear restarts one.

.. list-table::
   :header-rows: 1

   * - Index
     - Counts
   * - 0
     - PDUs that hit no route entry
   * - 1
     - PDUs on a drop route
   * - 2
     - PDUs of 253 to 255 payload bytes on a PDU route
   * - 3
     - PDUs padded after a cut by ``tlast`` or by a reset
   * - 4
     - rules skipped
   * - 5
     - containers retired
   * - 6
     - containers abandoned by a switch reset
   * - 7
     - malformed frames and commands

Configuration commands
----------------------

A frame with container ID 0xFFFFFF is a configuration frame. Each of its PDUs
is a command, and none reaches a container. The PDU ID field of a command is
split as follows.

.. list-table::
   :header-rows: 1

   * - ID bits
     - Field
   * - 23:20
     - opcode: 1 write, 2 read, 4 read and clear (counters only)
   * - 19:16
     - table: 0 route way 0, 1 route way 1, 2 rule store, 3 container
       registers, 4 counters
   * - 15:8
     - must be zero
   * - 7:0
     - index

A write has a payload of exactly 8 bytes, which is the word written. A read
has no payload and produces one status frame. A read and clear (opcode 4,
release 1.1) has no payload, is accepted only on table 4 with an index of 0
to 7, returns the count exactly as a read does, and restarts the counter from
zero. A command is ignored and counts once in counter 7 when it has any other
opcode or table, a write with a length other than 8, a read or read and clear
with a length other than 0, non-zero bits 15:8, a write to the counters, a
read and clear of any table but the counters, a counter index of 8 or more,
or a container index of CONTAINERS or more. Its payload is skipped by its
declared length. Opcode 3, the reply opcode of status frames, is malformed in a
configuration frame. A status frame fed back into the ingress stream carries
container ID 0xFFFFFE, so it is a data frame whose reply header is looked up
as a PDU, and it never acts as a command.

For example, the write of the route entry above into way 0 at index 0x77 is
this single-beat frame::

  FF FF FF 00  77 00 10 08  1B 09 00 A8 92 00 00 00

and the read of counter 5 is the 8-byte frame ``FF FF FF 00 05 00 24 00``,
whose status frame is::

  FE FF FF 00  05 00 34 08  c0 c1 c2 c3 00 00 00 00

where ``c0`` to ``c3`` are the count, least significant byte first. The read
and clear of counter 5 is ``FF FF FF 00 05 00 44 00``, and its status frame
has the read's layout, ``FE FF FF 00 05 00 34 08`` and the count.

Commands take effect in stream order. A command acts after every PDU ahead of
it in the ingress stream has passed the stage that owns its table, and before
any PDU behind it reaches that stage. A read returns the word as it stands at
that point. A counter read returns the count once every item ahead of it has
left the pipeline. A read and clear takes the count at the same point and
restarts the counter in that cycle. An event in that cycle is the first of
the new count.

Over any run of commands without a reset, the counts returned by read and
clear commands plus a final read equal the events counted, modulo 2^32, for
every counter: no event is lost or counted twice. Across a switch reset the
sum is at most the events counted, and equal when every read and clear got
its status frame.

Where requests meet
-------------------

Items pass each stage one per cycle and never overtake each other, so two
items never meet in one stage. The cases below are the ones where the
outcome could still be in doubt.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - route entry write and a PDU looked up in the same entry
     - Stream order. A PDU ahead of the write uses the old entry, a PDU behind
       it uses the new one.
   * - route entry write behind a multi-destination PDU that uses the entry
     - Every copy keeps the destinations of the first pass, so the write
       changes none of them.
   * - write and read of one table word
     - Stream order. A read behind a write returns the written word, reserved
       bits of route entries and rules included.
   * - rule write and a signal route that runs the rule
     - Stream order. A route ahead of the write runs wholly on the old rules.
   * - container register write and a misfit retirement of that slot
     - Stream order. A misfit caused by an item ahead of the write gives a
       frame with the old header. A misfit caused by an item behind it gives
       the new header, although the frame's bytes came before the write.
   * - container register write and an expiry or full retirement of that slot
     - The order is free. The frame carries the whole old or the whole new
       header, never a mix.
   * - PDU and signal PDU for one container
     - They never reach the reservation in one cycle. The container holds them
       in stream order: items ahead of the signal route, then the route's
       signal PDUs in rule order, then items behind it.
   * - fill write and drain read on one bank in one cycle
     - The write wins and the drain waits one cycle. Only the egress rate can
       show it.
   * - misfit and expiry of one container in one cycle
     - The misfit retires it. The scheduler passes over a slot that has an
       item in cycles 7 to 10. One frame, counted once.
   * - full slot and the next item for it
     - The item misfits if the scheduler has not yet retired the slot. Either
       way there is one frame.
   * - two slots due for expiry or fullness in one cycle
     - One retires per cycle. Their order on the egress stream is free.
   * - status frame and container frame both ready
     - The status frame goes first, at a frame boundary. A frame that has
       started is never split.
   * - two counter reads in flight
     - Status frames in command order. Each count includes the events of every
       item ahead of its own command. Counters 5 and 6 also count events that
       do not come from the stream (expiry, fullness, abandonment), and how
       those fall between the two reads depends on timing.
   * - command behind a multi-destination PDU
     - The command acts after the last copy has left the lookup. A read
       therefore sees the table after all copies.
   * - PDU behind a multi-destination PDU
     - It follows the last copy. It is read again from the FIFO, never dropped
       or duplicated.
   * - switch reset during a multi-destination PDU, from the first beat of
       its first pass to the last beat of its last copy
     - Every destination still gets one copy, in the entry's order. A copy
       whose bytes the reset removed is completed with zero bytes to the
       PDU's length, and a copy that the engine had not started is the PDU's
       header followed by zero bytes. The PDU counts once in counter 3 if any
       copy was padded. What the engine had read behind the PDU comes out
       after its last copy, a PDU cut there padded and counted (counter 3).
       The rest of the frame is dropped with the FIFO. A copy whose header
       the reset cuts is not counted in counter 7. Further switch resets
       before the last copy is out change nothing more when no beat was
       accepted between them. A reset before the engine has read the PDU's
       header leaves no copy.
   * - read and clear of a stream counter (0 to 4, 7) and the items next to it
     - The item directly ahead of the command is in the returned count, the
       item directly behind it in the new count. The engine sends nothing
       behind the command until its reply is taken, so no other order occurs.
   * - read and clear of counter 6 and an abandonment
     - An event in the cycle before the clear is in the returned count. An
       event in the cycle of the clear or later is in the new count, so the
       counter reads 1 after a clear that met an event.
   * - read and clear of counter 5 and a retirement
     - They never fall in one cycle, because both come from the stage 9
       registers of one item. A retirement ahead of the command at stage 9
       is in the returned count, one behind it in the new count.
   * - two read and clear commands of one counter back to back
     - The second returns the events between the two clears. A read between
       them returns the count since the first and clears nothing.
   * - read and clear and a core reset before its status frame is accepted
     - The reset clears the counters. The status frame is dropped unless its
       beat is already offered on ``m_axis``, and its count goes with it. A
       command still in the engine gives no frame.
   * - read and clear and a switch reset before its status frame is accepted
     - A command still in the ingress FIFO is dropped, nothing is cleared and
       no frame comes. A frame still queued in the engine survives. A frame
       already taken for the egress FIFO (in the egress packer, the FIFO, its
       port queue or offered on ``m_axis``) is dropped with its count
       although the counter was cleared, and nothing tells the engine. The
       first and the last look the same at the ports.
   * - counter event and core reset in one cycle
     - The reset wins, the counter reads 0.
   * - counter at 0xFFFFFFFF and one more event
     - It reads 0.
   * - read command while earlier status frames cannot leave
     - The engine holds the read until there is room for its reply, and the
       ingress stream may stall. No read is lost.
   * - free row storage exhausted
     - The engine stalls until a drain frees a block. No data is lost.

Resets
------

``rst_core_n`` and ``rst_sw_n`` are asynchronous and active low, and each must
be held low for at least 16 ns. Either may be asserted at any time.

.. list-table::
   :header-rows: 1

   * - Condition
     - Ingress stream
     - Egress stream
     - Engine state
   * - either reset low
     - ``s_axis_tready`` low
     - ``m_axis_tvalid`` low, except for a beat already offered during a core
       reset
     - both FIFOs empty
   * - ``rst_sw_n`` alone
     - The switch starts a new frame after the reset. The engine uses up the
       beats that it has read from the FIFO and ends the frame after the last
       of them, as a ``tlast`` there would. A PDU cut there is padded and
       counted (counter 3), and a cut PDU header or command is discarded and
       counted in counter 7. The engine then reads nothing until the next
       start of frame.
     - The whole egress path is emptied, the offered beat included: the
       egress packer's output register, the 64-beat egress FIFO and the port
       stage of up to three beats, 68 beats in all. A frame whose last beat
       has entered the egress FIFO is lost without a count. The switch
       starts a new frame after the reset.
     - Every frame that the drain has taken from its queue and whose last
       beat has not yet entered the egress FIFO is abandoned and counts once
       in counter 6, at most four per reset. Frames still in the queue and
       open containers are kept and leave after the reset.
   * - ``rst_core_n`` alone
     - After the reset ends, the rest of an ingress frame that the reset cut
       is accepted and discarded up to and including its ``tlast``.
     - A beat offered with ``m_axis_tready`` low is held until accepted. If
       the frame on ``m_axis`` is still open after the held beat, if any (a
       beat of it accepted or held, none with ``tlast``), one closing beat
       follows: ``tdata`` 0, ``tkeep`` 0x0001, ``tlast`` 1, ``tuser[0]`` 1.
       A switch reset drops a closing beat that has not been accepted.
     - The route table is cleared in the 256 core cycles after the reset.
       Every container is invalidated and queued frames are dropped.
       Counters and container registers take their reset values, and the
       rule store is kept.
   * - both resets together
     - As for ``rst_sw_n`` alone. The switch starts new frames, and nothing
       is dropped up to a ``tlast``.
     - As for ``rst_sw_n`` alone. No beat is held and no closing beat is
       sent.
     - As for ``rst_core_n`` alone.

A reset shows at the ports within three clk_sw cycles of its assertion.
``s_axis_tready`` rises within 8 clk_sw cycles of the later release, and a
beat offered in the first cycle that it is high is accepted. Beats still in
either FIFO when a reset reaches it are dropped, whole frames included.

NoC link
--------

``noc_e_data`` is ``noc_w_data`` exactly two clk_core cycles later, and
``noc_w_credit`` is ``noc_e_credit`` two cycles later. The link has no
handshake and no reset, so neither reset of the engine drops or delays a flit
or a credit. After power-up both outputs are unknown until two clk_core
edges have passed.

The link's stage flops are on the scan chains. While ``test_mode`` is high,
``noc_e_data`` and ``noc_w_credit`` carry scan data, and the neighbours must
ignore them.

Test ports and modes
--------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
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
     - falls, then free
     - two pulses of clk_core or clk_sw, one domain at a time

The clock controllers' select latches have no reset and take ``test_mode``
and ``scan_en`` only while ``clk_shift`` is low. ``clk_shift`` must be low
at least once after power-up, before the resets are first asserted, and
must idle low or run in functional mode. A latch that powered up at 1 and
never opened would keep its domain on the stopped ``clk_shift``, and no
reset recovers from that.

``scan_in[i]`` and ``scan_out[i]`` are the ends of chain ``i``. In release
2.2, chains 0 to 14 hold clk_core flops and chain 15 holds the clk_sw
flops. Each release's split, chain lengths and cell order are in its scan
chain description (``scan_chains.txt``). Until scan insertion the RTL ties
``scan_out`` low and leaves ``scan_in`` unread. Each controller gives
exactly two pulses of its functional clock per capture window, and only when
its ``test_capture_*`` input is high. The sequence that the tester must
follow is in the integration notes.

Edge cases
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - read of counter index 8 to 255
     - malformed (counter 7), no status frame
   * - upper 32 bits of a counter read
     - zero
   * - read and clear on tables 0 to 3 or 5 to 15, with a length other than
       0, with non-zero bits 15:8, or with an index of 8 or more
     - malformed (counter 7), no status frame, no counter cleared
   * - read and clear whose header is cut by ``tlast``
     - malformed like any cut command, nothing cleared
   * - opcode 3 in a configuration frame
     - malformed (counter 7), since 3 is the reply opcode
   * - a status frame fed back on ingress
     - a data frame (container ID 0xFFFFFE): its reply header is looked up as
       a PDU, and it never acts as a command
   * - a command whose payload is cut by ``tlast``
     - discarded and counted as malformed
   * - ``tkeep`` on ingress
     - 16 bytes on every beat but the last; on the last beat the bytes up to
       the highest set bit (the switch must send contiguous ``tkeep``, never
       zero)
   * - timeout written while the slot's timer runs
     - applies at once against the time run (see Retirement)
   * - a destination container of 24 or more (the 5-bit fields name 32)
     - the copy is dropped and counted as malformed; a rule is skipped and
       counted in counter 4
