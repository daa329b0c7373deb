# ============================================================================
# Makefile  Model, tests, synthesis and layout of srspm
# ============================================================================

PYTHON       ?= python3
THREADS      ?= 8

# The 1.41 GHz base builds in build/flow. make GRADE=fast builds the
# 1.6 GHz grade in build/fast, from the period, settings and sources that
# fast/grade.mk gives.
GRADE          ?=
GRADE_FILES    :=
SYNTH_FILELIST := rtl/files.f
SYNTH_DEPS     :=
ifneq ($(GRADE),)
include $(GRADE)/grade.mk
else
unexport CORE_PERIOD_PS FLOW_GRADE SYNTH_DONT_USE PIN_SOURCE
endif

FLOW_DIR     ?= $(if $(GRADE),build/$(GRADE),build/flow)
LIB_DIR      ?= $(FLOW_DIR)/lib
STAMP_DIR    := $(FLOW_DIR)/stamps
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM

export FLOW_DIR LIB_DIR PLATFORM_DIR THREADS

# A failed step leaves no target behind, and a check's failure passes
# through its tee.
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

.PHONY: all model test synth release3-pins floorplan place image corridor-image doc-image doc-pictures cts bus-report clock-insertion route final gds clock-gating early signoff release release-views clean FORCE
all: place

include $(wildcard tb/bench.mk)
-include tools/sim.mk
include tools/flow.mk
-include tools/reports.mk

# ----------------------------------------------------------------------------
# Model and tests
# ----------------------------------------------------------------------------

model:
	SMALL_SIM_CMD="$(SMALL_SIM_CMD)" $(PYTHON) -m pytest -q model
	$(PYTHON) model/check_banks.py
	$(PYTHON) model/gen_vectors.py --check

TEST_TARGETS ?= bench
test: $(TEST_TARGETS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The kit's Liberty files are unpacked at run time, never copied into the
# repository. The kit's FAKE flop views are left out.
kit_libs = $(filter-out %_FAKE.lib,$(patsubst %.gz,%,$(addprefix $(LIB_DIR)/,$(notdir \
             $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(1)_$(2)_nldm_*.lib*)))))
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
ALL_LIBS   := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS TT FF,$(call kit_libs,$(vt),$(corner)))) \
              $(MACRO_LIBS)

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@

$(LIB_DIR)/%.lib: $(KIT_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------

# Each stamp changes only with the content of its stage's inputs, and is
# taken after the stage before has brought its output up to date.
FLOORPLAN_TCL := flow/settings.tcl flow/setup.tcl flow/floorplan.tcl \
                 flow/scan_swap.tcl flow/pins.tcl flow/pdn.tcl flow/release3_pins.def

$(STAMP_DIR)/synth.sha: $(SYNTH_DEPS) FORCE
	@$(PYTHON) scripts/stamp.py $@ --list $(SYNTH_FILELIST) $(SYNTH_FILELIST) \
	  constraints/srspm_func.sdc tools/synth.tcl tools/flow.mk $(GRADE_FILES)

$(STAMP_DIR)/floorplan.sha: $(FLOW_DIR)/synth/srspm.v FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_DIR)/synth/srspm.v \
	  constraints/srspm_func.sdc $(FLOORPLAN_TCL) tools/flow.mk $(GRADE_FILES)

$(STAMP_DIR)/place.sha: $(FLOW_DIR)/2_floorplan.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_DIR)/2_floorplan.odb \
	  constraints/srspm_func.sdc flow/settings.tcl flow/setup.tcl flow/place.tcl \
	  flow/spares.tcl flow/scan_stitch.tcl tools/flow.mk $(GRADE_FILES)

CTS_TCL   := flow/settings.tcl flow/setup.tcl flow/cts.tcl flow/cts_shift.tcl flow/clock_reports.tcl
ROUTE_TCL := flow/settings.tcl flow/setup.tcl flow/route.tcl flow/detail_route.tcl flow/corridor.tcl \
             flow/eco.tcl flow/eco_route.tcl flow/eco_shift.tcl scripts/corridor_free_tracks.py
