module histogram_bins
  import serenje_pkg::*;
(
  input  logic               clock,
  // verilator lint_off UNUSEDSIGNAL
  // clear on read is decided with the row write
  input  histogram_control_t histogram_control,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]        histogram_offset,

  // capture stage
  input  logic [31:0]        capture_value,
  input  logic [4:0]         capture_entry,
  input  logic [3:0][35:0]   ram_q,
  input  logic [1:0]         capture_lane,
  input  logic               capture_valid,
  input  logic               capture_blocked,
  input  logic               capture_hit,
  input  logic               last_fresh,
  input  logic [1:0]         last_lane,
  output logic [8:0]         bin_taken,
  output logic               counted,

  // update stage
  input  logic               update_hit,
  input  logic [1:0]         update_lane,
  input  logic               update_read,
  (* keep *) output logic [31:0] current_bin,
  (* keep *) output logic [31:0] bin_value
);

  // bin and filter
  logic [32:0] distance;
  logic [8:0]  scaled;
  logic        beyond;

  assign distance = {1'b0, capture_value} - {1'b0, histogram_offset};
  assign scaled   = 9'(distance[31:0] >> histogram_control.width);
  assign beyond   = &scaled[8:1] || |(distance[31:0] & (32'hFFFF_FE00 << histogram_control.width));

  always_comb begin
    if (distance[32])
      bin_taken = 9'd0;
    else if (beyond)
      bin_taken = 9'd511;
    else
      bin_taken = scaled + 9'd1;
    counted = histogram_control.enable
           && (!histogram_control.match_direction || op_t'(capture_entry[0]) == histogram_control.direction)
           && (!histogram_control.match_id || capture_entry[4:1] == histogram_control.id);
  end

  // bin word at capture
  logic [32:0] lane_word;
  logic [31:0] stored_bin;
  logic [31:0] last_bin;
  logic        update_lane_hit;

  assign lane_word = ram_q[capture_lane][32:0];

  always_ff @(posedge clock) begin
    if (capture_blocked)
      stored_bin <= '0;
    else if (capture_hit && last_lane == capture_lane)
      stored_bin <= last_bin;
    else if (capture_valid && lane_word[32] && !(capture_hit && last_fresh))
      stored_bin <= lane_word[31:0];
    else
      stored_bin <= '0;
    update_lane_hit <= capture_lane == update_lane;
  end

  // saturating increment, and a clear on read writes 0 in the same operation
  always_comb begin
    current_bin = (update_hit && update_lane_hit) ? last_bin : stored_bin;
    bin_value   = current_bin + 32'(current_bin != 32'hFFFF_FFFF);
    if (update_read)
      bin_value = '0;
  end

  always_ff @(posedge clock) begin
    last_bin <= bin_value;
  end

endmodule
