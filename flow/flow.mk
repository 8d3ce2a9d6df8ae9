FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
FLOW_DIR ?= $(CURDIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
OPENROAD ?= openroad
FLOW_SCAN_SWAP ?= $(FLOW_SCRIPTS)/scan_swap.tcl
FLOW_SCAN_STITCH ?= $(FLOW_SCRIPTS)/scan_stitch.tcl
FLOW_SCAN_HELPERS := $(if $(FLOW_SCAN_SWAP)$(FLOW_SCAN_STITCH),$(FLOW_SCRIPTS)/scan_domains.tcl)

SRAM_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
SRAM_NAMES := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_LIBS := $(foreach name,$(SRAM_NAMES),$(FLOW_DIR)/lib/$(name)_TT_1p8V_25C.lib)
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
FLOW_LEFS := $(foreach name,$(SRAM_NAMES),$(FLOW_DIR)/lef/$(name).lef)

FLOW_ENV = FLOW_SCRIPTS=$(FLOW_SCRIPTS) FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
  SYNTH_NETLIST=$(abspath $(SYNTH_NETLIST)) FUNC_SDC="$(abspath $(FUNC_SDC))" \
  FLOW_SCAN_SWAP=$(FLOW_SCAN_SWAP) FLOW_SCAN_STITCH=$(FLOW_SCAN_STITCH)

define run_stage
	mkdir -p $(FLOW_DIR)/logs
	$(FLOW_ENV) $(PNR) -exit $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || (tail -n 30 $(FLOW_DIR)/logs/$(1).log; exit 1)
endef

.PHONY: floorplan place picture flow-timing flow-clean

floorplan: $(FLOW_DIR)/1_floorplan.odb
place: $(FLOW_DIR)/5_detail_place.odb $(FLOW_DIR)/reports/place_timing.rpt
picture: $(FLOW_DIR)/larache_rx.png
flow-timing: $(FLOW_DIR)/reports/place_timing.rpt

# The SRAM views carry a 0.04 ns slew limit on address and mask pins that no cell meets,
# so the flow reads copies without it and the constraints hold those pins instead.
$(FLOW_DIR)/lib/%.lib: $(SRAM_LIB_DIR)/%.lib
	mkdir -p $(dir $@)
	sed -e '/max_transition *: *0\.04 *;/d' $< > $@

# The SRAM LEFs give no antenna values, so nets into them could break the rule in the GDS
# while the router's own check passes. The flow reads copies with a gate area on every input.
$(FLOW_DIR)/lef/%.lef: $(SRAM_LEF_DIR)/%.lef
	mkdir -p $(dir $@)
	sed -e 's/^\( *\)DIRECTION INPUT *;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

$(FLOW_DIR)/1_floorplan.odb: $(SYNTH_NETLIST) $(FLOW_LIBS) $(FLOW_LEFS) $(call content,$(FLOW_SCRIPTS)/floorplan.tcl) \
  $(call content,$(FLOW_SCRIPTS)/settings.tcl) $(call content,$(FLOW_SCRIPTS)/pin_positions.tcl)
	$(call run_stage,floorplan)

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/1_floorplan.odb $(call content,$(FLOW_SCRIPTS)/pdn.tcl) $(call content,$(FLOW_SCAN_SWAP)) $(call content,$(FLOW_SCAN_HELPERS))
	$(call run_stage,pdn)

$(FLOW_DIR)/3_taps.odb: $(FLOW_DIR)/2_pdn.odb $(call content,$(FLOW_SCRIPTS)/taps.tcl) $(call content,$(FLOW_SCRIPTS)/spare_cells.tcl)
	$(call run_stage,taps)

$(FLOW_DIR)/4_global_place.odb: $(FLOW_DIR)/3_taps.odb $(call content,$(FUNC_SDC)) $(call content,$(FLOW_SCRIPTS)/global_place.tcl) $(call content,$(FLOW_SCAN_STITCH)) \
  $(call content,$(FLOW_SCAN_HELPERS)) $(call content,$(FLOW_SCRIPTS)/scan_enable_tree.tcl)
	$(call run_stage,global_place)

$(FLOW_DIR)/5_detail_place.odb: $(FLOW_DIR)/4_global_place.odb $(call content,$(FLOW_SCRIPTS)/detail_place.tcl)
	$(call run_stage,detail_place)

$(FLOW_DIR)/reports/place_timing.rpt: $(FLOW_DIR)/5_detail_place.odb $(call content,$(FUNC_SDC)) $(call content,$(FLOW_SCRIPTS)/timing.tcl)
	$(call run_stage,timing)

# the picture is drawn by the open tool from the DEF
$(FLOW_DIR)/larache_rx.png: $(FLOW_DIR)/5_detail_place.odb $(call content,$(FLOW_SCRIPTS)/picture.tcl)
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl \
	  > $(FLOW_DIR)/logs/picture.log 2>&1 || (tail -n 30 $(FLOW_DIR)/logs/picture.log; exit 1)
	test -s $@

flow-clean:
	rm -rf $(FLOW_DIR)

# floorplan check
FLOORPLAN_CHECK = python3 $(FLOW_ROOT)/scripts/check_floorplan.py --settings $(FLOW_SCRIPTS)/settings.tcl \
  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach name,$(SRAM_NAMES),--lef $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(name).lef)
FLOORPLAN_BAD_CASE = $(FLOW_ROOT)/tests/cases/floorplan_bad

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(FLOW_DIR)/5_detail_place.odb
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(FLOW_DIR)/5_detail_place.def

# The bad case must fail on exactly the faults it was written with, not on a missing file.
check-floorplan-bad:
	mkdir -p $(FLOW_DIR)
	$(FLOORPLAN_CHECK) --floorplan $(FLOORPLAN_BAD_CASE)/placed.def --placed $(FLOORPLAN_BAD_CASE)/placed.def \
	  > $(FLOW_DIR)/check_floorplan_bad.log; test $$? -eq 1
	grep -v '^#' $(FLOORPLAN_BAD_CASE)/expected.txt | while read -r line; do \
	  grep -qF -- "$$line" $(FLOW_DIR)/check_floorplan_bad.log || { echo "missing: $$line"; exit 1; }; done

