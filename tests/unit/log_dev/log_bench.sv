`timescale 1ns / 1ps

module log_bench;
  import serenje_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  string test_name;
  int    errors = 0;
  time_t now = 32'hFFFF_F000;
  always @(posedge clock) now <= now + 32'd1;

  // settings
  int          event_percent = 20;
  int          trace_percent = 80;
  int          error_class = -1;
  int          error_port = 0;
  int          memory_ready_percent = 100;
  int          memory_latency = 20;
  bit          memory_resets = 0;
  logic [4:0]  sample_shift = 5'd2;
  logic        trace_enable = 1'b1;
  logic [15:0] trigger_mask = 16'h0000;
  int          port_percent [4] = '{-1, -1, -1, -1};
  int          pair_cycles = 0;
  int          backdate_percent = 0;
  logic        statistics_clear = 1'b0;
  logic        clear_statistics = 1'b0;
  logic        statistics_flush;

  // builders
  logic [1:0]   event_valid [4];
  judge_event_t events [4][2];
  logic [3:0]   record_valid, record_many, record_raised, record_ready, trigger, trigger_queued;
  logic         trigger_armed;
  logic         discard;
  log_record_t  records [4];
  logic [31:0]  dropped [4];

  for (genvar port = 0; port < 4; port++) begin : builder
    log_builder #(.PORT(2'(port))) unit (
      .clock, .reset, .clear (flush), .statistics_clear (statistics_clear || statistics_flush), .now,
      .event_valid  (event_valid[port]),
      .events       (events[port]),
      .trace_enable,
      .sample_restart (1'b0),
      .sample_shift,
      .trigger_mask,
      .trigger_armed,
      .record_valid (record_valid[port]),
      .record       (records[port]),
      .record_many  (record_many[port]),
      .record_raised (record_raised[port]),
      .record_ready (record_ready[port]),
      .discard,
      .trigger      (trigger[port]),
      .trigger_queued (trigger_queued[port]),
      .dropped      (dropped[port])
    );
  end

  // merge
  logic        log_enable = 1, trigger_arm = 0, trigger_request = 0, log_restart = 0;
  logic [31:0] post_count = 0;
  logic [31:0] log_pointer, log_written, log_wraps, log_trigger, post_remaining, log_dropped, log_read, log_overrun;
  logic        keep_unread = 0, read_write = 0;
  logic [21:0] read_value = 0;
  logic [4:0]  ring_size = 5'd15;
  logic        flush;
  logic        triggered, frozen;
  logic        por_reset;
  assign por_reset = reset;
  logic        mem_cmd_valid, mem_cmd_ready = 0, mem_cmd_write;
  logic [23:0] mem_cmd_address;
  logic [3:0]  mem_cmd_length;
  logic        mem_wdata_valid, mem_wdata_ready = 0;
  logic [31:0] mem_wdata;
  logic        mem_rdata_valid = 0, mem_rdata_last = 0, mem_done = 0, mem_ready = 1;
  logic [31:0] mem_rdata = 0;

  // a small ring, so that the tests can fill it
  int RING    = 32_768;
  int RESERVE = 1_024;

  always_ff @(posedge clock) trigger_armed <= trigger_arm && !triggered;

  log_merge merge (.*);

  // class counts beside each builder, fed the same events
  logic [3:0]  count_read = '0;
  logic [9:0]  count_address = '0;
  logic [31:0] count_data [4];
  logic [3:0]  count_data_valid;

  for (genvar port = 0; port < 4; port++) begin : counts
    statistics unit (
      .clock, .reset, .clear (statistics_clear), .class_clear (statistics_flush), .now,
      .histogram_control (HISTOGRAM_CONTROL_RESET), .histogram_offset ('0), .histogram_clear (1'b0),
      .done_valid (1'b0), .done_id ('0), .done_op (OP_READ), .done_latency ('0),
      .event_valid (event_valid[port]), .events (events[port]),
      .read_valid (count_read[port]), .read_address (count_address),
      .read_data (count_data[port]), .read_data_valid (count_data_valid[port])
    );
  end

  task automatic read_count(int port, int class_index, output longint value);
    int waited = 0;
    @(posedge clock);
    count_read[port] <= 1'b1;
    count_address    <= 10'((PORT_ERROR_COUNT >> 2) + class_index);
    @(posedge clock);
    count_read[port] <= 1'b0;
    while (!count_data_valid[port] && waited < 20) begin
      @(posedge clock);
      waited++;
    end
    if (!count_data_valid[port]) begin
      $display("ERROR port %0d class %0d count never answered", port, class_index);
      errors++;
    end
    value = longint'(count_data[port]);
  endtask

  // records taken by the merge from each builder, and the cap on them
  int taken [4] = '{0, 0, 0, 0};
  int cap_cycles = 0;

  always @(posedge clock) begin
    if (!reset) cap_cycles <= cap_cycles + 1;
    for (int port = 0; port < 4; port++)
      if (record_valid[port] && record_ready[port] && !discard) begin
        taken[port] <= taken[port] + 1;
        if (taken[port] + 1 > cap_cycles / 24 + 8 + 1) begin
          $display("ERROR port %0d took %0d records in %0d cycles", port, taken[port] + 1, cap_cycles);
          errors++;
        end
      end
  end

  // one position, in two forms
  always @(negedge clock)
    if (!reset && !flush && log_written != ((log_wraps * 32'(RING) + log_pointer) & 32'h3F_FFFF)) begin
      $display("ERROR written %0d against wraps %0d and pointer %0d", log_written, log_wraps, log_pointer);
      errors++;
    end

  // the fetched slot is never written in the same cycle
  // the fifo's block ram has no read-during-write bypass, so such a write would return a wrong record
  for (genvar port = 0; port < 4; port++) begin : slot_check
    always @(negedge clock) begin
      logic [9:0] write_at;
      logic [9:0] read_at;
      logic [9:0] second_at;
      write_at  = builder[port].unit.fifo.write_pointer;
      read_at   = builder[port].unit.fifo.read_pointer;
      second_at = write_at + 10'd1;
      if (builder[port].unit.fifo.fetch &&
          ((builder[port].unit.fifo.accepted[0] && write_at[8:0] == read_at[8:0]) ||
           (builder[port].unit.fifo.accepted[1] && second_at[8:0] == read_at[8:0]))) begin
        $display("ERROR port %0d writes fifo slot %0d as it is fetched", port, read_at[8:0]);
        errors++;
      end
    end
  end

  // event sources and reference
  log_record_t expected [4][$];
  longint      kept_total = 0;
  int          trace_seen [4];
  int          fifo_peak = 0;

  always @(posedge clock)
    if (int'(builder[0].unit.fifo.stored) > fifo_peak) fifo_peak = int'(builder[0].unit.fifo.stored);
  int          events_sent = 0;

  always @(posedge clock) begin
    if (pair_cycles > 0) pair_cycles <= pair_cycles - 1;
    for (int port = 0; port < 4; port++) begin
      event_valid[port] <= 2'b00;
      if (!reset)
        for (int lane = 0; lane < 2; lane++)
          if ($urandom_range(99) < (port_percent[port] < 0 ? event_percent : port_percent[port]) ||
              (inject_port == port && lane == 0) || (port == 0 && pair_cycles > 0)) begin
            judge_event_t e;
            log_record_t r;
            bit keep;
            e = '0;
            e.record_class = ($urandom_range(99) < trace_percent) ? CLASS_TRACE
                                                                  : record_class_t'($urandom_range(12, 1));
            if (e.record_class == CLASS_MISCOMPARE) e.record_class = CLASS_ORDER;
            if (port == 0 && pair_cycles > 0) e.record_class = lane == 0 ? CLASS_TIMEOUT : CLASS_LATE;
            e.tag = 8'($urandom());
            e.id = 4'($urandom());
            e.time_stamp = now;
            // as a TIMEOUT carries its deadline
            if ($urandom_range(99) < backdate_percent) e.time_stamp = now - 32'($urandom_range(400, 1));
            if (clear_seen && $signed(e.time_stamp - clear_time) < 0) stale_sent++;
            e.detail_a = $urandom();
            e.detail_b = events_sent;
            events_sent++;
            if (inject_port == port && lane == 0) begin
              e = '{record_class: inject_class, primary: 1'b1, op: OP_READ, tag: 8'hAA, gen: 4'h1, id: 4'h2,
                    epoch: 4'h3, offset: 4'h0, time_stamp: now, detail_a: 32'h1234, detail_b: 32'hFFFF_FFFF};
              inject_port = -1;
            end
            keep = 1;
            if (e.record_class == CLASS_TRACE) begin
              keep = trace_enable && sample_shift != 31
                     && ((trace_seen[port] & ((1 << sample_shift) - 1)) == 0);
              trace_seen[port]++;
            end
            events[port][lane] <= e;
            event_valid[port][lane] <= 1'b1;
            if (keep) begin
              r = '0;
              r.detail_b = e.detail_b; r.detail_a = e.detail_a; r.time_stamp = e.time_stamp;
              r.record_class = e.record_class; r.port = 2'(port); r.primary = e.primary; r.op = e.op;
              r.tag = e.tag; r.gen = e.gen; r.id = e.id; r.epoch = e.epoch; r.offset = e.offset;
              expected[port].push_back(r);
              kept_total++;
            end
          end
    end
  end

  int            inject_port = -1;
  record_class_t inject_class;
  bit            clear_seen = 0;
  time_t         clear_time;
  int            stale_sent = 0;

  task automatic inject(int port, record_class_t kind);
    inject_class = kind;
    inject_port = port;
    @(posedge clock);
    @(posedge clock);
  endtask

  // memory model: the ring is kept by word address, commands finish in order
  logic [31:0] ring_words [logic [23:0]];
  typedef struct { logic [23:0] address; int due; int words; logic [31:0] data [16]; } write_t;
  write_t      in_flight [$];
  write_t      receiving;
  int          receive_words = -1;
  int          cycle = 0;
  int          memory_resets_done = 0;
  int          done_delay = 0;
  bit          tear = 0;
  write_t      landed [$];
  int          voided_after_landing = 0;
  int          bursts_cut = 0;
  int          batches = 0;
  int          commands_seen = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
    mem_done <= 1'b0;
    if (mem_ready) begin
      if (mem_cmd_valid && mem_cmd_ready) begin
        if (!mem_cmd_write || (mem_cmd_length != 4'd3 && mem_cmd_length != 4'd15)) begin
          $display("ERROR log command not a write of one or four records");
          errors++;
        end
        receiving.address = mem_cmd_address;
        if (mem_cmd_address - SDRAM_LOG_BASE + 24'(int'(mem_cmd_length) + 1) > 24'(4 * RING)) begin
          $display("ERROR command at word %h runs past the ring of %0d records", mem_cmd_address, RING);
          errors++;
        end
        receiving.words = int'(mem_cmd_length) + 1;
        if (mem_cmd_length == 4'd15) batches++;
        commands_seen++;
        receive_words = 0;
      end
      if (mem_wdata_valid && mem_wdata_ready) begin
        if (receive_words < 0) begin
          $display("ERROR write data before its command");
          errors++;
        end else begin
          receiving.data[receive_words] = mem_wdata;
          receive_words++;
          if (receive_words == receiving.words) begin
            receiving.due = cycle + memory_latency + $urandom_range(10);
            in_flight.push_back(receiving);
            receive_words = -1;
          end
        end
      end
      if (in_flight.size() > 0 && in_flight[0].due <= cycle) begin
        write_t w;
        w = in_flight.pop_front();
        for (int k = 0; k < w.words; k++) ring_words[w.address + 24'(k)] = w.data[k];
        if (done_delay == 0) begin
          mem_done <= 1'b1;
        end else begin
          w.due = cycle + done_delay;
          landed.push_back(w);
        end
      end
      if (landed.size() > 0 && landed[0].due <= cycle) begin
        void'(landed.pop_front());
        mem_done <= 1'b1;
      end
      if (memory_resets && $urandom_range(3000) == 0 && (in_flight.size() > 0 || landed.size() > 0)) begin
        if (landed.size() > 0) voided_after_landing++;
        if (tear && in_flight.size() > 0) begin
          int cut = $urandom_range(in_flight[0].words - 1);
          for (int k = 0; k < cut; k++) ring_words[in_flight[0].address + 24'(k)] = in_flight[0].data[k];
          bursts_cut++;
        end
        mem_ready <= 1'b0;
        landed.delete();
        in_flight.delete();
        receive_words = -1;
        memory_resets_done++;
      end
    end else if ($urandom_range(20) == 0) begin
      mem_ready <= 1'b1;
    end
    // a command is taken only after the last word of the one before, as in the memory port
    mem_cmd_ready   <= mem_ready && receive_words < 0 && ($urandom_range(99) < memory_ready_percent);
    mem_wdata_ready <= mem_ready && ($urandom_range(99) < memory_ready_percent);
  end

  // checks on the finished ring
  log_record_t ring [$];

  task automatic collect_ring();
    ring.delete();
    for (int index = 0; index < int'(log_pointer); index++) begin
      log_record_t r;
      logic [23:0] base = SDRAM_LOG_BASE + 24'(index * 4);
      for (int k = 0; k < 4; k++) begin
        if (!ring_words.exists(base + 24'(k))) begin
          $display("ERROR ring slot %0d word %0d never written", index, k);
          errors++;
          return;
        end
        r[32 * k +: 32] = ring_words[base + 24'(k)];
      end
      ring.push_back(r);
    end
  endtask

  // host reader: reads what is written, drops what the card says was overwritten
  // meanwhile, and then tells the card how far it has read
  longint host_count = 0;

  function automatic longint card_read_count();
    return host_count + longint'((log_read[21:0] - 22'(host_count)) & 22'h3F_FFFF);
  endfunction

  task automatic read_once();
    longint      written;
    longint      first;
    longint      card;
    log_record_t got [$];
    written = longint'(log_wraps) * RING + longint'(log_pointer);
    first = card_read_count() > host_count ? card_read_count() : host_count;
    for (longint n = first; n < written; n++) begin
      log_record_t r;
      logic [23:0] base = SDRAM_LOG_BASE + 24'((n % RING) * 4);
      for (int k = 0; k < 4; k++) r[32 * k +: 32] = ring_words[base + 24'(k)];
      got.push_back(r);
    end
    repeat (50) @(posedge clock);
    card = card_read_count();
    for (longint n = first; n < written; n++)
      if (n >= card) ring.push_back(got[n - first]);
    host_count = written;
    read_value <= 22'(written);
    read_write <= 1'b1;
    @(posedge clock);
    read_write <= 1'b0;
    @(posedge clock);
  endtask

  // marks the merge made, when a test knows them; overrun counts marks too
  int marks_made = -1;

  task automatic check_ring(bit expect_all);
    int     next [4];
    longint in_ring = 0;
    longint marks_in_ring = 0;
    longint builder_drops = 0;
    for (int port = 0; port < 4; port++) next[port] = 0;
    foreach (ring[index]) begin
      log_record_t r = ring[index];
      int port = int'(r.port);
      bit found = 0;
      if (r.record_class == CLASS_MARK) begin
        marks_in_ring++;
        continue;
      end
      in_ring++;
      // records of one port arrive in order, possibly with gaps where some were dropped
      while (next[port] < expected[port].size()) begin
        if (expected[port][next[port]] == r) begin
          found = 1;
          next[port]++;
          break;
        end
        next[port]++;
      end
      if (!found) begin
        $display("ERROR ring record %0d (port %0d, class %0d) not expected here", index, port, r.record_class);
        errors++;
        return;
      end
    end
    for (int port = 0; port < 4; port++) builder_drops += dropped[port];
    $display("kept %0d, in ring %0d, builder dropped %0d, merge dropped %0d, overrun %0d, memory resets %0d",
             kept_total, in_ring, builder_drops, log_dropped, log_overrun, memory_resets_done);
    if (marks_made < 0) marks_made = int'(marks_in_ring);
    if (expect_all && kept_total + marks_made !=
        in_ring + marks_in_ring + builder_drops + longint'(log_dropped) + longint'(log_overrun)) begin
      $display("ERROR records unaccounted for: %0d", kept_total + marks_made - in_ring - marks_in_ring -
               builder_drops - longint'(log_dropped) - longint'(log_overrun));
      errors++;
    end
  endtask

  task automatic drain();
    int quiet = 0;
    event_percent = 0;
    for (int c = 0; c < 200000 && quiet < 200; c++) begin
      @(posedge clock);
      quiet = (record_valid == 4'b0000 && in_flight.size() == 0 && !mem_cmd_valid) ? quiet + 1 : 0;
    end
  endtask

  // a log clear that also clears the class counts, with one port storming, records back-dated
  // across the clear, memory resets voiding writes and a host reading a small ring too slowly.
  // every count must equal that class's records in the new ring plus the records missing from it,
  // and the missing records must equal the drop counts.
  task automatic joint_clear(bit keep);
    longint made [4][16];
    longint in_ring [4][16];
    longint missing = 0;
    longint counters = 0;
    longint value;
    int     marks_read = 0;
    int     flushes = 0;
    sample_shift = 5'd0; trace_percent = 60; event_percent = 8; backdate_percent = 20;
    port_percent = '{100, -1, -1, -1};
    memory_resets = 1;
    ring_size = 5'd10;
    keep_unread = keep;
    repeat (6000) @(posedge clock);

    clear_statistics <= 1'b1;
    log_restart <= 1'b1;
    @(posedge clock);
    log_restart <= 1'b0;
    while (!flush) begin
      @(posedge clock);
      flushes++;
    end
    clear_time = now;
    clear_seen = 1;
    if (!statistics_flush) begin
      $display("ERROR the flush did not clear the statistics");
      errors++;
    end
    clear_statistics <= 1'b0;
    RING = 1024;
    RESERVE = 32;
    host_count = 0;
    ring.delete();
    $display("clear: flush %0d cycles after the write, port 0 fifo held %0d, dropped %0d", flushes,
             int'(builder[0].unit.fifo.stored), dropped[0]);

    repeat (8) begin
      repeat (5000) @(posedge clock);
      read_once();
    end
    memory_resets = 0;
    port_percent = '{-1, -1, -1, -1};
    drain();
    read_once();

    // the old log leaves the reference
    kept_total = 0;
    for (int port = 0; port < 4; port++) begin
      log_record_t kept [$];
      foreach (expected[port][k])
        if ($signed(expected[port][k].time_stamp - clear_time) >= 0) kept.push_back(expected[port][k]);
      expected[port] = kept;
      kept_total += kept.size();
      for (int c = 0; c < 16; c++) begin
        made[port][c] = 0;
        in_ring[port][c] = 0;
      end
      foreach (kept[k]) made[port][int'(kept[k].record_class)]++;
    end
    foreach (ring[index])
      if (ring[index].record_class == CLASS_MARK) marks_read++;
      else in_ring[int'(ring[index].port)][int'(ring[index].record_class)]++;
    marks_made = 1;
    check_ring(1);

    for (int port = 0; port < 4; port++) begin
      counters += dropped[port];
      for (int c = 0; c < 13; c++) begin
        read_count(port, c, value);
        missing += made[port][c] - in_ring[port][c];
        if (value != made[port][c] || in_ring[port][c] > made[port][c]) begin
          $display("ERROR port %0d class %0d: count %0d, made %0d, in the ring %0d", port, c, value, made[port][c],
                   in_ring[port][c]);
          errors++;
        end
      end
    end
    counters += longint'(log_dropped) + longint'(log_overrun);
    $display("joint: %0d made since the clear, %0d missing from the ring, drop counts %0d (ports %0d %0d %0d %0d, merge %0d, overrun %0d), %0d back-dated across the clear, %0d memory resets",
             kept_total, missing, counters, dropped[0], dropped[1], dropped[2], dropped[3], log_dropped, log_overrun,
             stale_sent, memory_resets_done);

    // the clear mark can be overrun or voided too, and is then counted with the records
    if (missing + 1 - marks_read != counters) begin
      $display("ERROR %0d records missing from the ring against %0d counted", missing, counters);
      errors++;
    end
    if (dropped[0] == 0 || log_overrun == 0 || log_dropped == 0 || stale_sent == 0) begin
      $display("ERROR the case did not reach every drop count and a back-dated event");
      errors++;
    end

    // bit 5 set and cleared again with no log clear between, then a plain log clear
    clear_statistics <= 1'b1;
    repeat (4) @(posedge clock);
    clear_statistics <= 1'b0;
    @(posedge clock);
    log_restart <= 1'b1;
    @(posedge clock);
    log_restart <= 1'b0;
    while (!flush) @(posedge clock);
    if (statistics_flush) begin
      $display("ERROR a plain log clear cleared the class counts");
      errors++;
    end
    repeat (4) @(posedge clock);
    for (int c = 0; c < 13; c++) begin
      read_count(0, c, value);
      if (value < made[0][c]) begin
        $display("ERROR port 0 class %0d: count %0d after a plain log clear, %0d before", c, value, made[0][c]);
        errors++;
      end
    end
  endtask

  initial begin
    for (int port = 0; port < 4; port++) begin
      event_valid[port] = 2'b00;
      events[port][0] = '0;
      events[port][1] = '0;
      trace_seen[port] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "stream";
    if (test_name == "reset_in_write") begin
      ring_size = 5'd10;
      RING = 1024;
      RESERVE = 32;
    end
    repeat (4) @(posedge clock);
    reset <= 1'b0;

    case (test_name)
      "stream": begin
        event_percent = 4;
        repeat (20000) @(posedge clock);
        drain();
        collect_ring();
        check_ring(1);
        if (log_dropped != 0 || dropped[0] + dropped[1] + dropped[2] + dropped[3] != 0) begin
          $display("ERROR records dropped at a sustainable rate");
          errors++;
        end
        begin
          int marks = 0;
          foreach (ring[index]) if (ring[index].record_class == CLASS_MARK && ring[index].detail_a == 1) marks++;
          if (marks != 1) begin
            $display("ERROR %0d time-wrap marks", marks);
            errors++;
          end
        end
      end
      "overload": begin
        event_percent = 60; trace_percent = 30; memory_ready_percent = 30;
        repeat (20000) @(posedge clock);
        drain();
        collect_ring();
        check_ring(1);
        if (dropped[0] == 0) begin
          $display("ERROR overload dropped nothing");
          errors++;
        end
        if (batches == 0) begin
          $display("ERROR no command carried four records");
          errors++;
        end
      end
      // four ports at their cap of one record in 24 cycles fill the merge's one record in six
      "rate": begin
        int start_pointer;
        event_percent = 50; trace_percent = 0;
        repeat (2000) @(posedge clock);
        start_pointer = int'(log_written);
        repeat (24000) @(posedge clock);
        $display("rate %0.4f records a cycle", real'(int'(log_written) - start_pointer) / 24000.0);
        if (int'(log_written) - start_pointer < 4 * (24000 / 24) - 8) begin
          $display("ERROR merge below four times the port cap");
          errors++;
        end
        drain();
        collect_ring();
        check_ring(1);
      end
      // the ring fills while nobody reads it: nothing is overwritten, trace stops at the reserve
      "keep": begin
        int trace_in_reserve = 0;
        keep_unread = 1; event_percent = 20; trace_percent = 70;
        while (int'(log_pointer) < RING - 1 || !merge.ring_full) @(posedge clock);
        repeat (20000) @(posedge clock);
        if (log_wraps != 1 || log_pointer != 0 || log_overrun == 0) begin
          $display("ERROR full ring: wraps %0d, overrun %0d", log_wraps, log_overrun);
          errors++;
        end
        for (int index = RING - RESERVE + 4; index < RING; index++)
          if (ring_words[SDRAM_LOG_BASE + 24'(index * 4)][31:28] == 4'(CLASS_TRACE)) trace_in_reserve++;
        $display("full: overrun %0d, trace records in the reserve %0d", log_overrun, trace_in_reserve);
        if (trace_in_reserve != 0) begin
          $display("ERROR trace written into the reserve");
          errors++;
        end
        repeat (20) begin
          read_once();
          repeat (3000) @(posedge clock);
        end
        drain();
        read_once();
        check_ring(1);
      end
      // the host reads too slowly: the oldest unread records are overwritten and counted
      "overwrite": begin
        event_percent = 20; trace_percent = 70; marks_made = 1;
        // four ports at their cap write about 26,700 records in 160,000 cycles, less than the ring
        repeat (3) begin
          repeat (240000) @(posedge clock);
          read_once();
        end
        drain();
        read_once();
        $display("wraps %0d, overrun %0d, read %0d", log_wraps, log_overrun, log_read);
        if (log_wraps == 0 || log_overrun == 0) begin
          $display("ERROR the ring never overran");
          errors++;
        end
        check_ring(1);
      end
      "memory_reset": begin
        event_percent = 15; memory_resets = 1;
        repeat (60000) @(posedge clock);
        memory_resets = 0;
        drain();
        collect_ring();
        check_ring(1);
        if (memory_resets_done == 0) begin
          $display("ERROR no memory reset happened");
          errors++;
        end
      end
      "trigger": begin
        event_percent = 3; trigger_mask = 16'h0040; post_count = 25;
        @(posedge clock);
        trigger_arm <= 1'b1;
        repeat (3000) @(posedge clock);
        inject(2, CLASS_MISCOMPARE);
        repeat (5000) @(posedge clock);
        drain();
        if (!frozen || !triggered || log_trigger[5:1] != 5'b10_0_1_1) begin
          $display("ERROR trigger state %h", log_trigger);
          errors++;
        end
        collect_ring();
        begin
          int mark_at = -1;
          foreach (ring[index])
            if (ring[index].record_class == CLASS_MARK && ring[index].detail_a == 2) mark_at = index;
          if (mark_at < 0 || mark_at != int'(log_trigger[31:11])) begin
            $display("ERROR trigger mark at %0d, register says %0d", mark_at, log_trigger[31:11]);
            errors++;
          end else begin
            int after = 0;
            bit seen = 0;
            for (int index = mark_at + 1; index < ring.size(); index++)
              if (ring[index].record_class != CLASS_MARK) after++;
            for (int index = 0; index < ring.size(); index++)
              if (ring[index].record_class == CLASS_MISCOMPARE && ring[index].port == 2'd2) seen = 1;
            $display("trigger mark at %0d, %0d records after it, ring holds %0d", mark_at, after, ring.size());
            check_ring(1);
            if (after != 25 || !seen) begin
              $display("ERROR post-trigger records %0d, trigger record seen %0d", after, seen);
              errors++;
            end
          end
        end
      end
      "disabled": begin
        event_percent = 3;
        repeat (3000) @(posedge clock);
        log_enable <= 1'b0;
        repeat (2000) @(posedge clock);
        log_enable <= 1'b1;
        repeat (3000) @(posedge clock);
        drain();
        collect_ring();
        check_ring(1);
        if (dropped[0] + dropped[1] + dropped[2] + dropped[3] == 0) begin
          $display("ERROR nothing counted while the log was disabled");
          errors++;
        end
        begin
          logic [31:0] dropped_before = dropped[0];
          log_restart <= 1'b1;
          @(posedge clock);
          log_restart <= 1'b0;
          repeat (200) @(posedge clock);
          if (dropped[0] != dropped_before) begin
            $display("ERROR a log clear changed LOG_DROPPED from %0d to %0d", dropped_before, dropped[0]);
            errors++;
          end
          statistics_clear <= 1'b1;
          @(posedge clock);
          statistics_clear <= 1'b0;
          repeat (3) @(posedge clock);
          if (dropped[0] != 0) begin
            $display("ERROR a statistics clear left LOG_DROPPED at %0d", dropped[0]);
            errors++;
          end
        end
      end
      // back-to-back pairs into an empty fifo, as TIMEOUT with LATE, are all kept
      "pairs": begin
        event_percent = 0;
        repeat (200) @(posedge clock);
        pair_cycles = 8;
        repeat (400) @(posedge clock);
        if (dropped[0] != 0) begin
          $display("ERROR %0d of 16 paired records dropped", dropped[0]);
          errors++;
        end
        pair_cycles = 240;
        repeat (400) @(posedge clock);
        $display("pairs: fifo held up to %0d, dropped %0d", fifo_peak, dropped[0]);
        if (dropped[0] != 0) begin
          $display("ERROR paired records dropped below a full fifo");
          errors++;
        end
        pair_cycles = 400;
        repeat (600) @(posedge clock);
        $display("pairs: fifo held up to %0d, dropped %0d", fifo_peak, dropped[0]);
        if (dropped[0] == 0 || fifo_peak < 509) begin
          $display("ERROR a long pair stream should fill the fifo and then drop");
          errors++;
        end
        drain();
        collect_ring();
        check_ring(1);
      end
      // one port storms: it writes at its cap, and the others keep every record
      "cap": begin
        int start_taken;
        trace_percent = 0;
        port_percent = '{100, 2, 2, 2};
        repeat (2000) @(posedge clock);
        start_taken = taken[0];
        repeat (24000) @(posedge clock);
        $display("cap: port 0 took %0d records in 24000 cycles, dropped %0d", taken[0] - start_taken, dropped[0]);
        port_percent = '{-1, -1, -1, -1};
        if (taken[0] - start_taken < 1000 - 1 || taken[0] - start_taken > 1000 + 8 + 1) begin
          $display("ERROR port 0 not held at one record in 24 cycles");
          errors++;
        end
        if (dropped[1] + dropped[2] + dropped[3] != 0) begin
          $display("ERROR quiet ports dropped records");
          errors++;
        end
        drain();
        collect_ring();
        check_ring(1);
      end
      // a log clear with records waiting empties the fifos, and the new log holds only
      // records stamped at or after its mark
      "clear": begin
        int     held;
        time_t  mark_time;
        longint total;
        event_percent = 1; trace_percent = 0;
        repeat (1000) @(posedge clock);
        pair_cycles = 100;
        repeat (60) @(posedge clock);
        log_restart <= 1'b1;
        @(posedge clock);
        log_restart <= 1'b0;
        while (!flush) @(posedge clock);
        held = int'(builder[0].unit.fifo.stored);
        mark_time = now;
        $display("clear: port 0 fifo held %0d records at the flush", held);
        if (held < 50) begin
          $display("ERROR the clear test needs records waiting");
          errors++;
        end
        repeat (3000) @(posedge clock);
        drain();
        collect_ring();
        if (ring.size() == 0 || ring[0].record_class != CLASS_MARK || ring[0].detail_a != 3 ||
            ring[0].time_stamp != mark_time) begin
          $display("ERROR the new log does not start with the clear mark at %0d", mark_time);
          errors++;
        end
        foreach (ring[index])
          if (ring[index].record_class != CLASS_MARK && $signed(ring[index].time_stamp - mark_time) < 0) begin
            $display("ERROR record %0d stamped %0d, before the clear mark", index, ring[index].time_stamp);
            errors++;
          end
        // the old log's records leave the reference, and none of them counts as dropped
        total = 0;
        for (int port = 0; port < 4; port++) begin
          log_record_t kept [$];
          kept.delete();
          foreach (expected[port][k])
            if ($signed(expected[port][k].time_stamp - mark_time) >= 0) kept.push_back(expected[port][k]);
          expected[port] = kept;
          total += kept.size();
        end
        kept_total = total;
        marks_made = 1;
        check_ring(1);
      end
      // a size written now is used from the next clear, and the position stays one count
      "wrap": begin
        event_percent = 20; trace_percent = 50;
        ring_size = 5'd10;
        repeat (8000) @(posedge clock);
        if (log_pointer < 1024) begin
          $display("ERROR the new size was used before a clear, pointer %0d", log_pointer);
          errors++;
        end
        log_restart <= 1'b1;
        @(posedge clock);
        log_restart <= 1'b0;
        while (!flush) @(posedge clock);
        @(posedge clock);
        RING = 1024;
        RESERVE = 32;
        for (int port = 0; port < 4; port++) expected[port].delete();
        kept_total = 0;
        repeat (40000) @(posedge clock);
        $display("wrap: wraps %0d, pointer %0d, written %0d", log_wraps, log_pointer, log_written);
        if (log_wraps < 5 || log_pointer >= 1024) begin
          $display("ERROR the small ring did not wrap");
          errors++;
        end
      end
      // a storm after a trigger still goes four records a command, up to the post count
      "trigger_storm": begin
        int batches_before;
        event_percent = 40; trace_percent = 0; trigger_mask = 16'h0040; post_count = 1000;
        repeat (2000) @(posedge clock);
        trigger_arm <= 1'b1;
        repeat (1000) @(posedge clock);
        inject(1, CLASS_MISCOMPARE);
        while (!triggered) @(posedge clock);
        batches_before = batches;
        event_percent = 0;
        drain();
        if (!frozen) begin
          $display("ERROR ring not frozen after the post count");
          errors++;
        end
        collect_ring();
        begin
          int mark_at = -1;
          int after = 0;
          foreach (ring[index])
            if (ring[index].record_class == CLASS_MARK && ring[index].detail_a == 2) mark_at = index;
          for (int index = mark_at + 1; index < ring.size(); index++) after++;
          $display("trigger: %0d records after the mark, %0d commands of four", after, batches - batches_before);
          if (mark_at < 0 || after != 1000) begin
            $display("ERROR post-trigger records %0d", after);
            errors++;
          end
          if (batches - batches_before < 200) begin
            $display("ERROR post-trigger records went singly");
            errors++;
          end
        end
        check_ring(1);
      end
      // writes land 30 cycles before their done, and a memory reset voids the landed ones and cuts
      // the burst in progress. the host must keep no record that is torn, voided or out of order.
      "reset_in_write": begin
        event_percent = 20; trace_percent = 70; marks_made = 1;
        memory_resets = 1; done_delay = 30; tear = 1;
        repeat (40) begin
          repeat (8000) @(posedge clock);
          read_once();
        end
        memory_resets = 0;
        drain();
        read_once();
        $display("reset_in_write: %0d memory resets, %0d after a write landed, %0d bursts cut, wraps %0d, overrun %0d",
                 memory_resets_done, voided_after_landing, bursts_cut, log_wraps, log_overrun);
        if (voided_after_landing == 0 || bursts_cut == 0 || log_wraps < 2) begin
          $display("ERROR the case did not reach a landed write, a cut burst and a wrapped ring");
          errors++;
        end
        check_ring(1);
      end
      "joint_keep": joint_clear(1);
      "joint_overwrite": joint_clear(0);
      default: begin
        $display("ERROR unknown test %s", test_name);
        errors++;
      end
    endcase

    $display("commands %0d, of four records %0d", commands_seen, batches);
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s (%0d errors)", test_name, errors);
    $finish;
  end

endmodule
