// Transmit scrambler, one lane

module tx_scrambler
  import link_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,

  // Lane word from the wire pipeline
  input  logic        pipe_active,
  input  logic        pipe_valid,
  input  logic        pipe_block_start,
  input  logic        pipe_os,
  input  logic        pipe_eieos,
  input  logic [31:0] pipe_data,

  // Scrambled lane word to the gearbox
  output logic        scr_active,
  output logic        scr_valid,
  output logic        scr_block_start,
  output logic        scr_os,
  output logic [31:0] scr_data
);

  logic [22:0] lfsr;
  logic [22:0] lfsr_advanced;
  logic [31:0] keystream;

  // Run the LFSR over 32 payload bits, bit 0 first on the wire
  always_comb begin
    logic [22:0] state;
    state = lfsr;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      keystream[bit_index] = state[22];
      state = {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
    end
    lfsr_advanced = state;
  end

  // Advance on data-block words only, reseed on EIEOS
  always_ff @(posedge clk) begin
    if (reset || !pipe_active || (pipe_valid && pipe_eieos)) begin
      lfsr <= SCRAMBLER_SEED[LANE];
    end else if (pipe_valid && !pipe_os) begin
      lfsr <= lfsr_advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scr_active <= 1'b0;
      scr_valid <= 1'b0;
    end else begin
      scr_active <= pipe_active;
      scr_valid <= pipe_active && pipe_valid;
    end
  end

  always_ff @(posedge clk) begin
    scr_block_start <= pipe_block_start;
    scr_os <= pipe_os;
    scr_data <= pipe_os ? pipe_data : pipe_data ^ keystream;
  end

endmodule
