The figures of this section are printed by ``scripts/budgets.py``, which holds the arithmetic.
Figures marked *assumed* are typical data-sheet or system values that no measurement here has
confirmed.

Ports and core lanes
--------------------

A port carries 125 MB/s each way. A frame of eight 512-byte blocks with 8-byte PI is 4,230 bytes
on the wire (preamble, header, FCS and gap included), so a port delivers one every 33.84 µs and four
ports deliver 491.7 MB/s of wire blocks. With 16-byte PI the frame grows to 4,294 bytes (34.35 µs).
The plan's figure of 4,274 bytes is an arithmetic slip and is not used. A core lane moves 16 bits at
75 MHz, or 150 MB/s, which is 1.2 times the line rate, and passes a whole frame in 28.04 µs
(28.47 µs with 16-byte PI). The shared 64-bit path moves 600 MB/s, which equals the link.

Host link
---------

The link's worst mix is every port writing and reading at line rate at once, with unaligned data
and metadata offsets so that each frame has two data and two PI segments, and I/Os of one frame
each, so that every frame also costs two contexts with their page lists, two starts and two
completion entries. The device-to-SoC direction carries the write packets, one read request per page
segment and the completion entries. The SoC-to-device direction carries the read completions, the
SoC's table writes and starts, and one ``CPL_TAIL`` write for every eight entries. The SoC writes the
contexts of eight I/Os in one MWR and their page lists, which it places end to end, in MWRs of up to
256 bytes, ahead of the starts. Every packet costs 24 symbols and is padded to whole 12-byte
columns. Each control word takes one column. An ACK goes out at most every 136 columns or after
eight packets and carries the credit limits, so an UPDATE is needed only when nothing waits to be
acknowledged. INIT and COM each recur about every 900 columns. The occupancy of both directions for the
candidate sizes is given below.

=========  ===========  ==============  =================  =================
MWR max    CPL max      I/O length      device to SoC      SoC to device
=========  ===========  ==============  =================  =================
512        512          1 frame         92.7 %             93.3 %
512        512          16 frames       90.9 %             89.5 %
1,024      1,024        1 frame         90.8 %             91.4 %
1,024      4,096        1 frame         90.8 %             89.6 %
1,024      4,096        2 frames        89.8 %             87.6 %
1,024      4,096        16 frames       89.0 %             85.7 %
=========  ===========  ==============  =================  =================

The device therefore writes packets of at most 1,024 bytes and issues one read request per page
segment, which the SoC answers with completions of up to 4,096 bytes. Both directions keep the
required 10 % headroom for I/Os of two frames (8 KiB) and more. At one-frame I/Os on every port in
both directions the SoC-to-device direction keeps 10.4 %, but the device-to-SoC direction keeps only
9.2 %, which is listed as unmet in the known issues. Without any ACK or UPDATE that direction would
still fill 90.1 % of the link. The floor is set by the device's own packets per port and frame:
seven write packets of 4,368 bytes for 4,160 bytes of data and PI, four read requests of 24 bytes
and two completion entries of 48 bytes. Fewer control words cannot reach the target there, only
fewer or shorter packets can, for example a transaction header without its four reserved bytes.
The rate runs of commit 7057820 (runs/rates), whose offsets change from I/O to I/O, measured at most
88.9 % device to SoC and 86.4 % SoC to device with one-frame I/Os.

The rules of the link layer were changed toward the target in the steps below, each figure for
one-frame and two-frame I/Os with MWR 1,024 and CPL 4,096. The first row is the arithmetic of the
earlier rules, which counts the control words from their timers and replaces the former estimate
of 90.8 % and 91.5 % (one ACK per four packets and one UPDATE every 256 columns).

