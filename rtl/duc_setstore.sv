// Save and restore of coefficient sets in the set macro.
module duc_setstore #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        core_rst,
    input  logic        save_start,
    input  logic        restore_start,
    input  logic [1:0]  set_index,
    // The top level fixes this port name, which Verilator only renames in its C++ model.
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    output logic        done,
    output logic        coef_rd_req,
    output logic [5:0]  coef_rd_entry,
    input  logic        coef_rd_ack,
    input  logic [39:0] coef_rd_data,
    output logic        coef_wr_req,
    output logic [5:0]  coef_wr_entry,
    output logic [39:0] coef_wr_data,
    input  logic        coef_wr_ack
);

  localparam int ENTRIES = 16 * LANES;
  localparam int WORDS = 10 * LANES;

  typedef enum logic [1:0] {
    IDLE,
    SAVE,
    RESTORE
  } state_t;

  state_t     state;
  logic [1:0] set_number;
  logic [5:0] entry;           // next entry to read or write
  logic [4:0] word;            // next macro word of the set
  logic       macro_en;
  logic       macro_we;
  logic [1:0] read_pipe;       // macro read one and two edges old
  logic       last_entry;
  logic       finish;

  assign last_entry = entry == 6'(ENTRIES - 1);

  // BYTE STREAM
  // A set is one continuous stream of 40-bit entries packed into consecutive 64-bit words,
  // low bits first. A save appends 5 bytes per entry and takes 8 per word, a restore
  // appends 8 per word and takes 5 per entry. Appends always land at byte 7 or below, so
  // 15 bytes hold the stream. An append clears everything above the bytes it keeps,
  // because an aborted operation can leave stale bytes behind.
  logic [119:0] stream;
  logic [3:0]   stream_bytes;
  logic [119:0] kept;
  logic [3:0]   kept_bytes;
  logic [119:0] kept_mask;
  logic [119:0] stream_next;
  logic [3:0]   bytes_next;
  logic [63:0]  sets_rdata;
  logic         entry_read;
  logic         entry_written;
  logic         word_written;
  logic         word_arrived;
  logic         read_issue;

  assign entry_read    = state == SAVE && coef_rd_req && coef_rd_ack;
  assign word_written  = macro_we;
  assign entry_written = state == RESTORE && coef_wr_req && coef_wr_ack;
  assign word_arrived  = state == RESTORE && read_pipe[1];
  assign finish        = (word_written && word == 5'(WORDS - 1)) || (entry_written && last_entry);

  always_comb begin
    kept       = stream;
    kept_bytes = stream_bytes;
    if (word_written) begin
      kept       = stream >> 64;
      kept_bytes = stream_bytes - 4'd8;
    end else if (entry_written) begin
      kept       = stream >> 40;
      kept_bytes = stream_bytes - 4'd5;
    end

    kept_mask   = ~({120{1'b1}} << {kept_bytes[2:0], 3'b000});
    stream_next = kept;
    bytes_next  = kept_bytes;
    if (entry_read) begin
      stream_next = (kept & kept_mask) | (120'(coef_rd_data) << {kept_bytes[2:0], 3'b000});
      bytes_next  = kept_bytes + 4'd5;
    end else if (word_arrived) begin
      stream_next = (kept & kept_mask) | (120'(sets_rdata) << {kept_bytes[2:0], 3'b000});
      bytes_next  = kept_bytes + 4'd8;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_read || word_arrived) assert (!kept_bytes[3]);
    stream <= stream_next;
    if (save_start || restore_start) stream_bytes <= '0;
    else stream_bytes <= bytes_next;
  end

  // A restore fetches the next word while the current entry waits for its write, as long
  // as the bytes left after that entry stay within 7.
  assign read_issue = state == RESTORE && !abort && !macro_en && !read_pipe[0]
                   && word != 5'(WORDS) && bytes_next <= 4'd7;

  // SET MACRO
  duc_sram_128x64 u_sets (
      .clk  (clk),
      .en   (macro_en),
      .we   (macro_we),
      .addr ({set_number, word}),
      .wdata(stream[63:0]),
      .rdata(sets_rdata)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      macro_en  <= 1'b0;
      macro_we  <= 1'b0;
      read_pipe <= '0;
    end else begin
      macro_we  <= state == SAVE && !abort && bytes_next >= 4'd8;
      macro_en  <= (state == SAVE && !abort && bytes_next >= 4'd8) || read_issue;
      read_pipe <= {read_pipe[0], macro_en && !macro_we};
    end
  end

  // COEFFICIENT FILE
  // A request stays up until its ack even after an abort.
  assign coef_rd_entry = entry;
  assign coef_wr_entry = entry;
  assign coef_wr_data  = stream[39:0];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      state       <= IDLE;
      done        <= 1'b0;
      coef_rd_req <= 1'b0;
      coef_wr_req <= 1'b0;
    end else begin
      done <= finish && !abort;

      if (coef_rd_req && coef_rd_ack) coef_rd_req <= entry_read && !abort && !last_entry;

      if (!coef_wr_req || coef_wr_ack) begin
        coef_wr_req <= state == RESTORE && !abort && !finish && bytes_next >= 4'd5;
      end

      if (abort || finish) state <= IDLE;

      if (save_start) begin
        assert (!coef_rd_req && !coef_wr_req);
        state       <= SAVE;
        coef_rd_req <= 1'b1;
      end

      if (restore_start) begin
        assert (!coef_rd_req && !coef_wr_req);
        state <= RESTORE;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (save_start || restore_start) begin
      set_number <= set_index;
      entry      <= '0;
      word       <= '0;
    end else begin
      if (entry_read || entry_written) entry <= entry + 6'd1;
      if (macro_en) word <= word + 5'd1;
    end
  end

endmodule
