# Power of the three load states from the bench's activity: make -f scripts/power/power.mk -j3 power
# With -j3 the three runs and analyses go side by side on one thread each, and the build takes four.
# The targets are judged at the slow corner (power); power-typ gives the typical figures from the same activity.

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
POWER_DIR := $(POWER_ROOT)/scripts/power
POWER_FLOW ?= $(or $(FLOW_OUT),$(POWER_ROOT)/build/flow)
POWER_THREADS := 4
POWER_TESTS := workload passthrough idle
POWER_PERIOD_NS := 9.259
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_OPENROAD := openroad -threads 1 -no_splash -exit

# Design: the flow's latest database from placement on, else the synthesized netlist without wires
POWER_DATABASE ?= $(firstword $(wildcard $(addprefix $(POWER_FLOW)/,final.odb close.odb eco2.odb eco.odb route.odb cts.odb place.odb)))
POWER_STAGE := $(basename $(notdir $(POWER_DATABASE)))
POWER_SOURCE ?= $(if $(POWER_DATABASE),placed,$(if $(wildcard $(POWER_FLOW)/synth.v),synth,none))

# Activity: the bench on that netlist, or with POWER_SIM=rtl on the RTL while no netlist simulation works
POWER_SIM ?= netlist
POWER_OUT ?= $(POWER_ROOT)/build/power$(if $(filter rtl,$(POWER_SIM)),/rtl_activity)

