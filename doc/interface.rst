========================
qdec interface datasheet
========================

1 Ports
=======

The block exchanges 64-bit words with its neighbours on two valid/ready streams clocked by
``link_clk``. The ingress stream carries syndrome rounds and configuration packets, and the egress
stream carries correction packets and read responses. The decoder itself runs on ``core_clk``. The
ports are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 14 50

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``link_clk``
     - in
     - 1
     -
     - link clock, 500 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``link_rst_n``
     - in
     - 1
     - asynchronous
     - link domain reset, active low, shared with both link neighbours
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function, 1 in scan shift
   * - ``scan_en``
     - in
     - 1
     - static
     - 0 in function, 1 in scan shift
   * - ``scan_in``
     - in
     - 16
     - shift
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift
     - scan chain outputs
   * - ``ingress_data``
     - in
     - 64
     - ``link_clk``
     - ingress word
   * - ``ingress_valid``
     - in
     - 1
     - ``link_clk``
     - ingress word valid
   * - ``ingress_ready``
     - out
     - 1
     - ``link_clk``
     - block takes an ingress word
   * - ``egress_data``
     - out
     - 64
     - ``link_clk``
     - egress word
   * - ``egress_valid``
     - out
     - 1
     - ``link_clk``
     - egress word valid
   * - ``egress_ready``
     - in
     - 1
     - ``link_clk``
     - neighbour takes an egress word


2 Stream handshake and timing
=============================

A word moves at a rising edge of ``link_clk`` at which valid and ready are both high. The block
takes an ingress word only at such an edge, so the sender may raise and drop ``ingress_valid``
freely. Once the block raises ``egress_valid``, it holds ``egress_valid`` and ``egress_data`` until
the word is taken, unless a link reset intervenes. ``ingress_ready`` does not depend on
``ingress_valid`` within a cycle, and ``egress_valid`` does not depend on ``egress_ready``. A packet
may have gaps of any length between its words, and the block has no time-out.

The stream ports are timed against ``link_clk`` with an input delay of 0 to 900 ps and an output
delay of 0 to 800 ps, counted from the mean clock arrival at the block's registers. Inputs are
driven by a ``BUFx2_ASAP7_75t_L`` and outputs load 5 fF. The scan ports are timed in shift mode with
4.0 ns of input and output delay.


3 Packets
=========

3.1 Ingress header
------------------

Every ingress packet is a header word followed by the number of data words that its length field
gives. The link side frames packets by this length alone. The header fields are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Use
   * - [63:60]
     - type
     - 1 syndrome round, 2 table write, 3 table read, any other value is unknown
   * - [59:56]
     - table
     - table identifier (section 4), for writes and reads
   * - [55:48]
     - tag
     - round tag, returned in the status word (syndrome rounds only)
   * - [47:32]
     - address
     - first entry (writes and reads)
   * - [31:16]
     - count
     - number of entries to read (reads only)
   * - [15:0]
     - length
     - number of data words that follow the header

Fields that a type does not use are ignored.

3.2 Syndrome round
------------------

A syndrome round has type 1, any tag and length 3. Its three data words hold the 192 syndrome bits,
with bit i of word w the syndrome of check 64w + i (check indices as in the qdec decoder block
specification, section 2.2). The block answers every syndrome round with one correction packet
that carries the same tag.

3.3 Table write
---------------

A table write has type 2, the table, the address of the first entry and the length in data words.
The packet holds length / n whole entries, where n is the table's words per entry, and entry e is
written at address + e. Entry addresses do not wrap, so an entry at address + e of 2^16 or more is
out of range. Data word 0 of an entry holds bits 63:0, word 1 holds bits 127:64, and so on. A write
packet has no answer.

3.4 Table read and response
---------------------------

A table read has type 3, the table, the address of the first entry, the entry count N and length 0.
The block answers with response packets of at most 8 data words. With n words per entry, each packet
carries up to 8 / n entries, and the N entries fill ceil(N x n / 8) packets in address order, all
full except possibly the last. N = 0 gives no response. A response packet is a header with the
fields of the following table, followed by its data words in the layout of section 3.3.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:60]
     - 9
   * - [59:56]
     - table
   * - [55:48]
     - 0
   * - [47:32]
     - address of the first entry in this packet (modulo 2^16)
   * - [31:16]
     - entries in this packet
   * - [15:0]
     - data words in this packet (entries x n)

A full read of a table therefore gives 24 packets for the schedule (2 entries each), 48 for each
128-bit table (4 entries each), 24 for the generator qubits (8 entries each), 6 for each lane table
and 1 for the control registers. Every response packet, header included, fits in the 16-word egress
FIFO.