# The placed layout with one spare cell unfixed, one spare input moved to the next cluster's tie
# and one spare flop's reset tied low must fail on those three faults alone.
SPARE_BAD_DEF := $(FLOW_DIR)/spare_bad/5_detail_place.def
SPARE_BAD_EDITS := -e 's/(- spare_grid\.cluster\\\[7\\\]\.mux2 \S+ \+ )FIXED/$${1}PLACED/;' \
  -e 's/ \( spare_grid\.cluster\\\[7\\\]\.nand2 A \)//;' \
  -e 's/(\( spare_grid\.cluster\\\[8\\\]\.tie LO \))/$$1 ( spare_grid.cluster\\[7\\].nand2 A )/;' \
  -e 's/ \( spare_grid\.cluster\\\[9\\\]\.flop RESET_B \)//;' \
  -e 's/(\( spare_grid\.cluster\\\[9\\\]\.tie LO \))/$$1 ( spare_grid.cluster\\[9\\].flop RESET_B )/;'
SPARE_BAD_FAULTS := 'spare spare_grid.cluster[7].mux2 is not fixed' \
  'spare spare_grid.cluster[7].nand2 A is not tied to LO of spare_grid.cluster[7].tie' \
  'spare spare_grid.cluster[9].flop RESET_B is not tied to HI of spare_grid.cluster[9].tie'

.PHONY: check-floorplan-spare-bad
check-floorplan-spare-bad: $(FLOW_DIR)/5_detail_place.odb
	mkdir -p $(dir $(SPARE_BAD_DEF))
	perl -0777 -p $(SPARE_BAD_EDITS) $(FLOW_DIR)/5_detail_place.def > $(SPARE_BAD_DEF)
	! cmp -s $(FLOW_DIR)/5_detail_place.def $(SPARE_BAD_DEF)
	$(FLOORPLAN_CHECK) --floorplan $(FLOW_DIR)/1_floorplan.def --placed $(SPARE_BAD_DEF) \
	  > $(dir $(SPARE_BAD_DEF))/check.log; test $$? -eq 1
	test "$$(grep -c '^FAIL' $(dir $(SPARE_BAD_DEF))/check.log)" -eq 3
	for fault in $(SPARE_BAD_FAULTS); do \
	  grep -qxF -- "FAIL $$fault" $(dir $(SPARE_BAD_DEF))/check.log || { echo "missing: $$fault"; exit 1; }; done

# scan shift simulation of the placed netlist
SCAN_DIR := $(FLOW_DIR)/scan
SCAN_CHAINS := $(FLOW_DIR)/reports/scan_chains.json
SCAN_SHIFT = python3 $(FLOW_ROOT)/scripts/scan_shift_sim.py
SCAN_PREPARE_CELLS = $(SCAN_SHIFT) prepare --cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog \
  --models $(FLOW_ROOT)/models --bench $(FLOW_ROOT)/tests/scan_shift_tb.sv
SCAN_PREPARE = $(SCAN_PREPARE_CELLS) --chains $(SCAN_CHAINS)
SCAN_BAD_CASE = $(FLOW_ROOT)/tests/cases/scan_bad

.PHONY: scan-sim scan-sim-bad

$(SCAN_DIR)/larache_rx.v: $(FLOW_DIR)/5_detail_place.odb $(call content,$(FLOW_SCRIPTS)/scan_netlist.tcl)
	$(call run_stage,scan_netlist)

scan-sim: $(SCAN_DIR)/larache_rx.v
	rm -rf $(SCAN_DIR)/good
	$(SCAN_PREPARE) --netlist $< --out $(SCAN_DIR)/good
	$(call simulate,$(SCAN_DIR)/good/shift.log,$(SCAN_DIR)/good/files.f,scan_shift_tb,1,+lengths=$(SCAN_DIR)/good/lengths.hex)
	$(SCAN_SHIFT) check --chains $(SCAN_CHAINS) --log $(SCAN_DIR)/good/shift.log

# The netlist with one link tied low must fail on that chain alone, not on a missing file.
scan-sim-bad: $(SCAN_DIR)/larache_rx.v
	rm -rf $(SCAN_DIR)/bad
	python3 $(SCAN_BAD_CASE)/break_link.py --chains $(SCAN_CHAINS) --netlist $< --out $(SCAN_DIR)/bad/larache_rx.v
	$(SCAN_PREPARE) --netlist $(SCAN_DIR)/bad/larache_rx.v --out $(SCAN_DIR)/bad
	! ($(call simulate,$(SCAN_DIR)/bad/shift.log,$(SCAN_DIR)/bad/files.f,scan_shift_tb,1,+lengths=$(SCAN_DIR)/bad/lengths.hex))
	! $(SCAN_SHIFT) check --chains $(SCAN_CHAINS) --log $(SCAN_DIR)/bad/shift.log
	grep -v '^#' $(SCAN_BAD_CASE)/expected.txt | while read -r line; do \
	  grep -qE -- "$$line" $(SCAN_DIR)/bad/shift.log || { echo "missing: $$line"; exit 1; }; done

# clock tree, routing and finishing
SHIFT_SDC ?= constraints/shift.sdc
FLOW_SDC := $(FLOW_DIR)/func_flow.sdc
LAYOUT_ENV = $(FLOW_ENV) SHIFT_SDC="$(abspath $(SHIFT_SDC))" FLOW_SDC=$(FLOW_SDC) FLOW_ROOT=$(FLOW_ROOT)
LAYOUT_REPORTS := $(FLOW_SCRIPTS)/layout_reports.tcl

define run_layout_stage
	mkdir -p $(FLOW_DIR)/logs
	$(LAYOUT_ENV) $(2) $(PNR) -exit $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/logs/$(1)$(3).log 2>&1 \
	  || (tail -n 30 $(FLOW_DIR)/logs/$(1)$(3).log; exit 1)
endef

.PHONY: cts route finish route-timing route-picture layout

cts: $(FLOW_DIR)/6_cts.odb
route: $(FLOW_DIR)/7_route.odb
finish: $(FLOW_DIR)/larache_rx.odb $(FLOW_DIR)/larache_rx.gds
ROUTE_TIMING_REPORTS := $(foreach case,func_ss func_ff shift_ss shift_ff,$(FLOW_DIR)/reports/route_timing_$(case).rpt)
route-timing: $(ROUTE_TIMING_REPORTS)
layout: finish route-timing

