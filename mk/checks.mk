# Post-route checks and flat timing

CHECKS := $(BUILD)/checks
CHECK_TILE_DB ?= $(TILE)/db/6_final.odb
CHECK_TOP_DB ?= $(TOP)/db/6_final.odb
CHECK_TOP_LIBERTY := BLOCK_LIBERTY_SS=views/tess_tile_slow.lib BLOCK_LIBERTY_FF=views/tess_tile_fast.lib

# Give the tile's stage slack the slow corner's SPEF
# CHECK_TILE_PARASITICS=placement estimates parasitics instead, for a placed database. It is never taken by default.
CHECK_TILE_PARASITICS ?= $(TILE)/results/6_final.spef

# Flat timing inputs, one SPEF a level and corner
# The flow extracts one SPEF for both corners, because the kit has one set of extraction rules.
FLAT_TILE_NETLIST ?= $(TILE)/results/6_final.v
FLAT_TOP_NETLIST ?= $(TOP)/results/6_final.v
FLAT_TILE_SPEF_SS ?= $(TILE)/results/6_final.spef
FLAT_TILE_SPEF_FF ?= $(TILE)/results/6_final.spef
FLAT_TOP_SPEF_SS ?= $(TOP)/results/6_final.spef
FLAT_TOP_SPEF_FF ?= $(TOP)/results/6_final.spef
FLAT_CLOCKS ?= propagated
FLAT_SESSIONS := func-SS func-FF shift-SS shift-FF

# Take placed stand-ins with ideal clocks, written by make flat-placed-views, when FLAT_VIEWS=placed
ifeq ($(FLAT_VIEWS),placed)
FLAT_TILE_NETLIST := $(CHECKS)/placed/tess_tile.v
FLAT_TOP_NETLIST := $(CHECKS)/placed/tess_top.v
FLAT_TILE_SPEF_SS := $(CHECKS)/placed/tess_tile.spef
FLAT_TILE_SPEF_FF := $(CHECKS)/placed/tess_tile.spef
FLAT_TOP_SPEF_SS := $(CHECKS)/placed/tess_top.spef
FLAT_TOP_SPEF_FF := $(CHECKS)/placed/tess_top.spef
FLAT_CLOCKS := ideal
endif

.PHONY: check-route-tile check-route-top check-floorplan-tile-final check-floorplan-top-final flat-timing \
	flat-placed-views check-route-bad check-route-bad-fanout check-route-bad-clone check-route-bad-slvt \
	check-route-bad-spread check-floorplan-bad check-floorplan-bad-outline check-floorplan-bad-channel check-floorplan-bad-keepout \
	check-floorplan-bad-lanes check-floorplan-bad-wire flat-timing-bad

# Fanout, clones, SLVT share and stage spread of the routed levels
# The databases are read as they stand and are never prerequisites, because their rules would start the flow.
check-route-tile:
	@mkdir -p $(CHECKS)/route
	@set -o pipefail; DESIGN=tess_tile STAGE_INPUT=$(CHECK_TILE_DB) PARASITICS=$(CHECK_TILE_PARASITICS) \
		SDC=constraints/tess_tile.func.sdc REPORTS=$(CHECKS)/route $(OPENROAD) scripts/check_route.tcl 2>&1 \
		| tee $(CHECKS)/route/tess_tile.log

check-route-top:
	@mkdir -p $(CHECKS)/route
	@set -o pipefail; DESIGN=tess_top STAGE_INPUT=$(CHECK_TOP_DB) REPORTS=$(CHECKS)/route \
		$(OPENROAD) scripts/check_route.tcl 2>&1 | tee $(CHECKS)/route/tess_top.log

# Outline, channels, pins, macros and scan of the routed levels
check-floorplan-tile-final:
	@DESIGN=tess_tile SDC=constraints/tess_tile.func.sdc STAGE_INPUT=$(CHECK_TILE_DB) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-top-final:
	@DESIGN=tess_top SDC=constraints/tess_top.func.sdc STAGE_INPUT=$(CHECK_TOP_DB) $(CHECK_TOP_LIBERTY) \
		$(OPENROAD) scripts/check_floorplan.tcl

