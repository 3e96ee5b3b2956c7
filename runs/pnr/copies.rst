##################################################
Per-Port Copies, Wide Enables and Block RAM Bands
##################################################

The routed seed of ``routed.rst`` (run r6h3t, commit 1fbda06) was timed again from its routed net
delays with the path script of ``scripts/placed_paths.py`` (``make routed-paths RUN=...``), so
that more than one path per clock could be seen. 2,354 ``clk_core`` endpoints were over 13.33 ns, 202 of
them over 16 ns, and 1,651 of the 2,354 were clock enables. The transport held 1,400 of them
(builder 707, receive path 439, segment stage 213), the data link layer 188 and the split and
merge banks about 210. Two of the script's paths are given below. Its figures run up to 0.4 ns
above nextpnr's own, which gave 18.25 ns for the first::

    18.60 ns  logic  2.27  routing 16.33  8 cells
      from g_port[3].u_xport.u_queue.g_state[3].memory.1.0_DO_LUT4_D_Z_..._TRELLIS_FF_Q.Q
      to   g_port[3].u_xport.u_build.read_seg_TRELLIS_FF_Q_61.CE
    15.57 ns  logic  0.82  routing 14.76  1 cells
      from g_port[2].u_split_merge.u_merge_pi.memory.0.0_ADA6_TRELLIS_FF_Q.Q
      to   g_port[3].u_split_merge.u_merge_pi.memory.0.0.ADA6

Causes
======

Three causes were found in the netlist.

* Synthesis merges registers with the same inputs. Each port registered the same completion
  writes, status lines and peer-table writes, so one register drove all four ports' loads across
  the die. 855 flip-flops of the routed seed fed more than one port, among them the merge
  banks' address registers (one flip-flop at X31/Y67 drove block RAM address pins from X53 to
  X118).
* The transport's segment stage took the link's ready in the same cycle, so the far stage's ready
  reached the builder's read segment through the grant (the worst path, 18.25 ns, of which
  16.33 ns routing).
* Skid buffers loaded their data registers on ``in_valid && in_ready``, so a handshake from
  another unit reached the enable of every data register.

Fixes
=====

The fixes are given below. Each kept every function, and the unit suites, the short set of the
top-level testbench and both rate runs passed on each (every read stream 100.00 %, every write
stream 99.99 % or more).

=======  ============================================================================
Commit   Change
=======  ============================================================================
aa1644f  ``pipe_register`` takes KEEP; each port has its own copy of the link and table
         status lines, the peer-table writes and the context answer; the completion
         writes of each port are kept apart; the segment stage is a one-entry skid
         buffer with a registered ready
28a8c67  skid buffer data registers load whenever their entry is free; the segment
         multiplexer selects on the sources' valids
886dfa2  link PHYs: registered comma search, table-built 8b/10b halves, registered
         training decisions, registered FIFO flags (``runs/ooc``)
c766c8b  transport: wide registers load while free, their valids wait for the
         handshake (``runs/ooc``)
6d053a9  data link layer, transaction layer and resolver: wide registers load while
         free, credit and queue decisions kept as registers (``runs/ooc``)
3ea7ca3  the per-port copies of aa1644f taken out again (section Shared Lines Again)
=======  ============================================================================

Synthesis of commit 28a8c67 gave 43,585 LUT4, 3,993 CCU2C, 940 DPR16X4, 46,874 FF and 166
DP16KD, against 43,610, 3,996, 940, 44,947 and 166 on commit 1fbda06. The copies cost 1,927
flip-flops.

Block RAM Bands
===============

``scripts/ebr_rows.py --bands`` (``make ebr-bands``) puts each port's 26 block RAMs in a band of 13
columns below its RGMII pins in the two upper rows, and the other units' RAMs in the two lower
rows. The middle 80 % of each transport's cells then spanned 29 to 54 columns (run b3), where
the rows of commit 1fbda06 had spread them over 50 to 73 (run r6h3t). The placements used less wire but were estimated slower, and router2
stalled on every one. Its overuse sat in the middle columns (x 36 to 72) from top to bottom, on
reset, enable and context-answer nets. The runs are given below.

=====  =======  ================  ============  ============  ======================
Run    Commit   Block RAM sites   Wire length   clk_core      Least overuse
                                                (MHz, placed) (iteration)
