name,figure,value
accordion_rsp,bench_cycles,8869
accordion_rsp,bench_header_latency_cycles,13
accordion_rsp,bench_link_gbps,722.1
accordion_rsp,cell_area_um2,8076.27
accordion_rsp,core_area_um2,345427
accordion_rsp,die_area_um2,348023
accordion_rsp,excepted_endpoints,729
accordion_rsp,exceptions,21
accordion_rsp,hold_slack_ns,0.008185
accordion_rsp,max_delays_ns,17.127
accordion_rsp,period_ns,0.709
accordion_rsp,power_mw,357.819
accordion_rsp,setup_slack_ns,0.014654
accordion_rsp,synth_cells,21828
accordion_rsp,timed_endpoints,37046
accordion_rsp,wire_length_um,1.98137e+06
accordion_rsp_eco1,bench_cycles,9067
accordion_rsp_eco1,bench_header_latency_cycles,13
accordion_rsp_eco1,bench_link_gbps,722.1
accordion_rsp_eco1,cell_area_um2,8092.98
accordion_rsp_eco1,core_area_um2,345427
accordion_rsp_eco1,die_area_um2,348023
accordion_rsp_eco1,excepted_endpoints,729
accordion_rsp_eco1,exceptions,21
accordion_rsp_eco1,hold_slack_ns,0.008185
accordion_rsp_eco1,max_delays_ns,17.127
accordion_rsp_eco1,period_ns,0.709
accordion_rsp_eco1,power_mw,357.629
accordion_rsp_eco1,setup_slack_ns,0.014651
accordion_rsp_eco1,synth_cells,21880
accordion_rsp_eco1,timed_endpoints,37114
accordion_rsp_eco1,wire_length_um,1.98707e+06
accordion_rsp_eco2,bench_cycles,9067
accordion_rsp_eco2,bench_header_latency_cycles,13
accordion_rsp_eco2,bench_link_gbps,722.1
accordion_rsp_eco2,cell_area_um2,8093.65
accordion_rsp_eco2,core_area_um2,345427
accordion_rsp_eco2,die_area_um2,348023
accordion_rsp_eco2,excepted_endpoints,549
accordion_rsp_eco2,exceptions,21
accordion_rsp_eco2,hold_slack_ns,0.008185
accordion_rsp_eco2,max_delays_ns,17.127
accordion_rsp_eco2,period_ns,0.709
accordion_rsp_eco2,power_mw,354.877
accordion_rsp_eco2,setup_slack_ns,0.014651
accordion_rsp_eco2,synth_cells,21969
accordion_rsp_eco2,timed_endpoints,37118
accordion_rsp_eco2,wire_length_um,1.98708e+06
accordion_rsp_eco3,bench_cycles,9067
accordion_rsp_eco3,bench_header_latency_cycles,13
accordion_rsp_eco3,bench_link_gbps,722.1
accordion_rsp_eco3,cell_area_um2,8098.23
accordion_rsp_eco3,core_area_um2,345427
accordion_rsp_eco3,die_area_um2,348023
accordion_rsp_eco3,excepted_endpoints,559
accordion_rsp_eco3,exceptions,21
accordion_rsp_eco3,hold_slack_ns,0.008185
accordion_rsp_eco3,max_delays_ns,17.127
accordion_rsp_eco3,period_ns,0.709
accordion_rsp_eco3,power_mw,354.885
accordion_rsp_eco3,setup_slack_ns,0.014651
accordion_rsp_eco3,synth_cells,21981
accordion_rsp_eco3,timed_endpoints,37138
accordion_rsp_eco3,wire_length_um,1.98727e+06
vault_partition,bench_cycles,8869
vault_partition,bench_header_latency_cycles,13
vault_partition,bench_link_gbps,722.1
vault_partition,cell_area_um2,6806.25
vault_partition,core_area_um2,19712.2
vault_partition,die_area_um2,20323.4
vault_partition,excepted_endpoints,8
vault_partition,exceptions,6
vault_partition,hold_slack_ns,0.008591
vault_partition,period_ns,0.709
vault_partition,power_mw,40.5223
vault_partition,setup_slack_ns,0.004722
vault_partition,synth_cells,28722
vault_partition,timed_endpoints,40118
vault_partition,wire_length_um,342144
