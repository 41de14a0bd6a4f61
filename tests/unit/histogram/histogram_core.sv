module histogram_core
  import serenje_pkg::*;
(
  input  logic               clock,
  input  histogram_control_t histogram_control,
  input  logic [31:0]        histogram_offset,

  input  logic [31:0]        capture_value,
  input  logic [4:0]         capture_entry,
  input  logic [3:0][31:0]   lane_words,
  input  logic [1:0]         capture_lane,
  input  logic               capture_hit,
  input  logic [1:0]         last_lane,
  output logic [8:0]         bin_taken,
  output logic               counted,

  input  logic               update_hit,
  input  logic [1:0]         update_lane,
  input  logic               update_read,
  output logic [31:0]        current_bin,
  output logic [31:0]        bin_value
);

  // Every bin reads as written since the last clear, so the valid bits and their gating of the stored
  // bin are left out and only the bin path itself is placed.
  logic [3:0][35:0] ram_q;

  for (genvar lane = 0; lane < 4; lane++) begin : lanes
    assign ram_q[lane] = {4'b0001, lane_words[lane]};
  end

  histogram_bins bin_path (
    .clock             (clock),
    .histogram_control (histogram_control),
    .histogram_offset  (histogram_offset),
    .capture_value     (capture_value),
    .capture_entry     (capture_entry),
    .ram_q             (ram_q),
    .capture_lane      (capture_lane),
    .capture_valid     (1'b1),
    .capture_blocked   (1'b0),
    .capture_hit       (capture_hit),
    .last_fresh        (1'b0),
    .last_lane         (last_lane),
    .bin_taken         (bin_taken),
    .counted           (counted),
    .update_hit        (update_hit),
    .update_lane       (update_lane),
    .update_read       (update_read),
    .current_bin       (current_bin),
    .bin_value         (bin_value)
  );

endmodule
