# ============================================================================
# flow.mk: layout stages, partition views and GDS of every level
# ============================================================================

PNR_DIR      := $(BUILD_DIR)/pnr
PYTHON       ?= python3

# Revision B1 has no layout stages of its own: its top comes from revision
# B's by the metal change below, and its partitions are revision B's, so
# no rule of REV=b1 may write a layout
PNR_LEVELS     := $(if $(filter b1,$(REV)),,$(LEVELS))
PNR_PARTITIONS := $(if $(filter b1,$(REV)),,$(PARTITIONS))

# The equivalence target proves the placed bank partition
PLACED_NETLIST := $(PNR_DIR)/rob_bank/2_place.v

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

FLOW_COMMON := flow/setup.tcl flow/checks.tcl flow/scan.tcl flow/pins.tcl flow/pdn.tcl tools/tools.mk

# Partitions enter the top as the abstract and the timing views of their
# routed layout, one Liberty file for each corner
CORNERS            := slow typical fast
VIEWS_fumarole_rob := $(foreach part,$(PARTITIONS),$(PNR_DIR)/$(part)/$(part).lef \
                        $(foreach corner,$(CORNERS),$(PNR_DIR)/$(part)/$(part)_$(corner).lib))
STEMS_fumarole_rob := $(foreach part,$(PARTITIONS),$(PNR_DIR)/$(part)/$(part))

# Revision B's floorplan keeps the outline, pins and macro places of
# revision A's final layout of the level, and adds its spare cells
ifeq ($(REV),b)
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/spares.tcl flow/floorplan_frozen.tcl
$(foreach level,$(LEVELS),$(eval FROZEN_INPUTS_$(level) := $(FROZEN_DIR)/$(level)/5_final.def))
else
FLOORPLAN_SCRIPTS := flow/floorplan.tcl
endif

# $(call level_settings,level) is the level's settings file, and in
# revision B its own settings file of the level as well
level_settings = flow/settings/$(1).tcl $(if $(filter b,$(REV)),$(wildcard flow/settings/b/$(1).tcl))

# $(call pnr_env,level) is the environment that the stage scripts read
pnr_env = PLATFORM_DIR=$(PLATFORM_DIR) \
  LEVEL=$(1) \
  FROZEN_DEF=$(FROZEN_INPUTS_$(1)) \
  REVISION_SETTINGS=$(if $(filter b,$(REV)),$(wildcard flow/settings/b/$(1).tcl)) \
  RESULTS=$(PNR_DIR)/$(1) \
  THREADS=$(THREADS) \
  NETLIST=$(SYNTH_DIR)/$(1)/netlist.v \
  SDC=constraints/$(1).func.sdc \
  BLOCK_VIEWS="$(STEMS_$(1))"

# $(call pnr_run,level,script,log) runs one stage and shows the log's end on failure
pnr_run = $(call pnr_env,$(1)) $(PNR) -threads $(THREADS) -exit $(2) > $(3) 2>&1 \
  || { tail -n 30 $(3); exit 1; }

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# Each stage starts from the database of the one before, and its stamp
# follows the content of its inputs.
define pnr_level

.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1)

floorplan-$(1): $(PNR_DIR)/$(1)/1_floorplan.odb
place-$(1): $(PNR_DIR)/$(1)/2_place.odb
check-floorplan-$(1): $(PNR_DIR)/$(1)/check_floorplan.pass

$(PNR_DIR)/$(1)/1_floorplan.sha: FORCE $(SYNTH_DIR)/$(1)/netlist.v $(VIEWS_$(1)) $(FROZEN_INPUTS_$(1))
	$$(call stamp,$(SYNTH_DIR)/$(1)/netlist.v constraints/$(1).func.sdc $(VIEWS_$(1)) \
	  $(FLOORPLAN_SCRIPTS) $(FROZEN_INPUTS_$(1)) $(call level_settings,$(1)) $(FLOW_COMMON),$(1) $(THREADS))

$(PNR_DIR)/$(1)/1_floorplan.odb: $(PNR_DIR)/$(1)/1_floorplan.sha
	$$(call pnr_run,$(1),$(lastword $(FLOORPLAN_SCRIPTS)),$(PNR_DIR)/$(1)/1_floorplan.log)

$(PNR_DIR)/$(1)/2_place.sha: FORCE $(PNR_DIR)/$(1)/1_floorplan.odb $(VIEWS_$(1))
	$$(call stamp,$(PNR_DIR)/$(1)/1_floorplan.odb $(VIEWS_$(1)) flow/place.tcl $(call level_settings,$(1)) $(FLOW_COMMON),$(1))

