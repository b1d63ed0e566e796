// fakeram7_128x64 behavioural model

// Read data appears one cycle after the address and holds until the next read.
// A write replaces the whole word; there is no write mask and no read during a write.
module fakeram7_128x64 (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [6:0]       addr_in,
  input  wire [63:0]     wd_in,
  output reg  [63:0]     rd_out
);

  reg [63:0] mem [0:127];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
