#############################
Out-of-Context Unit Timing
#############################

Each core unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and routed with
``nextpnr-ecp5 --out-of-context --placer static`` by ``scripts/ooc_all.sh`` (through
``scripts/ooc.sh``), on the RTL of commit 62dec62, two seeds side by side. The target is a third
above the 75 MHz core clock, so that the whole device can take back the margin. The routed figures
are given below. The xport figures include its two protection lanes.

=============  =========  =========  =====  ===============  ===============
Unit           LUT cells  FF         EBR    Seed 1 (MHz)     Seed 2 (MHz)
=============  =========  =========  =====  ===============  ===============
pi_lane        683        266        0      114.40           117.48
split_merge    2,577      1,393      13     117.33           118.15
xport          5,048      4,504      2      105.78           105.19
resolver       2,155      2,240      16     122.34           121.67
ctx_cache      3,759      1,279      16     97.81 (miss)     105.71
=============  =========  =========  =====  ===============  ===============

Every unit but ctx_cache on seed 1 meets 100 MHz. The ctx_cache path that misses runs from the
stage-3 outcome into the stage-4 state register (10.22 ns, 7.68 ns of it routing), so the unit has
no margin left for the whole device.

The MAC, the host link and the table controller hold DDR, delay or I/O-register cells, which
nextpnr refuses out of context. They were first timed during their design in wrappers with fabric
stand-ins for those cells: the MAC at 174.7 to 186.1 MHz on ``rgmii_rxc``, 195.6 to 205.3 MHz on
``clk_port_tx`` and 116.3 to 130.8 MHz on ``clk_core``; the host link at 142 to 147 MHz on its
125 MHz clocks and 92.5 to 95.8 MHz on ``clk_core``; the table controller at 108.3 to 116.9 MHz on
``clk_sdram`` against a 133 MHz target and 103.6 to 111.6 MHz on ``clk_core``. The stand-ins are
now part of ``make ooc`` (``scripts/ooc/stand_ins.sv``), and the section on the table controller
and the host link below gives the figures it
reports for the host link and the table controller.

The sizes are well above the plan's estimates for the xport (1,500 LUTs and two lanes of 900),
split_merge (1,500), ctx_cache (2,500) and the host link (4,500 estimated, 11,719 measured). The
estimates are kept as they are and the differences are listed in the README.

Context Cache, Outcome in Stage 4
=================================

The miss of seed 1 ran from the stage-3 syndrome parts through the corrected fields, the start
checks and the outcome into ``s4_new_state``, ten LUT levels in one cycle:

.. code-block:: text

   Source s3_syndrome_parts_TRELLIS_FF_Q_71.Q
   Sink   s4_new_state_TRELLIS_FF_Q_1.DI
   2.54 ns logic, 7.68 ns routing
   Max frequency for clock 'clk': 97.81 MHz (FAIL at 100.00 MHz)

Stage 3 now registers the start check, the lookup match and the ECC flags, and stage 4 decodes the
outcome from those few bits before it writes the set entry back. The write back, the response and
the set interlock stay in stage 4, as the pipeline model has them, so no stage was added and the
behaviour is unchanged (context cache unit test, 3,331 checks). The unit was run again from commit
7b25e44 with the same script, on two seeds side by side, and the tree before it (commit ef6f38a)
gave the old figures again. The path that limits it now runs from the
stage-0 request through the tag RAM into the stage-1 tag match (9.29 ns on seed 1).

=============  =========  =====  =============  =============
Context cache  LUT cells  FF     Seed 1 (MHz)   Seed 2 (MHz)
=============  =========  =====  =============  =============
before         3,759      1,279  97.81 (miss)   105.71
after          3,793      1,274  107.62         109.28
=============  =========  =====  =============  =============

The other units were not run again, and the whole device has not been placed with this change.

Host Link, Session Change Rules
===============================

