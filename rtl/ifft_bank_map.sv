// ============================================================================
// ifft_bank_map.sv  Transform position to bank and word address
// ============================================================================

module ifft_bank_map (
  input  logic [9:0] position,
  output logic [1:0] bank,
  output logic [7:0] address
);

  logic odd_high;

  // The odd bits above bit 2 enter both bank bits, which keeps the four
  // points of every butterfly pair and of every natural-order bin word in
  // four different banks.
  assign odd_high = position[3] ^ position[5] ^ position[7] ^ position[9];

  assign bank[0] = position[0] ^ odd_high;
  assign bank[1] = position[1] ^ position[2] ^ position[4] ^ position[6] ^ position[8] ^ odd_high;
  assign address = position[9:2];

endmodule
