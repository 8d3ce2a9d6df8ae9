# open share of every clock gate in the workload run, on the final netlist unless told otherwise
GATING_DIR := $(BUILD)/gating
GATING_NETLIST ?= $(FLOW_DIR)/$(TOP).v
GATING_POWER ?= $(BUILD)/signoff/$(TOP)/power/instances.tsv
GATING_SHARES := tests/gating/open_shares.txt
GATING_LIMITS := signoff/$(TOP).limits.toml
GATING_PLUSARGS := $(shell python3 -c 'import json; print(next(run for run in json.load(open("design.json"))["bench"]["plusargs"] if "+test=workload " in run + " "))')
GATING = python3 scripts/gating_check.py
GATING_PREPARE = $(GATING) prepare --cells $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog --models tb \
  --bench tb/tb_larache_rx.sv
GATING_TOPS := tb_larache_rx gating_monitor
# The peak unit's boundary gate opens on a few edges of a search; held open it changes no value
# that the bench sees, so its open share is the only fault.
GATING_BAD_GATE ?= u_peak_unit.u_cg_boundary
GATING_BAD_PLUSARGS ?=

# $(call gating_run,DIR,NETLIST,PLUSARGS): the check's verdict is in DIR/gating.rpt, and its exit status in DIR/status
define gating_run
	rm -rf $(1)
	$(GATING_PREPARE) --netlist $(2) --out $(1)
	-$(call simulate,$(1)/workload.log,$(1)/files.f,$(GATING_TOPS),1,$(GATING_PLUSARGS) $(3))
	$(GATING) check --gates $(1)/gates.json --log $(1)/workload.log --shares $(GATING_SHARES) --power $(GATING_POWER) \
	  --limits $(GATING_LIMITS) --report $(1)/gating.rpt > $(1)/check.log 2>&1; echo $$? > $(1)/status
	grep -qE '^GATING CHECK (PASS|FAIL)$$' $(1)/gating.rpt || { tail -n 30 $(1)/check.log; exit 1; }
endef

.PHONY: gating-check gating-check-bad

gating-check:
	$(call gating_run,$(GATING_DIR)/good,$(GATING_NETLIST),)
	cat $(GATING_DIR)/good/gating.rpt
	test "$$(cat $(GATING_DIR)/good/status)" = 0

# The netlist with one gate's enable tied high must fail on that gate's open share.
gating-check-bad:
	mkdir -p $(GATING_DIR)
	perl -0777 -pe 's/(\\\Q$(GATING_BAD_GATE)\E\.u_cell\s+\(\.GATE\()[^)]*\)/$${1}1'"'"'b1)/' $(GATING_NETLIST) > $(GATING_DIR)/held_open.v
	test "$$(diff $(GATING_NETLIST) $(GATING_DIR)/held_open.v | grep -c '^<')" -eq 1
	$(call gating_run,$(GATING_DIR)/bad,$(GATING_DIR)/held_open.v,$(GATING_BAD_PLUSARGS))
	test "$$(cat $(GATING_DIR)/bad/status)" = 1
	grep -qE '^FAULT gate $(GATING_BAD_GATE) open share 1\.0000 over its maximum ' $(GATING_DIR)/bad/gating.rpt
	test "$$(grep -c '^FAULT' $(GATING_DIR)/bad/gating.rpt)" = 1
	grep -q '^GATING CHECK FAIL$$' $(GATING_DIR)/bad/gating.rpt
	grep '^FAULT' $(GATING_DIR)/bad/gating.rpt
