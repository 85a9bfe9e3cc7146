module ofdm_queue #(
  parameter int PAIRS = 6,
  parameter int DEPTH = 8,
  parameter int HIGH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  input  logic in_valid,
  input  logic [31:0] in_data,
  output logic [PAIRS-1:0] want,
  output logic [6:0] row,
  output logic [63:0] word,
  input  logic take,
  output logic high
);

  localparam int HALF = (PAIRS + 1) / 2;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [31:0] sample [DEPTH];
  logic [31:0] previous;
  logic first;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] count_next;
  logic push;

  // write position of the oldest sample's word
  logic late;
  logic [3:0] ring_row;
  logic [2:0] ring_col;
  logic [2:0] late_bank;

  // y[0] completes no word, so it only becomes the previous sample
  assign push = in_valid && !first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b1;
    end else if (in_valid) begin
      first <= 1'b0;
    end
  end

  // each entry is written once in eight samples, so it sits behind a clock gate
  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic entry_clk;
    logic [31:0] value;

    cg_cell u_gate (
      .clk(clk),
      .enable((push && write_pointer == POINTER_BITS'(e)) || !rst_n),
      .test_enable(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= in_data;
    end

    assign sample[e] = value;
  end

  always_ff @(posedge clk) begin
    if (in_valid && first) begin
      previous <= in_data;
    end else if (take) begin
      previous <= sample[read_pointer];
    end
  end

  // both outcomes of the write are formed from registers, so that the late take only selects
  logic [POINTER_BITS:0] count_kept;
  logic [POINTER_BITS:0] count_taken;
  logic late_taken;
  logic [3:0] ring_row_taken;
  logic [2:0] ring_col_taken;
  logic [2:0] late_bank_taken;
  logic [2:0] bank_kept;
  logic [2:0] bank_taken;

  assign count_kept = count + (POINTER_BITS + 1)'(push);
  assign count_taken = count_kept - (POINTER_BITS + 1)'(1);
  assign count_next = take ? count_taken : count_kept;

  // L0 word q, then L1 word q, then L0 word q + 1
  always_comb begin
    late_taken = !late;
    ring_row_taken = ring_row;
    ring_col_taken = ring_col;
    late_bank_taken = late_bank;
    if (late) begin
      if (ring_col == 3'(PAIRS - 1)) begin
        ring_col_taken = '0;
        ring_row_taken = ring_row + 4'd1;
      end else begin
        ring_col_taken = ring_col + 3'd1;
      end
      late_bank_taken = (late_bank == 3'(PAIRS - 1)) ? 3'd0 : late_bank + 3'd1;
    end
  end

  assign bank_kept = late ? late_bank : ring_col;
  assign bank_taken = late_taken ? late_bank_taken : ring_col_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      high <= 1'b0;
      late <= 1'b0;
      ring_row <= '0;
      ring_col <= '0;
      late_bank <= 3'(HALF % PAIRS);
      want <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(take);
      count <= count_next;
      high <= take ? count_taken >= (POINTER_BITS + 1)'(HIGH) : count_kept >= (POINTER_BITS + 1)'(HIGH);
      if (take) begin
        late <= late_taken;
        ring_row <= ring_row_taken;
        ring_col <= ring_col_taken;
        late_bank <= late_bank_taken;
      end
      for (int b = 0; b < PAIRS; b++) begin
        want[b] <= take ? (count_taken != '0 && bank_taken == 3'(b)) : (count_kept != '0 && bank_kept == 3'(b));
      end
    end
  end

  assign row = {2'b00, late, ring_row};
  assign word = {sample[read_pointer], previous};

endmodule
