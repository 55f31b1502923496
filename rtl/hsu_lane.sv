// One phi lane: window registers, 13-tap carry-save sum and normalization.
module hsu_lane
  import hsu_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                   clk,              // column clock, gated

  // window load and taps
  input  logic [BIN_BITS-1:0]    next_bin,         // bin LANE of the store bus
  output logic [BIN_BITS-1:0]    current_bin,
  output logic [BIN_BITS-1:0]    previous_bin,
  input  logic [TAPS*BIN_BITS-1:0] taps,           // x(p - 6) in the low bits

  // row constants
  input  logic [2:0]             width,
  input  logic                   first_column,
  input  logic                   last_column,
  input  logic [NORM_BITS-1:0]   norm,

  output logic [BIN_BITS-1:0]    phi_bin
);

  localparam int PRODUCT_BITS = SUM_BITS + NORM_BITS + 1;   // S x N + 2^16 < 2^37
  localparam int DIGITS = (NORM_BITS + 2) / 2;              // radix-4 digits of N on 13 bits
  localparam int ROUND_BIT = 16;
  localparam int SHIFT = 17;

  // Carry-save adders on whole rows. Both sums reduce their rows to two and
  // end in a single carry-propagate add, as in "Power Optimization of
  // Sum-of-Products Design for Signal Processing Applications", section III.A.
  function automatic logic [2*SUM_BITS-1:0] add3_sum(
    input logic [SUM_BITS-1:0] a,
    input logic [SUM_BITS-1:0] b,
    input logic [SUM_BITS-1:0] c
  );
    logic [SUM_BITS-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, a ^ b ^ c};
  endfunction

  function automatic logic [2*PRODUCT_BITS-1:0] add3_product(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    logic [PRODUCT_BITS-1:0] carry;
    carry = (a & b) | (a & c) | (b & c);
    return {carry << 1, a ^ b ^ c};
  endfunction

  // WINDOW REGISTERS
  // window_q[0] holds the word being smoothed, window_q[1] the word before it.
  // The word after it is still on the store bus.
  logic [BIN_BITS-1:0] window_q [2];

  always_ff @(posedge clk) begin
    window_q[0] <= next_bin;
    window_q[1] <= window_q[0];
  end

  assign current_bin = window_q[0];
  assign previous_bin = window_q[1];

  // TAP MASK
  // Tap j (0 to 12) reads bin p + j - 6. It is kept when it lies inside the
  // kernel width and inside the row.
  logic [TAPS-1:0] mask;
  logic [TAPS-1:0] mask_q;

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      int offset;
      offset = j - MAX_WIDTH;
      mask[j] = (offset < 0 ? -offset : offset) <= int'(width);
      if (first_column && LANE + offset < 0) begin
        mask[j] = 1'b0;
      end
      if (last_column && LANE + offset > LANES - 1) begin
        mask[j] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    mask_q <= mask;
  end

  // STAGE 1: MASK AND COMPRESS 13 TAPS TO FOUR ROWS
  logic [SUM_BITS-1:0] tap_row [TAPS];
  logic [SUM_BITS-1:0] level1 [9];
  logic [SUM_BITS-1:0] level2 [6];
  logic [SUM_BITS-1:0] level3 [4];
  logic [SUM_BITS-1:0] stage1_q [4];

  always_comb begin
    for (int j = 0; j < TAPS; j++) begin
      int offset;
      offset = j - MAX_WIDTH;
      tap_row[j] = mask_q[j] ? SUM_BITS'(taps[j*BIN_BITS +: BIN_BITS]) << (MAX_WIDTH - (offset < 0 ? -offset : offset)) : '0;
    end
    for (int g = 0; g < 4; g++) begin
      {level1[2*g+1], level1[2*g]} = add3_sum(tap_row[3*g], tap_row[3*g+1], tap_row[3*g+2]);
    end
    level1[8] = tap_row[12];
    for (int g = 0; g < 3; g++) begin
      {level2[2*g+1], level2[2*g]} = add3_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    for (int g = 0; g < 2; g++) begin
      {level3[2*g+1], level3[2*g]} = add3_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
  end

  always_ff @(posedge clk) begin
    stage1_q <= level3;
  end

  // STAGE 2: COMPRESS TO TWO ROWS
  logic [SUM_BITS-1:0] level4 [3];
  logic [SUM_BITS-1:0] level5 [2];
  logic [SUM_BITS-1:0] stage2_q [2];

  always_comb begin
    {level4[1], level4[0]} = add3_sum(stage1_q[0], stage1_q[1], stage1_q[2]);
    level4[2] = stage1_q[3];
    {level5[1], level5[0]} = add3_sum(level4[0], level4[1], level4[2]);
  end

  always_ff @(posedge clk) begin
    stage2_q <= level5;
  end

  // SUM REGISTER
  // The two compressor levels and the 24-bit add came to 61.6 ps over the period at global
  // routing, so the add has an edge of its own. The seed latency grows by one edge.
  logic [SUM_BITS-1:0] sum_q;

  always_ff @(posedge clk) begin
    sum_q <= stage2_q[0] + stage2_q[1];
  end

  // BOOTH SELECTS
  // N is zero-extended to 13 bits, so the top digit is never negative and
  // N = 2048 stays positive.
  logic [NORM_BITS+1:0] norm_extended;
  logic [DIGITS-1:0]    booth_one;
  logic [DIGITS-1:0]    booth_two;
  logic [DIGITS-1:0]    booth_negative;
  logic [DIGITS-1:0]    booth_one_q;
  logic [DIGITS-1:0]    booth_two_q;
  logic [DIGITS-1:0]    booth_negative_q;

  always_comb begin
    norm_extended = {2'b00, norm};
    for (int i = 0; i < DIGITS; i++) begin
      logic high;
      logic middle;
      logic low;
      high = norm_extended[2*i+1];
      middle = norm_extended[2*i];
      low = i == 0 ? 1'b0 : norm_extended[2*i-1];
      booth_one[i] = middle ^ low;
      booth_two[i] = (high && !middle && !low) || (!high && middle && low);
      booth_negative[i] = high && !(middle && low);
    end
  end

  always_ff @(posedge clk) begin
    booth_one_q <= booth_one;
    booth_two_q <= booth_two;
    booth_negative_q <= booth_negative;
  end

  // STAGE 3: PARTIAL PRODUCTS OF S x N AND COMPRESS
  // A negative digit adds the inverted multiple and a one at its lowest bit.
  // Each row carries its inverted sign bit instead of a sign extension, and
  // SIGN_CONSTANT takes back the weight of those bits. The ones of all digits,
  // the rounding half and the constant share one row.
  function automatic logic [PRODUCT_BITS-1:0] sign_constant();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total -= PRODUCT_BITS'(1) << (2 * i + SUM_BITS + 1);
    end
    return total;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] SIGN_CONSTANT = sign_constant();

  logic [PRODUCT_BITS-1:0] product_row [DIGITS+1];
  logic [PRODUCT_BITS-1:0] level6 [6];
  logic [PRODUCT_BITS-1:0] level7 [4];
  logic [PRODUCT_BITS-1:0] level8 [3];
  logic [PRODUCT_BITS-1:0] level9 [2];
  logic [PRODUCT_BITS-1:0] stage3_q [2];

  always_comb begin
    product_row[DIGITS] = SIGN_CONSTANT;
    product_row[DIGITS][ROUND_BIT] = 1'b1;
    for (int i = 0; i < DIGITS; i++) begin
      logic [SUM_BITS:0] multiple;
      multiple = '0;
      if (booth_one_q[i]) begin
        multiple = {1'b0, sum_q};
      end
      if (booth_two_q[i]) begin
        multiple = {sum_q, 1'b0};
      end
      product_row[i] = PRODUCT_BITS'({!booth_negative_q[i], multiple ^ {(SUM_BITS+1){booth_negative_q[i]}}}) << (2 * i);
      product_row[DIGITS][2*i] = booth_negative_q[i];
    end
    {level6[1], level6[0]} = add3_product(product_row[0], product_row[1], product_row[2]);
    {level6[3], level6[2]} = add3_product(product_row[3], product_row[4], product_row[5]);
    level6[4] = product_row[6];
    level6[5] = product_row[7];
    {level7[1], level7[0]} = add3_product(level6[0], level6[1], level6[2]);
    {level7[3], level7[2]} = add3_product(level6[3], level6[4], level6[5]);
    {level8[1], level8[0]} = add3_product(level7[0], level7[1], level7[2]);
    level8[2] = level7[3];
    {level9[1], level9[0]} = add3_product(level8[0], level8[1], level8[2]);
  end

  always_ff @(posedge clk) begin
    stage3_q <= level9;
  end

  // STAGE 4: FINAL ADD, ROUND AND SATURATE
  logic [PRODUCT_BITS-SHIFT-1:0] scaled;
  logic [BIN_BITS-1:0]           stage4_q;

  assign scaled = (PRODUCT_BITS-SHIFT)'((stage3_q[0] + stage3_q[1]) >> SHIFT);

  always_ff @(posedge clk) begin
    stage4_q <= scaled[PRODUCT_BITS-SHIFT-1:BIN_BITS] != '0 ? '1 : scaled[BIN_BITS-1:0];
  end

  assign phi_bin = stage4_q;

endmodule
