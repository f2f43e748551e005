diff -ru a/rtl/seabreeze_tmo.sv b/rtl/seabreeze_tmo.sv
--- a/rtl/seabreeze_tmo.sv
+++ b/rtl/seabreeze_tmo.sv
@@ -415,13 +415,14 @@
   // Output stream
   // ===========================================================================
 
+  // Bit 60 of each beat is the range setting that limited it
   tmo_output #(
     .ADVANCE_COPIES (ADVANCE_COPIES)
   ) u_output (
     .clk           (core_clk),
     .rst_n         (core_reset_n),
     .in_valid      (lane0_valid),
-    .in_data       ({4'b0000, lane1_pixel, lane0_pixel}),
+    .in_data       ({3'b000, lane0_tag[2], lane1_pixel, lane0_pixel}),
     .in_sof        (lane0_tag[1]),
     .in_eol        (lane0_tag[0]),
     .in_full_range (lane0_tag[2]),
diff -ruN a/model/tmo_model_pkg.sv b/model/tmo_model_pkg.sv
--- a/model/tmo_model_pkg.sv
+++ b/model/tmo_model_pkg.sv
@@ -155,9 +155,11 @@
     return (value < LIMITED_LOW) ? LIMITED_LOW : (value > LIMITED_HIGH) ? LIMITED_HIGH : value;
   endfunction
 
+  // Output beat with its range flag in bit 60
   function automatic logic [63:0] tmo_limit_beat(logic [63:0] word, bit full_range);
     logic [63:0] limited;
-    limited = word;
+    limited     = '0;
+    limited[60] = full_range;
     for (int channel = 0; channel < 6; channel++)
       limited[10 * channel +: 10] = 10'(tmo_limit(32'(word[10 * channel +: 10]), full_range));
     return limited;
diff -ruN a/tb/seabreeze_tmo_tb.sv b/tb/seabreeze_tmo_tb.sv
--- a/tb/seabreeze_tmo_tb.sv
+++ b/tb/seabreeze_tmo_tb.sv
@@ -665,6 +665,7 @@
       fail($sformatf("%s: m_axis_tuser %b, expected %b", place, m_axis_tuser, entry.sof));
     if (m_axis_tlast !== entry.eol)
       fail($sformatf("%s: m_axis_tlast %b, expected %b", place, m_axis_tlast, entry.eol));
+    check_range_flag(entry, place);
     if (entry.known) begin
       beats_checked++;
       count_range_ends(entry);
@@ -672,7 +673,7 @@
         fail($sformatf("%s: m_axis_tdata %h, expected %h", place, m_axis_tdata, entry.data));
     end else begin
       beats_unknown++;
-      if ($isunknown(m_axis_tdata) || m_axis_tdata[63:60] !== 4'h0)
+      if ($isunknown(m_axis_tdata) || m_axis_tdata[63:61] !== 3'b000)
         fail($sformatf("%s: m_axis_tdata %h unknown or with upper bits set", place, m_axis_tdata));
       else if (m_axis_tdata !== tmo_limit_beat(m_axis_tdata, entry.full_range))
         fail($sformatf("%s: m_axis_tdata %h has a code outside the limited range", place, m_axis_tdata));
@@ -727,6 +728,41 @@
     end
   endfunction
 
+  // Range flag
+  // Bit 60 of every beat is checked against the setting of its own frame, as
+  // the bench decoder saw it, and must not change within a frame.
+  int flag_beats[2];
+  bit frame_flag[int];
+
+  function automatic void check_range_flag(expect_t entry, string place);
+    if (m_axis_tdata[63:61] !== 3'b000 || m_axis_tdata[60] !== entry.full_range) begin
+      fail($sformatf("%s: m_axis_tdata[63:60] %h, expected range flag %0b", place, m_axis_tdata[63:60],
+                     entry.full_range));
+      return;
+    end
+    flag_beats[m_axis_tdata[60]]++;
+    if (!frame_flag.exists(entry.frame))
+      frame_flag[entry.frame] = m_axis_tdata[60];
+    else if (frame_flag[entry.frame] !== m_axis_tdata[60])
+      fail($sformatf("%s: range flag %0b changed within the frame", place, m_axis_tdata[60]));
+  endfunction
+
+  // The setting is given by the test, not taken from the bench decoder.
+  function automatic void check_frame_flag(int frame, bit full_range, string scenario);
+    if (!frame_flag.exists(frame))
+      fail($sformatf("%s: frame %0d has no beat with a range flag", scenario, frame));
+    else if (frame_flag[frame] !== full_range)
+      fail($sformatf("%s: frame %0d came out with range flag %0b, expected %0b", scenario, frame,
+                     frame_flag[frame], full_range));
+  endfunction
+
+  function automatic void check_flag_beats();
+    $display("range flag beats, bit 60 at 0: %0d, at 1: %0d", flag_beats[0], flag_beats[1]);
+    for (int setting = 0; setting < 2; setting++)
+      if (flag_beats[setting] == 0)
+        fail($sformatf("no beat came out with bit 60 at %0d", setting));
+  endfunction
+
   // ===========================================================================
   // Waits and resets
   // ===========================================================================
@@ -1679,12 +1715,16 @@
     tmo_config_t flipped;
     tmo_config_t bad;
     longint      frame_end;
+    int          series_frame;
+    bit          series_flag;
 
     // a flip at every frame, 0 to 4 idle cycles before the packet and the
     // frame start, under random backpressure
     settings      = make_config(64, 16, 'h48, -512, 'h30, 'h20);
     ready_mode    = READY_RANDOM;
     ready_density = 120;
+    series_frame  = frame_number + 1;
+    series_flag   = !settings.full_range;
     for (int frame = 0; frame < 10; frame++) begin
       settings.full_range = !settings.full_range;
       send_packet(settings, draw(5));
@@ -1692,10 +1732,14 @@
     end
     wait_drained();
     ready_mode = READY_ALWAYS;
+    for (int frame = 0; frame < 10; frame++)
+      check_frame_flag(series_frame + frame, series_flag ^ 1'(frame % 2), "flip at every frame");
 
     // A stall that holds the end of a frame in the pipeline while the next
     // frame, with the other setting, waits behind it. It starts at every
     // fourth cycle after the last input beat of the frame.
+    series_frame  = frame_number + 1;
+    series_flag   = settings.full_range;
     send_packet(settings, 0);
     send_frame(settings, PATTERN_RANGE, 0);
     for (int offset = 0; offset < 36; offset += 4) begin
@@ -1710,9 +1754,13 @@
         return;
     end
     wait_drained();
+    for (int frame = 0; frame < 10; frame++)
+      check_frame_flag(series_frame + frame, series_flag ^ 1'(frame % 2), "stall at a frame end");
 
     // A frame cut short has no grid flush, so the next frame can enter
     // while the end of the cut frame is still in the pipeline.
+    series_frame  = frame_number + 1;
+    series_flag   = !settings.full_range;
     for (int frame = 0; frame < 12; frame++) begin
       settings.full_range = !settings.full_range;
       send_packet(settings, frame % 5);
@@ -1720,6 +1768,8 @@
     end
     send_frame(settings, PATTERN_RANGE, 0);
     wait_drained();
+    for (int frame = 0; frame < 13; frame++)
+      check_frame_flag(series_frame + frame, series_flag ^ 1'(frame % 2 == 1 || frame == 12), "short frames");
 
     // a packet between two lines applies from the next frame start
     flipped            = settings;
@@ -1827,6 +1877,8 @@
     longint      cut_start;
     longint      next_start;
     int          cut_frame;
+    int          next_frame;
+    int          cut_beats[2] = '{0, 0};
 
     for (int round = 0; round < 10; round++) begin
       settings            = make_config((round % 2) ? 68 : 64, 16);
@@ -1859,6 +1911,7 @@
 
       // The stall ends once the next start of frame has crossed.
       wait_accepted(next_start);
+      next_frame = frame_number;
       stream_wait(LATENCY_MAX_STREAM_CYCLES);
       core_wait(LATENCY_MAX_CORE_CYCLES - LATENCY_MIN_CORE_CYCLES);
       if (frame_transfers.exists(cut_frame))
@@ -1867,9 +1920,16 @@
       wait_drained();
       if (!frame_transfers.exists(cut_frame))
         fail($sformatf("frame %0d, cut after its first beat was read, did not come out", cut_frame));
+      check_frame_flag(cut_frame - 1, settings.full_range, "frame ahead of the cut");
+      check_frame_flag(cut_frame, settings.full_range, "cut frame");
+      check_frame_flag(next_frame, next.full_range, "frame after the cut");
       if (failures > 0)
         return;
+      cut_beats[frame_flag[cut_frame]] += frame_transfers[cut_frame];
     end
+    $display("range flag beats of cut frames, bit 60 at 0: %0d, at 1: %0d", cut_beats[0], cut_beats[1]);
+    if (cut_beats[0] == 0 || cut_beats[1] == 0)
+      fail("the cut frames did not come out with both range flags");
   endtask
 
   task automatic test_full_range();
@@ -1877,6 +1937,7 @@
     test_range_switch();
     test_range_reset();
     test_range_cut();
+    check_flag_beats();
   endtask
 
   // ===========================================================================
diff -ruN a/tests/cases/mutants/range_flag_bit61.diff b/tests/cases/mutants/range_flag_bit61.diff
--- a/tests/cases/mutants/range_flag_bit61.diff
+++ b/tests/cases/mutants/range_flag_bit61.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the range flag, never a fix to apply.
+# ---------------------------------------------------------------------------
+# range_flag_bit61.diff : range flag in bit 61, not bit 60
+# ---------------------------------------------------------------------------
+--- a/rtl/seabreeze_tmo.sv
++++ b/rtl/seabreeze_tmo.sv
+@@ -422,7 +422,7 @@
+     .clk           (core_clk),
+     .rst_n         (core_reset_n),
+     .in_valid      (lane0_valid),
+-    .in_data       ({3'b000, lane0_tag[2], lane1_pixel, lane0_pixel}),
++    .in_data       ({2'b00, lane0_tag[2], 1'b0, lane1_pixel, lane0_pixel}),
+     .in_sof        (lane0_tag[1]),
+     .in_eol        (lane0_tag[0]),
+     .in_full_range (lane0_tag[2]),
diff -ruN a/tests/cases/mutants/range_flag_decoder_setting.diff b/tests/cases/mutants/range_flag_decoder_setting.diff
--- a/tests/cases/mutants/range_flag_decoder_setting.diff
+++ b/tests/cases/mutants/range_flag_decoder_setting.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the range flag, never a fix to apply.
+# ---------------------------------------------------------------------------
+# range_flag_decoder_setting.diff : bit 60 from the decoder, not the lane tag
+# ---------------------------------------------------------------------------
+--- a/rtl/seabreeze_tmo.sv
++++ b/rtl/seabreeze_tmo.sv
+@@ -422,7 +422,7 @@
+     .clk           (core_clk),
+     .rst_n         (core_reset_n),
+     .in_valid      (lane0_valid),
+-    .in_data       ({3'b000, lane0_tag[2], lane1_pixel, lane0_pixel}),
++    .in_data       ({3'b000, cfg_full_range, lane1_pixel, lane0_pixel}),
+     .in_sof        (lane0_tag[1]),
+     .in_eol        (lane0_tag[0]),
+     .in_full_range (lane0_tag[2]),
diff -ruN a/tests/cases/mutants/range_flag_idle.diff b/tests/cases/mutants/range_flag_idle.diff
--- a/tests/cases/mutants/range_flag_idle.diff
+++ b/tests/cases/mutants/range_flag_idle.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the range flag, never a fix to apply.
+# ---------------------------------------------------------------------------
+# range_flag_idle.diff : range flag left on the port while not valid
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_output.sv
++++ b/rtl/tmo_output.sv
+@@ -34,7 +34,7 @@
+   assign port_free  = !m_axis_tvalid || m_axis_tready;
+   assign next_valid = skid_valid_q || in_valid;
+   assign next_beat  = skid_valid_q ? skid_q
+-                    : (in_valid ? {in_eol, in_sof, in_limited} : '0);
++                    : (in_valid ? {in_eol, in_sof, in_limited} : {5'b00000, in_full_range, 60'd0});
+ 
+   // Output range
+   // Each beat brings the setting of its own frame, which travels beside it
diff -ruN a/tests/cases/mutants/range_flag_skid_entry.diff b/tests/cases/mutants/range_flag_skid_entry.diff
--- a/tests/cases/mutants/range_flag_skid_entry.diff
+++ b/tests/cases/mutants/range_flag_skid_entry.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the range flag, never a fix to apply.
+# ---------------------------------------------------------------------------
+# range_flag_skid_entry.diff : skid entry drops the range flag
+# ---------------------------------------------------------------------------
+--- a/rtl/tmo_output.sv
++++ b/rtl/tmo_output.sv
+@@ -57,7 +57,7 @@
+   // load enable except the state flops and the port register.
+   always_ff @(posedge clk) begin
+     if (!skid_valid_q) begin
+-      skid_q <= {in_eol, in_sof, in_limited};
++      skid_q <= {in_eol, in_sof, 4'h0, in_limited[59:0]};
+     end
+   end
+ 
diff -ruN a/tests/cases/mutants/range_flag_tied_low.diff b/tests/cases/mutants/range_flag_tied_low.diff
--- a/tests/cases/mutants/range_flag_tied_low.diff
+++ b/tests/cases/mutants/range_flag_tied_low.diff
@@ -0,0 +1,15 @@
+# Deliberate test mutant of the range flag, never a fix to apply.
+# ---------------------------------------------------------------------------
+# range_flag_tied_low.diff : bit 60 tied low
+# ---------------------------------------------------------------------------
+--- a/rtl/seabreeze_tmo.sv
++++ b/rtl/seabreeze_tmo.sv
+@@ -422,7 +422,7 @@
+     .clk           (core_clk),
+     .rst_n         (core_reset_n),
+     .in_valid      (lane0_valid),
+-    .in_data       ({3'b000, lane0_tag[2], lane1_pixel, lane0_pixel}),
++    .in_data       ({4'b0000, lane1_pixel, lane0_pixel}),
+     .in_sof        (lane0_tag[1]),
+     .in_eol        (lane0_tag[0]),
+     .in_full_range (lane0_tag[2]),
diff -ruN a/tests/range_flag_mutants.sh b/tests/range_flag_mutants.sh
--- a/tests/range_flag_mutants.sh
+++ b/tests/range_flag_mutants.sh
@@ -0,0 +1,78 @@
+#!/usr/bin/env bash
+# ---------------------------------------------------------------------------
+# range_flag_mutants.sh : bench runs on mutants of the range flag
+# ---------------------------------------------------------------------------
+# Usage: tests/range_flag_mutants.sh [MUTANT.diff ...]
+# Without arguments it takes tests/cases/mutants/range_flag_*.diff.
+
+set -uo pipefail
+cd "$(dirname "$0")/.."
+
+work=build/range_flag_mutants
+runs=("+test=full_range")
+
+if [ $# -gt 0 ]; then
+  mutants=("$@")
+else
+  mutants=(tests/cases/mutants/range_flag_*.diff)
+fi
+if [ ! -f "${mutants[0]}" ]; then
+  echo "no mutant found"
+  exit 1
+fi
+
+# A mutant counts as killed when one run fails or hangs.
+bench_runs() {
+  local rtl=$1
+  local out=$2
+  local index=0
+  for run in "${runs[@]}"; do
+    index=$((index + 1))
+    if ! timeout 600 make --no-print-directory -f tools/eco_sim.mk eco-sim ECO_SIM_RTL="$rtl" \
+         ECO_SIM_OUT="$out" ECO_SIM_TEST="$run" ECO_SIM_LOG="run$index" > "$out/make_run$index.log" 2>&1; then
+      echo "$run"
+      return 1
+    fi
+  done
+  return 0
+}
+
+# Unchanged copy first
+rm -rf "$work"
+mkdir -p "$work/original"
+cp -r rtl "$work/original/"
+if ! failed=$(bench_runs "$work/original/rtl" "$work/original"); then
+  echo "FAIL: the unchanged RTL fails $failed, see $work/original"
+  exit 1
+fi
+echo "unchanged RTL passes ${runs[*]}"
+
+# One mutant at a time
+status=0
+killed=0
+for diff in "${mutants[@]}"; do
+  name=$(basename "$diff" .diff)
+  copy="$work/$name"
+  mkdir -p "$copy"
+  cp -r rtl "$copy/"
+  if ! patch -s -p1 -d "$copy" < "$diff" > "$copy/patch.log" 2>&1 || diff -rq rtl "$copy/rtl" > /dev/null; then
+    echo "NOT APPLIED $name"
+    status=1
+    continue
+  fi
+  if failed=$(bench_runs "$copy/rtl" "$copy"); then
+    echo "SURVIVED    $name"
+    status=1
+  else
+    echo "KILLED      $name by $failed: $(grep -h -m 1 -o 'BENCH FAIL.*' "$copy"/run*.log)"
+    killed=$((killed + 1))
+  fi
+done
+
+echo "$killed of ${#mutants[@]} mutants killed"
+if [ $status -ne 0 ]; then
+  echo "RANGE FLAG MUTANTS FAIL"
+else
+  echo "RANGE FLAG MUTANTS PASS"
+fi
+exit $status
