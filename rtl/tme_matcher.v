// Range matcher

module tme_matcher #(
  parameter RANGES_PER_PASS = 1
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,

  // sequencer
  input  wire           range_valid,
  input  wire           range_queue,
  input  wire [3:0]     range_context,
  input  wire [26:0]    range_lower,
  input  wire [26:0]    range_upper,
  output wire           range_ready,
  output wire [1:0]     ranges_pending,
  output wire           pass_active,

  // shadow-tag store
  output wire           sweep_hold,
  input  wire           reports_drained,
  output wire           sweep_enable,
  output reg  [5:0]     sweep_row,
  input  wire           sweep_read,
  input  wire [1023:0]  bank_read_data,
  input  wire [15:0]    report_fill,
  input  wire [111:0]   report_entry,
  input  wire [495:0]   report_tag,

  // broadcaster
  output reg            hit_valid,
  output reg  [5:0]     hit_row,
  output wire [31:0]    hit_vector,
  output wire [15:0]    fill_hit,
  output reg  [111:0]   fill_hit_entry,
  input  wire           invalidates_pending
);

  localparam N = RANGES_PER_PASS;
  localparam integer LAST_INDEX = RANGES_PER_PASS - 1;

  localparam IDLE = 3'd0;
  localparam LOAD = 3'd1;
  localparam DRAIN = 3'd2;
  localparam SWEEP = 3'd3;
  localparam FLUSH = 3'd4;

  reg [2:0] state;
  reg [1:0] load_index;
  reg       serve_first;
  reg [1:0] pass_holds;
  reg       capture_valid;
  reg       capture_queue;
  reg [1:0] capture_index;
  reg       sweep_read_q;
  reg [5:0] read_row_q;
  reg       last_row_q;
  reg       tag_valid;

  // queue the ranges
  // The top six bits of each range word are spare.
  // verilator lint_off UNUSEDSIGNAL
  wire [127:0] queue_data;
  // verilator lint_on UNUSEDSIGNAL
  wire [1:0]   queue_nonempty;
  wire [1:0]   queue_full;
  wire         load_read;
  wire         load_queue;

  genvar q;
  generate
    for (q = 0; q < 2; q = q + 1) begin : range_queue_ram
      reg  [6:0] write_pointer;
      reg  [6:0] read_pointer;
      reg  [7:0] count;
      wire       take = range_valid & range_ready & (range_queue == q);
      wire       read = load_read & (load_queue == q);

      always @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= 7'd0;
          read_pointer <= 7'd0;
          count <= 8'd0;
        end else begin
          if (take)
            write_pointer <= write_pointer + 7'd1;
          if (read)
            read_pointer <= read_pointer + 7'd1;
          count <= count + {7'b0, take} - {7'b0, read};
        end
      end

      tme_sram_128x64 u_queue (
        .clk        (clk),
        .enable     (take | read),
        .write      (take),
        .address    (take ? write_pointer : read_pointer),
        .write_data ({6'b0, range_context, range_lower, range_upper}),
        .read_data  (queue_data[64*q +: 64])
      );

      assign queue_nonempty[q] = count != 8'd0;
      assign queue_full[q] = count[7];
    end
  endgenerate

  assign range_ready = (state != LOAD) & ~queue_full[0] & ~queue_full[1];
  assign ranges_pending = {queue_nonempty[1] | pass_holds[1], queue_nonempty[0] | pass_holds[0]};
  assign pass_active = state != IDLE;

  // load ranges for the next pass
  assign load_queue = queue_nonempty[serve_first] ? serve_first : ~serve_first;
  assign load_read = (state == LOAD) & (|queue_nonempty);

  wire pass_start = (state == IDLE) & (|queue_nonempty);
  wire load_last = ~load_read | (load_index == LAST_INDEX[1:0]);
  wire window = (state == SWEEP) | last_row_q;
  wire pass_done = ~sweep_read_q & ~tag_valid & ~hit_valid & ~last_row_q & ~(|fill_hit) & ~invalidates_pending;

  assign sweep_hold = (state == LOAD) | (state == DRAIN);
  assign sweep_enable = state == SWEEP;

  // step through the pass
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      load_index <= 2'd0;
      serve_first <= 1'b0;
      pass_holds <= 2'b00;
      capture_valid <= 1'b0;
      sweep_row <= 6'd0;
      last_row_q <= 1'b0;
    end else begin
      capture_valid <= load_read;
      last_row_q <= sweep_read & (sweep_row == 6'd63);
      case (state)
        IDLE: begin
          load_index <= 2'd0;
          if (pass_start)
            state <= LOAD;
        end
        LOAD: begin
          if (load_read) begin
            load_index <= load_index + 2'd1;
            pass_holds[load_queue] <= 1'b1;
          end
          if (load_last) begin
            state <= DRAIN;
            serve_first <= ~serve_first;
          end
        end
        DRAIN: begin
          sweep_row <= 6'd0;
          if (!capture_valid && reports_drained)
            state <= SWEEP;
        end
        SWEEP: begin
          if (sweep_read)
            sweep_row <= sweep_row + 6'd1;
          if (sweep_read && sweep_row == 6'd63)
            state <= FLUSH;
        end
        default: begin
          if (pass_done) begin
            state <= IDLE;
            pass_holds <= 2'b00;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    capture_queue <= load_queue;
    capture_index <= load_index;
  end

  // Keep one copy of the ranges per channel so that no range bit crosses the die.
  // Each copy has its own clock gate, so synthesis does not merge them.
  wire [57:0] captured = capture_queue ? queue_data[121:64] : queue_data[57:0];
  wire        range_load = pass_start | capture_valid;
  wire        range_clk_a;
  wire        range_clk_b;

  tme_clock_gate u_range_gate_a (
    .clk         (clk),
    .enable      (range_load),
    .test_enable (scan_en),
    .gated_clk   (range_clk_a)
  );

  tme_clock_gate u_range_gate_b (
    .clk         (clk),
    .enable      (range_load),
    .test_enable (scan_en),
    .gated_clk   (range_clk_b)
  );

  wire [N-1:0]    valid_a;
  wire [4*N-1:0]  context_a;
  wire [27*N-1:0] lower_a;
  wire [27*N-1:0] upper_a;
  wire [N-1:0]    valid_b;
  wire [4*N-1:0]  context_b;
  wire [27*N-1:0] lower_b;
  wire [27*N-1:0] upper_b;

  genvar k;
  generate
    for (k = 0; k < N; k = k + 1) begin : range_slot
      wire   write = capture_valid && capture_index == k;
      reg    copy_a_valid;
      reg    [57:0] copy_a;
      reg    copy_b_valid;
      reg    [57:0] copy_b;

      always @(posedge range_clk_a) begin
        if (pass_start)
          copy_a_valid <= 1'b0;
        else if (write)
          copy_a_valid <= 1'b1;
        if (write)
          copy_a <= captured[57:0];
      end

      always @(posedge range_clk_b) begin
        if (pass_start)
          copy_b_valid <= 1'b0;
        else if (write)
          copy_b_valid <= 1'b1;
        if (write)
          copy_b <= captured[57:0];
      end

      assign valid_a[k] = copy_a_valid;
      assign context_a[4*k +: 4] = copy_a[57:54];
      assign lower_a[27*k +: 27] = copy_a[53:27];
      assign upper_a[27*k +: 27] = copy_a[26:0];
      assign valid_b[k] = copy_b_valid;
      assign context_b[4*k +: 4] = copy_b[57:54];
      assign lower_b[27*k +: 27] = copy_b[53:27];
      assign upper_b[27*k +: 27] = copy_b[26:0];
    end
  endgenerate

  // register the swept row
  wire tag_clk_a;
  wire tag_clk_b;
  reg  [511:0] tag_a;
  reg  [511:0] tag_b;
  reg  [5:0]   tag_row;

  tme_clock_gate u_tag_gate_a (
    .clk         (clk),
    .enable      (sweep_read_q),
    .test_enable (scan_en),
    .gated_clk   (tag_clk_a)
  );

  tme_clock_gate u_tag_gate_b (
    .clk         (clk),
    .enable      (sweep_read_q),
    .test_enable (scan_en),
    .gated_clk   (tag_clk_b)
  );

  always @(posedge clk) begin
    read_row_q <= sweep_row;
    if (!rst_n) begin
      sweep_read_q <= 1'b0;
      tag_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      sweep_read_q <= sweep_read;
      tag_valid <= sweep_read_q;
      hit_valid <= tag_valid;
    end
  end

  always @(posedge tag_clk_a) begin
    tag_a <= bank_read_data[511:0];
    tag_row <= read_row_q;
  end

  always @(posedge tag_clk_b)
    tag_b <= bank_read_data[1023:512];

  // compare every lane
  wire [31:0] lane_hit;
  wire        hit_clk_a;
  wire        hit_clk_b;
  reg  [15:0] hit_a;
  reg  [15:0] hit_b;

  genvar lane;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : lane_a
      wire [31:0]  tag = tag_a[32*lane +: 32];
      wire [N-1:0] match;
      for (k = 0; k < N; k = k + 1) begin : range
        assign match[k] = valid_a[k] & (tag[30:27] == context_a[4*k +: 4]) & (tag[26:0] >= lower_a[27*k +: 27]) & (tag[26:0] <= upper_a[27*k +: 27]);
      end
      assign lane_hit[lane] = tag[31] & (|match);
    end
    for (lane = 16; lane < 32; lane = lane + 1) begin : lane_b
      wire [31:0]  tag = tag_b[32*(lane-16) +: 32];
      wire [N-1:0] match;
      for (k = 0; k < N; k = k + 1) begin : range
        assign match[k] = valid_b[k] & (tag[30:27] == context_b[4*k +: 4]) & (tag[26:0] >= lower_b[27*k +: 27]) & (tag[26:0] <= upper_b[27*k +: 27]);
      end
      assign lane_hit[lane] = tag[31] & (|match);
    end
  endgenerate

  tme_clock_gate u_hit_gate_a (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .gated_clk   (hit_clk_a)
  );

  tme_clock_gate u_hit_gate_b (
    .clk         (clk),
    .enable      (tag_valid),
    .test_enable (scan_en),
    .gated_clk   (hit_clk_b)
  );

  always @(posedge hit_clk_a) begin
    hit_a <= lane_hit[15:0];
    hit_row <= tag_row;
  end

  always @(posedge hit_clk_b)
    hit_b <= lane_hit[31:16];

  assign hit_vector = {hit_b, hit_a};

  // compare fills as they enter
  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : fill
      wire [30:0]  tag = report_tag[31*c +: 31];
      wire [N-1:0] match;
      for (k = 0; k < N; k = k + 1) begin : range
        if (c % 4 < 2) begin : copy_a
          assign match[k] = valid_a[k] & (tag[30:27] == context_a[4*k +: 4]) & (tag[26:0] >= lower_a[27*k +: 27]) & (tag[26:0] <= upper_a[27*k +: 27]);
        end else begin : copy_b
          assign match[k] = valid_b[k] & (tag[30:27] == context_b[4*k +: 4]) & (tag[26:0] >= lower_b[27*k +: 27]) & (tag[26:0] <= upper_b[27*k +: 27]);
        end
      end

      reg hit;

      always @(posedge clk) begin
        if (!rst_n)
          hit <= 1'b0;
        else
          hit <= window & report_fill[c] & (|match);
      end

      assign fill_hit[c] = hit;
    end
  endgenerate

  always @(posedge clk)
    fill_hit_entry <= report_entry;

endmodule
