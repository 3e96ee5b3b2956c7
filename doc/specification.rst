##########################################
Integrity Engine Specification, Release 1.0
##########################################

.. sectnum::

.. contents::
   :local:
   :depth: 1

Design
======

The integrity engine is the FPGA image of a storage-offload NIC. It sits between four gigabit
Ethernet ports and the storage controller SoC, on an LFE5U-85F in the CABGA554 package, speed
grade 7. Every block on the wire carries its data and a protection information field (PI). The
engine checks every block, splits a write into a data region and a metadata region of host memory,
each reached through its own page list, and merges a read from the two regions back into wire
blocks. The SoC is reached over a 12-lane LVDS host link in each direction. A 16-bit SDR SDRAM holds
the context table and the page lists. There is no processor in the device, and the SoC reaches
every register over the host link.

The main units are the MAC (``gmac``, four), the transport parser and builder (``xport``, four), the
protection lanes (``pi_lane``, one per port and direction), the split and merge buffers
(``split_merge``, four), the write and read resolvers (``resolver``, two), the context cache
(``ctx_cache``), the host link (``hostlink``) and the table controller (``table_ctrl``). The core
runs at 75 MHz with a 16-bit lane per port and direction and a shared 64-bit path to the link.

Byte order is big-endian in every multi-byte field of the wire, the PI and the link, unless a
field says otherwise. Bit 0 is the least significant bit.

Wire Transport Format
=====================

Frames
------

A transport frame is an Ethernet II frame with EtherType 0x88B5. Its payload starts with a 32-byte
transport header, followed by the frame's blocks. Each block is its data (512 or 4,096 bytes)
immediately followed by its PI (8 bytes for format 1, 16 bytes for format 2). A frame carries at
most 4,096 data bytes, so it holds one 4,096-byte block or one to eight 512-byte blocks, all of one
I/O and with consecutive block indices. A frame never carries padding after its last block.

The transport header is given in the table below. Offsets are from the first byte after the
EtherType.

=======  =====  ================  ============================================================
Offset   Bytes  Field             Meaning
=======  =====  ================  ============================================================
0        1      ``version_type``  bits 7:4 version (1), bits 3:0 type (1 data, 2 control)
1        1      ``flags``         bit 0 last frame of the I/O, bit 1 PI format 2, others 0
2        2      ``block_count``   blocks in this frame, 1 to 8
4        2      ``context``       context number, 0 to 65,535
6        2      ``reserved``      0
8        4      ``first_block``   index of the frame's first block within the I/O
12       4      ``io_tag``        copied from the context's application tag field, informative
16       16     ``reserved``      0
=======  =====  ================  ============================================================

A data frame received for a write I/O is matched to the I/O by its ``context`` field. The device
accepts it only if the context is active and pinned, belongs to this port, is a write, and the
frame's ``first_block`` equals the next block the I/O expects. A data frame that fails this match
is dropped and counted (``rx_unmatched``), so a data frame that arrives before its I/O's start has
taken effect is unmatched and the I/O then waits for that block. A start takes effect within 23.1 µs
of the end of its ``CMD_START`` write on the link at the load of section Budgets (Start latency),
and the partner must not send a write I/O's frames earlier. Every other frame is a control frame.

A read I/O sends its blocks in data frames built by the device with the same header. The device
sets ``flags`` bit 0 on the last frame. A read frame carries eight 512-byte blocks or one 4,096-byte
block, and the last frame of an I/O carries the rest. Its destination address is entry ``peer`` of
the peer address table (``PEER_MAC``) and its source address the port's own address
(``PORT_OWN_MAC``).

Control frames
--------------

