module scoreboard
  import serenje_pkg::*;
(
  input  logic         clock,
  input  logic         reset,
  input  time_t        now,

  input  logic [31:0]  completion_data,
  input  logic         completion_valid,
  input  logic         completion_first,
  // the header length gives the word count, so the last flag is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         completion_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         malformed_pulse,
  input  epoch_t       epoch,
  input  logic         link_up,
  input  logic         link_down_pulse,

  output logic         offer_valid,
  output tag_t         offer_tag,
  output gen_t         offer_gen,
  input  logic         issue_valid,
  output logic         issue_ready,
  input  op_t          issue_op,
  input  id_t          issue_id,
  input  logic [3:0]   issue_length,
  input  logic [31:0]  issue_address,
  input  logic [31:0]  issue_seed,
  input  logic [1:0]   issue_repair_attempt,
  input  logic [1:0]   issue_repair_cuts,

  output logic         retire_valid,
  output op_t          retire_op,
  output logic [31:0]  retire_address,
  output logic [3:0]   retire_length,
  output logic         retire_error,
  output logic         retire_retrain,
  output logic         retire_exhausted,

  output logic         repair_valid,
  input  logic         repair_ready,
  output id_t          repair_id,
  output logic [31:0]  repair_address,
  output logic [3:0]   repair_length,
  output logic [31:0]  repair_seed,
  output logic [1:0]   repair_attempt,
  output logic [1:0]   repair_cuts,
  output logic         repair_failed,

  output logic [1:0]   event_valid,
  output judge_event_t events [2],

  output logic         done_valid,
  output id_t          done_id,
  output op_t          done_op,
  output logic [31:0]  done_latency,

  input  logic [8:0]   outstanding_limit,
  input  logic [31:0]  timeout,
  input  logic [31:0]  quarantine,

  output logic         table_ready,
  output logic [8:0]   live_count,
  output logic [31:0]  issued,
  output logic [31:0]  completed
);

  typedef enum logic [1:0] {
    ENTRY_NEVER       = 2'd0,
    ENTRY_LIVE        = 2'd1,
    ENTRY_QUARANTINED = 2'd2,
    ENTRY_FREE        = 2'd3
  } entry_state_t;

  // why an entry left LIVE with an error, or a bad status still LIVE
  typedef enum logic [2:0] {
    ERROR_NONE       = 3'd0,
    ERROR_BAD_STATUS = 3'd1,
    ERROR_TIMEOUT    = 3'd2,
    ERROR_GAP        = 3'd3,
    ERROR_RETRAIN    = 3'd4
  } error_t;

  typedef struct packed {
    entry_state_t        state;
    gen_t                gen;
    id_t                 id;
    op_t                 op;
    epoch_t              epoch;
    logic [3:0]          length;
    logic [4:0]          received;
    error_t              error;
    logic                flagged;
    logic [1:0]          attempt;
    logic [1:0]          cuts;
    logic [SEQ_BITS-1:0] seq;
    logic [31:0]         address;
    logic [31:0]         seed;
    time_t               deadline;
  } entry_t;

  typedef enum logic [2:0] {
    KIND_NONE       = 3'd0,
    KIND_COMPLETION = 3'd1,
    KIND_ISSUE      = 3'd2,
    KIND_SWEEP      = 3'd3,
    KIND_FLUSH      = 3'd4,
    KIND_RELEASE    = 3'd5
  } kind_t;

  typedef struct packed {
    kind_t       kind;
    tag_t        tag;
    gen_t        gen;
    op_t         op;
    id_t         id;
    logic [3:0]  length;
    logic [1:0]  attempt;
    logic [1:0]  cuts;
    logic [4:0]  piece_end;
    logic [31:0] word;
    logic [31:0] address;
    logic [31:0] seed;
    time_t       now;
    logic        frozen;
  } operation_t;

  typedef struct packed {
    tag_t  tag;
    gen_t  gen;
    time_t release_time;
  } held_t;

  typedef struct packed {
    logic         valid;
    judge_event_t value;
  } lane_t;

  // a record decided in C, filled in from the class in D
  typedef struct packed {
    logic          valid;
    record_class_t record_class;
    logic          primary;
  } decision_t;

  // one payload word on its way through the compare stages
  typedef struct packed {
    logic         valid;
    logic         first;
    logic         last;
    logic         trace;
    logic [31:0]  data;
    logic [31:0]  address;
    logic [31:0]  seed;
    judge_event_t header;
  } check_t;

  typedef struct packed {
    logic         valid;
    logic         first;
    logic         last;
    logic         trace;
    logic         request_missed;
    logic [31:0]  data;
    logic [31:0]  expected;
    judge_event_t header;
  } compared_t;

  localparam int ENTRY_BITS = $bits(entry_t);
  localparam logic [SEQ_BITS-1:0] ORDER_WINDOW = SEQ_BITS'(256);
  localparam logic [SEQ_BITS-1:0] ORDER_HALF = SEQ_BITS'(2 ** (SEQ_BITS - 1));

  // {sequence older than highest, highest older than sequence}, modulo 2^16
  // within half the range, both from one subtraction
  function automatic logic [1:0] order_of(input logic [SEQ_BITS-1:0] sequence_number,
                                          input logic [SEQ_BITS-1:0] highest_landed);
    logic [SEQ_BITS-1:0] ahead;
    ahead = highest_landed - sequence_number;
    return {ahead != '0 && ahead < ORDER_HALF, ahead > ORDER_HALF};
  endfunction

  function automatic judge_event_t record(input record_class_t record_class, input logic primary,
                                          input op_t op, input tag_t tag, input gen_t gen, input id_t id,
                                          input epoch_t record_epoch, input logic [3:0] offset,
                                          input time_t stamp, input logic [31:0] detail_a,
                                          input logic [31:0] detail_b);
    judge_event_t value;
    value.record_class = record_class;
    value.primary = primary;
    value.op = op;
    value.tag = tag;
    value.gen = gen;
    value.id = id;
    value.epoch = record_epoch;
    value.offset = offset;
    value.time_stamp = stamp;
    value.detail_a = detail_a;
    value.detail_b = detail_b;
    return value;
  endfunction

  // same-ID order state per ID and direction, set by the clearing walk
  (* ram_style = "distributed" *)
  logic [SEQ_BITS-1:0] next_issue [2 * IDS];
  (* ram_style = "distributed" *)
  logic [SEQ_BITS-1:0] highest [2 * IDS];

  // clearing walk

  logic [8:0] walk_pointer;

  always_ff @(posedge clock) begin
    if (reset) begin
      walk_pointer <= '0;
      table_ready <= 1'b0;
    end else if (!table_ready) begin
      walk_pointer <= walk_pointer + 1'b1;
      if (walk_pointer == 9'd255) table_ready <= 1'b1;
    end
  end

  // free list and quarantine

  logic  free_push;
  logic [TAG_BITS+GEN_BITS-1:0] free_push_data;
  logic  free_pop;
  logic  free_valid;
  logic [TAG_BITS+GEN_BITS-1:0] free_head;
  logic  held_push;
  held_t held_push_data;
  logic  held_pop;
  logic  held_valid;
  held_t held_head;

  tag_fifo #(.WIDTH(TAG_BITS + GEN_BITS), .DEPTH_LOG2(TAG_BITS)) free_list (
    .clock      (clock),
    .reset      (reset),
    .push       (free_push),
    .push_data  (free_push_data),
    .pop        (free_pop),
    .head_valid (free_valid),
    .head_data  (free_head)
  );

  tag_fifo #(.WIDTH($bits(held_t)), .DEPTH_LOG2(TAG_BITS)) held_list (
    .clock      (clock),
    .reset      (reset),
    .push       (held_push),
    .push_data  (held_push_data),
    .pop        (held_pop),
    .head_valid (held_valid),
    .head_data  (held_head)
  );

  // stage A, one operation a cycle

  operation_t          select;
  operation_t          stage_b;
  // piece_end is used in B only
  /* verilator lint_off UNUSEDSIGNAL */
  operation_t          stage_c;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                flushing;
  time_t               down_time;
  tag_t                flush_pointer;
  tag_t                sweep_pointer;
  logic [2:0]          sweep_wait;
  logic                header_arrives;
  logic                word_arrives;
  logic                release_due;
  logic                release_in_flight;
  logic                sweep_forced;

  /* verilator lint_off UNUSEDSIGNAL */
  completion_header_t arriving;
  /* verilator lint_on UNUSEDSIGNAL */

  assign arriving = completion_header_t'(completion_data);
  assign header_arrives = table_ready && completion_valid && completion_first;
  assign word_arrives = table_ready && completion_valid && !completion_first;
  assign sweep_forced = sweep_wait == 3'd7;
  assign release_in_flight = stage_b.kind == KIND_RELEASE || stage_c.kind == KIND_RELEASE;
  time_t release_wait;
  logic  release_time_reached;
  tag_t  early_tag;

  // Registered to keep the RAM output off the select path, so a tag leaves
  // quarantine one cycle after its release time. The head that follows a pop
  // is blocked for that cycle by release_in_flight.
  assign release_wait = now - held_head.release_time;

  always_ff @(posedge clock) begin
    if (reset) release_time_reached <= 1'b0;
    else release_time_reached <= held_valid && !release_wait[TIME_BITS-1];
  end

  assign release_due = release_time_reached && held_valid && !repair_valid && !release_in_flight;

  // Tag offer and issue handshake. Both sides see only registers, so an
  // accepted issue waits in a one-entry buffer for its pipeline slot and the
  // next offer follows a cycle later.
  logic               offer_loaded;
  logic               issue_fire;
  logic               issue_pending;
  logic               issue_take;
  logic [8:0]         live_next;
  operation_t         pending;

  assign issue_ready = offer_valid;
  assign issue_fire = issue_valid && offer_valid;
  assign free_pop = free_valid && (!offer_loaded || issue_fire);
  assign live_next = live_count + 9'(issue_fire) - 9'(retire_valid);

  always_ff @(posedge clock) begin
    if (reset) begin
      offer_loaded <= 1'b0;
      offer_valid <= 1'b0;
      issue_pending <= 1'b0;
    end else begin
      if (free_pop) offer_loaded <= 1'b1;
      else if (issue_fire) offer_loaded <= 1'b0;
      if (issue_fire) issue_pending <= 1'b1;
      else if (issue_take) issue_pending <= 1'b0;
      offer_valid <= table_ready && link_up && !link_down_pulse && !flushing && !issue_fire &&
                     (free_pop || offer_loaded) && (!issue_pending || issue_take) &&
                     live_next < outstanding_limit;
    end
    if (free_pop) begin
      offer_tag <= free_head[GEN_BITS +: TAG_BITS];
      offer_gen <= free_head[GEN_BITS-1:0];
    end
    if (issue_fire) begin
      pending <= '0;
      pending.kind <= KIND_ISSUE;
      pending.tag <= offer_tag;
      pending.gen <= offer_gen;
      pending.op <= issue_op;
      pending.id <= issue_id;
      pending.length <= issue_length;
      pending.attempt <= issue_repair_attempt;
      pending.cuts <= issue_repair_cuts;
      pending.address <= issue_address;
      pending.seed <= issue_seed;
      pending.now <= now;
    end
  end

  always_comb begin
    select = '0;
    select.kind = KIND_NONE;
    select.now = now;
    select.frozen = flushing;
    issue_take = 1'b0;
    held_pop = 1'b0;
    if (!table_ready) begin
      select.kind = KIND_NONE;
    end else if (header_arrives) begin
      select.kind = KIND_COMPLETION;
      select.word = completion_data;
      select.piece_end = {1'b0, arriving.offset} + {1'b0, arriving.length};
    end else if (sweep_forced) begin
      select.kind = KIND_SWEEP;
    end else if (issue_pending) begin
      // Ahead of the flush, so that an issue taken just before link_down is
      // flushed too. It keeps the cycle of its handshake as its issue time.
      select = pending;
      issue_take = 1'b1;
    end else if (flushing) begin
      select.kind = KIND_FLUSH;
    end else if (release_due) begin
      select.kind = KIND_RELEASE;
      select.gen = held_head.gen;
      held_pop = 1'b1;
    end else begin
      select.kind = KIND_SWEEP;
    end

    // the quarantine head arrives late from its RAM, so it is muxed last
    if (header_arrives) early_tag = arriving.tag;
    else if (issue_pending && !sweep_forced) early_tag = pending.tag;
    else if (flushing && !sweep_forced) early_tag = flush_pointer;
    else early_tag = sweep_pointer;
    if (held_pop) select.tag = held_head.tag;
    else select.tag = early_tag;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      flushing <= 1'b0;
      flush_pointer <= '0;
      sweep_pointer <= '0;
      sweep_wait <= '0;
    end else begin
      if (select.kind == KIND_SWEEP) begin
        sweep_pointer <= sweep_pointer + 1'b1;
        sweep_wait <= '0;
      end else if (table_ready && !sweep_forced) begin
        sweep_wait <= sweep_wait + 1'b1;
      end
      if (select.kind == KIND_FLUSH) begin
        flush_pointer <= flush_pointer + 1'b1;
        if (flush_pointer == tag_t'(TAGS - 1)) flushing <= 1'b0;
      end
      if (link_down_pulse) begin
        flushing <= 1'b1;
        flush_pointer <= '0;
      end
    end
    if (link_down_pulse) down_time <= now;
  end

  // stage B, registered table read

  logic [ENTRY_BITS-1:0] table_read;
  logic                  write_enable;
  tag_t                  write_tag;
  entry_t                write_entry;
  logic                  stage_d_write;
  tag_t                  stage_d_tag;
  entry_t                stage_d_entry;
  logic                  stage_e_write;
  tag_t                  stage_e_tag;
  entry_t                stage_e_entry;
  logic                  newer_e_b;
  logic                  newer_f_b;
  entry_t                stored_c;
  logic                  bypass_b;
  logic [3:0]            bypass_c;
  logic                  stage_d_issue;
  logic                  stage_e_issue;
  entry_t                read_b;
  time_t                 past_b;
  logic                  issue_c_b;
  logic                  issue_d_b;
  logic                  issue_e_b;
  op_t                   request_op_b;
  id_t                   pair_id_b;
  op_t                   pair_op_b;
  logic [SEQ_BITS-1:0]   seq_b;
  logic [3:0]            length_b;
  /* verilator lint_off UNUSEDSIGNAL */
  completion_header_t    header_b;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]            piece_end_c;
  logic                  highest_update;
  logic [SEQ_BITS-1:0]   highest_update_value;
  logic [SEQ_BITS-1:0]   highest_c;
  logic                  forward_pair;
  logic                  forward_update;
  logic [SEQ_BITS-1:0]   forward_value;
  logic                  highest_pending;
  logic [SEQ_BITS-1:0]   highest_pending_value;
  id_t                   highest_pending_id;
  op_t                   highest_pending_op;
  logic                  shape_bad_c;
  logic                  closes_c;
  logic [1:0]            offset_stored_c;
  logic                  gen_same_stored_c;
  logic                  op_differs_c;
  logic                  late_c;
  id_t                   pair_id_c;
  op_t                   pair_op_c;
  logic [SEQ_BITS-1:0]   seq_c;
  logic [SEQ_BITS-1:0]   issue_seq_b;
  logic [SEQ_BITS-1:0]   issue_seq_c;

  tag_table #(.WIDTH(ENTRY_BITS)) tag_entries (
    .clock        (clock),
    .read_tag     (select.tag),
    .read_data    (table_read),
    .write_enable (write_enable),
    .write_tag    (write_tag),
    .write_data   (write_entry)
  );

  // the walk owns the write port until the table is ready
  assign write_enable = table_ready ? stage_d_write : 1'b1;
  assign write_tag = table_ready ? stage_d_tag : walk_pointer[TAG_BITS-1:0];
  assign write_entry = table_ready ? stage_d_entry : '0;

  logic       word_b_valid;
  logic [31:0] word_b_data;
  logic       word_c_valid;
  logic [31:0] word_c_data;

  // Lateness, ID, direction and sequence number only change at an issue, so
  // they are taken here from the RAM output unless an issue of the same tag
  // is still in flight. A piece could only be late against such an issue
  // with a timeout below four cycles, which is not supported.
  assign read_b = entry_t'(table_read);
  // Deadlines are held against the time of link_down for the whole flush,
  // so the verdict of each entry does not depend on where the walk is.
  assign past_b = (stage_b.frozen ? down_time : stage_b.now) - read_b.deadline;
  assign issue_c_b = stage_c.kind == KIND_ISSUE && stage_c.tag == stage_b.tag;
  assign issue_d_b = stage_d_write && stage_d_issue && stage_d_tag == stage_b.tag;
  assign issue_e_b = stage_e_write && stage_e_issue && stage_e_tag == stage_b.tag;

  // the forwarded issue is chosen from registers alone, so the RAM output
  // passes through one 2:1 mux
  logic                issue_forward_b;
  op_t                 forward_op_b;
  logic [SEQ_BITS-1:0] forward_seq_b;
  logic [3:0]          forward_length_b;

  always_comb begin
    issue_forward_b = issue_c_b || issue_d_b || issue_e_b;
    if (issue_c_b) begin
      forward_op_b = stage_c.op;
      forward_seq_b = issue_seq_c;
      forward_length_b = stage_c.length;
    end else if (issue_d_b) begin
      forward_op_b = stage_d_entry.op;
      forward_seq_b = stage_d_entry.seq;
      forward_length_b = stage_d_entry.length;
    end else begin
      forward_op_b = stage_e_entry.op;
      forward_seq_b = stage_e_entry.seq;
      forward_length_b = stage_e_entry.length;
    end
  end

  assign request_op_b = op_t'(issue_forward_b ? forward_op_b : read_b.op);
  assign seq_b = issue_forward_b ? forward_seq_b : read_b.seq;
  assign length_b = issue_forward_b ? forward_length_b : read_b.length;

  // The order state of a piece is keyed by a copy of its request's ID and
  // by the header's direction, because the RAM output arrives too late in
  // B for the read. A piece of the other direction is MALFORMED and never
  // reaches the order check. The copy is read in A, where only the issues
  // in B and C have not written it yet.
  (* ram_style = "distributed" *)
  id_t tag_ids [TAGS];
  id_t tag_id_b;

  always_ff @(posedge clock) begin
    if (stage_c.kind == KIND_ISSUE) tag_ids[stage_c.tag] <= stage_c.id;
    if (stage_b.kind == KIND_ISSUE && stage_b.tag == arriving.tag)
      tag_id_b <= stage_b.id;
    else if (stage_c.kind == KIND_ISSUE && stage_c.tag == arriving.tag)
      tag_id_b <= stage_c.id;
    else
      tag_id_b <= tag_ids[arriving.tag];
  end

  assign pair_id_b = stage_b.kind == KIND_ISSUE ? stage_b.id : tag_id_b;
  assign pair_op_b = op_t'(stage_b.kind == KIND_ISSUE ? stage_b.op : header_b.op);

  // an issue of the same pair in C has not written its count yet
  assign issue_seq_b = next_issue[{stage_b.id, stage_b.op}] +
                       SEQ_BITS'(stage_c.kind == KIND_ISSUE && stage_c.id == stage_b.id && stage_c.op == stage_b.op);

  // piece shape against the request, with piece_end the last word offset
  assign header_b = completion_header_t'(stage_b.word);

  always_ff @(posedge clock) begin
    late_c <= !past_b[TIME_BITS-1] && !issue_c_b && !issue_d_b && !issue_e_b;
    pair_id_c <= pair_id_b;
    pair_op_c <= pair_op_b;
    seq_c <= seq_b;
    issue_seq_c <= issue_seq_b;
    piece_end_c <= stage_b.piece_end + 5'd1;

    // offset and generation against each older source, so only a result is selected
    if (newer_e_b) begin
      offset_stored_c <= {{1'b0, header_b.offset} < stage_d_entry.received,
                          {1'b0, header_b.offset} > stage_d_entry.received};
      gen_same_stored_c <= header_b.gen == stage_d_entry.gen;
    end else if (newer_f_b) begin
      offset_stored_c <= {{1'b0, header_b.offset} < stage_e_entry.received,
                          {1'b0, header_b.offset} > stage_e_entry.received};
      gen_same_stored_c <= header_b.gen == stage_e_entry.gen;
    end else begin
      offset_stored_c <= {{1'b0, header_b.offset} < read_b.received, {1'b0, header_b.offset} > read_b.received};
      gen_same_stored_c <= header_b.gen == read_b.gen;
    end

    // The order state is read here and written one cycle after its update
    // is decided, so the updates of the two operations ahead are forwarded.
    // C then sees the state as if every update had landed in its own cycle.
    // The update of the operation now in C is only known late in the cycle,
    // so its pair match is registered apart and the two are combined in C.
    if (highest_pending && highest_pending_id == pair_id_b && highest_pending_op == pair_op_b)
      highest_c <= highest_pending_value;
    else
      highest_c <= highest[{pair_id_b, pair_op_b}];
    forward_pair <= pair_id_c == pair_id_b && pair_op_c == pair_op_b;
    forward_update <= highest_update;
    forward_value <= highest_update_value;

    op_differs_c <= header_b.op != request_op_b;
    if (request_op_b == OP_WRITE)
      shape_bad_c <= header_b.length != '0 || header_b.offset != '0 || !header_b.last;
    else
      shape_bad_c <= stage_b.piece_end > {1'b0, length_b} || header_b.last != (stage_b.piece_end == {1'b0, length_b});
    closes_c <= request_op_b == OP_WRITE || (header_b.last && stage_b.piece_end >= {1'b0, length_b});
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_b <= '0;
      stage_c <= '0;
      word_b_valid <= 1'b0;
      word_c_valid <= 1'b0;
    end else begin
      stage_b <= select;
      stage_c <= stage_b;
      word_b_valid <= word_arrives;
      word_c_valid <= word_b_valid;
    end
    word_b_data <= completion_data;
    word_c_data <= word_b_data;
    stored_c <= newer_e_b ? stage_d_entry : newer_f_b ? stage_e_entry : read_b;
  end

  // Forwarding against the three writes that this read cannot see. The two
  // older ones are applied here, and C only chooses between the result and
  // D. D is taken even when its operation made no write, since it then holds
  // the newest entry unchanged, but never after an idle slot of the clearing
  // walk.
  assign newer_e_b = stage_d_write && stage_b.tag == stage_d_tag;
  assign newer_f_b = stage_e_write && stage_b.tag == stage_e_tag;

  // The bypass select reaches every entry bit, so it is kept in four copies,
  // one for the fields that decide and one for each wide group. keep stops
  // synthesis from merging them.
  assign bypass_b = stage_c.kind != KIND_NONE && stage_b.tag == stage_c.tag;

  for (genvar copy = 0; copy < 4; copy++) begin : bypass_copy
    (* keep *) always_ff @(posedge clock) bypass_c[copy] <= bypass_b;
  end

  // stage C, forward and decide

  entry_t              entry;
  entry_t              next_entry;
  completion_header_t  header;
  time_t               elapsed;
  logic                late;
  logic                order_broken;

  logic                write;
  decision_t [1:0]     slot;
  logic                landed;
  logic                compare;
  logic                ordered;
  logic                trace_candidate;
  logic                retire;
  logic                retire_failed;
  logic                finished;
  logic                to_free;
  logic                to_held;
  logic                repair_start;
  logic                repair_exhausted;
  logic                retrain_cut;
  logic                attempt_kept;
  logic [2:0]          attempt_next;
  logic                cuts_exhausted;

  logic [1:0] offset_order;
  logic       gen_same;

  localparam int ADDRESS_LOW = 32 + TIME_BITS;
  localparam int DECIDE_LOW = ADDRESS_LOW + 32 + SEQ_BITS;

  // decide fields, then sequence and address, seed and deadline
  assign entry[ENTRY_BITS-1:DECIDE_LOW] = bypass_c[0] ? stage_d_entry[ENTRY_BITS-1:DECIDE_LOW]
                                                      : stored_c[ENTRY_BITS-1:DECIDE_LOW];
  assign entry[DECIDE_LOW-1:ADDRESS_LOW] = bypass_c[1] ? stage_d_entry[DECIDE_LOW-1:ADDRESS_LOW]
                                                       : stored_c[DECIDE_LOW-1:ADDRESS_LOW];
  assign entry.seed = bypass_c[2] ? stage_d_entry.seed : stored_c.seed;
  assign entry.deadline = bypass_c[3] ? stage_d_entry.deadline : stored_c.deadline;

  always_comb begin
    if (bypass_c[0]) begin
      offset_order = {{1'b0, header.offset} < stage_d_entry.received,
                      {1'b0, header.offset} > stage_d_entry.received};
      gen_same = header.gen == stage_d_entry.gen;
    end else begin
      offset_order = offset_stored_c;
      gen_same = gen_same_stored_c;
    end
  end

  assign header = completion_header_t'(stage_c.word);
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] header_reserved;
  /* verilator lint_on UNUSEDSIGNAL */
  assign header_reserved = header.reserved;
  assign late = late_c;
  assign elapsed = stage_c.now - entry.deadline + timeout;

  // A repair retired by the flush is issued again under the same attempt number, because it may never
  // have reached the SoC. Such cuts are counted apart, and the fourth ends the repairs of the write.
  assign attempt_kept = entry.error == ERROR_RETRAIN && entry.attempt != 2'd0;
  assign attempt_next = {1'b0, entry.attempt} + 3'(!attempt_kept);
  assign cuts_exhausted = attempt_kept && entry.cuts == 2'd3;

  // both order verdicts are formed from registers and the late forward only selects
  logic highest_forward;
  logic highest_behind;

  logic [1:0] order_forward;
  logic [1:0] order_stored;

  assign highest_forward = forward_update && forward_pair;
  assign order_forward = order_of(seq_c, forward_value);
  assign order_stored = order_of(seq_c, highest_c);
  assign {order_broken, highest_behind} = highest_forward ? order_forward : order_stored;

  always_comb begin
    next_entry = entry;
    write = 1'b0;
    slot = '0;
    landed = 1'b0;
    compare = 1'b0;
    ordered = 1'b0;
    trace_candidate = 1'b0;
    retire = 1'b0;
    retire_failed = 1'b0;
    finished = 1'b0;
    to_free = 1'b0;
    to_held = 1'b0;
    repair_start = 1'b0;
    repair_exhausted = 1'b0;
    retrain_cut = 1'b0;


    case (stage_c.kind)
      KIND_COMPLETION: begin
        slot[0].valid = 1'b1;
        slot[0].record_class = CLASS_DUPLICATE;
        slot[0].primary = 1'b1;
        if (header.message != MESSAGE_COMPLETION) begin
          slot[0].record_class = CLASS_MALFORMED;
        end else if (header.epoch != epoch) begin
          slot[0].record_class = CLASS_STALE_EPOCH;
          // a piece of a request that already has its RETRAIN or GAP_OVERRUN record is secondary
          slot[0].primary = !(entry.state == ENTRY_QUARANTINED && gen_same && entry.epoch == header.epoch &&
                              (entry.error == ERROR_RETRAIN || entry.error == ERROR_GAP));
        end else if (entry.state == ENTRY_NEVER) begin
          slot[0].record_class = CLASS_UNEXPECTED_TAG;
        end else if (!gen_same || entry.state == ENTRY_FREE) begin
          slot[0].record_class = CLASS_DUPLICATE;
        end else if (entry.state == ENTRY_QUARANTINED && entry.error == ERROR_TIMEOUT) begin
          slot[0].record_class = CLASS_LATE;
          slot[0].primary = 1'b0;
        end else if (entry.state == ENTRY_QUARANTINED) begin
          // A request retired for a gap takes the rest of its pieces silently,
          // up to the one that ends it, which sets received to 16 so that any
          // later copy is a duplicate.
          if (entry.error == ERROR_GAP && !offset_order[1]) begin
            slot[0].valid = 1'b0;
            if (closes_c) begin
              write = 1'b1;
              next_entry.received = 5'd16;
            end
          end
        end else if (late) begin
          slot[0].record_class = CLASS_TIMEOUT;
          slot[1].valid = 1'b1;
          slot[1].record_class = CLASS_LATE;
          slot[1].primary = 1'b0;
          next_entry.error = ERROR_TIMEOUT;
          retire = 1'b1;
          retire_failed = 1'b1;
        end else if (op_differs_c) begin
          slot[0].record_class = CLASS_MALFORMED;
        end else if (offset_order[1]) begin
          slot[0].record_class = CLASS_DUPLICATE;
        end else if (offset_order[0] || shape_bad_c) begin
          slot[0].record_class = CLASS_GAP_OVERRUN;
          next_entry.error = ERROR_GAP;
          if (closes_c) next_entry.received = 5'd16;
          retire = 1'b1;
          retire_failed = 1'b1;
        end else begin
          slot[0].valid = 1'b0;
          landed = 1'b1;
          write = 1'b1;
          next_entry.received = piece_end_c;
          if (header.status != STATUS_OKAY && entry.error != ERROR_BAD_STATUS) begin
            slot[0].valid = 1'b1;
            slot[0].record_class = CLASS_BAD_STATUS;
            next_entry.error = ERROR_BAD_STATUS;
            if (header.last) begin
              retire = 1'b1;
              retire_failed = 1'b1;
              finished = 1'b1;
            end
          end else begin
            if (order_broken && !entry.flagged) begin
              slot[0].valid = 1'b1;
              slot[0].record_class = CLASS_ORDER;
              next_entry.flagged = 1'b1;
              ordered = 1'b1;
            end
            compare = entry.op == OP_READ && entry.error != ERROR_BAD_STATUS;
            if (header.last) begin
              retire = 1'b1;
              retire_failed = entry.error == ERROR_BAD_STATUS;
              finished = 1'b1;
              trace_candidate = entry.error != ERROR_BAD_STATUS && !next_entry.flagged;
            end
          end
        end
      end

      KIND_SWEEP: begin
        if (entry.state == ENTRY_LIVE && late) begin
          slot[0].valid = 1'b1;
          slot[0].record_class = CLASS_TIMEOUT;
          slot[0].primary = 1'b1;
          next_entry.error = ERROR_TIMEOUT;
          retire = 1'b1;
          retire_failed = 1'b1;
        end
      end

      // an entry already past its deadline times out exactly as in the sweep
      KIND_FLUSH: begin
        if (entry.state == ENTRY_LIVE) begin
          slot[0].valid = 1'b1;
          slot[0].primary = 1'b1;
          retire = 1'b1;
          retire_failed = 1'b1;
          if (late) begin
            slot[0].record_class = CLASS_TIMEOUT;
            next_entry.error = ERROR_TIMEOUT;
          end else begin
            slot[0].record_class = CLASS_RETRAIN;
            next_entry.error = ERROR_RETRAIN;
            retrain_cut = 1'b1;
          end
        end
      end

      // the entry stays quarantined until the tag is issued again, so a copy
      // landing after the release is still reported as late
      KIND_RELEASE: begin
        to_free = 1'b1;
        if (entry.op == OP_WRITE) begin
          if (attempt_next > 3'd3 || cuts_exhausted) begin
            slot[0].valid = 1'b1;
            slot[0].record_class = CLASS_REPAIR_FAILED;
            slot[0].primary = 1'b0;
            repair_exhausted = 1'b1;
          end else begin
            repair_start = 1'b1;
          end
        end
      end

      KIND_ISSUE: begin
        write = 1'b1;
        next_entry = '0;
        next_entry.state = ENTRY_LIVE;
        next_entry.gen = stage_c.gen;
        next_entry.id = stage_c.id;
        next_entry.op = stage_c.op;
        next_entry.epoch = epoch;
        next_entry.length = stage_c.length;
        next_entry.attempt = stage_c.attempt;
        next_entry.cuts = stage_c.cuts;
        next_entry.seq = issue_seq_c;
        next_entry.address = stage_c.address;
        next_entry.seed = stage_c.seed;
        next_entry.deadline = stage_c.now + timeout;
      end

      default: ;
    endcase

    if (retire) begin
      write = 1'b1;
      if (retire_failed) begin
        next_entry.state = ENTRY_QUARANTINED;
        to_held = 1'b1;
      end else begin
        next_entry.state = ENTRY_FREE;
        to_free = 1'b1;
      end
    end

    // writes get their trace at once, reads after the last word compares
    if (trace_candidate && entry.op == OP_WRITE) begin
      slot[1].valid = 1'b1;
      slot[1].record_class = CLASS_TRACE;
      slot[1].primary = 1'b0;
    end
  end

  // order state, one update a cycle
  logic [SEQ_BITS-1:0] issue_next;
  logic                issue_clamp;

  assign issue_next = issue_seq_c + 1'b1;
  assign issue_clamp = highest_forward ? issue_next - forward_value > ORDER_WINDOW
                                       : issue_next - highest_c > ORDER_WINDOW;

  always_comb begin
    highest_update = 1'b0;
    highest_update_value = seq_c;
    if (stage_c.kind == KIND_ISSUE) begin
      highest_update_value = issue_next - ORDER_WINDOW;
      highest_update = issue_clamp;
    end else if (landed && highest_behind) begin
      highest_update = 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!table_ready) begin
      next_issue[walk_pointer[4:0]] <= '0;
      highest[walk_pointer[4:0]] <= '0 - ORDER_WINDOW;
    end else begin
      if (stage_c.kind == KIND_ISSUE) next_issue[{stage_c.id, stage_c.op}] <= issue_next;
      if (highest_pending) highest[{highest_pending_id, highest_pending_op}] <= highest_pending_value;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) highest_pending <= 1'b0;
    else highest_pending <= highest_update;
    highest_pending_id <= pair_id_c;
    highest_pending_op <= pair_op_c;
    highest_pending_value <= highest_update_value;
  end

  // stage D, table write and list updates

  logic   to_held_d;
  tag_t   held_tag_d;
  gen_t   held_gen_d;
  time_t  held_base_d;

  always_ff @(posedge clock) begin
    if (reset) begin
      stage_d_write <= 1'b0;
      stage_e_write <= 1'b0;
      stage_d_issue <= 1'b0;
      stage_e_issue <= 1'b0;
      to_held_d <= 1'b0;
      free_push <= 1'b0;
    end else begin
      stage_d_write <= write;
      stage_e_write <= stage_d_write;
      stage_d_issue <= stage_c.kind == KIND_ISSUE;
      stage_e_issue <= stage_d_issue;
      to_held_d <= to_held;
      free_push <= !table_ready || to_free;
    end
    stage_d_tag <= stage_c.tag;
    stage_d_entry <= next_entry;
    stage_e_tag <= stage_d_tag;
    stage_e_entry <= stage_d_entry;
    held_tag_d <= stage_c.tag;
    held_gen_d <= entry.gen;
    // The base is pushed only with a retirement, and a flush retires only a
    // LIVE entry, so the entry state is left out of this select to keep it
    // off the forwarding path.
    held_base_d <= stage_c.kind == KIND_FLUSH && !late ? stage_c.now : entry.deadline;
    free_push_data <= table_ready ? {stage_c.tag, entry.gen + 1'b1} : {walk_pointer[TAG_BITS-1:0], GEN_BITS'(0)};
  end

  assign held_push = to_held_d;
  assign held_push_data = {held_tag_d, held_gen_d, held_base_d + quarantine};

`ifndef SYNTHESIS
  // forwarding and quarantine base checks

  // A shadow of every table write gives the entry that C must see once the forwards of D and E are
  // applied, so a wrong order of the two shows as a mismatch.
  entry_t written [TAGS];
  time_t  held_base_expected;

  always_ff @(posedge clock) begin
    if (write_enable) written[write_tag] <= entry_t'(write_entry);
    held_base_expected <= retrain_cut ? stage_c.now : entry.deadline;
  end

  always_ff @(posedge clock) begin
    if (!reset && table_ready && stage_c.kind != KIND_NONE && !bypass_c[0])
      assert (stored_c == written[stage_c.tag])
        else $error("scoreboard: tag %0d in C is not its newest write (kind %0d)", stage_c.tag, stage_c.kind);
    if (!reset && to_held_d)
      assert (held_base_d == held_base_expected)
        else $error("scoreboard: quarantine base of tag %0d is %0d, the retrain decision gives %0d",
                    held_tag_d, held_base_d, held_base_expected);
  end
`endif

  // retire, done and repair

  always_ff @(posedge clock) begin
    if (reset) begin
      retire_valid <= 1'b0;
      retire_exhausted <= 1'b0;
      done_valid <= 1'b0;
      repair_valid <= 1'b0;
      repair_failed <= 1'b0;
      live_count <= '0;
      issued <= '0;
      completed <= '0;
    end else begin
      retire_valid <= retire;
      retire_exhausted <= retire && retire_failed && entry.op == OP_WRITE &&
                          (retrain_cut ? entry.attempt != 2'd0 && entry.cuts == 2'd3 : entry.attempt == 2'd3);
      done_valid <= finished;
      repair_failed <= repair_exhausted;
      if (repair_start) repair_valid <= 1'b1;
      else if (repair_ready) repair_valid <= 1'b0;
      live_count <= live_next;
      if (issue_fire) issued <= issued + 1'b1;
      if (done_valid) completed <= completed + 1'b1;
    end
    retire_op <= entry.op;
    retire_address <= entry.address;
    retire_length <= entry.length;
    retire_error <= retire_failed;
    retire_retrain <= retrain_cut;
    done_id <= entry.id;
    done_op <= entry.op;
    done_latency <= elapsed;
    if (repair_start) begin
      repair_id <= entry.id;
      repair_address <= entry.address;
      repair_length <= entry.length;
      repair_seed <= entry.seed;
      repair_attempt <= attempt_next[1:0];
      repair_cuts <= entry.cuts + 2'(attempt_kept);
    end
  end

  // payload compare: word address in C, expected word in D, compare in E

  logic            piece_compare;
  logic [31:0]     piece_address;
  logic [31:0]     piece_seed;
  logic [4:0]      piece_index;
  logic [4:0]      piece_left;
  logic            piece_trace;
  judge_event_t    piece_header;
  check_t          check_d;
  compared_t       check_e;
  logic            piece_missed;
  logic            set_missed;
  logic            clear_missed;
  tag_t            clear_tag;
  logic            clear_deferred;
  tag_t            deferred_tag;

  // One flag per tag, set by the first bad word of a piece and cleared when
  // the first piece of a read lands. Sets and clears are each at least two
  // cycles apart, so a clear that meets a set waits one cycle. A first piece
  // never reads the flag, so it needs no reset.
  (* ram_style = "distributed" *)
  logic            miscompared [TAGS];

  always_ff @(posedge clock) begin
    if (set_missed) miscompared[check_e.header.tag] <= 1'b1;
    else if (clear_deferred) miscompared[deferred_tag] <= 1'b0;
    else if (clear_missed) miscompared[clear_tag] <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      piece_compare <= 1'b0;
      piece_left <= '0;
      check_d.valid <= 1'b0;
      check_e.valid <= 1'b0;
    end else begin
      if (stage_c.kind == KIND_COMPLETION) begin
        piece_compare <= compare;
        piece_left <= header.op == OP_READ ? {1'b0, header.length} + 5'd1 : 5'd0;
      end else if (word_c_valid && piece_left != '0) begin
        piece_left <= piece_left - 1'b1;
      end
      check_d.valid <= word_c_valid && piece_compare && piece_left != '0;
      check_e.valid <= check_d.valid;
    end

    if (stage_c.kind == KIND_COMPLETION) begin
      piece_address <= entry.address + 32'(header.offset);
      piece_seed <= entry.seed;
      piece_index <= '0;
      piece_trace <= trace_candidate && entry.op == OP_READ;
      piece_header <= record(CLASS_MISCOMPARE, !ordered, header.op, header.tag, header.gen, entry.id,
                             header.epoch, header.offset, stage_c.now, entry.address, elapsed);
    end else if (word_c_valid) begin
      piece_index <= piece_index + 1'b1;
    end

    check_d.first <= piece_index == '0;
    check_d.last <= piece_left == 5'd1;
    check_d.data <= word_c_data;
    check_d.address <= piece_address + 32'(piece_index);
    check_d.seed <= piece_seed;
    check_d.trace <= piece_trace;
    check_d.header <= piece_header;

    check_e.first <= check_d.first;
    check_e.last <= check_d.last;
    check_e.trace <= check_d.trace;
    // earlier pieces have left E by now, since a header separates them
    check_e.request_missed <= check_d.header.offset != '0 && miscompared[check_d.header.tag];
    clear_tag <= stage_c.tag;
    deferred_tag <= clear_tag;
    check_e.data <= check_d.data;
    check_e.expected <= payload_word(check_d.seed, check_d.address);
    check_e.header <= check_d.header;
  end

  // stage E, events of the slot and of the word side by side

  decision_t [1:0] slot_d;
  lane_t [1:0]     slot_e;
  lane_t [1:0]     slot_f;
  lane_t           word_f;
  completion_header_t record_header;
  tag_t            record_tag;
  id_t             record_id;
  op_t             record_op;
  gen_t            record_gen;
  epoch_t          record_epoch;
  logic [31:0]     record_address;
  time_t           record_deadline;
  time_t           record_now;
  time_t           record_elapsed;
  logic            record_cut_out;

  always_ff @(posedge clock) begin
    record_header <= header;
    record_tag <= stage_c.tag;
    record_id <= entry.id;
    record_op <= entry.op;
    record_gen <= entry.gen;
    record_epoch <= entry.epoch;
    record_address <= entry.address;
    record_deadline <= entry.deadline;
    record_elapsed <= elapsed;
    record_now <= stage_c.now;
    record_cut_out <= stage_c.kind == KIND_RELEASE && cuts_exhausted;
  end


  // the class decides which side a record is taken from and what it carries
  function automatic judge_event_t format(input record_class_t record_class, input logic primary);
    judge_event_t value;
    logic from_entry;
    from_entry = record_class == CLASS_TIMEOUT || record_class == CLASS_RETRAIN || record_class == CLASS_REPAIR_FAILED;
    value.record_class = record_class;
    value.primary = primary;
    value.tag = record_tag;
    value.id = record_id;
    value.op = op_t'(from_entry ? record_op : record_header.op);
    value.gen = from_entry ? record_gen : record_header.gen;
    value.epoch = from_entry ? record_epoch : record_header.epoch;
    value.offset = from_entry ? 4'd0 : record_header.offset;
    value.time_stamp = record_class == CLASS_TIMEOUT ? record_deadline : record_now;
    if (from_entry || record_class == CLASS_LATE || record_class == CLASS_TRACE)
      value.detail_a = record_address;
    else
      value.detail_a = record_header;
    case (record_class)
      CLASS_LATE, CLASS_TRACE: value.detail_b = record_elapsed;
      CLASS_TIMEOUT: value.detail_b = timeout;
      CLASS_RETRAIN, CLASS_REPAIR_FAILED, CLASS_MALFORMED, CLASS_UNEXPECTED_TAG: value.detail_b = '0;
      default: value.detail_b = record_address;
    endcase
    // the flag is set only in the cycle of a REPAIR_FAILED record, whose detail_b is otherwise 0, and
    // merging it here keeps the 32-bit detail mux as it was
    value.detail_b[2] = value.detail_b[2] | record_cut_out;
    return value;
  endfunction
  lane_t       word_event;
  logic        missed_before;
  logic        mismatch;
  logic [3:0]  malformed_pending;
  lane_t       malformed_event;

  always_comb begin
    missed_before = !check_e.first && piece_missed;
    mismatch = check_e.valid && check_e.data != check_e.expected;
    set_missed = mismatch && !missed_before;
    word_event = '0;
    word_event.value = check_e.header;
    if (mismatch && !missed_before) begin
      word_event.valid = 1'b1;
      word_event.value.detail_a = check_e.data;
      word_event.value.detail_b = check_e.expected;
    end else if (check_e.valid && check_e.last && check_e.trace && !mismatch && !missed_before &&
                 !check_e.request_missed) begin
      word_event.valid = 1'b1;
      word_event.value.record_class = CLASS_TRACE;
      word_event.value.primary = 1'b0;
    end
    malformed_event.valid = malformed_pending != '0;
    malformed_event.value = record(CLASS_MALFORMED, 1'b1, OP_READ, '0, '0, '0, '0, 4'd0, now, 32'd0, 32'd0);
  end

  always_ff @(posedge clock) begin
    lane_t [3:0] candidates;
    logic        malformed_taken;

    if (reset) begin
      slot_d <= '0;
      slot_e <= '0;
      slot_f <= '0;
      word_f <= '0;
      event_valid <= '0;
      piece_missed <= 1'b0;
      clear_missed <= 1'b0;
      clear_deferred <= 1'b0;
      malformed_pending <= '0;
    end else begin
      slot_d <= slot;
      slot_e[0].valid <= slot_d[0].valid;
      slot_e[0].value <= format(slot_d[0].record_class, slot_d[0].primary);
      slot_e[1].valid <= slot_d[1].valid;
      slot_e[1].value <= format(slot_d[1].record_class, slot_d[1].primary);

      // word verdicts and slot records are both held one more cycle, so the
      // compare does not share a cycle with the lane choice and their order is kept
      slot_f <= slot_e;
      word_f <= word_event;
      if (check_e.valid) piece_missed <= missed_before || mismatch;
      clear_missed <= landed && header.offset == '0 && entry.op == OP_READ;
      clear_deferred <= clear_missed && set_missed;

      // at most two of the first three are valid, so only a malformed frame waits
      candidates = {malformed_event, word_f, slot_f[1], slot_f[0]};
      event_valid <= '0;
      malformed_taken = 1'b0;
      begin
        int lane;
        lane = 0;
        for (int k = 0; k < 4; k++)
          if (candidates[k].valid && lane < 2) begin
            event_valid[lane] <= 1'b1;
            events[lane] <= candidates[k].value;
            if (k == 3) malformed_taken = 1'b1;
            lane = lane + 1;
          end
      end
      malformed_pending <= malformed_pending + 4'(malformed_pulse && malformed_pending != 4'hF)
                           - 4'(malformed_taken);
    end
  end

endmodule
