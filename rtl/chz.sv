module chz #(
  parameter int LANES = 14
) (
  input  logic clk_dsp,
  input  logic clk_cfg,
  input  logic rst_dsp_n,
  input  logic rst_cfg_n,

  input  logic [23:0] smp_in_data,
  input  logic smp_in_valid,

  output logic [31:0] ofdm_out_data,
  output logic ofdm_out_valid,
  output logic [31:0] scq_out_data,
  output logic [1:0] scq_out_tag,
  output logic scq_out_valid,

  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic scan_en,
  input  logic scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0] scan_out
);

  localparam int PAIRS = LANES / 2;
  localparam int CHANNELS = PAIRS - 4;
  localparam int K = PAIRS / CHANNELS;

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic dsp_rst_n;
  logic cfg_rst_n;

  reset_sync u_reset_dsp (
    .clk(clk_dsp),
    .reset_in_n(rst_dsp_n),
    .scan_mode(scan_mode),
    .reset_n(dsp_rst_n)
  );

  reset_sync u_reset_cfg (
    .clk(clk_cfg),
    .reset_in_n(rst_cfg_n),
    .scan_mode(scan_mode),
    .reset_n(cfg_rst_n)
  );

  // halfband and rotator
  logic half_valid;
  logic [31:0] half_data;
  logic [31:0] sample_count;
  logic [32*CHANNELS-1:0] freq_word;
  logic rot_valid;
  logic [1:0] rot_channel;
  logic [31:0] rot_data;

  hbd u_hbd (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .test_en(scan_en),
    .in_valid(smp_in_valid),
    .in_data(smp_in_data),
    .out_valid(half_valid),
    .out_data(half_data),
    .sample_count(sample_count)
  );

  rot #(
    .CHANNELS(CHANNELS)
  ) u_rot (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .test_en(scan_en),
    .in_valid(half_valid),
    .in_data(half_data),
    .freq_word(freq_word),
    .out_valid(rot_valid),
    .out_channel(rot_channel),
    .out_data(rot_data)
  );

  // history banks and crossbar
  logic [PAIRS-1:0] read_enable;
  logic [7*PAIRS-1:0] read_row;
  logic [64*PAIRS-1:0] bank_word;
  logic [PAIRS*PAIRS-1:0] cross_select;
  logic [64*PAIRS-1:0] pair_word;
  logic ofdm_written;
  logic [CHANNELS-1:0] scqam_written;
  logic queue_high;

  sbuf #(
    .PAIRS(PAIRS),
    .CHANNELS(CHANNELS)
  ) u_sbuf (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .test_en(scan_en),
    .ofdm_valid(half_valid),
    .ofdm_data(half_data),
    .scqam_valid(rot_valid),
    .scqam_channel(rot_channel),
    .scqam_data(rot_data),
    .read_enable(read_enable),
    .read_row(read_row),
    .bank_word(bank_word),
    .ofdm_written(ofdm_written),
    .scqam_written(scqam_written),
    .queue_high(queue_high)
  );

  xbar #(
    .PAIRS(PAIRS)
  ) u_xbar (
    .clk(clk_dsp),
    .bank_word(bank_word),
    .select(cross_select),
    .pair_word(pair_word)
  );

  // coefficient store
  logic coef_read;
  logic [5:0] coef_read_addr;
  logic [3:0] tap_index;
  logic [15:0] coef;
  logic coef_req;
  logic coef_write;
  logic [5:0] coef_addr;
  logic [255:0] coef_wdata;
  logic coef_ack;
  logic [255:0] coef_rdata;

  cst u_cst (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .test_en(scan_en),
    .filter_read(coef_read),
    .filter_addr(coef_read_addr),
    .tap_index(tap_index),
    .coef(coef),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_ack(coef_ack),
    .coef_rdata(coef_rdata)
  );

  // scheduler
  logic [PAIRS-1:0] load_newer;
  logic [PAIRS-1:0] load_older;
  logic [PAIRS-1:0] tap_valid;
  logic [1:0] tap_mode;
  logic tap_first;
  logic tap_last;
  logic [PAIRS-1:0] pair_enable;
  logic dump_valid;
  logic [PAIRS-1:0] dump_pairs;
  logic dump_scqam;
  logic [31:0] swap_count;
  logic swap_arm;
  logic swap_armed;
  logic swap_done;
  logic swap_busy;
  logic active_set;

  sched #(
    .PAIRS(PAIRS),
    .CHANNELS(CHANNELS),
    .K(K)
  ) u_sched (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .ofdm_written(ofdm_written),
    .scqam_written(scqam_written),
    .queue_high(queue_high),
    .read_enable(read_enable),
    .read_row(read_row),
    .cross_select(cross_select),
    .coef_read(coef_read),
    .coef_read_addr(coef_read_addr),
    .tap_index(tap_index),
    .load_newer(load_newer),
    .load_older(load_older),
    .tap_valid(tap_valid),
    .tap_mode(tap_mode),
    .tap_first(tap_first),
    .tap_last(tap_last),
    .pair_enable(pair_enable),
    .dump_valid(dump_valid),
    .dump_pairs(dump_pairs),
    .dump_scqam(dump_scqam),
    .swap_count(swap_count),
    .swap_arm(swap_arm),
    .swap_armed(swap_armed),
    .swap_done(swap_done),
    .swap_busy(swap_busy),
    .active_set(active_set)
  );

  // lane array, a clock gate for each pair
  logic [PAIRS-1:0] pair_clk;
  logic [80*PAIRS-1:0] dump;

  for (genvar i = 0; i < PAIRS; i++) begin : pair
    cg_cell u_clock_gate (
      .clk(clk_dsp),
      .enable(pair_enable[i] || !dsp_rst_n),
      .test_enable(scan_en),
      .gclk(pair_clk[i])
    );
  end

  for (genvar l = 0; l < LANES; l++) begin : lane
    lane #(
      .QUAD(l % 2)
    ) u_lane (
      .clk(pair_clk[l/2]),
      .rst_n(dsp_rst_n),
      .word(pair_word[64*(l/2) +: 64]),
      .load_newer(load_newer[l/2]),
      .load_older(load_older[l/2]),
      .tap_valid(tap_valid[l/2]),
      .tap_mode(tap_mode),
      .tap_first(tap_first),
      .tap_last(tap_last),
      .coef(coef),
      .dump(dump[40*l +: 40])
    );
  end

  // formatter
  logic ofdm_enable;
  logic scqam_enable;

  fmt #(
    .PAIRS(PAIRS),
    .K(K)
  ) u_fmt (
    .clk(clk_dsp),
    .rst_n(dsp_rst_n),
    .dump(dump),
    .dump_valid(dump_valid),
    .dump_pairs(dump_pairs),
    .dump_scqam(dump_scqam),
    .ofdm_enable(ofdm_enable),
    .scqam_enable(scqam_enable),
    .ofdm_out_valid(ofdm_out_valid),
    .ofdm_out_data(ofdm_out_data),
    .scq_out_valid(scq_out_valid),
    .scq_out_data(scq_out_data),
    .scq_out_tag(scq_out_tag)
  );

  // register port
  regs #(
    .LANES(LANES),
    .CHANNELS(CHANNELS)
  ) u_regs (
    .clk_cfg(clk_cfg),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .clk_dsp(clk_dsp),
    .dsp_rst_n(dsp_rst_n),
    .test_en(scan_en),
    .ofdm_enable(ofdm_enable),
    .scqam_enable(scqam_enable),
    .freq_word(freq_word),
    .swap_count(swap_count),
    .swap_arm(swap_arm),
    .swap_busy(swap_busy),
    .swap_armed(swap_armed),
    .swap_done(swap_done),
    .active_set(active_set),
    .sample_count(sample_count),
    .coef_req(coef_req),
    .coef_write(coef_write),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_ack(coef_ack),
    .coef_rdata(coef_rdata)
  );

endmodule
