`timescale 1ns/1ps

module reset_state_tb;

  localparam int RESET_CYCLES = 200;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [95:0]  rx0_tdata = '0;
  logic         rx0_tvalid = 1'b0;
  logic         rx0_tlast = 1'b0;
  wire          rx0_tready;
  logic [95:0]  rx1_tdata = '0;
  logic         rx1_tvalid = 1'b0;
  logic         rx1_tlast = 1'b0;
  wire          rx1_tready;
  wire  [127:0] eq_data;
  wire          eq_valid;
  wire          eq_last;
  logic         eq_ready = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_valid;
  logic         scan_en = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  chest dut (.*);

  // clk at 1 GHz, ring_clk at 100 MHz with an unrelated phase
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  int failures = 0;
  int cycle = 0;
  int check_points [4] = '{10, 100, 1000, 10000};
  string unknown_data;

  task automatic probe(input string name, input logic [127:0] value, input int width, input bit control);
    int unknown = 0;

    for (int index = 0; index < width; index++) begin
      unknown += $isunknown(value[index]);
    end
    if (unknown && control) begin
      $display("FAIL cycle %0d: %s has %0d of %0d bits unknown", cycle, name, unknown, width);
      failures++;
    end else if (unknown) begin
      unknown_data = {unknown_data, $sformatf(" %s (%0d of %0d bits)", name, unknown, width)};
    end
  endtask

  initial begin
    // both resets held, then released together
    repeat (RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // outputs at each check point, a quarter period after the edge
    foreach (check_points[point]) begin
      repeat (check_points[point] - cycle) @(posedge clk);
      cycle = check_points[point];
      #0.25;
      unknown_data = "";
      probe("rx0_tready", rx0_tready, 1, 1);
      probe("rx1_tready", rx1_tready, 1, 1);
      probe("eq_valid", eq_valid, 1, 1);
      probe("eq_last", eq_last, 1, 1);
      probe("ring_out_valid", ring_out_valid, 1, 1);
      probe("scan_out", scan_out, 9, 1);
      probe("eq_data", eq_data, 128, 0);
      probe("ring_out_data", ring_out_data, 8, 0);
      $display("cycle %0d: rx0_tready %b rx1_tready %b eq_valid %b eq_last %b ring_out_valid %b scan_out %b",
               cycle, rx0_tready, rx1_tready, eq_valid, eq_last, ring_out_valid, scan_out);
      $display("cycle %0d: unknown data:%s", cycle, unknown_data);
    end

    if (failures) begin
      $display("reset state: %0d failures", failures);
      $fatal(1);
    end
    $display("reset state: passed");
    $finish;
  end

endmodule
