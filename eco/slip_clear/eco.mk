# PHASE_SLIP clear and ID revision: release 1.2's RTL patched in a copy, its synthesis, and
# the metal-only ECO on release 1.2's routed database
ECO_SCRIPTS := eco/slip_clear
ECO_PATCH := $(ECO_SCRIPTS)/rtl.patch
ECO_BUILD := $(BUILD)/eco_slip_clear
ECO_SOURCE := $(ECO_BUILD)/source
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_slip_clear.toml

.PHONY: eco-sources eco-bench

eco-sources: $(ECO_SOURCE)/applied $(ECO_DESIGN)

# release 1.2's RTL, copied and patched
$(ECO_BUILD)/source.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(ECO_PATCH),$(RTL_FILES))

$(ECO_SOURCE)/applied: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar cf - $(RTL_FILES) | tar xf - -C $(ECO_SOURCE)
	patch -p1 -d $(ECO_SOURCE) --no-backup-if-mismatch -s < $(ECO_PATCH)
	cp $< $@

# the design description with the patched RTL, for the sign-off; the testbench is release 1.3's
$(ECO_DESIGN): $(ECO_SOURCE)/applied design.json
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] + f for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	  $(ECO_SOURCE)/ $@

# one testbench run on the patched RTL in the simulator, with the kit's cell models and the
# bench's SRAM models; ECO_BENCH_ARGS holds the run's plusargs
ECO_BENCH_DIR := $(ECO_BUILD)/bench
ECO_BENCH_ARGS ?= +test=apb +seed=5
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS := $(foreach name,$(SRAM_NAMES),tb/$(name).v)

eco-bench: $(ECO_SOURCE)/applied
	mkdir -p $(ECO_BENCH_DIR)
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS) $(SRAM_MODELS) $(ECO_RTL_FILES) $(BENCH_FILES) > $(ECO_BENCH_DIR)/files.f
	$(call simulate,$(ECO_BENCH_DIR)/bench.log,$(ECO_BENCH_DIR)/files.f,$(BENCH_TOP),$(BENCH_SEED),$(ECO_BENCH_ARGS) +period_ns=10.1725)
	grep -q '^BENCH PASS$$' $(ECO_BENCH_DIR)/bench.log

.PHONY: eco-layout eco-timing eco-equiv eco-checks

# The ECO starts from release 1.2's routed database, rebuilt by the flow, and stops when its
# checksum is not the one that release 1.2 was signed off with.
ECO_FLOW_DIR := $(ECO_BUILD)/flow
ECO_DB := $(ECO_FLOW_DIR)/$(TOP).odb
ECO_START_DB := $(FLOW_DIR)/$(TOP).odb
ECO_START_DEF := $(FLOW_DIR)/$(TOP).def
ECO_START_GDS := $(FLOW_DIR)/$(TOP).gds
ECO_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

$(ECO_FLOW_DIR)/start.pass: $(ECO_START_DB) $(ECO_SCRIPTS)/start.sha256
	mkdir -p $(ECO_FLOW_DIR)
	sha256sum -c $(ECO_SCRIPTS)/start.sha256
	touch $@

# the nets and pins that the change touches, found by name and function, and the spares used;
# a trial for the mask check takes its edits from a file instead
ECO_TRIAL_EDITS ?=

ifeq ($(ECO_TRIAL_EDITS),)
$(ECO_FLOW_DIR)/edits.txt: $(ECO_FLOW_DIR)/start.pass $(ECO_START_DEF) $(call content,$(ECO_SCRIPTS)/resolve.py)
	python3 $(ECO_SCRIPTS)/resolve.py --def $(ECO_START_DEF) --liberty $(ECO_LIBERTY) --edits $@.part \
	  --plan $(ECO_FLOW_DIR)/plan.json > $(ECO_FLOW_DIR)/resolve.log
	cat $(ECO_FLOW_DIR)/resolve.log
	mv $@.part $@
else
$(ECO_FLOW_DIR)/edits.txt: $(ECO_FLOW_DIR)/start.pass $(call content,$(ECO_TRIAL_EDITS))
	cp $(ECO_TRIAL_EDITS) $@
