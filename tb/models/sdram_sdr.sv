`timescale 1ps / 1ps
// SDR SDRAM, 64 MB as 4 banks of 8192 rows of 512 words of 32 bits.
module sdram_sdr (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  import "DPI-C" function void tb_sdram_command(input int command, input int bank, input int address,
                                                input longint now_ps);
  import "DPI-C" function void tb_sdram_error(input string text);
  import "DPI-C" function void tb_sdram_summary(input longint edges, input longint period_ps,
                                                input longint commands);

  // COMMAND CODES
  localparam int CMD_INHIBIT  = 0;
  localparam int CMD_NOP      = 1;
  localparam int CMD_ACTIVE   = 2;
  localparam int CMD_READ     = 3;
  localparam int CMD_WRITE    = 4;
  localparam int CMD_PRECHARGE = 5;
  localparam int CMD_REFRESH  = 6;
  localparam int CMD_MODE     = 7;
  localparam int CMD_BURST_STOP = 8;

  // STATE
  logic [31:0] memory [int];   // sparse, key {bank, row, column}
  logic [12:0] open_row [4];
  bit          row_open [4];
  int          cas_latency = 3;
  int          burst_length = 1;
  bit          mode_set = 1'b0;

  // Read data pipeline, index 0 leaves this cycle
  logic [31:0] read_pipe [8];
  bit          read_valid [8];
  int          burst_left = 0;
  int          burst_bank;
  int          burst_column;
  bit          burst_write;

  logic [31:0] dq_out;
  bit          dq_drive = 1'b0;
  assign dq = dq_drive ? dq_out : 32'hzzzz_zzzz;

  initial for (int i = 0; i < 8; i++) read_valid[i] = 1'b0;

  // CLOCK AND COMMAND TALLY
  longint edges = 0;
  longint commands = 0;
  longint last_edge = 0;
  longint period = 0;

  always @(posedge clk) begin
    period = longint'($time) - last_edge;
    last_edge = longint'($time);
    edges++;
  end

  final tb_sdram_summary(edges, period, commands);

  function automatic int key(input int bank, input int row, input int column);
    return (bank << 22) | (row << 9) | column;
  endfunction

  task automatic burst_step();
    int address;
    address = key(burst_bank, int'(open_row[burst_bank]), burst_column);
    if (burst_write) begin
      logic [31:0] old;
      old = memory.exists(address) ? memory[address] : 32'h0;
      for (int b = 0; b < 4; b++)
        if (!dqm[b]) old[8*b +: 8] = dq[8*b +: 8];
      memory[address] = old;
    end else begin
      read_pipe[cas_latency - 1] = memory.exists(address) ? memory[address] : 32'hDEAD_BEEF;
      read_valid[cas_latency - 1] = 1'b1;
    end
    burst_column = (burst_column & ~(burst_length - 1)) |
                   ((burst_column + 1) & (burst_length - 1));
    burst_left--;
  endtask

  always @(posedge clk) begin
    int command;
    // output stage
    for (int i = 0; i < 7; i++) begin
      read_pipe[i] = read_pipe[i + 1];
      read_valid[i] = read_valid[i + 1];
    end
    read_valid[7] = 1'b0;

    if (!cke) command = CMD_NOP;
    else if (cs_n) command = CMD_INHIBIT;
    else case ({ras_n, cas_n, we_n})
      3'b111: command = CMD_NOP;
      3'b011: command = CMD_ACTIVE;
      3'b101: command = CMD_READ;
      3'b100: command = CMD_WRITE;
      3'b010: command = CMD_PRECHARGE;
      3'b001: command = CMD_REFRESH;
      3'b000: command = CMD_MODE;
      default: command = CMD_BURST_STOP;
    endcase

    if (command != CMD_NOP && command != CMD_INHIBIT) begin
      commands++;
      tb_sdram_command(command, int'(ba), int'(a), longint'($time));
    end

    case (command)
      CMD_ACTIVE: begin
        if (row_open[ba]) tb_sdram_error("ACTIVE to an open bank");
        row_open[ba] = 1'b1;
        open_row[ba] = a;
      end
      CMD_READ, CMD_WRITE: begin
        if (!mode_set) tb_sdram_error("access before the mode register is set");
        if (!row_open[ba]) tb_sdram_error("access to a closed bank");
        burst_bank = int'(ba);
        burst_column = int'(a[8:0]);
        burst_write = command == CMD_WRITE;
        burst_left = burst_length;
        burst_step();
      end
      CMD_PRECHARGE: begin
        if (a[10]) for (int b = 0; b < 4; b++) row_open[b] = 1'b0;
        else row_open[ba] = 1'b0;
      end
      CMD_REFRESH: begin
        for (int b = 0; b < 4; b++)
          if (row_open[b]) tb_sdram_error("REFRESH with a bank open");
      end
      CMD_MODE: begin
        for (int b = 0; b < 4; b++)
          if (row_open[b]) tb_sdram_error("MODE with a bank open");
        cas_latency = int'(a[6:4]);
        if (cas_latency != 2 && cas_latency != 3) tb_sdram_error("CAS latency other than 2 or 3");
        burst_length = 1 << a[2:0];
        if (a[2:0] > 3) burst_length = 1;
        mode_set = 1'b1;
      end
      CMD_BURST_STOP: burst_left = 0;
      default: if (burst_left > 0) burst_step();
    endcase

    // Data out a little after the edge, as the device's access time
    dq_drive <= read_valid[0];
    dq_out   <= read_pipe[0];
  end

endmodule
