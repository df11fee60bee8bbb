====================
Run 34: release 1.3
====================

``signoff run signoff/vdisp.toml --release -j 8 --out build/signoff/release`` from a checkout of
commit 5da87bf beside the lock folder, on the layout, netlist and views of run 33 (the layout
inputs of 5da87bf are those of bff6e2b; 5da87bf adds run 33's recorded figures, the margin
reports' text, the scan trace fix and the documents). It ran from 22:02 to 23:20 UTC, beside a CI
run.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1886 s
           note: survivor 9 (all): rtl/vdisp.sv:330: '~rst_n' stuck at 0, in the logic of u_cg_hough.enable
   PASS  drc          3 of 3 items passed, 4641 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdisp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure of run 33 was measured again and compared (setup 1.832 ns, hold
0.0827 ns, cell area 574,046 um2, power 93.204 mW, wire 3.6143 m, 35,073 cells). At a release the
mutants check counts the design's own bench alone, so the mutant that only the power-up bench
kills stands as a survivor there (29 of 30, within the release bar), as in releases 1.1 and 1.2
(review row U5).

The release does not close the open row of ``signoff/pending``, the RC correlation's share, a
project target that the sign-off command does not judge.
