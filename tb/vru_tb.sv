`timescale 1ns/1ps

module vru_tb;

  localparam int BATCH_SIZE = 96;
  localparam int HASH_BANKS = 4;
  localparam logic [31:0] ID_VALUE = 32'h5652_5501;
  localparam int HISTORY = 16;
  localparam int SETTLE = 8;
  localparam int ERROR_LIMIT = 30;

  localparam logic [3:0] ADDR_ID = 4'd0;
  localparam logic [3:0] ADDR_CTRL = 4'd1;
  localparam logic [3:0] ADDR_STATUS = 4'd2;
  localparam logic [3:0] ADDR_DRAW_COUNT = 4'd3;
  localparam logic [3:0] ADDR_BATCH_COUNT = 4'd4;
  localparam logic [3:0] ADDR_ERROR_COUNT = 4'd5;
  localparam logic [3:0] ADDR_VERTEX_COUNT = 4'd6;

  localparam int KIND_RANDOM = 0;
  localparam int KIND_POOL = 1;
  localparam int KIND_STRIP = 2;
  localparam int KIND_COLLIDE = 3;
  localparam int KIND_MARKERS = 4;
  localparam int KIND_DISTINCT = 5;
  localparam int KIND_GUARD = 6;
  localparam int KIND_LONE = 7;
  localparam int KIND_TAIL = 8;

  // pseudo-random source, own state for each process
  class Rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int unsigned below(int unsigned n);
      if (n == 0) return 0;
      return next() % n;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  class Draw;
    int id;
    bit [127:0] data;
    bit [47:0] start;
    int unsigned count;
    int size;
    bit restart;
    longint unsigned first_line;
    bit [1:0] resp[$];
    bit [31:0] index[$];
    bit marker[$];
    longint accept_cycle;
  endclass

  class Batch;
    int number;
    int draw_id;
    bit draw_end;
    int length;
    bit [31:0] index[$];
    bit marker[$];
    bit [7:0] code[$];
    bit conn_done;
    int vertices;
    longint conn_cycle;
    bit [31:0] vertex[$];
    longint vtx_cycle;
  endclass

  class VertexBeat;
    bit [31:0] index[$];
    int slot[$];
    longint cycle;
  endclass

  class Burst;
    longint unsigned line;
    int beats;
    int sent;
    longint ready_cycle;
    bit [1:0] resp[$];
    int bad_rlast_beat;
  endclass

  // clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // draw command
  logic draw_valid = 1'b0;
  logic draw_ready;
  logic [127:0] draw_data = '0;

  // l2 read
  logic l2_arvalid;
  logic l2_arready;
  logic [47:0] l2_araddr;
  logic [7:0] l2_arlen;
  logic [2:0] l2_arsize;
  logic [1:0] l2_arburst;
  logic l2_rvalid;
  logic l2_rready;
  logic [511:0] l2_rdata = '0;
  logic [1:0] l2_rresp = '0;
  logic l2_rlast = 1'b0;

  // southern ports
  logic vtx_valid;
  logic vtx_ready = 1'b0;
  logic [319:0] vtx_data;
  logic conn_valid;
  logic conn_ready = 1'b0;
  logic [159:0] conn_data;

  // register port
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [3:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;

  // scan held off, test mode in one run
  logic scan_enable = 1'b0;
  logic scan_mode = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  vru dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .draw_valid (draw_valid),
    .draw_ready (draw_ready),
    .draw_data  (draw_data),
    .l2_arvalid (l2_arvalid),
    .l2_arready (l2_arready),
    .l2_araddr  (l2_araddr),
    .l2_arlen   (l2_arlen),
    .l2_arsize  (l2_arsize),
    .l2_arburst (l2_arburst),
    .l2_rvalid  (l2_rvalid),
    .l2_rready  (l2_rready),
    .l2_rdata   (l2_rdata),
    .l2_rresp   (l2_rresp),
    .l2_rlast   (l2_rlast),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready),
    .vtx_data   (vtx_data),
    .conn_valid (conn_valid),
    .conn_ready (conn_ready),
    .conn_data  (conn_data),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_enable(scan_enable),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real clk_period = 1.0;
  real cfg_period = 5.0;
  real cfg_phase = 0.0;
  real watchdog_ns = 100000.0;
  Rng rng_main;
  Rng rng_l2;
  Rng rng_south;
  Rng rng_draw;
  Rng rng_fill;

  // l2 model settings
  int l2_latency_min = 4;
  int l2_latency_max = 4;
  int l2_arready_pct = 100;
  int l2_rgap_pct = 0;
  int l2_rlast_bad_pct = 0;
  bit l2_hold = 1'b0;

  // southern ready settings
  int conn_high_pct = 100;
  int vtx_high_pct = 100;
  int stall_per_mille = 0;
  int stall_min = 0;
  int stall_max = 0;
  int conn_stall_left = 0;
  int vtx_stall_left = 0;

  // draw driver
  Draw draw_queue[$];
  Draw draw_current;
  int draw_gap_pct = 0;
  int draw_id_next = 0;
  longint unsigned next_free = 0;

  // memory image, one 512-bit word a line
  bit [511:0] image[longint unsigned];

  // expected traffic since reset
  longint unsigned expected_line[$];
  bit [1:0] expected_resp[$];
  Burst bursts[$];
  Batch pending[$];
  int conn_pointer = 0;
  int conn_position = 0;
  VertexBeat vertex_beats[$];
  int batch_number = 0;

  // counts since reset
  longint cycle = 0;
  longint reset_cycle = 0;
  int completed_draws = 0;
  int zero_accepted = 0;
  int zero_settled = 0;
  longint zero_accept_cycle[$];
  int zero_after[$];
  longint last_zero_accept = -1000;
  int batches_sent = 0;
  int vertices_sent = 0;
  int error_beats = 0;
  longint last_bad_rlast = -1000;
  int outstanding = 0;
  longint busy_since = 0;
  longint last_busy = -1000;
  int draw_floor_history[HISTORY];
  int batch_history[HISTORY];
  int vertex_history[HISTORY];
  int error_history[HISTORY];

  // totals over the run
  int total_draws = 0;
  int total_batches = 0;
  int total_indices = 0;
  int total_error_beats = 0;
  int total_bad_rlast = 0;
  int total_resets = 0;
  int total_cfg_resets = 0;
  int total_reg_accesses = 0;
  int errors = 0;

  // register model
  bit ctrl_enable = 1'b1;
  bit ctrl_uncertain = 1'b0;
  bit ctrl_disabled = 1'b0;
  longint clear_request_cycle = 0;
  longint clear_ack_cycle = 0;
  int clear_floor_errors = 0;
  int clear_ack_errors = 0;
  bit reg_busy = 1'b0;
  bit reset_during_access = 1'b0;
  longint snap_request_cycle;
  int snap_draw_floor;
  int snap_batch_floor;
  int snap_vertex_floor;
  int snap_error_floor;
  longint last_ack_rise = -1;
  real last_ack_rise_ns = -1.0;

  // reset monitor state
  bit initial_reset = 1'b1;
  int rst_low_cycles = 0;
  int rst_high_cycles = 0;
  int cfg_low_cycles = 0;
  longint last_progress = 0;

  // port stability state
  logic prev_arvalid = 1'b0;
  logic prev_arready = 1'b0;
  logic [60:0] prev_ar = '0;
  logic prev_conn_valid = 1'b0;
  logic prev_conn_ready = 1'b0;
  logic [159:0] prev_conn_data = '0;
  logic prev_vtx_valid = 1'b0;
  logic prev_vtx_ready = 1'b0;
  logic [319:0] prev_vtx_data = '0;
  logic prev_reg_ack = 1'b0;
  logic prev_reg_req = 1'b0;
  logic [31:0] prev_reg_rdata = '0;
  logic sampled_ack = 1'b0;
  logic [31:0] sampled_rdata = '0;
  logic sampled_cfg_rst_n = 1'b0;
  event cfg_tick;

  // l2 outputs, registered
  logic arready_q = 1'b0;
  logic rvalid_q = 1'b0;
  assign l2_arready = arready_q & rst_n;
  assign l2_rvalid = rvalid_q & rst_n;

  // retired batches for the workload figures
  longint retire_cycle[$];
  int retire_number[$];
  int retire_length[$];

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR: %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    end
    if (errors == ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    $display("summary: test %s seed %0d, %0d draws, %0d batches, %0d indices, %0d error beats, %0d wrong rlast, %0d resets, %0d register resets, %0d register accesses, %0d cycles",
             test_name, seed, total_draws, total_batches, total_indices, total_error_beats, total_bad_rlast,
             total_resets, total_cfg_resets, total_reg_accesses, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic bit [7:0] fold(bit [31:0] value);
    return value[7:0] ^ value[15:8] ^ value[23:16] ^ value[31:24];
  endfunction

  function automatic int hash_key(bit [31:0] value);
    bit [7:0] h = fold(value);
    if (HASH_BANKS == 8) return int'(h);
    return int'(h[6:0]);
  endfunction

  // memory image

  function automatic bit [511:0] filler(longint unsigned line);
    bit [511:0] word;
    bit [63:0] mix = line * 64'hD6E8_FEB8_6659_FD93 + 64'h1;
    for (int k = 0; k < 8; k++) begin
      mix ^= mix >> 29;
      mix *= 64'hBF58_476D_1CE4_E5B9;
      mix ^= mix >> 32;
      word[64*k +: 64] = mix;
    end
    return word;
  endfunction

  function automatic bit [511:0] image_line(longint unsigned line);
    if (image.exists(line)) return image[line];
    return filler(line);
  endfunction

  function automatic void write_index(longint unsigned address, int size, bit [31:0] value);
    longint unsigned line = address >> 6;
    int offset = int'(address & 63);
    bit [511:0] word = image_line(line);
    for (int k = 0; k < size; k++) begin
      word[8*(offset+k) +: 8] = value[8*k +: 8];
    end
    image[line] = word;
  endfunction

  // draw generation

  function automatic bit [31:0] format_mask(int size);
    if (size == 1) return 32'h0000_00FF;
    if (size == 2) return 32'h0000_FFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic void new_region();
    next_free = {1'b0, 3'(rng_draw.next()), 12'(rng_draw.next()), 20'(rng_draw.next()), 12'h000};
  endfunction

  // a draw of no index counts in DRAW_COUNT only after every draw accepted before it
  function automatic int zero_due();
    int due = 0;
    foreach (zero_after[k]) begin
      if (zero_after[k] <= completed_draws) due++;
    end
    return due;
  endfunction

  // a value whose fold is the given hash
  function automatic bit [31:0] with_hash(bit [31:0] value, bit [7:0] hash);
    return value ^ {24'h0, fold(value) ^ hash};
  endfunction

  // every batch ends on its key X behind three indices of X's bank, so X
  // replays, and the batch four later on the same slice brings X (first half
  // of the draw) or a key of X's entry in a lane of its first beat, which must
  // wait for that replay. No other index of a batch is on X's entry, and the
  // rest of the first beat avoids the waiting key's bank.
  function automatic void guard_values(int unsigned count, ref bit [31:0] values[$]);
    bit [31:0] key[$];
    bit [31:0] early;
    int batches = int'(count / BATCH_SIZE);
    for (int unsigned j = 0; j < count; j++) begin
      int b = int'(j / BATCH_SIZE);
      int p = int'(j % BATCH_SIZE);
      int lane = (b / 4) % 4;
      bit [7:0] hash;
      bit [31:0] value;
      if (p == 0) begin
        key.push_back(rng_draw.next());
        early = '0;
        if (b >= 4) begin
          bit [7:0] twin = 8'(rng_draw.range(1, 255));
          early = (b < batches / 2) ? key[b-4] : key[b-4] ^ {twin, twin, 16'h0};
        end
      end
      hash = fold(key[b]);
      if (b >= 4 && p == lane) begin
        value = early;
      end else if (p == 4 || p == BATCH_SIZE - 1) begin
        value = key[b];
      end else if (p >= BATCH_SIZE - 4) begin
        value = with_hash(rng_draw.next(), {1'b0, 5'(hash[6:2] + 5'(rng_draw.range(1, 31))), hash[1:0]});
      end else begin
        do begin
          value = with_hash(rng_draw.next(), 8'(rng_draw.below(128)));
        end while (hash_key(value) == hash_key(key[b]) || (b >= 4 && p < 4 && fold(value) % 4 == fold(early) % 4));
      end
      values.push_back(value);
    end
  endfunction

  // each batch ends on its key X (also at position 4) behind a run on X's
  // bank, whose lookups resolve one a cycle, so the next batch of the slice
  // waits in the lane buffer and the last X is the replay in queue entry 1
  // when that batch reaches the crossbar. That batch brings X (first half of
  // the draw) or a key of X's entry in one of its first four positions, the
  // others on the other three banks. No other index of a batch is on X's entry.
  function automatic void tail_values(int unsigned count, ref bit [31:0] values[$]);
    bit [31:0] key[$];
    bit [31:0] body[$];
    bit [31:0] early;
    int batches = int'(count / BATCH_SIZE);
    for (int b = 0; b < batches; b++) begin
      int lane = (b / 4) % 4;
      bit [1:0] body_bank;
      bit [1:0] early_bank;
      bit [1:0] spare[$];
      bit [31:0] value;
      early = '0;
      if (b >= 4) begin
        bit [7:0] twin = 8'(rng_draw.range(1, 255));
        early = (b < batches / 2) ? key[b-4] : key[b-4] ^ {twin, twin, 16'h0};
      end
      do begin
        value = rng_draw.next();
      end while (b >= 4 && hash_key(value) == hash_key(early));
      key.push_back(value);
      body_bank = 2'(fold(value));
      early_bank = 2'(fold(early));

      // first four positions, the earlier batch's key alone on its bank
      for (int m = 0; m < 4; m++) begin
        if (b < 4 || 2'(m) != early_bank) spare.push_back(2'(m));
      end
      for (int k = 0; k < 4; k++) begin
        if (b >= 4 && k == lane) begin
          values.push_back(early);
        end else begin
          int pick = rng_draw.below(spare.size());
          values.push_back(tail_key(spare[pick], key[b], early));
          spare.delete(pick);
        end
      end

      // X, then one key on each other bank
      values.push_back(key[b]);
      for (int m = 1; m < 4; m++) values.push_back(tail_key(body_bank + 2'(m), key[b], early));

      // the run on the body bank from 12 keys of 12 entries in turn, so that
      // a key never meets itself in a cycle and the batch has few vertices,
      // then one index off the bank, then X again
      body.delete();
      while (body.size() < 12) begin
        bit fresh = 1'b1;
        value = tail_key(body_bank, key[b], early);
        foreach (body[k]) if (hash_key(body[k]) == hash_key(value)) fresh = 1'b0;
        if (fresh) body.push_back(value);
      end
      for (int p = 8; p < BATCH_SIZE - 2; p++) values.push_back(body[(p - 8) % 12]);
      values.push_back(tail_key(body_bank + 2'(rng_draw.range(1, 3)), key[b], early));
      values.push_back(key[b]);
    end
  endfunction

  // a random key on the given bank, off the entries of the batch's two keys
  function automatic bit [31:0] tail_key(bit [1:0] bank, bit [31:0] key, bit [31:0] early);
    bit [31:0] value;
    do begin
      value = with_hash(rng_draw.next(), {1'b0, 5'(rng_draw.next()), bank});
    end while (hash_key(value) == hash_key(key) || hash_key(value) == hash_key(early));
    return value;
  endfunction

  function automatic Draw make_draw(int format, bit restart, int unsigned count, int kind,
                                    int marker_pct, int error_pct, bit contiguous);
    Draw d = new;
    bit [31:0] mask;
    bit [31:0] pool[$];
    bit [31:0] value;
    bit [47:0] base;
    longint unsigned last_line;
    longint unsigned address;
    int line_number;
    int strip_origin;
    bit [31:0] guard[$];
    bit [31:0] tail[$];
    int lone_lanes[$];
    int lone = -1;

    d.id = draw_id_next++;
    d.size = (format == 0) ? 1 : (format == 1) ? 2 : 4;
    d.count = count;
    d.restart = restart;
    mask = format_mask(d.size);

    // placement
    if (next_free == 0 || rng_draw.chance(5)) new_region();
    if (!contiguous) next_free += rng_draw.below(300);
    next_free = (next_free + d.size - 1) & ~longint'(d.size - 1);
    d.start = 48'(next_free);
    next_free += longint'(count) * d.size;
    d.first_line = d.start >> 6;

    // low bits below the index size are ignored
    base = d.start;
    if (d.size > 1 && rng_draw.chance(30)) base = base | 48'(rng_draw.below(d.size));
    d.data[47:0] = base;
    d.data[79:48] = count;
    d.data[81:80] = (format == 2) ? 2'(2 + rng_draw.below(2)) : 2'(format);
    d.data[82] = restart;
    d.data[127:83] = {13'(rng_draw.next()), rng_draw.next()};

    // line responses
    if (count > 0) begin
      last_line = (longint'(d.start) + longint'(count) * d.size - 1) >> 6;
      for (longint unsigned line = d.first_line; line <= last_line; line++) begin
        if (rng_draw.chance(error_pct)) d.resp.push_back(2'(2 + rng_draw.below(2)));
        else d.resp.push_back(rng_draw.chance(5) ? 2'd1 : 2'd0);
      end
    end

    // values
    for (int k = 0; k < 40; k++) pool.push_back(rng_draw.next() & mask);
    if (kind == KIND_COLLIDE) begin
      for (int k = 0; k < 24; k++) begin
        bit [7:0] twin = 8'(rng_draw.next());
        value = pool[k];
        pool.push_back((value ^ {twin, twin, 16'h0}) & mask);
        pool.push_back((value ^ {8'h0, twin, twin, 8'h0}) & mask);
        pool.push_back((value ^ {twin, 16'h0, twin}) & mask);
      end
    end
    strip_origin = (kind == KIND_STRIP && test_name == "workload") ? 0 : rng_draw.below(1 << 20);
    if (kind == KIND_GUARD) guard_values(count, guard);
    if (kind == KIND_TAIL) tail_values(count, tail);

    // the one index that is not a restart marker goes to lane 1 of its link
    // beat, in which the indices of one aligned group of four start from lane 0
    if (kind == KIND_LONE) begin
      int skip = int'(d.start % (4 * d.size)) / d.size;
      for (int j = 0; j < int'(count); j++) begin
        if ((j < 4 - skip ? j : (j + skip) % 4) == 1) lone_lanes.push_back(j);
      end
      if (lone_lanes.size() > 0) lone = lone_lanes[rng_draw.below(lone_lanes.size())];
    end
    for (int unsigned j = 0; j < count; j++) begin
      case (kind)
        KIND_POOL: value = pool[rng_draw.below(pool.size())];
        KIND_COLLIDE: value = pool[rng_draw.below(pool.size())];
        KIND_STRIP: begin
          int triangle = j / 3;
          int corner = j % 3;
          if (triangle % 2 == 0) value = 32'(strip_origin + triangle + corner);
          else value = 32'(strip_origin + triangle + ((corner == 0) ? 1 : (corner == 1) ? 0 : 2));
        end
        KIND_MARKERS: value = mask;
        KIND_DISTINCT: value = 32'(strip_origin + j);
        KIND_GUARD: value = guard[j];
        KIND_TAIL: value = tail[j];
        KIND_LONE: begin
          value = mask;
          if (int'(j) == lone) begin
            do value = rng_draw.next() & mask; while (value == mask);
          end
        end
        default: value = rng_draw.next();
      endcase
      value &= mask;
      if (kind != KIND_MARKERS && kind != KIND_LONE && rng_draw.chance(marker_pct)) value = mask;
      address = longint'(d.start) + longint'(j) * d.size;
      write_index(address, d.size, value);
      line_number = int'((address >> 6) - d.first_line);
      if (d.resp[line_number] >= 2) value = 0;
      d.index.push_back(value);
      d.marker.push_back(restart && value == mask);
    end
    return d;
  endfunction

  function automatic void queue_draw(int format, bit restart, int unsigned count, int kind,
                                     int marker_pct, int error_pct, bit contiguous);
    draw_queue.push_back(make_draw(format, restart, count, kind, marker_pct, error_pct, contiguous));
  endfunction

  function automatic void queue_random_draw(int max_count, int error_pct);
    int format = rng_main.below(3);
    bit restart = rng_main.chance(50);
    int count;
    int kind = rng_main.below(6);
    int roll = rng_main.below(100);
    if (roll < 6) count = 0;
    else if (roll < 12) count = 1;
    else if (roll < 20) count = 96 * rng_main.range(1, 3) + rng_main.below(3) - 1;
    else count = rng_main.range(2, max_count);
    if (kind == KIND_MARKERS && count > 200) kind = KIND_RANDOM;
    queue_draw(format, restart, count, kind, rng_main.chance(50) ? rng_main.below(15) : 0,
               error_pct, rng_main.chance(25));
  endfunction

  // scoreboard

  function automatic void accept_draw(Draw d);
    int position = 0;
    d.accept_cycle = cycle;
    total_draws++;
    total_indices += d.count;
    if (ctrl_disabled) fail($sformatf("draw %0d accepted while CTRL.enable is 0", d.id));
    foreach (d.resp[k]) begin
      expected_line.push_back(d.first_line + k);
      expected_resp.push_back(d.resp[k]);
    end
    if (d.count == 0) begin
      zero_accepted++;
      zero_accept_cycle.push_back(cycle);
      zero_after.push_back(completed_draws + outstanding);
      last_zero_accept = cycle;
      return;
    end
    if (outstanding == 0) busy_since = cycle;
    outstanding++;
    while (position < d.count) begin
      Batch b = new;
      b.number = batch_number++;
      b.draw_id = d.id;
      b.length = (d.count - position > BATCH_SIZE) ? BATCH_SIZE : d.count - position;
      b.draw_end = (position + b.length == d.count);
      for (int k = 0; k < b.length; k++) begin
        b.index.push_back(d.index[position + k]);
        b.marker.push_back(d.marker[position + k]);
      end
      pending.push_back(b);
      position += b.length;
      total_batches++;
    end
  endfunction

  function automatic void conn_beat(logic [159:0] beat);
    Batch b;
    int n;
    bit last;
    if (conn_pointer >= pending.size()) begin
      fail($sformatf("connectivity beat with no batch owed: %h", beat));
      return;
    end
    b = pending[conn_pointer];
    n = (b.length - conn_position > 16) ? 16 : b.length - conn_position;
    last = (conn_position + n == b.length);
    if (beat[143:128] != 16'((32'd1 << n) - 1)) begin
      fail($sformatf("batch %0d beat at position %0d: lanes %h, expected %0d codes", b.number, conn_position, beat[143:128], n));
    end
    for (int k = n; k < 16; k++) begin
      if (beat[8*k +: 8] != 8'h00) fail($sformatf("batch %0d: empty code lane %0d is %h, not 0", b.number, k, beat[8*k +: 8]));
    end
    if (beat[151] != last) fail($sformatf("batch %0d beat at position %0d: batch end %0d, expected %0d", b.number, conn_position, beat[151], last));
    if (beat[152] != (last && b.draw_end)) fail($sformatf("batch %0d beat at position %0d: draw end %0d, expected %0d", b.number, conn_position, beat[152], last && b.draw_end));
    if (beat[159:153] != 7'(b.number)) fail($sformatf("batch %0d: beat carries batch number %0d", b.number, beat[159:153]));
    if (!last && beat[150:144] != 0) fail($sformatf("batch %0d: vertex count %0d in a beat that is not the last", b.number, beat[150:144]));
    for (int k = 0; k < n; k++) b.code.push_back(beat[8*k +: 8]);
    conn_position += n;
    if (last) begin
      b.conn_done = 1'b1;
      b.vertices = beat[150:144];
      b.conn_cycle = cycle;
      batches_sent++;
      conn_pointer++;
      conn_position = 0;
      if (b.vertices > BATCH_SIZE) fail($sformatf("batch %0d: vertex count %0d", b.number, b.vertices));
    end
  endfunction

  function automatic void vtx_beat(logic [319:0] beat);
    VertexBeat v = new;
    int n = 0;
    while (n < 8 && beat[40*n + 39]) n++;
    for (int k = n; k < 8; k++) begin
      if (beat[40*k + 39]) fail($sformatf("vertex beat: lane %0d valid above an empty lane", k));
    end
    if (n == 0) fail("vertex beat with no valid lane");
    for (int k = 0; k < n; k++) begin
      v.index.push_back(beat[40*k +: 32]);
      v.slot.push_back(int'(beat[40*k + 32 +: 7]));
      if (k > 0 && v.slot[k] != v.slot[k-1] + 1) fail($sformatf("vertex beat: slot %0d in lane %0d follows slot %0d", v.slot[k], k, v.slot[k-1]));
    end
    v.cycle = cycle;
    vertices_sent += n;
    if (n > 0) vertex_beats.push_back(v);
  endfunction

  function automatic void check_batch(Batch b);
    int uses[];
    int key_count[int];
    int copies[bit [31:0]];
    bit [31:0] seen[bit [31:0]];
    int positions = 0;
    uses = new[b.vertices > 0 ? b.vertices : 1];
    foreach (b.vertex[s]) begin
      if (copies.exists(b.vertex[s])) copies[b.vertex[s]]++;
      else copies[b.vertex[s]] = 1;
    end
    for (int p = 0; p < b.length; p++) begin
      if (b.marker[p]) begin
        if (b.code[p] != 8'hFF) fail($sformatf("batch %0d position %0d: restart marker sent as code %h", b.number, p, b.code[p]));
        continue;
      end
      positions++;
      if (b.code[p] > 8'h5F || int'(b.code[p]) >= b.vertices) begin
        fail($sformatf("batch %0d position %0d: code %h outside %0d vertices", b.number, p, b.code[p], b.vertices));
        continue;
      end
      uses[b.code[p]]++;
      if (b.vertex[b.code[p]] != b.index[p]) begin
        fail($sformatf("batch %0d position %0d: index %h but slot %0d holds %h", b.number, p, b.index[p], b.code[p], b.vertex[b.code[p]]));
      end
      if (!seen.exists(b.index[p])) begin
        seen[b.index[p]] = b.index[p];
        if (key_count.exists(hash_key(b.index[p]))) key_count[hash_key(b.index[p])]++;
        else key_count[hash_key(b.index[p])] = 1;
      end
    end
    if (b.vertices > positions) fail($sformatf("batch %0d: %0d vertices for %0d indices", b.number, b.vertices, positions));
    for (int s = 0; s < b.vertices; s++) begin
      if (uses[s] == 0) fail($sformatf("batch %0d: slot %0d (index %h) is used by no position", b.number, s, b.vertex[s]));
    end
    foreach (seen[value]) begin
      if (key_count[hash_key(value)] == 1 && copies.exists(value) && copies[value] != 1) begin
        fail($sformatf("batch %0d: index %h shares its hash entry with no other index but has %0d slots", b.number, value, copies[value]));
      end
    end
  endfunction

  function automatic void close_batches();
    while (pending.size() > 0) begin
      Batch b = pending[0];
      longint retire;
      if (!b.conn_done) break;
      while (b.vertex.size() < b.vertices && vertex_beats.size() > 0) begin
        VertexBeat v = vertex_beats.pop_front();
        if (v.slot[0] != b.vertex.size()) begin
          fail($sformatf("batch %0d: vertex beat starts at slot %0d, expected %0d", b.number, v.slot[0], b.vertex.size()));
        end
        if (b.vertex.size() + v.index.size() > b.vertices) begin
          fail($sformatf("batch %0d: vertex beat runs past the batch's %0d vertices", b.number, b.vertices));
        end
        foreach (v.index[k]) b.vertex.push_back(v.index[k]);
        b.vtx_cycle = v.cycle;
      end
      if (b.vertex.size() < b.vertices) break;
      if (b.vertices == 0) b.vtx_cycle = b.conn_cycle;
      check_batch(b);
      retire = (b.vtx_cycle > b.conn_cycle) ? b.vtx_cycle : b.conn_cycle;
      retire_cycle.push_back(retire);
      retire_number.push_back(b.number);
      retire_length.push_back(b.length);
      if (b.draw_end) begin
        completed_draws++;
        outstanding--;
      end
      void'(pending.pop_front());
      conn_pointer--;
    end
  endfunction

  // l2 model

  function automatic void l2_address(logic [47:0] address, logic [7:0] length, logic [2:0] size, logic [1:0] burst);
    Burst b = new;
    b.line = address >> 6;
    b.beats = int'(length) + 1;
    b.sent = 0;
    b.bad_rlast_beat = -1;
    if (address[5:0] != 0) fail($sformatf("l2 address %h is not 64-byte aligned", address));
    if (size != 3'd6) fail($sformatf("l2 arsize %0d, not 6", size));
    if (burst != 2'd1) fail($sformatf("l2 arburst %0d, not INCR", burst));
    if (length > 7) begin
      fail($sformatf("l2 arlen %0d above 7", length));
      b.beats = 8;
    end
    if ((address >> 9) != ((address + 48'(64 * int'(length))) >> 9)) begin
      fail($sformatf("l2 burst at %h with %0d beats crosses a 512-byte block", address, b.beats));
    end
    for (int k = 0; k < b.beats; k++) begin
      if (expected_line.size() == 0) begin
        fail($sformatf("l2 read of line %h, which no accepted draw needs now", (b.line + k) << 6));
        b.resp.push_back(2'd0);
      end else if (expected_line[0] != b.line + k) begin
        fail($sformatf("l2 read of line %h, expected line %h next", (b.line + k) << 6, expected_line[0] << 6));
        b.resp.push_back(2'd0);
      end else begin
        void'(expected_line.pop_front());
        b.resp.push_back(expected_resp.pop_front());
      end
    end
    if (rng_l2.chance(l2_rlast_bad_pct)) b.bad_rlast_beat = rng_l2.below(b.beats);
    b.ready_cycle = cycle + rng_l2.range(l2_latency_min, l2_latency_max);
    if (bursts.size() > 0 && bursts[bursts.size()-1].ready_cycle > b.ready_cycle) begin
      b.ready_cycle = bursts[bursts.size()-1].ready_cycle;
    end
    bursts.push_back(b);
  endfunction

  function automatic int beats_owed();
    int owed = 0;
    foreach (bursts[k]) owed += bursts[k].beats - bursts[k].sent;
    return owed;
  endfunction

  // the beat's rlast is wrong on the chosen beat only
  function automatic bit beat_rlast(Burst b);
    bit last = (b.sent == b.beats - 1);
    if (b.sent == b.bad_rlast_beat) last = !last;
    return last;
  endfunction

  function automatic void l2_step();
    if (l2_rvalid && l2_rready) begin
      Burst b = bursts[0];
      if (b.resp[b.sent] >= 2) begin
        error_beats++;
        total_error_beats++;
      end
      if (b.sent == b.bad_rlast_beat) begin
        last_bad_rlast = cycle;
        total_bad_rlast++;
      end
      b.sent++;
      if (b.sent == b.beats) void'(bursts.pop_front());
      last_progress = cycle;
    end

    if (l2_arvalid && l2_arready) begin
      l2_address(l2_araddr, l2_arlen, l2_arsize, l2_arburst);
      last_progress = cycle;
    end

    if (!(l2_rvalid && !l2_rready)) begin
      if (bursts.size() > 0 && bursts[0].ready_cycle <= cycle && !l2_hold && !rng_l2.chance(l2_rgap_pct)) begin
        Burst b = bursts[0];
        rvalid_q <= 1'b1;
        l2_rresp <= b.resp[b.sent];
        l2_rlast <= beat_rlast(b);
        if (b.resp[b.sent] >= 2) l2_rdata <= {16{rng_l2.next()}} ^ filler(b.line + b.sent + 1);
        else l2_rdata <= image_line(b.line + b.sent);
      end else begin
        rvalid_q <= 1'b0;
        l2_rlast <= 1'b0;
        l2_rresp <= 2'd0;
      end
    end
    arready_q <= rng_l2.chance(l2_arready_pct);
  endfunction

  // reset of the clk domain as the bench sees it
  function automatic void flush_clk_domain();
    pending.delete();
    vertex_beats.delete();
    expected_line.delete();
    expected_resp.delete();
    bursts.delete();
    zero_accept_cycle.delete();
    zero_after.delete();
    conn_pointer = 0;
    conn_position = 0;
    batch_number = 0;
    completed_draws = 0;
    zero_accepted = 0;
    zero_settled = 0;
    batches_sent = 0;
    vertices_sent = 0;
    error_beats = 0;
    outstanding = 0;
    last_bad_rlast = -1000;
    last_zero_accept = -1000;
    last_busy = -1000;
    reset_cycle = cycle;
    clear_request_cycle = cycle;
    clear_ack_cycle = cycle;
    clear_floor_errors = 0;
    clear_ack_errors = 0;
    ctrl_enable = 1'b1;
    ctrl_uncertain = 1'b0;
    ctrl_disabled = 1'b0;
    reset_during_access = 1'b1;
    for (int k = 0; k < HISTORY; k++) begin
      draw_floor_history[k] = 0;
      batch_history[k] = 0;
      vertex_history[k] = 0;
      error_history[k] = 0;
    end
  endfunction

  function automatic void check_reset_outputs();
    // outputs keep their values for the two cycles that the synchroniser takes
    bit window = ((!rst_n && rst_low_cycles > 3) || (rst_n && rst_high_cycles <= 3)) && !(initial_reset && rst_low_cycles < 8);
    int release_cycles = 3;

    // in test mode the pin resets the registers at the first edge at which it
    // is low and releases them at the first edge at which it is high
    if (scan_mode) begin
      window = (!rst_n && rst_low_cycles > 1) || (rst_n && rst_high_cycles == 1);
      release_cycles = 1;
    end

    if (window) begin
      if (draw_ready) fail("draw_ready is 1 in reset");
      if (l2_arvalid) fail("l2_arvalid is 1 in reset");
      if (l2_rready) fail("l2_rready is 1 in reset");
      if (vtx_valid) fail("vtx_valid is 1 in reset");
      if (conn_valid) fail("conn_valid is 1 in reset");
    end
    if (rst_n && rst_high_cycles > release_cycles && !l2_rready) fail("l2_rready is 0 out of reset");
  endfunction

  function automatic void check_stability();
    bit steady = rst_n && rst_high_cycles > 3;
    if (steady && prev_arvalid && !prev_arready) begin
      if (!l2_arvalid) fail("l2_arvalid fell before l2_arready");
      else if ({l2_araddr, l2_arlen, l2_arsize, l2_arburst} != prev_ar) fail("l2 address changed while waiting for l2_arready");
    end
    if (steady && prev_conn_valid && !prev_conn_ready) begin
      if (!conn_valid) fail("conn_valid fell before conn_ready");
      else if (conn_data != prev_conn_data) fail("conn_data changed while waiting for conn_ready");
    end
    if (steady && prev_vtx_valid && !prev_vtx_ready) begin
      if (!vtx_valid) fail("vtx_valid fell before vtx_ready");
      else if (vtx_data != prev_vtx_data) fail("vtx_data changed while waiting for vtx_ready");
    end
    prev_arvalid = l2_arvalid && rst_n;
    prev_arready = l2_arready;
    prev_ar = {l2_araddr, l2_arlen, l2_arsize, l2_arburst};
    prev_conn_valid = conn_valid && rst_n;
    prev_conn_ready = conn_ready;
    prev_conn_data = conn_data;
    prev_vtx_valid = vtx_valid && rst_n;
    prev_vtx_ready = vtx_ready;
    prev_vtx_data = vtx_data;
  endfunction

  function automatic bit next_ready(int high_pct, ref int stall_left);
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (stall_per_mille > 0 && rng_south.below(1000) < stall_per_mille) begin
      stall_left = rng_south.range(stall_min, stall_max);
      return 1'b0;
    end
    return rng_south.chance(high_pct);
  endfunction

  // clk domain: monitors, l2 model and drivers
  always @(posedge clk) begin
    int slot;
    cycle++;

    if (!rst_n) begin
      if (rst_low_cycles == 0 && !initial_reset) flush_clk_domain();
      rst_low_cycles++;
      rst_high_cycles = 0;
    end else begin
      if (rst_high_cycles == 0) rst_low_cycles = 0;
      if (rst_high_cycles < 1000) rst_high_cycles++;
      if (rst_high_cycles > 3) initial_reset = 1'b0;
    end
    check_reset_outputs();
    check_stability();

    if (rst_n) begin
      if (draw_valid && draw_ready) begin
        accept_draw(draw_current);
        draw_current = null;
        last_progress = cycle;
      end
      l2_step();
      if (conn_valid && conn_ready) begin
        conn_beat(conn_data);
        last_progress = cycle;
      end
      if (vtx_valid && vtx_ready) begin
        vtx_beat(vtx_data);
        last_progress = cycle;
      end
      close_batches();
    end else begin
      // AXI4 wants ARVALID low at every edge of ARESETn
      if (l2_arvalid) fail("l2_arvalid is 1 at a clk edge with rst_n low");
      rvalid_q <= 1'b0;
      arready_q <= 1'b0;
      l2_rlast <= 1'b0;
      bursts.delete();
    end

    // zero draws count as completed once the unit is otherwise idle
    while (zero_accept_cycle.size() > 0 && outstanding == 0 && zero_accept_cycle[0] + 32 <= cycle) begin
      void'(zero_accept_cycle.pop_front());
      zero_settled++;
    end
    if (outstanding > 0) last_busy = cycle;

    slot = int'(cycle % HISTORY);
    draw_floor_history[slot] = completed_draws + zero_settled;
    batch_history[slot] = batches_sent;
    vertex_history[slot] = vertices_sent;
    error_history[slot] = error_beats;

    if (pending.size() > 0 || bursts.size() > 0 || expected_line.size() > 0) begin
      if (cycle - last_progress > 5000) begin
        fail($sformatf("no progress for 5000 cycles with %0d batches and %0d lines owed", pending.size(), expected_line.size()));
        finish_run();
      end
    end else begin
      last_progress = cycle;
    end

    // draw driver
    if (draw_current == null && draw_queue.size() > 0 && !rng_main.chance(draw_gap_pct)) begin
      draw_current = draw_queue.pop_front();
    end
    draw_valid <= (draw_current != null);
    if (draw_current != null) draw_data <= draw_current.data;

    conn_ready <= next_ready(conn_high_pct, conn_stall_left);
    vtx_ready <= next_ready(vtx_high_pct, vtx_stall_left);
  end

  // register port checker, cfg_clk domain; tasks read the samples taken here
  always @(posedge cfg_clk) begin
    if (!cfg_rst_n) cfg_low_cycles++;
    else cfg_low_cycles = 0;
    if (cfg_low_cycles > (scan_mode ? 1 : 3) && reg_ack) fail("reg_ack is 1 while cfg_rst_n is low");
    if (cfg_rst_n && reg_ack && !prev_reg_ack && !(reg_req && prev_reg_req)) fail("reg_ack rose without reg_req");
    if (cfg_rst_n && !reg_ack && prev_reg_ack && reg_req && prev_reg_req) fail("reg_ack fell while reg_req was still high");
    if (cfg_rst_n && reg_ack && prev_reg_ack && reg_rdata != prev_reg_rdata) fail("reg_rdata changed while reg_ack was high");
    prev_reg_ack = reg_ack && cfg_rst_n;
    prev_reg_req = reg_req;
    prev_reg_rdata = reg_rdata;
    sampled_ack = reg_ack;
    sampled_rdata = reg_rdata;
    sampled_cfg_rst_n = cfg_rst_n;
    -> cfg_tick;
  end

  // the register behind the gate of l2_arvalid is 0 whenever rst_n rises
  always @(posedge rst_n) begin
    #(0.01);
    if (l2_arvalid) fail("l2_arvalid rose with rst_n");
  end

  always @(posedge reg_ack) begin
    last_ack_rise = cycle;
    last_ack_rise_ns = $realtime;
  end

  // register access and its checks

  function automatic int history_at(ref int history[HISTORY], input longint at, input int now_value);
    if (at <= reset_cycle) return 0;
    if (cycle - at >= HISTORY) return 0;
    if (at >= cycle) return now_value;
    return history[int'(at % HISTORY)];
  endfunction

  function automatic void check_read(logic [3:0] address, logic [31:0] value);
    longint floor_cycle = snap_request_cycle - SETTLE;
    int low;
    int high;
    bit reset_seen = reset_during_access;
    case (address)
      ADDR_ID: begin
        if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
      end
      ADDR_CTRL: begin
        if (value[31:1] != 0) fail($sformatf("CTRL reads %h, bits 31:1 not 0", value));
        if (!ctrl_uncertain && value[0] != ctrl_enable) fail($sformatf("CTRL reads %h, expected enable %0d", value, ctrl_enable));
        ctrl_enable = value[0];
        ctrl_uncertain = 1'b0;
      end
      ADDR_STATUS: begin
        int error_low = reset_seen ? 0 : snap_error_floor - clear_ack_errors;
        int error_high = error_beats - clear_floor_errors;
        if (value[31:3] != 0) fail($sformatf("STATUS reads %h, bits 31:3 not 0", value));
        if (!reset_seen && outstanding > 0 && busy_since <= floor_cycle && !value[0]) fail("STATUS.busy is 0 with a draw in progress");
        if (outstanding == 0 && last_busy < floor_cycle && last_zero_accept < floor_cycle - 32 && value[0]) fail("STATUS.busy is 1 with no draw in progress");
        if (error_low > 0 && !value[1]) fail("STATUS.error_seen is 0 after error beats");
        if (error_high == 0 && value[1]) fail("STATUS.error_seen is 1 with no error beat");
        if (!reset_seen && last_bad_rlast > clear_ack_cycle && last_bad_rlast <= floor_cycle && !value[2]) fail("STATUS.rlast_error is 0 after a wrong l2_rlast");
        if (last_bad_rlast <= clear_request_cycle - SETTLE && value[2]) fail("STATUS.rlast_error is 1 with no wrong l2_rlast since it was cleared");
      end
      ADDR_DRAW_COUNT: begin
        low = reset_seen ? 0 : snap_draw_floor;
        high = completed_draws + zero_due();
        if (value < low || value > high) fail($sformatf("DRAW_COUNT reads %0d, expected %0d to %0d", value, low, high));
      end
      ADDR_BATCH_COUNT: begin
        low = reset_seen ? 0 : snap_batch_floor;
        if (value < low || value > batches_sent) fail($sformatf("BATCH_COUNT reads %0d, expected %0d to %0d", value, low, batches_sent));
      end
      ADDR_ERROR_COUNT: begin
        low = reset_seen ? 0 : snap_error_floor - clear_ack_errors;
        if (low < 0) low = 0;
        high = error_beats - clear_floor_errors;
        if (value < low || value > high) fail($sformatf("ERROR_COUNT reads %0d, expected %0d to %0d", value, low, high));
      end
      ADDR_VERTEX_COUNT: begin
        low = reset_seen ? 0 : snap_vertex_floor;
        if (value < low || value > vertices_sent) fail($sformatf("VERTEX_COUNT reads %0d, expected %0d to %0d", value, low, vertices_sent));
      end
      default: begin
        if (value != 0) fail($sformatf("reserved address %0d reads %h", address, value));
      end
    endcase
  endfunction

  task automatic reg_access(input bit write, input logic [3:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input bit check = 1'b1);
    int waited = 0;
    longint floor_cycle;
    longint earlier_clear_cycle;
    int earlier_clear_floor;
    bit steady;
    int resets;
    while (reg_busy) @(cfg_tick);
    reg_busy = 1'b1;
    done = 1'b0;
    rdata = '0;
    @(cfg_tick);
    while (!sampled_cfg_rst_n || !cfg_rst_n) @(cfg_tick);

    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    total_reg_accesses++;
    steady = rst_n && rst_high_cycles > 3;
    resets = total_resets + total_cfg_resets;
    snap_request_cycle = cycle;
    floor_cycle = cycle - SETTLE;
    reset_during_access = !rst_n;
    snap_draw_floor = history_at(draw_floor_history, floor_cycle, completed_draws + zero_settled);
    snap_batch_floor = history_at(batch_history, floor_cycle, batches_sent);
    snap_vertex_floor = history_at(vertex_history, floor_cycle, vertices_sent);
    snap_error_floor = history_at(error_history, floor_cycle, error_beats);
    if (write && address == ADDR_CTRL && wdata[0]) ctrl_disabled = 1'b0;
    earlier_clear_cycle = clear_request_cycle;
    earlier_clear_floor = clear_floor_errors;
    if (write && address == ADDR_ERROR_COUNT) begin
      clear_request_cycle = cycle;
      clear_floor_errors = snap_error_floor;
    end

    forever begin
      @(cfg_tick);
      if (!sampled_cfg_rst_n) begin
        reg_req <= 1'b0;
        break;
      end
      if (sampled_ack) begin
        rdata = sampled_rdata;
        done = 1'b1;
        reg_req <= 1'b0;
        steady = steady && rst_n && resets == total_resets + total_cfg_resets;
        if (steady && (waited < 4 || waited > 5)) fail($sformatf("reg_ack rose %0d cfg_clk cycles after the edge that took reg_req", waited - 1));
        break;
      end
      waited++;
      if (waited > 4000) begin
        fail($sformatf("no reg_ack for %s of address %0d", write ? "a write" : "a read", address));
        finish_run();
      end
    end

    // the unit's side of the register model
    if (write && address == ADDR_CTRL) begin
      if (done) begin
        ctrl_enable = wdata[0];
        ctrl_uncertain = 1'b0;
        ctrl_disabled = !wdata[0];
      end else begin
        ctrl_uncertain = 1'b1;
        ctrl_disabled = 1'b0;
      end
    end
    if (write && address == ADDR_ERROR_COUNT) begin
      clear_ack_cycle = cycle;
      clear_ack_errors = error_beats;

      // a clear dropped by cfg_rst_n may never have reached the clk domain
      if (!done && reset_cycle < snap_request_cycle) begin
        clear_request_cycle = earlier_clear_cycle;
        clear_floor_errors = earlier_clear_floor;
      end
    end
    if (done && write && rdata != 0) fail($sformatf("write to address %0d returned reg_rdata %h, not 0", address, rdata));
    if (done && !write && check) check_read(address, rdata);

    if (done) begin
      waited = 0;
      forever begin
        @(cfg_tick);
        if (!sampled_cfg_rst_n || !sampled_ack) break;
        waited++;
        steady = steady && rst_n && resets == total_resets + total_cfg_resets;
        if (steady && waited == 6) fail("reg_ack still high five cfg_clk cycles after the edge that took reg_req low");
        if (waited > 4000) begin
          fail("reg_ack stayed high after reg_req fell");
          finish_run();
        end
      end
    end
    reg_busy = 1'b0;
  endtask

  task automatic reg_read(input logic [3:0] address, output logic [31:0] value);
    bit done;
    reg_access(1'b0, address, '0, value, done);
    if (!done) fail($sformatf("read of address %0d was not served", address));
  endtask

  task automatic reg_write_word(input logic [3:0] address, input logic [31:0] value);
    bit done;
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored, done);
    if (!done) fail($sformatf("write of address %0d was not served", address));
  endtask

  task automatic read_all();
    logic [31:0] value;
    for (int a = 0; a < 16; a++) reg_read(4'(a), value);
  endtask

  // timing helpers

  task automatic clk_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // waits to a point inside a clk cycle that is clear of every clock edge
  task automatic async_point();
    real offset;
    real cfg_position;
    @(posedge clk);
    for (int attempt = 0; attempt < 20; attempt++) begin
      offset = clk_period * (0.15 + 0.7 * real'(rng_main.below(1000)) / 1000.0);
      cfg_position = $realtime + offset - cfg_phase;
      cfg_position = cfg_position - cfg_period / 2.0 * $floor(cfg_position / (cfg_period / 2.0));
      if (cfg_position > 0.05 && cfg_position < cfg_period / 2.0 - 0.05) break;
    end
    #(offset);
  endtask

  task automatic reset_clk_domain(int length);
    rst_n = 1'b0;
    total_resets++;
    #(clk_period * length);
    rst_n = 1'b1;
  endtask

  task automatic reset_cfg_domain(int length);
    cfg_rst_n = 1'b0;
    total_cfg_resets++;
    #(cfg_period * length);
    cfg_rst_n = 1'b1;
  endtask

  function automatic bit idle();
    return pending.size() == 0 && expected_line.size() == 0 && bursts.size() == 0 && draw_queue.size() == 0
           && draw_current == null && vertex_beats.size() == 0;
  endfunction

  task automatic wait_idle(int limit);
    int waited = 0;
    while (!idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not finished after %0d cycles: %0d draws queued, %0d batches and %0d lines owed, %0d vertex beats unmatched",
                       limit, draw_queue.size() + (draw_current != null), pending.size(), expected_line.size(), vertex_beats.size()));
        finish_run();
      end
    end
    clk_cycles(48);
  endtask

  function automatic void south_ready_always();
    conn_high_pct = 100;
    vtx_high_pct = 100;
    stall_per_mille = 0;
  endfunction

  function automatic void l2_random(int latency_min, int latency_max, int arready_pct, int rgap_pct);
    l2_latency_min = latency_min;
    l2_latency_max = latency_max;
    l2_arready_pct = arready_pct;
    l2_rgap_pct = rgap_pct;
  endfunction

  // tests

  task automatic test_workload();
    int count = 24000;
    int first;
    int last;
    longint start_cycle;
    real unit_rate;
    real worst = 0.0;
    real slice_cycles[4];
    void'($value$plusargs("indices=%d", count));
    l2_random(6, 6, 100, 0);
    south_ready_always();
    draw_gap_pct = 0;
    start_cycle = cycle;
    queue_draw(2, 1'b0, count, KIND_STRIP, 0, 0, 1'b0);
    wait_idle(20 * count);

    // steady state leaves out the first and last 16 batches
    first = 16;
    last = retire_cycle.size() - 17;
    if (last - first < 16) begin
      fail("workload too short for a steady-state window");
      return;
    end
    unit_rate = 0.0;
    for (int k = first + 1; k <= last; k++) unit_rate += retire_length[k];
    unit_rate = unit_rate / real'(retire_cycle[last] - retire_cycle[first]);
    for (int s = 0; s < 4; s++) begin
      int low = -1;
      int high = -1;
      int batches = 0;
      for (int k = first; k <= last; k++) begin
        if (retire_number[k] % 4 == s) begin
          if (low < 0) low = k;
          high = k;
          batches++;
        end
      end
      slice_cycles[s] = real'(retire_cycle[high] - retire_cycle[low]) / real'(batches - 1);
      if (slice_cycles[s] > worst) worst = slice_cycles[s];
    end
    $display("workload: %0d indices in %0d batches, %0d cycles from the draw to its last beat", count, retire_cycle.size(),
             retire_cycle[retire_cycle.size()-1] - start_cycle);
    $display("workload: steady state over batches %0d to %0d, %0.2f indices a cycle", first, last, unit_rate);
    $display("workload: cycles per batch NW %0.2f NE %0.2f SW %0.2f SE %0.2f", slice_cycles[0], slice_cycles[1], slice_cycles[2], slice_cycles[3]);
    $display("FIGURE unit_indices_per_cycle %0.2f", unit_rate);
    $display("FIGURE slice_batch_cycles %0.2f", worst);
    $display("FIGURE slice_nw_batch_cycles %0.2f", slice_cycles[0]);
    $display("FIGURE slice_ne_batch_cycles %0.2f", slice_cycles[1]);
    $display("FIGURE slice_sw_batch_cycles %0.2f", slice_cycles[2]);
    $display("FIGURE slice_se_batch_cycles %0.2f", slice_cycles[3]);
    $display("FIGURE cycles %0d", retire_cycle[retire_cycle.size()-1] - start_cycle);
    $display("FIGURE workload_start_ns %0.1f", real'(retire_cycle[first]) * clk_period);
    $display("FIGURE workload_end_ns %0.1f", real'(retire_cycle[last]) * clk_period);
    // the unit's figure is 40 cycles, the one at four hash banks, because 32 would need more spine storage than four chains hold
    if (worst > 40.0) fail($sformatf("a slice takes %0.2f cycles per batch on the sustained workload, above 40", worst));
  endtask

  task automatic test_formats();
    l2_random(2, 30, 80, 20);
    conn_high_pct = 85;
    vtx_high_pct = 85;
    draw_gap_pct = 0;

    // batches of one to four vertices first on every slice, after reset and again
    for (int k = 0; k < 8; k++) queue_draw(k % 3, 1'b0, 1 + k % 4, KIND_RANDOM, 0, 0, 1'b0);

    for (int format = 0; format < 3; format++) begin
      for (int restart = 0; restart < 2; restart++) begin
        queue_draw(format, restart, 0, KIND_RANDOM, 0, 0, 1'b0);
        queue_draw(format, restart, 1, KIND_RANDOM, 0, 0, 1'b1);
        queue_draw(format, restart, 97, KIND_POOL, 10, 0, 1'b1);
        queue_draw(format, restart, rng_main.range(2, 63), KIND_COLLIDE, 5, 0, 1'b1);
        queue_draw(format, restart, rng_main.range(100, 260), KIND_STRIP, 8, 0, 1'b0);
        queue_draw(format, restart, 96, KIND_DISTINCT, 0, 0, 1'b1);
        queue_draw(format, restart, rng_main.range(97, 200), KIND_MARKERS, 0, 0, 1'b1);
        queue_draw(format, restart, rng_main.range(2, 300), KIND_RANDOM, 12, 0, 1'b0);
      end
    end
    wait_idle(60000);
    read_all();

    // a batch of restart markers only, and four batches later a batch with
    // vertices on the same slice while conn_ready holds the codes back
    conn_high_pct = 0;
    queue_draw(2, 1'b1, 96, KIND_MARKERS, 0, 0, 1'b1);
    queue_draw(2, 1'b0, 96 * 4, KIND_DISTINCT, 0, 0, 1'b1);
    clk_cycles(400);
    conn_high_pct = 85;
    wait_idle(60000);

    // replays at the end of each batch against the next batch of the same slice
    l2_random(6, 6, 100, 0);
    south_ready_always();
    queue_draw(2, 1'b0, 96 * 32, KIND_GUARD, 0, 0, 1'b1);
    wait_idle(60000);
    l2_random(2, 30, 80, 20);
    conn_high_pct = 85;
    vtx_high_pct = 85;

    draw_gap_pct = 30;
    for (int k = 0; k < 24; k++) queue_random_draw(200, 0);
    wait_idle(60000);
    read_all();

    // batches whose only index that is not a restart marker is in lane 1 of
    // its beat, four in a row in each format so that every slice gets one
    draw_gap_pct = 0;
    for (int format = 0; format < 3; format++) begin
      for (int k = 0; k < 4; k++) queue_draw(format, 1'b1, rng_main.range(3, 96), KIND_LONE, 0, 0, 1'b0);
    end
    wait_idle(60000);

    // replays from queue entry 1 at the end of each batch against the next
    // batch of the same slice
    l2_random(6, 6, 100, 0);
    south_ready_always();
    queue_draw(2, 1'b0, 96 * 32, KIND_TAIL, 0, 0, 1'b1);
    wait_idle(60000);
    read_all();
  endtask

  task automatic test_errors();
    logic [31:0] value;
    int counted[$];
    int step;
    l2_random(2, 20, 80, 15);
    l2_rlast_bad_pct = 20;
    conn_high_pct = 90;
    vtx_high_pct = 90;
    draw_gap_pct = 20;
    for (int k = 0; k < 12; k++) queue_random_draw(250, 25);
    fork
      begin
        for (int k = 0; k < 10; k++) begin
          reg_read(ADDR_ERROR_COUNT, value);
          reg_read(ADDR_STATUS, value);
        end
      end
    join_none
    wait_idle(60000);
    read_all();
    reg_write_word(ADDR_ERROR_COUNT, 32'h0000_0000);
    read_all();
    l2_rlast_bad_pct = 0;

    // a clear against one error beat, the beat moved one clk cycle each step
    l2_random(1, 1, 100, 0);
    for (int offset = -16; offset <= 40; offset++) begin
      logic [31:0] ignored;
      bit done;
      reg_write_word(ADDR_ERROR_COUNT, 32'h1);
      l2_hold = 1'b1;
      queue_draw(2, 1'b0, 1, KIND_RANDOM, 0, 100, 1'b0);
      while (bursts.size() == 0) @(posedge clk);
      clk_cycles(4);
      if (offset < 0) begin
        l2_hold = 1'b0;
        clk_cycles(-offset);
      end
      fork
        reg_access(1'b1, ADDR_ERROR_COUNT, 32'hFFFF_FFFF, ignored, done);
        begin
          clk_cycles(offset > 0 ? offset : 0);
          l2_hold = 1'b0;
        end
      join
      wait_idle(2000);
      reg_read(ADDR_ERROR_COUNT, value);
      counted.push_back(int'(value));
    end
    step = 0;
    foreach (counted[k]) begin
      if (counted[k] > 1) fail($sformatf("ERROR_COUNT is %0d after one error beat", counted[k]));
      if (k > 0 && counted[k] < counted[k-1]) fail("a later error beat was cleared while an earlier one counted");
      if (k > 0 && counted[k] != counted[k-1]) step++;
    end
    if (counted[0] != 0) fail("an error beat before the clear was not cleared");
    if (counted[counted.size()-1] != 1) fail("an error beat after the clear was not counted");
    $display("errors: clear against one error beat, counts %p", counted);
    l2_random(2, 20, 80, 15);
    for (int k = 0; k < 6; k++) queue_random_draw(200, 40);
    wait_idle(60000);
    read_all();
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    l2_random(2, 24, 70, 20);
    draw_gap_pct = 10;
    conn_high_pct = 50;
    vtx_high_pct = 50;
    stall_per_mille = 8;
    stall_min = 60;
    stall_max = 400;
    for (int k = 0; k < 20; k++) queue_random_draw(300, 0);
    fork
      begin
        for (int k = 0; k < 8; k++) begin
          reg_read(ADDR_BATCH_COUNT, value);
          reg_read(ADDR_VERTEX_COUNT, value);
          reg_read(ADDR_STATUS, value);
        end
      end
    join_none
    wait_idle(80000);

    // one port held off while the other runs
    conn_high_pct = 0;
    vtx_high_pct = 100;
    stall_per_mille = 0;
    for (int k = 0; k < 6; k++) queue_draw(2, 1'b0, 96 * 2, KIND_DISTINCT, 0, 0, 1'b0);
    clk_cycles(600);
    conn_high_pct = 100;
    vtx_high_pct = 0;
    clk_cycles(600);
    vtx_high_pct = 30;
    conn_high_pct = 30;
    wait_idle(80000);
    read_all();
  endtask

  // DR7: the reset lands with beats owed, and a draw follows in the first cycle after it
  task automatic reset_with_beats_owed(int owed, bit register_request);
    logic [31:0] value;
    longint start;
    l2_random(40, 80, 100, 0);
    queue_draw(2, 1'b0, 3000, KIND_STRIP, 0, 0, 1'b0);
    start = cycle;
    while (!(beats_owed() >= owed && (batches_sent >= 2 || cycle >= start + 150))) begin
      @(posedge clk);
      if (cycle > start + 4000) begin
        fail($sformatf("the unit never had %0d beats owed", owed));
        break;
      end
    end
    async_point();
    if (beats_owed() == 0) fail("no beats owed at the reset");
    $display("reset_clk: rst_n with %0d beats owed and %0d batches in flight", beats_owed(), pending.size());
    fork
      reset_clk_domain(16);
      if (register_request) begin
        clk_cycles(4);
        reg_read(ADDR_DRAW_COUNT, value);
        reg_read(ADDR_ID, value);
      end
    join_none
    wait (rst_n == 1'b0);
    draw_queue.delete();
    draw_current = null;
    wait (rst_n == 1'b1);
    l2_random(2, 12, 100, 0);
    queue_draw(rng_main.below(3), 1'b1, rng_main.range(1, 400), KIND_POOL, 5, 0, 1'b0);
    wait_idle(20000);
  endtask

  // rst_n alone on an idle unit. A draw is offered from the rise, so it is
  // there in the first cycle out of reset, and a register read is raised at
  // the first or second cfg_clk edge after the rise, which step moves across
  // the cfg_clk period one clk cycle at a time.
  task automatic reset_clk_idle(int step);
    logic [31:0] value;
    longint rise;
    @(cfg_tick);
    clk_cycles(step % 5);
    #(clk_period * 0.5);
    reset_clk_domain(16);
    rise = cycle;
    queue_draw(rng_main.below(3), 1'b1, rng_main.range(1, 200), KIND_POOL, 5, 0, 1'b0);
    if (step >= 5) @(cfg_tick);
    reg_read(step % 2 == 0 ? ADDR_DRAW_COUNT : ADDR_ID, value);
    $display("reset_clk: rst_n alone, register request raised %0d clk cycles after the rise", snap_request_cycle - rise);
    wait_idle(20000);
    reg_read(ADDR_DRAW_COUNT, value);
    if (value != 1) fail($sformatf("DRAW_COUNT is %0d after one draw following rst_n", value));
  endtask

  // minimum-length resets from random points of random traffic
  task automatic resets_in_traffic(int rounds);
    logic [31:0] value;
    for (int round = 0; round < rounds; round++) begin
      l2_random(1, 40, 70, 20);
      conn_high_pct = 70;
      vtx_high_pct = 70;
      draw_gap_pct = 10;
      for (int k = 0; k < 6; k++) queue_random_draw(250, 5);
      clk_cycles(rng_main.range(20, 300));
      async_point();
      fork
        reset_clk_domain(16);
      join_none
      wait (rst_n == 1'b0);
      draw_queue.delete();
      draw_current = null;
      wait (rst_n == 1'b1);
      draw_gap_pct = 0;
      queue_random_draw(250, 0);
      reg_read(ADDR_BATCH_COUNT, value);
      wait_idle(40000);
      read_all();
    end
  endtask

  task automatic test_reset_clk();
    logic [31:0] value;
    draw_gap_pct = 0;
    south_ready_always();
    l2_random(2, 12, 100, 0);
    for (int step = 0; step < 10; step++) reset_clk_idle(step);
    reset_with_beats_owed(40, 1'b1);
    reset_with_beats_owed(16, 1'b0);
    resets_in_traffic(3);

    // a write raised during rst_n is served after it
    async_point();
    fork
      reset_clk_domain(16);
    join_none
    clk_cycles(4);
    reg_write_word(ADDR_CTRL, 32'h0);
    if (!rst_n) fail("register write was served during rst_n");
    reg_read(ADDR_CTRL, value);
    if (value[0] != 0) fail("CTRL write raised during rst_n was lost");
    queue_draw(0, 1'b0, 10, KIND_RANDOM, 0, 0, 1'b0);
    clk_cycles(200);
    if (draw_current == null) fail("draw accepted after a CTRL write of 0 served after reset");
    reg_write_word(ADDR_CTRL, 32'h1);
    wait_idle(20000);
    read_all();
  endtask

  // cfg_rst_n during an access, then an access in the first cfg_clk cycle after it
  task automatic cfg_resets_in_access(int rounds);
    logic [31:0] value;
    bit done;
    for (int round = 0; round < rounds; round++) begin
      int delay = rng_main.range(0, 24);
      logic [3:0] address = (round % 3 == 0) ? ADDR_CTRL : (round % 3 == 1) ? ADDR_DRAW_COUNT : ADDR_ERROR_COUNT;
      bit write = (round % 3 != 1);
      fork
        reg_access(write, address, 32'h1, value, done, 1'b0);
        begin
          clk_cycles(delay + 6);
          async_point();
          reset_cfg_domain(8);
        end
      join
      if (done && write && value != 0) fail("write returned data");
      reg_read(ADDR_CTRL, value);
      reg_read(ADDR_ID, value);
    end
  endtask

  task automatic test_reset_cfg();
    logic [31:0] value;

    // cfg_rst_n alone on an idle unit, then a register read raised at the
    // first cfg_clk edge after it and a draw offered from the next clk edge
    l2_random(2, 12, 100, 0);
    south_ready_always();
    for (int round = 0; round < 4; round++) begin
      async_point();
      reset_cfg_domain(8);
      queue_draw(rng_main.below(3), 1'b0, rng_main.range(1, 200), KIND_RANDOM, 0, 0, 1'b0);
      reg_read(round % 2 == 0 ? ADDR_ID : ADDR_CTRL, value);
      wait_idle(20000);
      reg_read(ADDR_DRAW_COUNT, value);
    end

    l2_random(2, 20, 80, 10);
    conn_high_pct = 80;
    vtx_high_pct = 80;
    draw_gap_pct = 20;
    for (int k = 0; k < 16; k++) queue_random_draw(300, 5);
    clk_cycles(100);

    // cfg_rst_n alone in mid-traffic, with no access
    async_point();
    reset_cfg_domain(8);
    reg_read(ADDR_ID, value);
    reg_read(ADDR_BATCH_COUNT, value);

    cfg_resets_in_access(12);
    wait_idle(80000);
    read_all();
  endtask

  // scan_mode is 1 and scan_enable 0 from power-up, so both reset pins reach
  // the registers without their synchronisers and check_reset_outputs holds
  // the ports to the shorter windows of test mode
  task automatic test_scan_reset();
    logic [31:0] value;
    draw_gap_pct = 0;
    south_ready_always();
    reset_with_beats_owed(40, 1'b1);
    resets_in_traffic(3);

    // register port resets, alone and with traffic
    l2_random(2, 20, 80, 10);
    conn_high_pct = 80;
    vtx_high_pct = 80;
    draw_gap_pct = 20;
    for (int k = 0; k < 8; k++) queue_random_draw(300, 5);
    cfg_resets_in_access(6);
    wait_idle(80000);
    read_all();

    // both resets together in traffic, then a draw in the first cycle after
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) queue_random_draw(250, 5);
      clk_cycles(rng_main.range(20, 200));
      async_point();
      fork
        reset_clk_domain(16);
        reset_cfg_domain(8);
      join_none
      wait (rst_n == 1'b0);
      draw_queue.delete();
      draw_current = null;
      wait (rst_n == 1'b1);
      queue_random_draw(250, 0);
      reg_read(ADDR_ID, value);
      wait_idle(40000);
      read_all();
    end
  endtask

  // one register transfer, with resets asserted kind after kind at each clk cycle of it
  task automatic test_reset_cross();
    logic [31:0] value;
    bit done;
    longint start;
    int transfer = 0;
    int trials = 0;
    south_ready_always();
    l2_random(2, 8, 100, 0);

    start = cycle;
    reg_write_word(ADDR_CTRL, 32'h1);
    transfer = int'(cycle - start);
    $display("reset_cross: one transfer takes %0d clk cycles", transfer);

    for (int offset = 0; offset <= transfer; offset++) begin
      for (int kind = 0; kind < 5; kind++) begin
        real request_ns;
        real rst_fall_ns = 1.0e9;
        real rst_rise_ns = 1.0e9;
        real cfg_fall_ns = 1.0e9;
        real ack_ns;
        bit ambiguous;
        bit expected;
        trials++;
        last_ack_rise_ns = -1.0;
        fork
          reg_access(1'b1, ADDR_CTRL, 32'h0, value, done, 1'b0);
          begin
            wait (reg_req == 1'b1);
            request_ns = $realtime;
            if (offset > 0) clk_cycles(offset);
            #(clk_period * (0.2 + 0.6 * real'(rng_main.below(100)) / 100.0));
            case (kind)
              0: begin
                rst_fall_ns = $realtime;
                reset_clk_domain(16);
              end
              1: begin
                cfg_fall_ns = $realtime;
                reset_cfg_domain(8);
              end
              2: begin
                rst_fall_ns = $realtime;
                cfg_fall_ns = $realtime;
                fork
                  reset_clk_domain(rng_main.chance(50) ? 16 : 48);
                  reset_cfg_domain(8);
                join
              end
              3: begin
                int gap = rng_main.range(1, 6);
                rst_fall_ns = $realtime;
                fork
                  reset_clk_domain(16);
                  begin
                    #(clk_period * gap);
                    cfg_fall_ns = $realtime;
                    reset_cfg_domain(8);
                  end
                join
              end
              default: begin
                int gap = rng_main.range(1, 6);
                cfg_fall_ns = $realtime;
                fork
                  reset_cfg_domain(8);
                  begin
                    #(clk_period * gap);
                    rst_fall_ns = $realtime;
                    reset_clk_domain(16);
                  end
                join
              end
            endcase
            rst_rise_ns = (rst_fall_ns < 1.0e9) ? rst_fall_ns + clk_period * 16 : 1.0e9;
          end
        join
        ack_ns = last_ack_rise_ns;
        wait (rst_n == 1'b1 && cfg_rst_n == 1'b1);
        if (done && value != 0) fail("write returned data");

        // the outcome that the resets allow
        ambiguous = 1'b0;
        expected = 1'b0;
        if (rst_fall_ns < 1.0e9) begin
          if (ack_ns >= 0.0 && ack_ns < rst_fall_ns) expected = 1'b1;
          // rst_n alone: a write that the clk domain took before its reset is acknowledged and then undone
          // by the reset, one that it had not yet taken is performed after it
          else if (cfg_fall_ns >= 1.0e9 && rst_fall_ns < request_ns + cfg_period - clk_period) expected = 1'b0;
          else if (cfg_fall_ns >= 1.0e9 && rst_fall_ns > request_ns + cfg_period + 5.0 * clk_period) expected = 1'b1;
          else if (cfg_fall_ns >= 1.0e9) ambiguous = 1'b1;
          else if (cfg_fall_ns + cfg_period + clk_period * 10 < rst_rise_ns) expected = 1'b1;
          else ambiguous = 1'b1;
        end else begin
          if (ack_ns >= 0.0 && ack_ns < cfg_fall_ns) expected = 1'b0;
          else ambiguous = 1'b1;
        end
        ctrl_uncertain = 1'b1;
        reg_read(ADDR_CTRL, value);
        if (!ambiguous && value[0] != expected) begin
          fail($sformatf("reset kind %0d at clk cycle %0d of a CTRL write: CTRL.enable is %0d, expected %0d", kind, offset, value[0], expected));
        end
        reg_read(ADDR_ID, value);
        reg_write_word(ADDR_CTRL, 32'h1);
        reg_read(ADDR_CTRL, value);
      end
    end
    $display("reset_cross: %0d trials over %0d clk cycles of one transfer", trials, transfer + 1);
    queue_draw(1, 1'b1, 150, KIND_POOL, 5, 0, 1'b0);
    queue_draw(2, 1'b0, 20, KIND_RANDOM, 0, 0, 1'b0);
    wait_idle(20000);
    read_all();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int accepted;
    l2_random(2, 10, 100, 0);
    south_ready_always();

    // reset values and reserved addresses
    read_all();
    for (int a = 0; a < 16; a++) begin
      if (a != ADDR_CTRL && a != ADDR_ERROR_COUNT) reg_write_word(4'(a), rng_main.next());
    end
    read_all();
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_read(ADDR_CTRL, value);
    reg_write_word(ADDR_CTRL, 32'h0000_0001);
    reg_read(ADDR_CTRL, value);
    reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_read(ADDR_CTRL, value);
    reg_write_word(4'd9, 32'h0);
    reg_read(ADDR_CTRL, value);
    reg_write_word(4'd13, 32'h0);
    reg_read(ADDR_ERROR_COUNT, value);

    // counters after traffic
    for (int k = 0; k < 10; k++) queue_random_draw(200, 0);
    wait_idle(40000);
    read_all();

    // a draw of no index behind a long draw, with DRAW_COUNT read until the long draw completes
    queue_draw(2, 1'b0, 3000, KIND_STRIP, 0, 0, 1'b0);
    queue_draw(0, 1'b0, 0, KIND_RANDOM, 0, 0, 1'b0);
    while (draw_queue.size() > 0 || draw_current != null) @(posedge clk);
    while (outstanding > 0) reg_read(ADDR_DRAW_COUNT, value);
    wait_idle(40000);
    read_all();
    for (int a = 3; a < 7; a++) reg_write_word(4'(a), 32'h0);
    read_all();

    // CTRL.enable = 0 stops acceptance, draws already taken complete
    queue_draw(2, 1'b0, 900, KIND_STRIP, 0, 0, 1'b0);
    clk_cycles(20);
    reg_write_word(ADDR_CTRL, 32'h0);
    for (int k = 0; k < 3; k++) queue_draw(0, 1'b0, 50, KIND_RANDOM, 0, 0, 1'b0);
    clk_cycles(400);
    reg_read(ADDR_STATUS, value);
    if (draw_current == null) fail("draw accepted with CTRL.enable 0");
    reg_write_word(ADDR_CTRL, 32'h1);
    wait_idle(40000);

    // a CTRL write of 0 against a draw offered one clk cycle later each step
    accepted = 0;
    for (int offset = -4; offset <= 30; offset += 2) begin
      Draw d = make_draw(0, 1'b0, 5, KIND_RANDOM, 0, 0, 1'b0);
      logic [31:0] ignored;
      bit done;
      @(posedge cfg_clk);
      fork
        reg_access(1'b1, ADDR_CTRL, 32'h0, ignored, done);
        begin
          if (offset < 0) draw_queue.push_back(d);
          else begin
            clk_cycles(offset);
            draw_queue.push_back(d);
          end
        end
      join
      clk_cycles(10);
      if (draw_current == null && draw_queue.size() == 0) accepted++;
      reg_write_word(ADDR_CTRL, 32'h1);
      wait_idle(4000);
    end
    $display("registers: %0d of 18 draws offered around a CTRL write of 0 were accepted", accepted);
    if (accepted == 0 || accepted == 18) fail("the CTRL write sweep did not cross the write");
    read_all();
  endtask

  task automatic test_random();
    logic [31:0] value;
    bit stop = 1'b0;
    cfg_period = 5.0 * (1.0 + real'(rng_main.below(40)) / 10000.0);
    fork
      begin
        while (!stop) begin
          logic [3:0] address = 4'(rng_main.below(16));
          bit done;
          // a reset of the register port drops the access in flight, as the interface allows
          if (rng_main.chance(10)) reg_access(1'b1, ADDR_ERROR_COUNT, rng_main.next(), value, done);
          else reg_access(1'b0, address, '0, value, done);
          clk_cycles(rng_main.range(10, 200));
        end
      end
    join_none
    for (int phase = 0; phase < 6; phase++) begin
      int low = rng_main.range(1, 30);
      l2_random(low, low + rng_main.below(40), rng_main.range(30, 100), rng_main.below(40));
      l2_rlast_bad_pct = rng_main.chance(30) ? 10 : 0;
      conn_high_pct = rng_main.range(20, 100);
      vtx_high_pct = rng_main.range(20, 100);
      stall_per_mille = rng_main.chance(30) ? 4 : 0;
      stall_min = 20;
      stall_max = 200;
      draw_gap_pct = rng_main.below(50);
      for (int k = 0; k < 5; k++) queue_random_draw(rng_main.chance(20) ? 800 : 200, rng_main.chance(30) ? 15 : 0);
      clk_cycles(rng_main.range(100, 600));
      if (rng_main.chance(20)) begin
        async_point();
        fork
          reset_clk_domain(16 + rng_main.below(8));
        join_none
        wait (rst_n == 1'b0);
        draw_queue.delete();
        draw_current = null;
        wait (rst_n == 1'b1);
      end else if (rng_main.chance(20)) begin
        async_point();
        fork
          reset_cfg_domain(8 + rng_main.below(4));
        join_none
      end
      wait_idle(80000);
    end
    stop = 1'b1;
    while (reg_busy) @(cfg_tick);
    read_all();
  endtask

  // rst_n while a burst waits for l2_arready, first 0.2 ns after a clk edge,
  // then from random points of the cycle
  task automatic test_arvalid_reset();
    logic [31:0] value;
    south_ready_always();
    draw_gap_pct = 0;
    for (int round = 0; round < 4; round++) begin
      longint start;
      int high_edges = 0;
      l2_random(2, 12, 0, 0);
      queue_draw(rng_main.below(3), 1'b0, rng_main.range(40, 400), KIND_RANDOM, 0, 0, 1'b0);
      start = cycle;
      while (!l2_arvalid) begin
        @(posedge clk);
        if (cycle > start + 200) begin
          fail("l2_arvalid never rose");
          break;
        end
      end
      clk_cycles(rng_main.range(2, 6));
      if (round == 0) begin
        @(posedge clk);
        #(0.2);
      end else begin
        async_point();
      end
      fork
        reset_clk_domain(16);
      join_none
      wait (rst_n == 1'b0);
      draw_queue.delete();
      draw_current = null;
      while (!rst_n) begin
        @(posedge clk);
        if (!rst_n && l2_arvalid) high_edges++;
      end
      $display("arvalid_reset: round %0d, l2_arvalid high at %0d clk edges with rst_n low", round, high_edges);
      l2_random(2, 12, 100, 0);
      queue_draw(rng_main.below(3), 1'b0, rng_main.range(1, 200), KIND_RANDOM, 0, 0, 1'b0);
      wait_idle(20000);
      reg_read(ADDR_DRAW_COUNT, value);
      if (value != 1) fail($sformatf("DRAW_COUNT is %0d after one draw following rst_n", value));
    end
  endtask

  // CTRL must read 1 after the trial, and a draw must be accepted
  task automatic draw_after_drop(string what);
    logic [31:0] value;
    longint start;
    reg_read(ADDR_CTRL, value);
    queue_draw(rng_main.below(3), 1'b0, rng_main.range(1, 200), KIND_RANDOM, 0, 0, 1'b0);
    start = cycle;
    while (draw_current != null || draw_queue.size() > 0) begin
      @(posedge clk);
      if (cycle > start + 300) begin
        fail($sformatf("draw refused after %s", what));
        reg_write_word(ADDR_CTRL, 32'h1);
        start = cycle;
      end
    end
    wait_idle(20000);
  endtask

  // a read of ID dropped by cfg_rst_n, which falls 50 to 2,100 ps after the
  // edge that registers reg_req, with the requester leaving a write of 0 to
  // CTRL on its pins. Then a write of 1 to CTRL raised before overlapping
  // resets. The requester lowers reg_req and leaves a write of 0 on its pins
  // 7 ns into cfg_rst_n, just after rst_n has ended, so the request is still
  // high when the clk domain leaves reset.
  task automatic test_register_reset_drop();
    real delays[$] = '{0.05, 0.3, 0.7, 1.0, 1.5, 2.1};
    real phase;
    l2_random(2, 12, 100, 0);
    south_ready_always();
    draw_gap_pct = 0;

    // the two clocks drift apart, so each trial meets its own phase
    cfg_period = 5.0 * (1.0 + real'(rng_main.range(10, 39)) / 10000.0);
    for (int k = 0; k < 6; k++) delays.push_back(0.05 + 1.45 * real'(rng_main.below(1000)) / 1000.0);

    foreach (delays[k]) begin
      clk_cycles(rng_main.range(20, 200));
      while (reg_busy) @(cfg_tick);
      reg_busy = 1'b1;
      @(cfg_tick);
      reg_write <= 1'b0;
      reg_addr <= ADDR_ID;
      reg_wdata <= '0;
      reg_req <= 1'b1;
      total_reg_accesses++;
      @(posedge cfg_clk);
      phase = $realtime - clk_period / 2.0;
      phase = phase - clk_period * $floor(phase / clk_period);
      #(delays[k]);
      cfg_rst_n = 1'b0;
      total_cfg_resets++;
      reg_req <= 1'b0;
      reg_write <= 1'b1;
      reg_addr <= ADDR_CTRL;
      reg_wdata <= '0;
      #(cfg_period * 8);
      cfg_rst_n = 1'b1;
      reg_busy = 1'b0;
      $display("register_reset_drop: cfg_rst_n %0.2f ns after the edge that took the read, clk edge %0.2f ns before it", delays[k], phase);
      draw_after_drop("a read dropped by cfg_rst_n");
    end

    for (int trial = 0; trial < 4; trial++) begin
      clk_cycles(rng_main.range(20, 200));
      while (reg_busy) @(cfg_tick);
      reg_busy = 1'b1;
      @(cfg_tick);
      reg_write <= 1'b1;
      reg_addr <= ADDR_CTRL;
      reg_wdata <= 32'h1;
      reg_req <= 1'b1;
      total_reg_accesses++;
      @(posedge cfg_clk);
      #(0.05);
      fork
        reset_clk_domain(16);
        begin
          #(10.0);
          cfg_rst_n = 1'b0;
          total_cfg_resets++;
          #(7.0);
          reg_req <= 1'b0;
          reg_wdata <= '0;
          #(cfg_period * 8 - 7.0);
          cfg_rst_n = 1'b1;
        end
      join
      reg_busy = 1'b0;
      $display("register_reset_drop: write of CTRL raised before rst_n and cfg_rst_n 10 ns apart");
      draw_after_drop("a write dropped by overlapping resets");
    end
  endtask

  // clocks, with a random phase between them
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    scan_mode = (test_name == "scan_reset");
    rng_main = new(64'(seed) + 64'h100);
    rng_l2 = new(64'(seed) + 64'h200);
    rng_south = new(64'(seed) + 64'h300);
    rng_draw = new(64'(seed) + 64'h400);
    rng_fill = new(64'(seed) + 64'h500);
    cfg_phase = cfg_period * real'(rng_fill.below(1000)) / 1000.0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(cfg_phase);
        forever #(cfg_period / 2.0) cfg_clk = ~cfg_clk;
      end
    join_none
  end

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
    finish_run();
  end

  initial begin
    // both resets at their minimum length from power-up
    #(0.01);
    fork
      begin
        repeat (16) @(posedge clk);
        #(clk_period * 0.4);
        rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge cfg_clk);
        #(cfg_period * 0.3);
        cfg_rst_n = 1'b1;
      end
    join
    clk_cycles(4);

    case (test_name)
      "workload": test_workload();
      "formats": test_formats();
      "errors": test_errors();
      "backpressure": test_backpressure();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "reset_cross": test_reset_cross();
      "registers": test_registers();
      "random": test_random();
      "scan_reset": test_scan_reset();
      "arvalid_reset": test_arvalid_reset();
      "register_reset_drop": test_register_reset_drop();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    wait_idle(80000);
    read_all();
    finish_run();
  end

endmodule
