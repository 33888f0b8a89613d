# ============================================================================
# handoff.mk: hand-off views of every level from the routed databases
# ============================================================================

# Each revision's views stand beside its layouts. Revision B's committed
# copies go to a folder of their own, as its sign-off configurations do.
HANDOFF_DIR  := $(BUILD_DIR)/handoff
COMMIT_VIEWS := views$(if $(filter b,$(REV)),/b)

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------

# Every level gets its GDS, routed netlist, constraints by mode and corner,
# pin order, one parasitics file a corner and a checked abstract. Each corner
# is extracted in a session of its own, which for the top also writes that
# corner's timing view, and at the slow corner the abstract.
HANDOFF_TOP   := fumarole_rob
HANDOFF_MODES := func shift

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).v \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(1).$(mode).$(corner).sdc)) \
  pin_order.csv $(1).lef abstract.pass $(foreach corner,$(CORNERS),$(1)_$(corner).spef $(1)_$(corner).lib))

# $(call handoff_session,level,timing views) runs one corner's session
handoff_session = $(call pnr_env,$(1)) HANDOFF=$(HANDOFF_DIR)/$(1) CORNER=$* TIMING_VIEWS=$(2) \
  VIEW_SDC=$(HANDOFF_DIR)/$(1)/views.sdc $(PNR) -threads $(THREADS) -exit flow/handoff.tcl \
  > $(HANDOFF_DIR)/$(1)/handoff_$*.log 2>&1 || { tail -n 30 $(HANDOFF_DIR)/$(1)/handoff_$*.log; exit 1; }

define handoff_level

.PHONY: handoff-$(1)

handoff-$(1): $(call handoff_files,$(1))

$(HANDOFF_DIR)/$(1)/$(1).gds: $(PNR_DIR)/$(1)/5_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1).v: $(PNR_DIR)/$(1)/5_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/pin_order.csv: $(PNR_DIR)/$(1)/5_final.def scripts/pin_order.py
	@mkdir -p $$(@D)
	$(PYTHON) scripts/pin_order.py $$< $$@

