# Port equivalence of the output queue with its form before the wave_ready retiming

QUEUE_EQUIV := $(BUILD)/queue_equiv
QUEUE_MUTANTS := stalled taken gate

.PHONY: queue-equiv queue-equiv-bad queue-equiv-no-rule

# Prove the retimed queue's ports equal to the direct queue's, at full width, from reset
queue-equiv:
	@mkdir -p $(QUEUE_EQUIV)/proof
	@set -o pipefail; QUEUE_WORK=$(QUEUE_EQUIV)/proof yosys -q -l $(QUEUE_EQUIV)/proof/yosys.log \
		-c scripts/queue_equiv.tcl 2>&1 | tee $(QUEUE_EQUIV)/proof.log
	@tail -1 $(QUEUE_EQUIV)/proof.log | grep -q '^QUEUE EQUIV PASS' \
		|| { echo "queue-equiv: the check did not pass, see $(QUEUE_EQUIV)/proof.log"; exit 1; }

# Run the check on one bad input, writing its log and exit status
# $(1) case, $(2) environment of the check
define queue_bad_run
{ QUEUE_WORK=$(QUEUE_EQUIV)/bad/$(1) $(2) yosys -q -l $(QUEUE_EQUIV)/bad/$(1).yosys.log -c scripts/queue_equiv.tcl \
	> $(QUEUE_EQUIV)/bad/$(1).log 2>&1; echo $$? > $(QUEUE_EQUIV)/bad/$(1).status; }
endef

# Judge the run of the bad input named by the shell variable case, clearing status on a wrong outcome
# The run must end on a port difference from its replayed counterexample, not on a build error or an undecided proof.
define queue_bad_judge
log=$(QUEUE_EQUIV)/bad/$$case.log; \
sed -n '/^queue-equiv: counterexample of/,$$p' $$log | tail -6; \
if [ "$$(cat $(QUEUE_EQUIV)/bad/$$case.status)" = 0 ]; then \
	echo "$@: the check passed $$case, see $$log"; status=1; \
elif tail -1 $$log | grep -q '^QUEUE EQUIV FAIL: ports differ in cycle [0-9]* of the trace$$'; then \
	echo "$@: $$case failed as expected"; \
else \
	tail -3 $$log; echo "$@: $$case did not end on a port difference, see $$log"; status=1; \
fi;
endef

# Show the check failing on three mutants of the queue, three runs at once
queue-equiv-bad:
	@mkdir -p $(QUEUE_EQUIV)/bad
	@for mutant in $(QUEUE_MUTANTS); do \
		sed -f tests/cases/queue_mutant_$$mutant.sed rtl/tess_output_queue.sv > $(QUEUE_EQUIV)/bad/$$mutant.sv; \
		if cmp -s rtl/tess_output_queue.sv $(QUEUE_EQUIV)/bad/$$mutant.sv; then \
			echo "$@: tests/cases/queue_mutant_$$mutant.sed no longer changes the queue"; exit 1; \
		fi; \
	done
	@echo "$@: mutants $(QUEUE_MUTANTS) at once, logs in $(QUEUE_EQUIV)/bad"
	@$(foreach mutant,$(QUEUE_MUTANTS),$(call queue_bad_run,$(mutant),QUEUE_SOURCE=$(QUEUE_EQUIV)/bad/$(mutant).sv) &) \
		wait; status=0; \
		for case in $(QUEUE_MUTANTS); do $(queue_bad_judge) done; exit $$status

# Show that the equivalence needs tess_staging's rule of no load while the queue holds three waves
queue-equiv-no-rule:
	@mkdir -p $(QUEUE_EQUIV)/bad
	@echo "$@: the queue without the held rule, log in $(QUEUE_EQUIV)/bad/no_rule.log"
	@$(call queue_bad_run,no_rule,QUEUE_HELD_RULE=0); status=0; case=no_rule; $(queue_bad_judge) exit $$status
