// Clock divider with an unreset phase

// The phase register misses its reset term, so it stays unknown from power-up
// and cfg_clk with it. The four-state check must fail on this file.
module tme_clkdiv (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  output reg  core_rst_n,
  output reg  cfg_phase,
  output wire cfg_clk
);

  always @(posedge clk)
    core_rst_n <= rst_n;

  always @(posedge clk)
    cfg_phase <= ~cfg_phase;

  tme_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_phase),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

endmodule
