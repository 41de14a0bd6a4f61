`timescale 1ps/1ps

// spi nor flash, mode 0, single data line each way, 24-bit addresses
module spi_flash_model #(
  parameter logic [23:0] JEDEC_ID = 24'hEF4018,
  parameter int          SIZE_BYTES = 16 * 1024 * 1024,
  // program and erase are far shorter than a real part (0.7 ms and 45 ms) to keep runs fast
  parameter realtime     PROGRAM_TIME = 5_000_000,
  parameter realtime     ERASE_TIME = 20_000_000
) (
  input  logic clock,
  input  logic chip_select_n,
  input  logic data_in,
  output logic data_out
);

  localparam logic [7:0] COMMAND_WRITE_ENABLE  = 8'h06;
  localparam logic [7:0] COMMAND_WRITE_DISABLE = 8'h04;
  localparam logic [7:0] COMMAND_READ_STATUS   = 8'h05;
  localparam logic [7:0] COMMAND_READ          = 8'h03;
  localparam logic [7:0] COMMAND_FAST_READ     = 8'h0B;
  localparam logic [7:0] COMMAND_PAGE_PROGRAM  = 8'h02;
  localparam logic [7:0] COMMAND_SECTOR_ERASE  = 8'h20;
  localparam logic [7:0] COMMAND_BLOCK_ERASE   = 8'hD8;
  localparam logic [7:0] COMMAND_RELEASE       = 8'hAB;
  localparam logic [7:0] COMMAND_JEDEC_ID      = 8'h9F;

  logic [7:0] storage [int];
  bit         write_enabled;
  bit         busy;
  longint     errors;
  longint     programs;
  longint     erases;
  longint     cancelled;

  int         bit_count;
  logic [7:0] shift_in;
  logic [7:0] command;
  logic [23:0] address;
  logic [7:0] shift_out;
  logic [7:0] page_buffer [int];
  bit         page_started;

  function automatic logic [7:0] read_byte(int unsigned index);
    index = index % SIZE_BYTES;
    if (storage.exists(int'(index))) return storage[int'(index)];
    return 8'hFF;
  endfunction

  function automatic void load(int unsigned index, logic [7:0] value);
    storage[int'(index % SIZE_BYTES)] = value;
  endfunction

  function automatic logic [7:0] status();
    return {6'b0, write_enabled, busy};
  endfunction

  task automatic complain(string what);
    errors++;
    $error("spi_flash_model: %s at %0t", what, $realtime);
  endtask

  initial data_out = 1'b0;

  always @(negedge chip_select_n) begin
    bit_count = 0;
    command = '0;
    address = '0;
    page_started = 0;
    page_buffer.delete();
  end

  // end of command: program and erase start when chip select rises after a whole number of bytes, and a
  // select released anywhere else cancels them, which is how the card refuses a protected address
  always @(posedge chip_select_n) begin
    automatic int bytes_in = bit_count / 8;
    automatic bit whole = bit_count % 8 == 0;
    automatic bit erase = command == COMMAND_SECTOR_ERASE || command == COMMAND_BLOCK_ERASE;
    if ((command == COMMAND_PAGE_PROGRAM && (bytes_in < 5 || !whole) || erase && (bytes_in != 4 || !whole)) &&
        bit_count >= 8 && !busy) begin
      cancelled++;
    end else if (command == COMMAND_PAGE_PROGRAM && !busy) begin
      if (!write_enabled) complain("page program without write enable");
      else begin
        foreach (page_buffer[i]) begin
          automatic int unsigned index = {address[23:8], 8'(i)};
          load(index, read_byte(index) & page_buffer[i]);
        end
        programs++;
        start_busy(PROGRAM_TIME);
      end
    end else if (erase && !busy) begin
      automatic int unsigned size = command == COMMAND_BLOCK_ERASE ? 65536 : 4096;
      if (!write_enabled) complain($sformatf("erase %02h without write enable", command));
      else begin
        for (int unsigned i = 0; i < size; i++) storage.delete(int'((address & ~(size - 1)) + i));
        erases++;
        start_busy(ERASE_TIME);
      end
    end
    if (command == COMMAND_WRITE_ENABLE && bytes_in == 1 && !busy) write_enabled = 1;
    if (command == COMMAND_WRITE_DISABLE && bytes_in == 1 && !busy) write_enabled = 0;
    if (!whole && !(command inside {COMMAND_READ, COMMAND_FAST_READ, COMMAND_READ_STATUS, COMMAND_JEDEC_ID,
                                    COMMAND_PAGE_PROGRAM, COMMAND_SECTOR_ERASE, COMMAND_BLOCK_ERASE}))
      complain($sformatf("chip select rose after %0d bits", bit_count));
  end

  task automatic start_busy(realtime duration);
    busy = 1;
    fork
      begin
        #(duration);
        busy = 0;
        write_enabled = 0;
      end
    join_none
  endtask

  // input sampled on the rising edge
  always @(posedge clock) if (!chip_select_n) begin
    shift_in = {shift_in[6:0], data_in};
    bit_count++;
    if (bit_count % 8 == 0) take_byte(bit_count / 8, shift_in);
  end

  // output shifted on the falling edge
  always @(negedge clock) if (!chip_select_n && bit_count >= 8) begin
    if (bit_count % 8 == 0) shift_out = next_out_byte(bit_count / 8);
    data_out = shift_out[7 - bit_count % 8];
  end

  task automatic take_byte(int index, logic [7:0] value);
    if (index == 1) begin
      command = value;
      if (busy && value != COMMAND_READ_STATUS) complain($sformatf("command %02h while busy", value));
      if (!(value inside {COMMAND_WRITE_ENABLE, COMMAND_WRITE_DISABLE, COMMAND_READ_STATUS, COMMAND_READ,
                          COMMAND_FAST_READ, COMMAND_PAGE_PROGRAM, COMMAND_SECTOR_ERASE, COMMAND_BLOCK_ERASE,
                          COMMAND_JEDEC_ID, COMMAND_RELEASE}))
        complain($sformatf("unknown command %02h", value));
    end else if (index <= 4 && command inside {COMMAND_READ, COMMAND_FAST_READ, COMMAND_PAGE_PROGRAM,
                                                COMMAND_SECTOR_ERASE, COMMAND_BLOCK_ERASE}) begin
      address = {address[15:0], value};
    end else if (command == COMMAND_PAGE_PROGRAM) begin
      // data past the page end wraps to its start
      page_buffer[(int'(address[7:0]) + index - 5) % 256] = value;
    end
  endtask

  function automatic logic [7:0] next_out_byte(int index);
    case (command)
      COMMAND_READ_STATUS: return status();
      COMMAND_JEDEC_ID:    return index <= 3 ? JEDEC_ID[8*(3 - index) +: 8] : 8'h00;
      COMMAND_READ:        return index >= 4 ? read_byte(int'(address) + index - 4) : 8'h00;
      COMMAND_FAST_READ:   return index >= 5 ? read_byte(int'(address) + index - 5) : 8'h00;
      default:             return 8'h00;
    endcase
  endfunction

endmodule
