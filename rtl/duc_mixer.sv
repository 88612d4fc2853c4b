// NCO mixer shared by the two bands on alternate cycles.
module duc_mixer (
    input  logic        clk,
    input  logic        core_rst,
    input  logic        slot_phase,
    input  logic [31:0] freq0,
    input  logic [31:0] freq1,
    input  logic [31:0] in0_iq,
    input  logic        in0_valid,
    input  logic [31:0] in1_iq,
    input  logic        in1_valid,
    output logic [31:0] out0_iq,
    output logic        out0_valid,
    output logic [31:0] out1_iq,
    output logic        out1_valid
);

  // SLOT TIMING
  // HB3 registers mixed sample j of an input that entered at edge t at a = t+37+2j, and the
  // hold register below takes it at a+1. Band 1 owns the pipeline in cycles where slot_phase
  // is high and band 0 in the others, so the sample waits in the hold register and enters at
  // a+2 or a+3, whichever edge ends a cycle of its band. The result is written at entry+4.
  //   band 0 enters at E-5 and is in out0 from E-1
  //   band 1 enters at E-6, is in out1 from E-2 and is flagged valid from E-1
  // E is an output edge, so out_iq takes band 0 at the first output edge >= a+7 = t+44+2j
  // and band 1 at the first output edge >= a+8 = t+45+2j.
  localparam logic signed [33:0] HALF = 34'sd16384;

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -18'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  // HOLD REGISTERS
  logic [31:0] held [2];
  logic [1:0]  arriving;
  logic [1:0]  pending;
  logic [1:0]  take;

  assign arriving = {in1_valid, in0_valid};
  assign take = {pending[1] && slot_phase, pending[0] && !slot_phase};

  always_ff @(posedge clk) begin
    if (in0_valid) begin
      held[0] <= in0_iq;
    end
    if (in1_valid) begin
      held[1] <= in1_iq;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      pending <= '0;
    end else begin
      pending <= arriving | (pending & ~take);
    end
    assert ((arriving & pending & ~take) == 2'b00);
  end

  // PHASE
  // A band advances when its sample is taken into the hold register, with the word present
  // in the cycle after the HB3 edge a. The sample keeps phi_i and the accumulator moves on.
  logic [11:0] phase0;
  logic [11:0] phase1;
  logic [10:0] mirror0;
  logic [10:0] mirror1;

  duc_nco u_nco (
      .clk     (clk),
      .core_rst(core_rst),
      .freq0   (freq0),
      .freq1   (freq1),
      .advance (arriving),
      .phase0  (phase0),
      .phase1  (phase1),
      .mirror0 (mirror0),
      .mirror1 (mirror1)
  );

  // STAGE 0, TABLE AND QUADRANT
  // The sample is turned by whole quadrants, x*j^q, so the table only has to supply
  // sin and cos of the angle r within the quadrant: Q[r] and Q[1024-r].
  logic [11:0]        phase;
  logic [10:0]        mirror;
  logic [31:0]        entry_iq;
  logic signed [15:0] entry_i;
  logic signed [15:0] entry_q;
  logic [14:0]        sine_value;
  logic [14:0]        cosine_value;
  logic signed [16:0] turn_i;
  logic signed [16:0] turn_q;

  assign phase = slot_phase ? phase1 : phase0;
  assign mirror = slot_phase ? mirror1 : mirror0;
  assign entry_iq = slot_phase ? held[1] : held[0];
  assign entry_i = entry_iq[31:16];
  assign entry_q = entry_iq[15:0];

  duc_nco_table u_sine (
      .index({1'b0, phase[9:0]}),
      .value(sine_value)
  );

  duc_nco_table u_cosine (
      .index(mirror),
      .value(cosine_value)
  );

  always_comb begin
    case (phase[11:10])
      2'd1: begin
        turn_i = -17'(entry_q);
        turn_q = 17'(entry_i);
      end
      2'd2: begin
        turn_i = -17'(entry_i);
        turn_q = -17'(entry_q);
      end
      2'd3: begin
        turn_i = 17'(entry_q);
        turn_q = -17'(entry_i);
      end
      default: begin
        turn_i = 17'(entry_i);
        turn_q = 17'(entry_q);
      end
    endcase
  end

  logic signed [16:0] turned_i;
  logic signed [16:0] turned_q;
  logic [14:0]        sine;
  logic [14:0]        cosine;

  always_ff @(posedge clk) begin
    turned_i <= turn_i;
    turned_q <= turn_q;
    sine     <= sine_value;
    cosine   <= cosine_value;
  end

  // STAGE 1, PRE-ADD
  // Three products instead of four: with k1 = x_i*(c+s), k2 = s*(x_i+x_q) and
  // k3 = c*(x_q-x_i), the rotation is I = k1 - k2 and Q = k1 + k3.
  logic signed [16:0] pre_i;
  logic [15:0]        pre_table_sum;
  logic signed [17:0] pre_sum;
  logic signed [17:0] pre_difference;
  logic [14:0]        pre_sine;
  logic [14:0]        pre_cosine;

  always_ff @(posedge clk) begin
    pre_i          <= turned_i;
    pre_table_sum  <= 16'(sine) + 16'(cosine);
    pre_sum        <= 18'(turned_i) + 18'(turned_q);
    pre_difference <= 18'(turned_q) - 18'(turned_i);
    pre_sine       <= sine;
    pre_cosine     <= cosine;
  end

  // STAGE 2, HALF PRODUCTS
  // The unsigned table operands are split at bit 8 so that each half fits one cycle.
  logic signed [24:0] k1_high;
  logic signed [24:0] k1_low;
  logic signed [24:0] k2_high;
  logic signed [25:0] k2_low;
  logic signed [24:0] k3_high;
  logic signed [25:0] k3_low;

  always_ff @(posedge clk) begin
    k1_high <= pre_i * $signed({1'b0, pre_table_sum[15:8]});
    k1_low  <= pre_i * $signed({1'b0, pre_table_sum[7:0]});
    k2_high <= pre_sum * $signed({1'b0, pre_sine[14:8]});
    k2_low  <= pre_sum * $signed({1'b0, pre_sine[7:0]});
    k3_high <= pre_difference * $signed({1'b0, pre_cosine[14:8]});
    k3_low  <= pre_difference * $signed({1'b0, pre_cosine[7:0]});
  end

  // STAGE 3, SUM AND ROUND
  logic signed [17:0] rounded_i;
  logic signed [17:0] rounded_q;

  always_ff @(posedge clk) begin
    rounded_i <= 18'((((34'(k1_high) - 34'(k2_high)) <<< 8) + 34'(k1_low) - 34'(k2_low) + HALF) >>> 15);
    rounded_q <= 18'((((34'(k1_high) + 34'(k3_high)) <<< 8) + 34'(k1_low) + 34'(k3_low) + HALF) >>> 15);
  end

  // STAGE 4, SATURATE
  logic [3:0] tag_valid;
  logic [3:0] tag_band;
  logic       out1_ready;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], |take};
    end
    tag_band <= {tag_band[2:0], slot_phase};
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3] && !tag_band[3]) begin
      out0_iq <= {saturate(rounded_i), saturate(rounded_q)};
    end
    if (tag_valid[3] && tag_band[3]) begin
      out1_iq <= {saturate(rounded_i), saturate(rounded_q)};
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      out0_valid <= 1'b0;
      out1_ready <= 1'b0;
      out1_valid <= 1'b0;
    end else begin
      out0_valid <= tag_valid[3] && !tag_band[3];
      out1_ready <= tag_valid[3] && tag_band[3];
      out1_valid <= out1_ready;
    end
  end

endmodule
