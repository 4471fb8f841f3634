{
  "top": "cfe",
  "files": [
    "build/src/rtl/cfe.sv",
    "build/src/rtl/cfe_aligner.sv",
    "build/src/rtl/cfe_bist.sv",
    "build/src/rtl/cfe_booth_mac.sv",
    "build/src/rtl/cfe_clock_gate.sv",
    "build/src/rtl/cfe_cmd.sv",
    "build/src/rtl/cfe_code_gen.sv",
    "build/src/rtl/cfe_control.sv",
    "build/src/rtl/cfe_despreader.sv",
    "build/src/rtl/cfe_divider.sv",
    "build/src/rtl/cfe_lane.sv",
    "build/src/rtl/cfe_partial_store.sv",
    "build/src/rtl/cfe_peak.sv",
    "build/src/rtl/cfe_power.sv",
    "build/src/rtl/cfe_reset_sync.sv",
    "build/src/rtl/cfe_result.sv",
    "build/src/rtl/cfe_sample_in.sv",
    "build/src/rtl/cfe_sine_table.sv",
    "build/src/rtl/cfe_square_root.sv",
    "build/src/rtl/cfe_squarer.sv",
    "build/src/rtl/cfe_sram_256x32.sv",
    "build/src/rtl/cfe_sram_512x64.sv",
    "build/src/rtl/cfe_window.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "cfe_tb",
    "files": [
      "build/src/tb/cfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke +then=bist_reset +cases=build/src/tests/cases",
      "+test=random1 +seed=1 +cases=build/src/tests/cases",
      "+test=random2 +seed=2 +cases=build/src/tests/cases",
      "+test=errors +then=lone_bad_packet +cases=build/src/tests/cases",
      "+test=window +then=expired_far_back +cases=build/src/tests/cases",
      "+test=config +cases=build/src/tests/cases",
      "+test=reset +then=number_reset +cases=build/src/tests/cases",
      "+test=bist +then=number_bist +cases=build/src/tests/cases",
      "+test=latency +cases=build/src/tests/cases",
      "+test=workload +cases=build/src/tests/cases",
      "+test=backpressure +seed=3 +then=number_wrap +then_seed=4 +cases=build/src/tests/cases",
      "+test=flat +cases=build/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/src/model/cfe_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/cfe_func.sdc",
      "constraints/cfe_scan_ports.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_estimate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Low-Cost and High Performance Solution to Frequency Estimation for GSM/EDGE",
      "Multiplication Algorithms for Radix-2 RN-Codings and Two's Complement Numbers"
    ]
  }
}
