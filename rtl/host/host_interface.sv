module host_interface #(
  parameter int REGISTER_TIMEOUT = 4096
) (
  input  logic        bridge_clock,
  // power-on reset of the bridge domain, also taken by reset synchronizers
  /* verilator lint_off SYNCASYNCNET */
  input  logic        bridge_reset,
  /* verilator lint_on SYNCASYNCNET */

  input  logic [7:0]  data_in,
  output logic [7:0]  data_out,
  output logic        data_output_enable,
  input  logic        rxf_n,
  input  logic        txe_n,
  output logic        rd_n,
  output logic        wr_n,
  output logic        oe_n,

  output logic        host_cmd_valid,
  input  logic        host_cmd_ready,
  output logic        host_cmd_write,
  output logic [23:0] host_cmd_address,
  output logic [3:0]  host_cmd_length,
  output logic        host_wdata_valid,
  input  logic        host_wdata_ready,
  output logic [31:0] host_wdata,
  input  logic        host_rdata_valid,
  input  logic [31:0] host_rdata,
  // verilator lint_off UNUSEDSIGNAL
  // words are counted, so the last flag is not needed
  input  logic        host_rdata_last,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        host_done,
  input  logic        host_mem_ready,

  input  logic        core_clock,
  /* verilator lint_off SYNCASYNCNET */
  input  logic        core_reset,
  /* verilator lint_on SYNCASYNCNET */
  output logic        reg_valid,
  input  logic        reg_ready,
  output logic        reg_write,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  input  logic        reg_rvalid,
  input  logic [31:0] reg_rdata
);

  import serenje_pkg::*;

  // bridge domain reset
  // the bridge clock stops when the cable is pulled, so the domain is also
  // held in reset from the core side until the clock has run again for a
  // while. any packet in progress is dropped with it.
  logic bridge_stopped;
  /* verilator lint_off SYNCASYNCNET */
  logic interface_reset;
  /* verilator lint_on SYNCASYNCNET */

  clock_monitor bridge_monitor (
    .watched_clock (bridge_clock),
    .watched_reset (bridge_reset),
    .clock         (core_clock),
    .stopped       (bridge_stopped)
  );

  reset_sync interface_reset_sync (
    .clock       (bridge_clock),
    .async_reset (bridge_reset || bridge_stopped),
    .reset       (interface_reset)
  );

  localparam logic [7:0] ERROR_OPCODE   = 8'h01;
  localparam logic [7:0] ERROR_COUNT    = 8'h02;
  localparam logic [7:0] ERROR_REGISTER = 8'h03;
  localparam logic [7:0] ERROR_MEMORY   = 8'h04;
  localparam logic [7:0] ERROR_ADDRESS  = 8'h05;

  typedef struct packed {
    logic [3:0]  tag;
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } register_request_t;

  typedef struct packed {
    logic [3:0]  tag;
    logic [31:0] data;
  } register_response_t;

  // pin registers
  logic [7:0] data_sampled;
  logic       rxf_sampled;
  logic       read_strobe_seen;

  // The inputs are taken by the I/O cells on the falling edge, half a period
  // after the bridge launched them, because the insertion delay of the bridge
  // clock leaves them no hold time at the rising edge. the rising edge after
  // moves them on, so they are seen at the same edge as before.
  (* syn_useioff *) logic [7:0] data_falling;
  (* syn_useioff *) logic       rxf_falling;
  (* syn_useioff *) logic       txe_falling;

  always_ff @(negedge bridge_clock) begin
    rxf_falling <= rxf_n;
    txe_falling <= txe_n;
  end

  // the data registers share their I/O cells with the output registers, so
  // they take the same asynchronous reset
  always_ff @(negedge bridge_clock or posedge interface_reset) begin
    if (interface_reset) data_falling <= '0;
    else data_falling <= data_in;
  end

  always_ff @(posedge bridge_clock) begin
    data_sampled <= data_falling;
    rxf_sampled  <= rxf_falling;
  end

  // byte queues
  logic       rx_push;
  logic       rx_valid;
  logic [7:0] rx_byte;
  logic       rx_pop;
  logic [4:0] rx_count;
  logic       tx_push;
  logic [7:0] tx_push_byte;
  logic       tx_space;
  logic       tx_valid;
  logic [7:0] tx_byte;
  logic       tx_pop;
  // verilator lint_off UNUSEDSIGNAL
  // reads stop at a fill level, so a pushed byte always has room
  logic       rx_space;
  logic [4:0] tx_count;
  // verilator lint_on UNUSEDSIGNAL

  // a byte moved at the last edge if both strobes were low there
  assign rx_push = read_strobe_seen && !rxf_sampled;

  staging_fifo #(
    .WIDTH      (8),
    .DEPTH_LOG2 (4)
  ) rx_queue (
    .clock       (bridge_clock),
    .reset       (interface_reset),
    .write_valid (rx_push),
    .write_data  (data_sampled),
    .write_ready (rx_space),
    .read_valid  (rx_valid),
    .read_data   (rx_byte),
    .read_ready  (rx_pop),
    .count       (rx_count)
  );

  staging_fifo #(
    .WIDTH      (8),
    .DEPTH_LOG2 (4)
  ) tx_queue (
    .clock       (bridge_clock),
    .reset       (interface_reset),
    .write_valid (tx_push),
    .write_data  (tx_push_byte),
    .write_ready (tx_space),
    .read_valid  (tx_valid),
    .read_data   (tx_byte),
    .read_ready  (tx_pop),
    .count       (tx_count)
  );

  // fifo bus
  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_READ_TURN,
    BUS_READ,
    BUS_READ_END,
    BUS_WRITE
  } bus_state_t;

  bus_state_t bus_state;
  logic       tx_waiting;

  // the read strobe was low at the last edge
  always_ff @(posedge bridge_clock) begin
    read_strobe_seen <= bus_state == BUS_READ;
  end

  // pin registers, each in its I/O cell
  // the strobes start high so that the bridge is left idle before the first reset
  /* verilator lint_off PROCASSINIT */
  (* syn_useioff *) logic       pin_rd_n = 1'b1;
  (* syn_useioff *) logic       pin_wr_n = 1'b1;
  (* syn_useioff *) logic       pin_oe_n = 1'b1;
  /* verilator lint_on PROCASSINIT */
  (* syn_useioff *) logic [7:0] pin_data;

  assign rd_n     = pin_rd_n;
  assign wr_n     = pin_wr_n;
  assign oe_n     = pin_oe_n;
  assign data_out = pin_data;

  // write side
  // txe_falling holds TXE# as the bridge shows it at the coming rising edge,
  // so that edge already knows whether the byte on the pins is taken, and a
  // refused byte stays on the pins with WR# low. This is a half-cycle path
  // from the falling-edge input register, which nextpnr times as a full
  // cycle, so the I/O budget checks it. The bytes ahead of the pins sit in
  // two fabric registers, which keeps the queue counters out of that path.
  logic       offering;
  logic       pins_free;
  logic       feed;
  logic [7:0] ahead [2];
  logic [1:0] ahead_count;

  assign pins_free  = !offering || !txe_falling;
  assign feed       = bus_state == BUS_WRITE && pins_free && ahead_count != '0;
  assign tx_pop     = tx_valid && ahead_count != 2'd2;
  assign tx_waiting = offering || ahead_count != '0 || tx_valid;

  always_ff @(posedge bridge_clock) begin
    if (feed) ahead[0] <= tx_pop ? tx_byte : ahead[1];
    else if (tx_pop && ahead_count == '0) ahead[0] <= tx_byte;
    if (tx_pop && !feed && ahead_count == 2'd1) ahead[1] <= tx_byte;
  end

  // the bus is reset asynchronously, because after a cable pull the reset
  // comes while the bridge clock is stopped and the strobes must be off
  // before its first edge returns.
  always_ff @(posedge bridge_clock or posedge interface_reset) begin
    if (interface_reset) begin
      bus_state          <= BUS_IDLE;
      offering           <= 1'b0;
      ahead_count        <= '0;
      pin_data           <= '0;
      data_output_enable <= 1'b0;
      pin_oe_n           <= 1'b1;
      pin_rd_n           <= 1'b1;
      pin_wr_n           <= 1'b1;
    end else begin
      ahead_count <= ahead_count + 2'(tx_pop) - 2'(feed);

      case (bus_state)
        BUS_IDLE: begin
          if (tx_waiting) begin
            data_output_enable <= 1'b1;
            bus_state          <= BUS_WRITE;
          end else if (!rxf_sampled && rx_count <= 5'd8) begin
            pin_oe_n  <= 1'b0;
            bus_state <= BUS_READ_TURN;
          end
        end

        BUS_READ_TURN: begin
          pin_rd_n  <= 1'b0;
          bus_state <= BUS_READ;
        end

        BUS_READ: begin
          if (rxf_sampled || rx_count > 5'd11 || tx_waiting) begin
            pin_rd_n  <= 1'b1;
            bus_state <= BUS_READ_END;
          end
        end

        BUS_READ_END: begin
          pin_oe_n  <= 1'b1;
          bus_state <= BUS_IDLE;
        end

        // the bus has been driven for a cycle before the first strobe
        BUS_WRITE: begin
          if (pins_free) begin
            offering <= ahead_count != '0;
            pin_wr_n <= ahead_count == '0;
            if (ahead_count != '0) pin_data <= ahead[0];
          end
          if (!offering && ahead_count == '0 && !tx_valid) begin
            data_output_enable <= 1'b0;
            bus_state          <= BUS_IDLE;
          end
        end

        default: bus_state <= BUS_IDLE;
      endcase
    end
  end

  // register link
  register_request_t  request_out;
  logic               request_push;
  logic               request_space;
  register_response_t response_in;
  logic               response_seen;
  register_response_t response_out;
  logic               response_pop;
  logic               core_held;

  // core_held rises at once with a core reset, as do the clears of both
  // crossing queues, so no response is seen after it.
  reset_sync core_held_sync (
    .clock       (bridge_clock),
    .async_reset (core_reset),
    .reset       (core_held)
  );

  // packet parser
  typedef enum logic [3:0] {
    PARSE_OPCODE,
    PARSE_FIELDS,
    DISPATCH,
    REGISTER_SEND,
    REGISTER_WAIT,
    MEMORY_READ,
    MEMORY_WRITE,
    MEMORY_WRITE_DRAIN,
    SKIP,
    REPLY
  } parse_state_t;

  parse_state_t parse_state;
  parse_state_t after_reply;
  logic [7:0]   opcode;
  logic [63:0]  fields;
  logic [3:0]   fields_left;
  logic [39:0]  reply_bytes;
  logic [2:0]   reply_left;
  logic [7:0]   error_after_skip;
  logic [3:0]   tag;
  logic [12:0]  timer;

  logic [31:0]  field_address;
  logic [15:0]  field_count;
  logic [31:0]  field_data;
  logic         count_valid;

  // dma state
  logic [23:0]  dma_address;
  logic [10:0]  issue_left;
  logic [10:0]  send_left;
  logic [5:0]   in_flight;
  logic [4:0]   chunk;
  logic [4:0]   chunk_left;
  logic [1:0]   byte_index;
  logic [31:0]  word;
  logic         word_full;
  logic [17:0]  bytes_left;
  logic [6:0]   writes_open;
  logic         aborted;

  logic         buffer_reset;
  logic         buffer_valid;
  logic [31:0]  buffer_word;
  logic [31:0]  sending_word;
  logic         sending_zero;
  logic         buffer_pop;
  logic [5:0]   buffer_count;
  // verilator lint_off UNUSEDSIGNAL
  // issue is held back until the reads in flight fit, so the buffer never refuses
  logic         buffer_space;
  // verilator lint_on UNUSEDSIGNAL
  always_comb begin
    case (opcode)
      HOST_REG_READ:  field_address = fields[63:32];
      HOST_REG_WRITE: field_address = fields[31:0];
      default:        field_address = fields[47:16];
    endcase
  end

  assign field_data  = fields[63:32];
  assign field_count = fields[63:48];
  assign count_valid = field_count != '0 && field_count <= 16'd1024;
  assign chunk       = issue_left >= 11'd16 ? 5'd16 : 5'(issue_left);

  staging_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (5)
  ) read_buffer (
    .clock       (bridge_clock),
    .reset       (buffer_reset),
    .write_valid (host_rdata_valid && !aborted),
    .write_data  (host_rdata),
    .write_ready (buffer_space),
    .read_valid  (buffer_valid),
    .read_data   (buffer_word),
    .read_ready  (buffer_pop),
    .count       (buffer_count)
  );

  assign buffer_reset = interface_reset || aborted;

  // memory commands
  always_comb begin
    host_cmd_valid   = 1'b0;
    host_cmd_write   = 1'b0;
    host_cmd_address = dma_address;
    host_cmd_length  = 4'(chunk - 5'd1);
    if (parse_state == MEMORY_READ && !aborted && issue_left != '0 &&
        7'(buffer_count) + 7'(in_flight) + 7'(chunk) <= 7'd32) begin
      host_cmd_valid = 1'b1;
    end
    if (parse_state == MEMORY_WRITE && !aborted && issue_left != '0 && chunk_left == '0) begin
      host_cmd_valid = 1'b1;
      host_cmd_write = 1'b1;
    end
  end

  assign host_wdata_valid = parse_state == MEMORY_WRITE && !aborted && word_full && chunk_left != '0;
  assign host_wdata       = word;

  // byte streams
  always_comb begin
    rx_pop       = 1'b0;
    tx_push      = 1'b0;
    tx_push_byte = reply_bytes[7:0];
    buffer_pop   = 1'b0;
    case (parse_state)
      PARSE_OPCODE, PARSE_FIELDS: rx_pop = rx_valid;
      SKIP: rx_pop = rx_valid && bytes_left != '0;
      MEMORY_WRITE: rx_pop = rx_valid && !word_full && chunk_left != '0 && host_mem_ready;
      REPLY: tx_push = 1'b1;
      MEMORY_READ: begin
        // a word that has started is finished from its copy, because an abort clears the buffer
        if (byte_index == 2'd0) tx_push_byte = aborted ? 8'h00 : buffer_word[7:0];
        else tx_push_byte = sending_zero ? 8'h00 : sending_word[8*byte_index +: 8];
        tx_push      = send_left != '0 && (aborted || buffer_valid);
        buffer_pop   = tx_push && tx_space && byte_index == 2'd3 && !aborted;
      end
      default: ;
    endcase
  end

  always_ff @(posedge bridge_clock) begin
    writes_open <= writes_open + 7'(parse_state == MEMORY_WRITE && host_cmd_valid && host_cmd_ready)
                               - 7'(host_done);

    case (parse_state)
      PARSE_OPCODE: begin
        if (rx_valid) begin
          opcode <= rx_byte;
          case (rx_byte)
            HOST_REG_READ:  begin fields_left <= 4'd4; parse_state <= PARSE_FIELDS; end
            HOST_REG_WRITE: begin fields_left <= 4'd8; parse_state <= PARSE_FIELDS; end
            HOST_MEM_READ,
            HOST_MEM_WRITE: begin fields_left <= 4'd6; parse_state <= PARSE_FIELDS; end
            default: begin
              reply_bytes <= {24'd0, ERROR_OPCODE, HOST_ERROR};
              reply_left  <= 3'd2;
              after_reply <= PARSE_OPCODE;
              parse_state <= REPLY;
            end
          endcase
        end
      end

      PARSE_FIELDS: begin
        if (rx_valid) begin
          fields      <= {rx_byte, fields[63:8]};
          fields_left <= fields_left - 1'b1;
          if (fields_left == 4'd1) parse_state <= DISPATCH;
        end
      end

      // dispatch once every field is in
      DISPATCH: begin
        aborted     <= 1'b0;
        dma_address <= field_address[23:0];
        issue_left  <= 11'(field_count);
        send_left   <= 11'(field_count);
        in_flight   <= '0;
        chunk_left  <= '0;
        byte_index  <= '0;
        word_full   <= 1'b0;
        writes_open <= '0;
        bytes_left  <= {field_count, 2'b00};
        reply_bytes <= {24'd0, ERROR_ADDRESS, HOST_ERROR};
        reply_left  <= 3'd2;
        after_reply <= PARSE_OPCODE;
        case (opcode)
          HOST_REG_READ, HOST_REG_WRITE: begin
            timer <= 13'(REGISTER_TIMEOUT);
            if (field_address[31:16] != '0) parse_state <= REPLY;
            else parse_state <= REGISTER_SEND;
          end
          HOST_MEM_READ: begin
            if (!count_valid || !host_mem_ready) begin
              reply_bytes <= {24'd0, count_valid ? ERROR_MEMORY : ERROR_COUNT, HOST_ERROR};
            end else begin
              reply_bytes <= {32'd0, HOST_RESPONSE | HOST_MEM_READ};
              reply_left  <= 3'd1;
              after_reply <= MEMORY_READ;
            end
            parse_state <= REPLY;
          end
          default: begin
            if (!count_valid || !host_mem_ready) begin
              error_after_skip <= count_valid ? ERROR_MEMORY : ERROR_COUNT;
              parse_state      <= SKIP;
            end else begin
              parse_state <= MEMORY_WRITE;
            end
          end
        endcase
      end

      // a request waits here while the core is in reset, and comes back
      // here if a core reset clears it from the crossing before its answer
      // has been taken. the time limit covers both waits.
      REGISTER_SEND: begin
        if (timer != '0) timer <= timer - 1'b1;
        if (request_push) begin
          parse_state <= REGISTER_WAIT;
        end else if (timer == '0) begin
          tag         <= tag + 1'b1;
          reply_bytes <= {24'd0, ERROR_REGISTER, HOST_ERROR};
          reply_left  <= 3'd2;
          after_reply <= PARSE_OPCODE;
          parse_state <= REPLY;
        end
      end

      REGISTER_WAIT: begin
        if (timer != '0) timer <= timer - 1'b1;
        if (core_held) begin
          tag         <= tag + 1'b1;
          parse_state <= REGISTER_SEND;
        end else if (response_seen && response_out.tag == tag) begin
          tag         <= tag + 1'b1;
          reply_bytes <= {response_out.data, HOST_RESPONSE | HOST_REG_READ};
          reply_left  <= 3'd5;
          if (opcode == HOST_REG_WRITE) begin
            reply_bytes <= {32'd0, HOST_RESPONSE | HOST_REG_WRITE};
            reply_left  <= 3'd1;
          end
          after_reply <= PARSE_OPCODE;
          parse_state <= REPLY;
        end else if (timer == '0) begin
          tag         <= tag + 1'b1;
          reply_bytes <= {24'd0, ERROR_REGISTER, HOST_ERROR};
          reply_left  <= 3'd2;
          after_reply <= PARSE_OPCODE;
          parse_state <= REPLY;
        end
      end

      MEMORY_READ: begin
        if (!host_mem_ready) aborted <= 1'b1;
        if (host_cmd_valid && host_cmd_ready) begin
          dma_address <= dma_address + 24'(chunk);
          issue_left  <= issue_left - 11'(chunk);
        end
        in_flight <= in_flight + (host_cmd_valid && host_cmd_ready ? 6'(chunk) : 6'd0)
                               - 6'(host_rdata_valid && !aborted);
        if (tx_push && tx_space) begin
          byte_index <= byte_index + 1'b1;
          if (byte_index == 2'd0) begin
            sending_word <= buffer_word;
            sending_zero <= aborted;
          end
          if (byte_index == 2'd3) begin
            send_left <= send_left - 1'b1;
            if (send_left == 11'd1) begin
              parse_state <= PARSE_OPCODE;
              if (aborted) begin
                reply_bytes <= {24'd0, ERROR_MEMORY, HOST_ERROR};
                reply_left  <= 3'd2;
                after_reply <= PARSE_OPCODE;
                parse_state <= REPLY;
              end
            end
          end
        end
      end

      MEMORY_WRITE: begin
        if (host_cmd_valid && host_cmd_ready) begin
          dma_address <= dma_address + 24'(chunk);
          issue_left  <= issue_left - 11'(chunk);
          chunk_left  <= chunk;
        end
        if (rx_pop) begin
          word         <= {rx_byte, word[31:8]};
          byte_index   <= byte_index + 1'b1;
          bytes_left   <= bytes_left - 1'b1;
          if (byte_index == 2'd3) word_full <= 1'b1;
        end
        if (host_wdata_valid && host_wdata_ready) begin
          word_full  <= 1'b0;
          chunk_left <= chunk_left - 1'b1;
          if (chunk_left == 5'd1 && issue_left == '0) parse_state <= MEMORY_WRITE_DRAIN;
        end
        if (!host_mem_ready) begin
          error_after_skip <= ERROR_MEMORY;
          parse_state      <= SKIP;
        end
      end

      MEMORY_WRITE_DRAIN: begin
        if (writes_open == '0) begin
          reply_bytes <= {32'd0, HOST_RESPONSE | HOST_MEM_WRITE};
          reply_left  <= 3'd1;
          after_reply <= PARSE_OPCODE;
          parse_state <= REPLY;
        end else if (!host_mem_ready) begin
          reply_bytes <= {24'd0, ERROR_MEMORY, HOST_ERROR};
          reply_left  <= 3'd2;
          after_reply <= PARSE_OPCODE;
          parse_state <= REPLY;
        end
      end

      SKIP: begin
        if (bytes_left == '0) begin
          reply_bytes <= {24'd0, error_after_skip, HOST_ERROR};
          reply_left  <= 3'd2;
          after_reply <= PARSE_OPCODE;
          parse_state <= REPLY;
        end else if (rx_valid) begin
          bytes_left <= bytes_left - 1'b1;
        end
      end

      REPLY: begin
        if (tx_space) begin
          reply_bytes <= {8'd0, reply_bytes[39:8]};
          reply_left  <= reply_left - 1'b1;
          if (reply_left == 3'd1) parse_state <= after_reply;
        end
      end

      default: parse_state <= PARSE_OPCODE;
    endcase

    if (interface_reset) begin
      parse_state <= PARSE_OPCODE;
      tag         <= '0;
      aborted     <= 1'b0;
      writes_open <= '0;
    end
  end

  assign request_push = parse_state == REGISTER_SEND && request_space && !core_held;
  assign request_out = {tag, opcode == HOST_REG_WRITE, field_address[15:0], field_data};
  assign response_pop = parse_state == REGISTER_WAIT || parse_state == PARSE_OPCODE;

  // register crossing
  register_request_t request_in;
  logic              request_seen;
  logic              request_take;
  logic              response_push;
  logic              response_space;

  async_fifo #(
    .WIDTH      ($bits(register_request_t)),
    .DEPTH_LOG2 (2)
  ) request_fifo (
    .write_clock (bridge_clock),
    .write_reset (interface_reset),
    .write_valid (request_push),
    .write_data  (request_out),
    .write_ready (request_space),
    .read_clock  (core_clock),
    .read_reset  (core_reset),
    .read_valid  (request_seen),
    .read_data   (request_in),
    .read_ready  (request_take)
  );

  async_fifo #(
    .WIDTH      ($bits(register_response_t)),
    .DEPTH_LOG2 (2)
  ) response_fifo (
    .write_clock (core_clock),
    .write_reset (core_reset),
    .write_valid (response_push),
    .write_data  (response_in),
    .write_ready (response_space),
    .read_clock  (bridge_clock),
    .read_reset  (interface_reset),
    .read_valid  (response_seen),
    .read_data   (response_out),
    .read_ready  (response_pop)
  );

  // register bus master
  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_REQUEST,
    MASTER_WAIT
  } master_state_t;

  master_state_t master_state;
  logic [3:0]    master_tag;
  logic          orphaned;
  logic          bridge_link_reset;

  reset_sync bridge_link_reset_sync (
    .clock       (core_clock),
    .async_reset (interface_reset),
    .reset       (bridge_link_reset)
  );

  assign request_take  = master_state == MASTER_IDLE && request_seen;
  assign reg_valid     = master_state == MASTER_REQUEST;
  assign response_in   = {master_tag, reg_rdata};

  // the core never waits for the bridge. a response that finds the queue
  // full, or whose request was cut off by a bridge reset, is dropped and the
  // host side times out instead.
  assign response_push = master_state == MASTER_WAIT && reg_rvalid && !orphaned && response_space;

  always_ff @(posedge core_clock) begin
    case (master_state)
      MASTER_IDLE: begin
        if (request_seen) begin
          master_tag   <= request_in.tag;
          reg_write    <= request_in.write;
          reg_address  <= request_in.address;
          reg_wdata    <= request_in.data;
          orphaned     <= 1'b0;
          master_state <= MASTER_REQUEST;
        end
      end
      MASTER_REQUEST: begin
        if (reg_ready) master_state <= MASTER_WAIT;
      end
      MASTER_WAIT: begin
        if (reg_rvalid) master_state <= MASTER_IDLE;
      end
      default: master_state <= MASTER_IDLE;
    endcase
    if (bridge_link_reset) orphaned <= 1'b1;
    if (core_reset) master_state <= MASTER_IDLE;
  end

endmodule
