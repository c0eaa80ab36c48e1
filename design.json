{
  "top": "switch_tile",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_32x46.sv",
    "rtl/rr_arbiter.sv",
    "rtl/route_compute.sv",
    "rtl/flit_buffer.sv",
    "rtl/input_unit.sv",
    "rtl/output_vc_state.sv",
    "rtl/switch_allocator.sv",
    "rtl/crossbar.sv",
    "rtl/output_unit.sv",
    "rtl/config_agent.sv",
    "rtl/switch_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "switch_tile_tb",
    "files": ["tb/tile_packet.sv", "tb/tile_model.sv", "tb/tile_scoreboard.sv", "tb/link_partner.sv", "tb/switch_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=latency", "+test=one_vc", "+test=two_vc", "+test=routing", "+test=drop",
                 "+test=mgmt", "+test=credit", "+test=reset", "+test=link_reset", "+test=first_cycle",
                 "+test=all_vcs"]
  },
  "spec": "doc/interface.rst",
  "model": "model/switch_model.py",
  "macros": ["fakeregfile_32x46"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_flits_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