$(PNR_DIR)/$(1)/2_place.odb: $(PNR_DIR)/$(1)/2_place.sha
	$$(call pnr_run,$(1),flow/place.tcl,$(PNR_DIR)/$(1)/2_place.log)

$(PNR_DIR)/$(1)/2_place.def $(PNR_DIR)/$(1)/2_place.v $(PNR_DIR)/$(1)/2_place.spef: $(PNR_DIR)/$(1)/2_place.odb

$(PNR_DIR)/$(1)/check_floorplan.pass: $(PNR_DIR)/$(1)/2_place.odb scripts/check_floorplan.tcl flow/settings/$(1).tcl
	$$(call pnr_env,$(1)) REV=$(REV) $(PNR) -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	  > $(PNR_DIR)/$(1)/check_floorplan.log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1)/check_floorplan.log; exit 1; }
	grep -h '^check_floorplan' $(PNR_DIR)/$(1)/check_floorplan.log
	touch $$@

endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_level,$(level))))

# ----------------------------------------------------------------------------
# Clock tree, routing and final stages of one level
# ----------------------------------------------------------------------------

# Cell layouts merged into each level's GDS; the SRAM has none and stays an
# empty cell, and the top takes its partitions' own GDS.
CELL_GDS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
GDS_EMPTY    := fakeregfile_*
GDS_fumarole_rob := $(foreach part,$(PARTITIONS),$(PNR_DIR)/$(part)/5_final.gds)
LEFS_fumarole_rob := $(foreach part,$(PARTITIONS),$(PNR_DIR)/$(part)/$(part).lef)

# $(call stream,level,gds,log) streams the level's final DEF
stream = PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(PNR_DIR)/$(1)/5_final.def GDS=$(2) ALLOW_EMPTY="$(GDS_EMPTY)" \
  LEFS="$(CELL_LEFS) $(LEFS_$(1))" LAYOUTS="$(CELL_GDS) $(GDS_$(1))" \
  $(PYTHON) flow/stream.py > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }

# $(call pnr_stage,level,stage,previous stage,script)
define pnr_stage

$(PNR_DIR)/$(1)/$(2).sha: FORCE $(PNR_DIR)/$(1)/$(3).odb $(VIEWS_$(1))
	$$(call stamp,$(PNR_DIR)/$(1)/$(3).odb $(VIEWS_$(1)) constraints/$(1).func.sdc flow/$(4) $(call level_settings,$(1)) $(FLOW_COMMON),$(1) $(THREADS))

$(PNR_DIR)/$(1)/$(2).odb: $(PNR_DIR)/$(1)/$(2).sha
	@echo "$(2) of $(1)"
	@$$(call pnr_run,$(1),flow/$(4),$(PNR_DIR)/$(1)/$(2).log)

$(PNR_DIR)/$(1)/$(2).def: $(PNR_DIR)/$(1)/$(2).odb

endef

define pnr_late

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)

cts-$(1): $(PNR_DIR)/$(1)/3_cts.odb
route-$(1): $(PNR_DIR)/$(1)/4_route.odb
eco-$(1): $(PNR_DIR)/$(1)/4_eco.odb
final-$(1): $(PNR_DIR)/$(1)/5_final.gds

$(call pnr_stage,$(1),3_cts,2_place,cts.tcl)
$(call pnr_stage,$(1),4_route,3_cts,route.tcl)
$(call pnr_stage,$(1),4_eco,4_route,eco.tcl)
$(call pnr_stage,$(1),5_final,4_eco,finish.tcl)

$(PNR_DIR)/$(1)/5_final.v $(PNR_DIR)/$(1)/5_final.spef: $(PNR_DIR)/$(1)/5_final.odb

# The GDS follows the content of the routed DEF, the streaming script and
# the layouts and abstracts that it merges, and carries no date, so that a
# stream of unchanged inputs is never redone and, if redone, equals the old
# one byte for byte. The database is named too: make does not look again at
# the date of a file that a rule without a recipe stands for.
$(PNR_DIR)/$(1)/5_final_gds.sha: FORCE $(PNR_DIR)/$(1)/5_final.odb $(PNR_DIR)/$(1)/5_final.def $(GDS_$(1)) $(LEFS_$(1))
	$$(call stamp,$(PNR_DIR)/$(1)/5_final.def flow/stream.py $(GDS_$(1)) $(LEFS_$(1)) $(CELL_GDS) $(CELL_LEFS),$(1) $(GDS_EMPTY))