POWER_KIT_MODELS := \
	$(POWER_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
POWER_CELL_LIB := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MACROS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist

# Corners: Liberty suffix of the SRAMs and the flow's SPEF
POWER_CORNER_slow := slow_1p08V_125C
POWER_CORNER_typ := typ_1p20V_25C
power_macro_libs = $(foreach macro,$(POWER_MACROS),$(POWER_KIT)/sg13g2_sram/lib/$(macro)_$(POWER_CORNER_$(1)).lib)
POWER_MACRO_LIBS := $(call power_macro_libs,slow)
POWER_RTL = $(shell cd $(POWER_ROOT) && python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
POWER_BENCH := $(POWER_ROOT)/tb/elbert_tss_tb.sv $(POWER_DIR)/sram_edge_count.sv $(POWER_DIR)/power_top.sv

# The pads' pad pins are inout in the kit's models, and the top drives them as inputs.
POWER_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(POWER_THREADS) -O1 \
	--x-initial unique --x-assign unique --trace-saif --trace-underscore \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN \
	--top-module power_top -o Vpower_top

.PHONY: power power-typ power-sim power-clean power-force power-macros-fails power-ir-fails power-units power-units-fails power-ir-map
.SECONDARY: $(foreach test,$(POWER_TESTS),$(POWER_OUT)/$(test).saif $(POWER_OUT)/$(test).activity)

# Frozen copy of the design, so that a flow run in progress cannot change it between steps
# The key holds the design file's time and size rather than a prerequisite on it, because a prerequisite
# would let a make that includes the flow rebuild flow stages on its way to the power figures.
POWER_DESIGN_FILE := $(if $(filter placed,$(POWER_SOURCE)),$(POWER_DATABASE),$(POWER_FLOW)/synth.v)

$(POWER_OUT)/design.key: power-force
	@mkdir -p $(@D)
	@key="$(POWER_SOURCE) $(POWER_SIM) $(POWER_DESIGN_FILE) $$(stat -c %Y.%s $(POWER_DESIGN_FILE))"; \
	  echo "$$key" | cmp -s - $@ || echo "$$key" > $@

$(POWER_OUT)/design.stamp: $(POWER_OUT)/design.key
	mkdir -p $(POWER_OUT)/logs
	rm -f $(POWER_OUT)/design.odb $(POWER_OUT)/design_typ.spef $(POWER_OUT)/design_slow.spef $(POWER_OUT)/netlist.v
ifeq ($(POWER_SOURCE),placed)
	cp $(POWER_DATABASE) $(POWER_OUT)/design.odb
	for corner in typ slow; do \
	  if [ $(notdir $(POWER_DATABASE)) = final.odb ] && [ -f $(POWER_FLOW)/final_$$corner.spef ]; then \
	    cp $(POWER_FLOW)/final_$$corner.spef $(POWER_OUT)/design_$$corner.spef; fi; \
	done
	POWER_DATABASE=$(POWER_OUT)/design.odb POWER_NETLIST=$(POWER_OUT)/netlist.v \
	  $(POWER_OPENROAD) $(POWER_DIR)/write_netlist.tcl > $(POWER_OUT)/logs/netlist.log
else
	cp $(POWER_DESIGN_FILE) $(POWER_OUT)/netlist.v
endif
	cp $< $@

power-force:

$(POWER_OUT)/cells.v: $(POWER_DIR)/cell_models.py $(POWER_CELL_LIB)
	mkdir -p $(POWER_OUT)
	python3 $< $(POWER_CELL_LIB) $@

# Activity wrapper around the bench, on the netlist with Liberty cell models or on the RTL
$(POWER_OUT)/sim/Vpower_top: $(POWER_OUT)/design.stamp $(POWER_OUT)/cells.v $(POWER_BENCH)
	rm -rf $(POWER_OUT)/sim
	mkdir -p $(POWER_OUT)/sim
ifeq ($(POWER_SIM),rtl)
	cd $(POWER_ROOT) && $(POWER_VERILATOR) --Mdir $(POWER_OUT)/sim $(POWER_OUT)/cells.v $(POWER_KIT_MODELS) \
	  $(POWER_RTL) $(POWER_BENCH) > $(POWER_OUT)/logs/verilator.log 2>&1
else
	cd $(POWER_ROOT) && $(POWER_VERILATOR) --Mdir $(POWER_OUT)/sim $(POWER_OUT)/cells.v $(POWER_KIT_MODELS) \
	  $(POWER_OUT)/netlist.v $(POWER_BENCH) > $(POWER_OUT)/logs/verilator.log 2>&1
endif

power-sim: $(POWER_OUT)/sim/Vpower_top

# One bench run per load state, its SAIF over the window, and the pin activities
$(POWER_OUT)/%.saif: $(POWER_OUT)/sim/Vpower_top $(POWER_DIR)/window.py
	cd $(POWER_ROOT) && $< +test=$* +period_ns=$(POWER_PERIOD_NS) +saif=$@ \
	  $$(python3 $(POWER_DIR)/window.py tests/cases/$*) > $(POWER_OUT)/$*.run.log 2>&1 || (rm -f $@; exit 1)
	! grep -q 'BENCH FAIL' $(POWER_OUT)/$*.run.log || (rm -f $@; exit 1)

$(POWER_OUT)/%.activity: $(POWER_OUT)/%.saif $(POWER_DIR)/saif_window.py
	python3 $(POWER_DIR)/saif_window.py --log $(POWER_OUT)/$*.run.log --saif $< --scope power_top/bench/dut \
	  --kind $(if $(filter rtl,$(POWER_SIM)),rtl,gate) --out $@ || (rm -f $@; exit 1)

# Power and IR of each state at one corner, in a folder of its own beside the activity
define power_corner
$(POWER_OUT)/$(1)/%.power.json: $(POWER_OUT)/%.activity $(POWER_DIR)/state_power.tcl
	mkdir -p $$(@D)
	ln -sf ../$$*.activity ../$$*.run.log ../$$*.saif ../netlist.v ../design.key $$(@D)/
	FLOW_ROOT=$(POWER_ROOT) FLOW_DIR=$(POWER_ROOT)/flow POWER_STATE=$$* POWER_OUT=$$(@D) POWER_ACTIVITY=$$< \
	  POWER_CORNER=$(1) POWER_DESIGN=$(if $(filter placed,$(POWER_SOURCE)),$(POWER_OUT)/design.odb,$(POWER_OUT)/netlist.v) \
	  POWER_SPEF=$(POWER_OUT)/design_$(1).spef POWER_STAGE=$(POWER_STAGE) \
	  $(POWER_OPENROAD) $(POWER_DIR)/state_power.tcl > $$(@D)/$$*.analysis.log 2>&1 \
	  || (rm -f $$@; tail -5 $$(@D)/$$*.analysis.log; exit 1)

# SRAM macros from the bench's edge counts
$(POWER_OUT)/$(1)/%.macros.json: $(POWER_OUT)/$(1)/%.power.json $(POWER_DIR)/macro_power.py
	$$(call power_macros,$$*,$(1)) --out $$@ $(call power_macro_libs,$(1)) || (rm -f $$@; exit 1)
endef

power_macros = python3 $(POWER_DIR)/macro_power.py --state $(1) --log $(POWER_OUT)/$(1).run.log \
	  --activity $(POWER_OUT)/$(1).activity --instances $(POWER_OUT)/$(2)/$(1).instances.tsv

$(eval $(call power_corner,slow))
$(eval $(call power_corner,typ))

# Figures and checks at the slow corner, printed on every call; power-typ adds the typical figures unjudged
power_states = $(addprefix $(POWER_OUT)/$(1)/,$(addsuffix .power.json,$(POWER_TESTS)) $(addsuffix .macros.json,$(POWER_TESTS)))

power: $(call power_states,slow) $(POWER_DIR)/power_summary.py
	python3 $(POWER_DIR)/power_summary.py $(POWER_OUT)/slow --corner slow --design $(POWER_SOURCE) \
	  --sim $(POWER_SIM) > $(POWER_OUT)/slow/summary.txt; \
	  status=$$?; cat $(POWER_OUT)/slow/summary.txt; exit $$status

power-typ: $(call power_states,typ) $(POWER_DIR)/power_summary.py
	python3 $(POWER_DIR)/power_summary.py $(POWER_OUT)/typ --corner typ --design $(POWER_SOURCE) \
	  --sim $(POWER_SIM) > $(POWER_OUT)/typ/summary.txt; \
	  status=$$?; cat $(POWER_OUT)/typ/summary.txt; exit $$status

# Passes only when the macro figures fail on a Liberty copy whose first A_CLK `when` names no pin
POWER_FAULT := $(POWER_OUT)/fault
POWER_FAULT_LIB := $(POWER_FAULT)/$(notdir $(firstword $(POWER_MACRO_LIBS)))

power-macros-fails: $(POWER_OUT)/slow/workload.power.json
	@mkdir -p $(POWER_FAULT)
	@rm -f $(POWER_FAULT)/workload.macros.json
	@sed '/pin *(A_CLK)/,/when/s/when *: *"[^"]*"/when : "!A_MEN \& A_WEM"/' $(firstword $(POWER_MACRO_LIBS)) \
	  > $(POWER_FAULT_LIB)
	@! cmp -s $(firstword $(POWER_MACRO_LIBS)) $(POWER_FAULT_LIB)
	@$(call power_macros,workload,slow) --out $(POWER_FAULT)/workload.macros.json $(POWER_FAULT_LIB) \
	  $(wordlist 2,$(words $(POWER_MACRO_LIBS)),$(POWER_MACRO_LIBS)) > $(POWER_FAULT)/check.log 2>&1; \
	status=$$?; cat $(POWER_FAULT)/check.log; \
	if [ $$status -ne 0 ] && grep -q 'unparsed when .*A_WEM' $(POWER_FAULT)/check.log \
	  && [ ! -f $(POWER_FAULT)/workload.macros.json ]; then echo "$@: failed as it must"; \
	else echo "$@: did not fail as it must"; exit 1; fi

# Passes only when the IR check fails on a copy of the slow figures whose full-load VDD drop is 27 mV (2.5%)
POWER_IR_FAULT := $(POWER_OUT)/fault_ir
POWER_SLOW := $(POWER_OUT)/slow

power-ir-fails: $(call power_states,slow)
	@rm -rf $(POWER_IR_FAULT)
	@mkdir -p $(POWER_IR_FAULT)
	@for test in $(POWER_TESTS); do \
	  ln -s $(POWER_OUT)/$$test.activity $(POWER_SLOW)/$$test.power.json $(POWER_SLOW)/$$test.macros.json \
	    $(POWER_SLOW)/$$test.instances.tsv $(POWER_IR_FAULT)/; \
	  cp $(POWER_SLOW)/$$test.analysis.log $(POWER_IR_FAULT)/; \
	done
	@perl -0pi -e 's/(^Net\s+: VDD\n[^#]*?^Worstcase IR drop: )\S+ V/$${1}0.027 V/m' $(POWER_IR_FAULT)/workload.analysis.log
	@! cmp -s $(POWER_SLOW)/workload.analysis.log $(POWER_IR_FAULT)/workload.analysis.log
	@python3 $(POWER_DIR)/power_summary.py $(POWER_IR_FAULT) --corner slow --design $(POWER_SOURCE) --sim $(POWER_SIM) \
	  > $(POWER_IR_FAULT)/summary.txt; \
	status=$$?; grep '^CHECK ir_drop_full' $(POWER_IR_FAULT)/summary.txt; \
	if [ $$status -ne 0 ] && grep -q '^CHECK ir_drop_full FAIL 2.500 ' $(POWER_IR_FAULT)/summary.txt; then \
	  echo "$@: failed as it must"; else echo "$@: did not fail as it must"; exit 1; fi

power-clean:
	rm -rf $(POWER_OUT)

# Unit and clock tree table with the checks of the analysis, from the figures already in POWER_OUT
power-units:
	python3 $(POWER_DIR)/unit_table.py --dir $(POWER_OUT)/slow \
	  --out $(POWER_ROOT)/build/power_units/table.txt

# Passes only when every check fails, on a toggle forced below a closed gate, on a doubled macro figure
# and on a raised total in summary.txt
power-units-fails:
	python3 $(POWER_DIR)/unit_table.py --dir $(POWER_OUT)/slow --fault saif
	python3 $(POWER_DIR)/unit_table.py --dir $(POWER_OUT)/slow --fault macros
	python3 $(POWER_DIR)/unit_table.py --dir $(POWER_OUT)/slow --fault summary

# Worst-drop map of the full load's VDD rail for the documents
power-ir-map:
	python3 $(POWER_DIR)/ir_map.py $(POWER_OUT)/slow/workload.VDD.voltage.csv 1.08 $(POWER_ROOT)/doc/ir_full_vdd.png \
	  "full load, VDD, slow corner"
