    localparam int          HISTOGRAM_BINS         = 512;
    localparam logic [31:0] HISTOGRAM_RESET        = 32'h0002_0001;

    // The card's internal path adds 0.2 to 1.9 us to a turnaround at the pins. The soc model adds its 100 ns
    // accept delay to the hold, and a completion can wait behind one frame of up to 0.6 us on its way out.
    localparam int ACCEPT_NS        = 100;
    localparam int PATH_MIN_NS      = 200;
    localparam int PATH_MAX_NS      = 1900;
    localparam int SOC_FRAME_NS     = 600;
    localparam realtime SETTLE_BAND = 2.1 * MICROSECOND;

    // receive resets of each port as tb_top sees them in the core domain
    bit      receive_held[PORTS];
    int      receive_releases[PORTS];
    longint  receive_released_at[PORTS];
    bit      receive_access_pending[PORTS];
    longint  receive_access_cycles[PORTS];

    task run_histogram_test(string name, output bit found);
      found = 1;
      case (name)
        "histogram_fixed_latency":   test_histogram_fixed_latency();
        "histogram_filters":         test_histogram_filters();
        "histogram_settings_change": test_histogram_settings_change();
        "histogram_clear_on_read":   test_histogram_clear_on_read();
        "histogram_statistics_clear": test_histogram_statistics_clear();
        "histogram_core_reset":      test_histogram_core_reset();
        "histogram_retrain":         test_histogram_retrain();
        "histogram_port_clear":      test_histogram_port_clear();
        "histogram_write_burst":     test_histogram_write_burst();
        "histogram_release1":        test_histogram_release1();
        default: found = 0;
      endcase
    endtask

    // register helpers
    function logic [31:0] histogram_control(int width, bit clear_on_read = 0, bit match_direction = 0,
                                            bit match_id = 0, op_t direction = OP_READ, int id = 0,
                                            bit enable = 1, bit clear = 0);
      logic [31:0] value = '0;
      value[0] = enable;
      value[1] = clear_on_read;
      value[2] = match_direction;
      value[3] = match_id;
      value[4] = direction;
      value[11:8] = 4'(id);
      value[19:16] = 4'(width);
      value[31] = clear;
      return value;
    endfunction

    task set_histogram(int port, logic [31:0] control, logic [31:0] offset);
      write_register(port_register(port, PORT_HISTOGRAM_OFFSET), offset);
      write_register(port_register(port, PORT_HISTOGRAM_CONTROL), control);
    endtask

    function logic [15:0] bin_register(int port, int bin);
      return port_register(port, PORT_HISTOGRAM + 12'(4 * bin));
    endfunction

    // The bridge host takes the first caller that finds it free, so a reader running beside the traffic pauses
    // after each read to let the other process in.
    task read_bins(int port, output longint counts[HISTOGRAM_BINS], input bit pause = 0);
      logic [31:0] value;
      for (int b = 0; b < HISTOGRAM_BINS; b++) begin
        read_register(bin_register(port, b), value);
        counts[b] = longint'(value);
        if (pause) wait_time(50_000);
      end
    endtask

    function longint bins_total(longint counts[HISTOGRAM_BINS]);
      longint total = 0;
      foreach (counts[b]) total += counts[b];
      return total;
    endfunction

    // bin of a latency, with the edges computed in 64 bits
    function int bin_of(longint latency, longint offset, int width);
      longint top = offset + (longint'(510) << width);
      if (latency < offset) return 0;
      if (latency >= top) return 511;
      return 1 + int'((latency - offset) >> width);
    endfunction

    // latencies that a fixed hold can give, in core cycles
    function longint hold_low(int hold_ns);
      return longint'($floor(real'(hold_ns + ACCEPT_NS + PATH_MIN_NS) * 0.075));
    endfunction

    function longint hold_high(int hold_ns);
      return longint'($ceil(real'(hold_ns + ACCEPT_NS + PATH_MAX_NS + SOC_FRAME_NS) * 0.075));
    endfunction

    function longint completed_of(int port);
      longint total = 0;
      for (int id = 0; id < IDS; id++)
        for (int direction = 0; direction < 2; direction++) total += counters[port].latency_count[id][direction];
      return total;
    endfunction

    // One band is the requests of the sets in the mask, sets numbered 2 x id + op as in the latency window.
    // Their count must fill exactly the bins from that of MIN to that of MAX, with both end bins occupied,
    // and MIN and MAX must lie within the hold and the card's internal spread.
    task check_band(int port, string label, longint counts[HISTOGRAM_BINS], bit [2*IDS-1:0] sets, int hold_ns,
                    longint offset, int width, ref bit covered[HISTOGRAM_BINS]);
      longint count = 0, minimum = -1, maximum = -1, in_bins = 0;
      int first, last;
      for (int id = 0; id < IDS; id++)
        for (int direction = 0; direction < 2; direction++)
          if (sets[2 * id + direction] && counters[port].latency_count[id][direction] > 0) begin
            count += counters[port].latency_count[id][direction];
            if (minimum < 0 || counters[port].latency_min[id][direction] < minimum)
              minimum = counters[port].latency_min[id][direction];
            if (counters[port].latency_max[id][direction] > maximum) maximum = counters[port].latency_max[id][direction];
          end
      if (count == 0) begin
        fail($sformatf("port %0d %s: no request counted in the latency statistics", port, label));
        return;
      end
      first = bin_of(minimum, offset, width);
      last = bin_of(maximum, offset, width);
      for (int b = first; b <= last; b++) begin
        in_bins += counts[b];
        if (covered[b]) fail($sformatf("port %0d %s: bin %0d is shared with another band", port, label, b));
        covered[b] = 1;
      end
      $display("[tb_top] port %0d %s: %0d requests, latency %0d to %0d cycles (hold band %0d to %0d), bins %0d to %0d hold %0d",
               port, label, count, minimum, maximum, hold_low(hold_ns), hold_high(hold_ns), first, last, in_bins);
      if (minimum < hold_low(hold_ns) || maximum > hold_high(hold_ns))
        fail($sformatf("port %0d %s: latency %0d to %0d cycles outside the hold of %0d ns and the internal spread",
                       port, label, minimum, maximum, hold_ns));
      if (in_bins != count)
        fail($sformatf("port %0d %s: bins %0d to %0d hold %0d, the COUNT words %0d", port, label, first, last, in_bins,
                       count));
      if (counts[first] == 0 || counts[last] == 0)
        fail($sformatf("port %0d %s: bin %0d of MIN holds %0d and bin %0d of MAX holds %0d", port, label, first,
                       counts[first], last, counts[last]));
    endtask

    task check_uncovered_empty(int port, longint counts[HISTOGRAM_BINS], bit covered[HISTOGRAM_BINS]);
      int shown = 0;
      foreach (counts[b]) if (!covered[b] && counts[b] != 0) begin
        if (shown++ < 8) fail($sformatf("port %0d: bin %0d holds %0d outside every band", port, b, counts[b]));
        else errors++;
      end
    endtask

    function bit [2*IDS-1:0] direction_sets(op_t direction);
      bit [2*IDS-1:0] sets = '0;
      for (int id = 0; id < IDS; id++) sets[2 * id + direction] = 1;
      return sets;
    endfunction

    function bit [2*IDS-1:0] one_set(int id, op_t direction);
      bit [2*IDS-1:0] sets = '0;
      sets[2 * id + direction] = 1;
      return sets;
    endfunction

    task check_totals(int port, longint counts[HISTOGRAM_BINS], longint expected, string what);
      longint total = bins_total(counts);
      if (total != expected) fail($sformatf("port %0d: bins add up to %0d, %s %0d", port, total, what, expected));
    endtask

    task check_nothing_lost(int port);
      logic [31:0] value;
      read_register(port_register(port, PORT_STATISTICS_LOST), value);
      if (value != 0) fail($sformatf("port %0d: PORT_STATISTICS_LOST %0d", port, value));
    endtask

    // fixed holds per direction, each port with its own bins
    task test_histogram_fixed_latency();
      int read_hold[PORTS] = '{1000, 1000, 2000, 500};
      int write_hold[PORTS] = '{3000, 11000, 6000, 3000};
      longint offset[PORTS] = '{0, 300, 100, 0};
      int width[PORTS] = '{2, 0, 3, 0};
      logic [31:0] value;

      read_register(REG_VERSION, value);
      if (value != 32'h0002_0401) fail($sformatf("REG_VERSION %08h in the field upgrade", value));
      foreach (soc_settings[p]) begin
        soc_settings[p].read_latency_ns = read_hold[p];
        soc_settings[p].write_latency_ns = write_hold[p];
      end
      for (int p = 0; p < PORTS; p++) begin
        read_register(port_register(p, PORT_HISTOGRAM_CONTROL), value);
        if (value != HISTOGRAM_RESET) fail($sformatf("port %0d PORT_HISTOGRAM_CONTROL %08h after power-up", p, value));
        read_register(port_register(p, PORT_HISTOGRAM_OFFSET), value);
        if (value != 0) fail($sformatf("port %0d PORT_HISTOGRAM_OFFSET %08h after power-up", p, value));
        if (p != 0) set_histogram(p, histogram_control(width[p]), 32'(offset[p]));
      end

      run_traffic("histogram_fixed_latency", 3000 * MICROSECOND);
      finish_and_judge();

      for (int p = 0; p < PORTS; p++) begin
        longint counts[HISTOGRAM_BINS];
        bit covered[HISTOGRAM_BINS] = '{default: 0};
        read_bins(p, counts);
        check_band(p, "reads", counts, direction_sets(OP_READ), read_hold[p], offset[p], width[p], covered);
        check_band(p, "writes", counts, direction_sets(OP_WRITE), write_hold[p], offset[p], width[p], covered);
        check_uncovered_empty(p, counts, covered);
        check_totals(p, counts, counters[p].completed, "PORT_COMPLETED");
        check_nothing_lost(p);

        // the reads of port 1 lie below its offset and its writes past the top edge
        if (p == 1) begin
          longint reads = 0, writes = 0;
          for (int id = 0; id < IDS; id++) begin
            reads += counters[1].latency_count[id][OP_READ];
            writes += counters[1].latency_count[id][OP_WRITE];
          end
          if (counts[0] != reads || counts[511] != writes)
            fail($sformatf("port 1: bin 0 holds %0d of %0d reads and bin 511 %0d of %0d writes", counts[0], reads,
                           counts[511], writes));
        end
      end
    endtask

    // one filter mode a port, each selected set held apart from the others
    task test_histogram_filters();
      int short_read = 1000, short_write = 3500, long_read = 6000, long_write = 9000;
      longint counts[HISTOGRAM_BINS];
      bit covered[HISTOGRAM_BINS];

      foreach (soc_settings[p]) begin
        soc_settings[p].read_latency_ns = short_read;
        soc_settings[p].write_latency_ns = short_write;
      end
      soc_settings[1].write_latency_ns = long_write;
      soc_settings[2].id_latency_ns[5] = '{long_read, long_write};
      soc_settings[3].id_latency_ns[9][OP_READ] = long_read;

      load_scripts("histogram_filters");
      foreach (port_used[p]) if (port_used[p]) configure_port(p);
      bring_links_up();
      set_histogram(0, histogram_control(2), 0);
      set_histogram(1, histogram_control(2, 0, 1, 0, OP_WRITE), 0);
      set_histogram(2, histogram_control(2, 0, 0, 1, OP_READ, 5), 0);
      set_histogram(3, histogram_control(2, 0, 1, 1, OP_READ, 9), 0);
      clear_statistics_and_log();
      start_ports();
      wait_ports_idle(3000 * MICROSECOND);
      finish_and_judge();

      // every request
      read_bins(0, counts);
      covered = '{default: 0};
      check_band(0, "reads", counts, direction_sets(OP_READ), short_read, 0, 2, covered);
      check_band(0, "writes", counts, direction_sets(OP_WRITE), short_write, 0, 2, covered);
      check_uncovered_empty(0, counts, covered);
      check_totals(0, counts, counters[0].completed, "PORT_COMPLETED");

      // writes only
      read_bins(1, counts);
      covered = '{default: 0};
      check_band(1, "writes", counts, direction_sets(OP_WRITE), long_write, 0, 2, covered);
      check_uncovered_empty(1, counts, covered);

      // ID 5 both ways
      read_bins(2, counts);
      covered = '{default: 0};
      check_band(2, "id 5 reads", counts, one_set(5, OP_READ), long_read, 0, 2, covered);
      check_band(2, "id 5 writes", counts, one_set(5, OP_WRITE), long_write, 0, 2, covered);
      check_uncovered_empty(2, counts, covered);

      // ID 9 reads
      read_bins(3, counts);
      covered = '{default: 0};
      check_band(3, "id 9 reads", counts, one_set(9, OP_READ), long_read, 0, 2, covered);
      check_uncovered_empty(3, counts, covered);

      for (int p = 0; p < PORTS; p++) check_nothing_lost(p);
    endtask

    // A setting written mid-traffic applies to requests that land after the write's answer, and not to those
    // that landed more than 2.1 us before the write. The soc model counts a completion as its frame leaves the
    // pins, and the card takes at most the whole internal path to see it land.
    task test_histogram_settings_change();
      int hold[2] = '{1000, 5000};
      longint old_offset[2] = '{0, 0}, new_offset[2] = '{0, 300};
      int old_width[2] = '{2, 2}, new_width[2] = '{0, 2};
      longint sure_old[2], sure_new_after[2];

      foreach (hold[p]) soc_settings[p].read_latency_ns = hold[p];
      fork
        run_traffic("histogram_settings_change", 3000 * MICROSECOND);
        begin
          wait_traffic(100 * MICROSECOND);
          fork
            begin
              longint landed = engine[0].statistics.completions;
              wait_time(SETTLE_BAND + PATH_MAX_NS * 1000.0);
              write_register(port_register(0, PORT_HISTOGRAM_CONTROL), histogram_control(new_width[0]));
              sure_new_after[0] = engine[0].statistics.completions;
              sure_old[0] = landed;
            end
            begin
              longint landed;
              wait_time(40 * MICROSECOND);
              landed = engine[1].statistics.completions;
              wait_time(SETTLE_BAND + PATH_MAX_NS * 1000.0);
              write_register(port_register(1, PORT_HISTOGRAM_OFFSET), 32'(new_offset[1]));
              sure_new_after[1] = engine[1].statistics.completions;
              sure_old[1] = landed;
            end
          join
        end
      join
      finish_and_judge();

      for (int p = 0; p < 2; p++) begin
        longint counts[HISTOGRAM_BINS];
        longint old_count = 0, new_count = 0, total = engine[p].statistics.completions;
        int old_first = bin_of(hold_low(hold[p]), old_offset[p], old_width[p]);
        int old_last = bin_of(hold_high(hold[p]), old_offset[p], old_width[p]);
        int new_first = bin_of(hold_low(hold[p]), new_offset[p], new_width[p]);
        int new_last = bin_of(hold_high(hold[p]), new_offset[p], new_width[p]);
        read_bins(p, counts);
        foreach (counts[b]) begin
          if (b >= old_first && b <= old_last) old_count += counts[b];
          else if (b >= new_first && b <= new_last) new_count += counts[b];
          else if (counts[b] != 0) fail($sformatf("port %0d: bin %0d holds %0d outside both settings' bins", p, b, counts[b]));
        end
        $display("[tb_top] port %0d: %0d binned by the old settings (bins %0d to %0d), %0d by the new (%0d to %0d), %0d completions sent, at least %0d old and %0d new",
                 p, old_count, old_first, old_last, new_count, new_first, new_last, total, sure_old[p],
                 total - sure_new_after[p]);
        if (old_first <= new_last && new_first <= old_last) fail($sformatf("port %0d: the two settings share bins", p));
        if (old_count + new_count != completed_of(p) || completed_of(p) != counters[p].completed)
          fail($sformatf("port %0d: %0d old and %0d new against %0d in the COUNT words and PORT_COMPLETED %0d", p,
                         old_count, new_count, completed_of(p), counters[p].completed));
        if (old_count < sure_old[p]) fail($sformatf("port %0d: %0d binned by the old settings, %0d landed 2 us before the write",
                                                    p, old_count, sure_old[p]));
        if (new_count < total - sure_new_after[p])
          fail($sformatf("port %0d: %0d binned by the new settings, %0d landed after the write's answer", p, new_count,
                         total - sure_new_after[p]));
        check_nothing_lost(p);
      end
    endtask

    // the host sweeps every bin with clear on read while port 0 runs at full rate
    task test_histogram_clear_on_read();
      longint accumulated = 0, counts[HISTOGRAM_BINS], again[HISTOGRAM_BINS];
      int sweeps = 0;
      bit running = 1;

      soc_settings[0].split_chance = 0.0;
      soc_settings[0].latency_min_ns = 200;
      soc_settings[0].latency_max_ns = 1000;
      sample_shift = 6;
      fork
        begin
          run_traffic("histogram_clear_on_read", 3000 * MICROSECOND);
          running = 0;
        end
        begin
          wait_traffic(0);
          set_histogram(0, histogram_control(2, 1), 0);
          while (running) begin
            read_bins(0, counts, 1);
            accumulated += bins_total(counts);
            sweeps++;
          end
        end
      join
      finish_and_judge();
      $display("[tb_top] %0d sweeps under traffic took %0d counts", sweeps, accumulated);
      if (sweeps < 2) fail($sformatf("only %0d sweeps while the port ran", sweeps));

      // without clear on read a read changes nothing
      write_register(port_register(0, PORT_HISTOGRAM_CONTROL), histogram_control(2));
      read_bins(0, counts);
      read_bins(0, again);
      if (counts != again) fail("a second read without clear on read differs from the first");
      write_register(port_register(0, PORT_HISTOGRAM_CONTROL), histogram_control(2, 1));
      read_bins(0, again);
      if (counts != again) fail("the first read with clear on read differs from the plain reads before it");
      accumulated += bins_total(again);
      read_bins(0, again);
      if (bins_total(again) != 0) fail($sformatf("%0d counts left after a sweep with clear on read", bins_total(again)));

      $display("[tb_top] %0d counts read in all, COUNT words %0d, PORT_COMPLETED %0d", accumulated, completed_of(0),
               counters[0].completed);
      if (accumulated != completed_of(0) || accumulated != counters[0].completed)
        fail($sformatf("the sweeps took %0d counts, the COUNT words %0d and PORT_COMPLETED %0d", accumulated,
                       completed_of(0), counters[0].completed));
      check_nothing_lost(0);
    endtask

    // Requests in the done queue at a clear are counted nowhere, so the bins and the COUNT words must agree,
    // and the bins must hold what landed after the clear, give or take the 2.1 us band.
    task check_after_clear(int port, longint sure_before, longint sure_after);
      longint counts[HISTOGRAM_BINS];
      longint total = engine[port].statistics.completions, in_bins;
      read_bins(port, counts);
      in_bins = bins_total(counts);
      $display("[tb_top] port %0d: %0d in the bins, COUNT words %0d, PORT_COMPLETED %0d, %0d to %0d landed after the clear",
               port, in_bins, completed_of(port), counters[port].completed, total - sure_after, total - sure_before);
      if (in_bins != completed_of(port))
        fail($sformatf("port %0d: bins add up to %0d, the COUNT words to %0d", port, in_bins, completed_of(port)));
      if (in_bins < total - sure_after || in_bins > total - sure_before)
        fail($sformatf("port %0d: %0d in the bins, %0d to %0d landed after the clear", port, in_bins, total - sure_after,
                       total - sure_before));
      check_nothing_lost(port);
    endtask

    task test_histogram_statistics_clear();
      longint sure_before[2], sure_after[2];
      logic [31:0] value;
      int busiest = 0;
      realtime answered;

      foreach (soc_settings[p]) begin
        soc_settings[p].read_latency_ns = 1000;
        soc_settings[p].write_latency_ns = 3000;
      end
      fork
        run_traffic("histogram_statistics_clear", 3000 * MICROSECOND);
        begin
          longint counts[HISTOGRAM_BINS];
          wait_traffic(60 * MICROSECOND);
          for (int b = 1; b < 100; b++) begin
            read_register(bin_register(0, b), value);
            counts[b] = longint'(value);
            if (counts[b] > counts[busiest]) busiest = b;
          end
          foreach (sure_before[p]) sure_before[p] = engine[p].statistics.completions;
          wait_time(SETTLE_BAND + PATH_MAX_NS * 1000.0);
          write_register(REG_CONTROL, 32'h4);
          answered = $realtime;
          foreach (sure_after[p]) sure_after[p] = engine[p].statistics.completions;

          // the next access reads the busiest bin, which may hold only what landed since the clear
          read_register(bin_register(0, busiest), value);
          $display("[tb_top] bin %0d held %0d before the statistics clear and %0d %0.2f us after its answer", busiest,
                   counts[busiest], value, ($realtime - answered) / MICROSECOND);
          if (counts[busiest] == 0) fail("no bin of port 0 had a count before the clear");
          if (longint'(value) > engine[0].statistics.completions - sure_before[0])
            fail($sformatf("bin %0d holds %0d after the clear, only %0d completions since", busiest, value,
                           engine[0].statistics.completions - sure_before[0]));
        end
      join

      // the reference counts from the start of the run, so only the soc models and the card's own sums are judged
      drain();
      check_soc_models();
      foreach (sure_before[p]) begin
        read_counters(p);
        check_after_clear(p, sure_before[p], sure_after[p]);
      end
    endtask

    task test_histogram_core_reset();
      logic [31:0] value;
      longint counts[HISTOGRAM_BINS];
      int busiest = 1, ends_before;

      foreach (soc_settings[p]) begin
        soc_settings[p].read_latency_ns = 1000;
        soc_settings[p].write_latency_ns = 3000;
      end
      load_scripts("histogram_core_reset");
      foreach (port_used[p]) if (port_used[p]) configure_port(p);
      bring_links_up();
      foreach (port_used[p]) if (port_used[p]) set_histogram(p, histogram_control(3), 40);
      clear_statistics_and_log();
      start_ports();
      wait_time(40 * MICROSECOND);
      for (int b = 1; b < 60; b++) begin
        read_register(bin_register(0, b), value);
        counts[b] = longint'(value);
        if (counts[b] > counts[busiest]) busiest = b;
      end
      if (counts[busiest] == 0) fail("no bin of port 0 had a count before the core reset");

      // the read is sent before the reset starts, so the bridge holds it and the card takes it once the reset ends
      ends_before = core_reset_ends;
      write_register(REG_CONTROL, 32'h1);
      reference.core_reset($realtime);
      read_register(bin_register(0, busiest), value);
      $display("[tb_top] bin %0d held %0d before the core reset and %0d after it, read on the register bus %0d core cycles after the reset",
               busiest, counts[busiest], value, first_access_after_reset);
      if (core_reset_ends != ends_before + 1) fail("the read did not wait for the end of the core reset");
      if (value != 0) fail($sformatf("bin %0d reads %0d in the first access after the core reset", busiest, value));
      align_time();

      // registers back at their reset values and every bin empty
      foreach (port_used[p]) if (port_used[p]) begin
        read_register(port_register(p, PORT_HISTOGRAM_CONTROL), value);
        if (value != HISTOGRAM_RESET) fail($sformatf("port %0d PORT_HISTOGRAM_CONTROL %08h after the core reset", p, value));
        read_register(port_register(p, PORT_HISTOGRAM_OFFSET), value);
        if (value != 0) fail($sformatf("port %0d PORT_HISTOGRAM_OFFSET %08h after the core reset", p, value));
      end
      read_bins(0, counts);
      if (bins_total(counts) != 0) fail($sformatf("port 0 bins add up to %0d after the core reset", bins_total(counts)));

      // a second run from the reset values
      foreach (port_used[p]) if (port_used[p]) begin
        write_register(port_register(p, PORT_SCRIPT_BASE), script_base[p]);
        configure_port(p);
      end
      bring_links_up();
      start_ports();
      wait_ports_idle(3000 * MICROSECOND);
      drain();
      read_ring(1);
      if (marks.size() == 0 || marks[marks.size() - 1] != 1) fail("no MARK with reason 1 after the core reset");
      judge_ports();
      check_soc_models();
      foreach (port_used[p]) if (port_used[p]) begin
        read_bins(p, counts);
        check_totals(p, counts, completed_of(p), "the COUNT words");
        check_totals(p, counts, counters[p].completed, "PORT_COMPLETED");
        check_nothing_lost(p);
      end
    endtask

    // a retrain of port 0 by its control register, a histogram read sent as its receive reset ends
    task test_histogram_retrain();
      logic [31:0] value;
      longint counts[HISTOGRAM_BINS];

      trace_enable = 0;
      foreach (soc_settings[p]) begin
        soc_settings[p].read_latency_ns = 1000;
        soc_settings[p].write_latency_ns = 3000;
      end
      fork
        run_traffic("histogram_retrain", 3000 * MICROSECOND);
        begin
          int releases;
          wait_traffic(40 * MICROSECOND);
          releases = receive_releases[0];
          write_register(port_register(0, PORT_CONTROL), control_bits(0, 0) | 32'h8);
          while (receive_releases[0] == releases) wait_time(CORE_PERIOD);
          receive_access_pending[0] = 1;
          read_register(bin_register(0, 30), value);
          $display("[tb_top] port 0 bin 30 reads %0d, read on the register bus %0d core cycles after the receive reset ended",
                   value, receive_access_cycles[0]);
        end
      join
      finish_and_judge();
      if (counters[0].retrains != 1) fail($sformatf("port 0 counted %0d retrains for one", counters[0].retrains));
      if (class_total(CLASS_RETRAIN, 0) == 0) fail("no request of port 0 retired by the retrain");
      foreach (port_used[p]) if (port_used[p]) begin
        read_bins(p, counts);
        check_totals(p, counts, completed_of(p), "the COUNT words");
        check_totals(p, counts, counters[p].completed, "PORT_COMPLETED");
        check_nothing_lost(p);
      end
    endtask

    // port 0 clears its own bins mid-traffic, port 1 and the latency statistics keep counting
    task test_histogram_port_clear();
      longint sure_before, sure_after, counts[HISTOGRAM_BINS];
      logic [31:0] value;
      int busiest = 1;

      foreach (soc_settings[p]) begin
        soc_settings[p].read_latency_ns = 1000;
        soc_settings[p].write_latency_ns = 3000;
      end
      fork
        run_traffic("histogram_port_clear", 3000 * MICROSECOND);
        begin
          wait_traffic(60 * MICROSECOND);
          for (int b = 1; b < 100; b++) begin
            read_register(bin_register(0, b), value);
            counts[b] = longint'(value);
            if (counts[b] > counts[busiest]) busiest = b;
          end
          sure_before = engine[0].statistics.completions;
          wait_time(SETTLE_BAND + PATH_MAX_NS * 1000.0);
          write_register(port_register(0, PORT_HISTOGRAM_CONTROL), histogram_control(2, 0, 0, 0, OP_READ, 0, 1, 1));
          sure_after = engine[0].statistics.completions;
          read_register(bin_register(0, busiest), value);
          $display("[tb_top] bin %0d held %0d before the port clear and %0d after it", busiest, counts[busiest], value);
          if (counts[busiest] == 0) fail("no bin of port 0 had a count before the clear");
          if (longint'(value) > engine[0].statistics.completions - sure_before)
            fail($sformatf("bin %0d holds %0d after the clear, only %0d completions since", busiest, value,
                           engine[0].statistics.completions - sure_before));
          read_register(port_register(0, PORT_HISTOGRAM_CONTROL), value);
          if (value != HISTOGRAM_RESET) fail($sformatf("PORT_HISTOGRAM_CONTROL %08h after the clear", value));
        end
      join

      // the reference judges every counter of both ports, which the clear must not touch
      finish_and_judge();
      begin
        longint total = engine[0].statistics.completions, in_bins;
        read_bins(0, counts);
        in_bins = bins_total(counts);
        $display("[tb_top] port 0: %0d in the bins, %0d to %0d landed after the clear, COUNT words %0d", in_bins,
                 total - sure_after, total - sure_before, completed_of(0));
        if (in_bins < total - sure_after || in_bins > total - sure_before)
          fail($sformatf("port 0: %0d in the bins, %0d to %0d landed after the clear", in_bins, total - sure_after,
                         total - sure_before));
        if (completed_of(0) != counters[0].completed)
          fail($sformatf("port 0: the COUNT words add up to %0d, PORT_COMPLETED %0d", completed_of(0),
                         counters[0].completed));
      end
      read_bins(1, counts);
      check_totals(1, counts, completed_of(1), "the COUNT words");
      check_totals(1, counts, counters[1].completed, "PORT_COMPLETED");
      for (int p = 0; p < 2; p++) check_nothing_lost(p);
    endtask

    // 160 write acknowledgements held in the soc fabric and released back to back while the host reads bins
    task test_histogram_write_burst();
      longint counts[HISTOGRAM_BINS];
      logic [31:0] value;
      int reads = 0;
      bit reading = 1;

      outstanding_limit[0] = 160;
      engine[0].completion_hold = 1;
      fork
        run_traffic("histogram_write_burst", 3000 * MICROSECOND);
        begin
          wait_traffic(0);
          while (engine[0].outstanding.num() < 160) wait_time(0.1 * MICROSECOND);
          read_register(port_register(0, PORT_OUTSTANDING), value);
          $display("[tb_top] %0d write acknowledgements held, the card has %0d outstanding", engine[0].outstanding.num(),
                   value[8:0]);
          if (value[8:0] != 9'd160) fail($sformatf("%0d outstanding, 160 wanted", value[8:0]));
          fork
            while (reading) begin
              read_register(bin_register(0, reads % HISTOGRAM_BINS), value);
              reads++;
              wait_time(50_000);
            end
            begin
              engine[0].release_completions(longint'($time));
              wait_time(15 * MICROSECOND);
              reading = 0;
            end
          join
          $display("[tb_top] %0d bins read in the 15 us after the release", reads);
        end
      join
      finish_and_judge();
      read_bins(0, counts);
      check_totals(0, counts, completed_of(0), "the COUNT words");
      check_totals(0, counts, counters[0].completed, "PORT_COMPLETED");
      if (counters[0].completed != counters[0].issued)
        fail($sformatf("PORT_COMPLETED %0d of %0d issued", counters[0].completed, counters[0].issued));
      check_nothing_lost(0);
    endtask

    // only in the release 1.0 configuration, built by tests/run with FIELD_UPGRADE=0
    task test_histogram_release1();
      logic [31:0] value;
      logic [15:0] addresses[$];
      read_register(REG_VERSION, value);
      // every build of the release 1.0 configuration reads version 1 with bit 0 clear, whatever its minor version
      if (value[31:16] != 16'd1 || value[REG_VERSION_HISTOGRAM_BIT]) begin
        fail($sformatf("REG_VERSION %08h, the test runs in the release 1.0 configuration only", value));
        return;
      end
      for (int p = 0; p < PORTS; p++) begin
        addresses = '{port_register(p, PORT_HISTOGRAM_CONTROL), port_register(p, PORT_HISTOGRAM_OFFSET),
                      bin_register(p, 0), bin_register(p, 1), bin_register(p, 255), bin_register(p, 256),
                      bin_register(p, 510), bin_register(p, 511)};
        foreach (addresses[a]) begin
          write_register(addresses[a], 32'h0000_0003);
          read_register(addresses[a], value);
          if (value != 32'hDEAD_BEEF) fail($sformatf("%04h reads %08h in release 1.0", addresses[a], value));
        end
        read_register(port_register(p, PORT_STATISTICS_LOST), value);
        if (value != 0) fail($sformatf("port %0d PORT_STATISTICS_LOST %08h", p, value));

        // a statistics window address that is no counter
        read_register(port_register(p, 12'h144), value);
        if (value != 0) fail($sformatf("port %0d offset 144 reads %08h in release 1.0", p, value));

        write_register(port_register(p, PORT_OUTSTANDING_LIMIT), 32'd200);
        read_register(port_register(p, PORT_OUTSTANDING_LIMIT), value);
        if (value != 32'd160) fail($sformatf("port %0d PORT_OUTSTANDING_LIMIT %0d after writing 200", p, value));
      end
    endtask
