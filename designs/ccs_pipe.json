{
  "top": "ccs_pipe",
  "files": [
    "rtl/ccs_clock_gate.sv",
    "rtl/ccs_ring_ram.sv",
    "rtl/ccs_vote_bank.sv",
    "rtl/ccs_hash.sv",
    "rtl/ccs_vote.sv",
    "rtl/ccs_cand_buffer.sv",
    "rtl/ccs_draw_lfsr.sv",
    "rtl/ccs_pipe_multiply.sv",
    "rtl/ccs_intake.sv",
    "rtl/ccs_sample_fifo.sv",
    "rtl/ccs_ring.sv",
    "rtl/ccs_pipe_regs.sv",
    "rtl/ccs_pipe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ccs_tb",
    "files": [
      "rtl/macros/fakeram_256x128.sv",
      "rtl/ccs_hist_ram.sv",
      "rtl/ccs_reset_ctrl.sv",
      "rtl/ccs_axi_slave.sv",
      "rtl/ccs_regfile.sv",
      "rtl/ccs_merge.sv",
      "rtl/ccs_snapshot.sv",
      "rtl/ccs_top.sv",
      "tb/ccs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset",
      "+test=registers",
      "+test=sampler",
      "+test=vote",
      "+test=list",
      "+test=epoch",
      "+test=ringload",
      "+test=saturation"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_pipe0"
  },
  "spec": "doc/specification.rst",
  "model": "model/ccs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.tcl",
    "sdc": [
      "constraints/ccs_pipe_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
