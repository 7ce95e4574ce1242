// ============================================================================
// spey_egress.sv  Egress port: class queues and gate control
// ============================================================================

module spey_egress (
  input  logic             clk_core,
  // Also read by the assertions
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_core_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [63:0]      tsn_time,
  input  logic             mac_up,

  input  logic             buffer_write,
  input  logic [8:0]       buffer_address,
  input  logic [63:0]      buffer_wdata,
  input  logic [63:0]      buffer_wmask,

  input  logic             queue_valid,
  input  logic [2:0]       queue_class,
  input  logic [5:0]       queue_head,
  input  logic [10:0]      queue_bytes,

  output logic [5:0]       link_address,
  input  logic [5:0]       link,

  output logic             finish_valid,
  output logic [2:0]       finish_class,
  output logic [5:0]       finish_first,
  output logic [5:0]       finish_last,
  output logic [4:0]       finish_blocks,
  input  logic             finish_ready,
  input  logic             finish_class_empty,

  output logic             frame_valid,
  output logic [63:0]      frame_data,
  output logic             frame_first,
  output logic             frame_last,
  input  logic             frame_ready,

  input  logic             reg_sel,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ready,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  output logic             frame_lost
);

  logic             tick;
  logic [7:0]       gate_open;
  logic [7:0]       window_fits;
  logic [7:0]       drop_request;
  logic [7:0]       head_valid;
  logic [7:0][10:0] head_time;
  logic             frame_sent;

  spey_egress_store u_store (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .buffer_write       (buffer_write),
    .buffer_address     (buffer_address),
    .buffer_wdata       (buffer_wdata),
    .buffer_wmask       (buffer_wmask),
    .queue_valid        (queue_valid),
    .queue_class        (queue_class),
    .queue_head         (queue_head),
    .queue_bytes        (queue_bytes),
    .link_address       (link_address),
    .link               (link),
    .finish_valid       (finish_valid),
    .finish_class       (finish_class),
    .finish_first       (finish_first),
    .finish_last        (finish_last),
    .finish_blocks      (finish_blocks),
    .finish_ready       (finish_ready),
    .finish_class_empty (finish_class_empty),
    .frame_valid        (frame_valid),
    .frame_data         (frame_data),
    .frame_first        (frame_first),
    .frame_last         (frame_last),
    .frame_ready        (frame_ready),
    .mac_up             (mac_up),
    .tick               (tick),
    .gate_open          (gate_open),
    .window_fits        (window_fits),
    .drop_request       (drop_request),
    .head_valid         (head_valid),
    .head_time          (head_time),
    .frame_sent         (frame_sent),
    .frame_lost         (frame_lost)
  );

  spey_egress_gate u_gate (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .tsn_time           (tsn_time),
    .reg_sel            (reg_sel),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ready          (reg_ready),
    .reg_rdata          (reg_rdata),
    .reg_error          (reg_error),
    .head_valid         (head_valid),
    .head_time          (head_time),
    .frame_sent         (frame_sent),
    .frame_lost         (frame_lost),
    .tick               (tick),
    .gate_open          (gate_open),
    .window_fits        (window_fits),
    .drop_request       (drop_request)
  );

endmodule
