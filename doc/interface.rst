#######################################
Integrity Engine Interfaces, Release 1.0
#######################################

.. sectnum::

.. contents::
   :local:
   :depth: 1

Top-Level Ports
===============

The device's ports are given below. Pin, bank and I/O standard of each are in the pin plan
(``doc/pins.rst``), and the timing budget of each interface in ``doc/io_timing.rst``.

====================  =====  =====  ===================================================================
Port                  Dir    Width  Function
====================  =====  =====  ===================================================================
``ref_clk_25``        in     1      25 MHz board reference, input of PLL A
``board_reset_n``     in     1      board reset, active low
``rgmii_rxc``         in     4      PHY receive clocks, 125 MHz
``rgmii_rx_ctl``      in     4      RX_DV on the rising edge, RX_DV XOR RX_ER on the falling edge
``rgmii_rxd``         in     16     receive data, port *p* on bits 4p+3 to 4p
``rgmii_txc``         out    4      transmit clocks, 125 MHz, 90 degrees after the data
``rgmii_tx_ctl``      out    4      TX_EN on the rising edge, TX_EN XOR TX_ER on the falling edge
``rgmii_txd``         out    16     transmit data
``phy_mdc``           out    1      management clock, 2.5 MHz
``phy_mdio``          inout  1      management data
``phy_reset_n``       out    4      PHY resets, active low
``link_tx``           out    12     host link transmit lanes, LVDS
``link_tx_clk``       out    1      forwarded 250 MHz transmit clock, LVDS
``link_rx``           in     12     host link receive lanes, LVDS
``link_rx_clk``       in     1      forwarded 250 MHz receive clock, LVDS
``sdram_clk``         out    1      SDRAM clock, 100 MHz
``sdram_cke``         out    1      clock enable
``sdram_cs_n``        out    1      chip select
``sdram_ras_n``       out    1      row strobe
``sdram_cas_n``       out    1      column strobe
``sdram_we_n``        out    1      write enable
``sdram_a``           out    13     address
``sdram_ba``          out    2      bank address
``sdram_dqm``         out    2      byte masks
``sdram_dq``          inout  16     data
``flash_cs_n``        out    1      configuration flash select (clock through USRMCLK)
``flash_mosi``        out    1      configuration flash data in
``flash_miso``        in     1      configuration flash data out
``reconfig_n``        out    1      wired to PROGRAMN, low forces a reconfiguration
====================  =====  =====  ===================================================================

Registers
=========

Every register is 64 bits wide at an 8-byte aligned address, and the SoC reaches it with an MWR or
MRD of exactly 8 bytes (the table window, the flash data window and the control transmit windows also
take longer writes of up to 256 bytes). A read of an unmapped address completes with status unsupported, and a write to it is
dropped and counted in ``STATUS``. The global registers are given below.

==========  ===================  ====  ==========================================================
Address     Name                 Type  Content
==========  ===================  ====  ==========================================================
0x0000      ``ID_VERSION``       RO    0x4945_0100_0100_0001 in release 1.0
0x0008      ``STATUS``           RO    bit 0 link up, 1 table ready, 2 table lost, 3 trial timer
                                       running, 4 table write refused, 5 session renewed (set at
                                       every clear of the data link layer by an INIT, the first
                                       exchange after a reset included), 6 unmapped write seen,
                                       7 flash busy
