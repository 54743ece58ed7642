// Constants and check functions shared by the link-layer units.
package silistra_pkg;

  // LANE CONTROL WORDS
  localparam logic [7:0] CODE_SKIP = 8'h1C;
  localparam logic [7:0] CODE_MARKER = 8'hBC;
  localparam logic [7:0] CODE_IDLE = 8'h7C;

  localparam logic [31:0] WORD_SKIP = {4{CODE_SKIP}};
  localparam logic [31:0] WORD_MARKER = {4{CODE_MARKER}};
  localparam logic [31:0] WORD_IDLE = {4{CODE_IDLE}};

  // WORD KINDS
  localparam logic [1:0] KIND_DATA = 2'd0;
  localparam logic [1:0] KIND_IDLE = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] KIND_SKIP = 2'd3;

  // MARKER SETS
  localparam int MARKER_INTERVAL = 1024;  // transmitted words from one marker set to the next

  // TUNNEL FRAME HEADER
  localparam int FRAME_MAX_PAYLOAD = 64;  // dwords
  localparam logic [3:0] PATH_PCIE = 4'd0;
  localparam logic [1:0] FRAME_TLP = 2'd0;
  localparam logic [1:0] FRAME_DLLP = 2'd1;

  // DLLP TYPES
  localparam logic [7:0] DLLP_ACK = 8'h00;
  localparam logic [7:0] DLLP_NAK = 8'h10;
  localparam logic [7:0] DLLP_INITFC_P = 8'h40;
  localparam logic [7:0] DLLP_INITFC_NP = 8'h50;
  localparam logic [7:0] DLLP_INITFC_CPL = 8'h60;
  localparam logic [7:0] DLLP_UPDATEFC_P = 8'h80;
  localparam logic [7:0] DLLP_UPDATEFC_NP = 8'h90;
  localparam logic [7:0] DLLP_UPDATEFC_CPL = 8'hA0;

  // CREDIT TYPES
  localparam logic [1:0] FC_P = 2'd0;
  localparam logic [1:0] FC_NP = 2'd1;
  localparam logic [1:0] FC_CPL = 2'd2;

  // ADVERTISED RECEIVE CREDITS FOR EACH 256 BUFFER ENTRIES
  localparam int RX_CREDIT_ENTRIES = 256;
  localparam int RX_CREDIT_P_HDR = 12;
  localparam int RX_CREDIT_P_DATA = 192;
  localparam int RX_CREDIT_NP_HDR = 4;
  localparam int RX_CREDIT_NP_DATA = 4;
  localparam int RX_CREDIT_CPL_HDR = 4;
  localparam int RX_CREDIT_CPL_DATA = 40;

  // SIZES AND DEFAULTS
  localparam int MAX_PAYLOAD_DW = 64;
  localparam int ROUTER_FIFO_DWORDS = 144;
  localparam int INITFC_REPEAT = 1024;
  localparam logic [15:0] ACKNAK_LATENCY_RESET = 16'd256;

  // IDENTITY AND REPLAY TIMER, RELEASE 1.5 AND DEEP-BUFFER DERIVATIVE
  localparam logic [15:0] BLOCK_NUMBER = 16'h5D11;
  localparam logic [15:0] REVISION = 16'h1500;  // release 1.5, no metal revision
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd2048;
  localparam logic [15:0] DEEP_BLOCK_NUMBER = 16'h5D12;
  localparam logic [15:0] DEEP_REVISION = 16'h1500;  // release 1.5, no metal revision
  localparam logic [15:0] DEEP_REPLAY_TIMEOUT_RESET = 16'd4096;

  // HEADER CHECK, CRC-8 x^8+x^2+x+1 OVER BITS 23:0, MSB FIRST
  function automatic logic [7:0] frame_hec(input logic [23:0] fields);
    logic [7:0] crc;
    crc = 8'hFF;
    for (int i = 23; i >= 0; i--) begin
      if (crc[7] ^ fields[i]) crc = {crc[6:0], 1'b0} ^ 8'h07;
      else crc = {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  // DLLP CHECK, CRC-16 x^16+x^12+x^3+x+1, MSB FIRST, COMPLEMENTED
  function automatic logic [15:0] dllp_crc16(input logic [31:0] body);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 31; i >= 0; i--) begin
      if (crc[15] ^ body[i]) crc = {crc[14:0], 1'b0} ^ 16'h100B;
      else crc = {crc[14:0], 1'b0};
    end
    return ~crc;
  endfunction

  // LCRC STEP, CRC-32 0x04C11DB7 OVER ONE DWORD, MSB FIRST, UNCOMPLEMENTED STATE
  function automatic logic [31:0] lcrc_step32(input logic [31:0] crc_in, input logic [31:0] dword);
    logic [31:0] crc;
    crc = crc_in;
    for (int i = 31; i >= 0; i--) begin
      if (crc[31] ^ dword[i]) crc = {crc[30:0], 1'b0} ^ 32'h04C1_1DB7;
      else crc = {crc[30:0], 1'b0};
    end
    return crc;
  endfunction

  // TLP HEADER FIELDS
  function automatic logic [1:0] tlp_credit_type(input logic [31:0] dw0);
    logic [4:0] tlp_type;
    tlp_type = dw0[28:24];
    if ((tlp_type == 5'b00000 && dw0[30]) || tlp_type[4:3] == 2'b10) return FC_P;
    if (tlp_type == 5'b01010 || tlp_type == 5'b01011) return FC_CPL;
    return FC_NP;
  endfunction

  function automatic logic [6:0] tlp_payload_dwords(input logic [31:0] dw0);
    if (!dw0[30]) return 7'd0;
    if (dw0[9:0] == 10'd0 || dw0[9:0] > 10'd64) return 7'd127;
    return dw0[6:0];
  endfunction

  function automatic logic [2:0] tlp_header_dwords(input logic [31:0] dw0);
    return dw0[29] ? 3'd4 : 3'd3;
  endfunction

endpackage
