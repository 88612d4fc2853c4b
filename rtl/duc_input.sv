// Band and feedback input registers with the band rate check.
module duc_input (
    input  logic        clk,
    input  logic        core_rst,

    input  logic [31:0] band0_iq,
    input  logic        band0_valid,
    input  logic [31:0] band1_iq,
    input  logic        band1_valid,

    input  logic [31:0] fb_iq,
    input  logic        fb_band,
    input  logic        fb_valid,

    input  logic [1:0]  rate_error_clear,

    output logic [31:0] x0_iq,
    output logic        x0_valid,
    output logic [31:0] x1_iq,
    output logic        x1_valid,
    output logic [31:0] fb_out_iq,
    output logic        fb_out_band,
    output logic        fb_out_valid,
    output logic [1:0]  rate_error
);

  localparam int MIN_GAP = 16;

  // RATE CHECK
  // gap[b] counts the edges since band b's last accepted sample and stops at MIN_GAP.
  // The reset value MIN_GAP lets the first sample after reset through.
  logic [4:0] gap [2];
  logic [1:0] offered;
  logic [1:0] accept;

  assign offered = {band1_valid, band0_valid};

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      accept[b] = offered[b] && (gap[b] == 5'(MIN_GAP));
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (core_rst) begin
        gap[b] <= 5'(MIN_GAP);
      end else if (accept[b]) begin
        gap[b] <= 5'd1;
      end else if (gap[b] != 5'(MIN_GAP)) begin
        gap[b] <= gap[b] + 5'd1;
      end
    end
  end

  // A drop in the same cycle as a clear stays visible.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (core_rst) begin
        rate_error[b] <= 1'b0;
      end else if (offered[b] && !accept[b]) begin
        rate_error[b] <= 1'b1;
      end else if (rate_error_clear[b]) begin
        rate_error[b] <= 1'b0;
      end
    end
  end

  // BAND REGISTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      x0_valid <= 1'b0;
      x1_valid <= 1'b0;
    end else begin
      x0_valid <= accept[0];
      x1_valid <= accept[1];
    end
  end

  always_ff @(posedge clk) begin
    if (accept[0]) begin
      x0_iq <= band0_iq;
    end
    if (accept[1]) begin
      x1_iq <= band1_iq;
    end
  end

  // FEEDBACK REGISTERS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      fb_out_valid <= 1'b0;
    end else begin
      fb_out_valid <= fb_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fb_valid) begin
      fb_out_iq   <= fb_iq;
      fb_out_band <= fb_band;
    end
  end

endmodule
