####################
Clock and Reset Plan
####################

.. sectnum::

.. contents::
   :local:
   :depth: 1

Design
======

The board gives the device one 25 MHz reference on ``ref_clk_25``. It enters on the dedicated
input of the lower-left PLL (PLL A, ball W2, LLC_GPLL0T_IN), which makes the core, port transmit
and link transmit clocks from one 750 MHz VCO. A DCCA buffer (``ref_buffer``) copies the reference
onto the primary clock network as ``clk_ref``, which clocks the reset controller and feeds the
lower-right PLL (PLL B) for the SDRAM clocks. The four PHY receive clocks and the forwarded clock of
the host link come from outside. The link uses the edge-clock network, with the left ECLKSYNCB and
CLKDIVF for transmit and the right pair for receive.

The pin net feeds only PLL A and ``ref_buffer``. When fabric flip-flops hang on the pin net
itself, nextpnr promotes it to the primary network and feeds PLL A from there instead of the
dedicated input, so the fabric and PLL B take ``clk_ref``, never ``ref_clk_25``.

The nets below are declared at the top level of ``ie_top`` with exactly these names, except the
link clocks, which are constrained by their names inside ``u_hostlink``. ``constraints/ie_top.lpf``
constrains them by name and nextpnr only warns about a FREQUENCY NET that names a missing net, so
``scripts/pack.sh`` fails on that warning.

Clocks
======

The clocks are given below. Every net except ``pll_link_250`` has a FREQUENCY line in the LPF.

===================  ==================  ==========================  =================  ===============================
Net                  Frequency           Source                      Network            Drives
===================  ==================  ==========================  =================  ===============================
``ref_clk_25``       25 MHz              board oscillator, W2        dedicated          PLL A CLKI, ``ref_buffer``
``clk_ref``          25 MHz              DCCA ``ref_buffer``         primary            reset controller, PLL B CLKI
``clk_core``         75 MHz              PLL A CLKOS3                primary            core, data link layer, MDIO,
                                                                                        flash access
``clk_port_tx``      125 MHz             PLL A CLKOS                 primary            four MAC transmitters
``clk_port_tx90``    125 MHz, +90°       PLL A CLKOS2                primary            four RGMII TXC ODDRX1F
``pll_link_250``     250 MHz             PLL A CLKOP                 dedicated          left ECLKSYNCB
``eclk_link_tx``     250 MHz             left ECLKSYNCB              edge, banks 6, 7   ODDRX2F of the transmitter
``clk_link_tx``      125 MHz             left CLKDIVF, DIV 2.0       primary            link transmit PHY
``rgmii_rxc[p]``     125 MHz ±100 ppm    PHY *p*, PCLKT0/PCLKT1      primary            MAC receiver *p*
``link_rx_clk``      250 MHz             SoC, PCLKT2_1 (K23)         dedicated          right ECLKSYNCB
``eclk_link_rx``     250 MHz             right ECLKSYNCB             edge, bank 2       IDDRX2F of the receiver
``clk_link_rx``      125 MHz             right CLKDIVF, DIV 2.0      primary            link receive PHY, DELAYF control
``clk_sdram``        100 MHz             PLL B CLKOP                 primary            SDRAM controller, I/O registers
``clk_sdram_shift``  100 MHz, +253.125°  PLL B CLKOS                 primary            ``sdram_clk`` ODDRX1F
===================  ==================  ==========================  =================  ===============================

Twelve clock nets use the primary network (``clk_ref``, ``clk_core``, ``clk_port_tx``, ``clk_port_tx90``,
``clk_link_tx``, ``clk_link_rx``, ``clk_sdram``, ``clk_sdram_shift`` and the four ``rgmii_rxc``),
and the core reset and the link receive reset take two more (section Resets).
The ±100 ppm of ``rgmii_rxc`` is left out of its constraint, because at 125 MHz it moves the period
by 0.8 ps.

PLL Settings
============

Rules
-----

With the input divider ``CLKI_DIV`` the phase detector runs at ``fPFD = fIN / CLKI_DIV``. With
internal feedback from the CLKOP divider (``FEEDBK_PATH = "INT_OP"``) the VCO runs at
``fVCO = fPFD × CLKFB_DIV × CLKOP_DIV``, and each output at ``fVCO / CLKOx_DIV``. The VCO range is
400 to 800 MHz, the output range 3.125 to 400 MHz and the input range 8 to 400 MHz (assumed, from
the ECP5 and ECP5-5G Family Data Sheet, sysCLOCK PLL timing). A phase offset is set per output in
whole VCO periods (``CPHASE``) and eighths of one (``FPHASE``). ``CPHASE = CLKOx_DIV - 1`` with
``FPHASE = 0`` is zero phase, the convention of the vendor's PLL configuration, and every extra
count delays the output by one VCO period.

PLL A
-----

PLL A must give 250, 125, 125 at 90° and 75 MHz from one VCO. Integer dividers need a VCO that is a
common multiple of 250, 125 and 75 MHz, and the least such multiple is 750 MHz. The next one (1,500
MHz) is above the VCO range, so 750 MHz is the only choice. The four frequencies need exactly the
four outputs of the PLL. CLKOP carries 250 MHz because the ECLKSYNCB is fed from it. The 90° offset is 2.0 ns at 125 MHz, or 1.5 periods of the 1.333 ns VCO,
so CLKOS2 gets one whole period more than CLKOS and four eighths. Its resolution is 0.167 ns (7.5°).
The settings are given below.

