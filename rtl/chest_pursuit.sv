module chest_pursuit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic [15:0] threshold,
  input  logic [4:0]  cap,
  input  logic [3:0]  shift,

  input  logic        start,
  input  logic [1:0]  pair,
  output logic        busy,
  output logic        done,

  output logic [3:0]  bank_enable,
  output logic [3:0]  bank_write,
  output logic [7:0]  bank_address [4],
  output logic [63:0] bank_write_data [4],
  input  logic [63:0] bank_read_data [4],

  input  logic        row_write,
  input  logic [4:0]  row_address,
  input  logic [45:0] row_data,

  output logic        tap_write,
  output logic [5:0]  tap_address,
  output logic [27:0] tap_data,

  output logic        iteration_valid,
  output logic [7:0]  iteration_cycles
);

  // channel control
  logic       running;
  logic       writing;
  logic [1:0] pair_active;
  logic [4:0] iterations;
  logic       measured;
  logic       last_write;
  logic [4:0] cap_limit;

  assign cap_limit = (cap > 5'd24) ? 5'd24 : cap;

  // commands to the lanes
  logic       scan_start;
  logic       iterate_start;
  logic [7:0] index;

  // lanes, upper bank bits are always zero
  logic        unused_bits;
  logic [3:0]  selected_valid;
  logic [47:0] selected_value [4];
  logic [47:0] value;
  logic [3:0]  finished;
  logic [3:0]  measure_offset [4];
  logic [3:0]  measure_valid;
  logic [47:0] measure_value [4];
  logic [23:0] magnitude [2];
  logic [3:0]  row_valid;
  logic [45:0] row_value [4];
  logic [26:0] product [2];
  logic        value_taken;

  assign unused_bits = |{bank_read_data[0][63:48], bank_read_data[1][63:48],
                         bank_read_data[2][63:48], bank_read_data[3][63:48]};

  // the selected residual goes from its own lane to both multipliers
  assign value = selected_value[index[1:0]];

  // one multiplier and one magnitude for each pair of lanes, their turns never collide
  for (genvar half = 0; half < 2; half++) begin : g_pair
    chest_magnitude u_magnitude (
      .clk       (clk),
      .value     (measure_valid[2*half+1] ? measure_value[2*half+1] : measure_value[2*half]),
      .magnitude (magnitude[half])
    );

    chest_complex_multiply u_multiply (
      .clk       (clk),
      .reset     (reset),
      .load      (value_taken),
      .value     (value),
      .row_valid (row_valid[2*half+1:2*half]),
      .row       (row_value[2*half:2*half+1]),
      .product   (product[half])
    );
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic        lane_clk;
    logic [47:0] write_data;

    // lanes run only in a channel, a row write or a reset
    chest_clock_gate u_gate (
      .clk       (clk),
      .enable    (busy | row_write | reset),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    chest_pursuit_lane #(
      .LANE (lane)
    ) u_lane (
      .clk             (lane_clk),
      .reset           (reset),
      .scan_start      (scan_start),
      .iterate_start   (iterate_start),
      .pair            (pair_active),
      .index           (index),
      .measure_valid   (measure_valid[lane]),
      .measure_value   (measure_value[lane]),
      .measure_offset  (measure_offset[lane]),
      .product         (product[lane/2]),
      .row_write       (row_write),
      .row_address     (row_address),
      .row_data        (row_data),
      .bank_enable     (bank_enable[lane]),
      .bank_write      (bank_write[lane]),
      .bank_address    (bank_address[lane]),
      .bank_write_data (write_data),
      .bank_read_data  (bank_read_data[lane][47:0]),
      .row_valid       (row_valid[lane]),
      .row_value       (row_value[lane]),
      .selected_valid  (selected_valid[lane]),
      .selected_value  (selected_value[lane]),
      .finished        (finished[lane])
    );

    assign bank_write_data[lane] = {16'd0, write_data};
  end

  // block maxima and the selection
  logic        selection_valid;
  logic [15:0] selection_level;
  logic [7:0]  selection_index;

  chest_select u_select (
    .clk            (clk),
    .reset          (reset),
    .scan_start     (scan_start),
    .iterate_start  (iterate_start),
    .window_block   (index[7:5] - {2'd0, !index[4]}),
    .finished       (&finished),
    .measure_valid  (measure_valid),
    .measure_offset (measure_offset),
    .magnitude      (magnitude),
    .selected_valid (selection_valid),
    .selected_level (selection_level),
    .selected_index (selection_index)
  );

  // tap list
  logic [7:0]  tap_lag [16];
  logic [9:0]  tap_i [16];
  logic [9:0]  tap_q [16];
  logic [15:0] tap_used;
  logic [4:0]  tap_count;
  logic [15:0] tap_match;
  logic [3:0]  match_slot;
  logic [3:0]  update_slot;
  logic        update_fresh;

  logic [3:0]  found_slot;
  logic        matched;

  for (genvar slot = 0; slot < 16; slot++) begin : g_match
    assign tap_match[slot] = tap_used[slot] && (tap_lag[slot] == selection_index);
  end

  always_comb begin
    found_slot = '0;
    for (int slot = 0; slot < 16; slot++) begin
      if (tap_match[slot])
        found_slot = 4'(slot);
    end
  end

  // stop tests
  logic stop_cap;
  logic stop_threshold;
  logic stop_full;
  logic decision_valid;
  logic stop;
  logic proceed;

  assign stop_cap = iterations >= cap_limit;
  assign stop_threshold = selection_level < threshold;
  assign stop_full = !(|tap_match) && tap_count[4];

  // stop and match are registered a cycle ahead of the slot update, the tap list holds still meanwhile
  always_ff @(posedge clk) begin
    if (reset)
      decision_valid <= 1'b0;
    else
      decision_valid <= running && selection_valid;
  end

  always_ff @(posedge clk) begin
    if (selection_valid) begin
      stop <= stop_cap || stop_threshold || stop_full;
      matched <= |tap_match;
      match_slot <= found_slot;
    end
  end

  assign proceed = !stop;

  // channel sequence
  logic [3:0] write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      running <= 1'b0;
      writing <= 1'b0;
      done <= 1'b0;
      scan_start <= 1'b0;
      iterate_start <= 1'b0;
      iterations <= '0;
      tap_used <= '0;
      tap_count <= '0;
      write_slot <= '0;
      last_write <= 1'b0;
    end else begin
      scan_start <= 1'b0;
      iterate_start <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        running <= 1'b1;
        scan_start <= 1'b1;
        iterations <= '0;
        tap_used <= '0;
        tap_count <= '0;
      end
      if (running && decision_valid) begin
        if (proceed) begin
          iterate_start <= 1'b1;
          iterations <= iterations + 5'd1;
          if (!matched) begin
            tap_used[tap_count[3:0]] <= 1'b1;
            tap_count <= tap_count + 5'd1;
          end
        end else begin
          running <= 1'b0;
          writing <= 1'b1;
          write_slot <= '0;
        end
      end
      last_write <= writing && (write_slot == 4'd15);
      done <= last_write;
      if (writing) begin
        write_slot <= write_slot + 4'd1;
        if (write_slot == 4'd15)
          writing <= 1'b0;
      end
      if (done)
        busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy)
      pair_active <= pair;
    if (running && decision_valid && proceed) begin
      index <= selection_index;
      update_slot <= matched ? match_slot : tap_count[3:0];
      update_fresh <= !matched;
    end
  end

  // tap update, shift and clamp to 11 bits, which saturates alike, then add
  function automatic logic [10:0] clamp(input logic [23:0] part, input logic [3:0] amount);
    logic [23:0] scaled;
    scaled = 24'($signed(part) >>> amount);
    if (!scaled[23] && (scaled[22:10] != 13'h0000))
      clamp = 11'h3ff;
    else if (scaled[23] && (scaled[22:10] != 13'h1fff))
      clamp = 11'h400;
    else
      clamp = scaled[10:0];
  endfunction

  function automatic logic [9:0] saturate(input logic [11:0] sum);
    if (!sum[11] && (sum[10:9] != 2'b00))
      saturate = 10'h1ff;
    else if (sum[11] && (sum[10:9] != 2'b11))
      saturate = 10'h200;
    else
      saturate = sum[9:0];
  endfunction

  logic [10:0] shifted_i;
  logic [10:0] shifted_q;
  logic [9:0]  held_i;
  logic [9:0]  held_q;
  logic [11:0] sum_i;
  logic [11:0] sum_q;

  always_ff @(posedge clk) begin
    if (reset)
      value_taken <= 1'b0;
    else
      value_taken <= |selected_valid;
  end

  always_ff @(posedge clk) begin
    if (|selected_valid) begin
      shifted_i <= clamp(value[23:0], shift);
      shifted_q <= clamp(value[47:24], shift);
    end
  end

  // the slot is read once the decision is made, several cycles before the value arrives
  always_ff @(posedge clk) begin
    if (iterate_start) begin
      held_i <= update_fresh ? 10'd0 : tap_i[update_slot];
      held_q <= update_fresh ? 10'd0 : tap_q[update_slot];
    end
  end

  assign sum_i = {shifted_i[10], shifted_i} + {{2{held_i[9]}}, held_i};
  assign sum_q = {shifted_q[10], shifted_q} + {{2{held_q[9]}}, held_q};

  // slots are never cleared, a new slot starts from zero and an unused one is written out as zero
  always_ff @(posedge clk) begin
    if (running && decision_valid && proceed && !matched)
      tap_lag[tap_count[3:0]] <= selection_index;
    if (value_taken) begin
      tap_i[update_slot] <= saturate(sum_i);
      tap_q[update_slot] <= saturate(sum_q);
    end
  end

  // tap store
  always_ff @(posedge clk) begin
    if (reset)
      tap_write <= 1'b0;
    else
      tap_write <= writing;
  end

  always_ff @(posedge clk) begin
    if (writing) begin
      tap_address <= {pair_active, write_slot};
      tap_data <= tap_used[write_slot] ? {tap_q[write_slot], tap_i[write_slot], tap_lag[write_slot]} : '0;
    end
  end

  // iteration period, from one window read to the next
  logic [7:0] period;

  always_ff @(posedge clk) begin
    if (reset) begin
      period <= '0;
      measured <= 1'b0;
      iteration_valid <= 1'b0;
      iteration_cycles <= '0;
    end else begin
      iteration_valid <= iterate_start && measured;
      if (start && !busy)
        measured <= 1'b0;
      else if (iterate_start)
        measured <= 1'b1;
      if (iterate_start) begin
        if (measured)
          iteration_cycles <= period;
        period <= 8'd1;
      end else if (period != 8'd255) begin
        period <= period + 8'd1;
      end
    end
  end

endmodule
