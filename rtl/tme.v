// Tile-mapping update engine

module tme #(
  parameter RANGES_PER_PASS = 1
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

  // clocks and core reset
  wire core_rst_n;
  wire cfg_clk;

  tme_clkdiv u_clkdiv (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .core_rst_n (core_rst_n),
    .cfg_phase  (cfg_phase),
    .cfg_clk    (cfg_clk)
  );

  // configuration
  wire           engine_enable;
  wire [447:0]   pt_base;
  wire [15:0]    retire_clear;
  wire [15:0]    fence_count_gfx;
  wire [15:0]    fence_count_async;
  wire [1:0]     busy;
  wire           bad_opcode;
  wire           bad_opcode_clear;
  wire [255:0]   retire_count;

  // sweep side wires
  wire           range_valid;
  wire           range_queue;
  wire [3:0]     range_context;
  wire [26:0]    range_lower;
  wire [26:0]    range_upper;
  wire           range_ready;
  wire [1:0]     ranges_pending;
  wire           pass_active;
  wire           clearing;
  wire [15:0]    report_fill;
  wire [111:0]   report_entry;
  wire [495:0]   report_tag;
  wire           sweep_hold;
  wire           reports_drained;
  wire           sweep_enable;
  wire [5:0]     sweep_row;
  wire           sweep_read;
  wire [1023:0]  bank_read_data;
  wire [15:0]    link_hold;
  wire           clear_valid;
  wire [5:0]     clear_row;
  wire           hit_valid;
  wire [5:0]     hit_row;
  wire [31:0]    hit_vector;
  wire [15:0]    fill_hit;
  wire [111:0]   fill_hit_entry;
  wire           invalidates_pending;

  tme_cfg u_cfg (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .scan_en           (scan_en),
    .cfg_awvalid       (cfg_awvalid),
    .cfg_awready       (cfg_awready),
    .cfg_awaddr        (cfg_awaddr),
    .cfg_wvalid        (cfg_wvalid),
    .cfg_wready        (cfg_wready),
    .cfg_wdata         (cfg_wdata),
    .cfg_wstrb         (cfg_wstrb),
    .cfg_bvalid        (cfg_bvalid),
    .cfg_bready        (cfg_bready),
    .cfg_bresp         (cfg_bresp),
    .cfg_arvalid       (cfg_arvalid),
    .cfg_arready       (cfg_arready),
    .cfg_araddr        (cfg_araddr),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rready        (cfg_rready),
    .cfg_rdata         (cfg_rdata),
    .cfg_rresp         (cfg_rresp),
    .cfg_irq           (cfg_irq),
    .engine_enable     (engine_enable),
    .pt_base           (pt_base),
    .retire_clear      (retire_clear),
    .fence_count_gfx   (fence_count_gfx),
    .fence_count_async (fence_count_async),
    .busy              (busy),
    .pass_active       (pass_active),
    .clearing          (clearing),
    .bad_opcode        (bad_opcode),
    .bad_opcode_clear  (bad_opcode_clear),
    .retire_count      (retire_count)
  );

  // command intake
  wire [1:0]     fetch_request;
  wire [1:0]     fetch_valid;
  wire [127:0]   fetch_data_gfx;
  wire [127:0]   fetch_data_async;
  wire [1:0]     queue_waiting;

  tme_intake u_intake (
    .clk              (clk),
    .rst_n            (rst_n),
    .core_rst_n       (core_rst_n),
    .cmd_valid        (cmd_valid),
    .cmd_queue        (cmd_queue),
    .cmd_data         (cmd_data),
    .cmd_ready        (cmd_ready),
    .fetch_request    (fetch_request),
    .fetch_valid      (fetch_valid),
    .fetch_data_gfx   (fetch_data_gfx),
    .fetch_data_async (fetch_data_async),
    .queue_waiting    (queue_waiting)
  );

  // sequencer
  wire           dispatch_valid;
  wire           dispatch_queue;
  wire           dispatch_unmap;
  wire [6:0]     dispatch_attr;
  wire [27:0]    dispatch_base;
  wire [24:0]    dispatch_quad;
  wire [31:0]    dispatch_phys;
  wire [14:0]    dispatch_quads;
  wire [3:0]     dispatch_first_mask;
  wire [3:0]     dispatch_last_mask;
  wire           builder_accept;
  wire [1:0]     next_valid;
  wire [1:0]     next_mapping;
  wire [55:0]    next_base;
  wire [47:0]    next_line;
  wire [1:0]     queue_empty;
  wire [1:0]     writes_done;
  wire [1:0]     expanding;
  wire [7:0]     head_context;
  wire [31:0]    head_target;
  wire [1:0]     reached;
  wire [1:0]     fence_done;

  tme_sequencer u_sequencer (
    .clk                 (clk),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .fetch_request       (fetch_request),
    .fetch_valid         (fetch_valid),
    .fetch_data_gfx      (fetch_data_gfx),
    .fetch_data_async    (fetch_data_async),
    .queue_waiting       (queue_waiting),
    .engine_enable       (engine_enable),
    .pt_base             (pt_base),
    .busy                (busy),
    .bad_opcode          (bad_opcode),
    .cfg_phase           (cfg_phase),
    .bad_opcode_clear    (bad_opcode_clear),
    .dispatch_valid      (dispatch_valid),
    .dispatch_queue      (dispatch_queue),
    .dispatch_unmap      (dispatch_unmap),
    .dispatch_attr       (dispatch_attr),
    .dispatch_base       (dispatch_base),
    .dispatch_quad       (dispatch_quad),
    .dispatch_phys       (dispatch_phys),
    .dispatch_quads      (dispatch_quads),
    .dispatch_first_mask (dispatch_first_mask),
    .dispatch_last_mask  (dispatch_last_mask),
    .builder_accept      (builder_accept),
    .next_valid          (next_valid),
    .next_mapping        (next_mapping),
    .next_base           (next_base),
    .next_line           (next_line),
    .queue_empty         (queue_empty),
    .writes_done         (writes_done),
    .expanding           (expanding),
    .head_context        (head_context),
    .head_target         (head_target),
    .reached             (reached),
    .fence_done          (fence_done),
    .range_valid         (range_valid),
    .range_queue         (range_queue),
    .range_context       (range_context),
    .range_lower         (range_lower),
    .range_upper         (range_upper),
    .range_ready         (range_ready),
    .ranges_pending      (ranges_pending)
  );

  // PTE builder and write combiner
  tme_builder u_builder (
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .scan_en             (scan_en),
    .engine_enable       (engine_enable),
    .dispatch_valid      (dispatch_valid),
    .dispatch_queue      (dispatch_queue),
    .dispatch_unmap      (dispatch_unmap),
    .dispatch_attr       (dispatch_attr),
    .dispatch_base       (dispatch_base),
    .dispatch_quad       (dispatch_quad),
    .dispatch_phys       (dispatch_phys),
    .dispatch_quads      (dispatch_quads),
    .dispatch_first_mask (dispatch_first_mask),
    .dispatch_last_mask  (dispatch_last_mask),
    .builder_accept      (builder_accept),
    .next_valid          (next_valid),
    .next_mapping        (next_mapping),
    .next_base           (next_base),
    .next_line           (next_line),
    .queue_empty         (queue_empty),
    .writes_done         (writes_done),
    .expanding           (expanding),
    .wr_valid            (wr_valid),
    .wr_addr             (wr_addr),
    .wr_data             (wr_data),
    .wr_be               (wr_be),
    .wr_ready            (wr_ready)
  );

  // retire counters and fence counts
  tme_fence u_fence (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .cfg_phase         (cfg_phase),
    .tex_ret_valid     (tex_ret_valid),
    .tex_ret_ctx       (tex_ret_ctx),
    .retire_clear      (retire_clear),
    .retire_count      (retire_count),
    .fence_count_gfx   (fence_count_gfx),
    .fence_count_async (fence_count_async),
    .head_context      (head_context),
    .head_target       (head_target),
    .reached           (reached),
    .fence_done        (fence_done)
  );

  // shadow-tag store
  // The tag store resets from the pin so that tex_rpt_ready falls at the first
  // edge of a core reset. The other units follow one cycle later.
  tme_tags u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tex_rpt_valid   (tex_rpt_valid),
    .tex_rpt_evict   (tex_rpt_evict),
    .tex_rpt_entry   (tex_rpt_entry),
    .tex_rpt_tag     (tex_rpt_tag),
    .tex_rpt_ready   (tex_rpt_ready),
    .report_fill     (report_fill),
    .report_entry    (report_entry),
    .report_tag      (report_tag),
    .sweep_hold      (sweep_hold),
    .reports_drained (reports_drained),
    .sweep_enable    (sweep_enable),
    .sweep_row       (sweep_row),
    .sweep_read      (sweep_read),
    .bank_read_data  (bank_read_data),
    .link_hold       (link_hold),
    .clear_valid     (clear_valid),
    .clear_row       (clear_row),
    .clearing        (clearing)
  );

  // range matcher
  tme_matcher #(
    .RANGES_PER_PASS (RANGES_PER_PASS)
  ) u_matcher (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .range_valid         (range_valid),
    .range_queue         (range_queue),
    .range_context       (range_context),
    .range_lower         (range_lower),
    .range_upper         (range_upper),
    .range_ready         (range_ready),
    .ranges_pending      (ranges_pending),
    .pass_active         (pass_active),
    .sweep_hold          (sweep_hold),
    .reports_drained     (reports_drained),
    .sweep_enable        (sweep_enable),
    .sweep_row           (sweep_row),
    .sweep_read          (sweep_read),
    .bank_read_data      (bank_read_data),
    .report_fill         (report_fill),
    .report_entry        (report_entry),
    .report_tag          (report_tag),
    .hit_valid           (hit_valid),
    .hit_row             (hit_row),
    .hit_vector          (hit_vector),
    .fill_hit            (fill_hit),
    .fill_hit_entry      (fill_hit_entry),
    .invalidates_pending (invalidates_pending)
  );

  // invalidate broadcaster
  tme_broadcast u_broadcast (
    .clk                 (clk),
    .rst_n               (rst_n),
    .core_rst_n          (core_rst_n),
    .hit_valid           (hit_valid),
    .hit_row             (hit_row),
    .hit_vector          (hit_vector),
    .fill_hit            (fill_hit),
    .fill_hit_entry      (fill_hit_entry),
    .clear_valid         (clear_valid),
    .clear_row           (clear_row),
    .invalidates_pending (invalidates_pending),
    .link_hold           (link_hold),
    .tex_inv_valid       (tex_inv_valid),
    .tex_inv_group       (tex_inv_group),
    .tex_inv_mask        (tex_inv_mask)
  );

  // chains are stitched by the flow
  assign scan_out = 8'd0;

endmodule
