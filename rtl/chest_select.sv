module chest_select (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_start,
  input  logic        iterate_start,
  input  logic [2:0]  window_block,
  input  logic        finished,
  input  logic [3:0]  measure_valid,
  input  logic [3:0]  measure_offset [4],
  input  logic [23:0] magnitude [2],
  output logic        selected_valid,
  output logic [15:0] selected_level,
  output logic [7:0]  selected_index
);

  // a larger magnitude wins, then the lower lag
  function automatic logic wins(
    input logic [23:0] magnitude_a,
    input logic [7:0]  lag_a,
    input logic [23:0] magnitude_b,
    input logic [7:0]  lag_b
  );
    wins = (magnitude_a > magnitude_b) || ((magnitude_a == magnitude_b) && (lag_a < lag_b));
  endfunction

  // mode and the two blocks touched by an iteration
  logic       scanning;
  logic [2:0] scan_block;
  logic [2:0] block_a;
  logic [2:0] block_b;
  logic       merge;

  // the window is taken a cycle after iterate_start, the scanner reads it no earlier
  always_ff @(posedge clk) begin
    block_a <= window_block;
    block_b <= window_block + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scanning <= 1'b0;
      scan_block <= '0;
    end else begin
      if (scan_start)
        scanning <= 1'b1;
      else if (iterate_start)
        scanning <= 1'b0;
      if (scan_start)
        scan_block <= '0;
      else if (scanning && merge)
        scan_block <= scan_block + 3'd1;
    end
  end

  // running maxima of each lane pair, by block parity, keyed {lane offset, odd lane}
  logic [1:0]  sample_valid [2];
  logic [3:0]  sample_offset [2][2];
  logic [1:0]  sample_odd [2];
  logic [23:0] best_magnitude [2][2];
  logic [3:0]  best_key [2][2];
  logic [1:0]  best_valid [2];
  logic [1:0]  block_done;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic [2:0] offset;
    logic       side;
    logic [3:0] key;
    logic       take;

    // tags follow the two magnitude stages
    always_ff @(posedge clk) begin
      if (reset)
        sample_valid[pair] <= '0;
      else
        sample_valid[pair] <= {sample_valid[pair][0], measure_valid[2*pair] | measure_valid[2*pair+1]};
    end

    always_ff @(posedge clk) begin
      sample_offset[pair][0] <= measure_valid[2*pair+1] ? measure_offset[2*pair+1] : measure_offset[2*pair];
      sample_offset[pair][1] <= sample_offset[pair][0];
      sample_odd[pair] <= {sample_odd[pair][0], measure_valid[2*pair+1]};
    end

    assign offset = sample_offset[pair][1][2:0];
    assign side = sample_offset[pair][1][3];
    assign key = {offset, sample_odd[pair][1]};
    assign take = (scanning && (key == 4'd0)) || !best_valid[pair][side]
               || wins(magnitude[pair], {4'd0, key}, best_magnitude[pair][side], {4'd0, best_key[pair][side]});

    always_ff @(posedge clk) begin
      if (reset) begin
        best_valid[pair] <= '0;
        block_done[pair] <= 1'b0;
      end else begin
        if (scan_start || iterate_start)
          best_valid[pair] <= '0;
        else if (sample_valid[pair][1])
          best_valid[pair][side] <= 1'b1;
        block_done[pair] <= sample_valid[pair][1] && scanning && (key == 4'd15);
      end
    end

    always_ff @(posedge clk) begin
      if (sample_valid[pair][1] && take) begin
        best_magnitude[pair][side] <= magnitude[pair];
        best_key[pair][side] <= key;
      end
    end
  end

  // both pairs into the block maxima, a block only ever comes from the side of its parity
  logic [23:0] block_magnitude [8];
  logic [4:0]  block_key [8];
  logic [23:0] merged_magnitude [2];
  logic [4:0]  merged_key [2];
  logic [2:0]  merged_block [2];

  assign merge = finished || (&block_done);

  for (genvar side = 0; side < 2; side++) begin : g_merge
    logic [4:0] key_low;
    logic [4:0] key_high;
    logic       upper;

    assign key_low = {best_key[0][side][3:1], 1'b0, best_key[0][side][0]};
    assign key_high = {best_key[1][side][3:1], 1'b1, best_key[1][side][0]};
    assign upper = wins(best_magnitude[1][side], {3'd0, key_high}, best_magnitude[0][side], {3'd0, key_low});
    assign merged_magnitude[side] = upper ? best_magnitude[1][side] : best_magnitude[0][side];
    assign merged_key[side] = upper ? key_high : key_low;
    assign merged_block[side] = scanning ? scan_block : ((block_a[0] == side[0]) ? block_a : block_b);
  end

  always_ff @(posedge clk) begin
    for (int block = 0; block < 8; block++) begin
      if (merge && (!scanning || (scan_block[0] == block[0])) && (merged_block[block%2] == 3'(block))) begin
        block_magnitude[block] <= merged_magnitude[block%2];
        block_key[block] <= merged_key[block%2];
      end
    end
  end

  // maximum of the untouched blocks, one block a cycle, all eight after the scan
  logic        scanner_start;
  logic        scanner_active;
  logic        scanner_done;
  logic [2:0]  scanner_block;
  logic        masked;
  logic        untouched_take;
  logic        untouched_valid;
  logic [23:0] untouched_magnitude;
  logic [7:0]  untouched_lag;

  assign scanner_start = iterate_start || (scanning && merge && (scan_block == 3'd7));
  assign masked = !scanning && ((scanner_block == block_a) || (scanner_block == block_b));

  // blocks come in lag order, so an equal block never replaces the one held
  assign untouched_take = !masked && (!untouched_valid || (block_magnitude[scanner_block] > untouched_magnitude));

  always_ff @(posedge clk) begin
    if (reset) begin
      scanner_active <= 1'b0;
      scanner_done <= 1'b0;
      scanner_block <= '0;
      untouched_valid <= 1'b0;
    end else begin
      if (scanner_start) begin
        scanner_active <= 1'b1;
        scanner_block <= '0;
        untouched_valid <= 1'b0;
      end else if (scanner_active) begin
        scanner_block <= scanner_block + 3'd1;
        if (scanner_block == 3'd7)
          scanner_active <= 1'b0;
        if (untouched_take)
          untouched_valid <= 1'b1;
      end
      scanner_done <= scanner_active && (scanner_block == 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (scanner_active && untouched_take) begin
      untouched_magnitude <= block_magnitude[scanner_block];
      untouched_lag <= {scanner_block, block_key[scanner_block]};
    end
  end

  // touched blocks taken at the merge, so the final round needs no block index
  logic [23:0] a_magnitude;
  logic [7:0]  a_lag;
  logic [23:0] b_magnitude;
  logic [7:0]  b_lag;

  always_ff @(posedge clk) begin
    if (merge && !scanning) begin
      a_magnitude <= merged_magnitude[block_a[0]];
      a_lag <= {block_a, merged_key[block_a[0]]};
      b_magnitude <= merged_magnitude[block_b[0]];
      b_lag <= {block_b, merged_key[block_b[0]]};
    end
  end

  // final round, compare the touched blocks with the rest, then take the winner
  logic final_go;
  logic final_take;
  logic a_wins_b;
  logic a_wins_rest;
  logic b_wins_rest;
  logic take_a;
  logic take_b;

  assign a_wins_b = wins(a_magnitude, a_lag, b_magnitude, b_lag);
  assign a_wins_rest = wins(a_magnitude, a_lag, untouched_magnitude, untouched_lag);
  assign b_wins_rest = wins(b_magnitude, b_lag, untouched_magnitude, untouched_lag);

  always_ff @(posedge clk) begin
    if (reset) begin
      final_go <= 1'b0;
      final_take <= 1'b0;
      selected_valid <= 1'b0;
    end else begin
      final_go <= scanning ? scanner_done : merge;
      final_take <= final_go;
      selected_valid <= final_take;
    end
  end

  always_ff @(posedge clk) begin
    if (final_go) begin
      take_a <= !scanning && a_wins_b && a_wins_rest;
      take_b <= !scanning && !a_wins_b && b_wins_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (final_take) begin
      if (take_a) begin
        selected_level <= a_magnitude[23:8];
        selected_index <= a_lag;
      end else if (take_b) begin
        selected_level <= b_magnitude[23:8];
        selected_index <= b_lag;
      end else begin
        selected_level <= untouched_magnitude[23:8];
        selected_index <= untouched_lag;
      end
    end
  end

endmodule
