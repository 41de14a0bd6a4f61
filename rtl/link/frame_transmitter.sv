module frame_transmitter
  import serenje_pkg::*;
  import link_pkg::*;
(
  input  logic        clock,
  input  logic        reset,
  input  send_mode_t  mode,
  input  epoch_t      frame_epoch,

  input  logic        request_valid,
  input  logic [32:0] request_data,
  output logic        request_ready,

  output logic [15:0] word,
  output send_mode_t  mode_sent,
  output epoch_t      epoch_sent
);

  typedef enum logic [2:0] {
    PATTERN,
    LENGTH,
    HEADER_HIGH,
    HEADER_LOW,
    BODY_HIGH,
    BODY_LOW,
    CRC
  } state_t;

  localparam int ADDRESS_BITS = $clog2(2 * FRAME_BODY_WORDS);

  typedef logic [ADDRESS_BITS-1:0] address_t;

  // staging buffer, two frames deep
  // kept in LUT RAM so that tx_sclk drives no block RAM
  (* ram_style = "distributed" *)
  logic [31:0] staging [2 * FRAME_BODY_WORDS];
  address_t    read_address;
  logic [31:0] staging_word;
  logic [31:0] read_word;

  // open frame
  logic        building;
  address_t    open_start;
  address_t    write_address;
  address_t    message_start;
  logic [3:0]  open_messages;
  logic        messages_full;
  logic [4:0]  payload_room;
  logic        message_active;
  logic [4:0]  message_payload;

  // only op and length are needed to size a message
  /* verilator lint_off UNUSEDSIGNAL */
  request_header_t next_header;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0]      next_payload;
  logic [5:0]      open_words;
  logic [5:0]      kept_words;
  logic            body_full;
  logic            fits;
  logic            accept;
  logic            store;

  assign next_header   = request_data[31:0];
  assign next_payload  = next_header.op == OP_WRITE ? 5'(next_header.length) + 5'd1 : 5'd0;
  assign open_words    = 6'(write_address - open_start);
  // eight messages of two words and sixteen payload words fill the body exactly
  assign fits          = !messages_full &&
                         (next_header.op == OP_READ || {1'b0, next_header.length} < payload_room);

  // sender
  state_t          state;
  logic [1:0]      pattern_index;
  logic [15:0]     pattern;
  logic [15:0]     pattern_rest;
  logic [15:0]     crc;
  frame_header_t   header;
  logic [5:0]      body_left;
  logic [15:0]     request_count;
  logic            settle;
  logic            boundary;
  logic            settle_next;
  logic            take;
  logic            take_next;
  logic            take_decided;
  logic [5:0]      take_words;
  logic [5:0]      take_words_next;
  length_word_t    length_word;
  length_word_t    length_word_next;
  frame_header_t   frame_next;
  send_mode_t      mode_next;
  epoch_t          epoch_next;

  // The next frame is decided one cycle before the boundary and the builder
  // pauses in that cycle, so the frame length comes from registers. Settle,
  // boundary, building and the two full flags are registered a cycle ahead to
  // keep body_left, the state decode and the address subtraction off the
  // request handshake.
  assign settle_next = (state == PATTERN && pattern_index == 2'd1) ||
                       ((state == HEADER_HIGH || state == BODY_HIGH) && body_left == '0);
  assign take        = boundary && take_decided;
  assign take_next   = mode == SEND_DATA && mode_sent == SEND_DATA && open_messages != '0;
  assign take_words  = take_next ? 6'((message_active ? message_start : write_address) - open_start) : 6'd0;
  assign pattern     = mode_next == SEND_PATTERN_A ? TRAINING_PATTERN_A : TRAINING_PATTERN_B;

  assign request_ready = !building || (!settle && (message_active || fits));
  assign accept        = request_valid && request_ready && building;
  assign store         = accept && !body_full;

  always_comb begin
    frame_next         = '0;
    frame_next.kind    = FRAME_DATA;
    if (mode == SEND_READY) frame_next.kind = FRAME_READY;
    frame_next.count   = take_next ? open_messages : 4'd0;
    frame_next.epoch   = frame_epoch;
    frame_next.credit  = mode == SEND_READY ? 16'd0 : request_count + 16'(frame_next.count);
    length_word.length = 8'(MIN_FRAME_LENGTH) + {1'b0, take_words, 1'b0};
    length_word.check  = length_check(length_word.length);
  end

  // next link word, with one CRC update shared by every word of a frame
  logic [15:0] next_word;
  logic        next_in_crc;
  logic        next_first;

  always_comb begin
    next_word   = word;
    next_in_crc = 1'b0;
    next_first  = 1'b0;
    case (state)
      PATTERN:     next_word = {4{pattern_rest[15:12]}};
      LENGTH:      {next_word, next_in_crc} = {header[31:16], 1'b1};
      HEADER_HIGH: {next_word, next_in_crc} = {header[15:0], 1'b1};
      BODY_HIGH:   {next_word, next_in_crc} = {read_word[15:0], 1'b1};
      HEADER_LOW, BODY_LOW:
        if (settle) next_word = crc;
        else {next_word, next_in_crc} = {read_word[31:16], 1'b1};
      default: ;
    endcase
    if (boundary) begin
      if (mode_next == SEND_PATTERN_A || mode_next == SEND_PATTERN_B) begin
        next_word   = {4{pattern[15:12]}};
        next_in_crc = 1'b0;
      end else begin
        next_word   = length_word_next;
        next_in_crc = 1'b1;
        next_first  = 1'b1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state            <= PATTERN;
      pattern_index    <= 2'd2;
      settle           <= 1'b1;
      boundary         <= 1'b0;
      building         <= 1'b0;
      pattern_rest     <= '0;
      word             <= '0;
      crc              <= FRAME_CRC_INIT;
      header           <= '0;
      body_left        <= '0;
      read_address     <= '0;
      request_count    <= '0;
      mode_sent        <= SEND_PATTERN_A;
      epoch_sent       <= '0;
      mode_next        <= SEND_PATTERN_A;
      epoch_next       <= '0;
      take_decided     <= 1'b0;
      take_words_next  <= '0;
      length_word_next <= '0;
    end else begin
      word     <= next_word;
      settle   <= settle_next;
      boundary <= settle;
      if (next_in_crc) crc <= crc16_word(next_first ? FRAME_CRC_INIT : crc, next_word);

      case (state)
        PATTERN: begin
          pattern_index <= pattern_index + 2'd1;
          pattern_rest  <= pattern_rest << 4;
        end

        LENGTH: state <= HEADER_HIGH;

        HEADER_HIGH: begin
          read_address <= read_address + 1'b1;
          state        <= HEADER_LOW;
        end

        HEADER_LOW, BODY_LOW: begin
          if (settle) begin
            state <= CRC;
          end else begin
            body_left <= body_left - 6'd1;
            state     <= BODY_HIGH;
          end
        end

        BODY_HIGH: begin
          read_address <= read_address + 1'b1;
          state        <= BODY_LOW;
        end

        default: ;
      endcase

      if (settle) begin
        mode_next        <= mode;
        epoch_next       <= frame_epoch;
        header           <= frame_next;
        take_decided     <= take_next;
        take_words_next  <= take_words;
        length_word_next <= length_word;
      end

      if (boundary) begin
        mode_sent  <= mode_next;
        building   <= mode_next == SEND_DATA;
        epoch_sent <= epoch_next;
        if (mode_next == SEND_PATTERN_A || mode_next == SEND_PATTERN_B) begin
          pattern_index <= 2'd0;
          pattern_rest  <= pattern << 4;
          state         <= PATTERN;
        end else begin
          body_left    <= take_words_next;
          read_address <= open_start;
          state        <= LENGTH;
        end
        if (mode_next == SEND_DATA && mode_sent == SEND_DATA) request_count <= header.credit;
        else request_count <= '0;
      end
    end
  end

  // builder
  assign kept_words = !take ? open_words : message_active ? 6'(write_address - message_start) : 6'd0;

  always_ff @(posedge clock) begin
    if (reset || !building) begin
      open_start      <= '0;
      write_address   <= '0;
      message_start   <= '0;
      open_messages   <= '0;
      messages_full   <= 1'b0;
      body_full       <= 1'b0;
      payload_room    <= 5'(MAX_PAYLOAD_WORDS);
      message_active  <= 1'b0;
      message_payload <= '0;
    end else begin
      body_full <= store ? kept_words == 6'(FRAME_BODY_WORDS - 1) : kept_words == 6'(FRAME_BODY_WORDS);

      if (take) begin
        open_start    <= message_active ? message_start : write_address;
        open_messages <= '0;
        messages_full <= 1'b0;
        payload_room  <= 5'(MAX_PAYLOAD_WORDS);
      end

      if (store) begin
        write_address <= write_address + 1'b1;
        if (!message_active) begin
          message_start   <= write_address;
          message_payload <= next_payload;
        end
        message_active <= !request_data[32];
        if (request_data[32]) begin
          open_messages <= (take ? 4'd0 : open_messages) + 4'd1;
          messages_full <= !take && open_messages == 4'(MAX_MESSAGES - 1);
          payload_room  <= (take ? 5'(MAX_PAYLOAD_WORDS) : payload_room) -
                           (message_active ? message_payload : next_payload);
        end
      end
    end
  end

  // the staging read is registered twice to keep the RAM read off the CRC path
  always_ff @(posedge clock) begin
    if (store) staging[write_address] <= request_data[31:0];
    staging_word <= staging[read_address];
    read_word    <= staging_word;
  end

endmodule
