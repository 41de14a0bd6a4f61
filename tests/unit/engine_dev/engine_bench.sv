`timescale 1ns / 1ps

module engine_bench;
  import serenje_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  string test_name;
  int    errors = 0;
  int    cycle = 0;
  always @(posedge clock) cycle <= cycle + 1;

  // settings per test
  int  outstanding_limit = 128;
  int  latency_min = 20;
  int  latency_max = 200;
  int  port_stall_percent = 0;
  int  issue_stall_percent = 0;
  int  fail_write_tag_count = 0;
  int  repair_failures = 0;
  int  quarantine_cycles = 0;
  bit  link_drops = 0;
  int  cut_attempt = 0;
  int  cuts_left = 0;

  // The retirement that ends one write's repairs and another write's repair request are held back and let
  // out together in the cycle meet_cycle, so that the engine takes the repair as the script stops.
  bit          meet_exhaustion = 0;
  logic [31:0] exhausted_address = 0;
  int          meet_cycle = -1;
  int          met_cycle = -1;
  int          issued_after_stop = 0;
  int          taken_after_stop = 0;

  // device under test
  logic [23:0] script_base = 24'h00_1000;
  logic        start = 0, stop = 0;
  logic        running, done, error_stop;
  logic [3:0]  error_code;
  logic [23:0] script_pointer;
  logic [31:0] issued_count, repair_count;
  logic        mem_cmd_valid, mem_cmd_ready, mem_cmd_write;
  logic [23:0] mem_cmd_address;
  logic [3:0]  mem_cmd_length;
  logic        mem_wdata_valid;
  logic        mem_wdata_ready = 1;
  logic [31:0] mem_wdata;
  logic        mem_rdata_valid = 0, mem_rdata_last = 0, mem_done = 0, mem_ready = 1;
  logic [31:0] mem_rdata = 0;
  logic        link_up = 1;
  epoch_t      epoch = 4'd3;
  logic [31:0] request_data;
  logic        request_valid, request_last, request_ready;
  logic        offer_valid;
  tag_t        offer_tag;
  gen_t        offer_gen;
  logic        issue_valid, issue_ready;
  op_t         issue_op;
  id_t         issue_id;
  logic [3:0]  issue_length;
  logic [31:0] issue_address, issue_seed;
  logic [1:0]  issue_repair_attempt;
  logic [1:0]  issue_repair_cuts;
  logic        retire_valid = 0;
  op_t         retire_op = OP_READ;
  logic [31:0] retire_address = 0;
  logic [3:0]  retire_length = 0;
  logic        retire_error = 0;
  logic        retire_retrain = 0;
  logic        retire_exhausted = 0;
  logic        repair_valid = 0, repair_ready;
  id_t         repair_id = 0;
  logic [31:0] repair_address = 0, repair_seed = 0;
  logic [3:0]  repair_length = 0;
  logic [1:0]  repair_attempt = 0;
  logic [1:0]  repair_cuts = 0;

  bus_engine engine (.*);

  // script memory and fetch model
  logic [31:0] sdram [logic [23:0]];
  int fetch_commands = 0;

  function automatic void put_descriptor(int index, descriptor_op_t op, int length, int id_first,
                                         int id_count, address_mode_t mode, int gap, int count,
                                         logic [31:0] base, logic [31:0] stride, logic [31:0] seed,
                                         int loop_body);
    descriptor_t d;
    d = '0;
    d.op = op; d.length = 4'(length); d.id_first = 4'(id_first); d.id_count = 4'(id_count);
    d.address_mode = mode; d.gap = 14'(gap); d.count = count; d.base = base; d.stride = stride;
    d.seed = seed; d.loop_body = loop_body;
    for (int w = 0; w < 8; w++)
      sdram[script_base + 24'(index * 8 + w)] = d[32 * w +: 32];
  endfunction

  int          fetch_wait = 0;
  int          fetch_words = 0;
  int          fetch_sent = 0;
  logic [23:0] fetch_address;
  bit          drop_memory_once = 0;
  bit          hold_grant = 0;

  always @(posedge clock) begin
    mem_rdata_valid <= 1'b0;
    mem_rdata_last  <= 1'b0;
    mem_done        <= 1'b0;
    if (reset) begin
      mem_cmd_ready <= 1'b0;
      fetch_words   <= 0;
    end else if (fetch_words == 0) begin
      mem_cmd_ready <= !hold_grant;
      if (mem_cmd_valid && mem_cmd_ready) begin
        fetch_commands++;
        if (mem_cmd_write) begin
          $display("ERROR fetch client issued a write");
          errors++;
        end
        fetch_address <= mem_cmd_address;
        fetch_words   <= int'(mem_cmd_length) + 1;
        fetch_sent    <= 0;
        fetch_wait    <= 12;
        mem_cmd_ready <= 1'b0;
      end
    end else if (fetch_wait > 0) begin
      fetch_wait <= fetch_wait - 1;
    end else if (drop_memory_once && fetch_sent == 3) begin
      // memory reset in the middle of a descriptor read
      drop_memory_once <= 0;
      mem_ready   <= 1'b0;
      fetch_words <= 0;
      fetch_wait  <= 0;
    end else begin
      mem_rdata_valid <= 1'b1;
      mem_rdata <= sdram.exists(fetch_address + 24'(fetch_sent)) ? sdram[fetch_address + 24'(fetch_sent)] : 32'h0;
      mem_rdata_last <= (fetch_sent == fetch_words - 1);
      mem_done       <= (fetch_sent == fetch_words - 1);
      fetch_sent     <= fetch_sent + 1;
      if (fetch_sent == fetch_words - 1) fetch_words <= 0;
    end
    if (!mem_ready && $urandom_range(50) == 0) mem_ready <= 1'b1;
  end

  // reference expansion of a script
  typedef struct {
    op_t         op;
    id_t         id;
    logic [3:0]  length;
    logic [31:0] address;
    logic [31:0] seed;
  } request_t;

  request_t expected [$];
  int       expected_error;

  function automatic descriptor_t read_descriptor(int index);
    descriptor_t d;
    for (int w = 0; w < 8; w++)
      d[32 * w +: 32] = sdram.exists(script_base + 24'(index * 8 + w)) ? sdram[script_base + 24'(index * 8 + w)] : 0;
    return d;
  endfunction

  function automatic void expand_script();
    int index = 0;
    int loop_at = -1;
    int loop_left = 0;
    expected.delete();
    expected_error = 0;
    for (int guard = 0; guard < 100000; guard++) begin
      descriptor_t d = read_descriptor(index);
      case (d.op)
        DESC_END: return;
        DESC_READ, DESC_WRITE: begin
          logic [31:0] lfsr = (d.seed == 0) ? 1 : d.seed;
          for (int i = 0; i < int'(d.count); i++) begin
            request_t r;
            logic [31:0] a;
            if (d.address_mode == ADDRESS_RANDOM) begin
              int size = 1;
              while (size < int'(d.length) + 1) size = size * 2;
              a = d.base + (lfsr & d.stride);
              a[3:0] = a[3:0] & 4'(~(size - 1));
              lfsr = lfsr[0] ? ((lfsr >> 1) ^ 32'h80200003) : (lfsr >> 1);
            end else begin
              a = d.base + 32'(i) * d.stride;
            end
            if (int'(a[3:0]) + int'(d.length) > 15) begin
              expected_error = 1;
              return;
            end
            r.op = (d.op == DESC_WRITE) ? OP_WRITE : OP_READ;
            r.id = 4'(int'(d.id_first) + (i % (int'(d.id_count) + 1)));
            r.length = d.length;
            r.address = a;
            r.seed = d.seed;
            expected.push_back(r);
          end
          index++;
        end
        DESC_LOOP: begin
          // a LOOP whose body holds another LOOP stops before it replays anything
          if (loop_at < 0)
            for (int b = index - int'(d.loop_body); b < index; b++)
              if (b >= 0 && read_descriptor(b).op == DESC_LOOP) begin
                expected_error = 3;
                return;
              end
          if (loop_at < 0) begin
            loop_at = index;
            loop_left = d.count;
          end
          if (loop_left == 0) begin
            loop_at = -1;
            index++;
          end else begin
            loop_left--;
            index -= int'(d.loop_body);
          end
        end
        default: index++;
      endcase
    end
  endfunction

  // scoreboard model
  typedef struct {
    bit          live;
    bit          held;
    op_t         op;
    id_t         id;
    logic [3:0]  length;
    logic [31:0] address;
    logic [31:0] seed;
    logic [1:0]  attempt;
    logic [1:0]  cuts;
    int          retire_at;
    bit          fail;
    bit          cut;
    bit          sent;
  } entry_t;

  entry_t table_entries [256];
  gen_t   generation [256];
  int     free_tags [$];
  int     live_count = 0;
  int     max_live = 0;
  int     issued_script = 0;
  int     first_issue_cycle = -1;
  int     last_issue_cycle = 0;
  int     failures_made = 0;
  int     repair_queue [$];
  int     repair_release [$];
  logic [1:0] repair_next [$];
  logic [1:0] repair_next_cuts [$];
  int     repaired_ok = 0;

  assign offer_valid = (free_tags.size() > 0) && (live_count < outstanding_limit) && !reset;
  assign offer_tag   = free_tags.size() > 0 ? tag_t'(free_tags[0]) : '0;
  assign offer_gen   = free_tags.size() > 0 ? generation[free_tags[0]] : '0;

  function automatic bit overlaps(logic [31:0] a, logic [3:0] la, logic [31:0] b, logic [3:0] lb);
    return (a <= b + 32'(lb)) && (b <= a + 32'(la));
  endfunction

  request_t issued_queue [$];

  always @(posedge clock) begin
    if (reset) begin
      issue_ready <= 1'b0;
    end else begin
      issue_ready <= ($urandom_range(99) >= issue_stall_percent);
      if (issue_valid && issue_ready) begin
        int tag;
        request_t r;
        tag = free_tags.pop_front();
        if (tag != int'(offer_tag)) begin
          $display("ERROR offered tag mismatch");
          errors++;
        end
        for (int t = 0; t < 256; t++)
          if ((table_entries[t].live || table_entries[t].held) && t != tag
              && overlaps(table_entries[t].address, table_entries[t].length, issue_address, issue_length)
              && (table_entries[t].op == OP_WRITE || issue_op == OP_WRITE)
              && !(issue_repair_attempt != 0 && table_entries[t].held
                   && table_entries[t].address == issue_address)) begin
            $display("ERROR hazard: tag %0d (%s %h) conflicts with new %s %h", t,
                     table_entries[t].op.name(), table_entries[t].address, issue_op.name(), issue_address);
            errors++;
          end
        if (issue_repair_attempt != 0) begin
          for (int t = 0; t < 256; t++)
            if (table_entries[t].held && table_entries[t].address == issue_address)
              table_entries[t].held = 0;
        end
        table_entries[tag] = '{live: 1, held: 0, op: issue_op, id: issue_id, length: issue_length,
                               address: issue_address, seed: issue_seed, attempt: issue_repair_attempt,
                               cuts: issue_repair_cuts,
                               retire_at: cycle + $urandom_range(latency_max, latency_min), fail: 0, cut: 0,
                               sent: 0};
        if (issue_op == OP_WRITE && failures_made < fail_write_tag_count && issue_repair_attempt == 0) begin
          table_entries[tag].fail = 1;
          failures_made++;
        end
        if (issue_repair_attempt != 0 && int'(issue_repair_attempt) <= repair_failures)
          table_entries[tag].fail = 1;
        live_count++;
        if (live_count > max_live) max_live = live_count;
        if (issue_repair_attempt == 0) begin
          r.op = issue_op; r.id = issue_id; r.length = issue_length; r.address = issue_address;
          r.seed = issue_seed;
          issued_queue.push_back(r);
          if (first_issue_cycle < 0) first_issue_cycle = cycle;
          last_issue_cycle = cycle;
          issued_script++;
        end
      end
    end
  end

  // a link that goes down retires everything outstanding as an error
  logic link_was_up = 1;
  always @(posedge clock) begin
    link_was_up <= link_up;
    if (link_was_up && !link_up)
      for (int t = 0; t < 256; t++)
        if (table_entries[t].live) begin
          table_entries[t].fail = 1;
          table_entries[t].cut = 1;
          table_entries[t].sent = 1;
          table_entries[t].retire_at = cycle;
        end
  end

  function automatic bit exhausting(entry_t e);
    return e.fail && e.op == OP_WRITE && (e.cut ? e.attempt != 0 && e.cuts == 2'd3 : e.attempt == 2'd3);
  endfunction

  function automatic bit due(int t);
    return table_entries[t].live && table_entries[t].sent && table_entries[t].retire_at <= cycle;
  endfunction

  // retire stream, one per cycle at most, oldest due first
  always @(posedge clock) begin
    retire_valid <= 1'b0;
    retire_exhausted <= 1'b0;
    if (!reset) begin
      int pick;
      entry_t e;
      pick = -1;
      for (int t = 0; t < 256; t++)
        if (due(t) && !(meet_exhaustion && exhausting(table_entries[t]) && cycle != meet_cycle)
            && (pick < 0 || table_entries[t].retire_at < table_entries[pick].retire_at))
          pick = t;
      if (meet_exhaustion && cycle == meet_cycle)
        for (int t = 0; t < 256; t++)
          if (due(t) && exhausting(table_entries[t])) pick = t;
      if (pick >= 0) begin
        e = table_entries[pick];
        retire_valid <= 1'b1;
        retire_op <= e.op;
        retire_address <= e.address;
        retire_length <= e.length;
        retire_error <= e.fail;
        retire_retrain <= e.fail && e.cut;
        retire_exhausted <= exhausting(e);
        table_entries[pick].live = 0;

        // a repair cut by a retrain goes out again under its own number, up to the fourth cut
        if (e.fail && e.op == OP_WRITE) begin
          table_entries[pick].held = 1;
          if (e.cut && e.attempt != 0 ? e.cuts != 2'd3 : e.attempt < 3) begin
            repair_queue.push_back(pick);
            repair_release.push_back(cycle + quarantine_cycles);
            repair_next.push_back(e.cut && e.attempt != 0 ? e.attempt : e.attempt + 2'd1);
            repair_next_cuts.push_back(e.cut && e.attempt != 0 ? e.cuts + 2'd1 : e.cuts);
          end
        end
        if (!e.fail && e.attempt != 0) repaired_ok++;
        live_count--;
        generation[pick] = generation[pick] + 1;
        free_tags.push_back(pick);
      end
    end
  end

  // repair requests after a short quarantine
  always @(posedge clock) begin
    if (repair_valid && repair_ready)
      repair_valid <= 1'b0;
    if (!repair_valid || (repair_valid && repair_ready)) begin
      bit held, meeting;
      held = repair_queue.size() > 0 && meet_exhaustion && (meet_cycle < 0 || cycle < meet_cycle)
             && table_entries[repair_queue[0]].address != exhausted_address;
      meeting = meet_exhaustion && cycle == meet_cycle;
      if (repair_queue.size() > 0 && repair_release[0] <= cycle && !held && (meeting || $urandom_range(15) == 0)) begin
        int t;
        t = repair_queue.pop_front();
        void'(repair_release.pop_front());
        repair_attempt <= repair_next.pop_front();
        repair_cuts <= repair_next_cuts.pop_front();
        repair_valid <= 1'b1;
        repair_id <= table_entries[t].id;
        repair_address <= table_entries[t].address;
        repair_length <= table_entries[t].length;
        repair_seed <= table_entries[t].seed;
      end
    end
  end

  // meeting planned two cycles ahead, once both sides wait
  always @(posedge clock) if (meet_exhaustion && !reset) begin
    if (meet_cycle < 0 && !repair_valid && repair_queue.size() > 0 && repair_release[0] <= cycle
        && table_entries[repair_queue[0]].address != exhausted_address)
      for (int t = 0; t < 256; t++)
        if (due(t) && exhausting(table_entries[t])) meet_cycle = cycle + 2;
    if (retire_valid && retire_exhausted && repair_valid && repair_ready) begin
      met_cycle = cycle;
      $display("repair_at_exhaustion: repair of %08h taken in cycle %0d with the retirement that ends the repairs of %08h",
               repair_address, cycle, retire_address);
    end
    if (met_cycle >= 0 && cycle > met_cycle && repair_valid && repair_ready)
      taken_after_stop++;
    if (met_cycle >= 0 && cycle > met_cycle && issue_valid && issue_ready) begin
      $display("ERROR %s of %08h (attempt %0d) issued in cycle %0d, after the error stop in cycle %0d",
               issue_op.name(), issue_address, issue_repair_attempt, cycle, met_cycle);
      issued_after_stop++;
      errors++;
    end
  end

  // port model: checks every message against the issue that made it
  int words_seen = 0;
  request_header_t header;
  logic [31:0] message_address;
  int messages = 0;
  assign request_ready = !reset && ($urandom_range(99) >= port_stall_percent);

  always @(posedge clock) begin
    if (!link_up)
      words_seen = 0;
    if (!reset && request_valid && request_ready && link_up) begin
      if (words_seen == 0) begin
        header = request_header_t'(request_data);
        if (header.message != MESSAGE_REQUEST || header.epoch != epoch
            || header.gen != generation[header.tag] || !table_entries[header.tag].live
            || header.op != table_entries[header.tag].op || header.id != table_entries[header.tag].id
            || header.length != table_entries[header.tag].length) begin
          $display("ERROR bad request header %h at cycle %0d", request_data, cycle);
          errors++;
        end
      end else if (words_seen == 1) begin
        message_address = request_data;
        if (request_data != table_entries[header.tag].address) begin
          $display("ERROR bad request address %h", request_data);
          errors++;
        end
      end else if (request_data != payload_word(table_entries[header.tag].seed,
                                                message_address + 32'(words_seen - 2))) begin
        $display("ERROR bad payload word %0d", words_seen - 2);
        errors++;
      end
      if (request_last != (words_seen == ((header.op == OP_READ) ? 1 : int'(header.length) + 2))) begin
        $display("ERROR request_last wrong at word %0d", words_seen);
        errors++;
      end
      words_seen = request_last ? 0 : words_seen + 1;
      if (request_last) begin
        messages++;
        table_entries[header.tag].sent = 1;
      end
    end
  end

  function automatic bit repair_on_link();
    for (int t = 0; t < 256; t++)
      if (table_entries[t].live && table_entries[t].sent && int'(table_entries[t].attempt) == cut_attempt)
        return 1;
    return 0;
  endfunction

  always @(posedge clock)
    if (link_drops && running) begin
      if (link_up && $urandom_range(4000) == 0) link_up <= 1'b0;
      else if (!link_up && $urandom_range(300) == 0) link_up <= 1'b1;
    end else if (link_up && cuts_left > 0 && repair_on_link()) begin
      link_up <= 1'b0;
      cuts_left <= cuts_left - 1;
    end else if (!link_up && $urandom_range(300) == 0) link_up <= 1'b1;

  task automatic run_script(int limit_cycles);
    expand_script();
    @(posedge clock);
    start <= 1'b1;
    @(posedge clock);
    start <= 1'b0;
    for (int c = 0; c < limit_cycles; c++) begin
      @(posedge clock);
      if (!running && live_count == 0 && repair_queue.size() == 0 && !repair_valid) break;
    end
    repeat (50) @(posedge clock);
  endtask

  task automatic compare_issues();
    if (issued_queue.size() != expected.size()) begin
      $display("ERROR issued %0d script requests, expected %0d", issued_queue.size(), expected.size());
      errors++;
    end
    for (int i = 0; i < issued_queue.size() && i < expected.size(); i++)
      if (issued_queue[i] != expected[i]) begin
        $display("ERROR request %0d: got %s id %0d len %0d addr %h, expected %s id %0d len %0d addr %h", i,
                 issued_queue[i].op.name(), issued_queue[i].id, issued_queue[i].length, issued_queue[i].address,
                 expected[i].op.name(), expected[i].id, expected[i].length, expected[i].address);
        errors++;
        break;
      end
    if (messages != issued_queue.size() + int'(repair_count) && !link_drops) begin
      $display("ERROR %0d messages for %0d issues", messages, issued_queue.size() + int'(repair_count));
      errors++;
    end
  endtask

  task automatic check_end(bit want_error, int want_code);
    if (want_error != error_stop || (want_error && int'(error_code) != want_code) || (!want_error && !done)) begin
      $display("ERROR end state done %0d error_stop %0d code %0d", done, error_stop, error_code);
      errors++;
    end
  endtask

  initial begin
    for (int t = 0; t < 256; t++) begin
      free_tags.push_back(t);
      generation[t] = 0;
      table_entries[t] = '{live: 0, held: 0, op: OP_READ, id: 0, length: 0, address: 0, seed: 0,
                           attempt: 0, cuts: 0, retire_at: 0, fail: 0, cut: 0, sent: 0};
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "mixed";
    repeat (5) @(posedge clock);
    reset <= 1'b0;
    repeat (1100) @(posedge clock);

    case (test_name)
      "full_rate_reads": begin
        latency_min = 150; latency_max = 250;
        put_descriptor(0, DESC_READ, 0, 0, 15, ADDRESS_LINEAR, 0, 20000, 32'h1000, 1, 0, 0);
        put_descriptor(1, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(200000);
        compare_issues();
        check_end(0, 0);
        $display("reads: %0d issued in %0d cycles, %.2f cycles per request, max live %0d",
                 issued_script, last_issue_cycle - first_issue_cycle,
                 real'(last_issue_cycle - first_issue_cycle) / real'(issued_script - 1), max_live);
        if (real'(last_issue_cycle - first_issue_cycle) / real'(issued_script - 1) > 3.0) begin
          $display("ERROR issue rate below one request per three cycles");
          errors++;
        end
      end
      "small_writes": begin
        latency_min = 400; latency_max = 600;
        put_descriptor(0, DESC_WRITE, 0, 0, 15, ADDRESS_LINEAR, 0, 5000, 32'h2000, 1, 32'h1234, 0);
        put_descriptor(1, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(100000);
        compare_issues();
        check_end(0, 0);
        $display("writes: %0d issued, %.2f cycles per request, max live %0d", issued_script,
                 real'(last_issue_cycle - first_issue_cycle) / real'(issued_script - 1), max_live);
        if (max_live < 100) begin
          $display("ERROR sequential writes reached only %0d outstanding", max_live);
          errors++;
        end
      end
      "write_readback": begin
        port_stall_percent = 20; issue_stall_percent = 20; latency_min = 5; latency_max = 300;
        put_descriptor(0, DESC_WRITE, 3, 2, 3, ADDRESS_LINEAR, 0, 32, 32'h3000, 4, 32'h55, 0);
        put_descriptor(1, DESC_READ, 3, 5, 1, ADDRESS_LINEAR, 0, 32, 32'h3000, 4, 32'h55, 0);
        put_descriptor(2, DESC_WRITE, 0, 0, 15, ADDRESS_RANDOM, 0, 64, 32'h3000, 32'h7F, 32'h77, 0);
        put_descriptor(3, DESC_READ, 1, 9, 0, ADDRESS_RANDOM, 2, 64, 32'h3000, 32'h7F, 32'h77, 0);
        put_descriptor(4, DESC_LOOP, 0, 0, 0, ADDRESS_LINEAR, 0, 5, 0, 0, 0, 4);
        put_descriptor(5, DESC_FENCE, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        put_descriptor(6, DESC_DELAY, 0, 0, 0, ADDRESS_LINEAR, 0, 100, 0, 0, 0, 0);
        put_descriptor(7, DESC_READ, 15, 0, 0, ADDRESS_LINEAR, 0, 4, 32'h3000, 16, 32'h55, 0);
        put_descriptor(8, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(400000);
        compare_issues();
        check_end(0, 0);
        $display("write_readback: %0d requests, %0d fetch commands", issued_script, fetch_commands);
        if (fetch_commands > 9 + 1) begin
          $display("ERROR loop replay fetched descriptors again");
          errors++;
        end
      end
      "crossing": begin
        put_descriptor(0, DESC_READ, 3, 0, 0, ADDRESS_LINEAR, 0, 10, 32'h4000, 3, 0, 0);
        put_descriptor(1, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(20000);
        compare_issues();
        check_end(1, 1);
      end
      "nested_loop": begin
        put_descriptor(0, DESC_READ, 0, 0, 0, ADDRESS_LINEAR, 0, 2, 32'h4000, 1, 0, 0);
        put_descriptor(1, DESC_LOOP, 0, 0, 0, ADDRESS_LINEAR, 0, 1, 0, 0, 0, 1);
        put_descriptor(2, DESC_LOOP, 0, 0, 0, ADDRESS_LINEAR, 0, 1, 0, 0, 0, 2);
        put_descriptor(3, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(20000);
        compare_issues();
        check_end(1, 3);
      end
      "write_repair": begin
        fail_write_tag_count = 3; repair_failures = 1; latency_min = 10; latency_max = 100;
        put_descriptor(0, DESC_WRITE, 1, 0, 3, ADDRESS_LINEAR, 0, 40, 32'h5000, 2, 32'h99, 0);
        put_descriptor(1, DESC_READ, 1, 4, 3, ADDRESS_LINEAR, 0, 40, 32'h5000, 2, 32'h99, 0);
        put_descriptor(2, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(100000);
        compare_issues();
        check_end(0, 0);
        $display("write_repair: %0d repairs issued, %0d succeeded", repair_count, repaired_ok);
        if (repaired_ok != 3 || repair_count != 6) begin
          $display("ERROR repair count");
          errors++;
        end
      end
      "repair_failed": begin
        fail_write_tag_count = 1; repair_failures = 3; latency_min = 10; latency_max = 50;
        put_descriptor(0, DESC_WRITE, 0, 0, 0, ADDRESS_LINEAR, 0, 4, 32'h6000, 1, 32'h3, 0);
        put_descriptor(1, DESC_DELAY, 0, 0, 0, ADDRESS_LINEAR, 0, 100000, 0, 0, 0, 0);
        put_descriptor(2, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(200000);
        compare_issues();
        check_end(1, 4);
      end
      "repair_retrain": begin
        // the third repair of a write is cut by three retrains and still goes through
        fail_write_tag_count = 1; repair_failures = 2; cut_attempt = 3; cuts_left = 3;
        latency_min = 100; latency_max = 200;
        put_descriptor(0, DESC_WRITE, 0, 0, 0, ADDRESS_LINEAR, 0, 4, 32'h6000, 1, 32'h3, 0);
        put_descriptor(1, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(200000);
        compare_issues();
        check_end(0, 0);
        $display("repair_retrain: %0d repairs issued, %0d succeeded, %0d cuts left", repair_count, repaired_ok,
                 cuts_left);
        if (cuts_left != 0 || repaired_ok != 1 || repair_count != 6) begin
          $display("ERROR repair count");
          errors++;
        end
      end
      "repair_cut_out": begin
        // the first repair of a write is cut by four retrains, and the fourth stops the script
        fail_write_tag_count = 1; cut_attempt = 1; cuts_left = 4;
        latency_min = 100; latency_max = 200;
        put_descriptor(0, DESC_WRITE, 0, 0, 0, ADDRESS_LINEAR, 0, 1, 32'h6000, 1, 32'h3, 0);
        put_descriptor(1, DESC_DELAY, 0, 0, 0, ADDRESS_LINEAR, 0, 100000, 0, 0, 0, 0);
        put_descriptor(2, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(200000);
        compare_issues();
        check_end(1, 5);
        $display("repair_cut_out: %0d repairs issued, %0d succeeded, %0d cuts left", repair_count, repaired_ok,
                 cuts_left);
        if (cuts_left != 0 || repaired_ok != 0 || repair_count != 4) begin
          $display("ERROR repair count");
          errors++;
        end
      end
      "link_down": begin
        link_drops = 1; latency_min = 20; latency_max = 300; port_stall_percent = 10;
        put_descriptor(0, DESC_WRITE, 3, 0, 15, ADDRESS_LINEAR, 0, 3000, 32'h8000, 4, 32'h21, 0);
        put_descriptor(1, DESC_READ, 0, 0, 15, ADDRESS_RANDOM, 0, 3000, 32'h8000, 32'h3FF, 32'h21, 0);
        put_descriptor(2, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(400000);
        compare_issues();
        link_drops = 0;
        check_end(0, 0);
        $display("link_down: %0d requests, %0d repairs, %0d messages", issued_script, repair_count, messages);
      end
      "memory_reset": begin
        drop_memory_once = 1;
        put_descriptor(0, DESC_READ, 1, 0, 3, ADDRESS_LINEAR, 0, 10, 32'h1000, 2, 0, 0);
        put_descriptor(1, DESC_WRITE, 1, 0, 3, ADDRESS_LINEAR, 0, 10, 32'h2000, 2, 5, 0);
        put_descriptor(2, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(50000);
        compare_issues();
        check_end(0, 0);
        if (drop_memory_once) begin
          $display("ERROR memory reset never happened");
          errors++;
        end
      end
      "stop_start": begin
        put_descriptor(0, DESC_READ, 0, 0, 0, ADDRESS_LINEAR, 0, 100000, 32'h1000, 1, 0, 0);
        put_descriptor(1, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        expand_script();
        @(posedge clock);
        start <= 1'b1;
        @(posedge clock);
        start <= 1'b0;
        repeat (2000) @(posedge clock);
        stop <= 1'b1;
        @(posedge clock);
        stop <= 1'b0;
        repeat (2000) @(posedge clock);
        if (running || done || error_stop) begin
          $display("ERROR state after stop");
          errors++;
        end
        begin
          int earlier;
          earlier = issued_queue.size();
          put_descriptor(0, DESC_READ, 0, 0, 0, ADDRESS_LINEAR, 0, 50, 32'h1000, 1, 0, 0);
          while (live_count != 0) @(posedge clock);
          repeat (20) @(posedge clock);
          issued_queue.delete();
          messages = int'(-repair_count);
          run_script(20000);
          compare_issues();
          check_end(0, 0);
          $display("stop_start: %0d requests before stop, %0d after restart", earlier, issued_queue.size());
        end
      end
      "long_script": begin
        latency_min = 20; latency_max = 100;
        for (int d = 0; d < 150; d++)
          put_descriptor(d, (d % 3 == 2) ? DESC_WRITE : DESC_READ, d % 4, d % 16, d % 5, ADDRESS_LINEAR,
                         0, 3 + d % 4, 32'h10000 + 32'(d * 64), 1 + d % 2, 32'(d), 0);
        put_descriptor(150, DESC_LOOP, 0, 0, 0, ADDRESS_LINEAR, 0, 3, 0, 0, 0, 32);
        for (int d = 151; d < 300; d++)
          put_descriptor(d, DESC_READ, 0, 0, 1, ADDRESS_RANDOM, 0, 2, 32'h20000, 32'hFF, 32'(d), 0);
        put_descriptor(300, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(400000);
        compare_issues();
        check_end(0, 0);
        $display("long_script: %0d requests, %0d fetch commands", issued_script, fetch_commands);
        if (fetch_commands < 301 || fetch_commands > 301 + 32) begin
          $display("ERROR fetch count");
          errors++;
        end
      end
      "gap": begin
        put_descriptor(0, DESC_READ, 0, 0, 0, ADDRESS_LINEAR, 20, 50, 32'h1000, 1, 0, 0);
        put_descriptor(1, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(20000);
        compare_issues();
        check_end(0, 0);
        $display("gap: %0d requests over %0d cycles", issued_script, last_issue_cycle - first_issue_cycle);
        if (last_issue_cycle - first_issue_cycle < 49 * 20) begin
          $display("ERROR gap not kept");
          errors++;
        end
      end
      "aliasing": begin
        // every block of this stride hashes to one filter slot
        latency_min = 10; latency_max = 60; issue_stall_percent = 10;
        put_descriptor(0, DESC_WRITE, 1, 0, 15, ADDRESS_LINEAR, 0, 60, 32'h0, 32'd1025 * 16, 32'h5, 0);
        put_descriptor(1, DESC_READ, 3, 3, 7, ADDRESS_LINEAR, 0, 60, 32'h0, 32'd1025 * 16, 32'h5, 0);
        put_descriptor(2, DESC_LOOP, 0, 0, 0, ADDRESS_LINEAR, 0, 2, 0, 0, 0, 2);
        put_descriptor(3, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(100000);
        compare_issues();
        check_end(0, 0);
        $display("aliasing: %0d requests, max live %0d", issued_script, max_live);
      end
      "random_example": begin
        put_descriptor(0, DESC_READ, 3, 0, 0, ADDRESS_RANDOM, 0, 4, 32'h0010_0000, 32'h0000_FFFF, 32'hDEAD_BEEF, 0);
        put_descriptor(1, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(20000);
        compare_issues();
        check_end(0, 0);
        if (issued_queue.size() != 4 || issued_queue[0].address != 32'h0010_BEEC || issued_queue[1].address != 32'h0010_DF74
            || issued_queue[2].address != 32'h0010_6FB8 || issued_queue[3].address != 32'h0010_B7DC) begin
          $display("ERROR random addresses differ from the worked example");
          errors++;
        end
      end
      "streamed_reads": begin
        latency_min = 150; latency_max = 250;
        for (int d = 0; d < 100; d++)
          put_descriptor(d, DESC_READ, 0, d % 16, 0, ADDRESS_LINEAR, 0, 48, 32'h40000 + 32'(d * 48), 1, 0, 0);
        put_descriptor(100, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(100000);
        compare_issues();
        check_end(0, 0);
        $display("streamed reads: %0d issued, %.2f cycles per request, %0d fetch commands", issued_script,
                 real'(last_issue_cycle - first_issue_cycle) / real'(issued_script - 1), fetch_commands);
        if (real'(last_issue_cycle - first_issue_cycle) / real'(issued_script - 1) > 3.0) begin
          $display("ERROR streamed script below one request per three cycles");
          errors++;
        end
      end
      "write_rate": begin
        latency_min = 150; latency_max = 250;
        put_descriptor(0, DESC_WRITE, 0, 0, 15, ADDRESS_LINEAR, 0, 20000, 32'h2000, 1, 32'h1234, 0);
        put_descriptor(1, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(200000);
        compare_issues();
        check_end(0, 0);
        $display("write rate: %0d issued, %.2f cycles per request, max live %0d", issued_script,
                 real'(last_issue_cycle - first_issue_cycle) / real'(issued_script - 1), max_live);
        if (real'(last_issue_cycle - first_issue_cycle) / real'(issued_script - 1) > 3.05) begin
          $display("ERROR 4-byte writes below one request per three cycles");
          errors++;
        end
      end
      "final_write_repair": begin
        // the last write of a script fails and its repair leaves quarantine long after the script ends
        fail_write_tag_count = 1; quarantine_cycles = 3000; latency_min = 10; latency_max = 50;
        put_descriptor(0, DESC_WRITE, 0, 0, 0, ADDRESS_LINEAR, 0, 1, 32'h7000, 1, 32'h42, 0);
        put_descriptor(1, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        expand_script();
        @(posedge clock);
        start <= 1'b1;
        @(posedge clock);
        start <= 1'b0;
        @(posedge clock);
        for (int c = 0; c < 20000 && running; c++) begin
          if (done) begin
            $display("ERROR done set while running at cycle %0d", cycle);
            errors++;
            break;
          end
          @(posedge clock);
        end
        if (running || !done || repair_count != 1 || repaired_ok != 1 || live_count != 0
            || repair_queue.size() != 0 || repair_valid) begin
          $display("ERROR end of script with a repair open: running %0d done %0d repairs %0d ok %0d live %0d queued %0d",
                   running, done, repair_count, repaired_ok, live_count, repair_queue.size());
          errors++;
        end
        compare_issues();
        check_end(0, 0);

        // restart at once with a write and read-back of the same word
        put_descriptor(0, DESC_WRITE, 0, 0, 0, ADDRESS_LINEAR, 0, 1, 32'h7000, 1, 32'h43, 0);
        put_descriptor(1, DESC_READ, 0, 0, 0, ADDRESS_LINEAR, 0, 1, 32'h7000, 1, 32'h43, 0);
        put_descriptor(2, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        issued_queue.delete();
        messages = 0;
        begin
          int repairs_before;
          repairs_before = int'(repair_count);
          run_script(20000);
          messages = messages + repairs_before;
          compare_issues();
          check_end(0, 0);
          if (int'(repair_count) != repairs_before) begin
            $display("ERROR a repair of the first run was issued during the second");
            errors++;
          end
        end
      end
      // Write A fails at every attempt, and B and C fail once. The retirement of A's attempt 3, which ends its
      // repairs, is given in the cycle in which the engine takes B's repair. C's repair follows the stop.
      "repair_at_exhaustion": begin
        fail_write_tag_count = 3; repair_failures = 3; latency_min = 10; latency_max = 50;
        meet_exhaustion = 1; exhausted_address = 32'h6000;
        put_descriptor(0, DESC_WRITE, 0, 0, 0, ADDRESS_LINEAR, 0, 1, 32'h6000, 1, 32'h3, 0);
        put_descriptor(1, DESC_DELAY, 0, 0, 0, ADDRESS_LINEAR, 0, 3000, 0, 0, 0, 0);
        put_descriptor(2, DESC_WRITE, 0, 1, 1, ADDRESS_LINEAR, 0, 2, 32'h6100, 16, 32'h4, 0);
        put_descriptor(3, DESC_DELAY, 0, 0, 0, ADDRESS_LINEAR, 0, 100000, 0, 0, 0, 0);
        put_descriptor(4, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        run_script(50000);
        compare_issues();
        check_end(1, 4);
        $display("repair_at_exhaustion: %0d repairs issued, %0d issues and %0d repairs taken after the stop, running %0d",
                 repair_count, issued_after_stop, taken_after_stop, running);
        if (met_cycle < 0) begin
          $display("ERROR no repair was taken in the cycle of the retirement that ends a write's repairs");
          errors++;
        end
        if (repair_count != 3) begin
          $display("ERROR %0d repairs issued, only the three of the first write expected", repair_count);
          errors++;
        end
        if (taken_after_stop != 1) begin
          $display("ERROR %0d repairs taken after the stop, the repair of the third write expected", taken_after_stop);
          errors++;
        end
        if (running || repair_queue.size() != 0 || repair_valid) begin
          $display("ERROR run not ended or a repair not taken after the stop");
          errors++;
        end
      end
      // The fetch command of the first run is held ungranted across its stop and the next start. In the card
      // the engine's command is taken at once and waits for its grant in the memory port, so this arm is
      // reached there only by a start in the first cycle of a memory reset.
      "start_fetch_waiting": begin
        int limit;
        for (int d = 0; d < 100; d++)
          put_descriptor(d, DESC_READ, 0, 0, 0, ADDRESS_LINEAR, 0, 1, 32'h8000 + 32'(16 * d), 1, 0, 0);
        put_descriptor(100, DESC_END, 0, 0, 0, ADDRESS_LINEAR, 0, 0, 0, 0, 0, 0);
        @(posedge clock);
        start <= 1'b1;
        @(posedge clock);
        start <= 1'b0;
        repeat (1500) @(posedge clock);
        hold_grant = 1;
        limit = 2000;
        while (!(mem_cmd_valid && !mem_cmd_ready) && limit > 0) begin
          @(posedge clock);
          limit--;
        end
        stop <= 1'b1;
        @(posedge clock);
        stop <= 1'b0;
        limit = 20000;
        while (running && limit > 0) begin
          @(posedge clock);
          limit--;
        end
        if (running || !(mem_cmd_valid && !mem_cmd_ready)) begin
          $display("ERROR no fetch waiting for its grant when the run ended, running %0d", running);
          errors++;
        end
        $display("start_fetch_waiting: %0d requests before the stop, fetch index %0d held", issued_queue.size(),
                 engine.fetch_index);
        issued_queue.delete();
        messages = 0;
        expand_script();

        // the grant comes in the cycle after the start, when a command left waiting still carries the old
        // run's address
        @(negedge clock);
        hold_grant = 0;
        @(posedge clock);
        start <= 1'b1;
        @(posedge clock);
        start <= 1'b0;
        limit = 20000;
        while ((running || live_count != 0) && limit > 0) begin
          @(posedge clock);
          limit--;
        end
        repeat (50) @(posedge clock);
        compare_issues();
        check_end(0, 0);
        if (issued_queue.size() > 0) $display("start_fetch_waiting: first request of the new run to %08h",
                                              issued_queue[0].address);
      end
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

`ifdef DEBUG
  always @(posedge clock) if (cycle > `DEBUG && cycle < `DEBUG + 150)
    $display("%0d fs=%0d fi=%0d fw=%0d end=%0d es=%0d ei=%0d run=%0d cand=%0d busy=%0d full=%0d iv=%0d ir=%0d ov=%0d live=%0d cv=%0d cr=%0d mr=%0d", cycle,
      engine.fetch_state, engine.fetch_index, engine.fetch_word, engine.fetch_end, engine.exec_state, engine.exec_index,
      running, engine.candidate_count, engine.check_first, engine.issue_full, issue_valid, issue_ready, offer_valid, live_count, mem_cmd_valid, mem_cmd_ready, mem_ready);
`endif

  initial begin
    #50ms;
    $display("FAIL timeout");
    $finish;
  end

endmodule
