// Link CRC functions

package link_crc_pkg;

  parameter logic [31:0] LCRC_POLY_REFLECTED = 32'hEDB88320;
  parameter logic [31:0] LCRC_INIT = 32'hFFFFFFFF;
  parameter logic [15:0] DLLP_CRC_POLY_REFLECTED = 16'hD008;
  parameter logic [15:0] DLLP_CRC_INIT = 16'hFFFF;

  // Advance the LCRC over one dword, byte 0 first, each byte LSB first
  function automatic logic [31:0] lcrc_dword(input logic [31:0] crc_in, input logic [31:0] dword);
    logic [31:0] crc;
    logic feedback;
    crc = crc_in;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = crc[0] ^ dword[bit_index];
      crc = crc >> 1;
      if (feedback) crc = crc ^ LCRC_POLY_REFLECTED;
    end
    return crc;
  endfunction

  // Advance the LCRC over the low 1 to 4 dwords of a beat
  function automatic logic [31:0] lcrc_dwords(input logic [31:0] crc_in, input logic [127:0] beat, input int count);
    logic [31:0] crc;
    crc = crc_in;
    for (int dword_index = 0; dword_index < 4; dword_index++) begin
      if (dword_index < count) crc = lcrc_dword(crc, beat[32*dword_index +: 32]);
    end
    return crc;
  endfunction

  // Final LCRC dword as sent, byte 0 = crc[7:0]
  function automatic logic [31:0] lcrc_final(input logic [31:0] crc);
    return ~crc;
  endfunction

  // CRC-16 of the four DLLP bytes
  function automatic logic [15:0] dllp_crc16(input logic [31:0] dllp_bytes);
    logic [15:0] crc;
    logic feedback;
    crc = DLLP_CRC_INIT;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      feedback = crc[0] ^ dllp_bytes[bit_index];
      crc = crc >> 1;
      if (feedback) crc = crc ^ DLLP_CRC_POLY_REFLECTED;
    end
    return ~crc;
  endfunction

  // Frame CRC and parity of an STP length
  function automatic logic [4:0] stp_check_bits(input logic [10:0] length);
    logic [3:0] fcrc;
    fcrc[0] = length[10] ^ length[7] ^ length[6] ^ length[4] ^ length[2] ^ length[1] ^ length[0];
    fcrc[1] = length[10] ^ length[9] ^ length[7] ^ length[5] ^ length[4] ^ length[3] ^ length[2];
    fcrc[2] = length[9] ^ length[8] ^ length[6] ^ length[4] ^ length[3] ^ length[2] ^ length[1];
    fcrc[3] = length[8] ^ length[7] ^ length[5] ^ length[3] ^ length[2] ^ length[1] ^ length[0];
    return {^{length, fcrc}, fcrc};
  endfunction

  // STP token from a framed length and a sequence number
  function automatic logic [31:0] stp_token(input logic [10:0] length, input logic [11:0] sequence_number);
    logic [4:0] check;
    check = stp_check_bits(length);
    return {sequence_number[7:0], sequence_number[11:8], check[3:0], check[4], length[10:4], length[3:0], 4'hF};
  endfunction

endpackage
