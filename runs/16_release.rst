==========================
Run 16: release 1.0
==========================

``signoff run signoff/vdisp.toml --release -j 10`` from a checkout of commit 1c5c5dd beside
the lock folder, on the layout, netlist and views of run 15 (the flow files of 1c5c5dd are
those of c69a045, and 1c5c5dd adds run 15's recorded figures). It ran from 02:00 to 03:18.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1376 s
           note: survivor 9 (all): rtl/vdisp.sv:330: '~rst_n' stuck at 0, in the logic of u_cg_hough.enable
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdisp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The first release run, at c69a045 itself, failed only its record check, since the committed
figures were still those of run 09; run 15's figures were then committed (1c5c5dd) and the
release run made again.

At a release the mutants check counts the design's own bench alone, so the mutant that only
the power-up bench kills stands as a survivor there (29 of 30), within the release bar.

The release does not close the two open rows of ``signoff/pending`` (RC correlation and the
stage-margin table), which are the project's own targets and which the sign-off command does
not judge.
