# CONTINUOUS INTEGRATION
# The bench, its mutants, the model's unit tests, then the flow through placement with its checks.
CI_THREADS ?= 8

.PHONY: ci ci-bench ci-model lint xcheck
ci: ci-bench ci-model ci-flow

# Coverage joined at RTL freeze. The archive revision runs its own bench.
ci-bench:
	signoff run signoff/foyer_t2.toml --only lock,design,bench,mutants,coverage -j $(CI_THREADS) --out build/signoff/ci_bench
	signoff run signoff/foyer_t2.toml -D revision=archive --only lock,design,bench -j $(CI_THREADS) --out build/signoff/ci_archive

ci-model:
	python3 -m pytest -q tests/test_model.py

# OWN CHECKS
lint:
	scripts/lint.sh

xcheck:
	scripts/xcheck/run.sh
