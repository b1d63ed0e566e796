// PTE builder and write combiner

module tme_builder (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         core_rst_n,
  input  wire         scan_en,
  input  wire         engine_enable,

  // sequencer
  input  wire         dispatch_valid,
  input  wire         dispatch_queue,
  input  wire         dispatch_unmap,
  input  wire [6:0]   dispatch_attr,
  input  wire [27:0]  dispatch_base,
  input  wire [24:0]  dispatch_quad,
  input  wire [31:0]  dispatch_phys,
  input  wire [14:0]  dispatch_quads,
  input  wire [3:0]   dispatch_first_mask,
  input  wire [3:0]   dispatch_last_mask,
  output wire         builder_accept,
  input  wire [1:0]   next_valid,
  input  wire [1:0]   next_mapping,
  input  wire [55:0]  next_base,
  input  wire [47:0]  next_line,
  input  wire [1:0]   queue_empty,
  output wire [1:0]   writes_done,
  output wire [1:0]   expanding,

  // write link
  output reg          wr_valid,
  output wire [34:0]  wr_addr,
  output wire [255:0] wr_data,
  output wire [31:0]  wr_be,
  input  wire         wr_ready
);

  // command being expanded
  reg         active;
  reg         cmd_queue;
  reg         cmd_unmap;
  reg [6:0]   cmd_attr;
  reg [27:0]  cmd_base;
  reg [3:0]   cmd_first_mask;
  reg [3:0]   cmd_last_mask;
  reg [24:0]  cmd_quad;
  reg [31:0]  cmd_phys;
  reg [14:0]  cmd_left;
  reg         cmd_first;

  // open line of each queue
  reg [1:0]   line_valid;
  reg [1:0]   line_closing;
  reg [7:0]   line_enable [0:1];
  reg [27:0]  line_base [0:1];
  reg [23:0]  line_tile [0:1];
  wire [39:0] line_pte [0:15];

  // drain buffer
  reg [5:0]   write_pointer;
  reg [5:0]   read_pointer;
  reg [6:0]   fifo_count;
  wire [33:0] slot_address [0:63];
  wire [7:0]  slot_enable [0:63];
  wire [63:0] slot_queue;

  // mask the slots of this quad
  wire [3:0]  slot_mask = (cmd_first ? cmd_first_mask : 4'hF) & ((cmd_left == 15'd0) ? cmd_last_mask : 4'hF);
  wire [23:0] target_tile = cmd_quad[24:1];
  wire        target_half = cmd_quad[0];
  wire [7:0]  placed_mask = target_half ? {slot_mask, 4'd0} : {4'd0, slot_mask};

  // build four PTEs
  wire [39:0] pte [0:3];

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : build
      wire [31:0] phys = cmd_phys + s;
      assign pte[s] = cmd_unmap ? 40'd0 : {phys, cmd_attr, 1'b1};
    end
  endgenerate

  // compare the quad with its queue's open line
  wire same_line = line_valid[cmd_queue] & ~line_closing[cmd_queue] &
                   (line_base[cmd_queue] == cmd_base) & (line_tile[cmd_queue] == target_tile);

  // request line writes into the drain buffer
  wire [1:0] write_request;

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : request
      assign write_request[q] = line_valid[q] & (line_closing[q] | (active & (cmd_queue == q) & ~same_line));
    end
  endgenerate

  // favour the line the expander waits for
  wire write_queue = (active & write_request[cmd_queue]) ? cmd_queue : ~write_request[0];
  wire write_go = (write_request != 2'b00) & (fifo_count != 7'd64);

  // advance the expander
  wire go = active & (~line_valid[cmd_queue] | same_line | (write_go & (write_queue == cmd_queue)));

  assign builder_accept = ~active | (go & (cmd_left == 15'd0));

  wire load = dispatch_valid & builder_accept;

  always @(posedge clk) begin
    if (!core_rst_n)
      active <= 1'b0;
    else if (load)
      active <= 1'b1;
    else if (go && cmd_left == 15'd0)
      active <= 1'b0;
  end

  wire command_clk;
  wire position_clk;

  tme_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  tme_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (load | go),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  always @(posedge command_clk) begin
    cmd_queue <= dispatch_queue;
    cmd_unmap <= dispatch_unmap;
    cmd_attr <= dispatch_attr;
    cmd_base <= dispatch_base;
    cmd_first_mask <= dispatch_first_mask;
    cmd_last_mask <= dispatch_last_mask;
  end

  always @(posedge position_clk) begin
    if (load) begin
      cmd_quad <= dispatch_quad;
      cmd_phys <= dispatch_phys;
      cmd_left <= dispatch_quads;
      cmd_first <= 1'b1;
    end else begin
      cmd_quad <= cmd_quad + 25'd1;
      cmd_phys <= cmd_phys + 32'd4;
      cmd_left <= cmd_left - 15'd1;
      cmd_first <= 1'b0;
    end
  end

  // close idle lines
  wire [1:0] idle_close;

  generate
    for (q = 0; q < 2; q = q + 1) begin : close
      wire idle = ~(active & (cmd_queue == q));
      wire next_same = next_mapping[q] & (next_base[28*q +: 28] == line_base[q]) &
                       (next_line[24*q +: 24] == line_tile[q]);

      assign expanding[q] = ~idle;
      assign idle_close[q] = line_valid[q] & ~line_closing[q] & idle &
                             (~engine_enable | queue_empty[q] | (next_valid[q] & ~next_same));
    end
  endgenerate

  // decide at the last quad whether its line closes
  // Deciding here rather than once the line is idle lets the last line of a
  // stream reach the drain buffer one cycle sooner, which keeps the write link
  // at one beat a cycle to the end of the stream.
  wire next_same_target = next_mapping[cmd_queue] & (next_base[28*cmd_queue +: 28] == cmd_base) &
                          (next_line[24*cmd_queue +: 24] == target_tile);
  wire close_after = (cmd_left == 15'd0) &
                     (~engine_enable | queue_empty[cmd_queue] | (next_valid[cmd_queue] & ~next_same_target));

  // update line state
  generate
    for (q = 0; q < 2; q = q + 1) begin : line
      wire fill = go & (cmd_queue == q);
      wire drain = write_go & (write_queue == q);

      always @(posedge clk) begin
        if (!core_rst_n) begin
          line_valid[q] <= 1'b0;
          line_closing[q] <= 1'b0;
        end else if (fill) begin
          line_valid[q] <= 1'b1;
          line_closing[q] <= close_after;
        end else if (drain) begin
          line_valid[q] <= 1'b0;
          line_closing[q] <= 1'b0;
        end else if (idle_close[q]) begin
          line_closing[q] <= 1'b1;
        end
      end

      always @(posedge clk) begin
        if (fill) begin
          if (same_line) begin
            line_enable[q] <= line_enable[q] | placed_mask;
          end else begin
            line_enable[q] <= placed_mask;
            line_base[q] <= cmd_base;
            line_tile[q] <= target_tile;
          end
        end
      end

      // write PTE slots through one gate each
      genvar j;
      for (j = 0; j < 8; j = j + 1) begin : slot
        wire slot_clk;

        tme_clock_gate u_slot_gate (
          .clk         (clk),
          .enable      (fill & placed_mask[j]),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        reg [39:0] value;

        always @(posedge slot_clk)
          value <= pte[j % 4];

        assign line_pte[8*q+j] = value;
      end
    end
  endgenerate

  // write a closed line into the drain buffer
  wire [7:0]   write_enable = line_enable[write_queue];
  wire [33:0]  write_address = {line_base[write_queue], 6'd0} + {10'd0, line_tile[write_queue]};
  wire [255:0] write_low;
  wire [255:0] write_high;

  generate
    for (s = 0; s < 4; s = s + 1) begin : expand
      wire [39:0] low = line_pte[8*write_queue+s];
      wire [39:0] high = line_pte[8*write_queue+4+s];
      assign write_low[64*s +: 64] = {16'd0, low[39:8], 8'd0, low[7:0]};
      assign write_high[64*s +: 64] = {16'd0, high[39:8], 8'd0, high[7:0]};
    end
  endgenerate

  genvar k;
  generate
    for (k = 0; k < 64; k = k + 1) begin : slot
      wire entry_clk;

      tme_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (write_go & (write_pointer == k)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      reg [33:0] address;
      reg [7:0]  enable;
      reg        queue;

      always @(posedge entry_clk) begin
        address <= write_address;
        enable <= write_enable;
        queue <= write_queue;
      end

      assign slot_address[k] = address;
      assign slot_enable[k] = enable;
      assign slot_queue[k] = queue;
    end
  endgenerate

  // read the oldest line once the held one has gone
  reg         held_low;
  reg         held_high;
  reg [33:0]  held_address;
  reg [7:0]   held_enable;
  reg         held_queue;
  reg         skid_valid;

  wire        beat_ready = ~skid_valid;
  wire        push_low = beat_ready & held_low;
  wire        push_high = beat_ready & ~held_low & held_high;
  wire        push = push_low | push_high;
  wire        pending_low = held_low & ~push_low;
  wire        pending_high = held_high & ~push_high;
  wire        read_go = ~pending_low & ~pending_high & (fifo_count != 7'd0) & ~write_go;
  wire [7:0]  read_enable = slot_enable[read_pointer];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      held_low <= 1'b0;
      held_high <= 1'b0;
    end else if (read_go) begin
      held_low <= read_enable[3:0] != 4'd0;
      held_high <= read_enable[7:4] != 4'd0;
    end else begin
      held_low <= pending_low;
      held_high <= pending_high;
    end
  end

  always @(posedge clk) begin
    if (read_go) begin
      held_address <= slot_address[read_pointer];
      held_enable <= read_enable;
      held_queue <= slot_queue[read_pointer];
    end
  end

  always @(posedge clk) begin
    if (!core_rst_n) begin
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      fifo_count <= 7'd0;
    end else begin
      if (write_go)
        write_pointer <= write_pointer + 6'd1;
      if (read_go)
        read_pointer <= read_pointer + 6'd1;
      fifo_count <= fifo_count + {6'd0, write_go} - {6'd0, read_go};
    end
  end

  // drain memories, shared by line writes and beat reads
  wire [255:0] read_low;
  wire [255:0] read_high;
  wire [5:0]   ram_address = write_go ? write_pointer : read_pointer;

  tme_sram_64x256 u_drain_low (
    .clk        (clk),
    .enable     ((write_go & (write_enable[3:0] != 4'd0)) | (read_go & (read_enable[3:0] != 4'd0))),
    .write      (write_go),
    .address    (ram_address),
    .write_data (write_low),
    .read_data  (read_low)
  );

  tme_sram_64x256 u_drain_high (
    .clk        (clk),
    .enable     ((write_go & (write_enable[7:4] != 4'd0)) | (read_go & (read_enable[7:4] != 4'd0))),
    .write      (write_go),
    .address    (ram_address),
    .write_data (write_high),
    .read_data  (read_high)
  );

  // form the next beat from the held line
  wire         beat_half = ~held_low;
  wire [3:0]   beat_enable = beat_half ? held_enable[7:4] : held_enable[3:0];
  wire [255:0] beat_word = beat_half ? read_high : read_low;
  wire [34:0]  beat_address = {held_address, beat_half};
  wire         beat_last = beat_half | ~held_high;
  wire [159:0] beat_data;

  generate
    for (s = 0; s < 4; s = s + 1) begin : extract
      wire [39:0] fields = {beat_word[64*s+16 +: 32], beat_word[64*s +: 8]};
      assign beat_data[40*s +: 40] = fields & {40{beat_enable[s]}};
    end
  endgenerate

  // hold beats in the output register and one skid entry
  // wr_ready only steers the output register and the skid flag. Everything
  // upstream sees the registered skid flag, so no other logic waits on the pin.
  reg [34:0]  skid_address;
  reg [159:0] skid_data;
  reg [3:0]   skid_enable;
  reg         skid_queue;
  reg         skid_last;
  reg [34:0]  out_address;
  reg [159:0] out_data;
  reg [3:0]   out_enable;
  reg         out_queue;
  reg         out_last;

  wire out_load = ~wr_valid | wr_ready;

  // The write bus keeps the last beat outside core reset: in a core reset the beats left
  // in the drain buffer and the skid entry are dropped, not shown on the bus.
  wire out_take = out_load & rst_n & core_rst_n;

  // drop wr_valid at the first edge of a core reset, like every other port
  always @(posedge clk) begin
    if (!rst_n || !core_rst_n) begin
      wr_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_load) begin
      wr_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (push) begin
      skid_address <= beat_address;
      skid_data <= beat_data;
      skid_enable <= beat_enable;
      skid_queue <= held_queue;
      skid_last <= beat_last;
    end
  end

  always @(posedge clk) begin
    if (out_take && skid_valid) begin
      out_address <= skid_address;
      out_data <= skid_data;
      out_enable <= skid_enable;
      out_queue <= skid_queue;
      out_last <= skid_last;
    end else if (out_take && push) begin
      out_address <= beat_address;
      out_data <= beat_data;
      out_enable <= beat_enable;
      out_queue <= held_queue;
      out_last <= beat_last;
    end
  end

  assign wr_addr = out_address;

  generate
    for (s = 0; s < 4; s = s + 1) begin : port
      assign wr_data[64*s +: 64] = {16'd0, out_data[40*s+8 +: 32], 8'd0, out_data[40*s +: 8]};
      assign wr_be[8*s +: 8] = {8{out_enable[s]}};
    end
  endgenerate

  // count lines of each queue not yet accepted
  reg       accept_last;
  reg       accept_queue;
  reg [6:0] outstanding [0:1];

  always @(posedge clk) begin
    if (!core_rst_n)
      accept_last <= 1'b0;
    else
      accept_last <= wr_valid & wr_ready & out_last;
  end

  always @(posedge clk)
    accept_queue <= out_queue;

  generate
    for (q = 0; q < 2; q = q + 1) begin : track
      wire written = write_go & (write_queue == q);
      wire accepted = accept_last & (accept_queue == q);

      always @(posedge clk) begin
        if (!core_rst_n)
          outstanding[q] <= 7'd0;
        else
          outstanding[q] <= outstanding[q] + {6'd0, written} - {6'd0, accepted};
      end

      assign writes_done[q] = ~line_valid[q] & (outstanding[q] == 7'd0) & ~(active & (cmd_queue == q));
    end
  endgenerate

endmodule
