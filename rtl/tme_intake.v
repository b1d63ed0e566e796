// Command intake

module tme_intake (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         core_rst_n,

  // command link
  input  wire         cmd_valid,
  input  wire         cmd_queue,
  input  wire [127:0] cmd_data,
  output reg          cmd_ready,

  // sequencer
  input  wire [1:0]   fetch_request,
  output reg  [1:0]   fetch_valid,
  output wire [127:0] fetch_data_gfx,
  output wire [127:0] fetch_data_async,
  output wire [1:0]   queue_waiting
);

  // capture the command
  // The data register loads in every cycle because a captured command is
  // always written to its queue in the next cycle.
  reg         in_valid;
  reg         in_queue;
  reg [116:0] in_data;

  wire take = cmd_valid & cmd_ready;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= take;
    end
  end

  always @(posedge clk) begin
    in_queue <= cmd_queue;
    in_data <= {cmd_data[122:64], cmd_data[58:16], cmd_data[14:0]};
  end

  // restore the command word layout
  wire [127:0] write_word = {5'd0, in_data[116:58], 5'd0, in_data[57:15], 1'b0, in_data[14:0]};

  // track queue pointers
  reg [7:0] tail [0:1];
  reg [7:0] head [0:1];
  reg [8:0] count [0:1];

  wire [1:0] write;
  wire [1:0] read;
  wire [8:0] count_next [0:1];

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : queue
      assign write[q] = in_valid & (in_queue == q);
      assign read[q] = fetch_request[q] & ~write[q] & (count[q] != 9'd0);
      assign count_next[q] = count[q] + {8'd0, write[q]} - {8'd0, read[q]};
      assign queue_waiting[q] = (count[q] != 9'd0) | write[q];

      always @(posedge clk) begin
        if (!core_rst_n) begin
          tail[q] <= 8'd0;
          head[q] <= 8'd0;
          count[q] <= 9'd0;
          fetch_valid[q] <= 1'b0;
        end else begin
          if (write[q])
            tail[q] <= tail[q] + 8'd1;
          if (read[q])
            head[q] <= head[q] + 8'd1;
          count[q] <= count_next[q];
          fetch_valid[q] <= read[q];
        end
      end
    end
  endgenerate

  // store commands
  tme_sram_256x128 u_queue_gfx (
    .clk        (clk),
    .enable     (write[0] | read[0]),
    .write      (write[0]),
    .address    (write[0] ? tail[0] : head[0]),
    .write_data (write_word),
    .read_data  (fetch_data_gfx)
  );

  tme_sram_256x128 u_queue_async (
    .clk        (clk),
    .enable     (write[1] | read[1]),
    .write      (write[1]),
    .address    (write[1] ? tail[1] : head[1]),
    .write_data (write_word),
    .read_data  (fetch_data_async)
  );

  // keep room for the command in flight and one more
  // Ready is registered and the queue of the next command is not known, so
  // both queues must have room for it.
  wire in_valid_next = core_rst_n & take;
  wire room_gfx = core_rst_n ? (count_next[0] + {8'd0, in_valid_next}) < 9'd256 : 1'b1;
  wire room_async = core_rst_n ? (count_next[1] + {8'd0, in_valid_next}) < 9'd256 : 1'b1;

  always @(posedge clk)
    cmd_ready <= rst_n & room_gfx & room_async;

endmodule
