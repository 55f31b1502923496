// Double-buffered event store with hand-over, overrun and drop-marker bookkeeping.
module hsu_store
  import hsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // write bus from the merge
  input  logic                  write_valid,
  input  logic [8:0]            write_index,
  input  logic [WORD_BITS-1:0]  write_data,
  input  logic                  event_abort,

  // complete events and pending markers offered to the reader
  output logic                  next_valid,
  output logic                  next_buffer,
  output logic [7:0]            next_markers,
  output logic                  markers_waiting,
  input  logic                  next_take,
  input  logic                  marker_take,

  // reads, one edge ahead of the SRAM read
  input  logic                  read_valid,
  input  logic                  read_buffer,
  input  logic [8:0]            read_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]            read_phase,     // beat within its group of four, six lanes only
  /* verilator lint_on UNUSEDSIGNAL */

  // store bus to the lane array, two edges after the read
  output logic [BIN_BITS*LANES-1:0] store_data,

  output logic                  overrun_pulse
);

  localparam logic [8:0] LAST_WORD = 9'(EVENT_WORDS - 1);

  logic [1:0] busy_q;              // buffer holds an event
  logic       writing_q;           // an event is being written
  logic       write_buffer_q;
  logic       discard_q;           // an overrun event is being discarded
  logic       ready_q;             // a complete event waits for the reader
  logic       ready_buffer_q;
  logic [7:0] ready_markers_q;
  logic [7:0] pending_q;           // dropped events whose markers are not yet due
  logic       overrun_pulse_q;

  // WRITE PORT DECISIONS
  logic event_start;
  logic take_buffer;
  logic overrun;
  logic write_live;
  logic write_buffer;
  logic complete;
  logic discard_end;
  logic abort_live;
  logic abort_discard;
  logic last_read;

  always_comb begin
    event_start = write_valid && write_index == '0;
    take_buffer = busy_q[0];
    overrun = event_start && (&busy_q);
    write_live = write_valid && (event_start ? !(&busy_q) : writing_q);
    write_buffer = event_start ? take_buffer : write_buffer_q;
    complete = write_live && write_index == LAST_WORD;
    discard_end = write_valid && discard_q && write_index == LAST_WORD;
    abort_live = event_abort && writing_q && !complete;
    abort_discard = event_abort && discard_q && !discard_end;
    last_read = read_valid && read_index == LAST_WORD;
  end

  // BUFFER STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
      writing_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_live && event_start && take_buffer == 1'(b)) begin
          busy_q[b] <= 1'b1;
        end else if (abort_live && write_buffer_q == 1'(b)) begin
          busy_q[b] <= 1'b0;
        end else if (last_read && read_buffer == 1'(b)) begin
          busy_q[b] <= 1'b0;
        end
      end

      if (write_live && event_start) begin
        writing_q <= 1'b1;
      end else if (complete || abort_live) begin
        writing_q <= 1'b0;
      end

      if (overrun) begin
        discard_q <= 1'b1;
      end else if (discard_end || abort_discard) begin
        discard_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (event_start) begin
      write_buffer_q <= take_buffer;
    end
  end

  // DROP MARKERS
  // Each aborted event adds a marker, and so does an overrun event at its last
  // word. An abort that comes with a completing word belongs to the next event,
  // so it is left pending after the count recorded with the complete one.
  logic [9:0] pending_sum;

  always_comb begin
    pending_sum = 10'(pending_q) + 10'(event_abort) + 10'(discard_end) - 10'(marker_take);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= '0;
    end else if (complete) begin
      pending_q <= 8'(event_abort);
    end else begin
      pending_q <= pending_sum > 10'd255 ? 8'd255 : pending_sum[7:0];
    end
  end

  // READY EVENT
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else if (complete && !next_take) begin
      ready_q <= 1'b1;
    end else if (next_take) begin
      ready_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      ready_buffer_q <= write_buffer;
      ready_markers_q <= pending_q;
    end
  end

  assign next_valid = ready_q || complete;
  assign next_buffer = ready_q ? ready_buffer_q : write_buffer;
  assign next_markers = ready_q ? ready_markers_q : pending_q;
  assign markers_waiting = pending_q != '0;

  // OVERRUN COUNT
  // An overrun is counted when its event ends, so that an event that the merge
  // also aborts is counted once, by the abort.
  always_ff @(posedge clk) begin
    if (rst) begin
      overrun_pulse_q <= 1'b0;
    end else begin
      overrun_pulse_q <= discard_end;
    end
  end

  assign overrun_pulse = overrun_pulse_q;

  // STORE MACROS
  // Buffer b holds SRAMs 2b and 2b + 1, word k at address k / 2 of SRAM k mod 2.
  logic [WORD_BITS-1:0] ram_read [4];

  for (genvar s = 0; s < 4; s++) begin : store_ram
    logic write_hit;
    logic read_hit;

    assign write_hit = write_live && write_buffer == 1'(s / 2) && write_index[0] == 1'(s % 2);
    assign read_hit = read_valid && read_buffer == 1'(s / 2) && read_index[0] == 1'(s % 2);

    hsu_sram_256x128 u_sram (
      .clk     (clk),
      .ce_in   (write_hit || read_hit),
      .we_in   (write_hit),
      .addr_in (write_hit ? write_index[8:1] : read_index[8:1]),
      .wd_in   (write_data),
      .rd_out  (ram_read[s])
    );
  end

  // READ REGISTER
  logic                 read_done_q;
  logic [1:0]           read_select_q;
  logic                 read_clk;
  logic [WORD_BITS-1:0] read_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done_q <= 1'b0;
    end else begin
      read_done_q <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_select_q <= {read_buffer, read_index[0]};
  end

  hsu_icg read_gate (
    .clk         (clk),
    .enable      (read_done_q || rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data_q <= ram_read[read_select_q];
  end

  // STORE BUS REGISTER
  logic [BIN_BITS*LANES-1:0] store_data_q;

  if (LANES == 8) begin : word_bus
    always_ff @(posedge clk) begin
      store_data_q <= read_data_q;
    end
  end else begin : lane_bus
    // Beat 4m + p of a row carries bins 6p to 6p + 5 of the 24 in words 3m to 3m + 2. The
    // rotation sits at the read register, ahead of the 60 um bus wire to the lane array, so it
    // adds a 4:1 mux to that path and no edge to the latency. Beat 4m + 3 reads nothing and
    // takes the upper six bins of the word still in the read register.
    logic [1:0]            phase_q [2];
    logic [4*BIN_BITS-1:0] previous_q;   // bins 4 to 7 of the word before
    logic [BIN_BITS*LANES-1:0] rotated;

    always_ff @(posedge clk) begin
      phase_q[0] <= read_phase;
      phase_q[1] <= phase_q[0];
    end

    always_ff @(posedge read_clk) begin
      previous_q <= read_data_q[4*BIN_BITS +: 4*BIN_BITS];
    end

    always_comb begin
      case (phase_q[1])
        2'd0: rotated = read_data_q[0 +: 6*BIN_BITS];
        2'd1: rotated = {read_data_q[0 +: 4*BIN_BITS], previous_q[2*BIN_BITS +: 2*BIN_BITS]};
        2'd2: rotated = {read_data_q[0 +: 2*BIN_BITS], previous_q};
        default: rotated = read_data_q[2*BIN_BITS +: 6*BIN_BITS];
      endcase
    end

    always_ff @(posedge clk) begin
      store_data_q <= rotated;
    end
  end

  assign store_data = store_data_q;

endmodule
