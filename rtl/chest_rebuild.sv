module chest_rebuild (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  output logic         busy,
  output logic         empty,
  output logic         frame_done,
  output logic         tap_read,
  output logic [5:0]   tap_address,
  input  logic [27:0]  tap_data,
  input  logic         quarter_write,
  input  logic [7:0]   quarter_address,
  input  logic [31:0]  quarter_data,
  output logic [127:0] eq_data,
  output logic         eq_valid,
  output logic         eq_last,
  input  logic         eq_ready
);

  logic room;
  logic push;

  // tap reads, 64 slots for each pair of bins
  logic       running;
  logic [5:0] next_slot;
  logic [7:0] next_pair;
  logic [7:0] read_half_bin;
  logic       issue;

  // the last slot of a pair waits until both of its bins are sure to fit in the buffer
  assign issue = running & (next_slot != 6'd63 | room);

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      busy <= 1'b0;
      next_slot <= '0;
      next_pair <= '0;
      tap_read <= 1'b0;
      tap_address <= '0;
    end else begin
      tap_read <= issue;
      if (start & ~busy) begin
        running <= 1'b1;
        busy <= 1'b1;
        next_slot <= '0;
        next_pair <= '0;
      end
      if (issue) begin
        tap_address <= next_slot;
        next_slot <= next_slot + 6'd1;
      end
      if (issue && next_slot == 6'd63) begin
        next_pair <= next_pair + 8'd1;
      end
      if (issue && next_slot == 6'd63 && next_pair == 8'd255) begin
        running <= 1'b0;
      end
      if (push & ~running) begin
        busy <= 1'b0;
      end
    end
  end

  // pair p holds bins 2p - 256 and 2p - 255, half_bin is p - 128
  always_ff @(posedge clk) begin
    if (issue) begin
      read_half_bin <= {~next_pair[7], next_pair[6:0]};
    end
  end

  // lanes run on their own clock while busy
  logic lane_clk;

  chest_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (busy),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  // slot pipeline, the tap word arrives in stage 2 and the sums in stage 8
  logic [8:1]  stage_valid;
  logic [5:0]  stage_slot [1:8];
  logic [7:0]  stage_half_bin [1:2];
  logic [7:0]  stage_lag;
  logic [19:0] stage_tap [2:5];
  logic        first;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], tap_read};
    end
  end

  always_ff @(posedge lane_clk) begin
    stage_slot[1] <= tap_address;
    for (int stage = 2; stage <= 8; stage++) begin
      stage_slot[stage] <= stage_slot[stage - 1];
    end
    first <= stage_slot[6][3:0] == 4'd0;
    stage_half_bin[1] <= read_half_bin;
    stage_half_bin[2] <= stage_half_bin[1];
    stage_lag <= tap_data[7:0];
    stage_tap[2] <= tap_data[27:8];
    for (int stage = 3; stage <= 5; stage++) begin
      stage_tap[stage] <= stage_tap[stage - 1];
    end
  end

  logic       channel_done;
  logic       store;
  logic [1:0] channel;

  assign channel_done = stage_valid[8] && stage_slot[8][3:0] == 4'd15;
  assign channel = stage_slot[8][5:4];
  assign store = channel_done && channel != 2'd3;
  assign push = channel_done && channel == 2'd3;

  // lane 0 on even bins, lane 1 on odd bins
  logic [127:0] lane_bin [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    chest_rebuild_lane #(
      .ODD (lane[0])
    ) u_lane (
      .clk             (clk),
      .lane_clk        (lane_clk),
      .half_bin        (stage_half_bin[2]),
      .lag             (stage_lag),
      .table_read      (stage_valid[3]),
      .quarter_write   (quarter_write),
      .quarter_address (quarter_address),
      .quarter_data    (quarter_data),
      .tap_i           (stage_tap[5][9:0]),
      .tap_q           (stage_tap[5][19:10]),
      .accumulate      (stage_valid[7]),
      .first           (first),
      .store           (store),
      .channel         (channel),
      .bin             (lane_bin[lane])
    );
  end

  // output buffer and equalizer port
  chest_rebuild_buffer u_buffer (
    .clk        (clk),
    .reset      (reset),
    .push       (push),
    .push_last  (~running),
    .even_bin   (lane_bin[0]),
    .odd_bin    (lane_bin[1]),
    .room       (room),
    .empty      (empty),
    .frame_done (frame_done),
    .eq_data    (eq_data),
    .eq_valid   (eq_valid),
    .eq_last    (eq_last),
    .eq_ready   (eq_ready)
  );

endmodule
