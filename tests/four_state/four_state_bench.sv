`timescale 1ps/1ps

module four_state_bench;

  // board
  reg osc = 1'b0;
  always #20000 osc = !osc;

  reg bridge_clock = 1'b0;
  always #8333 bridge_clock = !bridge_clock;

  // the receivers see a forwarded clock and idle lanes, never the card's own outputs, so that no
  // unknown value is fed back from the pins
  reg rx_clock = 1'b0;
  always #2500 rx_clock = !rx_clock;

  wire [3:0]  tx_clock;
  wire [15:0] tx_lane;
  wire        sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm;
  wire [1:0]  sdram_bank;
  wire [12:0] sdram_address;
  // the constraints leave both buses at the ECP5 default pull-down, so a bus that nobody drives
  // reads 0 at the card and not x
  tri0 [31:0] sdram_dq;
  tri0 [7:0]  bridge_data;
  wire        bridge_rd_n, bridge_wr_n, bridge_oe_n;
  wire        flash_cs_n, flash_mosi;
  reg         flash_miso = 1'b1;
  wire [3:0]  led;
  wire        trigger_out;
  reg         bridge_rxf_n = 1'b1;
  reg         bridge_txe_n = 1'b1;

  serenje_top card (
    .osc_clock     (osc),
    .rx_clock_p    ({4{rx_clock}}),
    .rx_lane_p     (16'h0000),
    .tx_clock_p    (tx_clock),
    .tx_lane_p     (tx_lane),
    .sdram_clock   (sdram_clock),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_dqm     (sdram_dqm),
    .sdram_bank    (sdram_bank),
    .sdram_address (sdram_address),
    .sdram_dq      (sdram_dq),
    .bridge_clock  (bridge_clock),
    .bridge_data   (bridge_data),
    .bridge_rxf_n  (bridge_rxf_n),
    .bridge_txe_n  (bridge_txe_n),
    .bridge_rd_n   (bridge_rd_n),
    .bridge_wr_n   (bridge_wr_n),
    .bridge_oe_n   (bridge_oe_n),
    .flash_cs_n    (flash_cs_n),
    .flash_mosi    (flash_mosi),
    .flash_miso    (flash_miso),
    .led           (led),
    .trigger_in    (1'b0),
    .trigger_out   (trigger_out)
  );

  four_state_sdram memory (
    .clock (sdram_clock), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n), .cas_n (sdram_cas_n),
    .we_n (sdram_we_n), .dqm (sdram_dqm), .bank (sdram_bank), .address (sdram_address), .dq (sdram_dq)
  );

  // the configuration clock ball has no port, so it is taken from the USRMCLK model
  wire flash_clock = card.\core.flash.serial_clock_output .mclk;

  // control outputs
  wire [6:0]  sdram_controls = {sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm};
  wire [2:0]  bridge_controls = {bridge_rd_n, bridge_wr_n, bridge_oe_n};
  wire [1:0]  flash_controls = {flash_cs_n, flash_clock};
  wire [19:0] link_controls = {tx_clock, tx_lane};
  wire [4:0]  panel_controls = {led, trigger_out};

  localparam GROUPS = 12;

  reg [8*40-1:0] group_name [0:GROUPS-1];
  integer        reported [0:GROUPS-1];
  reg [63:0]     first_seen [0:GROUPS-1];
  integer        unknowns = 0;
  integer        errors = 0;
  integer        i;
  reg            armed = 1'b0;

  initial begin
    group_name[0] = "SDRAM command or clock";
    group_name[1] = "bridge strobe or output enable";
    group_name[2] = "flash select or clock";
    group_name[3] = "LVDS clock or lane";
    group_name[4] = "LED or trigger";
    group_name[5] = "SDRAM bank or address of a command";
    group_name[6] = "log record word written to SDRAM";
    group_name[7] = "SDRAM write data or released pins";
    group_name[8] = "SDRAM data bus while driven";
    group_name[9] = "bridge data written to the host";
    group_name[10] = "bridge data while the bridge drives";
    group_name[11] = "flash data to the flash";
    for (i = 0; i < GROUPS; i = i + 1) reported[i] = 0;
  end

  // the first five of each group are printed
  task report_unknown(input integer index, input [31:0] value, input integer width);
    begin
      unknowns = unknowns + 1;
      reported[index] = reported[index] + 1;
      if (reported[index] == 1) first_seen[index] = $time;
      if (reported[index] <= 5)
        $display("ERROR %0t ps: unknown %0s, %b", $time, group_name[index],
                 width == 32 ? value : value & ((1 << width) - 1));
    end
  endtask

  task check_controls;
    begin
      if (^sdram_controls === 1'bx) report_unknown(0, {25'b0, sdram_controls}, 7);
      if (^bridge_controls === 1'bx) report_unknown(1, {29'b0, bridge_controls}, 3);
      if (^flash_controls === 1'bx) report_unknown(2, {30'b0, flash_controls}, 2);
      if (^link_controls === 1'bx) report_unknown(3, {12'b0, link_controls}, 20);
      if (^panel_controls === 1'bx) report_unknown(4, {27'b0, panel_controls}, 5);
    end
  endtask

  always @(sdram_controls or bridge_controls or flash_controls or link_controls or panel_controls)
    if (armed) check_controls;

  // every domain of the card out of reset
  wire card_in_reset = card.core_reset !== 1'b0 || card.mem_reset !== 1'b0 || card.bridge_reset !== 1'b0 ||
                       card.tx_reset !== 4'b0;

  // SDRAM buses, as the SDRAM samples them
  wire sdram_command = sdram_cke === 1'b1 && sdram_cs_n === 1'b0 &&
                       {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111;
  wire sdram_write = sdram_command && {sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b100;
  wire sdram_read = sdram_command && {sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b101;
  // refresh takes no address, and a precharge of all banks takes A10 alone
  wire sdram_addressed = sdram_command && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b001 &&
                         !({sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b010 && sdram_address[10] === 1'b1);

  function driven_unknown(input [31:0] bus);
    integer bit_index;
    begin
      driven_unknown = 1'b0;
      for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
        if (bus[bit_index] === 1'bx) driven_unknown = 1'b1;
    end
  endfunction

  integer log_words = 0;
  integer other_writes = 0;
  integer reads = 0;

  always @(posedge sdram_clock)
    if (armed) begin
      if (sdram_addressed && ^{sdram_bank, sdram_address} === 1'bx)
        report_unknown(5, {13'b0, sdram_ras_n, sdram_cas_n, sdram_we_n,
                       1'b0, sdram_bank, sdram_address}, 19);
      if (sdram_write && card.sdram_dq_release !== 32'b0)
        report_unknown(7, card.sdram_dq_release, 32);
      if (sdram_write && sdram_bank[1] === 1'b1) begin
        log_words = log_words + 1;
        if (^sdram_dq === 1'bx) report_unknown(6, sdram_dq, 32);
      end else if (sdram_write) begin
        other_writes = other_writes + 1;
        if (^sdram_dq === 1'bx) report_unknown(7, sdram_dq, 32);
      end
      if (sdram_read) reads = reads + 1;
      // outside a write, an x bit means an unknown drive or both ends driving
      if (!sdram_write && driven_unknown(sdram_dq))
        report_unknown(8, sdram_dq, 32);
    end

  // bridge chip, bytes move on the rising edge and its outputs follow 5 ns later
  reg [7:0] to_card [0:4095];
  reg [7:0] from_card [0:4095];
  integer   to_card_head = 0, to_card_tail = 0, from_card_count = 0;
  reg [7:0] bridge_out = 8'h00;
  reg       bridge_drive = 1'b0;

  assign bridge_data = bridge_drive ? bridge_out : 8'bz;

  always @(posedge bridge_clock) begin
    if (armed && bridge_txe_n === 1'b0 && bridge_wr_n === 1'b0 &&
        (^bridge_data === 1'bx || card.bridge_data_output_enable !== 1'b1))
      report_unknown(9, {23'b0, card.bridge_data_output_enable, bridge_data}, 9);
    if (armed && bridge_oe_n === 1'b0 && card.bridge_data_output_enable !== 1'b0)
      report_unknown(10, {24'b0, bridge_data}, 8);
    if (bridge_rxf_n === 1'b0 && bridge_rd_n === 1'b0 && bridge_oe_n === 1'b0) to_card_head = to_card_head + 1;
    if (bridge_txe_n === 1'b0 && bridge_wr_n === 1'b0) begin
      from_card[from_card_count % 4096] = bridge_data;
      from_card_count = from_card_count + 1;
    end
    bridge_rxf_n <= #5000 to_card_head == to_card_tail;
    bridge_txe_n <= #5000 1'b0;
    bridge_drive <= #5000 bridge_oe_n === 1'b0;
    bridge_out <= #5000 to_card[to_card_head % 4096];
  end

  // flash, mode 0 with its output 8 ns after the falling clock
  reg [7:0]  flash_in = 8'h00;
  reg [7:0]  flash_out = 8'hFF;
  reg [7:0]  flash_command = 8'h00;
  reg [23:0] flash_address = 24'h0;
  integer    flash_bits = 0;
  integer    flash_bytes_seen = 0;
  localparam [23:0] FLASH_ID = 24'hEF4018;

  function [7:0] flash_byte(input [23:0] address);
    flash_byte = address[7:0] ^ 8'h5A;
  endfunction

  always @(negedge flash_cs_n) begin
    flash_bits = 0;
    flash_out = 8'hFF;
  end

  always @(posedge flash_cs_n) flash_miso <= #8000 1'b1;

  always @(posedge flash_clock)
    if (flash_cs_n === 1'b0) begin
      if (armed && flash_mosi !== 1'b0 && flash_mosi !== 1'b1)
        report_unknown(11, {31'b0, flash_mosi}, 1);
      flash_in = {flash_in[6:0], flash_mosi};
      flash_bits = flash_bits + 1;
      if (flash_bits % 8 == 0) begin
        flash_bytes_seen = flash_bytes_seen + 1;
        if (flash_bits == 8) flash_command = flash_in;
        else if (flash_bits <= 32) flash_address = {flash_address[15:0], flash_in};
        if (flash_command == 8'h9F && flash_bits <= 24) flash_out = FLASH_ID >> (24 - flash_bits);
        else if (flash_command == 8'h03 && flash_bits >= 32) flash_out = flash_byte(flash_address + (flash_bits - 32) / 8);
        else flash_out = 8'hFF;
      end
    end

  always @(negedge flash_clock)
    if (flash_cs_n === 1'b0) begin
      flash_miso <= #8000 flash_out[7];
      flash_out = {flash_out[6:0], 1'b1};
    end

  // host side
  task send_byte(input [7:0] value);
    begin
      to_card[to_card_tail % 4096] = value;
      to_card_tail = to_card_tail + 1;
    end
  endtask

  task send_word(input [31:0] value);
    begin
      send_byte(value[7:0]);
      send_byte(value[15:8]);
      send_byte(value[23:16]);
      send_byte(value[31:24]);
    end
  endtask

  task wait_reply(input integer count);
    integer waited;
    begin
      waited = 0;
      while (from_card_count < count && waited < 20000) begin
        @(posedge bridge_clock);
        waited = waited + 1;
      end
      if (from_card_count < count) begin
        $display("ERROR %0t ps: %0d of %0d reply bytes from the card", $time, from_card_count, count);
        errors = errors + 1;
      end
    end
  endtask

  function [31:0] reply_word(input integer first);
    reply_word = {from_card[(first + 3) % 4096], from_card[(first + 2) % 4096], from_card[(first + 1) % 4096],
                  from_card[first % 4096]};
  endfunction

  task expect_reply_code(input integer first, input [7:0] code, input [8*24-1:0] what, input [31:0] address);
    if (from_card[first % 4096] !== code) begin
      $display("ERROR %0t ps: reply %h to the %0s of %h", $time, from_card[first % 4096], what, address);
      errors = errors + 1;
    end
  endtask

  task register_read(input [15:0] address, output [31:0] value);
    integer first;
    begin
      first = from_card_count;
      send_byte(8'h10);
      send_word({16'h0000, address});
      wait_reply(first + 5);
      value = reply_word(first + 1);
      expect_reply_code(first, 8'h90, "read", address);
      if (^value === 1'bx) begin
        $display("ERROR %0t ps: register %h read as %b", $time, address, value);
        errors = errors + 1;
      end
    end
  endtask

  task register_write(input [15:0] address, input [31:0] value);
    integer first;
    begin
      first = from_card_count;
      send_byte(8'h11);
      send_word({16'h0000, address});
      send_word(value);
      wait_reply(first + 1);
      expect_reply_code(first, 8'h91, "write", address);
    end
  endtask

  reg [31:0] host_words [0:255];

  task memory_write(input [23:0] address, input integer count);
    integer first, word;
    begin
      first = from_card_count;
      send_byte(8'h21);
      send_word({8'h00, address});
      send_byte(count[7:0]);
      send_byte(count[15:8]);
      for (word = 0; word < count; word = word + 1) send_word(host_words[word]);
      wait_reply(first + 1);
      expect_reply_code(first, 8'hA1, "memory write", {8'h00, address});
    end
  endtask

  task memory_read(input [23:0] address, input integer count);
    integer first, word;
    begin
      first = from_card_count;
      send_byte(8'h20);
      send_word({8'h00, address});
      send_byte(count[7:0]);
      send_byte(count[15:8]);
      wait_reply(first + 1 + 4 * count);
      expect_reply_code(first, 8'hA0, "memory read", {8'h00, address});
      for (word = 0; word < count; word = word + 1) begin
        host_words[word] = reply_word(first + 1 + 4 * word);
        if (^host_words[word] === 1'bx) begin
          $display("ERROR %0t ps: SDRAM word %h read by the host as %b", $time, address + word, host_words[word]);
          errors = errors + 1;
        end
      end
    end
  endtask

  // registers
  localparam [15:0] REG_ID = 16'h0000;
  localparam [15:0] REG_VERSION = 16'h0004;
  localparam [15:0] REG_STATUS = 16'h000C;
  localparam [15:0] REG_TIME_LOW = 16'h0010;
  localparam [15:0] REG_LOG_WRITTEN = 16'h0018;
  localparam [15:0] REG_LOG_CONTROL = 16'h0020;
  localparam [15:0] REG_LOG_POST_COUNT = 16'h0030;
  localparam [15:0] REG_MEM_STATUS = 16'h0040;
  localparam [15:0] REG_MEM_BYTES = 16'h0044;
  localparam [15:0] REG_FLASH_CONTROL = 16'h0060;
  localparam [15:0] REG_FLASH_DATA = 16'h0064;
  localparam [15:0] REG_FLASH_STATUS = 16'h0068;
  localparam [15:0] REG_BOOT = 16'h006C;
  localparam [15:0] PORT_CONTROL = 16'h1000;
  localparam [15:0] PORT_SCRIPT_BASE = 16'h1008;

  localparam [23:0] SCRIPT_BASE = 24'h00_1000;
  localparam [23:0] LOG_BASE = 24'h80_0000;

  reg [31:0] value;
  reg [31:0] earlier;
  reg [31:0] boot;
  integer    waited;
  integer    port;

  // the configuration that flow/four_state elaborated, the field upgrade unless told otherwise
  integer golden;
  integer field_upgrade;
  initial begin
    if (!$value$plusargs("golden=%d", golden)) golden = 0;
    if (!$value$plusargs("field_upgrade=%d", field_upgrade)) field_upgrade = 1;
  end

  task wait_log_written(input [31:0] count);
    begin
      waited = 0;
      value = 0;
      while (value < count && waited < 50) begin
        register_read(REG_LOG_WRITTEN, value);
        waited = waited + 1;
      end
      if (value < count) begin
        $display("ERROR %0t ps: REG_LOG_WRITTEN %0d, %0d expected", $time, value, count);
        errors = errors + 1;
      end
    end
  endtask

  task expect_mark(input integer slot, input [31:0] reason);
    if (host_words[4 * slot][31:28] !== 4'd13 || host_words[4 * slot + 2] !== reason) begin
      $display("ERROR %0t ps: ring slot %0d holds %h %h %h %h, a MARK of reason %0d expected", $time, slot,
               host_words[4 * slot], host_words[4 * slot + 1], host_words[4 * slot + 2], host_words[4 * slot + 3],
               reason);
      errors = errors + 1;
    end
  endtask

  task flash_run(input [7:0] command, input [23:0] address, input integer data_bytes);
    integer index;
    begin
      register_write(REG_FLASH_DATA, {24'b0, command});
      if (command == 8'h03) begin
        register_write(REG_FLASH_DATA, {24'b0, address[23:16]});
        register_write(REG_FLASH_DATA, {24'b0, address[15:8]});
        register_write(REG_FLASH_DATA, {24'b0, address[7:0]});
      end
      index = (command == 8'h03 ? 4 : 1) + data_bytes - 1;
      register_write(REG_FLASH_CONTROL, 32'h0000_0007 | index << 16);
      waited = 0;
      value = 1;
      while (value[0] && waited < 50) begin
        register_read(REG_FLASH_STATUS, value);
        waited = waited + 1;
      end
      if (value[1:0] !== 2'b00) begin
        $display("ERROR %0t ps: REG_FLASH_STATUS %h after the run of %h", $time, value, command);
        errors = errors + 1;
      end
      for (index = 0; index < (command == 8'h03 ? 4 : 1) + data_bytes; index = index + 1) begin
        register_read(REG_FLASH_DATA, value);
        host_words[index] = value;
      end
      register_write(REG_FLASH_CONTROL, 32'h0);
    end
  endtask

  task finish_run;
    begin
      for (i = 0; i < GROUPS; i = i + 1)
        if (reported[i] != 0)
          $display("four_state_bench: %0d unknown %0s from %0t ps", reported[i], group_name[i], first_seen[i]);
      $display("four_state_bench: %0d unknown outputs after reset, %0d traffic errors", unknowns, errors);
      if (unknowns == 0 && errors == 0) begin
        $display("PASS four_state");
        $display("1 passed, 0 failed");
      end else begin
        $display("FAIL four_state");
        $display("0 passed, 1 failed");
      end
      $finish;
    end
  endtask

  initial begin
    wait (!card_in_reset);
    armed = 1'b1;
    check_controls;
    $display("four_state_bench: every reset released at %0t ps", $time);

    // registers
    register_read(REG_ID, value);
    $display("four_state_bench: REG_ID %h", value);
    register_read(REG_VERSION, value);
    register_read(REG_BOOT, boot);
    $display("four_state_bench: REG_VERSION %h, REG_BOOT %h", value, boot);
    if (value[0] !== field_upgrade[0] || boot[0] !== golden[0]) begin
      $display("ERROR REG_VERSION %h and REG_BOOT %h are not those of GOLDEN=%0d FIELD_UPGRADE=%0d", value, boot,
               golden, field_upgrade);
      errors = errors + 1;
    end
    register_read(REG_TIME_LOW, earlier);
    for (i = 0; i < 8; i = i + 1) begin
      register_write(REG_LOG_POST_COUNT, 32'h0001_0000 + i * 32'h0000_1111);
      register_read(REG_LOG_POST_COUNT, value);
      if (value !== 32'h0001_0000 + i * 32'h0000_1111) begin
        $display("ERROR REG_LOG_POST_COUNT read back as %h", value);
        errors = errors + 1;
      end
      register_read(REG_STATUS, value);
    end
    register_read(REG_TIME_LOW, value);
    if (value === earlier || ^value === 1'bx) begin
      $display("ERROR REG_TIME_LOW read %h after %h", value, earlier);
      errors = errors + 1;
    end

    // SDRAM power-up wait and initialisation
    waited = 0;
    value = 0;
    while (!value[0] && waited < 400) begin
      #1_000_000;
      register_read(REG_MEM_STATUS, value);
      waited = waited + 1;
    end
    $display("four_state_bench: REG_MEM_STATUS %h at %0t ps", value, $time);
    if (value[1:0] !== 2'b01) begin
      $display("ERROR SDRAM not ready or its read calibration failed");
      errors = errors + 1;
    end

    // the reset MARK
    wait_log_written(1);
    memory_read(LOG_BASE, 4);
    expect_mark(0, 1);

    // one script a port, a DELAY, a READ of no requests, a FENCE and END
    for (i = 0; i < 128; i = i + 1) host_words[i] = 32'h0;
    for (port = 0; port < 4; port = port + 1) begin
      host_words[32 * port] = 32'h5000_0000;
      host_words[32 * port + 1] = 64 + 16 * port;
      host_words[32 * port + 8] = 32'h1000_0000;
      host_words[32 * port + 10] = 32'h0000_2000 + 16'h100 * port;
      host_words[32 * port + 11] = 32'h1;
      host_words[32 * port + 12] = 32'hC0DE_0000 + port;
      host_words[32 * port + 16] = 32'h4000_0000;
    end
    memory_write(SCRIPT_BASE, 128);
    memory_read(SCRIPT_BASE, 128);
    for (port = 0; port < 4; port = port + 1) begin
      if (host_words[32 * port] !== 32'h5000_0000 || host_words[32 * port + 1] !== 64 + 16 * port ||
          host_words[32 * port + 12] !== 32'hC0DE_0000 + port || host_words[32 * port + 16] !== 32'h4000_0000) begin
        $display("ERROR script of port %0d read back as %h %h", port, host_words[32 * port], host_words[32 * port + 1]);
        errors = errors + 1;
      end
    end

    // descriptor fetch on every port
    for (port = 0; port < 4; port = port + 1) begin
      register_write(PORT_SCRIPT_BASE + 16'h1000 * port, SCRIPT_BASE + 32 * port);
      register_write(PORT_CONTROL + 16'h1000 * port, 32'h0000_0002);
    end
    waited = 0;
    value = 0;
    while (value[11:8] !== 4'hF && waited < 50) begin
      register_read(REG_STATUS, value);
      waited = waited + 1;
    end
    if (value[15:4] !== 12'h0F0) begin
      $display("ERROR REG_STATUS %h after the scripts, every port done expected", value);
      errors = errors + 1;
    end
    for (i = 0; i < 6; i = i + 1) begin
      register_read(REG_MEM_BYTES + 4 * i, value);
      $display("four_state_bench: REG_MEM_BYTES client %0d, %0d bytes", i, value);
      if (i < 4 && value < 128) begin
        $display("ERROR port %0d fetched %0d bytes of its script", i, value);
        errors = errors + 1;
      end
    end

    // log clear and host trigger MARKs
    register_write(REG_LOG_CONTROL, 32'h0000_0005);
    wait_log_written(1);
    register_write(REG_LOG_CONTROL, 32'h0000_000B);
    wait_log_written(2);
    memory_read(LOG_BASE, 8);
    expect_mark(0, 3);
    expect_mark(1, 2);

    // flash identification and read
    flash_run(8'h9F, 24'h0, 3);
    if (host_words[1][7:0] !== FLASH_ID[23:16] || host_words[2][7:0] !== FLASH_ID[15:8] ||
        host_words[3][7:0] !== FLASH_ID[7:0]) begin
      $display("ERROR flash identification read as %h %h %h", host_words[1][7:0], host_words[2][7:0],
               host_words[3][7:0]);
      errors = errors + 1;
    end
    flash_run(8'h03, 24'h10_0000, 4);
    for (i = 0; i < 4; i = i + 1)
      if (host_words[4 + i][7:0] !== flash_byte(24'h10_0000 + i)) begin
        $display("ERROR flash byte %0d read as %h", i, host_words[4 + i][7:0]);
        errors = errors + 1;
      end

    #5_000_000;
    $display("four_state_bench: %0d log words and %0d other words written to SDRAM, %0d reads, %0d flash bytes",
             log_words, other_writes, reads, flash_bytes_seen);
    if (log_words < 12) begin
      $display("ERROR %0d log words reached the SDRAM, three MARKs expected", log_words);
      errors = errors + 1;
    end
    finish_run;
  end

  // planted fault, the log merge's write data held unknown while the clear MARK is written
  initial
    if ($test$plusargs("plant_unknown")) begin
      wait (armed);
      wait (card.\core.merge.flush === 1'b1);
      $display("four_state_bench: log merge write data forced to x at %0t ps", $time);
      force card.\core.merge.mem_wdata = 32'bx;
      #2_000_000;
      release card.\core.merge.mem_wdata ;
    end

  // progress, so that a slow run can be told from a stuck one
  always #50_000_000 begin
    $display("four_state_bench: %0d us, resets released: %b", $time / 1_000_000, armed);
    $fflush;
  end

  initial begin
    #600_000_000;
    $display("ERROR simulation limit reached, resets released: %b", armed);
    errors = errors + 1;
    finish_run;
  end

endmodule

// single data rate SDRAM with burst length 1 and CAS latency 3
module four_state_sdram (
  input  wire        clock,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire        dqm,
  input  wire [1:0]  bank,
  input  wire [12:0] address,
  inout  wire [31:0] dq
);

  // rows and columns are folded into 64 Ki words, which is plenty for a short run
  reg [31:0] storage [0:65535];
  reg [12:0] open_row [0:3];
  reg [31:0] read_word [0:2];
  reg [2:0]  read_valid = 3'b0;
  reg [1:0]  mask_delay = 2'b11;
  reg [31:0] data_out = 32'b0;
  reg        drive = 1'b0;
  integer    i;

  assign dq = drive ? data_out : 32'bz;

  initial for (i = 0; i < 65536; i = i + 1) storage[i] = 32'b0;
  initial for (i = 0; i < 4; i = i + 1) open_row[i] = 13'b0;

  wire [15:0] index = {bank, open_row[bank][4:0], address[8:0]};

  always @(posedge clock) begin
    read_word[2] = read_word[1];
    read_word[1] = read_word[0];
    read_valid = {read_valid[1:0], 1'b0};
    mask_delay = {mask_delay[0], dqm};
    if (cke === 1'b1 && cs_n === 1'b0)
      case ({ras_n, cas_n, we_n})
        3'b011: open_row[bank] = address;
        3'b100: begin
          if (dqm === 1'b0) storage[index] = dq;
          read_valid = 3'b0;
        end
        3'b101: begin
          read_word[0] = storage[index];
          read_valid[0] = 1'b1;
        end
        default: ;
      endcase
    drive <= #5400 read_valid[2] && mask_delay[1] === 1'b0;
    data_out <= #5400 read_word[2];
  end

endmodule
