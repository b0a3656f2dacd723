module chest_complex_multiply (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic [47:0] value,
  input  logic [1:0]  row_valid,
  input  logic [45:0] row [2],
  output logic [26:0] product
);

  // three real products a lag, lane 0 of the pair then lane 1:
  // k1 = RI*(gI+gQ), k2 = gI*(RQ-RI), k3 = gQ*(RI+RQ), pQ = k1 + k2, pI = k1 - k3
  logic [1:0] kind;
  logic [1:0] kind_next;

  assign kind_next = (load || (kind == 2'd2)) ? 2'd0 : kind + 2'd1;

  always_ff @(posedge clk) begin
    if (reset)
      kind <= '0;
    else
      kind <= kind_next;
  end

  // g(i) rotates through sum, I and Q
  logic [24:0] operand_value;
  logic [24:0] second_value;
  logic [24:0] third_value;

  always_ff @(posedge clk) begin
    if (load) begin
      operand_value <= {value[23], value[23:0]} + {value[47], value[47:24]};
      second_value <= {value[23], value[23:0]};
      third_value <= {value[47], value[47:24]};
    end else begin
      operand_value <= second_value;
      second_value <= third_value;
      third_value <= operand_value;
    end
  end

  // row of the lane whose turn comes next, then RI, RQ-RI or RI+RQ
  logic [45:0] row_held;
  logic [23:0] row_i;
  logic [23:0] row_q;
  logic [23:0] operand_row;

  always_ff @(posedge clk) begin
    if (row_valid[0])
      row_held <= row[0];
    else if (row_valid[1])
      row_held <= row[1];
  end

  assign row_i = {row_held[22], row_held[22:0]};
  assign row_q = {row_held[45], row_held[45:23]};

  // one adder, RQ is left out for RI alone and RI is negated for RQ-RI
  logic [23:0] row_base;
  logic        row_negate;

  assign row_base = (kind_next == 2'd0) ? 24'd0 : row_q;
  assign row_negate = kind_next == 2'd1;

  always_ff @(posedge clk) begin
    operand_row <= row_base + (row_i ^ {24{row_negate}}) + {23'd0, row_negate};
  end

  chest_multiply u_multiply (
    .clk       (clk),
    .a         (operand_value),
    .b         (operand_row),
    .operation (kind),
    .scaled    (product)
  );

endmodule
