# capture of the clock gates on scan_en, in the final netlist unless told otherwise
CAPTURE_DIR ?= $(BUILD)/capture
CAPTURE_NETLIST ?= $(FLOW_DIR)/$(TOP).v
CAPTURE_CHAINS ?= $(or $(SCAN_CHAINS_FINAL),$(FLOW_DIR)/reports/scan_chains_final.json)
CAPTURE_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CAPTURE = python3 scripts/capture_check.py
# A further pattern runs only while some gate is not yet told apart.
CAPTURE_SEEDS ?= 1 2 3 4
CAPTURE_PREPARE = $(CAPTURE) prepare --chains $(CAPTURE_CHAINS) --cells $(CAPTURE_CELLS) --models models \
  --liberty $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  --bench tests/capture/capture_tb.sv --seeds $(CAPTURE_SEEDS)
CAPTURE_SECONDS ?= 900

# $(call capture_run,DIR,NETLIST,OPTIONS): the verdict is in DIR/capture.rpt and the exit status in DIR/status
define capture_run
	rm -rf $(1)
	$(CAPTURE_PREPARE) --netlist $(2) --out $(1) $(3)
	for seed in $(CAPTURE_SEEDS); do \
	  $(CAPTURE) pattern --dir $(1) --seed $$seed || exit 1; \
	  test -d $(1)/pattern_$$seed || break; \
	  timeout $(CAPTURE_SECONDS) $(call simulate,$(1)/pattern_$$seed/capture.log,$(1)/files.f,capture_tb,$$seed,+lengths=$(1)/lengths.hex +load=$(1)/pattern_$$seed/load.hex); \
	done
	$(CAPTURE) report --dir $(1) > $(1)/check.log 2>&1; echo $$? > $(1)/status
	grep -qE '^CAPTURE CHECK (PASS|FAIL)$$' $(1)/capture.rpt || { tail -n 30 $(1)/check.log; exit 1; }
endef

.PHONY: capture-check capture-check-bad

capture-check:
	$(call capture_run,$(CAPTURE_DIR)/good,$(CAPTURE_NETLIST),)
	cat $(CAPTURE_DIR)/good/capture.rpt
	test "$$(cat $(CAPTURE_DIR)/good/status)" = 0

# With the same gates' SCE on scan_mode every gate is open in capture, so the check must fail on
# each of them, after every seed, and on nothing else.
CAPTURE_BAD_DIR = $(CAPTURE_DIR)/bad

capture-check-bad:
	rm -rf $(CAPTURE_BAD_DIR)
	$(CAPTURE) gates --netlist $(CAPTURE_NETLIST) --cells $(CAPTURE_CELLS) --models models --out $(CAPTURE_BAD_DIR)/gates.txt
	perl -0777 -pe 'BEGIN { open(my $$list, "<", shift @ARGV) or die; %tied = map { ($$_, 1) } split /\n/, <$$list> } \
	  s/(sky130_fd_sc_hd__sdlclkp_\d+\s+\\?(\S+)\s*\([^;]*?\.SCE\()[^()]*\)/$$tied{$$2} ? "$${1}scan_mode)" : $$&/ge' \
	  $(CAPTURE_BAD_DIR)/gates.txt $(CAPTURE_NETLIST) > $(CAPTURE_BAD_DIR)/$(TOP).v
	test "$$(diff $(CAPTURE_NETLIST) $(CAPTURE_BAD_DIR)/$(TOP).v | grep -c '^> *\.SCE(scan_mode),$$')" \
	  -eq "$$(wc -l < $(CAPTURE_BAD_DIR)/gates.txt)"
	test "$$(diff $(CAPTURE_NETLIST) $(CAPTURE_BAD_DIR)/$(TOP).v | grep -c '^>')" -eq "$$(wc -l < $(CAPTURE_BAD_DIR)/gates.txt)"
	$(call capture_run,$(CAPTURE_BAD_DIR)/run,$(CAPTURE_BAD_DIR)/$(TOP).v,--gates $(CAPTURE_BAD_DIR)/gates.txt)
	test "$$(cat $(CAPTURE_BAD_DIR)/run/status)" = 1
	grep -q '^patterns $(CAPTURE_SEEDS),' $(CAPTURE_BAD_DIR)/run/capture.rpt
	while read -r gate; do \
	  grep -qF "FAULT gate $${gate%.u_cell} is told apart by no pattern" $(CAPTURE_BAD_DIR)/run/capture.rpt \
	  || { echo "missing: $$gate"; exit 1; }; done < $(CAPTURE_BAD_DIR)/gates.txt
	test "$$(grep -c '^FAULT' $(CAPTURE_BAD_DIR)/run/capture.rpt)" -eq "$$(wc -l < $(CAPTURE_BAD_DIR)/gates.txt)"
	grep -q '^CAPTURE CHECK FAIL$$' $(CAPTURE_BAD_DIR)/run/capture.rpt
	grep -c '^FAULT' $(CAPTURE_BAD_DIR)/run/capture.rpt
