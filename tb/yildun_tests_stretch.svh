    // long stretches without an estimate: the output's m moves 32,768 and 65,536 segments and more past every
    // estimate that the ring holds. the stretch is made of short segments: a segment sync every 16 symbols in the
    // long runs, so that a stream segment carries 52 segment numbers, and on every symbol in the sign-off run.
    // the segments of the stretch leave at the tx port's pace and are counted, not compared; the two stream
    // segments after it are not compared either, while the tx port sends what it holds from the stretch. every
    // other output segment is compared with the model, which counts the short segments' numbers

    localparam int STRETCH_STEP = 16;

    // stream segments s to s + count - 1 on short segments; returns the segment numbers that they take
    function automatic int short_stretch(int s, int count, int step = STRETCH_STEP);
      for (int i = 0; i < count; i++) void'(short_segments(s + i, step, SEGMENT_SYMBOLS));
      sb.short_numbered = 1'b1;
      sb.unmapped_from.push_back(sb.segment_time(s));
      sb.unmapped_to.push_back(sb.segment_time(s + count + 2));
      return count * (SEGMENT_SYMBOLS / step);
    endfunction

    // every SEQ_POS entry on segment offset 0, symbol 200, so that a group start gives one sequence, of k = 0
    function automatic config_t one_sequence_config(int w0, int step);
      config_t c;
      c = sb.reset_config;
      for (int k = 0; k < 6; k++) begin
        c.seq_segment[k] = 8'd0;
        c.seq_symbol[k] = 10'd200;
        c.bracket[k].w0 = w0;
        c.bracket[k].step = step;
      end
      return c;
    endfunction

    // segment numbers from t(0), the sequence first's, to the start of symbol n of stream segment s
    function automatic int numbers_after(int first, int s, int n);
      sb.framer_advance(s);
      return sb.seg_number[s] - sb.sequences[first].number + (sb.short_step.exists(s) ? n / sb.short_step[s] : 0);
    endfunction

    // the output segments in the bracket of sequence first compared with both estimates, among stream segments
    // from to to, whose m - t(e) lies in [low, high)
    function automatic int two_ended_compared(int first, int from, int to, int low, int high);
      int compared;
      compared = 0;
      for (int s = from; s <= to; s++) begin
        int m;
        int words [OUTPUT_WORDS];
        bit late;
        if (sb.expected_output(s, m, words, late) == 1 && !late && sb.output_seen.exists(s) && sb.bracket_index(sb.seg_epoch[s], m) == first
            && m - sb.sequences[first].number >= low && m - sb.sequences[first].number < high) begin
          if (sb.verbose) $display("stream segment %0d: m - t(e) = %0d, estimates e and e + 1 compared", s, m - sb.sequences[first].number);
          compared++;
        end
      end
      return compared;
    endfunction

    // the first sequence of the epoch that stream segment s begins
    function automatic int first_of_epoch(int s);
      sb.framer_advance(s);
      foreach (sb.sequences[i]) if (sb.sequences[i].epoch == sb.seg_epoch[s]) return i;
      return -1;
    endfunction

    // the same rules in the sign-off bench, as the last step of the late run, on segments of one symbol, so that
    // 79 stream segments carry 65,728 segment numbers. a core reset starts a new epoch before a group start that
    // gives one sequence; W0 = 0 and STEP = 1, OUT_DELAY 12, FILTER alpha 255 and IRQ_ENABLE 0. the host reads
    // IRQ_STATUS once a stream segment (832 segment starts) across the stretch, which must show late_estimate or
    // output_underrun, and clears both. every path gain of the channel changes sign as the stretch starts, so
    // estimate 1 lies far from estimate 0. after the stretch a group start gives t(1): the segments of bracket 0
    // sent once estimate 1 is complete lie 65,723 to 65,730 segments after t(0), weight 1.0, and then OUT_DELAY
    // 1023 takes m back to 64,721 and on, below 65,536 again, where the weight is m - t(0) itself. the model
    // compares every one of them
    task automatic stretch_step();
      config_t c;
      int g0;
      int s0;
      int count;
      int numbers;
      int gb;
      int first;
      int reads;
      int missed;
      int far;
      int back;
      realtime release_edge;
      logic [31:0] status;
      c = one_sequence_config(0, 1);
      spi_write(IRQ_ENABLE, 32'h0);
      spi_write(OUT_DELAY, 12);
      spi_write(FILTER, {21'b0, 3'd3, 8'd255});
      write_config(c);
      spi_write(COMMIT, 1);
      g0 = overflow_group() + 1;
      sb.plan_group[g0] = 1'b1;
      s0 = g0 + 2;
      count = 79;
      numbers = short_stretch(s0, count, 1);
      gb = s0 + count + 1;
      sb.plan_group[gb] = 1'b1;
      sb.run_segments = gb + 18;
      release_edge = sb.segment_time(g0) - 8000.0;
      sb.mark_reset(CTRL_CORE_RESET, release_edge - 2125.0, release_edge);
      soft_reset(CTRL_CORE_RESET, release_edge, 1'b1);
      wait_segment(s0);
      for (int p = 0; p < PATHS; p++) begin
        sb.link.gain_i[p] = -sb.link.gain_i[p];
        sb.link.gain_q[p] = -sb.link.gain_q[p];
      end
      wait_segment(s0, 400);
      spi_write(IRQ_STATUS, 32'h30);
      first = first_of_epoch(g0);
      reads = 0;
      missed = 0;
      for (int i = 1; i < count; i++) begin
        wait_segment(s0 + i, 400);
        spi_read(IRQ_STATUS, status);
        reads++;
        if ((status & 32'h30) == 0) begin
          if (missed < 4) $display("ERROR: stretch: IRQ_STATUS reads %08h with m %0d segments after t(0): no late_estimate and no output_underrun over 832 segment starts",
                                   status, numbers_after(first, s0 + i, 400) - 12);
          missed++;
        end
        spi_write(IRQ_STATUS, 32'h30);
      end
      if (missed > 0) begin
        $display("ERROR: stretch: %0d of %0d reads show neither late_estimate nor output_underrun", missed, reads);
        sb.errors++;
      end
      spi_write(OUT_DELAY, 1023, sb.symbol_time(longint'(gb + 12) * SEGMENT_SYMBOLS + 400));
      finish_run(sb.run_segments - 1);
      far = two_ended_compared(first, gb, gb + 12, 65536, 1 << 30);
      back = two_ended_compared(first, gb + 13, sb.run_segments - 1, 65536 - 1023, 65536);
      $display("stretch: %0d segment numbers on segments of one symbol, %0d reads of IRQ_STATUS, %0d without an event; %0d segments of bracket 0 compared with both estimates past 65,536, %0d after the step back below it",
               numbers, reads, missed, far, back);
      if (first < 0 || far < 3 || back < 3) begin
        $display("BENCH ERROR: stretch compared %0d and %0d segments of bracket 0 with both estimates, fewer than 3", far, back);
        sb.errors++;
      end
      if (first < 0 || sb.sequences.size() != first + 2) begin
        $display("BENCH ERROR: stretch models %0d sequences in its epoch, not 2", sb.sequences.size() - first);
        sb.errors++;
      end
    endtask

    // case A: one estimate, then 66,040 segment numbers without a group start, OUT_DELAY 4, IRQ_ENABLE 0. every
    // segment start must use estimate 0 at both ends and raise late_estimate, or raise output_underrun while the
    // tx port holds both halves, however far m lies past t(0): the host reads IRQ_STATUS and clears both bits
    // every 20 stream segments (1,040 segment numbers) and each read must show one of them
    task automatic test_stretch_late();
      config_t c;
      int g0;
      int s0;
      int count;
      int numbers;
      int reads;
      int missed;
      logic [31:0] status;
      c = one_sequence_config(16384, 256);
      g0 = sb.first_group(c);
      sb.plan_group[g0] = 1'b1;
      s0 = g0 + 7;
      count = 1270;
      numbers = short_stretch(s0, count);
      sb.run_segments = s0 + count + 8;
      startup(1'b0);
      configure(4, 64, 3, 32'h0);
      write_config(c);
      spi_write(COMMIT, 1);
      load_table();
      wait_segment(s0, 400);
      spi_write(IRQ_STATUS, 32'h30);
      reads = 0;
      missed = 0;
      for (int i = 20; i < count; i += 20) begin
        int distance;
        wait_segment(s0 + i, 400);
        spi_read(IRQ_STATUS, status);
        distance = numbers_after(0, s0 + i, 400) - 4;
        reads++;
        if ((status & 32'h30) == 0) begin
          if (missed < 4) $display("ERROR: stretch_late: IRQ_STATUS reads %08h with m %0d segments after t(0): no late_estimate and no output_underrun over 1,040 segment starts",
                                   status, distance);
          missed++;
        end
        spi_write(IRQ_STATUS, 32'h30);
      end
      if (missed > 0) begin
        $display("ERROR: stretch_late: %0d of %0d reads show neither late_estimate nor output_underrun", missed, reads);
        sb.errors++;
      end
      finish_run(sb.run_segments - 1);
      $display("stretch_late: %0d segment numbers without an estimate, %0d reads of IRQ_STATUS, %0d without an event", numbers, reads, missed);
      if (sb.sequences.size() != 1) begin
        $display("BENCH ERROR: stretch_late models %0d sequences, not 1", sb.sequences.size());
        sb.errors++;
      end
    endtask

    // case B: twelve estimates from group starts 30 segments apart fill the ring, then 40,040 segment numbers
    // without a group start, then two more groups. no sequence is dropped, and no detection after the stretch
    // finds a slot whose estimate the output still needs, so ERROR_COUNT.schedule_error stays 0
    task automatic test_stretch_schedule();
      config_t c;
      int g0;
      int s0;
      int count;
      int numbers;
      int ga;
      logic [31:0] value;
      logic [31:0] status;
      c = sb.reset_config;
      for (int k = 0; k < 6; k++) begin
        c.seq_segment[k] = 8'(5 * k);
        c.seq_symbol[k] = 10'(100 + sb.link.next_random() % 600);
        c.bracket[k].step = 65536 / 5;
        c.bracket[k].w0 = 65536 / 10;
      end
      g0 = sb.first_group(c);
      sb.plan_group[g0] = 1'b1;
      sb.plan_group[g0 + 30] = 1'b1;
      s0 = g0 + 62;
      count = 770;
      numbers = short_stretch(s0, count);
      ga = s0 + count + 3;
      sb.plan_group[ga] = 1'b1;
      sb.plan_group[ga + 30] = 1'b1;
      sb.run_segments = ga + 30 + 25 + 8;
      startup(1'b0);
      configure(11, 64, 3, 32'h0);
      write_config(c);
      spi_write(COMMIT, 1);
      load_table();
      wait_segment(ga - 1, 400);
      spi_read(ERROR_COUNT, value);
      if (value[15:8] != 8'd0) begin
        $display("ERROR: stretch_schedule: ERROR_COUNT.schedule_error reads %0d before the first group start after the stretch", value[15:8]);
        sb.errors++;
      end
      finish_run(sb.run_segments - 1);
      spi_read(ERROR_COUNT, value);
      spi_read(IRQ_STATUS, status);
      sb.framer_advance(sb.run_segments - 1);
      $display("stretch_schedule: %0d segment numbers without a group start, ERROR_COUNT %08h at the end, %0d sequences modelled, %0d dropped",
               numbers, value, sb.sequences.size(), sb.dropped_count());
      if (value[15:8] != 8'd0) begin
        $display("ERROR: stretch_schedule: ERROR_COUNT.schedule_error reads %0d after the detections that follow the stretch, expected 0", value[15:8]);
        sb.errors++;
      end
      if (status[IRQ_SCHEDULE_ERROR]) begin
        $display("ERROR: stretch_schedule: IRQ_STATUS reads %08h, schedule_error raised", status);
        sb.errors++;
      end
      if (sb.sequences.size() != 24 || sb.dropped_count() != 0) begin
        $display("BENCH ERROR: stretch_schedule models %0d sequences with %0d dropped, not 24 and none", sb.sequences.size(), sb.dropped_count());
        sb.errors++;
      end
    endtask

    // case C: as case A with W0 = 0 and STEP = 1 and OUT_DELAY 12, and 65,624 segment numbers, then a group start
    // one stream segment after the stretch. the segments of bracket 0 sent once estimate 1 is complete have
    // m - t(0) above 65,536, so their weight is 1.0 and they carry estimate 1 alone; the model compares them
    task automatic test_stretch_weight();
      config_t c;
      int g0;
      int s0;
      int count;
      int numbers;
      int gb;
      int checked;
      c = one_sequence_config(0, 1);
      g0 = sb.first_group(c);
      sb.plan_group[g0] = 1'b1;
      s0 = g0 + 7;
      count = 1262;
      numbers = short_stretch(s0, count);
      gb = s0 + count + 1;
      sb.plan_group[gb] = 1'b1;
      sb.run_segments = gb + 20;
      startup(1'b0);
      configure(12, 64, 3, 32'h0);
      write_config(c);
      spi_write(COMMIT, 1);
      load_table();
      finish_run(sb.run_segments - 1);

      // the segments of bracket 0 that used both estimates and were compared
      checked = 0;
      for (int s = gb; s < gb + 14; s++) begin
        int m;
        int words [OUTPUT_WORDS];
        bit late;
        if (sb.expected_output(s, m, words, late) == 1 && !late && sb.output_seen.exists(s) && sb.bracket_index(sb.seg_epoch[s], m) == 0) begin
          if (sb.verbose) $display("stream segment %0d: m - t(0) = %0d, estimates 0 and 1", s, m - sb.sequences[0].number);
          checked++;
        end
      end
      $display("stretch_weight: %0d segment numbers without an estimate, %0d segments of bracket 0 compared with both estimates", numbers, checked);
      if (checked < 3) begin
        $display("BENCH ERROR: stretch_weight compared %0d segments of bracket 0 with both estimates, fewer than 3", checked);
        sb.errors++;
      end
      if (sb.sequences.size() != 2) begin
        $display("BENCH ERROR: stretch_weight models %0d sequences, not 2", sb.sequences.size());
        sb.errors++;
      end
    endtask

    // every slot of the ring as the bracket of a long stretch: nine group starts, each giving one sequence, and
    // after each of the first eight a stretch of 65,728 segment numbers on segments of one symbol, so that
    // estimate p, in slot p, is the bracket before estimate p + 1. W0 = 0, STEP = 1, FILTER alpha 255, and every
    // path gain changes sign at each stretch's start. after group start p + 1 the segments of bracket p sent
    // with both estimates lie 65,739 to 65,746 segments after t(p), weight 1.0, and OUT_DELAY 1023 then takes m
    // back to 64,737 and on, where the weight is m - t(p) itself; OUT_DELAY 12 again before the next stretch.
    // the sign-off bench's step reaches the laps of slot 0 alone, and the lap logic is one copy for each slot
    task automatic test_stretch_slots();
      config_t c;
      int g [9];
      int s0 [8];
      int numbers;
      int far [8];
      int back [8];
      int short_slots;
      string counts;
      c = one_sequence_config(0, 1);
      g[0] = 4;
      while (sb.symbol_time(longint'(g[0]) * SEGMENT_SYMBOLS + 200 + 1246) < 600000.0) g[0]++;
      numbers = 0;
      for (int p = 0; p < 8; p++) begin
        sb.plan_group[g[p]] = 1'b1;
        s0[p] = g[p] + 18;
        numbers += short_stretch(s0[p], 79, 1);
        g[p + 1] = s0[p] + 79 + 1;
      end
      sb.plan_group[g[8]] = 1'b1;
      sb.run_segments = g[8] + 20;
      startup(1'b0);
      configure(12, 255, 3, 32'h0);
      write_config(c);
      spi_write(COMMIT, 1);
      spi_write(TABLE_ADDR, 0);
      for (int w = 0; w < 64; w++) begin
        spi_write(TABLE_DATA_LO, sb.table_word[w][31:0]);
        spi_write(TABLE_DATA_HI, sb.table_word[w][63:32]);
      end
      sb.table_loaded_time[0] = $realtime;
      for (int p = 0; p <= 8; p++) begin
        if (p > 0) begin
          spi_write(OUT_DELAY, 1023, sb.symbol_time(longint'(g[p] + 12) * SEGMENT_SYMBOLS + 400));
          spi_write(OUT_DELAY, 12, sb.symbol_time(longint'(g[p] + 17) * SEGMENT_SYMBOLS + 400));
        end
        if (p < 8) begin
          wait_segment(s0[p]);
          for (int q = 0; q < PATHS; q++) begin
            sb.link.gain_i[q] = -sb.link.gain_i[q];
            sb.link.gain_q[q] = -sb.link.gain_q[q];
          end
        end
      end
      finish_run(sb.run_segments - 1);
      short_slots = 0;
      counts = "";
      for (int p = 0; p < 8; p++) begin
        far[p] = two_ended_compared(p, g[p + 1], g[p + 1] + 12, 65536, 1 << 30);
        back[p] = two_ended_compared(p, g[p + 1] + 13, g[p + 1] + 17, 65536 - 1023, 65536);
        if (far[p] < 3 || back[p] < 3) short_slots++;
        counts = {counts, $sformatf(" %0d/%0d", far[p], back[p])};
      end
      $display("stretch_slots: %0d segment numbers on segments of one symbol; segments of the bracket of slots 0 to 7 compared with both estimates past 65,536 and after the step back below it:%s",
               numbers, counts);
      if (short_slots > 0) begin
        $display("BENCH ERROR: stretch_slots compared fewer than 3 segments past 65,536 or after the step back in %0d slots", short_slots);
        sb.errors++;
      end
      if (sb.sequences.size() != 9) begin
        $display("BENCH ERROR: stretch_slots models %0d sequences, not 9", sb.sequences.size());
        sb.errors++;
      end
    endtask
