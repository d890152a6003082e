// Tomelloso-MC top level with the AXI4 front end, slot arbitration and SDRAM command path.
module tomelloso_mc #(
  parameter int          HEAD_DEPTH   = 2,
  parameter logic [2:0]  RING_NODE_ID = 3'd1
) (
  input  logic         clk,
  input  logic         rst_n,

  // AXI4 slave
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // SDRAM PHY
  output logic         phy_cs_n,
  output logic         phy_ras_n,
  output logic         phy_cas_n,
  output logic         phy_we_n,
  output logic         phy_cke,
  output logic [1:0]   phy_ba,
  output logic [13:0]  phy_addr,
  output logic [143:0] phy_wrdata,
  output logic         phy_wrdata_en,
  input  logic [143:0] phy_rddata,
  input  logic         phy_rddata_valid,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // RESETS
  logic core_rst_n;
  logic ring_core_rst_n;

  tmc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  tmc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_core_rst_n)
  );

  // Scan chains are stitched after placement; WSTRB is not used by design.
  assign scan_out = 9'd0;

  // CONFIGURATION
  logic         access_req;
  logic         access_write;
  logic [9:0]   access_addr;
  logic [15:0]  access_wdata;
  logic         access_ack;
  logic [31:0]  access_rdata;
  logic         core_ready;
  logic [191:0] cfg_rate;
  logic [127:0] cfg_burst;
  logic [3:0]   cfg_trcd;
  logic [3:0]   cfg_trp;
  logic [3:0]   cfg_tras;
  logic [4:0]   cfg_trc;
  logic [3:0]   cfg_twr;
  logic [5:0]   cfg_trfc;
  logic [3:0]   cfg_tmrd;
  logic [15:0]  cfg_trefi;
  logic         table_wr_en;
  logic [7:0]   table_wr_slot;
  logic [4:0]   table_wr_data;
  logic [7:0]   table_rd_slot;
  logic [4:0]   table_rd_data;
  logic [1:0]   ecc_corrected_inc;
  logic [1:0]   ecc_uncorrectable_inc;
  logic         queue_parity_inc;
  logic [143:0] credit_left_value;
  logic [15:0]  owed_mask;
  logic [15:0]  credit_mask;
  logic [319:0] bucket_level;
  logic         init_done;

  tmc_ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_ack     (access_ack),
    .access_rdata   (access_rdata),
    .core_ready     (core_ready)
  );

  tmc_config u_config (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .access_req            (access_req),
    .access_write          (access_write),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_ack            (access_ack),
    .access_rdata          (access_rdata),
    .core_ready            (core_ready),
    .cfg_rate              (cfg_rate),
    .cfg_burst             (cfg_burst),
    .cfg_trcd              (cfg_trcd),
    .cfg_trp               (cfg_trp),
    .cfg_tras              (cfg_tras),
    .cfg_trc               (cfg_trc),
    .cfg_twr               (cfg_twr),
    .cfg_trfc              (cfg_trfc),
    .cfg_tmrd              (cfg_tmrd),
    .cfg_trefi             (cfg_trefi),
    .table_wr_en           (table_wr_en),
    .table_wr_slot         (table_wr_slot),
    .table_wr_data         (table_wr_data),
    .table_rd_slot         (table_rd_slot),
    .table_rd_data         (table_rd_data),
    .init_done             (init_done),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc),
    .queue_parity_inc      (queue_parity_inc),
    .credit_left_value     (credit_left_value),
    .bucket_level          (bucket_level)
  );

  // AXI FRONT END AND BUFFERS
  logic         enq_valid;
  logic [3:0]   enq_client;
  logic [31:0]  enq_entry;
  logic [15:0]  queue_full;
  logic [63:0]  wb_line_ready;
  logic         rb_line_free;
  logic [5:0]   rb_next_line;
  logic         col_valid;
  logic         col_write;
  logic [3:0]   col_client;
  logic [5:0]   col_line;
  logic         err_valid;
  logic         err_write;
  logic [3:0]   err_client;
  logic [7:0]   err_len;
  logic         r_order_full;
  logic         b_order_full;
  logic         wb_write_en;
  logic [5:0]   wb_write_line;
  logic [1:0]   wb_write_beat;
  logic [127:0] wb_write_data;
  logic         wb_done;
  logic [5:0]   wb_done_line;
  logic [3:0]   wb_done_client;
  logic         rb_read_en;
  logic [5:0]   rb_read_line;
  logic [1:0]   rb_read_beat;
  logic [127:0] rb_read_data;
  logic         rb_read_error;
  logic         rb_line_landed;

  tmc_axi_front u_axi_front (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_awsize     (axi_awsize),
    .axi_awburst    (axi_awburst),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .enq_valid      (enq_valid),
    .enq_client     (enq_client),
    .enq_entry      (enq_entry),
    .queue_full     (queue_full),
    .init_done      (init_done),
    .wb_line_ready  (wb_line_ready),
    .rb_line_free   (rb_line_free),
    .rb_next_line   (rb_next_line),
    .col_valid      (col_valid),
    .col_write      (col_write),
    .col_client     (col_client),
    .err_valid      (err_valid),
    .err_write      (err_write),
    .err_client     (err_client),
    .err_len        (err_len),
    .r_order_full   (r_order_full),
    .b_order_full   (b_order_full),
    .wb_write_en    (wb_write_en),
    .wb_write_line  (wb_write_line),
    .wb_write_beat  (wb_write_beat),
    .wb_write_data  (wb_write_data),
    .wb_done        (wb_done),
    .wb_done_line   (wb_done_line),
    .wb_done_client (wb_done_client),
    .rb_read_en     (rb_read_en),
    .rb_read_line   (rb_read_line),
    .rb_read_beat   (rb_read_beat),
    .rb_read_data   (rb_read_data),
    .rb_read_error  (rb_read_error),
    .rb_line_landed (rb_line_landed)
  );

  tmc_write_buffer u_write_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .wb_write_en    (wb_write_en),
    .wb_write_line  (wb_write_line),
    .wb_write_beat  (wb_write_beat),
    .wb_write_data  (wb_write_data),
    .col_valid      (col_valid),
    .col_write      (col_write),
    .col_client     (col_client),
    .col_line       (col_line),
    .phy_wrdata     (phy_wrdata),
    .phy_wrdata_en  (phy_wrdata_en),
    .wb_done        (wb_done),
    .wb_done_line   (wb_done_line),
    .wb_done_client (wb_done_client)
  );

  tmc_read_buffer u_read_buffer (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .phy_rddata            (phy_rddata),
    .phy_rddata_valid      (phy_rddata_valid),
    .rb_read_en            (rb_read_en),
    .rb_read_line          (rb_read_line),
    .rb_read_beat          (rb_read_beat),
    .rb_read_data          (rb_read_data),
    .rb_read_error         (rb_read_error),
    .rb_line_landed        (rb_line_landed),
    .ecc_corrected_inc     (ecc_corrected_inc),
    .ecc_uncorrectable_inc (ecc_uncorrectable_inc)
  );

  // COMMAND QUEUE AND CLIENT HEADS
  logic [15:0]  pop;
  logic [15:0]  head_push_bypass;
  logic [15:0]  head_push_refill;
  logic [31:0]  refill_entry;
  logic [47:0]  head_count;
  logic [511:0] head_oldest;
  logic [511:0] head_second;

  tmc_cmd_queue #(
    .HEAD_DEPTH (HEAD_DEPTH)
  ) u_cmd_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .enq_valid        (enq_valid),
    .enq_client       (enq_client),
    .enq_entry        (enq_entry),
    .queue_full       (queue_full),
    .pop              (pop),
    .head_push_bypass (head_push_bypass),
    .head_push_refill (head_push_refill),
    .refill_entry     (refill_entry),
    .parity_error     (queue_parity_inc)
  );

  for (genvar c = 0; c < 16; c++) begin : g_head
    tmc_client_head #(
      .HEAD_DEPTH (HEAD_DEPTH)
    ) u_head (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .push_bypass  (head_push_bypass[c]),
      .push_refill  (head_push_refill[c]),
      .bypass_entry (enq_entry[31:1]),
      .refill_entry (refill_entry[31:1]),
      .pop          (pop[c]),
      .count        (head_count[3*c +: 3]),
      .oldest       (head_oldest[32*c +: 32]),
      .second       (head_second[32*c +: 32])
    );
  end

  // SLOT TIMING AND BUCKETS
  logic         phase0;
  logic         phase1;
  logic         phase2;
  logic         phase3;
  logic         ext1;
  logic         ext2;
  logic         slot_first;
  logic         frame_first;
  logic         reserved_cur;
  logic [15:0]  owner_cur_mask;
  logic [3:0]   owner_next1;
  logic         reserved_next1;
  logic [15:0]  owner_next1_mask;
  logic [3:0]   owner_next2;
  logic         reserved_next2;
  logic [143:0] reserved_count;
  logic [15:0]  budget_two;
  logic         gnt_valid;
  logic [15:0]  gnt_onehot;
  logic         gnt_write;
  logic [1:0]   gnt_bank;
  logic [6:0]   gnt_col;
  logic         gnt_ext;
  logic [1:0]   gr_bank;
  logic [6:0]   gr_col;
  logic [15:0]  row_ready;

  tmc_frame_table u_frame_table (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .table_wr_en    (table_wr_en),
    .table_wr_slot  (table_wr_slot),
    .table_wr_data  (table_wr_data),
    .table_rd_slot  (table_rd_slot),
    .table_rd_data  (table_rd_data),
    .ext_start      (gnt_ext),
    .phase0         (phase0),
    .phase1         (phase1),
    .phase2         (phase2),
    .phase3         (phase3),
    .ext1           (ext1),
    .ext2           (ext2),
    .slot_first     (slot_first),
    .frame_first    (frame_first),
    .reserved_cur     (reserved_cur),
    .owner_cur_mask   (owner_cur_mask),
    .owner_next1      (owner_next1),
    .reserved_next1   (reserved_next1),
    .owner_next1_mask (owner_next1_mask),
    .owner_next2      (owner_next2),
    .reserved_next2   (reserved_next2),
    .reserved_count   (reserved_count)
  );

  tmc_regulator u_regulator (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cfg_rate     (cfg_rate),
    .cfg_burst    (cfg_burst),
    .grant_valid  (gnt_valid),
    .grant_onehot (gnt_onehot),
    .bucket_level (bucket_level),
    .budget_two   (budget_two)
  );

  // ARBITER AND BANK TRACKER
  tmc_arbiter u_arbiter (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .phase1            (phase1),
    .phase2            (phase2),
    .phase3            (phase3),
    .ext2              (ext2),
    .slot_first        (slot_first),
    .frame_first       (frame_first),
    .owner_cur_mask    (owner_cur_mask),
    .owner_next1       (owner_next1),
    .reserved_next1    (reserved_next1),
    .owner_next2       (owner_next2),
    .reserved_next2    (reserved_next2),
    .reserved_count    (reserved_count),
    .head_count        (head_count),
    .head_oldest       (head_oldest),
    .budget_two        (budget_two),
    .row_ready         (row_ready),
    .wb_line_ready     (wb_line_ready),
    .rb_line_free      (rb_line_free),
    .rb_next_line      (rb_next_line),
    .r_order_full      (r_order_full),
    .b_order_full      (b_order_full),
    .gnt_valid         (gnt_valid),
    .gnt_onehot        (gnt_onehot),
    .gnt_write         (gnt_write),
    .gnt_bank          (gnt_bank),
    .gnt_col           (gnt_col),
    .gnt_ext           (gnt_ext),
    .gr_bank           (gr_bank),
    .gr_col            (gr_col),
    .pop               (pop),
    .col_valid         (col_valid),
    .col_write         (col_write),
    .col_client        (col_client),
    .col_line          (col_line),
    .err_valid         (err_valid),
    .err_write         (err_write),
    .err_client        (err_client),
    .err_len           (err_len),
    .credit_left_value (credit_left_value),
    .owed_mask         (owed_mask),
    .credit_mask       (credit_mask)
  );

  tmc_bank_tracker u_bank_tracker (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_trcd       (cfg_trcd),
    .cfg_trp        (cfg_trp),
    .cfg_tras       (cfg_tras),
    .cfg_trc        (cfg_trc),
    .cfg_twr        (cfg_twr),
    .cfg_trfc       (cfg_trfc),
    .cfg_tmrd       (cfg_tmrd),
    .cfg_trefi      (cfg_trefi),
    .phase0         (phase0),
    .phase1         (phase1),
    .phase2         (phase2),
    .phase3         (phase3),
    .ext1           (ext1),
    .ext2           (ext2),
    .reserved_cur     (reserved_cur),
    .owner_cur_mask   (owner_cur_mask),
    .owner_next1_mask (owner_next1_mask),
    .owed_mask        (owed_mask),
    .credit_mask      (credit_mask),
    .head_count     (head_count),
    .head_oldest    (head_oldest),
    .head_second    (head_second),
    .budget_two     (budget_two),
    .pop            (pop),
    .gnt_valid      (gnt_valid),
    .gnt_write      (gnt_write),
    .gnt_bank       (gnt_bank),
    .gnt_col        (gnt_col),
    .gnt_ext        (gnt_ext),
    .gr_bank        (gr_bank),
    .gr_col         (gr_col),
    .phy_cs_n       (phy_cs_n),
    .phy_ras_n      (phy_ras_n),
    .phy_cas_n      (phy_cas_n),
    .phy_we_n       (phy_we_n),
    .phy_cke        (phy_cke),
    .phy_ba         (phy_ba),
    .phy_addr       (phy_addr),
    .init_done      (init_done),
    .row_ready      (row_ready)
  );

endmodule
