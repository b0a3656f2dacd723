module chest_multiply #(
  parameter int A_WIDTH = 25,
  parameter int B_WIDTH = 24,
  parameter int SPLIT = 12,
  parameter int SLICE = 3,
  parameter int SUM_WIDTH = 48,
  parameter int SHIFT = 21
) (
  input  logic                          clk,
  input  logic signed [A_WIDTH-1:0]     a,
  input  logic signed [B_WIDTH-1:0]     b,
  input  logic [1:0]                    operation,
  output logic        [SUM_WIDTH-1:SHIFT] scaled
);

  localparam int SLICES = B_WIDTH / SLICE;
  localparam int LOW_SLICES = SPLIT / SLICE;
  localparam int PART_WIDTH = A_WIDTH + SLICE + 1;
  localparam int LOW_WIDTH = A_WIDTH + SPLIT + 1;
  localparam int HIGH_WIDTH = SUM_WIDTH - SPLIT;

  // partial products on slices of b, only the top slice is signed
  logic signed [PART_WIDTH-1:0] part [SLICES];
  logic [1:0]                   operation_part;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    logic sign;

    assign sign = (slice == SLICES - 1) ? b[B_WIDTH-1] : 1'b0;

    always_ff @(posedge clk) begin
      part[slice] <= a * $signed({sign, b[slice*SLICE +: SLICE]});
    end
  end

  always_ff @(posedge clk) begin
    operation_part <= operation;
  end

  // slices summed into the two halves of b, the high one modulo the sum width
  logic signed [LOW_WIDTH-1:0]  low_sum;
  logic signed [HIGH_WIDTH-1:0] high_sum;
  logic signed [LOW_WIDTH-1:0]  low_product;
  logic signed [HIGH_WIDTH-1:0] high_product;
  logic [1:0]                   operation_next;

  always_comb begin
    low_sum = '0;
    high_sum = '0;
    for (int slice = 0; slice < LOW_SLICES; slice++) begin
      low_sum = low_sum + (LOW_WIDTH'(part[slice]) <<< (slice * SLICE));
      high_sum = high_sum + (HIGH_WIDTH'(part[LOW_SLICES + slice]) <<< (slice * SLICE));
    end
  end

  always_ff @(posedge clk) begin
    low_product <= low_sum;
    high_product <= high_sum;
    operation_next <= operation_part;
  end

  // operation 0 starts a sum, 1 adds to it and keeps the old sum, 2 subtracts from the kept sum
  logic [SUM_WIDTH-1:0] sum;
  logic [SUM_WIDTH-1:0] kept;
  logic                 subtract;
  logic [SUM_WIDTH-1:0] low_term;
  logic [SUM_WIDTH-1:0] high_term;
  logic [SUM_WIDTH-1:0] base;

  // a subtraction inverts both halves and adds two
  assign subtract = operation_next[1];
  assign low_term = {{(SUM_WIDTH-LOW_WIDTH){low_product[LOW_WIDTH-1]}}, low_product} ^ {SUM_WIDTH{subtract}};
  assign high_term = {high_product, {SPLIT{1'b0}}} ^ {SUM_WIDTH{subtract}};

  always_comb begin
    case (operation_next)
      2'd1: base = sum;
      2'd2: base = kept;
      default: base = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    sum <= base + high_term + low_term + {{(SUM_WIDTH-2){1'b0}}, subtract, 1'b0};
    if (operation_next == 2'd1)
      kept <= sum;
  end

  // scaled by 2^-SHIFT, rounding down
  assign scaled = sum[SUM_WIDTH-1:SHIFT];

endmodule
