module log_builder
  import serenje_pkg::*;
#(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         clear,

  input  logic [1:0]   event_valid,
  input  judge_event_t events [2],

  input  logic         trace_enable,
  input  logic         sample_restart,
  input  logic [4:0]   sample_shift,
  input  logic [15:0]  trigger_mask,

  output logic         record_valid,
  output log_record_t  record,
  output logic         record_many,
  input  logic         record_ready,
  input  logic         discard,

  output logic         trigger,
  output logic [31:0]  dropped
);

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

  // input stage
  // settings are registered with the events, so each event still meets the
  // settings of its own cycle
  logic [1:0]   event_valid_q;
  judge_event_t events_q [2];
  logic         sampling;
  logic [29:0]  sample_mask;
  logic [15:0]  trigger_mask_q;
  logic         restart_q;

  always_ff @(posedge clock) begin
    event_valid_q  <= event_valid;
    events_q       <= events;
    sampling       <= trace_enable && sample_shift != 5'd31;
    sample_mask    <= ~(30'h3FFF_FFFF << sample_shift);
    trigger_mask_q <= trigger_mask;
    restart_q      <= sample_restart;
    if (reset) begin
      event_valid_q <= '0;
      restart_q     <= 1'b0;
    end
  end

  // trace sampling
  // candidate n is kept when n mod 2^k is 0. the second lane's candidate is
  // n + 1, which is kept when n mod 2^k is 2^k - 1, so no adder sits on the path.
  logic [29:0] trace_count;
  logic [29:0] phase;
  logic [1:0]  is_trace;
  logic [1:0]  keep;

  assign phase = trace_count & sample_mask;

  always_comb begin
    is_trace[0] = event_valid_q[0] && events_q[0].record_class == CLASS_TRACE;
    is_trace[1] = event_valid_q[1] && events_q[1].record_class == CLASS_TRACE;
    keep[0] = event_valid_q[0] && (!is_trace[0] || (sampling && phase == '0));
    keep[1] = event_valid_q[1] && (!is_trace[1] || (sampling && (is_trace[0] ? phase == sample_mask : phase == '0)));
  end

  always_ff @(posedge clock) begin
    trace_count <= trace_count + 30'(is_trace[0]) + 30'(is_trace[1]);
    if (reset || restart_q)
      trace_count <= '0;
  end

  // trigger
  always_ff @(posedge clock) begin
    trigger <= (keep[0] && trigger_mask_q[events_q[0].record_class])
            || (keep[1] && trigger_mask_q[events_q[1].record_class]);
    if (reset)
      trigger <= 1'b0;
  end

  // one record a cycle goes to the fifo, and the second of a pair waits in a holding register
  logic        hold_valid;
  log_record_t hold;
  logic        fifo_full;
  logic        write_valid;
  log_record_t write_data;
  logic [1:0]  lost;
  logic [1:0]  lost_q;
  logic        discarded_q;

  always_comb begin
    write_valid = 1'b1;
    write_data  = hold;
    lost        = 2'd0;
    if (!hold_valid) begin
      write_valid = keep[0] || keep[1];
      write_data  = keep[0] ? record_of(events_q[0]) : record_of(events_q[1]);
    end
    if (write_valid && fifo_full)
      lost = 2'd1;
    if (hold_valid && keep[0] && keep[1])
      lost = lost + 2'd1;
  end

  // losses are counted a cycle late, to keep the counter off the event path
  always_ff @(posedge clock) begin
    if (hold_valid) begin
      hold_valid <= keep[0] || keep[1];
      hold       <= keep[0] ? record_of(events_q[0]) : record_of(events_q[1]);
    end else begin
      hold_valid <= keep[0] && keep[1];
      hold       <= record_of(events_q[1]);
    end
    lost_q      <= lost;
    // records the merge takes while the log is disabled or frozen count as dropped here
    discarded_q <= record_valid && record_ready && discard;
    dropped     <= dropped + 32'(lost_q) + 32'(discarded_q);
    if (reset || clear) begin
      dropped     <= '0;
      lost_q      <= '0;
      discarded_q <= 1'b0;
    end
    if (reset)
      hold_valid <= 1'b0;
  end

  record_fifo #(.WIDTH($bits(log_record_t)), .DEPTH_LOG2(9)) fifo (
    .clock,
    .reset,
    .write_valid,
    .write_data,
    .full        (fifo_full),
    .many        (record_many),
    .read_valid  (record_valid),
    .read_data   (record),
    .read_ready  (record_ready)
  );

endmodule
