module chest_ring_registers (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        write,
  input  logic [7:0]  write_address,
  input  logic [7:0]  write_data,
  input  logic [7:0]  read_address,
  output logic [7:0]  read_data,
  input  logic        drop,
  output logic        settings_request,
  output logic [25:0] settings_word,
  input  logic        settings_acknowledge,
  output logic        table_request,
  output logic [54:0] table_word,
  input  logic        table_acknowledge,
  input  logic        status_request,
  input  logic [39:0] status_word,
  output logic        status_acknowledge,
  input  logic        core_enabled,
  input  logic        core_idle,
  input  logic        core_ready
);

  localparam logic [7:0] ID = 8'hC5;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_THRESHOLD_LO = 8'h02;
  localparam logic [7:0] ADDRESS_THRESHOLD_HI = 8'h03;
  localparam logic [7:0] ADDRESS_ITERATION_CAP = 8'h04;
  localparam logic [7:0] ADDRESS_TAP_SHIFT = 8'h05;
  localparam logic [7:0] ADDRESS_COMMIT = 8'h06;
  localparam logic [7:0] ADDRESS_STATUS = 8'h07;
  localparam logic [7:0] ADDRESS_ERROR = 8'h08;
  localparam logic [7:0] ADDRESS_TABLE_SELECT = 8'h09;
  localparam logic [7:0] ADDRESS_TABLE_ADDRESS = 8'h0A;
  localparam logic [7:0] ADDRESS_TABLE_DATA0 = 8'h0B;
  localparam logic [7:0] ADDRESS_TABLE_DATA1 = 8'h0C;
  localparam logic [7:0] ADDRESS_TABLE_DATA2 = 8'h0D;
  localparam logic [7:0] ADDRESS_TABLE_DATA3 = 8'h0E;
  localparam logic [7:0] ADDRESS_TABLE_DATA4 = 8'h0F;
  localparam logic [7:0] ADDRESS_TABLE_DATA5 = 8'h10;
  localparam logic [7:0] ADDRESS_TABLE_WRITE = 8'h11;
  localparam logic [7:0] ADDRESS_RX0_DROPS = 8'h12;
  localparam logic [7:0] ADDRESS_RX1_DROPS = 8'h13;
  localparam logic [7:0] ADDRESS_PAIR_DROPS = 8'h14;
  localparam logic [7:0] ADDRESS_FRAMES = 8'h15;
  localparam logic [7:0] ADDRESS_ITERATION_MAX = 8'h16;
  localparam logic [7:0] ADDRESS_RING_DROPS = 8'h17;

  // staged settings
  logic        enable;
  logic [15:0] threshold;
  logic [4:0]  cap;
  logic [3:0]  shift;

  // table word
  logic        table_select;
  logic [7:0]  table_address;
  logic [47:0] table_data;

  logic [3:0]  error;
  logic [7:0]  ring_drops;
  logic [39:0] status;

  // core flags and crossing state
  logic        flag_enabled;
  logic        flag_idle;
  logic        flag_ready;
  logic        settings_busy;
  logic        table_busy;
  logic        status_take;

  logic        commit;
  logic        commit_refused_core;
  logic        commit_accept;
  logic        table_write;
  logic        table_refused_core;
  logic        table_refused_busy;
  logic        table_accept;

  chest_sync #(
    .WIDTH (3)
  ) u_flags (
    .clk (ring_clk),
    .d   ({core_ready, core_idle, core_enabled}),
    .q   ({flag_ready, flag_idle, flag_enabled})
  );

  // commands
  assign commit = write & (write_address == ADDRESS_COMMIT);
  assign table_write = write & (write_address == ADDRESS_TABLE_WRITE);
  assign commit_refused_core = ~flag_ready;
  assign commit_accept = commit & ~commit_refused_core;
  assign table_refused_core = flag_enabled | ~flag_idle | ~flag_ready;
  assign table_refused_busy = settings_busy | table_busy;
  assign table_accept = table_write & ~table_refused_core & ~table_refused_busy;

  // staging writes
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      enable    <= 1'b0;
      threshold <= 16'd0;
      cap       <= 5'd24;
      shift     <= 4'd11;
    end else if (write) begin
      case (write_address)
        ADDRESS_CONTROL:       enable <= write_data[0];
        ADDRESS_THRESHOLD_LO:  threshold[7:0] <= write_data;
        ADDRESS_THRESHOLD_HI:  threshold[15:8] <= write_data;
        ADDRESS_ITERATION_CAP: cap <= write_data[4:0];
        ADDRESS_TAP_SHIFT:     shift <= write_data[3:0];
        default:               ;
      endcase
    end
  end

  // table word writes
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      table_select <= 1'b0;
      table_data   <= 48'd0;
    end else if (write) begin
      case (write_address)
        ADDRESS_TABLE_SELECT: table_select <= write_data[0];
        ADDRESS_TABLE_DATA0:  table_data[7:0] <= write_data;
        ADDRESS_TABLE_DATA1:  table_data[15:8] <= write_data;
        ADDRESS_TABLE_DATA2:  table_data[23:16] <= write_data;
        ADDRESS_TABLE_DATA3:  table_data[31:24] <= write_data;
        ADDRESS_TABLE_DATA4:  table_data[39:32] <= write_data;
        ADDRESS_TABLE_DATA5:  table_data[47:40] <= write_data;
        default:              ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      table_address <= 8'd0;
    end else if (write && write_address == ADDRESS_TABLE_ADDRESS) begin
      table_address <= write_data;
    end else if (table_accept) begin
      table_address <= table_address + 8'd1;
    end
  end

  // refusals, cleared by writing ones
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      error <= 4'd0;
    end else begin
      if (write && write_address == ADDRESS_ERROR) begin
        error <= error & ~write_data[3:0];
      end
      if (table_write && table_refused_core) begin
        error[0] <= 1'b1;
      end
      if (commit && settings_busy) begin
        error[1] <= 1'b1;
      end
      if (table_write && table_refused_busy) begin
        error[2] <= 1'b1;
      end
      if (commit && commit_refused_core) begin
        error[3] <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_drops <= 8'd0;
    end else if (drop && ring_drops != 8'hFF) begin
      ring_drops <= ring_drops + 8'd1;
    end
  end

  // crossings
  chest_handshake_source #(
    .WIDTH  (26),
    .SETTLE (2)
  ) u_settings (
    .clk         (ring_clk),
    .reset       (ring_reset),
    .start       (commit_accept),
    .word_in     ({shift, cap, threshold, enable}),
    .busy        (settings_busy),
    .request     (settings_request),
    .word        (settings_word),
    .acknowledge (settings_acknowledge)
  );

  chest_handshake_source #(
    .WIDTH  (55),
    .SETTLE (2)
  ) u_table (
    .clk         (ring_clk),
    .reset       (ring_reset),
    .start       (table_accept),
    .word_in     ({table_select, table_address, table_data[45:0]}),
    .busy        (table_busy),
    .request     (table_request),
    .word        (table_word),
    .acknowledge (table_acknowledge)
  );

  chest_handshake_sink u_status (
    .clk         (ring_clk),
    .reset       (ring_reset),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .take        (status_take)
  );

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status <= 40'd0;
    end else if (status_take) begin
      status <= status_word;
    end
  end

  // register read
  always_comb begin
    case (read_address)
      ADDRESS_ID:            read_data = ID;
      ADDRESS_CONTROL:       read_data = {7'd0, enable};
      ADDRESS_THRESHOLD_LO:  read_data = threshold[7:0];
      ADDRESS_THRESHOLD_HI:  read_data = threshold[15:8];
      ADDRESS_ITERATION_CAP: read_data = {3'd0, cap};
      ADDRESS_TAP_SHIFT:     read_data = {4'd0, shift};
      ADDRESS_STATUS:        read_data = {3'd0, table_busy, settings_busy, flag_ready, flag_idle, flag_enabled};
      ADDRESS_ERROR:         read_data = {4'd0, error};
      ADDRESS_TABLE_SELECT:  read_data = {7'd0, table_select};
      ADDRESS_TABLE_ADDRESS: read_data = table_address;
      ADDRESS_TABLE_DATA0:   read_data = table_data[7:0];
      ADDRESS_TABLE_DATA1:   read_data = table_data[15:8];
      ADDRESS_TABLE_DATA2:   read_data = table_data[23:16];
      ADDRESS_TABLE_DATA3:   read_data = table_data[31:24];
      ADDRESS_TABLE_DATA4:   read_data = table_data[39:32];
      ADDRESS_TABLE_DATA5:   read_data = table_data[47:40];
      ADDRESS_RX0_DROPS:     read_data = status[7:0];
      ADDRESS_RX1_DROPS:     read_data = status[15:8];
      ADDRESS_PAIR_DROPS:    read_data = status[23:16];
      ADDRESS_FRAMES:        read_data = status[31:24];
      ADDRESS_ITERATION_MAX: read_data = status[39:32];
      ADDRESS_RING_DROPS:    read_data = ring_drops;
      default:               read_data = 8'h00;
    endcase
  end

endmodule
