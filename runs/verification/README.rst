##########################
Release Verification Runs
##########################

.. sectnum::

Four-State Run After Reset
==========================

``make four-state`` (``tb/four_state/run.sh``) elaborates the RTL with Yosys (``read_slang``,
``proc`` and ``bwmuxmap``, no optimization), so that every lowered ``if`` is a multiplexer that
passes an unknown select on as unknown, and runs it under Icarus Verilog 13 from the board reset.
The pins are idle: the PHY receive clocks and the link receive clock run, the receive data is
zero, MDIO is pulled up and the absent SDRAM reads as zeros. From the instant at which the board
reset and every domain reset are released, each watched signal is sampled every nanosecond for
30 µs. The watched signals are given below.

=====================  ==========================================================================
Group                  Signals
=====================  ==========================================================================
Control pins           ``rgmii_txc``, ``rgmii_tx_ctl``, ``phy_mdc``, ``phy_reset_n``,
                       ``link_tx_clk``, the SDRAM clock, command, address, bank and mask pins,
                       ``flash_cs_n``, ``reconfig_n``
Output enables         the SDRAM data bus, MDIO, and the configuration clock pin behind
                       ``USRMCLK``
Unit handshakes        every declaration of ``ie_top`` whose name holds ``valid`` or ``ready``
                       (92 on commits 12302da and 5bd0c15, those of the port block once per port), listed
                       by the script from the source
Data pins (reported)   ``rgmii_txd``, ``link_tx``, ``flash_mosi``
=====================  ==========================================================================

An unknown or floating sample of a control pin, an enable or a handshake fails the run, and so do
a reset still asserted after 100 µs, a run without checks and a missing result. Unknown samples of
the data pins are counted and printed. The results are given below.

================================================  =======  ======  ==================================
Run                                               RTL      Result  Detail
================================================  =======  ======  ==================================
``make four-state``                               5bb085c  PASS    6,330,000 checks over 30 µs from
                                                                   8.9 µs, 102 declarations, the
                                                                   same 32 ``link_tx`` samples,
                                                                   288 s
``make four-state``                               4186f7b  PASS    6,330,000 checks over 30 µs from
                                                                   8.9 µs (after the PLL lock hold),
                                                                   the same 32 ``link_tx`` samples,
                                                                   342 s
``make four-state``                               356e423  PASS    6,090,000 checks from 6.2 µs, 100
                                                                   declarations, the same 32
                                                                   ``link_tx`` samples, 189 s
``make four-state``                               fdf111b  PASS    6,090,000 checks from 6.2 µs, 100
                                                                   declarations, the same 32
                                                                   ``link_tx`` samples, 302 s
``make four-state``                               2ba1004  PASS    6,090,000 checks, 100 declarations,
                                                                   the same 32 ``link_tx`` samples,
                                                                   120 s
``make four-state``                               4209abe  PASS    6,090,000 checks, 100 declarations,
                                                                   the same 32 ``link_tx`` samples,
                                                                   137 s
``make four-state``                               ce7dd9b  PASS    6,090,000 checks from 6.2 µs, 100
                                                                   declarations, the same 32
                                                                   ``link_tx`` samples, 285 s
``make four-state``                               5bd0c15  PASS    5,130,000 checks, 92 declarations,
                                                                   the same 32 ``link_tx`` samples,
                                                                   260 s
``make four-state``                               12302da  PASS    5,130,000 checks from 6.0 µs, 92
                                                                   handshake declarations, no
                                                                   unknown control sample;
                                                                   ``link_tx`` unknown in 32 samples
                                                                   from 6.054 µs
``make four-state``                               d952a75  PASS    4,830,000 checks, 88 declarations,
                                                                   the same 32 ``link_tx`` samples
