// ============================================================================
// front_split_tb.sv  fe_rst_n split across a symbol's last capture
// ============================================================================

`timescale 1ns / 1ps

module front_split_tb;

  impulse_canceller_tb bench ();

  // ==========================================================================
  // Sample input of the bench's design
  // ==========================================================================

  localparam int SPLIT_SYMBOL = 2;
  localparam int RESET_CYCLES = 8;

  wire       symbol_end    = bench.dut.u_sample_input.symbol_end;
  wire       symbol_sample = bench.dut.u_sample_input.symbol_sample;
  wire [8:0] sample_index  = bench.dut.u_sample_input.sample_index;
  wire       entry_first   = bench.dut.u_sample_input.entry_first;
  wire       target        = bench.dut.u_sample_input.target;
  wire       write_valid   = bench.dut.u_sample_input.write_valid;
  wire       write_last    = bench.dut.u_sample_input.write_last;
  wire [7:0] write_addr    = bench.dut.u_sample_input.write_addr;
  wire       write_half    = bench.dut.u_sample_input.write_half;

  typedef struct packed {
    logic       target;
    logic       write_valid;
    logic       write_last;
    logic [7:0] write_addr;
    logic       write_half;
  } capture_t;

  string split = "";
  bit    applied = 0;

  // ==========================================================================
  // fe_rst_n at the capture of symbol 2's 512th sample
  // ==========================================================================

  // An asynchronous reset that falls just before a clk edge can reach the
  // capture registers on either side of that edge. The registers that
  // +split names are given the values that the inputs held before fe_rst_n
  // fell, and the others keep what the simulation captured.
  initial begin
    int       symbol_ends;
    capture_t prior;
    capture_t captured;
    capture_t merged;
    string    differ;
    int       chosen;
    int       changed;
    realtime  asserted;

    void'($value$plusargs("split=%s", split));
    if (!(split inside {"target", "last", "none"})) begin
      $display("front_split: FAIL, +split=%s is not target, last or none", split);
      $finish;
    end

    // Falling edge ahead of the edge that takes symbol 2's last sample
    symbol_ends = 0;
    while (symbol_ends <= SPLIT_SYMBOL) begin
      @(negedge bench.clk);
      if (symbol_end === 1'b1)
        symbol_ends++;
    end
    if (target !== 1'b0) begin
      $display("front_split: FAIL, symbol %0d ends in buffer %b", SPLIT_SYMBOL, target);
      $finish;
    end
    prior.target      = target ^ symbol_end;
    prior.write_valid = symbol_sample;
    prior.write_last  = symbol_end;
    prior.write_addr  = entry_first ? 8'd0 : sample_index[7:0];
    prior.write_half  = entry_first ? 1'b0 : sample_index[8];

    // Plain assignments, not force: a released variable would keep the
    // forced value until its next assignment
    bench.fe_rst_n = 1'b0;
    asserted = $realtime;
    fork
      begin
        repeat (RESET_CYCLES)
          @(posedge bench.fe_clk);
        #(bench.fe_clk_period * 0.4);
        bench.fe_rst_n = 1'b1;
      end
    join_none

    // Capture split just after the edge. Each written value lasts until
    // the register's next clk edge, where the design's logic takes over.
    @(posedge bench.clk);
    #0.1;
    captured = {target, write_valid, write_last, write_addr, write_half};
    merged = captured;
    chosen = 0;
    if (split == "target") begin
      merged.target = prior.target;
      bench.dut.u_sample_input.target = prior.target;
      chosen = 1;
    end else if (split == "last") begin
      merged.write_valid = prior.write_valid;
      merged.write_last  = prior.write_last;
      merged.write_addr  = prior.write_addr;
      merged.write_half  = prior.write_half;
      bench.dut.u_sample_input.write_valid = prior.write_valid;
      bench.dut.u_sample_input.write_last  = prior.write_last;
      bench.dut.u_sample_input.write_addr  = prior.write_addr;
      bench.dut.u_sample_input.write_half  = prior.write_half;
      chosen = 4;
    end

    // Registers whose capture depends on the side of the reset
    differ = "";
    if (prior.target !== captured.target)
      differ = {differ, " target"};
    if (prior.write_valid !== captured.write_valid)
      differ = {differ, " write_valid"};
    if (prior.write_last !== captured.write_last)
      differ = {differ, " write_last"};
    if (prior.write_addr !== captured.write_addr)
      differ = {differ, " write_addr"};
    if (prior.write_half !== captured.write_half)
      differ = {differ, " write_half"};
    changed = (merged.target !== captured.target) + (merged.write_valid !== captured.write_valid)
            + (merged.write_last !== captured.write_last) + (merged.write_addr !== captured.write_addr)
            + (merged.write_half !== captured.write_half);
    if ({target, write_valid, write_last, write_addr, write_half} !== merged) begin
      $display("front_split: FAIL, overwrite not taken: %h for %h",
               {target, write_valid, write_last, write_addr, write_half}, merged);
      $finish;
    end
    $display("front_split: fe_rst_n at %0.1f ns, capture before and after the reset %s",
             asserted, differ == "" ? "equal" : {"differ in", differ});
    $display("front_split: split %s, the overwrite changed %0d of %0d registers", split, changed, chosen);
    applied = 1;
  end

  final
    if (!applied)
      $display("front_split: FAIL, symbol %0d never reached its last sample", SPLIT_SYMBOL);

endmodule

// ============================================================================
// Clock cells of the RTL
// ============================================================================

module sg13g2_lgcp_1 (input CLK, input GATE, output GCLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (input A0, input A1, input S, output X);
  assign X = S ? A1 : A0;
endmodule
