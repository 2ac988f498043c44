{
  "top": "fec_engine",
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
    "rtl/fec_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fec_engine_tb",
    "files": [
      "tb/fec_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +figures",
      "+case=patterns,miscorrect,oscillation",
      "+case=rescue,shared_error",
      "+case=newest_half,diagonal",
      "+case=same_entry,burst",
      "+case=edge,gaps",
      "+case=long_pause,misplaced_sob",
      "+case=single_pass,disabled",
      "+case=burst +reset_at=700",
      "+case=edge +reset_at=1300",
      "+case=newest_half +enable=0 +pause=600",
      "+case=late_flip"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/fec_window.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "eco/fec_engine.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
