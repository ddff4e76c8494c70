module framer (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        fifo_valid,
  input  logic [22:0] fifo_data,
  output logic        fifo_read,
  input  logic [47:0] seq_segment,
  input  logic [59:0] seq_symbol,
  output logic        group_start_pulse,
  output logic        field_sync_pulse,
  output logic        seg_tick,
  output logic [15:0] seg_number,
  output logic        seq_valid,
  output logic [2:0]  seq_index,
  output logic [15:0] seq_seg_number,
  output logic        seq_dropped,
  output logic        schedule_error_pulse,
  output logic        sb_we,
  output logic [10:0] sb_waddr,
  output logic [19:0] sb_wdata,
  output logic        corr_start,
  output logic [10:0] corr_base,
  output logic [2:0]  corr_seq,
  input  logic        corr_done,
  output logic        buffer_hold
);

  localparam logic [10:0] LAST_WINDOW_INDEX = 11'd1246;

  logic        fetch_clk;
  logic        count_clk;
  logic        segment_clk;
  logic        sequence_clk;
  logic        write_clk;
  logic        control_clk;
  logic        count_load;
  logic        running;
  logic        pop;
  logic        fetched_valid;
  logic [19:0] fetched_sample;
  logic        fetched_seg_sync;
  logic        fetched_group_start;
  logic        aligned;
  logic        segment_start;
  logic        counted_valid;
  logic [19:0] counted_sample;
  logic [9:0]  symbol_count;
  logic [15:0] segment_number;
  logic [9:0]  group_segment;
  logic [5:0]  match;
  logic        hit;
  logic [2:0]  hit_index;
  logic        written;
  logic        dropped;
  logic [10:0] write_address;
  logic [5:0]  written_run;
  logic        window_open;
  logic [10:0] window_index;
  logic [10:0] window_base;
  logic [2:0]  window_seq;
  logic        hold;

  // out of reset
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign pop = fifo_valid && running;
  assign fifo_read = pop;
  assign count_load = fetched_valid && (aligned || fetched_seg_sync);
  assign segment_start = fetched_seg_sync || (symbol_count == 10'd831);

  // clock gates
  // each is open during reset, so a simulation that starts with the reset already low still clears the registers behind it
  clock_gate u_cg_fetch (
    .clk(core_clk),
    .enable(!rst_n || pop),
    .scan_enable(scan_en),
    .gclk(fetch_clk)
  );

  clock_gate u_cg_count (
    .clk(core_clk),
    .enable(!rst_n || count_load),
    .scan_enable(scan_en),
    .gclk(count_clk)
  );

  clock_gate u_cg_segment (
    .clk(core_clk),
    .enable(!rst_n || (count_load && segment_start)),
    .scan_enable(scan_en),
    .gclk(segment_clk)
  );

  clock_gate u_cg_sequence (
    .clk(core_clk),
    .enable(!rst_n || hit),
    .scan_enable(scan_en),
    .gclk(sequence_clk)
  );

  clock_gate u_cg_write (
    .clk(core_clk),
    .enable(!rst_n || written),
    .scan_enable(scan_en),
    .gclk(write_clk)
  );

  // the pulses among these registers clear on the cycle after they are set, so each pulse keeps its own term
  clock_gate u_cg_control (
    .clk(core_clk),
    .enable(!rst_n || pop || fetched_valid || counted_valid || seq_valid || sb_we || corr_done),
    .scan_enable(scan_en),
    .gclk(control_clk)
  );

  // fetch
  always_ff @(posedge fetch_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_sample <= '0;
      fetched_seg_sync <= 1'b0;
      fetched_group_start <= 1'b0;
    end else begin
      fetched_sample <= fifo_data[19:0];
      fetched_seg_sync <= fifo_data[20];
      fetched_group_start <= fifo_data[22];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      fetched_valid <= 1'b0;
      group_start_pulse <= 1'b0;
      field_sync_pulse <= 1'b0;
    end else begin
      fetched_valid <= pop;
      group_start_pulse <= pop && fifo_data[20] && fifo_data[22];
      field_sync_pulse <= pop && fifo_data[21];
    end
  end

  // symbol, segment and group counts
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
      seg_tick <= 1'b0;
    end else begin
      counted_valid <= count_load;
      seg_tick <= count_load && segment_start;
    end
  end

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      counted_sample <= '0;
      symbol_count <= '0;
    end else begin
      aligned <= 1'b1;
      counted_sample <= fetched_sample;
      if (segment_start) begin
        symbol_count <= '0;
      end else begin
        symbol_count <= symbol_count + 10'd1;
      end
    end
  end

  always_ff @(posedge segment_clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_number <= 16'hffff;
      group_segment <= 10'd1023;
    end else begin
      segment_number <= segment_number + 16'd1;
      if (fetched_seg_sync && fetched_group_start) begin
        group_segment <= '0;
      end else if (group_segment != 10'd1023) begin
        group_segment <= group_segment + 10'd1;
      end
    end
  end

  assign seg_number = segment_number;

  // sequence detection against the active schedule
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      match[k] = (group_segment == {2'b00, seq_segment[8*k +: 8]}) && (symbol_count == seq_symbol[10*k +: 10]);
    end
    hit_index = 3'd0;
    for (int k = 5; k >= 0; k--) begin
      if (match[k]) begin
        hit_index = 3'(k);
      end
    end
  end

  assign hit = counted_valid && enable && (match != 6'd0);
  assign written = counted_valid && !hold;
  assign dropped = hold || (written_run != 6'd32) || window_open;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      schedule_error_pulse <= 1'b0;
    end else begin
      seq_valid <= hit;
      schedule_error_pulse <= hit && dropped;
    end
  end

  always_ff @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_index <= '0;
      seq_seg_number <= '0;
      seq_dropped <= 1'b0;
      window_base <= '0;
      window_seq <= '0;
    end else begin
      seq_index <= hit_index;
      seq_seg_number <= segment_number;
      seq_dropped <= dropped;
      if (!dropped) begin
        window_base <= write_address - 11'd32;
        window_seq <= hit_index;
      end
    end
  end

  // sample buffer writes
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_waddr <= '0;
      sb_wdata <= '0;
      write_address <= '0;
    end else begin
      sb_waddr <= write_address;
      sb_wdata <= counted_sample;
      write_address <= write_address + 11'd1;
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_we <= 1'b0;
      written_run <= '0;
    end else begin
      sb_we <= written;
      if (written && written_run != 6'd32) begin
        written_run <= written_run + 6'd1;
      end else if (counted_valid && hold) begin
        written_run <= '0;
      end
    end
  end

  // open window and hold
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_open <= 1'b0;
      window_index <= '0;
      hold <= 1'b0;
      corr_start <= 1'b0;
    end else begin
      corr_start <= written && window_open && (window_index == LAST_WINDOW_INDEX);
      if (hit && !dropped) begin
        window_open <= 1'b1;
        window_index <= 11'd1;
      end else if (written && window_open) begin
        if (window_index == LAST_WINDOW_INDEX) begin
          window_open <= 1'b0;
        end
        window_index <= window_index + 11'd1;
      end
      if (written && window_open && (window_index == LAST_WINDOW_INDEX)) begin
        hold <= 1'b1;
      end else if (corr_done) begin
        hold <= 1'b0;
      end
    end
  end

  assign corr_base = window_base;
  assign corr_seq = window_seq;
  assign buffer_hold = hold;

endmodule
