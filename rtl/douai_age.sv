// Top level of Douai-AGE with its channel partitions, memories and register node
module douai_age (
  input  logic [3:0]   rx_clk,
  input  logic [287:0] rx_lanes,
  input  logic [3:0]   rx_rst_n,
  output logic [31:0]  rx_credit,
  output logic [3:0]   tx_clk,
  output logic [287:0] tx_lanes,
  input  logic [31:0]  tx_credit,

  input  logic         clk_core,
  input  logic         core_rst_n,

  input  logic         lp_wr_valid,
  output logic         lp_wr_ready,
  input  logic         lp_wr_last,
  input  logic [255:0] lp_wr_data,
  input  logic         lp_rd_req_valid,
  output logic         lp_rd_req_ready,
  input  logic [9:0]   lp_rd_addr,
  output logic         lp_rd_valid,
  input  logic         lp_rd_ready,
  output logic [255:0] lp_rd_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         rr_in_valid,
  input  logic [31:0]  rr_in_data,
  output logic         rr_out_valid,
  output logic [31:0]  rr_out_data,

  input  logic         scan_en,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  logic              core_rst_early;
  logic              core_rst;
  logic              cfg_rst;
  logic              core_rst_cfg;
  logic              cfg_rst_core;

  logic [3:0]        land_valid;
  logic [3:0][10:0]  land_row;
  logic [3:0][127:0] land_data;
  logic [3:0]        store_ce;
  logic [3:0][7:0]   store_addr;
  logic [3:0][63:0]  store_rdata;
  logic [3:0]        inject_busy;
  logic [3:0][3:0]   channel_errors;
  logic              inject_start;
  logic              clear_errors;

  logic              beat_ready;
  logic              beat_accepted;
  logic [3:0]        store_we;
  logic [31:0]       store_waddr;
  logic [255:0]      store_wdata;
  logic [19:0]       segments;
  logic              loading;
  logic              store_full;
  logic              odd_chunk;
  logic              window_error;

  logic [4:0]        tile;
  logic [4:0]        hops;
  logic              format;
  logic [8:0]        base;
  logic [7:0]        xbar;

  logic              chunk_open;
  logic              chunk_open_next;
  logic              write_block_next;
  logic              write_valid;
  logic [3:0]        write_pair;
  logic [7:0]        write_addr;
  logic [255:0]      write_data;
  logic              write_grant;
  logic              read_valid;
  logic [9:0]        read_word;
  logic              read_grant;
  logic              read_data_valid;
  logic [255:0]      read_data;
  logic              bank_conflict;

  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][127:0] bank_wdata;
  logic [7:0][127:0] bank_rdata;

  logic              cfg_write_request;
  logic [5:0]        cfg_write_address;
  logic [8:0]        cfg_write_value;
  logic              cfg_write_acknowledge;
  logic              status_request;
  logic              status_acknowledge;
  logic [27:0]       held_config;
  logic [9:0]        held_status;
  logic [19:0]       held_segments;
  logic [19:0]       held_errors;

  // Resets, each also seen from the other domain
  age_reset_sync u_core_reset (
    .clk      (clk_core),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst_early)
  );

  // The local port handshakes close a cycle before the logic behind them resets
  always_ff @(posedge clk_core) begin
    core_rst <= core_rst_early;
  end

  age_reset_sync u_cfg_reset (
    .clk      (cfg_clk),
    .rst_n_in (cfg_rst_n),
    .rst_out  (cfg_rst)
  );

  age_reset_sync u_core_reset_cfg (
    .clk      (cfg_clk),
    .rst_n_in (core_rst_n),
    .rst_out  (core_rst_cfg)
  );

  age_reset_sync u_cfg_reset_core (
    .clk      (clk_core),
    .rst_n_in (cfg_rst_n),
    .rst_out  (cfg_rst_core)
  );

  // Channel partitions
  age_channel u_ch0 (
    .rx_clk          (rx_clk[0]),
    .rx_rst_n        (rx_rst_n[0]),
    .rx_lanes        (rx_lanes[71:0]),
    .rx_credit       (rx_credit[7:0]),
    .tx_clk          (tx_clk[0]),
    .tx_lanes        (tx_lanes[71:0]),
    .tx_credit       (tx_credit[7:0]),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .land_valid      (land_valid[0]),
    .land_row        (land_row[0]),
    .land_data       (land_data[0]),
    .store_ce        (store_ce[0]),
    .store_addr      (store_addr[0]),
    .store_rdata     (store_rdata[0]),
    .inject_start    (inject_start),
    .inject_segments (segments[4:0]),
    .inject_busy     (inject_busy[0]),
    .clear_errors    (clear_errors),
    .errors          (channel_errors[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  age_channel u_ch1 (
    .rx_clk          (rx_clk[1]),
    .rx_rst_n        (rx_rst_n[1]),
    .rx_lanes        (rx_lanes[143:72]),
    .rx_credit       (rx_credit[15:8]),
    .tx_clk          (tx_clk[1]),
    .tx_lanes        (tx_lanes[143:72]),
    .tx_credit       (tx_credit[15:8]),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .land_valid      (land_valid[1]),
    .land_row        (land_row[1]),
    .land_data       (land_data[1]),
    .store_ce        (store_ce[1]),
    .store_addr      (store_addr[1]),
    .store_rdata     (store_rdata[1]),
    .inject_start    (inject_start),
    .inject_segments (segments[9:5]),
    .inject_busy     (inject_busy[1]),
    .clear_errors    (clear_errors),
    .errors          (channel_errors[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  age_channel u_ch2 (
    .rx_clk          (rx_clk[2]),
    .rx_rst_n        (rx_rst_n[2]),
    .rx_lanes        (rx_lanes[215:144]),
    .rx_credit       (rx_credit[23:16]),
    .tx_clk          (tx_clk[2]),
    .tx_lanes        (tx_lanes[215:144]),
    .tx_credit       (tx_credit[23:16]),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .land_valid      (land_valid[2]),
    .land_row        (land_row[2]),
    .land_data       (land_data[2]),
    .store_ce        (store_ce[2]),
    .store_addr      (store_addr[2]),
    .store_rdata     (store_rdata[2]),
    .inject_start    (inject_start),
    .inject_segments (segments[14:10]),
    .inject_busy     (inject_busy[2]),
    .clear_errors    (clear_errors),
    .errors          (channel_errors[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  age_channel u_ch3 (
    .rx_clk          (rx_clk[3]),
    .rx_rst_n        (rx_rst_n[3]),
    .rx_lanes        (rx_lanes[287:216]),
    .rx_credit       (rx_credit[31:24]),
    .tx_clk          (tx_clk[3]),
    .tx_lanes        (tx_lanes[287:216]),
    .tx_credit       (tx_credit[31:24]),
    .clk_core        (clk_core),
    .core_rst_n      (core_rst_n),
    .land_valid      (land_valid[3]),
    .land_row        (land_row[3]),
    .land_data       (land_data[3]),
    .store_ce        (store_ce[3]),
    .store_addr      (store_addr[3]),
    .store_rdata     (store_rdata[3]),
    .inject_start    (inject_start),
    .inject_segments (segments[19:15]),
    .inject_busy     (inject_busy[3]),
    .clear_errors    (clear_errors),
    .errors          (channel_errors[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );

  // Top chains are stitched after synthesis
  assign scan_out[19:16] = 4'd0;

  // Chunk loader
  age_chunk_loader u_loader (
    .clk              (clk_core),
    .rst              (core_rst),
    .beat_ready       (beat_ready),
    .beat_valid       (beat_accepted),
    .beat_data        (lp_wr_data),
    .beat_last        (lp_wr_last),
    .cfg_tile         (tile),
    .cfg_hops         (hops),
    .cfg_format       (format),
    .cfg_base         (base),
    .store_we         (store_we),
    .store_waddr      (store_waddr),
    .store_wdata      (store_wdata),
    .segments         (segments),
    .loading          (loading),
    .error_store_full (store_full),
    .error_odd_chunk  (odd_chunk),
    .error_window     (window_error)
  );

  // Compressed stores. Loader writes and injection reads never meet, because
  // a start waits for the load and local writes wait for the gather.
  age_sram_256x64 u_store0 (
    .clk   (clk_core),
    .ce    (store_we[0] | store_ce[0]),
    .we    (store_we[0]),
    .addr  (store_we[0] ? store_waddr[7:0] : store_addr[0]),
    .wdata (store_wdata[63:0]),
    .rdata (store_rdata[0])
  );

  age_sram_256x64 u_store1 (
    .clk   (clk_core),
    .ce    (store_we[1] | store_ce[1]),
    .we    (store_we[1]),
    .addr  (store_we[1] ? store_waddr[15:8] : store_addr[1]),
    .wdata (store_wdata[127:64]),
    .rdata (store_rdata[1])
  );

  age_sram_256x64 u_store2 (
    .clk   (clk_core),
    .ce    (store_we[2] | store_ce[2]),
    .we    (store_we[2]),
    .addr  (store_we[2] ? store_waddr[23:16] : store_addr[2]),
    .wdata (store_wdata[191:128]),
    .rdata (store_rdata[2])
  );

  age_sram_256x64 u_store3 (
    .clk   (clk_core),
    .ce    (store_we[3] | store_ce[3]),
    .we    (store_we[3]),
    .addr  (store_we[3] ? store_waddr[31:24] : store_addr[3]),
    .wdata (store_wdata[255:192]),
    .rdata (store_rdata[3])
  );

  // Local port and crossbar
  age_local_port u_local_port (
    .clk              (clk_core),
    .rst              (core_rst),
    .port_rst         (core_rst_early),
    .lp_wr_valid      (lp_wr_valid),
    .lp_wr_ready      (lp_wr_ready),
    .lp_wr_last       (lp_wr_last),
    .lp_wr_data       (lp_wr_data),
    .lp_rd_req_valid  (lp_rd_req_valid),
    .lp_rd_req_ready  (lp_rd_req_ready),
    .lp_rd_addr       (lp_rd_addr),
    .lp_rd_valid      (lp_rd_valid),
    .lp_rd_ready      (lp_rd_ready),
    .lp_rd_data       (lp_rd_data),
    .base             (base),
    .xbar             (xbar),
    .write_block_next (write_block_next),
    .beat_ready       (beat_ready),
    .beat_accepted    (beat_accepted),
    .chunk_open       (chunk_open),
    .chunk_open_next  (chunk_open_next),
    .write_valid      (write_valid),
    .write_pair       (write_pair),
    .write_addr       (write_addr),
    .write_data       (write_data),
    .write_grant      (write_grant),
    .read_valid       (read_valid),
    .read_word        (read_word),
    .read_grant       (read_grant),
    .read_data_valid  (read_data_valid),
    .read_data        (read_data)
  );

  age_bank_xbar u_bank_xbar (
    .clk             (clk_core),
    .rst             (core_rst),
    .xbar            (xbar),
    .land_valid      (land_valid),
    .land_row        (land_row),
    .land_data       (land_data),
    .write_valid     (write_valid),
    .write_pair      (write_pair),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_grant     (write_grant),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .read_grant      (read_grant),
    .read_data_valid (read_data_valid),
    .read_data       (read_data),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .bank_conflict   (bank_conflict)
  );

  // Landing banks, pair p is banks 2p and 2p+1
  age_sram_256x128 u_bank0 (
    .clk   (clk_core),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  age_sram_256x128 u_bank1 (
    .clk   (clk_core),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  age_sram_256x128 u_bank2 (
    .clk   (clk_core),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata[2]),
    .rdata (bank_rdata[2])
  );

  age_sram_256x128 u_bank3 (
    .clk   (clk_core),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata[3]),
    .rdata (bank_rdata[3])
  );

  age_sram_256x128 u_bank4 (
    .clk   (clk_core),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata[4]),
    .rdata (bank_rdata[4])
  );

  age_sram_256x128 u_bank5 (
    .clk   (clk_core),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata[5]),
    .rdata (bank_rdata[5])
  );

  age_sram_256x128 u_bank6 (
    .clk   (clk_core),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata[6]),
    .rdata (bank_rdata[6])
  );

  age_sram_256x128 u_bank7 (
    .clk   (clk_core),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata[7]),
    .rdata (bank_rdata[7])
  );

  // Registers and the ring
  age_config u_config (
    .clk                (clk_core),
    .rst                (core_rst),
    .cfg_side_rst       (cfg_rst_core),
    .write_request      (cfg_write_request),
    .write_address      (cfg_write_address),
    .write_value        (cfg_write_value),
    .write_acknowledge  (cfg_write_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .held_config        (held_config),
    .held_status        (held_status),
    .held_segments      (held_segments),
    .held_errors        (held_errors),
    .tile               (tile),
    .hops               (hops),
    .format             (format),
    .base               (base),
    .xbar               (xbar),
    .inject_start       (inject_start),
    .clear_errors       (clear_errors),
    .inject_busy        (inject_busy),
    .loading            (loading),
    .segments           (segments),
    .channel_errors     (channel_errors),
    .bank_conflict      (bank_conflict),
    .store_full         (store_full),
    .odd_chunk          (odd_chunk),
    .window_error       (window_error),
    .chunk_open         (chunk_open),
    .chunk_open_next    (chunk_open_next),
    .write_block_next   (write_block_next)
  );

  age_ring_node u_ring_node (
    .clk                (cfg_clk),
    .rst                (cfg_rst),
    .core_side_rst      (core_rst_cfg),
    .rr_in_valid        (rr_in_valid),
    .rr_in_data         (rr_in_data),
    .rr_out_valid       (rr_out_valid),
    .rr_out_data        (rr_out_data),
    .write_request      (cfg_write_request),
    .write_address      (cfg_write_address),
    .write_value        (cfg_write_value),
    .write_acknowledge  (cfg_write_acknowledge),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .held_config        (held_config),
    .held_status        (held_status),
    .held_segments      (held_segments),
    .held_errors        (held_errors)
  );

endmodule
