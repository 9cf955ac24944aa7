# Gumweed-ME physical flow: one script per stage, one checkpoint per stage

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export FLOW_DIR := $(CURDIR)/flow

BUILD := $(CURDIR)/build
THREADS := 8
YOSYS := yosys
OPENROAD := openroad -exit -no_init -threads $(THREADS)

me_core_BLACKBOXES :=
gumweed_me_BLACKBOXES := me_core
CLOCK_PERIOD_PS := 9708

# Files that every OpenROAD stage reads
FLOW_COMMON := flow/platform.tcl flow/outline.tcl

# A stage reruns when the content of its inputs changes, not their dates:
# its stamp holds a hash of the inputs and is rewritten only when that
# hash differs.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo "$(STAMP_SETTINGS)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# Cell views for the GDS. The SRAM layouts hold a few empty bit-cell
# helper cells of their own.
SRAM_SIZES := 1024x32 512x32 256x32
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach size,$(SRAM_SIZES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_$(size)_c2_bm_bist.lef)
KIT_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(foreach size,$(SRAM_SIZES),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_$(size)_c2_bm_bist.gds)
GDS_ALLOW_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Stages of one level
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_RTL = $$(shell python3 flow/design_files.py $(1))
$(1)_SDC = $$(shell python3 flow/design_files.py --sdc $(1))
$(1)_FLOOR := $$(wildcard $$(foreach part,outline macros pins pdn,flow/$(1)/$$(part).tcl))
$(1)_CLOCK := $$(wildcard flow/$(1)/clock_*.tcl)
$(1)_ROUTE := $$(wildcard flow/$(1)/route.tcl)
$(1)_ECO := $$(wildcard flow/$(1)/eco.tcl)

$$($(1)_DIR)/.synth.stamp: private STAMP_SETTINGS = $$($(1)_BLACKBOXES) $(CLOCK_PERIOD_PS)
$$($(1)_DIR)/.synth.stamp: $$($(1)_RTL) flow/synth.tcl flow/abc_delay.script flow/design_files.py FORCE
	$$(update_stamp)

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/.synth.stamp
	@mkdir -p $$(@D)/logs
	DESIGN=$(1) BUILD_DIR=$$(@D) RTL_FILES="$$($(1)_RTL)" BLACKBOX_MODULES="$$($(1)_BLACKBOXES)" \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(YOSYS) -c flow/synth.tcl > $$(@D)/logs/1_synth.log
	@cat $$(@D)/reports/synth_cells.txt

$$($(1)_DIR)/.floorplan.stamp: $$($(1)_DIR)/1_synth.v $$($(1)_SDC) flow/floorplan.tcl $$($(1)_FLOOR) $(FLOW_COMMON) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$$($(1)_DIR)/2_floorplan.odb: $$($(1)_DIR)/.floorplan.stamp
	DESIGN=$(1) BUILD_DIR=$$(@D) SDC_FILES="$$($(1)_SDC)" $$($(1)_ENV) \
	  $(OPENROAD) flow/floorplan.tcl > $$(@D)/logs/2_floorplan.log

$$($(1)_DIR)/.spares.stamp: $$($(1)_DIR)/2_floorplan.odb flow/spare_cells.tcl flow/$(1)/spares.tcl $(FLOW_COMMON) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$$($(1)_DIR)/2_spares.odb: $$($(1)_DIR)/.spares.stamp
	DESIGN=$(1) BUILD_DIR=$$(@D) $$($(1)_ENV) \
	  $(OPENROAD) flow/spare_cells.tcl > $$(@D)/logs/2_spares.log

$$($(1)_DIR)/.gpl.stamp: $$($(1)_DIR)/2_spares.odb $$($(1)_SDC) flow/global_place.tcl flow/scan_chains.tcl $(FLOW_COMMON) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$$($(1)_DIR)/3_1_gpl.odb: $$($(1)_DIR)/.gpl.stamp
	DESIGN=$(1) BUILD_DIR=$$(@D) SDC_FILES="$$($(1)_SDC)" $$($(1)_ENV) \
	  $(OPENROAD) flow/global_place.tcl > $$(@D)/logs/3_1_gpl.log