The rules that drop the work under way at a session change add terms to the transaction layer's
state machine, so the host link was run alone with ``scripts/ooc.sh`` and the fabric stand-ins,
on the RTL of commit f6596cb and on the main line before it (commit d952a75). The figures are
given below. LUT4 and FF are counted before packing.

==============  =======  =====  ==================  ==================
Host link       LUT4     FF     clk_core (MHz)      link_rx_clk (MHz)
==============  =======  =====  ==================  ==================
before, seed 1  9,823    5,943  92.82 (miss)        116.47 (miss)
after, seed 1   9,882    5,945  97.38 (miss)        109.10 (miss)
after, seed 2   9,882    5,945  91.98 (miss)        109.13 (miss)
==============  =======  =====  ==================  ==================

The change costs 59 LUT4 and leaves ``clk_core`` in the range of the earlier runs. The limiting
``clk_core`` path runs through the read coalescing compare of the transmit side into its state
register, and ``link_rx_clk`` misses its 166.7 MHz target on both trees. Seed 2 of the main line
was not run, and neither tree meets the targets of the host link clocks.

Table Controller and Host Link
==============================

Both units were run with the stand-ins of ``make ooc``, each clock at a third above its own
(``clk_sdram`` and its shifted copy at 133.3 MHz, ``clk_core`` at 100 MHz, the host link clocks
at 166.7 MHz), two seeds side by side. The first run is of commit d952a75, the later ones of the
commits named in the tables. The figures are the routed ones.

Before the change, the table controller missed both of its clocks. On ``clk_sdram`` the command
decision compared the spacing counters with zero and the access row with the open row, and the
chosen command then loaded the counters again through their carry chains:

.. code-block:: text

   Source u_sequencer.access_word_TRELLIS_FF_Q_10.Q
   Sink   u_sequencer.state_..._TRELLIS_FF_Q.DI
   9.18 ns, 3.18 ns logic, 14 hops
   Max frequency for clock 'clk_sdram': 108.91 MHz (FAIL at 133.32 MHz)

On ``clk_core`` the flash range check of a command (a 25-bit sum of its address and byte count)
ran in the cycle of the register request into the engine start and the trial boot sequence
(12.67 ns, 29 hops, 78.92 MHz on seed 1). The sequencer now keeps a registered zero flag beside
each counter and a registered row hit, and the flash command is taken into registers with the
outcome of its check and started or refused in the next cycle. Each registered flag has a
simulation assertion that compares it with the counter or the open row in every cycle. The unit
bench reads a burst across an SDRAM row, which the earlier tests never did, and the assertion
fails on a row hit that misses the row change.

The table below gives the table controller's figures.

==============  =========  =====  ====  =============  =============  =============  =============
Table ctrl      LUT cells  FF     EBR   clk_sdram s1   clk_sdram s2   clk_core s1    clk_core s2
==============  =========  =====  ====  =============  =============  =============  =============
d952a75         3,524      1,879  2     108.91 (miss)  107.28 (miss)  78.92 (miss)   82.86 (miss)
c11baa9         3,544      1,929  2     143.99         146.33         111.79         109.42
210e47e         3,402      2,032  4     151.45         136.69         110.47         101.52
==============  =========  =====  ====  =============  =============  =============  =============

Commit 210e47e moves the register bus's copy of the peer table into block RAM. Its ``clk_core``
path on seed 2 now runs from the flash data buffer's block RAM output through the byte select
into the SPI transmit byte (9.85 ns, 6.09 ns of it logic), which was already in the design.

The host link's ``clk_core`` side missed on both seeds. The data link receiver advanced its four
stages on the transaction layer's ready, which the transaction layer derives from the packet type
of the column it is offered:

.. code-block:: text

   Source u_dll.u_rx.out_data_TRELLIS_FF_Q_19.Q
   Sink   u_dll.u_rx.next_mask_TRELLIS_FF_Q_3
   through u_tl_rx.is_completion, u_tl_rx.rx_good, u_dll.u_rx.advance
   10.77 ns, 2.69 ns logic, 10 hops
   Max frequency for clock 'clk_core': 92.82 MHz (FAIL at 100.00 MHz)

