module chest_handshake_source #(
  parameter int WIDTH = 8,
  parameter int SETTLE = 2
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             start,
  input  logic [WIDTH-1:0] word_in,
  output logic             busy,
  output logic             request,
  output logic [WIDTH-1:0] word,
  input  logic             acknowledge
);

  localparam int COUNT_WIDTH = (SETTLE > 1) ? $clog2(SETTLE) : 1;

  logic                   acknowledge_sync;
  logic                   free;
  logic [COUNT_WIDTH-1:0] quiet_count;

  chest_sync u_acknowledge (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // wait for SETTLE cycles of low acknowledge after every transfer and after a reset,
  // because the far side may still answer a request that the reset cut short
  always_ff @(posedge clk) begin
    if (reset) begin
      request     <= 1'b0;
      free        <= 1'b0;
      quiet_count <= '0;
    end else if (free) begin
      if (start) begin
        request <= 1'b1;
        free    <= 1'b0;
      end
    end else if (request) begin
      if (acknowledge_sync) begin
        request <= 1'b0;
      end
    end else if (acknowledge_sync) begin
      quiet_count <= '0;
    end else if (quiet_count == COUNT_WIDTH'(SETTLE - 1)) begin
      quiet_count <= '0;
      free        <= 1'b1;
    end else begin
      quiet_count <= quiet_count + 1'b1;
    end
  end

  // word held while the request is high
  always_ff @(posedge clk) begin
    if (free && start) begin
      word <= word_in;
    end
  end

  assign busy = ~free;

endmodule
