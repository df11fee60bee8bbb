======================================
Run 01: first synthesis and VOTE_LANES
======================================

The whole RTL at commit 87dbc6c was synthesized at the slow corner with the project's
synthesis script, once for each of four vote-lane counts (the script's ``read_rtl`` given the
parameter, three threads each, everything else unchanged). Cells by unit, from the flat netlist's
instance paths:

.. list-table::
   :header-rows: 1

   * - unit
     - N = 6
     - N = 8
     - N = 10
     - N = 12
   * - u_dp
     - 19,442
     - 19,407
     - 19,074
     - 18,835
   * - u_hough
     - 7,263
     - 6,954
     - 7,410
     - 7,418
   * - u_colscan
     - 3,908
     - 3,605
     - 3,691
     - 3,715
   * - u_vhist, u_uhist with banks
     - 1,811
     - 1,670
     - 1,700
     - 1,683
   * - u_packer, u_regs, u_seq, u_intake
     - 2,051
     - 1,941
     - 1,936
     - 1,960
   * - u_bp, top and clock gates
     - 303
     - 242
     - 243
     - 258
   * - total
     - 34,958
     - 33,993
     - 34,226
     - 34,041

Registers are 7,513 at N = 6 and 7,641 at N = 12, with 835 clock gates in every case.

The voter costs far less per lane than the plan's 1,100 cells: its lanes feed the shared
counters through one rotation and fixed wires, and only the rotation and the lane registers
grow with N. The spread between the totals, about 1,000 cells, is mostly synthesis choosing
different adders in the DP and the scanner, not the voter. No lane count reaches 38,000, and
N = 6 comes nearest, so VOTE_LANES is set to 6 (commit after 87dbc6c).

At N = 6 the voter needs 24 x (120 x 11 + 72) = 33,408 cycles, and with the DP (916), the
scanner (642) and the packet (355) the fit takes about 35,300 of the 43,008 blanking cycles.
The bench's ``FIGURE fit_cycles`` measures it.

Not run: layout of the other lane counts.
