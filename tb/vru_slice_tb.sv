`timescale 1ns / 1ps

module vru_slice_tb;

  localparam int BATCH_SIZE = 96;
  localparam int MAX_BATCHES = 400;
  localparam int LATENCY_LIMIT = 8;
  localparam int CODE_LATENCY = 7;
  localparam int LINK_CREDITS = 8;
  localparam int RESET_CYCLES = 16;
  localparam int STALL_LIMIT = 3000;
  localparam int IDLE_CREDIT_CYCLES = 24;
  localparam int NEVER = 32'h3FFF_FFFF;

  // outputs are judged only once the power-up reset has passed the slice's
  // reset register and its clock gate
  localparam int POWER_UP_CYCLES = 4;
  localparam logic [7:0] RESTART_CODE = 8'hFF;
  localparam logic [7:0] MAX_SLOT_CODE = 8'h5F;

  // run options
  string test_name = "workload";
  int seed = 1;
  int hash_banks = 4;
  real period_ns = 1.0;
  int cycle_limit = 200000;
  bit verbose = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic link_valid = 1'b0;
  logic link_ready;
  logic [139:0] link_data = '0;
  logic sret_valid;
  logic sret_ready = 1'b0;
  logic [31:0] sret_data;
  logic vret_valid;
  logic vret_ready = 1'b0;
  logic [159:0] vret_data;
  logic scan_enable = 1'b0;
  logic scan_mode = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  vru_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_valid  (link_valid),
    .link_ready  (link_ready),
    .link_data   (link_data),
    .sret_valid  (sret_valid),
    .sret_ready  (sret_ready),
    .sret_data   (sret_data),
    .vret_valid  (vret_valid),
    .vret_ready  (vret_ready),
    .vret_data   (vret_data),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // random numbers
  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // hash fold
  function automatic logic [7:0] fold(logic [31:0] index);
    return index[7:0] ^ index[15:8] ^ index[23:16] ^ index[31:24];
  endfunction

  // bank and entry bits together
  function automatic logic [7:0] hash_location(logic [31:0] index);
    logic [7:0] h;
    h = fold(index);
    return (hash_banks == 4) ? {1'b0, h[6:0]} : h;
  endfunction

  function automatic int bank_of(logic [31:0] index);
    logic [7:0] h;
    h = fold(index);
    return (hash_banks == 4) ? int'(h[1:0]) : int'(h[2:0]);
  endfunction

  function automatic logic [31:0] index_with_fold(logic [7:0] h);
    logic [31:0] upper;
    upper = random_word();
    return {upper[31:8], h ^ upper[31:24] ^ upper[23:16] ^ upper[15:8]};
  endfunction

  function automatic logic [7:0] fold_of(int bank, int entry);
    return (hash_banks == 4) ? 8'((entry << 2) | bank) : 8'((entry << 3) | bank);
  endfunction

  // batches sent since the last reset
  int batch_length [MAX_BATCHES];
  logic [31:0] batch_index [MAX_BATCHES][BATCH_SIZE];
  bit batch_restart [MAX_BATCHES][BATCH_SIZE];
  bit batch_probe [MAX_BATCHES];
  int batch_points [MAX_BATCHES];
  int batch_group [MAX_BATCHES];
  int generated;

  // link side
  int link_sent [MAX_BATCHES];
  int link_cycle [MAX_BATCHES][BATCH_SIZE];
  int started;

  // slot return side
  logic [7:0] batch_code [MAX_BATCHES][BATCH_SIZE];
  int batch_top_slot [MAX_BATCHES];
  int sret_done [MAX_BATCHES];
  int sret_batch;
  int sret_position;

  // vertex return side
  logic [31:0] vertex_index [MAX_BATCHES][BATCH_SIZE];
  int vertex_count [MAX_BATCHES];
  int vret_done [MAX_BATCHES];
  int vret_batch;

  bit retired [MAX_BATCHES];
  int retire_cycle [MAX_BATCHES];
  int retired_count;

  // link driver
  int drive_batch;
  int drive_position;
  int gap_percent = 0;
  int partial_percent = 0;
  int link_delay_max = 0;
  int group_offset = -1;
  int credit_usable [$];
  int last_link_beat = 0;
  int beat_plan [$];

  // slot return receiver: a row is freed some cycles after its beat
  int sret_store = 20;
  int sret_free_min = 3;
  int sret_free_max = 3;
  int sret_percent = 100;
  bit sret_hold = 1'b0;
  int sret_given;
  int sret_freed;
  int sret_free_at [$];

  // vertex return receiver: credits granted in batch order once a batch's codes are complete
  int vret_store = 8;
  int vret_free_min = 3;
  int vret_free_max = 3;
  int vret_percent = 100;
  bit vret_hold = 1'b0;
  int vret_given;
  int vret_freed;
  int vret_free_at [$];
  int vret_owed;
  int grant_batch;

  // first cycle in which the bench returns sret and vret credits
  int credit_start = NEVER;
  int credit_start_extra = 0;

  // the slice's own credit counts, as at the end of the last cycle
  int slice_sret_credits = 0;
  int slice_vret_credits = 0;
  int sret_empty_cycle = 0;

  // rst_n at the pin: next cycle, last cycle and the one before
  logic rst_n_next = 1'b0;
  logic rst_n_last = 1'b0;
  logic rst_n_before_last = 1'b0;
  int rise_cycle = -1000;
  int credits_since_rise = 0;

  // the first link beat after a reset uses the first credit at once
  bit eager = 1'b1;
  int eager_credit_cycle = -1;
  bit eager_waiting = 1'b0;
  int first_beats_due = 0;
  int first_beats_sent = 0;

  // run state
  int cycle = 0;
  int last_progress = 0;
  bit failed = 1'b0;
  int latency_max = 0;
  int latency_checked = 0;
  int sharing_excess = -1000;
  int sharing_checked = 0;
  int resets_applied = 0;
  int flight_resets = 0;
  int dropped_beats = 0;

  // a beat and both credits in the second cycle of rst_n low and the first
  // of rst_n high, while the slice's logic is in reset and must drop them
  bit intrude = 1'b0;
  int intrusions = 0;
  int batches_checked = 0;
  int partial_beats = 0;

  logic [31:0] stage_index [BATCH_SIZE];
  bit stage_restart [BATCH_SIZE];
  int stage_length = 0;

  logic [31:0] pool [32];
  int pool_size = 0;

  task automatic fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
      $finish;
    end
  endtask

  // scoreboard state
  task automatic clear_state();
    for (int b = 0; b < MAX_BATCHES; b++) begin
      batch_length[b] = 0;
      batch_probe[b] = 1'b0;
      batch_points[b] = 0;
      batch_group[b] = -1;
      batch_top_slot[b] = -1;
      link_sent[b] = 0;
      sret_done[b] = -1;
      vertex_count[b] = 0;
      vret_done[b] = -1;
      retired[b] = 1'b0;
      retire_cycle[b] = -1;
    end
    generated = 0;
    started = 0;
    sret_batch = 0;
    sret_position = 0;
    vret_batch = 0;
    retired_count = 0;
    drive_batch = 0;
    drive_position = 0;
    stage_length = 0;
  endtask

  // batch assembly
  task automatic stage(logic [31:0] index, bit is_restart = 1'b0);
    if (stage_length >= BATCH_SIZE) begin
      fail("bench staged more than 96 indices");
    end
    stage_index[stage_length] = is_restart ? random_word() : index;
    stage_restart[stage_length] = is_restart;
    stage_length++;
  endtask

  task automatic commit(bit probe = 1'b0);
    int b;
    b = generated;
    if (b >= MAX_BATCHES) begin
      fail("bench ran out of batch records");
    end
    if (stage_length == 0) begin
      fail("bench committed an empty batch");
    end
    batch_length[b] = stage_length;
    batch_probe[b] = probe;
    batch_group[b] = group_offset;
    batch_points[b] = 0;
    for (int p = 0; p < stage_length; p++) begin
      batch_index[b][p] = stage_index[p];
      batch_restart[b][p] = stage_restart[p];
      if (!stage_restart[p]) begin
        batch_points[b]++;
      end
    end
    stage_length = 0;
    generated++;
  endtask

  // batch contents
  task automatic strip_batch(logic [31:0] base);
    for (int triangle = 0; triangle < BATCH_SIZE / 3; triangle++) begin
      if (triangle % 2 == 0) begin
        stage(base + 32'(triangle));
        stage(base + 32'(triangle + 1));
      end else begin
        stage(base + 32'(triangle + 1));
        stage(base + 32'(triangle));
      end
      stage(base + 32'(triangle + 2));
    end
    commit();
  endtask

  task automatic distinct_batch();
    logic [31:0] index;
    bit repeated;
    for (int p = 0; p < BATCH_SIZE; p++) begin
      do begin
        index = random_word();
        repeated = 1'b0;
        for (int q = 0; q < p; q++) begin
          if (stage_index[q] == index) begin
            repeated = 1'b1;
          end
        end
      end while (repeated);
      stage(index);
    end
    commit();
  endtask

  task automatic all_new_batch(logic [31:0] base);
    for (int p = 0; p < BATCH_SIZE; p++) begin
      stage(base + 32'(p));
    end
    commit();
  endtask

  // each beat of four lands on four banks, with no key repeated
  task automatic conflict_free_batch(int length, bit probe = 1'b1);
    int first_bank;
    first_bank = random_below(hash_banks);
    for (int p = 0; p < length; p++) begin
      stage(index_with_fold(fold_of((first_bank + p) % hash_banks, random_below(32))));
    end
    commit(probe);
  endtask

  // distinct keys that all land on one bank, so three lanes in four replay
  task automatic same_bank_batch(int length, int bank);
    for (int p = 0; p < length; p++) begin
      stage(index_with_fold(fold_of(bank, random_below(32))));
    end
    commit();
  endtask

  // keys on few banks and entries, some sharing an entry with another key
  task automatic make_pool(int banks, int entries, int size);
    int first_bank;
    int first_entry;
    first_bank = random_below(hash_banks);
    first_entry = random_below(32);
    pool_size = size;
    for (int k = 0; k < size; k++) begin
      pool[k] = index_with_fold(fold_of((first_bank + random_below(banks)) % hash_banks,
                                        (first_entry + random_below(entries)) % 32));
    end
  endtask

  task automatic random_batch(int length, int source, int restart_percent);
    logic [31:0] base;
    base = random_word();
    for (int p = 0; p < length; p++) begin
      if (source == 4 || chance(restart_percent)) begin
        stage(32'hFFFF_FFFF, 1'b1);
      end else begin
        case (source)
          0: stage(random_word());
          1: stage(pool[random_below(pool_size)]);
          2: stage(base + 32'(p / 3 + random_below(3)));
          default: stage(base + 32'(p));
        endcase
      end
    end
    commit();
  endtask

  function automatic int random_length();
    int pick;
    pick = random_below(10);
    if (pick < 2) begin
      return random_range(1, 5);
    end
    if (pick < 4) begin
      return BATCH_SIZE;
    end
    return random_range(1, BATCH_SIZE);
  endfunction

  task automatic random_traffic(int batches, int restart_percent);
    int source;
    for (int n = 0; n < batches; n++) begin
      source = random_below(10);
      if (source < 3) begin
        random_batch(random_length(), 1, restart_percent);
      end else if (source < 5) begin
        random_batch(random_length(), 0, restart_percent);
      end else if (source < 7) begin
        random_batch(random_length(), 2, restart_percent);
      end else if (source < 8) begin
        random_batch(random_length(), 3, restart_percent);
      end else if (source < 9) begin
        same_bank_batch(random_length(), random_below(hash_banks));
      end else begin
        random_batch(random_range(1, 8), 4, restart_percent);
      end
      if (random_below(4) == 0) begin
        make_pool(random_range(1, 2), random_range(1, 4), random_range(2, 12));
      end
    end
  endtask

  // final check of one batch against the slot rules
  task automatic check_batch(int b);
    int used [BATCH_SIZE];
    int copies;
    bit shared;
    logic [31:0] index;
    logic [7:0] code;
    for (int s = 0; s < BATCH_SIZE; s++) begin
      used[s] = 0;
    end

    for (int p = 0; p < batch_length[b]; p++) begin
      code = batch_code[b][p];
      if (batch_restart[b][p]) begin
        continue;
      end
      if (int'(code) >= vertex_count[b]) begin
        fail($sformatf("batch %0d position %0d: code %0d but only %0d vertices", b, p, code, vertex_count[b]));
        return;
      end
      if (vertex_index[b][code] != batch_index[b][p]) begin
        fail($sformatf("batch %0d position %0d: index %h has slot %0d, which holds %h",
                       b, p, batch_index[b][p], code, vertex_index[b][code]));
        return;
      end
      used[code]++;
    end

    for (int s = 0; s < vertex_count[b]; s++) begin
      if (used[s] == 0) begin
        fail($sformatf("batch %0d: slot %0d (index %h) is used by no position", b, s, vertex_index[b][s]));
        return;
      end
    end

    // repeated vertices need a distinct index on the same hash entry
    for (int s = 0; s < vertex_count[b]; s++) begin
      index = vertex_index[b][s];
      copies = 0;
      for (int t = 0; t < vertex_count[b]; t++) begin
        if (vertex_index[b][t] == index) begin
          copies++;
        end
      end
      if (copies > 1) begin
        shared = 1'b0;
        for (int p = 0; p < batch_length[b]; p++) begin
          if (!batch_restart[b][p] && batch_index[b][p] != index
              && hash_location(batch_index[b][p]) == hash_location(index)) begin
            shared = 1'b1;
          end
        end
        if (!shared) begin
          fail($sformatf("batch %0d: index %h has %0d slots but shares no hash entry", b, index, copies));
          return;
        end
      end
    end
    batches_checked++;
  endtask

  task automatic try_retire(int b);
    if (retired[b] || sret_done[b] < 0) begin
      return;
    end
    if (batch_points[b] > 0 && vret_done[b] < 0) begin
      return;
    end
    check_batch(b);
    retired[b] = 1'b1;
    retire_cycle[b] = cycle;
    retired_count++;
  endtask

  // slot return beat
  task automatic take_sret(int empty_before);
    int b;
    int p;
    int arrival;
    logic [7:0] code;
    b = sret_batch;
    if (b >= started) begin
      fail($sformatf("slot beat %h with no batch on the link", sret_data));
      return;
    end
    arrival = 0;
    for (int lane = 0; lane < 4; lane++) begin
      p = sret_position + lane;
      code = sret_data[8 * lane +: 8];
      if (p >= batch_length[b]) begin
        if (code != 8'h00) begin
          fail($sformatf("batch %0d: empty slot lane %0d is %h, not 0", b, lane, code));
          return;
        end
        continue;
      end
      if (p >= link_sent[b] || link_cycle[b][p] >= cycle) begin
        fail($sformatf("batch %0d: code for position %0d before its index arrived", b, p));
        return;
      end
      if (batch_restart[b][p] && code != RESTART_CODE) begin
        fail($sformatf("batch %0d position %0d: restart has code %h", b, p, code));
        return;
      end
      if (!batch_restart[b][p] && code > MAX_SLOT_CODE) begin
        fail($sformatf("batch %0d position %0d: index %h has code %h", b, p, batch_index[b][p], code));
        return;
      end
      if (!batch_restart[b][p] && int'(code) > batch_top_slot[b]) begin
        batch_top_slot[b] = int'(code);
      end
      batch_code[b][p] = code;
      if (link_cycle[b][p] > arrival) begin
        arrival = link_cycle[b][p];
      end
    end

    // latency from the link transfer of the beat's last position
    if (batch_probe[b] && empty_before < arrival) begin
      latency_checked++;
      if (cycle - arrival > latency_max) begin
        latency_max = cycle - arrival;
      end
      if (cycle - arrival > LATENCY_LIMIT) begin
        fail($sformatf("batch %0d positions %0d to %0d: conflict-free codes came %0d cycles after their last index",
                       b, sret_position, sret_position + 3, cycle - arrival));
        return;
      end
    end

    sret_position += 4;
    if (sret_position >= batch_length[b]) begin
      sret_done[b] = cycle;
      sret_batch++;
      sret_position = 0;
      try_retire(b);
    end
  endtask

  function automatic bit index_in_batch(int b, logic [31:0] index);
    for (int p = 0; p < batch_length[b]; p++) begin
      if (!batch_restart[b][p] && batch_index[b][p] == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // vertex return beat
  task automatic take_vret();
    int b;
    int s;
    bit ended;
    logic [39:0] lane_bits;
    while (vret_batch < started && batch_points[vret_batch] == 0) begin
      vret_batch++;
    end
    b = vret_batch;
    if (b >= started) begin
      fail($sformatf("vertex beat %h with no batch on the link", vret_data));
      return;
    end
    if (link_sent[b] < batch_length[b]) begin
      fail($sformatf("batch %0d: vertex beat after %0d of %0d positions", b, link_sent[b], batch_length[b]));
      return;
    end
    ended = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_bits = vret_data[40 * lane +: 40];
      if (ended) begin
        if (lane_bits != '0) begin
          fail($sformatf("batch %0d: vertex lane %0d above the last is %h, not 0", b, lane, lane_bits));
          return;
        end
        continue;
      end
      s = vertex_count[b];
      if (s >= batch_points[b]) begin
        fail($sformatf("batch %0d: vertex %0d but only %0d indices", b, s, batch_points[b]));
        return;
      end
      if (int'(lane_bits[38:32]) != s) begin
        fail($sformatf("batch %0d: vertex lane %0d has slot %0d, expected %0d", b, lane, lane_bits[38:32], s));
        return;
      end
      if (!index_in_batch(b, lane_bits[31:0])) begin
        fail($sformatf("batch %0d: vertex %0d is %h, which the batch does not hold", b, s, lane_bits[31:0]));
        return;
      end
      vertex_index[b][s] = lane_bits[31:0];
      vertex_count[b]++;
      ended = lane_bits[39];
    end
    if (ended) begin
      vret_done[b] = cycle;
      vret_batch++;
      try_retire(b);
    end
  endtask

  // lanes of the next beat: a planned count in directed runs, the rest of an
  // aligned group of four in the spine's pattern, or a random count in
  // random runs
  function automatic int beat_lanes(int b, int position);
    int lanes;
    int remaining;
    remaining = batch_length[b] - position;
    lanes = 4;
    if (beat_plan.size() > 0) begin
      lanes = beat_plan.pop_front();
    end else if (batch_group[b] >= 0) begin
      lanes = 4 - (batch_group[b] + position) % 4;
    end else if (chance(partial_percent)) begin
      lanes = random_range(1, 4);
    end
    return (lanes < remaining) ? lanes : remaining;
  endfunction

  // link beat for the next cycle, only with a credit in hand, and the first
  // beat of batch b only once batch b-2 has returned its last code and vertex
  task automatic drive_link();
    int pick;
    int b;
    int lanes;
    int p;
    logic [139:0] data;
    pick = -1;
    foreach (credit_usable[k]) begin
      if (credit_usable[k] <= cycle + 1 && (pick < 0 || credit_usable[k] < credit_usable[pick])) begin
        pick = k;
      end
    end
    b = drive_batch;
    if (pick < 0 || b >= generated) begin
      link_valid <= 1'b0;
      return;
    end
    if (drive_position == 0 && b >= 2 && !retired[b - 2]) begin
      link_valid <= 1'b0;
      return;
    end
    if (!eager && chance(gap_percent)) begin
      link_valid <= 1'b0;
      return;
    end

    credit_usable.delete(pick);
    lanes = beat_lanes(b, drive_position);
    if (lanes < 4) begin
      partial_beats++;
    end
    if (drive_position == 0) begin
      if (started - retired_count >= 2) begin
        fail($sformatf("bench sent batch %0d while %0d batches were held", b, started - retired_count));
      end
      started++;
    end
    data = '0;
    for (int lane = 0; lane < lanes; lane++) begin
      p = drive_position + lane;
      data[35 * lane +: 35] = {p == batch_length[b] - 1, 1'b1, batch_restart[b][p], batch_index[b][p]};
      link_cycle[b][p] = cycle + 1;
    end
    link_valid <= 1'b1;
    link_data <= data;
    link_sent[b] += lanes;
    last_link_beat = cycle + 1;

    if (eager) begin
      if (eager_waiting && eager_credit_cycle == cycle) begin
        first_beats_sent++;
      end
      eager = 1'b0;
    end
    drive_position += lanes;
    if (drive_position >= batch_length[b]) begin
      drive_batch++;
      drive_position = 0;
    end
  endtask

  task automatic free_rows(ref int free_at [$], ref int freed);
    for (int k = free_at.size() - 1; k >= 0; k--) begin
      if (free_at[k] <= cycle + 1) begin
        free_at.delete(k);
        freed++;
      end
    end
  endtask

  // sret credit for the next cycle, one for each free row
  function automatic logic give_sret();
    if (cycle + 1 < credit_start || sret_hold || sret_given - sret_freed >= sret_store || !chance(sret_percent)) begin
      return 1'b0;
    end
    sret_given++;
    return 1'b1;
  endfunction

  // vret credit for the next cycle: one for each beat of a batch, its vertex
  // count over four, granted in batch order once its codes are complete
  function automatic logic give_vret();
    while (grant_batch < started && sret_done[grant_batch] >= 0) begin
      vret_owed += (batch_top_slot[grant_batch] + 4) / 4;
      grant_batch++;
    end
    if (cycle + 1 < credit_start || vret_owed == 0 || vret_hold || vret_given - vret_freed >= vret_store
        || !chance(vret_percent)) begin
      return 1'b0;
    end
    vret_owed--;
    vret_given++;
    return 1'b1;
  endfunction

  // a beat of one to four random lanes, the last of them marked last
  function automatic logic [139:0] stray_beat();
    logic [139:0] data;
    int lanes;
    data = '0;
    lanes = random_range(1, 4);
    for (int lane = 0; lane < lanes; lane++) begin
      data[35 * lane +: 35] = {lane == lanes - 1, 1'b1, random_word() % 2 == 0, random_word()};
    end
    return data;
  endfunction

  // the bench's side is in reset: counts to 0, every beat and credit dropped
  task automatic clear_receivers();
    credit_usable.delete();
    sret_given = 0;
    sret_freed = 0;
    sret_free_at.delete();
    vret_given = 0;
    vret_freed = 0;
    vret_free_at.delete();
    vret_owed = 0;
    grant_batch = 0;
  endtask

  // The bench stands for the spine, whose reset runs one cycle ahead of the
  // slice's pin. Its outputs are 0 in every cycle in which rst_n is 0, and it
  // drops what arrives from the cycle before the fall on. The slice registers
  // rst_n, so its logic is reset one cycle after the pin, and its outputs,
  // straight from flops, show the reset one cycle later again. They are free
  // in the first two cycles of rst_n low and must be 0 from the third cycle
  // of rst_n low through the second cycle of rst_n high.
  always @(posedge clk) begin
    bit spine_live;
    int sret_empty_before;
    cycle++;
    if (cycle > cycle_limit) begin
      fail("watchdog: run is over its cycle limit");
    end
    spine_live = rst_n_next;
    if (verbose) begin
      $display("%0d: rst %b link %b%b %h sret %b%b %h vret %b%b %h held %0d credits %0d", cycle, rst_n,
               link_valid, link_ready, link_data, sret_valid, sret_ready, sret_data,
               vret_valid, vret_ready, vret_data, started - retired_count, credit_usable.size());
    end

    // slice outputs in its reset
    if (cycle > POWER_UP_CYCLES && !rst_n_before_last) begin
      if (link_ready) begin
        fail("link credit from the slice while its reset is in effect");
      end
      if (sret_valid) begin
        fail("sret beat from the slice while its reset is in effect");
      end
      if (vret_valid) begin
        fail("vret beat from the slice while its reset is in effect");
      end
    end

    // the slice's beats against its own credit counts
    sret_empty_before = sret_empty_cycle;
    if (cycle > POWER_UP_CYCLES) begin
      if (sret_valid && slice_sret_credits <= 0) begin
        fail("sret beat while the slice holds no sret credit");
      end
      if (vret_valid && slice_vret_credits <= 0) begin
        fail("vret beat while the slice holds no vret credit");
      end
    end
    if (!rst_n_last) begin
      slice_sret_credits = 0;
      slice_vret_credits = 0;
    end else begin
      slice_sret_credits += int'(sret_ready) - int'(sret_valid);
      slice_vret_credits += int'(vret_ready) - int'(vret_valid);
    end
    if (slice_sret_credits <= 0) begin
      sret_empty_cycle = cycle;
    end

    if (rst_n && !rst_n_last) begin
      rise_cycle = cycle;
      credits_since_rise = 0;
      eager_credit_cycle = -1;
      eager_waiting = 1'b0;

      // the spine opens its first batch at least seven cycles after its own reset
      credit_start = cycle + 6 + random_range(0, credit_start_extra);
    end

    if (spine_live) begin
      if (sret_valid) begin
        take_sret(sret_empty_before);
        sret_free_at.push_back(cycle + random_range(sret_free_min, sret_free_max));
        last_progress = cycle;
      end
      if (vret_valid) begin
        take_vret();
        vret_free_at.push_back(cycle + random_range(vret_free_min, vret_free_max));
        last_progress = cycle;
      end
      if (link_ready) begin
        credits_since_rise++;
        if (eager && eager_credit_cycle < 0) begin
          eager_credit_cycle = cycle;
          eager_waiting = drive_batch < generated;
          if (eager_waiting) begin
            first_beats_due++;
          end
        end
        credit_usable.push_back(cycle + 1 + (eager ? 0 : random_range(0, link_delay_max)));
        if (credit_usable.size() > LINK_CREDITS) begin
          fail($sformatf("%0d link credits outstanding, more than the lane buffer's %0d", credit_usable.size(), LINK_CREDITS));
        end
        last_progress = cycle;
      end

      // initial link credits, one a cycle from the first cycle after the
      // slice's reset, which shows on the pin a cycle later
      if (cycle == rise_cycle + 2 && !link_ready) begin
        fail("no link credit in the second cycle after rst_n rose");
      end
      if (cycle == rise_cycle + 1 + LINK_CREDITS && credits_since_rise != LINK_CREDITS) begin
        fail($sformatf("%0d link credits in the %0d cycles after the slice's reset, not %0d",
                       credits_since_rise, LINK_CREDITS, LINK_CREDITS));
      end

      // an idle slice returns all its room
      if (started == retired_count && cycle - rise_cycle > IDLE_CREDIT_CYCLES && cycle - last_link_beat > IDLE_CREDIT_CYCLES
          && credit_usable.size() != LINK_CREDITS) begin
        fail($sformatf("idle slice holds back link room: %0d credits outstanding", credit_usable.size()));
      end

      if (retired_count < started && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles with %0d batches held", STALL_LIMIT, started - retired_count));
      end
    end else begin
      if (sret_valid || vret_valid) begin
        dropped_beats++;
      end
      clear_receivers();
      credit_start = NEVER;
      last_link_beat = cycle;
      last_progress = cycle;
    end

    // outputs of the next cycle
    if (intrude && !rst_n && (rst_n_last || rst_n_next)) begin
      link_valid <= 1'b1;
      link_data <= stray_beat();
      sret_ready <= 1'b1;
      vret_ready <= 1'b1;
      intrusions++;
    end else if (!rst_n_next) begin
      link_valid <= 1'b0;
      link_data <= '0;
      sret_ready <= 1'b0;
      vret_ready <= 1'b0;
    end else begin
      drive_link();
      free_rows(sret_free_at, sret_freed);
      free_rows(vret_free_at, vret_freed);
      sret_ready <= give_sret();
      vret_ready <= give_vret();
    end
    rst_n <= rst_n_next;
    rst_n_before_last = rst_n_last;
    rst_n_last = rst_n;
  end

  // run control, all on the falling edge
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic enter_reset();
    if (rst_n && link_valid && (sret_ready || vret_ready)) begin
      flight_resets++;
    end
    rst_n_next = 1'b0;
    clear_state();
    eager = 1'b1;
    resets_applied++;
    last_progress = cycle;
  endtask

  task automatic leave_reset();
    rst_n_next = 1'b1;
  endtask

  // a cycle with a link beat and a return credit on the pins, so that a
  // reset asserted now leaves both in flight
  task automatic wait_for_flight(int limit);
    int waited;
    waited = 0;
    while (!(link_valid && (sret_ready || vret_ready)) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // returns as in the spine: a row of the connectivity ring or an entry of
  // the vertex pool is free again a fixed three cycles after its beat
  task automatic steady_returns();
    sret_store = 20;
    vret_store = 8;
    sret_free_min = 3;
    sret_free_max = 3;
    vret_free_min = 3;
    vret_free_max = 3;
    sret_percent = 100;
    vret_percent = 100;
  endtask

  task automatic random_returns();
    sret_store = random_range(1, 20);
    vret_store = random_range(1, 8);
    sret_free_min = random_range(0, 3);
    sret_free_max = sret_free_min + random_range(0, 8);
    vret_free_min = random_range(0, 3);
    vret_free_max = vret_free_min + random_range(0, 8);
    sret_percent = random_range(30, 100);
    vret_percent = random_range(30, 100);
  endtask

  // link traffic of a random run: partial beats, credits used late, gaps
  task automatic random_link();
    gap_percent = random_range(0, 30);
    partial_percent = random_range(10, 60);
    link_delay_max = 4;
  endtask

  // fails only when no batch retires for limit cycles
  task automatic wait_idle(int limit);
    int waited;
    int seen;
    waited = 0;
    seen = retired_count;
    while (retired_count < generated || drive_batch < generated) begin
      @(negedge clk);
      waited++;
      if (retired_count != seen) begin
        seen = retired_count;
        waited = 0;
      end
      if (waited > limit) begin
        fail($sformatf("batches not retired: %0d of %0d (slot return at batch %0d position %0d, vertex return at batch %0d with %0d vertices)",
                       retired_count, generated, sret_batch, sret_position, vret_batch,
                       vret_batch < MAX_BATCHES ? vertex_count[vret_batch] : 0));
        return;
      end
    end
  endtask

  task automatic wait_for_held(int count, int limit);
    int waited;
    waited = 0;
    while (started - retired_count < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  function automatic real steady_cycles(int first, int last);
    return real'(retire_cycle[last] - retire_cycle[first + 1]) / real'(last - first - 1);
  endfunction

  task automatic finish_run();
    sret_hold = 1'b0;
    vret_hold = 1'b0;
    steady_returns();
    wait_idle(STALL_LIMIT);
    wait_cycles(IDLE_CREDIT_CYCLES + 16);
    if (credit_usable.size() != LINK_CREDITS) begin
      fail($sformatf("%0d link credits outstanding after every batch retired, not %0d", credit_usable.size(), LINK_CREDITS));
    end
    if (first_beats_sent != first_beats_due) begin
      fail($sformatf("bench sent the first beat with the first credit after %0d of %0d resets", first_beats_sent, first_beats_due));
    end
    if (!failed) begin
      $display("checked %0d batches, %0d beats of fewer than four lanes, %0d conflict-free code beats in %0d cycles",
               batches_checked, partial_beats, latency_checked, cycle);
      $display("%0d resets, %0d with beats and credits in flight, %0d return beats dropped in reset, %0d followed by a beat with the first credit",
               resets_applied, flight_resets, dropped_beats, first_beats_sent);
      $display("%0d cycles with a link beat and both credits into the slice's reset", intrusions);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // runs
  task automatic run_workload();
    for (int n = 0; n < 14; n++) begin
      strip_batch(random_word());
    end
    leave_reset();
    wait_idle(STALL_LIMIT);
    $display("FIGURE batch_cycles %.2f", steady_cycles(0, 13));
  endtask

  // with no vret credit the first batch stays held, and the slice must still
  // take the second batch and answer it on sret; with no sret credit the
  // slice may stall, but the first batch still stays held and loses nothing
  task automatic second_batch_check(bit hold_vertices);
    int first;
    int waited;
    bit answered;
    first = generated;
    vret_hold = hold_vertices;
    sret_hold = !hold_vertices;
    conflict_free_batch(hold_vertices ? random_range(5, 12) : BATCH_SIZE, 1'b0);
    conflict_free_batch(random_range(5, 12), 1'b0);
    waited = 0;
    answered = 1'b0;
    while (waited < 100 && !answered) begin
      @(negedge clk);
      waited++;
      answered = hold_vertices && sret_done[first + 1] >= 0;
    end
    if (hold_vertices && !answered) begin
      fail($sformatf("batch %0d was not answered on sret while batch %0d waited for vret credits", first + 1, first));
    end
    if (retired[first]) begin
      fail($sformatf("batch %0d retired while its %s credits were held", first, hold_vertices ? "vret" : "sret"));
    end
    vret_hold = 1'b0;
    sret_hold = 1'b0;
    wait_idle(400);
  endtask

  // lane sharing

  // bank sequences of 96 positions, for 8 and 4 banks, on which the issue
  // rule keeps a single replay in flight in most cycles, so a cycle that
  // leaves a lane empty shows in the batch's time
  localparam string SHARING_BANKS_8 = "010406610164552510333347145442341031623473324344176216363502143326506355472751157002356777752317";
  localparam string SHARING_BANKS_4 = "121213103331320122102211332103223121330133013102302203112011201322332311223322101303012231320322";
  localparam int SHARING_SLACK = 2;
  localparam int SHARING_OFFSET = CODE_LATENCY - 1;

  // crossbar cycle of a batch's last grant, the first beat's being 1, for
  // distinct keys sent into an idle slice: the lowest lane of a bank is
  // granted, losers are issued again two cycles later ahead of new lanes, and
  // every cycle fills its four lanes while indices wait
  function automatic int last_grant(int b);
    int lanes [4];
    int lane_count;
    int replays [4];
    int replay_count;
    int losers [4];
    int loser_count;
    int issued [4];
    int issued_count;
    int next;
    int granted;
    int last;
    int bank;
    bit [7:0] busy;
    next = 0;
    granted = 0;
    last = 0;
    lane_count = 0;
    replay_count = 0;
    for (int step = 0; granted < batch_length[b] && step < 4 * BATCH_SIZE; step++) begin
      busy = '0;
      loser_count = 0;
      for (int j = 0; j < lane_count; j++) begin
        bank = bank_of(batch_index[b][lanes[j]]);
        if (busy[bank]) begin
          losers[loser_count] = lanes[j];
          loser_count++;
        end else begin
          busy[bank] = 1'b1;
          granted++;
          last = step;
        end
      end

      issued_count = 0;
      for (int j = 0; j < replay_count; j++) begin
        issued[issued_count] = replays[j];
        issued_count++;
      end
      while (issued_count < 4 && next < batch_length[b]) begin
        issued[issued_count] = next;
        issued_count++;
        next++;
      end
      replays = losers;
      replay_count = loser_count;
      lanes = issued;
      lane_count = issued_count;
    end
    return last;
  endfunction

  // a code granted in crossbar cycle s leaves on sret four cycles later, and
  // the first beat's crossbar cycle is three cycles after its link transfer
  task automatic sharing_batch(bit fixed);
    int length;
    int banks;
    int bank;
    int b;
    int expected;
    logic [31:0] index;
    bit repeated;
    length = fixed ? BATCH_SIZE : random_range(8, BATCH_SIZE);
    banks = random_range(2, hash_banks);
    for (int p = 0; p < length; p++) begin
      bank = !fixed ? random_below(banks) : int'((hash_banks == 4 ? SHARING_BANKS_4[p] : SHARING_BANKS_8[p]) - 8'd48);
      do begin
        index = index_with_fold(fold_of(bank, random_below(32)));
        repeated = 1'b0;
        for (int q = 0; q < p; q++) begin
          if (stage_index[q] == index) begin
            repeated = 1'b1;
          end
        end
      end while (repeated);
      stage(index);
    end
    commit();
    b = generated - 1;
    wait_idle(400);
    expected = link_cycle[b][0] + SHARING_OFFSET + last_grant(b);
    sharing_checked++;
    if (sret_done[b] - expected > sharing_excess) begin
      sharing_excess = sret_done[b] - expected;
    end
    if (sret_done[b] > expected + SHARING_SLACK) begin
      fail($sformatf("batch %0d: last code left in cycle %0d, %0d cycles after the issue rule's %0d",
                     b, sret_done[b], sret_done[b] - expected, expected));
    end
  endtask

  task automatic run_distinct();
    leave_reset();
    wait_cycles(4);

    // conflict-free codes into an idle slice
    for (int n = 0; n < 6; n++) begin
      conflict_free_batch(random_range(1, 4));
      wait_idle(200);
      wait_cycles(random_range(0, 3));
    end
    conflict_free_batch(BATCH_SIZE);
    conflict_free_batch(random_range(5, 40));
    wait_idle(400);
    if (latency_checked == 0) begin
      fail("no conflict-free code beat was measured");
    end
    $display("FIGURE code_latency_cycles %0d", latency_max);

    // a held batch must not keep the next one out
    for (int n = 0; n < 4; n++) begin
      second_batch_check(n % 2 == 0);
    end

    for (int n = 0; n < 14; n++) begin
      distinct_batch();
    end
    wait_idle(STALL_LIMIT);
    $display("FIGURE distinct_batch_cycles %.2f", steady_cycles(16, 29));

    // lane sharing between replays and new indices
    sharing_batch(1'b1);
    for (int n = 0; n < 7; n++) begin
      sharing_batch(1'b0);
    end
    $display("FIGURE sharing_excess_cycles %0d", sharing_excess);
  endtask

  // the first beat makes one to three new vertices, so the beats after it
  // write their vertex words across a word boundary, and the batch can end on
  // the low half of a word whose high half never comes
  task automatic tail_batch(int offset, int length);
    logic [31:0] key [4];
    int first_bank;
    first_bank = random_below(hash_banks);
    for (int k = 0; k < 4; k++) begin
      key[k] = index_with_fold(fold_of((first_bank + k) % hash_banks, random_below(32)));
    end
    for (int lane = 0; lane < 4; lane++) begin
      stage(key[(lane > 4 - offset) ? lane - 4 + offset : 0]);
    end
    for (int p = 4; p < length; p++) begin
      stage(index_with_fold(fold_of((first_bank + p) % hash_banks, random_below(32))));
    end
    commit();
  endtask

  task automatic run_allnew();
    for (int n = 0; n < 14; n++) begin
      all_new_batch(random_word());
    end
    leave_reset();
    wait_idle(STALL_LIMIT);
    $display("FIGURE allnew_batch_cycles %.2f", steady_cycles(0, 13));

    // every vertex count with each word alignment
    for (int offset = 1; offset <= 3; offset++) begin
      for (int words = 0; words < 23; words++) begin
        tail_batch(offset, 4 + 4 * words + random_below(4));
      end
    end
    wait_idle(STALL_LIMIT);
  endtask

  // an older batch's key is still in replay when the next batch brings the same key
  task automatic replay_pair(logic [31:0] key, bit twin, int lane_of_key, int younger_lane);
    int bank;
    logic [31:0] other;
    bank = bank_of(key);
    other = index_with_fold(fold(key));

    // older batch: key early, then a beat of the key's bank
    stage(index_with_fold(fold_of((bank + 1) % hash_banks, random_below(32))));
    stage(key);
    stage(index_with_fold(fold_of((bank + 2) % hash_banks, random_below(32))));
    stage(index_with_fold(fold_of((bank + 3) % hash_banks, random_below(32))));
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == lane_of_key) begin
        stage(key);
      end else if (twin && lane == 0) begin
        stage(other);
      end else begin
        stage(index_with_fold(fold_of(bank, random_below(32))));
      end
    end
    commit();

    // younger batch brings the same key in its first beat
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == younger_lane) begin
        stage(key);
      end else if (twin && lane == (younger_lane + 1) % 4) begin
        stage(other);
      end else if (chance(50)) begin
        stage(index_with_fold(fold_of(bank, random_below(32))));
      end else begin
        stage(index_with_fold(fold_of((bank + random_range(1, hash_banks - 1)) % hash_banks, random_below(32))));
      end
    end
    stage(key);
    stage(index_with_fold(fold_of((bank + 1) % hash_banks, random_below(32))));
    commit();
  endtask

  // the older batch ends on one bank and the next opens partly on it, so the
  // younger positions can resolve before the first
  task automatic boundary_pair();
    int bank;
    bank = random_below(hash_banks);
    same_bank_batch(random_range(1, 12), bank);
    for (int p = 0; p < random_range(2, 10); p++) begin
      if (p < 4 && chance(50)) begin
        stage(index_with_fold(fold_of(bank, random_below(32))));
      end else begin
        stage(index_with_fold(fold_of((bank + random_range(1, hash_banks - 1)) % hash_banks, random_below(32))));
      end
    end
    commit();
  endtask

  // last index of a batch replays while the next batch opens with it
  task automatic replay_last(logic [31:0] key);
    int bank;
    bank = bank_of(key);
    for (int p = 0; p < 4 * random_range(0, 3); p++) begin
      stage(random_word());
    end
    stage(index_with_fold(fold_of(bank, random_below(32))));
    stage(index_with_fold(fold_of(bank, random_below(32))));
    stage(index_with_fold(fold_of(bank, random_below(32))));
    stage(key);
    commit();
    stage(key);
    stage(index_with_fold(fold_of(bank, random_below(32))));
    stage(index_with_fold(fold(key)));
    for (int p = 0; p < random_range(0, 6); p++) begin
      stage(random_word());
    end
    commit();
  endtask

  // the same, with a random backlog on the key's bank and the key anywhere in
  // it, and the younger batch's copy in a random lane
  task automatic replay_pair_random();
    logic [31:0] key;
    int bank;
    int burst;
    int place;
    key = random_word();
    bank = bank_of(key);
    burst = random_range(2, 11);
    place = random_below(burst + 1);
    for (int p = 0; p < random_range(0, 5); p++) begin
      stage(index_with_fold(fold_of((bank + random_range(1, hash_banks - 1)) % hash_banks, random_below(32))));
    end
    stage(key);
    for (int p = 0; p <= burst; p++) begin
      if (p == place) begin
        stage(key);
      end else begin
        stage(index_with_fold(fold_of(bank, (int'(fold(key)) / hash_banks + 1 + p) % 32)));
      end
    end
    commit();
    place = random_below(4);
    for (int p = 0; p < random_range(place + 1, 8); p++) begin
      if (p == place || chance(30)) begin
        stage(key);
      end else if (chance(50)) begin
        stage(index_with_fold(fold_of(bank, random_below(32))));
      end else begin
        stage(random_word());
      end
    end
    commit();
  endtask

  // a one-index batch and, on the next beat, a batch of the same key, behind
  // a key of its entry when shared is set, so the younger lookup meets the
  // older batch's pending insert
  task automatic bypass_pair(logic [31:0] key, logic [31:0] other, bit shared);
    stage(key);
    commit();
    if (shared) begin
      stage(other);
    end
    stage(key);
    commit();
  endtask

  // a key ends batch k and opens batch k+2, which reuses batch k's half
  task automatic reuse_after_retire(logic [31:0] key);
    for (int p = 0; p < random_range(0, 7); p++) begin
      stage(index_with_fold(fold(key) ^ 8'(random_range(1, 255))));
    end
    stage(key);
    commit();
    stage(random_word());
    commit();
    stage(key);
    stage(index_with_fold(fold(key)));
    stage(key);
    commit();
  endtask

  // repeats at the end of a batch wait behind a replay backlog while the next
  // batch starts in the other half, and must still hit their own entries
  task automatic late_repeat_pair();
    logic [31:0] early [8];
    int entry [8];
    int bank;
    int burst_entry;
    bank = random_below(hash_banks);
    for (int k = 0; k < hash_banks; k++) begin
      entry[k] = random_below(32);
      early[k] = index_with_fold(fold_of(k, entry[k]));
      stage(early[k]);
    end
    for (int k = 0; k < random_range(3, 8); k++) begin
      burst_entry = (entry[bank] + 1 + k) % 32;
      stage(index_with_fold(fold_of(bank, burst_entry)));
    end
    for (int k = 0; k < hash_banks; k++) begin
      stage(early[(k + 1) % hash_banks]);
    end
    commit();
    for (int p = 0; p < random_range(1, 12); p++) begin
      stage(random_word());
    end
    commit();
  endtask

  task automatic run_reuse_conflict();
    logic [31:0] key;
    leave_reset();
    wait_cycles(4);

    // directed, link always valid and returns ready
    key = 32'd27;
    for (int lane = 0; lane < 4; lane++) begin
      for (int younger_lane = 0; younger_lane < 4; younger_lane++) begin
        replay_pair(key, younger_lane % 2 == 1, lane, younger_lane);
      end
    end
    wait_idle(STALL_LIMIT);
    for (int n = 0; n < 40; n++) begin
      replay_pair_random();
    end
    wait_idle(STALL_LIMIT);
    for (int n = 0; n < 40; n++) begin
      boundary_pair();
    end
    wait_idle(STALL_LIMIT);
    for (int n = 0; n < 16; n++) begin
      late_repeat_pair();
    end
    wait_idle(STALL_LIMIT);
    for (int n = 0; n < 6; n++) begin
      replay_last(n < 2 ? 32'd27 : random_word());
    end
    wait_idle(STALL_LIMIT);
    for (int n = 0; n < 4; n++) begin
      reuse_after_retire(n == 0 ? 32'd27 : random_word());
    end
    wait_idle(STALL_LIMIT);
    bypass_pair(32'd0, 32'd0, 1'b0);
    bypass_pair(32'd0, 32'h101, 1'b1);
    for (int n = 0; n < 6; n++) begin
      key = random_word();
      bypass_pair(key, index_with_fold(fold(key)), n % 2 == 1);
    end
    wait_idle(STALL_LIMIT);

    // one bank only, to fill the replay storage
    for (int n = 0; n < 6; n++) begin
      same_bank_batch(n < 2 ? BATCH_SIZE : random_range(1, BATCH_SIZE), random_below(hash_banks));
    end
    wait_idle(STALL_LIMIT);

    // heavy same-bank and same-key traffic across batch boundaries
    for (int round = 0; round < 3; round++) begin
      make_pool(random_range(1, 2), random_range(1, 3), random_range(3, 10));
      for (int n = 0; n < 10; n++) begin
        random_batch(random_length(), 1, 5);
        if (n % 3 == 0) begin
          replay_last(pool[random_below(pool_size)]);
        end
      end
      if (round > 0) begin
        random_returns();
      end
      wait_idle(STALL_LIMIT);
    end
  endtask

  // a batch whose vertices are held, then a batch of restart markers only and
  // a third batch, which the spine sends only once the first has retired
  task automatic release_order();
    vret_hold = 1'b1;
    random_batch(random_range(5, 40), 0, 0);
    random_batch(random_range(1, 8), 4, 0);
    random_batch(random_range(5, 40), chance(50) ? 0 : 3, 0);
    wait_cycles(random_range(40, 120));
    vret_hold = 1'b0;
    wait_idle(STALL_LIMIT);
  endtask

  task automatic run_random();
    leave_reset();
    for (int n = 0; n < 3; n++) begin
      release_order();
    end
    random_link();
    random_returns();
    credit_start_extra = 10;
    make_pool(2, 3, 8);
    for (int round = 0; round < 6; round++) begin
      random_traffic(14, random_range(0, 20));
      // long stalls on one return at a time
      wait_cycles(random_range(20, 200));
      sret_hold = chance(50);
      vret_hold = !sret_hold;
      wait_cycles(random_range(20, 80));
      sret_hold = 1'b0;
      vret_hold = 1'b0;
      wait_idle(STALL_LIMIT);
      random_link();
      random_returns();
    end
  endtask

  // A one-vertex batch, then a batch of one restart marker whose codes are
  // complete before the first batch's vertex beat. A slice that releases the
  // marker's half first swaps the age of the next two batches. The fourth
  // batch then takes the entry of the third batch's last index while that
  // index waits in the replay queue, and its own index of that entry gets
  // two slots.
  task automatic release_before_replay(logic [31:0] key, bit same_key);
    int first;
    int entries [8];
    logic [31:0] twin;
    first = generated;
    entries = '{6, 28, 18, 14, 0, 8, 20, 30};
    twin = key;
    while (!same_key && twin == key) begin
      twin = index_with_fold(fold(key));
    end

    // lanes of every beat of the four batches
    beat_plan = '{1, 1, 1, 1, 2, 3, 3, 4, 2};

    // no vertex beat until the marker's codes have left
    vret_hold = 1'b1;
    stage(index_with_fold(fold_of(hash_banks - 1, 2)));
    commit();
    stage(32'hFFFF_FFFF, 1'b1);
    commit();

    // every index on the key's bank, so the batch replays up to its last index
    stage(index_with_fold(fold_of(bank_of(key), entries[0])));
    stage(32'hFFFF_FFFF, 1'b1);
    for (int k = 1; k < 8; k++) begin
      stage(index_with_fold(fold_of(bank_of(key), entries[k])));
    end
    stage(key);
    commit();

    stage(index_with_fold(fold_of(bank_of(key), 2)));
    for (int k = 0; k < 5; k++) begin
      stage(twin);
    end
    commit();

    while (sret_done[first + 1] < 0) begin
      @(negedge clk);
    end
    vret_hold = 1'b0;
    wait_idle(400);

    // the fourth batch must reach the slice while the third still replays
    if (link_cycle[first + 3][batch_length[first + 3] - 1] >= sret_done[first + 2]) begin
      fail($sformatf("batch %0d was sent after batch %0d had its codes and met no replay", first + 3, first + 2));
    end
  endtask

  task automatic run_release_order();
    leave_reset();
    release_before_replay(index_with_fold(fold_of(0, 4)), 1'b0);
    release_before_replay(index_with_fold(fold_of(0, 4)), 1'b1);
  endtask

  // resets with two batches held, one half sent, and beats and credits in
  // flight on the pins in most rounds
  task automatic run_reset_mid();
    leave_reset();
    make_pool(2, 3, 8);
    credit_start_extra = 10;
    for (int round = 0; round < 8; round++) begin
      random_returns();
      random_link();
      random_traffic(6, 10);
      wait_cycles(random_range(5, 30));
      sret_hold = 1'b1;
      vret_hold = chance(70);
      wait_for_held(2, 300);
      wait_cycles(random_range(0, 10));
      if (round % 4 != 3) begin
        sret_hold = 1'b0;
        vret_hold = 1'b0;
        wait_for_flight(300);
      end else begin
        while (drive_position == 0 && drive_batch < generated && chance(90)) begin
          @(negedge clk);
        end
      end

      enter_reset();
      sret_hold = 1'b0;
      vret_hold = 1'b0;
      wait_cycles(random_range(2, 6));
      random_traffic(1, 0);
      wait_cycles(RESET_CYCLES + random_range(0, 8));
      leave_reset();
      random_traffic(3, 5);
      if (round % 2 == 1) begin
        wait_idle(STALL_LIMIT);
      end
    end
    wait_idle(STALL_LIMIT);
  endtask

  // every hash entry in both batch halves, each key twice in its batch and
  // again two batches later in the other order, so a lost or stale entry
  // shows as a duplicate or a false hit
  task automatic run_entries();
    logic [31:0] sweep_key [256];
    int first;
    int count;
    for (int h = 0; h < 256; h++) begin
      sweep_key[h] = index_with_fold(8'(h));
    end
    leave_reset();
    for (int round = 0; round < 2; round++) begin
      if (round == 1) begin
        stage(random_word());
        commit();
      end
      for (int set = 0; set < 6; set++) begin
        first = 48 * set;
        count = (first + 48 > 256) ? 256 - first : 48;
        for (int pass = 0; pass < 2; pass++) begin
          for (int k = 0; k < count; k++) begin
            stage(sweep_key[first + k]);
          end
        end
        commit();
        stage(random_word());
        commit();
        for (int pass = 0; pass < 2; pass++) begin
          for (int k = count - 1; k >= 0; k--) begin
            stage(sweep_key[first + k]);
          end
        end
        commit();
      end
      wait_idle(STALL_LIMIT);
    end

    // every bank opens a batch in both halves, with its key repeated at once
    // and again later
    for (int n = 0; n < 4 * hash_banks; n++) begin
      logic [31:0] opener;
      opener = index_with_fold(fold_of(n % hash_banks, random_below(32)));
      stage(opener);
      if (n / hash_banks % 2 == 0) begin
        stage(opener);
      end
      for (int p = 0; p < random_range(1, 9); p++) begin
        stage(index_with_fold(fold(opener) ^ 8'(random_range(1, 255))));
      end
      stage(opener);
      commit();
      if (n % hash_banks == hash_banks - 1) begin
        stage(random_word());
        commit();
      end
    end
    wait_idle(STALL_LIMIT);
  endtask

  // minimum-length resets from random traffic
  task automatic run_reset_min();
    leave_reset();
    make_pool(2, 4, 10);
    credit_start_extra = 10;
    for (int round = 0; round < 10; round++) begin
      random_returns();
      random_link();
      random_traffic(8, 10);
      wait_cycles(random_range(1, 250));

      enter_reset();
      random_traffic(2, 5);
      wait_cycles(RESET_CYCLES);
      leave_reset();
      if (round % 3 == 2) begin
        wait_idle(STALL_LIMIT);
      end
    end
    wait_idle(STALL_LIMIT);
  endtask

  // resets of an idle slice, then resets that cut the slice's own reset and
  // its first link credits short, one cycle later each time
  task automatic run_reset_idle();
    int length [4];
    length = '{16, 17, 23, 40};
    leave_reset();
    wait_cycles(40);
    for (int n = 0; n < 4; n++) begin
      enter_reset();
      wait_cycles(length[n]);
      leave_reset();
      wait_cycles(40);
      enter_reset();
      conflict_free_batch(random_range(1, 12), 1'b0);
      wait_cycles(length[n]);
      leave_reset();
      wait_idle(400);
      wait_cycles(40);
    end
    for (int high = 1; high <= 14; high++) begin
      enter_reset();
      wait_cycles(RESET_CYCLES);
      leave_reset();
      wait_cycles(high);
      enter_reset();
      random_batch(random_range(1, BATCH_SIZE), 3, 0);
      wait_cycles(RESET_CYCLES);
      leave_reset();
      wait_idle(400);
      wait_cycles(40);
    end

    // A beat and credits reach the slice while its logic is in reset. The
    // returns then stay without credits for a while, so a credit that was
    // counted shows as a beat without one.
    for (int n = 0; n < 4; n++) begin
      intrude = 1'b1;
      enter_reset();
      conflict_free_batch(random_range(1, 24), 1'b0);
      sret_hold = 1'b1;
      vret_hold = 1'b1;
      wait_cycles(RESET_CYCLES + n);
      leave_reset();
      wait_cycles(40);
      intrude = 1'b0;
      sret_hold = 1'b0;
      vret_hold = 1'b0;
      wait_idle(400);
      wait_cycles(40);
    end
  endtask

  // batches as the link readers send them: every batch of a draw starts at
  // the draw's offset in an aligned group of four indices, so its first beat
  // holds the rest of that group and its last beat the start of another
  task automatic run_groups();
    int batches;
    group_offset = 2;
    for (int n = 0; n < 14; n++) begin
      strip_batch(random_word());
    end
    leave_reset();
    wait_idle(STALL_LIMIT);
    $display("FIGURE groups_batch_cycles %.2f", steady_cycles(0, 13));

    // conflict-free code beats whose positions arrive in two link beats
    for (int n = 0; n < 12; n++) begin
      group_offset = 1 + n % 3;
      conflict_free_batch(random_range(1, 12));
      wait_idle(200);
      wait_cycles(random_range(0, 3));
    end
    group_offset = 3;
    conflict_free_batch(BATCH_SIZE);
    group_offset = 1;
    conflict_free_batch(random_range(5, 40));
    wait_idle(400);
    if (latency_checked == 0) begin
      fail("no conflict-free code beat was measured");
    end
    $display("FIGURE code_latency_cycles %0d", latency_max);

    // draws of every offset, the draw's last batch of any length
    make_pool(2, 3, 8);
    credit_start_extra = 10;
    for (int draw = 0; draw < 40; draw++) begin
      if (draw % 8 == 0) begin
        random_returns();
        gap_percent = random_range(0, 20);
        link_delay_max = 4;
      end
      group_offset = random_below(4);
      batches = random_range(1, 3);
      for (int n = 0; n < batches; n++) begin
        random_batch(n < batches - 1 ? BATCH_SIZE : random_length(), random_below(4), random_range(0, 15));
      end
    end
    wait_idle(STALL_LIMIT);
    group_offset = -1;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("hash_banks=%d", hash_banks));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    if (hash_banks != 4 && hash_banks != 8) begin
      fail($sformatf("hash_banks is %0d, not 4 or 8", hash_banks));
    end
    clear_state();

    fork
      forever begin
        #(period_ns / 2.0);
        clk = ~clk;
      end
    join_none

    // every run opens with a reset
    rst_n_next = 1'b0;
    wait_cycles(test_name == "reset_min" ? RESET_CYCLES : RESET_CYCLES + 4);

    case (test_name)
      "workload": run_workload();
      "distinct": run_distinct();
      "allnew": run_allnew();
      "reuse_conflict": run_reuse_conflict();
      "random": run_random();
      "reset_mid": run_reset_mid();
      "reset_min": run_reset_min();
      "entries": run_entries();
      "groups": run_groups();
      "reset_idle": run_reset_idle();
      "release_order": run_release_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