Every received frame that is not a transport data frame of type 1 and passes its FCS (ARP, LLDP,
the transport's own exchanges) is passed to the SoC. The device writes it into the next slot of the
control receive ring in host memory and then posts a completion entry of kind control (section
Completion ring). A frame longer than 2,040 bytes is dropped and counted. The SoC sends a control
frame by writing it into its port's control transmit window and then writing its length to the
port's ``CTRL_TX_DOORBELL`` register. The MAC adds the preamble, padding and FCS.

Protection Formats
==================

Format 1
--------

Format 1 is the release 1.0 format. Its 8-byte PI follows each block's data.

=======  =====  ==============  =================================================================
Offset   Bytes  Field           Meaning
=======  =====  ==============  =================================================================
0        2      ``guard``       CRC-16 of the block's data bytes
2        2      ``app_tag``     application tag
4        4      ``ref_tag``     reference tag
=======  =====  ==============  =================================================================

The guard is a CRC-16 with polynomial 0x8BB7, initial value 0x0000, no reflection of input or
output, and no final XOR, computed over the block's data bytes in wire order. Its check value for
the ASCII string ``123456789`` is 0xD0DB. The guard does not cover the PI. Format 1 has no escape
value, so an application tag of 0xFFFF is checked like any other.

Format 2
--------

Format 2 is the field-upgrade format. Its PI is 16 bytes: a 32-bit guard at offset 0, the 16-bit
application tag at offset 4, a 48-bit reference tag at offset 6, and 4 reserved bytes. The MAC, the
transport, the split and merge buffers and the resolvers of release 1.0 carry 16-byte PI. The
release 1.0 lanes cannot compute the format 2 guard, so a format 2 context is accepted at start only
with every check disabled and the out action *pass* (the PI is carried unchanged). Any other format
2 context is refused at start with status ``INVALID``.

Per-I/O actions
---------------

Each I/O enables its checks and chooses its out action in its context. The checks apply to the PI
as it arrives at the lane (from the wire for a write, from host memory for a read), for block *i*
of the I/O (``i`` counted from 0):

* guard check: the received guard equals the guard computed over the received data;
* application tag check: ``(app_tag XOR ctx.app_tag) AND ctx.app_mask`` is zero;
* reference tag check: the received reference tag equals ``(ctx.ref_seed_in + i) mod 2**32``.

The out action gives the PI that leaves the lane (into host memory for a write, onto the wire for a
read):

========  ======  ===============================================================================
Action    Code    Outgoing PI
========  ======  ===============================================================================
pass      0       the received PI unchanged
remap     1       received guard and application tag, reference tag ``ctx.ref_seed_out + i``
insert    2       computed guard, ``ctx.app_tag``, reference tag ``ctx.ref_seed_out + i``
========  ======  ===============================================================================

Code 3 is refused at start with status ``INVALID``. The checks are evaluated in the order guard,
application tag, reference tag, and the first that fails names the error. A block that fails any
check is never written to host memory for a write and never sent with a good FCS for a read. The
I/O ends with the failing block's index and the check that failed (section Completion ring).

Address Split
=============

Host memory is divided into 4 KiB pages. A region's page list is an array of 64-bit host page
addresses in SDRAM, one entry per page, whose bits 11:0 are zero. The context gives each region the
table word address of its page list and the byte offset into its first page.

For block *i* of an I/O with block size *B* and PI size *P*, the data offset is
``d = data_offset + i * B`` and the metadata offset is ``m = md_offset + i * P``. The data of the
block starts at byte ``d mod 4096`` of page ``floor(d / 4096)`` of the data list, and its PI at byte
``m mod 4096`` of page ``floor(m / 4096)`` of the metadata list. The data offset must be a multiple
of 8 and the metadata offset a multiple of *P*, so a PI never crosses a page edge. A start whose
context breaks either rule is refused with status ``INVALID``.

A frame's blocks are contiguous in both regions, so the data of a frame is coalesced into one
segment per data page it touches, and its PI into one segment per metadata page. A frame's data
segment ends where the data offset carries into the next page and its PI segment ends where the
metadata offset carries, and the rest of each starts a second segment at the next page of its list.
A frame therefore has one or two data segments and one or two PI segments, in that order. A write
frame is committed from the split buffer only when its FCS and every block check have passed, so a
frame that holds a failing block writes nothing, and ``blocks_done`` counts the blocks of the frames
before it. Every
segment is contiguous in one host page and becomes one or more link packets. The reference model
(``model/ie_model.py``) is the bit-exact definition of this split.

Contexts and Tables
===================

Context layout
--------------

A context is 256 bits, held as four 64-bit table words. Word *w* of context *n* is table word
``4n + w``. The fields are given below, as bit ranges within each word.

====  ========  ===================  ==========================================================
Word  Bits      Field                Meaning
====  ========  ===================  ==========================================================
0     0         ``valid``            1 for a context that can be started
0     1         ``direction``        0 write (wire to host), 1 read (host to wire)
0     3:2       ``port``             port 0 to 3
0     4         ``block_size``       0 for 512 bytes, 1 for 4,096 bytes
0     5         ``pi_format``        0 for format 1 (8 bytes), 1 for format 2 (16 bytes)
0     6         ``check_guard``      guard check enabled
0     7         ``check_app``        application tag check enabled
0     8         ``check_ref``        reference tag check enabled
0     10:9      ``out_action``       0 pass, 1 remap, 2 insert
0     15:11     ``peer``             read: the partner's entry in the peer address table
0     31:16     ``app_tag``          expected and inserted application tag
0     47:32     ``app_mask``         application tag check mask
0     63:48     upgrade reserve      bits 47:32 of the format 2 reference seed in, 0
1     31:0      ``ref_seed_in``      expected reference tag of block 0
1     63:32     ``ref_seed_out``     reference tag of block 0 for remap and insert
2     31:0      ``length``           I/O length in blocks, 1 or more
2     47:32     upgrade reserve      bits 47:32 of the format 2 reference seed out, 0
2     59:48     ``data_offset``      byte offset into the first data page
2     63:60     reserved             0
3     23:0      ``data_list``        table word address of the data page list
3     35:24     ``md_offset``        byte offset into the first metadata page
3     59:36     ``md_list``          table word address of the metadata page list
3     63:60     reserved             0
====  ========  ===================  ==========================================================

Reserved bits are written as 0 and ignored on read. The two upgrade reserves and 8 reserved bits
leave room for the field upgrade's wider reference tags without moving a field.

SDRAM table layout
------------------

The SDRAM is a 512 Mbit part organized as 4 banks of 8,192 rows of 1,024 16-bit columns. The table
is an array of 1,048,576 table words of 64 bits. Table word *k* occupies the eight 16-bit columns
starting at SDRAM column address ``8k`` (bank, row and column taken in that order from the high
bits). The first four columns hold the data, least significant 16 bits first, the fifth holds the
8 check bits in its bits 7:0, and the last three are unused. Unused bits are written as 0 and ignored
on read. The table fills a quarter of the SDRAM, so it lies in bank 0. The areas are given below.

=====================  ==========================================================
Table word address     Contents
=====================  ==========================================================
0x00000 to 0x3FFFF     65,536 contexts of four words
0x40000 to 0xFFFFF     page-list entries (786,432 host pages)
=====================  ==========================================================

Each table word carries a SECDED code of 8 check bits, computed when the word is written and checked
on every read. The code is an extended Hamming code over a 71-position codeword. Check bit *j* (0 to
6) sits at position 2\ :sup:`j`, and data bit *k* at the (*k* + 1)-th position that is not a power of
two (data bit 0 at position 3, bit 4 at 9, bit 63 at 71). Check bit *j* is the even parity of the
data bits whose position has bit *j* set, and check bit 7 is the even parity of all 64 data bits and
check bits 0 to 6. On read, the syndrome *s* is the recomputed check bits 6:0 XOR the stored ones
and *q* the parity of all 72 bits. A word with *q* = 0 and *s* = 0 is clean. With *q* = 1, *s* = 0
names check bit 7, a power of two names that check bit and a data position names that data bit,
which is corrected. Every other combination is uncorrectable. For example, the data word 1 has check
byte 0x83 and the all-ones word 0xFF. A single-bit error is corrected and counted, and a
double-bit error is reported as uncorrectable. A corrected word is not written back, so it is
corrected and counted again at each read. An uncorrectable context fill refuses the start with
status ``ECC``, an uncorrectable page-list entry ends the I/O with status ``ECC`` when a frame needs
it, and an
uncorrectable table-window read returns a completion with status ``ECC``.

Contexts, Starts and Completions
================================

Ownership
---------

A context belongs to the SoC while it is idle and to the device while it is active. The SoC writes
an idle context and its page lists through the table window, and then posts a start to the command
queue of the context's port by writing the context number to ``CMD_START``. Only a start makes a
context active, and only its completion makes it idle again.

Context pipeline
----------------

The context cache holds 1,024 contexts in 256 sets of four ways. The set of context *n* is
``n mod 256``. The pair (set, way) that holds an active context is its *slot*, a 10-bit number
``4 * set + way``. The pipeline has four stages (tag lookup, data read, ECC correction and update,
write back), takes one request per cycle, and stalls a request in stage 1 while its set is held in
stages 2 to 4. There is no bypass. The request that wins arbitration waits one cycle in a pick
register before the tag lookup, and each fill word passes one register before its RAM write, so
the tag RAM address and the context RAM write come from registers. Its requests are given below.

==============  ===============================================================================
Request         Effect
==============  ===============================================================================
start           hit on an idle copy or miss with a free way: pin, mark active, return fields
lookup          a frame's match: hit on a pinned active copy returns its fields, otherwise miss
table write     one context word from the table window, to SDRAM and to an unpinned cached copy
unpin           ends an I/O: clear the active mark and the pin of a slot
fill return     four words from SDRAM for a way marked filling
==============  ===============================================================================

A start that misses takes an unpinned way of its set (the first empty way, or else the least
recently started), marks it filling, issues a fill and waits in the miss queue. A request that meets
a filling way is answered at once: a second start of that context is refused ``ACTIVE``, a lookup
misses, and a table write is refused ``ACTIVE``, because the fill belongs to a start that came first
in link order. An uncorrectable fill word refuses the start with ``ECC`` and drops the way, ahead of
any ``INVALID`` decision. A start refused ``INVALID`` leaves its filled copy as a clean idle way. A start that finds all four ways of its set pinned or filling is refused at once with status
``BUSY`` and never waits in the pipeline, so the SoC can have at most four active contexts per set.
A start of a context that is already active is refused with ``ACTIVE``. A start of a context whose
``valid`` bit is 0, whose ``length`` is 0, whose port differs from the queue's port, or that breaks
a rule of sections Protection Formats or Address Split is refused with ``INVALID``. The entry of a
refused start names the port of the queue that took it, direction 0, and 0 in ``block`` and
``blocks_done``. Lookups never allocate a way.

A table write to the context area enters the pipeline as a request. It is refused when its context
is active: the SDRAM is not written, the ``TABLE_REFUSED`` status bit is set and the word address is
kept in ``TABLE_ERROR``. Otherwise it updates a cached unpinned copy if there is one and is passed to
the SDRAM request queue. Table writes, context fills and page-list fills pass through one in-order
SDRAM request queue, so a fill never passes an earlier write.

Page-list caches
----------------

Each resolver has a data and a metadata page-list cache of 2,048 entries in lines of eight entries.
A line is tagged with the slot of the I/O that filled it and the line's index within that I/O's
list, so two I/Os that are active at once can never share a line. When an I/O ends, its resolver
invalidates every line of its slot in both caches and waits for the slot's outstanding fills to
return (and drops their data). Only then is the unpin sent to the context pipeline, so a new I/O
can take the slot only after every line of the previous one is gone.

Completion ring
---------------

Every started I/O ends with exactly one completion entry, and every received control frame adds
one. The entries are written as posted writes into a ring of 16-byte entries in host memory, whose
base and size the SoC sets. The entry of an I/O is queued only after its context has been unpinned,
so a SoC that rewrites and restarts the context on seeing the entry is never refused. It travels in
its own port's queue behind the I/O's last data and PI segments, and posted writes stay in order on the link, so the SoC never sees a
completion before the data it covers. The entry is given below.

=======  =====  ===============  ===============================================================
Offset   Bytes  Field            Meaning
=======  =====  ===============  ===============================================================
0        2      ``context``      context number
2        1      ``status``       completion status (table below)
3        1      ``flags``        bit 0 phase, bits 2:1 port, bit 3 direction, bit 4 control frame
4        4      ``block``        failing block index, or the block count of a good I/O
8        4      ``blocks_done``  blocks written or sent as good
12       2      ``length``       control frame: its length in bytes
14       2      ``slot``         control frame: its control ring slot
=======  =====  ===============  ===============================================================

The phase bit is 1 in the first pass around the ring and toggles at each wrap, so the SoC sees a
new entry without reading ``CPL_HEAD``. Entries of different ports can land out of slot order, so
the SoC takes its head slot once its phase bit shows it written. The ring is empty when
``CPL_HEAD`` equals ``CPL_TAIL``, and
the device keeps at most one entry fewer than the ring's size unread. The device never writes an entry into a slot that the SoC
has not freed by advancing ``CPL_TAIL``, and it holds the port's queue while the ring is full. The
status codes are given below.

====  ===============  =========================================================================
Code  Name             Meaning
====  ===============  =========================================================================
0     ``GOOD``         every block written or sent, every check passed
1     ``GUARD``        guard check failed at block ``block``
2     ``APP_TAG``      application tag check failed at block ``block``
3     ``REF_TAG``      reference tag check failed at block ``block``
4     ``ABORTED``      stopped by ``CMD_ABORT``
5     ``BUSY``         start refused, all four ways of the set pinned
6     ``ACTIVE``       start refused, the context is already active
7     ``INVALID``      start refused, the context breaks a rule
8     ``ECC``          uncorrectable table word
9     ``PORT_RESET``   a frame of the I/O was lost to a reset of the port's receive or transmit
                       domain or to a full receive FIFO
10    ``TABLE_LOST``   the SDRAM domain was reset during the I/O
11    ``LINK_RESET``   the link session was renewed during the I/O
12    ``READ_ERROR``   a read of host memory was answered by a CPLE or a completion with bad status
====  ===============  =========================================================================

A refused start writes its entry at once, without touching the context.

When an SDRAM reset fails a write I/O, a frame whose first segment has already gone to the host link
is written whole, data and PI, and counts in ``blocks_done``, and the frames queued behind it are
dropped unwritten. Host memory therefore holds no block of the I/O beyond ``blocks_done``.

Abort
-----

``CMD_ABORT`` with a context number stops the I/O if that context is active on the port. The I/O
accepts no further frame. Its already queued writes are issued, and its outstanding reads return
and are dropped. Only then are its page-list lines invalidated, its context unpinned and its
``ABORTED`` entry queued. Read tags of the I/O are not reused before its reads have returned. An
abort of a context that is not active on the port is ignored and counted.

Host Link
=========

Physical layer
--------------

Each direction has 12 data lanes and a forwarded clock, LVDS at 2.5 V. Each lane carries 8b/10b
symbols at 500 Mb/s, sent DDR on the 250 MHz forwarded clock, bit *a* of each 10-bit symbol first.
The transmitter gears 4 bits per lane per 125 MHz cycle into ODDRX2F. The receiver captures with
IDDRX2F behind a DELAYF per lane, and each lane keeps its own running disparity. The 12 symbols sent
at the same time form a *column*, with lane 0 first. A column leaves every 20 ns, so the link moves
600 MB/s of bytes each way. The control symbols are given below.

========  ======  ==============================================================
Symbol    Name    Use
========  ======  ==============================================================
K28.5     COM     ordered-set and lock column
K28.3     IDL     idle column
K27.7     STP     start of a packet, always in lane 0
K28.2     SDP     start of a link control word, always in lane 0
K29.7     END     end of a packet
K23.7     PAD     fills a column after END
========  ======  ==============================================================

Training
--------

Training uses two ordered sets of four columns, sent on every lane at once. Column 0 is COM on every
lane, column 1 carries the lane number (D-symbol 0 to 11) on each lane, and columns 2 and 3 carry
D10.2 (TS1) or D5.2 (TS2) on every lane.

At first training each receiver sweeps the DELAYF taps of every lane, finds the widest range of
taps over which the lane decodes a stable comma alignment with no code or disparity error, and sets
the centre of that range. It then aligns each lane's symbol boundary to the comma and removes the
lane-to-lane skew by aligning the COM columns of the ordered sets. A side sends TS1 until its
receiver is aligned and deskewed and sees correct lane numbers, and then sends TS2. It enters the
up state when it has received eight consecutive TS2 and sent at least sixteen TS2.

A retrain is started by the loss of lane lock (a code or disparity error on any lane, or a COM
column not seen on all lanes at once), by a deskew failure, by the fourth replay of the same packet,
by TS1 received in the up state, or by a received column that finds the receive FIFO full. A retrain resets the two PHYs only. It reloads the last good
taps and must reach the up state within the retrain bound of section Budgets. When a quick retrain
with the last good taps has not locked within 20 µs, the receiver runs the full tap sweep, with the
data link layer's state kept and the ports paused, so taps that have drifted with temperature are
found again. In the up state the transmitter sends a COM column at least once every 1,024 columns,
between packets.

A port's MAC sends PAUSE frames with a quanta of 0xFFFF, and refreshes them every 16,384 port
transmit cycles, while any of the following conditions holds:

* the link is out of the up state;
* the SoC withholds posted credit for more than 1,024 core cycles with a posted packet waiting;
* the port's own receive backlog is high.

The backlog is measured from the port's busy split slots and its RX FIFO's committed entries not
yet read. It is high while a frame waits for a split slot with 768 or more entries in the FIFO, from
1,536 entries until fewer than 128, and from a moment when the link condition finds two or more
slots busy until at most one is busy and the FIFO holds fewer than 128 entries. The first two
conditions apply to every port at once and the third to its own port. A condition is acted on as
soon as it arises, and a PAUSE with a quanta of 0 follows once no condition of the port holds any
more. After a link outage a port therefore stays paused until its own frames have drained, not only
until the device's own INIT exchange completes. The marks and what they guarantee are derived in
section Budgets.

Framing
-------

In the up state every column is an idle column, a COM column, a link control word, or part of a
packet. A packet starts with STP in lane 0 of a column and fills lanes in order. Its bytes are the
2-byte sequence field (bits 11:0 the sequence number, bits 15:12 zero), the 16-byte transaction
header, the payload, and the 4-byte LCRC. END follows the LCRC at once and PAD fills the rest of the
column. A packet of *L* payload bytes therefore takes ``24 + L`` symbols. The LCRC is CRC-32 with
polynomial 0x04C11DB7, initial value 0xFFFFFFFF, reflected input and output, and final XOR
0xFFFFFFFF (the Ethernet FCS), over the sequence field, the header and the payload, sent least
significant byte first.

A link control word takes exactly one column: SDP in lane 0, nine content bytes in lanes 1 to 9,
and a CRC-16 of the nine bytes in lanes 10 and 11 (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR, most significant byte in lane 10). The words are given below.

=======  =======  ==============================================================================
Byte 0   Name     Content of bytes 1 to 8
=======  =======  ==============================================================================
0x00     ACK      bytes 1-2: sequence number, every packet up to it is acknowledged, bytes 3-6:
                  credit limits as in bytes 1-4 of UPDATE
0x10     NAK      bytes 1-2: last good sequence number, replay from the next
0x20     UPDATE   byte 1: posted header limit, bytes 2-3: posted data limit, byte 4: non-posted
                  header limit
0x30     INIT     bytes 1-2: own session, bytes 3-4: the peer's session as last seen (0 none),
                  bytes 5-6: next expected sequence number
=======  =======  ==============================================================================

Unused bytes are 0. A link control word with a bad CRC-16 is dropped and counted.

Data link layer
---------------

The data link layer runs in ``clk_core`` on 96-bit columns, so a retrain does not touch it. The
transmitter numbers packets with a 12-bit sequence number and keeps each in the replay buffer until
it is acknowledged. At most 2,047 packets are unacknowledged, and the replay buffer holds 512
columns. The receiver accepts a packet whose sequence number is the one it expects and whose LCRC is
good, returns coalesced ACKs (at least one per eight accepted packets and within 256 columns of an
accepted packet), drops a duplicate and answers it with an ACK, and drops a packet with a bad LCRC,
a broken frame or a sequence number ahead of the expected one and answers with one NAK until a
packet is accepted again. The transmitter purges acknowledged packets on ACK, replays from the
packet after the NAK's sequence number on NAK, and replays every unacknowledged packet when no ACK
has advanced for 4,096 core cycles. The fourth replay without progress starts a retrain.

A packet is acknowledged when the receiving data link layer returns an ACK (or an INIT) whose
sequence number covers it, and from then on it is never lost. The data link layer keeps its
sequence numbers, replay buffer, receive queues and credit totals across a retrain, and only a core
reset or a session change clears it.

Sessions
--------

Each side has a nonzero 16-bit session number, which changes at every reset of its data link layer.
The device keeps the counter that gives its session outside the core reset and across the board
reset. The counter is 1 after configuration and moves on by one, skipping 0, at every core reset,
including the core reset that a board reset or a loss of PLL A lock gives, and at every advance of
the session described below. After the PHY reaches the up state each side sends INIT every 64
columns, carrying its own session, the peer's session as
it last saw it, and its next expected sequence number, and it sends no packet. A side that receives
an INIT whose own session differs from the peer session it remembers, or whose remembered session
differs from its own, has met a new peer or lost its own state. It clears its data link layer
(sequence numbers to 0, replay buffer and receive queues emptied, credit totals to 0), fails every
active I/O with status ``LINK_RESET`` without writing any data for it, and records the peer's
session. An I/O failed this way gets no completion entry, because the ring belongs to the peer's
previous session, and is counted in ``LINK_FAILED_IO``. Nothing under way at the clear reaches the
new peer: the packet being framed is dropped to its last word, a packet not yet framed is never
started, and a register read of the old session is never answered. When a side has received an INIT that names
its own session and matches the remembered peer, the exchange is complete. The INIT that clears a
side also completes its exchange when it already names the side's own session. On completion a
side purges its replay buffer up to the INIT's expected sequence number, replays from there, sends
its credit totals, and resumes. In the up state each side goes on sending INIT at least once every 1,024 columns, because
the peer may not yet have received an INIT that names its session. An INIT that matches in the up
state only acknowledges, with no replay and no UPDATE. A side still in its exchange drops packets,
ACK, NAK and UPDATE without answering them. An ordinary retrain keeps both sessions, so it replays
without loss.

Every configuration starts the counter at 1 again, so the SoC may still remember a session of the
device's previous configuration. After configuration or a core reset the device holds no peer
session until an INIT records one. Until the device has completed its first exchange after
configuration, an INIT that names the device's own session while the device holds no peer session
advances that session. The device moves its session on by one, skipping 0, clears and records the
peer's session as for a new peer, and does not complete the exchange, so its next INIT shows the
SoC a new peer. A SoC that learnt the device's session from the device's own first INIT is met the
same way, so it clears twice and the device's session moves on once more. ``LINK_SESSION`` reports
the session in use, and the counter follows each advance, so the next core reset moves on from it.

Credits
-------

Each receiver advertises cumulative credit limits in UPDATE words for its posted and non-posted
queues: posted headers (8-bit counter), posted data in 16-byte units rounded up (12-bit counter),
and non-posted headers (8-bit counter). A transmitter sends a packet only when its cumulative
consumed count plus the packet's need does not pass the limit, in modulo arithmetic over half the
counter range. Completion credit is unlimited in both directions, because each side reserves the
space for its own reads at issue. Every ACK carries the current limits and is taken by the
transmitter like an UPDATE, so acknowledgements and freed credit share one word. A receiver gathers
freed credit and advertises it within 256 columns of the first free, or sooner once half of a
limit's advertised credit waits to be returned, so a burst of writes never stalls on it. The
limits go out in an ACK when a packet waits to be acknowledged and in an UPDATE otherwise. A
receiver also advertises its limits at least once every 1,024 columns in the up state, whether or
not they have moved, and at once after a session exchange, so a lost ACK or UPDATE is always
repaired.

Transaction layer
-----------------

The 16-byte transaction header is given below.

=======  =====  =========================================================================
Offset   Bytes  Field
=======  =====  =========================================================================
0        1      type: 0x01 MWR (posted write), 0x02 MRD (read), 0x03 CPL (completion with data),
                0x04 CPLE (completion without data)
1        1      tag (MRD, CPL, CPLE)
2        2      length in bytes, a multiple of 8: payload of MWR and CPL, requested of MRD,
                and for a CPLE that answers a device read the bytes of the request from its
                offset to the end
4        8      MWR and MRD: address, 8-byte aligned. CPL and CPLE: bytes 4-5 offset of this
                completion's payload within the request, byte 6 status (0 good, 1 unsupported,
                2 not ready, 3 ECC), byte 7 bit 0 last completion of the request
