// Shell registers of the prototype, on the core clock.
module host_shell_regs #(
  parameter int CLIENTS      = 8,
  parameter int COUNTERS     = 8,      // per client port
  parameter int STATUS_WORDS = 8,      // line training status words, at most 16
  parameter int TALLY_BITS   = 6
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // ACCESS
  input  logic                                 shell_req,
  input  logic                                 shell_we,
  input  logic [11:0]                          shell_addr,
  input  logic [31:0]                          shell_wdata,
  output logic                                 shell_ack,
  output logic [31:0]                          shell_rdata,
  input  logic                                 err_timeout,
  input  logic                                 err_in_reset,

  // EXTERNAL SHELL BLOCKS, 0xF020 TO 0xF03F AND 0xF200 TO 0xF2FF
  output logic                                 ext_req,
  output logic                                 ext_we,
  output logic [11:0]                          ext_addr,
  output logic [31:0]                          ext_wdata,
  input  logic                                 ext_ack,
  input  logic [31:0]                          ext_rdata,

  // STATUS IN, ANY DOMAIN
  input  logic [1:0]                           pll_lock,
  input  logic [CLIENTS-1:0]                   rx_clock_ok,
  input  logic [STATUS_WORDS*32-1:0]           line_status,

  // MAC EVENT TALLIES, CORE DOMAIN
  input  logic [CLIENTS*COUNTERS*TALLY_BITS-1:0] mac_tally,

  // SOFT RESETS, CORE DOMAIN
  output logic [31:0]                          soft_reset,
  output logic                                 soft_pulse      // subsystem reset pulse
);

  localparam logic [31:0] IDENT   = 32'h5053_5831;   // "PSX1"
  localparam logic [31:0] VERSION = 32'h0001_0000;

  // STATUS SYNCHRONIZERS
  // Each bit is synchronized alone. A multi-bit field in a line status word
  // must be held still by its source for at least four core cycles.
  localparam int STATUS_BITS = 2 + CLIENTS + STATUS_WORDS*32;

  logic [STATUS_BITS-1:0] status_meta, status_sync;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {status_sync, status_meta} <= '0;
    else        {status_sync, status_meta} <= {status_meta, line_status, rx_clock_ok, pll_lock};

  logic [1:0]         pll_lock_sync;
  logic [CLIENTS-1:0] rx_clock_ok_sync;

  assign pll_lock_sync    = status_sync[1:0];
  assign rx_clock_ok_sync = status_sync[2 +: CLIENTS];

  logic [31:0] status_word [16];

  for (genvar i = 0; i < 16; i++) begin : g_status
    if (i < STATUS_WORDS) begin : g_used
      assign status_word[i] = status_sync[2 + CLIENTS + 32*i +: 32];
    end else begin : g_empty
      assign status_word[i] = '0;
    end
  end

  // COUNTER SWEEP
  // The 32-bit MAC counters sit in one block RAM. A sweep visits one counter
  // per cycle and adds what its tally has moved since the last visit, so a
  // tally must move by less than 2^TALLY_BITS in one sweep of SLOTS cycles.
  // A slot is read in the first stage and written back in the fifth, and
  // the next read of the same slot is a whole sweep later.
  localparam int SLOTS     = CLIENTS * COUNTERS;
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam int PICK_BITS = $clog2(COUNTERS);

  logic [SLOT_BITS-1:0]  read_slot;
  logic [TALLY_BITS-1:0] tally_word [SLOTS];

  if (SLOTS != 2**SLOT_BITS || COUNTERS != 2**PICK_BITS) begin : g_check
    $error("CLIENTS and COUNTERS must be powers of two");
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_tally
    assign tally_word[i] = mac_tally[TALLY_BITS*i +: TALLY_BITS];
  end

  // Read the count, pick the counter in each port
  logic [31:0]           entry;
  logic [SLOT_BITS-1:0]  pick_slot;
  logic                  pick_valid;
  logic [TALLY_BITS-1:0] port_tally [CLIENTS];

  always_ff @(posedge clk)
    for (int c = 0; c < CLIENTS; c++)
      port_tally[c] <= tally_word[COUNTERS*c + int'(read_slot[PICK_BITS-1:0])];

  // Pick the port
  logic [31:0]           select_entry;
  logic [SLOT_BITS-1:0]  select_slot;
  logic                  select_valid;
  logic [TALLY_BITS-1:0] tally_now;

  always_ff @(posedge clk) begin
    select_entry <= entry;
    tally_now    <= port_tally[pick_slot[SLOT_BITS-1:PICK_BITS]];
  end

  // Tally difference
  // A visit adds the tally's move modulo 2^TALLY_BITS, so the low bits of a
  // count equal the tally of its last visit and no copy of the tally is
  // stored. A cleared count stands for a tally of zero.
  logic [31:0]           delta_count;
  logic [TALLY_BITS-1:0] tally_delta;
  logic [SLOT_BITS-1:0]  delta_slot;
  logic                  delta_valid;

  always_ff @(posedge clk) begin
    delta_count <= select_entry;
    tally_delta <= tally_now - select_entry[TALLY_BITS-1:0];
  end

  // New count
  logic [31:0]           count_next;
  logic [SLOT_BITS-1:0]  write_slot;
  logic                  write_valid, clearing;

  always_ff @(posedge clk)
    count_next <= delta_count + 32'(tally_delta);

  // Write back
  // The write slot trails the read slot by four, so the two ports never
  // meet and the block RAM needs no read-during-write logic.
  (* ram_style = "block", no_rw_check *) logic [31:0] counter_mem [SLOTS];

  always_ff @(posedge clk) begin
    if (write_valid) counter_mem[write_slot] <= clearing ? '0 : count_next;
    entry <= counter_mem[read_slot];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (write_valid && write_slot == read_slot)
      $fatal(1, "%m: counter slot %0d read and written in one cycle", read_slot);
`endif

  // The first sweep after reset clears the memory
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_slot    <= '0;
      pick_slot    <= '0;
      select_slot  <= '0;
      delta_slot   <= '0;
      write_slot   <= '0;
      pick_valid   <= 1'b0;
      select_valid <= 1'b0;
      delta_valid  <= 1'b0;
      write_valid  <= 1'b0;
      clearing     <= 1'b1;
    end else begin
      read_slot    <= read_slot + 1'b1;
      pick_slot    <= read_slot;
      select_slot  <= pick_slot;
      delta_slot   <= select_slot;
      write_slot   <= delta_slot;
      pick_valid   <= 1'b1;
      select_valid <= pick_valid;
      delta_valid  <= select_valid;
      write_valid  <= delta_valid;
      if (write_valid && write_slot == SLOT_BITS'(SLOTS - 1)) clearing <= 1'b0;
    end

  // WRITABLE REGISTERS
  logic [31:0] scratch;
  logic [1:0]  errors;                     // only two flags exist

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      scratch    <= '0;
      soft_reset <= '0;
      errors     <= '0;
    end else begin
      if (shell_req && shell_we) begin
        case (shell_addr)
          12'h002: scratch    <= shell_wdata;
          12'h004: soft_reset <= shell_wdata;
          12'h005: errors     <= errors & ~shell_wdata[1:0];  // write one to clear
          default: ;
        endcase
      end

      // A new error wins over a clear in the same cycle
      if (err_timeout)  errors[0] <= 1'b1;
      if (err_in_reset) errors[1] <= 1'b1;
    end

  // SUBSYSTEM RESET PULSE
  // The pulse flag is a flop of its own, so that no count decode reaches
  // an asynchronous reset.
  logic [15:0] pulse_left;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pulse_left <= '0;
      soft_pulse <= 1'b0;
    end else if (shell_req && shell_we && shell_addr == 12'h006) begin
      pulse_left <= shell_wdata[15:0];
      soft_pulse <= shell_wdata[15:0] != '0;
    end else if (pulse_left != '0) begin
      pulse_left <= pulse_left - 1'b1;
      soft_pulse <= pulse_left != 16'd1;
    end

  // EXTERNAL BLOCKS
  // These answer in their own time, and their ack is passed on one cycle later
  logic is_external;

  assign is_external = shell_addr[11:5] == 7'h01 || shell_addr[11:8] == 4'h2;
  assign ext_req     = shell_req && is_external;
  assign ext_we      = shell_we;
  assign ext_addr    = shell_addr;
  assign ext_wdata   = shell_wdata;

  // READ
  // A counter read waits for the write-back stage to pass its slot
  logic                 counter_wait;
  logic [SLOT_BITS-1:0] counter_slot;
  logic                 is_counter;

  assign is_counter = shell_addr[11:8] == 4'h1 && int'(shell_addr[7:0]) < 16 * CLIENTS
                      && int'(shell_addr[3:0]) < COUNTERS;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      shell_ack    <= 1'b0;
      shell_rdata  <= '0;
      counter_wait <= 1'b0;
      counter_slot <= '0;
    end else begin
      shell_ack <= 1'b0;

      if (shell_req && !is_external) begin
        if (is_counter && !shell_we) begin
          counter_wait <= 1'b1;
          counter_slot <= SLOT_BITS'(COUNTERS * int'(shell_addr[7:4]) + int'(shell_addr[3:0]));
        end else begin
          shell_ack   <= 1'b1;
          shell_rdata <= '0;
          casez (shell_addr)
            12'h000: shell_rdata <= IDENT;
            12'h001: shell_rdata <= VERSION;
            12'h002: shell_rdata <= scratch;
            12'h003: shell_rdata <= 32'({rx_clock_ok_sync, pll_lock_sync});
            12'h004: shell_rdata <= soft_reset;
            12'h005: shell_rdata <= 32'(errors);
            12'h006: shell_rdata <= 32'(pulse_left);
            12'h01?: shell_rdata <= status_word[shell_addr[3:0]];
            default: ;
          endcase
        end
      end

      if (ext_ack) begin
        shell_ack   <= 1'b1;
        shell_rdata <= ext_rdata;
      end

      if (counter_wait && write_valid && !clearing && write_slot == counter_slot) begin
        counter_wait <= 1'b0;
        shell_ack    <= 1'b1;
        shell_rdata  <= count_next;
      end
    end

endmodule