$$($(1)_DIR)/.place.stamp: $$($(1)_DIR)/3_1_gpl.odb $$($(1)_SDC) flow/detail_place.tcl flow/report_timing.tcl $(FLOW_COMMON) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$$($(1)_DIR)/3_place.odb: $$($(1)_DIR)/.place.stamp
	DESIGN=$(1) BUILD_DIR=$$(@D) SDC_FILES="$$($(1)_SDC)" $$($(1)_ENV) \
	  $(OPENROAD) flow/detail_place.tcl > $$(@D)/logs/3_place.log

$$($(1)_DIR)/.cts.stamp: $$($(1)_DIR)/3_place.odb $$($(1)_SDC) flow/clock_tree.tcl $$($(1)_CLOCK) flow/report_timing.tcl $(FLOW_COMMON) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$$($(1)_DIR)/4_cts.odb: $$($(1)_DIR)/.cts.stamp
	DESIGN=$(1) BUILD_DIR=$$(@D) SDC_FILES="$$($(1)_SDC)" $$($(1)_ENV) \
	  $(OPENROAD) flow/clock_tree.tcl > $$(@D)/logs/4_cts.log

$$($(1)_DIR)/.grt.stamp: $$($(1)_DIR)/4_cts.odb $$($(1)_SDC) flow/global_route.tcl flow/sram_diodes.tcl $$($(1)_ROUTE) flow/report_timing.tcl $(FLOW_COMMON) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$$($(1)_DIR)/5_1_grt.odb: $$($(1)_DIR)/.grt.stamp
	DESIGN=$(1) BUILD_DIR=$$(@D) SDC_FILES="$$($(1)_SDC)" $$($(1)_ENV) \
	  $(OPENROAD) flow/global_route.tcl > $$(@D)/logs/5_1_grt.log

$$($(1)_DIR)/.route.stamp: $$($(1)_DIR)/5_1_grt.odb flow/detail_route.tcl $(FLOW_COMMON) FORCE
	$$(update_stamp)

$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/.route.stamp
	DESIGN=$(1) BUILD_DIR=$$(@D) SDC_FILES="$$($(1)_SDC)" $$($(1)_ENV) \
	  $(OPENROAD) flow/detail_route.tcl > $$(@D)/logs/5_2_route.log

$$($(1)_DIR)/.eco.stamp: $$($(1)_DIR)/5_2_route.odb $$($(1)_SDC) flow/eco.tcl flow/late_leaves.tcl flow/sram_diodes.tcl flow/extract.tcl flow/extract_db.tcl $$($(1)_ECO) $$($(1)_CLOCK) flow/report_timing.tcl $(FLOW_COMMON) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/.eco.stamp
	DESIGN=$(1) BUILD_DIR=$$(@D) SDC_FILES="$$($(1)_SDC)" $$($(1)_ENV) \
	  $(OPENROAD) flow/eco.tcl > $$(@D)/logs/5_3_eco.log

$$($(1)_DIR)/.final.stamp: $$($(1)_DIR)/5_3_eco.odb $$($(1)_SDC) flow/final.tcl flow/grid_vias.tcl flow/extract.tcl flow/report_timing.tcl $$($(1)_CLOCK) $(FLOW_COMMON) $$($(1)_VIEWS) FORCE
	$$(update_stamp)

$$($(1)_DIR)/6_final.odb: $$($(1)_DIR)/.final.stamp
	DESIGN=$(1) BUILD_DIR=$$(@D) SDC_FILES="$$($(1)_SDC)" $$($(1)_ENV) \
	  $(OPENROAD) flow/final.tcl > $$(@D)/logs/6_final.log

$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/6_final.odb flow/stream_gds.py $$($(1)_GDS)
	klayout -zz -r flow/stream_gds.py -rd def_file=$$($(1)_DIR)/6_final.def -rd top=$(1) \
	  -rd lyt=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lefs="$(KIT_LEFS) $$($(1)_LEFS)" -rd gds_files="$(KIT_GDS) $$($(1)_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$$@ > $$($(1)_DIR)/logs/6_gds.log

