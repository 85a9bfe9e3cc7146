`timescale 1ns/1ps

module lane_load_tb;

  chz_tb bench ();

  // a busy pair multiplies one tap in each of its two lanes, in every cycle of its tap_valid
  longint lane_cycles = 0;
  longint window_cycles = 0;
  int lanes = 0;

  always @(posedge bench.clk_dsp)
    if (bench.window_end > 0 && bench.dsp_cycle >= bench.window_begin && bench.dsp_cycle < bench.window_end) begin
      lane_cycles += 2 * $countones(bench.dut.tap_valid);
      window_cycles++;
    end

  initial
    lanes = 2 * $bits(bench.dut.tap_valid);

  final
    $display("LANE_LOAD lanes %0d window_cycles %0d lane_cycles %0d frames %0d first_cycle %0d",
             lanes, window_cycles, lane_cycles, window_cycles / bench.FRAME_CYCLES, bench.window_begin);

endmodule