``run.sh --plant-x rtl/xport/cpl_ring.sv:120``    d952a75  FAIL    ``ring_rsp_valid`` unknown in all
(``reg_rsp_valid <= 'x`` at reset)                                 30,000 samples from 6.045 µs
================================================  =======  ======  ==================================

The six odd lanes of ``link_tx`` carry unknown bits for 32 ns after the link transmit reset is
released. The symbol registers of ``link_tx_phy`` (``lane_code``, ``nibble`` and ``hold``) have no
reset, so the first words after the release come from registers that were never loaded, until
the first encoded columns arrive. The partner sees a few undefined symbols while it trains, and a
configured device starts from the zeros that configuration loads, so this is reported as a
weakness and not fixed here. The run on 12302da took 531 s on a shared machine, 407 s of it for
the elaboration and the Icarus build, and the run on 5bd0c15 took 260 s on a lighter load. It is
not part of ``make ci``.

Smoke Test on the Synthesized Netlist
=====================================

``make netlist-smoke`` runs the ``smoke`` scenario of the top-level testbench on
``build/synth/ie_top_netlist.v``, the Verilog that ``scripts/synth.sh`` writes after
``synth_ecp5`` (section Running of ``tb/top/README.rst``). The netlist of the RTL of commit
d952a75 holds 44,633 LUT4, 4,342 CCU2C, 1,048 TRELLIS_DPR16X4, 48,651 TRELLIS_FF and 150 DP16KD.
Verilator flattens it into about 600 MB of C++. The runs that were made are given below.

=======  =======================  ============  ==============  ===============================
RTL      C++ optimization         Build         Smoke run       Result
=======  =======================  ============  ==============  ===============================
5bb085c  ``-O0``, netlist mode,   7 min 5 s     169 s           PASS, 28 checks, 314.2 µs
         clean clone                                            simulated
4186f7b  ``-O0``, netlist mode    7 min 3 s     177 s           PASS, 28 checks, 314.2 µs
         on the layout run's                                    simulated
         synthesis
d952a75  ``-Os`` (the default)    77 min        152 s, 8.6      FAIL
                                                µs/s
d952a75  ``-O0`` (committed)      8 min 23 s    17 min, 1.6     FAIL, the same first mismatch
                                                µs/s
12302da  ``-O0``, ``make          8 min 52 s    15 min          FAIL, the same first mismatch,
         netlist-smoke``                                        make exits with an error
5bd0c15  ``-O0``, ``make          7 min 54 s    202 s           PASS, 28 checks, 314 µs
         netlist-smoke``                                        simulated
ce7dd9b  ``-O0``, ``make          8 min 2 s     378 s           PASS, 28 checks, 314.9 µs
         netlist-smoke``                                        simulated
4209abe  ``-O0``, ``make          6 min 8 s     223 s           PASS, 28 checks, 314.9 µs
         netlist-smoke``                                        simulated
2ba1004  ``-O0``, ``make          5 min 22 s    195 s           PASS, 28 checks, 315.0 µs
         netlist-smoke``                                        simulated
fdf111b  ``-O0``, ``make          7 min 47 s    282 s           PASS, 28 checks, 310.3 µs
         netlist-smoke``                                        simulated
356e423  ``-O0``, ``make          5 min 42 s    222 s           PASS, 28 checks, 310.3 µs
         netlist-smoke``                                        simulated
=======  =======================  ============  ==============  ===============================

The netlist of 5bd0c15 holds 46,844 LUT4, 4,451 CCU2C, 736 TRELLIS_DPR16X4, 50,348 TRELLIS_FF and
162 DP16KD, and ``make netlist-smoke`` took 18 min 54 s with its synthesis. The netlist of ce7dd9b
holds 44,446 LUT4, 4,022 CCU2C, 976 TRELLIS_DPR16X4, 45,145 TRELLIS_FF and 166 DP16KD, and its run
took 20 min with a synthesis beside other runs. The runs on the two
earlier netlists fail with ``smoke: 2 of 2 I/Os without an entry after 1000 us``. Up to that step the netlist
behaves as the RTL does: the host link trains, ``ID_VERSION``, the peer address table and the port
addresses read back, the table becomes ready, a table window word is written and read back, and
an unmapped read completes unsupported. Neither the write I/O on port 0 nor the read I/O on port 1
ends. The same testbench passes on the RTL in 315 µs of simulated time.

To narrow it down, both runs counted the response handshakes of the context cache for each of its
five requesters (ports 0 to 3 and the table window). The counts agree until 230 µs: 0, 0, 0, 0 and
4, then 2, 2, 0, 0 and 8 at 240 µs. On the RTL port 0 reaches 3 at 270 µs, port 1 reaches 3 at
290 µs and port 0 reaches 4 at 310 µs, and both I/Os end. On the netlist port 0 reaches 3 at
270 µs and nothing follows: the third answer to port 1 and the fourth to port 0 never come. A build
whose ``DP16KD`` model gives the new word when both ports meet on one address in the same instant
fails the same way, so the collision rule of the block RAM model is not the cause. The cause, in
the context cache or in the requests reaching it, has not been found. Between 12302da and 5bd0c15
the context cache moved its tags from distributed RAM into block RAM (1,048 TRELLIS_DPR16X4 cells
became 736), and the netlist of 5bd0c15 passes. Because the earlier cause is unknown, the pass
shows that it no longer stops the smoke test, not that it is gone.

Line Coverage
=============

``make coverage`` runs the long set without the rate runs (every case of ``tests/cases`` and every
other scenario) on a build with ``--coverage-line`` and reports the lines of ``rtl/``. The runs
are given below, the last one after the final merge.

=================================  ============  ============  ============  ============  ============  ============  ============  ============
Figure                             4186f7b       356e423       fdf111b       2ba1004       4209abe       ce7dd9b       5bd0c15       12302da
=================================  ============  ============  ============  ============  ============  ============  ============  ============
Tests passed                       62 of 62      46 of 46      46 of 46      46 of 46      46 of 46      46 of 46      46 of 46      45 of 46
RTL lines counted                  7,609         6,950         6,944         6,885         6,850         6,708         6,260         6,111
Lines reached                      7,268         6,597         6,591         6,539         6,503         6,365         6,034         5,919
Line coverage                      95.5 %        94.9 %        94.9 %        95.0 %        94.9 %        94.9 %        96.4 %        96.9 %
Lines excluded                     65            81            81            81            81            81            81            81
Run time                           7 min         6 min 53 s    15 min        6 min         7 min         6 min         6 min 33 s    11 min 3 s
                                   (``JOBS=5``)  (``JOBS=4``)  (``JOBS=2``)  (``JOBS=4``)  (``JOBS=4``)  (``JOBS=8``)  (``JOBS=4``)  (``JOBS=4``)
=================================  ============  ============  ============  ============  ============  ============  ============  ============

The target is 90 %. On 12302da ``reset_sdram`` failed as then listed in the README's known issues.
Before the ``registers`` and ``control`` scenarios were added, the same run on the RTL of d952a75
gave 93.2 % of 6,087 lines with no exclusion. Every excluded block is listed in
``tb/top/coverage_exclusions.txt``, and ``coverage_report.txt`` of the run lists every excluded line
by number. The blocks and their reasons are given below.

======================================================  =======  =================================
Block                                                   Lines    Reason
======================================================  =======  =================================
``link_crc16``: ``serial`` and ``build``                15       constant functions, run only at
                                                                 elaboration for a localparam
``link_crc32``: ``build``                               12       the same
``secded_encode``: ``check_masks``                      11       the same
``secded_decode``: ``data_positions``                   10       the same
``ctx_cache``: ``data_positions`` and                   17       the same
``syndrome_masks``
======================================================  =======  =================================

The ring register copies of ``register_bus`` are left open in ``ie_top``, because ``reg_split``
sends 0x18 to 0x50 to ``cpl_ring``. Their writes and ``clamp`` were excluded until commit b8ef0bd
formed the clamped sizes in every idle cycle and wrote each register under its own strobe, after
which both exclusions failed (``clamp`` reached, the write block no longer found) on the first
coverage run since, on 4186f7b. The exclusions are dropped, and the unused writes count as not
reached. The largest groups of lines not reached are the trial boot path of ``flash_access`` (its timer
runs 2\ :sup:`32` core cycles, about 57 s), the unreachable ``default`` arms of fully decoded state
machines, the receive error paths of ``gmac_rx`` (preamble errors, ``RX_ER``, frames too long)
and PAUSE reception in ``gmac_tx``, and the error counters of ``link_regs`` and
``register_bus`` (NAKs, replays, ECC corrections), which no scenario provokes.

Repairs of the Faults Seen at the Pins
======================================

Each fault found at the device's pins on commit a998462 has a top-level scenario written from the
specification apart from the RTL change that mends it. Every scenario was run on the RTL of
a998462, where it must fail, and on commit 4186f7b, where it must pass (``make tb-long``, 64
passed, 0 failed). The first failure of each on a998462 is given below.

=======================  ============================================================  ========
Scenario                 First failure on a998462                                      4186f7b
=======================  ============================================================  ========
``retrain_write_load``   I/O 0x1042 ends ``PORT_RESET``, 2 to 3 frames cut on every    PASS
                         port
``slow_credit_writes``   4 of 12 I/Os never get an entry, 4 frames cut per port        PASS
``ack_loss_writes``      I/O 0x1201 ends ``PORT_RESET``, 2 frames cut per port         PASS
``worst_mix_steady``     in the form of commit 75926f3, seeds 1, 2 and 4 cut four      PASS
                         frames (ports 0 and 2, 1, 3), I/O 0x131f ends ``PORT_RESET``
``overrun_no_pause``     4 of 13 I/Os without an entry 200 µs after the credit         PASS
                         returns
``rx_reset_sweep``       position 4 (reset 5.29 µs after the first frame starts) gets  PASS
                         no entry
``reset_core_rxc``       ``RX_UNMATCHED`` 63:32 is 2 on every port with no new frame,  PASS
                         and a 72-byte old frame lands in the new control ring
``pause_own_address``    a PAUSE to the new ``PORT_OWN_MAC`` does not hold port 1,     PASS
                         one to the old fixed address holds port 2, PAUSE frames
                         carry 02-00-00-00-00-1p
``board_reset_session``  the first INIT after the board reset carries own session      PASS
                         0001, as before it
``posted_burst``         32 MWRs of 224 bytes retrain the link (``LINK_STATE``         PASS
                         0x00010017)
``ack_latency``          a packet waits 723 columns for its ACK (P2 3,220 ns after     PASS
                         P1)
``init_gap``             INIT gap of 1,088 columns at 334.4 µs                         PASS
``init_gap_naks``        INIT gap of 1,082 columns at 634.3 µs (10 % NAKed)            PASS
``read_only_writes``     a write to 0x10008 sets ``STATUS`` bit 6                      PASS
``tap_skew``             ``link_rx_phy`` check fires from 69.3 µs in the X-random      PASS
                         build
``pll_lock_hold``        a lock held 40 ``clk_ref`` cycles releases a domain after     PASS
                         0.16 µs
=======================  ============================================================  ========

With the backlog PAUSE and the 4 KiB RX FIFO, ``slow_credit_writes`` and ``ack_loss_writes`` still
failed (three and one frames cut per port), because a frame that waits for a split slot did not fit
the FIFO; the 16 KiB FIFO mends both. ``overrun_no_pause`` then lost no frame with twelve writes,
so it sends twenty. The port and link scenarios first shared one dispatch number range, which
ran the wrong scenario under a name; the link ones now start at 200. The variants of
``worst_mix_steady`` with ``+rate_batch=1`` and ``+mix_shift`` of 8 or 208 and with
``+rate_batch=2 +mix_shift=8`` pass on 4186f7b; on a998462 the first of them had failed with a COM
symbol inside a device packet, whose cause was not found.

The first form of ``worst_mix_steady`` (one run of 24 I/Os per stream with fixed data offsets and
every port starting at once) passed on a998462 too. The scenario now runs four seeds of 64 one-frame
I/Os per stream with drawn data offsets and port start delays (commit 75926f3), and checks as well
that no data frame is unmatched and that the link does not retrain. Run alone with
``tb/top/run.sh``, it fails on the RTL of a998462 (8 errors, 472 s) and passes on 75926f3, whose
RTL is that of 4186f7b (10,326 checks, 10,116 µs simulated, 471 s). The long set and the coverage
run of commit c7dc55c below include it.

Session After a Reconfiguration and SDRAM Reset in Mid-Forwarding
=================================================================

Two scenarios were written from the specification, apart from the RTL changes that mend the faults
they show. Both fail on the RTL of commit 0b47060 and pass on commit c7dc55c, whose RTL moves the
device's session on when a SoC names it before the first exchange after configuration, and lets a
write frame reach the link whole or not at all. Each was run alone with ``tb/top/run.sh``.

==========================  ==============================================================  ================
Scenario                    On 0b47060                                                      On c7dc55c
==========================  ==============================================================  ================
``reconfig_session``        fails in phase 0: the device's INIT after the power-up carries  passes, phases
                            session 0001 and names the partner's kept session 5A3C, so the  0, 1 and 2
                            partner takes it for its old peer, keeps its sequence numbers
                            (an INIT of sequence 4095, never sent) and both reads of the
                            old device still wait (46 s)
``sdram_reset_forwarding``  fails in run 1: I/O 0x1710 ends ``TABLE_LOST`` with             passes, 315
                            ``blocks_done`` 5, and block 5, the first of its second frame,  checks (169 s)
                            was written (35 s)
==========================  ==============================================================  ================

In phases 1 and 2 of ``reconfig_session`` the device's first INIT (0001/0000, no peer) reaches
the partner before the device has seen the partner's INIT, the partner clears, and both phases
pass on 0b47060 as well. Phase 0 is the order of a plain power-up.

With ``+forward_all`` all twelve runs of ``sdram_reset_forwarding`` ran on 0b47060 in 183 s: every
run caught a frame in flight, and runs 1, 5 and 7 failed, each with a block written beyond
``blocks_done`` (ports 0, 0 and 1). The scenario's first form, with every port starting at once
and reset delays 0.4 µs apart, passed on 0b47060, because the fault needs the reset inside a narrow
part of a frame's forwarding. In trials with other seeds and port spacings the same RTL also wrote
the first data segment of an I/O's first frame before an entry with ``blocks_done`` 0, and counted
blocks in ``blocks_done`` whose data was never written. The ``+forward_all`` form was not run on
c7dc55c.

The long set on c7dc55c (``make tb-long``, JOBS=4, clean clone) gave 66 passed and 0 failed, with
``worst_mix_steady`` in its seeded form (10,326 checks, 544 s). Its write streams ran at 94.85 to
97.30 % of line rate with 6 to 20 PAUSE frames per port and run (README, known issue 45). The
coverage run on the same clone gave 95.6 % of 7,625 lines (65 excluded), 64 of 64 tests passing.

Register Copies and Stages of the Release Layout
================================================

The layout of commit 5bb085c carries four changes that move no outcome at the ports: a
payload-only form of the last-word accept and a copy of the source register for the segment's
control fields in the transmit transaction layer, the MAC's header field bytes matched as the byte
is captured, and registered full flags of the completion and control rings. Each comes with a
simulation assertion that compares it with the form it replaces. Every assertion was made to fire
with a planted fault in a copy of the tree, and the suite or scenario that ran it failed.

==============================  ===================================================  ========================
Assertion                       Planted fault                                        Seen
==============================  ===================================================  ========================
``link_tl_tx`` last accept      the payload's last-word flag left out of the accept  host link suite fails
``link_tl_tx`` control copy     the copy loaded with the neighbouring port           host link suite fails
``gmac_rx`` PAUSE address       byte 1 of the PAUSE address matched against C2       MAC suite fails
match                           instead of 80
``cpl_ring`` full flags         completion ring flag formed for the head before the  ``ring_full`` fails
                                grant                                                (48 errors)
``cpl_ring`` full flags         control ring flag formed for the head before the     ``ring_full`` fails
                                grant                                                (3 errors)
==============================  ===================================================  ========================

No testbench filled a ring before, so the full flags had no test. ``ring_full`` was written from
the specification apart from the RTL change. It passes on the RTL of the layout (360 checks,
730.8 µs simulated). With the completion ring fault, the ring's own assertion fired during the
first fill and the scenario caught an entry written into slot 0 before the SoC had freed it, right
after the first one-slot advance of ``CPL_TAIL``. With the control ring fault, a second waiting
frame was let into an unfreed slot when ``CTRL_TAIL`` moved by one. The specification gives no
full rule for the control ring beyond that of the completion ring, so the scenario takes the
control ring as full at one slot fewer than its size.

Lane copies of the receive PHY's deskew controls were tried as well (commit 3f9b4e5) and then
withdrawn (commit 5bb085c), because their placements put the next-state logic of the training
state machine and the lanes 40 to 50 columns apart with no register between them
(runs/pnr/repair.rst). Their assertion fired with a planted fault in the same way.

The long set on commit 5bb085c (``make tb-long``, JOBS=6, clean clone) gave 67 passed and 0
failed, ``ring_full`` among them, with the rate figures of c7dc55c: ``line_rate`` at 99.99 % of
line rate or more, ``line_rate_small`` at 99.76 % or more, and ``worst_mix_steady`` writes at
94.85 to 97.30 % (README, known issue 45). The coverage run on the same clone gave 95.7 % of 7,665
lines (65 excluded), 65 of 65 tests passing.

Completions Dropped by the Data Link Layer
==========================================

No test delivered a completion of several columns that the device's data link layer must drop
once the completion ring had taken earlier packets. The ring rewinds its write count to the
packet's first row on a failed verdict, so a start register that is not loaded at the first column
rewinds it to a stale row, and that fault passed every CI test of commit 0f4afc9. Two tests were
written from the specification's data link layer rules for it, ``completion_drop`` at the top
level, in the short set, and a case of the host link suite. Both were run on commit 4bd6446, whose
RTL is that of commit 5bb085c, and on a copy of it without the load of ``cpl_start`` at a
completion's first column in ``link_tl_rx``.

=========================  ===================================  ==================================
Test                       Unchanged RTL                        ``cpl_start`` not loaded
=========================  ===================================  ==================================
``completion_drop``        passes, 162 checks, 662.2 µs         fails at the first corruption,
                           simulated, 51 s                      ``CPL 132 NAKed but not replayed``
                                                                (2 errors)
host link suite            74 passed, 0 failed                  67 passed, 7 failed, 8 of 12 merge
                                                                writes of the first batch arrive
=========================  ===================================  ==================================

``completion_drop`` breaks the LCRC of ten CPLs of 8 to 4,096 bytes, from the ninth completion on,
during two read sets on all four ports. It then loses the partner's ACKs and acknowledging INITs
until its replay timer resends six accepted CPLs. The suite's case breaks five three-column CPLs
after eight reads and has four accepted ones replayed by the sender's timer. With the fault, the
first dropped completion sets the write count back to zero with the read count ahead of it, the
ring reads as full and the device takes no further packet. Each other check of ``completion_drop``
was seen to fail on a damaged input (a packet other than a CPL corrupted, the INITs kept during
the ACK loss, the NAKs, frames and entries expected wrong).

Seven scenarios of the long set were run with the fault as well. ``retrain_write_load`` failed
(link not ready 400 µs after its fifth retrain), and ``link_drop``, ``ack_loss_writes``,
``init_gap_naks``, ``soc_reboot``, ``reset_link_rx`` and ``lane_delay`` passed.

The long set on commit 4bd6446 (``make tb-long``, JOBS=6, clean clone) gave 68 passed and 0 failed
with the rate figures of commit 5bb085c, and the coverage run on the same clone gave 95.8 % of 7,665
lines (65 excluded), 66 of 66 tests passing.
