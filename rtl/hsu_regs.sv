// Register port on cfg_clk, handshake crossing, and the tables and counters on core_clk.
module hsu_regs
  import hsu_pkg::*;
(
  input  logic cfg_clk,
  input  logic cfg_rst,
  input  logic core_clk,
  input  logic core_rst,
  input  logic scan_en,

  // REGISTER PORT
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // EVENT PULSES
  input  logic       read_start,       // sampled at R_0
  input  logic       peak_start,
  input  logic       event_abort,
  input  logic       overrun_pulse,
  input  logic [2:0] stray_count,      // stray words at this edge, 0 to 4
  input  logic [3:0] seed_lost_count,

  // ACTIVE TABLES
  output logic [ROWS*3-1:0]            width_table,
  output logic [WIDTHS*NORM_BITS-1:0]  norm_table,
  output logic [ROWS*BIN_BITS-1:0]     threshold_table
);

  localparam int WIDTH_BITS = 3;
  localparam int DATA_BITS = 16;
  localparam logic [5:0] HOLD_EDGES = 6'd40;   // R_0 + 1 to R_0 + 40
  localparam logic [5:0] FLAG_EDGES = 6'd40;   // 35.6 ns, over three cfg_clk periods

  // CROSSING SIGNALS
  logic request_q;             // cfg side
  logic request_s;
  logic core_acknowledge_q;    // core side
  logic acknowledge_s;
  logic reset_flag_q;          // core side
  logic reset_flag_s;

  hsu_sync request_sync (
    .clk (core_clk),
    .d   (request_q),
    .q   (request_s)
  );

  hsu_sync acknowledge_sync (
    .clk (cfg_clk),
    .d   (core_acknowledge_q),
    .q   (acknowledge_s)
  );

  hsu_sync reset_flag_sync (
    .clk (cfg_clk),
    .d   (reset_flag_q),
    .q   (reset_flag_s)
  );

  // CONFIGURATION SIDE

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_WAIT,        // request raised, waiting for the acknowledge
    CFG_CHECK,       // two edges of watching for a core reset
    CFG_CONFIRM,
    CFG_DONE         // reg_ack high
  } cfg_state_t;

  cfg_state_t cfg_state_q;
  logic port_request_q;
  logic request_kept_q;        // reg_req high at every edge since the request was taken
  logic reg_ack_q;
  logic write_q;
  logic [15:0] address_q;
  logic [DATA_BITS-1:0] write_data_q;
  logic [DATA_BITS-1:0] read_data_q;
  logic [DATA_BITS-1:0] core_read_data_q;
  logic accept;
  logic capture_read;

  // After a cfg reset an acknowledge may still be in the synchronizer. The
  // reset of port_request_q delays the first accept by one edge, so that accept
  // sees the acknowledge as sampled at the last reset edge, and later samples
  // are low because the core drops it within a few core edges.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      port_request_q <= 1'b0;
    end else begin
      port_request_q <= reg_req;
    end
  end

  // A request that any edge has sampled low after it was taken is abandoned: a new request
  // raised after that must not take its acknowledge.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      request_kept_q <= 1'b0;
    end else if (accept) begin
      request_kept_q <= 1'b1;
    end else if (!reg_req) begin
      request_kept_q <= 1'b0;
    end
  end

  // The fields are taken from the bus at accept, so the request must still be high at that
  // edge. A configuration reset lets two edges run after its input falls, and the controller
  // may change the bus as soon as it lowers reg_req.
  assign accept = (cfg_state_q == CFG_IDLE) && port_request_q && reg_req && !acknowledge_s;
  assign capture_read = (cfg_state_q == CFG_WAIT) && acknowledge_s && !reset_flag_s;

  // Handshake
  // A core reset can erase an access after the core has acknowledged it, so
  // reg_ack waits two edges after the synchronized acknowledge and the request
  // stays up for a repeat if the reset flag shows meanwhile.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cfg_state_q <= CFG_IDLE;
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else begin
      unique case (cfg_state_q)
        CFG_IDLE: begin
          if (accept) begin
            cfg_state_q <= CFG_WAIT;
            request_q <= 1'b1;
          end
        end
        CFG_WAIT: begin
          if (capture_read) begin
            cfg_state_q <= CFG_CHECK;
          end
        end
        CFG_CHECK: begin
          if (reset_flag_s) begin
            cfg_state_q <= CFG_WAIT;
          end else begin
            cfg_state_q <= CFG_CONFIRM;
          end
        end
        CFG_CONFIRM: begin
          if (reset_flag_s) begin
            cfg_state_q <= CFG_WAIT;
          end else if (!reg_req || !request_kept_q) begin
            // abandoned by a configuration reset whose reset edge has not come yet
            cfg_state_q <= CFG_IDLE;
            request_q <= 1'b0;
          end else begin
            cfg_state_q <= CFG_DONE;
            request_q <= 1'b0;
            reg_ack_q <= 1'b1;
          end
        end
        CFG_DONE: begin
          if (!port_request_q) begin
            cfg_state_q <= CFG_IDLE;
            reg_ack_q <= 1'b0;
          end
        end
        default: begin
          cfg_state_q <= CFG_IDLE;
        end
      endcase
    end
  end

  // Request fields, held until the next accepted request
  always_ff @(posedge cfg_clk) begin
    if (accept) begin
      write_q <= reg_write;
      address_q <= reg_addr;
      write_data_q <= reg_wdata[DATA_BITS-1:0];
    end
  end

  // Read data hold, no reset
  always_ff @(posedge cfg_clk) begin
    if (capture_read) begin
      read_data_q <= core_read_data_q;
    end
  end

  assign reg_ack = reg_ack_q;
  assign reg_rdata = {{(32-DATA_BITS){1'b0}}, read_data_q};

  // CORE SIDE

  // RESET FLAG
  // Held high through a core reset and FLAG_EDGES edges after it, so the cfg
  // side sees it in its acknowledge window. No request is taken meanwhile.
  logic [5:0] flag_count_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      flag_count_q <= FLAG_EDGES;
      reset_flag_q <= 1'b1;
    end else begin
      if (flag_count_q != '0) begin
        flag_count_q <= flag_count_q - 6'd1;
      end
      reset_flag_q <= flag_count_q != '0;
    end
  end

  // HOLD-BACK WINDOW
  // The threshold copy loads at peak_start, 11 edges after read_start at six and at eight
  // lanes, so the window covers it with room to spare at both.
  logic [5:0] hold_count_q;
  logic hold_free;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_count_q <= '0;
    end else if (read_start) begin
      hold_count_q <= HOLD_EDGES;
    end else if (hold_count_q != '0) begin
      hold_count_q <= hold_count_q - 6'd1;
    end
  end

  assign hold_free = !read_start && hold_count_q == '0;

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_DECODE,
    CORE_PENDING,    // decoded, held back while the window is open
    CORE_READ,
    CORE_ACK
  } core_state_t;

  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_WIDTH,
    TARGET_NORM,
    TARGET_THRESHOLD,
    TARGET_EVENTS,
    TARGET_DROPPED,
    TARGET_STRAY,
    TARGET_SEEDS_LOST,
    TARGET_CONFIG
  } target_t;

  core_state_t core_state_q;
  logic core_write_q;
  logic [15:0] core_address_q;
  logic [DATA_BITS-1:0] core_data_q;
  target_t target;
  target_t target_q;
  logic [5:0] index_q;
  logic take;
  logic strobe;
  logic [DATA_BITS-1:0] read_value;

  assign take = (core_state_q == CORE_IDLE) && request_s && !reset_flag_q;
  assign strobe = (core_state_q == CORE_PENDING) && request_s && hold_free;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_state_q <= CORE_IDLE;
      core_acknowledge_q <= 1'b0;
    end else begin
      unique case (core_state_q)
        CORE_IDLE: begin
          if (take) begin
            core_state_q <= CORE_DECODE;
          end
        end
        CORE_DECODE: begin
          if (request_s) begin
            core_state_q <= CORE_PENDING;
          end else begin
            core_state_q <= CORE_IDLE;
          end
        end
        CORE_PENDING: begin
          if (!request_s) begin
            core_state_q <= CORE_IDLE;
          end else if (strobe) begin
            core_state_q <= CORE_READ;
          end
        end
        CORE_READ: begin
          core_state_q <= CORE_ACK;
          core_acknowledge_q <= 1'b1;
        end
        CORE_ACK: begin
          if (!request_s) begin
            core_state_q <= CORE_IDLE;
            core_acknowledge_q <= 1'b0;
          end
        end
        default: begin
          core_state_q <= CORE_IDLE;
        end
      endcase
    end
  end

  // Request capture, qualified by the synchronized request
  always_ff @(posedge core_clk) begin
    if (take) begin
      core_write_q <= write_q;
      core_address_q <= address_q;
      core_data_q <= write_data_q;
    end
  end

  // Address decode
  // The three tables start on multiples of 64, so the low six address bits
  // are the entry index of every table.
  always_comb begin
    if (core_address_q < ADDR_WIDTH + 16'(ROWS)) begin
      target = TARGET_WIDTH;
    end else if (core_address_q >= ADDR_NORM && core_address_q < ADDR_NORM + 16'(WIDTHS)) begin
      target = TARGET_NORM;
    end else if (core_address_q >= ADDR_THRESHOLD && core_address_q < ADDR_THRESHOLD + 16'(ROWS)) begin
      target = TARGET_THRESHOLD;
    end else if (core_address_q == ADDR_EVENTS) begin
      target = TARGET_EVENTS;
    end else if (core_address_q == ADDR_DROPPED) begin
      target = TARGET_DROPPED;
    end else if (core_address_q == ADDR_STRAY) begin
      target = TARGET_STRAY;
    end else if (core_address_q == ADDR_SEEDS_LOST) begin
      target = TARGET_SEEDS_LOST;
    end else if (core_address_q == ADDR_CONFIG) begin
      target = TARGET_CONFIG;
    end else begin
      target = TARGET_NONE;
    end
  end

  always_ff @(posedge core_clk) begin
    target_q <= target;
    index_q <= core_address_q[5:0];
  end

  // TABLES

  logic [ROWS-1:0][WIDTH_BITS-1:0] width_stage;
  logic [WIDTHS-1:0][NORM_BITS-1:0] norm_stage;
  logic [ROWS-1:0][BIN_BITS-1:0] threshold_stage;
  logic [WIDTH_BITS-1:0] width_active_q [ROWS];
  logic [NORM_BITS-1:0] norm_active_q [WIDTHS];
  logic [BIN_BITS-1:0] threshold_active_q [ROWS];
  logic table_write;
  logic [WIDTH_BITS-1:0] width_value;

  assign table_write = strobe && core_write_q;

  // A width of 7 is stored as 6
  assign width_value = core_data_q[WIDTH_BITS-1:0] == 3'd7 ? 3'd6 : core_data_q[WIDTH_BITS-1:0];

  // STAGING, ONE CLOCK GATE PER ENTRY
  for (genvar r = 0; r < ROWS; r++) begin : width_entry
    logic gated_clk;
    logic [WIDTH_BITS-1:0] stage_q;

    hsu_icg gate (
      .clk         (core_clk),
      .enable      (core_rst || table_write && target_q == TARGET_WIDTH && index_q == 6'(r)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_rst) begin
        stage_q <= WIDTH_RESET;
      end else begin
        stage_q <= width_value;
      end
    end

    assign width_stage[r] = stage_q;
  end

  for (genvar w = 0; w < WIDTHS; w++) begin : norm_entry
    logic gated_clk;
    logic [NORM_BITS-1:0] stage_q;

    hsu_icg gate (
      .clk         (core_clk),
      .enable      (core_rst || table_write && target_q == TARGET_NORM && index_q == 6'(w)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_rst) begin
        stage_q <= norm_reset(w);
      end else begin
        stage_q <= core_data_q[NORM_BITS-1:0];
      end
    end

    assign norm_stage[w] = stage_q;
  end

  for (genvar r = 0; r < ROWS; r++) begin : threshold_entry
    logic gated_clk;
    logic [BIN_BITS-1:0] stage_q;

    hsu_icg gate (
      .clk         (core_clk),
      .enable      (core_rst || table_write && target_q == TARGET_THRESHOLD && index_q == 6'(r)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (core_rst) begin
        stage_q <= THRESHOLD_RESET;
      end else begin
        stage_q <= core_data_q;
      end
    end

    assign threshold_stage[r] = stage_q;
  end

  // ACTIVE COPIES
  logic width_clk;
  logic norm_clk;
  logic threshold_clk;

  hsu_icg width_gate (
    .clk         (core_clk),
    .enable      (core_rst || read_start),
    .test_enable (scan_en),
    .gated_clk   (width_clk)
  );

  hsu_icg norm_gate (
    .clk         (core_clk),
    .enable      (core_rst || read_start),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  hsu_icg threshold_gate (
    .clk         (core_clk),
    .enable      (core_rst || peak_start),
    .test_enable (scan_en),
    .gated_clk   (threshold_clk)
  );

  always_ff @(posedge width_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      width_active_q[r] <= core_rst ? WIDTH_RESET : width_stage[r];
    end
  end

  always_ff @(posedge norm_clk) begin
    for (int w = 0; w < WIDTHS; w++) begin
      norm_active_q[w] <= core_rst ? norm_reset(w) : norm_stage[w];
    end
  end

  always_ff @(posedge threshold_clk) begin
    for (int r = 0; r < ROWS; r++) begin
      threshold_active_q[r] <= core_rst ? THRESHOLD_RESET : threshold_stage[r];
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : table_row
    assign width_table[WIDTH_BITS*r +: WIDTH_BITS] = width_active_q[r];
    assign threshold_table[BIN_BITS*r +: BIN_BITS] = threshold_active_q[r];
  end

  for (genvar w = 0; w < WIDTHS; w++) begin : table_width
    assign norm_table[NORM_BITS*w +: NORM_BITS] = norm_active_q[w];
  end

  // COUNTERS

  logic [15:0] events_q;
  logic [15:0] dropped_q;
  logic [15:0] stray_q;
  logic [15:0] seeds_lost_q;

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [3:0] step);
    logic [16:0] sum;
    sum = {1'b0, count} + {13'b0, step};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // A write clears a counter at its access and takes the place of that edge's count
  logic events_clear;
  logic dropped_clear;
  logic stray_clear;
  logic seeds_lost_clear;

  assign events_clear = table_write && target_q == TARGET_EVENTS;
  assign dropped_clear = table_write && target_q == TARGET_DROPPED;
  assign stray_clear = table_write && target_q == TARGET_STRAY;
  assign seeds_lost_clear = table_write && target_q == TARGET_SEEDS_LOST;

  always_ff @(posedge core_clk) begin
    if (core_rst || events_clear) begin
      events_q <= '0;
    end else begin
      events_q <= saturate(events_q, {3'b0, read_start});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || dropped_clear) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= saturate(dropped_q, {3'b0, event_abort} + {3'b0, overrun_pulse});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || stray_clear) begin
      stray_q <= '0;
    end else begin
      stray_q <= saturate(stray_q, {1'b0, stray_count});
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || seeds_lost_clear) begin
      seeds_lost_q <= '0;
    end else begin
      seeds_lost_q <= saturate(seeds_lost_q, seed_lost_count);
    end
  end

  // READ BACK

  always_comb begin
    read_value = '0;
    unique case (target_q)
      TARGET_WIDTH: begin
        for (int r = 0; r < ROWS; r++) begin
          if (index_q == 6'(r)) begin
            read_value = {{(DATA_BITS-WIDTH_BITS){1'b0}}, width_stage[r]};
          end
        end
      end
      TARGET_NORM: begin
        for (int w = 0; w < WIDTHS; w++) begin
          if (index_q == 6'(w)) begin
            read_value = {{(DATA_BITS-NORM_BITS){1'b0}}, norm_stage[w]};
          end
        end
      end
      TARGET_THRESHOLD: begin
        for (int r = 0; r < ROWS; r++) begin
          if (index_q == 6'(r)) begin
            read_value = threshold_stage[r];
          end
        end
      end
      TARGET_EVENTS: read_value = events_q;
      TARGET_DROPPED: read_value = dropped_q;
      TARGET_STRAY: read_value = stray_q;
      TARGET_SEEDS_LOST: read_value = seeds_lost_q;
      TARGET_CONFIG: read_value = DATA_BITS'(LANES);
      default: read_value = '0;
    endcase
  end

  // Read data for the cfg side, held while the acknowledge is high
  always_ff @(posedge core_clk) begin
    if (core_state_q == CORE_READ) begin
      core_read_data_q <= read_value;
    end
  end

endmodule