0x0010      ``CONTROL``          W1C   writing 1 to bit 2, 4, 5 or 6 clears that status bit
0x0018      ``CPL_BASE``         RW    completion ring base, 4 KiB aligned host address
0x0020      ``CPL_SIZE``         RW    log2 of the ring's entries, 4 to 12
0x0028      ``CPL_HEAD``         RO    next entry the device writes
0x0030      ``CPL_TAIL``         RW    next entry the SoC reads, written by the SoC
0x0038      ``CTRL_BASE``        RW    control receive ring base, 4 KiB aligned
0x0040      ``CTRL_SIZE``        RW    log2 of the ring's 2 KiB slots, 1 to 8
0x0048      ``CTRL_HEAD``        RO    next slot the device writes
0x0050      ``CTRL_TAIL``        RW    next slot the SoC reads
0x0058      ``TRIAL_CONFIRM``    WO    0x434F_4E46 in bits 31:0 confirms a trial image
0x0060      ``TABLE_ERROR``      RO    word address of the last refused table write
0x0068      ``ECC_COUNT``        RO    bits 31:0 corrected words, bits 63:32 uncorrectable words
0x0070      ``MDIO``             RW    bits 15:0 data, 20:16 register, 25:21 PHY, 26 read, 31 busy
0x0078      ``RESET_REQUEST``    WO    pulses one domain's reset: bit 0 core, 1 port transmit, 2 to 5
                                       port receive 0 to 3, 6 link, 7 SDRAM
0x0800      ``PEER_MAC``         RW    32 entries at 0x0800 + 8 *i*, bits 47:0 a partner's MAC
                                       address, its first byte on the wire in bits 47:40, bits
                                       63:48 are ignored and read as 0
==========  ===================  ====  ==========================================================

The host link registers start at 0x0100 and are given below.

==========  =====================  ====  ========================================================
Address     Name                   Type  Content
==========  =====================  ====  ========================================================
0x0100      ``LINK_STATE``         RO    bits 3:0 training state, bit 4 up, bits 31:16 retrains,
                                         every exit from the up state
0x0108      ``LINK_SESSION``       RO    bits 15:0 own session, bits 31:16 peer session
0x0110      ``LINK_ERRORS``        RO    bits 15:0 NAKs sent, 31:16 replays, 47:32 code errors,
                                         63:48 control words with a bad CRC
0x0118      ``LINK_FAILED_IO``     RO    I/Os failed by a session change
0x0120      ``LINK_TAPS_LOW``      RO    DELAYF taps of lanes 0 to 7, 8 bits each
0x0128      ``LINK_TAPS_HIGH``     RO    DELAYF taps of lanes 8 to 11
0x0130      ``LINK_RETRAIN``       WO    writing 1 starts a retrain
==========  =====================  ====  ========================================================

Each port *p* has the registers below at 0x1000 + 0x100 × *p*.

========  =====================  ====  ==========================================================
Offset    Name                   Type  Content
========  =====================  ====  ==========================================================
0x00      ``CMD_START``          WO    bits 15:0 context, posts a start to the command queue
0x08      ``CMD_ABORT``          WO    bits 15:0 context, aborts the I/O if it is active here
0x10      ``CMD_STATUS``         RO    bits 6:0 started I/Os held, bit 8 control transmit busy
0x18      ``CTRL_TX_DOORBELL``   WO    bits 11:0 length of the staged control frame, sends it
0x20      ``RX_UNMATCHED``       RO    data frames without an active context
0x28      ``BLOCKS_CHECKED``     RO    blocks through the port's two lanes
0x30      ``CHECK_ERRORS``       RO    bits 15:0 guard, 31:16 application tag, 47:32 reference tag
0x38      ``ABORTS_IGNORED``     RO    aborts of a context not active on the port
0x40      ``PORT_OWN_MAC``       RW    bits 47:0 the port's own MAC address, first byte in 47:40,
                                       bits 63:48 are ignored and read as 0, source of read and
                                       PAUSE frames and PAUSE match, 0 after a core reset
0x80      ``MAC_RX_FRAMES``      RO    frames received with a good FCS
0x88      ``MAC_RX_ERRORS``      RO    bits 31:0 FCS or receive errors, 63:32 cut or overflowed
0x90      ``MAC_TX_FRAMES``      RO    frames sent with a good FCS, PAUSE frames included
0x98      ``MAC_TX_ERRORS``      RO    frames sent with an inverted FCS
0xA0      ``MAC_PAUSE``          RO    bits 31:0 PAUSE frames sent, 63:32 PAUSE frames received that
                                       act on the transmitter
========  =====================  ====  ==========================================================

Port *p*'s control transmit window is 2 KiB at 0x2000 + 0x800 × *p*. The flash registers are at
0x10000 and are given below.

