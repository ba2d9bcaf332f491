# Chip flow from synthesis to the final GDS and its views
# Each stage is rebuilt when the content of its inputs changes: a stage's key hashes its scripts, its files and
# the key of the stage before it, and the key file is rewritten only when the key differs.

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(FLOW_ROOT)/flow
FLOW_OUT ?= $(FLOW_ROOT)/build/flow
DESIGN_JSON ?= $(FLOW_ROOT)/design.json
THREADS := 4
ROUTE_THREADS := 8
OPENROAD := openroad -threads $(THREADS) -no_splash -exit
OPENROAD_ROUTE := openroad -threads $(ROUTE_THREADS) -no_splash -exit
OPENROAD_PYTHON := openroad -python -no_splash -exit
FLOW_ENV := FLOW_ROOT=$(FLOW_ROOT) FLOW_DIR=$(FLOW_DIR) FLOW_OUT=$(FLOW_OUT)
KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SEALRING := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py
VIEWS_OUT ?= $(FLOW_ROOT)/build/views

SYNTH_FILES = $(addprefix $(FLOW_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON)))
TOOLS = $(eval TOOLS := $$(shell yosys -V; openroad -version))$(TOOLS)
hash = $(shell (echo '$(1)'; cat $(2)) | sha256sum | cut -c1-16)
start = @date +%s > $(FLOW_OUT)/logs/$(1).start
took = @echo "$(1): $$(( $$(date +%s) - $$(cat $(FLOW_OUT)/logs/$(1).start) )) s" | tee -a $(FLOW_OUT)/logs/times.txt

