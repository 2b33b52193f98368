// Edge clock and divider of one line direction, started in the required order.
module line_clk_sync #(
  parameter int STEP_CYCLES = 8    // core cycles per step, 40 edge-clock cycles
) (
  input  logic clk,                // core
  input  logic rst_n,
  input  logic enable,             // core domain: PLL locked or received clock present
  input  logic eclk_in,            // 250 MHz from the PLL or the forwarded-clock pin
  output logic eclk,
  output logic sclk,               // 125 MHz
  output logic ddr_rst,            // reset of the IDDRX2F and ODDRX2F cells
  output logic ready               // core domain: edge clock and divider restarted
);

  // CLOCK CELLS
  logic stop, divider_rst;

  ECLKSYNCB u_eclksync (
    .ECLKI (eclk_in),
    .STOP  (stop),
    .ECLKO (eclk)
  );

  CLKDIVF #(
    .DIV ("2.0"),
    .GSR ("DISABLED")
  ) u_clkdiv (
    .CLKI    (eclk),
    .RST     (divider_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (sclk)
  );

  assign ddr_rst = divider_rst;

  // START-UP ORDER
  // Stop the edge clock, reset the divider and the DDR cells, release the
  // reset, then restart the edge clock, so that every divider and gearbox
  // of the bank starts on the same edge. While the enable is low the cells
  // keep running untouched, because the clock-loss detector watches the
  // divided clock to see the clock return.
  typedef enum logic [2:0] {
    S_IDLE, S_STOP, S_RESET, S_RELEASE, S_START, S_READY
  } state_t;

  state_t state;
  logic [$clog2(STEP_CYCLES)-1:0] step;
  logic step_done;

  assign step_done = step == '1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state <= S_IDLE;
      step  <= '0;
    end else if (!enable) begin
      state <= S_IDLE;
      step  <= '0;
    end else begin
      step <= step + 1'b1;
      if (step_done)
        case (state)
          S_IDLE:    state <= S_STOP;
          S_STOP:    state <= S_RESET;
          S_RESET:   state <= S_RELEASE;
          S_RELEASE: state <= S_START;
          S_START:   state <= S_READY;
          default:   state <= S_READY;
        endcase
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stop        <= 1'b0;
      divider_rst <= 1'b0;
      ready       <= 1'b0;
    end else begin
      stop        <= state inside {S_STOP, S_RESET, S_RELEASE};
      divider_rst <= state == S_RESET;
      ready       <= state == S_READY;
    end

endmodule
