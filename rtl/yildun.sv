module yildun #(
  parameter int LANES = 12
) (
  input  logic        rx_clk,
  input  logic [9:0]  rx_data,
  input  logic        rx_seg_sync,
  input  logic        rx_field_sync,
  input  logic        rx_group_start,
  input  logic        tx_clk,
  output logic [11:0] tx_data,
  output logic        tx_valid,
  output logic        tx_seg_start,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq,
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode
);

  logic        rx_clk_in;
  logic [9:0]  rx_data_in;
  logic        rx_seg_sync_in;
  logic        rx_field_sync_in;
  logic        rx_group_start_in;
  logic        tx_clk_in;
  logic [11:0] tx_data_out;
  logic        tx_valid_out;
  logic        tx_seg_start_out;
  logic        spi_sck_in;
  logic        spi_cs_n_in;
  logic        spi_mosi_in;
  logic        spi_miso_out;
  logic        irq_out;
  logic        core_clk_in;
  logic        rst_n_in;
  logic        scan_en_in;
  logic        test_mode_in;

  logic        rx_clock;
  logic        tx_clock;
  logic        spi_clock;

  logic        rx_reset;
  logic        core_reset;
  logic        tx_reset;
  logic        core_side_rst_n;
  logic        rx_side_rst_n;
  logic        tx_side_rst_n;
  logic        reg_rst_n;
  logic        core_rst_n;
  logic        fifo_rst_n;
  logic        rx_rst_n;
  logic        handover_rst_n;
  logic        tx_rst_n;
  logic        tx_out_rst_n;

  (* keep *)
  logic [3:0]  scan_in;
  (* keep *)
  logic [3:0]  scan_out;
  logic [11:0] tx_port_data;
  logic        spi_miso_data;

  logic        spi_wr_valid;
  logic [6:0]  spi_wr_addr;
  logic [31:0] spi_wr_data;
  logic [6:0]  spi_rd_addr;
  logic [31:0] spi_rd_data;

  logic        ctrl_enable;
  logic [9:0]  out_delay;
  logic [7:0]  filter_alpha;
  logic [2:0]  filter_gain_shift;
  logic [47:0] act_seq_segment;
  logic [59:0] act_seq_symbol;
  logic [101:0] act_w0;
  logic [95:0] act_step;
  logic [95:0] act_ratio;
  logic [95:0] act_recip;
  logic        tt_wr_req;
  logic [8:0]  tt_wr_addr;
  logic [63:0] tt_wr_data;
  logic        tt_wr_ack;
  logic        ev_estimate_done;
  logic        ev_group_done;
  logic        ev_fifo_overflow;
  logic        ev_schedule_error;
  logic        ev_late_estimate;
  logic        ev_output_underrun;
  logic        ev_queue_overflow;
  logic        st_primed;

  logic        fifo_valid;
  logic [22:0] fifo_data;
  logic        fifo_read;

  logic        group_start_pulse;
  logic        field_sync_pulse;
  logic        seg_tick;
  logic [15:0] seg_number;
  logic        seq_valid;
  logic [2:0]  seq_index;
  logic [15:0] seq_seg_number;
  logic        seq_dropped;
  logic        framer_schedule_error;
  logic        sb_we;
  logic [10:0] sb_waddr;
  logic [19:0] sb_wdata;
  logic        corr_start;
  logic [10:0] corr_base;
  logic [2:0]  corr_seq;
  logic        corr_done;
  logic        buffer_hold;

  logic        sb_rd_en;
  logic [10:0] sb_rd_addr;
  logic [19:0] sb_rd_data;
  logic        sb_rd_valid;

  logic        res_valid;
  logic [7:0]  res_tap;
  logic [23:0] res_i;
  logic [23:0] res_q;
  logic        res_last;
  logic        res_ready;

  logic        es_wr_req;
  logic        es_wr_bank;
  logic [8:0]  es_wr_addr;
  logic [63:0] es_wr_data;
  logic [63:0] es_wr_mask;
  logic        es_wr_grant;
  logic        ent_new;
  logic [2:0]  ent_slot;
  logic [15:0] ent_seg_number;
  logic [16:0] ent_w0;
  logic [15:0] ent_step;
  logic        ent_done;
  logic [2:0]  ent_done_slot;

  logic        es_rd_en0;
  logic [8:0]  es_rd_addr0;
  logic        es_rd_en1;
  logic [8:0]  es_rd_addr1;
  logic [63:0] es_rd_data0;
  logic [63:0] es_rd_data1;
  logic        ob_a_en;
  logic        ob_a_we;
  logic [8:0]  ob_a_addr;
  logic [31:0] ob_a_wdata;
  logic        ob_b_en;
  logic [8:0]  ob_b_addr;
  logic [31:0] ob_b_rdata;
  logic [1:0]  half_give;
  logic [1:0]  half_return;
  logic        interpolator_schedule_error;

  // west pads
  pad_in u_pad_rx_clk (
    .pad(rx_clk),
    .p2c(rx_clk_in)
  );

  pad_in u_pad_rx_data_0 (
    .pad(rx_data[0]),
    .p2c(rx_data_in[0])
  );

  pad_in u_pad_rx_data_1 (
    .pad(rx_data[1]),
    .p2c(rx_data_in[1])
  );

  pad_in u_pad_rx_data_2 (
    .pad(rx_data[2]),
    .p2c(rx_data_in[2])
  );

  pad_in u_pad_rx_data_3 (
    .pad(rx_data[3]),
    .p2c(rx_data_in[3])
  );

  pad_in u_pad_rx_data_4 (
    .pad(rx_data[4]),
    .p2c(rx_data_in[4])
  );

  pad_in u_pad_rx_data_5 (
    .pad(rx_data[5]),
    .p2c(rx_data_in[5])
  );

  pad_in u_pad_rx_data_6 (
    .pad(rx_data[6]),
    .p2c(rx_data_in[6])
  );

  pad_in u_pad_rx_data_7 (
    .pad(rx_data[7]),
    .p2c(rx_data_in[7])
  );

  pad_in u_pad_rx_data_8 (
    .pad(rx_data[8]),
    .p2c(rx_data_in[8])
  );

  pad_in u_pad_rx_data_9 (
    .pad(rx_data[9]),
    .p2c(rx_data_in[9])
  );

  pad_in u_pad_rx_seg_sync (
    .pad(rx_seg_sync),
    .p2c(rx_seg_sync_in)
  );

  pad_in u_pad_rx_field_sync (
    .pad(rx_field_sync),
    .p2c(rx_field_sync_in)
  );

  pad_in u_pad_rx_group_start (
    .pad(rx_group_start),
    .p2c(rx_group_start_in)
  );

  // east pads
  pad_in u_pad_tx_clk (
    .pad(tx_clk),
    .p2c(tx_clk_in)
  );

  pad_out u_pad_tx_data_0 (
    .c2p(tx_data_out[0]),
    .pad(tx_data[0])
  );

  pad_out u_pad_tx_data_1 (
    .c2p(tx_data_out[1]),
    .pad(tx_data[1])
  );

  pad_out u_pad_tx_data_2 (
    .c2p(tx_data_out[2]),
    .pad(tx_data[2])
  );

  pad_out u_pad_tx_data_3 (
    .c2p(tx_data_out[3]),
    .pad(tx_data[3])
  );

  pad_out u_pad_tx_data_4 (
    .c2p(tx_data_out[4]),
    .pad(tx_data[4])
  );

  pad_out u_pad_tx_data_5 (
    .c2p(tx_data_out[5]),
    .pad(tx_data[5])
  );

  pad_out u_pad_tx_data_6 (
    .c2p(tx_data_out[6]),
    .pad(tx_data[6])
  );

  pad_out u_pad_tx_data_7 (
    .c2p(tx_data_out[7]),
    .pad(tx_data[7])
  );

  pad_out u_pad_tx_data_8 (
    .c2p(tx_data_out[8]),
    .pad(tx_data[8])
  );

  pad_out u_pad_tx_data_9 (
    .c2p(tx_data_out[9]),
    .pad(tx_data[9])
  );

  pad_out u_pad_tx_data_10 (
    .c2p(tx_data_out[10]),
    .pad(tx_data[10])
  );

  pad_out u_pad_tx_data_11 (
    .c2p(tx_data_out[11]),
    .pad(tx_data[11])
  );

  pad_out u_pad_tx_valid (
    .c2p(tx_valid_out),
    .pad(tx_valid)
  );

  pad_out u_pad_tx_seg_start (
    .c2p(tx_seg_start_out),
    .pad(tx_seg_start)
  );

  // north pads
  pad_in u_pad_spi_sck (
    .pad(spi_sck),
    .p2c(spi_sck_in)
  );

  pad_in u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_in)
  );

  pad_in u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_in)
  );

  pad_out u_pad_spi_miso (
    .c2p(spi_miso_out),
    .pad(spi_miso)
  );

  pad_out u_pad_irq (
    .c2p(irq_out),
    .pad(irq)
  );

  // south pads
  pad_in u_pad_core_clk (
    .pad(core_clk),
    .p2c(core_clk_in)
  );

  pad_in u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_in)
  );

  pad_in u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_in)
  );

  pad_in u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_in)
  );

  // supply pads, one of each per side
  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_w ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_e ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_n ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_n ();

  (* keep *)
  sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *)
  sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_iovss_s ();

  // test clocking, the core_clk pad carries scan_clk
  clock_mux u_rx_clk_mux (
    .clk0(rx_clk_in),
    .clk1(core_clk_in),
    .select(test_mode_in),
    .clk(rx_clock)
  );

  clock_mux u_tx_clk_mux (
    .clk0(tx_clk_in),
    .clk1(core_clk_in),
    .select(test_mode_in),
    .clk(tx_clock)
  );

  clock_mux u_spi_clk_mux (
    .clk0(spi_sck_in),
    .clk1(core_clk_in),
    .select(test_mode_in),
    .clk(spi_clock)
  );

  // domain resets, a crossing resets as a unit from either side
  assign core_side_rst_n = rst_n_in & ~core_reset;
  assign rx_side_rst_n = rst_n_in & ~rx_reset & ~core_reset;
  assign tx_side_rst_n = rst_n_in & ~tx_reset & ~core_reset;

  reset_sync u_reg_reset_sync (
    .clk(core_clk_in),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode_in),
    .rst_n_out(reg_rst_n)
  );

  reset_sync u_core_reset_sync (
    .clk(core_clk_in),
    .rst_n_in(core_side_rst_n),
    .test_mode(test_mode_in),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_fifo_reset_sync (
    .clk(core_clk_in),
    .rst_n_in(rx_side_rst_n),
    .test_mode(test_mode_in),
    .rst_n_out(fifo_rst_n)
  );

  reset_sync u_rx_reset_sync (
    .clk(rx_clock),
    .rst_n_in(rx_side_rst_n),
    .test_mode(test_mode_in),
    .rst_n_out(rx_rst_n)
  );

  reset_sync u_handover_reset_sync (
    .clk(core_clk_in),
    .rst_n_in(tx_side_rst_n),
    .test_mode(test_mode_in),
    .rst_n_out(handover_rst_n)
  );

  reset_sync u_tx_reset_sync (
    .clk(tx_clock),
    .rst_n_in(tx_side_rst_n),
    .test_mode(test_mode_in),
    .rst_n_out(tx_rst_n)
  );

  // the tx output registers take rst_n alone, so that a soft reset reaches the pads at a tx_clk edge
  reset_sync u_tx_out_reset_sync (
    .clk(tx_clock),
    .rst_n_in(rst_n_in),
    .test_mode(test_mode_in),
    .rst_n_out(tx_out_rst_n)
  );

  // scan ports, the layout flow stitches the chains between them
  assign scan_in = rx_data_in[3:0];
  assign scan_out = 4'd0;

  // kit muxes at the pads, so the chain ends keep their names through synthesis
  sg13g2_mux2_1 u_scan_out_mux_0 (
    .X(tx_data_out[0]),
    .A0(tx_port_data[0]),
    .A1(scan_out[0]),
    .S(test_mode_in)
  );

  sg13g2_mux2_1 u_scan_out_mux_1 (
    .X(tx_data_out[1]),
    .A0(tx_port_data[1]),
    .A1(scan_out[1]),
    .S(test_mode_in)
  );

  sg13g2_mux2_1 u_scan_out_mux_2 (
    .X(tx_data_out[2]),
    .A0(tx_port_data[2]),
    .A1(scan_out[2]),
    .S(test_mode_in)
  );

  sg13g2_mux2_1 u_scan_out_mux_3 (
    .X(tx_data_out[3]),
    .A0(tx_port_data[3]),
    .A1(scan_out[3]),
    .S(test_mode_in)
  );

  assign tx_data_out[11:4] = tx_port_data[11:4];

  // the falling-edge flop cannot meet the shift budget through the pad, so the pad is held at 0
  sg13g2_mux2_1 u_spi_miso_mux (
    .X(spi_miso_out),
    .A0(spi_miso_data),
    .A1(1'b0),
    .S(test_mode_in)
  );

  // host port
  spi_slave u_spi_slave (
    .spi_clk(spi_clock),
    .rst_n(rst_n_in),
    .test_mode(test_mode_in),
    .spi_cs_n(spi_cs_n_in),
    .spi_mosi(spi_mosi_in),
    .spi_miso(spi_miso_data),
    .core_clk(core_clk_in),
    .core_rst_n(reg_rst_n),
    .scan_en(scan_en_in),
    .wr_valid(spi_wr_valid),
    .wr_addr(spi_wr_addr),
    .wr_data(spi_wr_data),
    .rd_addr(spi_rd_addr),
    .rd_data(spi_rd_data)
  );

  regfile u_regfile (
    .core_clk(core_clk_in),
    .rst_n(reg_rst_n),
    .test_mode(test_mode_in),
    .scan_en(scan_en_in),
    .wr_valid(spi_wr_valid),
    .wr_addr(spi_wr_addr),
    .wr_data(spi_wr_data),
    .rd_addr(spi_rd_addr),
    .rd_data(spi_rd_data),
    .ctrl_enable(ctrl_enable),
    .rx_reset(rx_reset),
    .core_reset(core_reset),
    .tx_reset(tx_reset),
    .out_delay(out_delay),
    .filter_alpha(filter_alpha),
    .filter_gain_shift(filter_gain_shift),
    .act_seq_segment(act_seq_segment),
    .act_seq_symbol(act_seq_symbol),
    .act_w0(act_w0),
    .act_step(act_step),
    .act_ratio(act_ratio),
    .act_recip(act_recip),
    .group_start_pulse(group_start_pulse),
    .tt_wr_req(tt_wr_req),
    .tt_wr_addr(tt_wr_addr),
    .tt_wr_data(tt_wr_data),
    .tt_wr_ack(tt_wr_ack),
    .ev_estimate_done(ev_estimate_done),
    .ev_group_done(ev_group_done),
    .ev_fifo_overflow(ev_fifo_overflow),
    .ev_schedule_error(ev_schedule_error),
    .ev_late_estimate(ev_late_estimate),
    .ev_output_underrun(ev_output_underrun),
    .ev_queue_overflow(ev_queue_overflow),
    .ev_field_sync(field_sync_pulse),
    .st_primed(st_primed),
    .st_buffer_hold(buffer_hold),
    .irq(irq_out)
  );

  // input port and framing
  rx_port u_rx_port (
    .rx_clk(rx_clock),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data_in),
    .rx_seg_sync(rx_seg_sync_in),
    .rx_field_sync(rx_field_sync_in),
    .rx_group_start(rx_group_start_in),
    .core_clk(core_clk_in),
    .fifo_rst_n(fifo_rst_n),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_read(fifo_read),
    .overflow_pulse(ev_fifo_overflow)
  );

  framer u_framer (
    .core_clk(core_clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_en_in),
    .enable(ctrl_enable),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_read(fifo_read),
    .seq_segment(act_seq_segment),
    .seq_symbol(act_seq_symbol),
    .group_start_pulse(group_start_pulse),
    .field_sync_pulse(field_sync_pulse),
    .seg_tick(seg_tick),
    .seg_number(seg_number),
    .seq_valid(seq_valid),
    .seq_index(seq_index),
    .seq_seg_number(seq_seg_number),
    .seq_dropped(seq_dropped),
    .schedule_error_pulse(framer_schedule_error),
    .sb_we(sb_we),
    .sb_waddr(sb_waddr),
    .sb_wdata(sb_wdata),
    .corr_start(corr_start),
    .corr_base(corr_base),
    .corr_seq(corr_seq),
    .corr_done(corr_done),
    .buffer_hold(buffer_hold)
  );

  sample_buffer u_sample_buffer (
    .core_clk(core_clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_en_in),
    .wr_en(sb_we),
    .wr_addr(sb_waddr),
    .wr_data(sb_wdata),
    .rd_en(sb_rd_en),
    .rd_addr(sb_rd_addr),
    .rd_data(sb_rd_data),
    .rd_valid(sb_rd_valid)
  );

  correlator #(
    .LANES(LANES)
  ) u_correlator (
    .core_clk(core_clk_in),
    .rst_n(core_rst_n),
    .table_rst_n(reg_rst_n),
    .scan_en(scan_en_in),
    .corr_start(corr_start),
    .corr_base(corr_base),
    .corr_seq(corr_seq),
    .corr_done(corr_done),
    .sb_rd_en(sb_rd_en),
    .sb_rd_addr(sb_rd_addr),
    .sb_rd_data(sb_rd_data),
    .sb_rd_valid(sb_rd_valid),
    .tt_wr_req(tt_wr_req),
    .tt_wr_addr(tt_wr_addr),
    .tt_wr_data(tt_wr_data),
    .tt_wr_ack(tt_wr_ack),
    .res_valid(res_valid),
    .res_tap(res_tap),
    .res_i(res_i),
    .res_q(res_q),
    .res_last(res_last),
    .res_ready(res_ready)
  );

  // tracking and estimates
  doppler u_doppler (
    .core_clk(core_clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_en_in),
    .seq_valid(seq_valid),
    .seq_index(seq_index),
    .seq_seg_number(seq_seg_number),
    .seq_dropped(seq_dropped),
    .act_ratio(act_ratio),
    .act_recip(act_recip),
    .act_w0(act_w0),
    .act_step(act_step),
    .filter_alpha(filter_alpha),
    .filter_gain_shift(filter_gain_shift),
    .res_valid(res_valid),
    .res_tap(res_tap),
    .res_i(res_i),
    .res_q(res_q),
    .res_last(res_last),
    .res_ready(res_ready),
    .es_wr_req(es_wr_req),
    .es_wr_bank(es_wr_bank),
    .es_wr_addr(es_wr_addr),
    .es_wr_data(es_wr_data),
    .es_wr_mask(es_wr_mask),
    .es_wr_grant(es_wr_grant),
    .ent_new(ent_new),
    .ent_slot(ent_slot),
    .ent_seg_number(ent_seg_number),
    .ent_w0(ent_w0),
    .ent_step(ent_step),
    .ent_done(ent_done),
    .ent_done_slot(ent_done_slot),
    .ev_estimate_done(ev_estimate_done),
    .ev_group_done(ev_group_done),
    .queue_overflow(ev_queue_overflow),
    .st_primed(st_primed)
  );

  estimate_store u_estimate_store (
    .core_clk(core_clk_in),
    .rst_n(core_rst_n),
    .scan_en(scan_en_in),
    .rd_en0(es_rd_en0),
    .rd_addr0(es_rd_addr0),
    .rd_en1(es_rd_en1),
    .rd_addr1(es_rd_addr1),
    .rd_data0(es_rd_data0),
    .rd_data1(es_rd_data1),
    .wr_req(es_wr_req),
    .wr_bank(es_wr_bank),
    .wr_addr(es_wr_addr),
    .wr_data(es_wr_data),
    .wr_mask(es_wr_mask),
    .wr_grant(es_wr_grant)
  );

  // output segments
  interpolator u_interpolator (
    .core_clk(core_clk_in),
    .rst_n(core_rst_n),
    .handover_rst_n(handover_rst_n),
    .scan_en(scan_en_in),
    .seg_tick(seg_tick),
    .seg_number(seg_number),
    .out_delay(out_delay),
    .ent_new(ent_new),
    .ent_slot(ent_slot),
    .ent_seg_number(ent_seg_number),
    .ent_w0(ent_w0),
    .ent_step(ent_step),
    .ent_done(ent_done),
    .ent_done_slot(ent_done_slot),
    .es_rd_en0(es_rd_en0),
    .es_rd_addr0(es_rd_addr0),
    .es_rd_en1(es_rd_en1),
    .es_rd_addr1(es_rd_addr1),
    .es_rd_data0(es_rd_data0),
    .es_rd_data1(es_rd_data1),
    .ob_a_en(ob_a_en),
    .ob_a_we(ob_a_we),
    .ob_a_addr(ob_a_addr),
    .ob_a_wdata(ob_a_wdata),
    .half_give(half_give),
    .half_return(half_return),
    .ev_late_estimate(ev_late_estimate),
    .ev_output_underrun(ev_output_underrun),
    .ev_schedule_error(interpolator_schedule_error)
  );

  assign ev_schedule_error = framer_schedule_error | interpolator_schedule_error;

  // port A is written on core_clk and port B read on tx_clk, never on one half at once
  sram_2p_512x32 u_ob (
    .a_clk(core_clk_in),
    .a_en(ob_a_en),
    .a_we(ob_a_we),
    .a_addr(ob_a_addr),
    .a_wdata(ob_a_wdata),
    .a_rdata(),
    .b_clk(tx_clock),
    .b_en(ob_b_en),
    .b_we(1'b0),
    .b_addr(ob_b_addr),
    .b_wdata(32'd0),
    .b_rdata(ob_b_rdata)
  );

  // output port
  tx_port u_tx_port (
    .tx_clk(tx_clock),
    .tx_rst_n(tx_rst_n),
    .out_rst_n(tx_out_rst_n),
    .core_clk(core_clk_in),
    .core_rst_n(handover_rst_n),
    .scan_en(scan_en_in),
    .half_give(half_give),
    .half_return(half_return),
    .ob_b_en(ob_b_en),
    .ob_b_addr(ob_b_addr),
    .ob_b_rdata(ob_b_rdata),
    .tx_data(tx_port_data),
    .tx_valid(tx_valid_out),
    .tx_seg_start(tx_seg_start_out)
  );

endmodule
