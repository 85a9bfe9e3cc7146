module cordic_gain (
  input  logic               clk,
  input  logic signed [20:0] value,
  output logic        [35:0] sum,
  output logic        [35:6] carry
);

  logic [35:0] term [7];
  logic [35:0] layer1_sum [2];
  logic [35:0] layer1_carry [2];
  logic [35:0] layer2_sum;
  logic [35:0] layer2_carry;
  logic [35:0] layer3_sum;
  logic [35:0] layer3_carry;
  logic [35:0] layer4_sum;
  logic [35:6] layer4_carry;

  function automatic logic [35:0] compress_sum(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [35:0] majority(input logic [35:0] a, input logic [35:0] b, input logic [35:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // 39797 = 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, the inverted terms leave 2^s each for the final add
  assign term[0] = 36'(value);
  assign term[1] = 36'(value) << 2;
  assign term[2] = 36'(~value) << 4;
  assign term[3] = 36'(~value) << 7;
  assign term[4] = 36'(~value) << 10;
  assign term[5] = 36'(value) << 13;
  assign term[6] = 36'(value) << 15;

  for (genvar k = 0; k < 2; k++) begin : layer1
    assign layer1_sum[k] = compress_sum(term[3*k], term[3*k+1], term[3*k+2]);
    assign layer1_carry[k] = majority(term[3*k], term[3*k+1], term[3*k+2]) << 1;
  end

  assign layer2_sum   = compress_sum(layer1_sum[0], layer1_carry[0], layer1_sum[1]);
  assign layer2_carry = majority(layer1_sum[0], layer1_carry[0], layer1_sum[1]) << 1;
  assign layer3_sum   = compress_sum(layer2_sum, layer2_carry, term[6]);
  assign layer3_carry = majority(layer2_sum, layer2_carry, term[6]) << 1;
  assign layer4_sum   = compress_sum(layer3_sum, layer3_carry, layer1_carry[1]);
  assign layer4_carry = 30'(majority(layer3_sum, layer3_carry, layer1_carry[1]) >> 5);

  always_ff @(posedge clk) begin
    sum <= layer4_sum;
    carry <= layer4_carry;
  end

endmodule