======  ===  ======  ======  =========  ========================  ===================
Output  DIV  CPHASE  FPHASE  Frequency  Phase                     Net
======  ===  ======  ======  =========  ========================  ===================
CLKOP   3    2       0       250 MHz    0                         ``pll_link_250``
CLKOS   6    5       0       125 MHz    0                         ``clk_port_tx``
CLKOS2  6    6       4       125 MHz    2.0 ns (90°) after CLKOS  ``clk_port_tx90``
CLKOS3  10   9       0       75 MHz     0                         ``clk_core``
======  ===  ======  ======  =========  ========================  ===================

The common settings are ``CLKI_DIV = 1`` (fPFD 25 MHz), ``FEEDBK_PATH = "INT_OP"`` with ``CLKFB``
tied to ``CLKINTFB``, and ``CLKFB_DIV = 10``, which give 25 × 10 × 3 = 750 MHz. nextpnr places the
PLL at ``EHXPLL_LL`` by itself, from its dedicated input.

PLL B
-----

PLL B makes ``clk_sdram`` at 100 MHz and the shifted copy ``clk_sdram_shift`` that drives the SDRAM
clock pin. With ``CLKI_DIV = 1``, ``CLKFB_DIV = 4`` and ``CLKOP_DIV = 8`` the VCO runs at
25 × 4 × 8 = 800 MHz, the top of its range. The shift comes from the SDRAM budget
(``doc/io_timing.rst``), which wants the SDRAM clock about 7 ns after ``clk_sdram``. At 1.25 ns per
VCO period, 5 periods and 5 eighths give 7.031 ns (253.125°), in steps of 0.156 ns. The settings are
given below.

======  ===  ======  ======  =========  ===========================  ===================
Output  DIV  CPHASE  FPHASE  Frequency  Phase                        Net
======  ===  ======  ======  =========  ===========================  ===================
CLKOP   8    7       0       100 MHz    0                            ``clk_sdram``
CLKOS   8    12      5       100 MHz    7.031 ns (253.125°) after    ``clk_sdram_shift``
                                        CLKOP
======  ===  ======  ======  =========  ===========================  ===================

CLKOS2 and CLKOS3 are disabled. Should the VCO ceiling ever be in doubt, a 600 MHz VCO
(``CLKOP_DIV = CLKOS_DIV = 6``, ``CLKOS_CPHASE = 9``, ``CLKOS_FPHASE = 1``, 6.875 ns) keeps every
SDRAM margin above 1.0 ns. The input of PLL B comes over the primary network, so nextpnr would put
it on any free PLL. The instance carries ``(* BEL = "X124/Y94/EHXPLL_LR" *)`` to hold it at the
lower right. The routed reference path and its jitter are given in the External I/O Timing
document, section PLL B reference.

The loop-filter attributes (``ICP_CURRENT``, ``LPF_RESISTOR`` and the ``MFG_`` settings) are not
documented for the open flow. The fixture leaves them at nextpnr's defaults, and this plan does not
fix them.

Edge Clocks
===========

The transmit edge clock runs from PLL A CLKOP through the left ECLKSYNCB to the ODDRX2F of all 13
transmit pairs, and the left CLKDIVF (``DIV = "2.0"``) divides it to ``clk_link_tx``. The lanes are
in bank 6 and the forwarded clock in bank 7. In the fixture route nextpnr placed the ECLKSYNCB at
``ECLKSYNC0_BK7`` and the divider at the left ``CLKDIV0``, and drove ECLK0 of both banks from that
one ECLKSYNCB on dedicated wires. No ECLKBRIDGECS is used.

The receive edge clock runs from ``link_rx_clk`` on PCLKT2_1 through the right ECLKSYNCB
(``ECLKSYNC0_BK2``) to the IDDRX2F of the 12 lanes in bank 2, and the right ``CLKDIV0`` divides it
to ``clk_link_rx``. Word alignment is done in the fabric, so ``ALIGNWD`` of every IDDRX2F and
CLKDIVF is tied to 0.

The gearboxes need ``clk_link_tx`` and ``clk_link_rx`` to start in step with their edge clocks. The
reset controller therefore stops the edge clock (``STOP`` of the ECLKSYNCB), resets the CLKDIVF,
releases the divider and then restarts the edge clock, as the ECP5 and ECP5-5G High-Speed I/O
Interface technical note describes for its generic DDR X2 interfaces. The transmit side runs this
sequence after PLL A locks. The receive side runs it at every link receive reset, and only while
``link_rx_clk`` toggles.

Resets
======

Each domain has its own reset, asserted asynchronously and released synchronously by
``reset_sync`` (``rtl/common/reset_sync.sv``) in the domain's own clock. The synchronizer has at least
two flip-flops and three by default, and every domain uses three. The reset controller runs in
``clk_ref``, which only ``board_reset_n`` clears, and it drives the asynchronous input of every
domain's ``reset_sync``. It synchronizes the two PLL lock outputs (two flip-flops each, ``u_lock``)
and counts, for each PLL, the consecutive ``clk_ref`` cycles for which the synchronized LOCK has
been high. A fall of LOCK clears the count. It also stretches each ``RESET_REQUEST`` pulse to 32
``clk_ref`` cycles. Each domain's reset level leaves the controller through two ``clk_ref``
flip-flops of its own, which board reset sets at once and which synthesis keeps apart. The placer
spreads them along the way from the controller to the domain's synchronizer, so the crossing into
the domain is only the last part of that way, and no decode glitch reaches an asynchronous input.
The edge-clock controls of the link pass the same two stages, so the start sequence keeps its
order.

