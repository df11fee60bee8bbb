=========================================================
Run 27: a layout built with run 26's stage-margin table
=========================================================

Run 26 set a stage-margin table from four sources built with release 1.2's table (global-route
setup 0.28 ns, the other rows in runs/stage_margins_run26.rst). This run builds one layout with
that table and checks the table on it, to see whether the table holds on a layout that it was
not set on and that was repaired to it. It is not a sign-off run: the layout was not given to the
sign-off command, except for its extraction, which the check takes as the reference.

At 9ac4af1, whose flow files are those of f2e4576, in build/lay27:

.. code-block:: text

   make LAYOUT_DIR=build/lay27 STAGE_MARGINS=build/lay27/stage_margins.tcl PNR='... -threads 4 ...' \
       layout-route layout-extract layout-slack
   make LAYOUT_DIR=build/lay27 STAGE_MARGINS=build/lay27/stage_margins.tcl PNR='... -threads 4 ...' \
       MARGIN_TABLE=build/margins_new/stage_margins MARGIN_REPORT=build/lay27/margins_check \
       stage-margins-check

build/lay27/stage_margins.tcl is run 26's generated table. A first start of the check was run
without the two variables while the layout was still finishing, so make took the layout as out
of date and began to build it again with the committed table; it was stopped, and both commands
were run again in turn as above. The layout came out the same as the first time (flow's final
setup +1.550 ns, hold +0.066 ns, layout id 81908886).

Every row holds (runs/stage_margins_check_run27.rst):

.. code-block:: text

   stage_margins: PASS place setup: drift statistic 0.7425 ns within its margin of 0.980 ns (largest 0.7669 ns at u_packer.section[2]$_SDFFE_PP0P_/D)
   stage_margins: PASS place hold: drift statistic 0.1862 ns within its margin of 0.240 ns (largest 0.2480 ns at u_intake.in_data[2]$_SDFF_PP0_/D)
   stage_margins: PASS cts setup: drift statistic 0.3895 ns within its margin of 0.580 ns (largest 0.3989 ns at u_packer.queue[1][8]$_DFFE_PP_/D)
   stage_margins: PASS cts hold: drift statistic 0.0682 ns within its margin of 0.160 ns (largest 0.1319 ns at u_dp.bp_wr_addr[7]$_SDFF_PP0_/SCD)
   stage_margins: PASS grt setup: drift statistic 0.0829 ns within its margin of 0.280 ns (largest 0.1635 ns at m_res_tdata[3])
   stage_margins: PASS grt hold: drift statistic 0.0383 ns within its margin of 0.050 ns (largest 0.0487 ns at u_dp.v_word[42]$_DFF_P_/D)
   stage_margins: PASS drt setup: drift statistic 0.0000 ns within its margin of 0.000 ns (largest 0.0000 ns at m_res_tdata[0])
   stage_margins: PASS drt hold: drift statistic 0.0000 ns within its margin of 0.000 ns (largest 0.0000 ns at u_colscan.bp_wr_data[5]$_SDFF_PP0_/SCD)

The flow's own final slack is 0.21 ns less setup and 0.024 ns less hold than run 24's (+1.761
and +0.090 ns); both stay positive. The table was not taken into the flow: a release with
it needs a clean-clone sign-off run of its own and its release run, which did not fit beside
this release. The open row in signoff/pending therefore stays as run 24 measured it.
