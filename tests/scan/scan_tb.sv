// Scan shift of the layout netlist, one pattern word per clock.
`timescale 1ns / 1ps
module scan_tb;

  localparam real PERIOD = 10.0;

  logic        clk = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic [7:0]  pattern[65536];
  int          cycles;
  int          observed;
  string       pattern_file;
  string       observed_file;

  // DESIGN
  // Functional inputs are held low. test_mode keeps the resets inactive, so their pins are
  // left high as in operation.
  libeccio_duc dut (
      .clk              (clk),
      .rst_n            (1'b1),
      .band0_iq         (32'd0),
      .band0_valid      (1'b0),
      .band1_iq         (32'd0),
      .band1_valid      (1'b0),
      .fb_iq            (32'd0),
      .fb_band          (1'b0),
      .fb_valid         (1'b0),
      .out_iq           (),
      .out_valid        (),
      .s_axi_aclk       (),
      .s_axi_aresetn    (1'b1),
      .s_axi_aresetn_out(),
      .s_axi_awaddr     (12'd0),
      .s_axi_awvalid    (1'b0),
      .s_axi_awready    (),
      .s_axi_wdata      (32'd0),
      .s_axi_wstrb      (4'd0),
      .s_axi_wvalid     (1'b0),
      .s_axi_wready     (),
      .s_axi_bresp      (),
      .s_axi_bvalid     (),
      .s_axi_bready     (1'b0),
      .s_axi_araddr     (12'd0),
      .s_axi_arvalid    (1'b0),
      .s_axi_arready    (),
      .s_axi_rdata      (),
      .s_axi_rresp      (),
      .s_axi_rvalid     (),
      .s_axi_rready     (1'b0),
      .scan_en          (1'b1),
      .test_mode        (1'b1),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
  );

  // SHIFT
  // scan_in changes while the clock is low. scan_out is recorded just before the next rising
  // edge, so line t holds the chains' outputs after edge t.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)
        || !$value$plusargs("observed=%s", observed_file)) begin
      $display("SCAN FAIL the testbench needs +pattern, +cycles and +observed");
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $display("SCAN FAIL cannot write %s", observed_file);
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2 - 0.1);
      $fdisplay(observed, "%0d %b", cycle, scan_out);
      #0.1 clk = 1'b0;
    end
    $fclose(observed);
    $display("SCAN shift of %0d cycles done", cycles);
    $finish;
  end

endmodule
