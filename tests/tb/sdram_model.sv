`timescale 1ps/1ps

// 512 Mb x32 sdr sdram, 4 banks of 8192 rows by 512 columns
module sdram_model #(
  // typical 512 Mb x32 pc133 part, assumed (ps unless named in cycles)
  parameter realtime T_RCD  = 20000,
  parameter realtime T_RP   = 20000,
  parameter realtime T_RAS  = 45000,
  parameter realtime T_RAS_MAX = 100_000_000,
  parameter realtime T_RC   = 67500,
  parameter realtime T_RRD  = 14000,
  parameter realtime T_WR   = 15000,
  parameter realtime T_RFC  = 67500,
  parameter int      T_MRD_CYCLES = 2,
  parameter realtime T_AC   = 5400,
  parameter realtime T_INIT = 100_000_000,
  parameter realtime T_REFI = 7_812_500,
  parameter int      REFRESH_POSTPONE = 8,
  parameter bit      CHECK_INIT = 1
) (
  input  logic        clock,
  input  logic        clock_enable,
  input  logic        chip_select_n,
  input  logic        row_strobe_n,
  input  logic        column_strobe_n,
  input  logic        write_enable_n,
  input  logic [1:0]  bank,
  input  logic [12:0] address,
  input  logic [3:0]  mask,
  inout  wire  [31:0] data
);

  localparam int BANKS = 4;

  logic [31:0] storage [int];

  // command decode
  typedef enum logic [3:0] {
    COMMAND_INHIBIT, COMMAND_NOP, COMMAND_ACTIVE, COMMAND_READ, COMMAND_WRITE, COMMAND_TERMINATE,
    COMMAND_PRECHARGE, COMMAND_REFRESH, COMMAND_MODE
  } command_t;

  function automatic command_t decode();
    if (chip_select_n) return COMMAND_INHIBIT;
    case ({row_strobe_n, column_strobe_n, write_enable_n})
      3'b111:  return COMMAND_NOP;
      3'b011:  return COMMAND_ACTIVE;
      3'b101:  return COMMAND_READ;
      3'b100:  return COMMAND_WRITE;
      3'b110:  return COMMAND_TERMINATE;
      3'b010:  return COMMAND_PRECHARGE;
      3'b001:  return COMMAND_REFRESH;
      default: return COMMAND_MODE;
    endcase
  endfunction

  // state
  logic [12:0] mode;
  bit          mode_set;
  bit          bank_open [BANKS];
  logic [12:0] open_row [BANKS];
  realtime     activated_at [BANKS];
  realtime     precharged_at [BANKS];
  realtime     written_at [BANKS];
  bit          open_too_long [BANKS];
  realtime     any_activated_at = -1.0e9;
  realtime     refreshed_at = -1.0e9;
  longint      cycle;
  longint      mode_cycle = -100;
  realtime     first_edge = -1;
  realtime     last_refresh_check;
  real         refresh_debt;
  int          init_refreshes;
  bit          init_precharged;
  bit          initialised;
  longint      violations;
  longint      bytes_read;
  longint      bytes_written;
  longint      refreshes;

  // data lines shorted low on the board, so the bits set here read back as 0
  logic [31:0] stuck_low_data = '0;

  // burst in progress
  bit          burst_write;
  int          burst_left;
  int          burst_bank;
  logic [12:0] burst_row;
  logic [8:0]  burst_column;
  logic [8:0]  burst_start;
  int          burst_length_words;
  int          burst_index;
  bit          auto_precharge;

  // read pipeline, one slot per cycle of latency
  logic [31:0] read_pipe [4];
  bit          read_pipe_valid [4];
  logic [3:0]  mask_delay [2];
  logic [31:0] data_out;
  bit          data_drive;

  assign data = data_drive ? data_out : 'z;

  // address ranges counted for the memory budget
  typedef struct {
    int unsigned low;
    int unsigned high;
    longint      read_bytes;
    longint      write_bytes;
  } range_count_t;
  range_count_t ranges[$];

  function automatic int add_range(int unsigned low, int unsigned high);
    range_count_t r;
    r.low = low;
    r.high = high;
    r.read_bytes = 0;
    r.write_bytes = 0;
    ranges.push_back(r);
    return ranges.size() - 1;
  endfunction

  function automatic void clear_counts();
    bytes_read = 0;
    bytes_written = 0;
    foreach (ranges[i]) begin
      ranges[i].read_bytes = 0;
      ranges[i].write_bytes = 0;
    end
  endfunction

  function automatic int unsigned word_index(int b, logic [12:0] row, logic [8:0] column);
    return {row, 2'(b), column};
  endfunction

  // backdoor for the checks of the bench
  function automatic logic [31:0] peek(int unsigned index);
    if (storage.exists(int'(index))) return storage[int'(index)];
    return 32'h0;
  endfunction

  function automatic void poke(int unsigned index, logic [31:0] value);
    storage[int'(index)] = value;
  endfunction

  function automatic int open_banks();
    int count = 0;
    for (int b = 0; b < BANKS; b++) count += int'(bank_open[b]);
    return count;
  endfunction

  function automatic int cas_latency();
    return int'(mode[6:4]);
  endfunction

  function automatic int burst_words();
    case (mode[2:0])
      3'd0: return 1;
      3'd1: return 2;
      3'd2: return 4;
      3'd3: return 8;
      3'd7: return 512;
      default: return 1;
    endcase
  endfunction

  function automatic logic [8:0] burst_column_at(logic [8:0] start, int index, int length);
    logic [8:0] offset;
    if (length == 512) return start + 9'(index);
    if (mode[3]) offset = (start & 9'(length - 1)) ^ 9'(index);
    else offset = 9'((int'(start) + index) % length);
    return (start & ~9'(length - 1)) | (offset & 9'(length - 1));
  endfunction

  task automatic violation(string what);
    violations++;
    $error("sdram_model: %s at %0t", what, $realtime);
  endtask

  function automatic void count(int unsigned index, bit write);
    if (write) bytes_written += 4;
    else bytes_read += 4;
    foreach (ranges[i])
      if (index >= ranges[i].low && index < ranges[i].high) begin
        if (write) ranges[i].write_bytes += 4;
        else ranges[i].read_bytes += 4;
      end
  endfunction

  task automatic stop_burst(realtime now);
    if (burst_left > 0 && burst_write) written_at[burst_bank] = now;
    burst_left = 0;
  endtask

  task automatic close_bank(int b, realtime now, bit from_auto);
    if (bank_open[b]) begin
      if (now - activated_at[b] < T_RAS)
        violation($sformatf("tRAS bank %0d (%0t since active)%s", b, now - activated_at[b],
                            from_auto ? " on auto precharge" : ""));
      if (now - written_at[b] < T_WR)
        violation($sformatf("tWR bank %0d (%0t since write data)", b, now - written_at[b]));
    end
    bank_open[b] = 0;
    open_too_long[b] = 0;
    precharged_at[b] = now;
  endtask

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = 0;
      activated_at[b] = -1.0e9;
      precharged_at[b] = -1.0e9;
      written_at[b] = -1.0e9;
    end
    for (int i = 0; i < 4; i++) read_pipe_valid[i] = 0;
    mask_delay[0] = '1;
    mask_delay[1] = '1;
    data_drive = 0;
    data_out = '0;
  end

  // refresh debt: one refresh falls due every T_REFI, up to REFRESH_POSTPONE may wait
  always @(posedge clock) begin
    automatic realtime now = $realtime;
    if (initialised) begin
      refresh_debt += (now - last_refresh_check) / T_REFI;
      last_refresh_check = now;
      if (refresh_debt > REFRESH_POSTPONE + 1) begin
        violation($sformatf("refresh interval, %0.1f refreshes overdue", refresh_debt - 1));
        refresh_debt = 0;
      end
    end
  end

  always @(posedge clock) begin
    automatic realtime  now = $realtime;
    automatic command_t command = decode();
    automatic int       b = int'(bank);
    automatic logic [31:0] read_word;
    automatic bit       read_valid;

    cycle++;
    if (first_edge < 0) first_edge = now;

    // power-up sequence
    if (CHECK_INIT && !initialised && command != COMMAND_INHIBIT && command != COMMAND_NOP) begin
      if (now - first_edge < T_INIT && !init_precharged)
        violation($sformatf("command %s %0t after clock start, before the %0t power-up wait", command.name(),
                            now - first_edge, T_INIT));
      if (command == COMMAND_PRECHARGE && address[10]) init_precharged = 1;
      else if (command == COMMAND_REFRESH && init_precharged) init_refreshes++;
      else if (command == COMMAND_MODE && !init_precharged)
        violation("mode register set before the precharge all of the power-up sequence");
      else if (command != COMMAND_MODE && command != COMMAND_REFRESH && command != COMMAND_PRECHARGE)
        violation($sformatf("%s before the power-up sequence finished", command.name()));
    end

    // write data of a running burst, masked per byte lane
    if (burst_left > 0 && burst_write && command != COMMAND_WRITE && command != COMMAND_READ &&
        command != COMMAND_TERMINATE && !(command == COMMAND_PRECHARGE && (address[10] || b == burst_bank))) begin
      automatic int unsigned index = word_index(burst_bank, burst_row, burst_column_at(burst_start, burst_index,
                                                                             burst_length_words));
      automatic logic [31:0] old = peek(index);
      for (int k = 0; k < 4; k++) if (!mask[k]) old[8*k +: 8] = data[8*k +: 8];
      storage[int'(index)] = old;
      count(index, 1);
      written_at[burst_bank] = now;
      burst_index++;
      burst_left--;
      if (burst_left == 0 && auto_precharge) close_bank(burst_bank, now + T_WR, 1);
    end

    // read data out of the array, cas latency later
    read_valid = 0;
    read_word = '0;
    if (burst_left > 0 && !burst_write && command != COMMAND_READ && command != COMMAND_WRITE &&
        command != COMMAND_TERMINATE && !(command == COMMAND_PRECHARGE && (address[10] || b == burst_bank))) begin
      automatic int unsigned index = word_index(burst_bank, burst_row, burst_column_at(burst_start, burst_index,
                                                                             burst_length_words));
      read_word = peek(index);
      read_valid = 1;
      count(index, 0);
      burst_index++;
      burst_left--;
      if (burst_left == 0 && auto_precharge) close_bank(burst_bank, now, 1);
    end

    // only NOP or inhibit may follow a refresh within tRFC and a mode register set within tMRD
    if (command != COMMAND_INHIBIT && command != COMMAND_NOP) begin
      if (now - refreshed_at < T_RFC) violation($sformatf("%s during tRFC (%0t)", command.name(), now - refreshed_at));
      if (cycle - mode_cycle < T_MRD_CYCLES) violation($sformatf("%s during tMRD", command.name()));
    end

    // write data driven into read data that the mask has not turned off
    if (command == COMMAND_WRITE && data_drive) violation("write data on dq while read data is driven");

    // a row left open past tRAS(max) loses its contents
    for (int k = 0; k < BANKS; k++)
      if (bank_open[k] && !open_too_long[k] && now - activated_at[k] > T_RAS_MAX) begin
        open_too_long[k] = 1;
        violation($sformatf("bank %0d open for longer than tRAS(max)", k));
      end

    case (command)
      COMMAND_ACTIVE: begin
        if (bank_open[b]) violation($sformatf("active to open bank %0d", b));
        if (now - precharged_at[b] < T_RP) violation($sformatf("tRP bank %0d (%0t)", b, now - precharged_at[b]));
        if (now - activated_at[b] < T_RC) violation($sformatf("tRC bank %0d (%0t)", b, now - activated_at[b]));
        if (now - any_activated_at < T_RRD) violation($sformatf("tRRD (%0t)", now - any_activated_at));
        bank_open[b] = 1;
        open_too_long[b] = 0;
        open_row[b] = address;
        activated_at[b] = now;
        any_activated_at = now;
        written_at[b] = -1.0e9;
      end

      COMMAND_READ, COMMAND_WRITE: begin
        if (!bank_open[b]) violation($sformatf("%s to closed bank %0d", command.name(), b));
        else if (now - activated_at[b] < T_RCD) violation($sformatf("tRCD bank %0d (%0t)", b, now - activated_at[b]));
        if (!mode_set) violation($sformatf("%s before mode register set", command.name()));
        stop_burst(now);
        burst_write = command == COMMAND_WRITE;
        burst_bank = b;
        burst_row = open_row[b];
        burst_start = address[8:0];
        burst_length_words = (burst_write && mode[9]) ? 1 : burst_words();
        burst_index = 0;
        burst_left = burst_length_words;
        auto_precharge = address[10];
        if (burst_write) begin
          automatic int unsigned index = word_index(b, burst_row, burst_start);
          automatic logic [31:0] old = peek(index);
          for (int k = 0; k < 4; k++) if (!mask[k]) old[8*k +: 8] = data[8*k +: 8];
          storage[int'(index)] = old;
          count(index, 1);
          written_at[b] = now;
        end else begin
          automatic int unsigned index = word_index(b, burst_row, burst_start);
          read_word = peek(index);
          read_valid = 1;
          count(index, 0);
        end
        burst_index = 1;
        burst_left--;
        if (burst_left == 0 && auto_precharge) close_bank(b, burst_write ? now + T_WR : now, 1);
      end

      COMMAND_TERMINATE: stop_burst(now);

      COMMAND_PRECHARGE: begin
        if (burst_left > 0 && (address[10] || b == burst_bank)) stop_burst(now);
        if (address[10]) for (int k = 0; k < BANKS; k++) close_bank(k, now, 0);
        else close_bank(b, now, 0);
      end

      COMMAND_REFRESH: begin
        for (int k = 0; k < BANKS; k++) begin
          if (bank_open[k]) violation($sformatf("refresh with bank %0d open", k));
          if (now - precharged_at[k] < T_RP) violation($sformatf("tRP before refresh, bank %0d", k));
        end
        refreshed_at = now;
        refreshes++;
        if (initialised) refresh_debt -= 1.0;
        if (refresh_debt < -REFRESH_POSTPONE) refresh_debt = -REFRESH_POSTPONE;
      end

      COMMAND_MODE: begin
        for (int k = 0; k < BANKS; k++) begin
          if (bank_open[k]) violation($sformatf("mode register set with bank %0d open", k));
          if (now - precharged_at[k] < T_RP) violation($sformatf("tRP before mode register set, bank %0d", k));
        end
        if (bank != 2'b00) violation("mode register set with bank address not 0");
        if (address[6:4] != 3'd2 && address[6:4] != 3'd3)
          violation($sformatf("cas latency %0d not supported", address[6:4]));
        mode = address;
        mode_set = 1;
        mode_cycle = cycle;
      end

      default: ;
    endcase

    if (!initialised && mode_set && (!CHECK_INIT || init_refreshes >= 2 && init_precharged)) begin
      initialised = 1;
      last_refresh_check = now;
      refresh_debt = 0;
    end

    // read pipeline and dqm output enable, two cycles of dqm latency
    for (int i = 3; i > 0; i--) begin
      read_pipe[i] = read_pipe[i - 1];
      read_pipe_valid[i] = read_pipe_valid[i - 1];
    end
    read_pipe[0] = read_word;
    read_pipe_valid[0] = read_valid;
    mask_delay[1] = mask_delay[0];
    mask_delay[0] = mask;
    if (command == COMMAND_WRITE) for (int i = 0; i < 4; i++) read_pipe_valid[i] = 0;
    if (mode_set) begin
      // output changes T_AC after the edge before the one that samples it
      automatic int slot = cas_latency() - 2;
      automatic bit drive = read_pipe_valid[slot + 1] && !(&mask_delay[1]);
      automatic logic [31:0] word = read_pipe[slot + 1];
      fork
        begin
          #(T_AC);
          data_drive = drive;
          data_out = word & ~stuck_low_data;
        end
      join_none
    end
  end

endmodule
