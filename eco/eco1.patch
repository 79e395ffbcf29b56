diff -ruN a/model/ref_model.py b/model/ref_model.py
--- a/model/ref_model.py
+++ b/model/ref_model.py
@@ -24,6 +24,7 @@
 REFERENCE_BITS   = 10
 NOISE_MAX        = 0xFFFF
 REGIONS          = 16
+UNCOUNTED_REGION = 15
 BINS             = 64
 COUNTER_MAX      = 0xFFFFFFFF
 ERRORS_MAX       = 0xFFFF
@@ -38,7 +39,7 @@
 HISTOGRAM_LAST   = 0x1FFC
 ADDRESS_MASK     = 0x1FFC
 
-ID_BASE          = 0x52420100
+ID_BASE          = 0x52420200
 
 OKAY             = 0
 SLVERR           = 2
@@ -464,9 +465,12 @@
             self.swap_pending = False
 
     def _count(self, tile, c):
+        # a pending swap takes the first output cycle, also in region 15
         if c == 0:
             self._swap_if_idle()
         region = tile.count_region[c]
+        if region == UNCOUNTED_REGION:
+            return
         bin_index = min(BINS - 1, tile.count_noise[c] >> tile.bin_shift)
         copy = self.counting_copy
         if self.counters[copy, region, bin_index] < COUNTER_MAX:
diff -ruN a/rtl/axi_lite_slave.sv b/rtl/axi_lite_slave.sv
--- a/rtl/axi_lite_slave.sv
+++ b/rtl/axi_lite_slave.sv
@@ -42,7 +42,7 @@
     localparam logic [1:0]  OKAY     = 2'b00;
     localparam logic [1:0]  SLVERR   = 2'b10;
     localparam logic [1:0]  DECERR   = 2'b11;
-    localparam logic [31:0] ID_VALUE = {16'h5242, 8'h01, 8'(4 * LANES)};
+    localparam logic [31:0] ID_VALUE = {16'h5242, 8'h02, 8'(4 * LANES)};
 
     // ========================================================================
     // Handshakes
diff -ruN a/rtl/histogram.sv b/rtl/histogram.sv
--- a/rtl/histogram.sv
+++ b/rtl/histogram.sv
@@ -69,6 +69,7 @@
     logic        frozen_copy;
     logic        pipeline_busy;
     logic        frozen_in_flight;
+    logic        c_counted;
 
     // An update in D already drives the write port, and any read that is
     // started now samples the macro after that write, so D is not in flight.
@@ -137,6 +138,10 @@
     logic [31:0]      incremented;
     logic [63:0]      next_word;
 
+    // Region 15 lies outside every care area and is not counted. Its updates
+    // are dropped at the write, so that reads and swaps keep their timing.
+    assign c_counted = c_index[9:6] != 4'd15;
+
     always_ff @(posedge clk) begin
         if (!reset_n) begin
             a_valid <= 1'b0;
@@ -149,7 +154,7 @@
             a_valid <= count_valid;
             b_valid <= a_valid;
             c_valid <= b_valid;
-            d_valid <= c_valid;
+            d_valid <= c_valid & c_counted;
             e_valid <= d_valid;
             f_valid <= e_valid;
         end
diff -ruN a/tb/ref_builder_tb.sv b/tb/ref_builder_tb.sv
--- a/tb/ref_builder_tb.sv
+++ b/tb/ref_builder_tb.sv
@@ -38,7 +38,9 @@
   localparam logic [12:0] ADDRESS_ERRORS    = 13'h010;
   localparam logic [12:0] ADDRESS_HISTOGRAM = 13'h1000;
 
-  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h01, 8'(4 * LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5242, 8'h02, 8'(4 * LANES)};
+
+  localparam logic [3:0] UNCOUNTED_REGION = 4'd15;
 
   localparam int OKAY      = 0;
   localparam int SLVERR    = 2;
@@ -807,6 +809,9 @@
   function automatic void histogram_tile_end(tile_record tile, int e);
     if (tile.ambiguous) begin
       swap_uncertain_until = e + COUNT_MARGIN;
+      // A tile of region 15 alone has no count that could show its copy
+      if (tile.counts.num() == 0)
+        return;
       if (deferred_tile != null)
         mismatch("bench: two tiles wait for their histogram copy to be resolved");
       deferred_tile = tile;
@@ -1083,6 +1088,8 @@
                            tile.trim));
       checked_slots++;
     end
