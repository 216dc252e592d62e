// ============================================================================
// eco_coincidence_tb.sv  ABANDON clears that meet an abandon
// ============================================================================

`timescale 1ns / 1ps

module eco_coincidence_tb;

  impulse_canceller_tb bench ();

  // ==========================================================================
  // Register file of the bench's design
  // ==========================================================================

  localparam logic [8:0] AddrIrqStatus = 9'h009;
  localparam int         SPAN          = 6;

  wire       register_write = bench.dut.u_ahb_slave.u_register_file.register_write;
  wire [8:0] word           = bench.dut.u_ahb_slave.u_register_file.word;
  wire       clear_abandon  = bench.dut.u_ahb_slave.u_register_file.window_wdata[2];
  wire       abandon        = bench.dut.u_ahb_slave.u_register_file.abandon;
  wire       status_abandon = bench.dut.u_ahb_slave.u_register_file.irq_status[2];

  // ==========================================================================
  // Clears, abandons and their distance in core cycles
  // ==========================================================================

  // Taken at the falling edge of clk, so each value is the one that the
  // next rising edge loads. After a clear that met an abandon, ABANDON must
  // read 1 at the next falling edge.
  longint cycle = 0;
  longint clear_cycles[$];
  longint abandon_cycles[$];
  int     coincidences = 0;
  int     cleared = 0;
  bit     met = 0;

  always @(negedge bench.clk) begin
    cycle++;
    if (met && status_abandon !== 1'b1)
      cleared++;
    met = 0;
    if (register_write && word == AddrIrqStatus && clear_abandon) begin
      clear_cycles.push_back(cycle);
      if (abandon) begin
        coincidences++;
        met = 1;
      end
    end
    if (abandon)
      abandon_cycles.push_back(cycle);
  end

  // Abandon cycle minus clear cycle, for each clear with an abandon within
  // SPAN cycles
  final begin
    int histogram[int];
    string text;
    foreach (clear_cycles[i]) begin
      longint nearest;
      nearest = -1;
      foreach (abandon_cycles[j])
        if (nearest < 0 || (abandon_cycles[j] - clear_cycles[i]) ** 2 < (nearest - clear_cycles[i]) ** 2)
          nearest = abandon_cycles[j];
      if (nearest >= 0 && nearest - clear_cycles[i] >= -SPAN && nearest - clear_cycles[i] <= SPAN) begin
        int distance;
        distance = int'(nearest - clear_cycles[i]);
        histogram[distance] = histogram.exists(distance) ? histogram[distance] + 1 : 1;
      end
    end
    text = "";
    foreach (histogram[distance])
      text = {text, $sformatf(" %0d:%0d", distance, histogram[distance])};
    $display("eco_coincidence: abandon minus clear in core cycles (cycles:clears)%s", text);
    $display("eco_coincidence: %0d of %0d ABANDON clears met an abandon in their own core cycle, %0d abandons",
             coincidences, clear_cycles.size(), abandon_cycles.size());
    if (coincidences == 0)
      $display("eco_coincidence: FAIL, no ABANDON clear met an abandon");
    else if (cleared > 0)
      $display("eco_coincidence: FAIL, ABANDON cleared after %0d of %0d coincidences", cleared, coincidences);
    else
      $display("eco_coincidence: PASS, %0d coincidences, ABANDON set after each", coincidences);
  end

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
