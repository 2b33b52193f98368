// Payload tap of the trace: token bucket, record buffer and payload stream.
module psx_trace_payload
  import psx_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // SELECTION
  input  logic                    tap_on,
  input  logic                    tap_port,
  input  logic                    tap_rx,
  input  logic                    tap_tx,      // inverted copy of tap_rx
  input  logic [7:0]              tap_tag,
  input  logic                    refill,

  // TAPS
  input  logic [LINES-1:0]        slot_req,
  input  logic [LINES-1:0]        ltx_valid,
  input  logic [LINES-1:0]        ltx_first,
  input  logic [LINES-1:0]        ltx_idle,
  input  logic [LINES-1:0][255:0] ltx_data,
  input  logic [LINES-1:0]        lrx_valid,
  input  logic [LINES-1:0]        lrx_first,
  input  logic [LINES-1:0][255:0] lrx_data,

  // COMMIT STAGE
  input  logic                    commit,
  output logic                    written_payload,
  output logic                    written_overflow,

  // PAYLOAD STREAM
  output logic                    pay_valid,
  output logic [31:0]             pay_data,
  output logic                    empty,
  output logic                    overrun
);

  localparam logic [12:0] UNITS_PER_TICK = 13'd508;
  localparam logic [12:0] RECORD_COST    = 13'd1152;
  localparam logic [12:0] BUCKET_DEPTH   = 13'd4608;   // four records

  // SELECTED CONTAINER
  logic         tap_valid, tap_first, tap_tick, candidate;
  logic [255:0] tx_or_port, tap_beat;

  assign tap_valid = tap_rx ? lrx_valid[tap_port] : ltx_valid[tap_port];
  assign tap_first = tap_rx ? lrx_first[tap_port] : ltx_first[tap_port] && !ltx_idle[tap_port];

  // The beat select takes two LUT4 per bit. The first level passes tap_port
  // when the tap is at line RX, and the second takes its RX word by that bit.
  // The second level is steered by the separate tap_tx register, because
  // synthesis folds both levels into three LUT4 per bit when they share one.
  for (genvar i = 0; i < 256; i++) begin : g_beat
    assign tx_or_port[i] = tap_rx ? tap_port : tap_port ? ltx_data[1][i] : ltx_data[0][i];
    assign tap_beat[i]   = tap_tx ? tx_or_port[i] : tx_or_port[i] ? lrx_data[1][i] : lrx_data[0][i];
  end
  assign tap_tick  = slot_req[tap_port];
  assign candidate = tap_on && tap_first && tap_beat[255:248] == tap_tag;

  // TOKEN BUCKET
  logic [12:0] tokens, gained, bounded;
  logic        charge;

  assign gained  = tokens + (tap_tick ? UNITS_PER_TICK : 13'd0);
  assign bounded = gained > BUCKET_DEPTH ? BUCKET_DEPTH : gained;
  assign charge  = candidate && bounded >= RECORD_COST;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) tokens <= BUCKET_DEPTH;
    else if (refill) tokens <= BUCKET_DEPTH;
    else tokens <= charge ? bounded - RECORD_COST : bounded;

  // RECORD SLOTS
  // Four records of four beats, beat b of slot s in row 4s + b. Words 2 to 7
  // of every row are in LUT RAM. Words 0 and 1 of beats 1 to 3 are in block
  // RAM, which is read a cycle ahead. Those of beat 0 hold the header and are
  // not kept, because the leading word is built from the descriptor.
  logic [2:0]   slot_wr, slot_rd;
  logic [1:0]   beat_slot, beat_next;
  logic         beat_on, beat_we;
  logic         row_we;
  logic [3:0]   row_wr, row_rd, top_wr, top_rd;
  logic         top_we, top_next, top_hit;
  logic [191:0] row_data;
  logic [63:0]  top_data;

  assign beat_we = beat_on && tap_valid;
  assign row_we  = charge || beat_we;
  assign row_wr  = charge ? {slot_wr[1:0], 2'd0} : {beat_slot, beat_next};
  assign top_we  = beat_we && !charge;
  assign top_wr  = {beat_slot, beat_next};

  psx_regfile_1r1w #(.WIDTH(192), .DEPTH(16)) u_rows (
    .clk     (clk),
    .wr_en   (row_we),
    .wr_addr (row_wr),
    .wr_data (tap_beat[191:0]),
    .rd_addr (row_rd),
    .rd_data (row_data)
  );

  // 512 words deep so that synthesis maps it to block RAM
  psx_sram_1r1w #(.WIDTH(64), .DEPTH(512), .NO_COLLISION(1)) u_row_top (
    .clk     (clk),
    .wr_en   (top_we),
    .wr_addr ({5'd0, top_wr}),
    .wr_data (tap_beat[255:192]),
    .rd_en   (top_next && !top_hit),
    .rd_addr ({5'd0, top_rd}),
    .rd_data (top_data)
  );

  // A row written in the cycle of its read is taken from a copy of the
  // written words instead, as the LUT RAM would give it.
  logic        top_from_ram, top_from_copy;
  logic [63:0] top_copy;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      top_from_ram  <= 1'b0;
      top_from_copy <= 1'b0;
      top_copy      <= '0;
    end else begin
      top_from_ram  <= top_next && !top_hit;
      top_from_copy <= top_next && top_hit;
      if (top_we) top_copy <= tap_beat[255:192];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat_on   <= 1'b0;
      beat_slot <= '0;
      beat_next <= '0;
    end else if (charge) begin
      beat_on   <= 1'b1;
      beat_slot <= slot_wr[1:0];
      beat_next <= 2'd1;
    end else if (beat_on && tap_valid) begin
      beat_next <= beat_next + 2'd1;
      if (beat_next == 2'd3) beat_on <= 1'b0;
    end

  // DESCRIPTORS
  // Written when the container is seen and kept only if the commit stage
  // takes the record two cycles later.
  logic [4:0]  desc_wr, desc_rd;
  logic        desc_empty;
  logic [25:0] desc_head;           // overflow, seq, len, sof, eof
  logic        pay_s1, pay_s2, overflow_s1, overflow_s2;

  assign desc_empty = desc_wr == desc_rd;

  psx_regfile_1r1w #(.WIDTH(26), .DEPTH(16)) u_descriptors (
    .clk     (clk),
    .wr_en   (candidate),
    .wr_addr (desc_wr[3:0]),
    .wr_data ({!charge, tap_beat[247:223]}),
    .rd_addr (desc_rd[3:0]),
    .rd_data (desc_head)
  );

  assign written_payload  = pay_s2 && commit && !overflow_s2;
  assign written_overflow = pay_s2 && commit && overflow_s2;

  // OUTPUT
  // word 0 leads each record, container words 2 to 31 follow
  logic [4:0]       word;
  logic [3:0]       word_pair;          // one-hot word[2:1]
  logic [4:0]       stage_on;
  logic [4:0][31:0] word_chain;
  logic             take;

  assign take   = word == '0 && !desc_empty;
  assign row_rd = {slot_rd[1:0], word[4:3]};

  // The top words are read a cycle ahead, at words 7 and 0 of every row.
  // The slot does not change before word 31.
  assign top_next = word != '0 && (word[2:0] == 3'd7 || word[2:0] == 3'd0);
  assign top_rd   = {slot_rd[1:0], word[4:3] + 2'(word[2:0] == 3'd7)};
  assign top_hit  = top_we && top_wr == top_rd;

  // Word select as a chain of two-word stages, one LUT4 per stage and bit.
  // A stage that is not selected passes on word[0], which the selected
  // stage uses to pick one of its two words.
  assign stage_on = {word_pair[3:1], top_from_copy, top_from_ram};

  for (genvar k = 0; k < 5; k++) begin : g_word
    for (genvar i = 0; i < 32; i++) begin : g_bit
      logic previous, even, odd;
      if (k == 0) begin : g_ram
        assign previous = word[0];
        assign even     = top_data[32 + i];
        assign odd      = top_data[i];
      end else if (k == 1) begin : g_copy
        assign previous = word_chain[0][i];
        assign even     = top_copy[32 + i];
        assign odd      = top_copy[i];
      end else begin : g_row
        assign previous = word_chain[k - 1][i];
        assign even     = row_data[288 - 64 * k + i];
        assign odd      = row_data[256 - 64 * k + i];
      end
      assign word_chain[k][i] = !stage_on[k] ? previous : previous ? odd : even;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_wr     <= '0;
      slot_rd     <= '0;
      desc_wr     <= '0;
      desc_rd     <= '0;
      pay_s1      <= 1'b0;
      pay_s2      <= 1'b0;
      overflow_s1 <= 1'b0;
      overflow_s2 <= 1'b0;
      word        <= '0;
      word_pair   <= 4'b0001;
      pay_valid   <= 1'b0;
      pay_data    <= '0;
      overrun     <= 1'b0;
    end else begin
      pay_s1      <= candidate;
      overflow_s1 <= !charge;
      pay_s2      <= pay_s1;
      overflow_s2 <= overflow_s1;
      if (written_payload || written_overflow) desc_wr <= desc_wr + 5'd1;
      if (written_payload) slot_wr <= slot_wr + 3'd1;

      pay_valid <= 1'b0;
      if (word != '0) begin
        pay_valid <= 1'b1;
        pay_data  <= word_chain[4];
        word      <= word + 5'd1;
        if (word[0]) word_pair <= {word_pair[2:0], word_pair[3]};
        if (word == 5'd31) slot_rd <= slot_rd + 3'd1;
      end else if (take) begin
        pay_valid <= 1'b1;
        pay_data  <= {1'b0, desc_head[25], desc_head[24:0], 5'd0};
        desc_rd   <= desc_rd + 5'd1;
        if (!desc_head[25]) begin
          word      <= 5'd2;
          word_pair <= 4'b0010;
        end
      end

      if ((charge && slot_wr == {!slot_rd[2], slot_rd[1:0]}) || (candidate && desc_wr == {!desc_rd[4], desc_rd[3:0]}))
        overrun <= 1'b1;
    end

  assign empty = desc_empty && word == '0 && !pay_valid;

endmodule
