`timescale 1ns/1ps

module libeccio_duc_tb;

  // RECORD FORMATS
  localparam logic [31:0] MAGIC = 32'h4C44_5543;
  localparam int CTRL_DEPTH = 4096;
  localparam int STIM_DEPTH = 65536;
  localparam int OUT_DEPTH = 65536;

  localparam logic [7:0] OP_HEADER = 8'h01;
  localparam logic [7:0] OP_POWERUP = 8'h02;
  localparam logic [7:0] OP_WRITE = 8'h10;
  localparam logic [7:0] OP_READ = 8'h11;
  localparam logic [7:0] OP_POLL = 8'h12;
  localparam logic [7:0] OP_WRITE_READ = 8'h13;
  localparam logic [7:0] OP_SPLIT_WRITE = 8'h14;
  localparam logic [7:0] OP_HANG_WRITE = 8'h15;
  localparam logic [7:0] OP_HANG_READ = 8'h16;
  localparam logic [7:0] OP_HANG_AW = 8'h17;
  localparam logic [7:0] OP_TAKE_READ = 8'h18;
  localparam logic [7:0] OP_TAKE_WRITE = 8'h19;
  localparam logic [7:0] OP_BUSY_SWEEP = 8'h1A;
  localparam logic [7:0] OP_WAIT = 8'h20;
  localparam logic [7:0] OP_RESET = 8'h30;
  localparam logic [7:0] OP_FIRST_CYCLE = 8'h31;
  localparam logic [7:0] OP_FIGURE = 8'h40;
  localparam logic [7:0] OP_LABEL = 8'h41;
  localparam logic [7:0] OP_END = 8'h7F;

  localparam logic [3:0] STIM_END = 4'h0;
  localparam logic [3:0] STIM_BAND0 = 4'h1;
  localparam logic [3:0] STIM_BAND1 = 4'h2;
  localparam logic [3:0] STIM_FB0 = 4'h3;
  localparam logic [3:0] STIM_FB1 = 4'h4;
  localparam logic [3:0] STIM_WAIT = 4'h5;
  localparam logic [3:0] STIM_SEGMENT = 4'h6;
  localparam logic [3:0] STIM_IDLE0 = 4'h7;
  localparam logic [3:0] STIM_IDLE1 = 4'h8;
  localparam logic [3:0] STIM_IDLE_FB = 4'h9;
  localparam logic [3:0] STIM_HEADER = 4'hF;

  localparam logic [3:0] OUT_END = 4'h0;
  localparam logic [3:0] OUT_WORD = 4'h1;
  localparam logic [3:0] OUT_SKIP = 4'h2;
  localparam logic [3:0] OUT_ZEROS = 4'h3;
  localparam logic [3:0] OUT_SEGMENT = 4'h4;
  localparam logic [3:0] OUT_HEADER = 4'hF;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [31:0] band0_iq = '0;
  logic        band0_valid = 1'b0;
  logic [31:0] band1_iq = '0;
  logic        band1_valid = 1'b0;
  logic [31:0] fb_iq = '0;
  logic        fb_band = 1'b0;
  logic        fb_valid = 1'b0;
  logic [31:0] out_iq;
  logic        out_valid;
  logic        s_axi_aclk;
  logic        s_axi_aresetn = 1'b0;
  logic        s_axi_aresetn_out;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  libeccio_duc dut (
      .clk              (clk),
      .rst_n            (rst_n),
      .band0_iq         (band0_iq),
      .band0_valid      (band0_valid),
      .band1_iq         (band1_iq),
      .band1_valid      (band1_valid),
      .fb_iq            (fb_iq),
      .fb_band          (fb_band),
      .fb_valid         (fb_valid),
      .out_iq           (out_iq),
      .out_valid        (out_valid),
      .s_axi_aclk       (s_axi_aclk),
      .s_axi_aresetn    (s_axi_aresetn),
      .s_axi_aresetn_out(s_axi_aresetn_out),
      .s_axi_awaddr     (s_axi_awaddr),
      .s_axi_awvalid    (s_axi_awvalid),
      .s_axi_awready    (s_axi_awready),
      .s_axi_wdata      (s_axi_wdata),
      .s_axi_wstrb      (s_axi_wstrb),
      .s_axi_wvalid     (s_axi_wvalid),
      .s_axi_wready     (s_axi_wready),
      .s_axi_bresp      (s_axi_bresp),
      .s_axi_bvalid     (s_axi_bvalid),
      .s_axi_bready     (s_axi_bready),
      .s_axi_araddr     (s_axi_araddr),
      .s_axi_arvalid    (s_axi_arvalid),
      .s_axi_arready    (s_axi_arready),
      .s_axi_rdata      (s_axi_rdata),
      .s_axi_rresp      (s_axi_rresp),
      .s_axi_rvalid     (s_axi_rvalid),
      .s_axi_rready     (s_axi_rready),
      .scan_en          (scan_en),
      .test_mode        (test_mode),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
  );

  // RUN STATE
  real   period_ns = 0.941176;
  real   drive_ns = 0.1;
  string test_name = "";
  string case_label = "";        // part of the run named in failure messages
  int    fail_count = 0;
  int    fail_limit = 10;
  int    edge_count = 0;          // clk edges since time zero
  int    seg_base = 0;            // edge_count at edge 0 of the segment
  int    segment = -1;
  bit    core_reset_window = 1'b1;
  bit    axi_monitor_on = 1'b0;
  int    watchdog_cycles = 400000;
  bit    stim_done = 1'b0;
  bit    out_done = 1'b0;
  int    words_checked = 0;
  int    composite_interval = 0;
  int    mark_edge = -1;
  logic [255:0] first_record = '0;  // samples for edge -1 of the next core reset

  // Set while the slave may legally show a response.
  bit b_allowed = 1'b0;
  bit r_allowed = 1'b0;
  bit r_hanging = 1'b0;
  bit w_ahead = 1'b0;              // a write request still running beside the script
  bit w_ahead_answered = 1'b0;     // the bridge took a response to it
  logic [1:0] w_ahead_resp = '0;
  bit r_ahead = 1'b0;              // a read request still running beside the script
  int r_ahead_edge = -1;           // edge_count at its handshake
  int r_ahead_axi = -1;            // axi_edge_count at its handshake
  int r_rise_edge = -1;            // edge_count at which the waiting read's rvalid was first seen
  int r_rise_axi = -1;
  int axi_edge_count = 0;          // s_axi_aclk edges since time zero
  int core_effect_edge = -1;       // edge_count at which the last core reset took effect

  logic [255:0] ctrl_mem[CTRL_DEPTH];
  logic [47:0]  stim_mem[STIM_DEPTH];
  logic [35:0]  out_mem[OUT_DEPTH];

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge s_axi_aclk) axi_edge_count <= axi_edge_count + 1;

  function automatic int rel_edge();
    return edge_count - seg_base;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", edge_count);
    $display("RESULT test=%s cycles=%0d words=%0d failures=%0d", test_name, edge_count, words_checked,
             fail_count);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  endtask

  task automatic fail(input string message);
    fail_count++;
    if (case_label != "")
      $display("BENCH FAIL %s (case %s, segment %0d, edge %0d)", message, case_label, segment, rel_edge());
    else
      $display("BENCH FAIL %s (segment %0d, edge %0d)", message, segment, rel_edge());
    if (fail_count >= fail_limit) finish_run();
  endtask

  task automatic clk_tick();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic axi_tick();
    @(posedge s_axi_aclk);
    #(drive_ns);
  endtask

  // WATCHDOG
  initial begin
    forever begin
      @(posedge clk);
      if (edge_count > watchdog_cycles) begin
        fail($sformatf("watchdog after %0d cycles", edge_count));
        finish_run();
      end
    end
  end

  // FILE LOADING
  task automatic find_file(input string suffix, output string path);
    int fd;
    path = {"tests/cases/", test_name, "_", suffix, ".hex"};
    fd = $fopen(path, "r");
    if (fd == 0) fail({"cannot open ", path});
    else $fclose(fd);
  endtask

  task automatic load_files();
    string ctrl_path;
    string stim_path;
    string out_path;

    find_file("ctrl", ctrl_path);
    find_file("stim", stim_path);
    find_file("out", out_path);
    if (fail_count != 0) finish_run();
    foreach (ctrl_mem[i]) ctrl_mem[i] = '0;
    foreach (stim_mem[i]) stim_mem[i] = '0;
    foreach (out_mem[i]) out_mem[i] = '0;
    $readmemh(ctrl_path, ctrl_mem);
    $readmemh(stim_path, stim_mem);
    $readmemh(out_path, out_mem);

    if (ctrl_mem[0][255:248] !== OP_HEADER || ctrl_mem[0][175:144] !== MAGIC) fail("bad control header");
    if (stim_mem[0][47:44] !== STIM_HEADER || stim_mem[0][31:0] !== MAGIC) fail("bad stimulus header");
    if (out_mem[0][35:32] !== OUT_HEADER || out_mem[0][31:0] !== MAGIC) fail("bad output header");
    if (fail_count != 0) finish_run();
    watchdog_cycles = int'(ctrl_mem[0][143:112]);
  endtask

  // STIMULUS PLAYER
  task automatic clear_inputs();
    band0_valid = 1'b0;
    band1_valid = 1'b0;
    fb_valid = 1'b0;
  endtask

  task automatic play_stimulus();
    int          index = 1;
    int          target = 0;
    int          current = 0;
    bit          done = 1'b0;
    logic [47:0] record;

    wait (segment == 0);
    while (!done) begin
      record = stim_mem[index];
      if (index >= STIM_DEPTH - 1) begin
        fail("stimulus file has no end record");
        done = 1'b1;
      end else if (record[47:44] == STIM_END) begin
        if (int'(record[31:0]) != index) fail("stimulus file truncated");
        clk_tick();
        clear_inputs();
        done = 1'b1;
      end else if (record[47:44] == STIM_SEGMENT) begin
        clk_tick();
        clear_inputs();
        current++;
        wait (segment == current);
        target = 0;
        index++;
      end else begin
        target += int'(record[43:32]);
        if (record[47:44] != STIM_WAIT) begin
          while (rel_edge() < target - 1) begin
            clk_tick();
            clear_inputs();
          end
          if (rel_edge() != target - 1) fail($sformatf("stimulus record %0d late", index));
          case (record[47:44])
            STIM_BAND0: begin
              band0_iq = record[31:0];
              band0_valid = 1'b1;
            end
            STIM_BAND1: begin
              band1_iq = record[31:0];
              band1_valid = 1'b1;
            end
            STIM_FB0, STIM_FB1: begin
              fb_iq = record[31:0];
              fb_band = (record[47:44] == STIM_FB1);
              fb_valid = 1'b1;
            end
            STIM_IDLE0: band0_iq = record[31:0];
            STIM_IDLE1: band1_iq = record[31:0];
            STIM_IDLE_FB: fb_iq = record[31:0];
            default: fail($sformatf("unknown stimulus record %0d", index));
          endcase
        end
        index++;
      end
    end
    stim_done = 1'b1;
  endtask

  // OUTPUT CHECKER
  task automatic check_outputs();
    int          index = 1;
    int          current = 0;
    int          skip = 0;
    int          zeros = 0;
    int          last_valid = -1;
    bit          stopped = 1'b0;
    bit          full = 1'b0;
    int          edge_now;
    logic [31:0] expected;
    logic [35:0] record;

    wait (segment == 0);
    forever begin
      edge_now = rel_edge();
      if (segment == current && !core_reset_window) begin
        if (out_valid !== ~edge_now[0]) fail($sformatf("out_valid %b at edge %0d", out_valid, edge_now));
        if (s_axi_aclk !== out_valid) fail("output edge is not an s_axi_aclk edge");

        if (out_valid === 1'b1 && segment == 0) begin
          if (out_iq !== 32'h0) full = 1'b1;
          if (full && last_valid >= 0 && edge_now - last_valid > composite_interval)
            composite_interval = edge_now - last_valid;
          last_valid = edge_now;
        end

        if (out_valid === 1'b1 && !stopped) begin
          if (skip > 0) begin
            skip--;
          end else if (zeros > 0) begin
            zeros--;
            if (out_iq !== 32'h0) fail($sformatf("out_iq %h, expected 00000000", out_iq));
            words_checked++;
          end else begin
            record = out_mem[index];
            index++;
            case (record[35:32])
              OUT_WORD: begin
                expected = record[31:0];
                if (out_iq !== expected) fail($sformatf("out_iq %h, expected %h", out_iq, expected));
                words_checked++;
              end
              OUT_SKIP: skip = int'(record[31:0]) - 1;
              OUT_ZEROS: begin
                zeros = int'(record[31:0]) - 1;
                if (out_iq !== 32'h0) fail($sformatf("out_iq %h, expected 00000000", out_iq));
                words_checked++;
              end
              OUT_SEGMENT: begin
                stopped = 1'b1;
                current++;
              end
              OUT_END: begin
                if (int'(record[31:0]) != index - 1) fail("output file truncated");
                stopped = 1'b1;
                out_done = 1'b1;
              end
              default: fail($sformatf("unknown output record %0d", index - 1));
            endcase
          end
        end
      end

      if (stopped && !out_done) begin
        wait (segment == current);
        stopped = 1'b0;
      end else begin
        clk_tick();
      end
    end
  endtask

  // AXI MONITOR
  initial begin
    forever begin
      @(posedge s_axi_aclk);
      #(drive_ns * 1.5);
      if (axi_monitor_on) begin
        if (s_axi_aresetn_out === 1'b0) begin
          if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
              s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
            fail("AXI outputs active while s_axi_aresetn_out is low");
        end else begin
          if (s_axi_bvalid !== 1'b0 && !b_allowed) fail("bvalid without an outstanding write");
          if (s_axi_rvalid !== 1'b0 && !r_allowed) fail("rvalid without an outstanding read");
        end
      end
    end
  end

  // WAITING READ RESPONSE
  initial begin
    forever begin
      @(posedge s_axi_aclk);
      #(drive_ns * 1.5);
      if (r_hanging && r_rise_edge < 0 && s_axi_rvalid === 1'b1) begin
        r_rise_edge = edge_count;
        r_rise_axi = axi_edge_count;
      end
    end
  end

  // AXI TRANSACTIONS
  task automatic wait_axi_edge(input int target);
    while (rel_edge() < target) axi_tick();
  endtask

  // Present a write and/or a read. With exact set, the handshake must fall on edge start.
  task automatic axi_request(input bit do_write, input logic [11:0] waddr, input logic [31:0] wdata,
                             input logic [3:0] wstrb, input bit do_read, input logic [11:0] raddr,
                             input int start, input bit exact, input int seq, output int write_edge,
                             output int read_edge);
    bit aw_wait;
    bit w_wait;
    bit ar_wait;
    bit aw_ready;
    bit w_ready;
    bit ar_ready;
    bit write_taken = 1'b0;
    int cycles = 0;

    if (exact) begin
      if (start[0] !== 1'b0) fail($sformatf("op %0d: handshake edge %0d is odd", seq, start));
      if (rel_edge() > start - 2) fail($sformatf("op %0d: late for handshake edge %0d", seq, start));
    end
    wait_axi_edge(start - 2);
    if (exact && rel_edge() != start - 2) fail($sformatf("op %0d: not on edge %0d", seq, start - 2));

    aw_wait = do_write;
    w_wait = do_write;
    ar_wait = do_read;
    if (do_write) begin
      s_axi_awaddr = waddr;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = wdata;
      s_axi_wstrb = wstrb;
      s_axi_wvalid = 1'b1;
    end
    if (do_read) begin
      s_axi_araddr = raddr;
      s_axi_arvalid = 1'b1;
    end
    if (exact) begin
      if (do_write && (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1))
        fail($sformatf("op %0d: write channels not ready before edge %0d", seq, start));
      if (do_read && s_axi_arready !== 1'b1)
        fail($sformatf("op %0d: read channel not ready before edge %0d", seq, start));
    end

    while (aw_wait || w_wait || ar_wait) begin
      aw_ready = (s_axi_awready === 1'b1);
      w_ready = (s_axi_wready === 1'b1);
      ar_ready = (s_axi_arready === 1'b1);
      axi_tick();
      cycles++;
      if (aw_wait && aw_ready) begin
        aw_wait = 1'b0;
        s_axi_awvalid = 1'b0;
      end
      if (w_wait && w_ready) begin
        w_wait = 1'b0;
        s_axi_wvalid = 1'b0;
      end
      if (do_write && !aw_wait && !w_wait && !write_taken) begin
        write_taken = 1'b1;
        b_allowed = 1'b1;
        write_edge = rel_edge();
      end
      if (ar_wait && ar_ready) begin
        ar_wait = 1'b0;
        s_axi_arvalid = 1'b0;
        r_allowed = 1'b1;
        read_edge = rel_edge();
      end
      if (cycles > 64) begin
        fail($sformatf("op %0d: no handshake in 64 cycles", seq));
        aw_wait = 1'b0;
        w_wait = 1'b0;
        ar_wait = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
    end
    if (exact && ((do_write && write_edge != start) || (do_read && read_edge != start)))
      fail($sformatf("op %0d: handshake not on edge %0d", seq, start));
  endtask

  // The script goes on to the next record at once, so a reset can start before this handshake.
  // With at_once set, bready is raised at the handshake and the response is taken at the first
  // s_axi_aclk edge at which bvalid is high, up to the edge at which the bridge's own reset
  // starts. The outcome is left for the record that takes the write.
  task automatic write_ahead(input logic [11:0] addr, input logic [31:0] data, input int start, input bit at_once,
                             input bit mark, input int seq);
    int   write_edge;
    int   read_edge;
    int   cycles = 0;
    bit   seen;
    logic [1:0] resp;

    w_ahead_answered = 1'b0;
    w_ahead_resp = 'x;
    axi_request(1'b1, addr, data, 4'hF, 1'b0, '0, start, 1'b1, seq, write_edge, read_edge);
    if (mark) mark_edge = write_edge;
    if (at_once) begin
      s_axi_bready = 1'b1;
      while (s_axi_aresetn_out === 1'b1 && !w_ahead_answered && cycles < 64) begin
        seen = (s_axi_bvalid === 1'b1);
        resp = s_axi_bresp;
        axi_tick();
        cycles += 2;
        if (seen) begin
          w_ahead_answered = 1'b1;
          w_ahead_resp = resp;
        end
      end
      s_axi_bready = 1'b0;
      b_allowed = 1'b0;
    end
    w_ahead = 1'b0;
  endtask

  // STATUS reads at edges start, start + 4, ... with rready at once, until one returns busy 0.
  // Every read up to edge held must return busy 1, and every read from edge deadline busy 0.
  task automatic busy_sweep(input logic [11:0] addr, input int start, input int held, input int deadline,
                            input int limit, input bit marked, input int seq);
    int          write_edge;
    int          read_edge;
    int          last_busy = -1;
    bit          idle = 1'b0;
    bit          late = 1'b0;
    logic [1:0]  rresp;
    logic [31:0] rdata;

    for (int edge_at = start; !idle && !late && edge_at <= start + limit; edge_at += 4) begin
      axi_request(1'b0, '0, '0, '0, 1'b1, addr, edge_at, 1'b1, seq, write_edge, read_edge);
      rresp = s_axi_rresp;
      rdata = s_axi_rdata;
      if (s_axi_rvalid !== 1'b1)
        fail($sformatf("op %0d: no response to the read at edge %0d", seq, read_edge));
      else if (rresp !== 2'd0)
        fail($sformatf("op %0d: read at edge %0d answered %s", seq, read_edge, resp_name(rresp)));
      s_axi_rready = 1'b1;
      axi_tick();
      s_axi_rready = 1'b0;
      r_allowed = 1'b0;
      if (rdata[0] === 1'b0) begin
        idle = 1'b1;
        if (marked)
          $display("BUSY 0 first read at edge %0d, %0d cycles after the marked write", read_edge,
                   read_edge - mark_edge);
        if (marked && last_busy >= 0)
          $display("BUSY 1 last read at edge %0d, %0d cycles after the marked write", last_busy,
                   last_busy - mark_edge);
        if (read_edge <= held)
          fail($sformatf("op %0d: busy 0 at edge %0d, expected 1 up to edge %0d", seq, read_edge, held));
      end else begin
        last_busy = read_edge;
        late = (read_edge >= deadline);
        if (late) fail($sformatf("op %0d: busy 1 at edge %0d, expected 0 from edge %0d", seq, read_edge, deadline));
      end
    end
    if (!idle && !late) fail($sformatf("op %0d: busy still 1 at edge %0d", seq, last_busy));
  endtask

  // A read presented after edge start - 2 beside the script. Its handshake is taken from arready
  // as it stood before each clk edge, because a core reset can stop s_axi_aclk in between. With
  // held set, edge start - 2 is the last s_axi_aclk edge before the stop, so the handshake falls
  // after the reset and is checked when the response is taken.
  task automatic read_ahead(input logic [11:0] addr, input int start, input bit held, input int seq);
    bit ready;
    bit taken = 1'b0;
    int cycles = 0;

    if (rel_edge() > start - 2) fail($sformatf("op %0d: late for handshake edge %0d", seq, start));
    wait_axi_edge(start - 2);
    if (rel_edge() != start - 2) fail($sformatf("op %0d: not on edge %0d", seq, start - 2));
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;

    while (!taken && cycles < 400) begin
      ready = (s_axi_arready === 1'b1);
      clk_tick();
      cycles++;
      taken = ready && s_axi_aclk === 1'b1;
    end
    s_axi_arvalid = 1'b0;

    if (!taken) begin
      fail($sformatf("op %0d: no read handshake in 400 cycles", seq));
    end else begin
      r_ahead_edge = edge_count;
      r_ahead_axi = axi_edge_count;
      r_allowed = 1'b1;
      if (!held && rel_edge() != start) fail($sformatf("op %0d: handshake not on edge %0d", seq, start));
    end
    r_ahead = 1'b0;
  endtask

  // Collect the responses. The ready goes high a few cycles after the valid, to see it held.
  task automatic axi_response(input bit take_b, input bit take_r, input int write_edge, input int read_edge,
                              input int limit, input int seq, output logic [1:0] bresp,
                              output logic [1:0] rresp, output logic [31:0] rdata);
    int delay_b = seq % 3;
    int delay_r = (seq + 1) % 3;
    bit b_wait = take_b;
    bit r_wait = take_r;
    bit b_seen = 1'b0;
    bit r_seen = 1'b0;
    int cycles = 0;

    while (b_wait || r_wait) begin
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if (b_wait && s_axi_bvalid === 1'b1) begin
        if (!b_seen) begin
          b_seen = 1'b1;
          bresp = s_axi_bresp;
          if (rel_edge() - write_edge > limit)
            fail($sformatf("op %0d: write response after %0d cycles", seq, rel_edge() - write_edge));
        end else if (s_axi_bresp !== bresp) begin
          fail($sformatf("op %0d: bresp changed while bvalid was high", seq));
        end
        if (delay_b == 0) s_axi_bready = 1'b1;
        else delay_b--;
      end else if (b_seen && b_wait) begin
        fail($sformatf("op %0d: bvalid fell before bready", seq));
        b_wait = 1'b0;
      end
      if (r_wait && s_axi_rvalid === 1'b1) begin
        if (!r_seen) begin
          r_seen = 1'b1;
          rresp = s_axi_rresp;
          rdata = s_axi_rdata;
          if (rel_edge() - read_edge > limit)
            fail($sformatf("op %0d: read response after %0d cycles", seq, rel_edge() - read_edge));
        end else if (s_axi_rresp !== rresp || s_axi_rdata !== rdata) begin
          fail($sformatf("op %0d: read data changed while rvalid was high", seq));
        end
        if (delay_r == 0) s_axi_rready = 1'b1;
        else delay_r--;
      end else if (r_seen && r_wait) begin
        fail($sformatf("op %0d: rvalid fell before rready", seq));
        r_wait = 1'b0;
      end

      axi_tick();
      cycles += 2;
      if (s_axi_bready) begin
        b_wait = 1'b0;
        b_allowed = 1'b0;
      end
      if (s_axi_rready) begin
        r_wait = 1'b0;
        r_allowed = 1'b0;
      end
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;
      if ((b_wait && !b_seen || r_wait && !r_seen) && cycles > limit + 8) begin
        fail($sformatf("op %0d: no response within %0d cycles", seq, limit));
        b_wait = 1'b0;
        r_wait = 1'b0;
        bresp = 2'bxx;
        rresp = 2'bxx;
        rdata = 'x;
      end
    end
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int start, input bit exact, input int limit, input int seq,
                           output logic [1:0] resp, output int handshake);
    int          read_edge;
    logic [1:0]  rresp;
    logic [31:0] rdata;
    axi_request(1'b1, addr, data, strb, 1'b0, '0, start, exact, seq, handshake, read_edge);
    axi_response(1'b1, 1'b0, handshake, 0, limit, seq, resp, rresp, rdata);
  endtask

  // One channel is taken at edge start and held, the other gap edges later at the handshake.
  task automatic axi_split_write(input logic [11:0] addr, input logic [31:0] data, input bit data_first,
                                 input int gap, input int start, input int limit, input int seq,
                                 output logic [1:0] resp, output int handshake);
    logic [1:0]  rresp;
    logic [31:0] rdata;

    if (rel_edge() > start - 2) fail($sformatf("op %0d: late for edge %0d", seq, start));
    wait_axi_edge(start - 2);
    if (data_first) begin
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      if (s_axi_wready !== 1'b1) fail($sformatf("op %0d: wready low before edge %0d", seq, start));
    end else begin
      s_axi_awaddr = addr;
      s_axi_awvalid = 1'b1;
      if (s_axi_awready !== 1'b1) fail($sformatf("op %0d: awready low before edge %0d", seq, start));
    end
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;

    wait_axi_edge(start + gap - 2);
    if (data_first) begin
      if (s_axi_wready !== 1'b0) fail($sformatf("op %0d: wready high while the data is held", seq));
      s_axi_awaddr = addr;
      s_axi_awvalid = 1'b1;
      if (s_axi_awready !== 1'b1) fail($sformatf("op %0d: awready low before edge %0d", seq, start + gap));
    end else begin
      if (s_axi_awready !== 1'b0) fail($sformatf("op %0d: awready high while the address is held", seq));
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      if (s_axi_wready !== 1'b1) fail($sformatf("op %0d: wready low before edge %0d", seq, start + gap));
    end
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    handshake = rel_edge();
    b_allowed = 1'b1;
    axi_response(1'b1, 1'b0, handshake, 0, limit, seq, resp, rresp, rdata);
  endtask

  task automatic axi_read(input logic [11:0] addr, input int start, input bit exact, input int limit,
                          input int seq, output logic [1:0] resp, output logic [31:0] data,
                          output int handshake);
    int         write_edge;
    logic [1:0] bresp;
    axi_request(1'b0, '0, '0, '0, 1'b1, addr, start, exact, seq, write_edge, handshake);
    axi_response(1'b0, 1'b1, 0, handshake, limit, seq, bresp, resp, data);
  endtask

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      2'd0: return "OKAY";
      2'd1: return "EXOKAY";
      2'd2: return "SLVERR";
      2'd3: return "DECERR";
      default: return "X";
    endcase
  endfunction

  task automatic check_read(input int seq, input logic [11:0] addr, input logic [1:0] resp,
                            input logic [31:0] data, input logic [1:0] expected_resp,
                            input logic [31:0] expected, input logic [31:0] mask);
    if (resp !== expected_resp)
      fail($sformatf("op %0d: read %03h answered %s, expected %s", seq, addr, resp_name(resp),
                     resp_name(expected_resp)));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("op %0d: read %03h gave %h, expected %h under mask %h", seq, addr, data, expected,
                     mask));
  endtask

  // A read presented ahead of a core reset. The response must come within limit clk cycles of the
  // handshake, counting only cycles in which s_axi_aclk runs. With either_value, data that left
  // before the reset took effect must be the old value (value2), and data that left later may be
  // the old or the reset value.
  task automatic check_read_ahead(input logic [255:0] record, input logic [1:0] resp, input logic [31:0] data);
    int          seq = int'(record[15:0]);
    logic [11:0] addr = record[203:192];
    int          limit = int'(record[191:176]);
    logic [1:0]  expected_resp = record[245:244];
    bit          after_reset = record[240];
    bit          either_value = record[242];
    logic [31:0] value = record[175:144];
    logic [31:0] mask = record[143:112];
    logic [31:0] old = record[95:64];
    bit          early;

    if (r_ahead_edge < 0) begin
      fail($sformatf("op %0d: read %03h has no handshake", seq, addr));
      return;
    end
    if (after_reset && r_ahead_edge != seg_base)
      fail($sformatf("op %0d: read %03h handshake at edge %0d, expected the first output edge after the reset",
                     seq, addr, r_ahead_edge - seg_base));
    if (2 * (r_rise_axi - r_ahead_axi) > limit)
      fail($sformatf("op %0d: read %03h answered %0d s_axi_aclk cycles after the handshake", seq, addr,
                     r_rise_axi - r_ahead_axi));

    early = (r_rise_edge < core_effect_edge);
    $display("READ %03h handshake at edge %0d and response at edge %0d of the core reset: %s %h", addr,
             r_ahead_edge - core_effect_edge + 3, r_rise_edge - core_effect_edge + 3, resp_name(resp), data);
    if (resp !== expected_resp) begin
      fail($sformatf("op %0d: read %03h answered %s, expected %s", seq, addr, resp_name(resp),
                     resp_name(expected_resp)));
    end else if (resp === 2'd0) begin
      if (!either_value && (data & mask) !== (value & mask))
        fail($sformatf("op %0d: read %03h gave %h, expected %h under mask %h", seq, addr, data, value, mask));
      else if (either_value && early && (data & mask) !== (old & mask))
        fail($sformatf("op %0d: read %03h answered before the reset with %h, expected %h", seq, addr, data, old));
      else if (either_value && (data & mask) !== (old & mask) && (data & mask) !== (value & mask))
        fail($sformatf("op %0d: read %03h gave %h, expected %h or %h", seq, addr, data, old, value));
    end
  endtask

  task automatic check_write(input int seq, input logic [11:0] addr, input logic [1:0] resp,
                             input logic [1:0] expected_resp);
    if (resp !== expected_resp)
      fail($sformatf("op %0d: write %03h answered %s, expected %s", seq, addr, resp_name(resp),
                     resp_name(expected_resp)));
  endtask

  // The bridge is reset from s_axi_aresetn_out, so it drops everything it holds.
  task automatic bridge_reset();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    b_allowed = 1'b0;
    r_allowed = 1'b0;
    r_hanging = 1'b0;
  endtask

  // RESETS
  // Pins change half a cycle after an edge. The loop then follows the reset on clk edges until
  // the first cycle in which the bridge may access the slave.
  task automatic run_reset(input logic [255:0] record, input bit power_up);
    int  seq = int'(record[15:0]);
    int  core_offset = int'(record[63:52]);
    int  core_length = int'(record[51:40]);
    int  axi_offset = int'(record[39:28]);
    int  axi_length = int'(record[27:16]);
    bit  garbage = record[242];
    bit  core_used = (core_length > 0);
    bit  axi_used = (axi_length > 0);
    int  start_edge = int'(record[239:208]);
    int  ticks = 0;
    int  core_low_ticks = 0;
    int  release_tick = -1;
    int  edge0_tick = -1;
    int  axi_low_edges = 0;
    int  axi_edges_after = 0;
    bit  axi_done = 1'b0;
    bit  core_done = 1'b0;
    int  pins_end;
    logic [31:0] lfsr = 32'h1234_5678;
    logic [255:0] first = first_record;
    bit  first_used = (first_record[255:248] == OP_FIRST_CYCLE);
    int  first_tick = core_offset + core_length + 2;

    first_record = '0;
    if (core_used) core_effect_edge = seg_base + start_edge + core_offset + 3;
    if (first_used && !core_used) fail($sformatf("op %0d: first-cycle samples without a core reset", seq));
    pins_end = core_used ? core_offset + core_length : 0;
    if (axi_used && axi_offset + axi_length > pins_end) pins_end = axi_offset + axi_length;

    if (!power_up) begin
      while (rel_edge() < start_edge) clk_tick();
      if (rel_edge() != start_edge) fail($sformatf("op %0d: late for reset at edge %0d", seq, start_edge));
      #(period_ns * 0.5 - drive_ns);
    end

    fork
      begin
        if (core_used) begin
          #(period_ns * core_offset);
          rst_n = 1'b0;
          #(period_ns * core_length);
          rst_n = 1'b1;
        end
      end
      begin
        if (axi_used) begin
          #(period_ns * axi_offset);
          s_axi_aresetn = 1'b0;
          #(period_ns * axi_length);
          s_axi_aresetn = 1'b1;
        end
      end
    join_none

    if (core_used) core_reset_window = 1'b1;
    core_done = !core_used;
    axi_done = 1'b0;

    while (!(core_done && axi_done && (!core_used || edge0_tick >= 0))) begin
      clk_tick();
      ticks++;
      if (core_used && ticks > core_offset && ticks <= core_offset + core_length) core_low_ticks++;

      // core reset held
      if (core_used && core_low_ticks >= 5 && ticks <= core_offset + core_length) begin
        if (out_valid !== 1'b0) fail("out_valid high during the core reset");
        if (s_axi_aclk !== 1'b0) fail("s_axi_aclk running during the core reset");
      end
      if (garbage && core_used && rst_n === 1'b0) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        band0_iq = lfsr;
        band1_iq = ~lfsr;
        fb_iq = {lfsr[15:0], lfsr[31:16]};
        band0_valid = (ticks % 16 == 3);
        band1_valid = (ticks % 16 == 11);
        fb_valid = (ticks % 16 == 7);
      end else if (garbage) begin
        clear_inputs();
      end

      // The pins rise half a cycle after tick core_offset + core_length, and the two synchronizer
      // flops end the core reset two edges later, so samples driven at first_tick enter at edge -1.
      if (first_used && ticks == first_tick) begin
        band0_iq = first[175:144];
        band0_valid = first[240];
        band1_iq = first[143:112];
        band1_valid = first[241];
        fb_iq = first[95:64];
        fb_band = first[243];
        fb_valid = first[242];
      end else if (first_used && ticks == first_tick + 1) begin
        clear_inputs();
      end

      // first output edge after the core reset
      if (core_used && ticks > core_offset + core_length && edge0_tick < 0) begin
        if (release_tick < 0) release_tick = ticks;
        if (out_valid === 1'b1) begin
          edge0_tick = ticks;
          if (s_axi_aclk !== 1'b1) fail("first output edge is not an s_axi_aclk edge");
          if (first_used && ticks != first_tick + 2)
            fail($sformatf("first output edge %0d cycles after the release, so the first-cycle samples missed edge -1",
                           ticks - core_offset - core_length));
          seg_base = edge_count;
          segment++;
          core_reset_window = 1'b0;
          if (power_up) axi_monitor_on = 1'b1;
        end else begin
          if (s_axi_aclk !== 1'b0) fail("s_axi_aclk edge before the first output edge");
          if (ticks - release_tick > 12) begin
            fail("no output edge within 12 cycles of the core reset release");
            finish_run();
          end
        end
      end
      if (core_used && edge0_tick >= 0) core_done = 1'b1;

      // AXI domain
      if (s_axi_aclk === 1'b1 && (!core_used || edge0_tick >= 0) && !axi_done) begin
        if (!axi_used) begin
          if (s_axi_aresetn_out !== 1'b1) fail("s_axi_aresetn_out fell without an AXI reset");
          axi_done = 1'b1;
        end else if (s_axi_aresetn_out === 1'b0) begin
          axi_low_edges++;
          bridge_reset();
          if (power_up) axi_monitor_on = 1'b1;
        end else if (axi_low_edges > 0) begin
          if (ticks <= pins_end) fail("s_axi_aresetn_out rose while s_axi_aresetn was low");
          if (core_used && ticks - edge0_tick < 4)
            fail("AXI domain left reset less than two axi_clk edges after the core reset");
          if (axi_low_edges < 2)
            fail($sformatf("s_axi_aresetn_out low for %0d axi_clk edges", axi_low_edges));
          axi_done = 1'b1;
        end else if (core_used) begin
          fail("s_axi_aresetn_out high at the first axi_clk edge after the core reset");
          axi_done = 1'b1;
        end
        if (ticks > pins_end) axi_edges_after++;
        if (axi_edges_after > 16) begin
          fail("s_axi_aresetn_out did not pulse within 16 axi_clk edges of the reset");
          finish_run();
        end
      end
      if (ticks > pins_end + 400) begin
        fail("reset sequence did not finish");
        finish_run();
      end
    end
    if (garbage) clear_inputs();
    if (rst_n !== 1'b1 || s_axi_aresetn !== 1'b1) fail("reset pins still low at the end of the sequence");
    if (s_axi_aclk !== 1'b1) fail("reset sequence did not end on an s_axi_aclk edge");
  endtask

  // The access in the first cycle after the reset, on one or both channels.
  task automatic first_access(input logic [255:0] record);
    int          seq = int'(record[15:0]);
    bit          do_read = record[240];
    bit          do_write = record[241];
    logic [11:0] raddr = record[203:192];
    logic [11:0] waddr = record[107:96];
    int          limit = int'(record[191:176]);
    int          write_edge;
    int          read_edge;
    logic [1:0]  bresp;
    logic [1:0]  rresp;
    logic [31:0] rdata;

    if (!do_read && !do_write) return;
    axi_request(do_write, waddr, record[95:64], 4'hF, do_read, raddr, rel_edge() + 2, 1'b1, seq, write_edge,
                read_edge);
    axi_response(do_write, do_read, write_edge, read_edge, limit, seq, bresp, rresp, rdata);
    if (do_write) check_write(seq, waddr, bresp, 2'd0);
    if (do_read) check_read(seq, raddr, rresp, rdata, 2'd0, record[175:144], record[143:112]);
  endtask

  // Characters from bit 239 down, ended by the first zero byte.
  function automatic string label_text(input logic [255:0] record);
    string text = "";
    logic [7:0] character;
    for (int position = 239; position >= 23; position -= 8) begin
      character = record[position -: 8];
      if (character == 8'h00) break;
      text = {text, $sformatf("%c", character)};
    end
    return text;
  endfunction

  // CONTROL SCRIPT
  task automatic run_script();
    int           index = 1;
    bit           done = 1'b0;
    logic [255:0] record;
    logic [7:0]   op;
    logic [7:0]   flags;
    int           seq;
    int           at;
    logic [11:0]  addr;
    int           limit;
    logic [31:0]  value;
    logic [31:0]  mask;
    logic [1:0]   bresp;
    logic [1:0]   rresp;
    logic [31:0]  rdata;
    int           write_edge;
    int           read_edge;
    int           poll_start;
    bit           polling;

    record = ctrl_mem[index];
    if (record[255:248] == OP_FIRST_CYCLE) begin
      first_record = record;
      index++;
      record = ctrl_mem[index];
    end
    if (record[255:248] != OP_POWERUP) begin
      fail("control script does not start with power-up");
      finish_run();
    end
    run_reset(record, 1'b1);
    first_access(record);
    index++;

    while (!done) begin
      record = ctrl_mem[index];
      op = record[255:248];
      flags = record[247:240];
      at = int'(record[239:208]);
      addr = record[203:192];
      limit = int'(record[191:176]);
      value = record[175:144];
      mask = record[143:112];
      seq = int'(record[15:0]);
      if (seq != index && op != OP_END) fail($sformatf("control record %0d carries number %0d", index, seq));

      case (op)
        OP_WRITE: begin
          axi_write(addr, value, flags[3:0], at, flags[6], limit, seq, bresp, write_edge);
          check_write(seq, addr, bresp, flags[5:4]);
          if (flags[7]) mark_edge = write_edge;
        end

        OP_READ: begin
          axi_read(addr, at, flags[6], limit, seq, rresp, rdata, read_edge);
          check_read(seq, addr, rresp, rdata, flags[5:4], value, mask);
        end

        OP_POLL: begin
          poll_start = -1;
          polling = 1'b1;
          while (polling) begin
            axi_read(addr, at, 1'b0, 8, seq, rresp, rdata, read_edge);
            if (poll_start < 0) poll_start = read_edge;
            if (rresp !== 2'd0) begin
              fail($sformatf("op %0d: poll of %03h answered %s", seq, addr, resp_name(rresp)));
              polling = 1'b0;
            end else if ((rdata & mask) == (value & mask)) begin
              polling = 1'b0;
              if (flags[7]) begin
                if (mark_edge < 0) fail($sformatf("op %0d: no marked command", seq));
                $display("FIGURE update_cycles %0d", read_edge - mark_edge);
              end
            end else if (read_edge - poll_start > limit) begin
              fail($sformatf("op %0d: %03h still %h after %0d cycles", seq, addr, rdata, limit));
              polling = 1'b0;
            end
          end
        end

        OP_SPLIT_WRITE: begin
          axi_split_write(addr, value, record[64], int'(mask), at, limit, seq, bresp, write_edge);
          check_write(seq, addr, bresp, flags[5:4]);
        end

        OP_WRITE_READ: begin
          axi_request(1'b1, addr, value, 4'hF, 1'b1, addr, at, 1'b1, seq, write_edge, read_edge);
          axi_response(1'b1, 1'b1, write_edge, read_edge, limit, seq, bresp, rresp, rdata);
          check_write(seq, addr, bresp, 2'd0);
          check_read(seq, addr, rresp, rdata, 2'd0, record[95:64], mask);
        end

        OP_HANG_WRITE: begin
          if (flags[3]) begin
            w_ahead = 1'b1;
            fork
              automatic logic [11:0] ahead_addr = addr;
              automatic logic [31:0] ahead_value = value;
              automatic int ahead_at = at;
              automatic int ahead_seq = seq;
              automatic bit ahead_at_once = flags[0];
              automatic bit ahead_mark = flags[7];
              write_ahead(ahead_addr, ahead_value, ahead_at, ahead_at_once, ahead_mark, ahead_seq);
            join_none
          end else begin
            axi_request(1'b1, addr, value, 4'hF, 1'b0, '0, at, flags[6], seq, write_edge, read_edge);
          end
        end

        OP_HANG_READ: begin
          r_rise_edge = -1;
          r_rise_axi = -1;
          r_ahead_edge = -1;
          if (flags[3]) begin
            r_ahead = 1'b1;
            r_hanging = 1'b1;
            fork
              automatic logic [11:0] ahead_addr = addr;
              automatic int ahead_at = at;
              automatic bit ahead_held = flags[0];
              automatic int ahead_seq = seq;
              read_ahead(ahead_addr, ahead_at, ahead_held, ahead_seq);
            join_none
          end else begin
            axi_request(1'b0, '0, '0, '0, 1'b1, addr, at, flags[6], seq, write_edge, read_edge);
            r_hanging = 1'b1;
          end
        end

        OP_HANG_AW: begin
          wait_axi_edge(at - 2);
          s_axi_awaddr = addr;
          s_axi_awvalid = 1'b1;
          s_axi_wvalid = 1'b0;
          if (s_axi_awready !== 1'b1) fail($sformatf("op %0d: awready low", seq));
          axi_tick();
          s_axi_awvalid = 1'b0;
        end

        OP_TAKE_READ: begin
          wait (!r_ahead);
          if (!r_hanging) fail($sformatf("op %0d: no read left hanging", seq));
          for (int cycle = 0; cycle < limit && s_axi_rvalid !== 1'b1; cycle += 2) axi_tick();
          if (s_axi_rvalid !== 1'b1) begin
            fail($sformatf("op %0d: hanging read response lost", seq));
          end else begin
            if (r_rise_edge < 0) begin
              r_rise_edge = edge_count;
              r_rise_axi = axi_edge_count;
            end
            if (flags[3]) check_read_ahead(record, s_axi_rresp, s_axi_rdata);
            else check_read(seq, addr, s_axi_rresp, s_axi_rdata, flags[5:4], value, mask);
            s_axi_rready = 1'b1;
            axi_tick();
            s_axi_rready = 1'b0;
          end
          r_hanging = 1'b0;
          r_allowed = 1'b0;
        end

        OP_TAKE_WRITE: begin
          wait (!w_ahead);
          if (flags[3]) begin
            if (flags[2] && w_ahead_answered)
              fail($sformatf("op %0d: write %03h answered %s, expected no response", seq, addr,
                             resp_name(w_ahead_resp)));
            else if (!flags[2] && !w_ahead_answered)
              fail($sformatf("op %0d: write %03h got no response", seq, addr));
            else if (!flags[2])
              check_write(seq, addr, w_ahead_resp, flags[5:4]);
          end else begin
            if (!b_allowed) fail($sformatf("op %0d: no write left hanging", seq));
            for (int cycle = 0; cycle < limit && s_axi_bvalid !== 1'b1; cycle += 2) axi_tick();
            if (s_axi_bvalid !== 1'b1) begin
              fail($sformatf("op %0d: hanging write response lost", seq));
            end else begin
              check_write(seq, addr, s_axi_bresp, flags[5:4]);
              s_axi_bready = 1'b1;
              axi_tick();
              s_axi_bready = 1'b0;
            end
            b_allowed = 1'b0;
          end
        end

        OP_BUSY_SWEEP: busy_sweep(addr, at, int'(value), int'(mask), limit, flags[7], seq);

        OP_WAIT: wait_axi_edge(at);

        OP_RESET: begin
          run_reset(record, 1'b0);
          first_access(record);
        end

        OP_FIRST_CYCLE: first_record = record;

        OP_FIGURE: $display("FIGURE composite_interval_cycles %0d", composite_interval);

        OP_LABEL: case_label = label_text(record);

        OP_END: begin
          if (int'(record[175:144]) != index) fail("control file truncated");
          done = 1'b1;
        end

        default: begin
          fail($sformatf("unknown control record %0d (op %h)", index, op));
          done = 1'b1;
        end
      endcase
      index++;
      if (index >= CTRL_DEPTH) begin
        fail("control file has no end record");
        done = 1'b1;
      end
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941176;
    void'($value$plusargs("fail_limit=%d", fail_limit));
    drive_ns = period_ns * 0.1;
    $display("RUN test=%s period_ns=%f", test_name, period_ns);
    load_files();

    fork
      forever begin
        #(period_ns * 0.5);
        clk = ~clk;
      end
      play_stimulus();
      check_outputs();
    join_none

    run_script();

    for (int cycle = 0; cycle < 2000 && !(stim_done && out_done); cycle++) clk_tick();
    if (!stim_done) fail("stimulus not finished at the end of the script");
    if (!out_done) fail("expected outputs not finished at the end of the script");
    finish_run();
  end

endmodule
