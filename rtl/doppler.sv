module doppler (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             seq_valid,
  input  logic [2:0]       seq_index,
  input  logic [15:0]      seq_seg_number,
  input  logic             seq_dropped,
  input  logic [6*16-1:0]  act_ratio,
  input  logic [6*16-1:0]  act_recip,
  input  logic [6*17-1:0]  act_w0,
  input  logic [6*16-1:0]  act_step,
  input  logic [7:0]       filter_alpha,
  input  logic [2:0]       filter_gain_shift,
  input  logic             res_valid,
  input  logic [7:0]       res_tap,
  input  logic [23:0]      res_i,
  input  logic [23:0]      res_q,
  input  logic             res_last,
  output logic             res_ready,
  output logic             es_wr_req,
  output logic             es_wr_bank,
  output logic [8:0]       es_wr_addr,
  output logic [63:0]      es_wr_data,
  output logic [63:0]      es_wr_mask,
  input  logic             es_wr_grant,
  output logic             ent_new,
  output logic [2:0]       ent_slot,
  output logic [15:0]      ent_seg_number,
  output logic [16:0]      ent_w0,
  output logic [15:0]      ent_step,
  output logic             ent_done,
  output logic [2:0]       ent_done_slot,
  output logic             ev_estimate_done,
  output logic             ev_group_done,
  output logic             queue_overflow,
  output logic             st_primed
);

  // tap slot schedule, 39 cycles a tap, counted from the intake of the next tap
  localparam logic [5:0] TAKE          = 6'd0;
  localparam logic [5:0] ROTATE_START  = 6'd2;
  localparam logic [5:0] ISSUE_QQ      = 6'd4;
  localparam logic [5:0] ISSUE_QI      = 6'd5;
  localparam logic [5:0] ISSUE_IQ      = 6'd6;
  localparam logic [5:0] ISSUE_PREDICT = 6'd7;
  localparam logic [5:0] Z_I_PARTIAL   = 6'd5;
  localparam logic [5:0] Z_I_DONE      = 6'd6;
  localparam logic [5:0] Z_Q_PARTIAL   = 6'd7;
  localparam logic [5:0] Z_Q_DONE      = 6'd8;
  localparam logic [5:0] PREDICT_DONE  = 6'd9;
  localparam logic [5:0] ROTATE_LAST   = 6'd18;
  localparam logic [5:0] VECTOR_START  = 6'd19;
  localparam logic [5:0] SCALE_DONE    = 6'd21;
  localparam logic [5:0] TAP_WRITE     = 6'd24;
  localparam logic [5:0] ERROR_ISSUE   = 6'd36;
  localparam logic [5:0] PHASE_UPDATE  = 6'd38;

  localparam logic [15:0] GAIN_INVERSE = 16'd19898;
  localparam logic [15:0] GAP_RATIO = 16'd2048;

  logic               unit_clk;
  logic               unit_enable;
  logic               entry_clk;
  logic [7:0]         queue_clk;
  logic               job_clk;
  logic               vector_clk;
  logic               scale_clk;
  logic               write_clk;
  logic               tap_write;

  logic [2:0]         detect_slot;
  logic [15:0]        last_ratio;
  logic [15:0]        last_recip;
  logic [15:0]        selected_ratio;
  logic [15:0]        selected_recip;
  logic [16:0]        selected_w0;
  logic [15:0]        selected_step;
  logic               queue_dropped [8];
  logic               queue_group_last [8];
  logic [2:0]         queue_slot [8];
  logic [15:0]        queue_ratio [8];
  logic [15:0]        queue_recip [8];
  logic [2:0]         queue_head;
  logic [2:0]         queue_tail;
  logic [3:0]         queue_count;
  logic               queue_push;

  logic               primed;
  logic               job_active;
  logic               job_start;
  logic               job_done;
  logic               job_dropped;
  logic               job_unprimed;
  logic               job_group_last;
  logic [2:0]         job_slot;
  logic [15:0]        job_ratio;
  logic [15:0]        job_recip;
  logic [7:0]         job_alpha;
  logic [2:0]         job_shift;
  logic [7:0]         intake_tap;
  logic               intake_done;

  logic [5:0]         step;
  logic               take;
  logic               hold;
  logic               stall;
  logic               advance;
  logic               rotating;

  logic               next_valid;
  logic               next_last;
  logic [7:0]         next_tap;
  logic [15:0]        next_r_i;
  logic [15:0]        next_r_q;
  logic signed [24:0] rounded_i;
  logic signed [24:0] rounded_q;
  logic [17:0]        next_z_i;
  logic [17:0]        next_z_q;
  logic [15:0]        next_pred;
  logic [63:0]        state_rdata;
  logic [47:0]        state_captured;
  logic [15:0]        state_h_i;
  logic [15:0]        state_h_q;
  logic [15:0]        state_phi;

  logic               current_valid;
  logic               current_last;
  logic [7:0]         current_tap;
  logic [15:0]        current_r_i;
  logic [15:0]        current_r_q;
  logic [15:0]        current_h_i;
  logic [15:0]        current_h_q;
  logic [15:0]        current_phi;
  logic [15:0]        current_pred;
  logic [15:0]        current_phi_new;

  logic               post_valid;
  logic               post_last;
  logic [7:0]         post_tap;
  logic [15:0]        post_r_i;
  logic [15:0]        post_r_q;
  logic [15:0]        post_phi;
  logic [15:0]        post_hr_i;
  logic [15:0]        post_hr_q;
  logic [16:0]        post_diff_i;
  logic [16:0]        post_diff_q;
  logic [15:0]        hr_i;
  logic [15:0]        hr_q;
  logic [15:0]        blend_i;
  logic [15:0]        blend_q;
  logic [15:0]        final_i;
  logic [15:0]        final_q;
  logic               es_last;

  logic [16:0]        shared_a;
  logic [16:0]        shared_b;
  logic [33:0]        shared_product;
  logic [33:0]        z_partial;
  logic [15:0]        correction;
  logic [37:0]        scale_product_i;
  logic [37:0]        scale_product_q;
  logic [25:0]        blend_product_i;
  logic [25:0]        blend_product_q;

  logic               cordic_start;
  logic [21:0]        cordic_x_in;
  logic [21:0]        cordic_y_in;
  logic [21:0]        cordic_x;
  logic [21:0]        cordic_y;
  logic [15:0]        cordic_angle;
  logic [15:0]        error_angle;
  logic               reacquire;
  logic [15:0]        rotation;

  logic               state_en;
  logic               state_we;
  logic [7:0]         state_addr;
  logic [63:0]        state_wdata;

  function automatic logic [15:0] clamp16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'h7fff;
    end else if (value < -40'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [17:0] clamp18(input logic signed [39:0] value);
    if (value > 40'sd131071) begin
      return 18'h1ffff;
    end else if (value < -40'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // unit clock gate
  // open during reset, so a simulation that starts with the reset already low still clears the registers behind it
  assign unit_enable = !rst_n || seq_valid || job_start || (step != TAKE) || current_valid || es_wr_req || (job_active && (job_dropped || res_valid)) || ent_new || ent_done || ev_estimate_done || ev_group_done;

  clock_gate u_cg (
    .clk(core_clk),
    .enable(unit_enable),
    .scan_enable(scan_en),
    .gclk(unit_clk)
  );

  // registers loaded once a sequence, job or tap, each behind a gate that opens only when they load
  // these gates hang below the unit gate, whose enable covers every load, so their own clock pins stop with it
  clock_gate u_cg_entry (
    .clk(unit_clk),
    .enable(!rst_n || seq_valid),
    .scan_enable(scan_en),
    .gclk(entry_clk)
  );

  for (genvar k = 0; k < 8; k++) begin : g_queue
    clock_gate u_cg_queue (
      .clk(unit_clk),
      .enable(!rst_n || (queue_push && (queue_tail == 3'(k)))),
      .scan_enable(scan_en),
      .gclk(queue_clk[k])
    );
  end

  clock_gate u_cg_job (
    .clk(unit_clk),
    .enable(!rst_n || job_start),
    .scan_enable(scan_en),
    .gclk(job_clk)
  );

  // advance is true at both steps, since a stall holds only ROTATE_LAST
  clock_gate u_cg_vector (
    .clk(unit_clk),
    .enable(!rst_n || (step == VECTOR_START)),
    .scan_enable(scan_en),
    .gclk(vector_clk)
  );

  clock_gate u_cg_scale (
    .clk(unit_clk),
    .enable(!rst_n || (step == SCALE_DONE)),
    .scan_enable(scan_en),
    .gclk(scale_clk)
  );

  assign tap_write = (step == TAP_WRITE) && post_valid;

  clock_gate u_cg_write (
    .clk(unit_clk),
    .enable(!rst_n || tap_write),
    .scan_enable(scan_en),
    .gclk(write_clk)
  );

  // bracket settings of the detected sequence
  always_comb begin
    selected_ratio = '0;
    selected_recip = '0;
    selected_w0 = '0;
    selected_step = '0;
    for (int k = 0; k < 6; k++) begin
      if (seq_index == 3'(k)) begin
        selected_ratio = act_ratio[16*k +: 16];
        selected_recip = act_recip[16*k +: 16];
        selected_w0 = act_w0[17*k +: 17];
        selected_step = act_step[16*k +: 16];
      end
    end
  end

  // entry to the interpolator
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_new <= 1'b0;
    end else begin
      ent_new <= seq_valid;
    end
  end

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      ent_slot <= '0;
      ent_seg_number <= '0;
      ent_w0 <= '0;
      ent_step <= '0;
      detect_slot <= '0;
      last_ratio <= '0;
      last_recip <= '0;
    end else begin
      ent_slot <= detect_slot;
      ent_seg_number <= seq_seg_number;
      ent_w0 <= selected_w0;
      ent_step <= selected_step;
      detect_slot <= detect_slot + 3'd1;
      last_ratio <= selected_ratio;
      last_recip <= selected_recip;
    end
  end

  // descriptor queue
  // an estimate is filtered with the ratio and reciprocal of the bracket that ends at it, so each descriptor takes those of the sequence before
  // a sequence that finds eight descriptors waiting is lost, and raises queue overflow
  assign queue_push = seq_valid && (queue_count != 4'd8);
  assign queue_overflow = seq_valid && !queue_push;

  for (genvar k = 0; k < 8; k++) begin : g_descriptor
    always_ff @(posedge queue_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        queue_dropped[k] <= 1'b0;
        queue_group_last[k] <= 1'b0;
        queue_slot[k] <= '0;
        queue_ratio[k] <= '0;
        queue_recip[k] <= '0;
      end else begin
        queue_dropped[k] <= seq_dropped;
        queue_group_last[k] <= (seq_index == 3'd5);
        queue_slot[k] <= detect_slot;
        queue_ratio[k] <= last_ratio;
        queue_recip[k] <= last_recip;
      end
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (job_start) begin
        queue_head <= queue_head + 3'd1;
      end
      if (queue_push && !job_start) begin
        queue_count <= queue_count + 4'd1;
      end else if (job_start && !queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
    end
  end

  // estimate job
  assign job_start = !job_active && (queue_count != 4'd0);
  assign job_done = es_wr_req && es_wr_grant && es_last;

  always_ff @(posedge job_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_dropped <= 1'b0;
      job_unprimed <= 1'b0;
      job_group_last <= 1'b0;
      job_slot <= '0;
      job_ratio <= '0;
      job_recip <= '0;
      job_alpha <= '0;
      job_shift <= '0;
    end else begin
      job_dropped <= queue_dropped[queue_head];
      job_unprimed <= !primed;
      job_group_last <= queue_group_last[queue_head];
      job_slot <= queue_slot[queue_head];
      job_ratio <= queue_ratio[queue_head];
      job_recip <= queue_recip[queue_head];
      job_alpha <= filter_alpha;
      job_shift <= filter_gain_shift;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      job_active <= 1'b0;
      primed <= 1'b0;
      ent_done <= 1'b0;
      ent_done_slot <= '0;
      ev_estimate_done <= 1'b0;
      ev_group_done <= 1'b0;
    end else begin
      ent_done <= job_done;
      ev_estimate_done <= job_done;
      ev_group_done <= job_done && job_group_last;
      if (job_start) begin
        job_active <= 1'b1;
      end else if (job_done) begin
        job_active <= 1'b0;
        primed <= primed || !job_dropped;
        ent_done_slot <= job_slot;
      end
    end
  end

  assign st_primed = primed;

  // slot counter
  assign take = (step == TAKE) && job_active && !intake_done && (job_dropped || res_valid);
  assign res_ready = (step == TAKE) && job_active && !intake_done && !job_dropped;
  assign hold = (step == TAKE) && !current_valid && !take;
  assign stall = (step == ROTATE_LAST) && es_wr_req;
  assign advance = !stall;
  assign rotating = (step >= ROTATE_START) && (step <= ROTATE_LAST);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= TAKE;
    end else if (advance && !hold) begin
      step <= (step == PHASE_UPDATE) ? TAKE : step + 6'd1;
    end
  end

  // tap intake
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      intake_tap <= '0;
      intake_done <= 1'b0;
    end else if (job_start) begin
      intake_tap <= '0;
      intake_done <= 1'b0;
    end else if (take) begin
      intake_tap <= intake_tap + 8'd1;
      intake_done <= job_dropped ? (intake_tap == 8'd255) : res_last;
    end
  end

  // tap state memory
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_en <= 1'b0;
      state_we <= 1'b0;
      state_addr <= '0;
    end else if (advance) begin
      state_en <= 1'b0;
      state_we <= 1'b0;
      if (take) begin
        state_en <= !job_unprimed;
        state_addr <= job_dropped ? intake_tap : res_tap;
      end else if ((step == TAP_WRITE) && post_valid) begin
        state_en <= 1'b1;
        state_we <= 1'b1;
        state_addr <= post_tap;
      end
    end
  end

  sram_1p_256x64 u_ts (
    .clk(unit_clk),
    .en(state_en),
    .we(state_we),
    .addr(state_addr),
    .wdata(state_wdata),
    .wmask({64{1'b1}}),
    .rdata(state_rdata)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_captured <= '0;
    end else begin
      state_captured <= state_rdata[47:0];
    end
  end

  // the unprimed tracker never reads its tap state, which holds no estimate yet
  assign state_h_i = job_unprimed ? 16'd0 : state_captured[15:0];
  assign state_h_q = job_unprimed ? 16'd0 : state_captured[31:16];
  assign state_phi = job_unprimed ? 16'd0 : state_captured[47:32];

  // shared multiplier
  assign error_angle = cordic_angle - current_pred;

  always_comb begin
    case (step)
      ERROR_ISSUE: begin
        shared_a = {error_angle[15], error_angle};
        shared_b = {1'b0, job_recip};
      end
      TAKE: begin
        shared_a = {current_phi_new[15], current_phi_new};
        shared_b = {1'b0, job_ratio};
      end
      ISSUE_QQ: begin
        shared_a = {next_r_q[15], next_r_q};
        shared_b = {state_h_q[15], state_h_q};
      end
      ISSUE_QI: begin
        shared_a = {next_r_q[15], next_r_q};
        shared_b = {state_h_i[15], state_h_i};
      end
      ISSUE_IQ: begin
        shared_a = {next_r_i[15], next_r_i};
        shared_b = {state_h_q[15], state_h_q};
      end
      ISSUE_PREDICT: begin
        shared_a = {state_phi[15], state_phi};
        shared_b = {1'b0, job_ratio};
      end
      default: begin
        shared_a = {next_r_i[15], next_r_i};
        shared_b = {state_h_i[15], state_h_i};
      end
    endcase
  end

  multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(17),
    .LOW_WIDTH(9)
  ) u_shared (
    .clk(unit_clk),
    .rst_n(rst_n),
    .advance(advance),
    .a(shared_a),
    .b(shared_b),
    .product(shared_product)
  );

  // next tap: raw tap, state and phase prediction
  assign rounded_i = $signed({res_i[23], res_i}) + 25'sd128;
  assign rounded_q = $signed({res_q[23], res_q}) + 25'sd128;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_last <= 1'b0;
      next_tap <= '0;
      next_r_i <= '0;
      next_r_q <= '0;
      next_z_i <= '0;
      next_z_q <= '0;
      next_pred <= '0;
      z_partial <= '0;
    end else if (advance) begin
      if (take) begin
        next_valid <= 1'b1;
        next_last <= job_dropped ? (intake_tap == 8'd255) : res_last;
        next_tap <= job_dropped ? intake_tap : res_tap;
        next_r_i <= clamp16(40'(rounded_i >>> 8));
        next_r_q <= clamp16(40'(rounded_q >>> 8));
      end else if (step == VECTOR_START) begin
        next_valid <= 1'b0;
      end
      case (step)
        Z_I_PARTIAL: z_partial <= shared_product;
        Z_I_DONE: next_z_i <= clamp18(40'($signed(z_partial + shared_product) >>> 14));
        Z_Q_PARTIAL: z_partial <= shared_product;
        Z_Q_DONE: next_z_q <= clamp18(40'($signed(z_partial - shared_product) >>> 14));
        PREDICT_DONE: next_pred <= shared_product[25:10];
        default: ;
      endcase
    end
  end

  // tap in the cordic
  assign correction = 16'($signed(shared_product) >>> (6'd15 + 6'(job_shift)));

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_last <= 1'b0;
      current_tap <= '0;
      current_r_i <= '0;
      current_r_q <= '0;
      current_h_i <= '0;
      current_h_q <= '0;
      current_phi <= '0;
      current_pred <= '0;
    end else begin
      current_valid <= next_valid;
      current_last <= next_last;
      current_tap <= next_tap;
      current_r_i <= next_r_i;
      current_r_q <= next_r_q;
      current_h_i <= state_h_i;
      current_h_q <= state_h_q;
      current_phi <= state_phi;
      current_pred <= next_pred;
    end
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_phi_new <= '0;
    end else if (advance) begin
      if (step == PHASE_UPDATE) begin
        if (job_unprimed) begin
          current_phi_new <= '0;
        end else if (job_dropped) begin
          current_phi_new <= current_phi;
        end else begin
          current_phi_new <= current_phi + correction;
        end
      end
    end
  end

  // rotation of the smoothed tap
  // after a gap the tap is rotated by its measured angle, which the cordic still holds from the vectoring at ROTATE_START
  assign reacquire = !job_dropped && (job_ratio >= GAP_RATIO);
  assign rotation = reacquire ? cordic_angle : shared_product[25:10];

  assign cordic_start = (step == VECTOR_START) || (step == ROTATE_START);
  assign cordic_x_in = rotating ? {{6{current_h_i[15]}}, current_h_i} : {{4{next_z_i[17]}}, next_z_i};
  assign cordic_y_in = rotating ? {{6{current_h_q[15]}}, current_h_q} : {{4{next_z_q[17]}}, next_z_q};

  cordic u_cordic (
    .clk(unit_clk),
    .rst_n(rst_n),
    .advance(advance),
    .start(cordic_start),
    .rotate(rotating),
    .x_in(cordic_x_in),
    .y_in(cordic_y_in),
    .z_in(rotation),
    .x_out(cordic_x),
    .y_out(cordic_y),
    .angle(cordic_angle)
  );

  // gain correction and blend
  multiplier #(
    .A_WIDTH(22),
    .B_WIDTH(16),
    .LOW_WIDTH(8)
  ) u_scale_i (
    .clk(unit_clk),
    .rst_n(rst_n),
    .advance(advance),
    .a(cordic_x),
    .b(GAIN_INVERSE),
    .product(scale_product_i)
  );

  multiplier #(
    .A_WIDTH(22),
    .B_WIDTH(16),
    .LOW_WIDTH(8)
  ) u_scale_q (
    .clk(unit_clk),
    .rst_n(rst_n),
    .advance(advance),
    .a(cordic_y),
    .b(GAIN_INVERSE),
    .product(scale_product_q)
  );

  assign hr_i = clamp16(40'($signed(scale_product_i) >>> 15));
  assign hr_q = clamp16(40'($signed(scale_product_q) >>> 15));

  multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(9),
    .LOW_WIDTH(5)
  ) u_blend_i (
    .clk(unit_clk),
    .rst_n(rst_n),
    .advance(advance),
    .a(post_diff_i),
    .b({1'b0, job_alpha}),
    .product(blend_product_i)
  );

  multiplier #(
    .A_WIDTH(17),
    .B_WIDTH(9),
    .LOW_WIDTH(5)
  ) u_blend_q (
    .clk(unit_clk),
    .rst_n(rst_n),
    .advance(advance),
    .a(post_diff_q),
    .b({1'b0, job_alpha}),
    .product(blend_product_q)
  );

  assign blend_i = clamp16(40'($signed(post_hr_i)) + 40'($signed(blend_product_i) >>> 8));
  assign blend_q = clamp16(40'($signed(post_hr_q)) + 40'($signed(blend_product_q) >>> 8));

  always_comb begin
    if (job_unprimed) begin
      final_i = job_dropped ? 16'd0 : post_r_i;
      final_q = job_dropped ? 16'd0 : post_r_q;
    end else if (job_dropped) begin
      final_i = post_hr_i;
      final_q = post_hr_q;
    end else begin
      final_i = blend_i;
      final_q = blend_q;
    end
  end

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
      post_last <= 1'b0;
      post_tap <= '0;
      post_r_i <= '0;
      post_r_q <= '0;
      post_phi <= '0;
    end else begin
      post_valid <= current_valid;
      post_last <= current_last;
      post_tap <= current_tap;
      post_r_i <= current_r_i;
      post_r_q <= current_r_q;
      post_phi <= current_phi_new;
    end
  end

  always_ff @(posedge scale_clk or negedge rst_n) begin
    if (!rst_n) begin
      post_hr_i <= '0;
      post_hr_q <= '0;
      post_diff_i <= '0;
      post_diff_q <= '0;
    end else begin
      post_hr_i <= hr_i;
      post_hr_q <= hr_q;
      post_diff_i <= {post_r_i[15], post_r_i} - {hr_i[15], hr_i};
      post_diff_q <= {post_r_q[15], post_r_q} - {hr_q[15], hr_q};
    end
  end

  // estimate store write, one tap under its mask
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      es_wr_req <= 1'b0;
    end else begin
      if (tap_write) begin
        es_wr_req <= 1'b1;
      end else if (es_wr_grant) begin
        es_wr_req <= 1'b0;
      end
    end
  end

  // tap state and estimate store write data
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_wdata <= '0;
      es_wr_bank <= 1'b0;
      es_wr_addr <= '0;
      es_wr_data <= '0;
      es_wr_mask <= '0;
      es_last <= 1'b0;
    end else begin
      state_wdata <= {16'd0, post_phi, final_q, final_i};
      es_wr_bank <= job_slot[0];
      es_wr_addr <= {job_slot[2:1], post_tap[7:1]};
      es_wr_data <= {final_q, final_i, final_q, final_i};
      es_wr_mask <= post_tap[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
      es_last <= post_last;
    end
  end

endmodule
