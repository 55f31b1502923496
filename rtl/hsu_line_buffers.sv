// Three rotating single-port line buffers holding the two rows before the streamed one.
module hsu_line_buffers
  import hsu_pkg::*;
#(
  parameter int ROW_SHIFT = 0,          // row held for a beat of stream row q is q - ROW_SHIFT
  parameter int LAST_STORED = ROWS - 2  // highest row that a later beat still reads
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // stream beat on the inputs
  input  logic                      in_valid,
  input  logic [ROW_BITS-1:0]       in_row,
  input  logic [3:0]                in_column,
  input  logic [BIN_BITS*LANES-1:0] in_data,

  // held rows q - ROW_SHIFT - 1 and q - ROW_SHIFT - 2 for the beat on the inputs, zero before row 0
  output logic [BIN_BITS*LANES-1:0] near_data,
  output logic [BIN_BITS*LANES-1:0] far_data
);

  localparam int BUFFERS = 3;
  localparam int SLICE_BITS = 2 * BIN_BITS;  // two lane cycles of one lane
  localparam int LAST_COLUMN = LANE_CYCLES - 1;
  localparam int READ_AHEAD = 3;             // beats between the read command and the first use

  // row modulo 3, from base-4 digits because 4 = 1 mod 3
  function automatic logic [1:0] slot_of(input logic [ROW_BITS:0] row);
    logic [3:0] digits;
    logic [2:0] folded;
    digits = 4'(row[1:0]) + 4'(row[3:2]) + 4'(row[5:4]) + 4'(row[6]);
    folded = 3'(digits[1:0]) + 3'(digits[3:2]);
    case (folded)
      3'd0, 3'd3: slot_of = 2'd0;
      3'd1, 3'd4: slot_of = 2'd1;
      default: slot_of = 2'd2;
    endcase
  endfunction

  function automatic logic [BUFFERS-1:0] slot_select(input logic [ROW_BITS:0] row);
    slot_select = BUFFERS'(1) << slot_of(row);
  endfunction

  // WRITE COMMAND
  // An even beat is written together with the odd beat that follows it one edge later.
  logic                write_next;
  logic [BUFFERS-1:0]  write_slot;
  logic [ROW_BITS:0]   write_row;  // held row plus 3, never negative

  assign write_row = (ROW_BITS + 1)'(in_row) + (ROW_BITS + 1)'(3 - ROW_SHIFT);
  assign write_next = in_valid
                    & ~in_column[0]
                    & (write_row >= (ROW_BITS + 1)'(3))
                    & (write_row <= (ROW_BITS + 1)'(LAST_STORED + 3));
  assign write_slot = write_next ? slot_select(write_row) : '0;

  // READ COMMAND
  // An odd beat orders the word of the beat three ahead, in this row or the next.
  logic [4:0]          ahead_column;
  logic                ahead_wrap;
  logic [ROW_BITS-1:0] ahead_row;
  logic [2:0]          ahead_word;
  logic                read_next;
  logic                near_wanted;
  logic                far_wanted;
  logic [BUFFERS-1:0]  near_slot;
  logic [BUFFERS-1:0]  far_slot;

  assign ahead_column = 5'(in_column) + 5'(READ_AHEAD);
  assign ahead_wrap = ahead_column > 5'(LAST_COLUMN);
  assign ahead_row = in_row + ROW_BITS'(ahead_wrap);
  assign ahead_word = 3'((ahead_wrap ? ahead_column - 5'(LANE_CYCLES) : ahead_column) >> 1);
  assign read_next = in_valid & in_column[0] & (ahead_row <= ROW_BITS'(ROWS - 1));
  assign near_wanted = read_next & (ahead_row >= ROW_BITS'(ROW_SHIFT + 1));
  assign far_wanted = read_next & (ahead_row >= ROW_BITS'(ROW_SHIFT + 2));
  assign near_slot = near_wanted ? slot_select((ROW_BITS + 1)'(ahead_row) + (ROW_BITS + 1)'(2 - ROW_SHIFT)) : '0;
  assign far_slot = far_wanted ? slot_select((ROW_BITS + 1)'(ahead_row) + (ROW_BITS + 1)'(1 - ROW_SHIFT)) : '0;

  // COMMAND REGISTERS
  // Writes come from even beats and reads from odd ones, so no buffer gets two commands in one edge.
  logic [BUFFERS-1:0]  access_q;
  logic                write_q;
  logic [5:0]          address_q;
  logic [BUFFERS-1:0]  near_select_q;
  logic [BUFFERS-1:0]  far_select_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= '0;
      write_q <= 1'b0;
      near_select_q <= '0;
      far_select_q <= '0;
    end else begin
      access_q <= write_slot | near_slot | far_slot;
      write_q <= write_next;
      near_select_q <= near_slot;
      far_select_q <= far_slot;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= 6'(in_column[3:1]);
    if (in_column[0])
      address_q <= 6'(ahead_word);
  end

  // BUFFERS
  logic [LINE_BITS-1:0] write_word;
  logic [LINE_BITS-1:0] read_word [BUFFERS];
  logic [BIN_BITS*LANES-1:0] hold_q;  // even beat waiting for its odd partner

  always_ff @(posedge clk)
    hold_q <= in_data;

  always_comb begin
    write_word = '0;
    for (int l = 0; l < LANES; l++) begin
      write_word[SLICE_BITS*l +: BIN_BITS] = hold_q[BIN_BITS*l +: BIN_BITS];
      write_word[SLICE_BITS*l + BIN_BITS +: BIN_BITS] = in_data[BIN_BITS*l +: BIN_BITS];
    end
  end

  for (genvar b = 0; b < BUFFERS; b++) begin : buffer
    hsu_sram_64x256 sram (
      .clk     (clk),
      .ce_in   (access_q[b]),
      .we_in   (write_q),
      .addr_in (address_q),
      .wd_in   (write_word),
      .rd_out  (read_word[b])
    );
  end

  // READ REGISTERS
  // A word loads both lane cycles. The odd one then moves down, so the beat always reads the
  // low register and no select sits in front of the adders and comparators.
  logic                read_done_q;
  logic                shift_q;
  logic [BUFFERS-1:0]  near_pick_q;
  logic [BUFFERS-1:0]  far_pick_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done_q <= 1'b0;
      shift_q <= 1'b0;
      near_pick_q <= '0;
      far_pick_q <= '0;
    end else begin
      read_done_q <= |(near_select_q | far_select_q);
      shift_q <= read_done_q;
      near_pick_q <= near_select_q;
      far_pick_q <= far_select_q;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : column
    logic                          read_clk;
    logic                          ahead_clk;
    logic [1:0][SLICE_BITS-1:0]    word_slice;    // far, near
    logic [1:0][BIN_BITS-1:0]      line_read_q;   // far, near: lane cycle in use
    logic [1:0][BIN_BITS-1:0]      line_ahead_q;  // far, near: odd lane cycle

    hsu_icg read_gate (
      .clk         (clk),
      .enable      (read_done_q | shift_q | rst),
      .test_enable (scan_en),
      .gated_clk   (read_clk)
    );

    hsu_icg ahead_gate (
      .clk         (clk),
      .enable      (read_done_q | rst),
      .test_enable (scan_en),
      .gated_clk   (ahead_clk)
    );

    always_comb begin
      word_slice = '0;
      for (int b = 0; b < BUFFERS; b++) begin
        word_slice[0] |= read_word[b][SLICE_BITS*l +: SLICE_BITS] & {SLICE_BITS{near_pick_q[b]}};
        word_slice[1] |= read_word[b][SLICE_BITS*l +: SLICE_BITS] & {SLICE_BITS{far_pick_q[b]}};
      end
    end

    always_ff @(posedge read_clk) begin
      line_read_q[0] <= word_slice[0][0 +: BIN_BITS] | (line_ahead_q[0] & {BIN_BITS{shift_q}});
      line_read_q[1] <= word_slice[1][0 +: BIN_BITS] | (line_ahead_q[1] & {BIN_BITS{shift_q}});
    end

    always_ff @(posedge ahead_clk) begin
      line_ahead_q[0] <= word_slice[0][BIN_BITS +: BIN_BITS];
      line_ahead_q[1] <= word_slice[1][BIN_BITS +: BIN_BITS];
    end

    assign near_data[BIN_BITS*l +: BIN_BITS] = line_read_q[0];
    assign far_data[BIN_BITS*l +: BIN_BITS] = line_read_q[1];
  end

endmodule
