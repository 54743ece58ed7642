// Tunnel-frame parser of the bonded receive stream, with the TLP stream, DLLP queue and router FIFO.
module rx_frame
  import silistra_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        bond_valid,
  input  logic [63:0] bond_data,
  input  logic [1:0]  bond_idle,
  input  logic        bond_marker,
  input  logic        bond_lost,
  output logic        tlp_valid,
  output logic [63:0] tlp_data,
  output logic [1:0]  tlp_dwen,
  output logic        tlp_sop,
  output logic        tlp_eop,
  output logic        tlp_abort,
  output logic        dllp_valid,
  output logic [31:0] dllp_body,
  output logic [15:0] dllp_crc,
  output logic        rtr_valid,
  output logic [63:0] rtr_data,
  output logic        rtr_sop,
  output logic        rtr_eop,
  output logic        rtr_next,
  output logic [1:0]  rtr_dwen,
  input  logic        rtr_ready,
  output logic        header_error,
  output logic        frame_error,
  output logic        router_drop
);

  localparam int FIFO_DWORDS = ROUTER_FIFO_DWORDS;
  localparam int BANK_ENTRIES = FIFO_DWORDS / 2;
  localparam int DLLP_SLOTS = 4;

  localparam logic [1:0] CLASS_DROP = 2'd0;
  localparam logic [1:0] CLASS_TLP = 2'd1;
  localparam logic [1:0] CLASS_DLLP = 2'd2;
  localparam logic [1:0] CLASS_ROUTER = 2'd3;

  // Header check as one XOR tree per bit, taken from the serial definition by linearity.
  function automatic logic [7:0][23:0] hec_masks();
    logic [7:0][23:0] masks;
    logic [7:0] column;
    masks = '0;
    for (int i = 0; i < 24; i++) begin
      column = frame_hec(24'(1) << i) ^ frame_hec(24'd0);
      for (int b = 0; b < 8; b++) begin
        masks[b][i] = column[b];
      end
    end
    return masks;
  endfunction

  localparam logic [7:0][23:0] HEC_MASK = hec_masks();
  localparam logic [7:0] HEC_BASE = frame_hec(24'd0);

  function automatic logic header_good(input logic [31:0] header);
    logic [7:0] hec;
    logic       length_good;
    logic       kind_good;
    for (int b = 0; b < 8; b++) begin
      hec[b] = HEC_BASE[b] ^ (^(HEC_MASK[b] & header[23:0]));
    end
    length_good = header[6:0] != 7'd0 && (!header[6] || header[5:0] == 6'd0);
    kind_good = header[23:20] != PATH_PCIE || !header[19];
    return hec == header[31:24] && length_good && kind_good;
  endfunction

  // Class of a good header, given whether a TLP is open at that point. A DLLP frame of any length
  // but two or three dwords can't be split, so it is dropped.
  function automatic logic [1:0] header_class(input logic [3:0] path, input logic dllp, input logic first,
                                              input logic [6:0] length, input logic tlp_open);
    if (path != PATH_PCIE) return CLASS_ROUTER;
    if (dllp) return (length == 7'd2 || length == 7'd3) ? CLASS_DLLP : CLASS_DROP;
    if (first || tlp_open) return CLASS_TLP;
    return CLASS_DROP;
  endfunction

  // A first frame while a TLP is open, or a later frame while none is.
  function automatic logic header_misplaced(input logic [3:0] path, input logic dllp, input logic first,
                                            input logic tlp_open);
    return path == PATH_PCIE && !dllp && first == tlp_open;
  endfunction

  // PARSE STATE
  logic       hunt_q;
  logic       open_q;                      // a frame is open
  logic [6:0] left_q;                      // payload dwords left in the open frame
  logic [1:0] class_q;
  logic       start_q;                     // next payload dword is the frame's first
  logic       first_q;
  logic       last_q;
  logic       pair_q;                      // DLLP frame with two DLLPs
  logic       tlp_open_q;                  // a TLP has started and not ended

  // DWORD ROLES
  logic [31:0] dword0;
  logic [31:0] dword1;
  logic        word;
  logic        good0;
  logic        good1;
  logic        head0;
  logic        head1;
  logic        pay0;
  logic        pay1;
  logic        end0;
  logic        tlp_end0;
  logic        tlp_open1;
  logic [1:0]  class0;
  logic [1:0]  class1;
  logic [6:0]  left1;
  logic [1:0]  pay_class1;
  logic        start1;
  logic        first1;
  logic        last1;
  logic        pair1;

  assign dword0 = bond_data[31:0];
  assign dword1 = bond_data[63:32];
  assign word = bond_valid && !bond_lost && !bond_marker;
  assign good0 = header_good(dword0);
  assign good1 = header_good(dword1);

  // Idle dwords are skipped inside frames as well as between them.
  assign head0 = word && !hunt_q && !open_q && !bond_idle[0];
  assign pay0 = word && open_q && !bond_idle[0];
  assign end0 = pay0 && left_q == 7'd1;
  assign tlp_end0 = end0 && class_q == CLASS_TLP && last_q;
  assign tlp_open1 = tlp_open_q && !tlp_end0;
  assign class0 = header_class(dword0[23:20], dword0[18], dword0[17], dword0[6:0], tlp_open_q);
  assign class1 = header_class(dword1[23:20], dword1[18], dword1[17], dword1[6:0], tlp_open1);

  // The high dword is a header only after a skipped low dword or a frame end, never behind a header.
  assign head1 = word && !bond_idle[1] && ((!hunt_q && !open_q && bond_idle[0]) || end0);
  assign pay1 = word && !bond_idle[1] && ((head0 && good0) || (open_q && !end0));

  always_comb begin
    if (head0) begin
      left1 = dword0[6:0];
      pay_class1 = class0;
      start1 = 1'b1;
      first1 = dword0[17];
      last1 = dword0[16];
      pair1 = dword0[6:0] == 7'd3;
    end else begin
      left1 = pay0 ? left_q - 7'd1 : left_q;
      pay_class1 = class_q;
      start1 = start_q && !pay0;
      first1 = first_q;
      last1 = last_q;
      pair1 = pair_q;
    end
  end

  // EVENTS
  logic bad0;
  logic bad1;
  logic restart0;
  logic restart1;
  logic abort_tlp;
  logic abort_router;
  logic misplaced;
  logic broken;

  assign bad0 = head0 && !good0;
  assign bad1 = head1 && !good1;
  assign restart0 = head0 && good0 && class0 == CLASS_TLP && dword0[17] && tlp_open_q;
  assign restart1 = head1 && good1 && class1 == CLASS_TLP && dword1[17] && tlp_open1;
  assign broken = bond_lost || (bond_valid && bond_marker);
  assign misplaced = (head0 && good0 && header_misplaced(dword0[23:20], dword0[18], dword0[17], tlp_open_q))
                  || (head1 && good1 && header_misplaced(dword1[23:20], dword1[18], dword1[17], tlp_open1));
  assign abort_tlp = (bond_lost && tlp_open_q)
                  || (bond_valid && bond_marker && open_q && tlp_open_q)
                  || (bad0 && tlp_open_q)
                  || restart0
                  || (bad1 && tlp_open1)
                  || restart1;
  assign abort_router = broken && open_q && class_q == CLASS_ROUTER;

  // NEXT PARSE STATE
  logic       hunt_next;
  logic       open_next;
  logic [6:0] left_next;
  logic [1:0] class_next;
  logic       start_next;
  logic       first_next;
  logic       last_next;
  logic       pair_next;
  logic       tlp_open_mid;
  logic       tlp_open_next;

  always_comb begin
    hunt_next = hunt_q || bad0 || bad1;
    open_next = open_q;
    left_next = left_q;
    class_next = class_q;
    start_next = start_q;
    first_next = first_q;
    last_next = last_q;
    pair_next = pair_q;

    if (head1) begin
      open_next = good1;
      left_next = dword1[6:0];
      class_next = class1;
      start_next = 1'b1;
      first_next = dword1[17];
      last_next = dword1[16];
      pair_next = dword1[6:0] == 7'd3;
    end else if (pay1) begin
      open_next = left1 != 7'd1;
      left_next = left1 - 7'd1;
      class_next = pay_class1;
      start_next = 1'b0;
      first_next = first1;
      last_next = last1;
      pair_next = pair1;
    end else if (head0) begin
      open_next = good0;
      left_next = dword0[6:0];
      class_next = class0;
      start_next = 1'b1;
      first_next = dword0[17];
      last_next = dword0[16];
      pair_next = dword0[6:0] == 7'd3;
    end else if (pay0) begin
      open_next = !end0;
      left_next = left_q - 7'd1;
      start_next = 1'b0;
    end

    // TLP open across frames
    tlp_open_mid = tlp_open_q;
    if (bad0 || tlp_end0) begin
      tlp_open_mid = 1'b0;
    end else if (head0 && good0 && class0 == CLASS_TLP) begin
      tlp_open_mid = 1'b1;
    end
    tlp_open_next = tlp_open_mid;
    if (bad1 || (pay1 && pay_class1 == CLASS_TLP && last1 && left1 == 7'd1)) begin
      tlp_open_next = 1'b0;
    end else if (head1 && good1 && class1 == CLASS_TLP) begin
      tlp_open_next = 1'b1;
    end

    if (bond_lost) begin
      hunt_next = 1'b1;
      open_next = 1'b0;
      tlp_open_next = 1'b0;
    end else if (bond_valid && bond_marker) begin
      hunt_next = 1'b0;
      open_next = 1'b0;
      tlp_open_next = tlp_open_q && !open_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hunt_q <= 1'b1;
      open_q <= 1'b0;
      tlp_open_q <= 1'b0;
    end else begin
      hunt_q <= hunt_next;
      open_q <= open_next;
      tlp_open_q <= tlp_open_next;
    end
  end

  always_ff @(posedge clk) begin
    left_q <= left_next;
    class_q <= class_next;
    start_q <= start_next;
    first_q <= first_next;
    last_q <= last_next;
    pair_q <= pair_next;
  end

  // PARSED DWORD REGISTERS
  logic [63:0] a_data_q;
  logic [1:0]  a_tlp_q;
  logic [1:0]  a_sop_q;
  logic [1:0]  a_eop_q;
  logic [1:0]  a_dllp_q;
  logic [1:0]  a_body0_q;                  // DLLP frame's first payload dword
  logic [1:0]  a_check_q;                  // DLLP frame's CRC dword
  logic        a_pair_q;
  logic [1:0]  a_rtr_q;
  logic [1:0]  a_rtr_head_q;
  logic [1:0]  a_rtr_end_q;
  logic [6:0]  a_rtr_size_q;               // header plus payload dwords
  logic        a_abort_tlp_q;
  logic        a_abort_router_q;

  logic [1:0] tlp_dword;
  logic [1:0] rtr_head;
  logic [1:0] rtr_pay;

  // A TLP dword ahead of an abort in the same word belongs to the aborted TLP, so it is dropped.
  assign tlp_dword[0] = pay0 && class_q == CLASS_TLP && !restart1 && !(bad1 && tlp_open1);
  assign tlp_dword[1] = pay1 && pay_class1 == CLASS_TLP;
  assign rtr_head[0] = head0 && good0 && class0 == CLASS_ROUTER;
  assign rtr_head[1] = head1 && good1 && class1 == CLASS_ROUTER;
  assign rtr_pay[0] = pay0 && class_q == CLASS_ROUTER;
  assign rtr_pay[1] = pay1 && pay_class1 == CLASS_ROUTER;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_tlp_q <= '0;
      a_dllp_q <= '0;
      a_rtr_q <= '0;
      a_abort_tlp_q <= 1'b0;
      a_abort_router_q <= 1'b0;
      header_error <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      a_tlp_q <= tlp_dword;
      a_dllp_q[0] <= pay0 && class_q == CLASS_DLLP;
      a_dllp_q[1] <= pay1 && pay_class1 == CLASS_DLLP;
      a_rtr_q <= rtr_head | rtr_pay;
      a_abort_tlp_q <= abort_tlp;
      a_abort_router_q <= abort_router;
      header_error <= bad0 || bad1;
      frame_error <= (broken && open_q) || misplaced;
    end
  end

  always_ff @(posedge clk) begin
    a_data_q <= bond_data;
    a_sop_q[0] <= start_q && first_q;
    a_sop_q[1] <= start1 && first1;
    a_eop_q[0] <= left_q == 7'd1 && last_q;
    a_eop_q[1] <= left1 == 7'd1 && last1;
    a_body0_q[0] <= start_q;
    a_body0_q[1] <= start1;
    a_check_q[0] <= left_q == 7'd1;
    a_check_q[1] <= left1 == 7'd1;
    a_pair_q <= pay1 ? pair1 : pair_q;
    a_rtr_head_q <= rtr_head;
    a_rtr_end_q[0] <= left_q == 7'd1;
    a_rtr_end_q[1] <= left1 == 7'd1;
    a_rtr_size_q <= (rtr_head[0] ? dword0[6:0] : dword1[6:0]) + 7'd1;
  end

  // TLP STREAM
  // Dwords are packed from the low half; a dword waits in hold_q for its partner. A TLP's first
  // dword always opens a new beat and its LCRC dword always closes one.
  logic [31:0] hold_q;
  logic        hold_valid_q;
  logic        hold_sop_q;
  logic        hold_eop_q;

  logic [31:0] in_data [2];
  logic        in_sop [2];
  logic        in_eop [2];
  logic [1:0]  in_count;
  logic [31:0] cat_data [3];
  logic        cat_sop [3];
  logic        cat_eop [3];
  logic [1:0]  cat_count;
  logic        keep_hold;
  logic        emit;
  logic        emit_pair;
  logic        next_hold_valid;
  logic [31:0] next_hold;
  logic        next_hold_sop;
  logic        next_hold_eop;

  always_comb begin
    in_data[0] = a_tlp_q[0] ? a_data_q[31:0] : a_data_q[63:32];
    in_sop[0] = a_tlp_q[0] ? a_sop_q[0] : a_sop_q[1];
    in_eop[0] = a_tlp_q[0] ? a_eop_q[0] : a_eop_q[1];
    in_data[1] = a_data_q[63:32];
    in_sop[1] = a_sop_q[1];
    in_eop[1] = a_eop_q[1];
    in_count = 2'(a_tlp_q[0]) + 2'(a_tlp_q[1]);

    keep_hold = hold_valid_q && !a_abort_tlp_q;
    if (keep_hold) begin
      cat_data[0] = hold_q;
      cat_sop[0] = hold_sop_q;
      cat_eop[0] = hold_eop_q;
      cat_data[1] = in_data[0];
      cat_sop[1] = in_sop[0];
      cat_eop[1] = in_eop[0];
      cat_data[2] = in_data[1];
      cat_sop[2] = in_sop[1];
      cat_eop[2] = in_eop[1];
      cat_count = in_count + 2'd1;
    end else begin
      cat_data[0] = in_data[0];
      cat_sop[0] = in_sop[0];
      cat_eop[0] = in_eop[0];
      cat_data[1] = in_data[1];
      cat_sop[1] = in_sop[1];
      cat_eop[1] = in_eop[1];
      cat_data[2] = in_data[1];
      cat_sop[2] = in_sop[1];
      cat_eop[2] = in_eop[1];
      cat_count = in_count;
    end

    emit = 1'b0;
    emit_pair = 1'b0;
    next_hold_valid = 1'b0;
    next_hold = cat_data[0];
    next_hold_sop = cat_sop[0];
    next_hold_eop = cat_eop[0];
    if (cat_count != 2'd0) begin
      if (cat_eop[0] || (cat_sop[1] && cat_count != 2'd1)) begin
        // An LCRC dword leaves alone; the next TLP's dword after it waits.
        emit = cat_eop[0];
        next_hold_valid = cat_count >= 2'd2;
        next_hold = cat_data[1];
        next_hold_sop = cat_sop[1];
        next_hold_eop = cat_eop[1];
      end else if (cat_count == 2'd1) begin
        next_hold_valid = 1'b1;
      end else begin
        emit = 1'b1;
        emit_pair = 1'b1;
        next_hold_valid = cat_count == 2'd3;
        next_hold = cat_data[2];
        next_hold_sop = cat_sop[2];
        next_hold_eop = cat_eop[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      tlp_valid <= 1'b0;
      tlp_abort <= 1'b0;
    end else begin
      hold_valid_q <= next_hold_valid;
      tlp_valid <= emit;
      tlp_abort <= a_abort_tlp_q;
    end
  end

  always_ff @(posedge clk) begin
    hold_q <= next_hold;
    hold_sop_q <= next_hold_sop;
    hold_eop_q <= next_hold_eop;
    tlp_data <= {cat_data[1], cat_data[0]};
    tlp_dwen <= emit_pair ? 2'b11 : 2'b01;
    tlp_sop <= cat_sop[0];
    tlp_eop <= emit_pair ? cat_eop[1] : cat_eop[0];
  end

  // DLLP QUEUE
  logic [31:0] body0_q;
  logic [31:0] body1_q;
  logic [47:0] dllp_slot [DLLP_SLOTS];
  logic [2:0]  dllp_wptr_q;
  logic [2:0]  dllp_rptr_q;

  logic [31:0] body0;
  logic [31:0] body1;
  logic [31:0] check;
  logic        check_now;
  logic        check_pair;
  logic        body0_load_high;
  logic        body0_load_low;
  logic        body1_load_high;
  logic        body1_load_low;
  logic        dllp_write;
  logic [2:0]  dllp_fill;
  logic        dllp_room;
  logic        dllp_pop;

  assign body0_load_high = a_dllp_q[1] && a_body0_q[1];
  assign body0_load_low = a_dllp_q[0] && a_body0_q[0];
  assign body1_load_high = a_dllp_q[1] && !a_body0_q[1] && !a_check_q[1];
  assign body1_load_low = a_dllp_q[0] && !a_body0_q[0] && !a_check_q[0];

  always_comb begin
    body0 = body0_q;
    body1 = body1_q;
    if (body0_load_low) begin
      body0 = a_data_q[31:0];
    end
    if (body1_load_low) begin
      body1 = a_data_q[31:0];
    end
    check_now = (a_dllp_q[0] && a_check_q[0]) || (a_dllp_q[1] && a_check_q[1]);
    check = (a_dllp_q[1] && a_check_q[1]) ? a_data_q[63:32] : a_data_q[31:0];
    check_pair = a_pair_q;
  end

  assign dllp_fill = dllp_wptr_q - dllp_rptr_q;
  assign dllp_room = dllp_fill <= 3'(DLLP_SLOTS - 2);
  assign dllp_pop = dllp_fill != 3'd0;
  assign dllp_write = check_now && dllp_room;

  // DLLP bodies
  logic body0_gclk;
  logic body1_gclk;

  clock_gate u_body0_gate (
    .clk     (clk),
    .enable  (body0_load_high || body0_load_low),
    .scan_en (scan_en),
    .gclk    (body0_gclk)
  );

  clock_gate u_body1_gate (
    .clk     (clk),
    .enable  (body1_load_high || body1_load_low),
    .scan_en (scan_en),
    .gclk    (body1_gclk)
  );

  always_ff @(posedge body0_gclk) begin
    body0_q <= body0_load_high ? a_data_q[63:32] : a_data_q[31:0];
  end

  always_ff @(posedge body1_gclk) begin
    body1_q <= body1_load_high ? a_data_q[63:32] : a_data_q[31:0];
  end

  // DLLP slots
  // A pair writes its first DLLP at the write pointer and its second in the slot after it.
  for (genvar k = 0; k < DLLP_SLOTS; k++) begin : g_slot
    logic        first_here;
    logic        second_here;
    logic        slot_gclk;
    logic [47:0] dllp_slot_q;

    assign first_here = dllp_wptr_q[1:0] == 2'(k);
    assign second_here = check_pair && dllp_wptr_q[1:0] + 2'd1 == 2'(k);

    clock_gate u_gate (
      .clk     (clk),
      .enable  (dllp_write && (first_here || second_here)),
      .scan_en (scan_en),
      .gclk    (slot_gclk)
    );

    always_ff @(posedge slot_gclk) begin
      dllp_slot_q <= first_here ? {check[15:0], body0} : {check[31:16], body1};
    end

    assign dllp_slot[k] = dllp_slot_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dllp_wptr_q <= '0;
      dllp_rptr_q <= '0;
      dllp_valid <= 1'b0;
    end else begin
      if (dllp_write) begin
        dllp_wptr_q <= dllp_wptr_q + (check_pair ? 3'd2 : 3'd1);
      end
      if (dllp_pop) begin
        dllp_rptr_q <= dllp_rptr_q + 3'd1;
      end
      dllp_valid <= dllp_pop;
    end
  end

  always_ff @(posedge clk) begin
    {dllp_crc, dllp_body} <= dllp_slot[dllp_rptr_q[1:0]];
  end

  // ROUTER FIFO ADMISSION
  // free_q counts dwords neither stored nor reserved. A frame reserves its whole size at its header.
  logic [7:0] wptr_q;                      // next dword position
  logic [7:0] frame_start_q;
  logic [6:0] frame_size_q;
  logic       rtr_open_q;
  logic       rtr_drop_q;
  logic [7:0] free_q;
  logic [1:0] read_count_q;                // dwords read out last cycle

  logic        admit;
  logic [1:0]  write_count;
  logic [32:0] write_entry [2];
  logic        commit;
  logic [6:0]  commit_size;
  logic        rtr_open_next;
  logic        rtr_drop_next;
  logic [7:0]  frame_start_next;
  logic [6:0]  frame_size_next;
  logic [7:0]  free_base;
  logic [7:0]  free_next;
  logic        admit_seen;
  logic [7:0]  wptr_base;
  logic [7:0]  wptr_plus1;
  logic [7:0]  wptr_plus2;
  logic [7:0]  wptr_next;

  assign admit = free_q >= {1'b0, a_rtr_size_q};
  assign wptr_base = (a_abort_router_q && rtr_open_q) ? frame_start_q : wptr_q;

  always_comb begin
    rtr_open_next = rtr_open_q;
    rtr_drop_next = rtr_drop_q;
    frame_start_next = frame_start_q;
    frame_size_next = frame_size_q;
    write_count = 2'd0;
    write_entry[0] = {1'b0, a_data_q[31:0]};
    write_entry[1] = {1'b0, a_data_q[63:32]};
    commit = 1'b0;
    commit_size = frame_size_q;
    admit_seen = 1'b0;

    if (a_abort_router_q) begin
      rtr_open_next = 1'b0;
      rtr_drop_next = 1'b0;
    end

    for (int j = 0; j < 2; j++) begin
      if (a_rtr_q[j]) begin
        if (a_rtr_head_q[j]) begin
          rtr_open_next = admit;
          rtr_drop_next = !admit;
          if (admit) begin
            admit_seen = 1'b1;
            frame_size_next = a_rtr_size_q;
            frame_start_next = (write_count == 2'd0) ? wptr_base : wptr_plus1;
          end
        end
        if (rtr_open_next) begin
          write_entry[write_count[0]] = {!a_rtr_head_q[j] && a_rtr_end_q[j], a_data_q[32*j +: 32]};
          write_count = write_count + 2'd1;
          if (!a_rtr_head_q[j] && a_rtr_end_q[j]) begin
            commit = 1'b1;
            commit_size = frame_size_next;
            rtr_open_next = 1'b0;
          end
        end else if (!a_rtr_head_q[j] && a_rtr_end_q[j]) begin
          rtr_drop_next = 1'b0;
        end
      end
    end
  end

  // One-cycle-old read counts keep the output handshake out of this adder.
  assign free_base = free_q + 8'(read_count_q) + ((a_abort_router_q && rtr_open_q) ? 8'(frame_size_q) : 8'd0);
  assign free_next = admit_seen ? free_base - 8'(a_rtr_size_q) : free_base;

  assign wptr_plus1 = (wptr_base >= 8'(FIFO_DWORDS - 1)) ? wptr_base - 8'(FIFO_DWORDS - 1) : wptr_base + 8'd1;
  assign wptr_plus2 = (wptr_base >= 8'(FIFO_DWORDS - 2)) ? wptr_base - 8'(FIFO_DWORDS - 2) : wptr_base + 8'd2;
  assign wptr_next = (write_count == 2'd2) ? wptr_plus2 : (write_count == 2'd1) ? wptr_plus1 : wptr_base;

  // Writes go to the even and odd banks; the dword at wptr_base takes the first write.
  logic [6:0] bank_index;
  logic [6:0] bank_index_next;

  assign bank_index = wptr_base[7:1];
  assign bank_index_next = (bank_index == 7'(BANK_ENTRIES - 1)) ? 7'd0 : bank_index + 7'd1;

  // FIFO WRITE REGISTERS
  logic        wq_even_en_q;
  logic [6:0]  wq_even_index_q;
  logic [32:0] wq_even_entry_q;
  logic        wq_odd_en_q;
  logic [6:0]  wq_odd_index_q;
  logic [32:0] wq_odd_entry_q;
  logic        wq_commit_q;
  logic [6:0]  wq_commit_size_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtr_open_q <= 1'b0;
      rtr_drop_q <= 1'b0;
      wptr_q <= '0;
      free_q <= 8'(FIFO_DWORDS);
      wq_even_en_q <= 1'b0;
      wq_odd_en_q <= 1'b0;
      wq_commit_q <= 1'b0;
      router_drop <= 1'b0;
    end else begin
      rtr_open_q <= rtr_open_next;
      rtr_drop_q <= rtr_drop_next;
      wptr_q <= wptr_next;
      free_q <= free_next;
      wq_even_en_q <= write_count != 2'd0 && (!wptr_base[0] || write_count == 2'd2);
      wq_odd_en_q <= write_count != 2'd0 && (wptr_base[0] || write_count == 2'd2);
      wq_commit_q <= commit;
      router_drop <= |(a_rtr_q & a_rtr_head_q) && !admit;
    end
  end

  always_ff @(posedge clk) begin
    frame_start_q <= frame_start_next;
    frame_size_q <= frame_size_next;
    wq_commit_size_q <= commit_size;
    wq_even_index_q <= wptr_base[0] ? bank_index_next : bank_index;
    wq_odd_index_q <= bank_index;
    wq_even_entry_q <= wptr_base[0] ? write_entry[1] : write_entry[0];
    wq_odd_entry_q <= wptr_base[0] ? write_entry[0] : write_entry[1];
  end

  // FIFO STORAGE
  // Each entry has its own clock gate, so the write data needs no hold mux.
  logic [32:0] even_bank [BANK_ENTRIES];
  logic [32:0] odd_bank [BANK_ENTRIES];

  for (genvar k = 0; k < BANK_ENTRIES; k++) begin : g_entry
    logic        even_gclk;
    logic        odd_gclk;
    logic [32:0] even_q;
    logic [32:0] odd_q;

    clock_gate u_even_gate (
      .clk     (clk),
      .enable  (wq_even_en_q && wq_even_index_q == 7'(k)),
      .scan_en (scan_en),
      .gclk    (even_gclk)
    );

    clock_gate u_odd_gate (
      .clk     (clk),
      .enable  (wq_odd_en_q && wq_odd_index_q == 7'(k)),
      .scan_en (scan_en),
      .gclk    (odd_gclk)
    );

    always_ff @(posedge even_gclk) begin
      even_q <= wq_even_entry_q;
    end

    always_ff @(posedge odd_gclk) begin
      odd_q <= wq_odd_entry_q;
    end

    assign even_bank[k] = even_q;
    assign odd_bank[k] = odd_q;
  end

  // FIFO READ
  // avail_q counts complete-frame dwords not yet read. Reads take two dwords when there are two.
  logic [7:0] avail_q;
  logic [7:0] rptr_q;
  logic [6:0] read_even_q;
  logic [6:0] read_odd_q;
  logic       r1_valid_q;
  logic       r1_two_q;
  logic       r1_swap_q;
  logic [32:0] r1_even_q;
  logic [32:0] r1_odd_q;
  logic       frame_head_q;                // next dword out starts a frame

  logic       out_load;
  logic       issue;
  logic       take_two;
  logic [7:0] avail_base;
  logic [7:0] avail_next;
  logic [7:0] rptr_plus1;
  logic [7:0] rptr_plus2;
  logic [7:0] rptr_next;
  logic [6:0] half1;
  logic [6:0] half2;
  logic [6:0] half1_next;
  logic [6:0] half2_next;
  logic [6:0] read_even_next;
  logic [6:0] read_odd_next;

  assign out_load = !rtr_valid || rtr_ready;
  assign issue = avail_q != 8'd0 && (!r1_valid_q || out_load);
  assign take_two = avail_q >= 8'd2;

  assign avail_base = avail_q + (wq_commit_q ? {1'b0, wq_commit_size_q} : 8'd0);
  assign avail_next = !issue ? avail_base : take_two ? avail_base - 8'd2 : avail_base - 8'd1;

  assign rptr_plus1 = (rptr_q == 8'(FIFO_DWORDS - 1)) ? 8'd0 : rptr_q + 8'd1;
  assign rptr_plus2 = (rptr_q >= 8'(FIFO_DWORDS - 2)) ? rptr_q - 8'(FIFO_DWORDS - 2) : rptr_q + 8'd2;
  assign rptr_next = !issue ? rptr_q : take_two ? rptr_plus2 : rptr_plus1;

  // Bank indices of a position p: odd bank p/2, even bank (p+1)/2.
  assign half1 = rptr_plus1[7:1];
  assign half2 = rptr_plus2[7:1];
  assign half1_next = (half1 == 7'(BANK_ENTRIES - 1)) ? 7'd0 : half1 + 7'd1;
  assign half2_next = (half2 == 7'(BANK_ENTRIES - 1)) ? 7'd0 : half2 + 7'd1;

  always_comb begin
    read_even_next = read_even_q;
    read_odd_next = read_odd_q;
    if (issue) begin
      if (take_two) begin
        read_even_next = rptr_plus2[0] ? half2_next : half2;
        read_odd_next = half2;
      end else begin
        read_even_next = rptr_plus1[0] ? half1_next : half1;
        read_odd_next = half1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      avail_q <= '0;
      rptr_q <= '0;
      read_even_q <= '0;
      read_odd_q <= '0;
      read_count_q <= '0;
      r1_valid_q <= 1'b0;
    end else begin
      avail_q <= avail_next;
      rptr_q <= rptr_next;
      read_even_q <= read_even_next;
      read_odd_q <= read_odd_next;
      read_count_q <= !issue ? 2'd0 : take_two ? 2'd2 : 2'd1;
      if (issue) begin
        r1_valid_q <= 1'b1;
      end else if (out_load) begin
        r1_valid_q <= 1'b0;
      end
    end
  end

  logic r1_gclk;

  clock_gate u_r1_gate (
    .clk     (clk),
    .enable  (issue),
    .scan_en (scan_en),
    .gclk    (r1_gclk)
  );

  always_ff @(posedge r1_gclk) begin
    r1_even_q <= even_bank[read_even_q];
    r1_odd_q <= odd_bank[read_odd_q];
    r1_two_q <= take_two;
    r1_swap_q <= rptr_q[0];
  end

  // ROUTER OUTPUT REGISTERS
  logic [32:0] out_low;
  logic [32:0] out_high;

  assign out_low = r1_swap_q ? r1_odd_q : r1_even_q;
  assign out_high = r1_swap_q ? r1_even_q : r1_odd_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rtr_valid <= 1'b0;
      rtr_dwen <= 2'b00;
      rtr_sop <= 1'b0;
      rtr_next <= 1'b0;
      rtr_eop <= 1'b0;
      frame_head_q <= 1'b1;
    end else if (out_load) begin
      rtr_valid <= r1_valid_q;
      if (r1_valid_q) begin
        rtr_dwen <= r1_two_q ? 2'b11 : 2'b01;
        rtr_sop <= frame_head_q;
        rtr_next <= r1_two_q && out_low[32];
        rtr_eop <= r1_two_q ? out_high[32] : out_low[32];
        frame_head_q <= r1_two_q ? out_high[32] : out_low[32];
      end
    end
  end

  logic rtr_gclk;

  clock_gate u_rtr_gate (
    .clk     (clk),
    .enable  (out_load && r1_valid_q),
    .scan_en (scan_en),
    .gclk    (rtr_gclk)
  );

  always_ff @(posedge rtr_gclk) begin
    rtr_data <= {out_high[31:0], out_low[31:0]};
  end

endmodule
