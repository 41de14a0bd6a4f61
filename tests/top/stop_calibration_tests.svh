    task run_stop_calibration_test(string name, output bit found);
      found = 1;
      case (name)
        "error_stop_waiting_request":  test_error_stop_waiting_request();
        "error_stop_bad_descriptor":   test_error_stop_bad_descriptor();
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