FINAL_TCL := flow/settings.tcl flow/setup.tcl flow/finish.tcl

$(STAMP_DIR)/cts.sha: $(FLOW_DIR)/3_place.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_DIR)/3_place.odb \
	  constraints/srspm_func.sdc constraints/srspm_shift.sdc $(CTS_TCL) tools/flow.mk $(GRADE_FILES)

$(STAMP_DIR)/route.sha: $(FLOW_DIR)/4_cts.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_DIR)/4_cts.odb \
	  constraints/srspm_func.sdc constraints/srspm_shift.sdc $(ROUTE_TCL) scripts/corridor_use.py tools/flow.mk $(GRADE_FILES)

$(STAMP_DIR)/final.sha: $(FLOW_DIR)/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_DIR)/5_route.odb $(FINAL_TCL) tools/flow.mk $(GRADE_FILES)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

synth: $(FLOW_DIR)/synth/srspm.v
$(FLOW_DIR)/synth/srspm.v: $(STAMP_DIR)/synth.sha $(ALL_LIBS) $(SYNTH_DEPS)
	@mkdir -p $(FLOW_DIR)/log
	$(SYNTH_CMD) > $(FLOW_DIR)/log/1_synth.log 2>&1

CHECKS := scripts/layout_db.py scripts/check_floorplan.py scripts/slvt_share.py \
          scripts/region_density.py flow/settings.tcl

# The base's pins are those of release 3.0's abstract, taken from its
# commit, so that the file can be made again in a clone without tags.
RELEASE3_COMMIT := e9a5298

release3-pins:
	@mkdir -p $(FLOW_DIR)
	git show $(RELEASE3_COMMIT):views/srspm.lef > $(FLOW_DIR)/release3_srspm.lef
	$(PYTHON) scripts/lef_pins.py $(FLOW_DIR)/release3_srspm.lef -o flow/release3_pins.def \
	  --source "the abstract of release 3.0 (views/srspm.lef at tag v3.0, commit $(RELEASE3_COMMIT))"

floorplan: $(FLOW_DIR)/reports/2_floorplan_checks.txt
$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	$(FLOORPLAN_CMD) > $(FLOW_DIR)/log/2_floorplan.log 2>&1

