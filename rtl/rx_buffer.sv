// Receive buffer: checked TLPs in 256 x 128 pair memories, released on commit, freed as they are taken.
module rx_buffer
  import silistra_pkg::*;
#(
  parameter int PAIRS = 1                  // macro pairs of 256 entries, chosen by the entry address
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic [1:0]  wr_dwen,
  input  logic        wr_sop,
  input  logic        wr_eop,
  input  logic        wr_commit,
  input  logic        wr_rollback,
  output logic        buf_overflow,
  output logic        tl_rx_valid,
  output logic [63:0] tl_rx_data,
  output logic        tl_rx_sop,
  output logic        tl_rx_eop,
  output logic [1:0]  tl_rx_dwen,
  input  logic        tl_rx_ready,
  output logic        freed_valid,
  output logic [1:0]  freed_type,
  output logic [4:0]  freed_data
);

  localparam int STAGE_SLOTS = 4;          // the open entry and those waiting for a write slot
  localparam int READ_SLOTS = 3;           // read entries in flight or waiting for the output
  localparam int ENTRIES = 256 * PAIRS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int POINTER_BITS = ENTRY_BITS + 1;

  // The dword count comes from each TLP's first dword, so the dword enables are not needed.
  logic unused_dwen;

  assign unused_dwen = ^wr_dwen;

  // POINTERS, IN ENTRIES WITH A WRAP BIT
  logic [ENTRY_BITS:0] fill_q;             // entry being assembled
  logic [ENTRY_BITS:0] written_q;          // next entry to write into the memory
  logic [ENTRY_BITS:0] commit_q;           // end of the committed TLPs
  logic [ENTRY_BITS:0] read_q;             // next entry to read from the memory
  logic [ENTRY_BITS:0] free_q;             // oldest entry still in use
  logic [ENTRY_BITS:0] room_q;             // entries neither used nor assembled, up to all of them
  logic [2:0]          staged_q;           // complete entries not yet written
  logic                half_q;             // next beat fills the high half of the open entry
  logic                drop_q;             // rest of the TLP is dropped
  logic                phase_q;            // 0 write slot, 1 read slot
  logic [ENTRY_BITS:0] end_q [2];          // ends of TLPs waiting for their commit
  logic [1:0]          end_valid_q;

  // ENTRIES NEEDED BY A TLP, FROM ITS FIRST DWORD
  // An impossible length asks for nothing here; the link layer rolls such a TLP back.
  logic [9:0] sop_length;
  logic [5:0] need;

  assign sop_length = wr_data[9:0];

  always_comb begin
    if (!wr_data[30]) begin
      need = 6'd1;
    end else if (sop_length == 10'd0 || sop_length > 10'd64) begin
      need = 6'd0;
    end else begin
      need = 6'((8'(sop_length[6:0]) + (wr_data[29] ? 8'd7 : 8'd6)) >> 2);
    end
  end

  // WRITE SIDE
  logic beat;
  logic beat_high;
  logic beat_low;
  logic no_entry;
  logic accept;
  logic complete;
  logic sop_short;

  assign beat = wr_valid && !wr_rollback;
  assign beat_high = half_q && !wr_sop;
  assign no_entry = room_q == POINTER_BITS'(0) || staged_q == 3'(STAGE_SLOTS);
  assign beat_low = beat && !beat_high;
  assign accept = beat && !(drop_q && !wr_sop) && !(beat_low && no_entry);
  assign complete = accept && (beat_high || wr_eop);
  assign sop_short = beat && wr_sop && POINTER_BITS'(need) > room_q;

  logic write_go;
  logic [ENTRY_BITS:0] fill_next;
  logic [ENTRY_BITS:0] written_step;
  logic [ENTRY_BITS:0] written_next;
  logic [ENTRY_BITS:0] commit_next;
  logic       written_ahead;

  assign write_go = !phase_q && staged_q != 3'd0;
  assign written_step = write_go ? written_q + POINTER_BITS'(1) : written_q;

  // On a rollback the write pointer goes back to the commit, unless committed entries still wait.
  assign written_ahead = POINTER_BITS'(commit_q - written_step) >= POINTER_BITS'(ENTRIES);

  always_comb begin
    fill_next = complete ? fill_q + POINTER_BITS'(1) : fill_q;
    written_next = written_step;
    commit_next = commit_q;
    if (wr_rollback) begin
      fill_next = commit_q;
      if (written_ahead) begin
        written_next = commit_q;
      end
    end else if (wr_commit && end_valid_q[0]) begin
      commit_next = end_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q <= '0;
      written_q <= '0;
      commit_q <= '0;
      staged_q <= '0;
      half_q <= 1'b0;
      drop_q <= 1'b0;
      phase_q <= 1'b0;
      end_valid_q <= '0;
      buf_overflow <= 1'b0;
    end else begin
      fill_q <= fill_next;
      written_q <= written_next;
      commit_q <= commit_next;
      staged_q <= 3'(fill_next - written_next);
      phase_q <= !phase_q;
      buf_overflow <= (beat && !(drop_q && !wr_sop) && beat_low && no_entry) || sop_short;

      if (wr_rollback) begin
        half_q <= 1'b0;
        drop_q <= 1'b0;
      end else if (beat) begin
        half_q <= accept && !beat_high && !wr_eop;
        if (wr_sop) begin
          drop_q <= sop_short || !accept;
        end else if (!accept) begin
          drop_q <= 1'b1;
        end
      end

      // TLP ends waiting for their commit
      if (wr_rollback) begin
        end_valid_q <= '0;
      end else begin
        if (wr_commit && end_valid_q[0]) begin
          end_valid_q <= {1'b0, end_valid_q[1]};
          if (accept && wr_eop) begin
            end_valid_q[end_valid_q[1]] <= 1'b1;
          end
        end else if (accept && wr_eop) begin
          end_valid_q[end_valid_q[0]] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_commit && end_valid_q[0]) begin
      end_q[0] <= end_q[1];
      if (accept && wr_eop) begin
        end_q[end_valid_q[1]] <= fill_next;
      end
    end else if (accept && wr_eop) begin
      end_q[end_valid_q[0]] <= fill_next;
    end
  end

  // STAGING ENTRIES, ONE CLOCK GATE PER HALF
  logic [127:0] stage_slot [STAGE_SLOTS];

  for (genvar k = 0; k < STAGE_SLOTS; k++) begin : g_stage
    logic        low_gclk;
    logic        high_gclk;
    logic [63:0] low_q;
    logic [63:0] high_q;

    clock_gate u_low_gate (
      .clk     (clk),
      .enable  (accept && !beat_high && fill_q[1:0] == 2'(k)),
      .scan_en (scan_en),
      .gclk    (low_gclk)
    );

    clock_gate u_high_gate (
      .clk     (clk),
      .enable  (accept && beat_high && fill_q[1:0] == 2'(k)),
      .scan_en (scan_en),
      .gclk    (high_gclk)
    );

    always_ff @(posedge low_gclk) begin
      low_q <= wr_data;
    end

    always_ff @(posedge high_gclk) begin
      high_q <= wr_data;
    end

    assign stage_slot[k] = {high_q, low_q};
  end

  // READ ISSUE
  logic [1:0] fifo_count_q;
  logic [2:0] flight_q;                    // reads issued one, two and three cycles ago
  logic       read_go;
  logic [2:0] claimed;

  assign claimed = 3'(fifo_count_q) + 3'(flight_q[0]) + 3'(flight_q[1]) + 3'(flight_q[2]);
  assign read_go = phase_q && read_q != commit_q && read_q != written_q && claimed < 3'(READ_SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      flight_q <= '0;
    end else begin
      if (read_go) begin
        read_q <= read_q + POINTER_BITS'(1);
      end
      flight_q <= {flight_q[1:0], read_go};
    end
  end

  // PAIR MEMORY
  // Both macros of a pair take the same request: a pair write in even cycles, a pair read in odd ones.
  // Only the pair that the entry address selects is enabled.
  logic [127:0]     write_entry;
  logic [127:0]     read_entry;
  logic [7:0]       mem_addr;
  logic [127:0]     pair_entry [PAIRS];
  logic [PAIRS-1:0] pair_ce;

  assign write_entry = stage_slot[written_q[1:0]];
  assign mem_addr = write_go ? written_q[7:0] : read_q[7:0];

  if (PAIRS == 1) begin : g_one_pair
    assign pair_ce = write_go || read_go;
    assign read_entry = pair_entry[0];
  end else begin : g_pairs
    localparam int PAIR_BITS = $clog2(PAIRS);

    logic [PAIR_BITS-1:0] read_pair_q [3];  // pair of each read in flight

    for (genvar p = 0; p < PAIRS; p++) begin : g_enable
      assign pair_ce[p] = (write_go && written_q[ENTRY_BITS-1:8] == PAIR_BITS'(p)) || (read_go && read_q[ENTRY_BITS-1:8] == PAIR_BITS'(p));
    end

    always_ff @(posedge clk) begin
      read_pair_q[0] <= read_q[ENTRY_BITS-1:8];
      read_pair_q[1] <= read_pair_q[0];
      read_pair_q[2] <= read_pair_q[1];
    end

    assign read_entry = pair_entry[read_pair_q[2]];
  end

  // The first pair keeps the instance names of the single-pair buffer.
  sram_256x64 u_mem_low (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[0]),
    .we      (write_go),
    .addr    (mem_addr),
    .wdata   (write_entry[63:0]),
    .rdata   (pair_entry[0][63:0])
  );

  sram_256x64 u_mem_high (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pair_ce[0]),
    .we      (write_go),
    .addr    (mem_addr),
    .wdata   (write_entry[127:64]),
    .rdata   (pair_entry[0][127:64])
  );

  for (genvar p = 1; p < PAIRS; p++) begin : g_pair
    sram_256x64 u_mem_low (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (pair_ce[p]),
      .we      (write_go),
      .addr    (mem_addr),
      .wdata   (write_entry[63:0]),
      .rdata   (pair_entry[p][63:0])
    );

    sram_256x64 u_mem_high (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (pair_ce[p]),
      .we      (write_go),
      .addr    (mem_addr),
      .wdata   (write_entry[127:64]),
      .rdata   (pair_entry[p][127:64])
    );
  end

  // LANDING
  // The first entry of each TLP gives its dword count; committed TLPs always have a legal one.
  logic [7:0]  land_left_q;                // TLP dwords still to land, 0 at a TLP start
  logic        land_start;
  logic [31:0] land_dw0;
  logic [7:0]  land_total;
  logic        land_two;
  logic        land_last;
  logic [1:0]  land_dwen;
  logic [1:0]  land_type;
  logic [4:0]  land_credits;
  logic [6:0]  land_payload;

  assign land_start = land_left_q == 8'd0;
  assign land_dw0 = read_entry[31:0];
  assign land_payload = land_dw0[30] ? land_dw0[6:0] : 7'd0;
  assign land_total = land_start ? 8'(land_payload) + (land_dw0[29] ? 8'd4 : 8'd3) : land_left_q;
  assign land_two = land_total > 8'd2;
  assign land_last = land_total <= 8'd4;
  assign land_dwen = land_total[0] ? 2'b01 : 2'b11;
  assign land_type = tlp_credit_type(land_dw0);
  assign land_credits = 5'((land_payload + 7'd3) >> 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_left_q <= '0;
    end else if (flight_q[2]) begin
      land_left_q <= land_last ? 8'd0 : land_total - 8'd4;
    end
  end

  // READ FIFO, ONE CLOCK GATE PER ENTRY
  localparam int FIFO_BITS = 128 + 5 + 2 + 5;

  logic [1:0]           fifo_wptr_q;
  logic [1:0]           fifo_rptr_q;
  logic [FIFO_BITS-1:0] fifo_entry [READ_SLOTS];
  logic [FIFO_BITS-1:0] land_entry;

  assign land_entry = {land_credits, land_type, land_start, land_two, land_last, land_dwen, read_entry};

  for (genvar k = 0; k < READ_SLOTS; k++) begin : g_fifo
    logic                 gclk;
    logic [FIFO_BITS-1:0] entry_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (flight_q[2] && fifo_wptr_q == 2'(k)),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= land_entry;
    end

    assign fifo_entry[k] = entry_q;
  end

  // OUTPUT REGISTERS
  logic [FIFO_BITS-1:0] head;
  logic [127:0]         head_data;
  logic [4:0]           head_credits;
  logic [1:0]           head_type;
  logic                 head_start;
  logic                 head_two;
  logic                 head_last;
  logic [1:0]           head_dwen;
  logic                 head_valid;
  logic                 out_high_q;        // next beat is the high pair of the head entry
  logic [1:0]           tlp_type_q;
  logic [4:0]           tlp_credits_q;
  logic                 out_load;
  logic                 out_eop;
  logic                 pop;
  logic [ENTRY_BITS:0]  free_next;

  always_comb begin
    case (fifo_rptr_q)
      2'd0: head = fifo_entry[0];
      2'd1: head = fifo_entry[1];
      default: head = fifo_entry[2];
    endcase
  end

  assign {head_credits, head_type, head_start, head_two, head_last, head_dwen, head_data} = head;
  assign head_valid = fifo_count_q != 2'd0;
  assign out_load = !tl_rx_valid || tl_rx_ready;
  assign out_eop = out_high_q ? head_last : head_last && !head_two;
  assign pop = out_load && head_valid && (out_high_q || !head_two);
  assign free_next = pop ? free_q + POINTER_BITS'(1) : free_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wptr_q <= '0;
      fifo_rptr_q <= '0;
      fifo_count_q <= '0;
      out_high_q <= 1'b0;
      free_q <= '0;
      room_q <= POINTER_BITS'(ENTRIES);
      tl_rx_valid <= 1'b0;
      tl_rx_sop <= 1'b0;
      tl_rx_eop <= 1'b0;
      tl_rx_dwen <= 2'b00;
      freed_valid <= 1'b0;
    end else begin
      if (flight_q[2]) begin
        fifo_wptr_q <= (fifo_wptr_q == 2'(READ_SLOTS - 1)) ? 2'd0 : fifo_wptr_q + 2'd1;
      end
      if (pop) begin
        fifo_rptr_q <= (fifo_rptr_q == 2'(READ_SLOTS - 1)) ? 2'd0 : fifo_rptr_q + 2'd1;
      end
      fifo_count_q <= fifo_count_q + 2'(flight_q[2]) - 2'(pop);
      free_q <= free_next;
      // Room lags a pop by one cycle, so the output handshake stays out of this subtraction.
      room_q <= {~free_q[ENTRY_BITS], free_q[ENTRY_BITS-1:0]} - fill_next;
      if (out_load) begin
        tl_rx_valid <= head_valid;
        if (head_valid) begin
          tl_rx_sop <= head_start && !out_high_q;
          tl_rx_eop <= out_eop;
          tl_rx_dwen <= out_eop ? head_dwen : 2'b11;
          out_high_q <= !out_high_q && head_two;
        end
      end
      freed_valid <= tl_rx_valid && tl_rx_ready && tl_rx_eop;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load && head_valid) begin
      tl_rx_data <= out_high_q ? head_data[127:64] : head_data[63:0];
      if (head_start && !out_high_q) begin
        tlp_type_q <= head_type;
        tlp_credits_q <= head_credits;
      end
    end
    freed_type <= tlp_type_q;
    freed_data <= tlp_credits_q;
  end

endmodule
