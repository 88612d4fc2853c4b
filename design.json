{
  "top": "libeccio_duc",
  "files": [
    "rtl/duc_sync.sv",
    "rtl/duc_icg.sv",
    "rtl/duc_sram_256x64.sv",
    "rtl/duc_sram_128x64.sv",
    "rtl/duc_clkrst.sv",
    "rtl/duc_input.sv",
    "rtl/duc_coef_rf.sv",
    "rtl/duc_eq_lane.sv",
    "rtl/duc_eq.sv",
    "rtl/duc_hb.sv",
    "rtl/duc_nco_table.sv",
    "rtl/duc_nco.sv",
    "rtl/duc_mixer.sv",
    "rtl/duc_combine.sv",
    "rtl/duc_capture.sv",
    "rtl/duc_corr.sv",
    "rtl/duc_setstore.sv",
    "rtl/duc_ctrl.sv",
    "rtl/duc_axil.sv",
    "rtl/libeccio_duc.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.941176, "target_ns": 0.941176}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "s_axi_aresetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": "model/duc_model.py",
  "macros": ["fakeram_256x64", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/libeccio_duc_func.sdc", "constraints/libeccio_duc_shift.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
