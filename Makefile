# Arcosolium-TESS implementation

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SHELL := /bin/bash
BUILD := build
# Thread counts are pinned so that a stage repeats exactly; the top's late stages run on eight threads
THREADS := 4
TOP_LATE_THREADS := 8
OPENROAD := openroad -no_init -threads $(THREADS) -exit

# Source lists come from the design files
sources = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TILE_SOURCES := $(call sources,designs/tess_tile.json)
# The top reads the tile from its views, so its RTL stays out of the top's synthesis
TOP_SOURCES := $(filter-out rtl/tess_tile.sv,$(call sources,design.json))

# DFFHQx4 has no scan twin, so flops must map to DFFHQN. The platform overwrites this list unless make is given it.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'
PYTHON_EXE ?= /opt/eda/bin/python3
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

TILE := $(BUILD)/tess_tile
TOP := $(BUILD)/tess_top
# The top reads the tile's committed views, which make update-views copies from a routed tile's build
# Sign-off's rebuilt check holds them equal to the ones that the routed tile gives.
TILE_BUILT_VIEWS := $(TILE)/views/tess_tile.lef $(TILE)/views/tess_tile_slow.lib $(TILE)/views/tess_tile_typical.lib $(TILE)/views/tess_tile_fast.lib
TILE_VIEWS := views/tess_tile.lef views/tess_tile_slow.lib views/tess_tile_typical.lib views/tess_tile_fast.lib
STAGE_SCRIPTS := flow/setup.tcl flow/pins.tcl flow/chains.tcl

.PHONY: update-views route-tile gds-tile route-top gds-top views-tile signoff signoff-tile signoff-top own-checks
.PHONY: all synth-tile floorplan-tile place-tile report-tile views-tile synth-top synth-top-rtl floorplan-top place-top report-top \
	image-tile image-top check-tile check-top ci-place-tile ci-model ci-function ci-mutants ci-queue ci-early ci clean-tile clean-top FORCE

all: report-tile report-top

# Rewrite a stage's stamp only when the content of its inputs changes
# A checkout is laid anew every session while build/ survives, so dates of source files say nothing.
# Each make writes its own temporary file (named by the make's process id), so that two makes of one level side by
# side can't touch an unchanged stamp and restart the stages after it.
# $(1) stamp, $(2) input files, $(3) settings that also count, $(4) a folder whose copies of input files count instead
define stamp
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; for file in $(2); do echo "$$file"; if [ -n "$(4)" ] && [ -e "$(4)/$$file" ]; then cat "$(4)/$$file"; \
		else cat "$$file"; fi; done; } | sha256sum > $(1).new.$$PPID
	@if cmp -s $(1).new.$$PPID $(1); then rm -f $(1).new.$$PPID; else mv $(1).new.$$PPID $(1); echo "stamp $(notdir $(1)): inputs changed"; fi
endef

# Run one openroad stage with its log
# $(1) level, $(2) script, $(3) input database, $(4) output database, $(5) log name, $(6) more environment,
# $(7) thread count when not THREADS
define run_stage
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(5)"
	@DESIGN=$(1) SDC=constraints/$(1).func.sdc STAGE_INPUT=$(3) STAGE_OUTPUT=$(4) REPORTS=$(BUILD)/$(1)/reports $(6) \
		openroad -no_init -threads $(or $(7),$(THREADS)) -exit $(2) > $(BUILD)/$(1)/logs/$(5).log 2>&1 \
		|| { tail -20 $(BUILD)/$(1)/logs/$(5).log; echo "$(1): $(5) failed, see $(BUILD)/$(1)/logs/$(5).log"; exit 1; }
endef

# Tile synthesis
TILE_RESULTS := $(TILE)/results/asap7/tess_tile/base
TILE_ORFS = $(ORFS) DESIGN_CONFIG=flow/tess_tile/config.mk WORK_HOME=$(TILE) SOURCES='$(abspath $(TILE_SOURCES))'

$(TILE)/stamps/1_synth: FORCE
	$(call stamp,$@,$(TILE_SOURCES) flow/tess_tile/config.mk flow/synth_units.tcl constraints/tess_tile.func.sdc constraints/tess_common.sdc,$(DONT_USE))

