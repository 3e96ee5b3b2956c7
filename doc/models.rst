#######################
Protocol Models, Murphi
#######################

.. sectnum::

.. contents::
   :local:
   :depth: 1

Design
======

Two protocols of the engine are model-checked in Murphi with rumur: the messages of the host link's
data link layer (``model/murphi/hostlink.m``) and the context pipeline with its tables, queues and
page-list release (``model/murphi/ctx_pipeline.m``). Each model is explored exhaustively at the
smallest size at which its requests collide. ``make model`` generates, compiles and runs six checks
(four configurations of the link model, two of the pipeline model) and fails on any error, on a
violated property, on a missing result line, or when a check runs past five minutes. It runs outside
CI. The state counts and run times are in the run record (``runs/model/README.rst``).

A message or request that a state does not expect stops the check with an error. Ghost variables
(marked in the models) carry what the hardware does not store, such as the session a write was
issued in or whether a copy of a context is the newest one, and never steer the protocol.

Host Link Model
===============

State and events
----------------

Two data link layers face each other, the device (side 0) and the SoC (side 1). Each keeps its
phase (down, exchange, up), its own and its remembered peer session, the next transmit sequence
number, a replay buffer with its send pointer and retry count, the posted header credit it has used
and its limit, the next expected receive sequence number, the NAK-sent, ACK-due and NAK-due flags, a
posted receive buffer and the credit it has freed. Each direction is a bounded ordered channel that
carries packets, ACK, NAK, UPDATE and INIT. The events are given below.

==========================  ========================================================================
Event                       Effect in the model
==========================  ========================================================================
write issued                a new packet enters the replay buffer when credit allows
packet, ACK, NAK sent       from the replay buffer and the receive flags, in the up state only; an
                            ACK also carries the advertised posted limit
UPDATE sent                 the advertised posted limit, in the up state, at any time
INIT sent                   own session, remembered peer session, next expected sequence number,
                            in the exchange and the up state
corruption                  the head of a channel is lost; a packet counts as a bad LCRC
replay timer                replays every unacknowledged packet; the limit starts a retrain
link drop                   both PHYs reset, both channels emptied, data link state kept
link up                     both sides enter the exchange
reset of one side           new own session, no remembered peer, data link layer cleared, with or
                            without a retrain (reboot or core reset)
delivery                    the consumer takes the head of the receive buffer and frees its credit
==========================  ========================================================================

Sizes
-----

The sizes are chosen so that two packets are in flight, the sequence numbers and credit counters
wrap, and one side resets twice. They are compared with the device below.

============================  ===============  =========================
Item                          Model            Device
============================  ===============  =========================
sequence number               2 bits           12 bits
unacknowledged packets        2                2,047
posted receive buffer         1 or 2 packets   set by the credit limits
credit counter                3 bits           8 and 12 bits
messages in flight each way   2                set by the link latency
replay limit                  2 or 4           4
writes per run                1 to 3           unbounded
resets per run                0 to 2 per side  unbounded
spontaneous link drops        1 or 2           unbounded
============================  ===============  =========================

Two unacknowledged packets in a sequence space of four is one more than the ratio of the device
(2,047 of 4,096) and still unambiguous on an ordered channel, so the model is the stricter case.
Both sides start trained to each other with every counter one step before its wrap. A first training
from no session is reached through a reset.

Properties
----------

The properties are given below.

==========================================  ====================================================
Property                                    Check
==========================================  ====================================================
acknowledged writes are never lost          an ACK or INIT that purges a write finds it received
                                            by the peer in the same session pair, unless a reset
                                            has happened since the write was issued
delivery exactly once and in order          each delivered write is the next in its sender's
                                            sequence of the session pair
no delivery across a session change         a delivered write was issued in the receiver's
                                            current session pair
receive buffer never overflows              error when an accepted packet finds it full
credit stays within the buffer              invariant on the limit less the used count, and
                                            an error on an ACK or UPDATE that grants more or
                                            moves the limit back
acknowledgements stay in the window         error on an ACK, NAK or INIT beyond the last packet
                                            sent
no deadlock                                 liveness: from every state the link can reach the
                                            up state on both sides with one session pair, every
                                            write issued and delivered, and credit in step
==========================================  ====================================================

Writes, resets and spontaneous drops are bounded, so a deadlock that only a reset or a drop would
clear is reported once those are spent. Retrains started by the replay limit are not bounded.

Runs
----

The four configurations are given below. The first uses the constants of the file, and the others
change only the constants named.

=======================  ==============================================================================
Run                      Settings
=======================  ==============================================================================
``hostlink``             device sends 2 writes, device resets twice, SoC once, 1 drop, 2 receive slots
``hostlink_soc_resets``  as above with the SoC resetting twice and the device once
``hostlink_both_ways``   1 write each way, no resets, 1 drop, 1 receive slot
``hostlink_retrain``     device sends 3 writes, no resets, 2 drops, replay limit 4
=======================  ==============================================================================

