{
  "top": "cluster",
  "files": [
    "rtl/common/husavik_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/imem.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/tile_arbiter.sv",
    "rtl/tile/tile_port_address.sv",
    "rtl/tile/tile_bank.sv",
    "rtl/tile/tile_crossbar.sv",
    "rtl/tile/tile_operands.sv",
    "rtl/tile/tile_lane.sv",
    "rtl/tile/tile.sv",
    "rtl/cluster/control_registers.sv",
    "rtl/cluster/exchange_mux.sv",
    "rtl/cluster/exchange.sv",
    "rtl/cluster/exchange_select.sv",
    "rtl/cluster/hold_control.sv",
    "rtl/cluster/link_receive.sv",
    "rtl/cluster/link_transmit.sv",
    "rtl/cluster/load_port.sv",
    "rtl/cluster/mbist.sv",
    "rtl/cluster/observe.sv",
    "rtl/cluster/register_port.sv",
    "rtl/cluster/result_queue.sv",
    "rtl/cluster/sequencer.sv",
    "rtl/cluster/vector_queue.sv",
    "rtl/cluster/cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_tb",
    "files": [
      "tb/cluster_model_pkg.sv",
      "tb/netlist_pkg.sv",
      "tb/program_pkg.sv",
      "tb/cluster_bus.sv",
      "tb/cluster_bench_pkg.sv",
      "tb/cluster_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/throughput_program.hex",
      "tests/cases/throughput_netlist.hex",
      "tests/cases/peak_program.hex"
    ],
    "seconds": 38,
    "plusargs": [
      "+test=throughput",
      "+test=peak",
      "+test=mbist",
      "+test=register",
      "+test=load",
      "+test=link",
      "+test=observe",
      "+test=conflict",
      "+test=force",
      "+test=reset_core",
      "+test=reset_register",
      "+test=reset_both +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/cluster_model_pkg.sv",
  "macros": [
    "tile",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
