`timescale 1ns/1ps

// the same two latencies as latency_tb, on a layout's netlist, where only cell and macro pins keep their names
module latency_netlist_tb;

  localparam int WINDOW_LIMIT = 4;
  localparam int OUTPUT_LIMIT = 8;

  yildun_tb bench ();

  typedef struct {
    longint loaded;
    int address;
    logic [19:0] data;
    bit known;
  } sample_read_t;

  typedef struct {
    longint loaded;
    int word;
    int odd;
  } estimate_read_t;

  // sample buffer banks
  wire [3:0] sb_enable = {bench.dut.\u_sample_buffer.u_sb3.u_mem .A_MEN, bench.dut.\u_sample_buffer.u_sb2.u_mem .A_MEN,
                          bench.dut.\u_sample_buffer.u_sb1.u_mem .A_MEN, bench.dut.\u_sample_buffer.u_sb0.u_mem .A_MEN};
  wire [3:0] sb_write = {bench.dut.\u_sample_buffer.u_sb3.u_mem .A_WEN, bench.dut.\u_sample_buffer.u_sb2.u_mem .A_WEN,
                         bench.dut.\u_sample_buffer.u_sb1.u_mem .A_WEN, bench.dut.\u_sample_buffer.u_sb0.u_mem .A_WEN};
  wire [3:0] sb_read = {bench.dut.\u_sample_buffer.u_sb3.u_mem .A_REN, bench.dut.\u_sample_buffer.u_sb2.u_mem .A_REN,
                        bench.dut.\u_sample_buffer.u_sb1.u_mem .A_REN, bench.dut.\u_sample_buffer.u_sb0.u_mem .A_REN};
  wire [8:0] sb_address [4];
  wire [31:0] sb_data [4];
  assign sb_address[0] = bench.dut.\u_sample_buffer.u_sb0.u_mem .A_ADDR;
  assign sb_address[1] = bench.dut.\u_sample_buffer.u_sb1.u_mem .A_ADDR;
  assign sb_address[2] = bench.dut.\u_sample_buffer.u_sb2.u_mem .A_ADDR;
  assign sb_address[3] = bench.dut.\u_sample_buffer.u_sb3.u_mem .A_ADDR;
  assign sb_data[0] = bench.dut.\u_sample_buffer.u_sb0.u_mem .A_DIN;
  assign sb_data[1] = bench.dut.\u_sample_buffer.u_sb1.u_mem .A_DIN;
  assign sb_data[2] = bench.dut.\u_sample_buffer.u_sb2.u_mem .A_DIN;
  assign sb_data[3] = bench.dut.\u_sample_buffer.u_sb3.u_mem .A_DIN;

  // the correlator takes the mux register into the window unless a reload is under way
  wire sb_rd_valid = bench.dut.\u_sample_buffer.rd_valid$_DFF_PN0_ .Q;
  wire reload_last = bench.dut.\u_correlator.reload_stage[4]$_DFF_PN0_ .Q;
  wire corr_clk = bench.dut.\u_correlator.window[11][0]$_DFFE_PN0P_ .CLK;
  wire [19:0] window_entry = {
    bench.dut.\u_correlator.window[11][19]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][18]$_DFFE_PN0P_ .Q,
    bench.dut.\u_correlator.window[11][17]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][16]$_DFFE_PN0P_ .Q,
    bench.dut.\u_correlator.window[11][15]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][14]$_DFFE_PN0P_ .Q,
    bench.dut.\u_correlator.window[11][13]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][12]$_DFFE_PN0P_ .Q,
    bench.dut.\u_correlator.window[11][11]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][10]$_DFFE_PN0P_ .Q,
    bench.dut.\u_correlator.window[11][9]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][8]$_DFFE_PN0P_ .Q,
    bench.dut.\u_correlator.window[11][7]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][6]$_DFFE_PN0P_ .Q,
    bench.dut.\u_correlator.window[11][5]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][4]$_DFFE_PN0P_ .Q,
    bench.dut.\u_correlator.window[11][3]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][2]$_DFFE_PN0P_ .Q,
    bench.dut.\u_correlator.window[11][1]$_DFFE_PN0P_ .Q, bench.dut.\u_correlator.window[11][0]$_DFFE_PN0P_ .Q};

  // estimate-store banks, the interpolator's clock and output-buffer port A
  wire es0_read = bench.dut.\u_estimate_store.u_es0.u_mem .A_MEN && bench.dut.\u_estimate_store.u_es0.u_mem .A_REN;
  wire es1_read = bench.dut.\u_estimate_store.u_es1.u_mem .A_MEN && bench.dut.\u_estimate_store.u_es1.u_mem .A_REN;
  wire [8:0] es0_address = bench.dut.\u_estimate_store.u_es0.u_mem .A_ADDR;
  wire [8:0] es1_address = bench.dut.\u_estimate_store.u_es1.u_mem .A_ADDR;
  wire unit_clk = bench.dut.\u_interpolator.es_rd_en0$_DFF_PN0_ .CLK;
  wire ob_clk = bench.dut.\u_ob.u_mem .A_CLK;
  wire ob_write = bench.dut.\u_ob.u_mem .A_MEN && bench.dut.\u_ob.u_mem .A_WEN;
  wire [8:0] ob_address = bench.dut.\u_ob.u_mem .A_ADDR;

  // rising core_clk edges at the port, counted on the falling edge, and those of each gated clock
  longint cycle;
  longint corr_edges;
  longint unit_edges;
  longint ob_edges;
  longint corr_seen;
  longint unit_seen;
  longint ob_seen;
  bit take_next;
  bit ob_write_next;
  logic [8:0] ob_written_address;

  logic [19:0] shadow [2048];
  bit written [2048];
  sample_read_t sample_reads [$];
  estimate_read_t estimate_reads [$];

  int window_count;
  int window_worst;
  int window_best;
  int output_count [2];
  int output_worst [2];
  int output_best [2];
  int errors;

  initial begin
    cycle = 0;
    corr_edges = 0;
    unit_edges = 0;
    ob_edges = 0;
    corr_seen = 0;
    unit_seen = 0;
    ob_seen = 0;
    take_next = 1'b0;
    ob_write_next = 1'b0;
    window_count = 0;
    window_worst = 0;
    window_best = 1 << 30;
    output_count = '{0, 0};
    output_worst = '{0, 0};
    output_best = '{1 << 30, 1 << 30};
    errors = 0;
  end

  function automatic void fault(string text);
    if (errors < 10) begin
      $display("LATENCY ERROR at %0.1f ns: %s", $realtime, text);
    end
    errors++;
  endfunction

  always @(posedge corr_clk) corr_edges++;
  always @(posedge unit_clk) unit_edges++;
  always @(posedge ob_clk) ob_edges++;

  // every pin is settled half a cycle after the edge
  always @(negedge bench.dut.core_clk) begin
    bit corr_pulsed;
    bit unit_pulsed;
    bit ob_pulsed;
    cycle++;
    corr_pulsed = corr_edges != corr_seen;
    unit_pulsed = unit_edges != unit_seen;
    ob_pulsed = ob_edges != ob_seen;
    corr_seen = corr_edges;
    unit_seen = unit_edges;
    ob_seen = ob_edges;

    // the window took a sample at the edge just passed
    if (take_next && corr_pulsed) begin
      sample_read_t read;
      int latency;
      if (sample_reads.size() == 0) begin
        fault("the lane window took a sample that was never read");
      end else begin
        read = sample_reads.pop_front();
        latency = int'(cycle - read.loaded);
        window_count++;
        window_worst = (latency > window_worst) ? latency : window_worst;
        window_best = (latency < window_best) ? latency : window_best;
        if (read.known && read.data !== window_entry) begin
          fault($sformatf("sample %0d read at edge %0d reached the window as %h, not %h", read.address, read.loaded, window_entry, read.data));
        end
      end
    end
    take_next = sb_rd_valid && !reload_last;

    // port A of the output buffer wrote a tap at the edge just passed
    if (ob_write_next && ob_pulsed) begin
      estimate_read_t read;
      int latency;
      if (estimate_reads.size() == 0) begin
        fault("the output buffer wrote a tap that was never read");
      end else begin
        read = estimate_reads.pop_front();
        latency = int'(cycle - read.loaded);
        output_count[read.odd]++;
        output_worst[read.odd] = (latency > output_worst[read.odd]) ? latency : output_worst[read.odd];
        output_best[read.odd] = (latency < output_best[read.odd]) ? latency : output_best[read.odd];
        if (int'(ob_written_address[7:0]) != 2 * read.word + read.odd) begin
          fault($sformatf("tap %0d read at edge %0d was written to output buffer address %h", 2 * read.word + read.odd, read.loaded, ob_written_address));
        end
      end
    end
    ob_write_next = ob_write;
    ob_written_address = ob_address;

    // sample-buffer banks: a write or a read at the next edge, of what the address register took at the edge just passed
    for (int bank = 0; bank < 4; bank++) begin
      if (sb_enable[bank] && sb_write[bank]) begin
        shadow[bank * 512 + int'(sb_address[bank])] = sb_data[bank][19:0];
        written[bank * 512 + int'(sb_address[bank])] = 1'b1;
      end
      if (sb_enable[bank] && sb_read[bank]) begin
        sample_read_t read;
        read.loaded = cycle;
        read.address = bank * 512 + int'(sb_address[bank]);
        read.data = shadow[read.address];
        read.known = written[read.address];
        sample_reads.push_back(read);
      end
    end

    // estimate-store banks, read for a tap pair when the interpolator's read address register was loaded
    if (unit_pulsed && (es0_read || es1_read)) begin
      estimate_read_t read;
      read.loaded = cycle;
      read.word = int'(es0_read ? es0_address[6:0] : es1_address[6:0]);
      // each word is read on two cycles running, the even tap first
      read.odd = 0;
      if (estimate_reads.size() > 0 && estimate_reads[$].loaded == cycle - 1 && estimate_reads[$].word == read.word && estimate_reads[$].odd == 0) begin
        read.odd = 1;
      end
      estimate_reads.push_back(read);
    end

    if (sample_reads.size() > 0 && cycle - sample_reads[0].loaded > 4 * WINDOW_LIMIT) begin
      fault($sformatf("sample %0d read at edge %0d never reached the window", sample_reads[0].address, sample_reads[0].loaded));
      void'(sample_reads.pop_front());
    end
    if (estimate_reads.size() > 0 && cycle - estimate_reads[0].loaded > 4 * OUTPUT_LIMIT) begin
      fault($sformatf("tap %0d read at edge %0d never reached the output buffer", 2 * estimate_reads[0].word + estimate_reads[0].odd, estimate_reads[0].loaded));
      void'(estimate_reads.pop_front());
    end
  end

  final begin
    $display("FIGURE window_latency_cycles %0d", window_worst);
    $display("FIGURE output_latency_cycles %0d", (output_worst[0] > output_worst[1]) ? output_worst[0] : output_worst[1]);
    $display("sample-buffer read address to lane window: %0d to %0d cycles over %0d samples (limit %0d)",
             window_best, window_worst, window_count, WINDOW_LIMIT);
    $display("estimate-store read to output-buffer write: even taps %0d to %0d cycles over %0d, odd taps %0d to %0d cycles over %0d (limit %0d)",
             output_best[0], output_worst[0], output_count[0], output_best[1], output_worst[1], output_count[1], OUTPUT_LIMIT);
    if (window_count == 0 || output_count[0] == 0 || output_count[1] == 0) begin
      fault("a path was never used");
    end
    if (window_worst > WINDOW_LIMIT) begin
      fault($sformatf("window latency %0d cycles over the limit of %0d", window_worst, WINDOW_LIMIT));
    end
    if (output_worst[0] > OUTPUT_LIMIT || output_worst[1] > OUTPUT_LIMIT) begin
      fault($sformatf("output latency %0d (even) and %0d (odd) cycles, limit %0d", output_worst[0], output_worst[1], OUTPUT_LIMIT));
    end
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL (%0d errors)", errors);
    end
  end

endmodule
