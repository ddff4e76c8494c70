module correlator #(
  parameter int LANES = 12
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,
  input  logic        corr_start,
  input  logic [10:0] corr_base,
  input  logic [2:0]  corr_seq,
  output logic        corr_done,
  output logic        sb_rd_en,
  output logic [10:0] sb_rd_addr,
  input  logic [19:0] sb_rd_data,
  input  logic        sb_rd_valid,
  input  logic        tt_wr_req,
  input  logic [8:0]  tt_wr_addr,
  input  logic [63:0] tt_wr_data,
  output logic        tt_wr_ack,
  output logic        res_valid,
  output logic [7:0]  res_tap,
  output logic [23:0] res_i,
  output logic [23:0] res_q,
  output logic        res_last,
  input  logic        res_ready
);

  localparam int GROUPS = LANES / 4;
  localparam int PASSES = (256 + LANES - 1) / LANES;
  localparam int LAST_RESULTS = 256 - (PASSES - 1) * LANES;
  localparam int LAST_GROUPS = (LAST_RESULTS + 3) / 4;

  typedef enum logic [2:0] {
    IDLE,
    PRELOAD,
    PASS,
    WAIT,
    FLUSH
  } state_t;

  logic         corr_clk;
  logic         unit_enable;
  logic         snapshot_clk;
  logic         capture_clk;
  logic         table_data_clk;
  logic         station_clk;
  state_t       state;
  logic         start_pending;
  logic [10:0]  pending_base;
  logic [2:0]   pending_seq;
  logic [2:0]   seq;
  logic [4:0]   pass;
  logic [9:0]   token;
  logic [4:0]   preload;
  logic [10:0]  read_pointer;
  logic [10:0]  pass_pointer;
  logic         last_pass;
  logic         chain_empty;
  logic         chain_shift;
  logic [4:0]   chain_count;
  logic [7:0]   tap;

  logic         issue_read;
  logic         issue_mac;
  logic         issue_first;
  logic         issue_load;
  logic         issue_load_last;
  logic         issue_reload;
  logic         issue_snap;
  logic         table_read;
  logic [5:0]   table_word;

  logic [5:1]   mac_stage;
  logic [5:1]   last_pass_stage;
  logic [5:1]   first_stage;
  logic [5:1]   load_stage;
  logic [5:1]   load_last_stage;
  logic [4:1]   reload_stage;
  logic [4:1]   snap_stage;
  logic [3:0]   select_stage [1:2];

  logic         table_enable;
  logic         table_write;
  logic [8:0]   table_address;
  logic [63:0]  table_wdata;
  logic [63:0]  table_rdata;
  logic         table_capture;
  logic [63:0]  table_captured;
  logic [3:0]   symbol;
  logic [5:0]   digits;

  logic [19:0]  window [LANES];
  logic [19:0]  snapshot [LANES];

  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_accumulate;
  logic [47:0]  group_result [GROUPS+1];

  // unit clock gate
  assign unit_enable = (state != IDLE) || start_pending || corr_start || corr_done || (mac_stage != '0) || (load_stage != '0)
                       || (reload_stage != '0) || chain_shift || (res_valid && res_ready) || tt_wr_req || table_enable
                       || tt_wr_ack || table_capture;

  clock_gate u_cg (
    .clk(core_clk),
    .enable(unit_enable),
    .scan_enable(scan_en),
    .gclk(corr_clk)
  );

  // start request
  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      pending_base <= '0;
      pending_seq <= '0;
    end else if (corr_start) begin
      start_pending <= 1'b1;
      pending_base <= corr_base;
      pending_seq <= corr_seq;
    end else if (state == IDLE) begin
      start_pending <= 1'b0;
    end
  end

  // lane sequencer
  assign last_pass = (pass == 5'(PASSES - 1));
  assign chain_empty = (chain_count == '0);

  always_comb begin
    issue_read = 1'b0;
    issue_mac = 1'b0;
    issue_first = 1'b0;
    issue_load = 1'b0;
    issue_load_last = 1'b0;
    issue_reload = 1'b0;
    issue_snap = 1'b0;
    table_read = 1'b0;
    table_word = '0;
    case (state)
      PRELOAD: begin
        issue_read = 1'b1;
        table_read = (preload == 5'(LANES - 1));
      end
      PASS: begin
        issue_read = (token != 10'd1023);
        issue_mac = 1'b1;
        issue_first = (token == 10'd0);
        issue_load = (token == 10'd0) && (pass != 5'd0);
        issue_reload = (token == 10'd1023);
        issue_snap = (token == 10'(LANES));
        table_read = (token[3:0] == 4'd15) && !((token == 10'd1023) && last_pass);
        table_word = token[9:4] + 6'd1;
      end
      WAIT: begin
        table_read = chain_empty;
      end
      FLUSH: begin
        issue_load = chain_empty;
        issue_load_last = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      seq <= '0;
      pass <= '0;
      token <= '0;
      preload <= '0;
      read_pointer <= '0;
      pass_pointer <= '0;
      corr_done <= 1'b0;
    end else begin
      // the buffer may write again once the last read has left the read address register
      corr_done <= (state == PASS) && last_pass && (token == 10'd1022);
      if (issue_read) begin
        read_pointer <= read_pointer + 11'd1;
      end
      case (state)
        IDLE: begin
          if (start_pending) begin
            state <= PRELOAD;
            seq <= pending_seq;
            pass <= '0;
            preload <= '0;
            read_pointer <= pending_base;
            pass_pointer <= pending_base + 11'(LANES);
          end
        end
        PRELOAD: begin
          preload <= preload + 5'd1;
          if (preload == 5'(LANES - 1)) begin
            state <= PASS;
            token <= '0;
          end
        end
        PASS: begin
          token <= token + 10'd1;
          if (token == 10'd1023) begin
            if (last_pass) begin
              state <= FLUSH;
            end else begin
              pass <= pass + 5'd1;
              pass_pointer <= pass_pointer + 11'(LANES);
              read_pointer <= pass_pointer + 11'(LANES);
              if (!chain_empty) begin
                state <= WAIT;
              end
            end
          end
        end
        WAIT: begin
          if (chain_empty) begin
            state <= PASS;
          end
        end
        FLUSH: begin
          if (chain_empty) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign sb_rd_en = issue_read;
  assign sb_rd_addr = read_pointer;

  // control stages, index = cycles after issue
  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_stage <= '0;
      last_pass_stage <= '0;
      first_stage <= '0;
      load_stage <= '0;
      load_last_stage <= '0;
      reload_stage <= '0;
      snap_stage <= '0;
      select_stage[1] <= '0;
      select_stage[2] <= '0;
    end else begin
      mac_stage <= {mac_stage[4:1], issue_mac};
      last_pass_stage <= {last_pass_stage[4:1], last_pass};
      first_stage <= {first_stage[4:1], issue_first};
      load_stage <= {load_stage[4:1], issue_load};
      load_last_stage <= {load_last_stage[4:1], issue_load && issue_load_last};
      reload_stage <= {reload_stage[3:1], issue_reload};
      snap_stage <= {snap_stage[3:1], issue_snap};
      select_stage[1] <= token[3:0];
      select_stage[2] <= select_stage[1];
    end
  end

  // training table, reads first
  // the host port has the chip reset alone, so table writes are served while the core domain is in reset
  always_ff @(posedge corr_clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_enable <= 1'b0;
      table_write <= 1'b0;
      table_address <= '0;
      tt_wr_ack <= 1'b0;
    end else begin
      tt_wr_ack <= !table_read && tt_wr_req && !tt_wr_ack;
      if (table_read) begin
        table_enable <= 1'b1;
        table_write <= 1'b0;
        table_address <= {seq, table_word};
      end else if (tt_wr_req && !tt_wr_ack) begin
        table_enable <= 1'b1;
        table_write <= 1'b1;
        table_address <= tt_wr_addr;
      end else begin
        table_enable <= 1'b0;
        table_write <= 1'b0;
      end
    end
  end

  // the host holds its data until the ack, so the data register follows the request
  clock_gate u_cg_table_data (
    .clk(core_clk),
    .enable(tt_wr_req),
    .scan_enable(scan_en),
    .gclk(table_data_clk)
  );

  always_ff @(posedge table_data_clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      table_wdata <= '0;
    end else begin
      table_wdata <= tt_wr_data;
    end
  end

  sram_1p_512x64 u_tt (
    .clk(corr_clk),
    .en(table_enable),
    .we(table_write),
    .addr(table_address),
    .wdata(table_wdata),
    .wmask({64{1'b1}}),
    .rdata(table_rdata)
  );

  // capture bank, then the symbol for the broadcast, recoded as two radix-4 digits {negate, two, one}
  assign digits[0] = symbol[0];
  assign digits[1] = symbol[1] && !symbol[0];
  assign digits[2] = symbol[1];
  assign digits[3] = symbol[2] ^ symbol[1];
  assign digits[4] = (symbol[3] && !symbol[2] && !symbol[1]) || (!symbol[3] && symbol[2] && symbol[1]);
  assign digits[5] = symbol[3];

  // the capture bank is clocked only in the cycle after a read
  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_capture <= 1'b0;
    end else begin
      table_capture <= table_enable && !table_write;
    end
  end

  clock_gate u_cg_table_capture (
    .clk(core_clk),
    .enable(table_capture),
    .scan_enable(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_captured <= '0;
    end else begin
      table_captured <= table_rdata;
    end
  end

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol <= '0;
    end else begin
      symbol <= table_captured[4*select_stage[2] +: 4];
    end
  end

  // window and snapshot
  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LANES; j++) begin
        window[j] <= '0;
      end
    end else if (reload_stage[4]) begin
      for (int j = 0; j < LANES; j++) begin
        window[j] <= snapshot[j];
      end
    end else if (sb_rd_valid) begin
      for (int j = 0; j < LANES - 1; j++) begin
        window[j] <= window[j+1];
      end
      window[LANES-1] <= sb_rd_data;
    end
  end

  clock_gate u_cg_snapshot (
    .clk(core_clk),
    .enable(snap_stage[4]),
    .scan_enable(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int j = 0; j < LANES; j++) begin
        snapshot[j] <= '0;
      end
    end else begin
      for (int j = 0; j < LANES; j++) begin
        snapshot[j] <= window[j];
      end
    end
  end

  // lane groups
  assign group_result[GROUPS] = '0;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic used_3;
    logic used_4;
    logic used_5;

    // groups past the last result stop in the last pass
    assign used_3 = !last_pass_stage[3] || (g < LAST_GROUPS);
    assign used_4 = !last_pass_stage[4] || (g < LAST_GROUPS);
    assign used_5 = !last_pass_stage[5] || (g < LAST_GROUPS);
    assign group_enable[g] = (mac_stage[3] && used_3) || (mac_stage[4] && used_4);
    assign group_accumulate[g] = mac_stage[5] && used_5;

    lane_group u_group (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clock_enable(group_enable[g]),
      .samples({window[4*g+3], window[4*g+2], window[4*g+1], window[4*g]}),
      .digits(digits),
      .accumulate(group_accumulate[g]),
      .first(first_stage[5]),
      .result_load(load_stage[5]),
      .result_shift(chain_shift),
      .result_in(group_result[g+1]),
      .result_out(group_result[g])
    );
  end

  // unload chain and its station
  assign chain_shift = !chain_empty && (!res_valid || res_ready);

  always_ff @(posedge corr_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_count <= '0;
      res_valid <= 1'b0;
    end else begin
      if (load_stage[5]) begin
        chain_count <= load_last_stage[5] ? 5'(LAST_RESULTS) : 5'(LANES);
      end else if (chain_shift) begin
        chain_count <= chain_count - 5'd1;
      end
      if (chain_shift) begin
        res_valid <= 1'b1;
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

  clock_gate u_cg_station (
    .clk(core_clk),
    .enable(chain_shift),
    .scan_enable(scan_en),
    .gclk(station_clk)
  );

  always_ff @(posedge station_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= '0;
      res_tap <= '0;
      res_i <= '0;
      res_q <= '0;
      res_last <= 1'b0;
    end else begin
      tap <= tap + 8'd1;
      res_tap <= tap;
      res_i <= group_result[0][23:0];
      res_q <= group_result[0][47:24];
      res_last <= (tap == 8'd255);
    end
  end

endmodule
