# generated-by: flow/spare_report.py from build/layout/final.def, mix flow/spare_mix.txt, 67 groups expected, bound 300 um, hot bound 250 um for u_intake.* u_vhist.* u_uhist.* u_dp.cost* u_dp.moved* u_hough.count_* u_regs.*, channels under 100 um, read strip of u_bp.u_macro
record,name,kind,count,x_um,y_um,complete,nearest_logic_cells,value
count,sky130_fd_sc_hd__a2111o_1,logic,3,,,,,
count,sky130_fd_sc_hd__a211o_1,logic,112,,,,,
count,sky130_fd_sc_hd__a211o_2,logic,3,,,,,
count,sky130_fd_sc_hd__a21bo_2,logic,2,,,,,
count,sky130_fd_sc_hd__a21boi_1,logic,55,,,,,
count,sky130_fd_sc_hd__a21boi_2,logic,2,,,,,
count,sky130_fd_sc_hd__a21o_1,logic,128,,,,,
count,sky130_fd_sc_hd__a21o_2,logic,7,,,,,
count,sky130_fd_sc_hd__a21o_4,logic,2,,,,,
count,sky130_fd_sc_hd__a21oi_1,logic,907,,,,,
count,sky130_fd_sc_hd__a21oi_2,logic,72,,,,,
count,sky130_fd_sc_hd__a221o_1,logic,304,,,,,
count,sky130_fd_sc_hd__a221o_2,logic,26,,,,,
count,sky130_fd_sc_hd__a221o_4,logic,1,,,,,
count,sky130_fd_sc_hd__a22o_1,logic,522,,,,,
count,sky130_fd_sc_hd__a22o_2,logic,20,,,,,
count,sky130_fd_sc_hd__a22o_4,logic,1,,,,,
count,sky130_fd_sc_hd__a22oi_1,logic,2161,,,,,
count,sky130_fd_sc_hd__a22oi_2,logic,203,,,,,
count,sky130_fd_sc_hd__a22oi_4,logic,13,,,,,
count,sky130_fd_sc_hd__a2bb2o_1,logic,34,,,,,
count,sky130_fd_sc_hd__a2bb2o_2,logic,4,,,,,
count,sky130_fd_sc_hd__a2bb2o_4,logic,1,,,,,
count,sky130_fd_sc_hd__a2bb2oi_1,logic,134,,,,,
count,sky130_fd_sc_hd__a2bb2oi_2,logic,1,,,,,
count,sky130_fd_sc_hd__a311o_1,logic,1,,,,,
count,sky130_fd_sc_hd__a31o_1,logic,11,,,,,
count,sky130_fd_sc_hd__a31o_2,logic,4,,,,,
count,sky130_fd_sc_hd__a31o_4,logic,1,,,,,
count,sky130_fd_sc_hd__a31oi_1,logic,37,,,,,
count,sky130_fd_sc_hd__a32o_1,logic,9,,,,,
count,sky130_fd_sc_hd__a32o_2,logic,4,,,,,
count,sky130_fd_sc_hd__a32oi_1,logic,29,,,,,
count,sky130_fd_sc_hd__a41o_2,logic,1,,,,,
count,sky130_fd_sc_hd__a41oi_1,logic,2,,,,,
count,sky130_fd_sc_hd__and2_1,logic,1780,,,,,
count,sky130_fd_sc_hd__and2_2,logic,73,,,,,
count,sky130_fd_sc_hd__and2_4,logic,90,,,,,
count,sky130_fd_sc_hd__and2b_1,logic,61,,,,,
count,sky130_fd_sc_hd__and2b_2,logic,29,,,,,
count,sky130_fd_sc_hd__and2b_4,logic,68,,,,,
count,sky130_fd_sc_hd__and3_1,logic,251,,,,,
count,sky130_fd_sc_hd__and3_2,logic,29,,,,,
count,sky130_fd_sc_hd__and3_4,logic,10,,,,,
count,sky130_fd_sc_hd__and3b_1,logic,45,,,,,
count,sky130_fd_sc_hd__and3b_2,logic,11,,,,,
count,sky130_fd_sc_hd__and3b_4,logic,3,,,,,
count,sky130_fd_sc_hd__and4_1,logic,25,,,,,
count,sky130_fd_sc_hd__and4_2,logic,4,,,,,
count,sky130_fd_sc_hd__and4_4,logic,12,,,,,
count,sky130_fd_sc_hd__and4b_1,logic,21,,,,,
count,sky130_fd_sc_hd__and4b_2,logic,2,,,,,
count,sky130_fd_sc_hd__and4b_4,logic,1,,,,,
count,sky130_fd_sc_hd__buf_1,logic,2614,,,,,
count,sky130_fd_sc_hd__buf_12,logic,46,,,,,
count,sky130_fd_sc_hd__buf_2,logic,1974,,,,,
count,sky130_fd_sc_hd__buf_4,logic,2316,,,,,
count,sky130_fd_sc_hd__buf_6,logic,810,,,,,
count,sky130_fd_sc_hd__buf_8,logic,53,,,,,
count,sky130_fd_sc_hd__bufbuf_8,logic,7,,,,,
count,sky130_fd_sc_hd__bufinv_16,logic,14,,,,,
count,sky130_fd_sc_hd__bufinv_8,logic,53,,,,,
count,sky130_fd_sc_hd__clkbuf_16,logic,476,,,,,
count,sky130_fd_sc_hd__clkbuf_2,logic,157,,,,,
count,sky130_fd_sc_hd__clkbuf_4,logic,127,,,,,
count,sky130_fd_sc_hd__clkbuf_8,logic,314,,,,,
count,sky130_fd_sc_hd__clkdlybuf4s25_1,logic,2,,,,,
count,sky130_fd_sc_hd__clkdlybuf4s25_2,logic,6,,,,,
count,sky130_fd_sc_hd__clkdlybuf4s50_1,logic,9,,,,,
count,sky130_fd_sc_hd__clkinv_16,logic,41,,,,,
count,sky130_fd_sc_hd__clkinv_2,logic,5,,,,,
count,sky130_fd_sc_hd__clkinv_4,logic,8,,,,,
count,sky130_fd_sc_hd__clkinv_8,logic,8,,,,,
count,sky130_fd_sc_hd__clkinvlp_4,logic,1,,,,,
count,sky130_fd_sc_hd__conb_1,logic,19,,,,,
count,sky130_fd_sc_hd__dlygate4sd1_1,logic,23,,,,,
count,sky130_fd_sc_hd__dlygate4sd2_1,logic,9,,,,,
count,sky130_fd_sc_hd__dlygate4sd3_1,logic,34,,,,,
count,sky130_fd_sc_hd__fa_1,logic,854,,,,,
count,sky130_fd_sc_hd__fa_2,logic,1021,,,,,
count,sky130_fd_sc_hd__inv_1,logic,3800,,,,,
count,sky130_fd_sc_hd__inv_12,logic,401,,,,,
count,sky130_fd_sc_hd__inv_16,logic,153,,,,,
count,sky130_fd_sc_hd__inv_2,logic,3656,,,,,
count,sky130_fd_sc_hd__inv_4,logic,2717,,,,,
count,sky130_fd_sc_hd__inv_6,logic,3662,,,,,
count,sky130_fd_sc_hd__inv_8,logic,883,,,,,
count,sky130_fd_sc_hd__maj3_1,logic,65,,,,,
count,sky130_fd_sc_hd__maj3_2,logic,78,,,,,
count,sky130_fd_sc_hd__mux2_1,logic,3,,,,,
count,sky130_fd_sc_hd__mux2_2,logic,11,,,,,
count,sky130_fd_sc_hd__mux2_4,logic,1,,,,,
count,sky130_fd_sc_hd__mux2i_1,logic,4,,,,,
count,sky130_fd_sc_hd__nand2_1,logic,4082,,,,,
count,sky130_fd_sc_hd__nand2_2,logic,256,,,,,
count,sky130_fd_sc_hd__nand2_4,logic,49,,,,,
count,sky130_fd_sc_hd__nand2_8,logic,3,,,,,
count,sky130_fd_sc_hd__nand2b_1,logic,290,,,,,
count,sky130_fd_sc_hd__nand2b_2,logic,47,,,,,
count,sky130_fd_sc_hd__nand2b_4,logic,2,,,,,
count,sky130_fd_sc_hd__nand3_1,logic,303,,,,,
count,sky130_fd_sc_hd__nand3_2,logic,12,,,,,
count,sky130_fd_sc_hd__nand3b_1,logic,35,,,,,
count,sky130_fd_sc_hd__nand3b_2,logic,2,,,,,
count,sky130_fd_sc_hd__nand4_1,logic,315,,,,,
count,sky130_fd_sc_hd__nand4_2,logic,6,,,,,
count,sky130_fd_sc_hd__nand4_4,logic,1,,,,,
count,sky130_fd_sc_hd__nand4b_1,logic,12,,,,,
count,sky130_fd_sc_hd__nand4b_2,logic,1,,,,,
count,sky130_fd_sc_hd__nor2_1,logic,1564,,,,,
count,sky130_fd_sc_hd__nor2_2,logic,433,,,,,
count,sky130_fd_sc_hd__nor2_4,logic,26,,,,,
count,sky130_fd_sc_hd__nor2b_1,logic,212,,,,,
count,sky130_fd_sc_hd__nor2b_2,logic,120,,,,,
count,sky130_fd_sc_hd__nor2b_4,logic,9,,,,,
count,sky130_fd_sc_hd__o2111a_1,logic,2,,,,,
count,sky130_fd_sc_hd__o2111a_2,logic,1,,,,,
count,sky130_fd_sc_hd__o2111ai_1,logic,55,,,,,
count,sky130_fd_sc_hd__o211a_1,logic,8,,,,,
count,sky130_fd_sc_hd__o211ai_1,logic,155,,,,,
count,sky130_fd_sc_hd__o211ai_2,logic,34,,,,,
count,sky130_fd_sc_hd__o21a_1,logic,332,,,,,
count,sky130_fd_sc_hd__o21a_2,logic,12,,,,,
count,sky130_fd_sc_hd__o21a_4,logic,1,,,,,
count,sky130_fd_sc_hd__o21ai_1,logic,1350,,,,,
count,sky130_fd_sc_hd__o21ai_2,logic,53,,,,,
count,sky130_fd_sc_hd__o21ba_1,logic,4,,,,,
count,sky130_fd_sc_hd__o21ba_2,logic,2,,,,,
count,sky130_fd_sc_hd__o21ba_4,logic,2,,,,,
count,sky130_fd_sc_hd__o21bai_1,logic,28,,,,,
count,sky130_fd_sc_hd__o21bai_2,logic,1,,,,,
count,sky130_fd_sc_hd__o221a_1,logic,9,,,,,
count,sky130_fd_sc_hd__o221a_2,logic,5,,,,,
count,sky130_fd_sc_hd__o221a_4,logic,2,,,,,
count,sky130_fd_sc_hd__o221ai_1,logic,919,,,,,
count,sky130_fd_sc_hd__o221ai_2,logic,109,,,,,
count,sky130_fd_sc_hd__o22a_1,logic,1017,,,,,
count,sky130_fd_sc_hd__o22a_2,logic,22,,,,,
count,sky130_fd_sc_hd__o22a_4,logic,10,,,,,
count,sky130_fd_sc_hd__o22ai_1,logic,447,,,,,
count,sky130_fd_sc_hd__o22ai_2,logic,26,,,,,
count,sky130_fd_sc_hd__o2bb2a_1,logic,250,,,,,
count,sky130_fd_sc_hd__o2bb2a_2,logic,9,,,,,
count,sky130_fd_sc_hd__o2bb2ai_1,logic,68,,,,,
count,sky130_fd_sc_hd__o31a_1,logic,7,,,,,
count,sky130_fd_sc_hd__o31a_2,logic,3,,,,,
count,sky130_fd_sc_hd__o31a_4,logic,1,,,,,
count,sky130_fd_sc_hd__o32a_1,logic,15,,,,,
count,sky130_fd_sc_hd__o32a_4,logic,5,,,,,
count,sky130_fd_sc_hd__o41a_1,logic,8,,,,,
count,sky130_fd_sc_hd__or2_0,logic,76,,,,,
count,sky130_fd_sc_hd__or2_1,logic,117,,,,,
count,sky130_fd_sc_hd__or2_2,logic,92,,,,,
count,sky130_fd_sc_hd__or2_4,logic,54,,,,,
count,sky130_fd_sc_hd__or2b_1,logic,9,,,,,
count,sky130_fd_sc_hd__or2b_2,logic,3,,,,,
count,sky130_fd_sc_hd__or2b_4,logic,7,,,,,
count,sky130_fd_sc_hd__or3_1,logic,108,,,,,
count,sky130_fd_sc_hd__or3_2,logic,8,,,,,
count,sky130_fd_sc_hd__or3_4,logic,19,,,,,
count,sky130_fd_sc_hd__or3b_1,logic,13,,,,,
count,sky130_fd_sc_hd__or3b_2,logic,5,,,,,
count,sky130_fd_sc_hd__or3b_4,logic,10,,,,,
count,sky130_fd_sc_hd__or4_1,logic,75,,,,,
count,sky130_fd_sc_hd__or4_4,logic,13,,,,,
count,sky130_fd_sc_hd__or4b_1,logic,9,,,,,
count,sky130_fd_sc_hd__or4b_2,logic,1,,,,,
count,sky130_fd_sc_hd__or4b_4,logic,4,,,,,
count,sky130_fd_sc_hd__or4bb_1,logic,1,,,,,
count,sky130_fd_sc_hd__sdfxtp_1,logic,4501,,,,,
count,sky130_fd_sc_hd__sdfxtp_2,logic,2500,,,,,
count,sky130_fd_sc_hd__sdfxtp_4,logic,512,,,,,
count,sky130_fd_sc_hd__sdlclkp_1,logic,295,,,,,
count,sky130_fd_sc_hd__sdlclkp_2,logic,111,,,,,
count,sky130_fd_sc_hd__sdlclkp_4,logic,429,,,,,
count,sky130_fd_sc_hd__xnor2_1,logic,249,,,,,
count,sky130_fd_sc_hd__xnor2_2,logic,3,,,,,
count,sky130_fd_sc_hd__xnor3_1,logic,1,,,,,
count,sky130_fd_sc_hd__xor2_1,logic,350,,,,,
count,sky130_fd_sc_hd__a21oi_4,spare,67,,,,,
count,sky130_fd_sc_hd__buf_12,spare,67,,,,,
count,sky130_fd_sc_hd__buf_2,spare,134,,,,,
count,sky130_fd_sc_hd__buf_4,spare,67,,,,,
count,sky130_fd_sc_hd__conb_1,spare,67,,,,,
count,sky130_fd_sc_hd__dfrtp_4,spare,134,,,,,
count,sky130_fd_sc_hd__dlygate4sd3_1,spare,67,,,,,
count,sky130_fd_sc_hd__inv_4,spare,67,,,,,
count,sky130_fd_sc_hd__mux2_4,spare,67,,,,,
count,sky130_fd_sc_hd__nand2_4,spare,67,,,,,
count,sky130_fd_sc_hd__nor2_4,spare,67,,,,,
count,sky130_fd_sc_hd__o21a_4,spare,67,,,,,
count,sky130_fd_sc_hd__or3_4,spare,67,,,,,
count,sky130_fd_sc_hd__xor2_4,spare,67,,,,,
count,sky130_fd_sc_hd__decap_12,physical,167764,,,,,
count,sky130_fd_sc_hd__decap_3,physical,37609,,,,,
count,sky130_fd_sc_hd__decap_4,physical,11253,,,,,
count,sky130_fd_sc_hd__decap_6,physical,9239,,,,,
count,sky130_fd_sc_hd__decap_8,physical,42304,,,,,
count,sky130_fd_sc_hd__diode_2,physical,4,,,,,
count,sky130_fd_sc_hd__fill_1,physical,20322,,,,,
count,sky130_fd_sc_hd__fill_2,physical,9581,,,,,
count,sky130_fd_sc_hd__tapvpwrvgnd_1,physical,52496,,,,,
count,sky130_sram_2kbyte_1rw1r_32x512_8,macro,9,,,,,
channel,u_bp.u_macro|u_vhist.u_bank0.u_macro,gap,6,491.570,435.500,,,"(461.560, 401.000) to (521.580, 470.000) um, 4141 um2"
channel,u_bp.u_macro|u_vhist.u_bank2.u_macro,gap,26,491.570,1048.330,,,"(461.560, 1012.560) to (521.580, 1084.100) um, 4294 um2"
channel,u_uhist.u_bank0.u_macro|u_uhist.u_bank1.u_macro,gap,60,3630.950,237.720,,,"(3600.820, 5.440) to (3661.080, 470.000) um, 27994 um2"
channel,u_uhist.u_bank2.u_macro|u_uhist.u_bank3.u_macro,gap,61,3630.950,1247.480,,,"(3600.820, 1012.560) to (3661.080, 1482.400) um, 28313 um2"
channel,u_vhist.u_bank0.u_macro|u_vhist.u_bank1.u_macro,gap,57,1234.810,237.720,,,"(1204.680, 5.440) to (1264.940, 470.000) um, 27994 um2"
channel,u_vhist.u_bank2.u_macro|u_vhist.u_bank3.u_macro,gap,60,1234.810,1247.480,,,"(1204.680, 1012.560) to (1264.940, 1482.400) um, 28313 um2"
channel,u_bp.u_macro,west,49,25.040,742.550,,,"(5.060, 386.000) to (45.020, 1099.100) um, 28495 um2"
channel,u_uhist.u_bank0.u_macro,south,31,3259.270,29.450,,,"(2902.720, 5.440) to (3615.820, 53.460) um, 34243 um2"
channel,u_uhist.u_bank1.u_macro,south,21,4002.630,29.450,,,"(3646.080, 5.440) to (4359.180, 53.460) um, 34243 um2"
channel,u_uhist.u_bank2.u_macro,north,27,3259.270,1455.750,,,"(2902.720, 1429.100) to (3615.820, 1482.400) um, 38008 um2"
channel,u_uhist.u_bank3.u_macro,north,23,4002.630,1455.750,,,"(3646.080, 1429.100) to (4359.180, 1482.400) um, 38008 um2"
channel,u_vhist.u_bank0.u_macro,south,51,863.130,29.450,,,"(506.580, 5.440) to (1219.680, 53.460) um, 34243 um2"
channel,u_vhist.u_bank1.u_macro,south,33,1606.490,29.450,,,"(1249.940, 5.440) to (1963.040, 53.460) um, 34243 um2"
channel,u_vhist.u_bank2.u_macro,north,53,863.130,1455.750,,,"(506.580, 1429.100) to (1219.680, 1482.400) um, 38008 um2"
channel,u_vhist.u_bank3.u_macro,north,40,1606.490,1455.750,,,"(1249.940, 1429.100) to (1963.040, 1482.400) um, 38008 um2"
channel,u_bp.u_macro,read strip,351,499.060,742.550,,,"(461.560, 401.000) to (536.560, 1084.100) um, 51232 um2"
group,g01,spare,16,2632.120,740.350,yes,1980,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 210.5 um"
group,g02,spare,16,1703.150,771.460,yes,1693,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 217.6 um"
group,g03,spare,16,2167.865,711.790,yes,1669,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 217.3 um"
group,g04,spare,16,1252.120,756.500,yes,2526,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 276.7 um"
group,g05,spare,16,3832.806,710.600,yes,1913,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 257.6 um"
group,g06,spare,16,787.635,726.920,yes,955,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 172.6 um"
group,g07,spare,16,2317.451,981.920,yes,1576,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 217.5 um"
group,g08,spare,16,1972.221,1056.210,yes,642,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 213.1 um"
group,g09,spare,16,2828.023,771.460,yes,1116,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 214.2 um"
group,g10,spare,16,1762.231,561.340,yes,1502,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 214.5 um"
group,g11,spare,16,982.761,710.430,yes,1596,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 263.6 um"
group,g12,spare,16,2527.039,515.950,yes,1346,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 246.1 um"
group,g13,spare,16,3652.831,756.840,yes,1558,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 260.7 um"
group,g14,spare,16,1478.095,831.470,yes,1586,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 221.8 um"
group,g15,spare,16,638.077,711.110,yes,1130,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 207.6 um"
group,g16,spare,16,2062.985,1282.310,yes,691,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 265.5 um"
group,g17,spare,16,3997.601,936.190,yes,1240,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 268.0 um"
group,g18,spare,16,922.616,981.580,yes,1071,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 276.9 um"
group,g19,spare,16,1281.819,486.880,yes,530,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 255.8 um"
group,g20,spare,16,3202.491,966.450,yes,405,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 269.2 um"
group,g21,spare,16,2797.404,1026.290,yes,690,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 267.3 um"
group,g22,spare,16,3727.926,500.650,yes,816,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 232.7 um"
group,g23,spare,16,3052.445,487.050,yes,171,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 261.0 um"
group,g24,spare,16,2122.526,367.030,yes,444,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 259.5 um"
group,g25,spare,16,3502.038,996.200,yes,176,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 259.2 um"
group,g26,spare,16,4132.554,560.830,yes,442,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 265.9 um"
group,g27,spare,16,652.596,487.050,yes,378,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 267.9 um"
group,g28,spare,16,1402.396,996.200,yes,667,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 273.4 um"
group,g29,spare,16,247.653,1191.700,yes,49,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 157.3 um"
group,g30,spare,16,2017.301,22.440,yes,61,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 254.5 um"
group,g31,spare,16,3307.429,577.660,yes,62,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 261.6 um"
group,g32,spare,16,502.234,1116.050,yes,65,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 280.6 um"
group,g33,spare,16,292.790,306.850,yes,31,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 272.7 um"
group,g34,spare,16,2767.504,141.780,yes,23,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 268.9 um"
group,g35,spare,16,4327.507,906.780,yes,21,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 264.2 um"
group,g36,spare,16,4372.185,156.230,yes,16,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 279.4 um"
group,g37,spare,16,307.740,96.220,yes,13,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 272.3 um"
group,g38,spare,16,2887.161,725.220,yes,930,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 277.4 um"
group,g39,spare,16,247.451,1431.570,yes,9,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 281.0 um"
group,g40,spare,16,4372.501,1116.220,yes,13,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 267.8 um"
group,g41,spare,16,2692.668,1311.380,yes,9,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 268.2 um"
group,g42,spare,16,2287.954,1086.640,yes,1183,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 217.8 um"
group,g43,spare,16,1972.279,1205.980,yes,147,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 147.7 um"
group,g44,spare,16,682.611,486.880,yes,474,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 172.5 um"
group,g45,spare,16,2212.514,21.250,yes,33,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 264.6 um"
group,g46,spare,16,22.597,1102.280,yes,33,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 148.2 um"
group,g47,spare,16,1313.932,486.710,yes,413,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 217.2 um"
group,g48,spare,16,2632.609,307.020,yes,2,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 283.6 um"
group,g49,spare,16,3518.770,996.200,yes,601,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 267.9 um"
group,g50,spare,16,2002.840,680.510,yes,2268,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 220.0 um"
group,g51,spare,16,937.451,531.420,yes,1263,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 256.6 um"
group,g52,spare,16,1716.864,876.690,yes,1753,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 209.2 um"
group,g53,spare,16,2257.795,667.250,yes,828,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 216.1 um"
group,g54,spare,16,1492.671,545.360,yes,1669,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 224.5 um"
group,g55,spare,16,2662.537,515.780,yes,1349,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 216.5 um"
group,g56,spare,16,577.444,951.320,yes,586,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 205.2 um"
group,g57,spare,16,2483.109,906.780,yes,2116,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 260.1 um"
group,g58,spare,16,1942.206,921.740,yes,1946,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 217.6 um"
group,g59,spare,16,3382.955,591.260,yes,161,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 261.0 um"
group,g60,spare,16,2827.534,907.120,yes,1367,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 265.2 um"
group,g61,spare,16,3997.314,996.370,yes,243,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 261.4 um"
group,g62,spare,16,3802.561,487.050,yes,618,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 213.3 um"
group,g63,spare,16,1762.720,487.050,yes,515,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 233.5 um"
group,g64,spare,16,2273.378,681.020,yes,1682,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 237.9 um"
group,g65,spare,16,1432.497,995.180,yes,592,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 209.9 um"
group,g66,spare,16,1972.394,1386.520,yes,357,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 214.3 um"
group,g67,spare,16,833.319,876.350,yes,1186,"tie nets lo 31 pins, no hi; furthest of its nearest logic cells 268.6 um"
hot,u_intake.*,register,73,,,,,furthest u_intake.pix_u_word[6]$_SDFF_PP0_ 203.0 um from g60; fewest groups within 250 um 1
hot,u_vhist.*,register,301,,,,,"furthest u_vhist.u_bank2.rd_data[26]$_DFFE_PP_ 210.1 um from g18; fewest groups within 250 um 1; 2 in channels, left out"
hot,u_uhist.*,register,303,,,,,furthest u_uhist.image_older[27]$_DFF_P_ 215.8 um from g13; fewest groups within 250 um 1
hot,u_dp.cost*,register,1152,,,,,furthest u_dp.cost[54][15]$_DFFE_PP_ 217.6 um from g54; fewest groups within 250 um 1
hot,u_dp.moved*,register,1152,,,,,furthest u_dp.moved[36][8]$_DFFE_PP_ 220.0 um from g50; fewest groups within 250 um 1
hot,u_hough.count_*,register,1058,,,,,"furthest u_hough.count_low[39][1]$_SDFF_PP0_ 215.8 um from g67; fewest groups within 250 um 1; 30 in channels, left out"
hot,u_regs.*,register,129,,,,,furthest u_regs.s_axil_bresp[0]$_SDFFE_PP0P_ 210.8 um from g66; fewest groups within 250 um 2
summary,logic_cells,,,,,,,56094
summary,channel_cells,,,,,,,898
summary,spare_cells,,,,,,,1072
summary,physical_cells,,,,,,,350572
summary,macros,,,,,,,9
summary,core_um,,,,,,,"(5.060, 5.440) to (4463.840, 1482.400)"
summary,channel_boxes,,,,,,,16
summary,channel_area_um2,,,,,,,489782
summary,groups,,,,,,,67
summary,groups_complete,,,,,,,67
summary,groups_expected,,,,,,,67
summary,max_distance_um,,,,,,,283.581
summary,max_distance_cell,,,,,,,rebuffer26025 (to g48)
summary,bound_um,,,,,,,300
summary,cells_beyond_bound,,,,,,,0
summary,hot_bound_um,,,,,,,250
summary,hot_registers,,,,,,,4168
summary,hot_beyond_bound,,,,,,,0
summary,result,,,,,,,PASS
