module chest_handshake_sink (
  input  logic clk,
  input  logic reset,
  input  logic request,
  output logic acknowledge,
  output logic take
);

  logic request_sync;
  logic armed;

  chest_sync u_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // acknowledge follows the request even in reset, so the source never waits for this side
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  // a request already high when the reset ends belongs to an earlier transfer,
  // so it is acknowledged but its word is not taken
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  assign take = armed & request_sync & ~acknowledge;

endmodule
