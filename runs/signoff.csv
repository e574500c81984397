name,figure,value
estoril_rrt,bench_header_rate_mps,900.09
estoril_rrt,bench_match_latency_cycles,7
estoril_rrt,bench_sustained_end_ns,4627.3
estoril_rrt,bench_sustained_start_ns,627.7
estoril_rrt,bench_virus_end_ns,3894.1
estoril_rrt,bench_virus_start_ns,338.9
estoril_rrt,cell_area_um2,4959.69
estoril_rrt,core_area_um2,41833.1
estoril_rrt,die_area_um2,43667.8
estoril_rrt,excepted_endpoints,1592
estoril_rrt,exceptions,15
estoril_rrt,hold_slack_ns,0.006013
estoril_rrt,max_delays_ns,1.111
estoril_rrt,period_ns,1.111
estoril_rrt,power_mw,51.7391
estoril_rrt,setup_slack_ns,0.051206
estoril_rrt,synth_cells,26549
estoril_rrt,timed_endpoints,32318
estoril_rrt,wire_length_um,454108
