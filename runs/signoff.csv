name,figure,value
hasel_dsc,bench_port_mpx_per_s,510
hasel_dsc,bench_workload_end_ns,18155.6
hasel_dsc,bench_workload_start_ns,3100.7
hasel_dsc,cell_area_um2,4141.87
hasel_dsc,core_area_um2,190206
hasel_dsc,die_area_um2,194401
hasel_dsc,excepted_endpoints,1328
hasel_dsc,exceptions,23
hasel_dsc,hold_slack_ns,0.005607
hasel_dsc,max_delays_ns,11.111
hasel_dsc,multicycles,-1
hasel_dsc,period_ns,1.111
hasel_dsc,power_mw,214.185
hasel_dsc,setup_slack_ns,0.001832
hasel_dsc,synth_cells,17524
hasel_dsc,timed_endpoints,25670
hasel_dsc,wire_length_um,452499
port_engine,bench_port_mpx_per_s,510
port_engine,bench_workload_end_ns,18155.6
port_engine,bench_workload_start_ns,3100.7
port_engine,cell_area_um2,11472.5
port_engine,core_area_um2,21181.1
port_engine,die_area_um2,21818.9
port_engine,excepted_endpoints,581
port_engine,exceptions,16
port_engine,hold_slack_ns,0.00872
port_engine,max_delays_ns,11.111
port_engine,period_ns,1.111
port_engine,power_mw,35.4432
port_engine,setup_slack_ns,0.021878
port_engine,synth_cells,73583
port_engine,timed_endpoints,53749
port_engine,wire_length_um,421922
