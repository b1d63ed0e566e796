// Four-state reset driver

`timescale 1ns/1ps

module four_state_tb;

  localparam real HALF_PERIOD = 0.588;
  localparam integer IDLE_CYCLES = 300;
  localparam integer DRAIN_CYCLES = 400;
  localparam integer WAIT_LIMIT = 2000;
  localparam integer REPORT_LIMIT = 12;

  // inputs, all known from time zero
  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          cmd_valid = 1'b0;
  reg          cmd_queue = 1'b0;
  reg  [127:0] cmd_data = 128'd0;
  reg          wr_ready = 1'b0;
  reg  [15:0]  tex_rpt_valid = 16'd0;
  reg  [15:0]  tex_rpt_evict = 16'd0;
  reg  [111:0] tex_rpt_entry = 112'd0;
  reg  [495:0] tex_rpt_tag = 496'd0;
  reg  [15:0]  tex_ret_valid = 16'd0;
  reg  [63:0]  tex_ret_ctx = 64'd0;
  reg          cfg_rst_n = 1'b0;
  reg          cfg_awvalid = 1'b0;
  reg  [11:0]  cfg_awaddr = 12'd0;
  reg  [2:0]   cfg_awprot = 3'd0;
  reg          cfg_wvalid = 1'b0;
  reg  [31:0]  cfg_wdata = 32'd0;
  reg  [3:0]   cfg_wstrb = 4'd0;
  reg          cfg_bready = 1'b0;
  reg          cfg_arvalid = 1'b0;
  reg  [11:0]  cfg_araddr = 12'd0;
  reg  [2:0]   cfg_arprot = 3'd0;
  reg          cfg_rready = 1'b0;
  reg          scan_en = 1'b0;
  reg  [7:0]   scan_in = 8'd0;

  // outputs
  wire         cmd_ready;
  wire         wr_valid;
  wire [34:0]  wr_addr;
  wire [255:0] wr_data;
  wire [31:0]  wr_be;
  wire [15:0]  tex_rpt_ready;
  wire [15:0]  tex_inv_valid;
  wire [63:0]  tex_inv_group;
  wire [127:0] tex_inv_mask;
  wire         cfg_awready;
  wire         cfg_wready;
  wire         cfg_bvalid;
  wire [1:0]   cfg_bresp;
  wire         cfg_arready;
  wire         cfg_rvalid;
  wire [31:0]  cfg_rdata;
  wire [1:0]   cfg_rresp;
  wire         cfg_irq;
  wire         cfg_phase;
  wire [7:0]   scan_out;

  tme dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_queue     (cmd_queue),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .wr_valid      (wr_valid),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .wr_be         (wr_be),
    .wr_ready      (wr_ready),
    .tex_rpt_valid (tex_rpt_valid),
    .tex_rpt_evict (tex_rpt_evict),
    .tex_rpt_entry (tex_rpt_entry),
    .tex_rpt_tag   (tex_rpt_tag),
    .tex_rpt_ready (tex_rpt_ready),
    .tex_ret_valid (tex_ret_valid),
    .tex_ret_ctx   (tex_ret_ctx),
    .tex_inv_valid (tex_inv_valid),
    .tex_inv_group (tex_inv_group),
    .tex_inv_mask  (tex_inv_mask),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_awvalid   (cfg_awvalid),
    .cfg_awready   (cfg_awready),
    .cfg_awaddr    (cfg_awaddr),
    .cfg_awprot    (cfg_awprot),
    .cfg_wvalid    (cfg_wvalid),
    .cfg_wready    (cfg_wready),
    .cfg_wdata     (cfg_wdata),
    .cfg_wstrb     (cfg_wstrb),
    .cfg_bvalid    (cfg_bvalid),
    .cfg_bready    (cfg_bready),
    .cfg_bresp     (cfg_bresp),
    .cfg_arvalid   (cfg_arvalid),
    .cfg_arready   (cfg_arready),
    .cfg_araddr    (cfg_araddr),
    .cfg_arprot    (cfg_arprot),
    .cfg_rvalid    (cfg_rvalid),
    .cfg_rready    (cfg_rready),
    .cfg_rdata     (cfg_rdata),
    .cfg_rresp     (cfg_rresp),
    .cfg_irq       (cfg_irq),
    .cfg_phase     (cfg_phase),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // cycle count and check windows
  integer cycle = 0;
  integer core_checked = 0;
  integer cfg_checked = 0;
  integer unknown = 0;
  reg     core_watch = 1'b0;
  reg     cfg_watch = 1'b0;
  reg     netlist_run = 1'b0;

  // count floating bits
  function integer floating;
    input [7:0] bits;
    integer i;
    begin
      floating = 0;
      for (i = 0; i < 8; i = i + 1)
        if (bits[i] === 1'bz)
          floating = floating + 1;
    end
  endfunction

  always @(posedge clk)
    cycle <= cycle + 1;

  // report one unknown output
  task flag;
    input [8*16-1:0] name;
    input [15:0]     value;
    begin
      unknown = unknown + 1;
      if (unknown <= REPORT_LIMIT)
        $display("four_state: cycle %0d: %0s is %0b", cycle, name, value);
    end
  endtask

  // sample outputs in the middle of each cycle
  always @(negedge clk) begin
    if (core_watch) begin
      core_checked = core_checked + 1;
      if (^cmd_ready === 1'bx)
        flag("cmd_ready", {15'd0, cmd_ready});
      if (^wr_valid === 1'bx)
        flag("wr_valid", {15'd0, wr_valid});
      if (^tex_rpt_ready === 1'bx)
        flag("tex_rpt_ready", tex_rpt_ready);
      if (^tex_inv_valid === 1'bx)
        flag("tex_inv_valid", tex_inv_valid);
      if (^cfg_phase === 1'bx)
        flag("cfg_phase", {15'd0, cfg_phase});

      // scan outputs
      // The RTL ties scan_out, so every bit must be known there. In the netlist the chain ends
      // drive it, and a flop without reset may read x in function mode, so only z fails.
      if (netlist_run ? floating(scan_out) != 0 : ^scan_out === 1'bx)
        flag("scan_out", {8'd0, scan_out});
    end
    if (cfg_watch) begin
      cfg_checked = cfg_checked + 1;
      if (^cfg_awready === 1'bx)
        flag("cfg_awready", {15'd0, cfg_awready});
      if (^cfg_wready === 1'bx)
        flag("cfg_wready", {15'd0, cfg_wready});
      if (^cfg_arready === 1'bx)
        flag("cfg_arready", {15'd0, cfg_arready});
      if (^cfg_bvalid === 1'bx)
        flag("cfg_bvalid", {15'd0, cfg_bvalid});
      if (^cfg_rvalid === 1'bx)
        flag("cfg_rvalid", {15'd0, cfg_rvalid});
      if (^cfg_irq === 1'bx)
        flag("cfg_irq", {15'd0, cfg_irq});
    end
  end

  // give up on a handshake that never completes
  task stall;
    input [8*24-1:0] what;
    begin
      $display("four_state: no progress on %0s after %0d cycles", what, WAIT_LIMIT);
      finish_run(1'b1);
    end
  endtask

  // wait for the middle of a cycle that ends on a cfg_clk edge
  // The AXI side is driven from clk qualified by cfg_phase, as the partition's master does.
  task cfg_cycle;
    integer waited;
    begin
      waited = 0;
      @(negedge clk);
      while (cfg_phase !== 1'b1) begin
        waited = waited + 1;
        if (waited > WAIT_LIMIT)
          stall("cfg_phase");
        @(negedge clk);
      end
    end
  endtask

  // write one register
  task cfg_write;
    input [11:0] address;
    input [31:0] data;
    reg          address_done;
    reg          data_done;
    integer      waited;
    begin
      cfg_cycle;
      cfg_awvalid = 1'b1;
      cfg_awaddr = address;
      cfg_wvalid = 1'b1;
      cfg_wdata = data;
      cfg_wstrb = 4'hF;
      address_done = 1'b0;
      data_done = 1'b0;
      waited = 0;
      while (!(address_done && data_done)) begin
        if (cfg_awvalid && cfg_awready === 1'b1)
          address_done = 1'b1;
        if (cfg_wvalid && cfg_wready === 1'b1)
          data_done = 1'b1;
        cfg_cycle;
        if (address_done)
          cfg_awvalid = 1'b0;
        if (data_done)
          cfg_wvalid = 1'b0;
        waited = waited + 1;
        if (waited > WAIT_LIMIT)
          stall("write address and data");
      end
      cfg_bready = 1'b1;
      waited = 0;
      while (cfg_bvalid !== 1'b1) begin
        cfg_cycle;
        waited = waited + 1;
        if (waited > WAIT_LIMIT)
          stall("write response");
      end
      cfg_cycle;
      cfg_bready = 1'b0;
    end
  endtask

  // read one register
  task cfg_read;
    input  [11:0] address;
    output [31:0] data;
    integer       waited;
    begin
      cfg_cycle;
      cfg_arvalid = 1'b1;
      cfg_araddr = address;
      waited = 0;
      while (cfg_arready !== 1'b1) begin
        cfg_cycle;
        waited = waited + 1;
        if (waited > WAIT_LIMIT)
          stall("read address");
      end
      cfg_cycle;
      cfg_arvalid = 1'b0;
      cfg_rready = 1'b1;
      waited = 0;
      while (cfg_rvalid !== 1'b1) begin
        cfg_cycle;
        waited = waited + 1;
        if (waited > WAIT_LIMIT)
          stall("read data");
      end
      data = cfg_rdata;
      cfg_cycle;
      cfg_rready = 1'b0;
    end
  endtask

  // send one command
  task command;
    input         queue;
    input [127:0] word;
    integer       waited;
    begin
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_queue = queue;
      cmd_data = word;
      waited = 0;
      while (cmd_ready !== 1'b1) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > WAIT_LIMIT)
          stall("command link");
      end
      @(negedge clk);
      cmd_valid = 1'b0;
      cmd_data = 128'd0;
    end
  endtask

  // send one fill report on one link
  task fill;
    input integer link;
    input [6:0]   entry;
    input [30:0]  tag;
    integer       waited;
    begin
      @(negedge clk);
      tex_rpt_valid[link] = 1'b1;
      tex_rpt_evict[link] = 1'b0;
      tex_rpt_entry[7*link +: 7] = entry;
      tex_rpt_tag[31*link +: 31] = tag;
      waited = 0;
      while (tex_rpt_ready[link] !== 1'b1) begin
        @(negedge clk);
        waited = waited + 1;
        if (waited > WAIT_LIMIT)
          stall("texture report");
      end
      @(negedge clk);
      tex_rpt_valid[link] = 1'b0;
    end
  endtask

  // wait a number of core cycles
  task idle;
    input integer cycles;
    begin
      repeat (cycles)
        @(negedge clk);
    end
  endtask

  // print the result and stop
  task finish_run;
    input failed;
    begin
      $display("four_state: %0d core cycles and %0d cfg-domain samples checked, %0d unknown", core_checked, cfg_checked, unknown);
      if (failed || unknown != 0 || core_checked == 0 || cfg_checked == 0)
        $display("FOUR_STATE FAIL %0d unknown samples in %0d cycles", unknown, core_checked);
      else
        $display("FOUR_STATE PASS %0d unknown samples in %0d cycles", unknown, core_checked);
      $finish;
    end
  endtask

  // command words
  function [127:0] map_word;
    input [3:0]  context_id;
    input [15:0] count;
    input [26:0] first_tile;
    input [31:0] physical;
    begin
      map_word = 128'd0;
      map_word[3:0] = 4'h1;
      map_word[7:4] = context_id;
      map_word[14:8] = 7'h05;
      map_word[31:16] = count;
      map_word[58:32] = first_tile;
      map_word[95:64] = physical;
    end
  endfunction

  function [127:0] unmap_word;
    input [3:0]  context_id;
    input [15:0] count;
    input [26:0] first_tile;
    begin
      unmap_word = 128'd0;
      unmap_word[3:0] = 4'h2;
      unmap_word[7:4] = context_id;
      unmap_word[31:16] = count;
      unmap_word[58:32] = first_tile;
    end
  endfunction

  function [127:0] invalidate_word;
    input [3:0]  context_id;
    input [26:0] lower;
    input [26:0] upper;
    begin
      invalidate_word = 128'd0;
      invalidate_word[3:0] = 4'h3;
      invalidate_word[7:4] = context_id;
      invalidate_word[58:32] = lower;
      invalidate_word[122:96] = upper;
    end
  endfunction

  function [127:0] fence_word;
    input [3:0] context_id;
    begin
      fence_word = 128'd0;
      fence_word[3:0] = 4'h4;
      fence_word[7:4] = context_id;
    end
  endfunction

  // toggle wr_ready in a fixed pattern once commands flow
  reg        backpressure = 1'b0;
  reg [7:0]  ready_pattern = 8'b1011_0111;

  always @(negedge clk)
    if (backpressure) begin
      ready_pattern <= {ready_pattern[6:0], ready_pattern[7]};
      wr_ready <= ready_pattern[7];
    end

  // overall time limit
  initial begin
    #(200000.0);
    $display("four_state: time limit reached");
    finish_run(1'b1);
  end

  reg [31:0] value;
  integer    cfg_edges;

  initial begin
    // assert both resets
    $display("four_state: both resets asserted, every register starts unknown");
    netlist_run = $test$plusargs("netlist");
    if (netlist_run)
      $display("four_state: netlist run, a floating scan_out bit fails");
    else
      $display("four_state: RTL run, an unknown or floating scan_out bit fails");
    idle(8);

    // release rst_n first
    rst_n = 1'b1;
    core_watch = 1'b1;
    $display("four_state: cycle %0d: rst_n released, core outputs checked from here", cycle);

    // hold cfg_rst_n for three cfg_clk edges
    cfg_edges = 0;
    while (cfg_edges < 3) begin
      cfg_cycle;
      cfg_edges = cfg_edges + 1;
    end
    @(negedge clk);
    cfg_rst_n = 1'b1;
    cfg_watch = 1'b1;
    $display("four_state: cycle %0d: cfg_rst_n released after %0d cfg_clk edges, cfg outputs checked from here", cycle, cfg_edges);

    // idle inputs
    idle(IDLE_CYCLES);
    $display("four_state: cycle %0d: %0d idle cycles done", cycle, IDLE_CYCLES);

    // power-up programming
    cfg_write(12'h020, 32'h0000_FFFF);
    cfg_write(12'h040, 32'h0000_1000);
    cfg_write(12'h044, 32'h0000_2000);
    cfg_write(12'h004, 32'h0000_0007);
    cfg_read(12'h000, value);
    $display("four_state: cycle %0d: retire counters cleared, bases and CONTROL written, ID reads %h", cycle, value);

    // a few commands with backpressure on the write link
    backpressure = 1'b1;
    fill(5, 7'd9, {4'd0, 27'd40});
    command(1'b0, map_word(4'd0, 16'd16, 27'd32, 32'h0000_0100));
    command(1'b1, unmap_word(4'd1, 16'd3, 27'd5));
    command(1'b0, invalidate_word(4'd0, 27'd32, 27'd47));
    command(1'b0, fence_word(4'd0));
    command(1'b1, fence_word(4'd1));
    command(1'b0, {124'd0, 4'h9});
    tex_ret_valid[2] = 1'b1;
    tex_ret_ctx[8 +: 4] = 4'd3;
    idle(4);
    tex_ret_valid = 16'd0;
    $display("four_state: cycle %0d: commands sent", cycle);

    // let the work drain and read the outcome
    idle(DRAIN_CYCLES);
    cfg_read(12'h008, value);
    $display("four_state: cycle %0d: STATUS reads %h", cycle, value);
    cfg_read(12'h010, value);
    $display("four_state: cycle %0d: FENCE_COUNT_GFX reads %h, cfg_irq %b", cycle, value, cfg_irq);
    cfg_read(12'h08C, value);
    $display("four_state: cycle %0d: RETIRE_COUNT[3] reads %h", cycle, value);
    cfg_write(12'h018, 32'h0000_0001);
    idle(20);
    finish_run(1'b0);
  end

endmodule
