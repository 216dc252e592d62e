// ============================================================================
// radix4_butterfly.sv  Two-level radix-4 adders with radix-2 bypass
// ============================================================================

module radix4_butterfly #(
  parameter int WIDTH = 12
) (
  input  logic                  clk,
  input  logic                  radix2,
  input  logic                  inverse,
  input  logic [3:0][WIDTH-1:0] x_re,
  input  logic [3:0][WIDTH-1:0] x_im,
  output logic [3:0][WIDTH-1:0] y_re,
  output logic [3:0][WIDTH-1:0] y_im
);

  logic [3:0][WIDTH-1:0] u_re;
  logic [3:0][WIDTH-1:0] u_im;
  logic [WIDTH-1:0]      sum_re;
  logic [WIDTH-1:0]      sum_im;
  logic [WIDTH-1:0]      difference_re;
  logic [WIDTH-1:0]      difference_im;
  logic [WIDTH-1:0]      minus_j_re;
  logic [WIDTH-1:0]      minus_j_im;
  logic [WIDTH-1:0]      plus_j_re;
  logic [WIDTH-1:0]      plus_j_im;

  // First level
  always_ff @(posedge clk) begin
    u_re[0] <= x_re[0] + x_re[2];
    u_im[0] <= x_im[0] + x_im[2];
    u_re[1] <= x_re[0] - x_re[2];
    u_im[1] <= x_im[0] - x_im[2];
    u_re[2] <= x_re[1] + x_re[3];
    u_im[2] <= x_im[1] + x_im[3];
    u_re[3] <= x_re[1] - x_re[3];
    u_im[3] <= x_im[1] - x_im[3];
  end

  // Second level
  assign sum_re        = u_re[0] + u_re[2];
  assign sum_im        = u_im[0] + u_im[2];
  assign difference_re = u_re[0] - u_re[2];
  assign difference_im = u_im[0] - u_im[2];
  assign minus_j_re    = u_re[1] + u_im[3];
  assign minus_j_im    = u_im[1] - u_re[3];
  assign plus_j_re     = u_re[1] - u_im[3];
  assign plus_j_im     = u_im[1] + u_re[3];

  // A radix-2 pass takes the first level as its result
  always_ff @(posedge clk) begin
    if (radix2) begin
      y_re <= u_re;
      y_im <= u_im;
    end else begin
      y_re[0] <= sum_re;
      y_im[0] <= sum_im;
      y_re[2] <= difference_re;
      y_im[2] <= difference_im;
      y_re[1] <= inverse ? plus_j_re : minus_j_re;
      y_im[1] <= inverse ? plus_j_im : minus_j_im;
      y_re[3] <= inverse ? minus_j_re : plus_j_re;
      y_im[3] <= inverse ? minus_j_im : plus_j_im;
    end
  end

endmodule
