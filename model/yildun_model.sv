package yildun_model;

  localparam int TAPS = 256;
  localparam int SEQUENCE_LENGTH = 1024;
  localparam int PRECURSOR = 32;
  localparam int WINDOW_LENGTH = 1279;
  localparam int SEGMENT_SYMBOLS = 832;
  localparam int OUTPUT_WORDS = 512;
  localparam int ESTIMATE_SLOTS = 8;

  localparam int ATAN [16] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0};
  localparam longint CORDIC_SCALE = 19898;

  typedef struct packed {
    logic [TAPS-1:0][15:0] i;
    logic [TAPS-1:0][15:0] q;
  } taps_t;

  typedef struct packed {
    int unsigned w0;
    int unsigned step;
    int unsigned ratio;
    int unsigned reciprocal;
  } bracket_t;

  typedef struct packed {
    int   segment;
    bit   dropped;
    bracket_t bracket;
    taps_t taps;
  } estimate_t;

  // integer helpers

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1))) field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic int wrap16(longint value);
    return int'(wrap(value, 16));
  endfunction

  function automatic int tap_i(taps_t taps, int tap);
    return int'($signed(taps.i[tap]));
  endfunction

  function automatic int tap_q(taps_t taps, int tap);
    return int'($signed(taps.q[tap]));
  endfunction

  // training table word layout

  function automatic int table_symbol(logic [63:0] word, int n);
    logic [3:0] level;
    level = word[4 * (n % 16) +: 4];
    return int'($signed(level));
  endfunction

  // correlation and raw tap

  function automatic longint correlate(input int symbols[SEQUENCE_LENGTH], input int samples[WINDOW_LENGTH], input int tap);
    longint acc;
    acc = 0;
    for (int n = 0; n < SEQUENCE_LENGTH; n++) begin
      acc = acc + longint'(symbols[n]) * longint'(samples[n + tap]);
    end
    return acc;
  endfunction

  function automatic int raw_tap(longint acc);
    return int'(sat((acc + 128) >>> 8, 16));
  endfunction

  function automatic taps_t raw_estimate(input int symbols[SEQUENCE_LENGTH], input int samples_i[WINDOW_LENGTH], input int samples_q[WINDOW_LENGTH]);
    taps_t raw;
    for (int t = 0; t < TAPS; t++) begin
      raw.i[t] = 16'(raw_tap(correlate(symbols, samples_i, t)));
      raw.q[t] = 16'(raw_tap(correlate(symbols, samples_q, t)));
    end
    return raw;
  endfunction

  // cordic

  function automatic int cordic_vector(int x0, int y0);
    longint x;
    longint y;
    longint a;
    longint x_next;
    longint y_next;
    if (x0 < 0) begin
      x = -longint'(x0);
      y = -longint'(y0);
      a = 32768;
    end else begin
      x = x0;
      y = y0;
      a = 0;
    end
    x = wrap(x, 22);
    y = wrap(y, 22);
    for (int i = 0; i < 16; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        a = a + ATAN[i];
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        a = a - ATAN[i];
      end
      x = wrap(x_next, 22);
      y = wrap(y_next, 22);
    end
    return wrap16(a);
  endfunction

  function automatic void cordic_rotate(input int x0, input int y0, input int z0, output int out_x, output int out_y);
    longint x;
    longint y;
    longint z;
    longint x_next;
    longint y_next;
    int turn;
    turn = z0 & 32'hFFFF;
    if (turn >= 16384 && turn < 49152) begin
      x = -longint'(x0);
      y = -longint'(y0);
      z = wrap16(longint'(z0) - 32768);
    end else begin
      x = x0;
      y = y0;
      z = wrap16(z0);
    end
    x = wrap(x, 20);
    y = wrap(y, 20);
    z = wrap(z, 18);
    for (int i = 0; i < 16; i++) begin
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z = z - ATAN[i];
      end else begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z = z + ATAN[i];
      end
      x = wrap(x_next, 20);
      y = wrap(y_next, 20);
      z = wrap(z, 18);
    end
    out_x = int'(sat((x * CORDIC_SCALE) >>> 15, 16));
    out_y = int'(sat((y * CORDIC_SCALE) >>> 15, 16));
  endfunction

  // doppler tracker, one tap

  localparam int unsigned GAP_RATIO = 2048;

  function automatic int predicted_rotation(int phi, int unsigned ratio);
    return wrap16((longint'(phi) * longint'(ratio)) >>> 10);
  endfunction

  function automatic void track_unprimed(input int r_i, input int r_q, output int h_i, output int h_q, output int phi);
    h_i = r_i;
    h_q = r_q;
    phi = 0;
  endfunction

  function automatic void track_dropped(input int ratio, inout int h_i, inout int h_q, input int phi);
    int rotated_i;
    int rotated_q;
    cordic_rotate(h_i, h_q, predicted_rotation(phi, ratio), rotated_i, rotated_q);
    h_i = rotated_i;
    h_q = rotated_q;
  endfunction

  function automatic void track_measured(input int r_i, input int r_q, input int unsigned ratio, input int unsigned reciprocal,
                                         input int alpha, input int gain_shift, inout int h_i, inout int h_q, inout int phi);
    longint z_i;
    longint z_q;
    int theta;
    int predicted;
    int error;
    longint correction;
    int rotation;
    int rotated_i;
    int rotated_q;
    z_i = sat((longint'(r_i) * h_i + longint'(r_q) * h_q) >>> 14, 18);
    z_q = sat((longint'(r_q) * h_i - longint'(r_i) * h_q) >>> 14, 18);
    theta = cordic_vector(int'(z_i), int'(z_q));
    predicted = predicted_rotation(phi, ratio);
    error = wrap16(longint'(theta) - predicted);
    correction = (longint'(error) * longint'(reciprocal)) >>> 15;
    phi = wrap16(longint'(phi) + (correction >>> gain_shift));

    // after a gap the smoothed tap takes the measured phase, so none of the gap's prediction error stays in it
    rotation = (ratio >= GAP_RATIO) ? theta : predicted_rotation(phi, ratio);
    cordic_rotate(h_i, h_q, rotation, rotated_i, rotated_q);
    h_i = int'(sat(rotated_i + ((longint'(r_i - rotated_i) * alpha) >>> 8), 16));
    h_q = int'(sat(rotated_q + ((longint'(r_q - rotated_q) * alpha) >>> 8), 16));
  endfunction

  // interpolation and output

  // the bracket e of output segment m, t(e) <= m < t(e + 1), from the segment numbers t of the estimates
  // detected so far, of which the latest brackets every later m. -1 before t(0)
  function automatic int bracket_of(int m, int t [$]);
    for (int e = 0; e < t.size(); e++) begin
      if (t[e] <= m && (e + 1 == t.size() || m < t[e + 1])) return e;
    end
    return -1;
  endfunction

  function automatic int unsigned weight(int unsigned w0, int unsigned step, int segments);
    longint w;
    w = longint'(w0) + longint'(segments) * longint'(step);
    if (w > 65536) w = 65536;
    return int'(w);
  endfunction

  function automatic int interpolate(int h0, int h1, int unsigned w);
    longint d;
    d = longint'(h1) - h0;
    return int'(sat(h0 + ((d * longint'(w) + 32768) >>> 16), 16));
  endfunction

  function automatic int output_word(int value);
    return int'(sat((longint'(value) + 8) >>> 4, 12));
  endfunction

  // tracker and estimate state

  class estimator;

    int h_i [TAPS];
    int h_q [TAPS];
    int phi [TAPS];
    bit primed;
    int count;
    estimate_t estimates [int];

    function new();
      reset();
    endfunction

    function void reset();
      primed = 0;
      count = 0;
      estimates.delete();
    endfunction

    // the tracker reads the bracket entry of the estimate before, which holds the bracket ending here
    function int add(int segment, bracket_t bracket, bit dropped, taps_t raw, int alpha, int gain_shift);
      estimate_t entry;
      bracket_t ending;
      int e;
      e = count;
      if (primed) ending = estimates[e - 1].bracket;
      for (int t = 0; t < TAPS; t++) begin
        if (!primed && dropped) begin
          h_i[t] = 0;
          h_q[t] = 0;
          phi[t] = 0;
        end else if (!primed) begin
          track_unprimed(tap_i(raw, t), tap_q(raw, t), h_i[t], h_q[t], phi[t]);
        end else if (dropped) begin
          track_dropped(ending.ratio, h_i[t], h_q[t], phi[t]);
        end else begin
          track_measured(tap_i(raw, t), tap_q(raw, t), ending.ratio, ending.reciprocal, alpha, gain_shift, h_i[t], h_q[t], phi[t]);
        end
        entry.taps.i[t] = 16'(h_i[t]);
        entry.taps.q[t] = 16'(h_q[t]);
      end
      entry.segment = segment;
      entry.dropped = dropped;
      entry.bracket = bracket;
      estimates[e] = entry;
      if (!dropped) primed = 1;
      count = count + 1;
      return e;
    endfunction

    function void output_segment(int m, int e, bit late, output int words[OUTPUT_WORDS]);
      estimate_t first;
      estimate_t second;
      int unsigned w;
      first = estimates[e];
      second = (late || !estimates.exists(e + 1)) ? first : estimates[e + 1];
      w = weight(first.bracket.w0, first.bracket.step, m - first.segment);
      for (int t = 0; t < TAPS; t++) begin
        words[2 * t] = output_word(interpolate(tap_i(first.taps, t), tap_i(second.taps, t), w));
        words[2 * t + 1] = output_word(interpolate(tap_q(first.taps, t), tap_q(second.taps, t), w));
      end
    endfunction

  endclass

  // error counts, release 1.3: one saturating field per error event of IRQ_STATUS, bits 2 to 5

  localparam int ERROR_FIELDS = 4;
  localparam int ERROR_FIELD_MAX = 255;

  // one core_clk cycle: a write subtracts first, then the cycle's events count
  function automatic logic [31:0] error_count_next(logic [31:0] count, bit write, logic [31:0] data, logic [ERROR_FIELDS-1:0] events);
    logic [31:0] next;
    for (int f = 0; f < ERROR_FIELDS; f++) begin
      int value;
      value = int'(count[8 * f +: 8]);
      if (write) value = (value > int'(data[8 * f +: 8])) ? value - int'(data[8 * f +: 8]) : 0;
      if (events[f] && value < ERROR_FIELD_MAX) value++;
      next[8 * f +: 8] = 8'(value);
    end
    return next;
  endfunction

  // what one segment start raises, as {output_underrun, late_estimate}: a missing first estimate is late
  // alone, and full buffer halves are an underrun alone even when the second estimate is not ready either
  function automatic logic [1:0] segment_start_events(bit first_complete, bit second_ready, bit halves_full);
    if (!first_complete) return 2'b01;
    if (halves_full) return 2'b10;
    return {1'b0, !second_ready};
  endfunction

  class error_counter;

    logic [31:0] count;

    function new();
      clear();
    endfunction

    function void clear();
      count = '0;
    endfunction

    // n events of field f, each in a cycle of its own
    function void add(int f, int n);
      logic [ERROR_FIELDS-1:0] events;
      events = '0;
      events[f] = 1'b1;
      for (int i = 0; i < n; i++) count = error_count_next(count, 1'b0, '0, events);
    endfunction

    function void subtract(logic [31:0] data);
      count = error_count_next(count, 1'b1, data, '0);
    endfunction

    // a write and the events of the same cycle
    function void write_with_events(logic [31:0] data, logic [ERROR_FIELDS-1:0] events);
      count = error_count_next(count, 1'b1, data, events);
    endfunction

    function int field(int f);
      return int'(count[8 * f +: 8]);
    endfunction

  endclass

  // descriptor queue and estimate ring, release 2.1.1

  localparam int QUEUE_DEPTH = 8;

  // the tracker runs one job and holds up to eight descriptors waiting. the model counts no cycles, so the
  // caller gives detections and job ends in the order in which they occur, which it must know with a margin
  class descriptor_queue;

    int waiting;
    bit running;

    function new();
      reset();
    endfunction

    function void reset();
      waiting = 0;
      running = 0;
    endfunction

    // 1 when the sequence finds eight descriptors waiting and is lost
    function bit detect();
      if (waiting == QUEUE_DEPTH) return 1;
      if (running) begin
        waiting++;
      end else begin
        running = 1;
      end
      return 0;
    endfunction

    function void job_end();
      running = 0;
      if (waiting > 0) begin
        waiting--;
        running = 1;
      end
    endfunction

  endclass

  // ring slots of the estimates, one per detected sequence, lost ones included. a slot holds its estimate e
  // until the sequence of e + 8 takes it, and the output still needs e while the output segment of the latest
  // segment start lies before t(e + 1)
  class estimate_ring;

    bit known [ESTIMATE_SLOTS];
    int segment [ESTIMATE_SLOTS];
    int next_slot;
    int output_segment;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (known[i]) known[i] = 0;
      next_slot = 0;
      output_segment = 0;
    endfunction

    function void segment_start(int m);
      output_segment = m;
    endfunction

    // 1 when the slot that the sequence takes still holds an estimate that the output needs
    function bit detect(int number);
      int after;
      bit in_use;
      after = (next_slot + 1) % ESTIMATE_SLOTS;
      in_use = known[next_slot] && !(known[after] && output_segment >= segment[after]);
      known[next_slot] = 1;
      segment[next_slot] = number;
      next_slot = (next_slot + 1) % ESTIMATE_SLOTS;
      return in_use;
    endfunction

  endclass

  // schedule_error events of one detected sequence, each in a cycle of its own: the framer's when it drops the
  // sequence, and the interpolator's when the output still needs its slot. losing it in the queue adds none
  function automatic int schedule_error_events(bit dropped, bit slot_in_use);
    return int'(dropped) + int'(slot_in_use);
  endfunction

endpackage
