name,figure,value
mxu,bench_cycles,4797
mxu,bench_issue_bubbles,0
mxu,bench_starved,0
mxu,cell_area_um2,8924.88
mxu,core_area_um2,105312
mxu,die_area_um2,105312
mxu,excepted_endpoints,52
mxu,exceptions,7
mxu,hold_slack_ns,0.004379
mxu,max_delays_ns,1
mxu,period_ns,1
mxu,power_mw,157.299
mxu,setup_slack_ns,0.018513
mxu,synth_cells,38015
mxu,timed_endpoints,69233
mxu,wire_length_um,958879
mxu_tile,bench_cycles,4797
mxu_tile,bench_issue_bubbles,0
mxu_tile,bench_starved,0
mxu_tile,cell_area_um2,3178.6
mxu_tile,core_area_um2,4999.66
mxu_tile,die_area_um2,5303.85
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,1
mxu_tile,hold_slack_ns,0.008404
mxu_tile,period_ns,1
mxu_tile,power_mw,7.41796
mxu_tile,setup_slack_ns,0.065143
mxu_tile,synth_cells,16967
mxu_tile,timed_endpoints,17544
mxu_tile,wire_length_um,83560.8
