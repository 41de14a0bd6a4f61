  // host program on a unix socket

  import "DPI-C" function int    host_socket_listen(input string path);
  import "DPI-C" function void   host_socket_close(input string path);
  import "DPI-C" function int    host_socket_wait(input longint cycles, output longint max_cycles, output longint want);
  import "DPI-C" function string host_socket_command();
  import "DPI-C" function int    host_socket_take();
  import "DPI-C" function int    host_socket_taken(input longint cycles, input int taken);
  import "DPI-C" function int    host_socket_purged(input longint cycles);
  import "DPI-C" function void   host_socket_card_byte(input int value);
  import "DPI-C" function int    host_socket_held();
  import "DPI-C" function int    host_socket_reply(input longint cycles);
  import "DPI-C" function int    host_socket_answer(input string text);
  import "DPI-C" function void   host_socket_poll_busy();

  longint bridge_cycles;
  always @(posedge bridge_clock) bridge_cycles++;

  longint host_buffer_full_cycles;
  always @(posedge bridge_clock)
    if (host_mode && bridge.host.to_card.size() >= bridge.RECEIVE_ROOM) host_buffer_full_cycles++;

  bit     host_mode;
  string  host_case = "clean";
  bit     finish_requested;
  bit     judged;

  // packets as the card takes them and answers them

  typedef struct {
    logic [7:0]  opcode;
    logic [31:0] address;
    int          count;
  } host_request_t;

  localparam int ANSWER_START     = 0;
  localparam int ANSWER_DATA      = 1;
  localparam int ANSWER_CODE      = 2;
  localparam int ANSWER_AFTER     = 3;
  localparam int ANSWER_AFTER_EE  = 4;

  host_request_t host_requests[$];
  logic [7:0]    request_bytes[$];
  host_request_t answering;
  int            answer_state = ANSWER_START;
  int            answer_left;
  int            answer_length;
  longint        packets_sent;
  longint        packets_answered;
  longint        error_answers[logic [7:0]];
  longint        stray_bytes;
  longint        log_reads;
  longint        cut_reads;
  bit            answering_log;

  // the memory reset of a scenario, timed by the log reads
  int            reset_read_number = 3;
  bit            reset_inside_read;
  bit            reset_between_reads;
  bit            memory_reset_armed;
  event          memory_reset_now;
  longint        memory_resets_forced;

  function automatic int request_length(logic [7:0] bytes[$]);
    case (bytes[0])
      HOST_REG_READ:  return 5;
      HOST_REG_WRITE: return 9;
      HOST_MEM_READ:  return 7;
      HOST_MEM_WRITE: return bytes.size() < 7 ? 7 : 7 + 4 * int'({bytes[6], bytes[5]});
      default:        return 1;
    endcase
  endfunction

  function automatic void track_request(logic [7:0] value);
    request_bytes.push_back(value);
    if (request_bytes.size() >= request_length(request_bytes)) begin
      host_request_t request;
      request.opcode = request_bytes[0];
      request.address = request_bytes.size() >= 5 ?
                        {request_bytes[4], request_bytes[3], request_bytes[2], request_bytes[1]} : '0;
      request.count = request_bytes.size() >= 7 ? int'({request_bytes[6], request_bytes[5]}) : 0;
      host_requests.push_back(request);
      request_bytes = {};
      packets_sent++;
    end
  endfunction

  function automatic void answer_done();
    answer_state = ANSWER_START;
    packets_answered++;
  endfunction

  function automatic void track_answer(logic [7:0] value);
    case (answer_state)
      ANSWER_AFTER: begin
        // an 0xEE 0x04 right after a read's data belongs to that read
        if (value == HOST_ERROR) begin
          answer_state = ANSWER_AFTER_EE;
          return;
        end
        answer_done();
      end
      ANSWER_AFTER_EE: begin
        if (value == 8'h04) begin
          cut_reads++;
          error_answers[8'h04]++;
          answer_state = ANSWER_START;
          return;
        end
        answer_done();
        if (host_requests.size() == 0) begin
          stray_bytes += 2;
          return;
        end
        answering = host_requests.pop_front();
        error_answers[value]++;
        answer_done();
        return;
      end
      default: ;
    endcase

    case (answer_state)
      ANSWER_START: begin
        if (host_requests.size() == 0) begin
          stray_bytes++;
          return;
        end
        answering = host_requests.pop_front();
        if (value == HOST_ERROR) begin
          answer_state = ANSWER_CODE;
        end else if (answering.opcode == HOST_REG_READ) begin
          answer_left = 4;
          answer_state = ANSWER_DATA;
        end else if (answering.opcode == HOST_MEM_READ) begin
          answer_length = 4 * answering.count;
          answer_left = answer_length;
          answer_state = ANSWER_DATA;
          answering_log = answering.address[23:0] >= SDRAM_LOG_BASE;
          if (answering_log) log_reads++;
        end else begin
          answer_done();
        end
      end
      ANSWER_DATA: begin
        answer_left--;
        if (answering.opcode == HOST_MEM_READ && answering_log && memory_reset_armed && log_reads == reset_read_number)
          if ((reset_inside_read && answer_left == answer_length / 2) || (reset_between_reads && answer_left == 0)) begin
            memory_reset_armed = 0;
            -> memory_reset_now;
          end
        if (answer_left == 0) begin
          if (answering.opcode == HOST_MEM_READ) answer_state = ANSWER_AFTER;
          else answer_done();
        end
      end
      ANSWER_CODE: begin
        error_answers[value]++;
        answer_done();
      end
      default: ;
    endcase
  endfunction

  // bytes between the socket and the bridge model

  function automatic int take_host_bytes();
    int value;
    int taken = 0;
    while (bridge.host.to_card.size() < bridge.RECEIVE_ROOM) begin
      value = host_socket_take();
      if (value < 0) break;
      bridge.host.to_card.push_back(8'(value));
      track_request(8'(value));
      taken++;
    end
    return taken;
  endfunction

  function automatic void give_card_bytes(longint want);
    while (bridge.host.from_card.size() > 0 && host_socket_held() < want) begin
      logic [7:0] value = bridge.host.from_card.pop_front();
      host_socket_card_byte(int'(value));
      track_answer(value);
    end
  endfunction

  // A write takes what fits, and bench time runs while the host-to-card buffer is full, until every byte is
  // taken or none has been for max_cycles. Card bytes stay in the card-to-host buffer meanwhile, because no
  // read is pending.
  task automatic serve_write(longint max_cycles, longint count);
    longint taken = take_host_bytes();
    longint progress = bridge_cycles;
    while (taken < count && bridge_cycles - progress < max_cycles) begin
      @(negedge bridge_clock);
      if (bridge.host.to_card.size() < bridge.RECEIVE_ROOM) begin
        taken += take_host_bytes();
        progress = bridge_cycles;
      end
      if (bridge_cycles % 1024 == 0) host_socket_poll_busy();
    end
    void'(host_socket_taken(bridge_cycles, int'(taken)));
  endtask

  // Card bytes are moved at the falling edge, after the bridge model has taken them at the rising one. A wait
  // for no bytes runs the whole time and moves none.
  task automatic serve_read(longint max_cycles, longint want);
    longint start = bridge_cycles;
    give_card_bytes(want);
    while ((want == 0 || host_socket_held() < want) && bridge_cycles - start < max_cycles) begin
      @(negedge bridge_clock);
      give_card_bytes(want);
      if (bridge_cycles % 1024 == 0) host_socket_poll_busy();
    end
    void'(host_socket_reply(bridge_cycles));
  endtask

  // dropped bytes leave the packet trackers out of step, so they start again
  task automatic purge_buffers();
    if (bridge.host.to_card.size() > 0 || bridge.host.from_card.size() > 0) begin
      $display("[host_driven] %0t purge dropped %0d host bytes and %0d card bytes", $realtime,
               bridge.host.to_card.size(), bridge.host.from_card.size());
      bridge.host.to_card.delete();
      bridge.host.from_card.delete();
      request_bytes = {};
      host_requests = {};
      answer_state = ANSWER_START;
    end
    void'(host_socket_purged(bridge_cycles));
  endtask

  // bench events of a scenario

  always @(memory_reset_now) begin
    $display("[host_driven] %0t memory reset forced in log read %0d (%s)", $realtime, log_reads,
             reset_inside_read ? "within its data" : "after its data");
    memory_resets_forced++;
    force card.memory_reset_request = 1'b1;
    repeat (2) @(posedge card.core_clock);
    release card.memory_reset_request;
  end

  task automatic force_core_reset();
    $display("[host_driven] %0t core reset forced", $realtime);
    force card.core_reset_request = 1'b1;
    @(posedge card.core_clock);
    release card.core_reset_request;
  endtask

  `include "host_judge.svh"

  task automatic host_driven();
    string path, text, answer;
    int kind;
    longint max_cycles, want;

    host_mode = 1;
    void'($value$plusargs("host_case=%s", host_case));
    void'($value$plusargs("host_read_number=%d", reset_read_number));
    if (!$value$plusargs("host_socket=%s", path)) begin
      bench.fail("host_driven needs +host_socket=PATH");
      return;
    end
    if (!prepare_case()) return;
    if (host_socket_listen(path) != 0) begin
      bench.fail($sformatf("cannot listen on %s", path));
      return;
    end
    $display("[host_driven] listening on %s, case %s", path, host_case);

    forever begin
      kind = host_socket_wait(bridge_cycles, max_cycles, want);
      if (kind == "D") begin
        serve_write(max_cycles, want);
      end else if (kind == "W") begin
        serve_read(max_cycles, want);
      end else if (kind == "P") begin
        purge_buffers();
      end else if (kind == "C") begin
        text = host_socket_command();
        control(text, answer);
        void'(host_socket_answer(answer));
      end else if (kind == "X") begin
        $display("[host_driven] %0t client closed after %0d bridge cycles, host-to-card buffer full for %0d",
                 $realtime, bridge_cycles, host_buffer_full_cycles);
        if (finish_requested) break;
      end else begin
        bench.fail("the host socket failed");
        break;
      end
    end
    host_socket_close(path);
    if (!judged) bench.fail("the session ended without a judge command");
    if (stray_bytes != 0) bench.fail($sformatf("%0d card bytes answered no packet", stray_bytes));
    $display("[host_driven] %0d packets sent, %0d answered, %0d log reads, %0d cut by a memory reset, %0d bridge cycles",
             packets_sent, packets_answered, log_reads, cut_reads, bridge_cycles);
    $display("[host_driven] host-to-card buffer full for %0d bridge cycles", host_buffer_full_cycles);
  endtask
