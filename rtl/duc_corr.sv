// Block LMS correlator that updates the equalizer taps of the captured band.
module duc_corr #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        core_rst,
    input  logic        start,
    input  logic        band,
    input  logic [2:0]  step,
    // The top level fixes this port name, which Verilator only renames in its C++ model.
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    output logic        done,
    output logic        ref_rd_en,
    output logic [8:0]  ref_rd_addr,
    input  logic [63:0] ref_rd_data,
    output logic        fb_rd_en,
    output logic [8:0]  fb_rd_addr,
    input  logic [63:0] fb_rd_data,
    output logic        coef_rd_req,
    output logic [5:0]  coef_rd_entry,
    input  logic        coef_rd_ack,
    input  logic [39:0] coef_rd_data,
    output logic        coef_wr_req,
    output logic [5:0]  coef_wr_entry,
    output logic [39:0] coef_wr_data,
    input  logic        coef_wr_ack
);

  localparam int TAPS = 8 * LANES;
  localparam int CENTRE_LAG = 2 * LANES;       // x[n-D] in words
  localparam int ISSUE_END = 1024 * TAPS;
  localparam int COUNT_BITS = $clog2(ISSUE_END) + 2;

  // The product of a read issued at edge j is accumulated at j + 9. After the last product
  // of a tap, the sum with c[k] is taken at j + 10 and the request is raised at j + 11, so
  // the file sees it at j + 12. Counting up from -6 at the start edge S issues the first
  // read at S + 7, which puts tap k's request on edge S + 18 + 1024 * (k + 1).
  localparam int ISSUE_DELAY = 6;

  // COMMAND STATE
  logic       running;
  logic       update_band;
  logic [2:0] step_field;
  logic [5:0] entry;
  logic       last_entry;

  assign last_entry = entry == (update_band ? 6'(2 * TAPS - 1) : 6'(TAPS - 1));

  // READ SCHEDULE
  // Each issue cycle belongs to one sample n of one tap k. Even cycles read the word of
  // x[n-k] for the pair (n, n+1), odd cycles read the word of x[n-D] and the word of f[n].
  // Words at negative indices are not read, and their data is taken as zero.
  logic signed [COUNT_BITS-1:0] issue_count;
  logic                         issue_active;
  logic [9:0]                   lag;
  logic [9:0]                   word;

  assign issue_active = running && !issue_count[COUNT_BITS-1]
                     && issue_count != COUNT_BITS'(ISSUE_END);

  always_comb begin
    if (issue_count[0]) lag = 10'(CENTRE_LAG);
    else lag = 10'(issue_count[COUNT_BITS-2:11]);
    word = {1'b0, issue_count[9:1]} - lag;
  end

  always_ff @(posedge clk) begin
    if (start) issue_count <= -COUNT_BITS'(ISSUE_DELAY);
    else if (running && issue_count != COUNT_BITS'(ISSUE_END)) begin
      issue_count <= issue_count + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ref_rd_en <= 1'b0;
      fb_rd_en  <= 1'b0;
    end else begin
      ref_rd_en <= issue_active && !word[9];
      fb_rd_en  <= issue_active && issue_count[0];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_active) begin
      ref_rd_addr <= word[8:0];
      fb_rd_addr  <= issue_count[9:1];
    end
  end

  // SAMPLE CONTROL
  // Bit s of each pipe belongs to the sample whose read was issued s edges earlier.
  logic [8:0] valid_pipe;
  logic [8:0] last_pipe;
  logic [4:0] phase_pipe;
  logic [2:0] odd_tap_pipe;
  logic [2:0] first_pair_pipe;
  logic [2:1] read_pipe;

  always_ff @(posedge clk) begin
    if (core_rst || abort) valid_pipe <= '0;
    else valid_pipe <= {valid_pipe[7:0], issue_active};
  end

  always_ff @(posedge clk) begin
    last_pipe       <= {last_pipe[7:0], issue_count[9:0] == 10'd1023};
    phase_pipe      <= {phase_pipe[3:0], issue_count[0]};
    odd_tap_pipe    <= {odd_tap_pipe[1:0], issue_count[10]};
    first_pair_pipe <= {first_pair_pipe[1:0], issue_count[9:1] == 9'd0};
    read_pipe       <= {read_pipe[1], ref_rd_en};
  end

  // WORD ALIGNMENT
  // For an odd tap, x[n-k] of an even n is the high sample of the previous word, which is
  // zero at the start of the tap.
  logic [63:0] incoming;
  logic [63:0] lagged_word;
  logic [31:0] held_high;
  logic [63:0] centre_word;
  logic [63:0] feedback_word;

  assign incoming = read_pipe[2] ? ref_rd_data : '0;

  always_ff @(posedge clk) begin
    if (valid_pipe[2] && !phase_pipe[2]) begin
      if (odd_tap_pipe[2]) begin
        lagged_word <= {incoming[31:0], first_pair_pipe[2] ? 32'd0 : held_high};
      end else begin
        lagged_word <= incoming;
      end
      held_high <= incoming[63:32];
    end

    if (valid_pipe[2] && phase_pipe[2]) begin
      centre_word   <= incoming;
      feedback_word <= fb_rd_data;
    end
  end

  // ERROR AND REFERENCE SAMPLES
  // The reference sample is kept as radix-4 Booth digits {negative, double, single}, which
  // takes the recoding out of the first multiplier stage.
  logic [31:0]        lagged_sample;
  logic [31:0]        centre_sample;
  logic [31:0]        feedback_sample;
  logic signed [16:0] error_i;
  logic signed [16:0] error_q;
  logic [7:0][2:0]    ref_i_digits;
  logic [7:0][2:0]    ref_q_digits;

  function automatic logic [7:0][2:0] booth_digits(logic [15:0] value);
    logic [16:0] bits;
    bits = {value, 1'b0};
    for (int i = 0; i < 8; i++) begin
      case (bits[2*i+:3])
        3'b001, 3'b010: booth_digits[i] = 3'b001;
        3'b011:         booth_digits[i] = 3'b010;
        3'b100:         booth_digits[i] = 3'b110;
        3'b101, 3'b110: booth_digits[i] = 3'b101;
        default:        booth_digits[i] = 3'b000;
      endcase
    end
  endfunction

  assign centre_sample   = phase_pipe[4] ? centre_word[63:32] : centre_word[31:0];
  assign feedback_sample = phase_pipe[4] ? feedback_word[63:32] : feedback_word[31:0];

  always_ff @(posedge clk) begin
    lagged_sample <= phase_pipe[3] ? lagged_word[63:32] : lagged_word[31:0];
    error_i       <= 17'($signed(centre_sample[31:16])) - 17'($signed(feedback_sample[31:16]));
    error_q       <= 17'($signed(centre_sample[15:0])) - 17'($signed(feedback_sample[15:0]));
    ref_i_digits  <= booth_digits(lagged_sample[31:16]);
    ref_q_digits  <= booth_digits(lagged_sample[15:0]);
  end

  // PRODUCTS
  // e * conj(x) has the real part ei*xi + eq*xq and the imaginary part eq*xi - ei*xq.
  logic signed [24:0] ii_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] qq_low;
  logic signed [24:0] qq_high;
  logic signed [24:0] qi_low;
  logic signed [24:0] qi_high;
  logic signed [24:0] iq_low;
  logic signed [24:0] iq_high;

  duc_corr_mult u_mult_ii (
      .clk         (clk),
      .multiplicand(error_i),
      .digits      (ref_i_digits),
      .product_low (ii_low),
      .product_high(ii_high)
  );

  duc_corr_mult u_mult_qq (
      .clk         (clk),
      .multiplicand(error_q),
      .digits      (ref_q_digits),
      .product_low (qq_low),
      .product_high(qq_high)
  );

  duc_corr_mult u_mult_qi (
      .clk         (clk),
      .multiplicand(error_q),
      .digits      (ref_i_digits),
      .product_low (qi_low),
      .product_high(qi_high)
  );

  duc_corr_mult u_mult_iq (
      .clk         (clk),
      .multiplicand(error_i),
      .digits      (ref_q_digits),
      .product_low (iq_low),
      .product_high(iq_high)
  );

  logic signed [25:0] real_low;
  logic signed [25:0] real_high;
  logic signed [25:0] imag_low;
  logic signed [25:0] imag_high;

  always_ff @(posedge clk) begin
    real_low  <= 26'(ii_low) + 26'(qq_low);
    real_high <= 26'(ii_high) + 26'(qq_high);
    imag_low  <= 26'(qi_low) - 26'(iq_low);
    imag_high <= 26'(qi_high) - 26'(iq_high);
  end

  // ACCUMULATORS
  logic               acc_fresh;
  logic signed [43:0] acc_real;
  logic signed [43:0] acc_imag;

  always_ff @(posedge clk) begin
    if (valid_pipe[8]) begin
      acc_real <= (acc_fresh ? 44'sd0 : acc_real) + 44'(real_low) + (44'(real_high) <<< 8);
      acc_imag <= (acc_fresh ? 44'sd0 : acc_imag) + 44'(imag_low) + (44'(imag_high) <<< 8);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || start) acc_fresh <= 1'b1;
    else if (valid_pipe[8]) acc_fresh <= last_pipe[8];
  end

  // TAP RESULT
  // The accumulator is cut one bit below the rounding point, so that rnd(g) is the cut value
  // shifted down by one plus its low bit. c[k] is added at the same edge and the sum is
  // saturated at the next one.
  logic               tap_done;
  logic               result_ready;
  logic signed [24:0] grad_real;
  logic signed [24:0] grad_imag;
  logic signed [24:0] sum_real;
  logic signed [24:0] sum_imag;
  logic [39:0]        coef_value;
  logic               coef_loaded;

  always_ff @(posedge clk) begin
    if (core_rst || abort) begin
      tap_done     <= 1'b0;
      result_ready <= 1'b0;
    end else begin
      tap_done     <= valid_pipe[8] && last_pipe[8];
      result_ready <= tap_done;
    end
  end

  always_comb begin
    grad_real = 25'(acc_real >>> 19) >>> step_field;
    grad_imag = 25'(acc_imag >>> 19) >>> step_field;
  end

  always_ff @(posedge clk) begin
    if (tap_done) begin
      sum_real <= 25'($signed(coef_value[39:20])) + (grad_real >>> 1)
                + 25'($signed({1'b0, grad_real[0]}));
      sum_imag <= 25'($signed(coef_value[19:0])) + (grad_imag >>> 1)
                + 25'($signed({1'b0, grad_imag[0]}));
    end
  end

  function automatic logic [19:0] saturate(logic signed [24:0] value);
    if (value > 25'sd524287) saturate = 20'h7FFFF;
    else if (value < -25'sd524288) saturate = 20'h80000;
    else saturate = value[19:0];
  endfunction

  // COEFFICIENT FILE
  // c[k] is read while tap k accumulates and becomes the write data in place. A request
  // stays up until its ack even after an abort.
  assign coef_rd_entry = entry;
  assign coef_wr_entry = entry;
  assign coef_wr_data  = coef_value;

  always_ff @(posedge clk) begin
    if (coef_rd_req && coef_rd_ack) coef_value <= coef_rd_data;
    else if (result_ready && running) coef_value <= {saturate(sum_real), saturate(sum_imag)};
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running     <= 1'b0;
      done        <= 1'b0;
      coef_rd_req <= 1'b0;
      coef_wr_req <= 1'b0;
      coef_loaded <= 1'b0;
    end else begin
      done <= 1'b0;

      if (coef_rd_req && coef_rd_ack) begin
        coef_rd_req <= 1'b0;
        coef_loaded <= 1'b1;
      end

      if (coef_wr_req && coef_wr_ack) begin
        coef_wr_req <= 1'b0;
        if (running && last_entry) begin
          running <= 1'b0;
          done    <= 1'b1;
        end else if (running) begin
          coef_rd_req <= 1'b1;
        end
      end

      if (tap_done && running) begin
        assert (coef_loaded && !coef_rd_req && !coef_wr_req);
      end

      if (result_ready && running) begin
        coef_wr_req <= 1'b1;
        coef_loaded <= 1'b0;
      end

      if (start) begin
        assert (!coef_rd_req && !coef_wr_req);
        running     <= 1'b1;
        coef_rd_req <= 1'b1;
        coef_loaded <= 1'b0;
      end

      if (abort) running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      update_band <= band;
      step_field  <= step;
      entry       <= band ? 6'(TAPS) : 6'd0;
    end else if (coef_wr_req && coef_wr_ack && running && !last_entry) begin
      entry <= entry + 6'd1;
    end
  end

endmodule
