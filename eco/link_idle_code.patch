Release 1.3 ECO: the link sends the idle code 0xA5A5A with no frame to send.
RTL, testbenches, reference model and directed cases. make applies this
patch to a copy of the tree in build/eco (make eco-tree).

diff --git a/model/concentrator_model.py b/model/concentrator_model.py
index 62f2806..ab57694 100644
--- a/model/concentrator_model.py
+++ b/model/concentrator_model.py
@@ -18,10 +18,19 @@ RECORDS_PS = 14
 MERGE_DEPTH = 16
 LOST_RUN = 8
 
+# Link words. With no frame to send the link presents the idle code with
+# link_strobe low, and 0 while its reset is asserted.
+WORD_BITS = 20
+FRAME_WORDS = FRAME_BITS // WORD_BITS
+IDLE_CODE = 0xA5A5A
+
 # Core cycles from a grid crossing's clk_fe edge
 SLOT_CYCLE = 5
 READY_CYCLE = 28
 
+# clk_link edges from the clk_fe edge that samples a grid crossing to word 0 (31.5 core cycles)
+WORD_ZERO_EDGES = 21
+
 # Crossings after a grid crossing that a frame's processing and transmission span
 TRANSMIT_SPAN = 19
 RESET_MARGIN = 2
@@ -711,6 +720,31 @@ def expected_frames(stimulus, list_depth=None):
     return result, notes
 
 
+# Link words at the pins
+
+def frame_words(frame_bits):
+    mask = (1 << WORD_BITS) - 1
+    return [frame_bits >> (FRAME_BITS - WORD_BITS * (index + 1)) & mask for index in range(FRAME_WORDS)]
+
+
+def link_words(frames, stimulus):
+    # Give the word and strobe after every clk_link edge, two edges a crossing
+    # from time 0, or None where an optional frame or a link reset decides
+    words = [(IDLE_CODE, 0)] * (2 * len(stimulus))
+    for frame in frames:
+        first = 2 * (frame.reference + 1) + WORD_ZERO_EDGES
+        for index, word in enumerate(frame_words(frame.frame)):
+            if first + index < len(words):
+                words[first + index] = None if frame.optional else (word, int(index == 0))
+
+    # Leave the words around every rst_link_n pulse, power-up included, to the testbench
+    for name, low, high in reset_windows(stimulus):
+        if name == PIN_NAMES[PIN_LINK]:
+            for edge in range(max(2 * low, 0), min(2 * high, len(words))):
+                words[edge] = None
+    return words
+
+
 def frames_text(frames):
     lines = [f"{len(frames):x}"]
     for frame in frames:
diff --git a/model/generate_cases.py b/model/generate_cases.py
index 61aa109..e78e148 100644
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -363,7 +363,7 @@ def check_resync_wrap(case, frames, depth):
 # 5. rst_fe_n alone
 
 def reset_fe(depth):
-    case = CaseBuilder("reset_fe", 270, seed=505)
+    case = CaseBuilder("reset_fe", 330, seed=505)
     case.resync(10)
     grid = case.grid_start(10)
 
@@ -380,10 +380,17 @@ def reset_fe(depth):
     release = start + 14
     case.pulse("fe", start, release, case.rng.randint(0, 2), case.rng.randint(0, 2))
     case.resync(release + 40, [case.rng.randint(1, 8) for _ in range(8)])
-    return case, {"first_access": first_access, "long_release": release}
+
+    # Reset while the link is idle after a resync, so that no grid is set until the next one
+    resync = release + 96
+    case.resync(resync, [case.rng.randint(1, 8) for _ in range(8)])
+    case.pulse("fe", resync + 2, resync + 4, 2, 1)
+    restart = resync + 24
+    case.resync(restart, [case.rng.randint(1, 8) for _ in range(8)])
+    return case, {"first_access": first_access, "long_release": release, "idle_reset": (resync, restart)}
 
 
-def check_reset_fe(case, frames, depth, first_access, long_release):
+def check_reset_fe(case, frames, depth, first_access, long_release, idle_reset):
     references = by_reference(frames)
     first = case.grid_start(first_access, case.resyncs[1][1])
     later = [frame for frame in exact(frames) if frame.reference > first]
@@ -395,6 +402,13 @@ def check_reset_fe(case, frames, depth, first_access, long_release):
             "empty frame not marked missing")
     require(any(frame.optional for frame in frames), "no optional frame")
 
+    # Nothing is sent from the blocks dropped at the idle reset's resync to the next grid
+    resync, restart = idle_reset
+    grid = case.grid_start(restart, case.resyncs[-1][1])
+    quiet = [frame for frame in frames if resync - 8 < frame.reference < grid]
+    require(not quiet, "frame while the receivers are idle")
+    require(grid in references and not references[grid].optional, f"no exact frame at {grid}")
+
 
 # 6. rst_core_n alone
 
@@ -464,6 +478,9 @@ def reset_link(depth):
     case.resync(10)
     grid = case.grid_start(10)
 
+    # Reset while the link is idle before the first frame, asserted late in a crossing
+    case.pulse("link", 4, 6, 2, 2)
+
     # Cut a frame in mid-transmission, with the next one due right after the release
     frame = grid + 8 * 3
     case.pulse("link", frame + 13, frame + 16, 0, 1)
@@ -479,6 +496,7 @@ def reset_link(depth):
 
 
 def check_reset_link(case, frames, depth, phase):
