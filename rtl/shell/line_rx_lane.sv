// One receive lane with eye training, bit alignment and the FAW flywheel.
module line_rx_lane #(
  parameter logic [31:0] FAW          = 32'hF6F6_2828,
  parameter int          BLOCK_CYCLES = 2500,   // SCLK cycles per block, 10,000 lane bits
  parameter int          TAP_STEP     = 4,      // delay taps between sweep points
  parameter int          POINTS       = 32,     // sweep points, 128 taps
  parameter int          MISS_LIMIT   = 4       // missed FAWs before retraining
) (
  input  logic       sclk,
  input  logic       rst_n,
  input  logic [3:0] q,              // IDDRX2F Q3..Q0, Q0 received first
  input  logic       retrain,        // deskew failed

  // DELAY CONTROL
  output logic       delay_loadn,
  output logic       delay_move,

  // ALIGNED STREAM
  output logic [3:0] nibble,         // bit 3 received first
  output logic       marker,         // nibble holds FAW bits 0 to 3
  output logic       locked,
  output logic [6:0] tap             // current delay tap, a copy for status
);

  localparam int TIMER_BITS = $clog2(2 * BLOCK_CYCLES + 64);

  // HISTORY AND FAW SEARCH
  // The compare is registered, so the history is kept one cycle longer and
  // the aligned nibble is taken from that copy.
  logic [34:0] history, history_last;  // bit 0 newest
  logic [3:0]  hit;
  logic        hit_any;
  logic [1:0]  hit_offset;

  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      history      <= '0;
      history_last <= '0;
      hit          <= '0;
    end else begin
      history      <= {history[30:0], q[0], q[1], q[2], q[3]};
      history_last <= history;
      for (int k = 0; k < 4; k++)
        hit[k] <= history[k +: 32] == FAW;
    end

  always_comb begin
    hit_offset = '0;
    for (int k = 3; k >= 0; k--)
      if (hit[k]) hit_offset = 2'(k);
    hit_any = |hit;
  end

  // TAP COUNT
  // The counter follows the delay moves one cycle late, from a step and a
  // clear decided in the cycle before. Its far status reader then pulls on
  // flops with no logic in front of them. The sweep and the placement count
  // their moves on it, so every sweep point starts on a multiple of the step.
  localparam int STEP_BITS = $clog2(TAP_STEP);

  if (TAP_STEP < 4 || TAP_STEP != 2 ** STEP_BITS) begin : g_step_check
    $error("TAP_STEP must be a power of two, at least 4");
  end

  logic       tap_step, tap_clear;
  logic [6:0] tap_count;

  // TRAINING STATE
  typedef enum logic [3:0] {
    S_LOAD, S_SETTLE, S_SEEK, S_CONFIRM, S_NEXT, S_MOVE, S_CHOOSE,
    S_PLACE, S_PLACE_SETTLE, S_HUNT, S_LOCKED
  } state_t;

  state_t state;
  logic [TIMER_BITS-1:0] timer;
  logic        move_phase;
  logic [1:0]  seek_offset, lock_offset;
  logic        point_pass;
  logic [2:0]  misses;

  // Eye runs: consecutive passing points with the same bit offset, each
  // kept as its length and its centre tap
  logic [5:0]  run_length, best_length;
  logic [6:0]  run_centre, best_centre;
  logic [1:0]  run_offset;

  // Run lengths change only in S_NEXT, at least 16 cycles apart, so their
  // compare is registered to keep it off the state path. A run never gets
  // longer than the best one, so equal lengths mean the run leads.
  logic run_beats_best;

  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) run_beats_best <= 1'b0;
    else        run_beats_best <= run_length == best_length;

  // Placement ends in the move that reaches the centre. The compare is made
  // a cycle early, when the count is two moves short, so that it stays off
  // the state path. In the first move the count still holds the last sweep
  // point, which is above every centre. A step of at least 4 keeps every
  // centre even, so no placement has to end in its first move.
  logic place_end;

  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) place_end <= 1'b0;
    else        place_end <= tap_count + 7'd2 == best_centre;

  // Timer compares are made one cycle early on the registered timer and
  // hold only if the timer then stepped, so no 13-bit compare sits on the
  // state paths. A reload sets the timer to 0 or 1, below every compared
  // value, so the result is exactly the compare of the current timer.
  // Every state that tests a value leaves at that value, so the timer is
  // never above it there and only the set bits of the value are tested.
  function automatic logic reached(input logic [TIMER_BITS-1:0] count,
                                   input logic [TIMER_BITS-1:0] value);
    return (count & value) == value;
  endfunction

  logic stepped;                       // timer is its last value plus one
  logic near_load, near_settle, near_block, near_seek, near_hunt;
  logic at_load, at_settle, at_block, at_seek, at_hunt;

  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      near_load   <= 1'b0;
      near_settle <= 1'b0;
      near_block  <= 1'b0;
      near_seek   <= 1'b0;
      near_hunt   <= 1'b0;
    end else begin
      near_load   <= reached(timer, TIMER_BITS'(3 - 1));
      near_settle <= reached(timer, TIMER_BITS'(15 - 1));
      near_block  <= reached(timer, TIMER_BITS'(BLOCK_CYCLES - 1));
      near_seek   <= reached(timer, TIMER_BITS'(BLOCK_CYCLES + 8 - 1));
      near_hunt   <= reached(timer, TIMER_BITS'(2 * BLOCK_CYCLES - 1));
    end

  assign at_load   = stepped && near_load;
  assign at_settle = stepped && near_settle;
  assign at_block  = stepped && near_block;
  assign at_seek   = stepped && near_seek;
  assign at_hunt   = stepped && near_hunt;

  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      state       <= S_LOAD;
      timer       <= '0;
      stepped     <= 1'b0;
      move_phase  <= 1'b0;
      seek_offset <= '0;
      lock_offset <= '0;
      point_pass  <= 1'b0;
      misses      <= '0;
      run_length  <= '0;
      run_centre  <= '0;
      run_offset  <= '0;
      best_length <= '0;
      best_centre <= '0;
    end else if (retrain && state == S_LOCKED) begin
      state <= S_LOAD;
      timer <= '0;
      stepped <= 1'b0;
    end else begin
      timer <= timer + 1'b1;
      stepped <= 1'b1;
      case (state)
        // Delay to tap 0, sweep from the first point
        S_LOAD: begin
          run_length  <= '0;
          best_length <= '0;
          if (at_load) begin
            state <= S_SETTLE;
            timer <= '0;
            stepped <= 1'b0;
          end
        end

        S_SETTLE:
          if (at_settle) begin
            state <= S_SEEK;
            timer <= '0;
            stepped <= 1'b0;
          end

        S_SEEK:
          if (hit_any) begin
            seek_offset <= hit_offset;
            state       <= S_CONFIRM;
            timer       <= TIMER_BITS'(1);
            stepped     <= 1'b0;
          end else if (at_seek) begin
            point_pass <= 1'b0;
            state      <= S_NEXT;
          end

        S_CONFIRM:
          if (at_block) begin
            point_pass <= hit[seek_offset];
            state      <= S_NEXT;
          end

        S_NEXT: begin
          if (point_pass && run_length != 0 && seek_offset == run_offset) begin
            run_length <= run_length + 1'b1;
            run_centre <= run_centre + 7'(TAP_STEP / 2);
            if (run_beats_best) begin
              best_length <= run_length + 1'b1;
              best_centre <= run_centre + 7'(TAP_STEP / 2);
            end
          end else if (point_pass) begin
            run_length <= 6'd1;
            run_centre <= tap_count;
            run_offset <= seek_offset;
            if (best_length == 0) begin
              best_length <= 6'd1;
              best_centre <= tap_count;
            end
          end else begin
            run_length <= '0;
          end
          if (tap_count == 7'((POINTS - 1) * TAP_STEP)) begin
            state <= S_CHOOSE;
            timer <= '0;
            stepped <= 1'b0;
          end else begin
            move_phase <= 1'b0;
            state      <= S_MOVE;
          end
        end

        // One tap per two cycles: MOVE high, then low. The tap count is one
        // move behind in the second cycle of a move.
        S_MOVE: begin
          move_phase <= ~move_phase;
          if (move_phase && tap_count[STEP_BITS-1:0] == STEP_BITS'(TAP_STEP - 1)) begin
            state <= S_SETTLE;
            timer <= '0;
            stepped <= 1'b0;
          end
        end

        // Centre of the widest eye, reached again from tap 0. LOADN falls
        // two cycles before the first MOVE.
        S_CHOOSE:
          if (best_length == 0) begin
            state <= S_LOAD;
            timer <= '0;
            stepped <= 1'b0;
          end else if (timer[1:0] == 2'd3) begin
            move_phase <= 1'b0;
            state      <= (best_centre == 0) ? S_PLACE_SETTLE : S_PLACE;
            timer      <= '0;
            stepped    <= 1'b0;
          end

        S_PLACE: begin
          move_phase <= ~move_phase;
          if (move_phase && place_end) begin
            state <= S_PLACE_SETTLE;
            timer <= '0;
            stepped <= 1'b0;
          end
        end

        S_PLACE_SETTLE:
          if (at_settle) begin
            state <= S_HUNT;
            timer <= '0;
            stepped <= 1'b0;
          end

        S_HUNT:
          if (hit_any) begin
            lock_offset <= hit_offset;
            misses      <= '0;
            state       <= S_LOCKED;
            timer       <= TIMER_BITS'(1);
            stepped     <= 1'b0;
          end else if (at_hunt) begin
            state <= S_LOAD;
            timer <= '0;
            stepped <= 1'b0;
          end

        // Flywheel: the FAW is expected every BLOCK_CYCLES at the same offset
        S_LOCKED:
          if (at_block) begin
            timer <= TIMER_BITS'(1);
            stepped <= 1'b0;
            if (hit[lock_offset]) begin
              misses <= '0;
            end else if (misses == 3'(MISS_LIMIT - 1)) begin
              state <= S_LOAD;
              timer <= '0;
              stepped <= 1'b0;
            end else begin
              misses <= misses + 1'b1;
            end
          end

        default: begin
          state <= S_LOAD;
          timer <= '0;
          stepped <= 1'b0;
        end
      endcase
    end

  // DELAY CONTROL
  // Registered, so that the cell inputs at the pins see no logic
  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      delay_loadn <= 1'b0;
      delay_move  <= 1'b0;
    end else begin
      delay_loadn <= !(state == S_LOAD || (state == S_CHOOSE && timer[1:0] == 2'd1));
      delay_move  <= (state == S_MOVE || state == S_PLACE) && !move_phase;
    end

  // TAP COUNT UPDATE
  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      tap_step  <= 1'b0;
      tap_clear <= 1'b0;
      tap_count <= '0;
      tap       <= '0;
    end else begin
      tap_step  <= (state == S_MOVE || state == S_PLACE) && move_phase;
      tap_clear <= state == S_LOAD || (state == S_CHOOSE && best_length != 0 && timer[1:0] == 2'd3);
      if (tap_clear)     tap_count <= '0;
      else if (tap_step) tap_count <= tap_count + 1'b1;
      tap <= tap_count;
    end

  // ALIGNED OUTPUT
  logic [1:0] out_offset;

  assign out_offset = (state == S_HUNT) ? hit_offset : lock_offset;

  always_ff @(posedge sclk or negedge rst_n)
    if (!rst_n) begin
      nibble <= '0;
      marker <= 1'b0;
      locked <= 1'b0;
    end else begin
      nibble <= history_last[6'(out_offset) + 6'd28 +: 4];
      marker <= (state == S_HUNT && hit_any) ||
                (state == S_LOCKED && at_block);
      locked <= (state == S_HUNT && hit_any) || state == S_LOCKED;
    end

endmodule
