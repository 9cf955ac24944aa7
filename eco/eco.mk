# End-of-pass interrupt, built as an ECO on release 1.1's routed top

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/*.patch)
ECO_FROZEN_SOURCES := $(shell find rtl tb model -type f | sort)

# Patched copy of the RTL, bench and model
$(ECO_DIR)/.src.stamp: private STAMP_SETTINGS = $(ECO_PATCHES)
$(ECO_DIR)/.src.stamp: $(ECO_PATCHES) $(ECO_FROZEN_SOURCES) design.json designs/me_core.json \
    eco/design_json.py eco/core_unchanged.py FORCE
	$(update_stamp)

# The patched copy, the top's and me_core's design.json over it, and a proof
# that the patches leave me_core's logic as release 1.1 built it (they may
# change an assertion there, which synthesis drops), since the ECO reuses
# me_core's database, GDS and views
$(ECO_DIR)/design.json: $(ECO_DIR)/.src.stamp
	rm -rf $(ECO_SRC) $@ $(ECO_DIR)/me_core.json
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	python3 eco/core_unchanged.py designs/me_core.json $(ECO_SRC) $(ECO_DIR)/core_unchanged.txt
	python3 eco/design_json.py designs/me_core.json build/eco/src $(ECO_DIR)/me_core.json
	python3 eco/design_json.py design.json build/eco/src $@

.PHONY: eco-src
eco-src: $(ECO_DIR)/design.json

# Stages of the ECO's top
ECO_TOP_DIR := $(ECO_DIR)/gumweed_me
ECO_RTL_LIST := python3 -c 'import json, os, sys; print(" ".join(name for name in json.load(open(sys.argv[1]))["files"] \
  if not os.path.basename(name).startswith(("RM_IHPSG13", "sg13g2"))))'

# Synthesis of the patched top with the release's script. The stamp hashes
# the patched RTL as the copy holds it when the stamp is made, so that a
# change of the bench or model patch alone does not synthesize again.
ECO_RTL = $(shell test -f $(ECO_DIR)/design.json && $(ECO_RTL_LIST) $(ECO_DIR)/design.json)
$(ECO_TOP_DIR)/.synth.stamp: private STAMP_SETTINGS = $(gumweed_me_BLACKBOXES) $(CLOCK_PERIOD_PS)
$(ECO_TOP_DIR)/.synth.stamp: $(ECO_DIR)/design.json $(ECO_RTL) flow/synth.tcl flow/abc_delay.script FORCE
	$(update_stamp)

$(ECO_TOP_DIR)/1_synth.v: $(ECO_TOP_DIR)/.synth.stamp
	@mkdir -p $(@D)/logs
	DESIGN=gumweed_me BUILD_DIR=$(@D) RTL_FILES="$$($(ECO_RTL_LIST) $(ECO_DIR)/design.json)" \
	  BLACKBOX_MODULES="$(gumweed_me_BLACKBOXES)" CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) \
	  $(YOSYS) -c flow/synth.tcl > $(@D)/logs/1_synth.log
	@cat $(@D)/reports/synth_cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_TOP_DIR)/1_synth.v

# The ECO's sessions are held to four cores. The release's scripts set eight
# threads when they read the views, so the cores are fixed as well.
ECO_THREADS := 4
ECO_OPENROAD := taskset -c 0-$(shell echo $$(($(ECO_THREADS) - 1))) openroad -exit -no_init -threads $(ECO_THREADS)
ECO_START := $(BUILD)/gumweed_me/6_final.odb
ECO_BASE_SYNTH := $(BUILD)/gumweed_me/1_synth.v
ECO_ENV = DESIGN=gumweed_me SDC_FILES="$(gumweed_me_SDC)" $(gumweed_me_ENV)

# The ECO stage on release 1.1's final top
$(ECO_TOP_DIR)/.eco.stamp: $(ECO_TOP_DIR)/1_synth.v $(ECO_BASE_SYNTH) $(ECO_START) $(gumweed_me_SDC) \
    flow/gumweed_me/eco_pass_done.tcl eco/eco_cones.py flow/scan_chains.tcl flow/extract.tcl flow/extract_db.tcl \
    flow/report_timing.tcl $(FLOW_COMMON) $(gumweed_me_VIEWS) FORCE
	$(update_stamp)

$(ECO_TOP_DIR)/5_3_eco.odb: $(ECO_TOP_DIR)/.eco.stamp
	@mkdir -p $(@D)/logs
	$(ECO_ENV) BUILD_DIR=$(@D) START_DB=$(ECO_START) BASE_SYNTH=$(ECO_BASE_SYNTH) ECO_THREADS=$(ECO_THREADS) \
	  $(ECO_OPENROAD) flow/gumweed_me/eco_pass_done.tcl > $(@D)/logs/5_3_eco.log

# Final database, netlists and extraction with the release's script
$(ECO_TOP_DIR)/.final.stamp: $(ECO_TOP_DIR)/5_3_eco.odb $(gumweed_me_SDC) flow/final.tcl flow/grid_vias.tcl flow/extract.tcl \
    flow/report_timing.tcl $(FLOW_COMMON) $(gumweed_me_VIEWS) FORCE
	$(update_stamp)

$(ECO_TOP_DIR)/6_final.odb: $(ECO_TOP_DIR)/.final.stamp
	$(ECO_ENV) BUILD_DIR=$(@D) $(ECO_OPENROAD) flow/final.tcl > $(@D)/logs/6_final.log

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/6_final.odb flow/stream_gds.py $(gumweed_me_GDS)
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_TOP_DIR)/6_final.def -rd top=gumweed_me \
	  -rd lyt=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt -rd map_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map \
	  -rd lefs="$(KIT_LEFS) $(gumweed_me_LEFS)" -rd gds_files="$(KIT_GDS) $(gumweed_me_GDS)" \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd out=$@ > $(ECO_TOP_DIR)/logs/6_gds.log

# The top's LEF, Liberty and SDC views, with the release's scripts
ECO_HANDOFF_DIR := $(ECO_DIR)/handoff
ECO_VIEWS := $(ECO_HANDOFF_DIR)/gumweed_me.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_DIR)/gumweed_me_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(ECO_HANDOFF_DIR)/sdc/gumweed_me_$(mode).sdc)

$(ECO_TOP_DIR)/.views.stamp: $(ECO_TOP_DIR)/6_final.odb $(HANDOFF_SDC) $(gumweed_me_VIEWS) flow/handoff_abstract.tcl \
    flow/handoff_lib.tcl flow/handoff_sdc.tcl flow/abstract_pins.py flow/extract.tcl $(FLOW_COMMON) FORCE
	$(update_stamp)

$(ECO_HANDOFF_DIR)/gumweed_me.lef: $(ECO_TOP_DIR)/.views.stamp
	@mkdir -p $(@D)
	DESIGN=gumweed_me BUILD_DIR=$(ECO_TOP_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) \
	  $(ECO_OPENROAD) flow/handoff_abstract.tcl > $(ECO_TOP_DIR)/logs/handoff_abstract.log

$(ECO_HANDOFF_DIR)/gumweed_me_%.lib: $(ECO_TOP_DIR)/.views.stamp
	@mkdir -p $(@D)
	$(ECO_ENV) BUILD_DIR=$(ECO_TOP_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) CORNER=$* \
	  $(ECO_OPENROAD) flow/handoff_lib.tcl > $(ECO_TOP_DIR)/logs/handoff_lib_$*.log

$(ECO_HANDOFF_DIR)/sdc/gumweed_me_%.sdc: $(ECO_TOP_DIR)/.views.stamp
	@mkdir -p $(@D)
	DESIGN=gumweed_me BUILD_DIR=$(ECO_TOP_DIR) HANDOFF_DIR=$(ECO_HANDOFF_DIR) MODE=$* $(gumweed_me_ENV) \
	  $(ECO_OPENROAD) flow/handoff_sdc.tcl > $(ECO_TOP_DIR)/logs/handoff_sdc_$*.log

.PHONY: eco-route eco-final eco-gds eco-views eco-top
eco-route: $(ECO_TOP_DIR)/5_3_eco.odb
eco-final: $(ECO_TOP_DIR)/6_final.odb
eco-gds: $(ECO_TOP_DIR)/6_final.gds
eco-views: $(ECO_VIEWS)
eco-top: eco-gds eco-views

# The ECO's changes to the top's placement, for the run records: added cells
# magenta, removed ones outlined, around the cells that the ECO touched
.PHONY: picture-eco
picture-eco:
	test -f $(ECO_TOP_DIR)/6_final.def && test -f $(BUILD)/gumweed_me/6_final.def
	klayout -zz -r flow/eco_picture.py -rd base_def=$(BUILD)/gumweed_me/6_final.def \
	  -rd eco_def=$(ECO_TOP_DIR)/6_final.def -rd lefs="$(KIT_LEFS) $(ME_CORE_VIEW_DIR)/me_core.lef" \
	  -rd png=runs/gumweed_me_eco.png -rd width=1000 -rd height=160