# The clock tree and routing stages repair the scan chains' hold in func mode, with scan_en
# left free as in shift.
$(FLOW_SDC): $(call content,$(FUNC_SDC))
	mkdir -p $(dir $@)
	grep -q '^set_case_analysis 0 \[get_ports scan_en\]$$' $(FUNC_SDC)
	sed -e '/^set_case_analysis 0 \[get_ports scan_en\]$$/d' $(FUNC_SDC) > $@

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/5_detail_place.odb $(FLOW_SDC) $(call content,$(SHIFT_SDC)) $(call content,$(FLOW_SCRIPTS)/cts.tcl) \
  $(call content,$(FLOW_SCRIPTS)/clock_tree.tcl) $(call content,$(FLOW_SCRIPTS)/scan_reorder.tcl) \
  $(call content,$(FLOW_SCRIPTS)/scan_domains.tcl) $(call content,$(LAYOUT_REPORTS))
	$(call run_layout_stage,cts)

$(FLOW_DIR)/reports/scan_chains_final.json $(FLOW_DIR)/6_cts.v: $(FLOW_DIR)/6_cts.odb ;

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/6_cts.odb $(FLOW_SDC) $(call content,$(SHIFT_SDC)) $(call content,$(FLOW_SCRIPTS)/route.tcl) $(call content,$(LAYOUT_REPORTS))
	$(call run_layout_stage,route)

# the last slew and capacitance misses, found on extracted wires and mended on the routed database
$(FLOW_DIR)/8_repair.odb: $(FLOW_DIR)/7_route.odb $(call content,$(FUNC_SDC)) $(call content,$(FLOW_SCRIPTS)/post_route_repair.tcl) \
  $(call content,$(LAYOUT_REPORTS))
	$(call run_layout_stage,post_route_repair)

$(FLOW_DIR)/larache_rx.odb: $(FLOW_DIR)/8_repair.odb $(call content,$(FLOW_SCRIPTS)/finish.tcl)
	$(call run_layout_stage,finish)

# the GDS is merged by the open tool from the DEF and the cells' own layouts
PYTHON_EXE ?= python3
GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(FLOW_LEFS)
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(foreach name,$(SRAM_NAMES),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(name).gds)

$(FLOW_DIR)/larache_rx.gds: $(FLOW_DIR)/larache_rx.odb $(call content,$(FLOW_SCRIPTS)/gds.py)
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds.py --def $(FLOW_DIR)/larache_rx.def --top larache_rx \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $@.part > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || (tail -n 30 $(FLOW_DIR)/logs/gds.log; exit 1)
	mv $@.part $@

# one session for each mode and corner, as in sign-off
$(FLOW_DIR)/reports/route_timing_%.rpt: $(FLOW_DIR)/larache_rx.odb $(call content,$(FUNC_SDC)) $(call content,$(SHIFT_SDC)) $(call content,$(FLOW_SCRIPTS)/route_timing.tcl) \
  $(call content,$(LAYOUT_REPORTS))
	$(call run_layout_stage,route_timing,REPORT_MODE=$(word 1,$(subst _, ,$*)) REPORT_CORNER=$(word 2,$(subst _, ,$*)),_$*)

route-picture: $(FLOW_DIR)/larache_rx_routed.png

$(FLOW_DIR)/larache_rx_routed.png: $(FLOW_DIR)/larache_rx.odb $(call content,$(FLOW_SCRIPTS)/picture.tcl)
	$(FLOW_ENV) PICTURE_DEF=$(FLOW_DIR)/larache_rx.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit $(FLOW_SCRIPTS)/picture.tcl > $(FLOW_DIR)/logs/route_picture.log 2>&1 \
	  || (tail -n 30 $(FLOW_DIR)/logs/route_picture.log; exit 1)
	test -s $@

# placed cells by kind, at detailed placement and on the routed layout
CELL_REPORTS := $(FLOW_DIR)/reports/cells_5_detail_place.rpt $(FLOW_DIR)/reports/cells_larache_rx.rpt

.PHONY: cell-report
cell-report: $(CELL_REPORTS)

$(FLOW_DIR)/reports/cells_%.rpt: $(FLOW_DIR)/%.odb $(call content,$(FLOW_ROOT)/scripts/cell_breakdown.tcl)
	$(FLOW_ENV) BREAKDOWN_DB=$< BREAKDOWN_REPORT=$@ $(PNR) -exit $(FLOW_ROOT)/scripts/cell_breakdown.tcl \
	  > $(FLOW_DIR)/logs/cells_$*.log 2>&1 || (tail -n 30 $(FLOW_DIR)/logs/cells_$*.log; exit 1)

# clock tree on the final layout, one session for each mode and corner
FINAL_DB ?= $(FLOW_DIR)/larache_rx.odb
FLOORPLAN_LOG ?= $(FLOW_DIR)/logs/floorplan.log
CLOCK_CHECK_DIR ?= $(CURDIR)/build/clock_check
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/checks
CHECK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CHECK_MODES := func shift
CLOCK_INSERTION_LIMIT ?= 3.5
CLOCK_INSERTION_AIM ?= 3.3
CLOCK_SKEW_LIMIT ?= 0.6
CHECK_SCRIPTS := $(FLOW_ROOT)/scripts
CHECK_ENV = $(FLOW_ENV) CHECK_THREADS=$(TOOL_THREADS) CHECK_DB=$(abspath $(FINAL_DB)) CHECK_SCRIPTS=$(CHECK_SCRIPTS)
CLOCK_REPORTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CLOCK_CHECK_DIR)/clocks_$(mode)_$(corner).rpt))

# $(call check_clocks,MODE,CORNER,REPORT,INSERTION_LIMIT): the report holds the verdict, so the
# session fails here only when it ended without one
define check_clocks
	rm -f $(3) $(basename $(3)).latency
	$(CHECK_ENV) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(abspath constraints/$(1).sdc) \
	  CHECK_SPEF=$(HANDOFF_DIR)/larache_rx_$(2).spef CHECK_REPORT=$(3) CHECK_LATENCY=$(basename $(3)).latency \
	  CHECK_FLOORPLAN_LOG=$(abspath $(FLOORPLAN_LOG)) CHECK_INSERTION_AIM=$(CLOCK_INSERTION_AIM) CHECK_INSERTION_LIMIT=$(4) CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(PNR) -exit $(CHECK_SCRIPTS)/check_clocks.tcl > $(basename $(3)).log 2>&1; \
	  echo $$? > $(basename $(3)).status
	grep -qE '^CLOCK CHECK (PASS|FAIL)' $(3) 2>/dev/null || { tail -n 30 $(basename $(3)).log; exit 1; }
