module frame_receiver
  import serenje_pkg::*;
  import link_pkg::*;
#(
  parameter int BURST_FRAMES    = 4,
  parameter int BURST_WORDS     = 256,
  parameter int SILENCE_WORDS   = 1024,
  parameter int FAR_TRAIN_WORDS = 8
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        aligned,
  input  logic [15:0] word,
  input  logic        monitor_enable,

  output logic        fifo_write,
  output logic [32:0] fifo_data,
  output logic        fifo_commit,
  output logic        fifo_rewind,
  input  logic        fifo_room,

  output logic [15:0] bad_frames_gray,
  output logic        fault
);

  typedef enum logic [2:0] {
    HUNT,
    LENGTH,
    HEADER_HIGH,
    HEADER_LOW,
    BODY_HIGH,
    BODY_LOW,
    CHECK
  } state_t;

  // every word is checked as a length word one cycle ahead of the framer
  logic [15:0]  framed_word;
  logic         framed_aligned;
  logic         length_valid;
  logic [7:0]   length;

  assign length = framed_word[7:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      framed_word    <= '0;
      length_valid   <= 1'b0;
      framed_aligned <= 1'b0;
    end else begin
      framed_word    <= word;
      length_valid   <= word[15:8] == length_check(word[7:0]) &&
                        word[7:0] >= 8'(MIN_FRAME_LENGTH) &&
                        word[7:0] <= 8'(MAX_FRAME_LENGTH) &&
                        word[0];
      framed_aligned <= aligned;
    end
  end

  state_t      state;
  logic [15:0] crc;
  logic [15:0] high_half;
  logic [5:0]  body_left;
  logic        storing;
  logic        good_frame;
  logic        bad_frame;

  // framing
  always_ff @(posedge clock) begin
    if (reset) begin
      state       <= HUNT;
      crc         <= FRAME_CRC_INIT;
      high_half   <= '0;
      body_left   <= '0;
      storing     <= 1'b0;
      good_frame  <= 1'b0;
      bad_frame   <= 1'b0;
      fifo_write  <= 1'b0;
      fifo_data   <= '0;
      fifo_commit <= 1'b0;
      fifo_rewind <= 1'b0;
    end else begin
      fifo_write  <= 1'b0;
      fifo_commit <= 1'b0;
      fifo_rewind <= 1'b0;
      good_frame  <= 1'b0;
      bad_frame   <= 1'b0;
      crc         <= crc16_word(state == HUNT || state == LENGTH ? FRAME_CRC_INIT : crc, framed_word);

      case (state)
        HUNT, LENGTH: begin
          if (length_valid) begin
            body_left  <= 6'((length - 8'(MIN_FRAME_LENGTH)) >> 1);
            storing    <= fifo_room;
            fifo_write <= fifo_room;
            fifo_data  <= {1'b1, 24'd0, length};
            state      <= HEADER_HIGH;
          end else begin
            bad_frame <= state == LENGTH;
            state     <= HUNT;
          end
        end

        HEADER_HIGH, BODY_HIGH: begin
          high_half <= framed_word;
          if (state == HEADER_HIGH) state <= HEADER_LOW;
          else state <= BODY_LOW;
        end

        HEADER_LOW, BODY_LOW: begin
          fifo_write <= storing;
          fifo_data  <= {1'b0, high_half, framed_word};
          if (state == BODY_LOW) body_left <= body_left - 6'd1;
          if ((state == HEADER_LOW && body_left == '0) || (state == BODY_LOW && body_left == 6'd1))
            state <= CHECK;
          else
            state <= BODY_HIGH;
        end

        CHECK: begin
          if (framed_word == crc) begin
            fifo_commit <= storing;
            good_frame  <= 1'b1;
          end else begin
            fifo_rewind <= 1'b1;
            bad_frame   <= 1'b1;
          end
          state <= LENGTH;
        end

        default: state <= HUNT;
      endcase

      if (!framed_aligned) begin
        state       <= HUNT;
        fifo_write  <= 1'b0;
        fifo_commit <= 1'b0;
        fifo_rewind <= 1'b1;
        good_frame  <= 1'b0;
        bad_frame   <= 1'b0;
      end
    end
  end

  // far end back in training, seen as the link words of pattern A in order
  logic [1:0] pattern_index;
  logic       pattern_word;
  logic [3:0] pattern_run;

  always_comb begin
    pattern_word  = 1'b0;
    pattern_index = '0;
    for (int i = 0; i < 4; i++)
      if (word == {4{TRAINING_PATTERN_A[15 - 4*i -: 4]}}) begin
        pattern_word  = 1'b1;
        pattern_index = 2'(i);
      end
  end

  logic [1:0] pattern_last;

  always_ff @(posedge clock) begin
    if (reset || !aligned) begin
      pattern_run  <= '0;
      pattern_last <= '0;
    end else begin
      pattern_last <= pattern_index;
      if (!pattern_word) pattern_run <= '0;
      else if (pattern_run == '0 || pattern_index == pattern_last + 2'd1) begin
        if (pattern_run != 4'(FAR_TRAIN_WORDS)) pattern_run <= pattern_run + 4'd1;
      end else pattern_run <= 4'd1;
    end
  end

  // link health, armed only while the link is up
  localparam int SILENCE_BITS = $clog2(SILENCE_WORDS + 1);

  // the age of each of the last three bad frames in link words, held at BURST_WORDS once it leaves
  // the window. A difference of free-running word counts wraps and would take four bad frames
  // 65,536 words apart for a burst.
  localparam int AGE_BITS = $clog2(BURST_WORDS + 1);

  logic [BURST_FRAMES-2:0][AGE_BITS-1:0] bad_age;
  logic [BURST_FRAMES-2:0][AGE_BITS-1:0] bad_age_next;
  logic [SILENCE_BITS-1:0]               silence;

  always_comb begin
    for (int i = 0; i < BURST_FRAMES - 1; i++)
      bad_age_next[i] = bad_age[i] + AGE_BITS'(bad_age[i] != AGE_BITS'(BURST_WORDS));
  end

  // The count is kept through receive resets and crosses in gray code, so that the core sees the frames
  // of a bad-frame burst as soon as the fault that they raise, and a reset never moves it.
  /* verilator lint_off PROCASSINIT */
  logic [15:0] bad_frames = '0;
  logic [15:0] bad_gray   = '0;
  /* verilator lint_on PROCASSINIT */

  assign bad_frames_gray = bad_gray;

  always_ff @(posedge clock) begin
    if (reset || !monitor_enable) begin
      bad_age <= {(BURST_FRAMES - 1){AGE_BITS'(BURST_WORDS)}};
      silence <= '0;
      fault   <= 1'b0;
    end else begin
      bad_age <= bad_age_next;

      if (good_frame) silence <= '0;
      else if (silence != SILENCE_BITS'(SILENCE_WORDS)) silence <= silence + 1'b1;
      if (silence == SILENCE_BITS'(SILENCE_WORDS) || pattern_run == 4'(FAR_TRAIN_WORDS)) fault <= 1'b1;

      if (bad_frame) begin
        bad_frames <= bad_frames + 16'd1;
        bad_gray   <= (bad_frames + 16'd1) ^ ((bad_frames + 16'd1) >> 1);
        bad_age    <= {bad_age_next[BURST_FRAMES-3:0], AGE_BITS'(1)};
        if (bad_age[BURST_FRAMES-2] < AGE_BITS'(BURST_WORDS))
          fault <= 1'b1;
      end
    end
  end

endmodule
