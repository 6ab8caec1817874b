// Register bank of the control port, with the carrier configuration bus and its shadows.
module cll_regs
  import cll_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      bus_valid,
  input  logic                      bus_write,
  input  logic [CFG_ADDR_WIDTH-1:0] bus_addr,
  input  logic [CFG_DATA_WIDTH-1:0] bus_wdata,
  output logic                      bus_done,
  output logic [CFG_DATA_WIDTH-1:0] bus_rdata,
  output logic                      irq,

  output logic                      fb_invert,
  output logic [31:0]               chan_base,
  output logic [31:0]               chan_step,
  output logic [7:0]                loop_shifts,
  output logic [15:0]               energy_min,
  output logic [15:0]               retry_cycles,

  output logic [CARRIERS-1:0]       switch_start,
  output logic [CHANNEL_WIDTH-1:0]  switch_channel,
  input  logic [CARRIERS-1:0]       switch_hold,
  input  logic [CARRIERS-1:0]       switch_busy,
  input  logic [CARRIERS-1:0]       switch_done,
  input  logic [CHANNEL_WIDTH-1:0]  seq_channel [CARRIERS],
  input  logic [3:0]                seq_state [CARRIERS],
  input  logic                      search_busy,
  input  logic                      queue_pending,
  input  logic [PHASE_WIDTH-1:0]    result_theta [CARRIERS],
  input  logic [LAG_WIDTH-1:0]      result_lag [CARRIERS],
  input  logic [CARRIERS-1:0]       result_valid,
  input  logic [CARRIERS-1:0]       result_kept,
  input  logic [15:0]               retrain_cycles,
  input  logic [CARRIERS-1:0]       train_failed,
  input  logic                      train_fail_event,

  input  logic                      sum_clip,
  input  logic                      underflow_event,
  input  logic                      stall_event,
  input  logic [COUNTER_WIDTH-1:0]  underflow_count [CARRIERS],
  input  logic [COUNTER_WIDTH-1:0]  stall_count [CARRIERS],
  output logic [CARRIERS-1:0]       underflow_clear,
  output logic [CARRIERS-1:0]       stall_clear,
  input  logic [7:0]                car_status [CARRIERS],

  output logic                      table_request,
  output logic                      table_write,
  output logic [CHANNEL_WIDTH-1:0]  table_address,
  output logic [31:0]               table_write_data,
  input  logic                      table_grant,
  input  logic                      table_done,
  input  logic [31:0]               table_read_data,

  input  logic                      seq_cfg_claim,
  input  logic                      seq_cfg_write,
  input  logic [1:0]                seq_cfg_carrier,
  input  logic [3:0]                seq_cfg_address,
  input  logic [31:0]               seq_cfg_data,

  output logic [CARRIERS-1:0]       reg_wr,
  output logic [3:0]                reg_addr,
  output logic [31:0]               reg_wdata,

  output logic [PHASE_WIDTH-1:0]    shadow_phase [CARRIERS],
  output logic [15:0]               shadow_model [CARRIERS],   // PHASE[31:16], K and L
  output logic [GAIN_WIDTH-1:0]     shadow_gain [CARRIERS],
  output logic [LAG_WIDTH-1:0]      shadow_cap_lag [CARRIERS],
  output logic [CARRIERS-1:0]       open_loop,
  output logic [CARRIERS-1:0]       cancel_on,                 // CANCEL[2] of each carrier
  output logic [31:0]               fcw_tx [CARRIERS]
);

  // ADDRESSES
  localparam logic [CFG_ADDR_WIDTH-1:0] A_CONTROL    = 12'h002;
  localparam logic [CFG_ADDR_WIDTH-1:0] A_IRQ_STATUS = 12'h004;
  localparam logic [CFG_ADDR_WIDTH-1:0] A_IRQ_ENABLE = 12'h005;
  localparam logic [CFG_ADDR_WIDTH-1:0] A_CHAN_BASE  = 12'h006;
  localparam logic [CFG_ADDR_WIDTH-1:0] A_CHAN_STEP  = 12'h007;
  localparam logic [CFG_ADDR_WIDTH-1:0] A_LOOP       = 12'h008;
  localparam logic [CFG_ADDR_WIDTH-1:0] A_TRAIN      = 12'h00B;

  logic                     access;
  logic                     is_table;
  logic                     is_carrier;
  logic                     is_low;
  logic [5:0]               low_index;
  logic [1:0]               group_carrier;
  logic [1:0]               carrier_index;
  logic [3:0]               carrier_register;
  logic                     table_wait;
  logic                     host_cfg_write;
  logic                     cfg_write;
  logic [1:0]               cfg_carrier;
  logic [3:0]               cfg_address;
  logic [31:0]              cfg_data;
  logic [7:0]               irq_status;
  logic [7:0]               irq_enable;
  logic [7:0]               irq_events;
  logic [7:0]               irq_status_next;
  logic [7:0]               irq_enable_next;
  logic [31:0]              low_data;
  logic [31:0]              shadow_data;
  logic [31:0]              fcw_fb [CARRIERS];
  logic [1:0]               mode [CARRIERS];
  logic [7:0]               loop [CARRIERS];
  logic                     load [CARRIERS];
  logic [2:0]               cancel [CARRIERS];

  // DECODE
  assign is_table = (bus_addr[11:9] == 3'b001);
  assign is_carrier = (bus_addr[11:6] == 6'b000001);
  assign is_low = (bus_addr[11:6] == 6'b000000);
  assign low_index = bus_addr[5:0];
  assign group_carrier = bus_addr[1:0];
  assign carrier_index = bus_addr[5:4];
  assign carrier_register = bus_addr[3:0];

  // COMPLETION
  // A carrier write waits while the sequencer may use the bus, a switch waits while the
  // carrier's apply is finishing, and a table access waits for its read data. All three
  // conditions come from registers, which keeps the switch decode out of a loop.
  always_comb begin
    bus_done = 1'b1;
    if (is_table) begin
      bus_done = table_done & table_wait;
    end else if (is_carrier && bus_write) begin
      bus_done = ~seq_cfg_claim;
    end else if (is_low && bus_write && low_index[5:2] == 4'h4) begin
      bus_done = ~switch_hold[group_carrier];
    end
  end

  assign access = bus_valid & bus_done;

  // CHANNEL TABLE
  assign table_request = bus_valid & is_table & ~table_wait;
  assign table_write = bus_write;
  assign table_address = bus_addr[CHANNEL_WIDTH-1:0];
  assign table_write_data = bus_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wait <= 1'b0;
    end else if (table_request && table_grant) begin
      table_wait <= 1'b1;
    end else if (table_done) begin
      table_wait <= 1'b0;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fb_invert <= 1'b0;
      irq_enable <= '0;
      chan_base <= '0;
      chan_step <= CHAN_STEP_RESET;
      loop_shifts <= '0;
      energy_min <= ENERGY_MIN_RESET;
      retry_cycles <= RETRY_CYCLES_RESET;
    end else if (access && bus_write && is_low) begin
      case (low_index)
        A_CONTROL[5:0]:    fb_invert <= bus_wdata[0];
        A_IRQ_ENABLE[5:0]: irq_enable <= bus_wdata[7:0];
        A_CHAN_BASE[5:0]:  chan_base <= bus_wdata;
        A_CHAN_STEP[5:0]:  chan_step <= bus_wdata;
        A_LOOP[5:0]:       loop_shifts <= bus_wdata[7:0];
        A_TRAIN[5:0]: begin
          energy_min <= bus_wdata[15:0];
          retry_cycles <= bus_wdata[31:16];
        end
        default: begin
        end
      endcase
    end
  end

  // SWITCH COMMANDS AND COUNTER CLEARS
  for (genvar c = 0; c < CARRIERS; c++) begin : g_command
    assign switch_start[c] = access & bus_write & is_low & (low_index == 6'(8'h10 + c));
    assign underflow_clear[c] = access & bus_write & is_low & (low_index == 6'(8'h18 + c));
    assign stall_clear[c] = access & bus_write & is_low & (low_index == 6'(8'h1C + c));
  end

  assign switch_channel = bus_wdata[CHANNEL_WIDTH-1:0];

  // INTERRUPTS
  // An event in the cycle of a clearing write stays set. The level loads from the values that
  // the same edge writes, so a clearing write lowers it at its access edge, and cfg_irq falls
  // no later than cfg_ack rises.
  assign irq_events = {train_fail_event, stall_event, underflow_event, sum_clip, switch_done};

  always_comb begin
    irq_status_next = irq_status | irq_events;
    irq_enable_next = irq_enable;
    if (access && bus_write && is_low && low_index == A_IRQ_STATUS[5:0]) begin
      irq_status_next = (irq_status & ~bus_wdata[7:0]) | irq_events;
    end
    if (access && bus_write && is_low && low_index == A_IRQ_ENABLE[5:0]) begin
      irq_enable_next = bus_wdata[7:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // CARRIER CONFIGURATION BUS
  // The sequencer owns the shared bus in any cycle it writes, and a host write to a carrier
  // in the middle of a switch is acknowledged and dropped.
  assign host_cfg_write = access & bus_write & is_carrier & ~switch_busy[carrier_index];
  assign cfg_write = seq_cfg_write | host_cfg_write;
  assign cfg_carrier = seq_cfg_write ? seq_cfg_carrier : carrier_index;
  assign cfg_address = seq_cfg_write ? seq_cfg_address : carrier_register;
  assign cfg_data = seq_cfg_write ? seq_cfg_data : bus_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_wr <= '0;
      reg_addr <= '0;
      reg_wdata <= '0;
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        reg_wr[c] <= cfg_write & (cfg_carrier == 2'(c));
      end
      if (cfg_write) begin
        reg_addr <= cfg_address;
        reg_wdata <= cfg_data;
      end
    end
  end

  // CARRIER SHADOWS
  for (genvar c = 0; c < CARRIERS; c++) begin : g_shadow
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fcw_tx[c] <= '0;
        fcw_fb[c] <= '0;
        shadow_phase[c] <= '0;
        shadow_model[c] <= '0;
        shadow_gain[c] <= '0;
        mode[c] <= 2'd0;
        loop[c] <= '0;
        shadow_cap_lag[c] <= '0;
        load[c] <= 1'b0;
        cancel[c] <= '0;
      end else if (cfg_write && cfg_carrier == 2'(c)) begin
        case (cfg_address)
          4'd0: fcw_tx[c] <= cfg_data;
          4'd1: fcw_fb[c] <= cfg_data;
          4'd2: begin
            shadow_phase[c] <= cfg_data[PHASE_WIDTH-1:0];
            shadow_model[c] <= cfg_data[31:16];
          end
          4'd3: shadow_gain[c] <= cfg_data[GAIN_WIDTH-1:0];
          4'd4: mode[c] <= cfg_data[1:0];
          4'd5: loop[c] <= cfg_data[7:0];
          4'd6: shadow_cap_lag[c] <= cfg_data[LAG_WIDTH-1:0];
          4'd7: load[c] <= cfg_data[0];
          4'd8: cancel[c] <= cfg_data[2:0];
          default: begin
          end
        endcase
      end
    end
  end

  always_comb begin
    case (carrier_register)
      4'd0:    shadow_data = fcw_tx[carrier_index];
      4'd1:    shadow_data = fcw_fb[carrier_index];
      4'd2:    shadow_data = {shadow_model[carrier_index], shadow_phase[carrier_index]};
      4'd3:    shadow_data = 32'(shadow_gain[carrier_index]);
      4'd4:    shadow_data = 32'(mode[carrier_index]);
      4'd5:    shadow_data = 32'(loop[carrier_index]);
      4'd6:    shadow_data = 32'(shadow_cap_lag[carrier_index]);
      4'd7:    shadow_data = 32'(load[carrier_index]);
      4'd8:    shadow_data = 32'(cancel[carrier_index]);
      default: shadow_data = 32'd0;
    endcase
  end

  for (genvar c = 0; c < CARRIERS; c++) begin : g_open
    assign open_loop[c] = (mode[c] == 2'd1);
    assign cancel_on[c] = cancel[c][2];
  end

  // READ DATA
  always_comb begin
    low_data = 32'd0;
    case (low_index[5:2])
      4'h0: begin
        case (low_index[1:0])
          2'd0: low_data = BLOCK_ID;
          2'd1: low_data = {16'd0, 8'(LAG_COUNT), 4'(CARRIERS), 4'(SEARCH_LAGS)};
          2'd2: low_data = {31'd0, fb_invert};
          default: low_data = {20'd0, train_failed, 2'd0, queue_pending, search_busy, switch_busy};
        endcase
      end
      4'h1: begin
        case (low_index[1:0])
          2'd0: low_data = {24'd0, irq_status};
          2'd1: low_data = {24'd0, irq_enable};
          2'd2: low_data = chan_base;
          default: low_data = chan_step;
        endcase
      end
      4'h2: begin
        case (low_index[1:0])
          2'd0: low_data = {24'd0, loop_shifts};
          2'd1: low_data = {16'd0, retrain_cycles};
          2'd3: low_data = {retry_cycles, energy_min};
          default: low_data = 32'd0;
        endcase
      end
      4'h4: low_data = {19'd0, seq_state[group_carrier], seq_channel[group_carrier]};
      4'h5: low_data = {result_valid[group_carrier], result_kept[group_carrier], 8'd0, result_lag[group_carrier], result_theta[group_carrier]};
      4'h6: low_data = 32'(underflow_count[group_carrier]);
      4'h7: low_data = 32'(stall_count[group_carrier]);
      4'h8: low_data = {24'd0, car_status[group_carrier]};
      default: low_data = 32'd0;
    endcase
  end

  always_comb begin
    bus_rdata = 32'd0;
    if (is_table) begin
      bus_rdata = table_read_data;
    end else if (is_carrier) begin
      bus_rdata = shadow_data;
    end else if (is_low) begin
      bus_rdata = low_data;
    end
  end

endmodule
