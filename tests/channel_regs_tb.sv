`timescale 1ns/1ps

module channel_regs_tb;

  localparam real DSP_PERIOD = 1.0;
  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_OFFSET = 1.37;
  localparam int FRAME_CYCLES = 1250;
  localparam int FRAME_SAMPLES = 512;
  localparam int TRAFFIC_FRAMES = 8;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_FCW = 12'h008;
  localparam logic [31:0] ID_BASE = 32'h4348_5A00;
  localparam logic [31:0] SCQAM_EN = 32'h2;

  // the frequency word window holds eight addresses, of which the first C are channels
  localparam int FCW_SLOTS = 8;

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

  // the lane count that the block is meant to have, and the sizes that follow from it
  int lanes = 0;
  int channels = 0;
  int outputs_per_channel = 0;
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("CHANNEL_REGS FAIL %s", message);
  endfunction

  // register port, one transfer at a time
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited = 0;
    @(posedge clk_cfg);
    #0.5;
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 100);
    if (cfg_ack !== 1'b1)
      fail($sformatf("no acknowledge for %s of %03h", write ? "a write" : "a read", address));
    value = cfg_rdata;
    @(posedge clk_cfg);
    #0.5;
    cfg_req = 1'b0;
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] value;
    cfg_access(1'b1, address, data, value);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value);
    if (value !== expected)
      fail($sformatf("%s at %03h reads %08h, expected %08h", what, address, value, expected));
    else
      $display("CHANNEL_REGS read %03h = %08h, %s", address, value, what);
  endtask

  function automatic logic [31:0] pattern(input int slot);
    return 32'hC0DE_0000 | (32'(slot) << 8) | 32'(8'hA5 ^ 8'(slot));
  endfunction

  // what the rotator sees, channel by channel
  task automatic expect_rotator_words(input string when);
    for (int c = 0; c < channels; c++)
      if (dut.freq_word[32*c +: 32] !== pattern(c))
        fail($sformatf("the rotator's frequency word of channel %0d is %08h %s, expected %08h", c,
                       dut.freq_word[32*c +: 32], when, pattern(c)));
  endtask

  // sample input at the regular rate of 512 samples a frame
  bit driving = 1'b0;
  int frame_cycle = 0;
  logic [23:0] noise = 24'h5A3C96;

  always @(posedge clk_dsp) begin
    if (driving && ((frame_cycle * FRAME_SAMPLES) % FRAME_CYCLES) < FRAME_SAMPLES) begin
      smp_in_valid <= 1'b1;
      smp_in_data <= noise;
    end else begin
      smp_in_valid <= 1'b0;
    end
    noise = {noise[22:0], noise[23] ^ noise[22] ^ noise[21] ^ noise[16]};
    frame_cycle = driving ? (frame_cycle + 1) % FRAME_CYCLES : 0;
  end

  // SC-QAM tags: each batch sends K outputs of channel 0, then K of channel 1, and so on
  int scqam_outputs = 0;
  int tag_counts [4] = '{0, 0, 0, 0};

  always @(posedge clk_dsp)
    if (rst_dsp_n && scq_out_valid === 1'b1) begin
      if ($isunknown(scq_out_tag)) begin
        fail($sformatf("SC-QAM output %0d has an unknown tag", scqam_outputs));
      end else begin
        tag_counts[scq_out_tag]++;
        if (int'(scq_out_tag) >= channels)
          fail($sformatf("SC-QAM output %0d carries tag %0d, and the block has %0d channels", scqam_outputs,
                         scq_out_tag, channels));
        else if (int'(scq_out_tag) != (scqam_outputs / outputs_per_channel) % channels)
          fail($sformatf("SC-QAM output %0d carries tag %0d, expected %0d", scqam_outputs, scq_out_tag,
                         (scqam_outputs / outputs_per_channel) % channels));
      end
      scqam_outputs++;
    end

  initial begin
    if (!$value$plusargs("lanes=%d", lanes) || !(lanes inside {10, 12, 14})) begin
      $display("CHANNEL_REGS FAIL +lanes= must give 10, 12 or 14");
      $finish;
    end
    channels = lanes / 2 - 4;
    outputs_per_channel = (lanes / 2) / channels;
    if ($bits(dut.freq_word) != 32 * channels)
      fail($sformatf("the block carries %0d frequency words, %0d lanes have %0d channels",
                     $bits(dut.freq_word) / 32, lanes, channels));

    repeat (10)
      @(posedge clk_cfg);
    #1.1;
    rst_cfg_n = 1'b1;
    @(posedge clk_dsp);
    #0.3;
    rst_dsp_n = 1'b1;

    // identity and reset values of the whole window
    expect_register(REG_ID, ID_BASE + 32'(lanes), "ID");
    for (int slot = 0; slot < FCW_SLOTS; slot++)
      expect_register(REG_FCW + 12'(slot), 32'h0, slot < channels ? "frequency word after reset" :
                      "unused frequency word address after reset");

    // channels first, then the addresses past them, so that a write that aliases lands last
    for (int slot = 0; slot < FCW_SLOTS; slot++)
      cfg_write(REG_FCW + 12'(slot), pattern(slot));
    for (int slot = FCW_SLOTS - 1; slot >= channels; slot--)
      cfg_write(REG_FCW + 12'(slot), ~pattern(slot));
    for (int slot = 0; slot < FCW_SLOTS; slot++)
      expect_register(REG_FCW + 12'(slot), slot < channels ? pattern(slot) : 32'h0,
                      slot < channels ? "frequency word" : "unused frequency word address");
    expect_rotator_words("after writes to every address of the window");

    // traffic on the SC-QAM path, with writes past the last channel while it runs
    cfg_write(REG_CTRL, SCQAM_EN);
    driving = 1'b1;
    repeat (TRAFFIC_FRAMES / 2 * FRAME_CYCLES)
      @(posedge clk_dsp);
    for (int slot = channels; slot < FCW_SLOTS; slot++)
      cfg_write(REG_FCW + 12'(slot), 32'hFFFF_FFFF);
    expect_rotator_words("while the filters run");
    repeat (TRAFFIC_FRAMES / 2 * FRAME_CYCLES)
      @(posedge clk_dsp);
    driving = 1'b0;
    repeat (FRAME_CYCLES)
      @(posedge clk_dsp);
    for (int slot = 0; slot < FCW_SLOTS; slot++)
      expect_register(REG_FCW + 12'(slot), slot < channels ? pattern(slot) : 32'h0,
                      "after the traffic");
    expect_register(REG_ID, ID_BASE + 32'(lanes), "ID at the end");

    // every channel in turn, and the same count of each
    if (scqam_outputs == 0 || scqam_outputs % (channels * outputs_per_channel) != 0)
      fail($sformatf("%0d SC-QAM outputs, not whole batches of %0d", scqam_outputs, channels * outputs_per_channel));
    for (int tag = 0; tag < 4; tag++)
      if (tag_counts[tag] != (tag < channels ? scqam_outputs / channels : 0))
        fail($sformatf("%0d SC-QAM outputs with tag %0d of %0d", tag_counts[tag], tag, scqam_outputs));
    $display("CHANNEL_REGS lanes %0d channels %0d scqam_outputs %0d tags %0d %0d %0d %0d errors %0d",
             lanes, channels, scqam_outputs, tag_counts[0], tag_counts[1], tag_counts[2], tag_counts[3], errors);
    if (errors == 0)
      $display("CHANNEL_REGS PASS");
    else
      $display("CHANNEL_REGS FAIL");
    $finish;
  end

  initial begin
    #100_000;
    $display("CHANNEL_REGS FAIL watchdog");
    $finish;
  end

endmodule
