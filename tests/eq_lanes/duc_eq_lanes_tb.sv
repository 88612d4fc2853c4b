`timescale 1ns/1ps

module duc_eq_lanes_tb #(
    parameter int LANES = 2
);

  // RECORD FORMAT
  localparam logic [31:0] MAGIC = 32'h4551_4C4E;
  localparam int DEPTH = 8192;
  localparam int READ_LIMIT = 12;

  localparam logic [7:0] KIND_END = 8'h00;
  localparam logic [7:0] KIND_BAND0 = 8'h01;
  localparam logic [7:0] KIND_BAND1 = 8'h02;
  localparam logic [7:0] KIND_W0 = 8'h03;
  localparam logic [7:0] KIND_W1 = 8'h04;
  localparam logic [7:0] KIND_READ = 8'h05;
  localparam logic [7:0] KIND_Y0 = 8'h06;
  localparam logic [7:0] KIND_Y1 = 8'h07;
  localparam logic [7:0] KIND_W0_ACK = 8'h08;
  localparam logic [7:0] KIND_W1_ACK = 8'h09;
  localparam logic [7:0] KIND_RESET = 8'h0A;
  localparam logic [7:0] KIND_HEADER = 8'hFF;

  // DUT
  logic        clk = 1'b0;
  logic        core_rst = 1'b1;
  logic [31:0] x0_iq = '0;
  logic        x0_valid = 1'b0;
  logic [31:0] x1_iq = '0;
  logic        x1_valid = 1'b0;
  logic [31:0] y0_iq;
  logic        y0_valid;
  logic [31:0] y1_iq;
  logic        y1_valid;
  logic        w0_req = 1'b0;
  logic [5:0]  w0_entry = '0;
  logic [39:0] w0_data = '0;
  logic        w0_ack;
  logic        w1_req = 1'b0;
  logic [5:0]  w1_entry = '0;
  logic [39:0] w1_data = '0;
  logic        w1_en_i = 1'b0;
  logic        w1_en_q = 1'b0;
  logic        w1_ack;
  logic [2:0]       rd_req = '0;       // correlator, save, AXI
  logic [2:0][5:0]  rd_entry = '0;
  logic [2:0]       rd_ack;
  logic [2:0][39:0] rd_data;

  duc_eq #(
      .LANES(LANES)
  ) dut (
      .clk          (clk),
      .core_rst     (core_rst),
      .x0_iq        (x0_iq),
      .x0_valid     (x0_valid),
      .x1_iq        (x1_iq),
      .x1_valid     (x1_valid),
      .y0_iq        (y0_iq),
      .y0_valid     (y0_valid),
      .y1_iq        (y1_iq),
      .y1_valid     (y1_valid),
      .w0_req       (w0_req),
      .w0_entry     (w0_entry),
      .w0_data      (w0_data),
      .w0_ack       (w0_ack),
      .w1_req       (w1_req),
      .w1_entry     (w1_entry),
      .w1_data      (w1_data),
      .w1_en_i      (w1_en_i),
      .w1_en_q      (w1_en_q),
      .w1_ack       (w1_ack),
      .corr_rd_req  (rd_req[0]),
      .corr_rd_entry(rd_entry[0]),
      .corr_rd_ack  (rd_ack[0]),
      .corr_rd_data (rd_data[0]),
      .save_rd_req  (rd_req[1]),
      .save_rd_entry(rd_entry[1]),
      .save_rd_ack  (rd_ack[1]),
      .save_rd_data (rd_data[1]),
      .axi_rd_req   (rd_req[2]),
      .axi_rd_entry (rd_entry[2]),
      .axi_rd_ack   (rd_ack[2]),
      .axi_rd_data  (rd_data[2])
  );

  always #0.5 clk = ~clk;

  // RUN STATE
  logic [127:0] records[DEPTH];
  int fail_count = 0;
  int segment = 0;
  int tick = 0;
  int outputs_checked = 0;
  int writes_checked = 0;
  int reads_checked = 0;

  string client_name[3] = '{"correlator", "save", "AXI"};
  int read_start[3] = '{-1, -1, -1};
  int read_done[3];
  logic [39:0] read_expected[3];

  task automatic fail(input string message);
    fail_count++;
    $display("EQ FAIL LANES=%0d segment %0d tick %0d: %s", LANES, segment, tick, message);
    if (fail_count >= 10) finish_run();
  endtask

  task automatic finish_run();
    $display("EQ RESULT LANES=%0d outputs=%0d writes=%0d reads=%0d failures=%0d", LANES, outputs_checked,
             writes_checked, reads_checked, fail_count);
    if (fail_count == 0) $display("EQ PASS LANES=%0d", LANES);
    $finish;
  endtask

  // READ PORT MAPPING
  // The lanes take R0 to R(LANES-1). The correlator, save and AXI take what is left in that
  // order, and the last port serves every client beyond it.
  function automatic int client_port(input int client);
    int ports = 4 - LANES;
    case (client)
      0: return 0;
      1: return (ports > 1) ? 1 : 0;
      default: return ports - 1;
    endcase
  endfunction

  // Reads requested together: on one port the clients are served one after another in
  // priority order, and the first client of every port is served in the same cycle.
  task automatic check_read_order(input int client);
    int first_done[4];
    int first_client[4];
    int port;

    for (int other = 0; other < 3; other++) begin
      if (read_start[other] == read_start[client] && read_done[other] < 0) return;
    end
    foreach (first_done[p]) first_done[p] = -1;
    for (int other = 0; other < 3; other++) begin
      if (read_start[other] == read_start[client]) begin
        port = client_port(other);
        if (first_done[port] < 0) begin
          first_done[port] = read_done[other];
          first_client[port] = other;
        end else if (read_done[other] <= read_done[first_client[port]]) begin
          fail($sformatf("%s read served at tick %0d, not after the %s read at %0d on client port %0d",
                         client_name[other], read_done[other], client_name[first_client[port]],
                         read_done[first_client[port]], port));
        end else begin
          first_client[port] = other;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      for (int q = p + 1; q < 4; q++) begin
        if (first_done[p] >= 0 && first_done[q] >= 0 && first_done[p] != first_done[q])
          fail($sformatf("client ports %0d and %0d first served at ticks %0d and %0d", p, q, first_done[p],
                         first_done[q]));
      end
    end
  endtask

  // ONE CYCLE
  // Called right after an edge. Records of this tick say what the cycle must show and what
  // the bench drives into it.
  bit drop_w0 = 1'b0;
  bit drop_w1 = 1'b0;
  bit [2:0] drop_read = '0;

  task automatic run_tick(inout int index, output bit segment_end, output bit run_end);
    bit          expect_y0 = 1'b0;
    bit          expect_y1 = 1'b0;
    bit          expect_w0 = 1'b0;
    bit          expect_w1 = 1'b0;
    logic [31:0] word_y0;
    logic [31:0] word_y1;
    logic [127:0] record;
    int          client;

    segment_end = 1'b0;
    run_end = 1'b0;
    x0_valid = 1'b0;
    x1_valid = 1'b0;
    if (drop_w0) w0_req = 1'b0;
    if (drop_w1) w1_req = 1'b0;
    for (int c = 0; c < 3; c++) begin
      if (drop_read[c]) rd_req[c] = 1'b0;
    end
    drop_w0 = 1'b0;
    drop_w1 = 1'b0;
    drop_read = '0;

    while (int'(records[index][119:96]) == tick && !segment_end && !run_end) begin
      record = records[index];
      index++;
      case (record[127:120])
        KIND_BAND0: begin
          x0_iq = record[31:0];
          x0_valid = 1'b1;
        end
        KIND_BAND1: begin
          x1_iq = record[31:0];
          x1_valid = 1'b1;
        end
        KIND_W0: begin
          if (w0_req) fail("W0 request while one is pending");
          w0_req = 1'b1;
          w0_entry = record[95:90];
          w0_data = record[79:40];
        end
        KIND_W1: begin
          if (w1_req) fail("W1 request while one is pending");
          w1_req = 1'b1;
          w1_entry = record[95:90];
          w1_data = record[79:40];
          w1_en_i = record[89];
          w1_en_q = record[88];
        end
        KIND_READ: begin
          client = int'(record[87:86]);
          if (rd_req[client]) fail($sformatf("%s read while one is pending", client_name[client]));
          rd_req[client] = 1'b1;
          rd_entry[client] = record[95:90];
          read_expected[client] = record[79:40];
          read_start[client] = tick + 1;
          read_done[client] = -1;
        end
        KIND_Y0: begin
          expect_y0 = 1'b1;
          word_y0 = record[31:0];
        end
        KIND_Y1: begin
          expect_y1 = 1'b1;
          word_y1 = record[31:0];
        end
        KIND_W0_ACK: expect_w0 = 1'b1;
        KIND_W1_ACK: expect_w1 = 1'b1;
        KIND_RESET: begin
          segment_end = 1'b1;
          core_rst = 1'b1;
          x0_valid = 1'b0;
          x1_valid = 1'b0;
          if (w0_req || w1_req || rd_req != '0) fail("request pending at the end of the segment");
          foreach (read_start[c]) read_start[c] = -1;
          repeat (int'(record[31:0])) @(posedge clk);
          #0.1;
          core_rst = 1'b0;
        end
        KIND_END: begin
          if (int'(record[31:0]) != index - 1) fail("case file truncated");
          run_end = 1'b1;
        end
        default: fail($sformatf("unknown record %0d", index - 1));
      endcase
    end
    if (segment_end || run_end) return;

    // equalized samples, 21 edges after entry
    if (y0_valid !== expect_y0) fail($sformatf("y0_valid %b, expected %b", y0_valid, expect_y0));
    else if (expect_y0 && y0_iq !== word_y0) fail($sformatf("y0_iq %h, expected %h", y0_iq, word_y0));
    if (y1_valid !== expect_y1) fail($sformatf("y1_valid %b, expected %b", y1_valid, expect_y1));
    else if (expect_y1 && y1_iq !== word_y1) fail($sformatf("y1_iq %h, expected %h", y1_iq, word_y1));
    outputs_checked += int'(expect_y0) + int'(expect_y1);

    // write commits at the model's edges
    if (w0_ack !== expect_w0) fail($sformatf("w0_ack %b, expected %b", w0_ack, expect_w0));
    if (w1_ack !== expect_w1) fail($sformatf("w1_ack %b, expected %b", w1_ack, expect_w1));
    if (w0_ack === 1'b1) drop_w0 = 1'b1;
    if (w1_ack === 1'b1) drop_w1 = 1'b1;
    writes_checked += int'(expect_w0) + int'(expect_w1);

    // client reads
    for (int c = 0; c < 3; c++) begin
      if (rd_ack[c] === 1'b1) begin
        if (!rd_req[c] || read_done[c] >= 0) begin
          fail($sformatf("%s ack without a read", client_name[c]));
        end else begin
          if (rd_data[c] !== read_expected[c])
            fail($sformatf("%s read of entry %0d gave %h, expected %h", client_name[c], rd_entry[c], rd_data[c],
                           read_expected[c]));
          read_done[c] = tick;
          check_read_order(c);
          reads_checked++;
        end
        drop_read[c] = 1'b1;
      end else if (rd_req[c] && !drop_read[c] && tick - read_start[c] > READ_LIMIT) begin
        fail($sformatf("%s read of entry %0d not served in %0d cycles", client_name[c], rd_entry[c], READ_LIMIT));
        rd_req[c] = 1'b0;
      end
    end
  endtask

  // MAIN
  initial begin
    string path;
    int    index;
    bit    segment_end;
    bit    run_end;

    index = 1;
    run_end = 1'b0;
    if (!$value$plusargs("cases=%s", path)) begin
      $display("EQ FAIL no +cases given");
      $finish;
    end
    foreach (records[i]) records[i] = '0;
    $readmemh(path, records);
    if (records[0][127:120] !== KIND_HEADER || records[0][31:0] !== MAGIC) begin
      fail({"bad header in ", path});
      finish_run();
    end
    if (int'(records[0][95:90]) != LANES) begin
      fail($sformatf("%s is for LANES=%0d", path, records[0][95:90]));
      finish_run();
    end

    // power-up reset, released so that the tick after the last reset edge is tick 0
    repeat (4) @(posedge clk);
    #0.1;
    core_rst = 1'b0;

    while (!run_end) begin
      run_tick(index, segment_end, run_end);
      if (segment_end) begin
        segment++;
        tick = 0;
      end else if (!run_end) begin
        @(posedge clk);
        #0.1;
        tick++;
        if (index >= DEPTH || tick > 100000) begin
          fail("case file has no end record");
          finish_run();
        end
      end
    end
    finish_run();
  end

endmodule