3.5 Correction packet
---------------------

A correction packet has 8 words: the status word, then correction words 0 to 6. Bit i of correction
word w is the correction of qubit 64w + i, and bits 16 to 63 of word 6 (qubits 400 to 447) are zero.
The status word is defined in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - [63:60]
     - 8
   * - [59:56]
     - 0
   * - [55:48]
     - tag of the syndrome round
   * - [47:40]
     - 0
   * - [39:32]
     - BP iterations (0 to 10)
   * - [31:24]
     - flips (0 to 24)
   * - [23:16]
     - weight of the residual syndrome at the end (0 to 192)
   * - [15:8]
     - 0
   * - [7]
     - tables not valid, round not decoded
   * - [6]
     - schedule bank conflict in some step, round refused
   * - [5]
     - residual syndrome nonzero at the end
   * - [4]
     - BP converged (residual syndrome zero after BP)
   * - [3:2]
     - 0
   * - [1:0]
     - stop reason: 0 BP_ZERO, 1 SSF_ZERO, 2 NO_KEY, 3 FLIP_LIMIT

A round answered with bit 7 carries the packet type and its tag, and every other field of the
status word and every correction bit is zero.

A schedule that addresses one bank twice in a step is a configuration error, and the host must load
a conflict-free one. Such a step does not read the posteriors that the schedule names, so the block
refuses every round decoded with it. The packet of a refused round carries the packet type, its tag
and bit 6, and every other field of the status word and every correction bit is zero. A round with
tables not valid is answered with bit 7 and keeps bit 6 clear, whatever the schedule holds. Release
1.1 answers a round with a bank conflict with bit 6 set but with a correction, counts and flags that
are not defined, and release 1.2 refuses it as described here.


4 Tables
========

4.1 Table identifiers
---------------------

The tables that a write or read can address are listed in the following table, with the lane
tables of L = 4. An identifier not in the table has depth 0 and one word per entry.

.. list-table::
   :header-rows: 1
   :widths: 10 36 12 14 14 14

   * - Id
     - Table
     - Depth
     - Entry bits
     - Words per entry
     - Entries per response
   * - 0
     - schedule
     - 48
     - 256
     - 4
     - 2
   * - 1
     - generator check lists
     - 192
     - 128
     - 2
     - 4
   * - 2
     - generator qubit masks
     - 192
     - 128
     - 2
     - 4
   * - 3
     - check-to-generator lists
     - 192
     - 128
     - 2
     - 4
   * - 4
     - generator qubits
     - 192
     - 64
     - 1
     - 8
   * - 8 + l
     - check index of lane l (l = 0 to 3)
     - 48
     - 64
     - 1
     - 8
   * - 15
     - control registers
     - 8
     - 64
     - 1
     - 8

4.2 Entry layouts
-----------------

The entries are laid out as in the following table. Bits that the layout leaves unused are written
as zero and then read as zero. The block does not check them, and the lane tables and registers
always read them as zero.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Id
     - Entry address
     - Layout
   * - 0
     - step t
     - bits [63l + 9j + 8 : 63l + 9j] hold the storage address of slot j (j = 0 to 6) of lane l
       (l = 0 to 3). Bits [255:252] are unused. Entries 12 to 15 of banks 16 to 27 hold no qubit. A
       slot on such an entry reads a posterior of 0, and its write is dropped.
   * - 1
     - generator g
     - bits [8j + 7 : 8j] hold the check index chk_j of slot j (j = 0 to 15). A value of 192 or more
       marks an empty slot.
   * - 2
     - generator g
     - bits [7j + 6 : 7j] hold the qubit mask msk_j of slot j (j = 0 to 15), with bit i for qubit
       slot i. Bits [127:112] are unused. An empty slot has mask 0.
   * - 3
     - check c
     - bits [8j + 7 : 8j] hold generator j of the check's list (j = 0 to 15). A value of 192 or more
       marks an empty slot.
   * - 4
     - generator g
     - bits [9i + 8 : 9i] hold the qubit index of qubit slot i (i = 0 to 6). A value of 400 or more
       marks an empty slot. Bit 63 is unused.
   * - 8 + l
     - step t
     - bits [7:0] hold the index of the check that lane l processes in step t.

A storage address is 16 x bank + entry, with the bank function of the qdec decoder block
specification, section 7.1. Check indices, generator indices and qubit indices are those of its
section 2. The shipped tables of each Pauli type are written by the reference model. They list a
check's slots as its four A qubits, then its three B qubits, each in ascending order, and a
generator's qubit slots in the same way. The 12 used slots of a check list or a check-to-generator
list are in ascending order, and the empty slots hold 255.


