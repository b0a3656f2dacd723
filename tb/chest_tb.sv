module chest_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam string CASES = "tests/cases/";
  localparam int BINS = 512;
  localparam int HISTORY = 65536;

  // a byte on ring_in in cycle n is on ring_out in cycle n + 4, three edges after the edge that samples it
  localparam int RING_EDGES = 3;

  // register addresses
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] CONTROL = 8'h01;
  localparam logic [7:0] THRESHOLD_LO = 8'h02;
  localparam logic [7:0] THRESHOLD_HI = 8'h03;
  localparam logic [7:0] ITERATION_CAP = 8'h04;
  localparam logic [7:0] TAP_SHIFT = 8'h05;
  localparam logic [7:0] COMMIT = 8'h06;
  localparam logic [7:0] STATUS = 8'h07;
  localparam logic [7:0] ERROR = 8'h08;
  localparam logic [7:0] TABLE_SELECT = 8'h09;
  localparam logic [7:0] TABLE_ADDRESS = 8'h0A;
  localparam logic [7:0] TABLE_DATA0 = 8'h0B;
  localparam logic [7:0] TABLE_WRITE = 8'h11;
  localparam logic [7:0] RX0_DROPS = 8'h12;
  localparam logic [7:0] RX1_DROPS = 8'h13;
  localparam logic [7:0] PAIR_DROPS = 8'h14;
  localparam logic [7:0] FRAMES = 8'h15;
  localparam logic [7:0] ITERATION_MAX = 8'h16;
  localparam logic [7:0] RING_DROPS = 8'h17;

  // ring queue entries
  localparam int ENTRY_VALID = 256;
  localparam int ENTRY_RESET_HIGH = 512;
  localparam int ENTRY_TAG = 1024;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic [95:0] rx_tdata [2];
  logic rx_tvalid [2];
  logic rx_tlast [2];
  logic rx_tready [2];
  logic [127:0] eq_data;
  logic eq_valid;
  logic eq_last;
  logic eq_ready = 1'b1;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic [8:0] scan_out;

  chest dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rx0_tdata      (rx_tdata[0]),
    .rx0_tvalid     (rx_tvalid[0]),
    .rx0_tlast      (rx_tlast[0]),
    .rx0_tready     (rx_tready[0]),
    .rx1_tdata      (rx_tdata[1]),
    .rx1_tvalid     (rx_tvalid[1]),
    .rx1_tlast      (rx_tlast[1]),
    .rx1_tready     (rx_tready[1]),
    .eq_data        (eq_data),
    .eq_valid       (eq_valid),
    .eq_last        (eq_last),
    .eq_ready       (eq_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #5.0 ring_clk = ~ring_clk;

  longint cycle = 0;
  int ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // case data
  string test_name;
  logic [96:0] beats0 [0:8191];
  logic [96:0] beats1 [0:8191];
  logic [39:0] packet_words [0:63];
  int packet_start [2][$];
  int packet_length [2][$];
  logic [127:0] expected_words [0:8191];
  logic [31:0] settings_words [0:7];
  logic [45:0] row_words [0:255];
  logic [45:0] nominal_row [0:31];
  logic [31:0] quarter_words [0:255];

  task automatic load_case();
    string base;
    base = {CASES, test_name};
    foreach (packet_words[i]) packet_words[i] = '1;
    $readmemh({base, "_rx0.hex"}, beats0);
    $readmemh({base, "_rx1.hex"}, beats1);
    $readmemh({base, "_packets.hex"}, packet_words);
    $readmemh({base, "_eq.hex"}, expected_words);
    $readmemh({base, "_settings.hex"}, settings_words);
    $readmemh({CASES, "quarter_nominal.hex"}, quarter_words);
    $readmemh({CASES, "row_nominal.hex"}, nominal_row);
    if (test_name == "limits" || test_name == "workload") $readmemh({base, "_rows.hex"}, row_words);
    foreach (packet_words[i]) begin
      if (packet_words[i] != '1) begin
        packet_start[packet_words[i][36]].push_back(int'(packet_words[i][19:0]));
        packet_length[packet_words[i][36]].push_back(int'(packet_words[i][35:20]));
      end
    end
  endtask

  // checks
  int failures = 0;
  int checks = 0;

  function automatic void check(input bit condition, input string what);
    checks++;
    if (condition) begin
      $display("check pass: %s", what);
    end else begin
      failures++;
      $display("check FAIL: %s", what);
      $display("BENCH FAIL %s", what);
    end
  endfunction

  function automatic void note(input string what);
    $display("note: %s", what);
  endfunction

  // core reset tracking
  longint core_fall = -1000;
  longint core_rise = -1000;
  bit core_port_low = 1'b1;

  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    core_port_low = 1'b1;
    core_fall = cycle + 1;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    core_port_low = 1'b0;
    core_rise = cycle + 1;
  endtask

  // the synchronizer takes about two cycles, so the check starts one cycle later
  function automatic bit core_surely_in_reset(input longint at);
    return core_port_low ? (at >= core_fall + 4) : (at <= core_rise + 1 && at >= core_fall + 4);
  endfunction

  function automatic bit core_near_reset(input longint at);
    return core_port_low || (at <= core_rise + 4);
  endfunction

  // sample streams
  int request_packet [2][$];
  int request_barrier [2][$];
  int request_gap [2][$];
  int stream_barrier [2] = '{0, 0};
  int packets_done [2] = '{0, 0};
  int packet_beat [2] = '{0, 0};
  int packet_active [2] = '{-1, -1};
  int beat_spacing = 0;
  int reset_violations = 0;

  function automatic void send(input int stream, input int packet, input int barrier = 0, input int gap = 0);
    request_packet[stream].push_back(packet);
    request_barrier[stream].push_back(barrier);
    request_gap[stream].push_back(gap);
  endfunction

  function automatic void send_both(input int packet, input int barrier = 0, input int gap = 0);
    send(0, packet, barrier, gap);
    send(1, packet, barrier, gap);
  endfunction

  bit case_loaded = 1'b0;

  initial begin
    wait (case_loaded);
    stream_driver(0);
  end

  initial begin
    wait (case_loaded);
    stream_driver(1);
  end

  task automatic stream_driver(input int stream);
    int packet;
    int barrier;
    int gap;
    int start;
    int length;
    bit fire;
    logic [96:0] word;
    rx_tvalid[stream] = 1'b0;
    rx_tlast[stream] = 1'b0;
    rx_tdata[stream] = '0;
    forever begin
      @(negedge clk);
      if (request_packet[stream].size() == 0) continue;
      packet = request_packet[stream].pop_front();
      barrier = request_barrier[stream].pop_front();
      gap = request_gap[stream].pop_front();
      if (barrier > 0) begin
        stream_barrier[stream] = barrier;
        while (stream_barrier[1 - stream] < barrier) @(negedge clk);
      end
      repeat (gap) @(negedge clk);
      start = packet < 0 ? 0 : packet_start[stream][packet];
      length = packet < 0 ? 1 : packet_length[stream][packet];
      packet_active[stream] = packet;
      for (int b = 0; b < length; b++) begin
        packet_beat[stream] = b;
        word = stream == 0 ? beats0[start + b] : beats1[start + b];
        if (packet < 0) word = {1'b1, 96'd0};
        rx_tdata[stream] = word[95:0];
        rx_tlast[stream] = word[96];
        rx_tvalid[stream] = 1'b1;
        do begin
          fire = rx_tready[stream];
          @(negedge clk);
        end while (!fire);
        rx_tvalid[stream] = 1'b0;
        rx_tlast[stream] = 1'b0;
        repeat (beat_spacing) @(negedge clk);
      end
      packet_active[stream] = -1;
      packets_done[stream]++;
    end
  endtask

  // equalizer link
  int ready_mode = 0;
  int estimate_index = 0;
  int estimate_bin = 0;
  int estimate_errors = 0;
  int estimates_expected = 0;
  longint last_cycle [0:63];
  longint first_cycle [0:63];
  bit hold_valid = 1'b0;
  logic [127:0] hold_data;
  logic hold_last;
  bit monitor_on = 1'b0;
  bit cut_pending = 1'b0;
  int cut_count = 0;
  int cut_bins = 0;
  int bins_wrong [0:63];

  function automatic bit ready_pattern(input longint at);
    case (ready_mode)
      1: return (at % 32) < 8;
      2: return (at % 40) == 0;
      default: return 1'b1;
    endcase
  endfunction

  function automatic string bin_detail(input int e, input int b, input logic [127:0] want, input logic [127:0] got);
    string text;
    text = $sformatf("estimate %0d bin k=%0d:", e, b - 256);
    for (int p = 0; p < 4; p++) begin
      if (want[32 * p +: 32] != got[32 * p +: 32]) begin
        text = {text, $sformatf(" channel %0d expected I %0d Q %0d got I %0d Q %0d;", p,
                                $signed(want[32 * p +: 16]), $signed(want[32 * p + 16 +: 16]),
                                $signed(got[32 * p +: 16]), $signed(got[32 * p + 16 +: 16]))};
      end
    end
    return text;
  endfunction

  function automatic void close_estimate(input bit cut);
    if (cut) begin
      check(estimate_errors == 0, $sformatf("estimate %0d cut by core reset after %0d bins, bins so far match and none has eq_last", estimate_index, estimate_bin));
      cut_count++;
      cut_bins = estimate_bin;
    end else begin
      check(estimate_errors == 0, $sformatf("estimate %0d matches the model in all 512 bins (%0d differ)", estimate_index, estimate_errors));
    end
    bins_wrong[estimate_index] = estimate_errors;
    estimate_index++;
    estimate_bin = 0;
    estimate_errors = 0;
  endfunction

  function automatic void take_bin(input logic [127:0] data, input logic last);
    logic [127:0] want;
    if (estimate_index >= estimates_expected) begin
      check(1'b0, $sformatf("no estimate expected, bin arrived at cycle %0d", cycle + 1));
      return;
    end
    if (estimate_bin == 0) first_cycle[estimate_index] = cycle + 1;
    want = expected_words[estimate_index * BINS + estimate_bin];
    if (data !== want) begin
      if (estimate_errors < 4) $display("mismatch %s", bin_detail(estimate_index, estimate_bin, want, data));
      estimate_errors++;
    end
    if (last !== (estimate_bin == BINS - 1)) begin
      if (estimate_errors < 4) $display("mismatch estimate %0d bin %0d eq_last %0b", estimate_index, estimate_bin, last);
      estimate_errors++;
    end
    estimate_bin++;
    if (estimate_bin == BINS) begin
      last_cycle[estimate_index] = cycle + 1;
      close_estimate(1'b0);
    end
  endfunction

  always @(negedge clk) begin
    eq_ready = ready_pattern(cycle + 1);
    if (monitor_on) begin
      if (core_surely_in_reset(cycle + 1)) begin
        if (eq_valid !== 1'b0 || rx_tready[0] !== 1'b0 || rx_tready[1] !== 1'b0) begin
          if (reset_violations < 4) $display("mismatch cycle %0d in core reset: eq_valid %b rx0_tready %b rx1_tready %b", cycle + 1, eq_valid, rx_tready[0], rx_tready[1]);
          reset_violations++;
        end
        if (estimate_bin > 0) close_estimate(1'b1);
        hold_valid = 1'b0;
      end else begin
        if (hold_valid && !core_near_reset(cycle + 1)) begin
          if (eq_valid !== 1'b1 || eq_data !== hold_data || eq_last !== hold_last) begin
            check(1'b0, $sformatf("bin held while eq_ready low at cycle %0d", cycle + 1));
          end
        end
        if (eq_valid === 1'b1 && eq_ready) take_bin(eq_data, eq_last);
        hold_valid = eq_valid === 1'b1 && !eq_ready;
        hold_data = eq_data;
        hold_last = eq_last;
      end
    end
  end

  task automatic wait_estimates(input int count);
    while (estimate_index < count) @(negedge clk);
  endtask

  task automatic wait_first_bin(input int e);
    while (!(estimate_index > e || (estimate_index == e && estimate_bin > 0))) @(negedge clk);
  endtask

  // register ring
  int ring_queue [$];
  int ring_pushed = 0;
  int ring_popped = 0;
  int tag_cycle [int];
  bit ring_reset_level = 1'b0;
  logic [7:0] in_data [0:HISTORY - 1];
  bit in_valid [0:HISTORY - 1];
  bit in_reset [0:HISTORY - 1];
  logic [7:0] out_data [0:HISTORY - 1];
  logic out_valid [0:HISTORY - 1];
  int ring_fall [$];
  int ring_rise [$];
  int packet_begin = -1;
  int finished_begin [$];
  int finished_end [$];
  int packet_outcome [int];
  int ring_errors = 0;
  int ring_drops_expected = 0;
  bit ring_checker_on = 1'b0;
  logic [7:0] data_shadow [6];
  int since_table_write = 100;

  function automatic void ring_push(input int entry);
    ring_queue.push_back(entry);
    ring_pushed++;
  endfunction

  function automatic int ring_packet(input logic [7:0] bytes [$], input bit mark = 1'b0);
    int index;
    index = ring_pushed;
    foreach (bytes[i]) ring_push(ENTRY_RESET_HIGH | ENTRY_VALID | int'(bytes[i]) | ((mark && i == 0) ? ENTRY_TAG : 0));
    ring_push(ENTRY_RESET_HIGH);
    return index;
  endfunction

  function automatic void ring_idle(input int count);
    repeat (count) ring_push(ENTRY_RESET_HIGH);
  endfunction

  function automatic void ring_write(input logic [7:0] address, input logic [7:0] data);
    void'(ring_packet('{8'hC1, address, data}));
    since_table_write += 4;
    if (address >= TABLE_DATA0 && address < TABLE_DATA0 + 6) data_shadow[3'(address - TABLE_DATA0)] = data;
  endfunction

  task automatic ring_wait_cycle(input int at);
    while (ring_cycle < at) @(negedge ring_clk);
  endtask

  task automatic ring_wait_tag(input int index, output int header_cycle);
    while (ring_popped <= index) @(negedge ring_clk);
    header_cycle = tag_cycle[index];
    tag_cycle.delete(index);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    ring_read_reply(ring_packet('{8'hC2, address, 8'h00}, 1'b1), address, value);
  endtask

  task automatic ring_read_reply(input int index, input logic [7:0] address, output logic [7:0] value);
    int header_cycle;
    ring_wait_tag(index, header_cycle);
    ring_wait_cycle(header_cycle + RING_EDGES + 3);
    value = out_data[(header_cycle + RING_EDGES + 2) % HISTORY];
    if (!(out_valid[(header_cycle + RING_EDGES) % HISTORY] === 1'b1 && out_data[(header_cycle + RING_EDGES) % HISTORY] === 8'hCA &&
          out_valid[(header_cycle + RING_EDGES + 1) % HISTORY] === 1'b1 && out_data[(header_cycle + RING_EDGES + 1) % HISTORY] === address &&
          out_valid[(header_cycle + RING_EDGES + 2) % HISTORY] === 1'b1)) begin
      check(1'b0, $sformatf("read of 0x%02h returns header 0xCA, address and value four ring cycles later", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] want, input logic [7:0] mask = 8'hFF, input string what = "");
    logic [7:0] value;
    ring_read(address, value);
    check((value & mask) === (want & mask), $sformatf("register 0x%02h reads 0x%02h, expected 0x%02h mask 0x%02h %s", address, value, want, mask, what));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    ring_read(address, value);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() != 0) @(negedge ring_clk);
    repeat (8) @(negedge ring_clk);
  endtask

  // ring stimulus and history, one entry a ring cycle
  always @(negedge ring_clk) begin
    int entry;
    int now;
    now = ring_cycle;
    out_data[now % HISTORY] = ring_out_data;
    out_valid[now % HISTORY] = ring_out_valid;
    if (ring_queue.size() != 0) begin
      entry = ring_queue.pop_front();
      if ((entry & ENTRY_TAG) != 0) tag_cycle[ring_popped] = now + 1;
      ring_popped++;
    end else begin
      entry = ring_reset_level ? ENTRY_RESET_HIGH : 0;
    end
    ring_in_valid = (entry & ENTRY_VALID) != 0;
    ring_in_data = ring_in_valid ? entry[7:0] : 8'h00;
    ring_rst_n = (entry & ENTRY_RESET_HIGH) != 0;
    in_valid[(now + 1) % HISTORY] = ring_in_valid;
    in_data[(now + 1) % HISTORY] = ring_in_data;
    in_reset[(now + 1) % HISTORY] = !ring_rst_n;
    if (!ring_rst_n && !in_reset[now % HISTORY]) ring_fall.push_back(now + 1);
    if (ring_rst_n && in_reset[now % HISTORY]) ring_rise.push_back(now + 1);
    if (!ring_rst_n) begin
      for (int n = 0; n < 6; n++) data_shadow[n] = 8'h00;
    end
    if (ring_in_valid && !in_valid[now % HISTORY]) packet_begin = now + 1;
    if (!ring_in_valid && in_valid[now % HISTORY] && packet_begin >= 0) begin
      finished_begin.push_back(packet_begin);
      finished_end.push_back(now);
    end
    if (ring_checker_on) ring_check(now);
  end

  // expected byte at ring_out for input cycle c, -1 when any value is right
  function automatic int ring_expected(input int first, input int last, input int c);
    int length;
    logic [7:0] header;
    length = last - first + 1;
    header = in_data[first % HISTORY];
    if (header[7:4] != 4'hC) return int'(in_data[c % HISTORY]);
    if (length == 3 && header == 8'hC1 && c == first) return 'hC9;
    if (length == 3 && header == 8'hC2 && c == first) return 'hCA;
    if (length == 3 && header == 8'hC2 && c == first + 2) return -1;
    return int'(in_data[c % HISTORY]);
  endfunction

  function automatic bit byte_right(input int want, input int c);
    return out_valid[(c + RING_EDGES) % HISTORY] === 1'b1 && (want < 0 || out_data[(c + RING_EDGES) % HISTORY] === want[7:0]);
  endfunction

  // outcome: 0 forwarded as expected, 1 nothing forwarded from the reset on, 2 wrong
  function automatic void ring_check(input int now);
    int first;
    int last;
    int fall;
    int rise;
    int forwarded;
    int wrong;
    int outcome;
    bit affected;
    bit fresh;
    // an idle input cycle never produces a byte
    if (now >= RING_EDGES && !in_valid[(now - RING_EDGES) % HISTORY] && out_valid[now % HISTORY] !== 1'b0) begin
      if (ring_errors < 6) $display("mismatch ring byte 0x%02h at ring cycle %0d from an idle cycle", out_data[now % HISTORY], now);
      ring_errors++;
    end
    while (finished_end.size() != 0 && finished_end[0] + RING_EDGES <= now) begin
      first = finished_begin.pop_front();
      last = finished_end.pop_front();
      affected = 1'b0;
      fresh = 1'b0;
      fall = 0;
      rise = 1 << 30;
      foreach (ring_fall[i]) begin
        if (ring_fall[i] <= last + RING_EDGES && (i >= ring_rise.size() || ring_rise[i] + 4 >= first)) begin
          affected = 1'b1;
          fall = ring_fall[i];
          rise = (i < ring_rise.size()) ? ring_rise[i] : (1 << 30);
        end
      end
      forwarded = 0;
      wrong = 0;
      for (int c = first; c <= last; c++) begin
        if (out_valid[(c + RING_EDGES) % HISTORY] === 1'b1) forwarded++;
        if (!byte_right(ring_expected(first, last, c), c)) wrong++;
      end
      fresh = affected && first >= rise && first <= rise + 4;
      if (!affected) begin
        outcome = wrong == 0 ? 0 : 2;
      end else if (fresh) begin
        outcome = wrong == 0 ? 0 : (forwarded == 0 ? 1 : 2);
      end else begin
        outcome = 1;
        for (int c = first; c <= last; c++) begin
          if (c + RING_EDGES < fall) begin
            if (!byte_right(ring_expected(first, last, c), c)) outcome = 2;
          end else if (c + RING_EDGES < fall + 4) begin
            if (out_valid[(c + RING_EDGES) % HISTORY] === 1'b1 && !byte_right(ring_expected(first, last, c), c)) outcome = 2;
          end else if (out_valid[(c + RING_EDGES) % HISTORY] !== 1'b0) begin
            outcome = 2;
          end
        end
      end
      packet_outcome[first] = outcome;
      if (outcome == 2) begin
        if (ring_errors < 6) $display("mismatch ring packet at ring cycles %0d to %0d (header 0x%02h, %0d bytes) not forwarded as expected%s",
                                      first, last, in_data[first % HISTORY], last - first + 1, affected ? " around a ring reset" : "");
        ring_errors++;
      end
      if (!affected && in_data[first % HISTORY][7:4] == 4'hC &&
          !((in_data[first % HISTORY] == 8'hC1 || in_data[first % HISTORY] == 8'hC2) && last - first == 2)) begin
        ring_drops_expected++;
      end
    end
  endfunction

  // table loading
  function automatic void table_data(input logic [47:0] word, input int bytes);
    for (int n = 0; n < bytes; n++) begin
      if (data_shadow[n] !== word[8 * n +: 8]) ring_write(TABLE_DATA0 + n[7:0], word[8 * n +: 8]);
    end
    // keep table writes twelve ring cycles apart, because a write during a busy crossing is refused
    if (since_table_write < 12) ring_idle(12 - since_table_write);
    ring_write(TABLE_WRITE, 8'h00);
    since_table_write = 0;
  endfunction

  task automatic load_quarter();
    ring_write(TABLE_SELECT, 8'h01);
    ring_write(TABLE_ADDRESS, 8'h00);
    for (int a = 0; a < 256; a++) table_data({16'h0, quarter_words[a]}, 4);
    ring_drain();
    expect_register(TABLE_ADDRESS, 8'h00, 8'hFF, "after 256 quarter table words");
    expect_register(ERROR, 8'h00, 8'hFF, "after the quarter table load");
  endtask

  task automatic load_row(input int block);
    ring_write(TABLE_SELECT, 8'h00);
    ring_write(TABLE_ADDRESS, 8'h00);
    for (int a = 0; a < 32; a++) table_data({2'b00, block < 0 ? nominal_row[a] : row_words[32 * block + a]}, 6);
    ring_drain();
    expect_register(TABLE_ADDRESS, 8'd32, 8'hFF, "after 32 row table words");
    expect_register(ERROR, 8'h00, 8'hFF, "after the row table load");
  endtask

  task automatic wait_status(input logic [7:0] want, input logic [7:0] mask, input string what);
    logic [7:0] value;
    int tries;
    tries = 0;
    do begin
      read_register(STATUS, value);
      tries++;
    end while ((value & mask) != (want & mask) && tries < 40);
    check((value & mask) == (want & mask), $sformatf("STATUS reads 0x%02h, expected 0x%02h mask 0x%02h %s", value, want, mask, what));
  endtask

  task automatic stage_settings(input int index);
    logic [31:0] word;
    word = settings_words[index];
    ring_write(THRESHOLD_LO, word[7:0]);
    ring_write(THRESHOLD_HI, word[15:8]);
    ring_write(ITERATION_CAP, {3'b000, word[20:16]});
    ring_write(TAP_SHIFT, {4'h0, word[27:24]});
    ring_write(CONTROL, {7'h00, word[31]});
  endtask

  task automatic apply_settings(input int index);
    stage_settings(index);
    ring_write(COMMIT, 8'h00);
    ring_drain();
    wait_status({7'h00, settings_words[index][31]}, 8'h09, "after a commit while idle");
  endtask

  task automatic disable_when_idle();
    ring_write(CONTROL, 8'h00);
    ring_write(COMMIT, 8'h00);
    ring_drain();
    wait_status(8'h06, 8'h0F, "disabled, idle and out of reset");
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    core_port_low = 1'b1;
    core_fall = 0;
    ring_reset_level = 1'b0;
    repeat (8) @(negedge ring_clk);
    ring_reset_level = 1'b1;
    core_reset_release();

    // a capture discards up to the first tlast after a core reset
    send_both(-1);
    repeat (4) @(negedge ring_clk);
    ring_checker_on = 1'b1;
    monitor_on = 1'b1;
    expect_register(ID, 8'hC5, 8'hFF, "identity");
  endtask

  task automatic configure(input int settings_index);
    load_quarter();
    load_row(test_name == "workload" ? 0 : -1);
    apply_settings(settings_index);
  endtask

  task automatic wait_counters();
    // core counters reach the ring registers within 1 us
    repeat (150) @(negedge ring_clk);
  endtask

  task automatic check_counters(input int rx0, input int rx1, input int pairs, input int frames);
    wait_counters();
    expect_register(RX0_DROPS, rx0[7:0], 8'hFF, "rx0 packets dropped");
    expect_register(RX1_DROPS, rx1[7:0], 8'hFF, "rx1 packets dropped");
    expect_register(PAIR_DROPS, pairs[7:0], 8'hFF, "fields dropped without a partner");
    expect_register(FRAMES, frames[7:0], 8'hFF, "estimates completed");
  endtask

  function automatic longint largest_interval(input int from, input int to);
    longint largest;
    largest = 0;
    for (int e = from; e <= to; e++) begin
      if (last_cycle[e] - last_cycle[e - 1] > largest) largest = last_cycle[e] - last_cycle[e - 1];
    end
    return largest;
  endfunction

  task automatic report_figures(input int count);
    logic [7:0] iteration;
    for (int e = 1; e < count; e++) note($sformatf("estimate %0d ends %0d cycles after estimate %0d", e, last_cycle[e] - last_cycle[e - 1], e - 1));
    read_register(ITERATION_MAX, iteration);
    check(iteration != 8'h00, $sformatf("ITERATION_MAX reads %0d", iteration));
    $display("FIGURE frame_cycles %0d", largest_interval(1, count - 1));
    $display("FIGURE iteration_cycles %0d", iteration);
  endtask

  // runs

  task automatic run_frames(input int count, input bit figures);
    estimates_expected = count;
    start_up();
    configure(0);
    for (int f = 0; f < count; f++) send_both(f);
    wait_estimates(count);
    check_counters(0, 0, 0, count);
    if (figures) report_figures(count);
  endtask

  task automatic run_limits();
    estimates_expected = 5;
    start_up();
    load_quarter();
    for (int phase = 0; phase < 5; phase++) begin
      if (phase > 0) disable_when_idle();
      load_row(phase);
      apply_settings(phase);
      send_both(phase);
      wait_estimates(phase + 1);
    end
    check_counters(0, 0, 0, 5);
  endtask

  task automatic run_settings();
    logic [7:0] value;
    estimates_expected = 5;
    start_up();
    configure(0);
    for (int f = 0; f < 5; f++) send_both(f);

    // new threshold staged a byte at a time, committed two estimates later
    wait_first_bin(0);
    ring_write(THRESHOLD_LO, settings_words[1][7:0]);
    ring_drain();
    expect_register(THRESHOLD_LO, settings_words[1][7:0], 8'hFF, "staged low byte");

    wait_first_bin(1);
    ring_write(THRESHOLD_HI, settings_words[1][15:8]);
    ring_write(TABLE_SELECT, 8'h00);
    ring_write(TABLE_ADDRESS, 8'd5);
    for (int n = 0; n < 6; n++) ring_write(TABLE_DATA0 + n[7:0], 8'h5A + n[7:0]);
    ring_write(TABLE_WRITE, 8'h00);
    ring_drain();
    expect_register(ERROR, 8'h01, 8'hFF, "row table write during a frame refused");
    expect_register(TABLE_ADDRESS, 8'd5, 8'hFF, "refused write leaves the address");
    expect_register(STATUS, 8'h05, 8'h07, "enabled, busy and out of reset during a frame");
    ring_write(ERROR, 8'h00);
    ring_drain();
    expect_register(ERROR, 8'h01, 8'hFF, "writing 0 leaves the error bit");
    ring_write(ERROR, 8'h01);
    ring_write(TABLE_SELECT, 8'h01);
    ring_write(TABLE_WRITE, 8'h00);
    ring_drain();
    expect_register(ERROR, 8'h01, 8'hFF, "quarter table write during a frame refused");
    ring_write(ERROR, 8'hFF);
    ring_drain();
    expect_register(ERROR, 8'h00, 8'hFF, "error bits cleared by writing 1");

    wait_first_bin(2);
    ring_write(COMMIT, 8'h00);
    ring_write(COMMIT, 8'h00);
    ring_drain();
    read_register(ERROR, value);
    check(value == 8'h00 || value == 8'h02, $sformatf("second of two back-to-back commits accepted or refused with ERROR bit 1 (ERROR 0x%02h)", value));
    ring_write(ERROR, 8'hFF);
    wait_status(8'h01, 8'h09, "commit done during a frame");

    wait_estimates(5);
    check_counters(0, 0, 0, 5);

    // a lone frame, disabled and given a table write while its estimate is rebuilt
    estimates_expected = 6;
    send_both(5);
    wait_first_bin(5);
    ring_write(CONTROL, 8'h00);
    ring_write(COMMIT, 8'h00);
    ring_drain();
    expect_register(STATUS, 8'h05, 8'h07, "still enabled and busy while an estimate is rebuilt");
    ring_write(TABLE_SELECT, 8'h01);
    ring_write(TABLE_ADDRESS, 8'h40);
    for (int n = 0; n < 4; n++) ring_write(TABLE_DATA0 + n[7:0], 8'h3C);
    ring_write(TABLE_WRITE, 8'h00);
    ring_drain();
    expect_register(ERROR, 8'h01, 8'hFF, "quarter table write during a rebuild refused");
    expect_register(TABLE_ADDRESS, 8'h40, 8'hFF, "refused write leaves the address");
    for (int n = 0; n < 3; n++) begin
      repeat (200) @(negedge ring_clk);
      expect_register(STATUS, 8'h05, 8'h07, "still enabled and busy while an estimate is rebuilt");
    end
    ring_write(ERROR, 8'h01);
    wait_estimates(6);
    wait_status(8'h06, 8'h0F, "disabled once the estimate has left");
    table_data({16'h0, quarter_words[64]}, 4);
    ring_drain();
    expect_register(ERROR, 8'h00, 8'hFF, "table write accepted once disabled and idle");
    expect_register(TABLE_ADDRESS, 8'h41, 8'hFF, "accepted write moves the address");
    check_counters(0, 0, 0, 6);
  endtask

  // a commit that reaches the core after the pursuit of a lone frame has begun waits for the next frame
  task automatic run_commit();
    estimates_expected = 2;
    start_up();
    configure(0);
    send_both(0);
    while (packets_done[0] < 2 || packets_done[1] < 2) @(negedge clk);

    // a channel takes about 5,700 cycles in the correlator, so the commit arrives while channel 1 or 2 is correlated
    repeat (12000) @(negedge clk);
    ring_write(TAP_SHIFT, {4'h0, settings_words[1][27:24]});
    ring_write(COMMIT, 8'h00);
    ring_drain();
    expect_register(STATUS, 8'h05, 8'h07, "enabled and busy while a frame is correlated");
    wait_estimates(1);
    wait_status(8'h07, 8'h0F, "idle after the estimate");
    send_both(1);
    wait_estimates(2);
    check_counters(0, 0, 0, 2);
  endtask

  task automatic run_capture();
    estimates_expected = 6;
    start_up();
    configure(0);

    // rx0: f0, early tlast, f1, f2, f3 (loses its partner), f4, f5 (loses its partner), f6
    // rx1: f0, f1, late tlast, f2, f3 without tlast, next packet, f4, f6
    for (int p = 0; p <= 4; p++) send(0, p);
    for (int p = 0; p <= 5; p++) send(1, p);
    send(0, 5, 1, 1500);
    send(1, 6, 1, 1500);
    send(0, 6);
    send(0, 7, 2, 1500);
    send(1, 7, 2, 1500);
    wait_estimates(5);
    check_counters(1, 2, 2, 5);

    // disabled at beat 0: taken, discarded and not counted
    disable_when_idle();
    send_both(8);
    while (packets_done[0] < 10 || packets_done[1] < 10) @(negedge clk);
    repeat (3000) @(negedge clk);
    check(estimate_index == 5, "no estimate from packets taken while disabled");
    apply_settings(0);
    send_both(9);
    wait_estimates(6);
    check_counters(1, 2, 2, 6);

    // tlast on beat 0 while enabled: dropped and counted, the next packet taken
    estimates_expected = 8;
    send_both(10);
    send_both(11);
    wait_estimates(7);
    check_counters(2, 3, 2, 7);

    // tlast on beat 0 while disabled: discarded, not counted, nothing skipped
    disable_when_idle();
    send_both(12);
    while (packets_done[0] < 14 || packets_done[1] < 14) @(negedge clk);
    apply_settings(0);
    send_both(13);
    wait_estimates(8);
    check_counters(2, 3, 2, 8);
  endtask

  task automatic run_backpressure();
    longint steady;
    longint interval;
    estimates_expected = 7;
    start_up();
    configure(0);
    for (int f = 0; f < 7; f++) send_both(f);
    wait_estimates(3);
    ready_mode = 1;
    wait_estimates(5);
    ready_mode = 2;
    wait_estimates(7);
    ready_mode = 0;
    steady = last_cycle[2] - first_cycle[2];
    for (int e = 1; e < 7; e++) begin
      note($sformatf("estimate %0d leaves in %0d cycles and ends %0d cycles after estimate %0d",
                     e, last_cycle[e] - first_cycle[e], last_cycle[e] - last_cycle[e - 1], e - 1));
    end
    for (int e = 3; e <= 4; e++) begin
      interval = last_cycle[e] - first_cycle[e];
      check(interval <= steady + 64 && interval >= steady - 64,
            $sformatf("eq_ready 8 of 32 cycles costs nothing: estimate %0d leaves in %0d cycles against %0d", e, interval, steady));
      interval = last_cycle[e] - last_cycle[e - 1];
      check(interval <= last_cycle[2] - last_cycle[1] + 64,
            $sformatf("eq_ready 8 of 32 cycles leaves the frame interval at %0d", interval));
    end
    interval = last_cycle[6] - last_cycle[5];
    check(interval >= 20480, $sformatf("eq_ready 1 of 40 cycles stretches the interval to %0d, at least 20480", interval));
    check_counters(0, 0, 0, 7);
  endtask

  // ring reset of reset_cycles cycles from byte reset_at, with bytes passing during and after it
  function automatic int ring_reset_packet(input logic [7:0] bytes [$], input int reset_at, input int reset_cycles);
    int index;
    index = ring_pushed;
    foreach (bytes[i]) begin
      ring_push(ENTRY_VALID | int'(bytes[i]) | ((i >= reset_at && i < reset_at + reset_cycles) ? 0 : ENTRY_RESET_HIGH) | (i == 0 ? ENTRY_TAG : 0));
    end
    for (int i = bytes.size(); i < reset_at + reset_cycles; i++) ring_push(0);
    if (reset_at + reset_cycles < bytes.size()) ring_push(ENTRY_RESET_HIGH);
    return index;
  endfunction

  function automatic void ring_reset(input int reset_cycles);
    repeat (reset_cycles) ring_push(0);
  endfunction

  task automatic packet_outcome_check(input int index, input int want_a, input int want_b, input string what);
    int first;
    int outcome;
    ring_wait_tag(index, first);
    ring_wait_cycle(first + 40);
    outcome = packet_outcome.exists(first) ? packet_outcome[first] : 3;
    check(outcome == want_a || outcome == want_b,
          $sformatf("%s: %s", what, outcome == 0 ? "forwarded whole" : (outcome == 1 ? "nothing forwarded from the reset on" : "forwarded wrongly")));
  endtask

  task automatic run_ring();
    logic [7:0] value;
    logic [7:0] error;
    int index;
    int first_after;
    estimates_expected = 3;
    start_up();

    // reset values, read and write
    expect_register(CONTROL, 8'h00);
    expect_register(THRESHOLD_LO, 8'h00);
    expect_register(THRESHOLD_HI, 8'h00);
    expect_register(ITERATION_CAP, 8'h18);
    expect_register(TAP_SHIFT, 8'h0B);
    expect_register(STATUS, 8'h06, 8'h1F, "disabled, idle, out of reset");
    expect_register(ERROR, 8'h00);
    expect_register(TABLE_SELECT, 8'h00);
    expect_register(TABLE_ADDRESS, 8'h00);
    for (int n = 0; n < 6; n++) expect_register(TABLE_DATA0 + n[7:0], 8'h00);
    for (int a = int'(RX0_DROPS); a <= int'(RING_DROPS); a++) expect_register(a[7:0], 8'h00);
    expect_register(8'h18, 8'h00, 8'hFF, "unlisted");
    expect_register(8'hC1, 8'h00, 8'hFF, "unlisted");
    ring_write(CONTROL, 8'h01);
    ring_write(THRESHOLD_LO, 8'hA5);
    ring_write(THRESHOLD_HI, 8'h5A);
    ring_write(ITERATION_CAP, 8'h07);
    ring_write(TAP_SHIFT, 8'h03);
    ring_write(TABLE_SELECT, 8'h01);
    ring_write(TABLE_ADDRESS, 8'h3C);
    for (int n = 0; n < 6; n++) ring_write(TABLE_DATA0 + n[7:0], 8'h11 * (n[7:0] + 1));
    ring_write(ID, 8'h00);
    ring_write(8'h18, 8'h77);
    ring_drain();
    expect_register(CONTROL, 8'h01);
    expect_register(THRESHOLD_LO, 8'hA5);
    expect_register(THRESHOLD_HI, 8'h5A);
    expect_register(ITERATION_CAP, 8'h07, 8'h1F);
    expect_register(TAP_SHIFT, 8'h03, 8'h0F);
    expect_register(TABLE_SELECT, 8'h01, 8'h01);
    expect_register(TABLE_ADDRESS, 8'h3C);
    for (int n = 0; n < 6; n++) expect_register(TABLE_DATA0 + n[7:0], 8'h11 * (n[7:0] + 1));
    expect_register(ID, 8'hC5, 8'hFF, "after a write");
    expect_register(8'h18, 8'h00, 8'hFF, "unlisted after a write");
    expect_register(STATUS, 8'h06, 8'h0F, "staged enable is not active");

    // malformed packets for this node are counted, others pass
    void'(ring_packet('{8'hC3, 8'h01, 8'h01}));
    void'(ring_packet('{8'hC1, 8'h02}));
    void'(ring_packet('{8'hC1, 8'h02, 8'h55, 8'h66}));
    void'(ring_packet('{8'hC2, 8'h00, 8'h00, 8'h00, 8'h00}));
    void'(ring_packet('{8'hC1}));
    void'(ring_packet('{8'hC9, 8'h02, 8'h33}));
    void'(ring_packet('{8'h31, 8'h02, 8'h77}));
    void'(ring_packet('{8'hD1, 8'h02, 8'h77}));
    void'(ring_packet('{8'h0C}));
    void'(ring_packet('{8'hB2, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66, 8'h77}));
    ring_drain();
    expect_register(THRESHOLD_LO, 8'hA5, 8'hFF, "after malformed writes");
    expect_register(RING_DROPS, ring_drops_expected[7:0], 8'hFF, "malformed packets counted");
    check(ring_drops_expected == 6, $sformatf("six malformed packets sent (%0d)", ring_drops_expected));

    // a table write while the last one crosses is either taken or refused with ERROR bit 2
    ring_write(TABLE_SELECT, 8'h00);
    ring_write(TABLE_ADDRESS, 8'h10);
    ring_write(TABLE_WRITE, 8'h00);
    ring_write(TABLE_WRITE, 8'h00);
    ring_drain();
    read_register(TABLE_ADDRESS, value);
    read_register(ERROR, error);
    check((value == 8'h12 && error == 8'h00) || (value == 8'h11 && error == 8'h04),
          $sformatf("back-to-back table writes: TABLE_ADDRESS 0x%02h, ERROR 0x%02h", value, error));
    ring_write(ERROR, 8'h07);

    configure(0);
    for (int f = 0; f < 3; f++) send_both(f);
    wait_first_bin(0);

    // ring reset in the middle of a passing packet, its tail after release
    index = ring_reset_packet('{8'h35, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07,
                                8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F}, 5, 6);
    packet_outcome_check(index, 1, 1, "ring reset cuts a passing packet, its tail not forwarded");
    ring_idle(4);
    ring_drain();
    expect_register(THRESHOLD_LO, 8'h00, 8'hFF, "reset value after a ring reset");
    expect_register(CONTROL, 8'h00, 8'hFF, "reset value after a ring reset");
    expect_register(TABLE_DATA0, 8'h00, 8'hFF, "reset value after a ring reset");
    expect_register(STATUS, 8'h05, 8'h05, "core keeps its settings through a ring reset");

    // write cut by a ring reset, then a write in the first cycle after release
    index = ring_reset_packet('{8'hC1, 8'h03, 8'h44}, 1, 6);
    first_after = ring_packet('{8'hC1, 8'h02, 8'h5A}, 1'b1);
    packet_outcome_check(index, 1, 1, "write cut by a ring reset");
    packet_outcome_check(first_after, 1, 1, "write in the first cycle after ring reset release");
    ring_drain();
    expect_register(THRESHOLD_HI, 8'h00, 8'hFF, "cut write not taken");
    expect_register(THRESHOLD_LO, 8'h00, 8'hFF, "write in the first cycle after release not taken");

    // another node's packet in the first cycle after release
    ring_reset(5);
    index = ring_packet('{8'h35, 8'h10, 8'h20, 8'h30}, 1'b1);
    packet_outcome_check(index, 1, 1, "other node's packet in the first cycle after release not forwarded");

    // packets after 1 to 6 idle cycles: never partly taken, taken from 5 on
    for (int gap = 1; gap <= 6; gap++) begin
      ring_reset(5);
      ring_idle(gap);
      index = ring_packet('{8'hC1, TABLE_DATA0, gap[7:0]}, 1'b1);
      packet_outcome_check(index, 0, gap >= 5 ? 0 : 1, $sformatf("write %0d idle cycles after ring reset release", gap));
      ring_drain();
      read_register(TABLE_DATA0, value);
      check(gap >= 5 ? value == gap[7:0] : (value == gap[7:0] || value == 8'h00),
            $sformatf("TABLE_DATA0 reads 0x%02h after a write %0d idle cycles after release", value, gap));
    end

    // error bits are cleared by writing ones
    ring_write(TABLE_WRITE, 8'h00);
    ring_drain();
    expect_register(ERROR, 8'h01, 8'hFF, "table write while enabled refused");
    ring_write(ERROR, 8'h00);
    ring_drain();
    expect_register(ERROR, 8'h01, 8'hFF, "writing 0 leaves the bit");
    ring_write(ERROR, 8'h01);
    ring_drain();
    expect_register(ERROR, 8'h00, 8'hFF, "writing 1 clears the bit");
    ring_drops_expected = 0;
    void'(ring_packet('{8'hC7, 8'h00, 8'h00}));
    ring_drain();
    expect_register(RING_DROPS, 8'h01, 8'hFF, "counted from zero after a ring reset");

    wait_estimates(3);
    expect_register(STATUS, 8'h05, 8'h05, "core still enabled");
    check_counters(0, 0, 0, 3);
  endtask

  // other-node traffic and reads while the core resets
  bit background_on = 1'b0;
  int background_reads = 0;
  int background_errors = 0;

  initial begin
    forever begin
      wait (background_on);
      background_traffic();
    end
  end

  task automatic background_traffic();
    logic [7:0] value;
    int n;
    n = 0;
    while (background_on) begin
      void'(ring_packet('{8'h40 + n[7:0], 8'h01, 8'h02, 8'h03, n[7:0]}));
      read_register(CONTROL, value);
      if (value !== 8'h01) background_errors++;
      read_register(TAP_SHIFT, value);
      if (value !== {4'h0, settings_words[0][27:24]}) background_errors++;
      read_register(ITERATION_CAP, value);
      if (value !== {3'h0, settings_words[0][20:16]}) background_errors++;
      background_reads += 3;
      n++;
    end
  endtask

  // a commit that the core cannot take, with STATUS read back to back behind it so that a busy crossing is seen
  task automatic refused_commit(input bit at_release, input string what);
    int commit_index;
    int read_index [3];
    int header_cycle;
    logic [7:0] value [3];
    commit_index = ring_packet('{8'hC1, COMMIT, 8'h00}, 1'b1);
    foreach (read_index[n]) read_index[n] = ring_packet('{8'hC2, STATUS, 8'h00}, 1'b1);
    ring_wait_tag(commit_index, header_cycle);

    // release after the data byte, so the commit ends before the ready flag has crossed to the ring
    if (at_release) begin
      ring_wait_cycle(header_cycle + 2);
      core_reset_release();
    end

    foreach (read_index[n]) ring_read_reply(read_index[n], STATUS, value[n]);
    check(value[0][3] === 1'b0 && value[1][3] === 1'b0 && value[2][3] === 1'b0,
          $sformatf("commit %s refused, STATUS bit 3 low 2 to 10 ring cycles after it (STATUS 0x%02h 0x%02h 0x%02h)",
                    what, value[0], value[1], value[2]));
    ring_drain();
    expect_register(ERROR, 8'h08, 8'hFF, {"commit ", what, " refused with ERROR bit 3"});
  endtask

  task automatic run_reset();
    estimates_expected = 3;
    start_up();
    configure(0);
    send_both(0);
    send_both(1);

    // core reset while an estimate leaves and the ring is busy
    // eq_ready is slowed first, so the reset finds the buffer full and an odd bin waiting at the port
    while (!(estimate_index == 0 && estimate_bin >= 190)) @(negedge clk);
    ready_mode = 2;
    while (!(estimate_index == 0 && estimate_bin >= 201)) @(negedge clk);
    background_on = 1'b1;
    core_reset_assert();
    check(eq_valid === 1'b1 && !eq_ready, $sformatf("bin k=%0d waits for eq_ready as rst_n falls", estimate_bin - 256));
    repeat (150) @(negedge ring_clk);
    ready_mode = 0;
    check(cut_count == 1 && estimate_index == 1 && estimate_bin == 0,
          $sformatf("estimate 0 cut by core reset after %0d bins, eq_valid low since", cut_bins));
    expect_register(STATUS, 8'h00, 8'h05, "disabled and in reset");
    ring_write(TABLE_SELECT, 8'h00);
    ring_write(TABLE_ADDRESS, 8'd7);
    ring_write(TABLE_WRITE, 8'h00);
    ring_drain();
    expect_register(ERROR, 8'h01, 8'hFF, "table write during core reset refused");
    expect_register(TABLE_ADDRESS, 8'd7, 8'hFF, "refused write leaves the address");
    ring_write(ERROR, 8'h01);

    // commit during core reset refused, ERROR bit 3 cleared by writing 1 to it alone
    stage_settings(1);
    ring_drain();
    refused_commit(1'b0, "during core reset");
    expect_register(STATUS, 8'h00, 8'h0D, "disabled and in reset after a refused commit");
    ring_write(ERROR, 8'h07);
    ring_drain();
    expect_register(ERROR, 8'h08, 8'hFF, "writing 1 to bits 0 to 2 leaves bit 3");
    ring_write(ERROR, 8'h08);
    ring_drain();
    expect_register(ERROR, 8'h00, 8'hFF, "writing 1 to bit 3 clears it");
    send_both(2);
    repeat (50) @(negedge ring_clk);
    check(packets_done[0] == 3 && packets_done[1] == 3 && reset_violations == 0, "no beat taken and no bin sent in core reset");
    background_on = 1'b0;

    // commit that ends just after rst_n rises, while STATUS bit 2 is still low
    refused_commit(1'b1, "as the core reset ends");
    ring_write(ERROR, 8'h08);
    check(background_errors == 0 && background_reads > 0,
          $sformatf("ring forwards and keeps its registers while the core resets (%0d of %0d reads wrong)", background_errors, background_reads));

    // the field presented in the first cycle after release is discarded
    wait_counters();
    expect_register(STATUS, 8'h04, 8'h05, "disabled after core reset, refused commits not taken");
    check(packets_done[0] == 4 && packets_done[1] == 4, "packets after core reset taken");
    check_counters(0, 0, 0, 0);
    expect_register(ITERATION_MAX, 8'h00, 8'hFF, "cleared by core reset");
    check(estimate_index == 1 && estimate_bin == 0, "no bin leaves after core reset before a commit");
    ring_write(COMMIT, 8'h00);
    ring_drain();
    expect_register(ERROR, 8'h00, 8'hFF, "commit out of reset accepted");
    wait_status(8'h05, 8'h0D, "enabled by a commit after core reset");
    send_both(3);
    wait_estimates(2);
    check(bins_wrong[1] == 0, $sformatf("estimate after the cut starts at bin k=-256 and is whole, eq_last on bin 255 alone (%0d bins wrong)", bins_wrong[1]));

    // core reset released in the middle of a packet, commit while it is discarded
    send_both(4);
    while (!(packet_active[0] == 4 && packet_beat[0] >= 100)) @(negedge clk);
    core_reset_assert();
    beat_spacing = 8;
    repeat (300) @(negedge clk);
    core_reset_release();
    wait_status(8'h04, 8'h04, "out of reset before the commit");
    ring_write(COMMIT, 8'h00);
    send_both(5);
    while (packets_done[0] < 6) @(negedge clk);
    beat_spacing = 0;
    wait_estimates(3);
    check(reset_violations == 0, $sformatf("rx tready and eq_valid low in core reset (%0d cycles wrong)", reset_violations));
    check_counters(0, 0, 0, 1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": run_frames(6, 1'b1);
      "cap": run_frames(3, 1'b1);
      "lags": run_frames(5, 1'b0);
      "range": run_frames(4, 1'b0);
      "limits": run_limits();
      "settings": run_settings();
      "capture": run_capture();
      "backpressure": run_backpressure();
      "ring": run_ring();
      "reset": run_reset();
      "commit": run_commit();
      default: check(1'b0, {"unknown test ", test_name});
    endcase
  endtask

  // watchdog and end of run
  bit run_finished = 1'b0;

  initial begin
    wait (case_loaded);
    run_test();
    run_finished = 1'b1;
  end

  initial begin
    rx_tvalid = '{1'b0, 1'b0};
    rx_tlast = '{1'b0, 1'b0};
    rx_tdata = '{96'd0, 96'd0};
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    for (int c = 0; c < HISTORY; c++) begin
      in_valid[c] = 1'b0;
      in_reset[c] = 1'b0;
      in_data[c] = 8'h00;
      out_valid[c] = 1'b0;
      out_data[c] = 8'h00;
    end
    for (int n = 0; n < 6; n++) data_shadow[n] = 8'h00;
    load_case();
    case_loaded = 1'b1;
    fork
      wait (run_finished);
      #1ms;
    join_any
    if (!run_finished) check(1'b0, $sformatf("watchdog: run %s stopped after %0d of %0d estimates", test_name, estimate_index, estimates_expected));
    repeat (20) @(negedge ring_clk);
    check(estimate_index == estimates_expected, $sformatf("%0d of %0d estimates received", estimate_index, estimates_expected));
    check(ring_errors == 0, $sformatf("ring forwarding (%0d packets or bytes wrong)", ring_errors));
    check(reset_violations == 0, "rx tready and eq_valid low in core reset");
    $display("run %s: %0d checks, %0d failed, %0.1f us simulated", test_name, checks, failures, $realtime / 1000.0);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d of %0d checks", failures, checks);
    $finish;
  end

endmodule