Stage 3 now keeps a column that is not taken, and the column behind it moves into a holding
register while the stages before it go on for one cycle. The advance of those stages is then the
holding register's empty flag, and the ready only loads stage 3. The transmit side compares the
FIFO level a cycle early with a limit one lower (12 instead of 13), which gives the same bound
because at most one column is pushed a cycle, and the transaction layer keeps the sums of a read
request beside it. Both have simulation assertions against the old expressions, and the host link
bench gained a case with two contiguous read segments, without which the coalescing assertion
never ran.

The table below gives the host link's figures. The link clocks are reported against 166.7 MHz;
they run at 125 MHz.

============  =========  =====  ====  =============  =============  ===============  ===============
Host link     LUT cells  FF     EBR   clk_core s1    clk_core s2    link TX s1/s2    link RX s1/s2
============  =========  =====  ====  =============  =============  ===============  ===============
d952a75       12,209     5,943  8     92.82 (miss)   98.88 (miss)   149.01/152.95    116.47/116.29
a9feb46       12,466     6,100  8     108.70         110.82         151.49/150.20    130.14/128.78
aa997a5       12,643     6,214  8     88.31 (miss)   91.45 (miss)   156.89/147.49    113.68/118.19
886dfa2       12,390     6,495  8     96.30 (miss)   92.03 (miss)   204.42/179.53    163.37/162.39
============  =========  =====  ====  =============  =============  ===============  ===============

The last two rows are described in section Host Link Clocks.

The host link's ``clk_core`` paths that limit it now run from the source select of the
transaction layer through the segment view into the registered request sums (9.20 ns and
9.02 ns). The holding register and the sums cost 257 LUT cells. The link receive clock meets
125 MHz by 3 to 4 % and no more, in the 8b/10b code check of the lanes, which this change does
not touch.

Context Cache and Port after the Area Changes
=============================================

The context cache's tag RAM and each port's peer table moved from distributed RAM into block RAM
(runs/area). The first version of the tag RAM was addressed with the set that stage 0 takes, which
waited for the set interlock of the later stages, and the unit fell to 100.21 and 94.52 MHz. The
RAM is now read in every cycle with the set that stage 0 would take, and a request that stays in
stage 0 keeps its entry in a register (commit 2cd322c, 103.68 and 100.93 MHz). The RAM output
arrives about 5 ns into the cycle (``clk-to-q 5.05`` in the report), so commit 6b5e90c makes the
choice between it and the registered entries per tag bit, in the LUT of its compare, and forms the
RAM address from one-hot grants. The figures below are of commits 6b5e90c and e118e43.
``split_merge``, unchanged since its PI buffers moved into block RAM, was run again on commit
50c9322.

=============  =========  =====  =====  ===============  ===============
Unit           LUT cells  FF     EBR    Seed 1 (MHz)     Seed 2 (MHz)
=============  =========  =====  =====  ===============  ===============
ctx_cache      2,246      1,376  18     107.18           110.42
xport          5,172      4,484  4      111.68           110.68
split_merge    1,917      1,453  17     110.12           110.60
=============  =========  =====  =====  ===============  ===============

The context cache's limiting paths now run from the tag RAM output through the per-bit compare
into the stage 1 match (9.33 ns, 6.09 ns of it logic with the RAM) and from the requester state
through the grant into the RAM address (9.06 ns). A version that compared each source of the entry
on its own before the choice, without kept nets, was slower (92.52 and 96.15 MHz) and was not
kept.

``make ooc`` was run in full on commit ad0c577, with the context cache of commit 2cd322c. It
reproduced every figure of the same RTL given above exactly, and the target fails only on the host
link's link clocks. The run gave the figures below (MHz, seeds 1 and 2).

