#####################
Rate Run Record
#####################

.. sectnum::

Runs
====

``tb/top/run.sh line_rate line_rate_small`` ran the two rate scenarios of the top-level testbench
in Verilator 5.046. Each port runs a write stream and a read stream of back-to-back I/Os at once,
first with 512-byte and then with 4,096-byte blocks, with data offsets that move by 1,304 bytes
from I/O to I/O and metadata offsets 8 to 64 bytes below a page end (``tb/top/README.rst``,
section Rate Runs). ``line_rate`` has six I/Os of four frames in each stream, ``line_rate_small``
twenty-four I/Os of one frame. The bar is 98 % of line rate (122.9 MB/s of wire blocks) for every
stream. The write rate is the partner's frame rate, and it counts because every I/O ended good
with its data exact and no port sent PAUSE. The figures below come from commit e31a904, which
puts read requests ahead of write segments in each port's link queue (section Read Requests
behind Write Segments). The earlier record came from commit 7057820, where every stream passed
with the slowest read stream at 98.33 %, and the merges after it failed ``line_rate_small``.

The rates of the final run are given below, from the lowest to the highest stream of each kind.
The wall times are for the simulation alone, with the two runs side by side on a shared machine,
after a build of 119 s.

================  ============  ===================  ===================  ==========
Test              Block bytes   Writes               Reads                Wall time
================  ============  ===================  ===================  ==========
line_rate         512           99.99 to 100.01 %    100.00 %             177 s
line_rate         4,096         99.99 to 100.01 %    100.00 %
line_rate_small   512           99.99 to 100.01 %    100.00 %             185 s
line_rate_small   4,096         99.99 to 100.01 %    100.00 %
================  ============  ===================  ===================  ==========

The host link occupancy in the steady-state window is given below, as the share of columns that
carry packets, control words and COM. The budget column is the arithmetic of
``scripts/budgets.py`` for the same I/O length at its worst mix, which has two data and two PI
segments in every frame and the data offset that leaves an 8-byte write packet.

================  ============  ==============  ==============  =================
Test              Block bytes   Device to SoC   SoC to device   Budget (out, in)
================  ============  ==============  ==============  =================
line_rate         512           87.9 %          85.1 %          89.2 %, 86.4 %
line_rate         4,096         87.5 %          83.9 %          88.3 %, 85.8 %
line_rate_small   512           86.2 %          87.3 %          90.7 %, 89.4 %
line_rate_small   4,096         85.3 %          84.8 %          89.7 %, 88.9 %
================  ============  ==============  ==============  =================

Both runs keep 10 % headroom each way. The one-frame arithmetic at its worst mix does not keep it
from the device (9.3 %), which stays a known issue (section Link Headroom). On the same commit
the short set of the top-level testbench, the port and host link unit testbenches, ``make lint``
and ``make synth`` were run (section Checks of the Final Commit).

Failures and Fixes
==================

The first runs stopped short of line rate. Each step below was one run of ``line_rate_small``
(512-byte blocks) or ``line_rate``, and its outcome is given in the table at the end of the section.

Block segments. The resolver cut a frame's data into one segment per block, and the reference model
did the same, although the address split of the specification asks for one segment per page. In
the port queue read and write segments alternate, so the transaction layer could fold only the
block segments already queued into one read request. A read frame then needed up to nine requests,
the two tags of each region ran out, and the transaction layer waited for a completion in its plan
state. A probe of its states over 45,000 core cycles of the one-frame run gave:

.. code-block:: text

   PROBE cycles 45000 beats 22556 stall 93
   PROBE tl state 2: 13110      (S_PLAN, waiting for a read tag)
   PROBE tl state 6: 22282      (S_PAYLOAD)

The write frames of every port were then cut by a full receive FIFO at the ninth I/O
(``PORT_RESET`` entries), and the four-frame run stalled. With one segment per page (commit
b32badd) the plan state took 389 of 37,500 cycles.

Lane settings. The transport builder kept lane settings for two read I/Os, so three one-frame I/Os
could not fill the three merge slots, and reads ran at 71.5 %. A third set (commit 5796ba3) brought
them to 97.6 % to 99.5 %.

Read requests behind page writes. A write segment of a whole page holds the transaction layer for
up to 7 µs, and a read request could wait behind three of them. Read requests now go first among
the ports (commit b98ab15).

Table batches. The SoC model wrote the tables of eight I/Os of every stream at the same moment, so
512 table words entered the in-order SDRAM queue at once ahead of the page-list fills. The batches
are now staggered by one I/O from stream to stream (commit 6d29365). This alone did not raise the
slowest read stream, and the read-first turn did.

