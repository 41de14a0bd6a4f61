`timescale 1ps/1ps

package selftest_pkg;
  import serenje_pkg::*;
  import tb_pkg::*;
  import soc_pkg::*;

  class tester_config;
    int     outstanding_limit = 128;
    real    write_fraction = 0.3;
    int     length_max = 3;
    int     ids = 16;
    int     blocks = 256;
    longint timeout_ns = 10000;
    longint quarantine_ns = 10000;
    bit     traffic = 1;
    real    clock_period_ps = 5000.0;
    real    drift_ppm = 100.0;
    longint seed = 7;
  endclass

  typedef enum int { TAG_NEVER, TAG_LIVE, TAG_FREE, TAG_QUARANTINED } tag_state_t;

  typedef struct {
    record_class_t record_class;
    tag_t          tag;
    gen_t          gen;
    longint        at;
    bit            claimed;
  } tester_record_t;

  class tag_entry;
    tag_state_t  state;
    gen_t        gen;
    op_t         op;
    id_t         id;
    logic [SEQ_BITS-1:0] sequence_number;
    logic [31:0] address;
    int          length;
    int          received;
    longint      issued;
    longint      deadline;
    bit          order_flagged;
    bit          error;
    bit          timed_out;
    bit          gap_retired;
    logic [31:0] data[$];
    bit          known[$];
  endclass

  typedef struct {
    int     tag;
    longint release_time;
  } quarantine_t;

  // minimal tester end
  class tester_engine;
    int           port;
    tester_config cfg;
    soc_random    random;
    pattern_aligner aligner;
    link_deframer deframer;

    bit          link_up;
    epoch_t      epoch;
    epoch_t      epoch_next;
    bit          far_b;
    int          b_run;
    int          a_run;
    int          pattern_index;
    bit          pattern_b;
    logic [15:0] frame_words[$];
    int          frame_index;
    logic [15:0] sent;
    logic [15:0] returned;
    int          pool;

    tag_entry    table_entry[TAGS];
    int          free_tags[$];
    quarantine_t quarantine[$];
    logic [SEQ_BITS-1:0] next_issue[IDS][2];
    logic [SEQ_BITS-1:0] highest_landed[IDS][2];
    int          block_reads[int];
    int          block_writes[int];
    logic [31:0] shadow[logic [31:0]];
    bit          unknown[logic [31:0]];
    int          outstanding;

    tester_record_t records[$];
    longint      last_receive_edge;
    longint      receive_words;
    longint      bad_words[$];
    longint      next_sweep;

    longint      issued;
    longint      reads;
    longint      clean;
    longint      pieces;
    longint      frames;
    longint      bad_crc;
    longint      bad_length;
    longint      retrains;
    longint      words_compared;
    longint      credit_stalls;
    longint      up_times[$];
    longint      record_count[16];

    function new(int port_number, tester_config configuration);
      if (!tables_ready) build_tables();
      port = port_number;
      cfg = configuration;
      random = new(cfg.seed + 64'(port_number));
      aligner = new;
      deframer = new;
      epoch_next = 4'd1;
      for (int t = 0; t < TAGS; t++) begin
        table_entry[t] = new;
        free_tags.push_back(t);
      end
      foreach (highest_landed[i, d]) highest_landed[i][d] = '0 - SEQ_BITS'(256);
    endfunction

    function void record(record_class_t record_class, tag_t tag, gen_t gen, longint now);
      tester_record_t item;
      item.record_class = record_class;
      item.tag = tag;
      item.gen = gen;
      item.at = now;
      records.push_back(item);
      record_count[int'(record_class)]++;
    endfunction

    function int available();
      return pool - int'(16'(sent - returned));
    endfunction

    // transmit side
    function logic [15:0] transmit_word(longint now);
      logic [15:0] word;
      service(now);
      if (frame_index >= frame_words.size() && pattern_index == 0) begin
        if (link_up) start_request_frame(now);
        else if (aligner.aligned && far_b) start_ready_frame();
      end
      if (frame_index < frame_words.size()) return frame_words[frame_index++];
      if (pattern_index == 0) pattern_b = aligner.aligned;
      word = pattern_word(pattern_b ? TRAINING_PATTERN_B : TRAINING_PATTERN_A, pattern_index);
      pattern_index = (pattern_index + 1) & 3;
      return word;
    endfunction

    function void start_ready_frame();
      logic [31:0] none[$];
      frame_words = build_frame(FRAME_READY, 0, epoch_next, 16'h0, none);
      frame_index = 0;
    endfunction

    function void start_request_frame(longint now);
      logic [31:0] body[$];
      int count = 0;
      int payload_words = 0;
      if (cfg.traffic && available() <= 0) credit_stalls++;
      while (cfg.traffic && count < MAX_MESSAGES && outstanding < cfg.outstanding_limit && free_tags.size() > 0 &&
             available() > 0) begin
        request_header_t header;
        logic [31:0] address;
        int length;
        int block;
        op_t op;
        bit found = 0;
        int tag;
        tag_entry entry;
        logic [31:0] seed;

        // pick a request that the hazard rule lets go now
        for (int attempt = 0; attempt < 4 && !found; attempt++) begin
          op = random.chance(cfg.write_fraction) ? OP_WRITE : OP_READ;
          length = random.between(0, cfg.length_max);
          block = random.below(cfg.blocks);
          address = 32'(block * 16 + random.between(0, 15 - length));
          if (op == OP_READ) begin
            found = !block_writes.exists(block);

            // words of a failed write stay unknown until written again, so reads keep off them
            for (int i = 0; i <= length; i++) if (unknown.exists(address + 32'(i))) found = 0;
          end
          else found = !block_writes.exists(block) && !block_reads.exists(block);
        end
        if (!found) break;
        if (op == OP_WRITE && payload_words + length + 1 > MAX_PAYLOAD_WORDS) break;

        tag = free_tags.pop_front();
        entry = table_entry[tag];
        entry.state = TAG_LIVE;
        entry.gen = entry.gen + 1'b1;
        entry.op = op;
        entry.id = id_t'(random.below(cfg.ids));
        entry.sequence_number = next_issue[entry.id][int'(op)];
        next_issue[entry.id][int'(op)] = next_issue[entry.id][int'(op)] + 1'b1;
        if (SEQ_BITS'(next_issue[entry.id][int'(op)] - highest_landed[entry.id][int'(op)]) > SEQ_BITS'(256))
          highest_landed[entry.id][int'(op)] = next_issue[entry.id][int'(op)] - SEQ_BITS'(256);
        entry.address = address;
        entry.length = length;
        entry.received = 0;
        entry.issued = now;
        entry.deadline = now + cfg.timeout_ns * NANOSECOND;
        entry.order_flagged = 0;
        entry.error = 0;
        entry.timed_out = 0;
        entry.gap_retired = 0;
        entry.data = {};
        entry.known = {};
        seed = 32'(random.next());
        for (int i = 0; i <= length; i++) begin
          logic [31:0] word_address = address + 32'(i);
          if (op == OP_WRITE) begin
            entry.data.push_back(payload_word(seed, word_address));
            entry.known.push_back(1);
          end else begin
            entry.data.push_back(shadow.exists(word_address) ? shadow[word_address] :
                                                               payload_word(32'h0, word_address));
            entry.known.push_back(!unknown.exists(word_address));
          end
        end
        if (op == OP_WRITE) block_writes[block] = block_writes.exists(block) ? block_writes[block] + 1 : 1;
        else block_reads[block] = block_reads.exists(block) ? block_reads[block] + 1 : 1;

        header = '0;
        header.message = MESSAGE_REQUEST;
        header.op = op;
        header.length = 4'(length);
        header.id = entry.id;
        header.gen = entry.gen;
        header.epoch = epoch;
        header.tag = tag_t'(tag);
        body.push_back(header);
        body.push_back(address);
        if (op == OP_WRITE) begin
          foreach (entry.data[i]) body.push_back(entry.data[i]);
          payload_words += length + 1;
        end
        count++;
        sent++;
        outstanding++;
        issued++;
        if (op == OP_READ) reads++;
      end
      frame_words = build_frame(FRAME_DATA, count, epoch, sent, body);
      frame_index = 0;
    endfunction

    // receive side
    function void receive_word(logic [15:0] word, longint now);
      deframe_result_t result;
      bit is_b = 0;
      bit is_a = 0;
      receive_words++;
      for (int i = 0; i < 4; i++) begin
        if (word == pattern_word(TRAINING_PATTERN_B, i)) is_b = 1;
        if (word == pattern_word(TRAINING_PATTERN_A, i)) is_a = 1;
      end
      b_run = is_b ? b_run + 1 : 0;
      a_run = is_a ? a_run + 1 : 0;
      if (b_run >= 8) far_b = 1;
      if (link_up && a_run >= 8) begin
        retrain(now);
        return;
      end

      result = deframer.push(word);
      if (result == DEFRAME_GOOD) begin
        frames++;
        take_frame(deframer.words, now);
      end else if (result != DEFRAME_NONE) begin
        if (result == DEFRAME_BAD_CRC) bad_crc++;
        else bad_length++;
        if (link_up) begin
          bad_words.push_back(receive_words);
          while (bad_words.size() > 0 && bad_words[0] + 256 < receive_words) void'(bad_words.pop_front());
          if (bad_words.size() >= 4) retrain(now);
        end
      end
    endfunction

    function void take_frame(logic [15:0] words[$], longint now);
      frame_header_t header = {words[1], words[2]};
      logic [31:0] body[$];
      int index = 0;
      if (header.kind == FRAME_READY_ACK) begin
        if (!link_up && header.epoch == epoch_next) begin
          link_up = 1;
          epoch = epoch_next;
          pool = int'(header.credit);
          sent = '0;
          returned = '0;
          up_times.push_back(now);
        end
        return;
      end
      if (header.kind != FRAME_DATA || !link_up || header.epoch != epoch) return;
      returned = header.credit;
      for (int i = 3; i + 1 < words.size() - 1; i += 2) body.push_back({words[i], words[i + 1]});
      for (int m = 0; m < int'(header.count); m++) begin
        completion_header_t completion = body[index];
        logic [31:0] payload[$];
        int words_in;
        if (completion.message != MESSAGE_COMPLETION) begin
          record(CLASS_MALFORMED, completion.tag, completion.gen, now);
          return;
        end
        words_in = (completion.op == OP_READ) ? int'(completion.length) + 1 : 0;
        for (int i = 0; i < words_in; i++) payload.push_back(body[index + 1 + i]);
        index += 1 + words_in;
        judge(completion, payload, now);
      end
    endfunction

    // judge in the card's decision order
    function void judge(completion_header_t header, logic [31:0] payload[$], longint now);
      tag_entry entry = table_entry[header.tag];
      int words;
      bit last_expected;
      int direction = int'(header.op);
      logic [SEQ_BITS-1:0] behind;
      pieces++;

      if (header.epoch != epoch) begin
        record(CLASS_STALE_EPOCH, header.tag, header.gen, now);
        return;
      end
      if (entry.state == TAG_NEVER) begin
        record(CLASS_UNEXPECTED_TAG, header.tag, header.gen, now);
        return;
      end
      if (header.gen != entry.gen || (entry.state == TAG_FREE && !entry.gap_retired)) begin
        record(CLASS_DUPLICATE, header.tag, header.gen, now);
        return;
      end

      // the rest of a request retired for a gap is taken without a record, even after its release
      if (entry.gap_retired) begin
        if (int'(header.offset) < entry.received) record(CLASS_DUPLICATE, header.tag, header.gen, now);
        else if (ends_request(header, entry)) entry.received = 16;
        return;
      end
      if (entry.state == TAG_QUARANTINED) begin
        record(entry.timed_out ? CLASS_LATE : CLASS_DUPLICATE, header.tag, header.gen, now);
        return;
      end
      if (now >= entry.deadline) begin
        record(CLASS_TIMEOUT, header.tag, entry.gen, now);
        entry.timed_out = 1;
        retire(header.tag, 1, now);
        record(CLASS_LATE, header.tag, header.gen, now);
        return;
      end
      if (header.op != entry.op) begin
        record(CLASS_MALFORMED, header.tag, header.gen, now);
        return;
      end
      words = (entry.op == OP_WRITE) ? entry.length + 1 : int'(header.length) + 1;
      last_expected = (entry.op == OP_WRITE) ? 1'b1 : int'(header.offset) + words == entry.length + 1;
      if (int'(header.offset) < entry.received) begin
        record(CLASS_DUPLICATE, header.tag, header.gen, now);
        return;
      end
      if (int'(header.offset) > entry.received ||
          (entry.op == OP_READ && int'(header.offset) + words > entry.length + 1) ||
          (entry.op == OP_WRITE && header.length != 0) || header.last != last_expected) begin
        record(CLASS_GAP_OVERRUN, header.tag, header.gen, now);
        entry.gap_retired = 1;
        if (ends_request(header, entry)) entry.received = 16;
        retire(header.tag, 1, now);
        return;
      end
      entry.received = int'(header.offset) + words;
      if (header.status != STATUS_OKAY) begin
        record(CLASS_BAD_STATUS, header.tag, header.gen, now);
        entry.error = 1;
        if (header.last) retire(header.tag, 1, now);
        return;
      end

      behind = highest_landed[entry.id][direction] - entry.sequence_number;
      if (behind != 0 && behind < SEQ_BITS'(512)) begin
        if (!entry.order_flagged) begin
          record(CLASS_ORDER, header.tag, header.gen, now);
          entry.order_flagged = 1;
        end
      end else highest_landed[entry.id][direction] = entry.sequence_number;

      if (entry.op == OP_READ)
        foreach (payload[i]) begin
          int offset = int'(header.offset) + i;
          if (!entry.known[offset]) continue;
          words_compared++;
          if (payload[i] != entry.data[offset]) begin
            record(CLASS_MISCOMPARE, header.tag, header.gen, now);
            entry.error = 1;
            break;
          end
        end
      if (header.last) retire(header.tag, entry.error, now);
    endfunction

    function bit ends_request(completion_header_t header, tag_entry entry);
      if (header.op == OP_WRITE) return 1;
      return header.last && int'(header.offset) + int'(header.length) + 1 >= entry.length + 1;
    endfunction

    function void retire(tag_t tag, bit error, longint now);
      tag_entry entry = table_entry[tag];
      int block = int'(entry.address >> 4);
      if (entry.state != TAG_LIVE) return;
      outstanding--;
      if (entry.op == OP_WRITE) begin
        for (int i = 0; i <= entry.length; i++) begin
          logic [31:0] word_address = entry.address + 32'(i);
          if (error) unknown[word_address] = 1;
          else begin
            shadow[word_address] = entry.data[i];
            if (unknown.exists(word_address)) unknown.delete(word_address);
          end
        end
        if (--block_writes[block] == 0) block_writes.delete(block);
      end else begin
        if (--block_reads[block] == 0) block_reads.delete(block);
      end
      if (error) begin
        entry.state = TAG_QUARANTINED;
        quarantine.push_back('{tag: int'(tag), release_time: now + cfg.quarantine_ns * NANOSECOND});
      end else begin
        entry.state = TAG_FREE;
        free_tags.push_back(int'(tag));
        clean++;
      end
    endfunction

    function void retrain(longint now);
      if (link_up) retrains++;
      link_up = 0;
      for (int t = 0; t < TAGS; t++)
        if (table_entry[t].state == TAG_LIVE) begin
          record(CLASS_RETRAIN, tag_t'(t), table_entry[t].gen, now);
          retire(tag_t'(t), 1, now);
        end
      epoch_next = epoch + 1'b1;
      far_b = 0;
      b_run = 0;
      aligner.reset();
      deframer.reset();
      frame_words = {};
      frame_index = 0;
      pattern_index = 0;
      bad_words = {};
    endfunction

    function void service(longint now);
      if (link_up && now - last_receive_edge > 300 * NANOSECOND) retrain(now);
      while (quarantine.size() > 0 && quarantine[0].release_time <= now) begin
        int tag = quarantine[0].tag;
        void'(quarantine.pop_front());
        if (table_entry[tag].state == TAG_QUARANTINED) begin
          table_entry[tag].state = TAG_FREE;
          free_tags.push_back(tag);
        end
      end
      if (now >= next_sweep) begin
        next_sweep = now + 500 * NANOSECOND;
        for (int t = 0; t < TAGS; t++)
          if (table_entry[t].state == TAG_LIVE && now >= table_entry[t].deadline) begin
            record(CLASS_TIMEOUT, tag_t'(t), table_entry[t].gen, now);
            table_entry[t].timed_out = 1;
            retire(tag_t'(t), 1, now);
          end
      end
    endfunction
  endclass

  typedef struct {
    int      port;
    fault_t  fault;
    tag_t    tag;
    gen_t    gen;
    int      detail;
    longint  at;
    bit      found;
  } fault_report_t;

  class selftest_observer extends link_observer;
    fault_report_t faults[$];
    longint requests[PORTS];
    longint delivered[PORTS];
    longint undelivered[PORTS];
    longint delivered_last[PORTS];
    longint link_events[PORTS];
    longint last_up[PORTS];
    bit     verbose;

    virtual function void request_received(int port, request_header_t header, logic [31:0] address,
                                           logic [31:0] payload[$], realtime at);
      requests[port]++;
    endfunction

    virtual function void completion_sent(int port, completion_header_t header, logic [31:0] payload[$],
                                          bit delivered_flag, realtime at);
      if (delivered_flag) delivered[port]++;
      else undelivered[port]++;
      if (delivered_flag && header.last) delivered_last[port]++;
    endfunction

    virtual function void fault_injected(int port, fault_t fault, tag_t tag, gen_t gen, int detail,
                                         realtime at, realtime request_at);
      fault_report_t item;
      item.port = port;
      item.fault = fault;
      item.tag = tag;
      item.gen = gen;
      item.detail = detail;
      item.at = longint'(at);
      faults.push_back(item);
    endfunction

    virtual function void link_event(int port, bit up, epoch_t epoch, realtime at);
      link_events[port]++;
      if (up) last_up[port] = longint'(at);
      if (verbose) $display("%t observer: port %0d link %s epoch %0d", at, port, up ? "up" : "down", epoch);
    endfunction
  endclass

  // passes every report to two observers
  class observer_pair extends link_observer;
    link_observer first;
    link_observer second;

    function new(link_observer first_observer, link_observer second_observer);
      first = first_observer;
      second = second_observer;
    endfunction

    virtual function void request_received(int port, request_header_t header, logic [31:0] address,
                                           logic [31:0] payload[$], realtime at);
      first.request_received(port, header, address, payload, at);
      second.request_received(port, header, address, payload, at);
    endfunction

    virtual function void completion_sent(int port, completion_header_t header, logic [31:0] payload[$],
                                          bit delivered, realtime at);
      first.completion_sent(port, header, payload, delivered, at);
      second.completion_sent(port, header, payload, delivered, at);
    endfunction

    virtual function void fault_injected(int port, fault_t fault, tag_t tag, gen_t gen, int detail,
                                         realtime at, realtime request_at);
      first.fault_injected(port, fault, tag, gen, detail, at, request_at);
      second.fault_injected(port, fault, tag, gen, detail, at, request_at);
    endfunction

    virtual function void request_lost(int port, request_header_t header, logic [31:0] address, realtime at);
      first.request_lost(port, header, address, at);
      second.request_lost(port, header, address, at);
    endfunction

    virtual function void link_event(int port, bit up, epoch_t epoch, realtime at);
      first.link_event(port, up, epoch, at);
      second.link_event(port, up, epoch, at);
    endfunction

    virtual function void fault_voided(int port, fault_t fault, tag_t tag, gen_t gen, realtime at);
      first.fault_voided(port, fault, tag, gen, at);
      second.fault_voided(port, fault, tag, gen, at);
    endfunction
  endclass

  // which tester record shows each fault
  function automatic bit shows(fault_t fault, record_class_t record_class);
    case (fault)
      FAULT_SAME_ID_REORDER:   return record_class == CLASS_ORDER;
      FAULT_DUPLICATE:         return record_class inside {CLASS_DUPLICATE, CLASS_LATE};
      FAULT_DROP, FAULT_LATE, FAULT_CRC_REQUEST_FRAME:
                               return record_class == CLASS_TIMEOUT;
      FAULT_BAD_STATUS:        return record_class == CLASS_BAD_STATUS;
      FAULT_DATA_CORRUPT:      return record_class == CLASS_MISCOMPARE;
      FAULT_SPLIT_GAP:         return record_class inside {CLASS_GAP_OVERRUN, CLASS_DUPLICATE};
      FAULT_UNEXPECTED_TAG:    return record_class inside {CLASS_UNEXPECTED_TAG, CLASS_DUPLICATE};
      default:                 return 0;
    endcase
  endfunction

  // detection score
  function automatic int score(selftest_observer observer, tester_engine tester, int port, longint window,
                               ref longint found_by_kind[FAULT_KINDS], ref longint injected_by_kind[FAULT_KINDS],
                               ref longint false_flags);
    int missed = 0;
    longint frame_faults = 0;
    longint clock_faults = 0;
    foreach (observer.faults[f]) begin
      fault_report_t x = observer.faults[f];
      bit found = 0;
      if (x.port != port) continue;
      injected_by_kind[int'(x.fault)]++;
      if (x.fault inside {FAULT_CRC_COMPLETION_FRAME, FAULT_HEADER_BIT}) begin
        frame_faults++;
        found = frame_faults <= tester.bad_crc + tester.bad_length;
      end else if (x.fault == FAULT_CLOCK_LOSS) begin
        clock_faults++;
        found = clock_faults <= tester.retrains;
      end else begin
        foreach (tester.records[r])
          if (!tester.records[r].claimed && tester.records[r].tag == x.tag && tester.records[r].gen == x.gen &&
              shows(x.fault, tester.records[r].record_class) && tester.records[r].at >= x.at - window) begin
            tester.records[r].claimed = 1;
            found = 1;
            break;
          end
      end
      observer.faults[f].found = found;
      if (found) found_by_kind[int'(x.fault)]++;
      else begin
        missed++;
        $display("miss: port %0d %s tag %0d gen %0d detail %0d at %0t", port, x.fault.name(), x.tag, x.gen,
                 x.detail, x.at);
      end
    end

    // secondary records follow a fault on the same tag, or a frame or clock fault shortly before
    foreach (tester.records[r]) begin
      tester_record_t e = tester.records[r];
      bit explained = e.claimed;
      foreach (observer.faults[f]) begin
        fault_report_t x = observer.faults[f];
        if (explained) break;
        if (x.port != port) continue;
        if (x.fault inside {FAULT_CRC_COMPLETION_FRAME, FAULT_HEADER_BIT, FAULT_CLOCK_LOSS})
          explained = e.at >= x.at && e.at <= x.at + window;
        else if (x.tag == e.tag)
          explained = e.at >= x.at - window && e.at <= x.at + 2 * window;
      end
      if (!explained) begin
        false_flags++;
        $display("unexplained record: port %0d %s tag %0d gen %0d at %0t", port, e.record_class.name(), e.tag,
                 e.gen, e.at);
      end
    end
    return missed;
  endfunction

endpackage
