{
  "top": "swe_mapper",
  "files": [
    "build/eco/error_halt/src/rtl/common/swe_pkg.sv",
    "build/eco/error_halt/src/rtl/common/skid_buffer.sv",
    "build/eco/error_halt/src/rtl/common/sync_fifo.sv",
    "build/eco/error_halt/src/rtl/common/clock_gate.sv",
    "build/eco/error_halt/src/rtl/common/bit_sync.sv",
    "build/eco/error_halt/src/rtl/common/reset_sync.sv",
    "build/eco/error_halt/src/rtl/corr/corr_accumulate_control.sv",
    "build/eco/error_halt/src/rtl/corr/corr_divider.sv",
    "build/eco/error_halt/src/rtl/corr/corr_energy.sv",
    "build/eco/error_halt/src/rtl/corr/corr_isqrt.sv",
    "build/eco/error_halt/src/rtl/corr/corr_mac_array.sv",
    "build/eco/error_halt/src/rtl/corr/corr_mac_lane.sv",
    "build/eco/error_halt/src/rtl/corr/corr_normalize.sv",
    "build/eco/error_halt/src/rtl/corr/corr_peak_search.sv",
    "build/eco/error_halt/src/rtl/corr/corr_read_sequencer.sv",
    "build/eco/error_halt/src/rtl/corr/corr_sample_store.sv",
    "build/eco/error_halt/src/rtl/corr/swe_correlator.sv",
    "build/eco/error_halt/src/rtl/top/trace_bank.sv",
    "build/eco/error_halt/src/rtl/top/trace_store.sv",
    "build/eco/error_halt/src/rtl/top/bank_arbiter.sv",
    "build/eco/error_halt/src/rtl/top/read_select.sv",
    "build/eco/error_halt/src/rtl/top/window_crossbar.sv",
    "build/eco/error_halt/src/rtl/top/trace_writer.sv",
    "build/eco/error_halt/src/rtl/top/job_dispatcher.sv",
    "build/eco/error_halt/src/rtl/top/regression_divider.sv",
    "build/eco/error_halt/src/rtl/top/regression_sums.sv",
    "build/eco/error_halt/src/rtl/top/speed_regression.sv",
    "build/eco/error_halt/src/rtl/top/reg_file.sv",
    "build/eco/error_halt/src/rtl/top/ctrl_port.sv",
    "build/eco/error_halt/src/rtl/top/swe_mapper.sv"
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
      "build/eco/error_halt/src/tb/beat_source.sv",
      "build/eco/error_halt/src/tb/ctrl_master.sv",
      "build/eco/error_halt/src/tb/pixel_sink.sv",
      "build/eco/error_halt/src/tb/swe_mapper_properties.sv",
      "build/eco/error_halt/src/tb/swe_mapper_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/error_halt/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=registers,error_halt +cases=build/eco/error_halt/src/tests/cases/",
      "+test=corner_cases +cases=build/eco/error_halt/src/tests/cases/",
      "+test=abandon +cases=build/eco/error_halt/src/tests/cases/",
      "+test=resets_min +cases=build/eco/error_halt/src/tests/cases/",
      "+test=workload +cases=build/eco/error_halt/src/tests/cases/",
      "+test=input_pause +cases=build/eco/error_halt/src/tests/cases/",
      "+test=resets_mid_traffic +cases=build/eco/error_halt/src/tests/cases/",
      "+test=ready_random +seed=1 +cases=build/eco/error_halt/src/tests/cases/",
      "+test=edges +cases=build/eco/error_halt/src/tests/cases/",
      "+test=error_after_complete +cases=build/eco/error_halt/src/tests/cases/",
      "+test=two_maps +cases=build/eco/error_halt/src/tests/cases/",
      "+test=confidence_threshold +cases=build/eco/error_halt/src/tests/cases/"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/error_halt/src/model/swe_model.py",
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
