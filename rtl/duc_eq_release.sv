// Output register and fixed-latency release of one equalized band.
module duc_eq_release (
    input  logic        clk,
    input  logic        core_rst,
    input  logic        in_valid,
    input  logic        load,
    input  logic [31:0] load_iq,
    output logic [31:0] out_iq,
    output logic        out_valid
);

  localparam int LATENCY     = 21;
  localparam int MAX_LATENCY = 28;

  // Samples of one band enter at least 16 cycles apart and leave after 21, so two can be in
  // flight. Each has its own age slot, filled and drained in turn.
  logic [1:0]      busy;
  logic [1:0][4:0] age;           // edges since the sample entered
  logic            fill_slot;
  logic            drain_slot;
  logic            ready;         // out_iq holds a result not yet released
  logic            release_now;

  // RELEASE
  // The release also waits for the result, so a late window shows up as a late release that
  // the latency assertion catches, never as a stale sample.
  always_comb begin
    release_now = busy[drain_slot] & age[drain_slot] >= 5'(LATENCY - 1) & (ready | load);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_iq <= load_iq;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy       <= 2'b00;
      fill_slot  <= 1'b0;
      drain_slot <= 1'b0;
      ready      <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      out_valid <= release_now;
      ready     <= (ready | load) & ~release_now;
      if (release_now) begin
        busy[drain_slot] <= 1'b0;
        drain_slot       <= ~drain_slot;
      end
      if (in_valid) begin
        busy[fill_slot] <= 1'b1;
        fill_slot       <= ~fill_slot;
      end
    end
  end

  // AGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (in_valid && fill_slot == 1'(i)) begin
        age[i] <= 5'd1;
      end else if (busy[i]) begin
        age[i] <= age[i] + 5'd1;
      end
      if (!core_rst && busy[i]) begin
        assert (age[i] < 5'(MAX_LATENCY));
      end
    end
  end

endmodule
