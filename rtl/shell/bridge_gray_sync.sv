// Two-flop synchronizer for a Gray-coded pointer, returned in binary one clock later.
module bridge_gray_sync #(
  parameter int WIDTH = 5
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] gray_in,    // registered in the source domain
  output logic [WIDTH-1:0] binary_out
);

  logic [WIDTH-1:0] meta, gray, binary;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) {gray, meta} <= '0;
    else        {gray, meta} <= {meta, gray_in};

  // The conversion is a chain of XORs as long as the pointer, so its
  // result is registered
  always_comb begin
    binary[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) binary_out <= '0;
    else        binary_out <= binary;

endmodule