$(TILE_RESULTS)/1_synth.odb: $(TILE)/stamps/1_synth
	rm -rf $(TILE_RESULTS) $(TILE)/logs/asap7 $(TILE)/reports/asap7 $(TILE)/objects
	@mkdir -p $(TILE)/logs
	@echo "tess_tile: synthesis"
	@$(TILE_ORFS) synth > $(TILE)/logs/1_synth.log 2>&1 || { tail -20 $(TILE)/logs/1_synth.log; exit 1; }
	@mkdir -p $(TILE)/reports
	@tclsh flow/synth_units.tcl $(TILE)/reports/asap7/tess_tile/base/synth_stat.txt $(TILE)/reports/1_synth_units.txt

synth-tile: $(TILE_RESULTS)/1_synth.odb

# Tile stages
$(TILE)/stamps/2_1_floorplan: FORCE
	$(call stamp,$@,flow/tess_tile/floorplan.tcl $(STAGE_SCRIPTS) constraints/tess_tile.func.sdc constraints/tess_common.sdc)
$(TILE)/db/2_1_floorplan.odb: $(TILE)/stamps/2_1_floorplan $(TILE_RESULTS)/1_synth.odb
	$(call run_stage,tess_tile,flow/tess_tile/floorplan.tcl,$(TILE_RESULTS)/1_synth.odb,$@,2_1_floorplan)

$(TILE)/stamps/2_2_scan: FORCE
	$(call stamp,$@,flow/scan.tcl $(STAGE_SCRIPTS))
$(TILE)/db/2_2_scan.odb: $(TILE)/stamps/2_2_scan $(TILE)/db/2_1_floorplan.odb
	$(call run_stage,tess_tile,flow/scan.tcl,$(TILE)/db/2_1_floorplan.odb,$@,2_2_scan)

$(TILE)/stamps/2_3_pdn: FORCE
	$(call stamp,$@,flow/tess_tile/pdn.tcl $(STAGE_SCRIPTS))
$(TILE)/db/2_3_pdn.odb: $(TILE)/stamps/2_3_pdn $(TILE)/db/2_2_scan.odb
	$(call run_stage,tess_tile,flow/tess_tile/pdn.tcl,$(TILE)/db/2_2_scan.odb,$@,2_3_pdn)

$(TILE)/stamps/2_4_tapcell: FORCE
	$(call stamp,$@,flow/tapcell.tcl $(STAGE_SCRIPTS))
$(TILE)/db/2_4_tapcell.odb: $(TILE)/stamps/2_4_tapcell $(TILE)/db/2_3_pdn.odb
	$(call run_stage,tess_tile,flow/tapcell.tcl,$(TILE)/db/2_3_pdn.odb,$@,2_4_tapcell)

$(TILE)/stamps/3_place: FORCE
	$(call stamp,$@,flow/place.tcl flow/clone.tcl $(STAGE_SCRIPTS))
$(TILE)/db/3_place.odb: $(TILE)/stamps/3_place $(TILE)/db/2_4_tapcell.odb
	$(call run_stage,tess_tile,flow/place.tcl,$(TILE)/db/2_4_tapcell.odb,$@,3_place)

$(TILE)/stamps/3_report: FORCE
	$(call stamp,$@,flow/report.tcl $(STAGE_SCRIPTS))
$(TILE)/reports/3_summary.txt: $(TILE)/stamps/3_report $(TILE)/db/3_place.odb
	$(call run_stage,tess_tile,flow/report.tcl,$(TILE)/db/3_place.odb,,3_report)

floorplan-tile: $(TILE)/db/2_4_tapcell.odb
place-tile: $(TILE)/db/3_place.odb
report-tile: $(TILE)/reports/3_summary.txt
	@cat $<

# Clock tree, routing and final outputs of a level
# $(1) level, $(2) more environment, $(3) the level's ORFS call, $(4) thread count
LATE_SCRIPTS := flow/late.tcl $(STAGE_SCRIPTS)
# A level's own clock scripts, which the tree stage sources (none at the tile), with the level's routing layers, since
# the top's tree stage routes the tree to measure it (flow/tess_top/clock.tcl); the global-route stage takes them too
level_clock_scripts = $(wildcard flow/$(1)/clock.tcl flow/$(1)/broadcast.tcl flow/$(1)/frame.tcl flow/$(1)/registers.tcl \
	flow/$(1)/link.tcl) \
	$(if $(wildcard flow/$(1)/broadcast.tcl),flow/clone.tcl) \
	$(wildcard flow/$(1)/route_layers.tcl)
