name,figure,value
kithara_hse,bench_beats_per_cycle,1
kithara_hse,bench_lines_per_cycle,1
kithara_hse,bench_packets_per_cycle,1
kithara_hse,bench_workload_end_ns,3509.2
kithara_hse,bench_workload_start_ns,493.8
