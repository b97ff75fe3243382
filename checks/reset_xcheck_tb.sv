// Handshake outputs after both resets, from an unknown state
`timescale 1ns / 1ps

// The ID register's revision byte, 1 for the released RTL
`ifndef CHECK_REVISION
`define CHECK_REVISION 1
`endif

module reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real REG_PERIOD_NS  = 20.0;
  localparam real HOST_SKEW_NS   = 2.0;
  localparam real ASSERT_NS      = 1.0;
  localparam real SETTLE_NS      = 60.0;
  localparam real RESET_LOW_NS   = 300.0;
  localparam int  ACCESS_LIMIT   = 200;
  localparam int  CLEAR_CYCLES   = 700;
  localparam int  REPORT_LIMIT   = 10;

  localparam logic [7:0]  REG_ID    = 8'h00;
  localparam logic [7:0]  REG_CTRL  = 8'h01;
  localparam logic [31:0] ID_VALUE  = 32'h5EDC_0400 | `CHECK_REVISION;
  localparam int          MODE_LOAD = 1;

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'bx;
  logic        reg_rst_n = 1'bx;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        pix_ready;
  logic        cad_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic [7:0]  scan_out;

  // The result sink is never ready, so an unknown res_valid is held
  // rather than cleared by the handshake.
  savory_edc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .pix_valid (1'b0),
    .pix_data  (8'h0),
    .pix_sol   (1'b0),
    .pix_sof   (1'b0),
    .pix_ready (pix_ready),
    .cad_valid (1'b0),
    .cad_data  (64'h0),
    .cad_last  (1'b0),
    .cad_ready (cad_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (1'b0),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'h0),
    .scan_out  (scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #3.7;
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // Handshake outputs, sampled on every edge of either clock once the
  // resets have had a few cycles to act
  bit watching = 1'b0;
  int unknowns = 0;
  int samples  = 0;

  task automatic sample(input string clock);
    if (!watching) return;
    samples++;
    if ($isunknown({pix_ready, cad_ready, res_valid, reg_ack})
        || (res_valid === 1'b1 && $isunknown(res_data))
        || (reg_ack === 1'b1 && $isunknown(reg_rdata))) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("%0.3f ns (%s): pix_ready %b cad_ready %b res_valid %b reg_ack %b, res_data %h, reg_rdata %h",
                 $realtime, clock, pix_ready, cad_ready, res_valid, reg_ack, res_data, reg_rdata);
      end
    end
  endtask

  always @(negedge clk) sample("clk");
  always @(negedge reg_clk) sample("reg_clk");

  // Four-phase register access
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #(HOST_SKEW_NS);
    reg_req   = 1'b1;
    reg_we    = write;
    reg_addr  = address;
    reg_wdata = write ? data : 32'h0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > ACCESS_LIMIT) begin
        $error("RESET FAIL: no reg_ack for register 0x%02h", address);
        $finish;
      end
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #(HOST_SKEW_NS);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > ACCESS_LIMIT) begin
        $error("RESET FAIL: reg_ack stays high after register 0x%02h", address);
        $finish;
      end
    end while (reg_ack !== 1'b0);
  endtask

  initial begin
    logic [31:0] value;
    int          waited;

    // Both resets asserted on an unknown state, then released
    #(ASSERT_NS);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(SETTLE_NS);
    watching = 1'b1;
    #(RESET_LOW_NS);
    reg_rst_n = 1'b1;
    #(41.9);
    rst_n = 1'b1;
    repeat (8) @(posedge reg_clk);

    // A read and a mode change, which move every handshake but res_valid
    reg_access(1'b0, REG_ID, 32'h0, value);
    if (value !== ID_VALUE) $error("RESET FAIL: ID reads 0x%08h, expected 0x%08h", value, ID_VALUE);
    reg_access(1'b1, REG_CTRL, 32'(MODE_LOAD), value);
    waited = 0;
    while (cad_ready !== 1'b1 && waited < CLEAR_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (cad_ready !== 1'b1) $error("RESET FAIL: cad_ready not high %0d cycles after load mode", CLEAR_CYCLES);
    repeat (20) @(posedge clk);

    $display("%0d samples of the handshake outputs, %0d unknown", samples, unknowns);
    if (unknowns != 0) $error("RESET FAIL: %0d samples with an unknown handshake output", unknowns);
    else $display("RESET PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #50_000;
    $error("RESET FAIL: time-out");
    $finish;
  end

endmodule
