module chest_ring (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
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

  localparam logic [3:0] NODE = 4'hC;
  localparam logic [7:0] WRITE = 8'hC1;
  localparam logic [7:0] READ = 8'hC2;
  localparam logic [7:0] EXECUTED = 8'h08;

  logic       idle_seen;
  logic       in_valid;
  logic [2:0] length;
  logic       header;
  logic       command;
  logic       execute;
  logic       drop;
  logic       register_write;
  logic [7:0] stage_data [3];
  logic [2:0] stage_valid;
  logic [1:0] reply;
  logic [7:0] read_data;
  logic [7:0] read_value;

  // after a reset, wait for a gap so the tail of a passing packet is not taken as a header
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      idle_seen <= 1'b0;
    end else if (!ring_in_valid) begin
      idle_seen <= 1'b1;
    end
  end

  assign in_valid = ring_in_valid & idle_seen;
  assign header = in_valid & (length == 3'd0);

  // bytes of the current packet taken so far, saturating at 4
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      length <= 3'd0;
    end else if (!in_valid) begin
      length <= 3'd0;
    end else if (length != 3'd4) begin
      length <= length + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      command <= 1'b0;
    end else if (header) begin
      command <= (ring_in_data == WRITE) | (ring_in_data == READ);
    end
  end

  // packet decisions
  // the length test reads ring_in_valid ahead of its register, because the header
  // enters the output register in the cycle in which a fourth byte would arrive
  assign execute = command & ~in_valid & (length == 3'd3);
  assign drop = (header & (ring_in_data[7:4] == NODE) & (ring_in_data != WRITE) & (ring_in_data != READ))
              | (command & ~in_valid & ((length == 3'd1) | (length == 3'd2)))
              | (command & in_valid & (length == 3'd3));
  assign register_write = execute & (stage_data[2] == WRITE);

  // four-cycle byte pipeline
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
    end
  end

  always_ff @(posedge ring_clk) begin
    stage_data[0] <= ring_in_data;
    stage_data[1] <= stage_data[0];
    stage_data[2] <= stage_data[1];
  end

  // read reply travels with byte 2
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reply <= 2'd0;
    end else begin
      reply[0] <= execute & (stage_data[2] == READ);
      reply[1] <= reply[0];
    end
  end

  // sample the register while its address byte is on the input
  always_ff @(posedge ring_clk) begin
    if (command && length == 3'd1) begin
      read_value <= read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_valid <= stage_valid[2];
      if (!stage_valid[2]) begin
        ring_out_data <= 8'd0;
      end else if (execute) begin
        ring_out_data <= stage_data[2] | EXECUTED;
      end else if (reply[1]) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= stage_data[2];
      end
    end
  end

  chest_ring_registers u_registers (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .write                (register_write),
    .write_address        (stage_data[1]),
    .write_data           (stage_data[0]),
    .read_address         (ring_in_data),
    .read_data            (read_data),
    .drop                 (drop),
    .settings_request     (settings_request),
    .settings_word        (settings_word),
    .settings_acknowledge (settings_acknowledge),
    .table_request        (table_request),
    .table_word           (table_word),
    .table_acknowledge    (table_acknowledge),
    .status_request       (status_request),
    .status_word          (status_word),
    .status_acknowledge   (status_acknowledge),
    .core_enabled         (core_enabled),
    .core_idle            (core_idle),
    .core_ready           (core_ready)
  );

endmodule
