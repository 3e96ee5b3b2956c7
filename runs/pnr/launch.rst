#######################################################################
Reset Launch Flip-Flops, Link PHY Regions and Rerouting Critical Nets
#######################################################################

This record continues ``compact.rst``. Its baseline is ``make pnr-seeds`` on commit 6946078 (run
pnr-seeds, section 6 of ``compact.rst``): seed 9 routed at iteration 222 with ``clk_core`` at
42.10 MHz and ``clk_link_rx`` at 94.91 MHz, seeds 19, 21 and 6 came to 107 to 229 overused wires and
turned up, ``make hold SEED=9`` passed and ``make crossings SEED=9`` failed on 28 reset-level
endpoints (8.45 to 9.88 ns against 8.00 ns).

1. Reset Levels That Cross
==========================

Cause
-----

Every endpoint over its bound in the routed crossing checks of seeds 9, 19 and 21 is a reset
level. The port receive and transmit resets left the reset controller through combinational
logic (``domain_hold``) from several ``clk_ref`` flip-flops at the middle of the die, so the route
into each port's ``reset_sync`` was as long as the way from the controller to the port. The link
transmit FIFO's write reset level was the host link's core reset copy, a net of wide fan-out,
whose route to the read side's synchronizer took 8.45 to 10.27 ns.

Fix
---

Commit ce7dd9b gives each domain's reset level two ``clk_ref`` flip-flops of its own at the output
of the reset controller (the link's edge-clock controls pass the same two stages, so the start
sequence keeps its order), and a new cell, ``reset_launch``, a kept flip-flop set with its reset
and released one edge after it, launches every reset level that a FIFO, a MAC or its counters pass
to another clock. Each such flip-flop has one load, the far side's synchronizer, so the placer can
put it there instead of at the root of the reset net. A lost PLL lock now asserts the domain resets
within four ``clk_ref`` cycles instead of two, and a FIFO side sees the other side's reset end one
edge later. ``make ci`` passed on the change: lint, the unit suites (host link 57, port 250), the
specification suites, the short top-level set (9 passed), the netlist crossing check, the crossing
self-test and the planted faults. Synthesis gives 44,446 LUT4, 4,022 CCU2C, 976 DPR16X4, 45,145 FF
and 166 DP16KD (44,111 LUT4 and 45,053 FF on commit c7d7e15). The long top-level set passed on it
(``make tb-long``, JOBS=4: 48 passed, 0 failed, every read stream at 100.00 % and every write
stream at 99.99 % or more of line rate, link packets at most 88.3 % device to SoC and 85.8 % SoC to
device). The coverage, the four-state run and the netlist smoke test were not run on it.

No route of this netlist has come through (section 4), so the routed crossing delays are not known.
On the placement of g9 each domain's last reset stage sits beside its synchronizer: one tile
from the port receive resets of ports 1 to 3 and from the port transmit reset, six from that of
port 0, and one from the link transmit FIFO's write reset level. Of the 32 launch flip-flops of the
four MACs, 31 are within 10 tiles of their synchronizers and one, port 0's receive reset into its
counters, is 23 tiles away, where the reset levels had crossed from the middle of the die.

2. Link PHY Regions
===================

On the placement of seed 19 of the baseline the 12 receive lanes' logic spread over 50 columns and
50 rows each (x 73 to 124, y 12 to 64), overlapping one another beside port 3, and the transmit
PHY reached 59 columns into the die. The worst ``clk_link_rx`` path at placement ran from the
training state to a lane's phase enable (9.46 ns, 8.02 ns of routing).

``FLOORPLAN=1 FLOORPLAN_SET=phys`` holds only the two PHYs in the regions of the full floorplan
(transmit x 1 to 24, y 30 to 94; receive x 100 to 125, y 1 to 56). On the baseline netlist it
raised ``clk_link_rx`` at placement from 109.81 and 101.86 MHz to 131.22 and 134.81 MHz on seeds 19
and 21 (probe runs phys19 and phys21). With the netlist of commit ce7dd9b, four seeds (runs f19,
f21, f9 and f6) gave ``clk_link_rx`` 124.67, 102.45, 136.11 and 122.26 MHz at placement, the low one because the link's TS2 synchronizer, outside the region, was left between the two PHYs
(9.30 ns of routing from its first to its second flip-flop). None routed: they came to 980 to 1,244
overused wires at iterations 144 to 176 and stayed there, against 107 to 229 for the baseline, with
a third of the overuse in x 0 to 15, y 32 to 47, where the transmit region meets the hub of the
host link. The option stays in the flow but is not its default.

3. Rerouting the Critical Nets
==============================

The routes are made without timing, because routes with timing of this netlist came to 23 to 36
overused wires and rose again (``compact.rst``). On the routed seed 9 of the baseline, 911
``clk_core`` endpoints are over 13.33 ns, while the placement of the same seed has 15 (run phys19,
``scripts/placed_paths.py`` with 3,000 paths): the route without timing, not the placement, costs
most of the clock.

