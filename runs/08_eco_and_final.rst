===============================================================
Run 08: port buffers, repair rounds, ECO stage and final layout
===============================================================

Port buffers and the repair limit
=================================

After run 07 the repair stage buffers every input and output port (541a17a), and the whole chain
was run again. The repair rounds after detailed route (run 05) then did not converge with their
25% slew and 15% capacitance margins. Setup went from 0.947 ns to 0.266, 0.237 and -0.475 ns over
three rounds, which routed 265, 108 and 27 nets again, and 2 slew violations were left. The wide
margin sent hundreds of nets to the repair, and their new routes cost setup. The timing repair
also resized cells across the block for area.

Timing is now repaired only where setup or hold fails, and slew is judged against a limit below
the SDC's in place of a margin. With a limit 10% under, one round of 25 nets was clean on the
flow's own extraction, but sign-off then found 6 pins over 0.5 ns (worst u_dp.clockgate$_9/GATE
at 0.517 ns). Sign-off's extraction sets the kit's via resistance on each cut layer before
OpenRCX runs (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm), and the flow's did not.
flow/via_resistance.tcl now sets the same values for the flow's extractions and for the repair.

.. list-table::
   :header-rows: 1

   * - layout and limit
     - slew violations by round
     - nets routed again
     - setup in the repair's session
   * - port buffers, 25% and 15% margins
     - 2 left after three rounds
     - 265, 108, 27
     - -0.475 ns
   * - port buffers, 0.45 ns, via resistance
     - 76, 41, 8, 4, 0
     - 54, 29, 5, 3
     - +0.98 ns throughout
   * - new netlist (below), 0.45 ns, six rounds
     - 202, 129, 65, 41, 14, 6, 2
     - 133, 68, 35, 21, 10, 4
     - -0.106 ns after round 3, +0.588 ns at the end

The final layout of the second row gave setup +0.785 ns at ss (the clock-gating check at
u_vhist.clockgate$_2/GATE) and hold +0.063 ns at ff in the flow's own OpenRCX reports, one corner
a session, with no slew or capacitance violation. The chain from 11_route to the views took
6 min 8 s. Sign-off's second run, made on the layout before this change, passed grid, macros,
placement, antenna, parasitics, slack, corners, exceptions, constrained, clocks, sdc and routing.
Its power check was stopped after 20 minutes in the gate-level workload run, so power and ir
were not checked on that layout.

New netlist and stale parasitics
================================

The don't-use change of run 07 (cells whose npc stops short of a side edge) reran the
technology set-up, synthesis and every layout stage inside ``make layout-eco``. That ECO then
read sign-off's SPEFs of the previous layout. The names of the new cells did not match, most
nets lost their parasitics, and it read setup -7.6 ns with 10,122 slew violations and routed
7,811 nets again in 21 minutes. Its eco.def is not used. flow/layout.mk now takes sign-off's
SPEFs only when they are newer than final.def.

On the new netlist (396,565 um2 of cells, 25.8% of the placeable core at the floorplan) the
repair took six rounds (the third row above), so ECO_ROUNDS went from 4 to 6. The flow's
own OpenRCX report of that final layout gave setup +0.798 ns at ss (u_dp.data_cost[16][9]) and
hold +0.021 ns at ff (u_seq.frame_vote_min[5]), with one net still over the 0.5 ns slew limit at
ss, from load_slew28913/X (0.66 ns) to load_slew28918/A (0.71 ns).

``signoff run signoff/vdisp.toml --only slack,electrical,clocks`` on that layout (5 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass: setup +0.799 ns (func, ss), hold +0.011 ns (func, ff, against +0.021 ns in the flow's
       report), shift setup +23.5 ns
   * - clocks
     - pass: skew 0.54 ns, port skew 0.26 ns, mean register arrival of clk and axil_clk 3.28 and
       2.98 ns at ss, 1.19 and 1.06 ns at ff
   * - electrical
     - fail: load_slew28918/A at 0.7135 ns and load_slew28913/X at 0.6581 ns

ECO stage
=========

That net is a repair buffer chain (load_slew28913 to load_slew28918) that the router detoured.
Six rounds had taken the count from 202 to 2 pins on it and stopped there, because each round
judged the next on the extraction of its own reroutes and the detour came back.

The flow now keeps the first rounds as stage 12_repair, extracts that stage afresh with OpenRCX,
and runs the ECO on the routed database as the final stage: the same script, on the new
parasitics, with fill taken out and put back. Its log on the final layout:

.. code-block:: text

   eco: setup 0.798 ns, hold 0.021 ns, 8 slew and 0 capacitance violations
   eco: round 1, 4 nets routed again
   eco: setup 0.401 ns, hold 0.058 ns, 5 slew and 0 capacitance violations
   eco: round 2, 4 nets routed again
   eco: setup 0.589 ns, hold 0.058 ns, 1 slew and 0 capacitance violations
   eco: round 3, 1 nets routed again
   eco: setup 0.588 ns, hold 0.058 ns, 0 slew and 0 capacitance violations

(The repair session holds both corners at once; the reports of one corner per session give
+0.797 ns setup at ss and +0.021 ns hold at ff on the final layout.)

RC correlation and stage margins on this layout
===============================================

Measured with ``make rc-correlate`` and ``make stage-margins`` on the layout that goes to
sign-off (layout e34d79dd, commit 1c0d376); the tables are runs/rc_correlation.rst and
runs/stage_margins.rst.

.. list-table::
   :header-rows: 1

   * - measure
     - result
     - target
   * - worst nets within 10%, ss_100C_1v60
     - 19.0% (median estimate over extraction 0.808)
     - 95%
   * - worst nets within 10%, ff_n40C_1v95
     - 11.2% (median 0.719)
     - 95%
   * - worst setup slack, estimate less extraction
     - -284 ps
     - within 150 ps
   * - worst hold slack, estimate less extraction
     - +20 ps
     - within 150 ps

The fitted table of run 06 had brought the setup slack to 4 ps and the median to 0.997 on its
own layout. Since then the flow's extraction has taken the kit's via resistance, the ports have
buffers and the repair limits changed, and the fitted table was not refitted. The worst setup
path after global route is now the clock-gating check at u_cg_dp's gate, whose clock arrival
the estimate prices with the clock layers' wire values; its drift is 0.41 ns at global route.
A refit of this layout and of the clock wire is the next step, and the correlation stays open.

The margin table measured on run 06's layout was exceeded on all eight rows by this layout
(for example 1.02 ns of setup drift at placement against a margin of 0.73 ns), so the margins
were measured again on this layout. ``make stage-margins-check`` then passes on it, which
confirms the table only on the run that made it.