=============  ======================================================================
Unit           Routed maximum frequency
=============  ======================================================================
pi_lane        114.40, 117.48
split_merge    110.12, 110.60
xport          111.68, 110.68
resolver       123.46, 126.77
ctx_cache      103.68, 100.93
gmac           rgmii_rxc 189.29, 201.49; clk_port_tx 194.97, 204.79; clk_core 146.82, 146.41
hostlink       clk_core 108.70, 110.82; link TX 151.49, 150.20 (miss); link RX 130.14, 128.78 (miss)
table_ctrl     clk_sdram 151.45, 136.69; clk_core 110.47, 101.52
=============  ======================================================================

None of these changes has been placed in the whole device.

Host Link Clocks
================

The host link's own clocks must meet a third above 125 MHz out of context, 166.7 MHz. The host
link entry of ``make ooc`` (``scripts/ooc.sh`` with the stand-ins, seeds 1 and 2) was run on the
main line at commit aa997a5 and on commit 886dfa2, which changes only the link PHYs, the 8b/10b
halves and ``async_fifo``. The routed figures are in the host link table above (rows aa997a5 and
886dfa2).

On aa997a5 the receive clock was limited by the comma search of each lane, whose four 7-bit
compares, priority and bit phase fed the enable of the phase register in the same cycle. The
transmit clock was limited by the prepare half of the encoder, which a case on the byte mapped to
six LUT levels, and by the pop of the transmit FIFO, which waited for the synchronized up level,
the fetch decode and the empty compare:

.. code-block:: text

   Source u_rx_phy.g_lane[10].u_lane.history_TRELLIS_FF_Q_12.Q
   Sink   u_rx_phy.g_lane[10].u_lane.phase_TRELLIS_FF_Q_2.CE
   2.33 ns logic, 6.47 ns routing
   Max frequency for clock  'link_rx_clk': 113.68 MHz (FAIL at 166.72 MHz)
   Source u_tx_phy.g_pair[4].pair_data_TRELLIS_FF_Q_3.Q
   Sink   u_tx_phy.g_pair[4].u_encoder.p_unbalanced6_TRELLIS_FF_Q.DI
   Max frequency for clock 'pll_link_250': 156.89 MHz (FAIL at 166.72 MHz)

The comma search now registers its result (found, absolute bit phase, candidate) and the phase
follows a cycle later. The emit offset is kept in its own register, and a comma taken in candidate
*j* sets it to *j* + 2. The encoder and decoder halves and the 6b code classes are tables filled
during elaboration. As a case statement the decoder became a ROM, and synthesis moved its code
register behind it into the cycle of the lane select. The pairing check of the 8b/10b code is
finished in the code stage. The deskew entries carry a COM flag, each lane's faults are registered
before the lock loss, and the column decision, the sweep window edges, the tap load, the timer
limits, the tap centre and the transmit fetch, COM-due flag and training levels are registered.
``async_fifo`` registers its empty and full flags from Gray compares of both outcomes of a pop or
push. Each registered flag has a simulation check against the expression it replaces. The
encoder, the decoder and the class stage were proved equal to the old RTL with a Yosys SAT
miter, which fails with one table entry changed.

The lane latency, the sweep windows and the columns to the core are unchanged. Lock loss reaches
the training state machine a cycle later, the deskew buffers follow the training states a cycle
later, and a phase change, a tap load after the restore or the sweep, and the quick-retrain and
restore time-outs act a cycle later. The centre of the swept taps takes three cycles per lane
instead of two.

On 886dfa2 the transmit clock meets 166.7 MHz on both seeds. The receive clock misses by 2 to 3 %.
Its limiting paths run from the received code through the class table into the registered pairing
flags (6.12 ns, six LUT levels), and from the judge state into the tap register (6.16 ns). The
table maps to three LUT levels when it is synthesized alone, so the extra levels come from the
mapping of the whole unit, whose longest paths are in ``clk_core``. ``clk_core`` is below 100 MHz
on both trees (88.31 and 91.45 MHz before, 96.30 and 92.03 MHz after, from the data link layer's
credit limits into its word register), which this change does not touch. The change costs 281
flip-flops and saves 253 LUT cells. The whole device has not been placed with it, and the other
units were not run again.