endef

define clock_report_rule
$(CLOCK_CHECK_DIR)/clocks_$(1)_$(2).rpt: $(HANDOFF_DIR)/larache_rx_$(2).spef $(call content,constraints/$(1).sdc) $(FLOORPLAN_LOG) \
  $(call content,$(CHECK_SCRIPTS)/check_clocks.tcl) $(call content,$(CHECK_SCRIPTS)/clock_levels.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(CLOCK_CHECK_DIR)
	$$(call check_clocks,$(1),$(2),$$@,$(CLOCK_INSERTION_LIMIT))
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call clock_report_rule,$(mode),$(corner)))))

$(HANDOFF_DIR)/larache_rx_%.spef: $(FINAL_DB) $(call content,$(CHECK_SCRIPTS)/extract_spef.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(HANDOFF_DIR)
	$(CHECK_ENV) CHECK_CORNER=$* CHECK_SPEF=$@ $(PNR) -exit $(CHECK_SCRIPTS)/extract_spef.tcl \
	  > $(HANDOFF_DIR)/extract_$*.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/extract_$*.log; exit 1; }

.PHONY: clock-check clock-check-bad

clock-check: $(CLOCK_REPORTS)
	@failed=0; for report in $^; do \
	  if grep -q '^CLOCK CHECK PASS$$' $$report; then echo "pass  $$report"; \
	  else failed=1; echo "FAIL  $$report"; grep '^FAULT' $$report | head -n 20; fi; done; exit $$failed

# With the insertion limit at 2.0 ns the ss session must fail on insertion alone, with a verdict.
CLOCK_BAD_DIR := $(CLOCK_CHECK_DIR)/bad
CLOCK_BAD_REPORT := $(CLOCK_BAD_DIR)/clocks_func_ss_100C_1v60.rpt

clock-check-bad: $(HANDOFF_DIR)/larache_rx_ss_100C_1v60.spef | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(CLOCK_BAD_DIR)
	$(call check_clocks,func,ss_100C_1v60,$(CLOCK_BAD_REPORT),2.0)
	test "$$(cat $(CLOCK_BAD_DIR)/clocks_func_ss_100C_1v60.status)" = 1
	grep -q '^CLOCK CHECK FAIL' $(CLOCK_BAD_REPORT)
	grep -qE '^FAULT insertion [0-9.]+ ns over 2.000 ns at ' $(CLOCK_BAD_REPORT)
	! grep '^FAULT' $(CLOCK_BAD_REPORT) | grep -vE '^FAULT insertion [0-9.]+ ns over 2.000 ns at '

# The tree is judged at its own stage as well, on placement parasitics, in both modes at ss and ff.
CTS_CHECK_DIR := $(CLOCK_CHECK_DIR)/cts
CTS_CHECK_REPORTS := $(foreach mode,$(CHECK_MODES),$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(CTS_CHECK_DIR)/clocks_$(mode)_$(corner).rpt))

.PHONY: clock-check-cts

clock-check-cts: $(CTS_CHECK_REPORTS)
	@failed=0; for report in $^; do \
	  if grep -q '^CLOCK CHECK PASS$$' $$report; then echo "pass  $$report"; \
	  else failed=1; echo "FAIL  $$report"; grep '^FAULT' $$report | head -n 20; fi; done; exit $$failed

# The same bad case on the tree stage's database, so the check is seen to fail before routing too.
CTS_BAD_REPORT := $(CTS_CHECK_DIR)/bad/clocks_func_ss_100C_1v60.rpt

.PHONY: clock-check-cts-bad
clock-check-cts-bad: $(FLOW_DIR)/6_cts.odb $(FLOORPLAN_LOG) | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(dir $(CTS_BAD_REPORT))
	rm -f $(CTS_BAD_REPORT)
	$(FLOW_ENV) CHECK_THREADS=$(TOOL_THREADS) CHECK_SCRIPTS=$(CHECK_SCRIPTS) CHECK_DB=$(FLOW_DIR)/6_cts.odb CHECK_MODE=func \
	  CHECK_CORNER=ss_100C_1v60 CHECK_SDC=$(abspath constraints/func.sdc) CHECK_SPEF=placement CHECK_REPORT=$(CTS_BAD_REPORT) \
	  CHECK_LATENCY=$(basename $(CTS_BAD_REPORT)).latency CHECK_FLOORPLAN_LOG=$(abspath $(FLOORPLAN_LOG)) \
	  CHECK_INSERTION_AIM=$(CLOCK_INSERTION_AIM) CHECK_INSERTION_LIMIT=2.0 CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(PNR) -exit $(CHECK_SCRIPTS)/check_clocks.tcl > $(basename $(CTS_BAD_REPORT)).log 2>&1; \
	  echo $$? > $(basename $(CTS_BAD_REPORT)).status
	test "$$(cat $(basename $(CTS_BAD_REPORT)).status)" = 1
	grep -q '^CLOCK CHECK FAIL' $(CTS_BAD_REPORT)
	grep -qE '^FAULT insertion [0-9.]+ ns over 2.000 ns at ' $(CTS_BAD_REPORT)
	! grep '^FAULT' $(CTS_BAD_REPORT) | grep -vE '^FAULT insertion [0-9.]+ ns over 2.000 ns at '

