module dev_sdram (
  input  logic        clock,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] address,
  input  logic        dqm,
  input  logic [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic        dq_drive
);

  localparam realtime T_AC = 5.4ns;
  localparam realtime T_OH = 2.7ns;
  localparam logic [31:0] INVALID = 32'hBAD0_BAD0;

  logic [31:0] storage [logic [23:0]];
  logic [3:0]  bank_open;
  logic [12:0] bank_row [4];
  longint      cycle;
  longint      last_activate [4];
  longint      last_precharge [4];
  longint      last_write [4];
  longint      last_activate_any;
  longint      last_refresh;
  longint      last_mode;
  realtime     last_refresh_time;
  realtime     longest_refresh_gap;
  int          errors;
  int          refreshes;
  int          reads;
  int          writes;
  int          activates;
  int          pending;
  logic        mode_set;

  initial begin
    bank_open = '0;
    cycle = 0;
    errors = 0;
    refreshes = 0;
    reads = 0;
    writes = 0;
    activates = 0;
    pending = 0;
    mode_set = 0;
    last_activate_any = -100;
    last_refresh = -100;
    last_mode = -100;
    last_refresh_time = 0;
    longest_refresh_gap = 0;
    for (int b = 0; b < 4; b++) begin
      last_activate[b] = -100;
      last_precharge[b] = -100;
      last_write[b] = -100;
    end
    dq_drive = 1'b0;
    dq_out = INVALID;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("%t dev_sdram: %s", $realtime, message);
  endfunction

  function automatic void check_gap(longint since, int least, string name);
    if (cycle - since < least) fail($sformatf("%s violated (%0d cycles)", name, cycle - since));
  endfunction

  task automatic drive_read(logic [31:0] value);
    pending++;
    repeat (2) @(posedge clock);
    #(T_AC);
    dq_out   = value;
    dq_drive = 1'b1;
    @(posedge clock);
    #(T_OH);
    pending--;
    dq_out = INVALID;
    if (pending == 0) dq_drive = 1'b0;
  endtask

  always @(posedge clock) begin
    logic [23:0] key;
    cycle++;
    key = {bank_row[ba], ba, address[8:0]};
    if (cke && !cs_n) begin
      case ({ras_n, cas_n, we_n})
        3'b011: begin
          if (bank_open[ba]) fail("activate to an open bank");
          check_gap(last_precharge[ba], 3, "tRP");
          check_gap(last_activate[ba], 9, "tRC");
          check_gap(last_activate_any, 2, "tRRD");
          check_gap(last_refresh, 10, "tRFC");
          check_gap(last_mode, 2, "tMRD");
          bank_open[ba] = 1'b1;
          bank_row[ba] = address;
          activates++;
          last_activate[ba] = cycle;
          last_activate_any = cycle;
        end
        3'b101, 3'b100: begin
          if (!mode_set) fail("access before mode register set");
          if (!bank_open[ba]) fail("access to a closed bank");
          check_gap(last_activate[ba], 3, "tRCD");
          if (address[10]) fail("auto precharge not expected");
          if (we_n) begin
            reads++;
            fork
              drive_read(storage.exists(key) ? storage[key] : 32'h0);
            join_none
          end else begin
            writes++;
            if (dqm) fail("masked write not expected");
            if (dq_drive) fail("bus contention on write");
            storage[key] = dq_in;
            last_write[ba] = cycle;
          end
        end
        3'b010: begin
          for (int b = 0; b < 4; b++) begin
            if (address[10] || ba == 2'(b)) begin
              if (bank_open[b]) begin
                check_gap(last_activate[b], 6, "tRAS");
                check_gap(last_write[b], 2, "tWR");
              end
              bank_open[b] = 1'b0;
              last_precharge[b] = cycle;
            end
          end
        end
        3'b001: begin
          if (bank_open != '0) fail("refresh with a bank open");
          for (int b = 0; b < 4; b++) check_gap(last_precharge[b], 3, "tRP before refresh");
          check_gap(last_refresh, 10, "tRFC");
          if (refreshes > 8 && $realtime - last_refresh_time > longest_refresh_gap) begin
            longest_refresh_gap = $realtime - last_refresh_time;
          end
          refreshes++;
          last_refresh = cycle;
          last_refresh_time = $realtime;
        end
        3'b000: begin
          if (bank_open != '0) fail("mode register set with a bank open");
          if (address != 13'h030) fail($sformatf("unexpected mode word %h", address));
          mode_set = 1'b1;
          last_mode = cycle;
        end
        default: ;
      endcase
    end
  end

endmodule
