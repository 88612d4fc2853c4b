// AXI4-Lite slave with the register decode, refusal check and REFUSED counter.
module duc_axil #(
    parameter int LANES = 2
) (
    input  logic        axi_clk,
    input  logic        axi_rst,
    input  logic        core_rst,

    // AXI4-LITE
    input  logic [11:0] awaddr,
    input  logic        awvalid,
    output logic        awready,
    input  logic [31:0] wdata,
    input  logic [3:0]  wstrb,
    input  logic        wvalid,
    output logic        wready,
    output logic [1:0]  bresp,
    output logic        bvalid,
    input  logic        bready,
    input  logic [11:0] araddr,
    input  logic        arvalid,
    output logic        arready,
    output logic [31:0] rdata,
    output logic [1:0]  rresp,
    output logic        rvalid,
    input  logic        rready,
    output logic        aresetn_out,

    // REGISTER WRITES AND COMMANDS
    output logic        reg_wr,
    output logic [4:0]  reg_wr_addr,
    output logic [31:0] reg_wr_data,
    output logic        cmd,
    output logic [2:0]  cmd_op,
    output logic        cmd_band,
    output logic [1:0]  cmd_set,
    output logic [3:0]  status_clear,

    // COEFFICIENT ACCESS
    output logic        coef_req,
    output logic        coef_write,
    output logic [5:0]  coef_entry,
    output logic        coef_half,
    output logic [19:0] coef_wdata,
    input  logic        coef_done,
    input  logic [19:0] coef_rdata,

    // CORE STATE
    input  logic        busy,
    input  logic [2:0]  busy_op,
    input  logic        capture_valid,
    input  logic        captured_band,
    input  logic        capture_failed,
    input  logic [1:0]  rate_error,
    input  logic        word_clips,
    input  logic        clipped,
    input  logic [31:0] freq0,
    input  logic [31:0] freq1,
    input  logic [5:0]  step_setting,
    input  logic [9:0]  capture_offset
);

  localparam logic [6:0] ENTRY_COUNT = 7'(16 * LANES);
  localparam logic [31:0] ID_VALUE = 32'h4C44_0001 + (LANES << 8);

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_REFUSED = 3'd2;
  localparam logic [2:0] REG_COMMAND = 3'd3;
  localparam logic [2:0] REG_NCO_FREQ0 = 3'd4;
  localparam logic [2:0] REG_NCO_FREQ1 = 3'd5;
  localparam logic [2:0] REG_STEP = 3'd6;
  localparam logic [2:0] REG_CAPTURE_OFFSET = 3'd7;

  localparam logic [2:0] OP_CAPTURE = 3'd1;
  localparam logic [2:0] OP_UPDATE = 3'd2;
  localparam logic [2:0] OP_SAVE = 3'd3;
  localparam logic [2:0] OP_RESTORE = 3'd4;
  localparam logic [2:0] OP_ABORT = 3'd7;

  // WRITE ADDRESS AND DATA
  logic        aw_full;  // address taken, data still to come
  logic        w_full;   // data taken, address still to come
  logic [11:2] aw_addr_held;
  logic [31:0] w_data_held;
  logic [3:0]  w_strb_held;
  logic        aw_take;
  logic        w_take;
  logic        write_handshake;
  logic [11:2] write_addr;
  logic [2:0]  write_op;
  logic [3:0]  write_clear;
  logic [3:0]  write_strb;

  assign aw_take = awvalid & awready;
  assign w_take = wvalid & wready;
  assign write_handshake = (aw_take | aw_full) & (w_take | w_full);

  assign write_addr = aw_full ? aw_addr_held : awaddr[11:2];
  assign write_op = w_full ? w_data_held[2:0] : wdata[2:0];
  assign write_clear = w_full ? {w_data_held[10:8], w_data_held[6]} : {wdata[10:8], wdata[6]};
  assign write_strb = w_full ? w_strb_held : wstrb;

  always_ff @(posedge axi_clk) begin
    if (aw_take) begin
      aw_addr_held <= awaddr[11:2];
    end
    if (w_take) begin
      w_data_held <= wdata;
      w_strb_held <= wstrb;
    end
  end

  // WRITE DECISION
  logic       write_low;
  logic       write_coef;
  logic [2:0] write_index;
  logic       write_read_only;
  logic       command_refused;
  logic       write_refused;
  logic       write_accepted;
  logic [1:0] write_resp;

  assign write_low = write_addr[11:5] == 7'd0;
  assign write_coef = write_addr[11:10] == 2'b01 && write_addr[8:2] < ENTRY_COUNT;
  assign write_index = write_addr[4:2];
  assign write_read_only = write_low & (write_index == REG_ID || write_index == REG_REFUSED);

  always_comb begin
    case (write_op)
      OP_CAPTURE, OP_SAVE, OP_RESTORE: command_refused = busy;
      OP_UPDATE: command_refused = busy | ~capture_valid;
      OP_ABORT: command_refused = 1'b0;
      default: command_refused = 1'b1;
    endcase
  end

  // A handshake on the edge at which the core reset takes effect is refused, because the core
  // drops whatever reaches it from then on.
  assign write_refused = (core_rst & (write_low | write_coef))
                       | ((write_strb == 4'b1111)
                          & ((write_low & (write_index == REG_COMMAND) & command_refused)
                             | (write_coef & busy)));

  always_comb begin
    if (!write_low && !write_coef) begin
      write_resp = RESP_DECERR;
    end else if (write_strb != 4'b1111 || write_read_only || write_refused) begin
      write_resp = RESP_SLVERR;
    end else begin
      write_resp = RESP_OKAY;
    end
  end

  assign write_accepted = write_handshake & (write_resp == RESP_OKAY);

  // WRITE RESPONSE
  logic coef_write_wait;  // accepted coefficient write, response after coef_done
  logic coef_write_done;
  logic aw_full_next;
  logic w_full_next;
  logic bvalid_next;
  logic coef_write_wait_next;

  always_comb begin
    aw_full_next = (aw_full | aw_take) & ~write_handshake;
    w_full_next = (w_full | w_take) & ~write_handshake;
    bvalid_next = bvalid & ~bready;
    coef_write_wait_next = coef_write_wait;
    if (write_handshake) begin
      if (write_accepted && write_coef) begin
        coef_write_wait_next = 1'b1;
      end else begin
        bvalid_next = 1'b1;
      end
    end
    if (coef_write_done) begin
      coef_write_wait_next = 1'b0;
      bvalid_next = 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
      bresp <= RESP_OKAY;
      coef_write_wait <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      awready <= ~(aw_full_next | bvalid_next | coef_write_wait_next);
      wready <= ~(w_full_next | bvalid_next | coef_write_wait_next);
      bvalid <= bvalid_next;
      coef_write_wait <= coef_write_wait_next;
      if (write_handshake) begin
        bresp <= write_resp;
      end else if (coef_write_done) begin
        bresp <= RESP_OKAY;
      end
    end
  end

  // CORE-SIDE PULSES
  logic       reg_wr_pulse;
  logic       cmd_pulse;
  logic [3:0] status_clear_pulse;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      reg_wr_pulse <= 1'b0;
      cmd_pulse <= 1'b0;
      status_clear_pulse <= 4'b0000;
    end else begin
      reg_wr_pulse <= write_accepted & write_low & write_index[2];
      cmd_pulse <= write_accepted & write_low & (write_index == REG_COMMAND);
      // A clip clear is dropped when the word that leaves at its handshake edge clips, because
      // the core takes the clear one edge later and would lose that word.
      if (write_accepted && write_low && write_index == REG_STATUS) begin
        status_clear_pulse <= write_clear & {~word_clips, 3'b111};
      end else begin
        status_clear_pulse <= 4'b0000;
      end
    end
  end

  assign reg_wr_addr = aw_addr_held[6:2];
  assign reg_wr_data = w_data_held;
  assign cmd_op = w_data_held[2:0];
  assign cmd_band = w_data_held[4];
  assign cmd_set = w_data_held[9:8];
  assign coef_wdata = w_data_held[19:0];

  // REFUSED COUNTER
  logic [15:0] refused_count;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      refused_count <= 16'd0;
    end else if (write_handshake && write_refused && refused_count != 16'hFFFF) begin
      refused_count <= refused_count + 16'd1;
    end
  end

  // READ DECODE
  logic        ar_take;
  logic        read_low;
  logic        read_coef;
  logic        read_in_reset;
  logic [31:0] read_value;

  assign ar_take = arvalid & arready;
  assign read_low = araddr[11:5] == 7'd0;
  assign read_coef = araddr[11:10] == 2'b01 && araddr[8:2] < ENTRY_COUNT;
  assign read_in_reset = core_rst & (read_low | read_coef);

  always_comb begin
    case (araddr[4:2])
      REG_ID: read_value = ID_VALUE;
      REG_STATUS: read_value = {21'd0, clipped, rate_error, 1'b0, capture_failed, captured_band,
                                capture_valid, busy_op, busy};
      REG_REFUSED: read_value = {16'd0, refused_count};
      REG_COMMAND: read_value = 32'd0;
      REG_NCO_FREQ0: read_value = freq0;
      REG_NCO_FREQ1: read_value = freq1;
      REG_STEP: read_value = {25'd0, step_setting[5:3], 1'b0, step_setting[2:0]};
      REG_CAPTURE_OFFSET: read_value = {22'd0, capture_offset};
    endcase
  end

  // READ RESPONSE
  logic       coef_read_wait;  // coefficient read, data after coef_done
  logic       coef_read_done;
  logic [5:0] read_entry_held;
  logic       read_half_held;
  logic       rvalid_next;
  logic       coef_read_wait_next;

  always_comb begin
    rvalid_next = rvalid & ~rready;
    coef_read_wait_next = coef_read_wait;
    if (ar_take) begin
      if (read_coef && !read_in_reset) begin
        coef_read_wait_next = 1'b1;
      end else begin
        rvalid_next = 1'b1;
      end
    end
    if (coef_read_done) begin
      coef_read_wait_next = 1'b0;
      rvalid_next = 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
      rresp <= RESP_OKAY;
      rdata <= 32'd0;
      coef_read_wait <= 1'b0;
    end else begin
      arready <= ~(rvalid_next | coef_read_wait_next);
      rvalid <= rvalid_next;
      coef_read_wait <= coef_read_wait_next;
      if (ar_take && read_in_reset) begin
        rresp <= RESP_SLVERR;
        rdata <= 32'd0;
      end else if (ar_take && !read_coef) begin
        rresp <= read_low ? RESP_OKAY : RESP_DECERR;
        rdata <= read_low ? read_value : 32'd0;
      end else if (coef_read_done) begin
        rresp <= RESP_OKAY;
        rdata <= {{12{coef_rdata[19]}}, coef_rdata};
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_take) begin
      read_entry_held <= araddr[7:2];
      read_half_held <= araddr[9];
    end
  end

  // COEFFICIENT REQUESTS
  // Serve a waiting read before a waiting write, so that a read and a write of one entry
  // taken at the same edge return the old value.
  logic coef_request;
  logic coef_issue;

  assign coef_issue = ~coef_request & ~coef_done & (coef_read_wait | coef_write_wait);
  assign coef_read_done = coef_request & coef_done & ~coef_write;
  assign coef_write_done = coef_request & coef_done & coef_write;

  always_ff @(posedge axi_clk) begin
    if (axi_rst) begin
      coef_request <= 1'b0;
    end else if (coef_request && coef_done) begin
      coef_request <= 1'b0;
    end else if (coef_issue) begin
      coef_request <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (coef_issue) begin
      coef_write <= ~coef_read_wait;
      coef_entry <= coef_read_wait ? read_entry_held : aw_addr_held[7:2];
      coef_half <= coef_read_wait ? read_half_held : aw_addr_held[9];
    end
  end

  // CORE-SIDE REQUESTS
  // Register writes, commands and clears go to the core unmasked, because a handshake taken
  // before the AXI reset reaches the slave has been answered OKAY and must be carried out.
  // The core ignores them until the first axi_clk edge after its own reset. A coefficient
  // request is masked, because its response is dropped by the reset.
  assign reg_wr = reg_wr_pulse;
  assign cmd = cmd_pulse;
  assign status_clear = status_clear_pulse;
  assign coef_req = coef_request & ~axi_rst;

  // AXI RESET FOR THE BRIDGE
  always_ff @(posedge axi_clk) begin
    aresetn_out <= ~axi_rst;
  end

endmodule
