# equivalence of two RTL designs
# eqcheck reads gatesyn's word-level reference on the golden side only. On the candidate side it
# refuses word cells (parameters on an instance), registers written as always blocks and x
# (REJECTED: candidate-unparsable), so the candidate's reference is lowered to Yosys's gate cells
# by techmap alone, with each x made 0, which golden_x: dont_care allows.
# $(call rtl_gates,REFERENCE,OUT)
rtl_gates = yosys -q -l $(2).log -p 'read_liberty -lib $(KIT_LIBS); read_verilog -icells $(1); \
  hierarchy -top $(TOP); techmap; setundef -zero; opt_clean; write_verilog -noattr -noexpr $(2)' \
  > /dev/null || { tail -n 30 $(2).log; exit 1; }

# The equivalence job without the synthesis stages as hints, which two RTL designs do not have,
# and with Yosys's gate cells allowed in the candidate. Without hints, release 1.3 against
# release 1.4 took 167 s at 4 threads alone and 352 s beside a bench run, so the budget is
# twice the synthesized netlist's.
RTL_EQUIV_JOB = $(BUILD)/release_rtl/job.yaml

$(RTL_EQUIV_JOB): tools/equiv.yaml tools/release_rtl.mk
	mkdir -p $(@D)
	grep -q '^hints:' $<
	grep -qx 'budget_wall_s: 600' $<
	sed -e '/^hints:/d' -e '/^coarse_cells:/a fine_cells: both' -e 's/^budget_wall_s: 600$$/budget_wall_s: 1200/' $< > $@
	grep -qx 'fine_cells: both' $@