12       4      reserved, 0
=======  =====  =========================================================================

The sizes are given below. They follow from the derivation in section Budgets.

=============================================  =========
Size                                           Bytes
=============================================  =========
device MWR payload, at most                    1,024
device MRD request, at most (a page segment)   4,096
SoC completion payload, at most                4,096
SoC MWR payload to the device, at most         256
device register completion payload             8
=============================================  =========

A device MWR never crosses a 4 KiB host page and starts a new packet at every 1,024-byte boundary
of its segment's host address. The device issues one MRD per page segment of each region, and its
tag names the port, the merge slot, the region and the segment. Completions return in any order and
are written straight into their reserved merge slots. The SoC's writes to the device target the
register space of section Registers (``doc/interface.rst``), its reads return one CPL of 8 bytes.

Ordering
--------

Posted writes stay in order in each direction, and a non-posted request never passes a posted write.
In the device's transmit direction no completion passes a posted write. In the device's receive
direction completions for the device's own reads pass posted writes and go straight to their
reserved merge slots, because a posted write can be held for the whole SDRAM initialization after an
SDRAM domain reset while the completions already have their space reserved.

Flash and Images
================

Layout
------

The 128 Mbit configuration flash is laid out as below. Each slot is 4 MiB because an uncompressed
LFE5U-85F image is about 2.2 MB.

