# Scan shift and four-state simulations

SCAN := $(BUILD)/scan
SCAN_TILE_NETLIST ?= $(TILE)/results/6_final.v
SCAN_TILE_DB ?= $(TILE)/db/6_final.odb
SCAN_TOP_NETLIST ?= $(TOP)/results/6_final.v
SCAN_TOP_DB ?= $(TOP)/db/6_final.odb
SCAN_CELLS := $(SCAN)/asap7_cells.v
SCAN_LIBERTY := $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib.gz)) \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_220123.lib)
SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py --openroad '$(OPENROAD)' --threads $(THREADS) --cells $(SCAN_CELLS)

.PHONY: scan-tile scan-top scan-tile-broken scan-force

# Cell models from the Liberty functions
# Yosys skips the clock gates, whose function is a statetable, so tb/models/asap7_clock_gate.v stands in for them.
$(SCAN_CELLS):
	@mkdir -p $(SCAN)
	@echo "scan: cell models from the slow-corner Liberty"
	@yosys -q -p '$(foreach library,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@.new' \
		> $(SCAN)/asap7_cells.log 2>&1 || { tail -20 $(SCAN)/asap7_cells.log; exit 1; }
	@{ echo "// ASAP7 cell models, written by yosys read_liberty from mk/scan.mk"; cat $@.new; } > $@
	@rm -f $@.new

# Write the netlist of a saved database, for work ahead of the final netlists
# The databases are read as they stand and are never prerequisites, because their rules would start the flow.
$(SCAN)/tess_tile_%.v: scan-force
	@mkdir -p $(SCAN)
	@test -f $(TILE)/db/$*.odb || { echo "scan: no $(TILE)/db/$*.odb"; exit 1; }
	@SCAN_DATABASE=$(TILE)/db/$*.odb SCAN_NETLIST=$@ $(OPENROAD) scripts/scan_shift.tcl > $(SCAN)/tess_tile_$*.log 2>&1 \
		|| { tail -20 $(SCAN)/tess_tile_$*.log; exit 1; }
$(SCAN)/tess_top_%.v: scan-force
	@mkdir -p $(SCAN)
	@test -f $(TOP)/db/$*.odb || { echo "scan: no $(TOP)/db/$*.odb"; exit 1; }
	@SCAN_DATABASE=$(TOP)/db/$*.odb SCAN_NETLIST=$@ $(OPENROAD) scripts/scan_shift.tcl > $(SCAN)/tess_top_$*.log 2>&1 \
		|| { tail -20 $(SCAN)/tess_top_$*.log; exit 1; }

# Shift through every chain
scan-tile: $(SCAN_CELLS)
	$(SCAN_SHIFT) --design tess_tile --netlist $(SCAN_TILE_NETLIST) --database $(SCAN_TILE_DB) --work $(SCAN)/tile

scan-top: $(SCAN_CELLS)
	$(SCAN_SHIFT) --design tess_top --netlist $(SCAN_TOP_NETLIST) --database $(SCAN_TOP_DB) \
		--tile-netlist $(SCAN_TILE_NETLIST) --tile-database $(SCAN_TILE_DB) --work $(SCAN)/top

# Show that the shift fails on two broken copies of the tile's netlist
# Each copy must fail on its chains, not on a build or a missing file.
scan-tile-broken: $(SCAN_CELLS)
	@mkdir -p $(SCAN)/broken
	@for fault in swap cut; do \
		$(PYTHON_EXE) tests/cases/scan_broken_netlist.py $$fault $(SCAN_TILE_NETLIST) $(SCAN)/broken/tess_tile_$$fault.v \
			|| exit 1; \
		echo "scan-tile-broken: shifting the $$fault netlist"; \
		if $(SCAN_SHIFT) --design tess_tile --netlist $(SCAN)/broken/tess_tile_$$fault.v --database $(SCAN_TILE_DB) \
			--work $(SCAN)/broken/$$fault > $(SCAN)/broken/$$fault.log 2>&1; then \
			echo "scan-tile-broken: the $$fault netlist passed, see $(SCAN)/broken/$$fault.log"; exit 1; \
		fi; \
		grep '^FAIL:' $(SCAN)/broken/$$fault.log; \
		if ! tail -1 $(SCAN)/broken/$$fault.log | grep -q '^SCAN FAIL ([0-9]* failures)$$'; then \
			echo "scan-tile-broken: the $$fault run did not reach its checks, see $(SCAN)/broken/$$fault.log"; exit 1; \
		fi; \
		echo "scan-tile-broken: the $$fault netlist failed as expected"; \
	done

scan-force:

