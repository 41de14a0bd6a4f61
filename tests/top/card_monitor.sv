`timescale 1ps/1ps

// reads the card's issue handshake and the scoreboard's completion intake, and nothing else
module card_monitor;
  import serenje_pkg::*;
  import tb_pkg::*;

  initial card_monitor_present = 1;

  for (genvar p = 0; p < PORTS; p++) begin : port
    completion_header_t header;
    longint             header_cycle;
    logic [31:0]        payload[$];
    bit                 in_piece;
    bit                 link_was_up;
    bit                 hold_was_set;
    int                 epoch_was = -1;

    always @(posedge tb_top.card.core_clock) if (!tb_top.card.core_reset) begin
      automatic longint cycle = longint'(tb_top.card.core.port[p].local_now);

      // issue handshake, repairs included
      if (tb_top.card.core.port[p].issue_valid && tb_top.card.core.port[p].issue_ready) begin
        automatic issue_event_t issue;
        issue.port = p;
        issue.tag = tb_top.card.core.port[p].offer_tag;
        issue.gen = tb_top.card.core.port[p].offer_gen;
        issue.epoch = tb_top.card.core.epoch[p];
        issue.op = tb_top.card.core.port[p].issue_op;
        issue.id = tb_top.card.core.port[p].issue_id;
        issue.length = tb_top.card.core.port[p].issue_length;
        issue.address = tb_top.card.core.port[p].issue_address;
        issue.seed = tb_top.card.core.port[p].issue_seed;
        issue.repair_attempt = int'(tb_top.card.core.port[p].issue_repair_attempt);
        issue.repair_cuts = int'(tb_top.card.core.port[p].issue_repair_cuts);
        issue.cycle = cycle;
        issue.at = $realtime;
        foreach (card_observers[i]) card_observers[i].issued(issue);
      end

      // completion words as the scoreboard takes them
      if (tb_top.card.core.port[p].judge.table_ready && tb_top.card.core.port[p].completion_valid) begin
        if (tb_top.card.core.port[p].completion_first) begin
          header = completion_header_t'(tb_top.card.core.port[p].completion_data);
          header_cycle = cycle;
          payload = {};
          in_piece = 1;
          foreach (card_observers[i]) card_observers[i].header_taken(p, header, cycle, $realtime);
        end else if (in_piece) begin
          payload.push_back(tb_top.card.core.port[p].completion_data);
        end
        if (tb_top.card.core.port[p].completion_last && in_piece) begin
          in_piece = 0;
          foreach (card_observers[i]) card_observers[i].piece_taken(p, header, payload, header_cycle, cycle, $realtime);
        end
      end

      // repair handshake, which holds back the quarantine release while it waits
      if (tb_top.card.core.port[p].repair_valid && tb_top.card.core.port[p].repair_ready)
        foreach (card_observers[i]) card_observers[i].repair_taken(p, cycle, $realtime);

      // the epoch as the scoreboard reads it
      if (int'(tb_top.card.core.epoch[p]) != epoch_was)
        foreach (card_observers[i]) card_observers[i].epoch_changed(p, tb_top.card.core.epoch[p], cycle, $realtime);
      epoch_was = int'(tb_top.card.core.epoch[p]);

      // link and receive state
      if (tb_top.card.core.port[p].link_down_pulse)
        foreach (card_observers[i]) card_observers[i].card_event(p, CARD_LINK_DOWN, cycle, $realtime);
      if (tb_top.card.core.link_up[p] && !link_was_up)
        foreach (card_observers[i]) card_observers[i].card_event(p, CARD_LINK_UP, cycle, $realtime);
      link_was_up = tb_top.card.core.link_up[p];
      if (tb_top.card.core.port[p].malformed_pulse)
        foreach (card_observers[i]) card_observers[i].card_event(p, CARD_MALFORMED, cycle, $realtime);
      if (tb_top.card.core.port[p].link.rx_hold != hold_was_set)
        foreach (card_observers[i])
          card_observers[i].card_event(p, hold_was_set ? CARD_RECEIVE_RELEASE : CARD_RECEIVE_HOLD, cycle, $realtime);
      hold_was_set = tb_top.card.core.port[p].link.rx_hold;
    end else begin
      in_piece = 0;
      link_was_up = 0;
      epoch_was = -1;
    end
  end

  // the cycle after the core reset ends is cycle 0 of every port's time
  bit core_was_in_reset;
  always @(posedge tb_top.card.core_clock) begin
    if (core_was_in_reset && !tb_top.card.core_reset)
      for (int p = 0; p < PORTS; p++)
        foreach (card_observers[i]) card_observers[i].card_event(p, CARD_CORE_RESET_END, 0, $realtime);
    core_was_in_reset = tb_top.card.core_reset;
  end

endmodule
