TOP := larache_rx
BUILD := build
SHELL := /bin/bash

design_list = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES ?= $(call design_list,["files"])
BENCH_FILES ?= $(call design_list,["bench"]["files"])
BENCH_TOP ?= $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
EQUIV_DIR := $(BUILD)/equiv
BENCH_DIR := $(BUILD)/bench
SIGNOFF_CONFIG := signoff/$(TOP).toml

# $(call content,FILES): stamps that change only with the files' content, for prerequisites, so a
# checkout laid anew does not redo stages whose inputs are unchanged
STAMP_DIR := $(BUILD)/stamps
content = $(patsubst %,$(STAMP_DIR)%.sha256,$(abspath $(1)))

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum /$* > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

include tools/tools.mk
include tools/release_rtl.mk

# floorplan to placement, written against SYNTH_NETLIST, FUNC_SDC and PNR
include flow/flow.mk

# four-state simulation of the outputs after reset
include tests/four_state/four_state.mk

# open share of the clock gates in the workload run, with the power by unit
include tests/gating/gating.mk

# workload power of a layout before routing
include flow/power.mk

# release 1.4's RTL against release 1.3's
include tests/proofs/release_rtl/release_rtl.mk

# capture through the clock gates that take scan_en
include tests/capture/capture.mk

.PHONY: all synth equiv bench signoff-early clean FORCE
.DELETE_ON_ERROR:

all: synth

# A stage is redone when the content of its inputs changes, not their dates. Each stage
# depends on a stamp that holds the hashes of its inputs and is rewritten only when they differ.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@printf '%s\n' $(2) >> $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(RTL_FILES))

$(SYNTH_DIR)/files.f: $(SYNTH_DIR)/inputs.sha256
	printf '%s\n' $(RTL_FILES) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256 $(SYNTH_DIR)/files.f
	rm -rf $(SYNTH_DIR)/stages
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_DIR)/files.f,$(FUNC_SDC))
	test -s $@

# equivalence with the RTL
# $(call equiv_inputs,RUN_DIR,NETLIST,REMOVED_PORTS): the reference and a copy of the netlist, both
# without the removed ports, and the synthesis stages as hints, one folder below RUN_DIR
drop_port = -e '/^module /$(comma)/);/{/^ *$(1)$(comma)$$/d}' -e 's/^ output \(\[[0-9:]*\] \)\?$(1);$$/ wire \1$(1);/'
define equiv_inputs
	rm -rf $(1)/in
	mkdir -p $(1)/in
	printf '%s\n' $(RTL_FILES) > $(1)/files.f
	$(call equiv_reference,$(1)/in/ref.v,$(1)/files.f,$(3))
	$(if $(3),sed $(foreach port,$(3),$(call drop_port,$(port))),cat) $(2) > $(1)/in/netlist.v
	$(foreach port,$(3),! grep -qE '^ *(output .*)?$(port)[,;]$$' $(1)/in/netlist.v &&) true
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
endef

# synthesized netlist
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_REMOVED_PORTS ?=

equiv: $(EQUIV_DIR)/equiv.pass

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) FORCE
	$(call content_stamp,$(RTL_FILES) $(EQUIV_NETLIST) $(EQUIV_JOB) tools/tools.mk,$(RTL_FILES) $(EQUIV_REMOVED_PORTS))

$(EQUIV_DIR)/equiv.pass: $(EQUIV_DIR)/inputs.sha256
	rm -f $@
	$(call equiv_inputs,$(EQUIV_DIR),$(EQUIV_NETLIST),$(EQUIV_REMOVED_PORTS))
	$(call equiv_check,$(EQUIV_DIR))
	touch $@

# placed netlist with the scan chains stitched, in function mode
PLACED_NETLIST := $(SCAN_DIR)/$(TOP).v
EQUIV_PLACED_DIR := $(BUILD)/equiv_placed

# scan_out is tied low in the RTL and driven by the chains in the netlist, so it is left out of both
SCAN_PORTS := scan_out

.PHONY: equiv-placed equiv-bad
equiv-placed: $(EQUIV_PLACED_DIR)/equiv.pass

$(EQUIV_PLACED_DIR)/inputs.sha256: $(PLACED_NETLIST) FORCE
	$(call content_stamp,$(RTL_FILES) $(PLACED_NETLIST) $(EQUIV_JOB) tools/tools.mk,$(RTL_FILES) $(SCAN_PORTS))

$(EQUIV_PLACED_DIR)/equiv.pass: $(EQUIV_PLACED_DIR)/inputs.sha256
	rm -f $@
	$(call equiv_inputs,$(EQUIV_PLACED_DIR),$(PLACED_NETLIST),$(SCAN_PORTS))
	$(call equiv_check,$(EQUIV_PLACED_DIR))
	touch $@

