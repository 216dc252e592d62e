// ============================================================================
// async_fifo.sv  Eight-entry asynchronous FIFO with Gray pointers
// ============================================================================

module async_fifo #(
  parameter int WIDTH = 25
) (
  input  logic             test_enable,

  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_ready,

  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             occupied
);

  logic [3:0]       write_binary;
  logic [3:0]       write_gray;
  logic [3:0]       write_binary_next;
  logic [3:0]       write_gray_next;
  logic [3:0]       read_gray_synced;
  logic             read_side_ready;
  logic             read_side_ready_synced;
  logic             push;
  logic             full_next;
  logic [WIDTH-1:0] storage [8];
  logic [3:0]       read_binary;
  logic [3:0]       read_gray;
  logic [3:0]       read_binary_next;
  logic [3:0]       write_gray_synced;
  logic             pop;
  logic             read_data_clk;

  // ==========================================================================
  // Write side
  // ==========================================================================

  sync_2ff #(.WIDTH(4)) u_sync_read_pointer (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  sync_2ff u_sync_read_ready (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_side_ready),
    .q     (read_side_ready_synced)
  );

  assign push              = write_valid & write_ready;
  assign write_binary_next = write_binary + {3'd0, push};
  assign write_gray_next   = write_binary_next ^ (write_binary_next >> 1);
  assign full_next         = write_gray_next == {~read_gray_synced[3:2], read_gray_synced[1:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
      write_ready  <= 1'b0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      write_ready  <= read_side_ready_synced & ~full_next;
    end
  end

  // Storage, one gated clock per entry
  for (genvar entry = 0; entry < 8; entry++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (push && write_binary[2:0] == 3'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  sync_2ff #(.WIDTH(4)) u_sync_write_pointer (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  assign pop              = read_gray != write_gray_synced;
  assign read_binary_next = read_binary + {3'd0, pop};
  assign occupied         = pop | read_valid;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary     <= 4'd0;
      read_gray       <= 4'd0;
      read_valid      <= 1'b0;
      read_side_ready <= 1'b0;
    end else begin
      read_binary     <= read_binary_next;
      read_gray       <= read_binary_next ^ (read_binary_next >> 1);
      read_valid      <= pop;
      read_side_ready <= 1'b1;
    end
  end

  // Output register, loaded only on a pop
  clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    read_data <= storage[read_binary[2:0]];
  end

endmodule