endif

# layout stages, each from the database of the one before; they read the flow's library copies
# from their own folder, as the frozen flow does
ECO_ENV = $(LAYOUT_ENV) FLOW_DIR=$(abspath $(ECO_FLOW_DIR)) ECO_DIR=$(abspath $(ECO_FLOW_DIR)) \
  ECO_START=$(abspath $(ECO_START_DB)) ECO_EDITS=$(abspath $(ECO_FLOW_DIR)/edits.txt)

$(ECO_FLOW_DIR)/lib/%.lib: $(FLOW_DIR)/lib/%.lib
	mkdir -p $(dir $@)
	cp $< $@

$(ECO_FLOW_DIR)/lef/%.lef: $(FLOW_DIR)/lef/%.lef
	mkdir -p $(dir $@)
	cp $< $@

ECO_VIEWS := $(foreach name,$(SRAM_NAMES),$(ECO_FLOW_DIR)/lib/$(name)_TT_1p8V_25C.lib $(ECO_FLOW_DIR)/lef/$(name).lef)

define eco_stage
	mkdir -p $(ECO_FLOW_DIR)/logs $(ECO_FLOW_DIR)/reports
	$(ECO_ENV) $(PNR) -exit $(ECO_SCRIPTS)/$(1).tcl > $(ECO_FLOW_DIR)/logs/$(1).log 2>&1 \
	  || (tail -n 30 $(ECO_FLOW_DIR)/logs/$(1).log; exit 1)
endef

$(ECO_FLOW_DIR)/eco_1_connect.odb: $(ECO_FLOW_DIR)/edits.txt $(ECO_VIEWS) $(call content,$(ECO_SCRIPTS)/connect.tcl)
	$(call eco_stage,connect)

$(ECO_FLOW_DIR)/eco_1_connect.def $(ECO_FLOW_DIR)/touched_nets.txt: $(ECO_FLOW_DIR)/eco_1_connect.odb ;

# the touched nets routed in a session where every other net is held, then joined to the rest
$(ECO_FLOW_DIR)/eco_2_scratch.def: $(ECO_FLOW_DIR)/eco_1_connect.def $(call content,$(ECO_SCRIPTS)/route.tcl)
	$(call eco_stage,route)

$(ECO_FLOW_DIR)/eco_2_route.def: $(ECO_FLOW_DIR)/eco_2_scratch.def $(call content,$(ECO_SCRIPTS)/splice.py)
	python3 $(ECO_SCRIPTS)/splice.py --patched $(ECO_FLOW_DIR)/eco_1_connect.def --routed $< \
	  --touched $(ECO_FLOW_DIR)/touched_nets.txt --start $(ECO_START_DEF) --out $@.part
	mv $@.part $@

$(ECO_DB): $(ECO_FLOW_DIR)/eco_2_route.def $(call content,$(ECO_SCRIPTS)/finish.tcl)
	$(call eco_stage,finish)

$(ECO_FLOW_DIR)/$(TOP).v $(ECO_FLOW_DIR)/$(TOP).def: $(ECO_DB) ;

$(ECO_FLOW_DIR)/$(TOP).gds: $(ECO_DB) $(call content,$(FLOW_SCRIPTS)/gds.py)
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds.py --def $(ECO_FLOW_DIR)/$(TOP).def --top $(TOP) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $@.part > $(ECO_FLOW_DIR)/logs/gds.log 2>&1 \
	  || (tail -n 30 $(ECO_FLOW_DIR)/logs/gds.log; exit 1)
	mv $@.part $@

eco-layout: $(ECO_DB) $(ECO_FLOW_DIR)/$(TOP).gds

# timing in each mode and corner, one session each
ECO_TIMING_REPORTS := $(foreach case,func_ss func_ff shift_ss shift_ff,$(ECO_FLOW_DIR)/reports/route_timing_$(case).rpt)

