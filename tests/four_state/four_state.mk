# four-state simulation from an unknown start
FOUR_STATE_DIR := $(BUILD)/four_state
FOUR_STATE_BENCH := tests/four_state/tb_four_state.sv
FOUR_STATE_SEED ?= 1
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS := models/sky130_sram_2kbyte_1rw1r_32x512_8.v models/sky130_sram_1kbyte_1rw1r_32x256_8.v

.PHONY: four-state four-state-bad

$(FOUR_STATE_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(KIT_VERILOG)/primitives.v \
	  '-v $(KIT_VERILOG)/sky130_fd_sc_hd.v' $(SRAM_MODELS) $(RTL_FILES) $(FOUR_STATE_BENCH) > $@

four-state: $(FOUR_STATE_DIR)/files.f
	rm -f $(FOUR_STATE_DIR)/four_state.log
	$(call simulate,$(FOUR_STATE_DIR)/four_state.log,$<,tb_four_state,$(FOUR_STATE_SEED),)
	grep -q '^FOUR STATE PASS$$' $(FOUR_STATE_DIR)/four_state.log

# With neither reset ever asserted the port registers keep their unknown start, so the check
# must fail there, on an unknown port and not on a crash; this target passes only if it does.
four-state-bad: $(FOUR_STATE_DIR)/files.f
	rm -f $(FOUR_STATE_DIR)/four_state_bad.log
	! ($(call simulate,$(FOUR_STATE_DIR)/four_state_bad.log,$<,tb_four_state,$(FOUR_STATE_SEED),+no_reset))
	grep -q '^FOUR STATE FAIL$$' $(FOUR_STATE_DIR)/four_state_bad.log
	grep -q 'unknown smp_ready' $(FOUR_STATE_DIR)/four_state_bad.log
