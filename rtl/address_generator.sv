// ============================================================================
// address_generator.sv  Bank addresses of one butterfly
// ============================================================================

module address_generator (
  input  logic            radix4,
  input  logic            radix2,
  input  logic [1:0]      stage,
  input  logic            frame,
  input  logic [7:0]      index,
  output logic [3:0][7:0] bank_address,
  output logic [3:0]      bank_enable,
  output logic [1:0]      base_bank
);

  logic [8:0]      base_position;

  // Position of lane 0
  always_comb begin
    if (radix4) begin
      case (stage)
        2'd0:    base_position = {index[6], 2'b00, index[5:0]};
        2'd1:    base_position = {index[6], index[5:4], 2'b00, index[3:0]};
        2'd2:    base_position = {index[6], index[5:2], 2'b00, index[1:0]};
        default: base_position = {index[6], index[5:0], 2'b00};
      endcase
    end else if (radix2) begin
      base_position = {2'b00, index[6:0]};
    end else begin
      base_position = {1'b0, index};
    end
  end

  bank_select u_base_bank (
    .position (base_position),
    .bank     (base_bank)
  );

  // Radix-4 lanes differ in the stage digit, radix-2 lanes in the top bits
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] lane;
      lane = 2'(bank) - base_bank;
      if (radix4) begin
        case (stage)
          2'd0:    bank_address[bank] = {frame, index[6], lane, index[5:2]};
          2'd1:    bank_address[bank] = {frame, index[6], index[5:4], lane, index[3:2]};
          2'd2:    bank_address[bank] = {frame, index[6], index[5:2], lane};
          default: bank_address[bank] = {frame, index[6:0]};
        endcase
        bank_enable[bank] = 1'b1;
      end else if (radix2) begin
        bank_address[bank] = {frame, lane[0], lane[1], index[6:2]};
        bank_enable[bank]  = 1'b1;
      end else begin
        bank_address[bank] = {frame, lane[0], index[7:2]};
        bank_enable[bank]  = ~lane[1];
      end
    end
  end

endmodule
