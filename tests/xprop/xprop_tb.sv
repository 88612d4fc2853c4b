`timescale 1ns/1ps

module xprop_tb;

  localparam real HALF_PERIOD = 0.470588;
  localparam int RUN_CYCLES = 800;
  localparam int FALL_EDGE = 3;       // the reset pins fall half a cycle after this clk edge
  localparam int RESET_CYCLES = 4;    // the shortest reset the specification allows

  // DUT
  // Inputs that the specification lets float start unknown. Valids, handshake readies, the
  // test pins and the clock are always defined.
  logic        clk = 1'b0;
  logic        rst_n = 1'bx;
  logic [31:0] band0_iq = 'x;
  logic        band0_valid = 1'b0;
  logic [31:0] band1_iq = 'x;
  logic        band1_valid = 1'b0;
  logic [31:0] fb_iq = 'x;
  logic        fb_band = 1'bx;
  logic        fb_valid = 1'b0;
  logic [31:0] out_iq;
  logic        out_valid;
  logic        s_axi_aclk;
  logic        s_axi_aresetn = 1'bx;
  logic        s_axi_aresetn_out;
  logic [11:0] s_axi_awaddr = 'x;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0]  s_axi_wstrb = 'x;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = 'x;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = 'x;
  logic [7:0]  scan_out;

  libeccio_duc dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .band0_iq         (band0_iq),
      .band0_valid      (band0_valid),
      .band1_iq         (band1_iq),
      .band1_valid      (band1_valid),
      .fb_iq            (fb_iq),
      .fb_band          (fb_band),
      .fb_valid         (fb_valid),
      .out_iq           (out_iq),
      .out_valid        (out_valid),
      .s_axi_aclk       (s_axi_aclk),
      .s_axi_aresetn    (s_axi_aresetn),
      .s_axi_aresetn_out(s_axi_aresetn_out),
      .s_axi_awaddr     (s_axi_awaddr),
      .s_axi_awvalid    (s_axi_awvalid),
      .s_axi_awready    (s_axi_awready),
      .s_axi_wdata      (s_axi_wdata),
      .s_axi_wstrb      (s_axi_wstrb),
      .s_axi_wvalid     (s_axi_wvalid),
      .s_axi_wready     (s_axi_wready),
      .s_axi_bresp      (s_axi_bresp),
      .s_axi_bvalid     (s_axi_bvalid),
      .s_axi_bready     (s_axi_bready),
      .s_axi_araddr     (s_axi_araddr),
      .s_axi_arvalid    (s_axi_arvalid),
      .s_axi_arready    (s_axi_arready),
      .s_axi_rdata      (s_axi_rdata),
      .s_axi_rresp      (s_axi_rresp),
      .s_axi_rvalid     (s_axi_rvalid),
      .s_axi_rready     (s_axi_rready),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // RUN STATE
  int edge_count = 0;       // rising clk edges so far
  int fail_count = 0;
  int axi_edge = -1;        // clk edge of the first s_axi_aclk edge after the release
  bit core_checked = 1'b0;
  bit clock_checked = 1'b0;
  bit axi_checked = 1'b0;

  always @(posedge clk) edge_count = edge_count + 1;

  task fail(input [8*40-1:0] name);
    begin
      fail_count = fail_count + 1;
      $display("XPROP FAIL %0s unknown at %0t ps, after clk edge %0d", name, $realtime, edge_count);
      if (fail_count >= 20) finish_run();
    end
  endtask

  task finish_run;
    begin
      $display("XPROP RESULT edges=%0d failures=%0d", edge_count, fail_count);
      if (fail_count == 0) $display("XPROP PASS");
      $finish;
    end
  endtask

  // CHECKS
  // Every change is checked, and every cycle at the falling clk edge, so a value that turns
  // unknown between edges or stays unknown is caught.
  task check_outputs;
    begin
      if (core_checked) begin
        if ((^out_valid) === 1'bx) fail("out_valid");
        if ((^out_iq) === 1'bx) fail("out_iq");
      end
      if (clock_checked && (^s_axi_aclk) === 1'bx) fail("s_axi_aclk");
      if (axi_checked) begin
        if ((^s_axi_aresetn_out) === 1'bx) fail("s_axi_aresetn_out");
        if ((^s_axi_awready) === 1'bx) fail("s_axi_awready");
        if ((^s_axi_wready) === 1'bx) fail("s_axi_wready");
        if ((^s_axi_bvalid) === 1'bx) fail("s_axi_bvalid");
        if ((^s_axi_arready) === 1'bx) fail("s_axi_arready");
        if ((^s_axi_rvalid) === 1'bx) fail("s_axi_rvalid");
        if (s_axi_bvalid === 1'b1 && (^s_axi_bresp) === 1'bx) fail("s_axi_bresp");
        if (s_axi_rvalid === 1'b1 && (^{s_axi_rresp, s_axi_rdata}) === 1'bx) fail("s_axi_rresp or s_axi_rdata");
      end
    end
  endtask

  always @(negedge clk) check_outputs();

  always @(out_valid or out_iq or s_axi_aclk or s_axi_aresetn_out or s_axi_awready or s_axi_wready
           or s_axi_bvalid or s_axi_arready or s_axi_rvalid) begin
    #0;
    check_outputs();
  end

  // RESETS
  // Both pins fall half a cycle after edge FALL_EDGE and rise RESET_CYCLES cycles later. The two
  // synchronizer flops put the core reset on the registers from the third edge after the fall.
  // The clock gate latches that reset enable while clk is low, so s_axi_aclk is checked from
  // the falling edge after it. The AXI registers are first clocked, with the AXI reset
  // asserted, at the first s_axi_aclk edge after the release.
  initial begin
    repeat (FALL_EDGE) @(posedge clk);
    #(HALF_PERIOD);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;

    repeat (3) @(posedge clk);
    #0.01;
    core_checked = 1'b1;
    check_outputs();
    $display("XPROP core reset acts at %0t ps", $realtime);
    @(negedge clk);
    #0.01;
    clock_checked = 1'b1;
    check_outputs();

    wait (edge_count == FALL_EDGE + RESET_CYCLES);
    #(HALF_PERIOD);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;

    fork
      begin
        @(posedge s_axi_aclk);
        #0.01;
        axi_edge = edge_count;
        axi_checked = 1'b1;
        check_outputs();
      end
      begin
        repeat (12) @(posedge clk);
        #0.02;
        if (axi_edge < 0) begin
          $display("XPROP FAIL no s_axi_aclk edge within 12 cycles of the release");
          fail_count = fail_count + 1;
          finish_run();
        end
      end
    join
    $display("XPROP checks: out_valid and out_iq from clk edge %0d, s_axi_aclk from the falling edge after it, AXI outputs from clk edge %0d",
             FALL_EDGE + 3, axi_edge);
  end

  // BAND AND FEEDBACK SAMPLES
  // Data is defined only while its valid is high. The first band 0 sample enters at the first
  // edge after the core reset ends.
  initial begin
    wait (edge_count == FALL_EDGE + RESET_CYCLES + 1);
    for (int cycle = 0; cycle < 16 * 40; cycle++) begin
      @(posedge clk);
      #0.1;
      band0_valid = (cycle % 16 == 0);
      band0_iq = band0_valid ? 32'h2000_E000 + cycle * 32'h0012_3045 : 'x;
      band1_valid = (cycle % 16 == 5);
      band1_iq = band1_valid ? 32'hD800_1C00 - cycle * 32'h0003_1071 : 'x;
      fb_valid = (cycle % 8 == 2);
      fb_iq = fb_valid ? 32'h0400_FC00 + cycle : 'x;
      fb_band = fb_valid ? cycle[4] : 1'bx;
    end
    band0_valid = 1'b0;
    band0_iq = 'x;
    band1_valid = 1'b0;
    band1_iq = 'x;
    fb_valid = 1'b0;
    fb_iq = 'x;
    fb_band = 1'bx;
  end

  // AXI ACCESSES
  task axi_write(input [11:0] address, input [31:0] data);
    reg ready;
    begin
      s_axi_awaddr = address;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      ready = 1'b0;
      while (!ready) begin
        ready = (s_axi_awready === 1'b1 && s_axi_wready === 1'b1);
        @(posedge s_axi_aclk);
        #0.1;
      end
      s_axi_awaddr = 'x;
      s_axi_awvalid = 1'b0;
      s_axi_wdata = 'x;
      s_axi_wstrb = 'x;
      s_axi_wvalid = 1'b0;
      repeat (24) @(posedge s_axi_aclk);
      #0.1;
    end
  endtask

  task axi_read(input [11:0] address);
    reg ready;
    begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      ready = 1'b0;
      while (!ready) begin
        ready = (s_axi_arready === 1'b1);
        @(posedge s_axi_aclk);
        #0.1;
      end
      s_axi_araddr = 'x;
      s_axi_arvalid = 1'b0;
      repeat (24) @(posedge s_axi_aclk);
      #0.1;
    end
  endtask

  // bready and rready stay high, so each response lasts one s_axi_aclk cycle.
  int responses = 0;

  always @(posedge s_axi_aclk) begin
    if (s_axi_bvalid === 1'b1) responses = responses + 1;
    if (s_axi_rvalid === 1'b1) responses = responses + 1;
  end

  initial begin
    wait (axi_checked);
    while (s_axi_aresetn_out !== 1'b1) @(posedge s_axi_aclk);
    #0.1;
    axi_write(12'h010, 32'h0400_0000);
    axi_read(12'h004);
    axi_write(12'h420, 32'h0001_2345);
    axi_read(12'h420);
    axi_read(12'h600 + 4 * 8);
  end

  // END
  initial begin
    wait (edge_count == RUN_CYCLES);
    #0.2;
    if (axi_edge < 0) begin
      $display("XPROP FAIL the AXI checks never started");
      fail_count = fail_count + 1;
    end
    if (responses != 5) begin
      $display("XPROP FAIL %0d AXI responses, expected 5", responses);
      fail_count = fail_count + 1;
    end
    finish_run();
  end

endmodule
