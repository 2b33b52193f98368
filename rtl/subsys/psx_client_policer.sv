// Lazy token-bucket policer with one entry per line-bound queue.
module psx_client_policer
  import psx_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic [8:0]       clear_index,     // index of the VLAN table clearing
  input  logic [1:0]       slot_tick,
  input  logic [1:0]       pol_swap_valid,
  input  logic [1:0][7:0]  pol_swap_service,
  input  logic [1:0][10:0] pol_swap_rate,

  input  logic             frame_start,     // first word taken
  input  logic             police_req,
  input  logic [8:0]       police_qid,
  input  logic [3:0]       police_count,
  output logic             police_done,
  output logic             police_pass,
  output logic [15:0]      police_seq,
  input  logic             frame_close,
  input  logic             frame_pay,

  input  logic             host_snap,
  input  logic             host_rate,
  input  logic [8:0]       host_qid,
  input  logic [10:0]      host_rate_value,
  input  logic [4:0]       host_burst_value, // containers, 0 for the default
  output logic             host_busy,
  output logic [10:0]      snap_rate,
  output logic [14:0]      snap_bucket,
  output logic [15:0]      snap_seq,

  output logic             quiet,           // idle with nothing pending
  output logic             init_busy,
  output logic             swap_overrun
);

  localparam logic [4:0]  BURST_MAX = 5'd26;      // depth 29952
  localparam logic [10:0] RATE_MAX  = 11'd1152;
  localparam int          SWEEP_GAP = 64;

  typedef enum logic [2:0] {
    OP_SWAP0, OP_SWAP1, OP_POLICE, OP_SNAP, OP_RATE, OP_SWEEP
  } op_t;

  typedef enum logic [2:0] {
    S_IDLE, S_INIT, S_READ, S_LOAD, S_MUL, S_SUM, S_WRITE, S_HOLD
  } state_t;

  state_t state;

  // SLOT COUNTERS
  logic [1:0][15:0] slot_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) slot_count <= '0;
    else
      for (int p = 0; p < 2; p++)
        if (slot_tick[p]) slot_count[p] <= slot_count[p] + 16'd1;

  // FRAME WINDOW
  // From its first word to its admission answer a frame owns the policer.
  // Swaps that arrive meanwhile wait, which keeps every stamp at or before
  // the slot count that the frame took.
  logic [1:0][15:0] frame_time;
  logic             frame_open;
  logic             police_pending;
  logic [3:0]       frame_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frame_time     <= '0;
      frame_open     <= 1'b0;
      police_pending <= 1'b0;
      frame_count    <= '0;
    end else begin
      if (frame_start) begin
        frame_time <= slot_count;
        frame_open <= 1'b1;
      end else if (frame_close) begin
        frame_open <= 1'b0;
      end
      if (police_req) begin
        police_pending <= 1'b1;
        frame_count    <= police_count;
      end else if (state == S_IDLE && police_pending) begin
        police_pending <= 1'b0;
      end
    end

  // SWAP HOLDING
  logic [1:0]       swap_pending;
  logic [1:0][7:0]  swap_service;
  logic [1:0][10:0] swap_rate;
  logic [1:0][15:0] swap_time;
  logic [1:0]       swap_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      swap_pending <= '0;
      swap_service <= '0;
      swap_rate    <= '0;
      swap_time    <= '0;
      swap_overrun <= 1'b0;
    end else begin
      swap_overrun <= 1'b0;
      for (int p = 0; p < 2; p++) begin
        if (swap_taken[p]) swap_pending[p] <= 1'b0;
        if (pol_swap_valid[p] && slot_tick[p]) begin
          if (swap_pending[p] && !swap_taken[p]) begin
            swap_overrun <= 1'b1;
          end else begin
            swap_pending[p] <= 1'b1;
            swap_service[p] <= pol_swap_service[p];
            swap_rate[p]    <= pol_swap_rate[p];
            swap_time[p]    <= slot_count[p];
          end
        end
      end
    end

  // ARBITER
  logic        host_pending;
  logic        host_is_rate;
  logic [8:0]  host_index;
  logic [10:0] host_new_rate;
  logic [4:0]  host_new_burst;
  logic [5:0]  sweep_timer;
  logic        sweep_due;
  logic [8:0]  sweep_index;
  op_t         next_op;
  logic        start_op;

  assign host_busy = host_pending;

  always_comb begin
    start_op = state == S_IDLE;
    next_op  = OP_SWEEP;
    if (police_pending)                   next_op = OP_POLICE;
    else if (frame_open)                  start_op = 1'b0;
    else if (swap_pending[0])             next_op = OP_SWAP0;
    else if (swap_pending[1])             next_op = OP_SWAP1;
    else if (host_pending && host_is_rate) next_op = OP_RATE;
    else if (host_pending)                next_op = OP_SNAP;
    else if (!sweep_due)                  start_op = 1'b0;
  end

  assign swap_taken[0] = start_op && next_op == OP_SWAP0;
  assign swap_taken[1] = start_op && next_op == OP_SWAP1;
  assign quiet         = state == S_IDLE && !start_op && !frame_open;

  // OPERANDS
  // The counter value is picked per line port first and then by the port of
  // the chosen entry, which is the same as picking it per request.
  logic [8:0]       next_qid;
  logic [1:0][15:0] port_time;

  always_comb begin
    if (police_pending)       next_qid = police_qid;
    else if (swap_pending[0]) next_qid = {1'b0, swap_service[0]};
    else if (swap_pending[1]) next_qid = {1'b1, swap_service[1]};
    else if (host_pending)    next_qid = host_index;
    else                      next_qid = sweep_index;
    for (int p = 0; p < 2; p++)
      if (police_pending)       port_time[p] = frame_time[p];
      else if (swap_pending[p]) port_time[p] = swap_time[p];
      else                      port_time[p] = slot_count[p];
  end

  // ENGINE
  // 1152 units a container
  function automatic logic [14:0] depth_of(input logic [4:0] burst);
    return {burst, 10'd0} + {3'd0, burst, 7'd0};
  endfunction

  op_t         op;
  logic [8:0]  op_qid;
  logic [15:0] op_time;
  logic [10:0] op_rate;

  logic [10:0] entry_rate;
  logic [4:0]  entry_burst;
  logic [14:0] entry_depth;
  logic [15:0] entry_seq;
  logic [15:0] elapsed;
  logic [26:0] gain;
  logic [15:0] gain_total;        // the read port holds its entry until the next op
  logic [14:0] bucket_now;
  logic [7:0]  frame_cost;        // in units of 128
  logic [15:0] bucket_paid;
  logic [10:0] rate_capped;
  logic [4:0]  burst_given;
  logic [14:0] write_depth;

  logic [10:0] write_rate;
  logic [4:0]  write_burst;
  logic [14:0] write_bucket;
  logic [15:0] write_seq;
  logic        ram_wr_en;
  logic [62:0] ram_wr_data;
  logic [62:0] ram_rd_data;

  // rates are capped once, where they are written
  assign rate_capped = above(op_rate, RATE_MAX) ? RATE_MAX : op_rate;
  assign burst_given = (host_new_burst == '0 || above(11'(host_new_burst), 11'(BURST_MAX)))
                       ? BURST_MAX : host_new_burst;
  // Depths and costs are multiples of 128, so only the bits above 6 take
  // part in the subtraction and the compare.
  assign frame_cost  = {1'b0, frame_count, 3'd0} + {4'd0, frame_count};
  assign gain_total  = {1'b0, ram_rd_data[46:32]} + {1'b0, gain[14:0]};
  assign bucket_paid = {{1'b0, bucket_now[14:7]} - {1'b0, frame_cost}, bucket_now[6:0]};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state         <= S_INIT;
      init_busy     <= 1'b1;
      op            <= OP_SWEEP;
      op_qid        <= '0;
      op_time       <= '0;
      op_rate       <= '0;
      entry_rate    <= '0;
      entry_burst   <= '0;
      entry_depth   <= '0;
      entry_seq     <= '0;
      elapsed       <= '0;
      gain          <= '0;
      bucket_now    <= '0;
      police_done   <= 1'b0;
      police_pass   <= 1'b0;
      police_seq    <= '0;
      host_pending  <= 1'b0;
      host_is_rate  <= 1'b0;
      host_index    <= '0;
      host_new_rate  <= '0;
      host_new_burst <= '0;
      snap_rate     <= '0;
      snap_bucket   <= '0;
      snap_seq      <= '0;
      sweep_timer   <= '0;
      sweep_due     <= 1'b0;
      sweep_index   <= '0;
    end else begin
      police_done <= 1'b0;

      // host requests, one at a time
      if ((host_snap || host_rate) && !host_pending && !init_busy) begin
        host_pending  <= 1'b1;
        host_is_rate  <= host_rate;
        host_index    <= host_qid;
        host_new_rate  <= host_rate_value;
        host_new_burst <= host_burst_value;
      end

      // sweep pacing
      if (sweep_timer == 6'(SWEEP_GAP - 1)) sweep_due <= 1'b1;
      sweep_timer <= 6'(plus_one(12'(sweep_timer)));

      case (state)
        // The VLAN table is cleared from the same reset, so its index runs
        // through this table's 512 entries in the same cycles.
        S_INIT: begin
          if (clear_index == 9'd511) begin
            init_busy <= 1'b0;
            state     <= S_IDLE;
          end
        end

        // operands follow the arbiter's priority, and op_rate matters only
        // for swaps and rate writes
        S_IDLE: if (start_op) begin
          op    <= next_op;
          state <= S_READ;
          op_qid  <= next_qid;
          op_time <= port_time[next_qid[8]];
          if (swap_pending[0])      op_rate <= swap_rate[0];
          else if (swap_pending[1]) op_rate <= swap_rate[1];
          else                      op_rate <= host_new_rate;
          if (next_op == OP_SWEEP) begin
            sweep_index <= 9'(plus_one(12'(sweep_index)));
            sweep_due   <= 1'b0;
            sweep_timer <= '0;
          end
        end

        S_READ: state <= S_LOAD;

        S_LOAD: begin
          entry_burst <= ram_rd_data[62:58];
          entry_depth <= depth_of(ram_rd_data[62:58]);
          entry_rate  <= ram_rd_data[57:47];
          entry_seq   <= ram_rd_data[15:0];
          elapsed     <= op_time - ram_rd_data[31:16];
          state       <= S_MUL;
        end

        // gain of the elapsed slots, on a multiplier cell
        S_MUL: begin
          gain  <= entry_rate * elapsed;
          state <= S_SUM;
        end

        S_SUM: begin
          bucket_now <= (gain[26:15] != '0 || gain_total[15:7] >= {1'b0, entry_depth[14:7]})
                        ? entry_depth : gain_total[14:0];
          state      <= S_WRITE;
        end

        S_WRITE: begin
          state <= S_IDLE;
          case (op)
            OP_POLICE: begin
              police_done <= 1'b1;
              police_pass <= !bucket_paid[15];
              police_seq  <= entry_seq;
              state       <= S_HOLD;
            end
            OP_SNAP, OP_RATE: begin
              host_pending <= 1'b0;
              snap_rate    <= write_rate;
              snap_bucket  <= write_bucket;
              snap_seq     <= write_seq;
            end
            default: ;
          endcase
        end

        // the frame's entry waits here for the admission answer
        S_HOLD: if (frame_close) state <= S_IDLE;

        default: state <= S_IDLE;
      endcase
    end

  // TABLE PORTS

  always_comb begin
    write_rate   = entry_rate;
    write_burst  = entry_burst;
    write_bucket = bucket_now;
    write_seq    = entry_seq;
    write_depth  = depth_of(burst_given);
    if (op == OP_SWAP0 || op == OP_SWAP1 || op == OP_RATE) write_rate = rate_capped;
    if (op == OP_RATE) begin
      write_burst  = burst_given;
      write_bucket = write_depth;
    end
    if (state == S_HOLD) begin
      write_bucket = bucket_paid[14:0];
      write_seq    = entry_seq + {12'd0, frame_count};
    end

    ram_wr_en   = state == S_INIT || (state == S_WRITE && op != OP_POLICE) ||
                  (state == S_HOLD && frame_close && frame_pay);
    // every field is still at its reset value of zero during S_INIT
    ram_wr_data = {write_burst, write_rate, write_bucket, op_time, write_seq};
  end

  // The table is read only in S_READ and written only in other states, so
  // the block RAM needs no read-during-write logic.
  psx_sram_1r1w #(.WIDTH(63), .DEPTH(512), .NO_COLLISION(1)) table_ram (
    .clk     (clk),
    .wr_en   (ram_wr_en),
    .wr_addr ((state == S_INIT) ? clear_index : op_qid),
    .wr_data (ram_wr_data),
    .rd_en   (state == S_READ),
    .rd_addr (op_qid),
    .rd_data (ram_rd_data)
  );

endmodule
