# Release 1.4's RTL against release 1.3's patched RTL, with scan_en and scan_mode at 0 and
# scan_out left out. Release 1.3's sources are rebuilt from rtl/ with release 1.4's change taken
# back, and release 1.2's from those with release 1.3's taken back, each checked against its
# recorded hashes, so that neither git history nor eco/ is needed.
RTL_EQUIV_DATA := tests/proofs/release_rtl
RTL_EQUIV_DIR := $(BUILD)/release_rtl
RTL_EQUIV_CHANGE := $(RTL_EQUIV_DATA)/from_release_1.3.patch
RTL_EQUIV_ECO_CHANGE := $(RTL_EQUIV_DATA)/from_release_1.2.patch

.PHONY: rtl-equiv rtl-equiv-bad rtl-equiv-data

# sources of each release
$(RTL_EQUIV_DIR)/release_1.4/copied: $(call content,$(RTL_FILES))
	rm -rf $(@D)
	mkdir -p $(@D)
	tar cf - $(RTL_FILES) | tar xf - -C $(@D)
	touch $@

$(RTL_EQUIV_DIR)/release_1.3/copied: $(RTL_EQUIV_DIR)/release_1.4/copied \
  $(call content,$(RTL_EQUIV_CHANGE) $(RTL_EQUIV_DATA)/release_1.3.sha256)
	rm -rf $(@D)
	mkdir -p $(@D)
	tar cf - -C $(RTL_EQUIV_DIR)/release_1.4 $(RTL_FILES) | tar xf - -C $(@D)
	patch -R -p1 -F0 -s --no-backup-if-mismatch -d $(@D) < $(RTL_EQUIV_CHANGE)
	test "$$(wc -l < $(RTL_EQUIV_DATA)/release_1.3.sha256)" -eq $(words $(RTL_FILES))
	cd $(@D) && sha256sum --quiet -c $(abspath $(RTL_EQUIV_DATA)/release_1.3.sha256)
	touch $@

$(RTL_EQUIV_DIR)/release_1.2/copied: $(RTL_EQUIV_DIR)/release_1.3/copied \
  $(call content,$(RTL_EQUIV_ECO_CHANGE) $(RTL_EQUIV_DATA)/release_1.2.sha256)
	rm -rf $(@D)
	mkdir -p $(@D)
	tar cf - -C $(RTL_EQUIV_DIR)/release_1.3 $(RTL_FILES) | tar xf - -C $(@D)
	patch -R -p1 -F0 -s --no-backup-if-mismatch -d $(@D) < $(RTL_EQUIV_ECO_CHANGE)
	test "$$(wc -l < $(RTL_EQUIV_DATA)/release_1.2.sha256)" -eq $(words $(RTL_FILES))
	cd $(@D) && sha256sum --quiet -c $(abspath $(RTL_EQUIV_DATA)/release_1.2.sha256)
	touch $@

# each release as a flat word-level reference, and lowered to gate cells for the candidate side
$(RTL_EQUIV_DIR)/references/release_%.v: $(RTL_EQUIV_DIR)/release_%/copied $(call content,tools/tools.mk)
	mkdir -p $(@D)
	printf '%s\n' $(addprefix $(RTL_EQUIV_DIR)/release_$*/,$(RTL_FILES)) > $(@D)/release_$*.f
	$(call equiv_reference,$@,$(@D)/release_$*.f,$(SCAN_PORTS))

$(RTL_EQUIV_DIR)/gates/release_%.v: $(RTL_EQUIV_DIR)/references/release_%.v $(call content,tools/release_rtl.mk)
	mkdir -p $(@D)
	$(call rtl_gates,$<,$@.part)
	mv $@.part $@

# $(call rtl_equiv_inputs,RUN_DIR,REFERENCE,CANDIDATE): the reference release and the candidate
# release's gates one folder below RUN_DIR
define rtl_equiv_inputs
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(RTL_EQUIV_DIR)/references/release_$(2).v $(1)/in/ref.v
	cp $(RTL_EQUIV_DIR)/references/release_$(2).v.boxes $(1)/in/ref.v.boxes
	cp $(RTL_EQUIV_DIR)/gates/release_$(3).v $(1)/in/netlist.v
endef

# One run shows only that every start state of its candidate acts as some start state of its
# reference, so release 1.4 is proved against release 1.3 and release 1.3 against release 1.4.
RTL_EQUIV_FORWARD := $(RTL_EQUIV_DIR)/release_1.4_in_1.3
RTL_EQUIV_BACKWARD := $(RTL_EQUIV_DIR)/release_1.3_in_1.4

rtl-equiv: $(RTL_EQUIV_FORWARD)/equiv.pass $(RTL_EQUIV_BACKWARD)/equiv.pass

$(RTL_EQUIV_FORWARD)/equiv.pass $(RTL_EQUIV_BACKWARD)/equiv.pass: EQUIV_JOB = $(RTL_EQUIV_JOB)

$(RTL_EQUIV_FORWARD)/equiv.pass: $(RTL_EQUIV_DIR)/references/release_1.3.v $(RTL_EQUIV_DIR)/gates/release_1.4.v \
  $(RTL_EQUIV_JOB)
	$(call rtl_equiv_inputs,$(@D),1.3,1.4)
	$(call equiv_check,$(@D))
	touch $@

$(RTL_EQUIV_BACKWARD)/equiv.pass: $(RTL_EQUIV_DIR)/references/release_1.4.v $(RTL_EQUIV_DIR)/gates/release_1.3.v \
  $(RTL_EQUIV_JOB)
	$(call rtl_equiv_inputs,$(@D),1.4,1.3)
	$(call equiv_check,$(@D))
	touch $@

# Release 1.2's RTL as the reference must be found unequal at the read data, where the ID
# reads 0x4c525831 against 0x4c525832.
RTL_EQUIV_BAD := $(RTL_EQUIV_DIR)/release_1.4_in_1.2

rtl-equiv-bad: EQUIV_JOB = $(RTL_EQUIV_JOB)
rtl-equiv-bad: $(RTL_EQUIV_DIR)/references/release_1.2.v $(RTL_EQUIV_DIR)/gates/release_1.4.v $(RTL_EQUIV_JOB)
	$(call rtl_equiv_inputs,$(RTL_EQUIV_BAD),1.2,1.4)
	$(call equiv_differs,$(RTL_EQUIV_BAD),apb_prdata)

# The changes and hashes, written again from git after any change of rtl/: release 1.3's commit
# holds release 1.2's RTL and the ECO's patch that makes it release 1.3's.
rtl-equiv-data:
	python3 $(RTL_EQUIV_DATA)/release_patch.py --commit 1e5c4c0 --out $(RTL_EQUIV_DATA)
