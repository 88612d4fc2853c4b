// Phase accumulators of the two bands.
module duc_nco (
    input  logic        clk,
    input  logic        core_rst,
    input  logic [31:0] freq0,
    input  logic [31:0] freq1,
    input  logic [1:0]  advance,
    output logic [11:0] phase0,
    output logic [11:0] phase1,
    output logic [10:0] mirror0,
    output logic [10:0] mirror1
);

  logic [31:0] accumulator [2];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      accumulator[0] <= '0;
      accumulator[1] <= '0;
    end else begin
      if (advance[0]) begin
        accumulator[0] <= accumulator[0] + freq0;
      end
      if (advance[1]) begin
        accumulator[1] <= accumulator[1] + freq1;
      end
    end
  end

  // SAVED PHASE
  // The phase before the advance stays with the sample until it enters the mixer.
  // 1024 - r is saved as well, so that the table lookup starts straight from a register.
  always_ff @(posedge clk) begin
    if (advance[0]) begin
      phase0  <= accumulator[0][31:20];
      mirror0 <= 11'd1024 - {1'b0, accumulator[0][29:20]};
    end
    if (advance[1]) begin
      phase1  <= accumulator[1][31:20];
      mirror1 <= 11'd1024 - {1'b0, accumulator[1][29:20]};
    end
  end

endmodule
