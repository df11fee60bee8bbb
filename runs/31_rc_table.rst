=============================================
Run 31: the RC table fitted on the bounded move
=============================================

Why
===

The bounded move (run 29) leaves about half of the held wire below met3/met4 where global route
put it, so the estimate prices it on met1/met2 there. The estimate changed, so the table was
fitted again with the existing population method (runs/rc_table.rst explains it), on source
layouts of the new flow.

What was run
============

- ``make -j3 source-layouts-rc`` at 8e148e5: rc_table (the committed margin table), rc_low and
  rc_mid (placement and clock-tree setup rows at 0.40/0.30 and 0.80/0.60 ns), each on 4 threads,
  16 minutes side by side. Layouts f39fff25, 3405e401 and dc2a55c3.
- ``make -j3 rc-fit RC_FIT_LAYOUTS="build/sources/rc_table build/sources/rc_low
  build/sources/rc_mid"``: the measurements took 4 minutes. The first fit stopped at
  ff_n40C_1v95: the ceiling of f39fff25 lay on the edge of the factors tried.
- The ceiling was read out: at ff the met1/met2 resistance carries about 1% of the compared nets'
  delay (median), so the best share is flat along that factor, 26.8% to 28.6% from 1/16 to 1.7
  times the trial, and the first maximum in the grid's order was its lower edge (1/16); 13 grid
  points inside reach the same 28.6%. The check was changed to fail only where no pair of factors
  brings a net within the tolerance, or where the edge alone reaches the best share, and to report
  the reaching factors nearest the trial table (0290630). ``make rc-fit-fail`` gained a bad input
  with the routed delays times ten, whose best share only the edge reaches; it and the four bad
  inputs before all fail as they should.
- ``make rc-fit`` again at 0290630, committed as 637e4a0.

Result
======

At ss_100C_1v60, ohm/um:

.. list-table::
   :header-rows: 1

   * - wire
     - kit
     - release 1.2 (run 23)
     - this table
   * - met1/met2
     - 1.666
     - 0.991
     - 1.017
   * - met3/met4
     - 0.233
     - 0.334
     - 0.324

The capacitances move by under 4% (met3 0.1964 to 0.2025 fF/um at ss). On its own sources the
table gives, within 10% of extraction on the 500 compared nets:

.. list-table::
   :header-rows: 1

   * - layout
     - ss: table
     - ss: ceiling
     - ff: table
     - ff: ceiling
   * - f39fff25 (rc_table)
     - 22.2%
     - 30.2%
     - 19.8%
     - 28.6%
   * - 3405e401 (rc_low)
     - 20.2%
     - 34.4%
     - 18.2%
     - 31.2%
   * - dc2a55c3 (rc_mid)
     - 25.0%
     - 31.2%
     - 24.8%
     - 28.4%

The ceilings sit at a met1/met2 factor of 0.08 to 0.76 of the trial and a met3/met4 factor of
1.18 to 1.63: the compared nets want their held layers priced higher (the via3 hops) and their
met1/met2 lower, which is the wire kept below the held layers that the detailed router puts on
met3/met4 after all. No two factors reach 95%; the RC item stays open with its cause (runs 22,
24 and 28).
