module vru_spine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             cfg_clk,
  input  logic             cfg_rst_n,

  input  logic             draw_valid,
  output logic             draw_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     draw_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic             l2_arvalid,
  input  logic             l2_arready,
  output logic [47:0]      l2_araddr,
  output logic [7:0]       l2_arlen,
  output logic [2:0]       l2_arsize,
  output logic [1:0]       l2_arburst,
  input  logic             l2_rvalid,
  output logic             l2_rready,
  input  logic [511:0]     l2_rdata,
  input  logic [1:0]       l2_rresp,
  input  logic             l2_rlast,

  output logic             vtx_valid,
  input  logic             vtx_ready,
  output logic [319:0]     vtx_data,
  output logic             conn_valid,
  input  logic             conn_ready,
  output logic [159:0]     conn_data,

  input  logic             reg_req,
  output logic             reg_ack,
  input  logic             reg_write,
  input  logic [3:0]       reg_addr,
  // only CTRL.enable takes write data
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      reg_rdata,

  input  logic             scan_enable,
  input  logic             scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]       scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       scan_out,

  output logic [3:0]       slice_rst_n,
  output logic [3:0]       link_valid,
  input  logic [3:0]       link_ready,
  output logic [4*140-1:0] link_data,
  input  logic [3:0]       sret_valid,
  output logic [3:0]       sret_ready,
  input  logic [4*32-1:0]  sret_data,
  input  logic [3:0]       vret_valid,
  output logic [3:0]       vret_ready,
  input  logic [4*160-1:0] vret_data
);

  // resets
  logic       core_rst_n;
  logic       port_rst_n;
  logic [3:0] slice_reset;

  vru_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (core_rst_n)
  );

  vru_reset_sync u_port_reset (
    .clk       (cfg_clk),
    .rst_n_pin (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (port_rst_n)
  );

  // one register per slice splits the reset tree, and test mode takes the pin through
  always_ff @(posedge clk) begin
    slice_reset <= {4{core_rst_n}};
  end

  assign slice_rst_n = scan_mode ? {4{core_rst_n}} : slice_reset;

  // chains are stitched in the layout
  assign scan_out = '0;

  // command queue
  logic        enable_next;
  logic        draw_accepted;
  logic        command_valid;
  logic        command_pop;
  logic [82:0] command_fields;

  vru_spine_command u_command (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .draw_valid     (draw_valid),
    .draw_ready     (draw_ready),
    .draw_fields    (draw_data[82:0]),
    .enable_next    (enable_next),
    .draw_accepted  (draw_accepted),
    .command_valid  (command_valid),
    .command_pop    (command_pop),
    .command_fields (command_fields)
  );

  // fetch
  logic [6:0]  release_pointer;
  logic        burst_full;
  logic        burst_push;
  logic [2:0]  burst_length;
  logic        fetched_valid;
  logic        fetched_pop;
  logic [5:0]  fetched_offset;
  logic [31:0] fetched_count;
  logic [1:0]  fetched_size;
  logic        fetched_restart;

  vru_spine_fetch u_fetch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_n_pin       (rst_n),
    .command_valid   (command_valid),
    .command_pop     (command_pop),
    .command_fields  (command_fields),
    .l2_arvalid      (l2_arvalid),
    .l2_arready      (l2_arready),
    .l2_araddr       (l2_araddr),
    .l2_arlen        (l2_arlen),
    .release_pointer (release_pointer),
    .burst_full      (burst_full),
    .burst_push      (burst_push),
    .burst_length    (burst_length),
    .draw_valid      (fetched_valid),
    .draw_pop        (fetched_pop),
    .draw_offset     (fetched_offset),
    .draw_count      (fetched_count),
    .draw_size       (fetched_size),
    .draw_restart    (fetched_restart)
  );

  assign l2_arsize = 3'd6;
  assign l2_arburst = 2'd1;

  // return buffer
  logic [63:0]  line_filled;
  logic [3:0]   release_valid;
  logic [23:0]  release_slot;
  logic [3:0]   release_shared;
  logic [7:0]   read_enable;
  logic [47:0]  read_slot;
  logic [511:0] read_data;
  logic         error_beat;
  logic         rlast_error;

  vru_spine_return u_return (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_enable     (scan_enable),
    .l2_rvalid       (l2_rvalid),
    .l2_rready       (l2_rready),
    .l2_rdata        (l2_rdata),
    .l2_rresp        (l2_rresp),
    .l2_rlast        (l2_rlast),
    .burst_push      (burst_push),
    .burst_length    (burst_length),
    .burst_full      (burst_full),
    .release_pointer (release_pointer),
    .line_filled     (line_filled),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .release_shared  (release_shared),
    .read_enable     (read_enable),
    .read_slot       (read_slot),
    .read_data       (read_data),
    .error_beat      (error_beat),
    .rlast_error     (rlast_error)
  );

  // batcher
  logic [3:0]      slice_idle;
  logic [6:0]      complete_pointer;
  logic [6:0]      open_pointer;
  logic            zero_draw_done;
  logic            open_valid;
  logic [1:0]      open_slice;
  logic [5:0]      open_slot;
  logic [5:0]      open_offset;
  logic [6:0]      open_length;
  logic [1:0]      open_size;
  logic            open_restart;
  logic            open_shared;
  logic            open_draw_last;
  logic [1:0]      open_round;
  logic [3:0]      close_valid;
  logic [7:0]      close_round;
  logic [3:0]      close_has_vertex;
  logic [16*7-1:0] table_length;
  logic [15:0]     table_draw_end;
  logic [15:0]     table_has_vertex;

  vru_spine_batcher u_batcher (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .draw_valid       (fetched_valid),
    .draw_pop         (fetched_pop),
    .draw_offset      (fetched_offset),
    .draw_count       (fetched_count),
    .draw_size        (fetched_size),
    .draw_restart     (fetched_restart),
    .slice_idle       (slice_idle),
    .complete_pointer (complete_pointer),
    .open_pointer     (open_pointer),
    .zero_draw_done   (zero_draw_done),
    .open_valid       (open_valid),
    .open_slice       (open_slice),
    .open_slot        (open_slot),
    .open_offset      (open_offset),
    .open_length      (open_length),
    .open_size        (open_size),
    .open_restart     (open_restart),
    .open_shared      (open_shared),
    .open_draw_last   (open_draw_last),
    .open_round       (open_round),
    .close_valid      (close_valid),
    .close_round      (close_round),
    .close_has_vertex (close_has_vertex),
    .table_length     (table_length),
    .table_draw_end   (table_draw_end),
    .table_has_vertex (table_has_vertex)
  );

  // link readers
  logic [3:0]  batch_returned;
  logic [3:0]  read_request;
  logic [31:0] read_columns;
  logic [23:0] request_slot;
  logic [3:0]  read_grant;

  for (genvar s = 0; s < 4; s++) begin : g_reader
    vru_spine_reader u_reader (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_enable      (scan_enable),
      .open_valid       (open_valid && open_slice == 2'(s)),
      .open_slot        (open_slot),
      .open_offset      (open_offset),
      .open_length      (open_length),
      .open_size        (open_size),
      .open_restart     (open_restart),
      .open_shared      (open_shared),
      .open_draw_last   (open_draw_last),
      .open_round       (open_round),
      .open_filled      (line_filled[open_slot]),
      .idle             (slice_idle[s]),
      .batch_returned   (batch_returned[s]),
      .line_filled      (line_filled),
      .request          (read_request[s]),
      .request_columns  (read_columns[8*s +: 8]),
      .request_slot     (request_slot[6*s +: 6]),
      .grant            (read_grant[s]),
      .read_data        (read_data),
      .release_valid    (release_valid[s]),
      .release_slot     (release_slot[6*s +: 6]),
      .release_shared   (release_shared[s]),
      .close_valid      (close_valid[s]),
      .close_round      (close_round[2*s +: 2]),
      .close_has_vertex (close_has_vertex[s]),
      .link_valid       (link_valid[s]),
      .link_ready       (link_ready[s]),
      .link_data        (link_data[140*s +: 140])
    );
  end

  vru_spine_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .request         (read_request),
    .request_columns (read_columns),
    .request_slot    (request_slot),
    .grant           (read_grant),
    .read_enable     (read_enable),
    .read_slot       (read_slot)
  );

  // connectivity buffers
  logic [4*3-1:0]   taken_rows;
  logic [4*5-1:0]   held_rows;
  logic [4*2-1:0]   read_offset;
  logic [4*112-1:0] read_rows;
  logic [4*5-1:0]   complete_round;
  logic [16*7-1:0]  vertex_counts;

  for (genvar s = 0; s < 4; s++) begin : g_slots
    vru_spine_slots #(
      .SLICE (s)
    ) u_slots (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_enable      (scan_enable),
      .sret_valid       (sret_valid[s]),
      .sret_ready       (sret_ready[s]),
      .sret_data        (sret_data[32*s +: 32]),
      .open_pointer     (open_pointer),
      .table_length     (table_length),
      .table_has_vertex (table_has_vertex),
      .taken_rows       (taken_rows[3*s +: 3]),
      .held_rows        (held_rows[5*s +: 5]),
      .read_offset      (read_offset[2*s +: 2]),
      .read_rows        (read_rows[112*s +: 112]),
      .complete_round   (complete_round[5*s +: 5]),
      .vertex_counts    (vertex_counts[28*s +: 28])
    );
  end

  // drain
  logic [6:0] vertex_sent;
  logic       draw_done;
  logic       batch_sent;
  logic [3:0] vertices_sent;

  vru_spine_drain u_drain (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_enable      (scan_enable),
    .open_pointer     (open_pointer),
    .table_length     (table_length),
    .table_draw_end   (table_draw_end),
    .held_rows        (held_rows),
    .read_offset      (read_offset),
    .read_rows        (read_rows),
    .complete_round   (complete_round),
    .vertex_counts    (vertex_counts),
    .taken_rows       (taken_rows),
    .conn_valid       (conn_valid),
    .conn_ready       (conn_ready),
    .conn_data        (conn_data),
    .vertex_sent      (vertex_sent),
    .complete_pointer (complete_pointer),
    .draw_done        (draw_done),
    .batch_sent       (batch_sent)
  );

  // vertex launch
  vru_spine_vertex u_vertex (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_enable    (scan_enable),
    .vret_valid     (vret_valid),
    .vret_ready     (vret_ready),
    .vret_data      (vret_data),
    .complete_round (complete_round),
    .vertex_counts  (vertex_counts),
    .vtx_valid      (vtx_valid),
    .vtx_ready      (vtx_ready),
    .vtx_data       (vtx_data),
    .vertex_sent    (vertex_sent),
    .vertices_sent  (vertices_sent),
    .batch_returned (batch_returned)
  );

  // registers and the register port
  logic        request;
  logic        field_write;
  logic [3:0]  field_address;
  logic        field_data;
  logic        acknowledge;
  logic [31:0] register_data;

  vru_spine_register_port u_register_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (port_rst_n),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata[0]),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .field_write   (field_write),
    .field_address (field_address),
    .field_data    (field_data),
    .acknowledge   (acknowledge),
    .read_data     (register_data)
  );

  vru_spine_registers u_registers (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .request       (request),
    .field_write   (field_write),
    .field_address (field_address),
    .field_data    (field_data),
    .acknowledge   (acknowledge),
    .read_data     (register_data),
    .enable_next   (enable_next),
    .draw_accepted (draw_accepted),
    .draw_done     (draw_done || zero_draw_done),
    .batch_sent    (batch_sent),
    .vertices_sent (vertices_sent),
    .error_beat    (error_beat),
    .rlast_error   (rlast_error)
  );

endmodule
