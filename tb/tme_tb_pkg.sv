// Texture cache and AXI4-Lite master models

package tme_tb_pkg;

  import tme_model_pkg::*;

  typedef struct {
    int entry;
    bit evict;
    bit [30:0] tag;
    int delay;
  } report_t;

  // One texture cache and its link
  class texture_link;

    int link;
    tme_model model;

    // random traffic
    int fill_percent;
    int evict_percent;
    int retire_percent;
    int fill_contexts [$];
    int retire_contexts [$];
    int tile_low;
    int tile_span;
    int entry_low;
    int entry_span;

    // scripted traffic goes ahead of random reports
    report_t scripted [$];
    int scripted_accepted;
    longint scripted_cycle;
    int retire_requests [$];
    int retire_after_script;

    // port state
    bit report_valid;
    bit report_evict;
    bit [6:0] report_entry;
    bit [30:0] report_tag;
    bit report_is_scripted;
    bit retire_valid;
    bit [3:0] retire_context;
    int reports_accepted;

    function new(int link, tme_model model);
      this.link = link;
      this.model = model;
      fill_percent = 0;
      evict_percent = 25;
      retire_percent = 0;
      tile_low = 0;
      tile_span = 512;
      entry_low = 0;
      entry_span = ENTRIES;
      scripted_accepted = 0;
      scripted_cycle = -1;
      retire_after_script = -1;
      report_valid = 0;
      report_evict = 0;
      report_entry = 0;
      report_tag = 0;
      report_is_scripted = 0;
      retire_valid = 0;
      retire_context = 0;
      reports_accepted = 0;
    endfunction

    function void quiet();
      fill_percent = 0;
      retire_percent = 0;
    endfunction

    function void script_fill(int entry, bit [3:0] context_id, bit [26:0] tile, int delay = 0);
      report_t report;
      report.entry = entry;
      report.evict = 0;
      report.tag = {context_id, tile};
      report.delay = delay;
      scripted.push_back(report);
    endfunction

    function bit idle();
      return !report_valid && scripted.size() == 0;
    endfunction

    // Pick the next report and retire after a clock edge
    function void drive();
      report_t report;

      // start a report
      if (!report_valid) begin
        if (scripted.size() > 0) begin
          if (scripted[0].delay > 0)
            scripted[0].delay--;
          else begin
            report = scripted.pop_front();
            start_report(report.entry, report.evict, report.tag);
            report_is_scripted = 1;
          end
        end
        else if (fill_percent > 0 && ($urandom % 100) < fill_percent) begin
          report.entry = entry_low + ($urandom % entry_span);
          report.evict = model.cache_valid[link][report.entry] && ($urandom % 100) < evict_percent;
          report.tag[30:27] = fill_contexts[$urandom % fill_contexts.size()];
          report.tag[26:0] = tile_low + ($urandom % tile_span);
          start_report(report.entry, report.evict, report.tag);
          report_is_scripted = 0;
        end
      end

      // retire a sample
      retire_valid = 0;
      if (retire_requests.size() > 0) begin
        retire_valid = 1;
        retire_context = retire_requests.pop_front();
      end
      else if (retire_percent > 0 && retire_contexts.size() > 0 && ($urandom % 100) < retire_percent) begin
        retire_context = retire_contexts[$urandom % retire_contexts.size()];
        retire_valid = 1;

        // A sample retires only after the fill that it used has been reported.
        if (report_valid && !report_evict && report_tag[30:27] == retire_context)
          retire_valid = 0;
      end
    endfunction

    function void start_report(int entry, bit evict, bit [30:0] tag);
      report_valid = 1;
      report_evict = evict;
      report_entry = entry;
      report_tag = evict ? {$urandom} : tag;
      if (evict)
        model.cache_evict(link, entry);
      else
        model.cache_fill(link, entry, tag);
    endfunction

    function void accepted(longint cycle);
      model.report_accepted(link, report_entry, report_evict, report_tag);
      report_valid = 0;
      reports_accepted++;
      if (report_is_scripted) begin
        scripted_accepted++;
        scripted_cycle = cycle;
        if (retire_after_script >= 0) begin
          retire_requests.push_back(retire_after_script);
          retire_after_script = -1;
        end
      end
    endfunction

  endclass

  class axi_request;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int address_delay;
    int data_delay;
    bit hold_data;
    bit quiet;
    bit done;
    bit aborted;
    bit [1:0] response;
    bit [31:0] read_data;
    longint address_cycle;
    longint data_cycle;
    longint response_cycle;
    longint done_cycle;
    int epoch;

    function new(bit write, bit [11:0] address, bit [31:0] data = 0, bit [3:0] strobe = 4'hF);
      this.write = write;
      this.address = address;
      this.data = data;
      this.strobe = strobe;
      address_delay = 0;
      data_delay = 0;
      hold_data = 0;
      quiet = 0;
      done = 0;
      aborted = 0;
      response = 0;
      read_data = 0;
      address_cycle = -1;
      data_cycle = -1;
      response_cycle = -1;
      done_cycle = -1;
      epoch = 0;
    endfunction
  endclass

  // AXI4-Lite master that acts only on cfg_clk edges (clk with cfg_phase high)
  class axi_master;

    axi_request write_queue [$];
    axi_request read_queue [$];
    axi_request write_active;
    axi_request read_active;
    axi_request finished [$];
    axi_request answered [$];
    axi_request dropped [$];
    bit address_sent;
    bit data_sent;
    bit read_sent;
    int address_wait;
    int data_wait;
    int read_wait;
    bit hold_response;
    bit hold_read_data;
    int ready_percent;
    bit drive_in_reset;
    int errors;
    longint cycle;
    longint previous_edge;

    // outputs
    bit awvalid;
    bit [11:0] awaddr;
    bit wvalid;
    bit [31:0] wdata;
    bit [3:0] wstrb;
    bit bready;
    bit arvalid;
    bit [11:0] araddr;
    bit rready;

    // slave outputs at the previous edge
    bit reset_seen;
    bit last_bvalid;
    bit last_bready;
    bit [1:0] last_bresp;
    bit last_rvalid;
    bit last_rready;
    bit [31:0] last_rdata;
    bit [1:0] last_rresp;

    function new();
      write_active = null;
      read_active = null;
      address_sent = 0;
      data_sent = 0;
      read_sent = 0;
      address_wait = 0;
      data_wait = 0;
      read_wait = 0;
      hold_response = 0;
      hold_read_data = 0;
      ready_percent = 100;
      drive_in_reset = 0;
      errors = 0;
      cycle = 0;
      previous_edge = 0;
      awvalid = 0;
      awaddr = 0;
      wvalid = 0;
      wdata = 0;
      wstrb = 0;
      bready = 0;
      arvalid = 0;
      araddr = 0;
      rready = 0;
      reset_seen = 0;
      last_bvalid = 0;
      last_bready = 0;
      last_bresp = 0;
      last_rvalid = 0;
      last_rready = 0;
      last_rdata = 0;
      last_rresp = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 20)
        $display("ERROR: cycle %0d: AXI: %s", cycle, message);
    endfunction

    function bit idle();
      return write_active == null && read_active == null && write_queue.size() == 0 &&
             read_queue.size() == 0;
    endfunction

    function void abort();
      if (write_active != null && !drive_in_reset) begin
        write_active.aborted = 1;
        write_active.done = 1;
        dropped.push_back(write_active);
        write_active = null;
      end
      if (read_active != null && !drive_in_reset) begin
        read_active.aborted = 1;
        read_active.done = 1;
        read_active = null;
      end
    endfunction

    // Sample the slave at a cfg_clk edge
    function void sample(longint now, bit in_reset, bit awready, bit wready, bit bvalid, bit [1:0] bresp,
                         bit arready, bit rvalid, bit [31:0] rdata, bit [1:0] rresp);
      previous_edge = cycle;
      cycle = now;

      // hold everything in reset
      if (in_reset) begin
        if (reset_seen && (awready || wready || arready || bvalid || rvalid))
          fail($sformatf("slave outputs active in configuration reset (awready %0b wready %0b arready %0b bvalid %0b rvalid %0b)",
                         awready, wready, arready, bvalid, rvalid));
        reset_seen = 1;
        abort();
        last_bvalid = 0;
        last_rvalid = 0;
        return;
      end
      reset_seen = 0;

      // check that responses hold until taken
      if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp))
        fail("write response changed before it was taken");
      if (last_rvalid && !last_rready && (!rvalid || rdata != last_rdata || rresp != last_rresp))
        fail("read data changed before it was taken");
      last_bvalid = bvalid;
      last_bready = bready;
      last_bresp = bresp;
      last_rvalid = rvalid;
      last_rready = rready;
      last_rdata = rdata;
      last_rresp = rresp;

      // note the response, which rose at the previous cfg_clk edge
      if (bvalid && write_active != null)
        if (write_active.response_cycle < 0) begin
          write_active.response_cycle = previous_edge;
          answered.push_back(write_active);
        end

      // write channel
      if (bvalid && (write_active == null || !address_sent || !data_sent))
        fail("write response without a complete write");
      else if (bvalid && bready) begin
        write_active.response = bresp;
        write_active.done = 1;
        write_active.done_cycle = now;
        finished.push_back(write_active);
        write_active = null;
      end
      if (awvalid && awready && write_active != null) begin
        address_sent = 1;
        write_active.address_cycle = now;
      end
      if (wvalid && wready && write_active != null) begin
        data_sent = 1;
        write_active.data_cycle = now;
      end

      // read channel
      if (rvalid && (read_active == null || !read_sent))
        fail("read data without a read address");
      else if (rvalid && rready) begin
        read_active.response = rresp;
        read_active.read_data = rdata;
        read_active.done = 1;
        read_active.done_cycle = now;
        finished.push_back(read_active);
        read_active = null;
      end
      if (arvalid && arready && read_active != null) begin
        read_sent = 1;
        read_active.address_cycle = now;
      end
    endfunction

    // Update the outputs after a cfg_clk edge
    function void drive(bit in_reset);
      if (in_reset && !drive_in_reset) begin
        awvalid = 0;
        wvalid = 0;
        bready = 0;
        arvalid = 0;
        rready = 0;
        return;
      end

      // start requests
      if (write_active == null && write_queue.size() > 0) begin
        write_active = write_queue.pop_front();
        address_sent = 0;
        data_sent = 0;
        address_wait = write_active.address_delay;
        data_wait = write_active.data_delay;
      end
      if (read_active == null && read_queue.size() > 0) begin
        read_active = read_queue.pop_front();
        read_sent = 0;
        read_wait = read_active.address_delay;
      end

      // write address and data
      awvalid = 0;
      wvalid = 0;
      bready = 0;
      if (write_active != null) begin
        if (!address_sent) begin
          if (address_wait > 0)
            address_wait--;
          else
            awvalid = 1;
        end
        if (!data_sent && !write_active.hold_data) begin
          if (data_wait > 0)
            data_wait--;
          else
            wvalid = 1;
        end
        awaddr = write_active.address;
        wdata = write_active.data;
        wstrb = write_active.strobe;
        bready = !hold_response && ($urandom % 100) < ready_percent;
      end

      // read address
      arvalid = 0;
      rready = 0;
      if (read_active != null) begin
        if (!read_sent) begin
          if (read_wait > 0)
            read_wait--;
          else
            arvalid = 1;
        end
        araddr = read_active.address;
        rready = !hold_read_data && ($urandom % 100) < ready_percent;
      end
    endfunction

  endclass

endpackage
