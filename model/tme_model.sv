// Tile-mapping update engine reference model

package tme_model_pkg;

  localparam int LINKS = 16;
  localparam int ENTRIES = 128;
  localparam int CONTEXTS = 16;

  localparam bit [3:0] OP_MAP = 4'h1;
  localparam bit [3:0] OP_UNMAP = 4'h2;
  localparam bit [3:0] OP_INVALIDATE = 4'h3;
  localparam bit [3:0] OP_FENCE = 4'h4;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CONTROL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_FENCE_COUNT_GFX = 12'h010;
  localparam bit [11:0] REG_FENCE_COUNT_ASYNC = 12'h014;
  localparam bit [11:0] REG_FENCE_ACK_GFX = 12'h018;
  localparam bit [11:0] REG_FENCE_ACK_ASYNC = 12'h01C;
  localparam bit [11:0] REG_RETIRE_CLEAR = 12'h020;
  localparam bit [11:0] REG_PT_BASE = 12'h040;
  localparam bit [11:0] REG_RETIRE_COUNT = 12'h080;

  localparam bit [31:0] ID_VALUE = 32'h544D_4501;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int HISTORY = 64;

  // Cycles from a command taken to its dispatch, as measured on the release 1.0 RTL.
  // It holds while both queues are idle and the previous command was taken at least
  // this many cycles earlier.
  localparam int DISPATCH_LATENCY = 4;

  typedef struct {
    longint unsigned address;
    longint unsigned value;
    int command;
    int segment;
    bit removed;
    longint accepted_cycle;
  } pte_write_t;

  typedef struct {
    int queue;
    int command;
    int context_id;
    int lower;
    int upper;
    int target;
    int write_mark;
    longint accept_cycle;
    longint reached_cycle;
    longint writes_done_cycle;
    longint window_start;
    longint window_end;
    bit checked;
  } invalidate_t;

  typedef struct {
    int queue;
    int command;
    int context_id;
    int target;
    int write_mark;
    longint accept_cycle;
    longint reached_cycle;
  } fence_t;

  // Build a command word whose unused fields carry the filler bits
  function automatic bit [127:0] command_word(bit [3:0] opcode, bit [3:0] context_id,
                                              bit [15:0] count_or_target, bit [26:0] first_or_lower,
                                              bit [31:0] physical, bit [26:0] upper,
                                              bit [6:0] attributes, bit [127:0] filler);
    bit [127:0] word;
    word = filler;
    word[3:0] = opcode;
    word[7:4] = context_id;
    word[31:16] = count_or_target;
    if (opcode == OP_MAP || opcode == OP_UNMAP || opcode == OP_INVALIDATE)
      word[58:32] = first_or_lower;
    if (opcode == OP_MAP) begin
      word[14:8] = attributes;
      word[95:64] = physical;
    end
    if (opcode == OP_INVALIDATE)
      word[122:96] = upper;
    return word;
  endfunction

  function automatic bit retire_reached(bit [15:0] count, bit [15:0] target);
    bit [15:0] difference;
    difference = count - target;
    return difference < 16'h8000;
  endfunction

  class tme_model;

    int errors;
    int error_limit = 40;
    longint cycle;
    int epoch;

    // configuration registers as software sees them
    bit release_1_1;
    bit [3:0] control;
    bit [15:0] fence_ack [2];
    bit [27:0] page_table_base [CONTEXTS];
    bit [31:0] register_before [bit [11:0]];
    longint register_changed [bit [11:0]];

    // Commands take the base held here, which follows PT_BASE writes but not a
    // configuration reset, because software rewrites the bases before it enables again.
    bit [27:0] dispatch_base [CONTEXTS];

    // retire counters
    bit [15:0] retire_count [CONTEXTS];
    bit retire_known [CONTEXTS];
    bit [15:0] retire_history [CONTEXTS][HISTORY];
    longint retire_clear_cycle [CONTEXTS];

    // PTE writes expected on the write link, per queue in command order
    pte_write_t writes [2][$];
    int write_head [2];
    int write_next [2];
    longint popped_max_cycle [2];
    int address_writes [longint unsigned][$];
    longint unsigned last_delivered [longint unsigned];
    longint unsigned expected_image [longint unsigned];
    longint unsigned observed_image [longint unsigned];
    longint unsigned allowed_values [longint unsigned][$];
    bit allowed_absent [longint unsigned];
    int beats;
    longint ptes_written;

    // Writes of one segment went to one open line and may merge in a beat. A new
    // segment starts wherever the line rules close the open line.
    int segment [2];
    bit line_open [2];
    longint unsigned open_line [2];

    // commands, passes and fences
    int commands [2];
    invalidate_t invalidates [$];
    fence_t fences [2][$];
    int fences_issued [2];
    int fences_seen [2];
    int bad_opcodes;

    // STATUS.BAD_OPCODE as the edges that set and clear it
    longint bad_sets [$];
    longint bad_clears [$];
    longint bad_unknown_from;
    longint bad_unknown_to;
    longint last_command_cycle;
    longint last_bad_dispatch;
    int write_latency;

    // fence counts as they stood at the edge of the last core reset
    longint core_reset_cycle;
    int fences_before_reset [2];
    bit fences_known_before_reset [2];

    // texture caches as the bench's cache models hold them
    bit cache_valid [LINKS][ENTRIES];
    bit [30:0] cache_tag [LINKS][ENTRIES];
    longint cache_fill_cycle [LINKS][ENTRIES];

    function new();
      errors = 0;
      cycle = 0;
      epoch = 0;
      control = 0;
      fence_ack = '{default: 0};
      foreach (page_table_base[x]) begin
        page_table_base[x] = 0;
        dispatch_base[x] = 0;
        retire_count[x] = 0;
        retire_known[x] = 0;
        retire_clear_cycle[x] = -1;
        foreach (retire_history[x][h])
          retire_history[x][h] = 0;
      end
      foreach (write_head[q]) begin
        write_head[q] = 0;
        write_next[q] = 0;
        popped_max_cycle[q] = 0;
        segment[q] = 0;
        line_open[q] = 0;
        open_line[q] = 0;
        commands[q] = 0;
        fences_issued[q] = 0;
        fences_seen[q] = 0;
      end
      beats = 0;
      ptes_written = 0;
      bad_opcodes = 0;
      release_1_1 = 0;
      bad_unknown_from = -1;
      bad_unknown_to = -1;
      last_command_cycle = -DISPATCH_LATENCY;
      last_bad_dispatch = -1;
      write_latency = -1;
      core_reset_cycle = -1;
      foreach (cache_valid[c, e]) begin
        cache_valid[c][e] = 0;
        cache_tag[c][e] = 0;
        cache_fill_cycle[c][e] = -1;
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit)
        $display("ERROR: cycle %0d: %s", cycle, message);
    endfunction

    // Addresses

    function longint unsigned pte_address(bit [27:0] base, bit [26:0] tile);
      bit [39:0] address;
      address = {base, 12'h000} + {10'b0, tile, 3'b000};
      return longint'(address);
    endfunction

    function longint unsigned line_of(longint unsigned address);
      return address >> 6;
    endfunction

    function longint unsigned key(int queue, longint unsigned address);
      return (longint'(queue) << 48) | address;
    endfunction

    // A line of the builder is named by its page-table base and tile[26:3].
    function longint unsigned line_name(bit [27:0] base, bit [26:0] tile);
      return {base, tile[26:3]};
    endfunction

    // Command link

    function void command(int queue, bit [127:0] word);
      bit [3:0] opcode;
      bit [3:0] context_id;
      bit [15:0] count;
      bit [26:0] tile;
      bit [31:0] physical;
      longint unsigned address;
      longint unsigned value;
      invalidate_t range;
      fence_t fence;

      opcode = word[3:0];
      context_id = word[7:4];
      count = word[31:16];

      // close the open line unless this command names it
      if (opcode != OP_MAP && opcode != OP_UNMAP)
        line_open[queue] = 0;
      else if (count == 0 && line_name(dispatch_base[context_id], word[58:32]) != open_line[queue])
        line_open[queue] = 0;

      // expand MAP and UNMAP
      if (opcode == OP_MAP || opcode == OP_UNMAP) begin
        for (int i = 0; i < count; i++) begin
          tile = word[58:32] + i;
          physical = word[95:64] + i;
          address = pte_address(dispatch_base[context_id], tile);
          value = (opcode == OP_MAP) ? {16'h0000, physical, 8'h00, word[14:8], 1'b1} : 64'h0;
          add_write(queue, address, value, line_name(dispatch_base[context_id], tile));
        end
      end

      // record a range
      else if (opcode == OP_INVALIDATE) begin
        range.queue = queue;
        range.command = commands[queue];
        range.context_id = context_id;
        range.lower = word[58:32];
        range.upper = word[122:96];
        range.target = count;
        range.write_mark = write_next[queue];
        range.accept_cycle = cycle;
        range.reached_cycle = is_reached(context_id, count) ? cycle : -1;
        range.writes_done_cycle = (write_head[queue] >= write_next[queue]) ? cycle : -1;
        range.window_start = -1;
        range.window_end = -1;
        range.checked = 0;
        invalidates.push_back(range);
      end

      // record a fence
      else if (opcode == OP_FENCE) begin
        fence.queue = queue;
        fence.command = commands[queue];
        fence.context_id = context_id;
        fence.target = count;
        fence.write_mark = write_next[queue];
        fence.accept_cycle = cycle;
        fence.reached_cycle = is_reached(context_id, count) ? cycle : -1;
        fences[queue].push_back(fence);
        fences_issued[queue]++;
      end

      else if (opcode != OP_MAP && opcode != OP_UNMAP) begin
        bad_opcodes++;
        bad_opcode_taken();
      end

      commands[queue]++;
      last_command_cycle = cycle;
    endfunction

    // Place the dispatch of a bad opcode, or leave BAD_OPCODE unknown from the
    // earliest edge at which it could be set
    function void bad_opcode_taken();
      if (dispatch_predictable()) begin
        last_bad_dispatch = cycle + DISPATCH_LATENCY;
        bad_sets.push_back(last_bad_dispatch);
      end
      else begin
        last_bad_dispatch = -1;
        if (bad_unknown_from < 0 || bad_unknown_to >= 0) begin
          bad_unknown_from = cycle + DISPATCH_LATENCY;
          bad_unknown_to = -1;
        end
      end
    endfunction

    function bit dispatch_predictable();
      return control[0] && cycle - last_command_cycle >= DISPATCH_LATENCY &&
             writes_pending(0) == 0 && writes_pending(1) == 0 && invalidates.size() == 0 &&
             fences_seen[0] == fences_issued[0] && fences_seen[1] == fences_issued[1];
    endfunction

    function void add_write(int queue, longint unsigned address, longint unsigned value,
                            longint unsigned line);
      pte_write_t entry;
      if (!line_open[queue] || open_line[queue] != line) begin
        segment[queue]++;
        line_open[queue] = 1;
        open_line[queue] = line;
      end
      entry.address = address;
      entry.value = value;
      entry.command = commands[queue];
      entry.segment = segment[queue];
      entry.removed = 0;
      entry.accepted_cycle = -1;
      writes[queue].push_back(entry);
      address_writes[key(queue, address)].push_back(write_next[queue]);
      write_next[queue]++;
      expected_image[key(queue, address)] = value;
      if (allowed_values.exists(address)) begin
        allowed_values.delete(address);
        allowed_absent.delete(address);
      end
    endfunction

    function bit is_reached(int context_id, bit [15:0] target);
      return retire_known[context_id] && retire_reached(retire_count[context_id], target);
    endfunction

    // Write link

    function void beat(bit [34:0] beat_address, bit [255:0] data, bit [31:0] enables);
      longint unsigned address;
      longint unsigned value;
      longint unsigned line;
      int queue;
      int highest;
      bit found;

      beats++;
      line = longint'(beat_address) >> 1;
      highest = -1;
      queue = -1;
      if (enables == 0)
        fail($sformatf("beat at 0x%09h has no byte enabled", beat_address));

      for (int s = 0; s < 4; s++) begin
        address = (longint'(beat_address) << 5) + 8 * s;
        value = data[64*s +: 64];

        // check the byte enables of one PTE
        if (enables[8*s +: 8] == 8'h00) begin
          if (value != 0)
            fail($sformatf("beat at 0x%09h carries data 0x%016h in disabled PTE %0d",
                           beat_address, value, s));
          continue;
        end
        if (enables[8*s +: 8] != 8'hFF) begin
          fail($sformatf("beat at 0x%09h enables part of PTE %0d (0x%02h)",
                         beat_address, s, enables[8*s +: 8]));
          continue;
        end

        observed_image[address] = value;
        ptes_written++;

        // match the PTE against the queue that wrote its address
        found = 0;
        for (int q = 0; q < 2 && !found; q++) begin
          if (address_writes.exists(key(q, address)) && address_writes[key(q, address)].size() > 0) begin
            int serial;
            serial = match_write(q, address, value, line);
            if (serial >= 0) begin
              found = 1;
              queue = q;
              if (serial > highest)
                highest = serial;
            end
          end
        end
        if (found)
          continue;

        // accept a write that repeats one already delivered, or one left over from a reset
        for (int q = 0; q < 2 && !found; q++)
          if (last_delivered.exists(key(q, address)) && last_delivered[key(q, address)] == value)
            found = 1;
        if (!found && allowed_values.exists(address)) begin
          longint unsigned values [$];
          values = allowed_values[address];
          foreach (values[i])
            if (values[i] == value)
              found = 1;
        end
        if (!found)
          fail($sformatf("unexpected PTE 0x%016h written at 0x%010h", value, address));
      end

      // check that no earlier line of the queue is still waiting
      if (queue >= 0) begin
        check_order(queue, highest, line, beat_address);
        pop_writes(queue);
      end
    endfunction

    // Find the pending write that this PTE delivers and remove it with every write to
    // that address before it, since the builder merges them into one line.
    function int match_write(int queue, longint unsigned address, longint unsigned value,
                             longint unsigned line);
      int serials [$];
      int position;
      int serial;
      bit merged;

      serials = address_writes[key(queue, address)];
      position = -1;
      foreach (serials[i]) begin
        if (writes[queue][serials[i] - write_head[queue]].value == value) begin
          position = i;
          break;
        end
      end
      if (position < 0) begin
        fail($sformatf("PTE at 0x%010h is 0x%016h, expected 0x%016h", address, value,
                       writes[queue][serials[0] - write_head[queue]].value));
        position = 0;
      end
      serial = serials[position];

      // an earlier write skipped here must have shared the open line
      for (int i = 0; i < position; i++) begin
        pte_write_t earlier;
        earlier = writes[queue][serials[i] - write_head[queue]];
        if (earlier.segment != writes[queue][serial - write_head[queue]].segment) begin
          fail($sformatf("PTE 0x%016h at 0x%010h (queue %0d, command %0d) sent in place of 0x%016h of command %0d, whose line had closed",
                         value, address, queue, writes[queue][serial - write_head[queue]].command, earlier.value,
                         earlier.command));
          break;
        end
      end

      // take later equal writes that can only have merged into the same line
      while (position + 1 < serials.size()) begin
        int next;
        next = serials[position + 1];
        if (writes[queue][next - write_head[queue]].value != value ||
            writes[queue][next - write_head[queue]].segment != writes[queue][serial - write_head[queue]].segment)
          break;
        merged = 1;
        for (int s = serial + 1; s < next; s++)
          if (!writes[queue][s - write_head[queue]].removed &&
              line_of(writes[queue][s - write_head[queue]].address) != line)
            merged = 0;
        if (!merged)
          break;
        position++;
        serial = next;
      end

      for (int i = 0; i <= position; i++) begin
        int index;
        index = serials[i] - write_head[queue];
        writes[queue][index].removed = 1;
        writes[queue][index].accepted_cycle = cycle;
      end
      for (int i = 0; i <= position; i++)
        void'(address_writes[key(queue, address)].pop_front());
      last_delivered[key(queue, address)] = value;
      return serial;
    endfunction

    function void check_order(int queue, int highest, longint unsigned line, bit [34:0] beat_address);
      for (int s = write_head[queue]; s < highest; s++) begin
        pte_write_t entry;
        entry = writes[queue][s - write_head[queue]];
        if (!entry.removed && line_of(entry.address) != line) begin
          fail($sformatf("beat at 0x%09h left before PTE 0x%010h of an earlier line (queue %0d, command %0d)",
                         beat_address, entry.address, queue, entry.command));
          break;
        end
      end
    endfunction

    function void pop_writes(int queue);
      while (writes[queue].size() > 0 && writes[queue][0].removed) begin
        if (writes[queue][0].accepted_cycle > popped_max_cycle[queue])
          popped_max_cycle[queue] = writes[queue][0].accepted_cycle;
        void'(writes[queue].pop_front());
        write_head[queue]++;
      end
      foreach (invalidates[i])
        if (invalidates[i].queue == queue && invalidates[i].writes_done_cycle < 0 &&
            invalidates[i].write_mark <= write_head[queue])
          invalidates[i].writes_done_cycle = popped_max_cycle[queue];
    endfunction

    function bit writes_done(int queue, int mark);
      return write_head[queue] >= mark;
    endfunction

    function int writes_pending(int queue);
      return write_next[queue] - write_head[queue];
    endfunction

    // Retires, counted every cycle

    function void step(longint now, bit [15:0] retire_valid, bit [63:0] retire_context);
      int added [CONTEXTS];
      cycle = now;
      added = '{default: 0};
      for (int c = 0; c < LINKS; c++)
        if (retire_valid[c])
          added[retire_context[4*c +: 4]]++;
      for (int x = 0; x < CONTEXTS; x++) begin
        retire_count[x] += added[x];
        retire_history[x][now % HISTORY] = retire_count[x];
      end
      update_reached();
    endfunction

    function void update_reached();
      foreach (invalidates[i])
        if (invalidates[i].reached_cycle < 0 &&
            is_reached(invalidates[i].context_id, invalidates[i].target))
          invalidates[i].reached_cycle = cycle;
      for (int q = 0; q < 2; q++)
        foreach (fences[q][i])
          if (fences[q][i].reached_cycle < 0 && is_reached(fences[q][i].context_id, fences[q][i].target))
            fences[q][i].reached_cycle = cycle;
    endfunction

    function void retire_clear(bit [15:0] mask);
      for (int x = 0; x < CONTEXTS; x++)
        if (mask[x]) begin
          retire_count[x] = 0;
          retire_known[x] = 1;
          retire_clear_cycle[x] = cycle;
        end
      update_reached();
    endfunction

    // A read of a counter returns its value from some cycle between shortly before
    // the address was taken and the data was returned.
    function void check_retire_read(int context_id, bit [15:0] value, longint address_cycle,
                                    longint data_cycle);
      longint first;
      bit seen;
      first = address_cycle - 8;
      if (!retire_known[context_id] || retire_clear_cycle[context_id] >= first)
        return;
      if (data_cycle - first >= HISTORY)
        first = data_cycle - HISTORY + 1;
      seen = 0;
      for (longint t = first; t <= data_cycle; t++)
        if (retire_history[context_id][t % HISTORY] == value)
          seen = 1;
      if (!seen)
        fail($sformatf("RETIRE_COUNT[%0d] reads %0d, counted %0d", context_id, value,
                       retire_count[context_id]));
    endfunction

    // Fences

    function void fence_observed(int queue, bit [15:0] value, int read_epoch);
      int moved;
      if (read_epoch != epoch)
        return;
      moved = (value - fences_seen[queue][15:0]) & 16'hFFFF;
      if (fences_seen[queue] + moved > fences_issued[queue]) begin
        fail($sformatf("FENCE_COUNT of queue %0d reads %0d with %0d fences issued (%0d seen)",
                       queue, value, fences_issued[queue], fences_seen[queue]));
        return;
      end
      for (int k = fences_seen[queue]; k < fences_seen[queue] + moved; k++)
        check_fence(fences[queue][k], k);
      fences_seen[queue] += moved;
    endfunction

    function void check_fence(fence_t fence, int index);
      if (fence.reached_cycle < 0)
        fail($sformatf("FENCE %0d of queue %0d completed before context %0d reached %0d (count %0d)",
                       index, fence.queue, fence.context_id, fence.target, retire_count[fence.context_id]));
      if (!writes_done(fence.queue, fence.write_mark))
        fail($sformatf("FENCE %0d of queue %0d completed with %0d earlier PTE writes not accepted",
                       index, fence.queue, fence.write_mark - write_head[fence.queue]));
      foreach (invalidates[i])
        if (invalidates[i].queue == fence.queue && invalidates[i].command < fence.command &&
            !invalidates[i].checked) begin
          check_invalidate(invalidates[i], index);
          invalidates[i].checked = 1;
        end
      while (invalidates.size() > 0 && invalidates[0].checked)
        void'(invalidates.pop_front());
    endfunction

    // Every entry whose fill was accepted before the pass could start, and every
    // fill accepted while the pass was seen running, must be gone.
    function void check_invalidate(invalidate_t range, int fence_index);
      longint start;
      longint fill;
      bit [3:0] context_id;
      bit [26:0] tile;
      int stale;
      if (range.reached_cycle < 0) begin
        fail($sformatf("FENCE %0d of queue %0d completed before the INVALIDATE of context %0d reached target %0d",
                       fence_index, range.queue, range.context_id, range.target));
        return;
      end
      if (range.writes_done_cycle < 0)
        return;
      start = range.accept_cycle;
      if (range.reached_cycle > start)
        start = range.reached_cycle;
      if (range.writes_done_cycle > start)
        start = range.writes_done_cycle;
      stale = 0;
      for (int c = 0; c < LINKS; c++)
        for (int e = 0; e < ENTRIES; e++) begin
          if (!cache_valid[c][e] || cache_fill_cycle[c][e] < 0)
            continue;
          {context_id, tile} = cache_tag[c][e];
          if (context_id != range.context_id || tile < range.lower || tile > range.upper)
            continue;
          fill = cache_fill_cycle[c][e];
          if (fill <= start || (range.window_start >= 0 && fill >= range.window_start &&
                                fill <= range.window_end)) begin
            stale++;
            if (stale <= 4)
              fail($sformatf("cache %0d entry %0d still holds context %0d tile %0d (fill taken at %0d) after FENCE %0d of queue %0d (range %0d..%0d, pass not before %0d)",
                             c, e, context_id, tile, fill, fence_index, range.queue,
                             range.lower, range.upper, start));
          end
        end
    endfunction

    function void set_pass_window(int queue, longint start, longint finish);
      for (int i = invalidates.size() - 1; i >= 0; i--)
        if (invalidates[i].queue == queue) begin
          invalidates[i].window_start = start;
          invalidates[i].window_end = finish;
          return;
        end
    endfunction

    // Texture caches

    function void cache_fill(int link, int entry, bit [30:0] tag);
      cache_valid[link][entry] = 1;
      cache_tag[link][entry] = tag;
      cache_fill_cycle[link][entry] = -1;
    endfunction

    function void cache_evict(int link, int entry);
      cache_valid[link][entry] = 0;
    endfunction

    function void report_accepted(int link, int entry, bit evict, bit [30:0] tag);
      if (!evict && cache_valid[link][entry] && cache_fill_cycle[link][entry] < 0 &&
          cache_tag[link][entry] == tag)
        cache_fill_cycle[link][entry] = cycle;
    endfunction

    function void cache_invalidate(int link, bit [3:0] group, bit [7:0] mask);
      for (int s = 0; s < 8; s++)
        if (mask[s])
          cache_valid[link][{group, s[2:0]}] = 0;
    endfunction

    function int cache_count(int link);
      int count;
      count = 0;
      for (int e = 0; e < ENTRIES; e++)
        count += cache_valid[link][e];
      return count;
    endfunction

    // Resets

    // Work that was not complete is lost, so each address that it would have
    // written may keep its old value or take any of the pending ones.
    function void core_reset();

      // keep the fence counts that cfg_irq still samples at the reset edge
      for (int q = 0; q < 2; q++) begin
        fences_before_reset[q] = fences_issued[q];
        fences_known_before_reset[q] = fences_seen[q] == fences_issued[q];
      end
      core_reset_cycle = cycle;

      // clear BAD_OPCODE and drop the dispatches that the reset cancels
      for (int i = bad_sets.size() - 1; i >= 0; i--)
        if (bad_sets[i] >= cycle)
          bad_sets.delete(i);
      bad_clears.push_back(cycle);
      if (bad_unknown_from >= 0 && bad_unknown_to < 0)
        bad_unknown_to = cycle;
      last_command_cycle = -DISPATCH_LATENCY;

      for (int q = 0; q < 2; q++) begin
        foreach (writes[q][i]) begin
          longint unsigned address;
          if (writes[q][i].removed)
            continue;
          address = writes[q][i].address;
          if (!allowed_values.exists(address)) begin
            allowed_absent[address] = !observed_image.exists(address);
            if (observed_image.exists(address))
              allowed_values[address].push_back(observed_image[address]);
          end
          allowed_values[address].push_back(writes[q][i].value);
          expected_image.delete(key(q, address));
        end
        writes[q].delete();
        write_head[q] = write_next[q];
        line_open[q] = 0;
        fences[q].delete();
        fences_issued[q] = 0;
        fences_seen[q] = 0;
      end
      address_writes.delete();
      invalidates.delete();
      bad_opcodes = 0;
      epoch++;
    endfunction

    // BAD_OPCODE

    function bit bad_opcode_known(longint when);
      return !(bad_unknown_from >= 0 && when >= bad_unknown_from && (bad_unknown_to < 0 || when < bad_unknown_to));
    endfunction

    // Value after an edge, where a set and a clear at one edge leave it set
    function bit bad_opcode_after(longint when);
      longint set_edge;
      longint clear_edge;
      set_edge = -1;
      clear_edge = -1;
      foreach (bad_sets[i])
        if (bad_sets[i] <= when && bad_sets[i] > set_edge)
          set_edge = bad_sets[i];
      foreach (bad_clears[i])
        if (bad_clears[i] <= when && bad_clears[i] > clear_edge)
          clear_edge = bad_clears[i];
      return set_edge >= 0 && set_edge >= clear_edge;
    endfunction

    function bit is_clear(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      return release_1_1 && {address[11:2], 2'b00} == REG_STATUS && strobe[0] && data[4];
    endfunction

    // Release 1.1 clears BAD_OPCODE at the edge at which the write's response rises.
    function void write_answered(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, longint when);
      if (is_clear(address, data, strobe))
        bad_clears.push_back(when);
    endfunction

    // A clear cut by a configuration reset still acts when both of its halves were
    // taken early enough for it to complete by the first edge of that reset.
    function void write_dropped(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                longint address_cycle, longint data_cycle, longint reset_edge);
      longint completion;
      if (!is_clear(address, data, strobe) || address_cycle < 0 || data_cycle < 0)
        return;
      if (write_latency < 0) begin
        fail("clear cut by configuration reset before the write latency was measured");
        return;
      end
      completion = (address_cycle > data_cycle ? address_cycle : data_cycle) + write_latency;
      if (completion <= reset_edge)
        bad_clears.push_back(completion);
    endfunction

    // Value that cfg_irq takes at a cfg_clk edge, from the registers as they stand in
    // the cycle that ends there
    function void interrupt_expected(longint when, output bit value, output bit known);
      value = 0;
      known = 1;
      for (int q = 0; q < 2; q++)
        if (control[1 + q]) begin
          int count;
          bit count_known;
          count = fences_issued[q];
          count_known = fences_seen[q] == fences_issued[q];
          if (when == core_reset_cycle) begin
            count = fences_before_reset[q];
            count_known = fences_known_before_reset[q];
          end
          if (!count_known)
            known = 0;
          else if (count[15:0] != fence_ack[q])
            value = 1;
        end
      if (control[3]) begin
        if (!bad_opcode_known(when - 1))
          known = 0;
        else if (bad_opcode_after(when - 1))
          value = 1;
      end
      if (value)
        known = 1;
    endfunction

    function void check_status_read(bit [31:0] data, longint address_cycle, longint data_cycle);
      for (longint t = address_cycle - 1; t < data_cycle; t++)
        if (!bad_opcode_known(t) || bad_opcode_after(t) == data[4])
          return;
      fail($sformatf("STATUS.BAD_OPCODE reads %0b, expected %0b", data[4], bad_opcode_after(data_cycle)));
    endfunction

    function void cfg_reset();
      control = 0;
      fence_ack = '{default: 0};
      foreach (page_table_base[x])
        page_table_base[x] = 0;
    endfunction

    // Registers

    function bit [1:0] expected_response(bit [11:0] address);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (word == REG_ID || word == REG_CONTROL || word == REG_STATUS ||
          word == REG_FENCE_COUNT_GFX || word == REG_FENCE_COUNT_ASYNC ||
          word == REG_FENCE_ACK_GFX || word == REG_FENCE_ACK_ASYNC || word == REG_RETIRE_CLEAR)
        return RESP_OKAY;
      if (word >= REG_PT_BASE && word < REG_RETIRE_COUNT + 12'h040)
        return RESP_OKAY;
      return RESP_SLVERR;
    endfunction

    function bit [31:0] apply_strobe(bit [31:0] old, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] result;
      result = old;
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          result[8*b +: 8] = data[8*b +: 8];
      return result;
    endfunction

    // Value of a read-write register, and its value after a write
    function bit [31:0] register_value(bit [11:0] word);
      if (word == REG_CONTROL)
        return {28'b0, control};
      if (word == REG_FENCE_ACK_GFX || word == REG_FENCE_ACK_ASYNC)
        return {16'b0, fence_ack[word[2]]};
      if (word >= REG_PT_BASE && word < REG_RETIRE_COUNT)
        return {4'b0, page_table_base[word[5:2]]};
      return 0;
    endfunction

    function bit [31:0] register_after(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] merged;
      merged = apply_strobe(register_value({address[11:2], 2'b00}), data, strobe);
      if ({address[11:2], 2'b00} == REG_CONTROL)
        merged &= release_1_1 ? 32'hF : 32'h7;
      return merged;
    endfunction

    function bit is_read_write(bit [11:0] word);
      return word == REG_CONTROL || word == REG_FENCE_ACK_GFX || word == REG_FENCE_ACK_ASYNC ||
             (word >= REG_PT_BASE && word < REG_RETIRE_COUNT);
    endfunction

    function void register_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                                 bit [1:0] response);
      bit [11:0] word;
      bit [31:0] merged;
      word = {address[11:2], 2'b00};
      if (response != expected_response(address)) begin
        fail($sformatf("write to 0x%03h answered %0d, expected %0d", address, response,
                       expected_response(address)));
        return;
      end
      if (!is_read_write(word))
        return;
      register_before[word] = register_value(word);
      register_changed[word] = cycle;
      merged = register_after(address, data, strobe);
      if (word == REG_CONTROL)
        control = merged[3:0];
      else if (word == REG_FENCE_ACK_GFX || word == REG_FENCE_ACK_ASYNC)
        fence_ack[word[2]] = merged[15:0];
      else begin
        page_table_base[word[5:2]] = merged[27:0];
        dispatch_base[word[5:2]] = merged[27:0];
      end
    endfunction

    // Reads and writes are not ordered with each other, so a read that overlaps a
    // write of the same register may return the value from before or after it.
    function void check_read_write(bit [11:0] word, bit [31:0] data, bit [31:0] mask, string name,
                                   longint address_cycle, bit pending, bit [31:0] pending_value);
      if ((data & mask) == (register_value(word) & mask))
        return;
      if (register_changed.exists(word) && register_changed[word] >= address_cycle - 4 &&
          (data & mask) == (register_before[word] & mask))
        return;
      if (pending && (data & mask) == (pending_value & mask))
        return;
      fail($sformatf("%s reads 0x%0h, written 0x%0h", name, data & mask, register_value(word) & mask));
    endfunction

    function void register_read(bit [11:0] address, bit [31:0] data, bit [1:0] response,
                                longint address_cycle, longint data_cycle, int read_epoch,
                                bit pending = 0, bit [31:0] pending_value = 0);
      bit [11:0] word;
      word = {address[11:2], 2'b00};
      if (response != expected_response(address)) begin
        fail($sformatf("read of 0x%03h answered %0d, expected %0d", address, response,
                       expected_response(address)));
        return;
      end
      if (response == RESP_SLVERR) begin
        if (data != 0)
          fail($sformatf("read of unmapped 0x%03h returned 0x%08h", address, data));
        return;
      end
      case (word)
        REG_ID:
          if (data != ID_VALUE)
            fail($sformatf("ID reads 0x%08h", data));
        REG_CONTROL:
          check_read_write(word, data, 32'hF, "CONTROL", address_cycle, pending, pending_value);
        REG_STATUS:
          check_status_read(data, address_cycle, data_cycle);
        REG_FENCE_COUNT_GFX, REG_FENCE_COUNT_ASYNC:
          fence_observed(word[2], data[15:0], read_epoch);
        REG_FENCE_ACK_GFX, REG_FENCE_ACK_ASYNC:
          check_read_write(word, data, 32'hFFFF, word[2] ? "FENCE_ACK_ASYNC" : "FENCE_ACK_GFX",
                           address_cycle, pending, pending_value);
        REG_RETIRE_CLEAR:
          if (data != 0)
            fail($sformatf("RETIRE_CLEAR reads 0x%08h", data));
        default: begin
          if (word >= REG_PT_BASE && word < REG_RETIRE_COUNT)
            check_read_write(word, data, 32'h0FFF_FFFF, $sformatf("PT_BASE[%0d]", word[5:2]), address_cycle,
                             pending, pending_value);
          else if (word >= REG_RETIRE_COUNT)
            check_retire_read(word[5:2], data[15:0], address_cycle, data_cycle);
        end
      endcase
    endfunction

    // End of test

    function void final_check();
      int shown;
      shown = 0;

      // writes never delivered
      for (int q = 0; q < 2; q++)
        foreach (writes[q][i])
          if (!writes[q][i].removed) begin
            longint unsigned address;
            address = writes[q][i].address;
            if (last_delivered.exists(key(q, address)) && last_delivered[key(q, address)] == writes[q][i].value)
              continue;
            shown++;
            if (shown <= 4)
              fail($sformatf("PTE 0x%016h for 0x%010h (queue %0d, command %0d) never written",
                             writes[q][i].value, address, q, writes[q][i].command));
          end

      // memory image
      foreach (expected_image[k]) begin
        longint unsigned address;
        address = k & 48'hFFFF_FFFF_FFFF;
        if (!observed_image.exists(address)) begin
          shown++;
          if (shown <= 8)
            fail($sformatf("page table at 0x%010h never written, expected 0x%016h", address,
                           expected_image[k]));
        end
        else if (observed_image[address] != expected_image[k] &&
                 !(expected_image.exists(key(1 - (k >> 48), address)) &&
                   observed_image[address] == expected_image[key(1 - (k >> 48), address)])) begin
          shown++;
          if (shown <= 8)
            fail($sformatf("page table at 0x%010h holds 0x%016h, expected 0x%016h", address,
                           observed_image[address], expected_image[k]));
        end
      end
      foreach (allowed_values[address]) begin
        bit matched;
        longint unsigned values [$];
        values = allowed_values[address];
        matched = !observed_image.exists(address) && allowed_absent[address];
        if (observed_image.exists(address))
          foreach (values[i])
            if (values[i] == observed_image[address])
              matched = 1;
        if (!matched) begin
          shown++;
          if (shown <= 8)
            fail($sformatf("page table at 0x%010h holds a value that no command before the reset wrote",
                           address));
        end
      end

      // fences
      for (int q = 0; q < 2; q++)
        if (fences_seen[q] != fences_issued[q])
          fail($sformatf("queue %0d completed %0d of %0d fences", q, fences_seen[q], fences_issued[q]));
    endfunction

  endclass

endpackage
