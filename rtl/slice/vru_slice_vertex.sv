module vru_slice_vertex (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       write_new,
  input  logic [3:0][6:0]  write_base,
  input  logic [3:0][31:0] write_key,
  input  logic             write_half,
  input  logic [1:0]       codes_complete,
  input  logic [1:0][6:0]  vertex_count,
  input  logic [1:0]       held,
  input  logic             clear,
  input  logic             clear_half,
  input  logic             vret_open,
  output logic             vret_valid,
  output logic [159:0]     vret_data,
  output logic [1:0]       verts_sent
);

  logic [1:0][63:0]      read_data;
  logic [1:0][1:0]       open_valid;
  logic [1:0][1:0][4:0]  open_word;
  logic [1:0][1:0][31:0] open_key;
  logic                  read;
  logic [6:0]            read_address;

  // new vertices of one cycle in slot order, they hold consecutive slots
  // from write_base[0] on
  logic [3:0][2:0]  rank;
  logic [2:0]       new_count;
  logic [3:0][31:0] ranked_key;

  assign rank[0] = 3'd0;

  for (genvar j = 1; j < 4; j++) begin : g_rank
    assign rank[j] = rank[j-1] + {2'b0, write_new[j-1]};
  end

  assign new_count = rank[3] + {2'b0, write_new[3]};

  for (genvar r = 0; r < 4; r++) begin : g_ranked
    logic [3:0][31:0] key_term;

    for (genvar j = 0; j < 4; j++) begin : g_lane
      assign key_term[j] = write_new[j] && rank[j] == 3'(r) ? write_key[j] : 32'b0;
    end

    assign ranked_key[r] = key_term[0] | key_term[1] | key_term[2] | key_term[3];
  end

  // list memories, one for each slot parity
  for (genvar p = 0; p < 2; p++) begin : g_list
    logic [1:0]       in_valid;
    logic [1:0][31:0] in_key;

    // the first and second new slot of this parity, the first one fixes the
    // written word
    logic             second_rank;
    logic [6:1]       first_slot;
    logic [4:0]       second_word;
    logic             first_valid;
    logic             second_valid;
    logic             first_low;
    logic [31:0]      first_key;
    logic [31:0]      second_key;

    assign second_rank = write_base[0][0] != 1'(p);
    assign first_slot = second_rank ? write_base[1][6:1] : write_base[0][6:1];
    assign second_word = second_rank ? write_base[3][6:2] : write_base[2][6:2];
    assign first_valid = new_count > {2'b0, second_rank};
    assign second_valid = new_count > {2'b0, second_rank} + 3'd2;
    assign first_low = !first_slot[1];
    assign first_key = second_rank ? ranked_key[1] : ranked_key[0];
    assign second_key = second_rank ? ranked_key[3] : ranked_key[2];

    assign in_valid[0] = first_low ? first_valid : second_valid;
    assign in_valid[1] = first_low ? second_valid : first_valid;
    assign in_key[0] = first_low ? first_key : second_key;
    assign in_key[1] = first_low ? second_key : first_key;

    // write combining, a low lane waits here for the high lane of its word
    logic        use_open;
    logic        low_from_input;
    logic        leftover;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign use_open = open_valid[p][write_half];
    assign low_from_input = in_valid[0] && first_low;
    assign leftover = in_valid[0] && !first_low;

    assign write_address = {1'b0, write_half, first_slot[6:2]};
    assign write_data[31:0] = use_open ? open_key[p][write_half] : in_key[0];
    assign write_data[63:32] = in_key[1];
    assign write_mask[31:0] = {32{use_open || low_from_input}};
    assign write_mask[63:32] = {32{in_valid[1]}};

    // a low lane still waiting when its batch ends is never written, the
    // vertex return takes it from here instead
    for (genvar h = 0; h < 2; h++) begin : g_open
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          open_valid[p][h] <= 1'b0;
        end else if (clear && clear_half == 1'(h)) begin
          open_valid[p][h] <= 1'b0;
        end else if (first_valid && write_half == 1'(h)) begin
          open_valid[p][h] <= leftover;
        end
      end

      always_ff @(posedge clk) begin
        if (first_valid && write_half == 1'(h) && leftover) begin
          open_word[p][h] <= second_word;
          open_key[p][h] <= in_key[0];
        end
      end
    end

    vru_sram #(
      .DEPTH (128),
      .WIDTH (64)
    ) u_sram (
      .clk           (clk),
      .read_enable   (read),
      .read_address  (read_address),
      .read_data     (read_data[p]),
      .write_enable  (first_valid),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // vertex return
  logic       vret_half;
  logic [4:0] vret_beat;
  logic [6:0] count;
  logic       present;
  logic       empty;
  logic       read_last;
  logic       stage_valid;
  logic [4:0] stage_beat;
  logic [6:0] stage_count;
  logic       stage_half;
  logic       stage_last;
  logic [1:0] stage_open;
  logic       output_load;
  logic       vret_last;
  logic       vret_data_half;
  logic [159:0] beat_data;
  logic [1:0] verts_read;

  assign count = vertex_count[vret_half];
  assign present = held[vret_half] && !verts_read[vret_half] && codes_complete[vret_half];
  assign empty = present && count == 7'd0;
  assign output_load = stage_valid && vret_open;
  assign read = present && count != 7'd0 && (!stage_valid || output_load);
  assign read_last = {vret_beat, 2'b11} >= count - 7'd1;
  assign read_address = {1'b0, vret_half, vret_beat};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vret_half <= 1'b0;
      vret_beat <= '0;
    end else if (empty || (read && read_last)) begin
      vret_half <= !vret_half;
      vret_beat <= '0;
    end else if (read) begin
      vret_beat <= vret_beat + 5'd1;
    end
  end

  // memory output stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (read) begin
      stage_valid <= 1'b1;
    end else if (output_load) begin
      stage_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      stage_beat <= vret_beat;
      stage_count <= count;
      stage_half <= vret_half;
      stage_open[0] <= open_valid[0][vret_half] && open_word[0][vret_half] == vret_beat;
      stage_open[1] <= open_valid[1][vret_half] && open_word[1][vret_half] == vret_beat;
    end
  end

  assign stage_last = {stage_beat, 2'b11} >= stage_count - 7'd1;

  for (genvar k = 0; k < 4; k++) begin : g_vret_lane
    logic [6:0]  slot;
    logic [31:0] index;

    assign slot = {stage_beat, 2'(k)};
    if (k < 2) begin : g_low
      assign index = stage_open[k] ? open_key[k][stage_half] : read_data[k][31:0];
    end else begin : g_high
      assign index = read_data[k-2][63:32];
    end
    assign beat_data[40*k +: 40] = slot < stage_count ? {slot == stage_count - 7'd1, slot, index} : 40'b0;
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vret_valid <= 1'b0;
      vret_data <= '0;
      vret_last <= 1'b0;
      vret_data_half <= 1'b0;
    end else begin
      vret_valid <= output_load;
      if (output_load) begin
        vret_data <= beat_data;
        vret_last <= stage_last;
        vret_data_half <= stage_half;
      end
    end
  end

  // two beats can be in flight, so a half is marked read before it is marked sent
  for (genvar h = 0; h < 2; h++) begin : g_sent
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        verts_read[h] <= 1'b0;
      end else if (clear && clear_half == 1'(h)) begin
        verts_read[h] <= 1'b0;
      end else if ((empty || (read && read_last)) && vret_half == 1'(h)) begin
        verts_read[h] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        verts_sent[h] <= 1'b0;
      end else if (clear && clear_half == 1'(h)) begin
        verts_sent[h] <= 1'b0;
      end else if (empty && vret_half == 1'(h)) begin
        verts_sent[h] <= 1'b1;
      end else if (vret_valid && vret_last && vret_data_half == 1'(h)) begin
        verts_sent[h] <= 1'b1;
      end
    end
  end

endmodule
