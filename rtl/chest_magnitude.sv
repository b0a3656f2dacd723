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

  // larger part plus half the smaller, at most 3 * 2^22
  logic [23:0] larger;
  logic [23:0] smaller;

  assign larger = (absolute_i > absolute_q) ? absolute_i : absolute_q;
  assign smaller = (absolute_i > absolute_q) ? absolute_q : absolute_i;

  always_ff @(posedge clk) begin
    magnitude <= larger + (smaller >> 1);
  end

endmodule