# The placed netlist with one AND-OR cell of the APB read mux turned into an OR-AND must be found
# unequal, with the difference at the read data, not refused or left open.
EQUIV_BAD_DIR := $(BUILD)/equiv_bad
EQUIV_BAD_GATE = s/sky130_fd_sc_hd__a22o_(\d+)( \S+ \([^;]*u_apb_regs\.snapshot_copy)/sky130_fd_sc_hd__o22a_$$1$$2/

equiv-bad: $(PLACED_NETLIST)
	rm -rf $(EQUIV_BAD_DIR)
	mkdir -p $(EQUIV_BAD_DIR)
	perl -0777 -pe '$(EQUIV_BAD_GATE)' $< > $(EQUIV_BAD_DIR)/$(TOP).v
	! cmp -s $< $(EQUIV_BAD_DIR)/$(TOP).v
	$(call equiv_inputs,$(EQUIV_BAD_DIR),$(EQUIV_BAD_DIR)/$(TOP).v,$(SCAN_PORTS))
	$(call equiv_differs,$(EQUIV_BAD_DIR),apb_prdata)

# Mutant 103 of the sign-off's draw opens the peak unit's transfer gate at every clk_mem edge with write_bin, so the
# transfer address and data load there too. The proof, with each clock gate as a clock enable on clk_fast, shows the
# peak unit's outputs unchanged whenever cand_write is high. The second target gives it a mutant whose address
# reaches cand_addr, and the proof must then fail on the transfer's address.
MUTANT_PROOF_DIR := $(BUILD)/mutant_proofs

.PHONY: mutant-proofs mutant-proofs-bad
mutant-proofs:
	rm -rf $(MUTANT_PROOF_DIR)/peak_transfer
	python3 tests/mutants/peak_copies.py $(MUTANT_PROOF_DIR)/peak_transfer
	cd $(MUTANT_PROOF_DIR)/peak_transfer && sby -f peak_transfer.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	grep -q 'DONE (PASS' $(MUTANT_PROOF_DIR)/peak_transfer/sby.log

mutant-proofs-bad:
	rm -rf $(MUTANT_PROOF_DIR)/peak_visible
	python3 tests/mutants/peak_copies.py $(MUTANT_PROOF_DIR)/peak_visible --visible
	cd $(MUTANT_PROOF_DIR)/peak_visible && { sby -f peak_transfer.sby > sby.log 2>&1; true; }
	! grep -q 'DONE (PASS' $(MUTANT_PROOF_DIR)/peak_visible/sby.log
	grep -q 'failed assertion peak_transfer_miter.pending_transfer_alike' $(MUTANT_PROOF_DIR)/peak_visible/sby.log

# Mutant 91 of release 1.2's draw holds the enable of the tracker's flag gates high. The miter compares the tracker
# with and without it, each gate modelled as a clock enable on clk_fast, and every output and register must stay
# equal. The second target adds a count step to the mutant's valid counts, and the proof must fail on it.
GATE_PROOF_SECONDS ?= 1800

.PHONY: mutant-gate-proofs mutant-gate-proofs-bad
mutant-gate-proofs:
	rm -rf $(MUTANT_PROOF_DIR)/tracker_flags
	python3 tests/mutants/gate_miter.py tracker_flags $(MUTANT_PROOF_DIR)/tracker_flags
	cd $(MUTANT_PROOF_DIR)/tracker_flags && timeout $(GATE_PROOF_SECONDS) sby -f gate_miter.sby > sby.log 2>&1 \
	  || { tail -n 20 sby.log; exit 1; }
	grep -q 'DONE (PASS' $(MUTANT_PROOF_DIR)/tracker_flags/sby.log

mutant-gate-proofs-bad:
	rm -rf $(MUTANT_PROOF_DIR)/tracker_flags_bad
	python3 tests/mutants/gate_miter.py tracker_flags $(MUTANT_PROOF_DIR)/tracker_flags_bad --bad
	cd $(MUTANT_PROOF_DIR)/tracker_flags_bad && { timeout $(GATE_PROOF_SECONDS) sby -f gate_miter.sby > sby.log 2>&1; true; }
	grep -q 'DONE (FAIL' $(MUTANT_PROOF_DIR)/tracker_flags_bad/sby.log

# Mutant 23 changes lane 3 only where entry 5 of its high-bin queue is pushed in the cycle of a pop. The check asks
# whether that cycle is reachable with segments at least 160 clk_fast cycles apart, as the search gives them, and must
# find it at 136.
LANE_CHECK_SECONDS ?= 1800

.PHONY: mutant-lane-check mutant-lane-check-bad
mutant-lane-check:
	rm -rf $(MUTANT_PROOF_DIR)/lane_queue
	python3 tests/mutants/lane_copy.py $(MUTANT_PROOF_DIR)/lane_queue
	cd $(MUTANT_PROOF_DIR)/lane_queue && timeout $(LANE_CHECK_SECONDS) sby -f lane_queue.sby > sby.log 2>&1 \
	  || { tail -n 20 sby.log; exit 1; }
	grep -q 'DONE (PASS' $(MUTANT_PROOF_DIR)/lane_queue/sby.log

mutant-lane-check-bad:
	rm -rf $(MUTANT_PROOF_DIR)/lane_queue_136
	python3 tests/mutants/lane_copy.py $(MUTANT_PROOF_DIR)/lane_queue_136 --spacing 136
	cd $(MUTANT_PROOF_DIR)/lane_queue_136 && { timeout $(LANE_CHECK_SECONDS) sby -f lane_queue.sby > sby.log 2>&1; true; }
	grep -q 'failed assertion lane_queue_check.push_meets_pop_at_five' $(MUTANT_PROOF_DIR)/lane_queue_136/sby.log

# The counter clear's rule in the scheduler: each of the six counters takes sat(clear ? inc : count + inc),
# the rule at 65,535 and an event in the clear cycle included, which no bench run reaches. The second target
# gives the proof a scheduler whose clear leaves a saturated PKT_COUNT as it is, and the proof must fail there.
COUNTER_PROOF_DIR := $(BUILD)/counter_proof

.PHONY: counter-proof counter-proof-bad
counter-proof:
	rm -rf $(COUNTER_PROOF_DIR)/rule
	python3 tests/proofs/counter_clear/counter_rule.py $(COUNTER_PROOF_DIR)/rule --scheduler rtl/scheduler.sv
	cd $(COUNTER_PROOF_DIR)/rule && sby -f counter_rule.sby > sby.log 2>&1 || { tail -n 20 sby.log; exit 1; }
	grep -q 'DONE (PASS' $(COUNTER_PROOF_DIR)/rule/sby.log

counter-proof-bad:
	rm -rf $(COUNTER_PROOF_DIR)/kept
	python3 tests/proofs/counter_clear/counter_rule.py $(COUNTER_PROOF_DIR)/kept --kept-when-saturated --scheduler rtl/scheduler.sv
	cd $(COUNTER_PROOF_DIR)/kept && { sby -f counter_rule.sby > sby.log 2>&1; true; }
	! grep -q 'DONE (PASS' $(COUNTER_PROOF_DIR)/kept/sby.log
	grep -q 'failed assertion counter_rule.packets' $(COUNTER_PROOF_DIR)/kept/sby.log

# testbench on the RTL: every run of the design description, each a target of its own, with the
# kit's cell models for the clock gates and the bench's SRAM models
BENCH_SEED ?= 1
BENCH_RUNS := $(shell python3 -c 'import json; print(len(json.load(open("design.json"))["bench"]["plusargs"]))')
bench_plusargs = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["plusargs"][$(1)])')
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS := $(foreach name,$(SRAM_NAMES),tb/$(name).v)
BENCH_PASSES := $(foreach run,$(shell seq 0 $$(($(BENCH_RUNS) - 1))),$(BENCH_DIR)/run_$(run).pass)

