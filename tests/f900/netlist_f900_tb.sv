// ==========================================================================
// netlist_f900_tb.sv : the netlist checks with core_clk at 1.111 ns
// ==========================================================================
// The tile's netlist bench (tests/netlist/netlist_tb.sv) runs core_clk at
// 1.25 ns in its functional runs. This top holds that bench and, in every
// run but scan shift, gives core_clk the grade's period: half periods of
// 0.555 and 0.556 ns by turns, 1.111 ns a cycle at the bench's 1 ps
// precision. row_clk, apb_clk and the scan runs keep the bench's periods.
`timescale 1ns/1ps

module netlist_f900_tb;
  netlist_tb tb ();

  bit grade_clock = 1'b0;

  initial begin
    #0.005;
    if (tb.test_name != "scan") begin
      tb.core_half = 0.555;
      grade_clock  = 1'b1;
      $display("netlist_f900_tb: core_clk at 1.111 ns");
    end
  end

  // The bench's clock loop reads core_half for each half period.
  always @(tb.core_clk) begin
    if (grade_clock) begin
      tb.core_half = (tb.core_half < 0.5555) ? 0.556 : 0.555;
    end
  end
endmodule
