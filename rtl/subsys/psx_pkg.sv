// Shared formats and constants of the packet service cross-connect.
package psx_pkg;

  // SIZES
  localparam int CLIENTS        = 8;
  localparam int LINES          = 2;
  localparam int SERVICES       = 256;   // per line port
  localparam int QUEUE_BITS     = 9;     // {port, service}
  localparam int BUS_BITS       = 256;
  localparam int BEATS          = 4;     // beats per container
  localparam int PAYLOAD_BYTES  = 120;
  localparam int MAX_FRAME      = 1522;
  localparam int MIN_FRAME      = 64;
  localparam int MAX_CONTAINERS = 13;    // ceil(1522 / 120)
  localparam int SRAM_CONTAINERS = 512;

  // CALENDAR
  localparam int UNITS_PER_LINE = 1152;
  localparam int SLOTS_PER_BLOCK = 48;
  localparam int BLOCKS_PER_MF  = 24;
  localparam int SLOTS_PER_MF   = 1152;

  // LINE FRAME
  localparam int WORD_BITS      = 80;
  localparam int WORDS_PER_BLOCK = 625;
  localparam int BLOCK_BITS     = 50000;
  localparam int OH_BITS        = 848;
  localparam int SLOT_BITS      = 1024;
  localparam int LANES          = 5;
  localparam int FAW_BITS       = 160;
  localparam logic [31:0] FAW_LANE0 = 32'hF6F6_2828;
  localparam logic [31:0] FAW_STEP  = 32'h0000_0101;

  // HEADER TYPES
  localparam logic [1:0] TYPE_IDLE = 2'd0;
  localparam logic [1:0] TYPE_DATA = 2'd1;

  typedef struct packed {
    logic [7:0]  tag;
    logic [15:0] seq;
    logic [6:0]  len;
    logic        sof;
    logic        eof;
    logic [1:0]  kind;
    logic [12:0] reserved;
    logic [15:0] hcs;
  } header_t;

  // CRC-16, polynomial 0x1021, MSB first, one bit per step
  function automatic logic [15:0] crc16_step(input logic [15:0] crc, input logic bit_in);
    logic feedback;
    feedback = crc[15] ^ bit_in;
    return {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
  endfunction

  function automatic logic [15:0] crc16_48(input logic [47:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) crc = crc16_step(crc, data[i]);
    return crc;
  endfunction

  function automatic header_t header_seal(input header_t h);
    header_t sealed;
    sealed = h;
    sealed.reserved = '0;
    sealed.hcs = crc16_48(sealed[63:16]);
    return sealed;
  endfunction

  function automatic logic header_good(input header_t h);
    return h.hcs == crc16_48(h[63:16]);
  endfunction

  // Greater-than against a constant, written as plain logic so that
  // synthesis does not spend a carry chain on it.
  function automatic logic above(input logic [10:0] value, input logic [10:0] limit);
    logic greater;
    greater = 1'b0;
    for (int position = 0; position < 11; position++)
      greater = limit[position] ? (value[position] && greater) : (value[position] || greater);
    return greater;
  endfunction

  // Count up by one in plain logic. Narrow counters with a load or a hold
  // cost fewer cells this way than on a carry chain.
  function automatic logic [11:0] plus_one(input logic [11:0] count);
    logic carry;
    carry = 1'b1;
    for (int position = 0; position < 12; position++) begin
      plus_one[position] = count[position] ^ carry;
      carry              = carry && count[position];
    end
  endfunction

endpackage
