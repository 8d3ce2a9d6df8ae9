# mask list of the metal-only release, release 1.2's GDS against the ECO's; MASK_BEFORE and
# MASK_AFTER can name any pair, such as the ECO flow's trial with one spare cell joined
MASK_BEFORE ?= $(BUILD)/flow/larache_rx.gds
MASK_AFTER ?= $(BUILD)/eco_slip_clear/flow/larache_rx.gds
MASK_DIR ?= $(BUILD)/masks
MASK_THREADS ?= 4

# The LEF/DEF reader puts the DEF's placement blockages on a layer of its own, PLACEMENT_BLK, which
# the stream writes as 14/0 and which no layer file names.
MASK_LAYERS := --layers $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp \
  --layers $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyp --layers $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt \
  --extra-layer 14/0=PLACEMENT_BLK

# $(call mask_diff,BEFORE,AFTER,REPORT)
mask_diff = $(PYTHON_EXE) scripts/mask_diff.py --before $(1) --after $(2) --top $(TOP) $(MASK_LAYERS) \
  --threads $(MASK_THREADS) --report $(3)

.PHONY: mask-check mask-check-bad

mask-check:
	mkdir -p $(MASK_DIR)
	$(call mask_diff,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_DIR)/mask_list.rpt)

# One logic cell of release 1.2 moved by 5 sites (2.3 um) in a copy of its DEF, streamed as the
# flow streams its GDS. The check must fail on the base layers of the cell, with a verdict and not
# a crash. Release 1.2 against itself must pass with no layer changed.
MASK_BAD_DIR := $(MASK_DIR)/bad
MASK_BAD_CELL ?= _28801_
MASK_BAD_STEP ?= 2300
MASK_BEFORE_DEF ?= $(basename $(MASK_BEFORE)).def

$(MASK_BAD_DIR)/moved.def: $(call content,$(MASK_BEFORE_DEF))
	mkdir -p $(@D)
	awk -v cell=$(MASK_BAD_CELL) -v step=$(MASK_BAD_STEP) \
	  '/^COMPONENTS / { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
	  inside && $$1 == "-" && $$2 == cell && $$4 == "+" && $$5 == "PLACED" && $$6 == "(" { $$7 += step; moved++ } \
	  { print } END { exit moved != 1 }' $(MASK_BEFORE_DEF) > $@.part
	mv $@.part $@

$(MASK_BAD_DIR)/moved.gds: $(MASK_BAD_DIR)/moved.def $(FLOW_LEFS) $(call content,$(FLOW_SCRIPTS)/gds.py)
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/gds.py --def $< --top $(TOP) \
	  --tech $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt $(foreach lef,$(GDS_LEFS),--lef $(lef)) \
	  $(foreach gds,$(GDS_CELLS),--gds $(gds)) --out $@.part > $(MASK_BAD_DIR)/gds.log 2>&1 \
	  || (tail -n 30 $(MASK_BAD_DIR)/gds.log; exit 1)
	mv $@.part $@

mask-check-bad: $(MASK_BAD_DIR)/moved.gds
	rm -f $(MASK_BAD_DIR)/mask_list.rpt $(MASK_DIR)/same/mask_list.rpt
	$(call mask_diff,$(MASK_BEFORE),$(MASK_BEFORE),$(MASK_DIR)/same/mask_list.rpt)
	grep -q '^base layers changed: none$$' $(MASK_DIR)/same/mask_list.rpt
	grep -q '^ECO layers changed: none$$' $(MASK_DIR)/same/mask_list.rpt
	grep -q '^other layers changed: none$$' $(MASK_DIR)/same/mask_list.rpt
	test "$$(tail -n 1 $(MASK_DIR)/same/mask_list.rpt)" = "MASK CHECK PASS"
	$(call mask_diff,$(MASK_BEFORE),$<,$(MASK_BAD_DIR)/mask_list.rpt); test $$? -eq 1
	test "$$(tail -n 1 $(MASK_BAD_DIR)/mask_list.rpt)" = "MASK CHECK FAIL"
	grep -q '^base layers changed: .*diff\.drawing' $(MASK_BAD_DIR)/mask_list.rpt
	grep -q '^base layers changed: .*poly\.drawing' $(MASK_BAD_DIR)/mask_list.rpt
	grep -q '^fault: base layer ' $(MASK_BAD_DIR)/mask_list.rpt
	! grep -q '^fault: check did not complete' $(MASK_BAD_DIR)/mask_list.rpt

# The ECO flow's trial, one spare buffer joined to cfg_clear with its output open, must pass with
# only the ECO's layers changed. Its input keeps the mcon that the tie's wire had there.
MASK_TRIAL_DIR := $(MASK_DIR)/trial

.PHONY: mask-check-trial
mask-check-trial: eco-trial
	rm -f $(MASK_TRIAL_DIR)/mask_list.rpt
	mkdir -p $(MASK_TRIAL_DIR)
	$(call mask_diff,$(MASK_BEFORE),$(ECO_TRIAL_DIR)/$(TOP).gds,$(MASK_TRIAL_DIR)/mask_list.rpt)
	test "$$(tail -n 1 $(MASK_TRIAL_DIR)/mask_list.rpt)" = "MASK CHECK PASS"
	grep -q '^base layers changed: none$$' $(MASK_TRIAL_DIR)/mask_list.rpt
	grep -q '^ECO layers changed: .*met1\.drawing' $(MASK_TRIAL_DIR)/mask_list.rpt
	grep '^masks changed: ' $(MASK_TRIAL_DIR)/mask_list.rpt

# the hand-off's mask list, release 1.2's GDS against release 1.3's
$(HANDOFF_DIR)/mask_list.rpt: $(MASK_BEFORE) $(MASK_AFTER) $(call content,scripts/mask_diff.py)
	mkdir -p $(MASK_DIR) $(HANDOFF_DIR)
	$(call mask_diff,$(MASK_BEFORE),$(MASK_AFTER),$(MASK_DIR)/mask_list.rpt)
	cp $(MASK_DIR)/mask_list.rpt $@

handoff: $(HANDOFF_DIR)/mask_list.rpt
