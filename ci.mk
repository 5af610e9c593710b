# CONTINUOUS INTEGRATION
# The bench, its mutants, the model's unit tests, the bench at HULL_POINTS 20, then the flow through placement with its checks.
CI_THREADS ?= 8

.PHONY: ci ci-bench ci-model packing-rate lint xcheck
ci: ci-bench ci-model packing-rate ci-flow

# Coverage joined at RTL freeze. The archive revision runs its own bench.
ci-bench:
	signoff run signoff/foyer_t2.toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) --out build/signoff/ci_bench
	signoff run signoff/foyer_t2.toml -D revision=archive --only lock,design,bench -j $(CI_THREADS) --out build/signoff/ci_archive

ci-model:
	python3 -m pytest -q tests/test_model.py

# The bench's orders run at HULL_POINTS 20, which the sign-off bench check cannot build.
packing-rate:
	HULL_POINTS=20 tests/packing_rate/run.sh

# OWN CHECKS
lint:
	scripts/lint.sh

xcheck:
	scripts/xcheck/run.sh
