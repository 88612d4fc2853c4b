// First halfband stage, with one multiplier shared by the taps of I and Q.
module duc_hb_serial (
    input  logic               clk,
    input  logic               core_rst,
    input  logic        [31:0] in_iq,
    input  logic               in_valid,
    output logic signed [15:0] out_i,
    output logic signed [15:0] out_q,
    output logic               out_load
);

  localparam int HISTORY = 12;
  localparam int CENTRE = 5;
  localparam int LAST_ISSUE = 11;
  localparam int LAST_STEP = 15;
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
  // history[0] is the input register, so history[k] holds x[n-k] after sample n arrives.
  // seen[k] is set once x[n-k] is a real sample, and the entry counts as zero before that.
  logic [31:0]        history [HISTORY];
  logic [HISTORY-1:0] seen;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      history[0] <= in_iq;
      for (int k = 1; k < HISTORY; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      seen <= '0;
    end else if (in_valid) begin
      seen <= {seen[HISTORY-2:0], 1'b1};
    end
  end

  // SCHEDULE
  // Steps 0 and 1 finish y[2n] for I and Q with the pair that holds the new sample.
  // Steps 2 to 11 then sum taps q_0 .. q_4 of y[2n+2], which need no newer sample.
  logic       active;
  logic [3:0] step;
  logic [2:0] tap;
  logic       quadrature;
  logic       issue;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      active <= 1'b0;
    end else if (in_valid) begin
      active <= 1'b1;
    end else if (step == 4'(LAST_STEP)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      step <= '0;
    end else if (active) begin
      step <= step + 4'd1;
    end
    assert (!(in_valid && active && step != 4'(LAST_STEP)));
  end

  assign tap = step[3:1];
  assign quadrature = step[0];
  assign issue = active && step <= 4'(LAST_ISSUE);

  // OPERAND
  // The pair with the new sample is added straight from the history. The pairs of q_0 .. q_4
  // are picked one step ahead into newer_next and older_next to keep the select out of the adder cycle.
  logic [3:0]         upcoming;
  logic [31:0]        newer_word;
  logic [31:0]        older_word;
  logic               newer_real;
  logic               older_real;
  logic signed [15:0] newer_next;
  logic signed [15:0] older_next;

  assign upcoming = step + 4'd1;

  always_comb begin
    case (upcoming[3:1])
      3'd1: begin
        newer_word = history[4];
        older_word = history[5];
        newer_real = seen[4];
        older_real = seen[5];
      end
      3'd2: begin
        newer_word = history[3];
        older_word = history[6];
        newer_real = seen[3];
        older_real = seen[6];
      end
      3'd3: begin
        newer_word = history[2];
        older_word = history[7];
        newer_real = seen[2];
        older_real = seen[7];
      end
      3'd4: begin
        newer_word = history[1];
        older_word = history[8];
        newer_real = seen[1];
        older_real = seen[8];
      end
      default: begin
        newer_word = history[0];
        older_word = history[9];
        newer_real = seen[0];
        older_real = seen[9];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    newer_next <= newer_real ? (upcoming[0] ? newer_word[15:0] : newer_word[31:16]) : '0;
    older_next <= older_real ? (upcoming[0] ? older_word[15:0] : older_word[31:16]) : '0;
  end

  logic signed [15:0] newest_sample;
  logic signed [15:0] oldest_sample;
  logic signed [15:0] newer_sample;
  logic signed [15:0] older_sample;

  assign newest_sample = quadrature ? history[0][15:0] : history[0][31:16];
  assign oldest_sample = seen[HISTORY-1] ? (quadrature ? history[HISTORY-1][15:0] : history[HISTORY-1][31:16]) : '0;
  assign newer_sample = tap == 3'd0 ? newest_sample : newer_next;
  assign older_sample = tap == 3'd0 ? oldest_sample : older_next;

  logic signed [17:0] coefficient;

  always_comb begin
    case (tap)
      3'd1:    coefficient = 18'sd82128;
      3'd2:    coefficient = -18'sd23839;
      3'd3:    coefficient = 18'sd10759;
      3'd4:    coefficient = -18'sd4864;
      3'd5:    coefficient = 18'sd1907;
      default: coefficient = -18'sd555;
    endcase
  end

  logic signed [16:0] operand;
  logic signed [17:0] operand_coefficient;
  logic               operand_first;
  logic               operand_final;
  logic               operand_quadrature;
  logic               operand_valid;

  always_ff @(posedge clk) begin
    operand             <= 17'(newer_sample) + 17'(older_sample);
    operand_coefficient <= coefficient;
    operand_first       <= tap == 3'd1;
    operand_final       <= tap == 3'd0;
    operand_quadrature  <= quadrature;
  end

  // MULTIPLY
  // The coefficient is split at bit 9 so that each half-product fits one cycle.
  logic signed [25:0] product_high;
  logic signed [25:0] product_low;
  logic               product_first;
  logic               product_final;
  logic               product_quadrature;
  logic               product_valid;

  always_ff @(posedge clk) begin
    product_high       <= operand * $signed(operand_coefficient[17:9]);
    product_low        <= operand * $signed({1'b0, operand_coefficient[8:0]});
    product_first      <= operand_first;
    product_final      <= operand_final;
    product_quadrature <= operand_quadrature;
  end

  // ACCUMULATE
  // Reset leaves the rounding offset in both sums, which is the partial sum of an all-zero history.
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic signed [33:0] running;
  logic signed [33:0] updated;
  logic               sum_final;
  logic               sum_quadrature;
  logic               sum_valid;

  assign running = product_first ? HALF : product_quadrature ? sum_q : sum_i;
  assign updated = running + (34'(product_high) <<< 9) + 34'(product_low);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      sum_i <= HALF;
      sum_q <= HALF;
    end else if (product_valid && !product_quadrature) begin
      sum_i <= updated;
    end else if (product_valid && product_quadrature) begin
      sum_q <= updated;
    end
  end

  always_ff @(posedge clk) begin
    sum_final      <= product_final;
    sum_quadrature <= product_quadrature;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid     <= 1'b0;
    end else begin
      operand_valid <= issue;
      product_valid <= operand_valid;
      sum_valid     <= product_valid;
    end
  end

  // OUTPUT
  // y[2n] leaves at steps 4 and 5, the centre phase y[2n+1] = x[n-5] at steps 12 and 13.
  logic [31:0]        centre_word;
  logic               centre_real;
  logic signed [16:0] finished;
  logic signed [15:0] result;
  logic               result_i;
  logic               result_q;
  logic               centre_i;
  logic               centre_q;

  assign centre_word = history[CENTRE];
  assign centre_real = seen[CENTRE];
  assign finished = sum_quadrature ? sum_q[33:17] : sum_i[33:17];
  assign result = saturate(finished);
  assign result_i = sum_valid && sum_final && !sum_quadrature;
  assign result_q = sum_valid && sum_final && sum_quadrature;
  assign centre_i = active && step == 4'(LAST_ISSUE);
  assign centre_q = active && step == 4'(LAST_ISSUE + 1);

  assign out_load = result_i || centre_i;

  always_ff @(posedge clk) begin
    if (result_i) begin
      out_i <= result;
    end else if (centre_i) begin
      out_i <= centre_real ? centre_word[31:16] : '0;
    end
    if (result_q) begin
      out_q <= result;
    end else if (centre_q) begin
      out_q <= centre_real ? centre_word[15:0] : '0;
    end
  end

endmodule
