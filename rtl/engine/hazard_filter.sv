module hazard_filter
  import serenje_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  logic        clear,
  output logic        ready,

  input  logic        release_valid,
  input  op_t         release_op,
  input  logic [31:0] release_address,
  input  logic [3:0]  release_length,

  input  logic        check_valid,
  output logic        check_accept,
  input  op_t         check_op,
  input  logic [27:0] check_block,
  input  logic [15:0] check_words,
  input  logic        check_commit,
  output logic        result_valid,
  output logic        result_pass
);

  localparam int SLOT_BITS = 10;

  typedef struct packed {
    logic [15:0] write_mask;
    logic [15:0] read_mask;
    logic [7:0]  read_count;
  } slot_t;

  typedef enum logic [2:0] {
    STEP_NONE,
    STEP_RELEASE_READ,
    STEP_RELEASE_WRITE,
    STEP_CHECK_READ,
    STEP_CHECK_WRITE,
    STEP_CLEAR
  } step_t;

  function automatic logic [SLOT_BITS-1:0] slot_of(input logic [27:0] block);
    return block[9:0] ^ block[19:10] ^ {2'b00, block[27:20]};
  endfunction


  slot_t table_ram [1 << SLOT_BITS];
  slot_t ram_q;

  // clearing walk
  logic [SLOT_BITS:0] clear_count;
  logic               clearing;
  assign clearing = !clear_count[SLOT_BITS];
  assign ready    = !clearing;

  // releases wait in a short queue while a check goes first, and take every slot once three are waiting
  typedef struct packed {
    op_t         op;
    logic [27:0] block;
    logic [3:0]  offset;
    logic [3:0]  length;
  } release_t;

  release_t   release_queue [4];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic [2:0] queue_load;
  logic       queue_push;
  logic       queue_pop;
  logic       release_go;
  release_t   release_head;
  release_t   release_in;

  assign release_in = {release_op, release_address[31:4], release_address[3:0], release_length};

  assign queue_load   = queue_count + 3'(release_valid);
  assign check_accept = check_valid && !clearing && queue_load <= 3'd3;
  assign release_go   = !clearing && !check_accept && queue_load != 3'd0;
  assign release_head = (queue_count != 3'd0) ? release_queue[queue_read] : release_in;
  assign queue_pop    = release_go && queue_count != 3'd0;
  assign queue_push   = release_valid && !(release_go && queue_count == 3'd0);

  always_ff @(posedge clock) begin
    if (queue_push)
      release_queue[queue_write] <= release_in;
    if (queue_push)
      queue_write <= queue_write + 2'd1;
    if (queue_pop)
      queue_read <= queue_read + 2'd1;
    queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    if (reset) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end
  end

  // stage 0: select and read
  step_t                step_in;
  logic [SLOT_BITS-1:0] slot_in;

  always_comb begin
    step_in = STEP_NONE;
    if (clearing)
      step_in = STEP_CLEAR;
    else if (check_accept && check_op == OP_WRITE)
      step_in = STEP_CHECK_WRITE;
    else if (check_accept)
      step_in = STEP_CHECK_READ;
    else if (release_go && release_head.op == OP_WRITE)
      step_in = STEP_RELEASE_WRITE;
    else if (release_go)
      step_in = STEP_RELEASE_READ;
  end

  assign slot_in = clearing     ? clear_count[SLOT_BITS-1:0]
                 : check_accept ? slot_of(check_block)
                 :                slot_of(release_head.block);

  // stage 1: the block ram output is registered, with the write of the cycle before forwarded
  step_t                step_read;
  logic [SLOT_BITS-1:0] slot_read;
  logic [15:0]          words_read;
  step_t                step;
  logic [SLOT_BITS-1:0] slot;
  logic [15:0]          words;
  slot_t                stored;
  logic                 forward_read;
  logic                 forward;
  slot_t                last_value;
  slot_t                stored_next;

  assign stored_next = forward_read ? last_value : ram_q;

  always_ff @(posedge clock) begin
    ram_q      <= table_ram[slot_in];
    step_read  <= step_in;
    slot_read  <= slot_in;
    words_read <= check_accept ? check_words : words_of(release_head.offset, release_head.length);
    stored     <= stored_next;
    step       <= step_read;
    slot       <= slot_read;
    words      <= words_read;
    if (reset) begin
      step_read <= STEP_NONE;
      step      <= STEP_NONE;
    end
  end

  // stage 2: modify and write
  slot_t current;
  slot_t updated;
  logic  write_enable;
  logic  conflict;

  assign current = forward ? last_value : stored;

  // the verdict is found a cycle ahead for both values that stage 2 may take, so only a select
  // remains between the forward flag and the engine
  function automatic logic clashes(input logic [15:0] write_mask, input logic [15:0] read_mask,
                                   input logic [15:0] mask, input step_t kind);
    if (kind == STEP_CHECK_WRITE) return |((write_mask | read_mask) & mask);
    return |(write_mask & mask);
  endfunction

  logic conflict_stored;
  logic conflict_forwarded;

  always_ff @(posedge clock) begin
    conflict_stored    <= clashes(stored_next.write_mask, stored_next.read_mask, words_read, step_read);
    conflict_forwarded <= clashes(updated.write_mask, updated.read_mask, words_read, step_read);
  end

  always_comb begin
    updated      = current;
    write_enable = 1'b0;
    conflict     = 1'b0;
    case (step)
      STEP_CLEAR: begin
        updated      = '0;
        write_enable = 1'b1;
      end
      STEP_RELEASE_READ: begin
        updated.read_count = current.read_count - 8'd1;
        if (current.read_count <= 8'd1) begin
          updated.read_mask  = '0;
          updated.read_count = '0;
        end
        write_enable = 1'b1;
      end
      STEP_RELEASE_WRITE: begin
        updated.write_mask = current.write_mask & ~words;
        write_enable       = 1'b1;
      end
      STEP_CHECK_READ: begin
        conflict           = forward ? conflict_forwarded : conflict_stored;
        updated.read_mask  = current.read_mask | words;
        updated.read_count = current.read_count + 8'd1;
        write_enable       = !conflict && check_commit;
      end
      STEP_CHECK_WRITE: begin
        conflict           = forward ? conflict_forwarded : conflict_stored;
        updated.write_mask = current.write_mask | words;
        write_enable       = !conflict && check_commit;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clock) begin
    if (write_enable)
      table_ram[slot] <= updated;
  end

  // the slot compares for forwarding are made a cycle early to keep them off the decision path
  always_ff @(posedge clock) begin
    forward_read <= write_enable && slot == slot_in;
    forward      <= write_enable && slot == slot_read;
    last_value   <= updated;
    if (clearing)
      clear_count <= clear_count + 1'b1;
    if (clear)
      clear_count <= '0;
    if (reset) begin
      forward_read <= 1'b0;
      forward      <= 1'b0;
      clear_count  <= '0;
    end
  end

  assign result_valid = (step == STEP_CHECK_READ) || (step == STEP_CHECK_WRITE);
  assign result_pass  = result_valid && !conflict && check_commit;

endmodule
