# Gate-level simulation of the final netlist with routed delays, in Icarus: make gls [FLOW_OUT=build/flowN]
# Each case prints one CHECK line, and gls-fails passes only when the checks fail on their broken inputs.

GLS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
GLS_DIR := $(GLS_ROOT)/scripts/gls
GLS_FLOW ?= $(abspath $(or $(FLOW_OUT),$(GLS_ROOT)/build/flow))
GLS_OUT ?= $(GLS_ROOT)/build/gls/$(notdir $(GLS_FLOW))
GLS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GLS_OPENROAD := openroad -threads 1 -no_splash -exit
GLS_JOBS := 3
# Icarus looks up every SDF cell by a linear search of the flat top scope, so annotating one case takes about
# 40 minutes of the run on the netlist of flow12. Release run 7b's cases took up to 7,196 s.
GLS_TIMEOUT := 10800
GLS_STUCK ?= la_ins_2

GLS_MODELS := \
	$(GLS_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(GLS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GLS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(GLS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(GLS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(GLS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(GLS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# The SRAM models are compiled without FUNCTIONAL, so that their clock-to-output path takes the SDF delay.
# Icarus has no timing checks, so a late signal shows as a wrong value and never as a violation message.
GLS_IVERILOG := iverilog -g2012 -gspecify -ginterconnect

# The slow corner takes the late delay of each SDF triple and the fast corner the early one.
gls_delays = $(if $(filter slow,$(1)),max,min)
gls_mode = $(word 1,$(subst _, ,$(1)))
gls_corner = $(word 2,$(subst _, ,$(1)))

GLS_CASES := gls-bist-slow gls-bist-fast gls-bist-stuck-slow gls-bist-stuck-fast gls-scan-slow gls-scan-fast
GLS_FAILS := gls-bist-stuck-fails gls-scan-fails

.PHONY: gls gls-fails gls-images gls-pads $(GLS_CASES) $(GLS_FAILS)
.SECONDARY: $(GLS_OUT)/netlist.v $(foreach corner,slow fast,$(GLS_OUT)/bist_$(corner).vvp $(GLS_OUT)/scan_$(corner).vvp \
  $(GLS_OUT)/bist_$(corner).sdf $(GLS_OUT)/shift_$(corner).sdf)

# Every case runs even when one fails, three side by side.
gls:
	@$(MAKE) --no-print-directory -k -j$(GLS_JOBS) $(GLS_CASES)

gls-fails:
	@$(MAKE) --no-print-directory -k -j$(GLS_JOBS) $(GLS_FAILS)

# Netlist without physical-only cells, with plain instance names
$(GLS_OUT)/netlist.v: $(GLS_FLOW)/final.odb $(GLS_ROOT)/scripts/power/write_netlist.tcl $(GLS_DIR)/plain_names.py
	@mkdir -p $(@D)/logs
	POWER_DATABASE=$< POWER_NETLIST=$(@D)/netlist_escaped.v $(GLS_OPENROAD) \
	  $(GLS_ROOT)/scripts/power/write_netlist.tcl > $(@D)/logs/netlist.log 2>&1 || (cat $(@D)/logs/netlist.log; exit 1)
	python3 $(GLS_DIR)/plain_names.py netlist $(@D)/netlist_escaped.v $@
	rm -f $(@D)/netlist_escaped.v

# Routed delays of one mode and corner: shift_slow.sdf, bist_fast.sdf, ...
$(GLS_OUT)/%.sdf: $(GLS_FLOW)/final.odb $(wildcard $(GLS_FLOW)/final_*.spef) $(GLS_OUT)/netlist.v \
  $(GLS_DIR)/write_sdf.tcl $(GLS_DIR)/plain_names.py $(wildcard $(GLS_ROOT)/constraints/*.sdc)
	FLOW_ROOT=$(GLS_ROOT) FLOW_DIR=$(GLS_ROOT)/flow GLS_DATABASE=$(GLS_FLOW)/final.odb GLS_MODE=$(call gls_mode,$*) \
	  GLS_CORNER=$(call gls_corner,$*) GLS_SPEF=$(GLS_FLOW)/final_$(call gls_corner,$*).spef GLS_SDF=$(@D)/$*_escaped.sdf \
	  $(GLS_OPENROAD) $(GLS_DIR)/write_sdf.tcl > $(@D)/logs/sdf_$*.log 2>&1 || (tail -20 $(@D)/logs/sdf_$*.log; exit 1)
	python3 $(GLS_DIR)/plain_names.py sdf $(@D)/$*_escaped.sdf $@ --netlist $(GLS_OUT)/netlist.v
	rm -f $(@D)/$*_escaped.sdf

# Simulation images
$(GLS_OUT)/bist_%.vvp: $(GLS_OUT)/netlist.v $(GLS_DIR)/bist_tb.sv
	$(GLS_IVERILOG) -T$(call gls_delays,$*) -s bist_tb -o $@ $(GLS_MODELS) $^ > $(@D)/logs/compile_bist_$*.log 2>&1 \
	  || (grep -v 'sorry: ifnone\|Timing checks are not supported' $(@D)/logs/compile_bist_$*.log; exit 1)

$(GLS_OUT)/scan_%.vvp: $(GLS_OUT)/netlist.v $(GLS_ROOT)/scripts/scan_flush_tb.sv $(GLS_DIR)/sdf_annotate.sv
	$(GLS_IVERILOG) -T$(call gls_delays,$*) -s scan_flush_tb -s gls_sdf -o $@ $(GLS_MODELS) $^ \
	  > $(@D)/logs/compile_scan_$*.log 2>&1 \
	  || (grep -v 'sorry: ifnone\|Timing checks are not supported' $(@D)/logs/compile_scan_$*.log; exit 1)

gls-images: $(foreach corner,slow fast,$(GLS_OUT)/bist_$(corner).vvp $(GLS_OUT)/scan_$(corner).vvp)

# Memory BIST at 108 MHz, clean and with one stuck macro
gls-bist-slow gls-bist-fast: gls-bist-%: $(GLS_OUT)/bist_%.vvp $(GLS_OUT)/bist_%.sdf
	@python3 $(GLS_DIR)/bist_check.py --image $< --sdf $(GLS_OUT)/bist_$*.sdf --out $(GLS_OUT)/bist_$* \
	  --name gls_bist_$* --timeout $(GLS_TIMEOUT)

gls-bist-stuck-slow gls-bist-stuck-fast: gls-bist-stuck-%: $(GLS_OUT)/bist_%.vvp $(GLS_OUT)/bist_%.sdf
	@python3 $(GLS_DIR)/bist_check.py --image $< --sdf $(GLS_OUT)/bist_$*.sdf --out $(GLS_OUT)/bist_stuck_$* \
	  --name gls_bist_stuck_$* --stuck $(GLS_STUCK) --expect stuck --timeout $(GLS_TIMEOUT)

# Scan shift at 25 MHz
gls-scan-slow gls-scan-fast: gls-scan-%: $(GLS_OUT)/scan_%.vvp $(GLS_OUT)/shift_%.sdf
	@python3 $(GLS_DIR)/scan_shift.py --image $< --sdf $(GLS_OUT)/shift_$*.sdf --chains $(GLS_FLOW)/scan_chains.txt \
	  --out $(GLS_OUT)/scan_$* --name gls_scan_$* --timeout $(GLS_TIMEOUT)

# Broken inputs, judged on the simulations of the slow corner: the stuck macro's run taken as if it had to pass,
# and the scan response against a corrupted expected pattern. Each simulation runs first when its log is missing.
$(GLS_OUT)/bist_stuck_slow/simulation.log:
	$(MAKE) --no-print-directory gls-bist-stuck-slow

$(GLS_OUT)/scan_slow/simulation.log:
	$(MAKE) --no-print-directory gls-scan-slow

gls-bist-stuck-fails: $(GLS_OUT)/bist_stuck_slow/simulation.log
	@mkdir -p $(GLS_OUT)/fails
	@python3 $(GLS_DIR)/bist_check.py --image $(GLS_OUT)/bist_slow.vvp --sdf $(GLS_OUT)/bist_slow.sdf --log $< \
	  --out $(GLS_OUT)/fails/bist --name gls_bist_slow --stuck $(GLS_STUCK) > $(GLS_OUT)/fails/bist.log 2>&1; \
	status=$$?; cat $(GLS_OUT)/fails/bist.log; \
	if [ $$status -ne 0 ] && grep -q '^CHECK gls_bist_slow FAIL $(GLS_STUCK) none$$' $(GLS_OUT)/fails/bist.log; then \
	  echo "$@: failed as it must, naming $(GLS_STUCK)"; else echo "$@: did not fail as it must"; exit 1; fi

gls-scan-fails: $(GLS_OUT)/scan_slow/simulation.log
	@mkdir -p $(GLS_OUT)/fails
	@python3 $(GLS_DIR)/scan_shift.py --image $(GLS_OUT)/scan_slow.vvp --sdf $(GLS_OUT)/shift_slow.sdf --log $< \
	  --chains $(GLS_FLOW)/scan_chains.txt --out $(GLS_OUT)/fails/scan --name gls_scan_slow --corrupt \
	  > $(GLS_OUT)/fails/scan.log 2>&1; \
	status=$$?; cat $(GLS_OUT)/fails/scan.log; \
	if [ $$status -ne 0 ] && grep -q '^CHECK gls_scan_slow FAIL [1-9]' $(GLS_OUT)/fails/scan.log; then \
	  echo "$@: failed as it must"; else echo "$@: did not fail as it must"; exit 1; fi

# Pad list by edge with the pad centres, for the board
gls-pads: $(GLS_OUT)/pads.txt

$(GLS_OUT)/pads.txt: $(GLS_FLOW)/final.odb $(GLS_DIR)/pad_list.py
	@mkdir -p $(@D)/logs
	PAD_DATABASE=$< openroad -python -no_splash -exit $(GLS_DIR)/pad_list.py > $(@D)/logs/pads.log 2>&1 \
	  || (cat $(@D)/logs/pads.log; exit 1)
	grep -v '^\[INFO\|ORD-0039' $(@D)/logs/pads.log > $@
	@tail -1 $@