$(ECO_FLOW_DIR)/reports/route_timing_%.rpt: $(ECO_DB) $(call content,$(FUNC_SDC)) $(call content,$(SHIFT_SDC)) \
  $(call content,$(FLOW_SCRIPTS)/route_timing.tcl) $(call content,$(LAYOUT_REPORTS))
	mkdir -p $(ECO_FLOW_DIR)/logs
	$(ECO_ENV) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) -exit $(FLOW_SCRIPTS)/route_timing.tcl > $(ECO_FLOW_DIR)/logs/route_timing_$*.log 2>&1 \
	  || (tail -n 30 $(ECO_FLOW_DIR)/logs/route_timing_$*.log; exit 1)

eco-timing: $(ECO_TIMING_REPORTS)

# The layout's change as a netlist change: release 1.2's synthesized netlist with the same
# spares wired the same way, found again by name and function. It is the sign-off's synthesized
# netlist, to which the ECO's final netlist is proved equal.
ECO_PATCHED_DIR := $(ECO_BUILD)/netlist
ECO_PATCHED_NETLIST := $(ECO_PATCHED_DIR)/$(TOP).v

$(ECO_PATCHED_NETLIST): $(SYNTH_NETLIST) $(ECO_FLOW_DIR)/edits.txt $(call content,$(ECO_SCRIPTS)/resolve.py)
	mkdir -p $(ECO_PATCHED_DIR)
	python3 $(ECO_SCRIPTS)/resolve.py --verilog $(SYNTH_NETLIST) --same-as $(ECO_FLOW_DIR)/plan.json --patched $@.part \
	  --liberty $(ECO_LIBERTY) --edits $(ECO_PATCHED_DIR)/edits.txt --plan $(ECO_PATCHED_DIR)/plan.json \
	  > $(ECO_PATCHED_DIR)/resolve.log
	cat $(ECO_PATCHED_DIR)/resolve.log
	mv $@.part $@

# Equivalence with the patched RTL. The synthesis run's intermediate netlists guide the checker
# from the RTL to the netlist, and release 1.2's carry release 1.2's function: with them as they
# are, the checks of release 1.3's netlists against the patched RTL gave no verdict.
# scripts/stage_overlay.py writes a copy of each with release 1.3's change at the register level
# (equiv_rules.txt), so that they fit both ends. The checker proves every step it takes, so the
# copies guide the proof and prove nothing themselves.
ECO_EQUIV_RULES := $(ECO_SCRIPTS)/equiv_rules.txt
ECO_STAGES := $(ECO_BUILD)/stages

