{
  "top": "wdir_bank",
  "files": [
    "rtl/wdir_pkg.sv",
    "rtl/wdir_bank_pkg.sv",
    "rtl/wdir_bank.sv",
    "rtl/wdir_bank_array.sv",
    "rtl/wdir_bank_correct.sv",
    "rtl/wdir_bank_decide.sv",
    "rtl/wdir_bank_init.sv",
    "rtl/wdir_bank_inject.sv",
    "rtl/wdir_bank_input.sv",
    "rtl/wdir_bank_issue.sv",
    "rtl/wdir_bank_read.sv",
    "rtl/wdir_bank_replace.sv",
    "rtl/wdir_bank_response.sv",
    "rtl/wdir_bank_update.sv",
    "rtl/wdir_bank_victim.sv",
    "rtl/wdir_bank_way.sv",
    "rtl/wdir_sram_256x128.sv",
    "rtl/wdir_sram_256x32.sv",
    "rtl/wdir_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "wdir_tb",
    "files": [
      "rtl/wdir_arbiter.sv",
      "rtl/wdir_port_queue.sv",
      "rtl/wdir_regs.sv",
      "rtl/wdir_reset_sync.sv",
      "rtl/wdir_ring_node.sv",
      "rtl/wdir_rsp_merge.sv",
      "rtl/wdir_slice.sv",
      "rtl/wdir_snoop_merge.sv",
      "rtl/wdir_sram_64x64.sv",
      "rtl/wdir_sync.sv",
      "rtl/wdir_xbar.sv",
      "rtl/wdir_xbar_arbiter.sv",
      "model/wdir_ref_pkg.sv",
      "tb/wdir_tb_pkg.sv",
      "tb/wdir_tb_ring.sv",
      "tb/wdir_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=collide",
      "+test=backpressure",
      "+test=victims",
      "+test=ecc",
      "+test=resets",
      "+test=ring",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/wdir_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank.mk",
    "sdc": [
      "constraints/wdir_bank.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bank_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
