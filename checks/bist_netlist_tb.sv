// Memory BIST of the gate netlist, started and read through the register port
`timescale 1ns / 1ps

// The ID register's revision byte, 1 for the released RTL
`ifndef CHECK_REVISION
`define CHECK_REVISION 1
`endif

module bist_netlist_tb;

  localparam real CORE_PERIOD_NS = 8.333;
  localparam real REG_PERIOD_NS  = 20.0;
  localparam real HOST_SKEW_NS   = 2.0;
  localparam int  ACCESS_LIMIT   = 200;
  localparam real MARCH_LIMIT_NS = 400_000.0;

  localparam logic [7:0]  REG_ID        = 8'h00;
  localparam logic [7:0]  REG_CTRL      = 8'h01;
  localparam logic [7:0]  REG_STATUS    = 8'h02;
  localparam logic [7:0]  REG_BIST_FAIL = 8'h05;
  localparam logic [31:0] ID_VALUE      = 32'h5EDC_0400 | `CHECK_REVISION;
  localparam int          MODE_BIST     = 3;

  logic        clk       = 1'b0;
  logic        reg_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        reg_rst_n = 1'b0;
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
    .res_ready (1'b1),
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
      if (++waited > ACCESS_LIMIT) $fatal(1, "BIST FAIL: no reg_ack for register 0x%02h", address);
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    #(HOST_SKEW_NS);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge reg_clk);
      if (++waited > ACCESS_LIMIT) $fatal(1, "BIST FAIL: reg_ack stays high after register 0x%02h", address);
    end while (reg_ack !== 1'b0);
  endtask

  initial begin
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] fail;

    // Both resets, the register side released first
    #200.3;
    reg_rst_n = 1'b1;
    #41.9;
    rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    reg_access(1'b0, REG_ID, 32'h0, value);
    if (value !== ID_VALUE) $fatal(1, "BIST FAIL: ID reads 0x%08h, expected 0x%08h", value, ID_VALUE);

    // March, polled until BIST_DONE
    reg_access(1'b1, REG_CTRL, 32'(MODE_BIST), value);
    do begin
      reg_access(1'b0, REG_STATUS, 32'h0, status);
      if ($realtime > MARCH_LIMIT_NS) $fatal(1, "BIST FAIL: BIST_DONE not set, STATUS 0x%08h", status);
    end while (status[4] !== 1'b1);
    reg_access(1'b0, REG_BIST_FAIL, 32'h0, fail);
    $display("march done at %0.1f us: STATUS 0x%08h, BIST_FAIL 0x%08h", $realtime / 1000.0, status, fail);

    if (status[1:0] !== 2'(MODE_BIST) || status[5] !== 1'b1 || fail !== 32'h0) begin
      $fatal(1, "BIST FAIL: STATUS 0x%08h (mode %0d, BIST_DONE %b, BIST_PASS %b), BIST_FAIL 0x%08h",
             status, status[1:0], status[4], status[5], fail);
    end
    $display("BIST PASS");
    $finish;
  end

endmodule
