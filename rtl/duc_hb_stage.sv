// Halfband stage that computes a whole output in one pass of fixed-coefficient arithmetic.
module duc_hb_stage #(
    parameter int TAPS = 2,
    parameter int CENTRE_GAP = 2,
    parameter int OUTER [2] = '{0, 0}  // q_1 and q_2, used up to q_(TAPS-1)
) (
    input  logic               clk,
    input  logic               core_rst,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    input  logic               in_load,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q,
    output logic               out_load
);

  localparam int HISTORY = 2 * TAPS;
  localparam logic signed [33:0] HALF = 34'sd65536;

  function automatic logic signed [15:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // HISTORY
  // The previous stage's output register is x[m] here, so only x[m-1] and older are kept.
  // in_load is high in the cycle before in_i changes, and in_q changes one edge after in_i.
  // seen[k] is set once x[m-k] is a real sample, and the entry counts as zero before that.
  logic signed [15:0]    older_i [1:HISTORY-1];
  logic signed [15:0]    older_q [1:HISTORY-1];
  logic [HISTORY-1:0]    seen;
  logic [CENTRE_GAP+1:0] arrived;

  always_ff @(posedge clk) begin
    if (in_load) begin
      older_i[1] <= in_i;
      for (int k = 2; k < HISTORY; k++) begin
        older_i[k] <= older_i[k-1];
      end
    end
    if (arrived[0]) begin
      older_q[1] <= in_q;
      for (int k = 2; k < HISTORY; k++) begin
        older_q[k] <= older_q[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      seen    <= '0;
      arrived <= '0;
    end else begin
      if (in_load) begin
        seen <= {seen[HISTORY-2:0], 1'b1};
      end
      arrived <= {arrived[CENTRE_GAP:0], in_load};
    end
  end

  // PASS SELECT
  // Each input starts four passes: y[2m] for I and Q, then y[2m+1] for I and Q CENTRE_GAP cycles later.
  logic pass_valid;
  logic pass_q;
  logic pass_centre;

  assign pass_valid = arrived[0] || arrived[1] || arrived[CENTRE_GAP] || arrived[CENTRE_GAP+1];
  assign pass_q = arrived[1] || arrived[CENTRE_GAP+1];
  assign pass_centre = arrived[CENTRE_GAP] || arrived[CENTRE_GAP+1];

  // PAIRS
  // A centre pass pairs the centre sample with itself and every other pair with the centre pair.
  logic signed [15:0] sample [HISTORY];
  logic signed [16:0] pair_sum [TAPS];
  logic signed [16:0] pair [TAPS];

  always_comb begin
    sample[0] = pass_q ? in_q : in_i;
    for (int k = 1; k < HISTORY; k++) begin
      sample[k] = pass_q ? older_q[k] : older_i[k];
    end
    for (int k = 0; k < HISTORY; k++) begin
      if (!seen[k]) begin
        sample[k] = '0;
      end
    end
    pair_sum[0] = 17'(sample[TAPS-1]) + 17'(pass_centre ? sample[TAPS-1] : sample[TAPS]);
    for (int i = 1; i < TAPS; i++) begin
      pair_sum[i] = pass_centre ? pair_sum[0] : 17'(sample[TAPS-1-i]) + 17'(sample[TAPS+i]);
    end
  end

  always_ff @(posedge clk) begin
    pair <= pair_sum;
  end

  // DIFFERENCES
  // The taps sum to 2^16, so the sum is taken as 2^16*s_0 + sum of q_i*(s_i - s_0) and q_0 needs no multiplier.
  logic signed [16:0] base;
  logic signed [17:0] difference [1:TAPS-1];

  always_ff @(posedge clk) begin
    base <= pair[0];
    for (int i = 1; i < TAPS; i++) begin
      difference[i] <= 18'(pair[i]) - 18'(pair[0]);
    end
  end

  // MULTIPLY
  logic signed [16:0] product_base;
  logic signed [33:0] product [1:TAPS-1];

  always_ff @(posedge clk) begin
    product_base <= base;
    for (int i = 1; i < TAPS; i++) begin
      product[i] <= difference[i] * 34'(OUTER[i-1]);
    end
  end

  // ROUND
  logic signed [33:0] total;
  logic signed [16:0] rounded;

  always_comb begin
    total = (34'(product_base) <<< 16) + HALF;
    for (int i = 1; i < TAPS; i++) begin
      total = total + product[i];
    end
  end

  always_ff @(posedge clk) begin
    rounded <= 17'(total >>> 17);
  end

  // SATURATE
  logic [3:0] tag_valid;
  logic [3:0] tag_q;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], pass_valid};
    end
    tag_q <= {tag_q[2:0], pass_q};
  end

  assign out_load = tag_valid[3] && !tag_q[3];

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_i <= saturate(rounded);
    end
    if (tag_valid[3] && tag_q[3]) begin
      out_q <= saturate(rounded);
    end
  end

endmodule