=====  =======  ================  ============  ============  ======================
b1     aa1644f  bands             549,673       40.50         8,703 (49)
b2     aa1644f  bands             549,226       41.95         5,193 (55)
b3     aa1644f  bands             549,968       45.91         6,507 (48)
b4     aa1644f  bands             550,780       40.50         10,529 (34)
c1     28a8c67  bands             551,034       44.71         11,056 (38)
c2     28a8c67  bands             550,664       44.73         9,116 (43)
c3     28a8c67  bands             546,172       45.17         9,657 (44)
o1     28a8c67  rows of 1fbda06   571,779       52.54         6,323 (57)
o2     28a8c67  rows of 1fbda06   575,732       48.76         7,600 (62)
o3     28a8c67  rows of 1fbda06   570,776       45.29         7,556 (68)
o4     28a8c67  rows of 1fbda06   567,377       48.74         2,009 (87)
=====  =======  ================  ============  ============  ======================

Two placements with the floorplan regions of ``floorplan.rst`` and the bands (f1, f3, commit
aa1644f) were at 42,684 and 45,741 overused wires after 10 and 11 iterations and were stopped.
The bands were therefore dropped, and ``constraints/ebr_rows.csv`` holds the rows of commit
1fbda06 again (commit 19effdc).

Wide Enables and Later Netlists
===============================

The transport, host link and resolver changes (``runs/ooc``) were merged as commits b2f2d32 and
e0b4f9d. Synthesis of e0b4f9d gave 43,891 LUT4, 3,974 CCU2C, 976 DPR16X4, 47,292 FF and 166
DP16KD (60,060 logic cells placed, 71.8 %). Commit 988bbdd differs from b2f2d32 only by the
FIFO flag's start value and gives the same netlist. The placements of these netlists were
estimated well above those of commit 1fbda06, but they used 7 to 10 % more wire, and router2
stopped short on each, as given below (rows of 1fbda06, timing-driven routing).

=====  =======  ============  =======================================  ======================
Run    Commit   Wire length   clk_core, clk_link_tx, clk_link_rx,      Least overuse
                              clk_port_tx (MHz, placed)                (iteration)
=====  =======  ============  =======================================  ======================
r6h3t  1fbda06  530,658       45.30, 91.42, 121.21, 121.29             0 (177), routed
o5     28a8c67  574,493       50.65, 100.51, 136.87, 150.65            9,893 (44)
o6     28a8c67  575,721       44.02, 111.67, 121.57, 164.74            11,719 (40)
o7     28a8c67  568,440       51.39, 115.33, 118.50, 140.57            4,024 (63)
o8     28a8c67  572,282       55.22, 101.18, 121.52, 147.49            4,427 (67)
m1     988bbdd  575,695       58.85, 155.64, 114.26, 132.63            5,264 (62)
m2     988bbdd  579,462       56.75, 171.20, 127.73, 119.16            9,551 (43)
m3     988bbdd  582,221       61.74, 153.94, 132.54, 157.90            9,522 (46)
m4     988bbdd  572,326       55.40, 150.65, 126.50, 122.26            4,305 (66)
m5     988bbdd  579,631       61.93, 160.98, 126.58, 135.17            7,500 (48)
m6     988bbdd  577,670       59.35, 152.28, 132.54, 121.21            5,112 (61)
m7     988bbdd  578,424       59.59, 152.65, 132.54, 119.16            4,125 (61)
m8     988bbdd  580,658       58.71, 157.78, 135.67, 131.39            7,662 (50)
q1     e0b4f9d  584,326       57.47, 140.15, 133.51, 107.41            9,145 (54)
q2     e0b4f9d  581,256       58.63, 149.05, 130.63, 130.26            11,379 (47)
q3     e0b4f9d  575,998       58.73, 140.57, 127.73, 107.41            7,285 (58)
q4     e0b4f9d  585,359       59.05, 149.05, 132.80, 113.47            11,513 (43)
=====  =======  ============  =======================================  ======================

Router2's heat maps put the overuse over the whole die rather than in one region. At iteration
50 runs m1 and q3 used about 4 % more two-tile wires (H02, V02) than run r6h3t. The copies and the
registers that no longer merge are the likely cost, but the wire was not split by change. The one
route in four seeds that ``routed.rst`` found for commit 1fbda06 was not repeated on these
netlists.

Shared Lines Again
==================

Commit 3ea7ca3 takes the per-port copies out again and keeps everything else of e0b4f9d: the
ports share the status lines, the context answer and the completion writes, and synthesis merges
the status copies as before. Synthesis gave 43,864 LUT4, 3,972 CCU2C, 976 DPR16X4, 45,373 FF and
166 DP16KD. Its placements used about as much wire as those of commit 1fbda06 and were estimated
at least as fast as those of e0b4f9d, as given below (same flow).

