{
  "top": "kulan_ddrc",
  "files": [
    "rtl/sram_2p_256x32.v",
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/sync_gray.v",
    "rtl/reset_sync.v",
    "rtl/register_port.v",
    "rtl/register_fifo.v",
    "rtl/round_robin.v",
    "rtl/queue_window.v",
    "rtl/port_core.v",
    "rtl/queue_manager.v",
    "rtl/line_store.v",
    "rtl/rank_engine.v",
    "rtl/rank_scheduler.v",
    "rtl/ddr_command.v",
    "rtl/ddr_lane.v",
    "rtl/read_control.v",
    "rtl/ecc_encode.v",
    "rtl/ecc_decode.v",
    "rtl/kulan_ddrc.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "clk_reg",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kulan_ddrc_tb",
    "files": [
      "tb/kulan_tb_pkg.sv",
      "tb/reference_model.sv",
      "tb/ddr_model.sv",
      "tb/ddr_phase_checker.sv",
      "tb/core_driver.sv",
      "tb/reg_driver.sv",
      "tb/kulan_ddrc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reads +seed=2",
      "+test=writes +seed=3",
      "+test=order +seed=4",
      "+test=init +seed=5",
      "+test=resets +seed=6",
      "+test=ecc +seed=7",
      "+test=refresh +seed=8",
      "+test=stall +seed=9",
      "+test=strobe +seed=10",
      "+test=strobe_faults +seed=11",
      "+test=fairness +seed=12"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kulan_ddrc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_burst_interval_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}