bench: $(BENCH_PASSES)

$(BENCH_DIR)/inputs.sha256: FORCE
	@test -n "$(strip $(BENCH_FILES))" || { echo "design.json lists no bench files"; exit 1; }
	$(call content_stamp,$(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS) design.json,$(BENCH_SEED))

$(BENCH_DIR)/files.f: $(BENCH_DIR)/inputs.sha256
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS) $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

$(BENCH_DIR)/run_%.pass: $(BENCH_DIR)/files.f
	rm -f $@
	$(call simulate,$(BENCH_DIR)/run_$*.log,$<,$(BENCH_TOP),$(BENCH_SEED),$(call bench_plusargs,$*))
	grep -q '^BENCH PASS$$' $(BENCH_DIR)/run_$*.log
	touch $@

# constraints judged before routing, on the placed DEF where there is one
EARLY_INPUT ?= $(SYNTH_NETLIST)

signoff-early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT) --out $(BUILD)/signoff_early

# checks that every landing runs
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage
PLACED_DEF := $(FLOW_DIR)/5_detail_place.def

.PHONY: ci model-test pilot-trials signoff-ci flow-ci
ci: model-test signoff-ci counter-proof counter-proof-bad flow-ci

model-test:
	python3 -m pytest -q tests/test_model.py

