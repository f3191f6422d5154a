module vru_spine_vertex (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,

  input  logic [3:0]       vret_valid,
  output logic [3:0]       vret_ready,
  input  logic [4*160-1:0] vret_data,

  input  logic [4*5-1:0]   complete_round,
  input  logic [16*7-1:0]  vertex_counts,

  output logic             vtx_valid,
  input  logic             vtx_ready,
  output logic [319:0]     vtx_data,

  output logic [6:0]       vertex_sent,
  output logic [3:0]       vertices_sent,
  output logic [3:0]       batch_returned
);

  // pool size
  localparam int ENTRIES = 6;

  logic [3:0]   grants;
  logic [3:0]   expected;
  logic [3:0]   arrived;
  logic [130:0] arrived_beat [4];

  for (genvar s = 0; s < 4; s++) begin : g_entry
    vru_spine_vertex_entry u_entry (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_enable    (scan_enable),
      .vret_valid     (vret_valid[s]),
      .vret_ready     (vret_ready[s]),
      .vret_data      (vret_data[160*s +: 160]),
      .grant          (grants[s]),
      .expected       (expected[s]),
      .arrived        (arrived[s]),
      .arrived_beat   (arrived_beat[s]),
      .complete_round (complete_round[5*s +: 5]),
      .vertex_counts  (vertex_counts[28*s +: 28]),
      .batch_returned (batch_returned[s])
    );
  end

  // a batch is known once its vertex count is written
  function automatic logic batch_known(logic [6:0] batch, logic [4*5-1:0] rounds);
    return rounds[5*batch[1:0] +: 5] != batch[6:2];
  endfunction

  function automatic logic [6:0] batch_vertices(logic [3:0] tag, logic [16*7-1:0] counts);
    return counts[7*{tag[1:0], tag[3:2]} +: 7];
  endfunction

  // pool state
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] written;
  logic [1:0]         owner [ENTRIES];
  logic [2:0]         allocate;
  logic [2:0]         launch;
  logic [3:0]         used;
  logic               grant;
  logic [1:0]         taken;

  // credits in batch order, one a cycle, each for the next pool entry. The
  // flags of the batch are registered, and only a late known flag can result.
  logic [6:0] grant_batch;
  logic [4:0] given;
  logic       grant_known;
  logic [4:0] grant_need;
  logic       grant_advance;
  logic [6:0] grant_following;
  logic [6:0] grant_flag_batch;
  logic [6:0] grant_vertices;

  assign grant_following = grant_batch + 7'd1;
  assign grant = grant_known && given != grant_need && used != 4'(ENTRIES);
  assign grant_advance = grant_known && (grant_need == '0 || (grant && given + 5'd1 == grant_need));
  assign grant_flag_batch = grant_advance ? grant_following : grant_batch;
  assign grant_vertices = batch_vertices(grant_flag_batch[3:0], vertex_counts);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_batch <= '0;
      given <= '0;
      grant_known <= 1'b0;
      grant_need <= '0;
    end else begin
      grant_known <= batch_known(grant_flag_batch, complete_round);
      grant_need <= 5'((grant_vertices + 7'd3) >> 2);
      if (grant_advance) begin
        grant_batch <= grant_following;
        given <= '0;
      end else if (grant) begin
        given <= given + 5'd1;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_grant
    assign grants[s] = grant && grant_batch[1:0] == 2'(s);
  end

  // each slice's next beat goes to its oldest assigned entry still empty,
  // searched from the launch entry
  logic [ENTRIES-1:0] head [4];
  logic [ENTRIES-1:0] from_launch;

  assign from_launch = ~((ENTRIES'(1) << launch) - ENTRIES'(1));

  for (genvar s = 0; s < 4; s++) begin : g_head
    logic [ENTRIES-1:0] candidates;
    logic [ENTRIES-1:0] older;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_candidate
      assign candidates[e] = waiting[e] && owner[e] == 2'(s);
      assign older[e] = candidates[e] && from_launch[e];
    end

    // lowest set bit
    assign head[s] = older != '0 ? older & (~older + ENTRIES'(1)) : candidates & (~candidates + ENTRIES'(1));

    assign expected[s] = (candidates & ~head[s]) != '0 || (candidates != '0 && !arrived[s]);
  end

  // pool entries, written the cycle after their beat arrives
  logic [130:0]       pool [ENTRIES];
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] launched;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_pool
    logic         gated_clk;
    logic [130:0] entry;

    assign write[e] = (arrived[0] && head[0][e]) || (arrived[1] && head[1][e]) || (arrived[2] && head[2][e]) || (arrived[3] && head[3][e]);

    vru_clock_gate u_gate (
      .clk         (clk),
      .enable      (write[e] || !rst_n),
      .test_enable (scan_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= arrived_beat[owner[e]];
    end

    assign pool[e] = entry;

    always_ff @(posedge clk) begin
      if (grant && allocate == 3'(e)) begin
        owner[e] <= grant_batch[1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        waiting[e] <= 1'b0;
        written[e] <= 1'b0;
      end else begin
        if (grant && allocate == 3'(e)) begin
          waiting[e] <= 1'b1;
        end else if (write[e]) begin
          waiting[e] <= 1'b0;
        end
        if (write[e]) begin
          written[e] <= 1'b1;
        end else if (launched[e]) begin
          written[e] <= 1'b0;
        end
      end
    end
  end

  // launch of the oldest beat, with the next one of the same batch beside it
  logic [6:0]   launch_batch;
  logic [4:0]   launch_beat;
  logic         launch_known;
  logic         launch_vertex;
  logic         launch_advance;
  logic [6:0]   launch_following;
  logic [6:0]   launch_flag_batch;
  logic [2:0]   second;
  logic [130:0] head_beat;
  logic [130:0] second_beat;
  logic         take;
  logic         pair;
  logic         skip;
  logic         batch_end;

  assign launch_following = launch_batch + 7'd1;
  assign launch_flag_batch = launch_advance ? launch_following : launch_batch;
  assign second = launch == 3'(ENTRIES - 1) ? 3'd0 : launch + 3'd1;
  assign head_beat = pool[launch];
  assign second_beat = pool[second];

  // a batch with no vertex is passed over once the port is idle, so that it
  // is counted after the batch before it
  assign take = written[launch] && launch_known && launch_vertex && (!vtx_valid || vtx_ready);
  assign pair = !head_beat[130] && written[second];
  assign skip = launch_known && !launch_vertex && !vtx_valid;
  assign batch_end = head_beat[130] || (pair && second_beat[130]);
  assign launch_advance = skip || (take && batch_end);
  assign taken = take ? (pair ? 2'd2 : 2'd1) : 2'd0;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_launched
    assign launched[e] = take && (launch == 3'(e) || (pair && second == 3'(e)));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      launch_batch <= '0;
      launch_beat <= '0;
      launch_known <= 1'b0;
      launch_vertex <= 1'b0;
    end else begin
      launch_known <= batch_known(launch_flag_batch, complete_round);
      launch_vertex <= batch_vertices(launch_flag_batch[3:0], vertex_counts) != '0;
      if (launch_advance) begin
        launch_batch <= launch_following;
        launch_beat <= '0;
      end else if (take) begin
        launch_beat <= launch_beat + 5'(taken);
      end
    end
  end

  // pool pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate <= '0;
      launch <= '0;
      used <= '0;
    end else begin
      if (grant) begin
        allocate <= allocate == 3'(ENTRIES - 1) ? 3'd0 : allocate + 3'd1;
      end
      if (take) begin
        launch <= pair ? (second == 3'(ENTRIES - 1) ? 3'd0 : second + 3'd1) : second;
      end
      used <= used + 4'(grant) - 4'(taken);
    end
  end

  // lanes 4 to 7 carry the second beat, and slots follow from the beat's place in its batch
  logic [319:0] beat;
  logic [3:0]   head_valid;
  logic [3:0]   second_valid;
  logic [4:0]   second_place;

  assign second_place = launch_beat + 5'd1;

  assign head_valid = 4'((5'd2 << head_beat[129:128]) - 5'd1);
  assign second_valid = pair ? 4'((5'd2 << second_beat[129:128]) - 5'd1) : 4'd0;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign beat[40*k +: 40] = {head_valid[k], head_valid[k] ? {launch_beat, 2'(k)} : 7'd0, head_beat[32*k +: 32]};
    assign beat[40*(k+4) +: 40] = {second_valid[k], second_valid[k] ? {second_place, 2'(k)} : 7'd0, pair ? second_beat[32*k +: 32] : 32'd0};
  end

  // output register at the pins
  logic       output_clk;
  logic       output_end;
  logic [3:0] output_count;

  vru_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take || !rst_n),
    .test_enable (scan_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      vtx_data <= '0;
      output_end <= 1'b0;
      output_count <= '0;
    end else begin
      vtx_data <= beat;
      output_end <= batch_end;
      output_count <= 4'(head_beat[129:128]) + 4'd1 + (pair ? 4'(second_beat[129:128]) + 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vtx_valid <= 1'b0;
      vertex_sent <= '0;
    end else begin
      if (take) begin
        vtx_valid <= 1'b1;
      end else if (vtx_ready) begin
        vtx_valid <= 1'b0;
      end
      if (skip || (vtx_valid && vtx_ready && output_end)) begin
        vertex_sent <= vertex_sent + 7'd1;
      end
    end
  end

  assign vertices_sent = (vtx_valid && vtx_ready) ? output_count : 4'd0;

endmodule
