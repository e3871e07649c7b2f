// Pipe black box

module ccs_pipe (cand_grant,
    cand_valid,
    cfg_rvalid,
    cfg_valid,
    cfg_write,
    clk,
    desc_valid,
    rst_n,
    scan_en,
    cand_count,
    cand_index,
    cand_key,
    cand_queue,
    cand_tag,
    cfg_addr,
    cfg_rdata,
    cfg_wdata,
    desc_depth,
    desc_key,
    desc_length,
    desc_queue,
    floor_count,
    scan_in,
    scan_out,
    time_base);
  input cand_grant;
  output cand_valid;
  output cfg_rvalid;
  input cfg_valid;
  input cfg_write;
  input clk;
  input desc_valid;
  input rst_n;
  input scan_en;
  output [27:0] cand_count;
  output [8:0] cand_index;
  output [103:0] cand_key;
  output [6:0] cand_queue;
  output [31:0] cand_tag;
  input [11:0] cfg_addr;
  output [31:0] cfg_rdata;
  input [31:0] cfg_wdata;
  input [19:0] desc_depth;
  input [103:0] desc_key;
  input [13:0] desc_length;
  input [6:0] desc_queue;
  input [27:0] floor_count;
  input [9:0] scan_in;
  output [9:0] scan_out;
  input [15:0] time_base;
endmodule
