# Testbench build and runs, from the project root: make -f tb/Makefile [bench|run|cases|model] [TEST=name]

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(PROJECT)/build/bench
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
THREADS := 4
# a run named first+second+third plays the later cases after the first in one simulation (+next)
# The first twelve runs are the sign-off's bench (design.json). The last, splice_reswitch_burst, fails on
# the RTL of release 1.9 and is listed in the README; the sign-off's bench leaves it out, since a failing
# run stops its coverage and mutants checks from measuring anything (run fn20).
TESTS := workload passthrough+splice_return_behind+splice_reswitch idle+pcr_pauses+gap_change+output_stop+deadline_cue cue_stream+splice_lead+splice_swap \
	cue_register+output_hold pacing+partial_cue pes_layouts+splice_order+splice_return resets+port_reset \
	spi+input_reenable+duplicates+return_stopped+out_stopped bist+bist_busy+splice_reswitch_wide errors+enable_toggle \
	timebase+insertion_timebase+pacer_discontinuity+splice_return_ahead splice_reswitch_burst
PERIOD_NS := 9.259

KIT_MODELS := \
	$(PROJECT)/tb/pad_models.sv \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

RTL := $(wildcard $(PROJECT)/rtl/*.sv)
BENCH := $(PROJECT)/tb/elbert_tss_tb.sv

.PHONY: bench run cases model clean

bench: $(BUILD)/Velbert_tss_tb

$(BUILD)/Velbert_tss_tb: $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j $(THREADS) -O1 --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --assert $(EXTRA_FLAGS) \
		-DFUNCTIONAL -DUNIT_DELAY= --top-module elbert_tss_tb --Mdir $(BUILD) -o Velbert_tss_tb \
		$(KIT_MODELS) $(RTL) $(BENCH) > $(BUILD)/verilator.log 2>&1 || (grep -m20 '%Error' $(BUILD)/verilator.log; exit 1)

# every run from the project root as sign-off runs them; Verilator's own report follows BENCH PASS
run: bench
	@cd $(PROJECT) && status=0; for test in $(or $(TEST),$(TESTS)); do \
		plusargs="+test=$${test%%+*}"; \
		case $$test in *+*) plusargs="$$plusargs +next=$${test#*+}";; esac; \
		$(BUILD)/Velbert_tss_tb $$plusargs +period_ns=$(PERIOD_NS) > $(BUILD)/$$test.log 2>&1; \
		seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(BUILD)/$$test.log); \
		if grep -q '^BENCH PASS$$' $(BUILD)/$$test.log && ! grep -q 'BENCH FAIL\|%Error' $(BUILD)/$$test.log; then \
			echo "pass  $$test ($$seconds s)"; \
		else \
			echo "FAIL  $$test: $$(grep -m1 'BENCH FAIL\|%Error' $(BUILD)/$$test.log || tail -1 $(BUILD)/$$test.log)"; status=1; \
		fi; \
	done; exit $$status

cases:
	cd $(PROJECT) && python3 tests/gen_cases.py

model:
	cd $(PROJECT) && python3 tests/test_model.py

clean:
	rm -rf $(BUILD)
