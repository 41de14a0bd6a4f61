module lane_aligner
  import serenje_pkg::*;
#(
  parameter int   TAPS           = 128,
  parameter int   LOAD_CYCLES    = 4,
  parameter int   SETTLE_CYCLES  = 4,
  parameter int   SAMPLE_CYCLES  = 8,
  parameter int   VERIFY_CYCLES  = 64,
  parameter int   MIN_EYE_TAPS   = 8,
  parameter int   B_HOLD_CYCLES  = 8,
  parameter logic DELAY_INCREASE = 1'b0
) (
  input  logic            clock,
  input  logic            reset,
  input  logic [3:0][3:0] lane_bits,
  output logic [3:0]      delay_load_n,
  output logic [3:0]      delay_move,
  output logic [3:0]      delay_direction,
  output logic            aligned,
  output logic            failed,
  output logic            pattern_b_seen,
  output logic [15:0]     word
);

  localparam int TAP_BITS = $clog2(TAPS);

  typedef enum logic [3:0] {
    LOAD,
    MOVE,
    SETTLE,
    SAMPLE,
    EVALUATE,
    LAST_BEST,
    CENTRE_SETUP,
    CENTRE,
    VERIFY_SETTLE,
    VERIFY_SAMPLE,
    VERIFY,
    DESKEW,
    DESKEW_LATEST,
    DESKEW_DELAY,
    ALIGNED,
    FAILED
  } state_t;

  function automatic logic [1:0] first_set(input logic [3:0] bits);
    for (int i = 0; i < 4; i++) if (bits[i]) return 2'(i);
    return 2'd0;
  endfunction

  state_t              state;
  logic [6:0]          count;
  logic [TAP_BITS-1:0] tap;
  logic [1:0]          cycle;

  // pattern search at each bit offset
  logic [3:0][18:0] history;
  logic [3:0][3:0]  match;

  always_ff @(posedge clock) begin
    if (reset) cycle <= '0;
    else cycle <= cycle + 2'd1;
  end

  for (genvar k = 0; k < 4; k++) begin : lane
    logic [18:0] bits;
    logic [3:0]  found;

    always_ff @(posedge clock) begin
      if (reset) bits <= '0;
      else bits <= {bits[14:0], lane_bits[k]};
    end

    for (genvar o = 0; o < 4; o++) begin : offset_match
      always_ff @(posedge clock) begin
        if (reset) found[o] <= 1'b0;
        else found[o] <= bits[o +: 16] == TRAINING_PATTERN_A || bits[o +: 16] == TRAINING_PATTERN_B;
      end
    end

    assign history[k] = bits;
    assign match[k]   = found;
  end

  // sample statistics per lane
  logic [3:0][4:0] hits;
  logic [4:0]      expected_hits;
  logic [3:0][1:0] offset;
  logic [3:0][1:0] phase;
  logic [3:0]      conflict;
  logic [3:0]      pass;

  assign expected_hits = state == VERIFY ? 5'(VERIFY_CYCLES / 4) : 5'(SAMPLE_CYCLES / 4);

  always_comb begin
    for (int k = 0; k < 4; k++) pass[k] = hits[k] == expected_hits && !conflict[k];
  end

  // eye windows per lane
  logic [3:0][TAP_BITS:0]   run_length;
  logic [3:0][TAP_BITS-1:0] run_start;
  logic [3:0][1:0]          run_offset;
  logic [3:0][1:0]          run_phase;
  logic [3:0][TAP_BITS:0]   best_length;
  logic [3:0][TAP_BITS-1:0] best_start;
  logic [3:0][TAP_BITS-1:0] moves_left;
  logic [3:0]               eye_open;

  always_comb begin
    for (int k = 0; k < 4; k++) eye_open[k] = best_length[k] >= (TAP_BITS+1)'(MIN_EYE_TAPS);
  end

  // Deskew against the latest lane, from the bit time at which each lane
  // completes the pattern, so skew up to 7 UI either way is resolved. The
  // sum is spread over three registered steps.
  logic [3:0][2:0] lane_delay;
  logic [3:0][4:0] lead;
  logic [3:0][5:0] reach;
  logic [1:0]      latest;
  logic [3:0][3:0] bit_time;
  logic [1:0]      latest_next;
  logic [3:0][5:0] distance;

  // The latest lane is the first one that no other lane passes. Every pair is
  // compared side by side to avoid a chain of three compares and selects.
  always_comb begin
    for (int k = 0; k < 4; k++) bit_time[k] = {phase[k], 2'b00} - 4'(offset[k]);

    latest_next = '0;
    for (int k = 1; k < 4; k++) begin
      logic first_latest;
      first_latest = 1'b1;
      for (int j = 0; j < 4; j++)
        if (j < k ? signed'(lead[j]) >= signed'(lead[k]) : signed'(lead[j]) > signed'(lead[k]))
          first_latest = 1'b0;
      if (first_latest) latest_next = 2'(k);
    end

    for (int k = 0; k < 4; k++) distance[k] = reach[latest] - reach[k];
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state           <= LOAD;
      count           <= '0;
      tap             <= '0;
      delay_load_n    <= '0;
      delay_move      <= '0;
      delay_direction <= {4{DELAY_INCREASE}};
      hits            <= '0;
      offset          <= '0;
      phase           <= '0;
      conflict        <= '0;
      run_length      <= '0;
      run_start       <= '0;
      run_offset      <= '0;
      run_phase       <= '0;
      best_length     <= '0;
      best_start      <= '0;
      moves_left      <= '0;
      lane_delay      <= '0;
      lead            <= '0;
      reach           <= '0;
      latest          <= '0;
    end else begin
      count <= count + 7'd1;

      case (state)
        LOAD: begin
          if (count == 7'(LOAD_CYCLES - 1)) begin
            delay_load_n <= '1;
            state        <= SETTLE;
            count        <= '0;
          end
        end

        MOVE: begin
          delay_move <= '0;
          tap        <= tap + 1'b1;
          state      <= SETTLE;
          count      <= '0;
        end

        SETTLE, VERIFY_SETTLE: begin
          hits     <= '0;
          conflict <= '0;
          if (count == 7'(SETTLE_CYCLES - 1)) begin
            if (state == SETTLE) state <= SAMPLE;
            else state <= VERIFY_SAMPLE;
            count <= '0;
          end
        end

        SAMPLE, VERIFY_SAMPLE: begin
          for (int k = 0; k < 4; k++) begin
            if (match[k] != '0) begin
              if (hits[k] != '1) hits[k] <= hits[k] + 5'd1;
              if (hits[k] == '0) begin
                offset[k] <= first_set(match[k]);
                phase[k]  <= cycle;
              end
              if ((match[k] & (match[k] - 4'd1)) != '0 ||
                  (hits[k] != '0 && (offset[k] != first_set(match[k]) || phase[k] != cycle)))
                conflict[k] <= 1'b1;
            end
          end
          if ((state == SAMPLE && count == 7'(SAMPLE_CYCLES - 1)) ||
              (state == VERIFY_SAMPLE && count == 7'(VERIFY_CYCLES - 1))) begin
            if (state == SAMPLE) state <= EVALUATE;
            else state <= VERIFY;
            count <= '0;
          end
        end

        EVALUATE: begin
          for (int k = 0; k < 4; k++) begin
            logic [TAP_BITS:0]   length;
            logic [TAP_BITS-1:0] start;
            length = '0;
            start  = run_start[k];
            if (pass[k]) begin
              if (run_length[k] != '0 && offset[k] == run_offset[k] && phase[k] == run_phase[k]) begin
                length = run_length[k] + 1'b1;
              end else begin
                length = 1;
                start  = tap;
              end
            end
            run_length[k] <= length;
            run_start[k]  <= start;
            run_offset[k] <= offset[k];
            run_phase[k]  <= phase[k];
          end
          count <= '0;
          if (tap == TAP_BITS'(TAPS - 1)) begin
            state           <= LAST_BEST;
            delay_direction <= {4{~DELAY_INCREASE}};
          end else begin
            state      <= MOVE;
            delay_move <= '1;
          end
        end

        LAST_BEST: state <= CENTRE_SETUP;

        // walk each lane back from the last tap to the middle of its widest window
        CENTRE_SETUP: begin
          for (int k = 0; k < 4; k++)
            moves_left[k] <= TAP_BITS'(TAPS - 1) - best_start[k] -
                             TAP_BITS'((best_length[k] - 1'b1) >> 1);
          if (&eye_open) state <= CENTRE;
          else state <= FAILED;
        end

        CENTRE: begin
          if (delay_move != '0) begin
            delay_move <= '0;
            for (int k = 0; k < 4; k++) if (delay_move[k]) moves_left[k] <= moves_left[k] - 1'b1;
          end else if (moves_left != '0) begin
            for (int k = 0; k < 4; k++) delay_move[k] <= moves_left[k] != '0;
          end else begin
            state <= VERIFY_SETTLE;
            count <= '0;
          end
        end

        VERIFY: begin
          if (&pass) state <= DESKEW;
          else state <= FAILED;
        end

        DESKEW: begin
          for (int k = 0; k < 4; k++) lead[k] <= 5'(signed'(bit_time[k] - bit_time[0]));
          state <= DESKEW_LATEST;
        end

        DESKEW_LATEST: begin
          latest <= latest_next;
          for (int k = 0; k < 4; k++) reach[k] <= 6'(signed'(lead[k])) + 6'(offset[k]);
          state  <= DESKEW_DELAY;
        end

        DESKEW_DELAY: begin
          for (int k = 0; k < 4; k++) lane_delay[k] <= 3'(distance[k] >> 2);
          state <= ALIGNED;
        end

        default: ;
      endcase

      // the widest run is taken one cycle after the run is counted
      if (state == MOVE || state == LAST_BEST)
        for (int k = 0; k < 4; k++)
          if (run_length[k] > best_length[k]) begin
            best_length[k] <= run_length[k];
            best_start[k]  <= run_start[k];
          end
    end
  end

  assign aligned = state == ALIGNED;
  assign failed  = state == FAILED;

  // aligned and deskewed link words
  logic [3:0][15:0] recent;
  logic             b_match;
  logic [3:0]       b_hold;

  always_comb begin
    b_match = 1'b1;
    for (int i = 0; i < 4; i++)
      if (recent[i] != {4{TRAINING_PATTERN_B[4*i +: 4]}}) b_match = 1'b0;
  end

  for (genvar k = 0; k < 4; k++) begin : deskew
    logic [4:0][3:0] nibbles;

    always_ff @(posedge clock) begin
      if (reset) begin
        nibbles        <= '0;
        word[4*k +: 4] <= '0;
      end else begin
        nibbles        <= {nibbles[3:0], history[k][5'(offset[k]) +: 4]};
        word[4*k +: 4] <= nibbles[lane_delay[k]];
      end
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      recent         <= '0;
      b_hold         <= '0;
      pattern_b_seen <= 1'b0;
    end else begin
      recent <= {recent[2:0], word};
      if (aligned && b_match) begin
        b_hold         <= 4'(B_HOLD_CYCLES);
        pattern_b_seen <= 1'b1;
      end else if (b_hold != '0) begin
        b_hold         <= b_hold - 4'd1;
        pattern_b_seen <= b_hold != 4'd1;
      end else begin
        pattern_b_seen <= 1'b0;
      end
    end
  end

endmodule
