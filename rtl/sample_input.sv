// ============================================================================
// sample_input.sv  Sample FIFO, symbol assembly and buffer writes
// ============================================================================

module sample_input (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_valid,
  input  logic        fe_first,
  input  logic [11:0] fe_data_i,
  input  logic [11:0] fe_data_q,
  output logic        fe_ready,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        fifo_rst_n,
  input  logic        test_enable,

  input  logic        run,
  input  logic [1:0]  buffer_release,
  output logic [1:0]  buffer_full,
  output logic        filling,
  output logic        target,
  output logic        overrun,
  output logic        abandon,
  output logic        activity,

  output logic        write_valid,
  output logic        write_buffer,
  output logic [7:0]  write_addr,
  output logic        write_half,
  output logic [23:0] write_sample
);

  logic        entry_valid;
  logic        entry_first;
  logic [23:0] entry_sample;
  logic        fifo_occupied;
  logic [8:0]  sample_index;
  logic        write_last;
  logic        symbol_start;
  logic        symbol_sample;
  logic        symbol_end;

  async_fifo #(.WIDTH(25)) u_fifo (
    .test_enable (test_enable),
    .write_clk   (fe_clk),
    .write_rst_n (fe_rst_n),
    .write_valid (fe_valid),
    .write_data  ({fe_first, fe_data_q, fe_data_i}),
    .write_ready (fe_ready),
    .read_clk    (clk),
    .read_rst_n  (fifo_rst_n),
    .read_valid  (entry_valid),
    .read_data   ({entry_first, entry_sample}),
    .occupied    (fifo_occupied)
  );

  // Symbol assembly
  assign symbol_start  = entry_valid & entry_first & run & ~buffer_full[target];
  assign symbol_sample = symbol_start | (entry_valid & ~entry_first & filling);
  assign symbol_end    = entry_valid & ~entry_first & filling & (sample_index == 9'd511);

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      filling      <= 1'b0;
      sample_index <= 9'd0;
    end else if (entry_valid) begin
      if (entry_first) begin
        filling      <= symbol_start;
        sample_index <= 9'd1;
      end else if (filling) begin
        filling      <= ~symbol_end;
        sample_index <= sample_index + 9'd1;
      end
    end
  end

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      abandon <= 1'b0;
    end else begin
      overrun <= entry_valid & entry_first & run & buffer_full[target];
      abandon <= entry_valid & entry_first & filling;
    end
  end

  // Write request, kept by rst_n alone so that a complete symbol survives a
  // front-end reset that arrives with its last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_last  <= 1'b0;
    end else begin
      write_valid <= symbol_sample;
      write_last  <= symbol_end;
    end
  end

  always_ff @(posedge clk) begin
    write_buffer <= target;
    write_addr   <= entry_first ? 8'd0 : sample_index[7:0];
    write_half   <= entry_first ? 1'b0 : sample_index[8];
    write_sample <= entry_sample;
  end

  // Buffer ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
      target      <= 1'b0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (write_valid && write_last && write_buffer == 1'(buffer)) begin
          buffer_full[buffer] <= 1'b1;
        end else if (buffer_release[buffer]) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
      if (symbol_end) begin
        target <= ~target;
      end
    end
  end

  // Overrun and abandon pulses count as activity so that the register file
  // behind the root gate sees them
  assign activity = fifo_occupied | write_valid | overrun | abandon;

endmodule