$(PNR_DIR)/$(1)/5_final.gds: $(PNR_DIR)/$(1)/5_final_gds.sha
	$$(call stream,$(1),$$@,$(PNR_DIR)/$(1)/5_final_gds.log)

# A second stream of the same DEF must equal the GDS byte for byte
.PHONY: gds-repeat-$(1)

gds-repeat-$(1): $(PNR_DIR)/$(1)/5_final.gds
	$$(call stream,$(1),$(PNR_DIR)/$(1)/repeat.gds,$(PNR_DIR)/$(1)/repeat_gds.log)
	cmp $(PNR_DIR)/$(1)/5_final.gds $(PNR_DIR)/$(1)/repeat.gds
	@echo "gds-repeat: $(1) $$$$(sha256sum < $(PNR_DIR)/$(1)/5_final.gds | cut -c1-16) streamed twice, equal"
	@rm $(PNR_DIR)/$(1)/repeat.gds

endef

$(foreach level,$(PNR_LEVELS),$(eval $(call pnr_late,$(level))))

# ----------------------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------------------

# Liberty is written from constraints without the driving cells, so that
# the clock port's driver does not enter every arc. Each corner's view is
# written in a session of its own; the slow one writes the abstract too.
define pnr_views

.PHONY: views-$(1)

views-$(1): $(PNR_DIR)/$(1)/$(1).lef $(foreach corner,$(CORNERS),$(PNR_DIR)/$(1)/$(1)_$(corner).lib)

$(PNR_DIR)/$(1)/views.sdc: constraints/$(1).func.sdc
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(PNR_DIR)/$(1)/$(1)_%.lib: $(PNR_DIR)/$(1)/5_final.odb $(PNR_DIR)/$(1)/views.sdc flow/views.tcl
	@echo "$$* view of $(1)"
	@$$(call pnr_env,$(1)) VIEW_SDC=$(PNR_DIR)/$(1)/views.sdc CORNER=$$* $(PNR) -threads $(THREADS) -exit flow/views.tcl \
	  > $(PNR_DIR)/$(1)/views_$$*.log 2>&1 || { tail -n 30 $(PNR_DIR)/$(1)/views_$$*.log; exit 1; }

$(PNR_DIR)/$(1)/$(1).lef: $(PNR_DIR)/$(1)/$(1)_slow.lib

endef

$(foreach part,$(PNR_PARTITIONS),$(eval $(call pnr_views,$(part))))

# Every level to GDS, partitions first
.PHONY: layout

layout: $(foreach level,$(LEVELS),$(PNR_DIR)/$(level)/5_final.gds) picture-final

# ----------------------------------------------------------------------------
# Flat timing, picture and CI
# ----------------------------------------------------------------------------

.PHONY: pnr flat-timing clock-report check-layout picture picture-final ci-place

pnr: $(foreach level,$(LEVELS),$(PNR_DIR)/$(level)/check_floorplan.pass) flat-timing picture

# Flat timing of the latest stage that every level has reached, one mode
# and corner a session
FLAT_RUNS := func_slow func_fast shift_slow shift_fast

flat-timing: $(foreach run,$(FLAT_RUNS),$(PNR_DIR)/flat/flat_$(run).log)

$(PNR_DIR)/flat/flat_%.log: FORCE scripts/flat_timing.tcl scripts/flat_design.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) THREADS=$(THREADS) \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  $(PNR) -threads $(THREADS) -exit scripts/flat_timing.tcl > $@ 2>&1 || { tail -n 30 $@; exit 1; }
	grep -h '^flat:' $@

# Skew and insertion delay across the hierarchy
clock-report: $(PNR_DIR)/flat/clock_slow.log $(PNR_DIR)/flat/clock_fast.log

$(PNR_DIR)/flat/clock_%.log: FORCE scripts/clock_report.tcl scripts/flat_design.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) THREADS=$(THREADS) CORNER=$* \
	  $(PNR) -threads $(THREADS) -exit scripts/clock_report.tcl > $@ 2>&1 || { tail -n 30 $@; exit 1; }
	grep -h '^clock_report:' $@

# SLVT share, routing layers and the keep-out on the routed DEFs
check-layout:
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) tclsh scripts/check_layout.tcl

picture: $(PNR_DIR)/fumarole_rob/2_place.png
picture-final: $(PNR_DIR)/fumarole_rob/5_final.png

