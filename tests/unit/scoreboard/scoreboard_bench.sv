`timescale 1ps/1ps

module scoreboard_bench;
  import serenje_pkg::*;
  import tb_pkg::*;

  localparam realtime CORE_PERIOD = 13333.333;
  localparam int      GUARD = 48;

  logic clock = 1'b0;
  always #(CORE_PERIOD / 2) clock = !clock;

  // scoreboard ports
  logic        reset = 1'b1;
  time_t       now = '0;
  logic [31:0] completion_data = '0;
  logic        completion_valid = 1'b0;
  logic        completion_first = 1'b0;
  logic        completion_last = 1'b0;
  logic        malformed_pulse = 1'b0;
  epoch_t      epoch = 4'd1;
  logic        link_up = 1'b0;
  logic        link_down_pulse = 1'b0;
  logic        offer_valid;
  tag_t        offer_tag;
  gen_t        offer_gen;
  logic        issue_valid = 1'b0;
  logic        issue_ready;
  op_t         issue_op = OP_READ;
  id_t         issue_id = '0;
  logic [3:0]  issue_length = '0;
  logic [31:0] issue_address = '0;
  logic [31:0] issue_seed = '0;
  logic [1:0]  issue_repair_attempt = '0;
  logic [1:0]  issue_repair_cuts = '0;
  logic        retire_valid;
  op_t         retire_op;
  logic [31:0] retire_address;
  logic [3:0]  retire_length;
  logic        retire_error;
  logic        retire_retrain;
  logic        retire_exhausted;
  logic        repair_valid;
  logic        repair_ready = 1'b0;
  id_t         repair_id;
  logic [31:0] repair_address;
  logic [3:0]  repair_length;
  logic [31:0] repair_seed;
  logic [1:0]  repair_attempt;
  logic [1:0]  repair_cuts;
  logic        repair_failed;
  logic [1:0]  event_valid;
  judge_event_t events [2];
  logic        done_valid;
  id_t         done_id;
  op_t         done_op;
  logic [31:0] done_latency;
  logic [8:0]  outstanding_limit = 9'd128;
  logic [31:0] timeout = 32'd1500;
  logic [31:0] quarantine = 32'd3000;
  logic        table_ready;
  logic [8:0]  live_count;
  logic [31:0] issued;
  logic [31:0] completed;

  scoreboard dut (.*);

  always @(posedge clock) now <= reset ? '0 : now + 1'b1;

  // reference, fed in core cycles
  judge_config    settings;
  judge_reference reference;
  log_record_t    card_records[$];
  port_counters   card;
  longint         retirements;
  longint         error_retirements;
  int             errors;
  string          mode;
  string          case_path;
  int             seed;

  function automatic realtime at(longint cycle);
    return (real'(cycle) + 0.5) * CORE_PERIOD;
  endfunction

  function automatic longint cycle_now();
    return longint'(now);
  endfunction

  // The engine stops on retire_exhausted alone, so it must flag an error retirement of a write, and each
  // flag must be followed by one REPAIR_FAILED record, with detail_b 4 when a retrain cut the repairs short.
  int exhausted_flags;
  int exhausted_by_cuts;

  always @(posedge clock)
    if (!reset && retire_exhausted) begin
      exhausted_flags++;
      if (retire_retrain) exhausted_by_cuts++;
      if (!(retire_valid && retire_error && retire_op == OP_WRITE)) begin
        $display("ERROR %0d: retire_exhausted without an error retirement of a write", now);
        errors++;
      end
    end

  // events and statistics as the card gives them
  always @(posedge clock) if (!reset) begin
    for (int k = 0; k < 2; k++)
      if (event_valid[k]) begin
        log_record_t record;
        record = '0;
        record.record_class = events[k].record_class;
        record.primary = events[k].primary;
        record.op = events[k].op;
        record.tag = events[k].tag;
        record.gen = events[k].gen;
        record.id = events[k].id;
        record.epoch = events[k].epoch;
        record.offset = events[k].offset;
        record.time_stamp = events[k].time_stamp;
        record.detail_a = events[k].detail_a;
        record.detail_b = events[k].detail_b;
        card_records.push_back(record);
        card.class_count[events[k].record_class]++;
      end
    if (done_valid) begin
      int d = int'(done_op);
      card.completed++;
      card.latency_count[done_id][d]++;
      card.latency_sum[done_id][d] += done_latency;
      if (card.latency_count[done_id][d] == 1 || done_latency < card.latency_min[done_id][d])
        card.latency_min[done_id][d] = done_latency;
      if (done_latency > card.latency_max[done_id][d]) card.latency_max[done_id][d] = done_latency;
    end
    if (retire_valid) begin
      retirements++;
      if (retire_error) error_retirements++;
    end
  end

  // requests the bench has issued, by tag
  typedef struct {
    bit          live;
    gen_t        gen;
    epoch_t      epoch;
    op_t         op;
    id_t         id;
    logic [3:0]  length;
    logic [31:0] address;
    logic [31:0] seed;
    longint      issue_cycle;
  } request_t;
  request_t requests[TAGS];
  tag_t     issue_order[$];
  int       issues_of_tag[TAGS];

  // completion pieces waiting for their cycle
  typedef struct {
    longint             due;
    completion_header_t header;
    logic [31:0]        payload[$];
  } piece_t;
  piece_t pending[$];

  function automatic logic [31:0] memory_word(logic [31:0] address);
    return reference.memory_word(0, address);
  endfunction

  function automatic void add_piece(longint due, completion_header_t header, logic [31:0] payload[$]);
    piece_t piece;
    int position = pending.size();
    piece.due = due;
    piece.header = header;
    piece.payload = payload;
    while (position > 0 && pending[position - 1].due > due) position--;
    pending.insert(position, piece);
  endfunction

  function automatic completion_header_t piece_header(tag_t tag, int offset, int words, bit last);
    completion_header_t header = '0;
    header.message = MESSAGE_COMPLETION;
    header.op = requests[tag].op;
    header.length = requests[tag].op == OP_WRITE ? 4'h0 : 4'(words - 1);
    header.offset = 4'(offset);
    header.last = last;
    header.status = STATUS_OKAY;
    header.gen = requests[tag].gen;
    header.epoch = requests[tag].epoch;
    header.tag = tag;
    return header;
  endfunction

  function automatic void piece_payload(tag_t tag, int offset, int words, ref logic [31:0] payload[$]);
    payload = {};
    if (requests[tag].op == OP_READ)
      for (int i = 0; i < words; i++) payload.push_back(memory_word(requests[tag].address + 32'(offset + i)));
  endfunction

  bit issue_busy;
  int repair_drops;

  // issue one request on the offered tag, holding the handshake until it is taken
  task automatic issue(op_t op, id_t id, int length, logic [31:0] address, logic [31:0] seed_value,
                       int attempt, output tag_t tag);
    while (issue_busy) @(posedge clock);
    issue_busy = 1'b1;
    while (!(offer_valid && table_ready)) @(posedge clock);
    @(negedge clock);
    issue_valid = 1'b1;
    issue_op = op;
    issue_id = id;
    issue_length = 4'(length);
    issue_address = address;
    issue_seed = seed_value;
    issue_repair_attempt = 2'(attempt);
    do @(posedge clock); while (!issue_ready);
    tag = issue_taken();
    @(negedge clock);
    issue_valid = 1'b0;
    issue_busy = 1'b0;
  endtask

  // the request just taken, from the handshake signals that only the holder of issue_busy drives
  function automatic tag_t issue_taken();
    request_header_t header;
    logic [31:0] payload[$];
    tag_t tag = offer_tag;
    header = '0;
    header.message = MESSAGE_REQUEST;
    header.op = issue_op;
    header.length = issue_length;
    header.id = issue_id;
    header.gen = offer_gen;
    header.epoch = epoch;
    header.tag = offer_tag;
    requests[tag] = '{live: 1, gen: offer_gen, epoch: epoch, op: issue_op, id: issue_id, length: issue_length,
                      address: issue_address, seed: issue_seed, issue_cycle: cycle_now()};
    if (issue_op == OP_WRITE)
      for (int i = 0; i <= int'(issue_length); i++)
        payload.push_back(payload_word(issue_seed, issue_address + 32'(i)));
    reference.request_received(0, header, issue_address, payload, at(cycle_now()));
    issue_order.push_back(tag);
    issues_of_tag[tag]++;
    return tag;
  endfunction

  int frame_gap = -1;
  int repair_delay = 40;

  // completion stream: frames of up to eight messages, one word a cycle, then the frame's idle link time
  initial begin
    int messages, words;
    piece_t piece;
    logic [31:0] header_word;
    forever begin
      messages = 0;
      words = 0;
      @(negedge clock);
      while (pending.size() > 0 && pending[0].due <= cycle_now() && messages < MAX_MESSAGES && link_up &&
             table_ready && words + pending[0].payload.size() <= MAX_PAYLOAD_WORDS) begin
        piece = pending.pop_front();
        header_word = piece.header;
        reference.completion_sent(0, piece.header, piece.payload, 1, at(cycle_now()));
        completion_valid = 1'b1;
        completion_first = 1'b1;
        completion_last = piece.payload.size() == 0;
        completion_data = header_word;
        @(negedge clock);
        for (int i = 0; i < piece.payload.size(); i++) begin
          completion_first = 1'b0;
          completion_last = i == piece.payload.size() - 1;
          completion_data = piece.payload[i];
          @(negedge clock);
        end
        completion_valid = 1'b0;
        completion_first = 1'b0;
        completion_last = 1'b0;
        messages++;
        words += piece.payload.size();
      end
      completion_valid = 1'b0;

      // the link carries 50 M words/s against 75 M cycles/s, and a model case sets its own frame gap instead
      if (messages > 0) begin
        if (frame_gap >= 0) repeat (frame_gap) @(negedge clock);
        else repeat ((3 + 2 * (messages + words)) * 3 / 4 - messages - words) @(negedge clock);
      end
    end
  end

  // the engine's side of repairs: same write, fresh tag, ahead of everything else
  // the handshake is written out here, because the issue task may be running for another process
  initial begin
    tag_t tag;
    id_t id;
    logic [31:0] address, seed_value;
    logic [3:0] length;
    int attempt;
    int cuts;
    forever begin
      @(posedge clock);
      if (repair_valid) begin
        id = repair_id;
        address = repair_address;
        length = repair_length;
        seed_value = repair_seed;
        attempt = int'(repair_attempt);
        cuts = int'(repair_cuts);
        @(negedge clock);
        repair_ready = 1'b1;
        @(negedge clock);
        repair_ready = 1'b0;
        while (issue_busy) @(posedge clock);
        issue_busy = 1'b1;
        while (!(offer_valid && table_ready)) @(posedge clock);
        @(negedge clock);
        issue_valid = 1'b1;
        issue_op = OP_WRITE;
        issue_id = id;
        issue_length = length;
        issue_address = address;
        issue_seed = seed_value;
        issue_repair_attempt = 2'(attempt);
        issue_repair_cuts = 2'(cuts);
        do @(posedge clock); while (!issue_ready);
        tag = issue_taken();
        @(negedge clock);
        issue_valid = 1'b0;
        issue_repair_cuts = '0;
        issue_busy = 1'b0;
        // answered after the same delay as the script's requests, so that same-ID order holds
        if (repair_drops > 0) repair_drops--;
        else plan_clean(tag, cycle_now() + repair_delay);
      end
    end
  end

  // a clean completion plan for one request, due at or after a cycle
  function automatic void plan_clean(tag_t tag, longint due);
    int words = int'(requests[tag].length) + 1;
    int offset = 0;
    longint deadline = requests[tag].issue_cycle + longint'(timeout);
    if (due > deadline - GUARD) due = deadline - GUARD;
    if (requests[tag].op == OP_WRITE) words = 1;
    while (offset < words) begin
      int size = (requests[tag].op == OP_READ && $urandom_range(1, 3) == 1) ? $urandom_range(1, words - offset)
                                                                              : words - offset;
      logic [31:0] payload[$];
      piece_payload(tag, offset, size, payload);
      add_piece(due, piece_header(tag, offset, size, offset + size == words), payload);
      offset += size;
      due += $urandom_range(0, 3);
    end
  endfunction

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clock);
  endtask

  task automatic start(int limit, int timeout_cycles, int quarantine_cycles);
    outstanding_limit = 9'(limit);
    timeout = 32'(timeout_cycles);
    quarantine = 32'(quarantine_cycles);
    settings.timeout = timeout_cycles;
    settings.quarantine = quarantine_cycles;
    reset = 1'b1;
    wait_cycles(4);
    @(negedge clock);
    reset = 1'b0;
    reference.core_reset(at(0));
    wait (table_ready);
    @(negedge clock);
    link_up = 1'b1;
    reference.link_event(0, 1, epoch, at(cycle_now()));
  endtask

  task automatic retrain();
    @(negedge clock);
    link_down_pulse = 1'b1;
    link_up = 1'b0;
    reference.link_event(0, 0, epoch, at(cycle_now()));
    @(negedge clock);
    link_down_pulse = 1'b0;

    // a real retrain takes tens of microseconds, far longer than the flush
    wait_cycles(400);
    wait (table_ready);
    @(negedge clock);
    epoch = epoch + 1'b1;
    link_up = 1'b1;
    reference.link_event(0, 1, epoch, at(cycle_now()));
  endtask

  // random traffic with the fabric's faults, one header per cycle in bursts
  task automatic random_run(int count);
    int issued_requests = 0;
    longint last_due[IDS][2];
    foreach (last_due[i, d]) last_due[i][d] = 0;
    start(128, 1500, 3000);
    while (issued_requests < count) begin
      tag_t tag;
      op_t op = ($urandom_range(0, 9) < 7) ? OP_READ : OP_WRITE;
      id_t id = id_t'($urandom_range(0, 15));
      int length = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 15) : 0;
      logic [31:0] address;
      logic [31:0] seed_value;
      longint due;
      int d = int'(op);
      int fault = $urandom_range(0, 999);

      // reads of untouched memory, writes elsewhere, never crossing a 64-byte block
      if (op == OP_READ) begin
        address = 32'h0010_0000 + 32'($urandom_range(0, 4095)) * 16 + 32'($urandom_range(0, 15 - length));
        seed_value = 32'h0;
      end else begin
        address = 32'h0080_0000 + 32'($urandom_range(0, 4095)) * 16 + 32'($urandom_range(0, 15 - length));
        seed_value = $urandom;
      end
      if (!link_up) wait (link_up);
      issue(op, id, length, address, seed_value, 0, tag);
      issued_requests++;

      // same-id order per direction, with the odd deliberate swap
      due = cycle_now() + $urandom_range(20, 400);
      if (due <= last_due[id][d] && fault >= 9) due = last_due[id][d] + 1;
      last_due[id][d] = due;

      if (fault == 0) begin
        // dropped
      end else if (fault == 1) begin
        plan_late(tag);
      end else if (fault == 2) begin
        plan_clean(tag, due);
        plan_duplicate(tag, due + $urandom_range(50, 400));
      end else if (fault == 3 && op == OP_READ) begin
        plan_corrupt(tag, due);
      end else if (fault == 4) begin
        plan_bad_status(tag, due);
      end else if (fault == 5 && op == OP_READ && length > 0) begin
        plan_gap(tag, due);
      end else if (fault >= 6 && fault <= 8) begin
        plan_odd_piece(tag, due, fault);
        plan_clean(tag, due + 2);
      end else begin
        plan_clean(tag, due);
      end
      if ($urandom_range(0, 3999) == 0) retrain();
      if ($urandom_range(0, 3) == 0) wait_cycles($urandom_range(0, 3));
    end
    wait_cycles(int'(timeout) + 2 * 2048 + int'(quarantine));
    reference.finish(at(cycle_now()));
  endtask

  // a wrong op, a wrong last flag or another generation, ahead of the real completion
  function automatic void plan_odd_piece(tag_t tag, longint due, int kind);
    int words = requests[tag].op == OP_WRITE ? 1 : int'(requests[tag].length) + 1;
    logic [31:0] payload[$];
    completion_header_t header = piece_header(tag, 0, words, 1);
    longint deadline = requests[tag].issue_cycle + longint'(timeout);
    if (due > deadline - GUARD) due = deadline - GUARD;
    piece_payload(tag, 0, words, payload);
    case (kind)
      6: begin
        header.op = requests[tag].op == OP_READ ? OP_WRITE : OP_READ;
        header.length = 4'h0;
        payload = {};
      end
      7: header.gen = header.gen + 1'b1;
      default: header.epoch = header.epoch - 1'b1;
    endcase
    add_piece(due, header, payload);
  endfunction

  function automatic void plan_late(tag_t tag);
    longint deadline = requests[tag].issue_cycle + longint'(timeout);
    int words = requests[tag].op == OP_WRITE ? 1 : int'(requests[tag].length) + 1;
    logic [31:0] payload[$];
    piece_payload(tag, 0, words, payload);
    add_piece(deadline + GUARD + $urandom_range(0, 1500), piece_header(tag, 0, words, 1), payload);
  endfunction

  function automatic void plan_duplicate(tag_t tag, longint due);
    int words = requests[tag].op == OP_WRITE ? 1 : int'(requests[tag].length) + 1;
    logic [31:0] payload[$];
    piece_payload(tag, 0, words, payload);
    add_piece(due, piece_header(tag, 0, words, 1), payload);
  endfunction

  function automatic void plan_corrupt(tag_t tag, longint due);
    int words = int'(requests[tag].length) + 1;
    logic [31:0] payload[$];
    longint deadline = requests[tag].issue_cycle + longint'(timeout);
    if (due > deadline - GUARD) due = deadline - GUARD;
    piece_payload(tag, 0, words, payload);
    payload[$urandom_range(0, words - 1)][$urandom_range(0, 31)] ^= 1'b1;
    add_piece(due, piece_header(tag, 0, words, 1), payload);
  endfunction

  function automatic void plan_bad_status(tag_t tag, longint due);
    int words = requests[tag].op == OP_WRITE ? 1 : int'(requests[tag].length) + 1;
    logic [31:0] payload[$];
    completion_header_t header = piece_header(tag, 0, words, 1);
    longint deadline = requests[tag].issue_cycle + longint'(timeout);
    if (due > deadline - GUARD) due = deadline - GUARD;
    header.status = STATUS_SLVERR;
    piece_payload(tag, 0, words, payload);
    add_piece(due, header, payload);
  endfunction

  function automatic void plan_gap(tag_t tag, longint due);
    int words = int'(requests[tag].length) + 1;
    logic [31:0] payload[$];
    longint deadline = requests[tag].issue_cycle + longint'(timeout);
    if (due > deadline - GUARD) due = deadline - GUARD;
    piece_payload(tag, 1, words - 1, payload);
    add_piece(due, piece_header(tag, 1, words - 1, 1), payload);
  endfunction

  // directed cases: one step a line
  //   config limit=N timeout=N quarantine=N
  //   issue NAME read|write id=N length=N address=N seed=N
  //   complete NAME [offset=N] [words=N] [last=0|1] [gen=N] [epoch=N] [status=N] [op=read|write] [corrupt=1]
  //   unexpected tag=N gen=N
  //   wait N | deadline NAME N | retrain | drop_repairs N | expect CLASS N [primary=0|1]
  //   advance N (N clean one-word reads, which move the free list on by N tags)
  typedef struct {
    string        name;
    tag_t         tag;
  } named_t;
  named_t names[$];
  int     expected_counts[string];
  int     expected_primary[string];

  function automatic int field(string text, string key, int fallback);
    int position;
    string rest;
    for (position = 0; position + key.len() < text.len(); position++)
      if (text.substr(position, position + key.len()) == {key, "="}) begin
        int value;
        rest = text.substr(position + key.len() + 1, text.len() - 1);
        if (rest.len() > 1 && rest.substr(0, 1) == "0x") void'($sscanf(rest, "0x%h", value));
        else void'($sscanf(rest, "%d", value));
        return value;
      end
    return fallback;
  endfunction

  function automatic tag_t tag_of(string name);
    foreach (names[i]) if (names[i].name == name) return names[i].tag;
    $display("ERROR unknown request name %s", name);
    errors++;
    return '0;
  endfunction

  task automatic run_case(string path);
    int file;
    string line, word, name, second;
    bit started;
    tag_t tag;
    named_t entry;
    int words_total, offset, words;
    completion_header_t header;
    logic [31:0] payload[$];
    longint target;

    file = $fopen(path, "r");
    started = 0;
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file)) begin
      word = "";
      name = "";
      second = "";
      void'($sscanf(line, "%s %s %s", word, name, second));
      if (word == "" || word.substr(0, 0) == "#") continue;
      if (word == "config") begin
        start(field(line, "limit", 128), field(line, "timeout", 1500), field(line, "quarantine", 3000));
        started = 1;
        continue;
      end
      if (!started) begin
        start(128, 1500, 3000);
        started = 1;
      end
      case (word)
        "issue": begin
          issue(second == "write" ? OP_WRITE : OP_READ, id_t'(field(line, "id", 0)), field(line, "length", 0),
                32'(field(line, "address", 0)), 32'(field(line, "seed", 0)), 0, tag);
          entry.name = name;
          entry.tag = tag;
          names.push_back(entry);
        end
        "complete": begin
          tag = tag_of(name);
          words_total = requests[tag].op == OP_WRITE ? 1 : int'(requests[tag].length) + 1;
          offset = field(line, "offset", 0);
          words = field(line, "words", words_total - offset);
          header = piece_header(tag, offset, words, field(line, "last", offset + words == words_total));
          payload = {};
          if (requests[tag].op == OP_READ) piece_payload(tag, offset, words, payload);
          header.gen = gen_t'(field(line, "gen", int'(header.gen)));
          header.epoch = epoch_t'(field(line, "epoch", int'(header.epoch)));
          header.status = status_t'(field(line, "status", 0));
          if (field(line, "corrupt", 0) != 0 && payload.size() > 0) payload[0] ^= 32'h1;
          if (field(line, "op", -1) >= 0) header.op = op_t'(field(line, "op", 0));
          send_now(header, payload);
        end
        "unexpected": begin
          header = '0;
          header.message = MESSAGE_COMPLETION;
          header.last = 1'b1;
          header.tag = tag_t'(field(line, "tag", 0));
          header.gen = gen_t'(field(line, "gen", 0));
          header.epoch = epoch;
          payload = {32'h0};
          send_now(header, payload);
        end
        "wait": wait_cycles(name.atoi());
        "deadline": begin
          tag = tag_of(name);
          target = requests[tag].issue_cycle + longint'(timeout) + longint'(second.atoi());
          while (cycle_now() < target) @(posedge clock);
        end
        "retrain": retrain();
        "advance":
          for (int i = 0; i < name.atoi(); i++) begin
            issue(OP_READ, '0, 0, 32'h0010_0000, 32'h0, 0, tag);
            piece_payload(tag, 0, 1, payload);
            send_now(piece_header(tag, 0, 1, 1), payload);
          end
        "drop_repairs": repair_drops = name.atoi();
        "expect": begin
          expected_counts[name] = second.atoi();
          expected_primary[name] = field(line, "primary", -1);
        end
        default: begin
          $display("ERROR %s: unknown step '%s'", path, word);
          errors++;
        end
      endcase
    end
    $fclose(file);
    wait_cycles(int'(timeout) + 2 * 2048);
    reference.finish(at(cycle_now()));
  endtask

  task automatic send_now(completion_header_t header, logic [31:0] payload[$]);
    add_piece(cycle_now(), header, payload);
    while (pending.size() > 0) @(posedge clock);
    wait_cycles(2);
  endtask

  // counterexample cases of the protocol models: timed events per line, with ranges such as R0..R599
  typedef struct {
    longint at;
    string  line;
  } timed_t;

  typedef struct {
    bit     issued;
    tag_t   tag;
    gen_t   gen;
    longint issue_cycle;
    request_t request;
    int     issues_of_tag;
    int     reuses_at_copy;
    bit     dropped;
    completion_header_t copy;
    logic [31:0] copy_payload[$];
  } model_request_t;

  model_request_t model_requests[string];
  bit             offer_history[longint];
  longint         repairs_seen[string];
  int             model_errors;

  function automatic string value_of(string line, string key);
    string token;
    int position = 0;
    while (position < line.len()) begin
      int finish = position;
      while (finish < line.len() && line[finish] != " " && line[finish] != "\n") finish++;
      token = line.substr(position, finish - 1);
      if (token.len() > key.len() && token.substr(0, key.len()) == {key, "="})
        return token.substr(key.len() + 1, token.len() - 1);
      position = finish + 1;
    end
    return "";
  endfunction

  function automatic longint number_of(string text, longint fallback);
    longint value;
    if (text == "") return fallback;
    if (text.len() > 2 && text.substr(0, 1) == "0x") begin
      void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
      return value;
    end
    void'($sscanf(text, "%d", value));
    return value;
  endfunction

  // "R0..R599" or "A,B" or "A"
  function automatic void names_of(string text, ref string names[$]);
    int split;
    names = {};
    if (text == "") return;
    for (split = 0; split + 1 < text.len(); split++) if (text.substr(split, split + 1) == "..") break;
    if (split + 1 < text.len()) begin
      string prefix, first, last;
      int low, high, digits;
      first = text.substr(0, split - 1);
      last = text.substr(split + 2, text.len() - 1);
      for (digits = first.len(); digits > 0 && first[digits - 1] >= "0" && first[digits - 1] <= "9"; digits--);
      prefix = first.substr(0, digits - 1);
      low = first.substr(digits, first.len() - 1).atoi();
      high = last.substr(digits, last.len() - 1).atoi();
      for (int n = low; n <= high; n++) names.push_back($sformatf("%s%0d", prefix, n));
      return;
    end
    split = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text[i] == ",") begin
        names.push_back(text.substr(split, i - 1));
        split = i + 1;
      end
  endfunction

  // "1..15" cycles through its values
  function automatic int range_value(string text, int n);
    int split;
    for (split = 0; split + 1 < text.len(); split++)
      if (text.substr(split, split + 1) == "..") begin
        int low = text.substr(0, split - 1).atoi();
        int high = text.substr(split + 2, text.len() - 1).atoi();
        return low + n % (high - low + 1);
      end
    return int'(number_of(text, 0));
  endfunction

  task automatic model_issue(string line, string name, int n);
    tag_t tag;
    op_t op = value_of(line, "op") == "write" ? OP_WRITE : OP_READ;
    string address_text = value_of(line, "address");
    logic [31:0] address;
    logic [31:0] seed_value = 32'(number_of(value_of(line, "seed"), 0));
    int length = int'(number_of(value_of(line, "length"), 0));
    int plus;
    for (plus = 0; plus < address_text.len(); plus++) if (address_text[plus] == "+") break;
    address = 32'(number_of(address_text.substr(0, plus - 1), 0));
    if (plus < address_text.len()) address += 32'(n);

    // the soc's memory holds the data of the read's seed
    if (op == OP_READ)
      for (int i = 0; i <= length; i++) reference.memory[0][address + 32'(i)] = payload_word(seed_value, address + 32'(i));

    // fillers move the free list on until the named tag comes round
    if (value_of(line, "same_tag_as") != "") begin
      tag_t wanted = model_requests[value_of(line, "same_tag_as")].tag;
      while (!(offer_valid && offer_tag == wanted)) begin
        tag_t filler;
        issue(OP_READ, 4'hF, 0, 32'h0030_0000, 32'h0, 0, filler);
        plan_clean(filler, cycle_now() + 20);
        wait_cycles(2);
      end
    end
    issue(op, id_t'(range_value(value_of(line, "id"), n)), length, address, seed_value, 0, tag);
    model_requests[name].issued = 1;
    model_requests[name].tag = tag;
    model_requests[name].gen = requests[tag].gen;
    model_requests[name].issue_cycle = cycle_now();
    model_requests[name].request = requests[tag];
    model_requests[name].issues_of_tag = issues_of_tag[tag];
    if (value_of(line, "answered_after") != "" && !model_requests[name].dropped)
      plan_clean(tag, cycle_now() + number_of(value_of(line, "answered_after"), 40));
  endtask

  function automatic void model_piece(string line, string name);
    tag_t tag = model_requests[name].tag;
    int offset = int'(number_of(value_of(line, "offset"), 0));
    int words = int'(number_of(value_of(line, "words"), 1));
    string status = value_of(line, "status");
    completion_header_t header;
    logic [31:0] payload[$];
    request_t request = model_requests[name].request;
    if (model_requests[name].dropped || !model_requests[name].issued) return;

    // the tag may have been issued again since, so the piece is built from this request alone
    header = '0;
    header.message = MESSAGE_COMPLETION;
    header.op = request.op;
    header.length = request.op == OP_WRITE ? 4'h0 : 4'((words == 0 ? 1 : words) - 1);
    header.offset = 4'(offset);
    header.last = number_of(value_of(line, "last"), 1) != 0;
    header.status = STATUS_OKAY;
    header.gen = request.gen;
    header.epoch = request.epoch;
    header.tag = tag;
    if (request.op == OP_READ)
      for (int i = 0; i < words; i++) payload.push_back(memory_word(request.address + 32'(offset + i)));
    if (status == "slverr") header.status = STATUS_SLVERR;
    if (status == "decerr") header.status = STATUS_DECERR;
    if (value_of(line, "corrupt_word") != "") begin
      int word = int'(number_of(value_of(line, "corrupt_word"), 0));
      payload[word] = payload[word] ^ 32'h1;
    end
    model_requests[name].copy = header;
    model_requests[name].copy_payload = payload;
    add_piece(cycle_now(), header, payload);
  endfunction

  task automatic run_model_case(string path);
    int file = $fopen(path, "r");
    string line, names[$];
    timed_t events[$];
    longint start_cycle;
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      errors++;
      return;
    end
    while ($fgets(line, file)) begin
      timed_t item;
      if (line.len() < 2 || line[0] == "#") continue;
      if (line.substr(0, 5) == "config") begin
        start(int'(number_of(value_of(line, "outstanding_limit"), 128)), int'(number_of(value_of(line, "timeout"), 1500)),
              int'(number_of(value_of(line, "quarantine"), 3000)));
        continue;
      end
      if (line.substr(0, 3) == "drop") begin
        names_of(value_of(line, "request"), names);
        foreach (names[i]) model_requests[names[i]].dropped = 1;
        continue;
      end
      if (line.substr(0, 5) == "expect") begin
        item.at = -1;
        item.line = line;
        events.push_back(item);
        continue;
      end
      item.at = number_of(value_of(line, "at"), 0);
      item.line = line;
      events.push_back(item);
    end
    $fclose(file);
    events.sort(x) with (x.at);
    start_cycle = cycle_now();
    frame_gap = 0;
    foreach (events[e]) begin
      if (value_of(events[e].line, "frame_gap") != "") frame_gap = int'(number_of(value_of(events[e].line, "frame_gap"), 0));
      if (value_of(events[e].line, "after_issue") != "")
        repair_delay = int'(number_of(value_of(events[e].line, "after_issue"), 40));
      if (value_of(events[e].line, "answered_after") != "")
        repair_delay = int'(number_of(value_of(events[e].line, "answered_after"), 40));
    end

    // offers are sampled for the expectations on offer_valid
    fork
      forever begin
        @(posedge clock);
        offer_history[cycle_now() - start_cycle] = offer_valid;
        if (repair_valid && repair_ready)
          foreach (model_requests[k])
            if (requests[model_requests[k].tag].address == repair_address)
              repairs_seen[k] = repair_attempt;
      end
    join_none

    foreach (events[e]) begin
      string event_name = value_of(events[e].line, "event");
      if (events[e].at < 0) continue;
      while (cycle_now() - start_cycle < events[e].at) @(posedge clock);
      names_of(value_of(events[e].line, "request"), names);
      case (event_name)
        // runs of requests and pieces, and an issue that waits for the link, go on beside later events
        "issue", "issue_wait", "piece": begin
          running_events++;

          // a task called from two processes at once shares its locals between them in this simulator, so each
          // run is written out in its own fork block with copies taken at the fork
          fork
            automatic string  run_line = events[e].line;
            automatic string  run_event = event_name;
            automatic string  run_names[$] = names;
            automatic longint run_at = events[e].at;
            automatic longint every = number_of(value_of(events[e].line, "every"), 0);
            automatic longint after = number_of(value_of(events[e].line, "after_issue"), -1);
            begin
              for (int n = 0; n < run_names.size(); n++) begin
                if (run_event == "piece") begin
                  while (!model_requests[run_names[n]].issued) @(posedge clock);
                  if (after >= 0)
                    while (cycle_now() < model_requests[run_names[n]].issue_cycle + after) @(posedge clock);
                  model_piece(run_line, run_names[n]);
                end else begin
                  if (every > 0) while (cycle_now() - start_cycle < run_at + every * n) @(posedge clock);
                  model_issue(run_line, run_names[n], n);
                end
              end
              running_events--;
            end
          join_none
          if (names.size() == 1 && event_name != "issue_wait") wait (running_events == 0);
        end
        "soc_hold_copy", "soc_hold": ;
        "piece_copy": foreach (names[i]) begin
          model_requests[names[i]].reuses_at_copy = issues_of_tag[model_requests[names[i]].tag] -
                                                    model_requests[names[i]].issues_of_tag;
          add_piece(cycle_now(), model_requests[names[i]].copy, model_requests[names[i]].copy_payload);
        end
        "link_down": begin
          @(negedge clock);
          link_down_pulse = 1'b1;
          link_up = 1'b0;
          reference.link_event(0, 0, epoch, at(cycle_now()));
          @(negedge clock);
          link_down_pulse = 1'b0;
        end
        "link_up": begin
          wait (table_ready);
          @(negedge clock);
          epoch = epoch + 1'b1;
          link_up = 1'b1;
          reference.link_event(0, 1, epoch, at(cycle_now()));
        end
        default: begin
          $display("ERROR %s: event %s belongs to the link and is not run by this bench", path, event_name);
          errors++;
          return;
        end
      endcase
    end
    while (running_events > 0) @(posedge clock);
    wait_cycles(int'(timeout) + 2 * 2048 + int'(quarantine));
    reference.finish(at(cycle_now()));

    foreach (events[e]) if (events[e].at < 0) model_expect(path, events[e].line, start_cycle);
  endtask

  int running_events;

  // reads that find their tag in both older forwarded writes, D and E
  int double_forwards;

  always @(posedge clock) if (dut.newer_e_b && dut.newer_f_b) double_forwards++;

  task automatic model_expect(string path, string line, longint start_cycle);
    string class_name = value_of(line, "class");
    string names[$];
    int found = 0;
    names_of(value_of(line, "request"), names);
    if (value_of(line, "double_forwards") != "") begin
      if (double_forwards < number_of(value_of(line, "double_forwards"), 1)) begin
        $display("ERROR %s: %0d reads found their tag in both older forwarded writes, at least %s expected", path,
                 double_forwards, value_of(line, "double_forwards"));
        errors++;
      end
      return;
    end
    if (value_of(line, "offer_valid") != "") begin
      longint from = number_of(value_of(line, "from"), 0);
      longint up_to = number_of(value_of(line, "until"), 0);
      // the bench drives the link a cycle after the event's own cycle
      for (longint c = from + 2; c < up_to; c++)
        if (offer_history.exists(c) && offer_history[c] != number_of(value_of(line, "offer_valid"), 0)) found++;
      if (found > 0) begin
        $display("ERROR %s: offer_valid differs in %0d cycles of %0d..%0d", path, found, from, up_to);
        errors++;
      end
      return;
    end
    if (value_of(line, "repair") != "" || line.substr(0, 13) == "expect port=0 " && value_of(line, "attempt") != "") begin
      foreach (names[i])
        if (!repairs_seen.exists(names[i]) || repairs_seen[names[i]] != number_of(value_of(line, "attempt"), 1)) begin
          $display("ERROR %s: no repair attempt %s of %s", path, value_of(line, "attempt"), names[i]);
          errors++;
        end
      return;
    end
    if (value_of(line, "tag_reuses_of") != "") begin
      string name = value_of(line, "tag_reuses_of");
      int reuses = model_requests[name].reuses_at_copy;
      $display("%s: tag of %s reused %0d times before its copy", path, name, reuses);
      if (reuses > number_of(value_of(line, "at_most"), 0)) begin
        $display("ERROR %s: tag of %s reused %0d times, at most %s allowed", path, name, reuses,
                 value_of(line, "at_most"));
        errors++;
      end
      return;
    end
    if (class_name == "") begin
      $display("ERROR %s: '%s' needs the link and is not checked by this bench", path, line.substr(0, line.len() - 2));
      errors++;
      return;
    end
    foreach (card_records[r]) begin
      log_record_t record;
      bit match, named;
      record_class_t record_class;
      record = card_records[r];
      record_class = record.record_class;
      match = {"CLASS_", class_name} == record_class.name();
      if (names.size() > 0) begin
        named = 0;
        foreach (names[i])
          if (model_requests[names[i]].tag == record.tag && model_requests[names[i]].gen == record.gen) named = 1;
        match &= named;
      end
      if (value_of(line, "primary") != "") match &= record.primary == (number_of(value_of(line, "primary"), 1) != 0);
      if (value_of(line, "offset") != "") match &= record.offset == 4'(number_of(value_of(line, "offset"), 0));
      if (value_of(line, "time") == "deadline" && match && names.size() == 1)
        match &= longint'(record.time_stamp) == model_requests[names[0]].issue_cycle + longint'(timeout) ||
                 longint'(record.time_stamp) == model_requests[names[0]].issue_cycle + longint'(timeout) - 1;
      if (match) found++;
    end
    if (value_of(line, "count") != "" ? found != number_of(value_of(line, "count"), 0) : found == 0) begin
      $display("ERROR %s: %0d records for '%s'", path, found, line.substr(0, line.len() - 2));
      errors++;
    end
  endtask

  task automatic compare(string label);
    int difference;
    if ($test$plusargs("show")) foreach (card_records[r]) $display("card %s", reference.record_text(card_records[r]));
    card.issued = issued;
    difference = reference.compare_log(0, card_records, 0, 0);
    difference += reference.compare_counters(0, card);
    begin
      int failed_records = 0;
      int cut_records = 0;
      foreach (card_records[r])
        if (card_records[r].record_class == CLASS_REPAIR_FAILED) begin
          failed_records++;
          if (card_records[r].detail_b == 32'd4) cut_records++;
        end
      if (failed_records != exhausted_flags || cut_records != exhausted_by_cuts) begin
        $display("ERROR %s: %0d REPAIR_FAILED (%0d with detail_b 4) for %0d retire_exhausted flags (%0d by retrains)",
                 label, failed_records, cut_records, exhausted_flags, exhausted_by_cuts);
        difference++;
      end
    end
    if (retirements + live_count != reference.known_issued[0] && live_count == 0) begin
      $display("ERROR %s: %0d retirements for %0d issues", label, retirements, reference.known_issued[0]);
      difference++;
    end
    foreach (expected_counts[name]) begin
      int c;
      record_class_t record_class;
      for (c = 0; c < 16; c++) begin
        record_class = record_class_t'(c);
        if (record_class.name() == {"CLASS_", name}) break;
      end

      // records of the class with the other primary bit are not counted
      if (c < 16 && expected_primary[name] >= 0)
        foreach (card_records[r])
          if (card_records[r].record_class == record_class && card_records[r].primary != expected_primary[name][0]) begin
            $display("ERROR %s: a %s record has primary %0d, the case expects %0d", label, name,
                     card_records[r].primary, expected_primary[name]);
            difference++;
          end
      if (c == 16 || card.class_count[c] != expected_counts[name]) begin
        $display("ERROR %s: %0d %s records, the case expects %0d", label, c < 16 ? card.class_count[c] : -1, name,
                 expected_counts[name]);
        difference++;
      end
      if (c < 16 && reference.expected[0].class_count[c] != expected_counts[name]) begin
        $display("ERROR %s: the reference model predicts %0d %s records, the case expects %0d", label,
                 reference.expected[0].class_count[c], name, expected_counts[name]);
        difference++;
      end
    end
    $display("%s: %0d records, %0d differences", label, card_records.size(), difference);
    errors += difference;
    card_records = {};
    card = new;
    retirements = 0;
    error_retirements = 0;
    exhausted_flags = 0;
    exhausted_by_cuts = 0;
    expected_counts.delete();
    expected_primary.delete();
  endtask

  initial begin
    int count;
    if (!$value$plusargs("mode=%s", mode)) mode = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("count=%d", count)) count = 20000;
    void'($urandom(seed));
    settings = new;
    settings.core_period = CORE_PERIOD;
    settings.time_tolerance = 40;
    settings.loss_window = -1;
    // the scoreboard makes a TRACE event for every clean request, the log builder samples them
    settings.trace_enable = 1;
    settings.sample_shift = 0;
    reference = new(settings);
    card = new;
    if ($value$plusargs("case=%s", case_path)) begin
      mode = case_path;
      if (case_path.len() > 10 && case_path.substr(case_path.len() - 4, case_path.len() - 1) == ".txt") run_model_case(case_path);
      else run_case(case_path);
      compare(case_path);
    end else begin
      random_run(count);
      compare("random");
    end
    $display("%s scoreboard %s", errors == 0 ? "PASS" : "FAIL", mode);
    $display("%0d passed, %0d failed", errors == 0, errors != 0);
    $finish;
  end

  initial begin
    #(50.0e9);
    $display("ERROR time limit");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
