module sbuf #(
  parameter int PAIRS = 6,
  parameter int CHANNELS = PAIRS - 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic ofdm_valid,
  input  logic [31:0] ofdm_data,
  input  logic scqam_valid,
  input  logic [1:0] scqam_channel,
  input  logic [31:0] scqam_data,

  input  logic [PAIRS-1:0] read_enable,
  input  logic [7*PAIRS-1:0] read_row,
  output logic [64*PAIRS-1:0] bank_word,

  output logic ofdm_written,
  output logic [CHANNELS-1:0] scqam_written,
  output logic queue_high
);

  // write queues
  logic [PAIRS-1:0] ofdm_want;
  logic [6:0] ofdm_row;
  logic [63:0] ofdm_word;
  logic ofdm_take;
  logic ofdm_high;
  logic [PAIRS-1:0] channel_want [CHANNELS];
  logic [6:0] channel_row [CHANNELS];
  logic [63:0] channel_word [CHANNELS];
  logic [CHANNELS-1:0] channel_take;
  logic [CHANNELS-1:0] channel_high;

  ofdm_queue #(
    .PAIRS(PAIRS)
  ) u_ofdm_queue (
    .clk(clk),
    .rst_n(rst_n),
    .test_en(test_en),
    .in_valid(ofdm_valid),
    .in_data(ofdm_data),
    .want(ofdm_want),
    .row(ofdm_row),
    .word(ofdm_word),
    .take(ofdm_take),
    .high(ofdm_high)
  );

  for (genvar c = 0; c < CHANNELS; c++) begin : channel
    scqam_queue #(
      .PAIRS(PAIRS),
      .CHANNEL(c)
    ) u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .test_en(test_en),
      .in_valid(scqam_valid && scqam_channel == 2'(c)),
      .in_data(scqam_data),
      .want(channel_want[c]),
      .row(channel_row[c]),
      .word(channel_word[c]),
      .take(channel_take[c]),
      .high(channel_high[c])
    );
  end

  // write arbitration, reads first, then OFDM, then channels in order
  logic [PAIRS-1:0] ofdm_grant;
  logic [PAIRS-1:0] channel_grant [CHANNELS];
  logic [PAIRS-1:0] channel_select [CHANNELS];
  logic [PAIRS-1:0] taken;

  always_comb begin
    ofdm_grant = ofdm_want & ~read_enable;
    taken = read_enable | ofdm_want;
    for (int c = 0; c < CHANNELS; c++) begin
      channel_grant[c] = channel_want[c] & ~taken;
      taken = taken | channel_want[c];
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_select[c] = channel_want[c] & ~ofdm_want;
      for (int e = 0; e < c; e++) begin
        channel_select[c] = channel_select[c] & ~channel_want[e];
      end
    end
  end

  assign ofdm_take = |ofdm_grant;

  for (genvar c = 0; c < CHANNELS; c++) begin : take
    assign channel_take[c] = |channel_grant[c];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ofdm_written <= 1'b0;
      scqam_written <= '0;
    end else begin
      ofdm_written <= ofdm_take;
      scqam_written <= channel_take;
    end
  end

  assign queue_high = ofdm_high || |channel_high;

  // banks
  for (genvar b = 0; b < PAIRS; b++) begin : bank
    logic enable;
    logic write;
    logic [6:0] address;
    logic [63:0] data;
    logic [63:0] rdata;
    logic write_next;
    logic [6:0] write_row;
    logic [63:0] write_word;

    // the write word is chosen by priority alone, since it is dropped when the bank is read
    always_comb begin
      write_next = ofdm_want[b];
      write_row = ofdm_want[b] ? ofdm_row : 7'd0;
      write_word = ofdm_want[b] ? ofdm_word : 64'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        write_next = write_next | channel_want[c][b];
        write_row = write_row | (channel_select[c][b] ? channel_row[c] : 7'd0);
        write_word = write_word | (channel_select[c][b] ? channel_word[c] : 64'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable <= 1'b0;
        write <= 1'b0;
      end else begin
        enable <= read_enable[b] || write_next;
        write <= !read_enable[b] && write_next;
      end
    end

    always_ff @(posedge clk) begin
      address <= read_enable[b] ? read_row[7*b +: 7] : write_row;
      data <= write_word;
    end

    sram_128x64 u_sram (
      .clk(clk),
      .ce(enable),
      .we(write),
      .addr(address),
      .wdata(data),
      .rdata(rdata)
    );

    always_ff @(posedge clk) begin
      bank_word[64*b +: 64] <= rdata;
    end
  end

endmodule
