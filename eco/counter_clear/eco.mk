# counter clear: the patched RTL and testbench in a copy, their synthesis, and the functional
# ECO on the routed database of release 1.0
ECO_SCRIPTS := eco/counter_clear
ECO_PATCH := $(ECO_SCRIPTS)/counter_clear.patch
ECO_BUILD := $(BUILD)/eco_counter_clear
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_FLOW_DIR := $(ECO_BUILD)/flow
ECO_DB := $(ECO_FLOW_DIR)/$(TOP).odb
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_counter_clear.toml
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_BENCH_FILES = $(addprefix $(ECO_SOURCE)/,$(BENCH_FILES))
ECO_START_DB := $(FLOW_DIR)/$(TOP).odb
ECO_START_NETLIST := $(FLOW_DIR)/$(TOP).v
ECO_START_CHAINS := $(FLOW_DIR)/reports/scan_chains.json

.PHONY: eco-sources eco-synth eco-layout eco-checks eco-equiv eco-signoff

eco-sources: $(ECO_SOURCE)/applied $(ECO_DESIGN)
eco-synth: $(ECO_NETLIST)
eco-layout: $(ECO_DB) $(ECO_FLOW_DIR)/$(TOP).gds

# the RTL and bench of release 1.0, copied and patched
$(ECO_BUILD)/source.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(ECO_PATCH),$(RTL_FILES) $(BENCH_FILES))

$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar cf - $(RTL_FILES) $(BENCH_FILES) | tar xf - -C $(ECO_SOURCE)
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch -s < $(ECO_PATCH)
	cp $< $@

# the design description with its sources and bench in the copy, for the sign-off
$(ECO_DESIGN): $(ECO_SOURCE)/applied design.json
	python3 -c 'import json, sys; d = json.load(open("design.json")); pre = sys.argv[1]; \
	  d["files"] = [pre + f for f in d["files"]]; d["bench"]["files"] = [pre + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_SOURCE)/ $@

# synthesis of the patched RTL, by the frozen design's script and constraints
$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SOURCE)/applied FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(ECO_RTL_FILES))

$(ECO_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/files.f
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_SYNTH_DIR)/files.f,$(FUNC_SDC))
	test -s $@

# the changed registers' cones in the new netlist, against the routed database's netlist
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach name,$(SRAM_NAMES),$(SRAM_LIB_DIR)/$(name)_TT_1p8V_25C.lib)

$(ECO_FLOW_DIR)/cones.txt: $(ECO_NETLIST) $(ECO_START_NETLIST) $(ECO_START_CHAINS) $(call content,$(ECO_SCRIPTS)/cones.py) \
  $(call content,$(ECO_SCRIPTS)/registers.txt)
	mkdir -p $(ECO_FLOW_DIR)
	python3 $(ECO_SCRIPTS)/cones.py --new $(ECO_NETLIST) --routed $(ECO_START_NETLIST) --chains $(ECO_START_CHAINS) \
	  --registers $(ECO_SCRIPTS)/registers.txt $(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) \
	  --out $(ECO_FLOW_DIR)/cones.json > $(ECO_FLOW_DIR)/cones.log
	cat $(ECO_FLOW_DIR)/cones.log

# layout stages, each from the database of the one before
# The stages read the flow's library copies from their own folder, as the frozen flow does.
ECO_ENV = $(LAYOUT_ENV) FLOW_DIR=$(abspath $(ECO_FLOW_DIR)) ECO_DIR=$(abspath $(ECO_FLOW_DIR)) \
  ECO_START=$(abspath $(ECO_START_DB)) ECO_CONES=$(abspath $(ECO_FLOW_DIR)/cones.txt) ECO_SCRIPTS=$(abspath $(ECO_SCRIPTS))

$(ECO_FLOW_DIR)/lib/%.lib: $(FLOW_DIR)/lib/%.lib
	mkdir -p $(dir $@)
	cp $< $@

$(ECO_FLOW_DIR)/lef/%.lef: $(FLOW_DIR)/lef/%.lef
	mkdir -p $(dir $@)
	cp $< $@

