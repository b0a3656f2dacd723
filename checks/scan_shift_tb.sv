`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int PERIOD = 10;
  localparam int RUN = 24;
  localparam int SEQUENCE = 127;
  localparam int PATTERN = SEQUENCE + 2 * RUN;
  localparam int MARGIN = 16;
  localparam int LONGEST = 4096;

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
  logic         scan_en = 1'b1;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  chest dut (.*);

  // both domains shift at 100 MHz
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  int failures = 0;
  int listed [CHAINS];
  int named [CHAINS];
  int chains = 0;
  logic pattern [PATTERN];
  logic received [CHAINS][LONGEST + PATTERN + MARGIN];
  string order_file;
  int longest = 0;
  int cycles;
  int found;
  logic inverted;
  logic expected_inverted;

  task automatic fail(input string message);
    $display("FAIL %s", message);
    failures++;
  endtask

  // chain order file
  task automatic read_order(input string path);
    int file;
    int chain;
    int in_index;
    int out_index;
    int length;
    int number = 0;
    string line;
    string name;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file)) begin
      number++;
      if (line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if ($sscanf(line, "chain %d scan_in[%d] scan_out[%d] %d", chain, in_index, out_index, length) == 4
          && line == $sformatf("chain %0d scan_in[%0d] scan_out[%0d] %0d", chain, in_index, out_index, length)) begin
        if (chain != chains || in_index != chain || out_index != chain || chain >= CHAINS) begin
          $fatal(1, "%s:%0d: chain out of order: %s", path, number, line);
        end
        listed[chain] = length;
        named[chain] = 0;
        chains++;
      end else if (chains > 0 && $sscanf(line, "%s", name) == 1 && line == {"  ", name}) begin
        named[chains - 1]++;
      end else if (chains == 0 && line.len() > 1 && line.substr(0, 1) == "# ") begin
        continue;
      end else begin
        $fatal(1, "%s:%0d: unexpected line: %s", path, number, line);
      end
    end
    $fclose(file);
  endtask

  // prbs7 then a run of zeros and a run of ones
  task automatic make_pattern();
    logic [6:0] state = 7'h7f;

    for (int index = 0; index < SEQUENCE; index++) begin
      pattern[index] = state[6];
      state = {state[5:0], state[6] ^ state[5]};
    end
    for (int index = 0; index < 2 * RUN; index++) begin
      pattern[SEQUENCE + index] = index >= RUN;
    end
  endtask

  function automatic bit arrives(input int chain, input int delay, input logic inverted);
    for (int index = 0; index < PATTERN; index++) begin
      if (received[chain][delay + index] !== (pattern[index] ^ inverted)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string polarity(input logic inverted);
    return inverted ? "inverted" : "true";
  endfunction

  initial begin
    if (!$value$plusargs("order=%s", order_file)) begin
      $fatal(1, "no +order=FILE given");
    end
    read_order(order_file);
    if (chains != CHAINS) begin
      fail($sformatf("%0d chains in %s, the design has %0d", chains, order_file, CHAINS));
    end
    for (int chain = 0; chain < chains; chain++) begin
      if (named[chain] != listed[chain]) begin
        fail($sformatf("chain %0d lists %0d flops under a count of %0d", chain, named[chain], listed[chain]));
      end
      longest = listed[chain] > longest ? listed[chain] : longest;
    end
    if (longest > LONGEST) begin
      $fatal(1, "a chain of %0d flops is longer than the bench takes (%0d)", longest, LONGEST);
    end
    make_pattern();
    cycles = longest + PATTERN + MARGIN;

    // reset while shifting
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // shift every chain at once
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
      end
      scan_in = {CHAINS{cycle < PATTERN ? pattern[cycle] : 1'b0}};
    end

    // delay and polarity at each scan_out
    for (int chain = 0; chain < CHAINS; chain++) begin
      found = -1;
      inverted = 1'b0;
      expected_inverted = chain < chains ? listed[chain] % 2 : 1'b0;
      for (int delay = 0; delay + PATTERN <= cycles && found < 0; delay++) begin
        if (arrives(chain, delay, 1'b0)) begin
          found = delay;
        end else if (arrives(chain, delay, 1'b1)) begin
          found = delay;
          inverted = 1'b1;
        end
      end

      if (found < 0) begin
        fail($sformatf("chain %0d: pattern not seen at scan_out[%0d] within %0d cycles", chain, chain, cycles));
      end else if (chain >= chains || found != listed[chain] || inverted != expected_inverted) begin
        fail($sformatf("chain %0d: %0d flops, %s, listed %0d flops, %s", chain, found, polarity(inverted),
                       chain < chains ? listed[chain] : 0, polarity(expected_inverted)));
      end else begin
        $display("chain %0d: %0d flops, %s, pass", chain, found, polarity(inverted));
      end
    end

    if (failures) begin
      $display("scan shift: %0d failures", failures);
      $fatal(1);
    end
    $display("scan shift: passed");
    $finish;
  end

endmodule