======================================================  ============  ============  ============  ============
Rules                                                   1 frame out   1 frame in    2 frames out  2 frames in
======================================================  ============  ============  ============  ============
ACK after 85 columns, UPDATE after 43, tables per I/O   92.7 %        94.2 %        91.0 %        91.3 %
ACK and UPDATE gathered for 128 columns                 91.6 %        92.3 %        90.6 %        89.3 %
every ACK carries the credit limits                     90.8 %        91.5 %        89.9 %        88.6 %
ACK and UPDATE gathered for 160 columns                 90.7 %        91.3 %        89.7 %        88.4 %
SoC writes the tables of eight I/Os together            90.7 %        89.4 %        89.7 %        87.5 %
ACK and UPDATE within 136 columns, INIT every 900       90.8 %        89.6 %        89.8 %        87.6 %
no ACK or UPDATE at all (floor, not a rule)             90.1 %        88.8 %        89.1 %        86.8 %
======================================================  ============  ============  ============  ============

Read merge buffer
-----------------

A read frame holds its merge slot for its fetch and for its 28.04 µs pass to the MAC. With four
ports reading in step, the fetch of four frames shares the link (27.9 µs), and the SoC's memory
read latency (2 µs, assumed) and the request and completion trips (0.5 µs each, assumed) add 3 µs.
Two slots allow a fetch of 2 × 33.84 − 28.04 = 39.6 µs and three slots 73.5 µs, against the 31.9 µs
needed. Three slots are kept, because two leave only 7.7 µs for any stall of the SoC's memory.
With one-frame I/Os the three slots hold three I/Os, so the transport builder keeps the lane
settings of three read I/Os.

Replay buffer
-------------

The replay buffer holds 512 columns, which is 10.24 µs of link time and more than five packets of
the largest size (88 columns). A packet waits for its ACK through the two trips (0.5 µs each,
assumed) and the receiver's ACK coalescing (at most 256 columns, 5.12 µs), 6.12 µs in all, so the
transmitter does not stall on a full replay buffer at line rate.

Write buffers and the retrain bound
-----------------------------------

A port's write frames wait in its 16 KiB RX FIFO (16,368 bytes usable beside the 8-entry reserve)
until a split slot is free, and each frame holds one of the three split slots until the link has
sent its segments. The FIFO holds three whole frames of the largest size, so a frame that waits for
a slot sits in it whole. The port asks its partner for PAUSE while its own receive backlog is high,
as well as while the link is out of the up state or the SoC withholds posted credit. The backlog is
high in three cases:

* while a frame waits for a split slot and the FIFO holds 768 entries or more (the wait mark);
* from 1,536 FIFO entries until fewer than 128 (the level marks);
* from a link condition that finds two slots busy until at most one is busy and the FIFO holds
  fewer than 128 entries (the drain hold).

Three busy slots alone do not raise the backlog, because in the steady state at line rate a third
frame often starts before the oldest has left, and a PAUSE then would hold the partner for the
rest of that drain. A short wait for a slot does not raise it either, because the PAUSE with quanta
0 that ends an episode waits behind the read frame on the wire, so every episode can hold the
partner for up to a frame time. The wait mark ends as soon as the waiting frame has its slot.

A partner that honours PAUSE keeps sending for its reaction time after a mark. The reaction time
is the decision's registers and synchronizer (0.11 µs), the device's own frame already on the wire
(up to a read frame of 4,294 bytes, 34.35 µs), the PAUSE frame itself (0.67 µs) and the partner's
allowance of two pause quanta at 1000 Mb/s (1.02 µs, *assumed*, after IEEE 802.3 annex 31B). The
partner then ends the frame it has started. The FIFO bytes that can arrive after each mark are given
below for each size of write frame, with the transmitter busy with the longest read frame (the
worst case), against the 16,368 bytes of the FIFO.

================  ===================================  ========================  ====================================
Write frame       Wait mark (no slot frees)            Level mark (parser)       Link drop (every slot busy)
================  ===================================  ========================  ====================================
8 × 512, PI 8     2 frames wait, 8,412 bytes           8,750 bytes               2 frames, 11,484 bytes
8 × 512, PI 16    2 frames wait, 8,540 bytes           8,814 bytes               2 frames, 11,612 bytes
1 × 4,096, PI 8   2 frames wait, 8,300 bytes           8,694 bytes               2 frames, 11,372 bytes
1 × 512, PI 8     11 frames wait, 6,226 bytes          5,110 bytes               8 frames, 7,600 bytes
================  ===================================  ========================  ====================================

