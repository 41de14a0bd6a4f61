`timescale 1ps/1ps

module soc_port_model
  import serenje_pkg::*;
  import tb_pkg::*;
  import soc_pkg::*;
#(
  parameter int PORT = 0,
  parameter int SAMPLE_DELAY_PS = 1250
) (
  output logic       tx_clock_p,
  output logic [3:0] tx_lane_p,
  input  logic       rx_clock_p,
  input  logic [3:0] rx_lane_p,
  output logic       link_up
);

  soc_config    configuration;
  link_observer observer;
  soc_engine    engine;
  bit           started;

  // transmit clock and lanes
  real    edge_time;
  real    half_period;
  real    group_offset[5];
  logic   [4:0] group_mask[5];
  int     group_count;
  longint word_count;

  function automatic void plan_groups();
    int offsets[5];
    group_count = 0;
    offsets[0] = 0;
    for (int k = 0; k < 4; k++) begin
      int skew = configuration.lane_skew_ps[k];
      if (skew < 0 || real'(skew) >= half_period / 2.0) begin
        $display("soc %0d: lane %0d skew %0d ps out of range, using 0", PORT, k, skew);
        skew = 0;
      end
      offsets[k + 1] = skew;
    end

    // one timed step per distinct offset
    for (int i = 0; i < 5; i++) begin
      int found = -1;
      for (int g = 0; g < group_count; g++)
        if (group_offset[g] == real'(offsets[i])) found = g;
      if (found < 0) begin
        found = group_count++;
        group_offset[found] = real'(offsets[i]);
        group_mask[found] = '0;
      end
      group_mask[found][i] = 1'b1;
    end
    for (int i = 1; i < group_count; i++)
      for (int j = i; j > 0 && group_offset[j] < group_offset[j - 1]; j--) begin
        real offset = group_offset[j];
        logic [4:0] mask = group_mask[j];
        group_offset[j] = group_offset[j - 1];
        group_mask[j] = group_mask[j - 1];
        group_offset[j - 1] = offset;
        group_mask[j - 1] = mask;
      end
  endfunction

  function automatic real drifted_half_period(real now);
    real wander = $sin(2.0 * 3.14159265358979 * now / (configuration.drift_wander_ns * 1000.0) +
                       configuration.drift_phase);
    return configuration.clock_period_ps / 2.0 * (1.0 + configuration.drift_ppm * 1.0e-6 * wander);
  endfunction

  initial begin
    tx_clock_p = 1'b0;
    tx_lane_p = '0;
    link_up = 1'b0;

    // the bench sets its handles at time 0
    #1;
    if (configuration == null) configuration = new;
    engine = new(PORT, configuration, observer);
    aligner = engine.aligner;
    started = 1;
    edge_time = $realtime;

    forever begin
      logic [15:0] word;
      if ((word_count & 63) == 0) begin
        half_period = drifted_half_period(edge_time);
        plan_groups();
      end
      word_count++;

      // stopped clock, fabric still served
      if (engine.clock_stopped(longint'(edge_time))) begin
        edge_time += 4.0 * half_period;
        #(longint'(edge_time) - $time);
        engine.service(longint'(edge_time));
        link_up = engine.link_up;
        continue;
      end

      engine.last_receive_edge = last_sample;
      word = engine.transmit_word(longint'(edge_time));
      link_up = engine.link_up;
      for (int b = 0; b < 4; b++) begin
        automatic logic [4:0] level = {word[15 - b], word[11 - b], word[7 - b], word[3 - b], ~b[0]};
        if (configuration.stuck_lane inside {[0:3]}) level[configuration.stuck_lane + 1] = 1'b0;
        for (int g = 0; g < group_count; g++) begin
          automatic longint delay = longint'(edge_time + group_offset[g]) - longint'($time);

          // a skewed group whose lanes keep their level needs no timed step
          if (!group_mask[g][0] && ((tx_lane_p ^ level[4:1]) & group_mask[g][4:1]) == '0) continue;
          if (delay > 0) #(delay);
          if (group_mask[g][0]) begin
            tx_clock_p = level[0];
            engine.last_clock_edge = $time;
          end
          tx_lane_p = (tx_lane_p & ~group_mask[g][4:1]) | (level[4:1] & group_mask[g][4:1]);
        end
        edge_time += half_period;
      end
    end
  end

  // sample at the bit centre
  logic           sample_clock;
  pattern_aligner aligner;
  longint         last_sample;
  assign #(SAMPLE_DELAY_PS) sample_clock = rx_clock_p;

  always @(sample_clock) begin
    last_sample = $time;
    if (started && aligner.push(rx_lane_p)) engine.receive_word(aligner.word, longint'($time));
  end

  // directed tests
  task automatic wait_started();
    wait (started);
  endtask

  task automatic fault_next(fault_t fault, int count = 1);
    wait_started();
    engine.arm(fault, count);
  endtask

  task automatic fault_on_tag(tag_t tag, fault_t fault, int detail = 0);
    wait_started();
    engine.fault_on_tag(tag, fault, detail);
  endtask

  task automatic hold_tag(tag_t tag, int lateness_ns);
    fault_on_tag(tag, FAULT_LATE, lateness_ns);
  endtask

  task automatic duplicate_tag(tag_t tag, int delay_ns);
    fault_on_tag(tag, FAULT_DUPLICATE, delay_ns);
  endtask

  task automatic drop_tag(tag_t tag);
    fault_on_tag(tag, FAULT_DROP);
  endtask

  task automatic stop_clock(int duration_ns);
    wait_started();
    engine.stop_clock(longint'($time), duration_ns);
  endtask

  // a planned loss lets random faults keep clear of the retrain that follows
  task automatic plan_clock_loss(int after_ns, int duration_ns);
    wait_started();
    engine.plan_clock_loss(longint'($time) + longint'(after_ns) * NANOSECOND, duration_ns);
  endtask

  task automatic hold_fabric(bit hold);
    wait_started();
    engine.fabric_hold = hold;
  endtask

  task automatic hold_completions(bit hold);
    wait_started();
    if (hold) engine.completion_hold = 1;
    else engine.release_completions(longint'($time));
  endtask

  task automatic wait_link_up();
    wait_started();
    wait (link_up);
  endtask

  function automatic void report();
    if (started) engine.report();
  endfunction

endmodule
