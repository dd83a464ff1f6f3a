name,figure,value
mpa_partition,bench_cycles_per_meshlet,16
mpa_partition,bench_read_beats_per_cycle,0.992
mpa_partition,bench_read_cycles_per_meshlet,13.1
mpa_partition,cell_area_um2,4262.7
mpa_partition,core_area_um2,13145.3
mpa_partition,die_area_um2,14192.8
mpa_partition,excepted_endpoints,0
mpa_partition,exceptions,2
mpa_partition,hold_slack_ns,0.002684
mpa_partition,period_ns,0.9433
mpa_partition,power_mw,30.8572
mpa_partition,setup_slack_ns,0.008434
mpa_partition,synth_cells,24333
mpa_partition,timed_endpoints,23330
mpa_partition,wire_length_um,338722
mpa_partition-respin,bench_cycles_per_meshlet,16
mpa_partition-respin,bench_read_beats_per_cycle,0.992
mpa_partition-respin,bench_read_cycles_per_meshlet,13.1
mpa_partition-respin,cell_area_um2,4262.7
mpa_partition-respin,core_area_um2,13145.3
mpa_partition-respin,die_area_um2,14192.8
mpa_partition-respin,excepted_endpoints,0
mpa_partition-respin,exceptions,2
mpa_partition-respin,hold_slack_ns,0.002683
mpa_partition-respin,period_ns,0.9433
mpa_partition-respin,power_mw,30.8592
mpa_partition-respin,setup_slack_ns,0.008832
mpa_partition-respin,synth_cells,24584
mpa_partition-respin,timed_endpoints,23332
mpa_partition-respin,wire_length_um,338879
pitta_mpa,bench_cycles_per_meshlet,16
pitta_mpa,bench_read_beats_per_cycle,0.992
pitta_mpa,bench_read_cycles_per_meshlet,13.11
pitta_mpa,cell_area_um2,7109.34
pitta_mpa,core_area_um2,121935
pitta_mpa,die_area_um2,122962
pitta_mpa,excepted_endpoints,0
pitta_mpa,exceptions,2
pitta_mpa,hold_slack_ns,0.000264
pitta_mpa,period_ns,0.9433
pitta_mpa,power_mw,164.873
pitta_mpa,setup_slack_ns,0.003578
pitta_mpa,synth_cells,29476
pitta_mpa,timed_endpoints,44592
pitta_mpa,wire_length_um,684268
pitta_mpa-respin,bench_cycles_per_meshlet,16
pitta_mpa-respin,bench_read_beats_per_cycle,0.992
pitta_mpa-respin,bench_read_cycles_per_meshlet,13.11
pitta_mpa-respin,cell_area_um2,7109.34
pitta_mpa-respin,core_area_um2,121935
pitta_mpa-respin,die_area_um2,122962
pitta_mpa-respin,excepted_endpoints,0
pitta_mpa-respin,exceptions,2
pitta_mpa-respin,hold_slack_ns,0.000264
pitta_mpa-respin,period_ns,0.9433
pitta_mpa-respin,power_mw,164.881
pitta_mpa-respin,setup_slack_ns,0.004385
pitta_mpa-respin,synth_cells,29476
pitta_mpa-respin,timed_endpoints,44600
pitta_mpa-respin,wire_length_um,684268
