    task run_log_reset_test(string name, output bit found);
      found = 1;
      case (name)
        "log_reset_in_write":      test_log_reset_in_write(RESET_AT_HANDOVER);
        "log_reset_in_write_keep": test_log_reset_in_write(RESET_AT_FILL);
        "log_reset_in_burst":      test_log_reset_in_write(RESET_IN_BURST);
        "log_memory_reset_full":   test_log_memory_reset_full();
        default: found = 0;
      endcase
    endtask

    // log merge commands at its memory port, as tb_top hands them over

    typedef enum int {SLOT_EMPTY, SLOT_HANDED, SLOT_DONE, SLOT_CUT} slot_state_t;

    typedef enum int {
      RESET_NONE,
      RESET_AT_HANDOVER,
      RESET_AT_FILL,
      RESET_IN_BURST,
      MEMORY_RESET_AT_HANDOVER
    } reset_plan_t;

    typedef struct {
      int     slot;
      int     records;
      longint position;
      longint serial;
    } merge_command_t;

    bit             log_watch;
    int             watched_ring;
    log_record_t    slot_record[int];
    slot_state_t    slot_state[int];
    longint         slot_serial[int];
    merge_command_t commands_open[$];
    logic [31:0]    words_open[$];
    merge_command_t commands_handed[$];
    longint         command_serial;
    longint         handed_position;
    longint         confirmed_position;
    bit             reset_seen;

    // the reset placed on one handed-over command, and what it cut
    reset_plan_t    reset_plan;
    longint         reset_from;
    bit             reset_fired;
    longint         reset_target;
    longint         reset_target_position;
    int             reset_target_records;
    int             resets_ended_before;
    bit             target_cut;
    longint         handed_at_reset;
    longint         cut_records;
    string          cut_text;
    longint         reset_mark_position = -1;

    // read by tb_top, which forces the request
    bit             core_reset_now;
    bit             memory_reset_now;

    // sdram writes of the target command, counted at the pins
    bit             burst_watched;
    bit             burst_reset_armed;
    logic [1:0]     burst_bank;
    logic [8:0]     burst_column;
    int             burst_length;
    int             burst_words;

    task watch_log(int ring);
      watched_ring = ring;
      log_watch = 1;
    endtask

    function void forget_ring();
      slot_record.delete();
      slot_state.delete();
      slot_serial.delete();
      commands_open = {};
      words_open = {};
      commands_handed = {};
      handed_position = 0;
      confirmed_position = 0;
    endfunction

    function string records_text(longint first, int count);
      return count == 1 ? $sformatf("%0d", first) : $sformatf("%0d to %0d", first, first + count - 1);
    endfunction

    // slots behind the furthest position are rewrites, those ahead are new
    function longint slot_position(int slot);
      longint delta = (longint'(slot) - handed_position % watched_ring + watched_ring) % watched_ring;
      return delta < watched_ring / 2 ? handed_position + delta : handed_position + delta - watched_ring;
    endfunction

    function void log_port_cycle(bit in_reset, bit ready, bit flushing, bit command_taken, logic [23:0] address,
                                 logic [3:0] length, bit word_taken, logic [31:0] word, bit done);
      if (flushing) forget_ring();

      if (done && commands_handed.size() > 0) begin
        merge_command_t command = commands_handed.pop_front();
        if (command.position + command.records > confirmed_position)
          confirmed_position = command.position + command.records;
        for (int r = 0; r < command.records; r++) begin
          int slot = (command.slot + r) % watched_ring;
          if (slot_serial[slot] == command.serial) slot_state[slot] = SLOT_DONE;
        end
      end

      // a reset voids every command still waiting for its done
      if (in_reset || !ready) begin
        if (!reset_seen) handed_at_reset = handed_position;
        reset_seen = 1;
        foreach (commands_handed[c]) begin
          merge_command_t command = commands_handed[c];
          for (int r = 0; r < command.records; r++) begin
            int slot = (command.slot + r) % watched_ring;
            if (slot_serial[slot] == command.serial) slot_state[slot] = SLOT_CUT;
          end
          if (command.serial == reset_target) target_cut = 1;
          cut_records += command.records;
          cut_text = {cut_text, " ", records_text(command.position, command.records)};
        end
        commands_handed = {};
        commands_open = {};
        words_open = {};
        return;
      end

      if (command_taken) begin
        merge_command_t command;
        command.slot = int'((address - SDRAM_LOG_BASE) >> 2) % watched_ring;
        command.records = (int'(length) + 1) / 4;
        command.serial = ++command_serial;
        commands_open.push_back(command);
      end

      if (word_taken && commands_open.size() > 0) begin
        words_open.push_back(word);
        if (words_open.size() == 4 * commands_open[0].records) begin
          merge_command_t command = commands_open.pop_front();
          command.position = slot_position(command.slot);
          for (int r = 0; r < command.records; r++) begin
            int slot = (command.slot + r) % watched_ring;
            slot_record[slot] = {words_open[4 * r + 3], words_open[4 * r + 2], words_open[4 * r + 1], words_open[4 * r]};
            slot_state[slot] = SLOT_HANDED;
            slot_serial[slot] = command.serial;
          end
          // the cut burst has ended long before the first command after the reset reaches the pins
          if (reset_seen) burst_watched = 0;
          if (reset_seen && reset_mark_position < 0 && slot_record[command.slot].record_class == CLASS_MARK &&
              slot_record[command.slot].detail_a == 1)
            reset_mark_position = command.position;
          words_open = {};
          if (command.position + command.records > handed_position)
            handed_position = command.position + command.records;
          commands_handed.push_back(command);
          place_reset(command);
        end
      end
    endfunction

    function void place_reset(merge_command_t command);
      bit chosen;
      case (reset_plan)
        RESET_AT_HANDOVER, RESET_IN_BURST, MEMORY_RESET_AT_HANDOVER:
          chosen = command.records == 4 && handed_position >= reset_from;
        RESET_AT_FILL: chosen = command.position + command.records == reset_from;
        default: chosen = 0;
      endcase
      if (!chosen) return;

      reset_target = command.serial;
      reset_target_position = command.position;
      reset_target_records = command.records;
      burst_bank = {SDRAM_LOG_BASE[23], command.slot[7]};
      burst_column = 9'(4 * command.slot);
      burst_length = 4 * command.records;
      burst_words = 0;
      burst_watched = 1;
      case (reset_plan)
        RESET_IN_BURST: burst_reset_armed = 1;
        MEMORY_RESET_AT_HANDOVER: memory_reset_now = 1;
        default: core_reset_now = 1;
      endcase
      reset_plan = RESET_NONE;
      reset_fired = 1;
    endfunction

    task wait_reset_fired(realtime limit_time);
      realtime limit = $realtime + limit_time;
      while (!reset_seen && $realtime < limit) #(1000);
      if (!reset_fired) fail($sformatf("no command handed over at position %0d before %0.0f us", reset_from,
                                       $realtime / MICROSECOND));
      else if (!reset_seen) fail("the reset never reached the log merge");
    endtask

    // the ring stands still once the reset MARK or the last record is written
    task settle_log();
      logic [31:0] earlier, latest;
      realtime limit = $realtime + 400 * MICROSECOND;
      read_register(REG_LOG_WRITTEN, latest);
      do begin
        earlier = latest;
        wait_time(10 * MICROSECOND);
        read_register(REG_LOG_WRITTEN, latest);
      end while (latest != earlier && $realtime < limit);
      if (latest != earlier) fail("REG_LOG_WRITTEN never settled");
    endtask

    // each record must be one of the predictions, and each prediction is taken once
    function int match_predictions(int port, expected_record pool[$], log_record_t records[$], string where);
      int by_tag[TAGS][$], differences = 0;
      bit taken[int];
      foreach (pool[i]) by_tag[int'(pool[i].event_value.tag)].push_back(i);
      foreach (records[r]) begin
        bit found = 0;
        foreach (by_tag[int'(records[r].tag)][k]) begin
          int i = by_tag[int'(records[r].tag)][k];
          if (!taken.exists(i) && reference.record_matches(pool[i], records[r])) begin
            taken[i] = 1;
            found = 1;
            break;
          end
        end
        if (!found) begin
          if (differences < 8) $display("[tb_top] %s: record not predicted: %s", where, reference.record_text(records[r]));
          differences++;
        end
      end
      $display("[tb_top] %s: port %0d, %0d records unread, %0d predictions, %0d matched", where, port, records.size(),
               pool.size(), taken.num());
      return differences;
    endfunction

    typedef struct {
      longint written;
      longint pointer;
      longint wraps;
      longint read_count;
      longint overrun;
      longint dropped;
    } ring_counts_t;

    task read_ring_counts(output ring_counts_t counts);
      logic [31:0] value;
      read_register(REG_LOG_WRITTEN, value);
      counts.written = longint'(value[21:0]);
      read_register(REG_LOG_POINTER, value);
      counts.pointer = value;
      read_register(REG_LOG_WRAPS, value);
      counts.wraps = value;
      read_register(REG_LOG_READ, value);
      counts.read_count = longint'(value[21:0]);
      read_register(REG_LOG_OVERRUN, value);
      counts.overrun = value;
      read_register(REG_LOG_DROPPED, value);
      counts.dropped = value;
    endtask

    // REG_LOG_WRITTEN names the records whose writes were confirmed, so a reset takes back the commands
    // handed over without a done. REG_LOG_READ and REG_LOG_OVERRUN move at the handover and lose at most
    // the records whose writes the reset cut. The host never writes REG_LOG_READ here.
    task check_ring_counts(string where, ring_counts_t counts, bit keep);
      longint confirmed = confirmed_position % WRITTEN_MODULO;
      longint oldest = handed_position > watched_ring ? handed_position - watched_ring : 0;
      $display("[tb_top] %s: REG_LOG_WRITTEN %0d, POINTER %0d, WRAPS %0d, READ %0d, OVERRUN %0d, DROPPED %0d", where,
               counts.written, counts.pointer, counts.wraps, counts.read_count, counts.overrun, counts.dropped);
      $display("[tb_top] %s: %0d records handed to the memory port, %0d before the reset, %0d confirmed, %0d cut:%s",
               where, handed_position, handed_at_reset, confirmed_position, cut_records, cut_text);
      if (counts.written != confirmed)
        fail($sformatf("%s: REG_LOG_WRITTEN %0d, %0d records confirmed by their done", where, counts.written,
                       confirmed));
      if (counts.wraps * watched_ring + counts.pointer != counts.written)
        fail($sformatf("%s: REG_LOG_WRAPS %0d and REG_LOG_POINTER %0d against REG_LOG_WRITTEN %0d", where, counts.wraps,
                       counts.pointer, counts.written));
      if (counts.read_count > counts.written || counts.written - counts.read_count > watched_ring)
        fail($sformatf("%s: REG_LOG_READ %0d with REG_LOG_WRITTEN %0d in a ring of %0d", where, counts.read_count,
                       counts.written, watched_ring));
      if (counts.read_count > oldest)
        fail($sformatf("%s: REG_LOG_READ %0d, so %0d records still in the ring are skipped (%0d cut)", where,
                       counts.read_count, counts.read_count - oldest, cut_records));
      if (counts.overrun < counts.read_count || (!keep && counts.overrun > counts.read_count + cut_records))
        fail($sformatf("%s: REG_LOG_OVERRUN %0d with REG_LOG_READ %0d moved by the card and %0d records cut", where,
                       counts.overrun, counts.read_count, cut_records));
    endtask

    // Every slot from REG_LOG_READ to REG_LOG_WRITTEN must hold the record last handed over to it, written
    // whole, and each port record must be one that the reference predicted.
    task judge_unread(string where, ring_counts_t counts, expected_record pool[PORTS][$]);
      log_record_t records[$], by_port[PORTS][$];
      int stale = 0, cut = 0;
      ring_slots(counts.read_count, int'(counts.written - counts.read_count), watched_ring, records);
      foreach (records[r]) begin
        int slot = int'((counts.read_count + r) % watched_ring);
        if (!slot_state.exists(slot) || slot_state[slot] == SLOT_EMPTY) begin
          if (stale + cut < 8) $display("[tb_top] %s: slot %0d was never written", where, slot);
          stale++;
        end else if (slot_state[slot] == SLOT_CUT) begin
          if (stale + cut < 8) $display("[tb_top] %s: slot %0d, cut by the reset, read as %s", where, slot,
                                        reference.record_text(records[r]));
          cut++;
        end else if (records[r] !== slot_record[slot]) begin
          if (stale + cut < 8) $display("[tb_top] %s: slot %0d holds %s, %s handed over", where, slot,
                                        reference.record_text(records[r]), reference.record_text(slot_record[slot]));
          stale++;
        end
        if (records[r].record_class != CLASS_MARK) by_port[records[r].port].push_back(records[r]);
      end
      if (cut > 0) fail($sformatf("%s: %0d slots whose write the reset cut are counted as unread", where, cut));
      if (stale > 0) fail($sformatf("%s: %0d unread slots hold another record than the one handed over", where, stale));
      check_port_order(records, where);
      foreach (port_used[p]) if (port_used[p]) begin
        int difference = match_predictions(p, pool[p], by_port[p], where);
        if (difference > 0) fail($sformatf("%s: port %0d, %0d unread records not predicted", where, p, difference));
      end
    endtask

    // Four ports storm at their caps into a ring of 1,024 with nothing read. In overwrite mode the core
    // reset lands on a four-record command handed over once the ring is full, either before its burst or
    // inside it. In keep mode it lands on the command that fills the ring, and since the reset returns
    // REG_LOG_CONTROL to overwrite mode the reset MARK then writes over the oldest record.
    task test_log_reset_in_write(reset_plan_t plan);
      expected_record predicted_before[PORTS][$];
      ring_counts_t counts;
      bit keep = plan == RESET_AT_FILL;

      sample_shift = 6;
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.5);
      watch_log(SMALL_RING);
      prepare_small_ring("storm", keep);
      if (!ring_size_taken) return;
      reset_from = keep ? SMALL_RING : 2 * SMALL_RING;
      reset_plan = plan;
      resets_ended_before = core_reset_ends;
      start_ports();
      wait_reset_fired(800 * MICROSECOND);
      if (!reset_seen) return;

      // the reference starts again with the card, so its predictions so far are kept
      foreach (port_used[p]) if (port_used[p]) begin
        reference.catch_up(p);
        predicted_before[p] = reference.predicted[p];
      end
      reference.core_reset($realtime);
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.0);
      while (core_reset_ends == resets_ended_before) #(1000);
      align_time();

      // only the reset MARK follows, because the ports are stopped
      settle_log();
      $display("[tb_top] core reset on the command of records %s, %0d of its %0d words written at the pins",
               records_text(reset_target_position, reset_target_records), burst_words, 4 * reset_target_records);
      if (!target_cut) fail("the command's done came before the core reset");
      if (plan == RESET_IN_BURST && (burst_words == 0 || burst_words >= 16))
        fail($sformatf("the core reset did not cut the burst part way (%0d words written)", burst_words));
      read_ring_counts(counts);
      check_ring_counts("after the core reset", counts, keep);
      if (reset_mark_position < 0)
        fail("no reset MARK handed over after the core reset");
      else if (reset_mark_position < counts.read_count || reset_mark_position >= counts.written)
        fail($sformatf("the reset MARK went to record %0d, outside the unread records %0d to %0d", reset_mark_position,
                       counts.read_count, counts.written - 1));
      judge_unread("after the core reset", counts, predicted_before);
      log_watch = 0;
    endtask

    // A memory reset on a four-record command handed over once the ring is full. The counts are read during
    // the restart, and the ring is read whole once the log has written again and has been stopped.
    task test_log_memory_reset_full();
      expected_record predicted[PORTS][$];
      ring_counts_t counts;
      logic [31:0] value;
      realtime limit;

      sample_shift = 6;
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.5);
      watch_log(SMALL_RING);
      prepare_small_ring("storm", 0);
      if (!ring_size_taken) return;
      reset_from = 2 * SMALL_RING;
      reset_plan = MEMORY_RESET_AT_HANDOVER;
      start_ports();
      wait_reset_fired(800 * MICROSECOND);
      if (!reset_seen) return;
      $display("[tb_top] memory reset on the command of records %s, %0d of its 16 words written at the pins",
               records_text(reset_target_position, reset_target_records), burst_words);
      if (!target_cut) fail("the command's done came before the memory reset");

      read_register(REG_MEM_STATUS, value);
      if (value[0]) fail("the memory was ready again when the counts were read");
      read_ring_counts(counts);
      check_ring_counts("during the memory restart", counts, 0);

      limit = $realtime + 400 * MICROSECOND;
      do begin
        wait_time(5 * MICROSECOND);
        read_register(REG_MEM_STATUS, value);
      end while (!value[0] && $realtime < limit);
      if (!value[0]) begin
        fail("the memory never became ready after its reset");
        return;
      end

      // the builders' fifos are full, so the log writes at once and is stopped a few microseconds later
      wait_time(5 * MICROSECOND);
      write_register(REG_LOG_CONTROL, 32'h0);
      settle_log();
      read_ring_counts(counts);
      check_ring_counts("after the memory restart", counts, 0);
      foreach (port_used[p]) if (port_used[p]) begin
        reference.catch_up(p);
        predicted[p] = reference.predicted[p];
      end
      judge_unread("after the memory restart", counts, predicted);
      log_watch = 0;
      foreach (soc_settings[p]) soc_settings[p].set_rate(FAULT_DATA_CORRUPT, 0.0);
      wait_ports_idle(3000 * MICROSECOND);
      check_soc_models();
    endtask
