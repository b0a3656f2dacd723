module chest_magnitude (
  input  logic        clk,
  input  logic [47:0] value,
  output logic [23:0] magnitude
);

  // absolute parts, the most negative part gives 2^23 and still fits
  logic [23:0] absolute_i;
  logic [23:0] absolute_q;

  always_ff @(posedge clk) begin
    absolute_i <= value[23] ? 24'(-value[23:0]) : value[23:0];
    absolute_q <= value[47] ? 24'(-value[47:24]) : value[47:24];
  end

  // compare beside the absolute values, since |I| > |Q| exactly when I - Q and I + Q are nonzero
  // with the same sign. Either one zero means equal parts, and then both choices give the same sum.
  logic signed [24:0] part_i;
  logic signed [24:0] part_q;
  logic               i_larger;

  assign part_i = 25'($signed(value[23:0]));
  assign part_q = 25'($signed(value[47:24]));

  always_ff @(posedge clk) begin
    i_larger <= (part_i < part_q) == (part_i < -part_q);
  end

  // larger part plus half the smaller, at most 3 * 2^22
  logic [23:0] larger;
  logic [23:0] smaller;

  assign larger = i_larger ? absolute_i : absolute_q;
  assign smaller = i_larger ? absolute_q : absolute_i;

  always_ff @(posedge clk) begin
    magnitude <= larger + (smaller >> 1);
  end

endmodule
