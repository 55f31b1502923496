// Seed-finding histogram unit of one endcap sector.
module albion_hsu
  import hsu_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  cfg_clk,
  input  logic                  core_rst_n,
  input  logic                  cfg_rst_n,

  // LINKS
  input  logic                  link0_valid,
  input  logic                  link0_first,
  input  logic [WORD_BITS-1:0]  link0_data,
  input  logic                  link1_valid,
  input  logic                  link1_first,
  input  logic [WORD_BITS-1:0]  link1_data,
  input  logic                  link2_valid,
  input  logic                  link2_first,
  input  logic [WORD_BITS-1:0]  link2_data,
  input  logic                  link3_valid,
  input  logic                  link3_first,
  input  logic [WORD_BITS-1:0]  link3_data,

  // SEEDS
  output logic [SEED_SLOTS-1:0]           seed_valid,
  output logic [SEED_SLOTS*SEED_BITS-1:0] seed_data,
  output logic                            seed_last,

  // REGISTER PORT
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [15:0]           reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic                  reg_ack,
  output logic [31:0]           reg_rdata,

  // SCAN
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic core_rst;
  logic cfg_rst;

  logic                 write_valid;
  logic [8:0]           write_index;
  logic [WORD_BITS-1:0] write_data;
  logic                 event_abort;
  logic [2:0]           stray_count;
  logic                 overrun_pulse;

  logic       next_valid;
  logic       next_buffer;
  logic [7:0] next_markers;
  logic       markers_waiting;
  logic       next_take;
  logic       marker_take;

  logic                read_valid;
  logic                read_fetch;
  logic                read_buffer;
  logic [8:0]          read_index;
  logic [ROW_BITS-1:0] read_row;
  logic [3:0]          read_column;
  logic                read_marker;
  logic                read_start;

  logic [BIN_BITS*LANES-1:0] store_data;

  logic [ROWS*3-1:0]           width_table;
  logic [WIDTHS*NORM_BITS-1:0] norm_table;
  logic [ROWS*BIN_BITS-1:0]    threshold_table;

  logic                      phi_valid;
  logic [ROW_BITS-1:0]       phi_row;
  logic [3:0]                phi_column;
  logic [BIN_BITS*LANES-1:0] phi_data;
  logic                      phi_first;
  logic                      phi_marker;

  logic                      rz_valid;
  logic [ROW_BITS-1:0]       rz_row;
  logic [3:0]                rz_column;
  logic                      rz_first;
  logic                      rz_marker;
  logic [BIN_BITS*LANES-1:0] rz_data;
  logic [BIN_BITS*LANES-1:0] rz_tail;

  localparam int ROW_SLOTS = (LANES + 1) / 2;
  localparam int COUNT_BITS = $clog2(ROW_SLOTS + 1);
  localparam int LANE_BITS = $clog2(LANES);

  logic                                     peak_start;
  logic                                     peak_last;
  logic                                     peak_marker;
  logic [ROW_BITS-1:0]                      peak_row;
  logic [3:0]                               peak_column;
  logic [2:0][COUNT_BITS-1:0]               peak_count;
  logic [2:0][ROW_SLOTS-1:0][LANE_BITS-1:0] peak_lane;
  logic [2:0][ROW_SLOTS-1:0][BIN_BITS-1:0]  peak_energy;
  logic [3:0]                               seed_lost_count;

  if (LANES != 6 && LANES != 8) begin : lane_count
    $fatal(1, "LANES must be 6 or 8");
  end

  // RESETS
  hsu_reset_sync u_core_reset (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .rst     (core_rst)
  );

  hsu_reset_sync u_cfg_reset (
    .clk     (cfg_clk),
    .reset_n (cfg_rst_n),
    .rst     (cfg_rst)
  );

  // MERGE AND STORE
  hsu_merge u_merge (
    .clk         (core_clk),
    .rst         (core_rst),
    .link_valid  ({link3_valid, link2_valid, link1_valid, link0_valid}),
    .link_first  ({link3_first, link2_first, link1_first, link0_first}),
    .link_data   ({link3_data, link2_data, link1_data, link0_data}),
    .write_valid (write_valid),
    .write_index (write_index),
    .write_data  (write_data),
    .event_abort (event_abort),
    .stray_count (stray_count)
  );

  hsu_store u_store (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .write_valid     (write_valid),
    .write_index     (write_index),
    .write_data      (write_data),
    .event_abort     (event_abort),
    .next_valid      (next_valid),
    .next_buffer     (next_buffer),
    .next_markers    (next_markers),
    .markers_waiting (markers_waiting),
    .next_take       (next_take),
    .marker_take     (marker_take),
    .read_valid      (read_fetch),
    .read_buffer     (read_buffer),
    .read_index      (read_index),
    .read_phase      (read_column[1:0]),
    .store_data      (store_data),
    .overrun_pulse   (overrun_pulse)
  );

  hsu_reader u_reader (
    .clk             (core_clk),
    .rst             (core_rst),
    .next_valid      (next_valid),
    .next_buffer     (next_buffer),
    .next_markers    (next_markers),
    .markers_waiting (markers_waiting),
    .next_take       (next_take),
    .marker_take     (marker_take),
    .read_valid      (read_valid),
    .read_fetch      (read_fetch),
    .read_buffer     (read_buffer),
    .read_index      (read_index),
    .read_row        (read_row),
    .read_column     (read_column),
    .read_marker     (read_marker),
    .read_start      (read_start)
  );

  // PHI LANES
  hsu_lanes u_lanes (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .read_valid  (read_valid),
    .read_marker (read_marker),
    .read_row    (read_row),
    .read_column (read_column),
    .store_data  (store_data),
    .width_table (width_table),
    .norm_table  (norm_table),
    .phi_valid   (phi_valid),
    .phi_row     (phi_row),
    .phi_column  (phi_column),
    .phi_data    (phi_data),
    .phi_first   (phi_first),
    .phi_marker  (phi_marker)
  );

  // R/Z FILTER AND PEAK SEARCH
  hsu_rz u_rz (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .phi_valid  (phi_valid),
    .phi_row    (phi_row),
    .phi_column (phi_column),
    .phi_data   (phi_data),
    .phi_first  (phi_first),
    .phi_marker (phi_marker),
    .rz_valid   (rz_valid),
    .rz_row     (rz_row),
    .rz_column  (rz_column),
    .rz_first   (rz_first),
    .rz_marker  (rz_marker),
    .rz_data    (rz_data),
    .rz_tail    (rz_tail)
  );

  hsu_peak u_peak (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .rz_valid        (rz_valid),
    .rz_row          (rz_row),
    .rz_column       (rz_column),
    .rz_first        (rz_first),
    .rz_marker       (rz_marker),
    .rz_data         (rz_data),
    .rz_tail         (rz_tail),
    .threshold_table (threshold_table),
    .peak_start      (peak_start),
    .peak_last       (peak_last),
    .peak_marker     (peak_marker),
    .peak_row        (peak_row),
    .peak_column     (peak_column),
    .peak_count      (peak_count),
    .peak_lane       (peak_lane),
    .peak_energy     (peak_energy)
  );

  // SEED PORT
  hsu_seed_out u_seed_out (
    .clk             (core_clk),
    .rst             (core_rst),
    .peak_last       (peak_last),
    .peak_marker     (peak_marker),
    .peak_row        (peak_row),
    .peak_column     (peak_column),
    .peak_count      (peak_count),
    .peak_lane       (peak_lane),
    .peak_energy     (peak_energy),
    .seed_valid      (seed_valid),
    .seed_data       (seed_data),
    .seed_last       (seed_last),
    .seed_lost_count (seed_lost_count)
  );

  // REGISTERS AND TABLES
  hsu_regs u_regs (
    .cfg_clk         (cfg_clk),
    .cfg_rst         (cfg_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .read_start      (read_start),
    .peak_start      (peak_start),
    .event_abort     (event_abort),
    .overrun_pulse   (overrun_pulse),
    .stray_count     (stray_count),
    .seed_lost_count (seed_lost_count),
    .width_table     (width_table),
    .norm_table      (norm_table),
    .threshold_table (threshold_table)
  );

  // Chains are stitched in the layout. Until then the outputs stay low and
  // scan_in drives nothing.
  assign scan_out = '0;

endmodule
