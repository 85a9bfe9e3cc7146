module scqam_queue #(
  parameter int PAIRS = 6,
  parameter int CHANNEL = 0,
  parameter int DEPTH = 4,
  parameter int HIGH = 2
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

  localparam int OFFSET = ((PAIRS == 7) ? 2 * CHANNEL : CHANNEL) % PAIRS;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [31:0] older;
  logic odd;
  logic push;
  logic [63:0] entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] count;
  logic [POINTER_BITS:0] count_next;

  // write position of the oldest word
  logic [4:0] ring_row;
  logic [2:0] ring_col;
  logic [2:0] bank;

  // word packing
  assign push = in_valid && odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= 1'b0;
    end else if (in_valid) begin
      odd <= !odd;
    end
  end

  // the packing register and each entry are written rarely, so they sit behind clock gates
  logic older_clk;

  cg_cell u_older_gate (
    .clk(clk),
    .enable((in_valid && !odd) || !rst_n),
    .test_enable(test_en),
    .gclk(older_clk)
  );

  always_ff @(posedge older_clk) begin
    older <= in_data;
  end

  for (genvar e = 0; e < DEPTH; e++) begin : slot
    logic entry_clk;
    logic [63:0] value;

    cg_cell u_gate (
      .clk(clk),
      .enable((push && write_pointer == POINTER_BITS'(e)) || !rst_n),
      .test_enable(test_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {in_data, older};
    end

    assign entry[e] = value;
  end

  // both outcomes of the write are formed from registers, so that the late take only selects
  logic [POINTER_BITS:0] count_kept;
  logic [POINTER_BITS:0] count_taken;
  logic [4:0] ring_row_taken;
  logic [2:0] ring_col_taken;
  logic [2:0] bank_taken;

  assign count_kept = count + (POINTER_BITS + 1)'(push);
  assign count_taken = count_kept - (POINTER_BITS + 1)'(1);
  assign count_next = take ? count_taken : count_kept;

  always_comb begin
    ring_row_taken = ring_row;
    ring_col_taken = ring_col + 3'd1;
    if (ring_col == 3'(PAIRS - 1)) begin
      ring_col_taken = '0;
      ring_row_taken = ring_row + 5'd1;
    end
    bank_taken = (bank == 3'(PAIRS - 1)) ? 3'd0 : bank + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      high <= 1'b0;
      ring_row <= '0;
      ring_col <= '0;
      bank <= 3'(OFFSET);
      want <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_pointer <= read_pointer + POINTER_BITS'(take);
      count <= count_next;
      high <= take ? count_taken >= (POINTER_BITS + 1)'(HIGH) : count_kept >= (POINTER_BITS + 1)'(HIGH);
      if (take) begin
        ring_row <= ring_row_taken;
        ring_col <= ring_col_taken;
        bank <= bank_taken;
      end
      for (int b = 0; b < PAIRS; b++) begin
        want[b] <= take ? (count_taken != '0 && bank_taken == 3'(b)) : (count_kept != '0 && bank == 3'(b));
      end
    end
  end

  assign row = {2'(CHANNEL + 1), ring_row};
  assign word = entry[read_pointer];

endmodule