==========  ================  ====  ==============================================================
Offset      Name              Type  Content
==========  ================  ====  ==============================================================
0x000       ``FLASH_CMD``     WO    bits 7:0 opcode, 31:8 address, 40:32 bytes (0 to 256),
                                    bit 63 start
0x008       ``FLASH_STATUS``  RO    bit 0 busy, 1 refused, 2 done, bits 15:8 last opcode
0x100       ``FLASH_DATA``    RW    256 bytes, program data before a program, read data after a
                                    read, flash byte 0 in bits 63:56 of the first word
==========  ================  ====  ==============================================================

The table window starts at 0x0100_0000 and maps table word *k* at 0x0100_0000 + 8*k*. A write
stores the word with its check bits. A write to the context area goes through the context pipeline
and is refused while its context is active. A read returns the corrected word, or a completion with
status ECC, or status not ready during an SDRAM initialization.

Requests That Meet
==================

The outcome wherever two requests can meet on one address or resource is given below.

===============================================  ============================================================
Requests                                         Outcome
===============================================  ============================================================
table write and start of the same idle context   ordered by their arrival on the link: a write posted before
                                                 the start is seen by the start's fill or updates the cached
                                                 copy first, and a write after it is refused as active
table write and fill of the same context         the fill belongs to a start that came first, so the write is
                                                 refused ACTIVE and SDRAM keeps the filled data
table write and eviction of the same context     the eviction drops a clean copy, the write goes to SDRAM only,
                                                 and the next fill reads the new word
two starts on one set, one way left              the first in pipeline order takes the way, the second is
                                                 refused BUSY
two starts of the same context                   the first pins it, the second is refused ACTIVE
frame lookup and unpin of the same context       in pipeline order: a lookup after the unpin misses and its
                                                 frame is dropped as unmatched
completion entry and the I/O's data              the entry is queued behind the I/O's last segment, so it
                                                 lands after every data and PI write
abort and traffic in flight                      queued writes are issued, outstanding reads return and are
                                                 dropped, then the ABORTED entry is written
abort and the I/O's own completion               whichever the port's queue takes first ends the I/O, the
                                                 other is ignored and counted
start and the previous I/O's page-list lines     the slot is unpinned only after its lines are invalidated and
                                                 its fills returned, so a new start never hits them
register access during a domain's reset          core: no access is served. SDRAM: table writes wait, table
                                                 reads complete not ready, other registers are served. Link
                                                 PHY: requests wait in the data link layer and are replayed
read completions and a blocked posted write      completions pass it and go to their merge slots
failed completion and the I/O's other reads      the other completions are counted and dropped, and the
                                                 ``READ_ERROR`` entry is written after the last of them
port transmit reset and a frame in the MAC       the frame is lost and its I/O fails ``PORT_RESET``, unless
                                                 its good report reached the core before the reset did
port receive loss of an unknown frame and a      every write I/O of the port whose start was taken before
start                                            the loss reached the core fails ``PORT_RESET``; a start
                                                 taken while the failures are made waits for them and
                                                 goes on
===============================================  ============================================================

Unit Interfaces
===============

The units exchange the types of ``rtl/pkg/ie_pkg.sv``. Every stream has a valid and a ready and
moves on a cycle with both high, unless the table says it has no ready. Every unit interface runs
in ``clk_core`` except where the table names another clock. The connections are given below.

================================  ====================  =================================================
From and to                       Type                  Rule
================================  ====================  =================================================
``gmac`` to ``xport``             ``beat_t``            received frame without FCS, status at the end
``xport`` to ``gmac``             ``beat_t``            frame to send, status ERROR inverts the FCS
``xport`` to ``ctx_cache``        ``ctx_req_t``         start, lookup and unpin, one response each, in order
``table_ctrl`` to ``ctx_cache``   ``ctx_req_t``         table writes of the context area
``ctx_cache`` to ``table_ctrl``   ``table_req_t``       fills of four words and context word writes
``xport`` to ``resolver``         ``resolve_req_t``     one request per frame, to the resolver of its
                                                        direction, answered by ``seg_t`` with the last
                                                        marked ``frame_last`` or one with ``error``
