module interpolator (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        handover_rst_n,
  input  logic        scan_en,
  input  logic        seg_tick,
  input  logic [15:0] seg_number,
  input  logic [9:0]  out_delay,
  input  logic        ent_new,
  input  logic [2:0]  ent_slot,
  input  logic [15:0] ent_seg_number,
  input  logic [16:0] ent_w0,
  input  logic [15:0] ent_step,
  input  logic        ent_done,
  input  logic [2:0]  ent_done_slot,
  output logic        es_rd_en0,
  output logic [8:0]  es_rd_addr0,
  output logic        es_rd_en1,
  output logic [8:0]  es_rd_addr1,
  input  logic [63:0] es_rd_data0,
  input  logic [63:0] es_rd_data1,
  output logic        ob_a_en,
  output logic        ob_a_we,
  output logic [8:0]  ob_a_addr,
  output logic [31:0] ob_a_wdata,
  output logic [1:0]  half_give,
  input  logic [1:0]  half_return,
  output logic        ev_late_estimate,
  output logic        ev_output_underrun,
  output logic        ev_schedule_error
);

  typedef enum logic [2:0] {
    IDLE,
    FIND,
    SEARCH,
    WEIGHT,
    RUN,
    DRAIN
  } state_t;

  localparam logic [16:0] WEIGHT_ONE = 17'd65536;

  logic         unit_clk;
  logic         unit_enable;
  logic [7:0]   entry_clk;
  state_t       state;

  logic [15:0]  entry_segment [8];
  logic [16:0]  entry_w0 [8];
  logic [15:0]  entry_step [8];
  logic [7:0]   entry_known;
  logic [7:0]   entry_complete;
  logic [1:0]   entry_lap [8];

  logic [15:0]  out_segment;
  logic [15:0]  entry_distance [8];
  logic [7:0]   entry_far;
  logic [7:0]   reached;
  logic [7:0]   bracket;
  logic [2:0]   bracket_slot;
  logic [2:0]   latest_slot;
  logic [2:0]   next;
  logic         first_ready;
  logic         second_ready;

  logic [1:0]   held;
  logic         handover_up;
  logic         write_half;
  logic         half_free;
  logic         half_other_free;

  logic         two_ended;
  logic [2:0]   slot0;
  logic [1:0]   row1;
  logic [7:0]   count;
  logic [15:0]  distance;
  logic         distance_far;
  logic [31:0]  weight_sum;
  logic [32:0]  weight_total;
  logic [16:0]  weight;

  logic [7:1]   valid;
  logic [7:0]   tap [1:7];
  logic [63:0]  data_h0;
  logic [63:0]  data_h1;
  logic [31:0]  word0;
  logic [31:0]  word1;
  logic [15:0]  h0_i;
  logic [15:0]  h0_q;
  logic [15:0]  h1_i;
  logic [15:0]  h1_q;
  logic [16:0]  diff_i;
  logic [16:0]  diff_q;
  logic [15:0]  diff_h0_i;
  logic [15:0]  diff_h0_q;
  logic [15:0]  product_h0_i;
  logic [15:0]  product_h0_q;
  logic [25:0]  low_i;
  logic [25:0]  low_q;
  logic [24:0]  high_i;
  logic [24:0]  high_q;
  logic [34:0]  total_i;
  logic [34:0]  total_q;
  logic [15:0]  out_i;
  logic [15:0]  out_q;
  logic         pipeline_busy;

  function automatic logic [15:0] clamp16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // unit clock gate
  // open during reset, so a simulation that starts with the reset already low still clears the registers behind it
  assign unit_enable = !rst_n || !handover_rst_n || seg_tick || ent_new || ent_done || (state != IDLE) || (half_return != 2'b00) || (half_give != 2'b00) || ev_late_estimate || ev_output_underrun || ev_schedule_error;

  clock_gate u_cg (
    .clk(core_clk),
    .enable(unit_enable),
    .scan_enable(scan_en),
    .gclk(unit_clk)
  );

  // each entry's settings are clocked only when a new estimate takes its slot
  // the entry gates hang below the unit gate, whose enable covers ent_new, so their own clock pins stop with it
  for (genvar k = 0; k < 8; k++) begin : g_entry
    clock_gate u_cg_entry (
      .clk(unit_clk),
      .enable(!rst_n || (ent_new && (ent_slot == 3'(k)))),
      .scan_enable(scan_en),
      .gclk(entry_clk[k])
    );

    always_ff @(posedge entry_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        entry_segment[k] <= '0;
        entry_w0[k] <= '0;
        entry_step[k] <= '0;
      end else begin
        entry_segment[k] <= ent_seg_number;
        entry_w0[k] <= ent_w0;
        entry_step[k] <= ent_step;
      end
    end
  end

  // distance from each entry to m
  // segment numbers wrap at 65,536. no entry lies more than OUT_DELAY (at most 1,023) segments after m, but m can
  // pass an entry by any number of segments. so m - t(e) is read from the 16-bit difference d by quarters, with a
  // lap count per entry, stepped at the compare after each segment start: lap 1 once d lies in the third quarter
  // (m - t(e) from 32,768), lap 2 once d then lies in the first (from 65,536), lap 3 once d lies in the third
  // again (from 98,304). between two compares m moves forward by the segment starts skipped while a segment is
  // produced plus a lowered OUT_DELAY, and back by a raised OUT_DELAY, each far less than a quarter, so no step is
  // missed
  //   lap 0: d in the first three quarters is m - t(e), reached; in the fourth the entry lies after m
  //   lap 1: m - t(e) is d, or d + 65,536 in the first quarter
  //   lap 2: m - t(e) is d in the fourth quarter, after a step back, and d + 65,536 below it
  //   lap 3: m - t(e) is 98,304 or more, less a step back
  // far marks m - t(e) of 65,536 or more, whose weight is W0 with a STEP of 0 and 65,536 with any other
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      entry_distance[k] = out_segment - entry_segment[k];
      reached[k] = entry_known[k] && ((entry_lap[k] != 2'd0) || (entry_distance[k][15:14] != 2'b11));
      case (entry_lap[k])
        2'd0: entry_far[k] = 1'b0;
        2'd1: entry_far[k] = entry_distance[k][15:14] == 2'b00;
        2'd2: entry_far[k] = entry_distance[k][15:14] != 2'b11;
        default: entry_far[k] = 1'b1;
      endcase
    end
  end

  // the lap counts step in the compare cycle after each segment start, and a new estimate starts its slot at lap 0
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        entry_lap[k] <= 2'd0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (ent_new && (ent_slot == 3'(k))) begin
          entry_lap[k] <= 2'd0;
        end else if (state == FIND) begin
          case (entry_lap[k])
            2'd0: if (entry_distance[k][15:14] == 2'b10) entry_lap[k] <= 2'd1;
            2'd1: if (entry_distance[k][15:14] == 2'b00) entry_lap[k] <= 2'd2;
            2'd2: if (entry_distance[k][15:14] == 2'b10) entry_lap[k] <= 2'd3;
            default: ;
          endcase
        end
      end
    end
  end

  // bracket search
  // the slots run from the oldest estimate, in the slot after the latest, to the latest, and the entries that m
  // has reached are a run from the oldest on. the bracket is the last entry of that run
  always_comb begin
    bracket_slot = '0;
    for (int k = 0; k < 8; k++) begin
      bracket_slot = bracket_slot | (bracket[k] ? 3'(k) : 3'd0);
    end
  end

  assign next = bracket_slot + 3'd1;
  assign first_ready = (bracket & entry_complete) != '0;
  assign second_ready = !bracket[latest_slot] && ((bracket & {entry_complete[0], entry_complete[7:1]}) != '0);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      bracket <= '0;
    end else if (state == FIND) begin
      for (int k = 0; k < 8; k++) begin
        bracket[k] <= reached[k] && ((k == int'(latest_slot)) || !reached[(k + 1) % 8]);
      end
    end
  end

  // entry table
  // an entry stays until the sequence eight later takes its slot, and the output still needs its estimate
  // while m has not reached the entry after it
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_known <= '0;
      entry_complete <= '0;
      ev_schedule_error <= 1'b0;
    end else begin
      ev_schedule_error <= ent_new && entry_known[ent_slot] && !reached[ent_slot + 3'd1];
      if (ent_done) begin
        entry_complete[ent_done_slot] <= 1'b1;
      end
      if (ent_new) begin
        entry_known[ent_slot] <= 1'b1;
        entry_complete[ent_slot] <= 1'b0;
      end
    end
  end

  // output buffer halves
  assign half_free = !held[out_segment[0]];
  assign half_other_free = !held[!out_segment[0]];

  always_ff @(posedge unit_clk or negedge handover_rst_n) begin
    if (!handover_rst_n) begin
      handover_up <= 1'b0;
      held <= 2'b00;
      half_give <= 2'b00;
    end else begin
      handover_up <= 1'b1;
      half_give <= 2'b00;
      if ((state == DRAIN) && !pipeline_busy && handover_up) begin
        half_give[write_half] <= 1'b1;
        held[write_half] <= 1'b1;
      end
      if (half_return[0]) begin
        held[0] <= 1'b0;
      end
      if (half_return[1]) begin
        held[1] <= 1'b0;
      end
    end
  end

  // segment sequencer
  assign distance = entry_distance[slot0];
  assign weight_total = {16'd0, entry_w0[slot0]} + {1'b0, weight_sum};

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      out_segment <= '0;
      latest_slot <= '0;
      write_half <= 1'b0;
      two_ended <= 1'b0;
      slot0 <= '0;
      distance_far <= 1'b0;
      row1 <= '0;
      count <= '0;
      weight_sum <= '0;
      weight <= '0;
      ev_late_estimate <= 1'b0;
      ev_output_underrun <= 1'b0;
    end else begin
      ev_late_estimate <= 1'b0;
      ev_output_underrun <= 1'b0;
      case (state)
        // a segment tick that arrives while a segment is still produced is ignored
        IDLE: begin
          if (seg_tick) begin
            // ent_slot is taken with m, so a detection during FIND leaves the search on the ring as it was
            out_segment <= seg_number - {6'd0, out_delay};
            latest_slot <= ent_slot;
            state <= FIND;
          end
        end
        FIND: begin
          state <= SEARCH;
        end
        SEARCH: begin
          if (bracket == '0) begin
            // m lies before every estimate in the ring, before t(0) while it still holds estimate 0
            state <= IDLE;
          end else if (!first_ready) begin
            // the bracket's first estimate is missing too, so the segment is not produced
            ev_late_estimate <= 1'b1;
            state <= IDLE;
          end else if (!(half_free || half_other_free)) begin
            // the segment is written even while the hand-over is in reset, and DRAIN drops it only if
            // the reset is still on when the segment is finished
            ev_output_underrun <= 1'b1;
            state <= IDLE;
          end else begin
            // half m mod 2, or the other one while only that one is back from the tx port
            write_half <= half_free ? out_segment[0] : !out_segment[0];
            two_ended <= second_ready;
            ev_late_estimate <= !second_ready;
            slot0 <= bracket_slot;
            distance_far <= entry_far[bracket_slot];
            row1 <= next[2:1];
            count <= '0;
            weight_sum <= '0;
            state <= WEIGHT;
          end
        end
        WEIGHT: begin
          // shift and add, most significant distance bit first
          count <= count + 8'd1;
          if (count == 8'd16) begin
            // m - t(e) of 65,536 or more reaches 1.0 with any STEP but 0
            weight <= ((distance_far && (entry_step[slot0] != 16'd0)) || (weight_total > {16'd0, WEIGHT_ONE})) ? WEIGHT_ONE : weight_total[16:0];
            count <= '0;
            state <= RUN;
          end else begin
            weight_sum <= {weight_sum[30:0], 1'b0} + (distance[4'd15 - count[3:0]] ? {16'd0, entry_step[slot0]} : 32'd0);
          end
        end
        RUN: begin
          count <= count + 8'd1;
          if (count == 8'd255) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!pipeline_busy) begin
            if (!handover_up) begin
              ev_output_underrun <= 1'b1;
            end
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // station 1: read address registers
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      es_rd_en0 <= 1'b0;
      es_rd_en1 <= 1'b0;
      es_rd_addr0 <= '0;
      es_rd_addr1 <= '0;
    end else begin
      es_rd_en0 <= (state == RUN) && (!slot0[0] || two_ended);
      es_rd_en1 <= (state == RUN) && (slot0[0] || two_ended);
      if (state == RUN) begin
        es_rd_addr0 <= slot0[0] ? {row1, count[7:1]} : {slot0[2:1], count[7:1]};
        es_rd_addr1 <= slot0[0] ? {slot0[2:1], count[7:1]} : {row1, count[7:1]};
      end
    end
  end

  // tap tags beside the data, stations 1 to 7
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int k = 1; k <= 7; k++) begin
        tap[k] <= '0;
      end
    end else begin
      valid <= {valid[6:1], state == RUN};
      tap[1] <= count;
      for (int k = 2; k <= 7; k++) begin
        tap[k] <= tap[k-1];
      end
    end
  end

  // stations 4 to 7
  assign word0 = tap[3][0] ? data_h0[63:32] : data_h0[31:0];
  assign word1 = tap[3][0] ? data_h1[63:32] : data_h1[31:0];
  assign data_h0 = slot0[0] ? es_rd_data1 : es_rd_data0;
  assign data_h1 = slot0[0] ? es_rd_data0 : es_rd_data1;

  assign total_i = {{3{product_h0_i[15]}}, product_h0_i, 16'd0} + {{9{low_i[25]}}, low_i} + {high_i[24], high_i, 9'd0} + 35'd32768;
  assign total_q = {{3{product_h0_q[15]}}, product_h0_q, 16'd0} + {{9{low_q[25]}}, low_q} + {high_q[24], high_q, 9'd0} + 35'd32768;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      h0_i <= '0;
      h0_q <= '0;
      h1_i <= '0;
      h1_q <= '0;
      diff_i <= '0;
      diff_q <= '0;
      diff_h0_i <= '0;
      diff_h0_q <= '0;
      low_i <= '0;
      low_q <= '0;
      high_i <= '0;
      high_q <= '0;
      product_h0_i <= '0;
      product_h0_q <= '0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      // tap select
      h0_i <= word0[15:0];
      h0_q <= word0[31:16];
      h1_i <= word1[15:0];
      h1_q <= word1[31:16];

      // difference
      diff_i <= two_ended ? {h1_i[15], h1_i} - {h0_i[15], h0_i} : 17'd0;
      diff_q <= two_ended ? {h1_q[15], h1_q} - {h0_q[15], h0_q} : 17'd0;
      diff_h0_i <= h0_i;
      diff_h0_q <= h0_q;

      // product, split at weight bit 9
      low_i <= $signed(diff_i) * $signed({1'b0, weight[8:0]});
      low_q <= $signed(diff_q) * $signed({1'b0, weight[8:0]});
      high_i <= $signed(diff_i) * $signed({1'b0, weight[16:9]});
      high_q <= $signed(diff_q) * $signed({1'b0, weight[16:9]});
      product_h0_i <= diff_h0_i;
      product_h0_q <= diff_h0_q;

      // sum
      out_i <= clamp16(19'($signed(total_i) >>> 16));
      out_q <= clamp16(19'($signed(total_q) >>> 16));
    end
  end

  // station 8: output buffer write register
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ob_a_en <= 1'b0;
      ob_a_we <= 1'b0;
      ob_a_addr <= '0;
      ob_a_wdata <= '0;
    end else begin
      ob_a_en <= valid[7];
      ob_a_we <= valid[7];
      ob_a_addr <= {write_half, tap[7]};
      ob_a_wdata <= {out_q, out_i};
    end
  end

  assign pipeline_busy = (valid != '0) || ob_a_en;

endmodule
