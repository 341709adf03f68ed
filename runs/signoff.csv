name,figure,value
sdm_tile,bench_cycles,18050
sdm_tile,bench_tile_alphas,12288
sdm_tile,cell_area_um2,4871.18
sdm_tile,core_area_um2,7864.64
sdm_tile,die_area_um2,8254.92
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,1
sdm_tile,hold_slack_ns,0.007995
sdm_tile,period_ns,0.943
sdm_tile,power_mw,15.2962
sdm_tile,setup_slack_ns,0.034495
sdm_tile,synth_cells,27003
sdm_tile,timed_endpoints,28925
sdm_tile,wire_length_um,126991
sdm_tile.vt,bench_cycles,18050
sdm_tile.vt,bench_tile_alphas,12288
sdm_tile.vt,cell_area_um2,4871.18
sdm_tile.vt,core_area_um2,7864.64
sdm_tile.vt,die_area_um2,8254.92
sdm_tile.vt,excepted_endpoints,0
sdm_tile.vt,exceptions,1
sdm_tile.vt,hold_slack_ns,0.007995
sdm_tile.vt,period_ns,0.943
sdm_tile.vt,power_mw,15.1494
sdm_tile.vt,setup_slack_ns,0.011154
sdm_tile.vt,synth_cells,27003
sdm_tile.vt,timed_endpoints,28925
sdm_tile.vt,wire_length_um,126991
taree_sdm,bench_gpixels_per_s,8.464
taree_sdm,cell_area_um2,3655.76
taree_sdm,core_area_um2,155814
taree_sdm,die_area_um2,159315
taree_sdm,excepted_endpoints,0
taree_sdm,exceptions,1
taree_sdm,hold_slack_ns,0.015183
taree_sdm,period_ns,0.943
taree_sdm,power_mw,204.853
taree_sdm,setup_slack_ns,0.088902
taree_sdm,synth_cells,16882
taree_sdm,timed_endpoints,29102
taree_sdm,wire_length_um,508339
taree_sdm.vt,bench_gpixels_per_s,8.464
taree_sdm.vt,cell_area_um2,3655.76
taree_sdm.vt,core_area_um2,155814
taree_sdm.vt,die_area_um2,159315
taree_sdm.vt,excepted_endpoints,0
taree_sdm.vt,exceptions,1
taree_sdm.vt,hold_slack_ns,0.015183
taree_sdm.vt,own_leakage_mw,0.00516309
taree_sdm.vt,period_ns,0.943
taree_sdm.vt,power_mw,203.667
taree_sdm.vt,setup_slack_ns,0.010858
taree_sdm.vt,synth_cells,16882
taree_sdm.vt,timed_endpoints,29102
taree_sdm.vt,wire_length_um,508339
