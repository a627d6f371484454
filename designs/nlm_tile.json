{
  "top": "nlm_tile",
  "files": [
    "rtl/lib/nlm_sync2.sv",
    "rtl/lib/nlm_reset_mux.sv",
    "rtl/lib/nlm_reset_sync.sv",
    "rtl/lib/nlm_clock_gate.sv",
    "rtl/lib/nlm_clamp.sv",
    "rtl/lib/nlm_sram_hist.sv",
    "rtl/lib/nlm_sram_sig.sv",
    "rtl/tile/nlm_tile_ingest.sv",
    "rtl/tile/nlm_tile_window.sv",
    "rtl/tile/nlm_tile_distance.sv",
    "rtl/tile/nlm_tile_sort.sv",
    "rtl/tile/nlm_tile_select.sv",
    "rtl/tile/nlm_tile_fetch.sv",
    "rtl/tile/nlm_tile_accumulate.sv",
    "rtl/tile/nlm_tile_reciprocal.sv",
    "rtl/tile/nlm_tile_normalize.sv",
    "rtl/tile/nlm_tile_result.sv",
    "rtl/tile/nlm_tile_bist.sv",
    "rtl/tile/nlm_tile_control.sv",
    "rtl/tile/nlm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nlm_tb",
    "files": [
      "rtl/top/nlm_top_passthrough.sv",
      "rtl/top/nlm_top_regfile.sv",
      "rtl/top/nlm_top_sequencer.sv",
      "rtl/top/nlm_top_power.sv",
      "rtl/top/nlm_top_cfg_to_core.sv",
      "rtl/top/nlm_top_core_to_cfg.sv",
      "rtl/top/nlm_top_input.sv",
      "rtl/top/nlm_top_signature.sv",
      "rtl/top/nlm_top_dealer.sv",
      "rtl/top/nlm_top_arbiter.sv",
      "rtl/top/nlm_top_bist.sv",
      "rtl/top/nlm_top_tile_power.sv",
      "rtl/top/nlm_top.sv",
      "model/nlm_model_pkg.sv",
      "tb/models/nlm_sram_fault_pkg.sv",
      "build/nlm_top/src/tb/nlm_tb_pkg.sv",
      "build/nlm_top/src/tb/nlm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=edges",
      "+test=framing +then=frame_end",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=bypass",
      "+test=power +then=power_retry",
      "+test=resets +verilator+rand+reset+2",
      "+test=registers",
      "+test=bist",
      "+test=passthrough +then=status_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/nlm_model_pkg.sv",
  "macros": [
    {
      "name": "fakeram_256x128",
      "model": [
        "tb/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "tb/models/fakeram7_256x32.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nlm_tile/block.mk",
    "sdc": [
      "constraints/nlm_tile/func.sdc",
      "constraints/nlm_tile/capture.sdc",
      "constraints/nlm_tile/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles_per_histogram",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
