// Dual-band digital upconverter with adaptive group-delay equalization.
module libeccio_duc #(
    parameter int LANES = 1
) (
    input  logic        clk,
    input  logic        rst_n,

    // BAND INPUTS
    input  logic [31:0] band0_iq,
    input  logic        band0_valid,
    input  logic [31:0] band1_iq,
    input  logic        band1_valid,

    // FEEDBACK
    input  logic [31:0] fb_iq,
    input  logic        fb_band,
    input  logic        fb_valid,

    // COMPOSITE OUTPUT
    output logic [31:0] out_iq,
    output logic        out_valid,

    // AXI4-LITE
    output logic        s_axi_aclk,
    input  logic        s_axi_aresetn,
    output logic        s_axi_aresetn_out,
    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    // TEST
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

  // CLOCKS AND RESETS
  logic axi_clk;
  logic core_rst;
  logic axi_rst;
  logic axi_edge_next;

  duc_clkrst u_clkrst (
      .clk          (clk),
      .rst_n        (rst_n),
      .s_axi_aresetn(s_axi_aresetn),
      .test_mode    (test_mode),
      .core_rst     (core_rst),
      .axi_rst      (axi_rst),
      .axi_clk      (axi_clk),
      .axi_edge_next(axi_edge_next)
  );

  assign s_axi_aclk = axi_clk;

  // Chains are stitched after placement, so the RTL only declares the ports.
  assign scan_out = 8'h00;

  // INPUT REGISTERS
  logic [31:0] x0_iq;
  logic        x0_valid;
  logic [31:0] x1_iq;
  logic        x1_valid;
  logic [31:0] fbr_iq;
  logic        fbr_band;
  logic        fbr_valid;
  logic [1:0]  rate_error;
  logic [1:0]  rate_error_clear;

  duc_input u_input (
      .clk             (clk),
      .core_rst        (core_rst),
      .band0_iq        (band0_iq),
      .band0_valid     (band0_valid),
      .band1_iq        (band1_iq),
      .band1_valid     (band1_valid),
      .fb_iq           (fb_iq),
      .fb_band         (fb_band),
      .fb_valid        (fb_valid),
      .rate_error_clear(rate_error_clear),
      .x0_iq           (x0_iq),
      .x0_valid        (x0_valid),
      .x1_iq           (x1_iq),
      .x1_valid        (x1_valid),
      .fb_out_iq       (fbr_iq),
      .fb_out_band     (fbr_band),
      .fb_out_valid    (fbr_valid),
      .rate_error      (rate_error)
  );

  // EQUALIZER
  logic [31:0] y0_iq;
  logic        y0_valid;
  logic [31:0] y1_iq;
  logic        y1_valid;

  logic        w0_req;
  logic [5:0]  w0_entry;
  logic [39:0] w0_data;
  logic        w0_ack;
  logic        w1_req;
  logic [5:0]  w1_entry;
  logic [39:0] w1_data;
  logic        w1_en_i;
  logic        w1_en_q;
  logic        w1_ack;

  logic        corr_rd_req;
  logic [5:0]  corr_rd_entry;
  logic        corr_rd_ack;
  logic [39:0] corr_rd_data;
  logic        save_rd_req;
  logic [5:0]  save_rd_entry;
  logic        save_rd_ack;
  logic [39:0] save_rd_data;
  logic        axi_rd_req;
  logic [5:0]  axi_rd_entry;
  logic        axi_rd_ack;
  logic [39:0] axi_rd_data;

  duc_eq #(
      .LANES(LANES)
  ) u_eq (
      .clk          (clk),
      .core_rst     (core_rst),
      .x0_iq        (x0_iq),
      .x0_valid     (x0_valid),
      .x1_iq        (x1_iq),
      .x1_valid     (x1_valid),
      .y0_iq        (y0_iq),
      .y0_valid     (y0_valid),
      .y1_iq        (y1_iq),
      .y1_valid     (y1_valid),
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

  // INTERPOLATORS
  logic [31:0] h0_iq;
  logic        h0_valid;
  logic [31:0] h1_iq;
  logic        h1_valid;

  duc_hb u_hb0 (
      .clk      (clk),
      .core_rst (core_rst),
      .in_iq    (y0_iq),
      .in_valid (y0_valid),
      .out_iq   (h0_iq),
      .out_valid(h0_valid)
  );

  duc_hb u_hb1 (
      .clk      (clk),
      .core_rst (core_rst),
      .in_iq    (y1_iq),
      .in_valid (y1_valid),
      .out_iq   (h1_iq),
      .out_valid(h1_valid)
  );

  // NCO, MIXER AND COMBINER
  logic [31:0] freq0;
  logic [31:0] freq1;
  logic [31:0] m0_iq;
  logic        m0_valid;
  logic [31:0] m1_iq;
  logic        m1_valid;

  duc_mixer u_mixer (
      .clk       (clk),
      .core_rst  (core_rst),
      .slot_phase(axi_edge_next),
      .freq0     (freq0),
      .freq1     (freq1),
      .in0_iq    (h0_iq),
      .in0_valid (h0_valid),
      .in1_iq    (h1_iq),
      .in1_valid (h1_valid),
      .out0_iq   (m0_iq),
      .out0_valid(m0_valid),
      .out1_iq   (m1_iq),
      .out1_valid(m1_valid)
  );

  logic        clip_clear;
  logic        word_clips;
  logic        clipped;

  duc_combine u_combine (
      .clk       (clk),
      .core_rst  (core_rst),
      .in0_iq    (m0_iq),
      .in0_valid (m0_valid),
      .in1_iq    (m1_iq),
      .in1_valid (m1_valid),
      .slot_phase(axi_edge_next),
      .clip_clear(clip_clear),
      .out_iq    (out_iq),
      .out_valid (out_valid),
      .word_clips(word_clips),
      .clipped   (clipped)
  );

  // CAPTURE
  logic        capture_start;
  logic        capture_band;
  logic [9:0]  capture_offset;
  logic        capture_done;
  logic        capture_error;
  logic        engine_abort;
  logic        ref_rd_en;
  logic [8:0]  ref_rd_addr;
  logic [63:0] ref_rd_data;
  logic        fb_rd_en;
  logic [8:0]  fb_rd_addr;
  logic [63:0] fb_rd_data;

  duc_capture u_capture (
      .clk        (clk),
      .core_rst   (core_rst),
      .start      (capture_start),
      .band       (capture_band),
      .offset     (capture_offset),
      .abort      (engine_abort),
      .x0_iq      (x0_iq),
      .x0_valid   (x0_valid),
      .x1_iq      (x1_iq),
      .x1_valid   (x1_valid),
      .fb_iq      (fbr_iq),
      .fb_band    (fbr_band),
      .fb_valid   (fbr_valid),
      .done       (capture_done),
      .error      (capture_error),
      .ref_rd_en  (ref_rd_en),
      .ref_rd_addr(ref_rd_addr),
      .ref_rd_data(ref_rd_data),
      .fb_rd_en   (fb_rd_en),
      .fb_rd_addr (fb_rd_addr),
      .fb_rd_data (fb_rd_data)
  );

  // CORRELATOR
  logic       update_start;
  logic       update_band;
  logic [2:0] update_step;
  logic       update_done;

  duc_corr #(
      .LANES(LANES)
  ) u_corr (
      .clk          (clk),
      .core_rst     (core_rst),
      .start        (update_start),
      .band         (update_band),
      .step         (update_step),
      .abort        (engine_abort),
      .done         (update_done),
      .ref_rd_en    (ref_rd_en),
      .ref_rd_addr  (ref_rd_addr),
      .ref_rd_data  (ref_rd_data),
      .fb_rd_en     (fb_rd_en),
      .fb_rd_addr   (fb_rd_addr),
      .fb_rd_data   (fb_rd_data),
      .coef_rd_req  (corr_rd_req),
      .coef_rd_entry(corr_rd_entry),
      .coef_rd_ack  (corr_rd_ack),
      .coef_rd_data (corr_rd_data),
      .coef_wr_req  (w0_req),
      .coef_wr_entry(w0_entry),
      .coef_wr_data (w0_data),
      .coef_wr_ack  (w0_ack)
  );

  // SET STORE
  logic        save_start;
  logic        restore_start;
  logic [1:0]  set_index;
  logic        set_done;
  logic        restore_wr_req;
  logic [5:0]  restore_wr_entry;
  logic [39:0] restore_wr_data;
  logic        restore_wr_ack;

  duc_setstore #(
      .LANES(LANES)
  ) u_setstore (
      .clk          (clk),
      .core_rst     (core_rst),
      .save_start   (save_start),
      .restore_start(restore_start),
      .set_index    (set_index),
      .abort        (engine_abort),
      .done         (set_done),
      .coef_rd_req  (save_rd_req),
      .coef_rd_entry(save_rd_entry),
      .coef_rd_ack  (save_rd_ack),
      .coef_rd_data (save_rd_data),
      .coef_wr_req  (restore_wr_req),
      .coef_wr_entry(restore_wr_entry),
      .coef_wr_data (restore_wr_data),
      .coef_wr_ack  (restore_wr_ack)
  );

  // CORE-SIDE CONTROL
  logic        reg_wr;
  logic [4:0]  reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic        cmd;
  logic [2:0]  cmd_op;
  logic        cmd_band;
  logic [1:0]  cmd_set;
  logic [3:0]  status_clear;
  logic        coef_req;
  logic        coef_write;
  logic [5:0]  coef_entry;
  logic        coef_half;
  logic [19:0] coef_wdata;
  logic        coef_done;
  logic [19:0] coef_rdata;
  logic        busy;
  logic [2:0]  busy_op;
  logic        capture_valid;
  logic        captured_band;
  logic        capture_failed;
  logic [5:0]  step_setting;

  duc_ctrl #(
      .LANES(LANES)
  ) u_ctrl (
      .clk             (clk),
      .core_rst        (core_rst),
      .axi_edge_next   (axi_edge_next),
      .reg_wr          (reg_wr),
      .reg_wr_addr     (reg_wr_addr),
      .reg_wr_data     (reg_wr_data),
      .cmd             (cmd),
      .cmd_op          (cmd_op),
      .cmd_band        (cmd_band),
      .cmd_set         (cmd_set),
      .status_clear    (status_clear),
      .coef_req        (coef_req),
      .coef_write      (coef_write),
      .coef_entry      (coef_entry),
      .coef_half       (coef_half),
      .coef_wdata      (coef_wdata),
      .coef_done       (coef_done),
      .coef_rdata      (coef_rdata),
      .busy            (busy),
      .busy_op         (busy_op),
      .capture_valid   (capture_valid),
      .captured_band   (captured_band),
      .capture_failed  (capture_failed),
      .freq0           (freq0),
      .freq1           (freq1),
      .step_setting    (step_setting),
      .capture_offset  (capture_offset),
      .rate_error_clear(rate_error_clear),
      .clip_clear      (clip_clear),
      .capture_start   (capture_start),
      .capture_band    (capture_band),
      .capture_done    (capture_done),
      .capture_error   (capture_error),
      .update_start    (update_start),
      .update_band     (update_band),
      .update_step     (update_step),
      .update_done     (update_done),
      .save_start      (save_start),
      .restore_start   (restore_start),
      .set_index       (set_index),
      .set_done        (set_done),
      .engine_abort    (engine_abort),
      .update_rd_req   (corr_rd_req),
      .update_wr_req   (w0_req),
      .save_rd_req     (save_rd_req),
      .axi_rd_req      (axi_rd_req),
      .axi_rd_entry    (axi_rd_entry),
      .axi_rd_ack      (axi_rd_ack),
      .axi_rd_data     (axi_rd_data),
      .restore_wr_req  (restore_wr_req),
      .restore_wr_entry(restore_wr_entry),
      .restore_wr_data (restore_wr_data),
      .restore_wr_ack  (restore_wr_ack),
      .w1_req          (w1_req),
      .w1_entry        (w1_entry),
      .w1_data         (w1_data),
      .w1_en_i         (w1_en_i),
      .w1_en_q         (w1_en_q),
      .w1_ack          (w1_ack)
  );

  // AXI4-LITE SLAVE
  duc_axil #(
      .LANES(LANES)
  ) u_axil (
      .axi_clk       (axi_clk),
      .axi_rst       (axi_rst),
      .core_rst      (core_rst),
      .awaddr        (s_axi_awaddr),
      .awvalid       (s_axi_awvalid),
      .awready       (s_axi_awready),
      .wdata         (s_axi_wdata),
      .wstrb         (s_axi_wstrb),
      .wvalid        (s_axi_wvalid),
      .wready        (s_axi_wready),
      .bresp         (s_axi_bresp),
      .bvalid        (s_axi_bvalid),
      .bready        (s_axi_bready),
      .araddr        (s_axi_araddr),
      .arvalid       (s_axi_arvalid),
      .arready       (s_axi_arready),
      .rdata         (s_axi_rdata),
      .rresp         (s_axi_rresp),
      .rvalid        (s_axi_rvalid),
      .rready        (s_axi_rready),
      .aresetn_out   (s_axi_aresetn_out),
      .reg_wr        (reg_wr),
      .reg_wr_addr   (reg_wr_addr),
      .reg_wr_data   (reg_wr_data),
      .cmd           (cmd),
      .cmd_op        (cmd_op),
      .cmd_band      (cmd_band),
      .cmd_set       (cmd_set),
      .status_clear  (status_clear),
      .coef_req      (coef_req),
      .coef_write    (coef_write),
      .coef_entry    (coef_entry),
      .coef_half     (coef_half),
      .coef_wdata    (coef_wdata),
      .coef_done     (coef_done),
      .coef_rdata    (coef_rdata),
      .busy          (busy),
      .busy_op       (busy_op),
      .capture_valid (capture_valid),
      .captured_band (captured_band),
      .capture_failed(capture_failed),
      .rate_error    (rate_error),
      .word_clips    (word_clips),
      .clipped       (clipped),
      .freq0         (freq0),
      .freq1         (freq1),
      .step_setting  (step_setting),
      .capture_offset(capture_offset)
  );

endmodule
