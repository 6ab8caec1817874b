// Channel switch sequencer for the four carriers.
module cll_chan_seq
  import cll_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic [CARRIERS-1:0]      switch_start,
  input  logic [CHANNEL_WIDTH-1:0] switch_channel,
  output logic [CARRIERS-1:0]      switch_hold,
  output logic [CARRIERS-1:0]      switch_busy,
  output logic [CARRIERS-1:0]      switch_done,

  input  logic [31:0]              chan_base,
  input  logic [31:0]              chan_step,
  input  logic                     fb_invert,
  input  logic [7:0]               loop_shifts,
  input  logic [15:0]              retry_cycles,
  input  logic [PHASE_WIDTH-1:0]   shadow_phase [CARRIERS],
  input  logic [15:0]              shadow_model [CARRIERS],
  input  logic [GAIN_WIDTH-1:0]    shadow_gain [CARRIERS],
  input  logic [LAG_WIDTH-1:0]     shadow_cap_lag [CARRIERS],

  output logic                     cfg_claim,
  output logic                     cfg_write,
  output logic [1:0]               cfg_carrier,
  output logic [3:0]               cfg_address,
  output logic [31:0]              cfg_data,

  output logic                     table_request,
  output logic                     table_write,
  output logic [CHANNEL_WIDTH-1:0] table_address,
  output logic [31:0]              table_write_data,
  input  logic                     table_done,
  input  logic [31:0]              table_read_data,

  output logic [CARRIERS-1:0]      cap_start,
  input  logic [CARRIERS-1:0]      cap_done,

  output logic                     search_run,
  output logic [1:0]               search_carrier,
  input  logic                     search_active,
  input  logic                     search_done,
  input  logic                     search_valid,
  input  logic [PHASE_WIDTH-1:0]   search_theta,
  input  logic [LAG_WIDTH-1:0]     search_lag,
  input  logic                     search_lag_kept,
  input  logic                     estimate_ready,
  input  logic [GAIN_WIDTH-1:0]    model_gain,

  output logic [CHANNEL_WIDTH-1:0] channel [CARRIERS],
  output logic [3:0]               state [CARRIERS],
  output logic                     queue_pending,
  output logic [PHASE_WIDTH-1:0]   result_theta [CARRIERS],
  output logic [LAG_WIDTH-1:0]     result_lag [CARRIERS],
  output logic [CARRIERS-1:0]      result_valid,
  output logic [CARRIERS-1:0]      result_kept,
  output logic [CARRIERS-1:0]      train_failed,
  output logic                     train_fail_event,
  output logic [15:0]              retrain_cycles
);

  // CARRIER STATES
  localparam logic [3:0] S_IDLE    = 4'd0;
  localparam logic [3:0] S_READ    = 4'd1;
  localparam logic [3:0] S_LOAD    = 4'd2;
  localparam logic [3:0] S_SETTLE  = 4'd3;
  localparam logic [3:0] S_CAPTURE = 4'd4;
  localparam logic [3:0] S_QUEUED  = 4'd5;
  localparam logic [3:0] S_SEARCH  = 4'd6;
  localparam logic [3:0] S_APPLY   = 4'd7;
  localparam logic [3:0] S_CLOSED  = 4'd8;
  localparam logic [3:0] S_RETRY   = 4'd9;

  // CAPTURE STEPS
  localparam logic [1:0] C_WAIT_SRAM = 2'd0;
  localparam logic [1:0] C_STARTED   = 2'd1;
  localparam logic [1:0] C_RUNNING   = 2'd2;

  // ENGINE STATES
  typedef enum logic [2:0] {
    E_IDLE,
    E_SETUP,
    E_WRITE,
    E_APPLY_EDGE,
    E_APPLY_CLOSE,
    E_FAIL_EDGE,
    E_REOPEN
  } engine_state_t;

  // CARRIER REGISTER NUMBERS
  localparam logic [3:0] R_FCW_TX  = 4'd0;
  localparam logic [3:0] R_FCW_FB  = 4'd1;
  localparam logic [3:0] R_PHASE   = 4'd2;
  localparam logic [3:0] R_GAIN    = 4'd3;
  localparam logic [3:0] R_MODE    = 4'd4;
  localparam logic [3:0] R_LOOP    = 4'd5;
  localparam logic [3:0] R_CAP_LAG = 4'd6;
  localparam logic [3:0] R_LOAD    = 4'd7;

  engine_state_t              engine;
  logic [1:0]                 job;
  logic [CHANNEL_WIDTH-1:0]   job_channel;
  logic [31:0]                entry;
  logic [31:0]                frequency;
  logic [31:0]                frequency_fb;
  logic [31:0]                addend;
  logic [3:0]                 count;
  logic [15:0]                countdown [CARRIERS];  // SETTLE, RETRY and capture start
  logic [CARRIERS-1:0]        training_valid;
  logic [1:0]                 capture_step [CARRIERS];
  logic [CARRIERS-1:0]        queued;
  logic [CARRIERS-1:0]        older [CARRIERS];  // older[a][b]: a queued before b
  logic [CARRIERS-1:0]        oldest;
  logic [CARRIERS-1:0]        enqueue;
  logic [CARRIERS-1:0]        reading;
  logic [CARRIERS-1:0]        setup_ready;
  logic [CARRIERS-1:0]        apply_ready;
  logic [CARRIERS-1:0]        reopen_ready;
  logic                       pick_valid;
  logic [1:0]                 pick;
  logic                       search_free;
  logic                       start_valid;
  logic [1:0]                 start_carrier;
  logic                       job_cancel;
  logic                       setup_yield;
  logic                       apply_edge;
  logic [PHASE_WIDTH-1:0]     applied_phase;
  logic signed [7:0]          lag_sum;
  logic [LAG_WIDTH-1:0]       applied_lag;
  logic [14:0]                search_elapsed;
  logic [14:0]                apply_elapsed;
  logic [5:0]                 model_lag;
  logic                       search_finished;
  logic [GAIN_WIDTH-1:0]      result_gain [CARRIERS];

  // CARRIER CONDITIONS
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      oldest[c] = queued[c];
      for (int x = 0; x < CARRIERS; x++) begin
        if (x != c && queued[x] && older[x][c]) begin
          oldest[c] = 1'b0;
        end
      end
      reading[c] = (search_run | search_active) & (search_carrier == 2'(c));
      enqueue[c] = (state[c] == S_CAPTURE) & (capture_step[c] == C_RUNNING) & cap_done[c] & ~switch_start[c];
      setup_ready[c] = (state[c] == S_READ) & ~switch_start[c];
      apply_ready[c] = (state[c] == S_APPLY) & ~switch_start[c];
      reopen_ready[c] = (state[c] == S_RETRY) & (countdown[c] == '0) & ~switch_start[c];
      switch_busy[c] = (state[c] != S_IDLE) & (state[c] != S_CLOSED);
    end
  end

  // SEARCH QUEUE
  // The gain estimate runs beside the search's last tests and is ready before them; a
  // search ends only with it, so a late estimate would delay edge A rather than be lost.
  assign search_finished = search_run & search_done & estimate_ready;
  assign search_free = ~search_run & ~search_active & ~search_done;
  assign queue_pending = |queued;

  always_comb begin
    start_valid = 1'b0;
    start_carrier = 2'd0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (oldest[c] && !switch_start[c]) begin
        start_valid = search_free;
        start_carrier = 2'(c);
      end
    end
  end

  // ENGINE JOB CHOICE
  // An apply goes ahead of every setup and retry, because its wait counts in the
  // retraining time.
  always_comb begin
    pick_valid = 1'b0;
    pick = 2'd0;
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (setup_ready[c] || reopen_ready[c]) begin
        pick_valid = 1'b1;
        pick = 2'(c);
      end
    end
    for (int c = CARRIERS - 1; c >= 0; c--) begin
      if (apply_ready[c]) begin
        pick_valid = 1'b1;
        pick = 2'(c);
      end
    end
  end

  // FREQUENCY WORDS
  // FCW_TX = CHAN_BASE + channel * CHAN_STEP is built by shift and add, channel MSB first,
  // while the table read runs, and FCW_FB is derived from it exactly.
  assign addend = (count == 4'd9) ? chan_base : (job_channel[4'd8 - count] ? chan_step : 32'd0);
  assign frequency_fb = fb_invert ? -{frequency[30:0], 1'b0} : {frequency[30:0], 1'b0};

  // APPLIED VALUES
  // The carrier's register copies still hold phi0, L0 and gain, because host writes to a
  // busy carrier are dropped.
  assign applied_phase = shadow_phase[pick] + result_theta[pick];
  assign lag_sum = 8'(shadow_cap_lag[pick]) + {{2{result_lag[pick][LAG_WIDTH-1]}}, result_lag[pick]};
  assign applied_lag = lag_sum[7] ? 6'd0 : (lag_sum[6] ? 6'd63 : lag_sum[5:0]);

  // The cancellation's model reads at least 4 loop samples back.
  assign model_lag = (entry[21:16] < 6'd4) ? 6'd4 : entry[21:16];

  // A new switch on the job's carrier abandons the job, up to and including edge A. On the
  // edge after A the control port holds such a switch back for one cycle. A setup that has
  // not begun its LOAD burst is also dropped for a waiting apply, and the carrier stays in
  // READ to be taken again from its table read.
  assign setup_yield = (engine == E_SETUP) & (|apply_ready);
  assign job_cancel = ((engine != E_IDLE) & switch_start[job]) | setup_yield;
  assign apply_edge = (engine == E_APPLY_EDGE) & ~job_cancel;
  assign train_fail_event = (engine == E_FAIL_EDGE) & ~job_cancel;

  for (genvar c = 0; c < CARRIERS; c++) begin : g_hold
    assign switch_hold[c] = (engine == E_APPLY_CLOSE) & (job == 2'(c));
  end

  // TABLE PORT
  always_comb begin
    table_request = 1'b0;
    table_write = 1'b0;
    table_address = job_channel;
    table_write_data = entry;
    if (engine == E_SETUP && count == 4'd0 && !job_cancel) begin
      table_request = 1'b1;
    end
    if (apply_edge) begin
      table_request = 1'b1;
      table_write = 1'b1;
    end
  end

  // CARRIER CONFIGURATION WRITES
  assign cfg_claim = (engine == E_WRITE) | (engine == E_APPLY_EDGE) | (engine == E_APPLY_CLOSE) |
                     (engine == E_FAIL_EDGE) | (engine == E_REOPEN);

  always_comb begin
    cfg_write = 1'b0;
    cfg_carrier = job;
    cfg_address = R_MODE;
    cfg_data = 32'd0;
    if (engine == E_WRITE && !job_cancel) begin
      cfg_write = 1'b1;
      case (count[2:0])
        3'd0: begin
          cfg_address = R_MODE;
          cfg_data = 32'd1;
        end
        3'd1: begin
          cfg_address = R_FCW_TX;
          cfg_data = frequency;
        end
        3'd2: begin
          cfg_address = R_FCW_FB;
          cfg_data = frequency_fb;
        end
        3'd3: begin
          cfg_address = R_LOAD;
          cfg_data = 32'd1;
        end
        3'd4: begin
          cfg_address = R_PHASE;
          cfg_data = {shadow_model[job], entry[15:0]};
        end
        3'd5: begin
          cfg_address = R_GAIN;
          cfg_data = 32'(entry[31:22]);
        end
        3'd6: begin
          cfg_address = R_LOOP;
          cfg_data = 32'(loop_shifts);
        end
        default: begin
          cfg_address = R_CAP_LAG;
          cfg_data = 32'(entry[21:16]);
        end
      endcase
    end
    if (apply_edge) begin
      cfg_write = 1'b1;
      cfg_address = R_PHASE;
      cfg_data = {model_lag, result_gain[job], entry[15:0]};
    end
    if (engine == E_APPLY_CLOSE || train_fail_event) begin
      cfg_write = 1'b1;
      cfg_address = R_MODE;
      cfg_data = 32'd2;
    end
    if (engine == E_REOPEN && !job_cancel) begin
      cfg_write = 1'b1;
      cfg_address = R_MODE;
      cfg_data = 32'd1;
    end
  end

  // ENGINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine <= E_IDLE;
      job <= 2'd0;
      job_channel <= '0;
      entry <= '0;
      frequency <= '0;
      count <= 4'd0;
    end else if (job_cancel) begin
      engine <= E_IDLE;
    end else begin
      case (engine)
        E_IDLE: begin
          if (pick_valid) begin
            job <= pick;
            job_channel <= channel[pick];
            count <= 4'd0;
            frequency <= 32'd0;
            if (apply_ready[pick] && training_valid[pick]) begin
              // Formed from the copies before the PHASE write at edge A changes them.
              entry <= {shadow_gain[pick], applied_lag, applied_phase};
              engine <= E_APPLY_EDGE;
            end else if (apply_ready[pick]) begin
              engine <= E_FAIL_EDGE;
            end else if (reopen_ready[pick]) begin
              engine <= E_REOPEN;
            end else begin
              engine <= E_SETUP;
            end
          end
        end
        E_SETUP: begin
          if (table_done) begin
            entry <= table_read_data;
          end
          if (count == 4'd9) begin
            frequency <= frequency + addend;
            count <= 4'd0;
            engine <= E_WRITE;
          end else begin
            frequency <= {frequency[30:0], 1'b0} + addend;
            count <= count + 4'd1;
          end
        end
        E_WRITE: begin
          count <= count + 4'd1;
          if (count == 4'd7) begin
            engine <= E_IDLE;
          end
        end
        E_APPLY_EDGE: begin
          engine <= E_APPLY_CLOSE;
        end
        default: begin
          engine <= E_IDLE;
        end
      endcase
    end
  end

  // RETRAIN TIME
  // Counted in clk_qtr cycles from the edge that starts the search. The engine starts on the
  // clk_half edge after that one, so the time to edge A is 2n + 1 clk_half cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_elapsed <= '0;
      apply_elapsed <= '0;
      retrain_cycles <= '0;
    end else begin
      search_elapsed <= start_valid ? 15'd0 : search_elapsed + 15'd1;
      if (search_finished) begin
        apply_elapsed <= search_elapsed + 15'd1;
      end else begin
        apply_elapsed <= apply_elapsed + 15'd1;
      end
      if (apply_edge) begin
        retrain_cycles <= {apply_elapsed, 1'b1};
      end
    end
  end

  // CARRIER SEQUENCES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        state[c] <= S_IDLE;
        channel[c] <= '0;
        countdown[c] <= '0;
        capture_step[c] <= C_WAIT_SRAM;
        older[c] <= '0;
        result_theta[c] <= '0;
        result_lag[c] <= '0;
        result_gain[c] <= '0;
      end
      queued <= '0;
      result_valid <= '0;
      result_kept <= '0;
      training_valid <= '0;
      train_failed <= '0;
      cap_start <= '0;
      switch_done <= '0;
      search_run <= 1'b0;
      search_carrier <= 2'd0;
    end else begin
      cap_start <= '0;
      switch_done <= '0;

      // Engine steps
      if (engine == E_SETUP && count == 4'd9 && !job_cancel) begin
        state[job] <= S_LOAD;
      end
      if (((engine == E_WRITE && count == 4'd7) || engine == E_REOPEN) && !job_cancel) begin
        state[job] <= S_SETTLE;
        countdown[job] <= 16'(SETTLE_CYCLES - 1);
      end
      if (engine == E_APPLY_CLOSE) begin
        state[job] <= S_CLOSED;
        result_valid[job] <= 1'b1;
        train_failed[job] <= 1'b0;
        switch_done[job] <= 1'b1;
      end
      if (train_fail_event) begin
        state[job] <= S_RETRY;
        countdown[job] <= retry_cycles;
        train_failed[job] <= 1'b1;
      end

      // Settle, retry wait and capture
      for (int c = 0; c < CARRIERS; c++) begin
        if (state[c] == S_SETTLE) begin
          countdown[c] <= countdown[c] - 16'd1;
          if (countdown[c] == '0) begin
            state[c] <= S_CAPTURE;
            capture_step[c] <= C_WAIT_SRAM;
          end
        end
        if (state[c] == S_RETRY && countdown[c] != '0) begin
          countdown[c] <= countdown[c] - 16'd1;
        end
        if (state[c] == S_CAPTURE) begin
          case (capture_step[c])
            C_WAIT_SRAM: begin
              if (!reading[c]) begin
                cap_start[c] <= 1'b1;
                capture_step[c] <= C_STARTED;
                countdown[c] <= 16'd2;
              end
            end
            // cap_done belongs to the new capture only from the fourth edge after cap_start,
            // once the carrier has registered cap_start, restarted the capture and registered
            // its cleared done. Before that it can still show the end of the capture that the
            // new one restarts, so it is not read.
            C_STARTED: begin
              if (countdown[c] == '0) begin
                capture_step[c] <= C_RUNNING;
              end else begin
                countdown[c] <= countdown[c] - 16'd1;
              end
            end
            default: begin
              if (cap_done[c]) begin
                state[c] <= S_QUEUED;
              end
            end
          endcase
        end
      end

      // Queue order, lower carrier first when two captures end together
      for (int b = 0; b < CARRIERS; b++) begin
        if (enqueue[b]) begin
          queued[b] <= 1'b1;
        end
        for (int a = 0; a < CARRIERS; a++) begin
          if (enqueue[b]) begin
            older[a][b] <= queued[a] | (enqueue[a] & (a < b));
          end else if (enqueue[a]) begin
            older[a][b] <= 1'b0;
          end
        end
      end

      // Search start and finish
      if (start_valid) begin
        search_run <= 1'b1;
        search_carrier <= start_carrier;
        queued[start_carrier] <= 1'b0;
        state[start_carrier] <= S_SEARCH;
      end
      if (search_finished) begin
        search_run <= 1'b0;
        state[search_carrier] <= S_APPLY;
        result_gain[search_carrier] <= model_gain;
        result_theta[search_carrier] <= search_theta;
        result_lag[search_carrier] <= search_lag;
        result_kept[search_carrier] <= search_lag_kept;
        training_valid[search_carrier] <= search_valid;
      end

      // A new switch cancels whatever the carrier was doing
      for (int c = 0; c < CARRIERS; c++) begin
        if (switch_start[c]) begin
          state[c] <= S_READ;
          channel[c] <= switch_channel;
          queued[c] <= 1'b0;
          result_valid[c] <= 1'b0;
          train_failed[c] <= 1'b0;
          if (search_run && search_carrier == 2'(c)) begin
            search_run <= 1'b0;
          end
        end
      end
    end
  end

endmodule
