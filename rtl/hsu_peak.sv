// 3x3 maximum search against the row threshold, three rows side by side in the last row.
module hsu_peak
  import hsu_pkg::*;
#(
  localparam int ROW_SLOTS = (LANES + 1) / 2,      // maxima of one row in one step
  localparam int COUNT_BITS = $clog2(ROW_SLOTS + 1),
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // r/z stream
  input  logic                      rz_valid,
  input  logic [ROW_BITS-1:0]       rz_row,
  input  logic [3:0]                rz_column,
  input  logic                      rz_first,
  input  logic                      rz_marker,
  input  logic [BIN_BITS*LANES-1:0] rz_data,
  input  logic [BIN_BITS*LANES-1:0] rz_tail,

  // active thresholds, loaded by the register block at peak_start
  input  logic [ROWS*BIN_BITS-1:0]  threshold_table,
  output logic                      peak_start,

  // maxima of one step, by row group (row peak_row, then 34 and 35 in the last row)
  output logic                                           peak_last,     // last step of an event
  output logic                                           peak_marker,   // marker beat of a dropped event
  output logic [ROW_BITS-1:0]                            peak_row,
  output logic [3:0]                                     peak_column,
  output logic [2:0][COUNT_BITS-1:0]                     peak_count,
  output logic [2:0][ROW_SLOTS-1:0][LANE_BITS-1:0]       peak_lane,
  output logic [2:0][ROW_SLOTS-1:0][BIN_BITS-1:0]        peak_energy
);

  localparam int LAST_COLUMN = LANE_CYCLES - 1;
  localparam int GROUPS = 3;  // decided rows: q - 2 always, 34 and 35 in row 35
  localparam int WINDOW_ROWS = 4;  // r/z rows q - 3, q - 2, q - 1 and 35

  // LINE BUFFERS
  // R/z rows q - 2 and q - 3 come back while r/z row q - 1 streams in.
  logic [BIN_BITS*LANES-1:0] near_data;
  logic [BIN_BITS*LANES-1:0] far_data;

  hsu_line_buffers #(
    .ROW_SHIFT   (1),
    .LAST_STORED (ROWS - 3)
  ) lines (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (rz_valid),
    .in_row    (rz_row),
    .in_column (rz_column),
    .in_data   (rz_data),
    .near_data (near_data),
    .far_data  (far_data)
  );

  // WINDOW
  // Index 0 is the last lane of the previous column. It is cleared after the last column and
  // after an idle edge, so the next beat starts its row against zero.
  logic [WINDOW_ROWS-1:0][LANES:0][BIN_BITS-1:0] window;
  logic [WINDOW_ROWS-1:0][BIN_BITS-1:0]          left_q;

  for (genvar l = 0; l < LANES; l++) begin : lane
    assign window[0][l+1] = far_data[BIN_BITS*l +: BIN_BITS];
    assign window[1][l+1] = near_data[BIN_BITS*l +: BIN_BITS];
    assign window[2][l+1] = rz_data[BIN_BITS*l +: BIN_BITS];
    assign window[3][l+1] = rz_tail[BIN_BITS*l +: BIN_BITS];
  end

  for (genvar k = 0; k < WINDOW_ROWS; k++) begin : edge_lane
    assign window[k][0] = left_q[k];

    always_ff @(posedge clk)
      left_q[k] <= window[k][LANES] & {BIN_BITS{rz_valid & (rz_column != 4'(LAST_COLUMN))}};
  end

  // ROW THRESHOLD
  // Decoded one beat early. The next beat is in the same row, or in the next row after the
  // last column. Both candidates are picked by AND-OR from decodes of the registered row, so
  // no adder or priority chain sits ahead of the 36-way select.
  logic [BIN_BITS-1:0] threshold_same;
  logic [BIN_BITS-1:0] threshold_next;
  logic [BIN_BITS-1:0] threshold_q;

  always_comb begin
    threshold_same = '0;
    threshold_next = '0;
    for (int r = 0; r < ROWS; r++) begin
      threshold_same |= threshold_table[BIN_BITS*r +: BIN_BITS] & {BIN_BITS{rz_row == ROW_BITS'(r + 2)}};
      threshold_next |= threshold_table[BIN_BITS*r +: BIN_BITS] & {BIN_BITS{rz_row == ROW_BITS'(r + 1)}};
    end
  end

  always_ff @(posedge clk)
    threshold_q <= rz_column == 4'(LAST_COLUMN) ? threshold_next : threshold_same;

  logic [GROUPS-1:0][BIN_BITS-1:0] threshold;

  assign threshold[0] = threshold_q;
  assign threshold[1] = threshold_table[BIN_BITS*(ROWS-2) +: BIN_BITS];
  assign threshold[2] = threshold_table[BIN_BITS*(ROWS-1) +: BIN_BITS];

  // COMPARATORS
  // Each pair of neighbours has one comparator, and the later bin of the pair uses its inverse.
  logic [WINDOW_ROWS-2:0][LANES-1:0] down;        // window[k][m+1] >= window[k+1][m+1]
  logic [WINDOW_ROWS-2:0][LANES-1:0] down_right;  // window[k][m] >= window[k+1][m+1]
  logic [WINDOW_ROWS-2:0][LANES-1:0] down_left;   // window[k][m+1] >= window[k+1][m]
  logic [WINDOW_ROWS-1:1][LANES-1:0] right;       // window[k][m] >= window[k][m+1]
  logic [GROUPS-1:0][LANES-1:0]      enough;      // window[g+1][m+1] >= threshold

  for (genvar m = 0; m < LANES; m++) begin : pair
    for (genvar k = 0; k < WINDOW_ROWS - 1; k++) begin : vertical
      assign down[k][m] = window[k][m+1] >= window[k+1][m+1];
      assign down_right[k][m] = window[k][m] >= window[k+1][m+1];
      assign down_left[k][m] = window[k][m+1] >= window[k+1][m];
    end
    for (genvar k = 1; k < WINDOW_ROWS; k++) begin : horizontal
      assign right[k][m] = window[k][m] >= window[k][m+1];
    end
    for (genvar g = 0; g < GROUPS; g++) begin : level
      assign enough[g][m] = window[g+1][m+1] >= threshold[g];
    end
  end

  // Group g is centred on window row g + 1. A bin must beat its earlier neighbours strictly and
  // match its later ones. The last lane still lacks its three neighbours in the next column,
  // which the select stage adds from the next beat.
  logic [GROUPS-1:0][LANES-1:0] candidate;
  logic [GROUPS-1:0]            ahead_pass;   // last lane of the previous beat

  for (genvar g = 0; g < GROUPS; g++) begin : center
    for (genvar l = 0; l < LANES; l++) begin : bin
      logic above_left;
      logic later;

      assign above_left = enough[g][l] & ~down_right[g][l] & ~down[g][l] & ~right[g+1][l];
      if (g < GROUPS - 1) begin : below_row
        assign later = down_left[g+1][l] & down[g+1][l];
      end else begin : below_zero
        assign later = 1'b1;
      end
      if (l < LANES - 1 && g < GROUPS - 1) begin : inner
        assign candidate[g][l] = above_left & later & ~down_left[g][l+1] & right[g+1][l+1]
                               & down_right[g+1][l+1];
      end else if (l < LANES - 1) begin : inner_last_row
        assign candidate[g][l] = above_left & later & ~down_left[g][l+1] & right[g+1][l+1];
      end else begin : last_lane
        assign candidate[g][l] = above_left & later;
      end
    end

    if (g < GROUPS - 1) begin : ahead_below
      assign ahead_pass[g] = ~down_left[g][0] & right[g+1][0] & down_right[g+1][0];
    end else begin : ahead_last_row
      assign ahead_pass[g] = ~down_left[g][0] & right[g+1][0];
    end
  end

  // COMPARE STAGE
  logic                                            decide_row;
  logic                                            decide_tail;
  logic [GROUPS-1:0][LANES-1:0]                    flag_q;
  logic [LANES-1:0][BIN_BITS-1:0]                  energy_q;
  logic [GROUPS-1:1][LANES-1:0][BIN_BITS-1:0]      tail_energy_q;
  logic                                            last_column_q;
  logic                                            last_step_q;
  logic                                            marker_q;
  logic [ROW_BITS-1:0]                             row_q;
  logic [3:0]                                      column_q;
  logic                                            start_q;

  assign decide_row = rz_valid & (rz_row >= ROW_BITS'(2));
  assign decide_tail = rz_valid & (rz_row == ROW_BITS'(ROWS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_q <= '0;
      last_step_q <= 1'b0;
      marker_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      flag_q[0] <= candidate[0] & {LANES{decide_row}};
      flag_q[1] <= candidate[1] & {LANES{decide_tail}};
      flag_q[2] <= candidate[2] & {LANES{decide_tail}};
      last_step_q <= decide_tail & (rz_column == 4'(LAST_COLUMN));
      marker_q <= rz_marker;
      start_q <= rz_first;
    end
  end

  always_ff @(posedge clk) begin
    last_column_q <= rz_column == 4'(LAST_COLUMN);
    row_q <= rz_row - ROW_BITS'(2);
    column_q <= rz_column;
    energy_q <= window[1][LANES:1];
  end

  // Rows 34 and 35 are decided only in the last row, so their energies have their own gate.
  logic tail_clk;

  hsu_icg tail_gate (
    .clk         (clk),
    .enable      (decide_tail | rst),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_energy_q[1] <= window[2][LANES:1];
    tail_energy_q[2] <= window[3][LANES:1];
  end

  // SELECT STAGE
  // The next beat is in the same row unless this one ended it.
  logic [GROUPS-1:0][LANES-1:0][BIN_BITS-1:0]    energy;
  logic [GROUPS-1:0][COUNT_BITS-1:0]             count;
  logic [GROUPS-1:0][ROW_SLOTS-1:0][LANE_BITS-1:0] slot_lane;
  logic [GROUPS-1:0][ROW_SLOTS-1:0][BIN_BITS-1:0]  slot_energy;

  assign energy[0] = energy_q;
  assign energy[2:1] = tail_energy_q;

  for (genvar g = 0; g < GROUPS; g++) begin : compact
    logic [LANES-1:0]               found;
    logic [LANES*BIN_BITS-1:0]      found_energy;
    logic [ROW_SLOTS*LANE_BITS-1:0] lane_list;
    logic [ROW_SLOTS*BIN_BITS-1:0]  energy_list;
    logic [COUNT_BITS-1:0]          found_count;

    assign found = {flag_q[g][LANES-1] & (last_column_q | ahead_pass[g]), flag_q[g][LANES-2:0]};
    assign found_energy = energy[g];

    // Two maxima are never adjacent, so a row has at most ROW_SLOTS of them in one beat.
    always_comb begin
      found_count = '0;
      lane_list = '0;
      energy_list = '0;
      for (int l = 0; l < LANES; l++) begin
        for (int t = 0; t < ROW_SLOTS; t++)
          if (found[l] && found_count == COUNT_BITS'(t)) begin
            lane_list[LANE_BITS*t +: LANE_BITS] |= LANE_BITS'(l);
            energy_list[BIN_BITS*t +: BIN_BITS] |= found_energy[BIN_BITS*l +: BIN_BITS];
          end
        found_count += COUNT_BITS'(found[l]);
      end
    end

    assign count[g] = found_count;
    assign slot_lane[g] = lane_list;
    assign slot_energy[g] = energy_list;
  end

  logic                                            last_q;
  logic                                            marker_out_q;
  logic [ROW_BITS-1:0]                             peak_row_q;
  logic [3:0]                                      peak_column_q;
  logic [GROUPS-1:0][COUNT_BITS-1:0]               count_q;
  logic [GROUPS-1:0][ROW_SLOTS-1:0][LANE_BITS-1:0] lane_q;
  logic [GROUPS-1:0][ROW_SLOTS-1:0][BIN_BITS-1:0]  slot_energy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_q <= 1'b0;
      marker_out_q <= 1'b0;
      count_q <= '0;
    end else begin
      last_q <= last_step_q;
      marker_out_q <= marker_q;
      count_q <= count;
    end
  end

  always_ff @(posedge clk) begin
    peak_row_q <= row_q;
    peak_column_q <= column_q;
    lane_q <= slot_lane;
    slot_energy_q <= slot_energy;
  end

  assign peak_start = start_q;
  assign peak_last = last_q;
  assign peak_marker = marker_out_q;
  assign peak_row = peak_row_q;
  assign peak_column = peak_column_q;
  assign peak_count = count_q;
  assign peak_lane = lane_q;
  assign peak_energy = slot_energy_q;

endmodule