$(CTS_CHECK_DIR)/clocks_%.rpt: $(FLOW_DIR)/6_cts.odb $(FLOORPLAN_LOG) $(call content,$(CHECK_SCRIPTS)/check_clocks.tcl) \
  $(call content,$(CHECK_SCRIPTS)/clock_levels.tcl)
	mkdir -p $(CTS_CHECK_DIR)
	rm -f $@ $(basename $@).latency
	$(FLOW_ENV) CHECK_THREADS=$(TOOL_THREADS) CHECK_SCRIPTS=$(CHECK_SCRIPTS) CHECK_DB=$(FLOW_DIR)/6_cts.odb CHECK_MODE=$(word 1,$(subst _, ,$*)) \
	  CHECK_CORNER=$(subst $(word 1,$(subst _, ,$*))_,,$*) CHECK_SDC=$(abspath constraints/$(word 1,$(subst _, ,$*)).sdc) \
	  CHECK_SPEF=placement CHECK_REPORT=$@ CHECK_LATENCY=$(basename $@).latency CHECK_FLOORPLAN_LOG=$(abspath $(FLOORPLAN_LOG)) \
	  CHECK_INSERTION_AIM=$(CLOCK_INSERTION_AIM) CHECK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CHECK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(PNR) -exit $(CHECK_SCRIPTS)/check_clocks.tcl > $(basename $@).log 2>&1; echo $$? > $(basename $@).status
	grep -qE '^CLOCK CHECK (PASS|FAIL)' $@ 2>/dev/null || { tail -n 30 $(basename $@).log; exit 1; }

# Clock power of the tree stage's database at the typical corner, before any workload run: data
# at a default activity, each clock at its own rate, each gate's output at the open share given
# as pattern and share pairs (all gates open unless given).
CLOCK_POWER_REPORT := $(CTS_CHECK_DIR)/clock_power.rpt
CLOCK_POWER_DATA_ACTIVITY ?= 0.1
CLOCK_POWER_OPEN_SHARES ?=

.PHONY: clock-power
clock-power: $(CLOCK_POWER_REPORT)

$(CLOCK_POWER_REPORT): $(FLOW_DIR)/6_cts.odb $(call content,$(FUNC_SDC)) $(call content,$(CHECK_SCRIPTS)/clock_power.tcl) \
  $(call content,$(CHECK_SCRIPTS)/clock_levels.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(CTS_CHECK_DIR)
	$(FLOW_ENV) CHECK_THREADS=$(TOOL_THREADS) CHECK_SCRIPTS=$(CHECK_SCRIPTS) CHECK_DB=$(FLOW_DIR)/6_cts.odb \
	  CHECK_SDC=$(abspath $(FUNC_SDC)) POWER_REPORT=$@ POWER_DATA_ACTIVITY=$(CLOCK_POWER_DATA_ACTIVITY) \
	  POWER_OPEN_SHARES="$(CLOCK_POWER_OPEN_SHARES)" $(PNR) -exit $(CHECK_SCRIPTS)/clock_power.tcl \
	  > $(CTS_CHECK_DIR)/clock_power.log 2>&1 || { tail -n 30 $(CTS_CHECK_DIR)/clock_power.log; exit 1; }

# latency for the top's balancing, from the same sessions, with the database and parasitics
# that they read named by their checksums
LATENCY_REPORT := $(HANDOFF_DIR)/clock_latency.rpt
CLOCK_LATENCY_ROWS = $(foreach report,$(CLOCK_REPORTS),$(basename $(report)).latency)

.PHONY: latency-report latency-check latency-check-bad handoff handoff-check handoff-bad

$(LATENCY_REPORT): $(CLOCK_REPORTS)
	mkdir -p $(HANDOFF_DIR)
	test "$$(grep -h '^database ' $(CLOCK_LATENCY_ROWS) | sort -u | wc -l)" -eq 1
	{ echo "larache_rx clock insertion delay, late rising arrivals with extracted parasitics"; \
	  echo "clk_mem and clk_sym count from the clk_fast pin, pclk from its own pin"; \
	  echo ""; \
	  grep -h -E '^(database|parasitics) ' $(CLOCK_LATENCY_ROWS) | sort -u; \
	  echo ""; \
	  printf '%-13s %-6s %-9s %-9s %6s %8s %8s %8s  %s\n' corner mode clock from sinks min_ns mean_ns max_ns pin; \
	  grep -h -v -E '^(database|parasitics) ' $(CLOCK_LATENCY_ROWS); } > $@.part
	mv $@.part $@

# $(call run_check,SCRIPT,REPORT,VARIABLES): one session whose report holds the verdict, so the
# session fails here only when it ended without one
define run_check
	mkdir -p $(dir $(2))
	rm -f $(2)
	$(CHECK_ENV) $(3) CHECK_REPORT=$(2) $(PNR) -exit $(CHECK_SCRIPTS)/$(1).tcl > $(basename $(2)).log 2>&1; \
	  echo $$? > $(basename $(2)).status
	grep -qE '^[A-Z]+ CHECK (PASS|FAIL)' $(2) 2>/dev/null || { tail -n 30 $(basename $(2)).log; exit 1; }
endef

# $(call passed,REPORT)
passed = grep -qE '^[A-Z]+ CHECK PASS$$' $(1) || { grep '^FAULT' $(1) | head -n 20; echo "failed: $(1)"; exit 1; }

# $(call failed_with,REPORT,EXPECTED): a bad case must fail with a verdict and every expected fault,
# not on a missing file
define failed_with
	test "$$(cat $(basename $(1)).status)" = 1
	grep -qE '^[A-Z]+ CHECK FAIL' $(1)
	grep -v '^#' $(2) | while read -r line; do \
	  grep -qE -- "$$line" $(1) || { echo "missing: $$line"; exit 1; }; done
endef

# The latency report is measured again on the routed database, in a session of each mode and
# corner that extracts its own wires and finds the clock pins by another query.
LATENCY_CHECKS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/latency_$(mode)_$(corner).pass))
latency_variables = CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(abspath constraints/$(1).sdc) \
  HANDOFF_LATENCY=$(3) HANDOFF_SPEF=$(HANDOFF_DIR)/larache_rx_$(2).spef

define latency_check_rule
$(HANDOFF_CHECK_DIR)/latency_$(1)_$(2).pass: $(LATENCY_REPORT) $(call content,constraints/$(1).sdc) \
  $(call content,$(CHECK_SCRIPTS)/check_latency.tcl) $(call content,$(FLOW_SCRIPTS)/layout_reports.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	$$(call run_check,check_latency,$$(basename $$@).rpt,$$(call latency_variables,$(1),$(2),$(LATENCY_REPORT)))
	$$(call passed,$$(basename $$@).rpt)
	touch $$@
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call latency_check_rule,$(mode),$(corner)))))

latency-report: $(LATENCY_REPORT) $(LATENCY_CHECKS)

latency-check: $(LATENCY_CHECKS)

