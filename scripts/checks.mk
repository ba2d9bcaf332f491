# Project checks beyond sign-off: each prints one CHECK line, and each NAME-fails target passes only when NAME
# fails on its deliberately broken input.

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT := $(CHECKS_ROOT)/build/checks
CHECKS_FLOW ?= $(or $(FLOW_OUT),$(CHECKS_ROOT)/build/flow)
# Once the flow has a final database, the netlist checks and the TS insertion judge it, else synthesis and the tree.
CHECKS_FINAL := $(wildcard $(CHECKS_FLOW)/final.odb)
CHECKS_NETLIST ?= $(if $(CHECKS_FINAL),$(CHECKS_OUT)/final/netlist.v,$(CHECKS_FLOW)/synth.v)
CHECKS_PLACED ?= $(CHECKS_FLOW)/place.odb
CHECKS_CTS ?= $(or $(CHECKS_FINAL),$(CHECKS_FLOW)/cts.odb)
CHECKS_SPEF ?= $(if $(CHECKS_FINAL),$(wildcard $(CHECKS_FLOW)/final_slow.spef))
CHECKS_OPENROAD := openroad -threads 4 -no_splash -exit
CHECKS_OPENROAD_PYTHON := openroad -python -no_splash -exit
CHECKS_SCRIPTS := $(CHECKS_ROOT)/scripts
CHECKS_FAULTS := $(CHECKS_ROOT)/tests/faults

CHECKS := reset_x reset_x_netlist sram_select sram_select_netlist clock_gating clock_gating_placed ts_insertion \
  sram_lead utilization scan_flush
CHECKS_FAILS := reset_x-fails sram_select-fails clock_gating-fails ts_insertion-fails sram_lead-fails utilization-fails \
  scan_flush-fails two_cycle_levels-fails

# Netlist of the final database, without fill and antenna cells
$(CHECKS_OUT)/final/netlist.v: $(CHECKS_FINAL) $(CHECKS_ROOT)/scripts/power/write_netlist.tcl
	@mkdir -p $(@D)
	POWER_DATABASE=$< POWER_NETLIST=$@ $(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/power/write_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || (cat $(@D)/netlist.log; exit 1)

.PHONY: checks checks-fails $(CHECKS) $(CHECKS_FAILS)

# The netlist comes first: the checks run side by side, and each would otherwise write it while another reads it.
checks: $(filter $(CHECKS_OUT)/%,$(CHECKS_NETLIST))
	@cd $(CHECKS_ROOT) && python3 scripts/ci_steps.py $(CHECKS)

checks-fails:
	@cd $(CHECKS_ROOT) && python3 scripts/ci_steps.py $(CHECKS_FAILS)

# Succeeds when the log of a failing run holds the expected line: $(call expect_failure,LOG,PATTERN,WHAT)
define expect_failure
status=$$?; grep -v '^\[INFO\|^\[WARNING\|ORD-0039\|memory leak' $(1); \
if [ $$status -ne 0 ] && grep -q '$(2)' $(1); then echo "$(3): failed as it must"; \
else echo "$(3): did not fail as it must"; exit 1; fi
endef

# A tool that crashes before the result line still leaves one: $(call crashed,LOG,NAME,LIMIT)
define crashed
grep -q '^CHECK $(2) ' $(1) || echo "CHECK $(2) FAIL none $(3)"
endef

# Reset to known outputs, in Icarus
reset_x:
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/reset_x.py --rtl --out $(CHECKS_OUT)/reset_x/rtl

reset_x_netlist: $(filter $(CHECKS_OUT)/%,$(CHECKS_NETLIST))
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/reset_x.py --netlist $(CHECKS_NETLIST) --name reset_x_netlist \
	  --out $(CHECKS_OUT)/reset_x/netlist

reset_x-fails:
	@mkdir -p $(CHECKS_OUT)/reset_x/fault
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/reset_x.py --rtl --patch $(CHECKS_FAULTS)/reset_x_pad_data.patch \
	  --out $(CHECKS_OUT)/reset_x/fault > $(CHECKS_OUT)/reset_x/fault/check.log 2>&1; \
	$(call expect_failure,$(CHECKS_OUT)/reset_x/fault/check.log,^CHECK reset_x FAIL [1-9],$@)

# Macro select rule over the workload run
sram_select:
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/sram_select.py --rtl --out $(CHECKS_OUT)/sram_select/rtl

sram_select_netlist: $(filter $(CHECKS_OUT)/%,$(CHECKS_NETLIST))
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/sram_select.py --netlist $(CHECKS_NETLIST) \
	  --name sram_select_netlist --out $(CHECKS_OUT)/sram_select/netlist

sram_select-fails:
	@mkdir -p $(CHECKS_OUT)/sram_select/fault
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/sram_select.py --rtl \
	  --patch $(CHECKS_FAULTS)/sram_select_early_select.patch --out $(CHECKS_OUT)/sram_select/fault \
	  > $(CHECKS_OUT)/sram_select/fault/check.log 2>&1; \
	$(call expect_failure,$(CHECKS_OUT)/sram_select/fault/check.log,^CHECK sram_select FAIL [1-9],$@)

# Flops behind clock gates
clock_gating: $(filter $(CHECKS_OUT)/%,$(CHECKS_NETLIST))
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/clock_gating.py $(CHECKS_NETLIST) \
	  --out $(CHECKS_OUT)/clock_gating/synth

clock_gating_placed:
	@mkdir -p $(CHECKS_OUT)/clock_gating/placed
	@cd $(CHECKS_ROOT) && $(CHECKS_OPENROAD_PYTHON) $(CHECKS_SCRIPTS)/clock_gating.py $(CHECKS_PLACED) \
	  --name clock_gating_placed --out $(CHECKS_OUT)/clock_gating/placed \
	  > $(CHECKS_OUT)/clock_gating/placed/check.log 2>&1; \
	status=$$?; grep -v ORD-0039 $(CHECKS_OUT)/clock_gating/placed/check.log; \
	$(call crashed,$(CHECKS_OUT)/clock_gating/placed/check.log,clock_gating_placed,90); exit $$status

clock_gating-fails:
	@mkdir -p $(CHECKS_OUT)/clock_gating/fault
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_FAULTS)/bypass_clock_gates.py $(CHECKS_NETLIST) \
	  $(CHECKS_OUT)/clock_gating/fault/bypassed.v
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/clock_gating.py $(CHECKS_OUT)/clock_gating/fault/bypassed.v \
	  --out $(CHECKS_OUT)/clock_gating/fault > $(CHECKS_OUT)/clock_gating/fault/check.log 2>&1; \
	$(call expect_failure,$(CHECKS_OUT)/clock_gating/fault/check.log,^CHECK clock_gating FAIL [0-9],$@)

