// AXI4-Lite slave on cfg_clk. It takes one access at a time, passes it to the
// core registers on a request and acknowledge pair, and answers with what the
// core returns. The ready signals are registered, so each rises for one cycle in
// answer to valid. An access is taken only at its handshake edge, where its
// valids and readys are all high; one whose valids have dropped by then (a
// master in reset) is dropped with no effect. A core reset cuts an access short
// with SLVERR.
module sdm_axil_slave (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic        core_busy,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_ready
);

  typedef enum logic [2:0] {
    IDLE,
    TAKE_WRITE,
    TAKE_READ,
    WAIT_CORE,
    RESPOND
  } state_t;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  state_t state;
  logic   core_free;
  logic   unused_bits;

  assign unused_bits = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // the core must have closed the previous handshake, also one cut off by cfg_rst_n
  assign core_free = core_ready && !acknowledge && !core_busy && !request;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      state <= IDLE;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_arready <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= OKAY;
      s_axil_rdata <= 32'd0;
      request <= 1'b0;
      request_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          // a write waiting on either channel goes first
          if (core_free && s_axil_awvalid && s_axil_wvalid) begin
            s_axil_awready <= 1'b1;
            s_axil_wready <= 1'b1;
            state <= TAKE_WRITE;
          end else if (core_free && !s_axil_awvalid && !s_axil_wvalid && s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            state <= TAKE_READ;
          end
        end

        TAKE_WRITE: begin
          s_axil_awready <= 1'b0;
          s_axil_wready <= 1'b0;
          if (s_axil_awvalid && s_axil_wvalid) begin
            request <= 1'b1;
            request_write <= 1'b1;
            state <= WAIT_CORE;
          end else begin
            state <= IDLE;
          end
        end

        TAKE_READ: begin
          s_axil_arready <= 1'b0;
          if (s_axil_arvalid) begin
            request <= 1'b1;
            request_write <= 1'b0;
            state <= WAIT_CORE;
          end else begin
            state <= IDLE;
          end
        end

        WAIT_CORE: begin
          if (!core_ready || acknowledge) begin
            request <= 1'b0;
            state <= RESPOND;
            if (request_write) begin
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= (!core_ready || response_error) ? SLVERR : OKAY;
            end else begin
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= (!core_ready || response_error) ? SLVERR : OKAY;
              s_axil_rdata <= core_ready ? response_data : 32'd0;
            end
          end
        end

        default: begin
          if (s_axil_bvalid && s_axil_bready) begin
            s_axil_bvalid <= 1'b0;
            state <= IDLE;
          end
          if (s_axil_rvalid && s_axil_rready) begin
            s_axil_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // access payload, captured at the handshake edge and held while the request is up
  always_ff @(posedge cfg_clk) begin
    if (state == TAKE_WRITE && s_axil_awvalid && s_axil_wvalid) begin
      request_address <= s_axil_awaddr[11:2];
      request_data <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end else if (state == TAKE_READ && s_axil_arvalid) begin
      request_address <= s_axil_araddr[11:2];
    end
  end

endmodule
