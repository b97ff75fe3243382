// Testbench top: core resets that cut an inspection with results owed, each followed by a new load
`timescale 1ns / 1ps

module savory_edc_reset_load_tb;

  // Data file sizes
  localparam int CAD_DEPTH    = 1 << 15;
  localparam int PIXEL_DEPTH  = 1 << 16;
  localparam int RESULT_DEPTH = 1 << 14;
  localparam int INFO_WORDS   = 16;

  // Register map
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CTRL        = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_ERROR       = 8'h03;
  localparam logic [7:0] REG_THRESHOLD   = 8'h04;
  localparam logic [7:0] REG_ROWS_USED   = 8'h06;
  localparam logic [7:0] REG_POINT_COUNT = 8'h07;
  localparam logic [7:0] REG_STALL_COUNT = 8'h0A;

  localparam logic [31:0] THRESHOLD_RESET = 32'd64;
  localparam logic [31:0] STATUS_LOADED   = 32'h08;
  localparam logic [31:0] STATUS_EMPTY    = 32'h40;
  localparam logic [31:0] ERROR_ALL       = 32'hF;

  localparam int MODE_IDLE    = 0;
  localparam int MODE_LOAD    = 1;
  localparam int MODE_INSPECT = 2;

  // Bench timing, as in the sign-off testbench
  localparam real REG_HALF_PERIOD = 10.0;
  localparam real REG_PHASE       = 3.7;
  localparam real CORE_SKEW       = 1.0;
  localparam real HOST_SKEW       = 2.0;
  localparam int  ACCESS_LIMIT    = 200;
  localparam int  PROGRESS_LIMIT  = 20000;
  localparam real MODE_LIMIT_NS   = 400000.0;

  // Sweep: every reset length at every cut. A cut is a share of the frame's
  // pixels. The search issues a point every fourth clk cycle once the edge
  // queue is full, so the reset falls 0 to 3 edges after the edge that took
  // the cut's pixel, and a set time after that edge, which rotates so that
  // each length sees both clock levels.
  localparam int  LENGTH_COUNT = 7;
  localparam int  CUT_COUNT    = 4;
  localparam real RESET_LENGTH_NS [LENGTH_COUNT] = '{85.0, 95.0, 105.0, 115.0, 125.0, 135.0, 145.0};
  localparam int  CUT_PERCENT     [CUT_COUNT]    = '{30, 45, 60, 75};
  localparam real CUT_DELAY_NS    [4]            = '{0.9, 3.1, 5.3, 7.4};

  // Design ports
  logic        clk       = 1'b0;
  logic        rst_n     = 1'b1;
  logic        reg_clk   = 1'b0;
  logic        reg_rst_n = 1'b1;
  logic        pix_valid = 1'b0;
  logic [7:0]  pix_data  = '0;
  logic        pix_sol   = 1'b0;
  logic        pix_sof   = 1'b0;
  logic        pix_ready;
  logic        cad_valid = 1'b0;
  logic [63:0] cad_data  = '0;
  logic        cad_last  = 1'b0;
  logic        cad_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode = 1'b1;
  logic        scan_en   = 1'b0;
  logic [7:0]  scan_in   = '0;
  logic [7:0]  scan_out;

  savory_edc dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .pix_valid (pix_valid),
    .pix_data  (pix_data),
    .pix_sol   (pix_sol),
    .pix_sof   (pix_sof),
    .pix_ready (pix_ready),
    .cad_valid (cad_valid),
    .cad_data  (cad_data),
    .cad_last  (cad_last),
    .cad_ready (cad_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .reg_req   (reg_req),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Clocks
  real clk_period = 8.333;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0) clk = 1'b1;
      #(clk_period - clk_period / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #(REG_PHASE);
    forever begin
      reg_clk = 1'b1;
      #(REG_HALF_PERIOD);
      reg_clk = 1'b0;
      #(REG_HALF_PERIOD);
    end
  end

  // Both resets fall before the first clock edge with test_mode high, as in
  // the sign-off testbench, so every register with a reset sees the edge.
  initial begin
    #(0.5);
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    #(0.5);
    test_mode = 1'b0;
  end

  // Verdict
  int    error_count = 0;
  string first_error = "";

  function automatic void report_error(input string reason);
    error_count++;
    if (error_count == 1) first_error = reason;
    if (error_count <= 30) $display("[%0.3f ns] ERROR %s", $realtime, reason);
  endfunction

  function automatic void finish_bench();
    if (sram_bench::access_errors > 0) begin
      report_error($sformatf("SRAM access rule: %s (%0d accesses)", sram_bench::first_access_error,
                             sram_bench::access_errors));
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, error_count);
      $error("%0d checks failed, first: %s", error_count, first_error);
    end
    $finish;
  endfunction

  function automatic void fatal(input string reason);
    report_error(reason);
    finish_bench();
  endfunction

  function automatic string decode_record(input logic [63:0] record);
    return $sformatf("x16=%0d y16=%0d dev=%0d class=%0d pass=%0d noseg=%0d beyond=%0d dir=0x%02h",
                     record[14:0], record[28:15], $signed(record[44:29]), record[52:45],
                     record[53], record[54], record[55], record[63:56]);
  endfunction

  // Test data, in the format of tests/cases: one load, phase 0 for the cuts
  // and phase 1 in full after each new load
  string       case_path = "";
  logic [64:0] cad_words    [CAD_DEPTH];
  logic [10:0] pixel_words  [PIXEL_DEPTH];
  logic [64:0] result_words [RESULT_DEPTH];
  logic [31:0] result_pixel [RESULT_DEPTH];
  logic [31:0] info         [INFO_WORDS];
  int          cad_count    = 0;
  int          pixel_count  = 0;
  int          result_count = 0;
  int          pixel_first  [2];
  int          pixel_last   [2];
  int          result_first [2];
  int          result_total [2];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string name);
    string path;
    path = {case_path, name};
    if (!file_exists(path)) fatal($sformatf("data: %s is missing", path));
  endtask

  task automatic read_case();
    int phase;
    int record;

    foreach (info[index]) info[index] = '0;
    require_file("info.hex");
    $readmemh({case_path, "info.hex"}, info);
    cad_count    = int'(info[0]);
    pixel_count  = int'(info[1]);
    result_count = int'(info[2]);
    if (cad_count < 1 || cad_count > CAD_DEPTH) fatal($sformatf("data: %0d CAD words", cad_count));
    if (pixel_count < 1 || pixel_count > PIXEL_DEPTH) fatal($sformatf("data: %0d pixels", pixel_count));
    if (result_count < 1 || result_count > RESULT_DEPTH) fatal($sformatf("data: %0d results", result_count));
    require_file("cad.hex");
    require_file("pixels.hex");
    require_file("results.hex");
    require_file("respix.hex");
    $readmemh({case_path, "cad.hex"}, cad_words);
    $readmemh({case_path, "pixels.hex"}, pixel_words);
    $readmemh({case_path, "results.hex"}, result_words);
    $readmemh({case_path, "respix.hex"}, result_pixel);

    // One load
    for (int index = 0; index < cad_count - 1; index++) begin
      if (cad_words[index][64]) fatal("data: more than one load");
    end
    if (!cad_words[cad_count - 1][64]) fatal("data: the last CAD word has no cad_last");

    // Two phases, each ending at a marked pixel and a marked record
    phase = 0;
    pixel_first[0] = 0;
    for (int index = 0; index < pixel_count; index++) begin
      if (pixel_words[index][10]) begin
        if (phase == 2) fatal("data: more than two phases");
        pixel_last[phase] = index;
        phase++;
        if (phase < 2) pixel_first[phase] = index + 1;
      end
    end
    if (phase != 2 || pixel_last[1] != pixel_count - 1) fatal("data: the pixels do not hold two phases");
    record = 0;
    for (phase = 0; phase < 2; phase++) begin
      result_first[phase] = record;
      while (record < result_count && !result_words[record][64]) record++;
      if (record == result_count) fatal("data: results.hex ends inside a phase");
      record++;
      result_total[phase] = record - result_first[phase];
    end
    if (record != result_count) fatal("data: results.hex holds records after phase 1");
    if (int'(info[11]) != result_total[0]) fatal("data: info word 11 does not match phase 0");
    $display("data %s: %0d load words, phases of %0d and %0d pixels, %0d and %0d records", case_path, cad_count,
             pixel_last[0] + 1, pixel_last[1] - pixel_last[0], result_total[0], result_total[1]);
  endtask

  // Inspection state, shared with the monitor
  bit     phase_active   = 1'b0;
  int     phase_index    = 0;
  int     phase_base     = 0;
  int     phase_records  = 0;
  int     phase_received = 0;
  int     phase_pixels   = 0;
  longint seen_points    = 0;
  longint seen_fails     = 0;
  longint seen_stalls    = 0;
  int     core_reset_edges = 0;
  int     reset_grace    = 3;

  // Core clock monitor
  always @(posedge clk) begin
    core_reset_edges = rst_n ? 0 : core_reset_edges + 1;
    if (!rst_n && core_reset_edges >= reset_grace) begin
      if (pix_ready) report_error("pix_ready high during core reset");
      if (cad_ready) report_error("cad_ready high during core reset");
      if (res_valid) report_error("res_valid high during core reset");
    end

    if (rst_n && pix_valid && !pix_ready) seen_stalls++;

    if (pix_valid && pix_ready) begin
      if (!rst_n) report_error("pixel taken during core reset");
      if (phase_active) begin
        phase_pixels++;
      end else begin
        report_error("pixel taken outside an inspection phase");
      end
    end

    if (cad_valid && cad_ready && !rst_n) report_error("CAD word taken during core reset");

    if (res_valid && res_ready) begin
      if (!rst_n) begin
        report_error($sformatf("record taken during core reset: %s", decode_record(res_data)));
      end else if (!phase_active) begin
        report_error($sformatf("record outside an inspection phase: %s", decode_record(res_data)));
      end else if (phase_received >= phase_records) begin
        report_error($sformatf("extra record in phase %0d: %s", phase_index, decode_record(res_data)));
      end else begin
        int          index;
        logic [63:0] expected;
        index    = phase_base + phase_received;
        expected = result_words[index][63:0];
        if (res_data !== expected) begin
          report_error($sformatf("phase %0d record %0d: expected %s, got %s", phase_index, phase_received,
                                 decode_record(expected), decode_record(res_data)));
        end
        if (int'(result_pixel[index]) >= phase_pixels) begin
          report_error($sformatf("phase %0d record %0d left before pixel %0d was taken", phase_index,
                                 phase_received, result_pixel[index]));
        end
        phase_received++;
      end
      seen_points++;
      if (!res_data[53]) seen_fails++;
    end
  end

  // Register host, one process for every access as in the sign-off testbench
  int          host_issued   = 0;
  int          host_done     = 0;
  bit          host_write    = 1'b0;
  logic [7:0]  host_address  = '0;
  logic [31:0] host_data     = '0;
  logic [31:0] host_result   = '0;
  bit          host_check    = 1'b0;
  logic [31:0] host_expected = '0;
  string       host_what     = "";

  initial begin
    int waited;
    forever begin
      wait (host_done != host_issued);
      @(posedge reg_clk);
      #(HOST_SKEW);
      reg_req   = 1'b1;
      reg_we    = host_write;
      reg_addr  = host_address;
      reg_wdata = host_write ? host_data : 32'h0;

      waited = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited > ACCESS_LIMIT) begin
          fatal($sformatf("no reg_ack for the access to register 0x%02h (write %0d)", host_address, host_write));
        end
      end while (!reg_ack);
      host_result = reg_rdata;
      if (host_check && reg_rdata !== host_expected) begin
        report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h",
                               host_what, host_address, reg_rdata, host_expected));
      end

      #(HOST_SKEW);
      reg_req = 1'b0;
      waited  = 0;
      do begin
        @(posedge reg_clk);
        waited++;
        if (waited > ACCESS_LIMIT) fatal($sformatf("reg_ack stays high after the access to 0x%02h", host_address));
      end while (reg_ack);
      host_done++;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            input bit check, input logic [31:0] expected, input string what,
                            output logic [31:0] read_data);
    host_write    = write;
    host_address  = address;
    host_data     = data;
    host_check    = check;
    host_expected = expected;
    host_what     = what;
    host_issued++;
    wait (host_done == host_issued);
    read_data = host_result;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, 1'b0, 32'h0, "", ignored);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, 1'b0, 32'h0, "", data);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] ignored;
    reg_access(1'b0, address, 32'h0, 1'b1, expected, what, ignored);
  endtask

  // Mode change: request, then poll STATUS until the change is over
  task automatic set_mode(input int target);
    logic [31:0] status;
    real         limit_ns;
    reg_write(REG_CTRL, 32'(target));
    limit_ns = $realtime + MODE_LIMIT_NS;
    do begin
      reg_read(REG_STATUS, status);
      if ($realtime > limit_ns) fatal($sformatf("mode %0d not entered, STATUS 0x%08h", target, status));
    end while (status[1:0] != 2'(target) || status[2]);
    if (target == MODE_LOAD && status[3]) report_error("LOADED still set in load mode");
  endtask

  // Power-up, as in the sign-off testbench
  task automatic power_up();
    #(200.3);
    reg_rst_n = 1'b1;
    #(41.9);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(CORE_SKEW);
    res_ready   = 1'b1;
    reset_grace = 1;
    sram_bench::checking = 1'b1;
  endtask

  // CAD stream
  task automatic drive_words();
    int waited;
    @(posedge clk);
    for (int index = 0; index < cad_count; index++) begin
      #(CORE_SKEW);
      cad_valid = 1'b1;
      cad_data  = cad_words[index][63:0];
      cad_last  = cad_words[index][64];
      waited    = 0;
      do begin
        @(posedge clk);
        waited++;
        if (waited > PROGRESS_LIMIT) fatal($sformatf("CAD word %0d not taken", index));
      end while (!cad_ready);
    end
    #(CORE_SKEW);
    cad_valid = 1'b0;
    cad_data  = '0;
    cad_last  = 1'b0;
  endtask

  // A complete load, checked against the model's register values. The load
  // after a core reset is the model's load 1.
  int reloads = 0;

  task automatic run_load(input int slot, input string what);
    logic [31:0] expected_error;
    logic [31:0] expected_rows;
    logic [31:0] expected_loaded;
    logic [31:0] status;
    real         start_ns;
    expected_error  = slot == 0 ? info[4] : info[6];
    expected_rows   = slot == 0 ? info[5] : info[7];
    expected_loaded = (slot == 0 ? info[8][0] : info[9][0]) ? STATUS_LOADED : 32'h0;

    set_mode(MODE_LOAD);
    start_ns = $realtime;
    drive_words();
    $display("%s: %0d words from %0.1f to %0.1f ns", what, cad_count, start_ns, $realtime);
    repeat (32) @(posedge clk);
    reg_read(REG_STATUS, status);
    if (status !== (32'(MODE_LOAD) | expected_loaded | STATUS_EMPTY)) begin
      report_error($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status,
                             32'(MODE_LOAD) | expected_loaded | STATUS_EMPTY));
    end else if (slot == 1) begin
      reloads++;
    end
    expect_reg(REG_ERROR, expected_error, {what, ": ERROR"});
    expect_reg(REG_ROWS_USED, expected_rows, {what, ": ROWS_USED"});
    reg_write(REG_ERROR, ERROR_ALL);
    expect_reg(REG_ERROR, 32'h0, {what, ": ERROR after clearing"});
    set_mode(MODE_IDLE);
    expect_reg(REG_STATUS, expected_loaded | STATUS_EMPTY, {what, ": STATUS in idle"});
  endtask

  // Pixel stream; the core reset aborts it
  bit pixel_abort = 1'b0;
  bit pixel_busy  = 1'b0;

  task automatic drive_pixels(input int first, input int last);
    pixel_busy = 1'b1;
    @(posedge clk);
    for (int index = first; index <= last; index++) begin
      #(CORE_SKEW);
      if (pixel_abort) break;
      pix_valid = 1'b1;
      pix_data  = pixel_words[index][7:0];
      pix_sol   = pixel_words[index][8];
      pix_sof   = pixel_words[index][9];
      do begin
        @(posedge clk);
      end while (!pix_ready && !pixel_abort);
      if (!pix_ready) break;
    end
    #(CORE_SKEW);
    pix_valid   = 1'b0;
    pix_data    = '0;
    pix_sol     = 1'b0;
    pix_sof     = 1'b0;
    pixel_abort = 1'b0;
    pixel_busy  = 1'b0;
  endtask

  real inspect_ns = 0.0;

  task automatic start_phase(input int phase);
    reg_write(REG_THRESHOLD, info[3]);
    set_mode(MODE_INSPECT);
    inspect_ns = $realtime;
    phase_index    = phase;
    phase_base     = result_first[phase];
    phase_records  = result_total[phase];
    phase_received = 0;
    phase_pixels   = 0;
    phase_active   = 1'b1;
    fork
      drive_pixels(pixel_first[phase], pixel_last[phase]);
    join_none
  endtask

  task automatic wait_progress(input int pixels, input int records);
    int idle;
    int last_pixels;
    int last_received;
    idle          = 0;
    last_pixels   = phase_pixels;
    last_received = phase_received;
    while (phase_pixels < pixels || phase_received < records) begin
      @(posedge clk);
      idle = (phase_pixels == last_pixels && phase_received == last_received) ? idle + 1 : 0;
      last_pixels   = phase_pixels;
      last_received = phase_received;
      if (idle > PROGRESS_LIMIT) begin
        fatal($sformatf("phase %0d stops at %0d pixels and %0d records", phase_index, phase_pixels, phase_received));
      end
    end
  endtask

  // Phase 1 in full, then the counters against the bench's counts
  task automatic run_full_phase(input string what);
    start_phase(1);
    wait_progress(pixel_last[1] - pixel_first[1] + 1, phase_records);
    wait (!pixel_busy);
    repeat (16) @(posedge clk);
    set_mode(MODE_IDLE);
    repeat (16) @(posedge clk);
    phase_active = 1'b0;
    if (phase_received != phase_records) begin
      report_error($sformatf("%s: %0d records, expected %0d", what, phase_received, phase_records));
    end else begin
      full_phases++;
    end
    $display("%s: inspect from %0.1f ns, %0d records, %0d stall cycles", what, inspect_ns, phase_received,
             seen_stalls);
    expect_reg(REG_STATUS, STATUS_LOADED | STATUS_EMPTY, {what, ": STATUS in idle"});
    expect_reg(REG_POINT_COUNT, 32'(seen_points), {what, ": POINT_COUNT"});
    expect_reg(REG_POINT_COUNT + 8'd1, 32'(seen_points), {what, ": RESULT_COUNT"});
    expect_reg(REG_POINT_COUNT + 8'd2, 32'(seen_fails), {what, ": FAIL_COUNT"});
    expect_reg(REG_STALL_COUNT, 32'(seen_stalls), {what, ": STALL_COUNT"});
  endtask

  // Phase 0 cut by a core reset of the given length, while results are owed
  int owed_least = -1;
  int owed_most  = 0;
  int full_phases = 0;

  task automatic cut_phase(input int cut, input int percent, input int edges, input real delay_ns,
                           input real length_ns);
    int    pixels;
    int    owed;
    string what;
    what   = $sformatf("cut %0d", cut);
    pixels = (pixel_last[0] - pixel_first[0] + 1) * percent / 100;

    start_phase(0);
    wait_progress(pixels, 0);
    repeat (edges) @(posedge clk);
    #(delay_ns);

    // Records of the pixels taken so far that have not left yet
    owed = 0;
    while (owed < phase_records && int'(result_pixel[phase_base + owed]) < phase_pixels) owed++;
    owed -= phase_received;
    if (owed < 1) report_error($sformatf("plan: %s has no result owed", what));
    if (phase_received < 1) report_error($sformatf("plan: %s comes before the first record", what));
    owed_least = owed_least < 0 || owed < owed_least ? owed : owed_least;
    owed_most  = owed > owed_most ? owed : owed_most;
    $display("%s: rst_n low %0.1f ns from %0.1f ns, %0d edges and %0.1f ns after pixel %0d, at pixel %0d of %0d, %0d records out, %0d owed",
             what, length_ns, $realtime, edges, delay_ns, pixels, phase_pixels, pixel_last[0] - pixel_first[0] + 1,
             phase_received, owed);

    // Both clocks keep running through the reset
    rst_n        = 1'b0;
    pix_valid    = 1'b0;
    pixel_abort  = pixel_busy;
    phase_active = 1'b0;
    seen_points  = 0;
    seen_fails   = 0;
    seen_stalls  = 0;
    #(length_ns);
    rst_n = 1'b1;
    wait (!pixel_busy);

    // The core is back at its reset values and has no table
    repeat (4) @(posedge reg_clk);
    expect_reg(REG_CTRL, 32'h0, {what, ": CTRL after the reset"});
    expect_reg(REG_STATUS, STATUS_EMPTY, {what, ": STATUS after the reset"});
    expect_reg(REG_ERROR, 32'h0, {what, ": ERROR after the reset"});
    expect_reg(REG_THRESHOLD, THRESHOLD_RESET, {what, ": THRESHOLD after the reset"});
    expect_reg(REG_ROWS_USED, 32'h0, {what, ": ROWS_USED after the reset"});
    for (int counter = 0; counter < 4; counter++) begin
      expect_reg(REG_POINT_COUNT + 8'(counter), 32'h0, $sformatf("%s: counter 0x%02h after the reset", what,
                                                                REG_POINT_COUNT + 8'(counter)));
    end
  endtask

  // Watchdog
  initial begin
    #(50.0e6);
    fatal("watchdog: the sweep is still running");
  end

  initial begin
    int          revision;
    int          cut;
    logic [31:0] id;

    if (!$value$plusargs("case=%s", case_path)) fatal("no +case=FOLDER given");
    case_path = {case_path, "/"};
    if (!$value$plusargs("revision=%d", revision)) revision = 1;
    read_case();

    power_up();
    reg_read(REG_ID, id);
    $display("ID 0x%08h", id);
    if (id !== {16'h5EDC, 8'h04, 8'(revision)}) begin
      report_error($sformatf("ID 0x%08h, expected revision %0d", id, revision));
    end
    run_load(0, "first load");

    cut = 0;
    for (int length = 0; length < LENGTH_COUNT; length++) begin
      for (int position = 0; position < CUT_COUNT; position++) begin
        cut_phase(cut, CUT_PERCENT[position], (position + length) % 4, CUT_DELAY_NS[length % 4],
                  RESET_LENGTH_NS[length]);
        run_load(1, $sformatf("load after cut %0d", cut));
        run_full_phase($sformatf("phase after cut %0d", cut));
        cut++;
      end
    end

    $display("reset_load: %0d cuts, rst_n low %0.0f to %0.0f ns, %0d to %0d records owed; %0d loads after them LOADED, %0d full phases",
             cut, RESET_LENGTH_NS[0], RESET_LENGTH_NS[LENGTH_COUNT - 1], owed_least, owed_most, reloads, full_phases);
    repeat (16) @(posedge clk);
    finish_bench();
  end

endmodule
