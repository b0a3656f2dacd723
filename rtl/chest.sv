module chest #(
  parameter int LANES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [95:0]  rx0_tdata,
  input  logic         rx0_tvalid,
  input  logic         rx0_tlast,
  output logic         rx0_tready,
  input  logic [95:0]  rx1_tdata,
  input  logic         rx1_tvalid,
  input  logic         rx1_tlast,
  output logic         rx1_tready,

  output logic [127:0] eq_data,
  output logic         eq_valid,
  output logic         eq_last,
  input  logic         eq_ready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,

  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // resets
  logic core_reset;
  logic ring_reset;

  chest_reset_sync u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  chest_reset_sync u_ring_reset (
    .clk     (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  // scan chains are stitched after placement
  assign scan_out = '0;

  // active settings
  logic        active_enable;
  logic [15:0] active_threshold;
  logic [4:0]  active_cap;
  logic [3:0]  active_shift;

  // capture
  logic [1:0]  capture_write;
  logic [7:0]  capture_address [2];
  logic [95:0] capture_write_data [2];
  logic [1:0]  field_full;
  logic [1:0]  field_done;
  logic [1:0]  capture_busy;
  logic [1:0]  field_release;
  logic [1:0]  packet_drop;

  chest_capture u_capture0 (
    .clk           (clk),
    .reset         (core_reset),
    .enable        (active_enable),
    .tdata         (rx0_tdata),
    .tvalid        (rx0_tvalid),
    .tlast         (rx0_tlast),
    .tready        (rx0_tready),
    .ram_write     (capture_write[0]),
    .ram_address   (capture_address[0]),
    .ram_data      (capture_write_data[0]),
    .full          (field_full[0]),
    .done          (field_done[0]),
    .busy          (capture_busy[0]),
    .release_field (field_release[0]),
    .drop          (packet_drop[0])
  );

  chest_capture u_capture1 (
    .clk           (clk),
    .reset         (core_reset),
    .enable        (active_enable),
    .tdata         (rx1_tdata),
    .tvalid        (rx1_tvalid),
    .tlast         (rx1_tlast),
    .tready        (rx1_tready),
    .ram_write     (capture_write[1]),
    .ram_address   (capture_address[1]),
    .ram_data      (capture_write_data[1]),
    .full          (field_full[1]),
    .done          (field_done[1]),
    .busy          (capture_busy[1]),
    .release_field (field_release[1]),
    .drop          (packet_drop[1])
  );

  // capture SRAMs, written by capture and read by the correlator
  logic [1:0]   sample_read;
  logic [7:0]   sample_address;
  logic [127:0] sample_data [2];

  for (genvar index = 0; index < 2; index++) begin : g_capture_ram
    chest_sram_256x128 u_ram (
      .clk        (clk),
      .enable     (capture_write[index] | sample_read[index]),
      .write      (capture_write[index]),
      .address    (capture_write[index] ? capture_address[index] : sample_address),
      .write_data ({32'd0, capture_write_data[index]}),
      .read_data  (sample_data[index])
    );
  end

  // frame sequencing
  logic       correlator_start;
  logic       correlator_busy;
  logic       correlator_read_done;
  logic [3:0] region_filled;
  logic [3:0] region_full;
  logic       pursuit_start;
  logic [1:0] pursuit_pair;
  logic       pursuit_busy;
  logic       pursuit_done;
  logic       rebuild_start;
  logic       rebuild_busy;
  logic       frame_done;
  logic       settings_point;
  logic       core_idle;
  logic       pair_drop;

  chest_frame_control u_frame (
    .clk                  (clk),
    .reset                (core_reset),
    .field_full           (field_full),
    .field_done           (field_done),
    .capture_busy         (capture_busy),
    .field_release        (field_release),
    .pair_drop            (pair_drop),
    .correlator_start     (correlator_start),
    .correlator_busy      (correlator_busy),
    .correlator_read_done (correlator_read_done),
    .region_filled        (region_filled),
    .region_full          (region_full),
    .pursuit_start        (pursuit_start),
    .pursuit_pair         (pursuit_pair),
    .pursuit_busy         (pursuit_busy),
    .pursuit_done         (pursuit_done),
    .rebuild_start        (rebuild_start),
    .rebuild_busy         (rebuild_busy),
    .settings_point       (settings_point),
    .idle                 (core_idle)
  );

  // correlator
  logic [3:0]   correlator_write;
  logic [7:0]   correlator_address [4];
  logic [63:0]  correlator_data [4];
  logic [3:0]   bank_grant;

  chest_correlator #(
    .LANES (LANES)
  ) u_correlator (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .start          (correlator_start),
    .busy           (correlator_busy),
    .read_done      (correlator_read_done),
    .sample_read    (sample_read),
    .sample_address (sample_address),
    .sample_data0   (sample_data[0][95:0]),
    .sample_data1   (sample_data[1][95:0]),
    .region_full    (region_full),
    .region_filled  (region_filled),
    .bank_write     (correlator_write),
    .bank_address   (correlator_address),
    .bank_data      (correlator_data),
    .bank_grant     (bank_grant)
  );

  // pursuit
  logic [3:0]   pursuit_bank_enable;
  logic [3:0]   pursuit_bank_write;
  logic [7:0]   pursuit_bank_address [4];
  logic [63:0]  pursuit_bank_data [4];
  logic [63:0]  bank_read_data [4];
  logic         row_write;
  logic [4:0]   row_address;
  logic [45:0]  row_data;
  logic         tap_write;
  logic [5:0]   tap_write_address;
  logic [27:0]  tap_write_data;
  logic         iteration_valid;
  logic [7:0]   iteration_cycles;

  chest_pursuit u_pursuit (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .threshold        (active_threshold),
    .cap              (active_cap),
    .shift            (active_shift),
    .start            (pursuit_start),
    .pair             (pursuit_pair),
    .busy             (pursuit_busy),
    .done             (pursuit_done),
    .bank_enable      (pursuit_bank_enable),
    .bank_write       (pursuit_bank_write),
    .bank_address     (pursuit_bank_address),
    .bank_write_data  (pursuit_bank_data),
    .bank_read_data   (bank_read_data),
    .row_write        (row_write),
    .row_address      (row_address),
    .row_data         (row_data),
    .tap_write        (tap_write),
    .tap_address      (tap_write_address),
    .tap_data         (tap_write_data),
    .iteration_valid  (iteration_valid),
    .iteration_cycles (iteration_cycles)
  );

  // correlation banks, the pursuit has priority and the correlator waits for a free cycle
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign bank_grant[bank] = ~pursuit_bank_enable[bank];

    chest_sram_256x64 u_ram (
      .clk        (clk),
      .enable     (pursuit_bank_enable[bank] | correlator_write[bank]),
      .write      (pursuit_bank_enable[bank] ? pursuit_bank_write[bank] : 1'b1),
      .address    (pursuit_bank_enable[bank] ? pursuit_bank_address[bank] : correlator_address[bank]),
      .write_data (pursuit_bank_enable[bank] ? pursuit_bank_data[bank] : correlator_data[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  // tap store, written by the pursuit and read by the rebuild
  logic        tap_read;
  logic [5:0]  tap_read_address;
  logic [27:0] tap_read_data;

  chest_sram_64x28 u_tap_ram (
    .clk        (clk),
    .enable     (tap_write | tap_read),
    .write      (tap_write),
    .address    (tap_write ? tap_write_address : tap_read_address),
    .write_data (tap_write_data),
    .read_data  (tap_read_data)
  );

  // rebuild
  logic        quarter_write;
  logic [7:0]  quarter_address;
  logic [31:0] quarter_data;
  logic        output_empty;

  chest_rebuild u_rebuild (
    .clk             (clk),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .start           (rebuild_start),
    .busy            (rebuild_busy),
    .empty           (output_empty),
    .frame_done      (frame_done),
    .tap_read        (tap_read),
    .tap_address     (tap_read_address),
    .tap_data        (tap_read_data),
    .quarter_write   (quarter_write),
    .quarter_address (quarter_address),
    .quarter_data    (quarter_data),
    .eq_data         (eq_data),
    .eq_valid        (eq_valid),
    .eq_last         (eq_last),
    .eq_ready        (eq_ready)
  );

  // clock domain crossings
  logic        settings_request;
  logic [25:0] settings_word;
  logic        settings_acknowledge;
  logic        table_request;
  logic [54:0] table_word;
  logic        table_acknowledge;
  logic        status_request;
  logic [39:0] status_word;
  logic        status_acknowledge;
  logic        core_enabled;
  logic        core_idle_flag;
  logic        core_ready;

  chest_core_link u_core_link (
    .clk                  (clk),
    .reset                (core_reset),
    .settings_request     (settings_request),
    .settings_word        (settings_word),
    .settings_acknowledge (settings_acknowledge),
    .table_request        (table_request),
    .table_word           (table_word),
    .table_acknowledge    (table_acknowledge),
    .status_request       (status_request),
    .status_word          (status_word),
    .status_acknowledge   (status_acknowledge),
    .settings_point       (settings_point),
    .idle                 (core_idle & output_empty),
    .active_enable        (active_enable),
    .active_threshold     (active_threshold),
    .active_cap           (active_cap),
    .active_shift         (active_shift),
    .row_write            (row_write),
    .row_address          (row_address),
    .row_data             (row_data),
    .quarter_write        (quarter_write),
    .quarter_address      (quarter_address),
    .quarter_data         (quarter_data),
    .packet_drop          (packet_drop),
    .pair_drop            (pair_drop),
    .frame_done           (frame_done),
    .iteration_valid      (iteration_valid),
    .iteration_cycles     (iteration_cycles),
    .core_enabled         (core_enabled),
    .core_idle            (core_idle_flag),
    .core_ready           (core_ready)
  );

  chest_ring u_ring (
    .ring_clk             (ring_clk),
    .ring_reset           (ring_reset),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .settings_request     (settings_request),
    .settings_word        (settings_word),
    .settings_acknowledge (settings_acknowledge),
    .table_request        (table_request),
    .table_word           (table_word),
    .table_acknowledge    (table_acknowledge),
    .status_request       (status_request),
    .status_word          (status_word),
    .status_acknowledge   (status_acknowledge),
    .core_enabled         (core_enabled),
    .core_idle            (core_idle_flag),
    .core_ready           (core_ready)
  );

endmodule
