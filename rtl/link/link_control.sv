module link_control
  import serenje_pkg::*;
  import link_pkg::*;
#(
  parameter int CLOCK_LOSS_CYCLES    = 16,
  parameter int HOLD_CYCLES          = 8,
  parameter int CLOCK_STABLE_TOGGLES = 8,
  parameter int SCAN_LIMIT_CYCLES    = 1800,
  parameter int FAR_LIMIT_CYCLES     = 1800,
  parameter int READY_LIMIT_CYCLES   = 150,
  parameter int CONFIRM_LIMIT_CYCLES = 75
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        epoch_reset,
  input  logic        enable,
  input  logic        retrain_request,

  input  logic        tx_in_reset,
  input  logic        rx_toggle,
  input  logic        rx_aligned,
  input  logic        rx_failed,
  input  logic        rx_pattern_b,
  input  logic        rx_fault,
  input  logic [15:0] rx_bad_frames,

  input  send_mode_t  mode_sent,
  input  epoch_t      epoch_sent,

  input  logic        data_frame,
  input  logic [15:0] returned_credit,
  input  logic        ready_ack,
  input  logic [15:0] ack_credit,

  input  logic [31:0] request_data,
  input  logic        request_valid,
  input  logic        request_last,
  output logic        request_ready,
  output logic        fifo_valid,
  output logic [32:0] fifo_data,
  input  logic        fifo_ready,

  output logic        divider_hold,
  output logic        rx_hold,
  output logic        monitor_enable,
  output send_mode_t  mode,
  output epoch_t      frame_epoch,
  output logic        expect_ack,
  output epoch_t      ready_epoch,

  output logic        link_up,
  output epoch_t      epoch,
  output logic        link_down_pulse,
  output logic [31:0] crc_errors,
  output logic [31:0] retrains,
  output logic [31:0] frames_received,
  output logic [2:0]  training_state
);

  typedef enum logic [2:0] {
    DOWN,
    HOLD,
    WAIT_CLOCK,
    SCAN,
    ALIGNED,
    READY,
    CONFIRM,
    UP
  } state_t;

  state_t      state;

  assign training_state = state;
  logic [11:0] step_cycles;
  logic [4:0]  idle_cycles;
  logic [3:0]  toggles;
  logic        toggle_last;
  logic        clock_lost;
  logic        give_up;
  logic        retrain;

  assign clock_lost = idle_cycles == 5'(CLOCK_LOSS_CYCLES);

  always_comb begin
    case (state)
      SCAN:    give_up = rx_failed || step_cycles == 12'(SCAN_LIMIT_CYCLES);
      ALIGNED: give_up = step_cycles == 12'(FAR_LIMIT_CYCLES);
      READY:   give_up = step_cycles == 12'(READY_LIMIT_CYCLES);
      CONFIRM: give_up = step_cycles == 12'(CONFIRM_LIMIT_CYCLES);
      default: give_up = 1'b0;
    endcase
  end

  // a transmit reset restarts the framer and its request count, so the link must train again
  assign retrain = state == UP && (clock_lost || rx_fault || !rx_aligned || retrain_request || tx_in_reset);

  // training sequence
  always_ff @(posedge clock) begin
    if (reset) begin
      state           <= DOWN;
      divider_hold    <= 1'b1;
      rx_hold         <= 1'b1;
      step_cycles     <= '0;
      idle_cycles     <= '0;
      toggles         <= '0;
      toggle_last     <= 1'b0;
      link_down_pulse <= 1'b0;
      retrains        <= '0;
    end else begin
      link_down_pulse <= 1'b0;
      // both holds come straight from flops because they drive asynchronous resets
      divider_hold    <= state == DOWN || state == HOLD;
      rx_hold         <= state == DOWN || state == HOLD || state == WAIT_CLOCK;
      toggle_last     <= rx_toggle;
      if (step_cycles != '1) step_cycles <= step_cycles + 12'd1;

      if (state == DOWN || state == HOLD || rx_toggle != toggle_last) idle_cycles <= '0;
      else if (!clock_lost) idle_cycles <= idle_cycles + 5'd1;

      case (state)
        DOWN: begin
          if (enable) begin
            state       <= HOLD;
            step_cycles <= '0;
          end
        end

        HOLD: begin
          toggles <= '0;
          if (step_cycles == 12'(HOLD_CYCLES - 1)) begin
            state       <= WAIT_CLOCK;
            step_cycles <= '0;
          end
        end

        WAIT_CLOCK: begin
          if (rx_toggle != toggle_last) toggles <= toggles + 4'd1;
          if (toggles == 4'(CLOCK_STABLE_TOGGLES)) begin
            state       <= SCAN;
            step_cycles <= '0;
          end
        end

        SCAN: begin
          if (rx_aligned) begin
            state       <= ALIGNED;
            step_cycles <= '0;
          end
        end

        ALIGNED: begin
          if (rx_pattern_b) begin
            state       <= READY;
            step_cycles <= '0;
          end
        end

        READY: begin
          if (ready_ack) begin
            state       <= CONFIRM;
            step_cycles <= '0;
          end
        end

        CONFIRM: begin
          if (mode_sent == SEND_DATA && epoch_sent == epoch) begin
            state       <= UP;
            step_cycles <= '0;
          end
        end

        default: ;
      endcase

      if ((state != DOWN && state != HOLD && clock_lost) || give_up || retrain ||
          (state != DOWN && state != HOLD && retrain_request) || (state != DOWN && tx_in_reset)) begin
        state       <= HOLD;
        step_cycles <= '0;
      end
      if (retrain) begin
        link_down_pulse <= 1'b1;
        retrains        <= retrains + 32'd1;
      end
      if (!enable) begin
        state           <= DOWN;
        link_down_pulse <= state == UP;
        if (state == UP) retrains <= retrains + 32'd1;
      end
    end
  end

  // link_up is state == UP held in a flop of its own, set from the conditions
  // that enter and leave UP, so the engine's issue path starts at a register
  always_ff @(posedge clock) begin
    if (reset)
      link_up <= 1'b0;
    else
      link_up <= enable && (state == UP || (state == CONFIRM && mode_sent == SEND_DATA && epoch_sent == epoch))
                 && !(clock_lost || give_up || retrain || retrain_request || tx_in_reset);
  end

  // registered because it crosses into rx_sclk through bit_sync
  always_ff @(posedge clock) begin
    if (reset) monitor_enable <= 1'b0;
    else monitor_enable <= state == UP;
  end

  assign expect_ack     = state == READY;
  assign ready_epoch    = epoch + 1'b1;

  always_comb begin
    case (state)
      ALIGNED:     mode = SEND_PATTERN_B;
      READY:       mode = SEND_READY;
      CONFIRM, UP: mode = SEND_DATA;
      default:     mode = SEND_PATTERN_A;
    endcase
    frame_epoch = state == READY ? ready_epoch : epoch;
  end

  // epoch survives a core reset
  always_ff @(posedge clock) begin
    if (epoch_reset) epoch <= '0;
    else if (state == READY && ready_ack && !reset) epoch <= ready_epoch;
  end

  // credits and request acceptance
  logic [15:0] pool;
  logic [15:0] sent;
  logic [15:0] returned;
  logic        in_message;
  logic        credit_free;
  logic        accept;

  assign credit_free   = 16'(sent - returned) < pool;
  assign request_ready = in_message ? (!link_up || fifo_ready)
                                    : (link_up && credit_free && fifo_ready);
  assign accept        = request_valid && request_ready;
  assign fifo_valid    = accept && link_up;
  assign fifo_data     = {request_last, request_data};

  always_ff @(posedge clock) begin
    if (reset) begin
      pool       <= '0;
      sent       <= '0;
      returned   <= '0;
      in_message <= 1'b0;
    end else begin
      if (accept) in_message <= !request_last;
      if (accept && !in_message) sent <= sent + 16'd1;
      // Cleared while down because the sender drops the rest of a cut message. Left set, it would let the
      // first request of the next epoch through without counting its credit.
      if (!link_up) in_message <= 1'b0;
      if (data_frame) returned <= returned_credit;
      if (state == READY && ready_ack) begin
        pool     <= ack_credit;
        sent     <= '0;
        returned <= '0;
      end
    end
  end

  // counters
  logic [15:0] bad_last;

  always_ff @(posedge clock) begin
    bad_last <= rx_bad_frames;
    if (reset) begin
      crc_errors      <= '0;
      frames_received <= '0;
    end else begin
      crc_errors <= crc_errors + 32'(16'(rx_bad_frames - bad_last));
      if (data_frame) frames_received <= frames_received + 32'd1;
    end
  end

endmodule
