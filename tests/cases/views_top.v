// a top that holds one chest, with a register on each side of rx0_tvalid and eq_valid
module views_top (clk, ring_clk, rst_n, ring_rst_n, scan_en, rx0_tvalid, eq_valid,
    rx0_tlast, rx0_tdata, rx0_tready, rx1_tvalid, rx1_tlast, rx1_tdata, rx1_tready,
    eq_ready, eq_last, eq_data, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
    scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input rx0_tvalid;
  output eq_valid;
  input rx0_tlast;
  input [95:0] rx0_tdata;
  output rx0_tready;
  input rx1_tvalid;
  input rx1_tlast;
  input [95:0] rx1_tdata;
  output rx1_tready;
  input eq_ready;
  output eq_last;
  output [127:0] eq_data;
  input ring_in_valid;
  input [7:0] ring_in_data;
  output ring_out_valid;
  output [7:0] ring_out_data;
  input [8:0] scan_in;
  output [8:0] scan_out;

  wire launch_n;
  wire block_valid;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(rx0_tvalid), .QN(launch_n));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(block_valid), .QN(eq_valid));

  chest u_chest (.clk(clk), .ring_clk(ring_clk), .rst_n(rst_n), .ring_rst_n(ring_rst_n),
    .scan_en(scan_en), .rx0_tvalid(launch_n), .rx0_tlast(rx0_tlast), .rx0_tdata(rx0_tdata),
    .rx0_tready(rx0_tready), .rx1_tvalid(rx1_tvalid), .rx1_tlast(rx1_tlast), .rx1_tdata(rx1_tdata),
    .rx1_tready(rx1_tready), .eq_ready(eq_ready), .eq_valid(block_valid), .eq_last(eq_last),
    .eq_data(eq_data), .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data), .scan_in(scan_in),
    .scan_out(scan_out));
endmodule