``xport`` to ``resolver``         ``slot_t``            release of an ended I/O, answered with the slot
                                                        when its lines are gone
``resolver`` to ``table_ctrl``    ``table_req_t``       page-list line fills of eight words
``xport`` to ``hostlink``         ``seg_t``             the port's ordered queue of segments and entries,
                                                        a completion entry followed by its two words
``hostlink`` to ``split_merge``   ``payload_req_t``     payload reads, answered by 64-bit words
``hostlink`` to ``split_merge``   ``merge_write_t``     completion data, no ready, only after a good LCRC
``hostlink`` to ``split_merge``   slot and length       failed completion: its merge slot and its length
                                                        in 8-byte words, no ready
``split_merge`` to ``xport``      3 bits                merge slots settled with a failed completion,
                                                        valid with their settled flags
``gmac`` to ``xport``             report                one per frame of the transmit buffer, in order,
                                                        good or not, no ready, and a flush while the
                                                        port transmit domain is in reset
``hostlink`` to ``table_ctrl``    ``reg_req_t``         the SoC's register accesses, answered by
                                                        ``reg_rsp_t`` in order
``table_ctrl`` to each unit       ``reg_req_t``         decoded register accesses, same rule
================================  ====================  =================================================

Register Stages Between Units
-----------------------------

Every unit interface in ``clk_core`` passes a register stage in ``ie_top``, so no path runs from the
logic of one unit into the logic of another. The port and link clock domains are reached only
inside ``gmac`` and ``hostlink``, through their own dual-clock FIFOs and synchronizers, so every
interface between units runs in ``clk_core``. The one exception is the register port of
``table_ctrl``, whose ready and answer valid are decoded from its state and reach ``reg_split``
without a stage. A stage there, of one cycle either way, made the ``soc_reboot`` scenario fail, and
the cause has not been found. A stream with a ready passes a ``skid_buffer``
(``rtl/common/skid_buffer.sv``), whose valid, data and ready are all driven by flip-flops. The
two-entry form passes one transfer per cycle. The one-entry form passes one transfer every second
cycle and is used where a stream carries one transfer per frame or per access. A line without a
ready passes one flip-flop, and every unit that reads a line sees it in the same cycle. The stages
are given below, with the cycles they add.

===============================================  ======================  ======
Interface                                        Stage                   Cycles
===============================================  ======================  ======
``gmac`` and ``xport`` beats, both directions    two-entry               1
``xport`` to ``hostlink`` segments               one-entry               1
``split_merge`` to ``hostlink`` payload words    two-entry               1
``hostlink`` to ``split_merge`` payload reads    one-entry and register  2
``xport`` to ``split_merge`` buffer writes       register, no ready      1
``xport`` to ``split_merge`` stream commands     one-entry               1
``split_merge`` to ``xport`` read frame beats    two-entry               1
``split_merge`` to ``xport`` slot flags          register, no ready      1
``xport`` to ``resolver`` requests and releases  one-entry               1
``resolver`` to ``xport`` segments               one-entry               1
``xport`` and table window to ``ctx_cache``      one-entry               1
``ctx_cache`` and resolvers to ``table_ctrl``    one-entry               1
context answers, table answers                   register, no ready      1
released slots, freed slots, merge writes        register, no ready      1
failed completions, MAC frame reports            register, no ready      1
failed I/O, link up, PAUSE, session renewed      register                1
table lost, reset requests                       register                1
peer address writes                              two registers           2
ring entry and control grants                    ``grant_stage``         2
``hostlink`` to ``table_ctrl`` register access   ``reg_split``           3
``reg_split`` to ring block register access      copy and decode         2
decoded register accesses to each unit           one-entry               1
register answers of each unit                    one-entry               1
===============================================  ======================  ======

