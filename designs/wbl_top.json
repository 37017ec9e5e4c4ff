{
  "top": "wbl_top",
  "files": ["rtl/wbl_pkg.sv",
            "rtl/wbl_[!p]*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "cfg_clk", "period_ns": 1.882353, "target_ns": 1.882353},
    {"port": "rx_clk[0]", "period_ns": 1.9996, "target_ns": 1.9996},
    {"port": "rx_clk[1]", "period_ns": 1.9996, "target_ns": 1.9996},
    {"port": "rx_clk[2]", "period_ns": 1.9996, "target_ns": 1.9996},
    {"port": "rx_clk[3]", "period_ns": 1.9996, "target_ns": 1.9996},
    {"port": "rx_clk[4]", "period_ns": 1.9996, "target_ns": 1.9996},
    {"port": "rx_clk[5]", "period_ns": 1.9996, "target_ns": 1.9996},
    {"port": "rx_clk[6]", "period_ns": 1.9996, "target_ns": 1.9996},
    {"port": "rx_clk[7]", "period_ns": 1.9996, "target_ns": 1.9996},
    {"port": "ptx_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false},
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "ptx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "wbl_tb",
            "files": ["model/wbl_model_pkg.sv",
                      "tb/wbl_tb_env_pkg.sv",
                      "tb/wbl_tb_far_tx.sv",
                      "tb/wbl_tb_far_rx.sv",
                      "tb/wbl_tb_flit_source.sv",
                      "tb/wbl_tb_flit_sink.sv",
                      "tb/wbl_tb.sv"],
            "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload",
                         "+test=reweight",
                         "+test=skew",
                         "+test=ppm",
                         "+test=resets +verilator+rand+reset+2",
                         "+test=ptx_reset",
                         "+test=core_reset",
                         "+test=rx_reset",
                         "+test=axi",
                         "+test=errors",
                         "+test=tables",
                         "+test=countdown"]},
  "spec": "doc/specification.rst",
  "model": "model/wbl_model_pkg.sv",
  "macros": ["fakeregfile_128x64", "wbl_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/wbl_top.cfg", "sdc": ["constraints/wbl_top.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
