{
  "top": "pfs",
  "files": [
    "rtl/pfs_clock_gate.sv",
    "rtl/pfs_sync.sv",
    "rtl/pfs_reset_sync.sv",
    "rtl/pfs_sram.sv",
    "rtl/pfs_check_enable.sv",
    "rtl/pfs_pfb_rom.sv",
    "rtl/pfs_fft_twiddle.sv",
    "rtl/pfs_sample_in.sv",
    "rtl/pfs_delay_store.sv",
    "rtl/pfs_pfb.sv",
    "rtl/pfs_fft.sv",
    "rtl/pfs_detect.sv",
    "rtl/pfs_subint.sv",
    "rtl/pfs_predict.sv",
    "rtl/pfs_fold_lane.sv",
    "rtl/pfs_fold.sv",
    "rtl/pfs_host_rx.sv",
    "rtl/pfs_config_cdc.sv",
    "rtl/pfs_async_fifo.sv",
    "rtl/pfs_profile_tx.sv",
    "rtl/pfs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pfs_tb",
    "files": [
      "tb/pfs_ref_pkg.sv",
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/pfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden_c16"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +period_ns=10.0",
      "+test=golden +then=arm_zero +period_ns=10.0",
      "+test=gaps +then=trailer_status +period_ns=10.0",
      "+test=alternation +then=scan_test +period_ns=10.0",
      "+test=commit +period_ns=10.0",
      "+test=arm_count +then=lost_request +period_ns=10.0",
      "+test=srst +period_ns=10.0",
      "+test=hrst +period_ns=10.0",
      "+test=reset_requests +period_ns=10.0",
      "+test=status +then=clamp +period_ns=10.0",
      "+test=backpressure +then=phase_edge +period_ns=10.0",
      "+test=early_arm +then=clear_start +period_ns=10.0"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pfs_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pfs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "timescale": "1ns/1ps"
}
