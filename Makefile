# ============================================================================
# Makefile: synthesis, equivalence and layout of Fumarole-ROB
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

include tools/tools.mk

comma := ,

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

LEVELS     := rob_bank rob_commit fumarole_rob
PARTITIONS := rob_bank rob_commit

# Revision
# Revision A builds from the checkout into build/. Revision B builds from a
# copy of the checkout with the patches in eco/revb applied, into build/b,
# and takes its outlines, pins and macro places from revision A's layouts.
# Revision B1 is revision B's sources with the patches in eco/revb1, and
# its top is a metal-only change of revision B's routed top.
REV ?= a
ifeq ($(REV),b)
SOURCE_DIR := build/b/src/
BUILD_DIR  := build/b
FROZEN_DIR := build/pnr
else ifeq ($(REV),b1)
SOURCE_DIR := build/b1/src/
BUILD_DIR  := build/b1
FROZEN_DIR := build/b/pnr
else
SOURCE_DIR :=
BUILD_DIR  := build
FROZEN_DIR :=
endif

RTL        := $(SOURCE_DIR)rtl/rob_pkg.sv \
              $(filter-out $(SOURCE_DIR)rtl/rob_pkg.sv,$(sort $(wildcard $(SOURCE_DIR)rtl/*.sv)))

# The top is built with its partitions as black boxes
BOXES_fumarole_rob  := $(PARTITIONS)
CLOCKS_fumarole_rob := clk aclk
CLOCKS_rob_bank     := clk
CLOCKS_rob_commit   := clk

# Entries per bank: the package's value unless given, as in
# make synth-rob_bank ENTRIES_PER_BANK=48
ENTRIES_PER_BANK ?=
VARIANT          := $(if $(ENTRIES_PER_BANK),.e$(ENTRIES_PER_BANK))
DEFINES          := $(if $(ENTRIES_PER_BANK),ROB_ENTRIES_PER_BANK=$(ENTRIES_PER_BANK))

# ----------------------------------------------------------------------------
# Platform
# ----------------------------------------------------------------------------

# Slow corner; LVT first, since the first library sets the units, and the
# SRAM, whose view is in ns and pF, last
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
NLDM_DIR     := $(PLATFORM_DIR)/lib/NLDM
LIBS         := $(foreach vt,LVT SLVT RVT,$(wildcard $(NLDM_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
                $(NLDM_DIR)/fakeregfile_64x64.lib
LEFS         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
RC_FILE      := $(PLATFORM_DIR)/setRC.tcl

# ----------------------------------------------------------------------------
# Build folders
# ----------------------------------------------------------------------------

# The placed netlist of rob_bank, PLACED_NETLIST, comes from flow/flow.mk
SYNTH_DIR := $(BUILD_DIR)/synth
EQ_DIR    := $(BUILD_DIR)/eq

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# $(call stamp,files,words) writes a hash of the files' content and of the
# words to $@, and replaces $@ only when the hash changes, so later stages
# follow content and not dates.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

include flow/flow.mk
include flow/handoff.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth $(addprefix synth-,$(LEVELS)) counts

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(SYNTH_DIR)/%$(VARIANT)/netlist.v

# Revision B's partitions take settings of their own, which the synthesis
# script reads over its common ones; revision A and the top take none.
SYNTH_SETTINGS   := $(if $(filter b,$(REV)),tools/synth_revb.tcl)
synth_settings    = $(if $(filter $(1),$(PARTITIONS)),$(SYNTH_SETTINGS))

$(SYNTH_DIR)/%$(VARIANT)/inputs.sha: FORCE
	$(call stamp,$(RTL) constraints/$*.func.sdc $(LIBS) $(LEFS) $(RC_FILE) tools/tools.mk tools/synth.tcl $(call synth_settings,$*),$* $(BOXES_$*) $(DEFINES))

$(SYNTH_DIR)/%$(VARIANT)/netlist.v: $(SYNTH_DIR)/%$(VARIANT)/inputs.sha
	@rm -rf $(@D)/stages
	@echo "synthesis of $*$(VARIANT)"
	@$(call synth_run,$*,$(@D),constraints/$*.func.sdc,$(BOXES_$*),$(DEFINES)) $(addprefix settings ,$(call synth_settings,$*)) > $(@D)/synth.log 2>&1 \
	  || { tail -n 20 $(@D)/synth.log; exit 1; }
	@grep -h '^Note: \[FLOW-040\]' $(@D)/synth.log || true

# Cell counts of every level, side by side
counts: $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)$(VARIANT)/netlist.v)
	@paste $(foreach level,$(LEVELS),$(SYNTH_DIR)/$(level)$(VARIANT)/counts.txt) \
	  | awk '{ printf "%-16s %14s %14s %14s\n", $$1, $$2, $$4, $$6 }'

# Revision B's cell area over revision A's by function, from both
# revisions' netlists and layouts as built
.PHONY: area-table

area-table:
	$(PYTHON) scripts/area_table.py --first build --second build/b

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

.PHONY: equiv $(addprefix equiv-,$(LEVELS)) equiv-rob_bank-placed

equiv: $(addprefix equiv-,$(LEVELS))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(EQ_DIR)/%$(VARIANT)/pass

# Reference from the RTL
$(EQ_DIR)/%$(VARIANT)/reference.sha: FORCE
	$(call stamp,$(RTL) $(LIBS) tools/tools.mk,$* $(BOXES_$*) $(DEFINES))

$(EQ_DIR)/%$(VARIANT)/reference.v: $(EQ_DIR)/%$(VARIANT)/reference.sha
	@echo "equivalence reference of $*$(VARIANT)"
	@$(call equiv_reference,$*,$@,$(BOXES_$*),$(DEFINES),) > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

# Synthesized netlist against the reference
$(EQ_DIR)/%$(VARIANT)/inputs.sha: FORCE $(EQ_DIR)/%$(VARIANT)/reference.v $(SYNTH_DIR)/%$(VARIANT)/netlist.v
	$(call stamp,$(filter-out FORCE,$^) tools/tools.mk tools/equiv_proof.sh,$(CLOCKS_$*))

$(EQ_DIR)/%$(VARIANT)/pass: $(EQ_DIR)/%$(VARIANT)/inputs.sha
	@rm -f $@
	@echo "equivalence of $*$(VARIANT)"
	@$(call equiv_run,$(@D)/proof,$*,$(@D)/reference.v,$(SYNTH_DIR)/$*$(VARIANT)/netlist.v,$(SYNTH_DIR)/$*$(VARIANT)/stages,$(CLOCKS_$*),,)
	@cp $< $@

# Placed rob_bank against the reference
# The placed netlist has scan flops and stitched chains: scan_en is held at 0
# and scan_out comes off the reference and off a copy of the netlist.
equiv-rob_bank-placed: $(EQ_DIR)/rob_bank.placed/pass

$(EQ_DIR)/rob_bank.placed/reference.sha: FORCE
	$(call stamp,$(RTL) $(LIBS) tools/tools.mk,rob_bank scan_out)

$(EQ_DIR)/rob_bank.placed/reference.v: $(EQ_DIR)/rob_bank.placed/reference.sha
	@echo "equivalence reference of rob_bank without scan_out"
	@$(call equiv_reference,rob_bank,$@,,,scan_out) > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

$(EQ_DIR)/rob_bank.placed/inputs.sha: FORCE $(EQ_DIR)/rob_bank.placed/reference.v $(PLACED_NETLIST)
	$(call stamp,$(filter-out FORCE,$^) tools/tools.mk tools/equiv_proof.sh tools/remove_output.py,placed)

$(EQ_DIR)/rob_bank.placed/pass: $(EQ_DIR)/rob_bank.placed/inputs.sha
	@rm -f $@
	@echo "equivalence of placed rob_bank"
	@$(call equiv_run,$(@D)/proof,rob_bank,$(@D)/reference.v,$(PLACED_NETLIST),$(wildcard $(SYNTH_DIR)/rob_bank/stages),clk,scan_en: 0,scan_out)
	@cp $< $@

# Revision B1's changed top against its RTL, as make REV=b1 equiv-metal-eco
# As for the placed bank, scan_en and scan_mode are held at 0 and scan_out
# comes off the reference and off a copy of the netlist.
ECO_NETLIST := build/b1/pnr/fumarole_rob/5_final.v

.PHONY: equiv-metal-eco

equiv-metal-eco: build/b1/eq/fumarole_rob.metal/pass

build/b1/eq/fumarole_rob.metal/reference.sha: FORCE
	test "$(REV)" = b1
	$(call stamp,$(RTL) $(LIBS) tools/tools.mk,fumarole_rob $(PARTITIONS) scan_out)

build/b1/eq/fumarole_rob.metal/reference.v: build/b1/eq/fumarole_rob.metal/reference.sha
	@echo "equivalence reference of revision B1's top without scan_out"
	@$(call equiv_reference,fumarole_rob,$@,$(PARTITIONS),,scan_out) > $@.log 2>&1 \
	  || { tail -n 20 $@.log; exit 1; }

build/b1/eq/fumarole_rob.metal/inputs.sha: FORCE build/b1/eq/fumarole_rob.metal/reference.v $(ECO_NETLIST)
	$(call stamp,$(filter-out FORCE,$^) tools/tools.mk tools/equiv_proof.sh tools/remove_output.py,metal)

build/b1/eq/fumarole_rob.metal/pass: build/b1/eq/fumarole_rob.metal/inputs.sha
	@rm -f $@
	@echo "equivalence of revision B1's changed top"
	@$(call equiv_run,$(@D)/proof,fumarole_rob,$(@D)/reference.v,$(ECO_NETLIST),,clk aclk,scan_en: 0$(comma) scan_mode: 0,scan_out)
	@cp $< $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Project checks
# ----------------------------------------------------------------------------

.PHONY: scan-shift reset-check

# Scan shift through every chain of each level's latest netlist; CI gives
# SCAN_ARGS=levels=rob_bank, the only level that it places
scan-shift:
	SIM_CHECK='$(SIM_CHECK)' BUILD_DIR=$(BUILD_DIR) tclsh scripts/scan_shift.tcl $(SCAN_ARGS)

# No unknown control output after reset, in the RTL and the netlist;
# RESET_ARGS=LEVEL=NETLIST names a level's netlist where it has no layout
# stages of its own, as revision B1's changed top
reset-check:
	SIM_CHECK='$(SIM_CHECK)' BUILD_DIR=$(BUILD_DIR) SOURCE_DIR=$(SOURCE_DIR) tclsh scripts/reset_check.tcl $(RESET_ARGS)

# ----------------------------------------------------------------------------
# Revision B
# ----------------------------------------------------------------------------

.PHONY: revb-source revb1-source layout-b

# The copy of the checkout with revision B's patches applied. Its design
# files are rewritten to name the copy's sources from the checkout's root,
# where the sign-off configurations of revision B are run.
REVB_PATCHES := $(sort $(wildcard eco/revb/*.patch))
REVB_TREE    := rtl tb models designs
REVB_INPUTS  := $(sort $(wildcard $(addsuffix /*,$(REVB_TREE))))

revb-source: build/b/src/applied

build/b/src.sha: FORCE
	$(call stamp,$(REVB_PATCHES) $(REVB_INPUTS),$(REVB_TREE))

build/b/src/applied: build/b/src.sha
	rm -rf build/b/src build/b/designs
	mkdir -p build/b/src build/b/designs
	cp -r $(REVB_TREE) build/b/src/
	test -n "$(REVB_PATCHES)"
	for patch in $(REVB_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d build/b/src < $$patch; done
	for design in build/b/src/designs/*.json; do \
	  sed -E 's#"(rtl|tb|models)/#"build/b/src/\1/#g' $$design > build/b/designs/$$(basename $$design); \
	done
	touch $@

# Revision B1's sources, from revision B's
REVB1_PATCHES := $(sort $(wildcard eco/revb1/*.patch))

revb1-source: build/b1/src/applied

build/b1/src.sha: FORCE build/b/src/applied
	$(call stamp,build/b/src.sha $(REVB1_PATCHES),b1)

build/b1/src/applied: build/b1/src.sha
	rm -rf build/b1/src build/b1/designs
	mkdir -p build/b1/src build/b1/designs
	cp -r $(addprefix build/b/src/,$(REVB_TREE)) build/b1/src/
	test -n "$(REVB1_PATCHES)"
	for patch in $(REVB1_PATCHES); do patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d build/b1/src < $$patch; done
	for design in build/b1/src/designs/*.json; do \
	  sed -E 's#"(rtl|tb|models)/#"build/b1/src/\1/#g' $$design > build/b1/designs/$$(basename $$design); \
	done
	touch $@

# Revision B's layouts, from revision A's final ones
layout-b: layout build/b/src/applied
	$(MAKE) REV=b layout

# Revision B's abstracts and pin orders against revision A's, every level
.PHONY: compare-revisions

compare-revisions: handoff build/b/src/applied
	$(MAKE) REV=b handoff
	$(foreach level,$(LEVELS),$(PYTHON) scripts/compare_abstracts.py $(level) build/handoff/$(level) build/b/handoff/$(level) &&) true

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff own-checks signoff-revision

# Both revisions, revision A first, since revision B starts from its layouts:
# every level to GDS and its hand-off views, the sign-off command on each,
# both partitions side by side and the top after them, and every own check.
# A failed step does not stop the rest; build/signoff-all/summary.txt holds
# one line a step, and the target fails if any step failed.
signoff:
	scripts/signoff_all.sh a b

# The own checks of one revision on its layouts as they stand
own-checks:
	scripts/signoff_all.sh --checks-only $(REV)

# One revision's layouts, views and sign-off runs, stopping at the first
# failure
SIGNOFF_CONFIG_a = signoff/$(1).toml
SIGNOFF_CONFIG_b = signoff/b/$(1).toml

.PHONY: $(addprefix signoff-level-,$(LEVELS))

$(addprefix signoff-level-,$(LEVELS)): signoff-level-%:
	signoff run $(call SIGNOFF_CONFIG_$(REV),$*)

signoff-revision: layout
	$(MAKE) handoff
	$(MAKE) -j2 $(addprefix signoff-level-,$(PARTITIONS))
	$(MAKE) signoff-level-fumarole_rob
