// AXI4-Lite slave

module ccs_axi_slave (
  input  logic        axi_clk,
  input  logic        slave_rst_n,
  input  logic        accept_enable,
  input  logic        handshake_zero,

  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        irq,

  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata,
  input  logic        epoch_done,
  input  logic        irq_enable
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        write_offer_q;
  logic        read_offer_q;
  logic        busy_q;
  logic        waiting_q;
  logic        request_toggle_q;
  logic        request_write_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_wdata_q;
  logic        response_expect_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        rvalid_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  logic        irq_q;

  logic write_take;
  logic read_take;
  logic write_pending;
  logic response_arrived;

  // take an access only while the core is out of reset and open
  assign write_take    = write_offer_q & accept_enable & s_axi_awvalid & s_axi_wvalid;
  assign read_take     = read_offer_q & accept_enable & s_axi_arvalid;
  assign write_pending = s_axi_awvalid & s_axi_wvalid;

  // detect the register file's answer
  assign response_arrived = waiting_q & (response_toggle != response_expect_q);

  always_ff @(posedge axi_clk) begin
    if (!slave_rst_n) begin
      write_offer_q     <= 1'b0;
      read_offer_q      <= 1'b0;
      busy_q            <= 1'b0;
      waiting_q         <= 1'b0;
      request_toggle_q  <= 1'b0;
      request_write_q   <= 1'b0;
      request_addr_q    <= '0;
      request_wdata_q   <= '0;
      response_expect_q <= 1'b0;
      bvalid_q          <= 1'b0;
      bresp_q           <= RESP_OKAY;
      rvalid_q          <= 1'b0;
      rresp_q           <= RESP_OKAY;
      rdata_q           <= '0;
      irq_q             <= 1'b0;
    end else begin
      // offer READY to one access, the write first when both wait
      write_offer_q <= ~busy_q & ~write_take & ~read_take & write_pending;
      read_offer_q  <= ~busy_q & ~write_take & ~read_take & ~write_pending & s_axi_arvalid;

      // accept a write, refusing partial strobes here
      if (write_take) begin
        busy_q <= 1'b1;
        if (s_axi_wstrb != 4'hF) begin
          bvalid_q <= 1'b1;
          bresp_q  <= RESP_SLVERR;
        end else begin
          waiting_q        <= 1'b1;
          request_toggle_q <= ~request_toggle_q;
          request_write_q  <= 1'b1;
          request_addr_q   <= s_axi_awaddr;
          request_wdata_q  <= s_axi_wdata;
        end
      end

      // accept a read
      if (read_take) begin
        busy_q           <= 1'b1;
        waiting_q        <= 1'b1;
        request_toggle_q <= ~request_toggle_q;
        request_write_q  <= 1'b0;
        request_addr_q   <= s_axi_araddr;
      end

      // turn the register file's answer into a response
      if (response_arrived) begin
        waiting_q <= 1'b0;
        if (request_write_q) begin
          bvalid_q <= 1'b1;
          bresp_q  <= response_error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          rvalid_q <= 1'b1;
          rresp_q  <= response_error ? RESP_SLVERR : RESP_OKAY;
          rdata_q  <= response_rdata;
        end
      end

      // follow the response toggle, or zero both toggles after rst_n
      // Every access cut by rst_n has been answered by then, because the register file answers while in reset.
      if (handshake_zero) begin
        request_toggle_q  <= 1'b0;
        response_expect_q <= 1'b0;
      end else if (response_arrived) begin
        response_expect_q <= response_toggle;
      end

      // finish the response handshakes
      if (bvalid_q & s_axi_bready) begin
        bvalid_q <= 1'b0;
        busy_q   <= 1'b0;
      end
      if (rvalid_q & s_axi_rready) begin
        rvalid_q <= 1'b0;
        busy_q   <= 1'b0;
      end

      // drive the interrupt from this clock
      irq_q <= epoch_done & irq_enable;
    end
  end

  assign s_axi_awready  = write_offer_q & accept_enable;
  assign s_axi_wready   = write_offer_q & accept_enable;
  assign s_axi_arready  = read_offer_q & accept_enable;
  assign s_axi_bvalid   = bvalid_q;
  assign s_axi_bresp    = bresp_q;
  assign s_axi_rvalid   = rvalid_q;
  assign s_axi_rresp    = rresp_q;
  assign s_axi_rdata    = rdata_q;
  assign irq            = irq_q;
  assign request_toggle = request_toggle_q;
  assign request_write  = request_write_q;
  assign request_addr   = request_addr_q;
  assign request_wdata  = request_wdata_q;

endmodule
