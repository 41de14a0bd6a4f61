    task run_link_status_test(string name, output bit found);
      found = 1;
      case (name)
        "led_link_state":     test_led_link_state();
        "crc_errors_retrain": test_crc_errors_retrain();
        default: found = 0;
      endcase
    endtask

    task wait_link_state(int port, bit up, realtime limit_time);
      logic [31:0] value;
      realtime limit = $realtime + limit_time;
      do begin
        read_register(port_register(port, PORT_STATUS), value);
        if (value[0] != up) wait_time(1 * MICROSECOND);
      end while (value[0] != up && $realtime < limit);
      if (value[0] != up)
        fail($sformatf("port %0d link still %s after %0.0f us, status %08h", port, up ? "down" : "up",
                       limit_time / MICROSECOND, value));
    endtask

    // The pins are read for up to 1 us after REG_STATUS, so that an indicator one register behind the
    // link state still passes.
    task check_led(string where, logic [3:0] expected);
      logic [31:0] status;
      logic [3:0]  seen;
      realtime     limit;

      read_register(REG_STATUS, status);
      if (status[3:0] !== expected)
        fail($sformatf("%s: link_up 0x%h in REG_STATUS, 0x%h wanted by the test", where, status[3:0], expected));

      limit = $realtime + MICROSECOND;
      seen = tb_top.led;
      while (seen !== expected && $realtime < limit) begin
        wait_time(10_000);
        seen = tb_top.led;
      end
      $display("[tb_top] %s: led 0x%h, link_up 0x%h", where, seen, status[3:0]);
      if (seen !== expected) fail($sformatf("%s: led 0x%h, expected 0x%h from the links up", where, seen, expected));
    endtask

    // Ports come up one or two at a time, and then one is disabled and another loses its receive clock,
    // so that every bit of led is seen both lit and dark.
    task test_led_link_state();
      logic [31:0] value;

      check_led("power-on, no port enabled", 4'h0);

      write_register(port_register(0, PORT_CONTROL), 32'h1);
      read_register(port_register(0, PORT_STATUS), value);
      if (value[0]) fail($sformatf("port 0 up as soon as it was enabled, status %08h", value));
      check_led("port 0 training", 4'h0);
      wait_link_state(0, 1, 200 * MICROSECOND);
      check_led("port 0 up", 4'h1);

      write_register(port_register(2, PORT_CONTROL), 32'h1);
      wait_link_state(2, 1, 200 * MICROSECOND);
      check_led("ports 0 and 2 up", 4'h5);

      write_register(port_register(1, PORT_CONTROL), 32'h1);
      write_register(port_register(3, PORT_CONTROL), 32'h1);
      wait_link_state(1, 1, 200 * MICROSECOND);
      wait_link_state(3, 1, 200 * MICROSECOND);
      check_led("every port up", 4'hF);

      write_register(port_register(1, PORT_CONTROL), 32'h0);
      wait_link_state(1, 0, 10 * MICROSECOND);
      check_led("port 1 disabled", 4'hD);

      // the clock stays away long enough for the led to be read while port 3 is down
      stop_soc_clock(3, 5000);
      wait_link_state(3, 0, 5 * MICROSECOND);
      check_led("port 3 clock lost", 4'h5);
      wait_link_state(3, 1, 100 * MICROSECOND);
      check_led("port 3 retrained", 4'hD);
    endtask

    // Bursts of CRC-hit idle frames on port 0, below, at and above the four frames in 256 link words that
    // make the port retrain. A burst starts 300 link words after the last hit, or a few microseconds after
    // the link is up again, and the second burst of four meets the clock crossings at another phase.
    longint burst_last_hit = -1;

    task bad_frame_burst(int frames, output longint first, output longint last);
      realtime limit = $realtime + 100 * MICROSECOND;
      longint idle_before = engine[0].statistics.idle_frames;
      longint target = burst_last_hit < 0 ? engine[0].transmit_words : burst_last_hit + 300;

      while (engine[0].transmit_words < target) wait_time(10_000);
      first = engine[0].transmit_words;
      engine[0].corrupt_frames(frames);
      while (engine[0].crc_burst > 0 && $realtime < limit) wait_time(10_000);
      last = engine[0].crc_hit_word;
      burst_last_hit = last;
      if (engine[0].crc_burst > 0) fail($sformatf("burst of %0d: %0d frames never sent", frames, engine[0].crc_burst));
      if (last - first >= 4 * frames || engine[0].statistics.idle_frames - idle_before < frames)
        fail($sformatf("burst of %0d: not %0d idle frames back to back (link words %0d to %0d)", frames, frames,
                       first, last));
    endtask

    task test_crc_errors_retrain();
      int          bursts[7] = '{1, 2, 3, 4, 3, 5, 4};
      logic [31:0] value, errors_before, retrains_before;
      longint      first, last;

      port_used[0] = 1;
      bring_links_up();
      wait_time(5 * MICROSECOND);
      read_register(port_register(0, PORT_CRC_ERRORS), errors_before);
      read_register(port_register(0, PORT_RETRAINS), retrains_before);
      $display("[tb_top] port 0 up, CRC_ERRORS %0d, RETRAINS %0d", errors_before, retrains_before);

      foreach (bursts[b]) begin
        logic [31:0] errors, retrains;
        int          frames = bursts[b];
        bit          retrain = frames >= 4;

        bad_frame_burst(frames, first, last);
        if (retrain) begin
          wait_link_state(0, 0, 5 * MICROSECOND);
          wait_link_state(0, 1, 100 * MICROSECOND);
          burst_last_hit = -1;
        end
        wait_time(5 * MICROSECOND);
        read_register(port_register(0, PORT_CRC_ERRORS), errors);
        read_register(port_register(0, PORT_RETRAINS), retrains);
        read_register(port_register(0, PORT_STATUS), value);
        $display("[tb_top] burst of %0d bad frames at link words %0d to %0d: CRC_ERRORS +%0d, RETRAINS +%0d, status %08h",
                 frames, first, last, errors - errors_before, retrains - retrains_before, value);

        // a fifth frame lands within a few link words of the retrain decision, so it may count or not
        if (frames == 5 ? (errors - errors_before < 4 || errors - errors_before > 5) : errors - errors_before != frames)
          fail($sformatf("burst of %0d bad frames: PORT_CRC_ERRORS +%0d, expected +%s", frames, errors - errors_before,
                         frames == 5 ? "4 or 5" : $sformatf("%0d", frames)));
        if (retrains - retrains_before != 32'(retrain))
          fail($sformatf("burst of %0d bad frames: PORT_RETRAINS +%0d, expected +%0d", frames,
                         retrains - retrains_before, retrain));
        if (!value[0]) fail($sformatf("burst of %0d bad frames: port 0 down at the end, status %08h", frames, value));

        // the count must hold still across the link-up that follows a retrain
        if (retrain) begin
          wait_time(10 * MICROSECOND);
          read_register(port_register(0, PORT_CRC_ERRORS), value);
          if (value != errors)
            fail($sformatf("PORT_CRC_ERRORS moved from %0d to %0d on an idle link after the retrain", errors, value));
          errors = value;
        end
        errors_before = errors;
        retrains_before = retrains;
      end
    endtask
