module vru_slice_issue #(
  parameter int HASH_BANKS = 8,
  parameter int BANK_BITS = 3,
  parameter int LANES = 32,
  localparam int POINTER_BITS = $clog2(LANES),
  localparam int COUNT_BITS = $clog2(LANES + 1)
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      beat,
  input  logic [139:0]              beat_data,
  input  logic [3:0]                queue_valid,
  input  logic                      queue_half,
  input  logic [3:0][31:0]          queue_key,
  input  logic [3:0][6:0]           queue_position,
  input  logic [3:0][BANK_BITS-1:0] queue_bank,
  input  logic [3:0][4:0]           queue_entry,
  output logic [3:0]                lane_valid,
  output logic [3:0]                lane_restart,
  output logic [3:0][31:0]          lane_key,
  output logic [3:0][BANK_BITS-1:0] lane_bank,
  output logic [3:0][HASH_BANKS-1:0] lane_select,
  output logic [3:0][4:0]           lane_entry,
  output logic [3:0][6:0]           lane_position,
  output logic                      lane_half,
  output logic                      length_valid,
  output logic                      length_half,
  output logic [6:0]                length,
  output logic [COUNT_BITS-1:0]     buffer_count_next
);

  // lane buffer, a ring of LANES entries in four columns, entry e in column
  // e mod 4, so that the lanes of a beat and the four lanes read for issue
  // each meet every column once
  // LANES must be a power of two, since the pointers wrap by overflowing
  localparam int ROWS = LANES / 4;
  localparam int ROW_BITS = POINTER_BITS - 2;

  logic [3:0][ROWS-1:0][33:0] buffer;
  logic [POINTER_BITS-1:0]    head;
  logic [COUNT_BITS-1:0]      count;
  logic [POINTER_BITS-1:0]    tail;

  logic [3:0]       link_lane_valid;
  logic [3:0][33:0] link_lane_word;
  logic [2:0]       link_lane_count;
  logic [3:0][33:0] column_word;

  for (genvar k = 0; k < 4; k++) begin : g_link_lane
    assign link_lane_valid[k] = beat && beat_data[35*k+33];
    assign link_lane_word[k] = {beat_data[35*k+34], beat_data[35*k +: 33]};
  end

  assign link_lane_count = {2'b0, link_lane_valid[0]} + {2'b0, link_lane_valid[1]} + {2'b0, link_lane_valid[2]} + {2'b0, link_lane_valid[3]};

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic [1:0]          lane;
    logic [ROW_BITS-1:0] write_row;
    logic [ROW_BITS-1:0] read_row;

    // the first entry of this column at or after a pointer lies in the row
    // of the pointer plus 3 - c
    assign lane = 2'(c) - tail[1:0];
    assign write_row = ROW_BITS'((tail + POINTER_BITS'(3 - c)) >> 2);
    assign read_row = ROW_BITS'((head + POINTER_BITS'(3 - c)) >> 2);
    assign column_word[c] = buffer[c][read_row];

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      always_ff @(posedge clk) begin
        if (link_lane_valid[lane] && write_row == ROW_BITS'(r)) begin
          buffer[c][r] <= link_lane_word[lane];
        end
      end
    end
  end

  // issue state
  logic       issue_half;
  logic [6:0] issue_position;

  // replays first, then new lanes of the same batch
  logic [2:0] queue_count;
  logic       new_allowed;
  logic [3:0] take;
  logic [3:0] stop;
  logic [3:0] candidate_last;
  logic [2:0] taken;
  logic       last_taken;
  logic [6:0] last_position;

  assign queue_count = {2'b0, queue_valid[0]} + {2'b0, queue_valid[1]} + {2'b0, queue_valid[2]} + {2'b0, queue_valid[3]};
  assign new_allowed = !(|queue_valid) || queue_half == issue_half;

  // replays in the order in which they lost
  logic [3:0][2:0]           queue_rank;
  logic [3:0][31:0]          replay_key;
  logic [3:0][6:0]           replay_position;
  logic [3:0][BANK_BITS-1:0] replay_bank;
  logic [3:0][4:0]           replay_entry;

  assign queue_rank[0] = 3'd0;

  for (genvar q = 1; q < 4; q++) begin : g_rank
    assign queue_rank[q] = queue_rank[q-1] + {2'b0, queue_valid[q-1]};
  end

  for (genvar j = 0; j < 4; j++) begin : g_replay
    logic [3:0]                select;
    logic [3:0][31:0]          key_term;
    logic [3:0][6:0]           position_term;
    logic [3:0][BANK_BITS-1:0] bank_term;
    logic [3:0][4:0]           entry_term;

    for (genvar q = 0; q < 4; q++) begin : g_entry
      if (q < j) begin : g_below
        assign select[q] = 1'b0;
      end else begin : g_from
        assign select[q] = queue_valid[q] && queue_rank[q] == 3'(j);
      end

      assign key_term[q] = select[q] ? queue_key[q] : 32'b0;
      assign position_term[q] = select[q] ? queue_position[q] : 7'b0;
      assign bank_term[q] = select[q] ? queue_bank[q] : '0;
      assign entry_term[q] = select[q] ? queue_entry[q] : 5'b0;
    end

    assign replay_key[j] = key_term[0] | key_term[1] | key_term[2] | key_term[3];
    assign replay_position[j] = position_term[0] | position_term[1] | position_term[2] | position_term[3];
    assign replay_bank[j] = bank_term[0] | bank_term[1] | bank_term[2] | bank_term[3];
    assign replay_entry[j] = entry_term[0] | entry_term[1] | entry_term[2] | entry_term[3];
  end

  // the next four buffered lanes and their hash, selected by the head alone
  logic [3:0][31:0]          candidate_key;
  logic [3:0]                candidate_restart;
  logic [3:0][BANK_BITS-1:0] candidate_bank;
  logic [3:0][4:0]           candidate_entry;

  for (genvar i = 0; i < 4; i++) begin : g_candidate
    logic [33:0]          word;
    logic [BANK_BITS+4:0] fold;

    assign word = column_word[head[1:0] + 2'(i)];
    assign candidate_key[i] = word[31:0];
    assign candidate_restart[i] = word[32];
    assign candidate_last[i] = word[33];
    assign fold = candidate_key[i][BANK_BITS+4:0] ^ candidate_key[i][8 +: BANK_BITS+5] ^ candidate_key[i][16 +: BANK_BITS+5] ^ candidate_key[i][24 +: BANK_BITS+5];
    assign candidate_bank[i] = fold[BANK_BITS-1:0];
    assign candidate_entry[i] = fold[BANK_BITS+4:BANK_BITS];

    if (i == 0) begin : g_first
      assign stop[i] = 1'b0;
    end else begin : g_next
      assign stop[i] = stop[i-1] || candidate_last[i-1];
    end

    assign take[i] = new_allowed && count > COUNT_BITS'(i) && queue_count + 3'(i) < 3'd4 && !stop[i];
  end

  assign taken = {2'b0, take[0]} + {2'b0, take[1]} + {2'b0, take[2]} + {2'b0, take[3]};
  assign last_taken = |(take & candidate_last);

  always_comb begin
    last_position = issue_position;
    for (int i = 0; i < 4; i++) begin
      if (take[i] && candidate_last[i]) begin
        last_position = issue_position + 7'(i);
      end
    end
  end

  assign length_valid = last_taken;
  assign length_half = issue_half;
  assign length = last_position + 7'd1;

  assign buffer_count_next = count - COUNT_BITS'(taken) + COUNT_BITS'(link_lane_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      issue_half <= 1'b0;
      issue_position <= '0;
    end else begin
      head <= head + POINTER_BITS'(taken);
      tail <= tail + POINTER_BITS'(link_lane_count);
      count <= buffer_count_next;
      if (last_taken) begin
        issue_half <= !issue_half;
        issue_position <= '0;
      end else begin
        issue_position <= issue_position + 7'(taken);
      end
    end
  end

  // lane selection
  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [1:0]           new_index;
    logic                 from_queue;
    logic                 next_valid;
    logic                 next_restart;
    logic [31:0]          next_key;
    logic [BANK_BITS-1:0] next_bank;
    logic [4:0]           next_entry;
    logic [6:0]           next_position;

    assign from_queue = queue_count > 3'(j);
    assign new_index = 2'(3'(j) - queue_count);

    assign next_valid = from_queue || take[new_index];
    assign next_restart = !from_queue && candidate_restart[new_index];
    assign next_key = from_queue ? replay_key[j] : candidate_key[new_index];
    assign next_bank = from_queue ? replay_bank[j] : candidate_bank[new_index];
    assign next_entry = from_queue ? replay_entry[j] : candidate_entry[new_index];
    assign next_position = from_queue ? replay_position[j] : issue_position + 7'(new_index);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_valid[j] <= 1'b0;
      end else begin
        lane_valid[j] <= next_valid;
      end
    end

    always_ff @(posedge clk) begin
      lane_restart[j] <= next_restart;
      lane_key[j] <= next_key;
      lane_bank[j] <= next_bank;
      lane_select[j] <= HASH_BANKS'(1) << next_bank;
      lane_entry[j] <= next_entry;
      lane_position[j] <= next_position;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_half <= 1'b0;
    end else begin
      lane_half <= |queue_valid ? queue_half : issue_half;
    end
  end

endmodule