.PHONY: synth-$(1) floorplan-$(1) spares-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1)
synth-$(1): $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_floorplan.odb
spares-$(1): $$($(1)_DIR)/2_spares.odb
place-$(1): $$($(1)_DIR)/3_place.odb
cts-$(1): $$($(1)_DIR)/4_cts.odb
grt-$(1): $$($(1)_DIR)/5_1_grt.odb
route-$(1): $$($(1)_DIR)/5_2_route.odb
eco-$(1): $$($(1)_DIR)/5_3_eco.odb
final-$(1): $$($(1)_DIR)/6_final.odb
gds-$(1): $$($(1)_DIR)/6_final.gds
endef

# The top reads me_core as a hardened block, from views of its placed database
ME_CORE_VIEW_DIR := $(BUILD)/me_core/views
gumweed_me_LEFS = $(ME_CORE_VIEW_DIR)/me_core.lef
gumweed_me_GDS = $(BUILD)/me_core/6_final.gds
gumweed_me_VIEWS = $(ME_CORE_VIEW_DIR)/me_core.lef $(ME_CORE_VIEW_DIR)/me_core_slow.lib $(ME_CORE_VIEW_DIR)/me_core_typ.lib $(ME_CORE_VIEW_DIR)/me_core_fast.lib
gumweed_me_ENV = EXTRA_LEFS=$(ME_CORE_VIEW_DIR)/me_core.lef \
  EXTRA_LIBS_SLOW=$(ME_CORE_VIEW_DIR)/me_core_slow.lib EXTRA_LIBS_TYP=$(ME_CORE_VIEW_DIR)/me_core_typ.lib \
  EXTRA_LIBS_FAST=$(ME_CORE_VIEW_DIR)/me_core_fast.lib

$(foreach level,me_core gumweed_me,$(eval $(call level_rules,$(level))))

# The top can start early from the partition's clock tree database
# (ME_CORE_VIEW_STAGE=4_cts, estimated wires); hand-off views come from
# 6_final and its extraction.
ME_CORE_VIEW_STAGE ?= 6_final
$(BUILD)/me_core/.views.stamp: private STAMP_SETTINGS = $(ME_CORE_VIEW_STAGE)
$(BUILD)/me_core/.views.stamp: $(BUILD)/me_core/$(ME_CORE_VIEW_STAGE).odb $(me_core_SDC) flow/abstract.tcl flow/abstract_pins.py $(FLOW_COMMON) FORCE
	$(update_stamp)

# One session a corner: with several corners loaded, every view would get
# the slow corner's clock to output
$(ME_CORE_VIEW_DIR)/me_core.lef: $(BUILD)/me_core/.views.stamp
	@mkdir -p $(@D)
	for corner in slow typ fast; do \
	  DESIGN=me_core BUILD_DIR=$(BUILD)/me_core SDC_FILES="$(me_core_SDC)" CORNER=$$corner VIEW_STAGE=$(ME_CORE_VIEW_STAGE) \
	    $(OPENROAD) flow/abstract.tcl > $(BUILD)/me_core/logs/views_$$corner.log || exit 1; \
	done

$(ME_CORE_VIEW_DIR)/me_core_slow.lib $(ME_CORE_VIEW_DIR)/me_core_typ.lib $(ME_CORE_VIEW_DIR)/me_core_fast.lib: $(ME_CORE_VIEW_DIR)/me_core.lef

# Hand-off views of the top for the chip, from the signed-off databases.
# The LEF, each corner's Liberty and each mode's SDC are written in OpenROAD
# sessions of their own, and the rest are copies.
HANDOFF_BUILD := $(BUILD)/gumweed_me
HANDOFF_CONFIG := gumweed_me
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_SUMMARY := $(BUILD)/make_signoff/summary.txt
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func me_off shift
HANDOFF_SPEF_LEVELS := me_core gumweed_me
HANDOFF_SPEF_BUILD_me_core := $(BUILD)/me_core
HANDOFF_SPEF_BUILD_gumweed_me := $(HANDOFF_BUILD)
HANDOFF_SPEF_SUFFIX_slow := _slow
HANDOFF_SPEF_SUFFIX_typ :=
HANDOFF_SPEF_SUFFIX_fast := _fast
HANDOFF_SPARE_LISTS := $(foreach level,me_core gumweed_me,$(HANDOFF_DIR)/spares/$(level)_spares.csv)
HANDOFF_REPORTS := $(foreach run,me_core $(HANDOFF_CONFIG),$(HANDOFF_DIR)/reports/$(run)_report.json)
HANDOFF_PORT_SDC := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/sdc/gumweed_me_$(mode)_$(corner)_ports.sdc))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,gumweed_me.gds gumweed_me.v gumweed_me_pg.v gumweed_me.lef gumweed_me.upf) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/gumweed_me_$(corner).lib) \
  $(foreach level,$(HANDOFF_SPEF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(level)_$(corner).spef)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/gumweed_me_$(mode).sdc) \
  $(HANDOFF_PORT_SDC) \
  $(HANDOFF_SPARE_LISTS) \
  $(HANDOFF_REPORTS)
