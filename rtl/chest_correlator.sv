module chest_correlator #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  output logic        busy,
  output logic        read_done,
  output logic [1:0]  sample_read,
  output logic [7:0]  sample_address,
  input  logic [95:0] sample_data0,
  input  logic [95:0] sample_data1,
  input  logic [3:0]  region_full,
  output logic [3:0]  region_filled,
  output logic [3:0]  bank_write,
  output logic [7:0]  bank_address [4],
  output logic [63:0] bank_data [4],
  input  logic [3:0]  bank_grant
);

  localparam int GROUPS = (LANES + 7) / 8;
  localparam int WORDS = LANES / 4;
  localparam logic [7:0] STEP = 8'(LANES);
  localparam logic [7:0] LAST_BASE = 8'(256 - LANES);
  localparam logic [3:0] FULL_WORDS = 4'(WORDS);
  localparam logic [5:0] LAST_FILL = 6'(LANES - 1);

  // at a window's first sample lane l needs sample index 224 - base - l of its part, so the
  // shadow fill runs from 225 - base - LANES up to 224 - base and lane 0 goes on from 225 - base
  localparam logic [7:0] CHIP_START = 8'd225;
  localparam logic [7:0] SHADOW_START = 8'(225 - LANES);

  logic launch;
  logic accumulators_busy;
  logic shadow_full;

  assign launch = start & ~busy;

  // read sequence, channel then pass then window part then sample
  logic       reading;
  logic [1:0] channel;
  logic [7:0] pass_base;
  logic       part;
  logic [7:0] window_sample;
  logic       last_pass;
  logic       window_open;
  logic       issue;
  logic       pass_start;

  assign last_pass = pass_base >= LAST_BASE;
  assign window_open = shadow_full & (part | ~accumulators_busy);
  assign issue = reading & ((window_sample != 8'd0) | window_open);
  assign pass_start = issue & (window_sample == 8'd0) & ~part;

  always_ff @(posedge clk) begin
    if (reset) begin
      reading <= 1'b0;
      channel <= 2'd0;
      pass_base <= 8'd0;
      part <= 1'b0;
      window_sample <= 8'd0;
    end else if (launch) begin
      reading <= 1'b1;
      channel <= 2'd0;
      pass_base <= 8'd0;
      part <= 1'b0;
      window_sample <= 8'd0;
    end else if (issue) begin
      window_sample <= window_sample + 8'd1;
      if (window_sample == 8'd255) begin
        part <= ~part;
        if (part) begin
          if (last_pass) begin
            pass_base <= 8'd0;
            channel <= channel + 2'd1;
            if (channel == 2'd3)
              reading <= 1'b0;
          end else begin
            pass_base <= pass_base + STEP;
          end
        end
      end
    end
  end

  // pass held in the accumulators
  logic [1:0]        accumulate_channel;
  logic [7:0]        accumulate_base;
  logic              accumulate_last;
  logic [3:0]        accumulate_words;
  logic [GROUPS-1:0] pass_groups;
  logic [GROUPS-1:0] base_groups;
  logic [6:0]        words_left;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      base_groups[group] = ({1'b0, pass_base} + 9'(8 * group)) < 9'd256;
    end
  end

  assign words_left = 7'd64 - {1'b0, pass_base[7:2]};

  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_channel <= 2'd0;
      accumulate_base <= 8'd0;
      accumulate_last <= 1'b0;
      accumulate_words <= 4'd0;
      pass_groups <= '0;
    end else if (pass_start) begin
      accumulate_channel <= channel;
      accumulate_base <= pass_base;
      accumulate_last <= last_pass;
      accumulate_words <= (words_left < 7'(WORDS)) ? words_left[3:0] : FULL_WORDS;
      pass_groups <= base_groups;
    end
  end

  // capture SRAM access
  logic fetch_valid;
  logic fetch_start;
  logic fetch_first;
  logic fetch_last;
  logic fetch_word;
  logic fetch_final;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_start <= 1'b0;
      fetch_first <= 1'b0;
      fetch_last <= 1'b0;
      fetch_word <= 1'b0;
      fetch_final <= 1'b0;
      sample_read <= 2'b00;
      sample_address <= 8'd0;
    end else begin
      fetch_valid <= issue;
      fetch_start <= window_sample == 8'd0;
      fetch_first <= (window_sample == 8'd0) & ~part;
      fetch_last <= (window_sample == 8'd255) & part;
      fetch_word <= window_sample[1:0] == 2'd0;
      fetch_final <= issue & (window_sample == 8'd252) & part & last_pass & (channel == 2'd3);
      sample_read[0] <= issue & (window_sample[1:0] == 2'd0) & ~channel[1];
      sample_read[1] <= issue & (window_sample[1:0] == 2'd0) & channel[1];
      if (issue)
        sample_address <= {part, 7'd56 + {1'b0, window_sample[7:2]}};
    end
  end

  // read data returns
  logic        return_valid;
  logic        return_start;
  logic        return_first;
  logic        return_last;
  logic        return_word;
  logic        return_capture;
  logic [95:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      return_start <= 1'b0;
      return_first <= 1'b0;
      return_last <= 1'b0;
      return_word <= 1'b0;
      return_capture <= 1'b0;
      read_done <= 1'b0;
    end else begin
      return_valid <= fetch_valid;
      return_start <= fetch_start;
      return_first <= fetch_first;
      return_last <= fetch_last;
      return_word <= fetch_word;
      return_capture <= sample_read[1];
      read_done <= fetch_final;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      if (return_word)
        word <= return_capture ? sample_data1 : sample_data0;
      else
        word <= {24'd0, word[95:24]};
    end
  end

  // broadcast stage, word[23:0] holds the sample
  logic broadcast_valid;
  logic broadcast_first;
  logic broadcast_last;
  logic load;

  assign load = return_valid & return_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
      broadcast_first <= 1'b0;
      broadcast_last <= 1'b0;
    end else begin
      broadcast_valid <= return_valid;
      broadcast_first <= return_first;
      broadcast_last <= return_last;
    end
  end

  // chip fed into lane 0, two samples a chip
  logic [7:0] chip_index;
  logic       chip_polarization;
  logic       chip_part;
  logic       chip_next;
  logic       chip_feed;

  always_ff @(posedge clk) begin
    if (reset) begin
      chip_index <= 8'd0;
      chip_polarization <= 1'b0;
      chip_part <= 1'b0;
    end else if (load) begin
      chip_index <= CHIP_START - accumulate_base;
      chip_polarization <= accumulate_channel[0];
      chip_part <= ~return_first;
    end else if (broadcast_valid) begin
      chip_index <= chip_index + 8'd1;
    end
  end

  chest_chip_sequence u_chip_sequence (
    .polarization (chip_polarization),
    .part         (chip_part),
    .chip         (chip_index[7:1]),
    .negative     (chip_next)
  );

  always_ff @(posedge clk) begin
    chip_feed <= chip_next;
  end

  // shadow chips, filled for the next window and loaded at its first sample
  logic       shadow_active;
  logic       shadow_shift;
  logic [5:0] shadow_count;
  logic [7:0] shadow_index;
  logic [1:0] shadow_channel;
  logic [7:0] shadow_base;
  logic       shadow_part;
  logic       shadow_next;
  logic       shadow_feed;

  assign shadow_shift = shadow_active & ~shadow_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_active <= 1'b0;
      shadow_full <= 1'b0;
      shadow_count <= 6'd0;
      shadow_index <= 8'd0;
      shadow_channel <= 2'd0;
      shadow_base <= 8'd0;
      shadow_part <= 1'b0;
    end else if (launch) begin
      shadow_active <= 1'b1;
      shadow_full <= 1'b0;
      shadow_count <= 6'd0;
      shadow_index <= SHADOW_START;
      shadow_channel <= 2'd0;
      shadow_base <= 8'd0;
      shadow_part <= 1'b0;
    end else begin
      if (load)
        shadow_full <= 1'b0;
      if (shadow_shift) begin
        shadow_index <= shadow_index + 8'd1;
        shadow_count <= shadow_count + 6'd1;
        if (shadow_count == LAST_FILL) begin
          shadow_count <= 6'd0;
          shadow_full <= 1'b1;
          shadow_part <= ~shadow_part;
          if (!shadow_part) begin
            shadow_index <= SHADOW_START - shadow_base;
          end else if (shadow_base >= LAST_BASE) begin
            shadow_index <= SHADOW_START;
            shadow_base <= 8'd0;
            shadow_channel <= shadow_channel + 2'd1;
            if (shadow_channel == 2'd3)
              shadow_active <= 1'b0;
          end else begin
            shadow_index <= SHADOW_START - (shadow_base + STEP);
            shadow_base <= shadow_base + STEP;
          end
        end
      end
    end
  end

  chest_chip_sequence u_shadow_sequence (
    .polarization (shadow_channel[0]),
    .part         (shadow_part),
    .chip         (shadow_index[7:1]),
    .negative     (shadow_next)
  );

  always_ff @(posedge clk) begin
    shadow_feed <= shadow_next;
  end

  // lane groups
  logic [LANES-1:0][21:0] lane_in_phase;
  logic [LANES-1:0][21:0] lane_quadrature;

  // the last group's outputs end the chains
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS:0]        chip_link;
  logic [GROUPS:0]        shadow_link;
  /* verilator lint_on UNUSEDSIGNAL */

  assign chip_link[0] = chip_feed;
  assign shadow_link[0] = shadow_feed;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int SIZE = (LANES - 8 * group < 8) ? LANES - 8 * group : 8;

    chest_correlator_group #(
      .SIZE (SIZE)
    ) u_group (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .enable       (pass_groups[group]),
      .sample       (word[23:0]),
      .sample_valid (broadcast_valid),
      .first        (broadcast_first),
      .load         (load),
      .shadow_shift (shadow_shift),
      .chip_in      (chip_link[group]),
      .shadow_in    (shadow_link[group]),
      .chip_out     (chip_link[group + 1]),
      .shadow_out   (shadow_link[group + 1]),
      .in_phase     (lane_in_phase[8 * group +: SIZE]),
      .quadrature   (lane_quadrature[8 * group +: SIZE])
    );
  end

  // pass results, drained through one output register a bank
  logic       last_accumulated;
  logic       results_ready;
  logic       drain_start;
  logic       drain_loading;
  logic       drain_active;
  logic       drain_last;
  logic [1:0] drain_channel;
  logic [3:0] drain_words;
  logic [3:0] pending_word [4];
  logic [3:0] last_word;
  logic [3:0] advance;
  logic [3:0] loaded;

  assign drain_start = results_ready & ~drain_active & ~region_full[accumulate_channel];

  // pending_word is the next word to load, and returns to 0 after a bank's last write
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      last_word[bank] = pending_word[bank] == drain_words;
      loaded[bank] = ~bank_write[bank] | last_word[bank];
      advance[bank] = bank_write[bank] & bank_grant[bank] & ~last_word[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_accumulated <= 1'b0;
      results_ready <= 1'b0;
      drain_loading <= 1'b0;
      drain_active <= 1'b0;
      drain_last <= 1'b0;
      drain_channel <= 2'd0;
      drain_words <= 4'd0;
      accumulators_busy <= 1'b0;
      region_filled <= 4'd0;
      busy <= 1'b0;
    end else begin
      last_accumulated <= broadcast_valid & broadcast_last;
      region_filled <= 4'd0;

      if (last_accumulated)
        results_ready <= 1'b1;
      else if (drain_start)
        results_ready <= 1'b0;

      if (pass_start)
        accumulators_busy <= 1'b1;
      else if (drain_loading & (&loaded))
        accumulators_busy <= 1'b0;

      if (drain_start) begin
        drain_loading <= 1'b1;
        drain_active <= 1'b1;
        drain_last <= accumulate_last;
        drain_channel <= accumulate_channel;
        drain_words <= accumulate_words;
      end else begin
        if (&loaded)
          drain_loading <= 1'b0;
        if (drain_active & ~|bank_write) begin
          drain_active <= 1'b0;
          region_filled[drain_channel] <= drain_last;
          if (drain_last & (drain_channel == 2'd3))
            busy <= 1'b0;
        end
      end

      if (launch)
        busy <= 1'b1;
    end
  end

  logic [WORDS-1:0][21:0] bank_lanes_in_phase [4];
  logic [WORDS-1:0][21:0] bank_lanes_quadrature [4];
  logic [21:0]            word_in_phase [4];
  logic [21:0]            word_quadrature [4];
  logic [21:0]            bank_in_phase [4];
  logic [21:0]            bank_quadrature [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    for (genvar position = 0; position < WORDS; position++) begin : g_word
      assign bank_lanes_in_phase[bank][position] = lane_in_phase[4 * position + bank];
      assign bank_lanes_quadrature[bank][position] = lane_quadrature[4 * position + bank];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_write[bank] <= 1'b0;
        pending_word[bank] <= 4'd0;
      end else if (drain_start | advance[bank]) begin
        bank_write[bank] <= 1'b1;
        pending_word[bank] <= pending_word[bank] + 4'd1;
      end else if (bank_grant[bank]) begin
        bank_write[bank] <= 1'b0;
        pending_word[bank] <= 4'd0;
      end
    end

    // lane 4 * pending_word + bank
    always_comb begin
      word_in_phase[bank] = bank_lanes_in_phase[bank][0];
      word_quadrature[bank] = bank_lanes_quadrature[bank][0];
      for (int position = 1; position < WORDS; position++) begin
        if (pending_word[bank] == 4'(position)) begin
          word_in_phase[bank] = bank_lanes_in_phase[bank][position];
          word_quadrature[bank] = bank_lanes_quadrature[bank][position];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (drain_start | advance[bank]) begin
        bank_in_phase[bank] <= word_in_phase[bank];
        bank_quadrature[bank] <= word_quadrature[bank];
        bank_address[bank] <= {accumulate_channel, accumulate_base[7:2] + {2'd0, pending_word[bank]}};
      end
    end

    assign bank_data[bank] = {16'd0,
                              {2{bank_quadrature[bank][21]}}, bank_quadrature[bank],
                              {2{bank_in_phase[bank][21]}}, bank_in_phase[bank]};
  end

endmodule
