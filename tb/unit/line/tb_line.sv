// Unit testbench of the line ports: three nodes A, R and B in a chain.
`timescale 1ns/1ps
module tb_line;
  import psx_pkg::*;

  // NODES AND LINKS
  // Link 0 runs from A east to R west, link 1 from R east to B west, and
  // links 2 and 3 carry the reverse directions. Unused ports loop back.
  localparam int NODES = 3;
  localparam int LINKS = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  logic [1:0]        tx_valid [NODES];
  logic [1:0]        tx_ready [NODES];
  logic [1:0][79:0]  tx_word  [NODES];
  logic [1:0]        rx_rst_n [NODES];
  logic [1:0]        rx_lock  [NODES];
  logic [1:0]        rx_valid [NODES];
  logic [1:0]        rx_sob   [NODES];
  logic [1:0][79:0]  rx_word  [NODES];
  logic [1:0]        ltx_valid [NODES];
  logic [1:0]        ltx_first [NODES];
  logic [1:0]        ltx_idle  [NODES];
  logic [1:0][255:0] ltx_data  [NODES];
  logic [1:0]        lrx_valid [NODES];
  logic [1:0]        lrx_first [NODES];
  logic [1:0][255:0] lrx_data  [NODES];
  logic [1:0]        lrx_flush [NODES];
  logic [1:0]        slot_req  [NODES];
  logic [1:0][10:0]  slot_num  [NODES];
  logic [1:0][15:0]  slot_mf   [NODES];
  logic [1:0]        slot_swap [NODES];
  logic [1:0][7:0]   rc_service [NODES];
  logic [1:0][10:0]  rc_rate   [NODES];
  logic [1:0][10:0]  rc_acc    [NODES];
  logic [1:0]        pol_slot  [NODES];
  logic [1:0]        pol_swap  [NODES];
  logic [1:0][7:0]   pol_service [NODES];
  logic [1:0][10:0]  pol_rate  [NODES];
  logic [1:0]        cfg_req   [NODES];
  logic [1:0]        cfg_we    [NODES];
  logic [1:0][11:0]  cfg_addr  [NODES];
  logic [1:0][31:0]  cfg_wdata [NODES];
  logic [1:0]        cfg_ack   [NODES];
  logic [1:0][31:0]  cfg_rdata [NODES];

  for (genvar n = 0; n < NODES; n++) begin : node
    psx_line u_line (
      .clk, .rst_n,
      .line_tx_valid (tx_valid[n]), .line_tx_ready (tx_ready[n]), .line_tx_word (tx_word[n]),
      .line_rx_rst_n (rx_rst_n[n]), .line_rx_lock (rx_lock[n]), .line_rx_valid (rx_valid[n]),
      .line_rx_sob (rx_sob[n]), .line_rx_word (rx_word[n]),
      .ltx_valid (ltx_valid[n]), .ltx_first (ltx_first[n]), .ltx_idle (ltx_idle[n]),
      .ltx_data (ltx_data[n]),
      .lrx_valid (lrx_valid[n]), .lrx_first (lrx_first[n]), .lrx_data (lrx_data[n]),
      .lrx_flush (lrx_flush[n]),
      .slot_req (slot_req[n]), .slot_num (slot_num[n]), .slot_mf (slot_mf[n]),
      .slot_swap (slot_swap[n]), .rc_service (rc_service[n]), .rc_rate (rc_rate[n]),
      .rc_acc (rc_acc[n]),
      .pol_slot (pol_slot[n]), .pol_swap (pol_swap[n]), .pol_service (pol_service[n]),
      .pol_rate (pol_rate[n]),
      .cfg_req (cfg_req[n]), .cfg_we (cfg_we[n]), .cfg_addr (cfg_addr[n]),
      .cfg_wdata (cfg_wdata[n]), .cfg_ack (cfg_ack[n]), .cfg_rdata (cfg_rdata[n])
    );
  end

  // link ends as (node, port)
  int link_src_node [LINKS] = '{0, 1, 1, 2, 0, 2};
  int link_src_port [LINKS] = '{1, 1, 0, 0, 0, 1};
  int link_dst_node [LINKS] = '{1, 2, 0, 1, 0, 2};
  int link_dst_port [LINKS] = '{0, 0, 1, 1, 0, 1};
  localparam int USED_LINKS = LINKS;
  localparam int LINK_DELAY = 7;

  // REGISTERS
  localparam logic [11:0] STATUS = 12'h000, CHG_ID = 12'h002, CHG_RATE = 12'h003,
    CHG_SWAP = 12'h004, CHG_ACC = 12'h005, CHG_COMMIT = 12'h006, RELAY_MATCH = 12'h007,
    CHG_REFUSED = 12'h008, RELAY_UNMATCHED = 12'h009, RELAY_LATE = 12'h00A,
    BIP_ERRORS = 12'h00B, OH_CRC_ERRORS = 12'h00C, MSG_CRC_ERRORS = 12'h00D,
    LOCK_LOSSES = 12'h00F, HDR_DROPS = 12'h010, IDLE_DROPS = 12'h011,
    TX_UNDERRUN = 12'h012, RX_POSITION = 12'h013, TX_POSITION = 12'h015,
    RELAY_SWAP = 12'h016, RELAY_WAIT = 12'h017,
    TX_TABLE_ADDR = 12'h020, TX_TABLE_DATA = 12'h021, RX_TABLE_ADDR = 12'h022,
    RX_TABLE_DATA = 12'h023;

  int passed = 0;
  int failed = 0;
  string test_name;
  string plant;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // COMMON WORDS
  function automatic logic [15:0] crc_bits(input logic [15:0] crc, input logic b);
    logic fb;
    fb = crc[15] ^ b;
    return {crc[14:0], 1'b0} ^ (fb ? 16'h1021 : 16'h0000);
  endfunction

  // HOST ACCESS
  initial begin
    for (int n = 0; n < NODES; n++) begin
      cfg_req[n] = '0;
      cfg_we[n] = '0;
      cfg_addr[n] = '0;
      cfg_wdata[n] = '0;
    end
  end

  task automatic reg_write(input int n, input int p, input logic [11:0] a, input logic [31:0] d);
    @(posedge clk);
    cfg_req[n][p] <= 1'b1;
    cfg_we[n][p] <= 1'b1;
    cfg_addr[n][p] <= a;
    cfg_wdata[n][p] <= d;
    @(posedge clk);
    cfg_req[n][p] <= 1'b0;
    cfg_we[n][p] <= 1'b0;
    while (!cfg_ack[n][p]) @(posedge clk);
  endtask

  task automatic reg_read(input int n, input int p, input logic [11:0] a, output logic [31:0] d);
    @(posedge clk);
    cfg_req[n][p] <= 1'b1;
    cfg_we[n][p] <= 1'b0;
    cfg_addr[n][p] <= a;
    @(posedge clk);
    cfg_req[n][p] <= 1'b0;
    while (!cfg_ack[n][p]) @(posedge clk);
    d = cfg_rdata[n][p];
  endtask

  // QUEUE MANAGER MODEL
  // Every request is answered in order 6 to 30 cycles later. Data containers
  // carry a running sequence number, and every fifth decision is idle.
  typedef logic [1023:0] container_t;
  localparam int RING = 4096;

  int          answer_due [NODES][2][16];
  bit          answer_idle [NODES][2][16];
  container_t  answer_bits [NODES][2][16];
  int          answer_head [NODES][2];
  int          answer_tail [NODES][2];
  container_t  expected [NODES][2][RING];   // at the receiving end
  int          expected_head [NODES][2];
  int          expected_tail [NODES][2];
  container_t  sent_by_slot [NODES][2][RING];
  int          sent_key [NODES][2][RING];
  int          seq [NODES][2];
  int          decisions [NODES][2];
  int          answer_beat [NODES][2];
  int          last_due [NODES][2];
  int          bad_hcs_at = -1;            // decision number of a planted bad hcs
  int          cycle = 0;

  function automatic int far_node(input int n, input int p);
    for (int l = 0; l < LINKS; l++)
      if (link_src_node[l] == n && link_src_port[l] == p) return link_dst_node[l];
    return 0;
  endfunction

  function automatic int far_port(input int n, input int p);
    for (int l = 0; l < LINKS; l++)
      if (link_src_node[l] == n && link_src_port[l] == p) return link_dst_port[l];
    return 0;
  endfunction

  function automatic container_t make_container(input int n, input int p, input int s, input bit bad);
    header_t h;
    container_t c;
    h = '0;
    h.tag = 8'(s % 200);
    h.seq = 16'(s);
    h.len = 7'd120;
    h.sof = 1'b1;
    h.eof = 1'b1;
    h.kind = TYPE_DATA;
    h = header_seal(h);
    if (bad) h.hcs ^= 16'h0400;
    c[1023:960] = h;
    for (int w = 0; w < 30; w++) c[959 - 32*w -: 32] = $urandom();
    return c;
  endfunction

  function automatic container_t idle_container();
    header_t h;
    container_t c;
    h = '0;
    c = '0;
    c[1023:960] = header_seal(h);
    return c;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int n = 0; n < NODES; n++)
      for (int p = 0; p < 2; p++) begin
        ltx_valid[n][p] <= 1'b0;
        ltx_first[n][p] <= 1'b0;
        ltx_idle[n][p] <= 1'b0;
        if (!rst_n) begin
          answer_head[n][p] = answer_tail[n][p];
          answer_beat[n][p] = 0;
        end
        if (rst_n && slot_req[n][p]) begin
          int delay, k, slot, due, fn, fp;
          bit idle;
          container_t bits;
          k = decisions[n][p];
          decisions[n][p]++;
          delay = 6 + $urandom_range(0, 24);
          due = cycle + delay > last_due[n][p] + 4 ? cycle + delay : last_due[n][p] + 4;
          last_due[n][p] = due;
          idle = (k % 5) == 4;
          if (idle) bits = idle_container();
          else begin
            bits = make_container(n, p, seq[n][p], k == bad_hcs_at && n == 0 && p == 1);
            seq[n][p]++;
          end
          slot = 1152 * int'(slot_mf[n][p]) + int'(slot_num[n][p]);
          sent_by_slot[n][p][slot % RING] = bits;
          sent_key[n][p][slot % RING] = slot;
          fn = far_node(n, p);
          fp = far_port(n, p);
          if (!idle && header_good(bits[1023:960])) begin
            expected[fn][fp][expected_tail[fn][fp] % RING] = bits;
            expected_tail[fn][fp]++;
          end
          answer_due[n][p][answer_tail[n][p] % 16] = due;
          answer_idle[n][p][answer_tail[n][p] % 16] = idle;
          answer_bits[n][p][answer_tail[n][p] % 16] = bits;
          answer_tail[n][p]++;
        end
        if (answer_head[n][p] != answer_tail[n][p] && answer_due[n][p][answer_head[n][p] % 16] <= cycle) begin
          int b, h;
          b = answer_beat[n][p];
          h = answer_head[n][p] % 16;
          ltx_valid[n][p] <= 1'b1;
          ltx_first[n][p] <= b == 0;
          ltx_idle[n][p] <= b == 0 && answer_idle[n][p][h];
          ltx_data[n][p] <= answer_bits[n][p][h][1023 - 256*b -: 256];
          if (b == 3) begin
            answer_beat[n][p] = 0;
            answer_head[n][p]++;
          end else begin
            answer_beat[n][p] = b + 1;
          end
        end
      end
  end

  // OVERHEAD ON THE LINE
  // Words 2 to 4 of every block, descrambled as they leave the framer, give
  // the message and the snapshot entries that it sent.
  logic [239:0] oh_key;                     // keystream of block bits 160 to 399
  logic [239:0] oh_bits [LINKS];
  bit           msg_seen [LINKS];           // last message with a good CRC
  int           msg_num [LINKS];
  int           msg_tag [LINKS];
  int           msg_rate [LINKS];
  int           msg_swap [LINKS];
  int           snap_first [LINKS];         // window of blocks whose snapshot is kept
  int           snap_last [LINKS];
  int           snap_blocks [LINKS];
  int           snap_crc_bad [LINKS];
  int           snap_order_bad [LINKS];
  int           snap_nonzero [LINKS];
  string        snap_first_nonzero [LINKS];
  int           snap_rate [LINKS][256];
  int           snap_phase [LINKS][256];
  bit           snap_seen [LINKS][256];

  initial begin
    logic [14:0] s;
    logic        f;
    s = 15'h7FFF;
    for (int i = 160; i < 400; i++) begin
      f = s[14] ^ s[13];
      oh_key[399 - i] = f;
      s = {s[13:0], f};
    end
  end

  function automatic int oh_field(input int l, input int first, input int last);
    int value;
    value = 0;
    for (int b = first; b <= last; b++) value = 2 * value + int'(oh_bits[l][399 - b]);
    return value;
  endfunction

  // CRC of bits first to last against the 16 bits that follow them
  function automatic bit oh_crc_good(input int l, input int first, input int last);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int b = first; b <= last; b++) crc = crc_bits(crc, oh_bits[l][399 - b]);
    return crc == 16'(oh_field(l, last + 1, last + 16));
  endfunction

  function automatic void read_overhead(input int l, input int block);
    if (oh_bits[l][399 - 216] && oh_crc_good(l, 216, 295)) begin
      msg_seen[l] = 1'b1;
      msg_num[l]  = oh_field(l, 224, 231);
      msg_tag[l]  = oh_field(l, 232, 239);
      msg_rate[l] = oh_field(l, 240, 250);
      msg_swap[l] = 24 * oh_field(l, 262, 277) + oh_field(l, 278, 282);
    end
    if (block < snap_first[l] || block > snap_last[l]) return;
    if (!oh_crc_good(l, 312, 375)) begin
      snap_crc_bad[l]++;
      return;
    end
    snap_blocks[l]++;
    for (int k = 0; k < 2; k++) begin
      int tag, rate, phase;
      tag   = oh_field(l, 312 + 32 * k, 319 + 32 * k);
      rate  = oh_field(l, 320 + 32 * k, 330 + 32 * k);
      phase = oh_field(l, 331 + 32 * k, 341 + 32 * k);
      if (tag != 2 * (block % 128) + k) snap_order_bad[l]++;
      snap_seen[l][tag]  = 1'b1;
      snap_rate[l][tag]  = rate;
      snap_phase[l][tag] = phase;
      if (rate != 0 || phase != 0) begin
        if (snap_nonzero[l] == 0)
          snap_first_nonzero[l] = $sformatf("tag %0d rate %0d phase %0d", tag, rate, phase);
        snap_nonzero[l]++;
      end
    end
  endfunction

  function automatic void snap_window(input int l, input int first, input int last);
    snap_first[l]     = first;
    snap_last[l]      = last;
    snap_blocks[l]    = 0;
    snap_crc_bad[l]   = 0;
    snap_order_bad[l] = 0;
    snap_nonzero[l]   = 0;
    for (int t = 0; t < 256; t++) snap_seen[l][t] = 1'b0;
  endfunction

  // LINK MODEL
  // The shell takes words at the line rate (five of every eight cycles) and
  // delivers them LINK_DELAY cycles later, marking every 625th word as a
  // block start as its FAW search would.
  int          flight_due [LINKS][64];
  logic [79:0] flight_word [LINKS][64];
  bit          flight_sob [LINKS][64];
  int          flight_head [LINKS];
  int          flight_tail [LINKS];
  int          words_taken [LINKS];
  int          pace [LINKS];
  int          bridge_fill [LINKS];
  int          bridge_depth = 0;
  bit          link_down [LINKS];
  int          flip_block [LINKS];          // block number to corrupt, -1 for none
  int          flip_word [LINKS];
  int          flip_every [LINKS];
  logic [79:0] flip_mask [LINKS];
  int          faw_break_first [LINKS];     // first and last block with a broken FAW
  int          faw_break_last [LINKS];
  logic [79:0] capture [LINKS][1250];       // words of the captured blocks
  int          captured [LINKS];
  int          capture_from [LINKS];
  int          stall_until [LINKS];          // ready held low before this cycle
  int          msg_break_last [LINKS];       // message CRC broken up to this block

  initial
    for (int l = 0; l < LINKS; l++) begin
      flip_block[l] = -1;
      faw_break_first[l] = -1;
      faw_break_last[l] = -2;
      capture_from[l] = -1;
      msg_break_last[l] = -1;
      snap_first[l] = -1;
      snap_last[l] = -2;
      pace[l] = l;
    end

  always @(posedge clk) begin
    for (int n = 0; n < NODES; n++) begin
      rx_valid[n] <= '0;
      rx_sob[n] <= '0;
    end
    for (int l = 0; l < USED_LINKS; l++) begin
      int sn, sp, dn, dp;
      sn = link_src_node[l];
      sp = link_src_port[l];
      dn = link_dst_node[l];
      dp = link_dst_port[l];
      pace[l] = (pace[l] + 5) % 8;
      if (!rst_n) begin
        words_taken[l] = 0;
        flight_head[l] = flight_tail[l];
      end
      // a bridge of bridge_depth words drains at the line rate, else ready is paced
      if (bridge_depth > 0) begin
        if (pace[l] < 5 && bridge_fill[l] > 0) bridge_fill[l]--;
        tx_ready[sn][sp] <= bridge_fill[l] < bridge_depth - 1;
      end else begin
        tx_ready[sn][sp] <= pace[l] < 5 && cycle >= stall_until[l];
      end
      if (rst_n && tx_valid[sn][sp] && tx_ready[sn][sp]) begin
        int block, word, t;
        logic [79:0] w;
        bridge_fill[l]++;
        block = words_taken[l] / 625;
        word = words_taken[l] % 625;
        w = tx_word[sn][sp];
        if (capture_from[l] >= 0 && block >= capture_from[l] && block < capture_from[l] + 2) begin
          capture[l][captured[l]] = w;
          captured[l]++;
        end
        if (block == flip_block[l] && (word == flip_word[l] || flip_every[l] > 0 && word > 10 &&
                                       word % flip_every[l] == 0)) w ^= flip_mask[l];
        if (block >= faw_break_first[l] && block <= faw_break_last[l] && word == 0)
          w ^= 80'h1;
        if (word >= 2 && word <= 4)
          oh_bits[l][399 - 80 * word -: 80] = tx_word[sn][sp] ^ oh_key[399 - 80 * word -: 80];
        if (word == 4) read_overhead(l, block);
        if (block <= msg_break_last[l] && word == 3) w[79] = ~w[79];
        words_taken[l]++;
        if (!link_down[l]) begin
          t = flight_tail[l] % 64;
          flight_due[l][t] = cycle + LINK_DELAY;
          flight_word[l][t] = w;
          flight_sob[l][t] = word == 0;
          flight_tail[l]++;
        end
      end
      if (flight_head[l] != flight_tail[l] && flight_due[l][flight_head[l] % 64] <= cycle) begin
        rx_valid[dn][dp] <= 1'b1;
        rx_sob[dn][dp] <= flight_sob[l][flight_head[l] % 64];
        rx_word[dn][dp] <= flight_word[l][flight_head[l] % 64];
        flight_head[l]++;
      end
    end
  end

  always_comb
    for (int n = 0; n < NODES; n++)
      for (int p = 0; p < 2; p++) rx_lock[n][p] = rx_rst_n[n][p];

  // RECEIVE CHECK
  // Received containers must match the far end's data containers in order.
  // After reset or a flush the first container may skip ahead to resync.
  container_t  assembling [NODES][2];
  int          received [NODES][2];
  int          skipped [NODES][2];
  bit          synced [NODES][2];
  int          mismatches [NODES][2];
  int          flushes [NODES][2];

  int beats_seen [NODES][2];
  always @(posedge clk)
    for (int n = 0; n < NODES; n++)
      for (int p = 0; p < 2; p++) begin
        if (!rst_n) synced[n][p] = 1'b0;
        if (lrx_flush[n][p]) begin
          synced[n][p] = 1'b0;
          flushes[n][p]++;
        end
        if (lrx_valid[n][p]) begin
          if (lrx_first[n][p]) begin
            assembling[n][p] = '0;
            beats_seen[n][p] = 0;
          end
          assembling[n][p] = {assembling[n][p][767:0], lrx_data[n][p]};
          beats_seen[n][p]++;
          if (beats_seen[n][p] == 4) begin
            container_t got;
            got = assembling[n][p];
            received[n][p]++;
            if (!synced[n][p]) begin
              while (expected_head[n][p] != expected_tail[n][p] &&
                     expected[n][p][expected_head[n][p] % RING] != got) begin
                expected_head[n][p]++;
                skipped[n][p]++;
              end
              synced[n][p] = 1'b1;
            end
            if (expected_head[n][p] == expected_tail[n][p] ||
                expected[n][p][expected_head[n][p] % RING] != got) begin
              mismatches[n][p]++;
              if (mismatches[n][p] < 3)
                $display("container mismatch at node %0d port %0d, received %0d", n, p, received[n][p]);
              if (expected_head[n][p] != expected_tail[n][p]) expected_head[n][p]++;
            end else begin
              expected_head[n][p]++;
            end
          end
        end
      end

  // MONITORS
  int          swap_cycle [NODES][2];
  int          swap_slot [NODES][2];
  int          swap_mf [NODES][2];
  int          swap_service [NODES][2];
  int          swap_rate [NODES][2];
  int          swap_acc [NODES][2];
  int          swaps [NODES][2];
  int          apply_cycle [NODES][2][256];
  int          apply_block [NODES][2][256];   // 24*mf + blk at the table write
  int          apply_rate [NODES][2][256];
  int          pol_swaps [NODES][2];
  int          last_req_cycle [NODES][2];
  int          min_req_gap = 1000000;
  int          req_mf_last [NODES][2];
  int          req_slot_last [NODES][2];
  int          req_order_errors = 0;
  int          acc_busy_swaps = 0;
  int          chg_state [NODES][2];
  int          decide_prep [NODES][2];        // blocks in the last armed cycle
  int          decide_in [NODES][2];
  int          offer_prep [NODES][2];         // blocks when the other port last received one
  int          offer_in [NODES][2];
  int          offer_margin [NODES][2];       // cycles since the prepared block moved

  function automatic int pos_block(input logic [20:0] position);
    return 24 * int'(position[20:5]) + int'(position[4:0]);
  endfunction

  `define DEFRAMER(n, p) node[n].u_line.g_port[p].u_port.u_deframer
  `define FRAMER(n, p) node[n].u_line.g_port[p].u_port.u_framer

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      for (int n = 0; n < NODES; n++) begin
        if (!rst_n) last_req_cycle[n][p] = 0;
        if (rst_n && slot_req[n][p]) begin
          int expect_slot, expect_mf;
          if (last_req_cycle[n][p] > 0 && cycle - last_req_cycle[n][p] < min_req_gap)
            min_req_gap = cycle - last_req_cycle[n][p];
          expect_slot = (req_slot_last[n][p] + 1) % 1152;
          expect_mf = req_slot_last[n][p] == 1151 ? req_mf_last[n][p] + 1 : req_mf_last[n][p];
          if (last_req_cycle[n][p] > 0 &&
              (slot_num[n][p] != 11'(expect_slot) || slot_mf[n][p] != 16'(expect_mf)))
            req_order_errors++;
          last_req_cycle[n][p] = cycle;
          req_slot_last[n][p] = slot_num[n][p];
          req_mf_last[n][p] = slot_mf[n][p];
        end
        if (rst_n && slot_swap[n][p]) begin
          swaps[n][p]++;
          swap_cycle[n][p] = cycle;
          swap_slot[n][p] = slot_num[n][p];
          swap_mf[n][p] = slot_mf[n][p];
          swap_service[n][p] = rc_service[n][p];
          swap_rate[n][p] = rc_rate[n][p];
          swap_acc[n][p] = rc_acc[n][p];
        end
        if (rst_n && pol_swap[n][p] && pol_slot[n][p]) pol_swaps[n][p]++;
      end
    end
  end

  // table writes of every deframer, with the received position, and swaps
  // requested before the framer has its accumulator
  for (genvar n = 0; n < NODES; n++) begin : watch
    for (genvar p = 0; p < 2; p++) begin : port
      always @(posedge clk)
        if (rst_n && `FRAMER(n, p).swap_request && `FRAMER(n, p).acc_stage != 0) acc_busy_swaps++;

      // relay positions, taken from the framer's ports
      logic [20:0] seen_prep, seen_in;
      int          prep_moved;
      always @(posedge clk) begin
        chg_state[n][p] = int'(`FRAMER(n, p).change_state);
        if (chg_state[n][p] == 1) begin
          decide_prep[n][p] = pos_block(`FRAMER(n, p).prep_position);
          decide_in[n][p]   = pos_block(`FRAMER(n, p).relay_position);
        end
        if (`FRAMER(n, p).prep_position != seen_prep) begin
          seen_prep  = `FRAMER(n, p).prep_position;
          prep_moved = cycle;
        end
        if (`FRAMER(n, p).relay_position != seen_in) begin
          seen_in             = `FRAMER(n, p).relay_position;
          offer_in[n][p]     = pos_block(seen_in);
          offer_prep[n][p]   = pos_block(seen_prep);
          offer_margin[n][p] = cycle - prep_moved;
        end
      end

      always @(posedge clk)
        if (`DEFRAMER(n, p).table_wr && int'(`DEFRAMER(n, p).check_state) < 6) begin
          int t;
          t = `DEFRAMER(n, p).table_wr_addr;
          apply_cycle[n][p][t] = cycle;
          apply_block[n][p][t] = 24 * `DEFRAMER(n, p).position.mf + `DEFRAMER(n, p).position.blk;
          apply_rate[n][p][t] = `DEFRAMER(n, p).table_wr_data[10:0];
        end
    end
  end

  // HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_blocks(input int n);
    wait_cycles(1000 * n);
  endtask

  function automatic int tx_block(input logic [31:0] position);
    return 24 * int'(position[15:0]) + int'(position[20:16]);
  endfunction

  function automatic logic [31:0] block_position(input int block);
    return {11'd0, 5'(block % 24), 16'(block / 24)};
  endfunction

  task automatic commit_change(input int n, input int p, input int num, input int tag,
                               input int rate, input int phase, input int swap_block,
                               input logic [2:0] op);
    int acc;
    acc = (phase + rate * 48 * (swap_block % 24)) % 1152;
    reg_write(n, p, CHG_ID, {16'd0, 8'(tag), 8'(num)});
    reg_write(n, p, CHG_RATE, {5'd0, 11'(phase), 5'd0, 11'(rate)});
    reg_write(n, p, CHG_SWAP, block_position(swap_block));
    reg_write(n, p, CHG_ACC, 32'(acc));
    reg_write(n, p, CHG_COMMIT, {29'd0, op});
  endtask

  // arm a relay on R east for a change of A east on tag 9
  task automatic arm_relay(input int rate, input int out_swap, input int in_swap,
                           input int match_rate, input bit down, input int wait_blocks);
    reg_write(1, 1, RELAY_MATCH, {down, 4'd0, 11'(match_rate), 8'd9, 8'd3});
    reg_write(1, 1, RELAY_SWAP, block_position(in_swap));
    reg_write(1, 1, RELAY_WAIT, 32'(wait_blocks));
    commit_change(1, 1, 1, 9, rate, 4, out_swap, 3'b010);
  endtask

  task automatic prep_block(input int n, input int p, output int block);
    logic [31:0] d;
    reg_read(n, p, TX_POSITION, d);
    block = tx_block(d);
  endtask

  task automatic rx_table(input int n, input int p, input int tag, output int rate, output int phase);
    logic [31:0] d;
    reg_write(n, p, RX_TABLE_ADDR, 32'(tag));
    reg_read(n, p, RX_TABLE_DATA, d);
    rate = int'(d[10:0]);
    phase = int'(d[26:16]);
  endtask

  task automatic read_reg(input int n, input int p, input logic [11:0] a, output int value);
    logic [31:0] d;
    reg_read(n, p, a, d);
    value = int'(d);
  endtask

  function automatic int link_from(input int n, input int p);
    for (int l = 0; l < LINKS; l++)
      if (link_src_node[l] == n && link_src_port[l] == p) return l;
    return -1;
  endfunction

  function automatic int link_into(input int n, input int p);
    for (int l = 0; l < LINKS; l++)
      if (link_dst_node[l] == n && link_dst_port[l] == p) return l;
    return -1;
  endfunction

  // Arms port (n, p) as the relay of an increase of tag 9 and commits the
  // matching change (number num + 10) at the far end of the other port. The
  // message CRC on that link is broken up to the block chosen for the match,
  // so the relay decides on a known incoming block, d_in blocks before the
  // incoming swap, while it prepares a block at place first to last of its
  // multiframe, d_out blocks before the armed swap. The prepared block at the
  // match is foreseen from the last received block, because the two ports
  // run at the same block rate.
  task automatic relay_case(input int n, input int p, input int num, input int rate,
                            input int d_out, input int d_in, input int first, input int last,
                            output int out_swap, output int in_swap);
    int l, source_node, source_port, source_prep, match_block, match_prep, limit, refused;
    l = link_into(n, 1 - p);
    source_node = link_src_node[l];
    source_port = link_src_port[l];
    prep_block(source_node, source_port, source_prep);
    match_block = source_prep + 3;
    if (match_block + d_in < source_prep + 10) match_block = source_prep + 10 - d_in;
    for (int k = 0; k < 48; k++) begin
      match_prep = offer_prep[n][p] + match_block - offer_in[n][p];
      if (match_prep % 24 >= first && match_prep % 24 <= last &&
          (d_in >= 24 || match_block / 24 == (match_block + d_in) / 24)) break;
      match_block++;
    end
    msg_break_last[l] = match_block - 1;
    in_swap = match_block + d_in;
    out_swap = match_prep + d_out;

    reg_write(n, p, RELAY_MATCH, {5'd0, 11'(rate), 8'd9, 8'(num + 10)});
    reg_write(n, p, RELAY_SWAP, block_position(in_swap));
    reg_write(n, p, RELAY_WAIT, 32'd1000);
    commit_change(n, p, num, 9, rate, 4, out_swap, 3'b010);
    commit_change(source_node, source_port, num + 10, 9, rate, 4, in_swap, 3'b001);
    read_reg(n, p, CHG_REFUSED, refused);
    check(refused == 0, $sformatf("arm at node %0d port %0d taken (%h)", n, p, refused));
    read_reg(source_node, source_port, CHG_REFUSED, refused);
    check(refused == 0, $sformatf("incoming change taken (%h)", refused));

    limit = cycle + 1000 * (match_block - source_prep + 4);
    while (chg_state[n][p] == 1 && cycle < limit) @(posedge clk);
    check(chg_state[n][p] != 1, $sformatf("relay at node %0d port %0d decided", n, p));
    $display("relay at node %0d port %0d: D_out %0d, D_in %0d, %0d cycles after the prepared block moved",
             n, p, out_swap - decide_prep[n][p], in_swap - decide_in[n][p], offer_margin[n][p]);
    check(out_swap - decide_prep[n][p] == d_out && in_swap - decide_in[n][p] == d_in,
          $sformatf("match with D_out %0d and D_in %0d (margin %0d cycles)",
                    out_swap - decide_prep[n][p], in_swap - decide_in[n][p], offer_margin[n][p]));
  endtask

  task automatic relay_kept(input int n, input int p, input int num, input int out_swap);
    int l, state, late;
    wait_blocks(3);
    read_reg(n, p, STATUS, state);
    read_reg(n, p, RELAY_LATE, late);
    check(state[5:4] == 2 && late == 0 && swaps[n][p] == 0,
          $sformatf("relay at node %0d port %0d kept with D_out %0d (status %h, late %h, %0d swaps)",
                    n, p, out_swap - decide_prep[n][p], state, late, swaps[n][p]));
    l = link_from(n, p);
    check(msg_seen[l] && msg_num[l] == num && msg_tag[l] == 9 && msg_swap[l] == out_swap,
          $sformatf("its message carries the armed swap %0d (%0d)", out_swap, msg_swap[l]));
  endtask

  task automatic subsystem_reset(input int cycles);
    @(posedge clk);
    rst_n = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  function automatic int table_rate(input int n, input int p, input int tag);
    return 1 + (37 * tag + 101 * (2 * n + p)) % 1152;
  endfunction

  function automatic int table_phase(input int n, input int p, input int tag);
    return 1 + (53 * tag + 17 * (2 * n + p)) % 1151;
  endfunction

  task automatic fill_tx_table(input int n, input int p);
    for (int t = 0; t < 256; t++) begin
      reg_write(n, p, TX_TABLE_ADDR, 32'(t));
      reg_write(n, p, TX_TABLE_DATA, {5'd0, 11'(table_phase(n, p, t)), 5'd0, 11'(table_rate(n, p, t))});
    end
  endtask

  task automatic rx_table_nonzero(input int n, input int p, output int count);
    count = 0;
    for (int t = 0; t < 256; t++) begin
      int r, f;
      rx_table(n, p, t, r, f);
      if (r != 0 || f != 0) count++;
    end
  endtask

  task automatic all_locked(output bit ok);
    logic [31:0] d;
    ok = 1'b1;
    for (int n = 0; n < NODES; n++)
      for (int p = 0; p < 2; p++) begin
        if (n == 0 && p == 0 || n == 2 && p == 1) continue;
        reg_read(n, p, STATUS, d);
        if (!d[0]) ok = 1'b0;
      end
  endtask

  // BIT-SERIAL REFERENCE
  // Rebuilds two captured blocks bit by bit from the specification and checks
  // the FAW, scrambler, overhead fields, CRCs, BIP-8 and slot contents.
  task automatic check_frame(input int l);
    logic        bits [2][50000];
    logic [14:0] s;
    logic        f;
    logic [15:0] crc;
    int          mf, blk, errors;
    logic [7:0]  bip;
    for (int b = 0; b < 2; b++)
      for (int w = 0; w < 625; w++)
        for (int m = 0; m < 80; m++) bits[b][80*w + m] = capture[l][625*b + w][79 - m];

    errors = 0;
    for (int b = 0; b < 2; b++) begin
      logic [31:0] lane;
      // FAW per lane
      for (int ln = 0; ln < 5; ln++) begin
        lane = 32'hF6F62828 + 32'h00000101 * ln;
        for (int k = 0; k < 32; k++)
          if (bits[b][5*k + ln] != lane[31 - k]) errors++;
      end
      check(errors == 0, $sformatf("FAW of captured block %0d", b));

      // descramble
      s = 15'h7FFF;
      if (plant == "scrambler") s = 15'h7FFE;
      for (int i = 160; i < 50000; i++) begin
        f = s[14] ^ s[13];
        bits[b][i] = bits[b][i] ^ f;
        s = {s[13:0], f};
      end
    end

    // fields of block 1, and BIP-8 of block 0 computed on the line bits
    blk = 0;
    mf = 0;
    for (int i = 160; i < 168; i++) blk = 2 * blk + bits[1][i];
    for (int i = 168; i < 184; i++) mf = 2 * mf + bits[1][i];
    check(blk < 24, "block number below 24");
    check(24 * mf + blk == capture_from[l] + 1, $sformatf("block and multiframe number %0d/%0d", mf, blk));

    bip = '0;
    for (int w = 2; w < 625; w++) bip ^= fold80(capture[l][w]);
    begin
      logic [7:0] field;
      for (int i = 0; i < 8; i++) field[7 - i] = bits[1][192 + i];
      check(field == bip, "BIP-8 over the previous block");
    end

    crc = 16'hFFFF;
    for (int i = 160; i < 200; i++) crc = crc_bits(crc, bits[1][i]);
    begin
      logic [15:0] field;
      for (int i = 0; i < 16; i++) field[15 - i] = bits[1][200 + i];
      check(field == crc, "OH CRC");
    end
    crc = 16'hFFFF;
    for (int i = 216; i < 296; i++) crc = crc_bits(crc, bits[1][i]);
    begin
      logic [15:0] field;
      for (int i = 0; i < 16; i++) field[15 - i] = bits[1][296 + i];
      check(field == crc, "message CRC");
    end
    crc = 16'hFFFF;
    for (int i = 312; i < 376; i++) crc = crc_bits(crc, bits[1][i]);
    begin
      logic [15:0] field;
      int tag_a;
      for (int i = 0; i < 16; i++) field[15 - i] = bits[1][376 + i];
      check(field == crc, "snapshot CRC");
      tag_a = 0;
      for (int i = 312; i < 320; i++) tag_a = 2 * tag_a + bits[1][i];
      check(tag_a == 2 * ((24 * mf + blk) % 128), "snapshot rotation");
    end
    errors = 0;
    for (int i = 392; i < 848; i++) if (bits[1][i]) errors++;
    check(errors == 0, "reserved overhead is zero");

    // slots against the containers the queue manager gave
    errors = 0;
    for (int k = 0; k < 48; k++) begin
      container_t c;
      int key;
      key = 1152 * mf + 48 * blk + k;
      if (sent_key[link_src_node[l]][link_src_port[l]][key % RING] != key) begin
        errors++;
        continue;
      end
      c = sent_by_slot[link_src_node[l]][link_src_port[l]][key % RING];
      for (int i = 0; i < 1024; i++) if (bits[1][848 + 1024 * k + i] != c[1023 - i]) errors++;
    end
    check(errors == 0, $sformatf("slot contents, %0d bit errors", errors));
  endtask

  function automatic logic [7:0] fold80(input logic [79:0] w);
    logic [7:0] x;
    x = '0;
    for (int b = 0; b < 10; b++) x ^= w[79 - 8 * b -: 8];
    return x;
  endfunction

  // TESTS
  int rate, phase, value, start_block, swap_block, block_now, out_swap, in_swap;
  int rx_nonzero [NODES][2];
  bit ok;

  task automatic check_traffic();
    int total_rx, total_mismatch, total_skipped;
    total_rx = 0;
    total_mismatch = 0;
    for (int n = 0; n < NODES; n++)
      for (int p = 0; p < 2; p++) begin
        total_rx += received[n][p];
        total_mismatch += mismatches[n][p];
      end
    check(total_rx > 100, $sformatf("containers received (%0d)", total_rx));
    check(total_mismatch == 0, $sformatf("containers in order and intact (%0d mismatches)", total_mismatch));
    check(min_req_gap >= 19, $sformatf("slot requests at least 19 cycles apart (%0d)", min_req_gap));
    check(req_order_errors == 0, "slot numbers and multiframes count up");
    check(acc_busy_swaps == 0, "no swap while its accumulator is worked out");
    for (int n = 0; n < NODES; n++)
      for (int p = 0; p < 2; p++) begin
        read_reg(n, p, TX_UNDERRUN, value);
        check(value == 0, $sformatf("no transmit underrun at node %0d port %0d", n, p));
      end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "traffic";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    if (!$value$plusargs("bridge=%d", bridge_depth)) bridge_depth = 0;
    if (test_name == "bridge") bridge_depth = plant == "bridge" ? 128 : 64;
    for (int n = 0; n < NODES; n++) rx_rst_n[n] = 2'b11;

    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // provision the active tables with a few services
    for (int t = 0; t < 16; t++) begin
      reg_write(0, 1, TX_TABLE_ADDR, 32'(t));
      reg_write(0, 1, TX_TABLE_DATA, {5'd0, 11'(t), 5'd0, 11'(10 + t)});
      reg_write(1, 1, TX_TABLE_ADDR, 32'(t));
      reg_write(1, 1, TX_TABLE_DATA, {5'd0, 11'(t), 5'd0, 11'(10 + t)});
    end
    wait_blocks(8);
    all_locked(ok);
    check(ok, "every port gains block lock");

    case (test_name)
      "traffic", "bridge": begin
        if (plant == "data") begin
          flip_block[0] = words_taken[0] / 625 + 2;
          flip_word[0] = 300;
          flip_every[0] = 40;
          flip_mask[0] = 80'h10;
        end
        wait_blocks(20);
        read_reg(1, 0, RX_POSITION, value);
        prep_block(0, 1, block_now);
        check(tx_block(value) > 20 && tx_block(value) <= block_now,
              $sformatf("received position %0d follows the sender %0d", tx_block(value), block_now));
        read_reg(1, 0, IDLE_DROPS, value);
        check(value > 50, "idle containers dropped and counted");
        read_reg(1, 0, BIP_ERRORS, value);
        check(value == 0, "no BIP-8 errors on a clean line");
        read_reg(1, 0, OH_CRC_ERRORS, value);
        check(value == 0, "no OH CRC errors on a clean line");
        rx_table(1, 0, 7, rate, phase);
        check(rate == 17 && phase == 7, "snapshot fills the receive table");
        check_traffic();
      end

      "frame": begin
        capture_from[0] = words_taken[0] / 625 + 2;
        wait_blocks(5);
        check(captured[0] == 1250, "two blocks captured");
        check_frame(0);
        check_traffic();
      end

      "bip": begin
        // three bits in reserved overhead of one block
        flip_block[0] = words_taken[0] / 625 + 2;
        flip_word[0] = 6;
        flip_mask[0] = 80'h8000_0000_0000_0000_0000 | 80'h1 | 80'h0200;
        if (plant == "bip") flip_mask[0] = '0;
        wait_blocks(5);
        read_reg(1, 0, BIP_ERRORS, value);
        check(value == 3, $sformatf("BIP-8 counts three errored bits (%0d)", value));
        read_reg(1, 0, LOCK_LOSSES, value);
        check(value == 0, "BIP errors keep lock");
        check_traffic();
      end

      "drops": begin
        bad_hcs_at = plant == "drops" ? -1 : decisions[0][1] + 10;
        wait_blocks(3);
        read_reg(1, 0, HDR_DROPS, value);
        check(value == 1, $sformatf("bad hcs dropped and counted (%0d)", value));
        check_traffic();
      end

      "lock": begin
        // three broken FAWs keep lock, four lose it
        faw_break_first[0] = words_taken[0] / 625 + 2;
        faw_break_last[0] = faw_break_first[0] + 2;
        wait_blocks(7);
        read_reg(1, 0, LOCK_LOSSES, value);
        check(value == 0, "three FAW misses keep lock");
        faw_break_first[0] = words_taken[0] / 625 + 2;
        faw_break_last[0] = faw_break_first[0] + (plant == "lock" ? 2 : 3);
        wait_blocks(7);
        read_reg(1, 0, LOCK_LOSSES, value);
        check(value == 1, $sformatf("four FAW misses lose lock (%0d)", value));
        check(flushes[1][0] == 1, "lock loss pulses lrx_flush once");
        wait_blocks(5);
        all_locked(ok);
        check(ok, "lock regained");
        check_traffic();
      end

      "change": begin
        prep_block(0, 1, start_block);
        swap_block = start_block + 12;
        commit_change(0, 1, 1, 5, 100, 7, swap_block, 3'b001);
        read_reg(0, 1, CHG_REFUSED, value);
        check(value == 0, "commit taken");
        read_reg(0, 1, STATUS, value);
        check(value[5:4] == 2, "change pending");
        // a second commit while pending is refused as busy
        commit_change(0, 1, 2, 6, 50, 0, swap_block + 4, 3'b001);
        read_reg(0, 1, CHG_REFUSED, value);
        check(value[15:0] == 1 && value[16], $sformatf("second commit refused as busy (%h)", value));
        wait_blocks(16);
        check(swaps[0][1] == 1, "one swap on the sender");
        check(swap_mf[0][1] == swap_block / 24 && swap_slot[0][1] == 48 * (swap_block % 24),
              "swap at slot 0 of the swap block");
        check(swap_service[0][1] == 5 && swap_rate[0][1] == 100 &&
              swap_acc[0][1] == (7 + 100 * 48 * (swap_block % 24)) % 1152, "swap values");
        check(pol_swaps[0][1] == 1, "policer swap with its slot tick");
        check(apply_block[1][0][5] == swap_block + (plant == "change" ? 1 : 0),
              $sformatf("receiver applies at the swap block (%0d, %0d)", apply_block[1][0][5], swap_block));
        rx_table(1, 0, 5, rate, phase);
        check(rate == 100 && phase == 7, "receive table holds the new rate");
        read_reg(0, 1, STATUS, value);
        check(value[5:4] == 0, "change done");
        // refusals by lead, number and range
        reg_write(0, 1, CHG_REFUSED, 0);
        prep_block(0, 1, start_block);
        commit_change(0, 1, 2, 6, 50, 0, start_block + 3, 3'b001);
        read_reg(0, 1, CHG_REFUSED, value);
        check(value[15:0] == 1 && value[17], "short lead refused");
        commit_change(0, 1, 1, 6, 50, 0, start_block + 20, 3'b001);
        read_reg(0, 1, CHG_REFUSED, value);
        check(value[15:0] == 2 && value[18], "repeated number refused");
        commit_change(0, 1, 2, 6, 1153, 0, start_block + 20, 3'b001);
        read_reg(0, 1, CHG_REFUSED, value);
        check(value[15:0] == 3 && value[19], "rate above 1152 refused");
        check_traffic();
      end

      "pull": begin
        // clock pull on the receiver across the swap
        prep_block(0, 1, start_block);
        swap_block = start_block + 12;
        commit_change(0, 1, 1, 5, 300, 11, swap_block, 3'b001);
        wait_blocks(5);
        rx_rst_n[1][0] = 1'b0;
        link_down[0] = 1'b1;
        // the planted fault loses the pending change in the receive reset
        if (plant == "pull") force `DEFRAMER(1, 0).pend_valid = 1'b0;
        wait_blocks(30);
        rx_rst_n[1][0] = 1'b1;
        link_down[0] = 1'b0;
        release `DEFRAMER(1, 0).pend_valid;
        rx_table(1, 0, 5, rate, phase);
        check(rate != 300, "table unchanged while the line is down");
        wait_blocks(8);
        rx_table(1, 0, 5, rate, phase);
        check(rate == 300 && phase == 11, "both ends agree after recovery");
        check(apply_block[1][0][5] > swap_block, "applied at once after the swap passed");
        check(flushes[1][0] > 0, "flush during the receive reset");
        check_traffic();
      end

      "outage": begin
        // two changes while the receiver is away, the first message is replaced
        prep_block(0, 1, start_block);
        rx_rst_n[1][0] = 1'b0;
        link_down[0] = 1'b1;
        commit_change(0, 1, 1, 6, 60, 1, start_block + 10, 3'b001);
        wait_blocks(12);
        prep_block(0, 1, start_block);
        commit_change(0, 1, 2, 9, 90, 2, start_block + 10, 3'b001);
        wait_blocks(12);
        rx_rst_n[1][0] = 1'b1;
        link_down[0] = 1'b0;
        wait_blocks(8);
        rx_table(1, 0, 9, rate, phase);
        check(rate == 90 && phase == 2, "last change applied from the repeated message");
        wait_blocks(plant == "outage" ? 20 : 130);
        rx_table(1, 0, 6, rate, phase);
        check(rate == 60 && phase == 1, "replaced change restored by the snapshot");
        check_traffic();
      end

      "relay": begin
        // R arms its east port for an increase of tag 9, three blocks ahead
        // of the incoming swap as R sees the two links
        prep_block(0, 1, start_block);
        swap_block = start_block + 20;
        prep_block(1, 1, block_now);
        arm_relay(200, block_now + 17, swap_block, plant == "relay" ? 201 : 200, 1'b0, 1000);
        read_reg(1, 1, STATUS, value);
        check(value[5:4] == 1, $sformatf("relay armed (status %h)", value));
        read_reg(1, 1, CHG_REFUSED, value);
        check(value == 0, $sformatf("arm taken (%h)", value));
        commit_change(0, 1, 3, 9, 200, 4, swap_block, 3'b001);
        wait_blocks(4);
        read_reg(1, 1, STATUS, value);
        check(value[5:4] == 2, "relay committed on acceptance");
        wait_blocks(20);
        check(swaps[1][1] == 1, "relay swapped on the outgoing line");
        check(24 * swap_mf[1][1] + swap_slot[1][1] / 48 == block_now + 17, "swap at the armed block");
        check(swap_cycle[1][1] <= apply_cycle[1][0][9],
              $sformatf("outgoing swap (%0d) no later than incoming (%0d)", swap_cycle[1][1], apply_cycle[1][0][9]));
        rx_table(2, 0, 9, rate, phase);
        check(rate == 200, "far end of the relay agrees");
        check(apply_block[2][0][9] == 24 * swap_mf[1][1] + swap_slot[1][1] / 48,
              "far end applies at the outgoing swap block");
        read_reg(1, 1, RELAY_UNMATCHED, value);
        check(value == 0, "no unmatched relay");
        read_reg(1, 1, RELAY_LATE, value);
        check(value == 0, $sformatf("relay on time (%h)", value));
        check_traffic();
      end

      "drift": begin
        // The relay is armed in order, then R east falls six blocks behind
        // A east, so the armed swap would come after the incoming one.
        prep_block(0, 1, start_block);
        swap_block = start_block + 24;
        prep_block(1, 1, block_now);
        arm_relay(200, block_now + 21, swap_block, 200, 1'b0, 1000);
        stall_until[1] = cycle + 6000;
        wait_blocks(7);
        commit_change(0, 1, 3, 9, 200, 4, swap_block, 3'b001);
        wait_blocks(30);
        check(swaps[1][1] == 1, "relay swapped on the outgoing line");
        check(swap_cycle[1][1] <= apply_cycle[1][0][9],
              $sformatf("outgoing swap (%0d) no later than incoming (%0d)", swap_cycle[1][1], apply_cycle[1][0][9]));
        check((24 * swap_mf[1][1] + swap_slot[1][1] / 48 != block_now + 21) == (plant != "drift"),
              "swap moved off the armed block");
        check(swap_acc[1][1] == (4 + 200 * 48 * (swap_slot[1][1] / 48)) % 1152,
              $sformatf("accumulator of the new swap block (%0d)", swap_acc[1][1]));
        rx_table(2, 0, 9, rate, phase);
        check(rate == 200 && phase == 4, "far end of the relay agrees");
        check(apply_block[2][0][9] == 24 * swap_mf[1][1] + swap_slot[1][1] / 48,
              "far end applies at the outgoing swap block");
        read_reg(1, 1, RELAY_LATE, value);
        check(value[15:0] == 1 && value[19:16] == 4'b0001,
              $sformatf("swap at once counted, order kept (%h)", value));
        check_traffic();
      end

      "swapmatch": begin
        // the incoming change swaps two blocks later than the relay expects
        prep_block(0, 1, start_block);
        swap_block = start_block + 20;
        prep_block(1, 1, block_now);
        arm_relay(200, block_now + 17, swap_block + (plant == "swapmatch" ? 0 : 2), 200, 1'b0, 1000);
        commit_change(0, 1, 3, 9, 200, 4, swap_block, 3'b001);
        wait_blocks(24);
        read_reg(1, 1, RELAY_UNMATCHED, value);
        check(value == 1, $sformatf("change with another swap point counted (%0d)", value));
        read_reg(1, 1, STATUS, value);
        check(value[5:4] == 1, "relay stays armed");
        check(swaps[1][1] == 0, "nothing reaches the outgoing port");
        reg_write(1, 1, CHG_COMMIT, 32'd4);
        check_traffic();
      end

      "decrease": begin
        // A relayed decrease armed one block after the incoming swap, then A
        // east falls six blocks behind, so R cannot keep the order.
        prep_block(0, 1, start_block);
        swap_block = start_block + 24;
        prep_block(1, 1, block_now);
        arm_relay(5, block_now + 25, swap_block, 5, 1'b1, 1000);
        stall_until[0] = cycle + 6000;
        wait_blocks(7);
        commit_change(0, 1, 3, 9, 5, 4, swap_block, 3'b001);
        wait_blocks(30);
        rx_table(1, 0, 9, rate, phase);
        check(rate == 5, "incoming decrease applied");
        check(swaps[1][1] == (plant == "decrease" ? 1 : 0), "no outgoing swap ahead of the incoming one");
        if (swaps[1][1] > 0)
          check(swap_cycle[1][1] >= apply_cycle[1][0][9],
                $sformatf("outgoing swap (%0d) no earlier than incoming (%0d)", swap_cycle[1][1], apply_cycle[1][0][9]));
        read_reg(1, 1, STATUS, value);
        check(value[5:4] == 0, "relay dropped");
        read_reg(1, 1, RELAY_LATE, value);
        check(value[15:0] == 1 && value[19:16] == 4'b0100, $sformatf("drop counted (%h)", value));
        check_traffic();
      end

      "timeout": begin
        // nothing arrives for an armed relay with a 20-block time-out
        prep_block(1, 1, block_now);
        arm_relay(200, block_now + 60, 1000, 200, 1'b0, 20);
        wait_blocks(17);
        read_reg(1, 1, STATUS, value);
        check(value[5:4] == 1, "armed until the time-out");
        wait_blocks(plant == "timeout" ? 1 : 6);
        read_reg(1, 1, STATUS, value);
        check(value[5:4] == 0, "time-out frees the port");
        read_reg(1, 1, RELAY_LATE, value);
        check(value[15:0] == 1 && value[19:16] == 4'b1000, $sformatf("time-out counted (%h)", value));
        prep_block(1, 1, block_now);
        commit_change(1, 1, 2, 5, 60, 0, block_now + 12, 3'b001);
        read_reg(1, 1, CHG_REFUSED, value);
        check(value == 0, "a fresh commit is taken");
        check_traffic();
      end

      "late": begin
        // the matching change arrives after the armed swap point has passed
        prep_block(1, 1, block_now);
        prep_block(0, 1, start_block);
        swap_block = start_block + 30;
        arm_relay(200, block_now + 9, swap_block, 200, 1'b0, 1000);
        wait_blocks(12);
        commit_change(0, 1, 3, 9, 200, 4, swap_block, 3'b001);
        wait_blocks(4);
        read_reg(1, 1, STATUS, value);
        check(value[5:4] == (plant == "late" ? 1 : 0), "late match committed and swapped");
        check(swaps[1][1] == 1, "relay swapped on the outgoing line");
        check(swap_cycle[1][1] <= apply_cycle[1][0][9] || apply_cycle[1][0][9] == 0,
              "outgoing swap ahead of the incoming one");
        check(swap_acc[1][1] == (4 + 200 * 48 * (swap_slot[1][1] / 48)) % 1152,
              $sformatf("accumulator of the new swap block (%0d)", swap_acc[1][1]));
        read_reg(1, 1, RELAY_LATE, value);
        check(value[15:0] == 1 && value[19:16] == 4'b0001, $sformatf("swap at once counted (%h)", value));
        wait_blocks(24);
        rx_table(2, 0, 9, rate, phase);
        check(rate == 200 && phase == 4, "far end of the relay agrees");
        check(apply_block[2][0][9] == 24 * swap_mf[1][1] + swap_slot[1][1] / 48,
              "far end applies at the outgoing swap block");
        check_traffic();
      end

      "unmatched": begin
        prep_block(1, 1, block_now);
        prep_block(0, 1, start_block);
        arm_relay(250, block_now + 30, start_block + 12, plant == "unmatched" ? 200 : 250, 1'b0, 1000);
        commit_change(0, 1, 3, 9, 200, 4, start_block + 12, 3'b001);
        wait_blocks(16);
        read_reg(1, 1, RELAY_UNMATCHED, value);
        check(value == 1, $sformatf("unmatched change counted once (%0d)", value));
        read_reg(1, 1, STATUS, value);
        check(value[5:4] == 1, "relay stays armed");
        check(swaps[1][1] == 0, "nothing reaches the outgoing port");
        reg_write(1, 1, CHG_COMMIT, 32'd4);
        read_reg(1, 1, STATUS, value);
        check(value[5:4] == 0, "disarm");
        check_traffic();
      end

      "reset": begin
        // every transmit table full of services, as the snapshot shows
        fork
          fill_tx_table(0, 0);
          fill_tx_table(0, 1);
          fill_tx_table(1, 0);
          fill_tx_table(1, 1);
          fill_tx_table(2, 0);
          fill_tx_table(2, 1);
        join
        for (int l = 0; l < LINKS; l++)
          snap_window(l, words_taken[l] / 625 + 2, words_taken[l] / 625 + 9);
        wait_blocks(11);
        for (int l = 0; l < LINKS; l++) begin
          int n, p, wrong;
          n = link_src_node[l];
          p = link_src_port[l];
          wrong = 0;
          for (int t = 0; t < 256; t++)
            if (snap_seen[l][t] && (snap_rate[l][t] != table_rate(n, p, t) ||
                                    snap_phase[l][t] != table_phase(n, p, t))) wrong++;
          check(snap_blocks[l] == 8 && snap_nonzero[l] == 16 && wrong == 0,
                $sformatf("snapshot of node %0d port %0d shows its table (%0d blocks, %0d wrong)",
                          n, p, snap_blocks[l], wrong));
        end

        // No table write follows the reset. The check starts 8 blocks after
        // it, beyond any table clear, and covers a full rotation.
        subsystem_reset(20);
        for (int l = 0; l < LINKS; l++) snap_window(l, 8, 135);
        wait_blocks(8);
        all_locked(ok);
        check(ok, "every port regains block lock after the reset");
        if (plant == "reset") begin
          reg_write(0, 1, TX_TABLE_ADDR, 32'd77);
          reg_write(0, 1, TX_TABLE_DATA, {5'd0, 11'd3, 5'd0, 11'd40});
        end
        for (int l = 0; l < LINKS; l++)
          while (words_taken[l] < 625 * 137) @(posedge clk);
        for (int l = 0; l < LINKS; l++) begin
          int n, p, seen;
          n = link_src_node[l];
          p = link_src_port[l];
          seen = 0;
          for (int t = 0; t < 256; t++) seen += int'(snap_seen[l][t]);
          check(snap_blocks[l] == 128 && snap_crc_bad[l] == 0 && snap_order_bad[l] == 0 && seen == 256,
                $sformatf("node %0d port %0d sends a full rotation (%0d blocks, %0d bad CRC, %0d out of order, %0d tags)",
                          n, p, snap_blocks[l], snap_crc_bad[l], snap_order_bad[l], seen));
          check(snap_nonzero[l] == 0,
                $sformatf("node %0d port %0d sends rate 0 and phase 0 for every tag (%0d entries differ, first %s)",
                          n, p, snap_nonzero[l], snap_first_nonzero[l]));
        end
        fork
          rx_table_nonzero(0, 0, rx_nonzero[0][0]);
          rx_table_nonzero(0, 1, rx_nonzero[0][1]);
          rx_table_nonzero(1, 0, rx_nonzero[1][0]);
          rx_table_nonzero(1, 1, rx_nonzero[1][1]);
          rx_table_nonzero(2, 0, rx_nonzero[2][0]);
          rx_table_nonzero(2, 1, rx_nonzero[2][1]);
        join
        for (int n = 0; n < NODES; n++)
          for (int p = 0; p < 2; p++)
            check(rx_nonzero[n][p] == 0,
                  $sformatf("receive table of node %0d port %0d all zero (%0d entries differ)",
                            n, p, rx_nonzero[n][p]));
        check_traffic();
      end

      "reach": begin
        // Reach is judged on D_out in blocks. An armed swap 1,520 blocks
        // ahead is kept whether it lies 64 or 63 multiframes ahead, and one
        // 1,536 blocks ahead swaps at once. The incoming swap lies 1,600
        // blocks ahead, so the lead and the order hold in every case.
        relay_case(1, 1, 1, 200, plant == "reach" ? 1536 : 1520, 1600, 16, 22, out_swap, in_swap);
        check(out_swap / 24 - decide_prep[1][1] / 24 == 64,
              $sformatf("armed swap 64 multiframes ahead (%0d)", out_swap / 24 - decide_prep[1][1] / 24));
        relay_kept(1, 1, 1, out_swap);

        relay_case(0, 0, 1, 200, 1520, 1600, 0, 15, out_swap, in_swap);
        check(out_swap / 24 - decide_prep[0][0] / 24 == 63,
              $sformatf("armed swap 63 multiframes ahead (%0d)", out_swap / 24 - decide_prep[0][0] / 24));
        relay_kept(0, 0, 1, out_swap);

        relay_case(2, 0, 1, 200, 1536, 1600, 0, 23, out_swap, in_swap);
        wait_blocks(3);
        check(swaps[2][0] == 1 && 24 * swap_mf[2][0] + swap_slot[2][0] / 48 == decide_prep[2][0] + 1,
              $sformatf("1,536 blocks ahead swaps at once (%0d swaps)", swaps[2][0]));
        read_reg(2, 0, RELAY_LATE, value);
        check(value == 32'h10001, $sformatf("swap at once counted, order kept (%h)", value));
        read_reg(2, 0, STATUS, value);
        check(value[5:4] == 0, "relay out of reach done");
        check(msg_num[link_from(2, 0)] == 1 && msg_swap[link_from(2, 0)] == decide_prep[2][0] + 1,
              "its message carries the next block");
        check_traffic();
      end

      "order": begin
        // An increase that misses the order rule with its lead kept swaps at
        // once, and bit 17 marks an incoming swap fewer than 3 blocks away.
        // Incoming swap and match lie in one multiframe.
        for (int d = 1; d <= 4; d++) begin
          bit near, idle;
          relay_case(1, 1, d, 100 + 100 * d, 12, d, 0, 23, out_swap, in_swap);
          wait_blocks(2);
          near = d < 3 && !(plant == "order" && d == 2);
          read_reg(1, 1, RELAY_LATE, value);
          check(value == (near ? 32'h30001 : 32'h10001),
                $sformatf("D_in %0d counted as %h (%h)", d, near ? 32'h30001 : 32'h10001, value));
          check(swaps[1][1] == d && 24 * swap_mf[1][1] + swap_slot[1][1] / 48 == decide_prep[1][1] + 1,
                $sformatf("D_in %0d swaps at once", d));
          reg_write(1, 1, RELAY_LATE, 32'd0);

          // both ends idle before the next change
          idle = 1'b0;
          for (int b = 0; b < 12 && !idle; b++) begin
            wait_blocks(1);
            read_reg(0, 1, STATUS, value);
            idle = value[5:4] == 0;
            read_reg(1, 1, STATUS, value);
            idle &= value[5:4] == 0;
          end
          check(idle, $sformatf("changes with D_in %0d done", d));
        end
        check_traffic();
      end

      default: check(1'b0, {"unknown test ", test_name});
    endcase

    $display("%s: %0d passed, %0d failed", test_name, passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #(20 * 1000 * 400);
    $display("timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
