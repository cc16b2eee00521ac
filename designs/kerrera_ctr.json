{
  "top": "kerrera_ctr",
  "files": [
    "rtl/ctr_pkg.sv",
    "rtl/ctr_clock_gate.sv",
    "rtl/ctr_reset_sync.sv",
    "rtl/ctr_rf_128x64.sv",
    "rtl/ctr_rf_64x64.sv",
    "rtl/ctr_ram_256x128.sv",
    "rtl/ctr_secded_enc.sv",
    "rtl/ctr_secded_dec.sv",
    "rtl/ctr_skid.sv",
    "rtl/ctr_steer.sv",
    "rtl/ctr_narrow_bank.sv",
    "rtl/ctr_port_class.sv",
    "rtl/ctr_flow_wide.sv",
    "rtl/ctr_uplink_group.sv",
    "rtl/ctr_uplink_tx.sv",
    "rtl/ctr_slice_ctrl.sv",
    "rtl/ctr_slice.sv",
    "rtl/ctr_sync.sv",
    "rtl/ctr_ram_256x256.sv",
    "rtl/ctr_ram_64x256.sv",
    "rtl/ctr_link_stage.sv",
    "rtl/ctr_uplink_rx.sv",
    "rtl/ctr_spill_merge.sv",
    "rtl/ctr_wide_tier.sv",
    "rtl/ctr_cleared_totals.sv",
    "rtl/ctr_snapshot.sv",
    "rtl/ctr_top_ctrl.sv",
    "rtl/ctr_ring_node.sv",
    "rtl/ctr_ring_bridge.sv",
    "rtl/kerrera_ctr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kerrera_ctr_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=spacing +seed=2",
      "+test=hot +seed=3",
      "+test=offsets +seed=4",
      "+test=backpressure +seed=5",
      "+test=ring +seed=6",
      "+test=resets +seed=7",
      "+test=crossing +seed=8",
      "+test=byte_limit +seed=13",
      "+test=byte_burst +seed=11",
      "+test=stall_every_entry +seed=12",
      "+test=stall_net +seed=10"
    ],
    "seconds": 40
  },
  "spec": "doc/plan.rst",
  "model": "model/ctr_ref_model.sv",
  "macros": [
    "ctr_slice",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/kerrera_ctr.tcl",
    "sdc": [
      "constraints/kerrera_ctr.func.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": 0.6896
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
