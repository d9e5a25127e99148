// -----------------------------------------------------------------------------
// sic_bank_map.sv  Workspace address to bank and row
// -----------------------------------------------------------------------------

module sic_bank_map (
  input  logic [8:0] address,
  output logic [1:0] bank,
  output logic [6:0] row
);

  assign bank = {^address[7:1], address[0] ^ address[8]};
  assign row  = address[8:2];

endmodule