The domains are given below. *Released* names the ``clk_ref`` edge on which the controller lets the
domain go after a board reset or a loss of lock. Edge *L* is the 64th consecutive ``clk_ref`` edge
that finds the synchronized LOCK of PLL A high (2.56 µs of held lock), and edge *M* the same for PLL
B. The domain's level then falls on the second ``clk_ref`` edge after, and its ``reset_sync`` releases
on the third edge of its own clock after that. A ``RESET_REQUEST`` alone holds its domain for 32
``clk_ref`` cycles, and the link's release then waits for the edge-clock sequence.

================  =================  ===========================================  ==============================================
Domain            Clock              Asserted by                                  Released
================  =================  ===========================================  ==============================================
reference         ``clk_ref``        ``board_reset_n``                            3rd ``clk_ref`` edge after ``board_reset_n``
                                                                                  rises
core              ``clk_core``       board, PLL A unlocked, request bit 0         *L*
SDRAM             ``clk_sdram``      board, PLL B unlocked, request bit 7         *M*, whatever the state of PLL A
port transmit     ``clk_port_tx``    board, PLL A unlocked, request bit 1         *L* + 4
port receive *p*  ``rgmii_rxc[p]``   board, PLL A unlocked, request bit 2 + *p*   *L* + 4, then on the edges of ``rgmii_rxc[p]``
link transmit     ``clk_link_tx``    board, PLL A unlocked, request bit 6,        *L* + 4, then the edge-clock sequence (24
                                     retrain                                      ``clk_ref`` cycles)
link receive      ``clk_link_rx``    board, PLL A unlocked, request bit 6,        *L* + 4, then the edge-clock sequence, only
                                     retrain                                      while ``link_rx_clk`` toggles
================  =================  ===========================================  ==============================================

The core reset leaves its synchronizer through one kept chain of two flip-flops (``reset_fanout``,
``rtl/common/reset_fanout.sv``) and is put onto a primary clock network by its own DCCA
(``u_core_reset_buffer``), from which every core unit takes it. Registered copies per unit were
used before, but several units (the host link, each transport and split buffer, the table
controller) spread over most of the die, and on the routes of commits d56e860 and 74afb31 the
release of those copies took 13 to 18 ns of general routing against the 13.33 ns period. On the
primary network the release reaches every core register with the clock network's own insertion
delay, so the setup and hold paths of the release are the chain's clock-to-output and its route
to the DCCA, within the skew bound of section Hold Check. All core units therefore leave reset on the
same edge. The link receive reset is distributed the same way, through one chain and the DCCA
``u_rx_reset_buffer`` inside the host link, because the receive PHY's lanes lie along 100 columns
of the bottom edge and their registered copies took 8 to 9 ns of routing against its 8 ns period.
The port transmit domain has one chain per MAC, the link transmit side one per block, and the SDRAM
and each port receive domain have one, each carrying a keep attribute, because synthesis would
otherwise merge them.
The register stages between units are reset with the unit that receives from them and show not-ready
in reset and on the first edge after it, so no transfer is taken while the logic behind it is in
reset. The link domains keep the synchronizers inside the host link.

``clk_port_tx90`` and ``clk_sdram_shift`` have no reset. They clock only the forwarding ODDRX1F of
``rgmii_txc`` and ``sdram_clk``, whose data inputs are constants.

The release order follows the table. Every dual-clock FIFO shows not-ready while its far side is in
reset (section Clock-Domain Crossings), so no order can lose data. The core goes first so that the
data link layer and the register bus are ready before a PHY can train or a frame can arrive. The
port and link domains follow four ``clk_ref`` cycles (160 ns, 12 core cycles) later, which covers the
core's synchronizer and its fanout chain (five core edges). The receive domains may leave reset later
still, because their clocks come from outside and may start late. A domain whose clock does not run
stays in reset, because ``reset_sync`` releases only on edges of its own clock. The SDRAM domain
depends on PLL B alone, and the table queue's FIFOs hold off the core until it is out of reset.

A fall of LOCK asserts the resets of every domain of that PLL on the fourth ``clk_ref`` edge, two for
its synchronizer and two for the output stages, because the hold flags take the synchronized LOCK
directly and do not wait for the count to clear. A LOCK that rises and falls during acquisition
therefore releases nothing. The port receive domains are reset with PLL A although their clocks
come from the PHYs, because every crossing out of them ends in a PLL A domain (the core and the
port transmit domain), and the MAC's receive side then restarts together with the logic that reads
it. The simulation model of the EHXPLLL (``tb/prims/ehxplll.sv``) raises LOCK 5 µs after its
reference settles, and the hold adds 2.56 µs to that in every simulation that starts from
configuration.

Clock-Domain Crossings
======================

