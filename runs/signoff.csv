name,figure,value
sdm_tile,bench_cycles,18050
sdm_tile,bench_tile_alphas,12288
sdm_tile,cell_area_um2,4870.59
sdm_tile,core_area_um2,7878.62
sdm_tile,die_area_um2,8269.13
sdm_tile,excepted_endpoints,0
sdm_tile,exceptions,1
sdm_tile,hold_slack_ns,0.008417
sdm_tile,period_ns,0.943
sdm_tile,power_mw,15.3762
sdm_tile,setup_slack_ns,0.046217
sdm_tile,synth_cells,26959
sdm_tile,timed_endpoints,28925
sdm_tile,wire_length_um,129518
taree_sdm,bench_gpixels_per_s,8.464
taree_sdm,cell_area_um2,3540.42
taree_sdm,core_area_um2,156163
taree_sdm,die_area_um2,159667
taree_sdm,excepted_endpoints,0
taree_sdm,exceptions,1
taree_sdm,hold_slack_ns,0.015298
taree_sdm,period_ns,0.943
taree_sdm,power_mw,205.706
taree_sdm,setup_slack_ns,0.061689
taree_sdm,synth_cells,16234
taree_sdm,timed_endpoints,29102
taree_sdm,wire_length_um,469921
