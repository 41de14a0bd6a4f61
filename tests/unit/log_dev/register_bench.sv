`timescale 1ns / 1ps

module register_bench;
  import serenje_pkg::*;

  logic clock = 1'b0;
  logic reset = 1'b1;
  always #5 clock = !clock;

  int errors = 0;

  logic        reg_valid = 1'b0;
  logic        reg_ready;
  logic        reg_write = 1'b0;
  logic [15:0] reg_address = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_rvalid;
  logic [31:0] reg_rdata;

  // the merge's position, driven by the bench
  logic [31:0] log_pointer = '0;
  logic [31:0] log_wraps = '0;
  logic [31:0] log_written = '0;
  logic [4:0]  log_ring_size;

  logic [31:0] log_control;

  // the release 1.0 configuration beside it, on the same bus
  logic        release1_ready;
  logic        release1_rvalid;
  logic [31:0] release1_rdata;
  logic [31:0] release1_result;
  logic [31:0] release1_control;

  /* verilator lint_off PINMISSING */
  register_file registers (
    .clock, .reset,
    .reg_valid, .reg_ready, .reg_write, .reg_address, .reg_wdata, .reg_rvalid, .reg_rdata,
    .log_pointer, .log_wraps, .log_written, .log_ring_size, .log_control
  );

  register_file #(.HISTOGRAM (1'b0)) release1 (
    .clock, .reset,
    .reg_valid, .reg_ready (release1_ready), .reg_write, .reg_address, .reg_wdata,
    .reg_rvalid (release1_rvalid), .reg_rdata (release1_rdata), .log_control (release1_control)
  );
  /* verilator lint_on PINMISSING */

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] result);
    while (!reg_ready) @(posedge clock);
    reg_valid   <= 1'b1;
    reg_write   <= write;
    reg_address <= address;
    reg_wdata   <= data;
    @(posedge clock);
    reg_valid <= 1'b0;
    while (!reg_rvalid) @(posedge clock);
    result = reg_rdata;
    release1_result = release1_rdata;
    if (!release1_rvalid) begin
      $display("ERROR the release 1.0 register file answered %h in another cycle", address);
      errors++;
    end
    @(posedge clock);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] result;
    access(1'b0, address, '0, result);
    if (result !== value) begin
      $display("ERROR %s: read %h, expected %h", what, result, value);
      errors++;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    access(1'b1, address, data, result);
  endtask

  initial begin
    repeat (4) @(posedge clock);
    reset <= 1'b0;
    repeat (2) @(posedge clock);

    // ring size
    expect_read(REG_LOG_RING_SIZE, 32'd21, "ring size after reset");
    write(REG_LOG_RING_SIZE, 32'd15);
    expect_read(REG_LOG_RING_SIZE, 32'd15, "ring size 15");
    if (log_ring_size != 5'd15) begin
      $display("ERROR ring size output %0d", log_ring_size);
      errors++;
    end
    write(REG_LOG_RING_SIZE, 32'd3);
    expect_read(REG_LOG_RING_SIZE, 32'd10, "ring size written 3");
    write(REG_LOG_RING_SIZE, 32'd22);
    expect_read(REG_LOG_RING_SIZE, 32'd21, "ring size written 22");
    write(REG_LOG_RING_SIZE, 32'h0000_0040);
    expect_read(REG_LOG_RING_SIZE, 32'd21, "ring size written 64");

    // written count
    log_written = 32'h0023_4567;
    expect_read(REG_LOG_WRITTEN, 32'h0023_4567, "written count");

    // the wrap count is the one sampled with the last pointer read
    log_pointer = 32'h001F_FFFE;
    log_wraps   = 32'd3;
    expect_read(REG_LOG_WRAPS, 32'd0, "wraps before any pointer read");
    expect_read(REG_LOG_POINTER, 32'h001F_FFFE, "pointer before the wrap");
    log_pointer = 32'h0000_0002;
    log_wraps   = 32'd4;
    expect_read(REG_LOG_WRAPS, 32'd3, "wraps latched with the pointer");
    expect_read(REG_LOG_WRAPS, 32'd3, "wraps read again");
    expect_read(REG_LOG_POINTER, 32'h0000_0002, "pointer after the wrap");
    expect_read(REG_LOG_WRAPS, 32'd4, "wraps after the second pointer read");

    // pointer and wraps change in the cycle of the pointer read
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] pointer;
      logic [31:0] wraps;
      log_pointer = 32'h001F_FFFF;
      log_wraps   = 32'd7;
      while (!reg_ready) @(posedge clock);
      reg_valid   <= 1'b1;
      reg_write   <= 1'b0;
      reg_address <= REG_LOG_POINTER;
      @(posedge clock);
      reg_valid <= 1'b0;
      fork
        begin
          repeat (offset) @(posedge clock);
          log_pointer = 32'h0000_0003;
          log_wraps   = 32'd8;
        end
        begin
          while (!reg_rvalid) @(posedge clock);
          pointer = reg_rdata;
          @(posedge clock);
        end
      join
      access(1'b0, REG_LOG_WRAPS, '0, wraps);
      if ({wraps, pointer} != {32'd7, 32'h001F_FFFF} && {wraps, pointer} != {32'd8, 32'h0000_0003}) begin
        $display("ERROR change %0d cycles after the read: wraps %0d with pointer %h", offset, wraps, pointer);
        errors++;
      end
    end

    // joint clear field, upgrade only
    expect_read(REG_LOG_CONTROL, 32'h0000_0001, "log control after reset");
    write(REG_LOG_CONTROL, 32'h0000_0031);
    expect_read(REG_LOG_CONTROL, 32'h0000_0031, "log control with the joint clear");
    if (release1_result !== 32'h0000_0011 || release1_control[5] || !log_control[5]) begin
      $display("ERROR joint clear field: release 1.0 reads %h, outputs %b and %b", release1_result,
               release1_control[5], log_control[5]);
      errors++;
    end
    write(REG_LOG_CONTROL, 32'h0000_0025);
    expect_read(REG_LOG_CONTROL, 32'h0000_0021, "log control after a joint clear");
    if (release1_result !== 32'h0000_0001) begin
      $display("ERROR release 1.0 log control reads %h after a joint clear", release1_result);
      errors++;
    end

    if (errors == 0) $display("PASS registers");
    else $display("FAIL registers (%0d errors)", errors);
    $finish;
  end

endmodule
