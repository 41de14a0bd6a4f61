    task run_coverage_test(string name, output bit found);
      found = 1;
      case (name)
        "host_command_errors": test_host_command_errors();
        "host_read_memory_reset":  test_host_read_memory_reset();
        "host_write_memory_reset": test_host_write_memory_reset();
        "host_read_rate":      test_host_read_rate();
        "host_packet_after_skip": test_host_packet_after_skip();
        "register_core_reset": test_register_core_reset();
        "script_error_stops":  test_script_error_stops();
        "repair_failed_stop":  test_repair_failed_stop();
        "nested_loop_stop":    test_nested_loop_stop();
        "loop_stop_pointer":   test_loop_stop_pointer();
        "fetch_memory_reset":  test_fetch_memory_reset();
        "malformed_frames":    test_malformed_frames();
        "lane_never_aligns":   test_lane_never_aligns();
        default: found = 0;
      endcase
    endtask

    typedef logic [7:0]  byte_list_t[$];
    typedef logic [31:0] word_list_t[$];

    // lock losses made by tb_top
    bit hold_core_unlocked;
    bit lose_left_lock;

    localparam realtime BRIDGE_LIMIT = 4096 * 16667.0;
    localparam logic [31:0] POST_COUNT_RESET = 32'h0010_0000;
    localparam logic [31:0] SCRATCH = 32'h0030_0000;
    localparam logic [31:0] READ_AREA = 32'h0031_0000;
    localparam logic [31:0] WRITE_AREA = 32'h0032_0000;
    localparam logic [31:0] REPAIR_DATA = 32'h0012_0000;
    localparam int          MALFORMED_FRAMES = 6;

    function byte_list_t packet(logic [7:0] opcode, logic [31:0] address, int count = -1);
      byte_list_t bytes = {opcode, host.little_endian(address)};
      if (count >= 0) bytes = {bytes, 8'(count), 8'(count >> 8)};
      return bytes;
    endfunction

    function byte_list_t register_write_packet(logic [15:0] address, logic [31:0] value);
      return {packet(HOST_REG_WRITE, 32'(address)), host.little_endian(value)};
    endfunction

    function byte_list_t identifier_reply();
      return {HOST_RESPONSE | HOST_REG_READ, host.little_endian(ID_VALUE)};
    endfunction

    function byte_list_t error_reply(logic [7:0] code);
      return '{HOST_ERROR, code};
    endfunction

    // raw bytes out, the exact reply back, and nothing after it
    task exchange(string what, byte_list_t request, byte_list_t expected);
      byte_list_t reply;
      bit ok;
      host.take_turn();
      host.to_card = {host.to_card, request};
      host.receive(expected.size(), reply, ok);
      host.busy = 0;
      check_reply(what, reply, expected, ok);
    endtask

    task check_reply(string what, byte_list_t reply, byte_list_t expected, bit ok);
      if (!ok) begin
        fail($sformatf("%s: %0d of %0d reply bytes", what, reply.size(), expected.size()));
        return;
      end
      foreach (expected[i])
        if (reply[i] !== expected[i]) begin
          fail($sformatf("%s: reply byte %0d is %02h, %02h expected", what, i, reply[i], expected[i]));
          $display("[tb_top] reply %p, expected %p", reply, expected);

          // later checks start from a quiet bridge
          wait_time(100 * MICROSECOND);
          host.from_card.delete();
          return;
        end
      wait_time(1 * MICROSECOND);
      if (host.from_card.size() != 0) begin
        fail($sformatf("%s: %0d bytes after the reply, first %02h", what, host.from_card.size(), host.from_card[0]));
        host.from_card.delete();
      end
    endtask

    task wait_memory_ready(realtime limit_time);
      logic [31:0] value;
      realtime limit = $realtime + limit_time;
      do begin
        read_register(REG_MEM_STATUS, value);
        if (!value[0]) wait_time(10 * MICROSECOND);
      end while (!value[0] && $realtime < limit);
      if (!value[0]) fail("memory not ready again");
    endtask

    task compare_words(string what, word_list_t words, word_list_t expected);
      int wrong = 0;
      if (words.size() != expected.size()) begin
        fail($sformatf("%s: %0d words read, %0d expected", what, words.size(), expected.size()));
        return;
      end
      foreach (expected[i])
        if (words[i] !== expected[i]) begin
          if (wrong == 0) $display("[tb_top] %s: word %0d is %08h, %08h expected", what, i, words[i], expected[i]);
          wrong++;
        end
      if (wrong != 0) fail($sformatf("%s: %0d words differ", what, wrong));
    endtask

    function word_list_t pattern(logic [31:0] address, int count, logic [31:0] seed);
      word_list_t words;
      for (int i = 0; i < count; i++) words.push_back(payload_word(seed, address + 32'(i)));
      return words;
    endfunction

    function byte_list_t refused_write(logic [31:0] address, int count);
      byte_list_t bytes = packet(HOST_MEM_WRITE, address, count);
      for (int i = 0; i < count; i++) bytes = {bytes, host.little_endian(32'h1010_1010)};
      return bytes;
    endfunction

    // packets sent right behind a refused MEM_WRITE, before its reply, as the manual allows
    task test_host_packet_after_skip();
      logic [31:0] value;
      byte_list_t read_id = packet(HOST_REG_READ, 32'(REG_ID));
      exchange("REG_READ right behind a MEM_WRITE of 0 words", {packet(HOST_MEM_WRITE, SCRATCH, 0), read_id},
               {error_reply(8'h02), identifier_reply()});
      exchange("REG_READ right behind a MEM_WRITE of 1025 words", {refused_write(SCRATCH, 1025), read_id},
               {error_reply(8'h02), identifier_reply()});
      write_register(REG_CONTROL, 32'h2);
      exchange("REG_READ right behind a MEM_WRITE while the memory is not ready", {refused_write(SCRATCH, 4), read_id},
               {error_reply(8'h04), identifier_reply()});
      wait_memory_ready(400 * MICROSECOND);
      read_register(REG_ID, value);
      if (value != ID_VALUE) fail($sformatf("REG_ID %08h at the end", value));
    endtask

    task test_host_command_errors();
      word_list_t expected, words;
      byte_list_t request;
      logic [31:0] value;
      bit ok;
      byte_list_t read_id = packet(HOST_REG_READ, 32'(REG_ID));

      expected = pattern(SCRATCH, 64, 32'h5EED);
      host.mem_write(SCRATCH, expected, ok);
      if (!ok) fail("scratch words not written");

      // unknown command bytes
      exchange("unknown command", '{8'h55}, error_reply(8'h01));
      exchange("zero byte before a register read", {8'h00, read_id}, {error_reply(8'h01), identifier_reply()});
      exchange("response code sent as a command", {HOST_RESPONSE | HOST_REG_READ, read_id},
               {error_reply(8'h01), identifier_reply()});

      // counts out of range
      exchange("MEM_READ of 0 words", packet(HOST_MEM_READ, SCRATCH, 0), error_reply(8'h02));
      exchange("MEM_READ of 1025 words", packet(HOST_MEM_READ, SCRATCH, 1025), error_reply(8'h02));
      exchange("MEM_WRITE of 0 words", packet(HOST_MEM_WRITE, SCRATCH, 0), error_reply(8'h02));
      exchange("REG_READ after a MEM_WRITE of 0 words", read_id, identifier_reply());

      // The refused payload is made of REG_READ bytes, so any of it taken as a command adds replies.
      exchange("MEM_WRITE of 1025 words", refused_write(SCRATCH, 1025), error_reply(8'h02));
      exchange("REG_READ after a MEM_WRITE of 1025 words", read_id, identifier_reply());
      host.mem_read(SCRATCH, 64, words, ok);
      if (!ok) fail("scratch words not read");
      compare_words("scratch after refused MEM_WRITEs", words, expected);

      // register addresses above 0xFFFF
      exchange("REG_READ above 0xFFFF", packet(HOST_REG_READ, 32'h0001_0000), error_reply(8'h05));
      exchange("REG_WRITE above 0xFFFF", {packet(HOST_REG_WRITE, 32'h0001_0000 | 32'(REG_LOG_POST_COUNT)),
                                          host.little_endian(32'h55)}, error_reply(8'h05));
      read_register(REG_LOG_POST_COUNT, value);
      if (value != POST_COUNT_RESET) fail($sformatf("REG_LOG_POST_COUNT %08h after a refused write", value));

      // The manual lists no words for a MEM_READ refused at its start, because no reset comes during it.
      write_register(REG_CONTROL, 32'h2);
      read_register(REG_MEM_STATUS, value);
      if (value[0]) fail("memory ready right after its reset");
      exchange("MEM_READ while the memory is not ready", packet(HOST_MEM_READ, SCRATCH, 4), error_reply(8'h04));
      exchange("MEM_WRITE while the memory is not ready", refused_write(SCRATCH, 4), error_reply(8'h04));
      exchange("REG_READ after a refused MEM_WRITE", read_id, identifier_reply());
      wait_memory_ready(400 * MICROSECOND);
      host.mem_read(SCRATCH, 64, words, ok);
      if (!ok) fail("scratch words not read after the memory reset");
      compare_words("scratch after the memory reset", words, expected);
    endtask

    // a lock loss of PLL_L resets the memory while a packet runs
    // Ring blocks of 4 KB read back to back, then with the pointer read that a ring reader adds to each
    // block, then with TXE# refusing now and then. Only the first figure is held to the target.
    localparam real HOST_READ_TARGET = 54.0e6;
    localparam int  RATE_BLOCKS = 16;

    task timed_ring_read(string what, bit poll, word_list_t expected, output real rate);
      word_list_t words, block;
      logic [31:0] pointer;
      realtime started = $realtime;
      bit ok;
      words = {};
      for (int b = 0; b < RATE_BLOCKS; b++) begin
        if (poll) read_register(REG_LOG_POINTER, pointer);
        host.mem_read(32'(SDRAM_LOG_BASE) + 32'(1024 * b), 1024, block, ok);
        if (!ok) fail($sformatf("%s: block %0d not read", what, b));
        words = {words, block};
      end
      rate = 4096.0 * RATE_BLOCKS / (($realtime - started) / 1.0e12);
      $display("[tb_top] %s: %0d blocks of 4 KB at %0.2f MB/s", what, RATE_BLOCKS, rate / 1.0e6);
      compare_words(what, words, expected);
    endtask

    task test_host_read_rate();
      word_list_t expected;
      longint refused;
      real rate;
      bit ok;

      expected = pattern(32'(SDRAM_LOG_BASE), 1024 * RATE_BLOCKS, 32'h5A);
      host.mem_write(32'(SDRAM_LOG_BASE), expected, ok);
      if (!ok) fail("ring area not written");

      timed_ring_read("MEM_READ blocks", 0, expected, rate);
      if (rate < HOST_READ_TARGET)
        fail($sformatf("host read rate %0.2f MB/s below %0.1f MB/s", rate / 1.0e6, HOST_READ_TARGET / 1.0e6));
      timed_ring_read("REG_READ and MEM_READ blocks", 1, expected, rate);

      host.set_refusals(2, 1, 12);
      refused = host.refused_bytes;
      timed_ring_read("MEM_READ blocks with TXE# refusals", 0, expected, rate);
      host.set_refusals(0, 1, 1);
      $display("[tb_top] %0d bytes refused", host.refused_bytes - refused);
      if (host.refused_bytes == refused) fail("no byte was refused");
    endtask

    task test_host_read_memory_reset();
      word_list_t expected, words;
      bit ok;

      expected = pattern(READ_AREA, 1024, 32'hA5);
      host.mem_write(READ_AREA, expected, ok);
      if (!ok) fail("area not written");

      // The cuts are one oscillator period apart against a word time of 133 ns, so they meet the bytes of a
      // word at different points.
      for (int cut = 0; cut < 3; cut++) begin
        byte_list_t reply;
        int kept = 0, other = 0;
        fork
          begin
            host.take_turn();
            host.to_card = {host.to_card, packet(HOST_MEM_READ, READ_AREA, 1024)};
            host.receive(1 + 4 * 1024 + 2, reply, ok);
            host.busy = 0;
          end
          begin
            wait_time(30 * MICROSECOND + cut * 40_000.0);
            lose_left_lock = 1;
          end
        join
        if (!ok) begin
          fail($sformatf("MEM_READ cut by a memory reset: %0d of %0d reply bytes", reply.size(), 4 * 1024 + 3));
        end else begin
          if (reply[0] != (HOST_RESPONSE | HOST_MEM_READ))
            fail($sformatf("MEM_READ cut by a memory reset answered %02h", reply[0]));
          for (int i = 0; i < 1024; i++) begin
            logic [31:0] word = {reply[4 * i + 4], reply[4 * i + 3], reply[4 * i + 2], reply[4 * i + 1]};
            if (word == expected[i] && kept == i) begin
              kept++;
            end else if (word != 32'h0) begin
              if (other < 4) $display("[tb_top] word %0d after the reset is %08h, %08h before it", i, word, expected[i]);
              other++;
            end
          end
          $display("[tb_top] MEM_READ cut %0d by a memory reset: %0d words before it, %0d others not 0", cut, kept,
                   other);
          if (kept == 0 || kept == 1024) fail($sformatf("the memory reset did not cut the MEM_READ (%0d words)", kept));
          if (other != 0) fail($sformatf("%0d words after the memory reset are not 0", other));
          if (reply[4097] != HOST_ERROR || reply[4098] != 8'h04)
            fail($sformatf("MEM_READ cut by a memory reset ends with %02h %02h", reply[4097], reply[4098]));
        end
        exchange("REG_READ after the cut MEM_READ", packet(HOST_REG_READ, 32'(REG_ID)), identifier_reply());
        wait_memory_ready(400 * MICROSECOND);
        host.mem_read(READ_AREA, 1024, words, ok);
        compare_words("MEM_READ sent again", words, expected);
      end
    endtask

    task test_host_write_memory_reset();
      word_list_t old_words, new_words, words;
      byte_list_t request;
      int written = 0, other = 0;
      bit ok;

      old_words = pattern(WRITE_AREA, 1024, 32'hB6);
      host.mem_write(WRITE_AREA, old_words, ok);
      if (!ok) fail("area not written");

      // write cut by the reset, its remaining payload skipped
      new_words = pattern(WRITE_AREA, 1024, 32'hC7);
      request = packet(HOST_MEM_WRITE, WRITE_AREA, 1024);
      foreach (new_words[i]) request = {request, host.little_endian(new_words[i])};
      fork
        exchange("MEM_WRITE cut by a memory reset", request, error_reply(8'h04));
        begin
          wait_time(20 * MICROSECOND);
          lose_left_lock = 1;
        end
      join
      exchange("REG_READ after the cut MEM_WRITE", packet(HOST_REG_READ, 32'(REG_ID)), identifier_reply());
      wait_memory_ready(400 * MICROSECOND);
      host.mem_read(WRITE_AREA, 1024, words, ok);
      foreach (words[i]) begin
        if (words[i] == new_words[i]) written++;
        else if (words[i] != old_words[i]) other++;
      end
      $display("[tb_top] MEM_WRITE cut by a memory reset: %0d words written, %0d neither old nor new", written, other);
      if (other != 0) fail($sformatf("%0d words neither old nor new after the cut MEM_WRITE", other));
      if (written == 1024) fail("the memory reset did not cut the MEM_WRITE");
      host.mem_write(WRITE_AREA, new_words, ok);
      if (!ok) fail("MEM_WRITE sent again failed");
      host.mem_read(WRITE_AREA, 1024, words, ok);
      compare_words("MEM_WRITE sent again", words, new_words);
    endtask

    task timed_exchange(string what, byte_list_t request, byte_list_t expected, output realtime waited);
      byte_list_t reply;
      realtime sent;
      bit ok;
      host.take_turn();
      host.to_card = {host.to_card, request};
      while (host.to_card.size() > 0) #(host.clock_period / 4);
      sent = $realtime;
      while (host.from_card.size() == 0 && $realtime < sent + 2 * BRIDGE_LIMIT) #(host.clock_period / 4);
      waited = $realtime - sent;
      host.receive(expected.size(), reply, ok);
      host.busy = 0;
      check_reply(what, reply, expected, ok);
    endtask

    task test_register_core_reset();
      realtime waited;
      logic [31:0] value;
      byte_list_t read_id = packet(HOST_REG_READ, 32'(REG_ID));

      // a lock loss of PLL_C holds the core in reset past the bridge's limit
      hold_core_unlocked = 1;
      wait_time(2 * MICROSECOND);
      timed_exchange("REG_READ held past the limit", read_id, error_reply(8'h03), waited);
      $display("[tb_top] REG_READ held in a core reset answered after %0.2f us", waited / MICROSECOND);
      if (waited < BRIDGE_LIMIT || waited > BRIDGE_LIMIT + 1.5 * MICROSECOND)
        fail($sformatf("error 03 after %0.2f us, limit %0.2f us", waited / MICROSECOND, BRIDGE_LIMIT / MICROSECOND));
      timed_exchange("REG_WRITE held past the limit", register_write_packet(REG_LOG_POST_COUNT, 32'h1234),
                     error_reply(8'h03), waited);
      hold_core_unlocked = 0;
      @(core_reset_ended);
      read_register(REG_LOG_POST_COUNT, value);
      if (value != POST_COUNT_RESET) fail($sformatf("REG_LOG_POST_COUNT %08h, the dropped write was performed", value));
      exchange("REG_READ after the long core reset", read_id, identifier_reply());

      // Short lock losses at steps after the last byte of a read, so that some cut the access in the
      // crossing. The card then sends it again after the reset.
      for (int step = 0; step < 10; step++) begin
        fork
          exchange($sformatf("REG_READ cut by a core reset %0d ns after its last byte", 30 * step), read_id,
                   identifier_reply());
          begin
            #1;
            while (host.to_card.size() > 0) #(1000);
            #(30_000 * step);
            hold_core_unlocked = 1;
            wait_time(0.05 * MICROSECOND);
            hold_core_unlocked = 0;
          end
        join
        wait_time(10 * MICROSECOND);
      end

      // a write held through a short reset is performed after it
      hold_core_unlocked = 1;
      wait_time(1 * MICROSECOND);
      hold_core_unlocked = 0;
      exchange("REG_WRITE during a short core reset", register_write_packet(REG_LOG_POST_COUNT, 32'h2345),
               '{HOST_RESPONSE | HOST_REG_WRITE});
      read_register(REG_LOG_POST_COUNT, value);
      if (value != 32'h2345) fail($sformatf("REG_LOG_POST_COUNT %08h after a write held in a core reset", value));
    endtask

    // scripts are built here rather than in tests/cases, because some hold what the assembler refuses
    function word_list_t descriptor(logic [3:0] op, longint count = 0, logic [31:0] base = 0, int length = 0,
                                    int id = 0, int ids = 1, logic [31:0] stride = 1, logic [31:0] seed = 0,
                                    int body = 0, int gap = 0);
      word_list_t words;
      words.push_back({op, 4'(length), 4'(id), 4'(ids - 1), 2'b00, 14'(gap)});
      words.push_back(32'(count));
      words.push_back(base);
      words.push_back(stride);
      words.push_back(seed);
      words.push_back(32'(body));
      words.push_back(32'h0);
      words.push_back(32'h0);
      return words;
    endfunction

    task write_script(int port, logic [31:0] base, word_list_t words);
      bit ok;
      host.mem_write(base, words, ok);
      if (!ok) fail($sformatf("script of port %0d not written", port));
      script_base[port] = base;
      port_used[port] = 1;
      write_register(port_register(port, PORT_SCRIPT_BASE), base);
    endtask

    task start_port(int port);
      logic [31:0] value;
      reference.script_started(port);
      write_register(port_register(port, PORT_CONTROL), control_bits(1, 0));
      read_register(port_register(port, PORT_STATUS), value);
      if (!value[1] && !value[2] && !value[3]) fail($sformatf("port %0d did not start, status %08h", port, value));
    endtask

    task set_judge_settings();
      judge_settings.timeout = timeout_cycles;
      judge_settings.quarantine = quarantine_cycles;
      judge_settings.sample_shift = sample_shift;
      judge_settings.trace_enable = trace_enable;
      run_started = $realtime;
    endtask

    task wait_port_idle(int port, realtime limit_time, output logic [31:0] status);
      realtime limit = $realtime + limit_time;
      do begin
        read_register(port_register(port, PORT_STATUS), status);
        if (status[1]) wait_time(2 * MICROSECOND);
      end while (status[1] && $realtime < limit);
      if (status[1]) fail($sformatf("port %0d still running, status %08h", port, status));
    endtask

    task check_end(int port, string what, bit done, bit error_stop, int reason, longint issued);
      logic [31:0] status, global, value;
      wait_port_idle(port, 2000 * MICROSECOND, status);
      read_register(REG_STATUS, global);
      read_register(port_register(port, PORT_ISSUED), value);
      $display("[tb_top] port %0d %s: status %08h, issued %0d", port, what, status, value);
      if (status[2] != done || status[3] != error_stop || int'(status[11:8]) != reason)
        fail($sformatf("port %0d %s: done %0d, error_stop %0d, reason %0d, expected %0d, %0d, %0d", port, what,
                       status[2], status[3], status[11:8], done, error_stop, reason));
      if (global[12 + port] != error_stop || global[8 + port] != done)
        fail($sformatf("port %0d %s: REG_STATUS %08h", port, what, global));
      if (issued >= 0 && longint'(value) != issued)
        fail($sformatf("port %0d %s: %0d requests issued, %0d expected", port, what, value, issued));
    endtask

    // The manual is silent on PORT_SCRIPT_POINTER after an error stop. It is expected to name the
    // descriptor that stopped the script, which is what the host needs to find the fault.
    task check_pointer(int port, logic [31:0] address);
      logic [31:0] value;
      read_register(port_register(port, PORT_SCRIPT_POINTER), value);
      if (value[23:0] != address[23:0])
        fail($sformatf("port %0d PORT_SCRIPT_POINTER %06h, descriptor at %06h stopped the script", port, value[23:0],
                       address[23:0]));
    endtask

    function word_list_t clean_script(logic [31:0] data);
      return {descriptor(DESC_READ, 16, data, 0, 0, 4),
              descriptor(DESC_WRITE, 8, data + 32'h3000, 3, 5, 1, 4, 32'h77),
              descriptor(DESC_READ, 8, data + 32'h3000, 3, 6, 1, 4, 32'h77),
              descriptor(DESC_END)};
    endfunction

    task test_script_error_stops();
      logic [31:0] base[PORTS], data[PORTS], value, status;
      longint issued[PORTS];
      word_list_t script;

      foreach (base[p]) begin
        base[p] = 32'h1000 * (p + 1);
        data[p] = 32'h10_0000 + 32'h2_0000 * p;
      end

      // limits outside 1 to 160 are stored at the nearer end
      write_register(port_register(0, PORT_OUTSTANDING_LIMIT), 32'd0);
      read_register(port_register(0, PORT_OUTSTANDING_LIMIT), value);
      if (value != 32'd1) fail($sformatf("PORT_OUTSTANDING_LIMIT reads %0d after a write of 0", value));
      write_register(port_register(0, PORT_OUTSTANDING_LIMIT), 32'd500);
      read_register(port_register(0, PORT_OUTSTANDING_LIMIT), value);
      if (value != 32'd160) fail($sformatf("PORT_OUTSTANDING_LIMIT reads %0d after a write of 500", value));

      // request crossing a block at its fourth request (offset 14, 4 words)
      write_script(0, base[0], {descriptor(DESC_READ, 16, data[0], 0, 0, 4),
                                descriptor(DESC_WRITE, 4, data[0] + 32'h1002, 3, 1, 1, 4, 32'h51),
                                descriptor(DESC_READ, 8, data[0] + 32'h2000),
                                descriptor(DESC_END)});
      issued[0] = 19;

      // unknown op
      write_script(1, base[1], {descriptor(DESC_READ, 16, data[1], 0, 0, 4),
                                descriptor(4'd7, 5, data[1] + 32'h1000),
                                descriptor(DESC_READ, 8, data[1] + 32'h2000),
                                descriptor(DESC_END)});
      issued[1] = 16;

      // loop with an empty body
      write_script(2, base[2], {descriptor(DESC_READ, 16, data[2], 0, 0, 4),
                                descriptor(DESC_LOOP, 2, 0, 0, 0, 1, 0, 0, 0),
                                descriptor(DESC_END)});
      issued[2] = 16;

      // stopped by the host
      write_script(3, base[3], {descriptor(DESC_READ, 1_000_000, data[3], 0, 0, 16, 1, 0, 0, 30),
                                descriptor(DESC_END)});

      foreach (port_used[p]) configure_port(p);
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
      foreach (port_used[p]) start_port(p);
      wait_time(40 * MICROSECOND);
      stop_port(3);

      check_end(0, "block crossing", 0, 1, 1, issued[0]);
      check_pointer(0, base[0] + 8);
      check_end(1, "unknown op", 0, 1, 2, issued[1]);
      check_pointer(1, base[1] + 8);
      check_end(2, "empty loop body", 0, 1, 3, issued[2]);
      check_end(3, "host stop", 0, 0, 0, -1);
      read_register(port_register(3, PORT_ISSUED), value);
      issued[3] = value;
      if (issued[3] == 0 || issued[3] >= 1_000_000) fail($sformatf("port 3 issued %0d before its stop", issued[3]));
      wait_time(5 * MICROSECOND);
      read_register(port_register(3, PORT_ISSUED), value);
      if (longint'(value) != issued[3]) fail($sformatf("port 3 issued %0d after its stop", longint'(value) - issued[3]));

      // other bad loops on port 2 and clean runs on the rest
      for (int round = 0; round < 2; round++) begin
        script = {};
        case (round)
          // a body of 33
          0: begin
            for (int d = 0; d < 34; d++) script = {script, descriptor(DESC_READ, 1, data[2] + 32'(16 * d))};
            script = {script, descriptor(DESC_LOOP, 1, 0, 0, 0, 1, 0, 0, 33), descriptor(DESC_END)};
            issued[2] += 34;
          end
          // a body that reaches before the script start
          default: begin
            script = {descriptor(DESC_READ, 4, data[2]), descriptor(DESC_READ, 4, data[2] + 32'h100),
                      descriptor(DESC_LOOP, 1, 0, 0, 0, 1, 0, 0, 3), descriptor(DESC_END)};
            issued[2] += 8;
          end
        endcase
        write_script(2, base[2], script);
        start_port(2);
        if (round == 0) for (int p = 0; p < PORTS; p++) if (p != 2) begin
          write_script(p, base[p], clean_script(data[p] + 32'h8000));
          start_port(p);
        end
        check_end(2, $sformatf("bad loop %0d", round), 0, 1, 3, issued[2]);
        if (round == 0) for (int p = 0; p < PORTS; p++) if (p != 2) begin
          issued[p] += 32;
          check_end(p, "clean run after a stop", 1, 0, 0, issued[p]);
        end
      end

      write_script(2, base[2], clean_script(data[2] + 32'h8000));
      start_port(2);
      issued[2] += 32;
      check_end(2, "clean run after the bad loops", 1, 0, 0, issued[2]);
      finish_and_judge();
    endtask

    // The LOOP whose body holds another LOOP is the offending descriptor, so its body is not replayed.
    task test_nested_loop_stop();
      logic [31:0] data = 32'h0014_0000;
      write_script(0, 32'h1000, {descriptor(DESC_READ, 4, data), descriptor(DESC_LOOP, 1, 0, 0, 0, 1, 0, 0, 1),
                                 descriptor(DESC_LOOP, 1, 0, 0, 0, 1, 0, 0, 2),
                                 descriptor(DESC_READ, 4, data + 32'h100), descriptor(DESC_END)});
      configure_port(0);
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
      start_port(0);
      check_end(0, "loop inside a loop body", 0, 1, 3, 8);

      write_script(0, 32'h1000, clean_script(data + 32'h8000));
      start_port(0);
      check_end(0, "clean run after the nested loop", 1, 0, 0, 40);
      finish_and_judge();
    endtask

    task test_loop_stop_pointer();
      word_list_t script;
      for (int d = 0; d < 34; d++) script = {script, descriptor(DESC_READ, 1, 32'h0015_0000 + 32'(16 * d))};
      script = {script, descriptor(DESC_LOOP, 1, 0, 0, 0, 1, 0, 0, 33), descriptor(DESC_END)};
      write_script(0, 32'h1000, script);
      write_script(1, 32'h2000, {descriptor(DESC_READ, 4, 32'h0016_0000), descriptor(DESC_READ, 4, 32'h0016_0100),
                                 descriptor(DESC_LOOP, 1, 0, 0, 0, 1, 0, 0, 3), descriptor(DESC_END)});
      for (int p = 0; p < 2; p++) configure_port(p);
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
      for (int p = 0; p < 2; p++) start_port(p);
      check_end(0, "loop body of 33", 0, 1, 3, 34);
      check_pointer(0, 32'h1000 + 8 * 34);
      check_end(1, "loop body before the script start", 0, 1, 3, 8);
      check_pointer(1, 32'h2000 + 8 * 2);
      finish_and_judge();
    endtask

    // a write and each of its three repairs dropped by the SoC
    task test_repair_failed_stop();
      timeout_cycles = 750;
      quarantine_cycles = 750;
      soc_settings[0].timeout_ns = timeout_cycles * 40 / 3;

      write_script(0, 32'h1000, {descriptor(DESC_WRITE, 1, REPAIR_DATA, 0, 2, 1, 1, 32'h33),
                                 descriptor(DESC_DELAY, 30_000),
                                 descriptor(DESC_READ, 8, REPAIR_DATA + 32'h100),
                                 descriptor(DESC_END)});
      configure_port(0);
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
      arm_fault(0, FAULT_DROP, 4);
      start_port(0);
      check_end(0, "third failed repair", 0, 1, 4, 4);

      // REPAIR_FAILED is given as the tag leaves quarantine
      wait_time(real'(timeout_cycles + quarantine_cycles) * CORE_PERIOD + 10 * MICROSECOND);
      read_counters(0);
      if (class_total(CLASS_REPAIR_FAILED, 0) != 1 || class_total(CLASS_TIMEOUT, 0) != 4)
        fail($sformatf("%0d REPAIR_FAILED and %0d TIMEOUT for a write and three repairs dropped",
                       class_total(CLASS_REPAIR_FAILED, 0), class_total(CLASS_TIMEOUT, 0)));

      // the port runs again, and the word reads back as written
      write_script(0, 32'h1000, {descriptor(DESC_READ, 8, REPAIR_DATA + 32'h200),
                                 descriptor(DESC_WRITE, 1, REPAIR_DATA, 0, 2, 1, 1, 32'h34),
                                 descriptor(DESC_READ, 1, REPAIR_DATA, 0, 3, 1, 1, 32'h34),
                                 descriptor(DESC_END)});
      start_port(0);
      check_end(0, "run after the repair failure", 1, 0, 0, 14);
      finish_and_judge();
    endtask

    // Every port runs a script of one- to three-request descriptors, faster than the fetch delivers them,
    // so a fetch is in flight on each port when the memory reset comes.
    task test_fetch_memory_reset();
      sample_shift = 0;
      for (int p = 0; p < PORTS; p++) begin
        word_list_t script;
        logic [31:0] data = 32'h20_0000 + 32'h1_0000 * p;
        for (int d = 0; d < 48; d++) begin
          script = {script, descriptor(DESC_READ, 1 + d % 3, data + 32'(16 * d), 0, d % 16)};
          if (d == 20) script = {script, descriptor(DESC_READ, 0, data + 32'h1000)};
        end
        script = {script, descriptor(DESC_END)};
        write_script(p, 32'h1000 * (p + 1), script);
        configure_port(p);
      end
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
      foreach (port_used[p]) start_port(p);
      wait_time(30 * MICROSECOND);
      write_register(REG_CONTROL, 32'h2);
      wait_memory_ready(400 * MICROSECOND);
      for (int p = 0; p < PORTS; p++) check_end(p, "memory reset during fetch", 1, 0, 0, 96);
      finish_and_judge();
    endtask

    // ill-formed frames with good CRCs between the completions of a light read stream
    task test_malformed_frames();
      log_record_t kept[$];
      int found = 0, difference;
      realtime limit;

      write_script(0, 32'h1000, {descriptor(DESC_READ, 300, 32'h0010_0000, 0, 0, 16, 1, 0, 0, 40),
                                 descriptor(DESC_END)});
      configure_port(0);
      bring_links_up();
      clear_statistics_and_log();
      set_judge_settings();
      start_port(0);
      wait_time(20 * MICROSECOND);
      soc_settings[0].malformed_frames = MALFORMED_FRAMES;
      limit = $realtime + 200 * MICROSECOND;
      while (engine[0].statistics.malformed_sent < MALFORMED_FRAMES && $realtime < limit) wait_time(1 * MICROSECOND);
      if (engine[0].statistics.malformed_sent != MALFORMED_FRAMES)
        fail($sformatf("the soc model sent %0d of %0d ill-formed frames", engine[0].statistics.malformed_sent, MALFORMED_FRAMES));
      check_end(0, "stream with ill-formed frames", 1, 0, 0, 300);
      drain();
      read_ring();

      // the reference does not predict frame records, so they are checked and taken out here
      foreach (ring[0][r]) begin
        log_record_t record = ring[0][r];
        if (record.record_class != CLASS_MALFORMED) begin
          kept.push_back(record);
          continue;
        end
        found++;
        if (!record.primary || record.op != OP_READ || record.tag != 0 || record.gen != 0 || record.id != 0 ||
            record.epoch != 0 || record.offset != 0 || record.detail_a != 0 || record.detail_b != 0)
          fail($sformatf("MALFORMED record with fields set: %032h", record));
      end
      ring[0] = kept;
      read_counters(0);
      $display("[tb_top] %0d MALFORMED records in the ring, %0d counted, crc errors %0d, retrains %0d", found,
               counters[0].class_count[CLASS_MALFORMED], counters[0].crc_errors, counters[0].retrains);
      if (found != MALFORMED_FRAMES || counters[0].class_count[CLASS_MALFORMED] != MALFORMED_FRAMES)
        fail($sformatf("%0d MALFORMED records and %0d counted for %0d ill-formed frames", found,
                       counters[0].class_count[CLASS_MALFORMED], MALFORMED_FRAMES));
      if (counters[0].crc_errors != 0 || counters[0].retrains != 0) fail("ill-formed frames counted as bad frames");
      counters[0].class_count[CLASS_MALFORMED] = 0;
      difference = reference.compare_log(0, ring[0], counters[0].log_dropped + ring_dropped,
                                         counters[0].issued - reference.known_issued[0]);
      difference += reference.compare_counters(0, counters[0]);
      if (difference > 0) fail($sformatf("port 0: %0d differences from the reference model", difference));
      check_soc_models();
    endtask

    // Lane 2 of port 1 is held low, so every training of that port fails and starts again. The
    // documents give no time for the return, so one failed and one full training (2 x 37.2 us) is allowed.
    task test_lane_never_aligns();
      logic [31:0] value;
      bit states_seen[8];
      realtime limit, returned;

      soc_settings[1].stuck_lane = 2;
      for (int p = 0; p < 2; p++) begin
        write_script(p, 32'h1000 * (p + 1), {descriptor(DESC_READ, 200, 32'h10_0000 + 32'h1_0000 * p, 1, 0, 8, 2),
                                             descriptor(DESC_END)});
        configure_port(p);
        write_register(port_register(p, PORT_CONTROL), control_bits(0, 0));
      end
      limit = $realtime + 200 * MICROSECOND;
      while ($realtime < limit) begin
        read_register(port_register(1, PORT_STATUS), value);
        states_seen[value[7:5]] = 1;
        if (value[0]) fail($sformatf("port 1 up with a dead lane, status %08h", value));
        wait_time(1 * MICROSECOND);
      end
      read_register(port_register(0, PORT_STATUS), value);
      if (!value[0]) fail($sformatf("port 0 not up beside the dead lane of port 1, status %08h", value));
      if (!states_seen[3] || states_seen[7]) fail("port 1 did not keep training");
      foreach (states_seen[s]) if (states_seen[s]) $display("[tb_top] port 1 training state %0d seen", s);

      // port 0 runs while port 1 keeps training
      clear_statistics_and_log();
      set_judge_settings();
      start_port(0);
      soc_settings[1].stuck_lane = -1;
      returned = $realtime;
      limit = $realtime + 74.4 * MICROSECOND;
      do read_register(port_register(1, PORT_STATUS), value); while (!value[0] && $realtime < limit);
      $display("[tb_top] port 1 up %0.1f us after its lane returned", ($realtime - returned) / MICROSECOND);
      if (!value[0]) fail($sformatf("port 1 not up %0.1f us after its lane returned, status %08h",
                                    ($realtime - returned) / MICROSECOND, value));
      start_port(1);
      check_end(0, "beside a dead lane", 1, 0, 0, 200);
      check_end(1, "after its lane returned", 1, 0, 0, 200);
      finish_and_judge();
    endtask
