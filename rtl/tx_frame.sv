// Packs TLPs, DLLP frames and marker sets into tunnel frames on the 64-bit transmit stream.
module tx_frame
  import silistra_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         tlp_valid,
  input  logic [63:0]  tlp_data,
  input  logic [1:0]   tlp_dwen,
  input  logic         tlp_sop,
  input  logic         tlp_eop,
  output logic         tlp_ready,
  input  logic         dllp_valid,
  input  logic [2:0]   dllp_len,
  input  logic [127:0] dllp_frame,
  output logic         dllp_take,
  input  logic         acknak_urgent,
  output logic [63:0]  tx_data,
  output logic [3:0]   tx_kind
);

  localparam int BUFFER_DWORDS = 6;
  localparam int MARKER_BITS = $clog2(MARKER_INTERVAL);

  localparam logic [1:0] MODE_GAP = 2'd0;   // frame boundary at the low dword
  localparam logic [1:0] MODE_TLP = 2'd1;   // inside a TLP frame
  localparam logic [1:0] MODE_DLLP = 2'd2;  // inside a DLLP frame
  localparam logic [1:0] MODE_SKIP = 2'd3;  // skip word of a marker set

  // The frame length comes from the TLP's dword count, so the end flag is not needed here.
  logic unused_eop;

  assign unused_eop = tlp_eop;

  // STATE
  logic [31:0]            buffer_q [BUFFER_DWORDS];
  logic                   first_q [BUFFER_DWORDS];  // dword is a TLP's sequence dword
  logic [2:0]             count_q;
  logic [7:0]             total_q;                  // dword count of the newest TLP written
  logic [1:0]             mode_q;
  logic [6:0]             frame_left_q;             // payload dwords left in the TLP frame
  logic [7:0]             tlp_left_q;               // TLP dwords not yet in a started frame
  logic                   tlp_open_q;
  logic [31:0]            continue_header_q;
  logic [31:0]            dllp_q [3];               // DLLP frame dwords still to send
  logic [1:0]             dllp_left_q;
  logic [MARKER_BITS-1:0] marker_count_q;
  logic                   marker_due_q;
  logic [1:0]             starts_q;                 // TLP starts since the last DLLP frame, up to 3
  logic [63:0]            tx_data_q;
  logic [3:0]             tx_kind_q;

  assign tx_data = tx_data_q;
  assign tx_kind = tx_kind_q;

  // TLP INTAKE
  logic       write;
  logic [7:0] write_total;

  assign tlp_ready = count_q <= 3'(BUFFER_DWORDS - 2);
  assign write = tlp_valid && tlp_ready;
  assign write_total = 8'd2 + 8'(tlp_header_dwords(tlp_data[63:32])) + 8'(tlp_payload_dwords(tlp_data[63:32]));

  // FRAME SIZES
  logic        first_last;
  logic [6:0]  first_len;
  logic [7:0]  first_rest;
  logic [31:0] first_header;
  logic        continue_last;
  logic [6:0]  continue_len;
  logic [7:0]  continue_rest;

  assign first_last = total_q <= 8'(FRAME_MAX_PAYLOAD);
  assign first_len = first_last ? total_q[6:0] : 7'(FRAME_MAX_PAYLOAD);
  assign first_rest = first_last ? 8'd0 : total_q - 8'(FRAME_MAX_PAYLOAD);
  assign first_header = {frame_hec({PATH_PCIE, FRAME_TLP, 1'b1, first_last, 9'd0, first_len}), PATH_PCIE, FRAME_TLP, 1'b1, first_last, 9'd0, first_len};

  assign continue_last = tlp_left_q <= 8'(FRAME_MAX_PAYLOAD);
  assign continue_len = continue_last ? tlp_left_q[6:0] : 7'(FRAME_MAX_PAYLOAD);
  assign continue_rest = tlp_left_q - 8'(continue_len);

  // ARBITRATION INPUTS
  logic high_offset;
  logic waiting_low;
  logic waiting_high;
  logic dllp_due;
  logic dllp_go_low;
  logic dllp_go_high;

  // A boundary in the high dword follows a TLP frame (one buffer dword used) or a DLLP frame.
  assign high_offset = mode_q == MODE_TLP;
  assign waiting_low = count_q != 3'd0 && first_q[0];
  assign waiting_high = high_offset ? (count_q > 3'd1 && first_q[1]) : (count_q != 3'd0 && first_q[0]);
  assign dllp_due = starts_q == 2'd3 || acknak_urgent;
  assign dllp_go_low = dllp_valid && (!waiting_low || dllp_due);
  assign dllp_go_high = dllp_valid && (!waiting_high || dllp_due);

  // SLOT DECISIONS
  logic [31:0] data_low;
  logic [31:0] data_high;
  logic [1:0]  kind_low;
  logic [1:0]  kind_high;
  logic [1:0]  consume;
  logic        boundary_high;
  logic        take_low;
  logic        take_high;
  logic        start_first;
  logic        marker_now;
  logic [1:0]  mode_next;
  logic [6:0]  frame_left_next;
  logic [7:0]  tlp_left_next;
  logic [1:0]  dllp_left_next;
  logic [31:0] dllp_next [3];

  always_comb begin
    data_low = '0;
    data_high = '0;
    kind_low = KIND_IDLE;
    kind_high = KIND_IDLE;
    consume = 2'd0;
    boundary_high = 1'b0;
    take_low = 1'b0;
    take_high = 1'b0;
    start_first = 1'b0;
    marker_now = 1'b0;
    mode_next = mode_q;
    frame_left_next = frame_left_q;
    tlp_left_next = tlp_left_q;
    dllp_left_next = dllp_left_q;
    dllp_next = dllp_q;

    case (mode_q)
      MODE_SKIP: begin
        kind_low = KIND_SKIP;
        kind_high = KIND_SKIP;
        mode_next = MODE_GAP;
      end

      MODE_TLP: begin
        if (count_q != 3'd0) begin
          data_low = buffer_q[0];
          kind_low = KIND_DATA;
          if (frame_left_q == 7'd1) begin
            consume = 2'd1;
            boundary_high = 1'b1;
          end else if (count_q >= 3'd2) begin
            data_high = buffer_q[1];
            kind_high = KIND_DATA;
            consume = 2'd2;
            frame_left_next = frame_left_q - 7'd2;
            if (frame_left_q == 7'd2) begin
              mode_next = MODE_GAP;
            end
          end else begin
            consume = 2'd1;
            frame_left_next = frame_left_q - 7'd1;
          end
        end
      end

      MODE_DLLP: begin
        data_low = dllp_q[0];
        kind_low = KIND_DATA;
        if (dllp_left_q == 2'd1) begin
          boundary_high = 1'b1;
        end else begin
          data_high = dllp_q[1];
          kind_high = KIND_DATA;
          dllp_left_next = dllp_left_q - 2'd2;
          dllp_next[0] = dllp_q[2];
          if (dllp_left_q == 2'd2) begin
            mode_next = MODE_GAP;
          end
        end
      end

      default: begin
        if (marker_due_q) begin
          kind_low = KIND_MARKER;
          kind_high = KIND_MARKER;
          marker_now = 1'b1;
          mode_next = MODE_SKIP;
        end else if (tlp_open_q) begin
          if (count_q != 3'd0) begin
            data_low = continue_header_q;
            kind_low = KIND_DATA;
            data_high = buffer_q[0];
            kind_high = KIND_DATA;
            consume = 2'd1;
            tlp_left_next = continue_rest;
            frame_left_next = continue_len - 7'd1;
            mode_next = (continue_len == 7'd1) ? MODE_GAP : MODE_TLP;
          end
        end else if (dllp_go_low) begin
          take_low = 1'b1;
          data_low = dllp_frame[31:0];
          kind_low = KIND_DATA;
          data_high = dllp_frame[63:32];
          kind_high = KIND_DATA;
          dllp_next[0] = dllp_frame[95:64];
          dllp_next[1] = dllp_frame[127:96];
          dllp_left_next = (dllp_len == 3'd4) ? 2'd2 : 2'd1;
          mode_next = MODE_DLLP;
        end else if (waiting_low) begin
          start_first = 1'b1;
          data_low = first_header;
          kind_low = KIND_DATA;
          data_high = buffer_q[0];
          kind_high = KIND_DATA;
          consume = 2'd1;
          tlp_left_next = first_rest;
          frame_left_next = first_len - 7'd1;
          mode_next = MODE_TLP;
        end else if (count_q != 3'd0) begin
          // A dword outside any TLP can only come from a TLP longer than its header says. Drop it.
          consume = 2'd1;
        end
      end
    endcase

    // A frame that ended in the low dword is followed in the high dword by the next frame's
    // header when one is ready. A due marker set waits for the next word.
    if (boundary_high) begin
      mode_next = MODE_GAP;
      if (marker_due_q) begin
        kind_high = KIND_IDLE;
      end else if (tlp_open_q) begin
        if (count_q > 3'(high_offset)) begin
          data_high = continue_header_q;
          kind_high = KIND_DATA;
          tlp_left_next = continue_rest;
          frame_left_next = continue_len;
          mode_next = MODE_TLP;
        end
      end else if (dllp_go_high) begin
        take_high = 1'b1;
        data_high = dllp_frame[31:0];
        kind_high = KIND_DATA;
        dllp_next[0] = dllp_frame[63:32];
        dllp_next[1] = dllp_frame[95:64];
        dllp_next[2] = dllp_frame[127:96];
        dllp_left_next = (dllp_len == 3'd4) ? 2'd3 : 2'd2;
        mode_next = MODE_DLLP;
      end else if (waiting_high) begin
        start_first = 1'b1;
        data_high = first_header;
        kind_high = KIND_DATA;
        tlp_left_next = first_rest;
        frame_left_next = first_len;
        mode_next = MODE_TLP;
      end
    end
  end

  assign dllp_take = take_low || take_high;

  // BUFFER UPDATE
  // The write positions are decoded from the count for every possible consume, ahead of the slot
  // decision, so the late consume only selects among them.
  logic [2:0]               kept;
  logic [2:0]               count_next;
  logic [31:0]              buffer_next [BUFFER_DWORDS];
  logic                     first_next [BUFFER_DWORDS];
  logic [BUFFER_DWORDS-1:0] low_at [4];        // low dword goes to entry i after consuming c
  logic [BUFFER_DWORDS-1:0] high_at [4];
  logic [BUFFER_DWORDS-1:0] low_here;
  logic [BUFFER_DWORDS-1:0] high_here;

  assign kept = count_q - 3'(consume);

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int i = 0; i < BUFFER_DWORDS; i++) begin
        low_at[c][i] = write && tlp_dwen[0] && count_q - 3'(c) == 3'(i);
        high_at[c][i] = write && tlp_dwen[1] && count_q - 3'(c) + 3'(tlp_dwen[0]) == 3'(i);
      end
    end
    case (consume)
      2'd0: begin
        low_here = low_at[0];
        high_here = high_at[0];
      end
      2'd1: begin
        low_here = low_at[1];
        high_here = high_at[1];
      end
      2'd2: begin
        low_here = low_at[2];
        high_here = high_at[2];
      end
      default: begin
        low_here = low_at[3];
        high_here = high_at[3];
      end
    endcase
  end

  always_comb begin
    for (int i = 0; i < BUFFER_DWORDS; i++) begin
      buffer_next[i] = buffer_q[i];
      first_next[i] = first_q[i];
      if (32'(i) + 32'(consume) < BUFFER_DWORDS) begin
        buffer_next[i] = buffer_q[i + 32'(consume)];
        first_next[i] = first_q[i + 32'(consume)];
      end
      if (low_here[i]) begin
        buffer_next[i] = tlp_data[31:0];
        first_next[i] = tlp_sop;
      end
      if (high_here[i]) begin
        buffer_next[i] = tlp_data[63:32];
        first_next[i] = 1'b0;
      end
    end
  end

  assign count_next = kept + (write ? 3'(tlp_dwen[0]) + 3'(tlp_dwen[1]) : 3'd0);

  // REGISTERS
  // The DLLP dwords move only at a take and while a DLLP frame is sent.
  logic dllp_gclk;

  clock_gate u_dllp_gate (
    .clk     (clk),
    .enable  (dllp_take || (mode_q == MODE_DLLP && dllp_left_q != 2'd1)),
    .scan_en (scan_en),
    .gclk    (dllp_gclk)
  );

  always_ff @(posedge dllp_gclk) begin
    dllp_q <= dllp_next;
  end

  always_ff @(posedge clk) begin
    buffer_q <= buffer_next;
    continue_header_q <= {frame_hec({PATH_PCIE, FRAME_TLP, 1'b0, continue_last, 9'd0, continue_len}), PATH_PCIE, FRAME_TLP, 1'b0, continue_last, 9'd0, continue_len};
    if (write && tlp_sop) begin
      total_q <= write_total;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < BUFFER_DWORDS; i++) begin
        first_q[i] <= 1'b0;
      end
      count_q <= '0;
      mode_q <= MODE_GAP;
      frame_left_q <= '0;
      tlp_left_q <= '0;
      tlp_open_q <= 1'b0;
      dllp_left_q <= '0;
      marker_count_q <= '0;
      marker_due_q <= 1'b1;
      starts_q <= '0;
      tx_data_q <= '0;
      tx_kind_q <= {KIND_IDLE, KIND_IDLE};
    end else begin
      first_q <= first_next;
      count_q <= count_next;
      mode_q <= mode_next;
      frame_left_q <= frame_left_next;
      tlp_left_q <= tlp_left_next;
      tlp_open_q <= tlp_left_next != 8'd0;
      dllp_left_q <= dllp_left_next;
      tx_data_q <= {data_high, data_low};
      tx_kind_q <= {kind_high, kind_low};

      // Marker sets are at least MARKER_INTERVAL words apart.
      if (marker_now) begin
        marker_count_q <= MARKER_BITS'(1);
        marker_due_q <= 1'b0;
      end else if (!marker_due_q) begin
        marker_count_q <= marker_count_q + 1'b1;
        if (marker_count_q == '1) begin
          marker_due_q <= 1'b1;
        end
      end

      if (take_low || take_high) begin
        starts_q <= '0;
      end else if (start_first && starts_q != 2'd3) begin
        starts_q <= starts_q + 2'd1;
      end
    end
  end

endmodule
