# workload power of a placed or clock tree database before routing, at tt with placement parasitics
POWER_DB ?= $(FLOW_DIR)/6_cts.odb
POWER_DIR ?= $(BUILD)/power/$(basename $(notdir $(POWER_DB)))
POWER_SCOPE := tb_larache_rx.dut

.PHONY: power-estimate

# the netlist of the database, and the workload run on it with every net's activity
$(POWER_DIR)/$(TOP).v: $(POWER_DB) $(call content,$(FLOW_ROOT)/scripts/write_netlist.tcl) | $(FLOW_LEFS) $(FLOW_LIBS)
	mkdir -p $(POWER_DIR)
	$(FLOW_ENV) NETLIST_DB=$(abspath $(POWER_DB)) NETLIST_FILE=$(abspath $@) $(PNR) -exit $(FLOW_ROOT)/scripts/write_netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || { tail -n 30 $(POWER_DIR)/netlist.log; exit 1; }

$(POWER_DIR)/workload.saif: $(POWER_DIR)/$(TOP).v
	rm -rf $(POWER_DIR)/run
	$(GATING_PREPARE) --netlist $< --out $(POWER_DIR)/run
	$(call simulate_activity,$(POWER_DIR)/run/workload.log,$(POWER_DIR)/run/files.f,$(GATING_TOPS),1,$(GATING_PLUSARGS),$@.part,$(POWER_SCOPE))
	grep -q '^BENCH PASS$$' $(POWER_DIR)/run/workload.log || { grep -m 5 '^BENCH' $(POWER_DIR)/run/workload.log; exit 1; }
	mv $@.part $@

$(POWER_DIR)/instances.tsv: $(POWER_DIR)/workload.saif $(call content,$(FUNC_SDC)) $(call content,$(FLOW_ROOT)/scripts/power_estimate.tcl) \
  | $(FLOW_LEFS) $(FLOW_LIBS)
	$(FLOW_ENV) CHECK_THREADS=$(TOOL_THREADS) CHECK_SDC=$(abspath $(FUNC_SDC)) POWER_DB=$(abspath $(POWER_DB)) \
	  POWER_SAIF=$(abspath $<) POWER_SCOPE=$(subst .,/,$(POWER_SCOPE)) POWER_TABLE=$(abspath $@).part \
	  POWER_REPORT=$(abspath $(POWER_DIR))/power.rpt $(PNR) -exit $(FLOW_ROOT)/scripts/power_estimate.tcl \
	  > $(POWER_DIR)/power.log 2>&1 || { tail -n 30 $(POWER_DIR)/power.log; exit 1; }
	mv $@.part $@

power-estimate: $(POWER_DIR)/instances.tsv
	python3 scripts/power_units.py --power $< --netlist $(POWER_DIR)/$(TOP).v --limits $(GATING_LIMITS) \
	  --report $(POWER_DIR)/units.rpt > /dev/null
	cat $(POWER_DIR)/power.rpt $(POWER_DIR)/units.rpt