HANDOFF_TOP_SPEF := $(foreach suffix,_slow _fast,$(HANDOFF_BUILD)/6_final$(suffix).spef) $(HANDOFF_BUILD)/6_final.spef
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),constraints/gumweed_me_$(mode).sdc)

$(HANDOFF_BUILD)/.handoff.stamp: $(HANDOFF_BUILD)/6_final.odb $(HANDOFF_TOP_SPEF) $(HANDOFF_SDC) $(gumweed_me_VIEWS) \
    flow/handoff_abstract.tcl flow/handoff_lib.tcl flow/handoff_sdc.tcl flow/handoff_sdc_ports.tcl flow/abstract_pins.py flow/extract.tcl \
    $(FLOW_COMMON) FORCE
	$(update_stamp)

$(HANDOFF_DIR)/gumweed_me.lef: $(HANDOFF_BUILD)/.handoff.stamp
	@mkdir -p $(@D) $(HANDOFF_BUILD)/logs
	DESIGN=gumweed_me BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(OPENROAD) flow/handoff_abstract.tcl > $(HANDOFF_BUILD)/logs/handoff_abstract.log

# One session a corner, as for me_core's views
$(HANDOFF_DIR)/gumweed_me_%.lib: $(HANDOFF_BUILD)/.handoff.stamp
	@mkdir -p $(@D) $(HANDOFF_BUILD)/logs
	DESIGN=gumweed_me BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) SDC_FILES="$(gumweed_me_SDC)" CORNER=$* $(gumweed_me_ENV) \
	  $(OPENROAD) flow/handoff_lib.tcl > $(HANDOFF_BUILD)/logs/handoff_lib_$*.log

$(HANDOFF_DIR)/sdc/gumweed_me_%.sdc: $(HANDOFF_BUILD)/.handoff.stamp
	@mkdir -p $(@D) $(HANDOFF_BUILD)/logs
	DESIGN=gumweed_me BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) MODE=$* $(gumweed_me_ENV) \
	  $(OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_BUILD)/logs/handoff_sdc_$*.log

# Each mode at each corner in port terms, with that corner's mean clock
# arrival; the stem is MODE_CORNER
$(HANDOFF_PORT_SDC): $(HANDOFF_DIR)/sdc/gumweed_me_%_ports.sdc: $(HANDOFF_BUILD)/.handoff.stamp
	@mkdir -p $(@D) $(HANDOFF_BUILD)/logs
	DESIGN=gumweed_me BUILD_DIR=$(HANDOFF_BUILD) HANDOFF_DIR=$(HANDOFF_DIR) \
	  MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CORNER=$(lastword $(subst _, ,$*)) $(gumweed_me_ENV) \
	  $(OPENROAD) flow/handoff_sdc_ports.tcl > $(HANDOFF_BUILD)/logs/handoff_sdc_$*_ports.log

# Spare cells of each level, for a later metal-only ECO
$(HANDOFF_SPARE_LISTS): $(HANDOFF_DIR)/spares/%_spares.csv: $(BUILD)/%/6_final.odb flow/spare_list.tcl
	@mkdir -p $(@D)
	SPARE_DB=$< SPARE_LIST=$@ $(OPENROAD) flow/spare_list.tcl > $(BUILD)/$*/logs/handoff_spares.log

