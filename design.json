{
  "top": "wmb_top",
  "files": [
    "rtl/wmb_ecc_pkg.sv",
    "rtl/wmb_bank_pkg.sv",
    "rtl/wmb_bank.sv",
    "rtl/wmb_bank_array_port.sv",
    "rtl/wmb_bank_cam.sv",
    "rtl/wmb_bank_control.sv",
    "rtl/wmb_bank_first_one.sv",
    "rtl/wmb_bank_fold.sv",
    "rtl/wmb_bank_held_fills.sv",
    "rtl/wmb_bank_merge_buffer.sv",
    "rtl/wmb_bank_pending_table.sv",
    "rtl/wmb_bank_request_fifo.sv",
    "rtl/wmb_bank_response.sv",
    "rtl/wmb_bank_ring_registers.sv",
    "rtl/wmb_bank_status.sv",
    "rtl/wmb_bank_syndrome.sv",
    "rtl/wmb_clock_and.sv",
    "rtl/wmb_clock_buffer.sv",
    "rtl/wmb_clock_gate.sv",
    "rtl/wmb_clock_mux.sv",
    "rtl/wmb_reset_sync.sv",
    "rtl/wmb_ring_node.sv",
    "rtl/wmb_sram_64x64.sv",
    "rtl/wmb_sync.sv",
    "rtl/wmb_top.sv",
    "rtl/wmb_top_bank_hash.sv",
    "rtl/wmb_top_dispatch.sv",
    "rtl/wmb_top_half_merge.sv",
    "rtl/wmb_top_ingress.sv",
    "rtl/wmb_top_queue.sv",
    "rtl/wmb_top_response_arbiter.sv",
    "rtl/wmb_top_response_buffer.sv",
    "rtl/wmb_top_ring.sv",
    "rtl/wmb_top_scan_link.sv",
    "rtl/wmb_top_test.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wmb_tb",
    "files": ["tb/wmb_ref_pkg.sv", "tb/wmb_array_model.sv", "tb/wmb_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=read_hit +seed=2",
      "+test=ordering +seed=3",
      "+test=resources +seed=4",
      "+test=ecc +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring +seed=7",
      "+test=random +seed=8",
      "+test=random +seed=9",
      "+test=shift +seed=10",
      "+test=stream +seed=11",
      "+test=clear_drain +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/wmb_ref_pkg.sv",
  "macros": ["fakeregfile_64x64", "wmb_bank"],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": ["constraints/wmb_top.func.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