# ts_clk insertion after clock tree synthesis
ts_insertion:
	@mkdir -p $(CHECKS_OUT)/ts_insertion/cts
	@cd $(CHECKS_ROOT) && FLOW_ROOT=$(CHECKS_ROOT) FLOW_DIR=$(CHECKS_ROOT)/flow CHECK_ODB=$(CHECKS_CTS) CHECK_SPEF=$(CHECKS_SPEF) CHECK_OUT=$(CHECKS_OUT)/ts_insertion/cts \
	  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/ts_insertion.tcl > $(CHECKS_OUT)/ts_insertion/cts/check.log 2>&1; \
	status=$$?; grep '^TS_INSERTION\|^ts_insertion:\|^CHECK' $(CHECKS_OUT)/ts_insertion/cts/check.log; \
	$(call crashed,$(CHECKS_OUT)/ts_insertion/cts/check.log,ts_insertion,3.5); exit $$status

# A placed database without a clock tree stands in for a broken tree.
ts_insertion-fails:
	@mkdir -p $(CHECKS_OUT)/ts_insertion/fault
	@cd $(CHECKS_ROOT) && FLOW_ROOT=$(CHECKS_ROOT) FLOW_DIR=$(CHECKS_ROOT)/flow CHECK_ODB=$(CHECKS_PLACED) CHECK_OUT=$(CHECKS_OUT)/ts_insertion/fault \
	  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/ts_insertion.tcl > $(CHECKS_OUT)/ts_insertion/fault/check.log 2>&1; \
	$(call expect_failure,$(CHECKS_OUT)/ts_insertion/fault/check.log,^TS_INSERTION no clock tree,$@)

# SRAM clock lead over the wrapper flops at the slow corner, on the final database with its extraction (else the
# tree stage's database on a placement estimate); the fast corner's leads go to the log beside it
sram_lead:
	@mkdir -p $(CHECKS_OUT)/sram_lead/cts
	@cd $(CHECKS_ROOT) && FLOW_ROOT=$(CHECKS_ROOT) FLOW_DIR=$(CHECKS_ROOT)/flow CHECK_ODB=$(CHECKS_CTS) \
	  CHECK_CORNER=fast CHECK_SPEF=$(if $(CHECKS_FINAL),$(wildcard $(CHECKS_FLOW)/final_fast.spef)) \
	  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/sram_lead.tcl > $(CHECKS_OUT)/sram_lead/cts/fast.log 2>&1; \
	grep '^SRAM_LEAD fast\|^sram_lead:' $(CHECKS_OUT)/sram_lead/cts/fast.log; \
	cd $(CHECKS_ROOT) && FLOW_ROOT=$(CHECKS_ROOT) FLOW_DIR=$(CHECKS_ROOT)/flow CHECK_ODB=$(CHECKS_CTS) CHECK_SPEF=$(CHECKS_SPEF) \
	  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/sram_lead.tcl > $(CHECKS_OUT)/sram_lead/cts/check.log 2>&1; \
	status=$$?; grep '^SRAM_LEAD\|^sram_lead:\|^CHECK' $(CHECKS_OUT)/sram_lead/cts/check.log; \
	$(call crashed,$(CHECKS_OUT)/sram_lead/cts/check.log,sram_lead,0.6..1.0); exit $$status

