// Window scheduler and control pipeline of the equalizer lanes.
module duc_eq_sched (
    input  logic       clk,
    input  logic       core_rst,
    input  logic       x0_valid,
    input  logic       x1_valid,
    output logic [7:0] tap,       // one-hot address register, zero between windows
    output logic       band,
    output logic [1:0] blocked,   // per band, no commit at the coming edge
    output logic       pp_first,
    output logic       acc_last,
    output logic       sum_valid,
    output logic       sum_band
);

  logic waiting0;
  logic waiting1;
  logic prio1;        // band 1 waited first
  logic run;
  logic pending0;
  logic pending1;
  logic start;
  logic pick1;

  // WINDOW START
  always_comb begin
    run      = |tap;
    pending0 = waiting0 | x0_valid;
    pending1 = waiting1 | x1_valid;
    start    = (pending0 | pending1) & ~|tap[6:0];
    pick1    = pending1 & (~pending0 | (waiting1 & (~waiting0 | prio1)));
  end

  // A commit must also avoid the edge at which a window of its band starts, so the start
  // decision feeds the write ports in the same cycle.
  always_comb begin
    blocked[0] = (run & ~band) | (start & ~pick1);
    blocked[1] = (run & band) | (start & pick1);
  end

  // WAITING SAMPLES
  always_ff @(posedge clk) begin
    if (core_rst) begin
      waiting0 <= 1'b0;
      waiting1 <= 1'b0;
      prio1    <= 1'b0;
    end else begin
      waiting0 <= pending0 & ~(start & ~pick1);
      waiting1 <= pending1 & ~(start & pick1);
      if (x0_valid) begin
        prio1 <= waiting1;
      end else if (x1_valid) begin
        prio1 <= 1'b0;
      end
    end
  end

  // ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (core_rst) begin
      tap <= 8'd0;
    end else begin
      tap <= {tap[6:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      band <= pick1;
    end
  end

  // CONTROL PIPELINE
  logic op_first;
  logic op_last;
  logic op_band;
  logic pp_last;
  logic pp_band;
  logic acc_band;

  always_ff @(posedge clk) begin
    op_first <= tap[0];
    op_band  <= band;
    pp_first <= op_first;
    pp_band  <= op_band;
    acc_band <= pp_band;
    if (acc_last) begin
      sum_band <= acc_band;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      op_last   <= 1'b0;
      pp_last   <= 1'b0;
      acc_last  <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      op_last   <= tap[7];
      pp_last   <= op_last;
      acc_last  <= pp_last;
      sum_valid <= acc_last;
    end
  end

endmodule