=======================  ================================================================
Range                    Contents
=======================  ================================================================
0x000000 to 0x3FEFFF     upgrade slot, the image that configures normally
0x3FF000 to 0x3FFFFF     boot record of the upgrade image
0x400000 to 0x7FFFFF     golden image (release 1.0)
0xFF0000 to 0xFFFFFF     sector holding the jump table to the golden image
=======================  ================================================================

The device configures from address 0 and reaches the golden image through the jump table only when
configuration from address 0 fails. Release 1.0 ships in both slots.

Access rules
------------

The SoC reaches the flash through the ``FLASH_CMD`` and ``FLASH_DATA`` registers. The flash access
logic passes only the opcodes READ (0x03), RDSR (0x05), RDID (0x9F), WREN (0x06), page program
(0x02), sector erase (0x20) and block erase (0xD8). It refuses a program or erase whose range touches
0x400000 to 0x7FFFFF or 0xFF0000 to 0xFFFFFF, chip erase, status-register writes and every other
opcode, sets ``FLASH_STATUS.refused`` and sends nothing to the flash. The board also sets the flash's
block protection over the same ranges.

Trial boot
----------

The SoC writes an upgrade image, and then programs the trial word 0x5452_4941_4C31_0001 at 0x3FF000
to mark it on trial. After configuration the device reads the boot record. The image is on trial when
the trial word is present, the confirm word at 0x3FF008 is still erased, and the first 16 bytes at
address 0 are not erased. A trial image starts the trial timer (2**32 core cycles, about 57 s). The
SoC confirms a good image by writing ``TRIAL_CONFIRM``, and the device then programs the confirm word
0x434F_4E46_4952_4D31. When the timer expires first, the device erases the sector at address 0, waits
for the erase to finish, and drives ``reconfig_n`` low, which is wired to PROGRAMN. Configuration
from address 0 then fails and the golden image configures. The golden image finds the first sector
erased and does not start the timer. The fall-back itself needs a board and has not been run.

