{
  "top": "amla_rre",
  "files": [
    "build/eco1/src/rtl/rre_clock_gate.sv",
    "build/eco1/src/rtl/rre_sync.sv",
    "build/eco1/src/rtl/rre_reset_sync.sv",
    "build/eco1/src/rtl/rre_plane_ram.sv",
    "build/eco1/src/rtl/rre_reference_ram.sv",
    "build/eco1/src/rtl/rre_program_bus.sv",
    "build/eco1/src/rtl/rre_ingest.sv",
    "build/eco1/src/rtl/rre_plane_writer.sv",
    "build/eco1/src/rtl/rre_plane_array.sv",
    "build/eco1/src/rtl/rre_bin_classifier.sv",
    "build/eco1/src/rtl/rre_histogram.sv",
    "build/eco1/src/rtl/rre_valley.sv",
    "build/eco1/src/rtl/rre_formatter.sv",
    "build/eco1/src/rtl/rre_reference.sv",
    "build/eco1/src/rtl/rre_registers.sv",
    "build/eco1/src/rtl/rre_register_port.sv",
    "build/eco1/src/rtl/rre_sequencer.sv",
    "build/eco1/src/rtl/amla_rre.sv"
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
      "build/eco1/src/tb/amla_rre_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=../../build/eco1/src/tests/cases/workload",
      "+test=backpressure +case=../../build/eco1/src/tests/cases/backpressure +seed=1",
      "+test=malformed +case=../../build/eco1/src/tests/cases/malformed",
      "+test=valley +case=../../build/eco1/src/tests/cases/valley",
      "+test=registers +case=../../build/eco1/src/tests/cases/registers +seed=1",
      "+test=reset_core +case=../../build/eco1/src/tests/cases/reset_core +seed=2 +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_reg +case=../../build/eco1/src/tests/cases/reset_reg +seed=1 +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_both +case=../../build/eco1/src/tests/cases/reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
    ]
  },
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/amla_rre.py",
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
