// Core-side settings, command state and the AXI path into the coefficient file.
module duc_ctrl #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        core_rst,
    input  logic        axi_edge_next,

    // FROM THE AXI SLAVE
    input  logic        reg_wr,
    input  logic [4:0]  reg_wr_addr,
    input  logic [31:0] reg_wr_data,
    input  logic        cmd,
    input  logic [2:0]  cmd_op,
    input  logic        cmd_band,
    input  logic [1:0]  cmd_set,
    input  logic [3:0]  status_clear,
    input  logic        coef_req,
    input  logic        coef_write,
    input  logic [5:0]  coef_entry,
    input  logic        coef_half,
    input  logic [19:0] coef_wdata,
    output logic        coef_done,
    output logic [19:0] coef_rdata,

    // STATUS AND SETTINGS
    output logic        busy,
    output logic [2:0]  busy_op,
    output logic        capture_valid,
    output logic        captured_band,
    output logic        capture_failed,
    output logic [31:0] freq0,
    output logic [31:0] freq1,
    output logic [5:0]  step_setting,
    output logic [9:0]  capture_offset,
    output logic [1:0]  rate_error_clear,
    output logic        clip_clear,

    // ENGINES
    output logic        capture_start,
    output logic        capture_band,
    input  logic        capture_done,
    input  logic        capture_error,
    output logic        update_start,
    output logic        update_band,
    output logic [2:0]  update_step,
    input  logic        update_done,
    output logic        save_start,
    output logic        restore_start,
    output logic [1:0]  set_index,
    input  logic        set_done,
    output logic        engine_abort,
    input  logic        update_rd_req,
    input  logic        update_wr_req,
    input  logic        save_rd_req,

    // COEFFICIENT FILE
    output logic        axi_rd_req,
    output logic [5:0]  axi_rd_entry,
    input  logic        axi_rd_ack,
    input  logic [39:0] axi_rd_data,
    input  logic        restore_wr_req,
    input  logic [5:0]  restore_wr_entry,
    input  logic [39:0] restore_wr_data,
    output logic        restore_wr_ack,
    output logic        w1_req,
    output logic [5:0]  w1_entry,
    output logic [39:0] w1_data,
    output logic        w1_en_i,
    output logic        w1_en_q,
    input  logic        w1_ack
);

  localparam logic [4:0] INDEX_NCO_FREQ0 = 5'd4;
  localparam logic [4:0] INDEX_NCO_FREQ1 = 5'd5;
  localparam logic [4:0] INDEX_STEP = 5'd6;
  localparam logic [4:0] INDEX_CAPTURE_OFFSET = 5'd7;

  localparam logic [2:0] OP_IDLE = 3'd0;
  localparam logic [2:0] OP_CAPTURE = 3'd1;
  localparam logic [2:0] OP_UPDATE = 3'd2;
  localparam logic [2:0] OP_SAVE = 3'd3;
  localparam logic [2:0] OP_RESTORE = 3'd4;
  localparam logic [2:0] OP_ABORT = 3'd7;

  // AXI SAMPLING
  // Load AXI-domain signals only at edges that end a cycle with axi_edge_next low. They are
  // held for two clk cycles, and this takes every pulse once.
  logic axi_sample;
  logic axi_stale;  // AXI pulses still those from before a core reset
  logic pulse_sample;
  logic command_take;
  logic start_take;
  logic abort_take;

  assign axi_sample = ~axi_edge_next;
  assign pulse_sample = axi_sample & ~axi_stale;
  assign command_take = pulse_sample & cmd;

  // The AXI domain gets no edge during a core reset, so a register write, command or status
  // clear handed over just before it would still be waiting when the reset ends. Drop such
  // pulses until the first axi_clk edge after the reset has replaced them.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      axi_stale <= 1'b1;
    end else if (axi_edge_next) begin
      axi_stale <= 1'b0;
    end
  end
  assign start_take = command_take & (cmd_op == OP_CAPTURE || cmd_op == OP_UPDATE
                                      || cmd_op == OP_SAVE || cmd_op == OP_RESTORE);
  assign abort_take = command_take & (cmd_op == OP_ABORT);

  // SETTINGS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      freq0 <= 32'd0;
      freq1 <= 32'd0;
      step_setting <= 6'd0;
      capture_offset <= 10'd0;
    end else if (pulse_sample && reg_wr) begin
      case (reg_wr_addr)
        INDEX_NCO_FREQ0: freq0 <= reg_wr_data;
        INDEX_NCO_FREQ1: freq1 <= reg_wr_data;
        INDEX_STEP: step_setting <= {reg_wr_data[6:4], reg_wr_data[2:0]};
        INDEX_CAPTURE_OFFSET: capture_offset <= reg_wr_data[9:0];
        default: ;
      endcase
    end
  end

  // COMMAND STATE
  logic [3:0] start_delay;  // accepted command, h+1 to h+4
  logic [2:0] abort_count;  // cycles of an abort's wait still to run
  logic       aborting;
  logic       running;
  logic       engine_finished;
  logic       engine_requests;
  logic       abort_ended;

  assign aborting = abort_count != 3'd0;
  assign running = busy & ~aborting & ~abort_take;
  assign engine_finished = busy & (capture_done | capture_error | update_done | set_done);

  // An aborted engine keeps a coefficient request up until the file acknowledges it, which the
  // commit rule can delay by up to 18 edges. Busy, and so the refusal of the next update,
  // restore or coefficient write, lasts until that request is gone.
  assign engine_requests = update_rd_req | update_wr_req | save_rd_req | restore_wr_req;
  assign abort_ended = (abort_count == 3'd1) & ~engine_requests;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      busy <= 1'b0;
      busy_op <= OP_IDLE;
      start_delay <= 4'd0;
      abort_count <= 3'd0;
    end else begin
      if (start_take) begin
        busy <= 1'b1;
        busy_op <= cmd_op;
      end else if (engine_finished || abort_ended) begin
        busy <= 1'b0;
        busy_op <= OP_IDLE;
      end

      if (abort_take) begin
        start_delay <= 4'd0;
      end else begin
        start_delay <= {start_delay[2:0], start_take};
      end

      // The wait starts at the first abort only, and an engine that finishes ends it.
      if (engine_finished) begin
        abort_count <= 3'd0;
      end else if (abort_take && busy && !aborting) begin
        abort_count <= 3'd7;
      end else if (aborting && (abort_count != 3'd1 || !engine_requests)) begin
        abort_count <= abort_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_take) begin
      capture_band <= cmd_band;
      set_index <= cmd_set;
      update_step <= captured_band ? step_setting[5:3] : step_setting[2:0];
    end
  end

  assign update_band = captured_band;

  // ENGINE PULSES
  // Drop a start when an abort is taken at the edge that would launch it, because the
  // engine would otherwise run after the abort.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      capture_start <= 1'b0;
      update_start <= 1'b0;
      save_start <= 1'b0;
      restore_start <= 1'b0;
      engine_abort <= 1'b0;
    end else begin
      capture_start <= start_delay[3] & ~abort_take & (busy_op == OP_CAPTURE);
      update_start <= start_delay[3] & ~abort_take & (busy_op == OP_UPDATE);
      save_start <= start_delay[3] & ~abort_take & (busy_op == OP_SAVE);
      restore_start <= start_delay[3] & ~abort_take & (busy_op == OP_RESTORE);
      engine_abort <= abort_take;
    end
  end

  // CAPTURE STATUS
  always_ff @(posedge clk) begin
    if (core_rst) begin
      capture_valid <= 1'b0;
      captured_band <= 1'b0;
      capture_failed <= 1'b0;
    end else begin
      if (start_take && cmd_op == OP_CAPTURE) begin
        capture_valid <= 1'b0;
      end else if (abort_take && busy && busy_op == OP_CAPTURE) begin
        capture_valid <= 1'b0;
      end else if (running && capture_done) begin
        capture_valid <= 1'b1;
        captured_band <= capture_band;
      end else if (running && capture_error) begin
        capture_valid <= 1'b0;
      end

      if (running && capture_error) begin
        capture_failed <= 1'b1;
      end else if (pulse_sample && status_clear[0]) begin
        capture_failed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      rate_error_clear <= 2'b00;
    end else begin
      rate_error_clear <= status_clear[2:1] & {2{pulse_sample}};
    end
  end

  assign clip_clear = pulse_sample & status_clear[3];

  // AXI COEFFICIENT ACCESS
  logic        coef_take;
  logic        coef_writing;  // W1 request of an AXI write is out
  logic        coef_dropped;  // coef_req fell while the file was serving the request
  logic        coef_active;
  logic        coef_served;
  logic        coef_gone;
  logic [5:0]  coef_entry_held;
  logic        coef_half_held;
  logic [19:0] coef_wdata_held;

  assign coef_active = axi_rd_req | coef_writing;
  assign coef_take = axi_sample & coef_req & ~coef_active & ~coef_done;
  assign coef_served = (axi_rd_req & axi_rd_ack) | (coef_writing & w1_ack);
  assign coef_gone = coef_dropped | (axi_sample & ~coef_req);

  // Run a request that the file has taken to its ack, even when coef_req falls because of an
  // AXI reset. Its coef_done is suppressed then, because the AXI side no longer waits for it.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      axi_rd_req <= 1'b0;
      coef_writing <= 1'b0;
      coef_dropped <= 1'b0;
      coef_done <= 1'b0;
    end else begin
      if (coef_take) begin
        axi_rd_req <= ~coef_write;
        coef_writing <= coef_write;
        coef_dropped <= 1'b0;
      end else if (coef_served) begin
        axi_rd_req <= 1'b0;
        coef_writing <= 1'b0;
        coef_done <= ~coef_gone;
      end else if (coef_active && coef_gone) begin
        coef_dropped <= 1'b1;
      end

      if (coef_done && axi_sample && !coef_req) begin
        coef_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_take) begin
      coef_entry_held <= coef_entry;
      coef_half_held <= coef_half;
      coef_wdata_held <= coef_wdata;
    end
    if (axi_rd_req && axi_rd_ack) begin
      coef_rdata <= coef_half_held ? axi_rd_data[19:0] : axi_rd_data[39:20];
    end
  end

  assign axi_rd_entry = coef_entry_held;

  // W1 SHARING
  // Restore writes and AXI coefficient writes never meet, because coefficient writes are
  // refused while a restore runs.
  assign w1_req = coef_writing | restore_wr_req;
  assign w1_entry = coef_writing ? coef_entry_held : restore_wr_entry;
  assign w1_data = coef_writing ? {coef_wdata_held, coef_wdata_held} : restore_wr_data;  // enables pick the half
  assign w1_en_i = ~coef_writing | ~coef_half_held;
  assign w1_en_q = ~coef_writing | coef_half_held;
  assign restore_wr_ack = w1_ack;

endmodule
