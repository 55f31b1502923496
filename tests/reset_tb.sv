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
  // Every output bit is watched on its own. Control bits must stay known and the tied bits
  // must read 0 from the release of both resets on. Data bits may stay unknown, because a
  // record is qualified by seed_valid and read data by reg_ack, and they are listed instead.
  localparam int BITS = 102;
  localparam int PORTS = 7;

  wire [BITS-1:0] watched = {reg_rdata, seed_data, scan_out, reg_ack, seed_last, seed_valid};

  // name, lowest bit in watched, lowest bit of the port slice, width, class
  string port_name [PORTS] = '{"seed_valid", "seed_last", "reg_ack", "scan_out",
                               "seed_data", "reg_rdata", "reg_rdata"};
  int port_offset [PORTS] = '{0, 2, 3, 4, 12, 70, 86};
  int port_low [PORTS] = '{0, 0, 0, 0, 0, 0, 16};
  int port_width [PORTS] = '{2, 1, 1, 8, 58, 16, 16};
  string port_class [PORTS] = '{"control", "control", "control", "control",
                                "data", "data", "tied"};

  int unknown_samples [BITS];
  real first_unknown [BITS];
  int tied_wrong = 0;
  int control_x = 0;
  real first_control_x = -1.0;
  int markers = 0;
  logic watching = 1'b0;

  initial begin
    for (int b = 0; b < BITS; b++) begin
      unknown_samples[b] = 0;
      first_unknown[b] = -1.0;
    end
  end

  function automatic string class_of(input int b);
    for (int p = 0; p < PORTS; p++) begin
      if (b >= port_offset[p] && b < port_offset[p] + port_width[p]) begin
        return port_class[p];
      end
    end
    return "none";
  endfunction

  function automatic bit unknown(input logic value);
    return value === 1'bx || value === 1'bz;
  endfunction

  // Outputs are sampled just before each rising edge of either clock. Single bits are
  // compared with === because $isunknown of a concatenation is wrong in Icarus.
  task automatic sample(input string clock);
    logic [BITS-1:0] now;
    bit control_now;
    if (watching) begin
      now = watched;
      control_now = 1'b0;
      for (int b = 0; b < BITS; b++) begin
        if (unknown(now[b])) begin
          unknown_samples[b]++;
          if (first_unknown[b] < 0) begin
            first_unknown[b] = $realtime;
          end
          if (class_of(b) == "control") begin
            control_now = 1'b1;
          end
        end
      end
      if (control_now) begin
        control_x++;
        if (first_control_x < 0) begin
          first_control_x = $realtime;
          $display("X on a control output at %0.3f ns (%s): seed_valid=%b seed_last=%b reg_ack=%b scan_out=%b",
                   $realtime, clock, seed_valid, seed_last, reg_ack, scan_out);
        end
      end
      if (reg_rdata[31:16] !== 16'h0000) begin
        tied_wrong++;
        if (tied_wrong == 1) begin
          $display("reg_rdata[31:16] reads %b at %0.3f ns", reg_rdata[31:16], $realtime);
        end
      end
      // The marker's seed_data is printed, not checked. On the gate netlists one record bit
      // fed by the unreset column tags stays unknown there through reconvergent logic, although
      // it reads 0 for either value of the tags.
      if (clock == "core_clk" && seed_valid === 2'b10) begin
        markers++;
        $display("restart marker at %0.3f ns: seed_last=%b seed_data=%b", $realtime, seed_last, seed_data);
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

  // UNKNOWN LIST
  // One line per run of neighbouring bits of a port with the same count and first time.
  task automatic list_unknowns(output int control_bits, output int data_bits, output int tied_bits);
    logic [BITS-1:0] last;
    last = watched;
    control_bits = 0;
    data_bits = 0;
    tied_bits = 0;
    for (int p = 0; p < PORTS; p++) begin
      int b = port_offset[p];
      while (b < port_offset[p] + port_width[p]) begin
        int top = b;
        string end_value;
        if (unknown_samples[b] == 0) begin
          b++;
          continue;
        end
        while (top + 1 < port_offset[p] + port_width[p]
               && unknown_samples[top + 1] == unknown_samples[b]
               && first_unknown[top + 1] == first_unknown[b]
               && unknown(last[top + 1]) == unknown(last[b])) begin
          top++;
        end
        end_value = unknown(last[b]) ? "unknown at the end" : "known at the end";
        if (port_width[p] == 1) begin
          $display("UNKNOWN %s %s: %0d samples from %0.3f ns, %s", port_name[p], port_class[p],
                   unknown_samples[b], first_unknown[b], end_value);
        end else if (top == b) begin
          $display("UNKNOWN %s[%0d] %s: %0d samples from %0.3f ns, %s", port_name[p],
                   b - port_offset[p] + port_low[p], port_class[p], unknown_samples[b], first_unknown[b], end_value);
        end else begin
          $display("UNKNOWN %s[%0d:%0d] %s: %0d samples each from %0.3f ns, %s", port_name[p],
                   top - port_offset[p] + port_low[p], b - port_offset[p] + port_low[p], port_class[p],
                   unknown_samples[b], first_unknown[b], end_value);
        end
        if (port_class[p] == "control") begin
          control_bits += top - b + 1;
        end else if (port_class[p] == "tied") begin
          tied_bits += top - b + 1;
        end else begin
          data_bits += top - b + 1;
        end
        b = top + 1;
      end
    end
  endtask

  // SEQUENCE
  // Both resets are held from time zero with the clocks running.
  initial begin
    int control_bits;
    int data_bits;
    int tied_bits;
    #(CORE_HALF * 3);
    $display("control outputs at %0.3f ns: seed_valid=%b seed_last=%b reg_ack=%b scan_out=%b",
             $realtime, seed_valid, seed_last, reg_ack, scan_out);
    #(RESET_NS - CORE_HALF * 3);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    watching = 1'b1;
    #(WATCH_NS);
    list_unknowns(control_bits, data_bits, tied_bits);
    $display("FIGURE control_x_samples %0d", control_x);
    $display("FIGURE tied_wrong_samples %0d", tied_wrong);
    $display("FIGURE restart_markers %0d", markers);
    $display("FIGURE unknown_control_bits %0d", control_bits);
    $display("FIGURE unknown_tied_bits %0d", tied_bits);
    $display("FIGURE unknown_data_bits %0d", data_bits);
    $display("seed_data at end: %b", seed_data);
    $display("reg_rdata at end: %b", reg_rdata);
    if (control_x == 0 && tied_wrong == 0 && markers == 1) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL");
    end
    $finish;
  end

endmodule
