module sdram_controller #(
  parameter int CLIENTS          = 6,
  parameter int INIT_CYCLES      = 26_667,
  parameter int REFRESH_INTERVAL = 1_000,
  parameter int INIT_REFRESHES   = 8
) (
  input  logic                     clock,
  input  logic                     reset,

  input  logic                     offer_valid,
  input  logic [2:0]               offer_client,
  input  logic                     offer_write,
  input  logic [23:0]              offer_address,
  input  logic [3:0]               offer_length,
  output logic                     offer_take,

  input  logic [CLIENTS-1:0]       write_data_valid,
  input  logic [CLIENTS-1:0][31:0] write_data,
  output logic [CLIENTS-1:0]       write_data_pop,

  input  logic [CLIENTS-1:0]       client_reset,

  output logic [CLIENTS-1:0]       response_valid,
  output logic                     response_has_data,
  output logic                     response_last,
  output logic [31:0]              response_data,

  output logic [CLIENTS-1:0]       word_issued,

  input  logic                     stream_primed,
  input  logic [31:0]              stream_data,

  output logic                     initialised,
  output logic                     calibration_failed,
  output logic [4:0]               return_latency,

  output logic                     sdram_cke,
  output logic                     sdram_cs_n,
  output logic                     sdram_ras_n,
  output logic                     sdram_cas_n,
  output logic                     sdram_we_n,
  output logic [1:0]               sdram_ba,
  output logic [12:0]              sdram_address,
  output logic                     sdram_dqm,
  output logic [31:0]              sdram_dq_out,
  output logic                     sdram_dq_output_enable
);

  // timing in mem cycles of 7.5 ns
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RAS = 6;
  localparam int T_RC  = 9;
  localparam int T_RRD = 2;
  localparam int T_RFC = 10;
  localparam int T_MRD = 2;
  localparam int T_WR  = 3;
  localparam int READ_TO_WRITE = 5;

  // burst length 1, sequential, CAS latency 3
  localparam logic [12:0] MODE_WORD = 13'h030;

  localparam int WINDOW = 32;
  localparam logic [31:0] CALIBRATION_PATTERN = 32'hA55A_3CC3;

  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVATE  = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // state bits, one flop each
  typedef enum int {
    POWER_UP,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    CAL_ACTIVATE,
    CAL_SAVE_READ,
    CAL_SAVE_WINDOW,
    CAL_WRITE,
    CAL_GUARD,
    CAL_DRAIN,
    CAL_CHECK_READ,
    CAL_CHECK_WINDOW,
    CAL_RESTORE,
    CAL_CLOSE,
    CAL_SETTLE,
    CAL_FAILED,
    RUN
  } state_bit_t;

  localparam int STATES = RUN + 1;

  typedef struct packed {
    logic       valid;
    logic [2:0] client;
    logic       generation;
    logic       has_data;
    logic       last;
  } marker_t;

  // the state is one-hot, so each state test is a single flop. it starts in
  // POWER_UP, its reset state and the flops' power-up value, so that nothing
  // derived from it is unknown before the first reset edge
  /* verilator lint_off PROCASSINIT */
  logic [STATES-1:0] state = STATES'(1) << POWER_UP;
  /* verilator lint_on PROCASSINIT */
  logic [14:0] wait_count;
  logic        wait_ending;
  logic        wait_past_write;
  logic        wait_refresh_room;
  logic [5:0]  step_count;
  logic        waited;
  logic [3:0]  refresh_steps;
  logic [4:0]  window_index;
  logic        pattern_found;

  // current command
  logic        active;
  logic [2:0]  client;
  logic        write;
  logic [23:0] address;
  logic [3:0]  remaining;

  // bank state
  logic [3:0]       bank_open;
  logic [3:0][12:0] bank_row;
  logic [3:0][1:0]  wait_rcd;
  logic [3:0][2:0]  wait_ras;
  logic [3:0][1:0]  wait_rp;
  logic [3:0][3:0]  wait_rc;
  logic [3:0][1:0]  wait_wr;
  logic [3:0]       wait_act;
  logic [2:0]       wait_read_to_write;
  logic [3:0]       rcd_ok;
  logic [3:0]       ras_ok;
  logic [3:0]       rp_ok;
  logic [3:0]       rc_ok;
  logic [3:0]       wr_ok;
  logic [3:0]       rcd_ready;
  logic [3:0]       ras_ready;
  logic [3:0]       rp_ready;
  logic [3:0]       rc_ready;
  logic [3:0]       wr_ready;
  logic             act_ok;
  logic             read_to_write_ok;
  logic             current_rcd_ok;
  logic             current_ras_ok;
  logic             current_rp_ok;
  logic             current_rc_ok;
  logic             current_wr_ok;

  // timer loads
  logic [3:0]       load_activate;
  logic [3:0]       load_precharge;
  logic [3:0]       load_write;
  logic             write_issued;
  logic [1:0]       write_bank;
  logic             load_read;
  logic             load_refresh;

  // write words of the current command
  logic [3:0][31:0] staged;
  logic [1:0]       staged_head;
  logic [1:0]       staged_tail;
  logic [2:0]       staged_count;
  logic [4:0]       fetch_left;
  logic             staging_pop;

  logic [10:0] refresh_timer;
  logic        refresh_tick;
  logic        refresh_due;
  logic        banks_closed;

  // the device keeps its mode register through a memory reset, so this flag
  // is cleared by configuration alone
  /* verilator lint_off PROCASSINIT */
  logic        mode_loaded = 1'b0;
  /* verilator lint_on PROCASSINIT */

  // calibration store
  logic [31:0] saved_words [WINDOW];
  logic [31:0] restore_word;

  // a failed calibration has no latency of its own, so word 0 is written
  // back from the sample at the last latency that passed. like the mode
  // flag it is kept through a memory reset.
  /* verilator lint_off PROCASSINIT */
  logic [4:0]  restore_latency = 5'd0;
  /* verilator lint_on PROCASSINIT */
  logic        pattern_seen;
  logic [4:0]  previous_index;

  marker_t              issued_marker;

  // output registers
  logic                 running;
  logic [3:0]           run_command;
  logic [1:0]           run_ba;
  logic [12:0]          run_address;
  logic [31:0]          run_dq;
  logic                 run_dq_enable;
  logic [3:0]           init_command;
  logic [12:0]          init_address;
  logic [31:0]          init_dq;
  logic                 init_dq_enable;
  logic [CLIENTS-1:0]   client_generation;

  // address fields
  logic [1:0]  bank;
  logic [12:0] row;
  logic [8:0]  column;
  assign bank   = {address[23], address[9]};
  assign row    = address[22:10];
  assign column = address[8:0];

  // decision for the current command
  logic [3:0] row_same;
  logic [3:0] offer_same;
  logic took_offer;
  logic activated;
  logic row_step;
  logic step_settling;
  logic row_hit;
  logic bank_busy;
  logic bank_closed;
  logic flags_fresh;
  logic armed;
  logic current_reset;
  logic data_ready;
  logic issue_access;
  logic issue_precharge;
  logic issue_activate;
  logic finishing;
  logic aborting;
  logic all_idle_for_precharge;
  logic all_ready_for_refresh;

  assign data_ready = !write || (read_to_write_ok && staged_count != '0);
  assign aborting   = active && flags_fresh && current_reset;

  // an access to a client link that has just gone into reset may still be
  // issued, which is harmless because its markers and data are dropped.
  assign issue_access    = armed && row_hit && current_rcd_ok && data_ready;
  assign issue_precharge = armed && bank_busy && current_ras_ok && current_wr_ok;
  assign issue_activate  = armed && bank_closed && current_rp_ok && current_rc_ok && act_ok;

  assign row_step = issue_access && column == 9'h1FF;

  // row compare of each bank
  // the rows of every bank are compared a cycle ahead of the row flags, both
  // with the current and with the offered address. after a new command the
  // flags take the offered compare, and after an activate its bank is known
  // to match. the rows do not change in either cycle. only a step into the
  // next row leaves the compare stale, and then the flags wait one more cycle.
  always_ff @(posedge clock) begin
    for (int b = 0; b < 4; b++) begin
      row_same[b]   <= bank_row[b] == row;
      offer_same[b] <= bank_row[b] == offer_address[22:10];
    end
    took_offer <= offer_take;
    activated  <= issue_activate;
  end

  // a copy of state[RUN] for the running datapath, which keeps the wide
  // fanout of the sequencing branch off the paths that test for it
  /* verilator lint_off PROCASSINIT */
  logic in_run = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    if (state[CAL_SETTLE] && waited && pattern_found) in_run <= 1'b1;
    if (reset) in_run <= 1'b0;
  end

  // the row state of the current address is kept in registers. it is
  // recomputed, at the cost of one idle cycle, after a new command, an
  // activate or precharge, and at the cost of two after a step into the next row.
  always_ff @(posedge clock) begin
    logic same;
    same = activated || (took_offer ? offer_same[bank] : row_same[bank]);
    if (!flags_fresh) begin
      row_hit     <= bank_open[bank] && same;
      bank_busy   <= bank_open[bank] && !same;
      bank_closed <= !bank_open[bank];
    end
    current_reset <= client_reset[client];
    step_settling <= row_step;
    flags_fresh   <= 1'b1;
    if (row_step || step_settling) flags_fresh <= 1'b0;
    if (issue_precharge || issue_activate || offer_take) flags_fresh <= 1'b0;
    if (reset) flags_fresh <= 1'b0;

    armed <= in_run && active;
    if (row_step || step_settling) armed <= 1'b0;
    if (issue_precharge || issue_activate || offer_take || finishing || aborting) armed <= 1'b0;
    if (reset) begin
      armed         <= 1'b0;
      step_settling <= 1'b0;
    end
  end
  assign finishing       = issue_access && remaining == '0;

  // a new command is taken only once the last one has left, which keeps the
  // issue decision off the command load path at the cost of one cycle.
  assign offer_take = in_run && offer_valid && !refresh_due && !active;

  assign all_idle_for_precharge = &ras_ok && &wr_ok && !write_issued;
  assign all_ready_for_refresh  = &rp_ok && &rc_ok && act_ok && bank_open == '0;

  // refresh between commands
  logic refresh_now;
  logic precharge_all;
  logic refresh_command;

  assign refresh_now     = in_run && !active && refresh_due;
  assign precharge_all   = refresh_now && bank_open != '0 && all_idle_for_precharge;
  assign refresh_command = refresh_now && all_ready_for_refresh;

  always_comb begin
    load_activate  = '0;
    load_precharge = '0;
    load_write     = '0;
    load_read      = issue_access && !write;
    load_refresh   = refresh_command;
    if (issue_activate) load_activate[bank] = 1'b1;
    if (issue_precharge) load_precharge[bank] = 1'b1;
    if (write_issued) load_write[write_bank] = 1'b1;
    if (precharge_all) load_precharge = '1;
  end

  // each timer has a ready flag that is set as the count reaches zero, and
  // the flags of the current bank are copied a cycle ahead. a change of bank
  // always passes through an unarmed cycle, so the copy is never stale. the
  // loads of the current bank are taken from the issue terms directly, to
  // keep the bank decode off this path.
  always_ff @(posedge clock) begin
    current_rcd_ok <= !issue_activate && rcd_ready[bank];
    current_ras_ok <= !issue_activate && ras_ready[bank];
    current_rc_ok  <= !issue_activate && rc_ready[bank];
    current_rp_ok  <= !(issue_precharge || precharge_all) && rp_ready[bank];
    current_wr_ok  <= !(issue_access && write) && !(write_issued && write_bank == bank) && wr_ready[bank];
  end

  // the write recovery timer is loaded a cycle after the write, to keep it
  // off the issue decision. it is loaded one short, and the cycle in between
  // is covered by write_issued in the ready terms.
  always_ff @(posedge clock) begin
    write_issued <= issue_access && write;
    write_bank   <= bank;
    if (reset) write_issued <= 1'b0;
  end

  // each ready term is the timer's flag or a count of one, registered from
  // the timer's own next state, so the copy above meets only a bank select
  always_ff @(posedge clock) begin
    for (int b = 0; b < 4; b++) begin
      rcd_ready[b] <= load_activate[b] ? T_RCD - 1 == 1 : rcd_ok[b] || wait_rcd[b] == 2'd1 || wait_rcd[b] == 2'd2;
      ras_ready[b] <= load_activate[b] ? T_RAS - 1 == 1 : ras_ok[b] || wait_ras[b] == 3'd1 || wait_ras[b] == 3'd2;
      rc_ready[b]  <= load_activate[b] ? T_RC - 1 == 1 : rc_ok[b] || wait_rc[b] == 4'd1 || wait_rc[b] == 4'd2;
      rp_ready[b]  <= load_precharge[b] ? T_RP - 1 == 1 : rp_ok[b] || wait_rp[b] == 2'd1 || wait_rp[b] == 2'd2;
      wr_ready[b]  <= load_write[b] ? T_WR - 2 == 1 : wr_ok[b] || wait_wr[b] == 2'd1 || wait_wr[b] == 2'd2;
    end
    if (reset) begin
      rcd_ready <= '1;
      ras_ready <= '1;
      rp_ready  <= '1;
      rc_ready  <= '1;
      wr_ready  <= '1;
    end
  end

  always_ff @(posedge clock) begin
    for (int b = 0; b < 4; b++) begin
      if (load_activate[b]) begin
        wait_rcd[b] <= 2'(T_RCD - 1);
        wait_ras[b] <= 3'(T_RAS - 1);
        wait_rc[b]  <= 4'(T_RC - 1);
        rcd_ok[b]   <= 1'b0;
        ras_ok[b]   <= 1'b0;
        rc_ok[b]    <= 1'b0;
      end else begin
        if (wait_rcd[b] != '0) wait_rcd[b] <= wait_rcd[b] - 1'b1;
        if (wait_ras[b] != '0) wait_ras[b] <= wait_ras[b] - 1'b1;
        if (wait_rc[b] != '0) wait_rc[b] <= wait_rc[b] - 1'b1;
        if (wait_rcd[b] == 2'd1) rcd_ok[b] <= 1'b1;
        if (wait_ras[b] == 3'd1) ras_ok[b] <= 1'b1;
        if (wait_rc[b] == 4'd1) rc_ok[b] <= 1'b1;
      end

      if (load_precharge[b]) begin
        wait_rp[b] <= 2'(T_RP - 1);
        rp_ok[b]   <= 1'b0;
      end else begin
        if (wait_rp[b] != '0) wait_rp[b] <= wait_rp[b] - 1'b1;
        if (wait_rp[b] == 2'd1) rp_ok[b] <= 1'b1;
      end

      if (load_write[b]) begin
        wait_wr[b] <= 2'(T_WR - 2);
        wr_ok[b]   <= 1'b0;
      end else begin
        if (wait_wr[b] != '0) wait_wr[b] <= wait_wr[b] - 1'b1;
        if (wait_wr[b] == 2'd1) wr_ok[b] <= 1'b1;
      end
    end

    if (load_refresh) begin
      wait_act <= 4'(T_RFC - 1);
      act_ok   <= 1'b0;
    end else if (load_activate != '0) begin
      wait_act <= 4'(T_RRD - 1);
      act_ok   <= 1'b0;
    end else begin
      if (wait_act != '0) wait_act <= wait_act - 1'b1;
      if (wait_act == 4'd1) act_ok <= 1'b1;
    end

    if (load_read) begin
      wait_read_to_write <= 3'(READ_TO_WRITE - 1);
      read_to_write_ok   <= 1'b0;
    end else begin
      if (wait_read_to_write != '0) wait_read_to_write <= wait_read_to_write - 1'b1;
      if (wait_read_to_write == 3'd1) read_to_write_ok <= 1'b1;
    end

    if (reset) begin
      wait_rcd           <= '0;
      wait_ras           <= '0;
      wait_rp            <= '0;
      wait_rc            <= '0;
      wait_wr            <= '0;
      wait_act           <= '0;
      wait_read_to_write <= '0;
      rcd_ok             <= '1;
      ras_ok             <= '1;
      rp_ok              <= '1;
      rc_ok              <= '1;
      wr_ok              <= '1;
      act_ok             <= 1'b1;
      read_to_write_ok   <= 1'b1;
    end
  end

  // write words are staged here ahead of use, so the client queues are
  // popped from registers and never from the issue decision.
  logic               pop_allowed;
  logic [CLIENTS-1:0] client_select;

  assign write_data_pop = {CLIENTS{pop_allowed}} & client_select & write_data_valid;
  assign staging_pop    = write_data_pop != '0;

  always_ff @(posedge clock) begin
    if (staging_pop) begin
      staged[staged_tail] <= write_data[client];
      staged_tail         <= staged_tail + 1'b1;
      fetch_left          <= fetch_left - 1'b1;
    end
    if (issue_access && write) staged_head <= staged_head + 1'b1;
    staged_count <= staged_count + 3'(staging_pop) - 3'(issue_access && write);

    // the room check ignores words leaving this cycle
    pop_allowed <= active && write && (fetch_left > 5'd1 || (fetch_left == 5'd1 && !staging_pop)) &&
                   staged_count + 3'(staging_pop) <= 3'd3;

    if (offer_take || reset) begin
      client_select <= '0;
      client_select[offer_client] <= offer_take;
      pop_allowed  <= offer_take && offer_write;
      staged_head  <= '0;
      staged_tail  <= '0;
      staged_count <= '0;
      fetch_left   <= offer_take && offer_write ? 5'(offer_length) + 5'd1 : '0;
    end
  end

  // command sequencing
  always_ff @(posedge clock) begin
    logic [3:0] command;

    command = COMMAND_NOP;

    init_address <= '0;

    // the power-up wait is loaded by reset alone, which keeps the state decode
    // off the long count. every step load below is at least one and lands
    // with both counts at zero, so the flag drops with each load.
    if (wait_count != '0) wait_count <= wait_count - 1'b1;
    if (step_count != '0) step_count <= step_count - 1'b1;
    waited <= wait_ending && step_count <= 6'd1;

    // the compares with the power-up count are made on its next value and
    // registered, so the start-up decisions meet single flops
    wait_ending       <= wait_count <= 15'd2;
    wait_past_write   <= wait_count <= 15'(INIT_CYCLES - T_WR + 1);
    wait_refresh_room <= wait_count > 15'(2 * T_RFC + 1);

    // the timer's zero test is registered a cycle ahead
    refresh_tick <= refresh_timer == 11'd1;
    if (!refresh_tick) refresh_timer <= refresh_timer - 1'b1;
    else begin
      refresh_timer <= 11'(REFRESH_INTERVAL - 1);
      if (in_run) refresh_due <= 1'b1;
    end

    // after a memory reset the wait would leave the device without refresh
    // for 200 us, far past the eight refreshes it may fall behind. its
    // banks may still be open, so all are precharged first, and the usual
    // refresh goes on, stopping short of the end of the wait to keep tRFC
    // before the start-up refreshes. the precharge waits out tWR because a
    // write may have reached the pins in the cycle before the reset.
    if (state[POWER_UP]) begin
      if (waited && stream_primed) begin
        state[POWER_UP] <= 1'b0;
        state[INIT_PRECHARGE] <= 1'b1;
      end else if (mode_loaded && !banks_closed && wait_past_write) begin
        command          = COMMAND_PRECHARGE;
        init_address[10] <= 1'b1;
        banks_closed     <= 1'b1;
      end else if (mode_loaded && banks_closed && refresh_tick && wait_refresh_room) begin
        command = COMMAND_REFRESH;
      end
    end

    if (state[INIT_PRECHARGE]) begin
      command          = COMMAND_PRECHARGE;
      init_address[10] <= 1'b1;
      step_count       <= 6'(T_RP - 1);
      waited           <= 1'b0;
      refresh_steps    <= 4'(INIT_REFRESHES - 1);
      state[INIT_PRECHARGE] <= 1'b0;
      state[INIT_REFRESH] <= 1'b1;
    end

    if (state[INIT_REFRESH]) begin
      if (waited) begin
        command    = COMMAND_REFRESH;
        step_count <= 6'(T_RFC - 1);
        waited     <= 1'b0;
        if (refresh_steps == '0) begin
          state[INIT_REFRESH] <= 1'b0;
          state[INIT_MODE] <= 1'b1;
        end else begin
          refresh_steps <= refresh_steps - 1'b1;
        end
      end
    end

    if (state[INIT_MODE]) begin
      if (waited) begin
        command       = COMMAND_MODE;
        init_address <= MODE_WORD;
        mode_loaded  <= 1'b1;
        step_count    <= 6'(T_MRD - 1);
        waited        <= 1'b0;
        state[INIT_MODE] <= 1'b0;
        state[CAL_ACTIVATE] <= 1'b1;
      end
    end

    // the read return latency is measured on word 0 and the word is
    // restored afterwards, so the calibration leaves memory contents intact
    // across a memory reset.
    if (state[CAL_ACTIVATE]) begin
      if (waited) begin
        command    = COMMAND_ACTIVATE;
        step_count <= 6'(T_RCD - 1);
        waited     <= 1'b0;
        state[CAL_ACTIVATE] <= 1'b0;
        state[CAL_SAVE_READ] <= 1'b1;
      end
    end

    if (state[CAL_SAVE_READ]) begin
      if (waited) begin
        command      = COMMAND_READ;
        window_index <= '0;
        state[CAL_SAVE_READ] <= 1'b0;
        state[CAL_SAVE_WINDOW] <= 1'b1;
      end
    end

    if (state[CAL_SAVE_WINDOW]) begin
      window_index <= window_index + 1'b1;
      if (window_index == 5'(WINDOW - 1)) begin
        state[CAL_SAVE_WINDOW] <= 1'b0;
        state[CAL_WRITE] <= 1'b1;
      end
    end

    if (state[CAL_WRITE]) begin
      command                = COMMAND_WRITE;
      state[CAL_WRITE] <= 1'b0;
      state[CAL_GUARD] <= 1'b1;
    end

    if (state[CAL_GUARD]) begin
      step_count             <= 6'(WINDOW);
      waited                 <= 1'b0;
      state[CAL_GUARD] <= 1'b0;
      state[CAL_DRAIN] <= 1'b1;
    end

    if (state[CAL_DRAIN]) begin
      if (waited) begin
        state[CAL_DRAIN] <= 1'b0;
        state[CAL_CHECK_READ] <= 1'b1;
      end
    end

    if (state[CAL_CHECK_READ]) begin
      command       = COMMAND_READ;
      window_index  <= '0;
      pattern_found <= 1'b0;
      state[CAL_CHECK_READ] <= 1'b0;
      state[CAL_CHECK_WINDOW] <= 1'b1;
    end

    if (state[CAL_CHECK_WINDOW]) begin
      window_index <= window_index + 1'b1;
      if (!pattern_found && pattern_seen && previous_index != '0 && window_index != '0) begin
        pattern_found   <= 1'b1;
        return_latency  <= previous_index;
        restore_latency <= previous_index;
      end
      if (window_index == 5'(WINDOW - 1)) begin
        step_count <= 6'd1;
        waited     <= 1'b0;
        state[CAL_CHECK_WINDOW] <= 1'b0;
        state[CAL_RESTORE] <= 1'b1;
      end
    end

    if (state[CAL_RESTORE]) begin
      if (waited) begin
        command                = COMMAND_WRITE;
        step_count             <= 6'(T_WR - 1);
        waited                 <= 1'b0;
        state[CAL_RESTORE] <= 1'b0;
        state[CAL_CLOSE] <= 1'b1;
      end
    end

    if (state[CAL_CLOSE]) begin
      if (waited) begin
        command          = COMMAND_PRECHARGE;
        init_address[10] <= 1'b1;
        step_count       <= 6'(T_RP - 1);
        waited           <= 1'b0;
        state[CAL_CLOSE] <= 1'b0;
        state[CAL_SETTLE] <= 1'b1;
      end
    end

    if (state[CAL_SETTLE]) begin
      if (waited && pattern_found) begin
        initialised <= 1'b1;
        refresh_due <= 1'b1;
        state[CAL_SETTLE] <= 1'b0;
        state[RUN] <= 1'b1;
      end else if (waited) begin
        calibration_failed <= 1'b1;
        state[CAL_SETTLE] <= 1'b0;
        state[CAL_FAILED] <= 1'b1;
      end
    end

    // a failed calibration leaves every bank closed and keeps the device
    // refreshed until the next memory reset, which starts over
    if (state[CAL_FAILED]) begin
      if (refresh_tick) command = COMMAND_REFRESH;
    end

    if (state[RUN]) begin
      // the three issue conditions exclude each other through the row flags
      if (issue_access) begin
        address   <= address + 1'b1;
        remaining <= remaining - 1'b1;
        if (finishing) active <= 1'b0;
      end
      if (issue_precharge) bank_open[bank] <= 1'b0;
      if (issue_activate) begin
        bank_open[bank] <= 1'b1;
        bank_row[bank]  <= row;
      end

      if (aborting) active <= 1'b0;

      if (offer_take) begin
        active    <= 1'b1;
        client    <= offer_client;
        write     <= offer_write;
        address   <= offer_address;
        remaining <= offer_length;
      end

      if (precharge_all) bank_open <= '0;
      if (refresh_command) refresh_due <= 1'b0;
    end

    init_command <= command;

    if (reset) begin
      state                  <= STATES'(1) << POWER_UP;
      wait_count             <= 15'(INIT_CYCLES);
      wait_ending            <= INIT_CYCLES <= 1;
      wait_past_write        <= 1'b0;
      wait_refresh_room      <= INIT_CYCLES > 2 * T_RFC;
      step_count             <= '0;
      waited                 <= 1'b0;
      refresh_timer          <= 11'(REFRESH_INTERVAL - 1);
      refresh_tick           <= 1'b0;
      refresh_due            <= 1'b0;
      banks_closed           <= 1'b0;
      refresh_steps          <= '0;
      window_index           <= '0;
      pattern_found          <= 1'b0;
      active                 <= 1'b0;
      bank_open              <= '0;
      initialised            <= 1'b0;
      calibration_failed     <= 1'b0;
      return_latency         <= '0;
      init_command           <= COMMAND_NOP;
    end
  end

  // start-up data
  // the data word is steered by copies of its three load conditions, each
  // the same as its state term in every cycle, so the state bits stay with
  // the command logic and do not fan out along the data pins. the
  // complement is driven for one cycle so that a bus keeper cannot hold the
  // pattern into the check window.
  logic load_pattern;
  logic load_complement;
  logic load_restore;

  always_ff @(posedge clock) begin
    load_pattern    <= state[CAL_SAVE_WINDOW] && window_index == 5'(WINDOW - 1);
    load_complement <= load_pattern;
    load_restore    <= state[CAL_RESTORE] && !waited && wait_ending && step_count <= 6'd1;

    if (load_pattern) init_dq <= CALIBRATION_PATTERN;
    if (load_complement) init_dq <= ~CALIBRATION_PATTERN;
    if (load_restore) init_dq <= restore_word;
    init_dq_enable <= load_pattern || load_complement || load_restore;

    if (reset) begin
      load_pattern    <= 1'b0;
      load_complement <= 1'b0;
      load_restore    <= 1'b0;
      init_dq_enable  <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // copies against the state
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock) begin
    if (reset) reset_seen <= 1'b1;
    if (!reset && reset_seen) begin
      assert (load_pattern == state[CAL_WRITE] && load_complement == state[CAL_GUARD] &&
              load_restore == (state[CAL_RESTORE] && waited))
        else $error("sdram controller: start-up data loads differ from the state");
    end
  end
`endif

  // The running datapath has its own output registers, apart from the
  // start-up sequence, so the issue decision only meets a final select.
  always_ff @(posedge clock) begin
    marker_t marker;
    marker = '0;

    running       <= in_run;
    run_command   <= COMMAND_NOP;
    run_ba        <= bank;
    run_address   <= {4'b0000, column};
    run_dq        <= staged[staged_head];
    run_dq_enable <= issue_access && write;
    word_issued   <= '0;

    if (issue_access) begin
      run_command         <= write ? COMMAND_WRITE : COMMAND_READ;
      word_issued[client] <= 1'b1;
      marker.valid      = !write || remaining == '0;
      marker.client     = client;
      marker.generation = client_generation[client];
      marker.has_data   = !write;
      marker.last       = remaining == '0;
    end
    if (issue_precharge) run_command <= COMMAND_PRECHARGE;
    if (issue_activate) begin
      run_command <= COMMAND_ACTIVATE;
      run_address <= row;
    end
    if (precharge_all) begin
      run_command      <= COMMAND_PRECHARGE;
      run_address[10]  <= 1'b1;
    end
    if (refresh_command) run_command <= COMMAND_REFRESH;

    issued_marker <= marker;

    if (reset) begin
      running       <= 1'b0;
      run_command   <= COMMAND_NOP;
      run_dq_enable <= 1'b0;
      word_issued   <= '0;
    end
  end

  // the select is registered here, so the route toward the output stage at
  // the pins starts from a flop with no logic after it
  logic early_dqm;

  always_ff @(posedge clock) begin
    {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= running ? run_command : init_command;
    sdram_ba               <= running ? run_ba : '0;
    sdram_address          <= running ? run_address : init_address;
    sdram_dq_out           <= running ? run_dq : init_dq;
    sdram_dq_output_enable <= running ? run_dq_enable : init_dq_enable;
    sdram_dqm              <= early_dqm;
    if (reset) begin
      {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= 4'b1111;
      sdram_dq_output_enable <= 1'b0;
      sdram_dqm              <= 1'b1;
    end
  end

  assign sdram_cke = 1'b1;

  // masks stay high until the device is set up
  always_ff @(posedge clock) begin
    early_dqm <= reset || state[POWER_UP];
  end

  // A memory reset between the pattern write and the restore leaves the pattern in word 0, so the
  // next calibration keeps the words saved before the cut and restores word 0 from them. The flag is
  // cleared only once the restore has reached the pins.
  /* verilator lint_off PROCASSINIT */
  logic word_at_risk = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic restore_issued;
  logic restore_at_pins;

  always_ff @(posedge clock) begin
    restore_issued  <= state[CAL_RESTORE] && waited && !reset;
    restore_at_pins <= restore_issued && !reset;
    if (state[CAL_WRITE]) word_at_risk <= 1'b1;
    if (restore_at_pins) word_at_risk <= 1'b0;
  end

  // calibration store, with the pattern compare a cycle behind the window
  always_ff @(posedge clock) begin
    pattern_seen   <= stream_data == CALIBRATION_PATTERN;
    previous_index <= window_index;
    if (state[CAL_SAVE_WINDOW] && !word_at_risk) saved_words[window_index] <= stream_data;
    restore_word <= saved_words[restore_latency];
  end

  // client generations
  // a client's generation steps as its link leaves reset, so a marker issued
  // before or during a reset no longer matches when it returns, however
  // short the reset was.
  logic [CLIENTS-1:0] client_reset_seen;

  always_ff @(posedge clock) begin
    client_reset_seen <= client_reset;
    client_generation <= client_generation ^ (client_reset_seen & ~client_reset);
    if (reset) begin
      client_reset_seen <= '0;
      client_generation <= '0;
    end
  end

  // return delay line
  // markers are written every cycle and read back return_latency cycles
  // later, in step with their read data. the line holds stale markers after
  // a reset, which the initialised flag hides until calibration is done.
  (* ram_style = "distributed" *)
  marker_t     delay_line [WINDOW];
  logic [4:0]  line_write;
  logic [4:0]  line_delay;
  marker_t     delayed;

  always_ff @(posedge clock) begin
    delay_line[line_write] <= issued_marker;
    line_write <= line_write + 1'b1;
    line_delay <= return_latency - 5'd1;
    delayed    <= delay_line[line_write - line_delay];
    if (reset) line_write <= '0;
  end

  // responses
  marker_t     returning;
  logic [31:0] returning_data;
  logic        returning_valid;

  assign returning_valid = returning.valid && initialised && !client_reset[returning.client] &&
                           returning.generation == client_generation[returning.client];

  always_ff @(posedge clock) begin
    returning      <= delayed;
    returning_data <= stream_data;

    response_valid <= '0;
    response_valid[returning.client] <= returning_valid;
    response_has_data <= returning.has_data;
    response_last     <= returning.last;
    response_data     <= returning_data;

    if (reset) begin
      returning.valid <= 1'b0;
      response_valid  <= '0;
    end
  end

endmodule
