{
  "top": "spin_tile",
  "files": [
    "rtl/clock_gate.v",
    "rtl/coupling_ram.v",
    "rtl/tile_acceptance.v",
    "rtl/tile_access.v",
    "rtl/tile_control.v",
    "rtl/tile_coupling.v",
    "rtl/tile_field_array.v",
    "rtl/tile_noise.v",
    "rtl/tile_rotating_pick.v",
    "rtl/tile_selection.v",
    "rtl/spin_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ising_core_tb",
    "files": [
      "rtl/axi_slave.v",
      "rtl/bit_synchronizer.v",
      "rtl/boundary_map_ram.v",
      "rtl/correction_queue.v",
      "rtl/energy_tracker.v",
      "rtl/host_access.v",
      "rtl/link_adapter.v",
      "rtl/link_core_control.v",
      "rtl/link_fifo_ram.v",
      "rtl/link_receiver.v",
      "rtl/link_side_control.v",
      "rtl/link_transmitter.v",
      "rtl/reset_control.v",
      "rtl/reset_synchronizer.v",
      "rtl/rx_lookup.v",
      "rtl/schedule.v",
      "rtl/spin_state.v",
      "rtl/tx_packer.v",
      "rtl/update_arbiter.v",
      "rtl/ising_core.v",
      "tb/link_partner.sv",
      "tb/ising_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 48,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload,anneal,capture,boundary,reset_axi,reset_link,reset_core,stopped_flip,board_energy,fields_ready,tx_stall",
      "+test=axi",
      "+test=credits_core_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ising_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/spin_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_trial",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Advanced Research into AI Ising Computer",
      "New Computing Paradigm: Ising Computer"
    ]
  }
}
