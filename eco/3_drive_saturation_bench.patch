diff --git a/design.json b/design.json
index 6cd0dc1..1de991f 100644
--- a/design.json
+++ b/design.json
@@ -75,7 +75,8 @@
       "+test=history",
       "+test=resonance",
       "+test=numeric",
-      "+test=timing"
+      "+test=timing",
+      "+test=saturation"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/README.md b/tb/README.md
index 9419393..d7f63e0 100644
--- a/tb/README.md
+++ b/tb/README.md
@@ -27,6 +27,7 @@ A run passes when its last line is `BENCH PASS`. You choose a run with `+test=NA
 | `resonance` | The timing of the detuning pair against the drive output, back-pressure, and discards across a clk reset. |
 | `numeric` | The numeric and the extremes scenarios, with a clk reset between them. |
 | `timing` | The slot and round lengths and the sweep of the sample boundary. |
+| `saturation` | The drive saturation bits of `STATUS`: eight cavities set up so that each update gives a chosen drive at the int18 limits (ties, ±2^17, infinities, NaN), bits kept over updates that do not saturate, clears under each byte strobe, reads and clears swept over the drive output on both clk parities, an aclk reset and a clk reset with a read in flight. |
 
 The arithmetic units have their own benches in `tests/unit`, which `make test-unit` runs against
 vectors from the model.
diff --git a/tb/kenmare_kf_tb.sv b/tb/kenmare_kf_tb.sv
index f1e9ba7..1a1130a 100644
--- a/tb/kenmare_kf_tb.sv
+++ b/tb/kenmare_kf_tb.sv
@@ -290,7 +290,8 @@ module kenmare_kf_tb;
   localparam int FIELD_STATES = 4;
   localparam int FIELD_FAULT = 10;
   localparam int FIELD_WORDS = 13;
-  localparam int EXPECTED_FIELDS = 41;
+  localparam int FIELD_SATURATED = 41;
+  localparam int EXPECTED_FIELDS = 42;
   localparam int STATE_WORDS = 14;
 
   logic [31:0] config_words[0:16383];
@@ -308,6 +309,37 @@ module kenmare_kf_tb;
     return 1;
   endfunction
 
+  // Find the vectors in the tree that holds this file, because a patched copy of the tree runs from
+  // the project's root too and must read its own.
+  function automatic string default_cases();
+    string path;
+    int slashes;
+    path = `__FILE__;
+    slashes = 0;
+    for (int index = path.len() - 1; index >= 0; index--)
+      if (path[index] == "/") begin
+        slashes++;
+        if (slashes == 2)
+          return {path.substr(0, index), "tests/cases"};
+      end
+    return "tests/cases";
+  endfunction
+
+  // STATUS bits 23:8 that the vectors give after a number of updates
+  function automatic logic [15:0] expected_status_bits(input int updates);
+    logic [7:0] faults;
+    logic [7:0] saturations;
+    faults = '0;
+    saturations = '0;
+    for (int update = 0; update < updates; update++) begin
+      if (expected_field(update, FIELD_FAULT) != 0)
+        faults[update % CAVITIES] = 1;
+      if (expected_field(update, FIELD_SATURATED) != 0)
+        saturations[update % CAVITIES] = 1;
+    end
+    return {saturations, faults};
+  endfunction
+
   function automatic logic [31:0] expected_field(input int update, input int field);
     return expected_words[1 + EXPECTED_FIELDS * update + field];
   endfunction
@@ -557,6 +589,102 @@ module kenmare_kf_tb;
   int records_seen_old;
   localparam logic [31:0] GARBAGE = 32'h7F7F_0BAD;
 