Version register
----------------

``ID_VERSION`` holds the device identifier 0x4945 in bits 63:48, the image format in bits 47:40
(1), the major and minor release in bits 31:24 and 23:16, and the build in bits 15:0. The SoC tells
the golden image from an upgrade by this register.

Resets
======

Each clock domain has its own reset, asserted asynchronously and released synchronously. A
dual-clock FIFO whose other side is in reset shows not-ready, so no port accepts a transfer while
the logic behind it is in reset. Either side's reset flushes both sides. A side that leaves its reset
stays empty and not ready until the other side has been flushed too, so where the other side's clock
comes from outside (a port's receive clock, the forwarded link clock) and has stopped, that side
stays empty and not ready until the clock runs again. After a board reset or a loss of PLL lock the
core leaves reset once PLL A has held lock for 2.56 µs, the port and link domains 160 ns after the
core, and the SDRAM once PLL B has held lock for 2.56 µs. A loss of PLL A lock also resets the
port receive domains. The effect of each reset alone is given below.

================  ================================================================================
Domain            Effect of its reset alone
================  ================================================================================
core              every unit of the core and the data link layer is cleared, every counter
                  register is cleared, the MAC counters included, the session changes,
                  every active I/O is lost, ports drop received frames until the release
port receive p    every frame in the MAC and the RX FIFO is lost, and a frame that the port has
                  begun to read is ended with a reset mark and dropped. Every write I/O active on
                  the port when the reset reaches the core fails with ``PORT_RESET``, whether or
                  not a frame of it was in flight, each after the blocks of its frames committed
                  before. A start taken while the failures are made waits for them and is not
                  failed. Read I/Os of the port and every I/O of the other ports go on
port transmit     every frame that has not left the wire whole is lost: the frame on the wire is cut
                  (the partner sees a short frame or a bad FCS) and the frames in the MAC's
                  transmit buffer are dropped. Their read I/Os fail with ``PORT_RESET``, and PAUSE
                  frames stop
link transmit     a retrain, nothing acknowledged is lost
link receive      a retrain, nothing acknowledged is lost
SDRAM             the SDRAM is initialized again, ``TABLE_LOST`` is set until the SoC clears it,
                  every active I/O fails with ``TABLE_LOST``, cached page-list lines and unpinned
                  contexts are dropped, table writes wait and table reads complete with status
                  not ready until the initialization ends
================  ================================================================================

The SoC can pulse the reset of any one domain through ``RESET_REQUEST``. The request is stretched
to 32 cycles of the reference clock in a domain that only the board reset clears, so a core reset
request does not cut itself short. An access in the first cycle after a reset ends is served
normally.

Detailed Behaviour
==================

This section settles the behaviour that verification needs and that the sections above leave open.

Receive path
------------

The MAC accepts any number of preamble bytes before the SFD. A frame is cut with an error status
when it is shorter than 64 bytes or longer than 4,352 bytes (destination address to FCS), when RX_ER
is seen, or when its FCS is wrong. EtherType 0x8808 frames are consumed by the MAC, and only a PAUSE
(opcode 1) with a good FCS, addressed to 01-80-C2-00-00-01 or to the port's own address
(``PORT_OWN_MAC``), acts on the transmitter. The RX FIFO holds 8,192 entries of two bytes (16 KiB)
and keeps 8 of them in reserve. A frame that finds no room for its first word is dropped whole
and counted as cut, and a frame that runs out of room ends with a cut status, so an earlier frame is
never touched. A frame dropped whole leaves a cut mark, a one-byte frame with the cut status, which
is written as soon as there is room, and no later frame is taken until it is written.

A frame that the device itself cuts or drops ends an I/O, as follows:

* a frame cut after its transport header matched its I/O, because the FIFO ran out of room or by
  a receive reset, fails that I/O with ``PORT_RESET``;
* a frame whose I/O is not known, that is a cut mark, a frame cut inside its first 46 bytes
  (Ethernet and transport header) while it may still be a data frame, or a frame that a receive
  reset keeps from the core, fails every write I/O active on the port with ``PORT_RESET``.

A frame cut after it was found unmatched, or known as a control frame, fails no I/O. Frames
dropped for a wire error (a bad FCS, RX_ER, a runt or an oversized frame) fail no I/O either, and
the I/O continues. The ``block`` and ``blocks_done`` of a failed write I/O count the blocks of its
frames committed before the loss. A failed I/O is ended like an abort: its queued writes are issued,
and then its entry is queued, so the entry lands after its data.

A data frame is unmatched, dropped and counted in ``RX_UNMATCHED`` bits 31:0 when its context is not
active on the port for that direction, when its ``first_block`` is not the next block of the I/O,
when its ``flags`` bit 1 differs from the context's PI format, when its ``block_count`` is not 1 to
8 (exactly 1 for 4,096-byte blocks), when it runs past the I/O's length, or when its length does not
match its block count. A data frame with a bad FCS is dropped and its I/O continues. A control frame's
length, for the 2,040-byte limit, the ring segment and the entry, runs from its destination address
to the end of its payload, without the FCS. A control frame
that arrives while the control staging buffer is busy, or that is longer than 2,040 bytes, is dropped
and counted in ``RX_UNMATCHED`` bits 63:32. One control frame is staged at a time. Its ring slot is
``CTRL_BASE + 2,048 * slot``, its segment length is the frame length rounded up to 8, and its
completion entry carries context 0, status ``GOOD`` and direction 0.

Transmit path
-------------

The MAC starts a frame once the whole frame or 256 bytes are buffered, pads it with zeros to 60
bytes, and leaves a gap of exactly 12 bytes. A frame whose last beat carries an error or cut status,
or that underruns, is sent with the bitwise complement of its FCS and counted in ``MAC_TX_ERRORS``.
A received PAUSE holds data frames, never PAUSE frames, for its quanta times 512 bit times, and a new
PAUSE replaces the time left. A port transmit reset drops the time left. The device's PAUSE frames
go to 01-80-C2-00-00-01 from the port's own address (``PORT_OWN_MAC``) with 42 bytes of zero
padding. The MAC takes a new ``PORT_OWN_MAC`` within 0.5 µs of the write, and the register's reset
value 0 within 0.5 µs of the end of a core reset. A port domain that leaves its own reset uses 0
until it has taken the register again, within 0.5 µs of the release. Every port keeps a
copy of the peer address table, written along with ``PEER_MAC``, and a read frame takes its
destination from the entry that its context's ``peer`` field names.
A control frame from the transmit window goes out at the next frame boundary, ahead of waiting data
frames. The window is busy (``CMD_STATUS`` bit 8) from the doorbell until the frame has been
copied out of it; a doorbell after that sends the window again. A doorbell while the window is busy,
or with a length of 0 or over 2,048, is ignored.

The MAC reports every frame of its transmit buffer back to the core, in order, once the last byte of
its FCS has left the pins, and the report says whether that FCS was good. PAUSE frames are not
reported. A read frame counts as sent, in ``blocks_done`` and toward a ``GOOD`` entry, only when its
report is good, so the entry of a read I/O is queued after the report of its last frame. When a port
transmit reset reaches the core, every frame handed to the MAC and not yet reported is lost, even one
that left the wire whole just before the reset. Its I/O fails with ``PORT_RESET``, and ``block`` and
``blocks_done`` count the blocks of its frames reported good before it. A frame that the port handed
over whole but that the MAC reports with an inverted FCS (an underrun, which the start rule above
prevents) fails its I/O in the same way. At most two read frames of a port wait for their report,
and a third waits with its last beat at the end of the transmit lane.

I/O ends
--------

The ``block`` field of an entry is the failing block's index for ``GUARD``, ``APP_TAG`` and
``REF_TAG`` and equals ``blocks_done`` for every other status. On the read side any failure ends the
frame at the failing block with an inverted FCS, later frames are dropped once their reads return,
and ``blocks_done`` counts the blocks of frames reported good. When a read I/O fails or is aborted,
a frame of it that has not begun to pass to the MAC is dropped in the port and never sent, and a
frame already passing is ended at once with an inverted FCS. No frame of a failed or aborted read
I/O is therefore handed to the MAC whole once the port knows of the failure, and a frame handed over
whole before that counts only by its report. The entry of a failed or aborted read I/O can land
before a frame that it cut has left the MAC; such a frame never counts in ``blocks_done``. A lookup
that misses for a pinned read context fails
the I/O with ``TABLE_LOST``, and an uncorrectable page-list entry fails it with ``ECC``. A merge
credit returns when its frame has been handed to the MAC and the slot has been read out. At a
session renewal every I/O held in a port's queue fails silently, including one already ending, and
the host link drops every segment still queued for the old I/Os. A completion entry already on its
way is dropped as well, because it would land in the old session's ring. A control frame still
queued is sent, and one that the host link has begun is dropped and its staging buffer freed.

Read completion errors
----------------------

A completion of a device read fails when it is a CPLE or when its status is not good, which includes
a poisoned CPL that arrives with a good LCRC. Its payload is dropped and never written into the merge
slot. A failed completion ends its request, so the device frees the read tag at it even when byte 7
bit 0 is clear, and the SoC must send no further completion for that request. The merge slot counts
the failed completion's length as arrived, so the slot is settled once the completions of its other
requests have arrived as well. A completion whose tag has a spare bit set matches no request and is
dropped without any effect.

A read frame streams only when its merge slot is settled, so the frame whose read failed has not
started when the failure is known, and it is never sent. It is taken in the port's transmit order
like any frame. When every earlier frame has been reported by the MAC, its I/O ends with status
``READ_ERROR``, ``block`` and ``blocks_done`` equal the blocks of the frames reported good before it,
and its merge slot is released. The builder issues no further frame of the I/O, and the frames that
it has already issued are dropped once their reads have returned, as after a failing block. Other
I/Os of the port and the other ports go on unaffected.

Read tags are freed only by the completion that ends their request, and a merge slot is opened again
only after every request of its previous frame has ended, so a late completion of the failed I/O can
never land in a frame of another I/O. The entry is written once every read of the I/O has ended.

Registers
---------

Writing ``CPL_BASE`` or ``CPL_SIZE`` resets the ring's head and tail and sets the phase to 1, and the
control ring behaves alike. ``CPL_SIZE`` is clamped to 4 to 12 and ``CTRL_SIZE`` to 1 to 8, and the
low 12 bits of both bases read as 0. Write-only registers read as 0, writes to read-only registers
are ignored, and both answer ``OK``. Unmapped addresses answer unsupported, and a write to one also
sets ``STATUS`` bit 6. The 64-bit counters wrap and ``ECC_COUNT`` saturates. ``BLOCKS_CHECKED`` and
``CHECK_ERRORS`` count every block that passes a lane, also in a frame that is then dropped. A
frame refused by the match never enters the lane; one whose length does not match its block count
is refused after it. A read returns both halves of a 64-bit counter as of the
same update. A register value travels in the link payload with its bits 63:56 in byte 0. Word *n*
of ``FLASH_DATA`` holds flash bytes 8\ *n* to 8\ *n* + 7 with the first in bits 63:56, so the
payload bytes of a window access are the flash bytes in order.

Table access
------------

Every table word is one burst of eight columns, and DQM masks the columns and bits that are not
used, so they are never written. Refresh runs between requests. After an SDRAM reset, each read in
flight returns its remaining words with an error mark and window reads in flight answer not ready.
Errors in check bits count as corrected. The register decoder handles one access at a time. It
accepts the next register write only when the previous table write has reached the SDRAM queue, or,
for the context area, when the context pipeline has answered it. A start whose context fill is in
flight at an SDRAM reset is refused with ``ECC``.

Page-list caches
----------------

Each cache is direct mapped with 256 lines of eight entries, indexed by the line number of the list
XOR the slot. A frame looks up every page it needs before any of its segments is sent. A frame whose
page-list entry is uncorrectable gives a single segment marked as an error, with length 0. A table
word address is taken modulo 2\ :sup:`20`, and bits 11:0 of a page-list entry are ignored. A release
takes 264 cycles when no fill of its slot is in flight and at most 536 cycles otherwise, plus the
releases of other ports ahead of it.

Flash
-----

A flash command is refused while another is running, including the boot-record reads. The address
is sent only for READ, page program, sector erase and block erase. The protection check uses the
64 KiB block of the address. ``FLASH_STATUS.refused`` clears on the next accepted command and
``done`` clears when a command starts. The SPI clock is ``clk_core`` divided by 4, with at least 8
cycles between commands, and MDC is ``clk_core`` divided by 30. The trial timer starts after the two
boot-record reads, and ``TRIAL_CONFIRM`` is ignored unless the timer runs.

Host link
---------

Training counts sixteen TS2 sent from the first TS2 received, and eight consecutive TS2 received
stay counted until then. The tap sweep waits 12 cycles of ``clk_link_rx`` after each tap step and
judges the tap over the next 40 cycles. A tap is good when the lane sees a clean comma, no code or
disparity error, no change of bit phase and no CFLAG. The chosen window keeps one bit phase and
holds at least 4 taps, and its centre is the start plus half the length less one. A lane without
such a window repeats the whole sweep, which takes about 57 µs. DELAYF direction 0 adds delay, and
the core keeps the last good taps across a receive reset, so only a core reset forgets them. A
quick retrain counts as locked when it reaches the TS2 phase. The receiver deskews up to 8
symbols, and odd lanes leave 4 bit times after even lanes because they share an encoder.

The receive PHY registers each column that it keeps and passes it through two more register stages
to the receive FIFO, so a column is written three ``clk_link_rx`` cycles after the PHY decides to
keep it, and only columns decided in the up state are written. A column that finds the FIFO full is
dropped. The overflow returns through three registers, and the PHY starts the retrain four cycles
after the push that overflowed. Up to three later columns can still reach the FIFO in that time and
are written if a place has come free. A packet that lost a column fails its framing or its LCRC
and is not acknowledged, the packet still open when the link leaves the up state is aborted, and a
lost link control word is repaired by the words that follow the retrain.

The receive FIFO holds 16 columns and never fills while the SoC keeps to the advertised credit,
because the transaction layer takes columns faster than they arrive. It takes a request column in
any cycle in which its word queue has two of four places free, and a header column whenever the
ring has room, and the request ring takes one queue entry a cycle. A request of *L* payload bytes gives one
summary word, *L*/8 payload words and, when its last column completes no word, one entry for its
verdict, so at most 2 + *L*/8 entries. Its 2 + ⌈*L*/12⌉ columns arrive at most two every three core
cycles and so take at least 3 + *L*/8 core cycles, one more than the ring needs, and the next
packet's columns follow its verdict at once. Completion columns go to the completion ring at one a
cycle. The request ring is held back twelve words short of full, which credit never reaches.

In the up state a COM column is forced between packets after 896 columns without one. Only MWR
and CPL carry a payload, and a length above 4,096 is rejected. At most 63 packets are
unacknowledged. ACK goes out after 8 accepted packets or 204 core cycles (136 columns) and on a
duplicate. An ACK carries the sequence number of the cycle before it is taken, so a packet accepted
in that cycle or in the take cycle counts toward the next ACK, with its timer running from its own
verdict. Control words go out in the order NAK, ACK, UPDATE, INIT, and no packet starts while one
of them waits, including the cycle after a word is taken. INIT is sent every 96 core cycles during
the exchange, and in the up state 1,350 core cycles after the previous INIT was taken. Freed
credit is advertised 204 core cycles after the first free, or 32 core cycles after the last
advertisement once half of a limit waits, and the limits are repeated 1,350 core cycles after the
last word that carried them. The device advertises 16 posted headers, 224 posted data units and
4 non-posted headers. Posted credit returns when the write's register accesses are done,
non-posted credit when its completion leaves. The fourth replay without progress starts a retrain instead. The register master handles
one access at a time and splits a longer MWR into 8-byte register writes. A read that is not 8
bytes, or an address above 4 GiB, answers unsupported. Contiguous read segments of one kind and
slot are merged into one MRD within a page when the next is already queued. The ports take
turns at the transaction layer a segment at a time, and a port whose next segment is a read request
goes before the others, because the merge slots wait on its completions. For the same reason a port
queues a read request ahead of a write segment that is ready at the same time. Tags name the port,
the slot, the region and the segment, and a tag is freed only by the completion marked last or by
a failed completion (section Read completion errors).

The two repeats follow from the longest wait of a due word, given below in columns. A core cycle
is two thirds of a column, because ``clk_core`` and ``clk_link_tx`` come from one PLL.

==================================================================  =======
Ahead of a due INIT on the wire                                     Columns
==================================================================  =======
transmit FIFO and read pipeline (level limit 12, two reads)         14
a packet started in the cycle the word fell due                     88
NAK, ACK and UPDATE                                                 3
a forced COM column                                                 1
idle columns while words leave every second core cycle              1
FIFO crossing and column phase                                      2
total                                                               109
==================================================================  =======

1,350 core cycles are 900 columns, and the due flag and the word register add two cycles, so INIT
leaves at most 1,011 columns after the previous INIT. The limits wait at most for NAK and ACK, one
column less, and leave at most 1,010 columns after the last word that carried them. A due ACK waits
at most for NAK and the same packet, 108 columns, so an accepted packet is acknowledged within 246
columns of its verdict, and freed credit is advertised within 246 columns of the first free.

Budgets
=======

.. include:: budgets.rst
