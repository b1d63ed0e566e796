// Shadow-tag store

module tme_tags (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,

  // texture-link reports
  input  wire [15:0]    tex_rpt_valid,
  input  wire [15:0]    tex_rpt_evict,
  input  wire [111:0]   tex_rpt_entry,
  input  wire [495:0]   tex_rpt_tag,
  output wire [15:0]    tex_rpt_ready,

  // accepted reports for the fill compare
  output wire [15:0]    report_fill,
  output wire [111:0]   report_entry,
  output wire [495:0]   report_tag,

  // sweep
  input  wire           sweep_hold,
  output wire           reports_drained,
  input  wire           sweep_enable,
  input  wire [5:0]     sweep_row,
  output wire           sweep_read,
  output wire [1023:0]  bank_read_data,

  // invalidate backpressure
  input  wire [15:0]    link_hold,

  // clear walk
  output reg            clear_valid,
  output reg  [5:0]     clear_row,
  output wire           clearing
);

  localparam QUEUE_DEPTH = 4;

  // register the reports
  reg  [15:0]  in_valid;
  reg  [15:0]  in_evict;
  reg  [111:0] in_entry;
  reg  [495:0] in_tag;

  always @(posedge clk) begin
    in_evict <= tex_rpt_evict;
    in_entry <= tex_rpt_entry;
    in_tag <= tex_rpt_tag;
    if (!rst_n)
      in_valid <= 16'b0;
    else
      in_valid <= tex_rpt_valid & tex_rpt_ready;
  end

  assign report_fill = in_valid & ~in_evict;
  assign report_entry = in_entry;
  assign report_tag = in_tag;

  // walk the banks after reset
  reg        clear_active;
  reg [5:0]  clear_count;

  always @(posedge clk) begin
    clear_row <= clear_count;
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_count <= 6'd0;
      clear_valid <= 1'b0;
    end else begin
      clear_valid <= clear_active;
      if (clear_active)
        clear_count <= clear_count + 6'd1;
      if (clear_active && clear_count == 6'd63)
        clear_active <= 1'b0;
    end
  end

  // Keep clearing high while the last row's invalidate is still in the broadcaster, so
  // tex_rpt_ready rises only after every full-mask invalidate has reached the port.
  assign clearing = clear_active | clear_valid;

  // schedule the banks
  wire [15:0]  queue_nonempty;
  wire [15:0]  queue_pop;
  wire [623:0] queue_head;
  wire [3:0]   bank_request;
  reg          update_phase;
  reg          sweep_owed;

  wire any_pending = |queue_nonempty;
  wire slot_free = ~clear_active & ~update_phase;

  // Give the sweep the bank after every report slot so reports cannot stall a pass.
  assign sweep_read = slot_free & sweep_enable & (sweep_owed | ~any_pending);

  wire slot_read = slot_free & any_pending & ~sweep_read;

  always @(posedge clk) begin
    if (!rst_n) begin
      update_phase <= 1'b0;
      sweep_owed <= 1'b1;
    end else begin
      update_phase <= slot_read;
      if (update_phase)
        sweep_owed <= 1'b1;
      else if (sweep_read)
        sweep_owed <= 1'b0;
    end
  end

  // queue reports per link
  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : link
      wire [39*QUEUE_DEPTH-1:0] storage;
      reg  [1:0]  write_pointer;
      reg  [1:0]  read_pointer;
      reg  [2:0]  count;
      reg         ready;
      wire        push = in_valid[c];
      wire        pop = queue_pop[c];
      wire [2:0]  count_next = count + {2'b0, push} - {2'b0, pop};
      wire [2:0]  occupancy_next = count_next + {2'b0, tex_rpt_ready[c]};

      // store entries on their own gated clocks
      genvar i;
      for (i = 0; i < QUEUE_DEPTH; i = i + 1) begin : entry
        wire        gated_clk;
        reg  [38:0] report;

        tme_clock_gate u_gate (
          .clk         (clk),
          .enable      (push && write_pointer == i),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk)
          report <= {in_evict[c], in_entry[7*c +: 7], in_tag[31*c +: 31]};

        assign storage[39*i +: 39] = report;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= 2'd0;
          read_pointer <= 2'd0;
          count <= 3'd0;
        end else begin
          if (push)
            write_pointer <= write_pointer + 2'd1;
          if (pop)
            read_pointer <= read_pointer + 2'd1;
          count <= count_next;
        end
      end

      // Count a report that may be accepted this cycle, because tex_rpt_valid never
      // reaches logic before its input register.
      always @(posedge clk) begin
        if (!rst_n)
          ready <= 1'b0;
        else
          ready <= ~clearing & ~sweep_hold & ~link_hold[c] & (occupancy_next < QUEUE_DEPTH);
      end

      assign tex_rpt_ready[c] = ready;
      assign queue_nonempty[c] = count != 3'd0;
      assign queue_head[39*c +: 39] = storage[39*read_pointer +: 39];
    end
  endgenerate

  // drive the bank ports
  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire [3:0]   request;
      reg  [1:0]   turn;
      reg  [1:0]   grant;
      reg          update_valid;
      reg  [5:0]   update_row;
      reg  [2:0]   update_index;
      reg  [31:0]  update_tag;
      reg  [38:0]  head;
      wire [5:0]   head_row;
      wire [255:0] read_data;
      wire [255:0] merged;
      wire         enable;
      wire         write;
      wire [5:0]   address;
      wire [255:0] write_data;

      // collect the four links of this bank
      assign request[0] = queue_nonempty[b];
      assign request[1] = queue_nonempty[b + 4];
      assign request[2] = queue_nonempty[b + 8];
      assign request[3] = queue_nonempty[b + 12];
      assign bank_request[b] = |request;

      // pick a link round robin
      always @* begin
        grant = turn;
        if (request[turn + 2'd3])
          grant = turn + 2'd3;
        if (request[turn + 2'd2])
          grant = turn + 2'd2;
        if (request[turn + 2'd1])
          grant = turn + 2'd1;
        if (request[turn])
          grant = turn;
      end

      assign queue_pop[b] = slot_read && request[0] && grant == 2'd0;
      assign queue_pop[b + 4] = slot_read && request[1] && grant == 2'd1;
      assign queue_pop[b + 8] = slot_read && request[2] && grant == 2'd2;
      assign queue_pop[b + 12] = slot_read && request[3] && grant == 2'd3;

      always @* begin
        case (grant)
          2'd0: head = queue_head[39*b +: 39];
          2'd1: head = queue_head[39*(b+4) +: 39];
          2'd2: head = queue_head[39*(b+8) +: 39];
          default: head = queue_head[39*(b+12) +: 39];
        endcase
      end

      assign head_row = {grant, head[37:34]};

      // hold the report for the write half of the slot
      always @(posedge clk) begin
        if (!rst_n) begin
          turn <= 2'd0;
          update_valid <= 1'b0;
        end else begin
          if (slot_read && bank_request[b])
            turn <= grant + 2'd1;
          if (slot_read)
            update_valid <= bank_request[b];
        end
      end

      always @(posedge clk) begin
        if (slot_read) begin
          update_row <= head_row;
          update_index <= head[33:31];
          update_tag <= head[38] ? 32'b0 : {1'b1, head[30:0]};
        end
      end

      // merge the report into the row read in the first half
      genvar s;
      for (s = 0; s < 8; s = s + 1) begin : word
        assign merged[32*s +: 32] = (update_index == s) ? update_tag : read_data[32*s +: 32];
      end

      assign enable = clear_active | sweep_read | (slot_read & bank_request[b]) | (update_phase & update_valid);
      assign write = clear_active | update_phase;
      assign address = clear_active ? clear_count : update_phase ? update_row : sweep_read ? sweep_row : head_row;
      assign write_data = clear_active ? 256'b0 : merged;

      tme_sram_64x256 u_bank (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
      );

      assign bank_read_data[256*b +: 256] = read_data;
    end
  endgenerate

  assign reports_drained = ~clearing & ~(|tex_rpt_ready) & ~(|in_valid) & ~any_pending & ~update_phase;

endmodule
