module mult17x16 (
    input  logic               clk,
    input  logic signed [16:0] multiplicand,
    input  logic signed [15:0] multiplier,
    output logic signed [32:0] product
);

  localparam int ROWS = 9;
  localparam int COLUMNS = 33;
  localparam int STAGES = 4;
  localparam int TALLEST = 9;
  localparam int HEIGHT = 0;
  localparam int FULL = 1;
  localparam int HALF = 2;

  // inverted sign bits of the rows stand for their sign extension, and this constant takes the rest
  function automatic logic [COLUMNS-1:0] sign_correction();
    logic [COLUMNS-1:0] total;
    total = '0;
    for (int i = 0; i < ROWS - 1; i++)
      total = total - (COLUMNS'(1) << (17 + 2 * i));
    return total;
  endfunction

  localparam logic [COLUMNS-1:0] SIGN_CORRECTION = sign_correction();

  // in the tree the correction bits from 30 up would only meet adders with a constant input, so they join the final add
  localparam logic [COLUMNS-1:0] TOP_CORRECTION = SIGN_CORRECTION & ~((COLUMNS'(1) << 30) - 1);
  localparam logic [COLUMNS-1:0] TREE_CORRECTION = SIGN_CORRECTION & ~TOP_CORRECTION;

  // bits that a row can set
  function automatic logic [COLUMNS-1:0] row_mask(input int r);
    logic [COLUMNS-1:0] mask;
    if (r == 0)
      mask = COLUMNS'(18'h3ffff);
    else if (r < ROWS - 1)
      mask = (COLUMNS'(20'hffffd)) << (2 * r - 2);
    else
      mask = TREE_CORRECTION | (COLUMNS'(1) << 14);
    return mask;
  endfunction

  function automatic logic row_uses(input int r, input int column);
    logic [COLUMNS-1:0] mask;
    logic used;
    mask = row_mask(r);
    used = 1'b0;
    for (int b = 0; b < COLUMNS; b++)
      if (b == column)
        used = mask[b];
    return used;
  endfunction

  function automatic int row_slot(input int r, input int column);
    int slot;
    slot = 0;
    for (int i = 0; i < r; i++)
      slot += int'(row_uses(i, column));
    return slot;
  endfunction

  // dadda heights: 2, 3, 4, 6, 9
  function automatic int target(input int stage);
    int height;
    height = 2;
    for (int i = 0; i < STAGES - 1 - stage; i++)
      height = height * 3 / 2;
    return height;
  endfunction

  typedef logic [STAGES:0][COLUMNS-1:0][7:0] table_t;

  // column heights and adder counts of each reduction stage
  function automatic table_t plan(input int kind);
    table_t height;
    table_t full;
    table_t half;
    logic [COLUMNS-1:0] mask;
    int left;
    height = '0;
    full = '0;
    half = '0;
    for (int r = 0; r < ROWS; r++) begin
      mask = row_mask(r);
      for (int b = 0; b < COLUMNS; b++)
        height[0][b] += 8'(mask[b]);
    end
    for (int s = 0; s < STAGES; s++) begin
      for (int b = 0; b < COLUMNS; b++) begin
        left = int'(height[s][b]);
        if (b > 0)
          left += int'(full[s][b-1]) + int'(half[s][b-1]);
        while (left > target(s)) begin
          if (left - target(s) >= 2) begin
            full[s][b]++;
            left -= 2;
          end else begin
            half[s][b]++;
            left -= 1;
          end
        end
        height[s+1][b] = 8'(left);
      end
    end
    return kind == FULL ? full : kind == HALF ? half : height;
  endfunction

  localparam table_t HEIGHTS = plan(HEIGHT);
  localparam table_t FULL_ADDERS = plan(FULL);
  localparam table_t HALF_ADDERS = plan(HALF);

  logic [17:0] extended;
  logic [16:0] booth_bits;
  logic [ROWS-2:0] one;
  logic [ROWS-2:0] two;
  logic [ROWS-2:0] negative;
  logic [17:0] partial [ROWS-1];
  logic [COLUMNS-1:0] row [ROWS];

  assign extended = {multiplicand[16], multiplicand};
  assign booth_bits = {multiplier, 1'b0};

  // radix-4 booth rows
  for (genvar i = 0; i < ROWS - 1; i++) begin : digit
    logic [17:0] magnitude;
    assign one[i] = booth_bits[2*i+1] ^ booth_bits[2*i];
    assign two[i] = (booth_bits[2*i+2] & ~booth_bits[2*i+1] & ~booth_bits[2*i]) | (~booth_bits[2*i+2] & booth_bits[2*i+1] & booth_bits[2*i]);
    assign negative[i] = booth_bits[2*i+2];
    assign magnitude = ({18{one[i]}} & extended) | ({18{two[i]}} & {extended[16:0], 1'b0});
    assign partial[i] = magnitude ^ {18{negative[i]}};
  end

  // each row also carries the negation bit of the row before it
  assign row[0] = COLUMNS'({~partial[0][17], partial[0][16:0]});
  for (genvar i = 1; i < ROWS - 1; i++) begin : place
    assign row[i] = COLUMNS'({~partial[i][17], partial[i][16:0], 1'b0, negative[i-1]}) << (2 * i - 2);
  end
  assign row[ROWS-1] = TREE_CORRECTION | (COLUMNS'(negative[ROWS-2]) << 14);

  // dadda tree, nine rows to two
  for (genvar s = 0; s <= STAGES; s++) begin : level
    wire [TALLEST-1:0] bits [COLUMNS];
  end

  for (genvar r = 0; r < ROWS; r++) begin : fill
    for (genvar b = 0; b < COLUMNS; b++) begin : column
      if (row_uses(r, b)) begin : used
        assign level[0].bits[b][row_slot(r, b)] = row[r][b];
      end
    end
  end

  for (genvar s = 0; s < STAGES; s++) begin : reduce
    for (genvar b = 0; b < COLUMNS; b++) begin : column
      localparam int IN = int'(HEIGHTS[s][b]);
      localparam int FULLS = int'(FULL_ADDERS[s][b]);
      localparam int HALVES = int'(HALF_ADDERS[s][b]);
      localparam int CARRY_SLOT = b + 1 < COLUMNS ? int'(HEIGHTS[s+1][b+1]) - FULLS - HALVES : 0;
      for (genvar k = 0; k < FULLS; k++) begin : full_adder
        assign level[s+1].bits[b][k] = level[s].bits[b][3*k] ^ level[s].bits[b][3*k+1] ^ level[s].bits[b][3*k+2];
        if (b + 1 < COLUMNS) begin : carry
          assign level[s+1].bits[b+1][CARRY_SLOT+k] = (level[s].bits[b][3*k] & level[s].bits[b][3*k+1]) | (level[s].bits[b][3*k] & level[s].bits[b][3*k+2]) | (level[s].bits[b][3*k+1] & level[s].bits[b][3*k+2]);
        end
      end
      for (genvar k = 0; k < HALVES; k++) begin : half_adder
        assign level[s+1].bits[b][FULLS+k] = level[s].bits[b][3*FULLS+2*k] ^ level[s].bits[b][3*FULLS+2*k+1];
        if (b + 1 < COLUMNS) begin : carry
          assign level[s+1].bits[b+1][CARRY_SLOT+FULLS+k] = level[s].bits[b][3*FULLS+2*k] & level[s].bits[b][3*FULLS+2*k+1];
        end
      end
      for (genvar k = 3 * FULLS + 2 * HALVES; k < IN; k++) begin : pass
        assign level[s+1].bits[b][k-2*FULLS-HALVES] = level[s].bits[b][k];
      end
    end
  end

  // carry-save rows, registered only where a column has bits
  logic [COLUMNS-1:0] save_sum;
  logic [COLUMNS-1:0] save_carry;

  for (genvar b = 0; b < COLUMNS; b++) begin : result
    localparam int OUT = int'(HEIGHTS[STAGES][b]);
    if (OUT == 0) begin : empty
      assign save_sum[b] = 1'b0;
      assign save_carry[b] = 1'b0;
    end else begin : kept
      logic [OUT-1:0] saved;
      always_ff @(posedge clk)
        saved <= level[STAGES].bits[b][OUT-1:0];
      assign save_sum[b] = saved[0];
      if (OUT > 1) begin : second
        assign save_carry[b] = saved[1];
      end else begin : single
        assign save_carry[b] = 1'b0;
      end
    end
  end

  // final carry-propagate add
  always_ff @(posedge clk)
    product <= save_sum + save_carry + TOP_CORRECTION;

endmodule