+    if (tile.region[cycle / 8] == UNCOUNTED_REGION)
+      return;
     bin = largest >> tile.shift;
     if (bin > 63)
       bin = 63;
@@ -2771,6 +2778,167 @@
       swap_and_read_all();
     endtask
 
+    // ==========================================================================
+    // Test: region 15 and the ID revision
+    // ==========================================================================
+
+    static task automatic wait_first_output(tile_record tile);
+      while (!tile.output_started)
+        @(tick);
+    endtask
+
+    static task automatic wait_filling(int number, output tile_record tile);
+      while (filling_number() != number)
+        @(tick);
+      tile = filling;
+    endtask
+
+    static task automatic read_id_after(string reset_name);
+      logic [31:0] data;
+      int          response;
+      axi_read(ADDRESS_ID, data, response);
+      if (response != OKAY || data != ID_VALUE)
+        mismatch($sformatf("ID read at once after %s gives 0x%08h with response %0d", reset_name, data,
+                           response));
+    endtask
+
+    static task automatic check_swap_state(bit pending, int copy, string when);
+      logic [31:0] data;
+      int          response;
+      axi_read(ADDRESS_STATUS, data, response);
+      if (response != OKAY || data[0] != pending || data[1] != 1'(copy))
+        mismatch($sformatf("STATUS 0x%08h %s, expected swap_pending %0d and counting_copy %0d", data, when,
+                           pending, copy));
+    endtask
+
+    static task automatic test_eco1();
+      int          target_bins [OUTPUT_CYCLES];
+      int          region [32];
+      int          code;
+      int          copy_before;
+      tile_record  tile;
+      tile_record  next_tile;
+      start_run(150000);
+      set_control(0, 4);
+      wait_cycles(LOAD_MARGIN + 4);
+
+      // Two rows of each region, with region 15 in rows 14 and 15
+      for (int r = 0; r < 32; r++) begin
+        code = r / 2;
+        region[r] = (code < 7) ? code : (code == 7 ? int'(UNCOUNTED_REGION) : code - 1);
+      end
+      bins_pattern(4, target_bins);
+      queue_tile(make_bin_tile('hA00, target_bins, 4, 0, region));
+
+      // Region 15 in every even row and region 9 in every odd one, at one bin.
+      // The tile ends on a counted row, so the update pipeline then idles on
+      // a counted index.
+      for (int r = 0; r < 32; r++)
+        region[r] = (r % 2 == 0) ? int'(UNCOUNTED_REGION) : 9;
+      bins_pattern(0, target_bins);
+      queue_tile(make_bin_tile('hA01, target_bins, 4, 0, region));
+      wait_outputs_done();
+
+      // Swap with the input idle, then the whole frozen copy
+      copy_before = counting_copy;
+      write_register(ADDRESS_COMMAND, 32'd1);
+      poll_status(0, 1'b0, 100);
+      wait_cycles(COUNT_MARGIN + 4);
+      check_swap_state(1'b0, copy_before ^ 1, "after a swap with the input idle");
+      read_histogram();
+
+      // Clear of the frozen copy after region-15 traffic
+      write_register(ADDRESS_COMMAND, 32'd2);
+      poll_status(2, 1'b0);
+      read_histogram();
+
+      // A counted tile, then one whose first eight rows are region 15, back to
+      // back. The swap requested during the first tile's output can take
+      // effect only at the second tile's first output cycle.
+      for (int r = 0; r < 32; r++)
+        region[r] = 3;
+      bins_pattern(4, target_bins);
+      queue_tile(make_bin_tile('hA10, target_bins, 4, 0, region));
+      for (int r = 0; r < 32; r++)
+        region[r] = (r < 8) ? int'(UNCOUNTED_REGION) : 12 + r % 3;
+      bins_pattern(5, target_bins);
+      queue_tile(make_bin_tile('hA11, target_bins, 4, 0, region));
+      wait_filling('hA10, tile);
+      wait_filling('hA11, next_tile);
+      wait_first_output(tile);
+      wait_cycles(60);
+      copy_before = counting_copy;
+      write_register(ADDRESS_COMMAND, 32'd1);
+      wait_cycles(COUNT_MARGIN + 4);
+      check_swap_state(1'b1, copy_before, "during the output of the tile before the swap");
+      wait_first_output(next_tile);
+      wait_cycles(COUNT_MARGIN + 4);
+      check_swap_state(1'b0, copy_before ^ 1, "in the region-15 rows of the tile after the swap");
+      wait_outputs_done();
+
+      // The second tile alone in the new copy, the first in the old one
+      write_register(ADDRESS_COMMAND, 32'd1);
+      wait_histogram_quiet();
+      read_histogram();
+      write_register(ADDRESS_COMMAND, 32'd1);
+      wait_histogram_quiet();
+      read_histogram();
+
+      // A tile of region 15 alone is still a tile in output, so a swap
+      // requested during it waits for the idle histogram after it
+      for (int r = 0; r < 32; r++)
+        region[r] = int'(UNCOUNTED_REGION);
+      bins_pattern(5, target_bins);
+      queue_tile(make_bin_tile('hA20, target_bins, 4, 0, region));
+      wait_filling('hA20, tile);
+      wait_first_output(tile);
+      wait_cycles(40);
+      copy_before = counting_copy;
+      write_register(ADDRESS_COMMAND, 32'd1);
+      wait_cycles(COUNT_MARGIN + 4);
+      check_swap_state(1'b1, copy_before, "during the output of a tile of region 15 alone");
+      wait_outputs_done();
+      poll_status(0, 1'b0, 100);
+      check_swap_state(1'b0, copy_before ^ 1, "after the output of a tile of region 15 alone");
+      read_histogram(64 * int'(UNCOUNTED_REGION), 64);
+      read_counted();
+
+      // rst_n alone in the middle of a tile's output, released at a controller
+      // edge and between two, with ID read at once after each
+      for (int phase = 0; phase < 2; phase++) begin
+        send_tiles(1, 'hA30 + phase);
+        wait_cycles(TILE_BEATS + LATENCY + 40);
+        align_controller();
+        wait_cycles(phase);
+        core_reset();
+        read_id_after("rst_n");
+        wait_histogram_quiet();
+        read_histogram(64 * int'(UNCOUNTED_REGION), 64);
+      end
+
+      // s_axi_aresetn alone during a tile's output, ID read in the first aclk
+      // cycle and in the one after it
+      for (int lag = 0; lag < 2; lag++) begin
+        send_tiles(1, 'hA40 + lag);
+        wait_cycles(TILE_BEATS + LATENCY + 40);
+        axi_reset();
+        repeat (lag)
+          wait_controller_tick();
+        read_id_after("s_axi_aresetn");
+        wait_outputs_done();
+      end
+
+      // Both resets together
+      reset_both();
+      read_id_after("both resets");
+      wait_histogram_quiet();
+      for (int r = 0; r < 32; r++)
+        region[r] = (r % 8 < 3) ? int'(UNCOUNTED_REGION) : r % 15;
+      bins_pattern(3, target_bins);
+      queue_tile(make_bin_tile('hA50, target_bins, 0, 0, region));
+      swap_and_read_all();
+    endtask
+
     // Ends the run. It sits in the class so that the simulator reads the
     // counters afresh instead of the values that the main process set.
     static task automatic finish_run();
@@ -2902,6 +3070,7 @@
       "bad_tiles":    bench::test_bad_tiles();
       "resets":       bench::test_resets();
       "reset_sweep":  bench::test_reset_sweep();
+      "eco1":         bench::test_eco1();
       default:        mismatch($sformatf("unknown test %s", test_name));
     endcase
     bench::finish_run();
diff -ruN a/tb/unit/control_registers_tb.sv b/tb/unit/control_registers_tb.sv
--- a/tb/unit/control_registers_tb.sv
+++ b/tb/unit/control_registers_tb.sv
@@ -15,7 +15,7 @@
     localparam logic [12:0] STATUS       = 13'h00C;
     localparam logic [12:0] ERRORS       = 13'h010;
     localparam logic [12:0] WINDOW       = 13'h1000;
-    localparam logic [31:0] ID_VALUE     = 32'h5242_0110;
+    localparam logic [31:0] ID_VALUE     = 32'h5242_0210;
     localparam int          CLEAR_CYCLES = 128;
     localparam int          SWAP_CYCLES  = 60;
     localparam int          WAIT_LIMIT   = 400;
diff -ruN a/tb/unit/histogram_tb.sv b/tb/unit/histogram_tb.sv
--- a/tb/unit/histogram_tb.sv
+++ b/tb/unit/histogram_tb.sv
@@ -106,7 +106,9 @@
         count_region = region[3:0];
         count_shift  = shift[3:0];
         count_noise  = noise[15:0];
-        expected[model_copy][64 * region + bin]++;
+        if (region != 15) begin
+            expected[model_copy][64 * region + bin]++;
+        end
     endtask
 
     task automatic end_counts;
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -19,7 +19,8 @@
 import run_model                                                     # noqa: E402
 from ref_model import (COMMAND_CLEAR, COMMAND_OFFSET, COMMAND_SWAP, CONTROL_OFFSET,  # noqa: E402
                        COUNTER_MAX, DECERR, ERRORS_OFFSET, HISTOGRAM_BASE, ID_OFFSET,
-                       OKAY, SLVERR, STATUS_OFFSET, Block, InputCycle, ScheduleError, lane,
+                       OKAY, SLVERR, STATUS_OFFSET, UNCOUNTED_REGION, Block, InputCycle,
+                       ScheduleError, lane,
                        lane_array, make_side, pixels_to_int, sort_network, SORT_LAYERS,
                        unpack_slots)
 from trace import TraceError, read_input, read_output, write_input, write_output  # noqa: E402
@@ -444,7 +445,8 @@
     words = block.commits[0].words
     for c, word in enumerate(words):
         noise = max(n for _, n in unpack_slots(word, 16))
-        expected[(c // 8) % 16, min(63, noise >> 1)] += 1
+        if (c // 8) % 16 != UNCOUNTED_REGION:
+            expected[(c // 8) % 16, min(63, noise >> 1)] += 1
     assert np.array_equal(block.histogram[0].astype(np.int64), expected)
     for region, bin_index in ((3, 0), (3, 5), (11, 63)):
         address = HISTOGRAM_BASE + 4 * (64 * region + bin_index)
@@ -530,11 +532,79 @@
     assert block.read(STATUS_OFFSET) == (OKAY, 0x0)
 
 
+@pytest.mark.parametrize("lanes", [4, 3])
+def test_region_15_adds_no_count(lanes):
+    rng = np.random.default_rng(24)
+    pixels = random_pixels(rng, spread=3)
+    block = fresh_block(lanes)
+    regions = [UNCOUNTED_REGION if row % 2 else 4 for row in range(32)]
+    outputs = block.run(tile_beats(pixels, regions=regions) + idle(400))
+    words = [record.det_data for record in outputs if record.det_valid]
+    assert words == expected_words(pixels, 1, lanes)
+    cycles = 256 if lanes == 4 else 342
+    counted = sum(((lanes * c) // 32) % 2 == 0 for c in range(cycles))
+    assert int(block.histogram[0, 4].sum()) == counted
+    assert int(block.histogram[0, UNCOUNTED_REGION].sum()) == 0
+    assert int(block.histogram.sum()) == counted
+
+
+def test_swap_at_first_output_cycle_in_region_15():
+    rng = np.random.default_rng(25)
+    block = fresh_block()
+    block.run(tile_beats(random_pixels(rng), number=1, regions=[3] * 32))
+    second = tile_beats(random_pixels(rng), number=2, regions=[UNCOUNTED_REGION] * 8 + [12] * 24)
+    block.run(second[:100])
+    block.write(COMMAND_OFFSET, COMMAND_SWAP)
+    block.run(second[100:])
+    tile = block.commits[1]
+    block.run(idle(tile.first_output_cycle - block.cycle))
+    assert block.read(STATUS_OFFSET) == (OKAY, 0x1)
+    block.run(idle(1))
+    assert block.read(STATUS_OFFSET) == (OKAY, 0x2)
+    block.run(idle(300))
+    assert int(block.histogram[0, 3].sum()) == 256
+    assert int(block.histogram[0].sum()) == 256
+    assert int(block.histogram[1, 12].sum()) == 192
+    assert int(block.histogram[1].sum()) == 192
+
+
+def test_swap_waits_for_end_of_region_15_tile():
+    rng = np.random.default_rng(26)
+    block = fresh_block()
+    block.run(tile_beats(random_pixels(rng), regions=[UNCOUNTED_REGION] * 32))
+    tile = block.commits[0]
+    block.run(idle(tile.first_output_cycle + 40 - block.cycle))
+    block.write(COMMAND_OFFSET, COMMAND_SWAP)
+    block.run(idle(tile.first_output_cycle + 256 - block.cycle))
+    assert block.read(STATUS_OFFSET) == (OKAY, 0x1)
+    block.run(idle(1))
+    assert block.read(STATUS_OFFSET) == (OKAY, 0x2)
+    assert int(block.histogram.sum()) == 0
+
+
+def test_clear_after_region_15_traffic():
+    rng = np.random.default_rng(27)
+    block = fresh_block()
+    regions = [UNCOUNTED_REGION if row % 4 == 1 else row % 15 for row in range(32)]
+    block.run(tile_beats(random_pixels(rng), regions=regions) + idle(300))
+    block.write(COMMAND_OFFSET, COMMAND_SWAP)
+    block.run(idle(2))
+    assert int(block.histogram[0].sum()) == 192
+    uncounted = [HISTOGRAM_BASE + 4 * (64 * UNCOUNTED_REGION + b) for b in range(64)]
+    assert all(block.read(address) == (OKAY, 0) for address in uncounted)
+
+    block.write(COMMAND_OFFSET, COMMAND_CLEAR)
+    block.run(idle(140))
+    assert block.read(STATUS_OFFSET) == (OKAY, 0x2)
+    assert int(block.histogram.sum()) == 0
+    assert all(block.read(HISTOGRAM_BASE + 4 * index) == (OKAY, 0) for index in range(1024))
+
+
 # ============================================================================
 # Register file
 # ============================================================================
 
-@pytest.mark.parametrize("lanes, value", [(4, 0x52420110), (3, 0x5242010C)])
+@pytest.mark.parametrize("lanes, value", [(4, 0x52420210), (3, 0x5242020C)])
 def test_id_register(lanes, value):
     block = fresh_block(lanes)
     assert block.read(ID_OFFSET) == (OKAY, value)
@@ -625,8 +695,9 @@
     block = Block(4)
     assert outputs == block.run(cycles)
     assert registers[ERRORS_OFFSET] == (OKAY, int(metadata.get("expected_errors", block.errors)))
-    assert registers[ID_OFFSET] == (OKAY, 0x52420110)
-    assert sum(counters.values()) == 256 * len(block.commits)
+    assert registers[ID_OFFSET] == (OKAY, 0x52420210)
+    counted = sum(region != UNCOUNTED_REGION for tile in block.commits for region in tile.count_region)
+    assert sum(counters.values()) == counted
 
 
 def test_run_model_fails_on_bad_input(tmp_path):
