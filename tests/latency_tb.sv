`timescale 1ns/1ps

// the sign-off bench drives the chip; this bench watches the two fixed-latency paths inside it
module latency_tb;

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

  // rising core_clk edges so far, counted on the falling edge
  longint cycle;
  longint unit_edge;
  longint window_edge;
  logic [19:0] window_data;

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
    unit_edge = -1;
    window_edge = -1;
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

  // sample buffer: the banks write at an edge what the address register took at the edge before
  always @(posedge bench.dut.core_clk_in) begin
    if (bench.dut.u_sample_buffer.write) begin
      for (int bank = 0; bank < 4; bank++) begin
        if (bench.dut.u_sample_buffer.bank_enable[bank]) begin
          shadow[bank * 512 + int'(bench.dut.u_sample_buffer.row)] = bench.dut.u_sample_buffer.write_data;
          written[bank * 512 + int'(bench.dut.u_sample_buffer.row)] = 1'b1;
        end
      end
    end
  end

  // the lane window takes a sample
  always @(posedge bench.dut.u_correlator.corr_clk) begin
    if (bench.dut.u_correlator.sb_rd_valid && !bench.dut.u_correlator.reload_stage[4]) begin
      sample_read_t read;
      int latency;
      window_edge = cycle + 1;
      window_data = bench.dut.u_correlator.sb_rd_data;
      if (sample_reads.size() == 0) begin
        fault("the lane window took a sample that was never read");
      end else begin
        read = sample_reads.pop_front();
        latency = int'(window_edge - read.loaded);
        window_count++;
        window_worst = (latency > window_worst) ? latency : window_worst;
        window_best = (latency < window_best) ? latency : window_best;
        if (read.known && read.data !== window_data) begin
          fault($sformatf("sample %0d read at edge %0d reached the window as %h, not %h", read.address, read.loaded, window_data, read.data));
        end
      end
    end
  end

  always @(posedge bench.dut.u_interpolator.unit_clk) begin
    unit_edge = cycle + 1;
  end

  // the output buffer writes one tap at an edge
  always @(posedge bench.dut.u_ob.a_clk) begin
    if (bench.dut.u_ob.a_en && bench.dut.u_ob.a_we) begin
      estimate_read_t read;
      int latency;
      if (estimate_reads.size() == 0) begin
        fault("the output buffer wrote a tap that was never read");
      end else begin
        read = estimate_reads.pop_front();
        latency = int'(cycle + 1 - read.loaded);
        output_count[read.odd]++;
        output_worst[read.odd] = (latency > output_worst[read.odd]) ? latency : output_worst[read.odd];
        output_best[read.odd] = (latency < output_best[read.odd]) ? latency : output_best[read.odd];
        if (int'(bench.dut.u_ob.a_addr[7:0]) != 2 * read.word + read.odd) begin
          fault($sformatf("tap %0d read at edge %0d was written to output buffer address %h", 2 * read.word + read.odd, read.loaded, bench.dut.u_ob.a_addr));
        end
      end
    end
  end

  // read address registers, after the edge that loaded them
  always @(negedge bench.dut.core_clk_in) begin
    cycle++;
    if (window_edge == cycle && bench.dut.u_correlator.window[$size(bench.dut.u_correlator.window) - 1] !== window_data) begin
      fault("the last window place does not hold the sample that reached it");
    end
    if (bench.dut.u_sample_buffer.read) begin
      sample_read_t read;
      read.loaded = cycle;
      read.address = {bench.dut.u_sample_buffer.read_bank, bench.dut.u_sample_buffer.row};
      read.data = shadow[read.address];
      read.known = written[read.address];
      sample_reads.push_back(read);
    end
    if (unit_edge == cycle && (bench.dut.u_interpolator.es_rd_en0 || bench.dut.u_interpolator.es_rd_en1)) begin
      estimate_read_t read;
      read.loaded = cycle;
      read.word = int'(bench.dut.u_interpolator.es_rd_en0 ? bench.dut.u_interpolator.es_rd_addr0[6:0] : bench.dut.u_interpolator.es_rd_addr1[6:0]);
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
