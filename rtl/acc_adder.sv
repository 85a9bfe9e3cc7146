module acc_adder #(parameter int WIDTH = 40) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum
);

  function automatic int ceil_log2(input int value);
    int result;
    result = 0;
    while ((1 << result) < value)
      result++;
    return result;
  endfunction

  localparam int LEVELS = ceil_log2(WIDTH);

  logic [WIDTH-1:0] propagate;
  logic [WIDTH-1:0] group_generate [LEVELS+1];
  logic [WIDTH-1:0] group_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;

  // bit generate and propagate, carry in folded into bit 0
  assign propagate = a ^ b;
  assign group_generate[0][0] = (a[0] & b[0]) | (propagate[0] & carry_in);
  assign group_generate[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
  assign group_propagate[0] = propagate;

  // sklansky prefix tree
  for (genvar level = 1; level <= LEVELS; level++) begin : tree
    localparam int SPAN = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : node
      if ((i / SPAN) % 2 == 1) begin : combine
        localparam int J = (i / SPAN) * SPAN - 1;
        assign group_generate[level][i] = group_generate[level-1][i] | (group_propagate[level-1][i] & group_generate[level-1][J]);
        assign group_propagate[level][i] = group_propagate[level-1][i] & group_propagate[level-1][J];
      end else begin : pass
        assign group_generate[level][i] = group_generate[level-1][i];
        assign group_propagate[level][i] = group_propagate[level-1][i];
      end
    end
  end

  // sum
  assign carry = {group_generate[LEVELS][WIDTH-2:0], carry_in};
  assign sum = propagate ^ carry;

endmodule