# Synthesis reads only the top, the file list and the include folders of design.json, so a bench edit keeps the key.
SYNTH_DESIGN = $(shell python3 -c "import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps([d['top'], d['files'], d['inc']]))" $(DESIGN_JSON))
KEY_synth = $(call hash,$(TOOLS) $(SYNTH_DESIGN),$(SYNTH_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc_area.script)
KEY_floorplan = $(call hash,$(KEY_synth),$(addprefix $(FLOW_DIR)/,kit.tcl floorplan.tcl pad_ring.py macros.py floorplan_rows.tcl supplies.tcl))
KEY_scan = $(call hash,$(KEY_floorplan),$(FLOW_DIR)/scan_replace.py)
KEY_pdn = $(call hash,$(KEY_scan),$(FLOW_DIR)/pdn.tcl)
KEY_place = $(call hash,$(KEY_pdn),$(addprefix $(FLOW_DIR)/,constraints.tcl parasitics.tcl rc.tcl place_global.tcl \
  scan_stitch.py place_legal.tcl) $(wildcard $(FLOW_ROOT)/constraints/*.sdc))
KEY_cts = $(call hash,$(KEY_place),$(FLOW_DIR)/cts.tcl $(FLOW_DIR)/cts_balance.tcl $(FLOW_DIR)/eco_common.tcl)
KEY_route = $(call hash,$(KEY_cts),$(FLOW_DIR)/route.tcl)
KEY_eco_placed = $(call hash,$(KEY_route),$(addprefix $(FLOW_DIR)/,extract.tcl eco.tcl eco_common.tcl rc.tcl))
KEY_eco = $(call hash,$(KEY_eco_placed),$(addprefix $(FLOW_DIR)/,eco_route.tcl eco_common.tcl rc.tcl routing.tcl supplies.tcl))
KEY_eco2 = $(call hash,$(KEY_eco) $(ECO_ROUNDS),$(addprefix $(FLOW_DIR)/,extract.tcl eco2.tcl eco_common.tcl eco_free.tcl \
  rc.tcl routing.tcl supplies.tcl))
KEY_close = $(call hash,$(KEY_eco2) $(CLOSE_ROUNDS),$(addprefix $(FLOW_DIR)/,extract.tcl eco_close.tcl eco_free.tcl eco_lead.tcl \
  eco_common.tcl rc.tcl routing.tcl supplies.tcl))
KEY_final = $(call hash,$(KEY_close),$(addprefix $(FLOW_DIR)/,finish.tcl fill.json stream.py))
KEY_views = $(call hash,$(KEY_final),$(addprefix $(FLOW_DIR)/,views.tcl view_liberty.tcl view_sdc.tcl))
KEY_timing = $(call hash,$(KEY_place),$(FLOW_DIR)/report_timing.tcl)
KEY_congestion = $(call hash,$(KEY_place),$(FLOW_DIR)/report_congestion.tcl $(FLOW_DIR)/routing.tcl)

.PHONY: synth floorplan scan pdn place cts route eco eco2 close final views timing congestion image flow gds check-floorplan \
  check-floorplan-fails flow-ci FORCE
CHECK_FLOORPLAN := openroad -python -no_splash -exit $(FLOW_ROOT)/scripts/check_floorplan.py
synth: $(FLOW_OUT)/synth.v
floorplan: $(FLOW_OUT)/floorplan.odb
scan: $(FLOW_OUT)/scan.odb
pdn: $(FLOW_OUT)/pdn.odb
place: $(FLOW_OUT)/place.odb
cts: $(FLOW_OUT)/cts.odb
route: $(FLOW_OUT)/route.odb
eco: $(FLOW_OUT)/eco.odb
eco2: $(FLOW_OUT)/eco2.odb
close: $(FLOW_OUT)/close.odb
final: $(FLOW_OUT)/final.gds
views: $(VIEWS_OUT)/views.key
gds: final
timing: $(FLOW_OUT)/reports/timing.txt
congestion: $(FLOW_OUT)/reports/congestion.txt
image: $(FLOW_ROOT)/doc/layout.png
flow: timing congestion check-floorplan
flow-ci: timing check-floorplan check-floorplan-fails

$(FLOW_OUT)/%.key: FORCE
	@mkdir -p $(@D)/logs $(@D)/reports
	@echo '$(KEY_$*)' | cmp -s - $@ || echo '$(KEY_$*)' > $@

# Stages
$(FLOW_OUT)/synth.v: $(FLOW_OUT)/synth.key
	$(call start,synth)
	@echo "synth: $(words $(SYNTH_FILES)) files from $(DESIGN_JSON)"
	cd $(FLOW_ROOT) && $(FLOW_ENV) SYNTH_FILES="$(SYNTH_FILES)" yosys -c $(FLOW_DIR)/synth.tcl > $(FLOW_OUT)/logs/synth.log
	@echo "synth: $$(tr '\n' ' ' < $(FLOW_OUT)/synth_cells.txt)"
	$(call took,synth)

$(FLOW_OUT)/floorplan.odb: $(FLOW_OUT)/floorplan.key | $(FLOW_OUT)/synth.v
	$(call start,floorplan)
	$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/floorplan.tcl > $(FLOW_OUT)/logs/floorplan.log \
	  || (grep '^FLOOR\|^Error' $(FLOW_OUT)/logs/floorplan.log; exit 1)
	$(FLOW_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/pad_ring.py >> $(FLOW_OUT)/logs/floorplan.log
	$(FLOW_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/macros.py >> $(FLOW_OUT)/logs/floorplan.log
	$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/floorplan_rows.tcl >> $(FLOW_OUT)/logs/floorplan.log
	@grep '^FLOOR\|^PADRING\|^MACRO strips' $(FLOW_OUT)/logs/floorplan.log
	$(call took,floorplan)

$(FLOW_OUT)/scan.odb: $(FLOW_OUT)/scan.key | $(FLOW_OUT)/floorplan.odb
	$(call start,scan)
	$(FLOW_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/scan_replace.py > $(FLOW_OUT)/logs/scan.log
	@grep '^SCAN' $(FLOW_OUT)/logs/scan.log
	$(call took,scan)

$(FLOW_OUT)/pdn.odb: $(FLOW_OUT)/pdn.key | $(FLOW_OUT)/scan.odb
	$(call start,pdn)
	$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/pdn.tcl > $(FLOW_OUT)/logs/pdn.log
	@grep 'PSM-0040' $(FLOW_OUT)/logs/pdn.log
	$(call took,pdn)

$(FLOW_OUT)/place.odb: $(FLOW_OUT)/place.key | $(FLOW_OUT)/pdn.odb
	$(call start,place)
	$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/place_global.tcl > $(FLOW_OUT)/logs/place.log
	$(FLOW_ENV) $(OPENROAD_PYTHON) $(FLOW_DIR)/scan_stitch.py >> $(FLOW_OUT)/logs/place.log
	$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/place_legal.tcl >> $(FLOW_OUT)/logs/place.log
	@grep '^SCAN\|GPL-0106\|RSZ-0038\|PSM-0040' $(FLOW_OUT)/logs/place.log
	$(call took,place)

$(FLOW_OUT)/cts.odb: $(FLOW_OUT)/cts.key | $(FLOW_OUT)/place.odb
	$(call start,cts)
	$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/cts.tcl > $(FLOW_OUT)/logs/cts.log
	$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/cts_balance.tcl >> $(FLOW_OUT)/logs/cts.log
	@grep '^CTS' $(FLOW_OUT)/logs/cts.log
	$(call took,cts)

$(FLOW_OUT)/route.odb: $(FLOW_OUT)/route.key | $(FLOW_OUT)/cts.odb
	$(call start,route)
	$(FLOW_ENV) $(OPENROAD_ROUTE) $(FLOW_DIR)/route.tcl > $(FLOW_OUT)/logs/route.log
	@grep '^ROUTE\|GRT-0018\|DRT-0199\|ANT-0002\|number of violations' $(FLOW_OUT)/logs/route.log | tail -8
	$(call took,route)

$(FLOW_OUT)/eco_placed.odb: $(FLOW_OUT)/eco_placed.key | $(FLOW_OUT)/route.odb
	$(call start,eco_placed)
	$(FLOW_ENV) FLOW_EXTRACT_FROM=route $(OPENROAD) $(FLOW_DIR)/extract.tcl > $(FLOW_OUT)/logs/eco_placed.log
	$(FLOW_ENV) $(OPENROAD_ROUTE) $(FLOW_DIR)/eco.tcl >> $(FLOW_OUT)/logs/eco_placed.log
	@grep '^ECO' $(FLOW_OUT)/logs/eco_placed.log
	$(call took,eco_placed)

$(FLOW_OUT)/eco.odb: $(FLOW_OUT)/eco.key | $(FLOW_OUT)/eco_placed.odb
	$(call start,eco)
	$(FLOW_ENV) $(OPENROAD_ROUTE) $(FLOW_DIR)/eco_route.tcl > $(FLOW_OUT)/logs/eco.log
	@grep '^ECO' $(FLOW_OUT)/logs/eco.log
	$(call took,eco)

# More ECO rounds, each on the parasitics of the one before and routed incrementally, until one finds nothing to
# repair. One round is run: with the changed nets estimated, the first ECO's route left 0.225 ns of setup and
# 0.232 ns of hold at the slow corner (release run 4), and a round takes about 30 minutes.
ECO_ROUNDS := 1
$(FLOW_OUT)/eco2.odb: $(FLOW_OUT)/eco2.key | $(FLOW_OUT)/eco.odb
	$(call start,eco2)
	rm -f $(FLOW_OUT)/logs/eco2.log $(FLOW_OUT)/eco2_*.odb
	from=eco; for round in $$(seq $(ECO_ROUNDS)); do \
	  $(FLOW_ENV) FLOW_EXTRACT_FROM=$$from $(OPENROAD) $(FLOW_DIR)/extract.tcl >> $(FLOW_OUT)/logs/eco2.log || exit 1; \
	  $(FLOW_ENV) ECO_FROM=$$from ECO_ROUND=$$round $(OPENROAD_ROUTE) $(FLOW_DIR)/eco2.tcl >> $(FLOW_OUT)/logs/eco2.log || exit 1; \
	  from=eco2_$$round; \
	  if grep -q "^ECO round $$round met" $(FLOW_OUT)/logs/eco2.log; then break; fi; \
	done; cp $(FLOW_OUT)/$$from.odb $(FLOW_OUT)/eco2.odb
	@grep '^ECO' $(FLOW_OUT)/logs/eco2.log
	$(call took,eco2)

# Closing ECO: only the cells on the remaining misses change, mostly sized in place, so that the route and its
# extraction stay as they were. Up to three rounds, each on the extraction of the one before; a round that finds
# nothing to mend ends the stage. Release run 11 needed a third, because the buffers beside slow clock gates
# moved whole clock groups in its first round, and its second round began at -0.465 ns of routed slow setup.
CLOSE_ROUNDS := 3
$(FLOW_OUT)/close.odb: $(FLOW_OUT)/close.key | $(FLOW_OUT)/eco2.odb
	$(call start,close)
	rm -f $(FLOW_OUT)/logs/close.log $(FLOW_OUT)/close_*.odb
	from=eco2; for round in $$(seq $(CLOSE_ROUNDS)); do \
	  $(FLOW_ENV) FLOW_EXTRACT_FROM=$$from $(OPENROAD) $(FLOW_DIR)/extract.tcl >> $(FLOW_OUT)/logs/close.log || exit 1; \
	  $(FLOW_ENV) ECO_FROM=$$from ECO_ROUND=$$round $(OPENROAD_ROUTE) $(FLOW_DIR)/eco_close.tcl \
	    >> $(FLOW_OUT)/logs/close.log || exit 1; \
	  from=close_$$round; \
	  if grep -q "^ECO close round $$round met" $(FLOW_OUT)/logs/close.log; then break; fi; \
	done; cp $(FLOW_OUT)/$$from.odb $(FLOW_OUT)/close.odb
	@grep '^ECO close' $(FLOW_OUT)/logs/close.log
	$(call took,close)

# Metal fill in the database, then the GDS with active fill and the seal ring
$(FLOW_OUT)/final.gds: $(FLOW_OUT)/final.key | $(FLOW_OUT)/close.odb
	$(call start,final)
	$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/finish.tcl > $(FLOW_OUT)/logs/final.log
	$(PYTHON_EXE) $(FLOW_DIR)/stream.py $(FLOW_OUT)/final.def $(FLOW_OUT)/final_fill.gds >> $(FLOW_OUT)/logs/final.log
	die=$$(awk '/^DIEAREA/ {print ($$7 - $$3) / 1000.0; exit}' $(FLOW_OUT)/final.def); \
	$(KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(SEALRING) -rd width=$$die -rd height=$$die \
	  -rd input=$(FLOW_OUT)/final_fill.gds -rd output=$(FLOW_OUT)/final.gds.tmp >> $(FLOW_OUT)/logs/final.log 2>&1
	mv $(FLOW_OUT)/final.gds.tmp $(FLOW_OUT)/final.gds
	@grep '^STREAM' $(FLOW_OUT)/logs/final.log
	$(call took,final)

# Hand-off views: GDS, abstract, Liberty and SPEF by corner, netlist and constraints
$(VIEWS_OUT)/views.key: $(FLOW_OUT)/views.key | $(FLOW_OUT)/final.gds
	$(call start,views)
	@mkdir -p $(VIEWS_OUT)
	$(FLOW_ENV) FLOW_EXTRACT_FROM=final $(OPENROAD) $(FLOW_DIR)/extract.tcl > $(FLOW_OUT)/logs/views.log
	$(FLOW_ENV) VIEWS_OUT=$(VIEWS_OUT) $(OPENROAD) $(FLOW_DIR)/views.tcl >> $(FLOW_OUT)/logs/views.log
	for corner in slow typ fast; do \
	  $(FLOW_ENV) VIEWS_OUT=$(VIEWS_OUT) VIEW_CORNER=$$corner $(OPENROAD) $(FLOW_DIR)/view_liberty.tcl \
	    >> $(FLOW_OUT)/logs/views.log || exit 1; \
	done
	for mode in func shift bist; do \
	  $(FLOW_ENV) VIEWS_OUT=$(VIEWS_OUT) VIEW_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/view_sdc.tcl \
	    >> $(FLOW_OUT)/logs/views.log || exit 1; \
	done
	cp $(FLOW_OUT)/final.gds $(VIEWS_OUT)/elbert_tss.gds
	cp $(FLOW_OUT)/views.key $@
	@ls $(VIEWS_OUT)
	$(call took,views)

$(FLOW_OUT)/reports/timing.txt: $(FLOW_OUT)/timing.key | $(FLOW_OUT)/place.odb
	$(call start,timing)
	for mode in func shift bist; do \
	  $(FLOW_ENV) FLOW_MODE=$$mode $(OPENROAD) $(FLOW_DIR)/report_timing.tcl > $(FLOW_OUT)/logs/timing_$$mode.log || exit 1; \
	done
	grep -h '^TIMING' $(FLOW_OUT)/logs/timing_*.log > $@.tmp
	test $$(wc -l < $@.tmp) -eq 3 && mv $@.tmp $@
	@cat $@
	$(call took,timing)

$(FLOW_OUT)/reports/congestion.txt: $(FLOW_OUT)/congestion.key | $(FLOW_OUT)/place.odb
	$(call start,congestion)
	$(FLOW_ENV) $(OPENROAD) $(FLOW_DIR)/report_congestion.tcl > $(FLOW_OUT)/logs/congestion.log
	sed -n '/GRT-0096/,/GRT-0018/p' $(FLOW_OUT)/logs/congestion.log > $@.tmp
	test -s $@.tmp && mv $@.tmp $@
	@cat $@
	$(call took,congestion)

$(FLOW_ROOT)/doc/layout.png: $(FLOW_OUT)/final.odb $(FLOW_DIR)/image.tcl
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen openroad -gui -no_splash $(FLOW_DIR)/image.tcl > $(FLOW_OUT)/logs/image.log 2>&1
	test -s $(FLOW_OUT)/layout.png && convert $(FLOW_OUT)/layout.png -colors 48 PNG8:$@

# Floorplan and scan rules
check-floorplan: $(FLOW_OUT)/place.odb
	$(CHECK_FLOORPLAN) $< > $(FLOW_OUT)/logs/check_floorplan.log 2>&1 || (grep '^CHECK' $(FLOW_OUT)/logs/check_floorplan.log; exit 1)
	@grep '^CHECK' $(FLOW_OUT)/logs/check_floorplan.log

# The check must fail on a lookahead macro that faces away from its channel
check-floorplan-fails: $(FLOW_OUT)/place.odb
	@mkdir -p $(FLOW_OUT)/cases
	$(FLOW_ENV) $(OPENROAD) $(FLOW_ROOT)/tests/cases/floorplan_flipped_macro.tcl > $(FLOW_OUT)/logs/case_flipped_macro.log
	! $(CHECK_FLOORPLAN) $(FLOW_OUT)/cases/floorplan_flipped_macro.odb > $(FLOW_OUT)/logs/check_flipped_macro.log 2>&1
	grep 'CHECK FAIL .*the lower pair of a lookahead block is MX' $(FLOW_OUT)/logs/check_flipped_macro.log
