--- a/tb/kulan_ddrc_tb.sv
+++ b/tb/kulan_ddrc_tb.sv
@@ -364,6 +364,7 @@
     deadline = core_cycle + 4*timing.init_wait + 4*(timing.trp + 2*timing.trfc + 2*timing.tmrd) + 3000;
     forever begin
       read_register(REG_STATUS, status);
+      check_status(status, status[1:0], "STATUS while waiting for init_done");
       if (status[0]) begin
         if (status[1])
           fail("register", "STATUS shows init_done and init_busy together");
@@ -385,17 +386,56 @@
     wait_init_done();
   endtask
 
-  task automatic check_error_registers();
+  // STATUS against the reference model in all bits but the init bits, which the caller checks
+  function automatic void check_status(bit [31:0] value, bit [1:0] init_bits, string when);
+    bit [31:0] expected;
+    expected = scoreboard.expected_status(init_bits[0], init_bits[1]);
+    if (!scoreboard.ecc_held_undefined && value[3] != expected[3]) begin
+      fail("ecc capture", $sformatf("%s: STATUS 0x%08h, expected STATUS[3] %b (ECC_ADDRESS %s)", when, value, expected[3],
+           scoreboard.expect_ecc_held ? {"holds ", scoreboard.ecc_address_source} :
+           {"holds no line captured since ", scoreboard.ecc_epoch}));
+      scoreboard.expect_ecc_held = value[3];
+    end
+    if ({value[31:4], value[2]} != 29'h0)
+      fail("register", $sformatf("%s: STATUS 0x%08h, expected 0x%08h", when, value, expected));
+  endfunction
+
+  task automatic check_ecc_address(string when);
+    bit [31:0] value;
+    read_register(REG_ECC_ADDRESS, value);
+    if (!scoreboard.ecc_address_undefined && value != scoreboard.expect_ecc_address) begin
+      fail("ecc capture", $sformatf("%s: ECC_ADDRESS 0x%08h, expected 0x%08h (%s)", when, value,
+           scoreboard.expect_ecc_address, scoreboard.ecc_address_source));
+      scoreboard.expect_ecc_address = value;
+      scoreboard.ecc_address_source = "value read after a failed check";
+    end
+  endtask
+
+  // STATUS once init is done
+  task automatic check_ecc_status(string when);
+    bit [31:0] value;
+    read_register(REG_STATUS, value);
+    check_status(value, 2'b01, when);
+    if (value[1:0] != 2'b01)
+      fail("register", $sformatf("%s: STATUS 0x%08h, expected init_done alone in bits [1:0]", when, value));
+  endtask
+
+  task automatic check_ecc_capture(string when);
+    check_ecc_status(when);
+    check_ecc_address(when);
+  endtask
+
+  task automatic check_error_registers(string when = "error registers");
     register_plan::check_errors(scoreboard.expect_corrected, scoreboard.expect_uncorrected, scoreboard.expect_strobe);
     registers_done();
+    check_ecc_address(when);
   endtask
 
-  task automatic clear_errors();
+  task automatic clear_errors(string when = "after ERROR_CLEAR");
     write_register(REG_ERROR_CLEAR, 32'h0);
-    scoreboard.expect_corrected = 0;
-    scoreboard.expect_uncorrected = 0;
-    scoreboard.expect_strobe = 0;
-    check_error_registers();
+    scoreboard.error_clear();
+    check_error_registers(when);
+    check_ecc_status(when);
   endtask
 
   task automatic default_settings();
@@ -880,8 +920,8 @@
     note("register reset values");
     reset_values = reset_timing();
     register_plan::check_timing(reset_values);
-    queue_expect(REG_STATUS, 32'h0);
-    check_error_registers();
+    queue_expect(REG_STATUS, scoreboard.expected_status(1'b0, 1'b0));
+    check_error_registers("register reset values");
     write_register(8'h06, 32'hFFFF_FFFF);
     queue_expect(8'h06, 32'h0);
     queue_expect(8'h07, 32'h0);
@@ -896,6 +936,7 @@
     start_init();
     wait_cycles(2000);
     read_register(REG_STATUS, value);
+    check_status(value, 2'b10, "STATUS during INIT_WAIT");
     if (value[1:0] != 2'b10)
       fail("register", $sformatf("STATUS 0x%08h during INIT_WAIT, expected init_busy", value));
     write_register(REG_CONTROL, 32'h1);
@@ -908,7 +949,7 @@
     write_register(REG_EMRS, 32'h1ABC);
     write_register(REG_CONTROL, 32'h1);
     register_plan::check_timing(t);
-    queue_expect(REG_STATUS, 32'h1);
+    queue_expect(REG_STATUS, scoreboard.expected_status(1'b1, 1'b0));
     wait_drained(4'hF, "requests queued before init");
   endtask
 
@@ -923,11 +964,19 @@
     int raced;
     bit close;
     real dropped_ns;
+    line_key_t late_line;
+    real reg_reset_ns [2];
 
     t = register_plan::standard_timing();
     power_on();
     program_and_init(t);
 
+    note("two uncorrectable lines before rst_core_n");
+    check_ecc_capture("after init");
+    read_uncorrectable(2, "uncorrectable lines before rst_core_n");
+    check_error_registers("two uncorrectable lines before rst_core_n");
+    check_ecc_capture("two uncorrectable lines before rst_core_n");
+
     note("rst_core_n in mid-traffic");
     for (int c = 0; c < CORES; c++)
       stimulus::random_traffic(c, 150, 50, 4'hF, 10, 5);
@@ -955,6 +1004,12 @@
       fail("init", "DRAM left uninitialized state after rst_core_n without INIT_START");
     t = register_plan::standard_timing();
     program_and_init(t);
+    check_error_registers("after rst_core_n");
+    check_ecc_capture("after rst_core_n");
+    note("two uncorrectable lines after rst_core_n");
+    read_uncorrectable(2, "uncorrectable lines after rst_core_n");
+    check_error_registers("two uncorrectable lines after rst_core_n");
+    check_ecc_capture("two uncorrectable lines after rst_core_n");
     wait_drained(4'hF, "traffic after rst_core_n");
 
     note("rst_reg_n in mid-traffic");
@@ -972,7 +1027,12 @@
         repeat (3) @(posedge clk_reg);
         #(0.1 + ($urandom % 39000) / 1000.0);
         rst_reg_n = 1'b0;
+        reg_reset_ns[0] = $realtime;
         note("rst_reg_n asserted");
+
+        // Ahead of core 0's requests not yet accepted, so that it returns after rst_reg_n
+        late_line = stimulus::private_key(0, 2, $urandom % BANKS);
+        read_uncorrectable_next(0, late_line, beat_mask(4, 11, 36));
       end
     join
     if (!abandoned)
@@ -983,6 +1043,7 @@
     u_reg.reg_wdata <= 32'h0;
     repeat (2) @(posedge clk_reg);
     rst_reg_n <= 1'b1;
+    reg_reset_ns[1] = $realtime;
     u_reg.reg_req <= 1'b1;
     u_reg.complete(value, done);
     if (!done || value != {16'h0, t.gate})
@@ -990,6 +1051,14 @@
     if (scoreboard.bursts_seen == bursts_before)
       fail("resets", "DRAM traffic stopped during rst_reg_n");
 
+    // STATUS[3] and ECC_ADDRESS keep the line captured after rst_core_n, and a later line does not replace it
+    wait_line_returned(late_line, "uncorrectable line after rst_reg_n", 20000);
+    note($sformatf("uncorrectable line %s had its last strobe edge %0.3f ns after rst_reg_n fell, which was low for %0.3f ns",
+         key_text(late_line), scoreboard.injected_edge_ps[late_line] / 1000.0 - reg_reset_ns[0],
+         reg_reset_ns[1] - reg_reset_ns[0]));
+    check_error_registers("after rst_reg_n");
+    check_ecc_capture("after rst_reg_n");
+
     note("a write abandoned by rst_reg_n");
     fork
       u_reg.access(1'b1, REG_ERROR_CLEAR, 32'h0, value, done);
@@ -1002,8 +1071,19 @@
     repeat (4) @(posedge clk_reg);
     rst_reg_n <= 1'b1;
     register_plan::check_timing(t);
-    queue_expect(REG_STATUS, 32'h1);
+    read_register(REG_STATUS, value);
+    if (!value[3] && scoreboard.expect_ecc_held) begin
+      note("the ERROR_CLEAR abandoned by rst_reg_n took effect");
+      scoreboard.error_clear();
+    end
+    check_status(value, 2'b01, "after an ERROR_CLEAR abandoned by rst_reg_n");
+    if (value[1:0] != 2'b01)
+      fail("register", $sformatf("STATUS 0x%08h after rst_reg_n, expected init_done alone in bits [1:0]", value));
+    check_error_registers("after an ERROR_CLEAR abandoned by rst_reg_n");
     wait_drained(4'hF, "traffic across rst_reg_n");
+    read_uncorrectable(1, "uncorrectable line after the abandoned ERROR_CLEAR");
+    check_error_registers("uncorrectable line after the abandoned ERROR_CLEAR");
+    check_ecc_capture("uncorrectable line after the abandoned ERROR_CLEAR");
 
     // The ports stall with lines waiting, take one to three words each and then see rst_core_n.
     // After it the ports stall again, so that lines are returned from the store.
@@ -1096,6 +1176,265 @@
     stimulus::push(core, 1'b0, key);
   endtask
 
+  // Uncorrectable lines of core 0 behind its queued requests, each with a double-bit error in one beat
+  task automatic read_uncorrectable(int count, string what);
+    for (int i = 0; i < count; i++)
+      inject_and_read(0, stimulus::private_key(0, $urandom % RANKS, $urandom % BANKS),
+                      beat_mask($urandom % 8, $urandom % 20, 20 + $urandom % 20), 1'b0);
+    wait_drained(4'b0001, what);
+  endtask
+
+  // Injected read ahead of the requests that the core has queued
+  function automatic void read_uncorrectable_next(int core, line_key_t key, bit [319:0] mask);
+    request_t request;
+    injection_t inject;
+    inject = '0;
+    inject.beat_mask = mask;
+    injection[key] = inject;
+    request.write = 1'b0;
+    request.address = address_of(key, 4'($urandom), 5'($urandom));
+    request.data = '0;
+    request_queue[core].push_front(request);
+  endfunction
+
+  // An injected line is pending from its request until its last word is taken
+  task automatic wait_line_returned(line_key_t key, string what, int limit = 8000);
+    bit pending;
+    for (int waited = 0; waited < limit; waited++) begin
+      pending = injection.exists(key);
+      foreach (scoreboard.read_bursts[i])
+        if (scoreboard.read_bursts[i].key == key)
+          pending = 1'b1;
+      if (!pending)
+        return;
+      @(posedge clk_core);
+    end
+    fail("watchdog", $sformatf("%s: %s not returned in %0d core cycles", what, key_text(key), limit));
+  endtask
+
+  // ERROR_CLEAR against an uncorrectable line
+  localparam int RACE_RANK = 1;
+  localparam int RACE_TRIES = 32;
+
+  typedef struct {
+    real       target_ns;
+    line_key_t held_line;
+    line_key_t line;
+    bit        kept;
+    real       gap_ns;
+    bit [31:0] status;
+    bit [31:0] address;
+  } race_try_t;
+
+  // Put an injected read on core 0 so that the core driver presents it from the next edge on
+  task automatic push_read_at_edge(line_key_t key, bit [319:0] mask, output real edge_ns);
+    injection_t inject;
+    inject = '0;
+    inject.beat_mask = mask;
+    @(negedge clk_core);
+    injection[key] = inject;
+    stimulus::push(0, 1'b0, key);
+    edge_ns = $realtime + half_period_ns;
+  endtask
+
+  // ERROR_CLEAR and a first uncorrectable line leave STATUS[3] set with that line held, and the
+  // first line's READ gives the latency from request to READ and from READ to its last strobe edge.
+  // Core 0 then reads a second line of the same rank while ERROR_CLEAR is raised. The gap runs from
+  // the clk_reg edge that samples reg_req to the last strobe edge of the second line at the pins.
+  // The clk_reg period is 5.5 core cycles and 11 tCK take as long as 8 clk_reg periods, so over the
+  // next 11 tCK the bench finds a READ slot and a clk_reg edge whose gap is within a quarter core
+  // cycle of the target. The lines have their only uncorrectable beat in the last word, so
+  // ECC_UNCORRECTED reads 1 if the clear came before the second line or in its cycle, else 0.
+  task automatic clear_race(inout race_try_t race);
+    bit [319:0] mask;
+    bit [31:0] count;
+    bit [31:0] value;
+    bit done;
+    real tck_ns;
+    real reg_period_ns;
+    real reg_edge_ns;
+    real push_ns;
+    real latency_ns;
+    real strobe_ns;
+    real now_ns;
+    real read_ns;
+    real clear_ns;
+    real first_read_ns;
+    real best_read_ns;
+    real best_clear_ns;
+    real error_ns;
+    real best_error_ns;
+    real sampled_ns;
+    string when;
+
+    mask = beat_mask(7, 3, 17);
+    tck_ns = 4.0*core_period_ns;
+    write_register(REG_ERROR_CLEAR, 32'h0);
+    scoreboard.error_clear();
+    push_read_at_edge(race.held_line, mask, push_ns);
+    wait_line_returned(race.held_line, "line before ERROR_CLEAR");
+    latency_ns = scoreboard.injected_read_ns[race.held_line] - push_ns;
+    strobe_ns = scoreboard.injected_edge_ps[race.held_line] / 1000.0 - scoreboard.injected_read_ns[race.held_line];
+    check_ecc_capture("uncorrectable line ahead of the raced ERROR_CLEAR");
+
+    // READ slot and clk_reg edge, with room to set up the register fields one clk_reg cycle ahead
+    @(posedge clk_reg);
+    reg_edge_ns = $realtime;
+    @(posedge clk_reg);
+    reg_period_ns = $realtime - reg_edge_ns;
+    @(negedge clk_core);
+    now_ns = $realtime;
+    best_read_ns = -1.0;
+    first_read_ns = scoreboard.injected_read_ns[race.held_line];
+    while (first_read_ns - latency_ns < now_ns + core_period_ns)
+      first_read_ns += tck_ns;
+    for (int slot = 0; slot < 44; slot++) begin
+      read_ns = first_read_ns + slot*tck_ns;
+      clear_ns = reg_edge_ns + reg_period_ns*$floor((read_ns + strobe_ns + race.target_ns - reg_edge_ns) / reg_period_ns + 0.5);
+      error_ns = clear_ns - read_ns - strobe_ns - race.target_ns;
+      if (error_ns < 0.0)
+        error_ns = -error_ns;
+      if (clear_ns - 2.0*reg_period_ns >= now_ns + 2.0 && (best_read_ns < 0.0 || error_ns < best_error_ns - 0.001)) begin
+        best_read_ns = read_ns;
+        best_clear_ns = clear_ns;
+        best_error_ns = error_ns;
+      end
+    end
+    if (best_read_ns < 0.0) begin
+      fail("clear race", $sformatf("no READ slot for a gap of %0.3f ns", race.target_ns));
+      return;
+    end
+
+    fork
+      begin
+        while ($realtime < best_read_ns - latency_ns - 1.5*core_period_ns - 0.1)
+          @(negedge clk_core);
+        push_read_at_edge(race.line, mask, push_ns);
+      end
+      begin
+        while ($realtime < best_clear_ns - 2.0*reg_period_ns - 1.0)
+          @(posedge clk_reg);
+        u_reg.reg_write <= 1'b1;
+        u_reg.reg_addr <= REG_ERROR_CLEAR;
+        u_reg.reg_wdata <= 32'h0;
+        @(posedge clk_reg);
+        u_reg.reg_req <= 1'b1;
+        @(posedge clk_reg);
+        sampled_ns = $realtime;
+        u_reg.complete(value, done);
+        if (!done)
+          fail("register port", "raced ERROR_CLEAR not completed");
+      end
+    join
+    wait_line_returned(race.line, "raced line");
+    race.gap_ns = sampled_ns - scoreboard.injected_edge_ps[race.line] / 1000.0;
+    read_ns = scoreboard.injected_read_ns[race.line];
+    if (read_ns > best_read_ns + 0.1 || read_ns < best_read_ns - 0.1)
+      note($sformatf("READ of %s %0.3f ns off its planned slot", key_text(race.line),
+           scoreboard.injected_read_ns[race.line] - best_read_ns));
+
+    read_register(REG_ECC_UNCORRECTED, count);
+    race.kept = count == 1;
+    when = $sformatf("ERROR_CLEAR sampled %0.3f ns after the last strobe edge of %s", race.gap_ns, key_text(race.line));
+    if (count > 1)
+      fail("clear race", $sformatf("%s: ECC_UNCORRECTED %0d, expected 0 or 1", when, count));
+    scoreboard.error_clear();
+    if (race.kept)
+      scoreboard.count_line(race.line, 0, 1);
+    register_plan::check_errors(0, race.kept, 0);
+    registers_done();
+    read_register(REG_STATUS, race.status);
+    check_status(race.status, 2'b01, when);
+    read_register(REG_ECC_ADDRESS, race.address);
+    if (race.address != scoreboard.expect_ecc_address)
+      fail("ecc capture", $sformatf("%s: ECC_ADDRESS 0x%08h, expected 0x%08h (%s)", when, race.address,
+           scoreboard.expect_ecc_address, scoreboard.ecc_address_source));
+
+    // The counter and the capture must put the line on the same side of the clear
+    if (race.kept && (!race.status[3] || race.address != line_address(race.line)))
+      fail("clear race", $sformatf("%s: ECC_UNCORRECTED 1 counts the line after the clear, but STATUS 0x%08h and ECC_ADDRESS 0x%08h hold no line captured since it",
+           when, race.status, race.address));
+    if (!race.kept && count == 0 && (race.status[3] || race.address != line_address(race.held_line)))
+      fail("clear race", $sformatf("%s: ECC_UNCORRECTED 0 puts the line before the clear, but STATUS 0x%08h and ECC_ADDRESS 0x%08h show it captured after the clear",
+           when, race.status, race.address));
+
+    // Follow the registers after a failure, so that later checks do not repeat it
+    if (race.status[3] != scoreboard.expect_ecc_held || race.address != scoreboard.expect_ecc_address) begin
+      scoreboard.expect_ecc_held = race.status[3];
+      scoreboard.expect_ecc_address = race.address;
+      scoreboard.ecc_address_source = "value read after a failed check";
+    end
+  endtask
+
+  // The target gap doubles its step until both outcomes are seen, then halves the interval between
+  // the largest gap that kept the line and the smallest that cleared it. All raced lines go to one
+  // rank, so a line's core cycle lies at a fixed distance from its last strobe edge, while the
+  // clear's core cycle follows the clk_reg edge. The clear's cycle, counted from the line's, can
+  // therefore only grow with the gap, and by one at most over less than a core period. A kept line
+  // and a cleared one whose gaps are less than a core period apart thus saw the clear in the kept
+  // line's own cycle and in the cycle after the other line.
+  task automatic clear_race_search();
+    race_try_t race;
+    race_try_t kept;
+    race_try_t cleared;
+    bit have_kept;
+    bit have_cleared;
+    real step_ns;
+    int tries;
+    string outcome;
+
+    race.target_ns = 0.0;
+    step_ns = 64.0;
+    have_kept = 1'b0;
+    have_cleared = 1'b0;
+    for (tries = 1; tries <= RACE_TRIES; tries++) begin
+      race.held_line = stimulus::private_key(0, RACE_RANK, tries % BANKS);
+      race.line = stimulus::private_key(0, RACE_RANK, (tries + 2) % BANKS);
+      clear_race(race);
+      if (race.kept)
+        outcome = "kept";
+      else
+        outcome = "cleared";
+      note($sformatf("try %0d: ERROR_CLEAR sampled %0.3f ns after the last strobe edge (target %0.3f ns), line %s",
+           tries, race.gap_ns, race.target_ns, outcome));
+      if (race.kept && (!have_kept || race.gap_ns > kept.gap_ns)) begin
+        kept = race;
+        have_kept = 1'b1;
+      end
+      if (!race.kept && (!have_cleared || race.gap_ns < cleared.gap_ns)) begin
+        cleared = race;
+        have_cleared = 1'b1;
+      end
+      if (have_kept && have_cleared) begin
+        if (kept.gap_ns >= cleared.gap_ns) begin
+          fail("clear race", $sformatf("line %s kept with ERROR_CLEAR sampled %0.3f ns after its last strobe edge, line %s cleared at %0.3f ns",
+               key_text(kept.line), kept.gap_ns, key_text(cleared.line), cleared.gap_ns));
+          return;
+        end
+        if (cleared.gap_ns - kept.gap_ns < core_period_ns)
+          break;
+        race.target_ns = (kept.gap_ns + cleared.gap_ns) / 2.0;
+      end else begin
+        race.target_ns = race.kept ? race.gap_ns + step_ns : race.gap_ns - step_ns;
+        step_ns *= 2.0;
+      end
+    end
+
+    if (!have_kept || !have_cleared || cleared.gap_ns - kept.gap_ns >= core_period_ns) begin
+      fail("clear race", $sformatf("no ERROR_CLEAR met an uncorrectable line in its own core cycle in %0d tries (closest gaps %0.3f ns kept, %0.3f ns cleared)",
+           RACE_TRIES, have_kept ? kept.gap_ns : 0.0, have_cleared ? cleared.gap_ns : 0.0));
+      return;
+    end
+    note($sformatf("ERROR_CLEAR in the core cycle of uncorrectable line %s after %0d tries: gap %0.3f ns, %0.3f ns short of the gap that put the clear one cycle after its line",
+         key_text(kept.line), tries, kept.gap_ns, cleared.gap_ns - kept.gap_ns));
+    if (kept.status[3] != 1'b1 || kept.address != line_address(kept.line))
+      fail("clear race", $sformatf("ERROR_CLEAR in the core cycle of uncorrectable line %s: STATUS 0x%08h, ECC_ADDRESS 0x%08h, expected STATUS[3] 1 and ECC_ADDRESS 0x%08h",
+           key_text(kept.line), kept.status, kept.address, line_address(kept.line)));
+    if (cleared.status[3] != 1'b0 || cleared.address != line_address(cleared.held_line))
+      fail("clear race", $sformatf("ERROR_CLEAR one core cycle after uncorrectable line %s: STATUS 0x%08h, ECC_ADDRESS 0x%08h, expected STATUS[3] 0 and ECC_ADDRESS 0x%08h of the line held before",
+           key_text(cleared.line), cleared.status, cleared.address, line_address(cleared.held_line)));
+  endtask
+
   task automatic test_ecc();
     bit [319:0] cases [$];
     bit [319:0] mask;
@@ -1105,11 +1444,13 @@
 
     power_on();
     program_and_init(register_plan::standard_timing());
+    check_ecc_capture("after init");
     for (int c = 1; c < CORES; c++) begin
       request_gap_percent[c] = 40;
       stimulus::random_traffic(c, 150, 50, 4'hF, 10, 0);
     end
 
+    // Case 3 is the first uncorrectable line
     cases.push_back(beat_mask(0, 5));
     cases.push_back(beat_mask(7, 35));
     cases.push_back(beat_mask(2, 31) | beat_mask(5, 16));
@@ -1121,14 +1462,24 @@
     foreach (cases[i]) begin
       inject_and_read(0, stimulus::private_key(0, i % RANKS, $urandom % BANKS), cases[i], i % 2 == 0);
       wait_drained(4'b0001, "ECC case");
-      if (i == 3 || i == 7) begin
-        queue_expect(REG_ECC_ADDRESS, scoreboard.expect_ecc_address);
-        registers_done();
-      end
+      check_ecc_capture($sformatf("after ECC case %0d", i));
     end
     wait_drained(4'hF, "ECC cases");
-    check_error_registers();
-    queue_expect(REG_ECC_ADDRESS, scoreboard.expect_ecc_address);
+    check_error_registers("ECC cases");
+    clear_errors();
+
+    note("ERROR_CLEAR, a clean line, then three uncorrectable lines in a row");
+    stimulus::push(0, 1'b0, stimulus::private_key(0, 0, 1));
+    wait_drained(4'b0001, "clean line");
+    check_ecc_capture("clean line after ERROR_CLEAR");
+    for (int i = 0; i < 3; i++)
+      inject_and_read(0, stimulus::private_key(0, i + 1, i), beat_mask(2*i + 1, 4, 30), 1'b0);
+    wait_drained(4'b0001, "three uncorrectable lines");
+    check_error_registers("three uncorrectable lines after ERROR_CLEAR");
+    check_ecc_capture("three uncorrectable lines after ERROR_CLEAR");
+
+    note("ERROR_CLEAR raised against an uncorrectable line");
+    clear_race_search();
     clear_errors();
 
     note("random single and double errors");
@@ -1145,8 +1496,8 @@
       inject_and_read(0, key, mask, $urandom % 2);
     end
     wait_drained(4'hF, "random ECC errors");
-    check_error_registers();
-    queue_expect(REG_ECC_ADDRESS, scoreboard.expect_ecc_address);
+    check_error_registers("random ECC errors");
+    check_ecc_capture("random ECC errors");
     clear_errors();
   endtask
 
--- a/tb/kulan_tb_pkg.sv
+++ b/tb/kulan_tb_pkg.sv
@@ -21,6 +21,8 @@
   localparam bit [7:0] REG_STROBE_ERRORS = 8'h0B;
   localparam bit [7:0] REG_ERROR_CLEAR = 8'h0C;
 
+  localparam bit [31:0] ECC_ADDRESS_RESET = 32'h0;
+
   typedef struct packed {
     bit [1:0]  rank;
     bit [1:0]  bank;
--- a/tb/reference_model.sv
+++ b/tb/reference_model.sv
@@ -118,7 +118,21 @@
     int expect_corrected;
     int expect_uncorrected;
     int expect_strobe;
-    bit [31:0] expect_ecc_address;
+    bit [31:0] expect_ecc_address = ECC_ADDRESS_RESET;
+
+    // STATUS[3]: ECC_ADDRESS holds a line captured since the core reset or the last ERROR_CLEAR
+    bit expect_ecc_held;
+    string ecc_address_source = "reset value";
+    string ecc_epoch = "the core reset";
+
+    // A read with a strobe fault may or may not be uncorrectable, which leaves STATUS[3] undefined
+    // until the next ERROR_CLEAR and ECC_ADDRESS until the next core reset
+    bit ecc_held_undefined;
+    bit ecc_address_undefined;
+
+    // READ of each injected line as the DRAM model takes it, and its last strobe edge at the pins
+    real injected_read_ns [line_key_t];
+    longint injected_edge_ps [line_key_t];
 
     int deepest_read;
     int deepest_write;
@@ -454,6 +468,10 @@
 
     function void read_burst_driven(line_key_t key, bit injected, injection_t inject, longint last_edge_ps);
       read_bursts.push_back('{key: key, injected: injected, inject: inject, last_edge_ps: last_edge_ps});
+      if (injected) begin
+        injected_read_ns[key] = $realtime;
+        injected_edge_ps[key] = last_edge_ps;
+      end
     endfunction
 
     // Expected words and errors of a line read from the DRAM with the given beat masks
@@ -536,6 +554,10 @@
       mask = '0;
       if (burst.injected) begin
         mask = burst.inject.beat_mask;
+        if (burst.inject.strobe_outcome != OUTCOME_CLEAN && (!expect_ecc_held || ecc_held_undefined)) begin
+          ecc_held_undefined = 1'b1;
+          ecc_address_undefined = 1'b1;
+        end
         case (burst.inject.strobe_outcome)
           OUTCOME_REALIGNED: begin
             expect_strobe++;
@@ -580,10 +602,7 @@
              core, id, key_text(read.key), is_shared(read.key) ? " (shared, no candidate matches)" : "",
              data, errors, expected_data, expected_errors));
       end
-      expect_corrected += corrected;
-      expect_uncorrected += uncorrected;
-      if (uncorrected > 0)
-        expect_ecc_address = line_address(read.key);
+      count_line(read.key, corrected, uncorrected);
 
       if (measure_from_ns >= 0.0 && burst.last_edge_ps / 1000.0 >= measure_from_ns && !burst.injected && same_line == 1) begin
         cycles = ($realtime - burst.last_edge_ps/1000.0) / core_period_ns;
@@ -597,6 +616,37 @@
       end
     endfunction
 
+    // Counters, and ECC_ADDRESS for the first uncorrectable line only
+    function void count_line(line_key_t key, int corrected, int uncorrected);
+      expect_corrected += corrected;
+      expect_uncorrected += uncorrected;
+      if (uncorrected > 0 && ecc_held_undefined) begin
+        expect_ecc_held = 1'b1;
+        ecc_held_undefined = 1'b0;
+        ecc_address_undefined = 1'b1;
+      end else if (uncorrected > 0 && !expect_ecc_held) begin
+        expect_ecc_address = line_address(key);
+        expect_ecc_held = 1'b1;
+        ecc_address_source = $sformatf("%s, the first uncorrectable line since %s", key_text(key), ecc_epoch);
+        ecc_address_undefined = 1'b0;
+      end
+    endfunction
+
+    // ERROR_CLEAR leaves ECC_ADDRESS as it is
+    function void error_clear();
+      expect_corrected = 0;
+      expect_uncorrected = 0;
+      expect_strobe = 0;
+      expect_ecc_held = 1'b0;
+      ecc_held_undefined = 1'b0;
+      ecc_epoch = "ERROR_CLEAR";
+    endfunction
+
+    // STATUS with the init bits given, queue parity error never expected
+    function bit [31:0] expected_status(bit init_done, bit init_busy);
+      return {28'h0, expect_ecc_held, 1'b0, init_busy, init_done};
+    endfunction
+
     // Everything in flight is lost with rst_core_n
     function void core_reset();
       for (int i = 0; i < CORES*IDS; i++)
@@ -632,6 +682,12 @@
       expect_corrected = 0;
       expect_uncorrected = 0;
       expect_strobe = 0;
+      expect_ecc_address = ECC_ADDRESS_RESET;
+      expect_ecc_held = 1'b0;
+      ecc_held_undefined = 1'b0;
+      ecc_address_undefined = 1'b0;
+      ecc_address_source = "reset value";
+      ecc_epoch = "the core reset";
     endfunction
 
     function int requests_in_flight();
