{
  "top": "cgra_top",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/cgra_top.sv",
    "rtl/agc_merge.sv",
    "rtl/ahb_slave.sv",
    "rtl/cgra_tile.sv",
    "rtl/column_stage.sv",
    "rtl/csr.sv",
    "rtl/ctx_loader.sv",
    "rtl/distributor.sv",
    "rtl/egress_merge.sv",
    "rtl/host_bridge.sv",
    "rtl/master_seq.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/alu_cell.sv",
    "rtl/landing_buffer.sv",
    "rtl/mem_port.sv",
    "rtl/mul_cell.sv",
    "rtl/shift_cell.sv",
    "rtl/tile_accumulators.sv",
    "rtl/tile_banks.sv",
    "rtl/tile_context.sv",
    "rtl/tile_crossbar.sv",
    "rtl/tile_host.sv",
    "rtl/tile_io.sv",
    "rtl/tile_sequencer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgra_tb",
    "files": [
      "tb/ahb_monitor.sv",
      "tb/cgra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=host",
      "+test=reset_core",
      "+test=reset_host",
      "+test=egress",
      "+test=stall",
      "+test=sequencer,bank",
      "+test=agc",
      "+test=lifecycle",
      "+test=start_pause",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgra_model.py",
  "macros": [
    "cgra_tile",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cgra_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multi-core Architectures with Coarse-grained Dynamically Reconfigurable Processors for Broadband Access Technologies",
      "MPSoC and control architecture for RF transceivers"
    ]
  }
}