Transport, Handshakes off the Wide Enables
==========================================

In the routed device the transport held about 1,400 of the ``clk_core`` endpoints that missed
13.33 ns. Most were clock enables of wide registers (the held write segment, the read segment, the
resolve request, the block counters and the looked-up context fields), each reached from a
handshake of another unit through one long net and several LUT levels. Out of context the xport
had fallen to 88.28 and 93.82 MHz on commit aa997a5, below its 100 MHz target, with the two
critical paths below.

.. code-block:: text

   seed 1  u_receive.u_outstanding.read_ptr -> u_receive.held LSR    11.33 ns, 2.69 logic, 10 cells
   seed 2  u_build stream head -> issue -> u_build.resolve_req CE    10.66 ns, 2.33 logic, 10 cells

Each wide register now loads whenever its content is free, and only its valid waits for the
handshake. The held write segment loads the resolver answer while it is empty, and a normal answer
is taken only then, one cycle after the previous segment leaves. The read segment register does
the same. The context fields load on every cycle that their lookup is awaited, the resolve request
and slot fields while their request and slot are free, and the report entries of transmitted
frames while their entry is empty. The block counters of a read I/O advance on the local part of
the issue decision, because an I/O that ends in that cycle is left by the builder and its counters
are not read again. The transmit lane's reference tag adders read the streaming frame's own slot,
and a failed head has a read port of its own. The queue chooses a completion's failing block from
the registered status instead of behind the row RAM output. No flip-flop was added.

The routed figures of commit a9c30ab are given below, with those of commit aa997a5. They come from
``scripts/ooc.sh`` (xport with its two lanes, 100 MHz, seeds 1 and 2), with the worst path of each
endpoint register taken from the routed delays.

=========================  ================  ================
Run                        aa997a5           a9c30ab
=========================  ================  ================
Seed 1 (MHz)               88.28             111.07
Seed 2 (MHz)               93.82             109.76
LUT cells, FF              5,405, 3,494      5,452, 3,494
Endpoints over 9 ns, seeds  386, 249          12, 9
=========================  ================  ================

The worst path into each changed register on seed 1 is given below, in ns and cells (LUT, carry
and RAM cells with the start flip-flop).

=====================================  ==================  ==================
Endpoint                               aa997a5             a9c30ab
=====================================  ==================  ==================
``u_receive.held`` enable              10.36, 11           7.13, 7
``u_build.read_seg`` enable            9.10, 8             2.92, 1
``u_build.resolve_req`` enable         10.73, 10           4.04, 2
``u_build.current_left`` enable        10.25, 10           5.67, 4
``u_build.current_next`` enable        10.06, 10           5.18, 4
``u_build.slot_entry`` enable          10.09, 10           2.46, 1
``u_build.u_lane.ref_expected`` data   11.09, 37           7.99, 33
``u_build.u_lane.ref_out`` data        10.91, 37           7.98, 35
``u_build.handed_count`` data          9.35, 20            3.62, 12
``u_build.wire_frame`` enable          8.72, 9             3.65, 3
``u_receive.control_length`` enable    8.55, 9             2.03, 1
``u_queue.end_block`` data             9.04, 4             7.81, 2
=====================================  ==================  ==================

The remaining held enable of 7 cells is its ``frame_last`` bit alone, which an error answer still
sets. The other 95 bits take their enable straight from ``held_valid``, and the 205 context field
bits from ``lookup_wait``. Out of context the context answer valid is a port, so the gain on the
long net from the context cache is not seen here. The limiting paths are now inside the receive
lane (9.00 ns into ``next_beat``) and from the write answer through the outstanding queue into the
command queue's event write (9.11 ns). The whole device has not been placed with these changes.

