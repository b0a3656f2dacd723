module chest_rebuild_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         push,
  input  logic         push_last,
  input  logic [127:0] even_bin,
  input  logic [127:0] odd_bin,
  output logic         room,
  output logic         empty,
  output logic         frame_done,
  output logic [127:0] eq_data,
  output logic         eq_valid,
  output logic         eq_last,
  input  logic         eq_ready
);

  // four bins, written a pair at a time, so even bins always land in entries 0 and 2
  logic [127:0] entry [4];
  logic [1:0]   entry_last;
  logic         write_pair;
  logic [1:0]   read_pointer;
  logic [2:0]   count;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[{write_pair, 1'b0}] <= even_bin;
      entry[{write_pair, 1'b1}] <= odd_bin;
      entry_last[write_pair] <= push_last;
    end
  end

  // port stage, the only place eq_ready goes
  logic load;
  logic pop;
  logic valid_next;
  logic [2:0] count_next;

  assign load = ~eq_valid | eq_ready;
  assign pop = load & (count != 3'd0);
  assign valid_next = load ? count != 3'd0 : eq_valid;
  assign count_next = count + (push ? 3'd2 : 3'd0) - (pop ? 3'd1 : 3'd0);

  always_ff @(posedge clk) begin
    if (pop) begin
      eq_data <= entry[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pair <= 1'b0;
      read_pointer <= '0;
      count <= '0;
      eq_valid <= 1'b0;
      eq_last <= 1'b0;
      empty <= 1'b1;
      frame_done <= 1'b0;
    end else begin
      if (push) begin
        write_pair <= ~write_pair;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (load) begin
        eq_last <= pop & read_pointer[0] & entry_last[read_pointer[1]];
      end
      count <= count_next;
      eq_valid <= valid_next;
      empty <= count_next == 3'd0 && !valid_next;
      frame_done <= eq_valid & eq_ready & eq_last;
    end
  end

  assign room = count <= 3'd2;

endmodule
