// Clock divider, AXI clock gate, reset synchronizers and AXI reset stretch.
module duc_clkrst (
    input  logic clk,
    input  logic rst_n,
    input  logic s_axi_aresetn,
    input  logic test_mode,
    output logic core_rst,
    output logic axi_rst,
    output logic axi_clk,
    output logic axi_edge_next
);

  // RESET SYNCHRONIZERS
  logic core_rst_n_sync;
  logic axi_rst_n_sync;

  duc_sync u_core_sync (
      .clk(clk),
      .d  (rst_n),
      .q  (core_rst_n_sync)
  );

  duc_sync u_axi_sync (
      .clk(clk),
      .d  (s_axi_aresetn),
      .q  (axi_rst_n_sync)
  );

  assign core_rst = ~core_rst_n_sync & ~test_mode;

  // DIVIDER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      axi_edge_next <= 1'b0;
    end else begin
      axi_edge_next <= ~axi_edge_next;
    end
  end

  // AXI CLOCK GATE
  duc_icg u_axi_gate (
      .clk        (clk),
      .enable     (axi_edge_next),
      .test_enable(test_mode),
      .gated_clk  (axi_clk)
  );

  // AXI RESET STRETCH
  // Keep the core reset out of these registers. The AXI registers get no edge while the core
  // is in reset, so an AXI reset inside a core reset must be held until two axi_clk edges
  // have passed after the core reset ends.
  logic axi_rst_stretch;
  logic axi_rst_edge_seen;  // one axi_clk edge in reset since the pin was released

  always_ff @(posedge clk) begin
    if (~axi_rst_n_sync) begin
      axi_rst_stretch <= 1'b1;
      axi_rst_edge_seen <= 1'b0;
    end else if (axi_rst_stretch && axi_edge_next) begin
      axi_rst_edge_seen <= 1'b1;
      if (axi_rst_edge_seen) begin
        axi_rst_stretch <= 1'b0;
      end
    end
  end

  assign axi_rst = axi_rst_stretch & ~test_mode;

endmodule