# The report with the mean of one domain moved by 2 ps must fail on that row alone, and the
# whole report must fail against the clock tree stage's database, which it was not measured on.
HANDOFF_BAD_CASE = $(FLOW_ROOT)/tests/cases/handoff_bad
HANDOFF_BAD_DIR := $(HANDOFF_CHECK_DIR)/bad
CTS_DB ?= $(FLOW_DIR)/6_cts.odb

latency-check-bad: $(LATENCY_REPORT) | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(HANDOFF_BAD_DIR)
	awk '$$1 == "ss_100C_1v60" && $$2 == "func" && $$3 == "clk_mem" && NF == 8 { $$7 = sprintf("%.3f", $$7 + 0.002) } { print }' \
	  $(LATENCY_REPORT) > $(HANDOFF_BAD_DIR)/clock_latency_row.rpt
	! cmp -s $(LATENCY_REPORT) $(HANDOFF_BAD_DIR)/clock_latency_row.rpt
	$(call run_check,check_latency,$(HANDOFF_BAD_DIR)/latency_row.rpt,$(call latency_variables,func,ss_100C_1v60,$(HANDOFF_BAD_DIR)/clock_latency_row.rpt))
	$(call failed_with,$(HANDOFF_BAD_DIR)/latency_row.rpt,$(HANDOFF_BAD_CASE)/latency_row.txt)
	test "$$(grep -c '^FAULT' $(HANDOFF_BAD_DIR)/latency_row.rpt)" -eq 1
	$(call run_check,check_latency,$(HANDOFF_BAD_DIR)/latency_cts.rpt,$(call latency_variables,func,ss_100C_1v60,$(LATENCY_REPORT)) CHECK_DB=$(abspath $(CTS_DB)))
	$(call failed_with,$(HANDOFF_BAD_DIR)/latency_cts.rpt,$(HANDOFF_BAD_CASE)/latency_cts.txt)

# Files that a stage writes beside its database are made with it, so that a parallel make
# finds a rule for them.
$(FLOW_DIR)/logs/floorplan.log: $(FLOW_DIR)/1_floorplan.odb ;
$(FLOW_DIR)/larache_rx.v $(FLOW_DIR)/larache_rx.def: $(FLOW_DIR)/larache_rx.odb ;
$(FLOW_DIR)/5_detail_place.def: $(FLOW_DIR)/5_detail_place.odb ;

# views for the SoC top
HANDOFF_GDS ?= $(FLOW_DIR)/larache_rx.gds
HANDOFF_NETLIST ?= $(FLOW_DIR)/larache_rx.v
HANDOFF_SDC := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(HANDOFF_DIR)/$(mode)_$(corner).sdc))
HANDOFF_FILES := $(HANDOFF_DIR)/larache_rx.gds $(HANDOFF_DIR)/larache_rx.lef $(HANDOFF_DIR)/larache_rx.v \
  $(foreach corner,$(CHECK_CORNERS),$(HANDOFF_DIR)/larache_rx_$(corner).lib $(HANDOFF_DIR)/larache_rx_$(corner).spef) \
  $(HANDOFF_SDC) $(LATENCY_REPORT)

$(HANDOFF_DIR)/larache_rx.gds: $(HANDOFF_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/larache_rx.v: $(HANDOFF_NETLIST)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/larache_rx.lef: $(FINAL_DB) $(call content,$(CHECK_SCRIPTS)/handoff_views.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(HANDOFF_DIR)
	$(CHECK_ENV) HANDOFF_VIEW=lef HANDOFF_OUTPUT=$@ $(PNR) -exit $(CHECK_SCRIPTS)/handoff_views.tcl \
	  > $(HANDOFF_DIR)/lef.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/lef.log; exit 1; }

# the timing views' constraints, without the ports' driving cell
VIEW_SDC := $(HANDOFF_DIR)/views/func.sdc

$(VIEW_SDC): $(call content,$(FUNC_SDC))
	mkdir -p $(dir $@)
	grep -q '^set_driving_cell ' $(FUNC_SDC)
	grep -v '^set_driving_cell ' $(FUNC_SDC) > $@

$(HANDOFF_DIR)/larache_rx_%.lib: $(HANDOFF_DIR)/larache_rx_%.spef $(VIEW_SDC) $(call content,$(CHECK_SCRIPTS)/handoff_views.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	$(CHECK_ENV) HANDOFF_VIEW=liberty HANDOFF_OUTPUT=$@ CHECK_CORNER=$* CHECK_SPEF=$< CHECK_SDC=$(VIEW_SDC) \
	  $(PNR) -exit $(CHECK_SCRIPTS)/handoff_views.tcl > $(HANDOFF_DIR)/lib_$*.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_DIR)/lib_$*.log; exit 1; }

# Constraints for the top are written from a timing session on the routed database, one mode
# and corner a session, with every port budget resolved against its reference pin. The session
# also keeps every command that the project's constraints give there, and the worst slack.
define handoff_sdc_rule
$(HANDOFF_DIR)/$(1)_$(2).sdc: $(HANDOFF_DIR)/larache_rx_$(2).spef $(call content,constraints/$(1).sdc) \
  $(call content,$(CHECK_SCRIPTS)/handoff_constraints.tcl) $(call content,$(CHECK_SCRIPTS)/constraint_summary.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(HANDOFF_CHECK_DIR)
	$(CHECK_ENV) CHECK_MODE=$(1) CHECK_CORNER=$(2) CHECK_SDC=$(abspath constraints/$(1).sdc) CHECK_SPEF=$$< \
	  HANDOFF_OUTPUT=$$@ CHECK_SUMMARY=$(HANDOFF_CHECK_DIR)/constraints_$(1)_$(2).expected \
	  $(PNR) -exit $(CHECK_SCRIPTS)/handoff_constraints.tcl > $(HANDOFF_DIR)/sdc_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_DIR)/sdc_$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# Each view is read back by what would use it at the top: the constraints in a session that has
# only the netlist, the SPEF and the Liberty of the kit and the SRAMs; the Liberty views with every
# port of the netlist; the netlist with each SPEF; the LEF's pins against the GDS's.
constraint_variables = CHECK_MODE=$(1) CHECK_CORNER=$(2) HANDOFF_SDC=$(3) HANDOFF_NETLIST=$(HANDOFF_DIR)/larache_rx.v \
  HANDOFF_SPEF=$(HANDOFF_DIR)/larache_rx_$(2).spef CHECK_SUMMARY=$(HANDOFF_CHECK_DIR)/constraints_$(1)_$(2).expected
