// One complex multiply-accumulate lane of the equalizer.
module duc_eq_lane (
    input  logic                clk,
    input  logic                band,
    input  logic [1:0][31:0]    lane_x,      // per band, from the history group muxes
    input  logic [1:0][23:0]    lane_coef,   // per band, from the coefficient group muxes
    input  logic                first,
    output logic signed [31:0]  acc_i,
    output logic signed [31:0]  acc_q
);

  // OPERAND REGISTERS
  logic [31:0] x_op;
  logic [23:0] c_op;

  always_ff @(posedge clk) begin
    x_op <= lane_x[band];
    c_op <= lane_coef[band];
  end

  // PARTIAL PRODUCTS
  // The 12-bit coefficient is split into a signed upper and an unsigned lower 6 bits, so
  // the first stage forms only 16x6 products. The halves are combined in the accumulator.
  logic signed [15:0] xi;
  logic signed [15:0] xq;
  logic signed [5:0]  ci_high;
  logic signed [5:0]  cq_high;
  logic signed [6:0]  ci_low;
  logic signed [6:0]  cq_low;

  always_comb begin
    xi      = x_op[31:16];
    xq      = x_op[15:0];
    ci_high = c_op[23:18];
    cq_high = c_op[11:6];
    ci_low  = {1'b0, c_op[17:12]};
    cq_low  = {1'b0, c_op[5:0]};
  end

  logic signed [22:0] re_high;
  logic signed [22:0] re_low;
  logic signed [22:0] im_high;
  logic signed [22:0] im_low;

  always_ff @(posedge clk) begin
    re_high <= xi * ci_high - xq * cq_high;
    re_low  <= xi * ci_low - xq * cq_low;
    im_high <= xi * cq_high + xq * ci_high;
    im_low  <= xi * cq_low + xq * ci_low;
  end

  // ACCUMULATOR
  // Eight products need 32 bits because the largest imaginary sum is exactly 2^30.
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;

  always_comb begin
    base_i = first ? 32'sd0 : acc_i;
    base_q = first ? 32'sd0 : acc_q;
  end

  always_ff @(posedge clk) begin
    acc_i <= base_i + (32'(re_high) <<< 6) + 32'(re_low);
    acc_q <= base_q + (32'(im_high) <<< 6) + 32'(im_low);
  end

endmodule
