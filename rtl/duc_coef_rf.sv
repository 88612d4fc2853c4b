// Equalizer coefficient register file with lane, client and write ports.
module duc_coef_rf #(
    parameter int LANES = 2
) (
    input  logic                         clk,
    input  logic                         core_rst,

    // LANE PORTS, FIRST LEVEL
    input  logic [7:0]                   tap,         // one-hot
    output logic [LANES-1:0][1:0][23:0]  lane_coef,   // per lane and band, bits 19:8 of I and Q

    // WRITE PORTS
    input  logic [1:0]                   blocked,
    input  logic                         w0_req,
    input  logic [5:0]                   w0_entry,
    input  logic [39:0]                  w0_data,
    output logic                         w0_ack,
    input  logic                         w1_req,
    input  logic [5:0]                   w1_entry,
    input  logic [39:0]                  w1_data,
    input  logic                         w1_en_i,
    input  logic                         w1_en_q,
    output logic                         w1_ack,

    // CLIENT READ PORTS
    input  logic                         corr_rd_req,
    input  logic [5:0]                   corr_rd_entry,
    output logic                         corr_rd_ack,
    output logic [39:0]                  corr_rd_data,
    input  logic                         save_rd_req,
    input  logic [5:0]                   save_rd_entry,
    output logic                         save_rd_ack,
    output logic [39:0]                  save_rd_data,
    input  logic                         axi_rd_req,
    input  logic [5:0]                   axi_rd_entry,
    output logic                         axi_rd_ack,
    output logic [39:0]                  axi_rd_data
);

  localparam int T       = 8 * LANES;
  localparam int D       = 4 * LANES;
  localparam int ENTRIES = 16 * LANES;

  logic [ENTRIES-1:0][39:0] coef;         // {I[19:0], Q[19:0]}
  logic [ENTRIES-1:0][23:0] coef_upper;   // bits 19:8 of I and Q, as the lanes use them

  // COMMIT
  logic                w0_commit;
  logic                w1_commit;
  logic [39:0]         write_data;
  logic [ENTRIES-1:0]  write_i;
  logic [ENTRIES-1:0]  write_q;
  logic                hit0;
  logic                hit1;

  // W0 and W1 are never requested together. Should it happen, W1 waits until W0 is done.
  // The data select follows the requests, not the commits, to keep the window start off
  // the data path. The core reset writes zeros into every entry through the same enables
  // and bus, so the storage bits need no reset gate of their own.
  always_comb begin
    w0_commit  = w0_req & ~w0_ack & ~blocked[w0_entry >= 6'(T)];
    w1_commit  = w1_req & ~w1_ack & ~blocked[w1_entry >= 6'(T)] & ~w0_req;
    write_data = core_rst ? 40'd0 : w0_req ? w0_data : w1_data;
    for (int e = 0; e < ENTRIES; e++) begin
      hit0       = w0_commit & w0_entry == 6'(e);
      hit1       = w1_commit & w1_entry == 6'(e);
      write_i[e] = core_rst | hit0 | (hit1 & w1_en_i);
      write_q[e] = core_rst | hit0 | (hit1 & w1_en_q);
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      w0_ack <= 1'b0;
      w1_ack <= 1'b0;
    end else begin
      w0_ack <= w0_commit;
      w1_ack <= w1_commit;
    end
  end

  // STORAGE
  // Only bit 18 of the centre taps' I half resets to one (0x40000).
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write_i[e]) begin
        coef[e][39:20] <= write_data[39:20] | ((e % T == D) ? {1'b0, core_rst, 18'd0} : 20'd0);
      end
      if (write_q[e]) begin
        coef[e][19:0] <= write_data[19:0];
      end
    end

    assign coef_upper[e] = {coef[e][39:28], coef[e][19:8]};
  end

  // LANE GROUP MUXES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar b = 0; b < 2; b++) begin : g_group
      always_comb begin
        lane_coef[l][b] = 24'd0;
        for (int j = 0; j < 8; j++) begin
          if (tap[j]) begin
            lane_coef[l][b] = lane_coef[l][b] | coef_upper[b*T+8*l+j];
          end
        end
      end
    end
  end

  // CLIENT ARBITRATION
  // The lanes take R0 to R(LANES-1). The correlator, save and AXI take the ports left in
  // that order of priority, and the last port serves every client beyond it.
  localparam int PORTS     = 4 - LANES;
  localparam int PORT_CORR = 0;
  localparam int PORT_SAVE = (PORTS > 1) ? 1 : 0;
  localparam int PORT_AXI  = PORTS - 1;

  logic corr_grant;
  logic save_grant;
  logic axi_grant;
  logic corr_taken;
  logic save_taken;
  logic axi_taken;

  always_comb begin
    corr_grant = corr_rd_req & ~corr_taken & ~corr_rd_ack;
    save_grant = save_rd_req & ~save_taken & ~save_rd_ack
               & ~(PORT_SAVE == PORT_CORR && corr_grant);
    axi_grant  = axi_rd_req & ~axi_taken & ~axi_rd_ack
               & ~(PORT_AXI == PORT_CORR && corr_grant)
               & ~(PORT_AXI == PORT_SAVE && save_grant);
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      corr_taken  <= 1'b0;
      save_taken  <= 1'b0;
      axi_taken   <= 1'b0;
      corr_rd_ack <= 1'b0;
      save_rd_ack <= 1'b0;
      axi_rd_ack  <= 1'b0;
    end else begin
      corr_taken  <= corr_grant;
      save_taken  <= save_grant;
      axi_taken   <= axi_grant;
      corr_rd_ack <= corr_taken;
      save_rd_ack <= save_taken;
      axi_rd_ack  <= axi_taken;
    end
  end

  // CLIENT READS
  logic [PORTS-1:0][39:0] port_data;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [5:0]  entry;
    logic [39:0] word;

    // The mux is written as an AND-OR of decoded entries, which maps to far fewer cells
    // than an indexed select.
    always_comb begin
      word = 40'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry == 6'(e)) begin
          word = word | coef[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (p == PORT_CORR && corr_grant) begin
        entry <= corr_rd_entry;
      end
      if (p == PORT_SAVE && save_grant) begin
        entry <= save_rd_entry;
      end
      if (p == PORT_AXI && axi_grant) begin
        entry <= axi_rd_entry;
      end
    end

    always_ff @(posedge clk) begin
      if ((p == PORT_CORR && corr_taken) || (p == PORT_SAVE && save_taken)
          || (p == PORT_AXI && axi_taken)) begin
        port_data[p] <= word;
      end
    end
  end

  always_comb begin
    corr_rd_data = port_data[PORT_CORR];
    save_rd_data = port_data[PORT_SAVE];
    axi_rd_data  = port_data[PORT_AXI];
  end

endmodule
