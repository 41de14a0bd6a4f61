`timescale 1ns / 1ps

module reset_xcheck;
  import serenje_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  int errors = 0;

  // bus engine with an idle memory, link and scoreboard
  logic        start = 1'b0;
  logic        running, done, error_stop;
  logic [3:0]  error_code;
  logic [23:0] script_pointer;
  logic [31:0] issued_count, repair_count;
  logic        mem_cmd_valid, mem_cmd_write, mem_wdata_valid;
  logic [23:0] mem_cmd_address;
  logic [3:0]  mem_cmd_length;
  logic [31:0] mem_wdata;
  logic [31:0] request_data;
  logic        request_valid, request_last;
  logic        issue_valid, repair_ready;
  op_t         issue_op;
  id_t         issue_id;
  logic [3:0]  issue_length;
  logic [31:0] issue_address, issue_seed;
  logic [1:0]  issue_repair_attempt;
  logic [1:0]  issue_repair_cuts;

  bus_engine engine (
    .clock, .reset,
    .script_base ('0), .start, .stop (1'b0),
    .running, .done, .error_stop, .error_code, .script_pointer, .issued_count, .repair_count,
    .mem_cmd_valid, .mem_cmd_ready (1'b1), .mem_cmd_write, .mem_cmd_address, .mem_cmd_length,
    .mem_wdata_valid, .mem_wdata_ready (1'b1), .mem_rdata_last (1'b0), .mem_wdata,
    .mem_rdata_valid (1'b0), .mem_rdata ('0), .mem_done (1'b0), .mem_ready (1'b1),
    .link_up (1'b1), .epoch ('0),
    .request_data, .request_valid, .request_last, .request_ready (1'b1),
    .offer_valid (1'b1), .offer_tag ('0), .offer_gen ('0),
    .issue_valid, .issue_ready (1'b1), .issue_op, .issue_id, .issue_length, .issue_address, .issue_seed,
    .issue_repair_attempt, .issue_repair_cuts,
    .retire_valid (1'b0), .retire_op (OP_READ), .retire_address ('0), .retire_length ('0),
    .retire_error (1'b0), .retire_retrain (1'b0),
    .retire_exhausted (1'b0),
    .repair_valid (1'b0), .repair_ready, .repair_id ('0), .repair_address ('0), .repair_length ('0),
    .repair_seed ('0), .repair_attempt ('0), .repair_cuts ('0)
  );

  // log builder and merge with no events
  judge_event_t events [2];
  log_record_t  records [4];
  logic [3:0]   record_valid, record_ready, trigger;
  logic [31:0]  dropped [4];
  logic         discard;

  for (genvar port = 0; port < 4; port++) begin : builder
    log_builder #(.PORT(2'(port))) unit (
      .clock, .reset, .clear (1'b0),
      .event_valid ('0), .events, .trace_enable (1'b1), .sample_restart (1'b0), .sample_shift (5'd6),
      .trigger_mask (16'hFFFF),
      .record_valid (record_valid[port]), .record (records[port]), .record_ready (record_ready[port]),
      .discard, .trigger (trigger[port]), .dropped (dropped[port])
    );
  end

  logic [31:0] log_pointer, log_wraps, log_trigger, post_remaining, log_dropped;
  logic        triggered, frozen;
  logic        log_cmd_valid, log_cmd_write, log_wdata_valid;
  logic [23:0] log_cmd_address;
  logic [3:0]  log_cmd_length;
  logic [31:0] log_wdata;

  log_merge merge (
    .clock, .reset, .por_reset (reset), .now ('0),
    .record_valid, .records, .record_ready, .trigger, .discard,
    .log_enable (1'b1), .trigger_arm (1'b1), .trigger_request (1'b0), .log_restart (1'b0),
    .clear_statistics (1'b0),
    .post_count (32'd4),
    .log_pointer, .log_wraps, .log_trigger, .post_remaining, .log_dropped, .triggered, .frozen,
    .mem_cmd_valid (log_cmd_valid), .mem_cmd_ready (1'b1), .mem_cmd_write (log_cmd_write),
    .mem_cmd_address (log_cmd_address), .mem_cmd_length (log_cmd_length),
    .mem_wdata_valid (log_wdata_valid), .mem_wdata_ready (1'b1), .mem_wdata (log_wdata),
    .mem_rdata_valid (1'b0), .mem_rdata ('0), .mem_rdata_last (1'b0), .mem_done (1'b0), .mem_ready (1'b1)
  );

  // statistics with one read in flight
  logic        read_valid = 1'b0;
  logic [31:0] read_data;
  logic        read_data_valid;

  statistics stats (
    .clock, .reset, .clear (1'b0), .class_clear (1'b0), .now ('0),
    .done_valid (1'b0), .done_id ('0), .done_op (OP_READ), .done_latency ('0),
    .event_valid ('0), .events,
    .read_valid, .read_address (10'h100), .read_data, .read_data_valid
  );

  task automatic check(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      $display("ERROR %s unknown after reset: %h", name, value);
      errors++;
    end
  endtask

  initial begin
    events[0] = '0;
    events[1] = '0;
    repeat (3) @(posedge clock);
    reset <= 1'b0;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge clock);
      check("running", running);
      check("done", done);
      check("error_stop", error_stop);
      check("error_code", error_code);
      check("mem_cmd_valid", mem_cmd_valid);
      check("mem_wdata_valid", mem_wdata_valid);
      check("request_valid", request_valid);
      check("issue_valid", issue_valid);
      check("repair_ready", repair_ready);
      check("record_valid", record_valid);
      check("trigger", trigger);
      check("discard", discard);
      check("log_cmd_valid", log_cmd_valid);
      check("log_wdata_valid", log_wdata_valid);
      check("triggered", triggered);
      check("frozen", frozen);
      check("read_data_valid", read_data_valid);
      if (cycle == 2) start <= 1'b1;
      if (cycle == 3) start <= 1'b0;
      read_valid <= (cycle == 5);
      if (read_data_valid) check("read_data", read_data);
    end
    if (errors == 0) $display("PASS reset_xcheck");
    else $display("FAIL reset_xcheck (%0d errors)", errors);
    $finish;
  end

endmodule
