module sram_access_count #(
  parameter string MACRO = ""
) (
  input logic clk,
  input logic enable,
  input logic write,
  input logic read
);

  timeunit 1ns;
  timeprecision 1ps;

  longint cycles = 0;
  longint unknown = 0;
  longint states [8];

  initial foreach (states[state]) states[state] = 0;

  // edges count from the release of the bench's reset
  always @(posedge clk) begin
    if (tracker_tb.rst_n === 1'b1) begin
      cycles++;
      if ($isunknown({enable, write, read})) unknown++;
      else states[{enable, write, read}]++;
    end
  end

  final $display("SRAM_ACCESS %m %s %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", MACRO, cycles, unknown,
    states[0], states[1], states[2], states[3], states[4], states[5], states[6], states[7]);

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_access_count #(.MACRO("RM_IHPSG13_1P_256x64_c2_bm_bist")) u_access_count (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);

bind RM_IHPSG13_1P_256x32_c2_bm_bist sram_access_count #(.MACRO("RM_IHPSG13_1P_256x32_c2_bm_bist")) u_access_count (
  .clk    (A_CLK),
  .enable (A_MEN),
  .write  (A_WEN),
  .read   (A_REN)
);
