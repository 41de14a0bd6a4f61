module log_builder
  import serenje_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         clear,
  input  logic         statistics_clear,
  input  time_t        now,

  input  logic [1:0]   event_valid,
  input  judge_event_t events [2],

  input  logic         trace_enable,
  input  logic         sample_restart,
  input  logic [4:0]   sample_shift,
  input  logic [15:0]  trigger_mask,
  input  logic         trigger_armed,

  output logic         record_valid,
  output log_record_t  record,
  output logic         record_many,
  output logic         record_raised,
  input  logic         record_ready,
  input  logic         discard,

  output logic         trigger,
  output logic         trigger_queued,
  output logic [31:0]  dropped
);

  // one record per CAP_CYCLES on average, with BURST records of allowance
  localparam int CAP_CYCLES   = 24;
  localparam int BURST        = 8;
  localparam int FILTER_LOG2  = 20;

  function automatic log_record_t record_of(input judge_event_t source);
    log_record_t result;
    result.detail_b     = source.detail_b;
    result.detail_a     = source.detail_a;
    result.time_stamp   = source.time_stamp;
    result.record_class = source.record_class;
    result.port         = PORT;
    result.primary      = source.primary;
    result.op           = source.op;
    result.tag          = source.tag;
    result.gen          = source.gen;
    result.id           = source.id;
    result.epoch        = source.epoch;
    result.offset       = source.offset;
    return result;
  endfunction

  // stale events after a clear
  // events stamped before the clear belong to the old log. the compare is
  // made while the events are registered, and it stops 2^20 cycles after
  // the clear, long before the modulo 2^32 compare could turn over.
  time_t                  cutoff;
  logic                   filtering;
  logic [FILTER_LOG2-1:0] filter_left;
  judge_event_t           first_in;
  judge_event_t           second_in;
  logic [1:0]             stale_in;

  assign first_in  = events[0];
  assign second_in = events[1];

  assign stale_in[0] = filtering && $signed(first_in.time_stamp - cutoff) < 0;
  assign stale_in[1] = filtering && $signed(second_in.time_stamp - cutoff) < 0;

  always_ff @(posedge clock) begin
    if (filtering) begin
      filter_left <= filter_left - 1'b1;
      if (filter_left == '0)
        filtering <= 1'b0;
    end
    if (clear) begin
      cutoff      <= now;
      filtering   <= 1'b1;
      filter_left <= '1;
    end
    if (reset)
      filtering <= 1'b0;
  end

  // input stage
  // settings are registered with the events, so each event still meets the
  // settings of its own cycle
  logic [1:0]   event_valid_q;
  logic [1:0]   stale;
  judge_event_t first_event;
  judge_event_t second_event;
  logic         sampling;
  logic [15:0]  trigger_mask_q;
  logic         armed_q;
  logic         restart_q;

  always_ff @(posedge clock) begin
    event_valid_q  <= event_valid;
    stale          <= stale_in;
    first_event    <= first_in;
    second_event   <= second_in;
    sampling       <= trace_enable && sample_shift != 5'd31;
    trigger_mask_q <= trigger_mask;
    armed_q        <= trigger_armed;
    restart_q      <= sample_restart;
    // events arriving with the clear were made before it
    if (clear)
      stale <= 2'b11;
    if (reset) begin
      event_valid_q <= '0;
      restart_q     <= 1'b0;
    end
  end

  // trace sampling
  // candidate n is kept when n mod 2^k is 0. the second lane's candidate is
  // n + 1, which is kept when n mod 2^k is 2^k - 1, so no adder sits on the path.
  // The phase compares are made a cycle early on the next count, so the record
  // select into the fifo's block ram does not wait for them.
  logic [29:0] trace_count;
  logic [29:0] count_next;
  logic [29:0] mask_next;
  logic        phase_zero;
  logic        phase_full;
  logic [1:0]  is_trace;
  logic [1:0]  keep;

  assign mask_next  = ~(30'h3FFF_FFFF << sample_shift);
  assign count_next = (reset || restart_q) ? 30'd0 : trace_count + 30'(is_trace[0]) + 30'(is_trace[1]);

  assign is_trace[0] = event_valid_q[0] && first_event.record_class == CLASS_TRACE;
  assign is_trace[1] = event_valid_q[1] && second_event.record_class == CLASS_TRACE;
  assign keep[0]     = event_valid_q[0] && !stale[0] && (!is_trace[0] || (sampling && phase_zero));
  assign keep[1]     = event_valid_q[1] && !stale[1] &&
                       (!is_trace[1] || (sampling && (is_trace[0] ? phase_full : phase_zero)));

  always_ff @(posedge clock) begin
    trace_count <= count_next;
    phase_zero  <= (count_next & mask_next) == '0;
    phase_full  <= (count_next & mask_next) == mask_next;
  end

  // both records of a cycle go to the fifo
  logic [1:0]  write_valid;
  logic [$bits(log_record_t):0] write_first;
  logic [$bits(log_record_t):0] write_second;
  logic        room_one;
  logic        room_two;
  logic [1:0]  lost;
  logic [1:0]  lost_q;
  logic        discarded_q;

  logic        fifo_valid;
  logic        fifo_ready;
  logic        fifo_raised;
  logic [1:0]  raises;
  logic [1:0]  written;

  assign raises[0]    = armed_q && keep[0] && trigger_mask_q[first_event.record_class];
  assign raises[1]    = armed_q && keep[1] && trigger_mask_q[second_event.record_class];
  assign write_valid  = {keep[0] && keep[1], keep[0] || keep[1]};
  assign write_first  = keep[0] ? {raises[0], record_of(first_event)} : {raises[1], record_of(second_event)};
  assign write_second = {raises[1], record_of(second_event)};
  assign written      = {write_valid[1] && room_one && room_two, write_valid[0] && room_one};
  assign lost         = !write_valid[0] ? 2'd0 :
                        !room_one ? (write_valid[1] ? 2'd2 : 2'd1) :
                        (write_valid[1] && !room_two) ? 2'd1 : 2'd0;

  // trigger
  // the merge writes its mark only after the record that raised it, so the
  // record is flagged in the fifo and never taken in a batch of four. a
  // raising record that finds the fifo full still fires the trigger.
  logic [1:0] raised_in;
  logic [4:0] raised_waiting;
  logic       raised_out;
  logic       no_raised;

  assign raised_in  = {written[1] && raises[1], written[0] && (keep[0] ? raises[0] : raises[1])};
  assign raised_out = fifo_valid && fifo_ready && fifo_raised;

  always_ff @(posedge clock) begin
    logic [4:0] next;
    next = raised_waiting + 5'(raised_in[0]) + 5'(raised_in[1]) - 5'(raised_out);
    trigger        <= raises != '0 && !clear;
    trigger_queued <= raised_in != '0 && !clear;
    raised_waiting <= next;
    no_raised      <= next == '0;
    if (reset || clear) begin
      trigger        <= 1'b0;
      trigger_queued <= 1'b0;
      raised_waiting <= '0;
      no_raised      <= 1'b1;
    end
  end

  // rate cap
  // with five or more records waiting a port is offered only in fours, so a
  // storming port costs the sdram one command per four records
  localparam int ALLOWANCE_MAX = CAP_CYCLES * BURST;

  logic [7:0] allowance;
  logic       allow_four;
  logic [1:0] batch_rest;
  logic       offer;
  logic       fifo_many;
  logic       taken;

  assign record_valid = fifo_valid && (offer || discard);
  assign record_many  = fifo_many && allow_four && no_raised;
  assign fifo_ready   = record_ready && (offer || discard);
  assign taken        = fifo_valid && fifo_ready && !discard;

  // the offer is registered from the next allowance, so a take never runs
  // ahead of its cycles and only one gate sits on the way to the merge
  always_ff @(posedge clock) begin
    logic [7:0] next;
    logic [1:0] rest;
    next = allowance;
    if (allowance != 8'(ALLOWANCE_MAX))
      next = next + 1'b1;
    if (taken)
      next = next - 8'(CAP_CYCLES);
    rest = batch_rest;
    if (taken)
      rest = batch_rest != '0 ? batch_rest - 1'b1 : allow_four ? 2'd3 : 2'd0;
    if (clear)
      rest = '0;
    allowance  <= next;
    allow_four <= next >= 8'(4 * CAP_CYCLES);
    batch_rest <= rest;
    offer      <= next >= 8'(CAP_CYCLES) && (!fifo_many || next >= 8'(4 * CAP_CYCLES) || rest != '0);
    if (reset) begin
      allowance  <= 8'(ALLOWANCE_MAX);
      allow_four <= 1'b1;
      batch_rest <= '0;
      offer      <= 1'b1;
    end
  end

  // drop count
  // losses are counted a cycle late, to keep the counter off the event path.
  // records the merge takes while the log is disabled or frozen count here.
  always_ff @(posedge clock) begin
    lost_q      <= clear ? 2'd0 : lost;
    discarded_q <= fifo_valid && fifo_ready && discard && !clear;
    dropped     <= dropped + 32'(lost_q) + 32'(discarded_q);
    if (reset || statistics_clear) begin
      dropped     <= '0;
      lost_q      <= '0;
      discarded_q <= 1'b0;
    end
  end

  assign record_raised = fifo_raised;

  record_fifo #(.WIDTH($bits(log_record_t) + 1), .DEPTH_LOG2(9)) fifo (
    .clock,
    .reset,
    .flush        (clear),
    .write_valid,
    .write_first,
    .write_second,
    .room_one,
    .room_two,
    .many         (fifo_many),
    .read_valid   (fifo_valid),
    .read_data    ({fifo_raised, record}),
    .read_ready   (fifo_ready)
  );

endmodule
