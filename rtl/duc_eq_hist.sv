// Sample history of both bands with the first level of the lane read ports.
module duc_eq_hist #(
    parameter int LANES = 2
) (
    input  logic                         clk,
    input  logic                         core_rst,
    input  logic [31:0]                  x0_iq,
    input  logic                         x0_valid,
    input  logic [31:0]                  x1_iq,
    input  logic                         x1_valid,
    input  logic [7:0]                   tap,
    output logic [LANES-1:0][1:0][31:0]  lane_x    // per lane and band
);

  localparam int T = 8 * LANES;

  logic [1:0]              shift;
  logic [1:0][31:0]        sample;
  logic [1:0][T-1:0][31:0] history;   // history[b][k] is x[n-k]
  logic [1:0][4:0]         filled;

  always_comb begin
    shift  = {x1_valid, x0_valid};
    sample = {x1_iq, x0_iq};
  end

  // SHIFT REGISTERS
  for (genvar b = 0; b < 2; b++) begin : g_band
    always_ff @(posedge clk) begin
      if (shift[b]) begin
        history[b] <= {history[b][T-2:0], sample[b]};
      end
    end

    // The history itself is not reset. Positions at or beyond the fill count read as zero
    // instead, which saves a reset gate on every history bit.
    always_ff @(posedge clk) begin
      if (core_rst) begin
        filled[b] <= 5'd0;
      end else if (shift[b] && filled[b] != 5'(T)) begin
        filled[b] <= filled[b] + 5'd1;
      end
    end
  end

  // GROUP READ MUXES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < 2; b++) begin : g_group
      always_comb begin
        lane_x[l][b] = 32'd0;
        for (int j = 0; j < 8; j++) begin
          if (tap[j] && filled[b] > 5'(8 * l + j)) begin
            lane_x[l][b] = lane_x[l][b] | history[b][8*l+j];
          end
        end
      end
    end
  end

endmodule
