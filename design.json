{
  "top": "ccs_top",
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
    "rtl/ccs_pipe.sv",
    "rtl/ccs_hist_ram.sv",
    "rtl/ccs_reset_ctrl.sv",
    "rtl/ccs_axi_slave.sv",
    "rtl/ccs_regfile.sv",
    "rtl/ccs_merge.sv",
    "rtl/ccs_snapshot.sv",
    "rtl/ccs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ccs_tb",
    "files": [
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
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ccs_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_256x128",
    "ccs_pipe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/platform.tcl",
    "sdc": [
      "constraints/ccs_top_func.sdc"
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
