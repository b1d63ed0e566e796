// Tile-mapping update engine

module tme #(
  parameter RANGES_PER_PASS = 2
) (
  // clock and reset
  input  wire           clk,
  input  wire           rst_n,

  // command link
  input  wire           cmd_valid,
  input  wire           cmd_queue,
  input  wire [127:0]   cmd_data,
  output wire           cmd_ready,

  // write link
  output wire           wr_valid,
  output wire [34:0]    wr_addr,
  output wire [255:0]   wr_data,
  output wire [31:0]    wr_be,
  input  wire           wr_ready,

  // texture links
  input  wire [15:0]    tex_rpt_valid,
  input  wire [15:0]    tex_rpt_evict,
  input  wire [111:0]   tex_rpt_entry,
  input  wire [495:0]   tex_rpt_tag,
  output wire [15:0]    tex_rpt_ready,
  input  wire [15:0]    tex_ret_valid,
  input  wire [63:0]    tex_ret_ctx,
  output wire [15:0]    tex_inv_valid,
  output wire [63:0]    tex_inv_group,
  output wire [127:0]   tex_inv_mask,

  // configuration
  input  wire           cfg_rst_n,
  input  wire           cfg_awvalid,
  output wire           cfg_awready,
  input  wire [11:0]    cfg_awaddr,
  input  wire [2:0]     cfg_awprot,
  input  wire           cfg_wvalid,
  output wire           cfg_wready,
  input  wire [31:0]    cfg_wdata,
  input  wire [3:0]     cfg_wstrb,
  output wire           cfg_bvalid,
  input  wire           cfg_bready,
  output wire [1:0]     cfg_bresp,
  input  wire           cfg_arvalid,
  output wire           cfg_arready,
  input  wire [11:0]    cfg_araddr,
  input  wire [2:0]     cfg_arprot,
  output wire           cfg_rvalid,
  input  wire           cfg_rready,
  output wire [31:0]    cfg_rdata,
  output wire [1:0]     cfg_rresp,
  output wire           cfg_irq,
  output wire           cfg_phase,

  // scan
  input  wire           scan_en,
  input  wire [7:0]     scan_in,
  output wire [7:0]     scan_out
);

  // BODY: unit instances follow

endmodule