``scripts/placed_paths.py`` now lists the nets of every path longer than a fraction of its clock's
period (``CRITICAL_NETS``, ``CRITICAL_FRACTION``), and ``scripts/route_settings.py`` with
``REROUTE_NETS`` frees the routes of those nets and of the global nets in a routed design, so
that ``scripts/pnr.sh`` (``ROUTE_FROM=run REROUTE_NETS=file``) routes it again. Both stop on a
net that the design lacks and on a design without routes (seen once each).

On seed 9 of the baseline the fraction 0.9 gave 2,345 nets (2,199 ``clk_core`` endpoints) and 0.75
gave 8,165. router2 of nextpnr 0.11.1 does not keep the routes that are left: it routes every arc
again at the first iteration, with the old routes only as a start (16,400 to 26,371 overused
wires at iteration 1, against 97,835 for a route from nothing). Run rr9c::

    route_settings: routes of 2356 nets freed (2345 listed)
    route_settings: router2, timing-driven routing 1, 37 clock constraints (11 on global nets)
    Info:     iter=1 wires=1301151 overused=25916 overuse=27120 archfail=NA
    Info:     iter=41 wires=1351406 overused=3206 overuse=3215 archfail=NA
    Info:     iter=83 wires=1407927 overused=13183 overuse=13315 archfail=NA

=======  =========  =====================  ======  ==================================================
Run      Fraction   Rise, box margin       Timing  Overused wires
=======  =========  =====================  ======  ==================================================
rr9      0.9        0.05, 16               yes     26,371 at iteration 1, 6,958 at 80, rising; stopped
rr9c     0.9        0.5, 16                yes     3,206 at iteration 41, 13,183 at 83; stopped
rr9d     0.9        2, 4                   yes     7,055 at iteration 14, 16,815 at 30; stopped
rr9e     0.75       0.5, 16                yes     2,217 at iteration 47, 5,464 at 73; stopped
rr9f     0.9        1, 16                  yes     4,238 at iteration 34, 5,827 at 39; stopped
rr9g     0.9        0.5, 1                 no      5,380 at iteration 33, 8,942 at 54; stopped
rr9h     0.9        0.05, 2                no      7,813 at iteration 56, falling slowly; stopped
=======  =========  =====================  ======  ==================================================

Every timing-driven route turned up as the full routes with timing did, so rerouting with timing
gave no route. Without timing, a box margin of one or two tiles, which keeps every arc near its
shortest path, came to 5,380 overused wires and rose (rr9g) or fell slowly (rr9h), and both were
stopped to free their cores for the seeds of section 4.

4. Seeds of the Netlist with the Launch Flip-Flops
==================================================

The netlist of commit ce7dd9b was placed and routed with the flow's settings (runs g9 to g12) and
with the receive PHY held by its lanes (``FLOORPLAN=1 FLOORPLAN_SET=rx``, runs x9 and x19). The
placement estimates are nextpnr's, in MHz; every route was stopped once its curve had turned up.

=====  ========  ===========  ===========  ===========  =========  ========================
Run    clk_core  clk_port_tx  clk_link_tx  clk_link_rx  clk_sdram  Least overused wires
       (75)      (125)        (125)        (125)        (100)      (iteration)
=====  ========  ===========  ===========  ===========  =========  ========================
g9     67.37     117.25       130.34       122.67       136.65     247 (198)
g19    65.78     132.63       126.82       112.44       126.92     504 (187)
g21    69.63     108.24       149.75       115.19       118.39     515 (150)
g6     62.07     139.28       134.07       118.09       105.92     355 (154)
g3     64.63     127.81       142.19       119.88       114.53     406 (147)
g12    64.91     122.34       141.56       127.10       117.40     601 (186)
x9     66.45     139.18       143.64       141.56       134.17     702 (183)
x19    70.43     130.26       157.38       125.79       125.79     2,282 (101)
=====  ========  ===========  ===========  ===========  =========  ========================

Holding the receive PHY alone raised ``clk_link_rx`` at placement to 141.56 and 125.79 MHz, against
112.44 to 127.10 MHz without it, and its curves stayed behind those without a region. The same
seeds of the baseline netlist came to 107 to 229 overused wires, so the few hundred cells added at
the reset crossings changed the placements enough to lose the route that seed 9 had made in every
run before. Router seeds (``ROUTE_SEED``) 101 to 104 on the placement of g9, 101 and 102 on g6 and 101 on g3
came to 236 to 507 overused wires at iterations 131 to 204 (g9_103 at 236, g6_101 at 271) and rose
again, so no placement of this netlist has routed in 15 routes.

5. Not Checked
==============

No route of the netlist with the launch flip-flops has come through, so ``make crossings``,
``make hold``, ``make pll-arc`` and ``make flash-image`` have not run on it, and whether the launch
flip-flops bring the reset levels within 8.00 ns on a routed design is not known; only their
placed distances (section 1) were read. The reroute runs of section 3 were all stopped before
a route, so the ``clk_core`` of a route with timing on the critical nets is not known.
