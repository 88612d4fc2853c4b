// Adaptive complex FIR equalizer of both bands.
module duc_eq #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        core_rst,

    // SAMPLES
    input  logic [31:0] x0_iq,
    input  logic        x0_valid,
    input  logic [31:0] x1_iq,
    input  logic        x1_valid,
    output logic [31:0] y0_iq,
    output logic        y0_valid,
    output logic [31:0] y1_iq,
    output logic        y1_valid,

    // COEFFICIENT WRITES
    input  logic        w0_req,
    input  logic [5:0]  w0_entry,
    input  logic [39:0] w0_data,
    output logic        w0_ack,
    input  logic        w1_req,
    input  logic [5:0]  w1_entry,
    input  logic [39:0] w1_data,
    input  logic        w1_en_i,
    input  logic        w1_en_q,
    output logic        w1_ack,

    // COEFFICIENT READS
    input  logic        corr_rd_req,
    input  logic [5:0]  corr_rd_entry,
    output logic        corr_rd_ack,
    output logic [39:0] corr_rd_data,
    input  logic        save_rd_req,
    input  logic [5:0]  save_rd_entry,
    output logic        save_rd_ack,
    output logic [39:0] save_rd_data,
    input  logic        axi_rd_req,
    input  logic [5:0]  axi_rd_entry,
    output logic        axi_rd_ack,
    output logic [39:0] axi_rd_data
);

  // Each lane accumulator holds 32 bits, and the sum of two or three lanes needs one more.
  localparam int SUM_W = (LANES == 1) ? 32 : 33;
  localparam int RND_W = SUM_W - 10;

  // SCHEDULER
  logic [7:0] tap;
  logic       band;
  logic [1:0] blocked;
  logic       pp_first;
  logic       acc_last;
  logic       sum_valid;
  logic       sum_band;

  duc_eq_sched u_sched (
      .clk      (clk),
      .core_rst (core_rst),
      .x0_valid (x0_valid),
      .x1_valid (x1_valid),
      .tap      (tap),
      .band     (band),
      .blocked  (blocked),
      .pp_first (pp_first),
      .acc_last (acc_last),
      .sum_valid(sum_valid),
      .sum_band (sum_band)
  );

  // HISTORY
  logic [LANES-1:0][1:0][31:0] lane_x;

  duc_eq_hist #(
      .LANES(LANES)
  ) u_hist (
      .clk     (clk),
      .core_rst(core_rst),
      .x0_iq   (x0_iq),
      .x0_valid(x0_valid),
      .x1_iq   (x1_iq),
      .x1_valid(x1_valid),
      .tap     (tap),
      .lane_x  (lane_x)
  );

  // COEFFICIENT FILE
  logic [LANES-1:0][1:0][23:0] lane_coef;

  duc_coef_rf #(
      .LANES(LANES)
  ) u_rf (
      .clk          (clk),
      .core_rst     (core_rst),
      .tap          (tap),
      .lane_coef    (lane_coef),
      .blocked      (blocked),
      .w0_req       (w0_req),
      .w0_entry     (w0_entry),
      .w0_data      (w0_data),
      .w0_ack       (w0_ack),
      .w1_req       (w1_req),
      .w1_entry     (w1_entry),
      .w1_data      (w1_data),
      .w1_en_i      (w1_en_i),
      .w1_en_q      (w1_en_q),
      .w1_ack       (w1_ack),
      .corr_rd_req  (corr_rd_req),
      .corr_rd_entry(corr_rd_entry),
      .corr_rd_ack  (corr_rd_ack),
      .corr_rd_data (corr_rd_data),
      .save_rd_req  (save_rd_req),
      .save_rd_entry(save_rd_entry),
      .save_rd_ack  (save_rd_ack),
      .save_rd_data (save_rd_data),
      .axi_rd_req   (axi_rd_req),
      .axi_rd_entry (axi_rd_entry),
      .axi_rd_ack   (axi_rd_ack),
      .axi_rd_data  (axi_rd_data)
  );

  // LANES
  logic signed [31:0] acc_i [LANES];
  logic signed [31:0] acc_q [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    duc_eq_lane u_lane (
        .clk      (clk),
        .band     (band),
        .lane_x   (lane_x[l]),
        .lane_coef(lane_coef[l]),
        .first    (pp_first),
        .acc_i    (acc_i[l]),
        .acc_q    (acc_q[l])
    );
  end

  // LANE SUM
  logic signed [SUM_W-1:0] total_i;
  logic signed [SUM_W-1:0] total_q;
  logic signed [SUM_W-1:0] sum_i;
  logic signed [SUM_W-1:0] sum_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int l = 0; l < LANES; l++) begin
      total_i = total_i + SUM_W'(acc_i[l]);
      total_q = total_q + SUM_W'(acc_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (acc_last) begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // ROUNDING AND SATURATION
  logic [1:0][SUM_W-1:0] biased;
  logic [1:0][15:0]      limited;

  always_comb begin
    biased[1] = sum_i + SUM_W'(512);
    biased[0] = sum_q + SUM_W'(512);
  end

  for (genvar k = 0; k < 2; k++) begin : g_part
    logic [RND_W-1:0] rounded;

    always_comb begin
      rounded = biased[k][SUM_W-1:10];
      if (rounded[RND_W-1:15] == '0 || rounded[RND_W-1:15] == '1) begin
        limited[k] = rounded[15:0];
      end else begin
        limited[k] = rounded[RND_W-1] ? 16'h8000 : 16'h7fff;
      end
    end
  end

  // RELEASE
  duc_eq_release u_release0 (
      .clk      (clk),
      .core_rst (core_rst),
      .in_valid (x0_valid),
      .load     (sum_valid & ~sum_band),
      .load_iq  (limited),
      .out_iq   (y0_iq),
      .out_valid(y0_valid)
  );

  duc_eq_release u_release1 (
      .clk      (clk),
      .core_rst (core_rst),
      .in_valid (x1_valid),
      .load     (sum_valid & sum_band),
      .load_iq  (limited),
      .out_iq   (y1_iq),
      .out_valid(y1_valid)
  );

endmodule
