{
  "top": "amla_rre",
  "files": [
    "rtl/rre_clock_gate.sv",
    "rtl/rre_sync.sv",
    "rtl/rre_reset_sync.sv",
    "rtl/rre_plane_ram.sv",
    "rtl/rre_reference_ram.sv",
    "rtl/rre_program_bus.sv",
    "rtl/rre_ingest.sv",
    "rtl/rre_plane_writer.sv",
    "rtl/rre_plane_array.sv",
    "rtl/rre_bin_classifier.sv",
    "rtl/rre_histogram.sv",
    "rtl/rre_valley.sv",
    "rtl/rre_formatter.sv",
    "rtl/rre_reference.sv",
    "rtl/rre_registers.sv",
    "rtl/rre_register_port.sv",
    "rtl/rre_sequencer.sv",
    "rtl/amla_rre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "amla_rre_tb",
    "files": [
      "tb/amla_rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=tail_stall +case=backpressure",
      "+test=malformed",
      "+test=valley",
      "+test=registers +seed=1",
      "+test=reset_core +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_reg +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amla_rre.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_job_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
