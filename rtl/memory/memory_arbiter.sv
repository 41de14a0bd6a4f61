module memory_arbiter #(
  parameter int                    CLIENTS       = 6,
  parameter logic [CLIENTS*16-1:0] RATES         = '0,
  parameter logic [CLIENTS-1:0]    CYCLE_CHARGED = '0
) (
  input  logic                             clock,
  input  logic                             reset,

  input  logic [CLIENTS-1:0]               command_valid,
  input  logic [CLIENTS-1:0]               command_write,
  input  logic [CLIENTS-1:0][23:0]         command_address,
  input  logic [CLIENTS-1:0][3:0]          command_length,
  input  logic [CLIENTS-1:0]               command_crossing,
  output logic [CLIENTS-1:0]               command_pop,
  input  logic [CLIENTS-1:0]               client_reset,
  input  logic [CLIENTS-1:0][6:0]          response_space,
  output logic [CLIENTS-1:0]               response_reserve,
  output logic [CLIENTS-1:0][4:0]          response_entries,

  output logic                             offer_valid,
  output logic [2:0]                       offer_client,
  output logic                             offer_write,
  output logic [23:0]                      offer_address,
  output logic [3:0]                       offer_length,
  input  logic                             offer_take
);

  // tokens in words, or in mem cycles for a client charged in cycles, with 16 fraction bits
  localparam int FRACTION = 16;

  // the cycles that a command can take beyond its words, for the turnaround and a row change, and
  // again for a step into the next row. a client charged in cycles pays them on every command,
  // because the arbiter cannot tell which rows are open.
  localparam int COMMAND_OVERHEAD = 8;

  logic [CLIENTS-1:0][15:0] rate;
  logic [CLIENTS-1:0]       filled;
  logic [CLIENTS-1:0][21:0] tokens;
  logic [CLIENTS-1:0][21:0] change;
  logic [CLIENTS-1:0]       eligible;
  logic [CLIENTS-1:0]       ready;
  logic [CLIENTS-1:0][5:0]  need;
  logic [CLIENTS-1:0]       crossing;
  logic [CLIENTS-1:0][5:0]  charge;
  logic [CLIENTS-1:0]       covered;
  logic [CLIENTS-1:0][5:0]  spare;
  logic [CLIENTS-1:0][5:0]  spare_crossing;
  logic [CLIENTS-1:0]       spare_ok;
  logic [CLIENTS-1:0]       spare_crossing_ok;
  logic [CLIENTS-1:0][4:0]  entries;
  logic                     found;
  logic [2:0]               chosen;
  logic [CLIENTS-1:0]       chosen_select;
  logic [2:0]               pick_index;
  logic [2:0]               cooldown;
  logic                     grant_next;
  logic                     grant;

  // a client is ready when its tokens and response space cover the command
  always_comb begin
    for (int c = 0; c < CLIENTS; c++) begin
      crossing[c] = CYCLE_CHARGED[c] && command_crossing[c];
      need[c]     = 6'(command_length[c]);
      if (CYCLE_CHARGED[c]) need[c] = need[c] + 6'(crossing[c] ? 2 * COMMAND_OVERHEAD : COMMAND_OVERHEAD);

      if (!CYCLE_CHARGED[c]) covered[c] = 6'(tokens[c] >> FRACTION) > 6'(command_length[c]);
      else if (crossing[c]) covered[c] = spare_crossing_ok[c] && spare_crossing[c] > 6'(command_length[c]);
      else covered[c] = spare_ok[c] && spare[c] > 6'(command_length[c]);

      ready[c] = command_valid[c] && !client_reset[c] && covered[c] &&
                 response_space[c] > (command_write[c] ? '0 : 7'(command_length[c]));
    end
  end

  assign rate = RATES;

  for (genvar c = 0; c < CLIENTS; c++) begin : bucket
    assign filled[c] = tokens[c][21];
  end

  // round robin from the client after the last one served
  // the first eligible client above the last one and the first of all are registered apart, so the
  // choice takes only the multiplexer between them and its encoder
  logic [CLIENTS-1:0] after_last;
  logic [CLIENTS-1:0] upper;
  logic [CLIENTS-1:0] upper_first;
  logic [CLIENTS-1:0] lowest_first;
  logic               upper_found;
  logic [CLIENTS-1:0] pick;

  assign upper = eligible & after_last;
  assign pick  = upper_found ? upper_first : lowest_first;

  // the choice is held both one-hot and encoded, so the offer multiplexers
  // take their select straight from a register
  always_comb begin
    pick_index = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (pick[c]) pick_index = pick_index | 3'(c);
    end
  end

  // readiness, both first clients, the choice and the grant are each registered, and a grant is
  // followed by five quiet cycles, so the next choice already sees the last grant in the tokens and
  // the response space. a grant waits for the offer to be taken but not for a reset to clear it.
  assign grant = grant_next;

  assign command_pop      = grant ? chosen_select : '0;
  assign response_reserve = command_pop;

  assign response_entries = entries;

  always_ff @(posedge clock) begin
    eligible     <= ready;
    upper_first  <= upper & (~upper + 1'b1);
    lowest_first <= eligible & (~eligible + 1'b1);
    upper_found  <= upper != '0;
    found        <= eligible != '0;
    for (int c = 0; c < CLIENTS; c++) begin
      charge[c]  <= need[c] + 6'd1;
      entries[c] <= command_write[c] ? 5'd1 : 5'(command_length[c]) + 5'd1;
    end
    chosen_select <= pick;
    chosen        <= pick_index;
    grant_next    <= found && !grant && cooldown <= 3'd1 && (offer_valid ? offer_take : !grant);

    if (cooldown != '0) cooldown <= cooldown - 1'b1;

    // the tokens less the overhead are registered, which keeps the subtraction off the path from the
    // command to the readiness. they trail the tokens by a cycle, and the readiness that the next
    // grant uses, three cycles after the last grant, already sees its debit.
    for (int c = 0; c < CLIENTS; c++) begin
      spare[c]             <= 6'(tokens[c] >> FRACTION) - 6'(COMMAND_OVERHEAD);
      spare_crossing[c]    <= 6'(tokens[c] >> FRACTION) - 6'(2 * COMMAND_OVERHEAD);
      spare_ok[c]          <= 6'(tokens[c] >> FRACTION) >= 6'(COMMAND_OVERHEAD);
      spare_crossing_ok[c] <= 6'(tokens[c] >> FRACTION) >= 6'(2 * COMMAND_OVERHEAD);
    end

    // the change is formed a cycle ahead, so each bucket takes one add.
    // filling stops at 32, and the debit of a grant lands one cycle
    // late, which the quiet cycles after a grant cover.
    for (int c = 0; c < CLIENTS; c++) begin
      change[c] <= {grant && chosen_select[c] ? -charge[c] : 6'd0, filled[c] ? 16'd0 : rate[c]};
      tokens[c] <= tokens[c] + change[c];
    end

    if (offer_take) offer_valid <= 1'b0;
    if (offer_valid && client_reset[offer_client]) offer_valid <= 1'b0;

    if (grant) begin
      cooldown      <= 3'd5;
      offer_valid   <= 1'b1;
      offer_client  <= chosen;
      offer_write   <= command_write[chosen];
      offer_address <= command_address[chosen];
      offer_length  <= command_length[chosen];
      after_last    <= ~((chosen_select << 1) - 1'b1);
    end

    if (reset) begin
      tokens            <= '0;
      change            <= '0;
      spare_ok          <= '0;
      spare_crossing_ok <= '0;
      eligible          <= '0;
      found             <= 1'b0;
      offer_valid       <= 1'b0;
      grant_next        <= 1'b0;
      cooldown          <= '0;
      after_last        <= '1;
    end
  end

`ifndef SYNTHESIS
  // grant spacing, debit and reservation
  // the readiness, the registered spare tokens, the debit and the response space all trail a grant,
  // and are right only because the next grant comes six or more cycles later. the granted client's
  // tokens and response space must then still cover the command when it is granted.
  int cycles_since_grant;

  always_ff @(posedge clock) begin
    if (reset) cycles_since_grant <= 6;
    else if (grant) cycles_since_grant <= 1;
    else if (cycles_since_grant < 6) cycles_since_grant <= cycles_since_grant + 1;

    if (!reset && grant) begin
      assert (cycles_since_grant >= 6)
        else $error("memory arbiter: grant %0d cycles after the last one", cycles_since_grant);
      assert (tokens[chosen][21:16] >= charge[chosen])
        else $error("memory arbiter: client %0d granted with %0d tokens against a debit of %0d", chosen,
                    tokens[chosen][21:16], charge[chosen]);
      assert (client_reset[chosen] || response_space[chosen] >= 7'(entries[chosen]))
        else $error("memory arbiter: client %0d granted with %0d response entries free for %0d", chosen,
                    response_space[chosen], entries[chosen]);
    end
  end
`endif

endmodule