Decisions
---------

The specification leaves the following open, and the model takes them as stated.

* Only a reset gives a side a new session. The clear that follows a mismatched INIT keeps the own
  session. When the clear also renews it, every INIT in flight names a session that is gone and the
  exchange never completes.
* A side whose exchange is not complete drops packets, ACK, NAK and UPDATE without an answer. They
  are stale after a reset or come from a peer that completed first. Taking a stale UPDATE there
  overflows the receive buffer.
* In the up state an INIT with both sessions matching only acknowledges up to its sequence number.
  It starts no replay and no UPDATE.
* A reset of one side happens with the link kept up (core reset) or with a retrain (reboot).
* The retry count clears at link up, and the replay timer runs only in the up state.
* Acknowledged writes of a session pair may be lost when either side resets, because the side that
  meets a new peer empties its receive queues.

Left out
--------

The PHY (training, deskew, lane lock and the fall-back from the quick retrain to the full tap sweep)
is one link-up event. Time is not modeled, so the 64-column INIT period, ACK coalescing, the
4,096-cycle replay timer and the retrain bound are not checked. Only posted header credit is
modeled, without data credit, the non-posted and completion classes, or transaction-layer ordering.
Writes flow only from the device to the SoC except in ``hostlink_both_ways``, where each side sends
one. The replay timer fires only once every packet of the replay buffer has been sent. An INIT or
UPDATE equal to the word at the tail of its channel is not sent again, since two equal words in a
row act like one. The failing of I/Os at a session change, PAUSE and the counters are not modeled.
Every reset in the model gives its side a session that side has not used before, so a
reconfiguration, which starts the device's counter again, and the device's session advance that
answers it (specification, section Sessions) are not modeled.

Context Pipeline Model
======================

State and events
----------------

The model holds one set of the context cache, cycle by cycle: the four stages, each way's valid,
pinned and filling bits with its context and data, the miss queue, the in-order SDRAM request queue,
the page-list cache lines tagged with their slot, and each slot's I/O state. One request enters
stage 1 per cycle, and a request whose set is held in stages 2 to 4 stays in stage 1. There is no
bypass. The SDRAM, the SoC's page-list writes and the resolver act between cycles. The requests and
events are given below.

======================  ==========================================================================
Request or event        Effect in the model
======================  ==========================================================================
start                   posted by the SoC for a context it owns: hit on an idle copy, allocation
                        of an unpinned way with a fill, ``BUSY`` when no way or miss queue entry
                        is free, ``ACTIVE`` when the context is pinned or filling
second start            of a context already taken, expecting ``ACTIVE``
lookup                  a frame of a taken context: hit on a pinned copy, otherwise miss
table write             refused while the context is pinned or filling, otherwise to SDRAM and
                        to the idle copy
fill return             the data waiting in the head miss queue entry, written into its way
unpin                   sent once the slot's page-list lines are invalidated and its fills
                        returned
SDRAM                   executes the head of its queue: context writes and fills, page-list
                        writes and fills
page-list write         by the SoC, for a context it owns
page-list miss          a running I/O without a line of its slot issues a fill
I/O end                 invalidates the slot's lines and starts the release
======================  ==========================================================================

Sizes
-----

The sizes are given below. Three contexts on two ways make a third start meet a full set.

==========================  =============  ======================
Item                        Model          Device
==========================  =============  ======================
sets                        1              256
ways                        2              4
contexts                    3              65,536
miss queue                  2 or 1         one start per port
SDRAM request queue         2              per the table queue
page-list cache lines       2              256 per cache
==========================  =============  ======================

The contexts form a symmetric type, so rumur explores one of each set of states that differ only in
their numbering. The data of a context or page list is modeled as a flag per copy that is true while
the copy equals the newest write accepted in link order.

Properties
----------

The properties are given below.

============================================  ====================================================
Property                                      Check
============================================  ====================================================
a pinned or filling way is never evicted      victim check, and a running I/O keeps its pinned
                                              way (invariant)
an active context is never written            error on an accepted table write to a context that
                                              a start has taken
at most one copy per context                  invariant
starts and lookups return the newest data     error when the copy returned is not the newest
                                              write before it in link order (DR-4)
cached copies and SDRAM stay current          invariants, SDRAM once its queued writes drain
no page-list line of another I/O              invariant: every valid line belongs to the running
                                              I/O of its slot and holds the newest list
a fill never passes an earlier write          covered by the data checks
a refusal only for a context that is taken    errors on ``ACTIVE``, ``BUSY`` and refused writes
                                              that do not match the ownership ghost
