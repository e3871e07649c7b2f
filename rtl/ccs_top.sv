// Sampler top level

module ccs_top #(
  parameter int K = 8
) (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  input  logic         desc0_valid,
  input  logic [103:0] desc0_key,
  input  logic [13:0]  desc0_length,
  input  logic [19:0]  desc0_depth,
  input  logic [6:0]   desc0_queue,

  input  logic         desc1_valid,
  input  logic [103:0] desc1_key,
  input  logic [13:0]  desc1_length,
  input  logic [19:0]  desc1_depth,
  input  logic [6:0]   desc1_queue,

  input  logic         desc2_valid,
  input  logic [103:0] desc2_key,
  input  logic [13:0]  desc2_length,
  input  logic [19:0]  desc2_depth,
  input  logic [6:0]   desc2_queue,

  input  logic         desc3_valid,
  input  logic [103:0] desc3_key,
  input  logic [13:0]  desc3_length,
  input  logic [19:0]  desc3_depth,
  input  logic [6:0]   desc3_queue,

  input  logic [15:0]  time_base,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [15:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  input  logic         scan_en,
  // The flow stitches the top's own chains onto scan_in[48:40], so RTL leaves them unread.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [48:0]  scan_out
);

  logic                 core_rst_n;
  logic [3:0]           pipe_rst_n;
  logic                 handshake_zero;
  logic                 link_rst_n;
  logic                 slave_rst_n;
  logic                 accept_enable;

  logic                 request_toggle;
  logic                 request_write;
  logic [15:0]          request_addr;
  logic [31:0]          request_wdata;
  logic                 response_toggle;
  logic                 response_error;
  logic [31:0]          response_rdata;
  logic                 epoch_done_status;
  logic                 irq_enable;

  logic [15:0]          time_base_q;

  logic [15:0]          epoch_length;
  logic                 snapshot_taken;
  logic                 snapshot_busy;
  logic                 epoch_done;
  logic [15:0]          epoch_sequence;
  logic [7:0]           epoch_slot;
  logic                 hist_read_request;
  logic [7:0]           hist_read_row;
  logic                 hist_read_done;
  logic [255:0]         hist_read_data;

  logic [27:0]          floor_count;
  logic [3:0]           cand_grant;
  logic [K-1:0][181:0]  list_entry;
  logic [K-1:0]         list_valid;
  logic [4:0]           list_count;

  logic [3:0]           cfg_valid;
  logic [3:0]           cfg_write;
  logic [3:0][11:0]     cfg_addr;
  logic [3:0][31:0]     cfg_wdata;
  logic [3:0]           cfg_rvalid;
  logic [3:0][31:0]     cfg_rdata;

  logic [3:0]           cand_valid;
  logic [3:0][103:0]    cand_key;
  logic [3:0][27:0]     cand_count;
  logic [3:0][8:0]      cand_index;
  logic [3:0][31:0]     cand_tag;
  logic [3:0][6:0]      cand_queue;

  // register the time base once for the pipes, merge and snapshot
  always_ff @(posedge clk) begin
    time_base_q <= time_base;
  end

  // resets
  ccs_reset_ctrl u_reset_ctrl (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .rst_n          (rst_n),
    .axi_rst_n      (axi_rst_n),
    .core_rst_n     (core_rst_n),
    .pipe_rst_n     (pipe_rst_n),
    .handshake_zero (handshake_zero),
    .link_rst_n     (link_rst_n),
    .slave_rst_n    (slave_rst_n),
    .accept_enable  (accept_enable)
  );

  // AXI4-Lite slave
  ccs_axi_slave u_axi_slave (
    .axi_clk         (axi_clk),
    .slave_rst_n     (slave_rst_n),
    .accept_enable   (accept_enable),
    .handshake_zero  (handshake_zero),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .irq             (irq),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .epoch_done      (epoch_done_status),
    .irq_enable      (irq_enable)
  );

  // register file
  ccs_regfile #(.K(K)) u_regfile (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .link_rst_n        (link_rst_n),
    .handshake_zero    (handshake_zero),
    .request_toggle    (request_toggle),
    .request_write     (request_write),
    .request_addr      (request_addr),
    .request_wdata     (request_wdata),
    .response_toggle   (response_toggle),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .epoch_done_status (epoch_done_status),
    .irq_enable        (irq_enable),
    .epoch_length      (epoch_length),
    .snapshot_busy     (snapshot_busy),
    .epoch_done        (epoch_done),
    .epoch_sequence    (epoch_sequence),
    .epoch_slot        (epoch_slot),
    .hist_read_request (hist_read_request),
    .hist_read_row     (hist_read_row),
    .hist_read_done    (hist_read_done),
    .hist_read_data    (hist_read_data),
    .floor_count       (floor_count),
    .list_count        (list_count),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rdata         (cfg_rdata)
  );

  // merge of the candidate streams
  ccs_merge #(.K(K)) u_merge (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cand0_valid  (cand_valid[0]),
    .cand0_key    (cand_key[0]),
    .cand0_count  (cand_count[0]),
    .cand0_index  (cand_index[0]),
    .cand0_tag    (cand_tag[0]),
    .cand0_queue  (cand_queue[0]),
    .cand1_valid  (cand_valid[1]),
    .cand1_key    (cand_key[1]),
    .cand1_count  (cand_count[1]),
    .cand1_index  (cand_index[1]),
    .cand1_tag    (cand_tag[1]),
    .cand1_queue  (cand_queue[1]),
    .cand2_valid  (cand_valid[2]),
    .cand2_key    (cand_key[2]),
    .cand2_count  (cand_count[2]),
    .cand2_index  (cand_index[2]),
    .cand2_tag    (cand_tag[2]),
    .cand2_queue  (cand_queue[2]),
    .cand3_valid  (cand_valid[3]),
    .cand3_key    (cand_key[3]),
    .cand3_count  (cand_count[3]),
    .cand3_index  (cand_index[3]),
    .cand3_tag    (cand_tag[3]),
    .cand3_queue  (cand_queue[3]),
    .cand_grant0  (cand_grant[0]),
    .cand_grant1  (cand_grant[1]),
    .cand_grant2  (cand_grant[2]),
    .cand_grant3  (cand_grant[3]),
    .floor_count  (floor_count),
    .list_clear   (snapshot_taken),
    .list_entry   (list_entry),
    .list_valid   (list_valid),
    .list_count   (list_count)
  );

  // epoch snapshot and history
  ccs_snapshot #(.K(K)) u_snapshot (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .time_base         (time_base_q),
    .epoch_length      (epoch_length),
    .list_entry        (list_entry),
    .list_valid        (list_valid),
    .snapshot_taken    (snapshot_taken),
    .snapshot_busy     (snapshot_busy),
    .epoch_done        (epoch_done),
    .epoch_sequence    (epoch_sequence),
    .epoch_slot        (epoch_slot),
    .hist_read_request (hist_read_request),
    .hist_read_row     (hist_read_row),
    .hist_read_done    (hist_read_done),
    .hist_read_data    (hist_read_data)
  );

  // pipe 0
  ccs_pipe u_pipe0 (
    .clk          (clk),
    .rst_n        (pipe_rst_n[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:0]),
    .scan_out     (scan_out[9:0]),
    .desc_valid   (desc0_valid),
    .desc_key     (desc0_key),
    .desc_length  (desc0_length),
    .desc_depth   (desc0_depth),
    .desc_queue   (desc0_queue),
    .time_base    (time_base_q),
    .floor_count  (floor_count),
    .cand_grant   (cand_grant[0]),
    .cand_valid   (cand_valid[0]),
    .cand_key     (cand_key[0]),
    .cand_count   (cand_count[0]),
    .cand_index   (cand_index[0]),
    .cand_tag     (cand_tag[0]),
    .cand_queue   (cand_queue[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[0]),
    .cfg_wdata    (cfg_wdata[0]),
    .cfg_rvalid   (cfg_rvalid[0]),
    .cfg_rdata    (cfg_rdata[0])
  );

  // pipe 1
  ccs_pipe u_pipe1 (
    .clk          (clk),
    .rst_n        (pipe_rst_n[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:10]),
    .scan_out     (scan_out[19:10]),
    .desc_valid   (desc1_valid),
    .desc_key     (desc1_key),
    .desc_length  (desc1_length),
    .desc_depth   (desc1_depth),
    .desc_queue   (desc1_queue),
    .time_base    (time_base_q),
    .floor_count  (floor_count),
    .cand_grant   (cand_grant[1]),
    .cand_valid   (cand_valid[1]),
    .cand_key     (cand_key[1]),
    .cand_count   (cand_count[1]),
    .cand_index   (cand_index[1]),
    .cand_tag     (cand_tag[1]),
    .cand_queue   (cand_queue[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[1]),
    .cfg_wdata    (cfg_wdata[1]),
    .cfg_rvalid   (cfg_rvalid[1]),
    .cfg_rdata    (cfg_rdata[1])
  );

  // pipe 2
  ccs_pipe u_pipe2 (
    .clk          (clk),
    .rst_n        (pipe_rst_n[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[29:20]),
    .scan_out     (scan_out[29:20]),
    .desc_valid   (desc2_valid),
    .desc_key     (desc2_key),
    .desc_length  (desc2_length),
    .desc_depth   (desc2_depth),
    .desc_queue   (desc2_queue),
    .time_base    (time_base_q),
    .floor_count  (floor_count),
    .cand_grant   (cand_grant[2]),
    .cand_valid   (cand_valid[2]),
    .cand_key     (cand_key[2]),
    .cand_count   (cand_count[2]),
    .cand_index   (cand_index[2]),
    .cand_tag     (cand_tag[2]),
    .cand_queue   (cand_queue[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[2]),
    .cfg_wdata    (cfg_wdata[2]),
    .cfg_rvalid   (cfg_rvalid[2]),
    .cfg_rdata    (cfg_rdata[2])
  );

  // pipe 3
  ccs_pipe u_pipe3 (
    .clk          (clk),
    .rst_n        (pipe_rst_n[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[39:30]),
    .scan_out     (scan_out[39:30]),
    .desc_valid   (desc3_valid),
    .desc_key     (desc3_key),
    .desc_length  (desc3_length),
    .desc_depth   (desc3_depth),
    .desc_queue   (desc3_queue),
    .time_base    (time_base_q),
    .floor_count  (floor_count),
    .cand_grant   (cand_grant[3]),
    .cand_valid   (cand_valid[3]),
    .cand_key     (cand_key[3]),
    .cand_count   (cand_count[3]),
    .cand_index   (cand_index[3]),
    .cand_tag     (cand_tag[3]),
    .cand_queue   (cand_queue[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[3]),
    .cfg_wdata    (cfg_wdata[3]),
    .cfg_rvalid   (cfg_rvalid[3]),
    .cfg_rdata    (cfg_rdata[3])
  );

  // tie the top's own chains, which the flow stitches
  assign scan_out[48:40] = '0;

endmodule
