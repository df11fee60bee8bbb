diff --git a/checks/latency/latency_tb.sv b/checks/latency/latency_tb.sv
index efa5ae0..004ed00 100644
--- a/checks/latency/latency_tb.sv
+++ b/checks/latency/latency_tb.sv
@@ -109,6 +109,7 @@ module latency_tb;
   beat_t u_pending [$];
   bit    watching = 1'b0;
   int    errors = 0;
+  int    counted = 0;
   int    v_writes = 0;
   int    u_writes = 0;
   int    worst = 0;
@@ -149,7 +150,7 @@ module latency_tb;
     if (watching) begin
       if (s_disp_tvalid) begin
         if (s_disp_tuser) column = 0;
-        if (!s_disp_tdata[7]) begin
+        if (!s_disp_tdata[7] && s_disp_tdata[6:1] != 6'd0) begin
           beat_t beat;
           int bin;
           bin = s_disp_tdata[6:1];
@@ -160,6 +161,7 @@ module latency_tb;
           beat.u_word = 9'(4 * (column / 10) + bin / 16);
           v_pending.push_back(beat);
           u_pending.push_back(beat);
+          counted++;
         end
         column++;
       end
@@ -261,11 +263,11 @@ module latency_tb;
     if (v_pending.size() != 0 || u_pending.size() != 0) begin
       fail($sformatf("%0d V and %0d U beats never written", v_pending.size(), u_pending.size()));
     end
-    if (v_writes != BEATS || u_writes != BEATS) begin
-      fail($sformatf("%0d V and %0d U writes for %0d counted beats", v_writes, u_writes, BEATS));
+    if (v_writes != counted || u_writes != counted) begin
+      fail($sformatf("%0d V and %0d U writes for %0d counted beats", v_writes, u_writes, counted));
     end
     $display("LATENCY beats %0d, V writes %0d, U writes %0d, edges from port to write %0d to %0d",
-             BEATS, v_writes, u_writes, best, worst);
+             counted, v_writes, u_writes, best, worst);
     $display("FIGURE pixel_to_write_edges %0d", worst);
     if (errors == 0) begin
       $display("LATENCY PASS");