level_trim_scripts = $(call level_clock_scripts,$(1))
# A level's routed database, after its ECO where it has one
# ECO=0 takes the detailed route's database to the fill and final stages without the ECO, to read the route alone;
# the fill stage's stamp records the choice, so a build folder rebuilds from the fill stage when it changes.
ECO := 1
eco_level = $(and $(filter 1,$(ECO)),$(wildcard flow/$(1)/eco.tcl))
routed_db = $(BUILD)/$(1)/db/$(if $(call eco_level,$(1)),5_2_vt,5_2_route).odb
# The top's stamps hash its layout copy of the SDC (TOP_LAYOUT_RTL below)
layout_copy = $(if $(filter tess_top,$(1)),$(TOP_LAYOUT_RTL))
layout_copy_target = $(if $(filter tess_top,$(1)),top-layout-copy)
define late_stages
$(BUILD)/$(1)/stamps/4_cts: FORCE $(call layout_copy_target,$(1))
	$$(call stamp,$$@,flow/cts.tcl $(call level_clock_scripts,$(1)) $(LATE_SCRIPTS) constraints/$(1).func.sdc constraints/tess_common.sdc,,$(call layout_copy,$(1)))
$(BUILD)/$(1)/db/4_cts.odb: $(BUILD)/$(1)/stamps/4_cts $(BUILD)/$(1)/db/3_place.odb
	$$(call run_stage,$(1),flow/cts.tcl,$(BUILD)/$(1)/db/3_place.odb,$$@,4_cts,$(2),$(4))

$(BUILD)/$(1)/stamps/5_1_grt: FORCE
	$$(call stamp,$$@,flow/global_route.tcl $(wildcard flow/$(1)/global_route.tcl flow/$(1)/edge_strips.tcl) \
		$(call level_trim_scripts,$(1)) $(LATE_SCRIPTS))
$(BUILD)/$(1)/db/5_1_grt.odb: $(BUILD)/$(1)/stamps/5_1_grt $(BUILD)/$(1)/db/4_cts.odb
	$$(call run_stage,$(1),flow/global_route.tcl,$(BUILD)/$(1)/db/4_cts.odb,$$@,5_1_grt,$(2),$(4))

$(BUILD)/$(1)/stamps/5_2_route: FORCE
	$$(call stamp,$$@,flow/detail_route.tcl $(LATE_SCRIPTS))
$(BUILD)/$(1)/db/5_2_route.odb: $(BUILD)/$(1)/stamps/5_2_route $(BUILD)/$(1)/db/5_1_grt.odb
	$$(call run_stage,$(1),flow/detail_route.tcl,$(BUILD)/$(1)/db/5_1_grt.odb,$$@,5_2_route,$(2),$(4))

# A level's timing ECO on the routed database, where it has one (flow/tess_top/eco.tcl), with the routed database's
# extraction, which runs in a session of its own
ifneq ($(wildcard flow/$(1)/eco.tcl),)
$(BUILD)/$(1)/stamps/5_2_eco: FORCE $(call layout_copy_target,$(1))
	$$(call stamp,$$@,flow/$(1)/eco.tcl flow/$(1)/eco_extract.tcl $(wildcard flow/$(1)/eco_clock.tcl flow/$(1)/eco_place.tcl \
		flow/$(1)/eco_patch.tcl flow/$(1)/edge_strips.tcl) \
		$(call level_clock_scripts,$(1)) flow/clone.tcl $(LATE_SCRIPTS) \
		constraints/$(1).func.sdc constraints/tess_common.sdc,,$(call layout_copy,$(1)))
$(BUILD)/$(1)/db/5_2_eco.odb: $(BUILD)/$(1)/stamps/5_2_eco $(BUILD)/$(1)/db/5_2_route.odb
	$$(call run_stage,$(1),flow/$(1)/eco_extract.tcl,$(BUILD)/$(1)/db/5_2_route.odb,,5_2_eco_extract,\
		SPEF=$(BUILD)/$(1)/results/5_2_route.spef,$(4))
	$$(call run_stage,$(1),flow/$(1)/eco.tcl,$(BUILD)/$(1)/db/5_2_route.odb,$$@,5_2_eco,\
		$(2) ECO_SPEF=$(BUILD)/$(1)/results/5_2_route.spef,$(4))
	@rm -f $(BUILD)/$(1)/results/5_2_route.spef

