module regfile (
  input  logic          core_clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic          wr_valid,
  input  logic [6:0]    wr_addr,
  input  logic [31:0]   wr_data,
  input  logic [6:0]    rd_addr,
  output logic [31:0]   rd_data,
  output logic          ctrl_enable,
  output logic          rx_reset,
  output logic          core_reset,
  output logic          tx_reset,
  output logic [9:0]    out_delay,
  output logic [7:0]    filter_alpha,
  output logic [2:0]    filter_gain_shift,
  output logic [6*8-1:0]  act_seq_segment,
  output logic [6*10-1:0] act_seq_symbol,
  output logic [6*17-1:0] act_w0,
  output logic [6*16-1:0] act_step,
  output logic [6*16-1:0] act_ratio,
  output logic [6*16-1:0] act_recip,
  input  logic          group_start_pulse,
  output logic          tt_wr_req,
  output logic [8:0]    tt_wr_addr,
  output logic [63:0]   tt_wr_data,
  input  logic          tt_wr_ack,
  input  logic          ev_estimate_done,
  input  logic          ev_group_done,
  input  logic          ev_fifo_overflow,
  input  logic          ev_schedule_error,
  input  logic          ev_late_estimate,
  input  logic          ev_output_underrun,
  input  logic          ev_queue_overflow,
  input  logic          ev_field_sync,
  input  logic          st_primed,
  input  logic          st_buffer_hold,
  output logic          irq
);

  localparam logic [23:0] CHIP_ID = 24'h59_4345;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CTRL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h03;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] ADDR_COMMIT = 7'h05;
  localparam logic [6:0] ADDR_OUT_DELAY = 7'h06;
  localparam logic [6:0] ADDR_FILTER = 7'h07;
  localparam logic [6:0] ADDR_TABLE_ADDR = 7'h08;
  localparam logic [6:0] ADDR_TABLE_DATA_LO = 7'h09;
  localparam logic [6:0] ADDR_TABLE_DATA_HI = 7'h0A;
  localparam logic [6:0] ADDR_ERROR_COUNT = 7'h0B;

  // pending groups of six: 0x10 SEQ_POS, 0x18 BRACKET_W0, 0x20 BRACKET_STEP, 0x28 BRACKET_RATIO
  localparam logic [3:0] GROUP_SEQ_POS = 4'h2;
  localparam logic [3:0] GROUP_W0 = 4'h3;
  localparam logic [3:0] GROUP_STEP = 4'h4;
  localparam logic [3:0] GROUP_RATIO = 4'h5;

  logic [3:0]  ctrl;
  logic [6:0]  irq_status;
  logic [5:0]  irq_enable;
  logic        queue_overflow_enable;
  logic        commit;
  logic        cfg_dropped;
  logic [9:0]  out_delay_reg;
  logic [10:0] filter;
  logic [8:0]  table_addr;
  logic [31:0] table_data_lo;
  logic [7:0]  estimate_count;
  logic [15:0] field_count;
  logic [7:0]  error_count [4];

  logic [7:0]  pend_segment [6];
  logic [9:0]  pend_symbol [6];
  logic [16:0] pend_w0 [6];
  logic [15:0] pend_step [6];
  logic [15:0] pend_ratio [6];
  logic [15:0] pend_recip [6];

  logic [7:0]  act_segment_reg [6];
  logic [9:0]  act_symbol_reg [6];
  logic [16:0] act_w0_reg [6];
  logic [15:0] act_step_reg [6];
  logic [15:0] act_ratio_reg [6];
  logic [15:0] act_recip_reg [6];

  logic        write_ctrl;
  logic        write_irq_status;
  logic        write_irq_enable;
  logic        write_commit;
  logic        write_out_delay;
  logic        write_filter;
  logic        write_table_addr;
  logic        write_table_lo;
  logic        write_table_hi;
  logic        write_error_count;
  logic        write_pending;
  logic        pending_index_ok;
  logic        take_commit;
  logic [6:0]  events;
  logic [6:0]  irq_clear;
  logic [3:0]  errors;
  logic [8:0]  error_difference [4];
  logic [8:0]  error_step [4];
  logic [7:0]  error_next [4];
  logic [2:0]  wr_index;
  logic [2:0]  rd_index;
  logic [31:0] status;

  // write decode
  assign write_ctrl = wr_valid & (wr_addr == ADDR_CTRL);
  assign write_irq_status = wr_valid & (wr_addr == ADDR_IRQ_STATUS);
  assign write_irq_enable = wr_valid & (wr_addr == ADDR_IRQ_ENABLE);
  assign write_commit = wr_valid & (wr_addr == ADDR_COMMIT) & wr_data[0];
  assign write_out_delay = wr_valid & (wr_addr == ADDR_OUT_DELAY);
  assign write_filter = wr_valid & (wr_addr == ADDR_FILTER);
  assign write_table_addr = wr_valid & (wr_addr == ADDR_TABLE_ADDR);
  assign write_table_lo = wr_valid & (wr_addr == ADDR_TABLE_DATA_LO);
  assign write_table_hi = wr_valid & (wr_addr == ADDR_TABLE_DATA_HI);
  assign write_error_count = wr_valid & (wr_addr == ADDR_ERROR_COUNT);

  assign wr_index = wr_addr[2:0];
  assign pending_index_ok = wr_index < 3'd6;
  assign write_pending = wr_valid & pending_index_ok & (wr_addr[6:3] >= GROUP_SEQ_POS) & (wr_addr[6:3] <= GROUP_RATIO);
  assign take_commit = group_start_pulse & commit;

  // settings, each register clocked only by its own write
  logic ctrl_clk;
  logic irq_enable_clk;
  logic out_delay_clk;
  logic filter_clk;
  logic table_data_clk;

  clock_gate u_cg_ctrl (
    .clk(core_clk),
    .enable(write_ctrl),
    .scan_enable(scan_en),
    .gclk(ctrl_clk)
  );

  clock_gate u_cg_irq_enable (
    .clk(core_clk),
    .enable(write_irq_enable),
    .scan_enable(scan_en),
    .gclk(irq_enable_clk)
  );

  clock_gate u_cg_out_delay (
    .clk(core_clk),
    .enable(write_out_delay),
    .scan_enable(scan_en),
    .gclk(out_delay_clk)
  );

  clock_gate u_cg_filter (
    .clk(core_clk),
    .enable(write_filter),
    .scan_enable(scan_en),
    .gclk(filter_clk)
  );

  clock_gate u_cg_table_data (
    .clk(core_clk),
    .enable(write_table_lo),
    .scan_enable(scan_en),
    .gclk(table_data_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl <= 4'hE;
    end else begin
      ctrl <= wr_data[3:0];
    end
  end

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else begin
      irq_enable <= wr_data[5:0];
    end
  end

  always_ff @(posedge out_delay_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_delay_reg <= 10'd240;
    end else begin
      out_delay_reg <= wr_data[9:0];
    end
  end

  always_ff @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter <= 11'h340;
    end else begin
      filter <= wr_data[10:0];
    end
  end

  always_ff @(posedge table_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data_lo <= '0;
    end else begin
      table_data_lo <= wr_data;
    end
  end

  assign ctrl_enable = ctrl[0];
  assign rx_reset = ctrl[1] & ~test_mode;
  assign core_reset = ctrl[2] & ~test_mode;
  assign tx_reset = ctrl[3] & ~test_mode;
  assign out_delay = out_delay_reg;
  assign filter_alpha = filter[7:0];
  assign filter_gain_shift = filter[10:8];

  // commit and dropped writes
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      commit <= 1'b0;
      cfg_dropped <= 1'b0;
    end else begin
      if (write_commit) begin
        commit <= 1'b1;
      end else if (group_start_pulse) begin
        commit <= 1'b0;
      end
      if (write_commit) begin
        cfg_dropped <= 1'b0;
      end else if (write_pending && commit) begin
        cfg_dropped <= 1'b1;
      end
    end
  end

  // pending set, one gate for each written field
  for (genvar k = 0; k < 6; k++) begin : g_pending
    logic write_field;
    logic position_clk;
    logic w0_clk;
    logic step_clk;
    logic ratio_clk;

    assign write_field = write_pending && !commit && wr_index == 3'(k);

    clock_gate u_cg_position (
      .clk(core_clk),
      .enable(write_field && wr_addr[6:3] == GROUP_SEQ_POS),
      .scan_enable(scan_en),
      .gclk(position_clk)
    );

    clock_gate u_cg_w0 (
      .clk(core_clk),
      .enable(write_field && wr_addr[6:3] == GROUP_W0),
      .scan_enable(scan_en),
      .gclk(w0_clk)
    );

    clock_gate u_cg_step (
      .clk(core_clk),
      .enable(write_field && wr_addr[6:3] == GROUP_STEP),
      .scan_enable(scan_en),
      .gclk(step_clk)
    );

    clock_gate u_cg_ratio (
      .clk(core_clk),
      .enable(write_field && wr_addr[6:3] == GROUP_RATIO),
      .scan_enable(scan_en),
      .gclk(ratio_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_segment[k] <= '0;
        pend_symbol[k] <= '0;
      end else begin
        pend_segment[k] <= wr_data[7:0];
        pend_symbol[k] <= wr_data[25:16];
      end
    end

    always_ff @(posedge w0_clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_w0[k] <= '0;
      end else begin
        pend_w0[k] <= wr_data[16:0];
      end
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_step[k] <= '0;
      end else begin
        pend_step[k] <= wr_data[15:0];
      end
    end

    always_ff @(posedge ratio_clk or negedge rst_n) begin
      if (!rst_n) begin
        pend_ratio[k] <= 16'h0400;
        pend_recip[k] <= 16'h8000;
      end else begin
        pend_ratio[k] <= wr_data[15:0];
        pend_recip[k] <= wr_data[31:16];
      end
    end
  end

  // active set, taken at a group start, in three gates so that each subtree stays near its flops
  logic active_position_clk;
  logic active_bracket_clk;
  logic active_ratio_clk;

  clock_gate u_cg_active_position (
    .clk(core_clk),
    .enable(take_commit),
    .scan_enable(scan_en),
    .gclk(active_position_clk)
  );

  clock_gate u_cg_active_bracket (
    .clk(core_clk),
    .enable(take_commit),
    .scan_enable(scan_en),
    .gclk(active_bracket_clk)
  );

  clock_gate u_cg_active_ratio (
    .clk(core_clk),
    .enable(take_commit),
    .scan_enable(scan_en),
    .gclk(active_ratio_clk)
  );

  always_ff @(posedge active_position_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        act_segment_reg[k] <= '0;
        act_symbol_reg[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        act_segment_reg[k] <= pend_segment[k];
        act_symbol_reg[k] <= pend_symbol[k];
      end
    end
  end

  always_ff @(posedge active_bracket_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        act_w0_reg[k] <= '0;
        act_step_reg[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        act_w0_reg[k] <= pend_w0[k];
        act_step_reg[k] <= pend_step[k];
      end
    end
  end

  always_ff @(posedge active_ratio_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 6; k++) begin
        act_ratio_reg[k] <= 16'h0400;
        act_recip_reg[k] <= 16'h8000;
      end
    end else begin
      for (int k = 0; k < 6; k++) begin
        act_ratio_reg[k] <= pend_ratio[k];
        act_recip_reg[k] <= pend_recip[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      act_seq_segment[k*8 +: 8] = act_segment_reg[k];
      act_seq_symbol[k*10 +: 10] = act_symbol_reg[k];
      act_w0[k*17 +: 17] = act_w0_reg[k];
      act_step[k*16 +: 16] = act_step_reg[k];
      act_ratio[k*16 +: 16] = act_ratio_reg[k];
      act_recip[k*16 +: 16] = act_recip_reg[k];
    end
  end

  // interrupts
  assign events = {ev_queue_overflow, ev_output_underrun, ev_late_estimate, ev_schedule_error, ev_fifo_overflow, ev_group_done, ev_estimate_done};
  assign irq_clear = write_irq_status ? wr_data[6:0] : 7'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | events;
      irq <= |(irq_status & {queue_overflow_enable, irq_enable});
    end
  end

  // bit 6 of IRQ_ENABLE stays off the gated clock of the other five and holds through a multiplexer, because
  // the metal change builds it from a spare flop on the ungated tree
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_overflow_enable <= 1'b0;
    end else if (write_irq_enable) begin
      queue_overflow_enable <= wr_data[6];
    end
  end

  // status counters
  logic estimate_count_clk;
  logic field_count_clk;

  clock_gate u_cg_estimate_count (
    .clk(core_clk),
    .enable(ev_estimate_done),
    .scan_enable(scan_en),
    .gclk(estimate_count_clk)
  );

  clock_gate u_cg_field_count (
    .clk(core_clk),
    .enable(ev_field_sync),
    .scan_enable(scan_en),
    .gclk(field_count_clk)
  );

  always_ff @(posedge estimate_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_count <= '0;
    end else begin
      estimate_count <= estimate_count + 8'd1;
    end
  end

  always_ff @(posedge field_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      field_count <= '0;
    end else begin
      field_count <= field_count + 16'd1;
    end
  end

  assign status = {field_count, estimate_count, 4'd0, st_buffer_hold, cfg_dropped, commit, st_primed};

  // error counters: a write subtracts before the cycle's event is counted, so both sums with and without the
  // event are formed beside each other from the register, and the write data meets only one subtractor
  assign errors = events[5:2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      error_difference[k] = {1'b0, error_count[k]} - {1'b0, wr_data[k*8 +: 8]};
      error_step[k] = {1'b0, error_count[k]} + 9'd1 - {1'b0, wr_data[k*8 +: 8]};
      if (!write_error_count) begin
        error_next[k] = error_count[k];
        if (errors[k] && error_count[k] != 8'hFF) begin
          error_next[k] = error_count[k] + 8'd1;
        end
      end else if (error_difference[k][8]) begin
        error_next[k] = {7'd0, errors[k]};
      end else if (!errors[k]) begin
        error_next[k] = error_difference[k][7:0];
      end else if (error_step[k][8]) begin
        error_next[k] = 8'hFF;
      end else begin
        error_next[k] = error_step[k][7:0];
      end
    end
  end

  logic error_count_clk;

  clock_gate u_cg_error_count (
    .clk(core_clk),
    .enable(write_error_count || errors != 4'd0),
    .scan_enable(scan_en),
    .gclk(error_count_clk)
  );

  always_ff @(posedge error_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        error_count[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        error_count[k] <= error_next[k];
      end
    end
  end

  // table load, the request keeps its own word until the correlator takes it
  logic table_clk;
  logic table_word_clk;

  clock_gate u_cg_table (
    .clk(core_clk),
    .enable(write_table_addr || write_table_hi || tt_wr_req),
    .scan_enable(scan_en),
    .gclk(table_clk)
  );

  clock_gate u_cg_table_word (
    .clk(core_clk),
    .enable(write_table_hi),
    .scan_enable(scan_en),
    .gclk(table_word_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_addr <= '0;
      tt_wr_req <= 1'b0;
    end else begin
      if (write_table_addr) begin
        table_addr <= wr_data[8:0];
      end else if (write_table_hi) begin
        table_addr <= table_addr + 9'd1;
      end
      if (write_table_hi) begin
        tt_wr_req <= 1'b1;
      end else if (tt_wr_ack) begin
        tt_wr_req <= 1'b0;
      end
    end
  end

  always_ff @(posedge table_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      tt_wr_addr <= '0;
      tt_wr_data <= '0;
    end else begin
      tt_wr_addr <= table_addr;
      tt_wr_data <= {wr_data, table_data_lo};
    end
  end

  // read mux
  logic [7:0] revision_value;

  revision u_revision (
    .value(revision_value)
  );

  assign rd_index = rd_addr[2:0];

  always_comb begin
    rd_data = '0;
    case (rd_addr)
      ADDR_ID: rd_data = {CHIP_ID, revision_value};
      ADDR_CTRL: rd_data = {28'd0, ctrl};
      ADDR_STATUS: rd_data = status;
      ADDR_IRQ_STATUS: rd_data = {25'd0, irq_status};
      ADDR_IRQ_ENABLE: rd_data = {25'd0, queue_overflow_enable, irq_enable};
      ADDR_COMMIT: rd_data = {31'd0, commit};
      ADDR_OUT_DELAY: rd_data = {22'd0, out_delay_reg};
      ADDR_FILTER: rd_data = {21'd0, filter};
      ADDR_TABLE_ADDR: rd_data = {23'd0, table_addr};
      ADDR_TABLE_DATA_LO: rd_data = table_data_lo;
      ADDR_ERROR_COUNT: rd_data = {error_count[3], error_count[2], error_count[1], error_count[0]};
      default: rd_data = '0;
    endcase
    for (int k = 0; k < 6; k++) begin
      if (rd_index == 3'(k)) begin
        if (rd_addr[6:3] == GROUP_SEQ_POS) begin
          rd_data = {6'd0, pend_symbol[k], 8'd0, pend_segment[k]};
        end
        if (rd_addr[6:3] == GROUP_W0) begin
          rd_data = {15'd0, pend_w0[k]};
        end
        if (rd_addr[6:3] == GROUP_STEP) begin
          rd_data = {16'd0, pend_step[k]};
        end
        if (rd_addr[6:3] == GROUP_RATIO) begin
          rd_data = {pend_recip[k], pend_ratio[k]};
        end
      end
    end
  end

endmodule
