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
and metadata offsets so that each frame has two data and two PI segments, and I/Os of one frame each,
so that every frame also costs a context write, a page-list write, a start, a completion entry and
their acknowledgements. The device-to-SoC direction carries the write packets, one read request per
page segment, completion entries, ACK and UPDATE words and COM columns. The SoC-to-device direction
carries the read completions, the SoC's table writes and starts, ACK and UPDATE words and COM
columns. Both directions also carry an UPDATE every 256 columns and an INIT every 1,024 columns,
which the link protocol needs in the up state (0.5 %). Every packet costs 24 symbols and is padded
to whole 12-byte columns. The occupancy of
both directions for the candidate sizes is given below.

=========  ===========  ==============  =================  =================
MWR max    CPL max      I/O length      device to SoC      SoC to device
=========  ===========  ==============  =================  =================
512        512          1 frame         93.2 %             95.6 %
512        512          16 frames       91.4 %             90.2 %
1,024      1,024        1 frame         91.1 %             93.5 %
1,024      4,096        1 frame         90.8 %             91.5 %
1,024      4,096        2 frames        89.9 %             88.7 %
1,024      4,096        16 frames       89.1 %             86.2 %
=========  ===========  ==============  =================  =================

The device therefore writes packets of at most 1,024 bytes and issues one read request per page
segment, which the SoC answers with completions of up to 4,096 bytes. Both directions keep the
required 10 % headroom for I/Os of two frames (8 KiB) and more, the device-to-SoC direction by
0.1 %. At one-frame I/Os on every port in both directions the headroom falls to 9.2 % and 8.5 %,
because the per-I/O table writes and completion entries then recur every frame. This is listed as
unmet in the known issues.

Read merge buffer
-----------------

A read frame holds its merge slot for its fetch and for its 28.04 µs pass to the MAC. With four
ports reading in step, the fetch of four frames shares the link (27.9 µs), and the SoC's memory
read latency (2 µs, assumed) and the request and completion trips (0.5 µs each, assumed) add 3 µs.
Two slots allow a fetch of 2 × 33.84 − 28.04 = 39.6 µs and three slots 73.5 µs, against the 31.9 µs
needed. Three slots are kept, because two leave only 7.7 µs for any stall of the SoC's memory.

Replay buffer
-------------

The replay buffer holds 512 columns, which is 10.24 µs of link time and more than five packets of
the largest size (88 columns). A packet waits for its ACK through the two trips (0.5 µs each,
assumed) and the receiver's ACK coalescing (at most 256 columns, 5.12 µs), 6.12 µs in all, so the
transmitter does not stall on a full replay buffer at line rate.

Write buffers and the retrain bound
-----------------------------------

During a link outage a port's arrivals collect in its split slots and its 4 KiB RX FIFO. The worst
state at the drop is a port whose previous frame still fills one split slot while the next frame
starts to arrive. Without PAUSE the partner keeps sending, and a frame is lost when the slots and
the FIFO are full, unless the link has come back and drained the old slot. That takes the detection
of the lost lane (1 µs, assumed), the retrain, the INIT exchange (2 µs), the replay of a full replay
buffer (10.24 µs) and the drain of four ports' old frames (28.2 µs). The bound on the retrain that
follows is given below.

=============  ====================  =====================
Split slots    Loss after the drop   Retrain bound
=============  ====================  =====================
2              66.6 µs               24.7 µs
3              100.4 µs              58.5 µs
=============  ====================  =====================

Two slots cannot hold a 40 µs retrain, so each port has three split slots (6 EBR) and the retrain
bound is 40 µs, which leaves 18.5 µs of margin. PAUSE is sent at once when the link leaves the up
state. It can wait behind a read frame on the wire (33.84 µs) and the partner then finishes the frame
it has started, so PAUSE leaves the device at most 35.5 µs after the drop and at most two frames
start after the drop. Three slots hold both, so with a partner that honours PAUSE no write frame is
lost during an outage of any length, including the fall-back tap sweep.

SDRAM
-----

The SDRAM runs at 100 MHz with 16 bits, 200 MB/s at its peak. A table word takes eight column cycles
(80 ns). One I/O costs the SoC's context write (4 words) and page-list writes (2 or 3 words), the
context fill at start (4 words) and one page-list line fill per region (16 words), about 27 words.
With 60 ns of row overhead per access group (assumed tRCD, tRP and CAS latency) and refresh, an I/O
costs about 2.54 µs of SDRAM time, so the table sustains at most 393,000 I/Os per second. Four ports
in both directions move 968 MB/s of data at line rate, so the smallest I/O that sustains line rate is
2,462 bytes, rounded up to five 512-byte blocks or one 4,096-byte block.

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
