  // queue overflow, release 2.1.1

  // every sequence of a group in the group's first segment, OVERFLOW_STEP symbols apart, so that the reads
  // after one detection end before the next
  localparam int OVERFLOW_FIRST = 100;
  localparam int OVERFLOW_STEP = 128;
  localparam real OVERFLOW_MARGIN = 300.0;
  localparam int OVERFLOW_DELAY = 4;

  // symbols of the dropped and the kept sequence in the fourth segment after their group start
  localparam int OVERFLOW_RESUME = 92;
  localparam int OVERFLOW_KEPT = 600;

  descriptor_queue overflow_queue;
  estimate_ring overflow_ring;
  logic [31:0] overflow_count;
  int overflow_tick;
  int overflow_losses;
  int overflow_latency;
  realtime overflow_offset;
  realtime overflow_edge;
  realtime overflow_period;

  function automatic int overflow_segment();
    return int'(($realtime - sb.rx_phase) / (2.0 * sb.rx_period * SEGMENT_SYMBOLS));
  endfunction

  function automatic realtime overflow_cycles(realtime cycles);
    return cycles * sb.core_period;
  endfunction

  function automatic longint overflow_round(real value);
    return longint'($floor(value + 0.5));
  endfunction

  // the core_clk edge nearest a time, and the first one after it, on the grid of the last edge seen
  function automatic realtime overflow_nearest_edge(realtime t);
    return overflow_edge + real'(overflow_round((t - overflow_edge) / overflow_period)) * overflow_period;
  endfunction

  function automatic realtime overflow_edge_after(realtime t);
    realtime edge_time;
    edge_time = overflow_nearest_edge(t);
    if (edge_time <= t) edge_time += overflow_period;
    return edge_time;
  endfunction

  task automatic overflow_see_clock();
    @(posedge core_clk);
    overflow_edge = $realtime;
    @(posedge core_clk);
    overflow_period = $realtime - overflow_edge;
    overflow_edge = $realtime;
  endtask

  function automatic realtime overflow_start(realtime sck_edge);
    return sck_edge - 39.0 * 2.0 * SPI_HALF - SPI_HALF;
  endfunction

  task automatic overflow_positions(int segment [6], int symbol [6]);
    for (int k = 0; k < 6; k++) spi_write(SEQ_POS + k, {6'b0, 10'(symbol[k]), 8'b0, 8'(segment[k])});
  endtask

  // the first segment that starts far enough ahead for a core reset before it
  function automatic int overflow_group();
    int s;
    s = overflow_segment() + 1;
    if (sb.segment_time(s) < $realtime + 16000.0) s++;
    return s;
  endfunction

  // a core reset released shortly before the group start of segment s empties the tracker's queue and the
  // estimate ring. the output segment of the segment before has left by then
  task automatic overflow_reset(int s);
    realtime release_edge;
    release_edge = sb.segment_time(s) - 8000.0;
    sb.plan_group[s] = 1'b1;
    sb.plan_group[s + 1] = 1'b1;
    sb.mark_reset(CTRL_CORE_RESET, release_edge - 2125.0, release_edge);
    soft_reset(CTRL_CORE_RESET, release_edge, 1'b1);
    overflow_queue.reset();
    overflow_ring.reset();
    overflow_tick = s - 1;
  endtask

  // segment starts up to segment s, each of which gives the ring the output's segment number
  function automatic void overflow_ticks(int s);
    while (overflow_tick < s) begin
      overflow_tick++;
      overflow_ring.segment_start(overflow_tick - OVERFLOW_DELAY);
    end
  endfunction

  // ERROR_COUNT and then IRQ_STATUS after a detection, against the model. with alone, no other event may
  // have changed either register since the last read and clear
  task automatic overflow_read(string what, bit lost, int errors, bit alone, output logic [31:0] status);
    logic [31:0] count;
    logic [31:0] expected;
    logic [31:0] mask;
    mask = alone ? 32'h7F : 32'h48;
    spi_read(ERROR_COUNT, count);
    spi_read(IRQ_STATUS, status);
    if (int'(count[15:8]) - int'(overflow_count[15:8]) != errors) begin
      $display("ERROR: %s: ERROR_COUNT schedule_error rose by %0d, the model %0d at %0.1f ns", what,
               int'(count[15:8]) - int'(overflow_count[15:8]), errors, $realtime);
      sb.errors++;
    end
    if (count[7:0] != overflow_count[7:0] || (alone && count[31:16] != overflow_count[31:16])) begin
      $display("ERROR: %s: ERROR_COUNT %08h after %08h, where only schedule_error may change at %0.1f ns", what, count, overflow_count, $realtime);
      sb.errors++;
    end
    overflow_count = count;
    expected = {25'd0, lost, 2'd0, errors > 0, 3'd0};
    if ((status & mask) !== (expected & mask)) begin
      $display("ERROR: %s: IRQ_STATUS %08h, the model %08h under mask %08h at %0.1f ns", what, status, expected, mask, $realtime);
      sb.errors++;
    end
    if (irq !== status[6]) begin
      $display("ERROR: %s: irq %b with IRQ_STATUS %08h and IRQ_ENABLE 00000040 at %0.1f ns", what, irq, status, $realtime);
      sb.errors++;
    end
  endtask

  // the schedule_error field must stay below 255 through a phase's twenty events
  function automatic void overflow_room();
    if (overflow_count[15:8] > 8'd200) begin
      $display("BENCH ERROR: ERROR_COUNT schedule_error at %0d before the queue overflow stretch", overflow_count[15:8]);
      sb.errors++;
    end
  endfunction

  // the first lost sequence: irq rises in the cycle after bit 6 is set, which places the event. a clear timed
  // on the core_clk grid then gives the cycle in which a write takes effect, from the fall of irq
  task automatic overflow_first_loss(string what, realtime detected, realtime rise_before);
    realtime sck_edge;
    realtime fall;
    int id;
    logic [31:0] value;
    if (sb.irq_rise_time == rise_before || sb.irq_rise_time < detected) begin
      $display("ERROR: %s: irq did not rise with queue_overflow alone enabled at %0.1f ns", what, $realtime);
      sb.errors++;
      overflow_offset = 0.0;
      overflow_latency = 0;
      return;
    end
    overflow_see_clock();
    overflow_offset = sb.irq_rise_time - overflow_period - detected;
    sck_edge = overflow_edge_after($realtime + 2500.0) - 0.5 * overflow_period;
    fall = 0.0;
    fork
      begin
        @(negedge irq);
        fall = $realtime;
      end
    join_none
    id = spi_submit(1'b0, IRQ_STATUS, 32'h7F, overflow_start(sck_edge));
    spi_wait(id, value);
    #(300.0);
    if (fall == 0.0) begin
      $display("ERROR: %s: irq did not fall when IRQ_STATUS was cleared at %0.1f ns", what, $realtime);
      sb.errors++;
      overflow_latency = 0;
      return;
    end
    overflow_latency = int'(overflow_round((fall - overflow_period - overflow_edge_after(sck_edge)) / overflow_period)) + 1;
    if (overflow_latency < 1 || overflow_latency > 8) begin
      $display("ERROR: a write to IRQ_STATUS took effect %0d core_clk cycles after its 40th rising edge", overflow_latency);
      sb.errors++;
      overflow_latency = 0;
    end
    if (sb.verbose) $display("queue overflow: event %0.1f ns after the symbol, writes take effect at the core_clk edge %0d after the 40th spi_sck edge",
                             overflow_offset, overflow_latency);
  endtask

  // a clear of bit 6 that takes effect in the cycle of a loss's event. returns the edge at which it takes effect
  task automatic overflow_aim_clear(realtime detected, output realtime effect);
    realtime event_edge;
    realtime sck_edge;
    int id;
    overflow_see_clock();
    event_edge = overflow_nearest_edge(detected + overflow_offset);
    sck_edge = event_edge - (real'(overflow_latency) - 0.5) * overflow_period;
    effect = overflow_edge_after(sck_edge) + real'(overflow_latency - 1) * overflow_period;
    id = spi_submit(1'b0, IRQ_STATUS, 32'h40, overflow_start(sck_edge));
  endtask

  // group starts one segment apart with six sequences each: the first sequence's job runs far longer than
  // the twelve detections take, so eight descriptors wait after the ninth and the last three are lost.
  // each detection lies more than OVERFLOW_MARGIN cycles before the earliest end of that job
  task automatic overflow_counting();
    int segment [6];
    int symbol [6];
    int group;
    int losses;
    realtime first_end;
    realtime rise_before;
    realtime effect;
    realtime closest;
    logic [31:0] status;
    longint first;
    for (int k = 0; k < 6; k++) begin
      segment[k] = 0;
      symbol[k] = OVERFLOW_FIRST + OVERFLOW_STEP * k;
    end
    overflow_positions(segment, symbol);
    spi_write(OUT_DELAY, OVERFLOW_DELAY);
    spi_write(COMMIT, 1);
    group = overflow_group();
    overflow_reset(group);
    spi_write(IRQ_STATUS, 32'h7F);
    spi_write(IRQ_ENABLE, 32'h40);
    spi_read(ERROR_COUNT, overflow_count);
    overflow_room();
    rise_before = sb.irq_rise_time;

    first = longint'(group) * SEGMENT_SYMBOLS + OVERFLOW_FIRST;
    first_end = sb.estimate_earliest(first);
    closest = 1.0e30;
    losses = 0;
    effect = 0.0;
    for (int j = 0; j < 12; j++) begin
      int g;
      int errors;
      bit lost;
      string what;
      longint symbol_index;
      realtime detected;
      g = group + j / 6;
      symbol_index = longint'(g) * SEGMENT_SYMBOLS + symbol[j % 6];
      detected = sb.symbol_time(symbol_index);
      what = $sformatf("queue overflow: detection %0d of 12", j + 1);
      overflow_ticks(g);
      lost = overflow_queue.detect();
      errors = schedule_error_events(j > 0, overflow_ring.detect(g));
      if (first_end - detected < closest) closest = first_end - detected;
      if (detected + overflow_cycles(OVERFLOW_MARGIN) >= first_end) begin
        $display("BENCH ERROR: %s at %0.1f ns is within %0.0f cycles of the earliest end of the first job at %0.1f ns",
                 what, detected, OVERFLOW_MARGIN, first_end);
        sb.errors++;
      end

      // the second loss meets a clear of bit 6 in its own cycle, and the bit stays set
      if (lost && losses == 1 && overflow_latency > 0) overflow_aim_clear(detected, effect);
      wait_until(detected + 300.0);
      overflow_read(what, lost, errors, 1'b1, status);
      if (lost && losses == 1 && effect > 0.0) begin
        int apart;
        apart = int'(overflow_round((effect - (sb.irq_rise_time - overflow_period)) / overflow_period));
        if (sb.irq_rise_time < detected || apart != 0) begin
          $display("BENCH ERROR: %s: the clear took effect %0d cycles from the event's, irq rose at %0.1f ns", what, apart, sb.irq_rise_time);
          sb.errors++;
        end
      end
      if (!lost && sb.irq_rise_time != rise_before) begin
        $display("ERROR: %s: irq rose at %0.1f ns with queue_overflow alone enabled and no sequence lost", what, sb.irq_rise_time);
        sb.errors++;
        rise_before = sb.irq_rise_time;
      end
      if (lost && losses == 0) begin
        overflow_first_loss(what, detected, rise_before);
      end else begin
        spi_write(IRQ_STATUS, status & 32'h7F);
      end
      rise_before = sb.irq_rise_time;
      losses += lost;
    end
    overflow_losses += losses;
    $display("queue overflow: %0d of 12 detections lost behind one job, the last %0.0f cycles before its earliest end",
             losses, closest / sb.core_period);
    if (losses != 3) begin
      $display("BENCH ERROR: the model loses %0d sequences of twelve", losses);
      sb.errors++;
    end
  endtask

  // a sequence that the framer keeps, lost while the output no longer needs its ring slot, so that bit 6 alone
  // shows it. eight descriptors wait behind the first job, which ends within the 32 symbols after its
  // correlation in which the framer still drops sequences. one dropped after the job's end refills the queue,
  // and the next kept sequence is lost. the model does not place the job's end in those symbols, so the dropped sequence stands
  // where simulation finds the job ended, and the bench fails if bit 6 shows that it had not
  task automatic overflow_kept();
    int segment [6];
    int symbol [6];
    int group;
    int losses;
    longint first;
    realtime first_latest;
    realtime second_earliest;
    logic [31:0] status;
    segment = '{0, 0, 0, 3, 3, 255};
    symbol = '{OVERFLOW_FIRST, OVERFLOW_FIRST + OVERFLOW_STEP, OVERFLOW_FIRST + 2 * OVERFLOW_STEP, OVERFLOW_RESUME, OVERFLOW_KEPT, 0};
    overflow_positions(segment, symbol);
    group = overflow_group();
    overflow_reset(group);
    spi_write(IRQ_STATUS, 32'h7F);
    spi_read(ERROR_COUNT, overflow_count);
    overflow_room();

    first = longint'(group) * SEGMENT_SYMBOLS + OVERFLOW_FIRST;
    first_latest = sb.estimate_latest(first);
    second_earliest = sb.estimate_earliest(first) + overflow_cycles(256.0 * 39.0);
    losses = 0;
    for (int j = 0; j < 11; j++) begin
      int g;
      int errors;
      bit lost;
      bit dropped;
      string what;
      longint symbol_index;
      realtime detected;
      g = (j < 6) ? group : (j < 9) ? group + 1 : group + 4;
      symbol_index = longint'(g) * SEGMENT_SYMBOLS + ((j < 6) ? OVERFLOW_FIRST + OVERFLOW_STEP * j
                                                     : (j < 9) ? OVERFLOW_FIRST + OVERFLOW_STEP * (j - 6)
                                                     : (j == 9) ? OVERFLOW_RESUME : OVERFLOW_KEPT);
      detected = sb.symbol_time(symbol_index);
      what = (j < 9) ? $sformatf("kept sequence lost: detection %0d of 11", j + 1)
           : (j == 9) ? "kept sequence lost: the sequence dropped as the buffer writes again"
           : "kept sequence lost: the sequence that the framer keeps";
      dropped = (j > 0 && j < 10);

      // the first job ends between the ninth detection and the tenth
      if (j == 9) overflow_queue.job_end();
      if (j < 9 && detected + overflow_cycles(OVERFLOW_MARGIN) >= sb.estimate_earliest(first)) begin
        $display("BENCH ERROR: %s at %0.1f ns is within %0.0f cycles of the earliest end of the first job", what, detected, OVERFLOW_MARGIN);
        sb.errors++;
      end
      if (j == 10 && (detected < first_latest + overflow_cycles(OVERFLOW_MARGIN) || detected + overflow_cycles(OVERFLOW_MARGIN) > second_earliest)) begin
        $display("BENCH ERROR: %s at %0.1f ns is not %0.0f cycles after the first job's latest end at %0.1f ns and before the second's earliest at %0.1f ns",
                 what, detected, OVERFLOW_MARGIN, first_latest, second_earliest);
        sb.errors++;
      end
      overflow_ticks(g);
      lost = overflow_queue.detect();
      errors = schedule_error_events(dropped, overflow_ring.detect(g));
      wait_until(detected + 300.0);
      overflow_read(what, lost, errors, j < 9, status);
      if (j == 9 && status[6]) begin
        $display("BENCH ERROR: %s found the queue full, so the first job had not ended and the kept sequence is not lost", what);
        sb.errors++;
      end
      spi_write(IRQ_STATUS, status & 32'h7F);
      if (j == 0) spi_write(COMMIT, 1);
      losses += lost;
    end
    overflow_losses += losses;
    if (losses != 1) begin
      $display("BENCH ERROR: the model loses %0d sequences where the kept one alone is lost", losses);
      sb.errors++;
    end
  endtask

  task automatic queue_overflow_stretch();
    realtime start;
    spi_expect(ID, 32'hFFFFFFFF, 32'h59434503, "ID");

    // bit 6 holds through a write to another register with bit 6 at 0
    spi_write(IRQ_ENABLE, 32'h40);
    spi_write(OUT_DELAY, OVERFLOW_DELAY);
    spi_expect(IRQ_ENABLE, 32'hFFFFFFFF, 32'h40, "IRQ_ENABLE with queue_overflow alone");
    spi_write(IRQ_ENABLE, 32'h3F);
    spi_expect(IRQ_ENABLE, 32'hFFFFFFFF, 32'h3F, "IRQ_ENABLE after queue_overflow was written with 0");

    // the stream runs on past the run's end
    overflow_queue = new();
    overflow_ring = new();
    overflow_losses = 0;
    overflow_latency = 0;
    start = $realtime;
    sb.run_segments = overflow_segment() + 14;
    overflow_counting();
    if (sb.lanes == 12) begin
      overflow_kept();
    end else begin
      $display("queue overflow: the kept sequence lost with its slot free is arranged for 12 lanes, and not run at %0d", sb.lanes);
    end
    $display("queue overflow: %0d lost sequences checked in %0.0f us", overflow_losses, ($realtime - start) / 1000.0);
  endtask
