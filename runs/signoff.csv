name,figure,value
pcie_rxtl,bench_cpl_latency_ns,15.957
pcie_rxtl,bench_cycles,12905
pcie_rxtl,bench_egress_gbps,254.54
pcie_rxtl,bench_ingress_gbps,255.18
pcie_rxtl,cell_area_um2,18774
pcie_rxtl,core_area_um2,66528.5
pcie_rxtl,die_area_um2,68821.7
pcie_rxtl,excepted_endpoints,2438
pcie_rxtl,exceptions,24
pcie_rxtl,hold_slack_ns,0.003587
pcie_rxtl,max_delays_ns,11.833
pcie_rxtl,period_ns,1
pcie_rxtl,power_mw,190.719
pcie_rxtl,setup_slack_ns,0.013869
pcie_rxtl,synth_cells,118242
pcie_rxtl,timed_endpoints,95023
pcie_rxtl,wire_length_um,1.45635e+06
