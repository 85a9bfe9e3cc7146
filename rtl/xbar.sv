module xbar #(
  parameter int PAIRS = 6
) (
  input  logic clk,
  input  logic [64*PAIRS-1:0] bank_word,
  input  logic [PAIRS*PAIRS-1:0] select,
  output logic [64*PAIRS-1:0] pair_word
);

  // one-hot select per pair, all zero for an idle pair
  for (genvar i = 0; i < PAIRS; i++) begin : pair
    logic [63:0] word;

    always_comb begin
      word = '0;
      for (int b = 0; b < PAIRS; b++) begin
        word = word | (select[i*PAIRS+b] ? bank_word[64*b +: 64] : 64'd0);
      end
    end

    always_ff @(posedge clk) begin
      pair_word[64*i +: 64] <= word;
    end
  end

endmodule
