{
  "top": "vmem",
  "files": [
    "rtl/vmem_pkg.sv",
    "rtl/vmem_sync.sv",
    "rtl/vmem_reset_sync.sv",
    "rtl/vmem_clock_gate.sv",
    "rtl/vmem_sram_1p.sv",
    "rtl/vmem_sram_2p.sv",
    "rtl/vmem_bist_collar.sv",
    "rtl/vmem_mod9.sv",
    "rtl/vmem_bank.sv",
    "rtl/vmem_dma_bridge.sv",
    "rtl/vmem_dma_fifo.sv",
    "rtl/vmem_dma_fifo_port.sv",
    "rtl/vmem_dma_link.sv",
    "rtl/vmem_dma_observe.sv",
    "rtl/vmem_dma_prefetch.sv",
    "rtl/vmem_dma_window.sv",
    "rtl/vmem_lane_agu.sv",
    "rtl/vmem_mbist.sv",
    "rtl/vmem_mbist_port_a.sv",
    "rtl/vmem_mbist_seq.sv",
    "rtl/vmem_read_xbar.sv",
    "rtl/vmem_reorder.sv",
    "rtl/vmem_request.sv",
    "rtl/vmem_ring.sv",
    "rtl/vmem_ring_core.sv",
    "rtl/vmem_steer.sv",
    "rtl/vmem_write_xbar.sv",
    "rtl/vmem.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "dma_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "dma_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vmem_tb",
    "files": [
      "tb/vmem_tb_fault_pkg.sv",
      "model/vmem_model.sv",
      "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv",
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv",
      "tb/vmem_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=dma",
      "+test=steal",
      "+test=traces",
      "+test=ring",
      "+test=resets",
      "+test=bist_banks",
      "+test=bist_fifo",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=steal_default"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vmem_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/vmem_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
