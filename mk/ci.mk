# CONTINUOUS INTEGRATION
CI_JOBS ?= 12

.PHONY: ci ci-function ci-final ci-early

ci: ci-function ci-final ci-place ci-early

# Function, coverage, lock and mutants need only the sources. Goals wait for make signoff, because the locked
# outline goals need a layout.
ci-function:
	@mkdir -p build
	signoff run signoff/rac.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(CI_JOBS) | tee build/ci-function.log
	tail -n 1 build/ci-function.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

# The final revision runs the same bench with its own draw of mutants.
ci-final:
	@mkdir -p build
	signoff run signoff/rac_final.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-final -j $(CI_JOBS) | tee build/ci-final.log
	tail -n 1 build/ci-final.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'

ci-early: ci-place
	signoff run signoff/rac.toml --early $(FLOW_OUT)/6_detail_place.odb --out build/signoff/ci-early | tee build/ci-early.log
	tail -n 1 build/ci-early.log | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
