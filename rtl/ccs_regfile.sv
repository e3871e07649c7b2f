// Top register file

module ccs_regfile #(
  parameter int K = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_rst_n,
  input  logic             handshake_zero,

  input  logic             request_toggle,
  input  logic             request_write,
  input  logic [15:0]      request_addr,
  input  logic [31:0]      request_wdata,
  output logic             response_toggle,
  output logic             response_error,
  output logic [31:0]      response_rdata,
  output logic             epoch_done_status,
  output logic             irq_enable,

  output logic [15:0]      epoch_length,
  input  logic             snapshot_busy,
  input  logic             epoch_done,
  input  logic [15:0]      epoch_sequence,
  input  logic [7:0]       epoch_slot,
  output logic             hist_read_request,
  output logic [7:0]       hist_read_row,
  input  logic             hist_read_done,
  input  logic [255:0]     hist_read_data,

  input  logic [27:0]      floor_count,
  input  logic [4:0]       list_count,

  output logic [3:0]       cfg_valid,
  output logic [3:0]       cfg_write,
  output logic [3:0][11:0] cfg_addr,
  output logic [3:0][31:0] cfg_wdata,
  input  logic [3:0]       cfg_rvalid,
  input  logic [3:0][31:0] cfg_rdata
);

  localparam logic [31:0] TOP_ID_VALUE     = 32'h4343_5341;
  localparam logic [7:0]  HISTORY_EPOCHS   = 8'(256 / K);
  localparam logic [31:0] TOP_PARAMS_VALUE = {8'h00, HISTORY_EPOCHS, 8'h00, 8'(K)};

  // word addresses of the top registers
  localparam logic [9:0] ADDR_TOP_ID       = 10'h000;
  localparam logic [9:0] ADDR_TOP_PARAMS   = 10'h001;
  localparam logic [9:0] ADDR_STATUS       = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE   = 10'h003;
  localparam logic [9:0] ADDR_EPOCH_LENGTH = 10'h004;
  localparam logic [9:0] ADDR_EPOCH_INFO   = 10'h005;
  localparam logic [9:0] ADDR_HIST_SELECT  = 10'h006;
  localparam logic [9:0] ADDR_FLOOR        = 10'h010;
  localparam logic [9:0] ADDR_LIST_COUNT   = 10'h011;

  // STATUS bit positions
  localparam int STATUS_EPOCH_DONE    = 0;
  localparam int STATUS_HIST_OVERRUN  = 1;
  localparam int STATUS_SNAPSHOT_BUSY = 2;

  logic            request_toggle_q;
  logic            request_seen_q;
  logic            response_toggle_q;
  logic            response_error_q;
  logic [31:0]     response_rdata_q;

  logic            epoch_done_q;
  logic            irq_enable_q;
  logic [15:0]     epoch_length_q;
  logic [7:0]      hist_select_q;
  logic            hist_request_q;
  logic            hist_pending_q;

  logic [3:0]      cfg_valid_q;
  logic [3:0]      cfg_write_q;
  logic [3:0][11:0] cfg_addr_q;
  logic [3:0][31:0] cfg_wdata_q;
  logic [3:0]      cfg_rvalid_q;
  logic [3:0][31:0] cfg_rdata_q;
  logic [3:0]      pipe_pending_q;

  logic            link_clear;
  logic            idle;
  logic            start;
  logic [3:0]      window;
  logic [9:0]      word;
  logic [2:0]      hist_word;
  logic            aligned;
  logic            top_space;
  logic            top_read_hit;
  logic [31:0]     top_read_data;
  logic            status_write;
  logic            irq_enable_write;
  logic            epoch_length_write;
  logic            hist_select_write;
  logic            top_write_hit;
  logic [3:0]      pipe_issue;
  logic            pipe_done;
  logic [3:0]      pipe_remaining;
  logic [31:0]     pipe_read_data;
  logic            history_overrun;

  // clear this side of the link on axi_rst_n and in the zero window after rst_n
  assign link_clear = handshake_zero | ~link_rst_n;

  // decode the request held by the slave
  assign idle      = ~|pipe_pending_q & ~hist_pending_q;
  assign start     = idle & (request_toggle_q != request_seen_q);
  assign window    = request_addr[15:12];
  assign word      = request_addr[11:2];
  assign hist_word = request_addr[4:2];
  assign aligned   = request_addr[1:0] == 2'b00;
  assign top_space = aligned & (window == 4'h0);

  // tie the history overrun bit low until revision B drives it from a spare flop
  assign history_overrun = 1'b0;

  // select top read data
  always_comb begin
    top_read_hit  = 1'b0;
    top_read_data = '0;
    if (top_space) begin
      top_read_hit = 1'b1;
      case (word)
        ADDR_TOP_ID:       top_read_data = TOP_ID_VALUE;
        ADDR_TOP_PARAMS:   top_read_data = TOP_PARAMS_VALUE;
        ADDR_STATUS: begin
          top_read_data[STATUS_EPOCH_DONE]    = epoch_done_q;
          top_read_data[STATUS_HIST_OVERRUN]  = history_overrun;
          top_read_data[STATUS_SNAPSHOT_BUSY] = snapshot_busy;
        end
        ADDR_IRQ_ENABLE:   top_read_data[0] = irq_enable_q;
        ADDR_EPOCH_LENGTH: top_read_data[15:0] = epoch_length_q;
        ADDR_EPOCH_INFO:   top_read_data = {epoch_sequence, 8'h00, epoch_slot};
        ADDR_HIST_SELECT:  top_read_data[7:0] = hist_select_q;
        10'h008, 10'h009, 10'h00A, 10'h00B, 10'h00C, 10'h00D, 10'h00E, 10'h00F:
          top_read_data = hist_read_data[32 * hist_word +: 32];
        ADDR_FLOOR:        top_read_data[27:0] = floor_count;
        ADDR_LIST_COUNT:   top_read_data[4:0] = list_count;
        default:           top_read_hit = 1'b0;
      endcase
    end
  end

  // decode top writes
  assign status_write       = top_space & (word == ADDR_STATUS);
  assign irq_enable_write   = top_space & (word == ADDR_IRQ_ENABLE);
  assign epoch_length_write = top_space & (word == ADDR_EPOCH_LENGTH);
  assign hist_select_write  = top_space & (word == ADDR_HIST_SELECT);
  assign top_write_hit      = status_write | irq_enable_write | epoch_length_write | hist_select_write;

  // pick the pipes for a window access, all four for a broadcast write
  always_comb begin
    pipe_issue = '0;
    if (start & aligned) begin
      case (window)
        4'h1:    pipe_issue = 4'b0001;
        4'h2:    pipe_issue = 4'b0010;
        4'h3:    pipe_issue = 4'b0100;
        4'h4:    pipe_issue = 4'b1000;
        4'h5:    pipe_issue = {4{request_write}};
        default: pipe_issue = '0;
      endcase
    end
  end

  // wait for every issued pipe to answer
  assign pipe_remaining = pipe_pending_q & ~cfg_rvalid_q;
  assign pipe_done      = (|pipe_pending_q) & ~|pipe_remaining;

  always_comb begin
    pipe_read_data = '0;
    for (int p = 0; p < 4; p++) begin
      if (pipe_pending_q[p] & cfg_rvalid_q[p]) pipe_read_data = pipe_read_data | cfg_rdata_q[p];
    end
  end

  // answer the slave
  // This side keeps answering while the core is in reset, so an access cut by rst_n gets SLVERR.
  always_ff @(posedge clk) begin
    if (link_clear) begin
      request_toggle_q  <= 1'b0;
      request_seen_q    <= 1'b0;
      response_toggle_q <= 1'b0;
      response_error_q  <= 1'b0;
      response_rdata_q  <= '0;
    end else begin
      request_toggle_q <= request_toggle;
      if (!rst_n) begin
        if (request_toggle_q != response_toggle_q) begin
          request_seen_q    <= request_toggle_q;
          response_toggle_q <= request_toggle_q;
          response_error_q  <= 1'b1;
          response_rdata_q  <= '0;
        end
      end else begin
        if (start) request_seen_q <= request_toggle_q;

        // answer at once for top registers and errors
        if (start & (pipe_issue == 4'b0000) & ~(request_write & hist_select_write)) begin
          response_toggle_q <= request_toggle_q;
          response_error_q  <= request_write ? ~top_write_hit : ~top_read_hit;
          response_rdata_q  <= request_write ? '0 : top_read_data;
        end

        // answer a history select once its row is staged
        if (hist_pending_q & hist_read_done) begin
          response_toggle_q <= request_seen_q;
          response_error_q  <= 1'b0;
          response_rdata_q  <= '0;
        end

        // answer a pipe access once every pipe has answered
        if (pipe_done) begin
          response_toggle_q <= request_seen_q;
          response_error_q  <= 1'b0;
          response_rdata_q  <= pipe_read_data;
        end
      end
    end
  end

  // update the top registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_done_q   <= 1'b0;
      irq_enable_q   <= 1'b0;
      epoch_length_q <= '0;
      hist_select_q  <= '0;
      hist_request_q <= 1'b0;
      hist_pending_q <= 1'b0;
    end else begin
      // set EPOCH_DONE over a write-1-to-clear in the same cycle
      if (epoch_done) begin
        epoch_done_q <= 1'b1;
      end else if (start & request_write & status_write & request_wdata[STATUS_EPOCH_DONE]) begin
        epoch_done_q <= 1'b0;
      end

      if (start & request_write & irq_enable_write) irq_enable_q <= request_wdata[0];
      if (start & request_write & epoch_length_write) epoch_length_q <= request_wdata[15:0];

      // stage a history row
      hist_request_q <= start & request_write & hist_select_write;
      if (start & request_write & hist_select_write) begin
        hist_select_q  <= request_wdata[7:0];
        hist_pending_q <= 1'b1;
      end else if (hist_read_done) begin
        hist_pending_q <= 1'b0;
      end
    end
  end

  // drive the configuration bus to the pipes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q    <= '0;
      cfg_rvalid_q   <= '0;
      pipe_pending_q <= '0;
    end else begin
      cfg_valid_q    <= pipe_issue;
      cfg_rvalid_q   <= cfg_rvalid;
      pipe_pending_q <= pipe_issue | pipe_remaining;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (pipe_issue[p]) begin
        cfg_write_q[p] <= request_write;
        cfg_addr_q[p]  <= request_addr[11:0];
        cfg_wdata_q[p] <= request_wdata;
      end
    end
    cfg_rdata_q <= cfg_rdata;
  end

  assign response_toggle   = response_toggle_q;
  assign response_error    = response_error_q;
  assign response_rdata    = response_rdata_q;
  assign epoch_done_status = epoch_done_q;
  assign irq_enable        = irq_enable_q;
  assign epoch_length      = epoch_length_q;
  assign hist_read_request = hist_request_q;
  assign hist_read_row     = hist_select_q;
  assign cfg_valid         = cfg_valid_q;
  assign cfg_write         = cfg_write_q;
  assign cfg_addr          = cfg_addr_q;
  assign cfg_wdata         = cfg_wdata_q;

endmodule
