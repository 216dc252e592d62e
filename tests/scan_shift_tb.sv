// ============================================================================
// scan_shift_tb.sv  Shift test of the eight scan chains
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_SHIFTS = 8192;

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
  logic        hready = 1'b1;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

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

  // Scan clock at 20 MHz
  always #25 clk = ~clk;

  // ==========================================================================
  // Shift-mode conditions
  // ==========================================================================

  // The tester holds every reset high through a flush, and the test-mode
  // constraints take the resets as constant on that ground. Each reset is
  // judged at every shift clock edge, and a fall between edges counts too.
  localparam int RESETS = 3;

  bit    shifting = 1'b0;
  int    shift_edges = 0;
  int    reset_low [RESETS] = '{0, 0, 0};
  int    reset_falls [RESETS] = '{0, 0, 0};
  int    first_low [RESETS] = '{-1, -1, -1};
  string reset_name [RESETS] = '{"rst_n", "hresetn", "fe_rst_n"};

  function automatic logic reset_level(input int index);
    case (index)
      0:       return rst_n;
      1:       return hresetn;
      default: return fe_rst_n;
    endcase
  endfunction

  always @(posedge clk) begin
    if (shifting) begin
      for (int index = 0; index < RESETS; index++) begin
        if (reset_level(index) !== 1'b1) begin
          reset_low[index]++;
          if (first_low[index] < 0) begin
            first_low[index] = shift_edges;
          end
        end
      end
      shift_edges++;
    end
  end

  always @(negedge rst_n) if (shifting) reset_falls[0]++;
  always @(negedge hresetn) if (shifting) reset_falls[1]++;
  always @(negedge fe_rst_n) if (shifting) reset_falls[2]++;

  // Outputs compared in shift mode. The functional outputs are undefined
  // while the chains shift, so the set must hold the scan outputs alone.
  string compared [$] = '{"scan_out"};

  // ==========================================================================
  // Shift
  // ==========================================================================

  // Each chain gets its own pseudo-random sequence, so that a connection
  // crossing between chains of equal length is seen.
  function automatic logic [31:0] next_state(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int          length [CHAINS];
  int          measured [CHAINS];
  int          mismatches [CHAINS];
  int          unknowns [CHAINS];
  int          first_error [CHAINS];
  logic [7:0]  applied [MAX_SHIFTS];
  logic [7:0]  observed [MAX_SHIFTS];
  logic [31:0] state [CHAINS];
  int          longest;
  int          shifts;
  int          failed;
  string       name;
  string       lag;
  int          value;
  string       problems;
  string       detail;
  int          scan_entries;

  // Smallest delay under which a chain's output repeats its input to the
  // end, over at least as many bits as the longest chain holds
  function automatic int lag_of(input int chain);
    int matched;
    matched = 0;
    for (int delay = 1; delay <= shifts - longest; delay++) begin
      matched = delay;
      for (int cycle = delay; cycle < shifts; cycle++) begin
        if (observed[cycle][chain] !== applied[cycle - delay][chain]) begin
          matched = 0;
          break;
        end
      end
      if (matched) begin
        return matched;
      end
    end
    return 0;
  endfunction

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("scan_shift_tb: FAIL no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h9e3779b9 * (chain + 1);
    end

    // The window after the flush is longer than the longest chain.
    shifts = 2 * longest + 64;
    if (shifts > MAX_SHIFTS) begin
      $display("scan_shift_tb: FAIL %0d shifts exceed %0d", shifts, MAX_SHIFTS);
      $finish;
    end

    // scan_out is sampled and scan_in driven at the falling edge, so the
    // bit applied before rising edge k leaves a chain of n flops after
    // edge k + n - 1 and is sampled at falling edge k + n.
    shifting = 1'b1;
    for (int cycle = 0; cycle < shifts; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        applied[cycle][chain] = state[chain][31];
      end
      scan_in = applied[cycle];
    end
    shifting = 1'b0;

    // Compare
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_error[chain] = -1;
      for (int cycle = length[chain]; cycle < shifts; cycle++) begin
        if (observed[cycle][chain] !== 1'b0 && observed[cycle][chain] !== 1'b1) begin
          unknowns[chain]++;
        end
        if (observed[cycle][chain] !== applied[cycle - length[chain]][chain]) begin
          mismatches[chain]++;
          if (first_error[chain] < 0) begin
            first_error[chain] = cycle;
          end
        end
      end
      measured[chain] = lag_of(chain);
      if (mismatches[chain] || unknowns[chain] || measured[chain] != length[chain]) begin
        failed++;
        lag = "none";
        if (measured[chain]) begin
          lag = $sformatf("%0d", measured[chain]);
        end
        $display("scan_shift_tb: chain %0d  FAIL  length %0d, measured %s, %0d mismatches from shift %0d, %0d X after flush",
                 chain, length[chain], lag, mismatches[chain], first_error[chain], unknowns[chain]);
      end else begin
        $display("scan_shift_tb: chain %0d  pass  length %0d, measured %0d, %0d bits compared, 0 X after flush",
                 chain, length[chain], measured[chain], shifts - length[chain]);
      end
    end

    problems = "";
    if (failed) begin
      problems = $sformatf("%0d of %0d chains, ", failed, CHAINS);
    end

    // Resets
    for (int index = 0; index < RESETS; index++) begin
      if (reset_low[index] || reset_falls[index]) begin
        detail = $sformatf("%s low at %0d shift edges, %0d falls", reset_name[index], reset_low[index],
                           reset_falls[index]);
        if (reset_low[index]) begin
          detail = {detail, $sformatf(", first at edge %0d", first_low[index])};
        end
        $display("scan_shift_tb: reset %-8s  FAIL  %s", reset_name[index], detail);
        problems = {problems, detail, ", "};
      end else begin
        $display("scan_shift_tb: reset %-8s  pass  high at %0d shift edges", reset_name[index], shift_edges);
      end
    end

    // Comparison set
    detail = "";
    scan_entries = 0;
    foreach (compared[i]) begin
      if (compared[i] == "scan_out") begin
        scan_entries++;
      end else begin
        detail = {detail, compared[i], " compared in shift mode, "};
      end
    end
    if (scan_entries != 1) begin
      detail = {detail, $sformatf("scan_out listed %0d times, ", scan_entries)};
    end
    if (detail.len()) begin
      $display("scan_shift_tb: outputs         FAIL  %s", detail.substr(0, detail.len() - 3));
      problems = {problems, detail};
    end else begin
      $display("scan_shift_tb: outputs         pass  scan_out compared, no functional output");
    end

    if (problems.len()) begin
      $display("scan_shift_tb: FAIL %s%0d shifts", problems, shifts);
    end else begin
      $display("scan_shift_tb: PASS %0d chains, resets high at %0d shift edges, %0d shifts",
               CHAINS, shift_edges, shifts);
    end
    $finish;
  end

endmodule