ECO_VIEWS := $(foreach name,$(SRAM_NAMES),$(ECO_FLOW_DIR)/lib/$(name)_TT_1p8V_25C.lib $(ECO_FLOW_DIR)/lef/$(name).lef)

define eco_stage
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_ENV) $(PNR) -exit $(ECO_SCRIPTS)/$(1).tcl > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 \
	  || (tail -n 30 $(ECO_FLOW_DIR)/logs/$(1).log; exit 1)
endef

$(ECO_FLOW_DIR)/eco_1_patch.odb: $(ECO_FLOW_DIR)/cones.txt $(ECO_START_DB) $(FLOW_SDC) $(ECO_VIEWS) $(call content,$(ECO_SCRIPTS)/patch.tcl)
	$(call eco_stage,patch)

$(ECO_FLOW_DIR)/reports/scan_chains.json: $(ECO_FLOW_DIR)/eco_1_patch.odb $(call content,$(ECO_SCRIPTS)/chains.py)
	python3 $(ECO_SCRIPTS)/chains.py --chains $(ECO_START_CHAINS) --links $(ECO_FLOW_DIR)/reports/scan_links.txt --out $@

$(ECO_FLOW_DIR)/eco_2_hold.odb: $(ECO_FLOW_DIR)/eco_1_patch.odb $(call content,$(ECO_SCRIPTS)/hold.tcl)
	$(call eco_stage,hold)

$(ECO_FLOW_DIR)/eco_3_route.odb: $(ECO_FLOW_DIR)/eco_2_hold.odb $(call content,$(ECO_SCRIPTS)/route.tcl)
	$(call eco_stage,route)

# the last slew misses on the new nets, found on extracted wires and mended on the routed database
$(ECO_FLOW_DIR)/eco_4_repair.odb: $(ECO_FLOW_DIR)/eco_3_route.odb $(call content,$(ECO_SCRIPTS)/repair.tcl)
	$(call eco_stage,repair)

$(ECO_DB): $(ECO_FLOW_DIR)/eco_4_repair.odb $(ECO_FLOW_DIR)/reports/scan_chains.json $(call content,$(ECO_SCRIPTS)/finish.tcl)
	$(call eco_stage,finish)

$(ECO_FLOW_DIR)/$(TOP).v $(ECO_FLOW_DIR)/$(TOP).def: $(ECO_DB) ;

# the frozen flow writes its chains with the global placement
$(ECO_START_CHAINS): $(FLOW_DIR)/4_global_place.odb ;

$(ECO_FLOW_DIR)/$(TOP).gds: $(ECO_DB) $(call content,$(FLOW_SCRIPTS)/gds.py)
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds.py --def $(ECO_FLOW_DIR)/$(TOP).def --top $(TOP) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $@.part > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 \
	  || (tail -n 30 $(ECO_FLOW_DIR)/logs/gds.log; exit 1)
	mv $@.part $@

# timing in each mode and corner, and the picture
ECO_TIMING_REPORTS := $(foreach case,func_ss func_ff shift_ss shift_ff,$(ECO_FLOW_DIR)/reports/route_timing_$(case).rpt)

$(ECO_FLOW_DIR)/reports/route_timing_%.rpt: $(ECO_DB) $(call content,$(FLOW_SCRIPTS)/route_timing.tcl)
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_ENV) REPORT_MODE=$(word 1,$(subst _, ,$*)) \
	  REPORT_CORNER=$(word 2,$(subst _, ,$*)) $(PNR) -exit $(FLOW_SCRIPTS)/route_timing.tcl \
	  > $(ECO_FLOW_DIR)/logs/route_timing_$*.log 2>&1 || (tail -n 30 $(ECO_FLOW_DIR)/logs/route_timing_$*.log; exit 1)

$(ECO_FLOW_DIR)/$(TOP)_routed.png: $(ECO_DB) $(call content,$(FLOW_SCRIPTS)/picture.tcl)
	$(FLOW_ENV) PICTURE_DEF=$(ECO_FLOW_DIR)/$(TOP).def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl > $(ECO_FLOW_DIR)/logs/route_picture.log 2>&1 \
	  || (tail -n 30 $(ECO_FLOW_DIR)/logs/route_picture.log; exit 1)
	test -s $@