the SoC never owns an active context          invariant
no deadlock                                   rumur's deadlock check, and liveness: from every
                                              state the stages, the miss queue and the SDRAM
                                              queue can drain and every release can finish
                                              (DR-5)
============================================  ====================================================

Runs
----

``ctx_pipeline`` uses the constants of the file, and ``ctx_pipeline_miss1`` sets a miss queue of
one entry, so that a start meets a full miss queue.

Decisions
---------

The specification leaves the following open, and the model takes them as stated.

* A request that meets a filling way of its context is answered at once. A second start is refused
  ``ACTIVE``, a table write is refused and a lookup misses.
* Returned context data waits in its miss queue entry, so the SDRAM queue never waits for the
  pipeline. Holding the fill at the head of the SDRAM queue until its return enters the pipeline
  deadlocks.
* A start that would allocate while the miss queue is full is refused ``BUSY``. Stalling it
  deadlocks, because the fill returns enter through stage 1.
* The write back waits while the SDRAM queue is full, which is safe because that queue always
  drains.
* The completion of an ended I/O reaches the SoC only after its unpin, as for an abort.
* Table writes and starts reach the pipeline in link order, as the register decoder keeps them.
* Any unpinned way that is not filling may be the victim, which includes the least recently used.

Left out
--------

Only one set is modeled, so requests of other sets in stages 2 to 4 and the set comparison are not
checked, and neither is the way order (LRU). ECC, ``INVALID`` starts, ports and directions, the SDRAM
domain reset and its flush sweep, aborts (which release like an ordinary end), response back-pressure
and lookups of contexts that no start has taken (they can only miss) are left out. The page-list
cache holds one line per I/O with any replacement, without the line index or the direct mapping.

Findings
========

The counterexamples that the models found in the rules of the specification are given below, with
the fix that the models hold and the testbench case that each becomes. Each was found by a run of the
model with the rule as written, or for M-4 with the order that the specification leaves open (run
record, section Rules as written).

.. list-table::
   :header-rows: 1
   :widths: 5 35 30 30

   * - Id
     - Counterexample
     - Fix
     - Testbench case
   * - M-1
     - After the SoC frees its receive slot, its UPDATE is corrupted. Its limits do not move again,
       so under the rule "UPDATE while its limits have moved" it never sends another, and the
       device's next posted write waits for credit forever. The link stays up and nothing replays.
     - Send the limits, in an UPDATE or an ACK, at least once every 1,024 columns in the up state,
       also when they have not moved.
     - Lost UPDATE with no later credit movement: every UPDATE and ACK to one side is lost until
       its writes stop for credit, after which they must resume within the refresh period (host
       link unit testbench, exists).
   * - M-2
     - After a retrain the device's INIT reaches the SoC, which completes its exchange and stops
       sending INIT before one of its own arrived at the device (sent before the device's PHY was
       up, corrupted, or never sent because the SoC completed on the first INIT). The device stays
       in the exchange, drops the SoC's UPDATE and packets, and nothing retrains when neither side
       has a packet to replay. Because the INIT that clears a side may also complete its exchange,
       a core reset with the link up reaches the same state without any loss.
     - Keep sending INIT in the up state, at least once every 1,024 columns, and let an INIT that
       matches both sessions in the up state only acknowledge.
     - ``link_init_one_sided``: a partner that completes on the device's first INIT without
       sending one. ``link_partner_reset_twice``: the partner resets twice with the link up while
       the device is idle. Both sides must reach the up state (host link unit testbench, open).
   * - M-3
     - A start misses and issues its fill. A lookup or a table write of the same context then waits
       in stage 1 behind the fill, as "later requests wait behind the fill" and the table-write row
       of the meeting table say. The fill return enters through stage 1 and never can, so the
       pipeline stops. Were the fill let past, the write would update a pinned copy, which the
       row for a write after a start forbids.
     - Answer such requests at once: ``ACTIVE``, refused write, lookup miss.
     - Lookup, table write and second start of a context whose fill is outstanding (context cache
       unit testbench, requests that meet a fill, exists).
   * - M-4
     - The specification orders the unpin before the completion entry only for an abort. If the
       entry of an ordinary end reaches the SoC first, its rewrite of the context is refused and its
       restart gets ``ACTIVE``.
     - Queue the completion entry only after the unpin.
     - ``context_restart_on_completion``: a context rewritten and restarted as soon as its
       completion entry is seen (top-level testbench, open).

The link RTL sends INIT in the up state 900 columns after the previous one, which closes M-2, and
repeats its limits 900 columns after the last word that carried them, which closes M-1. The context cache RTL answers requests that meet a fill at once, as M-3 asks. The review
findings that the pipeline model checks are covered by ``context_rewrite.case`` (DR-4) and
``busy_full_set.case`` (DR-5).