# Four-state simulation after reset, in Icarus
XCHECK := $(SCAN)/xcheck
XCHECK_TILE_SOURCES := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/tess_tile.json)
XCHECK_TOP_SOURCES := $(shell $(PYTHON_EXE) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' design.json)
XCHECK_TILE_NETLIST ?= $(SCAN_TILE_NETLIST)
XCHECK_TOP_NETLIST ?= $(SCAN_TOP_NETLIST)
XCHECK_SECONDS ?= 900
SRAM_MODEL := rtl/models/fakeram7_64x256.sv
CLOCK_GATE_MODEL := tb/models/asap7_clock_gate.v

.PHONY: xcheck-tile xcheck-top xcheck-tile-rtl xcheck-top-rtl xcheck-tile-netlist xcheck-top-netlist \
	xcheck-tile-broken xcheck-top-broken

# Build one four-state simulation
# $(1) run name, $(2) testbench top, $(3) sources
define xcheck_build
	@mkdir -p $(XCHECK)
	@echo "xcheck: $(1)"
	@for file in $(3); do test -f $$file || { echo "xcheck: $(1) can't run, no $$file"; exit 1; }; done
	@iverilog -g2012 -o $(XCHECK)/$(1).vvp -s $(2) tb/$(2).sv $(3) > $(XCHECK)/$(1).build.log 2>&1 \
		|| { grep -v -e sorry -e warning $(XCHECK)/$(1).build.log | tail -20; echo "xcheck: $(1) did not build"; exit 1; }
endef

# Run one four-state simulation, which must pass
define xcheck_run
	$(call xcheck_build,$(1),$(2),$(3))
	@timeout $(XCHECK_SECONDS) vvp -n $(XCHECK)/$(1).vvp > $(XCHECK)/$(1).log 2>&1; status=$$?; cat $(XCHECK)/$(1).log; \
		if [ $$status -eq 124 ]; then echo "xcheck: $(1) timed out after $(XCHECK_SECONDS) s"; exit 1; fi; \
		tail -2 $(XCHECK)/$(1).log | grep -q '^XCHECK PASS$$' || { echo "xcheck: $(1) failed"; exit 1; }
endef

# Run one four-state simulation, which must fail on an unknown output
define xcheck_fails
	$(call xcheck_build,$(1),$(2),$(3))
	@timeout $(XCHECK_SECONDS) vvp -n $(XCHECK)/$(1).vvp > $(XCHECK)/$(1).log 2>&1; status=$$?; cat $(XCHECK)/$(1).log; \
		if [ $$status -eq 124 ]; then echo "xcheck: $(1) timed out after $(XCHECK_SECONDS) s"; exit 1; fi; \
		grep -q ' is [01]*[xz]' $(XCHECK)/$(1).log && tail -2 $(XCHECK)/$(1).log | grep -q '^XCHECK FAIL' \
		|| { echo "xcheck: $(1) did not fail on an unknown output"; exit 1; }
	@echo "xcheck: $(1) failed as expected"
endef

# List empty modules for the physical-only cells of some netlists
# $(1) output file, $(2) netlists
define physical_stubs
	@mkdir -p $(dir $(1))
	@{ echo "// Empty modules for physical-only cells, written by mk/scan.mk"; \
		grep -hoE '^ *[A-Za-z0-9_]+ +[^ ]+ +\(\);' $(2) | awk '{ print $$1 }' | sort -u \
		| awk '{ print "module " $$1 ";\nendmodule" }'; } > $(1)
endef

xcheck-tile-rtl:
	$(call xcheck_run,tile_rtl,xcheck_tile_tb,$(XCHECK_TILE_SOURCES) $(CLOCK_GATE_MODEL))

xcheck-top-rtl:
	$(call xcheck_run,top_rtl,xcheck_top_tb,$(XCHECK_TOP_SOURCES) $(CLOCK_GATE_MODEL) $(SRAM_MODEL))

xcheck-tile-netlist: $(SCAN_CELLS)
	@test -f $(XCHECK_TILE_NETLIST) || { echo "xcheck: tile netlist can't run, no $(XCHECK_TILE_NETLIST)"; exit 1; }
	$(call physical_stubs,$(XCHECK)/tile_physical.v,$(XCHECK_TILE_NETLIST))
	$(call xcheck_run,tile_netlist,xcheck_tile_tb,$(XCHECK_TILE_NETLIST) $(SCAN_CELLS) $(XCHECK)/tile_physical.v $(CLOCK_GATE_MODEL))

xcheck-top-netlist: $(SCAN_CELLS)
	@test -f $(XCHECK_TOP_NETLIST) || { echo "xcheck: top netlist can't run, no $(XCHECK_TOP_NETLIST)"; exit 1; }
	@test -f $(XCHECK_TILE_NETLIST) || { echo "xcheck: top netlist can't run, no $(XCHECK_TILE_NETLIST)"; exit 1; }
	$(call physical_stubs,$(XCHECK)/top_physical.v,$(XCHECK_TOP_NETLIST) $(XCHECK_TILE_NETLIST))
	$(call xcheck_run,top_netlist,xcheck_top_tb,$(XCHECK_TOP_NETLIST) $(XCHECK_TILE_NETLIST) $(SRAM_MODEL) \
		$(SCAN_CELLS) $(XCHECK)/top_physical.v $(CLOCK_GATE_MODEL))

xcheck-tile: xcheck-tile-rtl xcheck-tile-netlist
xcheck-top: xcheck-top-rtl xcheck-top-netlist

# Show that the check fails on RTL copies that lose one reset
# The tile's reset rank stops sampling rst_n, and the AXI slave's bvalid loses its reset value.
xcheck-tile-broken:
	@$(PYTHON_EXE) tests/cases/xcheck_lose_reset.py designs/tess_tile.json rtl/tess_tile.sv s01_reset_n $(XCHECK)/tile_broken
	$(call xcheck_fails,tile_broken,xcheck_tile_tb,$$(cat $(XCHECK)/tile_broken/files.f) $(CLOCK_GATE_MODEL))

xcheck-top-broken:
	@$(PYTHON_EXE) tests/cases/xcheck_lose_reset.py design.json rtl/tess_axi_slave.sv bvalid $(XCHECK)/top_broken
	$(call xcheck_fails,top_broken,xcheck_top_tb,$$(cat $(XCHECK)/top_broken/files.f) $(CLOCK_GATE_MODEL) $(SRAM_MODEL))
