// Invalidate broadcaster

module tme_broadcast (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           core_rst_n,

  // sweep hits and fill-compare hits
  input  wire           hit_valid,
  input  wire [5:0]     hit_row,
  input  wire [31:0]    hit_vector,
  input  wire [15:0]    fill_hit,
  input  wire [111:0]   fill_hit_entry,

  // clear walk
  input  wire           clear_valid,
  input  wire [5:0]     clear_row,

  output wire           invalidates_pending,
  output wire [15:0]    link_hold,

  // texture-link invalidates
  output wire [15:0]    tex_inv_valid,
  output wire [63:0]    tex_inv_group,
  output wire [127:0]   tex_inv_mask
);

  // Three entries hold every fill hit still in flight when link_hold rises: the one in
  // fill_hit, the one in the report input register and the one accepted that cycle.
  localparam FIFO_DEPTH = 3;

  wire [15:0] fifo_nonempty;

  wire [3:0] sweep_group = clear_valid ? clear_row[3:0] : hit_row[3:0];
  wire [1:0] sweep_quarter = clear_valid ? clear_row[5:4] : hit_row[5:4];

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : link
      localparam integer QUARTER = c / 4;
      reg  [6:0] storage [0:FIFO_DEPTH-1];
      reg  [1:0] write_pointer;
      reg  [1:0] read_pointer;
      reg  [1:0] count;
      reg        out_valid;
      reg  [3:0] out_group;
      reg  [7:0] out_mask;
      wire       push = fill_hit[c];
      wire [6:0] head = storage[read_pointer];
      wire       head_valid = count != 2'd0;
      wire [3:0] head_group = head[6:3];
      wire [7:0] head_mask = 8'd1 << head[2:0];

      // select the row invalidate
      wire [7:0] row_mask = clear_valid ? 8'hFF : hit_vector[8*(c%4) +: 8];
      wire       row_active = (clear_valid | hit_valid) & (sweep_quarter == QUARTER[1:0]) & (|row_mask);

      // Let a waiting fill invalidate ride along when it names the swept group, and
      // otherwise hold it until the link has no sweep invalidate.
      wire       merge = head_valid & row_active & (head_group == sweep_group);
      wire       pop = head_valid & (~row_active | merge);
      wire       next_valid = row_active | head_valid;
      wire [3:0] next_group = row_active ? sweep_group : head_group;
      wire [7:0] next_mask = (row_active ? row_mask : 8'b0) | (pop ? head_mask : 8'b0);

      always @(posedge clk) begin
        if (push)
          storage[write_pointer] <= fill_hit_entry[7*c +: 7];
      end

      always @(posedge clk) begin
        if (!core_rst_n) begin
          write_pointer <= 2'd0;
          read_pointer <= 2'd0;
          count <= 2'd0;
        end else begin
          if (push)
            write_pointer <= (write_pointer == FIFO_DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
          if (pop)
            read_pointer <= (read_pointer == FIFO_DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
          count <= count + {1'b0, push} - {1'b0, pop};
        end
      end

      // register the link outputs
      // They take the reset pin as well as the core reset, so that tex_inv_valid falls at
      // the first edge of a core reset like every other valid and ready at the ports.
      always @(posedge clk) begin
        if (!rst_n || !core_rst_n) begin
          out_valid <= 1'b0;
          out_group <= 4'd0;
          out_mask <= 8'd0;
        end else begin
          out_valid <= next_valid;
          if (next_valid) begin
            out_group <= next_group;
            out_mask <= next_mask;
          end
        end
      end

      assign fifo_nonempty[c] = head_valid;
      assign link_hold[c] = head_valid | push;
      assign tex_inv_valid[c] = out_valid;
      assign tex_inv_group[4*c +: 4] = out_group;
      assign tex_inv_mask[8*c +: 8] = out_mask;
    end
  endgenerate

  assign invalidates_pending = |fifo_nonempty;

endmodule
