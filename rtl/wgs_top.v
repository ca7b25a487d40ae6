// Work-graph record scheduler: ingress, crossbar, four queue banks, the ledger and egress.
module wgs_top
  import wgs_pkg::*;
(
  input  wire          clk,
  input  wire          reg_clk,
  input  wire          rst_n,
  input  wire          reg_rst_n,

  // SHADER-ENGINE PORTS
  input  wire          se0_valid,
  input  wire [271:0]  se0_data,
  output wire          se0_ready,
  input  wire          se1_valid,
  input  wire [271:0]  se1_data,
  output wire          se1_ready,
  input  wire          se2_valid,
  input  wire [271:0]  se2_data,
  output wire          se2_ready,
  input  wire          se3_valid,
  input  wire [271:0]  se3_data,
  output wire          se3_ready,

  // DISPATCHER PORTS
  input  wire          dsp_resv_valid,
  input  wire [5:0]    dsp_resv_node,
  input  wire [7:0]    dsp_resv_count,
  output wire          dsp_resv_ready,
  output wire          dsp_grant_valid,
  output wire          dsp_grant_ok,
  input  wire          dsp_cpl_valid,
  input  wire [5:0]    dsp_cpl_node,
  input  wire [7:0]    dsp_cpl_count,
  output wire          dsp_cpl_ready,
  output wire          dsp_desc_valid,
  output wire [95:0]   dsp_desc_data,
  input  wire          dsp_desc_credit,
  output wire [3:0]    dsp_rec_valid,
  output wire [1023:0] dsp_rec_data,
  output wire [27:0]   dsp_rec_batch,
  input  wire [3:0]    dsp_rec_credit,

  // REGISTER PORT
  input  wire          reg_req,
  input  wire          reg_write,
  input  wire [11:0]   reg_addr,
  input  wire [31:0]   reg_wdata,
  output wire          reg_ack,
  output wire [31:0]   reg_rdata,

  // PASS-THROUGH BUS
  input  wire [575:0]  pt_in,
  output wire [575:0]  pt_out,

  // TEST
  input  wire          scan_en,
  input  wire          test_mode,
  input  wire [15:0]   scan_in,
  output wire [15:0]   scan_out
);

  // RESETS
  wire main_rst_n;
  wire reg_domain_rst_n;
  wire main_reg_rst_n;
  wire partition_rst_n;
  wire ready;
  wire ready_next;

  // INGRESS AND STEERING
  wire          se_ready;
  wire [63:0]   node_enable;
  wire [3:0]    lane_valid;
  wire [3:0]    lane_accept;
  wire [23:0]   lane_node;
  wire [1023:0] lane_payload;
  wire [3:0]    parity_drop;
  wire [3:0]    invalid_drop;

  // CROSSBAR AND BANKS
  wire [15:0]   wr_valid;
  wire [23:0]   wr_node;
  wire [1023:0] wr_data;
  wire [11:0]   wr_credit;
  wire [3:0]    rd_valid;
  wire [1023:0] rd_data;
  wire [27:0]   rd_batch;
  wire [3:0]    rel_valid;
  wire [23:0]   rel_node;
  wire [3:0]    rel_done;
  wire [3:0]    rel_overflow;
  wire [23:0]   rel_overflow_node;

  // LEDGER
  wire [3:0]    cmt_valid;
  wire [23:0]   cmt_node;
  wire          req_valid;
  wire [5:0]    req_node;
  wire [7:0]    req_count;
  wire          grant_valid;
  wire          grant_ok;
  wire          cpl_valid;
  wire [5:0]    cpl_node;
  wire [7:0]    cpl_count;
  wire          desc_valid;
  wire [95:0]   desc_data;
  wire          credit_desc;
  wire [3:0]    credit_rec;
  wire          rcmd_valid;
  wire [5:0]    rcmd_node;
  wire [6:0]    rcmd_batch;
  wire [19:0]   rcmd_share;

  // CONFIGURATION
  wire          cfg_valid;
  wire          node_valid;
  wire          cfg_write;
  wire [11:0]   cfg_addr;
  wire [31:0]   cfg_wdata;
  wire          cfg_ack;
  wire [31:0]   cfg_rdata;
  wire          cross_req;
  wire          cross_write;
  wire [11:0]   cross_addr;
  wire [31:0]   cross_wdata;
  wire          cross_ack;
  wire [31:0]   cross_rdata;

  // PASS-THROUGH
  wire [575:0]  pt_middle;

  // RESET AND READY
  wgs_top_reset u_reset (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .test_mode        (test_mode),
    .main_rst_n       (main_rst_n),
    .reg_domain_rst_n (reg_domain_rst_n),
    .main_reg_rst_n   (main_reg_rst_n),
    .partition_rst_n  (partition_rst_n),
    .ready            (ready),
    .ready_next       (ready_next)
  );

  // SOUTH BAND
  wgs_top_ingress u_ingress0 (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .se_valid     (se0_valid),
    .se_data      (se0_data),
    .se_ready     (se_ready),
    .node_enable  (node_enable),
    .lane_valid   (lane_valid[0]),
    .lane_accept  (lane_accept[0]),
    .lane_node    (lane_node[5:0]),
    .lane_payload (lane_payload[255:0]),
    .parity_drop  (parity_drop[0]),
    .invalid_drop (invalid_drop[0])
  );

  wgs_top_ingress u_ingress1 (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .se_valid     (se1_valid),
    .se_data      (se1_data),
    .se_ready     (se_ready),
    .node_enable  (node_enable),
    .lane_valid   (lane_valid[1]),
    .lane_accept  (lane_accept[1]),
    .lane_node    (lane_node[11:6]),
    .lane_payload (lane_payload[511:256]),
    .parity_drop  (parity_drop[1]),
    .invalid_drop (invalid_drop[1])
  );

  wgs_top_ingress u_ingress2 (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .se_valid     (se2_valid),
    .se_data      (se2_data),
    .se_ready     (se_ready),
    .node_enable  (node_enable),
    .lane_valid   (lane_valid[2]),
    .lane_accept  (lane_accept[2]),
    .lane_node    (lane_node[17:12]),
    .lane_payload (lane_payload[767:512]),
    .parity_drop  (parity_drop[2]),
    .invalid_drop (invalid_drop[2])
  );

  wgs_top_ingress u_ingress3 (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .se_valid     (se3_valid),
    .se_data      (se3_data),
    .se_ready     (se_ready),
    .node_enable  (node_enable),
    .lane_valid   (lane_valid[3]),
    .lane_accept  (lane_accept[3]),
    .lane_node    (lane_node[23:18]),
    .lane_payload (lane_payload[1023:768]),
    .parity_drop  (parity_drop[3]),
    .invalid_drop (invalid_drop[3])
  );

  wgs_top_steer u_steer (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .ready        (ready),
    .ready_next   (ready_next),
    .lane_valid   (lane_valid),
    .lane_accept  (lane_accept),
    .lane_node    (lane_node),
    .lane_payload (lane_payload),
    .se_ready     (se_ready),
    .cfg_valid    (node_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_enable   (cfg_wdata[0]),
    .cfg_size     (cfg_wdata[14:8]),
    .node_enable  (node_enable),
    .wr_credit    (wr_credit),
    .wr_valid     (wr_valid),
    .wr_node      (wr_node),
    .wr_data      (wr_data),
    .cmt_valid    (cmt_valid),
    .cmt_node     (cmt_node)
  );

  assign se0_ready = se_ready;
  assign se1_ready = se_ready;
  assign se2_ready = se_ready;
  assign se3_ready = se_ready;

  // QUEUE BANKS
  wgs_bank u_bank0 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1:0]),
    .scan_out          (scan_out[1:0]),
    .wr_valid          (wr_valid[3:0]),
    .wr_node           (wr_node),
    .wr_data           (wr_data),
    .wr_credit         (wr_credit[2:0]),
    .rcmd_valid        (rcmd_valid),
    .rcmd_node         (rcmd_node),
    .rcmd_batch        (rcmd_batch),
    .rcmd_count        (rcmd_share[4:0]),
    .rd_valid          (rd_valid[0]),
    .rd_data           (rd_data[255:0]),
    .rd_batch          (rd_batch[6:0]),
    .rel_valid         (rel_valid[0]),
    .rel_node          (rel_node[5:0]),
    .rel_done          (rel_done[0]),
    .rel_overflow      (rel_overflow[0]),
    .rel_overflow_node (rel_overflow_node[5:0]),
    .cfg_valid         (node_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata)
  );

  wgs_bank u_bank1 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:2]),
    .scan_out          (scan_out[3:2]),
    .wr_valid          (wr_valid[7:4]),
    .wr_node           (wr_node),
    .wr_data           (wr_data),
    .wr_credit         (wr_credit[5:3]),
    .rcmd_valid        (rcmd_valid),
    .rcmd_node         (rcmd_node),
    .rcmd_batch        (rcmd_batch),
    .rcmd_count        (rcmd_share[9:5]),
    .rd_valid          (rd_valid[1]),
    .rd_data           (rd_data[511:256]),
    .rd_batch          (rd_batch[13:7]),
    .rel_valid         (rel_valid[1]),
    .rel_node          (rel_node[11:6]),
    .rel_done          (rel_done[1]),
    .rel_overflow      (rel_overflow[1]),
    .rel_overflow_node (rel_overflow_node[11:6]),
    .cfg_valid         (node_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata)
  );

  wgs_bank u_bank2 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5:4]),
    .scan_out          (scan_out[5:4]),
    .wr_valid          (wr_valid[11:8]),
    .wr_node           (wr_node),
    .wr_data           (wr_data),
    .wr_credit         (wr_credit[8:6]),
    .rcmd_valid        (rcmd_valid),
    .rcmd_node         (rcmd_node),
    .rcmd_batch        (rcmd_batch),
    .rcmd_count        (rcmd_share[14:10]),
    .rd_valid          (rd_valid[2]),
    .rd_data           (rd_data[767:512]),
    .rd_batch          (rd_batch[20:14]),
    .rel_valid         (rel_valid[2]),
    .rel_node          (rel_node[17:12]),
    .rel_done          (rel_done[2]),
    .rel_overflow      (rel_overflow[2]),
    .rel_overflow_node (rel_overflow_node[17:12]),
    .cfg_valid         (node_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata)
  );

  wgs_bank u_bank3 (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:6]),
    .scan_out          (scan_out[7:6]),
    .wr_valid          (wr_valid[15:12]),
    .wr_node           (wr_node),
    .wr_data           (wr_data),
    .wr_credit         (wr_credit[11:9]),
    .rcmd_valid        (rcmd_valid),
    .rcmd_node         (rcmd_node),
    .rcmd_batch        (rcmd_batch),
    .rcmd_count        (rcmd_share[19:15]),
    .rd_valid          (rd_valid[3]),
    .rd_data           (rd_data[1023:768]),
    .rd_batch          (rd_batch[27:21]),
    .rel_valid         (rel_valid[3]),
    .rel_node          (rel_node[23:18]),
    .rel_done          (rel_done[3]),
    .rel_overflow      (rel_overflow[3]),
    .rel_overflow_node (rel_overflow_node[23:18]),
    .cfg_valid         (node_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata)
  );

  // LEDGER AND BATCHES
  wgs_resv u_resv (
    .clk               (clk),
    .rst_n             (partition_rst_n),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[9:8]),
    .scan_out          (scan_out[9:8]),
    .cmt_valid         (cmt_valid),
    .cmt_node          (cmt_node),
    .req_valid         (req_valid),
    .req_node          (req_node),
    .req_count         (req_count),
    .grant_valid       (grant_valid),
    .grant_ok          (grant_ok),
    .cpl_valid         (cpl_valid),
    .cpl_node          (cpl_node),
    .cpl_count         (cpl_count),
    .desc_valid        (desc_valid),
    .desc_data         (desc_data),
    .credit_desc       (credit_desc),
    .credit_rec        (credit_rec),
    .rcmd_valid        (rcmd_valid),
    .rcmd_node         (rcmd_node),
    .rcmd_batch        (rcmd_batch),
    .rcmd_share        (rcmd_share),
    .rel_valid         (rel_valid),
    .rel_node          (rel_node),
    .rel_done          (rel_done),
    .rel_overflow      (rel_overflow),
    .rel_overflow_node (rel_overflow_node),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // DISPATCHER PORTS
  assign dsp_resv_ready = ready;
  assign dsp_cpl_ready  = ready;

  wgs_top_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (main_rst_n),
    .ready           (ready),
    .dsp_resv_valid  (dsp_resv_valid),
    .dsp_resv_node   (dsp_resv_node),
    .dsp_resv_count  (dsp_resv_count),
    .dsp_cpl_valid   (dsp_cpl_valid),
    .dsp_cpl_node    (dsp_cpl_node),
    .dsp_cpl_count   (dsp_cpl_count),
    .dsp_desc_credit (dsp_desc_credit),
    .dsp_rec_credit  (dsp_rec_credit),
    .dsp_grant_valid (dsp_grant_valid),
    .dsp_grant_ok    (dsp_grant_ok),
    .dsp_desc_valid  (dsp_desc_valid),
    .dsp_desc_data   (dsp_desc_data),
    .req_valid       (req_valid),
    .req_node        (req_node),
    .req_count       (req_count),
    .cpl_valid       (cpl_valid),
    .cpl_node        (cpl_node),
    .cpl_count       (cpl_count),
    .credit_desc     (credit_desc),
    .credit_rec      (credit_rec),
    .grant_valid     (grant_valid),
    .grant_ok        (grant_ok),
    .desc_valid      (desc_valid),
    .desc_data       (desc_data)
  );

  // NORTH STRIP
  wgs_top_egress u_egress (
    .clk           (clk),
    .rst_n         (main_rst_n),
    .ready         (ready),
    .scan_en       (scan_en),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_batch      (rd_batch),
    .dsp_rec_valid (dsp_rec_valid),
    .dsp_rec_data  (dsp_rec_data),
    .dsp_rec_batch (dsp_rec_batch)
  );

  wgs_top_passthrough u_pt_stage1 (
    .clk (clk),
    .d   (pt_in),
    .q   (pt_middle)
  );

  wgs_top_passthrough u_pt_stage2 (
    .clk (clk),
    .d   (pt_middle),
    .q   (pt_out)
  );

  // REGISTER PORT
  wgs_regif u_regif (
    .reg_clk     (reg_clk),
    .rst_n       (reg_domain_rst_n),
    .main_rst_n  (main_reg_rst_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata)
  );

  wgs_top_cfg u_cfg (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .ready        (ready),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_rdata  (cross_rdata),
    .cfg_valid    (cfg_valid),
    .node_valid   (node_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .resv_ack     (cfg_ack),
    .resv_rdata   (cfg_rdata),
    .parity_drop  (parity_drop),
    .invalid_drop (invalid_drop)
  );

  // TOP SCAN CHAINS
  // Chains 10 to 15 are stitched by the flow.
  assign scan_out[15:10] = 6'b000000;

endmodule