Entry order. With the read-first turn, the entry of one write I/O of port 0 landed 5.4 µs before
the entry of the I/O ahead of it in the same stream, and the stream, which looked for its entries in
I/O order, stopped. Each entry is now looked for among all entries of the phase.

The runs in order are given below. Where the testbench differs from the commit's, it is named.

========================================  ======================================================
State                                     Outcome
========================================  ======================================================
block segments (commit 63fc962)           ``line_rate`` stalls at the fourth write I/O of every
                                          stream; ``line_rate_small`` cuts write frames, reads
                                          80 %
page segments (RTL of b32badd, testbench  ``line_rate`` passes, every stream 99.99 % to
of 63fc962 with the probe)                100.01 %; ``line_rate_small`` reads 71.5 %
three lane settings (5796ba3)             ``line_rate_small`` reads 97.6 % to 99.5 %
staggered batches (RTL of 5796ba3,        reads 96.6 % to 100 %
testbench of 6d29365 without the entry
order)
read requests first (RTL of b98ab15,      reads 98.5 % to 100 %, one write entry out of I/O
same testbench)                           order stops its stream
entries in any order (6d29365)            ``line_rate_small`` passes
========================================  ======================================================

Read Requests behind Write Segments
===================================

The merges after commit 7057820 brought a register stage between each transport and its buffers,
the session-change drop of the transaction layer and, in commit 14e9e9f, a second stage beside
each port. ``line_rate_small`` then failed on read streams while ``line_rate`` still passed. The
merge commits on the main line were run one by one, each with its own testbench, as given below.

======================================  ====================================================
Commit                                  ``line_rate_small``
======================================  ====================================================
3716442 (RTL and testbench of 7057820)  passes, slowest read stream 98.33 % (512-byte
                                        blocks)
98a0677 (register stage merge)          fails, port 3 read 95.75 % (4,096-byte blocks),
                                        every other stream 99.63 % or more
373ef55 (session-change drop merge)     the same figures as 98a0677
14e9e9f (second stage beside the port)  fails, port 1 read 95.97 % (512-byte blocks)
======================================  ====================================================

The register stage was therefore the first failing change. Its stages add a few core cycles to
the open, completion and stream handshakes of a merge slot, which alone cannot cost 4 % of a
34 µs frame. A scratch probe of the builder and the transaction layer on commit 14e9e9f showed
where the time went. Port 1's read stream stopped for 14.3 µs after the frame at 812.3 µs, and the
frame that followed came from a merge slot whose four read requests left one link turn apart:

.. code-block:: text

   PROBE 1 770.800 issue slot 2 entry 31 blocks 8 credits 1
   PROBE L 805.132 req tag 24 port 1 slot 2 region 0 len 3944
   PROBE L 820.318 req tag 25 port 1 slot 2 region 0 len 152
   PROBE L 832.345 req tag 26 port 1 slot 2 region 1 len 56
   PROBE L 838.305 req tag 27 port 1 slot 2 region 1 len 8
   PROBE L 858.384 cpl tag 27 port 1 slot 2 len 8
   PROBE 1 858.477 complete slot 2

The transport fed its single link queue from read requests and write segments in turn. A write
segment waits for its turn among the page writes of all four ports at the transaction layer, which
can take most of a frame, so every read request behind it waited as well. The last request of the
frame left 33 µs after the first, and its completion then queued behind the page completions
of the other ports. With three merge slots each frame has about 70 µs from issue to its turn on
the wire, and the requests spread over half of it. The slowest read stream of commit 7057820
was already 98.33 %, so the small shift of the register stages was enough to push some frames
past their turn.

Read requests now go ahead of write segments in the port's queue (commit e31a904). The choice is
made between the heads of the two sources, so no request passes a write already queued for the
link. Reads are bounded by the merge slots, and the write streams stay at line rate in both runs.
Two other changes were tried in scratch builds of commit 14e9e9f and were not kept, as given
below.

=============================================  ============================================
Change                                         ``line_rate_small``
=============================================  ============================================
one write segment at a time, turns kept        fails, reads 96.47 % to 100 % (512-byte
                                               blocks), 95.54 % to 100 % (4,096-byte)
transmit buffer of 4,096 entries               fails, port 1 read 96.19 % (512-byte) and
                                               98.30 % (4,096-byte)
reads first, one write segment at a time       passes, every stream 99.99 % or more
reads first (commit e31a904)                   passes, every stream 99.99 % or more
=============================================  ============================================

Checks of the Final Commit
==========================

The checks run on commit e31a904 besides the two rate runs are given below. The long mode of the
top-level testbench was run by name without its two rate runs, which ran on their own.

