# Reach searches for the top's surviving mutants

MUTANT_REACH := $(BUILD)/mutant_reach
MUTANT_REACH_JOBS ?= 3
MUTANT_REACH_RUN = $(PYTHON_EXE) scripts/mutant_reach.py --jobs $(MUTANT_REACH_JOBS)

.PHONY: mutant-reach mutant-reach-bad

# Run every legal triangle of a tile through the tile and its copy with a mutant: 14 on tile 8, 24 on tile 14,
# 25 on tile 6 and 31 on tile 0
mutant-reach:
	$(MUTANT_REACH_RUN) --mutation top14 --lane 8 --work $(MUTANT_REACH)/top14
	$(MUTANT_REACH_RUN) --mutation top24 --lane 14 --work $(MUTANT_REACH)/top24
	$(MUTANT_REACH_RUN) --mutation top25 --lane 6 --work $(MUTANT_REACH)/top25
	$(MUTANT_REACH_RUN) --mutation top31 --lane 0 --work $(MUTANT_REACH)/top31

# Show the search failing where the mutant is reached: mutant 14 on lane 9, bit 6 inverted for vertex 1 on lane 8,
# mutant 24 on lane 13, mutant 25's estimate bit held at 1 instead of 0 on lane 6, and bit 5 of vertex 2's divisor
# inverted in the exact test of mutant 31 on lane 0
# Each run must end on a reached mutant, not on a build or a short sweep.
mutant-reach-bad:
	@mkdir -p $(MUTANT_REACH)/bad
	@for case in top14:9 vertex1:8 top24:13 estimate1:6 divisor5:0; do \
		mutation=$${case%:*}; lane=$${case#*:}; log=$(MUTANT_REACH)/bad/$$mutation-$$lane.log; \
		echo "mutant-reach-bad: $$mutation on lane $$lane must be reached, log in $$log"; \
		if $(MUTANT_REACH_RUN) --mutation $$mutation --lane $$lane --work $(MUTANT_REACH)/bad/$$mutation-$$lane \
			> $$log 2>&1; then \
			echo "mutant-reach-bad: the search passed $$mutation on lane $$lane"; exit 1; \
		fi; \
		grep -m 3 '^REACHED' $$log; \
		tail -1 $$log | grep -q '^SEARCH FAIL: mutant .* is reached' \
			|| { echo "mutant-reach-bad: the search did not reach its verdict, see $$log"; exit 1; }; \
		echo "mutant-reach-bad: $$mutation on lane $$lane failed as expected"; \
	done
