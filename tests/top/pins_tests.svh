    // pins and models as tb_top sees them
    bit          trigger_level;
    bit          trigger_out_level;
    longint      flash_programs;
    longint      flash_erases;
    logic [7:0]  flash_preset[int unsigned];
    int          memory_resets;
    int          banks_open_at_memory_reset;
    bit          lose_right_lock;
    bit          watching_transmit;
    bit          transmit_resets_seen[PORTS];
    int          writes_in_transmit_reset[PORTS];
    int          cycles_to_link_down[PORTS];
    realtime     transmit_reset_ended[PORTS];
    int          stale_after_transmit_reset[PORTS];
    realtime     first_write_after_transmit_reset[PORTS];
    bit          link_up_at_first_write[PORTS];

    task run_pins_test(string name, output bit found);
      found = 1;
      case (name)
        "log_trigger":            test_log_trigger();
        "statistics_every_id":    test_statistics_every_id();
        "flash_update":           test_flash_update();
        "flash_update_whole":     test_flash_update();
        "reset_transmit":         test_reset_transmit();
        "repair_after_end":       test_repair_after_end();
        "reset_memory_open_rows": test_reset_memory_open_rows();
        "log_ring_overrun":       test_log_ring_overrun();
        default: found = 0;
      endcase
    endtask

    // the ring in slot order, MARKs included
    task read_ring_in_order(output log_record_t records[$], output logic [31:0] pointer);
      logic [31:0] words[$];
      bit ok;
      records = {};
      read_register(REG_LOG_POINTER, pointer);
      host.mem_read(32'(SDRAM_LOG_BASE), 4 * int'(pointer[20:0]), words, ok);
      if (!ok) begin
        fail("log ring not read");
        return;
      end
      for (int r = 0; r + 3 < words.size(); r += 4) records.push_back({words[r + 3], words[r + 2], words[r + 1], words[r]});
    endtask

    task pulse_trigger_pin();
      trigger_level = 1;
      wait_time(0.2 * MICROSECOND);
      trigger_level = 0;
      wait_time(2 * MICROSECOND);
    endtask

    // log trigger and cross-trigger
    localparam int TRIGGER_POST_COUNT = 48;

    task test_log_trigger();
      log_record_t records[$];
      logic [31:0] value, pointer;
      int mark_index = -1;
      int trigger_record = -1;
      int in_ring[PORTS];

      // with every trace candidate kept, all four ports log steadily up to the freeze
      sample_shift = 0;
      fork
        run_traffic("log_trigger", 3000 * MICROSECOND);
        begin
          wait_traffic(2 * MICROSECOND);
          write_register(REG_LOG_POST_COUNT, TRIGGER_POST_COUNT);
          write_register(port_register(2, PORT_TRIGGER_MASK), 32'(1) << CLASS_MISCOMPARE);
          write_register(REG_LOG_CONTROL, 32'h3);
          wait_time(30 * MICROSECOND);
          arm_fault(2, FAULT_DATA_CORRUPT);
        end
      join
      finish_and_judge();

      // trigger MARK, then exactly POST_COUNT records, then nothing
      read_ring_in_order(records, pointer);
      foreach (records[r]) begin
        if (records[r].record_class == CLASS_MARK && records[r].detail_a == 2) begin
          if (mark_index >= 0) fail($sformatf("second trigger MARK at ring slot %0d", r));
          else mark_index = r;
        end
        if (records[r].record_class == CLASS_MISCOMPARE && records[r].port == 2 && trigger_record < 0) trigger_record = r;
      end
      if (mark_index < 0) begin
        fail("no trigger MARK in the ring");
        return;
      end
      $display("[tb_top] trigger MARK at ring slot %0d, %0d records after it, MISCOMPARE at slot %0d", mark_index,
               records.size() - mark_index - 1, trigger_record);
      if (records[mark_index].detail_b != 2) fail($sformatf("trigger MARK names port %0d, not 2", records[mark_index].detail_b));
      if (records.size() - mark_index - 1 != TRIGGER_POST_COUNT)
        fail($sformatf("%0d records after the trigger MARK, POST_COUNT is %0d", records.size() - mark_index - 1,
                       TRIGGER_POST_COUNT));
      if (trigger_record < 0) fail("the triggering MISCOMPARE is not in the frozen ring");

      // every port stopped logging, and each record made is in the ring or dropped
      foreach (in_ring[p]) in_ring[p] = 0;
      foreach (records[r]) if (records[r].record_class != CLASS_MARK) in_ring[records[r].port]++;
      foreach (port_used[p]) if (port_used[p]) begin
        longint made = 0;
        for (int c = 0; c < 16; c++) if (c != CLASS_MARK) made += counters[p].class_count[c];
        if (counters[p].log_dropped == 0) fail($sformatf("port %0d dropped nothing after the freeze", p));
        if (made != in_ring[p] + counters[p].log_dropped)
          fail($sformatf("port %0d made %0d records, %0d in the ring and %0d dropped", p, made, in_ring[p],
                         counters[p].log_dropped));
      end

      // trigger register, status and pin
      read_register(REG_LOG_TRIGGER, value);
      $display("[tb_top] REG_LOG_TRIGGER %08h", value);
      if (!value[1] || !value[2] || value[3] || value[5:4] != 2'd2 || value[31:11] != 21'(mark_index))
        fail($sformatf("REG_LOG_TRIGGER %08h, wanted triggered, frozen, port 2 and MARK slot %0d", value, mark_index));
      read_register(REG_STATUS, value);
      if (!value[21]) fail("REG_STATUS does not show the log frozen");
      if (!trigger_out_level) fail("trigger_out low after the trigger");

      // a log clear ends the freeze and drops trigger_out
      write_register(REG_LOG_CONTROL, 32'h5);
      wait_time(2 * MICROSECOND);
      read_register(REG_LOG_TRIGGER, value);
      if (value[1] || value[2]) fail($sformatf("REG_LOG_TRIGGER %08h after a log clear", value));
      if (trigger_out_level) fail("trigger_out still high after a log clear");

      // trigger_in is ignored while the trigger is not armed
      pulse_trigger_pin();
      read_register(REG_LOG_TRIGGER, value);
      if (value[1]) fail("trigger_in fired the trigger while not armed");

      // armed, a rising edge on trigger_in is a host trigger
      write_register(REG_LOG_POST_COUNT, 0);
      write_register(REG_LOG_CONTROL, 32'h3);
      pulse_trigger_pin();
      read_register(REG_LOG_TRIGGER, value);
      if (!value[1] || !value[2] || !value[3]) fail($sformatf("REG_LOG_TRIGGER %08h after trigger_in", value));
      if (!trigger_out_level) fail("trigger_out low after trigger_in");
      read_ring_in_order(records, pointer);
      if (records.size() != 2 || records[0].record_class != CLASS_MARK || records[0].detail_a != 3 ||
          records[1].record_class != CLASS_MARK || records[1].detail_a != 2 || records[1].detail_b != 4)
        fail($sformatf("after a clear and trigger_in the ring holds %0d records, not the clear and host trigger MARKs",
                       records.size()));

      // no register sets the ring size, so the smallest ring is the whole 32 MB and a wrap is out of reach here
      $display("[tb_top] ring wrap not run: the ring is fixed at %0d records by the register map", LOG_RING_RECORDS);
    endtask

    // latency and error statistics of every ID, against the reference
    task test_statistics_every_id();
      logic [31:0] value, words[8];
      fork
        run_traffic("statistics_every_id", 3000 * MICROSECOND);
        begin
          wait_traffic(10 * MICROSECOND);
          for (int p = 0; p < PORTS; p++) faults_of_each_kind(p, 1);
        end
      join
      finish_and_judge();

      // every set against the reference's counts, the unused one at its reset values
      foreach (port_used[p]) if (port_used[p]) begin
        longint counted = 0;
        for (int id = 0; id < IDS; id++)
          for (int direction = 0; direction < 2; direction++) begin
            longint count = counters[p].latency_count[id][direction];
            longint minimum = counters[p].latency_min[id][direction];
            longint maximum = counters[p].latency_max[id][direction];
            longint sum = counters[p].latency_sum[id][direction];
            counted += count;
            if (p == 0 && id == 15 && direction == OP_WRITE) continue;
            if (count == 0) fail($sformatf("port %0d id %0d %s has no latency count", p, id, direction ? "write" : "read"));
            else if (minimum > maximum || sum < count * minimum || sum > count * maximum)
              fail($sformatf("port %0d id %0d %s: min %0d, max %0d, sum %0d over %0d", p, id,
                             direction ? "write" : "read", minimum, maximum, sum, count));
          end
        if (counted != counters[p].completed)
          fail($sformatf("port %0d: latency counts add up to %0d, PORT_COMPLETED is %0d", p, counted, counters[p].completed));
        for (int c = 13; c < 16; c++) if (counters[p].class_count[c] != 0)
          fail($sformatf("port %0d: error count %0d reads %0d", p, c, counters[p].class_count[c]));
        $display("[tb_top] port %0d: %0d latency counts over 32 sets, %0d completed", p, counted, counters[p].completed);
      end
      for (int i = 0; i < 8; i++) read_register(port_register(0, PORT_LATENCY + 12'(32 * (2 * 15 + OP_WRITE) + 4 * i)), words[i]);
      if (words[LATENCY_MIN] != 32'hFFFF_FFFF || words[LATENCY_MAX] != 0 || words[LATENCY_SUM_LOW] != 0 ||
          words[LATENCY_SUM_HIGH] != 0 || words[LATENCY_COUNT] != 0 || words[5] != 0 || words[6] != 0 || words[7] != 0)
        fail($sformatf("port 0 id 15 write set, never used, reads %08h %08h %08h %08h %08h %08h %08h %08h", words[0],
                       words[1], words[2], words[3], words[4], words[5], words[6], words[7]));
      for (int s = 0; s < 2 * IDS; s++)
        for (int i = 5; i < 8; i++) begin
          read_register(port_register(0, PORT_LATENCY + 12'(32 * s + 4 * i)), value);
          if (value != 0) fail($sformatf("port 0 set %0d word %0d reads %08h", s, i, value));
        end

      // statistics clear
      write_register(REG_CONTROL, 32'h4);
      for (int s = 0; s < 2 * IDS; s++) begin
        read_register(port_register(0, PORT_LATENCY + 12'(32 * s + 4 * LATENCY_COUNT)), words[LATENCY_COUNT]);
        read_register(port_register(0, PORT_LATENCY + 12'(32 * s + 4 * LATENCY_MIN)), words[LATENCY_MIN]);
        if (words[LATENCY_COUNT] != 0 || words[LATENCY_MIN] != 32'hFFFF_FFFF)
          fail($sformatf("port 0 set %0d after a statistics clear: count %0d, min %08h", s, words[LATENCY_COUNT],
                         words[LATENCY_MIN]));
      end
      foreach (port_used[p]) if (port_used[p])
        for (int c = 0; c < 16; c++) begin
          read_register(port_register(p, PORT_ERROR_COUNT + 12'(4 * c)), value);
          if (value != 0) fail($sformatf("port %0d error count %0d reads %0d after a statistics clear", p, c, value));
        end
    endtask

    // flash, driven byte by byte through REG_FLASH_CONTROL, REG_FLASH_DATA and REG_FLASH_STATUS
    localparam int unsigned FLASH_POINTER = 24'h00_0000;
    localparam int unsigned FLASH_GOLDEN  = 24'h10_0000;
    localparam int unsigned FLASH_GOLDEN_END = 24'h4F_FFF0;
    localparam int unsigned FLASH_SLOT    = 24'h50_0000;
    localparam int unsigned FLASH_JUMP    = 24'hFF_FF00;
    localparam int unsigned FLASH_BLOCK   = 65536;

    typedef enum { CUT_NONE, CUT_PROGRAM, CUT_READ_BACK, CUT_AFTER_CHECK, CUT_POINTER_ERASED, CUT_POINTER_PROGRAM,
                   CUT_POINTER_READ_BACK } cut_t;

    typedef logic [7:0] flash_bytes_t[$];
    typedef struct { logic [7:0] opcode; int unsigned address; bit with_address; } attempt_t;

    bit flash_cut;
    bit cut_in_next_run;

    // pages of the images as make flash-image lays them out
    string        page_names[$];
    int unsigned  page_addresses[$];
    flash_bytes_t page_bytes[$];
    int unsigned  slot_image_bytes;
    string        flash_case_problem;

    function void read_flash_pages(string path);
      int file;
      string line, name, text;
      int unsigned address, length;
      file = $fopen(path, "r");
      if (file == 0) begin
        flash_case_problem = {"no flash pages in ", path};
        return;
      end
      while ($fgets(line, file) > 0) begin
        if (line.len() == 0 || line[0] == "#") continue;
        if ($sscanf(line, "image %s %h %h", name, address, length) == 3) begin
          slot_image_bytes = length;
        end else if ($sscanf(line, "page %s %h %s", name, address, text) == 3) begin
          flash_bytes_t data;
          for (int i = 0; i + 1 < text.len(); i += 2) data.push_back(8'(text.substr(i, i + 1).atohex()));
          page_names.push_back(name);
          page_addresses.push_back(address);
          page_bytes.push_back(data);
        end else begin
          flash_case_problem = {"unparsed line in ", path, ": ", line};
        end
      end
      $fclose(file);
    endfunction

    function int page_index(string name);
      foreach (page_names[i]) if (page_names[i] == name) return i;
      return -1;
    endfunction

    function flash_bytes_t named_page(string name);
      int index = page_index(name);
      flash_bytes_t none;
      return index < 0 ? none : page_bytes[index];
    endfunction

    // golden image, jump table and a pointer to the golden image, loaded before power-up
    function void preset_flash();
      string whole;
      if (test_name != "flash_update" && test_name != "flash_update_whole") return;
      read_flash_pages("tests/cases/flash_update.txt");
      foreach (page_names[i])
        if (page_names[i] inside {"golden", "jump", "golden_pointer"})
          foreach (page_bytes[i][k]) flash_preset[page_addresses[i] + k] = page_bytes[i][k];
      if (test_name == "flash_update_whole") begin
        if (!$value$plusargs("flash_pages=%s", whole)) whole = "build/flash/update_pages.txt";
        for (int i = page_names.size() - 1; i >= 0; i--) if (page_names[i] == "slot") begin
          page_names.delete(i);
          page_addresses.delete(i);
          page_bytes.delete(i);
        end
        read_flash_pages(whole);
      end
      foreach (page_names[i])
        if (!(page_names[i] inside {"slot", "pointer", "golden", "jump", "golden_pointer"}))
          flash_case_problem = {"unknown page ", page_names[i]};
      foreach (page_names[i])
        if (page_names[i] == "slot" && page_bytes[i].size() > 256)
          flash_case_problem = $sformatf("slot page at %06h longer than 256 bytes", page_addresses[i]);
      if (page_index("slot") < 0 || page_index("pointer") < 0 || page_index("golden") < 0 ||
          page_index("jump") < 0 || page_index("golden_pointer") < 0)
        flash_case_problem = "flash pages incomplete";
    endfunction

    // after a cut the host stops, so later accesses of the interrupted step are not sent
    task flash_write_register(logic [15:0] address, logic [31:0] value);
      if (!flash_cut) write_register(address, value);
    endtask

    task flash_read_register(logic [15:0] address, output logic [31:0] value);
      value = '0;
      if (!flash_cut) read_register(address, value);
    endtask

    // a core reset in the middle of a run releases the chip select with the command unfinished
    task cut_now();
      flash_cut = 1;
      write_register(REG_CONTROL, 32'h1);
      wait_time(5 * MICROSECOND);
    endtask

    // one run of up to 256 bytes with select held
    task flash_shift(flash_bytes_t bytes, int count, bit capture, output flash_bytes_t received, output bit refused);
      logic [31:0] value;
      received = {};
      refused = 0;
      foreach (bytes[i]) flash_write_register(REG_FLASH_DATA, 32'(bytes[i]));
      flash_write_register(REG_FLASH_CONTROL, {8'd0, 8'(count - 1), 13'd0, capture, 2'b11});
      if (cut_in_next_run && !flash_cut) begin
        cut_in_next_run = 0;
        wait_time(real'(count) * 0.12 * MICROSECOND);
        cut_now();
      end
      do flash_read_register(REG_FLASH_STATUS, value); while (value[0]);
      refused = value[1];
      if (capture) repeat (int'(value[24:16])) begin
        flash_read_register(REG_FLASH_DATA, value);
        received.push_back(value[7:0]);
      end
    endtask

    task flash_deselect();
      flash_write_register(REG_FLASH_CONTROL, 32'h0);
    endtask

    task flash_command(flash_bytes_t bytes, output bit refused);
      flash_bytes_t received;
      flash_shift(bytes, bytes.size(), 0, received, refused);
      flash_deselect();
    endtask

    task flash_wait_ready();
      flash_bytes_t bytes = {8'h05};
      flash_bytes_t received;
      bit refused;
      realtime limit = $realtime + 2000 * MICROSECOND;
      do begin
        flash_shift(bytes, 2, 1, received, refused);
        flash_deselect();
      end while (!flash_cut && received.size() == 2 && received[1][0] && $realtime < limit);
      if (!flash_cut && (received.size() != 2 || received[1][0])) fail("flash never ready");
    endtask

    task flash_write_enable();
      flash_bytes_t bytes = {8'h06};
      bit refused;
      flash_command(bytes, refused);
      if (refused) fail("write enable refused");
    endtask

    task flash_read(int unsigned address, int count, output flash_bytes_t data);
      flash_bytes_t bytes = {8'h03, 8'(address >> 16), 8'(address >> 8), 8'(address)};
      flash_bytes_t received, none;
      bit refused;
      data = {};
      flash_shift(bytes, 4, 0, received, refused);
      while (count > 0 && !flash_cut) begin
        int run = count > 256 ? 256 : count;
        flash_shift(none, run, 1, received, refused);
        data = {data, received};
        count -= run;
      end
      flash_deselect();
    endtask

    task flash_program(int unsigned address, flash_bytes_t data, output bit refused);
      flash_bytes_t bytes = {8'h02, 8'(address >> 16), 8'(address >> 8), 8'(address)};
      flash_bytes_t received;
      flash_write_enable();
      flash_shift(bytes, 4, 0, received, refused);
      if (!refused) flash_shift(data, data.size(), 0, received, refused);
      flash_deselect();
      if (!refused) flash_wait_ready();
    endtask

    task flash_erase(logic [7:0] opcode, int unsigned address, output bit refused);
      flash_bytes_t bytes = {opcode, 8'(address >> 16), 8'(address >> 8), 8'(address)};
      flash_write_enable();
      flash_command(bytes, refused);
      if (!refused) flash_wait_ready();
    endtask

    task expect_flash(int unsigned address, flash_bytes_t want, string what);
      flash_bytes_t data;
      int wrong = 0;
      flash_read(address, want.size(), data);
      if (data.size() != want.size()) begin
        fail($sformatf("%s: %0d bytes read of %0d", what, data.size(), want.size()));
        return;
      end
      foreach (want[i]) if (data[i] !== want[i]) wrong++;
      if (wrong != 0) fail($sformatf("%s: %0d of %0d bytes differ from %06h", what, wrong, want.size(), address));
    endtask

    // only the golden image's lead and header pages are preset, and the rest of its slot stays erased; the
    // first 32 bytes of a page are enough to see a program or an erase, and reads are slow at the pins
    task expect_protected_regions(string when);
      flash_bytes_t want;
      foreach (page_names[i]) if (page_names[i] == "golden" || page_names[i] == "jump") begin
        want = page_bytes[i][0:31];
        expect_flash(page_addresses[i], want, {page_names[i], " page ", when});
      end
      want = {};
      repeat (16) want.push_back(8'hFF);
      expect_flash(FLASH_GOLDEN_END, want, {"golden slot end ", when});
    endtask

    task expect_unlock(bit want, string when);
      logic [31:0] value;
      read_register(REG_BOOT, value);
      if (value[1] != want) fail($sformatf("pointer unlock %0d %s", value[1], when));
    endtask

    // update steps 1 to 3: slot erased and programmed, read back, checked on the host
    task update_slot(string update, cut_t cut);
      flash_bytes_t data;
      bit erased[int unsigned];
      int last = -1;
      bit refused;

      foreach (page_names[i]) if (page_names[i] == "slot") begin
        int unsigned block = page_addresses[i] / FLASH_BLOCK * FLASH_BLOCK;
        if (!all_erased(page_bytes[i])) last = i;
        if (!erased.exists(block)) begin
          flash_erase(8'hD8, block, refused);
          if (refused) fail($sformatf("%s: erase of the update slot block at %06h refused", update, block));
          erased[block] = 1;
        end
      end

      // erased pages are left as they are, as a flash programmer does
      foreach (page_names[i]) if (page_names[i] == "slot" && !all_erased(page_bytes[i])) begin
        if (cut == CUT_PROGRAM && i == last) cut_in_next_run = 1;
        flash_program(page_addresses[i], page_bytes[i], refused);
        if (refused) fail($sformatf("%s: program of the update slot at %06h refused", update, page_addresses[i]));
      end

      if (cut == CUT_READ_BACK) cut_in_next_run = 1;
      foreach (page_names[i]) if (page_names[i] == "slot" && !flash_cut) begin
        flash_read(page_addresses[i], page_bytes[i].size(), data);
        if (flash_cut) return;
        if (data != page_bytes[i]) fail($sformatf("%s: slot page at %06h reads back wrong", update, page_addresses[i]));
      end
      if (flash_cut) return;

      // the bitstream header and preamble follow one erased page
      begin
        int first = page_index("slot");
        if (page_addresses[first] != FLASH_SLOT || page_bytes[first].size() != 256 || !all_erased(page_bytes[first]))
          fail($sformatf("%s: the slot does not begin with an erased page", update));
        else if (first + 1 >= page_names.size() || page_addresses[first + 1] != FLASH_SLOT + 256 ||
                 page_bytes[first + 1].size() < 2 || page_bytes[first + 1][0] != 8'hFF ||
                 page_bytes[first + 1][1] != 8'h00 || !has_preamble(page_bytes[first + 1]))
          fail($sformatf("%s: no bitstream header and preamble at %06h", update, FLASH_SLOT + 256));
      end
    endtask

    function bit all_erased(flash_bytes_t data);
      foreach (data[i]) if (data[i] != 8'hFF) return 0;
      return 1;
    endfunction

    function bit has_preamble(flash_bytes_t data);
      for (int i = 0; i + 3 < data.size(); i++)
        if (data[i] == 8'hFF && data[i + 1] == 8'hFF && data[i + 2] == 8'hBD && data[i + 3] == 8'hB3) return 1;
      return 0;
    endfunction

    // update steps 4 and 5: pointer erased and programmed with the unlock, then read back
    task update_pointer(string update, cut_t cut);
      flash_bytes_t pointer = named_page("pointer");
      flash_bytes_t data;
      bit refused;

      flash_write_register(REG_BOOT, 32'h2);
      flash_erase(8'h20, FLASH_POINTER, refused);
      if (refused) fail("erase of the unlocked pointer block refused");
      if (!flash_cut) expect_unlock(0, "after the pointer erase");
      if (cut == CUT_POINTER_ERASED) cut_now();

      flash_write_register(REG_BOOT, 32'h2);
      if (cut == CUT_POINTER_PROGRAM) cut_in_next_run = 1;
      flash_program(FLASH_POINTER, pointer, refused);
      if (refused) fail("program of the unlocked pointer refused");
      if (!flash_cut) expect_unlock(0, "after the pointer program");

      if (cut == CUT_POINTER_READ_BACK) cut_in_next_run = 1;
      flash_read(FLASH_POINTER, pointer.size(), data);
      if (!flash_cut && data != pointer) fail($sformatf("%s: pointer read back differs", update));
    endtask

    // after a cut the host comes back, waits out the flash and reads what the cut left
    task check_after_cut(cut_t cut, flash_bytes_t old_pointer, flash_bytes_t new_pointer);
      flash_bytes_t data;
      int neither = 0;
      if (!flash_cut) fail($sformatf("%s: the cut never happened", cut.name()));
      flash_cut = 0;
      cut_in_next_run = 0;
      flash_wait_ready();
      expect_unlock(0, {"after the cut in ", cut.name()});
      flash_read(FLASH_POINTER, new_pointer.size(), data);
      case (cut)
        CUT_PROGRAM, CUT_READ_BACK, CUT_AFTER_CHECK:
          if (data != old_pointer) fail($sformatf("%s: the old pointer was not kept", cut.name()));
        CUT_POINTER_ERASED:
          foreach (data[i]) if (data[i] != 8'hFF) neither++;
        CUT_POINTER_PROGRAM:
          foreach (data[i]) if (data[i] != 8'hFF && data[i] != new_pointer[i]) neither++;
        default:
          if (data != new_pointer) fail($sformatf("%s: the new pointer was not kept", cut.name()));
      endcase
      if (neither != 0) fail($sformatf("%s: %0d pointer bytes neither erased nor new", cut.name(), neither));
      $display("[tb_top] update cut in %s: pointer jumps to %02h%02h%02h", cut.name(), data[37], data[38], data[39]);
    endtask

    task test_flash_update();
      logic [31:0] value;
      longint programs, erases;
      bit refused;
      flash_bytes_t pointer_golden = named_page("golden_pointer");
      flash_bytes_t pointer_slot = named_page("pointer");
      flash_bytes_t page;
      attempt_t attempts[$] = '{
        '{8'h02, FLASH_GOLDEN, 1}, '{8'h02, FLASH_GOLDEN_END, 1}, '{8'h02, FLASH_JUMP, 1},
        '{8'h20, FLASH_GOLDEN, 1}, '{8'hD8, 24'h40_0000, 1}, '{8'hD8, 24'hFF_0000, 1}, '{8'h20, FLASH_JUMP, 1},
        '{8'h02, FLASH_POINTER, 1}, '{8'h20, FLASH_POINTER, 1}, '{8'h02, 24'h90_0000, 1}, '{8'h02, 24'h4F_FF00, 1},
        '{8'hC7, 0, 0}, '{8'h60, 0, 0}, '{8'h52, FLASH_GOLDEN, 1}};

      if (flash_case_problem != "") begin
        fail(flash_case_problem);
        return;
      end
      read_register(REG_BOOT, value);
      if (value[0]) fail("REG_BOOT reports the golden image in the production build");
      expect_protected_regions("at power-up");

      // refused writes, none reaching the flash
      for (int i = 0; i < 8; i++) page.push_back(8'h00);
      foreach (attempts[k]) begin
        flash_bytes_t bytes = {attempts[k].opcode};
        if (attempts[k].with_address)
          bytes = {bytes, 8'(attempts[k].address >> 16), 8'(attempts[k].address >> 8), 8'(attempts[k].address)};
        if (attempts[k].opcode == 8'h02) bytes = {bytes, page};
        programs = flash_programs;
        erases = flash_erases;
        flash_write_enable();
        flash_command(bytes, refused);
        wait_time(1 * MICROSECOND);
        read_register(REG_FLASH_STATUS, value);
        if (!refused) fail($sformatf("opcode %02h at %06h was not refused", attempts[k].opcode, attempts[k].address));
        if (value[1]) fail("refused still set after select was cleared");
        if (flash_programs != programs || flash_erases != erases)
          fail($sformatf("opcode %02h at %06h reached the flash", attempts[k].opcode, attempts[k].address));
      end
      begin
        flash_bytes_t bytes = {8'h04};
        flash_command(bytes, refused);
      end
      expect_protected_regions("after the refused writes");
      expect_flash(FLASH_POINTER, pointer_golden, "pointer after the refused writes");

      // a whole update, from the golden image to the production image
      update_slot("first update", CUT_NONE);
      update_pointer("first update", CUT_NONE);
      expect_protected_regions("after the update");
      $display("[tb_top] whole update done, %0d programs and %0d erases", flash_programs, flash_erases);
      if (test_name == "flash_update_whole") begin
        $display("[tb_top] %0d image bytes in %0d pages written", slot_image_bytes, page_names.size());
        check_soc_models();
        return;
      end

      // the second update cut at each step
      update_slot("second update", CUT_PROGRAM);
      check_after_cut(CUT_PROGRAM, pointer_slot, pointer_slot);
      update_slot("second update", CUT_READ_BACK);
      check_after_cut(CUT_READ_BACK, pointer_slot, pointer_slot);
      update_slot("second update", CUT_NONE);
      cut_now();
      check_after_cut(CUT_AFTER_CHECK, pointer_slot, pointer_slot);
      update_pointer("second update", CUT_POINTER_ERASED);
      check_after_cut(CUT_POINTER_ERASED, pointer_slot, pointer_slot);
      update_pointer("second update", CUT_POINTER_PROGRAM);
      check_after_cut(CUT_POINTER_PROGRAM, pointer_slot, pointer_slot);
      update_pointer("second update", CUT_POINTER_READ_BACK);
      check_after_cut(CUT_POINTER_READ_BACK, pointer_slot, pointer_slot);
      expect_protected_regions("after the cut updates");
      check_soc_models();
    endtask

    // transmit-side reset of ports 2 and 3 on a lock loss of PLL_R
    task test_reset_transmit();
      int resets_before;

      // a piece lost at the link drop would shift the trace sample
      trace_enable = 0;
      fork
        run_traffic("reset_transmit", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          resets_before = memory_resets;
          watching_transmit = 1;
          lose_right_lock = 1;
        end
      join
      finish_and_judge();

      for (int p = 2; p < PORTS; p++) begin
        $display("[tb_top] port %0d: link up %0d core cycles into the transmit reset, reset ended at %0.2f us, first request taken at %0.2f us with link %s",
                 p, cycles_to_link_down[p], transmit_reset_ended[p] / MICROSECOND,
                 first_write_after_transmit_reset[p] / MICROSECOND, link_up_at_first_write[p] ? "up" : "down");
        if (!transmit_resets_seen[p]) fail($sformatf("port %0d saw no transmit reset", p));
        if (cycles_to_link_down[p] > 3)
          fail($sformatf("port %0d link still up %0d core cycles into its transmit reset", p, cycles_to_link_down[p]));
        if (writes_in_transmit_reset[p] != 0)
          fail($sformatf("port %0d took %0d requests during its transmit reset", p, writes_in_transmit_reset[p]));
        if (stale_after_transmit_reset[p] != 0)
          fail($sformatf("port %0d transmit fifo offered a request in the first cycle after the reset", p));
        if (first_write_after_transmit_reset[p] == 0) fail($sformatf("port %0d took no request after the reset", p));
        else if (first_write_after_transmit_reset[p] < transmit_reset_ended[p])
          fail($sformatf("port %0d first request after the reset taken before the reset ended", p));
        else if (!link_up_at_first_write[p]) fail($sformatf("port %0d took a request before its link was up", p));
        if (counters[p].retrains != 1) fail($sformatf("port %0d retrained %0d times, once expected", p, counters[p].retrains));
      end
      for (int p = 0; p < 2; p++)
        if (counters[p].retrains != 0) fail($sformatf("port %0d disturbed by the PLL_R lock loss", p));
      if (memory_resets != resets_before) fail("the PLL_R lock loss reset the memory domain");
    endtask

    // a dropped final write whose repair outlives its script
    task test_repair_after_end();
      logic [31:0] value, next_base;
      realtime limit;

      trace_enable = 0;
      load_scripts("repair_after_end_next");
      next_base = script_base[0];
      load_scripts("repair_after_end");
      configure_port(0);
      bring_links_up();
      clear_statistics_and_log();

      // the table is fresh, so the eighth and last write of the first script takes tag 7
      engine[0].fault_on_tag(tag_t'(7), FAULT_DROP);
      start_ports();

      // the next script is started as soon as the port reads as idle, and started again while a start is refused
      limit = $realtime + 1000 * MICROSECOND;
      do read_register(port_register(0, PORT_STATUS), value); while ((value[1] || !value[2]) && $realtime < limit);
      if (value[1] || !value[2]) fail($sformatf("first script never finished, status %08h", value));
      write_register(port_register(0, PORT_SCRIPT_BASE), next_base);
      reference.script_started(0);
      do begin
        write_register(port_register(0, PORT_CONTROL), control_bits(1, 0));
        read_register(port_register(0, PORT_STATUS), value);
      end while (!value[1] && value[2] && $realtime < limit);
      if (!value[1] && value[2]) fail($sformatf("next script never started, status %08h", value));
      wait_ports_idle(2000 * MICROSECOND);
      finish_and_judge();

      read_register(port_register(0, PORT_STATUS), value);
      if (value[3]) fail($sformatf("next script stopped with reason %0d", value[11:8]));
      if (!value[2]) fail("next script not done");
      if (class_total(CLASS_TIMEOUT, 0) != 1) fail($sformatf("%0d TIMEOUT for one dropped acknowledgement",
                                                             class_total(CLASS_TIMEOUT, 0)));
      if (class_total(CLASS_MISCOMPARE, 0) != 0) fail($sformatf("%0d MISCOMPARE on the next script's read-backs",
                                                                class_total(CLASS_MISCOMPARE, 0)));
      if (class_total(CLASS_REPAIR_FAILED, 0) != 0) fail("REPAIR_FAILED after the restart");
    endtask

    // memory reset with rows open in two banks
    task test_reset_memory_open_rows();
      logic [31:0] value;
      int tries = 0;
      fork
        run_traffic("reset_memory_open_rows", 3000 * MICROSECOND);
        begin
          wait_traffic(20 * MICROSECOND);
          do begin
            logic [31:0] words[$];
            bit ok;
            tries++;

            // host reads open a row in banks 0 and 1 beside the log's bank, unless a refresh comes between
            host.mem_read(32'h0000_1000, 4, words, ok);
            host.mem_read(32'h0000_0200, 4, words, ok);
            write_register(REG_CONTROL, 32'h2);
            do read_register(REG_MEM_STATUS, value); while (!value[0]);
            $display("[tb_top] memory reset %0d with %0d banks open", tries, banks_open_at_memory_reset);
          end while (banks_open_at_memory_reset < 2 && tries < 4);
        end
      join
      finish_and_judge();
      if (banks_open_at_memory_reset < 2) fail("no memory reset found two banks open");
      foreach (port_used[p]) if (port_used[p]) begin
        read_register(port_register(p, PORT_STATUS), value);
        if (!value[2]) fail($sformatf("port %0d script did not finish after the memory reset", p));
      end
    endtask

    // ring full of unread records, made by declaring exactly one ring of records unread
    localparam logic [15:0] LOG_READ_REGISTER    = 16'h0038;
    localparam logic [15:0] LOG_OVERRUN_REGISTER = 16'h003C;
    localparam int          READ_COUNT_MODULO    = 2 * LOG_RING_RECORDS;
    localparam int          TRACE_RESERVE        = 65_536;
    localparam int          RESERVE_MARGIN       = 8;

    task log_position(output int position);
      logic [31:0] pointer, wraps;
      read_register(REG_LOG_POINTER, pointer);
      read_register(REG_LOG_WRAPS, wraps);
      position = int'(wraps) * LOG_RING_RECORDS + int'(pointer[20:0]);
    endtask

    task set_read_count(int count);
      logic [31:0] value;
      count = ((count % READ_COUNT_MODULO) + READ_COUNT_MODULO) % READ_COUNT_MODULO;
      write_register(LOG_READ_REGISTER, 32'(count));
      read_register(LOG_READ_REGISTER, value);
      if (value != 32'(count)) fail($sformatf("REG_LOG_READ reads %08h after a write of %08h", value, count));
    endtask

    // one run of port 0's script with fresh statistics, giving the records the port made and dropped
    task ring_phase(string name, output longint made, output longint errors, output longint dropped);
      logic [31:0] value;
      write_register(REG_CONTROL, 32'h4);
      reference.clear_counters(0);
      fork
        start_ports();
        begin
          wait_time(8 * MICROSECOND);
          arm_fault(0, FAULT_DATA_CORRUPT, 3);
        end
      join
      wait_ports_idle(1000 * MICROSECOND);
      wait_time(20 * MICROSECOND);
      read_counters(0);
      made = 0;
      for (int c = 0; c < 16; c++) if (c != CLASS_MARK) made += counters[0].class_count[c];
      errors = made - counters[0].class_count[CLASS_TRACE];
      dropped = counters[0].log_dropped;
      $display("[tb_top] %s: %0d records made, %0d of them errors, %0d dropped", name, made, errors, dropped);
      if (errors == 0) fail($sformatf("%s: no error records made", name));
    endtask

    task count_ring_records(int first, int last, output int traces, output int errors);
      logic [31:0] words[$];
      bit ok;
      traces = 0;
      errors = 0;
      if (last <= first) return;
      host.mem_read(32'(SDRAM_LOG_BASE) + 32'(4 * (first % LOG_RING_RECORDS)), 4 * (last - first), words, ok);
      if (!ok) fail("log ring not read");
      for (int r = 0; r + 3 < words.size(); r += 4) begin
        log_record_t record = {words[r + 3], words[r + 2], words[r + 1], words[r]};
        if (record.record_class == CLASS_TRACE) traces++;
        else if (record.record_class != CLASS_MARK) errors++;
      end
    endtask

    task test_log_ring_overrun();
      logic [31:0] overrun, read_count;
      int start, finish, traces, kept;
      longint made, errors, dropped, overrun_before;

      sample_shift = 0;
      load_scripts("log_ring_overrun");
      configure_port(0);
      bring_links_up();
      clear_statistics_and_log();
      wait_time(2 * MICROSECOND);

      // overwrite mode: every record written replaces an unread one and is counted
      log_position(start);
      set_read_count(start - LOG_RING_RECORDS);
      ring_phase("overwrite", made, errors, dropped);
      log_position(finish);
      read_register(LOG_OVERRUN_REGISTER, overrun);
      read_register(LOG_READ_REGISTER, read_count);
      count_ring_records(start, finish, traces, kept);
      $display("[tb_top] overwrite: %0d records written, REG_LOG_OVERRUN %0d, REG_LOG_READ %0d", finish - start, overrun,
               read_count);
      if (finish - start != made - dropped) fail($sformatf("overwrite: %0d records written of %0d made and %0d dropped",
                                                          finish - start, made, dropped));
      if (longint'(overrun) != finish - start) fail($sformatf("overwrite: REG_LOG_OVERRUN %0d for %0d records written over unread ones",
                                                             overrun, finish - start));
      if (read_count != 32'((finish - LOG_RING_RECORDS + READ_COUNT_MODULO) % READ_COUNT_MODULO))
        fail($sformatf("overwrite: REG_LOG_READ %0d did not move on with the overwrites", read_count));
      if (kept != errors) fail($sformatf("overwrite: %0d error records in the ring of %0d made", kept, errors));

      // keep mode with the ring full: every record is discarded and counted
      write_register(REG_LOG_CONTROL, 32'h11);
      log_position(start);
      set_read_count(start - LOG_RING_RECORDS);
      overrun_before = overrun;
      ring_phase("keep, ring full", made, errors, dropped);
      log_position(finish);
      read_register(LOG_OVERRUN_REGISTER, overrun);
      $display("[tb_top] keep, ring full: %0d records written, REG_LOG_OVERRUN up by %0d", finish - start,
               longint'(overrun) - overrun_before);
      if (finish != start) fail($sformatf("keep, ring full: %0d records written over unread ones", finish - start));
      if (longint'(overrun) - overrun_before != made - dropped)
        fail($sformatf("keep, ring full: REG_LOG_OVERRUN up by %0d for %0d records made and %0d dropped",
                       longint'(overrun) - overrun_before, made, dropped));

      // keep mode at the reserve: trace stops and the error records still go in
      log_position(start);
      set_read_count(start - LOG_RING_RECORDS + TRACE_RESERVE + RESERVE_MARGIN);
      overrun_before = overrun;
      ring_phase("keep, reserve", made, errors, dropped);
      log_position(finish);
      read_register(LOG_OVERRUN_REGISTER, overrun);
      count_ring_records(start, finish, traces, kept);
      $display("[tb_top] keep, reserve: %0d TRACE and %0d error records written, REG_LOG_OVERRUN up by %0d", traces, kept,
               longint'(overrun) - overrun_before);
      if (kept != errors) fail($sformatf("keep, reserve: %0d error records in the ring of %0d made", kept, errors));
      if (traces > RESERVE_MARGIN) fail($sformatf("keep, reserve: %0d TRACE records written into the reserve", traces));
      if (longint'(overrun) - overrun_before != made - dropped - (finish - start))
        fail($sformatf("keep, reserve: REG_LOG_OVERRUN up by %0d, %0d made, %0d written, %0d dropped",
                       longint'(overrun) - overrun_before, made, finish - start, dropped));
    endtask
