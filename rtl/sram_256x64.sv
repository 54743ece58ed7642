// Single-port 256 x 64 SRAM macro with registers on every pin.
module sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // INPUT REGISTERS
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    ce_q <= ce;
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // MACRO
  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (clk),
    .ce_in   (ce_q)
  );

  // OUTPUT REGISTER
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= ce_q & ~we_q;
  end

  logic read_gclk;

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    rdata <= macro_rdata;
  end

endmodule