Between ``xport`` and ``split_merge`` the buffer writes are the split and staging words, the slot
opens and the expected word counts, and the slot flags are the completion flags and the ends of
streamed frames. The added latency changes no outcome, for the following reasons.

* Every stage keeps the order of its transfers, so answers matched by order (context answers,
  resolver segments, payload words, register answers) stay matched.
* The register path holds one access at a time. ``reg_split`` takes the access from the host link,
  decodes it in the next cycle, forwards it to the ring block or the decoder and registers the
  answer. The decoder sends a decoded access to one unit through that unit's own request stage and
  takes the answer through the unit's answer stage, so each unit's register port is registered on
  both sides. The ring block copies its access into a register, decodes the copy in the next cycle
  and carries it out from the decoded code in the cycle after, and the simulation asserts that the
  code matches the copy. The host link answers without a ready, which is safe because its answer stage is
  empty while the access is outstanding, and the simulation asserts it.
* The context cache answers without back-pressure. A port and the table window take an answer in
  the cycle it arrives, which the simulation asserts.
* A context-area table write can wait in its stage while the previous one waits for the SDRAM
  queue. The register decoder therefore takes the next register write only after the context
  pipeline has answered, so a start never passes an earlier write (see the specification, Detailed
  Behaviour, Table access).
* At a session renewal the segment stage drops every segment in the cycle the host link renews the
  session and in the next one, in which the ports see it. Only control frames stay, because the host
  link alone frees their staging buffer.
* A completion entry passes the segment stages as three segments in a row: the entry with its ring
  address, then two segments of kind ``SEG_RING_WORD`` that carry its bytes 0 to 7 and 8 to 15 in
  the address field. The stages are therefore 97 bits wide instead of 225. The transport hands
  over the three without another segment between them, and the host link sends each word as the
  data link layer takes it. A session renewal drops the words with the entry, and a packet whose
  header has already gone is ended with words of no meaning and dropped by the data link layer.
* The beat stage towards a MAC is emptied while the MAC's own view of the port transmit reset is
  asserted, together with the MAC's buffer. The transport takes the same view through the report
  stage, one cycle later, as its transmit reset and as the report flush. It cuts the rest of the
  frame at the reset's first cycle and hands nothing over while it sees the reset. A frame end
  handed over and not yet reported when the flush comes is therefore taken as lost, and every frame
  end handed over after the flush reaches the MAC and is reported.
* A peer address write leaves the register decoder from a register, a cycle after it is decoded,
  and reaches the ports' copies a cycle later. The decoder's own copy is written from that
  register while the answer waits, before the next access can address it, and the simulation
  asserts that no access reads that copy in the cycle it is written. A later access that could
  use a port's copy, such as the start of a read I/O, is taken by ``reg_split`` only after the
  write has been answered, so it reaches the port many cycles after the write.
* A failed completion passes the same one-cycle register as the merge writes, so it keeps its
  place among the completions of its slot.
* A payload read is copied into a register beside the read engine of ``split_merge``, which
  takes it from there. The copy is made while the previous read is still being served, so reads
  in a row start as early as before, and only a read after an idle cycle starts one cycle later.
  The payload words keep their order, and the host link waits for them in any case.
* The ring block grants in the cycle of a request and hands over the ring address in the same
  cycle. ``grant_stage`` registers the request, keeps the address with the grant, and masks a
  port's request in the grant cycle and the next, so no port is granted twice.
* A stream command carries the read frame's 46-byte header. The streamer starts a frame from the
  command in its stage and takes the command only after it has read the last header word, so the
  header needs no second copy. The transport loads the next frame's fields when the stage is free
  again, which is still after the previous header has been read.
* A slot's open reaches ``split_merge`` one cycle later and the slot's completion flag comes back
  one cycle later, so for two cycles after an open the transport sees the flag of the slot's
  previous frame. It never acts on it, because it reads a slot's flag only after taking the slot's
  final resolver answer, which has passed the request stage, the resolver and the answer stage.
  The simulation asserts that no slot is streamed within three cycles of its open.
* A merge write arrives one cycle later and its completion flag one more cycle later, which only
  delays the frame.
