module chest_pursuit_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,

  input  logic        scan_start,
  input  logic        iterate_start,
  input  logic [1:0]  pair,
  input  logic [7:0]  index,
  input  logic [26:0] product,

  input  logic        row_write,
  input  logic [4:0]  row_address,
  input  logic [45:0] row_data,

  output logic        bank_enable,
  output logic        bank_write,
  output logic [7:0]  bank_address,
  output logic [47:0] bank_write_data,
  input  logic [47:0] bank_read_data,

  output logic        measure_valid,
  output logic [47:0] measure_value,
  output logic [3:0]  measure_offset,

  output logic        row_valid,
  output logic [45:0] row_value,

  output logic        selected_valid,
  output logic [47:0] selected_value,
  output logic        finished
);

  localparam logic [1:0] LANE_NUMBER = 2'(LANE);

  // odd lanes run behind even ones on the multiplier and magnitude they share
  localparam logic       ODD = (LANE % 2) == 1;
  localparam logic [6:0] LAG_START = ODD ? 7'd3 : 7'd0;
  localparam logic [6:0] ITERATE_LAST = 7'd59;
  localparam logic [6:0] SCAN_LAST = 7'd127;

  function automatic logic [23:0] saturate(input logic [27:0] sum);
    if (!sum[27] && (sum[26:23] != 4'b0000))
      saturate = 24'h7fffff;
    else if (sum[27] && (sum[26:23] != 4'b1111))
      saturate = 24'h800000;
    else
      saturate = sum[23:0];
  endfunction

  // step counter
  logic       running;
  logic       scanning;
  logic       iterating;
  logic [6:0] step;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      scanning <= 1'b0;
      step <= '0;
    end else if (scan_start || iterate_start) begin
      running <= 1'b1;
      scanning <= scan_start;
      step <= 7'd1;
    end else if (running) begin
      if (step == (scanning ? SCAN_LAST : ITERATE_LAST)) begin
        running <= 1'b0;
        step <= '0;
      end else begin
        step <= step + 7'd1;
      end
    end
  end

  assign iterating = running && !scanning;

  // lag counter, six beats a lag: row read at 0, rest read at 4, window read at 5,
  // Q and I of the lag before at 2 and 3
  logic       lag_start;
  logic       lagging;
  logic [2:0] beat;
  logic [3:0] lag;
  logic [2:0] previous_lag;
  logic       row_slot;
  logic       rest_slot;
  logic       window_slot;
  logic       update_slot;
  logic       write_slot;

  assign lag_start = (LAG_START == 7'd0) ? iterate_start : (iterating && (step == LAG_START));

  always_ff @(posedge clk) begin
    if (reset) begin
      lagging <= 1'b0;
      beat <= '0;
      lag <= '0;
    end else if (lag_start) begin
      lagging <= 1'b1;
      beat <= '0;
      lag <= '0;
    end else if (lagging) begin
      if (beat == 3'd5) begin
        beat <= '0;
        lag <= lag + 4'd1;
      end else begin
        beat <= beat + 3'd1;
      end
      if ((lag == 4'd8) && (beat == 3'd3))
        lagging <= 1'b0;
    end
  end

  assign previous_lag = 3'(lag - 4'd1);
  assign row_slot = lagging && !lag[3] && (beat == 3'd0);
  assign rest_slot = lagging && !lag[3] && (beat == 3'd4);
  assign window_slot = lagging && !lag[3] && (beat == 3'd5);
  assign update_slot = lagging && (lag != 4'd0) && (beat == 3'd2);
  assign write_slot = lagging && (lag != 4'd0) && (beat == 3'd3);

  // window geometry of this lane
  logic [7:0] window_start;
  logic [1:0] phase;
  logic [5:0] first_offset;
  logic [5:0] window_base;
  logic [2:0] block_a;
  logic [3:0] rest_base;
  logic [1:0] row_phase;
  logic       owner;

  assign window_start = index - 8'd16;
  assign phase = LANE_NUMBER - index[1:0];
  assign first_offset = 6'((window_start + {6'd0, phase}) >> 2);
  assign owner = index[1:0] == LANE_NUMBER;

  always_ff @(posedge clk) begin
    if (iterate_start) begin
      window_base <= first_offset;
      block_a <= window_start[7:5];
      rest_base <= 4'(first_offset - {window_start[7:5], 3'd0}) + 4'd8;
      row_phase <= phase;
    end
  end

  // bank access of the next cycle
  logic       access_enable;
  logic       access_write;
  logic       access_read;
  logic       access_selected;
  logic       access_sample;
  logic [5:0] access_offset;
  logic [3:0] rest_position;

  assign rest_position = rest_base + {1'b0, lag[2:0]};

  always_comb begin
    access_enable = 1'b0;
    access_write = 1'b0;
    access_selected = 1'b0;
    access_sample = 1'b0;
    access_offset = '0;
    if (scan_start || (running && scanning)) begin
      access_enable = step[0] == ODD;
      access_sample = step[0] == ODD;
      access_offset = step[6:1];
    end else if (iterate_start) begin
      access_enable = owner;
      access_selected = owner;
      access_offset = index[7:2];
    end else if (rest_slot) begin
      access_enable = 1'b1;
      access_sample = 1'b1;
      access_offset = {block_a, 3'd0} + {2'd0, rest_position};
    end else if (window_slot) begin
      access_enable = 1'b1;
      access_offset = window_base + {3'd0, lag[2:0]};
    end else if (write_slot) begin
      access_enable = 1'b1;
      access_write = 1'b1;
      access_offset = window_base + {3'd0, previous_lag};
    end
  end

  assign access_read = access_enable && !access_write;

  // residual update, window value minus the scaled product, Q half first
  logic [47:0] read_value;
  logic [23:0] window_part;
  logic [27:0] difference;
  logic [23:0] updated;

  assign window_part = beat[0] ? read_value[23:0] : read_value[47:24];
  assign difference = {{4{window_part[23]}}, window_part} - {product[26], product};
  assign updated = saturate(difference);

  // bank port
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_enable <= 1'b0;
      bank_write <= 1'b0;
    end else begin
      bank_enable <= access_enable;
      bank_write <= access_write;
    end
  end

  always_ff @(posedge clk) begin
    if (access_enable)
      bank_address <= {pair, access_offset};
    if (update_slot)
      bank_write_data[47:24] <= updated;
    if (access_write)
      bank_write_data[23:0] <= updated;
  end

  // read tags, following the bank read
  logic       issued_read;
  logic       issued_selected;
  logic       issued_sample;
  logic       returned_read;
  logic       returned_selected;
  logic       returned_sample;
  logic       read_sample;
  logic       write_sample;
  logic [3:0] returned_offset;
  logic [3:0] read_offset;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued_read <= 1'b0;
      issued_selected <= 1'b0;
      issued_sample <= 1'b0;
      returned_read <= 1'b0;
      returned_selected <= 1'b0;
      returned_sample <= 1'b0;
      selected_valid <= 1'b0;
      read_sample <= 1'b0;
      write_sample <= 1'b0;
    end else begin
      issued_read <= access_read;
      issued_selected <= access_selected;
      issued_sample <= access_sample;
      returned_read <= issued_read;
      returned_selected <= issued_selected;
      returned_sample <= issued_sample;
      selected_valid <= returned_selected;
      read_sample <= returned_sample;
      write_sample <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    returned_offset <= bank_address[3:0];
    read_offset <= returned_offset;
    if (returned_read)
      read_value <= bank_read_data;
  end

  assign selected_value = read_value;

  // row table, written straight from the ports while idle
  logic       row_read;
  logic [4:0] row_read_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_read <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      row_read <= row_slot;
      row_valid <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    if (row_slot)
      row_read_address <= {lag[2:0], row_phase};
  end

  chest_sram_32x46 u_row (
    .clk        (clk),
    .enable     (row_write | row_read),
    .write      (row_write),
    .address    (row_write ? row_address : row_read_address),
    .write_data (row_data),
    .read_data  (row_value)
  );

  // scanned, re-read and updated residuals go to the shared magnitude
  assign measure_valid = read_sample | write_sample;
  assign measure_value = write_sample ? bank_write_data : read_value;
  assign measure_offset = write_sample ? returned_offset : read_offset;

  always_ff @(posedge clk) begin
    if (reset)
      finished <= 1'b0;
    else
      finished <= iterating && (step == ITERATE_LAST);
  end

endmodule
