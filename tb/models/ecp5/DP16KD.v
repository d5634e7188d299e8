// DP16KD behavioural model, 9, 18 and 36-bit ports
`timescale 1ns / 1ps

module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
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
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // The array is 1,024 rows of 18 bits. A 9-bit word is half a row, low half first, and a 36-bit word is
  // two rows, which is also the order of the initial values.
  reg [17:0] rows [0:1023];
  reg [17:0] out_a;
  reg [17:0] out_b;

  wire [17:0] data_a    = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b    = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a   = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire        clock_b   = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire        select_a  = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b  = {CSB2, CSB1, CSB0} == 3'b000;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

  integer i;

  task load_rows(input integer group, input [319:0] value);
    for (i = 0; i < 16; i = i + 1)
      rows[group * 16 + i] = value[i * 20 +: 18];
  endtask

  // Refuse every configuration that the model does not cover
  initial begin
    if (!((DATA_WIDTH_A == 9 && DATA_WIDTH_B == 9) || (DATA_WIDTH_A == 18 && DATA_WIDTH_B == 18) ||
          (DATA_WIDTH_A == 36 && DATA_WIDTH_B == 36)) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: configuration not modelled");
    load_rows(0, INITVAL_00);
    load_rows(1, INITVAL_01);
    load_rows(2, INITVAL_02);
    load_rows(3, INITVAL_03);
    load_rows(4, INITVAL_04);
    load_rows(5, INITVAL_05);
    load_rows(6, INITVAL_06);
    load_rows(7, INITVAL_07);
    load_rows(8, INITVAL_08);
    load_rows(9, INITVAL_09);
    load_rows(10, INITVAL_0A);
    load_rows(11, INITVAL_0B);
    load_rows(12, INITVAL_0C);
    load_rows(13, INITVAL_0D);
    load_rows(14, INITVAL_0E);
    load_rows(15, INITVAL_0F);
    load_rows(16, INITVAL_10);
    load_rows(17, INITVAL_11);
    load_rows(18, INITVAL_12);
    load_rows(19, INITVAL_13);
    load_rows(20, INITVAL_14);
    load_rows(21, INITVAL_15);
    load_rows(22, INITVAL_16);
    load_rows(23, INITVAL_17);
    load_rows(24, INITVAL_18);
    load_rows(25, INITVAL_19);
    load_rows(26, INITVAL_1A);
    load_rows(27, INITVAL_1B);
    load_rows(28, INITVAL_1C);
    load_rows(29, INITVAL_1D);
    load_rows(30, INITVAL_1E);
    load_rows(31, INITVAL_1F);
    load_rows(32, INITVAL_20);
    load_rows(33, INITVAL_21);
    load_rows(34, INITVAL_22);
    load_rows(35, INITVAL_23);
    load_rows(36, INITVAL_24);
    load_rows(37, INITVAL_25);
    load_rows(38, INITVAL_26);
    load_rows(39, INITVAL_27);
    load_rows(40, INITVAL_28);
    load_rows(41, INITVAL_29);
    load_rows(42, INITVAL_2A);
    load_rows(43, INITVAL_2B);
    load_rows(44, INITVAL_2C);
    load_rows(45, INITVAL_2D);
    load_rows(46, INITVAL_2E);
    load_rows(47, INITVAL_2F);
    load_rows(48, INITVAL_30);
    load_rows(49, INITVAL_31);
    load_rows(50, INITVAL_32);
    load_rows(51, INITVAL_33);
    load_rows(52, INITVAL_34);
    load_rows(53, INITVAL_35);
    load_rows(54, INITVAL_36);
    load_rows(55, INITVAL_37);
    load_rows(56, INITVAL_38);
    load_rows(57, INITVAL_39);
    load_rows(58, INITVAL_3A);
    load_rows(59, INITVAL_3B);
    load_rows(60, INITVAL_3C);
    load_rows(61, INITVAL_3D);
    load_rows(62, INITVAL_3E);
    load_rows(63, INITVAL_3F);
    out_a = 18'd0;
    out_b = 18'd0;
  end

  // Port A, and in 36-bit mode the write port, with byte enables on address bits 3:0
  always @(posedge clock_a) begin
    if (RESETMODE == "SYNC" && RSTA)
      out_a <= 18'd0;
    else if (CEA && select_a)
      case (DATA_WIDTH_A)
        9:
          if (WEA) begin
            rows[address_a[13:4]][address_a[3] * 9 +: 9] <= data_a[8:0];
            if (WRITEMODE_A == "WRITETHROUGH")         out_a <= {9'd0, data_a[8:0]};
            else if (WRITEMODE_A == "READBEFOREWRITE") out_a <= {9'd0, rows[address_a[13:4]][address_a[3] * 9 +: 9]};
          end else
            out_a <= {9'd0, rows[address_a[13:4]][address_a[3] * 9 +: 9]};
        18:
          if (WEA) begin
            if (address_a[0]) rows[address_a[13:4]][8:0]  <= data_a[8:0];
            if (address_a[1]) rows[address_a[13:4]][17:9] <= data_a[17:9];
            if (WRITEMODE_A == "WRITETHROUGH")
              out_a <= {address_a[1] ? data_a[17:9] : rows[address_a[13:4]][17:9],
                         address_a[0] ? data_a[8:0] : rows[address_a[13:4]][8:0]};
            else if (WRITEMODE_A == "READBEFOREWRITE")
              out_a <= rows[address_a[13:4]];
          end else
            out_a <= rows[address_a[13:4]];
        default:
          if (WEA) begin
            if (address_a[0]) rows[{address_a[13:5], 1'b0}][8:0]  <= data_a[8:0];
            if (address_a[1]) rows[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
            if (address_a[2]) rows[{address_a[13:5], 1'b1}][8:0]  <= data_b[8:0];
            if (address_a[3]) rows[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
          end
      endcase
  end

  // Port B, and in 36-bit mode the read port, which drives both outputs
  always @(posedge clock_b) begin
    if (RESETMODE == "SYNC" && RSTB) begin
      out_b <= 18'd0;
      if (DATA_WIDTH_B == 36) out_a <= 18'd0;
    end else if (CEB && select_b)
      case (DATA_WIDTH_B)
        9:
          if (WEB) begin
            rows[address_b[13:4]][address_b[3] * 9 +: 9] <= data_b[8:0];
            if (WRITEMODE_B == "WRITETHROUGH")         out_b <= {9'd0, data_b[8:0]};
            else if (WRITEMODE_B == "READBEFOREWRITE") out_b <= {9'd0, rows[address_b[13:4]][address_b[3] * 9 +: 9]};
          end else
            out_b <= {9'd0, rows[address_b[13:4]][address_b[3] * 9 +: 9]};
        18:
          if (WEB) begin
            if (address_b[0]) rows[address_b[13:4]][8:0]  <= data_b[8:0];
            if (address_b[1]) rows[address_b[13:4]][17:9] <= data_b[17:9];
            if (WRITEMODE_B == "WRITETHROUGH")
              out_b <= {address_b[1] ? data_b[17:9] : rows[address_b[13:4]][17:9],
                         address_b[0] ? data_b[8:0] : rows[address_b[13:4]][8:0]};
            else if (WRITEMODE_B == "READBEFOREWRITE")
              out_b <= rows[address_b[13:4]];
          end else
            out_b <= rows[address_b[13:4]];
        default: begin
          out_a <= rows[{address_b[13:5], 1'b0}];
          out_b <= rows[{address_b[13:5], 1'b1}];
        end
      endcase
  end

  // Asynchronous output resets
  always @(posedge RSTA)
    if (RESETMODE == "ASYNC") out_a <= 18'd0;

  always @(posedge RSTB)
    if (RESETMODE == "ASYNC") begin
      out_b <= 18'd0;
      if (DATA_WIDTH_B == 36) out_a <= 18'd0;
    end

endmodule
