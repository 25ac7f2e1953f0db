{
  "top": "cooktown_lfs",
  "files": [
    "rtl/lfs_pkg.sv",
    "rtl/cfg/lfs_cfg_two_lanes.sv",
    "rtl/cooktown_lfs.sv",
    "rtl/lfs_band_store.sv",
    "rtl/lfs_cdef_dir.sv",
    "rtl/lfs_cdef_pixel.sv",
    "rtl/lfs_clock_gate.sv",
    "rtl/lfs_dbf_filter.sv",
    "rtl/lfs_ingest.sv",
    "rtl/lfs_lane.sv",
    "rtl/lfs_lane_cdef.sv",
    "rtl/lfs_lane_chroma.sv",
    "rtl/lfs_lane_ctrl.sv",
    "rtl/lfs_lane_delay.sv",
    "rtl/lfs_lane_load.sv",
    "rtl/lfs_lane_luma.sv",
    "rtl/lfs_lane_taps.sv",
    "rtl/lfs_packer.sv",
    "rtl/lfs_param_bcast.sv",
    "rtl/lfs_regs.sv",
    "rtl/lfs_reset_sync.sv",
    "rtl/lfs_scheduler.sv",
    "rtl/lfs_sram_128x64.sv",
    "rtl/lfs_sram_256x128.sv",
    "rtl/lfs_sram_256x64.sv",
    "rtl/lfs_stream_skid.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "axil_clk",
      "period_ns": 1.3468,
      "target_ns": 1.3468
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cooktown_lfs_tb",
    "files": [
      "tb/lfs_axil_master.sv",
      "tb/lfs_axil_checker.sv",
      "tb/cooktown_lfs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=latency",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=errors +seed=1",
      "+test=errors +seed=2",
      "+test=registers +seed=1",
      "+test=registers +seed=2",
      "+test=geometry",
      "+test=texture"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/stitcher.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_128x64",
    "lfs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/derivative_func.sdc"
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
