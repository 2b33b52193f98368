// Frame helpers shared by the shell client and host testbenches.
package shellhost_tb_pkg;

  typedef byte unsigned frame_t[$];

  // Ethernet CRC-32, reflected, preset and final inversion
  function automatic logic [31:0] crc32(input frame_t data);
    logic [31:0] crc;
    crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ (((crc[0] ^ data[i][b]) != 1'b0) ? 32'hEDB8_8320 : 32'h0);
    return ~crc;
  endfunction

  // Frame of total length len with FCS, carrying id in its payload
  function automatic frame_t make_frame(input int len, input int id, input bit bad_fcs = 1'b0);
    frame_t frame;
    logic [31:0] fcs;
    for (int i = 0; i < 6; i++) frame.push_back(8'h02);
    for (int i = 0; i < 6; i++) frame.push_back(8'h10 + 8'(i));
    frame.push_back(8'h88);
    frame.push_back(8'hB5);
    frame.push_back(8'(id >> 24));
    frame.push_back(8'(id >> 16));
    frame.push_back(8'(id >> 8));
    frame.push_back(8'(id));
    frame.push_back(8'(len >> 8));
    frame.push_back(8'(len));
    while (frame.size() < len - 4) frame.push_back(8'($urandom));
    fcs = crc32(frame);
    if (bad_fcs) fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame.push_back(8'(fcs >> (8*i)));
    return frame;
  endfunction

  function automatic int frame_id(input frame_t frame);
    return {frame[14], frame[15], frame[16], frame[17]};
  endfunction

  function automatic bit frame_intact(input frame_t frame);
    frame_t body;
    logic [31:0] fcs;
    if (frame.size() < 22) return 1'b0;
    body = frame[0:frame.size()-5];
    fcs  = {frame[frame.size()-1], frame[frame.size()-2], frame[frame.size()-3], frame[frame.size()-4]};
    return crc32(body) == fcs && int'({frame[18], frame[19]}) == frame.size();
  endfunction

endpackage
