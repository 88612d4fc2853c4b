// Three halfband interpolators of one band, from the equalizer rate to the mixer rate.
module duc_hb (
    input  logic        clk,
    input  logic        core_rst,
    input  logic [31:0] in_iq,
    input  logic        in_valid,
    output logic [31:0] out_iq,
    output logic        out_valid
);

  // Every stage hands on I one cycle ahead of Q, and its output register is the newest
  // history entry of the next stage. Relative to an input that enters the equalizer at
  // edge t, the I halves of the stage outputs are registered at these edges:
  //   HB1  t+26, t+34
  //   HB2  t+31, t+35, t+39, t+43
  //   HB3  t+36+2j, j = 0 .. 7, with the Q half one edge later
  logic signed [15:0] first_i;
  logic signed [15:0] first_q;
  logic               first_load;
  logic signed [15:0] second_i;
  logic signed [15:0] second_q;
  logic               second_load;
  logic signed [15:0] third_i;
  logic signed [15:0] third_q;
  logic               third_load;
  logic               third_done;

  // HB1
  duc_hb_serial u_hb1 (
      .clk      (clk),
      .core_rst (core_rst),
      .in_iq    (in_iq),
      .in_valid (in_valid),
      .out_i    (first_i),
      .out_q    (first_q),
      .out_load (first_load)
  );

  // HB2
  duc_hb_stage #(
      .TAPS      (3),
      .CENTRE_GAP(4),
      .OUTER     ('{-15230, 2543})
  ) u_hb2 (
      .clk      (clk),
      .core_rst (core_rst),
      .in_i     (first_i),
      .in_q     (first_q),
      .in_load  (first_load),
      .out_i    (second_i),
      .out_q    (second_q),
      .out_load (second_load)
  );

  // HB3
  duc_hb_stage #(
      .TAPS      (2),
      .CENTRE_GAP(2),
      .OUTER     ('{-8822, 0})
  ) u_hb3 (
      .clk      (clk),
      .core_rst (core_rst),
      .in_i     (second_i),
      .in_q     (second_q),
      .in_load  (second_load),
      .out_i    (third_i),
      .out_q    (third_q),
      .out_load (third_load)
  );

  // OUTPUT
  // out_valid marks the cycle after the Q half is loaded, two edges after third_load.
  assign out_iq = {third_i, third_q};

  always_ff @(posedge clk) begin
    if (core_rst) begin
      third_done <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      third_done <= third_load;
      out_valid  <= third_done;
    end
  end

endmodule
