module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= reset_in_n;
    second_stage <= first_stage;
  end

  // test mode takes the reset pin directly
  assign reset_n = scan_mode ? reset_in_n : second_stage;

endmodule
