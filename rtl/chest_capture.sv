module chest_capture (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic [95:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready,
  output logic        ram_write,
  output logic [7:0]  ram_address,
  output logic [95:0] ram_data,
  output logic        full,
  output logic        done,
  output logic        busy,
  output logic        drop,
  input  logic        release_field
);

  // busy is high while a packet goes into the SRAM, and no flag is set at a packet boundary
  logic       discarding;
  logic       skipping;
  logic [7:0] beat;
  logic       transfer;
  logic       take;

  assign transfer = tvalid & tready;
  assign take = transfer & (busy | (~discarding & ~skipping & enable));

  always_ff @(posedge clk) begin
    if (reset) begin
      tready <= 1'b0;
      discarding <= 1'b1;
      skipping <= 1'b0;
      busy <= 1'b0;
      full <= 1'b0;
      beat <= 8'd0;
      done <= 1'b0;
      drop <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      tready <= 1'b1;
      done <= 1'b0;
      drop <= 1'b0;
      ram_write <= take;

      if (full) begin
        tready <= release_field;
        full <= ~release_field;
      end else if (transfer) begin
        if (discarding | skipping) begin
          if (tlast) begin
            discarding <= 1'b0;
            skipping <= 1'b0;
          end
        end else if (busy) begin
          beat <= beat + 8'd1;
          if (tlast) begin
            busy <= 1'b0;
            if (beat == 8'd255) begin
              done <= 1'b1;
              full <= 1'b1;
              tready <= 1'b0;
            end else begin
              drop <= 1'b1;
            end
          end else if (beat == 8'd255) begin
            busy <= 1'b0;
            discarding <= 1'b1;
            drop <= 1'b1;
          end
        end else if (enable) begin
          beat <= 8'd1;
          if (tlast)
            drop <= 1'b1;
          else
            busy <= 1'b1;
        end else if (!tlast) begin
          skipping <= 1'b1;
        end
      end
    end
  end

  // beat 0 is taken at a boundary, where beat holds no count
  always_ff @(posedge clk) begin
    if (take) begin
      ram_address <= busy ? beat : 8'd0;
      ram_data <= tdata;
    end
  end

endmodule
