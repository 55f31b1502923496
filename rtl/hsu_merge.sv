// Link alignment, framing and saturating merge of the four stage-1 links.
module hsu_merge
  import hsu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  // links, link i in bit i and data bits 128 i + 127 to 128 i
  input  logic [3:0]                 link_valid,
  input  logic [3:0]                 link_first,
  input  logic [4*WORD_BITS-1:0]     link_data,

  // south-strip write bus, one edge ahead of the store write
  output logic                       write_valid,
  output logic [8:0]                 write_index,
  output logic [WORD_BITS-1:0]       write_data,
  output logic                       event_abort,

  // stray words sampled at one edge, 0 to 4
  output logic [2:0]                 stray_count
);

  localparam int LINKS = 4;
  localparam int DEPTH = 4;
  localparam logic [8:0] LAST_WORD = 9'(EVENT_WORDS - 1);

  // LINK PORT REGISTERS
  logic [LINKS-1:0]     port_valid_q;
  logic [LINKS-1:0]     port_first_q;
  logic [WORD_BITS-1:0] port_data_q [LINKS];

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid_q <= '0;
    end else begin
      port_valid_q <= link_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_first_q <= link_first;
    for (int i = 0; i < LINKS; i++) begin
      port_data_q[i] <= link_data[i*WORD_BITS +: WORD_BITS];
    end
  end

  // FRAMING STATE
  // open_q and fill_q repeat what the word count and the pointers say, so that
  // the drop decision starts from flops and not from comparators.
  logic [8:0]           link_count_q [LINKS];     // words of the link's open event, 0 when none
  logic [LINKS-1:0]     open_q;
  logic [2:0]           fill_q [LINKS];           // words waiting in the FIFO, 0 to 4
  logic [2:0]           write_pointer_q [LINKS];
  logic [2:0]           read_pointer_q [LINKS];
  logic [WORD_BITS-1:0] fifo_q [LINKS][DEPTH];
  logic [8:0]           merge_index_q;
  logic                 merge_last_q;             // merge_index_q is word 431

  // FRAMING RULES
  logic [LINKS-1:0] first_word;
  logic [LINKS-1:0] early_first;
  logic [LINKS-1:0] stray;
  logic [LINKS-1:0] accept;
  logic [LINKS-1:0] head_ready;
  logic [LINKS-1:0] link_done;

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      first_word[i] = port_valid_q[i] && port_first_q[i];
      early_first[i] = first_word[i] && open_q[i];
      stray[i] = port_valid_q[i] && !port_first_q[i] && !open_q[i];
      accept[i] = port_valid_q[i] && !stray[i];
      head_ready[i] = fill_q[i] != 3'd0;
      link_done[i] = link_count_q[i] == LAST_WORD;
    end
  end

  // Skew is the spread of the in-flight counts (fill plus the word at the
  // port), 0 to 5 words per link. Every link shares the same popped count, so
  // the spread equals the spread of the per-link word counts.
  logic any_four_up;
  logic any_five;
  logic any_zero;
  logic any_one_down;
  logic skew_drop;
  logic drop;

  always_comb begin
    any_four_up = 1'b0;
    any_five = 1'b0;
    any_zero = 1'b0;
    any_one_down = 1'b0;
    for (int i = 0; i < LINKS; i++) begin
      any_four_up |= fill_q[i] == 3'd4 || (fill_q[i] == 3'd3 && accept[i]);
      any_five |= fill_q[i] == 3'd4 && accept[i];
      any_zero |= fill_q[i] == 3'd0 && !accept[i];
      any_one_down |= fill_q[i] == 3'd0 || (fill_q[i] == 3'd1 && !accept[i]);
    end
    skew_drop = (any_four_up && any_zero) || (any_five && any_one_down);
    drop = skew_drop || (|early_first);
  end

  // ALIGNMENT FIFOS
  // Every accepted word is written, so the write enable does not wait for the
  // drop decision. A drop then moves the read pointer over the discarded words
  // and keeps only a first word written at this edge.
  logic pop;
  logic pop_keep;

  assign pop = &head_ready;
  assign pop_keep = pop && (!drop || merge_last_q);

  always_ff @(posedge clk) begin
    for (int i = 0; i < LINKS; i++) begin
      if (accept[i]) begin
        fifo_q[i][write_pointer_q[i][1:0]] <= port_data_q[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < LINKS; i++) begin
        link_count_q[i] <= '0;
        open_q[i] <= 1'b0;
        fill_q[i] <= '0;
        write_pointer_q[i] <= '0;
        read_pointer_q[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LINKS; i++) begin
        write_pointer_q[i] <= write_pointer_q[i] + 3'(accept[i]);
        if (drop) begin
          read_pointer_q[i] <= write_pointer_q[i] + 3'(accept[i] && !port_first_q[i]);
          fill_q[i] <= 3'(first_word[i]);
        end else begin
          if (pop) begin
            read_pointer_q[i] <= read_pointer_q[i] + 3'd1;
          end
          fill_q[i] <= fill_q[i] + 3'(accept[i]) - 3'(pop);
        end

        if (first_word[i]) begin
          link_count_q[i] <= 9'd1;
          open_q[i] <= 1'b1;
        end else if (drop) begin
          link_count_q[i] <= '0;
          open_q[i] <= 1'b0;
        end else if (accept[i]) begin
          link_count_q[i] <= link_done[i] ? '0 : link_count_q[i] + 9'd1;
          open_q[i] <= !link_done[i];
        end
      end
    end
  end

  // MERGED WORD INDEX
  always_ff @(posedge clk) begin
    if (rst || drop) begin
      merge_index_q <= '0;
      merge_last_q <= 1'b0;
    end else if (pop) begin
      merge_index_q <= merge_last_q ? '0 : merge_index_q + 9'd1;
      merge_last_q <= merge_index_q == LAST_WORD - 9'd1;
    end
  end

  // CARRY-SAVE REDUCTION
  // Two carry-save levels bring the four heads to two rows per bin. The rows
  // are registered, and the carry chain and saturation follow in the bus stage,
  // because head select, reduction and a carry chain together overran the period.
  localparam int TOTAL_BITS = BIN_BITS + 2;

  logic [WORD_BITS-1:0]  head [LINKS];
  logic [TOTAL_BITS-1:0] reduced_sum [WORD_BINS];
  logic [TOTAL_BITS-1:0] reduced_carry [WORD_BINS];

  always_comb begin
    for (int i = 0; i < LINKS; i++) begin
      head[i] = fifo_q[i][read_pointer_q[i][1:0]];
    end
  end

  always_comb begin
    for (int b = 0; b < WORD_BINS; b++) begin
      logic [TOTAL_BITS-1:0] bin [LINKS];
      logic [TOTAL_BITS-1:0] partial;
      logic [TOTAL_BITS-1:0] carry;
      for (int i = 0; i < LINKS; i++) begin
        bin[i] = TOTAL_BITS'(head[i][b*BIN_BITS +: BIN_BITS]);
      end
      partial = bin[0] ^ bin[1] ^ bin[2];
      carry = ((bin[0] & bin[1]) | (bin[0] & bin[2]) | (bin[1] & bin[2])) << 1;
      reduced_sum[b] = partial ^ carry ^ bin[3];
      reduced_carry[b] = ((partial & carry) | (partial & bin[3]) | (carry & bin[3])) << 1;
    end
  end

  // MERGE REGISTER
  logic                  merge_valid_q;
  logic                  merge_abort_q;
  logic [8:0]            merge_word_q;
  logic [TOTAL_BITS-1:0] merge_sum_q [WORD_BINS];
  logic [TOTAL_BITS-1:0] merge_carry_q [WORD_BINS];

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_valid_q <= 1'b0;
      merge_abort_q <= 1'b0;
    end else begin
      merge_valid_q <= pop_keep;
      merge_abort_q <= drop;
    end
  end

  always_ff @(posedge clk) begin
    merge_word_q <= merge_index_q;
    for (int b = 0; b < WORD_BINS; b++) begin
      merge_sum_q[b] <= reduced_sum[b];
      merge_carry_q[b] <= reduced_carry[b];
    end
  end

  // SATURATING ADD
  logic [WORD_BITS-1:0] merged;

  always_comb begin
    for (int b = 0; b < WORD_BINS; b++) begin
      logic [TOTAL_BITS-1:0] total;
      total = merge_sum_q[b] + merge_carry_q[b];
      merged[b*BIN_BITS +: BIN_BITS] = total[TOTAL_BITS-1:BIN_BITS] != '0 ? '1 : total[BIN_BITS-1:0];
    end
  end

  // STRAY COUNT
  logic [2:0] stray_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      stray_count_q <= '0;
    end else begin
      stray_count_q <= 3'(stray[0]) + 3'(stray[1]) + 3'(stray[2]) + 3'(stray[3]);
    end
  end

  assign stray_count = stray_count_q;

  // SOUTH-STRIP BUS REGISTER
  logic                 write_valid_q;
  logic                 event_abort_q;
  logic [8:0]           write_index_q;
  logic [WORD_BITS-1:0] write_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
      event_abort_q <= 1'b0;
    end else begin
      write_valid_q <= merge_valid_q;
      event_abort_q <= merge_abort_q;
    end
  end

  always_ff @(posedge clk) begin
    write_index_q <= merge_word_q;
    write_data_q <= merged;
  end

  assign write_valid = write_valid_q;
  assign write_index = write_index_q;
  assign write_data = write_data_q;
  assign event_abort = event_abort_q;

endmodule
