    task run_stop_calibration_test(string name, output bit found);
      found = 1;
      case (name)
        "error_stop_waiting_request":  test_error_stop_waiting_request();
        "error_stop_bad_descriptor":   test_error_stop_bad_descriptor();
        "memory_reset_in_calibration": test_memory_reset_in_calibration();
        default: found = 0;
      endcase
    endtask

    // requests of one port as its soc model receives them

    typedef struct {
      op_t         op;
      logic [31:0] address;
    } link_request_t;

    typedef link_request_t link_request_list_t[$];

    class link_requests extends link_observer;
      int                 watched_port;
      bit                 recording;
      link_request_list_t seen;

      virtual function void request_received(int port, request_header_t header, logic [31:0] address,
                                             logic [31:0] payload[$], realtime at);
        link_request_t request;
        if (!recording || port != watched_port) return;
        request.op = header.op;
        request.address = address;
        seen.push_back(request);
      endfunction
    endclass

    localparam logic [31:0] STOP_SCRIPT = 32'h0000_1000;
    localparam logic [31:0] RESTART_SCRIPT = 32'h0000_1800;
    localparam logic [31:0] STOP_DATA = 32'h0018_0000;
    localparam logic [31:0] RESTART_SEED = 32'h5EED_0014;

    link_requests        stop_requests;
    link_request_list_t  traces_due;

    function string request_text(link_request_t request);
      string kind = "read";
      if (request.op == OP_WRITE) kind = "write";
      return $sformatf("%s %08h", kind, request.address);
    endfunction

    function string requests_text(link_request_list_t requests);
      string text;
      if (requests.size() == 0) return "none";
      foreach (requests[i]) begin
        if (i == 4 && requests.size() > 6) begin
          text = {text, $sformatf(" ... (%0d in all) ...", requests.size())};
          continue;
        end
        if (i > 4 && i < requests.size() - 2 && requests.size() > 6) continue;
        text = {text, i == 0 ? "" : ", ", request_text(requests[i])};
      end
      return text;
    endfunction

    function link_request_list_t reads_of(logic [31:0] addresses[$]);
      link_request_list_t requests;
      foreach (addresses[i]) begin
        link_request_t request;
        request.op = OP_READ;
        request.address = addresses[i];
        requests.push_back(request);
      end
      return requests;
    endfunction

    task compare_link(string where, link_request_list_t expected);
      link_request_list_t seen = stop_requests.seen;
      int first = -1;
      for (int i = 0; i < expected.size() || i < seen.size(); i++)
        if (i >= expected.size() || i >= seen.size() || seen[i].op != expected[i].op ||
            seen[i].address != expected[i].address) begin
          first = i;
          break;
        end
      if (first < 0) return;
      fail($sformatf("%s: the soc saw %0d requests, %0d expected, first difference at request %0d", where,
                     seen.size(), expected.size(), first));
      $display("[tb_top] %s: expected at the link: %s", where, requests_text(expected));
      $display("[tb_top] %s: seen at the link:     %s", where, requests_text(seen));
    endtask

    task start_recording();
      if (stop_requests == null) begin
        stop_requests = new;
        stop_requests.watched_port = 0;
        link_observers.members.push_back(stop_requests);
      end
      stop_requests.seen = {};
      stop_requests.recording = 1;
    endtask

    // one error stop on port 0, then a run on the words of its last request
    task run_stopped_script(string where, int limit, word_list_t script, link_request_list_t expected, int reason,
                            logic [31:0] pointer, int words);
      logic [31:0] status, global, value, issued_before, completed_before, issued, completed;
      link_request_t last = expected[$];
      link_request_list_t restart;

      write_register(port_register(0, PORT_OUTSTANDING_LIMIT), 32'(limit));
      read_register(port_register(0, PORT_OUTSTANDING_LIMIT), value);
      if (value != 32'(limit))
        fail($sformatf("%s: PORT_OUTSTANDING_LIMIT reads %0d, %0d written", where, value, limit));
      write_script(0, STOP_SCRIPT, script);
      read_register(port_register(0, PORT_ISSUED), issued_before);
      read_register(port_register(0, PORT_COMPLETED), completed_before);

      start_recording();
      start_port(0);
      wait_port_idle(0, 500 * MICROSECOND, status);
      stop_requests.recording = 0;
      read_register(REG_STATUS, global);
      read_register(port_register(0, PORT_ISSUED), issued);
      read_register(port_register(0, PORT_COMPLETED), completed);
      $display("[tb_top] %s: status %08h, %0d issued, %0d completed, %0d requests at the link", where, status,
               issued - issued_before, completed - completed_before, stop_requests.seen.size());

      compare_link(where, expected);
      if (status[2] || !status[3] || int'(status[11:8]) != reason)
        fail($sformatf("%s: done %0d, error_stop %0d, stop reason %0d, expected done 0, error_stop 1, reason %0d",
                       where, status[2], status[3], status[11:8], reason));
      if (global[8] || !global[12])
        fail($sformatf("%s: REG_STATUS %08h, expected error_stop and not done for port 0", where, global));
      if (issued - issued_before != 32'(expected.size()))
        fail($sformatf("%s: PORT_ISSUED rose by %0d, %0d expected", where, issued - issued_before, expected.size()));
      if (completed - completed_before != 32'(expected.size()))
        fail($sformatf("%s: PORT_COMPLETED rose by %0d, %0d expected", where, completed - completed_before,
                       expected.size()));
      read_register(port_register(0, PORT_OUTSTANDING), value);
      if (value[8:0] != 0) fail($sformatf("%s: %0d requests outstanding after running fell", where, value[8:0]));
      check_pointer(0, pointer);
      foreach (expected[i]) traces_due.push_back(expected[i]);

      // restart
      restart = {last, last};
      restart[0].op = OP_WRITE;
      write_script(0, RESTART_SCRIPT, {descriptor(DESC_WRITE, 1, last.address, words - 1, 1, 1, 1, RESTART_SEED),
                                       descriptor(DESC_READ, 1, last.address, words - 1, 2, 1, 1, RESTART_SEED),
                                       descriptor(DESC_END)});
      start_recording();
      start_port(0);
      wait_port_idle(0, 500 * MICROSECOND, status);
      stop_requests.recording = 0;
      read_register(port_register(0, PORT_ISSUED), value);
      compare_link({where, ", restart"}, restart);
      if (!status[2] || status[3] || value - issued != 2)
        fail($sformatf("%s, restart: done %0d, error_stop %0d, reason %0d, %0d issued, expected done with 2 issued",
                       where, status[2], status[3], status[11:8], value - issued));
      foreach (restart[i]) traces_due.push_back(restart[i]);
    endtask

    task prepare_stop_port();
      foreach (soc_settings[p]) begin
        soc_settings[p].latency_min_ns = 1500;
        soc_settings[p].latency_max_ns = 2500;
      end
      sample_shift = 0;
      traces_due = {};
      write_script(0, STOP_SCRIPT, {descriptor(DESC_END)});
      configure_port(0);
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
    endtask

    // at a sample shift of 0 every clean request leaves a TRACE record
    task check_stop_log();
      int due[string], logged[string];
      int missing, extra, others;
      logic [31:0] value;

      settle_log();
      read_ring();
      foreach (traces_due[i]) due[request_text(traces_due[i])]++;
      foreach (ring[p]) foreach (ring[p][r]) begin
        if (p == 0 && ring[p][r].record_class == CLASS_TRACE) begin
          link_request_t request;
          request.op = ring[p][r].op;
          request.address = ring[p][r].detail_a;
          logged[request_text(request)]++;
        end else begin
          if (others < 8) $display("[tb_top] log: port %0d record %s", p, reference.record_text(ring[p][r]));
          others++;
        end
      end
      foreach (due[text]) if (!logged.exists(text) || logged[text] < due[text]) begin
        if (missing < 8) $display("[tb_top] log: %0d TRACE of the %s expected, %0d written", due[text], text,
                                  logged.exists(text) ? logged[text] : 0);
        missing++;
      end
      foreach (logged[text]) if (!due.exists(text) || logged[text] > due[text]) begin
        if (extra < 8) $display("[tb_top] log: %0d TRACE of the %s written, %0d expected", logged[text], text,
                                due.exists(text) ? due[text] : 0);
        extra++;
      end
      if (missing + extra > 0)
        fail($sformatf("log: TRACE records of port 0 differ for %0d requests (%0d missing, %0d unexpected)",
                       missing + extra, missing, extra));
      if (others > 0) fail($sformatf("log: %0d records other than TRACE of port 0", others));

      for (int c = 0; c < 16; c++) begin
        longint expected = c == int'(CLASS_TRACE) ? traces_due.size() : 0;
        read_register(port_register(0, PORT_ERROR_COUNT + 12'(4 * c)), value);
        if (longint'(value) != expected)
          fail($sformatf("port 0 PORT_ERROR_COUNT of class %0d reads %0d, %0d expected", c, value, expected));
      end
      check_soc_models();
    endtask

    // Request 15 of these two-word reads would cross the block. The soc answers 1.5 us after a request at
    // the earliest, so request 14 always waits for a tag at a limit of 1 or 14.
    task test_error_stop_waiting_request();
      int limits[3] = '{128, 1, 14};
      prepare_stop_port();
      foreach (limits[k]) begin
        logic [31:0] block = STOP_DATA + 32'(32'h100 * k);
        logic [31:0] addresses[$];
        for (int i = 0; i < 15; i++) addresses.push_back(block + 32'(i));
        run_stopped_script($sformatf("block crossing at limit %0d", limits[k]), limits[k],
                           {descriptor(DESC_READ, 40, block, 1), descriptor(DESC_END)}, reads_of(addresses), 1,
                           STOP_SCRIPT, 2);
      end
      check_stop_log();
    endtask

    typedef enum int {BAD_OP, EMPTY_LOOP, NESTED_LOOP} bad_descriptor_t;

    typedef struct {
      int              limit;
      bad_descriptor_t bad;
    } stop_case_t;

    // Request 5 always waits for a tag at a limit of 1 or 5. The nested case reads three words and replays
    // them once before the LOOP whose body holds a LOOP.
    task test_error_stop_bad_descriptor();
      stop_case_t cases[6] = '{'{128, BAD_OP}, '{1, BAD_OP}, '{1, EMPTY_LOOP}, '{1, NESTED_LOOP}, '{5, BAD_OP},
                               '{5, NESTED_LOOP}};
      prepare_stop_port();
      foreach (cases[k]) begin
        logic [31:0] block = STOP_DATA + 32'h8000 + 32'(32'h100 * k);
        logic [31:0] addresses[$];
        word_list_t script;
        string where;
        int reason = 3;
        logic [31:0] pointer = STOP_SCRIPT + 8;
        case (cases[k].bad)
          BAD_OP: begin
            script = {descriptor(DESC_READ, 6, block), descriptor(4'd7, 5, block + 32'h40), descriptor(DESC_END)};
            reason = 2;
            where = "op 7";
          end
          EMPTY_LOOP: begin
            script = {descriptor(DESC_READ, 6, block), descriptor(DESC_LOOP, 2, 0, 0, 0, 1, 0, 0, 0),
                      descriptor(DESC_END)};
            where = "LOOP with a body of 0";
          end
          default: begin
            script = {descriptor(DESC_READ, 3, block), descriptor(DESC_LOOP, 1, 0, 0, 0, 1, 0, 0, 1),
                      descriptor(DESC_LOOP, 1, 0, 0, 0, 1, 0, 0, 2), descriptor(DESC_END)};
            pointer = STOP_SCRIPT + 16;
            where = "nested LOOP";
          end
        endcase
        for (int i = 0; i < 6; i++) addresses.push_back(block + 32'(cases[k].bad == NESTED_LOOP ? i % 3 : i));
        run_stopped_script($sformatf("%s at limit %0d", where, cases[k].limit), cases[k].limit, script,
                           reads_of(addresses), reason, pointer, 1);
      end
      check_stop_log();
    endtask

    // read calibration and memory resets

    localparam logic [31:0] CALIBRATION_PATTERN = 32'hA55A_3CC3;

    realtime     word_zero_writes[$];
    bit          word_zero_watch;
    logic [31:0] kept_addresses[$] = '{32'h00_0000, 32'h00_0001, 32'h00_01FF, 32'h00_0200, 32'h00_0400,
                                       32'h40_0000, 32'h7F_FFF8};
    logic [31:0] memory_latency;

    // writes of bank 0 column 0 at the sdram pins, which only the calibration makes while watched
    task watch_word_zero();
      int counted = 0;
      word_zero_writes = {};
      burst_bank = 2'd0;
      burst_column = 9'd0;
      burst_length = 1;
      burst_reset_armed = 0;
      burst_words = 0;
      burst_watched = 1;
      word_zero_watch = 1;
      fork
        while (word_zero_watch) begin
          if (burst_words != counted) begin
            counted = burst_words;
            word_zero_writes.push_back($realtime);
          end
          #(2500);
        end
      join_none
    endtask

    task wait_word_zero_writes(int count, realtime limit_time);
      realtime limit = $realtime + limit_time;
      while (word_zero_writes.size() < count && $realtime < limit) #(2500);
    endtask

    function int word_zero_writes_between(realtime from, realtime to);
      int count = 0;
      foreach (word_zero_writes[i]) if (word_zero_writes[i] >= from && word_zero_writes[i] < to) count++;
      return count;
    endfunction

    task request_memory_reset(output realtime requested);
      requested = $realtime;
      write_register(REG_CONTROL, 32'h2);
    endtask

    task wait_calibrated(string where, output bit ready);
      logic [31:0] value;
      realtime limit = $realtime + 400 * MICROSECOND;
      do begin
        wait_time(5 * MICROSECOND);
        read_register(REG_MEM_STATUS, value);
      end while (!value[0] && !value[1] && $realtime < limit);
      ready = value[0];
      if (!value[0] || value[1] || value[12:8] != memory_latency[12:8])
        fail($sformatf("%s: REG_MEM_STATUS %08h, expected ready with the latency of power-on (%0d)", where, value,
                       memory_latency[12:8]));
    endtask

    function logic [31:0] kept_value(logic [31:0] address);
      return payload_word(32'hCA11_B8A7, address);
    endfunction

    task check_kept_words(string where);
      foreach (kept_addresses[i]) begin
        logic [31:0] words[$];
        logic [31:0] expected = kept_value(kept_addresses[i]);
        bit ok;
        host.mem_read(kept_addresses[i], 1, words, ok);
        if (!ok) fail($sformatf("%s: word %06h not read", where, kept_addresses[i]));
        else if (words[0] !== expected)
          fail($sformatf("%s: word %06h reads %08h%s, %08h was written before the resets", where, kept_addresses[i],
                         words[0], words[0] == CALIBRATION_PATTERN ? " (the calibration pattern)" : "", expected));
      end
    endtask

    // Each reset after the first lands in the calibration of the one before it. The second and the fourth
    // follow the writes of word 0 at the pins, which relies on a REG_CONTROL write resetting the memory
    // sooner than the calibration restores the word, and the count of writes of each calibration confirms
    // where every reset landed. The words are read once at the end, to save three more 200 us waits.
    task test_memory_reset_in_calibration();
      realtime requested[4], pattern_delay, window;
      int      writes[4];
      string   placement[4] = '{"", "just after the restore", "before the pattern write",
                                "between the pattern write and the restore"};
      int      writes_before_next[3] = '{2, 0, 1};
      bit      ready;

      read_register(REG_MEM_STATUS, memory_latency);
      foreach (kept_addresses[i]) begin
        bit ok;
        host.mem_write(kept_addresses[i], '{kept_value(kept_addresses[i])}, ok);
        if (!ok) fail($sformatf("word %06h not written", kept_addresses[i]));
      end
      check_kept_words("before the resets");
      watch_word_zero();

      // the second reset once the first calibration has restored word 0
      request_memory_reset(requested[0]);
      wait_word_zero_writes(2, 400 * MICROSECOND);
      if (word_zero_writes.size() < 2) begin
        fail($sformatf("%0d writes of word 0 at the pins after a memory reset, 2 expected", word_zero_writes.size()));
        word_zero_watch = 0;
        return;
      end
      pattern_delay = word_zero_writes[0] - requested[0];
      window = word_zero_writes[1] - word_zero_writes[0];
      $display("[tb_top] pattern written %0.3f us after the reset request, restored %0.0f ns later",
               pattern_delay / MICROSECOND, window / 1000);
      request_memory_reset(requested[1]);

      // the third a window and 50 ns ahead of the second's pattern write
      if (requested[1] + pattern_delay - window - 50_000 > $realtime)
        wait_time(requested[1] + pattern_delay - window - 50_000 - $realtime);
      request_memory_reset(requested[2]);

      // the fourth as soon as the third has written its pattern
      wait_word_zero_writes(3, 400 * MICROSECOND);
      request_memory_reset(requested[3]);
      wait_calibrated("after the fourth reset", ready);
      word_zero_watch = 0;
      burst_watched = 0;

      foreach (requested[k]) begin
        realtime next = k < 3 ? requested[k + 1] + 100 * MICROSECOND : $realtime + 1;
        string aimed = k == 0 ? "" : $sformatf(", aimed %s of calibration %0d", placement[k], k);
        writes[k] = word_zero_writes_between(requested[k] + 100 * MICROSECOND, next);
        $display("[tb_top] reset %0d requested at %0.3f us%s, and calibration %0d wrote word 0 %0d times", k + 1,
                 requested[k] / MICROSECOND, aimed, k + 1, writes[k]);
      end
      foreach (writes_before_next[k]) if (writes[k] != writes_before_next[k])
        fail($sformatf("reset %0d aimed %s, but calibration %0d wrote word 0 %0d times, %0d expected", k + 2,
                       placement[k + 1], k + 1, writes[k], writes_before_next[k]));
      if (ready) check_kept_words("after resets just after the restore, before the pattern write and between the two");
    endtask
