`timescale 1ps/1ps

// yosys installs DP16KD as a blackbox with no body, so this one is read ahead of its cells.
// It covers what synthesis gives here: widths 9, 18 and 36 with the same width on both ports,
// NOREG, chip selects tied to their decode, and no initial contents.
module DP16KD #(
  parameter int DATA_WIDTH_A = 18,
  parameter int DATA_WIDTH_B = 18,
  parameter     REGMODE_A = "NOREG",
  parameter     REGMODE_B = "NOREG",
  parameter     RESETMODE = "SYNC",
  parameter     ASYNC_RESET_RELEASE = "SYNC",
  parameter     CSDECODE_A = "0b000",
  parameter     CSDECODE_B = "0b000",
  parameter     WRITEMODE_A = "NORMAL",
  parameter     WRITEMODE_B = "NORMAL",
  parameter     CLKAMUX = "CLKA",
  parameter     CLKBMUX = "CLKB",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter     GSR = "ENABLED"
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3,
               DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3,
               DOA2, DOA1, DOA0,
  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3,
               DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3,
               DOB2, DOB1, DOB0
);

  // pins as vectors
  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                           DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                           DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  logic [17:0] data_out_a;
  logic [17:0] data_out_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1,
          DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1,
          DOB0} = data_out_b;

  // 2048 units of 9 bits
  logic [8:0] units [0:2047];

  initial begin
    if (|{
      INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03,
      INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
      INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B,
      INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
      INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13,
      INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
      INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B,
      INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
      INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23,
      INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
      INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B,
      INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
      INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33,
      INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
      INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B,
      INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F})
      $fatal(1, "DP16KD %m: initial contents are not modelled");
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(DATA_WIDTH_A inside {9, 18, 36}) || REGMODE_A != "NOREG" ||
        REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
      $fatal(1, "DP16KD %m: configuration not modelled");
    for (int i = 0; i < 2048; i++) units[i] = '0;
  end

  if (DATA_WIDTH_A == 36) begin : wide

    // port a writes 36 bits with four byte enables, port b reads them onto both output buses
    wire [10:0] write_unit = {address_a[13:5], 2'b00};
    wire [10:0] read_unit  = {address_b[13:5], 2'b00};
    wire [35:0] write_word = {data_in_b, data_in_a};

    always @(posedge CLKA)
      if (CEA && WEA)
        for (int k = 0; k < 4; k++)
          if (address_a[k]) units[write_unit + 11'(k)] <= write_word[9 * k +: 9];

    always @(posedge CLKB or posedge RSTB)
      if (RSTB) {data_out_b, data_out_a} <= '0;
      else if (CEB)
        {data_out_b, data_out_a} <= {units[read_unit + 11'd3], units[read_unit + 11'd2], units[read_unit + 11'd1],
                                     units[read_unit]};

  end else begin : dual

    for (genvar port = 0; port < 2; port++) begin : side
      wire [13:0] address = port == 0 ? address_a : address_b;
      wire [17:0] data_in = port == 0 ? data_in_a : data_in_b;
      wire        clock   = port == 0 ? CLKA : CLKB;
      wire        enable  = port == 0 ? CEA : CEB;
      wire        write   = port == 0 ? WEA : WEB;
      wire        reset   = port == 0 ? RSTA : RSTB;
      localparam  WIDTH   = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
      localparam  MODE    = port == 0 ? WRITEMODE_A : WRITEMODE_B;
      logic [17:0] read_word;
      logic [17:0] written_word;
      logic [1:0]  byte_write;
      logic [10:0] unit;

      always_comb begin
        if (WIDTH == 18) begin
          unit = {address[13:4], 1'b0};
          read_word = {units[unit + 11'd1], units[unit]};
          byte_write = address[1:0];
        end else begin
          unit = address[13:3];
          read_word = {9'd0, units[unit]};
          byte_write = 2'b01;
        end
        written_word = read_word;
        if (byte_write[0]) written_word[8:0] = data_in[8:0];
        if (byte_write[1] && WIDTH == 18) written_word[17:9] = data_in[17:9];
      end

      always @(posedge clock) if (enable && write) begin
        if (byte_write[0]) units[unit] <= data_in[8:0];
        if (byte_write[1] && WIDTH == 18) units[unit + 11'd1] <= data_in[17:9];
      end

      // a write leaves the port's output alone in NORMAL mode
      logic [17:0] output_word;
      always @(posedge clock or posedge reset)
        if (reset) output_word <= '0;
        else if (enable && !(write && MODE == "NORMAL"))
          output_word <= write && MODE == "WRITETHROUGH" ? written_word : read_word;

      if (port == 0) begin : to_a
        assign data_out_a = output_word;
      end else begin : to_b
        assign data_out_b = output_word;
      end
    end

  end

endmodule
