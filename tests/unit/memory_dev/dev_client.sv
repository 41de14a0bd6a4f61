module dev_client #(
  parameter int          SEED      = 1,
  parameter logic [23:0] BASE      = '0,
  parameter int          SPAN_LOG2 = 10,
  parameter int          IDLE_MAX  = 8,
  parameter bit          READS     = 1,
  parameter bit          WRITES    = 1,
  parameter bit          PRELOADED = 0,
  parameter int          LENGTH    = 0,
  parameter bit          SEQUENTIAL = 0,
  parameter bit          STRADDLE  = 0
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        enable,
  input  logic        mem_ready,
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [23:0] cmd_address,
  output logic [3:0]  cmd_length,
  output logic        wdata_valid,
  input  logic        wdata_ready,
  output logic [31:0] wdata,
  input  logic        rdata_valid,
  input  logic [31:0] rdata,
  input  logic        rdata_last,
  input  logic        done
);

  localparam int SPAN = 1 << SPAN_LOG2;

  typedef struct {
    bit          write;
    int          offset;
    int          length;
    logic [31:0] expected [16];
    bit          known [16];
    int          received;
  } command_t;

  logic [31:0] shadow [SPAN];
  bit          known [SPAN];
  command_t    queue [$];
  int          state;
  int          idle;
  int          words_sent;
  int          random_state;
  int          next_offset;
  command_t    current;

  int commands_done;
  int words_checked;
  int mismatches;
  int protocol_errors;
  int voided;

  function automatic logic [31:0] preload(logic [23:0] address);
    return {8'h00, address} * 32'h9E37_79B1 ^ 32'h5A5A_5A5A;
  endfunction

  function automatic int next_random();
    random_state = random_state * 1103515245 + 12345;
    return (random_state >>> 8) & 32'h7fffff;
  endfunction

  initial begin
    random_state = SEED;
    for (int i = 0; i < SPAN; i++) begin
      known[i]  = PRELOADED;
      shadow[i] = preload(BASE + 24'(i));
    end
    state = 0;
    idle = 0;
    next_offset = 0;
    commands_done = 0;
    words_checked = 0;
    mismatches = 0;
    protocol_errors = 0;
    voided = 0;
    cmd_valid = 0;
    wdata_valid = 0;
  end

  always @(posedge clock) begin
    if (reset || !mem_ready) begin
      while (queue.size() > 0) begin
        command_t lost;
        lost = queue.pop_front();
        voided++;
        if (lost.write) for (int i = 0; i < lost.length; i++) known[lost.offset + i] = 0;
      end
      if (state == 2) for (int i = 0; i < current.length; i++) known[current.offset + i] = 0;
      state <= 0;
      cmd_valid <= 0;
      wdata_valid <= 0;
    end else begin
      // responses
      if (rdata_valid) begin
        if (queue.size() == 0 || queue[0].write) begin
          protocol_errors++;
          $display("%t client %0d: unexpected read data", $realtime, SEED);
        end else begin
          int index;
          index = queue[0].received;
          if (queue[0].known[index]) begin
            words_checked++;
            if (rdata !== queue[0].expected[index]) begin
              mismatches++;
              if (mismatches < 10) $display("%t client %0d: word %0h read %h expected %h", $realtime, SEED,
                                            BASE + 24'(queue[0].offset + index), rdata, queue[0].expected[index]);
            end
          end
          queue[0].received++;
          if (rdata_last != (queue[0].received == queue[0].length)) begin
            protocol_errors++;
            $display("%t client %0d: last flag wrong", $realtime, SEED);
          end
        end
      end
      if (done) begin
        if (queue.size() == 0) begin
          protocol_errors++;
          $display("%t client %0d: done without a command", $realtime, SEED);
        end else begin
          if (!queue[0].write && queue[0].received != queue[0].length) begin
            protocol_errors++;
            $display("%t client %0d: done before all words", $realtime, SEED);
          end
          void'(queue.pop_front());
          commands_done++;
        end
      end

      // commands
      case (state)
        0: begin
          if (idle > 0) idle <= idle - 1;
          else if (enable && queue.size() < 8) begin
            current.write  = WRITES && (!READS || next_random() % 2 == 1);
            current.length = LENGTH != 0 ? LENGTH : next_random() % 16 + 1;
            // a straddling command runs across a 512-word boundary into the next row
            if (STRADDLE) current.offset = (next_random() % (SPAN / 512 - 1) + 1) * 512 - current.length / 2;
            else if (!SEQUENTIAL) current.offset = next_random() % (SPAN - current.length);
            else current.offset = next_offset + current.length > SPAN ? 0 : next_offset;
            next_offset = current.offset + current.length;
            current.received = 0;
            for (int i = 0; i < current.length; i++) current.expected[i] = $random(random_state);
            cmd_valid   <= 1;
            cmd_write   <= current.write;
            cmd_address <= BASE + 24'(current.offset);
            cmd_length  <= 4'(current.length - 1);
            // every other write offers its first word with the command
            if (current.write && next_random() % 2 == 1) begin
              wdata_valid <= 1;
              wdata       <= current.expected[0];
            end
            state <= 1;
          end
        end
        1: begin
          if (wdata_valid && wdata_ready && !cmd_ready) begin
            protocol_errors++;
            $display("%t client %0d: word taken without its command", $realtime, SEED);
          end
          if (cmd_ready) begin
            cmd_valid <= 0;
            if (current.write) begin
              for (int i = 0; i < current.length; i++) begin
                shadow[current.offset + i] = current.expected[i];
                known[current.offset + i] = 1;
              end
              words_sent = wdata_valid && wdata_ready ? 1 : 0;
              if (words_sent == current.length) begin
                wdata_valid <= 0;
                queue.push_back(current);
                idle <= next_random() % (IDLE_MAX + 1);
                state <= 0;
              end else begin
                wdata_valid <= 1;
                wdata <= current.expected[words_sent];
                state <= 2;
              end
            end else begin
              for (int i = 0; i < current.length; i++) begin
                current.expected[i] = shadow[current.offset + i];
                current.known[i] = known[current.offset + i];
              end
              queue.push_back(current);
              idle <= next_random() % (IDLE_MAX + 1);
              state <= 0;
            end
          end
        end
        2: begin
          if (wdata_ready) begin
            words_sent = words_sent + 1;
            if (words_sent == current.length) begin
              wdata_valid <= 0;
              queue.push_back(current);
              idle <= next_random() % (IDLE_MAX + 1);
              state <= 0;
            end else begin
              wdata <= current.expected[words_sent];
            end
          end
        end
        default: state <= 0;
      endcase
    end
  end

endmodule
