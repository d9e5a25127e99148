// -----------------------------------------------------------------------------
// sic_pair_map.sv  Pair slot to workspace addresses
// -----------------------------------------------------------------------------

module sic_pair_map (
  input  logic [7:0] slot,
  output logic [8:0] address_k,
  output logic [8:0] address_m
);

  assign address_k = {slot, 1'b0};

  // Mirror flips every bit below the highest set bit. Bit 0 is forced high
  // so that slot 0 maps to addresses 0 and 1.
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 8; i >= 1; i--) begin
      address_m[i] = address_k[i] ^ seen;
      seen = seen | address_k[i];
    end
    address_m[0] = 1'b1;
  end

endmodule
