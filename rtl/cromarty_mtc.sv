// Cromarty-MTC tracked-object classifier, one camera's hard macro.
module cromarty_mtc (
  // CLOCKS AND RESETS
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         chain_rst_n,

  // PATCH STREAM
  input  logic         patch_valid,
  input  logic [127:0] patch_data,
  input  logic         patch_last,
  output logic         patch_ready,

  // RESULT CHAIN
  input  logic         chain_in_valid,
  input  logic [63:0]  chain_in_data,
  output logic         chain_in_ready,
  output logic         chain_out_valid,
  output logic [63:0]  chain_out_data,
  input  logic         chain_out_ready,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic chain_reset_n;
  logic fab_reset_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  reset_sync u_chain_reset_sync (
    .clk        (core_clk),
    .rst_n      (chain_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (chain_reset_n)
  );

  reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fab_reset_n)
  );

  // Scan chains are stitched after placement.
  assign scan_out = 16'h0000;

  // CONTROL
  logic         run;
  logic [2:0]   camera;
  logic [14:0]  gate;
  logic [13:0]  exit_y;
  logic         ingress_idle;
  logic         track_idle;
  logic         buffers_full;

  logic         cross_req;
  logic [15:2]  cross_addr;
  logic         cross_write;
  logic [31:0]  cross_wdata;
  logic         cross_ack;
  logic         cross_link;
  logic [31:0]  cross_rdata;
  logic         cross_error;

  logic         cnt_blob_accepted;
  logic         cnt_crc_error;
  logic         cnt_length_error;
  logic         cnt_frame_gap;
  logic         cnt_blob_dropped;
  logic         cnt_record;
  logic         cnt_frame;

  logic         weight_wr_en;
  logic [8:0]   weight_wr_addr;
  logic [255:0] weight_wr_data;
  logic [96*16-1:0] rq_scale;
  logic [96*5-1:0]  rq_shift;

  // EVENTS AND JOBS
  logic         ev_valid;
  logic         ev_ready;
  logic         ev_kind;
  logic [15:0]  ev_frame;
  logic [13:0]  ev_x;
  logic [13:0]  ev_y;
  logic         ev_buf;
  logic [1:0]   buf_release;

  logic         patch_start;
  logic         patch_sel;
  logic         head_start;
  logic [255:0] head_in;
  logic         engine_busy;
  logic         embed_valid;
  logic [255:0] embed;
  logic         head_valid;
  logic [3:0]   head_class;
  logic [7:0]   head_score;

  logic         patch_rd_en;
  logic         patch_rd_sel;
  logic [7:0]   patch_rd_addr;
  logic [127:0] patch_rd_data;

  logic         local_valid;
  logic [63:0]  local_data;
  logic         local_ready;

  // TRACK INTERNALS
  logic         blob_valid;
  logic         blob_ready;
  logic [13:0]  blob_x;
  logic [13:0]  blob_y;
  logic [14:0]  blob_gate;
  logic         result_valid;
  logic [5:0]   result_slot;
  logic         result_new;
  logic         result_drop;
  logic         sweep_read;
  logic         sweep_write;
  logic [5:0]   sweep_slot;
  logic [13:0]  sweep_px;
  logic [13:0]  sweep_py;
  logic         sweep_live;
  logic         sweep_reported;
  logic [13:0]  slot_px;
  logic [13:0]  slot_py;
  logic [13:0]  slot_mx;
  logic [13:0]  slot_my;
  logic         slot_live;
  logic         slot_reserved;
  logic         slot_claimed;
  logic         slot_reported;
  logic         exit_valid;
  logic         exit_ready;
  logic [5:0]   exit_slot;
  logic [5:0]   exit_count;
  logic [11:0]  exit_pixel_x;
  logic [11:0]  exit_pixel_y;
  logic [15:0]  exit_frame;
  logic         sum_valid;
  logic [15:0]  sum_value;
  logic         exit_idle;

  // MEMORY PORTS
  logic         wram0_en;
  logic         wram0_we;
  logic [7:0]   wram0_addr;
  logic [255:0] wram0_wdata;
  logic [255:0] wram0_rdata;
  logic         wram1_en;
  logic         wram1_we;
  logic [7:0]   wram1_addr;
  logic [255:0] wram1_wdata;
  logic [255:0] wram1_rdata;
  logic         pram0_en;
  logic         pram0_we;
  logic [7:0]   pram0_addr;
  logic [127:0] pram0_wdata;
  logic [127:0] pram0_rdata;
  logic         pram1_en;
  logic         pram1_we;
  logic [7:0]   pram1_addr;
  logic [127:0] pram1_wdata;
  logic [127:0] pram1_rdata;
  logic         act0_en;
  logic         act0_we;
  logic [7:0]   act0_addr;
  logic [127:0] act0_wdata;
  logic [127:0] act0_rdata;
  logic         act1_en;
  logic         act1_we;
  logic [7:0]   act1_addr;
  logic [63:0]  act1_wdata;
  logic [63:0]  act1_rdata;
  logic         sum0_en;
  logic         sum0_we;
  logic [5:0]   sum0_addr;
  logic [255:0] sum0_wdata;
  logic [255:0] sum0_rdata;
  logic         sum1_en;
  logic         sum1_we;
  logic [5:0]   sum1_addr;
  logic [255:0] sum1_wdata;
  logic [255:0] sum1_rdata;
  logic         meta_en;
  logic         meta_we;
  logic [5:0]   meta_addr;
  logic [27:0]  meta_wdata;
  logic [27:0]  meta_rdata;

  // PATCH INGRESS
  patch_ingress u_patch_ingress (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .patch_valid       (patch_valid),
    .patch_data        (patch_data),
    .patch_last        (patch_last),
    .patch_ready       (patch_ready),
    .run               (run),
    .idle              (ingress_idle),
    .buffers_full      (buffers_full),
    .ev_valid          (ev_valid),
    .ev_ready          (ev_ready),
    .ev_kind           (ev_kind),
    .ev_frame          (ev_frame),
    .ev_x              (ev_x),
    .ev_y              (ev_y),
    .ev_buf            (ev_buf),
    .buf_release       (buf_release),
    .patch_rd_en       (patch_rd_en),
    .patch_rd_sel      (patch_rd_sel),
    .patch_rd_addr     (patch_rd_addr),
    .patch_rd_data     (patch_rd_data),
    .pram0_en          (pram0_en),
    .pram0_we          (pram0_we),
    .pram0_addr        (pram0_addr),
    .pram0_wdata       (pram0_wdata),
    .pram0_rdata       (pram0_rdata),
    .pram1_en          (pram1_en),
    .pram1_we          (pram1_we),
    .pram1_addr        (pram1_addr),
    .pram1_wdata       (pram1_wdata),
    .pram1_rdata       (pram1_rdata),
    .cnt_blob_accepted (cnt_blob_accepted),
    .cnt_crc_error     (cnt_crc_error),
    .cnt_length_error  (cnt_length_error),
    .cnt_frame_gap     (cnt_frame_gap)
  );

  // TRACK UNITS
  track_update u_track_update (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .ev_valid         (ev_valid),
    .ev_ready         (ev_ready),
    .ev_kind          (ev_kind),
    .ev_frame         (ev_frame),
    .ev_x             (ev_x),
    .ev_y             (ev_y),
    .ev_buf           (ev_buf),
    .buf_release      (buf_release),
    .idle             (track_idle),
    .patch_start      (patch_start),
    .patch_sel        (patch_sel),
    .busy             (engine_busy),
    .embed_valid      (embed_valid),
    .embed            (embed),
    .cnt_blob_dropped (cnt_blob_dropped),
    .cnt_frame        (cnt_frame),
    .gate             (gate),
    .exit_y           (exit_y),
    .blob_valid       (blob_valid),
    .blob_ready       (blob_ready),
    .blob_x           (blob_x),
    .blob_y           (blob_y),
    .blob_gate        (blob_gate),
    .result_valid     (result_valid),
    .result_slot      (result_slot),
    .result_new       (result_new),
    .result_drop      (result_drop),
    .sweep_read       (sweep_read),
    .sweep_write      (sweep_write),
    .sweep_slot       (sweep_slot),
    .sweep_px         (sweep_px),
    .sweep_py         (sweep_py),
    .sweep_live       (sweep_live),
    .sweep_reported   (sweep_reported),
    .slot_px          (slot_px),
    .slot_py          (slot_py),
    .slot_mx          (slot_mx),
    .slot_my          (slot_my),
    .slot_live        (slot_live),
    .slot_reserved    (slot_reserved),
    .slot_claimed     (slot_claimed),
    .slot_reported    (slot_reported),
    .exit_valid       (exit_valid),
    .exit_ready       (exit_ready),
    .exit_slot        (exit_slot),
    .exit_count       (exit_count),
    .exit_pixel_x     (exit_pixel_x),
    .exit_pixel_y     (exit_pixel_y),
    .exit_frame       (exit_frame),
    .sum_valid        (sum_valid),
    .sum_value        (sum_value),
    .exit_idle        (exit_idle),
    .sum0_en          (sum0_en),
    .sum0_we          (sum0_we),
    .sum0_addr        (sum0_addr),
    .sum0_wdata       (sum0_wdata),
    .sum0_rdata       (sum0_rdata),
    .sum1_en          (sum1_en),
    .sum1_we          (sum1_we),
    .sum1_addr        (sum1_addr),
    .sum1_wdata       (sum1_wdata),
    .sum1_rdata       (sum1_rdata),
    .meta_en          (meta_en),
    .meta_we          (meta_we),
    .meta_addr        (meta_addr),
    .meta_wdata       (meta_wdata),
    .meta_rdata       (meta_rdata)
  );

  track_assoc u_track_assoc (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .blob_valid     (blob_valid),
    .blob_ready     (blob_ready),
    .blob_x         (blob_x),
    .blob_y         (blob_y),
    .gate           (blob_gate),
    .result_valid   (result_valid),
    .result_slot    (result_slot),
    .result_new     (result_new),
    .result_drop    (result_drop),
    .sweep_read     (sweep_read),
    .sweep_write    (sweep_write),
    .sweep_slot     (sweep_slot),
    .sweep_px       (sweep_px),
    .sweep_py       (sweep_py),
    .sweep_live     (sweep_live),
    .sweep_reported (sweep_reported),
    .slot_px        (slot_px),
    .slot_py        (slot_py),
    .slot_mx        (slot_mx),
    .slot_my        (slot_my),
    .slot_live      (slot_live),
    .slot_reserved  (slot_reserved),
    .slot_claimed   (slot_claimed),
    .slot_reported  (slot_reported)
  );

  exit_classify u_exit_classify (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .exit_valid   (exit_valid),
    .exit_ready   (exit_ready),
    .exit_slot    (exit_slot),
    .exit_count   (exit_count),
    .exit_pixel_x (exit_pixel_x),
    .exit_pixel_y (exit_pixel_y),
    .exit_frame   (exit_frame),
    .sum_valid    (sum_valid),
    .sum_value    (sum_value),
    .exit_idle    (exit_idle),
    .head_start   (head_start),
    .head_in      (head_in),
    .busy         (engine_busy),
    .head_valid   (head_valid),
    .head_class   (head_class),
    .head_score   (head_score),
    .camera       (camera),
    .local_valid  (local_valid),
    .local_data   (local_data),
    .local_ready  (local_ready),
    .cnt_record   (cnt_record)
  );

  // CONVOLUTION ENGINE
  conv_engine u_conv_engine (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .patch_start    (patch_start),
    .patch_sel      (patch_sel),
    .head_start     (head_start),
    .head_in        (head_in),
    .busy           (engine_busy),
    .embed_valid    (embed_valid),
    .embed          (embed),
    .head_valid     (head_valid),
    .head_class     (head_class),
    .head_score     (head_score),
    .patch_rd_en    (patch_rd_en),
    .patch_rd_sel   (patch_rd_sel),
    .patch_rd_addr  (patch_rd_addr),
    .patch_rd_data  (patch_rd_data),
    .weight_wr_en   (weight_wr_en),
    .weight_wr_addr (weight_wr_addr),
    .weight_wr_data (weight_wr_data),
    .rq_scale       (rq_scale),
    .rq_shift       (rq_shift),
    .wram0_en       (wram0_en),
    .wram0_we       (wram0_we),
    .wram0_addr     (wram0_addr),
    .wram0_wdata    (wram0_wdata),
    .wram0_rdata    (wram0_rdata),
    .wram1_en       (wram1_en),
    .wram1_we       (wram1_we),
    .wram1_addr     (wram1_addr),
    .wram1_wdata    (wram1_wdata),
    .wram1_rdata    (wram1_rdata),
    .act0_en        (act0_en),
    .act0_we        (act0_we),
    .act0_addr      (act0_addr),
    .act0_wdata     (act0_wdata),
    .act0_rdata     (act0_rdata),
    .act1_en        (act1_en),
    .act1_we        (act1_we),
    .act1_addr      (act1_addr),
    .act1_wdata     (act1_wdata),
    .act1_rdata     (act1_rdata)
  );

  // RESULT CHAIN
  result_chain u_result_chain (
    .clk             (core_clk),
    .rst_n           (chain_reset_n),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_in_ready  (chain_in_ready),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .chain_out_ready (chain_out_ready),
    .local_valid     (local_valid),
    .local_data      (local_data),
    .local_ready     (local_ready)
  );

  // REGISTER ACCESS
  ahb_slave u_ahb_slave (
    .clk           (fab_clk),
    .rst_n         (fab_reset_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .cross_req     (cross_req),
    .cross_addr    (cross_addr),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_link    (cross_link),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error)
  );

  csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .cross_req         (cross_req),
    .cross_addr        (cross_addr),
    .cross_write       (cross_write),
    .cross_wdata       (cross_wdata),
    .cross_ack         (cross_ack),
    .cross_link        (cross_link),
    .cross_rdata       (cross_rdata),
    .cross_error       (cross_error),
    .run               (run),
    .camera            (camera),
    .gate              (gate),
    .exit_y            (exit_y),
    .ingress_idle      (ingress_idle),
    .track_idle        (track_idle),
    .buffers_full      (buffers_full),
    .weight_wr_en      (weight_wr_en),
    .weight_wr_addr    (weight_wr_addr),
    .weight_wr_data    (weight_wr_data),
    .rq_scale          (rq_scale),
    .rq_shift          (rq_shift),
    .cnt_blob_accepted (cnt_blob_accepted),
    .cnt_crc_error     (cnt_crc_error),
    .cnt_length_error  (cnt_length_error),
    .cnt_frame_gap     (cnt_frame_gap),
    .cnt_blob_dropped  (cnt_blob_dropped),
    .cnt_record        (cnt_record),
    .cnt_frame         (cnt_frame)
  );

  // MEMORIES
  ram_256x256 u_weight_ram0 (
    .clk   (core_clk),
    .en    (wram0_en),
    .we    (wram0_we),
    .addr  (wram0_addr),
    .wdata (wram0_wdata),
    .rdata (wram0_rdata)
  );

  ram_256x256 u_weight_ram1 (
    .clk   (core_clk),
    .en    (wram1_en),
    .we    (wram1_we),
    .addr  (wram1_addr),
    .wdata (wram1_wdata),
    .rdata (wram1_rdata)
  );

  ram_256x128 u_patch_ram0 (
    .clk   (core_clk),
    .en    (pram0_en),
    .we    (pram0_we),
    .addr  (pram0_addr),
    .wdata (pram0_wdata),
    .rdata (pram0_rdata)
  );

  ram_256x128 u_patch_ram1 (
    .clk   (core_clk),
    .en    (pram1_en),
    .we    (pram1_we),
    .addr  (pram1_addr),
    .wdata (pram1_wdata),
    .rdata (pram1_rdata)
  );

  ram_256x128 u_act_ram0 (
    .clk   (core_clk),
    .en    (act0_en),
    .we    (act0_we),
    .addr  (act0_addr),
    .wdata (act0_wdata),
    .rdata (act0_rdata)
  );

  ram_256x64 u_act_ram1 (
    .clk   (core_clk),
    .en    (act1_en),
    .we    (act1_we),
    .addr  (act1_addr),
    .wdata (act1_wdata),
    .rdata (act1_rdata)
  );

  ram_64x256 u_sum_ram0 (
    .clk   (core_clk),
    .en    (sum0_en),
    .we    (sum0_we),
    .addr  (sum0_addr),
    .wdata (sum0_wdata),
    .rdata (sum0_rdata)
  );

  ram_64x256 u_sum_ram1 (
    .clk   (core_clk),
    .en    (sum1_en),
    .we    (sum1_we),
    .addr  (sum1_addr),
    .wdata (sum1_wdata),
    .rdata (sum1_rdata)
  );

  ram_64x28 u_meta_ram (
    .clk   (core_clk),
    .en    (meta_en),
    .we    (meta_we),
    .addr  (meta_addr),
    .wdata (meta_wdata),
    .rdata (meta_rdata)
  );

endmodule
