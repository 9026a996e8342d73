// ----------------------------------------------------------------------------
// axi_slave.v  AXI4-Lite slave on axi_clk, one access at a time
// ----------------------------------------------------------------------------

module axi_slave (
    input         axi_clk,
    input         axi_rst_n,

    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input         s_axi_awvalid,
    output        s_axi_awready,
    input  [31:0] s_axi_wdata,
    input  [3:0]  s_axi_wstrb,
    input         s_axi_wvalid,
    output        s_axi_wready,
    output [1:0]  s_axi_bresp,
    output        s_axi_bvalid,
    input         s_axi_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [11:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input         s_axi_arvalid,
    output        s_axi_arready,
    output [31:0] s_axi_rdata,
    output [1:0]  s_axi_rresp,
    output        s_axi_rvalid,
    input         s_axi_rready,

    output        csr_request,
    output        csr_write,
    output [9:0]  csr_address,
    output [31:0] csr_wdata,
    output [3:0]  csr_wstrb,
    input         csr_done,
    input         csr_error,
    input  [31:0] csr_rdata,
    input         csr_busy,
    input         core_in_reset
);

localparam STATE_WAIT    = 2'd0;
localparam STATE_IDLE    = 2'd1;
localparam STATE_REQUEST = 2'd2;

reg  [1:0]  state;
reg         request;
reg         request_write;

reg         aw_full;
reg         aw_failed;
reg  [9:0]  aw_address;
reg         w_full;
reg  [31:0] w_data;
reg  [3:0]  w_strb;
reg         ar_full;
reg         ar_failed;
reg  [9:0]  ar_address;
reg         reset_seen;

reg         awready;
reg         wready;
reg         arready;
reg         bvalid;
reg         bresp_error;
reg         rvalid;
reg         rresp_error;
reg  [31:0] rdata;

reg  [1:0]  state_next;
reg         request_next;
reg         aw_full_next;
reg         w_full_next;
reg         ar_full_next;
reg         bvalid_next;
reg         bresp_error_next;
reg         rvalid_next;
reg         rresp_error_next;
reg         read_capture;

// ----------------------------------------------------------------------------
// Channel handshakes
// ----------------------------------------------------------------------------

wire aw_take = s_axi_awvalid & awready;
wire w_take  = s_axi_wvalid & wready;
wire ar_take = s_axi_arvalid & arready;

wire core_ready  = ~csr_busy & ~core_in_reset;
wire reset_start = core_in_reset & ~reset_seen;
wire serve_write = aw_full & w_full & ~bvalid;
wire serve_read  = ~serve_write & ar_full & ~rvalid;
wire finish      = csr_done | core_in_reset;
wire read_ok     = (state == STATE_REQUEST) & csr_done & ~csr_error;

// ----------------------------------------------------------------------------
// Access sequence
// ----------------------------------------------------------------------------

// A write goes ahead of a read when both are waiting. An access whose slot was
// full when the core entered reset is answered with SLVERR here and never
// reaches the core.
always @* begin
    state_next       = state;
    request_next     = request;
    aw_full_next     = aw_full | aw_take;
    w_full_next      = w_full | w_take;
    ar_full_next     = ar_full | ar_take;
    bvalid_next      = bvalid & ~s_axi_bready;
    bresp_error_next = bresp_error;
    rvalid_next      = rvalid & ~s_axi_rready;
    rresp_error_next = rresp_error;
    read_capture     = 1'b0;

    case (state)
        STATE_WAIT: begin
            if (core_ready) begin
                state_next = STATE_IDLE;
            end
        end

        STATE_IDLE: begin
            if (serve_write & aw_failed) begin
                aw_full_next     = 1'b0;
                w_full_next      = 1'b0;
                bvalid_next      = 1'b1;
                bresp_error_next = 1'b1;
            end else if (serve_read & ar_failed) begin
                ar_full_next     = 1'b0;
                rvalid_next      = 1'b1;
                rresp_error_next = 1'b1;
                read_capture     = 1'b1;
            end else if ((serve_write | serve_read) & core_ready) begin
                state_next   = STATE_REQUEST;
                request_next = 1'b1;
            end
        end

        default: begin
            if (finish) begin
                state_next   = STATE_IDLE;
                request_next = 1'b0;
                if (request_write) begin
                    aw_full_next     = 1'b0;
                    w_full_next      = 1'b0;
                    bvalid_next      = 1'b1;
                    bresp_error_next = ~csr_done | csr_error;
                end else begin
                    ar_full_next     = 1'b0;
                    rvalid_next      = 1'b1;
                    rresp_error_next = ~csr_done | csr_error;
                    read_capture     = 1'b1;
                end
            end
        end
    endcase
end

// ----------------------------------------------------------------------------
// Control registers
// ----------------------------------------------------------------------------

// Address ready needs a free slot and a core out of reset. Write data is held
// off after a reset of this domain because a core access from before it may
// still be reading w_data.
wire open = (state_next != STATE_WAIT) & ~core_in_reset;

always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
        state       <= STATE_WAIT;
        request     <= 1'b0;
        aw_full     <= 1'b0;
        w_full      <= 1'b0;
        ar_full     <= 1'b0;
        awready     <= 1'b0;
        wready      <= 1'b0;
        arready     <= 1'b0;
        bvalid      <= 1'b0;
        bresp_error <= 1'b0;
        rvalid      <= 1'b0;
        rresp_error <= 1'b0;
        reset_seen  <= 1'b0;
    end else begin
        state       <= state_next;
        request     <= request_next;
        aw_full     <= aw_full_next;
        w_full      <= w_full_next;
        ar_full     <= ar_full_next;
        awready     <= open & ~aw_full_next;
        wready      <= (state_next != STATE_WAIT) & ~w_full_next;
        arready     <= open & ~ar_full_next;
        bvalid      <= bvalid_next;
        bresp_error <= bresp_error_next;
        rvalid      <= rvalid_next;
        rresp_error <= rresp_error_next;
        reset_seen  <= core_in_reset;
    end
end

// ----------------------------------------------------------------------------
// Slots and request fields
// ----------------------------------------------------------------------------

// These keep their values through a reset of this domain, so that a core
// access that outlives the reset still sees its own address and data. A slot
// loads in every cycle of its ready, which keeps the valid inputs off the
// wide enables.
always @(posedge axi_clk) begin
    if (awready) begin
        aw_address <= s_axi_awaddr[11:2];
    end
    if (wready) begin
        w_data <= s_axi_wdata;
        w_strb <= s_axi_wstrb;
    end
    if (arready) begin
        ar_address <= s_axi_araddr[11:2];
    end
    if (state == STATE_IDLE) begin
        request_write <= serve_write;
    end
    if (read_capture) begin
        rdata <= read_ok ? csr_rdata : 32'd0;
    end
end

// core_in_reset rises in the cycle after the clk edge that first samples rst_n
// low, so the first edge here that sees it is the first one after that edge.
// A slot full before it fails its access. An address taken at it, or later,
// waits for core_ready and is served after the reset.
always @(posedge axi_clk) begin
    if (aw_take) begin
        aw_failed <= 1'b0;
    end else if (reset_start) begin
        aw_failed <= 1'b1;
    end
    if (ar_take) begin
        ar_failed <= 1'b0;
    end else if (reset_start) begin
        ar_failed <= 1'b1;
    end
end

// ----------------------------------------------------------------------------
// Outputs
// ----------------------------------------------------------------------------

// The handshake registers clear only at the end of the first cycle of a
// reset, so each ready and valid is also gated by the reset itself. A master
// released from the same reset could otherwise hand over an address in that
// cycle, which the reset then drops without an answer.
assign s_axi_awready = awready & axi_rst_n;
assign s_axi_wready  = wready & axi_rst_n;
assign s_axi_arready = arready & axi_rst_n;
assign s_axi_bvalid  = bvalid & axi_rst_n;
assign s_axi_bresp   = {bresp_error, 1'b0};
assign s_axi_rvalid  = rvalid & axi_rst_n;
assign s_axi_rresp   = {rresp_error, 1'b0};
assign s_axi_rdata   = rdata;

assign csr_request = request;
assign csr_write   = request_write;
assign csr_address = request_write ? aw_address : ar_address;
assign csr_wdata   = w_data;
assign csr_wstrb   = w_strb;

endmodule
