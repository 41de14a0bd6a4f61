module bus_engine
  import serenje_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  input  logic [23:0] script_base,
  input  logic        start,
  input  logic        stop,
  output logic        running,
  output logic        done,
  output logic        error_stop,
  output logic [3:0]  error_code,
  output logic [23:0] script_pointer,
  output logic [31:0] issued_count,
  output logic [31:0] repair_count,

  output logic        mem_cmd_valid,
  input  logic        mem_cmd_ready,
  output logic        mem_cmd_write,
  output logic [23:0] mem_cmd_address,
  output logic [3:0]  mem_cmd_length,
  output logic        mem_wdata_valid,
  // verilator lint_off UNUSEDSIGNAL
  // fetch never writes, and a command counts as finished on its done pulse
  input  logic        mem_wdata_ready,
  input  logic        mem_rdata_last,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] mem_wdata,
  input  logic        mem_rdata_valid,
  input  logic [31:0] mem_rdata,
  input  logic        mem_done,
  input  logic        mem_ready,

  input  logic        link_up,
  input  epoch_t      epoch,
  output logic [31:0] request_data,
  output logic        request_valid,
  output logic        request_last,
  input  logic        request_ready,

  input  logic        offer_valid,
  input  tag_t        offer_tag,
  input  gen_t        offer_gen,
  output logic        issue_valid,
  input  logic        issue_ready,
  output op_t         issue_op,
  output id_t         issue_id,
  output logic [3:0]  issue_length,
  output logic [31:0] issue_address,
  output logic [31:0] issue_seed,
  output logic [1:0]  issue_repair_attempt,
  output logic [1:0]  issue_repair_cuts,

  input  logic        retire_valid,
  input  op_t         retire_op,
  input  logic [31:0] retire_address,
  input  logic [3:0]  retire_length,
  input  logic        retire_error,
  input  logic        retire_retrain,
  input  logic        retire_exhausted,

  input  logic        repair_valid,
  output logic        repair_ready,
  input  id_t         repair_id,
  input  logic [31:0] repair_address,
  input  logic [3:0]  repair_length,
  input  logic [31:0] repair_seed,
  input  logic [1:0]  repair_attempt,
  input  logic [1:0]  repair_cuts
);

  localparam int WINDOW = 64;
  localparam int MAX_LOOP_BODY = 32;

  localparam logic [3:0] ERROR_NONE           = 4'd0;
  localparam logic [3:0] ERROR_BLOCK_CROSSING = 4'd1;
  localparam logic [3:0] ERROR_BAD_OPCODE     = 4'd2;
  localparam logic [3:0] ERROR_LOOP           = 4'd3;
  localparam logic [3:0] ERROR_REPAIR_FAILED  = 4'd4;
  localparam logic [3:0] ERROR_REPAIR_CUT     = 4'd5;

  typedef enum logic [2:0] {
    EXEC_IDLE,
    EXEC_WAIT,
    EXEC_LOAD,
    EXEC_DECODE,
    EXEC_RUN,
    EXEC_FENCE,
    EXEC_DELAY,
    EXEC_DRAIN
  } exec_state_t;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_COMMAND,
    FETCH_DATA
  } fetch_state_t;

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
  endfunction

  // keeps a random request inside its block by aligning it to its power-of-two size
  function automatic logic [31:0] random_address(input logic [31:0] base, input logic [31:0] lfsr,
                                                 input logic [31:0] stride, input logic [3:0] length);
    logic [31:0] address;
    logic [3:0]  low;
    address = base + (lfsr & stride);
    low     = {length[3], |length[3:2], |length[3:1], |length[3:0]};
    address[3:0] = address[3:0] & ~low;
    return address;
  endfunction


  exec_state_t  exec_state;
  fetch_state_t fetch_state;
  logic [23:0]  exec_index;
  logic [23:0]  fetch_index;
  logic         fetch_end;
  logic         fetched_end;
  logic         fetch_discard;
  logic [2:0]   fetch_word;
  logic         loop_active;
  logic [23:0]  loop_index;
  logic [31:0]  loop_remaining;
  logic         loop_seen;
  logic [23:0]  last_loop_index;
  logic         bad_loop;
  logic         stop_now;
  logic [3:0]   stop_code;

  // descriptor window
  logic [31:0] window_ram [WINDOW * 8];
  logic [31:0] window_q;
  logic [8:0]  window_read_address;
  logic        window_write;

  assign window_write = (fetch_state == FETCH_DATA) && mem_rdata_valid && !fetch_discard;

  always_ff @(posedge clock) begin
    if (window_write)
      window_ram[{fetch_index[5:0], fetch_word}] <= mem_rdata;
    window_q <= window_ram[window_read_address];
  end

  // descriptor fetch
  logic [23:0]  anchor;
  logic [23:0]  ahead;
  // verilator lint_off UNUSEDSIGNAL
  // only the opcode of a fetched word 0 is looked at
  descriptor_t  fetched_word0;
  // verilator lint_on UNUSEDSIGNAL

  assign anchor        = loop_active ? loop_index : exec_index;
  assign ahead         = fetch_index - anchor;
  assign fetched_word0 = descriptor_t'({224'b0, mem_rdata});

  // the memory sits across the device, so its ready is taken through a register and the command
  // address leaves from one. a command taken in the cycle in which ready falls is voided with the rest.
  logic memory_ready;

  always_ff @(posedge clock) begin
    memory_ready    <= mem_ready;
    mem_cmd_address <= script_base + {fetch_index[20:0], 3'b000};
  end

  assign mem_cmd_valid   = (fetch_state == FETCH_COMMAND) && memory_ready;
  assign mem_cmd_write   = 1'b0;
  assign mem_cmd_length  = 4'd7;
  assign mem_wdata_valid = 1'b0;
  assign mem_wdata       = '0;

  always_ff @(posedge clock) begin
    case (fetch_state)
      FETCH_IDLE:
        if (running && exec_state != EXEC_DRAIN && !fetch_end && ahead < 24'(MAX_LOOP_BODY) && memory_ready)
          fetch_state <= FETCH_COMMAND;
      FETCH_COMMAND:
        if (mem_cmd_valid && mem_cmd_ready) begin
          fetch_state <= FETCH_DATA;
          fetch_word  <= '0;
        end
      FETCH_DATA: begin
        if (mem_rdata_valid) begin
          fetch_word <= fetch_word + 3'd1;
          if (fetch_word == 3'd0)
            fetched_end <= (fetched_word0.op == DESC_END);
        end
        if (mem_done) begin
          fetch_state   <= FETCH_IDLE;
          fetch_discard <= 1'b0;
          if (!fetch_discard) begin
            fetch_index <= fetch_index + 24'd1;
            fetch_end   <= fetched_end;
          end
        end
      end
      default: fetch_state <= FETCH_IDLE;
    endcase

    // a memory reset voids the command in flight, so it is fetched again
    if (!memory_ready && fetch_state != FETCH_IDLE) begin
      fetch_state   <= FETCH_IDLE;
      fetch_discard <= 1'b0;
    end

    // a fetch already sent when a new run starts completes into nowhere
    if (start && !running) begin
      fetch_index   <= '0;
      fetch_end     <= 1'b0;
      fetch_discard <= (fetch_state == FETCH_DATA) || (mem_cmd_valid && mem_cmd_ready);
      if (fetch_state == FETCH_COMMAND && !mem_cmd_ready)
        fetch_state <= FETCH_IDLE;
    end

    if (reset) begin
      fetch_state   <= FETCH_IDLE;
      fetch_index   <= '0;
      fetch_end     <= 1'b0;
      fetch_discard <= 1'b0;
      fetch_word    <= '0;
    end
  end

  // descriptor load
  logic [2:0]  load_step;
  logic [31:0] load_words [6];
  // verilator lint_off UNUSEDSIGNAL
  // words 6 and 7 are reserved and never loaded
  descriptor_t descriptor;
  // verilator lint_on UNUSEDSIGNAL

  assign descriptor = descriptor_t'({64'b0, load_words[5], load_words[4], load_words[3],
                                     load_words[2], load_words[1], load_words[0]});
  assign window_read_address = {exec_index[5:0], load_step};

  always_ff @(posedge clock) begin
    if (exec_state == EXEC_LOAD && load_step != 3'd0)
      load_words[load_step - 3'd1] <= window_q;
  end

  // request generator, two candidates ahead of the hazard check
  logic        generating;
  logic [31:0] generate_remaining;
  logic [31:0] generate_address;
  logic [31:0] generate_lfsr;
  logic [3:0]  id_offset;
  logic        produce;
  logic [31:0] produce_address;
  logic        produce_crossing;
  logic [31:0] lfsr_seed;
  op_t         descriptor_kind;
  logic [13:0] gap_timer;

  logic [1:0]  candidate_count;
  logic [31:0] candidate_address [2];
  id_t         candidate_id [2];
  logic [1:0]  candidate_final;
  logic [1:0]  candidate_crossing;
  logic        candidate_pop;
  logic [1:0]  candidate_kept;

  assign lfsr_seed        = (descriptor.seed == '0) ? 32'd1 : descriptor.seed;
  assign descriptor_kind  = op_t'(descriptor.op == DESC_WRITE);
  assign produce_address  = (descriptor.address_mode == ADDRESS_RANDOM)
                            ? random_address(descriptor.base, generate_lfsr, descriptor.stride, descriptor.length)
                            : generate_address;
  assign produce_crossing = ({1'b0, produce_address[3:0]} + {1'b0, descriptor.length}) > 5'd15;
  assign candidate_kept   = candidate_count - 2'(candidate_pop);
  // produce looks at the registered count only, to keep the hazard verdict off the generator
  assign produce          = generating && candidate_count < 2'd2;

  // hazard filter and issue stage
  logic        check_valid;
  logic        check_accept;
  logic        check_commit;
  logic        check_index;
  logic        check_first;
  logic        second_killed;
  logic        first_killed;
  logic        result_valid;
  logic        result_pass;
  logic        result_live;
  logic        result_fail;
  logic        filter_ready;
  logic        release_valid;
  logic        issue_full;
  logic        repair_failed;
  logic        issue_fire;
  logic        sender_space;
  logic        sender_empty;
  logic [8:0]  outstanding;
  logic [8:0]  repairs_pending;
  logic        repair_expected;
  logic        halt;
  logic        link_ready;

  // the next candidate may enter while the one before it is judged, and is killed if that one fails
  assign result_live  = result_valid && !second_killed;
  assign check_index  = result_live;
  assign check_valid  = (exec_state == EXEC_RUN) && running && link_ready && !repair_valid && !check_first
                     && gap_timer == '0 && (!result_live || descriptor.gap == '0)
                     && candidate_count > {1'b0, check_index} && !candidate_crossing[check_index];
  // a verdict or repair waits for an empty issue register rather than for one emptying in the same
  // cycle, which keeps the scoreboard's issue_ready off the hazard and candidate paths
  assign check_commit = result_live && !halt && !issue_full;
  assign result_fail  = result_live && !result_pass;
  assign candidate_pop = result_pass;

  assign issue_valid  = issue_full && offer_valid && link_up && sender_space;
  assign issue_fire   = issue_valid && issue_ready;
  // after an error stop, repairs are taken and dropped
  assign repair_ready = error_stop
                     || (filter_ready && link_ready && !check_first && !result_valid && !issue_full);

  // a write retired with an error keeps its words held until a repair of it succeeds
  assign release_valid   = retire_valid && !(retire_error && retire_op == OP_WRITE);
  assign repair_expected = retire_valid && retire_error && retire_op == OP_WRITE && !retire_exhausted;

  hazard_filter filter (
    .clock,
    .reset,
    .clear           (start && !running),
    .ready           (filter_ready),
    .release_valid,
    .release_op      (retire_op),
    .release_address (retire_address),
    .release_length  (retire_length),
    .check_valid,
    .check_accept,
    .check_op        (descriptor_kind),
    .check_block     (candidate_address[check_index][31:4]),
    .check_words     (words_of(candidate_address[check_index][3:0], descriptor.length)),
    .check_commit,
    .result_valid,
    .result_pass
  );

  // Admission sees link_up a cycle late to keep the training state's long route off the issue
  // register enables. What is admitted in that cycle waits in the issue register, which issues on the
  // live link_up only.
  always_ff @(posedge clock)
    link_ready <= link_up;

  always_ff @(posedge clock) begin
    check_first   <= check_accept;
    first_killed  <= check_accept && (result_fail || halt);
    second_killed <= first_killed || halt;
    if (reset)
      check_first <= 1'b0;
  end

  always_ff @(posedge clock) begin
    if (candidate_pop) begin
      candidate_address[0] <= candidate_address[1];
      candidate_id[0]      <= candidate_id[1];
      candidate_final[0]   <= candidate_final[1];
      candidate_crossing[0] <= candidate_crossing[1];
    end
    if (produce) begin
      candidate_address[candidate_kept[0]]  <= produce_address;
      candidate_id[candidate_kept[0]]       <= descriptor.id_first + id_offset;
      candidate_final[candidate_kept[0]]    <= (generate_remaining == 32'd1);
      candidate_crossing[candidate_kept[0]] <= produce_crossing;
      generate_remaining <= generate_remaining - 32'd1;
      generate_address   <= generate_address + descriptor.stride;
      generate_lfsr      <= lfsr_step(generate_lfsr);
      id_offset          <= (id_offset == descriptor.id_count) ? 4'd0 : id_offset + 4'd1;
      if (generate_remaining == 32'd1)
        generating <= 1'b0;
    end
    candidate_count <= candidate_kept + 2'(produce);

    if (exec_state == EXEC_DECODE && (descriptor.op == DESC_READ || descriptor.op == DESC_WRITE)
        && descriptor.count != '0) begin
      generating         <= 1'b1;
      generate_remaining <= descriptor.count;
      generate_address   <= descriptor.base;
      generate_lfsr      <= lfsr_seed;
      id_offset          <= '0;
    end

    if (halt || reset) begin
      generating      <= 1'b0;
      candidate_count <= '0;
    end
  end

  // The request registers are read only while issue_full is set, so they load without regard to the
  // stop. This keeps stop_now and its loop compares off the enables of about a hundred flops.
  always_ff @(posedge clock) begin
    if (issue_fire)
      issue_full <= 1'b0;
    if (repair_valid && repair_ready && !error_stop) begin
      issue_full           <= 1'b1;
      issue_op             <= op_t'(OP_WRITE);
      issue_id             <= repair_id;
      issue_length         <= repair_length;
      issue_address        <= repair_address;
      issue_seed           <= repair_seed;
      issue_repair_attempt <= repair_attempt;
      issue_repair_cuts    <= repair_cuts;
    end else if (result_pass) begin
      issue_full           <= 1'b1;
      issue_op             <= descriptor_kind;
      issue_id             <= candidate_id[0];
      issue_length         <= descriptor.length;
      issue_address        <= candidate_address[0];
      issue_seed           <= descriptor.seed;
      issue_repair_attempt <= 2'd0;
      issue_repair_cuts    <= 2'd0;
    end

    // A request that passed its checks before a script's error stop still goes out. A failed repair
    // drops the waiting request, and any stop drops a repair taken in its own cycle. The next start
    // clears the dropped requests' filter entries.
    if ((stop_now && (repair_failed || !issue_full)) || reset)
      issue_full <= 1'b0;
  end

  always_ff @(posedge clock) begin
    outstanding     <= outstanding + 9'(issue_fire) - 9'(retire_valid);
    repairs_pending <= repairs_pending + 9'(repair_expected) - 9'(repair_valid && repair_ready);
    if (issue_fire)
      issued_count <= issued_count + 32'd1;
    if (issue_fire && issue_repair_attempt != 2'd0)
      repair_count <= repair_count + 32'd1;
    if (reset) begin
      outstanding     <= '0;
      repairs_pending <= '0;
      issued_count    <= '0;
      repair_count    <= '0;
    end
  end

  request_sender sender (
    .clock,
    .reset,
    .link_up,
    .epoch,
    .push          (issue_fire),
    .push_op       (issue_op),
    .push_id       (issue_id),
    .push_length   (issue_length),
    .push_tag      (offer_tag),
    .push_gen      (offer_gen),
    .push_address  (issue_address),
    .push_seed     (issue_seed),
    .space         (sender_space),
    .empty         (sender_empty),
    .request_data,
    .request_valid,
    .request_last,
    .request_ready
  );

  // script execution
  logic        drained;
  logic [31:0] delay_count;
  logic [23:0] loop_target;
  logic [31:0] loop_count_now;
  logic        crossing_stop;
  logic        end_reached;

  assign drained        = (outstanding == '0) && (repairs_pending == '0) && !check_first && !result_valid
                       && !issue_full && sender_empty;
  assign repair_failed  = retire_exhausted;
  assign crossing_stop  = exec_state == EXEC_RUN && candidate_count != '0 && candidate_crossing[0]
                       && !check_first && !result_live;
  assign halt           = stop || repair_failed || crossing_stop;
  assign loop_count_now = loop_active ? loop_remaining : descriptor.count;
  assign loop_target    = exec_index - descriptor.loop_body[23:0];

  // the descriptors of a body were all decoded before its LOOP was reached, and the body holds another
  // LOOP when the last LOOP decoded lies inside it
  assign bad_loop = descriptor.op == DESC_LOOP && !loop_active
                 && (descriptor.loop_body == '0 || descriptor.loop_body > 32'(MAX_LOOP_BODY)
                     || descriptor.loop_body[23:0] > exec_index
                     || (loop_seen && exec_index - last_loop_index <= descriptor.loop_body[23:0]));

  always_comb begin
    stop_now  = 1'b0;
    stop_code = ERROR_NONE;
    if (repair_failed) begin
      stop_now  = 1'b1;
      stop_code = retire_retrain ? ERROR_REPAIR_CUT : ERROR_REPAIR_FAILED;
    end else if (crossing_stop) begin
      stop_now  = 1'b1;
      stop_code = ERROR_BLOCK_CROSSING;
    end else if (exec_state == EXEC_DECODE) begin
      if (bad_loop) begin
        stop_now  = 1'b1;
        stop_code = ERROR_LOOP;
      end else if (descriptor.op != DESC_END && descriptor.op != DESC_READ && descriptor.op != DESC_WRITE
                   && descriptor.op != DESC_LOOP && descriptor.op != DESC_FENCE && descriptor.op != DESC_DELAY) begin
        stop_now  = 1'b1;
        stop_code = ERROR_BAD_OPCODE;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (gap_timer != '0)
      gap_timer <= gap_timer - 14'd1;

    case (exec_state)
      EXEC_WAIT:
        if (fetch_index != exec_index) begin
          exec_state <= EXEC_LOAD;
          load_step  <= '0;
        end
      EXEC_LOAD: begin
        load_step <= load_step + 3'd1;
        if (load_step == 3'd6)
          exec_state <= EXEC_DECODE;
      end
      EXEC_DECODE:
        case (descriptor.op)
          DESC_READ, DESC_WRITE:
            if (descriptor.count == '0) begin
              exec_index <= exec_index + 24'd1;
              exec_state <= EXEC_WAIT;
            end else begin
              exec_state <= EXEC_RUN;
            end
          DESC_LOOP: begin
            loop_seen       <= 1'b1;
            last_loop_index <= exec_index;
            if (loop_count_now == '0) begin
              loop_active <= 1'b0;
              exec_index  <= exec_index + 24'd1;
              exec_state  <= EXEC_WAIT;
            end else begin
              loop_active    <= 1'b1;
              loop_index     <= exec_index;
              loop_remaining <= loop_count_now - 32'd1;
              exec_index     <= loop_target;
              exec_state     <= EXEC_WAIT;
            end
          end
          DESC_FENCE:
            exec_state <= EXEC_FENCE;
          DESC_DELAY: begin
            delay_count <= descriptor.count;
            exec_state  <= EXEC_DELAY;
          end
          DESC_END: begin
            end_reached <= 1'b1;
            exec_state  <= EXEC_DRAIN;
          end
          default: ;
        endcase
      EXEC_RUN:
        if (result_pass) begin
          gap_timer <= descriptor.gap;
          if (candidate_final[0]) begin
            exec_index <= exec_index + 24'd1;
            exec_state <= EXEC_WAIT;
          end
        end
      EXEC_FENCE:
        if (drained) begin
          exec_index <= exec_index + 24'd1;
          exec_state <= EXEC_WAIT;
        end
      EXEC_DELAY:
        if (delay_count == '0) begin
          exec_index <= exec_index + 24'd1;
          exec_state <= EXEC_WAIT;
        end else begin
          delay_count <= delay_count - 32'd1;
        end
      // done waits with running for the last repair, so a restart never meets a repair of this run
      EXEC_DRAIN:
        if (drained) begin
          running    <= 1'b0;
          done       <= end_reached && !error_stop;
          exec_state <= EXEC_IDLE;
        end
      default: ;
    endcase

    // the pointer stays on the descriptor at which the script stopped, which for a bad LOOP is the
    // LOOP itself and not its jump target
    if (stop_now) begin
      error_stop <= 1'b1;
      exec_index <= exec_index;
    end
    if (stop_now && !error_stop)
      error_code <= stop_code;

    if ((stop_now || stop) && running && exec_state != EXEC_DRAIN)
      exec_state <= EXEC_DRAIN;

    if (start && !running) begin
      running         <= 1'b1;
      done            <= 1'b0;
      end_reached     <= 1'b0;
      error_stop      <= 1'b0;
      error_code      <= ERROR_NONE;
      exec_index      <= '0;
      loop_active     <= 1'b0;
      loop_seen       <= 1'b0;
      gap_timer       <= '0;
      exec_state      <= EXEC_WAIT;
    end

    if (reset) begin
      exec_state      <= EXEC_IDLE;
      running         <= 1'b0;
      done            <= 1'b0;
      end_reached     <= 1'b0;
      error_stop      <= 1'b0;
      error_code      <= ERROR_NONE;
      exec_index      <= '0;
      loop_active     <= 1'b0;
      loop_seen       <= 1'b0;
      gap_timer       <= '0;
      load_step       <= '0;
    end
  end

  always_ff @(posedge clock)
    script_pointer <= script_base + {exec_index[20:0], 3'b000};

endmodule
