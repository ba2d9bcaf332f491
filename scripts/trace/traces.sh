#!/bin/bash
# Pin traces of every testbench run: scripts/trace/traces.sh OUT [RUN...]
# Run from the project root. Each run leaves OUT/RUN.trace and OUT/RUN.log.
set -u
out=$1
shift
runs=${*:-workload passthrough idle+pcr_pauses+gap_change+output_stop cue_stream cue_register+output_hold \
  pacing+partial_cue pes_layouts+splice_order resets+port_reset spi+input_reenable+duplicates bist+bist_busy \
  errors+enable_toggle timebase+insertion_timebase+pacer_discontinuity}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -j 4 -O1 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --assert \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module trace_top --Mdir "$out/obj" -o Vtrace_top \
  tb/pad_models.sv $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  rtl/*.sv tb/elbert_tss_tb.sv scripts/trace/trace_top.sv > "$out/verilator.log" 2>&1 \
  || { grep -m20 %Error "$out/verilator.log"; exit 1; }

# Four runs at a time, each on one thread
status=0
for run in $runs; do
  plusargs="+test=${run%%+*}"
  case $run in *+*) plusargs="$plusargs +next=${run#*+}";; esac
  "$out/obj/Vtrace_top" $plusargs +period_ns=9.259 +trace="$out/$run.trace" > "$out/$run.log" 2>&1 &
  while [ "$(jobs -r | wc -l)" -ge 4 ]; do sleep 1; done
done
wait

for run in $runs; do
  if grep -q '^BENCH PASS$' "$out/$run.log" && ! grep -q 'BENCH FAIL\|%Error' "$out/$run.log"; then
    echo "pass  $run  $(grep -h '^TRACE' "$out/$run.log")"
  else
    echo "FAIL  $run: $(grep -m1 'BENCH FAIL\|%Error' "$out/$run.log" || tail -1 "$out/$run.log")"
    status=1
  fi
done
exit $status
