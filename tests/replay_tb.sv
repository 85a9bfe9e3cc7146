`timescale 1ns/1ps

module replay_tb;

  localparam real DSP_PERIOD = 1.0;
  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_OFFSET = 1.37;
  localparam int SAMPLES = 3072;
  localparam int DRAIN_CYCLES = 3000;

  // short bursts: 32 samples in alternate cycles, the next burst 17 cycles after the last sample, which keeps
  // within 512 samples in any 1,250 cycles
  localparam int BURST_SAMPLES = 32;
  localparam int BURST_PERIOD = 79;

  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_FCW = 12'h008;
  localparam logic [11:0] REG_COEF_DATA = 12'h010;
  localparam logic [11:0] REG_COEF_CMD = 12'h018;
  localparam logic [31:0] COEF_WRITE = 32'h100;

  logic        clk_dsp = 1'b0;
  logic        clk_cfg = 1'b0;
  logic        rst_dsp_n = 1'b0;
  logic        rst_cfg_n = 1'b0;
  logic [23:0] smp_in_data = '0;
  logic        smp_in_valid = 1'b0;
  wire  [31:0] ofdm_out_data;
  wire         ofdm_out_valid;
  wire  [31:0] scq_out_data;
  wire  [1:0]  scq_out_tag;
  wire         scq_out_valid;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire  [15:0] scan_out;

  chz dut (
    .clk_dsp       (clk_dsp),
    .clk_cfg       (clk_cfg),
    .rst_dsp_n     (rst_dsp_n),
    .rst_cfg_n     (rst_cfg_n),
    .smp_in_data   (smp_in_data),
    .smp_in_valid  (smp_in_valid),
    .ofdm_out_data (ofdm_out_data),
    .ofdm_out_valid(ofdm_out_valid),
    .scq_out_data  (scq_out_data),
    .scq_out_tag   (scq_out_tag),
    .scq_out_valid (scq_out_valid),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out)
  );

  initial
    forever #(DSP_PERIOD / 2.0) clk_dsp = ~clk_dsp;

  initial begin
    #(CFG_OFFSET);
    forever #(CFG_PERIOD / 2.0) clk_cfg = ~clk_cfg;
  end

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 12)
      $display("REPLAY FAIL %s", message);
  endfunction

  // register port, one transfer at a time
  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    @(posedge clk_cfg);
    #0.5;
    cfg_req = 1'b1;
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for a write of %03h", address));
    @(posedge clk_cfg);
    #0.5;
    cfg_req = 1'b0;
  endtask

  // taps of every store word from a fixed sequence, so that no word is symmetric
  task automatic load_store();
    logic [31:0] value = 32'h1D87_2F4B;
    for (int w = 0; w < 6; w++) begin
      for (int i = 0; i < 8; i++) begin
        value = value * 32'd1664525 + 32'd1013904223;
        cfg_write(REG_COEF_DATA + 12'(i), value & 32'h0FFF_0FFF);
      end
      cfg_write(REG_COEF_CMD, COEF_WRITE | 32'(w));
    end
  endtask

  task automatic configure();
    for (int c = 0; c < $bits(dut.freq_word) / 32; c++)
      cfg_write(REG_FCW + 12'(c), 32'h1357_9BDF * 32'(c + 1));
    cfg_write(REG_CTRL, 32'h3);
  endtask

  // the same samples in every pass, at the cycles of the pass's pattern
  bit burst = 1'b0;
  bit driving = 1'b0;
  int pass_cycle = 0;
  int sample_index = 0;
  logic [23:0] noise;

  function automatic int sample_cycle(input int k);
    return burst ? (k / BURST_SAMPLES) * BURST_PERIOD + 2 * (k % BURST_SAMPLES) : (k * 1250) / 512;
  endfunction

  always @(posedge clk_dsp) begin
    smp_in_valid <= 1'b0;
    if (driving && sample_index < SAMPLES && pass_cycle == sample_cycle(sample_index)) begin
      smp_in_valid <= 1'b1;
      smp_in_data <= noise;
      noise = {noise[22:0], noise[23] ^ noise[22] ^ noise[21] ^ noise[16]};
      sample_index++;
    end
    if (driving)
      pass_cycle++;
  end

  // outputs of each pass
  localparam int PASSES = 3;
  int pass = 0;
  bit recording = 1'b0;
  localparam int OFDM_ROOM = 2048;
  localparam int SCQAM_ROOM = 512;
  logic [31:0] ofdm_seen [PASSES][OFDM_ROOM];
  logic [33:0] scqam_seen [PASSES][SCQAM_ROOM];
  int ofdm_count [PASSES] = '{0, 0, 0};
  int scqam_count [PASSES] = '{0, 0, 0};

  always @(posedge clk_dsp)
    if (recording) begin
      if (ofdm_out_valid === 1'b1) begin
        if (ofdm_count[pass] < OFDM_ROOM)
          ofdm_seen[pass][ofdm_count[pass]] = ofdm_out_data;
        ofdm_count[pass]++;
      end
      if (scq_out_valid === 1'b1) begin
        if (scqam_count[pass] < SCQAM_ROOM)
          scqam_seen[pass][scqam_count[pass]] = {scq_out_tag, scq_out_data};
        scqam_count[pass]++;
      end
      if ($isunknown({ofdm_out_valid, scq_out_valid}) || (ofdm_out_valid === 1'b1 && $isunknown(ofdm_out_data)) ||
          (scq_out_valid === 1'b1 && $isunknown({scq_out_tag, scq_out_data})))
        fail($sformatf("pass %0d: an unknown output at %0.1f ns", pass, $realtime));
    end

  task automatic run_pass(input int index, input bit bursts, input string what);
    pass = index;
    burst = bursts;
    noise = 24'h5A3C96;
    sample_index = 0;
    pass_cycle = 0;
    recording = 1'b1;
    driving = 1'b1;
    wait (sample_index == SAMPLES);
    driving = 1'b0;
    repeat (DRAIN_CYCLES)
      @(posedge clk_dsp);
    recording = 1'b0;
    $display("REPLAY pass %0d, %s: %0d OFDM and %0d SC-QAM outputs", index, what, ofdm_count[index],
             scqam_count[index]);
  endtask

  task automatic reset_dsp();
    @(posedge clk_dsp);
    #0.3;
    rst_dsp_n = 1'b0;
    repeat (8)
      @(posedge clk_dsp);
    #0.3;
    rst_dsp_n = 1'b1;
    repeat (20)
      @(posedge clk_dsp);
  endtask

  task automatic compare(input int index, input int reference, input string what);
    int mismatches = 0;
    if (ofdm_count[index] != ofdm_count[reference] ||
        scqam_count[index] != scqam_count[reference])
      fail($sformatf("pass %0d (%s): %0d OFDM and %0d SC-QAM outputs, pass %0d gave %0d and %0d", index, what,
                     ofdm_count[index], scqam_count[index], reference, ofdm_count[reference],
                     scqam_count[reference]));
    for (int n = 0; n < ofdm_count[index] && n < ofdm_count[reference] && n < OFDM_ROOM; n++)
      if (ofdm_seen[index][n] !== ofdm_seen[reference][n]) begin
        if (mismatches == 0)
          fail($sformatf("pass %0d (%s): OFDM output %0d is %08h, pass %0d gave %08h", index, what, n,
                         ofdm_seen[index][n], reference, ofdm_seen[reference][n]));
        mismatches++;
      end
    for (int n = 0; n < scqam_count[index] && n < scqam_count[reference] && n < SCQAM_ROOM; n++)
      if (scqam_seen[index][n] !== scqam_seen[reference][n]) begin
        if (mismatches == 0)
          fail($sformatf("pass %0d (%s): SC-QAM output %0d is tag %0d data %08h, pass %0d gave tag %0d data %08h",
                         index, what, n, scqam_seen[index][n][33:32], scqam_seen[index][n][31:0], reference,
                         scqam_seen[reference][n][33:32], scqam_seen[reference][n][31:0]));
        mismatches++;
      end
    $display("REPLAY pass %0d against pass %0d: %0d outputs differ", index, reference, mismatches);
  endtask

  initial begin
    repeat (10)
      @(posedge clk_cfg);
    #1.1;
    rst_cfg_n = 1'b1;
    @(posedge clk_dsp);
    #0.3;
    rst_dsp_n = 1'b1;

    load_store();
    configure();
    run_pass(0, 1'b1, "short bursts from power-up");
    reset_dsp();
    configure();
    run_pass(1, 1'b0, "regular input after a reset");
    reset_dsp();
    configure();
    run_pass(2, 1'b1, "short bursts after a reset");

    if (ofdm_count[1] == 0 || scqam_count[1] == 0)
      fail("the reference pass gave no output");
    if (ofdm_count[1] > OFDM_ROOM || scqam_count[1] > SCQAM_ROOM)
      fail("the reference pass gave more outputs than the record holds");
    compare(0, 1, "short bursts from power-up");
    compare(2, 1, "short bursts after a reset");
    if (errors == 0)
      $display("REPLAY PASS");
    else
      $display("REPLAY FAIL");
    $finish;
  end

  initial begin
    #200_000;
    $display("REPLAY FAIL watchdog");
    $finish;
  end

endmodule
