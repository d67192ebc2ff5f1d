# EQUIVALENT MUTANTS
# Three survivors of the mutant draw change nothing at the ports. Each is proved on a copy of its unit
# that the script writes at run time, and a mutant of the same unit that does change the ports must
# fail the same proof. sby fails the target on any other outcome, a time-out included.
EQUIV_OUT ?= build/equiv_mutants
EQUIV_MUTANTS := init_bit4 init_bit0 plru_clear plru_sweep plru_touch plru_sweep_touch

.PHONY: equiv-mutants

equiv-mutants:
	rm -rf $(EQUIV_OUT)
	mkdir -p $(EQUIV_OUT)/mutants
	for name in $(EQUIV_MUTANTS); do python3 tests/mutants/mutate.py $$name $(EQUIV_OUT)/mutants/$$name.sv || exit 1; done
	MUTANT_DIR=$(abspath $(EQUIV_OUT))/mutants sby -j 3 -f tests/mutants/rac_mutants.sby --prefix $(EQUIV_OUT)/rac_mutants \
	    > $(EQUIV_OUT)/sby.log 2>&1; status=$$?; grep -E 'DONE|failed assertion' $(EQUIV_OUT)/sby.log; exit $$status