5 Control registers
===================

The control registers are table 15, one word each, as listed in the following table. Unused bits
read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 20 40

   * - Address
     - Name
     - Bits
     - Reset value
     - Access
   * - 0
     - PRIOR
     - [5:0]
     - 20
     - read and write
   * - 1
     - NORM
     - [3:0]
     - 12
     - read and write
   * - 2
     - TABLES_VALID
     - [0]
     - 0
     - read and write (1 sets, 0 clears)
   * - 3
     - STATUS
     - [3:0]
     - 0
     - read, any write clears every bit
   * - 4
     - ROUNDS
     - [31:0]
     - 0
     - read only, writes ignored
   * - 5
     - ID
     - [63:0]
     - 64'h5144_4543_0001_0004
     - read only, writes ignored
   * - 6, 7
     -
     -
     - 0
     - read as zero, writes ignored

ROUNDS counts every syndrome round of length 3 since the last core reset, including rounds answered
with bit 6 or bit 7 of the status word (section 3.5), and wraps at 2^32. A round that a link reset
drops may or may not be counted. The STATUS bits are sticky and are set by the events in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Event
   * - 0
     - a packet of unknown type
   * - 1
     - a bad length: a syndrome round with length other than 3, a read with length other than 0,
       or a write whose last entry is partial
   * - 2
     - an entry address at or above the table's depth, in a write or a read
   * - 3
     - a table write cut by a link reset. A write that has written some but not all of its entries
       always counts as cut, and one that has written none may or may not count.


6 Ordering and outcomes
=======================

Packets are handled in arrival order, and answers leave in request order. Syndrome rounds flow
through the decoder back to back. A table write, a table read and every register access (a read or
write of table 15) wait until BP, the hand-off register and SSF are idle and the packer has taken
the last result. Only one such access runs at a time, and the packets behind it wait. The following
table gives the outcome wherever requests can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - table write while rounds are in the decoder
     - the write waits until they are done. Rounds that arrived before it use the old content, and
       rounds after it the new.
   * - table read after a write to the same table
     - the read returns the content after the write. The two never overlap.
   * - table write while TABLES_VALID is 1
     - allowed. Later rounds use the new content, and the block does not check the tables for
       consistency.
   * - PRIOR, NORM or TABLES_VALID written while a round runs
     - the write waits for idle and applies to the rounds that arrive after it.
   * - STATUS or ROUNDS read
     - waits for idle, then reports every packet that arrived before the read. The STATUS value read
       includes bit 1 of the read's own bad length, but not bit 2 of its own out-of-range entries.
   * - STATUS write
     - clears every bit. An error flagged in the same cycle is kept, and errors of later packets set
       the bits again.
   * - syndrome round while TABLES_VALID is 0
     - answered in order with status bit 7, the round's tag, and zero elsewhere.
   * - schedule with two slots on one bank in a step
     - every round is refused, and answered in order with status bit 6, the round's tag, and zero
       elsewhere.
   * - ``egress_ready`` low
     - the egress FIFO fills, then the packer, SSF, hand-off register and BP hold their results in
       turn, and the parser stops. The ingress FIFO fills and ``ingress_ready`` falls. Nothing is
       lost and the order is kept. Read responses wait in the same way.
   * - gaps in ``ingress_valid``
     - the parser waits for the missing words. A round starts when its third syndrome word arrives.
   * - unknown type
     - the header and its length words are dropped, STATUS bit 0 is set, and there is no answer.
   * - syndrome round with length other than 3
     - the header and its length words are dropped, STATUS bit 1 is set, and there is no answer. The
       round is not counted in ROUNDS.
   * - table read with length other than 0
     - the read is done and answered, the data words are dropped, and STATUS bit 1 is set.
   * - table read with count 0
     - no response and no error.
   * - table write with a partial last entry
     - the whole entries are written, the partial one is dropped, and STATUS bit 1 is set.
   * - entry address at or above the depth
     - a write drops that entry and a read returns it as zero. Entries in range in the same packet
       are written or read normally. STATUS bit 2 is set.
   * - unknown table identifier
     - depth 0, so every entry is out of range (STATUS bit 2). A read still gives its response
       packets, all zero.
   * - write to ROUNDS, ID or addresses 6 and 7
     - ignored, no error.

A wrong length field cannot be detected by the link. The block takes the number of words that the
field gives as the packet, and the next word is read as a header.