$(FLOW_DIR)/reports/2_floorplan_checks.txt: $(FLOW_DIR)/2_floorplan.odb $(CHECKS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --stage floorplan $(FLOW_DIR)/2_floorplan.def | tee $@

place: $(FLOW_DIR)/reports/3_place_checks.txt image
$(FLOW_DIR)/3_place.odb: $(STAMP_DIR)/place.sha
	$(PLACE_CMD) > $(FLOW_DIR)/log/3_place.log 2>&1

$(FLOW_DIR)/reports/3_place_checks.txt: $(FLOW_DIR)/3_place.odb $(CHECKS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/check_floorplan.py --stage place $(FLOW_DIR)/3_place.def | tee $@
	$(PYTHON) scripts/slvt_share.py $(FLOW_DIR)/3_place.def | tee -a $@
	$(PYTHON) scripts/region_density.py $(FLOW_DIR)/3_place.def | tee -a $@

image: $(FLOW_DIR)/3_place.png
$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/3_place.def \
	  openroad -exit flow/image.tcl > $(FLOW_DIR)/log/3_place_image.log 2>&1

cts: $(FLOW_DIR)/4_cts.odb
$(FLOW_DIR)/4_cts.odb: $(STAMP_DIR)/cts.sha
	$(CTS_CMD) > $(FLOW_DIR)/log/4_1_cts.log 2>&1
	$(CTS_SHIFT_CMD) > $(FLOW_DIR)/log/4_2_cts_shift.log 2>&1

route: $(FLOW_DIR)/reports/5_route_corridor.txt $(FLOW_DIR)/reports/5_route_timing.txt \
       $(FLOW_DIR)/reports/5_route_timing_shift.txt
$(FLOW_DIR)/5_route.odb: $(STAMP_DIR)/route.sha
	$(ROUTE_CMD) > $(FLOW_DIR)/log/5_1_grt.log 2>&1
	$(DETAIL_ROUTE_CMD) > $(FLOW_DIR)/log/5_2_route.log 2>&1
	$(ECO_CMD) > $(FLOW_DIR)/log/5_3_eco.log 2>&1
	$(ECO_SHIFT_CMD) > $(FLOW_DIR)/log/5_3_eco_shift.log 2>&1

$(FLOW_DIR)/reports/5_route_corridor.txt: $(FLOW_DIR)/5_route.odb scripts/corridor_use.py
	$(PYTHON) scripts/corridor_use.py $(FLOW_DIR)/5_route.def | tee $@

# Routed slack of each mode at SS and FF, one corner a session as at
# sign-off
$(STAMP_DIR)/route_timing.sha: $(FLOW_DIR)/5_route.odb FORCE
	@$(PYTHON) scripts/stamp.py $@ $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef \
	  constraints/srspm_func.sdc constraints/srspm_shift.sdc flow/settings.tcl flow/route_timing.tcl \
	  tools/reports.mk $(GRADE_FILES)

$(FLOW_DIR)/reports/5_route_timing.txt: $(STAMP_DIR)/route_timing.sha
	TIMING_CORNER=SS $(ROUTE_TIMING_CMD) > $(FLOW_DIR)/log/5_4_timing_ss.log 2>&1
	TIMING_CORNER=FF $(ROUTE_TIMING_CMD) > $(FLOW_DIR)/log/5_4_timing_ff.log 2>&1
	cat $@

$(FLOW_DIR)/reports/5_route_timing_shift.txt: $(STAMP_DIR)/route_timing.sha
	TIMING_MODE=shift TIMING_CORNER=SS $(ROUTE_TIMING_CMD) > $(FLOW_DIR)/log/5_4_timing_shift_ss.log 2>&1
	TIMING_MODE=shift TIMING_CORNER=FF $(ROUTE_TIMING_CMD) > $(FLOW_DIR)/log/5_4_timing_shift_ff.log 2>&1
	cat $@

# Pass-through stage 1 to stage 2 figures at each corner, one corner a
# session as at sign-off, condensed into reports/bus_summary.txt
bus-report: $(FLOW_DIR)/6_final.odb flow/bus_report.tcl scripts/worst_paths.py
	@rm -f $(FLOW_DIR)/reports/bus_summary.txt
	@for corner in SS TT FF; do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  BUS_CORNER=$$corner $(BUS_REPORT_CMD) > $(FLOW_DIR)/log/bus_$$lower.log 2>&1 || exit 1; \
	  printf '%s  ' $$corner >> $(FLOW_DIR)/reports/bus_summary.txt; \
	  $(PYTHON) scripts/worst_paths.py --unit ps --bus $(FLOW_DIR)/reports/bus_$$lower.txt \
	    >> $(FLOW_DIR)/reports/bus_summary.txt || exit 1; \
	done
	cat $(FLOW_DIR)/reports/bus_summary.txt

# Clock arrival at every sink of the routed layout at SS, by sink group.
# REPORT_DIR takes the reports elsewhere when the layout is read-only.
REPORT_DIR ?= $(FLOW_DIR)/reports

clock-insertion: $(FLOW_DIR)/6_final.odb flow/clock_insertion.tcl scripts/clock_insertion.py
	@mkdir -p $(REPORT_DIR)
	CLOCK_CORNER=SS CLOCK_SPEF=$(SPEF) REPORT_DIR=$(REPORT_DIR) $(CLOCK_INSERTION_CMD) \
	  > $(REPORT_DIR)/clock_insertion_ss.log 2>&1
	$(PYTHON) scripts/clock_insertion.py $(REPORT_DIR)/clock_insertion_ss_pins.txt \
	  -o $(REPORT_DIR)/clock_insertion_ss.txt

# Each port register's clock arrival against the mean of its own clock's
# flops on the routed layout, one corner a session (specification,
# sections 9.5 and 10.2). The layout is taken as it stands, so that an own
# check never rebuilds it.
PORT_OFFSET  := 30
PORT_CORNERS ?= SS TT FF

.PHONY: port-offset
port-offset: $(ALL_LIBS) flow/clock_insertion.tcl scripts/clock_insertion.py
	@mkdir -p $(REPORT_DIR)
	@failed=0; \
	for corner in $(PORT_CORNERS); do \
	  lower=$$(echo $$corner | tr A-Z a-z); \
	  CLOCK_CORNER=$$corner CLOCK_SPEF=$(SPEF) REPORT_DIR=$(REPORT_DIR) $(CLOCK_INSERTION_CMD) \
	    > $(REPORT_DIR)/clock_insertion_$$lower.log 2>&1 || \
	    { echo "FAIL  no clock arrivals at $$corner ($(REPORT_DIR)/clock_insertion_$$lower.log)"; exit 1; }; \
	  $(PYTHON) scripts/clock_insertion.py --max-port-offset $(PORT_OFFSET) \
	    $(REPORT_DIR)/clock_insertion_$${lower}_pins.txt -o $(REPORT_DIR)/port_offset_$$lower.txt || failed=1; \
	  echo; \
	done; \
	test $$failed -eq 0

final: $(FLOW_DIR)/6_final.odb
$(FLOW_DIR)/6_final.odb: $(STAMP_DIR)/final.sha
	$(FINAL_CMD) > $(FLOW_DIR)/log/6_final.log 2>&1

# The GDS is streamed from the final DEF in its own folder, because the
# technology file finds its LEFs from there.
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
        $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
        $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png $(FLOW_DIR)/reports/5_route_timing.txt \
     $(FLOW_DIR)/reports/5_route_timing_shift.txt
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.odb scripts/gds_merge.py
	$(PYTHON) scripts/gds_merge.py $(FLOW_DIR)/6_final.def $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(addprefix --lef ,$(LEFS)) \
	  $(addprefix --gds ,$(CELL_GDS)) > $(FLOW_DIR)/log/6_gds.log 2>&1

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(FLOW_DIR)/6_final.def \
	  openroad -exit flow/image.tcl > $(FLOW_DIR)/log/6_final_image.log 2>&1

# Picture of the M6 wires, pass-through in blue and other nets in red
corridor-image: $(FLOW_DIR)/6_corridor_m6.png
$(FLOW_DIR)/6_corridor_m6.png: $(FLOW_DIR)/6_final.odb scripts/corridor_picture.py
	$(PYTHON) scripts/corridor_picture.py --scale 5 $(FLOW_DIR)/6_final.def $@

# The README's picture: the placed cells of a routed layout by unit, at the
# width the README shows it. It is drawn from the 1.6 GHz grade unless
# README_DEF names another layout.
PICTURE_DIR ?= doc/images
README_DEF  ?= build/fast/6_final.def

doc-image:
	$(PYTHON) scripts/unit_picture.py --scale 2.2 --legend-size 1 $(README_DEF) \
	  $(PICTURE_DIR)/srspm_cells.png

# The specification's pictures of the routed layout: cells by unit, and
# signal wire density with the overflow left by the global route
CONGESTION_REPORT := $(FLOW_DIR)/reports/5_2_congestion_repaired.rpt

doc-pictures:
	$(PYTHON) scripts/unit_picture.py --scale 4 $(FLOW_DIR)/6_final.def $(PICTURE_DIR)/srspm_units.png
	$(PYTHON) scripts/route_picture.py --scale 4 --bin 2 \
	  $(addprefix --congestion ,$(wildcard $(CONGESTION_REPORT))) \
	  $(FLOW_DIR)/6_final.def $(PICTURE_DIR)/srspm_routing.png

# ----------------------------------------------------------------------------
# Clock gating and power
# ----------------------------------------------------------------------------

# The routed design by default; any netlist of the flow can be given
NETLIST ?= $(FLOW_DIR)/6_final.v
SPEF    ?= $(FLOW_DIR)/5_route.spef
DEF     ?= $(FLOW_DIR)/6_final.def

GATING_DIR ?= build/gating

clock-gating:
	@mkdir -p $(GATING_DIR)
	$(PYTHON) scripts/clock_gating_share.py $(NETLIST) -o $(GATING_DIR)/clock_gating.txt

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/srspm.toml --early $(FLOW_DIR)/3_place.def --out $(FLOW_DIR)/early

# The whole sign-off run, then the project's own checks of what it does not
# measure. Every check runs, and the target fails if any of them failed.
# make release runs it with the release bars, under which no item may stand
# open.
SIGNOFF_DIR      ?= build/signoff/srspm
FAST_SIGNOFF_DIR ?= build/signoff/srspm_fast
SIGNOFF_FLAGS   ?=

# The own checks of one layout: $(1) its placed DEF, $(2) its final files
# without extension, $(3) the netlist checks' folder, $(4) more settings of
# the scan shift check, $(5) its port offset target
own_checks = \
  "$(PYTHON) scripts/check_floorplan.py --stage place $(1)" \
  "$(PYTHON) scripts/slvt_share.py $(2).def" \
  "$(PYTHON) scripts/region_density.py $(2).def" \
  "$(PYTHON) scripts/corridor_use.py --max-other 0 $(2).def" \
  "$(PYTHON) scripts/spare_cells.py --max-distance $(SPARE_REACH) $(2).def" \
  "$(MAKE) --no-print-directory scan-shift CHECK_NETLIST=$(2).v CHECK_DIR=$(3) $(4)" \
  "$(MAKE) --no-print-directory xprop CHECK_NETLIST=$(2).v CHECK_DIR=$(3)" \
  "$(MAKE) --no-print-directory pass-latency CHECK_NETLIST=$(2).v CHECK_DIR=$(3)" \
  "$(MAKE) --no-print-directory $(5)"

# Every point of the standard-cell area lies within this many um of a
# complete spare group (specification, section 9.6).
SPARE_REACH := 30

BASE_CHECKS = $(call own_checks,$(FLOW_DIR)/3_place.def,$(FLOW_DIR)/6_final,build/netcheck,,port-offset)

# The 1.41 GHz base and the 1.6 GHz grade each get the whole sign-off run
# and every own check.
signoff: gds views fast-views
	@failed=0; \
	signoff run signoff/srspm.toml -j $(THREADS) --out $(SIGNOFF_DIR) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for check in $(BASE_CHECKS); do \
	  echo "==== base: $$check"; \
	  sh -c "$$check" || failed=$$((failed + 1)); \
	done; \
	signoff run signoff/srspm_fast.toml -j $(THREADS) --out $(FAST_SIGNOFF_DIR) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for check in $(FAST_CHECKS); do \
	  echo "==== fast: $$check"; \
	  sh -c "$$check" || failed=$$((failed + 1)); \
	done; \
	echo "$$failed sign-off steps failed"; \
	test $$failed -eq 0

# A release also writes each configuration's figures to runs/signoff.csv.
release:
	$(MAKE) signoff SIGNOFF_FLAGS="--release --record"

# The abstract and both timing models of the base's layout are committed in
# views/ at a release, and those of the 1.6 GHz grade in views/fast/.
# Sign-off holds them equal to the ones just built.
RELEASE_VIEWS := srspm.lef srspm_ss.lib srspm_ff.lib

release-views: views fast-views
	@mkdir -p views/fast
	for view in $(RELEASE_VIEWS); do cp $(VIEW_DIR)/$$view views/$$view; done
	for view in $(RELEASE_VIEWS); do cp $(FAST_VIEWS)/$$view views/fast/$$view; done

clean:
	rm -rf $(FLOW_DIR) $(FAST_DIR)
-include ci.mk
-include netcheck.mk
-include tools/views.mk
-include tools/power.mk
include fast/fast.mk
