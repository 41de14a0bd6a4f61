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

  judge_event_t first_event;
  judge_event_t second_event;

  assign first_event  = events[0];
  assign second_event = events[1];

  // trace sampling
  logic [30:0] trace_count;
  logic [30:0] sample_mask;
  logic [1:0]  is_trace;
  logic [1:0]  keep;
  logic [30:0] lane_count [2];

  assign sample_mask = ~(31'h7FFF_FFFF << sample_shift);

  always_comb begin
    is_trace[0] = event_valid[0] && first_event.record_class == CLASS_TRACE;
    is_trace[1] = event_valid[1] && second_event.record_class == CLASS_TRACE;
    lane_count[0] = trace_count;
    lane_count[1] = trace_count + 31'(is_trace[0]);
    for (int lane = 0; lane < 2; lane++)
      keep[lane] = event_valid[lane]
                && (!is_trace[lane]
                    || (trace_enable && sample_shift != 5'd31 && (lane_count[lane] & sample_mask) == '0));
  end

  always_ff @(posedge clock) begin
    trace_count <= trace_count + 31'(is_trace[0]) + 31'(is_trace[1]);
    if (reset || sample_restart)
      trace_count <= '0;
  end

  // trigger
  always_ff @(posedge clock) begin
    trigger <= (keep[0] && trigger_mask[first_event.record_class])
            || (keep[1] && trigger_mask[second_event.record_class]);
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

  always_comb begin
    write_valid = 1'b1;
    write_data  = hold;
    lost        = 2'd0;
    if (!hold_valid) begin
      write_valid = keep[0] || keep[1];
      write_data  = keep[0] ? record_of(first_event) : record_of(second_event);
    end
    if (write_valid && fifo_full)
      lost = 2'd1;
    if (hold_valid && keep[0] && keep[1])
      lost = lost + 2'd1;
  end

  always_ff @(posedge clock) begin
    if (hold_valid) begin
      hold_valid <= keep[0] || keep[1];
      hold       <= keep[0] ? record_of(first_event) : record_of(second_event);
    end else begin
      hold_valid <= keep[0] && keep[1];
      hold       <= record_of(second_event);
    end
    // records the merge takes while the log is disabled or frozen count as dropped here
    dropped <= dropped + 32'(lost) + 32'(record_valid && record_ready && discard);
    if (reset || clear)
      dropped <= '0;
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
