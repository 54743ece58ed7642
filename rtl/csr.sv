// Configuration, status and error-count registers on core_clk, reached through the bus handshake.
module csr
  import silistra_pkg::*;
#(
  parameter logic [15:0] ID_BLOCK_NUMBER = BLOCK_NUMBER,
  parameter logic [15:0] ID_REVISION = REVISION,
  parameter logic [15:0] TIMEOUT_RESET = REPLAY_TIMEOUT_RESET
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hs_rst_n,
  input  logic        scan_en,
  input  logic        req_toggle,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] req_addr,   // word aligned
  input  logic        req_write,
  input  logic [31:0] req_wdata,  // no register is wider than 16 bits
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack_toggle,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  input  logic        lane0_in_reset,
  input  logic        lane1_in_reset,
  input  logic        bond_aligned,
  input  logic        fc_init_done,
  input  logic        replay_active,
  input  logic [15:0] error_events,
  input  logic [1:0]  lane0_skip_dropped,
  input  logic [1:0]  lane1_skip_dropped,
  input  logic        lane0_skip_repeated,
  input  logic        lane1_skip_repeated,
  output logic [15:0] replay_timeout,
  output logic [15:0] acknak_latency
);

  logic        req_sync;
  logic        req_seen;
  logic        req_new;
  logic        access;
  logic [9:0]  access_addr;  // word address
  logic        access_write;
  logic [15:0] access_wdata;
  logic [4:0]  status;
  logic [15:0] events;
  logic [15:0] error_count [16];
  logic        hit_id;
  logic        hit_status;
  logic        hit_timeout;
  logic        hit_latency;
  logic        hit_counter;
  logic        hit_skip;
  logic [1:0]  skip_events [4];
  logic [15:0] skip_count [4];
  logic [3:0]  skip_clear;
  logic [15:0] skip_sum [4];
  logic [2:0]  skip_low_sum [4];
  logic [3:0]  skip_saturates;
  logic [15:0] count_clear;
  logic [15:0] revision;
  logic [31:0] read_data;

  // REQUEST CAPTURE
  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req_toggle),
    .q   (req_sync)
  );

  assign req_new = req_sync != req_seen;

  // Either reset clears this half within three core edges of the pin and holds it until long after the
  // hclk half has cleared its request toggle, so that clearing is never taken as a new request.
  always_ff @(posedge clk) begin
    if (!hs_rst_n) begin
      req_seen <= 1'b0;
      access <= 1'b0;
    end else begin
      req_seen <= req_sync;
      access <= req_new;
    end
  end

  logic access_gclk;

  clock_gate u_access_gate (
    .clk     (clk),
    .enable  (req_new),
    .scan_en (scan_en),
    .gclk    (access_gclk)
  );

  always_ff @(posedge access_gclk) begin
    access_addr <= req_addr[11:2];
    access_write <= req_write;
    access_wdata <= req_wdata[15:0];
  end

  // ADDRESS DECODE
  assign hit_id = access_addr == 10'h000;
  assign hit_status = access_addr == 10'h001;
  assign hit_timeout = access_addr == 10'h002;
  assign hit_latency = access_addr == 10'h003;
  assign hit_counter = access_addr[9:4] == 6'b000001;
  assign hit_skip = access_addr[9:2] == 8'b00001000;

  // STATUS AND EVENT INPUTS
  always_ff @(posedge clk) begin
    status <= {replay_active, fc_init_done, bond_aligned, lane1_in_reset, lane0_in_reset};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events <= error_events;
    end
  end

  // CONFIGURATION
  logic timeout_gclk;
  logic latency_gclk;

  clock_gate u_timeout_gate (
    .clk     (clk),
    .enable  (!rst_n || (access && access_write && hit_timeout)),
    .scan_en (scan_en),
    .gclk    (timeout_gclk)
  );

  clock_gate u_latency_gate (
    .clk     (clk),
    .enable  (!rst_n || (access && access_write && hit_latency)),
    .scan_en (scan_en),
    .gclk    (latency_gclk)
  );

  always_ff @(posedge timeout_gclk) begin
    if (!rst_n) begin
      replay_timeout <= TIMEOUT_RESET;
    end else begin
      replay_timeout <= access_wdata;
    end
  end

  always_ff @(posedge latency_gclk) begin
    if (!rst_n) begin
      acknak_latency <= ACKNAK_LATENCY_RESET;
    end else begin
      acknak_latency <= access_wdata;
    end
  end

  // ERROR COUNTERS
  // A read returns the count before its clear, so an event in the clear cycle starts the next count at 1.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      count_clear[i] = access && !access_write && hit_counter && access_addr[3:0] == i[3:0];
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_count
    logic        count_gclk;
    logic [15:0] error_count_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || count_clear[i] || (events[i] && error_count[i] != 16'hFFFF)),
      .scan_en (scan_en),
      .gclk    (count_gclk)
    );

    always_ff @(posedge count_gclk) begin
      if (!rst_n) begin
        error_count_q <= '0;
      end else if (count_clear[i]) begin
        error_count_q <= {15'd0, events[i]};
      end else begin
        error_count_q <= error_count_q + 16'd1;
      end
    end

    assign error_count[i] = error_count_q;
  end

  // SKIP-WORD COUNTERS
  // Drops of lanes 0 and 1, then repeats of lanes 0 and 1. A drop count can rise by two in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_events[0] <= '0;
      skip_events[1] <= '0;
      skip_events[2] <= '0;
      skip_events[3] <= '0;
    end else begin
      skip_events[0] <= lane0_skip_dropped;
      skip_events[1] <= lane1_skip_dropped;
      skip_events[2] <= {1'b0, lane0_skip_repeated};
      skip_events[3] <= {1'b0, lane1_skip_repeated};
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      skip_clear[i] = access && !access_write && hit_skip && access_addr[1:0] == i[1:0];
    end
  end

  // The sum saturates where the top 14 bits are all 1 and the low two bits carry, which keeps the test off
  // the adder's carry chain.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      skip_sum[i] = skip_count[i] + {14'd0, skip_events[i]};
      skip_low_sum[i] = {1'b0, skip_count[i][1:0]} + {1'b0, skip_events[i]};
      skip_saturates[i] = (&skip_count[i][15:2]) & skip_low_sum[i][2];
    end
  end

  // A count without an event keeps its value, so its clock stops.
  for (genvar i = 0; i < 4; i++) begin : g_skip
    logic        skip_gclk;
    logic [15:0] skip_count_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || skip_clear[i] || skip_events[i] != 2'd0),
      .scan_en (scan_en),
      .gclk    (skip_gclk)
    );

    always_ff @(posedge skip_gclk) begin
      if (!rst_n) begin
        skip_count_q <= '0;
      end else if (skip_clear[i]) begin
        skip_count_q <= {14'd0, skip_events[i]};
      end else if (skip_saturates[i]) begin
        skip_count_q <= 16'hFFFF;
      end else begin
        skip_count_q <= skip_sum[i];
      end
    end

    assign skip_count[i] = skip_count_q;
  end

  // REVISION FIELD
  for (genvar i = 0; i < 16; i++) begin : g_revision
    revision_bit #(
      .VALUE (ID_REVISION[i])
    ) u_bit (
      .value (revision[i])
    );
  end

  // READ DATA
  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = {ID_BLOCK_NUMBER, revision};
    end
    if (hit_status) begin
      read_data[4:0] = status;
    end
    if (hit_timeout) begin
      read_data[15:0] = replay_timeout;
    end
    if (hit_latency) begin
      read_data[15:0] = acknak_latency;
    end
    if (hit_counter) begin
      read_data[15:0] = error_count[access_addr[3:0]];
    end
    if (hit_skip) begin
      read_data[15:0] = skip_count[access_addr[1:0]];
    end
  end

  // ACKNOWLEDGE
  // ack_error resets to 1 with the toggle. A toggle flip made by this reset then reads as ERROR on the
  // hclk side, never as an OKAY carrying the previous access's data.
  always_ff @(posedge clk) begin
    if (!hs_rst_n) begin
      ack_toggle <= 1'b0;
      ack_error <= 1'b1;
    end else if (access) begin
      ack_toggle <= !ack_toggle;
      ack_error <= !(hit_id || hit_status || hit_timeout || hit_latency || hit_counter || hit_skip);
    end
  end

  logic ack_gclk;

  clock_gate u_ack_gate (
    .clk     (clk),
    .enable  (access),
    .scan_en (scan_en),
    .gclk    (ack_gclk)
  );

  always_ff @(posedge ack_gclk) begin
    ack_rdata <= read_data;
  end

endmodule
