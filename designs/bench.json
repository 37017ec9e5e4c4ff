{"top": "wbl_tb",
 "files": ["model/wbl_model_pkg.sv", "tb/wbl_tb_env_pkg.sv", "tb/wbl_tb_far_tx.sv", "tb/wbl_tb_far_rx.sv",
           "tb/wbl_tb_flit_source.sv", "tb/wbl_tb_flit_sink.sv", "tb/wbl_tb.sv"],
 "inc": [], "data": [], "seconds": 40,
 "plusargs": ["+test=workload", "+test=reweight", "+test=skew", "+test=ppm", "+test=resets +verilator+rand+reset+2",
              "+test=ptx_reset", "+test=core_reset", "+test=rx_reset", "+test=axi", "+test=errors", "+test=tables",
              "+test=countdown"]}