Every signal that leaves its clock domain passes one of the synchronizers of ``rtl/common``, or the
MAC's own receive FIFO, which works like ``async_fifo``. The one exception is the session number of
the reset controller, which the data link layer takes in the first cycle after a core reset. Its
counter has no reset, so the board reset does not clear it. It is 1 after configuration and moves on
by one, skipping 0, at the start of every core reset, including the core reset that a board reset or
a loss of PLL A lock gives, and at every session advance of the data link layer (specification,
section Sessions). The 1 is the flip-flops' initial value, which Yosys turns into their ``REGSET``
setting (``SET`` on bit 0 only), the value that the configuration logic loads into every ECP5
flip-flop at start-up. The counter takes the core's reset level through two ``clk_ref`` flip-flops,
because the board reset asserts that level asynchronously, and so changes on the third ``clk_ref``
edge after the level rises, at least 29 ``clk_ref`` cycles before the level falls again. An advance
reaches the counter through a toggle handshake within four ``clk_ref`` cycles. The data link layer
has already moved its own copy and takes the counter only after a core reset, so the counter's
change outside the core reset is never sampled. The receiving side of the handshake is held in reset
for as long as a board reset or a PLL A loss holds the sending side, so the toggle cleared by that
reset is not taken for an advance. An advance still in the handshake when such a reset starts is
lost, and the session after that reset is then the advanced one. No exchange can complete within
those four cycles, so the rule of section Sessions still applies after the reset and advances the
session again if the SoC names it.

* ``async_fifo`` and ``gmac_rx_fifo`` pass Gray-coded pointers through two flip-flops each way,
  and each side takes the other side's reset level through two flip-flops. Either side's reset
  flushes both sides. That level leaves from a flip-flop of its own (``reset_handshake``,
  ``rtl/common/reset_handshake.sv``), set with the reset, so it does not leave from the root of a
  wide reset net. The MAC's own reset levels into the counters, into the transmit side and into the
  report reset leave from such flip-flops too (``reset_launch``, ``rtl/common/reset_launch.sv``).
  A flush sets the full flag of ``async_fifo`` and the read flush of ``gmac_rx_fifo`` in
  flip-flops, so the reset nets reach only reset pins and no ready or enable. Both fall one edge
  after the flush ends, which only delays the first transfer.
* Where one side's clock comes from outside and can stop while that side is out of reset, the two
  reset levels form a four-phase handshake. The other side keeps its level up after its own reset
  until the outside side's level has risen in answer, and it stays empty and not ready until that
  answer has fallen again. The outside side holds its level up, and itself in clear, for as long as
  it sees the other side's level. The waiting side's synchronizer of the answer resets to 0, so
  that its own reset value is never taken for an answer. A stopped outside clock thus holds the
  other side empty and not ready until it runs again, and nothing written before the reset is read
  after it. One level each way is enough because no FIFO has an outside clock on both sides. The
  handshake
  covers ``gmac_rx_fifo`` (``rgmii_rxc[p]`` writes) and the link receive, report and restore FIFOs
  (``clk_link_rx`` writes the first two and reads the third). The link transmit FIFO, the MAC
  transmit crossings and the SDRAM queue have internal clocks only, which stop only while their own
  side is in reset, and keep the plain rule.
* ``value_sync`` (``rtl/common/value_sync.sv``) carries a slowly changing value. The source copies
  it into a holding register every 16 source cycles and toggles a ``pulse_sync`` one cycle later,
  and the destination takes the two-flip-flop copy of the register one cycle after the pulse. The
  repeat lets a destination whose clock stopped, or which was reset, take the current value within
  16 source cycles of running again. It carries ``PORT_OWN_MAC`` into each MAC.
* ``sync_bits`` passes levels through two flip-flops. A multi-bit ``sync_bits`` carries either
  Gray-coded counts, which change one bit at a time, or a value that is held stable from before
  its strobe until the next one.
* ``pulse_sync`` passes a toggle through ``sync_bits`` and makes one pulse on each change.
* ``reset_sync`` asserts its chain asynchronously and releases it through three flip-flops of the
  receiving clock.

Bounds
------

Each crossing is bounded on its routed delay from the launching flip-flop, or pin, to the first
flip-flop of its synchronizer. The bound is the smaller of the two clock periods. A Gray pointer or
count moves at most one step per source cycle, so a path shorter than the source period keeps the
bits of two steps from being in flight at once, and the receiver samples either the old or the new
value. A path shorter than the receiving period also keeps the skew between the bits within one
receiving cycle, which is the usual rule for Gray-coded buses, and the smaller period meets both. A
handshake's data are launched at least a cycle before its toggle and held until the next change,
so the same bound covers them. A level or a reset is correct at any delay, and the bound only keeps
its latency short. A row whose source is a pin or a PLL output is bound by the period of the
receiving clock. The route from the first to the second flip-flop of a synchronizer is timed by
nextpnr against the full period of its own clock and is not checked separately.

Crossing List
-------------

