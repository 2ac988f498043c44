{
  "top": "fec_top",
  "files": [
    "rtl/fec_pkg.sv",
    "rtl/fec_clock_gate.sv",
    "rtl/fec_ram_128x64.sv",
    "rtl/fec_ram_32x46.sv",
    "rtl/fec_window_writer.sv",
    "rtl/fec_syndrome_gen.sv",
    "rtl/fec_scheduler.sv",
    "rtl/fec_decoder.sv",
    "rtl/fec_dispatcher.sv",
    "rtl/fec_syndrome_bank.sv",
    "rtl/fec_window_output.sv",
    "rtl/fec_data_bank.sv",
    "rtl/fec_engine.sv",
    "rtl/fec_sync.sv",
    "rtl/fec_reset_sync.sv",
    "rtl/fec_distributor.sv",
    "rtl/fec_collector.sv",
    "rtl/fec_regfile.sv",
    "rtl/fec_regfile_core.sv",
    "rtl/fec_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fec_top_tb",
    "files": [
      "tb/fec_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=workload +case=lanes",
      "+test=workload +case=single_pass",
      "+test=registers,status_poll",
      "+test=counters +fabric_locked +seed=36",
      "+test=core_reset,reset_reads",
      "+test=slow_bus +fabric_ns=200",
      "+test=fabric_reset +fabric_phase_ns=1.7071",
      "+test=min_reset +verilator+rand+reset+2 +seed=5",
      "+test=transfer_reset +fabric_phase_ns=0.6180",
      "+test=release,idle +seed=3",
      "+test=dense_burst,overload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fec_window.py",
  "macros": [
    "fec_engine",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fec_top.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ]
}
