####################
Design Review Record
####################

.. sectnum::

Findings
========

The plan was reviewed before design work by working concrete cases through it by hand. A second
reading of the plan against the requirements added the findings R2-1 to R2-6. Each finding below gives its failing case, its severity, the fix taken, and the test or run
that covers it with that test's state, from the testbench's long mode on commit e7333df (every case
and scenario except ``line_rate``, 43 of 44 passed) unless the row names another run. A state of *open* means that the covering test fails or has not run, and the
README's known issues give the reason.

Plan review
===========

The findings of the first review are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A read frame checked in one pass and sent in a second, with two merge slots, reaches only
       80 % of line rate with four ports reading in step.
     - serious
     - The frame streams once through the lane into the MAC, a failing block ends it with an
       inverted FCS, and the merge buffer holds three frames.
     - Budget arithmetic (specification, Budgets, read merge buffer). Testbench case
       ``read_guard_error`` passes. Full-length runs, four ports reading and writing at once with
       both block sizes: ``line_rate`` and ``line_rate_small`` pass on commit e31a904, every read
       stream at 100.00 % of line rate (runs/rates). ``line_rate_small`` had failed on commit
       6935e71 (port 1 read 95.97 %) until read requests went ahead of write segments in the
       port's link queue.
   * - DR-2
     - With 512-byte blocks and a metadata offset of 4,064 a coalesced PI write runs past the page
       edge into the physically next page.
     - serious
     - A frame's PI segment ends at the metadata carry and is split there.
     - Reference model tests of the split pass. Testbench cases ``write_pi_split`` and
       ``read_pi_split`` pass.
   * - DR-3
     - A completion entry or an abort overtakes the I/O's last data on the link.
     - serious
     - Completion and abort entries travel in the I/O's own port queue behind its last segment,
       and an abort waits for queued writes and outstanding reads.
     - Testbench scenarios ``last_frame_miss`` and ``abort`` pass.
   * - DR-4
     - A reused context hits its previous I/O's cached copy or page-list lines.
     - serious
     - Every table write to the context area passes through the context pipeline. Page-list lines
       are tagged with the slot and invalidated before the unpin (see R2-1).
     - Context pipeline model (Murphi) passes. Testbench case ``context_rewrite`` passes.
   * - DR-5
     - A start on a fully pinned set stalls stage 1 and deadlocks the frames that would free it.
     - serious
     - Such a start is refused BUSY at once, frame lookups never allocate.
     - Context pipeline model (deadlock) passes. Testbench case ``busy_full_set`` and scenario
       ``busy`` pass.
   * - DR-6
     - The layout never falls back to the golden image and the jump table can be erased.
     - serious
     - Upgrade slot at 0, golden at 0x400000, jump table in the top sector, 4 MiB slots, program
       and erase refused in the golden range and the top sector.
     - Table controller unit test and testbench scenario ``flash`` pass. ecpmulti builds the
       release flash image and ``scripts/flash_image.py`` reads it back against the flash map,
       shown on the routed test design of ``make flow-selftest`` (commit 6935e71) and on the
       four seeds of the release layout of commit 5bb085c, which meet their clocks
       (runs/pnr/repair.rst). The fall-back itself needs a board and has not been run.
   * - DR-7
     - A second guard does not fit a tenth of lane growth, and 16-byte PI would change the MAC,
       transport and buffers.
     - serious
     - The MAC, transport, buffers and resolvers carry 16-byte PI in release 1.0, and the growth
       arithmetic is in the specification.
     - Testbench cases ``format2_write`` and ``format2_read`` pass. The lane is 683 LUTs out of
       context (runs/ooc).
   * - DR-8
     - A full tap sweep at every retrain and a PAUSE sent only at a FIFO threshold drop write
       frames during a long link stall.
     - serious
     - A retrain reuses the last good taps within 40 µs, PAUSE is sent as soon as the link leaves
       the up state, and a port stays paused while its own receive backlog is high (a frame
       waiting for a split slot, 1,536 RX FIFO entries, or two busy slots at a link outage), so
       it resumes only once its frames have drained. The 16 KiB RX FIFO holds a waiting frame
       whole with every frame the partner sends before it stops, so with PAUSE no frame is lost
       in a stall or outage of any length, and without PAUSE three slots and the FIFO hold a
       retrain of 136.9 µs (Budgets, write buffers and the retrain bound).
     - Testbench scenarios ``link_drop``, ``retrain_write_load`` (six retrains at line rate, the
       SoC completing its exchange late), ``slow_credit_writes``, ``ack_loss_writes`` and
       ``worst_mix_steady`` pass, and the port bench checks the backlog marks.
   * - DR-9
     - The outbound link budget left out read requests, completion entries and ACKs.
     - moderate
     - One read request per page segment, device writes of at most 1,024 bytes, completions of up
       to 4,096 bytes, both directions derived.
     - Budget arithmetic (specification, Budgets, host link): 10 % headroom each way for I/Os of
       two frames and more, 9.2 % device to SoC with one-frame I/Os (open, README known issues).
       Full-length occupancy runs: pass, at most 88.9 % device to SoC and 86.4 % SoC to device
       (runs/rates, commit 7057820).