========================================  ================================================
Check                                     Outcome
========================================  ================================================
``make tb`` (short set, ``JOBS=2``)       9 passed, 0 failed
long mode but the rate runs, ``JOBS=2``   46 passed, 0 failed
``tb/unit/port/run.sh``                   234 passed, 0 failed
``tb/unit/hostlink/run.sh``               46 passed, 0 failed
``make lint``                             clean
``make synth``                            47,958 LUT4, 4,455 CCU2C, 736 DPR16X4, 53,886 FF,
                                          162 DP16KD
========================================  ================================================

No synthesis of commit 14e9e9f was run, so the change in LUT4 and FF against commit 7057820
(46,844 and 50,348) belongs to the merges as a whole and was not split by commit.

Later Area Changes
==================

Several changes for routing touched the paths of the rate runs: the link segment stage became a single
entry and the second stages beside the ports were removed (commit 164296d), the MAC counters moved
into block RAM (commit d97b9b5, merged as 422d46c), and the transport's staging copies moved into
distributed RAM or were removed (commit a82ed32). The long mode of the top-level testbench, rate
runs included, was run with ``JOBS=3`` to ``JOBS=5`` where the table says so, and the rate runs alone on the others, as given below.

=======  ================  ============================================================
Commit   Long mode         Rate runs
=======  ================  ============================================================
164296d  48 passed         every read stream 100.00 %, every write stream 99.99 % or more
d97b9b5  48 passed         both pass, the percentages were not kept
a82ed32  48 passed         every read stream 100.00 %, every write stream 99.99 % or more
aa1644f  not run           every read stream 100.00 %, every write stream 99.99 % or more
28a8c67  not run           every read stream 100.00 %, every write stream 99.99 % or more
e0b4f9d  48 passed         every read stream 100.00 %, every write stream 99.99 % or more
53709eb  48 passed         every read stream 100.00 %, every write stream 99.99 % or more
=======  ================  ============================================================

The last four rows are the per-port copies (taken out again in 53709eb), the transport's registered segment ready, the wide
enables of the transport, host link and resolver, and the link PHY changes
(``runs/pnr/copies.rst``). Their link packet shares stayed within 84.4 % and 89.4 % each way.

Link Headroom
=============

The specification asks for 10 % headroom each way at line rate. With one-frame I/Os the earlier
arithmetic gave 9.2 % and 8.5 %. Counted from the timers of the link layer, the earlier rules gave
7.3 % and 5.8 %. The following changes were made, and ``doc/budgets.rst`` gives the arithmetic
after each:

* every ACK carries the credit limits, so an UPDATE that falls due while packets wait to be
  acknowledged goes out in the ACK;
* ACK and UPDATE wait up to 160 columns for more to gather, within the 256 columns that the replay
  buffer allows;
* the SoC writes the contexts and page lists of eight I/Os in two MWRs ahead of their starts.

The SoC-to-device direction now keeps 10.6 % at its worst mix. The device-to-SoC direction keeps
9.3 %, and its floor without any ACK or UPDATE is 90.0 % of the link, set by its own write packets,
read requests and completion entries. The target is therefore not met by this attempt, and shorter
packets (a transaction header without its four reserved bytes) are the next step. The final
one-frame run carried 0.4 % to 0.5 % of the columns in control words each way, 90 to 108 ACK and 0
to 7 UPDATE words in windows of 502 and 556 µs, and COM took 0.11 % to 0.17 %, against 0.8 % for
both in the arithmetic.

The protocol change is carried by the link RTL, the link partner, the reference model, the Murphi
link model (``make model``, runs/model) and the host link unit testbench, whose lost-credit case
now drops both UPDATE and ACK words. A scratch copy of the partner whose ACK carried a posted
header limit 100 below its last was caught by the other partner of the partner unit testbench
("ACK moves a limit back"), and one whose NAK and UPDATE words carried a nonzero unused byte
failed its checks on both ("NAK with nonzero unused bytes", "UPDATE with nonzero unused bytes").

Not Checked
===========

The runs are one seed of each scenario and cover 500 to 600 µs of steady state per block size.
Completion of the write I/Os out of I/O order on one port is legal under the specification, whose
ordering covers only an entry behind its own I/O's data, but its cause was not examined. The write
rate is the partner's, so a device that throttled writes through PAUSE would not show in it. The
SoC's read latency is the partner's 2 µs, and no run varied it. The 16-byte PI of the field upgrade
was not run. The probes of the transaction layer, of the builder and of the link were scratch
additions and are not kept. The read-first turn was run with the partner's fixed 2 µs read latency
only, so how much of the three merge slots' margin is left for a slower SoC was not measured.
