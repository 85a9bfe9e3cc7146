module rot #(
  parameter int CHANNELS = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,
  input  logic                   in_valid,
  input  logic [31:0]            in_data,
  input  logic [32*CHANNELS-1:0] freq_word,
  output logic                   out_valid,
  output logic [1:0]             out_channel,
  output logic [31:0]            out_data
);

  // round(2^20 atan(2^-i) / (2 pi))
  localparam int ANGLE [16] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5};

  // width of z before iteration i, from its range over every start angle
  localparam int ANGLE_WIDTH [16] = '{19, 18, 18, 17, 16, 15, 14, 13, 12, 11, 10, 9, 8, 6, 5, 1};

  // 2^18 for rounding plus 2^s for every inverted term of the gain
  localparam logic [35:0] ROUNDING = 36'd263312;

  logic [CHANNELS-1:0] enter;
  logic                entering;
  logic [31:0]         sample;
  logic [31:0]         phase_pick [CHANNELS];
  logic [31:0]         phase_now;

  logic [19:1] stage_valid;
  logic [19:1] stage_clk;
  logic        out_clk;

  logic [1:0]         quadrant;
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;
  logic signed [16:0] minus_i;
  logic signed [16:0] minus_q;
  logic signed [16:0] start_x;
  logic signed [16:0] start_y;

  logic signed [16:0] x0;
  logic signed [16:0] y0;
  logic signed [18:0] z0;
  logic signed [17:0] x1;
  logic        [17:1] y1_upper;
  logic signed [17:0] y1;
  logic signed [17:0] z1;
  logic signed [18:0] x2;
  logic        [18:1] y2_upper;
  logic signed [18:0] y2;
  logic signed [17:0] z2;
  logic signed [20:0] x3;
  logic        [20:1] y3_upper;
  logic signed [20:0] y3;
  logic signed [16:0] z3;

  logic signed [20:0] x16;
  logic signed [20:0] y16;

  logic [35:0] gain_sum_x;
  logic [35:6] gain_carry_x;
  logic [35:0] gain_sum_y;
  logic [35:6] gain_carry_y;
  logic [35:0] product_x;
  logic [35:0] product_y;
  logic [16:0] quotient_x;
  logic [16:0] quotient_y;
  logic        tie_x;
  logic        tie_y;
  logic [15:0] limited_x;
  logic [15:0] limited_y;

  function automatic logic [15:0] round_even_saturate(input logic [16:0] quotient, input logic tie);
    logic [16:0] even;
    even = {quotient[16:1], quotient[0] & ~tie};
    if (even[16] != even[15]) begin
      return {even[16], {15{~even[16]}}};
    end
    return even[15:0];
  endfunction

  // channel c enters c cycles after its sample
  assign enter[0] = in_valid;
  assign entering = |enter;

  if (CHANNELS > 1) begin : follow
    logic [CHANNELS-1:1] pending;
    logic [31:0]         held;
    logic                held_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending <= '0;
      end else begin
        pending <= (CHANNELS-1)'({pending, in_valid});
      end
    end

    assign enter[CHANNELS-1:1] = pending;

    cg_cell held_gate (
      .clk         (clk),
      .enable      (in_valid | ~rst_n),
      .test_enable (test_en),
      .gclk        (held_clk)
    );

    always_ff @(posedge held_clk) begin
      held <= in_data;
    end

    assign sample = in_valid ? in_data : held;
  end else begin : single
    assign sample = in_data;
  end

  // phase accumulators, used and then advanced
  for (genvar c = 0; c < CHANNELS; c++) begin : accumulator
    logic        phase_clk;
    logic [31:0] phase;

    cg_cell phase_gate (
      .clk         (clk),
      .enable      (enter[c] | ~rst_n),
      .test_enable (test_en),
      .gclk        (phase_clk)
    );

    always_ff @(posedge phase_clk) begin
      if (!rst_n) begin
        phase <= '0;
      end else begin
        phase <= phase + freq_word[32*c +: 32];
      end
    end

    assign phase_pick[c] = {32{enter[c]}} & phase;
  end

  always_comb begin
    phase_now = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      phase_now = phase_now | phase_pick[c];
    end
  end

  // stage control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[18:1], entering};
      out_valid <= stage_valid[19];
    end
  end

  cg_cell first_gate (
    .clk         (clk),
    .enable      (entering | ~rst_n),
    .test_enable (test_en),
    .gclk        (stage_clk[1])
  );

  for (genvar k = 2; k <= 19; k++) begin : stage_gate
    cg_cell gate (
      .clk         (clk),
      .enable      (stage_valid[k-1] | ~rst_n),
      .test_enable (test_en),
      .gclk        (stage_clk[k])
    );
  end

  cg_cell out_gate (
    .clk         (clk),
    .enable      (stage_valid[19] | ~rst_n),
    .test_enable (test_en),
    .gclk        (out_clk)
  );

  // stage 1 quadrant turn and start angle
  assign quadrant = phase_now[31:30] + {1'b0, phase_now[29]};
  assign sample_i = sample[15:0];
  assign sample_q = sample[31:16];
  assign minus_i = -17'(sample_i);
  assign minus_q = -17'(sample_q);

  always_comb begin
    case (quadrant)
      2'd0: begin
        start_x = 17'(sample_i);
        start_y = 17'(sample_q);
      end
      2'd1: begin
        start_x = 17'(sample_q);
        start_y = minus_i;
      end
      2'd2: begin
        start_x = minus_i;
        start_y = minus_q;
      end
      default: begin
        start_x = minus_q;
        start_y = 17'(sample_i);
      end
    endcase
  end

  always_ff @(posedge stage_clk[1]) begin
    x0 <= start_x;
    y0 <= start_y;
    z0 <= -19'(signed'(phase_now[29:12]));
  end

  // iterations 0 to 2 hold x and y without their zero low bits, as x/8 in stages 1 and 2 and x/4 in stage 3.
  // their results have the same lowest bit in x and y, so y is held without it.
  always_ff @(posedge stage_clk[2]) begin
    if (!z0[18]) begin
      x1 <= 18'(x0) - 18'(y0);
      y1_upper <= 17'((18'(y0) + 18'(x0)) >>> 1);
      z1 <= 18'(z0 - 19'(ANGLE[0]));
    end else begin
      x1 <= 18'(x0) + 18'(y0);
      y1_upper <= 17'((18'(y0) - 18'(x0)) >>> 1);
      z1 <= 18'(z0 + 19'(ANGLE[0]));
    end
  end

  assign y1 = {y1_upper, x1[0]};

  always_ff @(posedge stage_clk[3]) begin
    if (!z1[17]) begin
      x2 <= (19'(x1) <<< 1) - 19'(y1);
      y2_upper <= 18'(((19'(y1) <<< 1) + 19'(x1)) >>> 1);
      z2 <= z1 - 18'(ANGLE[1]);
    end else begin
      x2 <= (19'(x1) <<< 1) + 19'(y1);
      y2_upper <= 18'(((19'(y1) <<< 1) - 19'(x1)) >>> 1);
      z2 <= z1 + 18'(ANGLE[1]);
    end
  end

  assign y2 = {y2_upper, x2[0]};

  always_ff @(posedge stage_clk[4]) begin
    if (!z2[17]) begin
      x3 <= (21'(x2) <<< 2) - 21'(y2);
      y3_upper <= 20'(((21'(y2) <<< 2) + 21'(x2)) >>> 1);
      z3 <= 17'(z2 - 18'(ANGLE[2]));
    end else begin
      x3 <= (21'(x2) <<< 2) + 21'(y2);
      y3_upper <= 20'(((21'(y2) <<< 2) - 21'(x2)) >>> 1);
      z3 <= 17'(z2 + 18'(ANGLE[2]));
    end
  end

  assign y3 = {y3_upper, x3[0]};

  // iterations 3 to 14
  for (genvar i = 3; i < 15; i++) begin : iteration
    localparam int WIDTH = ANGLE_WIDTH[i];
    localparam int NEXT_WIDTH = ANGLE_WIDTH[i+1];
    localparam int STEP = (i > 12) ? ANGLE[i] / 2 : ANGLE[i];
    localparam int HALVE = (i == 12) ? 1 : 0;

    logic signed [20:0]           x_in;
    logic signed [20:0]           y_in;
    logic signed [WIDTH-1:0]      z_in;
    logic signed [20:0]           x;
    logic signed [20:0]           y;
    logic signed [NEXT_WIDTH-1:0] z;

    if (i == 3) begin : first
      assign x_in = x3;
      assign y_in = y3;
      assign z_in = z3;
    end else begin : chained
      assign x_in = iteration[i-1].x;
      assign y_in = iteration[i-1].y;
      assign z_in = iteration[i-1].z;
    end

    always_ff @(posedge stage_clk[i+2]) begin
      if (!z_in[WIDTH-1]) begin
        x <= x_in - (y_in >>> i);
        y <= y_in + (x_in >>> i);
      end else begin
        x <= x_in + (y_in >>> i);
        y <= y_in - (x_in >>> i);
      end
    end

    // z13 and z14 are held halved, since the later steps are even and the lowest bit never reaches a sign
    if (i < 14) begin : angle
      always_ff @(posedge stage_clk[i+2]) begin
        if (!z_in[WIDTH-1]) begin
          z <= NEXT_WIDTH'((z_in - WIDTH'(STEP)) >>> HALVE);
        end else begin
          z <= NEXT_WIDTH'((z_in + WIDTH'(STEP)) >>> HALVE);
        end
      end
    end else begin : sign
      // only the sign of z15 is needed
      logic signed [WIDTH-1:0] z_next;

      assign z_next = z_in[WIDTH-1] ? z_in + WIDTH'(STEP) : z_in - WIDTH'(STEP);

      always_ff @(posedge stage_clk[i+2]) begin
        z <= z_next[WIDTH-1];
      end
    end
  end

  // iteration 15
  always_ff @(posedge stage_clk[17]) begin
    if (!iteration[14].z) begin
      x16 <= iteration[14].x - (iteration[14].y >>> 15);
      y16 <= iteration[14].y + (iteration[14].x >>> 15);
    end else begin
      x16 <= iteration[14].x + (iteration[14].y >>> 15);
      y16 <= iteration[14].y - (iteration[14].x >>> 15);
    end
  end

  // stage 18 gain in carry-save form
  cordic_gain gain_x (
    .clk     (stage_clk[18]),
    .value   (x16),
    .sum     (gain_sum_x),
    .carry   (gain_carry_x)
  );

  cordic_gain gain_y (
    .clk     (stage_clk[18]),
    .value   (y16),
    .sum     (gain_sum_y),
    .carry   (gain_carry_y)
  );

  // stage 19 carry-propagate add, rounding half up
  assign product_x = gain_sum_x + {gain_carry_x, 6'b0} + ROUNDING;
  assign product_y = gain_sum_y + {gain_carry_y, 6'b0} + ROUNDING;

  always_ff @(posedge stage_clk[19]) begin
    quotient_x <= product_x[35:19];
    quotient_y <= product_y[35:19];
    tie_x <= product_x[18:0] == 19'd0;
    tie_y <= product_y[18:0] == 19'd0;
  end

  // stage 20 a tie rounds to even, then saturation
  assign limited_x = round_even_saturate(quotient_x, tie_x);
  assign limited_y = round_even_saturate(quotient_y, tie_y);

  always_ff @(posedge out_clk) begin
    out_data <= {limited_y, limited_x};
  end

  // the channels of a sample leave in order, and a gap of at least one cycle lies between samples
  if (CHANNELS > 1) begin : tag
    localparam int BITS = $clog2(CHANNELS);

    logic [BITS-1:0] channel;

    always_ff @(posedge out_clk) begin
      if (out_valid) begin
        channel <= channel + 1'b1;
      end else begin
        channel <= '0;
      end
    end

    assign out_channel = 2'(channel);
  end else begin : no_tag
    assign out_channel = 2'd0;
  end

endmodule
