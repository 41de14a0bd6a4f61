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
  wire [31:0] sdram_dq;
  wire [7:0]  bridge_data;
  wire        bridge_rd_n, bridge_wr_n, bridge_oe_n;
  wire        flash_cs_n, flash_mosi;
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
    .flash_miso    (1'b1),
    .led           (led),
    .trigger_in    (1'b0),
    .trigger_out   (trigger_out)
  );

  four_state_sdram memory (
    .clock (sdram_clock), .cke (sdram_cke), .cs_n (sdram_cs_n), .ras_n (sdram_ras_n), .cas_n (sdram_cas_n),
    .we_n (sdram_we_n), .dqm (sdram_dqm), .bank (sdram_bank), .address (sdram_address), .dq (sdram_dq)
  );

  // control outputs
  wire [6:0]  sdram_controls = {sdram_clock, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm};
  wire [2:0]  bridge_controls = {bridge_rd_n, bridge_wr_n, bridge_oe_n};
  wire [19:0] link_controls = {tx_clock, tx_lane};
  wire [4:0]  panel_controls = {led, trigger_out};

  integer i;
  reg     armed = 1'b0;
  integer unknowns = 0;
  integer reported [0:4];
  initial for (i = 0; i < 5; i = i + 1) reported[i] = 0;
  integer errors = 0;

  // the first five of each group are printed
  task report_unknown(input integer index, input [8*40-1:0] group, input [31:0] value, input integer width);
    begin
      unknowns = unknowns + 1;
      reported[index] = reported[index] + 1;
      if (reported[index] <= 5) $display("ERROR %0t ps: unknown %0s output, %b", $time, group, value[19:0] & ((1 << width) - 1));
    end
  endtask

  task check_controls;
    begin
      if (^sdram_controls === 1'bx) report_unknown(0, "SDRAM command or clock", {25'b0, sdram_controls}, 7);
      if (^bridge_controls === 1'bx) report_unknown(1, "bridge strobe or output enable", {29'b0, bridge_controls}, 3);
      if (^flash_cs_n === 1'bx) report_unknown(2, "flash select", {31'b0, flash_cs_n}, 1);
      if (^link_controls === 1'bx) report_unknown(3, "LVDS clock or lane", {12'b0, link_controls}, 20);
      if (^panel_controls === 1'bx) report_unknown(4, "LED or trigger", {27'b0, panel_controls}, 5);
    end
  endtask

  always @(sdram_controls or bridge_controls or flash_cs_n or link_controls or panel_controls)
    if (armed) check_controls;

  // every domain of the card out of reset
  wire card_in_reset = card.core_reset !== 1'b0 || card.mem_reset !== 1'b0 || card.bridge_reset !== 1'b0 ||
                       card.tx_reset !== 4'b0;

  // bridge chip, bytes move on the rising edge and its outputs follow 5 ns later
  reg [7:0] to_card [0:1023];
  reg [7:0] from_card [0:1023];
  integer   to_card_head = 0, to_card_tail = 0, from_card_count = 0;
  reg [7:0] bridge_out = 8'h00;
  reg       bridge_drive = 1'b0;

  assign bridge_data = bridge_drive ? bridge_out : 8'bz;

  always @(posedge bridge_clock) begin
    if (bridge_rxf_n === 1'b0 && bridge_rd_n === 1'b0 && bridge_oe_n === 1'b0) to_card_head = to_card_head + 1;
    if (bridge_txe_n === 1'b0 && bridge_wr_n === 1'b0) begin
      from_card[from_card_count % 1024] = bridge_data;
      from_card_count = from_card_count + 1;
    end
    bridge_rxf_n <= #5000 to_card_head == to_card_tail;
    bridge_txe_n <= #5000 1'b0;
    bridge_drive <= #5000 bridge_oe_n === 1'b0;
    bridge_out <= #5000 to_card[to_card_head % 1024];
  end

  task send_byte(input [7:0] value);
    begin
      to_card[to_card_tail % 1024] = value;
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
    reply_word = {from_card[first + 3], from_card[first + 2], from_card[first + 1], from_card[first]};
  endfunction

  // traffic
  task register_read(input [15:0] address, output [31:0] value);
    integer first;
    begin
      first = from_card_count;
      send_byte(8'h10);
      send_word({16'h0000, address});
      wait_reply(first + 5);
      value = reply_word(first + 1);
      if (from_card[first] !== 8'h90) begin
        $display("ERROR reply %h to the read of %h", from_card[first], address);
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
      if (from_card[first] !== 8'h91) begin
        $display("ERROR reply %h to the write of %h", from_card[first], address);
        errors = errors + 1;
      end
    end
  endtask

  localparam [15:0] REG_ID = 16'h0000;
  localparam [15:0] REG_STATUS = 16'h000C;
  localparam [15:0] REG_TIME_LOW = 16'h0010;
  localparam [15:0] REG_LOG_POST_COUNT = 16'h0030;

  reg [31:0] value;
  reg [31:0] earlier;

  initial begin
    wait (!card_in_reset);
    armed = 1'b1;
    check_controls;
    $display("four_state_bench: every reset released at %0t ps", $time);

    register_read(REG_ID, value);
    $display("four_state_bench: REG_ID %h", value);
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

    // the links keep training for a while after the host traffic
    #20_000_000;
    $display("four_state_bench: %0d unknown control outputs after reset, %0d traffic errors", unknowns, errors);
    if (unknowns == 0 && errors == 0) begin
      $display("PASS four_state");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL four_state");
      $display("0 passed, 1 failed");
    end
    $finish;
  end

  // progress, so that a slow run can be told from a stuck one
  always #10_000_000 begin
    $display("four_state_bench: %0d us, resets released: %b", $time / 1_000_000, armed);
    $fflush;
  end

  initial begin
    #100_000_000;
    $display("ERROR simulation limit reached, resets released: %b", armed);
    $display("FAIL four_state");
    $display("0 passed, 1 failed");
    $finish;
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
