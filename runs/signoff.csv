name,figure,value
bormio_cmp,bench_cycles,26238
bormio_cmp,bench_display_latency_cycles,12
bormio_cmp,bench_display_pixels_per_cycle,1
bormio_cmp,bench_reencode_cycles_per_block,3
bormio_cmp,cell_area_um2,1.56017e+06
bormio_cmp,core_area_um2,6.65002e+06
bormio_cmp,die_area_um2,6.75713e+06
bormio_cmp,die_aspect,1.5
bormio_cmp,excepted_endpoints,1496
bormio_cmp,exceptions,13
bormio_cmp,hold_slack_ns,0.143971
bormio_cmp,max_delays_ns,30
bormio_cmp,period_ns,10
bormio_cmp,power_mw,183.974
bormio_cmp,setup_slack_ns,0.263746
bormio_cmp,synth_cells,92934
bormio_cmp,timed_endpoints,120928
bormio_cmp,wire_length_um,6.63524e+06
bormio_cmp_eco,bench_cycles,26238
bormio_cmp_eco,bench_display_latency_cycles,12
bormio_cmp_eco,bench_display_pixels_per_cycle,1
bormio_cmp_eco,bench_reencode_cycles_per_block,3
bormio_cmp_eco,cell_area_um2,1.56425e+06
bormio_cmp_eco,core_area_um2,6.65002e+06
bormio_cmp_eco,die_area_um2,6.75713e+06
bormio_cmp_eco,die_aspect,1.5
bormio_cmp_eco,excepted_endpoints,1496
bormio_cmp_eco,exceptions,13
bormio_cmp_eco,hold_slack_ns,0.096063
bormio_cmp_eco,max_delays_ns,30
bormio_cmp_eco,period_ns,10
bormio_cmp_eco,power_mw,186.119
bormio_cmp_eco,setup_slack_ns,0.14867
bormio_cmp_eco,synth_cells,92934
bormio_cmp_eco,timed_endpoints,120928
bormio_cmp_eco,wire_length_um,6.67094e+06
bormio_cmp_fast,bench_cycles,27295
bormio_cmp_fast,bench_display_latency_cycles,12
bormio_cmp_fast,bench_display_pixels_per_cycle,1
bormio_cmp_fast,bench_reencode_cycles_per_block,3
bormio_cmp_fast,cell_area_um2,1.6067e+06
bormio_cmp_fast,core_area_um2,6.65002e+06
bormio_cmp_fast,die_area_um2,6.75713e+06
bormio_cmp_fast,die_aspect,1.5
bormio_cmp_fast,excepted_endpoints,1500
bormio_cmp_fast,exceptions,13
bormio_cmp_fast,hold_slack_ns,0.021662
bormio_cmp_fast,max_delays_ns,30
bormio_cmp_fast,period_ns,9
bormio_cmp_fast,power_mw,217.066
bormio_cmp_fast,setup_slack_ns,0.081365
bormio_cmp_fast,synth_cells,91831
bormio_cmp_fast,timed_endpoints,121318
bormio_cmp_fast,wire_length_um,6.87971e+06
bormio_cmp_metal,bench_cycles,26270
bormio_cmp_metal,bench_display_latency_cycles,12
bormio_cmp_metal,bench_display_pixels_per_cycle,1
bormio_cmp_metal,bench_reencode_cycles_per_block,3
bormio_cmp_metal,cell_area_um2,1.57586e+06
bormio_cmp_metal,core_area_um2,6.65002e+06
bormio_cmp_metal,die_area_um2,6.75713e+06
bormio_cmp_metal,die_aspect,1.5
bormio_cmp_metal,excepted_endpoints,1500
bormio_cmp_metal,exceptions,13
bormio_cmp_metal,hold_slack_ns,0.08247
bormio_cmp_metal,max_delays_ns,30
bormio_cmp_metal,period_ns,10
bormio_cmp_metal,power_mw,186.251
bormio_cmp_metal,setup_slack_ns,0.088635
bormio_cmp_metal,synth_cells,93360
bormio_cmp_metal,timed_endpoints,120934
bormio_cmp_metal,wire_length_um,6.73463e+06
bormio_cmp_native,bench_cycles,26238
bormio_cmp_native,bench_display_latency_cycles,12
bormio_cmp_native,bench_display_pixels_per_cycle,1
bormio_cmp_native,bench_reencode_cycles_per_block,3
bormio_cmp_native,cell_area_um2,1.50666e+06
bormio_cmp_native,core_area_um2,6.65002e+06
bormio_cmp_native,die_area_um2,6.75713e+06
bormio_cmp_native,die_aspect,1.5
bormio_cmp_native,excepted_endpoints,1498
bormio_cmp_native,exceptions,13
bormio_cmp_native,hold_slack_ns,0.036215
bormio_cmp_native,max_delays_ns,30
bormio_cmp_native,period_ns,10
bormio_cmp_native,power_mw,194.966
bormio_cmp_native,setup_slack_ns,0.117382
bormio_cmp_native,synth_cells,93314
bormio_cmp_native,timed_endpoints,121005
bormio_cmp_native,wire_length_um,6.78068e+06
bormio_cmp_spare,bench_cycles,26270
bormio_cmp_spare,bench_display_latency_cycles,12
bormio_cmp_spare,bench_display_pixels_per_cycle,1
bormio_cmp_spare,bench_reencode_cycles_per_block,3
bormio_cmp_spare,cell_area_um2,1.58695e+06
bormio_cmp_spare,core_area_um2,6.65002e+06
bormio_cmp_spare,die_area_um2,6.75713e+06
bormio_cmp_spare,die_aspect,1.5
bormio_cmp_spare,excepted_endpoints,1496
bormio_cmp_spare,exceptions,13
bormio_cmp_spare,hold_slack_ns,0.096156
bormio_cmp_spare,max_delays_ns,30
bormio_cmp_spare,period_ns,10
bormio_cmp_spare,power_mw,186.349
bormio_cmp_spare,setup_slack_ns,0.145711
bormio_cmp_spare,synth_cells,92934
bormio_cmp_spare,timed_endpoints,121152
bormio_cmp_spare,wire_length_um,6.70578e+06
