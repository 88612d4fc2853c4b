// Wrapper of the fakeram7_128x64 set macro with its read register.
module duc_sram_128x64 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [6:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata   // loaded one edge after the macro read
);

  logic [63:0] macro_out;
  logic        read_pending;

  fakeram7_128x64 u_macro (
      .rd_out (macro_out),
      .addr_in(addr),
      .we_in  (we),
      .wd_in  (wdata),
      .clk    (clk),
      .ce_in  (en)
  );

  // The macro Liberty is typical-only, with 218 ps from clock to rd_out, so rd_out goes
  // straight into a register and nowhere else.
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
    if (read_pending) rdata <= macro_out;
  end

endmodule