# A placed database without a clock tree stands in for a tree without leads.
sram_lead-fails:
	@mkdir -p $(CHECKS_OUT)/sram_lead/fault
	@cd $(CHECKS_ROOT) && FLOW_ROOT=$(CHECKS_ROOT) FLOW_DIR=$(CHECKS_ROOT)/flow CHECK_ODB=$(CHECKS_PLACED) CHECK_OUT=$(CHECKS_OUT)/sram_lead/fault \
	  $(CHECKS_OPENROAD) $(CHECKS_SCRIPTS)/sram_lead.tcl > $(CHECKS_OUT)/sram_lead/fault/check.log 2>&1; \
	$(call expect_failure,$(CHECKS_OUT)/sram_lead/fault/check.log,^SRAM_LEAD slow corner: .* [1-9][0-9]* of 12 macros outside,$@)

# Core utilization of the routed chip, judged by the floorplan check
CHECKS_ROUTED ?= $(or $(CHECKS_FINAL),$(CHECKS_PLACED))
utilization:
	@mkdir -p $(CHECKS_OUT)/utilization/routed
	@$(CHECKS_SCRIPTS)/utilization.sh $(CHECKS_ROUTED) $(CHECKS_OUT)/utilization/routed

utilization-fails:
	@mkdir -p $(CHECKS_OUT)/utilization/fault
	@$(CHECKS_OPENROAD_PYTHON) $(CHECKS_FAULTS)/utilization_small_core.py $(CHECKS_ROUTED) \
	  $(CHECKS_OUT)/utilization/fault/small_core.odb > $(CHECKS_OUT)/utilization/fault/generate.log 2>&1 \
	  || (cat $(CHECKS_OUT)/utilization/fault/generate.log; exit 1)
	@$(CHECKS_SCRIPTS)/utilization.sh $(CHECKS_OUT)/utilization/fault/small_core.odb $(CHECKS_OUT)/utilization/fault \
	  > $(CHECKS_OUT)/utilization/fault/check.log 2>&1; \
	$(call expect_failure,$(CHECKS_OUT)/utilization/fault/check.log,^CHECK utilization FAIL [0-9],$@)

# Scan shift through every chain, on the latest stitched database
SCAN_DB ?= $(or $(wildcard $(CHECKS_FLOW)/final.odb),$(CHECKS_PLACED))
SCAN_CHAINS ?= $(CHECKS_FLOW)/scan_chains.txt

scan_flush:
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/scan_flush.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) \
	  --out $(CHECKS_OUT)/scan/flush

scan_flush-fails:
	@mkdir -p $(CHECKS_OUT)/scan/fault
	@cd $(CHECKS_ROOT) && python3 $(CHECKS_SCRIPTS)/scan_flush.py --db $(SCAN_DB) --chains $(SCAN_CHAINS) \
	  --fault $(CHECKS_FAULTS)/scan_cut_link.py --out $(CHECKS_OUT)/scan/fault > $(CHECKS_OUT)/scan/fault/check.log 2>&1; \
	$(call expect_failure,$(CHECKS_OUT)/scan/fault/check.log,^CHECK scan_flush FAIL 1 0,$@)

# Routed area, the square outline at 53% utilization and the present core within one point of it
.PHONY: outline
outline:
	@mkdir -p $(CHECKS_OUT)/outline
	@$(CHECKS_OPENROAD_PYTHON) $(CHECKS_SCRIPTS)/outline.py $(or $(CHECKS_FINAL),$(CHECKS_PLACED)) \
	  > $(CHECKS_OUT)/outline/outline.log 2>&1; status=$$?; grep '^OUTLINE' $(CHECKS_OUT)/outline/outline.log; exit $$status

# Two-cycle output levels: the bench's assertion behind the multicycle paths of cue_irq and scan_out[1:0] must
# stop a bench whose cue_irq toggles every core cycle.
TWO_CYCLE_OUT := $(CHECKS_OUT)/two_cycle/fault
two_cycle_levels-fails:
	@rm -rf $(TWO_CYCLE_OUT) && mkdir -p $(TWO_CYCLE_OUT)
	@cp -r $(CHECKS_ROOT)/rtl $(TWO_CYCLE_OUT)/rtl
	@patch -s -p1 -d $(TWO_CYCLE_OUT) < $(CHECKS_FAULTS)/two_cycle_irq_toggle.patch
	@cd $(CHECKS_ROOT) && $(MAKE) -s -f tb/Makefile run TEST=cue_stream BUILD=$(TWO_CYCLE_OUT)/bench \
	  RTL="$$(ls $(TWO_CYCLE_OUT)/rtl/*.sv | tr '\n' ' ')" > $(TWO_CYCLE_OUT)/check.log 2>&1; \
	$(call expect_failure,$(TWO_CYCLE_OUT)/bench/cue_stream.log,cue_irq held a level for 1 core cycle,$@)
