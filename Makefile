# Strip hit reconstructor, level shr: synthesis, layout and checks
#
# Each layout stage runs the router on flow/STAGE.tcl from the project root. The script takes its inputs
# from the environment (GRADE, RESULTS_DIR, NETLIST, SDC_FILE, PLATFORM_DIR, SRAM_DIR, TECH_LEF, SC_LEF,
# MACRO_LEFS, SLOW_LIB_FILES, FAST_LIB_FILES, NUM_CORES), reads the previous stage's checkpoint
# $(RESULTS_DIR)/PREVIOUS.odb and writes its own $(RESULTS_DIR)/STAGE.odb, with a DEF beside it where a
# check reads one. The stages read the functional constraints with the layout's additions.
#
# GRADE=117 (the default) builds the 117.5 MHz grade and GRADE=135 the 135 MHz grade. The grades share the RTL
# and differ in their core period, flow settings and layout. RELEASE=2.0, the 117.5 MHz grade's default, lays
# out rtl/ in build/shr_lp, and RELEASE=2.1, the 135 MHz grade's default, lays out the same rtl/ in
# build/shr_135_lp. RELEASE=1.1 builds a grade's release 1.1 layout in build/shr or build/shr_135 from release
# 1.1's sources, which make recovers from rtl/ by reversing the later releases' patches, and the ECOs of releases
# 1.2 and 1.3 start from that layout. RELEASE=3.0 lays out rtl/ at the 117.5 MHz grade in the compact outline,
# in build/shr_compact. GRADE=150 builds the 150 MHz derivative (release 4.0), whose design description
# configures rtl/ with the corner-turn banks and the pedestal table in pairs of 256-word macros, in build/shr_150.
#
# A step is redone when the content of its sources changes, not their dates. It depends on a stamp file
# that holds the sha256 of its sources and is rewritten only when that sum changes.

include tools/tools.mk

SHELL := /bin/bash
.DELETE_ON_ERROR:

DESIGN := shr
GRADE ?= 117
GRADES := 117 135 150
# The grades with releases 1.1 to 1.3 and their ECOs
RELEASED_GRADES := 117 135
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
# ECO=1 selects the grade's functional ECO of release 1.2, and ECO=metal its metal-only ECO of release 1.3:
# each has its own results folder, configuration and patched design
ECO ?=
ifneq ($(filter-out 1 metal,$(ECO)),)
$(error ECO=$(ECO) is neither 1 nor metal)
endif
# The mainline release of each grade, laid out from rtl/
MAIN_RELEASE := $(if $(filter 117,$(GRADE)),2.0,$(if $(filter 135,$(GRADE)),2.1,4.0))
RELEASE ?= $(MAIN_RELEASE)
# The 150 MHz derivative has no earlier release and no ECO
FAST := $(filter 150,$(GRADE))
ifneq ($(FAST),)
ifneq ($(RELEASE)$(ECO),4.0)
$(error GRADE=150 builds release 4.0 alone, with no ECO)
endif
endif
# The compact derivative of the 117.5 MHz grade
COMPACT_RELEASE := $(if $(filter 117,$(GRADE)),3.0)
ifeq ($(filter $(RELEASE),1.1 $(MAIN_RELEASE) $(COMPACT_RELEASE)),)
$(error RELEASE=$(RELEASE) is none of 1.1, $(MAIN_RELEASE) (the grade's mainline) $(COMPACT_RELEASE); the ECOs of releases 1.2 and 1.3 are ECO=1 and ECO=metal)
endif
COMPACT := $(if $(ECO),,$(filter $(COMPACT_RELEASE),$(RELEASE)))
LP := $(if $(ECO),,$(filter $(MAIN_RELEASE) $(COMPACT_RELEASE),$(RELEASE)))
GRADE_BASE := $(if $(filter 117,$(GRADE)),$(DESIGN),$(DESIGN)_$(GRADE))
GRADE_NAME := $(GRADE_BASE)$(if $(filter metal,$(ECO)),_metal_eco,$(if $(ECO),_eco,$(if $(COMPACT),_compact,$(if $(FAST),,$(if $(LP),_lp)))))
RESULTS_DIR := build/$(GRADE_NAME)
STAMPS := $(RESULTS_DIR)/stamps
SYNTH_DIR := $(RESULTS_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SIGNOFF_CONFIG := signoff/$(GRADE_NAME).toml
DESIGN_JSON := $(if $(and $(LP),$(filter 117,$(GRADE))),design.json,designs/$(GRADE_NAME).json)

# Constraints of the grade
# Each mode's file is read after the grade's core period. The build folder holds both joined, as sign-off
# reads them, and the layout's reading adds its own lines to the functional one.
GRADE_SDC := constraints/grade_$(GRADE).sdc
SDC_DIR := $(RESULTS_DIR)/constraints
SDC_FUNC := $(SDC_DIR)/$(DESIGN)_func.sdc
SDC_LAYOUT := $(SDC_DIR)/$(DESIGN)_layout.sdc
# The 150 MHz grade's shift-enable budget, read ahead of the shift constraints and the layout's additions
SCAN_ENABLE_SDC := $(if $(FAST),constraints/$(DESIGN)_scan_enable_150.sdc)
SDC_SOURCES := $(GRADE_SDC) constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_layout.sdc $(SCAN_ENABLE_SDC)

$(SDC_DIR)/$(DESIGN)_layout.sdc: $(SDC_FUNC) $(SCAN_ENABLE_SDC) constraints/$(DESIGN)_layout.sdc
	cat $^ > $@

$(SDC_DIR)/$(DESIGN)_shift.sdc: $(GRADE_SDC) $(SCAN_ENABLE_SDC) constraints/$(DESIGN)_shift.sdc
	@mkdir -p $(SDC_DIR)
	cat $^ > $@

$(SDC_DIR)/$(DESIGN)_%.sdc: $(GRADE_SDC) constraints/$(DESIGN)_%.sdc
	@mkdir -p $(SDC_DIR)
	cat $^ > $@

design = $(shell python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))')
RTL_FILES := $(call design," ".join(d["files"]))
BENCH_TOP := $(call design,d["bench"]["top"])
BENCH_FILES := $(call design," ".join(d["bench"]["files"]))
PERIOD_NS := $(call design,d["clocks"][0]["period_ns"])
DEFINES := $(call design," ".join(d.get("defines") or []))

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := $(if $(FAST),RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,RM_IHPSG13_1P_512x32_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist) RM_IHPSG13_1P_256x48_c2_bm_bist
MACRO_LEFS := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_GDS := $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)
SLOW_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FAST_LIB_FILES := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)

KIT_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  MACRO_MASTERS="$(MACROS)" MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIB_FILES="$(SLOW_LIB_FILES)" FAST_LIB_FILES="$(FAST_LIB_FILES)" \
  NUM_CORES=$(THREADS)
LAYOUT_ENV = $(KIT_ENV) GRADE=$(GRADE) RELEASE=$(if $(LP),$(RELEASE),1.1) RESULTS_DIR=$(RESULTS_DIR) NETLIST=$(NETLIST) SDC_FILE=$(SDC_LAYOUT) \
  CTS_ARGS="$(CTS_ARGS)"
CHECK_ENV = $(KIT_ENV) RESULTS_DIR=$(RESULTS_DIR) SDC_FILE=$(SDC_FUNC) DESIGN_JSON=$(DESIGN_JSON) PNR="$(PNR)" \
  NETLIST_SIM="$(NETLIST_SIM)" UTILIZATION_TARGET_PCT=$(if $(COMPACT),70,52) MACRO_INSTANCES=$(if $(FAST),10,7)

.PHONY: eco-source eco-frozen all synth scan stitch equiv equiv-layout bench early check-floorplan ci checks signoff gds picture views eco paths clean FORCE
FORCE:

all: synth

# Content stamps
# $(call stamp_rule,NAME,SOURCES) rewrites $(STAMPS)/NAME.sha256 only when the sum of SOURCES changes.
define stamp_rule
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS); sum=$$$$(sha256sum $(2) 2>&1 | sha256sum | cut -c1-64); \
	  [ -f $$@ ] && [ "$$$$(cat $$@)" = "$$$$sum" ] || echo "$$$$sum" > $$@
endef

# Release 1.1's sources
# rtl/ with the column qualifier's, the 150 MHz derivative's, release 2.0's, release 1.3's and release 1.2's
# patches reversed, in build/release_1.1, checked against the sums of release 1.1's files. scripts/release_patch.sh
# writes the qualifier's, the derivative's and release 2.0's patches and the sums.
MAIN_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RELEASE_1_1_DIR := build/release_1.1
# The column qualifier came after every release's frozen sources, so their copies have no such file
LATER_RTL_FILES := rtl/shr_isolation.sv rtl/shr_ct_qualify.sv
RELEASE_1_1_FILES := $(patsubst rtl/%,$(RELEASE_1_1_DIR)/rtl/%,$(filter-out $(LATER_RTL_FILES),$(MAIN_RTL_FILES)))
RELEASE_PATCHES := releases/column_qualifier.patch releases/derivative_150.patch releases/release_2.0.patch \
  eco/apb_scan_reset.patch eco/macro_inputs.patch
RELEASE_SOURCES := $(MAIN_RTL_FILES) $(RELEASE_PATCHES) releases/release_1.1.sha256
.PHONY: release-1.1-source

$(eval $(call stamp_rule,release_1.1,$(RELEASE_SOURCES)))

$(RELEASE_1_1_FILES) &: $(STAMPS)/release_1.1.sha256
	rm -rf $(RELEASE_1_1_DIR)/rtl
	@mkdir -p $(RELEASE_1_1_DIR)
	cp -r rtl $(RELEASE_1_1_DIR)/
	for patch in $(RELEASE_PATCHES); do \
	  patch -R -E -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(RELEASE_1_1_DIR) < $$patch || exit 1; done
	cd $(RELEASE_1_1_DIR) && sha256sum --quiet -c $(CURDIR)/releases/release_1.1.sha256 \
	  || { echo "the recovered sources in $(RELEASE_1_1_DIR) are not release 1.1's"; exit 1; }
	@touch $(RELEASE_1_1_FILES)

