// Transmit gearbox, one lane

module tx_gearbox
  import link_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Scrambled lane word
  input  logic        scr_active,
  input  logic        scr_valid,
  input  logic        scr_block_start,
  input  logic        scr_os,
  input  logic [31:0] scr_data,

  // Lane output register
  output logic [31:0] lane_tx_data
);

  // Bits waiting in the residue, 0 to 32 in steps of 2
  logic [5:0] residue_bits;
  logic [31:0] residue;
  logic [33:0] incoming;
  logic [63:0] merged;

  // Put the sync header ahead of a block's first word, then append at the residue
  assign incoming = scr_block_start ? {scr_data, scr_os ? SYNC_ORDERED_SET : SYNC_DATA} : {2'b00, scr_data};
  assign merged = ({30'd0, incoming} << residue_bits) | {32'd0, residue};

  // Send the residue alone in the stall cycle, when it holds exactly one word
  always_ff @(posedge clk) begin
    if (reset || !scr_active) begin
      lane_tx_data <= '0;
      residue <= '0;
      residue_bits <= '0;
    end else if (!scr_valid) begin
      lane_tx_data <= residue;
      residue <= '0;
      residue_bits <= '0;
    end else begin
      lane_tx_data <= merged[31:0];
      residue <= merged[63:32];
      residue_bits <= residue_bits + (scr_block_start ? 6'd2 : 6'd0);
    end
  end

endmodule
