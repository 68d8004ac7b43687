// Copy buffer holding the masked blocks that the ICV engines read.
module ah_copy_buffer #(
  parameter int NUM_ENGINES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         copy_wr_valid,
  output logic                         copy_wr_ready,
  input  logic [127:0]                 copy_wr_data,
  output logic [8:0]                   copy_wr_ptr,
  input  logic [NUM_ENGINES+1:0]       hold_live,
  input  logic [9*(NUM_ENGINES+2)-1:0] hold_ptr,
  input  logic [NUM_ENGINES-1:0]       rd_req,
  input  logic [9*NUM_ENGINES-1:0]     rd_addr,
  output logic [NUM_ENGINES-1:0]       rd_grant,
  output logic [NUM_ENGINES-1:0]       rd_data_valid,
  output logic [127:0]                 rd_data
);

  localparam int NUM_HOLDERS = NUM_ENGINES + 2;

  // WRITE POINTER
  logic write_now;

  assign write_now = copy_wr_valid & copy_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_wr_ptr <= '0;
    end else if (write_now) begin
      copy_wr_ptr <= copy_wr_ptr + 9'd1;
    end
  end

  // WRITE REGISTER
  // The block goes to the macros one cycle after its handshake, so the bank
  // controls and the read grants start from flops here. A read of that bank
  // waits for the write, so no read returns a block before it is written.
  logic         write_q;
  logic [8:0]   write_addr_q;
  logic [127:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      write_addr_q <= copy_wr_ptr;
      write_data_q <= copy_wr_data;
    end
  end

  // OCCUPANCY
  // A live holder stops the writes when the next pointer is 510 or 511
  // blocks ahead of it, that is when the holder sits one or two blocks
  // ahead of the next pointer. Equality with three candidate pointers is
  // shallower than the ring distance, and the write handshake only picks
  // the pair at the end.
  logic [NUM_HOLDERS-1:0] holder_full;

  always_comb begin
    for (int h = 0; h < NUM_HOLDERS; h++) begin
      logic one_ahead;
      logic two_ahead;
      logic three_ahead;
      one_ahead      = hold_ptr[9*h +: 9] == copy_wr_ptr + 9'd1;
      two_ahead      = hold_ptr[9*h +: 9] == copy_wr_ptr + 9'd2;
      three_ahead    = hold_ptr[9*h +: 9] == copy_wr_ptr + 9'd3;
      holder_full[h] = hold_live[h] && (write_now ? (two_ahead || three_ahead) : (one_ahead || two_ahead));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_wr_ready <= 1'b0;
    end else begin
      copy_wr_ready <= ~|holder_full;
    end
  end

  // READ ARBITRATION
  logic [NUM_ENGINES-1:0] eligible;
  logic [8:0]             granted_addr;
  logic                   read_now;
  logic                   read_bank;

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      eligible[e] = rd_req[e] && !(write_q && rd_addr[9*e] == write_addr_q[0]);
    end
  end

  ah_round_robin #(
    .WIDTH (NUM_ENGINES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .grant   (rd_grant)
  );

  always_comb begin
    granted_addr = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      granted_addr = granted_addr | ({9{rd_grant[e]}} & rd_addr[9*e +: 9]);
    end
  end

  assign read_now  = |rd_grant;
  assign read_bank = granted_addr[0];

  // BANK CONTROLS
  logic [1:0]       bank_enable;
  logic [1:0]       bank_write;
  logic [1:0][7:0]  bank_address;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_write[b]   = write_q && write_addr_q[0] == 1'(b);
      bank_enable[b]  = bank_write[b] || (read_now && read_bank == 1'(b));
      bank_address[b] = bank_write[b] ? write_addr_q[8:1] : granted_addr[8:1];
    end
  end

  // READ RETURN
  logic [NUM_ENGINES-1:0] grant_q;
  logic                   read_q;
  logic                   read_bank_q;
  logic                   data_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q       <= '0;
      read_q        <= 1'b0;
      read_bank_q   <= 1'b0;
      data_bank_q   <= 1'b0;
      rd_data_valid <= '0;
    end else begin
      grant_q       <= rd_grant;
      read_q        <= read_now;
      read_bank_q   <= read_bank;
      rd_data_valid <= grant_q;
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
    .write_data (write_data_q[63:0]),
    .read_data  (bank_data[0][63:0])
  );

  ah_sram_256x64 u_ram_b0_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (write_data_q[127:64]),
    .read_data  (bank_data[0][127:64])
  );

  ah_sram_256x64 u_ram_b1_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data_q[63:0]),
    .read_data  (bank_data[1][63:0])
  );

  ah_sram_256x64 u_ram_b1_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (write_data_q[127:64]),
    .read_data  (bank_data[1][127:64])
  );

  assign rd_data = data_bank_q ? bank_data[1] : bank_data[0];

endmodule
