module chest_correlator_lane (
  input  logic        accumulator_clk,
  input  logic        chip_clk,
  input  logic        shadow_clk,
  input  logic [23:0] sample,
  input  logic        first,
  input  logic        load,
  input  logic        chip_in,
  input  logic        shadow_in,
  output logic        chip,
  output logic        shadow,
  output logic [21:0] in_phase,
  output logic [21:0] quadrature
);

  logic [21:0] in_phase_term;
  logic [21:0] quadrature_term;
  logic [21:0] in_phase_base;
  logic [21:0] quadrature_base;

  // conditional negation, the carry in completes the two's complement
  assign in_phase_term = {{10{sample[11]}}, sample[11:0]} ^ {22{chip}};
  assign quadrature_term = {{10{sample[23]}}, sample[23:12]} ^ {22{chip}};
  assign in_phase_base = first ? '0 : in_phase;
  assign quadrature_base = first ? '0 : quadrature;

  always_ff @(posedge accumulator_clk) begin
    in_phase <= in_phase_base + in_phase_term + {21'd0, chip};
    quadrature <= quadrature_base + quadrature_term + {21'd0, chip};
  end

  always_ff @(posedge chip_clk) begin
    chip <= load ? shadow : chip_in;
  end

  always_ff @(posedge shadow_clk) begin
    shadow <= shadow_in;
  end

endmodule