# $(PNR_DIR)/fumarole_rob/STAGE.png draws every level's STAGE.def
$(PNR_DIR)/fumarole_rob/%.png: flow/picture.py $(foreach level,$(LEVELS),$(PNR_DIR)/$(level)/%.def) $(LEFS_fumarole_rob)
	PLATFORM_DIR=$(PLATFORM_DIR) PNR_DIR=$(PNR_DIR) STAGE=$* IMAGE=$@ IMAGE_WIDTH=1600 \
	  $(PYTHON) flow/picture.py > $(@D)/picture_$*.log 2>&1 || { tail -n 30 $(@D)/picture_$*.log; exit 1; }

# The main partition through placement, with the stage checks and the
# floorplan check; the DEF feeds the early sign-off run and the netlist the
# equivalence proof.
ci-place: $(PNR_DIR)/rob_bank/check_floorplan.pass $(PNR_DIR)/rob_bank/2_place.def $(PNR_DIR)/rob_bank/2_place.v

# ----------------------------------------------------------------------------
# Pin order
# ----------------------------------------------------------------------------

.PHONY: pin-order

# Every signal pin of each level with its edge and place, from the final DEF
pin-order: $(foreach level,$(LEVELS),$(PNR_DIR)/$(level)/pin_order.csv)

$(PNR_DIR)/%/pin_order.csv: $(PNR_DIR)/%/5_final.def scripts/pin_order.py
	$(PYTHON) scripts/pin_order.py $< $@

# ----------------------------------------------------------------------------
# Revision B1: metal-only change of revision B's top
# ----------------------------------------------------------------------------

# The change stage edits revision B's routed top on its spare cells, with
# revision B's partitions, and writes revision B1's database, DEF, netlist
# and GDS. Its edits name the final nets of release 1.3's revision B top,
# so it runs at commit 506229a and stays out of make signoff and CI.
ifeq ($(REV),b)
ECO_DIR   := build/b1/pnr/fumarole_rob
ECO_EDITS := eco/revb1/edits.tcl

.PHONY: metal-eco

metal-eco: $(ECO_DIR)/5_final.gds

$(ECO_DIR)/5_final.sha: FORCE $(PNR_DIR)/fumarole_rob/5_final.odb $(VIEWS_fumarole_rob)
	$(call stamp,$(PNR_DIR)/fumarole_rob/5_final.odb $(VIEWS_fumarole_rob) constraints/fumarole_rob.func.sdc \
	  flow/metal_eco.tcl flow/spares.tcl $(ECO_EDITS) $(call level_settings,fumarole_rob) $(FLOW_COMMON),metal $(THREADS))

# The partitions of revision B and the top's scan chains stand beside the
# changed top, so that the checks of the hierarchy run on revision B1 too.
$(ECO_DIR)/5_final.odb: $(ECO_DIR)/5_final.sha
	@echo "metal change of fumarole_rob"
	@$(call pnr_env,fumarole_rob) RESULTS=$(ECO_DIR) START_DB=$(PNR_DIR)/fumarole_rob/5_final.odb EDITS=$(ECO_EDITS) \
	  $(PNR) -threads $(THREADS) -exit flow/metal_eco.tcl > $(ECO_DIR)/metal_eco.log 2>&1 \
	  || { tail -n 30 $(ECO_DIR)/metal_eco.log; exit 1; }
	cp $(PNR_DIR)/fumarole_rob/scan_chains.txt $(ECO_DIR)/scan_chains.txt
	$(foreach part,$(PARTITIONS),ln -sfn ../../b/pnr/$(part) $(dir $(ECO_DIR))$(part) &&) true

$(ECO_DIR)/5_final.def $(ECO_DIR)/5_final.v $(ECO_DIR)/5_final.spef: $(ECO_DIR)/5_final.odb

$(ECO_DIR)/5_final_gds.sha: FORCE $(ECO_DIR)/5_final.odb $(GDS_fumarole_rob) $(LEFS_fumarole_rob)
	$(call stamp,$(ECO_DIR)/5_final.def flow/stream.py $(GDS_fumarole_rob) $(LEFS_fumarole_rob) $(CELL_GDS) $(CELL_LEFS),metal $(GDS_EMPTY))

$(ECO_DIR)/5_final.gds: $(ECO_DIR)/5_final_gds.sha
	PLATFORM_DIR=$(PLATFORM_DIR) DEF=$(ECO_DIR)/5_final.def GDS=$@ ALLOW_EMPTY="$(GDS_EMPTY)" \
	  LEFS="$(CELL_LEFS) $(LEFS_fumarole_rob)" LAYOUTS="$(CELL_GDS) $(GDS_fumarole_rob)" \
	  $(PYTHON) flow/stream.py > $(ECO_DIR)/5_final_gds.log 2>&1 || { tail -n 30 $(ECO_DIR)/5_final_gds.log; exit 1; }
endif
