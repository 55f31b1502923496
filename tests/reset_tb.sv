`timescale 1ns/1ps

module reset_tb;

  localparam real CORE_HALF = 0.4445;
  localparam real CFG_HALF = 5.0;
  localparam real RESET_NS = 60.0;      // six cfg_clk periods
  localparam real WATCH_NS = 300.0;

  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [3:0] link_valid = '0;
  logic [3:0] link_first = '0;
  logic [127:0] link_data [4];

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  wire [1:0] seed_valid;
  wire [57:0] seed_data;
  wire seed_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  initial begin
    for (int i = 0; i < 4; i++) begin
      link_data[i] = '0;
    end
  end

  albion_hsu dut (
    .core_clk    (core_clk),
    .cfg_clk     (cfg_clk),
    .core_rst_n  (core_rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .link0_valid (link_valid[0]),
    .link0_first (link_first[0]),
    .link0_data  (link_data[0]),
    .link1_valid (link_valid[1]),
    .link1_first (link_first[1]),
    .link1_data  (link_data[1]),
    .link2_valid (link_valid[2]),
    .link2_first (link_first[2]),
    .link2_data  (link_data[2]),
    .link3_valid (link_valid[3]),
    .link3_first (link_first[3]),
    .link3_data  (link_data[3]),
    .seed_valid  (seed_valid),
    .seed_data   (seed_data),
    .seed_last   (seed_last),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CORE_HALF) core_clk = !core_clk;
  always #(CFG_HALF) cfg_clk = !cfg_clk;

  // X WATCH
  int control_x = 0;
  int data_x [2];
  real first_control_x = -1.0;
  real first_data_x [2];
  logic watching = 1'b0;

  initial begin
    first_data_x[0] = -1.0;
    first_data_x[1] = -1.0;
    data_x[0] = 0;
    data_x[1] = 0;
  end

  // Outputs are sampled just before each rising edge of either clock. The XOR reduction
  // finds X or Z, because $isunknown of a concatenation is wrong in Icarus.
  task automatic sample(input string clock);
    if (watching) begin
      if ((^{seed_valid, seed_last, reg_ack, scan_out}) === 1'bx) begin
        control_x++;
        if (first_control_x < 0) begin
          first_control_x = $realtime;
          $display("X on a control output at %0.3f ns (%s): seed_valid=%b seed_last=%b reg_ack=%b scan_out=%b",
                   $realtime, clock, seed_valid, seed_last, reg_ack, scan_out);
        end
      end
      if ((^seed_data) === 1'bx) begin
        data_x[0]++;
        if (first_data_x[0] < 0) begin
          first_data_x[0] = $realtime;
        end
      end
      if ((^reg_rdata) === 1'bx) begin
        data_x[1]++;
        if (first_data_x[1] < 0) begin
          first_data_x[1] = $realtime;
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    #(CORE_HALF * 1.8);
    sample("core_clk");
  end

  always @(posedge cfg_clk) begin
    #(CFG_HALF * 1.9);
    sample("cfg_clk");
  end

  // SEQUENCE
  // Both resets are held from time zero with the clocks running.
  initial begin
    #(CORE_HALF * 3);
    $display("control outputs at %0.3f ns: seed_valid=%b seed_last=%b reg_ack=%b scan_out=%b",
             $realtime, seed_valid, seed_last, reg_ack, scan_out);
    #(RESET_NS - CORE_HALF * 3);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    watching = 1'b1;
    #(WATCH_NS);
    $display("FIGURE control_x_samples %0d", control_x);
    $display("FIGURE seed_data_x_samples %0d", data_x[0]);
    $display("FIGURE reg_rdata_x_samples %0d", data_x[1]);
    $display("seed_data at end: %b", seed_data);
    $display("reg_rdata at end: %b", reg_rdata);
    if (control_x == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL");
    end
    $finish;
  end

endmodule
