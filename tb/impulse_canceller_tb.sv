// ============================================================================
// impulse_canceller_tb.sv  Self-checking testbench of the canceller
// ============================================================================

`timescale 1ns / 1ps

module impulse_canceller_tb;

  import canceller_model_pkg::*;
  import canceller_tb_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        fe_clk = 1'b0;
  logic        fe_rst_n = 1'b1;
  logic        fe_valid = 1'b0;
  wire         fe_ready;
  logic        fe_first = 1'b0;
  logic [11:0] fe_data_i = '0;
  logic [11:0] fe_data_q = '0;
  wire         soft_valid;
  logic        soft_ready = 1'b0;
  wire  [31:0] soft_data;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        hsel = 1'b0;
  logic [12:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  // hready follows the slave in data phase, this block or a second slave
  // that the bench models
  bit   other_phase = 0;
  logic other_ready = 1'b1;

  assign hready = other_phase ? other_ready : hreadyout;

  impulse_canceller dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .fe_clk     (fe_clk),
    .fe_rst_n   (fe_rst_n),
    .fe_valid   (fe_valid),
    .fe_ready   (fe_ready),
    .fe_first   (fe_first),
    .fe_data_i  (fe_data_i),
    .fe_data_q  (fe_data_q),
    .soft_valid (soft_valid),
    .soft_ready (soft_ready),
    .soft_data  (soft_data),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .hrdata     (hrdata),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [12:0] ADDR_ID            = 13'h000;
  localparam logic [12:0] ADDR_BUS_STATUS    = 13'h004;
  localparam logic [12:0] ADDR_CTRL          = 13'h010;
  localparam logic [12:0] ADDR_ALPHA         = 13'h014;
  localparam logic [12:0] ADDR_SHIFTS        = 13'h018;
  localparam logic [12:0] ADDR_STATUS        = 13'h020;
  localparam logic [12:0] ADDR_IRQ_STATUS    = 13'h024;
  localparam logic [12:0] ADDR_IRQ_ENABLE    = 13'h028;
  localparam logic [12:0] ADDR_SYMBOL_COUNT  = 13'h030;
  localparam logic [12:0] ADDR_OVERRUN_COUNT = 13'h034;
  localparam logic [12:0] ADDR_IMPULSE_COUNT = 13'h038;
  localparam logic [12:0] ADDR_EXPONENTS     = 13'h03C;
  localparam logic [12:0] ADDR_ABANDON_COUNT = 13'h044;
  localparam logic [12:0] ADDR_CHANNEL       = 13'h800;
  localparam logic [12:0] ADDR_TONE          = 13'h1000;

  function automatic logic [12:0] channel_address(int k);
    return ADDR_CHANNEL + 13'(4 * k);
  endfunction

  function automatic logic [12:0] tone_address(int j);
    return ADDR_TONE + 13'(4 * j);
  endfunction

  // ==========================================================================
  // Run control and failures
  // ==========================================================================

  string        test_name = "workload";
  // Draws of later cases, apart from rng so that earlier cases keep theirs
  random_source scramble_rng;
  real          clk_period = 8.695;
  real          hclk_period = 20.0;
  real          fe_clk_period = 40.0;
  real          bus_period = 20.0;
  real          sample_period = 40.0;
  int           seed = 1;
  int           transform_width = 12;
  random_source rng;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, %0.1f ns)", reason, test_name, $realtime);
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0.1f ns] %s", $realtime, text);
  endfunction

  // ==========================================================================
  // Clocks, asynchronous to each other
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", clk_period))
      note($sformatf("clk period %0.3f ns", clk_period));
    rng = new(longint'(seed));
    burst_rng = new(longint'(seed) + 1000);
    scramble_rng = new(longint'(seed) + 2000);

    // Test mode: hclk and fe_clk stay low, so the bus and the front end
    // can only work if their trees run from clk
    if (test_name == "test_mode") begin
      test_mode = 1'b1;
      bus_period = clk_period;
      sample_period = clk_period;
    end

    fork
      begin
        #1.1;
        forever #(clk_period / 2.0) clk = ~clk;
      end
      if (!test_mode) begin
        #3.7;
        forever #(hclk_period / 2.0) hclk = ~hclk;
      end
      if (!test_mode) begin
        #6.3;
        forever #(fe_clk_period / 2.0) fe_clk = ~fe_clk;
      end
    join_none
  end

  // Clocks of the bench's bus and sample drivers, as the block's hclk and
  // fe_clk trees see them
  wire bus_clock = test_mode ? clk : hclk;
  wire sample_clock = test_mode ? clk : fe_clk;

  longint clk_cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  always @(posedge bus_clock)
    hclk_cycle <= hclk_cycle + 1;

  // Watchdog
  real watchdog_ns = 3.0e6;

  initial begin
    #1;
    while ($realtime < watchdog_ns)
      #1000;
    fail("watchdog: run did not finish");
  end

  // Outputs are judged only after the first reset has acted
  bit started = 0;

  // ==========================================================================
  // Soft output monitor and checker
  // ==========================================================================

  // soft_ready: 0 held high, 1 random, 2 held low, 3 bursts of 12 to 40
  // cycles low between 1 to 6 cycles high
  int              soft_ready_mode = 0;
  random_source    burst_rng;
  bit              burst_high = 0;
  int              burst_left = 0;
  bit              soft_held = 0;
  logic [31:0]     soft_held_data = '0;
  symbol_record    expected_symbols[$];
  symbol_record    output_symbols[$];
  int unsigned     soft_group[$];
  bit              allow_skips = 0;
  bit              ignore_soft = 0;
  int              skipped_symbols = 0;
  int              symbols_output = 0;
  longint          soft_words_taken = 0;
  longint          soft_group_start = 0;
  longint          soft_low_cycle = -100000;

  // Pace of the soft output: soft_ready high from PASS_LEAD core cycles
  // before a symbol's first word, and window accesses that end from
  // PACE_MARGIN core cycles before its first word to as many after its last
  localparam int   PASS_LEAD   = 600;
  localparam int   PACE_MARGIN = 40;
  symbol_record    paced_symbols[$];
  longint          window_end_core[$];
  int              paced_count = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(clk_period * 0.25);
      if (started) begin
        if (!rst_n) begin
          if (soft_valid !== 1'b0)
            fail("soft_valid is not 0 during rst_n");
          soft_held = 0;
          if (soft_group.size() > 0)
            flush_soft_group();
        end else if (soft_held) begin
          if (soft_valid !== 1'b1)
            fail("soft_valid fell before the word was taken");
          if (soft_data !== soft_held_data)
            fail($sformatf("soft_data changed while stalled: %08h to %08h", soft_held_data, soft_data));
        end
      end
      case (soft_ready_mode)
        0: soft_ready = 1'b1;
        1: soft_ready = rng.below(2) == 0;
        3: begin
          if (burst_left == 0) begin
            burst_high = !burst_high;
            burst_left = burst_high ? burst_rng.between(1, 6) : burst_rng.between(12, 40);
          end
          burst_left--;
          soft_ready = burst_high;
        end
        default: soft_ready = 1'b0;
      endcase
      if (!soft_ready)
        soft_low_cycle = clk_cycle;
      if (started && rst_n && soft_valid === 1'b1 && soft_ready) begin
        take_soft_word(soft_data, clk_cycle + 1);
        soft_held = 0;
      end else begin
        soft_held = started && rst_n && soft_valid === 1'b1;
      end
      soft_held_data = soft_data;
    end
  end

  function automatic void take_soft_word(int unsigned word, longint cycle);
    symbol_record head;
    soft_words_taken++;
    if (ignore_soft)
      return;
    if (expected_symbols.size() == 0)
      fail($sformatf("soft word %08h with no symbol expected", word));
    head = expected_symbols[0];
    if (soft_group.size() == 0)
      soft_group_start = cycle;
    soft_group.push_back(word);
    if (!allow_skips && !head.has_alternative) begin
      int index;
      index = soft_group.size() - 1;
      if (word != head.result.soft_words[index])
        fail($sformatf("symbol %0d soft word %0d (carrier %0d): expected %08h, got %08h",
                       head.id, index, head.carrier_of_word[index],
                       head.result.soft_words[index], word));
    end
    if (soft_group.size() == head.word_count())
      match_soft_group(cycle);
  endfunction

  function automatic void match_soft_group(longint cycle);
    int limit;
    int difference;
    limit = allow_skips ? expected_symbols.size() : 1;
    for (int candidate = 0; candidate < limit; candidate++) begin
      symbol_record symbol;
      symbol = expected_symbols[candidate];
      if (symbol.word_count() == soft_group.size() && symbol.matches_words(soft_group, difference)) begin
        for (int i = 0; i < candidate; i++) begin
          note($sformatf("symbol %0d was dropped", expected_symbols[0].id));
          void'(expected_symbols.pop_front());
        end
        skipped_symbols += candidate;
        void'(expected_symbols.pop_front());
        symbol.first_word_cycle = soft_group_start;
        symbol.last_word_cycle = cycle;
        symbol.received_words = soft_group;
        if (symbol.last_sample_cycle >= 0)
          symbol.latency = int'(cycle - (symbol.last_sample_cycle + 1));
        if (soft_low_cycle < soft_group_start - PASS_LEAD)
          paced_symbols.push_back(symbol);
        output_symbols.push_back(symbol);
        symbols_output++;
        soft_group.delete();
        note($sformatf("symbol %0d output correct, latency %0d cycles", symbol.id, symbol.latency));
        return;
      end
    end
    void'(expected_symbols[0].matches_words(soft_group, difference));
    if (difference < 0)
      difference = 0;
    fail($sformatf("symbol %0d soft word %0d (carrier %0d): expected %08h, got %08h",
                   expected_symbols[0].id, difference,
                   expected_symbols[0].carrier_of_word[difference],
                   expected_symbols[0].result.soft_words[difference], soft_group[difference]));
  endfunction

  // Words of a symbol cut by rst_n must be a prefix of an expected symbol
  function automatic void flush_soft_group();
    symbol_record head;
    if (ignore_soft || expected_symbols.size() == 0) begin
      soft_group.delete();
      return;
    end
    head = expected_symbols[0];
    foreach (soft_group[i])
      if (soft_group[i] != head.result.soft_words[i]
          && !(head.has_alternative && soft_group[i] == head.alternative.soft_words[i]))
        fail($sformatf("symbol %0d soft word %0d before rst_n: expected %08h, got %08h",
                       head.id, i, head.result.soft_words[i], soft_group[i]));
    note($sformatf("symbol %0d cut by rst_n after %0d words", head.id, soft_group.size()));
    soft_group.delete();
  endfunction

  // The last decision pass takes one carrier a cycle, and each window access
  // stalls it by one cycle at most. With soft_ready high through the pass,
  // the words of a symbol therefore span its carriers plus at most one cycle
  // for each window access that ends near them.
  initial begin
    forever begin
      @(posedge clk);
      while (paced_symbols.size() > 0
             && clk_cycle > paced_symbols[0].last_word_cycle + PACE_MARGIN) begin
        symbol_record symbol;
        int carriers;
        int extra;
        int accesses;
        symbol = paced_symbols.pop_front();
        carriers = symbol.carrier_of_word[symbol.word_count() - 1] - symbol.carrier_of_word[0];
        extra = int'(symbol.last_word_cycle - symbol.first_word_cycle) - carriers;
        accesses = 0;
        foreach (window_end_core[i])
          if (window_end_core[i] >= symbol.first_word_cycle - PACE_MARGIN
              && window_end_core[i] <= symbol.last_word_cycle + PACE_MARGIN)
            accesses++;
        if (extra < 0 || extra > accesses)
          fail($sformatf("symbol %0d: soft words span %0d carriers in %0d cycles with %0d window accesses",
                         symbol.id, carriers, carriers + extra, accesses));
        note($sformatf("symbol %0d: soft words span %0d carriers in %0d cycles with %0d window accesses",
                       symbol.id, carriers, carriers + extra, accesses));
        paced_count++;
      end
    end
  end

  // ==========================================================================
  // Output timing: outputs change only at a rising edge of their clock
  // ==========================================================================

  // Each group is sampled after the rising edge and again after the falling
  // edge. A reset asserted in between clears outputs at once, so a cycle in
  // which a reset was low at either point is not judged.
  initial begin
    forever begin
      logic [34:0] after_rise;
      bit          reset_high;
      @(posedge bus_clock);
      #(bus_period * 0.1);
      after_rise = {hreadyout, hresp, irq, hrdata};
      reset_high = hresetn;
      @(negedge bus_clock);
      #(bus_period * 0.1);
      if (started && reset_high && hresetn && {hreadyout, hresp, irq, hrdata} !== after_rise)
        fail($sformatf("AHB outputs changed after the falling edge: %09h to %09h", after_rise,
                       {hreadyout, hresp, irq, hrdata}));
    end
  end

  initial begin
    forever begin
      logic after_rise;
      bit   reset_high;
      @(posedge sample_clock);
      #(sample_period * 0.1);
      after_rise = fe_ready;
      reset_high = fe_rst_n && rst_n;
      @(negedge sample_clock);
      #(sample_period * 0.1);
      if (started && reset_high && fe_rst_n && rst_n && fe_ready !== after_rise)
        fail($sformatf("fe_ready changed after the falling edge: %b to %b", after_rise, fe_ready));
    end
  end

  initial begin
    forever begin
      logic [32:0] after_rise;
      bit          reset_high;
      @(posedge clk);
      #(clk_period * 0.1);
      after_rise = {soft_valid, soft_data};
      reset_high = rst_n;
      @(negedge clk);
      #(clk_period * 0.1);
      if (started && reset_high && rst_n && {soft_valid, soft_data} !== after_rise)
        fail($sformatf("soft output changed after the falling edge: %09h to %09h", after_rise,
                       {soft_valid, soft_data}));
    end
  end

  // ==========================================================================
  // Front-end driver: one sample every two fe_clk cycles
  // ==========================================================================

  typedef struct {
    int re;
    int im;
    bit first;
    int symbol;
    int index;
    int gap;
  } sample_item_t;

  sample_item_t    fe_queue[$];
  sample_item_t    fe_current;
  bit              fe_holding = 0;
  int              fe_gap = 0;
  symbol_record    symbol_table[int];
  int              last_sample_taken_symbol = -1;
  int              last_sample_taken_index = -1;

  initial begin
    forever begin
      @(posedge sample_clock);
      #(sample_period * 0.2);
      if (started && (!fe_rst_n || !rst_n) && fe_ready !== 1'b0)
        fail("fe_ready is not 0 while a FIFO side is in reset");
      if (!fe_holding) begin
        if (fe_gap > 0) begin
          fe_gap--;
        end else if (fe_queue.size() > 0) begin
          fe_current = fe_queue.pop_front();
          fe_holding = 1;
        end
      end
      fe_valid = fe_holding;
      fe_first = fe_holding && fe_current.first;
      fe_data_i = fe_holding ? 12'(fe_current.re) : 12'(rng.next());
      fe_data_q = fe_holding ? 12'(fe_current.im) : 12'(rng.next());
      if (fe_holding && fe_ready === 1'b1) begin
        fe_holding = 0;
        fe_gap = fe_current.gap;
        last_sample_taken_symbol = fe_current.symbol;
        last_sample_taken_index = fe_current.index;
        if (fe_current.index == POINTS - 1 && symbol_table.exists(fe_current.symbol))
          record_last_sample(fe_current.symbol);
      end
    end
  end

  task automatic record_last_sample(int symbol);
    fork
      begin
        @(posedge sample_clock);
        symbol_table[symbol].last_sample_cycle = clk_cycle;
      end
    join_none
  endtask

  // Samples 0 to length-1 of a symbol; gap 1 gives the real rate
  function automatic void send_symbol(symbol_record symbol, int length = SYMBOL_LENGTH,
                                      int gap = 1, bit first = 1);
    symbol_table[symbol.id] = symbol;
    for (int n = 0; n < length; n++) begin
      sample_item_t item;
      item.re = symbol.sample_re[n % SYMBOL_LENGTH];
      item.im = symbol.sample_im[n % SYMBOL_LENGTH];
      item.first = first && n == 0;
      item.symbol = symbol.id;
      item.index = n;
      item.gap = gap;
      fe_queue.push_back(item);
    end
  endfunction

  // Samples without fe_first, as the front end sends between symbols
  function automatic void send_filler(int count);
    for (int n = 0; n < count; n++) begin
      sample_item_t item;
      item.re = rng.between(-40, 40);
      item.im = rng.between(-40, 40);
      item.first = 0;
      item.symbol = -1;
      item.index = SYMBOL_LENGTH + n;
      item.gap = 1;
      fe_queue.push_back(item);
    end
  endfunction

  task automatic wait_samples_sent();
    while (fe_queue.size() > 0 || fe_holding)
      @(posedge sample_clock);
  endtask

  // Wait until sample 'index' of a symbol has been taken
  task automatic wait_sample_taken(int symbol, int index);
    while (!(last_sample_taken_symbol == symbol && last_sample_taken_index >= index))
      @(posedge sample_clock);
  endtask

  // ==========================================================================
  // AHB-Lite master, pipelined
  // ==========================================================================

  typedef struct {
    int          id;
    logic [12:0] addr;
    bit          write;
    logic [31:0] wdata;
    logic [2:0]  size;
    bit          other;
    int          stretch;
    int          idle_cycles;
  } bus_request_t;

  localparam int BUS_SLOTS = 4096;

  bus_request_t bus_queue[$];
  bus_request_t bus_address;
  bus_request_t bus_data;
  bit           bus_address_valid = 0;
  bit           bus_data_valid = 0;
  int           bus_waits = 0;
  int           bus_other_waits = 0;
  bit           bus_error_first = 0;
  int           bus_next_id = 0;
  int           bus_reset_cycles = 0;
  bit           bus_done[BUS_SLOTS];
  logic [12:0]  bus_target[BUS_SLOTS];
  bit           bus_accepted[BUS_SLOTS];
  bit           bus_error[BUS_SLOTS];
  bit           bus_lost[BUS_SLOTS];
  logic [31:0]  bus_rdata[BUS_SLOTS];
  int           bus_wait_states[BUS_SLOTS];
  longint       bus_done_cycle[BUS_SLOTS];
  longint       bus_accept_cycle[BUS_SLOTS];
  // The same moments in core cycles
  longint       bus_done_core[BUS_SLOTS];
  longint       bus_accept_core[BUS_SLOTS];
  longint       bus_release_cycle = 0;
  bit           bus_reset_seen = 0;
  int           bus_cases[string];

  initial begin
    for (int i = 0; i < BUS_SLOTS; i++) begin
      bus_done[i] = 0;
      bus_target[i] = '0;
      bus_accepted[i] = 0;
      bus_error[i] = 0;
      bus_lost[i] = 0;
      bus_rdata[i] = '0;
      bus_wait_states[i] = 0;
      bus_done_cycle[i] = 0;
      bus_accept_cycle[i] = 0;
      bus_done_core[i] = 0;
      bus_accept_core[i] = 0;
    end
    bus_address = '{default: 0};
    bus_data = '{default: 0};
    forever begin
      @(posedge bus_clock);
      #(bus_period * 0.2);
      bus_step();
    end
  end

  function automatic void bus_lose_in_flight();
    if (bus_address_valid)
      bus_finish(bus_address.id, 1, 1, '0);
    if (bus_data_valid)
      bus_finish(bus_data.id, 1, 1, '0);
    bus_address_valid = 0;
    bus_data_valid = 0;
    bus_waits = 0;
    bus_error_first = 0;
  endfunction

  function automatic void bus_finish(int id, bit error, bit lost, logic [31:0] data);
    int slot;
    slot = id % BUS_SLOTS;
    bus_error[slot] = error;
    bus_lost[slot] = lost;
    bus_rdata[slot] = data;
    bus_done_cycle[slot] = hclk_cycle + 1;
    bus_done_core[slot] = clk_cycle;
    bus_done[slot] = 1;
    if (window_address(bus_target[slot]))
      window_end_core.push_back(clk_cycle);
  endfunction

  // One hclk cycle: drive this cycle's signals and judge the coming edge
  function automatic void bus_step();
    bit ready;
    bit response;
    bit presenting;
    logic [31:0] data;

    // Bus reset, released synchronously to hclk
    if (bus_reset_cycles > 0) begin
      hresetn = 1'b0;
      bus_reset_cycles--;
      bus_lose_in_flight();
    end else if (!hresetn) begin
      hresetn = 1'b1;
      bus_release_cycle = hclk_cycle + 1;
    end
    if (!hresetn) begin
      if (started && bus_reset_seen && (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0))
        fail($sformatf("during hresetn: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
      bus_reset_seen = 1;
      hsel = 1'b0;
      htrans = 2'b00;
      other_phase = 0;
      return;
    end
    bus_reset_seen = 0;

    // Address phase of the next request, after its IDLE cycles
    if (!bus_address_valid && bus_queue.size() > 0) begin
      bus_address = bus_queue.pop_front();
      bus_address_valid = 1;
    end
    presenting = bus_address_valid && bus_address.idle_cycles == 0;
    if (bus_address_valid && !presenting) begin
      hsel = rng.below(2) == 0;
      htrans = 2'b00;
      haddr = 13'(rng.next());
      hwrite = rng.below(2) == 0;
      hsize = 3'(rng.next());
      bus_address.idle_cycles--;
    end else begin
      hsel = presenting && !bus_address.other;
      htrans = presenting ? 2'b10 : 2'b00;
      haddr = (presenting && !bus_address.other) ? bus_address.addr : 13'(rng.next());
      hwrite = presenting ? bus_address.write : 1'b0;
      hsize = presenting ? bus_address.size : 3'd2;
    end
    hwdata = (bus_data_valid && bus_data.write) ? bus_data.wdata : rng.next();

    // Second slave's data phase; this block must stay idle through it
    other_phase = bus_data_valid && bus_data.other;
    if (other_phase) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b during another slave's data phase", hreadyout, hresp));
      other_ready = bus_other_waits == 0;
      if (bus_other_waits > 0)
        bus_other_waits--;
      ready = other_ready;
      response = 1'b0;
      data = '0;
    end else begin
      ready = hreadyout;
      response = hresp;
      data = hrdata;
    end
    count_bus_case(ready, presenting);

    if (ready) begin
      if (response && !bus_error_first)
        fail("ERROR response without its first cycle");
      if (!response && bus_error_first)
        fail("ERROR response not held for its second cycle");
      if (bus_data_valid) begin
        if (!bus_data.other && (bus_data.addr == ADDR_ID || bus_data.addr == ADDR_BUS_STATUS)
            && bus_data.size == 3'd2 && bus_waits > 0)
          fail($sformatf("wait states on an access to %03h", bus_data.addr));
        bus_wait_states[bus_data.id % BUS_SLOTS] = bus_waits;
        bus_finish(bus_data.id, response, 0, data);
      end else if (response) begin
        fail("ERROR response with no transfer");
      end
      bus_data_valid = presenting;
      if (presenting) begin
        bus_data = bus_address;
        bus_accepted[bus_address.id % BUS_SLOTS] = 1;
        bus_accept_cycle[bus_address.id % BUS_SLOTS] = hclk_cycle + 1;
        bus_accept_core[bus_address.id % BUS_SLOTS] = clk_cycle;
        bus_other_waits = bus_address.other ? bus_address.stretch : 0;
        bus_address_valid = 0;
      end
      bus_waits = 0;
      bus_error_first = 0;
    end else begin
      if (!bus_data_valid)
        fail("hreadyout low with no transfer in its data phase");
      if (response) begin
        if (bus_error_first)
          fail("ERROR response with hreadyout low for two cycles");
        bus_error_first = 1;
      end else if (bus_error_first) begin
        fail("hresp fell during an ERROR response");
      end
      bus_waits++;
      if (bus_waits > 400)
        fail($sformatf("transfer to %04h stuck with wait states", bus_data.addr));
    end
  endfunction

  function automatic int bus_post(logic [12:0] addr, bit write, logic [31:0] wdata = '0,
                                  logic [2:0] size = 3'd2);
    bus_request_t request;
    int slot;
    request.id = bus_next_id++;
    request.addr = addr;
    request.write = write;
    request.wdata = wdata;
    request.size = size;
    request.other = 0;
    request.stretch = 0;
    request.idle_cycles = 0;
    slot = request.id % BUS_SLOTS;
    bus_target[slot] = addr;
    bus_done[slot] = 0;
    bus_accepted[slot] = 0;
    bus_error[slot] = 0;
    bus_lost[slot] = 0;
    bus_queue.push_back(request);
    return request.id;
  endfunction

  // Transfer to the second slave, which the block sees with hsel low; that
  // slave holds hready low for 'stretch' cycles of its data phase
  function automatic int bus_post_other(int stretch, bit write);
    int id;
    id = bus_post('0, write, rng.next());
    bus_queue[bus_queue.size() - 1].other = 1;
    bus_queue[bus_queue.size() - 1].stretch = stretch;
    return id;
  endfunction

  // The address phase of the last request posted follows IDLE cycles with a
  // random address, hsel and control
  function automatic void bus_lead_idle(int cycles);
    bus_queue[bus_queue.size() - 1].idle_cycles = cycles;
  endfunction

  function automatic bit window_address(logic [12:0] addr);
    return addr[12:11] == 2'd1 || addr[12:11] == 2'd2;
  endfunction

  // Bus situations around window accesses, counted once per hclk cycle
  function automatic void count_bus_case(bit ready, bit presenting);
    string name;
    name = "";
    if (bus_data_valid && !bus_data.other && !ready && window_address(bus_data.addr)
        && presenting && !bus_address.other)
      name = window_address(bus_address.addr) ? "window after window in wait states"
           : "register after window in wait states";
    else if (other_phase && !ready && presenting && !bus_address.other)
      name = window_address(bus_address.addr) ? "window held while another slave waits"
           : "register held while another slave waits";
    else if (other_phase && !ready && bus_address_valid && !presenting)
      name = hsel ? "IDLE selected while another slave waits" : "IDLE unselected while another slave waits";
    else if (ready && bus_address_valid && !presenting && hsel)
      name = "IDLE transfer to the block";
    if (name != "")
      bus_cases[name] = bus_cases.exists(name) ? bus_cases[name] + 1 : 1;
  endfunction

  task automatic bus_wait(int id);
    while (!bus_done[id % BUS_SLOTS])
      @(posedge bus_clock);
  endtask

  function automatic bit bus_ok(int id);
    return bus_done[id % BUS_SLOTS] && !bus_error[id % BUS_SLOTS] && !bus_lost[id % BUS_SLOTS];
  endfunction

  function automatic logic [31:0] bus_value(int id);
    return bus_rdata[id % BUS_SLOTS];
  endfunction

  task automatic write_register(logic [12:0] addr, logic [31:0] data);
    int id;
    id = bus_post(addr, 1, data);
    bus_wait(id);
    if (!bus_ok(id))
      fail($sformatf("write %08h to %04h ended with ERROR", data, addr));
  endtask

  task automatic read_register(logic [12:0] addr, output logic [31:0] data);
    int id;
    id = bus_post(addr, 0);
    bus_wait(id);
    if (!bus_ok(id))
      fail($sformatf("read of %04h ended with ERROR", addr));
    data = bus_value(id);
  endtask

  task automatic expect_register(logic [12:0] addr, logic [31:0] expected,
                                 logic [31:0] mask = 32'hFFFF_FFFF, string what = "");
    logic [31:0] data;
    read_register(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s read %04h: expected %08h (mask %08h), got %08h",
                     what, addr, expected, mask, data));
  endtask

  task automatic expect_error(int id, string what);
    bus_wait(id);
    if (bus_lost[id % BUS_SLOTS])
      fail($sformatf("%s: transfer lost", what));
    if (!bus_error[id % BUS_SLOTS])
      fail($sformatf("%s: expected ERROR, got OKAY", what));
  endtask

  // Writes posted in groups so that the bus stays pipelined
  task automatic write_batch(const ref logic [12:0] addr[$], const ref logic [31:0] data[$]);
    int ids[$];
    foreach (addr[i]) begin
      ids.push_back(bus_post(addr[i], 1, data[i]));
      if (ids.size() == 8 || i == addr.size() - 1) begin
        foreach (ids[j]) begin
          bus_wait(ids[j]);
          if (!bus_ok(ids[j]))
            fail($sformatf("batch write to %04h ended with ERROR", addr[i - ids.size() + 1 + j]));
        end
        ids.delete();
      end
    end
  endtask

  task automatic read_batch(const ref logic [12:0] addr[$], output logic [31:0] data[$]);
    int ids[$];
    data.delete();
    foreach (addr[i]) begin
      ids.push_back(bus_post(addr[i], 0));
      if (ids.size() == 8 || i == addr.size() - 1) begin
        foreach (ids[j]) begin
          bus_wait(ids[j]);
          if (!bus_ok(ids[j]))
            fail($sformatf("batch read of %04h ended with ERROR", addr[i - ids.size() + 1 + j]));
          data.push_back(bus_value(ids[j]));
        end
        ids.delete();
      end
    end
  endtask

  task automatic wait_core_ready(int limit_cycles = 200);
    int id;
    for (int attempt = 0; attempt < limit_cycles; attempt++) begin
      id = bus_post(ADDR_BUS_STATUS, 0);
      bus_wait(id);
      if (!bus_ok(id))
        fail("BUS_STATUS read ended with ERROR");
      if (bus_value(id) == 32'd1)
        return;
      if (bus_value(id) != 32'd0)
        fail($sformatf("BUS_STATUS reads %08h", bus_value(id)));
    end
    fail("core not ready");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // rst_n alone: words of the symbol being output must be a prefix of it,
  // and nothing that is in process is expected any more
  function automatic void assert_core_reset();
    rst_n = 1'b0;
    flush_soft_group();
    expected_symbols.delete();
  endfunction

  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    repeat (cycles)
      @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic front_reset(int cycles);
    fe_rst_n = 1'b0;
    repeat (cycles)
      @(posedge sample_clock);
    #(sample_period * 0.4);
    fe_rst_n = 1'b1;
  endtask

  // hresetn is driven by the bus master; returns when the first cycle after
  // the reset begins
  task automatic bus_reset(int cycles);
    bus_reset_cycles = cycles;
    while (bus_reset_cycles > 0 || !hresetn)
      @(posedge bus_clock);
  endtask

  // ==========================================================================
  // Setup, symbols and status
  // ==========================================================================

  canceller_setup setup;
  int             next_symbol_id = 0;
  int             impulses_per_symbol = 4;
  real            noise_sigma = 2.0;

  task automatic start_bench(bit sparse, real level = 900.0);
    logic [31:0] id;
    setup = new();
    setup.build(rng, sparse, level);
    // Power-on reset twice: the first release lets the reset synchronizers
    // rise, so the second assertion reaches flip-flops behind closed gates
    for (int pulse = 0; pulse < 2; pulse++) begin
      fork
        core_reset(40);
        front_reset(10);
        bus_reset(10);
      join
      repeat (4)
        @(posedge sample_clock);
    end
    started = 1;
    read_register(ADDR_ID, id);
    if (id !== identifier(int'(id[7:0])))
      fail($sformatf("ID reads %08h", id));
    transform_width = int'(id[7:0]);
    if (transform_width < 12 || transform_width > 14)
      fail($sformatf("ID gives TRANSFORM_WIDTH %0d", transform_width));
    wait_core_ready();
    note($sformatf("test %s, seed %0d, W %0d, %0d carriers on, g %0d, SHIFTS %08h",
                   test_name, seed, transform_width, setup.active_count(),
                   setup.gain_exponent, setup.shifts_word()));
  endtask

  // Tone map, channel words of the carriers in use (or all) and registers
  task automatic load_tables(bit all_channel_words = 0);
    logic [12:0] addr[$];
    logic [31:0] data[$];
    for (int j = 0; j < 64; j++) begin
      addr.push_back(tone_address(j));
      data.push_back(setup.tone_word(j));
    end
    for (int k = 0; k < POINTS; k++)
      if (all_channel_words || setup.active(k)) begin
        addr.push_back(channel_address(k));
        data.push_back(setup.channel_word(k));
      end
    addr.push_back(ADDR_ALPHA);
    data.push_back(setup.alpha);
    addr.push_back(ADDR_SHIFTS);
    data.push_back(setup.shifts_word());
    write_batch(addr, data);
  endtask

  function automatic symbol_record make_symbol(int impulses = -1);
    symbol_record symbol;
    symbol = new(next_symbol_id++);
    symbol.transmit(setup, rng, (impulses < 0) ? impulses_per_symbol : impulses, noise_sigma);
    symbol.predict(transform_width);
    return symbol;
  endfunction

  function automatic void expect_symbol(symbol_record symbol);
    expected_symbols.push_back(symbol);
  endfunction

  task automatic wait_outputs(int count, real limit_ns, string what);
    real deadline;
    deadline = $realtime + limit_ns;
    while (symbols_output < count) begin
      if ($realtime > deadline)
        fail($sformatf("%s: %0d of %0d symbols output", what, symbols_output, count));
      @(posedge clk);
    end
  endtask

  // Idle: nothing queued, nothing expected, sequencer not busy
  task automatic wait_idle(real limit_ns, string what);
    real deadline;
    logic [31:0] status;
    deadline = $realtime + limit_ns;
    wait_samples_sent();
    forever begin
      read_register(ADDR_STATUS, status);
      if (status[0] == 1'b0 && status[2:1] == 2'b00 && status[3] == 1'b0)
        return;
      if ($realtime > deadline)
        fail($sformatf("%s: block not idle, STATUS %08h", what, status));
      repeat (20)
        @(posedge bus_clock);
    end
  endtask

  task automatic check_symbol_status(symbol_record symbol, string what);
    expect_register(ADDR_IMPULSE_COUNT,
                    (32'(symbol.result.impulse_count[1]) << 16) | 32'(symbol.result.impulse_count[0]),
                    32'h03FF_03FF, {what, " IMPULSE_COUNT"});
    expect_register(ADDR_EXPONENTS,
                    (32'(symbol.result.inverse_exponent) << 8) | 32'(symbol.result.forward_exponent),
                    32'h0000_1F1F, {what, " EXPONENTS"});
  endtask

  // Decision words 256+first .. 256+last against the symbol's last pass
  task automatic check_decisions(symbol_record symbol, int first, int last);
    logic [12:0] addr[$];
    logic [31:0] data[$];
    for (int m = first; m <= last; m++)
      addr.push_back(tone_address(256 + m));
    read_batch(addr, data);
    foreach (data[i]) begin
      int m;
      m = first + i;
      if (data[i][31:16] !== 16'h0)
        fail($sformatf("decision word %0d reads %08h", 256 + m, data[i]));
      for (int half = 0; half < 2; half++)
        if (!symbol.final_byte_allowed(2 * m + half, int'(data[i][8*half +: 8])))
          fail($sformatf("symbol %0d decision byte of carrier %0d: expected %02h, got %02h",
                         symbol.id, 2 * m + half, symbol.result.decision_byte[2][2 * m + half],
                         data[i][8*half +: 8]));
    end
  endtask

  task automatic check_counts(int symbols, int overruns, int abandons, string what);
    expect_register(ADDR_SYMBOL_COUNT, symbols, 32'hFFFF, {what, " SYMBOL_COUNT"});
    expect_register(ADDR_OVERRUN_COUNT, overruns, 32'hFFFF, {what, " OVERRUN_COUNT"});
    expect_register(ADDR_ABANDON_COUNT, abandons, 32'hFFFF, {what, " ABANDON_COUNT"});
  endtask

  // Core registers after rst_n
  task automatic check_reset_values(string what);
    expect_register(ADDR_CTRL, 0, 32'hFFFF_FFFF, {what, " CTRL"});
    expect_register(ADDR_ALPHA, 32'h40, 32'hFFFF_FFFF, {what, " ALPHA"});
    expect_register(ADDR_SHIFTS, 0, 32'hFFFF_FFFF, {what, " SHIFTS"});
    expect_register(ADDR_STATUS, 0, 32'hFFFF_FFFF, {what, " STATUS"});
    expect_register(ADDR_IRQ_STATUS, 0, 32'hFFFF_FFFF, {what, " IRQ_STATUS"});
    expect_register(ADDR_IRQ_ENABLE, 0, 32'hFFFF_FFFF, {what, " IRQ_ENABLE"});
    expect_register(ADDR_SYMBOL_COUNT, 0, 32'hFFFF_FFFF, {what, " SYMBOL_COUNT"});
    expect_register(ADDR_OVERRUN_COUNT, 0, 32'hFFFF_FFFF, {what, " OVERRUN_COUNT"});
    expect_register(ADDR_IMPULSE_COUNT, 0, 32'hFFFF_FFFF, {what, " IMPULSE_COUNT"});
    expect_register(ADDR_EXPONENTS, 0, 32'hFFFF_FFFF, {what, " EXPONENTS"});
    expect_register(ADDR_ABANDON_COUNT, 0, 32'hFFFF_FFFF, {what, " ABANDON_COUNT"});
  endtask

  task automatic wait_irq(bit level, int limit_cycles, string what);
    for (int i = 0; i < limit_cycles; i++) begin
      if (irq === level)
        return;
      @(posedge bus_clock);
    end
    fail($sformatf("%s: irq not %0d after %0d hclk cycles", what, level, limit_cycles));
  endtask

  // irq follows IRQ_STATUS and IRQ_ENABLE within IRQ_DELAY hclk cycles of a
  // register write's end, and an abandon within IRQ_EVENT_DELAY of the
  // fe_first that causes it
  localparam int IRQ_DELAY       = 6;
  localparam int IRQ_EVENT_DELAY = 10;

  // irq must stay 0 while irq_quiet names the reason
  string irq_quiet = "";

  initial begin
    forever begin
      @(posedge bus_clock);
      #(bus_period * 0.1);
      if (started && irq_quiet != "" && irq !== 1'b0)
        fail($sformatf("irq rose %s", irq_quiet));
    end
  end

  task automatic hold_irq(bit level, int cycles, string what);
    repeat (cycles) begin
      @(posedge bus_clock);
      if (irq !== level)
        fail($sformatf("%s: irq %b", what, irq));
    end
  endtask

  // Samples of a symbol that is cut before its end
  function automatic symbol_record partial_symbol();
    symbol_record symbol;
    symbol = new(next_symbol_id++);
    for (int n = 0; n < POINTS; n++) begin
      symbol.sample_re[n] = rng.between(-600, 600);
      symbol.sample_im[n] = rng.between(-600, 600);
    end
    return symbol;
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: back-to-back symbols with bus traffic, latency figure
  // --------------------------------------------------------------------------

  bit traffic_stop = 0;
  bit traffic_done = 0;
  int symbols_handled = 0;
  int spare_tone_word[256];
  symbol_record traffic_symbols[$];

  // A decision byte read while symbols run: the last pass of the last
  // symbol known to be done, or any pass of the next two
  function automatic bit decision_byte_plausible(int done, int k, int value);
    if (done == 0)
      return 1;
    if (traffic_symbols[done - 1].final_byte_allowed(k, value))
      return 1;
    for (int i = done; i < done + 2 && i < traffic_symbols.size(); i++)
      if (traffic_symbols[i].any_pass_byte(k, value))
        return 1;
    return 0;
  endfunction

  // Read while symbols run, each field may already hold the count of a
  // later symbol's iteration
  function automatic bit impulse_count_plausible(logic [31:0] value);
    if (value[31:26] != 0 || value[15:10] != 0)
      return 0;
    for (int field = 0; field < 2; field++) begin
      bit found;
      found = 0;
      for (int i = symbols_handled - 1; i <= symbols_handled + 1 && i < traffic_symbols.size(); i++)
        if (int'(value[16*field +: 10]) == traffic_symbols[i].result.impulse_count[field])
          found = 1;
      if (!found)
        return 0;
    end
    return 1;
  endfunction

  // IMPULSE_COUNT reads with the core cycles that bound their sampling
  typedef struct {
    longint      first;
    longint      last;
    logic [31:0] value;
  } count_read_t;

  count_read_t impulse_reads[$];

  // Field 'field' of IMPULSE_COUNT changes at the end of the cancel pass of
  // its iteration. The passes that come before that end, issued at one
  // butterfly or carrier a cycle, take at least 2,176 cycles after the last
  // sample (iteration 1) or 4,096 (iteration 2); the passes between that end
  // and the first soft word take at least 2,432 or 512. Within those bounds a
  // read returns the count of exactly one symbol, else of either neighbour.
  function automatic void check_impulse_timeline(const ref symbol_record symbols[$]);
    int earliest_offset[2];
    int latest_offset[2];
    int exact;
    earliest_offset = '{2176, 4096};
    latest_offset = '{2432, 512};
    exact = 0;
    foreach (impulse_reads[r]) begin
      longint first;
      longint last;
      first = impulse_reads[r].first;
      last = impulse_reads[r].last + 3;
      if (impulse_reads[r].value[31:26] != 0 || impulse_reads[r].value[15:10] != 0) begin
        fail($sformatf("IMPULSE_COUNT reads %08h", impulse_reads[r].value));
        return;
      end
      for (int field = 0; field < 2; field++) begin
        int value;
        int allowed[$];
        string text;
        value = int'(impulse_reads[r].value[16*field +: 10]);
        // Count before the first symbol, then of each symbol whose change
        // may precede the read while the next one's may follow it
        if (symbols[0].first_word_cycle - latest_offset[field] + 2 > first)
          allowed.push_back(0);
        foreach (symbols[i]) begin
          longint change_earliest;
          longint next_latest;
          change_earliest = symbols[i].last_sample_cycle - 8 + earliest_offset[field];
          next_latest = (i + 1 < symbols.size())
                      ? symbols[i + 1].first_word_cycle - latest_offset[field] + 2 : last + 1;
          if (change_earliest < last && next_latest > first
              && !(symbols[i].result.impulse_count[field] inside {allowed}))
            allowed.push_back(symbols[i].result.impulse_count[field]);
        end
        if (allowed.size() == 1)
          exact++;
        text = "";
        foreach (allowed[i])
          text = {text, $sformatf(" %0d", allowed[i])};
        if (!(value inside {allowed})) begin
          fail($sformatf("IMPULSE_COUNT iteration %0d reads %0d in core cycles %0d to %0d, allowed%s",
                         field + 1, value, first, last, text));
          return;
        end
      end
    end
    note($sformatf("%0d IMPULSE_COUNT reads checked against the cancel passes, %0d fields exact",
                   impulse_reads.size(), exact));
  endfunction

  task automatic workload_traffic();
    int window_base;
    window_base = 0;
    while (!traffic_stop) begin
      if (irq === 1'b1) begin
        logic [31:0] count;
        symbol_record symbol;
        read_register(ADDR_SYMBOL_COUNT, count);
        if (int'(count) <= symbols_handled || int'(count) > traffic_symbols.size())
          fail($sformatf("SYMBOL_COUNT %0d with irq after %0d symbols", count, symbols_handled));
        symbol = traffic_symbols[count - 1];
        check_symbol_status(symbol, $sformatf("symbol %0d", symbol.id));
        check_decisions(symbol, window_base, window_base + 31);
        window_base = (window_base + 32) % 256;
        write_register(ADDR_IRQ_STATUS, 32'h1);
        expect_register(ADDR_IRQ_STATUS, 32'h0, 32'h1, "SYMBOL_DONE after clear");
        symbols_handled = int'(count);
      end else begin
        int ids[5];
        int word;
        int spare;
        int carrier;
        logic [31:0] spare_value;
        word = rng.below(256);
        carrier = rng.below(POINTS);
        spare = 64 + rng.below(192);
        spare_value = rng.next();
        ids[0] = bus_post(tone_address(256 + word), 0);
        ids[1] = bus_post(ADDR_STATUS, 0);
        ids[2] = bus_post(tone_address(spare), 1, spare_value);
        ids[3] = bus_post(ADDR_IMPULSE_COUNT, 0);
        ids[4] = bus_post(channel_address(carrier), 0);
        foreach (ids[i]) begin
          bus_wait(ids[i]);
          if (!bus_ok(ids[i]))
            fail("window traffic ended with ERROR");
        end
        spare_tone_word[spare] = int'(spare_value[15:0]);
        impulse_reads.push_back('{bus_accept_core[ids[3] % BUS_SLOTS], bus_done_core[ids[3] % BUS_SLOTS],
                                  bus_value(ids[3])});
        if (setup.active(carrier) && bus_value(ids[4]) != setup.channel_word(carrier))
          fail($sformatf("channel word %0d reads %08h during symbols", carrier, bus_value(ids[4])));
        for (int half = 0; half < 2; half++)
          if (!decision_byte_plausible(symbols_handled, 2 * word + half,
                                       int'(bus_value(ids[0])[8*half +: 8])))
            fail($sformatf("decision byte of carrier %0d reads %02h during symbol %0d",
                           2 * word + half, bus_value(ids[0])[8*half +: 8], symbols_handled));
        if (bus_value(ids[0])[31:16] != 16'h0 || bus_value(ids[1])[31:5] != 0)
          fail($sformatf("reserved bits set: decision word %08h, STATUS %08h",
                         bus_value(ids[0]), bus_value(ids[1])));
        if (symbols_handled > 0 && !impulse_count_plausible(bus_value(ids[3])))
          fail($sformatf("IMPULSE_COUNT reads %08h after symbol %0d", bus_value(ids[3]),
                         symbols_handled));
      end
    end
    traffic_done = 1;
  endtask

  task automatic run_workload();
    symbol_record symbols[$];
    int count;
    int worst;
    int tentative_correct;
    int final_correct;
    int carriers;
    real worst_error;
    logic [12:0] addr[$];
    logic [31:0] data[$];
    count = 5;
    watchdog_ns = 1.5e6;
    for (int j = 0; j < 256; j++)
      spare_tone_word[j] = -1;
    start_bench(0);
    load_tables(0);
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_CTRL, 32'h1);

    // Sustained window for the load power
    $display("FIGURE load_start_ns %0d", longint'($realtime));

    // Impulse counts differ from one symbol to the next, so that each
    // IMPULSE_COUNT read shows which cancel pass it follows
    for (int i = 0; i < count; i++) begin
      symbols.push_back(make_symbol(2 + (3 * i) % 7));
      send_symbol(symbols[i]);
      expect_symbol(symbols[i]);
    end

    // Float check of the model's forward transform
    worst_error = 0.0;
    foreach (symbols[i]) begin
      canceller_model check;
      check = new(transform_width);
      symbols[i].transform_error = check.forward_error(symbols[i].model.sample_re,
                                                       symbols[i].model.sample_im);
      if (symbols[i].transform_error > worst_error)
        worst_error = symbols[i].transform_error;
    end
    note($sformatf("model forward transform against float DFT: worst rms error %0.4f", worst_error));
    if (worst_error > forward_error_limit(transform_width))
      fail($sformatf("model forward transform error %0.4f", worst_error));

    traffic_symbols = symbols;
    fork
      workload_traffic();
    join_none
    wait_outputs(count, count * 61440.0 + 200000.0, "workload");
    $display("FIGURE load_end_ns %0d", longint'($realtime));
    traffic_stop = 1;
    while (!traffic_done)
      @(posedge bus_clock);
    wait_idle(20000.0, "workload");
    check_impulse_timeline(symbols);

    // Status of the last symbol and every decision byte
    if (symbols_handled < count) begin
      wait_irq(1, 100, "SYMBOL_DONE of the last symbol");
      write_register(ADDR_IRQ_STATUS, 32'h1);
    end
    wait_irq(0, 100, "irq after clearing SYMBOL_DONE");
    check_counts(count, 0, 0, "workload");
    check_symbol_status(symbols[count - 1], "last symbol");
    expect_register(ADDR_STATUS, 32'(count % 2) << 4, 32'hFFFF_FFFF, "idle STATUS");
    check_decisions(symbols[count - 1], 0, 255);

    // Spare tone words read back as last written
    for (int j = 64; j < 256; j++)
      if (spare_tone_word[j] >= 0)
        addr.push_back(tone_address(j));
    read_batch(addr, data);
    foreach (addr[i]) begin
      int j;
      j = (int'(addr[i]) - int'(ADDR_TONE)) / 4;
      if (data[i] !== 32'(spare_tone_word[j]))
        fail($sformatf("tone word %0d reads %08h, written %04h", j, data[i], spare_tone_word[j]));
    end
    note($sformatf("%0d spare tone words read back", addr.size()));

    // Decisions against the transmitted symbols
    tentative_correct = 0;
    final_correct = 0;
    carriers = 0;
    worst = 0;
    foreach (symbols[i]) begin
      note({$sformatf("symbol %0d: %0d impulses, thresholds %0d and %0d, detected %0d and %0d, ",
                      symbols[i].id, symbols[i].impulse_position.size(),
                      symbols[i].result.threshold[0], symbols[i].result.threshold[1],
                      symbols[i].result.impulse_count[0], symbols[i].result.impulse_count[1]),
            $sformatf("correct decisions %0d tentative, %0d final of %0d",
                      symbols[i].correct_decisions(0), symbols[i].correct_decisions(2),
                      symbols[i].word_count())});
      tentative_correct += symbols[i].correct_decisions(0);
      final_correct += symbols[i].correct_decisions(2);
      carriers += symbols[i].word_count();
      if (symbols[i].latency < 0)
        fail($sformatf("symbol %0d has no latency", symbols[i].id));
      if (symbols[i].latency > worst)
        worst = symbols[i].latency;
    end
    note($sformatf("hard decisions correct: %0d of %0d tentative, %0d of %0d after cancellation",
                   tentative_correct, carriers, final_correct, carriers));
    // The impulses cost the tentative pass some 10 to 25% of the carriers;
    // a working canceller recovers all but a few
    if (final_correct * 100 < carriers * 99
        || 2 * (carriers - final_correct) > carriers - tentative_correct)
      fail("cancellation does not recover the decisions");
    $display("FIGURE latency_cycles %0d", worst);
  endtask

  // --------------------------------------------------------------------------
  // idle: enabled, no symbols
  // --------------------------------------------------------------------------

  task automatic run_idle();
    watchdog_ns = 0.5e6;
    start_bench(1);
    load_tables(0);
    write_register(ADDR_IRQ_ENABLE, 32'h3);
    write_register(ADDR_CTRL, 32'h1);
    #2000;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (2000)
      @(posedge bus_clock);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    if (irq !== 1'b0 || soft_valid !== 1'b0 || fe_ready !== 1'b1)
      fail($sformatf("idle: irq %b soft_valid %b fe_ready %b", irq, soft_valid, fe_ready));
    expect_register(ADDR_STATUS, 0, 32'hFFFF_FFFF, "idle STATUS");
    expect_register(ADDR_IRQ_STATUS, 0, 32'hFFFF_FFFF, "idle IRQ_STATUS");
    check_counts(0, 0, 0, "idle");
    expect_register(ADDR_CTRL, 1, 32'hFFFF_FFFF, "idle CTRL");
  endtask

  // --------------------------------------------------------------------------
  // registers: fields, access errors, windows, collisions, hresetn
  // --------------------------------------------------------------------------

  // Tone-map word with QPSK and 16-QAM swapped on the carriers in use
  function automatic void post_tone_alternative(symbol_record symbol, int j, ref int ids[$]);
    logic [31:0] new_word;
    new_word = 0;
    for (int n = 0; n < 8; n++) begin
      int k;
      k = 8 * j + n;
      new_word |= (setup.active(k) ? 3 - setup.mode[k] : setup.mode[k]) << (2 * n);
    end
    ids.push_back(bus_post(tone_address(j), 1, new_word));
    symbol.add_tone_alternative(j, new_word);
    setup.set_tone_word(j, new_word);
  endfunction

  // Window and register transfers back to back, mixed with transfers to the
  // second slave and with IDLE cycles. Writes go to carriers that are off and
  // to spare tone words.
  task automatic pipelined_traffic(int count);
    logic [31:0] contents[logic [12:0]];
    logic [12:0] read_addr[$];
    logic [31:0] read_expected[$];
    int          read_ids[$];
    int          ids[$];
    int          carriers[$];
    string       needed[$];
    logic [12:0] addr[$];
    logic [31:0] data[$];

    for (int k = 0; k < POINTS; k++)
      if (!setup.active(k))
        carriers.push_back(k);
    contents[ADDR_ALPHA] = {24'h0, setup.alpha};
    contents[ADDR_ID] = identifier(transform_width);
    contents[ADDR_BUS_STATUS] = 32'h1;
    bus_cases.delete();

    for (int i = 0; i < count; i++) begin
      int          kind;
      int          k;
      logic [12:0] target;
      logic [31:0] value;

      if (rng.below(2) == 0)
        ids.push_back(bus_post_other(rng.below(7), rng.below(2) == 0));

      kind = rng.below(8);
      value = rng.next();
      case (kind)
        0, 1: begin
          k = carriers[rng.below(carriers.size())];
          target = channel_address(k);
          ids.push_back(bus_post(target, 1, value));
          contents[target] = value;
          setup.set_channel_word(k, value);
        end
        2: begin
          target = tone_address(64 + rng.below(192));
          ids.push_back(bus_post(target, 1, value));
          contents[target] = {16'h0, value[15:0]};
        end
        3: begin
          ids.push_back(bus_post(ADDR_ALPHA, 1, value));
          contents[ADDR_ALPHA] = {24'h0, value[7:0]};
        end
        default: begin
          if (kind == 4) begin
            k = carriers[rng.below(carriers.size())];
            target = channel_address(k);
            contents[target] = setup.channel_word(k);
          end else begin
            int pick;
            pick = rng.below(contents.size());
            void'(contents.first(target));
            repeat (pick)
              void'(contents.next(target));
          end
          ids.push_back(bus_post(target, 0));
          read_ids.push_back(ids[ids.size() - 1]);
          read_addr.push_back(target);
          read_expected.push_back(contents[target]);
        end
      endcase
      if (rng.below(3) == 0)
        bus_lead_idle(1 + rng.below(4));
    end

    foreach (ids[i]) begin
      bus_wait(ids[i]);
      if (!bus_ok(ids[i]))
        fail("pipelined transfer ended with ERROR");
    end
    foreach (read_ids[i])
      if (bus_value(read_ids[i]) !== read_expected[i])
        fail($sformatf("pipelined read of %04h: expected %08h, got %08h", read_addr[i],
                       read_expected[i], bus_value(read_ids[i])));

    // Bus situations reached
    needed = '{"window after window in wait states", "register after window in wait states",
               "window held while another slave waits", "register held while another slave waits",
               "IDLE selected while another slave waits", "IDLE unselected while another slave waits",
               "IDLE transfer to the block"};
    foreach (needed[i])
      if (!bus_cases.exists(needed[i]))
        fail($sformatf("pipelined traffic: no cycle with %s", needed[i]));
    foreach (bus_cases[name])
      note($sformatf("pipelined traffic: %0d cycles with %s", bus_cases[name], name));

    // Channel words and written tone words read back
    for (int k = 0; k < POINTS; k++)
      addr.push_back(channel_address(k));
    foreach (contents[target])
      if (target[12:11] == 2'd2)
        addr.push_back(target);
    read_batch(addr, data);
    foreach (addr[i]) begin
      logic [31:0] expected;
      expected = (addr[i][12:11] == 2'd1) ? setup.channel_word((int'(addr[i]) - int'(ADDR_CHANNEL)) / 4)
                                          : contents[addr[i]];
      if (data[i] !== expected)
        fail($sformatf("word at %04h reads %08h after pipelined traffic, expected %08h", addr[i],
                       data[i], expected));
    end
    expect_register(ADDR_ALPHA, contents[ADDR_ALPHA], 32'hFFFF_FFFF, "ALPHA after pipelined traffic");
  endtask

  task automatic run_registers();
    logic [12:0] addr[$];
    logic [31:0] data[$];
    logic [12:0] unlisted[$];
    int written_decision[int];
    int id;
    int ids[$];
    int active[$];
    symbol_record first_symbol;
    symbol_record second_symbol;
    logic [31:0] value;
    watchdog_ns = 1.5e6;
    start_bench(0, 300.0);
    setup.soft_shift -= 2;

    // Identity and reset values
    expect_register(ADDR_ID, identifier(transform_width), 32'hFFFF_FFFF, "ID");
    expect_register(ADDR_BUS_STATUS, 1, 32'hFFFF_FFFF, "BUS_STATUS");
    check_reset_values("after reset");

    // Offsets not listed read 0 and ignore writes
    unlisted = '{13'h008, 13'h00C, 13'h01C, 13'h02C, 13'h040, 13'h048, 13'h04C, 13'h100,
                 13'h400, 13'h7FC};
    foreach (unlisted[i]) begin
      write_register(unlisted[i], 32'hFFFF_FFFF);
      expect_register(unlisted[i], 0, 32'hFFFF_FFFF, "unlisted offset");
    end

    // Read-write fields
    write_register(ADDR_CTRL, 32'hFFFF_FFFF);
    expect_register(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL");
    write_register(ADDR_ALPHA, 32'hFFFF_FFFF);
    expect_register(ADDR_ALPHA, 32'hFF, 32'hFFFF_FFFF, "ALPHA");
    write_register(ADDR_ALPHA, 32'h5A);
    expect_register(ADDR_ALPHA, 32'h5A, 32'hFFFF_FFFF, "ALPHA");
    write_register(ADDR_SHIFTS, 32'hFFFF_FFFF);
    expect_register(ADDR_SHIFTS, 32'h003F_1F1F, 32'hFFFF_FFFF, "SHIFTS");
    write_register(ADDR_SHIFTS, 32'h002A_150A);
    expect_register(ADDR_SHIFTS, 32'h002A_150A, 32'hFFFF_FFFF, "SHIFTS");
    write_register(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register(ADDR_IRQ_ENABLE, IRQ_FIELDS, 32'hFFFF_FFFF, "IRQ_ENABLE");

    // Read-only registers ignore writes
    addr = '{ADDR_ID, ADDR_BUS_STATUS, ADDR_STATUS, ADDR_IRQ_STATUS, ADDR_SYMBOL_COUNT,
             ADDR_OVERRUN_COUNT, ADDR_IMPULSE_COUNT, ADDR_EXPONENTS, ADDR_ABANDON_COUNT};
    foreach (addr[i])
      write_register(addr[i], 32'hFFFF_FFFF);
    expect_register(ADDR_ID, identifier(transform_width), 32'hFFFF_FFFF, "ID after write");
    expect_register(ADDR_BUS_STATUS, 1, 32'hFFFF_FFFF, "BUS_STATUS after write");
    write_register(ADDR_CTRL, 0);
    write_register(ADDR_ALPHA, 32'h40);
    write_register(ADDR_SHIFTS, 0);
    write_register(ADDR_IRQ_ENABLE, 0);
    check_reset_values("after read-only writes");

    // Access errors: size, alignment, reserved region; nothing is written
    for (int i = 0; i < 4; i++) begin
      logic [2:0] size;
      size = (i == 0) ? 3'd0 : (i == 1) ? 3'd1 : (i == 2) ? 3'd3 : 3'd4;
      expect_error(bus_post(ADDR_ALPHA, 1, 32'h11, size), $sformatf("write with hsize %0d", size));
      expect_error(bus_post(ADDR_ALPHA, 0, 0, size), $sformatf("read with hsize %0d", size));
      expect_error(bus_post(ADDR_ID, 0, 0, size), $sformatf("ID read with hsize %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(bus_post(ADDR_ALPHA + 13'(offset), 1, 32'h22), "misaligned write");
      expect_error(bus_post(ADDR_ID + 13'(offset), 0), "misaligned ID read");
      expect_error(bus_post(channel_address(3) + 13'(offset), 1, 32'h33), "misaligned window write");
    end
    expect_error(bus_post(13'h1800, 0), "reserved read");
    expect_error(bus_post(13'h1800, 1, 32'h44), "reserved write");
    expect_error(bus_post(13'h1FFC, 0), "reserved read");
    expect_error(bus_post(13'h1ABC, 1, 32'h55), "reserved write");
    // ERROR then OKAY, pipelined
    ids.delete();
    ids.push_back(bus_post(13'h1900, 0));
    ids.push_back(bus_post(ADDR_ALPHA, 0));
    ids.push_back(bus_post(ADDR_ALPHA, 1, 32'h66, 3'd0));
    ids.push_back(bus_post(ADDR_BUS_STATUS, 0));
    expect_error(ids[0], "reserved read before a register read");
    bus_wait(ids[1]);
    if (!bus_ok(ids[1]) || bus_value(ids[1]) != 32'h40)
      fail($sformatf("ALPHA after an ERROR reads %08h", bus_value(ids[1])));
    expect_error(ids[2], "byte write before a BUS_STATUS read");
    bus_wait(ids[3]);
    if (!bus_ok(ids[3]) || bus_value(ids[3]) != 32'h1)
      fail("BUS_STATUS after an ERROR");
    expect_register(ADDR_ALPHA, 32'h40, 32'hFFFF_FFFF, "ALPHA after refused writes");

    // Channel window: every word, random contents on the carriers that are off
    addr.delete();
    data.delete();
    for (int k = 0; k < POINTS; k++) begin
      if (!setup.active(k))
        setup.set_channel_word(k, rng.next());
      addr.push_back(channel_address(k));
      data.push_back(setup.channel_word(k));
    end
    write_batch(addr, data);
    addr.delete();
    for (int k = 0; k < POINTS; k += 3)
      addr.push_back(channel_address(k));
    read_batch(addr, data);
    foreach (data[i])
      if (data[i] !== setup.channel_word(3 * i))
        fail($sformatf("channel word %0d reads %08h, written %08h", 3 * i, data[i],
                       setup.channel_word(3 * i)));

    // Tone window: map, spare words, decision words, 16 bits wide
    addr.delete();
    data.delete();
    for (int j = 0; j < 64; j++) begin
      addr.push_back(tone_address(j));
      data.push_back({16'hFFFF, 16'(setup.tone_word(j))});
    end
    for (int j = 64; j < 256; j += 6) begin
      addr.push_back(tone_address(j));
      data.push_back(rng.next());
    end
    for (int j = 256; j < 512; j += 8) begin
      addr.push_back(tone_address(j));
      data.push_back(rng.next());
      written_decision[j - 256] = int'(data[data.size() - 1][15:0]);
    end
    write_batch(addr, data);
    begin
      logic [31:0] expected[$];
      expected = data;
      read_batch(addr, data);
      foreach (data[i])
        if (data[i] !== {16'h0, expected[i][15:0]})
          fail($sformatf("tone word %0d reads %08h, written %08h",
                         (int'(addr[i]) - int'(ADDR_TONE)) / 4, data[i], expected[i]));
    end
    write_register(ADDR_ALPHA, setup.alpha);
    write_register(ADDR_SHIFTS, setup.shifts_word());
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_CTRL, 32'h1);

    // A symbol with window writes during its last decision pass. A write
    // takes some 25 core cycles and the pass one carrier a cycle, so the
    // sweep of channel words 80 + 27j drifts through the pass's position.
    for (int k = 0; k < POINTS; k++)
      if (setup.active(k))
        active.push_back(k);
    first_symbol = make_symbol();
    send_symbol(first_symbol);
    expect_symbol(first_symbol);
    while (soft_words_taken == 0)
      @(posedge clk);
    begin
      int carriers[$];
      int tone_words[$];
      logic [31:0] new_word;
      carriers.push_back(active[active.size() - 6]);
      for (int j = 0; j < 16; j++)
        carriers.push_back(80 + 27 * j);
      carriers.push_back(active[1]);
      tone_words = '{58, 5};
      ids.delete();
      foreach (carriers[i]) begin
        int k;
        k = carriers[i];
        if (i == 1)
          post_tone_alternative(first_symbol, tone_words[0], ids);
        new_word = {8'(setup.energy[k] / 2 + 20), 12'(-setup.channel_im[k]), 12'(setup.channel_re[k])};
        ids.push_back(bus_post(channel_address(k), 1, new_word));
        first_symbol.add_channel_alternative(k, new_word);
        setup.set_channel_word(k, new_word);
      end
      post_tone_alternative(first_symbol, tone_words[1], ids);
      foreach (ids[i]) begin
        bus_wait(ids[i]);
        if (!bus_ok(ids[i]))
          fail("window write during the decision pass ended with ERROR");
      end
    end
    ids.delete();
    // Decision words read while the next passes write them
    while (soft_words_taken < 200)
      @(posedge clk);
    for (int j = 0; j < 16; j++)
      ids.push_back(bus_post(tone_address(256 + 16 * j), 0));
    foreach (ids[j]) begin
      logic [31:0] word;
      int m;
      bus_wait(ids[j]);
      if (!bus_ok(ids[j]))
        fail("decision word read during the decision pass ended with ERROR");
      word = bus_value(ids[j]);
      m = 16 * j;
      for (int half = 0; half < 2; half++)
        if (!first_symbol.any_pass_byte(2 * m + half, int'(word[8*half +: 8]))
            && !(written_decision.exists(m) && word[15:0] == 16'(written_decision[m])))
          fail($sformatf("decision word %0d reads %08h during the decision pass", 256 + m, word));
    end
    wait_outputs(1, 200000.0, "symbol with collisions");
    begin
      int changed;
      int taken_new;
      first_symbol.variant_counts(changed, taken_new);
      note($sformatf("words written during the pass: %0d soft words differ, %0d took the new word",
                     changed, taken_new));
    end
    wait_irq(1, 200, "SYMBOL_DONE");
    expect_register(ADDR_IRQ_STATUS, 32'h1, 32'hFFFF_FFFF, "IRQ_STATUS after a symbol");
    check_symbol_status(first_symbol, "symbol with collisions");
    check_decisions(first_symbol, 0, 255);
    check_counts(1, 0, 0, "after one symbol");
    expect_register(ADDR_STATUS, 32'h10, 32'hFFFF_FFFF, "STATUS after one symbol");

    // Interrupt enable and level
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    wait_irq(0, 30, "irq with SYMBOL_DONE masked");
    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
    hold_irq(0, IRQ_DELAY, "irq with only ABANDON enabled");
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    wait_irq(1, 30, "irq with SYMBOL_DONE enabled");

    // hresetn with irq pending, then a write in the first cycle after it
    bus_reset_cycles = 8;
    while (hresetn)
      @(posedge bus_clock);
    id = bus_post(ADDR_ALPHA, 1, 32'h33);
    bus_wait(id);
    if (!bus_ok(id))
      fail("write in the first cycle after hresetn ended with ERROR");
    if (bus_accept_cycle[id % BUS_SLOTS] != bus_release_cycle)
      fail($sformatf("write after hresetn taken %0d cycles late",
                     bus_accept_cycle[id % BUS_SLOTS] - bus_release_cycle));
    expect_register(ADDR_ALPHA, 32'h33, 32'hFFFF_FFFF, "ALPHA written after hresetn");
    setup.alpha = 'h33;
    wait_irq(1, 30, "irq after hresetn");
    bus_reset_cycles = 8;
    while (hresetn)
      @(posedge bus_clock);
    value = rng.next();
    id = bus_post(channel_address(100), 1, value);
    bus_wait(id);
    if (!bus_ok(id) || bus_accept_cycle[id % BUS_SLOTS] != bus_release_cycle)
      fail("window write in the first cycle after hresetn");
    setup.set_channel_word(100, value);
    expect_register(channel_address(100), value, 32'hFFFF_FFFF, "channel word written after hresetn");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    wait_irq(0, 30, "irq after SYMBOL_DONE cleared");
    expect_register(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clear");

    // A symbol with the new words and ALPHA
    second_symbol = make_symbol();
    send_symbol(second_symbol);
    expect_symbol(second_symbol);
    wait_outputs(2, 200000.0, "symbol after the collisions");
    wait_idle(20000.0, "registers");
    check_symbol_status(second_symbol, "second symbol");
    check_decisions(second_symbol, 0, 255);
    check_counts(2, 0, 0, "after two symbols");
    expect_register(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS after two symbols");

    // Register extremes: threshold clamp, alignment and residual shifts at
    // their limits, ALPHA 0 and 255
    for (int corner = 0; corner < 2; corner++) begin
      symbol_record symbol;
      setup.energy_shift = (corner == 0) ? 31 : 0;
      setup.soft_shift = (corner == 0) ? 0 : 31;
      setup.residual_shift = (corner == 0) ? -32 : 31;
      setup.alpha = (corner == 0) ? 0 : 255;
      write_register(ADDR_SHIFTS, setup.shifts_word());
      write_register(ADDR_ALPHA, setup.alpha);
      symbol = make_symbol();
      send_symbol(symbol);
      expect_symbol(symbol);
      wait_outputs(3 + corner, 200000.0, "symbol with register extremes");
      wait_idle(20000.0, "register extremes");
      check_symbol_status(symbol, "register extremes");
      check_decisions(symbol, 0, 255);
      note($sformatf("SHIFTS %08h ALPHA %02h: impulses %0d and %0d", setup.shifts_word(), setup.alpha,
                     symbol.result.impulse_count[0], symbol.result.impulse_count[1]));
    end

    // Pipelined traffic with a second slave
    pipelined_traffic(160);
  endtask

  // --------------------------------------------------------------------------
  // backpressure: soft_ready toggling, then held low into an overrun
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    symbol_record symbols[$];
    int dropped;
    watchdog_ns = 2.0e6;
    start_bench(1);
    load_tables(0);
    write_register(ADDR_IRQ_ENABLE, 32'h2);
    write_register(ADDR_CTRL, 32'h1);
    allow_skips = 1;
    soft_ready_mode = 1;
    for (int i = 0; i < 7; i++) begin
      symbols.push_back(make_symbol());
      send_symbol(symbols[i]);
      expect_symbol(symbols[i]);
    end
    wait_outputs(2, 300000.0, "soft_ready toggling");
    soft_ready_mode = 2;
    note("soft_ready held low");
    #200000;
    soft_ready_mode = 0;
    note("soft_ready high");
    wait_idle(300000.0, "backpressure");
    dropped = skipped_symbols + expected_symbols.size();
    foreach (expected_symbols[i])
      note($sformatf("symbol %0d was dropped", expected_symbols[i].id));
    expected_symbols.delete();
    note($sformatf("%0d symbols output, %0d dropped", symbols_output, dropped));
    if (dropped == 0)
      fail("no overrun with soft_ready held low");
    if (symbols_output + dropped != 7)
      fail("symbols lost");
    check_counts(symbols_output, dropped, 0, "backpressure");
    expect_register(ADDR_IRQ_STATUS, 32'h2, 32'h2, "OVERRUN");
    wait_irq(1, 30, "OVERRUN interrupt");
    check_symbol_status(output_symbols[output_symbols.size() - 1], "last symbol output");
    check_decisions(output_symbols[output_symbols.size() - 1], 0, 31);

    // Stalls long enough to fill the decision pass's read buffer, each
    // symbol checked word by word
    allow_skips = 0;
    soft_ready_mode = 3;
    note("soft_ready in bursts");
    for (int i = 0; i < 2; i++) begin
      symbol_record symbol;
      symbol = make_symbol();
      send_symbol(symbol);
      expect_symbol(symbol);
      wait_outputs(symbols_output + 1, 300000.0, "soft_ready in bursts");
      symbols.push_back(symbol);
    end
    soft_ready_mode = 0;
    wait_idle(20000.0, "soft_ready in bursts");
    check_counts(symbols_output, dropped, 0, "soft_ready in bursts");
    check_symbol_status(symbols[symbols.size() - 1], "last symbol in bursts");
    check_decisions(symbols[symbols.size() - 1], 0, 255);
  endtask

  // --------------------------------------------------------------------------
  // reset_core: rst_n alone mid-symbol, with window accesses
  // --------------------------------------------------------------------------

  // Release rst_n just ahead of an hclk edge's drive point and present a
  // register read in the first cycle after it
  task automatic release_core_with_access(int cycles, string what);
    int id;
    longint released;
    repeat (cycles)
      @(posedge clk);
    @(posedge bus_clock);
    #(bus_period * 0.1);
    rst_n = 1'b1;
    id = bus_post(ADDR_CTRL, 0);
    released = hclk_cycle + 1;
    bus_wait(id);
    if (bus_lost[id % BUS_SLOTS])
      fail({what, ": access after rst_n lost"});
    if (bus_accept_cycle[id % BUS_SLOTS] != released)
      note($sformatf("%s: bus busy, access after rst_n taken %0d cycles late", what,
                     bus_accept_cycle[id % BUS_SLOTS] - released));
    if (!bus_error[id % BUS_SLOTS] && bus_value(id) != 0)
      fail($sformatf("%s: CTRL reads %08h in the first cycle after rst_n", what, bus_value(id)));
    note($sformatf("%s: access in the first cycle after rst_n: %s", what,
                   bus_error[id % BUS_SLOTS] ? "ERROR" : "OKAY"));
  endtask

  task automatic run_reset_core();
    symbol_record a;
    symbol_record b;
    symbol_record c;
    symbol_record d;
    symbol_record e;
    symbol_record f;
    symbol_record g;
    symbol_record h;
    symbol_record stalled;
    int pending;
    int during;
    int stall_cycles;
    longint asserted;
    logic [31:0] value;
    watchdog_ns = 2.5e6;
    start_bench(1);
    load_tables(0);
    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
    write_register(ADDR_CTRL, 32'h1);
    a = make_symbol();
    b = make_symbol();
    c = make_symbol();

    // A cut symbol ahead of a sets ABANDON, the one interrupt enabled
    send_symbol(partial_symbol(), 100);
    send_symbol(a);
    send_symbol(b);
    send_symbol(c);
    expect_symbol(a);
    expect_symbol(b);
    wait_outputs(1, 200000.0, "first symbol");
    expect_register(ADDR_IRQ_STATUS, IRQ_ABANDON, ~IRQ_SYMBOL_DONE, "IRQ_STATUS before rst_n");
    expect_register(ADDR_ABANDON_COUNT, 1, 32'hFFFF_FFFF, "ABANDON_COUNT before rst_n");
    if (irq !== 1'b1)
      fail("irq not 1 with ABANDON set and enabled");

    // rst_n with a window read pending, b in process, c in assembly
    wait_sample_taken(c.id, 300);
    pending = bus_post(channel_address(setup.active(101) ? 101 : 105), 0);
    while (!bus_accepted[pending % BUS_SLOTS])
      @(posedge bus_clock);
    @(posedge bus_clock);
    #(bus_period * 0.5);
    assert_core_reset();
    asserted = hclk_cycle;
    note("rst_n asserted");
    bus_wait(pending);
    if (!bus_error[pending % BUS_SLOTS])
      fail("window read pending at rst_n ended with OKAY");
    if (hclk_cycle - asserted > 32)
      fail($sformatf("pending access ended %0d hclk cycles after rst_n", hclk_cycle - asserted));
    during = bus_post(tone_address(3), 1, 32'h1234);
    asserted = hclk_cycle;
    expect_error(during, "window write during rst_n");
    if (hclk_cycle - asserted > 32)
      fail($sformatf("access during rst_n ended after %0d hclk cycles", hclk_cycle - asserted));
    if (rst_n)
      fail("rst_n released before the second access ended");
    if (irq !== 1'b0)
      fail("irq still 1 during rst_n");
    expect_register(ADDR_ID, identifier(transform_width), 32'hFFFF_FFFF, "ID during rst_n");
    expect_register(ADDR_BUS_STATUS, 0, 32'hFFFF_FFFF, "BUS_STATUS during rst_n");
    release_core_with_access(60, "long rst_n");
    wait_core_ready();
    check_reset_values("after rst_n");

    // The symbol that rst_n cut in assembly is never counted
    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
    irq_quiet = "after rst_n cut a symbol in assembly";

    // Tables reloaded while a symbol arrives with RUN at 0
    d = make_symbol();
    send_symbol(d);
    load_tables(0);
    wait_sample_taken(d.id, 300);
    expect_register(ADDR_STATUS, 32'h0, 32'h0F, "STATUS while RUN is 0");
    write_register(ADDR_CTRL, 32'h1);
    wait_samples_sent();
    expect_register(ADDR_STATUS, 32'h0, 32'h0F, "STATUS after a symbol with RUN at 0");
    check_counts(0, 0, 0, "after a symbol with RUN at 0");
    e = make_symbol();
    f = make_symbol();
    send_symbol(e);
    send_symbol(f);
    expect_symbol(e);
    expect_symbol(f);
    wait_outputs(3, 300000.0, "symbols after rst_n");
    wait_idle(20000.0, "symbols after rst_n");
    check_counts(2, 0, 0, "after rst_n");
    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after rst_n");
    check_symbol_status(f, "symbol after rst_n");

    // Minimum-length rst_n during the soft output, with the bus busy
    g = make_symbol();
    send_symbol(g);
    expect_symbol(g);
    begin
      longint taken;
      taken = soft_words_taken;
      while (soft_words_taken < taken + 20)
        @(posedge clk);
    end
    for (int i = 0; i < 3; i++)
      void'(bus_post(tone_address(256 + i), 0));
    #(clk_period * 0.3);
    assert_core_reset();
    note("rst_n asserted for 32 cycles");
    release_core_with_access(32, "minimum rst_n");
    wait_core_ready();
    check_reset_values("after the minimum rst_n");
    load_tables(0);
    write_register(ADDR_CTRL, 32'h1);
    h = make_symbol();
    send_filler(300);
    send_symbol(h);
    expect_symbol(h);
    wait_outputs(4, 300000.0, "symbol after the minimum rst_n");
    wait_idle(20000.0, "reset_core");
    check_counts(1, 0, 0, "after the minimum rst_n");
    check_symbol_status(h, "symbol after the minimum rst_n");
    check_decisions(h, 0, 31);
    irq_quiet = "";

    // Minimum-length rst_n with a soft word stalled in the last pass
    stalled = make_symbol();
    send_symbol(stalled);
    expect_symbol(stalled);
    begin
      longint taken;
      taken = soft_words_taken;
      while (soft_words_taken < taken + 100)
        @(posedge clk);
    end
    soft_ready_mode = 2;
    stall_cycles = scramble_rng.between(10, 100);
    repeat (stall_cycles)
      @(posedge clk);
    if (soft_valid !== 1'b1)
      fail($sformatf("no soft word waiting after %0d cycles of soft_ready low", stall_cycles));
    #(clk_period * 0.3);
    assert_core_reset();
    note($sformatf("rst_n asserted for 32 cycles, soft word stalled for %0d cycles", stall_cycles));
    core_reset(32);
    soft_ready_mode = 0;

    // The first read that reaches the core opens the root gate again
    wait_core_ready();
    expect_register(ADDR_SYMBOL_COUNT, 0, 32'hFFFF_FFFF, "SYMBOL_COUNT after rst_n with a stalled word");
  endtask

  // --------------------------------------------------------------------------
  // reset_front: fe_rst_n alone mid-symbol in each buffer in turn
  // --------------------------------------------------------------------------

  // fe_rst_n after 'taken' samples of a symbol; what is queued during the
  // reset is offered in the first fe_clk cycle after it
  task automatic cut_by_front_reset(symbol_record symbol, int taken, symbol_record next,
                                    int filler = 0);
    wait_sample_taken(symbol.id, taken - 1);
    @(posedge sample_clock);
    #(sample_period * 0.5);
    fork
      front_reset(8);
      begin
        @(posedge sample_clock);
        if (filler > 0)
          send_filler(filler);
        if (next != null) begin
          send_symbol(next);
          expect_symbol(next);
        end
      end
    join
    note($sformatf("symbol %0d cut by fe_rst_n after %0d samples", symbol.id, taken));
  endtask

  task automatic run_reset_front();
    symbol_record symbols[$];
    watchdog_ns = 2.5e6;
    start_bench(1);
    load_tables(0);
    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
    write_register(ADDR_CTRL, 32'h1);
    irq_quiet = "after fe_rst_n cut a symbol in assembly";
    for (int i = 0; i < 9; i++)
      symbols.push_back(make_symbol());

    send_symbol(symbols[0]);
    expect_symbol(symbols[0]);

    // Buffer 1, cut after 200 samples; the next symbol starts at once
    send_symbol(symbols[1], 200);
    cut_by_front_reset(symbols[1], 200, symbols[2]);

    // Buffer 0, cut after 400 samples; the rest of it waits and is dropped
    send_symbol(symbols[3]);
    cut_by_front_reset(symbols[3], 400, null);
    expect_register(ADDR_STATUS, 32'h0, 32'h18, "STATUS after a cut in buffer 0");
    send_symbol(symbols[4]);
    expect_symbol(symbols[4]);

    // fe_rst_n in the guard of a complete symbol
    wait_sample_taken(symbols[4].id, 600);
    front_reset(8);

    // Buffer 1, cut after one sample
    send_symbol(symbols[5], 1);
    cut_by_front_reset(symbols[5], 1, null, 100);
    expect_register(ADDR_STATUS, 32'h10, 32'h18, "STATUS after a cut in buffer 1");
    send_symbol(symbols[6]);
    expect_symbol(symbols[6]);

    // Buffer 0, cut one sample short
    send_symbol(symbols[7], 511);
    cut_by_front_reset(symbols[7], 511, symbols[8]);

    wait_outputs(5, 400000.0, "reset_front");
    wait_idle(20000.0, "reset_front");
    check_counts(5, 0, 0, "reset_front");
    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after fe_rst_n cuts");
    irq_quiet = "";
    check_symbol_status(symbols[8], "last symbol");
    check_decisions(symbols[8], 0, 31);
  endtask

  // --------------------------------------------------------------------------
  // reset_bus: hresetn alone during a window write to channel word 100
  // --------------------------------------------------------------------------

  task automatic run_reset_bus();
    symbol_record symbols[$];
    logic [31:0] word100;
    logic [12:0] addr[$];
    logic [31:0] data[$];
    watchdog_ns = 2.0e6;
    start_bench(1);
    load_tables(1);
    write_register(ADDR_IRQ_ENABLE, IRQ_ABANDON);
    write_register(ADDR_CTRL, 32'h1);
    if (setup.active(100))
      fail("carrier 100 must be off in this run");

    // ABANDON set and enabled ahead of the bus resets
    send_symbol(partial_symbol(), 100);
    for (int i = 0; i < 4; i++) begin
      symbols.push_back(make_symbol());
      send_symbol(symbols[i]);
      expect_symbol(symbols[i]);
    end
    wait_sample_taken(symbols[0].id, 0);
    wait_irq(1, IRQ_EVENT_DELAY, "ABANDON interrupt");
    word100 = setup.channel_word(100);

    for (int delay = 0; delay < 8; delay++) begin
      int write;
      int first;
      logic [31:0] value;
      logic [31:0] spare;
      logic [31:0] readback;
      repeat (200 + rng.below(200))
        @(posedge bus_clock);
      value = rng.next();
      write = bus_post(channel_address(100), 1, value);
      while (!bus_accepted[write % BUS_SLOTS])
        @(posedge bus_clock);
      repeat (delay)
        @(posedge bus_clock);
      bus_reset_cycles = 8;
      while (hresetn)
        @(posedge bus_clock);
      spare = rng.next();
      first = bus_post(tone_address(100 + delay), 1, spare);
      bus_wait(write);
      bus_wait(first);
      if (!bus_ok(first) || bus_accept_cycle[first % BUS_SLOTS] != bus_release_cycle)
        fail("write in the first cycle after hresetn");
      wait_irq(1, IRQ_DELAY, "irq after hresetn with ABANDON set");
      expect_register(tone_address(100 + delay), {16'h0, spare[15:0]}, 32'hFFFF_FFFF,
                      "tone word written after hresetn");
      read_register(channel_address(100), readback);
      if (readback != word100 && readback != value)
        fail($sformatf("channel word 100 reads %08h, old %08h, new %08h", readback, word100, value));
      note($sformatf("hresetn %0d cycles into the write: %s", delay + 1,
                     (readback == value && value != word100) ? "done" : "not done"));
      word100 = readback;
    end

    wait_outputs(4, 400000.0, "reset_bus");
    wait_idle(20000.0, "reset_bus");
    for (int k = 0; k < POINTS; k++)
      addr.push_back(channel_address(k));
    read_batch(addr, data);
    foreach (data[k]) begin
      logic [31:0] expected;
      expected = (k == 100) ? word100 : setup.channel_word(k);
      if (data[k] !== expected)
        fail($sformatf("channel word %0d reads %08h, expected %08h", k, data[k], expected));
    end
    check_counts(4, 0, 1, "reset_bus");
    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE | IRQ_ABANDON, 32'hFFFF_FFFF, "IRQ_STATUS after hresetn");
    expect_register(ADDR_IRQ_ENABLE, IRQ_ABANDON, 32'hFFFF_FFFF, "IRQ_ENABLE after hresetn");
    check_symbol_status(symbols[3], "last symbol");

    // hresetn late in the first cycle of the handshake, after the core has
    // seen the request, with new hwdata on the bus from then on. The write
    // must still take its own data or none.
    for (int trial = 0; trial < 4; trial++) begin
      int write;
      logic [31:0] value;
      logic [31:0] readback;
      repeat (50 + scramble_rng.below(50))
        @(posedge bus_clock);
      value = scramble_rng.next();
      write = bus_post(channel_address(100), 1, value);
      while (!bus_accepted[write % BUS_SLOTS])
        @(posedge bus_clock);
      @(posedge bus_clock);
      #(bus_period * (0.65 + 0.1 * trial));
      hresetn = 1'b0;
      hwdata = ~value;
      bus_reset_cycles = 8;
      while (bus_reset_cycles > 0 || !hresetn) begin
        @(posedge bus_clock);
        #(bus_period * 0.5);
        hwdata = scramble_rng.next();
      end
      bus_wait(write);
      read_register(channel_address(100), readback);
      if (readback != word100 && readback != value)
        fail($sformatf("channel word 100 reads %08h after a late hresetn, old %08h, new %08h",
                       readback, word100, value));
      note($sformatf("late hresetn %0d: %s", trial,
                     (readback == value && value != word100) ? "done" : "not done"));
      word100 = readback;
    end
    addr.delete();
    for (int k = 96; k < 104; k++)
      addr.push_back(channel_address(k));
    read_batch(addr, data);
    foreach (data[i]) begin
      logic [31:0] expected;
      expected = (i == 4) ? word100 : setup.channel_word(96 + i);
      if (data[i] !== expected)
        fail($sformatf("channel word %0d reads %08h after late hresetn, expected %08h", 96 + i,
                       data[i], expected));
    end
  endtask

  // --------------------------------------------------------------------------
  // reset_all: every reset together, at each cycle of a window handshake
  // --------------------------------------------------------------------------

  task automatic all_resets();
    rst_n = 1'b0;
    fe_rst_n = 1'b0;
    hresetn = 1'b0;
    bus_reset_cycles = 8;
    bus_lose_in_flight();
    fork
      release_core_with_access(32, "all resets");
      front_reset(8);
      bus_reset(8);
    join
  endtask

  task automatic run_reset_all();
    symbol_record symbols[$];
    watchdog_ns = 2.0e6;
    start_bench(1);
    load_tables(0);
    write_register(ADDR_CTRL, 32'h1);
    ignore_soft = 1;
    for (int delay = 0; delay < 12; delay++) begin
      int id;
      send_symbol(make_symbol(), SYMBOL_LENGTH);
      repeat (100 + rng.below(700))
        @(posedge bus_clock);
      id = bus_post(delay % 2 == 0 ? channel_address(20 + delay) : tone_address(300 + delay),
                    delay % 3 == 0, rng.next());
      while (!bus_accepted[id % BUS_SLOTS])
        @(posedge bus_clock);
      repeat (delay)
        @(posedge bus_clock);
      @(posedge bus_clock);
      #(bus_period * 0.3);
      all_resets();
      wait_core_ready();
      check_reset_values($sformatf("all resets %0d cycles into an access", delay));
      write_register(ADDR_CTRL, 32'h1);
    end

    // Reload after a last reset and check whole symbols
    fe_queue.delete();
    wait_samples_sent();
    @(posedge bus_clock);
    #(bus_period * 0.3);
    all_resets();
    ignore_soft = 0;
    wait_core_ready();
    load_tables(0);
    write_register(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 2; i++) begin
      symbols.push_back(make_symbol());
      send_symbol(symbols[i]);
      expect_symbol(symbols[i]);
    end
    wait_outputs(2, 300000.0, "reset_all");
    wait_idle(20000.0, "reset_all");
    check_counts(2, 0, 0, "reset_all");
    check_symbol_status(symbols[1], "last symbol");
    check_decisions(symbols[1], 0, 31);
  endtask

  // --------------------------------------------------------------------------
  // resync: misplaced fe_first in both buffers, overrun, resynchronization
  // --------------------------------------------------------------------------

  // Clearing writes of ABANDON against abandons. The bench's fe_clk period
  // is exactly twice that of hclk, which would hold fe_first at one distance
  // from the hclk edges, so the sweep lengthens it by SWEEP_DRIFT and the
  // repeats of each offset walk across one hclk period.
  localparam int  SWEEP_SAMPLE_DELAY = 4;
  localparam int  SWEEP_FIRST_DELAY  = 5;
  localparam int  SWEEP_LAST_DELAY   = 12;
  localparam int  SWEEP_REPEATS      = 10;
  localparam real SWEEP_DRIFT        = 0.0625;

  // ABANDON_COUNT is taken to 2,048, where bit 11 is first set, and then
  // past it by one-sample symbols, each cut by the next one's fe_first
  localparam int  ABANDON_CARRY      = 2048;
  localparam int  ABANDON_PAST       = 32;

  // One trial from an fe_clk edge: the write is posted 'write_delay' hclk
  // cycles and the cutting symbol 'sample_delay' fe_clk cycles later.
  // Returns the time from the write's address phase to the fe_first being
  // taken, and whether ABANDON was set afterwards.
  task automatic abandon_clear_trial(int write_delay, int sample_delay, output realtime separation,
                                     output bit kept);
    symbol_record cut;
    realtime write_time;
    realtime first_time;
    logic [31:0] status;
    int id;
    cut = partial_symbol();
    #(sample_period * 0.5);
    fork
      begin
        repeat (write_delay)
          @(posedge bus_clock);
        #(bus_period * 0.5);
        id = bus_post(ADDR_IRQ_STATUS, 1, IRQ_ABANDON);
        while (!bus_accepted[id % BUS_SLOTS])
          @(posedge bus_clock);
        write_time = $realtime;
      end
      begin
        repeat (sample_delay)
          @(posedge sample_clock);
        #(sample_period * 0.5);
        send_symbol(cut, 2);
        wait_sample_taken(cut.id, 0);
        first_time = $realtime;
      end
    join
    bus_wait(id);
    if (!bus_ok(id))
      fail("clearing write of ABANDON ended with ERROR");
    wait_samples_sent();
    repeat (4)
      @(posedge bus_clock);
    read_register(ADDR_IRQ_STATUS, status);
    if ((status & ~IRQ_FIELDS) != 0)
      fail($sformatf("IRQ_STATUS reads %08h", status));
    separation = first_time - write_time;
    kept = status[2];
  endtask

  // ABANDON stays set when the abandon comes in the clearing write's own
  // core cycle or later. As the fe_first comes later against the write, the
  // outcome must therefore not fall from set back to clear, beyond the one
  // clk period in which the clock phases decide, and both outcomes must
  // occur, or the sweep missed the write.
  task automatic abandon_clear_sweep(output int trials);
    realtime separation;
    realtime latest_cleared;
    realtime earliest_kept;
    real period;
    bit kept;
    int kept_count;
    latest_cleared = -1.0e9;
    earliest_kept = 1.0e9;
    kept_count = 0;
    trials = 0;
    period = fe_clk_period;
    fe_clk_period = period + SWEEP_DRIFT;
    send_symbol(partial_symbol(), 2);
    for (int delay = SWEEP_FIRST_DELAY; delay <= SWEEP_LAST_DELAY; delay++)
      repeat (SWEEP_REPEATS) begin
        wait_samples_sent();
        repeat (2)
          @(posedge sample_clock);
        abandon_clear_trial(delay, SWEEP_SAMPLE_DELAY, separation, kept);
        trials++;
        if (kept) begin
          kept_count++;
          if (separation < earliest_kept)
            earliest_kept = separation;
        end else if (separation > latest_cleared) begin
          latest_cleared = separation;
        end
      end
    fe_clk_period = period;
    if (kept_count == 0 || kept_count == trials)
      fail($sformatf("abandon sweep: ABANDON kept in %0d of %0d trials, so the sweep misses the write",
                     kept_count, trials));
    if (latest_cleared > earliest_kept + clk_period)
      fail($sformatf("abandon sweep: ABANDON cleared with fe_first %0.1f ns after the write but kept at %0.1f ns",
                     latest_cleared, earliest_kept));
    note($sformatf("abandon sweep: ABANDON kept in %0d of %0d trials, cleared up to %0.1f ns, kept from %0.1f ns",
                   kept_count, trials, latest_cleared, earliest_kept));
  endtask

  task automatic run_resync();
    symbol_record symbols[$];
    symbol_record enabled;
    symbol_record closing;
    symbol_record short_symbol;
    symbol_record final_symbol;
    int dropped;
    int trials;
    int abandons;
    watchdog_ns = 2.5e6;
    start_bench(1);
    load_tables(0);
    write_register(ADDR_IRQ_ENABLE, IRQ_OVERRUN);
    write_register(ADDR_CTRL, 32'h1);
    for (int i = 0; i < 12; i++)
      symbols.push_back(make_symbol());

    // Cut by the next fe_first in buffer 0, 1, 0, with ABANDON masked
    irq_quiet = "with only OVERRUN enabled";
    send_symbol(symbols[0], 150);
    send_symbol(symbols[1]);
    expect_symbol(symbols[1]);
    send_symbol(symbols[2], 300);
    send_symbol(symbols[3]);
    expect_symbol(symbols[3]);
    send_symbol(symbols[4], 511);
    send_symbol(symbols[5]);
    expect_symbol(symbols[5]);
    wait_outputs(3, 400000.0, "symbols after misplaced fe_first");
    wait_idle(20000.0, "symbols after misplaced fe_first");
    check_counts(3, 0, 3, "misplaced fe_first");
    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE | IRQ_ABANDON, 32'hFFFF_FFFF,
                    "IRQ_STATUS after misplaced fe_first");
    irq_quiet = "";

    // ABANDON enabled while set, then cleared
    write_register(ADDR_IRQ_ENABLE, IRQ_OVERRUN | IRQ_ABANDON);
    wait_irq(1, IRQ_DELAY, "irq with ABANDON enabled");
    write_register(ADDR_IRQ_STATUS, IRQ_ABANDON);
    wait_irq(0, IRQ_DELAY, "irq after ABANDON cleared");
    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE, 32'hFFFF_FFFF, "IRQ_STATUS after ABANDON cleared");

    // An abandon with ABANDON enabled
    enabled = make_symbol();
    send_symbol(partial_symbol(), 200);
    send_symbol(enabled);
    expect_symbol(enabled);
    wait_sample_taken(enabled.id, 0);
    wait_irq(1, IRQ_EVENT_DELAY, "irq after an abandon with ABANDON enabled");
    write_register(ADDR_IRQ_STATUS, IRQ_ABANDON);
    wait_irq(0, IRQ_DELAY, "irq after the new ABANDON cleared");
    wait_outputs(4, 200000.0, "symbol after an enabled abandon");
    wait_idle(20000.0, "symbol after an enabled abandon");
    check_counts(4, 0, 4, "enabled abandon");

    // No guard: the buffers overrun; then the stream resynchronizes
    allow_skips = 1;
    for (int i = 6; i < 10; i++) begin
      send_symbol(symbols[i], (i == 9) ? SYMBOL_LENGTH : POINTS);
      expect_symbol(symbols[i]);
    end
    send_filler(SYMBOL_LENGTH);
    wait_samples_sent();
    allow_skips = 0;
    for (int i = 10; i < 12; i++) begin
      send_symbol(symbols[i]);
      expect_symbol(symbols[i]);
    end
    wait_idle(300000.0, "resync");
    if (expected_symbols.size() != 0)
      fail($sformatf("%0d symbols not output after resynchronization", expected_symbols.size()));
    dropped = skipped_symbols;
    note($sformatf("%0d of 4 symbols without guard dropped", dropped));
    if (dropped == 0)
      fail("no overrun without guard");
    check_counts(symbols_output, dropped, 4, "resync");
    if (output_symbols[output_symbols.size() - 1].id != symbols[11].id
        || output_symbols[output_symbols.size() - 2].id != symbols[10].id)
      fail("no resynchronization");
    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE | IRQ_OVERRUN, 32'hFFFF_FFFF, "OVERRUN");
    wait_irq(1, 30, "OVERRUN interrupt");
    check_symbol_status(symbols[11], "last symbol");
    check_decisions(symbols[11], 0, 31);

    // Clearing writes against abandons, then a whole symbol cuts the last
    abandon_clear_sweep(trials);
    closing = make_symbol();
    send_symbol(closing);
    expect_symbol(closing);
    wait_outputs(symbols_output + 1, 200000.0, "symbol after the abandon sweep");
    wait_idle(20000.0, "symbol after the abandon sweep");
    check_counts(symbols_output, dropped, 4 + trials + 1, "abandon sweep");
    check_symbol_status(closing, "symbol after the abandon sweep");

    // Every field set, then all cleared by one write of all ones
    expect_register(ADDR_IRQ_STATUS, IRQ_FIELDS, 32'hFFFF_FFFF, "IRQ_STATUS with every event");
    write_register(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    wait_irq(0, IRQ_DELAY, "irq after IRQ_STATUS cleared");
    expect_register(ADDR_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS after all ones");

    // ABANDON_COUNT up to 2,048, with the last short symbol still assembling
    abandons = 4 + trials + 1;
    short_symbol = partial_symbol();
    repeat (ABANDON_CARRY - abandons + 1)
      send_symbol(short_symbol, 1);
    wait_samples_sent();
    repeat (4)
      @(posedge sample_clock);
    check_counts(symbols_output, dropped, ABANDON_CARRY, "abandons up to the carry");

    // Counters wrap only at 16 bits, so the count goes on past 2,048
    final_symbol = make_symbol();
    repeat (ABANDON_PAST)
      send_symbol(short_symbol, 1);
    send_symbol(final_symbol);
    expect_symbol(final_symbol);
    wait_outputs(symbols_output + 1, 200000.0, "symbol after the short symbols");
    wait_idle(20000.0, "symbol after the short symbols");
    check_counts(symbols_output, dropped, ABANDON_CARRY + ABANDON_PAST + 1, "abandons past the carry");
    expect_register(ADDR_IRQ_STATUS, IRQ_SYMBOL_DONE | IRQ_ABANDON, 32'hFFFF_FFFF,
                    "IRQ_STATUS after the short symbols");
    wait_irq(1, IRQ_DELAY, "irq after the short symbols");
    check_symbol_status(final_symbol, "symbol after the short symbols");
  endtask

  // --------------------------------------------------------------------------
  // wake: a symbol and a window read, each from idle
  // --------------------------------------------------------------------------

  task automatic run_wake();
    symbol_record first_symbol;
    symbol_record second_symbol;
    int k;
    watchdog_ns = 1.0e6;
    start_bench(1);
    load_tables(0);
    write_register(ADDR_IRQ_ENABLE, 32'h1);
    write_register(ADDR_CTRL, 32'h1);
    #20000;
    first_symbol = make_symbol();
    send_symbol(first_symbol);
    expect_symbol(first_symbol);
    wait_outputs(1, 200000.0, "symbol from idle");
    wait_irq(1, 200, "SYMBOL_DONE from idle");
    check_symbol_status(first_symbol, "symbol from idle");
    write_register(ADDR_IRQ_STATUS, 32'h1);
    wait_irq(0, 30, "irq after clear");

    #20000;
    k = 9;
    while (!setup.active(k))
      k++;
    expect_register(channel_address(k), setup.channel_word(k), 32'hFFFF_FFFF, "window read from idle");
    #20000;
    check_decisions(first_symbol, k / 2, k / 2);
    #20000;
    expect_register(ADDR_SYMBOL_COUNT, 1, 32'hFFFF_FFFF, "register read from idle");
    #20000;
    second_symbol = make_symbol();
    send_symbol(second_symbol);
    expect_symbol(second_symbol);
    wait_outputs(2, 200000.0, "second symbol from idle");
    wait_irq(1, 200, "second SYMBOL_DONE");
    wait_idle(20000.0, "wake");
    check_counts(2, 0, 0, "wake");
    check_symbol_status(second_symbol, "second symbol");
    check_decisions(second_symbol, 0, 255);
  endtask

  // --------------------------------------------------------------------------
  // detector: slicer threshold of a faint symbol, residuals at the impulse
  // threshold and at the sat16 limit
  // --------------------------------------------------------------------------

  // One symbol with the registers given, from idle, checked in full
  task automatic detector_symbol(symbol_record symbol, string what);
    write_register(ADDR_ALPHA, setup.alpha);
    write_register(ADDR_SHIFTS, setup.shifts_word());
    send_symbol(symbol);
    expect_symbol(symbol);
    wait_outputs(symbols_output + 1, 200000.0, what);
    wait_idle(20000.0, what);
    check_symbol_status(symbol, what);
    check_decisions(symbol, 0, 255);
    note({$sformatf("%s: ALPHA %02h SHIFTS %08h, thresholds %0d and %0d, ", what, setup.alpha,
                    setup.shifts_word(), symbol.result.threshold[0], symbol.result.threshold[1]),
          $sformatf("impulses %0d and %0d, %0d and %0d residual parts clamped",
                    symbol.result.impulse_count[0], symbol.result.impulse_count[1],
                    symbol.result.saturated[0], symbol.result.saturated[1])});
  endtask

  // RESIDUAL_SHIFT -32 takes the estimate out of r = y - shift(xhat, eX - 32),
  // so the residuals are the samples themselves
  function automatic symbol_record edge_symbol(int mean, int above, int at_threshold);
    symbol_record symbol;
    int threshold;
    threshold = (mean * setup.alpha) >> 4;
    setup.residual_shift = -32;
    symbol = new(next_symbol_id++);
    symbol.edge_samples(setup, rng, mean, threshold, above, at_threshold);
    symbol.predict(transform_width);
    for (int iteration = 0; iteration < 2; iteration++)
      if (symbol.result.threshold[iteration] != threshold
          || symbol.result.impulse_count[iteration]
             != ((threshold == 0) ? POINTS - at_threshold : above))
        fail($sformatf("edge symbol misses its design: threshold %0d, %0d impulses in iteration %0d",
                       symbol.result.threshold[iteration], symbol.result.impulse_count[iteration],
                       iteration + 1));
    return symbol;
  endfunction

  // A transmitted symbol with RESIDUAL_SHIFT set from its first eX, which
  // does not depend on it, so that eX + RESIDUAL_SHIFT = scale
  function automatic symbol_record scaled_symbol(int scale);
    symbol_record symbol;
    setup.residual_shift = 0;
    symbol = make_symbol();
    setup.residual_shift = scale - symbol.result.residual_exponent[0];
    symbol.setup.residual_shift = setup.residual_shift;
    symbol.predict(transform_width);
    if (symbol.result.saturated[0] == 0 || symbol.result.saturated[0] >= 2 * POINTS)
      fail($sformatf("symbol at scale 2^%0d clamps %0d residual parts", scale,
                     symbol.result.saturated[0]));
    return symbol;
  endfunction

  // A faint symbol without noise or impulses, whose 16-QAM threshold is E
  // shifted right by eF - ENERGY_SHIFT, 2 or more at W = 12. The threshold
  // lies midway between inner and outer points, so 98% of the decisions
  // must be right; the quantization of the faint samples spoils a few.
  function automatic symbol_record faint_symbol();
    symbol_record symbol;
    real sigma;
    int correct;
    sigma = noise_sigma;
    noise_sigma = 0.0;
    symbol = make_symbol(0);
    noise_sigma = sigma;
    correct = symbol.correct_decisions(2);
    if ((transform_width == 12 && symbol.result.forward_exponent - setup.energy_shift < 2)
        || symbol.result.impulse_count[0] + symbol.result.impulse_count[1] != 0
        || 50 * correct < 49 * setup.active_count())
      fail($sformatf("faint symbol misses its design: eF %0d, %0d and %0d impulses, %0d of %0d decisions correct",
                     symbol.result.forward_exponent, symbol.result.impulse_count[0],
                     symbol.result.impulse_count[1], correct, setup.active_count()));
    note($sformatf("faint symbol: eF %0d, ENERGY_SHIFT %0d, %0d of %0d decisions correct",
                   symbol.result.forward_exponent, setup.energy_shift, correct, setup.active_count()));
    return symbol;
  endfunction

  // A noiseless 16-QAM symbol on a channel of unit gain, so that |Z| of an
  // inner point is 2^(g - eF) but for rounding. E and ENERGY_SHIFT put the
  // threshold 1 to 4 LSB above it, and SOFT_SHIFT at eF - 4 scales the
  // margins of inner points by 16 without saturating them.
  function automatic symbol_record margin_symbol();
    symbol_record symbol;
    real sigma;
    int forward;
    int unit;
    int step;
    int unsaturated;
    sigma = noise_sigma;
    noise_sigma = 0.0;
    for (int k = 0; k < POINTS; k++) begin
      int phase;
      phase = rng.below(4);
      setup.channel_re[k] = (phase == 0) ? 1 : (phase == 2) ? -1 : 0;
      setup.channel_im[k] = (phase == 1) ? 1 : (phase == 3) ? -1 : 0;
      if (setup.active(k))
        setup.mode[k] = MODE_QAM;
    end
    for (int gain = 10; gain <= 14; gain++) begin
      setup.gain_exponent = gain;
      setup.residual_shift = gain - 9;
      symbol = make_symbol(0);
      forward = symbol.result.forward_exponent;
      unit = gain - forward;
      step = (unit > 7) ? unit - 7 : 0;
      if (forward < 4 || unit < 2 || step > 2)
        continue;
      setup.energy_shift = forward + step;
      setup.soft_shift = forward - 4;
      for (int k = 0; k < POINTS; k++)
        setup.energy[k] = (1 << (unit - step)) + 1;
      symbol.setup = setup.copy();
      symbol.predict(transform_width);
      unsaturated = 0;
      foreach (symbol.result.soft_words[i])
        if (!(symbol.result.soft_words[i][31:24] inside {8'h7F, 8'h80}))
          unsaturated++;
      if (symbol.result.forward_exponent != forward || unsaturated < 16)
        continue;
      noise_sigma = sigma;
      note($sformatf("margin symbol: g %0d, eF %0d, threshold %0d, %0d of %0d s3 values unsaturated",
                     gain, forward, ((1 << (unit - step)) + 1) << step, unsaturated,
                     symbol.word_count()));
      return symbol;
    end
    fail("margin symbol misses its design at every gain");
    return symbol;
  endfunction

  task automatic run_detector();
    canceller_setup usual;
    int scales[$];
    scales = '{10, 9, 11};
    watchdog_ns = 2.0e6;
    start_bench(1);

    // 16-QAM threshold below the exponent, first so that a wrong one shows early
    usual = setup;
    setup = usual.copy();
    setup.build_faint(rng);
    load_tables(0);
    write_register(ADDR_CTRL, 32'h1);
    detector_symbol(faint_symbol(), "faint symbol");
    setup = usual;
    load_tables(0);

    // m at thr + 1 is an impulse and m at thr is not, for every sign pair
    setup.alpha = 'h10;
    detector_symbol(edge_symbol(600, 6, 64), "threshold at the mean");
    setup.alpha = 'h1B;
    detector_symbol(edge_symbol(333, 5, 48), "threshold at 1.69 times the mean");

    // ALPHA 0: every residual but a zero one is an impulse
    setup.alpha = 'h0;
    detector_symbol(edge_symbol(2, 0, 40), "threshold 0");

    // The estimate scaled by 2^(eX + RESIDUAL_SHIFT) = 2^10 saturates r from
    // |xhat| = 32 on and needs more than 17 bits from |xhat| = 64 on, so the
    // clamp takes some samples and leaves others; then one step either side
    setup.alpha = 'h10;
    foreach (scales[i])
      detector_symbol(scaled_symbol(scales[i]), $sformatf("estimate scaled by 2^%0d", scales[i]));
    check_counts(4 + scales.size(), 0, 0, "detector");

    // 16-QAM margins near 0 at an alignment up-shift of 16
    setup = usual.copy();
    setup.alpha = 'h40;
    begin
      symbol_record symbol;
      symbol = margin_symbol();
      load_tables(0);
      detector_symbol(symbol, "margins at an up-shift of 16");
    end
    check_counts(5 + scales.size(), 0, 0, "detector");

    // A full tone map takes the estimate to 256 and above. At 2^8 the shifter
    // overflows from there, where a wrapped value would have the opposite
    // sign, and ALPHA 0.5 makes the clamped samples impulses, so that their
    // cleaned values show that sign.
    setup = new();
    setup.build(rng, 0);
    setup.alpha = 'h08;
    load_tables(0);
    detector_symbol(scaled_symbol(8), "full map, estimate scaled by 2^8");
    check_counts(6 + scales.size(), 0, 0, "detector");
  endtask

  // --------------------------------------------------------------------------
  // test_mode: hclk and fe_clk trees on clk, resets in test mode
  // --------------------------------------------------------------------------

  task automatic wait_fe_ready(int limit_cycles, string what);
    for (int i = 0; i < limit_cycles; i++) begin
      @(posedge clk);
      #(clk_period * 0.2);
      if (fe_ready === 1'b1) begin
        note($sformatf("%s: fe_ready high after %0d clk edges", what, i + 1));
        return;
      end
    end
    fail($sformatf("%s: fe_ready not high within %0d clk cycles", what, limit_cycles));
  endtask

  // A reset alone, asserted and released between clk edges: fe_ready falls
  // before the next edge and rises again a few cycles after the release
  task automatic test_mode_reset(bit core, string what);
    @(posedge clk);
    #(clk_period * 0.3);
    if (core)
      rst_n = 1'b0;
    else
      fe_rst_n = 1'b0;
    #(clk_period * 0.2);
    if (fe_ready !== 1'b0)
      fail($sformatf("%s: fe_ready did not fall before the next clk edge", what));
    repeat (core ? 32 : 8)
      @(posedge clk);
    #(clk_period * 0.4);
    rst_n = 1'b1;
    fe_rst_n = 1'b1;
    wait_fe_ready(8, {what, ", after the release"});
  endtask

  task automatic run_test_mode();
    symbol_record symbol;
    watchdog_ns = 0.5e6;
    start_bench(1);
    if (fe_ready !== 1'b1)
      fail("fe_ready not high after the power-on resets in test mode");

    // Bus transfers on clk, with hclk held low
    expect_register(ADDR_ID, identifier(transform_width), 32'hFFFF_FFFF, "ID in test mode");
    write_register(ADDR_ALPHA, 32'h5A);
    expect_register(ADDR_ALPHA, 32'h5A, 32'hFFFF_FFFF, "ALPHA in test mode");
    expect_error(bus_post(13'h1800, 0), "reserved read in test mode");

    // Samples through the FIFO on clk, with fe_clk held low; RUN is 0, so
    // they are taken and dropped
    send_filler(64);
    wait_samples_sent();

    // Each reset alone, with the FIFO's read side released again after it
    test_mode_reset(0, "fe_rst_n in test mode");
    test_mode_reset(1, "rst_n in test mode");
    wait_core_ready();
    expect_register(ADDR_ALPHA, 32'h40, 32'hFFFF_FFFF, "ALPHA after rst_n in test mode");
    send_filler(64);
    wait_samples_sent();
    check_counts(0, 0, 0, "test_mode");

    // A whole symbol through the FIFO on clk. Samples come every other clk
    // cycle and the data lines change between them, so an entry must not
    // load again before it is read.
    load_tables(0);
    write_register(ADDR_CTRL, 32'h1);
    symbol = make_symbol();
    send_symbol(symbol);
    expect_symbol(symbol);
    wait_outputs(1, 200000.0, "symbol in test mode");
    wait_idle(20000.0, "symbol in test mode");
    check_counts(1, 0, 0, "symbol in test mode");
    check_symbol_status(symbol, "symbol in test mode");
    check_decisions(symbol, 0, 255);
  endtask

  // --------------------------------------------------------------------------
  // front_split: fe_rst_n at the last sample of a symbol
  // --------------------------------------------------------------------------

  // Not one of the sign-off runs. A wrapper asserts fe_rst_n as symbol 2
  // takes its 512th sample, so that symbol may be lost without a count,
  // and every other symbol must follow in order.
  localparam int SPLIT_SYMBOLS = 12;
  localparam int SPLIT_SYMBOL  = 2;

  task automatic run_front_split();
    symbol_record symbols[$];
    int next_id;
    string order;
    watchdog_ns = 1.5e6;
    start_bench(1);
    load_tables(0);
    write_register(ADDR_CTRL, 32'h1);
    allow_skips = 1;
    for (int i = 0; i < SPLIT_SYMBOLS; i++) begin
      symbols.push_back(make_symbol());
      send_symbol(symbols[i]);
      expect_symbol(symbols[i]);
    end
    wait_outputs(SPLIT_SYMBOLS - 1, SPLIT_SYMBOLS * 61440.0 + 200000.0, "front_split");
    wait_idle(100000.0, "front_split");

    // Symbols in order, with symbol 2 the only one that may be missing
    next_id = 0;
    order = "";
    foreach (output_symbols[i]) begin
      order = {order, $sformatf(" %0d", output_symbols[i].id)};
      if (next_id == SPLIT_SYMBOL && output_symbols[i].id == SPLIT_SYMBOL + 1)
        next_id++;
      if (next_id >= 0 && next_id < SPLIT_SYMBOLS && output_symbols[i].id == symbols[next_id].id)
        next_id++;
      else
        next_id = -1;
    end
    if (next_id != SPLIT_SYMBOLS || expected_symbols.size() > 0 || skipped_symbols > 1)
      fail($sformatf("symbols output:%s, %0d skipped, %0d still expected", order, skipped_symbols,
                     expected_symbols.size()));
    else if (symbols_output == SPLIT_SYMBOLS)
      note($sformatf("%0d symbols output in order, symbol %0d kept", symbols_output, SPLIT_SYMBOL));
    else
      note($sformatf("%0d symbols output in order, symbol %0d dropped", symbols_output, SPLIT_SYMBOL));

    check_counts(symbols_output, 0, 0, "front_split");
    check_symbol_status(symbols[SPLIT_SYMBOLS - 1], "last symbol");
    check_decisions(symbols[SPLIT_SYMBOLS - 1], 0, 255);
  endtask

  initial begin
    #0.1;
    case (test_name)
      "workload":     run_workload();
      "idle":         run_idle();
      "registers":    run_registers();
      "backpressure": run_backpressure();
      "reset_core":   run_reset_core();
      "reset_front":  run_reset_front();
      "reset_bus":    run_reset_bus();
      "reset_all":    run_reset_all();
      "resync":       run_resync();
      "wake":         run_wake();
      "detector":     run_detector();
      "test_mode":    run_test_mode();
      "front_split":  run_front_split();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    if (soft_group.size() > 0)
      fail($sformatf("%0d soft words of an incomplete symbol", soft_group.size()));
    note($sformatf("%0d symbols checked for the pace of the soft output", paced_count));
    $display("BENCH PASS");
    $finish;
  end

endmodule
