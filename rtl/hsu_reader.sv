// Read schedule of the store: marker beats, event reads and their tags.
module hsu_reader
  import hsu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,

  // store offer
  input  logic                  next_valid,
  input  logic                  next_buffer,
  input  logic [7:0]            next_markers,
  input  logic                  markers_waiting,
  output logic                  next_take,
  output logic                  marker_take,

  // beat for the next edge
  output logic                  read_valid,
  output logic                  read_fetch,     // the beat reads a store word
  output logic                  read_buffer,
  output logic [8:0]            read_index,
  output logic [ROW_BITS-1:0]   read_row,
  output logic [3:0]            read_column,
  output logic                  read_marker,
  output logic                  read_start
);

  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(ROWS - 1);
  localparam logic [3:0] LAST_COLUMN = 4'(LANE_CYCLES - 1);

  // BEAT REGISTERS
  // Loaded one edge ahead of the beat, so they drive the SRAM address directly.
  logic                read_valid_q;
  logic                read_fetch_q;
  logic                read_marker_q;
  logic                read_start_q;
  logic                read_buffer_q;
  logic [8:0]          read_index_q;
  logic [ROW_BITS-1:0] read_row_q;
  logic [3:0]          read_column_q;
  logic                last_beat_q;      // the beat register holds the last beat of an event

  // MARKER PHASE
  logic       event_markers_q;       // marker beats of a taken event are being sent
  logic [7:0] markers_left_q;        // marker beats still due after the current one
  logic       event_buffer_q;

  // NEXT BEAT
  logic reading_on;
  logic markers_on;
  logic free;
  logic start_read;
  logic start_markers;

  always_comb begin
    reading_on = read_valid_q && !last_beat_q;
    markers_on = event_markers_q && markers_left_q != '0;
    free = !reading_on && !event_markers_q;
    next_take = free && next_valid;
    marker_take = free && !next_valid && markers_waiting;
    start_read = (next_take && next_markers == '0) || (event_markers_q && !markers_on);
    start_markers = next_take && next_markers != '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
      read_marker_q <= 1'b0;
      read_start_q <= 1'b0;
      event_markers_q <= 1'b0;
    end else begin
      read_valid_q <= reading_on || start_read;
      read_marker_q <= markers_on || start_markers || marker_take;
      read_start_q <= start_read;
      if (start_markers) begin
        event_markers_q <= 1'b1;
      end else if (!markers_on) begin
        event_markers_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_markers) begin
      markers_left_q <= next_markers - 8'd1;
      event_buffer_q <= next_buffer;
    end else if (markers_on) begin
      markers_left_q <= markers_left_q - 8'd1;
    end
  end

  // BEAT TAGS
  logic row_end;
  logic next_fetch;

  assign row_end = read_column_q == LAST_COLUMN;

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_buffer_q <= event_markers_q ? event_buffer_q : next_buffer;
      read_row_q <= '0;
      read_column_q <= '0;
      last_beat_q <= 1'b0;
    end else if (reading_on) begin
      if (row_end) begin
        read_column_q <= '0;
        read_row_q <= read_row_q + 6'd1;
      end else begin
        read_column_q <= read_column_q + 4'd1;
      end
      last_beat_q <= read_row_q == LAST_ROW && read_column_q == LAST_COLUMN - 4'd1;
    end
  end

  // WORD ADDRESS
  // Six lanes take 16 beats for the 12 words of a row, a word in each of beats 0 to 2 of
  // every group of four and none in beat 3, whose bins are all in the word before.
  if (LANES == 8) begin : word_per_beat
    assign next_fetch = 1'b1;
  end else begin : three_in_four
    assign next_fetch = read_column_q[1:0] != 2'd2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_fetch_q <= 1'b0;
    end else begin
      read_fetch_q <= start_read || (reading_on && next_fetch);
    end
  end

  always_ff @(posedge clk) begin
    if (start_read) begin
      read_index_q <= '0;
    end else if (reading_on && read_fetch_q) begin
      read_index_q <= read_index_q + 9'd1;
    end
  end

  assign read_valid = read_valid_q;
  assign read_fetch = read_fetch_q;
  assign read_marker = read_marker_q;
  assign read_start = read_start_q;
  assign read_buffer = read_buffer_q;
  assign read_index = read_index_q;
  assign read_row = read_row_q;
  assign read_column = read_column_q;

endmodule