Every case fits, so with a partner that honours PAUSE no write frame is lost, for every frame size,
during a stall of the drain or of the parser of any length and during a link outage of any length,
including the fall-back tap sweep. The link drop column counts every slot busy and the FIFO at the
level mark at the drop, because above that mark the port already pauses. The outage's PAUSE is sent
when the link leaves the up state, after the detection of the lost lane (1 µs, *assumed*). After the
outage the drain hold keeps the port paused until at most one slot is busy, not only until the
device's own INIT exchange completes, so the partner resumes only once the port has drained.

A PAUSE episode costs two PAUSE frames (1.34 µs) of the transmit side, 4.0 % of a read stream if
every write frame had to wait. In the steady state at line rate a frame rarely waits, and the rate
runs give the number of PAUSE frames that each port sent.

A partner that ignores PAUSE loses a frame when the slots and the FIFO are full before the link
has come back and drained the oldest slot. That takes the detection of the lost lane, the retrain,
the INIT exchange, the replay of a full replay buffer (10.24 µs) and the drain of four ports' old
frames (28.7 µs). A side that completes its exchange first repeats INIT only every 1,024 columns,
so the other side can complete up to 1,024 columns after it, and the exchange takes up to
64 + 1,024 columns (21.76 µs). The bound on the retrain that follows is given below.

=============  ====================  =====================
Split slots    Loss after the drop   Retrain bound
=============  ====================  =====================
2              164.8 µs              103.1 µs
3              198.6 µs              136.9 µs
=============  ====================  =====================

The retrain bound is 40 µs. Three slots and the 16 KiB FIFO hold it even for a partner that
ignores PAUSE, with 96.9 µs of margin. The FIFO takes 8 EBR per port.

SDRAM
-----

The SDRAM runs at 100 MHz with 16 bits, 200 MB/s at its peak. A table word takes eight column cycles
(80 ns). One I/O costs the SoC's context write (4 words) and page-list writes (2 or 3 words), the
context fill at start (4 words) and one page-list line fill per region (16 words), about 27 words.
With 60 ns of row overhead per access group (assumed tRCD, tRP and CAS latency) and refresh, an I/O
costs about 2.54 µs of SDRAM time, so the table sustains at most 393,000 I/Os per second. Four ports
in both directions move 968 MB/s of data at line rate, so the smallest I/O that sustains line rate is
2,462 bytes, rounded up to five 512-byte blocks or one 4,096-byte block.

Start latency
-------------

A start takes effect when its context fill has returned through the in-order SDRAM request queue.
At the load above the SoC writes the contexts and page lists of eight I/Os (32 context words and up
to 24 page-list words) and then their eight starts. The last start's fill can find the queue's other
15 places taken by page-list line fills of eight words, and it follows the 56 table writes and the
seven earlier context fills. With 60 ns of row overhead per request and a 70 ns refresh every 7.5 µs
(both assumed) the fill returns 21.6 µs after the start reaches the queue. With 1.5 µs (assumed) for
the link, the register decoder and the context pipeline, a start takes effect within 23.1 µs of the
end of its ``CMD_START`` write on the link.

Field upgrade growth
--------------------

A protection lane is about 900 LUTs, so a tenth is 90 LUTs. The 16-bit guard must stay beside the
new one, because the format is chosen per I/O. A 32-bit guard at 16 bits per cycle costs about 100
LUTs and a 64-bit guard about 190, and the 16 extra reference tag bits cost about 40 more. The
narrowest wider guard (32 bits) gives 140 LUTs against the 90 allowed, so the lane's growth limit is
expected to be missed by about 50 LUTs. The resolvers only change the metadata stride, which is
already a shift by the PI size, and the contexts already reserve the wider tag bits, so both stay
well inside their tenth. The limit stays the target, and the measured figures of release 1.0 are
recorded so that the upgrade's growth is stated against them.
