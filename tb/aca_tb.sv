// Sunflower-ACA top-level testbench
`timescale 1ns/1ps

module aca_tb;
  import aca_tb_pkg::*;

  // Design ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  key_t         desc_key = '0;
  logic [13:0]  desc_length = '0;
  logic [3:0]   desc_class = '0;
  logic         est_valid;
  estimate_t    est_bytes;
  estimate_t    est_packets;
  logic         est_heavy;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tdest;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         epoch_tick = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [4:0]   scan_in = '0;
  logic [4:0]   scan_out;

  aca_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .desc_valid    (desc_valid),
    .desc_key      (desc_key),
    .desc_length   (desc_length),
    .desc_class    (desc_class),
    .est_valid     (est_valid),
    .est_bytes     (est_bytes),
    .est_packets   (est_packets),
    .est_heavy     (est_heavy),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tdest  (m_axis_tdest),
    .apb_pclk      (apb_pclk),
    .apb_presetn   (apb_presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .epoch_tick    (epoch_tick),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run control
  string  test_name = "workload";
  int     seed_value = 0;
  int     errors = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;
  real    core_period_ns = 0.8;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR [cycle %0d] %s", cycle, message);
  endfunction

  task automatic finish_bench();
    if (errors == 0) begin
      $display("%s: done after %0d core cycles", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("bench failed");
    end
    $finish;
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.8;
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  // Draw bench random numbers from a local xorshift, which gives the same run on every simulator
  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic key_t rnd_key();
    logic [31:0] a, b, c, d;
    a = rnd(); b = rnd(); c = rnd(); d = rnd();
    return {d[7:0], c, b, a};
  endfunction

  function automatic logic [13:0] pick_length();
    int p;
    p = rnd_range(0, 99);
    if (p < 35) return 14'd64;
    if (p < 50) return 14'(rnd_range(65, 1499));
    if (p < 85) return 14'd1500;
    if (p < 95) return 14'd9000;
    return 14'(rnd_range(1, 16383));
  endfunction

  // Normalized estimate of a value, rounded down
  function automatic estimate_t estimate_of(longint unsigned value);
    int e;
    e = 0;
    while ((value >> e) > MANT_MAX) e++;
    return normalize(e, 14'(value >> e));
  endfunction

  // Register shadow
  logic [10:0] cfg_seed [ROWS];
  logic [31:0] cfg_key [ROWS];
  estimate_t   cfg_thresh_bytes;
  estimate_t   cfg_thresh_packets;
  bit          cfg_epoch_enable;

  // One report can wait in the export path beyond the 64 entries of the queue
  localparam int EXPORT_HOLD = 1;

  // Scoreboard state
  word_t        model_word  [ROWS][2][WORDS];
  logic [127:0] model_mask  [ROWS][WORDS];
  longint       model_wslot [ROWS][WORDS];
  bit           flag_table  [8192];
  logic [31:0]  seq;
  int           rpt_epoch;
  int           epoch_count;
  bit           sweep_active;
  bit           sweep_exporting;
  int           sweep_next;
  int           sweep_epoch;
  int           front_hint;
  longint       model_ecc_corr;
  longint       model_ecc_unc;
  longint       model_ticks_missed;
  int           model_refused;
  int           saturations;
  int           packet_saturations;
  int           rescales;
  int           det_budget;
  int           reports_pushed = 0;
  int           sweep_exponent [WORDS][ROWS];
  bit           last_return_heavy;
  bit           inj_armed;
  int           inj_addr, inj_bit1, inj_bit2;

  typedef struct {
    longint    due;
    estimate_t bytes;
    estimate_t packets;
    logic      heavy;
    key_t      key;
  } return_t;
  return_t return_queue[$];

  typedef struct {
    int           addr;
    int           epoch;
    logic [935:0] data;
  } packet_t;
  packet_t packet_queue[$];

  typedef struct {
    logic [63:0] beat0;
    logic [63:0] beat1;
  } report_t;
  report_t report_queue[$];

  // Monitor state
  bit     live = 1'b0;
  bit     core_down = 1'b1;
  longint reset_cycle = 0;
  bit     checks_on = 1'b0;
  bit     probe = 1'b0;
  longint probe_release = 0;
  localparam key_t PROBE_KEY = 104'h9E_3779_B97F_4A7C_15F3_9CC0_605D;
  int     clear_latency = -1;
  bit     expect_cut = 1'b0;
  bit     cut_active = 1'b0;
  bit     scan_shifting = 1'b0;

  bit           ax_in_packet = 1'b0;
  bit           ax_dest;
  int           ax_beat;
  packet_t      ax_packet;
  bit           ax_packet_known;
  bit           ax_stalled = 1'b0;
  logic [65:0]  ax_held;
  int           last_header = -1;
  int           packets_seen = 0;
  int           reports_seen = 0;
  longint       sweep_tick_cycle = 0;
  longint       sweep_done_cycle = 0;
  longint       light_until = 0;

  longint first_desc_cycle = -1;
  longint first_return_cycle = -1;
  int     window_returns = 0;
  longint window_start = -1;
  int     window_length = 0;
  int     exact_1500 = 0;
  bit     sweep_counting = 1'b0;
  int     sweep_slots = 0;
  int     sweep_idle_slots = 0;

  // Model reset
  task automatic model_core_reset();
    for (int r = 0; r < ROWS; r++) begin
      for (int a = 0; a < WORDS; a++) begin
        model_word[r][0][a] = '0;
        model_word[r][1][a] = '0;
        model_mask[r][a] = '0;
        model_wslot[r][a] = -100;
      end
      cfg_seed[r] = '0;
      cfg_key[r] = '0;
    end
    for (int i = 0; i < 8192; i++) flag_table[i] = 1'b0;
    cfg_thresh_bytes = 19'h7FFFF;
    cfg_thresh_packets = 19'h7FFFF;
    cfg_epoch_enable = 1'b0;
    seq = '0;
    rpt_epoch = 0;
    epoch_count = 0;
    sweep_active = 1'b0;
    sweep_exporting = 1'b0;
    sweep_next = 0;
    front_hint = 0;
    model_ecc_corr = 0;
    model_ecc_unc = 0;
    model_ticks_missed = 0;
    model_refused = 0;
    det_budget = 0;
    inj_armed = 1'b0;
    last_header = -1;
  endtask

  // Read a word the way its operation sees it
  task automatic model_read(int r, int a, longint slot);
    int st;
    bit corr, unc;
    corr = 1'b0;
    unc = 1'b0;
    if (model_mask[r][a] != '0 && slot - model_wslot[r][a] > 4) begin
      for (int b = 0; b < 2; b++) begin
        model_word[r][b][a] = ecc_decode(ecc_encode(model_word[r][b][a]) ^ model_mask[r][a], st);
        if (st == 1) corr = 1'b1;
        if (st == 2) unc = 1'b1;
      end
    end
    if (corr && model_ecc_corr < 64'hFFFF_FFFF) model_ecc_corr++;
    if (unc && model_ecc_unc < 64'hFFFF_FFFF) model_ecc_unc++;
    model_mask[r][a] = '0;
  endtask

  // Apply an accepted descriptor
  task automatic model_accept(key_t key, logic [13:0] length, logic [3:0] cls, longint slot);
    logic [10:0] index [ROWS];
    logic [31:0] hash, w;
    estimate_t   eb [ROWS];
    estimate_t   ep [ROWS];
    estimate_t   min_b, min_p;
    bit          heavy_b, heavy_p;
    int          a, k, e_before;
    logic [12:0] flag_index;
    return_t     ret;
    report_t     rep;

    hash = key_crc32(key);
    heavy_b = 1'b1;
    heavy_p = 1'b1;
    min_b = 19'h7FFFF;
    min_p = 19'h7FFFF;
    for (int r = 0; r < ROWS; r++) begin
      index[r] = row_crc(key, cfg_seed[r], r);
      w = row_random(hash, cfg_key[r], seq);
      a = int'(index[r][10:3]);
      k = int'(index[r][2:0]);
      model_read(r, a, slot);
      e_before = word_exponent(model_word[r][0][a]);
      if (e_before == 31 && word_mantissa(model_word[r][0][a], k) + increment(length, 31, byte_compare(w)) > MANT_MAX)
        saturations++;
      model_word[r][0][a] = word_update(model_word[r][0][a], k, length, byte_compare(w), byte_rounding(w), eb[r]);
      if (word_exponent(model_word[r][0][a]) != e_before) rescales++;
      if (word_exponent(model_word[r][1][a]) == 31 && word_mantissa(model_word[r][1][a], k) + increment(1, 31, packet_compare(w)) > MANT_MAX)
        packet_saturations++;
      model_word[r][1][a] = word_update(model_word[r][1][a], k, 1, packet_compare(w), packet_rounding(w), ep[r]);
      model_wslot[r][a] = slot;
      if (eb[r] < min_b) min_b = eb[r];
      if (ep[r] < min_p) min_p = ep[r];
      if (eb[r] < cfg_thresh_bytes) heavy_b = 1'b0;
      if (ep[r] < cfg_thresh_packets) heavy_p = 1'b0;
    end

    // Reported-flag table and report queue
    flag_index = {index[1][1:0], index[0]};
    if ((heavy_b || heavy_p) && !flag_table[flag_index]) begin
      if (report_queue.size() < 64 + EXPORT_HOLD) begin
        rep.beat0 = key[63:0];
        rep.beat1 = {rpt_epoch[15:0], 2'b00, heavy_p, heavy_b, cls, key[103:64]};
        report_queue.push_back(rep);
        reports_pushed++;
        flag_table[flag_index] = 1'b1;
      end else if (model_refused < 65535) begin
        model_refused++;
      end
    end

    ret.due = slot + 11;
    ret.bytes = min_b;
    ret.packets = min_p;
    ret.heavy = heavy_b || heavy_p;
    ret.key = key;
    last_return_heavy = ret.heavy;
    return_queue.push_back(ret);
    seq++;
  endtask

  // Apply the next sweep operation
  task automatic model_sweep(longint slot);
    packet_t p;
    p.addr = sweep_next;
    p.epoch = sweep_epoch;
    for (int r = 0; r < ROWS; r++) begin
      model_read(r, sweep_next, slot);
      sweep_exponent[sweep_next][r] = word_exponent(model_word[r][0][sweep_next]);
      for (int b = 0; b < 2; b++) begin
        p.data[(r*2+b)*117 +: 117] = model_word[r][b][sweep_next];
        model_word[r][b][sweep_next] = '0;
      end
      model_wslot[r][sweep_next] = slot;
    end
    packet_queue.push_back(p);
    if (sweep_next == 255) begin
      for (int i = 0; i < 8192; i++) flag_table[i] = 1'b0;
      rpt_epoch++;
      sweep_active = 1'b0;
      light_until = cycle + 30;
    end
    sweep_next++;
  endtask

  task automatic model_inject(longint slot);
    for (int r = 0; r < ROWS; r++) begin
      model_read(r, inj_addr, slot);
      model_mask[r][inj_addr] = (128'd1 << inj_bit1) | (128'd1 << inj_bit2);
      model_wslot[r][inj_addr] = slot;
    end
  endtask

  task automatic model_idle(longint slot);
    if (inj_armed) begin
      model_inject(slot);
      inj_armed = 1'b0;
    end else if (det_budget > 0 && sweep_active && sweep_next < 256) begin
      model_sweep(slot);
      det_budget--;
    end
  endtask

  // Count the sweep as running until the last beat of word 255 has left
  task automatic model_epoch_end();
    if (sweep_active || sweep_exporting) begin
      model_ticks_missed++;
    end else begin
      sweep_active = 1'b1;
      sweep_exporting = 1'b1;
      sweep_epoch = epoch_count;
      epoch_count++;
      sweep_next = 0;
      front_hint = 0;
      sweep_tick_cycle = cycle;
    end
  endtask

  // Flow pool
  localparam int POOL_MAX = 4096;
  int          pool_size = 0;
  key_t        pool_key   [POOL_MAX];
  logic [3:0]  pool_class [POOL_MAX];
  logic [10:0] pool_index [POOL_MAX][ROWS];

  task automatic build_pool(int n);
    pool_size = n;
    for (int i = 0; i < n; i++) begin
      pool_key[i] = rnd_key();
      pool_class[i] = 4'(rnd());
    end
  endtask

  task automatic refresh_pool();
    for (int i = 0; i < pool_size; i++)
      for (int r = 0; r < ROWS; r++) pool_index[i][r] = row_crc(pool_key[i], cfg_seed[r], r);
  endtask

  function automatic int zipf_index();
    real u, n;
    int i;
    logic [31:0] r;
    r = rnd();
    u = r;
    u = u / 4294967296.0;
    n = pool_size;
    i = int'($floor($exp(u * $ln(n)))) - 1;
    if (i < 0) i = 0;
    if (i >= pool_size) i = pool_size - 1;
    return i;
  endfunction

  // Keep traffic away from words whose sweep slot the bench cannot see
  // The buffers hold at most five sweep operations, so no word beyond ten past the highest address known to be
  // requested can have been swept. A word in that window is swept when its header appears.
  bit avoid_enable = 1'b1;

  function automatic bit word_blocked(logic [10:0] index [ROWS]);
    int lo, hi, w;
    if (!avoid_enable || !sweep_active || det_budget > 0) return 1'b0;
    lo = sweep_next;
    hi = ((front_hint > sweep_next) ? front_hint : sweep_next) + 9;
    for (int r = 0; r < ROWS; r++) begin
      w = int'(index[r][10:3]);
      if (w >= lo && w <= hi) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Keep heavy descriptors away from the reporting epoch boundary
  function automatic bit descriptor_light(logic [10:0] index [ROWS], logic [13:0] length);
    bit light_b, light_p;
    int a, k, e;
    longint unsigned v;
    if (!((sweep_active && sweep_next >= 240) || cycle < light_until)) return 1'b1;
    light_b = 1'b0;
    light_p = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      a = int'(index[r][10:3]);
      k = int'(index[r][2:0]);
      e = word_exponent(model_word[r][0][a]);
      v = word_value(model_word[r][0][a], k) + length + (64'd1 << (e + 2));
      if (v < estimate_value(cfg_thresh_bytes)) light_b = 1'b1;
      e = word_exponent(model_word[r][1][a]);
      v = word_value(model_word[r][1][a], k) + 1 + (64'd1 << (e + 2));
      if (v < estimate_value(cfg_thresh_packets)) light_p = 1'b1;
    end
    return light_b && light_p;
  endfunction

  // Traffic driver
  typedef enum int {TRAFFIC_OFF, TRAFFIC_BUSY, TRAFFIC_LINE, TRAFFIC_DET, TRAFFIC_RANDOM} traffic_t;
  typedef enum int {SOURCE_POOL, SOURCE_LIST, SOURCE_TRACE} source_t;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_t;

  // Script slots: 0 idle, 1 descriptor, 2 traffic, 3 idle slot that carries the held sweep operation
  typedef struct {
    int         kind;
    key_t       key;
    logic [13:0] length;
    logic [3:0] cls;
    bit         tick;
  } script_t;

  // With one idle slot in every 40 and m_axis_tready high the sweep buffers never fill, so every idle slot of a
  // running sweep carries the next sweep operation and the bench knows its slot exactly.
  localparam int DET_SPACING = 40;

  // Send this many random words at each exponent of the saturate walk
  localparam int WALK_UPDATES = 80;

  traffic_t    traffic_mode = TRAFFIC_OFF;
  source_t     source = SOURCE_POOL;
  ready_t      ready_mode = READY_HIGH;
  int          traffic_load = 50;
  int          line_run = 0;
  int          det_count = 0;
  bit          tick_request = 1'b0;
  script_t     script[$];
  key_t        list_key[$];
  logic [13:0] list_length = '0;
  int          list_pos = 0;
  bit          ready_state = 1'b1;
  int          ready_left = 0;
  int          offered = 0;

  localparam int TRACE_MAX = 65536;
  logic [123:0] trace_desc [TRACE_MAX];
  logic [39:0]  trace_est  [TRACE_MAX];
  logic [31:0]  trace_cfg  [10];
  int           trace_pos = 0;
  int           trace_est_pos = 0;
  bit           trace_done = 1'b0;
  bit           trace_check = 1'b0;

  function automatic bit pick_pool(output key_t key, output logic [13:0] length, output logic [3:0] cls);
    int i;
    logic [10:0] index [ROWS];
    for (int t = 0; t < 48; t++) begin
      i = zipf_index();
      if (t > 8) i = rnd_range(0, pool_size - 1);
      for (int r = 0; r < ROWS; r++) index[r] = pool_index[i][r];
      length = pick_length();
      if (word_blocked(index)) continue;
      if (!descriptor_light(index, length)) continue;
      key = pool_key[i];
      cls = pool_class[i];
      return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit pick_descriptor(output key_t key, output logic [13:0] length, output logic [3:0] cls);
    case (source)
      SOURCE_LIST: begin
        key = list_key[list_pos];
        list_pos = (list_pos + 1) % list_key.size();
        length = (list_length != 0) ? list_length : pick_length();
        cls = key[3:0];
        return 1'b1;
      end
      default: return pick_pool(key, length, cls);
    endcase
  endfunction

  task automatic drive_step();
    script_t s;
    bit busy;
    key_t key;
    logic [13:0] length;
    logic [3:0] cls;

    epoch_tick = tick_request;
    if (tick_request && traffic_mode == TRAFFIC_DET) det_count = DET_SPACING - 1;
    tick_request = 1'b0;

    case (ready_mode)
      READY_HIGH: m_axis_tready = 1'b1;
      READY_LOW:  m_axis_tready = 1'b0;
      default: begin
        if (ready_left == 0) begin
          ready_state = !ready_state;
          if (ready_state) ready_left = rnd_range(1, 250);
          else ready_left = (rnd_range(0, 3) == 0) ? rnd_range(200, 1500) : rnd_range(1, 40);
        end
        ready_left--;
        m_axis_tready = ready_state && (rnd_range(0, 9) != 0);
      end
    endcase

    desc_valid = 1'b0;
    if (!(live || probe)) return;

    if (source == SOURCE_TRACE) begin
      if (trace_done) return;
      if (trace_desc[trace_pos] === {124{1'b1}}) begin
        trace_done = 1'b1;
        return;
      end
      desc_valid = trace_desc[trace_pos][122];
      desc_key = trace_desc[trace_pos][121:18];
      desc_length = trace_desc[trace_pos][17:4];
      desc_class = trace_desc[trace_pos][3:0];
      trace_pos++;
      return;
    end

    busy = 1'b0;
    if (script.size() > 0) begin
      s = script.pop_front();
      if (s.tick) epoch_tick = 1'b1;
      if (s.kind == 3) det_budget++;
      if (s.kind == 1) begin
        desc_valid = 1'b1;
        desc_key = s.key;
        desc_length = s.length;
        desc_class = s.cls;
        return;
      end
      busy = (s.kind == 2);
    end else if (probe) begin
      // Offer one flow of 16,383-byte packets on every edge. Its byte word rescales on the second update, so the
      // later returns depend on the random words and show a sequence number that did not start at 0 with the first
      // descriptor acted on.
      desc_valid = 1'b1;
      desc_key = PROBE_KEY;
      desc_length = 14'd16383;
      desc_class = PROBE_KEY[3:0];
      return;
    end else begin
      case (traffic_mode)
        TRAFFIC_BUSY: busy = 1'b1;
        TRAFFIC_LINE: begin
          if (line_run == 0) line_run = (rnd_range(0, 3) != 0) ? rnd_range(15, 20) : rnd_range(0, 14);
          else begin
            line_run--;
            busy = 1'b1;
          end
        end
        TRAFFIC_DET: begin
          if (det_count == 0) det_count = DET_SPACING - 1;
          else begin
            det_count--;
            busy = 1'b1;
          end
        end
        TRAFFIC_RANDOM: busy = (rnd_range(0, 99) < traffic_load);
        default: busy = 1'b0;
      endcase
    end

    if (busy && pick_descriptor(key, length, cls)) begin
      desc_valid = 1'b1;
      desc_key = key;
      desc_length = length;
      desc_class = cls;
    end
  endtask

  always @(negedge core_clk) drive_step();

  // Probe log of descriptors offered after a core reset
  typedef struct {
    longint      at;
    key_t        key;
    logic [13:0] length;
    logic [3:0]  cls;
  } offered_t;
  offered_t probe_log[$];

  task automatic probe_resolve();
    longint boundary;
    int expected;
    bit dropped_seen;
    boundary = cycle - 11;
    clear_latency = int'(boundary - probe_release);
    expected = scan_mode ? 131 : 133;
    $display("core reset: first descriptor acted on was sampled on edge %0d after the release, scan_mode %b",
             clear_latency, scan_mode);
    if (clear_latency != expected)
      fail($sformatf("first descriptor acted on after the core reset sampled on edge %0d, expected %0d",
                     clear_latency, expected));

    // Check that the descriptor one edge earlier was offered and dropped
    dropped_seen = 1'b0;
    foreach (probe_log[i])
      if (probe_log[i].at == boundary - 1) dropped_seen = 1'b1;
    if (!dropped_seen) fail("bench: no descriptor offered on the edge before the first one acted on");
    probe = 1'b0;
    live = 1'b1;
    core_down = 1'b0;
    foreach (probe_log[i])
      if (probe_log[i].at >= boundary) model_accept(probe_log[i].key, probe_log[i].length, probe_log[i].cls, probe_log[i].at);
    probe_log.delete();
  endtask

  // Export stream checks
  function automatic logic [63:0] expected_beat(packet_t p, int j);
    logic [63:0] beat;
    for (int t = 0; t < ROWS; t++)
      beat[16*t +: 16] = sweep_beat(p.data[(t*2)*117 +: 117], p.data[(t*2+1)*117 +: 117], j);
    return beat;
  endfunction

  task automatic take_beat();
    logic [63:0] data;
    data = m_axis_tdata;
    if (!ax_in_packet) begin
      ax_in_packet = 1'b1;
      ax_dest = m_axis_tdest;
      ax_beat = 0;
      if (m_axis_tdest == 1'b0) begin
        if (packet_queue.size() == 0 && sweep_active && !core_down) model_sweep(cycle);
        ax_packet_known = (packet_queue.size() > 0);
        if (!ax_packet_known) begin
          if (!core_down) fail($sformatf("sweep packet header %h with no sweep operation expected", data));
        end else begin
          ax_packet = packet_queue.pop_front();
          if (data !== {32'(ax_packet.epoch), 24'd0, 8'(ax_packet.addr)})
            fail($sformatf("sweep header: expected epoch %0d word %0d, seen %h", ax_packet.epoch, ax_packet.addr, data));
        end
      end else begin
        if (report_queue.size() == 0) begin
          if (!core_down) fail($sformatf("report beat %h with no report expected", data));
        end
        else if (data !== report_queue[0].beat0)
          fail($sformatf("report beat 0: expected %h, seen %h", report_queue[0].beat0, data));
      end
    end else begin
      ax_beat++;
      if (m_axis_tdest !== ax_dest) fail("packets interleave on m_axis_tdest");
      if (ax_dest == 1'b0) begin
        if (ax_packet_known && ax_beat <= 16 && data !== expected_beat(ax_packet, ax_beat - 1))
          fail($sformatf("sweep word %0d beat %0d: expected %h, seen %h", ax_packet.addr, ax_beat,
                         expected_beat(ax_packet, ax_beat - 1), data));
      end else if (report_queue.size() > 0 && data !== report_queue[0].beat1) begin
        fail($sformatf("report beat 1: expected %h, seen %h", report_queue[0].beat1, data));
      end
    end

    if (m_axis_tlast) begin
      if (cut_active) fail("packet cut by a core reset was finished with m_axis_tlast");
      if (ax_dest == 1'b0 && ax_beat != 16) fail($sformatf("sweep packet of %0d beats", ax_beat + 1));
      if (ax_dest == 1'b1 && ax_beat != 1) fail($sformatf("report packet of %0d beats", ax_beat + 1));
      if (ax_dest == 1'b1) begin
        if (report_queue.size() > 0) void'(report_queue.pop_front());
        reports_seen++;
      end else if (ax_packet_known) begin
        last_header = ax_packet.addr;
        packets_seen++;
        if (ax_packet.addr == 255) begin
          sweep_done_cycle = cycle;
          sweep_exporting = 1'b0;
        end
      end
      ax_in_packet = 1'b0;
    end else if ((ax_dest == 1'b0 && ax_beat >= 16) || (ax_dest == 1'b1 && ax_beat >= 1)) begin
      fail("packet without m_axis_tlast on its last beat");
    end
  endtask

  // Monitor and scoreboard, on every core edge
  task automatic monitor_step();
    return_t ret;
    offered_t o;
    bit quiet;

    cycle++;

    if (!core_rst_n && !core_down) begin
      core_down = 1'b1;
      live = 1'b0;
      reset_cycle = cycle;
      cut_active = expect_cut && ax_in_packet;
      model_core_reset();
    end
    if (core_down && !core_rst_n && cycle >= reset_cycle + 10) checks_on = 1'b1;
    if (core_down && cycle == reset_cycle + 10) begin
      return_queue.delete();
      packet_queue.delete();
      report_queue.delete();
      ax_in_packet = 1'b0;
      ax_stalled = 1'b0;
      cut_active = 1'b0;
      last_header = -1;
    end
    quiet = core_down && cycle >= reset_cycle + 10;

    // Slots
    if (probe && core_rst_n && desc_valid) begin
      o.at = cycle;
      o.key = desc_key;
      o.length = desc_length;
      o.cls = desc_class;
      probe_log.push_back(o);
    end
    if (live) begin
      if (epoch_tick && cfg_epoch_enable) model_epoch_end();
      if (desc_valid) begin
        if (first_desc_cycle < 0) first_desc_cycle = cycle;
        model_accept(desc_key, desc_length, desc_class, cycle);
      end else begin
        model_idle(cycle);
      end
    end

    // Estimate returns
    if (probe && est_valid === 1'b1) probe_resolve();
    if (checks_on && !scan_shifting) begin
      if (est_valid === 1'b1 && first_desc_cycle >= 0 && first_return_cycle < 0) first_return_cycle = cycle;
      if (window_start >= 0 && est_valid === 1'b1 && cycle >= window_start + 11 && cycle < window_start + 11 + window_length)
        window_returns++;
      if (return_queue.size() > 0 && return_queue[0].due == cycle) begin
        ret = return_queue.pop_front();
        if (est_valid !== 1'b1) begin
          if (!core_down) fail($sformatf("no return for descriptor with key %h", ret.key));
        end else begin
          if (est_bytes !== ret.bytes || est_packets !== ret.packets || est_heavy !== ret.heavy)
            fail($sformatf("return for key %h: expected bytes %h packets %h heavy %b, seen %h %h %b",
                           ret.key, ret.bytes, ret.packets, ret.heavy, est_bytes, est_packets, est_heavy));
          if (est_bytes === 19'd1500 && est_packets === 19'd1) exact_1500++;
          if (trace_check) begin
            if (trace_est[trace_est_pos] !== {1'b1, est_bytes, est_packets, est_heavy})
              fail($sformatf("trace return %0d: expected %h, seen %h", trace_est_pos, trace_est[trace_est_pos],
                             {1'b1, est_bytes, est_packets, est_heavy}));
            trace_est_pos++;
          end
        end
      end else if (est_valid !== 1'b0 && !(core_down && !quiet)) begin
        fail("est_valid with no descriptor due");
      end
    end

    // Export stream
    if (checks_on && !scan_shifting) begin
      if (quiet) begin
        if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during core reset");
      end else begin
        if (ax_stalled && (m_axis_tvalid !== 1'b1 || {m_axis_tdata, m_axis_tlast, m_axis_tdest} !== ax_held))
          fail("m_axis beat changed or dropped before m_axis_tready");
        ax_stalled = (m_axis_tvalid === 1'b1) && (m_axis_tready === 1'b0);
        ax_held = {m_axis_tdata, m_axis_tlast, m_axis_tdest};
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) take_beat();
        else if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) fail("m_axis_tvalid unknown");
      end
    end

    if (cycle > watchdog_cycles) begin
      fail("watchdog: run did not finish in time");
      finish_bench();
    end
  endtask

  always @(posedge core_clk) monitor_step();

  // APB master
  bit apb_abort = 1'b0;
  int apb_last_cycles = 0;

  task automatic apb_xfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                          output logic [31:0] rdata, output bit err, output bit done);
    int waited;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = write ? strb : 4'b0000;
    apb_pprot = 3'(rnd());
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    done = 1'b0;
    err = 1'b0;
    rdata = '0;
    waited = 1;
    forever begin
      @(posedge apb_pclk);
      waited++;
      if (apb_abort) break;
      if (apb_pready === 1'b1) begin
        done = 1'b1;
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      if (waited > 500) begin
        fail($sformatf("APB access to %h never ended", addr));
        break;
      end
    end
    apb_last_cycles = waited;
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] data);
    case (addr)
      REG_CTRL: cfg_epoch_enable = data[0];
      REG_ECC_CORRECTED: model_ecc_corr = 0;
      REG_ECC_UNCORR: model_ecc_unc = 0;
      REG_TICKS_MISSED: model_ticks_missed = 0;
      REG_THRESH_BYTES: cfg_thresh_bytes = data[18:0];
      REG_THRESH_PACKETS: cfg_thresh_packets = data[18:0];
      default: begin
        if (addr >= REG_SEED_ROW0 && addr < REG_SEED_ROW0 + 16) cfg_seed[(addr - REG_SEED_ROW0) >> 2] = data[10:0];
        if (addr >= REG_KEY_ROW0 && addr < REG_KEY_ROW0 + 16) cfg_key[(addr - REG_KEY_ROW0) >> 2] = data;
      end
    endcase
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit err, done;
    if (addr == REG_CTRL && data[1]) model_epoch_end();
    apb_xfer(1'b1, addr, data, 4'b1111, rdata, err, done);
    if (!done || err) fail($sformatf("APB write to %h: done %b pslverr %b", addr, done, err));
    shadow_write(addr, data);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    bit err, done;
    apb_xfer(1'b0, addr, '0, 4'b0000, data, err, done);
    if (!done || err) fail($sformatf("APB read of %h: done %b pslverr %b", addr, done, err));
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) fail($sformatf("%s (%h): expected %h, read %h", name, addr, expected, data));
  endtask

  function automatic logic [31:0] model_register(logic [11:0] addr);
    case (addr)
      REG_ID: return BLOCK_ID;
      REG_CTRL: return {31'd0, cfg_epoch_enable};
      REG_EPOCH_COUNT: return 32'(epoch_count);
      REG_ECC_CORRECTED: return 32'(model_ecc_corr);
      REG_ECC_UNCORR: return 32'(model_ecc_unc);
      REG_TICKS_MISSED: return 32'(model_ticks_missed);
      REG_THRESH_BYTES: return {13'd0, cfg_thresh_bytes};
      REG_THRESH_PACKETS: return {13'd0, cfg_thresh_packets};
      REG_RPT_STATUS: return {16'(model_refused), 9'd0,
                              7'((report_queue.size() > EXPORT_HOLD) ? report_queue.size() - EXPORT_HOLD : 0)};
      default: begin
        if (addr >= REG_SEED_ROW0 && addr < REG_SEED_ROW0 + 16) return {21'd0, cfg_seed[(addr - REG_SEED_ROW0) >> 2]};
        if (addr >= REG_KEY_ROW0 && addr < REG_KEY_ROW0 + 16) return cfg_key[(addr - REG_KEY_ROW0) >> 2];
        return '0;
      end
    endcase
  endfunction

  task automatic reg_expect_model(logic [11:0] addr, string name);
    reg_expect(addr, model_register(addr), name);
  endtask

  // Reset and bring-up
  task automatic wait_cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  task automatic wait_apb(int n);
    repeat (n) @(negedge apb_pclk);
  endtask

  task automatic go_live();
    @(negedge core_clk);
    live = 1'b1;
    core_down = 1'b0;
  endtask

  task automatic core_release();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_clear();
    wait_cycles(128 + 64);
    go_live();
  endtask

  // Release the core into a probe that finds the end of the post-reset clear
  task automatic core_release_probe();
    @(negedge core_clk);
    probe_log.delete();
    probe_release = cycle + 1;
    core_rst_n = 1'b1;
    probe = 1'b1;
    for (int i = 0; i < 400 && probe; i++) @(negedge core_clk);
    if (probe) begin
      fail("no descriptor returned after the core reset");
      probe = 1'b0;
      go_live();
    end
  endtask

  function automatic int core_reset_min_cycles();
    int n;
    n = int'($ceil(40.0 / core_period_ns));
    return (n > 64) ? n : 64;
  endfunction

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n = 1'b0;
  endtask

  task automatic bring_up();
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_cycles(core_reset_min_cycles() + 8);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    core_release_probe();
    traffic_stop_and_drain();

    // Reset the core again, so that the run starts on an empty array
    core_reset_assert();
    wait_cycles(core_reset_min_cycles());
    core_release();
    wait_clear();
  endtask

  task automatic program_config(logic [10:0] seeds [ROWS], logic [31:0] keys [ROWS], estimate_t thresh_b,
                                estimate_t thresh_p, bit enable);
    for (int r = 0; r < ROWS; r++) begin
      reg_write(REG_SEED_ROW0 + 12'(4 * r), {21'd0, seeds[r]});
      reg_write(REG_KEY_ROW0 + 12'(4 * r), keys[r]);
    end
    reg_write(REG_THRESH_BYTES, {13'd0, thresh_b});
    reg_write(REG_THRESH_PACKETS, {13'd0, thresh_p});
    reg_write(REG_CTRL, {31'd0, enable});
    refresh_pool();
    wait_cycles(4);
  endtask

  task automatic program_random(estimate_t thresh_b, estimate_t thresh_p);
    logic [10:0] seeds [ROWS];
    logic [31:0] keys [ROWS];
    for (int r = 0; r < ROWS; r++) begin
      seeds[r] = 11'(rnd());
      keys[r] = rnd();
    end
    program_config(seeds, keys, thresh_b, thresh_p, 1'b1);
  endtask

  // Traffic helpers
  task automatic set_traffic(traffic_t mode);
    @(negedge core_clk);
    traffic_mode = mode;
  endtask

  task automatic traffic_stop_and_drain();
    set_traffic(TRAFFIC_OFF);
    wait_cycles(24);
  endtask

  task automatic send_key(key_t key, logic [13:0] length, int count);
    script_t s;
    for (int i = 0; i < count; i++) begin
      s.kind = 1;
      s.key = key;
      s.length = length;
      s.cls = key[3:0];
      s.tick = 1'b0;
      script.push_back(s);
    end
    while (script.size() != 0) @(negedge core_clk);
    wait_cycles(1);
  endtask

  task automatic script_push(int kind, key_t key, logic [13:0] length, bit with_tick = 1'b0);
    script_t s;
    s.kind = kind;
    s.key = key;
    s.length = length;
    s.cls = key[3:0];
    s.tick = with_tick;
    script.push_back(s);
  endtask

  task automatic script_wait();
    while (script.size() != 0) @(negedge core_clk);
  endtask

  task automatic tick();
    @(negedge core_clk);
    tick_request = 1'b1;
    @(negedge core_clk);
  endtask

  task automatic wait_sweep_done(int limit);
    int n;
    n = 0;
    while ((sweep_active || packet_queue.size() > 0 || ax_in_packet || last_header != 255) && n < limit) begin
      @(negedge core_clk);
      n++;
    end
    if (n >= limit) fail($sformatf("sweep did not finish: next word %0d, last exported %0d", sweep_next, last_header));
  endtask

  task automatic drain_reports(int limit);
    int n;
    n = 0;
    while ((report_queue.size() > 0 || ax_in_packet) && n < limit) begin
      @(negedge core_clk);
      n++;
    end
    if (n >= limit) fail($sformatf("%0d reports never left", report_queue.size()));
  endtask

  // Queue one error injection
  task automatic inject(int addr, int bit1, int bit2, bit in_traffic);
    logic [31:0] rdata;
    bit err, done;
    apb_xfer(1'b1, REG_INJECT, {10'd0, 7'(bit2), 7'(bit1), 8'(addr)}, 4'b1111, rdata, err, done);
    if (!done || err) fail("APB write to INJECT failed");
    @(negedge core_clk);
    inj_addr = addr;
    inj_bit1 = bit1;
    inj_bit2 = bit2;
    inj_armed = 1'b1;
    if (in_traffic) script_push(0, '0, '0);
    else wait_cycles(12);
  endtask

  // Find a key whose row index equals another key's, in one row
  function automatic key_t key_sharing(key_t base, int row, bit same_bucket);
    key_t k;
    logic [10:0] target, got;
    target = row_crc(base, cfg_seed[row], row);
    for (int t = 0; t < 200000; t++) begin
      k = rnd_key();
      got = row_crc(k, cfg_seed[row], row);
      if (got[10:3] == target[10:3] && ((got[2:0] == target[2:0]) == same_bucket) && k != base) return k;
    end
    return base;
  endfunction

  // Place a key at one index in every row by its seeds
  task automatic place_key(key_t key, logic [10:0] index [ROWS], estimate_t thresh_b, estimate_t thresh_p);
    logic [10:0] seeds [ROWS];
    logic [31:0] keys [ROWS];
    for (int r = 0; r < ROWS; r++) begin
      seeds[r] = seed_for_index(key, r, index[r]);
      keys[r] = cfg_key[r];
    end
    program_config(seeds, keys, thresh_b, thresh_p, cfg_epoch_enable);
  endtask

  // Flip data bits of one word in both banks of every row by double errors
  // A leftover bit is paired with check bit c[0], which the next write replaces.
  task automatic flip_bits(int addr, int bits [$]);
    if (bits.size() % 2 == 1) bits.push_back(117);
    for (int i = 0; i < bits.size(); i += 2) inject(addr, bits[i], bits[i + 1], 1'b0);
  endtask

  // Flag index of a key under the current seeds
  function automatic logic [12:0] flag_index_of(key_t key);
    logic [10:0] index0, index1;
    index0 = row_crc(key, cfg_seed[0], 0);
    index1 = row_crc(key, cfg_seed[1], 1);
    return {index1[1:0], index0};
  endfunction

  // Test that no flag of a flag word is set in the current reporting epoch
  function automatic bit flag_word_clear(int word);
    for (int i = 0; i < 64; i++) if (flag_table[64 * word + i]) return 1'b0;
    return 1'b1;
  endfunction

  // Run a sweep in which every idle slot carries a sweep operation up to word 254, then stop at word 255
  // Word 255 is then held by the front end and goes in the next idle slot of the script.
  task automatic sweep_to_last_word();
    set_traffic(TRAFFIC_DET);
    wait_cycles(3);
    @(negedge core_clk);
    det_budget = 255;
    tick();
    wait (sweep_next >= 255 || !sweep_active);
    set_traffic(TRAFFIC_BUSY);
    if (sweep_next != 255 || det_budget != 0) fail("bench: sweep did not stop at word 255");
  endtask

  // Write every row key so that the next descriptor of a key gets the random word 0
  task automatic zero_next_random(key_t key);
    for (int r = 0; r < ROWS; r++) reg_write(REG_KEY_ROW0 + 12'(4 * r), key_crc32(key) ^ seq);
    wait_cycles(4);
  endtask

  // Write every row key so that the next descriptor of a key gets the given packet rounding bits in every row
  task automatic set_next_packet_rounding(key_t key, logic [7:0] rounding);
    logic [31:0] hash, candidate;
    bit found;
    hash = key_crc32(key);
    for (int r = 0; r < ROWS; r++) begin
      found = 1'b0;
      for (int t = 0; t < 100000 && !found; t++) begin
        candidate = rnd();
        found = (packet_rounding(row_random(hash, candidate, seq)) == rounding);
      end
      if (!found) fail($sformatf("bench: no row key gives packet rounding bits %h in row %0d", rounding, r));
      reg_write(REG_KEY_ROW0 + 12'(4 * r), candidate);
    end
    wait_cycles(4);
  endtask

  // Data of a word as its next reading operation will see it
  function automatic word_t word_seen(int r, int b, int addr);
    int status;
    if (model_mask[r][addr] == '0) return model_word[r][b][addr];
    return ecc_decode(ecc_encode(model_word[r][b][addr]) ^ model_mask[r][addr], status);
  endfunction

  // Turn one word into a target in both banks of every row by double errors
  // Injections flip the same bits everywhere, so every row and bank must hold the same word before.
  task automatic set_word(int addr, word_t target);
    word_t current;
    int bits [$];
    current = word_seen(0, 0, addr);
    for (int r = 0; r < ROWS; r++)
      for (int b = 0; b < 2; b++)
        if (word_seen(r, b, addr) !== current) fail($sformatf("bench: word %0d differs in row %0d bank %0d", addr, r, b));
    for (int i = 0; i < DATA_BITS; i++) if (current[i] != target[i]) bits.push_back(i);
    flip_bits(addr, bits);
    for (int r = 0; r < ROWS; r++)
      for (int b = 0; b < 2; b++)
        if (word_seen(r, b, addr) !== target) fail($sformatf("bench: word %0d not set in row %0d bank %0d", addr, r, b));
  endtask

  // Runs

  task automatic run_workload();
    watchdog_cycles = 40000;
    bring_up();
    build_pool(2000);
    program_random(estimate_of(150000), estimate_of(150));
    $display("workload: line-rate traffic over %0d flows", pool_size);
    set_traffic(TRAFFIC_LINE);
    wait_cycles(2500);

    // Measure throughput over a back-to-back window
    set_traffic(TRAFFIC_BUSY);
    wait_cycles(30);
    @(negedge core_clk);
    window_start = cycle + 1;
    window_length = 400;
    offered = 0;
    for (int i = 0; i < window_length; i++) begin
      @(negedge core_clk);
      if (desc_valid) offered++;
    end
    wait_cycles(20);
    $display("FIGURE descriptors_per_cycle %0.3f", real'(window_returns) / real'(offered));
    $display("FIGURE return_latency_cycles %0d", first_return_cycle - first_desc_cycle);

    set_traffic(TRAFFIC_LINE);
    wait_cycles(200);
    $display("workload: epoch tick, sweep with one idle slot in every 21");

    // Queue groups of 20 traffic slots and one idle slot, the tick in the first slot
    for (int group = 0; group < 600; group++)
      for (int slot = 0; slot < 21; slot++) script_push((slot < 20) ? 2 : 0, '0, 14'd0, group == 0 && slot == 0);

    // Count the idle slots that the sweep is given, from the slot of the tick
    sweep_counting = 1'b1;
    sweep_slots = 0;
    sweep_idle_slots = 0;
    fork
      begin
        do @(posedge core_clk); while (epoch_tick !== 1'b1);
        while (sweep_counting) begin
          sweep_slots++;
          if (desc_valid !== 1'b1) sweep_idle_slots++;
          @(posedge core_clk);
        end
      end
    join_none
    wait_sweep_done(12000);
    sweep_counting = 1'b0;
    script.delete();
    $display("workload: %0d idle slots in %0d during the sweep", sweep_idle_slots, sweep_slots);
    if (21 * sweep_idle_slots > sweep_slots + 20)
      fail($sformatf("traffic left %0d idle slots in %0d, more than one in 21", sweep_idle_slots, sweep_slots));
    $display("FIGURE sweep_cycles %0d", sweep_done_cycle - sweep_tick_cycle);
    if (sweep_done_cycle - sweep_tick_cycle > 6000) fail("sweep took more than 6,000 cycles");
    wait_cycles(300);
    traffic_stop_and_drain();
    drain_reports(2000);
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT");
    reg_expect_model(REG_RPT_STATUS, "RPT_STATUS");
    $display("workload: %0d descriptors, %0d reports, %0d rescales", seq, reports_seen, rescales);
  endtask

  task automatic run_same_word();
    key_t k1, k2, k3, k4, k5;
    key_t ka, kb;
    logic [10:0] index [ROWS];
    logic [10:0] offset [ROWS];
    logic [31:0] w;
    int unsigned wrong;
    watchdog_cycles = 60000;
    bring_up();

    // Place two keys on buckets 0 and 1 of word 0 in every row
    ka = rnd_key();
    for (int r = 0; r < ROWS; r++) begin
      index[r] = {8'd0, 3'd0};
      offset[r] = 11'd1;
    end
    place_key(ka, index, 19'h7FFFF, 19'h7FFFF);
    reg_write(REG_CTRL, 32'd1);
    kb = ka ^ key_offset(offset);
    for (int r = 0; r < ROWS; r++)
      if (row_crc(kb, cfg_seed[r], r) != {8'd0, 3'd1}) fail($sformatf("bench: second key not on bucket 1 in row %0d", r));

    // Find the first slot after a tick that can carry the sweep of word 0
    // The tick is sampled in slot T. An update in slot T+4 after an idle slot T+3 must still be exported, so the
    // front end does not hold the sweep in slot T+3. The next epoch shows that it does in slot T+4.
    $display("same_word: update in the fourth slot after a tick is exported");
    script_push(0, '0, '0, 1'b1);
    repeat (3) script_push(0, '0, '0);
    script_push(1, ka, 14'd100);
    script_push(3, '0, '0);
    script_wait();
    wait_sweep_done(8000);
    wait_cycles(20);

    // Raise the exponent, sweep, and update the same word in the next slot
    // The last update takes the swept zero word from the loop, so it must add inc(0) and not inc(1) of the word
    // before the sweep.
    $display("same_word: word at exponent 1 swept, then updated in the next slot");
    for (int r = 0; r < ROWS; r++) begin
      w = row_random(key_crc32(kb), cfg_key[r], seq + 2);
      wrong = increment(1000, 1, byte_compare(w));
      if (wrong == 1000) fail($sformatf("bench: inc(1) equals inc(0) in row %0d", r));
    end
    script_push(0, '0, '0, 1'b1);
    script_push(1, ka, 14'd9000);
    script_push(1, ka, 14'd9000);
    script_push(0, '0, '0);
    script_push(3, '0, '0);
    script_push(1, kb, 14'd1000);
    script_wait();
    for (int r = 0; r < ROWS; r++)
      if (sweep_exponent[0][r] != 1) fail($sformatf("bench: row %0d word 0 swept at exponent %0d", r, sweep_exponent[0][r]));
    wait_sweep_done(8000);
    wait_cycles(20);

    // Update, three idle slots, then the sweep, which must take the update from four slots ahead
    $display("same_word: update, three idle slots, sweep of the same word");
    script_push(1, ka, 14'd700, 1'b1);
    repeat (3) script_push(0, '0, '0);
    script_push(3, '0, '0);
    script_wait();
    wait_sweep_done(8000);
    wait_cycles(20);
    k1 = rnd_key();
    for (int r = 0; r < ROWS; r++) index[r] = {8'(12 + r), 3'(r + 1)};
    place_key(k1, index, 19'h7FFFF, 19'h7FFFF);
    reg_write(REG_CTRL, 32'd1);
    k2 = rnd_key();
    k3 = key_sharing(k2, 0, 1'b0);
    k4 = key_sharing(k2, 1, 1'b0);
    k5 = key_sharing(k3, 2, 1'b1);
    source = SOURCE_LIST;

    $display("same_word: one word back to back, then two to four words rotating");
    list_key = '{k2};
    list_length = 0;
    set_traffic(TRAFFIC_BUSY);
    wait_cycles(150);
    list_key = '{k2, k3};
    list_pos = 0;
    wait_cycles(150);
    list_key = '{k2, k3, k4};
    list_pos = 0;
    wait_cycles(150);
    list_key = '{k2, k3, k4, k5};
    list_pos = 0;
    wait_cycles(150);
    list_key = '{k3, k2, k3, k3, k4, k2, k5, k2, k2, k4};
    list_pos = 0;
    wait_cycles(150);
    traffic_stop_and_drain();

    // Sweep in known idle slots while one word is hit in every other slot
    $display("same_word: sweep at fixed idle slots, 1,500-byte packets to one flow");
    avoid_enable = 1'b0;
    list_key = '{k1};
    list_pos = 0;
    list_length = 14'd1500;
    set_traffic(TRAFFIC_DET);
    wait_cycles(3);
    @(negedge core_clk);
    det_budget = 256;
    tick();
    wait (sweep_next > 15 || !sweep_active);
    for (int r = 0; r < ROWS; r++)
      $display("same_word: row %0d word %0d was swept at byte exponent %0d", r, 12 + r, sweep_exponent[12 + r][r]);
    wait_cycles(40);
    list_key = '{k2, k3};
    list_pos = 0;
    list_length = 0;
    wait (sweep_next > 128 || !sweep_active);
    list_key = '{k1, k2, k3, k4, k5};
    list_pos = 0;
    wait_sweep_done(20000);
    traffic_stop_and_drain();
    if (exact_1500 < 4)
      fail($sformatf("%0d returns counted exactly 1,500 bytes and 1 packet after a sweep, expected 4", exact_1500));
    $display("same_word: %0d returns of exactly 1,500 bytes after a sweep", exact_1500);
  endtask

  task automatic run_saturate();
    key_t ka, kc, kb;
    logic [10:0] index [ROWS];
    key_t kw, kr, kn;
    word_t target;
    int bits [$];
    int a, a_packet, exponent, k;
    logic [13:0] walk_length;
    watchdog_cycles = 100000;
    bring_up();
    build_pool(64);
    program_random(19'h7FFFF, 19'h7FFFF);

    // Rescale on the largest length
    $display("saturate: back-to-back 16,383-byte packets");
    ka = rnd_key();
    kc = key_sharing(ka, 0, 1'b0);
    source = SOURCE_LIST;
    list_key = '{ka};
    list_length = 14'd16383;
    set_traffic(TRAFFIC_BUSY);
    wait_cycles(2000);
    list_key = '{ka, kc, ka, ka, kc};
    list_pos = 0;
    list_length = 0;
    wait_cycles(800);
    list_length = 14'd16383;
    wait_cycles(400);
    traffic_stop_and_drain();
    $display("saturate: %0d rescales, word exponent %0d, sweep to export", rescales,
             word_exponent(model_word[0][0][row_crc(ka, cfg_seed[0], 0) >> 3]));
    tick();
    wait_sweep_done(8000);

    // Reach exponent 31 by double errors in the exponent field
    kb = rnd_key();
    for (int r = 0; r < ROWS; r++) index[r] = {8'd60, 3'd3};
    place_key(kb, index, 19'h7FFFF, 19'h7FFFF);
    send_key(kb, 14'd1, 1);
    wait_cycles(20);
    target = model_word[0][0][60];
    for (int b = 112; b <= 116; b++) if (!target[b]) bits.push_back(b);
    for (int b = 42; b <= 55; b++) if (!target[b]) bits.push_back(b);
    if (bits.size() % 2 == 1) bits.push_back(98);
    $display("saturate: %0d double-error injections to reach exponent 31", bits.size() / 2);
    for (int i = 0; i < bits.size(); i += 2) inject(60, bits[i], bits[i + 1], 1'b0);
    inject(60, 126, 127, 1'b0);
    if (word_exponent(model_word[0][0][60]) != 31 || word_mantissa(model_word[0][0][60], 3) != MANT_MAX)
      fail("bench: injections did not reach exponent 31");
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE");
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED");

    // Zero the next random word, so that both banks carry one at exponent 31
    zero_next_random(kb);
    a = saturations;
    a_packet = packet_saturations;
    send_key(kb, 14'd16383, 1);
    wait_cycles(14);
    if (saturations - a != 4 || packet_saturations - a_packet != 4)
      fail("bench: saturation not reached in both banks of every row");
    for (int b = 0; b < 2; b++)
      if (word_exponent(model_word[0][b][60]) != 31 || word_mantissa(model_word[0][b][60], 3) != MANT_MAX)
        fail("bench: saturated word changed");
    $display("saturate: saturated update in both banks of all four rows, then more updates at exponent 31");
    send_key(kb, 14'd16383, 8);
    send_key(kb, 14'd1, 8);
    wait_cycles(20);

    // Walk both banks through exponents 1 to 31 with mantissa bit 12 set and bit 13 clear
    // Below exponent 15 the length is 1, so that the byte bank does not rescale and both banks stay in step.
    $display("saturate: both banks at exponents 1 to 31, %0d random words and one zero word each", WALK_UPDATES);
    kw = rnd_key();
    for (int r = 0; r < ROWS; r++) index[r] = {8'd90, 3'd5};
    place_key(kw, index, 19'h7FFFF, 19'h7FFFF);
    send_key(kw, 14'd1, 1);
    wait_cycles(20);
    bits.delete();
    bits.push_back(14 * 5 + 12);
    exponent = 0;
    for (int e = 1; e <= 31; e++) begin
      walk_length = (e < 15) ? 14'd1 : 14'd16383;
      for (int i = 0; i < 5; i++) if (((exponent ^ e) >> i) & 1) bits.push_back(112 + i);
      flip_bits(90, bits);
      bits.delete();
      exponent = e;
      for (int r = 0; r < ROWS; r++)
        for (int b = 0; b < 2; b++) begin
          target = model_word[r][b][90] ^ model_mask[r][90][116:0];
          if (word_exponent(target) != e || word_mantissa(target, 5) >> 12 != 1)
            fail($sformatf("bench: row %0d bank %0d not at exponent %0d with mantissa bit 12 set", r, b, e));
        end
      for (int r = 0; r < ROWS; r++) reg_write(REG_KEY_ROW0 + 12'(4 * r), rnd());
      wait_cycles(4);
      send_key(kw, walk_length, WALK_UPDATES);
      zero_next_random(kw);
      send_key(kw, walk_length, 1);
      wait_cycles(14);
    end

    // Rescale the packet bank over odd mantissas, with every rounding bit set and then every one clear
    // A packet sum at exponent 0 is always 16,384, so only the other buckets show the rounding bits.
    $display("saturate: packet bank rescales with odd mantissas, rounding bits all set, then all clear");
    for (int pass = 0; pass < 2; pass++) begin
      a = 120 + pass;
      k = 2 + 4 * pass;
      kr = rnd_key();
      for (int r = 0; r < ROWS; r++) index[r] = {8'(a), 3'(k)};
      place_key(kr, index, 19'h7FFFF, 19'h7FFFF);
      target = '0;
      for (int j = 0; j < BUCKETS; j++) target[14 * j] = 1'b1;
      target[14 * k +: 14] = 14'(MANT_MAX);
      set_word(a, target);
      set_next_packet_rounding(kr, (pass == 0) ? 8'hFF : 8'h00);
      send_key(kr, 14'(rnd_range(1, 16383)), 1);
      wait_cycles(14);
      for (int r = 0; r < ROWS; r++)
        if (word_exponent(model_word[r][1][a]) != 1) fail($sformatf("bench: packet bank of row %0d did not rescale", r));
    end

    // Normalize mantissas 1 to 8,192 at exponent 13, then a mantissa of 1 at exponents 12 down to 0
    // Rows 1 to 3 count on a bucket that holds 12,288, so that row 0 gives the smallest estimate of every return.
    $display("saturate: estimates of small mantissas at high exponents, row 0 smallest");
    kn = rnd_key();
    index[0] = {8'd140, 3'd1};
    for (int r = 1; r < ROWS; r++) index[r] = {8'd140, 3'd2};
    place_key(kn, index, 19'h7FFFF, 19'h7FFFF);
    target = '0;
    target[116:112] = 5'd13;
    target[14 * 2 + 13] = 1'b1;
    target[14 * 2 + 12] = 1'b1;
    target[14 * 1] = 1'b1;
    set_word(140, target);
    exponent = 13;
    for (int step = 0; step < 28; step++) begin
      bits.delete();
      if (step > 0 && step < 14) begin
        bits.push_back(14 + step - 1);
        bits.push_back(14 + step);
      end else if (step == 14) begin
        bits.push_back(14 + 13);
        bits.push_back(14);
      end
      if (step > 14) begin
        for (int i = 0; i < 5; i++) if (((exponent ^ (exponent - 1)) >> i) & 1) bits.push_back(112 + i);
        exponent--;
      end
      flip_bits(140, bits);
      send_key(kn, 14'd1, 1);
      wait_cycles(14);
      for (int r = 1; r < ROWS; r++)
        for (int b = 0; b < 2; b++)
          if (word_estimate(model_word[0][b][140], 1) >= word_estimate(model_word[r][b][140], 2))
            fail($sformatf("bench: row 0 estimate not below row %0d in bank %0d", r, b));
    end
    tick();
    wait_sweep_done(8000);
    drain_reports(2000);
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE");
    reg_expect_model(REG_RPT_STATUS, "RPT_STATUS");
    $display("saturate: %0d saturated bucket updates, %0d rescales", saturations, rescales);
  endtask

  task automatic run_sweep_backpressure();
    watchdog_cycles = 120000;
    bring_up();
    build_pool(600);
    program_random(estimate_of(200000), estimate_of(200));
    $display("sweep_backpressure: line-rate traffic, m_axis_tready random and held low");
    set_traffic(TRAFFIC_LINE);
    wait_cycles(1500);
    ready_mode = READY_RANDOM;
    tick();
    wait_sweep_done(100000);
    wait_cycles(200);
    traffic_stop_and_drain();
    ready_mode = READY_HIGH;
    drain_reports(3000);
    if (packets_seen != 256) fail($sformatf("%0d sweep packets exported, expected 256", packets_seen));
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT");
    $display("sweep_backpressure: %0d packets, %0d reports", packets_seen, reports_seen);
  endtask

  task automatic run_ecc();
    key_t k;
    logic [10:0] index [ROWS];
    logic [31:0] status;
    int front;
    watchdog_cycles = 60000;
    bring_up();
    build_pool(300);
    k = rnd_key();
    for (int r = 0; r < ROWS; r++) index[r] = {8'd200, 3'(r)};
    place_key(k, index, 19'h7FFFF, 19'h7FFFF);
    reg_write(REG_CTRL, 32'd1);
    set_traffic(TRAFFIC_LINE);
    wait_cycles(600);
    traffic_stop_and_drain();
    send_key(k, 14'd700, 3);
    wait_cycles(20);

    // Single errors in data, check and parity bits, and one never seen
    $display("ecc: single errors");
    inject(200, 5, 5, 1'b0);
    send_key(k, 14'd300, 2);
    wait_cycles(20);
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED after a data-bit error");
    inject(200, 120, 120, 1'b0);
    send_key(k, 14'd300, 1);
    inject(200, 124, 126, 1'b0);
    send_key(k, 14'd300, 1);
    inject(200, 127, 125, 1'b0);
    send_key(k, 14'd300, 1);
    wait_cycles(20);
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED");
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE");

    // Double errors, used as read
    $display("ecc: double errors");
    inject(200, 3, 60, 1'b0);
    send_key(k, 14'd64, 2);
    inject(200, 10, 119, 1'b0);
    send_key(k, 14'd64, 1);
    wait_cycles(20);
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE");

    // Injected word hit by an update one to five slots later
    $display("ecc: updates within four slots of an injection");
    set_traffic(TRAFFIC_BUSY);
    for (int d = 1; d <= 5; d++) begin
      inject(200, 7 + d, 40 + d, 1'b1);
      for (int i = 1; i < d; i++) script_push(2, '0, '0);
      script_push(1, k, 14'(100 * d));
      while (script.size() != 0) @(negedge core_clk);
      wait_cycles(30);
    end

    // Update four and five slots after an exponent injection
    // The second update reads the corrupted SRAM word in stage 6 but must take the exponent of the first one's word.
    $display("ecc: exponent injection, updates four and five slots later");
    inject(200, 112, 114, 1'b1);
    for (int i = 1; i < 4; i++) script_push(2, '0, '0);
    script_push(1, k, 14'd1000);
    script_push(1, k, 14'd1000);
    while (script.size() != 0) @(negedge core_clk);
    wait_cycles(30);
    traffic_stop_and_drain();
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE after near updates");
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED after near updates");

    // Injection and sweep pending in the same idle slot
    $display("ecc: injection and sweep in the same idle slot");
    for (int a2 = 0; a2 < 256; a2 += 37) begin
      inject(a2, 2 * a2 % 117, 70, 1'b0);
    end
    ready_mode = READY_LOW;
    tick();
    wait_cycles(400);
    reg_read(REG_STATUS, status);
    front = int'(status[15:8]);
    if (status[0] !== 1'b1) fail("STATUS.SWEEP_BUSY clear during a sweep");
    if (front < 1 || front > 12) fail($sformatf("STATUS.SWEEP_ADDR %0d with m_axis_tready low", front));
    front_hint = front;
    set_traffic(TRAFFIC_BUSY);
    wait_cycles(4);
    ready_mode = READY_HIGH;
    wait (last_header == front - 1 || !sweep_active);
    wait_cycles(4);
    inject(front, 6, 50, 1'b1);
    for (int i = 0; i < 7; i++) script_push(2, '0, '0);
    @(negedge core_clk);
    det_budget = 1;
    script_push(0, '0, '0);
    while (script.size() != 0) @(negedge core_clk);
    set_traffic(TRAFFIC_LINE);
    wait_sweep_done(12000);
    traffic_stop_and_drain();
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE after the sweep");
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED after the sweep");
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.SWEEP_BUSY set after the sweep");

    // Inject word 255, sweep it in the next slot, and update it four slots after the sweep
    // Word 255 is used because no sweep request follows it, so the three slots after its sweep stay idle. The
    // update reads the SRAM on the edge of the sweep's write and must take the forwarded zero word.
    $display("ecc: injection, sweep in the next slot, three idle slots and an update of word 255");
    k = rnd_key();
    for (int r = 0; r < ROWS; r++) index[r] = {8'd255, 3'(r + 4)};
    place_key(k, index, 19'h7FFFF, 19'h7FFFF);
    send_key(k, 14'd900, 2);
    wait_cycles(20);
    sweep_to_last_word();
    inject(255, 60, 60, 1'b1);
    script_push(3, '0, '0);
    repeat (3) script_push(0, '0, '0);
    script_push(1, k, 14'd500);
    script_wait();
    set_traffic(TRAFFIC_OFF);
    wait_sweep_done(8000);
    wait_cycles(20);
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED after the update four slots after the sweep");
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE after the update four slots after the sweep");
    $display("ecc: next epoch exports word 255 with the update on a clean zero word");
    tick();
    wait_sweep_done(8000);
    wait_cycles(20);

    // Correct a single error at every code bit while double errors fill the word with ones
    // Word 201 goes to sweep buffer entry 1 and word 202 to entry 0, because every earlier sweep was whole.
    $display("ecc: single errors at every code bit of word 201, words 201 and 202 filled with ones");
    for (int b = 0; b <= 124; b++) begin
      if (b % 2 == 0 && b < DATA_BITS) inject(201, b, b + 1, 1'b0);
      inject(201, b, b, 1'b0);
    end
    for (int b = 0; b < DATA_BITS; b += 2) inject(202, b, b + 1, 1'b0);
    for (int r = 0; r < ROWS; r++)
      for (int b = 0; b < 2; b++)
        if (word_seen(r, b, 201) !== '1 || word_seen(r, b, 202) !== '1)
          fail($sformatf("bench: words 201 and 202 not filled with ones in row %0d bank %0d", r, b));
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED after single errors at every bit");
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE after the fill");
    tick();
    wait_sweep_done(8000);
    wait_cycles(20);
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED after the sweep of the filled words");

    // Clear the counters
    reg_write(REG_ECC_CORRECTED, 32'hFFFF_FFFF);
    reg_write(REG_ECC_UNCORR, 32'd0);
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED after clear");
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE after clear");
    $display("ecc: counters checked and cleared");
  endtask

  task automatic run_heavy();
    key_t flow_a, heavy_key, light_key;
    key_t flow_p, flow_q, flow_e;
    key_t flows [$];
    key_t fillers [$];
    logic [10:0] index [ROWS];
    logic [12:0] flag_p, flag_q;
    logic [31:0] status;
    logic [10:0] ih, il;
    int pushed_before, refused_before;
    watchdog_cycles = 60000;
    bring_up();
    build_pool(100);
    program_random(19'd12000, 19'd20);
    source = SOURCE_LIST;

    // One flow crosses the threshold on back-to-back packets
    $display("heavy: one flow crosses the threshold back to back");
    flow_a = rnd_key();
    send_key(flow_a, 14'd64, 40);
    wait_cycles(30);
    drain_reports(500);
    if (reports_seen != 1) fail($sformatf("flow reported %0d times, expected once", reports_seen));

    // Report distinct new heavy flows on back-to-back packets
    $display("heavy: 24 new heavy flows back to back with m_axis_tready high");
    reg_write(REG_THRESH_PACKETS, 32'd1);
    wait_cycles(4);
    pushed_before = reports_pushed;
    refused_before = model_refused;
    for (int f = 0; f < 24; f++) script_push(1, rnd_key(), 14'd64);
    while (script.size() != 0) @(negedge core_clk);
    wait_cycles(30);
    drain_reports(500);
    if (reports_pushed - pushed_before != 24)
      fail($sformatf("bench: %0d of 24 back-to-back heavy flows asked for a report", reports_pushed - pushed_before));
    if (model_refused != refused_before) fail("bench: report refused with the queue nearly empty");
    if (reports_seen != reports_pushed) fail($sformatf("%0d reports left, %0d expected", reports_seen, reports_pushed));
    reg_expect_model(REG_RPT_STATUS, "RPT_STATUS after back-to-back heavy flows");
    reg_write(REG_THRESH_PACKETS, 32'd20);
    wait_cycles(4);

    // Fill the queue and the export path with m_axis_tready low
    $display("heavy: 70 new heavy flows with m_axis_tready low, 65 held before a refusal");
    ready_mode = READY_LOW;
    wait_cycles(2);
    pushed_before = reports_pushed;
    refused_before = model_refused;
    for (int f = 0; f < 70; f++) begin
      flows.push_back(rnd_key());
      send_key(flows[f], 14'd64, 21);
      if (f >= 62 && f <= 66) begin
        wait_cycles(20);
        reg_expect_model(REG_RPT_STATUS, $sformatf("RPT_STATUS after heavy flow %0d", f + 1));
      end
    end
    wait_cycles(30);
    if (reports_pushed - pushed_before != 64 + EXPORT_HOLD)
      fail($sformatf("bench: %0d reports held with m_axis_tready low, expected %0d", reports_pushed - pushed_before,
                     64 + EXPORT_HOLD));
    send_key(flows[64 + EXPORT_HOLD], 14'd64, 3);
    wait_cycles(30);
    reg_read(REG_RPT_STATUS, status);
    if (status[6:0] !== 7'd64) fail($sformatf("RPT_STATUS count %0d, expected 64", status[6:0]));
    if (status[31:16] !== 16'(model_refused))
      fail($sformatf("RPT_STATUS refused %0d, expected %0d", status[31:16], model_refused));
    if (model_refused == refused_before) fail("bench: no refusal reached");
    ready_mode = READY_HIGH;
    drain_reports(3000);
    pushed_before = reports_pushed;
    send_key(flows[64 + EXPORT_HOLD], 14'd64, 2);
    send_key(flows[69], 14'd64, 1);
    wait_cycles(30);
    drain_reports(500);
    if (reports_pushed - pushed_before < 1) fail("bench: no refused flow asked again after the queue drained");
    if (reports_seen != reports_pushed) fail($sformatf("%0d reports left, %0d expected", reports_seen, reports_pushed));
    reg_expect_model(REG_RPT_STATUS, "RPT_STATUS");

    // Reported flows are reported again after the table clear
    $display("heavy: sweep ends the reporting epoch");
    tick();
    wait_sweep_done(8000);
    wait_cycles(40);

    // Two new flows on one flag word that the clear left invalid, back to back
    // The second set must write only its own flag, because the first set has made the word valid by then.
    $display("heavy: two new heavy flows on one invalid flag word, back to back");
    pushed_before = reports_pushed;
    flow_p = rnd_key();
    flag_p = flag_index_of(flow_p);
    do begin
      flow_q = rnd_key();
      flag_q = flag_index_of(flow_q);
    end while (flag_q[12:6] != flag_p[12:6] || flag_q == flag_p);
    if (!flag_word_clear(int'(flag_p[12:6]))) fail("bench: flag word already valid");
    script_push(1, flow_p, 14'd16000);
    script_push(1, flow_q, 14'd16000);
    script_wait();
    wait_cycles(20);
    send_key(flow_p, 14'd64, 1);
    send_key(flow_q, 14'd64, 1);
    wait_cycles(30);
    drain_reports(500);
    if (reports_pushed - pushed_before != 2)
      fail($sformatf("bench: %0d reports asked for two new heavy flows on one flag word", reports_pushed - pushed_before));
    if (reports_seen != reports_pushed) fail($sformatf("%0d reports left, %0d expected", reports_seen, reports_pushed));

    pushed_before = reports_pushed;
    send_key(flow_a, 14'd64, 30);
    send_key(flows[3], 14'd1500, 12);
    wait_cycles(30);
    drain_reports(500);
    if (reports_pushed - pushed_before < 2) fail("bench: reported flows not reported again in the new reporting epoch");
    if (reports_seen != reports_pushed) fail($sformatf("%0d reports left, %0d expected", reports_seen, reports_pushed));

    // Keys that collide in row 0 separate in the other rows
    $display("heavy: row-0 collision of a heavy and a light flow");
    heavy_key = rnd_key();
    light_key = key_sharing(heavy_key, 0, 1'b1);
    ih = row_crc(heavy_key, cfg_seed[0], 0);
    il = row_crc(light_key, cfg_seed[0], 0);
    if (ih != il) fail("bench: no row-0 collision found");
    for (int r = 1; r < ROWS; r++)
      if (row_crc(heavy_key, cfg_seed[r], r) == row_crc(light_key, cfg_seed[r], r))
        fail($sformatf("keys colliding in row 0 also collide in row %0d", r));
    send_key(heavy_key, 14'd1500, 30);
    exact_1500 = 0;
    send_key(light_key, 14'd64, 1);
    wait_cycles(14);
    if (return_queue.size() != 0) fail("bench: returns outstanding");
    if (last_return_heavy) fail("bench: light flow predicted heavy");
    drain_reports(500);
    reg_expect_model(REG_RPT_STATUS, "RPT_STATUS");

    // A new flow heavy in consecutive slots, then in slots two apart
    $display("heavy: new heavy flow in consecutive slots, then two slots apart");
    for (int gap = 0; gap < 2; gap++) begin
      pushed_before = reports_pushed;
      do flow_p = rnd_key(); while (flag_table[flag_index_of(flow_p)]);
      script_push(1, flow_p, 14'd16000);
      if (gap > 0) script_push(0, '0, '0);
      script_push(1, flow_p, 14'd16000);
      script_wait();
      wait_cycles(30);
      drain_reports(500);
      if (reports_pushed - pushed_before != 1)
        fail($sformatf("bench: %0d reports asked for one new heavy flow", reports_pushed - pushed_before));
      if (reports_seen != reports_pushed) fail($sformatf("%0d reports left, %0d expected", reports_seen, reports_pushed));
    end

    // Heavy packet decided on the edge of the table clear, then heavy again in the new reporting epoch
    // The descriptor seven slots ahead of the word-255 sweep operation is decided on the clear edge, so its report
    // keeps the old epoch and its flag set is dropped. The six slots after it already belong to the new reporting
    // epoch, which the scoreboard applies only from the sweep slot on, so they carry light flows.
    $display("heavy: report decided on the edge of the table clear, same flow in the new reporting epoch");
    reg_write(REG_THRESH_PACKETS, 32'h7FFFF);
    for (int f = 0; f < 4; f++) fillers.push_back(rnd_key());
    list_key = fillers;
    list_pos = 0;
    list_length = 14'd1;
    sweep_to_last_word();
    foreach (fillers[f]) begin
      for (int r = 0; r < ROWS; r++) index[r] = row_crc(fillers[f], cfg_seed[r], r);
      if (!descriptor_light(index, list_length)) fail($sformatf("bench: filler flow %0d is near the threshold", f));
    end
    do flow_e = rnd_key(); while (flag_table[flag_index_of(flow_e)]);
    pushed_before = reports_pushed;
    script_push(1, flow_e, 14'd16000);
    repeat (6) script_push(2, '0, '0);
    script_push(3, '0, '0);
    repeat (4) script_push(2, '0, '0);
    script_push(1, flow_e, 14'd16000);
    repeat (16) script_push(2, '0, '0);
    script_push(1, flow_e, 14'd64);
    script_wait();
    set_traffic(TRAFFIC_OFF);
    wait_sweep_done(8000);
    wait_cycles(30);
    drain_reports(500);
    if (reports_pushed - pushed_before != 2)
      fail($sformatf("bench: %0d reports asked around the table clear, expected 2", reports_pushed - pushed_before));
    if (reports_seen != reports_pushed) fail($sformatf("%0d reports left, %0d expected", reports_seen, reports_pushed));
    reg_expect_model(REG_RPT_STATUS, "RPT_STATUS after the table clear");
    $display("heavy: %0d reports, %0d refusals", reports_seen, model_refused);
  endtask

  // Check one access, where expect_err 2 accepts either response
  task automatic apb_expect(bit write, logic [11:0] addr, logic [31:0] wdata, logic [3:0] strb,
                            logic [31:0] expected, int expect_err, string name);
    logic [31:0] rdata;
    bit err, done;
    apb_xfer(write, addr, wdata, strb, rdata, err, done);
    if (!done) fail($sformatf("%s: access did not end", name));
    else if (expect_err != 2 && int'(err) != expect_err) fail($sformatf("%s: pslverr %b, expected %0d", name, err, expect_err));
    else if (!write && !err && rdata !== expected) fail($sformatf("%s: read %h, expected %h", name, rdata, expected));
  endtask

  task automatic run_registers();
    logic [11:0] rw_regs [$];
    logic [11:0] ro_regs [$];
    logic [11:0] unmapped [$];
    logic [31:0] value, status;
    logic [3:0] strb;
    int exported_before;
    watchdog_cycles = 60000;
    bring_up();
    rw_regs = '{REG_CTRL, 12'h100, 12'h104, 12'h108, 12'h10C, 12'h110, 12'h114, 12'h118, 12'h11C,
                REG_THRESH_BYTES, REG_THRESH_PACKETS};
    ro_regs = '{REG_ID, REG_STATUS, REG_EPOCH_COUNT, REG_RPT_STATUS};
    unmapped = '{12'h01C, 12'h020, 12'h0FC, 12'h130, 12'h134, 12'h200, 12'h7FC, 12'hFFC};

    // Reset values
    $display("registers: reset values");
    foreach (rw_regs[i]) reg_expect_model(rw_regs[i], "reset value");
    foreach (ro_regs[i]) reg_expect_model(ro_regs[i], "reset value");
    reg_expect_model(REG_ECC_CORRECTED, "reset value");
    reg_expect_model(REG_ECC_UNCORR, "reset value");
    reg_expect_model(REG_TICKS_MISSED, "reset value");

    // Read-write bits
    $display("registers: read-write bits");
    for (int pass = 0; pass < 3; pass++) begin
      foreach (rw_regs[i]) begin
        value = (pass == 0) ? 32'hFFFF_FFFF : (pass == 1) ? 32'h0 : rnd();
        if (rw_regs[i] == REG_CTRL) value[1] = 1'b0;
        reg_write(rw_regs[i], value);
      end
      foreach (rw_regs[i]) reg_expect_model(rw_regs[i], "read-write value");
    end

    // Read-only registers ignore writes
    $display("registers: read-only and unmapped addresses");
    foreach (ro_regs[i]) begin
      apb_expect(1'b1, ro_regs[i], rnd(), 4'b1111, '0, 2, "write to a read-only register");
      reg_expect_model(ro_regs[i], "read-only register after a write");
    end
    foreach (unmapped[i]) begin
      apb_expect(1'b1, unmapped[i], rnd(), 4'b1111, '0, 2, "write to an unmapped address");
      apb_expect(1'b0, unmapped[i], '0, 4'b0000, 32'h0, 1'b0, "read of an unmapped address");
    end
    apb_expect(1'b0, REG_ID | 12'h003, '0, 4'b0000, BLOCK_ID, 1'b0, "read with address bits 1:0 set");

    // Partial strobes write nothing
    $display("registers: partial write strobes");
    foreach (rw_regs[i]) begin
      strb = 4'(rnd());
      if (strb == 4'b1111) strb = 4'b0111;
      apb_expect(1'b1, rw_regs[i], ~model_register(rw_regs[i]), strb, '0, 1'b1, "write with partial strobes");
      reg_expect_model(rw_regs[i], "register after a partial-strobe write");
    end
    apb_expect(1'b1, REG_ID, 32'h0, 4'b1110, '0, 1'b1, "ID write with partial strobes");
    apb_expect(1'b1, REG_CTRL, 32'h2, 4'b0001, '0, 1'b1, "EPOCH_NOW with partial strobes");
    apb_expect(1'b1, REG_INJECT, 32'h0001_0505, 4'b0000, '0, 1'b1, "INJECT with no strobes");
    apb_expect(1'b1, 12'h200, 32'h0, 4'b1000, '0, 1'b1, "unmapped write with partial strobes");

    // Write-clear counters
    $display("registers: event counters");
    reg_write(REG_CTRL, 32'd0);
    inject(5, 3, 3, 1'b0);
    inject(5, 126, 126, 1'b0);
    inject(5, 10, 20, 1'b0);
    inject(5, 126, 127, 1'b0);
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED");
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE");
    apb_expect(1'b1, REG_ECC_CORRECTED, 32'h0, 4'b0011, '0, 1'b1, "counter clear with partial strobes");
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED after a partial-strobe write");
    reg_write(REG_ECC_CORRECTED, 32'h1234_5678);
    reg_write(REG_ECC_UNCORR, 32'h0);
    reg_expect_model(REG_ECC_CORRECTED, "ECC_CORRECTED after clear");
    reg_expect_model(REG_ECC_UNCORR, "ECC_UNCORRECTABLE after clear");

    // Epoch now, missed ticks and sweep status
    $display("registers: EPOCH_NOW, missed ticks and STATUS");
    reg_write(REG_CTRL, 32'd3);
    wait_cycles(300);
    exported_before = last_header;
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail("STATUS.SWEEP_BUSY clear during a sweep");
    if (int'(status[15:8]) <= exported_before || int'(status[15:8]) > last_header + 12)
      fail($sformatf("STATUS.SWEEP_ADDR %0d, words %0d to %0d exported during the read", status[15:8],
                     exported_before, last_header));
    reg_expect_model(REG_CTRL, "CTRL reads EPOCH_NOW as 0");
    reg_write(REG_CTRL, 32'd3);
    tick();
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT during the sweep");
    wait_sweep_done(8000);
    wait_cycles(40);
    reg_expect_model(REG_TICKS_MISSED, "TICKS_MISSED");
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.SWEEP_BUSY set after the sweep");
    reg_write(REG_TICKS_MISSED, 32'd7);
    reg_expect_model(REG_TICKS_MISSED, "TICKS_MISSED after clear");

    // Tick while the last sweep packet waits, then run two epochs back to back
    $display("registers: tick while the last sweep packet waits, then two epochs back to back");
    reg_write(REG_CTRL, 32'd1);
    tick();
    wait (ax_in_packet && ax_dest == 1'b0 && ax_packet_known && ax_packet.addr == 255);
    ready_mode = READY_LOW;
    wait_cycles(4);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail("STATUS.SWEEP_BUSY clear while the last sweep packet waits for m_axis_tready");
    tick();
    wait_cycles(8);
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT after a tick while the last packet waits");
    reg_expect_model(REG_TICKS_MISSED, "TICKS_MISSED after a tick while the last packet waits");
    ready_mode = READY_HIGH;
    wait_sweep_done(8000);
    wait_cycles(8);
    reg_read(REG_STATUS, status);
    if (status[0] !== 1'b0) fail("STATUS.SWEEP_BUSY set after the sweep");
    for (int n = 0; n < 2; n++) begin
      tick();
      wait_cycles(40);
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b1) fail($sformatf("STATUS.SWEEP_BUSY clear in sweep %0d of two back to back", n));
      reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT in a back-to-back sweep");
      tick();
      wait_sweep_done(8000);
      wait_cycles(8);
      reg_expect_model(REG_TICKS_MISSED, "TICKS_MISSED after a back-to-back sweep");
      reg_read(REG_STATUS, status);
      if (status[0] !== 1'b0) fail("STATUS.SWEEP_BUSY set after the sweep");
    end
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT after two back-to-back sweeps");
    reg_write(REG_CTRL, 32'd0);
    tick();
    wait_cycles(40);
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT after a tick with EPOCH_ENABLE clear");

    // Access core registers and ID during a core reset
    $display("registers: accesses during a core reset");
    reg_write(REG_KEY_ROW0 + 12'h4, 32'hCAFE_F00D);
    core_reset_assert();
    wait_cycles(12);
    apb_expect(1'b0, REG_ID, '0, 4'b0000, BLOCK_ID, 1'b0, "ID during core reset");
    apb_expect(1'b0, REG_KEY_ROW0 + 12'h4, '0, 4'b0000, 32'h0, 1'b1, "read during core reset");
    apb_expect(1'b1, REG_SEED_ROW0, 32'h55, 4'b1111, '0, 1'b1, "write during core reset");
    apb_expect(1'b0, REG_THRESH_BYTES, '0, 4'b0000, 32'h0, 1'b1, "read during core reset");
    wait_cycles(core_reset_min_cycles());
    core_release();
    wait_cycles(4);
    apb_expect(1'b0, REG_CTRL, '0, 4'b0000, 32'h0, 1'b1, "read during the post-reset clear");
    apb_expect(1'b0, REG_ID, '0, 4'b0000, BLOCK_ID, 1'b0, "ID during the post-reset clear");
    wait_cycles(200);
    go_live();
    foreach (rw_regs[i]) reg_expect_model(rw_regs[i], "value after core reset");
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT after core reset");
  endtask

  // Background APB reads that must not disturb the design
  bit     bg_apb_on = 1'b0;
  bit     bg_apb_idle = 1'b1;
  int     bg_apb_count = 0;
  longint core_reset_window_end = 0;

  task automatic background_apb();
    logic [31:0] rdata, expected;
    logic [11:0] addr;
    bit err, done, near_reset;
    longint start;
    forever begin
      if (!bg_apb_on || !apb_presetn) begin
        bg_apb_idle = 1'b1;
        @(negedge apb_pclk);
        continue;
      end
      bg_apb_idle = 1'b0;
      case (rnd_range(0, 3))
        0: addr = REG_ID;
        1: addr = REG_SEED_ROW0 + 12'(4 * rnd_range(0, 3));
        2: addr = REG_THRESH_BYTES;
        default: addr = REG_KEY_ROW0 + 12'(4 * rnd_range(0, 3));
      endcase
      expected = model_register(addr);
      start = cycle;
      apb_xfer(1'b0, addr, '0, 4'b0000, rdata, err, done);
      near_reset = core_down || (start < core_reset_window_end);
      if (done) begin
        bg_apb_count++;
        if (addr == REG_ID && (err || rdata !== BLOCK_ID)) fail("background ID read failed");
        else if (addr != REG_ID && err && !near_reset) fail($sformatf("background read of %h: pslverr", addr));
        else if (addr != REG_ID && !err && rdata !== expected && !near_reset)
          fail($sformatf("background read of %h: %h, expected %h", addr, rdata, expected));
      end
    end
  endtask

  task automatic background_stop();
    bg_apb_on = 1'b0;
    wait (bg_apb_idle);
  endtask

  task automatic run_reset_alone();
    watchdog_cycles = 80000;
    bring_up();
    build_pool(800);
    program_random(estimate_of(150000), estimate_of(150));
    fork background_apb(); join_none
    set_traffic(TRAFFIC_LINE);
    wait_cycles(1000);
    bg_apb_on = 1'b1;
    tick();
    wait (sweep_next > 60 || last_header > 60);

    // APB reset alone during an access
    $display("reset_alone: APB reset during an access, sweep and traffic running");
    wait (apb_psel && apb_penable);
    @(negedge apb_pclk);
    apb_abort = 1'b1;
    apb_presetn = 1'b0;
    wait_apb(rnd_range(4, 7));
    bg_apb_on = 1'b0;
    @(negedge apb_pclk);
    apb_abort = 1'b0;
    apb_presetn = 1'b1;
    apb_expect(1'b0, REG_KEY_ROW0 + 12'h8, '0, 4'b0000, cfg_key[2], 1'b0, "first access after the APB reset");
    apb_expect(1'b0, REG_ID, '0, 4'b0000, BLOCK_ID, 1'b0, "ID after the APB reset");
    for (int r = 0; r < ROWS; r++) reg_expect_model(REG_SEED_ROW0 + 12'(4 * r), "seed after the APB reset");
    reg_expect_model(REG_THRESH_PACKETS, "THRESH_PACKETS after the APB reset");
    bg_apb_on = 1'b1;
    wait (sweep_next > 150 || last_header > 150);

    // Core reset alone during traffic, a sweep and an access
    for (int n = 0; n < 2; n++) begin
      $display("reset_alone: core reset %0d during traffic, a sweep and APB reads", n);
      wait (apb_psel && apb_penable);
      core_reset_assert();
      wait_cycles(core_reset_min_cycles() + rnd_range(0, 40));
      bg_apb_on = 1'b0;
      wait (bg_apb_idle);
      set_traffic(TRAFFIC_OFF);
      core_release_probe();
      apb_expect(1'b0, REG_SEED_ROW0, '0, 4'b0000, 32'h0, 1'b0, "first access after the post-reset clear");
      wait_cycles(16);
      traffic_stop_and_drain();
      program_random(estimate_of(150000), estimate_of(150));
      core_reset_window_end = cycle;
      bg_apb_on = 1'b1;
      set_traffic(TRAFFIC_LINE);
      wait_cycles(1500);
      tick();
      if (n == 0) wait (sweep_next > 100 || last_header > 100);
      else wait_sweep_done(8000);
    end
    wait_cycles(200);
    traffic_stop_and_drain();
    background_stop();
    drain_reports(2000);
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT");
    $display("reset_alone: %0d background reads", bg_apb_count);
  endtask

  logic [31:0] fork_rdata;
  bit          fork_err, fork_done, fork_ended;

  task automatic safe_tick();
    if (!sweep_active && !ax_in_packet && packet_queue.size() == 0 && cycle > sweep_done_cycle + 50) tick();
  endtask

  task automatic run_reset_together();
    logic [31:0] rdata, old_key, new_key;
    bit core_hit, apb_hit;
    int length;
    string outcome;
    watchdog_cycles = 150000;

    // Both resets at their minimum lengths from the first cycle
    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    fork
      begin
        wait_apb(4);
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
      begin
        wait_cycles(core_reset_min_cycles());
        core_release_probe();
      end
    join
    traffic_stop_and_drain();
    build_pool(400);
    program_random(estimate_of(150000), estimate_of(150));

    // Length of an access across the crossing
    reg_read(REG_KEY_ROW0, rdata);
    length = apb_last_cycles;
    $display("reset_together: a core-register access takes %0d APB cycles", length);

    for (int phase = 0; phase <= length + 1; phase++) begin
      $display("reset_together: resets started in APB cycle %0d of a write", phase);
      for (int kind = 0; kind < 3; kind++) begin
        core_hit = (kind != 1);
        apb_hit = (kind != 0);

        // Random state before the reset
        traffic_load = rnd_range(20, 100);
        set_traffic(TRAFFIC_RANDOM);
        wait_cycles(rnd_range(40, 160));
        if (rnd_range(0, 3) == 0) safe_tick();
        wait_cycles(rnd_range(0, 60));
        set_traffic(TRAFFIC_OFF);
        wait_cycles(16);

        // Reset in one cycle of a write across the crossing
        old_key = cfg_key[0];
        new_key = rnd();
        fork_ended = 1'b0;
        @(posedge apb_pclk);
        fork
          begin
            apb_xfer(1'b1, REG_KEY_ROW0, new_key, 4'b1111, fork_rdata, fork_err, fork_done);
            fork_ended = 1'b1;
          end
        join_none
        @(posedge apb_pclk);
        repeat (phase) @(posedge apb_pclk);
        #0.7;
        if (core_hit) core_rst_n = 1'b0;
        if (apb_hit) begin
          apb_abort = 1'b1;
          apb_presetn = 1'b0;
        end
        fork
          begin
            if (apb_hit) begin
              wait_apb(4);
              @(negedge apb_pclk);
              apb_abort = 1'b0;
              apb_presetn = 1'b1;
            end
          end
          begin
            if (core_hit) begin
              wait_cycles(core_reset_min_cycles());
              core_release();
            end
          end
        join
        wait (fork_ended);

        if (kind == 0) begin
          outcome = !fork_done ? "abandoned" : fork_err ? "ended with pslverr" : "ended normally";
          $display("reset_together: core reset in APB cycle %0d of %0d, write %s", phase, length, outcome);
        end

        // A core reset well ahead of the acknowledge ends the access with an error
        if (!apb_hit && fork_done && !fork_err && phase + 3 <= length)
          fail($sformatf("write ended without pslverr with the core reset in APB cycle %0d", phase));
        if (!apb_hit && !core_hit && !(fork_done && !fork_err)) fail("write without a reset failed");

        // First access after the APB reset
        if (apb_hit) apb_expect(1'b0, REG_ID, '0, 4'b0000, BLOCK_ID, 0, "ID in the first cycle after the APB reset");
        if (core_hit) begin
          wait_clear();
          reg_expect(REG_KEY_ROW0, 32'h0, "KEY_ROW0 after the core reset");
          program_random(estimate_of(150000), estimate_of(150));
        end else begin
          reg_read(REG_KEY_ROW0, rdata);
          if (rdata !== old_key && rdata !== new_key)
            fail($sformatf("KEY_ROW0 %h after an abandoned write, neither %h nor %h", rdata, old_key, new_key));
          cfg_key[0] = rdata;
        end

        // The block works exactly
        set_traffic(TRAFFIC_LINE);
        wait_cycles(150);
        traffic_stop_and_drain();
      end
    end

    $display("reset_together: full sweep after the last reset");
    if (sweep_active) wait_sweep_done(12000);
    set_traffic(TRAFFIC_LINE);
    wait_cycles(100);
    safe_tick();
    wait_sweep_done(12000);
    traffic_stop_and_drain();
    drain_reports(2000);
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT");
  endtask

  task automatic run_reset_sweep();
    watchdog_cycles = 60000;
    bring_up();
    build_pool(500);
    program_random(19'h7FFFF, 19'h7FFFF);
    set_traffic(TRAFFIC_LINE);
    wait_cycles(1500);
    tick();
    wait (last_header >= 100 && ax_in_packet && ax_dest == 1'b0 && ax_beat >= 3);
    $display("reset_sweep: core reset in the packet of word %0d", last_header + 1);
    expect_cut = 1'b1;
    core_reset_assert();
    set_traffic(TRAFFIC_OFF);
    wait_cycles(core_reset_min_cycles());
    core_release_probe();
    traffic_stop_and_drain();
    expect_cut = 1'b0;
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT after the core reset");
    program_random(19'h7FFFF, 19'h7FFFF);
    packets_seen = 0;
    set_traffic(TRAFFIC_LINE);
    wait_cycles(1000);
    $display("reset_sweep: next epoch exports a fresh array");
    tick();
    wait_sweep_done(8000);
    traffic_stop_and_drain();
    if (packets_seen != 256) fail($sformatf("%0d packets in the epoch after the reset", packets_seen));
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT");
  endtask

  task automatic run_vectors();
    logic [10:0] seeds [ROWS];
    logic [31:0] keys [ROWS];
    int count, valid;
    watchdog_cycles = 200000;
    for (int i = 0; i < TRACE_MAX; i++) begin
      trace_desc[i] = {124{1'b1}};
      trace_est[i] = 'x;
    end
    $readmemh("tests/cases/model_trace.cfg.memh", trace_cfg);
    $readmemh("tests/cases/model_trace.desc.memh", trace_desc);
    $readmemh("tests/cases/model_trace.est.memh", trace_est);
    count = 0;
    valid = 0;
    while (count < TRACE_MAX && trace_desc[count] !== {124{1'b1}}) begin
      if (trace_desc[count][122]) valid++;
      count++;
    end
    $display("vectors: %0d trace cycles, %0d descriptors", count, valid);
    if (valid == 0 || trace_cfg[8] === 'x) fail("model trace missing or empty in tests/cases");
    bring_up();
    for (int r = 0; r < ROWS; r++) begin
      seeds[r] = trace_cfg[r][10:0];
      keys[r] = trace_cfg[4 + r];
    end
    program_config(seeds, keys, trace_cfg[8][18:0], trace_cfg[9][18:0], 1'b0);
    wait_cycles(20);
    trace_check = 1'b1;
    @(negedge core_clk);
    source = SOURCE_TRACE;
    traffic_mode = TRAFFIC_BUSY;
    wait (trace_done);
    wait_cycles(20);
    if (trace_est_pos != valid) fail($sformatf("%0d trace returns checked, expected %0d", trace_est_pos, valid));
    drain_reports(4000);
    $display("vectors: %0d returns compared with the trace", trace_est_pos);
  endtask

  task automatic run_scan();
    real functional_period;
    watchdog_cycles = 60000;
    scan_mode = 1'b1;
    bring_up();
    build_pool(400);
    program_random(estimate_of(150000), estimate_of(150));
    $display("scan: traffic and a sweep with scan_mode set and the reset synchronizers bypassed");
    set_traffic(TRAFFIC_LINE);
    wait_cycles(800);
    tick();
    wait_sweep_done(12000);
    traffic_stop_and_drain();
    drain_reports(2000);

    // Shift random data through the chains with both clocks at 100 MHz
    $display("scan: shift with scan_en set, then reset");
    core_reset_assert();
    apb_presetn = 1'b0;
    wait_cycles(16);
    scan_shifting = 1'b1;
    functional_period = core_period_ns;
    core_period_ns = 10.0;
    wait_cycles(4);
    scan_en = 1'b1;
    for (int i = 0; i < 600; i++) begin
      @(negedge core_clk);
      scan_in = 5'(rnd());
    end
    scan_en = 1'b0;
    scan_in = '0;
    wait_cycles(4);
    core_period_ns = functional_period;
    wait_cycles(core_reset_min_cycles());
    scan_shifting = 1'b0;
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    core_release_probe();
    traffic_stop_and_drain();

    // The block works exactly after the shift
    program_random(estimate_of(150000), estimate_of(150));
    set_traffic(TRAFFIC_LINE);
    wait_cycles(800);
    tick();
    wait_sweep_done(12000);
    traffic_stop_and_drain();
    drain_reports(2000);
    reg_expect_model(REG_EPOCH_COUNT, "EPOCH_COUNT");
    reg_expect_model(REG_RPT_STATUS, "RPT_STATUS");
  endtask

  // Sequencing
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed_value));
    rng_state = 32'h9E37_79B9 ^ (32'(seed_value) * 32'h0101_0101) ^ 32'(test_name.len() * 7919);
    if (rng_state == 0) rng_state = 32'h1;
    $display("%s: seed %0d, core period %0.3f ns", test_name, seed_value, core_period_ns);
    model_core_reset();
    case (test_name)
      "workload":           run_workload();
      "same_word":          run_same_word();
      "saturate":           run_saturate();
      "sweep_backpressure": run_sweep_backpressure();
      "ecc":                run_ecc();
      "heavy":              run_heavy();
      "registers":          run_registers();
      "reset_alone":        run_reset_alone();
      "reset_together":     run_reset_together();
      "reset_sweep":        run_reset_sweep();
      "vectors":            run_vectors();
      "scan":               run_scan();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(30);
    if (return_queue.size() != 0) fail($sformatf("%0d returns never arrived", return_queue.size()));
    finish_bench();
  end

endmodule
