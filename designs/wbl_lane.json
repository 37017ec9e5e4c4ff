{
  "top": "wbl_lane",
  "files": ["rtl/wbl_pkg.sv",
            "rtl/wbl_sync.sv",
            "rtl/wbl_reset_sync.sv",
            "rtl/wbl_clock_mux.sv",
            "rtl/wbl_clock_gate.sv",
            "rtl/wbl_elastic_buffer.sv",
            "rtl/wbl_lane*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.941176, "target_ns": 0.941176},
    {"port": "rx_clk", "period_ns": 1.9996, "target_ns": 1.9996},
    {"port": "ptx_clk", "period_ns": 2.0, "target_ns": 2.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "ptx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {"top": "wbl_tb",
            "instance": "dut.g_lane[0].u_lane",
            "files": ["rtl/wbl_sram_128x64.sv",
                      "rtl/wbl_tx_queue.sv",
                      "rtl/wbl_flit_ingress.sv",
                      "rtl/wbl_schedule_builder.sv",
                      "rtl/wbl_striper.sv",
                      "rtl/wbl_tx_path.sv",
                      "rtl/wbl_deskew_fifo.sv",
                      "rtl/wbl_reassembler.sv",
                      "rtl/wbl_rx_path.sv",
                      "rtl/wbl_reweight_ctrl.sv",
                      "rtl/wbl_regs.sv",
                      "rtl/wbl_top.sv",
                      "model/wbl_model_pkg.sv",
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
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/wbl_lane.cfg", "sdc": ["constraints/wbl_lane.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
