`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int CHECKED_BITS = 64;
  localparam real SHIFT_PERIOD = 10.0;    // 100 MHz on both clocks in shift mode

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [7:0] scan_in = '0;

  wire [1:0] seed_valid;
  wire [57:0] seed_data;
  wire seed_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  albion_hsu dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (1'b1),
    .cfg_rst_n   (1'b1),
    .link0_valid (1'b0),
    .link0_first (1'b0),
    .link0_data  (128'd0),
    .link1_valid (1'b0),
    .link1_first (1'b0),
    .link1_data  (128'd0),
    .link2_valid (1'b0),
    .link2_first (1'b0),
    .link2_data  (128'd0),
    .link3_valid (1'b0),
    .link3_first (1'b0),
    .link3_data  (128'd0),
    .seed_valid  (seed_valid),
    .seed_data   (seed_data),
    .seed_last   (seed_last),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    (16'd0),
    .reg_wdata   (32'd0),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // cfg_clk runs a quarter period behind core_clk, so that no edges meet.
  always #(SHIFT_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(SHIFT_PERIOD / 4);
    forever #(SHIFT_PERIOD / 2) cfg_clk = !cfg_clk;
  end

  // Next bit of a chain's pattern (xorshift32).
  function automatic logic [31:0] advance(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  int length [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  logic [CHAINS-1:0] done = '0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      checked[c] = 0;
      errors[c] = 0;
    end
  end

  // SHIFT
  // Each chain samples scan_out and sets scan_in on the falling edge of its clock. The bit
  // that entered at rising edge k leaves after edge k + length - 1, inverted once a flop,
  // and the first bit set is checked when the count of set bits reaches the length.
  for (genvar c = 0; c < CHAINS; c++) begin : shift
    wire clock = (c == CHAINS - 1) ? cfg_clk : core_clk;
    logic [31:0] source_state;
    logic [31:0] expect_state;
    int cycle = 0;
    int chain_length;

    initial begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), chain_length) || chain_length < 1) begin
        $display("SCAN SHIFT FAIL no +length%0d", c);
        $finish;
      end
      length[c] = chain_length;
      source_state = 32'h1234_5678 + c;
      expect_state = source_state;
    end

    always @(negedge clock) begin
      if (!done[c]) begin
        if (cycle >= length[c]) begin
          if (scan_out[c] !== (expect_state[0] ^ (length[c] % 2 == 1))) begin
            if (errors[c] == 0) begin
              $display("chain %0d: first wrong bit at check %0d, scan_out=%b", c, checked[c], scan_out[c]);
            end
            errors[c]++;
          end
          checked[c]++;
          expect_state = advance(expect_state);
          if (checked[c] == CHECKED_BITS) begin
            done[c] = 1'b1;
          end
        end
        scan_in[c] = source_state[0];
        source_state = advance(source_state);
        cycle++;
      end
    end
  end

  // VERDICT
  initial begin
    wait (&done);
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] != 0) begin
        $display("SCAN SHIFT FAIL");
        $finish;
      end
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
