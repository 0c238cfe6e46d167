{
  "top": "lugo_rake",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/rx_fifo.sv",
    "rtl/timing_nco.sv",
    "rtl/farrow_resampler.sv",
    "rtl/phase_writer.sv",
    "rtl/read_sequencer.sv",
    "rtl/finger.sv",
    "rtl/tracker.sv",
    "rtl/channel_weighting.sv",
    "rtl/deskew_buffer.sv",
    "rtl/combiner.sv",
    "rtl/host_link.sv",
    "rtl/clock_control.sv",
    "rtl/lugo_rake.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.433,
      "target_ns": 9.433
    },
    {
      "port": "sample_clk",
      "period_ns": 65.104,
      "target_ns": 65.104
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "sample_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lugo_rake_tb",
    "files": [
      "tb/lugo_rake_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=capacity",
      "+test=idle",
      "+test=tracking",
      "+test=reset_core +next=reset_rounds",
      "+test=reset_sample",
      "+test=host",
      "+test=backpressure +next=queue",
      "+test=limits",
      "+test=seed +next=rereference",
      "+test=window +next=strength",
      "+test=steps"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rake.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/lugo_rake/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_chip_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
