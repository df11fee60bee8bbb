==============================================
Run 37: first clean-clone sign-off of release 1.4
==============================================

``HOME=<empty folder> make signoff`` in a clean clone of commit b89d21a beside the lock folder,
with an emptied build folder. It ran from 01:15 to 02:56 UTC (100 minutes), beside run 36's
sign-off run until that was stopped for memory.

Both sign-off runs passed, and the layouts are those of the working checkout: release 1.3's final
database hashes 1ef5ebdf (run 33's), and the ECO layout's DEF is run 36's to the last bit.

.. code-block:: text

   SIGNOFF PASS vdisp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  frozen       6 of 6 items passed, 1005 s
   PASS  goals        13 of 13 items passed, 0 s
   SIGNOFF PASS vdisp_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The run still failed, on the order of its own checks. ``make signoff`` ran the sign-off part with
``make -k -j 2`` from the start, so two own checks began before their inputs existed:

.. code-block:: text

   rc: build/layout/10_grt.odb is missing; the rc targets build no layout
   equiv: FAIL (missing input build/eco1/checks/layout/final.v)

The RC targets deliberately build no layout, and in the sequential release 1.3 run the sign-off
command's target had built it first. The ECO layout's proof named its netlist through a variable
that flow/eco1.mk defined only after the rule that reads it, so the netlist was no prerequisite.
The ECO's other own checks (reset, latency, scan flush) did not run behind the failed proof. Every
other own check of the release passed: reset on the RTL, the synthesized and the layout netlist,
latency, scan flush, both equivalence proofs, floorplan, feed points of both configurations,
clock report, the stage-margin check (all eight rows) and the move report.

Fix (db558f6): ``make signoff`` builds both layouts first, sequentially, and then runs the
sign-off runs and the own checks in parallel; the ECO's layout paths are defined before the rules
that use them. Run 38 is the same command at that commit. The figures of this run are equal to
run 38's and are not recorded apart.
