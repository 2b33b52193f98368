// Receive lane against the reference lane, cycle by cycle, with a random far end.
`timescale 1ps/1ps

module tb_lane_equiv;

  import psx_pkg::*;

  localparam int     PAIRS  = 10;
  localparam longint RUN_PS = 64'd400_000_000_000;   // 400 ms, 50 M cycles

  bit plant_diverge;

  initial plant_diverge = $test$plusargs("plant_diverge");

  logic sclk = 1'b0;

  always #4000 sclk = ~sclk;

  // PAIRS
  // Full-size blocks follow the real training sequence. Short blocks run
  // through far more sweeps, locks and losses in the same time.
  logic [PAIRS-1:0] failed;
  int   counts [PAIRS][8];

  for (genvar l = 0; l < 5; l++) begin : g_full
    lane_pair #(
      .FAW          (FAW_LANE0 + FAW_STEP * l),
      .BLOCK_CYCLES (2500),
      .SEED         (32'h1234_0001 + l),
      .EPISODE      (1_500_000)
    ) u_pair (
      .sclk     (sclk),
      .plant    (1'b0),
      .failed   (failed[l]),
      .counts   (counts[l])
    );
  end

  for (genvar l = 0; l < 5; l++) begin : g_short
    lane_pair #(
      .FAW          (FAW_LANE0 + FAW_STEP * l),
      .BLOCK_CYCLES (40),
      .SEED         (32'h5678_0001 + l),
      .EPISODE      (60_000)
    ) u_pair (
      .sclk     (sclk),
      .plant    (plant_diverge && l == 0),
      .failed   (failed[5 + l]),
      .counts   (counts[5 + l])
    );
  end

  // RESULT
  // Each pair must have seen every kind of event at least once, so that a
  // quiet stimulus cannot pass.
  string names [8] = '{"sweeps", "no eye", "centre at tap 0", "locks", "FAW losses",
                       "retrains", "hunt time-outs", "resets"};

  initial begin
    int bad, thin;
    #(RUN_PS);
    bad  = 0;
    thin = 0;
    for (int p = 0; p < PAIRS; p++) begin
      string line;
      line = $sformatf("pair %0d:", p);
      for (int c = 0; c < 8; c++) begin
        line = {line, $sformatf(" %s %0d", names[c], counts[p][c])};
        // The full-size pairs are too slow to place a centre at tap 0 often
        if (counts[p][c] == 0 && !(p < 5 && c == 2)) thin++;
      end
      $display("%s%s", line, failed[p] ? "  MISMATCH" : "");
      if (failed[p]) bad++;
    end
    if (bad != 0)  $display("FAIL %0d pairs differ from the reference", bad);
    if (thin != 0) $display("FAIL %0d event counts are zero", thin);
    if (bad != 0 || thin != 0) $fatal(1, "lane equivalence failed");
    $display("ok   %0d lane pairs equal to the reference over %0d cycles", PAIRS, RUN_PS / 8000);
    $finish;
  end

endmodule

// One lane and its reference on the same random far end
module lane_pair #(
  parameter logic [31:0] FAW          = 32'hF6F6_2828,
  parameter int          BLOCK_CYCLES = 2500,
  parameter logic [31:0] SEED         = 1,
  parameter int          EPISODE      = 1_000_000     // cycles between far-end changes
) (
  input  logic sclk,
  input  logic plant,
  output logic failed,
  output int   counts [8]
);

  localparam int BLOCK_BITS = 4 * BLOCK_CYCLES;

  // RANDOM SOURCE
  logic [31:0] state = SEED;

  function automatic logic [31:0] next_random();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // 1 in 2^bits
  function automatic bit chance(input int bits);
    logic [31:0] r;
    r = next_random();
    return bits == 0 || r[31 -: 24] < (24'h1 << (24 - bits));
  endfunction

  // LANES
  logic       rst_n = 1'b0, retrain = 1'b0;
  logic [3:0] q = '0, q_new;
  logic       new_loadn, new_move, new_marker, new_locked;
  logic       ref_loadn, ref_move, ref_marker, ref_locked;
  logic [3:0] new_nibble, ref_nibble;
  logic [6:0] new_tap, ref_tap;
  logic       flip_plant = 1'b0;

  assign q_new = flip_plant ? ~q : q;

  line_rx_lane #(
    .FAW          (FAW),
    .BLOCK_CYCLES (BLOCK_CYCLES)
  ) u_new (
    .sclk        (sclk),
    .rst_n       (rst_n),
    .q           (q_new),
    .retrain     (retrain),
    .delay_loadn (new_loadn),
    .delay_move  (new_move),
    .nibble      (new_nibble),
    .marker      (new_marker),
    .locked      (new_locked),
    .tap         (new_tap)
  );

  line_rx_lane_ref #(
    .FAW          (FAW),
    .BLOCK_CYCLES (BLOCK_CYCLES)
  ) u_ref (
    .sclk        (sclk),
    .rst_n       (rst_n),
    .q           (q),
    .retrain     (retrain),
    .delay_loadn (ref_loadn),
    .delay_move  (ref_move),
    .nibble      (ref_nibble),
    .marker      (ref_marker),
    .locked      (ref_locked),
    .tap         (ref_tap)
  );

  // FAR END
  // The delay model follows the reference's controls. Inside the eye the
  // bits arrive clean, outside it each bit flips with a chance of one in
  // eight. Past a bit boundary in the tap range the alignment slips by one
  // bit. Blocks lose their FAW now and then, sometimes several in a row,
  // and a copy of the FAW is placed at a random point of some blocks.
  int  delay_tap = 0, eye_low = 0, eye_high = 0, slip_tap = 0, slip = 0, slip_now = 0;
  int  bit_pos = 0, episode_left = 0, loss_left = 0, fake_at = -1;
  bit  move_last = 1'b0, faw_lost = 1'b0;

  function automatic bit stream_bit();
    bit value;
    if (bit_pos < 32)
      value = faw_lost ? FAW[31 - bit_pos] ^ (bit_pos == 7) : FAW[31 - bit_pos];
    else if (fake_at >= 0 && bit_pos >= fake_at && bit_pos < fake_at + 32)
      value = FAW[31 - (bit_pos - fake_at)];
    else
      value = next_random() >> 31;
    bit_pos++;
    if (bit_pos == BLOCK_BITS) begin
      bit_pos = 0;
      if (loss_left > 0) loss_left--;
      else if (chance(9)) loss_left = 5;
      faw_lost = loss_left > 0 || chance(6);
      fake_at  = chance(4) ? 40 + int'(next_random() % (BLOCK_BITS - 80)) : -1;
    end
    return value;
  endfunction

  task automatic new_episode();
    int width;
    episode_left = EPISODE / 2 + int'(next_random() % EPISODE);
    width        = int'(next_random() % 48);
    eye_low      = int'(next_random() % 128);
    eye_high     = chance(3) ? -1 : eye_low + width;    // no eye at all now and then
    if (chance(2)) eye_low = 0;                          // eye from tap 0, centre near 0
    slip_tap = int'(next_random() % 160);
    slip     = int'(next_random() % 4);
  endtask

  initial new_episode();

  always @(posedge sclk) begin
    logic [3:0] bits;
    bit in_eye;
    int want;

    // Delay model
    if (!ref_loadn)                      delay_tap = 0;
    else if (ref_move && !move_last && delay_tap < 127) delay_tap++;
    move_last = ref_move;

    // Alignment slip by dropping a bit
    want = (slip + (delay_tap >= slip_tap ? 1 : 0)) % 4;
    if (want != slip_now) begin
      void'(stream_bit());
      slip_now = (slip_now + 1) % 4;
    end

    in_eye = delay_tap >= eye_low && delay_tap <= eye_high;
    for (int b = 0; b < 4; b++)
      bits[b] = stream_bit() ^ (!in_eye && chance(3)) ^ chance(22);
    q <= bits;

    // Deskew retrain requests, and resets
    retrain <= chance(BLOCK_CYCLES > 1000 ? 20 : 13);
    if (rst_n && chance(BLOCK_CYCLES > 1000 ? 23 : 17)) rst_n <= 1'b0;
    else if (!rst_n && chance(2))                     rst_n <= 1'b1;

    if (--episode_left <= 0) new_episode();
  end

  // PLANTED DIFFERENCE
  initial
    if (plant) begin
      #(64'd800_000_000);
      @(negedge sclk) flip_plant = 1'b1;
      @(negedge sclk) flip_plant = 1'b0;
    end

  // COMPARE
  int mismatches = 0;

  always @(negedge sclk)
    if ({new_loadn, new_move, new_nibble, new_marker, new_locked, new_tap} !==
        {ref_loadn, ref_move, ref_nibble, ref_marker, ref_locked, ref_tap}) begin
      if (mismatches < 5)
        $display("FAIL lane %h at %0d ns: loadn %b/%b move %b/%b nibble %h/%h marker %b/%b locked %b/%b tap %0d/%0d",
                 FAW, $time / 1000, new_loadn, ref_loadn, new_move, ref_move, new_nibble, ref_nibble,
                 new_marker, ref_marker, new_locked, ref_locked, new_tap, ref_tap);
      mismatches++;
    end

  assign failed = mismatches != 0;

  // EVENTS
  // Reference states: 0 load, 4 next, 6 choose, 8 place settle, 9 hunt, 10 locked
  int state_last = 0;
  bit rst_last = 1'b0, retrain_last = 1'b0;

  initial for (int c = 0; c < 8; c++) counts[c] = 0;

  always @(negedge sclk) begin
    int now;
    now = int'(u_ref.state);
    if (rst_n && rst_last) begin
      if (now == 6 && state_last == 4)                          counts[0]++;
      if (now == 0 && state_last == 6)                          counts[1]++;
      if (now == 8 && state_last == 6)                          counts[2]++;
      if (now == 10 && state_last == 9)                         counts[3]++;
      if (now == 0 && state_last == 10 && !retrain_last)        counts[4]++;
      if (now == 0 && state_last == 10 && retrain_last)         counts[5]++;
      if (now == 0 && state_last == 9)                          counts[6]++;
    end
    if (!rst_n && rst_last) counts[7]++;
    state_last   = now;
    rst_last     = rst_n;
    retrain_last = retrain;
  end

endmodule
