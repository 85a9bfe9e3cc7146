module hbd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [23:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_data,
  output logic [31:0] sample_count
);

  // 2^13 for rounding plus 2^s for every inverted term below
  localparam logic [30:0] ROUNDING = 31'd57524;

  logic odd_next;
  logic odd_shift;
  logic even_shift;
  logic count_clk;
  logic odd_clk;
  logic even_clk;

  logic [23:0] odd_line [16];
  logic [23:0] even_line [8];

  logic [7:1] stage_valid;
  logic       quadrature;
  logic [5:1] stage_clk;
  logic       hold_clk;
  logic       out_clk;

  logic signed [11:0] odd_part [16];
  logic signed [11:0] centre_part;
  logic signed [12:0] pair [8];
  logic signed [11:0] centre;

  logic [30:0] term [42];
  logic [30:0] layer1_sum [14];
  logic [30:0] layer1_carry [14];
  logic [30:0] layer2_sum [9];
  logic [30:0] layer2_carry [9];
  logic [30:0] layer3_sum [6];
  logic [30:0] layer3_carry [6];

  logic [15:0]  level2_0;
  logic [16:2]  level2_1;
  logic [18:3]  level2_2;
  logic [19:5]  level2_3;
  logic [20:5]  level2_4;
  logic [21:7]  level2_5;
  logic [23:8]  level2_6;
  logic [24:9]  level2_7;
  logic [26:10] level2_8;
  logic [27:12] level2_9;
  logic [29:13] level2_10;
  logic [30:14] level2_11;
  logic [29:17] level2_12;

  logic [30:0] level2_wide [13];
  logic [30:0] layer4_sum [4];
  logic [30:0] layer4_carry [4];
  logic [30:0] layer5_sum [3];
  logic [30:0] layer5_carry [3];
  logic [30:0] layer6_sum [2];
  logic [30:0] layer6_carry [2];

  logic [27:0]  level3_0;
  logic [28:5]  level3_1;
  logic [30:9]  level3_2;
  logic [30:13] level3_3;

  logic [30:0] level3_wide [4];
  logic [30:0] layer7_sum;
  logic [30:0] layer7_carry;
  logic [30:0] layer8_sum;
  logic [30:7] layer8_carry;

  logic [30:0] level4_0;
  logic [30:7] level4_1;

  logic [30:0] total;
  logic [16:0] quotient;
  logic        tie;
  logic [16:0] even_quotient;
  logic [15:0] limited;
  logic [15:0] in_phase;

  function automatic logic [30:0] compress_sum(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [30:0] majority(input logic [30:0] a, input logic [30:0] b, input logic [30:0] c);
    return (a & b) | (a & c) | (b & c);
  endfunction

  // sample count and input parity
  assign odd_next = sample_count[0];
  assign odd_shift = in_valid & odd_next;
  assign even_shift = in_valid & ~odd_next;

  cg_cell count_gate (
    .clk         (clk),
    .enable      (in_valid | ~rst_n),
    .test_enable (test_en),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      sample_count <= '0;
    end else begin
      sample_count <= sample_count + 32'd1;
    end
  end

  // delay lines, odd and even samples apart
  cg_cell odd_gate (
    .clk         (clk),
    .enable      (odd_shift | ~rst_n),
    .test_enable (test_en),
    .gclk        (odd_clk)
  );

  cg_cell even_gate (
    .clk         (clk),
    .enable      (even_shift | ~rst_n),
    .test_enable (test_en),
    .gclk        (even_clk)
  );

  always_ff @(posedge odd_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        odd_line[k] <= '0;
      end
    end else begin
      odd_line[0] <= in_data;
      for (int k = 1; k < 16; k++) begin
        odd_line[k] <= odd_line[k-1];
      end
    end
  end

  always_ff @(posedge even_clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        even_line[k] <= '0;
      end
    end else begin
      even_line[0] <= in_data;
      for (int k = 1; k < 8; k++) begin
        even_line[k] <= even_line[k-1];
      end
    end
  end

  // I passes through the tree one cycle ahead of Q
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[6:1], odd_shift};
      out_valid <= stage_valid[7];
    end
  end

  assign quadrature = stage_valid[2];

  for (genvar k = 1; k <= 5; k++) begin : stage_gate
    cg_cell gate (
      .clk         (clk),
      .enable      (stage_valid[k] | stage_valid[k+1] | ~rst_n),
      .test_enable (test_en),
      .gclk        (stage_clk[k])
    );
  end

  cg_cell hold_gate (
    .clk         (clk),
    .enable      (stage_valid[6] | ~rst_n),
    .test_enable (test_en),
    .gclk        (hold_clk)
  );

  cg_cell out_gate (
    .clk         (clk),
    .enable      (stage_valid[7] | ~rst_n),
    .test_enable (test_en),
    .gclk        (out_clk)
  );

  // stage 1 symmetric pre-add
  for (genvar k = 0; k < 16; k++) begin : part
    assign odd_part[k] = quadrature ? odd_line[k][23:12] : odd_line[k][11:0];
  end

  assign centre_part = quadrature ? even_line[7][23:12] : even_line[7][11:0];

  always_ff @(posedge stage_clk[1]) begin
    for (int j = 0; j < 8; j++) begin
      pair[j] <= 13'(odd_part[j]) + 13'(odd_part[15-j]);
    end
    centre <= centre_part;
  end

  // stage 2 canonical signed digit terms, ordered by weight
  // pair j is weighted by h[2j]: -204, 772, -1889, 3847, -7145, 12940, -25420, 82635
  assign term[0]  = 31'(~pair[2]);
  assign term[1]  = 31'(~pair[3]);
  assign term[2]  = 31'(~pair[4]);
  assign term[3]  = 31'(~pair[7]);
  assign term[4]  = 31'(pair[0]) << 2;
  assign term[5]  = 31'(pair[1]) << 2;
  assign term[6]  = 31'(~pair[5]) << 2;
  assign term[7]  = 31'(pair[6]) << 2;
  assign term[8]  = 31'(~pair[7]) << 2;
  assign term[9]  = 31'(pair[3]) << 3;
  assign term[10] = 31'(~pair[4]) << 3;
  assign term[11] = 31'(~pair[0]) << 4;
  assign term[12] = 31'(pair[5]) << 4;
  assign term[13] = 31'(~pair[6]) << 4;
  assign term[14] = 31'(pair[7]) << 4;
  assign term[15] = 31'(pair[2]) << 5;
  assign term[16] = 31'(pair[4]) << 5;
  assign term[17] = 31'(pair[0]) << 6;
  assign term[18] = 31'(~pair[6]) << 6;
  assign term[19] = 31'(~pair[7]) << 6;
  assign term[20] = 31'(pair[2]) << 7;
  assign term[21] = 31'(pair[5]) << 7;
  assign term[22] = 31'(~pair[0]) << 8;
  assign term[23] = 31'(~pair[1]) << 8;
  assign term[24] = 31'(~pair[3]) << 8;
  assign term[25] = 31'(pair[6]) << 8;
  assign term[26] = 31'(~pair[7]) << 8;
  assign term[27] = 31'(pair[5]) << 9;
  assign term[28] = 31'(pair[1]) << 10;
  assign term[29] = 31'(pair[4]) << 10;
  assign term[30] = 31'(~pair[6]) << 10;
  assign term[31] = 31'(pair[7]) << 10;
  assign term[32] = 31'(~pair[2]) << 11;
  assign term[33] = 31'(pair[3]) << 12;
  assign term[34] = 31'(~pair[5]) << 12;
  assign term[35] = 31'(~pair[4]) << 13;
  assign term[36] = 31'(pair[6]) << 13;
  assign term[37] = 31'(pair[5]) << 14;
  assign term[38] = 31'(pair[7]) << 14;
  assign term[39] = 31'(~pair[6]) << 15;
  assign term[40] = 31'(pair[7]) << 16;
  assign term[41] = 31'(centre) << 17;

  for (genvar k = 0; k < 14; k++) begin : layer1
    assign layer1_sum[k] = compress_sum(term[3*k], term[3*k+1], term[3*k+2]);
    assign layer1_carry[k] = majority(term[3*k], term[3*k+1], term[3*k+2]) << 1;
  end

  assign layer2_sum[0]   = compress_sum(layer1_sum[0], layer1_sum[1], layer1_carry[0]);
  assign layer2_carry[0] = majority(layer1_sum[0], layer1_sum[1], layer1_carry[0]) << 1;
  assign layer2_sum[1]   = compress_sum(layer1_sum[2], layer1_carry[1], layer1_carry[2]);
  assign layer2_carry[1] = majority(layer1_sum[2], layer1_carry[1], layer1_carry[2]) << 1;
  assign layer2_sum[2]   = compress_sum(layer1_sum[3], layer1_sum[4], layer1_carry[3]);
  assign layer2_carry[2] = majority(layer1_sum[3], layer1_sum[4], layer1_carry[3]) << 1;
  assign layer2_sum[3]   = compress_sum(layer1_carry[4], layer1_sum[5], layer1_carry[5]);
  assign layer2_carry[3] = majority(layer1_carry[4], layer1_sum[5], layer1_carry[5]) << 1;
  assign layer2_sum[4]   = compress_sum(layer1_sum[6], layer1_carry[6], layer1_sum[7]);
  assign layer2_carry[4] = majority(layer1_sum[6], layer1_carry[6], layer1_sum[7]) << 1;
  assign layer2_sum[5]   = compress_sum(layer1_sum[8], layer1_carry[7], layer1_carry[8]);
  assign layer2_carry[5] = majority(layer1_sum[8], layer1_carry[7], layer1_carry[8]) << 1;
  assign layer2_sum[6]   = compress_sum(layer1_sum[9], layer1_sum[10], layer1_carry[9]);
  assign layer2_carry[6] = majority(layer1_sum[9], layer1_sum[10], layer1_carry[9]) << 1;
  assign layer2_sum[7]   = compress_sum(layer1_carry[10], layer1_sum[11], layer1_carry[11]);
  assign layer2_carry[7] = majority(layer1_carry[10], layer1_sum[11], layer1_carry[11]) << 1;
  assign layer2_sum[8]   = compress_sum(layer1_sum[12], layer1_carry[12], layer1_sum[13]);
  assign layer2_carry[8] = majority(layer1_sum[12], layer1_carry[12], layer1_sum[13]) << 1;

  assign layer3_sum[0]   = compress_sum(layer2_sum[0], layer2_carry[0], layer2_sum[1]);
  assign layer3_carry[0] = majority(layer2_sum[0], layer2_carry[0], layer2_sum[1]) << 1;
  assign layer3_sum[1]   = compress_sum(layer2_sum[2], layer2_carry[1], layer2_carry[2]);
  assign layer3_carry[1] = majority(layer2_sum[2], layer2_carry[1], layer2_carry[2]) << 1;
  assign layer3_sum[2]   = compress_sum(layer2_sum[3], layer2_carry[3], layer2_sum[4]);
  assign layer3_carry[2] = majority(layer2_sum[3], layer2_carry[3], layer2_sum[4]) << 1;
  assign layer3_sum[3]   = compress_sum(layer2_carry[4], layer2_sum[5], layer2_sum[6]);
  assign layer3_carry[3] = majority(layer2_carry[4], layer2_sum[5], layer2_sum[6]) << 1;
  assign layer3_sum[4]   = compress_sum(layer2_carry[5], layer2_carry[6], layer2_sum[7]);
  assign layer3_carry[4] = majority(layer2_carry[5], layer2_carry[6], layer2_sum[7]) << 1;
  assign layer3_sum[5]   = compress_sum(layer2_carry[7], layer2_sum[8], layer2_carry[8]);
  assign layer3_carry[5] = majority(layer2_carry[7], layer2_sum[8], layer2_carry[8]) << 1;

  // only the bits that can differ from zero or from the sign are kept
  always_ff @(posedge stage_clk[2]) begin
    level2_0 <= layer3_sum[0][15:0];
    level2_1 <= layer3_carry[0][16:2];
    level2_2 <= layer3_sum[1][18:3];
    level2_3 <= layer3_carry[1][19:5];
    level2_4 <= layer3_sum[2][20:5];
    level2_5 <= layer3_carry[2][21:7];
    level2_6 <= layer3_sum[3][23:8];
    level2_7 <= layer3_carry[3][24:9];
    level2_8 <= layer3_sum[4][26:10];
    level2_9 <= layer3_carry[4][27:12];
    level2_10 <= layer3_sum[5][29:13];
    level2_11 <= layer3_carry[5][30:14];
    level2_12 <= layer1_carry[13][29:17];
  end

  // stage 3
  assign level2_wide[0]  = 31'(signed'(level2_0));
  assign level2_wide[1]  = 31'(signed'({level2_1, 2'b0}));
  assign level2_wide[2]  = 31'(signed'({level2_2, 3'b0}));
  assign level2_wide[3]  = 31'(signed'({level2_3, 5'b0}));
  assign level2_wide[4]  = 31'(signed'({level2_4, 5'b0}));
  assign level2_wide[5]  = 31'(signed'({level2_5, 7'b0}));
  assign level2_wide[6]  = 31'(signed'({level2_6, 8'b0}));
  assign level2_wide[7]  = 31'(signed'({level2_7, 9'b0}));
  assign level2_wide[8]  = 31'(signed'({level2_8, 10'b0}));
  assign level2_wide[9]  = 31'(signed'({level2_9, 12'b0}));
  assign level2_wide[10] = 31'(signed'({level2_10, 13'b0}));
  assign level2_wide[11] = {level2_11, 14'b0};
  assign level2_wide[12] = 31'(signed'({level2_12, 17'b0}));

  for (genvar k = 0; k < 4; k++) begin : layer4
    assign layer4_sum[k] = compress_sum(level2_wide[3*k], level2_wide[3*k+1], level2_wide[3*k+2]);
    assign layer4_carry[k] = majority(level2_wide[3*k], level2_wide[3*k+1], level2_wide[3*k+2]) << 1;
  end

  assign layer5_sum[0]   = compress_sum(layer4_sum[0], layer4_carry[0], layer4_sum[1]);
  assign layer5_carry[0] = majority(layer4_sum[0], layer4_carry[0], layer4_sum[1]) << 1;
  assign layer5_sum[1]   = compress_sum(layer4_carry[1], layer4_sum[2], layer4_carry[2]);
  assign layer5_carry[1] = majority(layer4_carry[1], layer4_sum[2], layer4_carry[2]) << 1;
  assign layer5_sum[2]   = compress_sum(layer4_sum[3], layer4_carry[3], level2_wide[12]);
  assign layer5_carry[2] = majority(layer4_sum[3], layer4_carry[3], level2_wide[12]) << 1;

  assign layer6_sum[0]   = compress_sum(layer5_sum[0], layer5_carry[0], layer5_sum[1]);
  assign layer6_carry[0] = majority(layer5_sum[0], layer5_carry[0], layer5_sum[1]) << 1;
  assign layer6_sum[1]   = compress_sum(layer5_carry[1], layer5_sum[2], layer5_carry[2]);
  assign layer6_carry[1] = majority(layer5_carry[1], layer5_sum[2], layer5_carry[2]) << 1;

  always_ff @(posedge stage_clk[3]) begin
    level3_0 <= layer6_sum[0][27:0];
    level3_1 <= layer6_carry[0][28:5];
    level3_2 <= layer6_sum[1][30:9];
    level3_3 <= layer6_carry[1][30:13];
  end

  // stage 4
  assign level3_wide[0] = 31'(signed'(level3_0));
  assign level3_wide[1] = 31'(signed'({level3_1, 5'b0}));
  assign level3_wide[2] = {level3_2, 9'b0};
  assign level3_wide[3] = {level3_3, 13'b0};

  assign layer7_sum   = compress_sum(level3_wide[0], level3_wide[1], level3_wide[2]);
  assign layer7_carry = majority(level3_wide[0], level3_wide[1], level3_wide[2]) << 1;
  assign layer8_sum   = compress_sum(layer7_sum, layer7_carry, level3_wide[3]);
  assign layer8_carry = 24'(majority(layer7_sum, layer7_carry, level3_wide[3]) >> 6);

  always_ff @(posedge stage_clk[4]) begin
    level4_0 <= layer8_sum;
    level4_1 <= layer8_carry;
  end

  // stage 5 carry-propagate add, rounding half up
  assign total = level4_0 + {level4_1, 7'b0} + ROUNDING;

  always_ff @(posedge stage_clk[5]) begin
    quotient <= total[30:14];
    tie <= total[13:0] == 14'd0;
  end

  // stage 6 a tie rounds to even, then saturation
  assign even_quotient = {quotient[16:1], quotient[0] & ~tie};
  assign limited = (even_quotient[16] != even_quotient[15]) ? {even_quotient[16], {15{~even_quotient[16]}}} : even_quotient[15:0];

  always_ff @(posedge hold_clk) begin
    in_phase <= limited;
  end

  always_ff @(posedge out_clk) begin
    out_data <= {limited, in_phase};
  end

endmodule