diff --git a/rtl/vdisp_intake.sv b/rtl/vdisp_intake.sv
index 7273c1f..87183d9 100644
--- a/rtl/vdisp_intake.sv
+++ b/rtl/vdisp_intake.sv
@@ -143,6 +143,7 @@ module vdisp_intake (
     end
 
     // Qualification and binning
+    // Bin 0 (disparities 0 and 1) is never counted, from interface version 2.
     // The start-of-frame beat is judged with the live threshold, which the frame's copy
     // takes on the same edge.
     assign conf_min = take ? conf_min_live : conf_min_frame;
@@ -166,7 +167,7 @@ module vdisp_intake (
             short_line <= 1'b0;
         end else begin
             out_active <= in_valid;
-            pix_valid <= counting_beat & ~beat_col_over & qualified;
+            pix_valid <= counting_beat & ~beat_col_over & qualified & (disparity_bin != 6'd0);
             pix_bank <= disparity_bin[3:2];
             pix_byte <= disparity_bin[1:0];
             pix_v_word <= {beat_row_group, disparity_bin[5:4]};
diff --git a/rtl/vdisp_regs.sv b/rtl/vdisp_regs.sv
index 7cc4678..3b41ab3 100644
--- a/rtl/vdisp_regs.sv
+++ b/rtl/vdisp_regs.sv
@@ -58,7 +58,7 @@ module vdisp_regs #(
     } register_t;
 
     localparam logic [3:0] LANES = 4'(VOTE_LANES);
-    localparam logic [31:0] INFO_VALUE = {16'd0, 8'h01, 4'd0, LANES};
+    localparam logic [31:0] INFO_VALUE = {16'd0, 8'h02, 4'd0, LANES};
 
     logic        address_held;
     logic [7:2]  held_address;
diff --git a/model/test_model.py b/model/test_model.py
index c623b27..1629d5d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -79,25 +79,25 @@ class Counting(unittest.TestCase):
         self.assertEqual(flags, 0)
 
     def test_row_group_boundary(self):
-        # rows 7 and 8 -> groups 0 and 1, disparity 1 -> bin 0
-        beats = short_lines(7) + line([pixel(1)]) + line([pixel(1)])
+        # rows 7 and 8 -> groups 0 and 1, disparity 3 -> bin 1
+        beats = short_lines(7) + line([pixel(3)]) + line([pixel(3)])
         v_hist, u_hist, flags, _ = vm.count_frame(beats, Config())
-        self.assertEqual(v_hist[0][0], 1)
-        self.assertEqual(v_hist[1][0], 1)
-        self.assertEqual(u_hist[0][0], 2)
+        self.assertEqual(v_hist[0][1], 1)
+        self.assertEqual(v_hist[1][1], 1)
+        self.assertEqual(u_hist[0][1], 2)
         self.assertEqual(flags, vm.SHORT_LINE)
 
     def test_last_row_completes(self):
         # row 959 -> group 119; its end of line is the 960th and ends counting
         pixels = [BLANK] * 1280
-        pixels[0] = pixel(0)
+        pixels[0] = pixel(2)
         pixels[1279] = pixel(126)
         beats = short_lines(959) + line(pixels)
         v_hist, u_hist, flags, complete = vm.count_frame(beats, Config())
         self.assertTrue(complete)
-        self.assertEqual(v_hist[119][0], 1)
+        self.assertEqual(v_hist[119][1], 1)
         self.assertEqual(v_hist[119][63], 1)
-        self.assertEqual(u_hist[0][0], 1)
+        self.assertEqual(u_hist[0][1], 1)
         self.assertEqual(u_hist[127][63], 1)
         self.assertEqual(hist_sum(v_hist), 2)
         self.assertEqual(flags, vm.SHORT_LINE)
@@ -192,6 +192,51 @@ class Counting(unittest.TestCase):
         self.assertEqual(hist_sum(v_hist), 1)
         self.assertEqual(flags, 0)
 
+    def test_bin_zero_not_counted(self):
+        # disparities 0 and 1 count nowhere, at any confidence; the beats
+        # around them count as if they were not there
+        pixels = [pixel(2, 9), pixel(0, 255), pixel(3, 9), pixel(1, 9), pixel(1, 9), pixel(2, 9)] + [BLANK] * 1274
+        v_hist, u_hist, flags, _ = vm.count_frame(line(pixels, first=True), Config(conf_min=1))
+        self.assertEqual(v_hist[0][:2], [0, 3])
+        self.assertEqual(u_hist[0][:2], [0, 3])
+        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (3, 3))
+        self.assertEqual(flags, 0)
+
+    def test_bin_zero_takes_its_column(self):
+        # ten bin-0 beats move the bin-1 beat to column group 1
+        pixels = [pixel(0)] * 10 + [pixel(2)] + [BLANK] * 1269
+        _, u_hist, _, _ = vm.count_frame(line(pixels, first=True), Config())
+        self.assertEqual(u_hist[0][1], 0)
+        self.assertEqual(u_hist[1][1], 1)
+
+    def test_bin_zero_never_saturates(self):
+        # 300 bin-0 beats set no flag; 300 bin-1 beats between them do
+        pixels = [pixel(0), pixel(1)] * 150 + [BLANK] * 980
+        v_hist, u_hist, flags, _ = vm.count_frame(line(pixels, first=True), Config())
+        self.assertEqual(flags, 0)
+        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (0, 0))
+        pixels = [pixel(0), pixel(2)] * 300 + [BLANK] * 680
+        v_hist, u_hist, flags, _ = vm.count_frame(line(pixels, first=True), Config())
+        self.assertEqual(flags, vm.SATURATED)
+        self.assertEqual(v_hist[0][:2], [0, 255])
+        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (255, 300))
+
+    def test_bin_zero_ends_lines(self):
+        # every line is one bin-0 beat; the 960th end of line still completes
+        beats = []
+        for row in range(960):
+            beats += line([pixel(row % 2)], first=row == 0)
+        v_hist, u_hist, flags, complete = vm.count_frame(beats, Config())
+        self.assertTrue(complete)
+        self.assertEqual((hist_sum(v_hist), hist_sum(u_hist)), (0, 0))
+        self.assertEqual(flags, vm.SHORT_LINE)
+        words, _ = vm.process_frame(beats, Config(), 1)
+        self.assertEqual(words[1:4], [vm.SHORT_LINE | vm.NO_LINE, 0, 0])
+
+    def test_interface_version(self):
+        self.assertEqual(vm.INTERFACE_VERSION, 2)
+        self.assertEqual(vm.info(6), 0x0206)
+
     def test_disabled(self):
         beats = short_lines(960)
         self.assertEqual(vm.process_frame(beats, Config(enable=0), 1), (None, 0))
@@ -402,11 +447,12 @@ class Packet(unittest.TestCase):
 class WholeFrame(unittest.TestCase):
 
     def test_shallow_road_frame(self):
-        # Every pixel of row y has disparity 2 p(y / 8), so V holds 255 at
-        # (r, p(r)) and U is road_u. Slope 0 alone gives bin 0 61 x 255 =
+        # The shallow road one bin up, since bin 0 is never counted. Every
+        # pixel of row y has disparity 2 p(y / 8), so V holds 255 at
+        # (r, p(r)) and U is road_u. Slope 0 alone gives bin 1 61 x 255 =
         # 15555 votes, so the line is found. Leaving the road costs 255 a row
         # against a prior of at most 126, so the DP follows p exactly.
-        profile = shallow_profile()
+        profile = [d + 1 for d in shallow_profile()]
         beats = []
         for y in range(960):
             tdata = pixel(2 * profile[y // 8], 200)
diff --git a/model/vdisp_model.py b/model/vdisp_model.py
index 0eb25eb..0c0c86b 100644
--- a/model/vdisp_model.py
+++ b/model/vdisp_model.py
@@ -13,6 +13,7 @@ SLOPES = 24
 COUNT_MAX = 255
 NONE_CODE = 255
 PACKET_WORDS = 355
+INTERFACE_VERSION = 0x02
 
 # ERROR bit positions
 COL_OVERFLOW = 1 << 0
@@ -52,11 +53,16 @@ class Config:
         )
 
 
+def info(vote_lanes):
+    return INTERFACE_VERSION << 8 | (vote_lanes & 0xF)
+
+
 def bin_table(conf_min):
     # Disparity bin of every tdata value, or -1 when the beat is not counted.
+    # Bin 0 (disparity 0 or 1) is never counted.
     table = [-1] * 65536
     for tdata in range(65536):
-        if not tdata & 0x80 and (tdata >> 8) >= conf_min:
+        if not tdata & 0x80 and (tdata >> 8) >= conf_min and (tdata & 0x7F) >= 2:
             table[tdata] = (tdata & 0x7F) >> 1
     return table
 
diff --git a/tb/vdisp_tb.sv b/tb/vdisp_tb.sv
index 4bc3a8d..cd59582 100644
--- a/tb/vdisp_tb.sv
+++ b/tb/vdisp_tb.sv
@@ -22,6 +22,7 @@ module vdisp_tb;
   localparam logic [7:0] A_PRIOR_WEIGHT = 8'h24;
   localparam logic [7:0] A_OBST_MIN     = 8'h28;
   localparam logic [7:0] A_INFO         = 8'h2C;
+  localparam logic [7:0] INFO_VERSION   = 8'h02;
 
   localparam logic [31:0] ST_IDLE     = 32'h01;
   localparam logic [31:0] ST_COUNTING = 32'h02;
@@ -157,15 +158,33 @@ module vdisp_tb;
   endtask
 
   // Reporting
+  //
+  // A directed check names itself in check_label, or passes its name to fail_in, and the
+  // names of the checks that failed close the run.
   string test_name = "workload";
+  string cases_dir = "tests/cases";
+  int    vote_lanes = 6;
   int    errors = 0;
+  string check_label = "";
+  string failed_checks [$];
 
-  function automatic void fail(input string message);
+  function automatic void fail_in(input string label, input string message);
+    bit known;
     errors++;
+    if (label != "") begin
+      known = 0;
+      foreach (failed_checks[n]) if (failed_checks[n] == label) known = 1;
+      if (!known) failed_checks.push_back(label);
+      message = {label, ": ", message};
+    end
     if (errors <= 60) $display("ERROR [edge %0d] %s", cycle, message);
     if (errors == 60) $display("ERROR further errors are counted but not printed");
   endfunction
 
+  function automatic void fail(input string message);
+    fail_in(check_label, message);
+  endfunction
+
   function automatic string reg_name(input logic [7:0] address);
     case (address[7:2])
       6'h00: return "CTRL";
@@ -223,17 +242,17 @@ module vdisp_tb;
   task automatic load_case(input string name, input bit with_stimulus);
     string file;
     if (with_stimulus) begin
-      file = {"tests/cases/", name, "_stim.hex"};
+      file = {cases_dir, "/", name, "_stim.hex"};
       $readmemh(file, stim);
       stim_count = header_count(stim[0], STIM_DEPTH - 2, file);
       if (stim[stim_count + 1] !== TRAILER) fail($sformatf("%s has no trailer", file));
       stim_index = 1;
     end
-    file = {"tests/cases/", name, "_pkt.hex"};
+    file = {cases_dir, "/", name, "_pkt.hex"};
     $readmemh(file, expected);
     expected_count = header_count(expected[0], (EXP_DEPTH - 2) / PACKET_WORDS, file);
     if (expected[expected_count * PACKET_WORDS + 1] !== TRAILER) fail($sformatf("%s has no trailer", file));
-    file = {"tests/cases/", name, "_cfg.hex"};
+    file = {cases_dir, "/", name, "_cfg.hex"};
     $readmemh(file, configs);
     config_count = header_count(configs[0], (CFG_DEPTH - 2) / 6, file);
     if (configs[config_count * 6 + 1] !== TRAILER) fail($sformatf("%s has no trailer", file));
@@ -391,6 +410,7 @@ module vdisp_tb;
 
   // Result sink
   int          pending[$];
+  string       pending_labels[$];
   int          word_index = 0;
   int          packets_received = 0;
   int          packet_errors = 0;
@@ -420,6 +440,7 @@ module vdisp_tb;
 
   function automatic void take_word();
     logic [31:0] want;
+    string       label;
     if (pending.size() == 0) begin
       stray_words++;
       fail($sformatf("result word with no packet expected: %08h tuser %0b tlast %0b",
@@ -427,16 +448,19 @@ module vdisp_tb;
       return;
     end
     received[word_index] = m_res_tdata;
+    label = pending_labels[0];
     if (m_res_tuser !== (word_index == 0))
-      fail($sformatf("packet %0d word %0d: m_res_tuser is %0b", packets_received + 1, word_index, m_res_tuser));
+      fail_in(label, $sformatf("packet %0d word %0d: m_res_tuser is %0b", packets_received + 1, word_index,
+                               m_res_tuser));
     if (m_res_tlast !== (word_index == PACKET_WORDS - 1))
-      fail($sformatf("packet %0d word %0d: m_res_tlast is %0b", packets_received + 1, word_index, m_res_tlast));
+      fail_in(label, $sformatf("packet %0d word %0d: m_res_tlast is %0b", packets_received + 1, word_index,
+                               m_res_tlast));
     want = expected[pending[0] + word_index];
     if (m_res_tdata !== want) begin
       packet_errors++;
       if (packet_errors <= 8)
-        fail($sformatf("packet %0d word %0d (%s): expected %08h, got %08h", packets_received + 1,
-                       word_index, word_name(word_index), want, m_res_tdata));
+        fail_in(label, $sformatf("packet %0d word %0d (%s): expected %08h, got %08h", packets_received + 1,
+                                 word_index, word_name(word_index), want, m_res_tdata));
       else
         errors++;
     end
@@ -447,11 +471,14 @@ module vdisp_tb;
       if (fit_cycles > fit_cycles_max) fit_cycles_max = fit_cycles;
       packets_received++;
       if (packet_errors > 0)
-        $display("ERROR packet %0d: %0d of %0d words differ", packets_received, packet_errors, PACKET_WORDS);
+        $display("ERROR packet %0d%s: %0d of %0d words differ", packets_received,
+                 label == "" ? "" : {" (", label, ")"}, packet_errors, PACKET_WORDS);
       else
-        $display("packet %0d (frame %0d) matches, last word on edge %0d, %0d cycles after the 960th end of line",
-                 packets_received, want_frame_number(), last_word_edge, fit_cycles);
+        $display("packet %0d (frame %0d%s) matches, last word on edge %0d, %0d cycles after the 960th end of line",
+                 packets_received, want_frame_number(), label == "" ? "" : {", ", label}, last_word_edge,
+                 fit_cycles);
       void'(pending.pop_front());
+      void'(pending_labels.pop_front());
       word_index = 0;
       packet_errors = 0;
     end
@@ -490,9 +517,13 @@ module vdisp_tb;
     sink_reset_sampled = reset_next;
   end
 
-  task automatic expect_packet(input int packet);
-    if (packet >= expected_count) fail($sformatf("packet %0d is not in the case file", packet));
-    else pending.push_back(1 + packet * PACKET_WORDS);
+  task automatic expect_packet(input int packet, input string label = "");
+    if (packet >= expected_count) begin
+      fail_in(label, $sformatf("packet %0d is not in the case file", packet));
+    end else begin
+      pending.push_back(1 + packet * PACKET_WORDS);
+      pending_labels.push_back(label);
+    end
   endtask
 
   // Drops the packet that a core reset cut
@@ -500,6 +531,7 @@ module vdisp_tb;
     if (word_index > 0) begin
       $display("packet cut by the core reset after %0d words", word_index);
       void'(pending.pop_front());
+      void'(pending_labels.pop_front());
       word_index = 0;
       packet_errors = 0;
     end
@@ -512,7 +544,8 @@ module vdisp_tb;
       waited++;
     end
     if (packets_received < count)
-      fail($sformatf("packet %0d did not complete within %0d cycles", packets_received + 1, limit));
+      fail_in(pending_labels.size() > 0 ? pending_labels[0] : "",
+              $sformatf("packet %0d did not complete within %0d cycles", packets_received + 1, limit));
   endtask
 
   task automatic wait_result_valid(input int limit = 80000);
@@ -769,6 +802,10 @@ module vdisp_tb;
     fail($sformatf("STATUS never read %08h (last %08h)", want, status));
   endtask
 
+  function automatic logic [31:0] info_value();
+    return {16'h0, INFO_VERSION, 4'h0, 4'(vote_lanes)};
+  endfunction
+
   task automatic write_config(input int set);
     reg_write(A_CONF_MIN, config_word(set, 0));
     reg_write(A_VOTE_MIN, config_word(set, 1));
@@ -840,6 +877,84 @@ module vdisp_tb;
     wait_packets(3);
     reg_expect(A_FRAME_COUNT, 4);
     reg_expect(A_ERROR, E_SHORT_FRAME | packet_status(0) | packet_status(1) | packet_status(2));
+
+    // bin-0 beats beside counted beats of their word, and over 255 of them on one bin
+    wait_status(ST_IDLE);
+    write_config(1);
+    reg_write(A_ERROR, 32'hFFFF_FFFF);
+    expect_packet(3, "bin0_forward");
+    play();
+    wait_packets(4);
+    check_bin0_forward();
+    check_label = "bin0_no_saturated";
+    reg_expect(A_ERROR, packet_status(3));
+    check_label = "";
+    wait_status(ST_IDLE);
+
+    // a counted bin saturates with a bin-0 beat beside every hit
+    expect_packet(4, "bin0_beside_saturated");
+    play();
+    wait_packets(5);
+    check_bin0_saturated();
+    reg_expect(A_FRAME_COUNT, 6);
+  endtask
+
+  // Stated outcome of the forward case's bin-0 frames. The profile stays off bins 0 to 3
+  // and OBST_MIN is 0, so the low four mask bits of a column group show which of these
+  // bins hold a count there.
+  localparam int BIN0_FORWARD_SUM = 980;
+  localparam int BIN0_SATURATED_V_SUM = 960 + 255;
+  localparam int BIN0_SATURATED_U_SUM = 960 + 300;
+
+  function automatic string bin0_pattern_name(input int group);
+    case (group)
+      1, 2: return "bin0_between_same_word";
+      3: return "bin0_then_bin1_distance1";
+      4: return "bin1_then_bin0_distance1";
+      5: return "bin0_then_bin1_distance2";
+      6: return "bin1_then_bin0_distance2";
+      7: return "bin0_then_bin1_over_idle";
+      8: return "bin1_then_bin0_over_idle";
+      9, 10: return "bin0_runs_beside_bin1";
+      11: return "bin0_between_bin1_bin2";
+      28, 29: return "bin0_column_advance";
+      default: return "bin0_byte_zero";
+    endcase
+  endfunction
+
+  function automatic logic [3:0] bin0_pattern_bins(input int group);
+    case (group)
+      1, 3, 4, 5, 6, 7, 8, 9, 10, 28: return 4'b0010;
+      2, 29: return 4'b1000;
+      11: return 4'b0110;
+      default: return 4'b0000;
+    endcase
+  endfunction
+
+  task automatic check_bin0_forward();
+    logic [3:0] held;
+    if (received[1] & E_SATURATED)
+      fail_in("bin0_no_saturated", $sformatf("frame status %08h has SATURATED", received[1]));
+    if (received[2] != BIN0_FORWARD_SUM || received[3] != BIN0_FORWARD_SUM)
+      fail_in("bin0_sums", $sformatf("V sum %0d and U sum %0d, expected %0d", received[2], received[3],
+                                     BIN0_FORWARD_SUM));
+    for (int group = 0; group < 128; group++) begin
+      held = received[99 + 2 * group][3:0];
+      if (held !== bin0_pattern_bins(group))
+        fail_in(bin0_pattern_name(group), $sformatf("column group %0d holds bins %04b of 0 to 3, expected %04b",
+                                                    group, held, bin0_pattern_bins(group)));
+    end
+  endtask
+
+  task automatic check_bin0_saturated();
+    if (!(received[1] & E_SATURATED))
+      fail_in("bin0_beside_saturated", $sformatf("frame status %08h lacks SATURATED", received[1]));
+    if (received[2] != BIN0_SATURATED_V_SUM || received[3] != BIN0_SATURATED_U_SUM)
+      fail_in("bin0_beside_saturated", $sformatf("V sum %0d and U sum %0d, expected %0d and %0d", received[2],
+                                                 received[3], BIN0_SATURATED_V_SUM, BIN0_SATURATED_U_SUM));
+    for (int group = 0; group < 128; group++)
+      if (received[99 + 2 * group][0])
+        fail_in("bin0_beside_saturated", $sformatf("column group %0d holds a bin-0 count", group));
   endtask
 
   task automatic run_core_reset();
@@ -855,6 +970,9 @@ module vdisp_tb;
         reg_expect(A_FRAME_COUNT, 0);
         reg_expect(A_DROPPED, 0);
         reg_expect(A_ERROR, 0);
+        check_label = "info_in_core_reset";
+        reg_expect(A_INFO, info_value());
+        check_label = "";
         reg_expect(A_CTRL, 1);
         reg_expect(A_CONF_MIN, config_word(0, 0));
         reg_expect(A_MOVE_COST, config_word(0, 3));
@@ -1197,6 +1315,19 @@ module vdisp_tb;
     wait_packets(2);
     reg_expect(A_FRAME_COUNT, 3);
     reg_expect(A_ERROR, E_SHORT_FRAME | E_SHORT_LINE | packet_status(1));
+
+    // row 959 ends on a bin-0 beat, and a line past it follows at once
+    wait_status(ST_IDLE);
+    reg_write(A_ERROR, 32'hFFFF_FFFF);
+    expect_packet(2, "bin0_eol_row959");
+    play();
+    check_label = "bin0_eol_row959";
+    if (eol_count != 961) fail($sformatf("%0d ends of line played, expected 961", eol_count));
+    reg_expect(A_STATUS, ST_FITTING);
+    wait_packets(3);
+    reg_expect(A_ERROR, packet_status(2) | E_ROW_OVERFLOW);
+    reg_expect(A_FRAME_COUNT, 4);
+    check_label = "";
   endtask
 
   // Writes a register so that the write is accepted on a given axil_clk edge
@@ -1242,9 +1373,8 @@ module vdisp_tb;
     reg_expect(A_PRIOR_WEIGHT, 32'h2);
     reg_expect(A_OBST_MIN, 32'h20);
     reg_read(A_INFO, data);
-    $display("INFO reads %08h: %0d vote lanes", data, data[3:0]);
-    if (data[31:16] != 0 || data[15:8] != 8'h01 || data[7:4] != 0 || data[3:0] == 0)
-      fail($sformatf("INFO reads %08h", data));
+    $display("INFO reads %08h: interface version %0d, %0d vote lanes", data, data[15:8], data[3:0]);
+    if (data !== info_value()) fail_in("info_regs", $sformatf("INFO reads %08h, expected %08h", data, info_value()));
     old = data;
     rst_n = 1'b1;
     idle(2);
@@ -1502,11 +1632,14 @@ module vdisp_tb;
 
   // Run selection and end of run
   task automatic finish_run();
+    string names;
     if (pending.size() > 0) fail($sformatf("%0d expected packets did not arrive", pending.size()));
     if (stray_words > 0) fail($sformatf("%0d result words arrived with no packet expected", stray_words));
     $display("%0d packets checked in %0d cycles, %0d errors", packets_received, cycle, errors);
+    names = "";
+    foreach (failed_checks[n]) names = {names, n == 0 ? " in " : ", ", failed_checks[n]};
     if (errors == 0) $display("BENCH PASS");
-    else $display("BENCH FAIL: %0d errors", errors);
+    else $display("BENCH FAIL: %0d errors%s", errors, names);
     $finish;
   endtask
 
@@ -1523,8 +1656,10 @@ module vdisp_tb;
   initial begin : main
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("cases=%s", cases_dir));
+    void'($value$plusargs("vote_lanes=%d", vote_lanes));
     @(posedge clk);
-    $display("run %s, clk period %0.3f ns", test_name, period_ns);
+    $display("run %s, clk period %0.3f ns, cases from %s", test_name, period_ns, cases_dir);
     if (!(test_name inside {"workload", "forward", "core_reset", "axil_reset", "phase", "tready", "framing",
                             "regs", "road", "fit", "random", "power_up"})) begin
       fail($sformatf("no run named %s", test_name));
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index aefdc5b..aec0787 100755
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -243,7 +243,120 @@ def forward():
     frame_lines(s, [[pixel(4), pixel(5), pixel(4)]] + short_lines(959, road_pixel, start=1))
     s.pause()
     case.expect(4, cfg, 4)
-    case.write(case.packets())
+
+    # Bin-0 beats beside counted beats of their word, with OBST_MIN 0 so that the mask
+    # shows every U count of bins 0 to 3
+    near = case.config(Config(conf_min=1, obst_min=0))
+    bin0_forward(s)
+    s.pause()
+    case.expect(5, near, 5)
+    bin0_saturated(s)
+    s.pause()
+    case.expect(6, near, 6)
+    packets = case.packets()
+    check_bin0_forward(packets[3])
+    check_bin0_saturated(packets[4])
+    case.write(packets)
+
+
+# Bin-0 frames of the forward case. Row r holds an anchor beat in bin 4 + r / 32, which keeps
+# the profile off bins 0 to 3, so that these bins expect no road count.
+
+BIN0 = (pixel(0), pixel(1), pixel(0, 0xFF), pixel(1, 0x40))
+SKIP = pixel(2, invalid=True)
+OTHER_WORD = pixel(32)
+
+# One pattern a column group from group 1: (tdata, idle cycles after) pairs, and the bins of
+# 0 to 3 that it leaves nonzero
+BIN0_PATTERNS = [
+    ([(pixel(2), 0), (pixel(0), 0), (pixel(3), 0)], {1}),
+    ([(pixel(6), 0), (pixel(1), 0), (pixel(7), 0)], {3}),
+    ([(pixel(0), 0), (pixel(2), 0)], {1}),
+    ([(pixel(3), 0), (pixel(1), 0)], {1}),
+    ([(pixel(1), 0), (OTHER_WORD, 0), (pixel(2), 0)], {1}),
+    ([(pixel(2), 0), (OTHER_WORD, 0), (pixel(0), 0)], {1}),
+    ([(pixel(0), 1), (pixel(3), 0)], {1}),
+    ([(pixel(2), 1), (pixel(1), 0)], {1}),
+    ([(pixel(0), 0), (pixel(1), 0), (pixel(2), 0), (pixel(0), 0), (pixel(3), 0), (pixel(1), 0),
+      (pixel(0), 0)], {1}),
+    ([(pixel(3), 0), (pixel(0), 0), (pixel(1), 0), (pixel(2), 0)], {1}),
+    ([(pixel(2), 0), (pixel(0), 0), (pixel(4), 0)], {1, 2}),
+]
+BIN0_FORWARD_COUNT = 980
+BIN0_SATURATED_V = 960 + 255
+BIN0_SATURATED_U = 960 + 300
+
+
+def anchor(row):
+    return pixel(8 + 2 * (row // 32) + (row & 1))
+
+
+def bin0_forward(s):
+    for row in range(960):
+        s.beat(anchor(row), sof=row == 0)
+        if row % 8 == 1 and row // 8 in range(1, len(BIN0_PATTERNS) + 1):
+            # pattern g in row group g and column group g, between skipped beats and with three
+            # idle cycles after it, so that no other beat of bins 0 to 3 is in flight
+            group = row // 8
+            for column in range(1, 10 * group):
+                s.beat(SKIP)
+            pattern = BIN0_PATTERNS[group - 1][0]
+            for data, gap in pattern[:-1]:
+                s.beat(data, gap=gap)
+            s.beat(pattern[-1][0], gap=3)
+            s.beat(SKIP, eol=True)
+        elif row == 3:
+            # bin-0 beats take their columns: bin 1 lands in group 28, bin 3 in group 29
+            for column in range(1, 289):
+                s.beat(BIN0[column % 4])
+            s.beat(pixel(2))
+            s.beat(pixel(6), eol=True)
+        elif row == 300:
+            # over 255 bin-0 beats on one V bin
+            for column in range(1, 301):
+                s.beat(BIN0[column % 4], eol=column == 300)
+        elif 640 <= row < 680:
+            # over 255 bin-0 beats on U bin (0, 0)
+            for column in range(1, 10):
+                s.beat(BIN0[(column + row) % 4], eol=column == 9)
+        else:
+            s.beat(BIN0[row % 4], eol=True)
+
+
+def bin0_saturated(s):
+    for row in range(960):
+        s.beat(anchor(row), sof=row == 0)
+        if row == 2:
+            # V bin (0, 1) saturates with a bin-0 beat beside every hit
+            for column in range(1, 601):
+                s.beat(pixel(2 + (column > 300)) if column % 2 else BIN0[column % 4], eol=column == 600)
+        else:
+            s.beat(BIN0[row % 4], eol=True)
+
+
+def low_mask(packet, group):
+    return packet[99 + 2 * group] & 0xF
+
+
+def check_bin0_forward(packet):
+    # The stated outcome, also checked by the bench
+    assert not packet[1] & 0x10, "bin-0 beats set SATURATED"
+    assert packet[2] == packet[3] == BIN0_FORWARD_COUNT, f"sums {packet[2]} and {packet[3]}"
+    for group in range(128):
+        bins = set()
+        if 1 <= group <= len(BIN0_PATTERNS):
+            bins = BIN0_PATTERNS[group - 1][1]
+        elif group in (28, 29):
+            bins = {1} if group == 28 else {3}
+        want = sum(1 << b for b in bins)
+        assert low_mask(packet, group) == want, f"column group {group}: {low_mask(packet, group):x}"
+
+
+def check_bin0_saturated(packet):
+    assert packet[1] & 0x10, "no SATURATED from bin 1"
+    assert (packet[2], packet[3]) == (BIN0_SATURATED_V, BIN0_SATURATED_U), f"sums {packet[2]} and {packet[3]}"
+    for group in range(128):
+        assert not low_mask(packet, group) & 1, f"bin 0 of column group {group}"
 
 
 def core_reset():
@@ -366,8 +479,18 @@ def framing():
 
     frame_lines(s, [[pixel(26)] * 12] + short_lines(959, road_pixel, start=1))
     s.pause()
+
+    # Row 959 ends on a bin-0 beat, as do the even rows; a line past 959 follows at once
+    lines = []
+    for row in range(959):
+        lines.append([road_pixel(row)] + ([pixel(row & 1)] if row % 2 == 0 else []))
+    lines.append([pixel(40), pixel(1)])
+    lines.append([pixel(50)] * 3)
+    frame_lines(s, lines)
+    s.pause()
     case.expect(0, cfg, 1)
     case.expect(3, cfg, 3)
+    case.expect(4, cfg, 4)
     frames = s.frames()
     _, flags = process_frame(frames[1] + frames[2][:1], cfg, 2)
     assert flags & 0x08, "the early start of frame must end frame 2 as short"
