  // every record the log merge writes, by its number since the last log clear

  typedef struct {
    longint number;
    int     records;
  } log_command_t;

  log_record_t  logged[longint];
  log_command_t log_commands[$];
  logic [31:0]  log_words[$];
  int           log_taken;
  longint       log_issue;
  longint       log_written_total;
  longint       log_clears;

  function automatic longint unwrap_count(logic [21:0] value, longint near);
    logic signed [21:0] step = value - near[21:0];
    return near + longint'(step);
  endfunction

  // Commands voided by a memory reset are issued again from the last confirmed record, so a number can be
  // written twice and the later write is the one that stays.
  always @(posedge card.core_clock) if (host_mode) begin
    log_written_total = unwrap_count(card.core.merge.written_count, log_written_total);
    if (card.core.merge.mark_take || card.core.merge.record_take) begin
      log_command_t command;
      log_issue = unwrap_count(card.core.merge.issue_count, log_issue);
      command.number = log_issue;
      command.records = card.core.merge.record_take && card.core.merge.batch_four ? 4 : 1;
      log_commands.push_back(command);
    end
    if (card.core.merge.mem_wdata_valid && card.core.merge.mem_wdata_ready && log_commands.size() > 0) begin
      log_words.push_back(card.core.merge.mem_wdata);
      if (log_words.size() == 4) begin
        logged[log_commands[0].number + log_taken] = {log_words[3], log_words[2], log_words[1], log_words[0]};
        log_words = {};
        log_taken++;
        if (log_taken == log_commands[0].records) begin
          void'(log_commands.pop_front());
          log_taken = 0;
        end
      end
    end
    if (!card.core.merge.mem_ready || card.core.merge.reset) begin
      log_commands = {};
      log_words = {};
      log_taken = 0;
    end
    if (card.core.merge.restart_now) begin
      foreach (kept_before_reset[p]) kept_before_reset[p] = {};
      logged.delete();
      log_commands = {};
      log_words = {};
      log_taken = 0;
      log_issue = 0;
      log_written_total = 0;
      log_clears++;
    end
  end

  // records that each builder keeps up to the first core reset, so that a prediction made before the
  // reset can be found among those that the reset voided

  log_record_t kept_before_reset[PORTS][$];
  bit          core_reset_started;
  longint      statistics_lost_now[PORTS];

  function automatic log_record_t kept_record(int port, judge_event_t source);
    log_record_t record;
    record.detail_b = source.detail_b;
    record.detail_a = source.detail_a;
    record.time_stamp = source.time_stamp;
    record.record_class = source.record_class;
    record.port = 2'(port);
    record.primary = source.primary;
    record.op = source.op;
    record.tag = source.tag;
    record.gen = source.gen;
    record.id = source.id;
    record.epoch = source.epoch;
    record.offset = source.offset;
    return record;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : judge_tap
    always @(posedge card.core_clock) if (host_mode) begin
      statistics_lost_now[p] = longint'(card.core.port[p].stats.lost);
      if (!core_reset_started) begin
        if (card.core.port[p].log.keep[0]) kept_before_reset[p].push_back(kept_record(p, card.core.port[p].log.first_event));
        if (card.core.port[p].log.keep[1]) kept_before_reset[p].push_back(kept_record(p, card.core.port[p].log.second_event));
      end
    end
  end

  // link changes and good frames sent, for PORT_FRAMES

  localparam realtime FRAME_WINDOW = 0.6 * MICROSECOND;

  frame_count frames_sent = new;
  realtime    link_changed_at[PORTS][$];
  bit         link_state[PORTS][$];
  epoch_t     link_epoch[PORTS][$];
  bit         link_was[PORTS];
  realtime    last_core_reset;

  always @(posedge card.core_clock) if (host_mode) begin
    for (int p = 0; p < PORTS; p++) if (card.core.link_up[p] != link_was[p]) begin
      link_was[p] = card.core.link_up[p];
      link_changed_at[p].push_back($realtime);
      link_state[p].push_back(link_was[p]);
      link_epoch[p].push_back(card.core.registers.epoch[p]);
    end
    if (card.core_reset && core_resets > 0 && !core_reset_started) begin
      core_reset_started = 1;
      last_core_reset = $realtime;
    end
  end

  // what the program sets up, passed on to the reference

  event                ports_started;
  longint              core_resets;
  longint              memory_reset_requests;
  bit                  memory_request_was;
  expected_record      before_reset[PORTS][$];

  function automatic void align_reference();
    bench.judge_settings.core_zero = bench.time_edge_at - real'(bench.time_before_edge) * CORE_PERIOD;
  endfunction

  function automatic void port_started(int port);
    bench.timeout_cycles = int'(card.core.registers.timeout[port]);
    bench.quarantine_cycles = int'(card.core.registers.quarantine[port]);
    bench.sample_shift = int'(card.core.registers.sample_shift[port]);
    bench.trace_enable = card.core.registers.port_trace_enable[port];
    bench.judge_settings.timeout = bench.timeout_cycles;
    bench.judge_settings.quarantine = bench.quarantine_cycles;
    bench.judge_settings.sample_shift = bench.sample_shift;
    bench.judge_settings.trace_enable = bench.trace_enable;
    bench.port_used[port] = 1;
    align_reference();
    bench.reference.script_started(port);
    if (bench.run_started == 0) begin
      bench.run_started = $realtime;
      -> ports_started;
    end
    $display("[host_driven] %0t port %0d started, timeout %0d, quarantine %0d, sample shift %0d, trace %0d", $realtime,
             port, bench.timeout_cycles, bench.quarantine_cycles, bench.sample_shift, bench.trace_enable);
  endfunction

  function automatic void statistics_cleared(string cause);
    foreach (bench.counters[p]) bench.reference.clear_counters(p);
    $display("[host_driven] %0t statistics cleared by %s", $realtime, cause);
  endfunction

  longint reset_time_stamp = -1;

  // a core reset clears the reference, so its predictions so far are kept for the records before the reset
  function automatic void core_reset_seen();
    if (reset_time_stamp < 0) reset_time_stamp = longint'(card.core.now);
    for (int p = 0; p < PORTS; p++) begin
      bench.reference.catch_up(p);
      before_reset[p] = bench.reference.predicted[p];
    end
    bench.reference.core_reset($realtime);
    core_resets++;
  endfunction

  always @(posedge card.core_clock) if (host_mode) begin
    for (int p = 0; p < PORTS; p++) if (card.core.registers.port_start[p] && !card.core_reset) port_started(p);
    if (card.core.registers.statistics_clear) statistics_cleared("REG_CONTROL");
    if (card.core.log_control_write && card.core.log_control[2] && card.core.log_control[5])
      statistics_cleared("the joint log clear");
    if (card.core_reset_request) core_reset_seen();

    // the program's register writes can take a link down, as the bench's own writes can
    if (card.core.reg_valid && card.core.reg_ready && card.core.reg_write)
      bridge.host.retrain_causes_of_write(32'(card.core.reg_address), card.core.reg_wdata);
    if (card.memory_reset_request && !memory_request_was) memory_reset_requests++;
    memory_request_was = card.memory_reset_request;
  end

  // scenarios

  int reset_records = 2600;

  function automatic bit prepare_case();
    bench.link_observers.members.push_back(frames_sent);
    void'($value$plusargs("host_reset_records=%d", reset_records));
    case (host_case)
      "clean": ;
      "faults", "ring", "ring_core_reset", "memory_reset_ring_full", "histogram":
        foreach (bench.soc_settings[p]) bench.soc_settings[p].stall_chance = 0.01;
      "memory_reset_inside": begin
        reset_inside_read = 1;
        memory_reset_armed = 1;
      end
      "memory_reset_between": begin
        reset_between_reads = 1;
        memory_reset_armed = 1;
      end
      default: if (!prepare_flash_case()) begin
        judge_fail($sformatf("unknown host case %s", host_case));
        return 0;
      end
    endcase
    if (host_case == "histogram") begin
      int read_hold[PORTS] = '{1000, 1000, 2000, 500};
      int write_hold[PORTS] = '{3000, 11000, 6000, 3000};
      foreach (bench.soc_settings[p]) begin
        bench.soc_settings[p].read_latency_ns = read_hold[p];
        bench.soc_settings[p].write_latency_ns = write_hold[p];
      end
    end
    fork
      run_case();
    join_none
    return 1;
  endfunction

  task automatic run_case();
    @(ports_started);
    case (host_case)
      "faults", "histogram": begin
        #(5 * MICROSECOND);
        for (int p = 0; p < PORTS; p++) bench.faults_of_each_kind(p, 1);
      end
      "ring", "ring_core_reset", "memory_reset_ring_full": begin
        #(20 * MICROSECOND);
        for (int p = 0; p < 2; p++) begin
          bench.arm_fault(p, FAULT_DATA_CORRUPT, 40);
          bench.arm_fault(p, FAULT_DUPLICATE, 10);
        end
        if (host_case == "ring_core_reset") begin
          wait (log_written_total >= reset_records);
          force_core_reset();
        end
        if (host_case == "memory_reset_ring_full") begin
          wait (log_written_total >= reset_records);
          $display("[host_driven] %0t memory reset forced with %0d records written, the ring holding %0d", $realtime,
                   log_written_total, card.core.merge.ring_records);
          -> memory_reset_now;
        end
      end
      "memory_reset_inside", "memory_reset_between": begin
        #(10 * MICROSECOND);
        for (int p = 0; p < PORTS; p++) bench.arm_fault(p, FAULT_DATA_CORRUPT, 4);
      end
      default: ;
    endcase
  endtask

  // files written by the program and its harness

  typedef struct {
    longint index;
    log_record_t record;
  } indexed_record_t;

  typedef struct {
    longint values[string];
    longint port_log_dropped[PORTS];
    longint gaps[$][2];
    string  mode;
    bit     mode_seen;
  } book_t;

  localparam string BOOK_KEYS[9] = '{"version", "boot", "ring_size", "first_index", "written", "read", "overwritten",
                                     "overrun", "log_dropped"};
  localparam string SINGLE_NAMES[9] = '{"issued", "completed", "outstanding", "crc_errors", "retrains", "log_dropped",
                                        "frames", "statistics_lost", "epoch"};

  int judge_errors;

  // bench.fail is a task, and the parsers are functions
  string judge_messages;

  function automatic void judge_fail(string text);
    bench.errors++;
    judge_errors++;
    if (judge_errors <= 3) judge_messages = {judge_messages, "\n", text};
    $display("[tb_top] %0t ERROR %s", $realtime, text);
  endfunction

  function automatic bit open_text(string path, output int file);
    file = $fopen(path, "r");
    if (file == 0) judge_fail($sformatf("cannot read %s", path));
    return file != 0;
  endfunction

  function automatic string class_name(record_class_t record_class);
    string name = record_class.name();
    return name.len() > 6 ? name.substr(6, name.len() - 1) : "";
  endfunction

  // fields in the order of the decoded text format, each checked against its width
  function automatic bit parse_record(string line, output indexed_record_t item);
    string name;
    longint index, port, primary, op, tag, gen, id, epoch, offset, stamp;
    logic [31:0] detail_a, detail_b;
    record_class_t record_class;
    int fields = $sscanf(line, "%d %s port=%d primary=%d op=%d tag=%d gen=%d id=%d epoch=%d offset=%d time=%d detail_a=0x%h detail_b=0x%h",
                         index, name, port, primary, op, tag, gen, id, epoch, offset, stamp, detail_a, detail_b);
    if (fields != 13) return 0;
    record_class = record_class.first();
    item.record = '0;
    do begin
      if (class_name(record_class) == name) break;
      record_class = record_class.next();
    end while (record_class != record_class.first());
    if (class_name(record_class) != name) return 0;
    item.index = index;
    item.record.record_class = record_class;
    item.record.port = 2'(port);
    item.record.primary = primary[0];
    item.record.op = op_t'(op[0]);
    item.record.tag = tag_t'(tag);
    item.record.gen = gen_t'(gen);
    item.record.id = id_t'(id);
    item.record.epoch = epoch_t'(epoch);
    item.record.offset = 4'(offset);
    item.record.time_stamp = 32'(stamp);
    item.record.detail_a = detail_a;
    item.record.detail_b = detail_b;
    return port == longint'(item.record.port) && primary == longint'(item.record.primary) &&
           op == longint'(item.record.op) && tag == longint'(item.record.tag) && gen == longint'(item.record.gen) &&
           id == longint'(item.record.id) && epoch == longint'(item.record.epoch) &&
           offset == longint'(item.record.offset) && stamp == longint'(item.record.time_stamp) && index >= 0;
  endfunction

  function automatic void read_records(string path, output indexed_record_t records[$]);
    int file, line_number = 0, bad = 0;
    string line;
    records = {};
    if (!open_text(path, file)) return;
    while ($fgets(line, file) > 0) begin
      indexed_record_t item;
      line_number++;
      if (line == "\n") continue;
      if (!parse_record(line, item)) begin
        if (bad++ < 5) judge_fail($sformatf("%s:%0d: unparsed record line: %s", path, line_number, line));
        continue;
      end
      records.push_back(item);
    end
    $fclose(file);
    if (bad > 5) judge_fail($sformatf("%s: %0d unparsed record lines in all", path, bad));
  endfunction

  function automatic void read_book(string path, output book_t book);
    int file, line_number = 0;
    string line, key, text;
    longint value, second;
    if (!open_text(path, file)) return;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", key) != 1) continue;
      if (key == "mode" && $sscanf(line, "mode %s", text) == 1) begin
        book.mode = text;
        book.mode_seen = 1;
      end else if (key == "gap" && $sscanf(line, "gap %d %d", value, second) == 2) begin
        book.gaps.push_back('{value, second});
      end else if (key == "port_log_dropped" &&
                   $sscanf(line, "port_log_dropped %d %d %d %d", book.port_log_dropped[0], book.port_log_dropped[1],
                           book.port_log_dropped[2], book.port_log_dropped[3]) == 4) begin
        book.values[key] = 1;
      end else if ($sscanf(line, "%s %d", key, value) == 2) begin
        book.values[key] = value;
      end else begin
        judge_fail($sformatf("%s:%0d: unparsed bookkeeping line: %s", path, line_number, line));
      end
    end
    $fclose(file);
    foreach (BOOK_KEYS[k])
      if (!book.values.exists(BOOK_KEYS[k])) judge_fail($sformatf("%s: no %s", path, BOOK_KEYS[k]));
    if (!book.mode_seen || !(book.mode inside {"overwrite", "keep"})) judge_fail($sformatf("%s: no mode", path));
  endfunction

  typedef struct {
    longint single[string];
    int     class_lines;
    int     latency_lines;
    int     histogram_lines;
    longint counts[512];
    bit     seen;
  } port_statistics_t;

  port_statistics_t statistics[PORTS];

  function automatic void read_statistics(string path);
    int file, line_number = 0, port;
    string line, name;
    longint a, b, c, d, e, f;
    foreach (statistics[p]) begin
      statistics[p].single.delete();
      statistics[p].class_lines = 0;
      statistics[p].latency_lines = 0;
      statistics[p].histogram_lines = 0;
      statistics[p].counts = '{default: 0};
      statistics[p].seen = 0;
      bench.counters[p] = new;
    end
    if (!open_text(path, file)) return;
    while ($fgets(line, file) > 0) begin
      bit ok = 0;
      line_number++;
      if (line == "\n") continue;
      if ($sscanf(line, "port %d %s", port, name) == 2 && port >= 0 && port < PORTS) begin
        port_counters counters = bench.counters[port];
        statistics[port].seen = 1;
        if (name == "class" && $sscanf(line, "port %d class %d %d", port, a, b) == 3 && a >= 0 && a < 16) begin
          counters.class_count[a] = b;
          statistics[port].class_lines++;
          ok = 1;
        end else if (name == "latency" && $sscanf(line, "port %d latency %d %d %d %d %d %d", port, a, b, c, d, e, f) == 7 &&
                     a >= 0 && a < IDS && b >= 0 && b < 2) begin
          counters.latency_min[a][b] = c;
          counters.latency_max[a][b] = d;
          counters.latency_sum[a][b] = e;
          counters.latency_count[a][b] = f;
          statistics[port].latency_lines++;
          ok = 1;
        end else if (name == "histogram" && $sscanf(line, "port %d histogram %d %d", port, a, b) == 3 && a >= 0 &&
                     a < 512) begin
          statistics[port].counts[a] = b;
          statistics[port].histogram_lines++;
          ok = 1;
        end else if ($sscanf(line, "port %d %s %d", port, name, a) == 3 && name inside {SINGLE_NAMES}) begin
          statistics[port].single[name] = a;
          ok = 1;
        end
      end
      if (!ok) judge_fail($sformatf("%s:%0d: unparsed statistics line: %s", path, line_number, line));
    end
    $fclose(file);
    foreach (statistics[p]) if (statistics[p].seen) begin
      port_counters counters = bench.counters[p];
      foreach (SINGLE_NAMES[n])
        if (!statistics[p].single.exists(SINGLE_NAMES[n])) judge_fail($sformatf("%s: port %0d has no %s", path, p,
                                                                                SINGLE_NAMES[n]));
      if (statistics[p].class_lines != 16 || statistics[p].latency_lines != 2 * IDS)
        judge_fail($sformatf("%s: port %0d has %0d class and %0d latency lines", path, p, statistics[p].class_lines,
                             statistics[p].latency_lines));
      if (statistics[p].histogram_lines != 0 && statistics[p].histogram_lines != 512)
        judge_fail($sformatf("%s: port %0d has %0d histogram lines", path, p, statistics[p].histogram_lines));
      counters.issued = statistics[p].single["issued"];
      counters.completed = statistics[p].single["completed"];
      counters.crc_errors = statistics[p].single["crc_errors"];
      counters.retrains = statistics[p].single["retrains"];
      counters.log_dropped = statistics[p].single["log_dropped"];
    end
  endfunction

  // the program's files against what the card wrote

  longint ring_records_now;

  // record n as the SDRAM holds it in its ring slot at the end
  function automatic bit slot_holds(longint n);
    logic [31:0] words[4];
    longint base = longint'(SDRAM_LOG_BASE) + 4 * (n % ring_records_now);
    if (!logged.exists(n)) return 0;
    foreach (words[i]) begin
      logic [23:0] address = 24'(base + i);
      words[i] = memory.peek({address[22:10], address[23], address[9], address[8:0]});
    end
    return {words[3], words[2], words[1], words[0]} === logged[n];
  endfunction

  task automatic check_book(book_t book, indexed_record_t records[$]);
    longint written = book.values["written"], first = book.values["first_index"], overwritten = 0, card_value;
    longint previous = first - 1, covered[longint];
    int shown = 0, whole_gaps = 0;
    bit keep = book.mode == "keep";

    ring_records_now = longint'(card.core.merge.ring_records);
    if (written != log_written_total)
      judge_fail($sformatf("bookkeeping: %0d records written, the card wrote %0d", written, log_written_total));
    if (longint'(1) << book.values["ring_size"] != ring_records_now)
      judge_fail($sformatf("bookkeeping: ring size %0d, the card's ring has %0d records", book.values["ring_size"],
                           ring_records_now));
    // a core reset returns the ring to overwrite mode
    if (keep != card.core.log_control[4] && !(keep && core_resets > 0))
      judge_fail($sformatf("bookkeeping: mode %s, REG_LOG_CONTROL bit 4 is %0d", book.mode, card.core.log_control[4]));
    card_value = longint'(card.core.merge.log_overrun);
    if (book.values["overrun"] != card_value)
      judge_fail($sformatf("bookkeeping: overrun %0d, REG_LOG_OVERRUN %0d", book.values["overrun"], card_value));
    card_value = longint'(card.core.log_dropped_total);
    if (book.values["log_dropped"] != card_value)
      judge_fail($sformatf("bookkeeping: log_dropped %0d, REG_LOG_DROPPED %0d", book.values["log_dropped"],
                           card_value));
    for (int p = 0; p < PORTS; p++) begin
      card_value = longint'(card.core.log_dropped[p]);
      if (book.port_log_dropped[p] != card_value)
        judge_fail($sformatf("bookkeeping: port %0d log_dropped %0d, PORT_LOG_DROPPED %0d", p, book.port_log_dropped[p],
                             card_value));
    end
    if (book.values["read"] != records.size())
      judge_fail($sformatf("bookkeeping: %0d records read, %0d in the file", book.values["read"], records.size()));

    // every record number since the first is in the file or in a gap, once
    foreach (records[r]) begin
      longint index = records[r].index;
      if (index <= previous) judge_fail($sformatf("record %0d follows record %0d", index, previous));
      previous = index;
      covered[index] = 1;
      if (!logged.exists(index)) begin
        if (shown++ < 10) judge_fail($sformatf("record %0d was never written: %s", index,
                                               bench.reference.record_text(records[r].record)));
      end else if (logged[index] !== records[r].record) begin
        if (shown++ < 10) judge_fail($sformatf("record %0d differs:\n    file %s\n    card %s", index,
                                               bench.reference.record_text(records[r].record),
                                               bench.reference.record_text(logged[index])));
      end
    end
    if (shown > 10) judge_fail($sformatf("%0d records differ from the card's in all", shown));
    // After a reset a slot whose write the reset cut is counted overwritten, so a gap in the last lap of the
    // ring is allowed only where the slot does not hold its record whole. In keep mode the reset MARK can
    // write over an unread record, because the reset returns the ring to overwrite mode.
    foreach (book.gaps[g]) begin
      overwritten += book.gaps[g][1];
      if (keep && core_resets == 0)
        judge_fail($sformatf("gap of %0d records at %0d in keep mode", book.gaps[g][1], book.gaps[g][0]));
      for (longint n = book.gaps[g][0]; n < book.gaps[g][0] + book.gaps[g][1]; n++) begin
        if (covered.exists(n)) judge_fail($sformatf("record %0d is both read and in a gap", n));
        covered[n] = 1;
        if (n >= written - ring_records_now && (memory_reset_requests == 0 && core_resets == 0 || slot_holds(n)))
        begin
          if (whole_gaps++ < 5) judge_fail($sformatf("record %0d counted overwritten, but it is whole in the ring at the end", n));
        end
      end
    end
    if (whole_gaps > 5) judge_fail($sformatf("%0d records counted overwritten while whole in the ring", whole_gaps));
    if (overwritten != book.values["overwritten"])
      judge_fail($sformatf("bookkeeping: %0d overwritten, the gaps hold %0d", book.values["overwritten"], overwritten));
    if (book.values["read"] + book.values["overwritten"] != written)
      judge_fail($sformatf("bookkeeping: %0d read and %0d overwritten for %0d written", book.values["read"],
                           book.values["overwritten"], written));
    for (longint n = first; n < written; n++)
      if (!covered.exists(n)) begin
        judge_fail($sformatf("record %0d is neither read nor in a gap", n));
        break;
      end
    $display("[host_driven] bookkeeping: %0d written from %0d, %0d read, %0d overwritten in %0d gaps, overrun %0d, dropped %0d",
             written, first, records.size(), overwritten, book.gaps.size(), book.values["overrun"],
             book.values["log_dropped"]);
  endtask

  // counters the reference does not predict, against the card's own
  task automatic check_single_counters();
    foreach (bench.port_used[p]) if (bench.port_used[p] || statistics[p].seen) begin
      longint card_values[string];
      if (!statistics[p].seen) begin
        judge_fail($sformatf("no statistics of port %0d", p));
        continue;
      end
      card_values["issued"] = card.core.registers.issued[p];
      card_values["completed"] = card.core.registers.completed[p];
      card_values["outstanding"] = card.core.registers.outstanding[p];
      card_values["crc_errors"] = card.core.registers.crc_errors[p];
      card_values["retrains"] = card.core.registers.retrains[p];
      card_values["log_dropped"] = card.core.registers.log_dropped[p];
      card_values["epoch"] = card.core.registers.epoch[p];
      card_values["statistics_lost"] = statistics_lost_now[p];
      foreach (card_values[name])
        if (statistics[p].single[name] != card_values[name])
          judge_fail($sformatf("port %0d %s: %0d in the statistics, %0d in the card", p, name, statistics[p].single[name],
                               card_values[name]));
    end
  endtask

  // The histogram is held against the reference's latencies. These come from the pins, so each may lie
  // within the time tolerance of the card's own, and the check is on the cumulative counts.
  task automatic check_histogram(int port);
    histogram_control_t control = card.core.registers.histogram_control[port];
    longint offset = longint'(card.core.registers.histogram_offset[port]);
    longint tolerance = bench.judge_settings.time_tolerance;
    longint low[512], high[512], card_total = 0, counted = 0, samples = 0, minimum = -1, maximum = -1;
    int width = int'(control.width), shown = 0, first, last;
    low = '{default: 0};
    high = '{default: 0};
    foreach (bench.reference.latencies[port][i]) begin
      judge_reference::latency_t item = bench.reference.latencies[port][i];
      if (!control.enable || (control.match_id && item.id != control.id) ||
          (control.match_direction && item.op != control.direction)) continue;
      samples++;
      low[bench.bin_of(item.latency + tolerance, offset, width)]++;
      high[bench.bin_of(item.latency - tolerance < 0 ? 0 : item.latency - tolerance, offset, width)]++;
    end
    for (int b = 1; b < 512; b++) begin
      low[b] += low[b - 1];
      high[b] += high[b - 1];
    end
    for (int i = 0; i < IDS; i++)
      for (int d = 0; d < 2; d++)
        if (control.enable && (!control.match_id || id_t'(i) == control.id) &&
            (!control.match_direction || op_t'(d) == control.direction) && bench.counters[port].latency_count[i][d] > 0)
        begin
          counted += bench.counters[port].latency_count[i][d];
          if (minimum < 0 || bench.counters[port].latency_min[i][d] < minimum) minimum = bench.counters[port].latency_min[i][d];
          if (bench.counters[port].latency_max[i][d] > maximum) maximum = bench.counters[port].latency_max[i][d];
        end

    // the card's own MIN and MAX bound the occupied bins, and both end bins hold a request
    if (counted > 0) begin
      first = bench.bin_of(minimum, offset, width);
      last = bench.bin_of(maximum, offset, width);
      if (statistics[port].counts[first] == 0 || statistics[port].counts[last] == 0)
        judge_fail($sformatf("port %0d histogram: bin %0d of MIN holds %0d and bin %0d of MAX holds %0d", port, first,
                             statistics[port].counts[first], last, statistics[port].counts[last]));
      for (int b = 0; b < 512; b++)
        if ((b < first || b > last) && statistics[port].counts[b] != 0) begin
          judge_fail($sformatf("port %0d histogram: bin %0d holds %0d outside bins %0d to %0d of MIN and MAX", port, b,
                               statistics[port].counts[b], first, last));
          break;
        end
    end
    for (int b = 0; b < 512; b++) begin
      card_total += statistics[port].counts[b];
      if (card_total < low[b] - bench.reference.ambiguous[port] || card_total > high[b]) begin
        if (shown++ < 5) judge_fail($sformatf("port %0d histogram: %0d requests up to bin %0d, the reference gives %0d to %0d",
                                              port, card_total, b, low[b], high[b]));
      end
    end
    if (statistics[port].single["statistics_lost"] == 0 && card_total != counted)
      judge_fail($sformatf("port %0d histogram: bins add up to %0d, the COUNT words to %0d", port, card_total, counted));
    $display("[host_driven] port %0d histogram: %0d in the bins, %0d counted, %0d reference latencies, width %0d, offset %0d",
             port, card_total, counted, samples, width, offset);
  endtask

  // The records before a core reset against what the reference had predicted by then. A prediction with no
  // record in the ring must be one that its builder kept and the reset voided, or that a full FIFO dropped.
  // An event stamped less than PIPELINE_CYCLES before the reset request can still be on its way to the
  // builder, where the reset empties it without a count.
  localparam longint PIPELINE_CYCLES = 8;

  function automatic int match_before_reset(int port, log_record_t records[$]);
    int by_tag[TAGS][$], differences = 0, voided = 0, in_pipeline = 0;
    bit taken[int];
    int written_copies[logic [127:0]];
    log_record_t unwritten[$];
    bit used[int];
    foreach (before_reset[port][i]) by_tag[int'(before_reset[port][i].event_value.tag)].push_back(i);
    foreach (records[r]) begin
      bit found = 0;
      written_copies[records[r]]++;
      foreach (by_tag[int'(records[r].tag)][k]) begin
        int i = by_tag[int'(records[r].tag)][k];
        if (!taken.exists(i) && bench.reference.record_matches(before_reset[port][i], records[r])) begin
          taken[i] = 1;
          found = 1;
          break;
        end
      end
      if (!found) begin
        if (differences < 20) $display("[host_driven] unexpected record before the core reset %s",
                                       bench.reference.record_text(records[r]));
        differences++;
      end
    end

    foreach (kept_before_reset[port][k]) begin
      logic [127:0] bits = kept_before_reset[port][k];
      if (written_copies.exists(bits) && written_copies[bits] > 0) written_copies[bits]--;
      else unwritten.push_back(kept_before_reset[port][k]);
    end
    foreach (before_reset[port][i]) if (!taken.exists(i) && !before_reset[port][i].optional) begin
      bit found = 0;
      foreach (unwritten[u]) if (!used.exists(u) && bench.reference.record_matches(before_reset[port][i], unwritten[u])) begin
        used[u] = 1;
        found = 1;
        voided++;
        break;
      end
      if (!found && longint'(before_reset[port][i].event_value.time_stamp) >= reset_time_stamp - PIPELINE_CYCLES) begin
        $display("[host_driven] prediction in the pipeline at the core reset: %s", before_reset[port][i].describe());
        in_pipeline++;
        found = 1;
      end
      if (!found) begin
        if (differences < 20) $display("[host_driven] prediction before the core reset neither in the ring nor voided by it: %s",
                                       before_reset[port][i].describe());
        differences++;
      end
    end
    $display("[host_driven] port %0d before the core reset at time stamp %0d: %0d records, %0d predicted, %0d matched, %0d kept and never written, %0d of them predicted, %0d in the pipeline",
             port, reset_time_stamp, records.size(), before_reset[port].size(), taken.num(), unwritten.size(), voided,
             in_pipeline);
    return differences;
  endfunction

  // PORT_FRAMES against the good data frames that the soc models sent in the card's epoch while its link was
  // up. A frame that ends within FRAME_WINDOW of a change of the link can be counted or not.
  function automatic int check_frames(int port, longint counted);
    longint certain = 0, either = 0;
    int change = 0;
    if (card.core.link_up[port]) begin
      judge_fail($sformatf("port %0d: link still up at the judge, so PORT_FRAMES cannot be compared", port));
      return 1;
    end
    foreach (frames_sent.sent_at[port][i]) begin
      realtime at = frames_sent.sent_at[port][i];
      bit up = 0, moved = 0;
      epoch_t epoch = '0;
      if (at < last_core_reset) continue;
      while (change < link_changed_at[port].size() && link_changed_at[port][change] <= at) change++;
      if (change > 0) begin
        up = link_state[port][change - 1];
        epoch = link_epoch[port][change - 1];
      end
      moved = change < link_changed_at[port].size() && link_changed_at[port][change] <= at + FRAME_WINDOW;
      if (moved) either++;
      else if (up && epoch == frames_sent.sent_epoch[port][i]) certain++;
    end
    $display("[host_driven] port %0d: PORT_FRAMES %0d, %0d good data frames sent while the link was up and %0d near a change of the link",
             port, counted, certain, either);
    if (counted < certain || counted > certain + either) begin
      judge_fail($sformatf("port %0d: PORT_FRAMES %0d, the soc models sent %0d to %0d", port, counted, certain,
                           certain + either));
      return 1;
    end
    return 0;
  endfunction

  // Every request that finished in time is in the latency counts or in PORT_STATISTICS_LOST.
  function automatic int check_statistics_lost(int port);
    longint lost = statistics[port].single["statistics_lost"], predicted = 0, counted = 0;
    for (int i = 0; i < IDS; i++)
      for (int d = 0; d < 2; d++) begin
        predicted += bench.reference.expected[port].latency_count[i][d];
        counted += bench.counters[port].latency_count[i][d];
      end
    if (counted + lost > predicted || counted + lost < predicted - bench.reference.ambiguous[port]) begin
      judge_fail($sformatf("port %0d: PORT_STATISTICS_LOST %0d with %0d latencies counted, the reference finished %0d in time",
                           port, lost, counted, predicted));
      return 1;
    end
    return 0;
  endfunction

  // every record the card wrote since the clear, read or overwritten, against the reference
  task automatic judge_log(book_t book);
    log_record_t by_port[PORTS][$], early[PORTS][$];
    longint reset_at = -1, marks = 0, made = 0, drops = 0, allowance;
    bit keep = card.core.log_control[4];
    foreach (logged[n]) if (logged[n].record_class == CLASS_MARK) begin
      marks++;
      if (logged[n].detail_a == 1 && reset_at < 0) reset_at = n;
    end
    if (core_resets > 0 && reset_at < 0) judge_fail("no MARK with reason 1 after the core reset");
    foreach (logged[n]) if (logged[n].record_class != CLASS_MARK) begin
      if (n >= log_written_total) continue;
      if (reset_at >= 0 && n < reset_at) early[logged[n].port].push_back(logged[n]);
      else by_port[logged[n].port].push_back(logged[n]);
    end

    align_reference();
    foreach (bench.port_used[p]) if (bench.port_used[p]) begin
      int difference = 0;
      if (core_resets > 0) difference += match_before_reset(p, early[p]);
      allowance = bench.counters[p].log_dropped + book.values["log_dropped"] + (keep ? book.values["overrun"] : 0);
      difference += bench.reference.compare_log(p, by_port[p], allowance,
                                                bench.counters[p].issued - bench.reference.known_issued[p]);
      difference += bench.reference.compare_counters(p, bench.counters[p]);
      difference += check_statistics_lost(p);
      difference += check_frames(p, statistics[p].single["frames"]);
      if (difference > 0) judge_fail($sformatf("port %0d: %0d differences from the reference model", p, difference));
      made += bench.records_made(p);
      drops += bench.counters[p].log_dropped;
      $display("[host_driven] port %0d: issued %0d, completed %0d, %0d records in the log, %0d predicted, %0d missing, crc errors %0d, retrains %0d",
               p, bench.counters[p].issued, bench.counters[p].completed, by_port[p].size(),
               bench.reference.predicted[p].size(), bench.reference.missing_count[p], bench.counters[p].crc_errors,
               bench.counters[p].retrains);
      if (statistics[p].histogram_lines == 512) check_histogram(p);
    end

    // Every record made is written, dropped or discarded, which a core reset leaves unknown. In overwrite mode
    // REG_LOG_OVERRUN counts records that were written and then written over, so it is left out.
    drops += book.values["log_dropped"] + (keep ? book.values["overrun"] : 0);
    if (core_resets == 0 && made + marks != log_written_total + drops)
      judge_fail($sformatf("%0d records made and %0d MARKs, %0d written, %0d dropped or discarded", made, marks,
                           log_written_total, drops));
    $display("[host_driven] log: %0d records made and %0d MARKs, %0d written, %0d dropped or discarded", made, marks,
             log_written_total, drops);
  endtask

  task automatic judge_session(string records_path, string statistics_path, string book_path, output string answer);
    indexed_record_t records[$];
    book_t book;
    judge_errors = 0;
    judge_messages = "";
    read_records(records_path, records);
    read_book(book_path, book);
    read_statistics(statistics_path);
    if (judge_errors == 0) begin
      check_book(book, records);
      check_single_counters();
      judge_log(book);
      bench.check_soc_models();
    end
    judged = 1;
    answer = $sformatf("%s records=%0d written=%0d errors=%0d%s", judge_errors == 0 ? "PASS" : "FAIL", records.size(),
                       log_written_total, judge_errors, judge_messages);
  endtask

  task automatic control(string text, output string answer);
    string word, records_path = "", statistics_path = "", book_path = "";
    int position = 0;
    void'($sscanf(text, "%s", word));
    case (word)
      "status":
        answer = $sformatf("cycles=%0d time_ps=%0d packets=%0d answered=%0d log_reads=%0d cut_reads=%0d memory_resets=%0d core_resets=%0d written=%0d refused=%0d",
                           bridge_cycles, longint'($realtime), packets_sent, packets_answered, log_reads, cut_reads,
                           memory_reset_requests, core_resets, log_written_total, bridge.host.refused_bytes);
      "finish": begin
        finish_requested = 1;
        answer = "finishing";
      end
      "judge": begin
        string tokens[$];
        string token = "";
        for (int i = 0; i <= text.len(); i++)
          if (i == text.len() || text[i] == " " || text[i] == "\n") begin
            if (token.len() > 0) tokens.push_back(token);
            token = "";
          end else begin
            token = {token, string'(text[i])};
          end
        foreach (tokens[t]) begin
          if (tokens[t].len() > 8 && tokens[t].substr(0, 7) == "records=") records_path = tokens[t].substr(8, tokens[t].len() - 1);
          if (tokens[t].len() > 6 && tokens[t].substr(0, 5) == "stats=") statistics_path = tokens[t].substr(6, tokens[t].len() - 1);
          if (tokens[t].len() > 5 && tokens[t].substr(0, 4) == "book=") book_path = tokens[t].substr(5, tokens[t].len() - 1);
        end
        if (records_path == "" || statistics_path == "" || book_path == "") begin
          answer = "FAIL judge needs records=FILE stats=FILE book=FILE";
          judge_fail(answer);
          judged = 1;
        end else begin
          judge_session(records_path, statistics_path, book_path, answer);
        end
      end
      default: begin
        bit known;
        flash_control(text, answer, known);
        if (!known) answer = $sformatf("unknown command %s", word);
      end
    endcase
  endtask

  `include "host_flash.svh"
