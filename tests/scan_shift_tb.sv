`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CFG_CHAIN = 15;
  localparam int EXTRA_SHIFTS = 256;
  localparam real PERIOD = 10.0;
  localparam real CFG_OFFSET = 2.5;

  logic        clk_dsp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [31:0] ofdm_out_data;
  wire         ofdm_out_valid;
  wire  [31:0] scq_out_data;
  wire  [1:0]  scq_out_tag;
  wire         scq_out_valid;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;

  // shift mode throughout, with the functional inputs quiet
  chz dut (
    .clk_dsp       (clk_dsp),
    .clk_cfg       (clk_cfg),
    .rst_dsp_n     (1'b1),
    .rst_cfg_n     (1'b1),
    .smp_in_data   (24'h0),
    .smp_in_valid  (1'b0),
    .ofdm_out_data (ofdm_out_data),
    .ofdm_out_valid(ofdm_out_valid),
    .scq_out_data  (scq_out_data),
    .scq_out_tag   (scq_out_tag),
    .scq_out_valid (scq_out_valid),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (12'h0),
    .cfg_wdata     (32'h0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // both shift clocks at 10 ns, clk_cfg a quarter period later
  initial
    forever #(PERIOD / 2.0) clk_dsp = ~clk_dsp;

  initial begin
    #(CFG_OFFSET);
    forever #(PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  int length [CHAINS];
  int shifts = 0;
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_bad [CHAINS];
  logic pattern [CHAINS][];
  logic [CHAINS-1:0] finished = '0;
  bit ready = 1'b0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) || length[c] < 1) begin
        $display("SCAN ERROR no length for chain %0d", c);
        $finish;
      end
      if (length[c] + EXTRA_SHIFTS > shifts)
        shifts = length[c] + EXTRA_SHIFTS;
      mismatches[c] = 0;
      unknowns[c] = 0;
      first_bad[c] = -1;
    end

    // a pseudo-random stream for each chain, from its own seed
    for (int c = 0; c < CHAINS; c++) begin
      logic [30:0] state;
      state = 31'h1234_5678 ^ (31'(c) * 31'h0101_0101);
      pattern[c] = new[shifts];
      for (int n = 0; n < shifts; n++) begin
        state = {state[29:0], state[30] ^ state[27]};
        pattern[c][n] = state[0];
      end
    end
    ready = 1'b1;
  end

  // each chain shifts on its own clock: scan_out is sampled and scan_in changed at the falling edge.
  // every stage holds its input inverted (QN), so an odd chain returns the pattern inverted.
  for (genvar c = 0; c < CHAINS; c++) begin : chain
    initial begin
      logic expected;
      wait (ready);
      for (int n = 0; n < shifts; n++) begin
        if (c == CFG_CHAIN)
          @(negedge clk_cfg);
        else
          @(negedge clk_dsp);
        if (n >= length[c]) begin
          expected = pattern[c][n - length[c]] ^ logic'(length[c] & 1);
          if ($isunknown(scan_out[c])) begin
            unknowns[c]++;
            if (first_bad[c] < 0)
              first_bad[c] = n;
          end else if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_bad[c] < 0)
              first_bad[c] = n;
          end
        end
        scan_in[c] = pattern[c][n];
      end
      finished[c] = 1'b1;
    end
  end

  initial begin
    wait (ready);
    wait (finished == '1);
    for (int c = 0; c < CHAINS; c++)
      $display("SCAN chain %0d clock %s length %0d compared %0d mismatches %0d unknown %0d first_bad %0d",
               c, c == CFG_CHAIN ? "clk_cfg" : "clk_dsp", length[c], shifts - length[c], mismatches[c],
               unknowns[c], first_bad[c]);
    $display("SCAN shifts %0d", shifts);
    $finish;
  end

endmodule
