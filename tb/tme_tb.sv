// Tile-mapping update engine testbench

`timescale 1ns / 1ps

module tme_tb;

  import tme_model_pkg::*;
  import tme_tb_pkg::*;

  localparam int WRITE_HIGH = 0;
  localparam int WRITE_LOW = 1;
  localparam int WRITE_RANDOM = 2;
  localparam int WRITE_BURSTS = 3;

  // completion bounds in core cycles
  localparam int FENCE_BOUND = 32;
  localparam int INVALIDATE_BOUND = 800;

  // Under full report load each bank alternates report slots with sweep reads, about 64 reports a sweep.
  localparam int SWEEP_REPORTS = 32;

  // ports
  logic clk = 0;
  logic rst_n = 0;
  logic cmd_valid = 0;
  logic cmd_queue = 0;
  logic [127:0] cmd_data = 0;
  wire cmd_ready;
  wire wr_valid;
  wire [34:0] wr_addr;
  wire [255:0] wr_data;
  wire [31:0] wr_be;
  logic wr_ready = 0;
  logic [15:0] tex_rpt_valid = 0;
  logic [15:0] tex_rpt_evict = 0;
  logic [111:0] tex_rpt_entry = 0;
  logic [495:0] tex_rpt_tag = 0;
  wire [15:0] tex_rpt_ready;
  logic [15:0] tex_ret_valid = 0;
  logic [63:0] tex_ret_ctx = 0;
  wire [15:0] tex_inv_valid;
  wire [63:0] tex_inv_group;
  wire [127:0] tex_inv_mask;
  logic cfg_rst_n = 0;
  logic cfg_awvalid = 0;
  wire cfg_awready;
  logic [11:0] cfg_awaddr = 0;
  logic [2:0] cfg_awprot = 0;
  logic cfg_wvalid = 0;
  wire cfg_wready;
  logic [31:0] cfg_wdata = 0;
  logic [3:0] cfg_wstrb = 0;
  wire cfg_bvalid;
  logic cfg_bready = 0;
  wire [1:0] cfg_bresp;
  logic cfg_arvalid = 0;
  wire cfg_arready;
  logic [11:0] cfg_araddr = 0;
  logic [2:0] cfg_arprot = 0;
  wire cfg_rvalid;
  logic cfg_rready = 0;
  wire [31:0] cfg_rdata;
  wire [1:0] cfg_rresp;
  wire cfg_irq;
  wire cfg_phase;
  logic scan_en = 0;
  logic [7:0] scan_in = 0;
  wire [7:0] scan_out;

  tme dut (
    .clk(clk),
    .rst_n(rst_n),
    .cmd_valid(cmd_valid),
    .cmd_queue(cmd_queue),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_be(wr_be),
    .wr_ready(wr_ready),
    .tex_rpt_valid(tex_rpt_valid),
    .tex_rpt_evict(tex_rpt_evict),
    .tex_rpt_entry(tex_rpt_entry),
    .tex_rpt_tag(tex_rpt_tag),
    .tex_rpt_ready(tex_rpt_ready),
    .tex_ret_valid(tex_ret_valid),
    .tex_ret_ctx(tex_ret_ctx),
    .tex_inv_valid(tex_inv_valid),
    .tex_inv_group(tex_inv_group),
    .tex_inv_mask(tex_inv_mask),
    .cfg_rst_n(cfg_rst_n),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awprot(cfg_awprot),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_arprot(cfg_arprot),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .cfg_irq(cfg_irq),
    .cfg_phase(cfg_phase),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench state
  tme_model model;
  texture_link links [LINKS];
  axi_master axi;
  string test_name;
  string release_name;
  int seed;
  real period_ns;
  longint cycle = 0;
  longint cycle_limit = 120000;
  event tick;

  // requested levels, applied after the next edge
  bit rst_request = 0;
  bit cfg_rst_request = 0;

  // command driver
  bit [127:0] command_queue [2][$];
  bit command_taken = 0;
  int command_gap_percent = 0;
  int command_turn = 0;
  int commands_accepted = 0;
  longint command_stalls = 0;
  longint command_taken_cycle [2] = '{-1, -1};

  // write sink
  int write_mode = WRITE_HIGH;
  int write_ready_percent = 100;
  int write_burst_left = 0;

  typedef struct {
    longint cycle;
    bit [34:0] address;
    bit [255:0] data;
    bit [31:0] enables;
  } beat_record_t;
  beat_record_t beat_log [$];
  bit wait_for_beat = 0;
  bit [34:0] held_address;
  bit [255:0] held_data;
  bit [31:0] held_enables;
  bit idle_known = 0;
  bit [34:0] idle_address;
  bit [255:0] idle_data;
  bit [31:0] idle_enables;
  longint beat_resets = 0;

  typedef struct {
    longint cycle;
    int link;
    bit [3:0] group;
    bit [7:0] mask;
  } invalidate_record_t;
  invalidate_record_t invalidate_log [$];
  bit log_invalidates = 0;
  longint invalidates_seen = 0;
  bit log_reports = 0;
  longint report_log [LINKS][$];

  // reset and clock monitors
  bit powered = 0;
  bit reset_before = 0;
  int edges_since_release = 0;
  bit last_edge_cfg = 0;
  longint cfg_edges = 0;
  longint core_resets = 0;
  longint cfg_resets = 0;
  bit cfg_reset_before = 0;
  bit [15:0] walk_groups [LINKS];
  bit [15:0] walk_pending = 0;
  longint invalidate_resets = 0;
  int walks_checked = 0;
  longint walk_end_cycle = 0;
  longint report_stalls = 0;
  bit phase_started = 0;
  logic sampled_last_phase = 0;
  bit sampled_phase = 0;
  bit sampled_irq = 0;
  bit [15:0] sampled_ready = 0;
  bit interrupt_known = 0;
  bit interrupt_value = 0;

  // traffic generators
  bit traffic_on [2];
  int traffic_contexts [2][$];
  int traffic_tile_low = 0;
  int traffic_tile_span = 512;
  bit axi_traffic_on = 0;
  bit [31:0] physical_next = 32'h0001_0000;

  // case bookkeeping
  string case_name = "";
  int case_errors = 0;
  int cases_failed = 0;
  string failed_cases [$];

  // Clock

  initial begin : clock
    period_ns = 1.176;
    if ($value$plusargs("period_ns=%f", period_ns))
      ;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Monitors and drivers, once a cycle

  function automatic int total_errors();
    return model.errors + axi.errors;
  endfunction

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void sample_ports();
    bit cfg_edge;
    int writes_due;
    cfg_edge = (cfg_phase === 1'b1);
    sampled_phase = cfg_edge;
    sampled_irq = (cfg_irq === 1'b1);
    sampled_ready = tex_rpt_ready;
    model.step(cycle, powered ? tex_ret_valid : 16'h0, tex_ret_ctx);

    // interrupt as registered at the last cfg_clk edge
    if (interrupt_known && cfg_irq !== interrupt_value)
      fail($sformatf("cfg_irq is %b, expected %0b from the registers at the last cfg_clk edge", cfg_irq,
                     interrupt_value));

    // ports in core reset
    if (!rst_n && reset_before) begin
      if (cmd_ready !== 1'b0 || tex_rpt_ready !== 16'h0 || wr_valid !== 1'b0)
        fail($sformatf("port active in core reset (cmd_ready %b, tex_rpt_ready %h, wr_valid %b)",
                       cmd_ready, tex_rpt_ready, wr_valid));
      if (cfg_phase !== 1'b0)
        fail("cfg_phase high in core reset");
    end

    // invalidates after an edge with rst_n low
    if (reset_before && tex_inv_valid !== 16'h0)
      fail($sformatf("tex_inv_valid %h in the cycle after an edge with rst_n low", tex_inv_valid));
    if (powered && !rst_n && !reset_before && tex_inv_valid !== 16'h0)
      invalidate_resets++;

    // divider phase after release
    if (rst_n && powered) begin
      edges_since_release++;
      if (phase_started && cfg_phase === sampled_last_phase)
        fail("cfg_phase does not toggle every cycle");
      if (!phase_started && cfg_phase === 1'b1) begin
        phase_started = 1;

        // Only cfg_phase keeps its reset level for a cycle after release, and both queues are empty.
        if (cmd_ready !== 1'b1)
          fail("cmd_ready low in the first cycle with cfg_phase high after core reset");
      end
      if (!phase_started && edges_since_release > 4)
        fail("cfg_phase not toggling four cycles after core reset");
      sampled_last_phase = cfg_phase;
    end

    // command link
    command_taken = 0;
    if (cmd_valid && cmd_ready === 1'b1 && rst_n) begin
      model.command(cmd_queue, cmd_data);
      void'(command_queue[cmd_queue].pop_front());
      command_taken = 1;
      command_taken_cycle[cmd_queue] = cycle;
      commands_accepted++;
    end
    else if (cmd_valid && rst_n && powered)
      command_stalls++;

    // write link
    if (powered && rst_n && reset_before == 0 && wait_for_beat) begin
      if (wr_valid !== 1'b1 || wr_addr !== held_address || wr_data !== held_data || wr_be !== held_enables)
        fail("write beat changed or dropped before it was accepted");
    end
    wait_for_beat = 0;

    // payload between beats, in core reset too
    if (powered && idle_known && wr_valid === 1'b0 &&
        (wr_addr !== idle_address || wr_data !== idle_data || wr_be !== idle_enables))
      fail($sformatf("write payload changed with wr_valid low (address 0x%09h to 0x%09h, enables %08h to %08h, rst_n %b)",
                     idle_address, wr_addr, idle_enables, wr_be, rst_n));
    idle_known = powered;
    idle_address = wr_addr;
    idle_data = wr_data;
    idle_enables = wr_be;

    // count resets that cut a stream of beats
    writes_due = model.writes_pending(0) + model.writes_pending(1);
    if (powered && !rst_n && !reset_before && wr_valid === 1'b1 && writes_due > 4)
      beat_resets++;

    if (powered && wr_valid === 1'b1) begin
      if (wr_ready) begin
        beat_record_t record;
        model.beat(wr_addr, wr_data, wr_be);
        record.cycle = cycle;
        record.address = wr_addr;
        record.data = wr_data;
        record.enables = wr_be;
        beat_log.push_back(record);
      end
      else if (rst_n) begin
        wait_for_beat = 1;
        held_address = wr_addr;
        held_data = wr_data;
        held_enables = wr_be;
      end
    end

    // invalidates
    if (powered)
      for (int c = 0; c < LINKS; c++)
        if (tex_inv_valid[c] === 1'b1) begin
          bit [3:0] group;
          bit [7:0] mask;
          group = tex_inv_group[4*c +: 4];
          mask = tex_inv_mask[8*c +: 8];
          if (mask == 0)
            fail($sformatf("invalidate on link %0d with an empty mask", c));
          model.cache_invalidate(c, group, mask);
          invalidates_seen++;
          if (mask == 8'hFF)
            walk_groups[c][group] = 1;
          if (log_invalidates) begin
            invalidate_record_t record;
            record.cycle = cycle;
            record.link = c;
            record.group = group;
            record.mask = mask;
            invalidate_log.push_back(record);
          end
        end

    // reports
    for (int c = 0; c < LINKS; c++) begin
      if (tex_rpt_valid[c] && tex_rpt_ready[c] === 1'b1 && rst_n && powered) begin
        links[c].accepted(cycle);
        if (log_reports)
          report_log[c].push_back(cycle);
      end
      else if (tex_rpt_valid[c] && rst_n && powered)
        report_stalls++;
    end

    // clear walk
    for (int c = 0; c < LINKS; c++)
      if (walk_pending[c] && rst_n && tex_rpt_ready[c] === 1'b1) begin
        walk_pending[c] = 0;
        walks_checked++;
        walk_end_cycle = cycle;
        if (walk_groups[c] != 16'hFFFF)
          fail($sformatf("link %0d ready after core reset with groups %04h flushed", c, walk_groups[c]));
      end

    // enter core reset
    if (!rst_n && !reset_before) begin
      model.core_reset();
      core_resets++;
      powered = 1;
      foreach (walk_groups[c])
        walk_groups[c] = 0;
      walk_pending = 16'hFFFF;
    end
    if (!rst_n) begin
      edges_since_release = 0;
      phase_started = 0;
    end
    reset_before = !rst_n;

    // configuration domain
    if (cfg_edge && powered) begin
      bit first_reset_edge;
      cfg_edges++;
      axi.sample(cycle, !cfg_rst_n, cfg_awready, cfg_wready, cfg_bvalid, cfg_bresp, cfg_arready,
                 cfg_rvalid, cfg_rdata, cfg_rresp);
      first_reset_edge = !cfg_rst_n && !cfg_reset_before;
      if (!cfg_rst_n) begin
        if (!cfg_reset_before)
          cfg_resets++;
        model.cfg_reset();
      end
      cfg_reset_before = !cfg_rst_n;
      foreach (axi.finished[i])
        register_done(axi.finished[i]);
      axi.finished.delete();

      // writes answered, or cut by the configuration reset
      foreach (axi.answered[i])
        model.write_answered(axi.answered[i].address, axi.answered[i].data, axi.answered[i].strobe,
                             axi.answered[i].response_cycle);
      axi.answered.delete();
      foreach (axi.dropped[i])
        if (axi.dropped[i].response_cycle < 0)
          model.write_dropped(axi.dropped[i].address, axi.dropped[i].data, axi.dropped[i].strobe,
                              axi.dropped[i].address_cycle, axi.dropped[i].data_cycle, cycle);
      axi.dropped.delete();

      // The first edge of a configuration reset may still register the old terms.
      if (!cfg_rst_n) begin
        interrupt_known = !first_reset_edge;
        interrupt_value = 0;
      end
      else
        model.interrupt_expected(cycle, interrupt_value, interrupt_known);
    end
    last_edge_cfg = cfg_edge && powered;
  endfunction

  function automatic void register_done(axi_request request);
    if (request.quiet || request.aborted)
      return;
    if (request.write) begin
      model.register_write(request.address, request.data, request.strobe, request.response);
      if ({request.address[11:2], 2'b00} == REG_RETIRE_CLEAR && request.response == RESP_OKAY)
        model.retire_clear({request.strobe[1] ? request.data[15:8] : 8'h00,
                            request.strobe[0] ? request.data[7:0] : 8'h00});
    end
    else begin
      axi_request write;
      bit pending;
      bit [31:0] pending_value;
      write = axi.write_active;
      pending = write != null && write.address[11:2] == request.address[11:2];
      pending_value = pending ? model.register_after(write.address, write.data, write.strobe) : 0;
      model.register_read(request.address, request.read_data, request.response, request.address_cycle,
                          request.done_cycle, request.epoch, pending, pending_value);
    end
  endfunction

  function automatic void drive_ports();
    bit [15:0] report_valid;
    bit [15:0] report_evict;
    bit [111:0] report_entry;
    bit [495:0] report_tag;
    bit [15:0] retire_valid;
    bit [63:0] retire_context;

    // resets
    rst_n = rst_request;
    if (last_edge_cfg || !rst_n)
      cfg_rst_n = cfg_rst_request;

    // command link
    if (!cmd_valid || command_taken) begin
      int queue;
      cmd_valid = 0;
      cmd_data = {$urandom, $urandom, $urandom, $urandom};
      queue = command_turn;
      command_turn = 1 - command_turn;
      if (command_queue[queue].size() == 0)
        queue = 1 - queue;
      if (command_queue[queue].size() > 0 && ($urandom % 100) >= command_gap_percent) begin
        cmd_valid = 1;
        cmd_queue = queue;
        cmd_data = command_queue[queue][0];
      end
    end

    // write sink
    case (write_mode)
      WRITE_HIGH: wr_ready = 1;
      WRITE_LOW: wr_ready = 0;
      WRITE_RANDOM: wr_ready = ($urandom % 100) < write_ready_percent;
      default: begin
        if (write_burst_left == 0) begin
          wr_ready = !wr_ready;
          write_burst_left = 1 + $urandom % (wr_ready ? 12 : 40);
        end
        write_burst_left--;
      end
    endcase

    // texture links
    for (int c = 0; c < LINKS; c++) begin
      links[c].drive();
      report_valid[c] = links[c].report_valid;
      report_evict[c] = links[c].report_valid ? links[c].report_evict : $urandom;
      report_entry[7*c +: 7] = links[c].report_valid ? links[c].report_entry : $urandom;
      report_tag[31*c +: 31] = links[c].report_valid ? links[c].report_tag : $urandom;
      retire_valid[c] = links[c].retire_valid;
      retire_context[4*c +: 4] = links[c].retire_valid ? links[c].retire_context : $urandom;
    end
    tex_rpt_valid = report_valid;
    tex_rpt_evict = report_evict;
    tex_rpt_entry = report_entry;
    tex_rpt_tag = report_tag;
    tex_ret_valid = retire_valid;
    tex_ret_ctx = retire_context;

    // configuration master
    if (last_edge_cfg) begin
      axi.drive(!cfg_rst_n);
      cfg_awvalid = axi.awvalid;
      cfg_awaddr = axi.awaddr;
      cfg_awprot = $urandom;
      cfg_wvalid = axi.wvalid;
      cfg_wdata = axi.wdata;
      cfg_wstrb = axi.wstrb;
      cfg_bready = axi.bready;
      cfg_arvalid = axi.arvalid;
      cfg_araddr = axi.araddr;
      cfg_arprot = $urandom;
      cfg_rready = axi.rready;
    end
  endfunction

  initial begin : engine
    forever begin
      @(posedge clk);
      cycle++;
      sample_ports();
      ->tick;
      #(period_ns * 0.2);
      drive_ports();
      if (cycle >= cycle_limit) begin
        $display("ERROR: cycle %0d: watchdog, run did not finish (case %s)", cycle, case_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Common steps

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_cfg_edge();
    longint start;
    start = cfg_edges;
    while (cfg_edges == start)
      @(tick);
  endtask

  function automatic void case_begin(string name);
    case_name = name;
    case_errors = total_errors();
    $display("[%0d] case %s", cycle, name);
  endfunction

  task automatic case_end();
    int found;
    found = total_errors() - case_errors;
    if (found == 0)
      $display("[%0d] case %s passed", cycle, case_name);
    else begin
      $display("[%0d] case %s FAILED with %0d errors", cycle, case_name, found);
      cases_failed++;
      failed_cases.push_back(case_name);
      if (case_name != "final state")
        recover();
    end
  endtask

  // configuration access

  task automatic axi_wait(axi_request request, string what, int limit = 3000);
    int waited;
    waited = 0;
    while (!request.done && waited < limit) begin
      @(tick);
      waited++;
    end
    if (!request.done)
      fail($sformatf("%s of 0x%03h not answered in %0d cycles", what, request.address, limit));
  endtask

  function automatic axi_request write_request(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_request request;
    request = new(1, address, data, strobe);
    request.epoch = model.epoch;
    axi.write_queue.push_back(request);
    return request;
  endfunction

  function automatic axi_request read_request(bit [11:0] address);
    axi_request request;
    request = new(0, address);
    request.epoch = model.epoch;
    axi.read_queue.push_back(request);
    return request;
  endfunction

  task automatic wait_until_sent(bit address, bit data);
    int waited;
    waited = 0;
    while (!((axi.address_sent || !address) && (axi.data_sent || !data)) && waited < 400) begin
      @(tick);
      waited++;
    end
    if (waited >= 400)
      fail("write address or data not accepted");
  endtask

  task automatic wait_axi_idle();
    int waited;
    waited = 0;
    while (!axi.idle() && waited < 3000) begin
      @(tick);
      waited++;
    end
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_request request;
    request = write_request(address, data, strobe);
    axi_wait(request, "write");
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    axi_request request;
    request = read_request(address);
    axi_wait(request, "read");
    data = request.read_data;
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, address,
                     data, expected, mask));
  endtask

  // commands

  function automatic bit [127:0] filler();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic bit [127:0] map_command(int context_id, int first, int count, int attributes = -1);
    bit [127:0] word;
    word = command_word(OP_MAP, context_id, count, first, physical_next, 0,
                        attributes < 0 ? $urandom : attributes, filler());
    physical_next += count + 3;
    return word;
  endfunction

  function automatic bit [63:0] map_pte(bit [127:0] word, int index);
    bit [31:0] physical;
    physical = word[95:64] + index;
    return {16'h0000, physical, 8'h00, word[14:8], 1'b1};
  endfunction

  function automatic bit [127:0] unmap_command(int context_id, int first, int count);
    return command_word(OP_UNMAP, context_id, count, first, 0, 0, 0, filler());
  endfunction

  function automatic bit [127:0] invalidate_command(int context_id, int lower, int upper, int target);
    return command_word(OP_INVALIDATE, context_id, target, lower, 0, upper, 0, filler());
  endfunction

  function automatic bit [127:0] fence_command(int context_id, int target);
    return command_word(OP_FENCE, context_id, target, 0, 0, 0, 0, filler());
  endfunction

  function automatic bit [15:0] retired(int context_id);
    return model.retire_count[context_id];
  endfunction

  function automatic void send(int queue, bit [127:0] word);
    command_queue[queue].push_back(word);
  endfunction

  task automatic wait_sent(int limit = 4000);
    int waited;
    waited = 0;
    while ((command_queue[0].size() > 0 || command_queue[1].size() > 0) && waited < limit) begin
      @(tick);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("%0d commands not accepted in %0d cycles", command_queue[0].size() + command_queue[1].size(),
                     limit));
  endtask

  task automatic wait_writes(int queue, int limit, string what);
    int waited;
    waited = 0;
    while (model.writes_pending(queue) > 0 && waited < limit) begin
      @(tick);
      waited++;
    end
    if (model.writes_pending(queue) > 0)
      fail($sformatf("%s: %0d PTE writes of queue %0d still pending after %0d cycles", what,
                     model.writes_pending(queue), queue, limit));
  endtask

  // Poll the fence count until it reaches the number wanted
  task automatic wait_fences(int queue, int count, int limit, string what);
    bit [31:0] data;
    longint start;
    start = cycle;
    while (model.fences_seen[queue] < count && cycle - start < limit) begin
      reg_read(queue ? REG_FENCE_COUNT_ASYNC : REG_FENCE_COUNT_GFX, data);
      if (model.fences_seen[queue] < count)
        wait_cycles(2);
    end
    if (model.fences_seen[queue] < count)
      fail($sformatf("%s: queue %0d completed %0d of %0d fences in %0d cycles", what, queue,
                     model.fences_seen[queue], count, limit));
  endtask

  task automatic wait_issued_fences(int queue, int limit, string what);
    wait_sent(limit);
    wait_fences(queue, model.fences_issued[queue], limit, what);
  endtask

  // Fail when a FENCE_COUNT read that starts a bound after a given cycle still
  // shows the last issued fence open, since the count is read at some cycle
  // between the read address and the read data.
  task automatic wait_fence_bound(int queue, longint from, int bound, string what);
    axi_request read;
    int wanted;
    longint seen;
    wanted = model.fences_issued[queue];
    seen = cycle;
    while (model.fences_seen[queue] < wanted) begin
      read = read_request(queue ? REG_FENCE_COUNT_ASYNC : REG_FENCE_COUNT_GFX);
      axi_wait(read, "fence count");
      seen = read.done_cycle;
      if (model.fences_seen[queue] < wanted && read.address_cycle >= from + bound) begin
        fail($sformatf("%s: fence of queue %0d open %0d cycles after cycle %0d, bound %0d", what, queue,
                       read.address_cycle - from, from, bound));
        return;
      end
    end
    $display("[%0d] %s: fence of queue %0d seen complete %0d cycles after cycle %0d", cycle, what, queue,
             seen - from, from);
  endtask

  task automatic drain(int limit, string what);
    wait_issued_fences(0, limit, what);
    wait_issued_fences(1, limit, what);
    wait_writes(0, limit, what);
    wait_writes(1, limit, what);
  endtask

  task automatic wait_reports(int limit = 2000);
    int waited;
    bit busy;
    waited = 0;
    do begin
      busy = 0;
      foreach (links[c])
        if (!links[c].idle())
          busy = 1;
      if (busy) begin
        @(tick);
        waited++;
      end
    end while (busy && waited < limit);
    if (busy)
      fail($sformatf("reports still waiting after %0d cycles", limit));
  endtask

  task automatic wait_walk(int limit = 400);
    int waited;
    waited = 0;
    while (walk_pending != 0 && waited < limit) begin
      @(tick);
      waited++;
    end
    if (walk_pending != 0)
      fail($sformatf("clear walk not finished %0d cycles after core reset (links %04h not ready)", limit,
                     walk_pending));
  endtask

  function automatic void quiet_links();
    foreach (links[c]) begin
      links[c].quiet();
      links[c].entry_low = 0;
      links[c].entry_span = ENTRIES;
    end
  endfunction

  task automatic show_interrupt_state(string what);
    bit [31:0] control;
    bit [31:0] counts [2];
    bit [31:0] acks [2];
    reg_read(REG_CONTROL, control);
    reg_read(REG_FENCE_COUNT_GFX, counts[0]);
    reg_read(REG_FENCE_COUNT_ASYNC, counts[1]);
    reg_read(REG_FENCE_ACK_GFX, acks[0]);
    reg_read(REG_FENCE_ACK_ASYNC, acks[1]);
    $display("[%0d] %s: CONTROL %0h, counts %0d %0d, acknowledged %0d %0d, cfg_irq %0b", cycle, what,
             control[3:0], counts[0][15:0], counts[1][15:0], acks[0][15:0], acks[1][15:0], sampled_irq);
  endtask

  function automatic bit [27:0] base_of(int context_id);
    return 28'h0100000 + 28'h0000400 * context_id;
  endfunction

  // Power-up and programming

  task automatic program_bases(bit [2:0] control);
    for (int x = 0; x < CONTEXTS; x++)
      reg_write(REG_PT_BASE + 4 * x, base_of(x));
    reg_write(REG_CONTROL, control);
  endtask

  task automatic program_engine(bit [2:0] control);
    reg_write(REG_RETIRE_CLEAR, 32'h0000_FFFF);
    program_bases(control);
  endtask

  // Assert both resets, release rst_n first and hold cfg_rst_n for three cfg_clk edges
  task automatic power_up();
    rst_request = 0;
    cfg_rst_request = 0;
    wait_cycles(8);
    rst_request = 1;
    wait_cycles(1);
    repeat (3)
      wait_cfg_edge();
    cfg_rst_request = 1;
    wait_cfg_edge();
  endtask

  task automatic core_reset_pulse(int length);
    rst_request = 0;
    wait_cycles(length);
    rst_request = 1;
    wait_cycles(1);
  endtask

  // Look at the outputs just after an edge, before the drivers act, so that rst_n
  // falls in the first cycle that shows an invalidate or a beat.
  task automatic reset_when_shown(bit beat, int length, int limit, string what);
    int waited;
    bit shown;
    waited = 0;
    shown = 0;
    while (!shown && waited < limit) begin
      @(tick);
      #(period_ns * 0.1);
      shown = beat ? wr_valid === 1'b1 : tex_inv_valid !== 16'h0;
      waited++;
    end
    if (!shown) begin
      fail($sformatf("%s: nothing shown to reset on in %0d cycles", what, limit));
      return;
    end
    core_reset_pulse(length);
  endtask

  task automatic cfg_reset_pulse(int edges);
    wait_cfg_edge();
    cfg_rst_request = 0;
    repeat (edges + 1)
      wait_cfg_edge();
    cfg_rst_request = 1;
  endtask

  // Bring the block back to a known state after a case hangs
  task automatic recover();
    $display("[%0d] recovering with both resets", cycle);
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    axi_traffic_on = 0;
    command_queue[0].delete();
    command_queue[1].delete();
    foreach (links[c]) begin
      links[c].scripted.delete();
      links[c].retire_requests.delete();
    end
    quiet_links();
    write_mode = WRITE_HIGH;
    axi.hold_response = 0;
    axi.hold_read_data = 0;
    power_up();
    wait_walk();
    program_engine(3'b111);
  endtask

  // Random traffic

  function automatic bit [127:0] random_command(int queue);
    int context_id;
    int tile;
    int choice;
    context_id = traffic_contexts[queue][$urandom % traffic_contexts[queue].size()];
    tile = traffic_tile_low + ($urandom % traffic_tile_span);
    choice = $urandom % 100;
    if (choice < 36)
      return map_command(context_id, ($urandom % 3 == 0) ? (tile & ~7) : tile, 1 + $urandom % 24);
    if (choice < 44)
      return map_command(context_id, tile & ~7, 64);
    if (choice < 58)
      return unmap_command(context_id, tile, 1 + $urandom % 16);
    if (choice < 74)
      return invalidate_command(context_id, tile, tile + ($urandom % 64), retired(context_id) + $urandom % 12);
    if (choice < 76)
      return invalidate_command(context_id, traffic_tile_low, traffic_tile_low + traffic_tile_span,
                                retired(context_id));
    if (choice < 94)
      return fence_command(context_id, retired(context_id) + $urandom % 12);
    return map_command(context_id, tile, 0);
  endfunction

  initial begin : command_traffic
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    forever begin
      @(tick);
      // Keep the backlog short, because one pass takes at least 64 cycles.
      for (int q = 0; q < 2; q++)
        if (traffic_on[q] && command_queue[q].size() < 2 && ($urandom % 6) == 0 &&
            model.fences_issued[q] - model.fences_seen[q] < 4 && model.writes_pending(q) < 256)
          send(q, random_command(q));
    end
  end

  initial begin : register_traffic
    bit [31:0] data;
    int choice;
    forever begin
      @(tick);
      if (!axi_traffic_on || !cfg_rst_n || !rst_n)
        continue;
      choice = $urandom % 10;
      case (choice)
        0: reg_read(REG_FENCE_COUNT_GFX, data);
        1: reg_read(REG_FENCE_COUNT_ASYNC, data);
        2: reg_read(REG_RETIRE_COUNT + 4 * ($urandom % CONTEXTS), data);
        3: reg_read(REG_STATUS, data);
        4: reg_write(REG_PT_BASE + 4 * 15, $urandom);
        5: reg_read(REG_PT_BASE + 4 * ($urandom % CONTEXTS), data);
        6: reg_write(REG_FENCE_ACK_GFX, model.fences_seen[0]);
        7: reg_write(REG_FENCE_ACK_ASYNC, model.fences_seen[1]);
        8: reg_read(REG_CONTROL, data);
        default: reg_read(REG_ID, data);
      endcase
    end
  end

  // Turn on report, retire and command traffic of the usual mix
  function automatic void start_traffic(int fill_percent, int retire_percent);
    foreach (links[c]) begin
      links[c].fill_percent = fill_percent;
      links[c].evict_percent = 30;
      links[c].retire_percent = retire_percent;
      links[c].fill_contexts = '{1, 2, 9, 10};
      links[c].retire_contexts = '{1, 2, 9, 10};
      links[c].tile_low = traffic_tile_low;
      links[c].tile_span = traffic_tile_span;
    end
    traffic_contexts[0] = '{1, 2};
    traffic_contexts[1] = '{9, 10};
    traffic_on[0] = 1;
    traffic_on[1] = 1;
    axi_traffic_on = 1;
  endfunction

  // Stop new work and let everything issued complete, with retires still flowing
  task automatic stop_traffic(int limit, string what);
    traffic_on[0] = 0;
    traffic_on[1] = 0;
    foreach (links[c])
      links[c].fill_percent = 0;
    send(0, fence_command(traffic_contexts[0][0], retired(traffic_contexts[0][0])));
    send(1, fence_command(traffic_contexts[1][0], retired(traffic_contexts[1][0])));
    drain(limit, what);
    axi_traffic_on = 0;
    foreach (links[c])
      links[c].retire_percent = 0;
    wait_reports();
    wait_axi_idle();
  endtask

  // Find the invalidate of one link and group, mask bit set, from a cycle on
  function automatic longint find_invalidate(int link, int group, int slot, longint from);
    foreach (invalidate_log[i])
      if (invalidate_log[i].cycle >= from && invalidate_log[i].link == link &&
          invalidate_log[i].group == group && invalidate_log[i].mask[slot])
        return invalidate_log[i].cycle;
    return -1;
  endfunction

  task automatic wait_invalidate(int link, int group, int slot, longint from, int limit, output longint at);
    int waited;
    waited = 0;
    at = find_invalidate(link, group, slot, from);
    while (at < 0 && waited < limit) begin
      @(tick);
      waited++;
      at = find_invalidate(link, group, slot, from);
    end
  endtask

  task automatic wait_scripted(int link, int count, int limit, string what);
    int waited;
    waited = 0;
    while (links[link].scripted_accepted < count && waited < limit) begin
      @(tick);
      waited++;
    end
    if (links[link].scripted_accepted < count)
      fail($sformatf("%s: report on link %0d not accepted in %0d cycles", what, link, limit));
  endtask

  // Tests

  // Sustained mix with the two figures
  task automatic test_workload();
    int stream_ptes;
    longint first;
    longint last;
    int mark;
    longint row_first;
    longint row_last;
    bit [27:0] low;
    bit [27:0] high;

    case_begin("write rate over line-aligned MAP stream");
    mark = beat_log.size();
    for (int i = 0; i < 16; i++)
      send(0, map_command(3, 8192 + 64 * i, 64));
    wait_sent();
    wait_writes(0, 4000, "MAP stream");
    first = -1;
    last = -1;
    stream_ptes = 0;
    low = base_of(3);
    high = base_of(3) + 28'h400;
    for (int i = mark; i < beat_log.size(); i++)
      if (beat_log[i].address[34:7] >= low && beat_log[i].address[34:7] < high) begin
        if (first < 0)
          first = beat_log[i].cycle;
        last = beat_log[i].cycle;
        for (int s = 0; s < 4; s++)
          stream_ptes += (beat_log[i].enables[8*s +: 8] == 8'hFF);
      end
    if (stream_ptes != 1024 || first < 0)
      fail($sformatf("MAP stream wrote %0d of 1024 PTEs", stream_ptes));
    else
      $display("FIGURE pte_per_cycle %0.3f", real'(stream_ptes) / real'(last - first + 1));
    case_end();

    case_begin("sweep of one pass without reports");
    links[0].script_fill(0, 9, 77);
    links[12].script_fill(120, 9, 78);
    wait_scripted(0, 1, 200, "row 0 fill");
    wait_scripted(12, 1, 200, "row 63 fill");
    log_invalidates = 1;
    invalidate_log.delete();
    send(1, invalidate_command(9, 77, 78, retired(9)));
    send(1, fence_command(9, retired(9)));
    wait_issued_fences(1, 2000, "sweep pass");
    row_first = find_invalidate(0, 0, 0, 0);
    row_last = find_invalidate(12, 15, 0, 0);
    if (row_first < 0 || row_last < 0)
      fail($sformatf("sweep pass gave no invalidate for row 0 (%0d) or row 63 (%0d)", row_first, row_last));
    else
      $display("FIGURE sweep_cycles %0d", row_last - row_first + 1);
    if (model.cache_valid[0][0] || model.cache_valid[12][120])
      fail("sweep pass left a matching entry in a cache");
    log_invalidates = 0;
    case_end();

    case_begin("sustained mix");
    start_traffic(12, 20);
    write_mode = WRITE_RANDOM;
    write_ready_percent = 85;
    for (int block = 0; block < 8; block++) begin
      wait_cycles(1500);
      $display("[%0d] workload: %0d commands, %0d beats, %0d invalidates, fences %0d/%0d", cycle,
               commands_accepted, model.beats, invalidates_seen, model.fences_seen[0], model.fences_seen[1]);
    end
    stop_traffic(6000, "workload drain");
    write_mode = WRITE_HIGH;
    case_end();
  endtask

  // Core reset alone
  task automatic test_core_reset();
    axi_request request;
    axi_request read;
    bit [31:0] data;
    bit [15:0] earlier;
    int fences;
    longint landed;

    case_begin("R7 write response pending across core reset");
    axi.hold_response = 1;
    axi.hold_read_data = 1;
    request = write_request(REG_PT_BASE + 4 * 14, 32'h0ABC_DEF1);
    read = read_request(REG_PT_BASE + 4 * 6);
    wait_until_sent(1, 1);
    wait_cycles(8);
    wait_cfg_edge();
    core_reset_pulse(20);
    wait_cycles(6);
    axi.hold_response = 0;
    axi.hold_read_data = 0;
    axi_wait(request, "write held across core reset");
    axi_wait(read, "read data held across core reset");
    if (read.read_data[27:0] != base_of(6))
      fail($sformatf("read data held across core reset is 0x%08h", read.read_data));
    if (request.response != RESP_OKAY)
      fail("write held across core reset did not answer OKAY");
    reg_expect(REG_PT_BASE + 4 * 14, 32'h0ABC_DEF1, 32'h0FFF_FFFF, "PT_BASE[14] after core reset");
    reg_expect(REG_CONTROL, 32'h7, 32'h7, "CONTROL after core reset");
    reg_expect(REG_PT_BASE + 4 * 3, base_of(3), 32'h0FFF_FFFF, "PT_BASE[3] after core reset");
    wait_walk();
    case_end();

    case_begin("R7 lone write address across core reset");
    request = write_request(REG_PT_BASE + 4 * 14, 32'h0123_4567);
    request.hold_data = 1;
    wait_until_sent(1, 0);
    wait_cycles(4);

    // Start this reset so that its first edge is also a cfg_clk edge.
    wait_cfg_edge();
    wait_cycles(1);
    core_reset_pulse(16);
    wait_cycles(4);
    request.hold_data = 0;
    axi_wait(request, "write data after core reset");
    reg_expect(REG_PT_BASE + 4 * 14, 32'h0123_4567, 32'h0FFF_FFFF, "PT_BASE[14] after lone AW");
    wait_walk();
    case_end();

    case_begin("read address presented as core reset starts");
    wait_cfg_edge();
    read = read_request(REG_PT_BASE + 4 * 5);
    rst_request = 0;
    wait_cycles(12);
    rst_request = 1;
    axi_wait(read, "read held across core reset");
    if (read.read_data[27:0] != base_of(5))
      fail($sformatf("read held across core reset returned 0x%08h", read.read_data));
    $display("[%0d] read taken at cycle %0d", cycle, read.address_cycle);
    wait_walk();
    case_end();

    case_begin("R6 caches flushed by the clear walk");
    for (int c = 0; c < LINKS; c++) begin
      links[c].script_fill(c, 1, 100 + c);
      links[c].script_fill(64 + c, 2, 200 + c);
      links[c].script_fill(127 - c, 9, 300 + c);
    end
    wait_reports();
    earlier = walks_checked;
    core_reset_pulse(10);
    wait_walk();
    if (walks_checked != earlier + LINKS)
      fail($sformatf("clear walk checked on %0d links", walks_checked - earlier));
    for (int c = 0; c < LINKS; c++)
      if (model.cache_count(c) != 0)
        fail($sformatf("cache %0d holds %0d entries after the clear walk", c, model.cache_count(c)));
    case_end();

    case_begin("retires during core reset and access in the first cycle after it");
    earlier = retired(7);
    for (int c = 0; c < 4; c++) begin
      links[c].retire_contexts = '{7};
      links[c].retire_percent = 100;
    end
    wait_cycles(5);
    rst_request = 0;
    wait_cycles(3);
    send(0, map_command(4, 40, 5));
    send(0, fence_command(4, retired(4)));
    links[9].script_fill(17, 4, 42);
    wait_cycles(12);
    rst_request = 1;
    wait_cycles(30);
    for (int c = 0; c < 4; c++)
      links[c].retire_percent = 0;
    wait_cycles(12);
    reg_read(REG_RETIRE_COUNT + 4 * 7, data);
    if (data[15:0] != retired(7) || retired(7) == earlier)
      fail($sformatf("RETIRE_COUNT[7] reads %0d, counted %0d (from %0d)", data[15:0], retired(7), earlier));
    wait_walk();
    wait_fences(0, 1, 2000, "fence after core reset");
    wait_scripted(9, 1, 400, "report held across core reset");
    send(1, fence_command(7, retired(7) + 5));
    wait_sent();
    for (int i = 0; i < 12; i++)
      reg_read(REG_FENCE_COUNT_ASYNC, data);
    if (model.fences_seen[1] != 0)
      fail("fence completed before its retire target after core reset");
    for (int i = 0; i < 5; i++)
      links[2].retire_requests.push_back(7);
    wait_fences(1, 1, 400, "fence counting retires across core reset");
    case_end();

    case_begin("core reset in mid-traffic");
    start_traffic(15, 20);
    write_mode = WRITE_RANDOM;
    write_ready_percent = 70;
    wait_cycles(1500);
    core_reset_pulse(12);
    wait_walk();
    wait_cycles(1500);
    stop_traffic(6000, "after core reset");
    write_mode = WRITE_HIGH;
    reg_expect(REG_CONTROL, 32'h7, 32'h7, "CONTROL after core reset in traffic");
    reg_expect(REG_STATUS, 32'h0, 32'h1F, "STATUS idle after core reset in traffic");
    fences = model.fences_seen[0];
    reg_expect(REG_FENCE_COUNT_GFX, fences, 32'hFFFF, "fence count after core reset");
    case_end();

    case_begin("tex_inv_valid low from the first edge of core reset");
    landed = invalidate_resets;

    // resets in the clear walk
    for (int i = 0; i < 4; i++) begin
      core_reset_pulse(4);
      wait_cycles(4 + 17 * i);
      reset_when_shown(0, 2 + i % 3, 200, "clear walk");
      $display("[%0d] reset landed in the clear walk", cycle);
      wait_walk();
    end

    // resets in passes that hit every link
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < LINKS; c++)
        for (int g = 0; g < 16; g++)
          links[c].script_fill(8 * g + (c + g + i) % 8, 6, 8 + (c + g) % 5);
      wait_reports();
      send(i % 2, invalidate_command(6, 0, 100, retired(6)));
      wait_sent();
      wait_cycles(8 + 24 * i);
      reset_when_shown(0, 2 + i, 400, "pass");
      $display("[%0d] reset landed in a pass of queue %0d", cycle, i % 2);
      wait_walk();
    end
    landed = invalidate_resets - landed;
    $display("[%0d] %0d core resets started with tex_inv_valid nonzero", cycle, landed);
    if (landed < 7)
      fail($sformatf("%0d of 7 core resets started with tex_inv_valid nonzero", landed));
    case_end();

    case_begin("write bus held through core reset");
    landed = beat_resets;
    write_mode = WRITE_RANDOM;
    write_ready_percent = 50;
    for (int round = 0; round < 20; round++) begin
      int goal;
      int waited;
      goal = model.beats + 4 + $urandom % 48;
      for (int i = 0; i < 8; i++)
        send(round % 2, map_command(5, 16384 + 512 * round + 64 * i, 64));
      wait_sent();
      waited = 0;
      while (model.beats < goal && waited < 2000) begin
        @(tick);
        waited++;
      end
      reset_when_shown(1, 1 + $urandom % 6, 200, "beat stream");
      wait_walk();
      if (round % 5 == 4)
        $display("[%0d] write bus: %0d resets, %0d beats", cycle, round + 1, model.beats);
    end
    write_mode = WRITE_HIGH;
    landed = beat_resets - landed;
    $display("[%0d] %0d core resets started on an offered beat with more beats due", cycle, landed);
    if (landed < 20)
      fail($sformatf("%0d of 20 core resets started on an offered beat with more beats due", landed));
    case_end();
  endtask

  // Configuration reset alone
  task automatic test_config_reset();
    axi_request write;
    axi_request read;
    bit [31:0] data;
    longint written;
    int earlier;
    bit [15:0] target;

    case_begin("R5 configuration reset in a held MAP");
    reg_write(REG_CONTROL, 3'b101);
    written = model.ptes_written;
    send(0, map_command(6, 64, 1024));
    target = retired(11) + 4;
    send(1, fence_command(11, target));
    wait_sent();
    while (model.ptes_written < written + 100)
      @(tick);
    write_mode = WRITE_LOW;
    wait_cycles(20);
    reg_read(REG_FENCE_COUNT_ASYNC, data);
    wait_cfg_edge();
    cfg_rst_request = 0;
    read = read_request(REG_ID);
    axi.drive_in_reset = 1;
    wait_cfg_edge();
    wait_cfg_edge();
    for (int i = 0; i < 4; i++)
      links[4 + i].retire_requests.push_back(11);
    repeat (6)
      wait_cfg_edge();
    write = write_request(REG_PT_BASE + 4 * 15, 32'h0000_0ABC);
    cfg_rst_request = 1;
    wait_cfg_edge();
    axi.drive_in_reset = 0;
    axi_wait(read, "read presented in configuration reset");
    axi_wait(write, "write in the first cycle after configuration reset");
    $display("[%0d] first accesses taken at cycles %0d and %0d", cycle, read.address_cycle, write.address_cycle);
    reg_read(REG_FENCE_COUNT_ASYNC, data);
    if (data[15:0] != 1)
      fail($sformatf("fence completed during configuration reset counts %0d", data[15:0]));
    reg_expect(REG_CONTROL, 0, 32'h7, "CONTROL after configuration reset");
    reg_expect(REG_PT_BASE + 4 * 6, 0, 32'h0FFF_FFFF, "PT_BASE[6] after configuration reset");
    reg_expect(REG_FENCE_ACK_ASYNC, 0, 32'hFFFF, "FENCE_ACK_ASYNC after configuration reset");
    wait_cycles(4);
    if (sampled_irq)
      fail("cfg_irq high with interrupts disabled by configuration reset");
    write_mode = WRITE_HIGH;
    reg_expect(REG_RETIRE_COUNT + 4 * 11, retired(11), 32'hFFFF, "retires counted in configuration reset");
    wait_writes(0, 3000, "MAP after configuration reset");
    program_bases(3'b111);
    send(0, map_command(6, 2000, 9));
    send(0, fence_command(6, retired(6)));
    wait_fences(0, 1, 2000, "fence after configuration reset");
    case_end();

    case_begin("configuration reset in mid-traffic");
    start_traffic(15, 20);
    write_mode = WRITE_RANDOM;
    write_ready_percent = 80;
    wait_cycles(1500);
    cfg_reset_pulse(3);
    write = write_request(REG_ID, 32'h1234_5678);
    read = read_request(REG_STATUS);
    axi_wait(write, "write in the first cycle after configuration reset");
    axi_wait(read, "read in the first cycle after configuration reset");
    reg_expect(REG_CONTROL, 0, 32'h7, "CONTROL after configuration reset in traffic");
    wait_cycles(300);
    earlier = model.beats;
    wait_cycles(200);
    if (model.beats != earlier)
      fail($sformatf("%0d beats sent in 200 cycles with the engine disabled", model.beats - earlier));
    program_bases(3'b111);
    wait_cycles(1500);
    stop_traffic(6000, "after configuration reset");
    write_mode = WRITE_HIGH;
    case_end();
  endtask

  // Write back-pressure and line closing
  task automatic test_backpressure();
    int taken;
    longint invalidates_before;
    longint earlier;
    int mark;
    bit [31:0] data;

    case_begin("random traffic under write back-pressure");
    start_traffic(8, 20);
    write_mode = WRITE_BURSTS;
    command_gap_percent = 30;
    wait_cycles(4000);
    stop_traffic(8000, "back-pressure traffic");
    write_mode = WRITE_HIGH;
    command_gap_percent = 0;
    case_end();

    case_begin("INVALIDATE waits for earlier PTE writes");
    links[6].script_fill(40, 2, 503);
    wait_scripted(6, 1, 200, "preload");
    write_mode = WRITE_LOW;
    send(0, map_command(2, 500, 8));
    send(0, invalidate_command(2, 500, 507, retired(2)));
    send(0, fence_command(2, retired(2)));
    wait_sent();
    invalidates_before = invalidates_seen;
    for (int i = 0; i < 30; i++) begin
      reg_read(REG_FENCE_COUNT_GFX, data);
      wait_cycles(4);
    end
    if (invalidates_seen != invalidates_before)
      fail("pass ran while earlier PTE writes were held by wr_ready");
    write_mode = WRITE_HIGH;
    wait_issued_fences(0, 2000, "fence after held MAP");
    if (model.cache_valid[6][40])
      fail("cache 6 entry 40 kept its tag after the FENCE");
    case_end();

    case_begin("R3 UNMAP ending inside a line, other queue idle");
    links[3].script_fill(8, 2, 601);
    wait_scripted(3, 1, 200, "preload");
    send(0, unmap_command(2, 600, 3));
    send(0, invalidate_command(2, 600, 602, retired(2)));
    send(0, fence_command(2, retired(2)));
    wait_issued_fences(0, 3000, "R3 fence");
    if (model.cache_valid[3][8])
      fail("cache 3 entry 8 kept its tag after the FENCE");
    case_end();

    case_begin("R10 twelve tiles from index 6");
    mark = beat_log.size();
    send(1, map_command(10, 8 * 100 + 6, 12));
    send(1, fence_command(10, retired(10)));
    wait_issued_fences(1, 2000, "R10 fence");
    if (beat_log.size() - mark != 4)
      fail($sformatf("twelve-tile MAP sent %0d beats, expected 4", beat_log.size() - mark));
    else begin
      if (beat_log[mark].enables != 32'hFFFF_0000 || beat_log[mark + 1].enables != 32'hFFFF_FFFF ||
          beat_log[mark + 2].enables != 32'hFFFF_FFFF || beat_log[mark + 3].enables != 32'h0000_FFFF)
        fail($sformatf("twelve-tile MAP enables %08h %08h %08h %08h", beat_log[mark].enables,
                       beat_log[mark + 1].enables, beat_log[mark + 2].enables, beat_log[mark + 3].enables));
    end
    case_end();

    case_begin("full command queue with the engine disabled");
    reg_write(REG_CONTROL, 3'b110);
    earlier = command_stalls;
    taken = commands_accepted;
    for (int i = 0; i < 300; i++)
      send(0, map_command(5, 7000 + 3 * i, 1));
    send(0, fence_command(5, retired(5)));
    wait_cycles(400);
    if (command_stalls == earlier)
      fail("cmd_ready never fell with 300 commands waiting");
    if (commands_accepted - taken < 256)
      fail($sformatf("graphics queue took %0d commands with the engine disabled", commands_accepted - taken));
    $display("[%0d] %0d commands accepted, %0d waiting", cycle, commands_accepted, command_queue[0].size());
    reg_write(REG_CONTROL, 3'b111);
    drain(6000, "full command queue");
    case_end();

    case_begin("two queues interleaved under long stalls");
    write_mode = WRITE_BURSTS;
    for (int i = 0; i < 6; i++) begin
      send(0, map_command(4, 3000 + 37 * i, 29));
      send(1, unmap_command(12, 3000 + 41 * i, 23));
      send(1, map_command(12, 3001 + 41 * i, 7));
    end
    send(0, fence_command(4, retired(4)));
    send(1, fence_command(12, retired(12)));
    drain(6000, "interleaved stalls");
    write_mode = WRITE_HIGH;
    case_end();
  endtask

  // Report traffic during passes
  task automatic test_reports();
    longint row_first;
    longint row_last;
    longint accepted;
    longint stalls;
    longint row_zero [$];
    longint row_end [$];
    longint longest;
    int fewest;
    longint row_group;
    int fill_entries [LINKS][$];
    axi_request status;

    case_begin("R1 in-range fill into a swept row mid-pass");
    foreach (links[c]) begin
      links[c].fill_percent = (c == 1) ? 0 : 4;
      links[c].fill_contexts = '{10};
      links[c].tile_low = 0;
      links[c].tile_span = 4096;
      links[c].entry_low = 8;
      links[c].entry_span = 112;
    end
    links[0].script_fill(0, 5, 300);
    links[12].script_fill(120, 5, 301);
    wait_scripted(0, 1, 400, "row 0 fill");
    wait_scripted(12, 1, 400, "row 63 fill");
    log_invalidates = 1;
    invalidate_log.delete();
    send(0, invalidate_command(5, 300, 310, retired(5)));
    send(0, fence_command(5, retired(5)));
    wait_invalidate(0, 0, 0, 0, 2000, row_first);
    if (row_first < 0)
      fail("no row 0 invalidate");
    links[1].script_fill(3, 5, 305);
    status = read_request(REG_STATUS);
    wait_scripted(1, 1, 200, "mid-pass fill");
    accepted = links[1].scripted_cycle;
    wait_invalidate(12, 15, 0, 0, 2000, row_last);
    axi_wait(status, "STATUS in a pass");
    if (status.done_cycle + 4 < row_last && status.read_data[2:0] != 3'b101)
      fail($sformatf("STATUS reads 0x%02h in a pass of the graphics queue", status.read_data));
    if (row_last < 0 || accepted >= row_last)
      fail($sformatf("mid-pass fill taken at %0d, pass seen from %0d to %0d", accepted, row_first, row_last));
    model.set_pass_window(0, row_first, row_last);
    wait_issued_fences(0, 2000, "R1 fence");
    if (model.cache_valid[1][3])
      fail("cache 1 entry 3 kept the tag filled mid-pass after the FENCE");
    log_invalidates = 0;
    case_end();

    case_begin("R2 full report rate during back-to-back passes");
    quiet_links();
    wait_reports();
    for (int s = 0; s < 8; s++) begin
      links[0].script_fill(s, 4, 200 + s);
      links[12].script_fill(120 + s, 4, 200 + s);
    end
    wait_scripted(0, links[0].scripted_accepted + 8, 400, "row 0 preload");
    wait_reports();
    foreach (links[c]) begin
      links[c].fill_percent = 100;
      links[c].evict_percent = 20;
      links[c].fill_contexts = '{10};
      links[c].tile_low = 0;
      links[c].tile_span = 4096;
      links[c].entry_low = (c == 0) ? 8 : 0;
      links[c].entry_span = (c == 0 || c == 12) ? 120 : 128;
    end
    stalls = report_stalls;
    wait_cycles(200);
    log_invalidates = 1;
    invalidate_log.delete();
    log_reports = 1;
    foreach (report_log[c])
      report_log[c].delete();
    for (int s = 0; s < 4; s++) begin
      send(0, invalidate_command(4, 200 + s, 200 + s, retired(4)));
      send(1, invalidate_command(4, 204 + s, 204 + s, retired(4)));
    end
    send(0, fence_command(4, retired(4)));
    send(1, fence_command(4, retired(4)));
    wait_issued_fences(0, 4000, "R2 graphics fence");
    wait_issued_fences(1, 4000, "R2 async fence");
    foreach (invalidate_log[i]) begin
      if (invalidate_log[i].link == 0 && invalidate_log[i].group == 0 && invalidate_log[i].mask[7:0] != 0)
        row_zero.push_back(invalidate_log[i].cycle);
      if (invalidate_log[i].link == 12 && invalidate_log[i].group == 15)
        row_end.push_back(invalidate_log[i].cycle);
    end
    if (row_zero.size() == 0 || row_zero.size() != row_end.size())
      fail($sformatf("passes gave %0d row 0 and %0d row 63 invalidates", row_zero.size(), row_end.size()));
    longest = 0;
    foreach (row_zero[i])
      if (i < row_end.size() && row_end[i] - row_zero[i] + 1 > longest)
        longest = row_end[i] - row_zero[i] + 1;
    $display("[%0d] %0d passes under full report load, longest sweep %0d cycles, %0d report stalls", cycle,
             row_zero.size(), longest, report_stalls - stalls);
    if (longest > 192)
      fail($sformatf("pass swept for %0d cycles under full report load", longest));

    // count the reports each bank took while a pass swept
    fewest = -1;
    foreach (row_zero[i])
      if (i < row_end.size())
        for (int b = 0; b < 4; b++) begin
          int taken;
          taken = 0;
          for (int c = b; c < LINKS; c += 4)
            foreach (report_log[c][k])
              if (report_log[c][k] >= row_zero[i] && report_log[c][k] <= row_end[i])
                taken++;
          if (fewest < 0 || taken < fewest)
            fewest = taken;
        end
    $display("[%0d] fewest reports taken by one bank during a sweep: %0d", cycle, fewest);
    if (fewest < SWEEP_REPORTS)
      fail($sformatf("a bank took %0d reports during a sweep under full report load, expected at least %0d",
                     fewest, SWEEP_REPORTS));
    log_reports = 0;
    if (report_stalls == stalls)
      fail("report queues never filled");
    for (int s = 0; s < 8; s++)
      if (model.cache_valid[0][s] || model.cache_valid[12][120 + s])
        fail($sformatf("slot %0d of row 0 or row 63 kept its tag", s));
    log_invalidates = 0;
    case_end();

    case_begin("every report kept under full load");
    foreach (links[c])
      links[c].fill_percent = 0;
    wait_reports();
    send(0, invalidate_command(10, 0, 27'h7FF_FFFF, retired(10)));
    send(0, fence_command(10, retired(10)));
    wait_issued_fences(0, 3000, "full-range fence");
    for (int c = 0; c < LINKS; c++)
      if (model.cache_count(c) != 0)
        fail($sformatf("cache %0d holds %0d entries after a full-range INVALIDATE", c, model.cache_count(c)));
    case_end();

    // Link 8 holds a hit in every group, so its sweep invalidates run for all
    // of rows 32 to 47 and its fill hits of row 32 must wait behind them.
    case_begin("in-range fills on every link during a pass");
    quiet_links();
    wait_reports();
    links[0].script_fill(0, 6, 7000);
    links[12].script_fill(120, 6, 7001);
    for (int g = 0; g < 16; g++)
      links[8].script_fill(8 * g, 6, 7002 + g);
    wait_reports();
    log_invalidates = 1;
    invalidate_log.delete();
    send(0, invalidate_command(6, 7000, 7999, retired(6)));
    send(0, fence_command(6, retired(6)));
    wait_invalidate(0, 0, 0, 0, 2000, row_first);
    if (row_first < 0)
      fail("no row 0 invalidate");

    // start fills into groups 0 to 3, most of them after their rows are swept
    foreach (fill_entries[c])
      fill_entries[c].delete();
    for (int c = 0; c < LINKS; c++)
      if (c != 8)
        for (int i = 0; i < 12; i++) begin
          fill_entries[c].push_back(8 * (i % 4) + 1 + i / 4);
          links[c].script_fill(8 * (i % 4) + 1 + i / 4, 6, 7100 + 16 * c + i, 5);
        end

    // fill row 32 of link 8 once its sweep invalidate has left
    wait_invalidate(8, 0, 0, row_first, 2000, row_group);
    if (row_group < 0)
      fail("no row 32 invalidate on link 8");
    for (int s = 1; s < 8; s++) begin
      fill_entries[8].push_back(s);
      links[8].script_fill(s, 6, 7300 + s);
    end
    wait_invalidate(12, 15, 0, 0, 3000, row_last);
    if (row_last < 0)
      fail("no row 63 invalidate");

    // End the window six cycles before the row 63 invalidate, because its read ended no earlier.
    row_last -= 6;
    model.set_pass_window(0, row_first, row_last);
    for (int c = 0; c < LINKS; c++) begin
      int in_pass;
      in_pass = 0;
      foreach (fill_entries[c][i]) begin
        longint fill;
        fill = model.cache_fill_cycle[c][fill_entries[c][i]];
        if (fill >= row_first && fill <= row_last)
          in_pass++;
      end
      if (in_pass < 2)
        fail($sformatf("link %0d took %0d in-range fills inside the pass", c, in_pass));
    end
    $display("[%0d] pass swept from cycle %0d to %0d, link 8 row 32 at %0d", cycle, row_first, row_last, row_group);
    wait_issued_fences(0, 3000, "fence after fills in a pass");
    wait_reports();
    log_invalidates = 0;
    case_end();
  endtask

  // Fences, interrupts and stale translations
  task automatic test_fences();
    bit [31:0] data;
    bit [15:0] count;
    axi_request request;
    longint clear_written;
    longint clear_answered;
    longint retire_stop;
    longint clear_edge;
    int waited;
    int pending_before;
    longint invalidates_before;

    case_begin("R4 fences completing on both cfg_phase values");
    reg_write(REG_CONTROL, 3'b111);
    for (int i = 0; i < 8; i++) begin
      int queue;
      queue = i / 4;
      send(queue, fence_command(12, retired(12) + 1));
      wait_sent();
      wait_cycles(24);
      reg_read(queue ? REG_FENCE_COUNT_ASYNC : REG_FENCE_COUNT_GFX, data);
      if (sampled_irq)
        fail($sformatf("cfg_irq high before fence %0d completed", i));
      while (sampled_phase == i[0])
        @(tick);
      links[i].retire_requests.push_back(12);
      waited = 0;
      while (!sampled_irq && waited < 200) begin
        @(tick);
        waited++;
      end
      if (!sampled_irq)
        fail($sformatf("cfg_irq not raised by fence %0d", i));
      reg_read(queue ? REG_FENCE_COUNT_ASYNC : REG_FENCE_COUNT_GFX, data);
      count = (i % 4) + 1;
      if (data[15:0] != count)
        fail($sformatf("fence %0d: FENCE_COUNT reads %0d, expected %0d", i, data[15:0], count));
      reg_write(queue ? REG_FENCE_ACK_ASYNC : REG_FENCE_ACK_GFX, data[15:0]);
      wait_cycles(6);
      if (sampled_irq)
        fail($sformatf("cfg_irq still high after fence %0d was acknowledged", i));
    end
    case_end();

    case_begin("nothing passes a waiting FENCE and the other queue goes on");
    links[2].script_fill(50, 3, 30005);
    wait_scripted(2, 1, 200, "preload");
    count = retired(3);
    pending_before = model.writes_pending(0);
    send(0, fence_command(3, count + 2));
    send(0, map_command(3, 30000, 16));
    send(0, invalidate_command(3, 30000, 30015, count));
    send(0, fence_command(3, count));
    send(1, map_command(12, 5000, 20));
    send(1, fence_command(12, retired(12)));
    wait_issued_fences(1, 2000, "queue beside a waiting FENCE");
    invalidates_before = invalidates_seen;
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_FENCE_COUNT_GFX, data);
      wait_cycles(4);
    end
    if (model.writes_pending(0) != pending_before + 16)
      fail($sformatf("%0d PTEs of a MAP behind a waiting FENCE were written",
                     pending_before + 16 - model.writes_pending(0)));
    if (invalidates_seen != invalidates_before)
      fail("an INVALIDATE behind a waiting FENCE took a pass");
    links[9].retire_requests.push_back(3);
    links[10].retire_requests.push_back(3);
    wait_issued_fences(0, 2000, "fences after the retire target");
    if (model.cache_valid[2][50])
      fail("cache 2 entry 50 kept its tag after the FENCE");
    case_end();

    case_begin("R4 RETIRE_CLEAR acts once");
    links[7].retire_contexts = '{14};
    links[7].retire_percent = 100;
    wait_cycles(30);
    request = write_request(REG_RETIRE_CLEAR, 32'h0000_4000);
    request.quiet = 1;
    axi_wait(request, "RETIRE_CLEAR");
    clear_written = request.data_cycle;
    clear_answered = request.done_cycle;
    wait_cycles(40);
    links[7].retire_percent = 0;
    retire_stop = cycle;
    wait_cycles(4);
    request = read_request(REG_RETIRE_COUNT + 4 * 14);
    request.quiet = 1;
    axi_wait(request, "RETIRE_COUNT[14]");
    clear_edge = retire_stop - request.read_data[15:0];
    $display("[%0d] RETIRE_CLEAR written at %0d, answered at %0d, counter restarted after cycle %0d", cycle,
             clear_written, clear_answered, clear_edge);
    if (clear_edge < clear_written - 2 || clear_edge > clear_answered + 4)
      fail($sformatf("RETIRE_CLEAR took effect at cycle %0d, outside %0d..%0d", clear_edge, clear_written - 2,
                     clear_answered + 4));
    model.retire_count[14] = request.read_data[15:0];
    model.retire_clear_cycle[14] = cycle;
    case_end();

    case_begin("fill report held until the pass, retire target holds the INVALIDATE");
    count = retired(7);
    send(0, map_command(7, 400, 1));
    links[5].script_fill(9, 7, 400, 400);
    links[5].retire_after_script = 7;
    send(0, invalidate_command(7, 400, 400, count + 1));
    send(0, fence_command(7, count + 1));
    wait_issued_fences(0, 3000, "delayed fill fence");
    if (model.cache_valid[5][9])
      fail("cache 5 entry 9 kept the old translation after the FENCE");
    case_end();

    case_begin("fill report behind a full queue, retire target holds the INVALIDATE");
    foreach (links[c]) begin
      links[c].fill_percent = 100;
      links[c].fill_contexts = '{13};
      links[c].tile_low = 0;
      links[c].tile_span = 4096;
      links[c].entry_low = 16;
      links[c].entry_span = 112;
    end
    send(1, invalidate_command(13, 0, 4095, retired(13)));
    send(1, fence_command(13, retired(13)));
    count = retired(7);
    send(0, unmap_command(7, 401, 1));
    send(0, invalidate_command(7, 401, 401, count + 1));
    send(0, fence_command(7, count + 1));
    waited = 0;
    while ((sampled_ready[5] || !links[5].report_valid) && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (waited >= 2000)
      fail("link 5 report queue never filled");
    links[5].script_fill(10, 7, 401);
    links[5].retire_after_script = 7;
    wait_scripted(5, links[5].scripted_accepted + 1, 2000, "fill behind a full queue");
    foreach (links[c])
      links[c].fill_percent = 0;
    wait_issued_fences(0, 3000, "full-queue fence");
    wait_issued_fences(1, 3000, "background pass fence");
    if (model.cache_valid[5][10])
      fail("cache 5 entry 10 kept the old translation after the FENCE");
    case_end();

    case_begin("engine disabled with an open line and a waiting MAP into it");
    wait_reports();
    write_mode = WRITE_RANDOM;
    write_ready_percent = 50;
    pending_before = model.ptes_written;
    send(0, map_command(3, 20000, 1027));
    send(0, map_command(3, 21027, 1));
    send(0, fence_command(3, retired(3)));
    wait_sent();
    while (model.ptes_written == pending_before)
      @(tick);
    reg_write(REG_CONTROL, 3'b110);
    if (model.writes_pending(0) <= 1)
      fail("long MAP finished before the engine was disabled");
    waited = 0;
    while (model.writes_pending(0) > 1 && waited < 4000) begin
      @(tick);
      waited++;
    end
    if (model.writes_pending(0) > 1)
      fail($sformatf("%0d PTEs of the dispatched MAP not written with the engine disabled",
                     model.writes_pending(0) - 1));
    wait_cycles(100);
    reg_write(REG_CONTROL, 3'b111);
    wait_issued_fences(0, 3000, "fence after enable");
    write_mode = WRITE_HIGH;
    case_end();

    // Full report load on a context that no range names makes every pass long.
    case_begin("graphics fences and STATUS beside asynchronous passes");
    foreach (links[c]) begin
      links[c].fill_percent = 100;
      links[c].evict_percent = 20;
      links[c].fill_contexts = '{13};
      links[c].tile_low = 0;
      links[c].tile_span = 4096;
      links[c].entry_low = 0;
      links[c].entry_span = ENTRIES;
    end
    for (int i = 0; i < 24; i++)
      send(1, invalidate_command(9, 100 + i, 100 + i, retired(9)));
    send(1, fence_command(9, retired(9)));
    wait_sent();
    wait_cycles(100);
    for (int i = 0; i < 4; i++) begin
      reg_expect(REG_STATUS, 32'h2, 32'h3, "STATUS in asynchronous passes with the graphics queue idle");
      send(0, fence_command(3, retired(3)));
      wait_sent();
      wait_fence_bound(0, command_taken_cycle[0], FENCE_BOUND, "graphics fence beside asynchronous passes");
      wait_cycles(29 + 17 * i);
    end
    reg_expect(REG_STATUS, 32'h2, 32'h2, "STATUS after the graphics fences");
    foreach (links[c])
      links[c].fill_percent = 0;
    wait_issued_fences(1, 8000, "asynchronous passes");
    case_end();

    case_begin("one range served while the other queue has many waiting");
    quiet_links();
    wait_reports();
    for (int queue = 0; queue < 2; queue++) begin
      int other;
      longint taken;
      other = 1 - queue;
      for (int i = 0; i < 32; i++)
        send(queue, invalidate_command(4 + 5 * queue, 2000 + i, 2000 + i, retired(4 + 5 * queue)));
      wait_sent();
      wait_cycles(40);
      send(other, invalidate_command(4 + 5 * other, 3000, 3000, retired(4 + 5 * other)));
      wait_sent();
      taken = command_taken_cycle[other];
      send(other, fence_command(4 + 5 * other, retired(4 + 5 * other)));
      wait_sent();
      wait_fence_bound(other, taken, INVALIDATE_BOUND + FENCE_BOUND, "range beside a full range queue");
      send(queue, fence_command(4 + 5 * queue, retired(4 + 5 * queue)));
      wait_issued_fences(queue, 6000, "queue of many ranges");
    end
    case_end();
  endtask

  // Registers, command corners and counters
  task automatic test_registers();
    bit [31:0] data;
    axi_request write;
    axi_request read;
    bit [15:0] target;
    bit [11:0] unmapped [7];

    unmapped = '{12'h00C, 12'h024, 12'h03C, 12'h0C0, 12'h100, 12'h7FC, 12'hFFC};
    case_begin("reset values and register map");
    read = read_request(REG_STATUS);
    reg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    reg_expect(REG_CONTROL, 0, 32'h7, "CONTROL at power-up");
    reg_expect(REG_FENCE_COUNT_GFX, 0, 32'hFFFF, "FENCE_COUNT_GFX at power-up");
    reg_expect(REG_FENCE_COUNT_ASYNC, 0, 32'hFFFF, "FENCE_COUNT_ASYNC at power-up");
    reg_expect(REG_FENCE_ACK_GFX, 0, 32'hFFFF, "FENCE_ACK_GFX at power-up");
    reg_expect(REG_FENCE_ACK_ASYNC, 0, 32'hFFFF, "FENCE_ACK_ASYNC at power-up");
    for (int x = 0; x < CONTEXTS; x++)
      reg_expect(REG_PT_BASE + 4 * x, 0, 32'h0FFF_FFFF, "PT_BASE at power-up");
    wait_walk();
    $display("[%0d] STATUS 0x%02h read at cycle %0d, clear walk ended at cycle %0d", cycle, read.read_data,
             read.done_cycle, walk_end_cycle);
    if (read.done_cycle + 4 < walk_end_cycle && !read.read_data[3])
      fail("STATUS.CLEARING low during the clear walk");
    reg_expect(REG_STATUS, 0, 32'h1F, "STATUS after the clear walk");
    reg_read(REG_RETIRE_CLEAR, data);
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end
    program_engine(3'b001);
    reg_write(REG_PT_BASE + 4 * 3, 32'h0FED_CBA9);
    reg_write(REG_PT_BASE + 4 * 3, 32'h0000_5500, 4'b0010);
    reg_write(REG_PT_BASE + 4 * 3 + 3, 32'h0A00_0000, 4'b1000);
    reg_read(REG_PT_BASE + 4 * 3 + 2, data);
    reg_write(REG_CONTROL, 32'hFFFF_FFF8, 4'b1111);
    reg_read(REG_CONTROL, data);
    reg_write(REG_CONTROL, 32'h0000_0007, 4'b1110);
    reg_read(REG_CONTROL, data);
    reg_write(REG_CONTROL, 32'h0000_0007, 4'b0001);
    reg_write(REG_FENCE_ACK_GFX, 32'h1234_ABCD, 4'b0001);
    reg_read(REG_FENCE_ACK_GFX, data);
    reg_write(REG_FENCE_ACK_ASYNC, 32'hFFFF_5A5A);
    reg_read(REG_FENCE_ACK_ASYNC, data);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_write(REG_FENCE_COUNT_GFX, 32'hFFFF_FFFF);
    reg_write(REG_RETIRE_COUNT + 4 * 2, 32'hFFFF_FFFF);
    reg_read(REG_ID, data);
    reg_read(REG_FENCE_COUNT_GFX, data);
    reg_read(REG_RETIRE_COUNT + 4 * 2, data);
    reg_write(REG_PT_BASE + 4 * 3, base_of(3));
    reg_write(REG_FENCE_ACK_GFX, 0);
    reg_write(REG_FENCE_ACK_ASYNC, 0);
    case_end();

    case_begin("write address and data in either order");
    write = write_request(REG_PT_BASE + 4 * 14, 32'h0111_1111);
    write.data_delay = 3;
    axi_wait(write, "address first");
    write = write_request(REG_PT_BASE + 4 * 14, 32'h0222_2222);
    write.address_delay = 3;
    axi_wait(write, "data first");
    reg_read(REG_PT_BASE + 4 * 14, data);
    axi.ready_percent = 40;
    for (int i = 0; i < 6; i++) begin
      write = write_request(REG_PT_BASE + 4 * 14, {$urandom} & 32'h0FFF_FFFF);
      write.address_delay = $urandom % 3;
      write.data_delay = $urandom % 3;
      read = read_request(REG_PT_BASE + 4 * (i % 3));
      read.address_delay = $urandom % 2;
      axi_wait(write, "random write");
      axi_wait(read, "random read");
    end
    reg_read(REG_PT_BASE + 4 * 14, data);
    axi.ready_percent = 100;
    case_end();

    case_begin("no-operation opcodes and empty commands");
    send(0, command_word(4'h0, 1, 16'hFFFF, 27'h123, 32'h5, 27'h7, 7'h7F, filler()));
    send(0, command_word(4'h5, 1, 16'h0010, 27'h123, 32'h5, 27'h7, 7'h7F, filler()));
    send(1, command_word(4'hF, 9, 16'h0001, 27'h123, 32'h5, 27'h7, 7'h7F, filler()));
    send(0, map_command(1, 50, 0));
    send(1, unmap_command(9, 51, 0));
    send(0, fence_command(1, retired(1)));
    send(1, fence_command(9, retired(9)));
    drain(2000, "no-operation commands");
    if (model.beats != 0)
      fail("empty commands wrote PTEs");
    reg_expect(REG_STATUS, {model.bad_opcodes != 0, 4'b0000}, 32'h1F, "STATUS after bad opcodes");
    case_end();

    case_begin("wrapping tiles, physical numbers and addresses");
    reg_write(REG_PT_BASE + 4 * 15, 32'h0FFF_FFFF);
    send(0, map_command(1, 27'h7FF_FFFC, 8));
    send(0, command_word(OP_MAP, 1, 4, 1000, 32'hFFFF_FFFE, 0, 7'h55, filler()));
    send(1, map_command(15, 508, 8));
    send(1, unmap_command(15, 510, 3));
    send(0, fence_command(1, retired(1)));
    send(1, fence_command(15, retired(15)));
    drain(2000, "wrapping commands");
    case_end();

    case_begin("merging into one line");
    reg_write(REG_PT_BASE + 4 * 13, base_of(12));
    send(0, map_command(2, 40, 2));
    send(0, map_command(2, 42, 6));
    send(0, map_command(2, 41, 1));
    send(0, unmap_command(2, 40, 1));
    send(0, map_command(12, 5, 1));
    send(0, map_command(13, 6, 1));
    send(0, map_command(12, 4, 1));
    send(1, map_command(11, 200, 5));
    send(1, map_command(11, 205, 2));
    send(1, unmap_command(11, 203, 2));
    send(0, fence_command(2, retired(2)));
    send(1, fence_command(11, retired(11)));
    drain(2000, "merging commands");
    reg_write(REG_PT_BASE + 4 * 13, base_of(13));
    case_end();

    // The empty MAP names another line, so it closes the line that the next MAP would join.
    case_begin("empty MAP into another line between two MAPs into one line");
    for (int queue = 0; queue < 2; queue++) begin
      int context_id;
      int mark;
      context_id = 6 + queue;
      reg_write(REG_CONTROL, 3'b110);
      mark = beat_log.size();
      send(queue, map_command(context_id, 4096, 1));
      send(queue, map_command(context_id, 4096 + 64, 0));
      send(queue, map_command(context_id, 4097, 1));
      send(queue, fence_command(context_id, retired(context_id)));
      wait_sent();
      reg_write(REG_CONTROL, 3'b111);
      wait_issued_fences(queue, 2000, "empty MAP between MAPs");
      if (beat_log.size() - mark != 2)
        fail($sformatf("queue %0d: MAPs around an empty MAP sent %0d beats, expected 2", queue,
                       beat_log.size() - mark));
      else if (beat_log[mark].address != beat_log[mark + 1].address || beat_log[mark].enables != 32'h0000_00FF ||
               beat_log[mark + 1].enables != 32'h0000_FF00)
        fail($sformatf("queue %0d: beats at 0x%09h and 0x%09h with enables %08h and %08h", queue,
                       beat_log[mark].address, beat_log[mark + 1].address, beat_log[mark].enables,
                       beat_log[mark + 1].enables));
    end
    case_end();

    // Command 2 names no line or another line, so the line of command 1 closes before command 3.
    case_begin("command completing at once after a MAP that ends inside a line");
    for (int variant = 0; variant < 8; variant++) begin
      int queue;
      bit empty_map;
      bit enable_later;
      int first;
      int mark;
      bit [127:0] long_map;
      bit [127:0] short_map;
      bit [34:0] address;
      bit [255:0] first_data;
      bit [255:0] second_data;
      beat_record_t found [$];
      string what;
      queue = variant % 2;
      empty_map = variant[1];
      enable_later = variant[2];
      first = 12288 + 64 * variant;
      what = $sformatf("queue %0d, bad opcode", queue);
      if (empty_map)
        what = $sformatf("queue %0d, empty MAP", queue);
      if (enable_later)
        what = {what, ", enabled after queueing"};

      // queue the commands back to back
      long_map = command_word(OP_MAP, 1, 19, first - 16, physical_next, 0, $urandom, filler());
      short_map = command_word(OP_MAP, 1, 4, first, physical_next + 32, 0, $urandom, filler());
      physical_next += 64;
      if (enable_later)
        reg_write(REG_CONTROL, 3'b110);
      mark = beat_log.size();
      send(queue, long_map);
      send(queue, empty_map ? map_command(1, first + 8, 0) : bad_command());
      send(queue, short_map);
      send(queue, fence_command(1, retired(1)));
      wait_sent();
      if (enable_later)
        reg_write(REG_CONTROL, 3'b111);
      wait_issued_fences(queue, 2000, what);

      // both beats to the low half of the line of the first tile
      address = model.pte_address(base_of(1), first) >> 5;
      for (int i = mark; i < beat_log.size(); i++)
        if (beat_log[i].address == address)
          found.push_back(beat_log[i]);
      first_data = 0;
      second_data = 0;
      for (int s = 0; s < 4; s++) begin
        if (s < 3)
          first_data[64*s +: 64] = map_pte(long_map, 16 + s);
        second_data[64*s +: 64] = map_pte(short_map, s);
      end
      $display("[%0d] %s: %0d beats at 0x%09h", cycle, what, found.size(), address);
      if (found.size() != 2)
        fail($sformatf("%s: %0d beats at 0x%09h, expected 2", what, found.size(), address));
      else if (found[0].enables != 32'h00FF_FFFF || found[0].data != first_data)
        fail($sformatf("%s: first beat at 0x%09h has enables %08h and data %064h, expected 00ffffff and %064h",
                       what, address, found[0].enables, found[0].data, first_data));
      else if (found[1].enables != 32'hFFFF_FFFF || found[1].data != second_data)
        fail($sformatf("%s: second beat at 0x%09h has enables %08h and data %064h, expected ffffffff and %064h",
                       what, address, found[1].enables, found[1].data, second_data));
    end
    case_end();

    case_begin("INVALIDATE with an empty range");
    send(1, invalidate_command(9, 500, 100, retired(9)));
    send(1, fence_command(9, retired(9)));
    drain(2000, "empty range");
    case_end();

    case_begin("retire counters and the modulo compare");
    for (int c = 0; c < LINKS; c++) begin
      links[c].retire_contexts = '{11};
      links[c].retire_percent = 100;
    end
    wait_cycles(10);
    foreach (links[c])
      links[c].retire_percent = 0;
    wait_cycles(4);
    reg_expect(REG_RETIRE_COUNT + 4 * 11, retired(11), 32'hFFFF, "sixteen links retiring at once");
    send(0, fence_command(11, retired(11) - 21));
    send(0, fence_command(11, retired(11) + 300));
    wait_sent();
    wait_fences(0, model.fences_issued[0] - 1, 400, "fence with a past target");
    for (int i = 0; i < 10; i++)
      reg_read(REG_FENCE_COUNT_GFX, data);
    reg_expect(REG_STATUS, 32'h1, 32'h3, "STATUS with a waiting fence");
    foreach (links[c])
      links[c].retire_percent = 100;
    wait_issued_fences(0, 400, "fence reached by retires");
    foreach (links[c])
      links[c].retire_percent = 0;
    wait_cycles(4);
    $display("[%0d] counting context 11 up to its wrap", cycle);
    foreach (links[c])
      links[c].retire_percent = 100;
    while (retired(11) < 16'hFFC0)
      @(tick);
    foreach (links[c])
      links[c].retire_percent = 0;
    wait_cycles(8);
    reg_expect(REG_RETIRE_COUNT + 4 * 11, retired(11), 32'hFFFF, "counter before the wrap");
    target = retired(11) + 16'h0060;
    send(1, fence_command(11, target));
    wait_sent();
    for (int i = 0; i < 6; i++)
      reg_read(REG_FENCE_COUNT_ASYNC, data);
    foreach (links[c])
      links[c].retire_percent = 100;
    wait_issued_fences(1, 8000, "fence across the counter wrap");
    foreach (links[c])
      links[c].retire_percent = 0;
    wait_cycles(8);
    reg_expect(REG_RETIRE_COUNT + 4 * 11, retired(11), 32'hFFFF, "counter after the wrap");
    reg_write(REG_RETIRE_CLEAR, 32'h0000_0800);
    wait_cycles(8);
    reg_expect(REG_RETIRE_COUNT + 4 * 11, 0, 32'hFFFF, "counter after RETIRE_CLEAR");
    reg_read(REG_RETIRE_COUNT + 4 * 12, data);
    case_end();

    case_begin("interrupt enables");
    reg_write(REG_FENCE_ACK_GFX, model.fences_seen[0]);
    reg_write(REG_FENCE_ACK_ASYNC, model.fences_seen[1]);
    reg_write(REG_CONTROL, 3'b011);
    send(1, fence_command(9, retired(9)));
    wait_issued_fences(1, 400, "async fence");
    wait_cycles(8);
    if (sampled_irq)
      fail("cfg_irq raised with IRQ_EN_ASYNC clear");
    reg_write(REG_CONTROL, 3'b101);
    wait_cycles(8);
    if (!sampled_irq)
      fail("cfg_irq not raised with IRQ_EN_ASYNC set and an unacknowledged fence");
    reg_write(REG_FENCE_ACK_ASYNC, model.fences_seen[1]);
    wait_cycles(8);
    if (sampled_irq) begin
      fail("cfg_irq high after the acknowledge");
      show_interrupt_state("after the acknowledge");
    end
    send(0, fence_command(1, retired(1)));
    wait_issued_fences(0, 400, "graphics fence");
    reg_write(REG_CONTROL, 3'b011);
    wait_cycles(8);
    if (!sampled_irq)
      fail("cfg_irq not raised with IRQ_EN_GFX set and an unacknowledged fence");
    reg_write(REG_FENCE_ACK_GFX, model.fences_seen[0]);
    wait_cycles(8);
    if (sampled_irq)
      fail("cfg_irq high after the graphics acknowledge");
    case_end();

    case_begin("core reset clears the fence counts and BAD_OPCODE");
    core_reset_pulse(6);
    wait_walk();
    reg_expect(REG_STATUS, 0, 32'h1F, "STATUS after core reset");
    reg_expect(REG_FENCE_COUNT_GFX, 0, 32'hFFFF, "FENCE_COUNT_GFX after core reset");
    reg_expect(REG_FENCE_COUNT_ASYNC, 0, 32'hFFFF, "FENCE_COUNT_ASYNC after core reset");
    reg_expect(REG_FENCE_ACK_GFX, model.fence_ack[0], 32'hFFFF, "FENCE_ACK_GFX kept by core reset");
    case_end();
  endtask


  // Random traffic with resets of each domain and the engine switched off and on
  task automatic test_stress();
    int choice;
    case_begin("random traffic with resets and engine switching");
    start_traffic(20, 25);
    write_mode = WRITE_BURSTS;
    command_gap_percent = 10;
    for (int round = 0; round < 6; round++) begin
      wait_cycles(900 + $urandom % 600);
      choice = $urandom % 3;
      if (choice == 0)
        $display("[%0d] stress round %0d: core reset", cycle, round);
      else if (choice == 1)
        $display("[%0d] stress round %0d: configuration reset", cycle, round);
      else
        $display("[%0d] stress round %0d: engine off and on", cycle, round);
      if (choice == 0) begin
        core_reset_pulse(2 + $urandom % 20);
        wait_walk();
      end
      else if (choice == 1) begin
        cfg_reset_pulse(2 + $urandom % 3);
        wait_cycles($urandom % 100);
        program_bases(3'b111);
      end
      else begin
        reg_write(REG_CONTROL, 3'b110);
        wait_cycles(100 + $urandom % 300);
        reg_write(REG_CONTROL, 3'b111);
      end
    end
    stop_traffic(8000, "stress traffic");
    write_mode = WRITE_HIGH;
    command_gap_percent = 0;
    case_end();
  endtask

  // Bad-opcode interrupt and STATUS clear

  localparam int ORDER_ADDRESS_FIRST = 0;
  localparam int ORDER_DATA_FIRST = 1;
  localparam int ORDER_TOGETHER = 2;

  // cycles from the cfg_clk edge that starts a write to the edge at which its response rises
  longint response_delay [3];
  bit offset_reached [3][5];

  function automatic bit [127:0] bad_command();
    bit [3:0] opcode;
    opcode = $urandom % 12;
    if (opcode != 0)
      opcode += 4;
    return command_word(opcode, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, filler());
  endfunction

  function automatic string order_name(int order);
    if (order == ORDER_ADDRESS_FIRST)
      return "address first";
    if (order == ORDER_DATA_FIRST)
      return "data first";
    return "address and data together";
  endfunction

  // Build a STATUS write whose address and data go out in the given order
  function automatic axi_request status_write(int order, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_request request;
    request = new(1, REG_STATUS, data, strobe);
    request.epoch = model.epoch;
    request.address_delay = (order == ORDER_DATA_FIRST) ? 2 : 0;
    request.data_delay = (order == ORDER_ADDRESS_FIRST) ? 2 : 0;
    return request;
  endfunction

  task automatic wait_until(longint when);
    if (cycle > when)
      fail($sformatf("step planned for cycle %0d reached at cycle %0d", when, cycle));
    while (cycle < when)
      @(tick);
  endtask

  // First cfg_clk edge at least some cycles ahead
  function automatic longint cfg_edge_ahead(int cycles);
    longint ahead;
    ahead = sampled_phase ? cycle : cycle + 1;
    while (ahead < cycle + cycles)
      ahead += 2;
    return ahead;
  endfunction

  // Take the steps of one case at their planned cycles, skipping those planned at -1.
  // Each step acts after the edge of its cycle, as the drivers do. The master keeps its
  // outputs for one more cfg_clk cycle when the configuration reset is asserted, as a
  // master reset with the block on the same edge would.
  task automatic run_plan(axi_request write, longint write_at, longint offer_at, longint cfg_reset_at,
                          longint core_reset_at);
    longint last;
    last = write_at;
    if (offer_at > last)
      last = offer_at;
    if (cfg_reset_at >= 0 && cfg_reset_at + 1 > last)
      last = cfg_reset_at + 1;
    if (core_reset_at > last)
      last = core_reset_at;
    if ((write_at >= 0 && write_at < cycle) || (offer_at >= 0 && offer_at < cycle) ||
        (cfg_reset_at >= 0 && cfg_reset_at < cycle) || (core_reset_at >= 0 && core_reset_at < cycle))
      fail($sformatf("case planned from a cycle before %0d", cycle));
    while (1) begin
      if (cycle == write_at)
        axi.write_queue.push_back(write);
      if (cycle == offer_at)
        send($urandom % 2, bad_command());
      if (cycle == cfg_reset_at) begin
        cfg_rst_request = 0;
        axi.drive_in_reset = 1;
      end
      if (cycle == cfg_reset_at + 1)
        axi.drive_in_reset = 0;
      if (cycle == core_reset_at)
        rst_request = 0;
      if (cycle >= last)
        break;
      @(tick);
    end
  endtask

  // Let the last command dispatch, so that the model can place the next one
  task automatic wait_dispatch_idle();
    wait_cycles(DISPATCH_LATENCY);
    if (!model.dispatch_predictable())
      fail("queues not idle, so the model cannot place a dispatch");
  endtask

  // Bring BAD_OPCODE to a value with a bad opcode or a clear
  task automatic set_bad_opcode(bit value);
    wait_dispatch_idle();
    if (model.bad_opcode_after(cycle) == value)
      return;
    if (value) begin
      send($urandom % 2, bad_command());
      wait_sent();
      wait_cycles(DISPATCH_LATENCY + 1);
    end
    else
      reg_write(REG_STATUS, 32'h0000_0010);
  endtask

  task automatic expect_bad_opcode(string what);
    bit [31:0] data;
    bit expected;
    expected = model.bad_opcode_after(cycle);
    reg_read(REG_STATUS, data);
    if (data[4] != expected)
      fail($sformatf("%s: STATUS.BAD_OPCODE reads %0b, expected %0b", what, data[4], expected));
  endtask

  function automatic void expect_interrupt(bit value, string what);
    if (sampled_irq != value)
      fail($sformatf("%s: cfg_irq %0b, expected %0b", what, sampled_irq, value));
  endfunction

  // Check cfg_irq as registered at the write's response edge and at the next cfg_clk edge
  task automatic expect_interrupt_step(axi_request request, bit at_response, bit later, string what);
    if (request.response_cycle < 0) begin
      fail($sformatf("%s: no response", what));
      return;
    end
    wait_until(request.response_cycle + 2);
    expect_interrupt(at_response, {what, ", at the response edge"});
    wait_until(request.response_cycle + 3);
    expect_interrupt(later, {what, ", one cfg_clk edge later"});
  endtask

  task automatic write_expect_step(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit at_response,
                                   bit later, string what);
    axi_request request;
    request = write_request(address, data, strobe);
    axi_wait(request, what);
    if (request.response != RESP_OKAY)
      fail($sformatf("%s: response %0d", what, request.response));
    expect_interrupt_step(request, at_response, later, what);
  endtask

  // Measure when the response of a write rises, so that each case can be placed
  task automatic measure_response_delay();
    axi_request request;
    longint start;
    longint taken;
    for (int order = 0; order < 3; order++) begin
      start = cfg_edge_ahead(2);
      request = status_write(order, 32'h0000_0000);
      run_plan(request, start, -1, -1, -1);
      axi_wait(request, "STATUS write");
      taken = request.address_cycle > request.data_cycle ? request.address_cycle : request.data_cycle;
      response_delay[order] = request.response_cycle - start;
      if (order == 0)
        model.write_latency = request.response_cycle - taken;
      else if (request.response_cycle - taken != model.write_latency)
        fail("response delay depends on the order of write address and data");
      $display("[%0d] %s from cycle %0d: address taken at %0d, data at %0d, response at %0d", cycle,
               order_name(order), start, request.address_cycle, request.data_cycle, request.response_cycle);
    end
  endtask

  // Set BAD_OPCODE, then build a clear and find the cfg_clk edges at which it will start
  // and at which its response will rise
  task automatic prepare_clear(int order, bit starting, output axi_request request, output longint start,
                               output longint clear_edge);
    set_bad_opcode(starting);
    start = cfg_edge_ahead(DISPATCH_LATENCY + 4);
    clear_edge = start + response_delay[order];
    request = status_write(order, 32'h0000_0010);
  endtask

  // Clear BAD_OPCODE with a bad opcode dispatched a number of cycles from the clear's edge
  task automatic clear_near_dispatch(int order, int offset, bit starting);
    axi_request request;
    longint start;
    longint clear_edge;
    longint dispatch;
    prepare_clear(order, starting, request, start, clear_edge);
    run_plan(request, start, clear_edge + offset - DISPATCH_LATENCY - 1, -1, -1);
    axi_wait(request, "STATUS clear");
    wait_cycles(DISPATCH_LATENCY + 2);
    dispatch = model.last_bad_dispatch;
    $display("[%0d] BAD_OPCODE %0b, clear at %0d, bad opcode dispatched at %0d: expected %0b", cycle, starting,
             request.response_cycle, dispatch, model.bad_opcode_after(cycle));
    if (dispatch < 0 || request.response_cycle < 0)
      fail("clear or dispatch not placed");
    else if (dispatch - request.response_cycle >= -2 && dispatch - request.response_cycle <= 2)
      offset_reached[order][dispatch - request.response_cycle + 2] = 1;
    expect_bad_opcode($sformatf("dispatch %0d cycles from the clear", dispatch - request.response_cycle));
  endtask

  // Put the first edge of a configuration reset some cycles from the edge at which a
  // clear would complete, then offer a CONTROL write and a STATUS read in the first
  // cycle after the reset. A bad opcode is dispatched at the given offset, if any.
  task automatic cfg_reset_near_clear(int order, int reset_offset, bit starting, bit dispatched, int offset);
    axi_request request;
    axi_request read;
    axi_request enable;
    longint start;
    longint clear_edge;
    prepare_clear(order, starting, request, start, clear_edge);
    run_plan(request, start, dispatched ? clear_edge + offset - DISPATCH_LATENCY - 1 : -1,
             clear_edge + reset_offset - 2, -1);

    // hold the reset for three cfg_clk edges
    wait_until(clear_edge + reset_offset + 4);
    cfg_rst_request = 1;
    read = read_request(REG_STATUS);
    enable = write_request(REG_CONTROL, 32'h9);
    axi_wait(read, "STATUS after configuration reset");
    axi_wait(enable, "CONTROL after configuration reset");
    if (!request.aborted || request.response_cycle >= 0)
      fail($sformatf("clear cut by configuration reset answered at cycle %0d", request.response_cycle));
    $display("[%0d] %s, BAD_OPCODE %0b, reset from %0d, clear due at %0d, dispatch at %0d: expected %0b, read %0b",
             cycle, order_name(order), starting, clear_edge + reset_offset, clear_edge,
             dispatched ? model.last_bad_dispatch : -1, model.bad_opcode_after(cycle), read.read_data[4]);
    if (read.read_data[4] != model.bad_opcode_after(cycle))
      fail("STATUS.BAD_OPCODE after a clear cut by configuration reset");
    expect_interrupt_step(enable, 0, model.bad_opcode_after(cycle),
                          "IRQ_EN_BAD_OPCODE set after configuration reset");
  endtask

  // Start a clear at write_at, assert the core reset at reset_at for some cycles, and
  // offer a bad opcode a number of cycles after the release, or none when negative.
  task automatic core_reset_near_clear(axi_request request, longint write_at, longint reset_at, int length,
                                       int offer_delay);
    longint released;
    run_plan(request, write_at, -1, -1, reset_at);
    wait_until(reset_at + length);
    rst_request = 1;
    released = cycle;
    if (offer_delay >= 0) begin
      wait_cycles(offer_delay);
      send($urandom % 2, bad_command());
    end
    axi_wait(request, "clear across core reset");
    wait_sent();
    wait_cycles(DISPATCH_LATENCY + 2);
    $display("[%0d] reset from %0d to %0d, clear at %0d, dispatch at %0d: expected %0b", cycle, reset_at + 1,
             released, request.response_cycle, offer_delay >= 0 ? model.last_bad_dispatch : -1,
             model.bad_opcode_after(cycle));
    expect_bad_opcode("clear across core reset");
    wait_walk();
  endtask

  task automatic test_bad_opcode();
    axi_request request;
    axi_request read;
    longint start;
    longint clear_edge;
    longint released;
    int offer_delays [5] = '{-1, 0, 3, 4, 5};

    if (!model.release_1_1) begin
      fail("test bad_opcode needs +release=1.1");
      return;
    end

    case_begin("IRQ_EN_BAD_OPCODE read, write and strobes");
    reg_expect(REG_CONTROL, 32'h7, 32'hFFFF_FFFF, "CONTROL after programming");
    reg_write(REG_CONTROL, 32'hFFFF_FFFF);
    reg_expect(REG_CONTROL, 32'hF, 32'hFFFF_FFFF, "CONTROL with every bit written");
    reg_write(REG_CONTROL, 32'h0000_0000, 4'b1110);
    reg_expect(REG_CONTROL, 32'hF, 32'hFFFF_FFFF, "CONTROL after a write without strobe 0");
    reg_write(REG_CONTROL, 32'h0000_0007, 4'b0001);
    reg_expect(REG_CONTROL, 32'h7, 32'hFFFF_FFFF, "CONTROL with IRQ_EN_BAD_OPCODE cleared");
    reg_expect(REG_STATUS, 0, 32'h1F, "STATUS before any bad opcode");
    measure_response_delay();
    case_end();

    case_begin("IRQ_EN_BAD_OPCODE on and off beside the fence terms");
    set_bad_opcode(1);
    expect_bad_opcode("bad opcode dispatched");
    expect_interrupt(0, "IRQ_EN_BAD_OPCODE clear");
    write_expect_step(REG_CONTROL, 32'hF, 4'hF, 0, 1, "IRQ_EN_BAD_OPCODE set");
    write_expect_step(REG_CONTROL, 32'h7, 4'hF, 1, 0, "IRQ_EN_BAD_OPCODE cleared");
    reg_write(REG_CONTROL, 32'hF);
    send(0, fence_command(2, retired(2)));
    wait_issued_fences(0, 400, "graphics fence");
    wait_cycles(4);
    expect_interrupt(1, "graphics fence and bad opcode");
    write_expect_step(REG_STATUS, 32'h10, 4'hF, 1, 1, "clear with a graphics fence not acknowledged");
    write_expect_step(REG_FENCE_ACK_GFX, model.fences_seen[0], 4'hF, 1, 0, "graphics fence acknowledged");
    set_bad_opcode(1);
    send(1, fence_command(9, retired(9)));
    wait_issued_fences(1, 400, "async fence");
    wait_cycles(4);
    write_expect_step(REG_FENCE_ACK_ASYNC, model.fences_seen[1], 4'hF, 1, 1,
                      "async fence acknowledged with BAD_OPCODE set");
    write_expect_step(REG_STATUS, 32'h10, 4'hF, 1, 0, "clear with every fence acknowledged");
    case_end();

    case_begin("STATUS writes without strobe 0 or bit 4, then the clear");
    reg_write(REG_CONTROL, 32'h9);
    set_bad_opcode(1);
    wait_cycles(4);
    write_expect_step(REG_STATUS, 32'hFFFF_FFFF, 4'b1110, 1, 1, "write without strobe 0");
    expect_bad_opcode("write without strobe 0");
    write_expect_step(REG_STATUS, 32'hFFFF_FFEF, 4'b1111, 1, 1, "write of bit 4 as 0");
    expect_bad_opcode("write of bit 4 as 0");
    write_expect_step(REG_STATUS, 32'h0000_0010, 4'b0001, 1, 0, "clear with strobe 0 alone");
    expect_bad_opcode("after the clear");
    case_end();

    // Each clear meets a bad opcode dispatched from two cycles before its edge to two after.
    for (int order = 0; order < 3; order++) begin
      case_begin($sformatf("clear against a bad opcode, %s", order_name(order)));
      reg_write(REG_CONTROL, 32'h9);
      for (int starting = 0; starting < 2; starting++)
        for (int offset = -2; offset <= 2; offset++)
          clear_near_dispatch(order, offset, starting);
      for (int offset = -2; offset <= 2; offset++)
        if (!offset_reached[order][offset + 2])
          fail($sformatf("no bad opcode dispatched %0d cycles from a clear", offset));
      case_end();
    end

    case_begin("configuration reset keeps BAD_OPCODE, access in the first cycle after it");
    reg_write(REG_CONTROL, 32'h9);
    set_bad_opcode(1);
    wait_cycles(4);
    expect_interrupt(1, "before configuration reset");
    cfg_reset_pulse(3);
    read = read_request(REG_STATUS);
    request = write_request(REG_CONTROL, 32'h9);
    axi_wait(read, "STATUS in the first cycle after configuration reset");
    axi_wait(request, "CONTROL in the first cycle after configuration reset");
    $display("[%0d] first accesses taken at cycles %0d and %0d", cycle, read.address_cycle, request.address_cycle);
    if (!read.read_data[4])
      fail("configuration reset cleared BAD_OPCODE");
    expect_interrupt_step(request, 0, 1, "IRQ_EN_BAD_OPCODE set after configuration reset");
    write_expect_step(REG_STATUS, 32'h10, 4'hF, 1, 0, "clear after configuration reset");
    case_end();

    for (int order = 0; order < 3; order++) begin
      case_begin($sformatf("configuration reset at the edge of the clear, %s", order_name(order)));
      reg_write(REG_CONTROL, 32'h9);
      cfg_reset_near_clear(order, 0, 1, 0, 0);
      cfg_reset_near_clear(order, -2, 1, 0, 0);
      if (order == ORDER_ADDRESS_FIRST)
        cfg_reset_near_clear(order, -4, 1, 0, 0);
      if (order == ORDER_TOGETHER) begin
        cfg_reset_near_clear(order, 0, 0, 1, -1);
        cfg_reset_near_clear(order, 0, 0, 1, 0);
        cfg_reset_near_clear(order, 2, 1, 0, 0);
        cfg_reset_near_clear(order, 2, 0, 1, 1);
      end
      case_end();
    end

    case_begin("core reset clears BAD_OPCODE, accesses in the first cycle after it");
    reg_write(REG_CONTROL, 32'h9);
    set_bad_opcode(1);
    wait_cycles(4);
    expect_interrupt(1, "before core reset");
    rst_request = 0;
    wait_cycles(8);
    expect_interrupt(1, "cfg_irq held in core reset");
    rst_request = 1;
    wait_cycles(4);
    expect_interrupt(0, "cfg_irq after core reset");
    expect_bad_opcode("after core reset");
    wait_walk();
    rst_request = 0;
    wait_cycles(6);
    rst_request = 1;
    released = cycle;
    send($urandom % 2, bad_command());
    request = write_request(REG_STATUS, 32'h10);
    axi_wait(request, "clear at the first cfg_clk edge after core reset");
    wait_cycles(DISPATCH_LATENCY + 2);
    $display("[%0d] released at %0d, bad opcode taken at %0d and dispatched at %0d, clear at %0d", cycle, released,
             command_taken_cycle[0] > command_taken_cycle[1] ? command_taken_cycle[0] : command_taken_cycle[1],
             model.last_bad_dispatch, request.response_cycle);
    expect_bad_opcode("bad opcode and clear in the first cycles after core reset");
    wait_walk();
    case_end();

    // The first reset falls after the write address is taken, and the second before the
    // write is offered. The data follows after the release, so bad opcodes can be
    // dispatched before the clear.
    for (int written_in_reset = 0; written_in_reset < 2; written_in_reset++) begin
      case_begin(written_in_reset ? "clear written in core reset" :
                 "core reset while a clear waits for its response");
      reg_write(REG_CONTROL, 32'h9);
      foreach (offer_delays[i]) begin
        set_bad_opcode(1);
        start = cfg_edge_ahead(DISPATCH_LATENCY + 4);
        request = status_write(i == 0 ? ORDER_TOGETHER : ORDER_ADDRESS_FIRST, 32'h0000_0010);
        if (written_in_reset)
          core_reset_near_clear(request, start + 4, start, 10, offer_delays[i]);
        else begin
          if (i > 0)
            request.data_delay = 4;
          core_reset_near_clear(request, start, start + 2, 10, offer_delays[i]);
        end
      end
      case_end();
    end

    case_begin("core reset after the clear");
    reg_write(REG_CONTROL, 32'h9);
    prepare_clear(ORDER_TOGETHER, 0, request, start, clear_edge);
    run_plan(request, start, clear_edge - DISPATCH_LATENCY, -1, clear_edge + 4);
    wait_cycles(8);
    expect_interrupt(1, "cfg_irq held in core reset after the clear");
    rst_request = 1;
    wait_cycles(4);
    expect_interrupt(0, "cfg_irq after core reset");
    expect_bad_opcode("core reset after the clear");
    wait_walk();
    case_end();

    program_bases(3'b111);
  endtask

  // Range bounds of every lane

  localparam bit [26:0] TILE_LAST = 27'h7FF_FFFF;
  localparam bit [26:0] TILE_HALF = 27'h400_0000;
  localparam int BOUND_KINDS = 12;
  localparam int BOUND_ERRORS_SHOWN = 8;

  typedef struct {
    bit [3:0] context_id;
    bit [26:0] lower;
    bit [26:0] upper;
  } bound_range_t;

  // engine copy of the tags, as the reports taken so far leave it
  bit stored_valid [LINKS][ENTRIES];
  bit [30:0] stored_tag [LINKS][ENTRIES];
  longint bound_entries_compared = 0;

  function automatic string range_text(bound_range_t range);
    return $sformatf("context %0d tiles 0x%07h..0x%07h", range.context_id, range.lower, range.upper);
  endfunction

  // Tag that one kind of entry holds for a range, or 0 where the kind has no tile
  // Far tiles sit 2^26 from the bound where they can, so a compare that drops or
  // signs the top tile bit sees the bound's own low bits.
  function automatic bit bound_tag(bound_range_t range, int kind, output bit evict, output bit [30:0] tag);
    bit [3:0] context_id;
    bit [26:0] tile;
    context_id = range.context_id;
    evict = 0;
    case (kind)
      0: tile = range.lower;
      1: tile = range.upper;
      2: tile = range.lower + (range.upper - range.lower) / 2;
      3: begin
        if (range.lower == 0)
          return 0;
        tile = range.lower - 1;
      end
      4: begin
        if (range.upper == TILE_LAST)
          return 0;
        tile = range.upper + 1;
      end
      5: begin
        if (range.lower >= TILE_HALF)
          tile = range.lower - TILE_HALF;
        else if (range.lower >= 4)
          tile = range.lower / 2;
        else
          return 0;
      end
      6: begin
        if (range.upper < TILE_HALF)
          tile = range.upper + TILE_HALF;
        else if (range.upper <= TILE_LAST - 4)
          tile = range.upper + (TILE_LAST - range.upper) / 2 + 1;
        else
          return 0;
      end
      7: begin
        context_id ^= 4'h1;
        tile = range.lower;
      end
      8: begin
        context_id ^= 4'h2;
        tile = range.upper;
      end
      9: begin
        context_id ^= 4'h4;
        tile = range.lower + (range.upper - range.lower) / 2;
      end
      10: begin
        context_id ^= 4'h8;
        tile = range.lower;
      end
      default: begin
        evict = 1;
        tile = range.upper;
      end
    endcase
    tag = {context_id, tile};
    return 1;
  endfunction

  // Fill every lane with each kind of entry of each range, one row per kind
  // Row k of lane 8*b + s is entry {k[3:0], s} of link 4*k[5:4] + b. The rows turn
  // by five for each lane, so a kind lands on a different row and link in each lane.
  task automatic bounds_fill(bound_range_t ranges [$]);
    int reports;
    reports = 0;
    for (int c = 0; c < LINKS; c++)
      for (int e = 0; e < ENTRIES; e++) begin
        stored_valid[c][e] = 0;
        stored_tag[c][e] = 0;
      end

    // script the fills and evicts
    for (int lane = 0; lane < 32; lane++)
      foreach (ranges[p])
        for (int kind = 0; kind < BOUND_KINDS; kind++) begin
          int row;
          int link;
          int entry;
          bit evict;
          bit [30:0] tag;
          report_t report;
          if (!bound_tag(ranges[p], kind, evict, tag))
            continue;
          row = (BOUND_KINDS * p + kind + 5 * lane) % 64;
          link = 4 * (row / 16) + lane / 8;
          entry = 8 * (row % 16) + lane % 8;
          links[link].script_fill(entry, tag[30:27], tag[26:0]);
          reports++;
          if (evict) begin
            report.entry = entry;
            report.evict = 1;
            report.tag = 0;
            report.delay = 0;
            links[link].scripted.push_back(report);
            reports++;
          end
          stored_valid[link][entry] = !evict;
          stored_tag[link][entry] = tag;
        end

    // A quiet engine sends no invalidate while it only takes reports.
    invalidate_log.delete();
    wait_reports(8000);
    wait_cycles(20);
    foreach (invalidate_log[i])
      if (i < BOUND_ERRORS_SHOWN)
        fail($sformatf("invalidate on link %0d, group %0d, mask %02h with no pass", invalidate_log[i].link,
                       invalidate_log[i].group, invalidate_log[i].mask));
    $display("[%0d] bounds: %0d reports taken into all 32 lanes", cycle, reports);
  endtask

  // One INVALIDATE and FENCE, then the invalidates seen against the stored tags
  task automatic bounds_pass(int queue, bound_range_t range);
    bit seen [LINKS][ENTRIES];
    bit [15:0] groups [LINKS];
    longint start;
    int expected;
    int invalidated;
    int mismatches;

    // run the pass
    foreach (groups[c])
      groups[c] = 0;
    for (int c = 0; c < LINKS; c++)
      for (int e = 0; e < ENTRIES; e++)
        seen[c][e] = 0;
    invalidate_log.delete();
    start = cycle;
    send(queue, invalidate_command(range.context_id, range.lower, range.upper, retired(range.context_id)));
    send(queue, fence_command(range.context_id, retired(range.context_id)));
    wait_issued_fences(queue, 2000, "bounds pass");

    // gather the slots invalidated
    foreach (invalidate_log[i]) begin
      int link;
      bit [3:0] group;
      link = invalidate_log[i].link;
      group = invalidate_log[i].group;
      if (groups[link][group])
        fail($sformatf("link %0d took two invalidates of group %0d in one pass of %s", link, group,
                       range_text(range)));
      groups[link][group] = 1;
      for (int s = 0; s < 8; s++)
        if (invalidate_log[i].mask[s])
          seen[link][{group, s[2:0]}] = 1;
    end

    // compare every entry
    expected = 0;
    invalidated = 0;
    mismatches = 0;
    for (int c = 0; c < LINKS; c++)
      for (int e = 0; e < ENTRIES; e++) begin
        bit hit;
        bit [30:0] tag;
        tag = stored_tag[c][e];
        hit = stored_valid[c][e] && tag[30:27] == range.context_id && tag[26:0] >= range.lower &&
              tag[26:0] <= range.upper;
        expected += hit;
        invalidated += seen[c][e];
        if (hit != seen[c][e]) begin
          string outcome;
          if (hit)
            outcome = "not invalidated";
          else
            outcome = "invalidated";
          mismatches++;
          if (mismatches <= BOUND_ERRORS_SHOWN)
            fail($sformatf("link %0d entry %0d (lane %0d, valid %0b, context %0d, tile 0x%07h) %s in the pass of %s",
                           c, e, 8 * (c % 4) + e % 8, stored_valid[c][e], tag[30:27], tag[26:0], outcome,
                           range_text(range)));
        end
      end
    bound_entries_compared += LINKS * ENTRIES;
    if (mismatches > BOUND_ERRORS_SHOWN)
      fail($sformatf("%0d entries wrong in all in the pass of %s", mismatches, range_text(range)));
    $display("[%0d] bounds: queue %0d, %s: %0d hits expected, %0d slots invalidated, pass and fence in %0d cycles",
             cycle, queue, range_text(range), expected, invalidated, cycle - start);

    // Refetch what the pass dropped, so the caches and the engine copy agree again.
    for (int c = 0; c < LINKS; c++)
      for (int e = 0; e < ENTRIES; e++)
        if (seen[c][e] && stored_valid[c][e])
          links[c].script_fill(e, stored_tag[c][e][30:27], stored_tag[c][e][26:0]);
    wait_reports(2000);
  endtask

  task automatic test_bounds();
    bound_range_t ranges [$];
    bound_range_t passes [$];
    bound_range_t range;
    longint resets;

    // ranges of odd and even contexts at the ends of the tile field
    ranges = '{'{4'd5, TILE_HALF - 2, TILE_HALF + 1},
               '{4'd10, TILE_LAST - 3, TILE_LAST},
               '{4'd3, 27'd0, 27'd6},
               '{4'd12, 27'h001_2345, 27'h001_2345},
               '{4'd9, 27'h0AB_CDEF, 27'h5FE_DCBA}};

    // the same ranges, then an empty one and the whole tile field
    passes = ranges;
    passes.push_back('{4'd5, TILE_HALF + 1, TILE_HALF - 2});
    passes.push_back('{4'd10, 27'd0, TILE_LAST});

    case_begin("bound fills in every lane");
    quiet_links();
    wait_reports();
    log_invalidates = 1;
    bounds_fill(ranges);
    resets = core_resets;
    case_end();

    foreach (passes[i]) begin
      range = passes[i];
      case_begin($sformatf("bounds of %s", range_text(range)));

      // A failed case ends in both resets, which empty the engine copy.
      if (core_resets != resets) begin
        $display("[%0d] bounds: filling again after the resets", cycle);
        bounds_fill(ranges);
        resets = core_resets;
      end
      bounds_pass(i % 2, range);
      case_end();
    end
    log_invalidates = 0;
    $display("[%0d] bounds: %0d entries compared over %0d passes", cycle, bound_entries_compared, passes.size());
  endtask

  // Run

  initial begin : main
    bit [31:0] data;
    model = new();
    axi = new();
    foreach (links[c])
      links[c] = new(c, model);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed))
      ;
    if (!$value$plusargs("release=%s", release_name))
      release_name = "1.0";
    if (release_name != "1.0" && release_name != "1.1")
      fail($sformatf("unknown release %s", release_name));
    model.release_1_1 = release_name == "1.1";
    void'($urandom(seed));
    $display("[0] test %s, seed %0d, release %s", test_name, seed, release_name);

    // power up
    power_up();
    $display("[%0d] core and configuration resets released", cycle);
    if (test_name != "registers") begin
      wait_walk();
      program_engine(3'b111);
    end
    $display("[%0d] engine enabled", cycle);

    case (test_name)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "config_reset": test_config_reset();
      "backpressure": test_backpressure();
      "reports": test_reports();
      "fences": test_fences();
      "registers": test_registers();
      "stress": test_stress();
      "bad_opcode": test_bad_opcode();
      "bounds": test_bounds();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // final checks
    case_begin("final state");
    drain(4000, "final drain");
    wait_reports();
    wait_cycles(20);
    model.final_check();
    case_end();
    $display("[%0d] %0d commands, %0d beats, %0d PTEs, %0d invalidates, %0d core resets, %0d configuration resets",
             cycle, commands_accepted, model.beats, model.ptes_written, invalidates_seen, core_resets, cfg_resets);
    if (total_errors() == 0 && cases_failed == 0)
      $display("BENCH PASS");
    else begin
      foreach (failed_cases[i])
        $display("failed case: %s", failed_cases[i]);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
