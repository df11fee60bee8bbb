===========================================
Run 12: RC correlation, three attempts
===========================================

Requirement 3 asks for an estimate after global route within 10% of extraction on 95% of the
500 worst nets, and a worst-path slack within 150 ps. The compared delay and the choice of nets
are given in the specification (Wire estimates and stage margins). Each attempt below changed
one thing at its cause, froze its table, and was measured with make rc-correlate on a layout
that the table was not fitted on. Figures are at ss_100C_1v60 (setup) and ff_n40C_1v95 (hold).

Before this work the table of run 06, fitted on the first floorplan with the router free to move
layers, gave 19.0% and 11.2% within 10% and a setup slack 284 ps apart on the release layout
(run 08).

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - table fitted on
     - measured on
     - within 10%, ss / ff
     - median ratio, ss / ff
     - 5% to 95%, ss
     - slack apart, setup / hold
   * - 1
     - long nets held to met3/met4 in both routers (run 11)
     - build/lay45c (916126c6), one resistance factor
     - build/lay45d (2a534064)
     - 12.2% / 11.4%
     - 1.312 / 1.449
     - 0.720 to 2.683
     - -117 / -6 ps
   * - 2
     - global route keeps met1 and met2 for pin access (adjustments 0.8 and 0.5)
     - as attempt 1
     - build/lay45e
     - 15.4% / 9.8%
     - 1.376 / 1.604
     - 0.800 to 2.610
     - -111 / -13 ps
   * - 3
     - one resistance factor each for met1/met2 and met3/met4
     - build/lay45d (2a534064)
     - build/lay45f (this flow, the frozen table)
     - 23.2% / 18.4%
     - 1.212 / 1.247
     - 0.760 to 2.046
     - -84 / 0 ps

Attempt 1. With every net over 200 um held to met3 and met4 (the list made again after each
repair, clock nets included), the worst-path slack came within 150 ps at both corners, but the
share within 10% fell. The table had been fitted on build/lay45c, where nets made by repairs
were not held yet, and its single resistance factor kept the kit's ratio between met1/met2 and
met3/met4. On build/lay45d 317 of the 500 worst estimated nets had more than 30% of their
global-route wire on met1 and met2 (nets under 200 um, not held), and these read a median of
1.41 (6% within 10%) against 1.03 (22%) for the others: the table priced met1 and met2 too high
against met3 and met4.

Attempt 2. The detailed router put less wire on met1 than global route did, so global route was
given less met1 and met2 (adjustments 0.8 and 0.5 in place of 0.45 and 0.35). On build/lay45e
the share of the worst nets whose met1/met2 share moves by more than 10 points fell from 57% to
50%, and the figures barely moved. Global route then had 9,232 gcell edges over the adjusted
capacity (all with free tracks) against about 3,000, and the final setup was 0.13 ns worse, so
the change was not kept.

Attempt 3. With the layers now the same in both routers, met1/met2 and met3/met4 can be told
apart, which run 06 could not do. The fit gives each pair its own factor (0.687 and 1.929 at
ss_100C_1v60, runs/rc_table.rst) from a third trial timing with only the thin layers' resistance
taken out. Measured on build/lay45f, a layout built with the frozen table, the worst nets'
met1/met2 share moves by more than 10 points on only 12% of them, and the share within 10% is
the best of the three. The table is frozen here, at commit d6907f6, and the sign-off run is
measured with it (run 14).

What limits it
==============

With the layers agreed, the spread is per net and follows the route's length and shape. The
detailed route has 0.81 to 1.07 of a net's global-route wire (10th to 90th percentile on
build/lay45f), and on nets that keep their layers the delay still differs by a factor of up to
two either way: for example a single-load net of 793 um on met3 in global route came out at
937 um with 314 um on met4 in detailed route, and its delay doubled. A per-layer table prices a
length; it cannot know the detour or the load order that the detailed router will choose. The
second part of the target, the worst-path slack within 150 ps, is met on every layout of this
flow. The first part stands in signoff/pending with the best figure (23.2% and 18.4%).

Transfer to the first outline
=============================

The first outline could not be rebuilt with this flow (run 10), so the frozen table was
measured on the first release's own layout (run 09's layout, build/layout_first here), whose
router moved layers freely: 28.6% and 31.0% within 10% (medians 0.898 and 0.929), but the worst
setup path is estimated 1,016 ps low (0.107 ns at u_vhist.clockgate$_1/GATE against 1.123 ns).
That layout's global route put 47% of its longest nets' wire on met1 and met2 (run 11), which
the table prices at the thin pair's resistance, while its detailed route moved much of it up. The
table carries to another floorplan only with the routing rule that it was fitted under; a new
floorplan or block refits it on its own extraction (see the hand-off guide).
