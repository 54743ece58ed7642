// Two-lane receive alignment and tunneled PCIe data-link layer of the dock bridge's upstream port.
`ifndef SILISTRA_DLL_DEEP_BUFFERS
`define SILISTRA_DLL_DEEP_BUFFERS 0
`endif

module silistra_dll
  import silistra_pkg::*;
#(
  parameter int DESKEW_DEPTH = 32,
  parameter bit DEEP_BUFFERS = `SILISTRA_DLL_DEEP_BUFFERS
) (
  // LANE 0
  input  logic        rx_clk0,
  input  logic        rx_rst0_n,
  input  logic [31:0] rx0_data,
  input  logic [3:0]  rx0_ctrl,
  output logic [31:0] tx0_data,
  output logic [3:0]  tx0_ctrl,

  // LANE 1
  input  logic        rx_clk1,
  input  logic        rx_rst1_n,
  input  logic [31:0] rx1_data,
  input  logic [3:0]  rx1_ctrl,
  output logic [31:0] tx1_data,
  output logic [3:0]  tx1_ctrl,

  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,

  // TRANSACTION LAYER, RECEIVE
  output logic        tl_rx_valid,
  output logic [63:0] tl_rx_data,
  output logic        tl_rx_sop,
  output logic        tl_rx_eop,
  output logic [1:0]  tl_rx_dwen,
  input  logic        tl_rx_ready,

  // TRANSACTION LAYER, TRANSMIT
  input  logic        tl_tx_valid,
  input  logic [63:0] tl_tx_data,
  input  logic        tl_tx_sop,
  input  logic        tl_tx_eop,
  input  logic [1:0]  tl_tx_dwen,
  output logic        tl_tx_ready,
  output logic        tl_tx_credit_p,
  output logic        tl_tx_credit_np,
  output logic        tl_tx_credit_cpl,

  // ROUTER
  output logic        rtr_valid,
  output logic [63:0] rtr_data,
  output logic        rtr_sop,
  output logic        rtr_eop,
  output logic        rtr_next,
  output logic [1:0]  rtr_dwen,
  input  logic        rtr_ready,

  // AHB-LITE
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int FILL_BITS = $clog2(DESKEW_DEPTH + 1);

  // BUFFER SIZES, IDENTITY AND REPLAY TIMER
  // The deep-buffer derivative doubles every buffer that covers the acknowledge round trip and the credit loop.
  localparam int REPLAY_BANKS = DEEP_BUFFERS ? 8 : 4;
  localparam int REPLAY_INDEX_ENTRIES = DEEP_BUFFERS ? 256 : 128;
  localparam int RX_BUFFER_PAIRS = DEEP_BUFFERS ? 2 : 1;
  localparam int RX_BUFFER_ENTRIES = 256 * RX_BUFFER_PAIRS;
  localparam logic [15:0] ID_BLOCK_NUMBER = DEEP_BUFFERS ? DEEP_BLOCK_NUMBER : BLOCK_NUMBER;
  localparam logic [15:0] ID_REVISION = DEEP_BUFFERS ? DEEP_REVISION : REVISION;
  localparam logic [15:0] TIMEOUT_RESET = DEEP_BUFFERS ? DEEP_REPLAY_TIMEOUT_RESET : REPLAY_TIMEOUT_RESET;

  // RESETS
  logic rx0_rst_n;
  logic rx1_rst_n;
  logic core_rst_sync_n;
  logic h_rst_n;
  logic hs_h_rst_n;
  logic hs_core_rst_n;

  // The lane write sides also reset with the core, so an elastic buffer never has one pointer in reset alone.
  reset_sync u_rst_rx0 (
    .clk       (rx_clk0),
    .rst_in_n  (rx_rst0_n & core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx0_rst_n)
  );

  reset_sync u_rst_rx1 (
    .clk       (rx_clk1),
    .rst_in_n  (rx_rst1_n & core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rx1_rst_n)
  );

  reset_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  reset_sync u_rst_h (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (h_rst_n)
  );

  // Both halves of the register handshake reset with either reset, so their toggles never disagree.
  reset_sync u_rst_hs_h (
    .clk       (hclk),
    .rst_in_n  (hresetn & core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (hs_h_rst_n)
  );

  reset_sync u_rst_hs_core (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n & hresetn),
    .test_mode (test_mode),
    .rst_out_n (hs_core_rst_n)
  );

  // LANE RECEIVE
  logic        lane0_valid;
  logic [31:0] lane0_data;
  logic [1:0]  lane0_kind;
  logic        lane0_symbol_error;
  logic        lane0_in_reset;
  logic [1:0]  lane0_skip_dropped;
  logic        lane0_skip_repeated;
  logic        lane1_valid;
  logic [31:0] lane1_data;
  logic [1:0]  lane1_kind;
  logic        lane1_symbol_error;
  logic        lane1_in_reset;
  logic [1:0]  lane1_skip_dropped;
  logic        lane1_skip_repeated;

  lane_rx u_lane_rx0 (
    .rx_clk            (rx_clk0),
    .rx_rst_n          (rx0_rst_n),
    .rx_data           (rx0_data),
    .rx_ctrl           (rx0_ctrl),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .lane_valid        (lane0_valid),
    .lane_data         (lane0_data),
    .lane_kind         (lane0_kind),
    .lane_symbol_error (lane0_symbol_error),
    .lane_in_reset     (lane0_in_reset),
    .skip_dropped      (lane0_skip_dropped),
    .skip_repeated     (lane0_skip_repeated)
  );

  lane_rx u_lane_rx1 (
    .rx_clk            (rx_clk1),
    .rx_rst_n          (rx1_rst_n),
    .rx_data           (rx1_data),
    .rx_ctrl           (rx1_ctrl),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .lane_valid        (lane1_valid),
    .lane_data         (lane1_data),
    .lane_kind         (lane1_kind),
    .lane_symbol_error (lane1_symbol_error),
    .lane_in_reset     (lane1_in_reset),
    .skip_dropped      (lane1_skip_dropped),
    .skip_repeated     (lane1_skip_repeated)
  );

  // DESKEW AND BONDING
  logic                 dsk0_valid;
  logic [31:0]          dsk0_data;
  logic [1:0]           dsk0_kind;
  logic [FILL_BITS-1:0] dsk0_fill;
  logic                 dsk0_overflow;
  logic                 dsk1_valid;
  logic [31:0]          dsk1_data;
  logic [1:0]           dsk1_kind;
  logic [FILL_BITS-1:0] dsk1_fill;
  logic                 dsk1_overflow;
  logic                 dsk_pop;
  logic                 dsk_flush;

  deskew #(.DEPTH(DESKEW_DEPTH)) u_deskew0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .lane_in_reset (lane0_in_reset),
    .flush         (dsk_flush),
    .in_valid      (lane0_valid),
    .in_data       (lane0_data),
    .in_kind       (lane0_kind),
    .head_valid    (dsk0_valid),
    .head_data     (dsk0_data),
    .head_kind     (dsk0_kind),
    .pop           (dsk_pop),
    .fill          (dsk0_fill),
    .overflow      (dsk0_overflow)
  );

  deskew #(.DEPTH(DESKEW_DEPTH)) u_deskew1 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .lane_in_reset (lane1_in_reset),
    .flush         (dsk_flush),
    .in_valid      (lane1_valid),
    .in_data       (lane1_data),
    .in_kind       (lane1_kind),
    .head_valid    (dsk1_valid),
    .head_data     (dsk1_data),
    .head_kind     (dsk1_kind),
    .pop           (dsk_pop),
    .fill          (dsk1_fill),
    .overflow      (dsk1_overflow)
  );

  logic        bond_valid;
  logic [63:0] bond_data;
  logic [1:0]  bond_idle;
  logic        bond_marker;
  logic        bond_lost;
  logic        bond_aligned;

  bond #(.DEPTH(DESKEW_DEPTH)) u_bond (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .lane0_in_reset (lane0_in_reset),
    .lane1_in_reset (lane1_in_reset),
    .dsk0_valid     (dsk0_valid),
    .dsk0_data      (dsk0_data),
    .dsk0_kind      (dsk0_kind),
    .dsk0_fill      (dsk0_fill),
    .dsk0_overflow  (dsk0_overflow),
    .dsk1_valid     (dsk1_valid),
    .dsk1_data      (dsk1_data),
    .dsk1_kind      (dsk1_kind),
    .dsk1_fill      (dsk1_fill),
    .dsk1_overflow  (dsk1_overflow),
    .dsk_pop        (dsk_pop),
    .dsk_flush      (dsk_flush),
    .bond_valid     (bond_valid),
    .bond_data      (bond_data),
    .bond_idle      (bond_idle),
    .bond_marker    (bond_marker),
    .bond_lost      (bond_lost),
    .bond_aligned   (bond_aligned)
  );

  // RECEIVE FRAMING
  logic        tlp_valid;
  logic [63:0] tlp_data;
  logic [1:0]  tlp_dwen;
  logic        tlp_sop;
  logic        tlp_eop;
  logic        tlp_abort;
  logic        rx_dllp_valid;
  logic [31:0] rx_dllp_body;
  logic [15:0] rx_dllp_crc;
  logic        header_error;
  logic        frame_error;
  logic        router_drop;

  rx_frame u_rx_frame (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .bond_valid   (bond_valid),
    .bond_data    (bond_data),
    .bond_idle    (bond_idle),
    .bond_marker  (bond_marker),
    .bond_lost    (bond_lost),
    .tlp_valid    (tlp_valid),
    .tlp_data     (tlp_data),
    .tlp_dwen     (tlp_dwen),
    .tlp_sop      (tlp_sop),
    .tlp_eop      (tlp_eop),
    .tlp_abort    (tlp_abort),
    .dllp_valid   (rx_dllp_valid),
    .dllp_body    (rx_dllp_body),
    .dllp_crc     (rx_dllp_crc),
    .rtr_valid    (rtr_valid),
    .rtr_data     (rtr_data),
    .rtr_sop      (rtr_sop),
    .rtr_eop      (rtr_eop),
    .rtr_next     (rtr_next),
    .rtr_dwen     (rtr_dwen),
    .rtr_ready    (rtr_ready),
    .header_error (header_error),
    .frame_error  (frame_error),
    .router_drop  (router_drop)
  );

  // RECEIVE LINK LAYER
  logic        wr_valid;
  logic [63:0] wr_data;
  logic [1:0]  wr_dwen;
  logic        wr_sop;
  logic        wr_eop;
  logic        wr_commit;
  logic        wr_rollback;
  logic        buf_overflow;
  logic        ack_tlp_ok;
  logic        ack_duplicate;
  logic        ack_nak_request;
  logic [11:0] ack_next_seq;
  logic        rx_ack_valid;
  logic        rx_ack_nak;
  logic [11:0] rx_ack_seq;
  logic        fc_valid;
  logic        fc_init;
  logic [1:0]  fc_type;
  logic [7:0]  fc_hdr;
  logic [11:0] fc_data;
  logic        lcrc_error;
  logic        dup_tlp;
  logic        ooo_tlp;
  logic        dllp_error;
  logic        malformed_tlp;

  rx_dll u_rx_dll (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .tlp_valid       (tlp_valid),
    .tlp_data        (tlp_data),
    .tlp_dwen        (tlp_dwen),
    .tlp_sop         (tlp_sop),
    .tlp_eop         (tlp_eop),
    .tlp_abort       (tlp_abort),
    .dllp_valid      (rx_dllp_valid),
    .dllp_body       (rx_dllp_body),
    .dllp_crc        (rx_dllp_crc),
    .wr_valid        (wr_valid),
    .wr_data         (wr_data),
    .wr_dwen         (wr_dwen),
    .wr_sop          (wr_sop),
    .wr_eop          (wr_eop),
    .wr_commit       (wr_commit),
    .wr_rollback     (wr_rollback),
    .buf_overflow    (buf_overflow),
    .ack_tlp_ok      (ack_tlp_ok),
    .ack_duplicate   (ack_duplicate),
    .ack_nak_request (ack_nak_request),
    .ack_next_seq    (ack_next_seq),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_nak      (rx_ack_nak),
    .rx_ack_seq      (rx_ack_seq),
    .fc_valid        (fc_valid),
    .fc_init         (fc_init),
    .fc_type         (fc_type),
    .fc_hdr          (fc_hdr),
    .fc_data         (fc_data),
    .lcrc_error      (lcrc_error),
    .dup_tlp         (dup_tlp),
    .ooo_tlp         (ooo_tlp),
    .dllp_error      (dllp_error),
    .malformed_tlp   (malformed_tlp)
  );

  // RECEIVE BUFFER
  logic       freed_valid;
  logic [1:0] freed_type;
  logic [4:0] freed_data;

  rx_buffer #(
    .PAIRS (RX_BUFFER_PAIRS)
  ) u_rx_buffer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_dwen      (wr_dwen),
    .wr_sop       (wr_sop),
    .wr_eop       (wr_eop),
    .wr_commit    (wr_commit),
    .wr_rollback  (wr_rollback),
    .buf_overflow (buf_overflow),
    .tl_rx_valid  (tl_rx_valid),
    .tl_rx_data   (tl_rx_data),
    .tl_rx_sop    (tl_rx_sop),
    .tl_rx_eop    (tl_rx_eop),
    .tl_rx_dwen   (tl_rx_dwen),
    .tl_rx_ready  (tl_rx_ready),
    .freed_valid  (freed_valid),
    .freed_type   (freed_type),
    .freed_data   (freed_data)
  );

  // ACK/NAK SCHEDULING
  logic [15:0] acknak_latency;
  logic        ack_pending;
  logic        nak_pending;
  logic [11:0] acknak_seq;
  logic        acknak_urgent;
  logic        acknak_sent;

  ack_sched u_ack_sched (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .ack_tlp_ok      (ack_tlp_ok),
    .ack_duplicate   (ack_duplicate),
    .ack_nak_request (ack_nak_request),
    .ack_next_seq    (ack_next_seq),
    .acknak_latency  (acknak_latency),
    .ack_pending     (ack_pending),
    .nak_pending     (nak_pending),
    .acknak_seq      (acknak_seq),
    .acknak_urgent   (acknak_urgent),
    .acknak_sent     (acknak_sent)
  );

  // FLOW-CONTROL CREDITS
  logic        gated_valid;
  logic [63:0] gated_data;
  logic [1:0]  gated_dwen;
  logic        gated_sop;
  logic        gated_eop;
  logic        gated_ready;
  logic        fc_update_pending;
  logic [1:0]  fc_update_type;
  logic [7:0]  fc_update_hdr;
  logic [11:0] fc_update_data;
  logic        fc_update_sent;
  logic        fc_init_done;

  fc_credit #(
    .BUFFER_ENTRIES (RX_BUFFER_ENTRIES)
  ) u_fc_credit (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .scan_en           (scan_en),
    .tl_tx_valid       (tl_tx_valid),
    .tl_tx_data        (tl_tx_data),
    .tl_tx_sop         (tl_tx_sop),
    .tl_tx_eop         (tl_tx_eop),
    .tl_tx_dwen        (tl_tx_dwen),
    .tl_tx_ready       (tl_tx_ready),
    .tl_tx_credit_p    (tl_tx_credit_p),
    .tl_tx_credit_np   (tl_tx_credit_np),
    .tl_tx_credit_cpl  (tl_tx_credit_cpl),
    .out_valid         (gated_valid),
    .out_data          (gated_data),
    .out_dwen          (gated_dwen),
    .out_sop           (gated_sop),
    .out_eop           (gated_eop),
    .out_ready         (gated_ready),
    .fc_valid          (fc_valid),
    .fc_init           (fc_init),
    .fc_type           (fc_type),
    .fc_hdr            (fc_hdr),
    .fc_data           (fc_data),
    .freed_valid       (freed_valid),
    .freed_type        (freed_type),
    .freed_data        (freed_data),
    .fc_update_pending (fc_update_pending),
    .fc_update_type    (fc_update_type),
    .fc_update_hdr     (fc_update_hdr),
    .fc_update_data    (fc_update_data),
    .fc_update_sent    (fc_update_sent),
    .fc_init_done      (fc_init_done)
  );

  // TRANSMIT LINK LAYER
  logic        txl_valid;
  logic [63:0] txl_data;
  logic [1:0]  txl_dwen;
  logic        txl_sop;
  logic        txl_eop;
  logic        txl_ready;
  logic [15:0] replay_timeout;
  logic        replay_active;
  logic        replay_event;
  logic        replay_timer_event;
  logic        replay_rollover;
  logic        nak_received;

  tx_dll #(
    .BANKS         (REPLAY_BANKS),
    .INDEX_ENTRIES (REPLAY_INDEX_ENTRIES),
    .FULL_GUARD    (1'b1)
  ) u_tx_dll (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .scan_en            (scan_en),
    .in_valid           (gated_valid),
    .in_data            (gated_data),
    .in_dwen            (gated_dwen),
    .in_sop             (gated_sop),
    .in_eop             (gated_eop),
    .in_ready           (gated_ready),
    .out_valid          (txl_valid),
    .out_data           (txl_data),
    .out_dwen           (txl_dwen),
    .out_sop            (txl_sop),
    .out_eop            (txl_eop),
    .out_ready          (txl_ready),
    .rx_ack_valid       (rx_ack_valid),
    .rx_ack_nak         (rx_ack_nak),
    .rx_ack_seq         (rx_ack_seq),
    .replay_timeout     (replay_timeout),
    .replay_active      (replay_active),
    .replay_event       (replay_event),
    .replay_timer_event (replay_timer_event),
    .replay_rollover    (replay_rollover),
    .nak_received       (nak_received)
  );

  // DLLP GENERATION
  logic         dllp_valid;
  logic [2:0]   dllp_len;
  logic [127:0] dllp_frame;
  logic         dllp_take;

  dllp_gen #(
    .BUFFER_ENTRIES (RX_BUFFER_ENTRIES)
  ) u_dllp_gen (
    .clk               (core_clk),
    .rst_n             (core_rst_sync_n),
    .ack_pending       (ack_pending),
    .nak_pending       (nak_pending),
    .acknak_seq        (acknak_seq),
    .acknak_sent       (acknak_sent),
    .fc_update_pending (fc_update_pending),
    .fc_update_type    (fc_update_type),
    .fc_update_hdr     (fc_update_hdr),
    .fc_update_data    (fc_update_data),
    .fc_update_sent    (fc_update_sent),
    .fc_init_done      (fc_init_done),
    .dllp_valid        (dllp_valid),
    .dllp_len          (dllp_len),
    .dllp_frame        (dllp_frame),
    .dllp_take         (dllp_take)
  );

  // TRANSMIT FRAMING AND STRIPING
  logic [63:0] txf_data;
  logic [3:0]  txf_kind;

  tx_frame u_tx_frame (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .tlp_valid     (txl_valid),
    .tlp_data      (txl_data),
    .tlp_dwen      (txl_dwen),
    .tlp_sop       (txl_sop),
    .tlp_eop       (txl_eop),
    .tlp_ready     (txl_ready),
    .dllp_valid    (dllp_valid),
    .dllp_len      (dllp_len),
    .dllp_frame    (dllp_frame),
    .dllp_take     (dllp_take),
    .acknak_urgent (acknak_urgent),
    .tx_data       (txf_data),
    .tx_kind       (txf_kind)
  );

  tx_stripe u_tx_stripe (
    .clk      (core_clk),
    .rst_n    (core_rst_sync_n),
    .tx_data  (txf_data),
    .tx_kind  (txf_kind),
    .tx0_data (tx0_data),
    .tx0_ctrl (tx0_ctrl),
    .tx1_data (tx1_data),
    .tx1_ctrl (tx1_ctrl)
  );

  // REGISTER ACCESS
  logic        req_toggle;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack_toggle;
  logic [31:0] ack_rdata;
  logic        ack_error;

  ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .h_rst_n       (h_rst_n),
    .hs_rst_n      (hs_h_rst_n),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hrdata        (hrdata),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .core_rst_n    (core_rst_sync_n),
    .req_toggle    (req_toggle),
    .req_addr      (req_addr),
    .req_write     (req_write),
    .req_wdata     (req_wdata),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .ack_error     (ack_error)
  );

  logic [15:0] error_events;

  assign error_events = {
    replay_rollover,
    replay_timer_event,
    replay_event,
    nak_received,
    buf_overflow,
    malformed_tlp,
    dllp_error,
    ooo_tlp,
    dup_tlp,
    lcrc_error,
    router_drop,
    frame_error,
    header_error,
    bond_lost,
    lane1_symbol_error,
    lane0_symbol_error
  };

  csr #(
    .ID_BLOCK_NUMBER (ID_BLOCK_NUMBER),
    .ID_REVISION     (ID_REVISION),
    .TIMEOUT_RESET   (TIMEOUT_RESET)
  ) u_csr (
    .clk            (core_clk),
    .rst_n          (core_rst_sync_n),
    .hs_rst_n       (hs_core_rst_n),
    .scan_en        (scan_en),
    .req_toggle     (req_toggle),
    .req_addr       (req_addr),
    .req_write      (req_write),
    .req_wdata      (req_wdata),
    .ack_toggle     (ack_toggle),
    .ack_rdata      (ack_rdata),
    .ack_error      (ack_error),
    .lane0_in_reset (lane0_in_reset),
    .lane1_in_reset (lane1_in_reset),
    .bond_aligned   (bond_aligned),
    .fc_init_done   (fc_init_done),
    .replay_active  (replay_active),
    .error_events   (error_events),
    .lane0_skip_dropped  (lane0_skip_dropped),
    .lane1_skip_dropped  (lane1_skip_dropped),
    .lane0_skip_repeated (lane0_skip_repeated),
    .lane1_skip_repeated (lane1_skip_repeated),
    .replay_timeout (replay_timeout),
    .acknak_latency (acknak_latency)
  );

  // Scan chains are stitched after placement. Until then each scan output is held low.
  assign scan_out = '0;

endmodule
