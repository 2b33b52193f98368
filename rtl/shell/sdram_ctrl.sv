// Multiport SDR SDRAM controller of the trace store, on the gtx clock.
module sdram_ctrl #(
  parameter int INIT_CYCLES    = 12800,    // NOP after reset, 102.4 us
  parameter int REFRESH_CYCLES = 940,      // refresh request interval
  parameter int CAPTURE_EDGE   = 4,        // rising edge after the READ leaves that samples its word
  parameter int PREFETCH_DEPTH = 32,
  localparam int LEVEL_BITS    = $clog2(PREFETCH_DEPTH) + 1
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // STREAM PORTS, 0 HEADER, 1 DECISION, 2 PAYLOAD
  input  logic [2:0]            stream_active,
  input  logic [2:0][11:0]      stream_committed,  // words committed, modulo 4096
  input  logic [2:0]            stream_valid,      // head entry valid
  input  logic [2:0][63:0]      stream_entry,      // head entry, words in 63:32 then 31:0
  input  logic [2:0]            stream_low,        // bits 31:0 of the entry are next
  output logic [2:0]            stream_pop,

  // READOUT PORT
  input  logic                  read_active,       // prefetch write side active
  input  logic [23:0]           read_start,        // held while read_active is low
  input  logic [LEVEL_BITS-1:0] read_level,        // prefetch words, one clock late
  output logic                  read_push,
  output logic [31:0]           read_word,

  // CONTROL AND STATUS
  input  logic                  arm,               // one-cycle pulses
  input  logic                  disarm,
  output logic                  init_done,
  output logic                  enabled,
  output logic                  idle,
  output logic [2:0][24:0]      pointer,           // wrapped flag and word offset
  output logic [31:0]           write_words,
  output logic [31:0]           busy_cycles,
  output logic [31:0]           armed_cycles,

  // COMMANDS TO THE PIN CELLS
  output logic                  cmd_cke,
  output logic                  cmd_cs_n,
  output logic                  cmd_ras_n,
  output logic                  cmd_cas_n,
  output logic                  cmd_we_n,
  output logic [1:0]            cmd_ba,
  output logic [12:0]           cmd_a,
  output logic [3:0]            cmd_dqm,
  output logic [31:0]           dq_out,
  output logic                  dq_oe,
  input  logic [31:0]           dq_in
);

  localparam int STREAMS    = 3;
  localparam int READOUT    = 3;
  localparam int READ_DELAY = 5 + CAPTURE_EDGE;          // s1 to the captured word
  localparam int READ_BITS  = 8;
  localparam logic [12:0] MODE_WORD = 13'h030;          // CL3, sequential, burst of 1

  // Every wait is loaded one cycle after its command is decided, and the
  // rules on the previous command cover the cycle right after it, so each
  // timer holds its figure minus two.
  localparam logic [2:0] LOAD_RCD  = 3'd1;   // ACT to READ or WRITE, 3
  localparam logic [2:0] LOAD_RP   = 3'd1;   // PRE to ACT or REF, 3
  localparam logic [2:0] LOAD_RAS  = 3'd4;   // ACT to PRE, 6
  localparam logic [2:0] LOAD_RC   = 3'd6;   // ACT to ACT, REF to any, 8
  localparam logic [2:0] LOAD_TURN = 3'd3;   // READ to WRITE, 5

  typedef enum logic [2:0] {
    CMD_NOP, CMD_ACT, CMD_PRE, CMD_PREA, CMD_READ, CMD_WRITE, CMD_REF, CMD_MODE
  } command_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  port;
    logic        write;
    logic [1:0]  bank;
    logic [12:0] row;
    logic [8:0]  col;
    logic [6:0]  left;
    logic [1:0]  epoch;
  } burst_t;

  function automatic logic [23:0] region_base(input int p);
    case (p)
      0:       return 24'h000000;
      1:       return 24'h400000;
      default: return 24'h500000;
    endcase
  endfunction

  function automatic logic [23:0] region_size(input int p);
    case (p)
      0:       return 24'h400000;
      1:       return 24'h100000;
      default: return 24'hB00000;
    endcase
  endfunction

  // Last page of a region
  function automatic logic [14:0] last_page(input int p);
    return 15'((int'(region_base(p)) + int'(region_size(p))) / 512 - 1);
  endfunction

  function automatic logic [11:0] burst_cap(input int p);
    case (p)
      0:       return 12'd64;
      1:       return 12'd16;
      2:       return 12'd64;
      default: return 12'd16;
    endcase
  endfunction

  function automatic logic [2:0] wait_next(input logic [2:0] current, input logic [2:0] load);
    logic [2:0] counted;
    counted = current == 3'd0 ? 3'd0 : current - 3'd1;
    return load > counted ? load : counted;
  endfunction

  function automatic logic closes(input command_t kind, input logic [1:0] kind_bank,
                                 input logic [1:0] bank);
    return kind == CMD_PREA || (kind == CMD_PRE && kind_bank == bank);
  endfunction

  // PIPELINE REGISTERS
  // d is decided in this cycle and dr holds the previous decision (stage
  // s1). Two more register stages here and the pin stage of sdram_io lead
  // to the pin cells.
  command_t   d_kind, dr_kind, s2_kind;
  logic       d_slot, dr_slot;             // 0 current burst, 1 next burst
  logic [1:0] d_bank, dr_bank;
  logic       d_masked, dr_masked;
  logic [1:0] dr_port;                     // port of the burst in s1, read from a register
  logic [2:0] dr_pop;                      // stream whose word a WRITE in s1 takes
  logic       dr_column, dr_opens, dr_stall, dr_read;   // kind of the command in s1

  // BURSTS
  burst_t plan, cur, nxt;
  logic   cur_hit, nxt_hit;
  logic   cur_left_zero, cur_left_one;

  // BANK STATE
  logic [3:0]       bank_open;
  logic [3:0][12:0] open_row;
  logic [3:0][2:0]  col_wait, pre_wait, act_wait;
  logic [2:0]       block_wait, turn_wait;

  logic cur_bank_open, cur_col_ok, cur_pre_ok, cur_act_ok;
  logic nxt_bank_open, nxt_col_ok, nxt_pre_ok, nxt_act_ok;
  logic any_open, all_pre_ok, all_act_ok, block_free, turn_free;

  // PORT EPOCHS
  // A port's epoch moves on whenever its buffer leaves the active state. An
  // offer takes the epoch of the cycle its address is sampled in, so a burst
  // offered before a buffer reset neither pops nor pushes a word, even when
  // it is planned after the reset.
  logic [3:0]      port_active, active_last;
  logic [3:0][1:0] port_epoch;

  assign port_active = {read_active, stream_active};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active_last <= '0;
      port_epoch  <= '0;
    end else begin
      active_last <= port_active;
      for (int p = 0; p < 4; p++)
        if (active_last[p] && !port_active[p]) port_epoch[p] <= port_epoch[p] + 2'd1;
    end

  // INITIALIZATION
  // The power-up commands are issued when the wait runs out, and the wait
  // of each step covers the one before it
  logic [13:0] init_wait;
  logic [2:0]  init_step;
  logic        init_fire;
  command_t    init_kind;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      init_wait <= 14'(INIT_CYCLES);
      init_step <= '0;
      init_fire <= 1'b0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_fire <= init_wait == 14'd1;
      if (init_wait != '0) begin
        init_wait <= init_wait - 14'd1;
      end else begin
        init_step <= init_step + 3'd1;
        case (init_step)
          3'd0:    init_wait <= 14'd3;      // tRP
          3'd1:    init_wait <= 14'd8;      // tRFC
          3'd2:    init_wait <= 14'd8;
          3'd3:    init_wait <= 14'd2;      // tMRD
          default: init_done <= 1'b1;
        endcase
      end
    end

  always_comb
    case (init_step)
      3'd0:       init_kind = CMD_PREA;
      3'd1, 3'd2: init_kind = CMD_REF;
      3'd3:       init_kind = CMD_MODE;
      default:    init_kind = CMD_NOP;
    endcase

  // REFRESH TIMER
  // Counted from the REFRESH in stage s1, so the request clears one cycle
  // after the command is decided, which the stall rule below covers. The
  // request is only served once the power-up is done, and the power-up
  // REFRESH commands restart the count.
  logic [9:0] refresh_count;
  logic       refresh_due;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else if (dr_kind == CMD_REF) begin
      refresh_count <= '0;
      refresh_due   <= 1'b0;
    end else begin
      if (refresh_count != '1) refresh_count <= refresh_count + 10'd1;
      refresh_due <= refresh_count >= 10'(REFRESH_CYCLES - 1);
    end

  // ARM AND DISARM
  // An arm waits until no write burst is picked, planned or running, so
  // that every word after it is counted from the start of its region. No
  // write burst is picked while the arm waits, which keeps the registered
  // decision to apply it valid.
  logic arm_pending, armed, writes_pending, apply_arm;
  logic       pick_valid;
  logic [1:0] pick_hold;
  logic [1:0] pick_port, next_port, pick_choice;

  assign writes_pending = (plan.valid && plan.write) || (nxt.valid && nxt.write)
                          || (cur.valid && cur.write) || dr_kind == CMD_WRITE
                          || (pick_valid && pick_port != 2'(READOUT));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) apply_arm <= 1'b0;
    else        apply_arm <= arm_pending && init_done && !writes_pending && !apply_arm && !disarm;

  // OFFERS
  // Each port offers its next burst from registered state, in two stages:
  // the words it could give and the room to the page end first, then the
  // burst length. A port that was just picked offers again only once its
  // accounting has passed through both stages.
  logic [3:0]       offer_valid;
  logic [3:0][6:0]  offer_length;
  logic [3:0][23:0] offer_address;
  logic [3:0][1:0]  offer_epoch;
  logic [2:0]       offer_wraps;           // the burst ends the region
  logic             read_urgent;

  logic [2:0][11:0]     planned;
  logic [2:0][23:0]     plan_address;
  logic [23:0]          read_address;
  logic [READ_BITS-1:0] read_planned, read_pushed, read_pushed_last;
  logic [READ_BITS-1:0] read_held;

  logic [3:0]       ready_a;               // port may be planned
  logic [3:0][11:0] words_a;               // words to write, or prefetch room
  logic [3:0][9:0]  page_left_a;
  logic [3:0][23:0] address_a;
  logic [3:0][1:0]  epoch_a;
  logic [2:0]       last_page_a;

  // Words in the prefetch or on their way, counting the host's reads only
  // once they are seen on this side
  assign read_held = read_planned - (read_pushed_last - READ_BITS'(read_level));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ready_a     <= '0;
      words_a     <= '0;
      page_left_a <= '0;
      address_a   <= '0;
      epoch_a     <= '0;
      last_page_a <= '0;
      read_urgent <= 1'b0;
    end else begin
      epoch_a <= port_epoch;
      for (int p = 0; p < STREAMS; p++) begin
        ready_a[p]     <= stream_active[p] && init_done && !arm_pending;
        words_a[p]     <= stream_committed[p] - planned[p];
        page_left_a[p] <= 10'd512 - 10'(plan_address[p][8:0]);
        address_a[p]   <= plan_address[p];
        last_page_a[p] <= plan_address[p][23:9] == last_page(p);
      end
      ready_a[READOUT]     <= read_active && init_done;
      words_a[READOUT]     <= 12'(PREFETCH_DEPTH - 2) - 12'(read_held);
      page_left_a[READOUT] <= 10'd512 - 10'(read_address[8:0]);
      address_a[READOUT]   <= read_address;
      read_urgent          <= read_active && read_held == '0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      offer_valid   <= '0;
      offer_length  <= '0;
      offer_address <= '0;
      offer_epoch   <= '0;
      offer_wraps   <= '0;
    end else begin
      // The three comparisons run side by side
      for (int p = 0; p < 4; p++) begin
        logic page_first;
        page_first = 12'(page_left_a[p]) <= words_a[p] && 12'(page_left_a[p]) <= burst_cap(p);
        offer_length[p] <= page_first ? 7'(page_left_a[p]) :
                           words_a[p] < burst_cap(p) ? 7'(words_a[p]) : 7'(burst_cap(p));
        offer_valid[p]  <= ready_a[p] && (p == READOUT ? words_a[p] >= 12'd8 : words_a[p] != '0);
        if (p < STREAMS) offer_wraps[p] <= last_page_a[p] && page_first;
      end
      offer_address <= address_a;
      offer_epoch   <= epoch_a;
    end

  // PLANNER
  // A port is picked in one cycle and its burst loaded in the next. The
  // readout port goes first whenever its prefetch holds nothing, so that a
  // register read waits for at most two bursts.
  logic transfer;

  logic [3:0] pickable;

  assign pickable = offer_valid & {1'b1, {STREAMS{!arm_pending}}};

  always_comb begin
    pick_choice = next_port;
    for (int i = 3; i >= 0; i--)
      if (pickable[2'(next_port + 2'(i))]) pick_choice = 2'(next_port + 2'(i));
    if (pickable[READOUT] && read_urgent) pick_choice = 2'(READOUT);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_hold  <= '0;
      pick_port  <= '0;
    end else begin
      pick_hold  <= {pick_hold[0], pick_valid};
      pick_valid <= !pick_valid && pick_hold == '0 && !plan.valid && |pickable;
      pick_port  <= pick_choice;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      plan         <= '0;
      next_port    <= '0;
      planned      <= '0;
      plan_address <= {region_base(2), region_base(1), region_base(0)};
      read_address <= '0;
      read_planned <= '0;
    end else begin
      if (transfer) plan.valid <= 1'b0;

      if (pick_valid && offer_valid[pick_port]) begin
        plan.valid <= 1'b1;
        plan.port  <= pick_port;
        plan.write <= pick_port != 2'(READOUT);
        // Consecutive pages go to consecutive banks. Address bits 22 and 20
        // turn the bank too, so the three regions start in banks 0, 2 and 3.
        plan.bank  <= offer_address[pick_port][10:9]
                      ^ {offer_address[pick_port][22], offer_address[pick_port][20]};
        plan.row   <= offer_address[pick_port][23:11];
        plan.col   <= offer_address[pick_port][8:0];
        plan.left  <= offer_length[pick_port];
        plan.epoch <= offer_epoch[pick_port];
        next_port  <= pick_port + 2'd1;
      end

      for (int p = 0; p < STREAMS; p++) begin
        if (pick_valid && offer_valid[pick_port] && int'(pick_port) == p) begin
          planned[p] <= planned[p] + 12'(offer_length[p]);
          if (offer_wraps[p]) plan_address[p] <= region_base(p);
          else                plan_address[p] <= plan_address[p] + 24'(offer_length[p]);
        end
        if (!stream_active[p]) planned[p] <= '0;
        if (apply_arm) plan_address[p] <= region_base(p);
      end

      if (!read_active) begin
        read_address <= read_start;
        read_planned <= '0;
      end else if (pick_valid && offer_valid[READOUT] && pick_port == 2'(READOUT)) begin
        read_address <= read_address + 24'(offer_length[READOUT]);
        read_planned <= read_planned + READ_BITS'(offer_length[READOUT]);
      end
    end

  // BANK STATE AFTER THE COMMAND IN S1
  logic [3:0]      bank_open_next;
  logic [3:0][2:0] col_wait_next, pre_wait_next, act_wait_next;
  logic [2:0]      block_wait_next, turn_wait_next;
  burst_t          s1_burst;

  assign s1_burst = dr_slot ? nxt : cur;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic activate;
      activate = dr_kind == CMD_ACT && dr_bank == 2'(b);
      col_wait_next[b] = wait_next(col_wait[b], activate ? LOAD_RCD : 3'd0);
      pre_wait_next[b] = wait_next(pre_wait[b], activate ? LOAD_RAS : 3'd0);
      act_wait_next[b] = wait_next(act_wait[b], activate || dr_kind == CMD_REF ? LOAD_RC :
                                                closes(dr_kind, dr_bank, 2'(b)) ? LOAD_RP : 3'd0);
      bank_open_next[b] = activate || (bank_open[b] && !closes(dr_kind, dr_bank, 2'(b)));
    end
    block_wait_next = wait_next(block_wait, dr_kind == CMD_REF ? LOAD_RC : 3'd0);
    turn_wait_next  = wait_next(turn_wait, dr_kind == CMD_READ ? LOAD_TURN : 3'd0);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bank_open  <= '0;
      open_row   <= '0;
      col_wait   <= '0;
      pre_wait   <= '0;
      act_wait   <= '0;
      block_wait <= '0;
      turn_wait  <= '0;
    end else begin
      bank_open  <= bank_open_next;
      col_wait   <= col_wait_next;
      pre_wait   <= pre_wait_next;
      act_wait   <= act_wait_next;
      block_wait <= block_wait_next;
      turn_wait  <= turn_wait_next;
      if (dr_kind == CMD_ACT) open_row[dr_bank] <= s1_burst.row;
    end

  // BURST SLOTS
  // The current burst is done once its last column is decided. Its place
  // goes to the next burst at once, and a decision for the next burst made
  // in that cycle is carried into s1 as one for the current burst.
  logic cur_more, flip, plan_hit, rows_equal;
  logic cur_hit_next, nxt_hit_next;
  logic [1:0] cur_bank_next, nxt_bank_next;
  logic [6:0] cur_left_next;

  // A column in s1 always belongs to the current burst, because a column of
  // the next burst is only decided in the cycle that makes it current
  assign cur_more = cur.valid && !(cur_left_zero || (cur_left_one && dr_column));
  assign flip     = !cur_more;

  // A burst is placed only while no bank changes in s1, so that the bank
  // registers are up to date for its hit flag
  assign transfer   = plan.valid && (!nxt.valid || flip) && !dr_opens;
  assign plan_hit   = bank_open[plan.bank] && open_row[plan.bank] == plan.row;
  assign rows_equal = cur.row == nxt.row;

  always_comb begin
    cur_hit_next = cur_hit;
    nxt_hit_next = nxt_hit;
    if (dr_kind == CMD_ACT) begin
      if (dr_bank == cur.bank) cur_hit_next = !dr_slot || rows_equal;
      if (dr_bank == nxt.bank) nxt_hit_next = dr_slot || rows_equal;
    end else begin
      if (closes(dr_kind, dr_bank, cur.bank)) cur_hit_next = 1'b0;
      if (closes(dr_kind, dr_bank, nxt.bank)) nxt_hit_next = 1'b0;
    end

    cur_left_next = flip ? nxt.left : cur.left - 7'(dr_column);
    cur_bank_next = flip ? nxt.bank : cur.bank;
    nxt_bank_next = transfer ? plan.bank : nxt.bank;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cur           <= '0;
      nxt           <= '0;
      cur_hit       <= 1'b0;
      nxt_hit       <= 1'b0;
      cur_left_zero <= 1'b1;
      cur_left_one  <= 1'b0;
    end else begin
      if (flip) begin
        cur     <= nxt;
        cur_hit <= nxt_hit_next;
        nxt     <= transfer ? plan : '0;
        nxt_hit <= transfer && plan_hit;
      end else begin
        cur.left <= cur_left_next;
        cur.col  <= cur.col + 9'(dr_column);
        cur_hit  <= cur_hit_next;
        if (transfer) begin
          nxt     <= plan;
          nxt_hit <= plan_hit;
        end else begin
          nxt_hit <= nxt_hit_next;
        end
      end
      cur_left_zero <= cur_left_next == '0;
      cur_left_one  <= cur_left_next == 7'd1;
    end

  // BANK LOOKUPS FOR THE NEXT CYCLE
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      {cur_bank_open, cur_col_ok, cur_pre_ok, cur_act_ok} <= '0;
      {nxt_bank_open, nxt_col_ok, nxt_pre_ok, nxt_act_ok} <= '0;
      {any_open, all_pre_ok, all_act_ok, block_free, turn_free} <= '0;
    end else begin
      cur_bank_open <= bank_open_next[cur_bank_next];
      cur_col_ok    <= col_wait_next[cur_bank_next] == '0;
      cur_pre_ok    <= pre_wait_next[cur_bank_next] == '0;
      cur_act_ok    <= act_wait_next[cur_bank_next] == '0;
      nxt_bank_open <= bank_open_next[nxt_bank_next];
      nxt_col_ok    <= col_wait_next[nxt_bank_next] == '0;
      nxt_pre_ok    <= pre_wait_next[nxt_bank_next] == '0;
      nxt_act_ok    <= act_wait_next[nxt_bank_next] == '0;
      any_open      <= |bank_open_next;
      all_pre_ok    <= 1'b1;
      all_act_ok    <= 1'b1;
      for (int b = 0; b < 4; b++) begin
        if (bank_open_next[b] && pre_wait_next[b] != '0) all_pre_ok <= 1'b0;
        if (act_wait_next[b] != '0) all_act_ok <= 1'b0;
      end
      block_free <= block_wait_next == '0;
      turn_free  <= turn_wait_next == '0;
    end

  // DECISION
  // Refresh goes first and pauses the current burst. Opening the next
  // burst's bank goes ahead of columns of the current one, which costs at
  // most two column slots and hides the row change.
  logic free, open_free, write_free;
  logic cur_open, nxt_open, cur_column, nxt_column;
  logic cur_masked, nxt_masked;

  assign free       = block_free && !dr_stall;
  assign open_free  = free && !dr_opens;
  assign write_free = turn_free && !dr_read;

  assign cur_open = cur_more && !cur_hit
                    && (cur_bank_open ? cur_pre_ok && !(dr_column && dr_bank == cur.bank) : cur_act_ok);
  assign nxt_open = nxt.valid && !nxt_hit && (!cur_more || nxt.bank != cur.bank)
                    && (nxt_bank_open ? nxt_pre_ok && !(dr_column && dr_bank == nxt.bank) : nxt_act_ok);
  assign cur_column = cur_more && cur_hit && cur_col_ok && !closes(dr_kind, dr_bank, cur.bank)
                      && (!cur.write || write_free);
  assign nxt_column = nxt.valid && !cur_more && nxt_hit && nxt_col_ok
                      && !closes(dr_kind, dr_bank, nxt.bank) && (!nxt.write || write_free);

  assign cur_masked = cur.write && (!port_active[cur.port] || cur.epoch != port_epoch[cur.port]);
  assign nxt_masked = nxt.write && (!port_active[nxt.port] || nxt.epoch != port_epoch[nxt.port]);

  // One of these is taken in a cycle, at most
  logic take_init, take_prea, take_ref, take_cur_open, take_nxt_open, take_cur_column, take_nxt_column;
  logic normal;
  logic [2:0] cur_pop, nxt_pop;

  assign normal          = init_done && !refresh_due;
  assign take_init       = !init_done && init_fire;
  assign take_prea       = init_done && refresh_due && any_open && all_pre_ok && open_free && !dr_column;
  assign take_ref        = init_done && refresh_due && !any_open && all_act_ok && open_free;
  assign take_cur_open   = normal && open_free && cur_open;
  assign take_nxt_open   = normal && open_free && nxt_open && !cur_open;
  assign take_cur_column = normal && free && cur_column && !(open_free && nxt_open);
  assign take_nxt_column = normal && free && nxt_column && !(open_free && (cur_open || nxt_open));

  for (genvar p = 0; p < STREAMS; p++) begin : g_slot_pop
    assign cur_pop[p] = cur.write && !cur_masked && cur.port == 2'(p);
    assign nxt_pop[p] = nxt.write && !nxt_masked && nxt.port == 2'(p);
  end

  always_comb begin
    d_kind = CMD_NOP;
    if (take_init)       d_kind = init_kind;
    if (take_prea)       d_kind = CMD_PREA;
    if (take_ref)        d_kind = CMD_REF;
    if (take_cur_open)   d_kind = cur_bank_open ? CMD_PRE : CMD_ACT;
    if (take_nxt_open)   d_kind = nxt_bank_open ? CMD_PRE : CMD_ACT;
    if (take_cur_column) d_kind = cur.write ? CMD_WRITE : CMD_READ;
    if (take_nxt_column) d_kind = nxt.write ? CMD_WRITE : CMD_READ;

    d_slot   = take_nxt_open || take_nxt_column;
    d_bank   = d_slot ? nxt.bank : cur.bank;
    d_masked = d_slot ? nxt_masked : cur_masked;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      dr_kind   <= CMD_NOP;
      dr_slot   <= 1'b0;
      dr_bank   <= '0;
      dr_masked <= 1'b0;
      dr_port   <= '0;
      dr_pop    <= '0;
      dr_column <= 1'b0;
      dr_opens  <= 1'b0;
      dr_stall  <= 1'b0;
      dr_read   <= 1'b0;
    end else begin
      dr_kind   <= d_kind;
      dr_slot   <= d_slot && !flip;
      dr_bank   <= d_bank;
      dr_masked <= d_masked;
      dr_port   <= d_slot ? nxt.port : cur.port;
      dr_pop    <= (take_cur_column ? cur_pop : '0) | (take_nxt_column ? nxt_pop : '0);
      dr_column <= take_cur_column || take_nxt_column;
      dr_opens  <= take_prea || take_cur_open || take_nxt_open || (take_init && init_kind == CMD_PREA);
      dr_stall  <= take_ref || (take_init && init_kind != CMD_PREA);
      dr_read   <= (take_cur_column && !cur.write) || (take_nxt_column && !nxt.write);
    end

  // STAGE S1, COMMAND PINS AND WRITE POPS
  logic       write_valid;
  logic [1:0] write_port;
  logic [3:0] head_valid;

  assign head_valid  = {1'b0, stream_valid};
  assign write_port  = dr_port;
  assign write_valid = dr_kind == CMD_WRITE && !dr_masked && head_valid[write_port];
  assign stream_pop  = dr_pop & stream_valid;

  // STAGE S2
  // The buffer heads come straight from block RAM outputs, so they are
  // registered as they are and only chosen in the next stage
  logic [2:0][63:0] entry_held;
  logic             low_held, write_held;
  logic [1:0]       port_held;
  logic             s2_cke, s2_cs_n, s2_ras_n, s2_cas_n, s2_we_n;
  logic [1:0]       s2_ba;
  logic [12:0]      s2_a;
  logic [3:0]       s2_dqm;

  always_ff @(posedge clk)
    entry_held <= stream_entry;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      s2_kind    <= CMD_NOP;
      s2_cke     <= 1'b0;
      s2_cs_n    <= 1'b1;
      s2_ras_n   <= 1'b1;
      s2_cas_n   <= 1'b1;
      s2_we_n    <= 1'b1;
      s2_ba      <= '0;
      s2_a       <= '0;
      s2_dqm     <= 4'hF;
      low_held   <= 1'b0;
      write_held <= 1'b0;
      port_held  <= '0;
    end else begin
      s2_kind    <= dr_kind;
      s2_cke     <= 1'b1;
      s2_cs_n    <= 1'b0;
      s2_ba      <= dr_bank;
      low_held   <= stream_low[write_port[1] ? 2'd2 : write_port];
      write_held <= write_valid;
      port_held  <= write_port;

      case (dr_kind)
        CMD_ACT:   {s2_ras_n, s2_cas_n, s2_we_n} <= 3'b011;
        CMD_READ:  {s2_ras_n, s2_cas_n, s2_we_n} <= 3'b101;
        CMD_WRITE: {s2_ras_n, s2_cas_n, s2_we_n} <= 3'b100;
        CMD_PRE,
        CMD_PREA:  {s2_ras_n, s2_cas_n, s2_we_n} <= 3'b010;
        CMD_REF:   {s2_ras_n, s2_cas_n, s2_we_n} <= 3'b001;
        CMD_MODE:  {s2_ras_n, s2_cas_n, s2_we_n} <= 3'b000;
        default:   {s2_ras_n, s2_cas_n, s2_we_n} <= 3'b111;
      endcase

      case (dr_kind)
        CMD_ACT:             s2_a <= s1_burst.row;
        CMD_READ, CMD_WRITE: s2_a <= 13'(s1_burst.col);
        CMD_PREA:            s2_a <= 13'h0400;
        CMD_MODE:            s2_a <= MODE_WORD;
        default:             s2_a <= '0;
      endcase

      // The byte masks gate read data two cycles after they are sampled,
      // so they are low in the cycle after every READ
      s2_dqm <= write_valid || s2_kind == CMD_READ ? 4'h0 : 4'hF;
    end

  // STAGE S3, TO THE PIN CELLS
  logic [63:0] entry_chosen;

  assign entry_chosen = entry_held[port_held[1] ? 2'd2 : port_held];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      cmd_cke   <= 1'b0;
      cmd_cs_n  <= 1'b1;
      cmd_ras_n <= 1'b1;
      cmd_cas_n <= 1'b1;
      cmd_we_n  <= 1'b1;
      cmd_ba    <= '0;
      cmd_a     <= '0;
      cmd_dqm   <= 4'hF;
      dq_out    <= '0;
      dq_oe     <= 1'b0;
    end else begin
      {cmd_cke, cmd_cs_n, cmd_ras_n, cmd_cas_n, cmd_we_n} <= {s2_cke, s2_cs_n, s2_ras_n, s2_cas_n, s2_we_n};
      cmd_ba  <= s2_ba;
      cmd_a   <= s2_a;
      cmd_dqm <= s2_dqm;
      dq_out  <= low_held ? entry_chosen[31:0] : entry_chosen[63:32];
      dq_oe   <= write_held;
    end

  // POINTERS AND COUNTERS
  // The tallies stop at all ones, seen as the carry out of their increment
  logic [2:0][23:0] write_offset;
  logic [2:0]       wrapped;
  logic [32:0]      armed_next, busy_next, words_next;

  // The WRITEs of a stream take the words of its ring in order from the
  // arm on, so the offset of a WRITE is its address less the region base.
  // Every base is a multiple of 2^20, so only bits 23:20 are subtracted.
  // The address of the WRITE in s1 is registered first (stage s2), so that
  // the slot choice of s1 and the 24-bit increment fall in different
  // cycles. One incrementer serves the three pointers.
  logic        wp_valid;                   // a WRITE is in s2
  logic [1:0]  wp_port;
  logic [23:0] wp_address;
  logic [23:0] write_next;
  logic [3:0]  write_high;                 // address bits 23:20 less the base
  logic        write_last;                 // the last word of the region

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      wp_valid   <= 1'b0;
      wp_port    <= '0;
      wp_address <= '0;
    end else begin
      wp_valid   <= dr_kind == CMD_WRITE;
      wp_port    <= write_port;
      wp_address <= {s1_burst.row, s1_burst.bank ^ {s1_burst.row[11], s1_burst.row[9]}, s1_burst.col};
    end

  assign write_high = wp_address[23:20] - region_base(int'(wp_port))[23:20];
  assign write_last = wp_address == region_base(int'(wp_port)) + region_size(int'(wp_port)) - 24'd1;
  assign write_next = write_last ? '0 : {write_high, wp_address[19:0]} + 24'd1;

  assign armed_next = 33'(armed_cycles) + 33'd1;
  assign busy_next  = 33'(busy_cycles) + 33'd1;
  assign words_next = 33'(write_words) + 33'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      arm_pending  <= 1'b0;
      armed        <= 1'b0;
      enabled      <= 1'b0;
      write_offset <= '0;
      wrapped      <= '0;
      write_words  <= '0;
      busy_cycles  <= '0;
      armed_cycles <= '0;
    end else begin
      if (armed) begin
        if (!armed_next[32]) armed_cycles <= armed_next[31:0];
        if (dr_kind != CMD_NOP && !busy_next[32]) busy_cycles <= busy_next[31:0];
        if (write_valid && !words_next[32]) write_words <= words_next[31:0];
      end

      // A WRITE in s2 never meets apply_arm: the arm is applied only in the
      // cycle after one with no WRITE in s1
      if (wp_valid)
        for (int p = 0; p < STREAMS; p++)
          if (wp_port == 2'(p)) begin
            write_offset[p] <= write_next;
            if (write_last) wrapped[p] <= 1'b1;
          end

      if (arm) arm_pending <= 1'b1;

      if (apply_arm) begin
        arm_pending  <= 1'b0;
        armed        <= 1'b1;
        enabled      <= 1'b1;
        write_offset <= '0;
        wrapped      <= '0;
        write_words  <= '0;
        busy_cycles  <= '0;
        armed_cycles <= '0;
      end

      if (disarm) begin
        arm_pending <= 1'b0;
        enabled     <= 1'b0;
      end
    end

  for (genvar p = 0; p < STREAMS; p++) begin : g_pointer
    assign pointer[p] = {wrapped[p], write_offset[p]};
  end

  // READ RETURN
  logic [READ_DELAY-1:0]      tag_valid;
  logic [READ_DELAY-1:0][1:0] tag_epoch;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      tag_valid        <= '0;
      tag_epoch        <= '0;
      read_pushed      <= '0;
      read_pushed_last <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_DELAY-2:0], dr_kind == CMD_READ};
      tag_epoch <= {tag_epoch[READ_DELAY-2:0], s1_burst.epoch};
      read_pushed_last <= read_pushed;
      if (!read_active)   read_pushed <= '0;
      else if (read_push) read_pushed <= read_pushed + 8'd1;
    end

  assign read_push = tag_valid[READ_DELAY-1] && tag_epoch[READ_DELAY-1] == port_epoch[READOUT]
                     && read_active;
  assign read_word = dq_in;

  logic unused;
  assign unused = ^{s1_burst.valid, s1_burst.port, s1_burst.write, s1_burst.left};

  // IDLE
  // Held for 16 cycles, so that a word on its way through the buffer
  // pointers is seen before idle is reported
  logic [4:0] idle_count;
  logic       idle_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      idle_now   <= 1'b0;
      idle_count <= '0;
      idle       <= 1'b0;
    end else begin
      idle_now <= !writes_pending && s2_kind != CMD_WRITE && !write_held && stream_valid == '0
                  && words_a[0] == '0 && words_a[1] == '0 && words_a[2] == '0;
      idle_count <= !idle_now ? 5'd0 : idle_count == 5'd16 ? idle_count : idle_count + 5'd1;
      idle       <= idle_now && idle_count == 5'd16;
    end

endmodule
