module fmt #(parameter int PAIRS = 6, parameter int K = 3) (
    input  logic                clk,
    input  logic                rst_n,
    input  logic [80*PAIRS-1:0] dump,
    input  logic                dump_valid,
    input  logic [PAIRS-1:0]    dump_pairs,
    input  logic                dump_scqam,
    input  logic                ofdm_enable,
    input  logic                scqam_enable,
    output logic                ofdm_out_valid,
    output logic [31:0]         ofdm_out_data,
    output logic                scq_out_valid,
    output logic [31:0]         scq_out_data,
    output logic [1:0]          scq_out_tag
);

  // pair sequence, one-hot
  logic [PAIRS-1:0] slot;
  logic [PAIRS-1:0] busy_pairs;
  logic             scqam_batch;

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot <= '0;
    else if (dump_valid)
      slot <= PAIRS'(1);
    else
      slot <= slot << 1;
  end

  always_ff @(posedge clk) begin
    if (dump_valid) begin
      busy_pairs <= dump_pairs;
      scqam_batch <= dump_scqam;
    end
  end

  // pair select and channel tag
  logic [79:0] selected;
  logic [1:0]  tag;

  always_comb begin
    selected = '0;
    tag = '0;
    for (int i = 0; i < PAIRS; i++) begin
      selected = selected | (dump[80*i +: 80] & {80{slot[i]}});
      tag = tag | (2'(i / K) & {2{slot[i]}});
    end
  end

  // rounding and saturation
  logic [15:0] result_i;
  logic [15:0] result_q;

  round_sat u_round_i (.value(selected[39:0]), .result(result_i));
  round_sat u_round_q (.value(selected[79:40]), .result(result_q));

  // output registers
  logic present;
  logic ofdm_take;
  logic scq_take;

  assign present = |(slot & busy_pairs);
  assign ofdm_take = present & ~scqam_batch & ofdm_enable;
  assign scq_take = present & scqam_batch & scqam_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ofdm_out_valid <= 1'b0;
      scq_out_valid <= 1'b0;
    end else begin
      ofdm_out_valid <= ofdm_take;
      scq_out_valid <= scq_take;
    end
  end

  always_ff @(posedge clk) begin
    if (ofdm_take)
      ofdm_out_data <= {result_q, result_i};
    if (scq_take) begin
      scq_out_data <= {result_q, result_i};
      scq_out_tag <= tag;
    end
  end

endmodule
