// Packet buffer holding the raw packets in arrival order and the release records of the packets in flight.
module ah_packet_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         raw_write,
  input  logic [127:0] raw_data,
  output logic         raw_full,
  input  logic         rec_wr_valid,
  output logic         rec_wr_ready,
  input  logic [5:0]   rec_wr_tag,
  input  logic [127:0] rec_wr_data,
  input  logic         rd_req,
  input  logic         rd_record,
  input  logic [5:0]   rd_tag,
  output logic         rd_grant,
  output logic         rd_data_valid,
  output logic [127:0] rd_data
);

  // The record slots take the top 64 addresses and are indexed by the low
  // six tag bits. The input stage holds at most 64 packets in flight, so
  // two live tags never share a slot.
  localparam int RAW_BEATS = 448;
  localparam int FULL_LEVEL = RAW_BEATS - 2;

  // RAW WRITE REGISTER
  // The beat is registered before it reaches the macros, so that the
  // bank controls start from flops whatever depth the handshake has.
  logic         raw_pending_q;
  logic [8:0]   raw_pending_addr_q;
  logic [127:0] raw_pending_data_q;
  logic [8:0]   raw_wr_ptr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_pending_q      <= 1'b0;
      raw_pending_addr_q <= '0;
      raw_wr_ptr_q       <= '0;
    end else begin
      raw_pending_q <= raw_write;
      if (raw_write) begin
        raw_pending_addr_q <= raw_wr_ptr_q;
        raw_wr_ptr_q       <= (raw_wr_ptr_q == 9'(RAW_BEATS - 1)) ? 9'd0 : raw_wr_ptr_q + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (raw_write) begin
      raw_pending_data_q <= raw_data;
    end
  end

  // RECORD WRITE REGISTER
  // A record is taken into this register and written from it, so that
  // rec_wr_ready and the read grant start from flops here. A new record is
  // taken in the cycle that the held one is written.
  logic         rec_pending_q;
  logic [5:0]   rec_tag_q;
  logic [127:0] rec_data_q;
  logic         rec_accept;
  logic         rec_write_now;
  logic         next_rec_pending;
  logic         next_rec_bank;

  assign rec_write_now    = rec_pending_q && !(raw_pending_q && raw_pending_addr_q[0] == rec_tag_q[0]);
  assign rec_wr_ready     = !rec_pending_q || rec_write_now;
  assign rec_accept       = rec_wr_valid && rec_wr_ready;
  assign next_rec_pending = rec_accept || (rec_pending_q && !rec_write_now);
  assign next_rec_bank    = rec_accept ? rec_wr_tag[0] : rec_tag_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_pending_q <= 1'b0;
    end else begin
      rec_pending_q <= next_rec_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_accept) begin
      rec_tag_q  <= rec_wr_tag;
      rec_data_q <= rec_wr_data;
    end
  end

  // BUSY BANKS
  // A bank is closed to reads while it holds a raw write or a waiting
  // record. A record read therefore never overtakes the write of the same
  // slot, although its done bit is set at the handshake.
  logic [1:0] bank_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_busy_q[b] <= (raw_write && raw_wr_ptr_q[0] == 1'(b))
                          || (next_rec_pending && next_rec_bank == 1'(b));
      end
    end
  end

  // READ
  logic [8:0] raw_rd_ptr_q;
  logic [8:0] read_addr;
  logic       read_bank;

  assign read_addr = rd_record ? {3'b111, rd_tag} : raw_rd_ptr_q;
  assign read_bank = read_addr[0];
  assign rd_grant  = rd_req && !bank_busy_q[read_bank];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_rd_ptr_q <= '0;
    end else if (rd_grant && !rd_record) begin
      raw_rd_ptr_q <= (raw_rd_ptr_q == 9'(RAW_BEATS - 1)) ? 9'd0 : raw_rd_ptr_q + 9'd1;
    end
  end

  // RAW RING LEVEL
  // Both neighbours of the level are compared ahead, so the read grant only
  // selects among finished results.
  logic [8:0] raw_level_q;
  logic       raw_read_now;
  logic       level_up;
  logic       level_down;

  assign raw_read_now = rd_grant && !rd_record;
  assign level_up     = raw_write && !raw_read_now;
  assign level_down   = !raw_write && raw_read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raw_level_q <= '0;
      raw_full    <= 1'b0;
    end else begin
      if (level_up) begin
        raw_level_q <= raw_level_q + 9'd1;
        raw_full    <= raw_level_q >= 9'(FULL_LEVEL - 1);
      end else if (level_down) begin
        raw_level_q <= raw_level_q - 9'd1;
        raw_full    <= raw_level_q >= 9'(FULL_LEVEL + 1);
      end else begin
        raw_full    <= raw_level_q >= 9'(FULL_LEVEL);
      end
    end
  end

  // BANK CONTROLS
  logic [1:0]         bank_enable;
  logic [1:0]         bank_write;
  logic [1:0][7:0]    bank_address;
  logic [1:0][127:0]  bank_write_data;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic raw_here;
      logic rec_here;
      logic read_here;
      raw_here  = raw_pending_q && raw_pending_addr_q[0] == 1'(b);
      rec_here  = rec_write_now && rec_tag_q[0] == 1'(b);
      read_here = rd_grant && read_bank == 1'(b);
      bank_write[b]  = raw_here || rec_here;
      bank_enable[b] = raw_here || rec_here || read_here;
      if (raw_here) begin
        bank_address[b]    = raw_pending_addr_q[8:1];
        bank_write_data[b] = raw_pending_data_q;
      end else if (rec_here) begin
        bank_address[b]    = {3'b111, rec_tag_q[5:1]};
        bank_write_data[b] = rec_data_q;
      end else begin
        bank_address[b]    = read_addr[8:1];
        bank_write_data[b] = raw_pending_data_q;
      end
    end
  end

  // READ RETURN
  logic read_q;
  logic read_bank_q;
  logic data_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q        <= 1'b0;
      read_bank_q   <= 1'b0;
      data_bank_q   <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_q        <= rd_grant;
      read_bank_q   <= read_bank;
      rd_data_valid <= read_q;
      if (read_q) begin
        data_bank_q <= read_bank_q;
      end
    end
  end

  // MACROS
  logic [1:0][127:0] bank_data;

  ah_sram_256x64 u_ram_b0_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][63:0]),
    .read_data  (bank_data[0][63:0])
  );

  ah_sram_256x64 u_ram_b0_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_write_data[0][127:64]),
    .read_data  (bank_data[0][127:64])
  );

  ah_sram_256x64 u_ram_b1_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][63:0]),
    .read_data  (bank_data[1][63:0])
  );

  ah_sram_256x64 u_ram_b1_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_write_data[1][127:64]),
    .read_data  (bank_data[1][127:64])
  );

  assign rd_data = data_bank_q ? bank_data[1] : bank_data[0];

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
      assert (!(raw_read_now && raw_level_q == '0))
        else $error("packet buffer: raw read from an empty ring");
      assert (!(raw_write && raw_level_q == 9'(RAW_BEATS)))
        else $error("packet buffer: raw write into a full ring");
    end
  end
`endif

endmodule