# Size, pins, supply pins, obstructions and keep-out against the routed DEF
$(HANDOFF_DIR)/$(1)/abstract.pass: $(HANDOFF_DIR)/$(1)/$(1).lef $(PNR_DIR)/$(1)/5_final.def \
    scripts/check_abstract.py flow/settings/$(1).tcl
	@rm -f $$@
	$(PYTHON) scripts/check_abstract.py $(1) $(HANDOFF_DIR)/$(1)/$(1).lef $(PNR_DIR)/$(1)/5_final.def \
	  flow/settings/$(1).tcl > $(HANDOFF_DIR)/$(1)/abstract.log 2>&1 || { cat $(HANDOFF_DIR)/$(1)/abstract.log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/$(1)/abstract.log
	@touch $$@

endef

$(foreach level,$(PNR_LEVELS),$(eval $(call handoff_level,$(level))))

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Each mode's constraints are written again from the routed level at every
# corner, with each port budget's reference pin resolved into a plain value,
# so that they stand without the sign-off helper. One session a mode and
# corner, as sign-off times them.
SDC_HELPER := /opt/signoff/sdc.tcl

# The router reads an output budget with a reference pin otherwise than
# sign-off does, so the values and their check come from OpenSTA, sign-off's
# own timer, on the routed netlist.
STA_RUN := openroad -no_init -no_splash -threads $(THREADS) -exit

# $(call handoff_sdc,level,mode,corner)
define handoff_sdc

$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc.sha: FORCE $(PNR_DIR)/$(1)/5_final.odb $(VIEWS_$(1))
	$$(call stamp,$(PNR_DIR)/$(1)/5_final.v $(PNR_DIR)/$(1)/5_final.spef constraints/$(1).$(2).sdc $(SDC_HELPER) \
	  $(VIEWS_$(1)) flow/handoff_sdc.tcl $(call level_settings,$(1)) $(FLOW_COMMON),$(1) $(2) $(3) $(THREADS))

$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc.sha
	@echo "$(2) constraints of $(1) at $(3)"
	@$$(call pnr_env,$(1)) SDC=constraints/$(1).$(2).sdc CORNER=$(3) OUTPUT=$$@ \
	  $(STA_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/handoff_sdc_$(2)_$(3).log 2>&1 \
	  || { tail -n 30 $(HANDOFF_DIR)/$(1)/handoff_sdc_$(2)_$(3).log; exit 1; }

endef

$(foreach level,$(PNR_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

# Hand-off constraints against the project's
# The routed netlist of a level is timed with its parasitics and the
# corner's Liberty twice a mode and corner, with the hand-off constraints
# and with the project's, and the worst setup and hold slack of every port
# group must agree within 5 ps.
# SDC_CHECK_SHIFT moves one setup budget of one hand-off file, named as in
# rob_bank.func.slow:head_row:10, so that the check can be seen to fail;
# its tables go to a folder of their own.
SDC_CHECK_SHIFT :=
SDC_CHECK_DIR   := $(HANDOFF_DIR)/sdc_check$(if $(SDC_CHECK_SHIFT),_shifted)
SDC_CHECK_RUNS  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),$(mode).$(corner)))

# $(call sdc_check_shift,level,mode,corner) is the group and the shift in ps
sdc_check_shift = $(if $(filter $(1).$(2).$(3),$(word 1,$(subst :, ,$(SDC_CHECK_SHIFT)))),\
  $(wordlist 2,3,$(subst :, ,$(SDC_CHECK_SHIFT))))

# $(call sdc_check_run,level,mode,corner,kind,constraints,shift)
define sdc_check_run

$(SDC_CHECK_DIR)/$(1).$(2).$(3).$(4).sha: FORCE $(PNR_DIR)/$(1)/5_final.odb $(5) $(VIEWS_$(1))
	$$(call stamp,$(PNR_DIR)/$(1)/5_final.v $(PNR_DIR)/$(1)/5_final.spef $(5) $(SDC_HELPER) $(VIEWS_$(1)) \
	  scripts/check_handoff_sdc.tcl $(call level_settings,$(1)) $(FLOW_COMMON),$(1) $(2) $(3) $(4) $(6) $(THREADS))

$(SDC_CHECK_DIR)/$(1).$(2).$(3).$(4).csv: $(SDC_CHECK_DIR)/$(1).$(2).$(3).$(4).sha
	@$$(call pnr_env,$(1)) CHECK_SDC=$(5) KIND=$(4) CORNER=$(3) SHIFT="$(strip $(6))" OUTPUT=$$@ \
	  $(STA_RUN) scripts/check_handoff_sdc.tcl > $$(@:.csv=.log) 2>&1 \
	  || { tail -n 30 $$(@:.csv=.log); exit 1; }

endef

define sdc_check_level

.PHONY: handoff-sdc-check-$(1)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(CORNERS),\
  $(call sdc_check_run,$(1),$(mode),$(corner),handoff,$(HANDOFF_DIR)/$(1)/$(1).$(mode).$(corner).sdc,$(call sdc_check_shift,$(1),$(mode),$(corner)))\
  $(call sdc_check_run,$(1),$(mode),$(corner),project,constraints/$(1).$(mode).sdc,)))

# Every mode and corner is compared, and the target fails after the last
# summary line if any failed
handoff-sdc-check-$(1): $(foreach run,$(SDC_CHECK_RUNS),$(SDC_CHECK_DIR)/$(1).$(run).handoff.csv $(SDC_CHECK_DIR)/$(1).$(run).project.csv)
	@rm -f $(SDC_CHECK_DIR)/$(1).summary.txt; \
	failed=0; \
	for run in $(SDC_CHECK_RUNS); do \
	  tclsh scripts/check_handoff_sdc.tcl "$(1) $$$${run/./ }" $(SDC_CHECK_DIR)/$(1).$$$$run.handoff.csv \
	    $(SDC_CHECK_DIR)/$(1).$$$$run.project.csv >> $(SDC_CHECK_DIR)/$(1).summary.txt 2>&1 || failed=1; \
	done; \
	cat $(SDC_CHECK_DIR)/$(1).summary.txt; \
	exit $$$$failed