# Wire repair on the ECO's routed database (flow/tess_top/eco_wire.tcl): new guides and a route for each signal net
# that a marker of the ECO's detailed route names, every other wire in place; with no marker the database goes on
# unchanged
$(BUILD)/$(1)/stamps/5_2_wire: FORCE
	$$(call stamp,$$@,flow/$(1)/eco_wire.tcl $(wildcard flow/$(1)/edge_strips.tcl flow/$(1)/route_layers.tcl) $(LATE_SCRIPTS))
$(BUILD)/$(1)/db/5_2_wire.odb: $(BUILD)/$(1)/stamps/5_2_wire $(BUILD)/$(1)/db/5_2_eco.odb
	$$(call run_stage,$(1),flow/$(1)/eco_wire.tcl,$(BUILD)/$(1)/db/5_2_eco.odb,$$@,5_2_wire,$(2),$(4))

# Slew repair on the repaired database (flow/tess_top/eco_slew.tcl): a buffer on each net whose extracted wire leaves
# a pin over the slew limit, with that database's extraction, which runs in a session of its own
$(BUILD)/$(1)/stamps/5_2_slew: FORCE $(call layout_copy_target,$(1))
	$$(call stamp,$$@,flow/$(1)/eco_slew.tcl flow/$(1)/eco_extract.tcl $(LATE_SCRIPTS) \
		constraints/$(1).func.sdc constraints/tess_common.sdc,,$(call layout_copy,$(1)))
$(BUILD)/$(1)/db/5_2_slew.odb: $(BUILD)/$(1)/stamps/5_2_slew $(BUILD)/$(1)/db/5_2_wire.odb
	$$(call run_stage,$(1),flow/$(1)/eco_extract.tcl,$(BUILD)/$(1)/db/5_2_wire.odb,,5_2_slew_extract,\
		SPEF=$(BUILD)/$(1)/results/5_2_wire.spef,$(4))
	$$(call run_stage,$(1),flow/$(1)/eco_slew.tcl,$(BUILD)/$(1)/db/5_2_wire.odb,$$@,5_2_slew,\
		$(2) ECO_SLEW_SPEF=$(BUILD)/$(1)/results/5_2_wire.spef,$(4))
	@rm -f $(BUILD)/$(1)/results/5_2_wire.spef

# Threshold-voltage swaps on the repaired database, which need no route (flow/tess_top/eco_vt.tcl)
# with that database's extraction, which runs in a session of its own
$(BUILD)/$(1)/stamps/5_2_vt: FORCE $(call layout_copy_target,$(1))
	$$(call stamp,$$@,flow/$(1)/eco_vt.tcl flow/$(1)/eco_vt_apply.tcl flow/$(1)/eco_extract.tcl $(LATE_SCRIPTS) \
		constraints/$(1).func.sdc constraints/tess_common.sdc,,$(call layout_copy,$(1)))
$(BUILD)/$(1)/db/5_2_vt.odb: $(BUILD)/$(1)/stamps/5_2_vt $(BUILD)/$(1)/db/5_2_slew.odb
	$$(call run_stage,$(1),flow/$(1)/eco_extract.tcl,$(BUILD)/$(1)/db/5_2_slew.odb,,5_2_vt_extract,\
		SPEF=$(BUILD)/$(1)/results/5_2_slew.spef,$(4))
	$$(call run_stage,$(1),flow/$(1)/eco_vt.tcl,$(BUILD)/$(1)/db/5_2_slew.odb,,5_2_vt,\
		$(2) ECO_VT_SPEF=$(BUILD)/$(1)/results/5_2_slew.spef ECO_VT_SWAPS=$(BUILD)/$(1)/reports/5_2_vt_swaps.txt,$(4))
	@rm -f $(BUILD)/$(1)/results/5_2_slew.spef
	$$(call run_stage,$(1),flow/$(1)/eco_vt_apply.tcl,$(BUILD)/$(1)/db/5_2_slew.odb,$$@,5_2_vt_apply,\
		ECO_VT_SWAPS=$(BUILD)/$(1)/reports/5_2_vt_swaps.txt,$(4))
endif

# A level's own fill script, where it has one, takes the shared one's place
$(BUILD)/$(1)/stamps/5_3_fill: FORCE
	$$(call stamp,$$@,$(firstword $(wildcard flow/$(1)/fill.tcl) flow/fill.tcl) $(LATE_SCRIPTS),$(if $(wildcard flow/$(1)/eco.tcl),eco=$(ECO)))
