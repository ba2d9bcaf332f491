run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cells,core_um,note
synth-1,2cc41b7,placed,0.275,0.000,-0.657,0,,46417,2630.88,16-entry PID maps; ideal clocks; hold misses at SRAM inputs before CTS
synth-2,bfa4f0f,placed,0.299,0.000,-0.660,0,,40519,2570.40,8-entry PID maps; ideal clocks; utilization 53.7%
