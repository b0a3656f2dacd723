module chest_frame_control (
  input  logic       clk,
  input  logic       reset,
  input  logic [1:0] field_full,
  input  logic [1:0] field_done,
  input  logic [1:0] capture_busy,
  output logic [1:0] field_release,
  output logic       pair_drop,
  output logic       correlator_start,
  input  logic       correlator_busy,
  input  logic       correlator_read_done,
  input  logic [3:0] region_filled,
  output logic [3:0] region_full,
  output logic       pursuit_start,
  output logic [1:0] pursuit_pair,
  input  logic       pursuit_busy,
  input  logic       pursuit_done,
  output logic       rebuild_start,
  input  logic       rebuild_busy,
  output logic       settings_point,
  output logic       idle
);

  localparam logic [10:0] PAIR_WINDOW = 11'd1024;

  // pairing, counted from the first field's tlast
  logic [1:0]  waiting;
  logic [10:0] pair_count;
  logic        paired;
  logic        correlating;
  logic [1:0]  partner;

  assign partner = field_done & ~waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      waiting <= 2'b00;
      pair_count <= 11'd0;
      paired <= 1'b0;
      correlating <= 1'b0;
      field_release <= 2'b00;
      pair_drop <= 1'b0;
      correlator_start <= 1'b0;
    end else begin
      field_release <= 2'b00;
      pair_drop <= 1'b0;
      correlator_start <= 1'b0;

      if (waiting == 2'b00) begin
        if (field_done == 2'b11) begin
          paired <= 1'b1;
        end else if (field_done != 2'b00) begin
          waiting <= field_done;
          pair_count <= 11'd1;
        end
      end else if (partner != 2'b00) begin
        waiting <= 2'b00;
        paired <= 1'b1;
      end else if (pair_count == PAIR_WINDOW) begin
        waiting <= 2'b00;
        field_release <= waiting;
        pair_drop <= 1'b1;
      end else begin
        pair_count <= pair_count + 11'd1;
      end

      if (paired & ~correlator_busy) begin
        paired <= 1'b0;
        correlating <= 1'b1;
        correlator_start <= 1'b1;
      end

      if (correlating & correlator_read_done) begin
        correlating <= 1'b0;
        field_release <= 2'b11;
      end
    end
  end

  // pursuit of pairs 0 to 3 in order, then the rebuild
  logic [1:0] next_pair;
  logic       pursuit_running;
  logic       rebuild_launched;
  logic       tap_store_free;
  logic       pursuit_ready;

  assign tap_store_free = ~rebuild_busy & ~rebuild_launched;
  assign pursuit_ready = region_full[next_pair] & ~pursuit_running & ~pursuit_busy & ((next_pair != 2'd0) | tap_store_free);

  always_ff @(posedge clk) begin
    if (reset) begin
      next_pair <= 2'd0;
      pursuit_running <= 1'b0;
      pursuit_pair <= 2'd0;
      pursuit_start <= 1'b0;
      settings_point <= 1'b0;
      rebuild_start <= 1'b0;
      rebuild_launched <= 1'b0;
      region_full <= 4'd0;
    end else begin
      pursuit_start <= settings_point;
      settings_point <= 1'b0;
      rebuild_start <= 1'b0;

      if (pursuit_ready) begin
        pursuit_running <= 1'b1;
        pursuit_pair <= next_pair;
        next_pair <= next_pair + 2'd1;
        if (next_pair == 2'd0)
          settings_point <= 1'b1;
        else
          pursuit_start <= 1'b1;
      end

      if (pursuit_running & pursuit_done) begin
        pursuit_running <= 1'b0;
        if (pursuit_pair == 2'd3) begin
          rebuild_start <= 1'b1;
          rebuild_launched <= 1'b1;
        end
      end else if (rebuild_busy) begin
        rebuild_launched <= 1'b0;
      end

      for (int pair = 0; pair < 4; pair++) begin
        if (region_filled[pair])
          region_full[pair] <= 1'b1;
        else if (pursuit_running & pursuit_done & (pursuit_pair == 2'(pair)))
          region_full[pair] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      idle <= 1'b0;
    else
      idle <= ~|capture_busy & ~|field_full & ~correlator_busy & ~|region_filled & ~|region_full & ~pursuit_busy & ~rebuild_busy
              & (waiting == 2'b00) & ~paired & ~correlating & ~pursuit_running & ~rebuild_launched & ~settings_point;
  end

endmodule