endef

$(foreach level,$(PNR_LEVELS),$(eval $(call sdc_check_level,$(level))))

.PHONY: handoff-sdc-check

handoff-sdc-check: $(addprefix handoff-sdc-check-,$(LEVELS))

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# The abstract and timing views are those that the top was built and timed
# with; only the parasitics are extracted again.
define handoff_partition

$(HANDOFF_DIR)/$(1)/$(1)_%.sha: FORCE $(PNR_DIR)/$(1)/5_final.odb
	$$(call stamp,$(PNR_DIR)/$(1)/5_final.odb flow/handoff.tcl $(call level_settings,$(1)) $(FLOW_COMMON),$(1) $$* $(THREADS))

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $(HANDOFF_DIR)/$(1)/$(1)_%.sha
	@echo "$$* parasitics of $(1)"
	@$$(call handoff_session,$(1),0)

$(HANDOFF_DIR)/$(1)/$(1).lef: $(PNR_DIR)/$(1)/$(1).lef
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(PNR_DIR)/$(1)/$(1)_%.lib
	@mkdir -p $$(@D)
	cp $$< $$@

endef

$(foreach part,$(PNR_PARTITIONS),$(eval $(call handoff_partition,$(part))))

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top's timing views take the partitions' views as black boxes, and are
# written, as theirs are, from constraints without the driving cells.
TOP_HANDOFF := $(HANDOFF_DIR)/$(HANDOFF_TOP)

$(TOP_HANDOFF)/views.sdc: constraints/$(HANDOFF_TOP).func.sdc
	@mkdir -p $(@D)
	grep -v '^ *set_driving_cell' $< > $@

$(TOP_HANDOFF)/$(HANDOFF_TOP)_%.sha: FORCE $(PNR_DIR)/$(HANDOFF_TOP)/5_final.odb $(TOP_HANDOFF)/views.sdc $(VIEWS_$(HANDOFF_TOP))
	$(call stamp,$(PNR_DIR)/$(HANDOFF_TOP)/5_final.odb $(TOP_HANDOFF)/views.sdc $(VIEWS_$(HANDOFF_TOP)) \
	  flow/handoff.tcl $(call level_settings,$(HANDOFF_TOP)) $(FLOW_COMMON),$(HANDOFF_TOP) $* $(THREADS))

$(TOP_HANDOFF)/$(HANDOFF_TOP)_%.spef: $(TOP_HANDOFF)/$(HANDOFF_TOP)_%.sha
	@echo "$* parasitics and views of $(HANDOFF_TOP)"
	@$(call handoff_session,$(HANDOFF_TOP),1)

$(foreach corner,$(CORNERS),$(TOP_HANDOFF)/$(HANDOFF_TOP)_$(corner).lib): $(TOP_HANDOFF)/$(HANDOFF_TOP)_%.lib: $(TOP_HANDOFF)/$(HANDOFF_TOP)_%.spef
$(TOP_HANDOFF)/$(HANDOFF_TOP).lef: $(TOP_HANDOFF)/$(HANDOFF_TOP)_slow.spef

.PHONY: handoff

handoff: $(foreach level,$(LEVELS),handoff-$(level))

# ----------------------------------------------------------------------------
# Top's timing views against flat timing
# ----------------------------------------------------------------------------

# The port times of the flat hierarchy and of the top's Liberty, one session
# each for a corner and a drive, then the comparison. The ideal drive is
# that of the views' constraints, the driven one that of the top's own, so
# that the tables are read away from their first index too. CHECK_VIEWS
# names the folder of the Liberty files under test.
CHECK_VIEWS      := $(TOP_HANDOFF)
CHECK_DIR        := $(HANDOFF_DIR)/check
CHECK_RUNS       := slow_ideal slow_driven fast_ideal fast_driven
CHECK_SDC_ideal  := $(TOP_HANDOFF)/views.sdc
CHECK_SDC_driven := constraints/$(HANDOFF_TOP).func.sdc
FLAT_INPUTS      := $(foreach level,$(LEVELS),$(PNR_DIR)/$(level)/5_final.v $(PNR_DIR)/$(level)/5_final.spef)

