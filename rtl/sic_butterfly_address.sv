// -----------------------------------------------------------------------------
// sic_butterfly_address.sv  Workspace addresses of one issue slot
// -----------------------------------------------------------------------------

module sic_butterfly_address (
  input  logic            inverse,
  input  logic [3:0]      pass,
  input  logic [7:0]      count,
  output logic [3:0][8:0] address
);

  logic [3:0] position;
  logic [7:0] first;
  logic [7:0] second;
  logic [8:0] first_low;
  logic [8:0] second_low;

  // Partner bit
  assign position = inverse ? pass : 4'd8 - pass;

  // Butterfly indexes of the two lanes. The inverse issues butterflies 2c
  // and 2c + 1 in cycle c of passes 0 to 7, and c and c + 128 in pass 8.
  // The four words of a cycle are then w, w ^ 2**u, w ^ 2**v and
  // w ^ 2**u ^ 2**v with u in {0, 8} and v in 1..7 (pass 0: u = 0, v = 1;
  // passes 1-7: u = 0, v = p; pass 8: u = 8, v = 7). Bit u flips bank bit 0
  // and bit v flips bank bit 1, so the four words use all four banks. A word
  // is read no earlier than 64 cycles after the butterfly that writes it was
  // issued (128 in the forward transform).
  always_comb begin
    if (!inverse) begin
      first  = count;
      second = count;
    end else if (pass == 4'd8) begin
      first  = {1'b0, count[6:0]};
      second = {1'b1, count[6:0]};
    end else begin
      first  = {count[6:0], 1'b0};
      second = {count[6:0], 1'b1};
    end
  end

  // Zero inserted at the partner bit
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      if (k < 8 && k < int'(position)) begin
        first_low[k]  = first[k % 8];
        second_low[k] = second[k % 8];
      end else if (k > int'(position)) begin
        first_low[k]  = first[(k + 7) % 8];
        second_low[k] = second[(k + 7) % 8];
      end else begin
        first_low[k]  = 1'b0;
        second_low[k] = 1'b0;
      end
    end
  end

  assign address[0] = first_low;
  assign address[1] = first_low | (9'd1 << position);
  assign address[2] = second_low;
  assign address[3] = second_low | (9'd1 << position);

endmodule
