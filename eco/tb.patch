--- a/tb/impulse_canceller_tb.sv
+++ b/tb/impulse_canceller_tb.sv
@@ -886,7 +886,7 @@
     end
     started = 1;
     read_register(ADDR_ID, id);
-    if (id[31:8] !== 24'h4943_01)
+    if (id !== identifier(int'(id[7:0])))
       fail($sformatf("ID reads %08h", id));
     transform_width = int'(id[7:0]);
     if (transform_width < 12 || transform_width > 14)
@@ -1015,6 +1015,43 @@
     fail($sformatf("%s: irq not %0d after %0d hclk cycles", what, level, limit_cycles));
   endtask
 
+  // irq follows IRQ_STATUS and IRQ_ENABLE within IRQ_DELAY hclk cycles of a
+  // register write's end, and an abandon within IRQ_EVENT_DELAY of the
+  // fe_first that causes it
+  localparam int IRQ_DELAY       = 6;
+  localparam int IRQ_EVENT_DELAY = 10;
+
+  // irq must stay 0 while irq_quiet names the reason
+  string irq_quiet = "";
+
+  initial begin
+    forever begin
+      @(posedge bus_clock);
+      #(bus_period * 0.1);
+      if (started && irq_quiet != "" && irq !== 1'b0)
+        fail($sformatf("irq rose %s", irq_quiet));
+    end
+  end
+
+  task automatic hold_irq(bit level, int cycles, string what);
+    repeat (cycles) begin
+      @(posedge bus_clock);
+      if (irq !== level)
+        fail($sformatf("%s: irq %b", what, irq));
+    end
+  endtask
+
+  // Samples of a symbol that is cut before its end
+  function automatic symbol_record partial_symbol();
+    symbol_record symbol;
+    symbol = new(next_symbol_id++);
+    for (int n = 0; n < POINTS; n++) begin
+      symbol.sample_re[n] = rng.between(-600, 600);
+      symbol.sample_im[n] = rng.between(-600, 600);
+    end
+    return symbol;
+  endfunction
+
   // ==========================================================================
   // Runs
   // ==========================================================================
@@ -1353,7 +1390,7 @@
       if (!setup.active(k))
         carriers.push_back(k);
     contents[ADDR_ALPHA] = {24'h0, setup.alpha};
-    contents[ADDR_ID] = 32'h4943_0100 | 32'(transform_width);
+    contents[ADDR_ID] = identifier(transform_width);
     contents[ADDR_BUS_STATUS] = 32'h1;
     bus_cases.delete();
 
@@ -1462,7 +1499,7 @@
     setup.soft_shift -= 2;
 
     // Identity and reset values
-    expect_register(ADDR_ID, 32'h4943_0100 | 32'(transform_width), 32'hFFFF_FFFF, "ID");
+    expect_register(ADDR_ID, identifier(transform_width), 32'hFFFF_FFFF, "ID");
     expect_register(ADDR_BUS_STATUS, 1, 32'hFFFF_FFFF, "BUS_STATUS");
     check_reset_values("after reset");
 
@@ -1486,14 +1523,14 @@
     write_register(ADDR_SHIFTS, 32'h002A_150A);
     expect_register(ADDR_SHIFTS, 32'h002A_150A, 32'hFFFF_FFFF, "SHIFTS");
     write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
-    expect_register(ADDR_IRQ_ENABLE, 32'h3, 32'hFFFF_FFFF, "IRQ_ENABLE");
+    expect_register(ADDR_IRQ_ENABLE, IRQ_FIELDS, 32'hFFFF_FFFF, "IRQ_ENABLE");
 
     // Read-only registers ignore writes
     addr = '{ADDR_ID, ADDR_BUS_STATUS, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_SYMBOL_COUNT,
              ADDR_OVERRUN_COUNT, ADDR_IMPULSE_COUNT, ADDR_EXPONENTS, ADDR_ABANDON_COUNT};
     foreach (addr[i])
       write_register(addr[i], 32'hFFFF_FFFF);
-    expect_register(ADDR_ID, 32'h4943_0100 | 32'(transform_width), 32'hFFFF_FFFF, "ID after write");
+    expect_register(ADDR_ID, identifier(transform_width), 32'hFFFF_FFFF, "ID after write");
     expect_register(ADDR_BUS_STATUS, 1, 32'hFFFF_FFFF, "BUS_STATUS after write");
     write_register(ADDR_CTRL, 0);
     write_register(ADDR_ALPHA, 32'h40);
@@ -1659,6 +1696,8 @@
     // Interrupt enable and level
     write_register(ADDR_IRQ_ENABLE, 32'h2);
     wait_irq(0, 30, "irq with SYMBOL_DONE masked");
+    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
+    hold_irq(0, IRQ_DELAY, "irq with only ABANDON enabled");
     write_register(ADDR_IRQ_ENABLE, 32'h1);
     wait_irq(1, 30, "irq with SYMBOL_DONE enabled");
 
@@ -1812,16 +1851,24 @@
     watchdog_ns = 2.5e6;
     start_bench(1);
     load_tables(0);
+    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
     write_register(ADDR_CTRL, 32'h1);
     a = make_symbol();
     b = make_symbol();
     c = make_symbol();
+
+    // A cut symbol ahead of a sets ABANDON, the one interrupt enabled
+    send_symbol(partial_symbol(), 100);
     send_symbol(a);
     send_symbol(b);
     send_symbol(c);
     expect_symbol(a);
     expect_symbol(b);
     wait_outputs(1, 200000.0, "first symbol");
+    expect_register(ADDR_IRQ_STATUS, IRQ_ABANDON, ~IRQ_SYMBOL_DONE, "IRQ_STATUS before rst_n");
+    expect_register(ADDR_ABANDON_COUNT, 1, 32'hFFFF_FFFF, "ABANDON_COUNT before rst_n");
+    if (irq !== 1'b1)
+      fail("irq not 1 with ABANDON set and enabled");
 
     // rst_n with a window read pending, b in process, c in assembly
     wait_sample_taken(c.id, 300);
@@ -1845,12 +1892,18 @@
       fail($sformatf("access during rst_n ended after %0d hclk cycles", hclk_cycle - asserted));
     if (rst_n)
       fail("rst_n released before the second access ended");
-    expect_register(ADDR_ID, 32'h4943_0100 | 32'(transform_width), 32'hFFFF_FFFF, "ID during rst_n");
+    if (irq !== 1'b0)
+      fail("irq still 1 during rst_n");
+    expect_register(ADDR_ID, identifier(transform_width), 32'hFFFF_FFFF, "ID during rst_n");
     expect_register(ADDR_BUS_STATUS, 0, 32'hFFFF_FFFF, "BUS_STATUS during rst_n");
     release_core_with_access(60, "long rst_n");
     wait_core_ready();
     check_reset_values("after rst_n");
 
+    // The symbol that rst_n cut in assembly is never counted
+    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
+    irq_quiet = "after rst_n cut a symbol in assembly";
+
     // Tables reloaded while a symbol arrives with RUN at 0
     d = make_symbol();
     send_symbol(d);
@@ -1870,6 +1923,7 @@
     wait_outputs(3, 300000.0, "symbols after rst_n");
     wait_idle(20000.0, "symbols after rst_n");
     check_counts(2, 0, 0, "after rst_n");
+    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after rst_n");
     check_symbol_status(f, "symbol after rst_n");
 
     // Minimum-length rst_n during the soft output, with the bus busy
@@ -1901,6 +1955,7 @@
     check_counts(1, 0, 0, "after the minimum rst_n");
     check_symbol_status(h, "symbol after the minimum rst_n");
     check_decisions(h, 0, 31);
+    irq_quiet = "";
   endtask
 
   // --------------------------------------------------------------------------
@@ -1934,7 +1989,9 @@
     watchdog_ns = 2.5e6;
     start_bench(1);
     load_tables(0);
+    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
     write_register(ADDR_CTRL, 32'h1);
+    irq_quiet = "after fe_rst_n cut a symbol in assembly";
     for (int i = 0; i < 9; i++)
       symbols.push_back(make_symbol());
 
@@ -1970,6 +2027,8 @@
     wait_outputs(5, 400000.0, "reset_front");
     wait_idle(20000.0, "reset_front");
     check_counts(5, 0, 0, "reset_front");
+    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after fe_rst_n cuts");
+    irq_quiet = "";
     check_symbol_status(symbols[8], "last symbol");
     check_decisions(symbols[8], 0, 31);
   endtask
@@ -1986,14 +2045,20 @@
     watchdog_ns = 2.0e6;
     start_bench(1);
     load_tables(1);
+    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
     write_register(ADDR_CTRL, 32'h1);
     if (setup.active(100))
       fail("carrier 100 must be off in this run");
+
+    // ABANDON set and enabled ahead of the bus resets
+    send_symbol(partial_symbol(), 100);
     for (int i = 0; i < 4; i++) begin
       symbols.push_back(make_symbol());
       send_symbol(symbols[i]);
       expect_symbol(symbols[i]);
     end
+    wait_sample_taken(symbols[0].id, 0);
+    wait_irq(1, IRQ_EVENT_DELAY, "ABANDON interrupt");
     word100 = setup.channel_word(100);
 
     for (int delay = 0; delay < 8; delay++) begin
@@ -2019,6 +2084,7 @@
       bus_wait(first);
       if (!bus_ok(first) || bus_accept_cycle[first % BUS_SLOTS] != bus_release_cycle)
         fail("write in the first cycle after hresetn");
+      wait_irq(1, IRQ_DELAY, "irq after hresetn with ABANDON set");
       expect_register(tone_address(100 + delay), {16'h0, spare[15:0]}, 32'hFFFF_FFFF,
                       "tone word written after hresetn");
       read_register(channel_address(100), readback);
@@ -2040,7 +2106,9 @@
       if (data[k] !== expected)
         fail($sformatf("channel word %0d reads %08h, expected %08h", k, data[k], expected));
     end
-    check_counts(4, 0, 0, "reset_bus");
+    check_counts(4, 0, 1, "reset_bus");
+    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE | IRQ_ABANDON, 32'hFFFF_FFFF, "IRQ_STATUS after hresetn");
+    expect_register(ADDR_IRQ_ENABLE, IRQ_ABANDON, 32'hFFFF_FFFF, "IRQ_ENABLE after hresetn");
     check_symbol_status(symbols[3], "last symbol");
   endtask
 
@@ -2113,18 +2181,122 @@
   // resync: misplaced fe_first in both buffers, overrun, resynchronization
   // --------------------------------------------------------------------------
 
+  // Clearing writes of ABANDON against abandons. The bench's fe_clk period
+  // is exactly twice that of hclk, which would hold fe_first at one distance
+  // from the hclk edges, so the sweep lengthens it by SWEEP_DRIFT and the
+  // repeats of each offset walk across one hclk period.
+  localparam int  SWEEP_SAMPLE_DELAY = 4;
+  localparam int  SWEEP_FIRST_DELAY  = 5;
+  localparam int  SWEEP_LAST_DELAY   = 12;
+  localparam int  SWEEP_REPEATS      = 10;
+  localparam real SWEEP_DRIFT        = 0.0625;
+
+  // One trial from an fe_clk edge: the write is posted 'write_delay' hclk
+  // cycles and the cutting symbol 'sample_delay' fe_clk cycles later.
+  // Returns the time from the write's address phase to the fe_first being
+  // taken, and whether ABANDON was set afterwards.
+  task automatic abandon_clear_trial(int write_delay, int sample_delay, output realtime separation,
+                                     output bit kept);
+    symbol_record cut;
+    realtime write_time;
+    realtime first_time;
+    logic [31:0] status;
+    int id;
+    cut = partial_symbol();
+    #(sample_period * 0.5);
+    fork
+      begin
+        repeat (write_delay)
+          @(posedge bus_clock);
+        #(bus_period * 0.5);
+        id = bus_post(ADDR_IRQ_STATUS, 1, IRQ_ABANDON);
+        while (!bus_accepted[id % BUS_SLOTS])
+          @(posedge bus_clock);
+        write_time = $realtime;
+      end
+      begin
+        repeat (sample_delay)
+          @(posedge sample_clock);
+        #(sample_period * 0.5);
+        send_symbol(cut, 2);
+        wait_sample_taken(cut.id, 0);
+        first_time = $realtime;
+      end
+    join
+    bus_wait(id);
+    if (!bus_ok(id))
+      fail("clearing write of ABANDON ended with ERROR");
+    wait_samples_sent();
+    repeat (4)
+      @(posedge bus_clock);
+    read_register(ADDR_IRQ_STATUS, status);
+    if ((status & ~IRQ_FIELDS) != 0)
+      fail($sformatf("IRQ_STATUS reads %08h", status));
+    separation = first_time - write_time;
+    kept = status[2];
+  endtask
+
+  // ABANDON stays set when the abandon comes in the clearing write's own
+  // core cycle or later. As the fe_first comes later against the write, the
+  // outcome must therefore not fall from set back to clear, beyond the one
+  // clk period in which the clock phases decide, and both outcomes must
+  // occur, or the sweep missed the write.
+  task automatic abandon_clear_sweep(output int trials);
+    realtime separation;
+    realtime latest_cleared;
+    realtime earliest_kept;
+    real period;
+    bit kept;
+    int kept_count;
+    latest_cleared = -1.0e9;
+    earliest_kept = 1.0e9;
+    kept_count = 0;
+    trials = 0;
+    period = fe_clk_period;
+    fe_clk_period = period + SWEEP_DRIFT;
+    send_symbol(partial_symbol(), 2);
+    for (int delay = SWEEP_FIRST_DELAY; delay <= SWEEP_LAST_DELAY; delay++)
+      repeat (SWEEP_REPEATS) begin
+        wait_samples_sent();
+        repeat (2)
+          @(posedge sample_clock);
+        abandon_clear_trial(delay, SWEEP_SAMPLE_DELAY, separation, kept);
+        trials++;
+        if (kept) begin
+          kept_count++;
+          if (separation < earliest_kept)
+            earliest_kept = separation;
+        end else if (separation > latest_cleared) begin
+          latest_cleared = separation;
+        end
+      end
+    fe_clk_period = period;
+    if (kept_count == 0 || kept_count == trials)
+      fail($sformatf("abandon sweep: ABANDON kept in %0d of %0d trials, so the sweep misses the write",
+                     kept_count, trials));
+    if (latest_cleared > earliest_kept + clk_period)
+      fail($sformatf("abandon sweep: ABANDON cleared with fe_first %0.1f ns after the write but kept at %0.1f ns",
+                     latest_cleared, earliest_kept));
+    note($sformatf("abandon sweep: ABANDON kept in %0d of %0d trials, cleared up to %0.1f ns, kept from %0.1f ns",
+                   kept_count, trials, latest_cleared, earliest_kept));
+  endtask
+
   task automatic run_resync();
     symbol_record symbols[$];
+    symbol_record enabled;
+    symbol_record closing;
     int dropped;
+    int trials;
     watchdog_ns = 2.5e6;
     start_bench(1);
     load_tables(0);
-    write_register(ADDR_IRQ_ENABLE, 32'h2);
+    write_register(ADDR_IRQ_ENABLE, IRQ_OVERRUN);
     write_register(ADDR_CTRL, 32'h1);
     for (int i = 0; i < 12; i++)
       symbols.push_back(make_symbol());
 
-    // Cut by the next fe_first in buffer 0, 1, 0
+    // Cut by the next fe_first in buffer 0, 1, 0, with ABANDON masked
+    irq_quiet = "with only OVERRUN enabled";
     send_symbol(symbols[0], 150);
     send_symbol(symbols[1]);
     expect_symbol(symbols[1]);
@@ -2137,7 +2309,29 @@
     wait_outputs(3, 400000.0, "symbols after misplaced fe_first");
     wait_idle(20000.0, "symbols after misplaced fe_first");
     check_counts(3, 0, 3, "misplaced fe_first");
-    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h2, "no OVERRUN yet");
+    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE | IRQ_ABANDON, 32'hFFFF_FFFF,
+                    "IRQ_STATUS after misplaced fe_first");
+    irq_quiet = "";
+
+    // ABANDON enabled while set, then cleared
+    write_register(ADDR_IRQ_ENABLE, IRQ_OVERRUN | IRQ_ABANDON);
+    wait_irq(1, IRQ_DELAY, "irq with ABANDON enabled");
+    write_register(ADDR_IRQ_STATUS, IRQ_ABANDON);
+    wait_irq(0, IRQ_DELAY, "irq after ABANDON cleared");
+    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after ABANDON cleared");
+
+    // An abandon with ABANDON enabled
+    enabled = make_symbol();
+    send_symbol(partial_symbol(), 200);
+    send_symbol(enabled);
+    expect_symbol(enabled);
+    wait_sample_taken(enabled.id, 0);
+    wait_irq(1, IRQ_EVENT_DELAY, "irq after an abandon with ABANDON enabled");
+    write_register(ADDR_IRQ_STATUS, IRQ_ABANDON);
+    wait_irq(0, IRQ_DELAY, "irq after the new ABANDON cleared");
+    wait_outputs(4, 200000.0, "symbol after an enabled abandon");
+    wait_idle(20000.0, "symbol after an enabled abandon");
+    check_counts(4, 0, 4, "enabled abandon");
 
     // No guard: the buffers overrun; then the stream resynchronizes
     allow_skips = 1;
@@ -2159,14 +2353,30 @@
     note($sformatf("%0d of 4 symbols without guard dropped", dropped));
     if (dropped == 0)
       fail("no overrun without guard");
-    check_counts(symbols_output, dropped, 3, "resync");
+    check_counts(symbols_output, dropped, 4, "resync");
     if (output_symbols[output_symbols.size() - 1].id != symbols[11].id
         || output_symbols[output_symbols.size() - 2].id != symbols[10].id)
       fail("no resynchronization");
-    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'h2, "OVERRUN");
+    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE | IRQ_OVERRUN, 32'hFFFF_FFFF, "OVERRUN");
     wait_irq(1, 30, "OVERRUN interrupt");
     check_symbol_status(symbols[11], "last symbol");
     check_decisions(symbols[11], 0, 31);
+
+    // Clearing writes against abandons, then a whole symbol cuts the last
+    abandon_clear_sweep(trials);
+    closing = make_symbol();
+    send_symbol(closing);
+    expect_symbol(closing);
+    wait_outputs(symbols_output + 1, 200000.0, "symbol after the abandon sweep");
+    wait_idle(20000.0, "symbol after the abandon sweep");
+    check_counts(symbols_output, dropped, 4 + trials + 1, "abandon sweep");
+    check_symbol_status(closing, "symbol after the abandon sweep");
+
+    // Every field set, then all cleared by one write of all ones
+    expect_register(ADDR_IRQ_STATUS, IRQ_FIELDS, 32'hFFFF_FFFF, "IRQ_STATUS with every event");
+    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
+    wait_irq(0, IRQ_DELAY, "irq after IRQ_STATUS cleared");
+    expect_register(ADDR_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after all ones");
   endtask
 
   // --------------------------------------------------------------------------
@@ -2373,7 +2583,7 @@
       fail("fe_ready not high after the power-on resets in test mode");
 
     // Bus transfers on clk, with hclk held low
-    expect_register(ADDR_ID, 32'h4943_0100 | 32'(transform_width), 32'hFFFF_FFFF, "ID in test mode");
+    expect_register(ADDR_ID, identifier(transform_width), 32'hFFFF_FFFF, "ID in test mode");
     write_register(ADDR_ALPHA, 32'h5A);
     expect_register(ADDR_ALPHA, 32'h5A, 32'hFFFF_FFFF, "ALPHA in test mode");
     expect_error(bus_post(13'h1800, 0), "reserved read in test mode");
