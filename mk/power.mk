# Top power by level, from a sign-off run that holds the power item

POWER_CASE := $(BUILD)/power_levels
POWER_RUN ?= $(BUILD)/signoff/tess_top
POWER_LEVELS = $(PYTHON_EXE) scripts/power_levels.py --limits signoff/tess_top.limits.toml

.PHONY: power-levels-top power-levels-case drop-map-top

power-levels-top:
	@$(POWER_LEVELS) --run $(POWER_RUN)

# Show the script passing on a small case and failing on one without the tiles' own power
power-levels-case:
	@$(PYTHON_EXE) tests/cases/power_levels_case.py good $(POWER_CASE)/good
	@$(POWER_LEVELS) --run $(POWER_CASE)/good
	@$(PYTHON_EXE) tests/cases/power_levels_case.py bad $(POWER_CASE)/bad
	@if $(POWER_LEVELS) --run $(POWER_CASE)/bad > $(POWER_CASE)/bad.log; then \
		echo "power-levels-case: the bad case passed, see $(POWER_CASE)/bad.log"; exit 1; fi
	@cat $(POWER_CASE)/bad.log
	@grep -q 'FAIL: the power item names no corner, or no tile power' $(POWER_CASE)/bad.log \
		|| { echo "power-levels-case: the script failed for another reason"; exit 1; }
	@echo "power-levels-case: failed as expected"

# Draw each rail's static drop from the same run's ir item, scaled to the top's 2.0% share
drop-map-top:
	@for rail in VDD VSS; do \
		python3 scripts/drop_map.py $(POWER_RUN)/ir/$$rail.voltage.csv $(TOP)/reports/drop_$$rail.png --rail $$rail \
			--limit 2.0 || exit 1; \
	done
