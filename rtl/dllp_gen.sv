// Builds the DLLP frames of the transmit path: InitFC sets, then ACK or NAK with UpdateFC.
module dllp_gen
  import silistra_pkg::*;
#(
  parameter int BUFFER_ENTRIES = RX_CREDIT_ENTRIES  // receive buffer entries behind the advertised credits
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ack_pending,
  input  logic         nak_pending,
  input  logic [11:0]  acknak_seq,
  output logic         acknak_sent,
  input  logic         fc_update_pending,
  input  logic [1:0]   fc_update_type,
  input  logic [7:0]   fc_update_hdr,
  input  logic [11:0]  fc_update_data,
  output logic         fc_update_sent,
  input  logic         fc_init_done,
  output logic         dllp_valid,
  output logic [2:0]   dllp_len,
  output logic [127:0] dllp_frame,
  input  logic         dllp_take
);

  localparam int REPEAT_BITS = $clog2(INITFC_REPEAT);

  // FRAME HEADERS
  localparam logic [23:0] FIELDS_ONE = {PATH_PCIE, FRAME_DLLP, 1'b0, 1'b0, 9'd0, 7'd2};
  localparam logic [23:0] FIELDS_TWO = {PATH_PCIE, FRAME_DLLP, 1'b0, 1'b0, 9'd0, 7'd3};
  localparam logic [31:0] HEADER_ONE = {frame_hec(FIELDS_ONE), FIELDS_ONE};
  localparam logic [31:0] HEADER_TWO = {frame_hec(FIELDS_TWO), FIELDS_TWO};

  // INITFC BODIES
  localparam int SCALE = BUFFER_ENTRIES / RX_CREDIT_ENTRIES;
  localparam logic [31:0] INIT_P = {DLLP_INITFC_P, 8'(SCALE * RX_CREDIT_P_HDR), 4'd0, 12'(SCALE * RX_CREDIT_P_DATA)};
  localparam logic [31:0] INIT_NP = {DLLP_INITFC_NP, 8'(SCALE * RX_CREDIT_NP_HDR), 4'd0, 12'(SCALE * RX_CREDIT_NP_DATA)};
  localparam logic [31:0] INIT_CPL = {DLLP_INITFC_CPL, 8'(SCALE * RX_CREDIT_CPL_HDR), 4'd0, 12'(SCALE * RX_CREDIT_CPL_DATA)};

  // The InitFC set goes out as two frames: P with NP, then Cpl alone.
  localparam logic [127:0] FRAME_INIT_FIRST = {dllp_crc16(INIT_NP), dllp_crc16(INIT_P), INIT_NP, INIT_P, HEADER_TWO};
  localparam logic [127:0] FRAME_INIT_SECOND = {32'd0, 16'd0, dllp_crc16(INIT_CPL), INIT_CPL, HEADER_ONE};

  // STATE
  logic                   valid_q;
  logic [2:0]             len_q;
  logic [127:0]           frame_q;
  logic                   carry_acknak_q;
  logic                   carry_nak_q;
  logic [11:0]            carry_seq_q;
  logic                   carry_fc_q;
  logic [1:0]             carry_fc_type_q;
  logic [7:0]             carry_fc_hdr_q;
  logic [11:0]            carry_fc_data_q;
  logic                   carry_init_first_q;
  logic                   carry_init_second_q;
  logic                   init_due_q;
  logic                   init_phase_q;           // 0: P and NP next, 1: Cpl next
  logic                   init_final_q;           // the set after fc_init_done is scheduled
  logic [REPEAT_BITS-1:0] repeat_q;

  assign dllp_valid = valid_q;
  assign dllp_len = len_q;
  assign dllp_frame = frame_q;

  // TAKE AND SENT REPORTS
  logic take;
  logic acknak_now;
  logic acknak_same;
  logic fc_same;

  assign take = dllp_take && valid_q;
  assign acknak_now = ack_pending || nak_pending;

  // A report goes back only when the frame still matches what is pending, so a change in the
  // cycle between build and take leaves the item pending for the next frame.
  assign acknak_same = acknak_now && (carry_nak_q == nak_pending) && (carry_seq_q == acknak_seq);
  assign fc_same = fc_update_pending && (carry_fc_type_q == fc_update_type) && (carry_fc_hdr_q == fc_update_hdr) && (carry_fc_data_q == fc_update_data);

  assign acknak_sent = take && carry_acknak_q && acknak_same;
  assign fc_update_sent = take && carry_fc_q && fc_same;

  // INITFC SCHEDULE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_due_q <= 1'b1;
      init_phase_q <= 1'b0;
      init_final_q <= 1'b0;
      repeat_q <= '0;
    end else begin
      repeat_q <= repeat_q + 1'b1;

      if (take && carry_init_first_q) begin
        init_phase_q <= 1'b1;
      end
      if (take && carry_init_second_q) begin
        init_due_q <= 1'b0;
        init_phase_q <= 1'b0;
      end

      if (fc_init_done && !init_final_q) begin
        init_final_q <= 1'b1;
        init_due_q <= 1'b1;
        init_phase_q <= 1'b0;
      end else if (!fc_init_done && repeat_q == '1) begin
        init_due_q <= 1'b1;
        init_phase_q <= 1'b0;
      end
    end
  end

  // BODIES AND CRCS
  logic [7:0]  acknak_type;
  logic [31:0] acknak_body;
  logic [7:0]  fc_code;
  logic [31:0] fc_body;
  logic [15:0] acknak_crc;
  logic [15:0] fc_crc;

  assign acknak_type = nak_pending ? DLLP_NAK : DLLP_ACK;
  assign acknak_body = {acknak_type, 12'd0, acknak_seq};

  always_comb begin
    case (fc_update_type)
      FC_NP: fc_code = DLLP_UPDATEFC_NP;
      FC_CPL: fc_code = DLLP_UPDATEFC_CPL;
      default: fc_code = DLLP_UPDATEFC_P;
    endcase
  end

  assign fc_body = {fc_code, fc_update_hdr, 4'd0, fc_update_data};
  assign acknak_crc = dllp_crc16(acknak_body);
  assign fc_crc = dllp_crc16(fc_body);

  // FRAME BUILD
  // The frame is rebuilt every cycle from the current requests. After a take it stays empty
  // for one cycle, so the pending flags that the take cleared are seen before the next build.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      len_q <= 3'd3;
      frame_q <= '0;
      carry_acknak_q <= 1'b0;
      carry_nak_q <= 1'b0;
      carry_seq_q <= '0;
      carry_fc_q <= 1'b0;
      carry_fc_type_q <= '0;
      carry_fc_hdr_q <= '0;
      carry_fc_data_q <= '0;
      carry_init_first_q <= 1'b0;
      carry_init_second_q <= 1'b0;
    end else begin
      carry_nak_q <= nak_pending;
      carry_seq_q <= acknak_seq;
      carry_fc_type_q <= fc_update_type;
      carry_fc_hdr_q <= fc_update_hdr;
      carry_fc_data_q <= fc_update_data;

      if (take) begin
        valid_q <= 1'b0;
        carry_acknak_q <= 1'b0;
        carry_fc_q <= 1'b0;
        carry_init_first_q <= 1'b0;
        carry_init_second_q <= 1'b0;
      end else if (init_due_q) begin
        valid_q <= 1'b1;
        carry_acknak_q <= 1'b0;
        carry_fc_q <= 1'b0;
        carry_init_first_q <= !init_phase_q;
        carry_init_second_q <= init_phase_q;
        if (init_phase_q) begin
          len_q <= 3'd3;
          frame_q <= FRAME_INIT_SECOND;
        end else begin
          len_q <= 3'd4;
          frame_q <= FRAME_INIT_FIRST;
        end
      end else begin
        valid_q <= acknak_now || fc_update_pending;
        carry_acknak_q <= acknak_now;
        carry_fc_q <= fc_update_pending;
        carry_init_first_q <= 1'b0;
        carry_init_second_q <= 1'b0;
        if (acknak_now && fc_update_pending) begin
          len_q <= 3'd4;
          frame_q <= {fc_crc, acknak_crc, fc_body, acknak_body, HEADER_TWO};
        end else if (acknak_now) begin
          len_q <= 3'd3;
          frame_q <= {32'd0, 16'd0, acknak_crc, acknak_body, HEADER_ONE};
        end else begin
          len_q <= 3'd3;
          frame_q <= {32'd0, 16'd0, fc_crc, fc_body, HEADER_ONE};
        end
      end
    end
  end

endmodule
