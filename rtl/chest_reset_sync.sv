module chest_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage1;
  logic stage2;

  // release and assertion both pass two flops, so the reset is synchronous everywhere behind it
  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  assign reset = ~stage2;

endmodule
