module regs #(
  parameter int LANES = 12,
  parameter int CHANNELS = 2
) (
  input  logic                   clk_cfg,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_req,
  input  logic                   cfg_we,
  input  logic [11:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [31:0]            cfg_rdata,
  input  logic                   clk_dsp,
  input  logic                   dsp_rst_n,
  input  logic                   test_en,
  output logic                   ofdm_enable,
  output logic                   scqam_enable,
  output logic [32*CHANNELS-1:0] freq_word,
  output logic [31:0]            swap_count,
  output logic                   swap_arm,
  input  logic                   swap_busy,
  input  logic                   swap_armed,
  input  logic                   swap_done,
  input  logic                   active_set,
  input  logic [31:0]            sample_count,
  output logic                   coef_req,
  output logic                   coef_write,
  output logic [5:0]             coef_addr,
  output logic [255:0]           coef_wdata,
  input  logic                   coef_ack,
  input  logic [255:0]           coef_rdata
);

  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL         = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h002;
  localparam logic [11:0] ADDRESS_SWAP_COUNT   = 12'h003;
  localparam logic [11:0] ADDRESS_SWAP_ARM     = 12'h004;
  localparam logic [11:0] ADDRESS_SAMPLE_COUNT = 12'h005;
  localparam logic [11:0] ADDRESS_FCW          = 12'h008;
  localparam logic [11:0] ADDRESS_COEF_DATA    = 12'h010;
  localparam logic [11:0] ADDRESS_COEF_CMD     = 12'h018;

  localparam logic [31:0] IDENTITY = 32'h43485A00 + 32'(LANES);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    STORE,
    ACKNOWLEDGE
  } state_t;

  logic        request;
  logic        request_seen;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        start;
  logic        finish;
  logic        hold_clk;
  logic        answer_clk;
  logic        hold_we;
  logic [11:0] hold_addr;
  logic [31:0] hold_wdata;

  state_t      state;
  logic [3:0]  settle;
  logic        settled;
  logic        accept;
  logic        dropped;
  logic        command_clk;
  logic        command_we;
  logic [11:0] command_addr;
  logic [31:0] command_wdata;

  logic        execute;
  logic        write;
  logic        ctrl_write;
  logic        status_write;
  logic        count_access;
  logic        arm_access;
  logic        store_access;
  logic        store_protected;
  logic        refuse;
  logic        store_start;
  logic        store_read_done;
  logic        refused;

  logic        ctrl_clk;
  logic        count_clk;
  logic        read_clk;
  logic [31:0] read_value;
  logic [31:0] read_data;

  logic [CHANNELS-1:0] fcw_write;
  logic [31:0]         fcw_value [CHANNELS];
  logic [7:0]          data_write;
  logic [31:0]         staging [8];

  // register-port side, clk_cfg
  sync_cell acknowledge_sync (
    .clk (clk_cfg),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // a new transfer waits until the acknowledge of the last one has gone. the request is still that of the
  // last transfer while cfg_ack is high, and a clk_dsp reset can end the acknowledge in that very cycle.
  assign start = cfg_rst_n & cfg_req & ~request & ~acknowledge_seen & ~cfg_ack;
  assign finish = request & acknowledge_seen;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      request <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      request <= start | (request & ~acknowledge_seen);
      cfg_ack <= finish;
    end
  end

  // registers without a reset that cross between the clocks or keep their value through a reset
  // have gates that open only for their load
  cg_cell hold_gate (
    .clk         (clk_cfg),
    .enable      (start),
    .test_enable (test_en),
    .gclk        (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_we <= cfg_we;
    hold_addr <= cfg_addr;
    hold_wdata <= cfg_wdata;
  end

  cg_cell answer_gate (
    .clk         (clk_cfg),
    .enable      (finish),
    .test_enable (test_en),
    .gclk        (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    cfg_rdata <= hold_we ? 32'd0 : read_data;
  end

  // register side, clk_dsp
  sync_cell request_sync (
    .clk (clk_dsp),
    .d   (request),
    .q   (request_seen)
  );

  // after a reset the first request waits 16 cycles, so that a read whose acknowledge the
  // register port caught just before the reset is taken with the read data from before it.
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 4'd1;
    end
  end

  assign settled = &settle;
  assign accept = (state == IDLE) & request_seen & settled;

  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      coef_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          if (store_start) begin
            state <= STORE;
            coef_req <= 1'b1;
          end else begin
            state <= ACKNOWLEDGE;
            acknowledge <= 1'b1;
          end
        end
        STORE: begin
          if (coef_ack) begin
            coef_req <= 1'b0;
            if (dropped || !request_seen) begin
              state <= IDLE;
            end else begin
              state <= ACKNOWLEDGE;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // a request that goes away during a store access belonged to a port that was reset
  always_ff @(posedge clk_dsp) begin
    if (execute) begin
      dropped <= 1'b0;
    end else if (!request_seen) begin
      dropped <= 1'b1;
    end
  end

  // the held transfer is stable from before the request rose, and is taken once
  cg_cell command_gate (
    .clk         (clk_dsp),
    .enable      (accept),
    .test_enable (test_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_we <= hold_we;
    command_addr <= hold_addr;
    command_wdata <= hold_wdata;
  end

  // decode
  assign execute = state == EXECUTE;
  assign write = execute & command_we;
  assign ctrl_write = write & (command_addr == ADDRESS_CTRL);
  assign status_write = write & (command_addr == ADDRESS_STATUS);
  assign count_access = write & (command_addr == ADDRESS_SWAP_COUNT);
  assign arm_access = write & (command_addr == ADDRESS_SWAP_ARM);
  assign store_access = write & (command_addr == ADDRESS_COEF_CMD);
  assign store_protected = command_wdata[8] & (command_wdata[5:1] == 5'd2);
  assign refuse = swap_busy & (count_access | arm_access | (store_access & store_protected));
  assign store_start = store_access & ~(swap_busy & store_protected);
  assign store_read_done = (state == STORE) & coef_ack & ~coef_write;

  for (genvar c = 0; c < CHANNELS; c++) begin : fcw_decode
    assign fcw_write[c] = write & (command_addr == ADDRESS_FCW + 12'(c));
  end

  for (genvar i = 0; i < 8; i++) begin : data_decode
    assign data_write[i] = write & (command_addr == ADDRESS_COEF_DATA + 12'(i));
  end

  // CTRL
  cg_cell ctrl_gate (
    .clk         (clk_dsp),
    .enable      (ctrl_write | ~dsp_rst_n),
    .test_enable (test_en),
    .gclk        (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!dsp_rst_n) begin
      ofdm_enable <= 1'b0;
      scqam_enable <= 1'b0;
    end else begin
      ofdm_enable <= command_wdata[0];
      scqam_enable <= command_wdata[1];
    end
  end

  // STATUS refused flag and SWAP_ARM
  always_ff @(posedge clk_dsp) begin
    if (!dsp_rst_n) begin
      refused <= 1'b0;
      swap_arm <= 1'b0;
    end else begin
      if (refuse) begin
        refused <= 1'b1;
      end else if (status_write & command_wdata[2]) begin
        refused <= 1'b0;
      end
      swap_arm <= arm_access & ~swap_busy & command_wdata[0];
    end
  end

  // SWAP_COUNT
  cg_cell count_gate (
    .clk         (clk_dsp),
    .enable      ((count_access & ~swap_busy) | ~dsp_rst_n),
    .test_enable (test_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!dsp_rst_n) begin
      swap_count <= '0;
    end else begin
      swap_count <= command_wdata;
    end
  end

  // FCW
  for (genvar c = 0; c < CHANNELS; c++) begin : fcw
    logic        fcw_clk;
    logic [31:0] word;

    cg_cell gate (
      .clk         (clk_dsp),
      .enable      (fcw_write[c] | ~dsp_rst_n),
      .test_enable (test_en),
      .gclk        (fcw_clk)
    );

    always_ff @(posedge fcw_clk) begin
      if (!dsp_rst_n) begin
        word <= '0;
      end else begin
        word <= command_wdata;
      end
    end

    assign freq_word[32*c +: 32] = word;
    assign fcw_value[c] = word;
  end

  // COEF_DATA keeps its value through a reset, so its gates open only for a load
  for (genvar i = 0; i < 8; i++) begin : staging_word
    logic        staging_clk;
    logic [31:0] word;

    cg_cell gate (
      .clk         (clk_dsp),
      .enable      (data_write[i] | store_read_done),
      .test_enable (test_en),
      .gclk        (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      word <= store_read_done ? coef_rdata[32*i +: 32] : command_wdata;
    end

    assign staging[i] = word;
    assign coef_wdata[32*i +: 32] = word;
  end

  // COEF_CMD
  assign coef_write = command_wdata[8];
  assign coef_addr = command_wdata[5:0];

  // read return, loaded only while the acknowledge is low and kept through a reset
  always_comb begin
    read_value = '0;
    case (command_addr)
      ADDRESS_ID: begin
        read_value = IDENTITY;
      end
      ADDRESS_CTRL: begin
        read_value = {30'd0, scqam_enable, ofdm_enable};
      end
      ADDRESS_STATUS: begin
        read_value = {27'd0, coef_req, active_set, refused, swap_done, swap_armed};
      end
      ADDRESS_SWAP_COUNT: begin
        read_value = swap_count;
      end
      ADDRESS_SAMPLE_COUNT: begin
        read_value = sample_count;
      end
      default: begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (command_addr == ADDRESS_FCW + 12'(c)) begin
            read_value = fcw_value[c];
          end
        end
        for (int i = 0; i < 8; i++) begin
          if (command_addr == ADDRESS_COEF_DATA + 12'(i)) begin
            read_value = staging[i];
          end
        end
      end
    endcase
  end

  cg_cell read_gate (
    .clk         (clk_dsp),
    .enable      (execute & ~command_we),
    .test_enable (test_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_value;
  end

endmodule
