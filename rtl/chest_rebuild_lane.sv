module chest_rebuild_lane #(
  parameter bit ODD = 1'b0
) (
  input  logic         clk,
  input  logic         lane_clk,
  input  logic [7:0]   half_bin,
  input  logic [7:0]   lag,
  input  logic         table_read,
  input  logic         quarter_write,
  input  logic [7:0]   quarter_address,
  input  logic [31:0]  quarter_data,
  input  logic [9:0]   tap_i,
  input  logic [9:0]   tap_q,
  input  logic         accumulate,
  input  logic         first,
  input  logic         store,
  input  logic [1:0]   channel,
  output logic [127:0] bin
);

  // phase of the tap, low ten bits of k times the signed lag
  logic [9:0] bin_index;
  logic [9:0] lag_signed;
  logic [9:0] phase;

  assign bin_index = {half_bin[7], half_bin, ODD};
  assign lag_signed = {{2{&lag[7:5]}}, lag};

  always_ff @(posedge lane_clk) begin
    phase <= bin_index * lag_signed;
  end

  // quarter table
  logic [31:0] quarter_word;

  chest_sram_256x32 u_quarter (
    .clk        (clk),
    .enable     (quarter_write | table_read),
    .write      (quarter_write),
    .address    (quarter_write ? quarter_address : phase[7:0]),
    .write_data (quarter_data),
    .read_data  (quarter_word)
  );

  logic [1:0]  quadrant_read;
  logic [1:0]  quadrant_table;
  logic [1:0]  quadrant_partial;
  logic [15:0] cosine;
  logic [15:0] sine;

  always_ff @(posedge lane_clk) begin
    quadrant_read <= phase[9:8];
    quadrant_table <= quadrant_read;
    cosine <= quarter_word[15:0];
    sine <= quarter_word[31:16];
  end

  // first multiply stage, eight products of a tap half and a table half
  logic signed [21:0] cosine_wide;
  logic signed [21:0] sine_wide;
  logic signed [21:0] i_low;
  logic signed [21:0] q_low;
  logic signed [21:0] i_high;
  logic signed [21:0] q_high;

  assign cosine_wide = 22'(cosine);
  assign sine_wide = 22'(sine);
  assign i_low = 22'(tap_i[4:0]);
  assign q_low = 22'(tap_q[4:0]);
  assign i_high = 22'(signed'(tap_i[9:5]));
  assign q_high = 22'(signed'(tap_q[9:5]));

  logic signed [21:0] i_cosine_low;
  logic signed [21:0] q_sine_low;
  logic signed [21:0] q_cosine_low;
  logic signed [21:0] i_sine_low;
  logic signed [21:0] i_cosine_high;
  logic signed [21:0] q_sine_high;
  logic signed [21:0] q_cosine_high;
  logic signed [21:0] i_sine_high;

  always_ff @(posedge lane_clk) begin
    i_cosine_low <= i_low * cosine_wide;
    q_sine_low <= q_low * sine_wide;
    q_cosine_low <= q_low * cosine_wide;
    i_sine_low <= i_low * sine_wide;
    i_cosine_high <= i_high * cosine_wide;
    q_sine_high <= q_high * sine_wide;
    q_cosine_high <= q_high * cosine_wide;
    i_sine_high <= i_high * sine_wide;
    quadrant_partial <= quadrant_table;
  end

  // second multiply stage, the high and low sums apart
  logic signed [22:0] real_high;
  logic signed [22:0] real_low;
  logic signed [22:0] imag_high;
  logic signed [22:0] imag_low;
  logic [1:0]         quadrant_sum;

  always_ff @(posedge lane_clk) begin
    real_high <= 23'(i_cosine_high) + 23'(q_sine_high);
    real_low <= 23'(i_cosine_low) + 23'(q_sine_low);
    imag_high <= 23'(q_cosine_high) - 23'(i_sine_high);
    imag_low <= 23'(q_cosine_low) - 23'(i_sine_low);
    quadrant_sum <= quadrant_partial;
  end

  // quadrant rotation, a negated term goes in inverted and its ones into the free carry bits
  logic [30:0] high_i;
  logic [30:0] low_i;
  logic [30:0] high_q;
  logic [30:0] low_q;
  logic        negate_i;
  logic        negate_q;

  assign negate_i = quadrant_sum[1];
  assign negate_q = quadrant_sum[1] ^ quadrant_sum[0];
  assign high_i = (31'(quadrant_sum[0] ? imag_high : real_high) <<< 5) ^ {31{negate_i}};
  assign low_i = 31'(quadrant_sum[0] ? imag_low : real_low) ^ {31{negate_i}};
  assign high_q = (31'(quadrant_sum[0] ? real_high : imag_high) <<< 5) ^ {31{negate_q}};
  assign low_q = 31'(quadrant_sum[0] ? real_low : imag_low) ^ {31{negate_q}};

  // carry-save accumulation of both terms, starting from the rounding constant
  logic [30:0] sum_i;
  logic [30:0] sum_q;
  logic [30:0] carry_vector_i;
  logic [30:0] carry_vector_q;
  logic [30:0] base_sum_i;
  logic [30:0] base_sum_q;
  logic [30:0] base_carry_i;
  logic [30:0] base_carry_q;
  logic [30:0] partial_sum_i;
  logic [30:0] partial_sum_q;
  logic [30:0] partial_carry_i;
  logic [30:0] partial_carry_q;

  assign base_sum_i = first ? 31'd16384 : sum_i;
  assign base_sum_q = first ? 31'd16384 : sum_q;
  assign base_carry_i = first ? 31'd0 : carry_vector_i;
  assign base_carry_q = first ? 31'd0 : carry_vector_q;

  assign partial_sum_i = base_sum_i ^ base_carry_i ^ high_i;
  assign partial_sum_q = base_sum_q ^ base_carry_q ^ high_q;
  assign partial_carry_i = {(base_sum_i[29:0] & base_carry_i[29:0]) | (base_sum_i[29:0] & high_i[29:0]) | (base_carry_i[29:0] & high_i[29:0]), negate_i};
  assign partial_carry_q = {(base_sum_q[29:0] & base_carry_q[29:0]) | (base_sum_q[29:0] & high_q[29:0]) | (base_carry_q[29:0] & high_q[29:0]), negate_q};

  always_ff @(posedge lane_clk) begin
    if (accumulate) begin
      sum_i <= partial_sum_i ^ partial_carry_i ^ low_i;
      sum_q <= partial_sum_q ^ partial_carry_q ^ low_q;
      carry_vector_i <= {(partial_sum_i[29:0] & partial_carry_i[29:0]) | (partial_sum_i[29:0] & low_i[29:0]) | (partial_carry_i[29:0] & low_i[29:0]), negate_i};
      carry_vector_q <= {(partial_sum_q[29:0] & partial_carry_q[29:0]) | (partial_sum_q[29:0] & low_q[29:0]) | (partial_carry_q[29:0] & low_q[29:0]), negate_q};
    end
  end

  // channel result, bits 30:15 of the resolved sum
  logic [31:0] result;

  assign result = {16'((sum_q + carry_vector_q) >> 15), 16'((sum_i + carry_vector_i) >> 15)};

  // channels 0 to 2 wait here for channel 3
  logic [31:0] channel_word [3];

  for (genvar index = 0; index < 3; index++) begin : g_channel
    always_ff @(posedge lane_clk) begin
      if (store && channel == 2'(index)) begin
        channel_word[index] <= result;
      end
    end
  end

  assign bin = {result, channel_word[2], channel_word[1], channel_word[0]};

endmodule
