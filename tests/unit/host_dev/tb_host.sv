module tb_host;

  import serenje_pkg::*;

  logic mem_clock = 0;
  logic mem_forward_clock = 0;
  logic core_clock = 0;
  logic bridge_clock = 0;
  bit   bridge_running = 1;

  always #3.75ns mem_clock = ~mem_clock;
  initial begin
    #4ns;
    forever #3.75ns mem_forward_clock = ~mem_forward_clock;
  end
  bit   core_running = 1;
  always #6.667ns if (core_running) core_clock = ~core_clock;
  always begin
    #8.333ns;
    if (bridge_running) bridge_clock = ~bridge_clock;
  end

  // resets
  logic mem_reset_source = 1;
  logic core_reset_source = 1;
  logic bridge_reset_source = 1;
  logic mem_reset;
  logic core_reset;
  logic bridge_reset;

  reset_sync mem_reset_sync (.clock(mem_clock), .async_reset(mem_reset_source), .reset(mem_reset));
  reset_sync core_reset_sync (.clock(core_clock), .async_reset(core_reset_source), .reset(core_reset));
  reset_sync bridge_reset_sync (.clock(bridge_clock), .async_reset(bridge_reset_source), .reset(bridge_reset));

  // bridge pins
  logic [7:0] card_data;
  logic       card_drives;
  logic [7:0] model_data;
  logic       rxf_n;
  logic       txe_n;
  logic       rd_n;
  logic       wr_n;
  logic       oe_n;
  logic [7:0] bridge_bus;

  assign bridge_bus = !oe_n ? model_data : card_drives ? card_data : 8'h00;

  dev_fifo_bridge bridge (
    .clock          (bridge_clock),
    .data_from_card (bridge_bus),
    .card_drives    (card_drives),
    .data_to_card   (model_data),
    .rxf_n          (rxf_n),
    .txe_n          (txe_n),
    .rd_n           (rd_n),
    .wr_n           (wr_n),
    .oe_n           (oe_n)
  );

  // host client
  logic        host_cmd_valid;
  logic        host_cmd_ready;
  logic        host_cmd_write;
  logic [23:0] host_cmd_address;
  logic [3:0]  host_cmd_length;
  logic        host_wdata_valid;
  logic        host_wdata_ready;
  logic [31:0] host_wdata;
  logic        host_rdata_valid;
  logic [31:0] host_rdata;
  logic        host_rdata_last;
  logic        host_done;
  logic        host_mem_ready;

  // register bus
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
    .data_in            (bridge_bus),
    .data_out           (card_data),
    .data_output_enable (card_drives),
    .rxf_n              (rxf_n),
    .txe_n              (txe_n),
    .rd_n               (rd_n),
    .wr_n               (wr_n),
    .oe_n               (oe_n),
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

  // register file and its neighbours
  time_t             now;
  logic              core_reset_request;
  logic              memory_reset_request;
  logic              statistics_clear;
  logic [3:0]        port_enable;
  logic [3:0]        port_start;
  logic [3:0]        port_stop;
  logic [3:0]        port_retrain;
  logic [3:0]        port_trace_enable;
  logic [3:0][23:0]  script_base;
  logic [3:0][8:0]   outstanding_limit;
  logic [3:0][31:0]  timeout;
  logic [3:0][31:0]  quarantine;
  logic [3:0][4:0]   sample_shift;
  logic [3:0][15:0]  trigger_mask;
  logic [9:0]        statistics_read_address;
  logic [3:0]        statistics_read_valid;
  logic [3:0][31:0]  statistics_read_data;
  logic [3:0]        statistics_read_data_valid;
  logic [31:0]       log_control;
  logic              log_control_write;
  logic [31:0]       log_post_count;
  logic [31:0]       mem_status;
  logic [5:0][31:0]  mem_bytes;
  logic              flash_control_write;
  logic              flash_data_write;
  logic              flash_data_read;
  logic [31:0]       flash_wdata;
  logic [31:0]       flash_control;
  logic [31:0]       flash_status;
  logic [7:0]        flash_read_data;
  logic              pointer_unlock;
  logic              pointer_written;
  logic              flash_cs_n;
  logic              flash_mosi;
  logic              flash_miso;

  // statistics answer four cycles after the request, as the unit with the histogram does
  logic [3:0]       statistics_request;
  logic [9:0]       statistics_request_address;
  logic [3:0]       statistics_stage;
  logic [9:0]       statistics_address_stage;
  logic [3:0]       statistics_answer;
  logic [9:0]       statistics_answer_address;

  always_ff @(posedge core_clock) begin
    statistics_request         <= statistics_read_valid;
    statistics_request_address <= statistics_read_address;
    statistics_stage           <= statistics_request;
    statistics_address_stage   <= statistics_request_address;
    statistics_answer          <= statistics_stage;
    statistics_answer_address  <= statistics_address_stage;
    statistics_read_data_valid <= statistics_answer;
    for (int p = 0; p < 4; p++) statistics_read_data[p] <= {16'h5000 + 16'(p), 6'd0, statistics_answer_address};
  end

  register_file registers (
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
    .link_up                    (4'b0101),
    .running                    (4'b0011),
    .done                       (4'b0000),
    .error_stop                 (4'b0000),
    .table_ready                (4'b1111),
    .training_state             ({3'd4, 3'd3, 3'd2, 3'd1}),
    .stop_reason                ({4'd4, 4'd3, 4'd2, 4'd1}),
    .epoch                      ({4'd4, 4'd3, 4'd2, 4'd1}),
    .issued                     ({32'd400, 32'd300, 32'd200, 32'd100}),
    .completed                  ({32'd41, 32'd31, 32'd21, 32'd11}),
    .outstanding                ({9'd4, 9'd0, 9'd0, 9'd1}),
    .crc_errors                 ('0),
    .retrains                   ('0),
    .log_dropped                ('0),
    .frames                     ('0),
    .script_pointer             ('0),
    .statistics_read_address    (statistics_read_address),
    .statistics_read_valid      (statistics_read_valid),
    .statistics_read_data       (statistics_read_data),
    .statistics_read_data_valid (statistics_read_data_valid),
    .log_control                (log_control),
    .log_control_write          (log_control_write),
    .log_post_count             (log_post_count),
    .log_pointer                (32'h0000_1234),
    .log_wraps                  (32'd2),
    .log_trigger                (32'd0),
    .log_read_write             (),
    .log_read_value             (),
    .log_read                   (32'd0),
    .log_overrun                (32'd0),
    .log_dropped_total          (32'd0),
    .log_frozen                 (1'b1),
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

  flash_programmer flash (
    .clock         (core_clock),
    .reset         (core_reset),
    .control_write (flash_control_write),
    .data_write    (flash_data_write),
    .data_read     (flash_data_read),
    .wdata         (flash_wdata),
    .control       (flash_control),
    .status        (flash_status),
    .read_data     (flash_read_data),
    .pointer_unlock  (pointer_unlock),
    .pointer_written (pointer_written),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso)
  );

  dev_spi_flash flash_device (
    .cs_n  (flash_cs_n),
    .clock (flash.serial_clock),
    .mosi  (flash_mosi),
    .miso  (flash_miso)
  );

  // reset requests from the register file
  always @(posedge core_clock) begin
    if (memory_reset_request) begin
      mem_reset_source <= 1;
      #50ns mem_reset_source <= 0;
    end
    if (core_reset_request) begin
      core_reset_source <= 1;
      #213ns core_reset_source <= 0;
    end
  end

  // memory
  logic        sdram_clock;
  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_address;
  logic        sdram_dqm;
  logic [31:0] sdram_dq_out;
  logic [31:0] sdram_dq_release;
  logic        sdram_dq_output_enable;

  assign sdram_dq_output_enable = !sdram_dq_release[0];
  logic [31:0] model_dq;
  logic        model_drive;
  logic [31:0] bus;
  logic [31:0] keeper = '0;

  always_comb begin
    if (model_drive) bus = model_dq;
    else if (sdram_dq_output_enable) bus = sdram_dq_out;
    else bus = keeper;
  end
  always @(posedge mem_forward_clock) begin
    if (model_drive || sdram_dq_output_enable) keeper <= bus;
  end

  memory_system #(
    .INIT_CYCLES (400)
  ) memory (
    .mem_clock              (mem_clock),
    .mem_forward_clock      (mem_forward_clock),
    .mem_reset              (mem_reset),
    .mem_pin_reset          (mem_reset),
    .core_clock             (core_clock),
    .core_reset             (core_reset),
    .bridge_clock           (bridge_clock),
    .bridge_reset           (bridge_reset),
    .cmd_valid              ('0),
    .cmd_ready              (),
    .cmd_write              ('0),
    .cmd_address            ('0),
    .cmd_length             ('0),
    .wdata_valid            ('0),
    .wdata_ready            (),
    .wdata                  ('0),
    .rdata_valid            (),
    .rdata                  (),
    .rdata_last             (),
    .done                   (),
    .mem_ready              (),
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
    .sdram_ba               (sdram_ba),
    .sdram_address          (sdram_address),
    .sdram_dqm              (sdram_dqm),
    .sdram_dq_out           (sdram_dq_out),
    .sdram_dq_release       (sdram_dq_release),
    .sdram_dq_in            (bus)
  );

  dev_sdram sdram (
    .clock    (sdram_clock),
    .cke      (sdram_cke),
    .cs_n     (sdram_cs_n),
    .ras_n    (sdram_ras_n),
    .cas_n    (sdram_cas_n),
    .we_n     (sdram_we_n),
    .ba       (sdram_ba),
    .address  (sdram_address),
    .dqm      (sdram_dqm),
    .dq_in    (bus),
    .dq_out   (model_dq),
    .dq_drive (model_drive)
  );

  // no strobe may reach the bridge pins while the interface is held in reset
  int strobes_in_reset = 0;

  always @(posedge bridge_clock) begin
    if (host.interface_reset && (!rd_n || !wr_n || !oe_n)) strobes_in_reset++;
  end

  // host side
  int failures = 0;
  int checks = 0;

  task automatic send(byte unsigned bytes []);
    foreach (bytes[i]) bridge.to_card.push_back(bytes[i]);
  endtask

  task automatic receive(int count, output byte unsigned bytes [], input realtime limit = 200us);
    realtime deadline;
    deadline = $realtime + limit;
    while (bridge.from_card.size() < count && $realtime < deadline) @(posedge core_clock);
    bytes = new[count];
    for (int i = 0; i < count; i++) bytes[i] = bridge.from_card.size() > 0 ? bridge.from_card.pop_front() : 8'h00;
  endtask

  task automatic expect_value(string name, logic [31:0] seen, logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      failures++;
      $display("%t FAIL %s: %h, expected %h", $realtime, name, seen, wanted);
    end
  endtask

  task automatic register_write(logic [31:0] address, logic [31:0] value);
    byte unsigned reply [];
    send('{HOST_REG_WRITE, address[7:0], address[15:8], address[23:16], address[31:24],
           value[7:0], value[15:8], value[23:16], value[31:24]});
    receive(1, reply);
    expect_value($sformatf("write reply %h", address), 32'(reply[0]), 32'h91);
  endtask

  task automatic register_read(logic [31:0] address, output logic [31:0] value);
    byte unsigned reply [];
    send('{HOST_REG_READ, address[7:0], address[15:8], address[23:16], address[31:24]});
    receive(5, reply);
    expect_value($sformatf("read reply %h", address), 32'(reply[0]), 32'h90);
    value = {reply[4], reply[3], reply[2], reply[1]};
  endtask

  task automatic check_register(logic [31:0] address, logic [31:0] wanted);
    logic [31:0] value;
    register_read(address, value);
    expect_value($sformatf("register %h", address), value, wanted);
  endtask

  task automatic flash_run(byte unsigned bytes [], output logic [31:0] status);
    foreach (bytes[i]) register_write(32'(REG_FLASH_DATA), 32'(bytes[i]));
    register_write(32'(REG_FLASH_CONTROL), {8'd0, 8'(bytes.size() - 1), 16'h0003});
    do register_read(32'(REG_FLASH_STATUS), status); while (status[0]);
  endtask

  task automatic flash_release();
    register_write(32'(REG_FLASH_CONTROL), 32'h0);
  endtask

  task automatic memory_write(logic [31:0] address, logic [31:0] words [], output byte unsigned reply);
    byte unsigned bytes [];
    byte unsigned answer [];
    bytes = new[7 + 4 * words.size()];
    bytes[0] = HOST_MEM_WRITE;
    for (int i = 0; i < 4; i++) bytes[1 + i] = address[8*i +: 8];
    bytes[5] = words.size() & 8'hFF;
    bytes[6] = words.size() >> 8;
    foreach (words[w]) for (int i = 0; i < 4; i++) bytes[7 + 4 * w + i] = words[w][8*i +: 8];
    send(bytes);
    receive(1, answer, 1ms);
    reply = answer[0];
  endtask

  task automatic memory_read(logic [31:0] address, int count, output byte unsigned header,
                             output logic [31:0] words []);
    byte unsigned answer [];
    send('{HOST_MEM_READ, address[7:0], address[15:8], address[23:16], address[31:24],
           8'(count & 8'hFF), 8'(count >> 8)});
    receive(1, answer, 1ms);
    header = answer[0];
    words = new[count];
    if (header != 8'hA0) return;
    receive(4 * count, answer, 2ms);
    for (int w = 0; w < count; w++) words[w] = {answer[4*w+3], answer[4*w+2], answer[4*w+1], answer[4*w]};
  endtask

  initial begin
    logic [31:0]  value;
    logic [31:0]  words [];
    logic [31:0]  back [];
    byte unsigned header;
    byte unsigned reply [];

    #100ns;
    mem_reset_source = 0;
    core_reset_source = 0;
    bridge_reset_source = 0;
    wait (host_mem_ready);
    #1us;

    // registers
    check_register(32'(REG_ID), ID_VALUE);
    check_register(32'(REG_VERSION), 32'h0001_0000);
    check_register(32'h0000_0FF0, 32'hDEAD_BEEF);
    check_register(32'(REG_STATUS), 32'h003F_0035);
    check_register(32'(REG_LOG_CONTROL), 32'h1);
    check_register(32'(REG_LOG_POST_COUNT), 32'h0010_0000);
    register_write(32'(REG_LOG_CONTROL), 32'hF);
    check_register(32'(REG_LOG_CONTROL), 32'h3);
    register_write(32'(REG_LOG_CONTROL), 32'h1);
    register_write(32'(REG_LOG_POST_COUNT), 32'hFFFF_FFFF);
    check_register(32'(REG_LOG_POST_COUNT), 32'h001F_FFFF);

    // port 2 is idle, port 1 runs and port 3 still has requests outstanding
    check_register(32'h3000 + 32'(PORT_OUTSTANDING_LIMIT), 32'd128);
    register_write(32'h3000 + 32'(PORT_OUTSTANDING_LIMIT), 32'd200);
    check_register(32'h3000 + 32'(PORT_OUTSTANDING_LIMIT), 32'd160);
    register_write(32'h3000 + 32'(PORT_OUTSTANDING_LIMIT), 32'd0);
    check_register(32'h3000 + 32'(PORT_OUTSTANDING_LIMIT), 32'd1);
    register_write(32'h2000 + 32'(PORT_OUTSTANDING_LIMIT), 32'd7);
    check_register(32'h2000 + 32'(PORT_OUTSTANDING_LIMIT), 32'd128);
    register_write(32'h4000 + 32'(PORT_QUARANTINE), 32'd7);
    check_register(32'h4000 + 32'(PORT_QUARANTINE), 32'd3000);
    register_write(32'h2000 + 32'(PORT_SCRIPT_BASE), 32'h100);
    check_register(32'h2000 + 32'(PORT_SCRIPT_BASE), 32'h0);
    register_write(32'h3000 + 32'(PORT_SCRIPT_BASE), 32'hFF12_345F);
    check_register(32'h3000 + 32'(PORT_SCRIPT_BASE), 32'h0012_3458);
    register_write(32'h3000 + 32'(PORT_QUARANTINE), 32'd0);
    check_register(32'h3000 + 32'(PORT_QUARANTINE), 32'd1);
    register_write(32'h3000 + 32'(PORT_TIMEOUT), 32'hFFFF_FFFF);
    check_register(32'h3000 + 32'(PORT_TIMEOUT), 32'h7FFF_FFFF);
    register_write(32'h3000 + 32'(PORT_TIMEOUT), 32'd777);
    expect_value("timeout output", timeout[2], 32'd777);
    check_register(32'h4000 + 32'(PORT_STATUS), {20'd0, 4'd4, 3'd4, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0});
    check_register(32'h2000 + 32'(PORT_STATUS), {20'd0, 4'd2, 3'd2, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0});
    check_register(32'h1000 + 32'(PORT_ISSUED), 32'd100);
    check_register(32'h2000 + 32'h104, {16'h5001, 6'd0, 10'h041});
    check_register(32'h4000 + 32'h7FC, {16'h5003, 6'd0, 10'h1FF});
    check_register(32'(REG_LOG_POINTER), 32'h0000_1234);
    register_read(32'(REG_TIME_LOW), value);
    register_read(32'(REG_TIME_HIGH), value);
    expect_value("time high", value, 32'd0);
    send('{HOST_REG_READ, 8'h00, 8'h00, 8'h01, 8'h00});
    receive(2, reply);
    expect_value("address out of range", {reply[0], reply[1]}, 16'hEE05);

    // unknown opcode
    send('{8'h55});
    receive(2, reply);
    expect_value("bad opcode", {reply[0], reply[1]}, 16'hEE01);

    // memory write and read back across several bursts
    words = new[100];
    foreach (words[i]) words[i] = $urandom;
    memory_write(32'h0000_1230, words, header);
    expect_value("memory write reply", 32'(header), 32'hA1);
    memory_read(32'h0000_1230, 100, header, back);
    expect_value("memory read header", 32'(header), 32'hA0);
    foreach (words[i]) expect_value($sformatf("memory word %0d", i), back[i], words[i]);

    // bad counts
    send('{HOST_MEM_READ, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    receive(2, reply);
    expect_value("zero count", {reply[0], reply[1]}, 16'hEE02);
    send('{HOST_MEM_WRITE, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h04, 8'h11, 8'h22, 8'h33, 8'h44});
    send('{8'h55, 8'h66, 8'h77, 8'h88});
    repeat (1025 * 4 - 8) send('{8'h00});
    receive(2, reply, 1ms);
    expect_value("count too large", {reply[0], reply[1]}, 16'hEE02);
    check_register(32'(REG_ID), ID_VALUE);

    // flash identification
    register_write(32'(REG_FLASH_DATA), 32'h9F);
    register_write(32'(REG_FLASH_CONTROL), 32'h0003_0007);
    do register_read(32'(REG_FLASH_STATUS), value); while (value[0]);
    register_write(32'(REG_FLASH_CONTROL), 32'h0000_0000);
    check_register(32'(REG_FLASH_STATUS), {7'd0, 9'd4, 3'd0, 9'd0, 4'd0});
    check_register(32'(REG_FLASH_DATA), 32'h00);
    check_register(32'(REG_FLASH_DATA), 32'hEF);
    check_register(32'(REG_FLASH_DATA), 32'h40);
    check_register(32'(REG_FLASH_DATA), 32'h18);

    // flash protection
    flash_run('{8'h06}, value);
    expect_value("write enable", value[1], 1'b0);
    flash_release();

    flash_run('{8'hD8, 8'h10, 8'h00, 8'h00}, value);
    expect_value("erase of the golden image refused", value[1], 1'b1);
    expect_value("refused erase left the transmit buffer empty", value[12:4], 9'd0);
    expect_value("opcode bits before the refusal", flash_device.last_bits, 8);
    flash_run('{8'h03, 8'h10, 8'h00, 8'h00}, value);
    expect_value("nothing shifted until select is cleared", flash_device.last_bits, 8);
    flash_release();
    check_register(32'(REG_FLASH_STATUS), 32'h0);

    flash_run('{8'h20, 8'hFF, 8'hFF, 8'h00}, value);
    expect_value("erase of the jump table refused", value[1], 1'b1);
    flash_release();
    flash_run('{8'hC7}, value);
    expect_value("chip erase refused", value[1], 1'b1);
    flash_release();
    expect_value("chip erase shifted nothing", flash_device.last_bits, 0);
    flash_run('{8'h02, 8'h00, 8'h01, 8'h00}, value);
    expect_value("pointer program refused while locked", value[1], 1'b1);
    flash_release();
    expect_value("no erase or program reached the flash", flash_device.executed.size(), 0);

    flash_run('{8'hD8, 8'h50, 8'h00, 8'h00}, value);
    expect_value("erase of the update slot", value[1], 1'b0);
    flash_release();
    flash_run('{8'h02, 8'h8F, 8'hFF, 8'h00}, value);
    flash_run('{8'h11, 8'h22}, value);
    expect_value("program of the update slot", value[1], 1'b0);
    flash_release();

    register_write(32'(REG_BOOT), 32'h2);
    check_register(32'(REG_BOOT), 32'h2);
    flash_run('{8'h20, 8'h00, 8'h00, 8'h00}, value);
    expect_value("pointer erase while unlocked", value[1], 1'b0);
    flash_release();
    check_register(32'(REG_BOOT), 32'h0);
    expect_value("commands reaching the flash", flash_device.executed.size(), 3);
    if (flash_device.executed.size() == 3) begin
      expect_value("update slot erase", flash_device.executed[0], 32'hD850_0000);
      expect_value("update slot program", flash_device.executed[1], 32'h028F_FF00);
      expect_value("pointer erase", flash_device.executed[2], 32'h2000_0000);
    end

    // cable pulled in the middle of a block read, with the bridge chip's
    // buffers lost and a register read waiting from the first edge back
    send('{HOST_MEM_READ, 8'h30, 8'h12, 8'h00, 8'h00, 8'd100, 8'h00});
    #3us;
    bridge_running = 0;
    #5us;
    bridge.to_card.delete();
    bridge.from_card.delete();
    bridge_running = 1;
    check_register(32'(REG_ID), ID_VALUE);
    expect_value("bytes after the read reply", bridge.from_card.size(), 0);
    expect_value("strobes while the bridge is held in reset", strobes_in_reset, 0);
    memory_read(32'h0000_1230, 100, header, back);
    expect_value("read after the cable pull", 32'(header), 32'hA0);
    foreach (words[i]) expect_value($sformatf("word after the cable pull %0d", i), back[i], words[i]);

    // cable pulled in the middle of a block write, whose partial command must not
    // be finished by the next packet
    send('{HOST_MEM_WRITE, 8'h00, 8'h30, 8'h00, 8'h00, 8'd100, 8'h00});
    repeat (150) send('{8'h5A});
    #3us;
    bridge_running = 0;
    #5us;
    bridge.to_card.delete();
    bridge.from_card.delete();
    bridge_running = 1;
    memory_write(32'h0000_3000, words, header);
    expect_value("write after the cable pull", 32'(header), 32'hA1);
    memory_read(32'h0000_3000, 100, header, back);
    foreach (words[i]) expect_value($sformatf("written word after the cable pull %0d", i), back[i], words[i]);

    // memory reset in the middle of a long block read
    words = new[1024];
    foreach (words[i]) words[i] = $urandom;
    memory_write(32'h0002_0000, words, header);
    expect_value("long write reply", 32'(header), 32'hA1);
    fork
      memory_read(32'h0002_0000, 1024, header, back);
      begin
        #20us;
        mem_reset_source = 1;
        #50ns;
        mem_reset_source = 0;
      end
    join
    receive(2, reply, 100us);
    expect_value("memory reset during read", {reply[0], reply[1]}, 16'hEE04);
    wait (host_mem_ready);
    memory_read(32'h0002_0000, 1024, header, back);
    foreach (words[i]) expect_value($sformatf("word after memory reset %0d", i), back[i], words[i]);

    // core reset from the register map answers first, and a read sent right
    // after the answer is performed after the reset
    register_write(32'(REG_CONTROL), 32'h1);
    check_register(32'h3000 + 32'(PORT_OUTSTANDING_LIMIT), 32'd128);

    // a read that has reached the register bus when a core reset starts is
    // sent again once the reset ends
    fork
      check_register(32'(REG_ID), ID_VALUE);
      begin
        wait (reg_valid);
        core_reset_source = 1;
        #2us;
        core_reset_source = 0;
      end
    join

    // a read that arrives during a core reset waits for its end
    core_reset_source = 1;
    #1us;
    fork
      check_register(32'h2000 + 32'(PORT_OUTSTANDING_LIMIT), 32'd128);
      begin
        #5us;
        core_reset_source = 0;
      end
    join

    // a core held in reset past the limit gives a timeout
    core_reset_source = 1;
    send('{HOST_REG_READ, 8'h00, 8'h00, 8'h00, 8'h00});
    receive(2, reply);
    expect_value("register read while the core stays in reset", {reply[0], reply[1]}, 16'hEE03);
    core_reset_source = 0;
    check_register(32'(REG_ID), ID_VALUE);

    // The core clock stops while the register bus holds a read and the core stays out of reset, so the
    // read times out in REGISTER_WAIT. In the card the core clock comes from PLL_C, whose lock loss also
    // resets the core, so this wait is reached only here.
    begin
      realtime sent;
      fork
        begin
          send('{HOST_REG_READ, 8'h00, 8'h00, 8'h00, 8'h00});
          sent = $realtime;
          // receive waits on the core clock, which is stopped here
          while (bridge.from_card.size() < 2 && $realtime < sent + 100us) @(posedge bridge_clock);
          reply = new[2];
          foreach (reply[i]) reply[i] = bridge.from_card.size() > 0 ? bridge.from_card.pop_front() : 8'h00;
        end
        begin
          wait (reg_valid);
          core_running = 0;
        end
      join
      expect_value("register read with the core clock stopped", {reply[0], reply[1]}, 16'hEE03);
      $display("register read with the core clock stopped answered after %0.1f us", ($realtime - sent) / 1us);
      if ($realtime - sent < 4096 * 16.667ns) begin
        failures++;
        $display("FAIL register timeout after %0.1f us, under 4,096 bridge cycles", ($realtime - sent) / 1us);
      end
      core_running = 1;
      #2us;
      check_register(32'(REG_ID), ID_VALUE);
      register_write(32'(REG_LOG_POST_COUNT), 32'h0000_4321);
      check_register(32'(REG_LOG_POST_COUNT), 32'h0000_4321);
    end

    $display("bridge model: refused strobes %0d, errors %0d; sdram model errors %0d", bridge.refused,
             bridge.errors, sdram.errors);
    if (bridge.errors != 0 || sdram.errors != 0) failures++;
    if (bridge.from_card.size() != 0) begin
      failures++;
      $display("FAIL %0d stray bytes", bridge.from_card.size());
    end
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
