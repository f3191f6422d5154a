module vru_slice #(
  parameter int HASH_BANKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         link_valid,
  output logic         link_ready,
  input  logic [139:0] link_data,
  output logic         sret_valid,
  input  logic         sret_ready,
  output logic [31:0]  sret_data,
  output logic         vret_valid,
  input  logic         vret_ready,
  output logic [159:0] vret_data,
  input  logic         scan_enable,
  input  logic         scan_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int BANK_BITS = $clog2(HASH_BANKS);
  // eight link credits of four lanes
  localparam int LANES = 32;
  localparam int COUNT_BITS = $clog2(LANES + 1);

  // the chains are stitched in the layout, and the reset is synchronous and
  // scanned, so test mode needs no bypass
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = {scan_mode, scan_in};
  assign scan_out = 4'b0;

  // reset register at the pin
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // pin registers and credits, on the free clock since a credit can arrive
  // at an idle slice
  logic                  beat_captured;
  logic                  beat;
  logic [139:0]          beat_data;
  logic                  sret_open;
  logic                  vret_open;
  logic [COUNT_BITS-1:0] buffer_count_next;

  vru_slice_ports #(
    .LANES (LANES)
  ) u_ports (
    .clk               (clk),
    .rst_n             (reset_n),
    .link_valid        (link_valid),
    .link_data         (link_data),
    .sret_ready        (sret_ready),
    .vret_ready        (vret_ready),
    .buffer_count_next (buffer_count_next),
    .sret_valid        (sret_valid),
    .vret_valid        (vret_valid),
    .link_ready        (link_ready),
    .beat_captured     (beat_captured),
    .beat              (beat),
    .beat_data         (beat_data),
    .sret_open         (sret_open),
    .vret_open         (vret_open)
  );

  // pipeline clock, stopped while no batch is held and no beat is captured
  logic       gated_clk;
  logic       clock_enable;
  logic [1:0] held;

  assign clock_enable = beat_captured || |held || !reset_n;

  vru_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  // batch control
  logic [3:0] beat_lane_valid;
  logic [3:0] beat_lane_last;
  logic       start;
  logic       start_half;
  logic       oldest_half;
  logic [1:0] codes_sent;
  logic [1:0] verts_sent;

  for (genvar k = 0; k < 4; k++) begin : g_beat_lane
    assign beat_lane_valid[k] = beat_data[35*k+33];
    assign beat_lane_last[k] = beat_data[35*k+34];
  end

  vru_slice_control u_control (
    .clk         (gated_clk),
    .rst_n       (reset_n),
    .lane_valid  (beat_lane_valid),
    .lane_last   (beat_lane_last),
    .codes_sent  (codes_sent),
    .verts_sent  (verts_sent),
    .beat        (beat),
    .start       (start),
    .start_half  (start_half),
    .held        (held),
    .oldest_half (oldest_half)
  );

  // lane buffer and issue, replays take their key and position from the
  // compare stage registers
  logic [3:0][31:0]          compare_key;
  logic [3:0][6:0]           compare_position;
  logic [3:0]                queue_valid;
  logic                      queue_half;
  logic [3:0][BANK_BITS-1:0] queue_bank;
  logic [3:0][4:0]           queue_entry;
  logic [3:0]                lane_valid;
  logic [3:0]                lane_restart;
  logic [3:0][31:0]          lane_key;
  logic [3:0][BANK_BITS-1:0] lane_bank;
  logic [3:0][HASH_BANKS-1:0] lane_select;
  logic [3:0][4:0]           lane_entry;
  logic [3:0][6:0]           lane_position;
  logic                      lane_half;
  logic                      length_valid;
  logic                      length_half;
  logic [6:0]                length;

  vru_slice_issue #(
    .HASH_BANKS (HASH_BANKS),
    .BANK_BITS  (BANK_BITS),
    .LANES      (LANES)
  ) u_issue (
    .clk               (gated_clk),
    .rst_n             (reset_n),
    .beat              (beat),
    .beat_data         (beat_data),
    .queue_valid       (queue_valid),
    .queue_half        (queue_half),
    .queue_key         (compare_key),
    .queue_position    (compare_position),
    .queue_bank        (queue_bank),
    .queue_entry       (queue_entry),
    .lane_valid        (lane_valid),
    .lane_restart      (lane_restart),
    .lane_key          (lane_key),
    .lane_bank         (lane_bank),
    .lane_select       (lane_select),
    .lane_entry        (lane_entry),
    .lane_position     (lane_position),
    .lane_half         (lane_half),
    .length_valid      (length_valid),
    .length_half       (length_half),
    .length            (length),
    .buffer_count_next (buffer_count_next)
  );

  // crossbar and replay queue
  logic [HASH_BANKS-1:0]       bank_read;
  logic [HASH_BANKS-1:0]       bank_lookup;
  logic [HASH_BANKS-1:0][4:0]  bank_entry;
  logic [HASH_BANKS-1:0][31:0] bank_key;
  logic [3:0]                  compare_valid;
  logic [3:0]                  compare_restart;
  logic [3:0]                  compare_follower;
  logic [3:0][1:0]             compare_leader;
  logic [3:0][HASH_BANKS-1:0]  compare_select;
  logic                        compare_half;

  vru_slice_crossbar #(
    .HASH_BANKS (HASH_BANKS),
    .BANK_BITS  (BANK_BITS)
  ) u_crossbar (
    .clk              (gated_clk),
    .rst_n            (reset_n),
    .lane_valid       (lane_valid),
    .lane_restart     (lane_restart),
    .lane_key         (lane_key),
    .lane_bank        (lane_bank),
    .lane_select      (lane_select),
    .lane_entry       (lane_entry),
    .lane_position    (lane_position),
    .lane_half        (lane_half),
    .oldest_half      (oldest_half),
    .queue_valid      (queue_valid),
    .queue_half       (queue_half),
    .queue_bank       (queue_bank),
    .queue_entry      (queue_entry),
    .bank_read        (bank_read),
    .bank_lookup      (bank_lookup),
    .bank_entry       (bank_entry),
    .bank_key         (bank_key),
    .compare_valid    (compare_valid),
    .compare_restart  (compare_restart),
    .compare_follower (compare_follower),
    .compare_leader   (compare_leader),
    .compare_select   (compare_select),
    .compare_position (compare_position),
    .compare_key      (compare_key),
    .compare_half     (compare_half)
  );

  // hash banks
  logic [HASH_BANKS-1:0]      bank_hit;
  logic [HASH_BANKS-1:0][6:0] bank_hit_slot;
  logic [HASH_BANKS-1:0][6:0] bank_insert_slot;

  for (genvar b = 0; b < HASH_BANKS; b++) begin : g_bank
    vru_slice_bank #(
      .BANK_BITS (BANK_BITS)
    ) u_bank (
      .clk          (gated_clk),
      .rst_n        (reset_n),
      .read         (bank_read[b]),
      .lookup       (bank_lookup[b]),
      .lookup_entry (bank_entry[b]),
      .lookup_key   (bank_key[b]),
      .lookup_half  (lane_half),
      .clear        (start),
      .clear_half   (start_half),
      .insert_slot  (bank_insert_slot[b]),
      .hit          (bank_hit[b]),
      .hit_slot     (bank_hit_slot[b])
    );
  end

  // compare and slot assignment
  logic [3:0]       write_valid;
  logic [3:0][6:0]  write_position;
  logic [3:0][6:0]  write_code;
  logic [3:0]       write_new;
  logic [3:0][6:0]  write_base;
  logic [3:0][31:0] write_key;
  logic             write_half;
  logic [1:0][6:0]  vertex_count;

  vru_slice_compare #(
    .HASH_BANKS (HASH_BANKS)
  ) u_compare (
    .clk              (gated_clk),
    .rst_n            (reset_n),
    .compare_valid    (compare_valid),
    .compare_restart  (compare_restart),
    .compare_follower (compare_follower),
    .compare_leader   (compare_leader),
    .compare_select   (compare_select),
    .compare_position (compare_position),
    .compare_key      (compare_key),
    .compare_half     (compare_half),
    .bank_hit         (bank_hit),
    .bank_hit_slot    (bank_hit_slot),
    .clear            (start),
    .clear_half       (start_half),
    .bank_insert_slot (bank_insert_slot),
    .write_valid      (write_valid),
    .write_position   (write_position),
    .write_code       (write_code),
    .write_new        (write_new),
    .write_base       (write_base),
    .write_key        (write_key),
    .write_half       (write_half),
    .vertex_count     (vertex_count)
  );

  // slot staging and slot return
  logic [1:0] codes_complete;

  vru_slice_staging u_staging (
    .clk            (gated_clk),
    .rst_n          (reset_n),
    .write_valid    (write_valid),
    .write_position (write_position),
    .write_code     (write_code),
    .write_half     (write_half),
    .length_valid   (length_valid),
    .length_half    (length_half),
    .length         (length),
    .clear          (start),
    .clear_half     (start_half),
    .held           (held),
    .sret_open      (sret_open),
    .sret_valid     (sret_valid),
    .sret_data      (sret_data),
    .codes_complete (codes_complete),
    .codes_sent     (codes_sent)
  );

  // vertex list and vertex return
  vru_slice_vertex u_vertex (
    .clk            (gated_clk),
    .rst_n          (reset_n),
    .write_new      (write_new),
    .write_base     (write_base),
    .write_key      (write_key),
    .write_half     (write_half),
    .codes_complete (codes_complete),
    .vertex_count   (vertex_count),
    .held           (held),
    .clear          (start),
    .clear_half     (start_half),
    .vret_open      (vret_open),
    .vret_valid     (vret_valid),
    .vret_data      (vret_data),
    .verts_sent     (verts_sent)
  );

endmodule
