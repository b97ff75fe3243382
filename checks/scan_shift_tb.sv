// Scan shift through every chain of the gate netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS        = 8;
  localparam int  REG_CHAIN     = 7;
  localparam real PERIOD_NS     = 40.0;
  localparam int  REPORT_LIMIT  = 5;
  localparam int  PAUSE_START   = 300;
  localparam int  PAUSE_CYCLES  = 50;

  logic       clk       = 1'b0;
  logic       reg_clk   = 1'b0;
  logic       rst_n     = 1'b1;
  logic       reg_rst_n = 1'b1;
  logic [7:0] scan_in   = '0;
  logic [7:0] scan_out;

  // Functional ports idle
  logic        pix_ready;
  logic        cad_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        reg_ack;
  logic [31:0] reg_rdata;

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
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (8'h0),
    .reg_wdata (32'h0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Chain lengths from the stitch
  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d (+chain%0d=N)", chain, chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // Clocks at the shift period. reg_clk runs a quarter period behind and
  // stops for a while, so that a flop on the wrong clock breaks its chain.
  int core_cycles = 0;

  initial begin
    #(PERIOD_NS / 2);
    forever begin
      clk = 1'b1;
      core_cycles++;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  initial begin
    #(PERIOD_NS * 3 / 4);
    forever begin
      if (core_cycles < PAUSE_START || core_cycles >= PAUSE_START + PAUSE_CYCLES) reg_clk = 1'b1;
      #(PERIOD_NS / 2);
      reg_clk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  // Each chain shifts a flush of zeros, a walking one and random bits on its
  // own clock. A bit must leave scan_out exactly a chain length after it entered.
  int  compared   [CHAINS];
  int  mismatches [CHAINS];
  int  one_seen   [CHAINS];
  bit  finished   [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire clock = (chain == REG_CHAIN) ? reg_clk : clk;

    initial begin
      bit pattern [];
      int pattern_length;
      int flush;
      logic [31:0] state;

      #1;
      flush          = longest;
      pattern_length = 2 * longest + 96;
      pattern        = new[pattern_length];
      state          = 32'h5CA1_0001 + chain;
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        if (bit_index < flush || (bit_index > flush && bit_index <= flush + 32)) begin
          pattern[bit_index] = 1'b0;
        end else if (bit_index == flush) begin
          pattern[bit_index] = 1'b1;
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          pattern[bit_index] = state[0];
        end
      end

      compared[chain]   = 0;
      mismatches[chain] = 0;
      one_seen[chain]   = -1;
      @(negedge clock);
      scan_in[chain] = pattern[0];
      for (int shift = 1; shift < pattern_length + length[chain]; shift++) begin
        int position;
        @(posedge clock);
        @(negedge clock);
        position = shift - length[chain];
        if (position >= 0 && position < pattern_length) begin
          compared[chain]++;
          if (scan_out[chain] !== pattern[position]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d: shift %0d gives %b, expected %b (bit %0d of the pattern)",
                       chain, shift, scan_out[chain], pattern[position], position);
            end
          end
        end
        if (shift > flush && one_seen[chain] < 0 && scan_out[chain] === 1'b1) begin
          one_seen[chain] = shift - flush;
        end
        scan_in[chain] = shift < pattern_length ? pattern[shift] : 1'b0;
      end
      finished[chain] = 1'b1;
    end
  end

  // Verdict
  initial begin
    int failed;
    #1;
    wait (finished.and());
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      if (chain == REG_CHAIN) clock_name = "reg_clk";
      else clock_name = "clk";
      $display("chain %0d on %s: %0d flops, walking one out after %0d shifts, %0d bits compared, %0d mismatches",
               chain, clock_name, length[chain], one_seen[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || one_seen[chain] != length[chain]) failed++;
    end
    if (failed != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 8000);
    $fatal(1, "SCAN FAIL: time-out");
  end

endmodule
