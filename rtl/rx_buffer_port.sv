// ============================================================================
// rx_buffer_port.sv  Receive-buffer port multiplexers and read registers
// ============================================================================

module rx_buffer_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        write_valid,
  input  logic        write_buffer,
  input  logic [7:0]  write_addr,
  input  logic        write_half,
  input  logic [23:0] write_sample,
  output logic        write_pending,

  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [7:0]  read_addr,
  output logic [63:0] read_data,

  output logic        buffer0_men,
  output logic        buffer0_wen,
  output logic        buffer0_ren,
  output logic [7:0]  buffer0_addr,
  output logic [63:0] buffer0_din,
  output logic [63:0] buffer0_bm,
  input  logic [63:0] buffer0_dout,

  output logic        buffer1_men,
  output logic        buffer1_wen,
  output logic        buffer1_ren,
  output logic [7:0]  buffer1_addr,
  output logic [63:0] buffer1_din,
  output logic [63:0] buffer1_bm,
  input  logic [63:0] buffer1_dout
);

  logic        unit_clk;
  logic        unit_enable;
  logic [1:0]  write_select;
  logic [1:0]  read_select;
  logic [1:0]  access;
  logic [1:0]  capture;
  logic [1:0]  capture_clk;
  logic        output_buffer;
  logic [23:0] write_data;
  logic        write_upper;
  logic        write_lower;
  logic [63:0] read_register0;
  logic [63:0] read_register1;

  assign unit_enable = write_valid | read_valid | buffer0_men | buffer1_men | (|capture);

  clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (test_enable),
    .gated_clk   (unit_clk)
  );

  // Writes win, and the owner rule keeps reads off a buffer being written
  assign write_select = {write_valid & write_buffer, write_valid & ~write_buffer};
  assign read_select  = {read_valid & read_buffer, read_valid & ~read_buffer} & ~write_select;
  assign access       = write_select | read_select;

  // Macro input registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer0_men <= 1'b0;
      buffer0_wen <= 1'b0;
      buffer0_ren <= 1'b0;
      buffer1_men <= 1'b0;
      buffer1_wen <= 1'b0;
      buffer1_ren <= 1'b0;
      capture     <= 2'b00;
    end else begin
      buffer0_men <= access[0];
      buffer0_wen <= write_select[0];
      buffer0_ren <= read_select[0];
      buffer1_men <= access[1];
      buffer1_wen <= write_select[1];
      buffer1_ren <= read_select[1];
      capture     <= {buffer1_ren, buffer0_ren};
    end
  end

  always_ff @(posedge unit_clk) begin
    buffer0_addr <= write_select[0] ? write_addr : read_addr;
    buffer1_addr <= write_select[1] ? write_addr : read_addr;
    write_data   <= write_sample;
    write_upper  <= write_half;
    write_lower  <= ~write_half;
  end

  // One data and mask register feeds both macros, since only one is written
  // at a time
  assign buffer0_din  = {8'd0, write_data, 8'd0, write_data};
  assign buffer1_din  = {8'd0, write_data, 8'd0, write_data};
  assign buffer0_bm   = {{32{write_upper}}, {32{write_lower}}};
  assign buffer1_bm   = {{32{write_upper}}, {32{write_lower}}};

  assign write_pending = buffer0_wen | buffer1_wen;

  // Read registers at the macro edge
  for (genvar buffer = 0; buffer < 2; buffer++) begin : gen_read
    clock_gate u_read_gate (
      .clk         (clk),
      .enable      (capture[buffer]),
      .test_enable (test_enable),
      .gated_clk   (capture_clk[buffer])
    );
  end

  always_ff @(posedge capture_clk[0]) begin
    read_register0 <= buffer0_dout;
  end

  always_ff @(posedge capture_clk[1]) begin
    read_register1 <= buffer1_dout;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_buffer <= 1'b0;
    end else if (|capture) begin
      output_buffer <= capture[1];
    end
  end

  assign read_data = output_buffer ? read_register1 : read_register0;

endmodule