The answer taken one cycle later costs no rate. On commit a9c30ab ``tb/top/run.sh line_rate
line_rate_small`` kept every read stream at 100.00 % and every write stream at 99.99 to 100.01 % of
line rate, with no PAUSE frame, and the short set, the port unit testbench (245 tests) and the
scenarios of aborts, busy sets, SoC reboot, transmit and core resets, link drops and read errors
passed.

Host Link and Resolver, Core-Side Enables
=========================================

The host link's ``clk_core`` side had fallen to 88.31 and 91.45 MHz on commit aa997a5. Its worst
paths ran from the credit limits, the clear of the data link layer and the ports' payload
handshakes into the enables of wide registers (the transmit tail and column, the transaction
layer's packet length and buffer offset, the resolver's output and fill words). The changes of
commits e8704e6 to 6d053a9 load those registers while free, keep the credit limits, the UPDATE
timer compares, the sequence counts and the completion-queue flags as registers beside their
counters, split the LCRC data term into two halves, and compare read coalescing per port before
the port multiplexer. Each registered flag has a simulation check against the expression it
replaces. The routed figures of the entries of ``make ooc`` (stand-ins, two seeds) are given
below.

============  ===================  ===================  ===================  ===================
Commit        Host link clk_core   Link TX              Link RX              Resolver
============  ===================  ===================  ===================  ===================
aa997a5       88.31, 91.45         156.89, 147.49       113.68, 118.19       131.86, 135.78
3607a36       102.94, 99.92        158.86, 152.42       115.61, 111.28       131.98, 130.51
6d053a9       99.75, 95.68 (miss)  148.52, 146.39       111.46, 117.87       as 3607a36
============  ===================  ===================  ===================  ===================

The spread between commits 3607a36 and 6d053a9, whose later changes are small, shows about 4 MHz
of seed noise. The link clock figures of this branch do not include the PHY changes of commit
886dfa2, which were made beside it. The host link's ``clk_core`` still misses 100 MHz on seed 2.
Its remaining paths run from read coalescing into the request sums (about 10.1 ns), into the data
link layer's receive bookkeeping, and into the receive stage that waits for the transaction
layer's ready, which is decoded from the packet type inside ``link_tl_rx``. No testbench makes a
read coalesce, so the per-port compare is seen only by its simulation check.

The host link of the merged main line (commit e0b4f9d, with both the PHY changes of 886dfa2 and
the core-side changes above) was run again with the same entry. The figures are given below.

============  ===================  ===================  ===================
Seed          clk_core             Link TX              Link RX
============  ===================  ===================  ===================
1             100.80               199.68               152.49 (miss)
2             102.50               193.27               181.46
============  ===================  ===================  ===================

The receive clock still misses 166.7 MHz on seed 1, so the host link's own clocks do not yet meet
the third above their clock on both seeds.

Transport, Decisions Registered Ahead
=====================================

The placements of commit 3ea7ca3 estimated ``clk_core`` at 57 to 65 MHz, and many of the worst
paths in the transport started at the read pointer of the builder's lane frame list, at the order
pointer of the streaming frames, or at the receive parser's and commit's states. They ran through
the drop decision of the frame at the lane output, the MAC's ready and the split start into the
lane's output ready, the handed count, the wire push and the enables of the lanes' settings and
the commit fields. The changes of commits c5529d5 to 20b4cb7 keep those decisions in registers
computed a cycle ahead, or let the registers load while free.

* The drop flag of the lane output frame is registered from the drop flags' next values, and the
  head slot of the streaming order from the order entry that the pointer will name.
* The handed count advances one cycle after the frame end, and the match of the next MAC report
  with each waiting frame is a registered flag.
* The lanes' settings and block counters load on every idle cycle, their output and skid
  registers whenever they are free, and their result on every cycle.