+  // ---------------------------------------------------------------------------------------------
+  // drive saturation run
+  // Every cavity runs with SAMPLE_T = 0 and a zero covariance, so its update leaves the states as
+  // written, and its own gain bin (wh = c + 0.5, BIN_SCALE = 1) takes -K0 * VI to drive I and
+  // -K1 * VQ to drive Q. The three gain sets put the drive at the int18 limits, well inside them, and
+  // far outside them.
+
+  localparam int LIMITS = 0;
+  localparam int INSIDE = 1;
+  localparam int OUTSIDE = 2;
+
+  localparam logic [31:0] LIMIT_VI[CAVITIES] = '{
+    32'h47FFFFBF, 32'h47FFFFC0, 32'h40E00000, 32'hC8000020, 32'h40A00000, 32'h3F800000, 32'h3F800000, 32'hC0400000};
+  localparam logic [31:0] LIMIT_VQ[CAVITIES] = '{
+    32'hC8000000, 32'h00000000, 32'h48000000, 32'h447A1000, 32'hC8000021, 32'h3F800000, 32'h41880000, 32'h3F800000};
+  localparam logic [31:0] LIMIT_WH[CAVITIES] = '{
+    32'h3F000000, 32'h3FC00000, 32'h40200000, 32'h40600000, 32'h40900000, 32'h40B00000, 32'h40D00000, 32'h40F00000};
+
+  // K0 of the I gains and K1 of the Q gains, by gain set and cavity
+  localparam logic [31:0] LIMIT_GAIN_I[3][CAVITIES] = '{
+    '{32'hBF800000, 32'hBF800000, 32'hBF800000, 32'hBF800000, 32'hBF800000, 32'h7FC00000, 32'hFF800000, 32'hBF800000},
+    '{32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000},
+    '{32'hC9800000, 32'hC9800000, 32'hC9800000, 32'hC9800000, 32'hC9800000, 32'hC9800000, 32'hC9800000, 32'hC9800000}};
+  localparam logic [31:0] LIMIT_GAIN_Q[3][CAVITIES] = '{
+    '{32'hBF800000, 32'hBF800000, 32'hBF800000, 32'hBF800000, 32'hBF800000, 32'h7FC00000, 32'hBF800000, 32'h7F800000},
+    '{32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000},
+    '{32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000, 32'hBA800000}};
+
+  // Drives and saturation by gain set and cavity. At the limits, cavity 0 gives 131071.49 and
+  // -131072, cavity 1 the tie 131071.5, cavity 2 +131072, cavity 3 the tie -131072.5 and 1000.25,
+  // cavity 4 -131072.515625, cavity 5 NaN in both, cavity 6 +inf on I and cavity 7 -inf on Q.
+  localparam int LIMIT_DRIVE_I[3][CAVITIES] = '{
+    '{131071, 131071, 7, -131072, 5, 0, 131071, -3},
+    '{128, 128, 0, -128, 0, 0, 0, 0},
+    '{131071, 131071, 131071, -131072, 131071, 131071, 131071, -131072}};
+  localparam int LIMIT_DRIVE_Q[3][CAVITIES] = '{
+    '{-131072, 0, 131071, 1000, -131072, 0, 17, -131072},
+    '{-128, 0, 128, 1, -128, 0, 0, 0},
+    '{-128, 0, 128, 1, -128, 0, 0, 0}};
+  localparam logic [7:0] LIMIT_SATURATED_I[3] = '{8'h42, 8'h00, 8'hFF};
+  localparam logic [7:0] LIMIT_SATURATED_Q[3] = '{8'h94, 8'h00, 8'h00};
+
+  // gain set of every cavity, and the one before while a change may still be landing
+  int gain_set[CAVITIES] = '{default: LIMITS};
+  int gain_set_before[CAVITIES] = '{default: LIMITS};
+  bit gain_set_changing[CAVITIES] = '{default: 0};
+  bit saturation_checking = 0;
+  logic [7:0] saturation_expected = '0;
+  int saturation_drives = 0;
+  longint write_accept_cycle = -1;
+  longint read_accept_cycle = -1;
+
+  // give the saturation flag of one drive component, from the gain set whose drive it matches
+  function automatic bit component_saturated(input int cavity, input int component, input logic [17:0] value,
+                                             output bit found);
+    int sets[2];
+    sets[0] = gain_set[cavity];
+    sets[1] = gain_set_before[cavity];
+    found = 0;
+    for (int index = 0; index < (gain_set_changing[cavity] ? 2 : 1); index++)
+      if (component == 0 && value == 18'(LIMIT_DRIVE_I[sets[index]][cavity])) begin
+        found = 1;
+        return LIMIT_SATURATED_I[sets[index]][cavity];
+      end else if (component == 1 && value == 18'(LIMIT_DRIVE_Q[sets[index]][cavity])) begin
+        found = 1;
+        return LIMIT_SATURATED_Q[sets[index]][cavity];
+      end
+    return 0;
+  endfunction
+
+  // follow the STATUS bits that the drive outputs set
+  always @(posedge clk)
+    if (saturation_checking && rf_drive_valid === 1'b1) begin
+      bit found_i;
+      bit found_q;
+      bit saturated;
+      int cavity;
+      cavity = int'(rf_drive_cavity);
+      saturated = component_saturated(cavity, 0, rf_drive_i, found_i);
+      saturated |= component_saturated(cavity, 1, rf_drive_q, found_q);
+      if (!found_i || !found_q)
+        fail($sformatf("cavity %0d drive I %0d Q %0d is not the drive of gain set %0d", cavity, rf_drive_i, rf_drive_q,
+                       gain_set[cavity]));
+      if (saturated)
+        saturation_expected[cavity] = 1;
+      saturation_drives++;
+    end
+
+  // note the clk cycle of every AXI4-Lite handshake
+  always @(posedge aclk) begin
+    if (s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready)
+      write_accept_cycle = cycle;
+    if (s_axil_arvalid && s_axil_arready)
+      read_accept_cycle = cycle;
+  end
+
   // ---------------------------------------------------------------------------------------------
   // sequences
   // Keep the sequences in a class, because Verilator copies a module task into every caller and the
@@ -584,7 +712,7 @@ module kenmare_kf_tb;
       string prefix;
       string folder;
       if (!$value$plusargs("cases=%s", folder))
-        folder = "tests/cases";
+        folder = default_cases();
       prefix = {folder, "/", name};
       scenario_name = name;
       foreach (config_words[i])
@@ -611,7 +739,7 @@ module kenmare_kf_tb;
           fail($sformatf("%s: update %0d is not of cavity %0d", name, update, update % CAVITIES));
           finish_bench();
         end
-      $display("loaded %s: %0d updates", name, update_total);
+      $display("loaded %s: %0d updates", prefix, update_total);
     endtask
 
     // -----------------------------------------------------------------------------------------
@@ -960,7 +1088,6 @@ module kenmare_kf_tb;
       longint longest_round;
       longint previous_cavity0;
       logic [31:0] data;
-      logic [7:0] faults;
 
       load_scenario("workload");
       if (!$value$plusargs("rounds=%d", updates))
@@ -1016,11 +1143,7 @@ module kenmare_kf_tb;
       host_expect(RC_DISCARDS_ADDRESS, 32'h0);
       host_expect(UPDATE_COUNT_ADDRESS, 32'(updates));
       host_expect(ROUND_COUNT_ADDRESS, 32'(updates / CAVITIES));
-      faults = '0;
-      for (int update = 0; update < updates; update++)
-        if (expected_field(update, FIELD_FAULT) != 0)
-          faults[update % CAVITIES] = 1;
-      host_expect(STATUS_ADDRESS, {16'h0, faults, 8'h00});
+      host_expect(STATUS_ADDRESS, {8'h0, expected_status_bits(updates), 8'h00});
 
       // stored estimates and history
       check_state_memory("after the workload");
@@ -1894,6 +2017,7 @@ module kenmare_kf_tb;
 
     task automatic run_numeric(input string name);
       logic [7:0] faults;
+      logic [7:0] saturations;
 
       load_scenario(name);
       track_pairs = 1;
@@ -1905,13 +2029,10 @@ module kenmare_kf_tb;
       stop_after(update_total, 50000);
       check_pairs_complete();
 
-      // fault bits are sticky and cleared by writing ones to byte 1
-      faults = '0;
-      for (int update = 0; update < update_total; update++)
-        if (expected_field(update, FIELD_FAULT) != 0)
-          faults[update % CAVITIES] = 1;
-      $display("%s: fault bits expected %b", name, faults);
-      host_expect(STATUS_ADDRESS, {16'h0, faults, 8'h00});
+      // fault bits are sticky and cleared by writing ones to byte 1, saturation bits by byte 2
+      {saturations, faults} = expected_status_bits(update_total);
+      $display("%s: fault bits expected %b, saturation bits %b", name, faults, saturations);
+      host_expect(STATUS_ADDRESS, {8'h0, saturations, faults, 8'h00});
       host_write(STATUS_ADDRESS, 32'hFFFF_FFFF, OKAY, 4'b1101);
       host_expect(STATUS_ADDRESS, {16'h0, faults, 8'h00});
       host_write(STATUS_ADDRESS, {16'h0, faults & 8'h0F, 8'hFF});
@@ -2078,6 +2199,280 @@ module kenmare_kf_tb;
       quiet_cavities = 8'h00;
     endtask
 
+    // -----------------------------------------------------------------------------------------
+    // saturation run
+
+    // write a gain set for every cavity; while the writes land, a drive can come from either set
+    task automatic load_gain_set(input int set);
+      for (int cavity = 0; cavity < CAVITIES; cavity++) begin
+        gain_set_before[cavity] = gain_set[cavity];
+        gain_set[cavity] = set;
+        gain_set_changing[cavity] = 1;
+      end
+      for (int cavity = 0; cavity < CAVITIES; cavity++) begin
+        host_write(gain_address(0, cavity, 0, 0), LIMIT_GAIN_I[set][cavity]);
+        host_write(gain_address(1, cavity, 0, 1), LIMIT_GAIN_Q[set][cavity]);
+      end
+      foreach (gain_set_changing[cavity])
+        gain_set_changing[cavity] = 0;
+    endtask
+
+    // load the states, noise and gains of every cavity while the estimator is stopped
+    task automatic load_limit_cavities();
+      host_write(SAMPLE_T_ADDRESS, 32'h0);
+      host_write(BIN_BASE_ADDRESS, 32'h0);
+      host_write(BIN_SCALE_ADDRESS, 32'h3F80_0000);
+      for (int cavity = 0; cavity < CAVITIES; cavity++) begin
+        write_state_word(cavity, 0, {LIMIT_VQ[cavity], LIMIT_VI[cavity]});
+        write_state_word(cavity, 2, {LIMIT_WH[cavity], 32'h0});
+        for (int word = 1; word < 17; word++)
+          if (word != 2)
+            write_state_word(cavity, word, 64'h0);
+        write_state_word(cavity, 17, {32'h3F80_0000, 32'h3F80_0000});
+        for (int component = 0; component < 2; component++)
+          for (int word = 0; word < 3; word++)
+            for (int half = 0; half < 2; half++)
+              host_write(gain_address(component, cavity, word, half), 32'h0);
+      end
+      load_gain_set(LIMITS);
+    endtask
+
+    task automatic wait_round();
+      for (int drive = 0; drive < CAVITIES; drive++)
+        wait_drive_of(-1, 4000);
+    endtask
+
+    // read STATUS well away from a drive output and compare it with the bits the drives have set
+    task automatic check_saturation_status(input string what, input bit running);
+      logic [31:0] data;
+      logic [31:0] expected;
+      if (running) begin
+        wait_drive_of(-1, 4000);
+        wait_clk(4);
+      end
+      expected = {8'h0, saturation_expected, 15'h0, running};
+      host_read(STATUS_ADDRESS, data);
+      check(data === expected, $sformatf("%s: STATUS %h, expected %h", what, data, expected));
+      $display("saturation: %s: STATUS %h", what, data);
+    endtask
+
+    // clear or read STATUS near the drive output of the next cavity, and give the handshake's
+    // offset from that drive output and whether the cavity's bit was set afterwards
+    task automatic saturation_probe(input bit clear, input int offset, input longint slot, output longint accepted,
+                                    output bit set);
+      longint anchor;
+      longint drive;
+      int cavity;
+      int drives;
+      logic [31:0] data;
+      anchor = drive_cycles[$];
+      cavity = (int'(drive_cavities[$]) + 1) % CAVITIES;
+      drives = drive_cycles.size();
+      if (!clear) begin
+        host_write(STATUS_ADDRESS, 32'(1) << (16 + cavity), OKAY, 4'b0100);
+        saturation_expected[cavity] = 0;
+      end
+      while (cycle < anchor + slot + offset)
+        @(posedge clk);
+      if (clear) begin
+        host_write(STATUS_ADDRESS, 32'(1) << (16 + cavity), OKAY, 4'b0100);
+        accepted = write_accept_cycle;
+      end else begin
+        host_read(STATUS_ADDRESS, data);
+        accepted = read_accept_cycle;
+        set = data[16 + cavity];
+      end
+
+      // measure against the drive output of the probed cavity
+      while (drive_cycles.size() == drives && cycle - anchor < 2 * slot)
+        @(posedge clk);
+      if (drive_cycles.size() == drives) begin
+        fail($sformatf("no drive output of cavity %0d after the probe", cavity));
+        return;
+      end
+      drive = drive_cycles[drives];
+      check(drive_cavities[drives] == cavity, $sformatf("probe expected cavity %0d, drive of %0d", cavity,
+                                                         drive_cavities[drives]));
+      accepted -= drive;
+      if (clear) begin
+        while (cycle < drive + 8)
+          @(posedge clk);
+        host_read(STATUS_ADDRESS, data);
+        set = data[16 + cavity];
+        saturation_expected[cavity] = set;
+      end
+    endtask
+
+    // sweep reads and clears of STATUS over the drive outputs, on both clk parities
+    // A read sees the bit from the cycle after the drive output on, and a clear that lands in the
+    // cycle of the drive output or earlier leaves it set, so both change over at the same offset.
+    task automatic sweep_set_and_clear(input longint slot);
+      localparam int OFFSETS = 16;
+      localparam int OFFSET_FIRST = -12;
+      longint offset_seen[2][2][$];
+      bit outcome_seen[2][2][$];
+      longint accepted;
+      bit set;
+      wait_drive_of(CAVITIES - 1, 4000);
+      for (int probe = 0; probe < 4 * OFFSETS; probe++) begin
+        int position;
+        int kind;
+        int parity;
+        position = probe % CAVITIES;
+        kind = position % 2;
+        saturation_probe(kind == 1, OFFSET_FIRST + (probe / 16) * 4 + position / 2, slot, accepted, set);
+        parity = int'(accepted & 1);
+        offset_seen[parity][kind].push_back(accepted);
+        outcome_seen[parity][kind].push_back(kind == 1 ? !set : set);
+      end
+
+      // one change-over per kind and parity, at the same offset for both kinds
+      for (int parity = 0; parity < 2; parity++) begin
+        longint last_before[2];
+        longint first_after[2];
+        for (int kind = 0; kind < 2; kind++) begin
+          last_before[kind] = -1000;
+          first_after[kind] = 1000;
+          foreach (offset_seen[parity][kind][index])
+            if (outcome_seen[parity][kind][index]) begin
+              if (offset_seen[parity][kind][index] < first_after[kind])
+                first_after[kind] = offset_seen[parity][kind][index];
+            end else if (offset_seen[parity][kind][index] > last_before[kind]) begin
+              last_before[kind] = offset_seen[parity][kind][index];
+            end
+          check(last_before[kind] > -1000 && first_after[kind] < 1000 && last_before[kind] < first_after[kind],
+                $sformatf("%s sweep on parity %0d: outcome before offset %0d, and not after it, from %0d",
+                          kind == 1 ? "clear" : "read", parity, first_after[kind], last_before[kind]));
+        end
+        $display("saturation: handshakes at offsets of parity %0d from the drive output: a read sees the bit from %0d on, a clear removes it from %0d on",
+                 parity, first_after[0], first_after[1]);
+        check(first_after[0] == first_after[1] && last_before[0] == last_before[1],
+              $sformatf("parity %0d: a read sees the bit from offset %0d, a clear removes it from offset %0d",
+                        parity, first_after[0], first_after[1]));
+      end
+    endtask
+
+    task automatic test_saturation();
+      longint slot;
+      longint natural_round;
+      int accepts;
+
+      $display("saturation: loading eight cavities at the drive limits");
+      load_limit_cavities();
+      check_saturation_status("before the first update", 0);
+      saturation_checking = 1;
+      host_write(HOLD_ADDRESS, 32'h0);
+      host_write(CONTROL_ADDRESS, 32'h1);
+      host_expect(STATUS_ADDRESS, 32'h1);
+
+      // I alone sets cavities 1 and 6, Q alone 2, 4 and 7
+      wait_round();
+      wait_clk(2);
+      check(saturation_expected == 8'hD6, $sformatf("drives at the limits give bits %h, expected d6", saturation_expected));
+      check_saturation_status("after a round at the limits", 1);
+
+      // keep the bits over rounds without saturation
+      $display("saturation: rounds inside the limits");
+      load_gain_set(INSIDE);
+      wait_round();
+      wait_round();
+      check_saturation_status("after two rounds inside the limits", 1);
+
+      // clear only under WSTRB[2], and only the bits written with 1
+      $display("saturation: STATUS writes");
+      host_write(STATUS_ADDRESS, 32'hFFFF_FFFF, OKAY, 4'b1011);
+      check_saturation_status("after a write without WSTRB[2]", 1);
+      host_write(STATUS_ADDRESS, 32'hFFFF_FFFF, OKAY, 4'b0010);
+      check_saturation_status("after a write with WSTRB[1] alone", 1);
+      host_write(STATUS_ADDRESS, 32'hFF00_FFFF, OKAY, 4'b0100);
+      check_saturation_status("after a write of zeros to byte 2", 1);
+      host_write(STATUS_ADDRESS, 32'h0006_0000, OKAY, 4'b0100);
+      saturation_expected &= ~8'h06;
+      check_saturation_status("after clearing bits 1 and 2", 1);
+      host_write(STATUS_ADDRESS, 32'h0050_0000);
+      saturation_expected &= ~8'h50;
+      check_saturation_status("after clearing bits 4 and 6", 1);
+
+      // set again after a clear
+      load_gain_set(LIMITS);
+      wait_round();
+      check_saturation_status("after a round at the limits again", 1);
+
+      // a clear in the cycle of the setting drive output leaves the bit set
+      $display("saturation: reads and clears around the drive outputs");
+      load_gain_set(INSIDE);
+      load_gain_set(OUTSIDE);
+      wait_drive_of(0, 4000);
+      wait_drive_of(1, 4000);
+      slot = drive_cycles[$] - drive_cycles[drive_cycles.size() - 2];
+      natural_round = CAVITIES * slot;
+      host_write(ROUND_PERIOD_ADDRESS, 32'(natural_round + 1));
+      wait_round();
+      sweep_set_and_clear(slot);
+      host_write(ROUND_PERIOD_ADDRESS, 32'h0);
+      check_saturation_status("after the sweep", 1);
+
+      // an aclk reset alone keeps the bits
+      $display("saturation: aclk reset with a read in flight");
+      load_gain_set(INSIDE);
+      wait_round();
+      host_write(STATUS_ADDRESS, 32'h0005_0000, OKAY, 4'b0100);
+      saturation_expected &= ~8'h05;
+      check(saturation_expected != 0, "no bit set before the aclk reset");
+      check_saturation_status("before the aclk reset", 1);
+      wait_drive_of(-1, 4000);
+      wait_clk(30);
+      start_pending_read(STATUS_ADDRESS);
+      wait_clk(3);
+      @(posedge aclk);
+      #(period_ns / 3.0);
+      aresetn = 0;
+      wait_pending(20);
+      wait_aclk(6);
+      #(period_ns / 4.0);
+      aresetn = 1;
+      host_expect(ID_ADDRESS, ID_VALUE);
+      check_saturation_status("after the aclk reset", 1);
+
+      // a clk reset alone clears them, with a read in flight and the next one waiting
+      $display("saturation: clk reset with a read in flight");
+      wait_drive_of(-1, 4000);
+      wait_clk(30);
+      start_pending_read(STATUS_ADDRESS);
+      wait_clk(3);
+      #(period_ns / 3.0);
+      rst_n = 0;
+      wait_pending(100);
+      check(pending_response == OKAY || pending_response == SLVERR && pending_data == 0,
+            $sformatf("read in flight at the clk reset: %s data %h", response_name(pending_response), pending_data));
+      accepts = int'(u_host.read_accepts + u_host.write_accepts);
+      start_pending_read(STATUS_ADDRESS);
+      wait_clk(16);
+      check(u_host.read_accepts + u_host.write_accepts == accepts, "transfer accepted while clk is in reset");
+      saturation_expected = '0;
+      #(period_ns / 4.0);
+      rst_n = 1;
+      wait_pending(200);
+      check(pending_response == OKAY && pending_data == 32'h0,
+            $sformatf("first read of STATUS after the clk reset: %s data %h, expected OKAY 00000000",
+                      response_name(pending_response), pending_data));
+      check_saturation_status("after the clk reset", 0);
+
+      // run inside the limits, then at them
+      host_write(BIN_SCALE_ADDRESS, 32'h3F80_0000);
+      host_write(HOLD_ADDRESS, 32'h0);
+      host_write(CONTROL_ADDRESS, 32'h1);
+      wait_round();
+      check_saturation_status("after a round inside the limits", 1);
+      load_gain_set(LIMITS);
+      wait_round();
+      check_saturation_status("after a round at the limits", 1);
+      host_write(CONTROL_ADDRESS, 32'h0);
+      wait_register(STATUS_ADDRESS, 32'h1, 32'h0, 200, "estimator stop");
+      check_saturation_status("stopped", 0);
+      $display("saturation: %0d drive outputs checked", saturation_drives);
+    endtask
+
   endclass
 
   bench_sequences sequences = new;
@@ -2104,6 +2499,7 @@ module kenmare_kf_tb;
       "resonance": sequences.test_resonance();
       "numeric": sequences.test_numeric();
       "timing": sequences.test_timing();
+      "saturation": sequences.test_saturation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     sequences.wait_clk(4);