$(BUILD)/$(1)/db/5_3_fill.odb: $(BUILD)/$(1)/stamps/5_3_fill $(call routed_db,$(1))
	$$(call run_stage,$(1),$(firstword $(wildcard flow/$(1)/fill.tcl) flow/fill.tcl),$(call routed_db,$(1)),$$@,5_3_fill,$(2),$(4))

$(BUILD)/$(1)/stamps/6_final: FORCE
	$$(call stamp,$$@,flow/final.tcl $(LATE_SCRIPTS))
$(BUILD)/$(1)/db/6_final.odb $(BUILD)/$(1)/results/6_final.spef &: $(BUILD)/$(1)/stamps/6_final $(BUILD)/$(1)/db/5_3_fill.odb
	$$(call run_stage,$(1),flow/final.tcl,$(BUILD)/$(1)/db/5_3_fill.odb,$(BUILD)/$(1)/db/6_final.odb,6_final,$(2) \
		RESULTS=$(BUILD)/$(1)/results FINAL_DEF=$(BUILD)/$(1)/results/asap7/$(1)/base/6_final.def,$(4))

# Stream the GDS with the platform's KLayout merge
$(BUILD)/$(1)/results/6_final.gds: $(BUILD)/$(1)/db/6_final.odb
	@echo "$(1): GDS"
	@$$($(3)) do-gds > $(BUILD)/$(1)/logs/6_gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/logs/6_gds.log; exit 1; }
	cp $(BUILD)/$(1)/results/asap7/$(1)/base/6_final.gds $$@
endef

# Tile views from the routed tile, one corner a session
TILE_FINAL := $(TILE)/db/6_final.odb $(TILE)/results/6_final.spef
VIEW_ENV = VIEWS=$(TILE)/views SPEF=$(TILE)/results/6_final.spef
$(TILE)/stamps/views: FORCE
	$(call stamp,$@,flow/views.tcl $(LATE_SCRIPTS))
$(TILE)/views/tess_tile_slow.lib $(TILE)/views/tess_tile.lef &: $(TILE)/stamps/views $(TILE_FINAL)
	$(call run_stage,tess_tile,flow/views.tcl,$(TILE)/db/6_final.odb,,views_slow,VIEW_CORNER=SS $(VIEW_ENV))
$(TILE)/views/tess_tile_fast.lib: $(TILE)/stamps/views $(TILE_FINAL)
	$(call run_stage,tess_tile,flow/views.tcl,$(TILE)/db/6_final.odb,,views_fast,VIEW_CORNER=FF $(VIEW_ENV))
$(TILE)/views/tess_tile_typical.lib: $(TILE)/stamps/views $(TILE_FINAL)
	$(call run_stage,tess_tile,flow/views.tcl,$(TILE)/db/6_final.odb,,views_typical,VIEW_CORNER=TT $(VIEW_ENV))

views-tile: $(TILE_BUILT_VIEWS)

update-views: $(TILE_BUILT_VIEWS)
	cp $(TILE_BUILT_VIEWS) views/

# Top synthesis, with the tile and the SRAM as macros
# The layout is synthesised from the RTL without the table status mend (flow/tess_top/table_status.patch), which the
# ECO stage adds as gates (flow/tess_top/eco_patch.tcl), so that the mend needed no new placement. Sign-off proves the
# final netlist against a synthesis of the RTL as committed (TOP_RTL below).
# The layout's stamps hash the top's SDC with flow/tess_top/rst_n_comment.patch taken out as well: that patch
# changes comment lines alone, which no stage acts on, and the step below stops if it changes any other line.
TOP_RESULTS := $(TOP)/results/asap7/tess_top/base
TOP_LAYOUT_RTL := $(TOP)/layout_rtl
TOP_LAYOUT_PATCHES := flow/tess_top/table_status.patch flow/tess_top/rst_n_comment.patch
TOP_COMMENT_PATCHES := flow/tess_top/rst_n_comment.patch
TOP_LAYOUT_FILES = $(TOP_SOURCES) constraints/tess_top.func.sdc
TOP_SYNTH_INPUTS := $(TILE_VIEWS) flow/tess_top/config.mk flow/synth_units.tcl constraints/tess_top.func.sdc constraints/tess_common.sdc
TOP_ORFS = $(ORFS) DESIGN_CONFIG=flow/tess_top/config.mk WORK_HOME=$(TOP) \
	SOURCES='$(abspath $(addprefix $(TOP_LAYOUT_RTL)/,$(TOP_SOURCES)))' \
	TILE_VIEWS='$(abspath views)' TILE_GDS='$(abspath $(TILE)/results/6_final.gds)'

