module chest_chip_sequence (
  input  logic       polarization,
  input  logic       part,
  input  logic [6:0] chip,
  output logic       negative
);

  // chips of H part A, H part B, V part A and V part B, a set bit for a chip of -1
  function automatic logic [511:0] chip_table();
    logic [127:0] a;
    logic [127:0] b;
    logic [127:0] a_next;
    logic [127:0] b_next;
    logic [511:0] table_bits;
    a = '0;
    b = '0;
    for (int length = 1; length < 128; length = length * 2) begin
      a_next = a;
      b_next = a;
      for (int position = 0; position < length; position++) begin
        a_next[length + position] = b[position];
        b_next[length + position] = ~b[position];
      end
      a = a_next;
      b = b_next;
    end
    for (int position = 0; position < 128; position++) begin
      table_bits[position] = a[position];
      table_bits[128 + position] = b[position];
      table_bits[256 + position] = b[127 - position];
      table_bits[384 + position] = ~a[127 - position];
    end
    return table_bits;
  endfunction

  localparam logic [511:0] CHIPS = chip_table();

  assign negative = CHIPS[{polarization, part, chip}];

endmodule
