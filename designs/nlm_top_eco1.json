{
  "top": "nlm_top",
  "files": [
    "build/nlm_top_eco1/src/rtl/lib/nlm_sync2.sv",
    "build/nlm_top_eco1/src/rtl/lib/nlm_reset_mux.sv",
    "build/nlm_top_eco1/src/rtl/lib/nlm_reset_sync.sv",
    "build/nlm_top_eco1/src/rtl/lib/nlm_clock_gate.sv",
    "build/nlm_top_eco1/src/rtl/lib/nlm_clamp.sv",
    "build/nlm_top_eco1/src/rtl/lib/nlm_sram_hist.sv",
    "build/nlm_top_eco1/src/rtl/lib/nlm_sram_sig.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_ingest.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_window.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_distance.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_sort.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_select.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_fetch.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_accumulate.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_reciprocal.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_normalize.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_result.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_bist.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile_control.sv",
    "build/nlm_top_eco1/src/rtl/tile/nlm_tile.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_passthrough.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_regfile.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_sequencer.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_power.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_cfg_to_core.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_core_to_cfg.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_input.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_signature.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_dealer.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_arbiter.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_bist.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top_tile_power.sv",
    "build/nlm_top_eco1/src/rtl/top/nlm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_isp",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_isp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nlm_tb",
    "files": [
      "build/nlm_top_eco1/src/model/nlm_model_pkg.sv",
      "build/nlm_top_eco1/src/tb/models/nlm_sram_fault_pkg.sv",
      "build/nlm_top_eco1/src/tb/nlm_tb_pkg.sv",
      "build/nlm_top_eco1/src/tb/nlm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=edges",
      "+test=framing",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=bypass",
      "+test=power",
      "+test=resets +verilator+rand+reset+2",
      "+test=registers",
      "+test=bist",
      "+test=passthrough"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/nlm_top_eco1/src/model/nlm_model_pkg.sv",
  "macros": [
    {
      "name": "nlm_tile"
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "build/nlm_top_eco1/src/tb/models/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_256x32",
      "model": [
        "build/nlm_top_eco1/src/tb/models/fakeram7_256x32.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nlm_top_eco1/block.mk",
    "sdc": [
      "constraints/nlm_top/func.sdc",
      "constraints/nlm_top/bypass.sdc",
      "constraints/nlm_top/capture.sdc",
      "constraints/nlm_top/shift.sdc"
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