* The commit fields and the entries of free split slots load while free, and the peer address
  outside the start state.
* The guard restart is a first-beat flag beside the beat count.

Each registered value has a simulation check against the expression it replaces, and each check
was seen to fail on a planted fault. The routed figures of ``scripts/ooc.sh`` (xport with its two
lanes, 100 MHz) on commits 95a5b32 and 20b4cb7 are given below.

==========================  ======================  ======================
Run                         95a5b32                 20b4cb7
==========================  ======================  ======================
Seed 1 (MHz)                109.06                  118.57
Seed 2 (MHz)                105.71                  112.49
LUT4, CCU2C, FF             3,518, 466, 3,494       3,533, 471, 3,502
==========================  ======================  ======================

The worst paths before and after are given below.

.. code-block:: text

   95a5b32 seed 1  build order head -> failed head -> wire push -> report flags     9.17 ns, 9 LUTs
   95a5b32 seed 2  lane reference tag -> verdict -> cut -> lane output beat         9.46 ns, 10 LUTs
   20b4cb7 seed 1  receive lane state -> rx_ready -> header take -> request flags  8.43 ns, 8 LUTs
   20b4cb7 seed 2  queue end state -> row RAM read address enable                  8.89 ns, 8 LUTs

Out of context the MAC's ready and the context answer are ports, so the long nets of the whole
device are not seen here. The placed estimates of seed 1 (``scripts/placed_paths.py`` before
routing) on commit 95a5b32 and on the RTL of commit 4c4adbc had 22 and 13 of their 40 worst paths
above 8 ns. The whole device has not been placed with these changes.


Table Queue, Resolver Fills and Sweep, Context RAM Write Enables
================================================================

The placed whole device showed ``clk_core`` paths in three units whose delay was 75 to 90 %
routing. In the table queue the window request valid, decoded from the register bus's holder and
state, went through the round-robin grant to the enable of the 94 staging flip-flops and to the
ready of the resolvers' request stages. In the resolvers both answer registers had been merged into
one, so one resolver's copy addressed the other's entry RAMs across the die, and the sweep's active
flag fed the release readies beside the ports. In the context cache the RAM write enables took the
stage 4 decision decode and the fill FIFO's pointer compare.

The window valid now comes from two registers loaded with their next value, the staging fields load
in every open cycle, and the round robin forms the port number before it decodes the grant. The
answer register of the fill tracker carries keep, and the entry RAM writes leave from registers a
cycle later with an address copy per cache. The release readies are registers, and the sweep's slot
and owner load while no release is active. The context RAM write enables are registers. Every
precomputed value has a simulation assertion against the expression it replaces.

Each unit was run by hand with the ``scripts/ooc_all.sh`` entry on seed 1 only, on the RTL of
commit 95a5b32 and of the changes. The table below gives the routed figures and, from
``scripts/placed_paths.py`` on the same placements, the worst estimate of the endpoints that were
changed.

============  ===========================  ============  ============  ===============  ===============
Unit          Endpoints                    Before (ns)   After (ns)    Before (MHz)     After (MHz)
============  ===========================  ============  ============  ===============  ===============
table_ctrl    staging registers, CE        9.30          3.86          112.50           112.60
table_ctrl    staging registers, DI        7.80          7.53
resolver      entry RAM address, WE        7.25          3.94          131.98           125.52
ctx_cache     context RAM WE, byte enable  8.88          3.87          105.65           106.01
============  ===========================  ============  ============  ===============  ===============

The worst routed path of each unit is the same kind before and after, none of them in the changed
logic: the flash buffer read into ``tx_data`` for the table controller, the frame fields into the
stage 2 segment for the resolver (its drop from 131.98 to 125.52 MHz is 0.4 ns more routing on that
unchanged path) and the tag RAM address of the context cache after the change. The table
controller's ``clk_sdram`` went from 144.13 to 147.04 MHz, but one intermediate run of the changed
RTL gave 128.63 MHz against its 133.3 MHz target in the unchanged sequencer, so that clock varies by
more than the change between runs. The second seed was not run, and the whole device was not placed
on these changes.


