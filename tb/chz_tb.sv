`timescale 1ns/1ps

module chz_tb;

  localparam int FRAME_CYCLES = 1250;
  localparam int FRAME_SAMPLES = 512;
  localparam int BURST_CYCLES = 1024;
  localparam int MAX_SAMPLES = 32768;
  localparam int MAX_OFDM = 16384;
  localparam int MAX_SCQAM = 4096;
  localparam int MAX_CHANNELS = 3;
  localparam int FIRST_OFDM = 31;
  localparam int FIRST_SCQAM = 3;
  localparam int MAX_PRINTED = 30;
  localparam int CFG_TIMEOUT = 200;
  localparam int DRAIN_TIMEOUT = 4000;
  localparam real CFG_PERIOD = 5.0;
  localparam real CFG_HOLD = 0.5;

  // outputs may still leave for this many clk_dsp edges after rst_dsp_n falls
  localparam int RESET_GRACE = 4;

  // outputs that reached the formatter before an enable was cleared may still leave
  localparam int ENABLE_GRACE = 16;

  // clock gates at LANES = 14, and the cycles for which an idle block must keep them shut
  localparam int CLOCK_GATES = 82;
  localparam int GATE_WINDOW = 64;

  // rst_dsp_n reaches the registers two clk_dsp edges after it rises
  localparam int RESET_LATENCY = 2;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h001;
  localparam logic [11:0] REG_STATUS = 12'h002;
  localparam logic [11:0] REG_SWAP_COUNT = 12'h003;
  localparam logic [11:0] REG_SWAP_ARM = 12'h004;
  localparam logic [11:0] REG_SAMPLE_COUNT = 12'h005;
  localparam logic [11:0] REG_FCW = 12'h008;
  localparam logic [11:0] REG_COEF_DATA = 12'h010;
  localparam logic [11:0] REG_COEF_CMD = 12'h018;

  localparam logic [31:0] ID_BASE = 32'h4348_5A00;
  localparam logic [31:0] OFDM_EN = 32'h1;
  localparam logic [31:0] SCQAM_EN = 32'h2;
  localparam logic [31:0] ARMED = 32'h01;
  localparam logic [31:0] DONE = 32'h02;
  localparam logic [31:0] REFUSED = 32'h04;
  localparam logic [31:0] ACTIVE_B = 32'h08;
  localparam logic [31:0] COEF_WRITE = 32'h100;

  localparam int CHECK_OFF = 0;
  localparam int CHECK_SILENT = 1;
  localparam int CHECK_STREAM = 2;
  localparam int CHECK_SEARCH = 3;

  // ports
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
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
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
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk_dsp = ~clk_dsp;
    end
  end

  // clk_cfg starts at an odd offset, away from the clk_dsp edges
  initial begin
    #1.37;
    forever begin
      clk_cfg = ~clk_cfg;
      #(CFG_PERIOD / 2.0);
    end
  end

  // case vectors
  logic [31:0]  meta [8];
  logic [23:0]  samples [MAX_SAMPLES];
  logic [255:0] coef_words [6];
  logic [31:0]  freq_words [MAX_CHANNELS];
  logic [31:0]  ofdm_set0 [MAX_OFDM];
  logic [31:0]  ofdm_set1 [MAX_OFDM];
  logic [35:0]  scqam_expected [MAX_SCQAM];

  int sample_total = 0;
  int ofdm_total = 0;
  int scqam_total = 0;
  int case_pattern = 0;
  int lanes = 0;
  int banks = 0;
  int channels = 0;
  int per_batch = 0;

  // bench state
  string test_name = "";
  bit gate_probes = 1'b0;
  int errors = 0;
  bit completed = 1'b0;
  longint dsp_cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED)
      $display("%0.3f ns: ERROR %s", $realtime, message);
    if (errors == MAX_PRINTED)
      $display("%0.3f ns: further errors are counted, not printed", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  always @(posedge clk_dsp)
    dsp_cycle <= dsp_cycle + 1;

  // case loading
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++)
      meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[3] != 10 && meta[3] != 12 && meta[3] != 14) begin
      fail($sformatf("case %s: meta.hex is missing or gives LANES = %0d", name, meta[3]));
      $finish;
    end
    if (lanes != 0 && meta[3] != lanes)
      fail($sformatf("case %s is for LANES = %0d, not %0d", name, meta[3], lanes));
    lanes = meta[3];
    banks = lanes / 2;
    channels = banks - 4;
    per_batch = banks / channels;
    sample_total = meta[0];
    ofdm_total = meta[1];
    scqam_total = meta[2];
    case_pattern = meta[4];
    if (sample_total > MAX_SAMPLES || ofdm_total > MAX_OFDM || scqam_total > MAX_SCQAM) begin
      fail($sformatf("case %s is larger than the bench's arrays", name));
      $finish;
    end
    if (meta[5] != FIRST_OFDM || meta[6] != FIRST_SCQAM)
      fail($sformatf("case %s starts at o[%0d] and s[%0d]", name, meta[5], meta[6]));
    $readmemh({folder, "samples.hex"}, samples);
    $readmemh({folder, "coef.hex"}, coef_words);
    $readmemh({folder, "fcw.hex"}, freq_words);
    $readmemh({folder, "ofdm_set0.hex"}, ofdm_set0);
    $readmemh({folder, "ofdm_set1.hex"}, ofdm_set1);
    $readmemh({folder, "scq.hex"}, scqam_expected);
    note($sformatf("case %s: %0d samples, %0d OFDM and %0d SC-QAM outputs, LANES %0d, pattern %0d",
                   name, sample_total, ofdm_total, scqam_total, lanes, case_pattern));
    if (ofdm_due(sample_total) != ofdm_total || scqam_due(sample_total) != scqam_total)
      note($sformatf("case %s: the bench expects %0d OFDM and %0d SC-QAM outputs from its samples",
                     name, ofdm_due(sample_total), scqam_due(sample_total)));
  endtask

  // outputs due from a stream of samples, counting whole OFDM slots and SC-QAM batches
  function automatic int ofdm_due(input int samples_in);
    int halfband = samples_in / 2;
    if (halfband < FIRST_OFDM + banks)
      return 0;
    return ((halfband - FIRST_OFDM) / banks) * banks;
  endfunction

  function automatic int scqam_due(input int samples_in);
    int blocks = samples_in / 32;
    if (blocks < FIRST_SCQAM + per_batch)
      return 0;
    return ((blocks - FIRST_SCQAM) / per_batch) * per_batch * channels;
  endfunction

  // throughput window
  longint window_begin = 0;
  longint window_end = 0;
  int window_samples = 0;
  int window_ofdm = 0;
  int window_scqam [MAX_CHANNELS];

  function automatic bit in_window(input longint cycle);
    return window_end > 0 && cycle >= window_begin && cycle < window_end;
  endfunction

  // sample driver
  bit regular_slot [FRAME_CYCLES];
  bit driving = 1'b0;
  bit idle_junk = 1'b1;
  int pattern = 0;
  int frame_cycle = 0;
  int frames_driven = 0;
  int sample_index = 0;
  int sample_limit = 0;
  longint stream_first_edge = -1;
  logic [23:0] junk = 24'h5A3C96;

  initial begin
    for (int cycle = 0; cycle < FRAME_CYCLES; cycle++)
      regular_slot[cycle] = 1'b0;
    for (int k = 0; k < FRAME_SAMPLES; k++)
      regular_slot[(k * FRAME_CYCLES) / FRAME_SAMPLES] = 1'b1;
    for (int c = 0; c < MAX_CHANNELS; c++)
      window_scqam[c] = 0;
  end

  function automatic bit sample_slot(input int cycle);
    if (pattern == 1)
      return cycle < BURST_CYCLES && cycle % 2 == 0;
    return regular_slot[cycle];
  endfunction

  always @(posedge clk_dsp) begin
    if (driving && frame_cycle == 0 && frames_driven == 0)
      stream_first_edge = dsp_cycle;
    if (driving && sample_slot(frame_cycle) && sample_index < sample_limit) begin
      smp_in_valid <= 1'b1;
      smp_in_data <= samples[sample_index % sample_total];
      if (in_window(dsp_cycle))
        window_samples++;
      sample_index++;
    end else begin
      smp_in_valid <= 1'b0;
      if (idle_junk)
        smp_in_data <= junk;
    end
    junk = {junk[22:0], junk[23] ^ junk[22] ^ junk[21] ^ junk[16]};
    if (driving) begin
      frame_cycle++;
      if (frame_cycle == FRAME_CYCLES) begin
        frame_cycle = 0;
        frames_driven++;
      end
    end
  end

  task automatic start_stream(input int limit);
    @(negedge clk_dsp);
    pattern = case_pattern;
    frame_cycle = 0;
    frames_driven = 0;
    sample_index = 0;
    sample_limit = limit;
    driving = 1'b1;
  endtask

  task automatic stop_stream();
    @(negedge clk_dsp);
    driving = 1'b0;
  endtask

  task automatic wait_samples(input int count);
    wait (sample_index >= count);
  endtask

  // OFDM checker
  int ofdm_mode = CHECK_OFF;
  int ofdm_index = 0;
  int ofdm_set = 0;
  int ofdm_flip_at = -1;
  int ofdm_free_flips = 0;
  int ofdm_flip_index = -1;
  int ofdm_flips = 0;
  int ofdm_checked = 0;
  int ofdm_extra = 0;
  int ofdm_found_at = -1;

  function automatic logic [31:0] ofdm_value(input int set, input int index);
    return set != 0 ? ofdm_set1[index] : ofdm_set0[index];
  endfunction

  // the true flip may lie earlier where both sets give the same output
  function automatic bit flip_at_slot_start(input int index);
    for (int k = index; k >= 0; k--) begin
      if (k % banks == 0)
        return 1'b1;
      if (ofdm_set0[k - 1] !== ofdm_set1[k - 1])
        return 1'b0;
    end
    return 1'b0;
  endfunction

  function automatic void flip_ofdm();
    ofdm_set = 1 - ofdm_set;
    ofdm_flip_index = ofdm_index;
    ofdm_flips++;
    note($sformatf("OFDM outputs change to set %0d at output %0d (o[%0d])",
                   ofdm_set, ofdm_index, ofdm_index + FIRST_OFDM));
  endfunction

  function automatic void judge_ofdm(input logic [31:0] data);
    logic [31:0] expected;
    logic [31:0] other;
    int found;
    if (ofdm_mode == CHECK_SILENT) begin
      fail($sformatf("OFDM output %08h is valid where none may leave", data));
      return;
    end
    if (ofdm_mode == CHECK_SEARCH) begin
      found = -1;
      for (int k = ofdm_index; k < ofdm_total && found < 0; k++)
        if (data === ofdm_value(ofdm_set, k))
          found = k;
      if (found < 0) begin
        fail($sformatf("OFDM output %08h matches no expected output from %0d on", data, ofdm_index));
        return;
      end
      note($sformatf("OFDM outputs resume at output %0d (o[%0d])", found, found + FIRST_OFDM));
      ofdm_index = found;
      ofdm_found_at = found;
      ofdm_mode = CHECK_STREAM;
    end
    if (ofdm_index >= ofdm_total) begin
      ofdm_extra++;
      return;
    end
    if (ofdm_index == ofdm_flip_at)
      flip_ofdm();
    expected = ofdm_value(ofdm_set, ofdm_index);
    other = ofdm_value(1 - ofdm_set, ofdm_index);
    if (data !== expected) begin
      if (ofdm_free_flips > 0 && data === other) begin
        ofdm_free_flips--;
        flip_ofdm();
        if (!flip_at_slot_start(ofdm_index))
          fail($sformatf("OFDM set changes inside a slot, at output %0d (o[%0d])",
                         ofdm_index, ofdm_index + FIRST_OFDM));
      end else begin
        fail($sformatf("OFDM output %0d (o[%0d]): expected %08h (set %0d), got %08h",
                       ofdm_index, ofdm_index + FIRST_OFDM, expected, ofdm_set, data));
      end
    end
    ofdm_index++;
    ofdm_checked++;
  endfunction

  always @(posedge clk_dsp) begin
    if (ofdm_mode != CHECK_OFF) begin
      if ($isunknown(ofdm_out_valid)) begin
        fail("ofdm_out_valid is unknown");
      end else if (ofdm_out_valid) begin
        if (in_window(dsp_cycle))
          window_ofdm++;
        judge_ofdm(ofdm_out_data);
      end
    end
  end

  // SC-QAM checker
  int scqam_mode = CHECK_OFF;
  int scqam_index = 0;
  int scqam_checked = 0;
  int scqam_extra = 0;
  int scqam_per_tag [4];

  initial
    for (int tag = 0; tag < 4; tag++)
      scqam_per_tag[tag] = 0;

  function automatic void judge_scqam(input logic [1:0] tag, input logic [31:0] data);
    logic [35:0] got;
    int found;
    got = {2'b00, tag, data};
    if (scqam_mode == CHECK_SILENT) begin
      fail($sformatf("SC-QAM output tag %0d data %08h is valid where none may leave", tag, data));
      return;
    end
    if (scqam_mode == CHECK_SEARCH) begin
      found = -1;
      for (int k = scqam_index; k < scqam_total && found < 0; k++)
        if (got === scqam_expected[k])
          found = k;
      if (found < 0) begin
        fail($sformatf("SC-QAM output tag %0d data %08h matches no expected output from %0d on",
                       tag, data, scqam_index));
        return;
      end
      note($sformatf("SC-QAM outputs resume at output %0d", found));
      scqam_index = found;
      scqam_mode = CHECK_STREAM;
    end
    if (scqam_index >= scqam_total) begin
      scqam_extra++;
      return;
    end
    if (got !== scqam_expected[scqam_index])
      fail($sformatf("SC-QAM output %0d: expected tag %0d data %08h, got tag %0d data %08h",
                     scqam_index, scqam_expected[scqam_index][35:32],
                     scqam_expected[scqam_index][31:0], tag, data));
    scqam_per_tag[tag]++;
    scqam_index++;
    scqam_checked++;
  endfunction

  always @(posedge clk_dsp) begin
    if (scqam_mode != CHECK_OFF) begin
      if ($isunknown(scq_out_valid)) begin
        fail("scq_out_valid is unknown");
      end else if (scq_out_valid) begin
        if (in_window(dsp_cycle) && !$isunknown(scq_out_tag) && int'(scq_out_tag) < MAX_CHANNELS)
          window_scqam[scq_out_tag]++;
        judge_scqam(scq_out_tag, scq_out_data);
      end
    end
  end

  task automatic set_checkers(input int ofdm, input int scqam);
    @(negedge clk_dsp);
    ofdm_mode = ofdm;
    scqam_mode = scqam;
  endtask

  task automatic restart_checkers();
    @(negedge clk_dsp);
    ofdm_index = 0;
    ofdm_set = 0;
    ofdm_flip_at = -1;
    ofdm_free_flips = 0;
    ofdm_flip_index = -1;
    ofdm_flips = 0;
    ofdm_checked = 0;
    ofdm_extra = 0;
    scqam_index = 0;
    scqam_checked = 0;
    scqam_extra = 0;
    ofdm_mode = CHECK_STREAM;
    scqam_mode = CHECK_STREAM;
  endtask

  task automatic wait_outputs(input int ofdm_count, input int scqam_count);
    int idle = 0;
    int last_ofdm;
    int last_scqam;
    while ((ofdm_index < ofdm_count || scqam_index < scqam_count) && idle < DRAIN_TIMEOUT) begin
      last_ofdm = ofdm_index;
      last_scqam = scqam_index;
      @(posedge clk_dsp);
      if (ofdm_index == last_ofdm && scqam_index == last_scqam)
        idle++;
      else
        idle = 0;
    end
    if (ofdm_index < ofdm_count)
      fail($sformatf("OFDM stream stops at output %0d, %0d are due", ofdm_index, ofdm_count));
    if (scqam_index < scqam_count)
      fail($sformatf("SC-QAM stream stops at output %0d, %0d are due", scqam_index, scqam_count));
  endtask

  task automatic drain_and_count();
    wait_outputs(ofdm_due(sample_index), scqam_due(sample_index));
    repeat (200)
      @(posedge clk_dsp);
  endtask

  task automatic wait_flip(input int flips, input int timeout_cycles);
    int waited = 0;
    while (ofdm_flips < flips && waited < timeout_cycles) begin
      @(posedge clk_dsp);
      waited++;
    end
    if (ofdm_flips < flips)
      fail($sformatf("no change of the OFDM set within %0d cycles", timeout_cycles));
  endtask

  // register port monitor, sampling in mid-cycle
  bit cfg_judge = 1'b0;
  bit cfg_ack_before = 1'b0;
  bit ack_forbidden = 1'b0;
  int cfg_grace = 0;
  int cfg_acks = 0;

  always @(negedge clk_cfg) begin
    if (cfg_judge) begin
      if ($isunknown(cfg_ack)) begin
        fail("cfg_ack is unknown");
      end else if (cfg_ack) begin
        cfg_acks++;
        if (cfg_grace > 0)
          note("cfg_ack in the clk_cfg cycles after rst_cfg_n fell (not judged)");
        else if (!cfg_req)
          fail("cfg_ack without a request");
        if (cfg_ack_before)
          fail("cfg_ack high for two cycles");
        if (cfg_req && cfg_we && cfg_rdata !== 32'h0)
          fail($sformatf("cfg_rdata is %08h after a write", cfg_rdata));
        if (ack_forbidden && !rst_dsp_n)
          fail("cfg_ack while rst_dsp_n is asserted, for a request made during the reset");
      end
    end
    if (cfg_grace > 0)
      cfg_grace--;
    cfg_ack_before = cfg_ack === 1'b1;
  end

  // register port, one transfer at a time
  // requests change CFG_HOLD after a clk_cfg edge and cfg_ack is sampled in mid-cycle, so neither races the edge.
  // now raises the request at once rather than after the next edge, and hold leaves it high after cfg_ack.
  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit now = 1'b0, input bit hold = 1'b0);
    int waited = 0;
    if (!now) begin
      @(posedge clk_cfg);
      #(CFG_HOLD);
    end
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    do begin
      @(negedge clk_cfg);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    read_data = cfg_rdata;
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for a %s of 0x%03h within %0d cycles", write ? "write" : "read",
                     address, CFG_TIMEOUT));
      read_data = 'x;
    end
    @(posedge clk_cfg);
    #(CFG_HOLD);
    if (!hold)
      cfg_req = 1'b0;
  endtask

  task automatic cfg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  task automatic cfg_read(input logic [11:0] address, output logic [31:0] data);
    cfg_access(1'b0, address, '0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what,
                                 input bit now = 1'b0);
    logic [31:0] value;
    cfg_access(1'b0, address, '0, value, now);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads %08h, expected %08h", what, address, value, expected));
  endtask

  task automatic stage_word(input logic [255:0] value);
    for (int i = 0; i < 8; i++)
      cfg_write(12'(REG_COEF_DATA + i), value[32 * i +: 32]);
  endtask

  task automatic write_store(input int word, input logic [255:0] value);
    stage_word(value);
    cfg_write(REG_COEF_CMD, COEF_WRITE | 32'(word));
  endtask

  task automatic expect_store(input int word, input logic [255:0] expected, input string what);
    logic [31:0] part;
    cfg_write(REG_COEF_CMD, 32'(word));
    for (int i = 0; i < 8; i++) begin
      cfg_read(12'(REG_COEF_DATA + i), part);
      if (part !== expected[32 * i +: 32])
        fail($sformatf("%s: store word %0d bits %0d:%0d read %08h, expected %08h", what, word,
                       32 * i + 31, 32 * i, part, expected[32 * i +: 32]));
    end
  endtask

  task automatic expect_sample_count();
    logic [31:0] value;
    int first;
    int last;
    first = sample_index;
    cfg_read(REG_SAMPLE_COUNT, value);
    last = sample_index;
    if ($isunknown(value) || int'(value) < first - 2 || int'(value) > last)
      fail($sformatf("SAMPLE_COUNT reads %0d while %0d to %0d samples were driven", value, first, last));
  endtask

  // reset and configuration
  task automatic power_on(input bit through_bypass = 1'b0);
    rst_dsp_n = 1'b0;
    rst_cfg_n = 1'b0;
    ofdm_mode = CHECK_OFF;
    scqam_mode = CHECK_OFF;
    cfg_judge = 1'b0;

    // scan_mode high for part of the first reset reaches the synchronizers' bypass
    scan_mode = through_bypass;
    repeat (6)
      @(posedge clk_cfg);
    scan_mode = 1'b0;
    repeat (4)
      @(posedge clk_cfg);

    #1.1;
    rst_cfg_n = 1'b1;
    @(posedge clk_dsp);
    #(0.3 * period_ns);
    rst_dsp_n = 1'b1;
    @(negedge clk_dsp);
    ofdm_mode = CHECK_SILENT;
    scqam_mode = CHECK_SILENT;
    cfg_judge = 1'b1;
    repeat (2)
      @(posedge clk_cfg);
    expect_gates_closed("after reset");
  endtask

  // every clock gate stays shut while no sample, batch or register transfer is under way
  task automatic expect_gates_closed(input string when, input int settle = 8);
    repeat (settle)
      @(posedge clk_dsp);
    @(negedge clk_dsp);
    gate_watch::window++;
    gate_watch::open_gates = 0;
    gate_watch::edges = 0;
    gate_watch::first_open = "";
    gate_watch::idle = 1'b1;
    repeat (GATE_WINDOW)
      @(posedge clk_dsp);
    #(0.1 * period_ns);
    gate_watch::idle = 1'b0;

    // without probes the check has nothing to look at, which fails where the probes were asked for
    if (gate_watch::gates == 0) begin
      if (gate_probes)
        fail($sformatf("no clock gate probe in the design, so the gates cannot be checked %s", when));
      else
        note($sformatf("clock gates NOT CHECKED %s: this build has no gate probes", when));
      return;
    end
    if (lanes == 14 && gate_watch::gates != CLOCK_GATES)
      fail($sformatf("%0d clock gates probed, the block has %0d", gate_watch::gates, CLOCK_GATES));
    if (gate_watch::open_gates > 0)
      fail($sformatf("%0d clock gates open %s, %0d gated edges in %0d cycles, first %s", gate_watch::open_gates,
                     when, gate_watch::edges, GATE_WINDOW, gate_watch::first_open));
    else
      note($sformatf("%0d clock gates shut for %0d cycles %s", gate_watch::gates, GATE_WINDOW, when));
  endtask

  task automatic configure(input logic [31:0] control);
    expect_register(REG_ID, ID_BASE + 32'(lanes), "ID");
    for (int w = 0; w < 6; w++)
      write_store(w, coef_words[w]);
    for (int c = 0; c < channels; c++)
      cfg_write(12'(REG_FCW + c), freq_words[c]);
    if (control != 0)
      cfg_write(REG_CTRL, control);
  endtask

  // swap helpers
  function automatic int pick_swap_output(input int near, input bit odd);
    for (int n = near; n < near + 4 * banks; n++)
      if (n % 2 == int'(odd) && (n - FIRST_OFDM) % banks != 0)
        return n;
    return near;
  endfunction

  // polls STATUS until the swap is complete, and STATUS must still read before_swap until the count is reached
  task automatic watch_swap(input int count, input logic [31:0] before_swap, input logic [31:0] after_swap,
                            input int timeout_cycles);
    logic [31:0] status;
    logic [31:0] fired;
    longint start;
    int driven;
    bit complete = 1'b0;
    bit left_armed = 1'b0;
    fired = after_swap & ~DONE;
    start = dsp_cycle;
    while (!complete && dsp_cycle - start < longint'(timeout_cycles)) begin
      driven = sample_index;
      cfg_read(REG_STATUS, status);
      if (driven < count && status !== before_swap)
        fail($sformatf("STATUS reads %08h with %0d samples in and the swap count at %0d", status, driven, count));
      else if (status === before_swap && left_armed)
        fail($sformatf("STATUS returns to %08h after the swap", status));
      else if (status !== before_swap && status !== fired && status !== after_swap)
        fail($sformatf("STATUS reads %08h during the swap, expected %08h, %08h or %08h",
                       status, before_swap, fired, after_swap));
      left_armed = status !== before_swap;
      complete = status === after_swap;
    end
    if (!complete)
      fail($sformatf("STATUS does not reach %08h within %0d cycles", after_swap, timeout_cycles));
  endtask

  // while armed, writes to SWAP_COUNT, store words 4 and 5 and SWAP_ARM are refused
  task automatic check_refusals(input logic [31:0] count, input logic [31:0] armed_status);
    cfg_write(REG_SWAP_COUNT, count ^ 32'h00FF_F0F0);
    expect_register(REG_STATUS, armed_status | REFUSED, "STATUS after a SWAP_COUNT write while armed");
    expect_register(REG_SWAP_COUNT, count, "SWAP_COUNT after its refused write");
    cfg_write(REG_STATUS, 32'h0);
    expect_register(REG_STATUS, armed_status | REFUSED, "STATUS after writing 0 to it");
    cfg_write(REG_STATUS, REFUSED);
    expect_register(REG_STATUS, armed_status, "STATUS after clearing refused");

    stage_word(~coef_words[4]);
    for (int w = 4; w < 6; w++) begin
      cfg_write(REG_COEF_CMD, COEF_WRITE | 32'(w));
      expect_register(REG_STATUS, armed_status | REFUSED, $sformatf("STATUS after a write of store word %0d while armed", w));
      cfg_write(REG_STATUS, REFUSED);
    end

    cfg_write(REG_SWAP_ARM, 32'h1);
    expect_register(REG_STATUS, armed_status | REFUSED, "STATUS after a second arm");
    cfg_write(REG_STATUS, REFUSED);
    expect_register(REG_STATUS, armed_status, "STATUS after clearing refused");
  endtask

  // halfband and OFDM formulas, for samples and taps of the bench's own
  localparam int HALFBAND [16] = '{-204, 0, 772, 0, -1889, 0, 3847, 0, -7145, 0, 12940, 0, -25420, 0, 82635, 131072};

  logic [31:0] halfband_out [MAX_OFDM];

  function automatic longint round_half_even(input longint value, input int shift);
    longint quotient;
    longint remainder;
    longint half;
    quotient = value >>> shift;
    remainder = value - (quotient <<< shift);
    half = longint'(1) <<< (shift - 1);
    if (remainder > half || (remainder == half && quotient[0]))
      quotient++;
    return quotient;
  endfunction

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return 16'(value);
  endfunction

  function automatic longint sample_part(input int index, input int part);
    logic signed [11:0] value;
    value = samples[index][12 * part +: 12];
    return longint'(value);
  endfunction

  function automatic longint half_part(input int index, input int part);
    logic signed [15:0] value;
    value = halfband_out[index][16 * part +: 16];
    return longint'(value);
  endfunction

  function automatic void evaluate_halfband(input int count);
    longint sum [2];
    for (int m = 0; m < count; m++) begin
      sum[0] = 0;
      sum[1] = 0;
      for (int k = 0; k < 31; k++)
        if (2 * m + 1 - k >= 0)
          for (int part = 0; part < 2; part++)
            sum[part] += longint'(HALFBAND[k < 16 ? k : 30 - k]) * sample_part(2 * m + 1 - k, part);
      halfband_out[m] = {saturate(round_half_even(sum[1], 14)), saturate(round_half_even(sum[0], 14))};
    end
  endfunction

  function automatic logic [31:0] ofdm_formula(input int n, input logic [255:0] taps);
    longint sum [2];
    logic signed [15:0] tap;
    sum[0] = 0;
    sum[1] = 0;
    for (int k = 0; k < 16; k++) begin
      tap = taps[16 * k +: 16];
      for (int part = 0; part < 2; part++)
        sum[part] += longint'(tap) * (half_part(n - k, part) + half_part(n - 31 + k, part));
    end
    return {saturate(round_half_even(sum[1], 15)), saturate(round_half_even(sum[0], 15))};
  endfunction

  // samples of -1, 0 and 1 keep the sums within a few steps of a rounding point
  function automatic void make_small_samples(input int count);
    logic [31:0] state;
    state = 32'h2545_F491;
    for (int i = 0; i < count; i++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      samples[i] = {12'(int'(state[17]) - int'(state[16])), 12'(int'(state[1]) - int'(state[0]))};
    end
  endfunction

  // runs
  task automatic run_workload();
    int window_frames;
    int least;
    real kilocycles;
    load_case("workload");
    power_on();
    configure(OFDM_EN | SCQAM_EN);
    restart_checkers();

    // samples keep coming after the case ends, replayed from its start, until every expected output is out
    idle_junk = 1'b0;
    start_stream(32'h7FFF_FFFF);
    window_frames = lanes == 10 ? 20 : 21;
    wait (stream_first_edge >= 0);
    window_begin = stream_first_edge + 4 * FRAME_CYCLES;
    window_end = window_begin + window_frames * FRAME_CYCLES;
    wait_samples(sample_total);
    wait_outputs(ofdm_total, scqam_total);
    if (dsp_cycle < window_end)
      fail("the throughput window does not fit into the run");
    stop_stream();

    kilocycles = real'(window_frames * FRAME_CYCLES) / 1000.0;
    least = window_scqam[0];
    for (int c = 1; c < channels; c++)
      if (window_scqam[c] < least)
        least = window_scqam[c];
    note($sformatf("window of %0d frames from cycle %0d: %0d samples, %0d OFDM outputs, %0d SC-QAM outputs of the least channel",
                   window_frames, window_begin, window_samples, window_ofdm, least));
    $display("FIGURE samples_in_per_kcycle %0.3f", real'(window_samples) / kilocycles);
    $display("FIGURE ofdm_out_per_kcycle %0.3f", real'(window_ofdm) / kilocycles);
    $display("FIGURE scqam_out_per_kcycle %0.3f", real'(least) / kilocycles);
    $display("FIGURE window_begin_ns %0.1f", (real'(window_begin) + 0.5) * period_ns);
    $display("FIGURE window_end_ns %0.1f", (real'(window_end) + 0.5) * period_ns);
  endtask

  task automatic run_limits();
    load_case("limits");
    power_on();
    configure(OFDM_EN | SCQAM_EN);
    restart_checkers();
    start_stream(sample_total);
    wait_samples(sample_total);
    wait_outputs(ofdm_total, scqam_total);
    stop_stream();
    check_rounding();
  endtask

  // set A's only tap, a[15] = 2^14, makes each output whose y[n-15] + y[n-16] is odd an exact tie. set B adds
  // taps of 1 and -1, whose low product bits carry in the accumulator, so that one lost carry crosses a rounding point.
  task automatic check_rounding();
    logic [255:0] ties;
    logic [255:0] carries;
    int swap_output;
    logic [31:0] count;
    int tie_outputs = 0;

    // expected outputs from the bench's own samples
    ties = '0;
    ties[255:240] = 16'd16384;
    carries = ties;
    for (int k = 0; k < 15; k++)
      carries[16 * k +: 16] = k % 2 == 0 ? 16'd1 : 16'hFFFF;
    sample_total = 8 * FRAME_SAMPLES;
    case_pattern = 0;
    make_small_samples(sample_total);
    evaluate_halfband(sample_total / 2);
    ofdm_total = sample_total / 2 - FIRST_OFDM;
    for (int j = 0; j < ofdm_total; j++) begin
      ofdm_set0[j] = ofdm_formula(FIRST_OFDM + j, ties);
      ofdm_set1[j] = ofdm_formula(FIRST_OFDM + j, carries);
      for (int part = 0; part < 2; part++)
        if ((half_part(FIRST_OFDM + j - 15, part) + half_part(FIRST_OFDM + j - 16, part)) % 2 != 0)
          tie_outputs++;
    end
    note($sformatf("rounding check: %0d OFDM outputs, %0d of their I and Q parts ties under set A",
                   ofdm_total, tie_outputs));

    // set A of ties, then a swap to set B of carries, SC-QAM path off
    power_on();
    configure(OFDM_EN);
    write_store(4, ties);
    write_store(5, carries);
    swap_output = pick_swap_output(FIRST_OFDM + 400, 1'b0);
    count = 32'(2 * swap_output);
    restart_checkers();
    set_checkers(CHECK_STREAM, CHECK_SILENT);
    ofdm_flip_at = swap_output - FIRST_OFDM;
    cfg_write(REG_SWAP_COUNT, count);
    cfg_write(REG_SWAP_ARM, 32'h1);
    start_stream(sample_total);
    watch_swap(count, ARMED, DONE | ACTIVE_B, 6000);
    wait_samples(sample_total);
    stop_stream();
    wait_outputs(ofdm_due(sample_index), 0);
    repeat (200)
      @(posedge clk_dsp);
    if (ofdm_flips != 1)
      fail($sformatf("OFDM set changed %0d times in the rounding check, once was due", ofdm_flips));
  endtask

  task automatic run_reset_dsp();
    int swap_output;
    logic [31:0] count;
    load_case("workload");
    power_on();
    configure(OFDM_EN | SCQAM_EN);
    restart_checkers();

    // a swap and a refused write first, so that the reset has non-zero state to clear
    swap_output = pick_swap_output(150, 1'b1);
    count = 32'(2 * swap_output + 1);
    ofdm_flip_at = swap_output - FIRST_OFDM;
    cfg_write(REG_SWAP_COUNT, count);
    cfg_write(REG_SWAP_ARM, 32'h1);
    cfg_write(REG_SWAP_COUNT, 32'h0);
    start_stream(sample_total);
    watch_swap(count, ARMED | REFUSED, DONE | ACTIVE_B | REFUSED, 4000);
    wait_samples(1300);

    // reset in mid-traffic, with samples arriving for most of it
    @(posedge clk_dsp);
    #(0.37 * period_ns);
    rst_dsp_n = 1'b0;
    note($sformatf("rst_dsp_n asserted after %0d samples, %0d OFDM and %0d SC-QAM outputs",
                   sample_index, ofdm_index, scqam_index));
    repeat (RESET_GRACE)
      @(posedge clk_dsp);
    set_checkers(CHECK_SILENT, CHECK_SILENT);
    repeat (12)
      @(posedge clk_dsp);

    // the configuration is cleared, so the input stays idle until it is loaded again
    stop_stream();
    repeat (8)
      @(posedge clk_dsp);
    #(0.61 * period_ns);
    rst_dsp_n = 1'b1;

    // first access in the first clk_cfg cycle after the reset
    expect_register(REG_CTRL, 32'h0, "CTRL after rst_dsp_n", 1'b1);
    expect_register(REG_STATUS, 32'h0, "STATUS after rst_dsp_n");
    expect_register(REG_SWAP_COUNT, 32'h0, "SWAP_COUNT after rst_dsp_n");
    for (int c = 0; c < channels; c++)
      expect_register(12'(REG_FCW + c), 32'h0, "FCW after rst_dsp_n");
    expect_register(REG_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after rst_dsp_n");
    expect_register(12'(REG_COEF_DATA + 7), coef_words[5][255:224], "COEF_DATA7 (not reset) after rst_dsp_n");
    repeat (200)
      @(posedge clk_dsp);

    load_case("restart");
    configure(OFDM_EN | SCQAM_EN);
    restart_checkers();
    start_stream(sample_total);
    wait_samples(sample_total);
    wait_outputs(ofdm_total, scqam_total);
    stop_stream();
  endtask

  task automatic run_reset_cfg();
    logic [31:0] known;
    logic [31:0] fresh;
    logic [31:0] value;
    logic [31:0] unused;
    real offset;
    int writes_taken = 0;
    load_case("workload");
    power_on();
    configure(OFDM_EN | SCQAM_EN);
    stage_word(coef_words[0]);
    known = 32'h1357_9BDF;
    cfg_write(REG_SWAP_COUNT, known);
    restart_checkers();
    start_stream(sample_total);
    wait_samples(400);

    for (int i = 0; i < 9; i++) begin
      // a transfer in flight cut by rst_cfg_n, where the first three requests rise in the cycle in which the reset falls
      offset = i < 3 ? -0.3 : 1.3 + 3.7 * (i - 3);
      fresh = 32'hC0DE_0000 + 32'(i);
      @(posedge clk_cfg);
      if (offset < 0.0) begin
        #(CFG_HOLD + offset);
        rst_cfg_n = 1'b0;
        cfg_grace = 3;
        #(-offset);
      end else begin
        #(CFG_HOLD);
      end
      cfg_req = 1'b1;
      case (i % 3)
        0: begin cfg_we = 1'b1; cfg_addr = REG_SWAP_COUNT; cfg_wdata = fresh; end
        1: begin cfg_we = 1'b0; cfg_addr = REG_FCW; cfg_wdata = '0; end
        default: begin cfg_we = 1'b1; cfg_addr = REG_COEF_CMD; cfg_wdata = COEF_WRITE; end
      endcase
      if (offset < 0.0) begin
        @(posedge clk_cfg);
        #(CFG_HOLD);
      end else begin
        #(offset);
        rst_cfg_n = 1'b0;
        cfg_grace = 3;
      end
      cfg_req = 1'b0;
      note($sformatf("rst_cfg_n falls %0.1f ns after a request of kind %0d rises", offset, i % 3));
      repeat (4)
        @(posedge clk_cfg);
      #(1.9 + 0.2 * i);
      rst_cfg_n = 1'b1;

      // first access in the first clk_cfg cycle after the reset
      case (i % 3)
        0: begin
          cfg_access(1'b0, REG_SWAP_COUNT, '0, value, 1'b1);
          if (value === fresh)
            writes_taken++;
          else if (value !== known)
            fail($sformatf("SWAP_COUNT reads %08h after a write cut by rst_cfg_n, expected %08h or %08h",
                           value, known, fresh));
          known = value;
        end
        1: expect_register(REG_ID, ID_BASE + 32'(lanes), "ID after rst_cfg_n", 1'b1);
        default: begin
          cfg_access(1'b1, REG_SWAP_COUNT, known ^ 32'hFFFF_0000, unused, 1'b1);
          known = known ^ 32'hFFFF_0000;
          expect_register(REG_SWAP_COUNT, known, "SWAP_COUNT written after rst_cfg_n");
        end
      endcase
      expect_register(REG_COEF_DATA, coef_words[0][31:0], "COEF_DATA0 after rst_cfg_n");
      repeat (60)
        @(posedge clk_dsp);
    end

    note($sformatf("%0d of 3 SWAP_COUNT writes cut by rst_cfg_n took effect", writes_taken));
    expect_register(REG_CTRL, OFDM_EN | SCQAM_EN, "CTRL after the rst_cfg_n pulses");
    expect_register(REG_FCW, freq_words[0], "FCW0 after the rst_cfg_n pulses");
    expect_sample_count();

    // in test mode rst_cfg_n reaches the registers directly, so no cfg_ack follows the first edge at which it is low
    scan_mode = 1'b1;
    for (int i = 0; i < 8; i++) begin
      @(posedge clk_cfg);
      #(CFG_HOLD);
      cfg_req = 1'b1;
      cfg_we = 1'b0;
      cfg_addr = REG_FCW;
      cfg_wdata = '0;
      repeat (i)
        @(posedge clk_cfg);
      #(CFG_HOLD + 0.4);
      rst_cfg_n = 1'b0;
      cfg_req = 1'b0;
      cfg_grace = 1;
      @(posedge clk_cfg);
      repeat (6) begin
        @(negedge clk_cfg);
        if (cfg_ack !== 1'b0)
          fail($sformatf("cfg_ack in test mode after the first clk_cfg edge with rst_cfg_n low, %0d cycles into a read", i));
      end
      rst_cfg_n = 1'b1;
      expect_register(REG_FCW, freq_words[0], "FCW0 after rst_cfg_n in test mode");
    end
    @(negedge clk_cfg);
    scan_mode = 1'b0;

    wait_samples(3 * FRAME_SAMPLES);
    stop_stream();
    drain_and_count();

    // in test mode rst_dsp_n also acts at the next edge, which ends an output burst there
    set_checkers(CHECK_OFF, CHECK_OFF);
    start_stream(sample_total);
    scan_mode = 1'b1;
    @(posedge ofdm_out_valid);
    @(negedge clk_dsp);
    rst_dsp_n = 1'b0;
    @(posedge clk_dsp);
    #(0.1 * period_ns);
    ofdm_mode = CHECK_SILENT;
    scqam_mode = CHECK_SILENT;
    stop_stream();
    repeat (4)
      @(posedge clk_dsp);
    #(0.4 * period_ns);
    rst_dsp_n = 1'b1;
    repeat (8)
      @(posedge clk_dsp);
    scan_mode = 1'b0;
    expect_register(REG_CTRL, 32'h0, "CTRL after rst_dsp_n in test mode");
    expect_register(REG_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after rst_dsp_n in test mode");
  endtask

  task automatic run_reset_read();
    logic [31:0] value;
    logic [255:0] stored;
    logic [31:0] got;
    int old_values = 0;
    int new_values = 0;
    real offset;
    int hold;
    load_case("workload");
    power_on();

    for (int i = 0; i < 16; i++) begin
      value = 32'h9E37_79B9 * 32'(i + 1) | 32'h0000_0001;
      offset = 0.7 + 2.3 * i;
      hold = 5 + i % 4;
      cfg_write(REG_SWAP_COUNT, value);
      fork
        cfg_read(REG_SWAP_COUNT, got);
        begin
          @(posedge clk_cfg);
          #(offset);
          rst_dsp_n = 1'b0;
          repeat (hold)
            @(posedge clk_dsp);
          #(0.4 * period_ns);
          rst_dsp_n = 1'b1;
        end
      join
      if (got === value)
        old_values++;
      else if (got === 32'h0)
        new_values++;
      else
        fail($sformatf("read cut by rst_dsp_n %0.1f ns after the request returns %08h, expected %08h or 0",
                       offset, got, value));

      // the port keeps working
      expect_register(REG_ID, ID_BASE + 32'(lanes), "ID after rst_dsp_n");
      cfg_write(REG_CTRL, 32'(i % 4));
      expect_register(REG_CTRL, 32'(i % 4), "CTRL written after rst_dsp_n");
    end
    note($sformatf("reads cut by rst_dsp_n: %0d returned the value before the reset, %0d the value after it",
                   old_values, new_values));

    // requests made during the reset are acknowledged after it, against reset values
    cfg_write(REG_SWAP_COUNT, 32'h2468_ACE0);
    @(posedge clk_dsp);
    #(0.2 * period_ns);
    rst_dsp_n = 1'b0;
    ack_forbidden = 1'b1;
    repeat (6)
      @(posedge clk_dsp);
    fork
      cfg_write(REG_CTRL, OFDM_EN | SCQAM_EN);
      begin
        repeat (80)
          @(posedge clk_dsp);
        rst_dsp_n = 1'b1;
      end
    join
    ack_forbidden = 1'b0;
    expect_register(REG_CTRL, OFDM_EN | SCQAM_EN, "CTRL written during rst_dsp_n");
    expect_register(REG_SWAP_COUNT, 32'h0, "SWAP_COUNT after rst_dsp_n");

    cfg_write(REG_SWAP_COUNT, 32'h2468_ACE0);
    @(posedge clk_dsp);
    #(0.2 * period_ns);
    rst_dsp_n = 1'b0;
    ack_forbidden = 1'b1;
    repeat (6)
      @(posedge clk_dsp);
    fork
      begin
        cfg_read(REG_SWAP_COUNT, got);
        if (got !== 32'h0)
          fail($sformatf("SWAP_COUNT read during rst_dsp_n returns %08h, expected 0", got));
      end
      begin
        repeat (80)
          @(posedge clk_dsp);
        #(0.3 * period_ns);
        rst_dsp_n = 1'b1;
      end
    join
    ack_forbidden = 1'b0;
    expect_register(REG_ID, ID_BASE + 32'(lanes), "ID at the end");

    // a store write cut by rst_cfg_n while the register side still waits after rst_dsp_n, with the release of
    // rst_dsp_n stepped by one cycle so that the cut falls before, during and after the store access
    write_store(6, coef_words[0]);
    for (int step = 0; step < 12; step++) begin
      stage_word(coef_words[1]);
      @(posedge clk_cfg);
      #(CFG_HOLD);
      rst_dsp_n = 1'b0;
      fork
        begin
          repeat (2)
            @(posedge clk_cfg);
          #(CFG_HOLD);
          cfg_req = 1'b1;
          cfg_we = 1'b1;
          cfg_addr = REG_COEF_CMD;
          cfg_wdata = COEF_WRITE | 32'd6;
          @(posedge clk_cfg);
          #(CFG_HOLD);
          rst_cfg_n = 1'b0;
          cfg_grace = 4;
          repeat (3)
            @(posedge clk_cfg);
          #(CFG_HOLD);
          cfg_req = 1'b0;
          repeat (2)
            @(posedge clk_cfg);
          #(CFG_HOLD);
          rst_cfg_n = 1'b1;
        end
        begin
          #((5.5 + step) * period_ns);
          rst_dsp_n = 1'b1;
        end
      join
      repeat (40)
        @(posedge clk_dsp);

      // the port works, and store word 6 holds the old or the new value
      expect_register(REG_ID, ID_BASE + 32'(lanes), "ID after a store write cut by both resets");
      cfg_write(REG_COEF_CMD, 32'd6);
      for (int i = 0; i < 8; i++) begin
        cfg_read(12'(REG_COEF_DATA + i), value);
        stored[32 * i +: 32] = value;
      end
      if (stored !== coef_words[0] && stored !== coef_words[1])
        fail($sformatf("store word 6 reads %064h after a write cut by both resets", stored));
    end
  endtask

  task automatic run_swap(input bit odd, input bit during_traffic);
    int swap_output;
    logic [31:0] count;
    load_case("workload");
    power_on();
    configure(OFDM_EN | SCQAM_EN);
    expect_register(REG_STATUS, 32'h0, "STATUS before arming");

    swap_output = pick_swap_output(400, odd);
    count = odd ? 32'(2 * swap_output + 1) : 32'(2 * swap_output);
    note($sformatf("swap count %0d: set B from o[%0d], output %0d", count, swap_output, swap_output - FIRST_OFDM));
    restart_checkers();
    ofdm_flip_at = swap_output - FIRST_OFDM;
    cfg_write(REG_SWAP_COUNT, count);
    expect_register(REG_SWAP_COUNT, count, "SWAP_COUNT");
    cfg_write(REG_SWAP_ARM, 32'h1);
    expect_register(REG_STATUS, ARMED, "STATUS after arming");

    if (!during_traffic)
      check_refusals(count, ARMED);
    start_stream(sample_total);
    if (during_traffic) begin
      check_refusals(count, ARMED);
      if (sample_index >= int'(count))
        fail("the refusal checks ran past the swap count");
    end

    watch_swap(count, ARMED, DONE | ACTIVE_B, 6000);
    wait_samples(count + 3 * FRAME_SAMPLES / 2);
    stop_stream();
    drain_and_count();
    if (ofdm_flips != 1)
      fail($sformatf("OFDM set changed %0d times, once was due", ofdm_flips));

    // refused writes changed nothing, and writes are taken again once done
    expect_store(4, coef_words[4], "set A after the swap");
    expect_store(5, coef_words[5], "set B after the swap");
    cfg_write(REG_SWAP_COUNT, 32'h0BAD_F00D);
    expect_register(REG_SWAP_COUNT, 32'h0BAD_F00D, "SWAP_COUNT written after done");
    expect_register(REG_STATUS, DONE | ACTIVE_B, "STATUS at the end");
  endtask

  task automatic run_swap_past_twice();
    int arm_index;
    int ack_index;
    int second_output;
    logic [31:0] count;
    logic [255:0] junk_taps;
    load_case("workload");
    power_on();
    configure(OFDM_EN | SCQAM_EN);
    restart_checkers();
    ofdm_free_flips = 1;
    start_stream(sample_total);
    wait_samples(700);

    // count already passed: the swap fires at the next slot
    cfg_write(REG_SWAP_COUNT, 32'd100);
    arm_index = ofdm_index;
    cfg_write(REG_SWAP_ARM, 32'h1);
    ack_index = ofdm_index;
    watch_swap(0, ARMED, DONE | ACTIVE_B, 2000);
    wait_flip(1, 2000);
    if (ofdm_flip_index < arm_index)
      fail($sformatf("set B from output %0d, before the arm write at output %0d", ofdm_flip_index, arm_index));
    if (ofdm_flip_index > ack_index + 4 * banks)
      fail($sformatf("set B only from output %0d, the arm write was done at output %0d", ofdm_flip_index, ack_index));

    // back to set A at a count still ahead
    count = 32'(sample_index + 600);
    second_output = int'(count) / 2;
    @(negedge clk_dsp);
    ofdm_flip_at = second_output - FIRST_OFDM;
    cfg_write(REG_SWAP_COUNT, count);
    cfg_write(REG_SWAP_ARM, 32'h1);
    expect_register(REG_STATUS, ARMED | ACTIVE_B, "STATUS after the second arm");
    watch_swap(count, ARMED | ACTIVE_B, DONE, 6000);

    // the shadow set is rewritten once done, with no effect on the outputs
    junk_taps = {coef_words[1][127:0], coef_words[2][255:128]};
    write_store(5, junk_taps);
    expect_register(REG_STATUS, DONE, "STATUS after rewriting the shadow set");
    expect_store(5, junk_taps, "shadow set rewritten");
    wait_samples(sample_index + 2 * FRAME_SAMPLES);
    stop_stream();
    drain_and_count();
    if (ofdm_flips != 2 || ofdm_set != 0)
      fail($sformatf("OFDM set changed %0d times and ends on set %0d", ofdm_flips, ofdm_set));
    if (ofdm_index < second_output - FIRST_OFDM + 2 * FRAME_SAMPLES / 2)
      fail($sformatf("only %0d OFDM outputs checked", ofdm_index));
  endtask

  task automatic run_regport();
    logic [31:0] value;
    logic [31:0] first;
    logic [31:0] patterns [6];
    logic [255:0] storage [3];
    int words [3];
    logic [11:0] unmapped [16];
    int acks;
    int ack_index;
    load_case("workload");
    power_on(1'b1);

    // reset values and read-only registers
    expect_register(REG_ID, ID_BASE + 32'(lanes), "ID");
    cfg_write(REG_ID, 32'hFFFF_FFFF);
    expect_register(REG_ID, ID_BASE + 32'(lanes), "ID after a write");
    expect_register(REG_CTRL, 32'h0, "CTRL after reset");
    expect_register(REG_STATUS, 32'h0, "STATUS after reset");
    expect_register(REG_SWAP_ARM, 32'h0, "SWAP_ARM");
    expect_register(REG_COEF_CMD, 32'h0, "COEF_CMD");
    expect_register(REG_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after reset");
    cfg_write(REG_SAMPLE_COUNT, 32'h1234_5678);
    expect_register(REG_SAMPLE_COUNT, 32'h0, "SAMPLE_COUNT after a write");

    configure(OFDM_EN | SCQAM_EN);
    restart_checkers();
    start_stream(sample_total);

    // write and read back
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0000_0001, 32'h8000_0000};
    foreach (patterns[i]) begin
      cfg_write(REG_SWAP_COUNT, patterns[i]);
      expect_register(REG_SWAP_COUNT, patterns[i], "SWAP_COUNT");
    end
    for (int i = 0; i < 8; i++)
      cfg_write(12'(REG_COEF_DATA + i), 32'h1000_0000 * 32'(i) + 32'h0F0F_0F0F);
    for (int i = 0; i < 8; i++)
      expect_register(12'(REG_COEF_DATA + i), 32'h1000_0000 * 32'(i) + 32'h0F0F_0F0F, "COEF_DATA");
    for (int c = 0; c < channels; c++)
      expect_register(12'(REG_FCW + c), freq_words[c], "FCW");
    expect_register(REG_CTRL, OFDM_EN | SCQAM_EN, "CTRL");
    expect_sample_count();

    // back-to-back transfers to one address
    cfg_access(1'b1, REG_SWAP_COUNT, 32'h1111_1111, value, 1'b0, 1'b1);
    cfg_access(1'b1, REG_SWAP_COUNT, 32'h2222_2222, value, 1'b1, 1'b1);
    cfg_access(1'b0, REG_SWAP_COUNT, '0, value, 1'b1, 1'b0);
    if (value !== 32'h2222_2222)
      fail($sformatf("SWAP_COUNT reads %08h after back-to-back writes, expected 22222222", value));
    cfg_access(1'b1, 12'(REG_COEF_DATA + 5), 32'h3C3C_C3C3, value, 1'b0, 1'b1);
    cfg_access(1'b0, 12'(REG_COEF_DATA + 5), '0, value, 1'b1, 1'b0);
    if (value !== 32'h3C3C_C3C3)
      fail($sformatf("COEF_DATA5 reads %08h right after its write, expected 3c3cc3c3", value));

    // a request held after cfg_ack starts another transfer
    @(posedge clk_cfg);
    acks = cfg_acks;
    cfg_access(1'b0, REG_ID, '0, first, 1'b0, 1'b1);
    cfg_access(1'b0, REG_ID, '0, value, 1'b1, 1'b0);
    repeat (20)
      @(posedge clk_cfg);
    if (cfg_acks - acks != 2 || first !== ID_BASE + 32'(lanes) || value !== ID_BASE + 32'(lanes))
      fail($sformatf("held read of ID: %0d acknowledges, data %08h and %08h", cfg_acks - acks, first, value));
    cfg_access(1'b1, REG_SWAP_COUNT, 32'h0DD0_0DD0, value, 1'b0, 1'b1);
    cfg_access(1'b1, REG_SWAP_COUNT, 32'h0DD0_0DD0, value, 1'b1, 1'b0);
    expect_register(REG_SWAP_COUNT, 32'h0DD0_0DD0, "SWAP_COUNT after a held write");

    // store reads and writes while the filters run
    for (int w = 0; w < 6; w++)
      expect_store(w, coef_words[w], "store read while running");
    words = '{6, 37, 63};
    storage = '{~coef_words[0], {coef_words[3][127:0], coef_words[1][255:128]}, coef_words[2] ^ coef_words[5]};
    foreach (words[i])
      write_store(words[i], storage[i]);
    foreach (words[i])
      expect_store(words[i], storage[i], "storage word");
    write_store(1, coef_words[1]);
    write_store(4, coef_words[4]);
    expect_register(REG_STATUS, 32'h0, "STATUS after store writes");

    // the active set rewritten while not armed changes at a slot
    stage_word(coef_words[5]);
    @(negedge clk_dsp);
    ofdm_free_flips = 1;
    cfg_write(REG_COEF_CMD, COEF_WRITE | 32'd4);
    ack_index = ofdm_index;
    wait_flip(1, 1000);
    if (ofdm_flip_index > ack_index + 4 * banks)
      fail($sformatf("rewritten set A used from output %0d, written at output %0d", ofdm_flip_index, ack_index));
    stage_word(coef_words[4]);
    @(negedge clk_dsp);
    ofdm_free_flips = 1;
    cfg_write(REG_COEF_CMD, COEF_WRITE | 32'd4);
    ack_index = ofdm_index;
    wait_flip(2, 1000);
    if (ofdm_flip_index > ack_index + 4 * banks)
      fail($sformatf("restored set A used from output %0d, written at output %0d", ofdm_flip_index, ack_index));

    // unmapped addresses read zero and ignore writes, also where only high address bits differ
    stage_word(~coef_words[5]);
    cfg_write(12'h006, 32'hFFFF_FFFF);
    cfg_write(12'h801, 32'h0);
    cfg_write(12'h403, 32'h1234_5678);
    cfg_write(12'h404, 32'h1);
    cfg_write(12'h218, COEF_WRITE | 32'd6);
    cfg_write(12'h118, COEF_WRITE | 32'd37);
    cfg_write(12'(REG_FCW + channels), 32'hFFFF_FFFF);
    cfg_write(12'h041, 32'h0);
    unmapped = '{12'h006, 12'h007, 12'h00F, 12'h019, 12'h01F, 12'h020, 12'h041, 12'h080,
                 12'h100, 12'h118, 12'h218, 12'h403, 12'h801, 12'h810, 12'hC02, 12'hFFF};
    unmapped[2] = REG_FCW + 12'(channels);
    foreach (unmapped[i])
      expect_register(unmapped[i], 32'h0, "unmapped address");
    expect_register(REG_CTRL, OFDM_EN | SCQAM_EN, "CTRL after unmapped writes");
    expect_register(REG_SWAP_COUNT, 32'h0DD0_0DD0, "SWAP_COUNT after unmapped writes");
    expect_register(REG_STATUS, 32'h0, "STATUS after unmapped writes");
    expect_register(REG_FCW + 12'(channels - 1), freq_words[channels - 1], "last FCW after unmapped writes");
    expect_store(6, storage[0], "storage word after unmapped writes");
    expect_store(37, storage[1], "storage word after unmapped writes");

    // STATUS ignores writes to its other bits, and SWAP_ARM arms only on bit 0
    cfg_write(REG_STATUS, 32'hFFFF_FFFB);
    expect_register(REG_STATUS, 32'h0, "STATUS after a write of its other bits");
    cfg_write(REG_SWAP_ARM, 32'hFFFF_FFFE);
    expect_register(REG_STATUS, 32'h0, "STATUS after a SWAP_ARM write with bit 0 clear");
    expect_sample_count();

    stop_stream();
    repeat (20)
      @(posedge clk_dsp);
    expect_register(REG_SAMPLE_COUNT, 32'(sample_index), "SAMPLE_COUNT with the input idle");
    drain_and_count();
    if (ofdm_flips != 2)
      fail($sformatf("OFDM set changed %0d times, twice was due", ofdm_flips));
  endtask

  task automatic run_enables();
    int stopped_at;
    load_case("workload");
    power_on();
    configure(32'h0);
    expect_register(REG_CTRL, 32'h0, "CTRL after reset");
    restart_checkers();
    set_checkers(CHECK_SILENT, CHECK_SILENT);
    start_stream(sample_total);
    wait (frames_driven >= 1);

    // OFDM alone
    set_checkers(CHECK_SEARCH, CHECK_SILENT);
    cfg_write(REG_CTRL, OFDM_EN);
    wait (frames_driven >= 2);
    if (ofdm_checked == 0)
      fail("no OFDM output after ofdm_en was set");

    // both paths
    set_checkers(CHECK_STREAM, CHECK_SEARCH);
    cfg_write(REG_CTRL, OFDM_EN | SCQAM_EN);
    wait (frames_driven >= 3);
    if (scqam_checked == 0)
      fail("no SC-QAM output after scq_en was set");

    // SC-QAM alone, then both again
    cfg_write(REG_CTRL, SCQAM_EN);
    repeat (ENABLE_GRACE)
      @(posedge clk_dsp);
    set_checkers(CHECK_SILENT, CHECK_STREAM);
    stopped_at = ofdm_index;
    wait (frames_driven >= 4);
    set_checkers(CHECK_SEARCH, CHECK_STREAM);
    cfg_write(REG_CTRL, OFDM_EN | SCQAM_EN);
    wait (frames_driven >= 5);
    if (ofdm_found_at <= stopped_at)
      fail($sformatf("OFDM outputs resume at %0d after stopping at %0d", ofdm_found_at, stopped_at));

    // both cleared
    cfg_write(REG_CTRL, 32'h0);
    repeat (ENABLE_GRACE)
      @(posedge clk_dsp);
    set_checkers(CHECK_SILENT, CHECK_SILENT);
    wait (frames_driven >= 6);

    // a reset in mid-traffic leaves no batch behind, so the gates stay shut from its first edge on
    for (int i = 0; i < 3; i++) begin
      repeat (41 * i)
        @(posedge clk_dsp);
      #(0.37 * period_ns);
      rst_dsp_n = 1'b0;
      stop_stream();
      repeat (5)
        @(posedge clk_dsp);
      #(0.4 * period_ns);
      rst_dsp_n = 1'b1;
      expect_gates_closed($sformatf("after reset %0d in mid-traffic", i + 1), RESET_LATENCY);
      start_stream(sample_total);
      repeat (1000)
        @(posedge clk_dsp);
    end
    stop_stream();
    repeat (500)
      @(posedge clk_dsp);
    expect_gates_closed("once the input has stopped and the last batch is done");
    foreach (scqam_per_tag[c])
      if (c < channels && scqam_per_tag[c] == 0)
        fail($sformatf("no output of SC-QAM channel %0d", c));
  endtask

  // watchdog and verdict
  function automatic real watchdog_ns(input string name);
    real frames;
    case (name)
      "workload": frames = 34.0;
      "limits": frames = 24.0;
      "reset_dsp": frames = 12.0;
      "reset_cfg": frames = 10.0;
      "reset_read": frames = 8.0;
      "swap_odd", "swap_even": frames = 10.0;
      "swap_past_twice": frames = 12.0;
      "regport": frames = 16.0;
      "enables": frames = 14.0;
      default: frames = 1.0;
    endcase
    return frames * FRAME_CYCLES * period_ns + 30000.0;
  endfunction

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    gate_probes = $test$plusargs("gate_probes");
    note($sformatf("run %s, clk_dsp period %0.3f ns", test_name, period_ns));
    case (test_name)
      "workload": run_workload();
      "limits": run_limits();
      "reset_dsp": run_reset_dsp();
      "reset_cfg": run_reset_cfg();
      "reset_read": run_reset_read();
      "swap_odd": run_swap(1'b1, 1'b0);
      "swap_even": run_swap(1'b0, 1'b1);
      "swap_past_twice": run_swap_past_twice();
      "regport": run_regport();
      "enables": run_enables();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    completed = 1'b1;
    $finish;
  end

  initial begin : watchdog
    real limit;
    #0.1;
    limit = watchdog_ns(test_name);
    #(limit);
    fail($sformatf("watchdog: the run is not finished after %0.0f ns", limit));
    $finish;
  end

  final begin
    note($sformatf("%0d OFDM outputs checked (%0d beyond the case), %0d SC-QAM outputs checked (%0d beyond the case), %0d register acknowledges",
                   ofdm_checked, ofdm_extra, scqam_checked, scqam_extra, cfg_acks));
    if (!completed && errors == 0)
      fail("the run ended early");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
  end

endmodule
