// Receive descrambler

module rx_descrambler
  import link_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic [1:0]  word_index,
  input  logic [1:0]  sync_header,
  input  logic        header_error,
  input  logic        alignment_lost,
  input  logic        pause_next,
  input  logic        reseed,
  output logic        eb_valid,
  output logic [45:0] eb_word
);

  localparam logic [22:0] SEED = SCRAMBLER_SEED[LANE];

  // Rows of the LFSR after one more payload bit, each row the state bits it is the XOR of
  function automatic logic [22:0][22:0] step_rows(input logic [22:0][22:0] rows);
    logic [22:0][22:0] next_rows;
    next_rows[0] = rows[22] ^ rows[20] ^ rows[15] ^ rows[7] ^ rows[4] ^ rows[1];
    for (int index = 1; index < 23; index++) begin
      next_rows[index] = rows[index - 1];
    end
    return next_rows;
  endfunction

  // Rows after a whole lane word
  function automatic logic [22:0][22:0] word_rows();
    logic [22:0][22:0] rows;
    for (int index = 0; index < 23; index++) begin
      rows[index] = 23'(1) << index;
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      rows = step_rows(rows);
    end
    return rows;
  endfunction

  // Key bit n of a lane word is bit 22 of the LFSR after n bits
  function automatic logic [31:0][22:0] key_rows();
    logic [31:0][22:0] keys;
    logic [22:0][22:0] rows;
    for (int index = 0; index < 23; index++) begin
      rows[index] = 23'(1) << index;
    end
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      keys[bit_index] = rows[22];
      rows = step_rows(rows);
    end
    return keys;
  endfunction

  // Write each bit as one flat XOR, so that synthesis builds balanced trees
  localparam logic [22:0][22:0] WORD_ROWS = word_rows();
  localparam logic [31:0][22:0] KEY_ROWS = key_rows();

  logic [22:0] lfsr;
  logic [22:0] lfsr_next;
  logic [31:0] key;

  // Block type, decoded on word 0 and held for the rest of the block
  logic        block_data;
  logic        block_skp;
  logic        block_sds;
  logic        block_eieos;
  logic        held_data;
  logic        held_skp;
  logic        held_sds;
  logic        held_eieos;
  logic [1:0]  held_header;
  logic [1:0]  block_header;
  logic        first_word;
  logic        ordered_set;
  logic        block_end;
  logic [31:0] plain;

  assign first_word = word_index == 2'd0;
  assign ordered_set = sync_header == SYNC_ORDERED_SET;
  assign block_end = word_index == 2'd3;

  always_comb begin
    if (first_word) begin
      block_header = sync_header;
      block_data = sync_header == SYNC_DATA;
      block_skp = ordered_set && (word_data == WORD_SKP);
      block_sds = ordered_set && (word_data == WORD_SDS_FIRST);
      block_eieos = ordered_set && (word_data == WORD_EIEOS);
    end else begin
      block_header = held_header;
      block_data = held_data;
      block_skp = held_skp;
      block_sds = held_sds;
      block_eieos = held_eieos;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_data <= 1'b0;
      held_skp <= 1'b0;
      held_sds <= 1'b0;
      held_eieos <= 1'b0;
      held_header <= 2'b00;
    end else if (word_valid && first_word) begin
      held_header <= block_header;
      held_data <= block_data;
      held_skp <= block_skp;
      held_sds <= block_sds;
      held_eieos <= block_eieos;
    end
  end

  // Descramble data-block payload only
  always_comb begin
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      key[bit_index] = ^(lfsr & KEY_ROWS[bit_index]);
    end
    for (int index = 0; index < 23; index++) begin
      lfsr_next[index] = ^(lfsr & WORD_ROWS[index]);
    end
  end

  assign plain = block_data ? word_data ^ key : word_data;

  // Reseed after every EIEOS, advance on data words. No reset is needed, because the
  // gearbox reseeds on its first alignment, before any data word.
  always_ff @(posedge clk) begin
    if (reseed || (word_valid && held_eieos && block_end)) begin
      lfsr <= SEED;
    end else if (word_valid && block_data) begin
      lfsr <= lfsr_next;
    end
  end

  // Pack the elastic buffer word
  always_ff @(posedge clk) begin
    if (reset) begin
      eb_valid <= 1'b0;
    end else begin
      eb_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    eb_word[31:0] <= plain;
    eb_word[33:32] <= block_header;
    eb_word[35:34] <= word_index;
    eb_word[36] <= block_data;
    eb_word[37] <= block_skp;
    eb_word[38] <= block_sds;
    eb_word[39] <= block_eieos;
    eb_word[40] <= block_end && (block_skp || block_sds);
    eb_word[41] <= pause_next;
    eb_word[42] <= header_error;
    eb_word[43] <= alignment_lost;
    eb_word[45:44] <= 2'b00;
  end

endmodule
