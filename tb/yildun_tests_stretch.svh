    // long stretches without an estimate: the output's m moves 32,768 and 65,536 segments and more past every
    // estimate that the ring holds. the stretch is made of short segments, a segment sync every 16 symbols, so
    // that a stream segment carries 52 segment numbers. the segments of the stretch leave at the tx port's pace
    // and are counted, not compared; the two stream segments after it are not compared either, while the tx port
    // sends what it holds from the stretch. every other output segment is compared with the model, which counts
    // the short segments' numbers

    localparam int STRETCH_STEP = 16;
    localparam int STRETCH_STARTS = SEGMENT_SYMBOLS / STRETCH_STEP;

    // stream segments s to s + count - 1 on short segments; returns the segment numbers that they take
    function automatic int short_stretch(int s, int count);
      for (int i = 0; i < count; i++) void'(short_segments(s + i, STRETCH_STEP, SEGMENT_SYMBOLS));
      sb.short_numbered = 1'b1;
      sb.unmapped_from = sb.segment_time(s);
      sb.unmapped_to = sb.segment_time(s + count + 2);
      sb.unchecked_from = sb.unmapped_from;
      sb.unchecked_to = sb.unmapped_to;
      return count * STRETCH_STARTS;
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

    // segment numbers from t(0), the first sequence's, to the start of symbol n of stream segment s
    function automatic int numbers_after_first(int s, int n);
      sb.framer_advance(s);
      return sb.seg_number[s] - sb.sequences[0].number + (sb.short_step.exists(s) ? n / STRETCH_STEP : 0);
    endfunction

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
        distance = numbers_after_first(s0 + i, 400) - 4;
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