# Time the top with its tiles flat, one sta session a mode and corner, four at once
# $(1) session, as mode-corner
FLAT_OUT ?= $(CHECKS)/flat
flat_corner = $(word 2,$(subst -, ,$(1)))
define flat_session
MODE=$(word 1,$(subst -, ,$(1))) CORNER=$(call flat_corner,$(1)) TILE_NETLIST=$(FLAT_TILE_NETLIST) \
	TOP_NETLIST=$(FLAT_TOP_NETLIST) TILE_SPEF=$(FLAT_TILE_SPEF_$(call flat_corner,$(1))) \
	TOP_SPEF=$(FLAT_TOP_SPEF_$(call flat_corner,$(1))) CLOCKS=$(FLAT_CLOCKS) REPORTS=$(FLAT_OUT) $(FLAT_SDC) \
	sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_OUT)/$(1).log 2>&1
endef

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@rm -f $(FLAT_OUT)/*.status
	@echo "flat timing: $(FLAT_SESSIONS) at once, logs in $(FLAT_OUT)"
	@$(foreach session,$(FLAT_SESSIONS),{ $(call flat_session,$(session)); echo $$? > $(FLAT_OUT)/$(session).status; } &) \
		wait; status=0; \
		for session in $(FLAT_SESSIONS); do \
			grep -h '^FAIL\|^RESULT\|^setup violators\|^CHECK' $(FLAT_OUT)/$$session.log; \
			test "$$(cat $(FLAT_OUT)/$$session.status)" = 0 || status=1; \
		done; exit $$status

flat-timing-%:
	@mkdir -p $(FLAT_OUT)
	@echo "flat timing $*: log in $(FLAT_OUT)/$*.log"
	@$(call flat_session,$*) || { grep -h '^FAIL\|^RESULT\|^setup violators\|^CHECK' $(FLAT_OUT)/$*.log; exit 1; }
	@grep -h '^RESULT\|^setup violators\|^CHECK' $(FLAT_OUT)/$*.log

# Write placed stand-ins for the final netlists and SPEF, for work ahead of routing
flat-placed-views:
	@mkdir -p $(CHECKS)/placed
	@DESIGN=tess_tile SDC=constraints/tess_tile.func.sdc STAGE_INPUT=$(TILE)/db/3_place.odb VIEWS=$(CHECKS)/placed \
		$(OPENROAD) tests/cases/check_placed_views.tcl > $(CHECKS)/placed/tess_tile.log 2>&1 \
		|| { tail -20 $(CHECKS)/placed/tess_tile.log; exit 1; }
	@DESIGN=tess_top SDC=constraints/tess_top.func.sdc STAGE_INPUT=$(TOP)/db/3_place.odb VIEWS=$(CHECKS)/placed \
		$(CHECK_TOP_LIBERTY) $(OPENROAD) tests/cases/check_placed_views.tcl > $(CHECKS)/placed/tess_top.log 2>&1 \
		|| { tail -20 $(CHECKS)/placed/tess_top.log; exit 1; }
	@grep -h '^wrote' $(CHECKS)/placed/tess_tile.log $(CHECKS)/placed/tess_top.log

# Show a check failing on a bad copy of a database
# $(1) case, $(2) generator, $(3) base database, $(4) check script, $(5) line that the check must print,
# $(6) environment of the check
define expect_failure
	@mkdir -p $(CHECKS)/bad
	@test -f $(3) || { echo "$(1): no $(3)"; exit 1; }
	@STAGE_INPUT=$(3) STAGE_OUTPUT=$(CHECKS)/bad/$(1).odb $(OPENROAD) $(2) > $(CHECKS)/bad/$(1).make.log 2>&1 \
		|| { tail -20 $(CHECKS)/bad/$(1).make.log; exit 1; }
	@grep -h -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components' $(CHECKS)/bad/$(1).make.log
	@echo "$(1): $(4) must fail on $(CHECKS)/bad/$(1).odb"
	@if STAGE_INPUT=$(CHECKS)/bad/$(1).odb $(6) $(OPENROAD) $(4) > $(CHECKS)/bad/$(1).log 2>&1; then \
		echo "$(1): the check passed the bad copy, see $(CHECKS)/bad/$(1).log"; exit 1; fi
	@grep -h '^FAIL\|^CHECK\|: FAIL$$' $(CHECKS)/bad/$(1).log
	@grep -q -E '$(5)' $(CHECKS)/bad/$(1).log || { echo "$(1): the check failed without '$(5)'"; exit 1; }
	@echo "$(1): failed as expected"
endef

# The rewired copies no longer match the routed SPEF, so their stage slack is estimated from placement
check-route-bad-fanout:
	$(call expect_failure,tess_tile_fanout,tests/cases/check_route_fanout.tcl,$(CHECK_TILE_DB),scripts/check_route.tcl,^fanout: FAIL$$,\
		DESIGN=tess_tile PARASITICS=placement REPORTS=$(CHECKS)/bad)

check-route-bad-clone:
	$(call expect_failure,tess_tile_clone,tests/cases/check_route_clone.tcl,$(CHECK_TILE_DB),scripts/check_route.tcl,^clones: FAIL$$,\
		DESIGN=tess_tile PARASITICS=placement REPORTS=$(CHECKS)/bad)

check-route-bad-slvt:
	$(call expect_failure,tess_tile_slvt,tests/cases/check_route_slvt.tcl,$(CHECK_TILE_DB),scripts/check_route.tcl,^slvt: FAIL$$,\
		DESIGN=tess_tile PARASITICS=$(CHECK_TILE_PARASITICS) REPORTS=$(CHECKS)/bad)

check-route-bad-spread:
	$(call expect_failure,tess_tile_spread,tests/cases/check_route_spread.tcl,$(CHECK_TILE_DB),scripts/check_route.tcl,^stage spread: FAIL$$,\
		DESIGN=tess_tile PARASITICS=$(CHECK_TILE_PARASITICS) REPORTS=$(CHECKS)/bad)

check-route-bad: check-route-bad-fanout check-route-bad-clone check-route-bad-slvt check-route-bad-spread

check-floorplan-bad-outline:
	$(call expect_failure,tess_tile_outline,tests/cases/check_floorplan_outline.tcl,$(CHECK_TILE_DB),scripts/check_floorplan.tcl,^FAIL: core aspect,\
		DESIGN=tess_tile SDC=constraints/tess_tile.func.sdc)

check-floorplan-bad-channel:
	$(call expect_failure,tess_top_channel,tests/cases/check_floorplan_channel.tcl,$(CHECK_TOP_DB),scripts/check_floorplan.tcl,^FAIL: the channel from,\
		DESIGN=tess_top SDC=constraints/tess_top.func.sdc $(CHECK_TOP_LIBERTY))

# The keep-out case moves a cell of the placed top, whose copy is written in seconds
check-floorplan-bad-keepout:
	$(call expect_failure,tess_top_keepout,tests/cases/check_floorplan_keepout.tcl,$(TOP)/db/3_place.odb,scripts/check_floorplan.tcl,^FAIL: cell .* sits in the keep-out of u_tile,\
		DESIGN=tess_top SDC=constraints/tess_top.func.sdc $(CHECK_TOP_LIBERTY))

# The lane case moves lane 0's pins of the placed top into lane 1's slot
check-floorplan-bad-lanes:
	$(call expect_failure,tess_top_lanes,tests/cases/check_floorplan_lanes.tcl,$(TOP)/db/3_place.odb,scripts/check_floorplan.tcl,^FAIL: wave_data.0. at x .* is outside lane 0.s slot,\
		DESIGN=tess_top SDC=constraints/tess_top.func.sdc $(CHECK_TOP_LIBERTY))

check-floorplan-bad-wire:
	$(call expect_failure,tess_tile_wire,tests/cases/check_floorplan_wire.tcl,$(CHECK_TILE_DB),scripts/check_floorplan.tcl,^FAIL: signal wire of .* on M7. above M6$$,\
		DESIGN=tess_tile SDC=constraints/tess_tile.func.sdc)

check-floorplan-bad: check-floorplan-bad-outline check-floorplan-bad-channel check-floorplan-bad-keepout check-floorplan-bad-lanes check-floorplan-bad-wire

# Show flat timing failing with both clocks 25% faster
flat-timing-bad: FLAT_OUT := $(CHECKS)/bad/flat
flat-timing-bad: FLAT_SDC := SDC=$(CHECKS)/bad/flat/tess_top.func.sdc
flat-timing-bad:
	@mkdir -p $(FLAT_OUT)
	@tclsh tests/cases/check_flat_period.tcl constraints/tess_top.func.sdc 0.75 $(CHECKS)/bad/flat/tess_top.func.sdc
	@echo "flat-timing-bad: flat timing func SS must fail, log in $(FLAT_OUT)/func-SS.log"
	@if $(call flat_session,func-SS); then echo "flat-timing-bad: flat timing passed the faster clocks"; exit 1; fi
	@grep -h '^FAIL\|^RESULT\|^setup violators\|^CHECK' $(FLAT_OUT)/func-SS.log
	@grep -q '^FAIL: setup slack is negative' $(FLAT_OUT)/func-SS.log \
		|| { echo "flat-timing-bad: flat timing failed without negative setup slack"; exit 1; }
	@echo "flat-timing-bad: failed as expected"
