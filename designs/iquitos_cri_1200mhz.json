{
  "top": "iquitos_cri",
  "files": [
    "build/g12/rtl/common/iquitos_pkg.sv",
    "build/g12/rtl/common/clock_gate.sv",
    "build/g12/rtl/common/reset_sync.sv",
    "build/g12/rtl/common/sram_256x128.sv",
    "build/g12/rtl/common/sram_256x256.sv",
    "build/g12/rtl/common/sram_256x64.sv",
    "build/g12/rtl/common/sync_2ff.sv",
    "build/g12/rtl/group/buffer_manager.sv",
    "build/g12/rtl/group/group_csr.sv",
    "build/g12/rtl/group/ingress_assembler.sv",
    "build/g12/rtl/group/pixel_formatter.sv",
    "build/g12/rtl/group/read_crossbar.sv",
    "build/g12/rtl/group/release_timer.sv",
    "build/g12/rtl/group/staging_fifo.sv",
    "build/g12/rtl/group/start_time_store.sv",
    "build/g12/rtl/group/stream_group.sv",
    "build/g12/rtl/top/axi_read_master.sv",
    "build/g12/rtl/top/csr.sv",
    "build/g12/rtl/top/distributor.sv",
    "build/g12/rtl/top/drift_servo.sv",
    "build/g12/rtl/top/fetch_scheduler.sv",
    "build/g12/rtl/top/iquitos_cri.sv",
    "build/g12/rtl/top/reg_bridge.sv",
    "build/g12/rtl/top/reorder_buffer.sv",
    "build/g12/rtl/top/timestamp_rescaler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "iquitos_tb",
    "files": [
      "tb/models/fakeram_256x128.v",
      "tb/models/fakeram_256x64.v",
      "tb/models/fakeram7_256x256.v",
      "tb/models/ICGx1_ASAP7_75t_R.v",
      "tb/iquitos_tb_pkg.sv",
      "tb/axi_read_memory.sv",
      "tb/fsync_generator.sv",
      "tb/register_driver.sv",
      "tb/video_monitor.sv",
      "tb/iquitos_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.833 +verilator+error+limit+10000",
      "+test=formats +period_ns=0.833 +verilator+error+limit+10000",
      "+test=underrun +case=midline +period_ns=0.833 +verilator+error+limit+10000",
      "+test=late_record +period_ns=0.833 +verilator+error+limit+10000",
      "+test=errors +period_ns=0.833 +verilator+error+limit+10000",
      "+test=fsync +period_ns=0.833 +verilator+error+limit+10000",
      "+test=settings +period_ns=0.833 +verilator+error+limit+10000",
      "+test=servo +period_ns=0.833 +verilator+error+limit+10000",
      "+test=reset_core +case=reset +period_ns=0.833 +verilator+error+limit+10000",
      "+test=reset_reg +case=reset +period_ns=0.833 +verilator+error+limit+10000",
      "+test=reset_both +case=reset +verilator+rand+reset+2 +period_ns=0.833 +verilator+error+limit+10000",
      "+test=bypass +case=rings +period_ns=0.833 +verilator+error+limit+10000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cri_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256",
    "stream_group"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/iquitos_cri_1200mhz.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