$(ECO_BUILD)/stages.log: $(SYNTH_NETLIST) $(call content,$(ECO_EQUIV_RULES)) $(call content,scripts/stage_overlay.py)
	rm -rf $(ECO_STAGES)
	mkdir -p $(ECO_STAGES)
	cp -r $(SYNTH_DIR)/stages/. $(ECO_STAGES)/
	python3 scripts/stage_overlay.py --rules $(ECO_EQUIV_RULES) --out $(ECO_STAGES) $(SYNTH_DIR)/stages/*.v > $@.part
	mv $@.part $@

# $(call eco_equiv_inputs,RUN_DIR,NETLIST,REMOVED_PORTS): the patched RTL as the reference, a copy
# of the netlist, both without the removed ports, and the copied intermediate netlists
define eco_equiv_inputs
	rm -rf $(1)/in
	mkdir -p $(1)/in
	printf '%s\n' $(ECO_RTL_FILES) > $(1)/files.f
	$(call equiv_reference,$(1)/in/ref.v,$(1)/files.f,$(3))
	$(if $(3),sed $(foreach port,$(3),$(call drop_port,$(port))),cat) $(2) > $(1)/in/netlist.v
	$(foreach port,$(3),! grep -qE '^ *(output .*)?$(port)[,;]$$' $(1)/in/netlist.v &&) true
	cp -r $(ECO_STAGES) $(1)/in/stages
endef
ECO_EQUIV_INPUTS = $(ECO_RTL_FILES) $(EQUIV_JOB) tools/tools.mk $(ECO_EQUIV_RULES) scripts/stage_overlay.py

# the patched netlist, which is the sign-off's synthesized netlist
ECO_EQUIV_DIR := $(ECO_BUILD)/equiv

$(ECO_EQUIV_DIR)/inputs.sha256: $(ECO_PATCHED_NETLIST) $(ECO_BUILD)/stages.log FORCE
	$(call content_stamp,$(ECO_EQUIV_INPUTS) $(ECO_PATCHED_NETLIST),$(ECO_RTL_FILES))

$(ECO_EQUIV_DIR)/equiv.pass: $(ECO_EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call eco_equiv_inputs,$(ECO_EQUIV_DIR),$(ECO_PATCHED_NETLIST),)
	$(call equiv_check,$(ECO_EQUIV_DIR))
	touch $@

# the ECO's final netlist, with the scan chains and the clock tree, in function mode
ECO_EQUIV_FINAL_DIR := $(ECO_BUILD)/equiv_final

$(ECO_EQUIV_FINAL_DIR)/inputs.sha256: $(ECO_DB) $(ECO_BUILD)/stages.log FORCE
	$(call content_stamp,$(ECO_EQUIV_INPUTS) $(ECO_FLOW_DIR)/$(TOP).v,$(ECO_RTL_FILES) $(SCAN_PORTS))

$(ECO_EQUIV_FINAL_DIR)/equiv.pass: $(ECO_EQUIV_FINAL_DIR)/inputs.sha256
	rm -f $@
	$(call eco_equiv_inputs,$(ECO_EQUIV_FINAL_DIR),$(ECO_FLOW_DIR)/$(TOP).v,$(SCAN_PORTS))
	$(call equiv_check,$(ECO_EQUIV_FINAL_DIR))
	touch $@

eco-equiv: $(ECO_EQUIV_DIR)/equiv.pass $(ECO_EQUIV_FINAL_DIR)/equiv.pass

# Failing cases, each of which must be found unequal at the read data: release 1.2's synthesized
# netlist, whose ID and PHASE_SLIP differ; and the patched netlist with cluster 27's NAND taking
# the buffered cfg_clear on both inputs, in place of mem_recent, so that the clear acts at every
# clk_fast edge while cfg_clear is high and drops a slip taken late in the clear's cycle.
ECO_EQUIV_BAD_DIR := $(ECO_BUILD)/equiv_bad
ECO_EQUIV_BAD_CLEAR_DIR := $(ECO_BUILD)/equiv_bad_clear
ECO_BAD_CLEAR_EDIT = s/(cluster\[27\]\.nand2 +\(\s*\.A\(eco_slip_clear_request\),\s*\.B\()\\u_clock_reset\.mem_recent \)/$${1}eco_slip_clear_request)/

.PHONY: eco-equiv-bad
eco-equiv-bad: $(SYNTH_NETLIST) $(ECO_PATCHED_NETLIST) $(ECO_SOURCE)/applied $(ECO_BUILD)/stages.log
	rm -rf $(ECO_EQUIV_BAD_DIR) $(ECO_EQUIV_BAD_CLEAR_DIR)
	mkdir -p $(ECO_EQUIV_BAD_DIR) $(ECO_EQUIV_BAD_CLEAR_DIR)
	$(call eco_equiv_inputs,$(ECO_EQUIV_BAD_DIR),$(SYNTH_NETLIST),)
	$(call equiv_differs,$(ECO_EQUIV_BAD_DIR),apb_prdata)
	perl -0777 -pe '$(ECO_BAD_CLEAR_EDIT)' $(ECO_PATCHED_NETLIST) > $(ECO_EQUIV_BAD_CLEAR_DIR)/$(TOP).v
	test "$$(diff $(ECO_PATCHED_NETLIST) $(ECO_EQUIV_BAD_CLEAR_DIR)/$(TOP).v | grep -c '^[<>]')" = 2
	$(call eco_equiv_inputs,$(ECO_EQUIV_BAD_CLEAR_DIR),$(ECO_EQUIV_BAD_CLEAR_DIR)/$(TOP).v,)
	$(call equiv_differs,$(ECO_EQUIV_BAD_CLEAR_DIR),apb_prdata)

# the new paths' slack in each mode and corner, and the slew and load of every touched net
ECO_PATH_REPORTS := $(foreach case,func_ss func_ff shift_ss shift_ff,$(ECO_FLOW_DIR)/reports/new_paths_$(case).rpt)

$(ECO_FLOW_DIR)/reports/new_paths_%.rpt: $(ECO_DB) $(call content,$(FUNC_SDC)) $(call content,$(SHIFT_SDC)) \
  $(call content,$(ECO_SCRIPTS)/new_paths.tcl)
	$(ECO_ENV) REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) -exit $(ECO_SCRIPTS)/new_paths.tcl > $(ECO_FLOW_DIR)/logs/new_paths_$*.log 2>&1 \
	  || (tail -n 30 $(ECO_FLOW_DIR)/logs/new_paths_$*.log; exit 1)

# the picture, with the ECO's cells and wires marked, drawn from the GDS
$(ECO_FLOW_DIR)/$(TOP)_routed.png: $(ECO_FLOW_DIR)/$(TOP).gds $(call content,$(ECO_SCRIPTS)/picture.py)
	$(PYTHON_EXE) $(ECO_SCRIPTS)/picture.py --gds $< --def $(ECO_FLOW_DIR)/$(TOP).def --edits $(ECO_FLOW_DIR)/edits.txt \
	  --touched $(ECO_FLOW_DIR)/touched_nets.txt --layers $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp --out $@.part.png \
	  > $(ECO_FLOW_DIR)/logs/route_picture.log 2>&1 || (tail -n 30 $(ECO_FLOW_DIR)/logs/route_picture.log; exit 1)
	mv $@.part.png $@

# The project's own checks on the ECO's layout and netlist, whose database and views are the
# default ones: the clock tree before the sign-off, the equivalence of the patched and final
# netlists with the patched RTL, the masks, the chains and four states. The
# floorplan check stays with the placed layout, whose chains it traces before the clock tree;
# the ECO moves no cell, which the sign-off's frozen check shows.
eco-checks: eco-layout $(ECO_TIMING_REPORTS) $(ECO_PATH_REPORTS) $(ECO_FLOW_DIR)/$(TOP)_routed.png \
  $(ECO_PATCHED_NETLIST) eco-equiv eco-equiv-bad eco-repeat eco-repeat-bad mask-check-trial mask-check-bad
	$(MAKE) clock-check clock-check-bad handoff handoff-bad
	$(MAKE) scan-sim-final FINAL_NETLIST=$(ECO_FLOW_DIR)/$(TOP).v SCAN_DIR=$(ECO_BUILD)/scan
	$(MAKE) four-state four-state-bad RTL_FILES="$(ECO_RTL_FILES)" FOUR_STATE_DIR=$(ECO_BUILD)/four_state

# A trial with one spare joined: cluster 48's buffer takes cfg_clear at its input and leaves its
# output open. Its GDS against release 1.2's must pass the mask check.
ECO_TRIAL_DIR := $(ECO_BUILD)/trial

.PHONY: eco-trial
eco-trial: $(ECO_START_DB)
	$(MAKE) ECO_FLOW_DIR=$(ECO_TRIAL_DIR) ECO_TRIAL_EDITS=$(ECO_SCRIPTS)/trial_edits.txt $(ECO_TRIAL_DIR)/$(TOP).gds

# The ECO repeated from the same start in a folder of its own must give the same database, DEF
# and netlist; the trial's, with one spare joined, must differ.
ECO_REPEAT_DIR := $(ECO_BUILD)/repeat
eco_same = for file in $(TOP).odb $(TOP).def $(TOP).v; do cmp -s $(1)/$$file $(2)/$$file || { echo "$$file differs"; exit 1; }; done

.PHONY: eco-repeat eco-repeat-bad
eco-repeat: $(ECO_DB)
	rm -rf $(ECO_REPEAT_DIR)
	$(MAKE) ECO_FLOW_DIR=$(ECO_REPEAT_DIR) $(ECO_REPEAT_DIR)/$(TOP).odb
	$(call eco_same,$(ECO_FLOW_DIR),$(ECO_REPEAT_DIR))
	sha256sum $(ECO_DB) $(ECO_REPEAT_DIR)/$(TOP).odb

eco-repeat-bad: $(ECO_DB) eco-trial
	! ( $(call eco_same,$(ECO_FLOW_DIR),$(ECO_TRIAL_DIR)) )
