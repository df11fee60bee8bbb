=============================================
Run 11: the router keeps the estimate's layers
=============================================

The RC fit of run 06 showed that the estimate after global route misses each net by up to a
factor of two either way, and that the spread follows the share of the net's wire on met1 and
met2, whose resistance is about seven times that of met3 and met4. This run measured where the
router leaves the global route's layers and changed the flow until the two agree on the long
nets.

Measure
=======

For the 500 nets of largest global-route length, each net's wire by layer was read with
report_wire_length from the global-route database (the guides) and from the routed one, and the
share of the wire on met1 and met2 compared. The trials reused the clock-tree database of
build/lay45b and ran global and detailed route alone in a scratch session.

.. list-table::
   :header-rows: 1

   * - layout or trial
     - settings
     - share moved over 10 points
     - over 20 points
     - wire on met1/met2/met3/met4, global route
     - detailed route
   * - run 09 release
     - adjustments 0.3/0.25 on met1/met2, router with timing
     - 64%
     - 34%
     - 32/15/36/17%
     - 38/14/32/17%
   * - build/lay45b
     - adjustments 0.6/0.45, router without timing
     - 70%
     - 47%
     - 35/16/40/10%
     - 37/11/39/12%
   * - trial
     - as lay45b, the 2,000 longest nets routed first
     - 71%
     - 51%
     - 35/16/40/10%
     - 41/13/36/10%
   * - trial
     - nets over 200 um held to met3/met4, adjustments 0.6/0.45
     - 7%
     - 1%
     - 2/1/68/29%
     - 0/0/70/30%
   * - trial
     - nets over 200 um held to met2 to met4
     - 43%
     - 13%
     - 2/22/65/11%
     - 0/17/65/19%
   * - trial
     - nets over 200 um held to met3/met4, adjustments 0.3/0.25
     - 20%
     - 8%
     - 5/1/69/25%
     - 0/0/73/26%
   * - trial
     - nets over 150 um held to met3/met4, adjustments 0.3/0.25
     - 24%
     - 11%
     - 7/1/68/24%
     - 1/1/73/25%
   * - trial
     - nets over 200 um held to met3/met4, adjustments 0.45/0.35
     - 11%
     - 3%
     - 3/1/69/28%
     - 0/0/72/28%

Neither the adjustments nor the router's order change the per-net picture: the router chooses a
net's layers afresh whatever its guides say. Holding the long nets to met3 and met4 in both
routers does: 5,759 nets span more than 200 um, and on them global and detailed route agree to
within 10 points on 89% of the 500 longest. met2 left open lets the router move wire between
met2 and met4 again. The adjustments of 0.45 and 0.35 keep global route from spending on met1
and met2 what the detailed router needs for pin access.

Flow
====

The layout stages hold every net over 200 um to met3 and met4 before global route, after each
repair and in the ECO rounds (the router's own command is in the routing hook under tools/), and
the detailed router runs without timing. On build/lay45c (4,885 nets held at global route)
global route ended with no edge over capacity and the detailed router with no violation after
3 minutes (5 seconds before, since the held nets crowd met3 in the band).

Measured with make rc-correlate on build/lay45c, whose estimate took the table of run 06: the
worst nets' share moves over 10 points on 36% of them, because nets that repairs split or
create after the list was made, and clock nets, were not held and took met1 in global route
(for example net1632, 517 of 1,173 um on met1 in global route and 4 um after detailed route).
From commit b1abba3 the list is made again after each repair and holds clock nets too.
