# workload power of a placed or clock tree database before routing, at tt with placement parasitics
POWER_DB ?= $(FLOW_DIR)/6_cts.odb
POWER_DIR ?= $(BUILD)/power/$(basename $(notdir $(POWER_DB)))
POWER_SCOPE := tb_larache_rx.dut

# Data activity comes from a window of the workload run, in ps. The first search starts at
# 0.18 ms, so the window holds the first search alone (1.6% of the 19.0 ms run).
POWER_WINDOW_START ?= 200000000
POWER_WINDOW_END ?= 500000000

.PHONY: power-estimate power-estimate-bad

# the netlist of the database
$(POWER_DIR)/$(TOP).v: $(POWER_DB) $(call content,$(FLOW_ROOT)/scripts/write_netlist.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(POWER_DIR)
	$(FLOW_ENV) NETLIST_DB=$(abspath $(POWER_DB)) NETLIST_FILE=$(abspath $@) $(PNR) -exit $(FLOW_ROOT)/scripts/write_netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || { tail -n 30 $(POWER_DIR)/netlist.log; exit 1; }

# every clock net's gate and open share, from the whole workload run without activity
$(POWER_DIR)/clock_nets.tsv: $(POWER_DIR)/$(TOP).v scripts/clock_activity.py
	rm -rf $(POWER_DIR)/clock
	$(GATING_PREPARE) --netlist $< --out $(POWER_DIR)/clock
	$(call simulate,$(POWER_DIR)/clock/workload.log,$(POWER_DIR)/clock/files.f,$(GATING_TOPS),1,$(GATING_PLUSARGS))
	python3 scripts/clock_activity.py --gates $(POWER_DIR)/clock/gates.json --log $(POWER_DIR)/clock/workload.log \
	  --netlist $< --out $@.part
	mv $@.part $@

# every data net's activity in the window
$(POWER_DIR)/window.saif: $(POWER_DIR)/$(TOP).v
	rm -rf $(POWER_DIR)/window
	$(GATING_PREPARE) --netlist $< --out $(POWER_DIR)/window
	$(call simulate_activity,$(POWER_DIR)/window/workload.log,$(POWER_DIR)/window/files.f,tb_larache_rx,1,$(GATING_PLUSARGS),$@.part,$(POWER_SCOPE),$(POWER_WINDOW_START),$(POWER_WINDOW_END))
	! grep -q '^BENCH FAIL' $(POWER_DIR)/window/workload.log
	mv $@.part $@

$(POWER_DIR)/instances.tsv: $(POWER_DIR)/window.saif $(POWER_DIR)/clock_nets.tsv $(call content,$(FUNC_SDC)) \
  $(call content,$(FLOW_ROOT)/scripts/power_estimate.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	$(FLOW_ENV) CHECK_THREADS=$(TOOL_THREADS) CHECK_SDC=$(abspath $(FUNC_SDC)) POWER_DB=$(abspath $(POWER_DB)) \
	  POWER_SAIF=$(abspath $<) POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) CLOCK_ACTIVITY=$(abspath $(POWER_DIR)/clock_nets.tsv) \
	  POWER_TABLE=$(abspath $@).part POWER_REPORT=$(abspath $(POWER_DIR))/power.rpt $(PNR) -exit $(FLOW_ROOT)/scripts/power_estimate.tcl \
	  > $(POWER_DIR)/power.log 2>&1 || { tail -n 30 $(POWER_DIR)/power.log; exit 1; }
	mv $@.part $@

# The two simulations run side by side.
power-estimate:
	$(MAKE) -j2 $(POWER_DIR)/clock_nets.tsv $(POWER_DIR)/window.saif
	$(MAKE) $(POWER_DIR)/instances.tsv
	python3 scripts/power_units.py --power $(POWER_DIR)/instances.tsv --netlist $(POWER_DIR)/$(TOP).v --limits $(GATING_LIMITS) \
	  --report $(POWER_DIR)/units.rpt > /dev/null
	cat $(POWER_DIR)/power.rpt $(POWER_DIR)/units.rpt

# The window's log ends without the bench's verdict or the monitor's counts, so the clock
# activity must refuse it.
power-estimate-bad: $(POWER_DIR)/window.saif $(POWER_DIR)/clock_nets.tsv
	! python3 scripts/clock_activity.py --gates $(POWER_DIR)/clock/gates.json --log $(POWER_DIR)/window/workload.log \
	  --netlist $(POWER_DIR)/$(TOP).v --out $(POWER_DIR)/bad_clock_nets.tsv 2> $(POWER_DIR)/bad.err
	grep -q 'did not end with the monitor' $(POWER_DIR)/bad.err
	cat $(POWER_DIR)/bad.err
