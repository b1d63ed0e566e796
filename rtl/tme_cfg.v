// Configuration registers

module tme_cfg (
  input  wire         cfg_clk,
  input  wire         cfg_rst_n,
  input  wire         scan_en,

  // AXI4-Lite
  input  wire         cfg_awvalid,
  output reg          cfg_awready,
  input  wire [11:0]  cfg_awaddr,
  input  wire         cfg_wvalid,
  output reg          cfg_wready,
  input  wire [31:0]  cfg_wdata,
  input  wire [3:0]   cfg_wstrb,
  output reg          cfg_bvalid,
  input  wire         cfg_bready,
  output reg  [1:0]   cfg_bresp,
  input  wire         cfg_arvalid,
  output reg          cfg_arready,
  input  wire [11:0]  cfg_araddr,
  output reg          cfg_rvalid,
  input  wire         cfg_rready,
  output reg  [31:0]  cfg_rdata,
  output reg  [1:0]   cfg_rresp,
  output reg          cfg_irq,

  // core
  output wire         engine_enable,
  output wire [447:0] pt_base,
  output reg  [15:0]  retire_clear,
  input  wire [15:0]  fence_count_gfx,
  input  wire [15:0]  fence_count_async,
  input  wire [1:0]   busy,
  input  wire         pass_active,
  input  wire         clearing,
  input  wire         bad_opcode,
  output wire         bad_opcode_clear,
  input  wire [255:0] retire_count
);

  localparam [31:0] ID_VALUE = 32'h544D_4501;
  localparam [1:0]  OKAY = 2'b00;
  localparam [1:0]  SLVERR = 2'b10;

  // register the reset at its pin
  // Ready and valid outputs also take the pin, so that they fall at the first
  // edge of the reset while the rest of the domain resets one edge later.
  reg cfg_reset_n;

  always @(posedge cfg_clk)
    cfg_reset_n <= cfg_rst_n;

  // decode mapped word addresses
  function mapped;
    input [9:0] word;
    begin
      mapped = (word <= 10'd2) | ((word >= 10'd4) & (word <= 10'd8)) |
               ((word >= 10'd16) & (word <= 10'd47));
    end
  endfunction

  // capture write address and data
  reg        aw_held;
  reg [9:0]  aw_word;
  reg        w_held;
  reg [27:0] w_data;
  reg [3:0]  w_strobe;

  wire write_fire = aw_held & w_held & ~cfg_bvalid;
  wire aw_take = cfg_awvalid & cfg_awready;
  wire w_take = cfg_wvalid & cfg_wready;
  wire aw_held_next = cfg_reset_n & (aw_take | (aw_held & ~write_fire));
  wire w_held_next = cfg_reset_n & (w_take | (w_held & ~write_fire));

  always @(posedge cfg_clk) begin
    aw_held <= aw_held_next;
    w_held <= w_held_next;
    cfg_awready <= cfg_rst_n & ~aw_held_next;
    cfg_wready <= cfg_rst_n & ~w_held_next;
  end

  always @(posedge cfg_clk) begin
    if (aw_take)
      aw_word <= cfg_awaddr[11:2];
    if (w_take) begin
      w_data <= cfg_wdata[27:0];
      w_strobe <= cfg_wstrb;
    end
  end

  // answer the write
  always @(posedge cfg_clk) begin
    cfg_bvalid <= cfg_rst_n & cfg_reset_n & (write_fire | (cfg_bvalid & ~cfg_bready));
    if (write_fire)
      cfg_bresp <= mapped(aw_word) ? OKAY : SLVERR;
  end

  // write the control register
  reg [3:0] control;

  always @(posedge cfg_clk) begin
    if (!cfg_reset_n)
      control <= 4'd0;
    else if (write_fire && aw_word == 10'd1 && w_strobe[0])
      control <= w_data[3:0];
  end

  assign engine_enable = control[0];

  // decode the bad-opcode clear
  // The decode is a cfg_clk level that spans two core cycles. The sequencer takes it only
  // with cfg_phase high, so the clear acts once, at the edge at which cfg_bvalid rises. Its
  // path to the sequencer is timed as one core cycle, with no exception.
  assign bad_opcode_clear = cfg_reset_n & write_fire & (aw_word == 10'd2) & w_strobe[0] & w_data[4];

  // hold a retire clear for one cfg_clk cycle
  wire [15:0] strobe_mask = {{8{w_strobe[1]}}, {8{w_strobe[0]}}};

  always @(posedge cfg_clk) begin
    if (cfg_reset_n && write_fire && aw_word == 10'd8)
      retire_clear <= w_data[15:0] & strobe_mask;
    else
      retire_clear <= 16'd0;
  end

  // write fence acknowledges, one gate per byte
  wire [15:0] fence_ack [0:1];

  genvar x;
  genvar b;
  generate
    for (x = 0; x < 2; x = x + 1) begin : ack
      for (b = 0; b < 2; b = b + 1) begin : byte_lane
        wire lane_clk;

        tme_clock_gate u_ack_gate (
          .clk         (cfg_clk),
          .enable      (~cfg_reset_n | (write_fire & (aw_word == 10'd6 + x) & w_strobe[b])),
          .test_enable (scan_en),
          .gated_clk   (lane_clk)
        );

        reg [7:0] value;

        always @(posedge lane_clk)
          value <= w_data[8*b +: 8] & {8{cfg_reset_n}};

        assign fence_ack[x][8*b +: 8] = value;
      end
    end
  endgenerate

  // write page-table bases, one gate per byte

  generate
    for (x = 0; x < 16; x = x + 1) begin : pt
      for (b = 0; b < 4; b = b + 1) begin : byte_lane
        localparam WIDTH = (b == 3) ? 4 : 8;
        wire lane_clk;

        tme_clock_gate u_base_gate (
          .clk         (cfg_clk),
          .enable      (~cfg_reset_n | (write_fire & (aw_word == 10'd16 + x) & w_strobe[b])),
          .test_enable (scan_en),
          .gated_clk   (lane_clk)
        );

        reg [WIDTH-1:0] value;

        always @(posedge lane_clk)
          value <= w_data[8*b +: WIDTH] & {WIDTH{cfg_reset_n}};

        assign pt_base[28*x+8*b +: WIDTH] = value;
      end
    end
  endgenerate

  // raise the interrupt on unacknowledged fences and bad opcodes
  always @(posedge cfg_clk)
    cfg_irq <= (cfg_reset_n & ((control[1] & (fence_count_gfx != fence_ack[0])) |
                               (control[2] & (fence_count_async != fence_ack[1])))) |
               (cfg_reset_n & control[3] & bad_opcode);

  // capture read address
  reg       ar_held;
  reg [9:0] ar_word;

  wire read_fire = ar_held & ~cfg_rvalid;
  wire ar_take = cfg_arvalid & cfg_arready;
  wire ar_held_next = cfg_reset_n & (ar_take | (ar_held & ~read_fire));

  always @(posedge cfg_clk) begin
    ar_held <= ar_held_next;
    cfg_arready <= cfg_rst_n & ~ar_held_next;
    if (ar_take)
      ar_word <= cfg_araddr[11:2];
  end

  // select read data
  reg [31:0] read_value;

  always @* begin
    read_value = 32'd0;
    case (ar_word[9:4])
      6'd0: begin
        case (ar_word[3:0])
          4'd0: read_value = ID_VALUE;
          4'd1: read_value = {28'd0, control};
          4'd2: read_value = {27'd0, bad_opcode, clearing, pass_active, busy};
          4'd4: read_value = {16'd0, fence_count_gfx};
          4'd5: read_value = {16'd0, fence_count_async};
          4'd6: read_value = {16'd0, fence_ack[0]};
          4'd7: read_value = {16'd0, fence_ack[1]};
          default: read_value = 32'd0;
        endcase
      end
      6'd1: read_value = {4'd0, pt_base[28*ar_word[3:0] +: 28]};
      6'd2: read_value = {16'd0, retire_count[16*ar_word[3:0] +: 16]};
      default: read_value = 32'd0;
    endcase
  end

  // answer the read
  always @(posedge cfg_clk) begin
    cfg_rvalid <= cfg_rst_n & cfg_reset_n & (read_fire | (cfg_rvalid & ~cfg_rready));
    if (read_fire) begin
      cfg_rdata <= read_value;
      cfg_rresp <= mapped(ar_word) ? OKAY : SLVERR;
    end
  end

endmodule