CONSTRAINT_CHECKS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/constraints_$(mode)_$(corner).pass))
LIBERTY_CHECKS := $(foreach corner,$(CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/liberty_$(corner).pass)
PARASITIC_CHECKS := $(foreach corner,$(CHECK_CORNERS),$(HANDOFF_CHECK_DIR)/parasitics_$(corner).pass)
ABSTRACT_CHECK := $(HANDOFF_CHECK_DIR)/abstract.pass

define constraint_check_rule
$(HANDOFF_CHECK_DIR)/constraints_$(1)_$(2).pass: $(HANDOFF_DIR)/$(1)_$(2).sdc $(HANDOFF_DIR)/larache_rx.v \
  $(call content,$(CHECK_SCRIPTS)/check_constraints.tcl) $(call content,$(CHECK_SCRIPTS)/constraint_summary.tcl)
	$$(call run_check,check_constraints,$$(basename $$@).rpt,$$(call constraint_variables,$(1),$(2),$(HANDOFF_DIR)/$(1)_$(2).sdc))
	$$(call passed,$$(basename $$@).rpt)
	touch $$@
endef
$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(eval $(call constraint_check_rule,$(mode),$(corner)))))

$(HANDOFF_CHECK_DIR)/liberty_%.pass: $(HANDOFF_DIR)/larache_rx_%.lib $(HANDOFF_DIR)/larache_rx.v $(call content,$(CHECK_SCRIPTS)/check_liberty.tcl)
	$(call run_check,check_liberty,$(basename $@).rpt,CHECK_CORNER=$* HANDOFF_LIBERTY=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/larache_rx.v)
	$(call passed,$(basename $@).rpt)
	touch $@

$(HANDOFF_CHECK_DIR)/parasitics_%.pass: $(HANDOFF_DIR)/larache_rx_%.spef $(HANDOFF_DIR)/larache_rx.v $(call content,$(CHECK_SCRIPTS)/check_parasitics.tcl)
	$(call run_check,check_parasitics,$(basename $@).rpt,CHECK_CORNER=$* HANDOFF_SPEF=$< HANDOFF_NETLIST=$(HANDOFF_DIR)/larache_rx.v)
	$(call passed,$(basename $@).rpt)
	touch $@

# $(call check_abstract,LEF,REPORT)
define check_abstract
	mkdir -p $(dir $(2))
	rm -f $(2)
	$(PYTHON_EXE) $(CHECK_SCRIPTS)/check_abstract.py --lef $(1) --gds $(HANDOFF_DIR)/larache_rx.gds \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt --top larache_rx --report $(2) > $(basename $(2)).log 2>&1; \
	  echo $$? > $(basename $(2)).status
	grep -qE '^[A-Z]+ CHECK (PASS|FAIL)' $(2) 2>/dev/null || { tail -n 30 $(basename $(2)).log; exit 1; }
endef

$(ABSTRACT_CHECK): $(HANDOFF_DIR)/larache_rx.lef $(HANDOFF_DIR)/larache_rx.gds $(call content,$(CHECK_SCRIPTS)/check_abstract.py)
	$(call check_abstract,$(HANDOFF_DIR)/larache_rx.lef,$(basename $@).rpt)
	$(call passed,$(basename $@).rpt)
	touch $@

HANDOFF_CHECKS := $(CONSTRAINT_CHECKS) $(LATENCY_CHECKS) $(LIBERTY_CHECKS) $(PARASITIC_CHECKS) $(ABSTRACT_CHECK)

handoff: $(HANDOFF_FILES) $(HANDOFF_CHECKS)

handoff-check: $(HANDOFF_CHECKS)

# Each read-back check must fail on a view with one fault written into it, with a verdict and
# that fault: a port delay, an exception or an SRAM derate changed in the constraints, a pin
# renamed in the Liberty view, the parasitics of one loaded net (cfg_clear) left out of the SPEF
# and one pin moved in the LEF.
.PHONY: constraints-check-bad constraints-port-bad constraints-exception-bad constraints-derate-bad views-check-bad
handoff-bad: constraints-check-bad latency-check-bad views-check-bad
constraints-check-bad: constraints-port-bad constraints-exception-bad constraints-derate-bad

# $(call constraints_bad,CASE): the check run on the func constraints at ss as CASE changed them
define constraints_bad
	$(call run_check,check_constraints,$(HANDOFF_BAD_DIR)/constraints_$(1).rpt,$(call constraint_variables,func,ss_100C_1v60,$(HANDOFF_BAD_DIR)/func_ss_100C_1v60_$(1).sdc))
endef

# $(call differs_by,REPORT,COUNT): the lines missing, extra or unparsed number exactly COUNT
differs_by = test "$$(grep -cE '^FAULT (missing|extra|unparsed) ' $(1))" -eq $(2)

# The -max input delay of sym_ready is left out. The writer then gives its -min delay as one
# line for each edge, so the fault is every line of sym_ready.
constraints-port-bad: $(HANDOFF_DIR)/func_ss_100C_1v60.sdc $(HANDOFF_DIR)/larache_rx.v
	mkdir -p $(HANDOFF_BAD_DIR)
	grep -v -E '^set_input_delay .* -max .*\[get_ports \{sym_ready\}\]$$' $< > $(HANDOFF_BAD_DIR)/func_ss_100C_1v60_port.sdc
	test "$$(diff $< $(HANDOFF_BAD_DIR)/func_ss_100C_1v60_port.sdc | grep -c '^<')" -eq 1
	$(call constraints_bad,port)
	$(call failed_with,$(HANDOFF_BAD_DIR)/constraints_port.rpt,$(HANDOFF_BAD_CASE)/constraints.txt)
	! grep -E '^FAULT (missing|extra|unparsed) ' $(HANDOFF_BAD_DIR)/constraints_port.rpt | grep -v '\[get_ports {sym_ready}\]$$'
	! grep -E '^FAULT [a-z]+ slack ' $(HANDOFF_BAD_DIR)/constraints_port.rpt

