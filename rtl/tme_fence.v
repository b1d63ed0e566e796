// Retire counters and fence counts

module tme_fence (
  input  wire         clk,
  input  wire         core_rst_n,
  input  wire         cfg_phase,

  // texture retires
  input  wire [15:0]  tex_ret_valid,
  input  wire [63:0]  tex_ret_ctx,

  // configuration
  input  wire [15:0]  retire_clear,
  output wire [255:0] retire_count,
  output reg  [15:0]  fence_count_gfx,
  output reg  [15:0]  fence_count_async,

  // sequencer
  input  wire [7:0]   head_context,
  input  wire [31:0]  head_target,
  output reg  [1:0]   reached,
  input  wire [1:0]   fence_done
);

  integer c;
  integer x;
  integer i;

  // Retire inputs and counters have no reset, because a reset in mid-traffic
  // would lose retires and leave pending targets wrong. RETIRE_CLEAR zeroes them.
  reg [15:0] ret_valid_q;
  reg [63:0] ret_ctx_q;
  reg [4:0]  retire_add [0:15];
  reg [15:0] counter [0:15];

  // capture retires at the pins
  always @(posedge clk) begin
    ret_valid_q <= tex_ret_valid;
    ret_ctx_q <= tex_ret_ctx;
  end

  // count retires of each context
  reg [15:0] match;
  reg [1:0]  sum_pair [0:7];
  reg [2:0]  sum_quad [0:3];
  reg [3:0]  sum_oct [0:1];
  reg [4:0]  sum [0:15];

  always @* begin
    for (x = 0; x < 16; x = x + 1) begin
      for (c = 0; c < 16; c = c + 1)
        match[c] = ret_valid_q[c] & (ret_ctx_q[4*c +: 4] == x[3:0]);
      for (i = 0; i < 8; i = i + 1)
        sum_pair[i] = {1'b0, match[2*i]} + {1'b0, match[2*i+1]};
      for (i = 0; i < 4; i = i + 1)
        sum_quad[i] = {1'b0, sum_pair[2*i]} + {1'b0, sum_pair[2*i+1]};
      for (i = 0; i < 2; i = i + 1)
        sum_oct[i] = {1'b0, sum_quad[2*i]} + {1'b0, sum_quad[2*i+1]};
      sum[x] = {1'b0, sum_oct[0]} + {1'b0, sum_oct[1]};
    end
  end

  genvar n;
  generate
    for (n = 0; n < 16; n = n + 1) begin : context_counter
      always @(posedge clk)
        retire_add[n] <= sum[n];

      // add or clear in the cycle with cfg_phase high
      always @(posedge clk)
        if (cfg_phase && retire_clear[n])
          counter[n] <= 16'd0;
        else
          counter[n] <= counter[n] + {11'd0, retire_add[n]};

      assign retire_count[16*n +: 16] = counter[n];
    end
  endgenerate

  // compare each queue head with its target
  reg [15:0] distance [0:1];

  always @* begin
    distance[0] = counter[head_context[3:0]] - head_target[15:0];
    distance[1] = counter[head_context[7:4]] - head_target[31:16];
  end

  always @(posedge clk) begin
    reached[0] <= ~distance[0][15];
    reached[1] <= ~distance[1][15];
  end

  // count fence completions
  always @(posedge clk) begin
    if (!core_rst_n) begin
      fence_count_gfx <= 16'd0;
      fence_count_async <= 16'd0;
    end else begin
      fence_count_gfx <= fence_count_gfx + {15'd0, fence_done[0]};
      fence_count_async <= fence_count_async + {15'd0, fence_done[1]};
    end
  end

endmodule
