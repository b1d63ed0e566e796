// Clock divider and core reset

module tme_clkdiv (
  input  wire clk,
  input  wire rst_n,
  input  wire scan_en,
  output reg  core_rst_n,
  output reg  cfg_phase,
  output wire cfg_clk
);

  // register the core reset at its pin
  always @(posedge clk)
    core_rst_n <= rst_n;

  // toggle the phase, held at 0 in reset and in the first cycle after it
  // The phase takes the reset pin directly, not core_rst_n, so that cfg_clk
  // starts in the second cycle after release and not one cycle later.
  always @(posedge clk)
    cfg_phase <= rst_n & ~cfg_phase;

  // gate clk on the phase
  tme_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (cfg_phase),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

endmodule