# Take the mends out of a copy of the RTL and the SDC, replacing the copy only when its content changes
# Every stamp of the top's layout waits for it, since each hashes the copy's SDC.
.PHONY: top-layout-copy
top-layout-copy:
	@for patch in $(TOP_COMMENT_PATCHES); do \
		if grep -v '^+++ \|^--- ' $$patch | grep -q '^[-+][[:space:]]*[^#[:space:]]'; then \
			echo "tess_top: $$patch changes a line that is not a comment"; exit 1; fi; done
	@rm -rf $(TOP_LAYOUT_RTL).$$PPID && mkdir -p $(TOP_LAYOUT_RTL).$$PPID && cp --parents $(TOP_LAYOUT_FILES) $(TOP_LAYOUT_RTL).$$PPID/
	@for patch in $(TOP_LAYOUT_PATCHES); do patch -s -R -p1 -d $(TOP_LAYOUT_RTL).$$PPID < $$patch \
		|| { echo "tess_top: $$patch does not come out of the RTL"; exit 1; }; done
	@if diff -rq $(TOP_LAYOUT_RTL).$$PPID $(TOP_LAYOUT_RTL) >/dev/null 2>&1; then rm -rf $(TOP_LAYOUT_RTL).$$PPID; \
		else rm -rf $(TOP_LAYOUT_RTL) && mv $(TOP_LAYOUT_RTL).$$PPID $(TOP_LAYOUT_RTL); fi

$(TOP)/stamps/1_synth: FORCE top-layout-copy
	$(call stamp,$@,$(TOP_SOURCES) $(TOP_SYNTH_INPUTS),$(DONT_USE),$(TOP_LAYOUT_RTL))

$(TOP_RESULTS)/1_synth.odb: $(TOP)/stamps/1_synth
	rm -rf $(TOP_RESULTS) $(TOP)/logs/asap7 $(TOP)/reports/asap7 $(TOP)/objects
	@mkdir -p $(TOP)/logs
	@echo "tess_top: synthesis"
	@$(TOP_ORFS) synth > $(TOP)/logs/1_synth.log 2>&1 || { tail -20 $(TOP)/logs/1_synth.log; exit 1; }
	@mkdir -p $(TOP)/reports
	@tclsh flow/synth_units.tcl $(TOP)/reports/asap7/tess_top/base/synth_stat.txt $(TOP)/reports/1_synth_units.txt

synth-top: $(TOP_RESULTS)/1_synth.odb

# Synthesis of the committed RTL, which sign-off's equivalence check reads
TOP_RTL := $(BUILD)/tess_top_rtl
TOP_RTL_RESULTS := $(TOP_RTL)/results/asap7/tess_top/base

$(TOP_RTL)/stamps/1_synth: FORCE
	$(call stamp,$@,$(TOP_SOURCES) $(TOP_SYNTH_INPUTS),$(DONT_USE))

$(TOP_RTL_RESULTS)/1_2_yosys.v: $(TOP_RTL)/stamps/1_synth
	rm -rf $(TOP_RTL)/results $(TOP_RTL)/logs $(TOP_RTL)/reports $(TOP_RTL)/objects
	@mkdir -p $(TOP_RTL)/logs
	@echo "tess_top: synthesis of the committed RTL"
	@$(ORFS) DESIGN_CONFIG=flow/tess_top/config.mk WORK_HOME=$(TOP_RTL) SOURCES='$(abspath $(TOP_SOURCES))' \
		TILE_VIEWS='$(abspath views)' TILE_GDS='$(abspath $(TILE)/results/6_final.gds)' synth \
		> $(TOP_RTL)/logs/1_synth.log 2>&1 || { tail -20 $(TOP_RTL)/logs/1_synth.log; exit 1; }

synth-top-rtl: $(TOP_RTL_RESULTS)/1_2_yosys.v

