// Dispatch of packet descriptors to the ICV engines, with record writes and done bits.
module ah_dispatch #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         desc_valid,
  output logic                         desc_ready,
  input  logic [6:0]                   desc_tag,
  input  logic [7:0]                   desc_sa_index,
  input  logic                         desc_egress,
  input  logic                         desc_mac,
  input  logic [3:0]                   desc_status,
  input  logic [8:0]                   desc_copy_base,
  input  logic [6:0]                   desc_blocks,
  input  logic [4:0]                   desc_last_bytes,
  input  logic [95:0]                  desc_icv_rx,
  input  logic [27:0]                  desc_info,

  output logic                         key_rd_req,
  output logic [7:0]                   key_rd_sa,
  input  logic                         key_rd_grant,
  input  logic                         key_rd_data_valid,

  input  logic [NUM_ENGINES-1:0]       job_ready,
  output logic [NUM_ENGINES-1:0]       job_valid,
  output logic [6:0]                   job_tag,
  output logic [8:0]                   job_copy_base,
  output logic [6:0]                   job_blocks,
  output logic [4:0]                   job_last_bytes,
  output logic                         job_egress,
  output logic [95:0]                  job_icv_rx,
  output logic [27:0]                  job_info,

  input  logic [NUM_ENGINES-1:0]       done_valid,
  output logic [NUM_ENGINES-1:0]       done_ready,
  input  logic [7*NUM_ENGINES-1:0]     done_tag,
  input  logic [128*NUM_ENGINES-1:0]   done_record,

  output logic                         queue_live,
  output logic [8:0]                   queue_ptr,

  output logic                         rec_wr_valid,
  input  logic                         rec_wr_ready,
  output logic [6:0]                   rec_wr_tag,
  output logic [127:0]                 rec_wr_data,

  output logic [127:0]                 done_bits,
  input  logic                         release_valid,
  input  logic [6:0]                   release_tag
);

  localparam int DEPTH = 4;

  // DESCRIPTOR QUEUE
  // The queue collapses towards slot 0, so the head is always in the same
  // register. The job fields, the key address and the oldest-copy search
  // then come from flops and fixed selects. A job taken by an engine leaves
  // the queue one cycle later (taken_q), which keeps job_ready off the
  // queue shift. job_valid is already low in that cycle, and the key read
  // that starts then takes the SA of slot 1.
  typedef struct packed {
    logic [6:0]  tag;
    logic [7:0]  sa_index;
    logic        egress;
    logic        mac;
    logic [3:0]  status;
    logic [8:0]  copy_base;
    logic [6:0]  blocks;
    logic [4:0]  last_bytes;
    logic [95:0] icv_rx;
    logic [27:0] info;
  } entry_t;

  entry_t [DEPTH-1:0] entry;
  entry_t             incoming;
  entry_t             head;
  logic [DEPTH-1:0]   entry_valid;  // thermometer from slot 0
  logic               head_valid;
  logic               next_head_mac;
  logic               push;
  logic               pop;
  logic               pop_job;
  logic               pop_own;
  logic               taken_q;

  assign incoming = {
    desc_tag,
    desc_sa_index,
    desc_egress,
    desc_mac,
    desc_status,
    desc_copy_base,
    desc_blocks,
    desc_last_bytes,
    desc_icv_rx,
    desc_info
  };

  assign head       = entry[0];
  assign head_valid = entry_valid[0];
  assign desc_ready = ~entry_valid[DEPTH-1];
  assign push       = desc_valid & desc_ready;
  assign pop        = taken_q | pop_own;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= pop_job;
    end
  end

  // A pushed descriptor becomes the head at once when the queue runs empty.
  always_comb begin
    if (taken_q) begin
      next_head_mac = entry_valid[1] ? entry[1].mac : push && desc_mac;
    end else if ((pop_job || pop_own) && entry_valid[1]) begin
      next_head_mac = entry[1].mac;
    end else if (pop_job || pop_own || !head_valid) begin
      next_head_mac = push && desc_mac;
    end else begin
      next_head_mac = head.mac;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (pop && !push) begin
      entry_valid <= entry_valid >> 1;
    end else if (push && !pop) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (pop) begin
        if (slot < DEPTH - 1 && entry_valid[(slot + 1) % DEPTH]) begin
          entry[slot] <= entry[(slot + 1) % DEPTH];
        end else if (push && entry_valid[slot]) begin
          entry[slot] <= incoming;
        end
      end else if (push && !entry_valid[slot] && (slot == 0 || entry_valid[(slot + DEPTH - 1) % DEPTH])) begin
        entry[slot] <= incoming;
      end
    end
  end

  // OLDEST QUEUED COPY
  always_comb begin
    queue_live = 1'b0;
    queue_ptr  = '0;
    for (int slot = DEPTH - 1; slot >= 0; slot--) begin
      if (entry_valid[slot] && entry[slot].mac) begin
        queue_live = 1'b1;
        queue_ptr  = entry[slot].copy_base;
      end
    end
  end

  // KEY LOAD
  // The key read for the next MAC packet starts in the cycle after the
  // previous job is taken, so the capture registers stay unchanged for
  // two cycles after that handshake.
  typedef enum logic [1:0] {
    KEY_IDLE,
    KEY_REQUEST,
    KEY_WAIT,
    KEY_LOADED
  } key_state_t;

  key_state_t key_state;
  key_state_t next_key_state;

  always_comb begin
    next_key_state = key_state;
    case (key_state)
      KEY_IDLE: begin
        if (next_head_mac) begin
          next_key_state = KEY_REQUEST;
        end
      end
      KEY_REQUEST: begin
        if (key_rd_grant) begin
          next_key_state = KEY_WAIT;
        end
      end
      KEY_WAIT: begin
        if (key_rd_data_valid) begin
          next_key_state = KEY_LOADED;
        end
      end
      KEY_LOADED: begin
        if (pop_job && next_head_mac) begin
          next_key_state = KEY_REQUEST;
        end else if (pop_job) begin
          next_key_state = KEY_IDLE;
        end
      end
      default: begin
        next_key_state = KEY_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_state <= KEY_IDLE;
    end else begin
      key_state <= next_key_state;
    end
  end

  assign key_rd_req = (key_state == KEY_REQUEST);
  assign key_rd_sa  = taken_q ? entry[1].sa_index : head.sa_index;

  // JOB HAND-OVER
  // The engine is chosen one cycle ahead from its job_ready, which stays
  // high until it takes a job, so job_valid comes from a flop.
  logic                   keys_present;
  logic                   launch;
  logic [NUM_ENGINES-1:0] lowest_ready;
  logic [NUM_ENGINES-1:0] job_taken;

  assign keys_present = (key_state == KEY_LOADED) || (key_state == KEY_WAIT && key_rd_data_valid);
  assign launch       = keys_present && !(|job_valid) && (|job_ready);
  assign job_taken    = job_valid & job_ready;
  assign pop_job      = |job_taken;

  always_comb begin
    lowest_ready = '0;
    for (int e = NUM_ENGINES - 1; e >= 0; e--) begin
      if (job_ready[e]) begin
        lowest_ready    = '0;
        lowest_ready[e] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
    end else if (launch) begin
      job_valid <= lowest_ready;
    end else begin
      job_valid <= job_valid & ~job_ready;
    end
  end

  assign job_tag        = head.tag;
  assign job_copy_base  = head.copy_base;
  assign job_blocks     = head.blocks;
  assign job_last_bytes = head.last_bytes;
  assign job_egress     = head.egress;
  assign job_icv_rx     = head.icv_rx;
  assign job_info       = head.info;

  // OWN RECORDS
  // A packet that needs no engine leaves the queue into this register and
  // waits there for the record write.
  logic        own_valid;
  logic [6:0]  own_tag;
  logic [31:0] own_fields;  // status and info
  logic        own_granted;

  // Taken only while the own register is empty, which keeps the record
  // arbiter off the queue shift. A packet with no engine leaves every
  // second cycle at most.
  assign pop_own = head_valid && !head.mac && !own_valid && !taken_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_valid <= 1'b0;
    end else if (pop_own) begin
      own_valid <= 1'b1;
    end else if (own_granted) begin
      own_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop_own) begin
      own_tag    <= head.tag;
      own_fields <= {head.status, head.info};
    end
  end

  // RECORD WRITE ARBITRATION
  // Engines are requesters 0 to NUM_ENGINES-1, the own register comes last.
  logic                   slot_free;
  logic [NUM_ENGINES:0]   record_request;
  logic [NUM_ENGINES:0]   record_grant;
  logic [6:0]             granted_tag;
  logic [127:0]           granted_record;

  assign slot_free      = !rec_wr_valid || rec_wr_ready;
  assign record_request = {own_valid, done_valid} & {(NUM_ENGINES + 1){slot_free}};

  ah_round_robin #(
    .WIDTH (NUM_ENGINES + 1)
  ) u_record_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (record_request),
    .grant   (record_grant)
  );

  assign done_ready  = record_grant[NUM_ENGINES-1:0];
  assign own_granted = record_grant[NUM_ENGINES];

  always_comb begin
    granted_tag    = own_granted ? own_tag : 7'd0;
    granted_record = own_granted ? {96'd0, own_fields} : 128'd0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      granted_tag    = granted_tag | ({7{record_grant[e]}} & done_tag[7*e +: 7]);
      granted_record = granted_record | ({128{record_grant[e]}} & done_record[128*e +: 128]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_wr_valid <= 1'b0;
    end else if (slot_free) begin
      rec_wr_valid <= |record_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|record_grant) begin
      rec_wr_tag  <= granted_tag;
      rec_wr_data <= granted_record;
    end
  end

  // DONE BITS
  logic record_written;

  assign record_written = rec_wr_valid && rec_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_bits <= '0;
    end else begin
      for (int t = 0; t < 128; t++) begin
        if (record_written && rec_wr_tag == 7'(t)) begin
          done_bits[t] <= 1'b1;
        end else if (release_valid && release_tag == 7'(t)) begin
          done_bits[t] <= 1'b0;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // CHECKS
  // Armed by the first reset, since the state before it is random in
  // gate-level runs.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checks_armed) begin
      assert (!(|(job_valid & ~job_ready)))
        else $error("dispatch: job_ready fell before the job was taken");
      assert (!(record_written && done_bits[rec_wr_tag]))
        else $error("dispatch: record written for a tag that is already done");
      assert (!(release_valid && !done_bits[release_tag]))
        else $error("dispatch: release of a tag that is not done");
    end
  end
`endif

endmodule