# the bound on the reset ports' wires is left out
constraints-exception-bad: $(HANDOFF_DIR)/func_ss_100C_1v60.sdc $(HANDOFF_DIR)/larache_rx.v
	mkdir -p $(HANDOFF_BAD_DIR)
	perl -0777 -pe 's/^set_max_delay -ignore_clock_latency\\\n\s+-from \[list \[get_ports \{presetn\}\]\\\n\s+\[get_ports \{rst_n\}\]\] 10\.0000\n//m' \
	  $< > $(HANDOFF_BAD_DIR)/func_ss_100C_1v60_exception.sdc
	test "$$(grep -c '^set_max_delay ' $(HANDOFF_BAD_DIR)/func_ss_100C_1v60_exception.sdc)" -eq "$$(($$(grep -c '^set_max_delay ' $<) - 1))"
	$(call constraints_bad,exception)
	$(call failed_with,$(HANDOFF_BAD_DIR)/constraints_exception.rpt,/dev/null)
	grep -qxF 'FAULT missing exception set_max_delay -ignore_clock_latency -from [list [get_ports {presetn}] [get_ports {rst_n}]] 10.0000' \
	  $(HANDOFF_BAD_DIR)/constraints_exception.rpt
	$(call differs_by,$(HANDOFF_BAD_DIR)/constraints_exception.rpt,1)

# the late derate of the 512-word SRAM at ss goes from 1.9 to 1.8
constraints-derate-bad: $(HANDOFF_DIR)/func_ss_100C_1v60.sdc $(HANDOFF_DIR)/larache_rx.v
	mkdir -p $(HANDOFF_BAD_DIR)
	sed -e 's/^\(set_timing_derate -cell_delay -late\) 1\.9000 \(.*_32x512_8}\]\)$$/\1 1.8000 \2/' $< > $(HANDOFF_BAD_DIR)/func_ss_100C_1v60_derate.sdc
	test "$$(diff $< $(HANDOFF_BAD_DIR)/func_ss_100C_1v60_derate.sdc | grep -c '^<')" -eq 1
	$(call constraints_bad,derate)
	$(call failed_with,$(HANDOFF_BAD_DIR)/constraints_derate.rpt,/dev/null)
	grep -qE '^FAULT missing derate set_timing_derate -cell_delay -late 1\.9000 \[get_lib_cells \{[^ ]*_32x512_8\}\]$$' \
	  $(HANDOFF_BAD_DIR)/constraints_derate.rpt
	grep -qE '^FAULT extra derate set_timing_derate -cell_delay -late 1\.8000 \[get_lib_cells \{[^ ]*_32x512_8\}\]$$' \
	  $(HANDOFF_BAD_DIR)/constraints_derate.rpt
	$(call differs_by,$(HANDOFF_BAD_DIR)/constraints_derate.rpt,2)

views-check-bad: $(HANDOFF_DIR)/larache_rx_ss_100C_1v60.lib $(HANDOFF_DIR)/larache_rx_ss_100C_1v60.spef \
  $(HANDOFF_DIR)/larache_rx.lef $(HANDOFF_DIR)/larache_rx.gds $(HANDOFF_DIR)/larache_rx.v
	mkdir -p $(HANDOFF_BAD_DIR)
	sed -e 's/^\( *\)pin("sym_last")/\1pin("sym_lost")/' $(HANDOFF_DIR)/larache_rx_ss_100C_1v60.lib > $(HANDOFF_BAD_DIR)/larache_rx_ss_100C_1v60.lib
	! cmp -s $(HANDOFF_DIR)/larache_rx_ss_100C_1v60.lib $(HANDOFF_BAD_DIR)/larache_rx_ss_100C_1v60.lib
	$(call run_check,check_liberty,$(HANDOFF_BAD_DIR)/liberty.rpt,CHECK_CORNER=ss_100C_1v60 \
	  HANDOFF_LIBERTY=$(HANDOFF_BAD_DIR)/larache_rx_ss_100C_1v60.lib HANDOFF_NETLIST=$(HANDOFF_DIR)/larache_rx.v)
	$(call failed_with,$(HANDOFF_BAD_DIR)/liberty.rpt,$(HANDOFF_BAD_CASE)/liberty.txt)
	perl -0777 -pe 'my ($$index) = /^(\*\d+) u_apb_regs\\\.cfg_clear$$/m or die "no cfg_clear in the name map\n"; \
	  s/^\*D_NET \Q$$index\E .*?^\*END\n//ms or die "no parasitics of cfg_clear\n"' \
	  $(HANDOFF_DIR)/larache_rx_ss_100C_1v60.spef > $(HANDOFF_BAD_DIR)/larache_rx_ss_100C_1v60.spef
	! cmp -s $(HANDOFF_DIR)/larache_rx_ss_100C_1v60.spef $(HANDOFF_BAD_DIR)/larache_rx_ss_100C_1v60.spef
	$(call run_check,check_parasitics,$(HANDOFF_BAD_DIR)/parasitics.rpt,CHECK_CORNER=ss_100C_1v60 \
	  HANDOFF_SPEF=$(HANDOFF_BAD_DIR)/larache_rx_ss_100C_1v60.spef HANDOFF_NETLIST=$(HANDOFF_DIR)/larache_rx.v)
	$(call failed_with,$(HANDOFF_BAD_DIR)/parasitics.rpt,$(HANDOFF_BAD_CASE)/parasitics.txt)
	test "$$(grep -c '^FAULT' $(HANDOFF_BAD_DIR)/parasitics.rpt)" -eq 1
	perl -0777 -pe 's/(  PIN sym_last\n(?:(?!  END).*\n)*?\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)/$$1."$$2 ".($$3 - 5)." $$4 ".($$5 - 5)/e' \
	  $(HANDOFF_DIR)/larache_rx.lef > $(HANDOFF_BAD_DIR)/larache_rx.lef
	! cmp -s $(HANDOFF_DIR)/larache_rx.lef $(HANDOFF_BAD_DIR)/larache_rx.lef
	$(call check_abstract,$(HANDOFF_BAD_DIR)/larache_rx.lef,$(HANDOFF_BAD_DIR)/abstract.rpt)
	$(call failed_with,$(HANDOFF_BAD_DIR)/abstract.rpt,$(HANDOFF_BAD_CASE)/abstract.txt)
