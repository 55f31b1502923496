// Lane array: window wrap, per-row table decode and LANES phi lanes.
module hsu_lanes
  import hsu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // beat tags from the reader, one edge ahead of the read
  input  logic                        read_valid,
  input  logic                        read_marker,
  input  logic [ROW_BITS-1:0]         read_row,
  input  logic [3:0]                  read_column,

  // store bus, two edges after the read
  input  logic [BIN_BITS*LANES-1:0]   store_data,

  // active tables
  input  logic [ROWS*3-1:0]           width_table,
  input  logic [WIDTHS*NORM_BITS-1:0] norm_table,

  // phi stream
  output logic                        phi_valid,
  output logic [ROW_BITS-1:0]         phi_row,
  output logic [3:0]                  phi_column,
  output logic [BIN_BITS*LANES-1:0]   phi_data,
  output logic                        phi_first,
  output logic                        phi_marker
);

  localparam logic [3:0] LAST_COLUMN = 4'(LANE_CYCLES - 1);

  // Beat tags run beside the data, one register per edge from the read (a) to
  // the phi output (i). Stage c lines up with the store bus, d with the window
  // registers, e and f with kernel stages 1 and 2, g with the sum register and
  // h with kernel stage 3.
  localparam int STAGES = 8;

  logic                valid_q [STAGES];
  logic                marker_q [STAGES];
  logic [ROW_BITS-1:0] row_q [STAGES];
  logic [3:0]          column_q [STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        valid_q[s] <= 1'b0;
        marker_q[s] <= 1'b0;
      end
    end else begin
      valid_q[0] <= read_valid;
      marker_q[0] <= read_marker;
      for (int s = 1; s < STAGES; s++) begin
        valid_q[s] <= valid_q[s-1];
        marker_q[s] <= marker_q[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    row_q[0] <= read_row;
    column_q[0] <= read_column;
    for (int s = 1; s < STAGES; s++) begin
      row_q[s] <= row_q[s-1];
      column_q[s] <= column_q[s-1];
    end
  end

  // ROW CONSTANTS
  // The active tables change at the read start of the next event while the
  // last beats of this one are still in flight. Width and normalization are
  // therefore looked up at the first beat of each row, in the edge after its
  // read, and held for the rest of the row.
  logic [2:0]           row_width_q [2];
  logic [NORM_BITS-1:0] row_norm_q [4];

  always_ff @(posedge clk) begin
    if (valid_q[0] && column_q[0] == '0) begin
      row_width_q[0] <= width_table[3*row_q[0] +: 3];
    end
    if (valid_q[1] && column_q[1] == '0) begin
      row_norm_q[0] <= norm_table[NORM_BITS*row_width_q[0] +: NORM_BITS];
    end
    row_width_q[1] <= row_width_q[0];
    row_norm_q[1] <= row_norm_q[0];
    row_norm_q[2] <= row_norm_q[1];
    row_norm_q[3] <= row_norm_q[2];
  end

  // COLUMN CLOCK ENABLE
  // A column loads from the window edge to the output edge of each beat. Reset
  // opens every gate.
  logic column_enable;

  assign column_enable = valid_q[2] || valid_q[3] || valid_q[4] || valid_q[5] || valid_q[6] || valid_q[7] || rst;

  // LANE COLUMNS
  logic [BIN_BITS-1:0] current_bin [LANES];
  logic [BIN_BITS-1:0] previous_bin [LANES];

  for (genvar l = 0; l < LANES; l++) begin : column
    logic                  column_clk;
    logic [TAPS*BIN_BITS-1:0] taps;

    hsu_icg u_gate (
      .clk         (clk),
      .enable      (column_enable),
      .test_enable (scan_en),
      .gated_clk   (column_clk)
    );

    // Window wrap: tap j of lane l reads bin l + j - 6 of the beat before,
    // the current beat or the beat after, which sits on the store bus.
    for (genvar j = 0; j < TAPS; j++) begin : tap
      localparam int POSITION = l + j - MAX_WIDTH;

      if (POSITION < 0) begin : word_before
        assign taps[j*BIN_BITS +: BIN_BITS] = previous_bin[POSITION+LANES];
      end else if (POSITION < LANES) begin : word_same
        assign taps[j*BIN_BITS +: BIN_BITS] = current_bin[POSITION];
      end else begin : word_after
        assign taps[j*BIN_BITS +: BIN_BITS] = store_data[(POSITION-LANES)*BIN_BITS +: BIN_BITS];
      end
    end

    hsu_lane #(
      .LANE (l)
    ) u_lane (
      .clk          (column_clk),
      .next_bin     (store_data[l*BIN_BITS +: BIN_BITS]),
      .current_bin  (current_bin[l]),
      .previous_bin (previous_bin[l]),
      .taps         (taps),
      .width        (row_width_q[1]),
      .first_column (column_q[2] == '0),
      .last_column  (column_q[2] == LAST_COLUMN),
      .norm         (row_norm_q[3]),
      .phi_bin      (phi_data[l*BIN_BITS +: BIN_BITS])
    );
  end

  // PHI STREAM TAGS
  logic                phi_valid_q;
  logic                phi_marker_q;
  logic                phi_first_q;
  logic [ROW_BITS-1:0] phi_row_q;
  logic [3:0]          phi_column_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phi_valid_q <= 1'b0;
      phi_marker_q <= 1'b0;
      phi_first_q <= 1'b0;
    end else begin
      phi_valid_q <= valid_q[STAGES-1];
      phi_marker_q <= marker_q[STAGES-1];
      phi_first_q <= valid_q[STAGES-1] && row_q[STAGES-1] == '0 && column_q[STAGES-1] == '0;
    end
  end

  always_ff @(posedge clk) begin
    phi_row_q <= row_q[STAGES-1];
    phi_column_q <= column_q[STAGES-1];
  end

  assign phi_valid = phi_valid_q;
  assign phi_marker = phi_marker_q;
  assign phi_first = phi_first_q;
  assign phi_row = phi_row_q;
  assign phi_column = phi_column_q;

endmodule
