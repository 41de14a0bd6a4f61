module log_merge
  import serenje_pkg::*;
#(
  parameter int RING_RECORDS = LOG_RING_RECORDS
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         por_reset,
  input  time_t        now,

  input  logic [3:0]   record_valid,
  input  logic [3:0]   record_many,
  input  logic [3:0]   record_raised,
  input  log_record_t  records [4],
  output logic [3:0]   record_ready,
  input  logic [3:0]   trigger,
  input  logic [3:0]   trigger_queued,
  output logic         discard,

  input  logic         log_enable,
  input  logic         trigger_arm,
  input  logic         trigger_request,
  input  logic         log_restart,
  input  logic         clear_statistics,
  input  logic [4:0]   ring_size,
  output logic         flush,
  output logic         statistics_flush,
  input  logic         keep_unread,
  input  logic         read_write,
  input  logic [$clog2(RING_RECORDS):0] read_value,
  input  logic [31:0]  post_count,
  output logic [31:0]  log_pointer,
  output logic [31:0]  log_written,
  output logic [31:0]  log_wraps,
  output logic [31:0]  log_trigger,
  output logic [31:0]  post_remaining,
  output logic [31:0]  log_dropped,
  output logic [31:0]  log_read,
  output logic [31:0]  log_overrun,
  output logic         triggered,
  output logic         frozen,

  output logic         mem_cmd_valid,
  input  logic         mem_cmd_ready,
  output logic         mem_cmd_write,
  output logic [23:0]  mem_cmd_address,
  output logic [3:0]   mem_cmd_length,
  output logic         mem_wdata_valid,
  input  logic         mem_wdata_ready,
  output logic [31:0]  mem_wdata,
  // verilator lint_off UNUSEDSIGNAL
  // the log only writes
  input  logic         mem_rdata_valid,
  input  logic [31:0]  mem_rdata,
  input  logic         mem_rdata_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         mem_done,
  input  logic         mem_ready
);

  localparam int RING_BITS     = $clog2(RING_RECORDS);
  localparam int RING_BITS_MIN = 10;
  localparam int BATCH         = 4;
  localparam int MAX_IN_FLIGHT = 16;
  localparam int MAX_COMMANDS  = 4;

  localparam logic [31:0] MARK_RESET   = 32'd1;
  localparam logic [31:0] MARK_TRIGGER = 32'd2;
  localparam logic [31:0] MARK_CLEAR   = 32'd3;

  logic        trigger_mark_pending;
  logic        trigger_mark_ready;
  logic        reset_mark_pending;
  logic        clear_mark_pending;
  time_t       clear_mark_time;
  logic        mark_take;
  logic        record_take;
  logic        restart_pending;
  logic        restart_statistics;
  logic        restart_now;

  // ring size
  // the size is taken at power-on and at a log clear, and every limit that
  // depends on it is registered then
  logic [RING_BITS:0]   ring_records;
  logic [RING_BITS-1:0] ring_mask;
  logic [RING_BITS:0]   reserve_limit;
  logic [RING_BITS:0]   room_limit;
  logic                 size_take;
  logic [4:0]           size_bits;

  assign size_bits = ring_size < 5'(RING_BITS_MIN) ? 5'(RING_BITS_MIN) :
                     ring_size > 5'(RING_BITS) ? 5'(RING_BITS) : ring_size;

  always_ff @(posedge clock) begin
    logic [RING_BITS:0] size;
    size = (RING_BITS + 1)'(1) << size_bits;
    if (size_take) begin
      ring_records  <= size;
      ring_mask     <= RING_BITS'(size - 1'b1);
      reserve_limit <= size - (size >> 5);
      room_limit    <= size - (size >> 5) - (RING_BITS + 1)'(BATCH);
    end
  end

  // ring position, counted modulo twice the largest ring
  logic [RING_BITS:0]   issue_count;
  logic [RING_BITS:0]   written_count;
  logic [RING_BITS-1:0] issue_index;

  assign issue_index = issue_count[RING_BITS-1:0] & ring_mask;

  // the counters' next values for both batch sizes are formed from registers,
  // so the take decision and the memory's done only steer muxes. the issue
  // count moves on in the cycle after a take, from a registered step, to keep
  // its wide mux off the take path. no take can follow in that cycle.
  logic               issue_advance;
  logic               issue_batch;
  logic [RING_BITS:0] issue_plus_one;
  logic [RING_BITS:0] issue_plus_batch;
  logic [RING_BITS:0] written_plus_one;
  logic [RING_BITS:0] written_plus_batch;
  logic               wrap_one;
  logic               wrap_batch;

  assign issue_plus_one     = issue_count + 1'b1;
  assign issue_plus_batch   = issue_count + (RING_BITS + 1)'(BATCH);
  assign written_plus_one   = written_count + 1'b1;
  assign written_plus_batch = written_count + (RING_BITS + 1)'(BATCH);
  assign wrap_one           = ((written_plus_one ^ written_count) & ring_records) != '0;
  assign wrap_batch         = ((written_plus_batch ^ written_count) & ring_records) != '0;

  // unread records
  // the compares on the unread count are made from the counters and
  // registered, so the take decision starts from flops and waits one cycle
  // after a host write. decisions are at least five cycles apart. in keep
  // mode the count never exceeds the ring, so a bit above the ring mask marks
  // a full ring. the compares still hold the old limits in the cycle after a
  // size change, so nothing is taken in that cycle.
  logic [RING_BITS:0] read_count;
  logic [RING_BITS:0] unread_next;
  logic [RING_BITS:0] read_distance;
  logic               read_settling;
  logic               limits_settling;
  logic               ring_full;
  logic               ring_reserve;
  logic               batch_room;
  logic               read_accept;
  logic [RING_BITS:0] handed_count;

  assign read_distance = handed_count - (RING_BITS + 1)'(read_value);
  assign read_accept   = read_write && read_distance <= ring_records;
  assign unread_next   = issue_count - read_count;

  always_ff @(posedge clock) begin
    limits_settling <= size_take;
    ring_full       <= (unread_next & ~{1'b0, ring_mask}) != '0;
    ring_reserve    <= unread_next >= reserve_limit;
    batch_room      <= unread_next <= room_limit;
  end

  // records handed to the memory
  // the port releases no write before it holds the last word, so the slots of
  // a command can change only after that word is taken. the read count is
  // then pulled up to the handed count less the ring, and every record it
  // passes is counted as overrun. a command that a reset voids before its
  // last word moves neither count. the handed count only moves forward,
  // because after a reset the merge writes again from the last done.
  logic [RING_BITS:0] command_end;
  logic [RING_BITS:0] wdata_end;
  logic               wdata_last;
  logic               handover;
  logic               handed;
  logic               handed_late;
  logic               handed_ahead;
  logic [RING_BITS:0] handed_end;
  logic [RING_BITS:0] floor_count;
  logic [RING_BITS:0] excess;
  logic               read_moved;
  logic               read_moved_late;
  logic               catch_up;

  assign handover = mem_wdata_valid && mem_wdata_ready && wdata_last;
  assign catch_up = excess[RING_BITS:3] == '0 && excess[2:0] != '0 && !read_moved && !read_moved_late &&
                    !read_write;

  always_ff @(posedge clock) begin
    logic [RING_BITS:0] step;
    step = handed_end - handed_count;

    handed       <= handover;
    handed_late  <= handed;
    handed_ahead <= step != '0 && !step[RING_BITS];
    if (handover)
      handed_end <= wdata_end;
    if (handed_late && handed_ahead)
      handed_count <= handed_end;

    // the excess is two cycles behind the read count, so it waits two cycles after every move
    floor_count     <= handed_count - ring_records;
    excess          <= floor_count - read_count;
    read_moved      <= read_accept || catch_up || size_take;
    read_moved_late <= read_moved;

    if (por_reset || restart_now) begin
      handed       <= 1'b0;
      handed_late  <= 1'b0;
      handed_count <= '0;
    end
  end

  // reset and clear marks
  always_ff @(posedge clock) begin
    if (mark_take && reset_mark_pending)
      reset_mark_pending <= 1'b0;
    else if (mark_take && clear_mark_pending && !trigger_mark_ready)
      clear_mark_pending <= 1'b0;
    // the builders empty their fifos in the flush cycle and keep only events
    // stamped from then on, so the mark carries the same time
    if (flush) begin
      clear_mark_pending <= 1'b1;
      clear_mark_time    <= now;
    end
    if (reset) begin
      reset_mark_pending <= 1'b1;
      clear_mark_pending <= 1'b0;
    end
  end

  // trigger and freeze
  time_t                trigger_time;
  logic [3:0]           trigger_ports;
  logic [3:0]           awaited;
  logic [1:0]           trigger_port;
  logic [RING_BITS-1:0] trigger_index;
  logic                 fire;
  logic [20:0]          post_left;
  logic                 counted_take;
  logic                 post_four;
  logic                 batch_four;
  logic [20:0]          post_less_one;
  logic [20:0]          post_less_batch;
  logic                 post_last_one;
  logic                 post_last_batch;

  assign post_less_one   = post_left - 21'd1;
  assign post_less_batch = post_left - 21'(BATCH);
  assign post_last_one   = post_left == 21'd1;
  assign post_last_batch = post_left == 21'(BATCH);

  assign fire         = trigger_arm && !triggered && ((|trigger) || trigger_request);
  assign counted_take = record_take && triggered && !trigger_mark_pending;
  assign post_four    = !trigger_mark_pending && post_left[20:2] != '0;

  // the mark waits until each port that raised the trigger has given up its
  // raising record, which that port offers only on its own
  always_ff @(posedge clock) begin
    logic [3:0] awaited_next;
    logic       pending_next;
    awaited_next = awaited & ~(record_ready & record_valid & record_raised);
    pending_next = trigger_mark_pending;
    if (fire) begin
      triggered            <= 1'b1;
      trigger_time         <= now;
      trigger_ports        <= trigger;
      trigger_port         <= trigger[0] ? 2'd0 : trigger[1] ? 2'd1 : trigger[2] ? 2'd2 : trigger[3] ? 2'd3 : 2'd0;
      post_left            <= post_count[20:0];
      awaited_next         = trigger & trigger_queued;
      pending_next         = 1'b1;
    end
    if (trigger_mark_ready && mark_take && !reset_mark_pending) begin
      pending_next  = 1'b0;
      trigger_index <= issue_index;
      if (post_count == '0)
        frozen <= 1'b1;
    end else if (counted_take) begin
      post_left <= batch_four ? post_less_batch : post_less_one;
      if (batch_four ? post_last_batch : post_last_one)
        frozen <= 1'b1;
    end
    // a reset or a flush empties the builders' fifos
    if (reset || flush)
      awaited_next = '0;
    // the trigger state outlives a core reset
    if (por_reset || restart_now) begin
      triggered     <= 1'b0;
      pending_next  = 1'b0;
      awaited_next  = '0;
      trigger_ports <= '0;
      trigger_port  <= '0;
      trigger_index <= '0;
      post_left     <= '0;
      frozen        <= 1'b0;
    end
    awaited              <= awaited_next;
    trigger_mark_pending <= pending_next;
    trigger_mark_ready   <= pending_next && awaited_next == '0;
  end

  // marks
  log_record_t mark;

  always_comb begin
    mark = '0;
    mark.record_class = CLASS_MARK;
    if (reset_mark_pending) begin
      mark.time_stamp = now;
      mark.detail_a   = MARK_RESET;
    end else if (trigger_mark_ready) begin
      mark.port       = trigger_port;
      mark.tag        = {4'b0, trigger_ports};
      mark.time_stamp = trigger_time;
      mark.detail_a   = MARK_TRIGGER;
      mark.detail_b   = trigger_ports == '0 ? 32'd4 : 32'(trigger_port);
    end else begin
      mark.time_stamp = clear_mark_time;
      mark.detail_a   = MARK_CLEAR;
    end
  end

  // batch selection
  // a command carries one mark, one record, or four records of one port when
  // that port has at least four waiting. a batch never runs past the end of
  // the ring, and after a trigger it never runs past the post count.
  log_record_t current;
  logic        current_valid;
  log_record_t mark_held;
  logic        mark_sending;
  logic [1:0]  word;
  logic [1:0]  turn;
  logic [1:0]  chosen;
  logic [1:0]  batch_port;
  logic [2:0]  batch_left;
  logic        batch_fits;
  logic        idle;
  logic        can_start;
  logic        capture;
  logic [4:0]  in_flight;
  logic [2:0]  commands;

  logic [3:0]  trace_waiting;

  always_comb begin
    chosen = turn;
    for (int step = 3; step >= 0; step--)
      if (record_valid[2'(turn + 2'(step))])
        chosen = 2'(turn + 2'(step));
  end

  for (genvar port = 0; port < 4; port++) begin : waiting
    // only the class of the waiting record is looked at here
    /* verilator lint_off UNUSEDSIGNAL */
    log_record_t head;
    /* verilator lint_on UNUSEDSIGNAL */
    assign head                = records[port];
    assign trace_waiting[port] = head.record_class == CLASS_TRACE;
  end

  // with keep_unread set a full ring takes no more records, and trace stops
  // once the ring is within the reserve, so the last room goes to errors
  logic overrun_take;
  logic dropping;
  logic dropped_now;

  assign idle         = batch_left == '0 && !current_valid && !mark_sending && record_ready == '0 && !mem_cmd_valid;
  assign can_start    = idle && mem_ready && !restart_pending && log_enable && !frozen && !read_write && !read_settling &&
                        !limits_settling && in_flight <= 5'(MAX_IN_FLIGHT - BATCH) && commands != 3'(MAX_COMMANDS);
  assign mark_take    = can_start && (reset_mark_pending || trigger_mark_ready || clear_mark_pending) &&
                        !(keep_unread && ring_full);
  assign overrun_take = can_start && !mark_take && record_valid != '0 && keep_unread &&
                        (ring_full || (ring_reserve && trace_waiting[chosen]));
  assign record_take  = can_start && !mark_take && !overrun_take && record_valid != '0;
  assign batch_fits   = !(&(issue_count[RING_BITS-1:2] | ~ring_mask[RING_BITS-1:2])) || issue_count[1:0] == '0;
  assign batch_four   = record_many[chosen] && batch_fits && (!triggered || post_four) && (batch_room || !keep_unread);
  assign capture      = (record_ready & record_valid) != '0 && !discard && !dropping;
  assign dropped_now  = (record_ready & record_valid) != '0 && dropping;

  assign restart_now = restart_pending && !flush && in_flight == '0 && commands == '0 && idle;

  // record sizes of the commands awaiting done
  logic [MAX_COMMANDS-1:0][1:0] sizes;
  logic [1:0]                   size_head;
  logic [1:0]                   size_tail;
  logic [2:0]                   done_records;
  logic                         done_counted;
  logic                         done_batch;

  logic [4:0]                   lost_records;

  assign done_counted = mem_done && commands != '0;
  assign lost_records = in_flight + 5'(capture) - 5'(done_records);
  assign done_records = done_counted ? 3'(sizes[size_head]) + 3'd1 : 3'd0;
  assign done_batch   = sizes[size_head] != '0;

  // command, capture and word stream
  logic words_allowed;

  assign mem_cmd_write = 1'b1;
  assign words_allowed = (!mem_wdata_valid || mem_wdata_ready) && (!mem_cmd_valid || mem_cmd_ready);

  always_ff @(posedge clock) begin
    logic [RING_BITS:0] written_next;

    if (mem_cmd_valid && mem_cmd_ready)
      mem_cmd_valid <= 1'b0;
    if (mem_wdata_valid && mem_wdata_ready)
      mem_wdata_valid <= 1'b0;

    // discard pops last one cycle, and only while no batch is being captured
    discard      <= (!log_enable || frozen) && batch_left == '0;
    record_ready <= '0;
    if (discard && (!log_enable || frozen) && batch_left == '0)
      record_ready <= record_valid & ~record_ready;

    issue_advance <= mark_take || record_take;
    issue_batch   <= record_take && batch_four;
    if (issue_advance)
      issue_count <= issue_batch ? issue_plus_batch : issue_plus_one;

    if (mark_take || record_take) begin
      mem_cmd_valid   <= 1'b1;
      mem_cmd_address <= SDRAM_LOG_BASE + {1'b0, issue_index, 2'b00};
      sizes[size_tail] <= '0;
      size_tail        <= size_tail + 1'b1;
    end

    if (mark_take) begin
      mark_held      <= mark;
      mark_sending   <= 1'b1;
      word           <= '0;
      mem_cmd_length <= 4'd3;
    end

    if (overrun_take) begin
      record_ready[chosen] <= 1'b1;
      batch_port           <= chosen;
      turn                 <= chosen + 2'd1;
      dropping             <= 1'b1;
    end
    if (dropped_now)
      dropping <= 1'b0;

    log_overrun <= log_overrun + 32'(catch_up ? excess[2:0] : 3'd0) + 32'(dropped_now);
    if (catch_up)
      read_count <= read_count + (RING_BITS + 1)'(excess[2:0]);

    read_settling <= 1'b0;
    if (read_accept) begin
      read_count    <= (RING_BITS + 1)'(read_value);
      read_settling <= 1'b1;
    end
    if (mark_take || record_take)
      command_end <= record_take && batch_four ? issue_plus_batch : issue_plus_one;
    if (record_take) begin
      record_ready[chosen] <= 1'b1;
      batch_port           <= chosen;
      turn                 <= chosen + 2'd1;
      batch_left           <= batch_four ? 3'(BATCH) : 3'd1;
      mem_cmd_length       <= batch_four ? 4'(4 * BATCH - 1) : 4'd3;
      sizes[size_tail]     <= batch_four ? 2'(BATCH - 1) : 2'd0;
    end

    // the next record of a batch is asked for as the last word of the
    // current one leaves, and its first word goes straight to the output.
    if (capture) begin
      batch_left <= batch_left - 1'b1;
      if (words_allowed) begin
        mem_wdata       <= records[batch_port][31:0];
        mem_wdata_valid <= 1'b1;
        wdata_last      <= 1'b0;
        word            <= 2'd1;
      end else begin
        word <= 2'd0;
      end
      current       <= records[batch_port];
      current_valid <= 1'b1;
    end else if (mark_sending && words_allowed) begin
      mem_wdata       <= mark_held[32 * word +: 32];
      mem_wdata_valid <= 1'b1;
      wdata_last      <= word == 2'd3;
      wdata_end       <= command_end;
      word            <= word + 2'd1;
      if (word == 2'd3)
        mark_sending <= 1'b0;
    end else if (current_valid && words_allowed) begin
      mem_wdata       <= current[32 * word +: 32];
      mem_wdata_valid <= 1'b1;
      wdata_last      <= word == 2'd3 && batch_left == '0;
      wdata_end       <= command_end;
      word            <= word + 2'd1;
      if (word == 2'd3) begin
        current_valid <= 1'b0;
        if (batch_left != '0)
          record_ready[batch_port] <= 1'b1;
      end
    end
    if (record_ready[batch_port] && !record_valid[batch_port] && (batch_left != '0 || dropping) && !discard)
      record_ready[batch_port] <= 1'b1;

    // confirmation
    written_next = !done_counted ? written_count : done_batch ? written_plus_batch : written_plus_one;
    if (done_counted) begin
      size_head     <= size_head + 1'b1;
      written_count <= written_next;
      if (done_batch ? wrap_batch : wrap_one)
        log_wraps <= log_wraps + 32'd1;
    end
    commands  <= commands + 3'(mark_take || record_take) - 3'(done_counted);
    in_flight <= in_flight + 5'(mark_take) + 5'(capture) - 5'(done_records);

    // a memory reset voids every unconfirmed record, so the ring resumes at the last confirmed one.
    // records of a batch not yet taken stay in their builder.
    if (!mem_ready) begin
      mem_cmd_valid   <= 1'b0;
      mem_wdata_valid <= 1'b0;
      current_valid   <= 1'b0;
      mark_sending    <= 1'b0;
      batch_left      <= '0;
      record_ready    <= '0;
      dropping        <= 1'b0;
      size_head       <= '0;
      size_tail       <= '0;
      commands        <= '0;
      in_flight       <= '0;
      issue_count     <= done_counted ? written_next : written_count;
      issue_advance   <= 1'b0;
      log_dropped     <= log_dropped + 32'(lost_records);
    end

    // joint clear
    // the class counts and the port drop counts are cleared in the flush cycle, so they start
    // where the builders stop taking old events
    flush            <= restart_now;
    statistics_flush <= restart_now && restart_statistics;
    if (log_restart)
      restart_pending <= 1'b1;
    if (log_restart && clear_statistics)
      restart_statistics <= 1'b1;
    if (flush) begin
      restart_pending    <= 1'b0;
      restart_statistics <= 1'b0;
    end
    if (restart_now) begin
      issue_count     <= '0;
      issue_advance   <= 1'b0;
      written_count   <= '0;
      log_wraps       <= '0;
      log_dropped     <= '0;
      read_count      <= '0;
      log_overrun     <= '0;
    end

    // a core reset drops the records in flight and resumes the ring after the last confirmed one
    if (reset) begin
      mem_cmd_valid   <= 1'b0;
      mem_wdata_valid <= 1'b0;
      current_valid   <= 1'b0;
      mark_sending    <= 1'b0;
      batch_left      <= '0;
      record_ready    <= '0;
      dropping        <= 1'b0;
      read_settling   <= 1'b0;
      discard         <= 1'b0;
      turn            <= '0;
      size_head       <= '0;
      size_tail       <= '0;
      commands        <= '0;
      in_flight       <= '0;
      issue_count     <= written_count;
      issue_advance   <= 1'b0;
      restart_pending    <= 1'b0;
      restart_statistics <= 1'b0;
      flush              <= 1'b0;
      statistics_flush   <= 1'b0;
    end
    if (por_reset) begin
      issue_count   <= '0;
      issue_advance <= 1'b0;
      written_count <= '0;
      log_wraps     <= '0;
      log_dropped   <= '0;
      read_count    <= '0;
      log_overrun   <= '0;
    end
  end

  assign size_take   = por_reset || restart_now;
  assign log_pointer = 32'(written_count[RING_BITS-1:0] & ring_mask);
  assign log_written = 32'(written_count);
  assign log_read    = 32'(read_count);
  assign post_remaining = 32'(post_left);
  assign log_trigger = {21'(trigger_index), 5'd0, trigger_port, triggered && trigger_ports == '0, frozen, triggered,
                        trigger_arm};

`ifndef SYNTHESIS
  // take spacing
  // the issue count, and the compares made from it, trail a take of a mark or record by one and two
  // cycles, and are right only because no decision comes within three cycles of such a take
  int cycles_since_take;

  always_ff @(posedge clock) begin
    if (reset || por_reset) cycles_since_take <= 5;
    else if (mark_take || record_take) cycles_since_take <= 1;
    else if (cycles_since_take < 5) cycles_since_take <= cycles_since_take + 1;
    if (!reset && !por_reset && (mark_take || record_take || overrun_take))
      assert (cycles_since_take >= 3)
        else $error("log merge: take %0d cycles after the last one", cycles_since_take);
  end

  // unread slots
  // the handed count moves three cycles after a handover, and the read count follows within seven
  // more, so it never trails by more than a command. no done, before or after a reset, lands on a slot that
  // the counts still call unread, and the written count never passes the records handed over.
  logic [RING_BITS:0] trail;
  logic [RING_BITS:0] done_trail;
  logic [RING_BITS:0] handed_ahead_of_written;
  int                 trail_cycles;

  assign trail                   = handed_count - ring_records - read_count;
  assign done_trail              = (done_batch ? written_plus_batch : written_plus_one) - ring_records - read_count;
  assign handed_ahead_of_written = handed_count - written_count;

  always_ff @(posedge clock) begin
    if (por_reset || restart_now || trail == '0 || trail[RING_BITS]) trail_cycles <= 0;
    else trail_cycles <= trail_cycles + 1;
    if (!por_reset && !restart_now && !flush && !limits_settling) begin
      assert (trail == '0 || trail[RING_BITS] || trail <= (RING_BITS + 1)'(BATCH))
        else $error("log merge: read count %0d trails the handed count %0d by %0d", read_count, handed_count, trail);
      assert (trail_cycles <= 7)
        else $error("log merge: read count trails the handed count for %0d cycles", trail_cycles);
      assert (handed_ahead_of_written <= (RING_BITS + 1)'(MAX_IN_FLIGHT))
        else $error("log merge: written count %0d not within 16 records below the handed count %0d", written_count,
                    handed_count);
      if (done_counted)
        assert (done_trail == '0 || done_trail[RING_BITS])
          else $error("log merge: a done lands on unread record %0d", read_count);
    end
  end
`endif

endmodule
