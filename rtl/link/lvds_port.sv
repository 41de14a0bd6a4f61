module lvds_port
  import serenje_pkg::*;
  import link_pkg::*;
#(
  parameter int REQUEST_FIFO_DEPTH_LOG2 = 5,
  parameter int COMMIT_FIFO_DEPTH_LOG2  = 7
) (
  input  logic        clock,
  input  logic        reset,
  /* verilator lint_off UNUSEDSIGNAL */
  // common to every per-port unit, the port keeps no time of its own
  input  time_t       now,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        por_reset,
  input  logic        tx_side_reset,

  input  logic        rx_clock_p,
  input  logic [3:0]  rx_lane_p,
  output logic        tx_clock_p,
  output logic [3:0]  tx_lane_p,
  input  logic        tx_eclk_source,
  input  logic        tx_sclk,

  input  logic [31:0] request_data,
  input  logic        request_valid,
  input  logic        request_last,
  output logic        request_ready,

  output logic [31:0] completion_data,
  output logic        completion_valid,
  output logic        completion_first,
  output logic        completion_last,

  input  logic        enable,
  input  logic        retrain_request,
  input  logic        table_ready,
  output logic        link_up,
  output epoch_t      epoch,
  output logic        link_down_pulse,
  output logic [31:0] crc_errors,
  output logic [31:0] retrains,
  output logic [31:0] frames_received,
  output logic        malformed_pulse,
  output logic [2:0]  training_state
);

  // resets
  logic rx_sclk;
  logic rx_reset;
  logic rx_monitor_reset;
  logic rx_hold;
  logic divider_hold;
  logic tx_reset;
  logic epoch_reset;

  reset_sync rx_reset_sync (
    .clock       (rx_sclk),
    .async_reset (por_reset | rx_hold),
    .reset       (rx_reset)
  );

  reset_sync rx_monitor_reset_sync (
    .clock       (rx_sclk),
    .async_reset (por_reset),
    .reset       (rx_monitor_reset)
  );

  // the side's transmit reset also follows its PLL lock
  reset_sync tx_reset_sync (
    .clock       (tx_sclk),
    .async_reset (por_reset | tx_side_reset),
    .reset       (tx_reset)
  );

  logic tx_in_reset;

  bit_sync tx_reset_seen_sync (
    .clock    (clock),
    .data_in  (tx_reset),
    .data_out (tx_in_reset)
  );

  reset_sync epoch_reset_sync (
    .clock       (clock),
    .async_reset (por_reset),
    .reset       (epoch_reset)
  );

  // receive side, rx_sclk
  logic [3:0][3:0] lane_bits;
  logic [3:0]      delay_load_n;
  logic [3:0]      delay_move;
  logic [3:0]      delay_direction;
  logic            aligned;
  logic            scan_failed;
  logic            pattern_b_seen;
  logic [15:0]     rx_word;
  logic            monitor_enable_rx;
  logic            fifo_write;
  logic [32:0]     fifo_write_data;
  logic            fifo_commit;
  logic            fifo_rewind;
  logic            fifo_room;
  logic [15:0]     bad_frames_gray;
  logic            frame_fault;
  logic [2:0]      clock_divider;

  // CLKDIVF is reset at the start of every retrain so that rx_sclk restarts
  // in a known phase, and the receive logic stays in reset until the clock
  // has been seen running.
  receive_phy receiver (
    .rx_clock_p      (rx_clock_p),
    .rx_lane_p       (rx_lane_p),
    .divider_reset   (divider_hold),
    .reset           (rx_reset),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .rx_sclk         (rx_sclk),
    .lane_bits       (lane_bits)
  );

  lane_aligner aligner (
    .clock           (rx_sclk),
    .reset           (rx_reset),
    .lane_bits       (lane_bits),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .aligned         (aligned),
    .failed          (scan_failed),
    .pattern_b_seen  (pattern_b_seen),
    .word            (rx_word)
  );

  frame_receiver framer (
    .clock           (rx_sclk),
    .reset           (rx_reset),
    .aligned         (aligned),
    .word            (rx_word),
    .monitor_enable  (monitor_enable_rx),
    .fifo_write      (fifo_write),
    .fifo_data       (fifo_write_data),
    .fifo_commit     (fifo_commit),
    .fifo_rewind     (fifo_rewind),
    .fifo_room       (fifo_room),
    .bad_frames_gray (bad_frames_gray),
    .fault           (frame_fault)
  );

  always_ff @(posedge rx_sclk) begin
    if (rx_monitor_reset) clock_divider <= '0;
    else clock_divider <= clock_divider + 3'd1;
  end

  // receive to core
  logic        fifo_read_valid;
  logic [32:0] fifo_read_data;
  logic        rx_toggle;
  logic        rx_aligned;
  logic        rx_failed;
  logic        rx_pattern_b;
  logic        rx_fault;
  logic [15:0] rx_bad_frames_gray;
  logic [15:0] rx_bad_frames;
  logic        monitor_enable;

  commit_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (COMMIT_FIFO_DEPTH_LOG2),
    .ROOM       (FRAME_ENTRIES)
  ) frames (
    .write_clock (rx_sclk),
    .write_reset (rx_reset),
    .write_valid (fifo_write),
    .write_data  (fifo_write_data),
    .commit      (fifo_commit),
    .rewind      (fifo_rewind),
    .write_room  (fifo_room),
    .read_clock  (clock),
    .read_reset  (reset),
    .read_valid  (fifo_read_valid),
    .read_data   (fifo_read_data),
    .read_ready  (1'b1)
  );

  bit_sync #(.WIDTH(5)) receive_status_sync (
    .clock    (clock),
    .data_in  ({clock_divider[2], aligned, scan_failed, pattern_b_seen, frame_fault}),
    .data_out ({rx_toggle, rx_aligned, rx_failed, rx_pattern_b, rx_fault})
  );

  bit_sync #(.WIDTH(16)) bad_frames_count_sync (
    .clock    (clock),
    .data_in  (bad_frames_gray),
    .data_out (rx_bad_frames_gray)
  );

  function automatic logic [15:0] binary_of(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int position = 14; position >= 0; position--) binary[position] = binary[position+1] ^ gray[position];
    return binary;
  endfunction

  assign rx_bad_frames = binary_of(rx_bad_frames_gray);

  bit_sync monitor_enable_sync (
    .clock    (rx_sclk),
    .data_in  (monitor_enable),
    .data_out (monitor_enable_rx)
  );

  // core side
  send_mode_t  mode;
  epoch_t      frame_epoch;
  send_mode_t  mode_sent_core;
  epoch_t      epoch_sent_core;
  logic        data_frame;
  logic [15:0] returned_credit;
  logic        ready_ack;
  logic [15:0] ack_credit;
  logic        expect_ack;
  epoch_t      ready_epoch;
  logic        request_fifo_valid;
  logic [32:0] request_fifo_data;
  logic        request_fifo_ready;

  frame_parser parser (
    .clock            (clock),
    .reset            (reset),
    .fifo_valid       (fifo_read_valid),
    .fifo_data        (fifo_read_data),
    .link_up          (link_up),
    .table_ready      (table_ready),
    .epoch            (epoch),
    .expect_ack       (expect_ack),
    .ready_epoch      (ready_epoch),
    .completion_data  (completion_data),
    .completion_valid (completion_valid),
    .completion_first (completion_first),
    .completion_last  (completion_last),
    .data_frame       (data_frame),
    .returned_credit  (returned_credit),
    .ready_ack        (ready_ack),
    .ack_credit       (ack_credit),
    .malformed_pulse  (malformed_pulse)
  );

  link_control control (
    .clock           (clock),
    .reset           (reset),
    .epoch_reset     (epoch_reset),
    .enable          (enable),
    .retrain_request (retrain_request),
    .tx_in_reset     (tx_in_reset),
    .rx_toggle       (rx_toggle),
    .rx_aligned      (rx_aligned),
    .rx_failed       (rx_failed),
    .rx_pattern_b    (rx_pattern_b),
    .rx_fault        (rx_fault),
    .rx_bad_frames   (rx_bad_frames),
    .mode_sent       (mode_sent_core),
    .epoch_sent      (epoch_sent_core),
    .data_frame      (data_frame),
    .returned_credit (returned_credit),
    .ready_ack       (ready_ack),
    .ack_credit      (ack_credit),
    .request_data    (request_data),
    .request_valid   (request_valid),
    .request_last    (request_last),
    .request_ready   (request_ready),
    .fifo_valid      (request_fifo_valid),
    .fifo_data       (request_fifo_data),
    .fifo_ready      (request_fifo_ready),
    .divider_hold    (divider_hold),
    .rx_hold         (rx_hold),
    .monitor_enable  (monitor_enable),
    .mode            (mode),
    .frame_epoch     (frame_epoch),
    .expect_ack      (expect_ack),
    .ready_epoch     (ready_epoch),
    .link_up         (link_up),
    .epoch           (epoch),
    .link_down_pulse (link_down_pulse),
    .crc_errors      (crc_errors),
    .retrains        (retrains),
    .frames_received (frames_received),
    .training_state  (training_state)
  );

  // core to transmit and back
  send_mode_t  mode_tx;
  epoch_t      frame_epoch_tx;
  send_mode_t  mode_sent;
  epoch_t      epoch_sent;
  logic        tx_request_valid;
  logic [32:0] tx_request_data;
  logic        tx_request_ready;

  value_sync #(.WIDTH(2 + EPOCH_BITS)) mode_sync (
    .source_clock      (clock),
    .source_reset      (reset),
    .source_value      ({mode, frame_epoch}),
    .destination_clock (tx_sclk),
    .destination_reset (tx_reset),
    .destination_value ({mode_tx, frame_epoch_tx})
  );

  value_sync #(.WIDTH(2 + EPOCH_BITS)) mode_sent_sync (
    .source_clock      (tx_sclk),
    .source_reset      (tx_reset),
    .source_value      ({mode_sent, epoch_sent}),
    .destination_clock (clock),
    .destination_reset (reset),
    .destination_value ({mode_sent_core, epoch_sent_core})
  );

  async_fifo #(
    .WIDTH      (33),
    .DEPTH_LOG2 (REQUEST_FIFO_DEPTH_LOG2)
  ) requests (
    .write_clock (clock),
    .write_reset (reset),
    .write_valid (request_fifo_valid),
    .write_data  (request_fifo_data),
    .write_ready (request_fifo_ready),
    .read_clock  (tx_sclk),
    .read_reset  (tx_reset),
    .read_valid  (tx_request_valid),
    .read_data   (tx_request_data),
    .read_ready  (tx_request_ready)
  );

  // transmit side, tx_sclk
  logic [15:0] tx_word;

  frame_transmitter transmitter (
    .clock         (tx_sclk),
    .reset         (tx_reset),
    .mode          (mode_tx),
    .frame_epoch   (frame_epoch_tx),
    .request_valid (tx_request_valid),
    .request_data  (tx_request_data),
    .request_ready (tx_request_ready),
    .word          (tx_word),
    .mode_sent     (mode_sent),
    .epoch_sent    (epoch_sent)
  );

  transmit_phy sender (
    .tx_eclk_source (tx_eclk_source),
    .tx_sclk        (tx_sclk),
    .reset          (tx_reset),
    .word           (tx_word),
    .tx_clock_p     (tx_clock_p),
    .tx_lane_p      (tx_lane_p)
  );

endmodule
