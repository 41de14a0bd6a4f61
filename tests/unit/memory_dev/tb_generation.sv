module tb_generation #(
  parameter int FORWARD_PHASE_PS = 4000,
  parameter int INIT_CYCLES      = 26_667
);

  localparam int CLIENTS = 6;
  localparam int CLIENT  = 1;

  logic mem_clock = 0;
  logic mem_forward_clock = 0;
  logic reset = 1;

  always #3.75ns mem_clock = ~mem_clock;
  initial begin
    #(FORWARD_PHASE_PS * 1ps);
    forever #3.75ns mem_forward_clock = ~mem_forward_clock;
  end

  // controller
  logic                     offer_valid = 0;
  logic [23:0]              offer_address = '0;
  logic                     offer_take;
  logic [CLIENTS-1:0]       client_reset = '0;
  logic [CLIENTS-1:0]       write_data_pop;
  logic [CLIENTS-1:0]       response_valid;
  logic                     response_has_data;
  logic                     response_last;
  logic [31:0]              response_data;
  logic [CLIENTS-1:0]       word_issued;
  logic                     stream_primed;
  logic [31:0]              stream_data;
  logic                     initialised;
  logic                     calibration_failed;
  logic [4:0]               return_latency;

  logic        sdram_cke;
  logic        sdram_cs_n;
  logic        sdram_ras_n;
  logic        sdram_cas_n;
  logic        sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_address;
  logic        sdram_dqm;
  logic [31:0] sdram_dq_out;
  logic        sdram_dq_output_enable;
  logic [31:0] model_dq;
  logic        model_drive;
  logic [31:0] bus;
  logic [31:0] keeper = '0;

  sdram_controller #(
    .CLIENTS     (CLIENTS),
    .INIT_CYCLES (INIT_CYCLES)
  ) controller (
    .clock                  (mem_clock),
    .reset                  (reset),
    .offer_valid            (offer_valid),
    .offer_client           (3'(CLIENT)),
    .offer_write            (1'b0),
    .offer_address          (offer_address),
    .offer_length           (4'd0),
    .offer_take             (offer_take),
    .write_data_valid       ('0),
    .write_data             ('0),
    .write_data_pop         (write_data_pop),
    .client_reset           (client_reset),
    .response_valid         (response_valid),
    .response_has_data      (response_has_data),
    .response_last          (response_last),
    .response_data          (response_data),
    .word_issued            (word_issued),
    .stream_primed          (stream_primed),
    .stream_data            (stream_data),
    .initialised            (initialised),
    .calibration_failed     (calibration_failed),
    .return_latency         (return_latency),
    .sdram_cke              (sdram_cke),
    .sdram_cs_n             (sdram_cs_n),
    .sdram_ras_n            (sdram_ras_n),
    .sdram_cas_n            (sdram_cas_n),
    .sdram_we_n             (sdram_we_n),
    .sdram_ba               (sdram_ba),
    .sdram_address          (sdram_address),
    .sdram_dqm              (sdram_dqm),
    .sdram_dq_out           (sdram_dq_out),
    .sdram_dq_output_enable (sdram_dq_output_enable)
  );

  sdram_capture capture (
    .mem_clock     (mem_clock),
    .mem_reset     (reset),
    .sdram_dq_in   (bus),
    .stream_primed (stream_primed),
    .stream_data   (stream_data)
  );

  // device on the controller's outputs, clocked half a cycle later as at the pins

  always_comb begin
    if (model_drive) bus = model_dq;
    else if (sdram_dq_output_enable) bus = sdram_dq_out;
    else bus = keeper;
  end
  always @(posedge mem_forward_clock) begin
    if (model_drive || sdram_dq_output_enable) keeper <= bus;
  end

  dev_sdram memory (
    .clock    (!mem_clock),
    .cke      (sdram_cke),
    .cs_n     (sdram_cs_n),
    .ras_n    (sdram_ras_n),
    .cas_n    (sdram_cas_n),
    .we_n     (sdram_we_n),
    .ba       (sdram_ba),
    .address  (sdram_address),
    .dqm      (sdram_dqm),
    .dq_in    (bus),
    .dq_out   (model_dq),
    .dq_drive (model_drive)
  );

  // counts
  int responses = 0;
  int generation_drops = 0;
  int reset_drops = 0;

  always @(posedge mem_clock) begin
    if (response_valid[CLIENT]) responses++;
    if (controller.returning.valid && controller.returning.client == 3'(CLIENT) && initialised) begin
      if (client_reset[CLIENT]) reset_drops++;
      else if (controller.returning.generation != controller.client_generation[CLIENT]) generation_drops++;
    end
  end

  int failures = 0;

  task automatic read_word(logic [23:0] address);
    @(negedge mem_clock);
    offer_valid   = 1;
    offer_address = address;
    do @(posedge mem_clock); while (!offer_take);
    @(negedge mem_clock);
    offer_valid = 0;
  endtask

  task automatic expect_counts(string label, int want_responses, int want_generation, int want_reset);
    repeat (40) @(posedge mem_clock);
    $display("%t %s: %0d responses, %0d dropped by generation, %0d dropped in reset", $realtime, label,
             responses, generation_drops, reset_drops);
    if (responses != want_responses || generation_drops != want_generation || reset_drops != want_reset) begin
      failures++;
      $display("FAIL %s: expected %0d responses, %0d dropped by generation, %0d dropped in reset", label,
               want_responses, want_generation, want_reset);
    end
    responses = 0;
    generation_drops = 0;
    reset_drops = 0;
  endtask

  initial begin
    int latency;

    memory.storage[24'h00_0010] = 32'h1234_5678;
    repeat (4) @(posedge mem_clock);
    reset = 0;

    fork
      begin
        #1ms;
        $display("FAIL memory never initialised");
        $finish;
      end
    join_none
    wait (initialised || calibration_failed);
    disable fork;
    if (calibration_failed) begin
      $display("FAIL calibration failed");
      $finish;
    end
    latency = int'(return_latency) + 2;
    $display("%t initialised, return latency %0d, %0d cycles from issue to response", $realtime, return_latency,
             latency);

    // plain read
    read_word(24'h00_0010);
    expect_counts("plain read", 1, 0, 0);

    // a pulse that ends before the word returns
    // a port's link reset lasts at least 16 cycles, longer than the read latency, so in the whole unit
    // the reset term drops such words first. here only the generation check can drop it.
    read_word(24'h00_0010);
    wait (word_issued[CLIENT]);
    @(negedge mem_clock);
    client_reset[CLIENT] = 1;
    repeat (2) @(negedge mem_clock);
    client_reset[CLIENT] = 0;
    if (latency <= 3) begin
      failures++;
      $display("FAIL the read latency of %0d cycles is not longer than the reset", latency);
    end
    expect_counts("reset shorter than the read latency", 0, 1, 0);

    // a reset that covers the return, where the reset term drops the word
    read_word(24'h00_0010);
    wait (word_issued[CLIENT]);
    @(negedge mem_clock);
    client_reset[CLIENT] = 1;
    repeat (latency + 8) @(negedge mem_clock);
    client_reset[CLIENT] = 0;
    expect_counts("reset longer than the read latency", 0, 0, 1);

    // the next read after the reset returns
    read_word(24'h00_0010);
    expect_counts("read after the reset", 1, 0, 0);

    if (memory.errors != 0) failures++;
    if (failures == 0) $display("PASS");
    else $display("FAIL (%0d)", failures);
    $finish;
  end

endmodule
