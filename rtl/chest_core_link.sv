module chest_core_link (
  input  logic        clk,
  input  logic        reset,
  input  logic        settings_request,
  input  logic [25:0] settings_word,
  output logic        settings_acknowledge,
  input  logic        table_request,
  input  logic [54:0] table_word,
  output logic        table_acknowledge,
  output logic        status_request,
  output logic [39:0] status_word,
  input  logic        status_acknowledge,
  input  logic        settings_point,
  input  logic        idle,
  output logic        active_enable,
  output logic [15:0] active_threshold,
  output logic [4:0]  active_cap,
  output logic [3:0]  active_shift,
  output logic        row_write,
  output logic [4:0]  row_address,
  output logic [45:0] row_data,
  output logic        quarter_write,
  output logic [7:0]  quarter_address,
  output logic [31:0] quarter_data,
  input  logic [1:0]  packet_drop,
  input  logic        pair_drop,
  input  logic        frame_done,
  input  logic        iteration_valid,
  input  logic [7:0]  iteration_cycles,
  output logic        core_enabled,
  output logic        core_idle,
  output logic        core_ready
);

  logic        settings_take;
  logic        pending;
  logic [25:0] pending_word;

  logic        table_take;
  logic        table_accept;
  logic [7:0]  table_address;
  logic [45:0] table_data;

  logic [7:0]  rx0_drops;
  logic [7:0]  rx1_drops;
  logic [7:0]  pair_drops;
  logic [7:0]  frames;
  logic [7:0]  iteration_max;
  logic        status_busy;

  // settings
  chest_handshake_sink u_settings (
    .clk         (clk),
    .reset       (reset),
    .request     (settings_request),
    .acknowledge (settings_acknowledge),
    .take        (settings_take)
  );

  always_ff @(posedge clk) begin
    if (settings_take) begin
      pending_word <= settings_word;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (settings_take) begin
      pending <= 1'b1;
    end else if (settings_point || idle) begin
      pending <= 1'b0;
    end
  end

  // a frame sees one set of settings from its pursuit start to its end
  always_ff @(posedge clk) begin
    if (reset) begin
      active_enable    <= 1'b0;
      active_threshold <= 16'd0;
      active_cap       <= 5'd24;
      active_shift     <= 4'd11;
    end else if (pending && (settings_point || idle)) begin
      active_enable    <= pending_word[0];
      active_threshold <= pending_word[16:1];
      active_cap       <= pending_word[21:17];
      active_shift     <= pending_word[25:22];
    end
  end

  // table words, dropped here too if the core has left the disabled idle state
  chest_handshake_sink u_table (
    .clk         (clk),
    .reset       (reset),
    .request     (table_request),
    .acknowledge (table_acknowledge),
    .take        (table_take)
  );

  assign table_accept = table_take & ~active_enable & idle;

  always_ff @(posedge clk) begin
    if (table_take) begin
      table_address <= table_word[53:46];
      table_data    <= table_word[45:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write     <= 1'b0;
      quarter_write <= 1'b0;
    end else begin
      row_write     <= table_accept & ~table_word[54];
      quarter_write <= table_accept & table_word[54];
    end
  end

  assign row_address = table_address[4:0];
  assign row_data = table_data;
  assign quarter_address = table_address;
  assign quarter_data = table_data[31:0];

  // status counters
  always_ff @(posedge clk) begin
    if (reset) begin
      rx0_drops     <= 8'd0;
      rx1_drops     <= 8'd0;
      pair_drops    <= 8'd0;
      frames        <= 8'd0;
      iteration_max <= 8'd0;
    end else begin
      if (packet_drop[0] && rx0_drops != 8'hFF) begin
        rx0_drops <= rx0_drops + 8'd1;
      end
      if (packet_drop[1] && rx1_drops != 8'hFF) begin
        rx1_drops <= rx1_drops + 8'd1;
      end
      if (pair_drop && pair_drops != 8'hFF) begin
        pair_drops <= pair_drops + 8'd1;
      end
      if (frame_done) begin
        frames <= frames + 8'd1;
      end
      if (iteration_valid && iteration_cycles > iteration_max) begin
        iteration_max <= iteration_cycles;
      end
    end
  end

  // status words follow each other without a pause
  // the ring can still answer a request cut by a core reset three ring cycles later, so the
  // source waits for 32 quiet core cycles before each word
  chest_handshake_source #(
    .WIDTH  (40),
    .SETTLE (32)
  ) u_status (
    .clk         (clk),
    .reset       (reset),
    .start       (~status_busy),
    .word_in     ({iteration_max, frames, pair_drops, rx1_drops, rx0_drops}),
    .busy        (status_busy),
    .request     (status_request),
    .word        (status_word),
    .acknowledge (status_acknowledge)
  );

  // flags for the ring
  always_ff @(posedge clk) begin
    if (reset) begin
      core_idle  <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      core_idle  <= idle;
      core_ready <= 1'b1;
    end
  end

  assign core_enabled = active_enable;

endmodule
