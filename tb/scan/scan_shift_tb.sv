`timescale 1ns / 1ps
// ============================================================================
// scan_shift_tb.sv    Shift test through every scan chain
// ============================================================================

// scan_setup (CHAINS, LENGTH, INVERT, LONGEST) and scan_dut, which holds the
// level in shift mode, are written for each level by scripts/scan_shift.sh
module scan_shift_tb;
  import scan_setup::*;

  localparam real HALF_NS = 5.0;               // scan_clk at 100 MHz
  localparam int  FLUSH   = LONGEST + 16;
  localparam int  PATTERN = 96;
  localparam int  EDGES   = FLUSH + 1 + PATTERN + LONGEST + 16;

  logic              shift_clock = 1'b0;
  logic [CHAINS-1:0] chain_in    = '0;
  wire  [CHAINS-1:0] chain_out;

  scan_dut dut (
    .shift_clock (shift_clock),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Zeros flush every chain, then a marker bit and a pattern of its own per
  // chain, so that a short, long or crossed chain cannot match
  bit stream [CHAINS][EDGES];

  function automatic void make_streams();
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
      for (int k = 0; k < EDGES; k++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (k < FLUSH)
          stream[c][k] = 1'b0;
        else if (k == FLUSH)
          stream[c][k] = 1'b1;
        else if (k <= FLUSH + PATTERN)
          stream[c][k] = state[0];
        else
          stream[c][k] = 1'b0;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  int   errors   [CHAINS];
  int   measured [CHAINS];
  logic idle     [CHAINS];
  int   failed;

  initial begin
    logic expected;

    make_streams();
    for (int c = 0; c < CHAINS; c++) begin
      errors[c]   = 0;
      measured[c] = -1;
      chain_in[c] = stream[c][0];
    end

    // After edge e the chain's output carries the bit shifted in at edge
    // e - LENGTH, inverted where the chain inverts
    for (int e = 1; e < EDGES; e++) begin
      #(HALF_NS) shift_clock = 1'b1;
      #(HALF_NS) shift_clock = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        if (e == FLUSH)
          idle[c] = chain_out[c];
        if (measured[c] < 0 && e > FLUSH && chain_out[c] !== idle[c])
          measured[c] = e - FLUSH;
        if (e >= LENGTH[c]) begin
          expected = stream[c][e - LENGTH[c]] ^ INVERT[c];
          if (chain_out[c] !== expected) begin
            if (errors[c] < 4)
              $display("SCAN chain %0d: edge %0d gave %b, expected %b", c, e, chain_out[c], expected);
            errors[c]++;
          end
        end
        chain_in[c] = stream[c][e];
      end
    end

    // ---------------------------------------------------------------------------
    // Result
    // ---------------------------------------------------------------------------
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d: listed %0d flops %s, marker after %0d edges, idle at %b, %0d wrong bits of %0d",
               c, LENGTH[c], INVERT[c] ? "inverting" : "true", measured[c], idle[c], errors[c],
               EDGES - LENGTH[c]);
      if (errors[c] > 0 || measured[c] != LENGTH[c] || idle[c] !== INVERT[c])
        failed++;
    end
    if (failed > 0) begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
