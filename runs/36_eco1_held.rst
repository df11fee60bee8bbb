====================================
Run 36: ECO 1 with held routes
====================================

``make eco1-layout`` at commit 9768698 in the working checkout, on the same release database as
run 35, then the own checks of the copy (``make eco1-own``, after the fixes of a018f3c and
b89d21a to their paths and to the reset check) and a sign-off run of ``signoff/vdisp_eco1.toml``
on the result. The plan is that of run 35 revised: eight cells (an or3_1 and a buf_12 in place
of the or3_4, an and2b_1 for the read address alone), sites clear of met1 wires, and the changed
nets routed alone around the other nets held as special wiring.

.. code-block:: text

   eco1: plan: 8 logic cells added, 10 fill cells removed, 14 fill cells added, 0 cells moved
   eco1: plan: 23 nets rerouted (8 new, 15 with new or changed pins): ...
   eco1_held: 59411 nets held as special wiring, 23 left to route, build/eco1/layout/held.def
   eco1_held: 10 router markers, 0 on changed nets
   eco1_held: routes of 23 changed nets spliced into build/eco1/layout/spliced.def
   [INFO ANT-0002] Found 0 net violations.
   eco1: u_intake.pix_valid$_SDFF_PP0_/D setup 3.399 ns, hold 0.298 ns
   eco1: u_regs.s_axil_rdata[8]$_SDFFE_PP0P_/D setup 8.754 ns, hold 0.134 ns
   eco1: u_regs.s_axil_rdata[9]$_SDFFE_PP0P_/D setup 8.589 ns, hold 0.128 ns
   eco1: setup 1.686 ns, hold 0.098 ns, 0 slew and 0 capacitance violations over the design
   eco1_wire: 23 nets with other routes than the release's, 23 of them planned, 0 not

The ten router markers lie between held nets, on patches that the special copy widens; none
touches a changed net, and the spliced layout keeps the held nets' own routes. The stage took
about 90 seconds. The 23 changed nets hold 1,849 um of wire against 595 um before (met4 732 um,
the far bits' net most of it).

Own checks of the copy, all passed: equivalence of the copy's synthesized netlist and of the ECO
layout's netlist (scan_en held at 0) with the copy's RTL, reset from an unknown state on the
copy's RTL and on the ECO layout's netlist, latency (5 edges), the scan flush of all eight
chains, and the feed points of the ECO configuration. The reset check on the layout netlist
failed at first on scan_out, which a stitched chain ends on any flop; the interface
specification says it is not a control output, and the check now leaves it unwatched there
(``--stitched``). The copy's mutants (96.7%, 29 of 30, all control mutants caught) and coverage
(100% of lines and branches) were run apart with ``--only mutants,coverage``.

The sign-off run passed every check it finished: lock, design, size, structure, crossings,
equiv, antenna, bench, grid, frozen (6 of 6), macros, coverage, parasitics, electrical, slack,
corners, placement, routing, exceptions, constrained, clocks, sdc, rtl, power, ir and lvs. Two
checks failed because the copy's sources were made again while the run read them (mutants and
one gatesim run found a case file missing); that was the working checkout's mistake, not the
design's. The mutants ran clean apart (above); gatesim is judged in run 37. The run was then stopped by the kernel for memory
(exit 137) during DRC, with four sign-off runs on the machine; DRC of the same DEF is in run 37.
