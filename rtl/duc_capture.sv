// Reference and feedback capture into the four capture macros.
module duc_capture (
    input  logic        clk,
    input  logic        core_rst,
    input  logic        start,
    input  logic        band,
    input  logic [9:0]  offset,
    // The top level fixes this port name, which Verilator only renames in its C++ model.
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic [31:0] x0_iq,
    input  logic        x0_valid,
    input  logic [31:0] x1_iq,
    input  logic        x1_valid,
    input  logic [31:0] fb_iq,
    input  logic        fb_band,
    input  logic        fb_valid,
    output logic        done,
    output logic        error,
    input  logic        ref_rd_en,
    input  logic [8:0]  ref_rd_addr,
    output logic [63:0] ref_rd_data,
    input  logic        fb_rd_en,
    input  logic [8:0]  fb_rd_addr,
    output logic [63:0] fb_rd_data
);

  localparam logic [5:0] MAX_GAP = 6'd32;

  typedef enum logic [1:0] {
    IDLE,
    ARMED,
    COLLECT
  } state_t;

  state_t      state;
  logic        capture_band;
  logic [10:0] ref_count;      // reference samples stored
  logic [11:0] fb_index;       // signed, negative while samples are skipped
  logic [5:0]  ref_age;        // edges since the last reference sample entered
  logic [5:0]  fb_age;         // edges since the last counted feedback sample entered

  logic [31:0] ref_iq;
  logic        ref_valid;
  logic        fb_match;
  logic        collecting;
  logic        ref_complete;
  logic        fb_complete;
  logic        ref_store;
  logic        fb_counted;
  logic        fb_store;
  logic        ref_done_next;
  logic        fb_done_next;
  logic        fail;
  logic        finish;

  // STREAM SELECTION
  assign ref_iq    = capture_band ? x1_iq : x0_iq;
  assign ref_valid = capture_band ? x1_valid : x0_valid;
  assign fb_match  = fb_band == capture_band;

  // Reference sample 0 is the first one seen after ARMED, and feedback counting starts in
  // the same cycle, so both streams are collected from that cycle on.
  assign collecting   = !abort && (state == COLLECT || (state == ARMED && ref_valid));
  assign ref_complete = ref_count[10];
  assign fb_complete  = fb_index == 12'd1024;

  assign ref_store  = collecting && ref_valid && !ref_complete;
  assign fb_counted = collecting && fb_valid && fb_match && !fb_complete;
  assign fb_store   = fb_counted && !fb_index[11];

  assign ref_done_next = ref_complete || (ref_store && ref_count[9:0] == 10'd1023);
  assign fb_done_next  = fb_complete || (fb_store && fb_index[9:0] == 10'd1023);

  // FAILURE AND COMPLETION
  // The capture is incomplete whenever it is still collecting, so a band switch fails it
  // even in the cycle that brings the last sample.
  always_comb begin
    fail = 1'b0;
    if (collecting) begin
      if (fb_valid && !fb_match) fail = 1'b1;
      if (state == COLLECT && !ref_complete && !ref_valid && ref_age == MAX_GAP) fail = 1'b1;
      if (state == COLLECT && !fb_complete && !fb_counted && fb_age == MAX_GAP) fail = 1'b1;
    end
  end

  assign finish = collecting && !fail && ref_done_next && fb_done_next;

  // CONTROL
  always_ff @(posedge clk) begin
    if (core_rst) begin
      state <= IDLE;
      done  <= 1'b0;
      error <= 1'b0;
    end else begin
      done  <= finish;
      error <= fail;
      if (start) begin
        state <= ARMED;
      end else if (abort || fail || finish) begin
        state <= IDLE;
      end else if (collecting) begin
        state <= COLLECT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      capture_band <= band;
      ref_count    <= '0;
      fb_index     <= -{2'b00, offset};
    end

    if (ref_store) ref_count <= ref_count + 11'd1;
    if (fb_counted) fb_index <= fb_index + 12'd1;

    if (collecting) begin
      if (ref_store) ref_age <= 6'd1;
      else if (!ref_complete) ref_age <= ref_age + 6'd1;

      if (state == ARMED || fb_counted) fb_age <= 6'd1;
      else if (!fb_complete) fb_age <= fb_age + 6'd1;
    end
  end

  // SAMPLE PAIRS
  // Even samples wait in the low half, and an odd sample completes the word, which is
  // written at the next edge.
  logic [63:0] ref_pair;
  logic [63:0] fb_pair;
  logic        ref_we;
  logic        fb_we;
  logic [8:0]  ref_waddr;
  logic [8:0]  fb_waddr;

  always_ff @(posedge clk) begin
    if (ref_store) begin
      if (ref_count[0]) ref_pair[63:32] <= ref_iq;
      else ref_pair[31:0] <= ref_iq;
      ref_waddr <= ref_count[9:1];
    end

    if (fb_store) begin
      if (fb_index[0]) fb_pair[63:32] <= fb_iq;
      else fb_pair[31:0] <= fb_iq;
      fb_waddr <= fb_index[9:1];
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ref_we <= 1'b0;
      fb_we  <= 1'b0;
    end else begin
      ref_we <= ref_store && ref_count[0];
      fb_we  <= fb_store && fb_index[0];
    end
  end

  // REFERENCE MACROS
  // Address bit 8 picks u_ref1. A capture and an update never run together, so the write
  // side and the correlator's reads never meet.
  logic [7:0]  ref_addr;
  logic [63:0] ref0_rdata;
  logic [63:0] ref1_rdata;
  logic [1:0]  ref_select;     // address bit 8 of the reads in flight

  assign ref_addr = ref_we ? ref_waddr[7:0] : ref_rd_addr[7:0];

  duc_sram_256x64 u_ref0 (
      .clk  (clk),
      .en   ((ref_we && !ref_waddr[8]) || (ref_rd_en && !ref_rd_addr[8])),
      .we   (ref_we),
      .addr (ref_addr),
      .wdata(ref_pair),
      .rdata(ref0_rdata)
  );

  duc_sram_256x64 u_ref1 (
      .clk  (clk),
      .en   ((ref_we && ref_waddr[8]) || (ref_rd_en && ref_rd_addr[8])),
      .we   (ref_we),
      .addr (ref_addr),
      .wdata(ref_pair),
      .rdata(ref1_rdata)
  );

  always_ff @(posedge clk) begin
    ref_select <= {ref_select[0], ref_rd_addr[8]};
  end

  assign ref_rd_data = ref_select[1] ? ref1_rdata : ref0_rdata;

  // FEEDBACK MACROS
  logic [7:0]  fb_addr;
  logic [63:0] fb0_rdata;
  logic [63:0] fb1_rdata;
  logic [1:0]  fb_select;

  assign fb_addr = fb_we ? fb_waddr[7:0] : fb_rd_addr[7:0];

  duc_sram_256x64 u_fb0 (
      .clk  (clk),
      .en   ((fb_we && !fb_waddr[8]) || (fb_rd_en && !fb_rd_addr[8])),
      .we   (fb_we),
      .addr (fb_addr),
      .wdata(fb_pair),
      .rdata(fb0_rdata)
  );

  duc_sram_256x64 u_fb1 (
      .clk  (clk),
      .en   ((fb_we && fb_waddr[8]) || (fb_rd_en && fb_rd_addr[8])),
      .we   (fb_we),
      .addr (fb_addr),
      .wdata(fb_pair),
      .rdata(fb1_rdata)
  );

  always_ff @(posedge clk) begin
    fb_select <= {fb_select[0], fb_rd_addr[8]};
  end

  assign fb_rd_data = fb_select[1] ? fb1_rdata : fb0_rdata;

endmodule
