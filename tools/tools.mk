PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
TOOL_THREADS ?= 4

KIT_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach sram,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)

# place and route
PNR := laypnr

# synthesis: $(call synthesize,OUT_DIR,FILE_LIST,SDC)
SYNTH_SCRIPT := tools/synth.tcl
synthesize = SYNTH_TOP=$(TOP) SYNTH_DIR=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_THREADS=$(TOOL_THREADS) \
  PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT) \
  > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }

# simulation: $(call simulate,LOG,FILE_LIST,TOPS,SEED,PLUSARGS)
simulate = poppy sim -f $(2) $(foreach top,$(3),--top $(top)) --seed $(4) --threads $(TOOL_THREADS) $(5) \
  > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# simulation that also writes the switching activity of one scope as SAIF, over the whole run or
# from START to END (in ps, the bench's precision)
# $(call simulate_activity,LOG,FILE_LIST,TOPS,SEED,PLUSARGS,SAIF,SCOPE[,START,END])
# A run cut at END exits 1, and passes when its status file gives the time-out with no error
# (stopped 0). The time before START costs as much as the window, since activity is kept from time 0.
simulate_activity = poppy sim -f $(2) $(foreach top,$(3),--top $(top)) --seed $(4) --threads $(TOOL_THREADS) \
  --activity $(6) --activity-scope $(7) $(if $(8),--activity-from $(8)) \
  $(if $(9),-timeout $(9) --status $(1).status --status-ended) $(5) > $(1) 2>&1 \
  || $(if $(9),{ grep -qx 'stopped 0' $(1).status && grep -q '^timeout ' $(1).status; } ||) \
  { tail -n 30 $(1); exit 1; }

# equivalence: the RTL as a flat word-level reference, then the netlist against it
# $(call equiv_reference,OUT_FILE,FILE_LIST,REMOVED_PORTS)
equiv_reference = gatesyn ref --top $(TOP) $(foreach lib,$(KIT_LIBS),--lib $(lib)) \
  $(foreach port,$(3),--remove-port $(port)) --findings $(1).found --threads $(TOOL_THREADS) -o $(1) -f $(2)
EQUIV_JOB := tools/equiv.yaml
space := $(subst ,, )
comma := ,
job_libraries := $(subst $(space),$(comma)$(space),$(foreach lib,$(KIT_LIBS),'$(lib)'))
# $(call equiv_check,RUN_DIR[,EXIT]): run in the real folder behind RUN_DIR, with the inputs in RUN_DIR/in;
# passes on exit 0 (equivalent), or on the exit code given
equiv_check = sed -e "s|@KIT_LIBS@|$(job_libraries)|" -e "s|@TOP@|$(TOP)|" -e "s|@THREADS@|$(TOOL_THREADS)|" \
  $(EQUIV_JOB) > $(1)/job.yaml && cd $(1) && cd "$$(pwd -P)" && { eqcheck --config job.yaml > equiv.log 2>&1; \
  status=$$?; test $$status -eq $(or $(2),0) || { tail -n 30 equiv.log; echo "eqcheck exit $$status, expected $(or $(2),0)"; exit 1; }; }

# $(call equiv_differs,RUN_DIR,PORT): the check must end as not equivalent, with a difference at output PORT
equiv_differs = $(call equiv_check,$(1),1) && grep -q 'Verdict: NOT-EQUIVALENT' equiv.log \
  && grep -q 'Found difference for PO: $(2)' equiv.log