Second reading
==============

The cases of the second reading are given below.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A device-wide start number wraps while an I/O stays active, so a later I/O with the same
       number hits the earlier I/O's page-list line and writes into its pages.
     - serious
     - Lines are tagged with the slot of the pinned context. The slot is unpinned only after its
       lines are invalidated and its fills returned.
     - Context pipeline model (data property) passes. Resolver unit test of a release followed by
       a new I/O on the same slot passes.
   * - R2-2
     - Read completions held behind a posted table write during an SDRAM initialization overflow
       the link receive buffers, because completion credit is unlimited.
     - serious
     - In the device's receive direction completions pass posted writes and go straight to their
       reserved merge slots.
     - Testbench scenario ``reset_sdram`` under read load passes in the long mode on commit
       fdf111b (48 of 48 passed). It had failed on commit 87124a0, where the write I/O of the
       scenario wrote part of a frame into host memory after the reset although its
       ``TABLE_LOST`` entry reported 0 blocks done. Testbench scenario
       ``sdram_reset_forwarding`` (an SDRAM reset swept across frames being forwarded) failed on
       commit 0b47060 with a block written beyond ``blocks_done`` and passes on commit c7dc55c,
       where a frame begun is written whole and counted and the frames behind it are dropped. The
       scenario meets the fault only in a narrow window (README known issues, item 3). The reads
       had timed out because a register
       completion sent after a read request took the stale segment kind, and the hostlink unit
       case of that order fails without the fix of commit f706e62.
   * - R2-3
     - After a reset of one side's link layer the sequence numbers no longer match, so the link
       cannot resume or replays writes from before the reset.
     - serious
     - A session exchange in INIT after every link-up. A mismatch clears both link layers and
       fails the active I/Os before any packet. Work under way at the change, queued register
       completions and completion entries on their way are dropped.
     - Link message model with resets of either side passes. Testbench scenario ``soc_reboot``
       passes in the long mode on commit 87124a0. Its earlier failure was the testbench judging
       a new I/O before its last frame had left (commit 14744fd). Four hostlink and two port unit
       cases of work under way at a renewal fail on the RTL before commits f62b2ad and f6596cb.
       A hostlink case of restarts at six points of a mixed stream passes (commit a12a0ba).
       Testbench scenario ``board_reset_session`` (a board reset while the SoC keeps its state)
       failed on commit a998462, whose session came back as 0001, and passes on commit 4186f7b,
       whose session counter is kept across the board reset. Testbench scenario
       ``reconfig_session`` (a configuration of the device while the SoC keeps its state) failed
       on commit 0b47060 and passes on commit c7dc55c, where the device moves its session on when
       the SoC names it before the first exchange.
   * - R2-4
     - Taps that drift with temperature make every quick retrain fail, and the full sweep ran only
       at first training.
     - serious
     - A quick retrain that does not lock within 20 µs falls back to the full sweep with the data
       link state kept and the ports paused.
     - Testbench scenario ``lane_delay`` passes: the quick retrain does not lock, the full sweep
       moves the lane's tap, and the link is up again after 83.9 µs with every I/O good and both
       sessions kept.
   * - R2-5
     - An intact upgrade image whose host link does not train never falls back to the golden
       image.
     - serious
     - A trial image erases its first sector and pulls PROGRAMN through ``reconfig_n`` unless the
       SoC confirms it within the trial time. The pin is reserved in release 1.0.
     - Table controller unit test of the trial timer with a short time passes. The fall-back on a
       board has not been run.
   * - R2-6
     - With two split slots a 40 µs retrain can lose a write frame when PAUSE waits behind a read
       frame.
     - serious
     - Three split slots per port (8 more EBR), and the retrain bound derived from the worst
       buffer state.
     - Budget arithmetic (specification, Budgets, write buffers). Testbench scenario ``link_drop``
       passes.
