================================================================
Run 44: reset and latency checks with the clocks on shared edges
================================================================

What was run
============

In the working checkout, with HOME set to an empty folder and an empty build folder:

* ``make CHECK_LAYOUT_STAGE=final layout-final`` at 14fb920 (00:06 to 00:17 UTC): synthesis and
  the flow to the final database. No flow input differs from release 1.5's commit ed7c6d2, and the
  final DEF is run 42's to the last bit (SHA-256 e493ac93...), so the netlists below are release
  1.5's.
* ``make CHECK_LAYOUT_STAGE=final check-reset check-reset-layout check-latency check-own-fails``
  at f4423ed (00:19 to 00:20 UTC), with the reset and latency benches' new clock generator and
  clock check.

Before this run both benches made clk and axil_clk with two independent lines from 0, so clk
rose at 6.25 + 12.5 k ns and axil_clk at 12.5 + 25 k ns, on falling edges of clk. Every path
between the two domains was simulated as a half-cycle path, and the resets were released 1 ns
after a falling edge of clk. The reset and latency results of the earlier runs, run 42's
included, were made that way. The top-level bench and the scan flush made their clocks right
and are unchanged.

Now one process makes both clocks, axil_clk rising together with clk on every even rising edge
of clk, and the resets are released 1 ns after a rising edge that both clocks share. Each bench
counts the axil_clk rising edges that do not lie on a clk rising edge or do not follow the
previous one by two clk rising edges, and fails on any such edge or on none at all.

Results
=======

.. list-table::
   :header-rows: 1

   * - check
     - design
     - result
   * - reset from an unknown state (``make check-reset``)
     - RTL
     - PASS: 0 unknown samples of the control outputs in 1,200 cycles after 8 reset cycles;
       axil_clk rose 605 times, 0 off a shared edge
   * - reset from an unknown state (``make check-reset``)
     - synthesized netlist
     - PASS: as the RTL
   * - reset from an unknown state (``make check-reset-layout``)
     - final netlist of release 1.5 (scan_out not watched)
     - PASS: as the RTL
   * - pixel-to-histogram latency (``make check-latency``)
     - RTL
     - PASS: 47 counted beats, 47 V and 47 U writes, 5 edges from port to write (limit 6);
       axil_clk rose 327 times, 0 off a shared edge
   * - each own check on its bad input (``make check-own-fails``)
     - bad inputs
     - passed: both benches fail with the former generator put back (bad input split_clocks):
       604 of 604 and 327 of 327 axil_clk rising edges off a shared edge, the first at 12.5 ns
       after a clk rising edge at 6.25 ns; the packer reset, scan cut, two-stage latency and
       equivalence bad inputs fail as before

The figures are those of the earlier runs: no unknown control output, 5 edges. The integration
notes' reset statement now names this run.

What this does not show
=======================

The netlist simulations run the cells without their timing: buffers, inverters and clock gates
switch in zero time and every flop has a 0.1 ns clock-to-Q. The clock trees' skew across the
crossing is therefore not simulated; the shared edge makes each crossing a full-cycle path as
the block is timed, and a hold race across it is left to static timing (sign-off hold +0.084 ns
at ff, run 42). The reset release was simulated after a shared edge only, not on the edges
between, and a reset shorter than 8 clk cycles was not simulated.
