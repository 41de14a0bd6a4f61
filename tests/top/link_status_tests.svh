    task run_link_status_test(string name, output bit found);
      found = 1;
      case (name)
        "led_link_state": test_led_link_state();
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
