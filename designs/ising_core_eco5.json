{
  "top": "ising_core",
  "files": [
    "build/ising_core_eco5/rtl/clock_gate.v",
    "build/ising_core_eco5/rtl/coupling_ram.v",
    "build/ising_core_eco5/rtl/tile_acceptance.v",
    "build/ising_core_eco5/rtl/tile_access.v",
    "build/ising_core_eco5/rtl/tile_control.v",
    "build/ising_core_eco5/rtl/tile_coupling.v",
    "build/ising_core_eco5/rtl/tile_field_array.v",
    "build/ising_core_eco5/rtl/tile_noise.v",
    "build/ising_core_eco5/rtl/tile_rotating_pick.v",
    "build/ising_core_eco5/rtl/tile_selection.v",
    "build/ising_core_eco5/rtl/spin_tile.v",
    "build/ising_core_eco5/rtl/release_bit.v",
    "build/ising_core_eco5/rtl/axi_slave.v",
    "build/ising_core_eco5/rtl/bit_synchronizer.v",
    "build/ising_core_eco5/rtl/boundary_map_ram.v",
    "build/ising_core_eco5/rtl/correction_queue.v",
    "build/ising_core_eco5/rtl/energy_tracker.v",
    "build/ising_core_eco5/rtl/host_access.v",
    "build/ising_core_eco5/rtl/link_adapter.v",
    "build/ising_core_eco5/rtl/link_core_control.v",
    "build/ising_core_eco5/rtl/link_fifo_ram.v",
    "build/ising_core_eco5/rtl/link_receiver.v",
    "build/ising_core_eco5/rtl/link_side_control.v",
    "build/ising_core_eco5/rtl/link_transmitter.v",
    "build/ising_core_eco5/rtl/reset_control.v",
    "build/ising_core_eco5/rtl/reset_synchronizer.v",
    "build/ising_core_eco5/rtl/rx_lookup.v",
    "build/ising_core_eco5/rtl/schedule.v",
    "build/ising_core_eco5/rtl/spin_state.v",
    "build/ising_core_eco5/rtl/tx_packer.v",
    "build/ising_core_eco5/rtl/update_arbiter.v",
    "build/ising_core_eco5/rtl/ising_core.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "link_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low"
    },
    {
      "port": "link_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "ising_core_tb",
    "files": [
      "build/ising_core_eco5/tb/link_partner.sv",
      "build/ising_core_eco5/tb/ising_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 48,
    "plusargs": [
      "+test=workload,anneal,capture,boundary,reset_axi,reset_link,reset_core,stopped_flip,board_energy,fields_ready,tx_stall",
      "+test=axi",
      "+test=credits_core_reset,reset_core_ready,reset_core_fault,reset_link_in_core_fault",
      "+test=step_temperature,link_reenable,stop_phases"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ising_model.py",
  "macros": [
    "spin_tile",
    "fakeram_256x64",
    "fakeram7_2048x39",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/ising_core.func.sdc"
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
