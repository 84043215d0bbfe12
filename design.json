{
  "top": "swe_mapper",
  "files": [
    "rtl/common/swe_pkg.sv",
    "rtl/common/skid_buffer.sv",
    "rtl/common/sync_fifo.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/bit_sync_clear_first.sv",
    "rtl/common/reset_sync.sv",
    "rtl/corr/corr_accumulate_control.sv",
    "rtl/corr/corr_divider.sv",
    "rtl/corr/corr_energy.sv",
    "rtl/corr/corr_isqrt.sv",
    "rtl/corr/corr_mac_array.sv",
    "rtl/corr/corr_mac_lane.sv",
    "rtl/corr/corr_normalize.sv",
    "rtl/corr/corr_peak_search.sv",
    "rtl/corr/corr_read_sequencer.sv",
    "rtl/corr/corr_sample_store.sv",
    "rtl/corr/swe_correlator.sv",
    "rtl/top/trace_bank.sv",
    "rtl/top/trace_store.sv",
    "rtl/top/bank_arbiter.sv",
    "rtl/top/read_select.sv",
    "rtl/top/window_crossbar.sv",
    "rtl/top/trace_writer.sv",
    "rtl/top/job_dispatcher.sv",
    "rtl/top/regression_divider.sv",
    "rtl/top/regression_sums.sv",
    "rtl/top/speed_regression.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/ctrl_port.sv",
    "rtl/top/swe_mapper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "ctrl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "swe_mapper_tb",
    "files": [
      "build/bench/src/tb/beat_source.sv",
      "build/bench/src/tb/ctrl_master.sv",
      "build/bench/src/tb/pixel_sink.sv",
      "build/bench/src/tb/swe_mapper_properties.sv",
      "build/bench/src/tb/swe_mapper_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers,error_halt +cases=build/bench/src/tests/cases/",
      "+test=corner_cases +cases=build/bench/src/tests/cases/",
      "+test=abandon +cases=build/bench/src/tests/cases/",
      "+test=resets_min +cases=build/bench/src/tests/cases/",
      "+test=workload +cases=build/bench/src/tests/cases/",
      "+test=input_pause +cases=build/bench/src/tests/cases/",
      "+test=resets_mid_traffic +cases=build/bench/src/tests/cases/",
      "+test=ready_random +seed=1 +cases=build/bench/src/tests/cases/",
      "+test=edges +cases=build/bench/src/tests/cases/",
      "+test=error_after_complete +cases=build/bench/src/tests/cases/",
      "+test=two_maps +cases=build/bench/src/tests/cases/",
      "+test=confidence_threshold +cases=build/bench/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/swe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "swe_correlator"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/swe_mapper/config.mk",
    "sdc": [
      "constraints/swe_mapper_func.sdc"
    ]
  },
  "goal": {
    "figure": "cycles_per_pixel_at_8_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
