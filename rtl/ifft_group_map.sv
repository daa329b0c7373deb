// ============================================================================
// ifft_group_map.sv  Four points of one transform cycle
// ============================================================================

module ifft_group_map (
  input  logic [7:0]  group,
  input  logic [3:0]  pass_index,
  output logic [7:0]  bank,
  output logic [31:0] address
);

  logic [3:0]  gap;
  logic [8:0]  spread;
  logic [39:0] position;
  logic [9:0]  base;
  logic [9:0]  span;
  logic [9:0]  pair;

  // base point
  // The group number fills every bit of the first point except bit 0 and
  // the butterfly span bit. In the last pass the span is bit 0, so the
  // partner pair moves to bit 1.
  assign gap    = (pass_index == 4'd9) ? 4'd1 : 4'd9 - pass_index;
  assign spread = {1'b0, group};

  always_comb begin
    base[0] = 1'b0;
    base[1] = (gap > 4'd1) ? spread[0] : 1'b0;
    for (int k = 2; k < 10; k++)
      if (4'(k) < gap)
        base[k] = spread[k-1];
      else if (4'(k) == gap)
        base[k] = 1'b0;
      else
        base[k] = spread[k-2];
  end

  // partner points
  assign span = 10'd1 << (4'd9 - pass_index);
  assign pair = (pass_index == 4'd9) ? 10'd2 : 10'd1;

  assign position[0  +: 10] = base;
  assign position[10 +: 10] = base | span;
  assign position[20 +: 10] = base | pair;
  assign position[30 +: 10] = base | span | pair;

  for (genvar i = 0; i < 4; i++) begin : g_point
    ifft_bank_map u_map (
      .position (position[10*i +: 10]),
      .bank     (bank[2*i +: 2]),
      .address  (address[8*i +: 8])
    );
  end

endmodule
