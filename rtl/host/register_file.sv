module register_file
  import serenje_pkg::*;
#(
  parameter bit          HISTOGRAM        = 1'b1,
  parameter logic [31:0] VERSION          = 32'h0001_0000,
  parameter logic [31:0] BOOT_IMAGE       = 32'h0000_0000,
  parameter logic [31:0] TIMEOUT_RESET    = 32'd1500,
  parameter logic [31:0] QUARANTINE_RESET = 32'd3000
) (
  input  logic                  clock,
  input  logic                  reset,

  input  logic                  reg_valid,
  output logic                  reg_ready,
  input  logic                  reg_write,
  // verilator lint_off UNUSEDSIGNAL
  // registers are words, so the two low address bits are ignored
  input  logic [15:0]           reg_address,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]           reg_wdata,
  output logic                  reg_rvalid,
  output logic [31:0]           reg_rdata,

  output time_t                 now,

  output logic                  core_reset_request,
  output logic                  memory_reset_request,
  output logic                  statistics_clear,

  output logic [PORTS-1:0]       port_enable,
  output logic [PORTS-1:0]       port_start,
  output logic [PORTS-1:0]       port_stop,
  output logic [PORTS-1:0]       port_retrain,
  output logic [PORTS-1:0]       port_trace_enable,
  output logic [PORTS-1:0][23:0] script_base,
  output logic [PORTS-1:0][8:0]  outstanding_limit,
  output logic [PORTS-1:0][31:0] timeout,
  output logic [PORTS-1:0][31:0] quarantine,
  output logic [PORTS-1:0][4:0]  sample_shift,
  output logic [PORTS-1:0][15:0] trigger_mask,
  output histogram_control_t [PORTS-1:0] histogram_control,
  output logic [PORTS-1:0][31:0] histogram_offset,
  output logic [PORTS-1:0]       histogram_clear,

  input  logic [PORTS-1:0]       link_up,
  input  logic [PORTS-1:0]       running,
  input  logic [PORTS-1:0]       done,
  input  logic [PORTS-1:0]       error_stop,
  input  logic [PORTS-1:0]       table_ready,
  input  logic [PORTS-1:0][2:0]  training_state,
  input  logic [PORTS-1:0][3:0]  stop_reason,
  input  epoch_t [PORTS-1:0]     epoch,
  input  logic [PORTS-1:0][31:0] issued,
  input  logic [PORTS-1:0][31:0] completed,
  input  logic [PORTS-1:0][8:0]  outstanding,
  input  logic [PORTS-1:0][31:0] crc_errors,
  input  logic [PORTS-1:0][31:0] retrains,
  input  logic [PORTS-1:0][31:0] log_dropped,
  input  logic [PORTS-1:0][31:0] frames,
  input  logic [PORTS-1:0][23:0] script_pointer,

  output logic [9:0]             statistics_read_address,
  output logic [PORTS-1:0]       statistics_read_valid,
  input  logic [PORTS-1:0][31:0] statistics_read_data,
  input  logic [PORTS-1:0]       statistics_read_data_valid,

  output logic [31:0]            log_control,
  output logic                   log_control_write,
  output logic [31:0]            log_post_count,
  input  logic [31:0]            log_pointer,
  input  logic [31:0]            log_written,
  output logic [4:0]             log_ring_size,
  input  logic [31:0]            log_wraps,
  input  logic [31:0]            log_trigger,
  input  logic [31:0]            log_dropped_total,
  output logic                   log_read_write,
  output logic [21:0]            log_read_value,
  input  logic [31:0]            log_read,
  input  logic [31:0]            log_overrun,
  input  logic                   log_frozen,

  input  logic [31:0]            mem_status,
  input  logic [5:0][31:0]       mem_bytes,

  output logic                   flash_control_write,
  output logic                   flash_data_write,
  output logic                   flash_data_read,
  output logic [31:0]            flash_wdata,
  input  logic [31:0]            flash_control,
  input  logic [31:0]            flash_status,
  input  logic [7:0]             flash_read_data,
  output logic                   pointer_unlock,
  input  logic                   pointer_written
);

  localparam logic [31:0] UNMAPPED = 32'hDEAD_BEEF;

  // time
  logic [63:0] time_counter;
  logic [31:0] time_high_latched;
  logic [31:0] log_wraps_latched;

  always_ff @(posedge clock) begin
    if (reset) time_counter <= '0;
    else time_counter <= time_counter + 1'b1;
  end

  assign now = time_counter[31:0];

  // input samples
  // every status and counter input is registered here before the read
  // multiplexer, because the units behind them are spread over the device.
  // a read therefore returns the value of one cycle earlier.
  logic [PORTS-1:0]       link_up_sample;
  logic [PORTS-1:0]       running_sample;
  logic [PORTS-1:0]       done_sample;
  logic [PORTS-1:0]       error_stop_sample;
  logic [PORTS-1:0]       table_ready_sample;
  logic [PORTS-1:0][2:0]  training_state_sample;
  logic [PORTS-1:0][3:0]  stop_reason_sample;
  epoch_t [PORTS-1:0]     epoch_sample;
  logic [PORTS-1:0][31:0] issued_sample;
  logic [PORTS-1:0][31:0] completed_sample;
  logic [PORTS-1:0][8:0]  outstanding_sample;
  logic [PORTS-1:0][31:0] crc_errors_sample;
  logic [PORTS-1:0][31:0] retrains_sample;
  logic [PORTS-1:0][31:0] log_dropped_sample;
  logic [PORTS-1:0][31:0] frames_sample;
  logic [PORTS-1:0][23:0] script_pointer_sample;
  logic [31:0]            log_pointer_sample;
  logic [31:0]            log_written_sample;
  logic [31:0]            log_wraps_sample;
  logic [31:0]            log_trigger_sample;
  logic [31:0]            log_read_sample;
  logic [31:0]            log_overrun_sample;
  logic [31:0]            log_dropped_total_sample;
  logic                   log_frozen_sample;
  logic [31:0]            mem_status_sample;
  logic [5:0][31:0]       mem_bytes_sample;
  logic [31:0]            flash_control_sample;
  logic [31:0]            flash_status_sample;

  always_ff @(posedge clock) begin
    link_up_sample           <= link_up;
    running_sample           <= running;
    done_sample              <= done;
    error_stop_sample        <= error_stop;
    table_ready_sample       <= table_ready;
    training_state_sample    <= training_state;
    stop_reason_sample       <= stop_reason;
    epoch_sample             <= epoch;
    issued_sample            <= issued;
    completed_sample         <= completed;
    outstanding_sample       <= outstanding;
    crc_errors_sample        <= crc_errors;
    retrains_sample          <= retrains;
    log_dropped_sample       <= log_dropped;
    frames_sample            <= frames;
    script_pointer_sample    <= script_pointer;
    log_pointer_sample       <= log_pointer;
    log_written_sample       <= log_written;
    log_wraps_sample         <= log_wraps;
    log_trigger_sample       <= log_trigger;
    log_read_sample          <= log_read;
    log_overrun_sample       <= log_overrun;
    log_dropped_total_sample <= log_dropped_total;
    log_frozen_sample        <= log_frozen;
    mem_status_sample        <= mem_status;
    mem_bytes_sample         <= mem_bytes;
    flash_control_sample     <= flash_control;
    flash_status_sample      <= flash_status;
  end

  // access pipeline
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    SELECT,
    GATHER,
    SETTLE,
    COLLECT,
    EXTEND,
    RESPOND
  } access_state_t;

  access_state_t state;
  logic          write;
  logic [15:0]   address;
  logic [31:0]   wdata;
  logic [30:0]   cycles;

  // each read multiplexer has its own copy of the address, so the address
  // flops do not fan out across the device. a copy is loaded only by an
  // access to its own window, which is the only one that reads it, and the
  // different enables stop synthesis from merging the copies back into one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] global_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] port_offset [PORTS];
  logic        global_access;

  assign global_access = reg_address[15:12] == 4'd0 || reg_address[15:12] > 4'd4;

  always_ff @(posedge clock) begin
    if (state == IDLE && reg_valid && global_access) global_address <= {reg_address[15:2], 2'b00};
  end

  for (genvar p = 0; p < PORTS; p++) begin : offset_copy
    always_ff @(posedge clock) begin
      if (state == IDLE && reg_valid && reg_address[15:12] == 4'(p + 1))
        port_offset[p] <= {reg_address[11:2], 2'b00};
    end
  end

  logic          is_port;
  logic [1:0]    port;
  logic [11:0]   offset;
  logic          is_statistics;
  logic          is_flash_data;
  logic          flash_read_pending;
  logic          statistics_pending;
  logic [3:0][31:0]            global_value;
  logic [PORTS-1:0][1:0][31:0] port_value;
  logic [3:0][31:0]            global_word;
  logic [PORTS-1:0][1:0][31:0] port_word;
  logic [PORTS-1:0][31:0] statistics_word;
  logic [PORTS-1:0]       statistics_word_valid;
  logic [7:0]    flash_word;
  logic [31:0]   local_value;
  logic [5:0]    core_reset_delay;

  // nothing is taken between a core reset request and the reset, so an
  // access that follows the request is cut off and sent again by the bridge
  assign reg_ready     = state == IDLE && !reset && core_reset_delay == '0;
  assign is_port       = address[15:12] >= 4'd1 && address[15:12] <= 4'd4;
  assign port          = 2'(address[15:12] - 4'd1);
  assign offset        = address[11:0];
  assign is_statistics = is_port && offset >= PORT_ERROR_COUNT && (HISTOGRAM || offset < PORT_HISTOGRAM);
  assign is_flash_data = address == REG_FLASH_DATA;

  // statistics and flash requests
  // the statistics address has its own register, loaded in DECODE, so that
  // synthesis cannot share the decode in the statistics units with the read
  // multiplexer here and drag it across the device.
  always_ff @(posedge clock) begin
    if (state == DECODE) statistics_read_address <= offset[11:2];
    statistics_read_valid <= '0;
    if (state == DECODE && !write && is_statistics) statistics_read_valid[port] <= 1'b1;
    flash_data_read <= state == DECODE && !write && is_flash_data;
    if (reset) begin
      statistics_read_valid <= '0;
      flash_data_read       <= 1'b0;
    end
  end

  // global registers
  // the multiplexer is split on address bits 6:5, each quarter is registered
  // in DECODE and the quarter is chosen in SELECT.
  always_comb begin
    logic [15:0] where;
    for (int g = 0; g < 4; g++) begin
      where           = {global_address[15:7], 2'(g), global_address[4:0]};
      global_value[g] = UNMAPPED;
      case (where)
        REG_ID:             global_value[g] = ID_VALUE;
        REG_VERSION:        global_value[g] = VERSION;
        REG_CONTROL:        global_value[g] = '0;
        REG_STATUS:         global_value[g] = {10'd0, log_frozen_sample, mem_status_sample[0],
                                               4'(table_ready_sample), 4'(error_stop_sample), 4'(done_sample),
                                               4'(running_sample), 4'(link_up_sample)};
        REG_TIME_LOW:       global_value[g] = time_counter[31:0];
        REG_TIME_HIGH:      global_value[g] = time_high_latched;
        REG_LOG_CONTROL:    global_value[g] = {26'd0, log_control[5:4], 2'd0, log_control[1:0]};
        REG_LOG_POINTER:    global_value[g] = log_pointer_sample;
        REG_LOG_WRAPS:      global_value[g] = log_wraps_latched;
        REG_LOG_WRITTEN:    global_value[g] = log_written_sample;
        REG_LOG_RING_SIZE:  global_value[g] = {27'd0, log_ring_size};
        REG_LOG_TRIGGER:    global_value[g] = log_trigger_sample;
        REG_LOG_POST_COUNT: global_value[g] = log_post_count;
        REG_LOG_DROPPED:    global_value[g] = log_dropped_total_sample;
        REG_LOG_READ:       global_value[g] = log_read_sample;
        REG_LOG_OVERRUN:    global_value[g] = log_overrun_sample;
        REG_MEM_STATUS:     global_value[g] = mem_status_sample;
        REG_FLASH_CONTROL:  global_value[g] = flash_control_sample;
        REG_FLASH_STATUS:   global_value[g] = flash_status_sample;
        REG_BOOT:           global_value[g] = {BOOT_IMAGE[31:2], pointer_unlock, BOOT_IMAGE[0]};
        default: begin
          for (int c = 0; c < REG_MEM_BYTES_CLIENTS; c++) begin
            if (where == REG_MEM_BYTES + 16'(4 * c)) global_value[g] = mem_bytes_sample[c];
          end
        end
      endcase
    end
  end

  function automatic logic [31:0] histogram_control_word(histogram_control_t control);
    return {12'd0, control.width, 4'd0, control.id, 3'd0, control.direction, control.match_id,
            control.match_direction, control.clear_on_read, control.enable};
  endfunction

  // port windows
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int h = 0; h < 2; h++) begin
        case ({port_offset[p][11:6], 1'(h), port_offset[p][4:0]})
          PORT_CONTROL:           port_value[p][h] = {27'd0, port_trace_enable[p], 3'd0, port_enable[p]};
          PORT_STATUS:            port_value[p][h] = {20'd0, stop_reason_sample[p], training_state_sample[p],
                                                      table_ready_sample[p], error_stop_sample[p], done_sample[p],
                                                      running_sample[p], link_up_sample[p]};
          PORT_SCRIPT_BASE:       port_value[p][h] = {8'd0, script_base[p]};
          PORT_OUTSTANDING_LIMIT: port_value[p][h] = {23'd0, outstanding_limit[p]};
          PORT_TIMEOUT:           port_value[p][h] = timeout[p];
          PORT_QUARANTINE:        port_value[p][h] = quarantine[p];
          PORT_SAMPLE_SHIFT:      port_value[p][h] = {27'd0, sample_shift[p]};
          PORT_TRIGGER_MASK:      port_value[p][h] = {16'd0, trigger_mask[p]};
          PORT_EPOCH:             port_value[p][h] = {28'd0, epoch_sample[p]};
          PORT_ISSUED:            port_value[p][h] = issued_sample[p];
          PORT_COMPLETED:         port_value[p][h] = completed_sample[p];
          PORT_OUTSTANDING:       port_value[p][h] = {23'd0, outstanding_sample[p]};
          PORT_CRC_ERRORS:        port_value[p][h] = crc_errors_sample[p];
          PORT_RETRAINS:          port_value[p][h] = retrains_sample[p];
          PORT_LOG_DROPPED:       port_value[p][h] = log_dropped_sample[p];
          PORT_FRAMES:            port_value[p][h] = frames_sample[p];
          PORT_SCRIPT_POINTER:    port_value[p][h] = {8'd0, script_pointer_sample[p]};
          PORT_HISTOGRAM_CONTROL: port_value[p][h] = HISTOGRAM ? histogram_control_word(histogram_control[p])
                                                               : UNMAPPED;
          PORT_HISTOGRAM_OFFSET:  port_value[p][h] = HISTOGRAM ? histogram_offset[p] : UNMAPPED;
          default:                port_value[p][h] = UNMAPPED;
        endcase
      end
    end
  end

  // read words
  always_ff @(posedge clock) begin
    port_word             <= port_value;
    global_word           <= global_value;
    statistics_word       <= statistics_read_data;
    statistics_word_valid <= statistics_read_data_valid;
    flash_word            <= flash_read_data;
  end

  // write strobes
  // the decode of a write is registered in DECODE and the write lands in
  // SELECT. the address, the offset compares and the idle test of the port
  // together with the enables of every setting do not fit in one core cycle
  // once the register file is spread across the device.
  logic             set_control;
  logic             set_log_control;
  logic             set_log_post_count;
  logic             set_log_ring_size;
  logic             set_log_read;
  logic             set_flash_control;
  logic             set_flash_data;
  logic             set_boot;
  logic [PORTS-1:0] set_port_control;
  logic [PORTS-1:0] set_script_base;
  logic [PORTS-1:0] set_outstanding_limit;
  logic [PORTS-1:0] set_timeout;
  logic [PORTS-1:0] set_quarantine;
  logic [PORTS-1:0] set_sample_shift;
  logic [PORTS-1:0] set_trigger_mask;
  logic [PORTS-1:0] set_histogram_control;
  logic [PORTS-1:0] set_histogram_offset;

  always_ff @(posedge clock) begin
    logic             global_write;
    logic [PORTS-1:0] port_write;
    logic [PORTS-1:0] idle_write;

    global_write = state == DECODE && !reset && write && !is_port;
    for (int p = 0; p < PORTS; p++) begin
      port_write[p] = state == DECODE && !reset && write && is_port && port == 2'(p);
      idle_write[p] = port_write[p] && !running_sample[p] && outstanding_sample[p] == '0;
    end

    set_control        <= global_write && address == REG_CONTROL;
    set_log_control    <= global_write && address == REG_LOG_CONTROL;
    set_log_post_count <= global_write && address == REG_LOG_POST_COUNT;
    set_log_ring_size  <= global_write && address == REG_LOG_RING_SIZE;
    set_log_read       <= global_write && address == REG_LOG_READ;
    set_flash_control  <= global_write && address == REG_FLASH_CONTROL;
    set_flash_data     <= global_write && address == REG_FLASH_DATA;
    set_boot           <= global_write && address == REG_BOOT;

    for (int p = 0; p < PORTS; p++) begin
      set_port_control[p]      <= port_write[p] && offset == PORT_CONTROL;
      set_script_base[p]       <= idle_write[p] && offset == PORT_SCRIPT_BASE;
      set_outstanding_limit[p] <= idle_write[p] && offset == PORT_OUTSTANDING_LIMIT;
      set_timeout[p]           <= idle_write[p] && offset == PORT_TIMEOUT;
      set_quarantine[p]        <= idle_write[p] && offset == PORT_QUARANTINE;
      set_sample_shift[p]      <= port_write[p] && offset == PORT_SAMPLE_SHIFT;
      set_trigger_mask[p]      <= port_write[p] && offset == PORT_TRIGGER_MASK;
      set_histogram_control[p] <= HISTOGRAM && port_write[p] && offset == PORT_HISTOGRAM_CONTROL;
      set_histogram_offset[p]  <= HISTOGRAM && port_write[p] && offset == PORT_HISTOGRAM_OFFSET;
    end
  end

  // a core reset requested by a register write waits until the write's
  // response has crossed to the bridge, because the reset clears that path.
  always_ff @(posedge clock) begin
    port_start           <= '0;
    port_stop            <= '0;
    port_retrain         <= '0;
    memory_reset_request <= 1'b0;
    statistics_clear     <= 1'b0;
    core_reset_request   <= 1'b0;
    log_control_write    <= 1'b0;
    log_read_write       <= 1'b0;
    flash_control_write  <= 1'b0;
    flash_data_write     <= 1'b0;
    histogram_clear      <= '0;
    reg_rvalid           <= 1'b0;

    if (core_reset_delay != '0) begin
      core_reset_delay <= core_reset_delay - 1'b1;
      if (core_reset_delay == 6'd1) core_reset_request <= 1'b1;
    end

    if (pointer_written) pointer_unlock <= 1'b0;

    case (state)
      IDLE: begin
        if (reg_valid) begin
          write          <= reg_write;
          address        <= {reg_address[15:2], 2'b00};
          wdata          <= reg_wdata;
          cycles         <= reg_wdata[30:0] == '0 ? 31'd1 : reg_wdata[30:0];
          state          <= DECODE;
        end
      end

      DECODE: begin
        statistics_pending <= !write && is_statistics;
        flash_read_pending <= !write && is_flash_data;
        if (!write && address == REG_TIME_LOW) time_high_latched <= time_counter[63:32];
        // the pointer read in this cycle and the wrap count latched with it come from one sample
        if (!write && address == REG_LOG_POINTER) log_wraps_latched <= log_wraps_sample;

        state <= SELECT;
      end

      SELECT: begin
        local_value <= is_port ? port_word[port][offset[5]] : global_word[address[6:5]];
        state       <= GATHER;

        // global writes
        if (set_control) begin
          if (wdata[REG_CONTROL_CORE_RESET_BIT]) core_reset_delay <= 6'd32;
          memory_reset_request <= wdata[REG_CONTROL_MEMORY_RESET_BIT];
          statistics_clear     <= wdata[REG_CONTROL_STATISTICS_CLEAR_BIT];
        end
        // the joint clear is a field of the upgrade only
        if (set_log_control) begin
          log_control <= wdata;
          log_control[REG_LOG_CONTROL_JOINT_CLEAR_BIT] <= HISTOGRAM && wdata[REG_LOG_CONTROL_JOINT_CLEAR_BIT];
          log_control_write <= 1'b1;
        end
        if (set_log_post_count) log_post_count <= 32'(wdata[REG_LOG_POST_COUNT_BITS-1:0]);
        if (set_log_ring_size) begin
          if (wdata < 32'(REG_LOG_RING_SIZE_MIN)) log_ring_size <= 5'(REG_LOG_RING_SIZE_MIN);
          else if (wdata > 32'(REG_LOG_RING_SIZE_MAX)) log_ring_size <= 5'(REG_LOG_RING_SIZE_MAX);
          else log_ring_size <= wdata[REG_LOG_RING_SIZE_BITS-1:0];
        end
        if (set_log_read) begin
          log_read_value <= wdata[REG_LOG_COUNT_BITS-1:0];
          log_read_write <= 1'b1;
        end
        if (set_flash_control) flash_control_write <= 1'b1;
        if (set_flash_data) flash_data_write <= 1'b1;
        if (set_boot) pointer_unlock <= wdata[REG_BOOT_POINTER_UNLOCK_BIT];

        // port writes
        for (int p = 0; p < PORTS; p++) begin
          if (set_port_control[p]) begin
            port_enable[p]       <= wdata[PORT_CONTROL_ENABLE_BIT];
            port_start[p]        <= wdata[PORT_CONTROL_START_BIT];
            port_stop[p]         <= wdata[PORT_CONTROL_STOP_BIT];
            port_retrain[p]      <= wdata[PORT_CONTROL_RETRAIN_BIT];
            port_trace_enable[p] <= wdata[PORT_CONTROL_TRACE_BIT];
          end
          if (set_script_base[p]) script_base[p] <= {wdata[23:3], 3'd0};
          if (set_outstanding_limit[p]) begin
            if (wdata == '0) outstanding_limit[p] <= 9'd1;
            else if (wdata > 32'(OUTSTANDING_MAX)) outstanding_limit[p] <= 9'(OUTSTANDING_MAX);
            else outstanding_limit[p] <= wdata[8:0];
          end
          if (set_timeout[p]) timeout[p] <= {1'b0, cycles};
          if (set_quarantine[p]) quarantine[p] <= {1'b0, cycles};
          if (set_sample_shift[p]) sample_shift[p] <= wdata[4:0];
          if (set_trigger_mask[p]) trigger_mask[p] <= wdata[15:0];
          if (set_histogram_control[p]) begin
            histogram_control[p] <= '{
              width:           wdata[PORT_HISTOGRAM_CONTROL_WIDTH_SHIFT +: 4],
              id:              wdata[PORT_HISTOGRAM_CONTROL_ID_SHIFT +: ID_BITS],
              direction:       op_t'(wdata[PORT_HISTOGRAM_CONTROL_DIRECTION_BIT]),
              match_id:        wdata[PORT_HISTOGRAM_CONTROL_MATCH_ID_BIT],
              match_direction: wdata[PORT_HISTOGRAM_CONTROL_MATCH_DIRECTION_BIT],
              clear_on_read:   wdata[PORT_HISTOGRAM_CONTROL_CLEAR_ON_READ_BIT],
              enable:          wdata[PORT_HISTOGRAM_CONTROL_ENABLE_BIT]
            };
            histogram_clear[p]   <= wdata[PORT_HISTOGRAM_CONTROL_CLEAR_BIT];
          end
          if (set_histogram_offset[p]) histogram_offset[p] <= wdata;
        end
      end

      // statistics answer three cycles after their request in SELECT
      GATHER: state <= SETTLE;

      SETTLE: state <= COLLECT;

      // with the histogram they answer a cycle later, because a read is an operation of the bin pipeline
      COLLECT: state <= (HISTOGRAM && statistics_pending) ? EXTEND : RESPOND;

      EXTEND: state <= RESPOND;

      RESPOND: begin
        reg_rvalid <= 1'b1;
        reg_rdata  <= local_value;
        if (statistics_pending) begin
          reg_rdata <= statistics_word_valid[port] ? statistics_word[port] : UNMAPPED;
        end
        if (flash_read_pending) reg_rdata <= {24'd0, flash_word};
        state <= IDLE;
      end

      default: state <= IDLE;
    endcase

    if (reset) begin
      state              <= IDLE;
      reg_rvalid         <= 1'b0;
      core_reset_delay   <= '0;
      core_reset_request <= 1'b0;
      time_high_latched  <= '0;
      log_wraps_latched  <= '0;
      log_ring_size      <= 5'(REG_LOG_RING_SIZE_MAX);
      log_control        <= 32'h0000_0001;
      log_post_count     <= 32'h0010_0000;
      pointer_unlock     <= 1'b0;
      port_enable        <= '0;
      port_trace_enable  <= '0;
      for (int p = 0; p < PORTS; p++) begin
        script_base[p]       <= '0;
        outstanding_limit[p] <= 9'(OUTSTANDING_BASE);
        timeout[p]           <= TIMEOUT_RESET;
        quarantine[p]        <= QUARANTINE_RESET;
        sample_shift[p]      <= 5'd6;
        trigger_mask[p]      <= '0;
        histogram_control[p] <= HISTOGRAM_CONTROL_RESET;
        histogram_offset[p]  <= '0;
      end
    end
  end

  assign flash_wdata = wdata;

endmodule
