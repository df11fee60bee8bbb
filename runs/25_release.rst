====================
Run 25: release 1.2
====================

``signoff run signoff/vdisp.toml --release -j 8 --out build/signoff/release`` from a checkout of
commit e4fe2b2 beside the lock folder, on the layout, netlist and views of run 24 (the flow files
of e4fe2b2 are those of f2e4576, and e4fe2b2 adds run 24's recorded figures and the documents).
It ran from 15:23 to 16:35 UTC, beside run 26's second pair of source layouts.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1740 s
           note: survivor 9 (all): rtl/vdisp.sv:330: '~rst_n' stuck at 0, in the logic of u_cg_hough.enable
   PASS  drc          3 of 3 items passed, 4324 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdisp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure of run 24 was measured again and compared (setup 1.8297 ns, hold
0.08986 ns, cell area 568,759 um2, power 92.684 mW, wire 3.5828 m, 35,073 cells). At a release
the mutants check counts the design's own bench alone, so the mutant that only the power-up
bench kills stands as a survivor there (29 of 30, within the release bar), as in release 1.1
(review row U5).

The release does not close the two open rows of ``signoff/pending``, the RC correlation's share
and the global-route setup row of the stage-margin table, project targets that the sign-off
command does not judge.
