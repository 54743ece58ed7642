// Flow-control credits: gates transmitted TLPs on the far end's limits and tracks our own allocation.
module fc_credit
  import silistra_pkg::*;
#(
  parameter int BUFFER_ENTRIES = RX_CREDIT_ENTRIES  // receive buffer entries behind the advertised credits
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        tl_tx_valid,
  input  logic [63:0] tl_tx_data,
  input  logic        tl_tx_sop,
  input  logic        tl_tx_eop,
  input  logic [1:0]  tl_tx_dwen,
  output logic        tl_tx_ready,
  output logic        tl_tx_credit_p,
  output logic        tl_tx_credit_np,
  output logic        tl_tx_credit_cpl,
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [1:0]  out_dwen,
  output logic        out_sop,
  output logic        out_eop,
  input  logic        out_ready,
  input  logic        fc_valid,
  input  logic        fc_init,
  input  logic [1:0]  fc_type,
  input  logic [7:0]  fc_hdr,
  input  logic [11:0] fc_data,
  input  logic        freed_valid,
  input  logic [1:0]  freed_type,
  input  logic [4:0]  freed_data,
  output logic        fc_update_pending,
  output logic [1:0]  fc_update_type,
  output logic [7:0]  fc_update_hdr,
  output logic [11:0] fc_update_data,
  input  logic        fc_update_sent,
  output logic        fc_init_done
);

  localparam int FIFO_DEPTH = 3;
  localparam int TYPES = 3;

  // CREDIT CHECK, PCIE MODULAR RULE
  // (limit - (consumed + need)) mod 2^N <= 2^(N-1), with avail = limit - consumed kept as one register.
  // A TLP needs at most 32 data credits, so the subtraction reduces to two 6-bit compares.
  function automatic logic data_fits(input logic [11:0] avail, input logic [5:0] need);
    logic at_least;
    logic not_over;
    at_least = avail[11:6] != 6'd0 || avail[5:0] >= need;
    not_over = !avail[11] || (avail[10:6] == 5'd0 && avail[5:0] <= need);
    return at_least && not_over;
  endfunction

  function automatic logic header_fits(input logic [7:0] avail);
    return avail != 8'd0 && (avail <= 8'd128 || avail == 8'd129);
  endfunction

  // INPUT FIFO
  // Each entry keeps the credit type and data credits of a first beat, decoded at the port.
  logic [63:0] fifo_data [FIFO_DEPTH];
  logic        fifo_sop [FIFO_DEPTH];
  logic        fifo_eop [FIFO_DEPTH];
  logic [1:0]  fifo_dwen [FIFO_DEPTH];
  logic [1:0]  fifo_type [FIFO_DEPTH];
  logic [5:0]  fifo_need [FIFO_DEPTH];
  logic [1:0]  write_ptr_q;
  logic [1:0]  read_ptr_q;
  logic [1:0]  fifo_count_q;
  logic        ready_q;
  logic        init_done_q;
  logic        push;
  logic        pop;
  logic [6:0]  port_payload;
  logic [5:0]  port_need;
  logic [1:0]  port_type;
  logic [1:0]  fifo_count_next;

  assign tl_tx_ready = ready_q;
  assign push = tl_tx_valid && ready_q;
  assign port_payload = tlp_payload_dwords(tl_tx_data[31:0]);
  assign port_need = 6'((8'(port_payload) + 8'd3) >> 2);
  assign port_type = tlp_credit_type(tl_tx_data[31:0]);
  assign fifo_count_next = fifo_count_q + 2'(push) - 2'(pop);

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic        entry_clk;
    logic [63:0] fifo_data_q;
    logic        fifo_sop_q;
    logic        fifo_eop_q;
    logic [1:0]  fifo_dwen_q;
    logic [1:0]  fifo_type_q;
    logic [5:0]  fifo_need_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (push && write_ptr_q == 2'(e)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      fifo_data_q <= tl_tx_data;
      fifo_sop_q <= tl_tx_sop;
      fifo_eop_q <= tl_tx_eop;
      fifo_dwen_q <= tl_tx_dwen;
      fifo_type_q <= port_type;
      fifo_need_q <= port_need;
    end

    assign fifo_data[e] = fifo_data_q;
    assign fifo_sop[e] = fifo_sop_q;
    assign fifo_eop[e] = fifo_eop_q;
    assign fifo_dwen[e] = fifo_dwen_q;
    assign fifo_type[e] = fifo_type_q;
    assign fifo_need[e] = fifo_need_q;
  end

  // The port takes no beat before the far end's InitFC set, and never in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= '0;
      read_ptr_q <= '0;
      fifo_count_q <= '0;
      ready_q <= 1'b0;
    end else begin
      if (push) begin
        write_ptr_q <= (write_ptr_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : write_ptr_q + 2'd1;
      end
      if (pop) begin
        read_ptr_q <= (read_ptr_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : read_ptr_q + 2'd1;
      end
      fifo_count_q <= fifo_count_next;
      ready_q <= init_done_q && fifo_count_next < 2'(FIFO_DEPTH);
    end
  end

  // FAR-END LIMITS
  logic [7:0]  avail_hdr [TYPES];
  logic [11:0] avail_data [TYPES];
  logic [7:0]  limit_hdr [TYPES];
  logic [11:0] limit_data [TYPES];
  logic        infinite_hdr_q [TYPES];
  logic        infinite_data_q [TYPES];
  logic [TYPES-1:0] init_seen_q;

  // Received FC DLLPs are registered, then an UpdateFC becomes a delta that is added to avail
  // one cycle later. A check in between still sees the older, smaller limit. The type is kept
  // one-hot, and the delta flag twice, for the header and the data sums.
  logic             received_valid_q;
  logic             received_init_q;
  logic [TYPES-1:0] received_select_q;
  logic [7:0]       received_hdr_q;
  logic [11:0]      received_data_q;
  logic [7:0]       received_limit_hdr;
  logic [11:0]      received_limit_data;
  logic [TYPES-1:0] delta_hdr_valid_q;
  logic [TYPES-1:0] delta_data_valid_q;
  logic [7:0]       delta_hdr_q;
  logic [11:0]      delta_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received_valid_q <= 1'b0;
    end else begin
      received_valid_q <= fc_valid;
    end
  end

  always_ff @(posedge clk) begin
    received_init_q <= fc_init;
    for (int t = 0; t < TYPES; t++) begin
      received_select_q[t] <= fc_type == 2'(t);
    end
    received_hdr_q <= fc_hdr;
    received_data_q <= fc_data;
  end

  always_comb begin
    received_limit_hdr = '0;
    received_limit_data = '0;
    for (int t = 0; t < TYPES; t++) begin
      received_limit_hdr = received_limit_hdr | (limit_hdr[t] & {8{received_select_q[t]}});
      received_limit_data = received_limit_data | (limit_data[t] & {12{received_select_q[t]}});
    end
  end

  // GATE STAGE
  logic [63:0] stage_data_q;
  logic        stage_valid_q;
  logic        stage_sop_q;
  logic        stage_eop_q;
  logic [1:0]  stage_dwen_q;
  logic [1:0]  stage_type_q;
  logic [5:0]  stage_need_q;
  logic        fit_q;
  logic        out_valid_q;
  logic        pass;
  logic        consume;
  logic        stage_load;

  assign pass = stage_valid_q && (!stage_sop_q || (fit_q && init_done_q)) && (!out_valid_q || out_ready);
  assign consume = pass && stage_sop_q;
  assign stage_load = fifo_count_q != 2'd0 && (!stage_valid_q || pass);
  assign pop = stage_load;

  // The fit of the beat that will sit in the gate stage next cycle. It is dropped after a consume,
  // because avail does not show that consume until the next cycle; the beat then waits one cycle.
  // It is also dropped when an UpdateFC delta is added next cycle, which keeps the two apart.
  // The FIFO head and the gate stage are both checked, and the load only selects a result.
  logic [1:0]       head_type;
  logic [5:0]       head_need;
  logic [TYPES-1:0] header_ok;
  logic [TYPES-1:0] head_data_ok;
  logic [TYPES-1:0] stage_data_ok;
  logic             head_fits;
  logic             stage_fits;
  logic             fit_next;
  logic             delta_next;

  assign delta_next = received_valid_q && !received_init_q;

  always_comb begin
    case (read_ptr_q)
      2'd0: begin
        head_type = fifo_type[0];
        head_need = fifo_need[0];
      end
      2'd1: begin
        head_type = fifo_type[1];
        head_need = fifo_need[1];
      end
      default: begin
        head_type = fifo_type[2];
        head_need = fifo_need[2];
      end
    endcase
  end

  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      header_ok[t] = infinite_hdr_q[t] || header_fits(avail_hdr[t]);
      head_data_ok[t] = infinite_data_q[t] || data_fits(avail_data[t], head_need);
      stage_data_ok[t] = infinite_data_q[t] || data_fits(avail_data[t], stage_need_q);
    end
    case (head_type)
      FC_NP: head_fits = header_ok[FC_NP] && head_data_ok[FC_NP];
      FC_CPL: head_fits = header_ok[FC_CPL] && head_data_ok[FC_CPL];
      default: head_fits = header_ok[FC_P] && head_data_ok[FC_P];
    endcase
    case (stage_type_q)
      FC_NP: stage_fits = header_ok[FC_NP] && stage_data_ok[FC_NP];
      FC_CPL: stage_fits = header_ok[FC_CPL] && stage_data_ok[FC_CPL];
      default: stage_fits = header_ok[FC_P] && stage_data_ok[FC_P];
    endcase
    fit_next = stage_load ? head_fits : stage_fits;
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_data_q <= fifo_data[read_ptr_q];
      stage_sop_q <= fifo_sop[read_ptr_q];
      stage_eop_q <= fifo_eop[read_ptr_q];
      stage_dwen_q <= fifo_dwen[read_ptr_q];
      stage_type_q <= fifo_type[read_ptr_q];
      stage_need_q <= fifo_need[read_ptr_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
      fit_q <= 1'b0;
    end else begin
      if (stage_load) begin
        stage_valid_q <= 1'b1;
      end else if (pass) begin
        stage_valid_q <= 1'b0;
      end
      fit_q <= fit_next && !consume && !delta_next;
    end
  end

  // OUTPUT REGISTER
  logic [63:0] out_data_q;
  logic        out_sop_q;
  logic        out_eop_q;
  logic [1:0]  out_dwen_q;

  assign out_valid = out_valid_q;
  assign out_data = out_data_q;
  assign out_sop = out_sop_q;
  assign out_eop = out_eop_q;
  assign out_dwen = out_dwen_q;

  always_ff @(posedge clk) begin
    if (pass) begin
      out_data_q <= stage_data_q;
      out_sop_q <= stage_sop_q;
      out_eop_q <= stage_eop_q;
      out_dwen_q <= stage_dwen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      if (pass) begin
        out_valid_q <= 1'b1;
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // LIMIT AND AVAIL UPDATE
  // InitFC sets the limit once per type; 0 means infinite. UpdateFC counts only after that
  // type's InitFC and only for a finite limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TYPES; t++) begin
        infinite_hdr_q[t] <= 1'b0;
        infinite_data_q[t] <= 1'b0;
      end
      init_seen_q <= '0;
      delta_hdr_valid_q <= '0;
      delta_data_valid_q <= '0;
      delta_hdr_q <= '0;
      delta_data_q <= '0;
    end else begin
      delta_hdr_valid_q <= '0;
      delta_data_valid_q <= '0;
      delta_hdr_q <= received_hdr_q - received_limit_hdr;
      delta_data_q <= received_data_q - received_limit_data;

      for (int t = 0; t < TYPES; t++) begin
        if (received_valid_q && received_select_q[t]) begin
          if (received_init_q && !init_seen_q[t]) begin
            init_seen_q[t] <= 1'b1;
            infinite_hdr_q[t] <= received_hdr_q == 8'd0;
            infinite_data_q[t] <= received_data_q == 12'd0;
          end else if (!received_init_q && init_seen_q[t]) begin
            delta_hdr_valid_q[t] <= 1'b1;
            delta_data_valid_q[t] <= 1'b1;
          end
        end
      end
    end
  end

  // Nothing is consumed before every type has its InitFC, so avail starts at the limit. A delta
  // and a consume never meet, as the gate holds its first beat in the delta cycle. The two delta
  // flags are always equal, so either one opens the avail clock for both sums.
  for (genvar t = 0; t < TYPES; t++) begin : g_type
    logic        init_load;
    logic        limit_load;
    logic        consume_type;
    logic        limit_gclk;
    logic        avail_gclk;
    logic [7:0]  limit_hdr_q;
    logic [11:0] limit_data_q;
    logic [7:0]  avail_hdr_q;
    logic [11:0] avail_data_q;

    assign init_load = received_valid_q && received_select_q[t] && received_init_q && !init_seen_q[t];
    assign limit_load = received_valid_q && received_select_q[t] && received_init_q != init_seen_q[t];
    assign consume_type = consume && stage_type_q == 2'(t);

    clock_gate u_limit_gate (
      .clk     (clk),
      .enable  (!rst_n || limit_load),
      .scan_en (scan_en),
      .gclk    (limit_gclk)
    );

    clock_gate u_avail_gate (
      .clk     (clk),
      .enable  (!rst_n || init_load || delta_hdr_valid_q[t] || delta_data_valid_q[t] || consume_type),
      .scan_en (scan_en),
      .gclk    (avail_gclk)
    );

    always_ff @(posedge limit_gclk) begin
      if (!rst_n) begin
        limit_hdr_q <= '0;
        limit_data_q <= '0;
      end else begin
        limit_hdr_q <= received_hdr_q;
        limit_data_q <= received_data_q;
      end
    end

    always_ff @(posedge avail_gclk) begin
      if (!rst_n) begin
        avail_hdr_q <= '0;
        avail_data_q <= '0;
      end else if (init_load) begin
        avail_hdr_q <= received_hdr_q;
        avail_data_q <= received_data_q;
      end else begin
        if (delta_hdr_valid_q[t]) begin
          avail_hdr_q <= avail_hdr_q + delta_hdr_q;
        end else begin
          avail_hdr_q <= avail_hdr_q - 8'd1;
        end
        if (delta_data_valid_q[t]) begin
          avail_data_q <= avail_data_q + delta_data_q;
        end else begin
          avail_data_q <= avail_data_q - 12'(stage_need_q);
        end
      end
    end

    assign limit_hdr[t] = limit_hdr_q;
    assign limit_data[t] = limit_data_q;
    assign avail_hdr[t] = avail_hdr_q;
    assign avail_data[t] = avail_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= &init_seen_q;
    end
  end

  assign fc_init_done = init_done_q;

  // CREDIT FLAGS TO THE TRANSACTION LAYER
  // A flag counts each TLP of its type taken but not yet through the gate as a maximum TLP, plus one
  // for the next. A maximum TLP takes one header and 16 data credits, and a non-posted one offered on
  // its flag one header and one data credit (at most four payload dwords). The sop beat's type is registered at the take,
  // so the flag register shows the TLP one cycle after the take. A TLP has at least two beats, so the
  // next sop beat is presented in that cycle at the earliest and needs no further margin.
  logic [TYPES-1:0] taken_q;                  // sop beat of that type taken at the last edge
  logic [2:0]       waiting_q [TYPES];        // taken, not yet through the gate
  logic [2:0]       flag_count [TYPES];       // maximum TLPs that must fit
  logic [TYPES-1:0] header_cover;
  logic [TYPES-1:0] data_cover;
  logic             credit_p_q;
  logic             credit_np_q;
  logic             credit_cpl_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= '0;
      for (int t = 0; t < TYPES; t++) begin
        waiting_q[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TYPES; t++) begin
        taken_q[t] <= push && tl_tx_sop && port_type == 2'(t);
        waiting_q[t] <= waiting_q[t] + 3'(taken_q[t]) - 3'(consume && stage_type_q == 2'(t));
      end
    end
  end

  // At most four sop beats sit in the FIFO and the gate stage, so the count stays below 8. The
  // cover also asks avail to be at most 2^(N-1), so the modular rule holds for every mix of sizes.
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      flag_count[t] = waiting_q[t] + 3'(taken_q[t]) + 3'd1;
      header_cover[t] = infinite_hdr_q[t] || ((!avail_hdr[t][7] || avail_hdr[t][6:0] == 7'd0) && (avail_hdr[t][7:3] != 5'd0 || avail_hdr[t][2:0] >= flag_count[t]));
      if (t == FC_NP) begin
        data_cover[t] = infinite_data_q[t] || ((!avail_data[t][11] || avail_data[t][10:0] == 11'd0) && (avail_data[t][11:3] != 9'd0 || avail_data[t][2:0] >= flag_count[t]));
      end else begin
        data_cover[t] = infinite_data_q[t] || ((!avail_data[t][11] || avail_data[t][10:0] == 11'd0) && (avail_data[t][11:7] != 5'd0 || avail_data[t][6:4] >= flag_count[t]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_p_q <= 1'b0;
      credit_np_q <= 1'b0;
      credit_cpl_q <= 1'b0;
    end else begin
      credit_p_q <= init_done_q && header_cover[FC_P] && data_cover[FC_P];
      credit_np_q <= init_done_q && header_cover[FC_NP] && data_cover[FC_NP];
      credit_cpl_q <= init_done_q && header_cover[FC_CPL] && data_cover[FC_CPL];
    end
  end

  assign tl_tx_credit_p = credit_p_q;
  assign tl_tx_credit_np = credit_np_q;
  assign tl_tx_credit_cpl = credit_cpl_q;

  // RECEIVE-SIDE ALLOCATION
  logic [7:0]       alloc_hdr [TYPES];
  logic [11:0]      alloc_data [TYPES];
  logic [TYPES-1:0] update_q;
  logic             present_valid_q;
  logic [1:0]       present_type_q;
  logic [1:0]       last_type_q;
  logic             sent;
  logic [TYPES-1:0] update_kept;
  logic [TYPES-1:0] update_cleared;
  logic [TYPES-1:0] update_next;

  localparam int SCALE = BUFFER_ENTRIES / RX_CREDIT_ENTRIES;
  localparam logic [7:0] ALLOC_HDR_RESET [TYPES] = '{8'(SCALE * RX_CREDIT_P_HDR), 8'(SCALE * RX_CREDIT_NP_HDR), 8'(SCALE * RX_CREDIT_CPL_HDR)};
  localparam logic [11:0] ALLOC_DATA_RESET [TYPES] = '{12'(SCALE * RX_CREDIT_P_DATA), 12'(SCALE * RX_CREDIT_NP_DATA), 12'(SCALE * RX_CREDIT_CPL_DATA)};

  assign sent = fc_update_sent && present_valid_q;

  // A free in the same cycle as the sent report keeps that type pending.
  always_comb begin
    for (int t = 0; t < TYPES; t++) begin
      update_kept[t] = update_q[t] || (freed_valid && freed_type == 2'(t));
      update_cleared[t] = (update_q[t] && present_type_q != 2'(t)) || (freed_valid && freed_type == 2'(t));
    end
  end

  assign update_next = sent ? update_cleared : update_kept;

  for (genvar t = 0; t < TYPES; t++) begin : g_alloc
    logic        alloc_gclk;
    logic [7:0]  alloc_hdr_q;
    logic [11:0] alloc_data_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || (freed_valid && freed_type == 2'(t))),
      .scan_en (scan_en),
      .gclk    (alloc_gclk)
    );

    always_ff @(posedge alloc_gclk) begin
      if (!rst_n) begin
        alloc_hdr_q <= ALLOC_HDR_RESET[t];
        alloc_data_q <= ALLOC_DATA_RESET[t];
      end else begin
        alloc_hdr_q <= alloc_hdr_q + 8'd1;
        alloc_data_q <= alloc_data_q + 12'(freed_data);
      end
    end

    assign alloc_hdr[t] = alloc_hdr_q;
    assign alloc_data[t] = alloc_data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= '0;
    end else begin
      update_q <= update_next;
    end
  end

  // PRESENTED UPDATE, ROUND ROBIN
  // A type stays presented until it is reported sent, so the report always names that type. The next
  // choice is made both for a report and for none, and the report selects late.
  function automatic logic [2:0] round_robin(input logic [TYPES-1:0] pending, input logic [1:0] last);
    logic [1:0] first;
    logic [1:0] second;
    first = (last == 2'd2) ? 2'd0 : last + 2'd1;
    second = (first == 2'd2) ? 2'd0 : first + 2'd1;
    if (pending[first]) return {1'b1, first};
    if (pending[second]) return {1'b1, second};
    if (pending[last]) return {1'b1, last};
    return {1'b0, last};
  endfunction

  logic [2:0] pick_kept;                    // valid and type without a report
  logic [2:0] pick_cleared;                 // valid and type after a report

  assign pick_kept = round_robin(update_kept, last_type_q);
  assign pick_cleared = round_robin(update_cleared, last_type_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      present_valid_q <= 1'b0;
      present_type_q <= '0;
      last_type_q <= 2'd2;
    end else if (!present_valid_q) begin
      present_valid_q <= pick_kept[2];
      if (pick_kept[2]) begin
        present_type_q <= pick_kept[1:0];
        last_type_q <= pick_kept[1:0];
      end
    end else if (sent) begin
      present_valid_q <= pick_cleared[2];
      if (pick_cleared[2]) begin
        present_type_q <= pick_cleared[1:0];
        last_type_q <= pick_cleared[1:0];
      end
    end
  end

  assign fc_update_pending = present_valid_q;
  assign fc_update_type = present_type_q;
  assign fc_update_hdr = alloc_hdr[present_type_q];
  assign fc_update_data = alloc_data[present_type_q];

endmodule
