// Command sequencer

module tme_sequencer (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         scan_en,

  // intake
  output wire [1:0]   fetch_request,
  input  wire [1:0]   fetch_valid,
  input  wire [127:0] fetch_data_gfx,
  input  wire [127:0] fetch_data_async,
  input  wire [1:0]   queue_waiting,

  // configuration
  input  wire         engine_enable,
  input  wire [447:0] pt_base,
  output reg  [1:0]   busy,
  output reg          bad_opcode,
  input  wire         cfg_phase,
  input  wire         bad_opcode_clear,

  // builder
  output wire         dispatch_valid,
  output wire         dispatch_queue,
  output wire         dispatch_unmap,
  output wire [6:0]   dispatch_attr,
  output wire [27:0]  dispatch_base,
  output wire [24:0]  dispatch_quad,
  output wire [31:0]  dispatch_phys,
  output wire [14:0]  dispatch_quads,
  output wire [3:0]   dispatch_first_mask,
  output wire [3:0]   dispatch_last_mask,
  input  wire         builder_accept,
  output wire [1:0]   next_valid,
  output wire [1:0]   next_mapping,
  output wire [55:0]  next_base,
  output wire [47:0]  next_line,
  output wire [1:0]   queue_empty,
  input  wire [1:0]   writes_done,
  input  wire [1:0]   expanding,

  // fence tracker
  output wire [7:0]   head_context,
  output wire [31:0]  head_target,
  input  wire [1:0]   reached,
  output wire [1:0]   fence_done,

  // range matcher
  output reg          range_valid,
  output reg          range_queue,
  output reg  [3:0]   range_context,
  output reg  [26:0]  range_lower,
  output reg  [26:0]  range_upper,
  input  wire         range_ready,
  input  wire [1:0]   ranges_pending
);

  localparam OP_MAP = 4'h1;
  localparam OP_UNMAP = 4'h2;
  localparam OP_INVALIDATE = 4'h3;
  localparam OP_FENCE = 4'h4;

  // head of each queue
  reg  [1:0]  head_valid;
  reg  [1:0]  head_settled;
  wire [1:0]  head_work;
  wire [1:0]  head_unmap;
  wire [1:0]  head_mapping;
  wire [1:0]  head_invalidate;
  wire [1:0]  head_fence;
  wire [1:0]  head_bad;
  wire [3:0]  head_ctx [0:1];
  wire [6:0]  head_attr [0:1];
  wire [15:0] head_count [0:1];
  wire [26:0] head_first [0:1];
  wire [31:0] head_phys [0:1];
  wire [14:0] head_quads [0:1];
  wire [3:0]  head_first_mask [0:1];
  wire [3:0]  head_last_mask [0:1];
  wire [26:0] head_upper [0:1];

  wire [1:0]  grant;
  wire [27:0] head_base [0:1];

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : queue
      wire [127:0] word = (q == 0) ? fetch_data_gfx : fetch_data_async;
      wire [3:0]   opcode = word[3:0];
      wire [15:0]  count = word[31:16];
      wire [26:0]  first = word[58:32];
      wire         nonzero = count != 16'd0;

      // number of quads after the first, and the slot of the last tile
      wire [16:0]  last_offset = {1'b0, count} + {15'd0, first[1:0]} - 17'd1;

      // fetch a new head when the slot is empty
      assign fetch_request[q] = ~head_valid[q] & ~fetch_valid[q];

      always @(posedge clk) begin
        if (!core_rst_n) begin
          head_valid[q] <= 1'b0;
          head_settled[q] <= 1'b0;
        end else if (fetch_valid[q]) begin
          head_valid[q] <= 1'b1;
          head_settled[q] <= 1'b0;
        end else if (grant[q]) begin
          head_valid[q] <= 1'b0;
          head_settled[q] <= 1'b0;
        end else begin
          head_settled[q] <= head_valid[q];
        end
      end

      // decode into the head register
      wire head_clk;

      tme_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (fetch_valid[q]),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
      );

      reg        work;
      reg        unmap;
      reg        mapping;
      reg        invalidate;
      reg        fence;
      reg        bad;
      reg [3:0]  ctx;
      reg [6:0]  attr;
      reg [15:0] target;
      reg [26:0] first_tile;
      reg [31:0] phys;
      reg [14:0] quads;
      reg [3:0]  first_mask;
      reg [3:0]  last_mask;
      reg [26:0] upper;

      always @(posedge head_clk) begin
        work <= ((opcode == OP_MAP) | (opcode == OP_UNMAP)) & nonzero;
        unmap <= opcode == OP_UNMAP;
        mapping <= (opcode == OP_MAP) | (opcode == OP_UNMAP);
        invalidate <= opcode == OP_INVALIDATE;
        fence <= opcode == OP_FENCE;
        bad <= (opcode == 4'h0) | (opcode > OP_FENCE);
        ctx <= word[7:4];
        attr <= word[14:8];
        target <= count;
        first_tile <= first;
        phys <= word[95:64] - {30'd0, first[1:0]};
        quads <= last_offset[16:2];
        first_mask <= {1'b1, first[1:0] <= 2'd2, first[1:0] <= 2'd1, first[1:0] == 2'd0};
        last_mask <= {last_offset[1:0] == 2'd3, last_offset[1:0] >= 2'd2, last_offset[1:0] >= 2'd1, 1'b1};
        upper <= word[122:96];
      end

      assign head_work[q] = work;
      assign head_unmap[q] = unmap;
      assign head_mapping[q] = mapping;
      assign head_invalidate[q] = invalidate;
      assign head_fence[q] = fence;
      assign head_bad[q] = bad;
      assign head_ctx[q] = ctx;
      assign head_attr[q] = attr;
      assign head_count[q] = target;
      assign head_first[q] = first_tile;
      assign head_phys[q] = phys;
      assign head_quads[q] = quads;
      assign head_first_mask[q] = first_mask;
      assign head_last_mask[q] = last_mask;
      assign head_upper[q] = upper;

      // look up the page-table base of the head context
      assign head_base[q] = pt_base[28*head_ctx[q] +: 28];

      // show the next command to the line rules
      assign next_valid[q] = head_valid[q];
      assign next_mapping[q] = head_mapping[q];
      assign next_base[28*q +: 28] = head_base[q];
      assign next_line[24*q +: 24] = head_first[q][26:3];
      assign queue_empty[q] = ~head_valid[q] & ~fetch_valid[q] & ~queue_waiting[q];

      assign head_context[4*q +: 4] = head_ctx[q];
      assign head_target[16*q +: 16] = head_count[q];
    end
  endgenerate

  // decide which heads may go
  // Reached is registered from the head, so INVALIDATE and FENCE wait one
  // cycle after a new head is loaded.
  wire [1:0] range_of_queue = {range_valid & range_queue, range_valid & ~range_queue};
  wire [1:0] can;

  generate
    for (q = 0; q < 2; q = q + 1) begin : eligible
      wire ordered = head_settled[q] & writes_done[q] & reached[q];
      wire passes_done = ~ranges_pending[q] & ~range_of_queue[q];
      wire immediate = ~head_work[q] & ~head_invalidate[q] & ~head_fence[q];

      // A command that completes at once waits while the builder expands a command of
      // its queue, so that the builder sees it at the last quad and closes the open line.
      wire immediate_go = immediate & ~expanding[q];

      // Let a FENCE complete while the engine is disabled. It starts no work,
      // and a fence that waits when ENABLE drops must still be counted.
      assign can[q] = head_valid[q] & (
        (engine_enable & head_work[q] & builder_accept) |
        (engine_enable & immediate_go) |
        (engine_enable & head_invalidate[q] & ordered & ~range_valid) |
        (head_fence[q] & ordered & passes_done));
    end
  endgenerate

  // alternate between the queues
  reg last_grant;

  assign grant[1] = can[1] & (~can[0] | ~last_grant);
  assign grant[0] = can[0] & ~grant[1];

  always @(posedge clk) begin
    if (!core_rst_n)
      last_grant <= 1'b0;
    else if (grant != 2'b00)
      last_grant <= grant[1];
  end

  // dispatch MAP and UNMAP to the builder
  wire pick = grant[1];

  assign dispatch_valid = (grant[0] & head_work[0]) | (grant[1] & head_work[1]);
  assign dispatch_queue = pick;
  assign dispatch_unmap = head_unmap[pick];
  assign dispatch_attr = head_attr[pick];
  assign dispatch_base = head_base[pick];
  assign dispatch_quad = head_first[pick][26:2];
  assign dispatch_phys = head_phys[pick];
  assign dispatch_quads = head_quads[pick];
  assign dispatch_first_mask = head_first_mask[pick];
  assign dispatch_last_mask = head_last_mask[pick];

  // complete fences
  assign fence_done = grant & head_fence;

  // hand ranges to the matcher
  always @(posedge clk) begin
    if (!core_rst_n) begin
      range_valid <= 1'b0;
    end else if ((grant[0] & head_invalidate[0]) | (grant[1] & head_invalidate[1])) begin
      range_valid <= 1'b1;
    end else if (range_ready) begin
      range_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (~range_valid) begin
      range_queue <= pick;
      range_context <= head_ctx[pick];
      range_lower <= head_first[pick];
      range_upper <= head_upper[pick];
    end
  end

  // report status
  // A bad opcode dispatched in the cycle that ends at the clear's edge wins, so no error
  // after the write's response is lost.
  always @(posedge clk) begin
    if (!core_rst_n) begin
      busy <= 2'b00;
      bad_opcode <= 1'b0;
    end else begin
      busy <= queue_waiting | fetch_valid | head_valid | ~writes_done | range_of_queue | ranges_pending;
      if ((grant & head_bad) != 2'b00)
        bad_opcode <= 1'b1;
      else if (cfg_phase && bad_opcode_clear)
        bad_opcode <= 1'b0;
    end
  end

endmodule
