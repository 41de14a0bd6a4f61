`timescale 1ps/1ps
module link_bench;
  import serenje_pkg::*;

  localparam int RETRAIN_LIMIT_PS = 50_000_000;

  // clocks
  logic clock          = 1'b0;
  logic tx_eclk_source = 1'b0;
  logic tx_sclk        = 1'b0;
  logic reset          = 1'b1;
  logic por_reset      = 1'b1;
  time_t now           = '0;

  always #6667 clock = ~clock;
  bit   tx_pll_stopped = 1'b0;
  always #2500 if (!tx_pll_stopped) tx_eclk_source = ~tx_eclk_source;
  always @(posedge tx_eclk_source) tx_sclk <= ~tx_sclk;
  always @(posedge clock) now <= now + 1'b1;

  // port under test and its far end
  logic        rx_clock_p;
  logic [3:0]  rx_lane_p;
  logic        tx_clock_p;
  logic [3:0]  tx_lane_p;
  logic [31:0] request_data;
  logic        request_valid;
  logic        request_last;
  logic        request_ready;
  logic [31:0] completion_data;
  logic        completion_valid;
  logic        completion_first;
  logic        completion_last;
  logic        enable;
  logic        retrain_request;
  logic        table_ready;
  logic        link_up;
  epoch_t      epoch;
  logic        link_down_pulse;
  logic [31:0] crc_errors;
  logic [31:0] retrains;
  logic [31:0] frames_received;
  logic        malformed_pulse;
  logic [2:0]  training_state;
  logic        tx_side_reset = 1'b0;

  lvds_port dut (.*);

  far_end soc (
    .clock_p      (rx_clock_p),
    .lane_p       (rx_lane_p),
    .card_clock_p (tx_clock_p),
    .card_lane_p  (tx_lane_p)
  );

  // checks
  int failures;

  task automatic check(bit condition, string what);
    if (condition) begin
      $display("[%0t ns] pass  %s", $time / 1000, what);
    end else begin
      $display("[%0t ns] FAIL  %s", $time / 1000, what);
      failures++;
    end
  endtask

  // completion stream from the port
  logic [31:0] received [$];
  int          received_messages;
  int          malformed_seen;
  int          link_downs;
  bit          framing_error;

  always @(posedge clock) begin
    if (completion_valid) begin
      received.push_back(completion_data);
      if (completion_last) received_messages++;
    end
    if (malformed_pulse) malformed_seen++;
    if (link_down_pulse) link_downs++;
  end

  // request stream into the port, driven on the falling edge to stay clear of races
  task automatic send_request(logic [31:0] words [$]);
    for (int i = 0; i < words.size(); i++) begin
      @(negedge clock);
      request_data  = words[i];
      request_valid = 1'b1;
      request_last  = i == words.size() - 1;
      #1;
      while (!request_ready) begin
        @(negedge clock);
        #1;
      end
      @(posedge clock);
    end
    @(negedge clock);
    request_valid = 1'b0;
    request_last  = 1'b0;
  endtask

  function automatic void request_message(int n, output logic [31:0] words [$]);
    request_header_t header = '0;
    header.message = MESSAGE_REQUEST;
    header.op      = n % 3 == 0 ? OP_WRITE : OP_READ;
    header.length  = 4'(n % 16);
    header.id      = 4'(n);
    header.gen     = 4'(n >> 4);
    header.epoch   = epoch;
    header.tag     = 8'(n);
    words.delete();
    words.push_back(header);
    words.push_back(32'h1000_0000 + 32'(n * 64));
    if (header.op == OP_WRITE)
      for (int i = 0; i <= int'(header.length); i++) words.push_back(payload_word(32'(n), 32'(i)));
  endfunction

  function automatic void completion_message(int n, output logic [31:0] words [$]);
    completion_header_t header = '0;
    header.message = MESSAGE_COMPLETION;
    header.op      = n % 4 == 0 ? OP_WRITE : OP_READ;
    header.length  = header.op == OP_WRITE ? 4'd0 : 4'(n % 5);
    header.last    = 1'b1;
    header.gen     = 4'(n);
    header.epoch   = epoch;
    header.tag     = 8'(n);
    words.delete();
    words.push_back(header);
    if (header.op == OP_READ)
      for (int i = 0; i <= int'(header.length); i++) words.push_back(payload_word(32'(n + 7), 32'(i)));
  endfunction

  // queues completions on the far end and returns every word it sends
  task automatic queue_completions(int first, int count, output logic [31:0] expected [$]);
    logic [31:0] words [$];
    expected.delete();
    for (int n = first; n < first + count; n++) begin
      completion_message(n, words);
      soc.queue_completion(words);
      foreach (words[i]) expected.push_back(words[i]);
    end
  endtask

  task automatic wait_quiet(int cycles);
    int quiet = 0;
    while (quiet < cycles) begin
      @(posedge clock);
      quiet = completion_valid || soc.completion_sizes.size() != 0 ? 0 : quiet + 1;
    end
  endtask

  function automatic int count_messages(logic [31:0] words [$]);
    int index = 0;
    int messages = 0;
    while (index < words.size()) begin
      completion_header_t header = words[index];
      index += 1 + (header.op == OP_READ ? int'(header.length) + 1 : 0);
      messages++;
    end
    return messages;
  endfunction

  // training steps, timed from the control state changes
  realtime entered [8];

  int control_state;

  always @(posedge clock) begin
    if (int'(dut.control.state) != control_state) entered[int'(dut.control.state)] = $realtime;
    control_state = int'(dut.control.state);
  end

  task automatic report_steps(string what);
    repeat (2) @(posedge clock);
    $display("%s: hold %0.2f, clock qualification %0.2f, scan to deskew %0.2f, wait for pattern B %0.2f, ready exchange %0.2f, confirm %0.2f us",
             what,
             (entered[2] - entered[1]) / 1.0e6, (entered[3] - entered[2]) / 1.0e6,
             (entered[4] - entered[3]) / 1.0e6, (entered[5] - entered[4]) / 1.0e6,
             (entered[6] - entered[5]) / 1.0e6, (entered[7] - entered[6]) / 1.0e6);
    $display("%s: eye scan %0d, centre %0d, verify and deskew %0d rx_sclk cycles",
             what, scan_cycles, centre_cycles, verify_cycles);
  endtask

  int scan_cycles;
  int centre_cycles;
  int verify_cycles;

  always @(posedge dut.rx_sclk) begin
    case (dut.aligner.state.name())
      "LOAD", "MOVE", "SETTLE", "SAMPLE", "EVALUATE": scan_cycles++;
      "CENTRE_SETUP", "CENTRE": centre_cycles++;
      "VERIFY_SETTLE", "VERIFY_SAMPLE", "VERIFY", "DESKEW": verify_cycles++;
      default: ;
    endcase
    if (dut.rx_reset) begin
      scan_cycles   = 0;
      centre_cycles = 0;
      verify_cycles = 0;
    end
  end

  // registered flags of the transmitter against their state
  int flag_mismatches;

  always @(posedge tx_sclk) begin
    if (!dut.tx_reset) begin
      if (dut.transmitter.settle !=
          ((dut.transmitter.state.name() == "PATTERN" && dut.transmitter.pattern_index == 2'd2) ||
           ((dut.transmitter.state.name() == "HEADER_LOW" || dut.transmitter.state.name() == "BODY_LOW") &&
            dut.transmitter.body_left == '0)))
        flag_mismatches++;
      if (dut.transmitter.boundary !=
          ((dut.transmitter.state.name() == "PATTERN" && dut.transmitter.pattern_index == 2'd3) ||
           dut.transmitter.state.name() == "CRC"))
        flag_mismatches++;
      if (dut.transmitter.building != (dut.transmitter.mode_sent == link_pkg::SEND_DATA))
        flag_mismatches++;
      if (dut.transmitter.messages_full != (dut.transmitter.open_messages == 4'(MAX_MESSAGES)))
        flag_mismatches++;
      if (dut.transmitter.body_full != (dut.transmitter.open_words == 6'(link_pkg::FRAME_BODY_WORDS)))
        flag_mismatches++;
    end
  end

  // deskew against a serial search for the first latest lane
  int deskew_mismatches;
  int deskews;

  always @(posedge dut.rx_sclk) begin
    if (dut.aligner.state.name() == "DESKEW_DELAY") begin
      automatic int latest = 0;
      for (int k = 1; k < 4; k++)
        if (signed'(dut.aligner.lead[k]) > signed'(dut.aligner.lead[latest])) latest = k;
      deskews++;
      if (int'(dut.aligner.latest) != latest) deskew_mismatches++;
      for (int k = 0; k < 4; k++)
        if (dut.aligner.distance[k] != 6'(6'(signed'(dut.aligner.lead[latest])) - 6'(signed'(dut.aligner.lead[k])) +
                                          6'(dut.aligner.offset[latest]) - 6'(dut.aligner.offset[k])))
          deskew_mismatches++;
    end
  end

  // commit buffer occupancy
  int most_used;

  always @(posedge dut.rx_sclk) if (int'(dut.frames.used) > most_used) most_used = int'(dut.frames.used);

  task automatic wait_up(realtime limit, output realtime took);
    realtime from = $realtime;
    fork
      wait (link_up);
      #(limit);
    join_any
    disable fork;
    took = $realtime - from;
  endtask

  task automatic wait_down(realtime limit, output realtime took);
    realtime from = $realtime;
    fork
      wait (!link_up);
      #(limit);
    join_any
    disable fork;
    took = $realtime - from;
  endtask

  // nothing may enter the request FIFO while its read side is in reset
  int accepted_in_tx_reset;

  always @(posedge clock)
    if (dut.request_fifo_valid && dut.request_fifo_ready && (dut.tx_reset || dut.requests.read_clear))
      accepted_in_tx_reset++;

  // background reads run in their own process, because wait_up and wait_down disable their forks
  bit   stop_traffic;
  bit   traffic_done;
  event start_traffic;

  initial forever begin
    logic [31:0] words [$];
    @(start_traffic);
    traffic_done = 1'b0;
    for (int n = 0; !stop_traffic; n++) begin
      request_message(3 * n + 1, words);
      send_request(words);
    end
    traffic_done = 1'b1;
  end

  // tests
  initial begin
    logic [31:0] words [$];
    logic [31:0] expected [$];
    logic [31:0] sent_requests [$];
    int          sent_sizes [$];
    int          lost_before;
    int          crc_before;
    int          retrains_before;
    epoch_t      epoch_before;
    realtime     took;
    realtime     detect;
    realtime     start;
    bit          ok;

    request_data    = '0;
    request_valid   = 1'b0;
    request_last    = 1'b0;
    enable          = 1'b0;
    retrain_request = 1'b0;
    table_ready     = 1'b1;

    // with wide skew the far end also changes from pattern A to B in the middle of the eye scan
    if ($test$plusargs("wide_skew")) begin
      soc.lane_skew   = '{8000, 0, 17200, 3000};
      soc.align_delay = 9us;
    end
    $display("far end lane skew %0d %0d %0d %0d ps", soc.lane_skew[0], soc.lane_skew[1], soc.lane_skew[2], soc.lane_skew[3]);

    #200ns por_reset = 1'b0;
    repeat (20) @(negedge clock);
    reset  = 1'b0;
    enable = 1'b1;

    // training from power-up
    wait_up(200us, took);
    check(link_up === 1'b1, $sformatf("link up %0.2f us after enable, epoch %0d", took / 1.0e6, epoch));
    report_steps("power-up");
    for (int k = 0; k < 4; k++)
      $display("lane %0d: widest window %0d taps from tap %0d, bit offset %0d, deskew %0d cycles", k,
               dut.aligner.best_length[k], dut.aligner.best_start[k], dut.aligner.offset[k],
               dut.aligner.lane_delay[k]);

    // requests out
    for (int n = 0; n < 40; n++) begin
      request_message(n, words);
      send_request(words);
      foreach (words[i]) sent_requests.push_back(words[i]);
      sent_sizes.push_back(words.size());
    end
    repeat (400) @(posedge clock);
    check(soc.request_sizes.size() == 40, $sformatf("40 request messages decoded (%0d)", soc.request_sizes.size()));
    ok = soc.request_words.size() == sent_requests.size();
    foreach (sent_requests[i])
      if (ok && soc.request_words[i] != sent_requests[i]) begin
        $display("request word %0d sent %h decoded %h", i, sent_requests[i], soc.request_words[i]);
        ok = 0;
      end
    check(ok, $sformatf("request words match (%0d sent, %0d decoded)", sent_requests.size(), soc.request_words.size()));
    check(soc.last_credit == 16'd40, $sformatf("request count in the frame header is 40 (%0d)", soc.last_credit));

    // requests at line rate, 4-byte reads
    soc.request_words.delete();
    soc.request_sizes.delete();
    start = $realtime;
    for (int n = 0; n < 1000; n++) begin
      request_message(3 * n + 1, words);
      send_request(words);
    end
    wait (soc.request_sizes.size() == 1000);
    took = $realtime - start;
    check(1000 / (took / 1.0e6) >= 20.0, $sformatf("4-byte read requests leave at %0.1f M/s", 1000 / (took / 1.0e6)));

    // a request frame lost on the way out costs only its own requests
    soc.request_sizes.delete();
    soc.request_words.delete();
    soc.dropped_requests   = 0;
    soc.drop_request_frame = 1;
    for (int n = 0; n < 300; n++) begin
      request_message(3 * n + 1, words);
      send_request(words);
    end
    repeat (400) @(posedge clock);
    check(soc.request_sizes.size() + soc.dropped_requests == 300 && soc.dropped_requests != 0,
          $sformatf("%0d requests decoded and %0d lost with their frame", soc.request_sizes.size(), soc.dropped_requests));
    check(dut.control.sent == dut.control.returned, "no credit leaks after the lost frame");

    // completions in
    received.delete();
    queue_completions(0, 60, expected);
    wait_quiet(200);
    check(received == expected, $sformatf("60 completions delivered intact (%0d words)", received.size()));

    // completions at line rate, smallest and largest messages
    received.delete();
    most_used = 0;
    start = $realtime;
    queue_completions(1000, 400, expected);
    wait_quiet(50);
    check(received == expected, $sformatf("400 completions back to back delivered intact (%0d words in %0.2f us)",
                                           received.size(), ($realtime - start) / 1.0e6));
    received.delete();
    expected.delete();
    received_messages = 0;
    for (int n = 0; n < 800; n++) begin
      automatic completion_header_t header = '0;
      header.message = MESSAGE_COMPLETION;
      header.op      = OP_READ;
      header.last    = 1'b1;
      header.epoch   = epoch;
      header.tag     = 8'(n);
      words.delete();
      words.push_back(header);
      words.push_back(32'(n));
      soc.queue_completion(words);
    end
    start = $realtime;
    wait (received_messages == 800);
    took = $realtime - start;
    check(800 / (took / 1.0e6) >= 20.0, $sformatf("4-byte read completions arrive at %0.1f M/s", 800 / (took / 1.0e6)));
    wait_quiet(50);
    received.delete();
    for (int n = 0; n < 40; n++) begin
      automatic completion_header_t header = '0;
      header.message = MESSAGE_COMPLETION;
      header.op      = OP_READ;
      header.length  = 4'd15;
      header.last    = 1'b1;
      header.epoch   = epoch;
      header.tag     = 8'(n);
      words.delete();
      words.push_back(header);
      for (int i = 0; i < 16; i++) words.push_back($urandom);
      soc.queue_completion(words);
      foreach (words[i]) expected.push_back(words[i]);
    end
    wait_quiet(50);
    check(received == expected, "40 completions of 64 bytes delivered intact");
    check(most_used <= 2 * 34, $sformatf("commit buffer peak %0d of 128 entries", most_used));

    // one frame corrupted
    received.delete();
    crc_before  = crc_errors;
    lost_before = soc.lost_messages;
    soc.corrupt_crc_frames = 1;
    queue_completions(100, 40, expected);
    wait_quiet(200);
    check(crc_errors == crc_before + 1, $sformatf("one CRC error counted (%0d)", crc_errors - crc_before));
    check(count_messages(received) == 40 - (soc.lost_messages - lost_before),
          $sformatf("only the corrupted frame is lost (%0d of 40 received, %0d lost)",
                    count_messages(received), soc.lost_messages - lost_before));
    check(link_up && link_downs == 0, "link stays up");

    // one length word corrupted
    received.delete();
    crc_before  = crc_errors;
    lost_before = soc.lost_messages;
    soc.corrupt_length_next = 1;
    queue_completions(200, 40, expected);
    wait_quiet(200);
    check(count_messages(received) == 40 - (soc.lost_messages - lost_before),
          $sformatf("hunting loses one frame (%0d of 40 received, %0d lost, %0d CRC errors)",
                    count_messages(received), soc.lost_messages - lost_before, crc_errors - crc_before));
    check(link_up && link_downs == 0, "link stays up");

    // frame from an old epoch
    received.delete();
    lost_before = soc.lost_messages;
    soc.stale_epoch_next = 1;
    queue_completions(300, 20, expected);
    wait_quiet(200);
    check(count_messages(received) == 20 - (soc.lost_messages - lost_before),
          $sformatf("stale epoch frame dropped (%0d of 20 received)", count_messages(received)));

    // unknown message type in a good frame
    received.delete();
    malformed_seen = 0;
    words.delete();
    words.push_back(32'hC000_0000);
    soc.queue_completion(words);
    queue_completions(400, 2, expected);
    wait_quiet(200);
    check(malformed_seen == 1, $sformatf("malformed message flagged once (%0d)", malformed_seen));

    // completions are dropped while the table is not ready
    received.delete();
    table_ready = 1'b0;
    queue_completions(450, 10, expected);
    wait_quiet(200);
    check(received.size() == 0, "no completions while table_ready is low");
    table_ready = 1'b1;

    // credits
    soc.withhold_credits = 1;
    soc.release_credits();
    repeat (200) @(posedge clock);
    soc.request_words.delete();
    soc.request_sizes.delete();
    fork
      for (int n = 0; n < 200; n++) begin
        request_message(n, words);
        words = words[0:1];
        send_request(words);
      end
      #30us;
    join_any
    disable fork;
    @(negedge clock);
    request_valid = 1'b0;
    request_last  = 1'b0;
    repeat (400) @(posedge clock);
    check(soc.request_sizes.size() == 128, $sformatf("requests stop at the pool of 128 (%0d)", soc.request_sizes.size()));
    soc.withhold_credits = 0;
    soc.release_credits();
    repeat (2000) @(posedge clock);

    // receive clock stops for 3 us
    retrains_before = retrains;
    epoch_before    = epoch;
    soc.clock_stopped = 1;
    wait_down(2us, detect);
    #(3us - detect);
    soc.clock_stopped = 0;
    wait_up(100us, took);
    check(link_up && took < RETRAIN_LIMIT_PS,
          $sformatf("clock loss seen in %0.0f ns, link up %0.2f us after the clock returns", detect / 1.0e3, took / 1.0e6));
    report_steps("clock loss");
    check(retrains == retrains_before + 1 && epoch == epoch_before + 1'b1, $sformatf("one retrain into epoch %0d", epoch));

    // burst of bad frames
    retrains_before = retrains;
    soc.corrupt_crc_frames = 4;
    queue_completions(600, 40, expected);
    wait_down(20us, detect);
    wait_up(100us, took);
    check(link_up && retrains == retrains_before + 1 && detect + took < RETRAIN_LIMIT_PS,
          $sformatf("bad frame burst: down after %0.2f us, up %0.2f us later", detect / 1.0e6, took / 1.0e6));
    soc.corrupt_crc_frames = 0;
    soc.completion_words.delete();
    soc.completion_sizes.delete();

    // silence
    retrains_before = retrains;
    soc.send_silence = 1;
    wait_down(30us, detect);
    soc.send_silence = 0;
    wait_up(100us, took);
    check(link_up && retrains == retrains_before + 1 && detect + took < RETRAIN_LIMIT_PS,
          $sformatf("silence: down after %0.2f us, up %0.2f us later", detect / 1.0e6, took / 1.0e6));

    // far end drops back to training
    retrains_before = retrains;
    soc.force_training();
    wait_down(5us, detect);
    wait_up(100us, took);
    check(link_up && retrains == retrains_before + 1 && detect + took < RETRAIN_LIMIT_PS,
          $sformatf("far end training: down after %0.0f ns, up %0.2f us later", detect / 1.0e3, took / 1.0e6));

    // requested retrain
    @(negedge clock) retrain_request = 1'b1;
    @(negedge clock) retrain_request = 1'b0;
    wait_down(1us, detect);
    wait_up(100us, took);
    check(link_up && took < RETRAIN_LIMIT_PS, $sformatf("requested retrain took %0.2f us", took / 1.0e6));

    // transmit side reset in mid-traffic, as on a lock loss of the side's PLL
    retrains_before = retrains;
    epoch_before    = epoch;
    link_downs      = 0;
    stop_traffic    = 1'b0;
    -> start_traffic;
    repeat (300) @(posedge clock);
    stop_traffic   = 1'b1;
    tx_side_reset  = 1'b1;
    tx_pll_stopped = 1'b1;
    wait_down(1us, detect);
    repeat (2) @(posedge clock);
    check(!link_up && link_downs == 1, $sformatf("transmit reset takes the link down after %0.0f ns", detect / 1.0e3));
    #2us;
    tx_pll_stopped = 1'b0;
    #500ns;
    tx_side_reset = 1'b0;
    wait (!dut.tx_reset);
    @(posedge clock);
    #1;
    check(!request_ready && !link_up, "no request accepted in the first core cycle after the transmit reset");
    wait_up(100us, took);
    check(link_up && retrains == retrains_before + 1 && epoch == epoch_before + 1'b1 && took < RETRAIN_LIMIT_PS,
          $sformatf("after the transmit reset the link is up in epoch %0d after %0.2f us", epoch, took / 1.0e6));
    wait (traffic_done);
    repeat (400) @(posedge clock);
    soc.request_words.delete();
    soc.request_sizes.delete();
    sent_requests.delete();
    for (int n = 0; n < 40; n++) begin
      request_message(n, words);
      send_request(words);
      foreach (words[i]) sent_requests.push_back(words[i]);
    end
    repeat (400) @(posedge clock);
    check(soc.request_words == sent_requests,
          $sformatf("40 requests after the transmit reset decoded intact (%0d words)", soc.request_words.size()));
    check(dut.control.sent == dut.control.returned, "credits balance after the transmit reset");
    check(accepted_in_tx_reset == 0, $sformatf("no request word entered the FIFO in a transmit reset (%0d)",
                                               accepted_in_tx_reset));

    // core reset in mid-traffic
    epoch_before = epoch;
    received.delete();
    queue_completions(700, 200, expected);
    repeat (100) @(negedge clock);
    reset = 1'b1;
    repeat (16) @(negedge clock);
    check(!link_up && !request_ready && received.size() != 0, "core reset takes the link down");
    reset = 1'b0;
    #1;
    check(!request_ready && !completion_valid, "nothing accepted or delivered in the first cycle after the core reset");
    received.delete();
    soc.completion_words.delete();
    soc.completion_sizes.delete();
    wait_up(100us, took);
    check(link_up && epoch == epoch_before + 1'b1 && took < RETRAIN_LIMIT_PS,
          $sformatf("after the core reset the link is up in epoch %0d after %0.2f us", epoch, took / 1.0e6));
    check(received.size() == 0, "no completion of the old epoch delivered after the core reset");

    // traffic in the new epoch
    received.delete();
    queue_completions(500, 30, expected);
    wait_quiet(200);
    check(received == expected, "completions after retrain delivered intact");

    // a lost frame that the far end does not record must be caught
    if ($test$plusargs("planted")) begin
      received.delete();
      soc.corrupt_unrecorded = 1;
      queue_completions(800, 40, expected);
      wait_quiet(200);
      check(received == expected, "completions delivered intact (planted loss)");
    end

    check(flag_mismatches == 0, $sformatf("transmitter lookahead flags follow their state (%0d mismatches)",
                                          flag_mismatches));
    check(deskews != 0 && deskew_mismatches == 0,
          $sformatf("latest lane and distances match a serial search (%0d deskews, %0d mismatches)",
                    deskews, deskew_mismatches));

    $display("crc_errors %0d, retrains %0d, frames_received %0d, far end bad frames %0d",
             crc_errors, retrains, frames_received, soc.bad_frames);
    if (failures == 0) $display("PASS");
    else $display("FAILED %0d checks", failures);
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL  timeout");
    $finish;
  end

endmodule
