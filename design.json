{
  "top": "conga_ddm",
  "files": [
    "rtl/sync_bits.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1024x8.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_512x32.sv",
    "rtl/ca_gen.sv",
    "rtl/fe_port.sv",
    "rtl/time_base.sv",
    "rtl/cfg_ring.sv",
    "rtl/cfg_regs.sv",
    "rtl/track_channel.sv",
    "rtl/loop_unit.sv",
    "rtl/bitbuf_ports.sv",
    "rtl/replica_gen.sv",
    "rtl/corr_row.sv",
    "rtl/seg_writer.sv",
    "rtl/doppler_engine.sv",
    "rtl/power_stage.sv",
    "rtl/ddm_drain.sv",
    "rtl/async_fifo.sv",
    "rtl/axis_out.sv",
    "rtl/conga_ddm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 12.219, "target_ns": 12.219},
    {"port": "clk_pl", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "clk_ring", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_pl_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "conga_ddm_tb",
    "files": ["tb/fe_driver.sv", "tb/ring_master.sv", "tb/stream_monitor.sv", "tb/conga_ddm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload +case=workload",
                 "+test=case +case=fullscale",
                 "+test=page_end_reset +case=four_epochs",
                 "+test=case +case=offset_change +early",
                 "+test=case +case=closed_loop",
                 "+test=case +case=short_delay",
                 "+test=reset_core +case=closed_loop +gaps",
                 "+test=reset_pl +case=four_epochs +follow",
                 "+test=reset_ring +case=short_delay +looks=3 +gaps",
                 "+test=ring",
                 "+test=resets_min +case=fullscale +seed=3 +verilator+rand+reset+2",
                 "+test=front_end"]
  },
  "spec": "doc/spec.rst",
  "model": "model/conga_ddm_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/conga_ddm.sdc"]},
  "goal": {"figure": "bench_segment_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
