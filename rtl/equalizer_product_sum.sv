// ============================================================================
// equalizer_product_sum.sv  Three-stage sum of two Booth products
// ============================================================================

module equalizer_product_sum #(
  parameter int DATA_WIDTH = 12,
  parameter bit SUBTRACT   = 1'b0
) (
  input  logic                   clk,
  input  logic [DATA_WIDTH-1:0]  data0,
  input  logic [11:0]            coefficient0,
  input  logic [DATA_WIDTH-1:0]  data1,
  input  logic [11:0]            coefficient1,
  output logic [DATA_WIDTH+12:0] result
);

  localparam int Width    = DATA_WIDTH + 13;
  localparam int LowWidth = 12;

  // Sign-extension constant of the twelve rows
  function automatic logic [Width-1:0] correction();
    logic [Width-1:0] total;
    total = '0;
    for (int digit = 0; digit < 6; digit++) begin
      total = total + (Width'(1) << (DATA_WIDTH + 2 * digit));
    end
    return ~(total << 1) + Width'(1);
  endfunction

  localparam logic [Width-1:0] Correction = correction();

  function automatic logic [Width-1:0] carry_save_sum(
    input logic [Width-1:0] a,
    input logic [Width-1:0] b,
    input logic [Width-1:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [Width-1:0] carry_save_carry(
    input logic [Width-1:0] a,
    input logic [Width-1:0] b,
    input logic [Width-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [Width-1:0] rows [13];
  logic [1:0]       last_negative;

  // Radix-4 Booth rows
  for (genvar product = 0; product < 2; product++) begin : g_product
    logic [DATA_WIDTH-1:0] data;
    logic [12:0]           coefficient;
    logic [5:0]            negative;

    if (product == 0) begin : g_first
      assign data        = data0;
      assign coefficient = {coefficient0, 1'b0};
    end else begin : g_second
      assign data        = data1;
      assign coefficient = {coefficient1, 1'b0};
    end

    for (genvar digit = 0; digit < 6; digit++) begin : g_digit
      logic [2:0]          window;
      logic                one;
      logic                two;
      logic [DATA_WIDTH:0] magnitude;
      logic [DATA_WIDTH:0] partial;
      logic [Width-1:0]    row;

      assign window    = coefficient[2*digit+2:2*digit];
      assign one       = window[1] ^ window[0];
      assign two       = (window[2] ^ window[1]) & ~one;
      assign negative[digit] = window[2] ^ (SUBTRACT && product == 1);
      assign magnitude = ({(DATA_WIDTH+1){one}} & {data[DATA_WIDTH-1], data})
                       | ({(DATA_WIDTH+1){two}} & {data, 1'b0});
      assign partial   = magnitude ^ {(DATA_WIDTH+1){negative[digit]}};

      // Inverted sign bit; the previous digit's +1 sits two bits below
      if (digit == 0) begin : g_bottom
        assign row = Width'({~partial[DATA_WIDTH], partial[DATA_WIDTH-1:0]});
      end else begin : g_upper
        assign row = (Width'({~partial[DATA_WIDTH], partial[DATA_WIDTH-1:0], 1'b0, negative[digit-1]})
                      << (2 * digit - 2));
      end
      assign rows[6*product+digit] = row;
    end

    assign last_negative[product] = negative[5];
  end

  assign rows[12] = Correction
                  | (Width'(last_negative[0] ^ last_negative[1]) << 10)
                  | (Width'(last_negative[0] & last_negative[1]) << 11);

  // Carry-save tree, 13 rows to 3
  logic [Width-1:0] level1 [9];
  logic [Width-1:0] level2 [6];
  logic [Width-1:0] level3 [4];
  logic [Width-1:0] level4 [3];

  for (genvar group = 0; group < 4; group++) begin : g_level1
    assign level1[2*group]   = carry_save_sum(rows[3*group], rows[3*group+1], rows[3*group+2]);
    assign level1[2*group+1] = carry_save_carry(rows[3*group], rows[3*group+1], rows[3*group+2]);
  end
  assign level1[8] = rows[12];

  for (genvar group = 0; group < 3; group++) begin : g_level2
    assign level2[2*group]   = carry_save_sum(level1[3*group], level1[3*group+1], level1[3*group+2]);
    assign level2[2*group+1] = carry_save_carry(level1[3*group], level1[3*group+1], level1[3*group+2]);
  end

  for (genvar group = 0; group < 2; group++) begin : g_level3
    assign level3[2*group]   = carry_save_sum(level2[3*group], level2[3*group+1], level2[3*group+2]);
    assign level3[2*group+1] = carry_save_carry(level2[3*group], level2[3*group+1], level2[3*group+2]);
  end

  assign level4[0] = carry_save_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = carry_save_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  // Stage 1: partial products
  logic [Width-1:0] stage1 [3];

  always_ff @(posedge clk) begin
    stage1[0] <= level4[0];
    stage1[1] <= level4[1];
    stage1[2] <= level4[2];
  end

  // Stage 2: last compression and low half of the sum
  logic [Width-1:0]          level5_sum;
  logic [Width-1:0]          level5_carry;
  logic [LowWidth:0]         low_sum;
  logic [LowWidth-1:0]       stage2_low;
  logic                      stage2_carry;
  logic [Width-LowWidth-1:0] stage2_high_sum;
  logic [Width-LowWidth-1:0] stage2_high_carry;

  assign level5_sum   = carry_save_sum(stage1[0], stage1[1], stage1[2]);
  assign level5_carry = carry_save_carry(stage1[0], stage1[1], stage1[2]);
  assign low_sum      = {1'b0, level5_sum[LowWidth-1:0]} + {1'b0, level5_carry[LowWidth-1:0]};

  always_ff @(posedge clk) begin
    stage2_low        <= low_sum[LowWidth-1:0];
    stage2_carry      <= low_sum[LowWidth];
    stage2_high_sum   <= level5_sum[Width-1:LowWidth];
    stage2_high_carry <= level5_carry[Width-1:LowWidth];
  end

  // Stage 3: high half with the low carry
  logic [Width-LowWidth:0] high_sum;

  assign high_sum = {stage2_high_sum, 1'b1} + {stage2_high_carry, stage2_carry};

  always_ff @(posedge clk) begin
    result <= {high_sum[Width-LowWidth:1], stage2_low};
  end

endmodule
