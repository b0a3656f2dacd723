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

  // second multiply stage and quadrant rotation
  logic signed [26:0] real_part;
  logic signed [26:0] imag_part;
  logic signed [26:0] source_i;
  logic signed [26:0] source_q;
  logic               negate_i;
  logic               negate_q;

  assign real_part = ((27'(i_cosine_high) + 27'(q_sine_high)) <<< 5) + 27'(i_cosine_low) + 27'(q_sine_low);
  assign imag_part = ((27'(q_cosine_high) - 27'(i_sine_high)) <<< 5) + 27'(q_cosine_low) - 27'(i_sine_low);
  assign source_i = quadrant_partial[0] ? imag_part : real_part;
  assign source_q = quadrant_partial[0] ? real_part : imag_part;
  assign negate_i = quadrant_partial[1];
  assign negate_q = quadrant_partial[1] ^ quadrant_partial[0];

  // a negated term is stored inverted, its one goes into the free carry bit
  logic signed [26:0] addend_i;
  logic signed [26:0] addend_q;
  logic               carry_i;
  logic               carry_q;

  always_ff @(posedge lane_clk) begin
    addend_i <= negate_i ? ~source_i : source_i;
    addend_q <= negate_q ? ~source_q : source_q;
    carry_i <= negate_i;
    carry_q <= negate_q;
  end

  // carry-save accumulation, starting from the rounding constant
  logic [30:0] sum_i;
  logic [30:0] sum_q;
  logic [30:0] carry_vector_i;
  logic [30:0] carry_vector_q;
  logic [30:0] base_sum_i;
  logic [30:0] base_sum_q;
  logic [30:0] base_carry_i;
  logic [30:0] base_carry_q;
  logic [30:0] wide_addend_i;
  logic [30:0] wide_addend_q;

  assign base_sum_i = first ? 31'd16384 : sum_i;
  assign base_sum_q = first ? 31'd16384 : sum_q;
  assign base_carry_i = first ? 31'd0 : carry_vector_i;
  assign base_carry_q = first ? 31'd0 : carry_vector_q;
  assign wide_addend_i = 31'(addend_i);
  assign wide_addend_q = 31'(addend_q);

  always_ff @(posedge lane_clk) begin
    if (accumulate) begin
      sum_i <= base_sum_i ^ base_carry_i ^ wide_addend_i;
      sum_q <= base_sum_q ^ base_carry_q ^ wide_addend_q;
      carry_vector_i <= {(base_sum_i[29:0] & base_carry_i[29:0]) | (base_sum_i[29:0] & wide_addend_i[29:0]) | (base_carry_i[29:0] & wide_addend_i[29:0]), carry_i};
      carry_vector_q <= {(base_sum_q[29:0] & base_carry_q[29:0]) | (base_sum_q[29:0] & wide_addend_q[29:0]) | (base_carry_q[29:0] & wide_addend_q[29:0]), carry_q};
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
