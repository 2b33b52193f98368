`timescale 1ps / 1ps
// Behavioral simulation model of the ECP5 general-purpose PLL.
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED"
) (
  input      CLKI,
  input      CLKFB,
  input      PHASESEL1,
  input      PHASESEL0,
  input      PHASEDIR,
  input      PHASESTEP,
  input      PHASELOADREG,
  input      STDBY,
  input      PLLWAKESYNC,
  input      RST,
  input      ENCLKOP,
  input      ENCLKOS,
  input      ENCLKOS2,
  input      ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output     INTLOCK,
  output     REFCLK,
  output     CLKINTFB
);

  // SETTINGS
  // Lock time defaults to 5 us so that a run does not spend the device's
  // milliseconds here. +ecp5_pll_lock_ns=N sets it for every instance.
  real lock_time;
  integer lock_ns;
  initial begin
    lock_ns = 5000;
    if ($value$plusargs("ecp5_pll_lock_ns=%d", lock_ns)) ;
    lock_time = lock_ns * 1000.0;
  end

  wire hold_reset = RST || (STDBY_ENABLE == "ENABLED" && STDBY);

  function integer feedback_div;
    input integer unused;
    begin
      if (FEEDBK_PATH == "CLKOS")       feedback_div = CLKOS_DIV;
      else if (FEEDBK_PATH == "CLKOS2") feedback_div = CLKOS2_DIV;
      else if (FEEDBK_PATH == "CLKOS3") feedback_div = CLKOS3_DIV;
      else                              feedback_div = CLKOP_DIV;
    end
  endfunction

  // Output phase in VCO periods, zero for CPHASE equal to DIV-1 and FPHASE 0
  function real phase_vco;
    input integer cphase;
    input integer fphase;
    input integer div;
    real p;
    begin
      p = (cphase - (div - 1)) + fphase / 8.0;
      while (p < 0.0) p = p + div;
      while (p >= div) p = p - div;
      phase_vco = p;
    end
  endfunction

  // INPUT MEASUREMENT
  real    last_edge;
  real    in_period;
  integer stable_edges;
  reg     running;
  real    start_time;
  integer generation;

  initial begin
    last_edge    = -1.0;
    in_period    = 0.0;
    stable_edges = 0;
    running      = 1'b0;
    start_time   = 0.0;
    generation   = 0;
    LOCK         = 1'b0;
  end

  real period_now;
  always @(posedge CLKI or posedge hold_reset) begin
    if (hold_reset) begin
      running      <= 1'b0;
      LOCK         <= 1'b0;
      stable_edges = 0;
      last_edge    = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        period_now = $realtime - last_edge;
        if (in_period > 0.0 && period_now > 0.99 * in_period && period_now < 1.01 * in_period)
          stable_edges = stable_edges + 1;
        else begin
          stable_edges = 0;
          running <= 1'b0;
          LOCK    <= 1'b0;
        end
        in_period = period_now;
      end
      last_edge = $realtime;

      // Outputs start on an input edge so that the feedback output aligns with it
      if (!running && stable_edges >= 4) begin
        start_time = $realtime;
        generation = generation + 1;
        running   <= 1'b1;
      end

      if (running && !LOCK && $realtime >= start_time + lock_time)
        LOCK <= 1'b1;
    end
  end

  // Lost reference stops the outputs and drops lock
  always begin
    #1000;
    if (running && in_period > 0.0 && $realtime - last_edge > 4.0 * in_period) begin
      running      = 1'b0;
      LOCK         = 1'b0;
      stable_edges = 0;
      last_edge    = -1.0;
    end
  end

  // DYNAMIC PHASE
  real step_offset [0:3];
  integer k;
  initial for (k = 0; k < 4; k = k + 1) step_offset[k] = 0.0;

  always @(negedge PHASESTEP) begin
    if (DPHASE_SOURCE == "ENABLED") begin
      case ({PHASESEL1, PHASESEL0})
        2'b00: k = 1;
        2'b01: k = 2;
        2'b10: k = 3;
        default: k = 0;
      endcase
      step_offset[k] = step_offset[k] + (PHASEDIR ? -0.125 : 0.125);
    end
  end

  // OUTPUT GENERATION
  real    vco_period;
  real    half_period [0:3];
  real    next_edge [0:3];
  real    earliest;
  real    phase [0:3];
  integer div [0:3];
  integer feedback_index;
  integer my_generation;
  integer wait_ps;

  initial begin
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    div[0] = CLKOP_DIV;
    div[1] = CLKOS_DIV;
    div[2] = CLKOS2_DIV;
    div[3] = CLKOS3_DIV;
    if (FEEDBK_PATH == "CLKOS")       feedback_index = 1;
    else if (FEEDBK_PATH == "CLKOS2") feedback_index = 2;
    else if (FEEDBK_PATH == "CLKOS3") feedback_index = 3;
    else                              feedback_index = 0;

    forever begin
      CLKOP  = 1'b0;
      CLKOS  = 1'b0;
      CLKOS2 = 1'b0;
      CLKOS3 = 1'b0;
      wait (running);
      my_generation = generation;

      // Frequencies from the input period and the divider settings
      vco_period = in_period * CLKI_DIV / (CLKFB_DIV * feedback_div(0));
      phase[0] = phase_vco(CLKOP_CPHASE,  CLKOP_FPHASE,  CLKOP_DIV);
      phase[1] = phase_vco(CLKOS_CPHASE,  CLKOS_FPHASE,  CLKOS_DIV);
      phase[2] = phase_vco(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV);
      phase[3] = phase_vco(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV);
      for (k = 0; k < 4; k = k + 1) begin
        half_period[k] = vco_period * div[k] / 2.0;
        next_edge[k]   = start_time + (phase[k] - phase[feedback_index]) * vco_period;
        while (next_edge[k] < start_time) next_edge[k] = next_edge[k] + 2.0 * half_period[k];
      end

      while (running && my_generation == generation) begin
        earliest = next_edge[0];
        for (k = 1; k < 4; k = k + 1)
          if (next_edge[k] < earliest) earliest = next_edge[k];
        wait_ps = $rtoi(earliest - $realtime + 0.5);
        if (wait_ps > 0) #(wait_ps);

        if (running && my_generation == generation) begin
          for (k = 0; k < 4; k = k + 1)
            if (next_edge[k] <= $realtime + 0.5) begin
              case (k)
                0: CLKOP  = ~CLKOP;
                1: CLKOS  = ~CLKOS;
                2: CLKOS2 = ~CLKOS2;
                default: CLKOS3 = ~CLKOS3;
              endcase
              next_edge[k] = next_edge[k] + half_period[k] + step_offset[k] * vco_period;
              step_offset[k] = 0.0;
            end
        end
      end
    end
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = (feedback_index == 1) ? CLKOS :
                    (feedback_index == 2) ? CLKOS2 :
                    (feedback_index == 3) ? CLKOS3 : CLKOP;

endmodule