=====  =======  ============  =======================================  ======================
Run    Commit   Wire length   clk_core, clk_link_tx, clk_link_rx,      Least overuse
                              clk_port_tx (MHz, placed)                (iteration)
=====  =======  ============  =======================================  ======================
k1     3ea7ca3  544,850       59.68, 147.84, 128.97, 163.53            4,196 (75)
k2     3ea7ca3  545,172       60.28, 152.28, 141.88, 125.53            3,065 (92)
k3     3ea7ca3  543,771       59.96, 150.65, 140.47, 160.98            6,044 (68)
k4     3ea7ca3  545,493       60.84, 152.28, 137.72, 145.96            4,736 (69)
k5     3ea7ca3  541,854       58.53, 159.16, 133.10, 152.77            3,571 (76)
k6     3ea7ca3  545,993       60.69, 124.10, 139.18, 160.98            3,144 (63)
k7     3ea7ca3  544,178       63.47, 149.05, 143.53, 158.03            3,620 (80)
k8     3ea7ca3  544,272       63.02, 141.56, 143.00, 149.05            4,434 (61)
k9     3ea7ca3  546,373       60.28, 166.69, 133.80, 155.64            4,762 (72)
k10    3ea7ca3  543,530       64.79, 147.49, 129.82, 150.65            1,500 (97)
k11    3ea7ca3  543,525       63.47, 143.00, 131.37, 149.05            3,170 (77)
k12    3ea7ca3  545,191       62.60, 143.00, 133.80, 136.09            3,434 (63)
k13    3ea7ca3  547,110       65.65, 134.79, 144.47, 155.64            3,047 (72)
k14    3ea7ca3  544,917       61.34, 156.03, 140.57, 145.96            3,550 (75)
=====  =======  ============  =======================================  ======================

Every seed came down to a few thousand overused wires and then grew again, except seeds 9 to
14, which were stopped at iterations 72 to 112 when the work ended (seed 10 had come to 1,500 at
iteration 97 and was at 2,450 by iteration 112). None routed, so the gain of the enables on the
routed ``clk_core`` figure is not measured. The estimates at placement are the best of the
project so far: ``clk_core`` 58.53 to 65.65 MHz against 44.72 to 50.49 MHz for four placements of
commit 1fbda06 and 55.40 to 61.93 MHz for the copies of 988bbdd, with the link clocks at 124.10 MHz
or more. This netlist is the main line's, and ``make pnr SEED=n`` on the main line repeats these
runs.

Placer and Router Settings
==========================

Run o4 came down to 2,009 overused wires at iteration 87 and grew to 4,360 by iteration 112,
like the unrouted seeds of ``routed.rst``. The settings tried on seed 4 of commit 28a8c67 and on two
placements of commit e0b4f9d, each for a stated reason, are given below.

=====  ==============================================  ==========================================
Run    Setting                                         Outcome
=====  ==============================================  ==========================================
w4     ``--placer-heap-timingweight 30`` (default 10),  clk_core 50.28 MHz placed against 48.74,
       to pull the critical nets shorter                least 4,693 overused (iteration 58)
x4     as w4 with ``--placer-heap-critexp 4``           the placement of w4 exactly, so the option
                                                        has no effect in nextpnr-ecp5 0.11.1
h4     placement of o4, router2 ``histCongWeight`` 3    45,001 overused at iteration 10 against
       (default 1), so that wires contested for long    28,417, 37,969 at iteration 12, stopped
       stay dear
n4     placement of o4 without timing-driven routing    least 1,049 (iteration 74), then up to
                                                        5,926 by iteration 123
g4     placement of q4 (commit e0b4f9d), box margin 16  least 10,702 (iteration 51) against
       instead of 8                                     11,513 (43) with 8
u4     placement of q4 without timing-driven routing    12,086 at iteration 27, stopped
n3     placement of q3 without timing-driven routing    least 6,337 (iteration 49), against 7,285
                                                        (58) with timing-driven routing
=====  ==============================================  ==========================================

None of them was kept. The flow's settings are those of ``routed.rst``.

Not Checked
===========

No netlist after commit 1fbda06 routed, so no routed path, hold, crossing bound, bitstream or
flash image was made of them, and the gain of these changes on the routed clocks is not measured.
The estimates at placement use nextpnr's own net delay guesses, which on run r6h3t came out
below the routed figure (45.30 MHz placed, 54.81 MHz routed). The extra wire of the copies was not
split by change. The path script found no routing entry for 5,832 of the net users of run r6h3t
and counts those arcs as no delay, so its endpoint counts can be low.