+    require(not frames[0].optional, "first frame optional after the idle reset")
     require(all(frame.reference % 8 == phase for frame in frames), "grid moved")
     references = [frame.reference for frame in frames]
     require(all(later - earlier == 8 for earlier, later in zip(references, references[1:])),
diff --git a/model/test_model.py b/model/test_model.py
index 917680c..27a7891 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -7,8 +7,8 @@ from pathlib import Path
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
 from concentrator_model import (
-    SEEK, LOCKED, Receiver, Stimulus, expected_frames, make_stub, make_word,
-    pack_frame, parse_frames, frames_text, rank_key, record_bits,
+    IDLE_CODE, SEEK, LOCKED, Receiver, Stimulus, expected_frames, frame_words, link_words,
+    make_stub, make_word, pack_frame, parse_frames, frames_text, rank_key, record_bits,
 )
 from front_end import CaseBuilder
 
@@ -157,6 +157,48 @@ class Timeout(unittest.TestCase):
         self.assertEqual(len(notes), 1)
 
 
+class LinkWords(unittest.TestCase):
+    def build(self, link_pulse=None):
+        case = CaseBuilder("link", 120, seed=5)
+        case.resync(10, [1] * 8)
+        case.resync(50, [8] * 8)
+        if link_pulse is not None:
+            case.pulse("link", link_pulse, link_pulse + 1, 2, 1)
+        stimulus = case.build()
+        frames, _ = expected_frames(stimulus, DEPTH)
+        return {frame.reference: frame for frame in frames}, link_words(frames, stimulus)
+
+    def test_frame_words(self):
+        words = frame_words(pack_frame(9, [0x2BA7E, 0x00010], False, 0, True, False, True))
+        self.assertEqual(words[:3], [0x2445A, 0xE9F80, 0x01000])
+        self.assertEqual(words[3:], [0] * 13)
+
+    def test_idle_code_between_frames(self):
+        frames, words = self.build()
+        first = 10 + 1 + 7
+        self.assertEqual(min(frames), first)
+        self.assertEqual(words[2 * (first + 1) + 20], (IDLE_CODE, 0))
+        self.assertEqual(words[2 * (first + 1) + 21], (frame_words(frames[first].frame)[0], 1))
+        self.assertEqual(words[2 * (first + 1) + 36], (frame_words(frames[first].frame)[15], 0))
+
+        # Idle from the last frame before the second resync to the first after it
+        old = max(reference for reference in frames if reference < 50)
+        new = min(reference for reference in frames if reference > 50)
+        self.assertEqual((old, new), (42, 65))
+        self.assertEqual(words[2 * 43 + 36], (frame_words(frames[old].frame)[15], 0))
+        self.assertTrue(all(words[edge] == (IDLE_CODE, 0) for edge in range(2 * 43 + 37, 2 * 66 + 21)))
+        self.assertEqual(words[2 * 66 + 21], (frame_words(frames[new].frame)[0], 1))
+
+    def test_link_reset_left_open(self):
+        frames, words = self.build(link_pulse=64)
+        self.assertTrue(all(words[edge] is None for edge in range(0, 14)))
+        self.assertEqual(words[2 * 62 - 1], (IDLE_CODE, 0))
+        self.assertTrue(all(words[edge] is None for edge in range(2 * 62, 2 * 69)))
+        self.assertTrue(all(words[edge] == (IDLE_CODE, 0) for edge in range(2 * 69, 2 * 66 + 21)))
+        self.assertTrue(frames[65].optional)
+        self.assertIsNone(words[2 * 66 + 21])
+
+
 class Files(unittest.TestCase):
     def test_round_trip(self):
         case = CaseBuilder("files", 40, seed=3)
diff --git a/rtl/link_serializer.sv b/rtl/link_serializer.sv
index ddb34c2..f451bb7 100644
--- a/rtl/link_serializer.sv
+++ b/rtl/link_serializer.sv
@@ -19,6 +19,9 @@ module link_serializer
 
   localparam int WORDS = FRAME_BITS / WORD_BITS;
 
+  // Word on the pins with no frame to send (from release 1.3; before, 0)
+  localparam logic [WORD_BITS-1:0] IDLE_CODE = 20'hA5A5A;
+
   logic [FRAME_BITS-1:0] link_frame;
   logic                  frame_loaded;
   logic                  sending;
@@ -57,7 +60,9 @@ module link_serializer
     end
   end
 
-  // Pick the next word, most significant first
+  // Pick the next word, most significant first. With no frame to send the
+  // pins carry the idle code, so that the back end can tell a link that is
+  // up and idle from data lines stuck at 0 (release 1.3).
   always_comb begin
     next_word = '0;
     if (frame_loaded) begin
@@ -68,6 +73,8 @@ module link_serializer
           next_word = link_frame[FRAME_BITS-1-WORD_BITS*w -: WORD_BITS];
         end
       end
+    end else begin
+      next_word = IDLE_CODE;
     end
   end
 
diff --git a/tb/concentrator_fault_tb.sv b/tb/concentrator_fault_tb.sv
index a443480..6222c5b 100644
--- a/tb/concentrator_fault_tb.sv
+++ b/tb/concentrator_fault_tb.sv
@@ -80,6 +80,9 @@ module concentrator_fault_tb;
   localparam int FRAME_WORDS = FRAME_BITS / WORD_BITS;
   localparam int RECORD_BITS = 18;
 
+  // Idle word of the link, sent with link_strobe low while no frame is due
+  localparam logic [WORD_BITS-1:0] IDLE_CODE = 20'hA5A5A;
+
   logic clk_core = 1'b0;
   logic clk_fe = 1'b0;
   logic clk_link = 1'b0;
@@ -150,6 +153,8 @@ module concentrator_fault_tb;
   int frames_received = 0;
   int frames_matched = 0;
   int faults_requested = 0;
+  int idle_words = 0;
+  int reset_words = 0;
 
   // Copy $realtime into a real first, because Verilator truncates it to whole nanoseconds inside an expression
   function automatic longint now_ps();
@@ -169,6 +174,7 @@ module concentrator_fault_tb;
     if (finished)
       return;
     finished = 1'b1;
+    $display("bench: %0d idle words and %0d words in link reset checked", idle_words, reset_words);
     $display("bench: %0d frames received, %0d matched, %0d faults applied, %0d failures",
              frames_received, frames_matched, applied_count, failures);
     if (failures == 0)
@@ -535,6 +541,9 @@ module concentrator_fault_tb;
   bit link_reset_seen = 1'b0;
   bit link_known = 1'b0;
 
+  // rst_link_n at the last four clk_link edges, the newest in bit 0
+  logic [3:0] link_pin = '0;
+
   // Trust the link outputs from the edge after rst_link_n is seen low at two edges
   always @(posedge clk_link) begin
     if (link_reset_seen)
@@ -542,14 +551,28 @@ module concentrator_fault_tb;
     link_low_edges = rst_link_n ? 0 : link_low_edges + 1;
     if (link_low_edges >= 2)
       link_reset_seen = 1'b1;
+    link_pin = {link_pin[2:0], rst_link_n};
   end
 
-  // Sample the pins half a link cycle after each rising edge
+  // Sample the pins half a link cycle after each rising edge. The outputs
+  // are 0 until the second edge after rst_link_n rises and idle from the
+  // edge after that until the first frame.
   always @(negedge clk_link) begin
     if (link_known) begin
       if ($isunknown(link_word) || $isunknown(link_strobe))
         report_failure($sformatf("link_word %h, link_strobe %b unknown", link_word, link_strobe));
-      if (link_strobe === 1'b1) begin
+      if (!link_pin[1] || !link_pin[2]) begin
+        reset_words++;
+        if (link_word !== '0 || link_strobe !== 1'b0)
+          report_failure($sformatf("link_word %h, link_strobe %b in link reset, expected 0 and 0", link_word, link_strobe));
+      end else if (!link_pin[3]) begin
+        $display("bench: rst_link_n ended, first word %h with link_strobe %b at %0d ps",
+                 link_word, link_strobe, now_ps() - HALF_LINK_PS);
+        if (link_word !== IDLE_CODE || link_strobe !== 1'b0)
+          report_failure($sformatf("first word after rst_link_n %h with link_strobe %b, expected %h with link_strobe 0",
+                                   link_word, link_strobe, IDLE_CODE));
+        idle_words++;
+      end else if (link_strobe === 1'b1) begin
         if (words_collected != 0)
           report_failure($sformatf("link_strobe high on word %0d", words_collected));
         collected[FRAME_BITS - 1 -: WORD_BITS] = link_word;
@@ -563,8 +586,10 @@ module concentrator_fault_tb;
           if (frame_start_ps <= compare_end_ps)
             compare_frame(collected, frame_start_ps);
         end
-      end else if (link_word !== '0) begin
-        report_failure($sformatf("idle word %h", link_word));
+      end else begin
+        idle_words++;
+        if (link_word !== IDLE_CODE)
+          report_failure($sformatf("idle word %h, expected %h", link_word, IDLE_CODE));
       end
     end
   end
diff --git a/tb/concentrator_tb.sv b/tb/concentrator_tb.sv
index f55496a..a75880a 100644
--- a/tb/concentrator_tb.sv
+++ b/tb/concentrator_tb.sv
@@ -28,6 +28,18 @@ module concentrator_tb;
   localparam int FRAME_WORDS = FRAME_BITS / WORD_BITS;
   localparam int MAX_FAILURES = 10;
 
+  // Idle word of the link, sent with link_strobe low while no frame is due
+  localparam logic [WORD_BITS-1:0] IDLE_CODE = 20'hA5A5A;
+
+  // Last event before a stretch of idle words
+  localparam int EVENT_START = 0;
+  localparam int EVENT_RESYNC = 1;
+  localparam int EVENT_FE_RESET = 2;
+  localparam int EVENT_FE_RESYNC = 3;
+  localparam int EVENT_CORE_RESET = 4;
+  localparam int EVENT_LINK_RESET = 5;
+  localparam int EVENTS = 6;
+
   logic clk_core = 1'b0;
   logic clk_fe = 1'b0;
   logic clk_link = 1'b0;
@@ -119,6 +131,14 @@ module concentrator_tb;
   longint stubs_offered = 0;
   longint crossings_offered = 0;
 
+  // Idle words checked, by the last event before their stretch
+  int last_event = EVENT_START;
+  int last_event_crossing = 0;
+  longint idle_words [EVENTS] = '{default: 0};
+  longint idle_between_frames = 0;
+  longint reset_words_total = 0;
+  int link_releases = 0;
+
   // Copy $realtime into a real first, because Verilator truncates it to whole nanoseconds inside an expression
   function automatic longint now_ps();
     real now_ns;
@@ -151,10 +171,31 @@ module concentrator_tb;
     return (start_ps - (expected_ref[k] + 1) * FE_PS) / HALF_CORE_PS;
   endfunction
 
+  function automatic string event_name(input int kind);
+    case (kind)
+      EVENT_START: return "power-up";
+      EVENT_RESYNC: return "resync";
+      EVENT_FE_RESET: return "rst_fe_n";
+      EVENT_FE_RESYNC: return "the resync after rst_fe_n";
+      EVENT_CORE_RESET: return "rst_core_n";
+      default: return "rst_link_n";
+    endcase
+  endfunction
+
+  function automatic int crossing_now();
+    return int'(now_ps() / FE_PS);
+  endfunction
+
   task automatic finish_run();
     if (finished)
       return;
     finished = 1'b1;
+    end_idle_stretch(1'b0);
+    $display("bench: idle words checked: %0d after power-up, %0d after a resync, %0d after rst_fe_n, %0d after the resync that follows it, %0d after rst_core_n, %0d after rst_link_n, %0d of them between frames",
+             idle_words[EVENT_START], idle_words[EVENT_RESYNC], idle_words[EVENT_FE_RESET], idle_words[EVENT_FE_RESYNC],
+             idle_words[EVENT_CORE_RESET], idle_words[EVENT_LINK_RESET], idle_between_frames);
+    $display("bench: %0d words checked in link reset, %0d first words after rst_link_n ends",
+             reset_words_total, link_releases);
     if (frames_matched > 0) begin
       $display("FIGURE latency_cycles %s", half_cycles(latency_max_half));
       $display("FIGURE latency_spread_cycles %s", half_cycles(latency_max_half - latency_min_half));
@@ -276,6 +317,10 @@ module concentrator_tb;
       fe_command <= stim[stim_index(n, 0)][7:0];
       for (int s = 0; s < STREAMS; s++)
         fe_word[s] <= stim[stim_index(n, 2 + s)];
+      if (stim[stim_index(n, 0)][7:0] == 8'hA1) begin
+        last_event = (last_event == EVENT_FE_RESET) ? EVENT_FE_RESYNC : EVENT_RESYNC;
+        last_event_crossing = n;
+      end
       if (n % 256 == 255)
         $display("bench: crossing %0d of %0d", n + 1, crossings);
     end
@@ -289,12 +334,30 @@ module concentrator_tb;
     for (int n = 0; n < crossings; n++) begin
       control = stim[stim_index(n, 1)][7:0];
       wait_until((3 * longint'(n + 1) + longint'(control[5:4])) * CORE_PS + QUARTER_CORE_PS);
+
+      // Note a reset of the fe or core domain for the idle-word lines
+      if (rst_fe_n && !control[0]) begin
+        last_event = EVENT_FE_RESET;
+        last_event_crossing = n;
+      end
+      if (rst_core_n && !control[1]) begin
+        last_event = EVENT_CORE_RESET;
+        last_event_crossing = n;
+      end
       rst_fe_n <= control[0];
       rst_core_n <= control[1];
       rst_link_n <= control[2];
     end
   endtask
 
+  // Check that every frame sent whole left at the same latency
+  task automatic check_latency();
+    if (frames_matched > 0 && (latency_min_half != LATENCY_HALF_CYCLES || latency_max_half != LATENCY_HALF_CYCLES))
+      report_failure($sformatf("latency from %s to %s core cycles, expected %s for every frame",
+                               half_cycles(latency_min_half), half_cycles(latency_max_half),
+                               half_cycles(LATENCY_HALF_CYCLES)));
+  endtask
+
   initial begin
     foreach (fe_word[s])
       fe_word[s] = '0;
@@ -317,6 +380,7 @@ module concentrator_tb;
           report_failure($sformatf("frame %0d (REF %0d) never received", k, expected_ref[k]));
         else
           optional_absent++;
+      check_latency();
       finish_run();
     end
   end
@@ -434,6 +498,56 @@ module concentrator_tb;
   int link_low_edges = 0;
   bit link_reset_seen = 1'b0;
   bit link_known = 1'b0;
+  bit frame_seen = 1'b0;
+
+  // rst_link_n at the last four clk_link edges, the newest in bit 0
+  logic [3:0] link_pin = '0;
+
+  // Current stretch of idle words, and the words of the current link reset
+  int stretch_words = 0;
+  int stretch_wrong = 0;
+  int stretch_event = EVENT_START;
+  int stretch_event_crossing = 0;
+  bit stretch_after_frame = 1'b0;
+  longint stretch_start_ps = 0;
+  int reset_words = 0;
+
+  // End the stretch of idle words, with between_frames set when a frame ends it
+  task automatic end_idle_stretch(input bit between_frames);
+    string notes;
+    if (stretch_words == 0)
+      return;
+    notes = "";
+    if (between_frames && stretch_after_frame) begin
+      idle_between_frames += stretch_words;
+      notes = ", between frames";
+    end
+    if (stretch_wrong > 0)
+      notes = {notes, $sformatf(", %0d of them wrong", stretch_wrong)};
+    $display("bench: %0d idle words from %0d ps, after %s at crossing %0d%s", stretch_words, stretch_start_ps,
+             event_name(stretch_event), stretch_event_crossing, notes);
+    stretch_words = 0;
+    stretch_wrong = 0;
+  endtask
+
+  // Check one idle word against the code
+  task automatic check_idle_word();
+    if (stretch_words == 0) begin
+      stretch_event = last_event;
+      stretch_event_crossing = last_event_crossing;
+      stretch_after_frame = frame_seen;
+      stretch_start_ps = now_ps() - HALF_LINK_PS;
+    end
+    stretch_words++;
+    idle_words[stretch_event]++;
+    if (link_word !== IDLE_CODE || link_strobe !== 1'b0) begin
+      if (stretch_wrong == 0)
+        report_failure($sformatf("idle word %h with link_strobe %b, expected %h with link_strobe 0, word %0d after %s at crossing %0d",
+                                 link_word, link_strobe, IDLE_CODE, stretch_words, event_name(stretch_event),
+                                 stretch_event_crossing));
+      stretch_wrong++;
+    end
+  endtask
 
   // Trust the link outputs from the edge after rst_link_n is seen low at two edges
   always @(posedge clk_link) begin
@@ -442,32 +556,65 @@ module concentrator_tb;
     link_low_edges = rst_link_n ? 0 : link_low_edges + 1;
     if (link_low_edges >= 2)
       link_reset_seen = 1'b1;
+    link_pin = {link_pin[2:0], rst_link_n};
   end
 
-  // Sample the pins half a link cycle after each rising edge
+  // Sample the pins half a link cycle after each rising edge. The
+  // synchronizer passes a change of rst_link_n on at the second edge after
+  // it, so the outputs are 0 from the second edge after the fall, still 0 at
+  // the second edge after the rise, and idle from the edge after that.
   always @(negedge clk_link) begin
     if (link_known) begin
       if ($isunknown(link_word) || $isunknown(link_strobe))
         report_failure($sformatf("link_word %h, link_strobe %b unknown", link_word, link_strobe));
 
-      if (!rst_link_n) begin
+      if (!link_pin[1] || !link_pin[2]) begin
+        end_idle_stretch(1'b0);
+        if (words_collected != 0) begin
+          $display("bench: frame cut by rst_link_n after %0d words", words_collected);
+          frame_seen = 1'b1;
+        end
         words_collected = 0;
+        reset_words++;
+        reset_words_total++;
+        if (link_word !== '0 || link_strobe !== 1'b0)
+          report_failure($sformatf("link_word %h, link_strobe %b in link reset, expected 0 and 0", link_word, link_strobe));
+
+      end else if (!link_pin[3]) begin
+        if (link_releases > 0) begin
+          last_event = EVENT_LINK_RESET;
+          last_event_crossing = crossing_now();
+        end
+        link_releases++;
+        $display("bench: rst_link_n ended after %0d words in reset, first word %h with link_strobe %b at %0d ps",
+                 reset_words, link_word, link_strobe, now_ps() - HALF_LINK_PS);
+        reset_words = 0;
+        if (link_word !== IDLE_CODE || link_strobe !== 1'b0)
+          report_failure($sformatf("first word after rst_link_n %h with link_strobe %b, expected %h with link_strobe 0",
+                                   link_word, link_strobe, IDLE_CODE));
+        else
+          check_idle_word();
+
       end else if (link_strobe === 1'b1) begin
+        end_idle_stretch(1'b1);
         if (words_collected != 0)
           report_failure($sformatf("link_strobe high on word %0d", words_collected));
         collected[FRAME_BITS - 1 -: WORD_BITS] = link_word;
         frame_start_ps = now_ps() - HALF_LINK_PS;
         words_collected = 1;
+
       end else if (words_collected != 0) begin
         collected[FRAME_BITS - 1 - WORD_BITS * words_collected -: WORD_BITS] = link_word;
         words_collected++;
         if (words_collected == FRAME_WORDS) begin
           words_collected = 0;
+          frame_seen = 1'b1;
           if (frame_start_ps <= compare_end_ps)
             compare_frame(collected, frame_start_ps);
         end
-      end else if (link_word !== '0) begin
-        report_failure($sformatf("idle word %h", link_word));
+
+      end else begin
+        check_idle_word();
       end
     end
   end
diff --git a/tests/cases/reset_fe.frames b/tests/cases/reset_fe.frames
index 282329f..37bdd82 100644
--- a/tests/cases/reset_fe.frames
+++ b/tests/cases/reset_fe.frames
@@ -1,4 +1,4 @@
-1b
+1d
 19 0 0210721c24730972035110f840180d1827c703618458717b12b43da7c14e947b98f10b47c6af0000
 21 0 06102234295e06b2423e60b46c0e560f80027690a467f2eef98cfc7fef3c67ef4df6208a81220000
 29 0 0a1085743a33051f8359605800080b1a33bc2ab18dd47d38f22efb9a92b1af95b3276008eaf20000
@@ -21,8 +21,10 @@ bb 0 2c0400000000000000000000000000000000000000000000000000000000000000000000000
 d3 0 02102050047b0177c0dac039a81edd0db64076b03fb017ec020b449e5145dc4244f6b53e2a1f0000
 db 0 061060382bc40519c16760bf9c0070126dc4957f856071a21c6eff99b1e4f86a7ef2d57fb5d10000
 e3 0 0a10225030e002618319204b601b68012600ef809fe800d9f27047a0318df3dd07f7b8447e810000
-eb 0 0e10a06824440768835db03aa81fcf0221bc87af667fe1f9fc7605265f8ec45c0ef7233f419f0000
-f3 0 121023a010e40623c205d049f41adf08a0423a60b4d81f2702358784e104d7ca4b16d0feb5c10000
-fb 0 1610040009de0ec102d510d42016480b9ec004ff238be8d21052fd952fa5205a7918babeb7ef0000
-103 0 1a1005e019830682c36380a2fbea1710ec3d3abf8ebc44adfd30866dff3d086f8affc2051cce0000
-10b 0 1e10b3c815d30409c789afa8abeabaf0eebcb30f8d446313193bff4b71f833dfdd1de4be831e0000
+eb 1 0e10a06824440768835db03aa81fcf0221bc87af667fe1f9fc7605265f8ec45c0ef7233f419f0000
+f3 1 121023a010e40623c205d049f41adf08a0423a60b4d81f2702358784e104d7ca4b16d0feb5c10000
+123 0 021043b8203c0062029310e63412710af9825c005f3827b20465471f0f2a3ffa3a14ecc5bdef0000
+12b 0 0610c4981a350ca4c3abd010700cf40758c2d1201b5406c907814174507d5038f1104bbe12510000
+133 0 0a10626420cb0e28c21aa0c7940aeb088c0333903ab4260700227f0f7fc24c41fc144d4635210000
+13b 0 0e10473c12000ec4c00c4f445861a4f8b784355f2c97e3991ce906d511b847ee1cf7d80680720000
+143 0 1210829c203202c4c203dfa36070491263862cbf6d47cc04190805db01b99c57ba1dd53d81620000
diff --git a/tests/cases/reset_fe.stim b/tests/cases/reset_fe.stim
index d8eef0d..ac487c8 100644
--- a/tests/cases/reset_fe.stim
+++ b/tests/cases/reset_fe.stim
@@ -1,4 +1,4 @@
-10e
+14a
 a0 00 805e4127f4bdff79 0110a610deea70c7 0178f93ae9b9c67a 010fa525c13d376e 016fd7907211c8b4 01526274fcf0dafa 818cf70d8ee74605 81b1050866f1dae5
 a0 00 805f1dbafd3671df 81117f6417a30279 81792341f90b372e 0110f69edb31b177 017027c9bf4f20f2 81534ae840f2a133 018d6cb35ba311ea 01b23b9953e9e082
 a0 00 8060125d3976f367 01128e8e2098a304 017a8ef1b3730934 811121922b56d690 0171576b0dfa1367 0154440f031831b3 818e8b499bb20044 01b3f0b8e9bfa565
@@ -252,20 +252,80 @@ a0 07 002d3045ec5a73a7 802f95d9cec5894a 00332e0cffabd93a 802d86a227c5de1a 002fd6
 a0 07 802e4152671436f4 8030c550f9a764b6 803400f419053b68 002e8f0a03a42f83 803076be676c6d4d 80309fbe565ec41c 8030b6a40c8225d4 0031b4c1ba6e5176
 a0 07 002f12aefca5544c 0031f6a3026bedda 00357e9f5d71a2ac 002f1f3ef202f310 003118a19777844a 0031ea132d9820ba 003156ebbe1f4ef9 00326191ce0c2a02
 a0 07 80305f92e5de480b 8032595bf6294bdb 8036826fbb91b501 00300d3584f14d53 003257bdf65bdaa9 00320b3624899117 80325dc8a2524ede 8033105a2e5185ff
-a0 07 8031a3b4745ed078 0033dc04fbe5211b 003754df01bb4217 80319083b91a9eb4 8033a3d281af15d8 003348bb4684a5f7 0033f4277e6d04e0 0034c8b867932ba1
+a1 07 8031a3b4745ed078 0033dc04fbe5211b 003754df01bb4217 80319083b91a9eb4 8033a3d281af15d8 003348bb4684a5f7 0033f4277e6d04e0 0034c8b867932ba1
 a0 07 0032dade9972c6f9 8034190ec5a5948f 003801249127adbb 0032da44f54fa00b 803494ac729f3337 80341f0b9dc46566 0034c1c2c9c99319 8035638b4f3f69a6
-a0 07 8033e63ddfb07749 8035255a57fbf2c2 0039fed8fa52bd74 8033ad030e0342b5 0035415e360d5606 80350cdb4a636aa9 80358ed2e3286b98 00367c6cf3594140
-a0 07 8034efad62ea86ea 00364832185cad47 803aa236b252e286 00342621a446d985 003621f58d5dffdf 003699c4981440f4 8036d038b4a65610 0037bdd065a78108
-a0 07 00356328010a5661 0037541fa1422983 003b340e74da24cf 8035015653f8c5a1 00373282ecb9d8db 003738045b57af8a 003774c5e353698b 80381e69ff9a7eed
-a0 07 80362083f44a0fb9 8038a536ca223f60 003c8d4a98653981 8036b973592fdac2 00389cba0c65c347 8038226ade31a45f 8038c4ec6328b403 80397f5efb16d9dd
-a0 07 0037ae1a6c311dc9 003937f966f433e2 003dc54bf9b5b0d3 0037aea69bb70eed 80397eee9b9c3900 80395d28b32a14c3 0039152cf4ef2a52 003a93af19e9564b
-a0 07 8038d521bc7ce776 003a021fd7c86eff 003eba703538dc20 8038bd3bf4698beb 803a6b57edea2712 803a9fbacf2a0bb4 803a364cbbc6f868 803b21c5c475e9ae
-a0 07 00391509c7fc9a2b 803bacb1ee669f30 003f1968c907fa8a 0039eae4dc22ea3d 003b4e9d91139151 003bac74d37484bd 003b83b28979675e 003c07462c04669a
-a0 07 003a61952fe90519 003c552df32e69cf 00407ebea7ad2152 003ade8400c82000 803c9fef7ba147f4 803c80f2d4c9faab 803ce394d387d1b7 003db585dd97d7e2
-a0 07 003bf98ce5b1ffba 003d974816ae7228 80410f1b574f26c3 803bbe9136fc0302 803d17b2da500c80 003d3c2702240b3e 803dae1c0ccdfb8b 003e8b528f0caafd
-a0 07 803c3f08ee07c510 803e0a0d1a8e3d62 80420daa7d014a6c 803cf91bb540a233 003e0d35bda26859 803e54c734d25920 803e5f8f7aa5734a 003f27fbc6b29c79
-a0 07 803d5ff21580f21b 803fce8900c505cd 80434bd26257ce38 003d17bf5b4d690e 803fae407f9b0f7f 003f626e6aef3250 003faf925c9a76cc 00408b3d5f60e12e
-a0 07 003e72d3f74c9207 0040cbdfbfefd677 004406018b9cf5f2 803e82e3f3d76b41 004091638ef0ccf6 8040b8c4c8b7a344 8040e590c90b26fe 0041eba3176c139d
-a0 07 003fdd815455c96e 0041dc5d10f75851 0045ce7a04d8037d 803fcb948d92e1dd 0041872e7d7f1462 0041ed5c207ac693 80410e8cdb1bbf03 804233fb71b3df93
-a0 07 0040e8caf91eeedf 0042682b78849814 0046b776723d32e8 0040c19db6059f93 8042b34675bd9d04 8042eaac54df68c8 8042a4abce6e4197 80437fba06aad310
-a0 07 0041b77f2eeccc0a 8043736f94a8f10a 004741d8e7b29588 00415640bcf484d3 004322f2439ffc08 8043563d78903b82 8043dd28b0172028 80446affbf49017b
+a0 26 8033e63ddfb07749 8035255a57fbf2c2 0000fed8fa52bd74 8033ad030e0342b5 0035415e360d5606 80350cdb4a636aa9 80358ed2e3286b98 00367c6cf3594140
+a0 06 8034efad62ea86ea 00004832185cad47 0001a236b252e286 00342621a446d985 003621f58d5dffdf 003699c4981440f4 8036d038b4a65610 0037bdd065a78108
+a0 17 00356328010a5661 0001541fa1422983 0002340e74da24cf 8035015653f8c5a1 00373282ecb9d8db 003738045b57af8a 003774c5e353698b 80381e69ff9a7eed
+a0 07 80362083f44a0fb9 8002a536ca223f60 00038d4a98653981 8036b973592fdac2 00389cba0c65c347 8038226ade31a45f 8038c4ec6328b403 80007f5efb16d9dd
+a0 07 8000ae1a6c311dc9 000337f966f433e2 0004c54bf9b5b0d3 0037aea69bb70eed 80397eee9b9c3900 80395d28b32a14c3 0000152cf4ef2a52 800193af19e9564b
+a0 07 8001d521bc7ce776 8004021fd7c86eff 8005ba703538dc20 0000bd3bf4698beb 80006b57edea2712 80009fbacf2a0bb4 0001364cbbc6f868 800221c5c475e9ae
+a0 07 80021509c7fc9a2b 0005acb1ee669f30 00061968c907fa8a 8001eae4dc22ea3d 00014e9d91139151 0001ac74d37484bd 000283b28979675e 000307462c04669a
+a0 07 000361952fe90519 0006552df32e69cf 00077ebea7ad2152 8002de8400c82000 00029fef7ba147f4 000280f2d4c9faab 8003e394d387d1b7 0004b585dd97d7e2
+a0 07 0004f98ce5b1ffba 0007974816ae7228 00080f1b574f26c3 0003be9136fc0302 000317b2da500c80 80033c2702240b3e 8004ae1c0ccdfb8b 80058b528f0caafd
+a0 07 80053f08ee07c510 80080a0d1a8e3d62 80090daa7d014a6c 0004f91bb540a233 00040d35bda26859 800454c734d25920 00055f8f7aa5734a 000627fbc6b29c79
+a0 07 00065ff21580f21b 8009ce8900c505cd 000a4bd26257ce38 800517bf5b4d690e 8005ae407f9b0f7f 0005626e6aef3250 0006af925c9a76cc 00078b3d5f60e12e
+a0 07 000772d3f74c9207 800acbdfbfefd677 800b06018b9cf5f2 000682e3f3d76b41 800691638ef0ccf6 0006b8c4c8b7a344 8007e590c90b26fe 8008eba3176c139d
+a0 07 8008dd815455c96e 800bdc5d10f75851 800cce7a04d8037d 0007cb948d92e1dd 8007872e7d7f1462 8007ed5c207ac693 00080e8cdb1bbf03 800933fb71b3df93
+a0 07 8009e8caf91eeedf 000c682b78849814 000db776723d32e8 0008c19db6059f93 0008b34675bd9d04 0008eaac54df68c8 8009a4abce6e4197 000a7fba06aad310
+a0 07 000ab77f2eeccc0a 800d736f94a8f10a 800e41d8e7b29588 00095640bcf484d3 800922f2439ffc08 0009563d78903b82 000add28b0172028 000b6affbf49017b
+a0 07 800b5404e00db153 000ee639bbedc31b 000f29b9879e9ba9 000ac0aa9d2ec2a9 800a1c40bb4a379b 800aceb4564b7f15 000b0e8a68b8ecad 800cb98ce075685a
+a0 07 000c4c038e61ae6e 800fcc5125d99cb7 8010feeae16c742d 000bfe9506551cb3 000b314856336473 800b908ffe983667 000cc5ab986078ca 800dd84ca7ab3b65
+a0 07 800da02902ff3ddc 8010bd7d5fcd4d6d 0011ecde6a13841d 000c300b35530ab0 000c0e09188fee4e 000c0ba8e2e42e6f 800df1fedd0fb068 800e43692bd6457c
+a0 07 800eed15263cc3eb 8011a0d943535697 00129f75c8d886b0 800dd70d9bcbdf5a 000d68521fe61c74 800d49e29d0c86f4 800ed625c072dfec 800f980cdab0eae6
+a0 07 000fb341c3648160 00128afc1b17fe00 0013488b10d07c7b 000ecf821b6b6560 800ef2c2d3368a59 800e78999dd60bd3 000f868032e0896e 80102970ef51ca71
+a0 07 00108600dea0b5b9 801356ea66ff59ae 80142e3bd2aca186 800f8bef40387e9c 000f5d71bd57327c 800f54738dffaeca 001080e39181586b 0011b10fa6567651
+a0 07 8011fc9ef78b348e 0014f90fe3d1d8bf 80151c35ef7a3c2a 00100e15fd38721a 801017b2a244adff 8010469c12fe9553 001186813957bf5d 80124a438e5fdcd2
+a1 07 00123e0fe22b9be4 001507155ece4146 80168f738623f977 8011eacd4157a26e 0011132199e09b73 00118287ede7efe0 80120d54806301cb 8013e12b25b6b299
+a0 07 80007671745cf72c 0016bea3fd69b424 0017f1a3da345188 801218bbd1b2323c 00120b03ef05d03d 0000aa1fb846318f 8013768fd09eb9c2 00144266a94114dd
+a0 07 00019088880a0b30 00172e2b212cf3a1 00188990358ca491 00133726d5fd6887 8013d0ef44535f6f 8001d03127872516 801405b4cf020be6 8015fcec3253d6ea
+a0 07 000230eba7200af1 8000f37c6390c279 8000ceded0ee2069 00143c1551747380 8014434928bc4e4e 0002e64c0cb784da 801511077929f84e 001689f4e1b87db3
+a0 07 8003795ea4e43f82 0001b5cf963dc68c 80018195dc1d3d09 0015454f4203de4c 8015d4a977eaa14e 00037a3390e6a419 001627d5e8d25170 8017eed43d940f16
+a0 07 00045d03745d77d3 00021e10af8fac5b 80027b19e0718b47 801627f9bd86d794 8016553f6240ae38 00048c6df5ed100a 00175b53d1edf24b 0000f28e37d04bc7
+a0 07 80058ad7353427a1 80038ba4e9beb965 0003a81481b336de 8000c585ed071b45 80171c54925b7a88 0005234c9d51126c 8000b88158a66273 0001c595d08d861c
+a0 07 8006022dffbf9ded 8004771d5bcb5311 000459e750596f29 0001b6881a5cbaff 800008e07eb3903c 000697395886e31d 80019e33612daff0 8002a13a0ffc14bc
+a0 07 8007e80260cd1d7b 8005c3ec7b8df4b3 800524c4bb4f8def 8002e7b2f850648b 00011a2ef69867b2 0007f449a383b80a 0002d50f7b404840 000300cb42fb9393
+a0 07 0008a2060b88d752 00069632ac5f0d48 8006922b08c89e31 8003bfde600a366c 0002a9a71a012fea 00085a36c84085cf 8003cab0aabf9bdd 80042333f24796c9
+a0 07 800992b5bf2ea62b 800795518aa48fa9 0007a44d80ceeac7 8004337a51235054 80036130eeb2c377 000966d7ff977cf0 8004315e86034044 000553c4ac447738
+a0 07 800a7db2671552f5 8008cab37c62b80b 000856cde9f94c27 800519d30c508669 80048ae23067ec7a 800a22d5ab56eca6 000598e0f81a4424 000671bbd6afaae6
+a0 07 000b560f0dc181ad 8009fe4818349439 8009d7e0fb3a3203 0006ab53a3abc28c 8005f779d3cfc0c0 800bc6211b4cff57 00069a3b48fb61f1 0007def0c23a6bbf
+a0 07 000c2652e01cca4b 000a68f87dc307ec 000a9fb1ae47fe6a 80070f2aa2f85549 8006eac65610a10a 800cd8fffb80027d 80076c5829c00434 00087c7ba1f1e8e4
+a0 07 000d0ec0bb7f36e9 000b202f1168aedf 800b35abc25b7ad1 000844686d03a686 8007a0b295c55e1c 800df012f81dba4b 80086671d6435f71 00091dc34b0e9f13
+a0 07 000eea4080c980d5 000c3e8af0f401af 800c18f744a1d101 0009d78c001c11e7 80085f275c8842c9 000e18949407ca00 0009e0263562879d 800a8371fb41e0bd
+a0 07 800f1a25ac7234eb 800d151e873f0227 000d7be77fd70c30 000aed2dc035d637 00095db168eea125 000fd62c95728d60 800a419da0932ff4 800bb4fdd6bacf4c
+a0 07 0010a9206c17bf89 000ec70360beac12 800ea7c87830270f 000bb3263d6636e8 000aaccc313da569 8010a3660bfc5ee1 000bbde3561b0f53 000c057226461444
+a0 07 80118d7ff1fcd95a 000f2654b7c6bbdd 000fae0b93f3b045 800c33081615d812 000b785d16584b03 8011948fa6d09390 000cabefa6292ddc 000daeda2ca5329b
+a0 07 0012f4dcaee74e8c 0010105ab8fca3a9 80104c2cbe64ee16 800de697d063ffd6 800c38c35c5c01d0 0012dcac750b569e 800df11466854c7c 800e5241142b7dfe
+a0 07 801359f58647ba1b 001113c040fff7f8 00115de3a135c6b3 000e14aca005f361 000d0e555bbf10c7 8013dcac1aefa516 000e50920a03343d 800f5a0085aafd8f
+a0 07 80145d2c09130bbf 8012f0eb576e8bd5 00127950cb2833c6 800f596a11ecb054 000e676d5cd7dcfc 001466c6b9715bf6 000f2bb093b4e905 0010c0a31cf8881a
+a0 07 00152391f970b3f4 801375c85c718932 8013e49dddc934fc 80108dd8e0991d5b 000f79c4cfed4010 8015abe625f520e7 0010bc38d193aff7 801141e1f405c825
+a0 07 8016a13797f52cb4 00140584391955e6 0014010507fe6564 00115095c9307769 0010c510c982e0cb 801697326d76938d 8011baf3e0e5d680 00124cff2a4f612d
+a0 07 80178ac610c8abb0 8015304d717b93af 80152c212bf9c53d 8012b4145191c316 801109774afdb0aa 80178254e8879775 0012055adb86a5c2 0013aa98582caf0a
+a0 07 0018119f2f009fc4 801658c4b0ad756b 80165057523c6f82 0013e6035389ddd0 00125467d0302c90 0018e20787b1a9c1 00137b8ba039bb49 001482151e823c8a
+a0 07 80194fe9895e4f85 8017cad2148819ee 8017ab0d14e4e1ae 0014f3e03fe15e53 00133f2fd152a6ae 0019baa49adde63c 8014ec9c6a4dd7cc 80156419e6ad4b1e
+a0 07 801a65659eb9509f 0018e8ed1a57b87d 80183b73cc4b5bc3 00150b2792355bf5 0014b3c384281eb0 801a601687f17ce0 801532be4eb22d16 0016c2d0165360a3
+a0 07 801b9abe19808f55 001941adfc6b4a4e 8019b116b37ce0cf 0016a867814c1206 0015fa7c9188f679 001b8e850a8ef538 00169b6815c7db7c 001725f1ac6ecaa8
+a0 07 001c17601911b4b1 001a9dce1914a3b1 001a80000ad8d22b 80175937c28320da 8016c00776d56174 801c3ff4ae0162f3 00170ff96b957449 80189cbdbece83d9
+a0 07 001dec926cb8b4de 001b876c61dbff25 001b5eec9637eae4 0018b98222c53aab 00178d9e468b9cd1 801df15158e3b4ba 0018bd56bdf7eb19 00191b82755b77e3
+a0 07 801e677788cc18b7 001cc61128e074c0 801c59316cbe0e5c 0019f25ba82366ab 00187e0017e3649a 001e0f13ff1ccf11 0019f937717d3df7 801aa5e8225c0bfe
+a0 07 001f8d9ca737a29f 801dbd4b6f98b362 001d86122acdd32e 001aae1a0a292a73 0019505340299fa4 801fc81139a40408 001a05dc92df4cc2 801b204fe0132ddc
+a0 07 80206bd34bddfc88 801e19e702238e35 001e1341562c69f5 801b4a466245e630 001a7d7bf1de40e5 0020d1d81ec4f25e 001b14f091a46a82 801c6f61e2bea499
+a0 07 0021b796ba06cebd 801f0345020758a0 801fb41d7ffd7755 801cf82831802751 001b212ac199eb74 0021752bb4588a89 801cecc0d79671f4 801d4b4cac1c5a1c
+a0 07 00224cf067f68394 0020db23faab25c3 80206c3a5310a718 001d7e7169aed565 001c0860b4d53b1b 002286f9b9d6827c 001da47e8c241cb6 001eeae92db4bbcf
+a0 07 80231f6fbd19c420 80216c4af18e439a 802199e16cccc705 001ecca041bf870b 801d08a6826992f7 802335229bae8b4b 001e5835cce9304b 001ffe3ecd9897f5
+a0 07 0024e8e9da029bbb 80229a919300bc3b 8022eecd4204b258 001fac1981606a7b 001ecc0a980a37e4 0024301d03e4406d 801f74162d836192 00205f9e4196a5db
+a0 07 80252e1ff7204b2f 80235f2eb01328ff 0023841cb4607d6f 00209216d499012d 001f95163e14bc0a 8025509b0d25115e 802000704f53a149 802116935ae85d58
+a0 07 002660bcdbedfa3c 8024e104b209e383 0024173decea2a06 80219a25405330e6 0020803290a78f3d 8026e167fec3a49b 0021260addfb5b25 0022551ae9082b6e
+a0 07 00276d17b572890b 002518350ce00084 8025a4b39cd103ff 002223f6c652b448 802186790031d83f 00272a7c6f0af56f 002256fb29f55ba1 0023ed0926c99a17
+a0 07 002868fe683df23e 0026aa5706b60323 0026be57fb62103b 80237b3adbffef51 8022787bf5c8bfcb 8028b1e943de2f69 8023ed09cee66aa0 802489d64c752491
+a0 07 00296d821f41d3fc 8027c44af45c9a18 002762106f8491ba 002485c633242984 0023a75ae8094604 002960884b9efef2 8024a27268f2db4d 8025c420fc409daf
+a0 07 002ae239d512cabd 8028ee5a1ef325a3 00284f2127997ffa 00257d36a1b0ec36 80243cd301c8c120 002a6541727a8877 00256cc30baca539 8026a7b9c32167fe
+a0 07 002b4212cae707ba 8029a34f459de2e5 80295f413b1d0ba5 00264c41a3b4d3cb 8025788fe8fa97e7 802bc5ecb4a0f087 8026599aa46c944e 80271ac0d9512288
+a0 07 802c782bd39ac221 002aec3633fb1c27 002a09d1a13ab323 802742ec37559631 802643c320c33974 802c974dc2b7265e 00279df8a64faf54 0028f6b1eb4d556f
+a0 07 802d06d98e6f1a8c 002b2817f018a251 802ba6c7854c8d90 002808284b490617 8027a9b4d89a0e9f 002dd17501482b53 0028294fe34d38eb 00297b1f21b87b84
+a0 07 802e5b980dd3b94e 002cf57a7fa8ee48 802ca2ad495e47db 0029dfbd1d0c64a8 80285e5b7fa7581e 802e37373083b714 802997f34a2bfab8 002ae5ccc7d6dd28
+a0 07 002f97c6c84d2437 802db08792b391ad 002d0d7302ac2873 002a60645d52ce4f 0029c9f5d8bf315b 802f626ede7736c9 802ab8b6c468473b 002b96da0f46b4e7
+a0 07 0030bd70f2ccf2a8 002e42f0ead5deb8 002ed4a8b46ac835 002b5534b84319c4 802ac676ed9cc8d1 0030730e0af64466 002b408a91d4be16 002cd5eb3d2d5be2
+a0 07 0031c6421d263b3b 002fa5c3ffbfe128 802f7ae09e38e1b7 002c37a59adcb0d2 802b55550c68d4b8 0031fca33b305050 802c84d361b7db69 802df386a66af86b
+a0 07 803234246fefac93 8030b3bb7d419695 0030677d2e6b176c 002d137fd494660b 002c66853c1211e4 80329c16637f9e4f 802d3b86608d9a3e 802e6cae25fbf6b8
+a0 07 0033e34716c5531e 8031ca398ac63b5a 0031b4922b2b3c47 802eb7142d58a01b 002dbd3d9b7cf59d 00335a993dd7da8e 802eb0d138e1dcc6 002f6382f52a721b
diff --git a/tests/cases/reset_link.stim b/tests/cases/reset_link.stim
index 5f6315d..5afe9ca 100644
--- a/tests/cases/reset_link.stim
+++ b/tests/cases/reset_link.stim
@@ -3,9 +3,9 @@ a0 00 0054139a22c5af1e 8184861edc48a42c 80639bbcb6971dc4 00cf661b950f48f5 011c9c
 a0 00 8055c9cbc21131b8 0185c588a13deb27 0064b8a188e4cd5e 00d05398199440f8 011d55ad8ee742cc 8072ffb31f99a2c9 8173e90169c6fc4a 019f9d78f2a017b3
 a0 00 0056b08db6b935ad 81860ccf7c132c72 806567104f5bb08d 00d1f7d60e054b6d 811e085e8a9cad30 8073dc0002df489b 8174d822b1ee1c2f 81a012125d725f45
 a0 07 00573b2ee0869123 0187c181e12cb108 006683ea5b63b826 00d29ddad855c365 811fb4485c55fb03 00740deec9257520 01752b69827b74e1 81a1d64b51f194f2
-a0 07 005863b8ccb2d6bb 8188a371738406ea 00675fe84b75aca3 80d35ad3c9e469ef 0120386e88a4cbfa 0075c2884031ae97 017666d522747c27 81a26b2b6970def7
-a0 07 8059861c5c00a803 818959b68d454f6a 8068ef9c306e4f3e 80d49cd7d0a8cd1e 0121c7346c41d2d6 00761ab0b2929f7d 817777c088ee5617 81a3f2f06e556276
-a0 07 005ade271c7782d5 818a7958fe6e11a4 80693b3a46603349 80d54a24440b4836 81220c5efedccc5b 0077f44507ed0f1a 0178f5d488657de5 01a4270077642285
+a0 23 005863b8ccb2d6bb 8188a371738406ea 00675fe84b75aca3 80d35ad3c9e469ef 0120386e88a4cbfa 0075c2884031ae97 017666d522747c27 81a26b2b6970def7
+a0 03 8059861c5c00a803 818959b68d454f6a 8068ef9c306e4f3e 80d49cd7d0a8cd1e 0121c7346c41d2d6 00761ab0b2929f7d 817777c088ee5617 81a3f2f06e556276
+a0 27 005ade271c7782d5 818a7958fe6e11a4 80693b3a46603349 80d54a24440b4836 81220c5efedccc5b 0077f44507ed0f1a 0178f5d488657de5 01a4270077642285
 a0 07 805ba88ab6757178 818b9ddaa57b6fb2 806a525400680e91 00d6025b95787a1e 8123c7d5b6a253a1 8078ab23a4a0ee5f 0179293eef3319c9 01a546fa5f697929
 a0 07 005ca13f00b8cc76 018c13c0f1d8f5b2 006b40c31185a28b 80d7e7df2e53b8bb 812413270969c49c 00794f138e734bdd 817abab593848b4a 81a68d882e935fca
 a0 07 805da35166672f61 018d99877aebaf8b 006c022632e0d316 00d82f564ddfb417 01252d5d437d8848 007ac5eac6f7d6e1 817bc54fe1547bfa 81a726247606ba24
