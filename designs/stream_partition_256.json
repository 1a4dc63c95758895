{
  "top": "stream_partition",
  "files": [
    "rtl/concentrator_pkg.sv",
    "rtl/alignment_pkg_256.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/stream_receiver.sv",
    "rtl/burst_reader.sv",
    "rtl/bend_window.sv",
    "rtl/six_sort.sv",
    "rtl/running_merge.sv",
    "rtl/stream_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.332,
      "target_ns": 8.332
    },
    {
      "port": "clk_fe",
      "period_ns": 24.996,
      "target_ns": 24.996
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fe_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "concentrator_tb",
    "files": [
      "rtl/clock_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/fast_command_decoder.sv",
      "rtl/config_registers.sv",
      "rtl/block_scheduler.sv",
      "rtl/list_merge.sv",
      "rtl/four_way_merge.sv",
      "rtl/frame_packer.sv",
      "rtl/link_serializer.sv",
      "rtl/concentrator.sv",
      "tb/concentrator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_partition_0",
    "plusargs": [
      "+test=workload",
      "+test=resync_phase",
      "+test=resync_burst",
      "+test=resync_wrap",
      "+test=reset_fe",
      "+test=reset_core",
      "+test=reset_link",
      "+test=errors",
      "+test=dead_stream",
      "+test=config",
      "+test=skew_timeout",
      "+test=bunched"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/concentrator_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/stream_partition_256/setup.tcl",
    "sdc": [
      "constraints/stream_partition.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
