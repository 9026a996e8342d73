// ----------------------------------------------------------------------------
// csr_block_common.v  csr_block without its LINK_OFF outputs
// ----------------------------------------------------------------------------

// Both releases of csr_block fit here. cfg_link_off is left open and bit 25
// of the read data is held at 0, so that the rest of the block can be proved
// equal across the releases.
module csr_block_common (
    input              clk,
    input              rst_n,
    input              rst_n_early,
    input              test_mode,

    output [12*7-1:0]  cfg_buf_size,
    output [12*4-1:0]  cfg_queue_cap,
    output [12*3-1:0]  cfg_window,
    output [11:0]      cfg_credit_en,
    input  [11:0]      sts_no_credit,
    input  [12*7-1:0]  sts_committed,

    input  [11:0]      ev_rx_cell,
    input  [11:0]      ev_rx_framing,
    input  [11:0]      ev_rx_no_slot,
    input  [11:0]      ev_rx_dropped,
    input  [11:0]      ev_rx_overcommit,
    input  [11:0]      ev_tx_cell,
    input              ev_sync_error,

    output             access_req,
    output             access_write,
    output [8:0]       access_word,
    output [31:0]      access_wdata,
    output [3:0]       access_wstrb,
    input              access_done_low,
    input              access_done_high,
    input  [31:0]      access_rdata,

    input              csr_request,
    input              csr_write,
    input  [9:0]       csr_address,
    input  [31:0]      csr_wdata,
    input  [3:0]       csr_wstrb,
    output             csr_done,
    output             csr_error,
    output [31:0]      csr_rdata,
    output             csr_busy,
    output             core_in_reset
);

wire [31:0] read_data;

csr_block u_csr_block (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_early      (rst_n_early),
    .test_mode        (test_mode),
    .cfg_buf_size     (cfg_buf_size),
    .cfg_queue_cap    (cfg_queue_cap),
    .cfg_window       (cfg_window),
    .cfg_credit_en    (cfg_credit_en),
    .sts_no_credit    (sts_no_credit),
    .sts_committed    (sts_committed),
    .ev_rx_cell       (ev_rx_cell),
    .ev_rx_framing    (ev_rx_framing),
    .ev_rx_no_slot    (ev_rx_no_slot),
    .ev_rx_dropped    (ev_rx_dropped),
    .ev_rx_overcommit (ev_rx_overcommit),
    .ev_tx_cell       (ev_tx_cell),
    .ev_sync_error    (ev_sync_error),
    .access_req       (access_req),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_wstrb     (access_wstrb),
    .access_done_low  (access_done_low),
    .access_done_high (access_done_high),
    .access_rdata     (access_rdata),
    .csr_request      (csr_request),
    .csr_write        (csr_write),
    .csr_address      (csr_address),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_done         (csr_done),
    .csr_error        (csr_error),
    .csr_rdata        (read_data),
    .csr_busy         (csr_busy),
    .core_in_reset    (core_in_reset)
);

assign csr_rdata = {read_data[31:26], 1'b0, read_data[24:0]};

endmodule
