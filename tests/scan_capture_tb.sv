`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 4;

  logic core_clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic rx_clk;
  logic [9:0] rx_data;
  logic rx_seg_sync;
  logic rx_field_sync;
  logic rx_group_start;
  logic tx_clk;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  wire [11:0] tx_data;
  wire tx_valid;
  wire tx_seg_start;
  wire spi_miso;
  wire irq;
  wire [11:0] reference_tx_data;
  wire reference_tx_valid;
  wire reference_tx_seg_start;
  wire reference_spi_miso;
  wire reference_irq;

  yildun dut (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_seg_sync(rx_seg_sync),
    .rx_field_sync(rx_field_sync),
    .rx_group_start(rx_group_start),
    .tx_clk(tx_clk),
    .tx_data(tx_data),
    .tx_valid(tx_valid),
    .tx_seg_start(tx_seg_start),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq)
  );

  // the netlist before scan sees the same pins throughout, so its clock gates hold the enable that scan_en gave
  // them in the last shift cycle, as the final netlist's do, and only its flops are loaded before each capture
  yildun_reference reference (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .rx_clk(rx_clk),
    .rx_data(rx_data),
    .rx_seg_sync(rx_seg_sync),
    .rx_field_sync(rx_field_sync),
    .rx_group_start(rx_group_start),
    .tx_clk(tx_clk),
    .tx_data(reference_tx_data),
    .tx_valid(reference_tx_valid),
    .tx_seg_start(reference_tx_seg_start),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(reference_spi_miso),
    .irq(reference_irq)
  );

  `include "scan_capture_flops.svh"

  typedef logic state_t[FLOPS];

  typedef struct {
    int chain;
    int cycle;
    bit capture;
    int source;
    bit inverted;
  } sample_t;

  string flop_name[FLOPS];
  int flop_chain[FLOPS];
  int flop_cycle[FLOPS];
  bit flop_inverted[FLOPS];
  bit flop_masked[FLOPS];
  sample_t samples[$];
  int load_cycles;
  int unload_cycles;

  bit stimulus[CHAINS][$];
  logic observed[CHAINS][$];
  state_t expected[$];

  function automatic void fail(string message);
    $display("CAPTURE FAIL: %s", message);
    $fatal(1);
  endfunction

  task automatic read_map(string path);
    int file;
    int count;
    string kind;
    int chains;
    int flops;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the map %s", path));
    end
    count = $fscanf(file, "chains %d flops %d load %d unload %d\n", chains, flops, load_cycles, unload_cycles);
    if (count != 4 || chains != CHAINS || flops != FLOPS || load_cycles <= 0 || unload_cycles <= 0) begin
      fail($sformatf("the map %s does not open with %0d chains and %0d flops", path, CHAINS, FLOPS));
    end
    for (int f = 0; f < FLOPS; f++) begin
      int inverted;
      int masked;
      count = $fscanf(file, "flop %s %d %d %d %d\n", flop_name[f], flop_chain[f], flop_cycle[f], inverted, masked);
      if (count != 5) begin
        fail($sformatf("line %0d of the flops in the map cannot be read", f));
      end
      flop_inverted[f] = 1'(inverted);
      flop_masked[f] = 1'(masked);
    end
    while (!$feof(file)) begin
      sample_t sample;
      int inverted;
      count = $fscanf(file, "%s %d %d %d %d\n", kind, sample.chain, sample.cycle, sample.source, inverted);
      if (count <= 0) begin
        break;
      end
      if (count != 5 || !(kind == "capture" || kind == "scan") || sample.chain < 0 || sample.chain >= CHAINS) begin
        fail($sformatf("an unload line of the map cannot be read after %0d of them", samples.size()));
      end
      sample.capture = (kind == "capture");
      sample.inverted = 1'(inverted);
      samples.push_back(sample);
    end
    $fclose(file);
    if (samples.size() == 0) begin
      fail("the map lists no unload cycle");
    end
  endtask

  function automatic bit loaded_bit(int pattern, int f);
    return stimulus[flop_chain[f]][pattern * (load_cycles + 1) + flop_cycle[f]] ^ flop_inverted[f];
  endfunction

  initial begin
    string map;
    int patterns;
    int unsigned seed;
    int cycles;
    bit captured;
    int load_errors;
    string first_load_error;
    int compared [CHAINS];
    int masked [CHAINS];
    int unknown [CHAINS];
    int differ [CHAINS];
    int shifted [CHAINS];
    string first_difference [CHAINS];
    int total_compared;
    int total_masked;
    int errors;

    if (!$value$plusargs("map=%s", map)) begin
      fail("no map: give +map=FILE");
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 4;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    read_map(map);

    // test mode throughout, with the chip reset never asserted and the functional clocks still
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    core_clk = 1'b0;
    rx_clk = 1'b0;
    tx_clk = 1'b0;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rx_data = '0;
    rx_seg_sync = 1'b0;
    rx_field_sync = 1'b0;
    rx_group_start = 1'b0;
    load_errors = 0;
    captured = 1'b0;

    // each pattern: a load of load_cycles shifts, one capture cycle with scan_en low, then the unload while the
    // next pattern loads; every cycle starts with the rising edge, and the tester drives scan_en and the pins
    // 5 ns after it, inside the shift constraints' window of 0 to 20 ns
    cycles = patterns * (load_cycles + 1) + unload_cycles;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      int pattern;
      bit capture;
      pattern = cycle / (load_cycles + 1);
      capture = (cycle % (load_cycles + 1) == load_cycles) && pattern < patterns;

      core_clk = 1'b1;
      #2;

      // the loaded state against the load that the map predicts, and the same state put into the reference
      if (capture) begin
        state_t state;
        bit load [FLOPS];
        read_final(state);
        for (int f = 0; f < FLOPS; f++) begin
          load[f] = loaded_bit(pattern, f);
          if (state[f] !== load[f]) begin
            if (load_errors == 0) begin
              first_load_error = $sformatf("%s in pattern %0d holds %b, shifted in %b", flop_name[f], pattern,
                                           state[f], load[f]);
            end
            load_errors++;
          end
        end
        load_reference(load);
      end
      if (captured) begin
        state_t state;
        read_reference(state);
        expected.push_back(state);
      end
      #3;

      scan_en = !capture;
      for (int c = 0; c < CHAINS; c++) begin
        stimulus[c].push_back(1'($urandom));
        rx_data[c] = stimulus[c][cycle];
      end
      if (capture) begin
        rx_data[9:4] = 6'($urandom);
        {rx_seg_sync, rx_field_sync, rx_group_start, spi_cs_n, spi_mosi} = 5'($urandom);
      end
      #15;

      core_clk = 1'b0;
      #18;
      for (int c = 0; c < CHAINS; c++) begin
        observed[c].push_back(tx_data[c]);
      end
      captured = capture;
      #2;
    end

    // every unload cycle against the reference's next state, or against the bit that was shifted in
    for (int c = 0; c < CHAINS; c++) begin
      compared[c] = 0;
      masked[c] = 0;
      unknown[c] = 0;
      differ[c] = 0;
      shifted[c] = 0;
    end
    for (int pattern = 0; pattern < patterns; pattern++) begin
      foreach (samples[s]) begin
        int c;
        logic seen;
        logic want;
        string place;
        c = samples[s].chain;
        seen = observed[c][pattern * (load_cycles + 1) + load_cycles + 1 + samples[s].cycle];
        if (samples[s].capture) begin
          if (flop_masked[samples[s].source]) begin
            masked[c]++;
            continue;
          end
          want = expected[pattern][samples[s].source] ^ samples[s].inverted;
          place = flop_name[samples[s].source];
          if (want !== 1'b0 && want !== 1'b1) begin
            unknown[c]++;
            continue;
          end
          compared[c]++;
        end else begin
          want = stimulus[c][pattern * (load_cycles + 1) + samples[s].source] ^ samples[s].inverted;
          place = $sformatf("the bit shifted in at load cycle %0d", samples[s].source);
          shifted[c]++;
        end
        if (seen !== want) begin
          if (differ[c] == 0) begin
            first_difference[c] = $sformatf("%s in pattern %0d, unload cycle %0d: unloaded %b, expected %b",
                                            place, pattern, samples[s].cycle, seen, want);
          end
          differ[c]++;
        end
      end
    end

    errors = 0;
    total_compared = 0;
    total_masked = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d captured bits compared, %0d masked as fed by SRAM reads, %0d loaded bits shifted out",
               c, compared[c], masked[c], shifted[c]);
      if (differ[c] != 0) begin
        $display("chain %0d: %0d bits differ from the reference, the first at %s", c, differ[c], first_difference[c]);
        errors++;
      end
      if (unknown[c] != 0) begin
        $display("chain %0d: the reference leaves %0d captured bits unknown that no SRAM read feeds", c, unknown[c]);
        errors++;
      end
      total_compared += compared[c];
      total_masked += masked[c];
    end
    $display("capture: %0d patterns of %0d load cycles, %0d captured bits compared, %0d masked", patterns,
             load_cycles, total_compared, total_masked);
    if (load_errors != 0) begin
      $display("%0d flops hold another bit than shifted in before the capture, the first %s", load_errors,
               first_load_error);
      errors++;
    end
    if (total_compared == 0) begin
      $display("no captured bit was compared");
      errors++;
    end
    if (errors == 0) begin
      $display("CAPTURE PASS");
    end else begin
      $display("CAPTURE FAIL");
      $fatal(1);
    end
    $finish;
  end

endmodule