# Copies
$(HANDOFF_DIR)/gumweed_me.gds: $(HANDOFF_BUILD)/6_final.gds
$(HANDOFF_DIR)/gumweed_me.v: $(HANDOFF_BUILD)/6_final.v
$(HANDOFF_DIR)/gumweed_me_pg.v: $(HANDOFF_BUILD)/6_final_pg.v
$(HANDOFF_DIR)/gumweed_me.upf: flow/upf/gumweed_me.upf
$(foreach level,$(HANDOFF_SPEF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(HANDOFF_DIR)/spef/$(level)_$(corner).spef: $(HANDOFF_SPEF_BUILD_$(level))/6_final$(HANDOFF_SPEF_SUFFIX_$(corner)).spef)))
$(foreach run,me_core $(HANDOFF_CONFIG),$(eval $(HANDOFF_DIR)/reports/$(run)_report.json: $(BUILD)/signoff/$(run)/report.json))
$(filter-out %.lef %.lib %.sdc %.csv,$(HANDOFF_VIEWS)):
	@mkdir -p $(@D)
	cp $< $@

# The own checks' verdicts go along when make signoff has written them
.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@rm -f $(HANDOFF_DIR)/reports/own_checks.txt
	@if grep -E '^(PASS|FAIL) check_' $(HANDOFF_SUMMARY) > $(HANDOFF_DIR)/reports/own_checks.txt 2> /dev/null; then \
	  echo "handoff: $$(wc -l < $(HANDOFF_DIR)/reports/own_checks.txt) own checks' verdicts from $(HANDOFF_SUMMARY)"; \
	else \
	  rm -f $(HANDOFF_DIR)/reports/own_checks.txt; \
	  echo "handoff: no own checks' verdicts in $(HANDOFF_SUMMARY)"; \
	fi
	@missing=0; \
	for view in $(HANDOFF_VIEWS); do \
	  if [ ! -s $$view ]; then echo "handoff: $$view is missing or empty"; missing=1; fi; \
	done; \
	[ $$missing -eq 0 ] && echo "handoff: $(words $(HANDOFF_VIEWS)) views of the top in $(HANDOFF_DIR)"

# Picture of the placed partition for the run records

runs/me_core_placed.png: $(BUILD)/me_core/3_place.odb flow/write_def.tcl flow/layout_picture.py
	DESIGN=me_core BUILD_DIR=$(BUILD)/me_core ODB=$< DEF=$(BUILD)/me_core/3_place.def $(OPENROAD) flow/write_def.tcl > /dev/null
	klayout -zz -r flow/layout_picture.py -rd def_file=$(BUILD)/me_core/3_place.def -rd png=$@ \
	  -rd width=1100 -rd height=680 -rd lefs="$(KIT_LEFS)"

# Pictures of both levels' final GDS
runs/%_final.png: $(BUILD)/%/6_final.gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds=$< -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd png=$@ -rd width=900 -rd height=560

# Placement of both levels in one picture: AON cells orange, the window
# path green, the rest of me_core blue, clock buffers red, SRAMs grey
runs/gumweed_me_placement.png: $(BUILD)/gumweed_me/6_final.odb $(BUILD)/me_core/6_final.odb flow/placement_picture.py
	klayout -zz -r flow/placement_picture.py -rd top_def=$(BUILD)/gumweed_me/6_final.def -rd core_def=$(BUILD)/me_core/6_final.def \
	  -rd lefs="$(KIT_LEFS)" -rd png=$@ -rd width=900 -rd height=580

.PHONY: views-me_core ci-flow picture-me_core pictures
picture-me_core: runs/me_core_placed.png
pictures: runs/me_core_final.png runs/gumweed_me_final.png runs/gumweed_me_placement.png
views-me_core: $(ME_CORE_VIEW_DIR)/me_core.lef

# CI: the partition from RTL through global placement, held to its constraints
ci-flow: $(BUILD)/me_core/3_1_gpl.odb
	DESIGN=me_core BUILD_DIR=$(BUILD)/me_core SDC_FILES="$(me_core_SDC)" \
	  $(OPENROAD) scripts/check_placed.tcl > $(BUILD)/me_core/logs/ci_check.log
	@tail -n 20 $(BUILD)/me_core/logs/ci_check.log

# Our own checks beside the sign-off command
include checks/checks.mk

# Both levels to GDS, the signoff command on each and our own checks; takes
# hours
.PHONY: signoff
signoff:
	scripts/make_signoff.sh