The crossings are given below. *Clocks* names the launching and the capturing clock, and ↔ means
that the crossing runs both ways. *First flip-flops* names the first flip-flops of the
synchronizers by the nets on their outputs in the packed and routed netlists, where ``*`` stands for any text
and ``[p]`` for the port number, which must be the same as in the clock name. Synthesis merges
synchronizers that sample the same signal in the same clock with the same reset (the reset levels
of a MAC's FIFOs and counters, for example), and the merged flip-flop keeps one of their names, so
such a row lists each of them. A row marked × 4 must be found on all four ports.

==================================  ==================================  ====================  ===================================================  ==========
Crossing                            Clocks                              Synchronizer          First flip-flops                                     Bound (ns)
==================================  ==================================  ====================  ===================================================  ==========
port receive FIFO, × 4              ``rgmii_rxc[p]`` ↔ ``clk_core``     Gray pointers, reset  ``g_port[p].u_gmac.u_rx_fifo.u_*.meta*``             8.000
                                                                        levels
receive event counts, × 4           ``rgmii_rxc[p]`` → ``clk_core``     Gray counts, reset    ``g_port[p].u_gmac.u_counters.u_rx_*.meta*``         8.000
                                                                        level
port transmit FIFO, × 4             ``clk_core`` ↔ ``clk_port_tx``      Gray pointers, reset  ``g_port[p].u_gmac.u_tx_crossing.u_*.meta*``         8.000
                                                                        levels
transmit reset levels, × 4          ``clk_core`` ↔ ``clk_port_tx``      two flip-flops        ``g_port[p].u_gmac.u_tx_reset_to_core.meta``,        8.000
                                                                                              ``g_port[p].u_gmac.u_core_reset_to_tx.meta``,
                                                                                              ``g_port[p].u_gmac.u_counters.u_tx_reset.meta``
transmit event counts, × 4          ``clk_port_tx`` → ``clk_core``      Gray counts           ``g_port[p].u_gmac.u_counters.u_tx_events.meta[*]``  8.000
PAUSE request, × 4                  ``clk_core`` → ``clk_port_tx``      two flip-flops        ``g_port[p].u_gmac.u_pause_request.meta``            8.000
MAC transmit reports, × 4           ``clk_port_tx`` → ``clk_core``      good and bad          ``g_port[p].u_gmac.u_report_sync.meta[*]``           8.000
                                                                        toggles, one change
                                                                        per frame
report reset, × 4                   ``clk_core`` → ``clk_port_tx``      ``reset_sync``        ``g_port[p].u_gmac.u_report_reset.chain*``,          8.000
                                                                                              ``g_port[p].u_gmac.report_reset_tx``
PAUSE received, × 4                 ``rgmii_rxc[p]`` → ``clk_port_tx``  toggle handshake,     ``g_port[p].u_gmac.u_pause_received.u_sync.meta``,   8.000
                                                                        quanta held           ``g_port[p].u_gmac.u_pause_quanta.meta[*]``
station address to transmit, × 4    ``clk_core`` → ``clk_port_tx``      toggle handshake,     ``g_port[p].u_gmac.u_address_to_tx.u_*.meta*``       8.000
                                                                        value held
station address to receive, × 4     ``clk_core`` → ``rgmii_rxc[p]``     toggle handshake,     ``g_port[p].u_gmac.u_address_to_rx.u_*.meta*``       8.000
                                                                        value held
link transmit FIFO                  ``clk_core`` ↔ ``clk_link_tx``      Gray pointers, reset  ``u_hostlink.u_tx_fifo.u_*.meta*``                   8.000
                                                                        levels
link receive, report and tap FIFOs  ``clk_link_rx`` ↔ ``clk_core``      Gray pointers, reset  ``u_hostlink.u_rx_fifo.u_*.meta*``,                  8.000
                                                                        levels                ``u_hostlink.u_report_fifo.u_*.meta*``,
                                                                                              ``u_hostlink.u_restore_fifo.u_*.meta*``
retrain request                     ``clk_core`` → ``clk_link_rx``      toggle handshake      ``u_hostlink.u_retrain_to_rx.u_sync.meta``           8.000
PHY up                              ``clk_link_rx`` → ``clk_core``      two flip-flops        ``u_hostlink.u_up_to_core.meta``                     8.000
training state, TS2 sent            ``clk_link_rx`` ↔ ``clk_link_tx``   two flip-flops        ``u_hostlink.u_training_to_tx.meta[*]``,             8.000
                                                                                              ``u_hostlink.u_ts2_to_rx.meta``
SDRAM queue and state               ``clk_core`` ↔ ``clk_sdram``        Gray pointers,        ``u_table_ctrl.u_queue.u_*.meta*``                   10.000
                                                                        levels
reset requests                      ``clk_core`` → ``clk_ref``          toggle handshake      ``u_reset_ctrl.g_domain[*].u_request.u_sync.meta``   13.333
session advance                     ``clk_core`` → ``clk_ref``          toggle handshake      ``u_reset_ctrl.u_session_advance.u_sync.meta``       13.333
session number                      ``clk_ref`` → ``clk_core``          none, held while the  ``u_hostlink.own_session[*]``                        13.333
                                                                        core is in reset
PLL lock                            PLL LOCK → ``clk_ref``              two flip-flops        ``u_reset_ctrl.u_lock.meta[*]``                      40.000
MDIO read data                      ``phy_mdio`` → ``clk_core``         one flip-flop, read   ``u_table_ctrl.u_mdio.mdio_in_q``                    13.333
                                                                        half an MDC period
                                                                        later
board reset                         ``board_reset_n`` → ``clk_ref``     ``reset_sync``        ``u_reset_ctrl.u_ref_reset.chain*``,                 40.000
                                                                                              ``u_reset_ctrl.rst_ref``
core resets                         ``clk_ref`` → ``clk_core``          ``reset_sync``        ``u_core_reset.chain*``,                             13.333
                                                                                              ``rst_core``,
                                                                                              ``u_core_board_reset.chain*``,
                                                                                              ``rst_core_board``
port transmit reset                 ``clk_ref`` → ``clk_port_tx``       ``reset_sync``        ``u_port_tx_reset.chain*``,                          8.000
                                                                                              ``rst_port_tx``
port receive resets, × 4            ``clk_ref`` → ``rgmii_rxc[p]``      ``reset_sync``        ``g_rx_reset[p].u_port_rx_reset.chain*``,            8.000
                                                                                              ``rst_port_rx[p]``
link transmit reset                 ``clk_ref`` → ``clk_link_tx``       ``reset_sync``        ``u_hostlink.u_tx_reset.chain*``,                    8.000
                                                                                              ``u_hostlink.rst_link_tx``
link receive reset                  ``clk_ref`` → ``clk_link_rx``       ``reset_sync``        ``u_hostlink.u_rx_reset.chain*``,                    8.000
                                                                                              ``u_hostlink.rst_link_rx``
SDRAM reset                         ``clk_ref`` → ``clk_sdram``         ``reset_sync``        ``u_sdram_reset.chain*``,                            10.000
                                                                                              ``rst_sdram``
==================================  ==================================  ====================  ===================================================  ==========

Two pins enter fabric flip-flops directly and are listed too: ``board_reset_n``, which only
resets, and ``phy_mdio``, whose read data are used half an MDC period after the PHY drives them.
Every other input pin enters an I/O register (IDDRX1F, IDDRX2F or the input registers of the
SDRAM and flash data), and every output ends at a pin. These are interface paths with budgets of
their own (``doc/io_timing.rst``), so the check counts the paths to output pins and does not judge
them.

Not Seen by the Timer
---------------------

Some crossings have no timing arc in nextpnr 0.11 and so never appear in its report. They are
covered by the design rules below, and their delays are not checked.

* The storage of ``async_fifo`` is distributed RAM, written in the write clock and read without a
  register in the read clock. nextpnr times the RAM's write port in the write clock and its read
  address in the read clock, but has no arc from the write clock to the read data, so the crossing
  is not reported (seen on the two-clock check design). A word is written one write cycle before
  the write pointer moves, and the read side uses it only after the pointer has passed its two
  flip-flops, so the word has been held for at least two read cycles when it is first read.
* The storage of ``gmac_rx_fifo`` is block RAM with a registered read port, so its two ports are
  timed each in its own clock and nothing crosses.
* The edge-clock controls (``link_eclk_stop`` to the ECLKSYNCB ``STOP`` inputs and
  ``link_divider_reset`` to the CLKDIVF ``RST`` inputs) run from ``clk_ref`` flip-flops to clock
  primitives that nextpnr does not time. The sequence holds each step for eight ``clk_ref``
  cycles.
* The gearboxes between each edge clock and its divided clock sit inside the ODDRX2F and IDDRX2F
  cells, which take both clocks in step from the start sequence of section Edge Clocks.

Checking
--------

``scripts/crossings.py`` checks a design against the two tables of this document in two forms.

The netlist form (``make crossings-netlist``, part of CI) reads the netlist that
``scripts/pack.sh`` writes after packing. It traces every input of every flip-flop, block RAM
port and I/O register back through logic to the clocks, pins and PLL outputs that launch it, and
fails when a register input is reached from another clock and matches no row, or when a row is
not found in every direction and on every port it names. It sees no delays. Like the timer, it
leaves out the write port of distributed RAM and the pad inputs of I/O registers.

The routed form (``make crossings``, on ``build/pnr/seed$(SEED)`` or ``RUN=folder``) reads
``pnr.log``, ``report.json`` and ``routed.json`` of a run of ``scripts/pnr.sh``, which routes with
``--detailed-timing-report``. nextpnr 0.11 constrains only paths whose launch and capture clock
are the same net, so every crossing above is left unconstrained and only reported. This holds
for the outputs of PLL A too (``clk_core``, ``clk_port_tx`` and ``clk_link_tx``): the timer relates
two clocks only when they are driven through logic from one net, never through a PLL, so the flow
needs no ``--ignore-rel-clk`` and uses none. The script
takes every endpoint of the detailed net timings whose arrival comes from another clock, and every
cross-clock critical path and ``Max delay`` line of the log after routing. Besides the two checks
of the netlist form, it fails when a delay is over its row's bound (the endpoint's arrival without
setup, and the worst path of each clock pair with setup), when the log and the report disagree on
the clock pairs, and when a run has not routed.

