module flash_programmer
  import serenje_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  input  logic        control_write,
  input  logic        data_write,
  input  logic        data_read,
  // verilator lint_off UNUSEDSIGNAL
  // one register word, of which the byte and control fields are used
  input  logic [31:0] wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] control,
  output logic [31:0] status,
  output logic [7:0]  read_data,

  input  logic        pointer_unlock,
  output logic        pointer_written,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    SHIFT,
    STORE
  } engine_state_t;

  engine_state_t state;
  logic          select;
  logic          capture;
  logic [7:0]    bytes_left;
  logic [7:0]    count_field;
  logic [3:0]    phase;
  logic [7:0]    shift_out;
  logic [7:0]    shift_in;
  logic          serial_clock;
  logic          busy;

  // command check
  logic [1:0]    position;
  logic          refused;
  logic          erase_or_program;
  logic          pointer_command;
  logic [7:0]    next_byte;
  logic          free_opcode;
  logic          guarded_opcode;
  logic          byte_refused;

  logic          tx_pop;
  logic [7:0]    tx_data;
  logic [8:0]    tx_count;
  logic          tx_was_empty;
  logic          rx_push;
  logic [8:0]    rx_count;

  assign busy    = state != IDLE;
  assign control = {8'd0, count_field, 13'd0, capture, busy, select};
  assign status  = {7'd0, rx_count, 3'd0, tx_count, 2'd0, refused, busy};

  flash_buffer tx_buffer (
    .clock     (clock),
    .reset     (reset),
    .push      (data_write),
    .push_data (wdata[7:0]),
    .pop       (tx_pop),
    .pop_data  (tx_data),
    .count     (tx_count)
  );

  flash_buffer rx_buffer (
    .clock     (clock),
    .reset     (reset),
    .push      (rx_push),
    .push_data (shift_in),
    .pop       (data_read),
    .pop_data  (read_data),
    .count     (rx_count)
  );

  assign tx_pop  = state == IDLE && control_write && wdata[REG_FLASH_CONTROL_START_BIT] || state == STORE && bytes_left != '0;
  assign rx_push = state == STORE && capture && !refused;

  // the first byte after select is the opcode and the second the top of the
  // address, which alone decides the region (update slot 0x50 to 0x8F, boot
  // pointer block 0x00). each is checked before any of its bits is shifted,
  // because a one-byte command such as a chip erase would run at the rise of
  // the chip select that follows its eighth bit.
  assign next_byte = tx_was_empty ? 8'hFF : tx_data;

  always_comb begin
    case (next_byte)
      FLASH_READ, FLASH_READ_STATUS, FLASH_WRITE_ENABLE, FLASH_WRITE_DISABLE, FLASH_READ_ID,
      FLASH_RELEASE_POWER_DOWN: free_opcode = 1'b1;
      default:                  free_opcode = 1'b0;
    endcase
    guarded_opcode = next_byte == FLASH_PAGE_PROGRAM || next_byte == FLASH_SECTOR_ERASE
                     || next_byte == FLASH_BLOCK_ERASE;

    byte_refused = 1'b0;
    if (position == 2'd0) byte_refused = !free_opcode && !guarded_opcode;
    if (position == 2'd1 && erase_or_program) begin
      byte_refused = !(next_byte >= FLASH_UPDATE_BASE[23:16] && next_byte <= FLASH_UPDATE_LAST[23:16])
                     && !(next_byte == FLASH_POINTER_BASE[23:16] && pointer_unlock);
    end
  end

  // mode 0 at half the core clock. MISO is taken at the core edge that
  // drives the serial clock low, and MOSI moves at the same edge.
  always_ff @(posedge clock) begin
    pointer_written <= 1'b0;

    case (state)
      IDLE: begin
        if (control_write) begin
          select      <= wdata[REG_FLASH_CONTROL_SELECT_BIT];
          capture     <= wdata[REG_FLASH_CONTROL_CAPTURE_BIT];
          count_field <= wdata[REG_FLASH_CONTROL_COUNT_SHIFT +: REG_FLASH_CONTROL_COUNT_BITS];
          if (!wdata[REG_FLASH_CONTROL_SELECT_BIT]) begin
            refused          <= 1'b0;
            erase_or_program <= 1'b0;
            pointer_command  <= 1'b0;
            pointer_written  <= pointer_command;
          end
          if (wdata[REG_FLASH_CONTROL_START_BIT]) begin
            bytes_left   <= wdata[REG_FLASH_CONTROL_COUNT_SHIFT +: REG_FLASH_CONTROL_COUNT_BITS];
            tx_was_empty <= tx_count == '0;
            state        <= LOAD;
          end
        end
      end

      // a refused byte and all after it are taken from the buffer unshifted
      LOAD: begin
        flash_mosi <= next_byte[7];
        shift_out  <= {next_byte[6:0], 1'b0};
        phase      <= '0;
        state      <= SHIFT;
        if (select && position != 2'd2) position <= position + 1'b1;
        if (select && position == 2'd0) erase_or_program <= guarded_opcode;
        if (select && position == 2'd1 && erase_or_program && !byte_refused && next_byte == 8'h00) begin
          pointer_command <= 1'b1;
        end
        if (refused || (select && byte_refused)) begin
          refused <= 1'b1;
          state   <= STORE;
        end
      end

      SHIFT: begin
        phase <= phase + 1'b1;
        if (!phase[0]) begin
          serial_clock <= 1'b1;
        end else begin
          serial_clock <= 1'b0;
          shift_in     <= {shift_in[6:0], flash_miso};
          flash_mosi   <= shift_out[7];
          shift_out    <= {shift_out[6:0], 1'b0};
        end
        if (phase == 4'd15) state <= STORE;
      end

      STORE: begin
        if (bytes_left == '0) begin
          state <= IDLE;
        end else begin
          bytes_left   <= bytes_left - 1'b1;
          tx_was_empty <= tx_count == '0;
          state        <= LOAD;
        end
      end

      default: state <= IDLE;
    endcase

    if (!select) position <= '0;

    if (reset) begin
      state            <= IDLE;
      position         <= '0;
      refused          <= 1'b0;
      erase_or_program <= 1'b0;
      pointer_command  <= 1'b0;
      pointer_written  <= 1'b0;
      select           <= 1'b0;
      capture          <= 1'b0;
      count_field      <= '0;
      serial_clock     <= 1'b0;
      flash_mosi       <= 1'b0;
    end
  end

  assign flash_cs_n = !select || refused;

  // the configuration clock pin is reached only through this cell
  USRMCLK serial_clock_output (
    .USRMCLKI  (serial_clock),
    .USRMCLKTS (1'b0)
  );

endmodule
