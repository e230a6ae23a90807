// Behavioural ECP5 block RAM in the 9, 18 and 36-bit modes that Yosys maps memories to.
`timescale 1ns / 1ps
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter         REGMODE_A = "NOREG",
  parameter         REGMODE_B = "NOREG",
  parameter         RESETMODE = "SYNC",
  parameter         ASYNC_RESET_RELEASE = "SYNC",
  parameter         CSDECODE_A = "0b000",
  parameter         CSDECODE_B = "0b000",
  parameter         WRITEMODE_A = "NORMAL",
  parameter         WRITEMODE_B = "NORMAL",
  parameter         CLKAMUX = "CLKA",
  parameter         CLKBMUX = "CLKB",
  parameter         GSR = "ENABLED",
  parameter         INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // Width 36 is the pseudo dual-port mode: port A writes the low 18 bits from DIA and the high 18 from DIB,
  // with byte enables on ADA[3:0], and port B reads them out on DOA and DOB.
  localparam bit WIDE = DATA_WIDTH_A == 36;

  // MODES
  initial begin
    if (!(DATA_WIDTH_A inside {9, 18, 36}) || !(DATA_WIDTH_B inside {9, 18, 36}) ||
        WIDE != (DATA_WIDTH_B == 36)) begin
      $display("ERROR DP16KD model: widths %0d and %0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG") begin
      $display("ERROR DP16KD model: output registers are not modelled");
      $finish;
    end
  end

  // PINS
  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                        DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                        DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  reg  [17:0] wide_low = 18'd0;          // DOA in the 36-bit mode, read by port B

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? wide_low : side[0].out;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = side[1].out;

  wire clock_a = CLKA ^ (CLKAMUX == "INV");
  wire clock_b = CLKB ^ (CLKBMUX == "INV");

  function automatic bit selected(input [2:0] chip_select, input [39:0] decode);
    for (int k = 0; k < 3; k++)
      if (chip_select[k] != (decode[8*k +: 8] == "1")) return 1'b0;
    return 1'b1;
  endfunction

  wire enable_a = CEA && selected({CSA2, CSA1, CSA0}, CSDECODE_A);
  wire enable_b = CEB && selected({CSB2, CSB1, CSB0}, CSDECODE_B);

  // STORAGE
  // 2,048 bytes of 9 bits. An 18-bit word holds two bytes, low byte on bits 8:0, as in INITVAL, and a 36-bit
  // word holds four.
  reg [8:0] bytes [0:2047];

  initial begin
    reg [319:0] rows [0:63];
    rows = '{INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
             INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
             INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
             INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
             INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
             INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
             INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
             INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F};
    for (int row = 0; row < 64; row++)
      for (int slot = 0; slot < 16; slot++) begin
        bytes[2 * (16 * row + slot)]     = rows[row][20 * slot +: 9];
        bytes[2 * (16 * row + slot) + 1] = rows[row][20 * slot + 9 +: 9];
      end
  end

  // Byte index and count of a port's word, from its address and width
  function automatic int first_byte(input [13:0] address, input integer width);
    case (width)
      9:       return int'(address[13:3]);
      18:      return 2 * int'(address[13:4]);
      default: return 4 * int'(address[13:5]);
    endcase
  endfunction

  // PORTS
  // Writes land as nonblocking updates, so a read on the other port at the same edge sees the old word, as
  // the RTL's memories do. The output reset is taken at the clock edge in both reset modes, which is exact
  // only while RST is tied low, as Yosys leaves it for memories without a read reset.
  wire [1:0]       clock = {clock_b, clock_a};
  wire [1:0]       enable = {enable_b, enable_a};
  wire [1:0]       write = {WEB, WEA};
  wire [1:0]       reset = {RSTB, RSTA};
  wire [1:0][13:0] address = {address_b, address_a};
  wire [1:0][17:0] data = {data_b, data_a};

  for (genvar port = 0; port < 2; port++) begin : side
    localparam integer WIDTH = port == 0 ? DATA_WIDTH_A : DATA_WIDTH_B;
    localparam         WRITEMODE = port == 0 ? WRITEMODE_A : WRITEMODE_B;
    reg [17:0] out = 18'd0;

    always @(posedge clock[port])
      if (reset[port]) begin
        out <= 18'd0;
        if (port == 1) wide_low <= 18'd0;
      end else if (enable[port]) begin
        int         base;
        reg  [17:0] old_word, new_word;
        base = first_byte(address[port], WIDTH);
        old_word = {bytes[base + 1 & 2047], bytes[base]};
        new_word = old_word;
        if (WIDE) begin
          if (port == 0 && write[port])
            for (int k = 0; k < 4; k++)
              if (address[port][k]) bytes[base + k] <= k < 2 ? data[0][9 * k +: 9] : data[1][9 * (k - 2) +: 9];
          if (port == 1) begin
            wide_low <= old_word;
            out <= {bytes[base + 3], bytes[base + 2]};
          end
        end else if (write[port]) begin
          if (WIDTH == 9) begin
            bytes[base] <= data[port][8:0];
            new_word[8:0] = data[port][8:0];
          end else
            for (int k = 0; k < 2; k++)
              if (address[port][k]) begin
                bytes[base + k] <= data[port][9 * k +: 9];
                new_word[9 * k +: 9] = data[port][9 * k +: 9];
              end
          if (WRITEMODE == "WRITETHROUGH") out <= new_word;
          else if (WRITEMODE == "READBEFOREWRITE") out <= old_word;
        end else
          out <= WIDTH == 9 ? {9'd0, old_word[8:0]} : old_word;
      end
  end

endmodule
