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