# Top stages
TOP_LIBERTY = BLOCK_LIBERTY_SS=views/tess_tile_slow.lib BLOCK_LIBERTY_FF=views/tess_tile_fast.lib

$(TOP)/stamps/2_1_floorplan: FORCE top-layout-copy
	$(call stamp,$@,flow/tess_top/floorplan.tcl $(STAGE_SCRIPTS) constraints/tess_top.func.sdc constraints/tess_common.sdc,,$(TOP_LAYOUT_RTL))
$(TOP)/db/2_1_floorplan.odb: $(TOP)/stamps/2_1_floorplan $(TOP_RESULTS)/1_synth.odb
	$(call run_stage,tess_top,flow/tess_top/floorplan.tcl,$(TOP_RESULTS)/1_synth.odb,$@,2_1_floorplan,$(TOP_LIBERTY))

$(TOP)/stamps/2_2_scan: FORCE
	$(call stamp,$@,flow/scan.tcl $(STAGE_SCRIPTS))
$(TOP)/db/2_2_scan.odb: $(TOP)/stamps/2_2_scan $(TOP)/db/2_1_floorplan.odb
	$(call run_stage,tess_top,flow/scan.tcl,$(TOP)/db/2_1_floorplan.odb,$@,2_2_scan,$(TOP_LIBERTY))

# The top cuts its rows around the macros before the grid is built, so that its rails lie on rows alone
$(TOP)/stamps/2_3_tapcell: FORCE
	$(call stamp,$@,flow/tapcell.tcl $(STAGE_SCRIPTS))
$(TOP)/db/2_3_tapcell.odb: $(TOP)/stamps/2_3_tapcell $(TOP)/db/2_2_scan.odb
	$(call run_stage,tess_top,flow/tapcell.tcl,$(TOP)/db/2_2_scan.odb,$@,2_3_tapcell,$(TOP_LIBERTY))

$(TOP)/stamps/2_4_pdn: FORCE
	$(call stamp,$@,flow/tess_top/pdn.tcl flow/tess_top/grid_check.tcl $(STAGE_SCRIPTS))
$(TOP)/db/2_4_pdn.odb: $(TOP)/stamps/2_4_pdn $(TOP)/db/2_3_tapcell.odb
	$(call run_stage,tess_top,flow/tess_top/pdn.tcl,$(TOP)/db/2_3_tapcell.odb,$@,2_4_pdn,$(TOP_LIBERTY))

$(TOP)/stamps/3_place: FORCE
	$(call stamp,$@,flow/place.tcl flow/clone.tcl flow/tess_top/link.tcl $(STAGE_SCRIPTS))
$(TOP)/db/3_place.odb: $(TOP)/stamps/3_place $(TOP)/db/2_4_pdn.odb
	$(call run_stage,tess_top,flow/place.tcl,$(TOP)/db/2_4_pdn.odb,$@,3_place,$(TOP_LIBERTY))

$(TOP)/stamps/3_report: FORCE
	$(call stamp,$@,flow/report.tcl $(STAGE_SCRIPTS))
$(TOP)/reports/3_summary.txt: $(TOP)/stamps/3_report $(TOP)/db/3_place.odb
	$(call run_stage,tess_top,flow/report.tcl,$(TOP)/db/3_place.odb,,3_report,$(TOP_LIBERTY))

floorplan-top: $(TOP)/db/2_4_pdn.odb
place-top: $(TOP)/db/3_place.odb
report-top: $(TOP)/reports/3_summary.txt
	@cat $<

# Late stages of both levels
$(eval $(call late_stages,tess_tile,,TILE_ORFS))
$(eval $(call late_stages,tess_top,$(TOP_LIBERTY),TOP_ORFS,$(TOP_LATE_THREADS)))
$(TOP)/results/6_final.gds: $(TILE)/results/6_final.gds

route-tile: $(TILE)/db/6_final.odb
gds-tile: $(TILE)/results/6_final.gds
route-top: $(TOP)/db/6_final.odb
gds-top: $(TOP)/results/6_final.gds

# Layout pictures
$(BUILD)/%/reports/3_place.png: $(BUILD)/%/db/3_place.odb flow/image.tcl flow/image.py
	$(call run_stage,$*,flow/image.tcl,$<,,image_def,IMAGE_DEF=$(BUILD)/$*/reports/3_place.def)
	@$(PYTHON_EXE) flow/image.py $(PLATFORM_DIR) $(BUILD)/$*/reports/3_place.def $@ $(abspath $(wildcard $(TILE)/views/tess_tile.lef))
	@rm -f $(BUILD)/$*/reports/3_place.def
	@echo "wrote $@"

