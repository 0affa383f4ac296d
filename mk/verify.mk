SIGNOFF ?= signoff
CI_CORES ?= 6

.PHONY: cases model-test model-selftest bench mutants fourstate fourstate-selftest verify-ci

cases:
	python3 model/gen_cases.py

model-test:
	python3 model/test_pdet_model.py

# the self-checks must reject a filter with a wrong coefficient
model-selftest:
	@if python3 model/test_pdet_model.py --bad-tap >/dev/null 2>&1; then \
	  echo "model self-checks passed a wrong coefficient"; exit 1; \
	else \
	  echo "model self-checks rejected the wrong coefficient, as they must"; \
	fi

bench:
	$(SIGNOFF) run signoff/jessore_pdet.toml --only lock,design,bench --out build/signoff/bench -j $(CI_CORES)

mutants:
	$(SIGNOFF) run signoff/jessore_pdet.toml --only lock,design,bench,coverage,mutants --out build/signoff/mutants -j $(CI_CORES)

fourstate:
	sh scripts/fourstate/run.sh

fourstate-selftest:
	sh scripts/fourstate/run.sh selftest

verify-ci: model-test model-selftest fourstate fourstate-selftest mutants
