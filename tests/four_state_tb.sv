`timescale 1ns/1ps

module four_state_tb;

  localparam real DSP_PERIOD = 1.0;
  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_OFFSET = 1.37;
  localparam int FRAME_CYCLES = 1250;
  localparam int FRAME_SAMPLES = 512;
  localparam int RESET_CFG_CYCLES = 10;
  localparam int IDLE_CYCLES = 400;
  localparam int TRAFFIC_CYCLES = 2500;
  localparam int TAIL_CYCLES = 300;

  // the synchronizer takes two edges and the synchronous reset a third
  localparam int RESET_ACTS = 4;

  // scan_out bit c is the end of chain c, and chain 15 shifts on clk_cfg
  localparam int CHAINS = 16;
  localparam int CFG_CHAIN = 15;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_SAMPLE_COUNT = 12'h005;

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

  // reset state of each domain, counted in edges of its own clock while its reset input is low
  int dsp_reset_edges = 0;
  int cfg_reset_edges = 0;
  bit dsp_known = 1'b0;
  bit cfg_known = 1'b0;

  always @(posedge clk_dsp) begin
    dsp_reset_edges = rst_dsp_n ? 0 : dsp_reset_edges + 1;
    if (dsp_reset_edges >= RESET_ACTS)
      dsp_known = 1'b1;
  end

  always @(posedge clk_cfg) begin
    cfg_reset_edges = rst_cfg_n ? 0 : cfg_reset_edges + 1;
    if (cfg_reset_edges >= RESET_ACTS)
      cfg_known = 1'b1;
  end

  // control outputs, sampled in mid-cycle of their own clock
  int checked [5];
  int unknown [5];
  int high [5];
  realtime first_unknown [5];
  string names [5] = '{"ofdm_out_valid", "scq_out_valid", "cfg_ack", "scan_out_dsp", "scan_out_cfg"};

  initial
    for (int i = 0; i < 5; i++) begin
      checked[i] = 0;
      unknown[i] = 0;
      high[i] = 0;
      first_unknown[i] = -1.0;
    end

  function automatic void judge(input int index, input logic [15:0] value);
    checked[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_unknown[index] < 0.0)
        first_unknown[index] = $realtime;
    end else if (value != '0) begin
      high[index]++;
    end
  endfunction

  // each scan_out bit alone, sampled on its chain's clock: unknown or high is bad
  int bit_checked [CHAINS];
  int bit_unknown [CHAINS];
  int bit_high [CHAINS];
  realtime bit_first_bad [CHAINS];

  initial
    for (int c = 0; c < CHAINS; c++) begin
      bit_checked[c] = 0;
      bit_unknown[c] = 0;
      bit_high[c] = 0;
      bit_first_bad[c] = -1.0;
    end

  function automatic void judge_bit(input int chain);
    bit_checked[chain]++;
    if ($isunknown(scan_out[chain]))
      bit_unknown[chain]++;
    else if (scan_out[chain] !== 1'b0)
      bit_high[chain]++;
    if (scan_out[chain] !== 1'b0 && bit_first_bad[chain] < 0.0)
      bit_first_bad[chain] = $realtime;
  endfunction

  always @(negedge clk_dsp)
    if (dsp_known) begin
      judge(0, 16'(ofdm_out_valid));
      judge(1, 16'(scq_out_valid));
      judge(3, {1'b0, scan_out[14:0]});
      for (int c = 0; c < CHAINS; c++)
        if (c != CFG_CHAIN)
          judge_bit(c);
    end

  always @(negedge clk_cfg)
    if (cfg_known) begin
      judge(2, 16'(cfg_ack));
      judge(4, 16'(scan_out[15]));
      judge_bit(CFG_CHAIN);
    end

  // sample input at the regular rate of 512 samples a frame
  bit driving = 1'b0;
  int frame_cycle = 0;
  int samples = 0;
  logic [23:0] noise = 24'h5A3C96;

  always @(posedge clk_dsp) begin
    if (driving && ((frame_cycle * FRAME_SAMPLES) % FRAME_CYCLES) < FRAME_SAMPLES) begin
      smp_in_valid <= 1'b1;
      smp_in_data <= noise;
      samples++;
    end else begin
      smp_in_valid <= 1'b0;
    end
    noise = {noise[22:0], noise[23] ^ noise[22] ^ noise[21] ^ noise[16]};
    frame_cycle = driving ? (frame_cycle + 1) % FRAME_CYCLES : 0;
  end

  // register port, one transfer at a time
  int acks = 0;

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data);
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
    if (cfg_ack === 1'b1)
      acks++;
    @(posedge clk_cfg);
    #0.5;
    cfg_req = 1'b0;
  endtask

  task automatic dsp_cycles(input int count);
    repeat (count)
      @(posedge clk_dsp);
  endtask

  initial begin
    // both resets from power-up, the clocks running
    repeat (RESET_CFG_CYCLES)
      @(posedge clk_cfg);
    #1.1;
    rst_cfg_n = 1'b1;
    @(posedge clk_dsp);
    #0.3;
    rst_dsp_n = 1'b1;

    // no traffic, a few register accesses
    cfg_access(1'b0, REG_ID, '0);
    cfg_access(1'b1, REG_CTRL, 32'h3);
    cfg_access(1'b0, REG_STATUS, '0);
    dsp_cycles(IDLE_CYCLES);

    // traffic, with each reset alone in its middle
    driving = 1'b1;
    dsp_cycles(TRAFFIC_CYCLES);
    #0.37;
    rst_dsp_n = 1'b0;
    dsp_cycles(8);
    #0.61;
    rst_dsp_n = 1'b1;
    cfg_access(1'b1, REG_CTRL, 32'h3);
    dsp_cycles(TRAFFIC_CYCLES / 2);
    #0.2;
    rst_cfg_n = 1'b0;
    repeat (4)
      @(posedge clk_cfg);
    #1.1;
    rst_cfg_n = 1'b1;
    cfg_access(1'b0, REG_SAMPLE_COUNT, '0);
    dsp_cycles(TRAFFIC_CYCLES / 2);
    driving = 1'b0;
    dsp_cycles(TAIL_CYCLES);

    for (int i = 0; i < 5; i++)
      $display("FOUR_STATE output %s checked %0d unknown %0d high %0d first_unknown_ns %0.3f",
               names[i], checked[i], unknown[i], high[i], first_unknown[i]);
    for (int c = 0; c < CHAINS; c++)
      $display("FOUR_STATE scan_out %0d clock %s checked %0d unknown %0d high %0d first_bad_ns %0.3f",
               c, c == CFG_CHAIN ? "clk_cfg" : "clk_dsp", bit_checked[c], bit_unknown[c], bit_high[c],
               bit_first_bad[c]);
    $display("FOUR_STATE samples %0d acknowledges %0d end_ns %0.1f", samples, acks, $realtime);
    $finish;
  end

endmodule
