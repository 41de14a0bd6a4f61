module xcheck_top
  import serenje_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        start,
  input  logic        read_valid,

  output logic        running,
  output logic        done,
  output logic        error_stop,
  output logic [3:0]  error_code,
  output logic        mem_cmd_valid,
  output logic        mem_wdata_valid,
  output logic        request_valid,
  output logic        issue_valid,
  output logic        repair_ready,

  output logic [3:0]  record_valid,
  output logic [3:0]  trigger,
  output logic        discard,
  output logic        flush,
  output logic        statistics_flush,
  output logic        log_cmd_valid,
  output logic        log_wdata_valid,
  output logic        triggered,
  output logic        frozen,

  output logic [31:0] read_data,
  output logic        read_data_valid
);

  /* verilator lint_off PINCONNECTEMPTY */

  // bus engine with an idle memory, link and scoreboard
  bus_engine engine (
    .clock, .reset,
    .script_base ('0), .start, .stop (1'b0),
    .running, .done, .error_stop, .error_code, .script_pointer (), .issued_count (), .repair_count (),
    .mem_cmd_valid, .mem_cmd_ready (1'b1), .mem_cmd_write (), .mem_cmd_address (), .mem_cmd_length (),
    .mem_wdata_valid, .mem_wdata_ready (1'b1), .mem_rdata_last (1'b0), .mem_wdata (),
    .mem_rdata_valid (1'b0), .mem_rdata ('0), .mem_done (1'b0), .mem_ready (1'b1),
    .link_up (1'b1), .epoch ('0),
    .request_data (), .request_valid, .request_last (), .request_ready (1'b1),
    .offer_valid (1'b1), .offer_tag ('0), .offer_gen ('0),
    .issue_valid, .issue_ready (1'b1), .issue_op (), .issue_id (), .issue_length (), .issue_address (),
    .issue_seed (), .issue_repair_attempt (), .issue_repair_cuts (),
    .retire_valid (1'b0), .retire_op (OP_READ), .retire_address ('0), .retire_length ('0),
    .retire_error (1'b0), .retire_retrain (1'b0), .retire_exhausted (1'b0),
    .repair_valid (1'b0), .repair_ready, .repair_id ('0), .repair_address ('0), .repair_length ('0),
    .repair_seed ('0), .repair_attempt ('0), .repair_cuts ('0)
  );

  // log builders and merge with no events
  judge_event_t events [2];
  log_record_t  records [4];
  logic [3:0]   record_ready;
  logic [3:0]   record_many;
  logic [3:0]   record_raised;
  logic [3:0]   trigger_queued;

  assign events[0] = '0;
  assign events[1] = '0;

  for (genvar port = 0; port < 4; port++) begin : builder
    log_builder #(.PORT(2'(port))) unit (
      .clock, .reset, .clear (flush), .statistics_clear (statistics_flush), .now ('0),
      .event_valid ('0), .events, .trace_enable (1'b1), .sample_restart (1'b0), .sample_shift (5'd6),
      .trigger_mask (16'hFFFF), .trigger_armed (!triggered), .record_raised (record_raised[port]),
      .record_valid (record_valid[port]), .record (records[port]), .record_many (record_many[port]),
      .record_ready (record_ready[port]), .discard, .trigger (trigger[port]),
      .trigger_queued (trigger_queued[port]), .dropped ()
    );
  end

  log_merge merge (
    .clock, .reset, .por_reset (reset), .now ('0),
    .record_valid, .record_many, .record_raised, .records, .record_ready, .trigger, .trigger_queued, .discard,
    .log_enable (1'b1), .trigger_arm (1'b1), .trigger_request (1'b0), .log_restart (1'b0),
    .clear_statistics (1'b0), .ring_size (5'd21), .flush, .statistics_flush,
    .keep_unread (1'b0), .read_write (1'b0), .read_value ('0), .post_count (32'd4),
    .log_pointer (), .log_written (), .log_wraps (), .log_trigger (), .post_remaining (), .log_dropped (),
    .log_read (), .log_overrun (), .triggered, .frozen,
    .mem_cmd_valid (log_cmd_valid), .mem_cmd_ready (1'b1), .mem_cmd_write (), .mem_cmd_address (),
    .mem_cmd_length (), .mem_wdata_valid (log_wdata_valid), .mem_wdata_ready (1'b1), .mem_wdata (),
    .mem_rdata_valid (1'b0), .mem_rdata ('0), .mem_rdata_last (1'b0), .mem_done (1'b0), .mem_ready (1'b1)
  );

  // statistics with the histogram at its reset setting
  statistics stats (
    .clock, .reset, .clear (1'b0), .class_clear (statistics_flush), .now ('0),
    .histogram_control (HISTOGRAM_CONTROL_RESET), .histogram_offset ('0), .histogram_clear (1'b0),
    .done_valid (1'b0), .done_id ('0), .done_op (OP_READ), .done_latency ('0),
    .event_valid ('0), .events,
    .read_valid, .read_address (10'h100), .read_data, .read_data_valid
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
