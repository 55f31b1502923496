// R/z smoothing of the phi stream over three rotating line buffers.
module hsu_rz
  import hsu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // phi stream
  input  logic                      phi_valid,
  input  logic [ROW_BITS-1:0]       phi_row,
  input  logic [3:0]                phi_column,
  input  logic [BIN_BITS*LANES-1:0] phi_data,
  input  logic                      phi_first,
  input  logic                      phi_marker,

  // r/z stream, tagged with the histogram row of the beat
  output logic                      rz_valid,
  output logic [ROW_BITS-1:0]       rz_row,
  output logic [3:0]                rz_column,
  output logic                      rz_first,
  output logic                      rz_marker,
  output logic [BIN_BITS*LANES-1:0] rz_data,    // r/z row rz_row - 1
  output logic [BIN_BITS*LANES-1:0] rz_tail     // r/z row 35, during histogram row 35
);

  logic data_beat;

  assign data_beat = phi_valid & ~phi_marker;

  // LINE BUFFERS
  // Rows q - 1 and q - 2 come back while row q streams in.
  logic [BIN_BITS*LANES-1:0] near_data;
  logic [BIN_BITS*LANES-1:0] far_data;

  hsu_line_buffers #(
    .ROW_SHIFT   (0),
    .LAST_STORED (ROWS - 2)
  ) lines (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (data_beat),
    .in_row    (phi_row),
    .in_column (phi_column),
    .in_data   (phi_data),
    .near_data (near_data),
    .far_data  (far_data)
  );

  // R/Z SUM
  // One carry-save level, then a single carry-propagate add with the rounding constant.
  logic [BIN_BITS*LANES-1:0] main_sum;
  logic [BIN_BITS*LANES-1:0] tail_sum;

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [BIN_BITS+1:0] above;
    logic [BIN_BITS+1:0] middle;
    logic [BIN_BITS+1:0] below;
    logic [BIN_BITS+1:0] partial;
    logic [BIN_BITS+1:0] carry;

    assign above = (BIN_BITS + 2)'(far_data[BIN_BITS*l +: BIN_BITS]);
    assign middle = (BIN_BITS + 2)'(near_data[BIN_BITS*l +: BIN_BITS]);
    assign below = (BIN_BITS + 2)'(phi_data[BIN_BITS*l +: BIN_BITS]);
    assign partial = above ^ (middle << 1) ^ below;
    assign carry = ((above & (middle << 1)) | (above & below) | ((middle << 1) & below)) << 1;
    assign main_sum[BIN_BITS*l +: BIN_BITS] = BIN_BITS'((partial + carry + (BIN_BITS + 2)'(2)) >> 2);
    assign tail_sum[BIN_BITS*l +: BIN_BITS] = BIN_BITS'((middle + (below << 1) + (BIN_BITS + 2)'(2)) >> 2);
  end

  // OUTPUT REGISTERS
  logic                      valid_q;
  logic                      first_q;
  logic                      marker_q;
  logic [ROW_BITS-1:0]       row_q;
  logic [3:0]                column_q;
  logic [BIN_BITS*LANES-1:0] data_q;
  logic [BIN_BITS*LANES-1:0] tail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      first_q <= 1'b0;
      marker_q <= 1'b0;
    end else begin
      valid_q <= data_beat;
      first_q <= data_beat & phi_first;
      marker_q <= phi_marker;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= phi_row;
    column_q <= phi_column;
    data_q <= main_sum;
  end

  // The row 35 sum is loaded only in the last row, through its own clock gate.
  logic tail_clk;

  hsu_icg tail_gate (
    .clk         (clk),
    .enable      ((data_beat & (phi_row == ROW_BITS'(ROWS - 1))) | rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk)
    tail_q <= tail_sum;

  assign rz_valid = valid_q;
  assign rz_row = row_q;
  assign rz_column = column_q;
  assign rz_first = first_q;
  assign rz_marker = marker_q;
  assign rz_data = data_q;
  assign rz_tail = tail_q;

endmodule