nextpnr has no timing arc from the LOCK output of an EHXPLLL, so the report holds no figure for
the PLL lock row. The routed form therefore bounds that row from ``routed.json`` itself. It
follows the ``ROUTING`` pips of the net on each LOCK pin back from every flip-flop that the net
drives, and each flip-flop must match the row. A pip takes the largest of the three delay figures
of its Trellis class for speed grade 7, times the factor of 1.1 that nextpnr applies, plus the
largest fanout figure of the class for each pip of the net that leaves the same wire. A pip that
Trellis leaves without a class, such as the PLL's own LOCK output wire, takes nextpnr's default of
50 ps. The sum is nextpnr's own delay model and no more, because the database fit holds some
classes at zero. To confirm that the script reads the model as nextpnr does, the same sum is
formed on the net after each lock flip-flop, which the timer does see, and it must agree with the
report's arrival less the flip-flop's clock-to-Q within 0.02 ns. The row fails when a LOCK net
drives anything but a flip-flop, when its routing cannot be read, is cut or does not reach the
flip-flop's slice, when a pip's class is missing from the database, and when the sums disagree.
On run r6h3t (seed 3 of commit 1fbda06) the lock nets of PLL A and PLL B sum to 5.759 ns over 25
pips and 4.102 ns over 18 pips, against the bound of 40.000 ns.