release-1.1-source: $(RELEASE_1_1_FILES)

# Release 1.1's layouts read the recovered copy, so the copy comes first
ifeq ($(ECO)$(LP),)
$(STAMPS)/synth.sha256 $(STAMPS)/bench.sha256 $(STAMPS)/equiv.sha256: $(RELEASE_1_1_FILES)
endif

# Synthesis
synth: $(NETLIST)

$(eval $(call stamp_rule,synth,$(DESIGN_JSON) $(RTL_FILES) $(GRADE_SDC) constraints/$(DESIGN)_func.sdc tools/tools.mk tools/synth.tcl tools/gate_test_enable.py))

$(NETLIST): $(STAMPS)/synth.sha256 | $(SDC_FUNC)
	@mkdir -p $(SYNTH_DIR)
	$(if $(LP),$(SYNTH_LP),$(SYNTH)) $(SYNTH_DIR) $(SDC_FUNC) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	$(SYNTH_FIX) $(SYNTH_DIR)/mapped.v $@
	@grep -E "FLOW-040|SEQ-011" $(SYNTH_DIR)/synth.log; cat $(SYNTH_DIR)/units.txt

# Layout stages
# $(call layout_stage,STAGE,INPUT,OUTPUT) runs flow/STAGE.tcl, which writes $(RESULTS_DIR)/OUTPUT.odb.
define layout_stage
$(eval $(call stamp_rule,$(1),flow/$(1).tcl $(FLOW_SHARED) $(SDC_SOURCES) tools/tools.mk))
.PHONY: $(1)
$(1): $(RESULTS_DIR)/$(3).odb
$(RESULTS_DIR)/$(3).odb: $(2) $(STAMPS)/$(1).sha256 | $(SDC_LAYOUT)
	@echo "$(1): flow/$(1).tcl, log in $(RESULTS_DIR)/$(1).log"
	@$$(LAYOUT_ENV) $$(PNR) flow/$(1).tcl < /dev/null > $(RESULTS_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(RESULTS_DIR)/$(1).log; exit 1; }
	@grep -E "^(Error|\[ERROR)" $(RESULTS_DIR)/$(1).log && exit 1 || true
endef