# equivalence of the ECO netlist with the patched RTL, scan ports left out as for the placed netlist
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv

$(ECO_EQUIV_DIR)/equiv.pass: $(ECO_FLOW_DIR)/$(TOP).v $(ECO_NETLIST) $(EQUIV_JOB) tools/tools.mk
	rm -rf $(ECO_EQUIV_DIR)/in
	mkdir -p $(ECO_EQUIV_DIR)/in
	printf '%s\n' $(ECO_RTL_FILES) > $(ECO_EQUIV_DIR)/files.f
	$(call equiv_reference,$(ECO_EQUIV_DIR)/in/ref.v,$(ECO_EQUIV_DIR)/files.f,$(SCAN_PORTS))
	sed $(foreach port,$(SCAN_PORTS),$(call drop_port,$(port))) $(ECO_FLOW_DIR)/$(TOP).v > $(ECO_EQUIV_DIR)/in/netlist.v
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	$(call equiv_check,$(ECO_EQUIV_DIR))
	touch $@

eco-equiv: $(ECO_EQUIV_DIR)/equiv.pass

# The counters' rule, count' = sat(clear ? inc : count + inc), proved on the patched scheduler
# from any state, which covers saturated counters and an event in the clear cycle. The second
# target gives it a scheduler whose clear keeps a saturated PKT_COUNT, and must fail there.
ECO_PROOF_DIR := $(ECO_BUILD)/proof

.PHONY: eco-counter-proof eco-counter-proof-bad
eco-counter-proof: $(ECO_SOURCE)/applied
	rm -rf $(ECO_PROOF_DIR)/rule
	python3 $(ECO_SCRIPTS)/proof/counter_rule.py $(ECO_PROOF_DIR)/rule --scheduler $(ECO_SOURCE)/rtl/scheduler.sv
	cd $(ECO_PROOF_DIR)/rule && sby -f counter_rule.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	grep -q 'DONE (PASS' $(ECO_PROOF_DIR)/rule/sby.log

eco-counter-proof-bad: $(ECO_SOURCE)/applied
	rm -rf $(ECO_PROOF_DIR)/kept
	python3 $(ECO_SCRIPTS)/proof/counter_rule.py $(ECO_PROOF_DIR)/kept --kept-when-saturated --scheduler $(ECO_SOURCE)/rtl/scheduler.sv
	cd $(ECO_PROOF_DIR)/kept && { sby -f counter_rule.sby > sby.log 2>&1; true; }
	! grep -q 'DONE (PASS' $(ECO_PROOF_DIR)/kept/sby.log
	grep -q 'failed assertion counter_rule.packets' $(ECO_PROOF_DIR)/kept/sby.log

# the chains of the ECO layout, held to the floorplan and scan targets as the placed layout is
.PHONY: eco-chain-check
eco-chain-check: $(ECO_FLOW_DIR)/$(TOP).def
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(ECO_FLOW_DIR)/$(TOP).def

# the project's own checks on the ECO layout, whose database and views are the default ones
eco-checks: eco-layout $(ECO_TIMING_REPORTS) $(ECO_FLOW_DIR)/$(TOP)_routed.png eco-equiv eco-counter-proof eco-counter-proof-bad
	$(MAKE) clock-check clock-check-bad handoff handoff-bad
	$(MAKE) scan-sim-final FINAL_NETLIST=$(ECO_FLOW_DIR)/$(TOP).v SCAN_CHAINS=$(ECO_FLOW_DIR)/reports/scan_chains.json \
	  SCAN_DIR=$(ECO_BUILD)/scan
	$(MAKE) four-state four-state-bad RTL_FILES="$(ECO_RTL_FILES)" FOUR_STATE_DIR=$(ECO_BUILD)/four_state
	$(MAKE) eco-chain-check

eco-signoff: eco-checks eco-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP)_counter_clear