Completion Entry Words
======================

Commit c7d7e15 sends a completion entry through the segment stages as the entry and two word
segments (``runs/pnr/entries.rst``), which changes the transport's segment multiplexer and the
transaction layer's ring word choice. The two units were run again with their
``scripts/ooc_all.sh`` entries on seeds 1 and 2. The routed figures are given below, against the
last runs of each unit.

==========  =========================  ===================  ===================
Unit        Clock (target)             Before (MHz)         c7d7e15 (MHz)
==========  =========================  ===================  ===================
xport       clk (100)                  118.57, 112.49       113.30, 119.03
hostlink    clk_core (100)             100.80, 102.50       109.05, 104.76
hostlink    link TX (166.7)            199.68, 193.27       174.31, 187.93
hostlink    link RX (166.7)            152.49, 181.46       169.58, 175.81
==========  =========================  ===================  ===================

The transport's figures are those of commit 20b4cb7 and the host link's those of commit e0b4f9d.
Every clock now meets a third above its target on both seeds, the link receive clock included. The
worst transport path of seed 1 runs from the receive side's outstanding-read pointer into the
segment stage's valid (8.83 ns), and that of seed 2 from the frame block count through the frame
limit adder. The host link's worst ``clk_core`` paths start in the receive data link layer (seed 2)
and in the transaction layer's grant (seed 1).


Host Link, Receive Column Stages
================================

Full-size placements put the receive lanes at the right edge and the receive column FIFO with the
data link layer at the left, and the worst ``clk_link_rx`` paths ran from the training state of
the receive PHY into the FIFO's write logic (9.32 ns, 7.88 ns of it routing), because the column
push was decoded from the state. Commit fdf111b registers the column push and data in the PHY and
adds two plain flip-flop stages before ``u_rx_fifo``. The overflow is taken beside the FIFO and
returns to the PHY over three registers. The tap move of each lane, the sweep verdict, the last
restore entry and the end of the tap load are registered from the cycle before, each lane takes
its own copy of the tap load and the window start, and its lock and window checks take copies of
the code flags. The host link entry of ``make ooc`` (``scripts/ooc.sh`` with the stand-ins, seeds
1 and 2) gave the routed figures below, against the main line at commit b79ac41.

==========  ======================  ================  ======================  ===============
Commit      clk_core (100)          Link TX (166.7)   Link RX (166.7)         LUT4, FF
==========  ======================  ================  ======================  ===============
b79ac41     103.83, 96.26 (miss)    203.09, 172.65    158.18 (miss), 170.97   10,153, 6,876
fdf111b     103.57, 107.20          200.40, 200.80    185.29, 178.76          10,120, 7,250
==========  ======================  ================  ======================  ===============

On b79ac41 the receive clock of seed 1 was limited by the training state's next-state logic (6.32
ns, six LUT levels). On fdf111b the limiting paths are the 8b/10b class table of a lane (seed 1,
5.40 ns) and the deskew buffer heads into the registered COM flags (seed 2, 5.59 ns), which the
change does not touch. ``clk_core`` is unchanged logic, and its miss on seed 2 of b79ac41 is seed
noise.

A version that also registered the lanes' realign from the training state's next value fell to
154.89 and 146.26 MHz on the receive clock, because synthesis shared that next-state logic with the
state register and the path through it grew to eight LUT levels. Realign therefore stays a decode
of the state, and each lane's existing copy takes it a cycle later as before. Copies with keep on
their wire declarations were merged by synthesis, so each copy, and the code register that the lane
copies, carries keep on its ``always_ff``. Out of context the stand-in for DELAYF drops the tap load
and tap move, so their copies are timed only in the whole device, which has not been placed with
this change.