LAYOUT_STAGES := floorplan scan_swap pdn place scan_stitch cts route finish
# Files that the stage scripts source count for every stage
FLOW_SHARED := $(filter-out $(patsubst %,flow/%.tcl,$(LAYOUT_STAGES)),$(filter $(wildcard flow/*.tcl), \
  $(addprefix flow/,$(shell cat $(wildcard $(patsubst %,flow/%.tcl,$(LAYOUT_STAGES))) | grep -o '[a-z_]*\.tcl' | sort -u)))) \
  flow/pins.tcl

ifeq ($(ECO),)
$(eval $(call layout_stage,floorplan,$(NETLIST),floorplan))
$(eval $(call layout_stage,scan_swap,$(RESULTS_DIR)/floorplan.odb,scan_swap))
$(eval $(call layout_stage,pdn,$(RESULTS_DIR)/scan_swap.odb,pdn))
$(eval $(call layout_stage,place,$(RESULTS_DIR)/pdn.odb,place))
$(eval $(call layout_stage,scan_stitch,$(RESULTS_DIR)/place.odb,scan_stitch))
$(eval $(call layout_stage,cts,$(RESULTS_DIR)/scan_stitch.odb,cts))
$(eval $(call layout_stage,route,$(RESULTS_DIR)/cts.odb,route))
$(eval $(call layout_stage,finish,$(RESULTS_DIR)/route.odb,final))

else

# Patched RTL
# Each release's patches go onto a copy of release 1.1's recovered sources of its own, which the ECO's design description names, and the
# copy's synthesis is the results folder's netlist. Release 1.2 takes eco/macro_inputs.patch in build/eco, and
# release 1.3 takes that and eco/apb_scan_reset.patch in build/eco_1.3, so a new patch never reaches an earlier
# release's copy.
ECO_PATCHES := eco/macro_inputs.patch $(if $(filter metal,$(ECO)),eco/apb_scan_reset.patch)
ECO_SOURCE := build/eco$(if $(filter metal,$(ECO)),_1.3)

$(eval $(call stamp_rule,eco_source,$(ECO_PATCHES) $(RELEASE_SOURCES)))

$(RTL_FILES) &: $(STAMPS)/eco_source.sha256 $(RELEASE_1_1_FILES)
	rm -rf $(ECO_SOURCE)/rtl
	@mkdir -p $(ECO_SOURCE)
	cp -r $(RELEASE_1_1_DIR)/rtl $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; done

# Every step that reads the RTL sums the patched copy, so the copy comes first
$(STAMPS)/synth.sha256 $(STAMPS)/bench.sha256 $(STAMPS)/equiv.sha256: $(RTL_FILES)

eco-source: $(RTL_FILES)

ECO_DIR := $(RESULTS_DIR)/eco

ifeq ($(ECO),1)

# Functional ECO
# The start is the grade's release 1.1 layout, which make with RELEASE=1.1 builds in build/GRADE_BASE from
# release 1.1's sources. flow/eco_netlist.py compares the patched copy's netlist with the start's and writes the
# edits, and flow/eco_functional.tcl applies them to the start database with the spare cells, then routes,
# fills and writes this folder's final database.
START_DIR := build/$(GRADE_BASE)
ROUND_DIR := $(ECO_DIR)/round

$(START_DIR)/final.odb: FORCE
	$(MAKE) $@ GRADE=$(GRADE) ECO= RELEASE=1.1

$(eval $(call stamp_rule,eco_edits,flow/eco_netlist.py))

$(ECO_DIR)/edits.tcl: $(START_DIR)/final.odb $(NETLIST) $(STAMPS)/eco_edits.sha256
	@mkdir -p $(ECO_DIR)
	$(KIT_ENV) python3 flow/eco_netlist.py $(START_DIR)/final.v $(NETLIST) $@ $(ECO_DIR)/edits.rpt

$(eval $(call stamp_rule,eco_functional,flow/eco_functional.tcl flow/eco_spares.tcl $(FLOW_SHARED) $(SDC_SOURCES) tools/tools.mk))

$(ROUND_DIR)/final.odb: $(ECO_DIR)/edits.tcl $(STAMPS)/eco_functional.sha256 | $(SDC_LAYOUT)
	@mkdir -p $(ROUND_DIR)
	@echo "eco_functional: flow/eco_functional.tcl, log in $(ECO_DIR)/functional.log"
	@$(LAYOUT_ENV) RESULTS_DIR=$(ROUND_DIR) ECO_START=$(START_DIR)/final.odb ECO_DIR=$(ECO_DIR) $(PNR) \
	  flow/eco_functional.tcl < /dev/null > $(ECO_DIR)/functional.log 2>&1 || { tail -30 $(ECO_DIR)/functional.log; exit 1; }
	@grep -E "^(Error|\[ERROR)" $(ECO_DIR)/functional.log && exit 1 || true
	@grep -E "^ECO:" $(ECO_DIR)/functional.log

# Timing round on sign-off's parasitics of the functional ECO, with the macro clock trim as its edits. Sign-off's
# timing check may fail here, since the round repairs what it finds.
ROUND_PARASITICS := $(ROUND_DIR)/signoff/parasitics

$(ROUND_PARASITICS)/slow_1p08V_125C.spef: $(ROUND_DIR)/final.odb
	ln -sfn ../../synth $(ROUND_DIR)/synth
	signoff run $(SIGNOFF_CONFIG) -D results=$(ROUND_DIR) --only slack -j $(THREADS) --out $(ROUND_DIR)/signoff \
	  > $(ECO_DIR)/round_signoff.log 2>&1 || true
	@tail -3 $(ECO_DIR)/round_signoff.log
	@test -f $(ROUND_PARASITICS)/fast_1p32V_m40C.spef && test -f $@

$(eval $(call stamp_rule,eco_round,flow/eco.tcl flow/eco_leads.tcl $(FLOW_SHARED) $(SDC_SOURCES) tools/tools.mk))

$(RESULTS_DIR)/final.odb: $(ROUND_PARASITICS)/slow_1p08V_125C.spef $(STAMPS)/eco_round.sha256
	rm -f $(addprefix $(ROUND_DIR)/eco,.odb .def .v .spef)
	@echo "eco_round: flow/eco.tcl, log in $(ECO_DIR)/round.log"
	@$(LAYOUT_ENV) RESULTS_DIR=$(ROUND_DIR) ECO_EDITS=flow/eco_leads.tcl ECO_SPEF_SLOW=$< \
	  ECO_SPEF_FAST=$(ROUND_PARASITICS)/fast_1p32V_m40C.spef $(PNR) flow/eco.tcl \
	  < /dev/null > $(ECO_DIR)/round.log 2>&1 || { tail -30 $(ECO_DIR)/round.log; exit 1; }
	@grep -E "^(Error|\[ERROR)" $(ECO_DIR)/round.log && exit 1 || true
	@grep -E "^ECO:" $(ECO_DIR)/round.log
	for kind in odb def v spef; do cp $(ROUND_DIR)/eco.$$kind $(RESULTS_DIR)/final.$$kind || exit 1; done
	cp $(START_DIR)/scan_chains.txt $(START_DIR)/scan_stitch.def $(RESULTS_DIR)/

# The frozen table of this ECO's sign-off configuration, from the functional stage's change report
eco-frozen: $(RESULTS_DIR)/final.odb
	python3 flow/eco_frozen.py $(ECO_DIR)/changes.rpt $(START_DIR)/final.def signoff/$(GRADE_BASE)_eco_frozen.toml

else

# Metal-only ECO
# The start is the grade's release 1.2 layout, which make with ECO=1 builds in build/GRADE_BASE_eco.
# flow/eco_metal_netlist.py compares the twice-patched copy's netlist with the start's, with scan_mode free,
# and writes the edits. flow/eco_metal.tcl maps them onto spare cells and existing gates, with every cell in
# its place, and routes only the nets that they touch.
START_DIR := build/$(GRADE_BASE)_eco

$(START_DIR)/final.odb: FORCE
	$(MAKE) $@ GRADE=$(GRADE) ECO=1

$(eval $(call stamp_rule,eco_edits,flow/eco_netlist.py flow/eco_metal_netlist.py))

$(ECO_DIR)/edits.tcl: $(START_DIR)/final.odb $(NETLIST) $(STAMPS)/eco_edits.sha256
	@mkdir -p $(ECO_DIR)
	$(KIT_ENV) python3 flow/eco_metal_netlist.py $(START_DIR)/final.v $(NETLIST) $@ $(ECO_DIR)/edits.rpt

$(eval $(call stamp_rule,eco_metal,flow/eco_metal.tcl flow/eco_metal_route.tcl flow/eco_metal_splice.py \
  flow/eco_metal_finish.tcl $(FLOW_SHARED) $(SDC_SOURCES) tools/tools.mk))

# $(call metal_session,NAME,SCRIPT) runs one session of the stage, with its log in ECO_DIR/NAME.log
define metal_session
	@echo "eco_metal: $(2), log in $(ECO_DIR)/$(1).log"
	@$(LAYOUT_ENV) ECO_START=$(START_DIR)/final.odb ECO_DIR=$(ECO_DIR) $(PNR) $(2) < /dev/null > $(ECO_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(ECO_DIR)/$(1).log; exit 1; }
	@grep -E "^(Error|\[ERROR)" $(ECO_DIR)/$(1).log && exit 1 || true
	@grep -E "^ECO:" $(ECO_DIR)/$(1).log
endef

.PHONY: metal-session
metal-session:
	$(call metal_session,$(SESSION),$(SCRIPT))

# A spare whose pins the router can't reach without moving other nets (DRT-0073) is left out, and the edits
# and route run again, up to eight times.
$(RESULTS_DIR)/final.odb: $(ECO_DIR)/edits.tcl $(STAMPS)/eco_metal.sha256 | $(SDC_LAYOUT)
	rm -f $(RESULTS_DIR)/final.* $(ECO_DIR)/spares_avoided.txt
	@touch $(ECO_DIR)/spares_avoided.txt; \
	for attempt in 1 2 3 4 5 6 7 8; do \
	  export ECO_SPARES_AVOIDED="$$(cat $(ECO_DIR)/spares_avoided.txt)"; \
	  $(MAKE) -s metal-session SESSION=edits SCRIPT=flow/eco_metal.tcl || exit 1; \
	  $(MAKE) -s metal-session SESSION=route SCRIPT=flow/eco_metal_route.tcl && break; \
	  spare=$$(grep -m 1 -o 'No access point for spare_[A-Za-z0-9_]*' $(ECO_DIR)/route.log | cut -d' ' -f5); \
	  [ -n "$$spare" ] && [ $$attempt -lt 8 ] || exit 1; \
	  echo "eco_metal: no access to the pins of $$spare, which the next attempt leaves out"; \
	  echo $$spare >> $(ECO_DIR)/spares_avoided.txt; \
	done
	python3 flow/eco_metal_splice.py $(ECO_DIR)/edited.def $(ECO_DIR)/routed.def $(ECO_DIR)/touched_nets.rpt \
	  $(RESULTS_DIR)/final.def
	$(call metal_session,finish,flow/eco_metal_finish.tcl)
	cp $(START_DIR)/scan_chains.txt $(START_DIR)/scan_stitch.def $(RESULTS_DIR)/
endif
endif

scan: scan_swap
stitch: scan_stitch

# GDS and picture
gds: $(RESULTS_DIR)/final.gds

$(eval $(call stamp_rule,gds,flow/gds.py))

$(RESULTS_DIR)/final.gds: $(RESULTS_DIR)/final.odb $(STAMPS)/gds.sha256
	$(LAYOUT_ENV) ADDITIONAL_LEFS="$(MACRO_LEFS)" ADDITIONAL_GDS="$(MACRO_GDS)" \
	  $(PYTHON_EXE) flow/gds.py > $(RESULTS_DIR)/gds.log 2>&1 || { tail -30 $(RESULTS_DIR)/gds.log; exit 1; }

# An ECO's picture highlights the spare cells. The copy for the documents is reduced to 800 pixels.
# A metal-only ECO's pictures draw the used spares and the touched nets in colours of their own, and a second
# one shows the area around the touched nets.
PICTURE_ENV = $(KIT_ENV) QT_QPA_PLATFORM=offscreen DEF=$(RESULTS_DIR)/final.def $(if $(or $(ECO),$(LP)),HIGHLIGHT='spare_*') \
  $(if $(filter metal,$(ECO)),HIGHLIGHT_USED=$(ECO_DIR)/spares_used.rpt HIGHLIGHT_NETS=$(ECO_DIR)/touched_nets.rpt)

picture: $(RESULTS_DIR)/final.odb
	$(PICTURE_ENV) IMAGE=$(RESULTS_DIR)/$(DESIGN).png openroad -exit -no_splash flow/picture.tcl < /dev/null \
	  > $(RESULTS_DIR)/picture.log 2>&1
	convert $(RESULTS_DIR)/$(DESIGN).png -resize 800x $(RESULTS_DIR)/$(DESIGN)_800.png
	$(if $(filter metal,$(ECO)),$(PICTURE_ENV) ZOOM=40 IMAGE=$(RESULTS_DIR)/$(DESIGN)_eco_area.png \
	  openroad -exit -no_splash flow/picture.tcl < /dev/null > $(RESULTS_DIR)/picture_area.log 2>&1)

# Hand-off views
# Each corner's parasitics are extracted by OpenROAD from the DEF, with the kit's rules and the capacitance
# scaled as sign-off scales it, because the router's own extraction put the models' port times up to 55 ps
# off sign-off's. Each model is written from its own corner's parasitics in a session of its own, since a
# session with both corners loaded gives the fast model the slow clock-to-output delays. VIEWS_FROM=eco hands
# off the ECO database instead of the final one. A results folder that holds only the final layout needs
# make -o RESULTS_DIR/final.odb -o RESULTS_DIR/final.gds, because the earlier checkpoints are missing.
VIEWS_FROM ?= final
VIEWS_DIR := $(RESULTS_DIR)/views
VIEWS_DB := $(RESULTS_DIR)/$(VIEWS_FROM).odb
VIEWS_ENV = $(KIT_ENV) RESULTS_DIR=$(RESULTS_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) \
  VIEWS_DEF=$(RESULTS_DIR)/$(VIEWS_FROM).def
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES := func shift
# The functional models keep their earlier names, and the shift models carry the mode
view_model = $(VIEWS_DIR)/$(DESIGN)_$(if $(filter func,$(1)),,$(1)_)$(2).lib
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(mode),$(corner))))
VIEW_PARASITICS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
# The hand-off constraints hold each corner's clock arrivals, so there is one file per mode and corner
view_constraints = $(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).sdc
VIEW_CONSTRAINTS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_constraints,$(mode),$(corner))))
VIEWS_RELEASED := $(VIEWS_DIR)/$(DESIGN).lef $(VIEW_MODELS) $(VIEW_CONSTRAINTS)
.PHONY: views-release views-compare

views: $(VIEWS_RELEASED) $(VIEW_PARASITICS) $(addprefix $(VIEWS_DIR)/$(DESIGN),.v .gds) power

$(eval $(call stamp_rule,views,flow/views.tcl flow/views_clock.tcl flow/views_abstract.tcl flow/views_extract.tcl flow/views_sdc.tcl \
  flow/settings.tcl $(GRADE_SDC) $(foreach mode,$(VIEW_MODES),constraints/$(DESIGN)_$(mode).sdc) tools/tools.mk))

# $(call view_session,NAME,COMMAND) runs one session, with its log in RESULTS_DIR/views_NAME.log
define view_session
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(1), log in $(RESULTS_DIR)/views_$(1).log"
	@$(VIEWS_ENV) $(2) < /dev/null > $(RESULTS_DIR)/views_$(1).log 2>&1 || { tail -30 $(RESULTS_DIR)/views_$(1).log; exit 1; }
	@grep -E "^(Error|\[ERROR)" $(RESULTS_DIR)/views_$(1).log && exit 1 || true
endef

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(VIEWS_DB) $(STAMPS)/views.sha256
	$(call view_session,abstract,$(PNR) flow/views_abstract.tcl)

$(VIEWS_DIR)/$(DESIGN)_%.spef: $(VIEWS_DB) $(STAMPS)/views.sha256
	$(call view_session,extract_$*,VIEW_CORNER=$* openroad -exit -no_splash flow/views_extract.tcl)

# The models are written without set_driving_cell, since a model could count the clock port's driver into
# every arc, and the level above times the drivers of its own. From release 1.3 on, a second session, in the
# timer that reads the models, corrects each model's clock arcs for a clock port driven by a cell rather than
# an ideal ramp. The earlier releases' views stay as they were released.
$(RESULTS_DIR)/views_%.sdc: $(SDC_DIR)/$(DESIGN)_%.sdc $(STAMPS)/views.sha256
	grep -v '^set_driving_cell' $< > $@

define view_model_rule
$(call view_model,$(1),$(2)): $(VIEWS_DIR)/$(DESIGN)_$(2).spef $(RESULTS_DIR)/views_$(1).sdc $(VIEWS_DB) $(STAMPS)/views.sha256
	$$(call view_session,$(1)_$(2),VIEW_MODE=$(1) VIEW_CORNER=$(2) SDC_FILE=$(RESULTS_DIR)/views_$(1).sdc $$(PNR) flow/views.tcl)
	$(if $(or $(filter metal,$(ECO)),$(LP)),$$(call view_session,$(1)_$(2)_clock,VIEW_MODE=$(1) VIEW_CORNER=$(2) \
	  SDC_FILE=$(RESULTS_DIR)/views_$(1).sdc sta -exit -no_splash flow/views_clock.tcl))
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model_rule,$(mode),$(corner)))))

# Hand-off constraints in plain SDC, with the port budgets counted from the layout's clock arrival. One
# session measures both corners and writes the mode's file for each.
define view_constraints_rule
$(foreach corner,$(VIEW_CORNERS),$(call view_constraints,$(1),$(corner))) &: $(SDC_DIR)/$(DESIGN)_$(1).sdc $(VIEW_PARASITICS) $(VIEWS_DB) $(STAMPS)/views.sha256
	$$(call view_session,sdc_$(1),VIEW_MODE=$(1) VIEW_SDC=$$< VIEW_SOURCES="$(GRADE_SDC) constraints/$(DESIGN)_$(1).sdc" $$(PNR) flow/views_sdc.tcl)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_constraints_rule,$(mode))))

$(VIEWS_DIR)/$(DESIGN).gds: $(RESULTS_DIR)/$(VIEWS_FROM).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# The released views, copied for a commit; sign-off compares them with a rebuild
# The hand-off is release 2.0 of the 117.5 MHz grade in views/, release 2.1 of the 135 MHz grade in
# views/shr_135/ and release 3.0, the compact derivative of the 117.5 MHz grade, in views/shr_compact/ with its
# power reports at three loads. The earlier releases' views stay under views/release_1.3, views/release_1.2 and
# views/release_1.1 (with the 135 MHz grade's in shr_135/ below each) for their own sign-offs.
VIEWS_RELEASE_DIR := views$(if $(LP),$(if $(COMPACT),/shr_compact),$(if $(filter metal,$(ECO)),/release_1.3,$(if $(ECO),/release_1.2,/release_1.1)))$(if $(filter 117,$(GRADE)),,/$(GRADE_BASE))

views-release: $(VIEWS_RELEASED)
	@mkdir -p $(VIEWS_RELEASE_DIR)
	cp $^ $(VIEWS_RELEASE_DIR)/
	$(if $(COMPACT),mkdir -p $(VIEWS_RELEASE_DIR)/power && cp $(VIEWS_DIR)/power/*.rpt $(VIEWS_RELEASE_DIR)/power/)

# Port timing of each model against the flat layout with sign-off's parasitics, and of the layout under the
# hand-off constraints against the committed ones as sign-off reads them. Each session takes one thread, so
# make -j can run as many as THREADS allows.
VIEWS_SIGNOFF_PARASITICS ?= $(RESULTS_DIR)/signoff/parasitics
VIEWS_LIMIT_NS ?= 0.020
VIEWS_COMPARE_DIR := $(VIEWS_DIR)/compare

# $(call view_compare,NAME,MODE,CORNER,COMMAND) writes VIEWS_COMPARE_DIR/NAME.tsv
define view_compare
	@mkdir -p $(VIEWS_COMPARE_DIR)
	@$(KIT_ENV) RESULTS_DIR=$(RESULTS_DIR) NUM_CORES=1 VIEW_MODE=$(2) VIEW_CORNER=$(3) COMPARE_OUT=$(VIEWS_COMPARE_DIR)/$(1).tsv $(4) \
	  flow/views_compare.tcl < /dev/null > $(VIEWS_COMPARE_DIR)/$(1).log 2>&1 || { tail -30 $(VIEWS_COMPARE_DIR)/$(1).log; exit 1; }
	@tail -1 $(VIEWS_COMPARE_DIR)/$(1).log
endef
flat_timing = COMPARE_DEF=$(RESULTS_DIR)/$(VIEWS_FROM).def COMPARE_SPEF=$(VIEWS_SIGNOFF_PARASITICS)/$(1).spef

define view_compare_rules
$(VIEWS_COMPARE_DIR)/flat_$(1)_$(2).tsv: $(VIEWS_DB) flow/views_compare.tcl
	$$(call view_compare,flat_$(1)_$(2),$(1),$(2),$$(call flat_timing,$(2)) openroad -exit -no_splash)
$(VIEWS_COMPARE_DIR)/signoff_$(1)_$(2).tsv: $(VIEWS_DB) flow/views_compare.tcl
	$$(call view_compare,signoff_$(1)_$(2),$(1),$(2),COMPARE_TREE=1 $$(call flat_timing,$(2)) openroad -exit -no_splash)
$(VIEWS_COMPARE_DIR)/handoff_$(1)_$(2).tsv: $(call view_constraints,$(1),$(2)) flow/views_compare.tcl
	$$(call view_compare,handoff_$(1)_$(2),$(1),$(2),COMPARE_SDC=$$< $$(call flat_timing,$(2)) openroad -exit -no_splash)
$(VIEWS_COMPARE_DIR)/model_$(1)_$(2).tsv: $(call view_model,$(1),$(2)) flow/views_compare.tcl
	$$(call view_compare,model_$(1)_$(2),$(1),$(2),COMPARE_MODEL=$$< sta -exit -no_splash)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_compare_rules,$(mode),$(corner)))))

views-compare: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,flat model signoff handoff,\
  $(VIEWS_COMPARE_DIR)/$(side)_$(mode)_$(corner).tsv)))
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  echo "$$mode at $$corner, model against the flat layout:"; \
	  tclsh flow/views_table.tcl $(VIEWS_COMPARE_DIR)/flat_$${mode}_$$corner.tsv \
	    $(VIEWS_COMPARE_DIR)/model_$${mode}_$$corner.tsv times $(VIEWS_LIMIT_NS) || status=1; \
	  echo "$$mode at $$corner, hand-off constraints against sign-off's reading:"; \
	  tclsh flow/views_table.tcl $(VIEWS_COMPARE_DIR)/signoff_$${mode}_$$corner.tsv \
	    $(VIEWS_COMPARE_DIR)/handoff_$${mode}_$$corner.tsv slacks $(VIEWS_LIMIT_NS) || status=1; \
	done; done; exit $$status

# Timing ECO on the final database
# The round reads sign-off's parasitics of both corners, which must be newer than the database, and repairs
# only what fails with them at the constraints' own margins. When nothing fails it writes no database.
# ECO_EDITS names a script of edits to run ahead of the repair. A copy of a results folder that holds only
# the final views needs make -o RESULTS_DIR/final.odb, because the earlier checkpoints are missing.
ECO_EDITS ?=
SIGNOFF_PARASITICS ?= $(RESULTS_DIR)/signoff/parasitics

eco: $(RESULTS_DIR)/eco.gds

$(eval $(call stamp_rule,eco,flow/eco.tcl $(FLOW_SHARED) $(SDC_FUNC) tools/tools.mk $(ECO_EDITS)))

$(RESULTS_DIR)/eco_slack.rpt: $(RESULTS_DIR)/final.odb $(STAMPS)/eco.sha256
	@slow=$(SIGNOFF_PARASITICS)/slow_1p08V_125C.spef; fast=$(SIGNOFF_PARASITICS)/fast_1p32V_m40C.spef; \
	if ! [ $$slow -nt $< ] || ! [ $$fast -nt $< ]; then \
	  echo "eco: no parasitics of sign-off newer than $< in $(SIGNOFF_PARASITICS)"; exit 1; fi; \
	rm -f $(addprefix $(RESULTS_DIR)/eco,.odb .def .v .gds _changes.rpt _routed.spef); \
	echo "eco: flow/eco.tcl on parasitics from $(SIGNOFF_PARASITICS), log in $(RESULTS_DIR)/eco.log"; \
	$(LAYOUT_ENV) ECO_EDITS=$(ECO_EDITS) ECO_SPEF_SLOW=$$slow ECO_SPEF_FAST=$$fast $(PNR) flow/eco.tcl \
	  < /dev/null > $(RESULTS_DIR)/eco.log 2>&1 || { tail -30 $(RESULTS_DIR)/eco.log; exit 1; }
	@grep -E "^(Error|\[ERROR)" $(RESULTS_DIR)/eco.log && exit 1 || true
	@grep -E "^ECO:" $(RESULTS_DIR)/eco.log

$(RESULTS_DIR)/eco.odb $(RESULTS_DIR)/eco.def: $(RESULTS_DIR)/eco_slack.rpt
	@test -f $@ || { echo "eco: the round repaired nothing, so there is no $@"; exit 1; }

$(RESULTS_DIR)/eco.gds: $(RESULTS_DIR)/eco_slack.rpt $(STAMPS)/gds.sha256
	@if [ ! -f $(RESULTS_DIR)/eco.def ]; then echo "eco: the round repaired nothing, so there is no GDS to write"; exit 0; fi; \
	$(LAYOUT_ENV) DEF_FILE=$(RESULTS_DIR)/eco.def GDS_FILE=$@ \
	  $(PYTHON_EXE) flow/gds.py > $(RESULTS_DIR)/eco_gds.log 2>&1 || { tail -30 $(RESULTS_DIR)/eco_gds.log; exit 1; }

# Hold-miss case for the round: the final database of RESULTS_DIR with one hold buffer taken out, written with
# its DEF to ECO_CASE_DIR as that folder's final database
ECO_CASE_DIR ?= $(RESULTS_DIR)/hold-miss
.PHONY: eco-case

eco-case: $(RESULTS_DIR)/final.odb
	@mkdir -p $(ECO_CASE_DIR)
	@echo "eco-case: tests/cases/eco_hold_miss.tcl, log in $(ECO_CASE_DIR)/case.log"
	@$(LAYOUT_ENV) CASE_DIR=$(ECO_CASE_DIR) $(PNR) tests/cases/eco_hold_miss.tcl < /dev/null > $(ECO_CASE_DIR)/case.log 2>&1 \
	  || { tail -30 $(ECO_CASE_DIR)/case.log; exit 1; }
	@grep -E "^(Error|\[ERROR)" $(ECO_CASE_DIR)/case.log && exit 1 || true
	@grep -E "^(Taking out|Case:)" $(ECO_CASE_DIR)/case.log

# Equivalence with the RTL
equiv: $(RESULTS_DIR)/equiv/passed

$(eval $(call stamp_rule,equiv,design.json $(RTL_FILES) tools/tools.mk tools/equiv.sh tools/equiv.yaml.in))

$(RESULTS_DIR)/equiv/passed: $(NETLIST) $(STAMPS)/equiv.sha256
	rm -f $@
	HINTS=$(SYNTH_DIR)/hints $(EQUIV) $(NETLIST) $(RESULTS_DIR)/equiv $(RTL_FILES)
	touch $@

# The placed and stitched database against the RTL
equiv-layout: $(RESULTS_DIR)/scan_stitch.odb
	SCAN=1 HINTS=$(SYNTH_DIR)/hints $(EQUIV) $(RESULTS_DIR)/scan_stitch.odb $(RESULTS_DIR)/equiv-layout $(RTL_FILES)

# Testbench in Verilator, every run of design.json
# A run passes when its last line, Verilator's own report aside, is BENCH PASS.
# Verilator can't run the kit's model of the clock gate, whose inputs reach it only through timing checks,
# so the build gets this plain one.
BENCH_DIR := $(RESULTS_DIR)/bench
BENCH_BIN := $(BENCH_DIR)/obj/$(BENCH_TOP)
CLOCK_GATE_MODEL := module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE); \
  logic enable; always_latch if (!CLK) enable = GATE | SCE; assign GCLK = CLK & enable; endmodule
SRAM_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

$(eval $(call stamp_rule,bench,$(DESIGN_JSON) $(RTL_FILES) $(BENCH_FILES)))

$(BENCH_BIN): $(STAMPS)/bench.sha256
	@mkdir -p $(BENCH_DIR)
	echo '$(CLOCK_GATE_MODEL)' > $(BENCH_DIR)/clock_gate.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL $(addprefix +define+,$(DEFINES)) \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_DIR)/clock_gate.sv $(SRAM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -m 20 %Error $(BENCH_DIR)/build.log; exit 1; }

bench: $(BENCH_BIN)
	@failed=0; \
	while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  $(BENCH_BIN) $$plusargs +period_ns=$(PERIOD_NS) < /dev/null > $(BENCH_DIR)/$$name.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$$name.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$$name.log; \
	  then echo "pass  $$name"; \
	  else echo "FAIL  $$name: $$(grep -m 1 -E 'BENCH FAIL|Error' $(BENCH_DIR)/$$name.log || echo "$$last")"; failed=1; fi; \
	done < <(python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))'); \
	exit $$failed

# APB crossing harness in Verilator: the APB slave and the register file, with synchronizers whose first stage
# may keep the old value when the input moved within 1.5 ns of the edge. A run passes when its last line,
# Verilator's own report aside, is APB CROSSING PASS. APB_RTL_DIR may name a patched copy of rtl/, and APB_SOURCE
# another copy of the slave. Release 1.3's copy has a harness of its own, since release 2.0 changed the ports
# of the reset synchronizer and the register file.
APB_RTL_DIR ?= rtl
APB_SOURCE ?= $(APB_RTL_DIR)/shr_apb.sv
APB_HARNESS ?= tests/cases/apb_crossing/apb_crossing_tb$(if $(filter build/eco_1.3/rtl,$(APB_RTL_DIR)),_release_1.3).sv
APB_CROSSING_DIR := $(RESULTS_DIR)/apb_crossing/$(subst /,_,$(APB_RTL_DIR))
APB_CROSSING_FILES := tests/cases/apb_crossing/shr_sync_model.sv $(APB_RTL_DIR)/shr_reset_sync.sv $(APB_SOURCE) \
  $(APB_RTL_DIR)/shr_regs.sv $(APB_HARNESS)
APB_CROSSING_RUNS := "+test=glitch +resolve=old" "+test=random +seed=1" "+test=random +seed=2" "+test=random +seed=3"
.PHONY: apb-crossing

apb-crossing:
	@mkdir -p $(APB_CROSSING_DIR)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style -Wwarn-PINMISSING -Werror-PINMISSING -CFLAGS -O1 \
	  --timescale 1ps/1ps --top-module apb_crossing_tb -Mdir $(APB_CROSSING_DIR)/obj -o apb_crossing_tb \
	  $(APB_CROSSING_FILES) > $(APB_CROSSING_DIR)/build.log 2>&1 \
	  || { grep -m 20 %Error $(APB_CROSSING_DIR)/build.log; exit 1; }
	@failed=0; \
	for plusargs in $(APB_CROSSING_RUNS); do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  log=$(APB_CROSSING_DIR)/$$name.log; \
	  $(APB_CROSSING_DIR)/obj/apb_crossing_tb $$plusargs +window_ps=1500 < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "APB CROSSING PASS" ] && ! grep -q "APB CROSSING FAIL" $$log; \
	  then echo "pass  $$name"; \
	  else echo "FAIL  $$name: $$(grep -m 1 -E 'APB CROSSING FAIL|Error' $$log || echo "$$last")"; failed=1; fi; \
	done; \
	exit $$failed

# Sources of the reset sweeps
# The sweeps build the mainline rtl/ list, and at GRADE=150 the derivative's configuration of it, with its defines.
SWEEP_RTL_FILES := $(if $(FAST),$(RTL_FILES),$(MAIN_RTL_FILES))
SWEEP_DEFINES := $(addprefix +define+,FUNCTIONAL $(if $(FAST),$(DEFINES)))
sweep_files = $(patsubst rtl/%,$(1)/%,$(if $(filter rtl,$(1)),$(SWEEP_RTL_FILES),$(filter-out $(LATER_RTL_FILES),$(SWEEP_RTL_FILES))))

# Core reset sweep across table writes and traffic in Verilator (design review row S12). Every SRAM macro's
# inputs and clock gate enable must change only at clk_core rising edges, and no macro may write at an edge
# after one at which core_rst_n was low. A run passes when its last line, Verilator's own report aside, is
# S12 PASS. S12_RTL_DIR may name a patched copy of rtl/, and each copy builds in a folder of its own.
S12_RTL_DIR ?= rtl
S12_DIR := $(RESULTS_DIR)/s12/$(subst /,_,$(S12_RTL_DIR))
S12_FILES := tests/cases/s12/s12_macro_watch.sv tests/cases/s12/s12_tb.sv
.PHONY: s12

s12:
	@mkdir -p $(S12_DIR)
	echo '$(CLOCK_GATE_MODEL)' > $(S12_DIR)/clock_gate.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(SWEEP_DEFINES) --timescale 1fs/1fs \
	  --top-module s12_tb -Mdir $(S12_DIR)/obj -o s12_tb \
	  $(S12_DIR)/clock_gate.sv $(SRAM_MODELS) $(call sweep_files,$(S12_RTL_DIR)) $(S12_FILES) \
	  > $(S12_DIR)/build.log 2>&1 || { grep -m 20 %Error $(S12_DIR)/build.log; exit 1; }
	@log=$(S12_DIR)/run.log; \
	$(S12_DIR)/obj/s12_tb +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	status=$$?; \
	grep -E '^(resets|checks)' $$log; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "S12 PASS" ]; then echo "pass  s12 on $(S12_RTL_DIR)"; \
	else echo "FAIL  s12 on $(S12_RTL_DIR): $$(grep -m 1 '^S12 FAIL' $$log || grep -m 1 ' ns: ' $$log || echo "$$last")"; \
	  grep -m 1 '%Error' $$log; exit 1; fi

# Short core resets against APB accesses in Verilator (design review row S13), with scan_mode high and, as a
# control, low. Every access that a pulse meets must end within the served bound of wait states, a read that
# ends normally must return the right value, and the accesses from the sixth pclk edge after the release on must
# be served. A run passes when its last line, Verilator's own report aside, is S13 PASS. S13_RTL_DIR may name a
# patched copy of rtl/, and each copy builds in a folder of its own.
S13_RTL_DIR ?= rtl
S13_DIR := $(RESULTS_DIR)/s13/$(subst /,_,$(S13_RTL_DIR))
S13_FILES := tests/cases/s13/s13_tb.sv
.PHONY: s13

s13:
	@mkdir -p $(S13_DIR)
	echo '$(CLOCK_GATE_MODEL)' > $(S13_DIR)/clock_gate.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(SWEEP_DEFINES) --timescale 1fs/1fs \
	  --top-module s13_tb -Mdir $(S13_DIR)/obj -o s13_tb \
	  $(S13_DIR)/clock_gate.sv $(SRAM_MODELS) $(call sweep_files,$(S13_RTL_DIR)) $(S13_FILES) \
	  > $(S13_DIR)/build.log 2>&1 || { grep -m 20 %Error $(S13_DIR)/build.log; exit 1; }
	@log=$(S13_DIR)/run.log; \
	$(S13_DIR)/obj/s13_tb +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	status=$$?; \
	grep -E '^(resets|checks)' $$log; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "S13 PASS" ]; then echo "pass  s13 on $(S13_RTL_DIR)"; \
	else echo "FAIL  s13 on $(S13_RTL_DIR): $$(grep -m 1 '^S13 FAIL' $$log || grep -m 1 ' ns: ' $$log || echo "$$last")"; \
	  grep -m 1 '%Error' $$log; exit 1; fi

# Core reset runts that clear only the core's own reset synchronizer, against APB accesses in Verilator (design
# review row S15), with scan_mode low and, as a control, the same sweep with pulses on core_rst_n. A runt is
# modelled by forcing the synchronizer's two flops to 0 for less than a clk_core cycle with core_rst_n held high.
# Every access that a reset meets must end within the served bound of wait states, a read that ends normally must
# return the right value, and the accesses from the sixth pclk edge after the release on must be served. A run
# passes when its last line, Verilator's own report aside, is S15 PASS. S15_RTL_DIR may name a patched copy of
# rtl/, and each copy builds in a folder of its own.
S15_RTL_DIR ?= rtl
S15_DIR := $(RESULTS_DIR)/s15/$(subst /,_,$(S15_RTL_DIR))
S15_FILES := tests/cases/s15/s15_tb.sv
.PHONY: s15

s15:
	@mkdir -p $(S15_DIR)
	echo '$(CLOCK_GATE_MODEL)' > $(S15_DIR)/clock_gate.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(SWEEP_DEFINES) --timescale 1fs/1fs \
	  --top-module s15_tb -Mdir $(S15_DIR)/obj -o s15_tb \
	  $(S15_DIR)/clock_gate.sv $(SRAM_MODELS) $(call sweep_files,$(S15_RTL_DIR)) $(S15_FILES) \
	  > $(S15_DIR)/build.log 2>&1 || { grep -m 20 %Error $(S15_DIR)/build.log; exit 1; }
	@log=$(S15_DIR)/run.log; \
	$(S15_DIR)/obj/s15_tb +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	status=$$?; \
	grep -E '^(resets|checks)' $$log; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "S15 PASS" ]; then echo "pass  s15 on $(S15_RTL_DIR)"; \
	else echo "FAIL  s15 on $(S15_RTL_DIR): $$(grep -m 1 '^S15 FAIL' $$log || grep -m 1 ' ns: ' $$log || echo "$$last")"; \
	  grep -m 1 '%Error' $$log; exit 1; fi

# Core reset pulses shorter than a clk_core cycle across traffic and table writes in Verilator (design review row
# S16), with scan_mode high and, as a control, low. After each pulse no macro may be written or read out of turn,
# and every event sent once the block runs again must give exactly the reference model's records. A run passes
# when its last line, Verilator's own report aside, is S16 PASS. S16_RTL_DIR may name a patched copy of rtl/, and
# each copy builds in a folder of its own.
S16_RTL_DIR ?= rtl
S16_DIR := $(RESULTS_DIR)/s16/$(subst /,_,$(S16_RTL_DIR))
S16_FILES := tb/shr_model.sv tests/cases/s12/s12_macro_watch.sv tests/cases/s16/s16_tb.sv
.PHONY: s16

s16:
	@mkdir -p $(S16_DIR)
	echo '$(CLOCK_GATE_MODEL)' > $(S16_DIR)/clock_gate.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(SWEEP_DEFINES) --timescale 1fs/1fs \
	  --top-module s16_tb -Mdir $(S16_DIR)/obj -o s16_tb \
	  $(S16_DIR)/clock_gate.sv $(SRAM_MODELS) $(call sweep_files,$(S16_RTL_DIR)) $(S16_FILES) \
	  > $(S16_DIR)/build.log 2>&1 || { grep -m 20 %Error $(S16_DIR)/build.log; exit 1; }
	@log=$(S16_DIR)/run.log; \
	$(S16_DIR)/obj/s16_tb +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	status=$$?; \
	grep -E '^(resets|checks|macros)' $$log; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "S16 PASS" ]; then echo "pass  s16 on $(S16_RTL_DIR)"; \
	else echo "FAIL  s16 on $(S16_RTL_DIR): $$(grep -m 1 '^S16 FAIL' $$log || grep -m 1 ' ns: ' $$log || echo "$$last")"; \
	  grep -m 1 '%Error' $$log; exit 1; fi

# Memory pairs of the 150 MHz derivative in Verilator (design review rows S34 to S41): shr_sram_pair_512x64 and
# shr_sram_pair_512x32 on the 256-word macro models whatever the grade, with scan_en low. Every read must return
# the reference array's word at read_data after the edge that follows the one at which it was taken and hold it
# until the next read completes, and at every access exactly the macro that address bit 8 picks may have A_MEN
# high and see a clock edge. A run passes when its last line, Verilator's own report aside, is MEMORY PAIRS
# PASS. MEMORY_PAIRS_RTL_DIR may name a patched copy of rtl/, and each copy builds in a folder of its own.
MEMORY_PAIRS_RTL_DIR ?= rtl
MEMORY_PAIRS_DIR := $(RESULTS_DIR)/memory_pairs/$(subst /,_,$(MEMORY_PAIRS_RTL_DIR))
MEMORY_PAIRS_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM_DIR)/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
MEMORY_PAIRS_RTL := $(addprefix $(MEMORY_PAIRS_RTL_DIR)/,shr_clock_gate.sv shr_sram_pair_512x64.sv shr_sram_pair_512x32.sv)
MEMORY_PAIRS_FILES := tests/cases/memory_pairs/memory_pairs_driver.sv tests/cases/memory_pairs/memory_pairs_tb.sv
.PHONY: memory-pairs

memory-pairs:
	@mkdir -p $(MEMORY_PAIRS_DIR)
	echo '$(CLOCK_GATE_MODEL)' > $(MEMORY_PAIRS_DIR)/clock_gate.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL --timescale 1ps/1ps \
	  --top-module memory_pairs_tb -Mdir $(MEMORY_PAIRS_DIR)/obj -o memory_pairs_tb \
	  $(MEMORY_PAIRS_DIR)/clock_gate.sv $(MEMORY_PAIRS_MODELS) $(MEMORY_PAIRS_RTL) $(MEMORY_PAIRS_FILES) \
	  > $(MEMORY_PAIRS_DIR)/build.log 2>&1 || { grep -m 20 %Error $(MEMORY_PAIRS_DIR)/build.log; exit 1; }
	@log=$(MEMORY_PAIRS_DIR)/run.log; \
	$(MEMORY_PAIRS_DIR)/obj/memory_pairs_tb < /dev/null > $$log 2>&1; \
	status=$$?; \
	grep -E '^shr_sram_pair_' $$log; \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$last" = "MEMORY PAIRS PASS" ]; then echo "pass  memory-pairs on $(MEMORY_PAIRS_RTL_DIR)"; \
	else echo "FAIL  memory-pairs on $(MEMORY_PAIRS_RTL_DIR): $$(grep -m 1 '^MEMORY PAIRS FAIL' $$log || echo "$$last")"; \
	  grep -m 1 '%Error' $$log; exit 1; fi

# The memory pair test on copies of its sources with one fault in a wrapper each, every one of which it must fail:
# address bit 7 as the select, the capture choice inverted, and the high macro's clock gate enabled by the
# whole select. The copies are written in build/memory_pairs_fault.
MEMORY_PAIRS_FAULT_DIR := build/memory_pairs_fault
MEMORY_PAIRS_EDIT_select_bit7 := -e 's/address\[8\]/address[7]/'
MEMORY_PAIRS_EDIT_capture_inverted := -e 's/^\( *\)if (high_pending)/\1if (low_pending)/' \
  -e 's/else if (low_pending)/else if (high_pending)/'
MEMORY_PAIRS_EDIT_high_clocked := -e 's/\.enable\( *\)(high_select)/.enable\1(select)/'
.PHONY: memory-pairs-faults

# $(call memory_pairs_fault,FAULT,WIDTH) writes the copy with FAULT in shr_sram_pair_512xWIDTH and runs the test on it
define memory_pairs_fault
	@copy=$(MEMORY_PAIRS_FAULT_DIR)/$(1)_512x$(2)/rtl; wrapper=shr_sram_pair_512x$(2).sv; \
	rm -rf $$copy; mkdir -p $$copy; cp $(addprefix rtl/,shr_clock_gate.sv shr_sram_pair_512x64.sv shr_sram_pair_512x32.sv) $$copy/; \
	sed -i $(MEMORY_PAIRS_EDIT_$(1)) $$copy/$$wrapper; \
	if cmp -s rtl/$$wrapper $$copy/$$wrapper; then echo "FAIL  memory-pairs-faults: $(1) leaves $$wrapper unchanged"; exit 1; fi; \
	$(MAKE) -s must-fail MUST_FAIL=memory-pairs MUST_FAIL_ARGS=MEMORY_PAIRS_RTL_DIR=$$copy MUST_FAIL_SAYS="memory-pairs on $$copy:"
endef

memory-pairs-faults:
	$(call memory_pairs_fault,select_bit7,64)
	$(call memory_pairs_fault,select_bit7,32)
	$(call memory_pairs_fault,capture_inverted,64)
	$(call memory_pairs_fault,capture_inverted,32)
	$(call memory_pairs_fault,high_clocked,64)

# Full load with candidate columns that hold no hit, in Verilator (the interface page, Throughput and latency):
# back-to-back events with m_axis_tready high, each case a layout of hits and of strips that make their columns
# candidates without holding a hit, with every record checked against the reference model. held_tails holds
# m_axis_tready low for a while in every other event and is judged on its records alone. A case passes when
# its last line, Verilator's own report aside, is CANDIDATES PASS, and prints its cycles per event either way.
# With +bench the testbench ends in BENCH PASS or BENCH FAIL instead, for the sign-off bench runs.
# CANDIDATES_RTL_DIR may name another copy of rtl/, and each copy builds in a folder of its own. A copy from
# before the column qualifier has no such file, so the build leaves out every later file that the copy lacks.
# A random case takes its seed from the number that ends its name (random_gaps_3 is random_gaps with seed 3).
CANDIDATES_RTL_DIR ?= rtl
CANDIDATES_DIR := $(RESULTS_DIR)/candidates/$(subst /,_,$(CANDIDATES_RTL_DIR))
CANDIDATES_MISSING := $(foreach file,$(LATER_RTL_FILES),$(if $(wildcard $(patsubst rtl/%,$(CANDIDATES_RTL_DIR)/%,$(file))),,$(file)))
CANDIDATES_RTL := $(patsubst rtl/%,$(CANDIDATES_RTL_DIR)/%,$(filter-out $(CANDIDATES_MISSING),$(SWEEP_RTL_FILES)))
CANDIDATES_FILES := tb/shr_model.sv tb/shr_tb.sv tests/cases/candidates/candidates_tb.sv
CANDIDATES_CASES := tail_falling tail_rising alternating above_full split_columns middle_gap early_hit \
  middle_rising above_full_gap sparse_gap sparse_first sparse_long sparse_last \
  random_gaps_1 random_gaps_2 random_gaps_3 random_gaps_4 random_above_1 random_above_2 \
  two_runs three_runs bounded_runs band_runs above_full_runs single_run spaced_runs \
  random_runs_1 random_runs_2 random_runs_3 random_runs_4 random_runs_5 random_runs_6 \
  random_runs_above_1 random_runs_above_2 reach_low reach_mid reach_rising reach_high \
  random_reach_1 random_reach_2 random_reach_3 random_reach_4 random_reach_5 random_reach_6 \
  random_mixed_1 random_mixed_2 random_mixed_3 random_mixed_4 held_tails cm_steps
.PHONY: candidates

candidates:
	@mkdir -p $(CANDIDATES_DIR)
	echo '$(CLOCK_GATE_MODEL)' > $(CANDIDATES_DIR)/clock_gate.sv
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style $(SWEEP_DEFINES) --timescale 1ns/1ps \
	  --top-module candidates_tb -Mdir $(CANDIDATES_DIR)/obj -o candidates_tb \
	  $(CANDIDATES_DIR)/clock_gate.sv $(SRAM_MODELS) $(CANDIDATES_RTL) $(CANDIDATES_FILES) \
	  > $(CANDIDATES_DIR)/build.log 2>&1 || { grep -m 20 %Error $(CANDIDATES_DIR)/build.log; exit 1; }
	@failed=0; \
	for name in $(CANDIDATES_CASES); do \
	  log=$(CANDIDATES_DIR)/$$name.log; \
	  $(CANDIDATES_DIR)/obj/candidates_tb +case=$$name +period_ns=$(PERIOD_NS) < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$${last%%:*}" = "CANDIDATES PASS $$name" ] && ! grep -q '^CANDIDATES FAIL' $$log; then echo "pass  candidates $$name on $(CANDIDATES_RTL_DIR): $${last#*: }"; \
	  else reason=$$(grep -m 1 '^CANDIDATES FAIL' $$log | sed 's/^[^:]*: //'); \
	    echo "FAIL  candidates $$name on $(CANDIDATES_RTL_DIR): $${reason:-$$last}"; failed=1; fi; \
	done; \
	exit $$failed

# Core reset run of the locked testbench at every core period from 7.0 to 9.6 ns in 0.1 ns steps and at both
# grades' own periods, which must pass. CORE_RESET_SWEEP_RTL_DIR may name a patched copy of rtl/.
CORE_RESET_SWEEP_RTL_DIR ?= rtl
CORE_RESET_SWEEP_DIR ?= $(RESULTS_DIR)/core_reset_sweep/$(subst /,_,$(CORE_RESET_SWEEP_RTL_DIR))
.PHONY: core-reset-sweep

core-reset-sweep:
	CLOCK_GATE_MODEL='$(CLOCK_GATE_MODEL)' SRAM_MODELS='$(SRAM_MODELS)' THREADS=$(THREADS) \
	  tests/cases/core_reset_sweep/sweep.sh $(CORE_RESET_SWEEP_DIR) $(CORE_RESET_SWEEP_RTL_DIR)

# Sign-off
# Constraints and taps on the placed and stitched design
early: $(RESULTS_DIR)/scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/scan_stitch.def -j $(THREADS) --out $(RESULTS_DIR)/signoff-early

# The placed design and the flow's settings against the floorplan and scan targets
check-floorplan: $(if $(NO_REBUILD),,$(RESULTS_DIR)/scan_stitch.odb)
	$(LAYOUT_ENV) DEF=$(RESULTS_DIR)/scan_stitch.def openroad -exit -no_splash scripts/check_floorplan.tcl < /dev/null

# CI: the design descriptions; on rtl/ the lock, design, bench, coverage and mutants at the 117.5 MHz grade's
# period and in the 150 MHz derivative's configuration, and the lock, design and bench at the 135 MHz grade's,
# the APB crossing harness, the S12 and S13 sweeps and the S15 and S16 sweeps at both released grades' periods;
# release 1.1's sources recovered and both ECO patches applied to them, the S15 and S16 sweeps seen to fail on
# release 1.3's copy at 7.40 ns, the locked bench of both grades on each copy, the S12 sweep and, on release
# 1.3's copy, the S13 sweep at both grades' core periods and the APB crossing harness; then the flow through
# placement and scan stitching of release 2.0, of the 150 MHz derivative (release 4.0) and of the compact layout
# (release 3.0), with constraints, equivalence and floorplan check, the pin order comparison of release 3.0's
# abstract with its bad-input cases, the memory pair test, and the S12 and S16 sweeps in the derivative's
# configuration. Release 2.1's placement run left CI when the
# derivative's came in: it lays out the same RTL at a shorter period with release 2.0's outline, floorplan and
# scripts, so it checked nothing that release 2.0's run does not, and CI stays near 20 minutes.
CI_LAYOUT_GRADES := 117 150

ci:
	python3 scripts/grade_design.py --check $(foreach grade,$(GRADES),designs/$(subst _117,,$(DESIGN)_$(grade)).json) \
	  $(foreach name,$(DESIGN) $(foreach grade,$(filter-out 117,$(RELEASED_GRADES)),$(DESIGN)_$(grade)),designs/$(name)_eco.json designs/$(name)_metal_eco.json) \
	  designs/$(DESIGN)_135_lp.json
	signoff run signoff/$(DESIGN)_lp.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci
	signoff run signoff/$(DESIGN)_135_lp.toml --only lock,design,bench -j $(THREADS) --out build/signoff-ci-135
	signoff run signoff/$(DESIGN)_150.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-ci-150
	signoff run signoff/$(DESIGN)_compact.toml --only lock,design -j $(THREADS) --out build/signoff-ci-compact
	$(MAKE) apb-crossing
	$(MAKE) s12
	$(MAKE) s13
	for grade in $(RELEASED_GRADES); do $(MAKE) s15 s16 GRADE=$$grade || exit 1; done
	$(MAKE) release-1.1-source
	$(MAKE) eco-source ECO=1
	$(MAKE) eco-source ECO=metal
	for sweep in s15 s16; do $(MAKE) -s must-fail GRADE=135 MUST_FAIL=$$sweep \
	  MUST_FAIL_ARGS="$$(echo $$sweep | tr a-z A-Z)_RTL_DIR=build/eco_1.3/rtl" MUST_FAIL_SAYS="$$sweep on build/eco_1.3/rtl:" || exit 1; done
	for eco in eco metal_eco; do for grade in $(RELEASED_GRADES); do \
	  config=signoff/$(DESIGN)_$$eco.toml; [ $$grade = 117 ] || config=signoff/$(DESIGN)_$${grade}_$$eco.toml; \
	  signoff run $$config --only lock,design,bench -j $(THREADS) --out build/signoff-ci-$$eco-$$grade || exit 1; \
	done; done
	$(MAKE) s12 S12_RTL_DIR=build/eco/rtl
	$(MAKE) s12 S12_RTL_DIR=build/eco_1.3/rtl
	for grade in $(RELEASED_GRADES); do $(MAKE) s13 GRADE=$$grade RELEASE=1.1 S13_RTL_DIR=build/eco_1.3/rtl || exit 1; done
	$(MAKE) apb-crossing APB_RTL_DIR=build/eco_1.3/rtl
	for grade in $(CI_LAYOUT_GRADES); do \
	  $(MAKE) stitch early equiv-layout check-floorplan GRADE=$$grade || exit 1; \
	done
	$(MAKE) stitch early equiv-layout check-floorplan GRADE=117 RELEASE=3.0
	$(MAKE) lef-order-cases
	$(MAKE) memory-pairs
	$(MAKE) s12 s16 GRADE=150
	$(MAKE) candidates
	$(MAKE) candidates GRADE=150

# A check that must fail: make MUST_FAIL with MUST_FAIL_ARGS must end with its own FAIL line, which names
# MUST_FAIL_SAYS, and a pass, a build error or any other ending fails here
MUST_FAIL_LOG := $(RESULTS_DIR)/must_fail_$(MUST_FAIL).log
.PHONY: must-fail

must-fail:
	@test -n "$(MUST_FAIL)" || { echo "MUST_FAIL names no target"; exit 1; }
	@mkdir -p $(RESULTS_DIR)
	@if $(MAKE) $(MUST_FAIL) $(MUST_FAIL_ARGS) > $(MUST_FAIL_LOG) 2>&1; then \
	  echo "FAIL  $(MUST_FAIL) $(MUST_FAIL_ARGS) passed, where it must fail"; exit 1; fi; \
	if ! grep -q "^FAIL  $(MUST_FAIL_SAYS)" $(MUST_FAIL_LOG); then \
	  echo "FAIL  $(MUST_FAIL) $(MUST_FAIL_ARGS) stopped without its own verdict:"; tail -5 $(MUST_FAIL_LOG); exit 1; fi; \
	echo "pass  $(MUST_FAIL) fails as it must: $$(grep -m 1 "^FAIL  $(MUST_FAIL_SAYS)" $(MUST_FAIL_LOG))"

# The project's own checks on the final layout: utilization, gated flops, insertion delay, control outputs
# after reset, scan shift through every chain, and the power ratios of the idle and partial loads
# With NO_REBUILD=1 they read the results folder as it stands and never start the layout, which the planted
# faults of the sign-off configuration need, since their copy of the folder holds only the files they read.
CHECKS_DIR := $(RESULTS_DIR)/checks
FINAL_DB := DESIGN_FILE=$(RESULTS_DIR)/final.odb SPEF_FILE=$(RESULTS_DIR)/final.spef
CHECKED_LAYOUT := $(if $(NO_REBUILD),,$(RESULTS_DIR)/final.odb)
OWN_CHECKS := utilization gated_flops insertion_delay reset_xcheck scan_shift power_ratio $(if $(or $(ECO),$(LP)),macro_input_resets) \
  $(if $(LP),spare_access)
.PHONY: $(addprefix check-,$(OWN_CHECKS)) check-macro_input_resets check-spare_access plant-fault

checks: $(addprefix check-,$(OWN_CHECKS))

# Spare cells whose signal pins the router can still reach (release 2.0, whose layout places its spares before
# routing; the ECO layouts of releases 1.2 and 1.3 got theirs after it and are not held to this)
check-utilization check-gated_flops check-insertion_delay check-spare_access: check-%: $(CHECKED_LAYOUT) | $(SDC_FUNC)
	$(CHECK_ENV) $(FINAL_DB) $(PNR) scripts/$*.tcl < /dev/null

# No register that a reset clears between clock edges may reach a macro's inputs or its clock gate's enable
# (design review row S12). Release 1.1's layouts fail this, and the ECO's pass.
check-macro_input_resets: $(CHECKED_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	$(KIT_ENV) python3 scripts/macro_input_resets.py $(RESULTS_DIR)/final.v $(CHECKS_DIR)/macro_input_resets.rpt

check-reset_xcheck: $(CHECKED_LAYOUT)
	$(CHECK_ENV) python3 scripts/reset_xcheck.py $(RESULTS_DIR)/final.v $(CHECKS_DIR)/reset_xcheck

check-scan_shift: $(CHECKED_LAYOUT)
	$(CHECK_ENV) python3 scripts/scan_shift.py $(RESULTS_DIR)/final.v $(RESULTS_DIR)/scan_chains.txt $(CHECKS_DIR)/scan_shift

check-power_ratio: $(CHECKED_LAYOUT) | $(SDC_FUNC)
	$(CHECK_ENV) python3 scripts/power_ratio.py $(RESULTS_DIR)/final.v $(RESULTS_DIR)/final.spef $(CHECKS_DIR)/power

# A planted fault: FAULT_SCRIPT edits the final database of the results folder in place
plant-fault: | $(SDC_FUNC)
	@test -n "$(FAULT_SCRIPT)" || { echo "FAULT_SCRIPT names no script"; exit 1; }
	$(CHECK_ENV) $(FINAL_DB) $(PNR) $(FAULT_SCRIPT) < /dev/null

# Power reports of the three loads for the top level
# Each load's activity is dumped once and timed at both corners. The run fails, after writing the
# reports, where a ratio misses its target at either corner.
POWER_CORNERS := typ_1p20V_25C slow_1p08V_125C
.PHONY: power

power: $(CHECKED_LAYOUT) | $(SDC_FUNC)
	$(CHECK_ENV) python3 scripts/power_ratio.py --corners $(POWER_CORNERS) --views $(VIEWS_DIR)/power \
	  $(RESULTS_DIR)/final.v $(RESULTS_DIR)/final.spef $(RESULTS_DIR)/power

# Sign-off and every own check of one grade's results folder, each run to its end. The views come first, since
# sign-off compares the committed ones with them.
# The 150 MHz derivative has no released views yet, so its run builds only the abstract that lef-compare reads
signoff-grade: $(RESULTS_DIR)/final.gds equiv $(if $(FAST),$(VIEWS_DIR)/$(DESIGN).lef,views)
	status=0; signoff run $(SIGNOFF_CONFIG) -D results=$(RESULTS_DIR) -j $(THREADS) --out $(RESULTS_DIR)/signoff || status=1; $(MAKE) -k checks || status=1; exit $$status

clean:
	rm -rf $(RESULTS_DIR)

# Release 2.0 of the 117.5 MHz grade, laid out from rtl/ in build/shr_lp, and release 2.1 of the 135 MHz grade,
# laid out from the same rtl/ in build/shr_135_lp. Each abstract is held to release 1.0's, which must keep the
# outline and every pin's name, layer and place. Release 3.0, the 117.5 MHz grade in the compact outline, is
# laid out in build/shr_compact (signoff-compact). The sign-offs of both grades' releases 1.3 (signoff-metal,
# signoff-metal-135), 1.2 (signoff-eco, signoff-eco-135) and 1.1 (signoff-release, signoff-release-135) stay
# available: release 1.1's layout is rebuilt from the recovered sources, release 1.2 is its functional ECO and
# release 1.3 the metal-only ECO on that.
.PHONY: signoff-grade signoff-135 signoff-compact signoff-150 signoff-metal signoff-metal-135 signoff-eco signoff-eco-135 signoff-release \
  signoff-release-135 lef-compare lef-order-cases

signoff:
	status=0; $(MAKE) signoff-grade GRADE=117 RELEASE=2.0 ECO= || status=1; \
	$(MAKE) lef-compare GRADE=117 RELEASE=2.0 ECO= || status=1; exit $$status

signoff-135:
	status=0; $(MAKE) signoff-grade GRADE=135 RELEASE=2.1 ECO= || status=1; \
	$(MAKE) lef-compare GRADE=135 RELEASE=2.1 ECO= || status=1; exit $$status

# Release 3.0 moves the pins with the shorter edges, so its abstract is held to release 1.0's pin names,
# layers, sides and order alone
signoff-compact:
	status=0; $(MAKE) signoff-grade GRADE=117 RELEASE=3.0 ECO= || status=1; \
	$(MAKE) lef-compare GRADE=117 RELEASE=3.0 ECO= || status=1; exit $$status

# The 150 MHz derivative (release 4.0), whose abstract keeps release 1.0's pin names, layers, sides and order
signoff-150:
	status=0; $(MAKE) signoff-grade GRADE=150 RELEASE=4.0 ECO= || status=1; \
	$(MAKE) lef-compare GRADE=150 RELEASE=4.0 ECO= || status=1; exit $$status

signoff-metal-135:
	status=0; $(MAKE) signoff-grade GRADE=135 ECO=metal || status=1; $(MAKE) lef-compare GRADE=135 ECO=metal || status=1; \
	exit $$status

signoff-metal:
	status=0; $(MAKE) signoff-grade GRADE=117 ECO=metal || status=1; $(MAKE) lef-compare GRADE=117 ECO=metal || status=1; \
	exit $$status

signoff-eco:
	status=0; $(MAKE) signoff-grade GRADE=117 ECO=1 || status=1; $(MAKE) lef-compare GRADE=117 ECO=1 || status=1; \
	exit $$status

signoff-eco-135:
	status=0; $(MAKE) signoff-grade GRADE=135 ECO=1 || status=1; $(MAKE) lef-compare GRADE=135 ECO=1 || status=1; \
	exit $$status

signoff-release:
	$(MAKE) signoff-grade GRADE=117 RELEASE=1.1 ECO=

signoff-release-135:
	status=0; $(MAKE) signoff-grade GRADE=135 RELEASE=1.1 ECO= || status=1; \
	$(MAKE) lef-compare GRADE=135 RELEASE=1.1 ECO= || status=1; exit $$status

lef-compare: $(VIEWS_DIR)/$(DESIGN).lef
	python3 scripts/lef_compare.py $(if $(or $(COMPACT),$(FAST)),--sides-and-order) views/release_1.0/$(DESIGN).lef $<

# The pin order comparison on release 3.0's committed abstract and on copies of it with a fault each
# GRADE=150 runs them on the derivative's abstract as built, which has no released copy yet
ORDER_CASES_LEF := $(if $(FAST),$(VIEWS_DIR)/$(DESIGN).lef,views/shr_compact/$(DESIGN).lef)

lef-order-cases: $(if $(FAST),$(ORDER_CASES_LEF))
	tests/cases/lef_compare/order_cases.sh views/release_1.0/$(DESIGN).lef $(ORDER_CASES_LEF) build/lef-order-cases$(if $(FAST),-150)

# Worst paths of each mode at the slow and fast corners, from sign-off's parasitics
PATHS_DIR := $(RESULTS_DIR)/paths

paths: $(RESULTS_DIR)/final.odb $(SDC_DIR)/shr_func.sdc $(SDC_DIR)/shr_shift.sdc
	@mkdir -p $(PATHS_DIR)
	for mode in func shift; do for corner in slow fast; do \
	  $(KIT_ENV) RESULTS_DIR=$(RESULTS_DIR) TIMING_CORNER=$$corner SDC_FILE=$(SDC_DIR)/shr_$$mode.sdc \
	    $(PNR) scripts/path_report.tcl < /dev/null > $(PATHS_DIR)/$${mode}_$$corner.txt || exit 1; done; done

# Power estimate of a stage (POWER_STAGE, place or cts) at full load, on the stage's netlist and the placement's
# estimated parasitics, for judging a layout change before routing
POWER_STAGE ?= cts
POWER_DIR := $(RESULTS_DIR)/power_$(POWER_STAGE)
.PHONY: power-estimate

power-estimate: $(RESULTS_DIR)/$(POWER_STAGE).odb | $(SDC_FUNC)
	@mkdir -p $(POWER_DIR)
	$(LAYOUT_ENV) POWER_STAGE=$(POWER_STAGE) POWER_DIR=$(POWER_DIR) $(PNR) flow/stage_power.tcl < /dev/null \
	  > $(POWER_DIR)/stage.log 2>&1 || { tail -30 $(POWER_DIR)/stage.log; exit 1; }
	$(CHECK_ENV) python3 scripts/power_ratio.py --full-load-only $(POWER_DIR)/$(POWER_STAGE).v \
	  $(POWER_DIR)/$(POWER_STAGE).spef $(POWER_DIR)

# Power budget of a routed layout by group, from sign-off's power/instances.tsv (POWER_SIGNOFF names its power
# folder) and the layout's clock network
POWER_SIGNOFF ?= $(RESULTS_DIR)/signoff/power
BUDGET_DIR := $(RESULTS_DIR)/power_budget
.PHONY: power-budget

power-budget: $(CHECKED_LAYOUT)
	@mkdir -p $(BUDGET_DIR)
	$(CHECK_ENV) DESIGN_FILE=$(RESULTS_DIR)/final.odb SPEF_FILE=$(RESULTS_DIR)/final.spef BUDGET_DIR=$(BUDGET_DIR) \
	  $(PNR) scripts/power_budget.tcl < /dev/null > $(BUDGET_DIR)/classes.log 2>&1 || { tail -20 $(BUDGET_DIR)/classes.log; exit 1; }
	@grep "^power_budget" $(BUDGET_DIR)/classes.log
	python3 scripts/power_budget.py --label $(GRADE_NAME) $(POWER_SIGNOFF)/instances.tsv $(BUDGET_DIR) | tee $(BUDGET_DIR)/budget.txt

# Clock-gate activity of the workload on the final netlist, priced at both grades' periods (after make power-budget)
GATE_ACTIVITY_DIR := $(RESULTS_DIR)/gate_activity
TYPICAL_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
.PHONY: gate-activity

gate-activity: $(CHECKED_LAYOUT)
	$(CHECK_ENV) python3 scripts/gate_activity.py --liberty $(TYPICAL_LIB) --periods 8.51 7.40 \
	  --instance-power $(POWER_SIGNOFF)/instances.tsv --clock-nets $(BUDGET_DIR)/clock_nets.tsv \
	  --label $(GRADE_NAME) $(RESULTS_DIR)/final.v $(GATE_ACTIVITY_DIR)
