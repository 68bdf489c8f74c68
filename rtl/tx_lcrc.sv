// Transmit LCRC

module tx_lcrc (
  input  logic         clk,
  input  logic         reset,
  input  logic         dl_reset,

  // Framed lines from the sequencer
  input  logic         line_valid,
  input  logic [127:0] line_data,
  input  logic         line_first,
  input  logic         line_last,
  input  logic [1:0]   line_last_dwords,

  // Lines with the LCRC dword in place
  output logic         crc_line_valid,
  output logic [127:0] crc_line_data
);

  // Each CRC output bit as an XOR of selected input bits, so synthesis builds balanced trees
  function automatic logic [31:0][31:0] advance_masks(input int dwords);
    logic [31:0][31:0] masks;
    logic [31:0] column;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = link_crc_pkg::lcrc_dwords(32'd1 << input_bit, 128'd0, dwords);
      for (int output_bit = 0; output_bit < 32; output_bit++) masks[output_bit][input_bit] = column[output_bit];
    end
    return masks;
  endfunction

  function automatic logic [31:0][127:0] data_masks();
    logic [31:0][127:0] masks;
    logic [31:0] column;
    for (int input_bit = 0; input_bit < 128; input_bit++) begin
      column = link_crc_pkg::lcrc_dwords(32'd0, 128'd1 << input_bit, 4);
      for (int output_bit = 0; output_bit < 32; output_bit++) masks[output_bit][input_bit] = column[output_bit];
    end
    return masks;
  endfunction

  localparam logic [31:0][31:0] ADVANCE_1 = advance_masks(1);
  localparam logic [31:0][31:0] ADVANCE_2 = advance_masks(2);
  localparam logic [31:0][31:0] ADVANCE_3 = advance_masks(3);
  localparam logic [31:0][31:0] ADVANCE_4 = advance_masks(4);
  localparam logic [31:0][127:0] DATA_4 = data_masks();

  logic [2:0]   covered_dwords;
  logic [127:0] data_aligned;
  logic [31:0]  data_term;
  logic         stage_valid;
  logic [127:0] stage_data;
  logic         stage_first;
  logic         stage_last;
  logic [1:0]   stage_last_dwords;
  logic [2:0]   stage_covered;
  logic [31:0]  stage_term;
  logic [31:0]  crc_running;
  logic [31:0]  crc_base;
  logic [31:0]  crc_advanced;
  logic [31:0]  crc_next;
  logic [31:0]  lcrc_dword;
  logic [127:0] line_out;

  // Dwords covered on this line: all four, or those before the LCRC slot
  assign covered_dwords = line_last ? {1'b0, line_last_dwords} : 3'd4;

  // Data term of the CRC, with the covered dwords moved behind leading zeros
  always_comb begin
    case (covered_dwords)
      3'd0:    data_aligned = 128'd0;
      3'd1:    data_aligned = {line_data[31:0], 96'd0};
      3'd2:    data_aligned = {line_data[63:0], 64'd0};
      3'd3:    data_aligned = {line_data[95:0], 32'd0};
      default: data_aligned = line_data;
    endcase
  end

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      data_term[output_bit] = ^(data_aligned & DATA_4[output_bit]);
    end
  end

  // Stage one: data term
  always_ff @(posedge clk) begin
    if (reset | dl_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= line_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      stage_data <= line_data;
      stage_first <= line_first;
      stage_last <= line_last;
      stage_last_dwords <= line_last_dwords;
      stage_covered <= covered_dwords;
      stage_term <= data_term;
    end
  end

  // Stage two: advance the running CRC and add the data term
  assign crc_base = stage_first ? link_crc_pkg::LCRC_INIT : crc_running;

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      case (stage_covered)
        3'd0:    crc_advanced[output_bit] = crc_base[output_bit];
        3'd1:    crc_advanced[output_bit] = ^(crc_base & ADVANCE_1[output_bit]);
        3'd2:    crc_advanced[output_bit] = ^(crc_base & ADVANCE_2[output_bit]);
        3'd3:    crc_advanced[output_bit] = ^(crc_base & ADVANCE_3[output_bit]);
        default: crc_advanced[output_bit] = ^(crc_base & ADVANCE_4[output_bit]);
      endcase
    end
  end

  assign crc_next = crc_advanced ^ stage_term;
  assign lcrc_dword = link_crc_pkg::lcrc_final(crc_next);

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      crc_running <= crc_next;
    end
  end

  // Place the LCRC after the last TLP dword and clear the unused dwords
  always_comb begin
    line_out = stage_data;
    if (stage_last) begin
      for (int dword_index = 0; dword_index < 4; dword_index++) begin
        if (dword_index == int'(stage_last_dwords)) begin
          line_out[32*dword_index +: 32] = lcrc_dword;
        end else if (dword_index > int'(stage_last_dwords)) begin
          line_out[32*dword_index +: 32] = 32'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset | dl_reset) begin
      crc_line_valid <= 1'b0;
    end else begin
      crc_line_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      crc_line_data <= line_out;
    end
  end

endmodule
