// Seed queue, event markers and the seed port registers.
module hsu_seed_out
  import hsu_pkg::*;
#(
  localparam int ROW_SLOTS = (LANES + 1) / 2,
  localparam int COUNT_BITS = $clog2(ROW_SLOTS + 1),
  localparam int LANE_BITS = $clog2(LANES)
) (
  input  logic                                     clk,
  input  logic                                     rst,

  // maxima of one step from the peak finder
  input  logic                                     peak_last,
  input  logic                                     peak_marker,
  input  logic [ROW_BITS-1:0]                      peak_row,
  input  logic [3:0]                               peak_column,
  input  logic [2:0][COUNT_BITS-1:0]               peak_count,
  input  logic [2:0][ROW_SLOTS-1:0][LANE_BITS-1:0] peak_lane,
  input  logic [2:0][ROW_SLOTS-1:0][BIN_BITS-1:0]  peak_energy,

  // seed port
  output logic [SEED_SLOTS-1:0]                    seed_valid,
  output logic [SEED_SLOTS*SEED_BITS-1:0]          seed_data,
  output logic                                     seed_last,

  // maxima dropped at a full queue in this edge
  output logic [3:0]                               seed_lost_count
);

  localparam int GROUPS = 3;
  localparam int FILL_BITS = 5;  // queue index plus one step of maxima

  // STEP RECORDS
  // Record {energy, phi, row}, with phi = column * LANES + lane.
  logic [GROUPS*ROW_SLOTS*SEED_BITS-1:0] records;
  logic [GROUPS*COUNT_BITS-1:0]          counts;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [ROW_BITS-1:0] row;

    if (g == 0) begin : own_row
      assign row = peak_row;
    end else begin : last_rows
      assign row = ROW_BITS'(ROWS - 3 + g);
    end

    for (genvar t = 0; t < ROW_SLOTS; t++) begin : slot
      assign records[SEED_BITS*(ROW_SLOTS*g + t) +: SEED_BITS] =
        {peak_energy[g][t], PHI_BITS'(peak_column) * PHI_BITS'(LANES) + PHI_BITS'(peak_lane[g][t]), row};
    end

    assign counts[COUNT_BITS*g +: COUNT_BITS] = peak_count[g];
  end

  // QUEUE
  // Up to two records leave first, then the step's maxima enter while there is room. Slots
  // from the fill level up are always zero, which also clears the seed data of an empty slot.
  logic [SEED_QUEUE*SEED_BITS-1:0] queue_q;
  logic [FILL_BITS-1:0]            fill_q;
  logic [FILL_BITS-1:0]            kept_q;  // records that stay after the next two leave
  logic [GROUPS*FILL_BITS-1:0]     start;
  logic [FILL_BITS-1:0]            total;
  logic [FILL_BITS-1:0]            fill_next;
  logic [SEED_QUEUE*SEED_BITS-1:0] queue_next;

  assign start[0 +: FILL_BITS] = kept_q;
  assign start[FILL_BITS +: FILL_BITS] = kept_q + FILL_BITS'(peak_count[0]);
  assign start[2*FILL_BITS +: FILL_BITS] = start[FILL_BITS +: FILL_BITS] + FILL_BITS'(peak_count[1]);
  assign total = start[2*FILL_BITS +: FILL_BITS] + FILL_BITS'(peak_count[2]);
  assign fill_next = (total > FILL_BITS'(SEED_QUEUE)) ? FILL_BITS'(SEED_QUEUE) : total;

  always_comb begin
    queue_next = '0;
    for (int i = 0; i < SEED_QUEUE; i++) begin
      // records stay behind only when two have left
      if (i + 2 < SEED_QUEUE && FILL_BITS'(i) < kept_q)
        queue_next[SEED_BITS*i +: SEED_BITS] = queue_q[SEED_BITS*(i + 2) +: SEED_BITS];
      for (int g = 0; g < GROUPS; g++)
        for (int t = 0; t < ROW_SLOTS; t++)
          if (t <= i
              && COUNT_BITS'(t) < counts[COUNT_BITS*g +: COUNT_BITS]
              && start[FILL_BITS*g +: FILL_BITS] == FILL_BITS'(i - t))
            queue_next[SEED_BITS*i +: SEED_BITS] |= records[SEED_BITS*(ROW_SLOTS*g + t) +: SEED_BITS];
    end
  end

  // A reset pulse of one period gives a single reset edge, after which the restart marker
  // copies the first two slots to the port.
  always_ff @(posedge clk) begin
    if (rst) begin
      queue_q <= '0;
    end else begin
      queue_q <= queue_next;
    end
  end

  // EVENT MARKERS
  // An event closes at its last step. Its seed_last goes with the last of its records still
  // queued then, or alone when none is left. Each marker beat then gets its own seed_last.
  logic       ending;
  logic       finish;
  logic       marker_send;
  logic       end_pending_q;
  logic [3:0] marker_count_q;
  logic       restart_q;

  assign ending = peak_last & (peak_count == '0);
  assign finish = (end_pending_q | ending) & (fill_q <= FILL_BITS'(2));
  assign marker_send = ~end_pending_q & (marker_count_q != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
      kept_q <= '0;
      end_pending_q <= 1'b0;
      marker_count_q <= '0;
      restart_q <= 1'b1;
    end else begin
      fill_q <= fill_next;
      kept_q <= (fill_next > FILL_BITS'(2)) ? fill_next - FILL_BITS'(2) : '0;
      end_pending_q <= (end_pending_q | peak_last) & ~finish;
      marker_count_q <= marker_count_q + 4'(peak_marker) - 4'(marker_send);
      restart_q <= 1'b0;
    end
  end

  // SEED PORT
  logic [SEED_SLOTS-1:0]           valid_q;
  logic [SEED_SLOTS*SEED_BITS-1:0] data_q;
  logic                            last_q;
  logic [3:0]                      lost_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      data_q <= '0;
      last_q <= 1'b0;
      lost_q <= '0;
    end else begin
      valid_q <= {fill_q >= FILL_BITS'(2), fill_q != '0};
      data_q <= queue_q[0 +: SEED_SLOTS*SEED_BITS];
      last_q <= finish | marker_send;
      lost_q <= (total > FILL_BITS'(SEED_QUEUE)) ? 4'(total - FILL_BITS'(SEED_QUEUE)) : 4'd0;
      if (restart_q)
        valid_q <= 2'b10;
    end
  end

  assign seed_valid = valid_q;
  assign seed_data = data_q;
  assign seed_last = last_q;
  assign seed_lost_count = lost_q;

endmodule