.PHONY: liberty-check

liberty-check: $(foreach run,$(CHECK_RUNS),$(CHECK_DIR)/flat_$(run).csv $(CHECK_DIR)/liberty_$(run).csv) \
    scripts/liberty_check.py
	$(PYTHON) scripts/liberty_check.py $(CHECK_DIR) $(CHECK_RUNS)

# $(call port_times,source,corner,drive,extra environment) runs one session
port_times = PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) THREADS=$(THREADS) SOURCE=$(1) CORNER=$(2) \
  CHECK_SDC=$(CHECK_SDC_$(3)) TOP_NETLIST=$(PNR_DIR)/$(HANDOFF_TOP)/5_final.v OUTPUT=$@ $(4) \
  $(PNR) -threads $(THREADS) -exit scripts/liberty_check.tcl > $(@:.csv=.log) 2>&1 || { tail -n 30 $(@:.csv=.log); exit 1; }

define check_run

$(CHECK_DIR)/flat_$(1)_$(2).sha: FORCE $(FLAT_INPUTS) $(CHECK_SDC_$(2))
	$$(call stamp,$(FLAT_INPUTS) $(CHECK_SDC_$(2)) scripts/liberty_check.tcl scripts/flat_design.tcl,flat $(1) $(2) $(THREADS))

$(CHECK_DIR)/flat_$(1)_$(2).csv: $(CHECK_DIR)/flat_$(1)_$(2).sha
	@echo "$(1) port times of the flat hierarchy, $(2) inputs"
	@$$(call port_times,flat,$(1),$(2),)

$(CHECK_DIR)/liberty_$(1)_$(2).sha: FORCE $(CHECK_VIEWS)/$(HANDOFF_TOP)_$(1).lib $(PNR_DIR)/$(HANDOFF_TOP)/5_final.v $(CHECK_SDC_$(2))
	$$(call stamp,$(CHECK_VIEWS)/$(HANDOFF_TOP)_$(1).lib $(PNR_DIR)/$(HANDOFF_TOP)/5_final.v $(CHECK_SDC_$(2)) \
	  scripts/liberty_check.tcl,liberty $(1) $(2) $(THREADS))

$(CHECK_DIR)/liberty_$(1)_$(2).csv: $(CHECK_DIR)/liberty_$(1)_$(2).sha
	@echo "$(1) port times of $(CHECK_VIEWS)/$(HANDOFF_TOP)_$(1).lib, $(2) inputs"
	@$$(call port_times,liberty,$(1),$(2),LIBERTY=$(CHECK_VIEWS)/$(HANDOFF_TOP)_$(1).lib)

endef

$(foreach run,$(CHECK_RUNS),$(eval $(call check_run,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))))))

# ----------------------------------------------------------------------------
# Committed views
# ----------------------------------------------------------------------------

# The top's abstract and timing views and every level's pin order, copied
# into the repository for the integrators
COMMITTED := $(COMMIT_VIEWS)/$(HANDOFF_TOP)/$(HANDOFF_TOP).lef \
  $(foreach corner,$(CORNERS),$(COMMIT_VIEWS)/$(HANDOFF_TOP)/$(HANDOFF_TOP)_$(corner).lib) \
  $(foreach level,$(LEVELS),$(COMMIT_VIEWS)/$(level)/pin_order.csv)

.PHONY: handoff-commit

handoff-commit: $(COMMITTED)

# The top's timing views come from a rule without a recipe, whose new date
# make does not see, so each copy follows content
$(COMMIT_VIEWS)/%: $(HANDOFF_DIR)/% FORCE
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; echo "copied $< to $@"; }
