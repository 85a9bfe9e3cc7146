module lane #(parameter int QUAD = 0) (
    input  logic        clk,
    input  logic        rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] word,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        load_newer,
    input  logic        load_older,
    input  logic        tap_valid,
    input  logic [1:0]  tap_mode,
    input  logic        tap_first,
    input  logic        tap_last,
    input  logic [15:0] coef,
    output logic [39:0] dump
);

  // operand stage
  logic [15:0] operand_low;
  logic [15:0] operand_high;
  logic [15:0] operand_coef;
  logic        operand_load_newer;
  logic        operand_load_older;
  logic        select_newer_high;
  logic        select_newer_low;
  logic        select_operand_low;
  logic        select_older_high;
  logic        operand_first;
  logic        operand_last;

  always_ff @(posedge clk) begin
    operand_low <= word[16*QUAD +: 16];
    operand_high <= word[32+16*QUAD +: 16];
    operand_coef <= coef;
    operand_load_newer <= load_newer;
    operand_load_older <= load_older;
    operand_first <= tap_valid & tap_first;
    select_newer_high <= tap_valid & ~tap_mode[0];
    select_newer_low <= tap_valid & tap_mode[0];
    select_operand_low <= tap_valid & (tap_mode == 2'd0);
    select_older_high <= tap_valid & (tap_mode == 2'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      operand_last <= 1'b0;
    else
      operand_last <= tap_valid & tap_last;
  end

  // hold registers
  logic [15:0] newer_low;
  logic [15:0] newer_high;
  logic [15:0] older_high;

  always_ff @(posedge clk) begin
    if (operand_load_newer) begin
      newer_low <= operand_low;
      newer_high <= operand_high;
    end
    if (operand_load_older)
      older_high <= operand_high;
  end

  // pre-adder, zero when no tap
  logic [15:0] addend_newer;
  logic [15:0] addend_other;
  logic [16:0] preadd_sum;
  logic [16:0] preadd;
  logic [15:0] preadd_coef;
  logic        preadd_first;
  logic        preadd_last;

  assign addend_newer = ({16{select_newer_high}} & newer_high) | ({16{select_newer_low}} & newer_low);
  assign addend_other = ({16{select_operand_low}} & operand_low) | ({16{select_older_high}} & older_high);
  assign preadd_sum = {addend_newer[15], addend_newer} + {addend_other[15], addend_other};

  always_ff @(posedge clk) begin
    preadd <= preadd_sum;
    preadd_coef <= operand_coef;
    preadd_first <= operand_first;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      preadd_last <= 1'b0;
    else
      preadd_last <= operand_last;
  end

  // multiplier, two stages
  logic [32:0] product;
  logic [1:0]  multiply_first;
  logic [1:0]  multiply_last;

  mult17x16 u_mult (.clk(clk), .multiplicand(preadd), .multiplier(preadd_coef), .product(product));

  always_ff @(posedge clk)
    multiply_first <= {multiply_first[0], preadd_first};

  always_ff @(posedge clk) begin
    if (!rst_n)
      multiply_last <= 2'b00;
    else
      multiply_last <= {multiply_last[0], preadd_last};
  end

  // accumulate and dump
  logic [39:0] acc;
  logic [39:0] acc_kept;
  logic [39:0] acc_next;

  assign acc_kept = acc & {40{~multiply_first[1]}};

  acc_adder #(.WIDTH(40)) u_acc_adder (.a(acc_kept), .b({{7{product[32]}}, product}), .carry_in(1'b0), .sum(acc_next));

  always_ff @(posedge clk) begin
    acc <= acc_next;
    if (multiply_last[1])
      dump <= acc_next;
  end

endmodule
