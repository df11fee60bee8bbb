====================
Run 21: release 1.1
====================

``signoff run signoff/vdisp.toml --release -j 10 --out build/signoff/release`` from a checkout of
commit d7c0f68 beside the lock folder, on the layout, netlist and views of run 20 (the flow files
of d7c0f68 are those of d89e365, and d7c0f68 adds run 20's recorded figures). It ran from 08:04
to 09:16.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1328 s
           note: survivor 9 (all): rtl/vdisp.sv:330: '~rst_n' stuck at 0, in the logic of u_cg_hough.enable
   PASS  drc          3 of 3 items passed, 4305 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdisp: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release the mutants check counts the design's own bench alone, so the mutant that only the
power-up bench kills stands as a survivor there (29 of 30), within the release bar. No test from a
reset start can show it, and a bench check on the gate's enable was refused by the design check
as reaching inside the design (review row U5, tb/README.rst).

The release does not close the open RC correlation row of ``signoff/pending``, a project target
that the sign-off command does not judge.