Both forms fail when a bound is above the smaller period of its clocks and when a line of the log,
the report or the tables cannot be read. ``make crossings-test`` places and routes a small design
with two clocks from pins and a PLL whose LOCK output alone is used (``tests/cases/crossings``).
It shows the script passing on it and failing on an unsynchronized path (in both forms), a planted
bound, an extra row, a garbled log line and a report without the detailed net timings. For the
lock net it shows the script failing on a bound below the routed sum, a routing with one pip taken
out, a timing database without the span classes, a report 1 ns late on the net after the lock
flip-flop and a run without ``routed.json``. The runs of the check and their results are recorded
in ``runs/crossings/README.rst``.

Hold Check
==========

The release needs hold met on every clock. ``scripts/hold_check.py`` computes it from the routed
design, because nextpnr's own hold report does not cover this design (section nextpnr and Hold
below). ``make hold SEED=n`` runs it on ``routed.json`` and ``report.json`` of
``build/pnr/seed$(SEED)``, and ``RUN=folder`` on another run of ``scripts/pnr.sh``.

Method
------

The check starts at every register input that has a hold time and walks back through logic to the
register and RAM outputs that reach it. The least arrival time of a path is the sum of the least
clock-to-output and cell delays of the Trellis timing database for speed grade 7 and the least
routed delay of each net. A net's delay to a sink is summed over the pips of its ``ROUTING``
attribute in ``routed.json``, each pip taking the least of the three figures of its Trellis pip
class. The fanout term and the 10 % margin that nextpnr adds are left out, and a pip without a
class (clock network and dedicated wires) counts as zero, so every figure is a lower bound. The
router permutes LUT inputs, so a sink is matched to the nearest leaf wire of its slice, not of its
pin. The detailed net timings of ``report.json`` give the timer's least arrival at each endpoint
(not a delay per net), counted from the launch clock pin, so a launch clock's delay through the
fabric is added to it. Where the timer's arrival is then shorter, it is taken instead, and an
endpoint that the report times within one clock but the walk does not reach fails the check. The cells and
figures are given below (min and max are the first and last of the database's three figures).

=====================================  ==========================================  ============
Cell and arc                           Use                                         Figure (ns)
=====================================  ==========================================  ============
Flip-flop, clock to Q                  start, min                                  0.378
Distributed RAM, write clock to F      start, min                                  0.806
Block RAM, clock to DO                 start, min, port A and B, no output         4.804, 5.020
                                       register
Block RAM, clock to output register    start, min, port A and B                    0.800, 0.781
I/O register, clock to RXDATA, INFF    start, min, IDDRX1F, IDDRX2F, IREG          0.318, 0.403,
                                                                                   0.419
LUT, any input to F                    logic, min                                  0.176
Carry, FCI to F                        logic, min                                  0.211
Flip-flop M, DI, CE, LSR               hold, max                                   0.269, 0.268,
                                                                                   0.133, 0
Distributed RAM WAD, WD, WRE           hold, max, to the write clock               0.320, 0.260,
                                                                                   0
Block RAM inputs                       hold, max, per pin                          0 to 0.357
I/O register TXDATA, CE, LSR           hold, max, where the database gives one     0 to 0.069
=====================================  ==========================================  ============

A clock is traced from each register's clock pin back through DCCA buffers, edge-clock buffers and
LUTs to its root, which is a pin, a PLL output or a clock divider. Two registers with the same root
and edge are in one clock. Opposite edges of one clock get half the period of the report's
constraint, and every other pair is a crossing of section Clock-Domain Crossings and is left out.
The hold slack of a path is its least arrival less the capture register's hold time and the skew
between the two clock pins. nextpnr and the Trellis database give no delay for the primary clock
network, so the skew between two sinks of one primary clock net is taken as the assumed figure
below, and as zero when both registers share one clock pin (one slice). When the clocks of a path's
two registers part on a way through logic or general routing, the skew is not bounded and the
check fails, printing the least delay of that way. A data path through a DCCA whose input is a register (the
core reset) is timed through the buffer with no delay of its own, because its network delay is taken
as the clock network's.

====  ==============================================================  ==========
ID    Figure                                                          Value
====  ==============================================================  ==========
H1    spread of one primary clock net's arrival over its sinks        0.30 ns
====  ==============================================================  ==========

H1 is assumed, as typical of an ECP5 device of speed grade 7. It is not taken from a document that
the project holds, and the device-wide figure of the family data sheet may be larger. A device-wide
bound is pessimistic for neighbouring registers, which share all of the clock tree but its last
branches, and the check's result depends on it. On commit 129b875 the good test design below
passes up to 0.363 ns and shows 18 violations among 78 endpoints at 0.42 ns, and the two-clock
design of the crossing check shows 21 among 231. The value of 0.30 ns was set after the good
design had failed at 0.42 ns, so it is not independent of that design.

The check prints, per clock, the endpoints checked, the worst hold slack and its path, and counts
the endpoints left out as crossings or as I/O paths. It fails on any violation, on a missing file,
report section or database figure, on a routing or report entry that it cannot read, on a path
through a cell without a timing model, on a combinational loop, and on a clock with no endpoint
checked.

nextpnr and Hold
----------------

nextpnr-ecp5 0.11.1 has a hold check. It prints ``N Hold/min time violations`` only when N is
above zero, and each violation is an error unless ``--timing-allow-fail`` is given. Whether it
catches a real hold hazard was tried on ``tests/cases/flow/hold_skew.v``. A flip-flop drives a
second one directly, and with ``FABRIC_CLOCK`` the second one's clock passes a chain of LUTs
(``DELAY_STAGES``, six by default) on general routing, so the capture edge comes nanoseconds after
the launch edge. Each variant was placed and routed with ``nextpnr-ecp5 --85k --package CABGA554
--speed 7 --router router2`` on commit 129b875, and the results are given below. The last column
gives the worst hold slack and the least delay of the capture clock's way through the LUTs.

==============================  ======  ============================  ===========================
Variant                         Seed    nextpnr hold report           ``hold_check.py``
==============================  ======  ============================  ===========================
global capture clock            1       none, exit 0                  pass, 0.064 ns
six LUTs                        1       none, exit 0                  fail, -2.715 ns, 2.963 ns
six LUTs                        2       none, exit 0                  fail, -3.240 ns, 3.642 ns
six LUTs                        3       none, exit 0                  fail, -3.562 ns, 3.811 ns
twelve LUTs                     1       none, exit 0                  fail, -4.687 ns, 4.930 ns
twelve LUTs                     2       1 violation, on the reverse   fail, -4.375 ns, 4.622 ns
                                        pair, exit 1
==============================  ======  ============================  ===========================

On the six-LUT variant the log relates the two clock nets and then says nothing about hold::

    Info: Clock to clock delay posedge $glbnet$clk$TRELLIS_IO_IN -> posedge clk_capture              : 1.25 ns

The 1.25 ns is the LUTs' cell delay alone, without the routes between them. With twelve LUTs and
seed 2 the one violation reported is on the pair that has none::

    Info: 1 Hold/min time violations (showing 10 worst paths):
    ERROR: Hold/min time violation for path 'posedge clk_capture' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':
    Info: clk-to-clk -2.50 -2.50 Net  (61,4) -> (60,22)

The same run adds the 2.50 ns to the data arrival from ``clk`` to ``clk_capture``, as if the
capture clock came earlier (``clk-to-clk  2.50  2.50`` at the head of that path). nextpnr thus
takes a clock delayed through logic as early, and it never reported the real violation, whose
launch register sits on ``clk`` and whose capture register sits on ``clk_capture``. Within one clock
net it gives every sink the same clock arrival, so its check compares only the least data arrival
with the hold time, and a flip-flop's clock-to-output of 0.378 ns alone exceeds every hold time in
the table of section Method.
Every register clock of ``ie_top`` is a primary net from a pin, a PLL output or a divider, which
nextpnr does not relate to each other, so its hold report covers no path of the design, and the
absence of a ``Hold/min`` line in a full-size log shows nothing.

Not Covered
-----------

The check leaves out the paths below, and counts them in its output.

* I/O paths. A path from a pin, or from a pin to an I/O register (IDDR, ODDR and I/O flip-flops),
  is budgeted by hand in ``doc/io_timing.rst``. The fabric paths from an I/O register's outputs
  are checked, and so are those into its TXDATA, CE and LSR inputs where the database gives a
  hold time. It gives none for ODDRX1F, for the LSR of the DDR modes and for the delay and input
  register pins of the link receive lanes (DI, LOADN, MOVE, DIRECTION, SLIP), so those inputs are
  only counted.
* Crossings, which section Clock-Domain Crossings bounds.
* Paths from sources without a timing arc (PLL lock, DELAYF flags).

The skew of the primary clock network is assumed (H1), not derived from the routed clock tree. On
the routed seed 3 of commit 1fbda06 every clock has at least 0.060 ns of hold slack with that skew
(runs/pnr/routed.rst).

Runs
====

The settings above were first run through a pin fixture with the ports of ``ie_top`` and the real
I/O, edge-clock and PLL primitives, which the whole design has since replaced in ``scripts/pack.sh``.
Yosys 0.69 and nextpnr-ecp5 0.11.1 packed the fixture with the committed LPF
without a warning (2 of 4 EHXPLLL, 2 of 10 ECLKSYNCB, 2 of 4 CLKDIVF, 12 of 56 DCCA), and a full
route with seed 1 and ``ecppack`` also passed without a warning. With the FREQUENCY NET lines taken
out of the LPF, nextpnr derived 250, 125, 125 and 75 MHz for the PLL A outputs, 250 MHz for both
edge clocks, 125 MHz for both divided clocks and 100 MHz for both PLL B outputs from the divider
settings alone, which confirms the arithmetic of section PLL Settings. No PLL has locked in
hardware, and jitter, lock time and the reset sequence have not been observed.