7 Resets
========

7.1 What a reset clears and keeps
---------------------------------

Each domain has its own reset, and either can be asserted alone or with the other. The following
table gives what a reset of each domain does. When both are asserted, both columns apply, except
that STATUS is cleared and a packet in progress on either stream is cut as for a link reset.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Core reset
     - Link reset
   * - tables in the macros
     - kept, except the entries that a cut write did not reach
     - kept, except the entries that a cut write did not reach
   * - TABLES_VALID
     - cleared
     - cleared if a table write is cut, else kept
   * - PRIOR, NORM
     - reset values (20, 12)
     - kept
   * - STATUS
     - cleared
     - kept, bit 3 set if a table write is cut
   * - ROUNDS
     - cleared
     - kept
   * - rounds in BP, hand-off register and SSF
     - dropped, no answer
     - dropped, no answer
   * - words in the ingress FIFO
     - dropped
     - dropped
   * - ingress packet in progress
     - rest of its words taken and dropped after the core leaves reset
     - cut, the next word after the reset is a header
   * - egress packets not yet started
     - dropped
     - dropped
   * - egress packet in progress (once its first word has been offered at the port)
     - completed
     - cut, ``egress_valid`` falls at once
   * - configuration access in progress
     - cut, a read's unsent response dropped
     - cut, a read's unsent response dropped
   * - ``ingress_ready``
     - low while the link side sees the core in reset
     - low at once, until the link reset is released
   * - ``egress_valid``
     - high only to complete a packet in progress
     - low at once, until the link reset is released

Since a link reset drops every round in flight, the first answer after it belongs to the first
syndrome round sent after it. After a core reset the host writes PRIOR and NORM, writes again any
table whose write was not yet done when the core reset came, and then sets TABLES_VALID. A write is
done once the answer to a later request has left the block. Until TABLES_VALID is set, every round
is answered with status bit 7.

7.2 Packets that a reset meets
------------------------------

A core reset in the middle of an ingress packet does not disturb the link framing. The link side
holds ``ingress_ready`` low while it sees the core in reset, then takes the remaining words of the
packet whose header it had accepted and drops them. The next packet starts normally.

A core reset in the middle of an egress packet does not cut it. The link side finishes the packet
word by word as ``egress_ready`` allows, however long ``egress_ready`` stays low, and then clears its
side of the egress FIFO. The core side writes nothing into the egress FIFO until the link side has
finished and cleared. Answers to rounds sent after the core reset then follow.

A link reset cuts any packet in progress on either stream. The readout aggregator and the
Pauli-frame tracker share the link reset, so every side restarts at a header. The core side returns
its parser and packer to a header while it sees the link in reset, and it flushes BP, the hand-off
register and SSF.

7.3 First transfer after a reset
--------------------------------

No port takes a transfer while the logic behind it is in reset. ``ingress_ready`` is low from the
fall of ``link_rst_n`` until the link domain's synchronized reset releases on the second or, with
the pin's delay inside the block, the third rising edge of ``link_clk`` after ``link_rst_n`` rises.
It is also low while the link side sees the core in reset, because the core reset passes its own
two-stage synchronizer, the two-stage synchronizer into the link domain and the ingress framer's
ready register. The pin's path into its synchronizer and the crossing between the domains are each
bounded at 1,176 ps and can each add one edge. ``ingress_ready`` therefore falls at the earliest at
the third rising edge of ``link_clk`` after the second rising edge of ``core_clk`` that follows the
fall of ``core_rst_n``, and is low at the latest from the fourth ``link_clk`` edge after the third
``core_clk`` edge. It stays low until the core's synchronized reset has released (the second or
third ``core_clk`` edge after ``core_rst_n`` rises) and passed the two-stage synchronizer into the
link domain. A word offered with ``ingress_valid`` high earlier is taken at the first rising edge at
which ``ingress_ready`` is high. After a link reset, ``egress_valid`` stays low until a whole new
packet is in the egress FIFO.

7.4 Minimum reset length
------------------------

Each reset must be held low for at least 32 ns (16 ``link_clk`` cycles), alone or together with the
other. Either clock may run below its rated frequency, in any ratio to the other, and each reset is
then held for the longest of 32 ns, 16 ``link_clk`` cycles and 27 ``core_clk`` cycles. The clocks
must not stop, in reset or out of it. The resets may overlap in any way and be released in either
order. The length covers the crossing of each reset's state into the other domain and the action
there. It does not include the completion of an egress packet. The derivation is in the qdec decoder
block specification, section 9.4.
