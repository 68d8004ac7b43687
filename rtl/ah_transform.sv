// IPsec AH transform engine: AES-XCBC-MAC-96 ICV insertion and check with in-order release.
module ah_transform #(
  parameter int NUM_ENGINES = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ctrl_clk,
  input  logic         ctrl_rst_n,

  // PACKET INPUT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [3:0]   in_last_bytes,
  input  logic [7:0]   in_sa_index,
  input  logic         in_egress,
  input  logic [5:0]   in_l3_offset,
  input  logic         in_esn,        // reserved for extended sequence numbers
  input  logic [31:0]  in_seq_high,   // reserved for extended sequence numbers

  // PACKET OUTPUT
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_sop,
  output logic         out_eop,
  output logic [3:0]   out_last_bytes,
  output logic [3:0]   out_status,

  // REGISTER PORT
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched after synthesis, so the RTL only holds the ports.
  assign scan_out = 8'd0;

  // RESETS
  logic core_rst_n_sync;
  logic ctrl_rst_n_sync;

  ah_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  ah_reset_sync u_ctrl_reset (
    .clk       (ctrl_clk),
    .rst_n_in  (ctrl_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ctrl_rst_n_sync)
  );

  // INPUT STAGE
  logic         raw_write;
  logic [127:0] raw_data;
  logic         raw_full;
  logic         beat_valid;
  logic         beat_ready;
  logic [127:0] beat_data;
  logic         beat_sop;
  logic         beat_eop;
  logic [3:0]   beat_last_bytes;
  logic [7:0]   beat_sa_index;
  logic         beat_egress;
  logic [5:0]   beat_l3_offset;
  logic [6:0]   beat_tag;
  logic         release_valid;
  logic [6:0]   release_tag;
  logic         event_rx;

  ah_input_stage u_input_stage (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_data         (in_data),
    .in_sop          (in_sop),
    .in_eop          (in_eop),
    .in_last_bytes   (in_last_bytes),
    .in_sa_index     (in_sa_index),
    .in_egress       (in_egress),
    .in_l3_offset    (in_l3_offset),
    .raw_write       (raw_write),
    .raw_data        (raw_data),
    .raw_full        (raw_full),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_last_bytes (beat_last_bytes),
    .beat_sa_index   (beat_sa_index),
    .beat_egress     (beat_egress),
    .beat_l3_offset  (beat_l3_offset),
    .beat_tag        (beat_tag),
    .release_valid   (release_valid),
    .event_rx        (event_rx)
  );

  // MASK AND ALIGN, WITH THE PARSER INSIDE
  logic         copy_wr_valid;
  logic         copy_wr_ready;
  logic [127:0] copy_wr_data;
  logic [8:0]   copy_wr_ptr;
  logic         align_copy_live;
  logic [8:0]   align_copy_ptr;
  logic         desc_valid;
  logic         desc_ready;
  logic [6:0]   desc_tag;
  logic [7:0]   desc_sa_index;
  logic         desc_egress;
  logic         desc_mac;
  logic [3:0]   desc_status;
  logic [8:0]   desc_copy_base;
  logic [6:0]   desc_blocks;
  logic [4:0]   desc_last_bytes;
  logic [95:0]  desc_icv_rx;
  logic [27:0]  desc_info;

  ah_mask_align u_mask_align (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .beat_valid      (beat_valid),
    .beat_ready      (beat_ready),
    .beat_data       (beat_data),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_last_bytes (beat_last_bytes),
    .beat_sa_index   (beat_sa_index),
    .beat_egress     (beat_egress),
    .beat_l3_offset  (beat_l3_offset),
    .beat_tag        (beat_tag),
    .copy_wr_valid   (copy_wr_valid),
    .copy_wr_ready   (copy_wr_ready),
    .copy_wr_data    (copy_wr_data),
    .copy_wr_ptr     (copy_wr_ptr),
    .copy_live       (align_copy_live),
    .copy_ptr        (align_copy_ptr),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_tag        (desc_tag),
    .desc_sa_index   (desc_sa_index),
    .desc_egress     (desc_egress),
    .desc_mac        (desc_mac),
    .desc_status     (desc_status),
    .desc_copy_base  (desc_copy_base),
    .desc_blocks     (desc_blocks),
    .desc_last_bytes (desc_last_bytes),
    .desc_icv_rx     (desc_icv_rx),
    .desc_info       (desc_info)
  );

  // KEY STORE
  logic         key_rd_req;
  logic [7:0]   key_rd_sa;
  logic         key_rd_grant;
  logic         key_rd_data_valid;
  logic [127:0] key_k1;
  logic [127:0] key_k2;
  logic [127:0] key_k3;
  logic         key_commit_valid;
  logic         key_commit_ready;
  logic [7:0]   key_commit_sa;
  logic [383:0] key_commit_keys;

  ah_key_store u_key_store (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .rd_req        (key_rd_req),
    .rd_sa         (key_rd_sa),
    .rd_grant      (key_rd_grant),
    .rd_data_valid (key_rd_data_valid),
    .k1            (key_k1),
    .k2            (key_k2),
    .k3            (key_k3),
    .commit_valid  (key_commit_valid),
    .commit_ready  (key_commit_ready),
    .commit_sa     (key_commit_sa),
    .commit_keys   (key_commit_keys)
  );

  // DISPATCH
  logic [NUM_ENGINES-1:0]     job_ready;
  logic [NUM_ENGINES-1:0]     job_valid;
  logic [6:0]                 job_tag;
  logic [8:0]                 job_copy_base;
  logic [6:0]                 job_blocks;
  logic [4:0]                 job_last_bytes;
  logic                       job_egress;
  logic [95:0]                job_icv_rx;
  logic [27:0]                job_info;
  logic [NUM_ENGINES-1:0]     done_valid;
  logic [NUM_ENGINES-1:0]     done_ready;
  logic [7*NUM_ENGINES-1:0]   done_tag;
  logic [128*NUM_ENGINES-1:0] done_record;
  logic                       queue_live;
  logic [8:0]                 queue_ptr;
  logic                       rec_wr_valid;
  logic                       rec_wr_ready;
  logic [6:0]                 rec_wr_tag;
  logic [127:0]               rec_wr_data;
  logic [127:0]               done_bits;

  ah_dispatch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dispatch (
    .clk               (core_clk),
    .rst_n             (core_rst_n_sync),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_tag          (desc_tag),
    .desc_sa_index     (desc_sa_index),
    .desc_egress       (desc_egress),
    .desc_mac          (desc_mac),
    .desc_status       (desc_status),
    .desc_copy_base    (desc_copy_base),
    .desc_blocks       (desc_blocks),
    .desc_last_bytes   (desc_last_bytes),
    .desc_icv_rx       (desc_icv_rx),
    .desc_info         (desc_info),
    .key_rd_req        (key_rd_req),
    .key_rd_sa         (key_rd_sa),
    .key_rd_grant      (key_rd_grant),
    .key_rd_data_valid (key_rd_data_valid),
    .job_ready         (job_ready),
    .job_valid         (job_valid),
    .job_tag           (job_tag),
    .job_copy_base     (job_copy_base),
    .job_blocks        (job_blocks),
    .job_last_bytes    (job_last_bytes),
    .job_egress        (job_egress),
    .job_icv_rx        (job_icv_rx),
    .job_info          (job_info),
    .done_valid        (done_valid),
    .done_ready        (done_ready),
    .done_tag          (done_tag),
    .done_record       (done_record),
    .queue_live        (queue_live),
    .queue_ptr         (queue_ptr),
    .rec_wr_valid      (rec_wr_valid),
    .rec_wr_ready      (rec_wr_ready),
    .rec_wr_tag        (rec_wr_tag),
    .rec_wr_data       (rec_wr_data),
    .done_bits         (done_bits),
    .release_valid     (release_valid),
    .release_tag       (release_tag)
  );

  // ICV ENGINES
  logic [NUM_ENGINES-1:0]      cb_rd_req;
  logic [9*NUM_ENGINES-1:0]    cb_rd_addr;
  logic [NUM_ENGINES-1:0]      cb_rd_grant;
  logic [NUM_ENGINES-1:0]      cb_rd_data_valid;
  logic [127:0]                cb_rd_data;
  logic [NUM_ENGINES-1:0]      engine_copy_live;
  logic [9*NUM_ENGINES-1:0]    engine_copy_ptr;

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : gen_engine
    ah_icv_engine u_engine (
      .clk              (core_clk),
      .rst_n            (core_rst_n_sync),
      .scan_en          (scan_en),
      .job_ready        (job_ready[engine]),
      .job_valid        (job_valid[engine]),
      .job_tag          (job_tag),
      .job_copy_base    (job_copy_base),
      .job_blocks       (job_blocks),
      .job_last_bytes   (job_last_bytes),
      .job_egress       (job_egress),
      .job_icv_rx       (job_icv_rx),
      .job_info         (job_info),
      .job_k1           (key_k1),
      .job_k2           (key_k2),
      .job_k3           (key_k3),
      .cb_rd_req        (cb_rd_req[engine]),
      .cb_rd_addr       (cb_rd_addr[9*engine +: 9]),
      .cb_rd_grant      (cb_rd_grant[engine]),
      .cb_rd_data_valid (cb_rd_data_valid[engine]),
      .cb_rd_data       (cb_rd_data),
      .copy_live        (engine_copy_live[engine]),
      .copy_ptr         (engine_copy_ptr[9*engine +: 9]),
      .done_valid       (done_valid[engine]),
      .done_ready       (done_ready[engine]),
      .done_tag         (done_tag[7*engine +: 7]),
      .done_record      (done_record[128*engine +: 128])
    );
  end

  // COPY BUFFER
  ah_copy_buffer #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_copy_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_n_sync),
    .scan_en         (scan_en),
    .copy_wr_valid   (copy_wr_valid),
    .copy_wr_ready   (copy_wr_ready),
    .copy_wr_data    (copy_wr_data),
    .copy_wr_ptr     (copy_wr_ptr),
    .hold_live       ({align_copy_live, queue_live, engine_copy_live}),
    .hold_ptr        ({align_copy_ptr, queue_ptr, engine_copy_ptr}),
    .rd_req          (cb_rd_req),
    .rd_addr         (cb_rd_addr),
    .rd_grant        (cb_rd_grant),
    .rd_data_valid   (cb_rd_data_valid),
    .rd_data         (cb_rd_data)
  );

  // PACKET BUFFER
  logic         pb_rd_req;
  logic         pb_rd_record;
  logic [6:0]   pb_rd_tag;
  logic         pb_rd_grant;
  logic         pb_rd_data_valid;
  logic [127:0] pb_rd_data;

  ah_packet_buffer u_packet_buffer (
    .clk           (core_clk),
    .rst_n         (core_rst_n_sync),
    .scan_en       (scan_en),
    .raw_write     (raw_write),
    .raw_data      (raw_data),
    .raw_full      (raw_full),
    .rec_wr_valid  (rec_wr_valid),
    .rec_wr_ready  (rec_wr_ready),
    .rec_wr_tag    (rec_wr_tag[5:0]),
    .rec_wr_data   (rec_wr_data),
    .rd_req        (pb_rd_req),
    .rd_record     (pb_rd_record),
    .rd_tag        (pb_rd_tag[5:0]),
    .rd_grant      (pb_rd_grant),
    .rd_data_valid (pb_rd_data_valid),
    .rd_data       (pb_rd_data)
  );

  // SPLICE AND OUTPUT
  logic       event_tx;
  logic [3:0] event_status;

  ah_splice u_splice (
    .clk              (core_clk),
    .rst_n            (core_rst_n_sync),
    .done_bits        (done_bits),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .pb_rd_req        (pb_rd_req),
    .pb_rd_record     (pb_rd_record),
    .pb_rd_tag        (pb_rd_tag),
    .pb_rd_grant      (pb_rd_grant),
    .pb_rd_data_valid (pb_rd_data_valid),
    .pb_rd_data       (pb_rd_data),
    .out_valid        (out_valid),
    .out_ready        (out_ready),
    .out_data         (out_data),
    .out_sop          (out_sop),
    .out_eop          (out_eop),
    .out_last_bytes   (out_last_bytes),
    .out_status       (out_status),
    .event_tx         (event_tx),
    .event_status     (event_status)
  );

  // REGISTER PORT AND CROSSING
  logic         core_req;
  logic [2:0]   core_op;
  logic [7:0]   core_sa;
  logic [383:0] core_keys;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic         core_in_reset;

  ah_reg_port u_reg_port (
    .clk           (ctrl_clk),
    .rst_n         (ctrl_rst_n_sync),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_req      (core_req),
    .core_op       (core_op),
    .core_sa       (core_sa),
    .core_keys     (core_keys),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata),
    .core_in_reset (core_in_reset)
  );

  ah_reg_cdc u_reg_cdc (
    .ctrl_clk           (ctrl_clk),
    .ctrl_req           (core_req),
    .ctrl_op            (core_op),
    .ctrl_sa            (core_sa),
    .ctrl_keys          (core_keys),
    .ctrl_ack           (core_ack),
    .ctrl_rdata         (core_rdata),
    .ctrl_core_in_reset (core_in_reset),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_sync),
    .scan_en            (scan_en),
    .key_commit_valid   (key_commit_valid),
    .key_commit_ready   (key_commit_ready),
    .key_commit_sa      (key_commit_sa),
    .key_commit_keys    (key_commit_keys),
    .event_rx           (event_rx),
    .event_tx           (event_tx),
    .event_status       (event_status)
  );

endmodule
