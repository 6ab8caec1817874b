`timescale 1ns/1ps

module cll_search_tb;
  import cll_pkg::*;

  localparam int WORDS = 512;
  localparam int LAG_FIRST_INDEX = -LAG_COUNT / 2;
  localparam int CASE_CYCLES = 40000;
  localparam int TERMS = TERM_LAST - TERM_FIRST + 1;
  localparam int PASSES = 3;  // the projection's prologue passes
  // Each lag period and the write-back read one word beyond each end of the window for the low-pass.
  localparam int READS_EXPECTED = (LAG_COUNT + 1) * (TERMS + 2) + (PASSES + 1) * TERMS;
  localparam logic [63:0] IDLE_DATA = 64'h7FFF_8000_7FFF_8000;  // full scale, so a wrong data mux selection shows

  // CLOCK AND RESET
  logic clk_half = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk_half = !clk_half;

  // DEVICE
  logic                         search_run = 1'b0;
  logic [1:0]                   search_carrier = 2'd0;
  logic [CARRIERS-1:0]          search_cancel = '0;
  logic [31:0]                  fcw_tx [CARRIERS];
  logic [15:0]                  energy_min = ENERGY_MIN_RESET;
  logic [GAIN_WIDTH-1:0]        gain = '0;
  logic                         search_active;
  logic                         search_done;
  logic                         search_valid;
  logic [PHASE_WIDTH-1:0]       search_theta;
  logic [LAG_WIDTH-1:0]         search_lag;
  logic                         search_lag_kept;
  logic [CARRIERS-1:0]          srch_rd;
  logic [CARRIERS-1:0]          srch_wr;
  logic [31:0]                  srch_wdata;
  logic [SRAM_ADDR_WIDTH-1:0]   srch_ref_addr;
  logic [SRAM_ADDR_WIDTH-1:0]   srch_fb_addr;
  logic [SEARCH_DATA_WIDTH-1:0] srch_data [CARRIERS];
  logic                         cordic_start;
  logic signed [ACC_WIDTH-1:0]  cordic_x;
  logic signed [ACC_WIDTH-1:0]  cordic_y;
  logic                         cordic_done;
  logic [PHASE_WIDTH-1:0]       cordic_theta;
  logic [31:0]                  cordic_magnitude;
  logic                         estimate_start;
  logic [31:0]                  best_magnitude;
  logic [27:0]                  scaled_reference;
  logic                         estimate_ready;
  logic [GAIN_WIDTH-1:0]        model_gain;

  cll_search u_search (
    .clk              (clk_half),
    .rst_n            (rst_n),
    .search_run       (search_run),
    .search_carrier   (search_carrier),
    .search_cancel    (search_cancel),
    .fcw_tx           (fcw_tx),
    .search_active    (search_active),
    .energy_min       (energy_min),
    .search_done      (search_done),
    .search_valid     (search_valid),
    .search_theta     (search_theta),
    .search_lag       (search_lag),
    .search_lag_kept  (search_lag_kept),
    .srch_rd          (srch_rd),
    .srch_wr          (srch_wr),
    .srch_wdata       (srch_wdata),
    .srch_ref_addr    (srch_ref_addr),
    .srch_fb_addr     (srch_fb_addr),
    .srch_data        (srch_data),
    .cordic_start     (cordic_start),
    .cordic_x         (cordic_x),
    .cordic_y         (cordic_y),
    .cordic_done      (cordic_done),
    .cordic_theta     (cordic_theta),
    .cordic_magnitude (cordic_magnitude),
    .estimate_start   (estimate_start),
    .best_magnitude   (best_magnitude),
    .scaled_reference (scaled_reference)
  );

  cll_cordic u_cordic (
    .clk       (clk_half),
    .rst_n     (rst_n),
    .start     (cordic_start),
    .x_in      (cordic_x),
    .y_in      (cordic_y),
    .done      (cordic_done),
    .theta     (cordic_theta),
    .magnitude (cordic_magnitude)
  );

  cll_gain_estimate u_gain_estimate (
    .clk        (clk_half),
    .rst_n      (rst_n),
    .start      (estimate_start),
    .magnitude  (best_magnitude),
    .scaled_ref (scaled_reference),
    .gain       (gain),
    .ready      (estimate_ready),
    .estimate   (model_gain)
  );

  // CARRIER READ PATH
  // The searched carrier's path has the stages of cll_carrier with its capture idle: the port
  // registers, the SRAM's registered read and the srch_data register loaded a cycle after the read.
  logic [31:0]                reference_memory [WORDS];
  logic [31:0]                feedback_memory [WORDS];
  logic                       read_port;
  logic                       write_port;
  logic [31:0]                write_data_port;
  logic [SRAM_ADDR_WIDTH-1:0] reference_port;
  logic [SRAM_ADDR_WIDTH-1:0] feedback_port;
  logic [31:0]                reference_word;
  logic [31:0]                feedback_word;
  logic                       search_data_due;
  logic [63:0]                carrier_data;

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      read_port <= 1'b0;
      write_port <= 1'b0;
      write_data_port <= '0;
      reference_port <= '0;
      feedback_port <= '0;
    end else begin
      read_port <= srch_rd[search_carrier];
      write_port <= srch_wr[search_carrier];
      write_data_port <= srch_wdata;
      reference_port <= srch_ref_addr;
      feedback_port <= srch_fb_addr;
    end
  end

  always_ff @(posedge clk_half) begin
    if (read_port) begin
      reference_word <= reference_memory[reference_port];
      feedback_word <= feedback_memory[feedback_port];
    end else if (write_port) begin
      reference_memory[reference_port] <= write_data_port;
    end
  end

  always_ff @(posedge clk_half or negedge rst_n) begin
    if (!rst_n) begin
      search_data_due <= 1'b0;
      carrier_data <= '0;
    end else begin
      search_data_due <= read_port;
      if (search_data_due) begin
        carrier_data <= {reference_word, feedback_word};
      end
    end
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_data
    assign srch_data[c] = (search_carrier == 2'(c)) ? carrier_data : IDLE_DATA;
  end

  // VECTORS
  // Each file is read into words one bit wider than its digits, preset to that bit alone, so a
  // short or missing file leaves words with it set in two-state and four-state simulators alike.
  logic [32:0] reference_file [WORDS];
  logic [32:0] feedback_file [WORDS];
  logic [96:0] lags_file [LAG_COUNT];
  logic [32:0] result_file [2];
  logic [12:0] gain_file [2];
  logic [32:0] setup_file [6];
  logic [31:0] setup [6];
  logic [31:0] result_expected [2];
  logic [11:0] gain_expected [2];
  logic [95:0] lags_expected [LAG_COUNT];

  // OBSERVED PER LAG
  // Every snapshot register is written on the edge that samples snap_take, so they are read one
  // cycle later. The bench drives and samples on the falling edge, clear of the registers' updates.
  logic [63:0] square_seen [LAG_COUNT];
  logic [27:0] energy_seen [LAG_COUNT];
  int          snapshots_seen [LAG_COUNT];
  logic        snapshot_due = 1'b0;
  int          snapshots;
  int          reads;
  int          stray_reads;
  int          stray_writes;

  always @(negedge clk_half) begin
    if (snapshot_due) begin
      int index;
      logic [63:0] x;
      logic [63:0] y;
      index = int'($signed(u_search.snap_base)) - LAG_FIRST_INDEX;
      x = 64'(u_search.snap_x[0]);
      y = 64'(u_search.snap_y[0]);
      if (index >= 0 && index < LAG_COUNT) begin
        square_seen[index] = x * x + y * y;
        energy_seen[index] = u_search.snap_energy[0];
        snapshots_seen[index]++;
      end
      snapshots++;
    end
    snapshot_due <= u_search.snap_take;
    if (srch_rd[search_carrier]) begin
      reads++;
    end
    if ((srch_rd & ~(CARRIERS'(1) << search_carrier)) != '0) begin
      stray_reads++;
    end
    if ((srch_wr & ~(CARRIERS'(1) << search_carrier)) != '0) begin
      stray_writes++;
    end
  end

  // CHECKS
  int  mismatches = 0;
  bit  bad_projection = 1'b0;
  bit  bad_word = 1'b0;
  string cases = "tests/cases";
  int    cancel_group = -1;
  localparam int CANCEL_POINT_COUNT = 12;

  function automatic string cancel_point_name(input int k);
    case (k)
      0: return "prologue pass 0";
      1: return "prologue pass 1";
      2: return "prologue pass 2";
      3: return "solve, an operation";
      4: return "solve, a division";
      5: return "solve, a vector step";
      6: return "write-back";
      7: return "write-back drain";
      8: return "lag period -32";
      9: return "lag period 0";
      10: return "lag period 31";
      default: return "score tail";
    endcase
  endfunction

  task automatic expect_value(input string label, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen === wanted && !$isunknown(seen)) begin
      $display("%s: %0d, model %0d, match", label, seen, wanted);
    end else begin
      $display("%s: %0d, model %0d, MISMATCH", label, seen, wanted);
      mismatches++;
    end
  endtask

  task automatic load(input string prefix);
    int missing;
    for (int n = 0; n < WORDS; n++) begin
      reference_file[n] = 33'h1_0000_0000;
      feedback_file[n] = 33'h1_0000_0000;
    end
    for (int n = 0; n < LAG_COUNT; n++) begin
      lags_file[n] = {1'b1, 96'd0};
    end
    for (int n = 0; n < 2; n++) begin
      result_file[n] = 33'h1_0000_0000;
      gain_file[n] = 13'h1000;
    end
    for (int n = 0; n < 6; n++) begin
      setup_file[n] = 33'h1_0000_0000;
    end
    $readmemh({cases, "/", prefix, "_ref.hex"}, reference_file);
    $readmemh({cases, "/", prefix, "_fb.hex"}, feedback_file);
    $readmemh({cases, "/", prefix, "_lags.hex"}, lags_file);
    $readmemh({cases, "/", prefix, "_result.hex"}, result_file);
    $readmemh({cases, "/", prefix, "_gain.hex"}, gain_file);
    $readmemh({cases, "/", prefix, "_setup.hex"}, setup_file);

    missing = 0;
    for (int n = 0; n < WORDS; n++) begin
      missing += int'(reference_file[n][32]) + int'(feedback_file[n][32]);
      reference_memory[n] = reference_file[n][31:0];
      feedback_memory[n] = feedback_file[n][31:0];
    end
    for (int n = 0; n < LAG_COUNT; n++) begin
      missing += int'(lags_file[n][96]);
      lags_expected[n] = lags_file[n][95:0];
    end
    for (int n = 0; n < 2; n++) begin
      missing += int'(result_file[n][32]) + int'(gain_file[n][12]);
      result_expected[n] = result_file[n][31:0];
      gain_expected[n] = gain_file[n][11:0];
    end
    for (int n = 0; n < 6; n++) begin
      missing += int'(setup_file[n][32]);
      setup[n] = setup_file[n][31:0];
    end
    if (missing != 0) begin
      $display("%s: %0d words missing from the vectors under %s, MISMATCH", prefix, missing, cases);
      mismatches++;
    end
  endtask

  // CANCELLED SEARCHES
  // A search of another carrier, cancelled at one step, goes ahead of the case, as the sequencer
  // runs a queued carrier once the engine is free (search_run, search_active and search_done low).
  // The case must then match its vectors as if it ran alone. Each step is named by the search's own
  // state, so the points follow the schedule.
  function automatic bit cancel_point(input int point);
    case (point)
      0: return u_search.prologue && u_search.pass == 2'd0 && u_search.cycle == 200;
      1: return u_search.prologue && u_search.pass == 2'd1 && u_search.cycle == 20;
      2: return u_search.prologue && u_search.pass == 2'd2 && u_search.cycle == 455;
      3: return u_search.solving && u_search.u_solver.state == 3'd1 && u_search.u_solver.step == 5'd1
                && u_search.u_solver.beat == 3'd2;
      4: return u_search.solving && u_search.u_solver.state == 3'd2 && u_search.u_solver.count == 4'd6;
      5: return u_search.solving && u_search.u_solver.state == 3'd1 && u_search.u_solver.step == 5'd12
                && u_search.u_solver.beat == 3'd3;
      6: return u_search.writing && u_search.cycle == 100 && u_search.beat == 2'd2;
      7: return u_search.drain == 4'd4;
      8: return u_search.running && u_search.lag_base == -6'sd32 && u_search.cycle == 240;
      9: return u_search.running && u_search.lag_base == 6'sd0 && u_search.cycle == 452;
      10: return u_search.running && u_search.lag_base == 6'sd31 && u_search.cycle == 300;
      default: return !u_search.running && u_search.score_state == 4'd7;
    endcase
  endfunction

  task automatic run_cancelled(input int point, input string decoy);
    string where;
    int cycles;
    logic [1:0] carrier;
    where = cancel_point_name(point);
    load(decoy);
    carrier = setup[5][1:0] ^ 2'd1;
    @(negedge clk_half);
    search_carrier <= carrier;
    search_cancel <= '1;
    for (int c = 0; c < CARRIERS; c++) begin
      fcw_tx[c] <= setup[c];
    end
    @(negedge clk_half);
    search_run <= 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_half);
      cycles++;
    end while (!cancel_point(point) && !search_done && cycles < CASE_CYCLES);
    if (!cancel_point(point)) begin
      $display("cancelled %s: the search of carrier %0d never reached the step, MISMATCH", where, carrier);
      mismatches++;
    end
    $display("cancelled %s: search of carrier %0d cancelled %0d cycles after its start", where, carrier, cycles);
    search_run <= 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_half);
      cycles++;
    end while ((search_active || search_done) && cycles < 100);
    if (search_active || search_done) begin
      $display("cancelled %s: search still active or done 100 cycles after the cancel, MISMATCH", where);
      mismatches++;
    end
  endtask

  task automatic run_case(input string name, input string prefix, input int cancelled = -1,
                          input string decoy = "model_search_projected");
    int cycles;
    logic [1:0] carrier;
    bit         projected;
    if (cancelled >= 0) begin
      run_cancelled(cancelled, decoy);
    end
    load(prefix);
    carrier = setup[5][1:0];
    projected = setup[4][3:0] != '0;
    if (bad_word && !projected) begin
      feedback_memory[200] = feedback_memory[200] ^ 32'h4000_0000;
      $display("%s: feedback word 200 flipped to %08h", name, feedback_memory[200]);
    end
    for (int n = 0; n < LAG_COUNT; n++) begin
      square_seen[n] = '0;
      energy_seen[n] = '0;
      snapshots_seen[n] = 0;
    end
    snapshots = 0;
    reads = 0;
    stray_reads = 0;
    stray_writes = 0;

    // Without the projection every other carrier's CANCEL[2] is set and the searched one's clear,
    // so the selection shows.
    if (cancelled < 0) begin
      @(negedge clk_half);
    end
    search_carrier <= carrier;
    search_cancel <= projected ? setup[4][CARRIERS-1:0] : ~(CARRIERS'(1) << carrier);
    for (int c = 0; c < CARRIERS; c++) begin
      fcw_tx[c] <= setup[c];
    end
    gain <= gain_expected[0][GAIN_WIDTH-1:0];
    if (bad_projection && projected) begin
      search_cancel <= '0;
      $display("%s: search_cancel held clear", name);
    end
    if (cancelled < 0) begin
      @(negedge clk_half);
    end
    search_run <= 1'b1;

    cycles = 0;
    do begin
      @(negedge clk_half);
      cycles++;
    end while (!(search_done && estimate_ready) && cycles < CASE_CYCLES);

    $display("%s: carrier %0d, search_cancel %b, GAIN %0d, %0d cycles", name, carrier, search_cancel, gain, cycles);
    if (cycles >= CASE_CYCLES) begin
      $display("%s: no search_done with estimate_ready after %0d cycles, MISMATCH", name, cycles);
      mismatches++;
    end

    for (int n = 0; n < LAG_COUNT; n++) begin
      string label;
      label = $sformatf("%s lag %0d", name, n + LAG_FIRST_INDEX);
      expect_value({label, " S"}, square_seen[n], lags_expected[n][95:32]);
      expect_value({label, " F"}, energy_seen[n], lags_expected[n][31:0]);
      if (snapshots_seen[n] != 1) begin
        $display("%s: %0d snapshots, MISMATCH", label, snapshots_seen[n]);
        mismatches++;
      end
    end
    expect_value({name, " snapshots"}, snapshots, LAG_COUNT);
    expect_value({name, " reads of the searched carrier"}, reads, READS_EXPECTED);
    expect_value({name, " reads of other carriers"}, stray_reads, 0);
    expect_value({name, " writes to other carriers"}, stray_writes, 0);
    expect_value({name, " search_valid"}, search_valid, result_expected[0][31]);
    expect_value({name, " search_lag_kept"}, search_lag_kept, result_expected[0][30]);
    expect_value({name, " search_lag"}, search_lag, result_expected[0][21:16]);
    expect_value({name, " search_theta"}, search_theta, result_expected[0][15:0]);
    expect_value({name, " scaled_reference G"}, scaled_reference, result_expected[1]);
    expect_value({name, " gain estimate K"}, model_gain, gain_expected[1]);

    @(negedge clk_half);
    search_run <= 1'b0;
    cycles = 0;
    do begin
      @(negedge clk_half);
      cycles++;
    end while ((search_active || search_done) && cycles < 100);
    if (search_active || search_done) begin
      $display("%s: search still active or done 100 cycles after search_run fell, MISMATCH", name);
      mismatches++;
    end
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("cases=%s", cases));
    bad_projection = $test$plusargs("bad_projection");
    bad_word = $test$plusargs("bad_word");
    if (!$value$plusargs("cancel_group=%d", cancel_group)) cancel_group = -1;

    for (int c = 0; c < CARRIERS; c++) begin
      fcw_tx[c] = '0;
    end
    repeat (4) @(negedge clk_half);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk_half);

    if (cancel_group < 0) begin
      run_case("unprojected", "model_search");
      run_case("projected", "model_search_projected");
      run_case("narrow", "model_search_narrow");
      run_case("close", "model_search_close");
      run_case("narrow one channel apart", "model_search_adjacent_narrow");
      run_case("saturated", "model_search_saturated");
    end else begin
      // +cancel_group=G runs every fourth point from G, so that four runs side by side take them all.
      for (int k = cancel_group; k < CANCEL_POINT_COUNT; k += 4) begin
        run_case($sformatf("projected after a search cancelled in %s", cancel_point_name(k)), "model_search_projected", k);
      end
    end

    if (mismatches == 0) begin
      $display("SEARCH UNIT PASS");
    end else begin
      $display("SEARCH UNIT FAIL: %0d mismatches", mismatches);
    end
    $finish;
  end

endmodule
