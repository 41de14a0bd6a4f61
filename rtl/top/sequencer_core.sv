module sequencer_core
  import serenje_pkg::*;
#(
  parameter bit GOLDEN        = 1'b0,
  parameter bit FIELD_UPGRADE = 1'b1
) (
  input  logic              core_clock,
  input  logic              core_reset,
  input  logic              core_power_on_reset,
  output logic              core_reset_request,

  input  logic [PORTS-1:0]  tx_eclk,
  input  logic [PORTS-1:0]  tx_sclk,
  input  logic [PORTS-1:0]  tx_reset,

  input  logic              mem_clock,
  input  logic              mem_forward_clock,
  input  logic              mem_reset,
  input  logic              mem_pin_reset,
  output logic              memory_reset_request,

  input  logic              bridge_clock,
  input  logic              bridge_reset,

  input  logic [PORTS-1:0]  rx_clock_p,
  input  logic [15:0]       rx_lane_p,
  output logic [PORTS-1:0]  tx_clock_p,
  output logic [15:0]       tx_lane_p,

  output logic              sdram_clock,
  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_bank,
  output logic [12:0]       sdram_address,
  output logic              sdram_dqm,
  output logic [31:0]       sdram_dq_out,
  output logic [31:0]       sdram_dq_release,
  input  logic [31:0]       sdram_dq_in,

  input  logic [7:0]        bridge_data_in,
  output logic [7:0]        bridge_data_out,
  output logic              bridge_data_output_enable,
  input  logic              bridge_rxf_n,
  input  logic              bridge_txe_n,
  output logic              bridge_rd_n,
  output logic              bridge_wr_n,
  output logic              bridge_oe_n,

  output logic              flash_cs_n,
  output logic              flash_mosi,
  input  logic              flash_miso,

  input  logic              trigger_in,
  output logic              trigger_out,
  output logic [PORTS-1:0]  link_up
);

  time_t now;

  // register file outputs
  logic                    statistics_clear;
  logic [PORTS-1:0]        port_enable;
  logic [PORTS-1:0]        port_start;
  logic [PORTS-1:0]        port_stop;
  logic [PORTS-1:0]        port_retrain;
  logic [PORTS-1:0]        port_trace_enable;
  logic [PORTS-1:0][23:0]  script_base;
  logic [PORTS-1:0][8:0]   outstanding_limit;
  logic [PORTS-1:0][31:0]  timeout;
  logic [PORTS-1:0][31:0]  quarantine;
  logic [PORTS-1:0][4:0]   sample_shift;
  logic [PORTS-1:0][15:0]  trigger_mask;
  histogram_control_t [PORTS-1:0] histogram_control;
  logic [PORTS-1:0][31:0]  histogram_offset;
  logic [PORTS-1:0]        histogram_clear;
  logic                    pointer_unlock;
  logic                    pointer_written;

  // port status
  logic [PORTS-1:0]        running;
  logic [PORTS-1:0]        done;
  logic [PORTS-1:0]        error_stop;
  logic [PORTS-1:0]        table_ready;
  epoch_t [PORTS-1:0]      epoch;
  logic [PORTS-1:0][31:0]  issued;
  logic [PORTS-1:0][31:0]  completed;
  logic [PORTS-1:0][8:0]   outstanding;
  logic [PORTS-1:0][31:0]  crc_errors;
  logic [PORTS-1:0][31:0]  retrains;
  logic [PORTS-1:0][31:0]  log_dropped;
  logic [PORTS-1:0][31:0]  frames;
  logic [PORTS-1:0][23:0]  script_pointer;
  logic [PORTS-1:0][2:0]   training_state;
  logic [PORTS-1:0][3:0]   stop_reason;
  logic                    log_frozen;

  // statistics reads
  logic [9:0]              statistics_read_address;
  logic [PORTS-1:0]        statistics_read_valid;
  logic [PORTS-1:0][31:0]  statistics_read_data;
  logic [PORTS-1:0]        statistics_read_data_valid;

  // core memory clients: fetch 0..3, then log
  logic [4:0]              cmd_valid;
  logic [4:0]              cmd_ready;
  logic [4:0]              cmd_write;
  logic [4:0][23:0]        cmd_address;
  logic [4:0][3:0]         cmd_length;
  logic [4:0]              wdata_valid;
  logic [4:0]              wdata_ready;
  logic [4:0][31:0]        wdata;
  logic [4:0]              rdata_valid;
  logic [4:0][31:0]        rdata;
  logic [4:0]              rdata_last;
  logic [4:0]              mem_done;
  logic                    mem_ready;

  // log records toward the merge
  logic [PORTS-1:0]        record_valid;
  logic [PORTS-1:0]        record_many;
  logic [PORTS-1:0]        record_raised;
  logic                    trigger_armed;
  log_record_t             records [PORTS];
  logic                    log_clear;
  logic                    log_flush;
  logic                    statistics_flush;
  logic                    log_discard;
  logic [PORTS-1:0]        record_ready;
  logic [PORTS-1:0]        port_trigger;
  logic [PORTS-1:0]        port_trigger_queued;

  // outputs left open are kept for unit benches and later registers
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar p = 0; p < PORTS; p++) begin : port

    // settings copy beside the port
    // the register file sits far from the ports, so its outputs cross in two plain register
    // stages with nothing between them, which lets the placer put the first halfway. keep stops
    // synthesis from merging the copies of shared bits.
    logic         local_enable;
    logic         local_start;
    logic         local_stop;
    logic         local_retrain;
    logic         local_trace_enable;
    logic         local_statistics_clear;
    logic [23:0]  local_script_base;
    logic [8:0]   local_outstanding_limit;
    logic [31:0]  local_timeout;
    logic [31:0]  local_quarantine;
    logic [4:0]   local_sample_shift;
    logic [15:0]  local_trigger_mask;
    histogram_control_t local_histogram_control;
    logic [31:0]  local_histogram_offset;
    logic         local_histogram_clear;
    time_t        local_now;

    logic         relay_enable;
    logic         relay_start;
    logic         relay_stop;
    logic         relay_retrain;
    logic         relay_trace_enable;
    logic         relay_statistics_clear;
    logic [23:0]  relay_script_base;
    logic [8:0]   relay_outstanding_limit;
    logic [31:0]  relay_timeout;
    logic [31:0]  relay_quarantine;
    logic [4:0]   relay_sample_shift;
    logic [15:0]  relay_trigger_mask;
    histogram_control_t relay_histogram_control;
    logic [31:0]  relay_histogram_offset;
    logic         relay_histogram_clear;

    (* keep *) always_ff @(posedge core_clock) begin
      relay_enable            <= port_enable[p];
      relay_start             <= port_start[p];
      relay_stop              <= port_stop[p];
      relay_retrain           <= port_retrain[p];
      relay_trace_enable      <= port_trace_enable[p];
      relay_statistics_clear  <= statistics_clear;
      relay_script_base       <= script_base[p];
      relay_outstanding_limit <= outstanding_limit[p];
      relay_timeout           <= timeout[p];
      relay_quarantine        <= quarantine[p];
      relay_sample_shift      <= sample_shift[p];
      relay_trigger_mask      <= trigger_mask[p];
      relay_histogram_control <= histogram_control[p];
      relay_histogram_offset  <= histogram_offset[p];
      relay_histogram_clear   <= histogram_clear[p];
    end

    (* keep *) always_ff @(posedge core_clock) begin
      local_enable            <= relay_enable;
      local_start             <= relay_start;
      local_stop              <= relay_stop;
      local_retrain           <= relay_retrain;
      local_trace_enable      <= relay_trace_enable;
      local_statistics_clear  <= relay_statistics_clear;
      local_script_base       <= relay_script_base;
      local_outstanding_limit <= relay_outstanding_limit;
      local_timeout           <= relay_timeout;
      local_quarantine        <= relay_quarantine;
      local_sample_shift      <= relay_sample_shift;
      local_trigger_mask      <= relay_trigger_mask;
      local_histogram_control <= relay_histogram_control;
      local_histogram_offset  <= relay_histogram_offset;
      local_histogram_clear   <= relay_histogram_clear;
    end

    // the port counts its own copy of the time, which equals the register file's because both
    // leave the same core reset together
    (* keep *) always_ff @(posedge core_clock) begin
      if (core_reset) local_now <= '0;
      else local_now <= local_now + 1'b1;
    end

    // link to engine and scoreboard
    logic [31:0]  request_data;
    logic         request_valid;
    logic         request_last;
    logic         request_ready;
    logic [31:0]  completion_data;
    logic         completion_valid;
    logic         completion_first;
    logic         completion_last;
    logic         link_down_pulse;
    logic         malformed_pulse;

    // engine and scoreboard
    logic         offer_valid;
    tag_t         offer_tag;
    gen_t         offer_gen;
    logic         issue_valid;
    logic         issue_ready;
    op_t          issue_op;
    id_t          issue_id;
    logic [3:0]   issue_length;
    logic [31:0]  issue_address;
    logic [31:0]  issue_seed;
    logic [1:0]   issue_repair_attempt;
    logic [1:0]   issue_repair_cuts;
    logic         retire_valid;
    op_t          retire_op;
    logic [31:0]  retire_address;
    logic [3:0]   retire_length;
    logic         retire_error;
    logic         retire_retrain;
    logic         retire_exhausted;
    logic         repair_valid;
    logic         repair_ready;
    id_t          repair_id;
    logic [31:0]  repair_address;
    logic [3:0]   repair_length;
    logic [31:0]  repair_seed;
    logic [1:0]   repair_attempt;
    logic [1:0]   repair_cuts;

    // judge outputs
    logic [1:0]   event_valid;
    judge_event_t events [2];
    logic         done_valid;
    id_t          done_id;
    op_t          done_op;
    logic [31:0]  done_latency;

    // judge outputs, one plain register for each consumer
    // the log builder and the statistics may be placed apart from the judge, and keep stops synthesis
    // from sharing their event decoding, which would join the two units by a long route
    logic [1:0]   log_event_valid;
    judge_event_t log_events [2];
    logic [1:0]   stats_event_valid;
    judge_event_t stats_events [2];
    logic         stats_done_valid;
    id_t          stats_done_id;
    op_t          stats_done_op;
    logic [31:0]  stats_done_latency;

    (* keep *) always_ff @(posedge core_clock) begin
      log_event_valid <= core_reset ? '0 : event_valid;
      log_events      <= events;
    end

    (* keep *) always_ff @(posedge core_clock) begin
      stats_event_valid  <= core_reset ? '0 : event_valid;
      stats_events       <= events;
      stats_done_valid   <= !core_reset && done_valid;
      stats_done_id      <= done_id;
      stats_done_op      <= done_op;
      stats_done_latency <= done_latency;
    end

    lvds_port link (
      .clock            (core_clock),
      .reset            (core_reset),
      .now              (local_now),
      .por_reset        (core_power_on_reset),
      .tx_side_reset    (tx_reset[p]),
      .rx_clock_p       (rx_clock_p[p]),
      .rx_lane_p        (rx_lane_p[4*p +: 4]),
      .tx_clock_p       (tx_clock_p[p]),
      .tx_lane_p        (tx_lane_p[4*p +: 4]),
      .tx_eclk_source   (tx_eclk[p]),
      .tx_sclk          (tx_sclk[p]),
      .request_data     (request_data),
      .request_valid    (request_valid),
      .request_last     (request_last),
      .request_ready    (request_ready),
      .completion_data  (completion_data),
      .completion_valid (completion_valid),
      .completion_first (completion_first),
      .completion_last  (completion_last),
      .enable           (local_enable),
      .retrain_request  (local_retrain),
      .table_ready      (table_ready[p]),
      .link_up          (link_up[p]),
      .epoch            (epoch[p]),
      .link_down_pulse  (link_down_pulse),
      .crc_errors       (crc_errors[p]),
      .retrains         (retrains[p]),
      .frames_received  (frames[p]),
      .malformed_pulse  (malformed_pulse),
      .training_state   (training_state[p])
    );

    scoreboard judge (
      .clock                 (core_clock),
      .reset                 (core_reset),
      .now                   (local_now),
      .completion_data       (completion_data),
      .completion_valid      (completion_valid),
      .completion_first      (completion_first),
      .completion_last       (completion_last),
      .malformed_pulse       (malformed_pulse),
      .epoch                 (epoch[p]),
      .link_up               (link_up[p]),
      .link_down_pulse       (link_down_pulse),
      .offer_valid           (offer_valid),
      .offer_tag             (offer_tag),
      .offer_gen             (offer_gen),
      .issue_valid           (issue_valid),
      .issue_ready           (issue_ready),
      .issue_op              (issue_op),
      .issue_id              (issue_id),
      .issue_length          (issue_length),
      .issue_address         (issue_address),
      .issue_seed            (issue_seed),
      .issue_repair_attempt  (issue_repair_attempt),
      .issue_repair_cuts     (issue_repair_cuts),
      .retire_valid          (retire_valid),
      .retire_op             (retire_op),
      .retire_address        (retire_address),
      .retire_length         (retire_length),
      .retire_error          (retire_error),
      .retire_retrain        (retire_retrain),
      .retire_exhausted      (retire_exhausted),
      .repair_valid          (repair_valid),
      .repair_ready          (repair_ready),
      .repair_id             (repair_id),
      .repair_address        (repair_address),
      .repair_length         (repair_length),
      .repair_seed           (repair_seed),
      .repair_attempt        (repair_attempt),
      .repair_cuts           (repair_cuts),
      .event_valid           (event_valid),
      .events                (events),
      .done_valid            (done_valid),
      .done_id               (done_id),
      .done_op               (done_op),
      .done_latency          (done_latency),
      .outstanding_limit     (local_outstanding_limit),
      .timeout               (local_timeout),
      .quarantine            (local_quarantine),
      .table_ready           (table_ready[p]),
      .live_count            (outstanding[p]),
      .repair_failed         (),
      .issued                (),
      .completed             (completed[p])
    );

    bus_engine engine (
      .clock                 (core_clock),
      .reset                 (core_reset),
      .script_base           (local_script_base),
      .start                 (local_start),
      .stop                  (local_stop),
      .running               (running[p]),
      .done                  (done[p]),
      .error_stop            (error_stop[p]),
      .error_code            (stop_reason[p]),
      .script_pointer        (script_pointer[p]),
      .issued_count          (issued[p]),
      .repair_count          (),
      .mem_cmd_valid         (cmd_valid[p]),
      .mem_cmd_ready         (cmd_ready[p]),
      .mem_cmd_write         (cmd_write[p]),
      .mem_cmd_address       (cmd_address[p]),
      .mem_cmd_length        (cmd_length[p]),
      .mem_wdata_valid       (wdata_valid[p]),
      .mem_wdata_ready       (wdata_ready[p]),
      .mem_rdata_last        (rdata_last[p]),
      .mem_wdata             (wdata[p]),
      .mem_rdata_valid       (rdata_valid[p]),
      .mem_rdata             (rdata[p]),
      .mem_done              (mem_done[p]),
      .mem_ready             (mem_ready),
      .link_up               (link_up[p]),
      .epoch                 (epoch[p]),
      .request_data          (request_data),
      .request_valid         (request_valid),
      .request_last          (request_last),
      .request_ready         (request_ready),
      .offer_valid           (offer_valid),
      .offer_tag             (offer_tag),
      .offer_gen             (offer_gen),
      .issue_valid           (issue_valid),
      .issue_ready           (issue_ready),
      .issue_op              (issue_op),
      .issue_id              (issue_id),
      .issue_length          (issue_length),
      .issue_address         (issue_address),
      .issue_seed            (issue_seed),
      .issue_repair_attempt  (issue_repair_attempt),
      .issue_repair_cuts     (issue_repair_cuts),
      .retire_valid          (retire_valid),
      .retire_op             (retire_op),
      .retire_address        (retire_address),
      .retire_length         (retire_length),
      .retire_error          (retire_error),
      .retire_retrain        (retire_retrain),
      .retire_exhausted      (retire_exhausted),
      .repair_valid          (repair_valid),
      .repair_ready          (repair_ready),
      .repair_id             (repair_id),
      .repair_address        (repair_address),
      .repair_length         (repair_length),
      .repair_seed           (repair_seed),
      .repair_attempt        (repair_attempt),
      .repair_cuts           (repair_cuts)
    );

    log_builder #(.PORT(2'(p))) log (
      .clock          (core_clock),
      .reset          (core_reset),
      .clear          (log_flush),
      .statistics_clear (local_statistics_clear || statistics_flush),
      .now            (local_now),
      .sample_restart (local_start && !running[p]),
      .discard        (log_discard),
      .event_valid  (log_event_valid),
      .events       (log_events),
      .trace_enable (local_trace_enable),
      .sample_shift (local_sample_shift),
      .trigger_mask (local_trigger_mask),
      .trigger_armed (trigger_armed),
      .record_valid (record_valid[p]),
      .record       (records[p]),
      .record_ready (record_ready[p]),
      .record_many  (record_many[p]),
      .record_raised (record_raised[p]),
      .trigger      (port_trigger[p]),
      .trigger_queued (port_trigger_queued[p]),
      .dropped      (log_dropped[p])
    );

    statistics #(
      .HISTOGRAM (FIELD_UPGRADE)
    ) stats (
      .clock             (core_clock),
      .reset             (core_reset),
      .clear             (local_statistics_clear),
      .class_clear       (statistics_flush),
      .now               (local_now),
      .histogram_control (local_histogram_control),
      .histogram_offset  (local_histogram_offset),
      .histogram_clear   (local_histogram_clear),
      .done_valid        (stats_done_valid),
      .done_id           (stats_done_id),
      .done_op           (stats_done_op),
      .done_latency      (stats_done_latency),
      .event_valid       (stats_event_valid),
      .events            (stats_events),
      .read_valid        (statistics_read_valid[p]),
      .read_address      (statistics_read_address),
      .read_data         (statistics_read_data[p]),
      .read_data_valid   (statistics_read_data_valid[p])
    );

  end

  /* verilator lint_on PINCONNECTEMPTY */

  // log merge and ring
  /* verilator lint_off UNUSEDSIGNAL */
  // only the low control bits drive the merge
  logic [31:0] log_control;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        log_control_write;
  logic [31:0] log_post_count;
  logic [31:0] log_pointer;
  logic [31:0] log_written;
  logic [4:0]  log_ring_size;
  logic [31:0] log_wraps;
  logic [31:0] log_trigger;
  logic [31:0] log_read;
  logic [31:0] log_overrun;
  logic        log_read_write;
  logic [21:0] log_read_value;
  logic [31:0] log_dropped_total;
  logic        log_triggered;
  logic        trigger_in_seen;
  logic        trigger_in_last;
  logic        host_trigger;

  bit_sync trigger_in_sync (
    .clock    (core_clock),
    .data_in  (trigger_in),
    .data_out (trigger_in_seen)
  );

  always_ff @(posedge core_clock) begin
    if (core_reset) trigger_in_last <= 1'b1;
    else trigger_in_last <= trigger_in_seen;
  end

  assign host_trigger = (log_control_write && log_control[3]) || (trigger_in_seen && !trigger_in_last);

  assign log_clear = log_control_write && log_control[2];

  always_ff @(posedge core_clock) trigger_armed <= log_control[1] && !log_triggered;

  /* verilator lint_off PINCONNECTEMPTY */
  log_merge merge (
    .clock           (core_clock),
    .reset           (core_reset),
    .por_reset       (core_power_on_reset),
    .discard         (log_discard),
    .now             (now),
    .record_valid    (record_valid),
    .records         (records),
    .record_ready    (record_ready),
    .record_many     (record_many),
    .record_raised   (record_raised),
    .trigger         (port_trigger),
    .trigger_queued  (port_trigger_queued),
    .log_enable      (log_control[0]),
    .trigger_arm     (log_control[1]),
    .trigger_request (host_trigger),
    .log_restart     (log_clear),
    .clear_statistics (log_control[5]),
    .ring_size       (log_ring_size),
    .flush           (log_flush),
    .statistics_flush (statistics_flush),
    .keep_unread     (log_control[4]),
    .read_write      (log_read_write),
    .read_value      (log_read_value),
    .post_count      (log_post_count),
    .log_pointer     (log_pointer),
    .log_written     (log_written),
    .log_wraps       (log_wraps),
    .log_trigger     (log_trigger),
    .post_remaining  (),
    .log_dropped     (log_dropped_total),
    .log_read        (log_read),
    .log_overrun     (log_overrun),
    .triggered       (log_triggered),
    .frozen          (log_frozen),
    .mem_cmd_valid   (cmd_valid[4]),
    .mem_cmd_ready   (cmd_ready[4]),
    .mem_cmd_write   (cmd_write[4]),
    .mem_cmd_address (cmd_address[4]),
    .mem_cmd_length  (cmd_length[4]),
    .mem_wdata_valid (wdata_valid[4]),
    .mem_wdata_ready (wdata_ready[4]),
    .mem_wdata       (wdata[4]),
    .mem_rdata_valid (rdata_valid[4]),
    .mem_rdata       (rdata[4]),
    .mem_rdata_last  (rdata_last[4]),
    .mem_done        (mem_done[4]),
    .mem_ready       (mem_ready)
  );

  /* verilator lint_on PINCONNECTEMPTY */

  assign trigger_out = log_triggered;

  // sdram
  logic               host_cmd_valid;
  logic               host_cmd_ready;
  logic               host_cmd_write;
  logic [23:0]        host_cmd_address;
  logic [3:0]         host_cmd_length;
  logic               host_wdata_valid;
  logic               host_wdata_ready;
  logic [31:0]        host_wdata;
  logic               host_rdata_valid;
  logic [31:0]        host_rdata;
  logic               host_rdata_last;
  logic               host_done;
  logic               host_mem_ready;
  logic [31:0]        mem_status;
  logic [5:0][31:0]   mem_bytes;

  memory_system memory (
    .mem_clock              (mem_clock),
    .mem_forward_clock      (mem_forward_clock),
    .mem_reset              (mem_reset),
    .mem_pin_reset          (mem_pin_reset),
    .core_clock             (core_clock),
    .core_reset             (core_reset),
    .bridge_clock           (bridge_clock),
    .bridge_reset           (bridge_reset),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_write              (cmd_write),
    .cmd_address            (cmd_address),
    .cmd_length             (cmd_length),
    .wdata_valid            (wdata_valid),
    .wdata_ready            (wdata_ready),
    .wdata                  (wdata),
    .rdata_valid            (rdata_valid),
    .rdata                  (rdata),
    .rdata_last             (rdata_last),
    .done                   (mem_done),
    .mem_ready              (mem_ready),
    .host_cmd_valid         (host_cmd_valid),
    .host_cmd_ready         (host_cmd_ready),
    .host_cmd_write         (host_cmd_write),
    .host_cmd_address       (host_cmd_address),
    .host_cmd_length        (host_cmd_length),
    .host_wdata_valid       (host_wdata_valid),
    .host_wdata_ready       (host_wdata_ready),
    .host_wdata             (host_wdata),
    .host_rdata_valid       (host_rdata_valid),
    .host_rdata             (host_rdata),
    .host_rdata_last        (host_rdata_last),
    .host_done              (host_done),
    .host_mem_ready         (host_mem_ready),
    .mem_status             (mem_status),
    .mem_bytes              (mem_bytes),
    .sdram_clock            (sdram_clock),
    .sdram_cke              (sdram_cke),
    .sdram_cs_n             (sdram_cs_n),
    .sdram_ras_n            (sdram_ras_n),
    .sdram_cas_n            (sdram_cas_n),
    .sdram_we_n             (sdram_we_n),
    .sdram_ba               (sdram_bank),
    .sdram_address          (sdram_address),
    .sdram_dqm              (sdram_dqm),
    .sdram_dq_out           (sdram_dq_out),
    .sdram_dq_release       (sdram_dq_release),
    .sdram_dq_in            (sdram_dq_in)
  );

  // host
  logic        reg_valid;
  logic        reg_ready;
  logic        reg_write;
  logic [15:0] reg_address;
  logic [31:0] reg_wdata;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;

  host_interface host (
    .bridge_clock       (bridge_clock),
    .bridge_reset       (bridge_reset),
    .data_in            (bridge_data_in),
    .data_out           (bridge_data_out),
    .data_output_enable (bridge_data_output_enable),
    .rxf_n              (bridge_rxf_n),
    .txe_n              (bridge_txe_n),
    .rd_n               (bridge_rd_n),
    .wr_n               (bridge_wr_n),
    .oe_n               (bridge_oe_n),
    .host_cmd_valid     (host_cmd_valid),
    .host_cmd_ready     (host_cmd_ready),
    .host_cmd_write     (host_cmd_write),
    .host_cmd_address   (host_cmd_address),
    .host_cmd_length    (host_cmd_length),
    .host_wdata_valid   (host_wdata_valid),
    .host_wdata_ready   (host_wdata_ready),
    .host_wdata         (host_wdata),
    .host_rdata_valid   (host_rdata_valid),
    .host_rdata         (host_rdata),
    .host_rdata_last    (host_rdata_last),
    .host_done          (host_done),
    .host_mem_ready     (host_mem_ready),
    .core_clock         (core_clock),
    .core_reset         (core_reset),
    .reg_valid          (reg_valid),
    .reg_ready          (reg_ready),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_wdata          (reg_wdata),
    .reg_rvalid         (reg_rvalid),
    .reg_rdata          (reg_rdata)
  );

  // flash
  logic        flash_control_write;
  logic        flash_data_write;
  logic        flash_data_read;
  logic [31:0] flash_wdata;
  logic [31:0] flash_control;
  logic [31:0] flash_status;
  logic [7:0]  flash_read_data;

  flash_programmer flash (
    .clock           (core_clock),
    .reset           (core_reset),
    .control_write   (flash_control_write),
    .data_write      (flash_data_write),
    .data_read       (flash_data_read),
    .wdata           (flash_wdata),
    .control         (flash_control),
    .status          (flash_status),
    .read_data       (flash_read_data),
    .pointer_unlock  (pointer_unlock),
    .pointer_written (pointer_written),
    .flash_cs_n      (flash_cs_n),
    .flash_mosi      (flash_mosi),
    .flash_miso      (flash_miso)
  );

  // registers
  register_file #(
    .HISTOGRAM  (FIELD_UPGRADE),
    .VERSION    (FIELD_UPGRADE ? VERSION_FIELD_UPGRADE : VERSION_RELEASE1),
    .BOOT_IMAGE ({31'd0, GOLDEN})
  ) registers (
    .clock                      (core_clock),
    .reset                      (core_reset),
    .reg_valid                  (reg_valid),
    .reg_ready                  (reg_ready),
    .reg_write                  (reg_write),
    .reg_address                (reg_address),
    .reg_wdata                  (reg_wdata),
    .reg_rvalid                 (reg_rvalid),
    .reg_rdata                  (reg_rdata),
    .now                        (now),
    .core_reset_request         (core_reset_request),
    .memory_reset_request       (memory_reset_request),
    .statistics_clear           (statistics_clear),
    .port_enable                (port_enable),
    .port_start                 (port_start),
    .port_stop                  (port_stop),
    .port_retrain               (port_retrain),
    .port_trace_enable          (port_trace_enable),
    .script_base                (script_base),
    .outstanding_limit          (outstanding_limit),
    .timeout                    (timeout),
    .quarantine                 (quarantine),
    .sample_shift               (sample_shift),
    .trigger_mask               (trigger_mask),
    .histogram_control          (histogram_control),
    .histogram_offset           (histogram_offset),
    .histogram_clear            (histogram_clear),
    .link_up                    (link_up),
    .running                    (running),
    .done                       (done),
    .error_stop                 (error_stop),
    .table_ready                (table_ready),
    .training_state             (training_state),
    .stop_reason                (stop_reason),
    .epoch                      (epoch),
    .issued                     (issued),
    .completed                  (completed),
    .outstanding                (outstanding),
    .crc_errors                 (crc_errors),
    .retrains                   (retrains),
    .log_dropped                (log_dropped),
    .frames                     (frames),
    .script_pointer             (script_pointer),
    .statistics_read_address    (statistics_read_address),
    .statistics_read_valid      (statistics_read_valid),
    .statistics_read_data       (statistics_read_data),
    .statistics_read_data_valid (statistics_read_data_valid),
    .log_control                (log_control),
    .log_control_write          (log_control_write),
    .log_post_count             (log_post_count),
    .log_pointer                (log_pointer),
    .log_written                (log_written),
    .log_ring_size              (log_ring_size),
    .log_wraps                  (log_wraps),
    .log_trigger                (log_trigger),
    .log_dropped_total          (log_dropped_total),
    .log_read_write             (log_read_write),
    .log_read_value             (log_read_value),
    .log_read                   (log_read),
    .log_overrun                (log_overrun),
    .log_frozen                 (log_frozen),
    .mem_status                 (mem_status),
    .mem_bytes                  (mem_bytes),
    .flash_control_write        (flash_control_write),
    .flash_data_write           (flash_data_write),
    .flash_data_read            (flash_data_read),
    .flash_wdata                (flash_wdata),
    .flash_control              (flash_control),
    .flash_status               (flash_status),
    .flash_read_data            (flash_read_data),
    .pointer_unlock             (pointer_unlock),
    .pointer_written            (pointer_written)
  );

endmodule