$(BUILD)/%/reports/6_final.png: $(BUILD)/%/db/6_final.odb flow/image.tcl flow/image.py
	$(call run_stage,$*,flow/image.tcl,$<,,image_final_def,IMAGE_DEF=$(BUILD)/$*/reports/6_final.def)
	@$(PYTHON_EXE) flow/image.py $(PLATFORM_DIR) $(BUILD)/$*/reports/6_final.def $@ $(abspath $(wildcard $(TILE)/views/tess_tile.lef))
	@rm -f $(BUILD)/$*/reports/6_final.def
	@echo "wrote $@"

image-tile-final: $(TILE)/reports/6_final.png
image-top-final: $(TOP)/reports/6_final.png
image-tile: $(TILE)/reports/3_place.png
image-top: $(TOP)/reports/3_place.png

# Placement checks
check-tile: $(TILE)/db/3_place.odb
	@DESIGN=tess_tile STAGE_INPUT=$< $(OPENROAD) scripts/check_place.tcl
	@DESIGN=tess_tile SDC=constraints/tess_tile.func.sdc STAGE_INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl

check-top: $(TOP)/db/3_place.odb
	@DESIGN=tess_top STAGE_INPUT=$< $(TOP_LIBERTY) $(OPENROAD) scripts/check_place.tcl
	@DESIGN=tess_top SDC=constraints/tess_top.func.sdc STAGE_INPUT=$< $(TOP_LIBERTY) $(OPENROAD) scripts/check_floorplan.tcl

ci-place-tile: check-tile

# Continuous integration: function checks, the model, the mutant reach search, the output queue's equivalence, the tile
# through placement and the early constraint checks
CI := $(BUILD)/ci
SIGNOFF_JOBS := 8

ci-model:
	python3 model/tess_model.py --check

ci-function:
	signoff run signoff/tess_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/tile_function
	signoff run signoff/tess_top.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(CI)/top_function

ci-early: check-tile $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/tess_tile.toml --early $(TILE)/db/3_place.odb --out $(CI)/tile_early
	signoff run signoff/tess_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(CI)/top_early

ci-xcheck: xcheck-tile-rtl xcheck-top-rtl

ci-mutants: mutant-reach mutant-reach-bad

ci-queue: queue-equiv queue-equiv-bad

ci: ci-model ci-function ci-xcheck ci-mutants ci-queue ci-place-tile ci-early

# Whole sign-off of both levels from a clean checkout, with the project's own scripts
# The tile's run stays in build/signoff/tess_tile, where the top's check of levels reads it. Use make -k to go on past
# a failing level.
SIGNOFF_RUN_JOBS := 8
signoff-tile: $(TILE)/results/6_final.gds $(TILE_BUILT_VIEWS)
	signoff run signoff/tess_tile.toml -j $(SIGNOFF_RUN_JOBS)

signoff-top: $(TOP)/results/6_final.gds $(TOP_RTL_RESULTS)/1_2_yosys.v
	signoff run signoff/tess_top.toml -j $(SIGNOFF_RUN_JOBS)

signoff: signoff-tile signoff-top own-checks

clean-tile:
	rm -rf $(TILE)

clean-top:
	rm -rf $(TOP)

FORCE:

# Project scripts: scan shift, four-state simulation, post-route checks, flat timing, mutant reach, the output queue's
# equivalence, power by level and the top's hand-off views
include mk/scan.mk
include mk/checks.mk
include mk/mutants.mk
include mk/queue.mk
include mk/power.mk
include mk/views_top.mk

own-checks: scan-tile scan-top xcheck-tile xcheck-top check-route-tile check-route-top \
	check-floorplan-tile-final check-floorplan-top-final flat-timing

# Under make signoff the own checks of the layouts wait for the layouts that they read, so that make -j runs them after
# the flow and not on a build folder that has none. Called alone, they read the databases as they stand.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
scan-tile xcheck-tile-netlist check-route-tile check-floorplan-tile-final: | $(TILE)/results/6_final.gds
scan-top xcheck-top-netlist check-route-top check-floorplan-top-final flat-timing: | $(TOP)/results/6_final.gds
endif
