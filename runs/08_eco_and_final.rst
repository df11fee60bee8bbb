==========================================
Run 08: the ECO stage and the final layout
==========================================

The repair rounds after detailed route (run 05) left, on the layout built after the port buffers
and the npc change, one net over the 0.5 ns slew limit at ss_100C_1v60: a repair buffer
chain (load_slew28913 to load_slew28918) that the router detoured, at 0.71 ns. Six rounds had
taken the count from 202 to 2 pins on that net and stopped there, because each round judged the
next on the extraction of its own reroutes and the detour came back.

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
