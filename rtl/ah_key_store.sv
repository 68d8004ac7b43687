// SA key store holding K1, K2 and K3 of 256 SAs as one 384-bit word.
module ah_key_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rd_req,
  input  logic [7:0]   rd_sa,
  output logic         rd_grant,
  output logic         rd_data_valid,
  output logic [127:0] k1,
  output logic [127:0] k2,
  output logic [127:0] k3,
  input  logic         commit_valid,
  output logic         commit_ready,
  input  logic [7:0]   commit_sa,
  input  logic [383:0] commit_keys
);

  // ACCESS SELECTION
  logic       commit_write;
  logic       ram_enable;
  logic [7:0] ram_address;

  assign commit_write = commit_valid & commit_ready;
  assign rd_grant     = rd_req & ~commit_valid;
  assign ram_enable   = commit_write | rd_grant;
  assign ram_address  = commit_write ? commit_sa : rd_sa;

  // No commit is taken while the core is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_ready <= 1'b0;
    end else begin
      commit_ready <= 1'b1;
    end
  end

  // READ PIPELINE
  logic read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q        <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_q        <= rd_grant;
      rd_data_valid <= read_q;
    end
  end

  // MACROS
  logic [127:0] k1_write;
  logic [127:0] k2_write;
  logic [127:0] k3_write;

  assign k1_write = commit_keys[383:256];
  assign k2_write = commit_keys[255:128];
  assign k3_write = commit_keys[127:0];

  ah_sram_256x64 u_ram_k1_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (commit_write),
    .address    (ram_address),
    .write_data (k1_write[63:0]),
    .read_data  (k1[63:0])
  );

  ah_sram_256x64 u_ram_k1_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (commit_write),
    .address    (ram_address),
    .write_data (k1_write[127:64]),
    .read_data  (k1[127:64])
  );

  ah_sram_256x64 u_ram_k2_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (commit_write),
    .address    (ram_address),
    .write_data (k2_write[63:0]),
    .read_data  (k2[63:0])
  );

  ah_sram_256x64 u_ram_k2_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (commit_write),
    .address    (ram_address),
    .write_data (k2_write[127:64]),
    .read_data  (k2[127:64])
  );

  ah_sram_256x64 u_ram_k3_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (commit_write),
    .address    (ram_address),
    .write_data (k3_write[63:0]),
    .read_data  (k3[63:0])
  );

  ah_sram_256x64 u_ram_k3_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable),
    .write      (commit_write),
    .address    (ram_address),
    .write_data (k3_write[127:64]),
    .read_data  (k3[127:64])
  );

endmodule
