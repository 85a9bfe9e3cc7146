module cst (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,

  input  logic filter_read,
  input  logic [5:0] filter_addr,
  input  logic [3:0] tap_index,
  output logic [15:0] coef,

  input  logic coef_req,
  input  logic coef_write,
  input  logic [5:0] coef_addr,
  input  logic [255:0] coef_wdata,
  output logic coef_ack,
  output logic [255:0] coef_rdata
);

  logic grant;
  logic served;
  logic store_enable;
  logic store_write;
  logic [5:0] store_addr;
  logic [255:0] store_rdata;

  // filter reads first, a register access takes the next free cycle once
  assign grant = coef_req && !served && !filter_read;
  assign store_enable = filter_read || grant;
  assign store_write = !filter_read && coef_write;
  assign store_addr = filter_read ? filter_addr : coef_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      served <= 1'b0;
      coef_ack <= 1'b0;
    end else begin
      served <= coef_req && (served || grant);
      coef_ack <= grant;
    end
  end

  sram_64x256 store (
    .clk(clk),
    .ce(store_enable),
    .we(store_write),
    .addr(store_addr),
    .wdata(coef_wdata),
    .rdata(store_rdata)
  );

  assign coef_rdata = store_rdata;

  // word register, loaded once for every 16 taps
  logic word_load;
  logic word_clk;
  logic [255:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_load <= 1'b0;
    end else begin
      word_load <= filter_read;
    end
  end

  cg_cell u_word_gate (
    .clk(clk),
    .enable(word_load || !rst_n),
    .test_enable(test_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= store_rdata;
  end

  // tap select and broadcast
  logic [15:0] selected;

  always_ff @(posedge clk) begin
    selected <= word[16*tap_index +: 16];
    coef <= selected;
  end

endmodule