# the reference model's figures of the pilot score in the specification, outside CI (about 3 minutes on 6 cores)
pilot-trials:
	python3 tests/pilot_trials.py --processes $(TOOL_THREADS)

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff_ci

flow-ci: place check-floorplan check-floorplan-bad check-floorplan-spare-bad
	$(MAKE) equiv equiv-placed equiv-bad
	$(MAKE) signoff-early EARLY_INPUT=$(PLACED_DEF)

# shift through every chain of the final netlist in the order that the clock tree stage left,
# hold buffers on the links included
FINAL_NETLIST := $(FLOW_DIR)/$(TOP).v
SCAN_CHAINS_FINAL := $(FLOW_DIR)/reports/scan_chains_final.json

.PHONY: scan-sim-final equiv-final hold-report signoff
scan-sim-final: $(FLOW_DIR)/$(TOP).odb
	rm -rf $(SCAN_DIR)/final
	$(SCAN_PREPARE_CELLS) --chains $(SCAN_CHAINS_FINAL) --netlist $(FINAL_NETLIST) --out $(SCAN_DIR)/final
	$(call simulate,$(SCAN_DIR)/final/shift.log,$(SCAN_DIR)/final/files.f,scan_shift_tb,1,+lengths=$(SCAN_DIR)/final/lengths.hex)
	$(SCAN_SHIFT) check --chains $(SCAN_CHAINS_FINAL) --log $(SCAN_DIR)/final/shift.log

# final netlist in function mode, scan_out left out as for the placed one
EQUIV_FINAL_DIR := $(BUILD)/equiv_final

equiv-final: $(EQUIV_FINAL_DIR)/equiv.pass

$(EQUIV_FINAL_DIR)/inputs.sha256: $(FLOW_DIR)/$(TOP).odb FORCE
	$(call content_stamp,$(RTL_FILES) $(FINAL_NETLIST) $(EQUIV_JOB) tools/tools.mk,$(RTL_FILES) $(SCAN_PORTS))

$(EQUIV_FINAL_DIR)/equiv.pass: $(EQUIV_FINAL_DIR)/inputs.sha256
	rm -f $@
	$(call equiv_inputs,$(EQUIV_FINAL_DIR),$(FINAL_NETLIST),$(SCAN_PORTS))
	$(call equiv_check,$(EQUIV_FINAL_DIR))
	touch $@

# hold buffers by cause at the clock tree stage and on the routed layout, against the aim of
# 1,000; the aim is no pass mark
HOLD_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
HOLD_ENDPOINTS := $(FLOW_DIR)/reports/hold_endpoints_cts.txt $(FLOW_DIR)/reports/hold_endpoints_global_route.txt

hold-report: $(FLOW_DIR)/$(TOP).odb
	python3 scripts/hold_chains.py $(FLOW_DIR)/6_cts.v --liberty $(HOLD_LIBERTY) \
	  --endpoints $(FLOW_DIR)/reports/hold_endpoints_cts.txt > $(FLOW_DIR)/reports/hold_chains_cts.rpt
	python3 scripts/hold_chains.py $(FINAL_NETLIST) --liberty $(HOLD_LIBERTY) --endpoints $(HOLD_ENDPOINTS) \
	  > $(FLOW_DIR)/reports/hold_chains.rpt
	head -n 1 $(FLOW_DIR)/reports/hold_chains.rpt

# the block from the sources to GDS with the project's own checks, then the whole sign-off
.PHONY: checks
checks: layout cell-report check-floorplan check-floorplan-bad check-floorplan-spare-bad scan-sim-final \
  four-state four-state-bad clock-check-cts clock-check-cts-bad counter-proof counter-proof-bad
	$(MAKE) equiv equiv-placed equiv-bad equiv-final
	$(MAKE) capture-check capture-check-bad hold-report
	$(MAKE) clock-check clock-check-bad handoff handoff-bad

# The gating check prints the sign-off's power by unit beside each gate's open share, so it and
# its failing case follow the sign-off.
signoff: checks
	signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/$(TOP)
	$(MAKE) gating-check gating-check-bad

clean: flow-clean
	rm -rf $(SYNTH_DIR) $(EQUIV_DIR) $(EQUIV_PLACED_DIR) $(EQUIV_BAD_DIR) $(BENCH_DIR) $(MUTANT_PROOF_DIR) $(BUILD)/signoff $(CLOCK_CHECK_DIR) $(HANDOFF_DIR) $(COUNTER_PROOF_DIR) $(GATING_DIR) $(EQUIV_FINAL_DIR) $(CAPTURE_DIR) $(BUILD)/release_rtl
