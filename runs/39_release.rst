=========================
Run 39: release 1.4
=========================

``signoff run signoff/vdisp_eco1.toml --release -j 8 --out build/signoff/release_eco1`` and
``signoff run signoff/vdisp.toml --release -j 8 --out build/signoff/release``, side by side, in
run 38's clone moved to the release commit 0d21e3a beside the lock folder, with HOME set to an
empty folder, on run 38's layouts, netlists and views. 0d21e3a adds run 38's recorded figures
and documents to db558f6; no input of a layout or ECO stage differs. They ran from 04:46 to
06:02 UTC.

.. code-block:: text

   vdisp_eco1
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 859 s
   PASS  mutants      2 of 2 items passed, 2023 s
           note: survivor 9 (all): ...eco1/src/rtl/vdisp.sv:330: '~rst_n' stuck at 0, in the logic of u_cg_hough.enable
   PASS  drc          3 of 3 items passed, 4548 s
   PASS  goals        13 of 13 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdisp_eco1: 31 passed; not applicable: rebuilt, levels, faults

   vdisp
   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1941 s
           note: survivor 9 (all): rtl/vdisp.sv:330: '~rst_n' stuck at 0, in the logic of u_cg_hough.enable
   PASS  drc          3 of 3 items passed, 4499 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS vdisp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every recorded figure of run 38 was measured again and compared, for both configurations. At a
release the mutants check counts the design's own bench alone; the survivor in both is the
voter gate's reset term that only the power-up bench kills (review row U5).

The release does not close the open row of ``signoff/pending``, the RC correlation's share, a
project target that the sign-off command does not judge.
