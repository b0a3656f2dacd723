module chest_correlator_group #(
  parameter int SIZE = 8
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  enable,
  input  logic [23:0]           sample,
  input  logic                  sample_valid,
  input  logic                  first,
  input  logic                  load,
  input  logic                  shadow_shift,
  input  logic                  chip_in,
  input  logic                  shadow_in,
  output logic                  chip_out,
  output logic                  shadow_out,
  output logic [SIZE-1:0][21:0] in_phase,
  output logic [SIZE-1:0][21:0] quadrature
);

  // local copy of the broadcast
  logic [23:0] group_sample;
  logic        group_first;
  logic        group_load;
  logic        accumulate;
  logic        chip_enable;
  logic        shadow_enable;

  always_ff @(posedge clk) begin
    group_sample <= sample;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      group_first <= 1'b0;
      group_load <= 1'b0;
      accumulate <= 1'b0;
      chip_enable <= 1'b0;
      shadow_enable <= 1'b0;
    end else begin
      group_first <= first;
      group_load <= load;
      accumulate <= sample_valid & enable;
      chip_enable <= (sample_valid | load) & enable;
      shadow_enable <= shadow_shift;
    end
  end

  // clock gates
  logic accumulator_clk;
  logic chip_clk;
  logic shadow_clk;

  chest_clock_gate u_accumulator_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  chest_clock_gate u_chip_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (chip_clk)
  );

  chest_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_enable),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  // lanes, chips and shadow chips move up one lane a cycle
  logic [SIZE:0] chip_chain;
  logic [SIZE:0] shadow_chain;

  assign chip_chain[0] = chip_in;
  assign shadow_chain[0] = shadow_in;

  for (genvar lane = 0; lane < SIZE; lane++) begin : g_lane
    chest_correlator_lane u_lane (
      .accumulator_clk (accumulator_clk),
      .chip_clk        (chip_clk),
      .shadow_clk      (shadow_clk),
      .sample          (group_sample),
      .first           (group_first),
      .load            (group_load),
      .chip_in         (chip_chain[lane]),
      .shadow_in       (shadow_chain[lane]),
      .chip            (chip_chain[lane + 1]),
      .shadow          (shadow_chain[lane + 1]),
      .in_phase        (in_phase[lane]),
      .quadrature      (quadrature[lane])
    );
  end

  assign chip_out = chip_chain[SIZE];
  assign shadow_out = shadow_chain[SIZE];

endmodule
